r10: metal-only ECO rehearsal with the spare cells
===================================================

Run r10 uses two spare cells of the release 1.0 layout (run r09) in a metal-only change, to show that the spare
groups can be reached and routed and that sign-off holds the changed layout to the released one. It is a rehearsal:
the change is not part of release 1.0, whose layout stays that of run r09.

The change
----------

``flow/eco/rehearsal.eco`` puts one spare ``BUFx2`` in front of each of the two scan inputs with the least hold
slack at FF in the release's sign-off: ``u_core_regs.ack_data_q[23]`` (9.9 ps in ``shift``) and
``u_seq.u_operand.u_buffer_a.out_data[374]`` (10.5 ps in ``func`` and ``bist``). Both are scan links from a
neighbouring flop, where the release had no hold buffer.

``make eco BUILD=build/eco-r10 ECO_FROM=build/release ECO_THREADS=4`` ran ``flow/eco_spare.tcl`` on the release's
routed database: inside an incremental global route it took the nearest unused spare buffer of each pin
(``spare_m9_buf_1``, 30.9 um away, and ``spare_n7_buf_0``, 27.0 um away, as Manhattan distance between the cell
centres), moved its input from its tie net to the pin's net and gave its output a new net to the pin, then routed
the touched nets again. The router reported no violation. The flow's final stages then wrote the final views and the
GDS from the changed database, as they do from the flow's own. The whole call took 64 s. The same call on commit
51ea795 (with the clock-net guard added after this run) gave the same final DEF, netlist, SPEF and database, checksum
for checksum.

``make eco-fault`` plants two change lists, one naming a pin that the flop does not have and one naming its clock
pin, and the change stopped on each before anything was routed, with the expected message.

Sign-off of the changed layout
------------------------------

``make eco-signoff`` runs sign-off with ``signoff/mxiq_eco.toml``, which is the block's configuration with a
``[frozen]`` section: the start is the release's final DEF, and ports, placement, base layers, logic, pins, pin order
and outline are kept, with the M8 and M9 straps and their vias unchanged.

The first call listed the signal layers M1 to M7 and their vias as the frozen layers, which is the reverse of what
the section means (the layers named there must not change), and ``frozen`` failed on the new vias and wires of the
six touched nets, as it must for that setting. We stopped that call after ``routing`` had passed and before
``clocks``, which waits for the audit of the constraints. The second call, with M8, M9, V7 and V8 frozen, ran
``--only frozen,equiv,slack,corners,electrical,parasitics,routing,placement`` in 28 minutes:

==============  =====================================================================================
Check           Result
==============  =====================================================================================
``frozen``      11 of 11 items pass: no cell added, removed, resized or moved, 6 nets rerouted, no
                change on M8, M9, V7 or V8
``equiv``       the changed netlist proved equal to the synthesized one (``scan_en`` and ``test_mode`` at 0)
``slack``       63 of 63 items pass; setup +49.5 ps at SS as in the release; hold at FF +10.6 ps in every
                mode, now at ``u_rename.u_checkpoints.map_q[495]`` (a link from spare flop
                ``spare_s5_flop_0``), against +9.9 ps in the release
``corners``     14 of 14 pass
``electrical``  19 of 19 pass
``routing``     6 of 6 pass: no open, short or rule violation
``placement``   4 of 4 pass
==============  =====================================================================================

The first call had also passed ``rtl`` (7 of 7, the same four observation flops on random runs as in the release).
``make check-scan BUILD=build/eco-r10`` shifted every chain of the changed netlist, 16 of 16 passing.

At the two changed pins, the open timer of the layout tools with the FF libraries and each build's own SPEF reads:

==================================================  ===============  ===============  ======================
Pin                                                 Hold, release    Hold, r10        Setup margin lost
==================================================  ===============  ===============  ======================
``u_core_regs.ack_data_q[23]`` SI, ``shift``        +9.5 ps          +47.5 ps         41 ps of 9,890 ps
``u_seq.u_operand.u_buffer_a.out_data[374]`` SI,    +10.3 ps         +46.7 ps         40 ps of 1,012 ps
``func``
==================================================  ===============  ===============  ======================

``r10_signoff.txt`` is the excerpt of this second call.

The whole sign-off
------------------

A third call ran every check on the changed layout (``signoff run signoff/mxiq_eco.toml -D build=build/eco-r10``,
without ``--record``), in 115 minutes. It ends in **SIGNOFF FAIL** mxiq_eco: 29 checks passed, ``frozen``, ``clocks``,
``drc``, ``lvs``, ``ir``, ``sdc`` and the function checks among them, and ``record`` failed with an error, since
runs/signoff.csv has no row for the configuration ``mxiq_eco``, only for ``mxiq``. Its figures equal those of the
release except the hold slack (+10.557 ps against +9.901 ps) and the wire (1.5659 m against 1.5658 m), which lie
within 2% of the release's row, but we did not record a row for ``mxiq_eco``, so the check did not compare them. The
changed layout is therefore not signed off.

What was not run
----------------

The hand-off package was not written for the changed layout, and ``runs/signoff.csv`` was not recorded from it.
