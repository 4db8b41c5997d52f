// Tile scoreboard: one ready bit a physical tile, read at rename

module mxiq_scoreboard #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT)
) (
  input  logic           clk,
  input  logic           rst,
  input  logic [PT-1:0]  allocate,
  input  logic           wake0_valid,
  input  logic [PTW-1:0] wake0_tile,
  input  logic           wake1_valid,
  input  logic [PTW-1:0] wake1_tile,
  input  logic [PTW-1:0] tile_a,
  input  logic [PTW-1:0] tile_b,
  output logic           ready_a,
  output logic           ready_b
);

  logic [PT-1:0]        ready_q;
  logic [PT-1:0]        wake;
  logic [(1<<PTW)-1:0]  ready_read;

  always_comb begin
    for (int p = 0; p < PT; p++) begin
      wake[p] = (wake0_valid & (wake0_tile == PTW'(p))) | (wake1_valid & (wake1_tile == PTW'(p)));
    end
  end

  // A tile is allocated only while free, so no wakeup can name it in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '1;
    end else begin
      ready_q <= (ready_q | wake) & ~allocate;
    end
  end

  // Read with this cycle's wakeups bypassed
  // A consumer renamed in the cycle of its producer's last row write would otherwise miss the wakeup for good.
  always_comb begin
    ready_read = '0;
    ready_read[PT-1:0] = ready_q;
  end

  assign ready_a = ready_read[tile_a] | (wake0_valid & (wake0_tile == tile_a)) | (wake1_valid & (wake1_tile == tile_a));
  assign ready_b = ready_read[tile_b] | (wake0_valid & (wake0_tile == tile_b)) | (wake1_valid & (wake1_tile == tile_b));

endmodule
