// Scan shift through every chain of the layout netlist, as the scan description gives them
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MARGIN = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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
  logic         test_mode = TEST_MODE_LEVEL;
  logic         scan_en = SCAN_ENABLE_LEVEL;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mxiq dut (.*);

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Pattern and record of each chain
  int bits;
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int misplaced [CHAINS];
  int first_misplaced [CHAINS];

  // Pseudo-random bits, a different sequence on each chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
      pattern[chain] = new[bits];
      for (int i = 0; i < bits; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][i] = state[0];
      end
    end
  endtask

  // Count of pattern bits that do not come out after the given number of flops and inversion
  function automatic int misses(int chain, int length, bit inverting);
    int count = 0;
    for (int i = 0; i < bits && i + length < cycles; i++) begin
      if (observed[chain][i + length] !== (pattern[chain][i] ^ inverting)) count++;
    end
    return count;
  endfunction

  // Flops that do not hold the bit of their position in the description, after the given number of shifts
  task automatic check_positions(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_bit[chain][position] !== pattern[chain][shifts - 1 - position]) begin
          if (misplaced[chain] == 0 || position < first_misplaced[chain]) first_misplaced[chain] = position;
          misplaced[chain]++;
        end
      end
    end
  endtask

  // Resets at their released level
  task automatic release_resets();
    for (int reset = 0; reset < RESETS; reset++) begin
      case (RESET_PORT[reset])
        "rst_n": rst_n = !RESET_ACTIVE[reset];
        "presetn": presetn = !RESET_ACTIVE[reset];
        default: $fatal(1, "the scan description names a reset %s that the testbench does not drive",
          RESET_PORT[reset]);
      endcase
    end
  endtask

  int failures = 0;

  initial begin
    if (SHIFT_CLOCK != "clk" || TEST_MODE_PORT != "test_mode" || SCAN_ENABLE_PORT != "scan_en") begin
      $fatal(1, "the scan description shifts on %s with %s and %s, which the testbench does not drive", SHIFT_CLOCK,
        TEST_MODE_PORT, SCAN_ENABLE_PORT);
    end
    release_resets();
    bits = LONGEST + MARGIN;
    cycles = bits + LONGEST + MARGIN;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = new[cycles];
    end

    // Shift
    // Sample after each rising edge, then drive the next bit, so bit i comes out after i + length edges. While
    // every flop holds a pattern bit, each is compared with the bit of its position.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= LONGEST && cycle <= bits) check_positions(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[CHAIN_SCAN_OUT[chain]];
        scan_in[CHAIN_SCAN_IN[chain]] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit inverting = CHAIN_INVERTING[chain];
      automatic int wrong = misses(chain, length, inverting);
      if (wrong == 0 && misplaced[chain] == 0) begin
        $display("chain %2d: %4d flops, %s, %0d bits shifted through, every flop in place: pass", chain, length,
          inverting ? "inverting" : "non-inverting", bits);
      end else begin
        automatic string shift = "shifts through";
        automatic string order = "every flop in place";
        failures++;
        if (wrong > 0) begin
          shift = $sformatf("%0d of %0d bits wrong on scan_out, matches no chain length", wrong, bits);
          for (int other = 1; other + MARGIN <= cycles; other++) begin
            if (misses(chain, other, 1'b0) == 0 || misses(chain, other, 1'b1) == 0) begin
              shift = $sformatf("%0d of %0d bits wrong on scan_out, behaves as a chain of %0d flops", wrong, bits,
                other);
              break;
            end
          end
        end
        if (misplaced[chain] > 0) begin
          order = $sformatf("%0d flop checks out of place, first at position %0d", misplaced[chain],
            first_misplaced[chain]);
        end
        $display("chain %2d: %4d flops in the description, %s, %s: FAIL", chain, length, shift, order);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
