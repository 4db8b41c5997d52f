r07: whole sign-off from ``make signoff``
==========================================

``make signoff BUILD=build/release THREADS=8`` ran on commit 03394fc with an empty build folder: synthesis, floorplan,
placement, clock tree, routing and GDS, the whole sign-off with ``--record``, then the project's own checks, each
with its planted fault. It took 131 minutes on 15 cores, 118 of them in sign-off, most of that in the audit of the
constraints behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` (one search from every port bit, in each
mode). A CI run (``make ci``, 9 steps) ran beside the audit and passed all 9.

The layout is the one of r06: every saved database of the flow has the same checksum in both builds.

Verdict: **SIGNOFF PASS** mxiq, 28 checks passed and 6 not applicable (no frozen database, no antenna rules in the kit,
no rebuilt views, no hardened blocks, no planted faults listed for sign-off, and ``record``, whose figures were written
by this run). The pending list was empty. The excerpt is in ``r07_signoff.txt``; ``runs/signoff.csv`` holds the
figures that this run recorded and that later runs are held to.

Sign-off's own timing, extracted, 5% OCV, worst slack in ps:

======  ============  ===========  ===========  ===========
Mode    Setup SS      Hold SS      Hold TT      Hold FF
======  ============  ===========  ===========  ===========
func    +56.7         +30.2        +16.9        +8.7
bist    +56.7         +30.2        +16.9        +8.7
shift   +3,952        +30.2        +16.9        +8.6
======  ============  ===========  ===========  ===========

Other figures of the run: IR drop VDD 1.49% (10.4 mV) and VSS 2.03% (14.2 mV), both at the low payload macro;
power 154.9 mW in the workload; port registers within 29.3 ps of the mean clock arrival at SS (window 55.6 ps);
clock slew at most 33.3 ps at TT (limit 60); 134,722 endpoints timed, 18 exceptions covering 3,406 endpoints. The
``exceptions`` check notes that the setup false path on the collar observation flops (``constraints/observation.sdc``)
needs the project's proof, which ``make check-observation`` gives. The ``drc`` check ran its deck on 171 of the die's
851 windows, as sign-off draws them.

The project's own checks on the same layout, all 16 passing, each fault failing as it must:

=========================  =================================================================================
Check                      Result
=========================  =================================================================================
``check-xprop``            603 checks of 10 control outputs after reset, none unknown
``check-scan``             16 chains of 993 and 994 flops shift 1,058 bits each on the routed netlist
``check-collar``           every collar cell within 10 um of its macro's pins, worst 9.26 um
``check-observation``      136 observation flops reach only scan inputs and ``scan_out``
``check-floorplan``        utilization 47.5% of the 356.4 x 224.6 um core, 16 chains within balance
``check-vt``               SLVT 0 of 82,052 placed cells (limit 28%)
``ir-groups``              worst 18.0 mV (2.58%), functional case on VDD; every BIST group under 2.53%
``clock-skew``             see below
=========================  =================================================================================

A miss found after the run: the clock skew check read the layout in ``build/flow`` (that of r05), not the one in
``build/release``, because the hand-off targets named that folder. Commit 6e5dec0 makes the skew check, the hand-off
views and the layout checks read the build of the make call. Run again on the r07 layout, the skew check passes (port
registers -30.3 to +20.1 ps from the mean at SS and -14.8 to +17.0 ps at FF, window 56 ps) and fails on its 5 ps
window, as it must. The other own checks had read the r07 layout, as their logs show. ``make handoff`` then wrote the
hand-off views from the r07 layout and read every one back.
