r04: collar fences, denser grid, macro clock buffers
====================================================

Run r03 left four problems: every collar lay far from its macro (worst 213 um against 10 um), the collar
observation flops were removed by the floorplan's dead-logic sweep, the grid dropped 13.9% and 16.5% at the payload
macros in sign-off, and 14,783 hold buffers had been added. We read the placement, the congestion map and the voltage
map and found these causes:

* Flat synthesis had merged the address and enable muxes of a bank's two macros, which sit about 170 um apart in
  opposite halves, so no placement could hold a collar beside both. Keeping the two collar modules apart in
  synthesis costs about 9,000 cells (59,170 to 68,174) and 640 um2.
* Without fences the placer spread collar cells along the data paths, and their nets crossed the macro rows on M6,
  the one free horizontal layer there. That was most of r03's overflow.
* The M8 and M9 straps (1.6 um at 21.6 um pitch) spread each bump's current poorly, and M5 straps every 10.8 um left
  long stretches of M1/M2 rail.
* Each macro clock pin loads about as much as fifty flops. Hung on a register leaf after the tree, it made that leaf
  late, and hold repair padded every path into it.

The fixes: the collar modules are kept apart, and each collar sits in a fence in the 9 um strip beside its macro's
pin edge (``flow/collar_fence.tcl``). The observation flops are marked do-not-touch before the floorplan. M8/M9 are
2.0 um wide at 6 um pitch and M5 runs at 5.4 um. Each macro clock pin gets its own copy of its leaf's buffer.

The run was made twice, in a working folder and then from the committed files of commit 5706217 into a fresh build
folder, with the same cell counts and slack. The flow's own figures:

=============================== =============== ===============
Figure                          r03             r04
=============================== =============== ===============
Synthesized cells               59,152          68,156
Placed cells (no fill or tap)   86,761          92,833
Hold buffers                    14,783          7,294
Repair buffers                  9,880           11,311
Clock buffers                   3,900           3,411
Core (um)                       352.9 x 222.5   356.4 x 224.6
Setup, func and bist (ps)       +34.2           +48.3
Hold SS / FF (ps)               +29.2 / +12.0   +24.8 / +10.2
Global-route overflow           556             158
Router violations               0               0
Worst collar distance (um)      213             9.47
Observation flops on chains     0 of 136        136 of 136
Drop with bump sources, TT      40.7 mV         16.8 mV (2.40%)
=============================== =============== ===============

The drop figures are the flow's own analysis at TT with the functional power (``make ir-groups``), an estimate. The
remaining 158 overflow tracks all lie in the first routing cells inside each macro's pin edge, where the macro's
obstruction leaves only M6; detailed routing is clean there. The sign-off run on this layout is r05.
