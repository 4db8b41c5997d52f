// Map checkpoints, one a branch tag

module mxiq_checkpoints #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT),
  localparam int TAGS = mxiq_pkg::TAGS,
  localparam int ARCH_TILES = mxiq_pkg::ARCH_TILES,
  localparam int LOG_DEPTH = mxiq_pkg::LOG_DEPTH,
  localparam int IW = $clog2(LOG_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst,

  // Taken at rename
  input  logic [TAGS-1:0]                  take,
  input  logic [ARCH_TILES-1:0][PTW-1:0]   map,
  input  logic [IW:0]                      log_tail,
  input  logic [IW:0]                      alloc_count,

  // Resolution bus
  input  logic                             res_valid,
  input  logic                             res_mispredict,
  input  logic [3:0]                       res_tag,

  // Restore
  input  logic [LOG_DEPTH-1:0]             squash_range,
  output logic [TAGS-1:0]                  valid,
  output logic                             restore,
  output logic [ARCH_TILES-1:0][PTW-1:0]   restore_map,
  output logic [IW:0]                      restore_start,
  output logic [IW:0]                      restore_alloc_count
);

  logic [TAGS-1:0][ARCH_TILES-1:0][PTW-1:0] map_q;
  logic [TAGS-1:0][IW:0]                    start_q;
  logic [TAGS-1:0][IW:0]                    alloc_count_q;
  logic [TAGS-1:0]                          squashed;

  assign restore = res_valid & res_mispredict & valid[res_tag];
  assign restore_map = map_q[res_tag];
  assign restore_start = start_q[res_tag];
  assign restore_alloc_count = alloc_count_q[res_tag];

  // A checkpoint whose first instruction is squashed goes with it. This covers the resolved tag itself and every
  // tag that first showed at the same dispatch or later.
  always_comb begin
    for (int j = 0; j < TAGS; j++) begin
      squashed[j] = squash_range[start_q[j][IW-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int j = 0; j < TAGS; j++) begin
        if (take[j]) begin
          valid[j] <= 1'b1;
        end else if (res_valid && (res_tag == 4'(j))) begin
          valid[j] <= 1'b0;
        end else if (restore && squashed[j]) begin
          valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAGS; j++) begin
      if (take[j]) begin
        map_q[j] <= map;
        start_q[j] <= log_tail;
        alloc_count_q[j] <= alloc_count;
      end
    end
  end

endmodule
