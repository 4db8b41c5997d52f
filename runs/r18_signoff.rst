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
is committed with this record; it replaces the row that run r08 wrote for release 1.0. The ``mxiq_eco`` row of
release 1.1 stays as it was. The release call's ``record`` check holds its layout to these figures within 2%.
The new figure ``logic_power_mw`` is the goal's own (power outside the macros).

The rest of the release call on this layout
-------------------------------------------

Before the release call, every step that ``make release`` runs after the sign-off ran on the build of this run
(through a link inside the checkout, on commit 14fc1b2 and then with the fix below):
``make handoff handoff-check-fault handoff-sdc-fault``, ``scripts/manifest_compare.py`` against release 1.1's
manifest, ``make clock-structure cell-breakdown`` and ``make picture-doc picture-units picture-channel``.

* The hand-off package was written and read back ("handoff check: every view reads back"), the planted abstract
  and register faults were caught, and the written constraints timed the block at SS as the project's do, within
  1 ps in every mode.
* ``handoff-sdc-fault`` stopped the call. The comparison did fail on the raised dispatch budgets (96 of the 97 raised
  ports, 100 ps each; the 97th, ``disp_data[35]``, is unread), but the harness looked only for a change of the
  block's worst setup, and here the worst path starts at ``st_ready``, 132 ps under the nearest dispatch path's
  slack, so it did not move. The harness now asks that the
  ports that fail are dispatch ports and that the comparison counts its differences (``handoff.mk``); run again,
  it passed, and its other branches are unchanged.
* The manifest comparison found ``mxiq.lef`` and ``mxiq_bist.rst`` equal to release 1.1's and the other 11 views
  changed. The LEF abstract being equal byte for byte, the outline and every pin's layer and position are release
  1.1's, as the targets ask.
* The pictures' targets rebuilt the layout first, because their make call ran from another checkout path, and the
  final DEF came out byte for byte as this run's once more. The pictures were drawn and then not committed: the
  release call draws its own.

What was not run
----------------

``--release`` was not given. The hand-off package and the pictures above were written from this run's layout by
separate calls, not by this one, and are not a release.
