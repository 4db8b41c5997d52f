--- a/tb/mxiq_tb.sv
+++ b/tb/mxiq_tb.sv
@@ -1388,14 +1388,21 @@
                             input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                             output bit aborted);
     int waits;
+    @(posedge pclk);
+    #(0.1);
+    apb_transfer(write, addr, wdata, strb, rdata, slverr, aborted, waits);
+  endtask
+
+  // One access with its setup phase from now, returning the wait cycles of its access phase
+  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                              input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
+                              output bit aborted, output int waits);
     waits = 0;
     rdata = '0;
     slverr = 1'b0;
     aborted = 1'b0;
 
     // Setup phase
-    @(posedge pclk);
-    #(0.1);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -1464,6 +1471,53 @@
     end
   endtask
 
+  // Write to a read-only register with its setup phase from now: it must end with pslverr and read data 0
+  task automatic write_read_only(input string where, input logic [11:0] addr, input logic [31:0] wdata,
+                                 input logic [3:0] strb, output int waits);
+    logic [31:0] rdata;
+    bit slverr;
+    bit aborted;
+    apb_transfer(1'b1, addr, wdata, strb, rdata, slverr, aborted, waits);
+    if (aborted) begin
+      fail($sformatf("%s: write of %h to %h cut short", where, wdata, addr));
+    end else if (!slverr || rdata != 0) begin
+      fail($sformatf("%s: write of %h to %h with pstrb %b ended with pslverr %b, prdata %h", where, wdata, addr,
+                     strb, slverr, rdata));
+    end
+  endtask
+
+  // Read-only register written with the core side out of reset: the value is kept, ID and STATUS answer in the
+  // first access cycle, and FAIL and CYCLES take the wait cycles of a read
+  task automatic check_read_only(input string where, input logic [11:0] addr, input logic [31:0] wdata,
+                                 input logic [3:0] strb);
+    logic [31:0] previous;
+    logic [31:0] current;
+    int waits;
+    int read_waits;
+    bit slverr;
+    bit aborted;
+    bit apb_side;
+    apb_side = addr == REG_ID || addr == REG_STATUS;
+    apb_read(addr, previous);
+    @(posedge pclk);
+    #(0.1);
+    write_read_only(where, addr, wdata, strb, waits);
+
+    // The write and the read back each follow an access to this register, so their wait cycles must agree
+    @(posedge pclk);
+    #(0.1);
+    apb_transfer(1'b0, addr, '0, '0, current, slverr, aborted, read_waits);
+    if (aborted || slverr) begin
+      fail($sformatf("%s: read of %h after the write ended with pslverr %b", where, addr, slverr));
+    end
+    if (apb_side ? waits != 0 : (waits != read_waits || waits == 0)) begin
+      fail($sformatf("%s: write to %h took %0d wait cycles, a read %0d", where, addr, waits, read_waits));
+    end
+    if (current != previous) begin
+      fail($sformatf("%s: %h reads %h after the write, %h before", where, addr, current, previous));
+    end
+  endtask
+
   // Test helpers
 
   task automatic tick(int count = 1);
@@ -1602,7 +1656,7 @@
     tick(8);
 
     apb_read(REG_ID, id);
-    if (id[31:16] != 16'h4D51 || id[7:0] != 8'h01 || id[15:8] < 6 || id[15:8] > 10) begin
+    if (id[31:16] != 16'h4D51 || id[7:0] != 8'h02 || id[15:8] < 6 || id[15:8] > 10) begin
       fail($sformatf("ID reads %h", id));
     end else begin
       num_banks = int'(id[15:8]);
@@ -1777,10 +1831,12 @@
   endtask
 
   // One BIST run over APB in the order of the BIST description; returns CYCLES
-  task automatic run_bist(output int cycles_reg, input bit second_start = 1'b0, input logic [31:0] expect_fail = '0);
+  task automatic run_bist(output int cycles_reg, input bit second_start = 1'b0, input logic [31:0] expect_fail = '0,
+                         input bit fail_write = 1'b0);
     logic [31:0] data;
     logic [31:0] fail_reg;
     int polls;
+    int waits;
     longint write_start;
     longint write_end;
 
@@ -1819,6 +1875,17 @@
       fail($sformatf("STATUS %b right after the BIST start, busy alone expected", data[4:0]));
     end
 
+    // A FAIL write while busy is refused and leaves the run alone
+    if (fail_write) begin
+      @(posedge pclk);
+      #(0.1);
+      write_read_only("FAIL written during a BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF, waits);
+      apb_read(REG_STATUS, data);
+      if (data[4:0] != 5'b00001) begin
+        fail($sformatf("STATUS %b after a FAIL write during a BIST run, busy alone expected", data[4:0]));
+      end
+    end
+
     bist_results(expect_fail, cycles_reg, fail_reg);
     note($sformatf("BIST CYCLES %0d, FAIL %h, ports reopened %0d cycles after the start write began", cycles_reg,
                    fail_reg, bist_rise - write_start));
@@ -1851,7 +1918,7 @@
     apb_read(12'h018, data, 1'b1);
     if (data != 0) fail($sformatf("unmapped read returned %h", data));
     apb_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1'b1);
-    apb_write(REG_ID, 32'h0);
+    apb_write(REG_ID, 32'h0, 4'hF, 1'b1);
     apb_read(REG_ID, data);
     if (data[31:16] != 16'h4D51) fail("ID changed by a write");
 
@@ -1860,11 +1927,31 @@
     randomize_settings(30, 20);
     run_random(150);
     clear_gates();
+
+    // Read-only registers refuse writes of any byte strobes
+    check_read_only("before any BIST run", REG_ID, 32'hFFFF_FFFF, 4'hF);
+    check_read_only("before any BIST run", REG_ID, 32'h0000_00FF, 4'b0000);
+    check_read_only("before any BIST run", REG_STATUS, 32'hFFFF_FFFF, 4'b0001);
+    check_read_only("before any BIST run", REG_STATUS, 32'h0000_001F, 4'hF);
+    check_read_only("before any BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF);
+    check_read_only("before any BIST run", REG_FAIL, 32'h0003_FFFF, 4'b0101);
+    check_read_only("before any BIST run", REG_CYCLES, 32'hFFFF_FFFF, 4'b0011);
+    check_read_only("before any BIST run", REG_CYCLES, 32'h0000_0001, 4'b0000);
+    apb_read(REG_SCRATCH, data);
+    if (data != 32'hA534_0F78) fail($sformatf("SCRATCH reads %h after the read-only writes", data));
+    apb_read(REG_STATUS, data);
+    if (data[4:0] != 0) fail($sformatf("STATUS reads %h after the read-only writes", data));
+
     run_bist(cycles_reg);
     $display("FIGURE bist_cycles %0d", cycles_reg);
     if (cycles_reg >= 5000 || cycles_reg < 100) begin
       fail($sformatf("BIST run took %0d cycles", cycles_reg));
     end
+
+    // The results survive writes to them
+    check_read_only("after a BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF);
+    check_read_only("after a BIST run", REG_CYCLES, ~32'(cycles_reg), 4'b0011);
+    check_read_only("after a BIST run", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
     drain();
 
     // A start while busy is ignored
@@ -1874,6 +1961,13 @@
     end
     drain();
 
+    // A FAIL write while busy
+    run_bist(second, 1'b0, '0, 1'b1);
+    if (second != cycles_reg) begin
+      fail($sformatf("BIST run with a FAIL write took %0d cycles, the first %0d", second, cycles_reg));
+    end
+    drain();
+
     // Tiles are undefined after a run, so traffic starts with loads
     load_all_tiles();
     randomize_settings(30, 20);
@@ -2234,6 +2328,10 @@
     bit slverr;
     bit aborted;
     int cycles_reg;
+    int write_waits;
+    logic [11:0] read_only [4] = '{REG_ID, REG_STATUS, REG_FAIL, REG_CYCLES};
+    logic [31:0] id_kept;
+    logic [31:0] status_kept;
 
     load_all_tiles();
     randomize_settings(30, 20);
@@ -2317,6 +2415,26 @@
       apb_penable = 1'b0;
     end
 
+    // Read-only writes set up in the release cycle of presetn
+    apb_read(REG_ID, id_kept);
+    foreach (read_only[n]) begin
+      @(posedge pclk);
+      #(3.0);
+      presetn = 1'b0;
+      repeat (3) @(posedge pclk);
+      #(4.0);
+      presetn = 1'b1;
+      write_read_only("set up in the release cycle of presetn", read_only[n], 32'hFFFF_FFFF, 4'hF, write_waits);
+      if (write_waits == 0) begin
+        fail($sformatf("write to %h in the release cycle of presetn was not held for the reset synchronizer",
+                       read_only[n]));
+      end
+    end
+    apb_read(REG_ID, data);
+    if (data != id_kept) begin
+      fail($sformatf("ID reads %h after the writes at the release of presetn", data));
+    end
+
     // Core reset during accesses that need the core side
     for (int n = 0; n < 3; n++) begin
       fork
@@ -2346,6 +2464,16 @@
     if (!slverr) begin
       fail("CTRL write with the core domain in reset ended without pslverr");
     end
+
+    // Read-only writes in reset
+    check_read_only("with the core domain in reset", REG_ID, 32'hFFFF_FFFF, 4'hF);
+    check_read_only("with the core domain in reset", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
+    @(posedge pclk);
+    #(0.1);
+    write_read_only("with the core domain in reset", REG_FAIL, 32'hFFFF_FFFF, 4'hF, write_waits);
+    @(posedge pclk);
+    #(0.1);
+    write_read_only("with the core domain in reset", REG_CYCLES, 32'hFFFF_FFFF, 4'hF, write_waits);
     @(posedge clk);
     #(0.3);
     rst_n = 1'b1;
@@ -2361,6 +2489,48 @@
     end
     apb_read(REG_CYCLES, data);
 
+    // Read-only writes set up in the first pclk cycles after the release of rst_n, at a random pclk phase. At the
+    // earliest offsets the APB side still sees the core domain in reset, at the later ones the core side answers.
+    // The release is placed just after a clk edge, because one in the last 0.12 ns before an edge would throw off
+    // the bench's count of edges since the release.
+    apb_read(REG_STATUS, status_kept);
+    for (int offset = 0; offset < 5; offset++) begin
+      foreach (read_only[n]) begin
+        if (offset > 0 && (read_only[n] == REG_ID || read_only[n] == REG_STATUS)) begin
+          continue;
+        end
+        @(posedge clk);
+        #(0.3);
+        rst_n = 1'b0;
+        tick(4);
+        @(posedge pclk);
+        #(0.5 + $urandom_range(75) / 10.0);
+        @(posedge clk);
+        #(0.3);
+        rst_n = 1'b1;
+        if (offset > 0) begin
+          repeat (offset) @(posedge pclk);
+          #(0.1);
+        end
+        write_read_only($sformatf("set up %0d pclk cycles after the release of rst_n", offset), read_only[n],
+                        32'hFFFF_FFFF, 4'hF, write_waits);
+        for (int polls = 0; polls < 20; polls++) begin
+          apb_read(REG_STATUS, data);
+          if (!data[4]) begin
+            break;
+          end
+        end
+        if (data != status_kept) begin
+          fail($sformatf("STATUS %h after a write to %h at the release of rst_n, %h before", data, read_only[n],
+                         status_kept));
+        end
+      end
+    end
+    apb_read(REG_ID, data);
+    if (data != id_kept) begin
+      fail($sformatf("ID reads %h after the writes at the release of rst_n", data));
+    end
+
     // Core reset in mid-BIST aborts the run, and the next run passes
     @(posedge clk);
     bist_window = 1'b1;
@@ -2378,6 +2548,7 @@
     if (data[4:0] != 5'b01000) begin
       fail($sformatf("STATUS %h after a core reset in mid-BIST, aborted alone expected", data));
     end
+    check_read_only("with the aborted flag set", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
     apb_read(REG_FAIL, data);
     if (data != 0) begin
       fail($sformatf("FAIL reads %h after a core reset in mid-BIST", data));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,6 +58,10 @@
 * ``br_ready`` and ``rob_cmt_ready`` are high out of reset whenever no BIST run is active.
 * While a reset is asserted, and for two edges after ``rst_n`` is released, every ready and output valid of the
   domain is low. A check right after each mid-run assertion catches outputs that wait for a clock edge.
+* Every run starts by reading ``ID``, which must hold 0x4D51, a bank count from 6 to 10 and revision 0x02.
+* A write to a read-only register (``ID``, ``STATUS``, ``FAIL`` or ``CYCLES``) ends with ``apb_pslverr`` 1 and read
+  data 0, whatever the byte strobes, and the register reads back as before. Out of reset, ``ID`` and ``STATUS``
+  must answer in the first access cycle and ``FAIL`` and ``CYCLES`` only after the crossing.
 * Every BIST run follows the steps of the BIST description. ``STATUS`` must show the core side out of reset and no
   run busy before the start, busy alone in the first read after the start, and done with pass (when no fault is
   expected) both when done first shows and after ``FAIL`` and ``CYCLES`` have been read.
@@ -151,7 +155,11 @@
 ``bist``                 Register access, unmapped addresses, then a BIST run on an idle block with a
                          dispatch waiting through it. Prints ``FIGURE bist_cycles`` (``CYCLES``), checks
                          pass, ``FAIL`` and the port closure, repeats with a second start while busy,
-                         and ends with normal traffic.
+                         and ends with normal traffic. Every read-only register is written with several
+                         byte strobes before the first run, and ``FAIL``, ``CYCLES`` and ``STATUS`` once
+                         more after it, where they must keep the run's results. A third run takes a
+                         ``FAIL`` write while busy and must end with the results and ``CYCLES`` of the
+                         first.
 ``random`` (seeds 1-3)   Random dispatch of all kinds, random masks and mispredicts, tag reuse, random
                          gaps on every port and random result latency.
 ``stalls``               Random traffic with each port held low in turn for 120 to 400 cycles.
@@ -174,7 +182,11 @@
                          with ``FAIL`` and ``CYCLES`` 0), an APB reset during a BIST run (the usual
                          results), and accesses in the first cycle after each. An
                          access set up in the very cycle that ``presetn`` is released must wait at least
-                         one cycle for the reset synchronizer.
+                         one cycle for the reset synchronizer. Each read-only register is written in the
+                         release cycle of ``presetn`` and while the core domain is held in reset. After
+                         releases of ``rst_n`` at random ``pclk`` phases, ``FAIL`` and ``CYCLES`` are
+                         written with the setup phase 0 to 4 ``pclk`` cycles later, and ``ID`` and
+                         ``STATUS`` at once. A ``STATUS`` write must also leave the aborted flag set.
 ``bist_fault``           With ``+mem_faults=bist_faults``: 23 BIST runs on an idle block against the
                          faults of the table (see `Memory faults`_), each with its expected ``FAIL``,
                          pass and the ``CYCLES`` of the first run, then random traffic.
@@ -231,6 +243,42 @@
 start fails ``bist`` at the first read after the start, and the reset of the cycle count removed fails ``resets`` on
 ``CYCLES`` after the aborted run.
 
+Release 1.1
+-----------
+
+In release 1.1 a write to a read-only register ends with an error, and ``ID`` reads revision 0x02 (Wolin-MXIQ
+interface, section APB registers). This page describes the bench of release 1.1, which is the bench of release 1.0
+with ``eco/tb.patch`` applied. ``make eco-copy`` applies it to a copy together with the RTL change. Two
+expectations of release 1.0 change: the revision read at start-up, and the ``ID`` write of the ``bist`` run, which
+now must end with ``apb_pslverr``. The new cases sit in the ``bist`` and ``resets`` runs, so ``design.json`` keeps
+its 12 runs.
+
+Sign-off of the patched copy with the ECO configuration (``--only design,bench``):
+
+===========================  ======  ========================================================================
+Run                          Result  Figures and notes
+===========================  ======  ========================================================================
+``workload``                 pass    ``row_rate_pct`` 100, ``operand_stall_cycles`` 0
+``latency``                  pass    ``dispatch_to_operand_cycles`` 7
+``bist``                     pass    ``bist_cycles`` 1930, in all three runs
+``random`` seeds 1 to 3      pass
+``stalls`` seed 4            pass
+``branch`` seed 5            pass
+``wakeup`` seed 6            pass
+``squash`` seed 7            pass
+``resets`` seed 8            pass
+``bist_fault`` seed 9        pass
+===========================  ======  ========================================================================
+
+The design check passes with 12 of at most 12 runs, and the 12 runs take about 9 s of simulation together. They
+also pass in the four-state simulator (see ``tools/README.rst``).
+
+On the RTL of release 1.0 every run fails at the revision read, and ``bist`` and ``resets`` also fail at each new
+case, with one exception. Release 1.0 already ends a write to ``FAIL`` or ``CYCLES`` with an error while the APB
+side sees the core domain in reset. In ``resets`` seed 8 that holds for the writes during the reset, for those set
+up 0 to 2 ``pclk`` cycles after the release of ``rst_n`` and for the ``FAIL`` write at 3. The other writes at 3 and
+4 reach the core side and fail on release 1.0.
+
 Running by hand
 ---------------
 
