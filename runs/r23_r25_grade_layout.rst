r23 to r25: SLVT for setup repair, M5 straps, and the scan restitch
===================================================================

The runs that followed the measurement of run r22 (release 1.2's flow at 0.9375 ns) towards release 2.0. Each
change was chosen from what r22 showed: setup missed by 300 ps at placement (45 endpoints) and by 7.9 ps at global
route, and the drop by BIST group at 3.4 to 3.5%, with the functional case bounding the groups. The flow's timing
is its own report at SS in ``func``; sign-off figures name their run.

r23: SLVT for setup repair, M5 straps 3.6 um apart
-------------------------------------------------

Cause: r22's failing paths were few (380 cells at placement, 12 at global route), so SLVT was freed for setup
repair alone, after placement, after the tree and after routing, and barred everywhere else (thresholds.mk,
flow/setup_vts.tcl). The M5 straps went from 5.4 to 3.6 um apart, the lever that r22's grid trials found.

Figures (the build folder of r23 was not kept; they are those read at the time): final SLVT 1.53% of the cells,
flow setup +14.5 ps, hold at FF +10.5 ps, cell area 13,556.8 um2, drop by ``make ir-groups`` 2.84% and 2.73%
(against 3.52% and 3.37% in r22), worst at the east row end of a collar channel, 3.5 um from its last strap. The
first routing stopped because SLVT fillers had been barred (the filler list needs them); they were freed again.

r24: M5 straps 2.7 um apart at an offset of 2.544 um (commit 9867060)
--------------------------------------------------------------------

Cause: r23's worst drop lay at a channel's row end far from a strap. ``make gds picture-final bumps
BUILD=build/r24 THREADS=8`` from an empty build folder, then a whole ``make signoff``.

* Flow: setup -220.1 ps at placement (before the post-placement repair's report), +18.0 ps at global route (overflow
  191 tracks), +8.7 ps routed; hold +10.3 ps.
* Cells: 92,649 placed, SLVT 3,212 (3.47%), LVT 20.20%, RVT 76.33%; cell area 13,653.3 um2; utilization 48.68%.
* Sign-off (whole run): 25 checks passed, and it failed on ``gatesim``, ``equiv``, ``rtl`` and ``crossings``:
  u_apb.rdata_q[4] and u_core_regs.ack_data_q[4] read an operand buffer bit. Setup +17.7 ps at SS in ``func`` and
  ``bist``, hold +9.3 ps (``shift``, FF), drop 1.77% VDD and 2.40% VSS, power 182.1 mW at TT (clock 11.1, sequential
  17.5, combinational 31.6, macros 121.8, leakage 2.39), wire 1,617 mm, DRC 0. Excerpt: ``r24_signoff.txt``.
  Its rows of ``signoff.csv`` were not kept, since the layout failed.
* Own checks: 22 passed; ``check-scan``, ``check-scan-fault`` and ``check-observation`` failed.

Diagnosis: the cone of u_apb.rdata_q[4] was clean on the placed database and wrong after the tree. The restitch
of the scan chains after the tree walked from ``scan_out[6]`` back to its last flop through two inverters that the
function shares, and moved the first of them onto the new last flop. The walk now stops at the first net that other
logic reads (commit d464aa2). ``check-scan`` also failed on a reader of the core reset synchronizer that synthesis
had folded into an AO211 at the faster clock; the test now accepts a reader that its other inputs shut in test
mode, and ``check-observation`` follows scan links through inverters (commit 1f3a226). Each check's planted
faults were run again and fail.

r25: the restitch fixed (commit d464aa2, checks of 1f3a226)
-----------------------------------------------------------

``make gds BUILD=build/r25 THREADS=8`` from an empty build folder.

* Flow: +12.2 ps at global route, +3.2 ps routed (setup at SS, ``func``).
* Cells: 92,258 placed, SLVT 2,766 (3.00%), LVT 12.92%, RVT 84.08%; 84 hold buffers on scan links (bar 1,000);
  spare cells 1.07% of the other cells' area, every register within 29.7 um of a group.
* Drop by ``make ir-groups`` (extracted): func 2.20% VDD and 2.39% VSS, groups 2.06% to 2.32%.
* Sign-off with ``--only equiv,rtl,gatesim,crossings``: all four passed. With ``--only lock, size, structure,
  placement, slack, electrical, corners, parasitics, power, ir, goals, routing, clocks``: lock, size, structure,
  placement, power, parasitics, electrical, slack (63 of 63), corners, ir, routing and clocks passed. Setup
  +4.4 ps at SS, hold +6.7 ps (worst of all modes and corners), power 181.7 mW at TT, cell area 13,609 um2, wire
  1,612 mm. ``goals`` failed there only because the testbench's figures that three goals read come from the
  ``bench`` check, which that call left out.
* Own checks: ``make own-checks BUILD=build/r25``: 25 passed, 0 failed.

Not run on r25: a whole sign-off in one call (over two hours in r24), so r25 is not signed
off, and no ``signoff.csv`` row is written from it.
