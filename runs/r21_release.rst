r21: release 1.2
================

Run r21 is the release call of 1.2: ``make release BUILD=build/release RELEASE_RUN=r21 THREADS=8`` in a clean
checkout of commit cf503e7 with an empty build folder. signoff/pending lists one sign-off row, the power goal
``mxiq:goals:logic_power_mw``, so the call ran the whole sign-off without ``--release``, as its first line says
("1 sign-off rows listed in signoff/pending"). The one call laid the block out, ran the whole sign-off, ran every
check of our own with its planted fault, wrote the hand-off package and read it back with its two planted faults,
compared it with release 1.1's manifest, and wrote the clock and cell reports and the three pictures. It ran to its
last line ("release: r21 from build/release, hand-off package in build/release/handoff") after 118 minutes
(04:03:45 to 06:01:18); make stops at the first step that fails, so every step passed. Nothing else ran on the
machine but a spare-cell report on the routed database, by hand, during the sign-off (below).

=====================================  ===========  =========================================================
Step                                   Time         Result
=====================================  ===========  =========================================================
Flow to GDS and bump sites             6 min        the final DEF, netlist, SPEF and database of run r18,
                                                    byte for byte
Sign-off, ``signoff/mxiq.toml``        94 min       ``SIGNOFF OPEN mxiq``: 29 passed, open: ``goals``, 4 not
                                                    applicable
Own checks                             12 min       21 of 21 passed, each with its planted fault
Hand-off package, its faults, the      6 min        written, read back, both planted faults caught; 2 of 13
comparison, reports and pictures                    views equal to release 1.1's
=====================================  ===========  =========================================================

Times are from the files' dates: the GDS at 04:09:32, sign-off's report at 05:43:32, the last own check's log at
05:55:31 and the end of the log at 06:01:18. runs/r21_signoff.txt is the excerpt of the log and of report.json,
written by ``scripts/signoff_excerpt.py``.

Verdict
-------

