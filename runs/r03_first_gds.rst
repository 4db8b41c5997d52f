r03: first GDS and first whole sign-off
=======================================

RTL commit bc44c57 went through the whole flow of commit 88b0fda to GDS, with clock-gate inference in synthesis
(59,152 cells), a clock tree of BUFx12-class buffers with the macro clock pins joined to register leaves, and a
post-route hold repair. The router finished with no violation. The flow's own timing, one extraction for both corners:

======================= =============== =============== ===============
Stage                   func            bist            shift
======================= =============== =============== ===============
Placed, ideal clock     +36.5 / +31.3   +36.5 / +31.3   +389.8 / +0.6
After clock tree        -25.0 / +21.3   -25.0 / +21.3   +322.3 / +16.3
Global route            +12.9 / +21.3   +12.9 / +21.3   +301.3 / -1.0
Final, extracted        +34.2 / +29.2   +34.2 / +29.2   +329.1 / +13.7
======================= =============== =============== ===============

Figures are setup and hold slack at SS in ps. Hold at FF on the final database was +12.0 in func and bist and +2.8
in shift. The design grew from 59,152 synthesized cells to 86,761 placed cells: 14,783 hold buffers, 9,880 repair
buffers and 3,900 clock buffers. Global route left 556 tracks over the derated capacity, 540 of them on M6 over the
macro rows, where M6 is the only free horizontal layer.

The whole sign-off run on this GDS (excerpt in ``r03_signoff.txt``) passed 17 checks, among them bench, gatesim,
coverage, mutants, equiv, rtl, placement, grid, routing, drc and lvs, and failed these:

* ``structure``: eleven unread inputs (``apb_pprot``, the spare dispatch bit, ``rob_cmt_idx``), which the interface
  leaves unused. They are now listed with that reason.
* ``crossings`` and every timing check: the shift mode's constraints used a property that sign-off's timer does not
  have (``is_sequential``), so the timer stopped. The false path now names the synchronizer pins directly.
* ``ir``: 13.9% on VDD and 16.5% on VSS at the payload macros in the middle band, against 3%, with 27 bump sites a
  rail at a 51 um pitch and 149.8 mW of workload power.
* ``record``: no recorded figures yet.

The hold buffers, the M6 overflow, the collar distance (every macro over 10 um) and the IR drop are the work of the
next run.
