// Completion queue: a two-entry skid for each source (result writer, load,
// store, illegal) feeding one output register in fixed priority. Entries keep
// their branch masks, and a squash removes them wherever they are. The output
// valid is masked in the cycle the squash takes effect, which is the one case
// where it falls without a transfer.

module mxiq_completion_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic [15:0]     res_kill,
  input  logic [15:0]     res_clear,

  // Sources
  input  logic [3:0]      push,
  input  logic [3:0][6:0] push_rob,
  input  logic [3:0][15:0] push_mask,
  output logic [2:0]      room,

  // Issue of an illegal instruction
  input  logic            illegal_pending,
  output logic            take_illegal,

  // ROB
  output logic            rob_cpl_valid,
  input  logic            rob_cpl_ready,
  output logic [6:0]      rob_cpl_idx
);

  localparam int SOURCES = 4;

  logic [SOURCES-1:0]        head_valid;
  logic [SOURCES-1:0][22:0]  head_entry;
  logic [SOURCES-1:0][15:0]  spare_mask;
  logic [SOURCES-1:0]        head_kill;
  logic [SOURCES-1:0]        spare_kill;
  logic [SOURCES-1:0]        pop;
  logic [SOURCES-1:0]        source_room;

  // Source queues, entry = {mask, rob}
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign head_kill[s] = |(head_entry[s][22:7] & res_kill);
    assign spare_kill[s] = |(spare_mask[s] & res_kill);

    mxiq_input_skid #(
      .WIDTH   (23),
      .TAG_BITS(16)
    ) u_skid (
      .clk        (clk),
      .rst        (rst),
      .push       (push[s]),
      .push_data  ({push_mask[s], push_rob[s]}),
      .pop        (pop[s]),
      .kill_head  (head_kill[s]),
      .kill_spare (spare_kill[s]),
      .clear      ({res_clear, 7'd0}),
      .room       (source_room[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_entry[s]),
      .spare_tag  (spare_mask[s])
    );
  end

  // Illegal instructions
  // The issue queue sees take one cycle ahead of the push, so a pending
  // illegal in the bundle counts as an entry already.
  assign room = source_room[2:0];
  assign take_illegal = source_room[3] && !(head_valid[3] && illegal_pending);

  // Output register
  logic        out_valid;
  logic [6:0]  out_rob;
  logic [15:0] out_mask;
  logic        out_kill;
  logic        out_free;
  logic [SOURCES-1:0] ready_source;

  assign out_kill = |(out_mask & res_kill);
  assign rob_cpl_valid = out_valid && !out_kill;
  assign rob_cpl_idx = out_rob;
  assign out_free = !out_valid || out_kill || rob_cpl_ready;

  // Fixed priority, result writer first
  logic found;

  always_comb begin
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      ready_source[s] = head_valid[s] && !head_kill[s];
      pop[s] = out_free && ready_source[s] && !found;
      found = found || ready_source[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= |ready_source;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (pop[s]) begin
          out_rob <= head_entry[s][6:0];
          out_mask <= head_entry[s][22:7] & ~res_clear;
        end
      end
    end else begin
      out_mask <= out_mask & ~res_clear;
    end
  end

endmodule
