// Result writer: a queue of the compute operations that have gone out, in
// the order the matrix unit returns them. Result rows enter through a skid
// and are written to row r of the head operation's destination. After row 15
// the tile is woken and the operation completes. Rows of a squashed operation
// are taken and dropped, and it neither wakes nor completes.

module mxiq_result_writer #(
  parameter int NUM_BANKS = 8,
  parameter int DEPTH = 4,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT),
  localparam int BW = $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [15:0]          res_kill,
  input  logic [15:0]          res_clear,

  // Operations from the compute engine
  input  logic                 push,
  input  logic [PTW-1:0]       push_dst,
  input  logic [6:0]           push_rob,
  input  logic [15:0]          push_mask,
  input  logic [5:0]           push_age,
  output logic                 room,

  // Matrix unit result port
  input  logic                 mu_res_valid,
  output logic                 mu_res_ready,
  input  logic [511:0]         mu_res_data,

  // Bank write
  output logic                 req,
  output logic [BW-1:0]        bank,
  output logic [5:0]           addr,
  output logic [5:0]           age,
  input  logic                 grant,
  output logic [511:0]         write_data,

  // Completion and wakeup
  input  logic                 cpl_room,
  output logic                 cpl_push,
  output logic [6:0]           cpl_rob,
  output logic [15:0]          cpl_mask,
  output logic                 wake_valid,
  output logic [PTW-1:0]       wake_tile
);

  localparam int QW = $clog2(DEPTH);

  // Operation queue
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_squashed;
  logic [PTW-1:0]   entry_dst [DEPTH];
  logic [6:0]       entry_rob [DEPTH];
  logic [15:0]      entry_mask [DEPTH];
  logic [5:0]       entry_age [DEPTH];
  logic [QW-1:0]    head;
  logic [QW-1:0]    tail;
  logic [3:0]       row;

  // Result skid
  logic row_valid;
  logic row_pop;
  logic spare_tag_unused;

  mxiq_input_skid #(
    .WIDTH(512)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .push       (mu_res_valid && mu_res_ready),
    .push_data  (mu_res_data),
    .pop        (row_pop),
    .kill_head  (1'b0),
    .kill_spare (1'b0),
    .clear      ('0),
    .room       (mu_res_ready),
    .head_valid (row_valid),
    .head_data  (write_data),
    .spare_tag  (spare_tag_unused)
  );

  // Head operation
  logic head_valid;
  logic head_dead;
  logic last_row;
  logic drop;
  logic finish;

  // The head's fields are kept in their own registers, since they feed the
  // bank arbiter and the macro address in the same cycle.
  logic [PTW-1:0] head_dst;
  logic [5:0]     head_age;
  logic [15:0]    head_mask;
  logic           head_squashed;
  logic [QW-1:0]  head_next;

  assign room = !entry_valid[tail];
  assign head_valid = entry_valid[head];
  assign head_dead = head_squashed || |(head_mask & res_kill);
  assign last_row = row == 4'd15;
  assign drop = row_valid && head_valid && head_dead;
  assign req = row_valid && head_valid && !head_dead && (!last_row || cpl_room);
  assign bank = head_dst[PTW-1:2];
  assign addr = {head_dst[1:0], row};
  assign age = head_age;
  assign head_next = finish ? head + 1'b1 : head;

  always_ff @(posedge clk) begin
    if (push && tail == head_next) begin
      head_dst <= push_dst;
      head_age <= push_age;
      head_mask <= push_mask;
      head_squashed <= 1'b0;
    end else begin
      head_dst <= entry_dst[head_next];
      head_age <= entry_age[head_next];
      head_mask <= entry_mask[head_next] & ~res_clear;
      head_squashed <= entry_squashed[head_next] || |(entry_mask[head_next] & res_kill);
    end
  end
  assign row_pop = drop || grant;
  assign finish = row_pop && last_row;

  assign cpl_push = grant && last_row;
  assign cpl_rob = entry_rob[head];
  assign cpl_mask = head_mask & ~res_clear;

  // Queue control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      row <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && QW'(i) == tail) begin
          entry_valid[i] <= 1'b1;
        end else if (finish && QW'(i) == head) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      head <= head_next;
      if (row_pop) begin
        row <= row + 1'b1;
      end
    end
  end

  // Entry fields and squash tracking
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && QW'(i) == tail) begin
        entry_dst[i] <= push_dst;
        entry_rob[i] <= push_rob;
        entry_mask[i] <= push_mask;
        entry_age[i] <= push_age;
        entry_squashed[i] <= 1'b0;
      end else begin
        entry_mask[i] <= entry_mask[i] & ~res_clear;
        entry_squashed[i] <= entry_squashed[i] || |(entry_mask[i] & res_kill);
      end
    end
  end

  // Wakeup
  // The wakeup leaves one cycle after the last write. It carries the mask so
  // that a squash in that cycle still holds it back.
  logic           wake_pending;
  logic [15:0]    wake_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_pending <= 1'b0;
    end else begin
      wake_pending <= cpl_push;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      wake_tile <= head_dst;
      wake_mask <= cpl_mask;
    end
  end

  assign wake_valid = wake_pending && !(|(wake_mask & res_kill));

endmodule
