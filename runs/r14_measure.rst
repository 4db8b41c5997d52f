r14: where the layout's cells and power go, before the recovery
================================================================

Run r14 measures the layout of release 1.1 and the folded RTL laid out by the unchanged flow, so that every change
of the recovery of release 1.2 is chosen from what it shows. It made no change to the flow.

What was run
------------

==============================  ===================================================================================
Layout                          Commands
==============================  ===================================================================================
Release 1.1                     On commit eba675c, before the fold: ``make gds`` and ``make eco
                                BUILD=build/flow-eco ECO_FROM=build/flow``. The final DEF of the changed layout has
                                the SHA-256 of run r13's (009ed0d7...). Then ``signoff run
                                signoff/mxiq_eco.toml -D build=build/flow-eco --only power --out
                                build/measure/power-1.1`` (PASS, 1,013 s), ``make cell-breakdown`` on the
                                release build of run r13, whose cells the change left as they were, and
                                ``scripts/power_by_step.py`` on the two.
Folded RTL, unchanged flow      On commit b6f9394: ``make gds THREADS=8`` (7 minutes), then ``make cell-breakdown``,
                                ``make repair-causes`` (commit cb04dc3), ``make timing STAGE=6_final`` and
                                ``signoff run signoff/mxiq.toml --only power --out build/measure/power-fold``.
==============================  ===================================================================================

The sign-off power settings are release 1.1's: the ``workload`` run of the testbench, mode ``func``, the typical
corner, and the specification's macro estimates on top of the macros' Liberty power.

Power
-----

=======================  ===============  ===============
Part (mW)                Release 1.1      Folded RTL
=======================  ===============  ===============
Clock                    10.908           10.377
Sequential               14.372           14.331
Combinational            25.485           24.969
Macros                   103.303          103.354
Total                    154.068          153.030
All but the macros       50.765           49.676
=======================  ===============  ===============

