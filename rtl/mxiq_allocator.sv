// Destination allocator, bank rotation that steers clear of the banks of neighbouring instructions

module mxiq_allocator #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 allocate,
  input  logic [PT-1:0]        free,
  input  logic [NUM_BANKS-1:0] avoid_banks,
  output logic [PT-1:0]        tile_onehot,
  output logic [PTW-1:0]       tile
);

  // The rotation pointer is kept as a mask of the banks at or after it. After the last bank it is all zeros,
  // which selects the same bank as a pointer at bank 0.
  logic [NUM_BANKS-1:0]      from_pointer;
  logic [NUM_BANKS-1:0]      candidate;
  logic [NUM_BANKS-1:0]      preferred;
  logic [NUM_BANKS-1:0]      bank_onehot;
  logic [NUM_BANKS-1:0]      next_pointer;
  logic [NUM_BANKS-1:0][3:0] slot_onehot;

  function automatic logic [NUM_BANKS-1:0] lowest_bank(input logic [NUM_BANKS-1:0] banks);
    logic [NUM_BANKS-1:0] below;
    below = '0;
    for (int b = 1; b < NUM_BANKS; b++) begin
      below[b] = below[b-1] | banks[b-1];
    end
    return banks & ~below;
  endfunction

  // Banks with a free tile, lowest free slot
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate[b] = |free[4*b +: 4];
      slot_onehot[b][0] = free[4*b];
      slot_onehot[b][1] = free[4*b+1] & ~free[4*b];
      slot_onehot[b][2] = free[4*b+2] & ~free[4*b+1] & ~free[4*b];
      slot_onehot[b][3] = free[4*b+3] & ~free[4*b+2] & ~free[4*b+1] & ~free[4*b];
    end
  end

  assign preferred = candidate & ~avoid_banks;

  // Bank choice
  always_comb begin
    if (|(preferred & from_pointer)) begin
      bank_onehot = lowest_bank(preferred & from_pointer);
    end else if (|preferred) begin
      bank_onehot = lowest_bank(preferred);
    end else if (|(candidate & from_pointer)) begin
      bank_onehot = lowest_bank(candidate & from_pointer);
    end else begin
      bank_onehot = lowest_bank(candidate);
    end
  end

  // Tile number
  always_comb begin
    tile = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      tile_onehot[4*b +: 4] = bank_onehot[b] ? slot_onehot[b] : 4'b0000;
    end
    for (int p = 0; p < PT; p++) begin
      tile = tile | (tile_onehot[p] ? PTW'(p) : '0);
    end
  end

  // Rotation pointer
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_pointer[b] = passed;
      passed = passed | bank_onehot[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      from_pointer <= '1;
    end else if (allocate) begin
      from_pointer <= next_pointer;
    end
  end

endmodule
