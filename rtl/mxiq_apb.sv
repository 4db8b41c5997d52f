// APB4 completer and the APB side of the register block.
// ID, SCRATCH and STATUS answer in the first access cycle. CTRL, FAIL and CYCLES live on the core clock: the access
// raises a request that is held, with its fields, until the core side acknowledges it through a two-flop synchronizer.
// A write to a read-only register ends with PSLVERR and changes nothing: ID and STATUS answer it here, FAIL and CYCLES
// after the crossing, so that every access to them takes the same path.
// A core reset sets a flag here asynchronously, and every core access that is open while its synchronized copy is up
// ends with PSLVERR, so a reset of any length is seen and an acknowledge lost in it cannot hang the bus. The same
// reset clears the request at once, so a request raised before the flag was seen never reaches the core side.

module mxiq_apb #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // APB4 completer
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the core side
  output logic        req,
  output logic [1:0]  req_sel,
  output logic        req_write,
  output logic        req_start,
  input  logic        ack,
  input  logic [31:0] ack_data,

  // Core side state, asynchronous here
  input  logic        core_rst_n,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SCRATCH = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CTRL = 10'h003;
  localparam logic [9:0] WORD_FAIL = 10'h004;
  localparam logic [9:0] WORD_CYCLES = 10'h005;

  localparam logic [1:0] SEL_CTRL = 2'd0;
  localparam logic [1:0] SEL_FAIL = 2'd1;
  localparam logic [1:0] SEL_CYCLES = 2'd2;

  localparam logic [7:0] BANK_COUNT = 8'(NUM_BANKS);
  localparam logic [31:0] ID_VALUE = {16'h4D51, BANK_COUNT, 8'h02};

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        core_access_q;
  logic        req_q;
  logic [1:0]  sel_q;
  logic        write_q;
  logic        start_q;
  logic        start_open_q;
  logic        run_open_q;
  logic        aborted_q;
  logic        done_seen_q;
  logic [31:0] scratch_q;

  logic        core_up_raw;
  logic        core_down;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        pass_sync;
  logic        done_rise;

  logic [9:0]  word;
  logic        aligned;
  logic        hit_local;
  logic        hit_core;
  logic        read_only_write;
  logic [1:0]  core_sel;
  logic        start_write;
  logic [31:0] status_value;
  logic [31:0] local_rdata;
  logic        hold_core;
  logic        transfer;
  logic [31:0] byte_mask;

  // Core reset flag
  // The reset synchronizer's flops are cleared asynchronously by the core reset and released two pclk edges after
  // it ends. The raw flag only clears the request register, and the synchronized copy drives every decision below.
  /* verilator lint_off PINCONNECTEMPTY */
  mxiq_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_up_raw),
    .rst       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mxiq_sync u_core_down_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (~core_up_raw),
    .data_out (core_down)
  );

  // The acknowledge resets high so that, after an APB reset, a stale one is seen to fall before a new request
  mxiq_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // BIST state from the core
  mxiq_sync u_busy_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (bist_busy),
    .data_out (busy_sync)
  );

  mxiq_sync u_done_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  mxiq_sync u_pass_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (bist_pass),
    .data_out (pass_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen_q <= 1'b0;
    end else begin
      done_seen_q <= done_sync;
    end
  end

  assign done_rise = done_sync & ~done_seen_q;

  // Address decode
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign hit_core = aligned && (word == WORD_CTRL || word == WORD_FAIL || word == WORD_CYCLES);
  assign hit_local = ~hit_core;
  assign read_only_write = pwrite && (word == WORD_ID || word == WORD_STATUS);
  assign start_write = pwrite && pstrb[0] && pwdata[0] && aligned && word == WORD_CTRL;

  always_comb begin
    case (word)
      WORD_FAIL: core_sel = SEL_FAIL;
      WORD_CYCLES: core_sel = SEL_CYCLES;
      default: core_sel = SEL_CTRL;
    endcase
  end

  // Local registers
  assign status_value = {27'd0, core_down, aborted_q, pass_sync & ~core_down, done_sync & ~core_down,
                         busy_sync & ~core_down};

  always_comb begin
    local_rdata = 32'd0;
    if (aligned) begin
      case (word)
        WORD_ID: local_rdata = ID_VALUE;
        WORD_SCRATCH: local_rdata = scratch_q;
        WORD_STATUS: local_rdata = status_value;
        default: local_rdata = 32'd0;
      endcase
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_strobe
    assign byte_mask[8*i +: 8] = {8{pstrb[i]}};
  end

  // Completion
  // A core access already answered without error is held back while the core reset flag is up, until the state
  // machine has turned it into an error.
  assign hold_core = core_access_q & ~error_q & core_down;
  assign transfer = psel & penable & ready_q & ~hold_core;

  // Access state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
      core_access_q <= 1'b0;
      sel_q <= SEL_CTRL;
      write_q <= 1'b0;
      start_q <= 1'b0;
      start_open_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel) begin
            if (hit_local) begin
              ready_q <= 1'b1;
              error_q <= ~aligned || word > WORD_STATUS || read_only_write;
              rdata_q <= pwrite ? 32'd0 : local_rdata;
              state_q <= RESPOND;
            end else begin
              core_access_q <= 1'b1;
              start_open_q <= start_write;
              state_q <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (core_down) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= 32'd0;
            state_q <= RESPOND;
          end else if (!ack_sync) begin
            sel_q <= core_sel;
            write_q <= pwrite;
            start_q <= start_write;
            state_q <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_down) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= 32'd0;
            state_q <= RESPOND;
          end else if (ack_sync) begin
            ready_q <= 1'b1;
            error_q <= write_q && sel_q != SEL_CTRL;
            rdata_q <= write_q ? 32'd0 : ack_data;
            state_q <= RESPOND;
          end
        end

        default: begin
          if (transfer) begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
            core_access_q <= 1'b0;
            start_open_q <= 1'b0;
            state_q <= IDLE;
          end else if (core_access_q && core_down && !error_q) begin
            error_q <= 1'b1;
            rdata_q <= 32'd0;
          end
        end
      endcase
    end
  end

  // Request to the core side
  // The core reset flag clears the request at once and holds it clear until two pclk edges after the reset ends.
  // By then the state machine has seen the synchronized flag and ends the access with an error, so a request that
  // was raised before the reset was seen is never presented to the core side.
  always_ff @(posedge clk or negedge core_up_raw) begin
    if (!core_up_raw) begin
      req_q <= 1'b0;
    end else begin
      req_q <= ~rst && (state_q == ISSUE || state_q == WAIT_ACK) && !core_down && !ack_sync;
    end
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= 32'd0;
    end else if (transfer && pwrite && !error_q && !core_access_q && word == WORD_SCRATCH) begin
      scratch_q <= (scratch_q & ~byte_mask) | (pwdata & byte_mask);
    end
  end

  // Run tracking for STATUS.aborted
  // The core answers a start with bit 0 set when it began a run, and the run stays open until done rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_open_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      if (core_down) begin
        run_open_q <= 1'b0;
      end else if (state_q == WAIT_ACK && ack_sync && start_q && ack_data[0]) begin
        run_open_q <= 1'b1;
      end else if (done_rise) begin
        run_open_q <= 1'b0;
      end

      if (core_down && (run_open_q || start_open_q || busy_sync)) begin
        aborted_q <= 1'b1;
      end else if (state_q == IDLE && psel && start_write) begin
        aborted_q <= 1'b0;
      end
    end
  end

  // Outputs
  assign prdata = rdata_q;
  assign pready = ready_q & ~hold_core;
  assign pslverr = ready_q & error_q;
  // The request register has no scan twin and stays off the chains, so test mode holds the request low
  assign req = req_q & ~test_mode;
  assign req_sel = sel_q;
  assign req_write = write_q;
  assign req_start = start_q;

endmodule
