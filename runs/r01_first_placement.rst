r01: first placement
====================

The first complete RTL (before commit 1ac0269, with its port fix) was synthesized at 1.111 ns and placed on the
floorplan of the plan: 67,235 cells, 14,137 of them registers, core 353.8 x 222.5 um. By unit the sequencer had 33,357
cells, the tile register file with its macros 21,336 and rename 7,351, well over the plan's table.

Placed timing at SS with ideal clocks, scan flops and clock gates in:

====== ========= ========= =========
Mode   WNS (ps)  TNS (ps)  Hold (ps)
====== ========= ========= =========
func   -76.7     -1,510    +28.3
bist   -76.7     -1,510    +28.3
shift  +330      0         +1.6
====== ========= ========= =========

The three worst groups of paths were ``rob_cmt_valid`` through the commit logic to the free list in the arrival
cycle (-77 ps), ``disp_ready`` computed from internal state (-69 ps), and ``rst_n`` through the reset synchronizer's
clear arc to the reset-gated ready outputs (-46 ps), because the placer had pulled the synchronizer to the east edge.

Fixes that followed: the commit handshake is registered and ``disp_ready`` is a flop (commit 05b0557), the core reset
synchronizer sits in a small fence beside ``rst_n``, and synthesis infers clock gates so that an enabled register
needs no hold multiplexer. Global routing was not run, so the channels were not judged here.
