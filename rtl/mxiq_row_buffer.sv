// Output register of a read port with a small ring of skid rows behind it

module mxiq_row_buffer #(
  parameter int WIDTH = 512,
  parameter int SKID_ROWS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int PW = (SKID_ROWS > 1) ? $clog2(SKID_ROWS) : 1;
  localparam int CW = $clog2(SKID_ROWS + 1);

  // Sized to a power of two so that every pointer value names an entry
  logic [WIDTH-1:0] ring [2**PW];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [CW-1:0]    count;

  logic out_free;
  logic ring_empty;
  logic load_from_ring;
  logic load_from_push;
  logic ring_push;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    if (ptr == PW'(SKID_ROWS - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // The ring is bypassed while empty, so a row pushed into an idle buffer
  // reaches the output register in one cycle.
  assign out_free = !out_valid || pop;
  assign ring_empty = count == '0;
  assign load_from_ring = out_free && !ring_empty;
  assign load_from_push = out_free && ring_empty && push;
  assign ring_push = push && !load_from_push;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= !ring_empty || push;
      end
      if (load_from_ring) begin
        read_ptr <= advance(read_ptr);
      end
      if (ring_push) begin
        write_ptr <= advance(write_ptr);
      end
      count <= count + CW'(ring_push) - CW'(load_from_ring);
    end
  end

  // Row data
  always_ff @(posedge clk) begin
    if (load_from_ring) begin
      out_data <= ring[read_ptr];
    end else if (load_from_push) begin
      out_data <= push_data;
    end
    if (ring_push) begin
      ring[write_ptr] <= push_data;
    end
  end

endmodule
