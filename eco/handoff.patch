--- a/doc/handoff/mxiq_bist.rst
+++ b/doc/handoff/mxiq_bist.rst
@@ -5,7 +5,7 @@
 March C- at the functional clock. Software starts a run over APB, waits for it to end and reads back a pass flag, one
 failure bit for each macro and the length of the run. The macros are tested in three groups, so that the static IR
 drop of one group stays within the specification's 3%. The figures here are for ``NUM_BANKS`` = 8, the configuration
-that was built and signed off (runs r07 and r08).
+that was built and signed off (runs r07 and r08), and this description is that of release 1.1.
 
 A run needs both clocks running and ``test_mode`` and ``scan_en`` at 0. It takes the banks and the payload macros
 away from the functional path, so it is made while the block is idle, normally right after reset and before the core
@@ -18,8 +18,10 @@
 ``SCRATCH`` and ``STATUS`` live on ``pclk`` and answer with no wait state. ``CTRL``, ``FAIL`` and ``CYCLES`` live on
 ``clk``, and an access to them crosses the clock boundary and takes four wait states (five when a synchronizer
 resolves late). Bits that are not listed read 0. An access that is not word aligned, or to a word above ``CYCLES``,
-ends with ``apb_pslverr`` 1 and has no effect. Writes to read-only registers are ignored and end without error.
-``apb_pprot`` is ignored.
+ends with ``apb_pslverr`` 1 and has no effect. A write to a read-only register (``ID``, ``STATUS``, ``FAIL`` or
+``CYCLES``) also ends with ``apb_pslverr`` 1 and has no effect: ``ID`` and ``STATUS`` answer with no wait state, and
+``FAIL`` and ``CYCLES`` after the crossing, with the wait states of a read, keeping the results of the last run.
+Release 1.0 ignored such writes without error and read revision 0x01 in ``ID``. ``apb_pprot`` is ignored.
 
 .. begin scripts/bist_map.py registers
 