``SIGNOFF OPEN mxiq (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels``.
The one open item of ``goals`` is ``logic_power_mw``, 47.69 mW against at most 45.68 mW, the row that
signoff/pending lists; the other six goals passed, among them ``utilisation_pct`` at 47.902 (at most 48). Release
1.2 is therefore not signed off on the power goal. Every other check passed. ``record`` held the run to the
``mxiq`` row of runs/signoff.csv, which run r18 wrote, and passed all 20 items: of the 110 figures of report.json
only the simulator's time of the RTL run differs from run r18's (8.2 s against 7.6 s). ``lock`` passed on the
locked testbench.

The layout is that of run r18: the final DEF, netlist, SPEF and database carry the same checksums
(``8b81c872885a5b1c``, ``d1e5eb34eb833749``, ``3f08298ad2307560``, first 16 hex digits of SHA-256), and the cell
breakdown, clock structure, clock skew, drop by BIST group, collar, SLVT and scan reports of the call equal run
r18's once build paths and dates are set aside. The GDS differs from run r18's only in the date fields of its
library and structure headers (265 records of 17.7 million, by a record-by-record comparison run by hand).

Sign-off's own timing, extracted, 5% OCV, worst slack in ps:

======  ============  ===========  ===========  ===========
Mode    Setup SS      Hold SS      Hold TT      Hold FF
======  ============  ===========  ===========  ===========
func    +42.3         +33.1        +19.7        +10.3
bist    +42.3         +33.1        +19.7        +10.3
shift   +4,042        +33.1        +19.7        +10.3
======  ============  ===========  ===========  ===========

The worst setup path runs from ``st_ready`` into the store port's output buffer, and the least hold is a spare
flop's scan link (``spare_n9_flop_2`` to ``spare_n9_flop_1``) in every mode. The shift mode's setup item names
``rst_n`` into an APB register at 10 ns. report.json's figure ``setup_slack_shift_SS_ns`` reads +369.4 ps, as in
run r18; why it differs from the item was not traced.

=================================  ==================  ==================================================
Figure                             Release 1.1         Release 1.2, run r21
=================================  ==================  ==================================================
``utilisation_pct``                49.10               47.90
Cell area                          13,988.2 um2        13,029.3 um2
Placed cells                       93,196              86,082, of them 19,052 added in layout
Hold buffers on scan paths         4,105               53
Power in the workload              154.07 mW           151.05 mW
Power outside the macros           50.765 mW (r14)     47.69 mW (goal at most 45.68, listed)
Static drop, VDD and VSS           1.49%, 2.02%        1.49%, 2.02%
Wire length                        1.568 m             1.570 m
Port skew at SS                    24.4 ps (run r09)   26.1 ps
Clock slew at a register, TT       45.3 ps (run r09)   42.4 ps (at most 60)
=================================  ==================  ==================================================

Own checks
----------

All 21 passed, and each planted fault failed its check as it must: ``check-cells`` counts 19,052 cells added
(at most 20,000) and 53 hold buffers on scan paths (at most 1,000); ``check-scan`` shifts 1,067 bits through
each of the 16 chains of 1,003 flops; ``ir-groups`` reads 2.60% worst (VSS, functional case) and 2.51% in the
worst BIST group; ``check-collar`` 9.19 um worst; ``check-vt`` 0% SLVT; ``clock-skew`` puts the port registers
within 24.8 ps of the mean clock arrival at SS.

The hand-off package
--------------------

``make handoff`` wrote the package into ``build/release/handoff`` from the routed database; its manifest is
``r21_handoff_manifest.txt``, and ``r21_handoff_compare.txt`` compares it with release 1.1's manifest (run r13) by
SHA-256:

==========================  ===============================================================================
View                        Against release 1.1
==========================  ===============================================================================
``mxiq.lef``                equal, byte for byte: the outline and every pin's layer and position
``mxiq_bist.rst``           equal, byte for byte
``mxiq.gds``,               differ: the new layout
``mxiq.spef``
``mxiq.v``,                 differ: the new layout's netlists (86,100 and 298,524 cells, against 93,214 and
``mxiq_physical.v``         309,018)
``mxiq_ss.lib``,            differ: models of the new layout (not compared arc by arc)
``mxiq_ff.lib``
``mxiq_func.sdc``,          differ: the ports of ``clk`` count from the register nearest the new mean clock
``mxiq_bist.sdc``,          arrival at SS
``mxiq_shift.sdc``
``mxiq_scan.txt``           differs: the chains' new order (the same 16 chains of 1,003 flops)
``macro_power.txt``         differs only in its header line, which names the build
==========================  ===============================================================================

Read back alone on the layout, each SDC timed the block at SS as the project's constraints do, 0.000 ps apart at
every one of 2,886 ports and 18 macros: worst setup +36.5 ps (``func``, ``bist``) and +298.7 ps (``shift``), worst
hold +33.5 ps. These slacks are the open timer's in the hand-off session and differ from sign-off's own. At FF the
files were only measured: worst setup 245.3 against 255.7 ps (``func``, ``bist``) and 617.5 against 617.3 ps
(``shift``), worst hold equal (10.5 ps), and up to 17.6 ps (``func``, ``bist``) and 19.4 ps (``shift``) apart at
single ports, since our constraints choose the reference register afresh at each corner.

Read back in a clean session, every view was found: the abstract of 360.72 x 228.96 um with 2,884 signal pins
(249 on M4, 2,635 on M5), VDD and VSS on M9, both models with 2,884 pins, and every object of the three SDCs in the
netlist. The planted faults of the package failed as they must: an abstract without ``disp_valid`` and an SDC
naming an unknown register failed the read-back, and 97 dispatch input delays raised to 545 ps failed the
comparison (96 differences over 1.0 ps; the 97th port, ``disp_data[35]``, is unread).

The spare cells
---------------

``flow/spare_report.tcl``, run by hand on the routed database of this call while the sign-off ran: 1,178 spare
cells in 38 groups, 143.5 um2, 1.11% of the area of the other cells, every group at most 4.9 um across, and the
farthest of the 15,902 registers 30.0 um from a group, against the project's target of about 1% and 40 um.

What was not run or checked
---------------------------

``--release`` was not given, because the power goal is listed; the release is not signed off on it. The package
was read back by the open tools of the flow only, not at an integrating level, and no chip-level timing or drop
analysis with these views was run. The scan description's header names the layout by the path of the build
machine, as in the earlier releases' packages. The weaknesses listed in the README stand.
