r15: the recovery of area and power, change by change
=====================================================

Run r15 tries the changes that run r14 pointed to, one at a time and then together, each in a worktree of its own
with ``make gds THREADS=4`` from an empty build folder on the folded RTL, then ``make timing`` at global route and
at ``6_final``, ``make cell-breakdown`` and, for the candidates, sign-off's ``--only power`` into a folder of its
own. The router's settings and messages of each try are in tools/logs/r15_experiments.txt. The base of the table
gave the same cells, area and timing as run r14's build at 8 threads.

Results
-------

Timing is the flow's own at ``6_final``: setup at SS in ``func`` (``shift`` where it was worse), the least hold at
FF over the three modes. Power is sign-off's, of everything but the macros.

===========  ===================================  ========  ===============  =====  ===========  =======  =========
Try          Change                               Added     Hold buffers     Util.  Setup SS     Hold FF  Power
                                                  cells     (scan links)     (%)    (ps)         (ps)     (mW)
===========  ===================================  ========  ===============  =====  ===========  =======  =========
base         none, as run r14                     25,198    4,691 (3,976)    48.8   +25.2        +1.0     49.676
icg          clock gates sized by the tree        21,287    3,129 (2,724)    48.2   +42.3        +9.2     47.839
restitch     chains stitched after the tree       21,760    1,040 (83)       48.4   -198.6       -0.2     not run
                                                                                    (shift)      (shift)
keep0        placement keeps none of its          21,813    4,490            48.7   +29.8        +6.0     not run
             buffering
spend        icg, restitch, shift repairs, and    22,744    1,412 (108)      48.3   +35.8        +10.3    49.555
             placement that gives slack for area
combined     icg, restitch, shift repairs         19,034    674 (53)         47.9   +29.2        +10.5    47.690
rec          combined, recovery after routing     19,087    674 (53)         47.7   -6.5         +4.9     47.091
rec2         as rec, with a 30 ps setup margin;   19,034    674 (53)         47.9   +29.2        +10.5    not run
             nothing recovered
k0rec        combined, keep0 and recovery         16,626    977              47.6   +0.7         +12.1    47.530
pw           combined, synthesis weighted for     21,213    2,135 (77)       47.8   +55.7        +9.2     45.124
             power by the workload
mb           combined, clock gates for 32 bits    21,270    1,768 (59)       48.0   +52.2        +3.4     47.479
             and more only
===========  ===================================  ========  ===============  =====  ===========  =======  =========

The combined flow is the flow of commit 79cfb05 and later, and the candidate of release 1.2. Against the folded RTL
laid out by the old flow it adds 6,164 fewer cells: 2,234 fewer in the clock tree, 4,017 fewer in hold repair and
569 fewer in setup repair, against 663 more in design repair. It routes to 47.9% of the core. Cells and area of the combined run by step:

=======================  ===========================  ===========================
Step (cells, um2)        Folded RTL, old flow (r14)   Combined
=======================  ===========================  ===========================
Port buffers             2,795   176.7                2,788   176.4
Port hold delay          1,024   104.5                1,023   104.4
Design repair            7,913   662.5                8,576   710.5
Setup repair             4,720   396.5                4,151   352.5
Clock tree               2,764   517.3                530     120.3
Hold repair              4,691   399.0                674     57.8
Added in all             25,198  2,405.5              19,034  1,671.1
Placed cells             92,089  13,723.5             86,064  13,027.0
=======================  ===========================  ===========================

Power of the combined run by step, in mW (``scripts/power_by_step.py``):

.. code-block:: text

    step                         cells  internal switching  leakage    total
    synthesis, flops             15902    13.112     1.232    0.005   14.349
    synthesis, logic             49692     3.677     7.415    0.009   11.101
    design repair                 8576     1.137     7.000    0.004    8.141
    clock tree                     530     2.361     4.971    0.002    7.334
    setup repair                  4151     0.468     2.483    0.002    2.954
    port buffers                  2788     0.339     1.368    0.000    1.707
    synthesis, clock gates        1436     0.904     0.520    0.005    1.428
    port hold delay               1023     0.128     0.252    0.000    0.380
    spare cells                   1178     0.165     0.000    0.000    0.166
    hold repair                    674     0.087     0.023    0.000    0.111
    all but the macros                                                47.690

What each change did
--------------------

**Clock gates sized.** With the single-height gates free, the tree builder sized 1,435 of the 1,436 gates up, to
``ICGx2`` to ``ICGx4`` and built 509 buffers where it had built 2,743. Latency fell from 379 to 401 ps to 321 to
347 ps at SS, setup rose by 17 ps, and sign-off's clock power fell from 10.38 to 8.78 mW. The hold buffers fell too
(4,691 to 3,129), since the shorter tree differs less between branches.

