r09: release 1.0
================

Run r09 is the release call of 1.0: ``make release BUILD=build/release RELEASE_RUN=r09 THREADS=8`` in a clean
checkout of commit fa85e98 (RTL commit bc44c57, flow unchanged since c599fd8), with an empty build folder. The one
call rebuilt the block from the RTL to GDS, ran the whole sign-off with ``--release``, ran every check of our own
with its planted fault, wrote the hand-off package and read it back, with its two planted faults, and wrote the
clock and cell reports and the three pictures. It ended with status 0 after 114 minutes (1:54:01), of which the
flow to GDS took 5, the sign-off 91, the own checks 5 and the hand-off package 10. Nothing else ran on the machine.

Verdict
-------

**SIGNOFF PASS** mxiq, 29 checks passed, and 5 not applicable (no frozen database, no antenna rules in the kit, no
rebuilt views, no hardened blocks, no planted faults listed for sign-off). With ``--release`` nothing may be open:
the pending list was empty. The ``record`` check held the run to runs/signoff.csv, which run r08 wrote, and passed
all 19 items; each of the 17 figures equals the recorded one. ``r09_signoff.txt`` is the excerpt of the log and of
report.json, written by ``scripts/signoff_excerpt.py``.

The layout is that of r08: the synthesized netlist and the placed, tree, routed and final databases, the final DEF,
netlist and SPEF have the same checksums as those of r08's build. The GDS has the same size and differs in 1,680
bytes, the library's date record and what follows from it, as in the rebuild of r08 on commit c599fd8.

Sign-off's own timing, extracted, 5% OCV, worst slack in ps:

======  ============  ===========  ===========  ===========
Mode    Setup SS      Hold SS      Hold TT      Hold FF
======  ============  ===========  ===========  ===========
func    +49.5         +27.5        +17.5        +10.5
bist    +49.5         +27.5        +17.5        +10.5
shift   +3,980        +27.5        +17.5        +9.9
======  ============  ===========  ===========  ===========

==========================================  ==================================================================
Figure (sign-off unless a check is named)   r09
==========================================  ==================================================================
Worst setup path                            ``st_ready`` to the store port's ``out_data[371]`` register, SS
Static IR drop VDD / VSS                    1.49% / 2.02% (10.4 and 14.2 mV at the low payload macro)
Power in the workload, TT                   154.1 mW
Port registers around the mean              24.4 ps at SS, 18.8 ps at FF (limit 55.6)
Clock slew, TT                              45.3 ps at a spare flop (limit 60)
Die                                         82,590 um2 (goal 82,500 to 82,600)
Placed cells                                93,196, of them 1,178 spare cells
Hold buffers (``make cell-breakdown``)      4,806, and 1,022 hold delay cells at the data ports
Utilization after routing                   49.1%
Wire                                        1.566 m
Global route overflow                       176 tracks on 176 gcell edges, 0 edges short
Router and antenna check                    0 violations
``drc`` deck                                258 rules, on the windows that it samples
==========================================  ==================================================================

Own checks of the same call, all 16 passing, each fault failing as it must:

=========================  =================================================================================
Check                      Result
=========================  =================================================================================
``check-xprop``            603 checks of 10 control outputs after reset, none unknown
``check-scan``             16 chains of 1,003 flops shift through, every flop in place
``check-collar``           every collar cell within 10 um of its macro's pins, worst 9.30 um
``check-observation``      every observation flop reaches only scan inputs and scan outputs
``check-floorplan``        utilization 47.8% after placement, 16 chains of 1,003 flops
``check-vt``               SLVT 0 of 85,727 cells (limit 28%)
``ir-groups``              functional case 2.54% on VDD; BIST groups 2.50%, 2.43% and 2.41%
``clock-skew``             port registers -10.8 to +17.3 ps from the mean at FF, macros -15.4 to +17.9 ps
=========================  =================================================================================

The hand-off package
--------------------

``make handoff`` wrote the package into ``build/release/handoff`` from the routed database of the same call; its
manifest, with each file's size and SHA-256, the commit and the run, is ``r09_handoff_manifest.txt``. The package
holds the GDS, the LEF abstract, the netlist with and without physical-only cells (93,214 and 309,018 cells), the
SPEF, the Liberty models at SS and FF (each written with only its corner loaded), the macro power estimates, the
stand-alone SDCs of ``func``, ``bist`` and ``shift``, the scan description and the BIST description.

Read back in a clean session, every view was found (abstract of 360.72 x 228.96 um with 2,884 signal pins, both
models with 2,884 pins, every object of the three SDCs in the netlist), and each SDC timed the block at SS as the
project's constraints do: worst setup +44.1 ps (func, bist) and +322.2 ps (shift), worst hold +27.9 ps, 0.000 ps of
difference at every one of 2,886 ports and 18 macros. These slacks are the open timer's in the hand-off session and
differ from sign-off's own. At FF the files were only measured: worst setup 247.7 against 246.6 ps, worst hold equal,
and up to 12.2 ps (func, bist) and 21.4 ps (shift) apart at port ``st_data[510]``, since our constraints choose the
reference register afresh at each corner.

The planted faults of the package failed as they must: an abstract without ``disp_valid`` and an SDC naming an
unknown register failed the read-back, and 97 dispatch input delays raised to 545 ps failed the comparison (worst
setup 6.8 ps against 44.1 ps).

Figures not reproduced
----------------------

None: every figure of r08 that the documents carry came out the same in r09.

What was not run or checked
---------------------------

No ECO was made; no spare group has been used. The package was read back by the open tools of the flow only, not at
an integrating level, and no chip-level timing or drop analysis with these views was run. The weaknesses listed in
the README stand as they were for r08.
