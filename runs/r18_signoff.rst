r18: the recording sign-off of the flow of release 1.2
======================================================

Run r18 is ``make signoff THREADS=8`` in a clean checkout of commit ef61696 with an empty build folder: the folded
RTL and the final flow of release 1.2 (run r15's changes, with the router's last pass with ``test_mode`` free,
commit 0da7aa6, and the scan description's rule for reset synchronizers, commit c1e659d). The call lays the block
out, runs the whole sign-off with ``--record`` and then every own check with its planted fault. It took 2 hours
and 4 minutes: the layout 8 minutes, sign-off 101 minutes, most of them in the audit of the constraints
(``exceptions`` to ``sdc`` ended 5,907 s into the checks), and the own checks 15 minutes. runs/r18_signoff.txt is
the excerpt of its log.

The final DEF is byte for byte that of run r17 (commit a4d822a, the same flow, also at 8 threads), so the
measurements made on run r17's layout hold for this one.

Result
------

``SIGNOFF OPEN mxiq: 28 passed; open: goals``, the one open item being the power goal that signoff/pending lists.
Own checks: 21 passed, none open, none failed.

=================================  ==================  ==================================================
Figure                             Release 1.1         Run r18
=================================  ==================  ==================================================
Setup at SS, worst mode            +48.0 ps            +42.3 ps (``st_ready`` to the store port's row)
Hold at FF, worst mode             +6.1 ps             +10.3 ps (a spare flop's scan link)
Utilization (``utilisation_pct``)  49.10%              47.90%
Cell area                          13,988.2 um2        13,029.3 um2
Cells added in layout              29,289              19,052 (``make check-cells``)
Hold buffers on scan paths         4,105               53
Power in the workload              154.07 mW           151.05 mW
Power outside the macros           50.765 mW           47.69 mW (goal at most 45.68, listed)
Static drop, VDD and VSS           1.49%, 2.02%        1.49%, 2.02%
Wire length                        1.568 m             1.570 m
Port skew at SS                    24.4 ps (run r09)   26.1 ps
Clock slew at a register, TT       not recorded        42.4 ps (at most 60)
=================================  ==================  ==================================================

``electrical`` passed 19 of 19, where run r16 failed it on the slew of the inverted ``test_mode`` wire, and
``check-scan`` and its fault passed, where run r16 stopped on a reset synchronizer's reader: both fixes hold in a
whole run.

The recorded figures
--------------------

``record`` wrote the run's 18 figures into the checkout's runs/signoff.csv, as ``--record`` asks, and that row
is committed with this record; it replaces the row of release 1.0 that run r12 wrote. The ``mxiq_eco`` row of
release 1.1 stays as it was. The release call's ``record`` check holds its layout to these figures within 2%.
The new figure ``logic_power_mw`` is the goal's own (power outside the macros).

The hand-off on this layout
---------------------------

Before the release call, ``make handoff handoff-check-fault handoff-sdc-fault`` ran on the build of run r17,
whose layout this run's equals (the scripts of commit 8afdad3). Every view was written and read back ("handoff
check: every view reads back"), both planted faults were caught, and the written constraints timed the block at
SS as the project's do, within 1 ps in every mode. The last step, the manifest, refused the build because it lay
outside the checkout; the same script, run by hand on that build through a link inside the checkout, wrote it,
and ``scripts/manifest_compare.py`` against release 1.1's manifest (runs/r13_handoff_manifest.txt) found
``mxiq.lef`` and ``mxiq_bist.rst`` equal to release 1.1's and the other 11 views changed. The LEF abstract being
equal byte for byte, the outline and every pin's layer and position are release 1.1's, as the targets ask. The
release call writes and compares its own package.

What was not run
----------------

Nothing of the release call: ``--release`` was not given, and no hand-off package was written by this call.
