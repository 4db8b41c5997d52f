r08: release candidate at the frozen outline
=============================================

Run r08 closes the block at the frozen outline with spare cells, a decided clock structure and fewer added cells,
and ends in one whole sign-off of the layout that is to be released. The RTL is unchanged (commit bc44c57).

What changed from r07
---------------------

* Spare cells: 38 groups of 31 cells (inverters, buffers, NAND2, NOR2, AOI/OAI, AO22 as a 2:1 mux, four scan
  flops and five ties), placed after global placement over the three bands and the eight macro channels
  (``flow/spare_cells.tcl``). Their flops are hung on the nearest leaf after the tree is built and are on the
  chains, which now hold 1,003 flops each.
* Hold delay at the data ports: one ``HB4xp67`` behind the buffer of each ``ld_data`` and ``mu_res_data`` input, so
  that the data's hold is met apart from the ``ld_valid`` and ``mu_res_valid`` enable paths (``flow/port_buffers.tcl``).
* Port buffers after setup repair: the first release-candidate run, on flow commit 6aa691a, failed sign-off's
  ``electrical`` check on ``st_ready``, which met three gates with no buffer between. The setup repair after detailed
  placement had folded its buffer into the logic, and no later stage added one. We stopped that run once the check
  had failed (its other checks up to ``drc`` had passed). Flow commit 7044e4e buffers the inputs again after that
  repair and keeps every input's buffer from the later repairs.

The clock structure
-------------------

The plan's centre-fed trunk (Design review, DR-13) was tried on the placement of flow commit 6aa691a: a ``BUFx16f``
root at the centre of the middle band, fed from the pin by two more, with the tree builder working below it. The
tree builder reported 414 to 441 ps of latency against 391 to 408 ps for its own tree from the pin, so the hand-placed
root was dropped. In r08 the tree builder's own tree reaches the centre of the middle band at its second level
(``make clock-structure``), the registers west and east of the centre line arrive at 346.5 and 342.8 ps on average at
SS, and 19 of the 20 worst setup paths start at input ports, whose clock OCV falls only with the latency.

The sign-off run
----------------

``make signoff BUILD=build/rc THREADS=8`` ran on flow commit 7044e4e in a clean checkout with an empty build folder:
synthesis to GDS, the whole sign-off with ``--record``, then the project's own checks. It took 118 minutes, 102 of
them in sign-off and most of those in the audit of the constraints. A ``make ci`` ran beside the audit and passed all
9 steps in 765 s.

Verdict: **SIGNOFF PASS** mxiq, 28 checks passed and 6 not applicable (no frozen database, no antenna rules in the
kit, no rebuilt views, no hardened blocks, no planted faults listed for sign-off, and ``record``, whose figures this
run wrote). The ``goals`` check holds the die to 82,500 to 82,600 um2, and the die of the frozen outline has
82,590 um2. The pending list was empty. ``r08_signoff.txt`` holds the excerpt, and ``runs/signoff.csv`` the figures
that the release will be held to.

Sign-off's own timing, extracted, 5% OCV, worst slack in ps:

======  ============  ===========  ===========  ===========
Mode    Setup SS      Hold SS      Hold TT      Hold FF
======  ============  ===========  ===========  ===========
func    +49.5         +27.5        +17.5        +10.5
bist    +49.5         +27.5        +17.5        +10.5
shift   +3,980        +27.5        +17.5        +9.9
======  ============  ===========  ===========  ===========

=====================================  =======================  =======================
Figure                                 r07                      r08
=====================================  =======================  =======================
Setup at SS                            +56.7 ps                 +49.5 ps
Hold at FF                             +8.6 ps                  +9.9 ps
IR drop VDD / VSS                      1.49% / 2.03%            1.49% / 2.02%
Power in the workload                  154.9 mW                 154.1 mW
Port registers around the mean (SS)    29.3 ps                  24.4 ps
Clock slew (TT)                        33.3 ps                  45.3 ps
Placed cells                           92,857                   93,196
Spare cells                            none                     1,178 (143.5 um2)
Hold buffers                           7,085                    4,806
Cell area                              13,887 um2               13,988 um2
Utilization after routing              49.0%                    49.1%
Wire                                   1.572 m                  1.566 m
Global route overflow                  166                      176
=====================================  =======================  =======================

The worst setup path runs from ``st_ready`` into the store port's output buffer, and the worst hold at SS is a scan
link from a spare flop. The largest clock slew is at a spare flop's clock pin too: the flops join their leaves after
the tree is built, so the leaves were not sized for them, and 45.3 ps is still under the limit of 60. The ``drc`` check ran its deck on 171 of the die's 851 windows, and left 170,121 markers in
15 rule classes that stock blocks break too unjudged.

The project's own checks on the same layout, all 16 passing, each fault failing as it must:

=========================  =================================================================================
Check                      Result
=========================  =================================================================================
``check-xprop``            603 checks of 10 control outputs after reset, none unknown
``check-scan``             16 chains of 1,003 flops shift through, every flop in place
``check-collar``           every collar cell within 10 um of its macro's pins, worst 9.30 um
``check-observation``      136 observation flops reach only scan inputs and ``scan_out``
``check-floorplan``        utilization 47.8% after placement, 16 chains within balance
``check-vt``               SLVT 0 of 85,727 cells (limit 28%)
``ir-groups``              functional case 2.54% on VDD; every BIST group at 2.50% or less
``clock-skew``             port registers -21.3 to +20.8 ps from the mean at SS, -10.8 to +17.3 ps at FF
=========================  =================================================================================

Cells and the spare groups
--------------------------

``make cell-breakdown`` on r08: layout added 29,289 cells and removed 4,249 synthesized ones. Hold repair added 4,806
buffers against 7,085 in r07: 571 for input ports (3,953 in r07), 4,105 for scan shift (3,025), 28 for macro inputs
(43), 47 for output ports and 55 between registers. The spare groups are 1.04% of the other cells' area, and every
register lies within 30.0 um of a group (``flow/spare_report.tcl``).

Experiment r08x: scan chains after the tree
-------------------------------------------

On the placement of r08 we stitched the chains again after the tree, in the order of the clock paths
(``SCAN_RESTITCH = 1``, ``flow/scan_restitch.tcl``), and built to GDS with 4 threads. Hold buffers fell from 4,806 to
1,484 and every chain still shifted in ``make check-scan``, while the wire grew 2% (global route 1.831 m against
1.795 m, overflow 209 against 176). The flow's own setup at SS read +24.9 ps against +44.1 ps: hold repair had put a
42 ps buffer between ``ld_valid`` and its port buffer, on the path of the worst setup endpoints, where the final
layout shows 64 ps of hold slack at FF in both the mode and the flow constraints. We did not trace which earlier hold
path it was inserted for, and the switch stays off.

The flow after r08
------------------

Flow files changed after flow commit 7044e4e: the scan restitch behind its switch (off), and the make stage that now
stops on a failed command. ``make gds BUILD=build/verify THREADS=8`` from an empty folder on commit c599fd8 gave the
same synthesized netlist and the same placed, tree, routed and final databases as r08, byte for byte. The two GDS
files have the same size and differ in 1,680 bytes, from the library's date record at the start of the file on.

What was not run or checked
---------------------------

The hand-off package was written from the layout of r08 in another build of the same flow commit (``make handoff
BUILD=build/flow``), not in this make call. No ECO has used a spare group yet.
