// Free list of physical tiles, one bit a tile

module mxiq_free_list #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [PT-1:0] take,
  input  logic [PT-1:0] give_back,
  output logic [PT-1:0] free,
  output logic          free_one,
  output logic          free_two
);

  import mxiq_pkg::*;

  logic [PT-1:0]                  reset_free;
  logic [PT-1:0]                  free_next;
  logic [NUM_BANKS-1:0]           bank_one;
  logic [NUM_BANKS-1:0]           bank_two;
  logic [NUM_BANKS*NUM_BANKS-1:0] bank_pairs;

  // Tiles of the reset map are held
  always_comb begin
    reset_free = '1;
    for (int a = 0; a < ARCH_TILES; a++) begin
      reset_free[(a % NUM_BANKS) * 4 + a / NUM_BANKS] = 1'b0;
    end
  end

  assign free_next = (free & ~take) | give_back;

  // One and two free tiles
  // Counted on the next state and registered, so that dispatch ready comes almost straight from flops. The count
  // goes per bank and then over pairs of banks, with no adder.
  always_comb begin
    bank_pairs = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_one[b] = |free_next[4*b +: 4];
      bank_two[b] = (free_next[4*b] & free_next[4*b+1]) | (free_next[4*b+2] & free_next[4*b+3])
                  | ((free_next[4*b] | free_next[4*b+1]) & (free_next[4*b+2] | free_next[4*b+3]));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = b + 1; c < NUM_BANKS; c++) begin
        bank_pairs[b*NUM_BANKS+c] = bank_one[b] & bank_one[c];
      end
    end
  end

  // The reset map leaves at least 16 tiles free
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= reset_free;
      free_one <= 1'b1;
      free_two <= 1'b1;
    end else begin
      free <= free_next;
      free_one <= |bank_one;
      free_two <= (|bank_two) | (|bank_pairs);
    end
  end

endmodule
