// Two-entry skid queue with a registered room flag, removal of single
// entries and bits cleared in place (branch masks)

module mxiq_input_skid #(
  parameter int WIDTH = 512,
  parameter int TAG_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             kill_head,
  input  logic             kill_spare,
  input  logic [WIDTH-1:0] clear,
  output logic             room,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic [TAG_BITS-1:0] spare_tag
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic keep_head;
  logic keep_spare;
  logic head_from_spare;
  logic head_from_push;
  logic spare_from_push;
  logic head_valid_next;
  logic spare_valid_next;

  // Survivors move to the front
  assign keep_head = head_valid && !pop && !kill_head;
  assign keep_spare = spare_valid && !kill_spare;
  assign head_from_spare = !keep_head && keep_spare;
  assign head_from_push = !keep_head && !keep_spare && push;
  assign spare_from_push = push && (keep_head || keep_spare);
  assign head_valid_next = keep_head || keep_spare || push;
  assign spare_valid_next = (keep_head && keep_spare) || spare_from_push;

  // The top bits of an entry carry its owner or mask
  assign spare_tag = spare_data[WIDTH-1 -: TAG_BITS];

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      room <= !spare_valid_next;
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data <= spare_data & ~clear;
    end else if (head_from_push) begin
      head_data <= push_data;
    end else begin
      head_data <= head_data & ~clear;
    end
    if (spare_from_push) begin
      spare_data <= push_data;
    end else begin
      spare_data <= spare_data & ~clear;
    end
  end

endmodule
