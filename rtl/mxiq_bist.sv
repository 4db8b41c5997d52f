// March C- controller for every macro of the block.
// A start runs the six March elements over all 64 words of one group of macros at a time, one access a cycle, and
// broadcasts each access to the collars, which compare the read data and keep a sticky fail bit each. After the
// last group the pipeline is drained, and the fail bits, the pass flag and the cycle count are held until the next
// start. While busy the functional logic is held in reset.

module mxiq_bist #(
  parameter int NUM_BANKS = 8,
  parameter int NUM_GROUPS = 3,
  localparam int NUM_MACROS = 2 * NUM_BANKS + 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,

  // Broadcast to the collars
  output logic                  bist_active,
  output logic [NUM_GROUPS-1:0] bist_group,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [5:0]            bist_addr,
  output logic                  bist_wbit,
  output logic                  bist_cmp,
  output logic                  bist_ebit,
  output logic                  bist_clear,
  input  logic [NUM_MACROS-1:0] fail,

  // Results
  output logic                  busy,
  output logic                  done,
  output logic                  pass,
  output logic [NUM_MACROS-1:0] fail_map,
  output logic [15:0]           cycles
);

  localparam int GROUP_BITS = $clog2(NUM_GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(NUM_GROUPS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The collars see an access four edges after it leaves here, so we wait eight to be safe
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // bist_active passes two more registers before it reaches the collar muxes. We drop it this many drain cycles
  // before the end, so that every collar is back on the functional path before busy falls and dispatch reopens.
  localparam logic [3:0] ACTIVE_END = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t                state_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [2:0]            element_q;
  logic [5:0]            addr_q;
  logic                  second_q;
  logic [3:0]            drain_q;
  logic                  busy_q;
  logic                  done_q;
  logic                  pass_q;
  logic [NUM_MACROS-1:0] fail_map_q;
  logic [15:0]           cycles_q;

  logic                  two_ops;
  logic                  descending;
  logic                  op_write;
  logic                  op_value;
  logic                  last_addr;
  logic [2:0]            next_element;

  logic                  active_q;
  logic [NUM_GROUPS-1:0] group_out_q;
  logic                  ce_q;
  logic                  we_q;
  logic [5:0]            addr_out_q;
  logic                  wbit_q;
  logic                  cmp_q;
  logic                  ebit_q;
  logic                  clear_q;

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign op_write = element_q == 3'd0 || second_q;

  // The value written, or expected on a read, flips between the two operations of elements 1 to 4
  always_comb begin
    case (element_q)
      3'd1: op_value = second_q;
      3'd2: op_value = ~second_q;
      3'd3: op_value = second_q;
      3'd4: op_value = ~second_q;
      default: op_value = 1'b0;
    endcase
  end

  assign last_addr = descending ? addr_q == 6'd0 : addr_q == 6'd63;
  assign next_element = element_q + 3'd1;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      group_q <= '0;
      element_q <= 3'd0;
      addr_q <= 6'd0;
      second_q <= 1'b0;
      drain_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= CLEAR;
          end
        end

        CLEAR: begin
          group_q <= '0;
          element_q <= 3'd0;
          addr_q <= 6'd0;
          second_q <= 1'b0;
          state_q <= MARCH;
        end

        MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= descending ? addr_q - 6'd1 : addr_q + 6'd1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= next_element;
              addr_q <= (next_element == 3'd3 || next_element == 3'd4) ? 6'd63 : 6'd0;
            end else if (group_q != LAST_GROUP) begin
              group_q <= group_q + 1'b1;
              element_q <= 3'd0;
              addr_q <= 6'd0;
            end else begin
              drain_q <= DRAIN_CYCLES;
              state_q <= DRAIN;
            end
          end
        end

        default: begin
          if (drain_q != 4'd0) begin
            drain_q <= drain_q - 4'd1;
          end else begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_map_q <= '0;
      cycles_q <= 16'd0;
    end else begin
      if (state_q == IDLE && start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        pass_q <= 1'b0;
        fail_map_q <= '0;
        cycles_q <= 16'd0;
      end else if (state_q == DRAIN && drain_q == 4'd0) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
        pass_q <= ~|fail;
        fail_map_q <= fail;
      end

      if (busy_q && cycles_q != 16'hFFFF) begin
        cycles_q <= cycles_q + 16'd1;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      group_out_q <= '0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_out_q <= 6'd0;
      wbit_q <= 1'b0;
      cmp_q <= 1'b0;
      ebit_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= busy_q && !(state_q == DRAIN && drain_q <= ACTIVE_END);
      clear_q <= state_q == CLEAR;
      ce_q <= state_q == MARCH;
      we_q <= state_q == MARCH && op_write;
      cmp_q <= state_q == MARCH && !op_write;
      addr_out_q <= addr_q;
      wbit_q <= op_value;
      ebit_q <= op_value;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_out_q[g] <= state_q == MARCH && group_q == GROUP_BITS'(g);
      end
    end
  end

  assign bist_active = active_q;
  assign bist_group = group_out_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_out_q;
  assign bist_wbit = wbit_q;
  assign bist_cmp = cmp_q;
  assign bist_ebit = ebit_q;
  assign bist_clear = clear_q;
  assign busy = busy_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail_map = fail_map_q;
  assign cycles = cycles_q;

endmodule
