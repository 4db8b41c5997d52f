r12: sign-off of the release 1.1 layout, make signoff from an empty build folder
==================================================================================

Run r12 is ``make signoff THREADS=8`` in a clean checkout of commit 46d2e25 with an empty build folder. The one call
rebuilt the release 1.0 layout, held it to release 1.0's checksums, made the change of release 1.1 on it (the
change list of run r11, version 2), ran the whole sign-off of the changed layout with ``--record`` and then every
check of our own with its planted fault on the changed layout. It ended with status 0 after 145 minutes
(2:24:42). The last 11 minutes of its sign-off and the first 2 of its own checks shared the machine with a CI
run (13 minutes, up to 12 threads).

=====================================  ===========  =========================================================
Step                                   Time         Result
=====================================  ===========  =========================================================
Flow to GDS and bump sites             7 min        the layout of release 1.0
``make base-check``                    under 1 min  9 of 9 files equal to ``eco/release_1.0.sha256``
``make eco``                           2 min        patched copy, its synthesis, 37 changes routed with no
                                                    violation, final views and GDS
Sign-off, ``signoff/mxiq_eco.toml``    121 min      **SIGNOFF PASS mxiq_eco**: 30 passed, 4 not applicable
Own checks                             15 min       19 of 19 passed, each with its planted fault
=====================================  ===========  =========================================================

Verdict
-------

``SIGNOFF PASS mxiq_eco: 30 passed; not applicable: antenna, rebuilt, levels, record``. ``antenna``, ``rebuilt`` and
``levels`` do not apply for the reasons of release 1.0 (no antenna rules in the kit, no rebuilt views, no hardened
blocks). ``record`` compared nothing: with ``--record`` it wrote the 17 figures of the configuration's row into
runs/signoff.csv, the first row of ``mxiq_eco``. ``r12_signoff.txt`` is the excerpt of the log and of report.json,
written by ``scripts/signoff_excerpt.py``.

What the release 1.1 plan asked of this run:

==========================================  ==================================================================
Item                                        Result
==========================================  ==================================================================
``frozen`` against the 1.0 layout           10 of 10: no change of ports, placement, base layers, pins, pin
                                            order, outline, or M8, M9, V7 and V8
Goals of the ECO                            0 cells added, removed, moved or resized; 75 nets rerouted
``equiv``                                   the changed layout's netlist equal to the synthesized patched copy
                                            (1,652 outputs, 15,990 next states), ``scan_en`` and
                                            ``test_mode`` at 0
``rtl``, ``bench``, ``gatesim``             on the patched copy: 12 of 12 runs on the RTL, 24 of 24 on the
                                            synthesized and final netlists; ``rtl`` leaves the same four
                                            observation flops to 64 random runs as in release 1.0
``faults``                                  3 of 3 planted faults caught by the testbench:
                                            ``eco_id_status_write_ignored`` in ``bist`` (the ``ID`` write at
                                            cycle 367 ends with ``pslverr`` 0), ``eco_fail_cycles_write_ignored``
                                            in ``bist`` (the first ``FAIL`` write, cycle 2399), and
                                            ``eco_revision_0x01`` in ``workload`` (``ID`` reads 4d510801 at
                                            cycle 88)
``mutants``                                 30 of 30 and 20 of 20 caught, 3 proved equivalent
Scan shift, every chain                     ``check-scan`` and its fault pass on the changed netlist
Four-state reset check                      ``check-xprop-netlist`` passes on the changed netlist
Guard of the ECO build                      ``eco-guard-fault``: the first flow stage refused in a marked build
Change list's refusals                      ``eco-fault``: unknown pin, clock pin and unknown port each stopped
                                            the change before any edit
==========================================  ==================================================================

Of the 53 drawn mutants (31 over all logic, 22 over control), one lies in the APB block's own file: number 19, the
reset value of ``u_apb.error_q`` inverted (caught by ``latency``), which is not a changed term. Number 30 inverts
``test_mode`` in the core reset synchronizer inside ``u_apb`` (``mxiq_reset_sync.sv``, caught by ``resets``), and
number 12 inverts ``u_apb.bist_busy`` where the top reads it (``mxiq.sv``, caught by ``latency``). None touches the
changed logic, which the three planted faults cover instead.

Timing, extracted, 5% OCV, worst slack in ps, against release 1.0 (run r09):

======  ===========  ===========  ===========  ===========  ==========================================
Mode    Setup SS     Hold SS      Hold TT      Hold FF      r09 setup SS / hold FF
======  ===========  ===========  ===========  ===========  ==========================================
func    +48.0        +27.5        +17.5        +10.5        +49.5 / +10.5
bist    +48.0        +27.5        +17.5        +10.5        +49.5 / +10.5
shift   +3,893       +27.5        +17.5        +6.1         +3,980 / +9.9
======  ===========  ===========  ===========  ===========  ==========================================

The least hold is now the new path of the change in the shift mode, ``apb_psel`` through ``spare_m9_nand2_2`` and
``spare_m9_oai21_0`` to ``u_apb.error_q`` (run r11 explains it), and the shift mode's least setup runs from
``rst_n`` to the same flop through the change's reset term. The worst setup in func and bist moved from
``st_ready`` to ``out_data[371]`` (+49.5) to ``st_ready`` to ``u_seq.u_store_port.in_use[2]`` (+48.0), a path
with no touched net; why it lost 1.5 ps was not traced. The
other figures equal release 1.0's: static drop 1.49% on VDD and 2.02% on VSS, 154.1 mW in the workload at TT, port
registers within 24.4 ps of the mean arrival at SS, clock slew 45.3 ps at TT, die 82,590 um2, 0 deck violations.

Time
----

The sign-off took 121 minutes against 91 in run r09, nearly all of it in the audit of the constraints, whose three
modes ran one thread each from about 25 to 117 minutes (r09: to 91). The runs of the planted faults took 208 s
after it. Nothing else ran on the machine until minute 110.
