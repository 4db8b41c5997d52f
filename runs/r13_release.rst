r13: release 1.1
================

Run r13 is the release call of 1.1: ``make release BUILD=build/release RELEASE_RUN=r13 THREADS=8`` in a clean
checkout of commit 98cbe0c with an empty build folder. The one call rebuilt the release 1.0 layout and held it to
release 1.0's checksums, made the change of release 1.1 on it (``make eco``), ran the whole sign-off of the changed
layout with ``--release``, ran every check of our own with its planted fault on the changed layout, wrote the
hand-off package of the changed layout and read it back with its two planted faults, compared it with release 1.0's
manifest, and wrote the clock and cell reports and the three pictures. It ended with status 0 after 142 minutes (2:22:00).
Nothing else ran on the machine.

=====================================  ===========  =========================================================
Step                                   Time         Result
=====================================  ===========  =========================================================
Flow to GDS and bump sites             7 min        the layout of release 1.0
``make base-check``                    under 1 min  9 of 9 files equal to ``eco/release_1.0.sha256``
``make eco``                           2 min        37 changes routed with no violation; final views and GDS
Sign-off, ``signoff/mxiq_eco.toml``    114 min      **SIGNOFF PASS mxiq_eco**: 31 passed, 3 not applicable
Own checks                             14 min       19 of 19 passed, each with its planted fault
Hand-off package, its faults, the      6 min        written, read back, both planted faults caught
comparison, reports and pictures
=====================================  ===========  =========================================================

Verdict
-------

**SIGNOFF PASS** mxiq_eco, 31 checks passed, and 3 not applicable (no antenna rules in the kit, no rebuilt views,
no hardened blocks). With ``--release`` nothing may be open: the pending list was empty. The ``record`` check held
the run to runs/signoff.csv, whose ``mxiq_eco`` row run r12 wrote, and passed all 19 items; each of the 17 figures
equals the recorded one. ``frozen`` passed 10 of 10 against the release 1.0 layout, the goals found no cell added,
removed, moved or resized, ``equiv`` proved the changed netlist equal to the synthesized patched RTL, and the
testbench caught each of the three planted faults of the change.

The changed layout is that of run r12: the final DEF, netlist, SPEF and database carry the same checksums
(``009ed0d7e7095e97``, ``d85b8f4764eac8d4``, ``03faf491b7004fd0``, ``e5a8c5a0bc1bf219``, first 16 hex digits of
SHA-256), and the 1.0 layout beneath it passed ``make base-check``. ``r13_signoff.txt`` is the excerpt of the log
and of report.json, written by ``scripts/signoff_excerpt.py``.

Sign-off's own timing, extracted, 5% OCV, worst slack in ps:

======  ============  ===========  ===========  ===========
Mode    Setup SS      Hold SS      Hold TT      Hold FF
======  ============  ===========  ===========  ===========
func    +48.0         +27.5        +17.5        +10.5
bist    +48.0         +27.5        +17.5        +10.5
shift   +3,893        +27.5        +17.5        +6.1
======  ============  ===========  ===========  ===========

The hand-off package
--------------------

``make handoff`` wrote the package of the changed layout into ``build/release-eco/handoff`` from its routed
database; its manifest is ``r13_handoff_manifest.txt``, and ``r13_handoff_compare.txt`` compares it with release
1.0's manifest (run r09) by SHA-256:

==========================  ===============================================================================
View                        Against release 1.0
==========================  ===============================================================================
``mxiq.lef``                equal, byte for byte
``mxiq.gds``,               differ: the new wires and vias of the change
``mxiq.spef``
``mxiq.v``,                 differ: 34 spare gates on new nets (the cell count is the same, 93,214 and
``mxiq_physical.v``         309,018)
``mxiq_ss.lib``,            differ: models of the changed layout (not compared arc by arc)
``mxiq_ff.lib``
``mxiq_func.sdc``,          differ: the ports of ``clk`` count from ``u_trf.u_read_a.data[39]`` instead of
``mxiq_bist.sdc``,          ``u_seq.u_load.u_skid.spare_data[193]``, the register nearest the mean clock
``mxiq_shift.sdc``          arrival at SS; the ports of ``pclk`` keep ``u_apb.rdata_q[29]``
``mxiq_bist.rst``           differs: the 1.1 behaviour of writes to read-only registers, and revision 0x02
``mxiq_scan.txt``           differs only in its header line, which names the layout's path and date
``macro_power.txt``         differs only in its header line, which names the build
==========================  ===============================================================================

The constraints pick the reference register afresh from the extracted layout; why the nearest one changed was not
traced. Read back alone on the changed layout, each SDC timed the block at SS as the project's constraints do, 0.000 ps apart at every one of 2,886
ports and 18 macros: worst setup +44.1 ps (func, bist) and +327.0 ps (shift), worst hold +27.9 ps. These slacks are the open
timer's in the hand-off session and differ from sign-off's own. At FF the files were only measured: worst setup 248.4 against 250.1 ps (func, bist) and 635.0 against 633.5 ps (shift), worst hold
equal in func and bist and 9.1 against 9.9 ps in shift, and up to 13.2 ps (func, bist) and 20.6 ps (shift) apart at
single ports, since our constraints choose the reference register afresh at each corner.

Read back in a clean session, every view was found: the abstract of 360.72 x 228.96 um with 2,884 signal pins
(249 on M4, 2,635 on M5), VDD and VSS on M9, both models, and every object of the three SDCs in the netlist. The
planted faults of the package failed as they must: an abstract without ``disp_valid`` and an SDC naming an unknown
register failed the read-back, and 97 dispatch input delays raised to 545 ps failed the comparison (worst setup 7.8 ps against 44.1 ps).

What was not run or checked
---------------------------

The package was read back by the open tools of the flow only, not at an integrating level, and no chip-level
timing or drop analysis with these views was run. The scan description's header names the layout by the path of
the build machine, in release 1.0's package too. The weaknesses listed in the README stand.