The goal of release 1.2 is at most 90% of release 1.1's 50.765 mW, so 45.68 mW (``signoff/mxiq.toml``). The same
power of each instance, summed by the step that added the cell (``scripts/power_by_step.py`` on sign-off's
``power/instances.tsv`` and the breakdown's list of steps), release 1.1:

.. code-block:: text

    step                         cells  internal switching  leakage    total
    synthesis, flops             15902    13.091     1.103    0.005   14.198
    synthesis, logic             46569     3.724     7.609    0.006   11.339
    clock tree                    2724     4.381     5.612    0.012   10.005
    design repair                 9970     1.336     7.954    0.004    9.295
    setup repair                  6732     0.432     1.803    0.002    2.238
    port buffers                  2744     0.578     1.114    0.000    1.692
    synthesis, clock gates        1436     0.640     0.263    0.000    0.903
    hold repair                   4806     0.456     0.128    0.001    0.585
    port hold delay               1022     0.129     0.197    0.000    0.326
    spare cells                   1178     0.174     0.000    0.000    0.174

Leakage at the typical corner is small (2.35 mW in all, 2.32 of it in the macros), so threshold swaps buy little
power here. The clock tree and the flops' clock pins take half of the non-macro power.

Cells added in layout
---------------------

=======================  ===========================  ===========================
Step (cells, um2)        Release 1.1                  Folded RTL
=======================  ===========================  ===========================
Port buffers             2,744   208.4                2,795   176.7
Port hold delay          1,022   104.2                1,024   104.5
Design repair            9,970   837.1                7,913   662.5
Setup repair             6,732   612.2                4,720   396.5
Clock tree               2,724   533.7                2,764   517.3
Hold repair              4,806   407.4                4,691   399.0
Spare cells              1,178   143.5                1,178   143.5
Added in all             29,289  2,851.9              25,198  2,405.5
Placed cells             93,196  13,988.2             92,089  13,723.5
Utilization, routed      49.1%                        48.8%
=======================  ===========================  ===========================

Tie and scan-out cells make up the rest. The small change of the APB block moved placement enough that the folded
RTL comes out 4,091 cells lighter, mostly in repair, with the same flow; that spread is what one layout of this
block can vary by.

Clock tree
~~~~~~~~~~

Synthesis gates the clock of 15,902 flops with 1,436 clock gates, all ``ICGx1``, about eleven flops a gate. The
flow bars every ``ICG*`` cell from sizing (``DONT_USE_CELLS``), so the tree builder could not strengthen a gate and
put buffers behind it instead: 2,037 of its 2,743 buffers hang on a gate's output, and the leaf buffers drive three
or six flops each (``CTS-0016``). The tree is 10 to 12 levels deep, with 379 to 401 ps of latency at SS.

Hold buffers
~~~~~~~~~~~~

Folded RTL, at FF in mode ``func`` with extracted parasitics:

.. code-block:: text

    class                              buffers     area     4_1_cts       4_cts     5_1_grt   mixed slack min slack med
    macro inputs                           146     11.5          28           3         115     120      28.0      87.9
    scan shift                            3976    339.9        1926          69        1981      40      13.5      29.3
    functional, from input ports           545     45.5         152          32         361       0      21.7      49.7
    functional, to output ports              1      0.1           0           1           0       0      48.2      48.2
    functional, register to register        23      2.0           0           0          23       0      34.3      50.8

      links          count  one leaf  clock path apart        skew
      buffered        2313         1             130.5         1.8
      unbuffered     13438      5599              24.4        -0.0

The chains are stitched by place before the tree exists. A buffered link joins two flops whose clock paths part
130 ps before them (median), where the unbuffered ones part 24 ps before, so the hold buffers pad links whose clocks
differ by the tree's variation along two long branches. Release 1.1 had 4,105 scan hold buffers; the folded RTL
3,976. The median slack of the padded scan links is 29.3 ps against the flow's margin of 10 ps: repair at the tree
pads them on placement estimates, and global route pads again (1,926 then 1,981 buffers).

Design repair
~~~~~~~~~~~~~

Timing-driven global placement buffers and sizes while it places, and keeps what it did (10,788 buffers on the
folded RTL, 8.8% of cell area in its first pass). ``make repair-causes`` takes these buffers out again on the placed
database, joins each tree's loads to its original net and reads the limits that the net breaks alone:

.. code-block:: text

    class                  nets  buffers  loads med   span med
    fanout                    0        0          -          -
    capacitance             946     6848         11      217.6
    slew                    724     1803          7      148.9
    no limit broken        1466     2137          6       74.6
    total                  3136    10788

     buffers   loads     span  limits                   driver pin
         827   14720    563.5  capacitance,slew         scan_en
         158    2765    307.1  capacitance              input2826/Y
         131    1166    358.2  capacitance,slew         _091271_/Y
         116    1091    361.3  capacitance,slew         _094218_/Y
         100    1025    358.9  capacitance,slew         _095595_/Y

The nets with a thousand loads and more are the selects and enables of the 512-bit crossbars (their loads are the
AND-OR gates of the row multiplexers) and the scan enable. No net breaks a fanout limit, since none is set. Most
buffers serve capacitance on long nets of a dozen loads that cross the block (218 um median), and 2,137 serve no
limit at all: timing-driven placement buffered those nets for timing.

Timing of the folded layout
---------------------------

The flow's own timing of ``6_final`` (``make timing``): setup at SS +25.2 ps in ``func`` and ``bist``, hold at FF
+8.6 ps in ``func`` and ``bist`` and +1.0 ps in ``shift``. Global route left 138 tracks of overflow on 138 edges,
and detailed routing ended with no violation.

What this decides
-----------------

* Free the clock gates' sizes, so the tree builder can size a gate for its flops instead of buffering behind it.
* Stitch the chains again in the order of the tree (``SCAN_RESTITCH``), and find why run r08x lost setup with it.
* Leave the crossbars' selects and the scan enable to design repair, which they need: the capacitance and slew
  classes are limits that any layout must meet. The 2,137 buffers of no limit are the part that placement could
  spare.

Not measured here: the power of the folded layout by the flow's own estimate, and sign-off's other checks. The
flow's fast-corner timing (``make timing``) read the platform's ``SIMPLE_RVT_FF`` library twice in this run; the
two files are one library (the 211120 file is a link to the 250407 one), so the figures do not depend on it.
