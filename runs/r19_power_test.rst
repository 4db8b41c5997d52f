r19: layout that prices the workload's power
============================================

Run r19 is one more attempt at the power goal of release 1.2 (at most 45.68 mW outside the macros), of a kind that
run r15 had not tried: every placement, tree and routing stage of the router prices the power of the workload run
of the testbench, played through the netlist from a dump of the block's ports, so that its sizing and buffering
weigh the power that sign-off measures. It made no change to the committed flow.

What was run
------------

Two worktrees of commit ef61696, each with ``make gds THREADS=4``, then ``make timing STAGE=6_final``,
``make check-cells`` and ``signoff run signoff/mxiq.toml --only power`` into a folder of its own:

* **pt0**: the workload's power priced in each stage, with the router's default weight of power against area.
* **pt**: as pt0, and the registers' clock pins priced by their clocks, 1% of power worth 1% of area, at which
  the placer also lines registers up for their clock.

The workload run was dumped by the simulator (``+test=workload``, 2,704 cycles), and a hook sourced the setting at
the start of each stage, since it ends with the stage's session. The settings, and the router's messages of both
tries, are in tools/logs/r19_power_test.txt. The base is the flow of commit ef61696 as run r18 built it (its final
DEF is byte for byte that of run r17, on commit a4d822a); its power is sign-off's from run r18, its timing
``make timing`` on the same layout.

Results
-------

Timing is the flow's own at ``6_final``: setup at SS in ``func``, the least hold at FF over the three modes.
Power is sign-off's, of everything but the macros. Placed area counts cells, macros and taps, as the flow's final
report gives it; utilization is that area over the core (80,061.7 um2), as sign-off's ``utilisation_pct`` counts.

===========  ========  ===============  =============  ============  =======  =======  =========
Try          Added     Hold buffers     Placed area    Utilization   Setup    Hold     Power
             cells     (scan links)     (um2)          (%)           (ps)     (ps)     (mW)
===========  ========  ===============  =============  ============  =======  =======  =========
base (r18)   19,052    674 (53)         38,351         47.90         +29.2    +10.5    47.690
pt0          22,185    1,690 (111)      38,755         48.41         +40.0    +10.4    48.525
pt           22,557    1,554 (67)       38,769         48.42         +61.4    +10.6    49.105
===========  ========  ===============  =============  ============  =======  =======  =========

Both tries draw more power and fail the targets of cells added (at most 20,000) and of utilization (at most
48.0%). Power of each instance summed by the step that added the cell (``scripts/power_by_step.py``), in mW:

=======================  ==================  ==================  ==================
Step (cells, mW)         base (r18)          pt0                 pt
=======================  ==================  ==================  ==================
Synthesis, flops         15,902   14.349     15,902   14.441     15,902   14.531
Synthesis, logic         49,692   11.101     47,176   12.165     47,082   12.155
Design repair            8,576    8.141      11,600   9.744      11,226   9.512
Clock tree               530      7.334      559      7.170      642      7.557
Setup repair             4,151    2.954      3,373    0.249      4,178    1.111
Port buffers             2,788    1.707      2,625    1.936      2,623    1.867
Clock gates              1,436    1.428      1,436    1.487      1,436    1.371
Port hold delay          1,023    0.380      1,024    0.917      1,024    0.440
Hold repair              674      0.111      1,690    0.227      1,554    0.376
=======================  ==================  ==================  ==================

What it shows
-------------

Priced for power, timing-driven placement buffered and resized more, not less: design repair rose by some 3,000
buffers and 1.4 to 1.6 mW, and the repairs after the tree resized 30,600 and 33,465 cells, where the base
resized 10,466. The setup slack that this bought (+40 and +61 ps against +29 ps) is slack that the workload's
power does not need. The tree builder's latency rose from 321 to 347 ps to 369 to 408 ps (pt0) and 406 to 433 ps
(pt), and the hold buffers on input ports and scan links with it. Lining registers up for their clock (pt) took
the tree's wire from 32.9 to 30.7 mm but built 112 more tree buffers, and clock power did not fall. Why the
router's repair spends area on timing under a power test was not traced; its own estimate of the base layout in
this workload was 40.3 mW where sign-off reads 47.69, and it rated both tries higher too (41.0 and 41.4 mW).

On the base layout, the clock nets carry 10.3 pF of register, gate and buffer pins and 5.2 pF of wire (the
router's report of each net in the tree, with the final extraction): the pins take two thirds of the clock's
switching, so a shorter tree can give back at most a part of the third. The scan flops are already the kit's
threshold with the least internal power at the clock pin (``SDFHx1`` RVT: 0.559 fJ for a rise and a fall at
the smallest slew, against 0.571 LVT and 0.614 SLVT, the mean over the library's conditions at TT).

The power goal stays in signoff/pending with the base's 47.69 mW. The flow is unchanged.

What was not run
----------------

Sign-off's other checks were not run on either try. Neither try was repeated at another thread count.