**Chains stitched after the tree.** The scan links' hold buffers fell from 3,976 to 83. Two paths that only test
mode opens then failed, because the flow's constraints keep test mode off and nothing repaired them after the
tree: the tester's reset through the synchronizers' bypass to ``apb_pready``, -198.6 ps in ``shift`` at SS (the
reset arrives at 5 ns and the output is due 4 ns before the next edge, so the path has 1 ns), and the scan link
into ``u_apb.scratch_q[24]`` behind the test clock mux, -0.2 ps of hold at FF. The first had read +318 ps in the
base by chance of its wiring. Setup of the shift mode is now repaired after the tree on failing paths alone, and
both are repaired once more under the shift constraints after detailed routing. A first try repaired setup of
the whole design under the shift constraints after the tree: with 10 ns of period every path had slack to give,
12,422 cells were resized, most of them to the slower threshold, and the functional mode read -10.2 ps at global
route. That try was stopped there.

**The loss of run r08x.** With the chains stitched after the tree and the shift repairs as above, no hold buffer
stands on the wires of ``ld_valid``, and setup at SS reads +29.2 ps against +25.2 ps in the base, where run r08x
lost 19 ps. The wires from the input ports to their buffers are now kept from repair, so hold delay for an input
goes behind its port buffer, at the loads that need it (``st_ready`` has one there). We did not trace which hold
path the buffer of run r08x was put in for; the whole-design repair under the shift constraints above is a cause
that fits it, since it sees 10 ns of period where the functional mode sees 1.111 ns.

**Placement keeps none of its buffering** (keep0). Timing-driven placement then leaves the netlist as it is, and
the flow's own repairs do the buffering: design repair fell from 7,913 to 5,003 buffers, cells added to 21,813,
but the area only by 47 um2, since setup and hold repair made up for it. Tried with the combined flow and recovery
after routing (k0rec), it added 16,626 cells and routed to 47.6%, but left 0.7 ps of setup in the flow's timing and
47.53 mW of power, with a clock tree of 900 cells; it is not part of the combined flow.

**Placement that gives slack for area** (spend). Worse in every figure: design repair grew to 11,138 buffers and
power to 49.56 mW.

**Recovery after routing** (rec). The router's repair, given slack to spend after routing, resized 16,822 cells
(7,133 down, 8,649 to the slower threshold) and took the cell area from 13,027 to 12,861 um2 and the power from
47.69 to 47.09 mW, but it spent the setup slack: the router read +1.2 ps after it, and the flow's timing of the
filled layout -6.5 ps at SS. Asked to keep 30 ps (rec2), it recovered nothing, since the combined layout has 35 ps.

**Synthesis weighted for power** (pw). Synthesis read the workload run of the testbench, dumped by the simulator,
and weighed switching against area. In that workload the enables of nearly every gated register are high, so it
kept 18 of the 1,436 clock gates and put the enables back into the registers' next state. Power fell to 45.12 mW,
under the goal (clock 6.24 mW), setup rose to +55.7 ps, and 21,213 cells were added (1,679 hold buffers on paths
from input ports). The specification asks for clock gating, and a block without it draws its full clock power
whenever the matrix unit is idle, so this is no candidate: the goal would be met by tuning the netlist to the one
workload that measures it.

**Clock gates only for wide registers** (mb). With gates only where 32 bits or more share an enable, synthesis
kept 275 gates. Clock power fell to 6.88 mW, but the enables of the narrow registers, now in their logic, took
combinational power up to 25.93 mW, design repair to 11,057 buffers and utilization over 48%: 47.48 mW in all.

Power
-----

No try that keeps the clock gating met the goal of 45.68 mW. The flops take 14.3 mW, nearly all of it internal power at their clock pins: the
workload moves a row through each of the five ports every cycle, so the port registers, skid rows and band
registers load every cycle and their gates stay open. Sizing the clock gates took 1.6 mW out of the tree, and
the other changes 0.15 mW of hold buffers. The rest is switching of the wires of the crossbars, their selects and
the repair buffers on them, which a different layout of the same cells moves little. The goal stays in
signoff/pending with the combined run's 47.69 mW.

What was not run
----------------

Sign-off's other checks were not run on any try; the whole sign-off of the combined flow is the recording run
that follows. ``make timing`` reads each mode at SS and FF with the flow's extraction; on the layout of run r08 it
read +44.1 ps of setup where sign-off read +49.5 ps.
