// Rename log: one entry an instruction, in program order, until commit

module mxiq_rename_log #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT),
  localparam int DEPTH = mxiq_pkg::LOG_DEPTH,
  localparam int IW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,

  // Rename
  input  logic             write,
  input  logic             has_dst,
  input  logic [PTW-1:0]   new_tile,
  input  logic [PTW-1:0]   old_tile,
  output logic [IW:0]      tail,
  output logic             next_space_one,
  output logic             next_space_two,

  // Commit
  input  logic             commit,
  output logic [PT-1:0]    commit_release,
  output logic             commit_has_old,

  // Squash back to a checkpoint
  input  logic             squash,
  input  logic [IW:0]      squash_start,
  output logic [DEPTH-1:0] squash_range,
  output logic [PT-1:0]    squash_release
);

  logic [IW:0]                head;
  logic [IW:0]                head_next;
  logic [IW:0]                tail_next;
  logic [IW:0]                count_next;
  logic                       pop;
  logic [DEPTH-1:0]           has_dst_q;
  logic [DEPTH-1:0][PTW-1:0]  new_q;
  logic [DEPTH-1:0][PTW-1:0]  old_q;
  logic                       range_wraps;
  logic [DEPTH-1:0]           from_start;
  logic [DEPTH-1:0]           before_tail;

  assign pop = commit & (tail != head);

  // Pointers
  always_comb begin
    head_next = head;
    tail_next = tail;
    if (pop) begin
      head_next = head + 1'b1;
    end
    if (squash) begin
      tail_next = squash_start;
    end else if (write) begin
      tail_next = tail + 1'b1;
    end
  end

  assign count_next = tail_next - head_next;

  // Space in the next cycle, for the dispatch ready register
  assign next_space_one = ~count_next[IW];
  assign next_space_two = ~count_next[IW] & ~(&count_next[IW-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (write) begin
      has_dst_q[tail[IW-1:0]] <= has_dst;
      new_q[tail[IW-1:0]] <= new_tile;
      old_q[tail[IW-1:0]] <= old_tile;
    end
  end

  // Old tile of the committing instruction
  assign commit_has_old = pop & has_dst_q[head[IW-1:0]];

  always_comb begin
    commit_release = '0;
    if (commit_has_old) begin
      commit_release[old_q[head[IW-1:0]]] = 1'b1;
    end
  end

  // Entries from the checkpoint's first instruction up to the tail
  // The extra pointer bit tells a full log from an empty range when start and tail meet.
  assign range_wraps = squash_start[IW] ^ tail[IW];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      from_start[i] = IW'(i) >= squash_start[IW-1:0];
      before_tail[i] = IW'(i) < tail[IW-1:0];
      squash_range[i] = squash & (range_wraps ? (from_start[i] | before_tail[i]) : (from_start[i] & before_tail[i]));
    end
  end

  // Destinations of squashed instructions
  always_comb begin
    squash_release = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (squash_range[i] && has_dst_q[i]) begin
        squash_release[new_q[i]] = 1'b1;
      end
    end
  end

endmodule
