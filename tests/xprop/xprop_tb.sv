// Four-state check that no control output of mxiq is unknown in or after reset
`timescale 1ns/1ps

module xprop_tb;

  // Control outputs, in the order of the report
  localparam int CONTROLS = 10;
  localparam string NAMES [CONTROLS] = '{"disp_ready", "br_ready", "rob_cmt_ready", "rob_cpl_valid",
    "mu_op_valid", "mu_res_ready", "ld_ready", "st_valid", "apb_pready", "apb_pslverr"};

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [95:0]  disp_data = '0;
  logic         br_valid = 1'b0;
  logic         br_ready;
  logic [3:0]   br_tag = '0;
  logic         br_mispredict = 1'b0;
  logic         rob_cmt_valid = 1'b0;
  logic         rob_cmt_ready;
  logic [6:0]   rob_cmt_idx = '0;
  logic         rob_cpl_valid;
  logic         rob_cpl_ready = 1'b0;
  logic [6:0]   rob_cpl_idx;
  logic         mu_op_valid;
  logic         mu_op_ready = 1'b0;
  logic [59:0]  mu_op;
  logic [511:0] mu_opa;
  logic [511:0] mu_opb;
  logic         mu_res_valid = 1'b0;
  logic         mu_res_ready;
  logic [511:0] mu_res_data = '0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [511:0] ld_data = '0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [511:0] st_data;
  logic [6:0]   st_rob;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mxiq dut (.*);

  logic [CONTROLS-1:0] controls;
  assign controls = {disp_ready, br_ready, rob_cmt_ready, rob_cpl_valid, mu_op_valid, mu_res_ready, ld_ready,
    st_valid, apb_pready, apb_pslverr};

  int errors = 0;
  int checks = 0;

  task automatic check(input string phase);
    checks++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[CONTROLS - 1 - i])) begin
        errors++;
        if (errors <= 20) begin
          $display("XPROP %s is %b at %0t ps (%s)", NAMES[i], controls[CONTROLS - 1 - i], $realtime, phase);
        end
      end
    end
  endtask

  // Clocks
  // They start only after the first check, which must see the outputs low before any clock edge.
  bit clocks_on = 1'b0;
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #0.46875 clk = ~clk;
  end
  initial begin
    pclk = 1'b0;
    wait (clocks_on);
    #1.7;
    forever #5 pclk = ~pclk;
  end

  task automatic core_cycles(input int count, input string phase);
    repeat (count) begin
      @(negedge clk);
      check(phase);
    end
  endtask

  initial begin
    // Both resets from time zero
    // Assigned here rather than at the declaration, so the step from X to 0 is an edge for the synchronizers.
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    check("both resets, no clock edge yet");

    clocks_on = 1'b1;
    core_cycles(40, "both resets, clocks running");

    // Release
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_cycles(200, "after release");

    // Each reset alone
    #0.2;
    rst_n = 1'b0;
    #0.05;
    check("core reset asserted, before a clock edge");
    core_cycles(20, "core reset");
    rst_n = 1'b1;
    core_cycles(100, "after core reset");

    #0.3;
    presetn = 1'b0;
    #0.05;
    check("APB reset asserted, before a clock edge");
    core_cycles(40, "APB reset");
    presetn = 1'b1;
    core_cycles(200, "after APB reset");

    if (errors == 0) begin
      $display("XPROP PASS: %0d checks of %0d control outputs, none unknown", checks, CONTROLS);
    end else begin
      $display("XPROP FAIL: %0d unknown values in %0d checks", errors, checks);
      $error("control outputs unknown");
    end
    $finish;
  end

endmodule
