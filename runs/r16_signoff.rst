r16: the first whole sign-off of the flow of release 1.2
========================================================

Run r16 is ``make signoff THREADS=8`` in a clean checkout of commit 764cd36 with an empty build folder: the folded
RTL, the flow of run r15 (clock gates sized by the tree, scan chains stitched after the tree, the shift mode
repaired after the tree and after routing) and the power goal listed in signoff/pending. It took 2 hours and
4 minutes, most of it in sign-off's audit of the constraints (``exceptions`` to ``sdc`` ended 5,972 s into the
checks). runs/r16_signoff.txt is the excerpt of its log.

The layout came out the same as run r15's combined try at 4 threads: 86,064 placed cells, 13,027.0 um2 of cell
area, and 151.05 mW in the workload.

Result
------

``SIGNOFF FAIL mxiq: 27 passed; failed: electrical; open: goals``. Of the own checks 19 passed and two failed.

=================================  ==================  ==================================================
Figure                             Release 1.1         Run r16
=================================  ==================  ==================================================
Setup at SS, worst mode            +48.0 ps            +42.3 ps (``st_ready`` to the store port's row)
Hold at FF, worst mode             +6.1 ps             +10.3 ps (a spare flop's scan link)
Utilization (``utilisation_pct``)  49.10%              47.90%
Cell area                          13,988.2 um2        13,027.0 um2
Power in the workload              154.07 mW           151.05 mW
Power outside the macros           50.765 mW           47.69 mW (goal at most 45.68, listed)
Static drop, VDD and VSS           1.49%, 2.02%        1.49%, 2.02%
Wire length                        1.568 m             1.570 m
Port skew at SS                    24.4 ps (run r09)   26.1 ps
=================================  ==================  ==================================================

``record`` wrote the run's 18 figures into the checkout's runs/signoff.csv, as ``--record`` asks. The file is not
committed from this run, because the flow has changed since (below); the recording run is still to come.

Failures and their fixes
------------------------

**electrical.** Seven pins at SS, in every mode, read up to 0.388 ns of slew against 0.32 ns, all on one wire: the
inverted ``test_mode``, which a one-size inverter beside the east edge drove 120 um west to a far load. Case
analysis holds ``test_mode`` in the flow's constraints and in the shift mode's, so no repair of the flow ever saw a
slew there, while sign-off checks the wire all the same. Commit 0da7aa6 ends the router hook with a pass under the
shift constraints with ``test_mode`` left free. On a layout of that flow at 4 threads it mended 14 pins over their
limits, left setup and hold as they were, and sign-off's ``--only electrical`` passed 19 of 19.

**check-scan and check-scan-fault.** The scan description stopped on "``_074540_`` reads a reset synchronizer in
test mode". Repair had split the bypass multiplexer of a reset into gates, so the first reader of the
synchronizer's output is the AND gate of the functional leg, which test mode holds at 0. The check wanted every
reader to follow the ports, and this one is constant instead; what the bypass needs is only that no reader depends
on what the synchronizer holds. Commit c1e659d asks for that. Run again on this layout, ``check-scan`` shifted all
16 chains (1,003 flops each, 1,067 bits), and ``check-scan-fault`` caught its three planted faults, the description
with test mode off among them.

**goals.** The power outside the macros, 47.69 mW against at most 45.68, is listed in signoff/pending (run r15).
The utilization goal passed at 47.90%.

Check of the fixes (r17)
------------------------

On commit a4d822a, which holds both fixes, ``make gds THREADS=8`` from an empty build folder and then sign-off's
``--only electrical,slack`` into a folder of its own: electrical 19 of 19 and slack 63 of 63 passed, with setup
+42.3 ps at SS and hold +10.3 ps at FF as in run r16. On the same layout ``make check-scan`` shifted all 16 chains
and ``make check-cells`` passed with 19,052 cells added in layout and 53 hold buffers on scan paths (47.9% after
routing by the breakdown).

What was not run
----------------

The whole sign-off was not run again after the two fixes; the next whole run, on the final flow commit, is the
one that records. The hand-off package was not written.
