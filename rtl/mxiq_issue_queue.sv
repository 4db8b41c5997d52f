// In-order issue queue of 32 entries.
// Rename writes an entry at the tail each cycle; valid, kind, tiles, ready bits and mask sit in flops and the
// payload (kind, ROB index, operation word) in two register-file macros. Only the head issues, when its sources are
// ready and the sequencer can take its kind, and its payload is read in the same cycle so that the issue bundle is
// complete one cycle later. A mispredict kills the youngest entries and pulls the tail back to the oldest of them.

module mxiq_issue_queue #(
  parameter int NUM_BANKS = 8,
  parameter int NUM_GROUPS = 3,
  parameter int PAYLOAD_GROUP = 0,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bist_busy,

  // From rename
  input  logic                  ren_valid,
  input  logic [1:0]            ren_kind,
  input  logic [6:0]            ren_rob,
  input  logic [59:0]           ren_op,
  input  logic [15:0]           ren_mask,
  input  logic                  ren_b_used,
  input  logic [PTW-1:0]        ren_dst_p,
  input  logic [PTW-1:0]        ren_srca_p,
  input  logic [PTW-1:0]        ren_srcb_p,
  input  logic                  ren_srca_ready,
  input  logic                  ren_srcb_ready,

  // Resolution bus
  input  logic                  res_valid,
  input  logic                  res_mispredict,
  input  logic [3:0]            res_tag,

  // Wakeups
  input  logic                  wake0_valid,
  input  logic [PTW-1:0]        wake0_tile,
  input  logic                  wake1_valid,
  input  logic [PTW-1:0]        wake1_tile,

  // Sequencer
  input  logic                  seq_take_compute,
  input  logic                  seq_take_load,
  input  logic                  seq_take_store,
  input  logic                  seq_take_illegal,
  output logic                  iss_valid,
  output logic [1:0]            iss_kind,
  output logic [6:0]            iss_rob,
  output logic [59:0]           iss_op,
  output logic [15:0]           iss_mask,
  output logic [PTW-1:0]        iss_dst_p,
  output logic [PTW-1:0]        iss_srca_p,
  output logic [PTW-1:0]        iss_srcb_p,
  output logic                  iss_b_used,
  output logic [5:0]            iss_age,

  // BIST
  input  logic                  bist_active,
  input  logic [NUM_GROUPS-1:0] bist_group,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_cmp,
  input  logic                  bist_ebit,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  import mxiq_pkg::*;

  localparam int DEPTH = IQ_DEPTH;
  localparam int IW = $clog2(DEPTH);

  logic                        hold;

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][1:0]       kind_q;
  logic [DEPTH-1:0][15:0]      mask_q;
  logic [DEPTH-1:0]            b_used_q;
  logic [DEPTH-1:0][PTW-1:0]   dst_q;
  logic [DEPTH-1:0][PTW-1:0]   srca_q;
  logic [DEPTH-1:0][PTW-1:0]   srcb_q;
  logic [DEPTH-1:0]            ready_a_q;
  logic [DEPTH-1:0]            ready_b_q;
  logic [IW-1:0]               head;
  logic [IW-1:0]               tail;
  logic [5:0]                  age;

  logic [15:0]                 tag_clear;
  logic [15:0]                 tag_kill;
  logic [DEPTH-1:0]            head_onehot;
  logic [DEPTH-1:0]            write;
  logic [DEPTH-1:0]            pop;
  logic [DEPTH-1:0]            kill;
  logic [DEPTH-1:0]            wake_a;
  logic [DEPTH-1:0]            wake_b;
  logic [DEPTH-1:0]            first_killed;
  logic [IW-1:0]               first_killed_index;

  logic                        take;
  logic                        issue;

  logic [PAYLOAD_BITS-1:0]     payload_write;
  // The issue bundle takes kind from the entry flops, so the payload's own copy and the pad are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0]     payload_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hold = rst | bist_busy;

  // Resolution bus
  always_comb begin
    tag_clear = '0;
    tag_kill = '0;
    tag_clear[res_tag] = res_valid & ~res_mispredict;
    tag_kill[res_tag] = res_valid & res_mispredict;
  end

  // Per-entry events
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_onehot[i] = head == IW'(i);
      write[i] = ren_valid & (tail == IW'(i));
      pop[i] = issue & head_onehot[i];
      kill[i] = valid_q[i] & (|(mask_q[i] & tag_kill));
      wake_a[i] = (wake0_valid & (wake0_tile == srca_q[i])) | (wake1_valid & (wake1_tile == srca_q[i]));
      wake_b[i] = (wake0_valid & (wake0_tile == srcb_q[i])) | (wake1_valid & (wake1_tile == srcb_q[i]));
    end
  end

  // Oldest killed entry
  // Killed entries are the youngest and contiguous up to the tail, so the oldest is the one whose elder neighbour
  // survives, or the head itself when every entry dies.
  always_comb begin
    first_killed_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_killed[i] = kill[i] & (head_onehot[i] | ~kill[(i + DEPTH - 1) % DEPTH]);
      first_killed_index = first_killed_index | (first_killed[i] ? IW'(i) : '0);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (hold) begin
      valid_q <= '0;
    end else begin
      valid_q <= write | (valid_q & ~kill & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write[i]) begin
        kind_q[i] <= ren_kind;
        mask_q[i] <= ren_mask;
        b_used_q[i] <= ren_b_used;
        dst_q[i] <= ren_dst_p;
        srca_q[i] <= ren_srca_p;
        srcb_q[i] <= ren_srcb_p;
        ready_a_q[i] <= ren_srca_ready;
        ready_b_q[i] <= ren_srcb_ready;
      end else begin
        mask_q[i] <= mask_q[i] & ~tag_clear;
        ready_a_q[i] <= ready_a_q[i] | wake_a[i];
        ready_b_q[i] <= ready_b_q[i] | wake_b[i];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (hold) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (issue) begin
        head <= head + 1'b1;
      end
      if (|kill) begin
        tail <= first_killed_index;
      end else if (ren_valid) begin
        tail <= tail + 1'b1;
      end
    end
  end

  // Head select
  // A head that this cycle's mispredict kills must not issue.
  always_comb begin
    case (kind_q[head])
      KIND_COMPUTE: take = seq_take_compute;
      KIND_LOAD:    take = seq_take_load;
      KIND_STORE:   take = seq_take_store;
      default:      take = seq_take_illegal;
    endcase
  end

  assign issue = valid_q[head] & ready_a_q[head] & ready_b_q[head] & take & ~kill[head];

  // Issue bundle
  always_ff @(posedge clk) begin
    if (hold) begin
      iss_valid <= 1'b0;
      age <= '0;
    end else begin
      iss_valid <= issue;
      if (issue) begin
        age <= age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_kind <= kind_q[head];
      iss_mask <= mask_q[head] & ~tag_clear;
      iss_dst_p <= dst_q[head];
      iss_srca_p <= srca_q[head];
      iss_srcb_p <= srcb_q[head];
      iss_b_used <= b_used_q[head];
      iss_age <= age;
    end
  end

  // Payload macros
  // The word keeps the dispatch layout: kind in 1:0, ROB index in 8:2, operation word in 68:9.
  assign payload_write = {{(PAYLOAD_BITS - 69){1'b0}}, ren_op, ren_rob, ren_kind};

  mxiq_regfile_collar #(
    .GROUP      (PAYLOAD_GROUP),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_payload_lo (
    .clk         (clk),
    .rst         (rst),
    .wen         (ren_valid),
    .waddr       (tail),
    .wdata       (payload_write[PAYLOAD_HALF-1:0]),
    .ren         (issue),
    .raddr       (head),
    .rdata       (payload_read[PAYLOAD_HALF-1:0]),
    .bist_active (bist_active),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .fail        (bist_fail[0])
  );

  mxiq_regfile_collar #(
    .GROUP      (PAYLOAD_GROUP),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_payload_hi (
    .clk         (clk),
    .rst         (rst),
    .wen         (ren_valid),
    .waddr       (tail),
    .wdata       (payload_write[PAYLOAD_BITS-1:PAYLOAD_HALF]),
    .ren         (issue),
    .raddr       (head),
    .rdata       (payload_read[PAYLOAD_BITS-1:PAYLOAD_HALF]),
    .bist_active (bist_active),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .fail        (bist_fail[1])
  );

  assign iss_rob = payload_read[8:2];
  assign iss_op = payload_read[68:9];

endmodule
