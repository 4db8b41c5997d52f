// Free list of physical tiles, one bit a tile, and their count

module mxiq_free_list #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [PT-1:0] take,
  input  logic [PT-1:0] give_back,
  input  logic          take_one,
  input  logic          commit_one,
  input  logic [PTW:0]  squash_count,
  output logic [PT-1:0] free,
  output logic          next_above_reserve,
  output logic          next_above_reserve_one
);

  import mxiq_pkg::*;

  // Tiles kept free for the allocator's choice of bank
  localparam int RESERVE = NUM_BANKS + 1;

  logic [PT-1:0] reset_free;
  logic [PTW:0]  count;
  logic [PTW:0]  count_next;

  // Tiles of the reset map are held
  always_comb begin
    reset_free = '1;
    for (int a = 0; a < ARCH_TILES; a++) begin
      reset_free[(a % NUM_BANKS) * 4 + a / NUM_BANKS] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= reset_free;
    end else begin
      free <= (free & ~take) | give_back;
    end
  end

  // Count of free tiles
  // It is kept from the events rather than counted from the bits, because the squash and the allocation would
  // otherwise both sit in front of a 32-bit population count on the way to the dispatch ready register.
  assign count_next = count - (PTW+1)'(take_one) + (PTW+1)'(commit_one) + squash_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= (PTW+1)'(PT - ARCH_TILES);
    end else begin
      count <= count_next;
    end
  end

  // Reserve flags for the next cycle, for the dispatch ready register
  assign next_above_reserve = count_next > (PTW+1)'(RESERVE);
  assign next_above_reserve_one = count_next > (PTW+1)'(RESERVE + 1);

endmodule
