// Load engine: two load slots in issue order. The oldest slot that still
// needs rows takes them from the load port into a two-entry skid, each row
// tagged with its slot, and the skid head is written to the bank. A squashed
// load stops taking rows in the cycle the squash takes effect, and its rows
// still in the skid are removed, leaving rows of older loads in place.

module mxiq_load_engine #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT),
  localparam int BW = $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [15:0]          res_kill,
  input  logic [15:0]          res_clear,

  // Issue bundle, already filtered for this engine and for the squash
  input  logic                 iss_valid,
  input  logic [6:0]           iss_rob,
  input  logic [15:0]          iss_mask,
  input  logic [PTW-1:0]       iss_dst,
  input  logic [5:0]           iss_age,
  input  logic                 iss_pending,
  output logic                 take,

  // Load port
  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [511:0]         ld_data,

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

  // Load slots, head is the older
  logic [1:0]     slot_valid;
  logic [6:0]     slot_rob [2];
  logic [15:0]    slot_mask [2];
  logic [PTW-1:0] slot_dst [2];
  logic [5:0]     slot_age [2];
  logic [4:0]     slot_taken [2];
  logic           head;

  logic [1:0] slot_kill;
  logic       head_needs;
  logic       other_needs;
  logic       take_slot;
  logic       accept;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_kill[i] = slot_valid[i] && |(slot_mask[i] & res_kill);
    end
  end

  // Row acceptance
  logic skid_room;

  assign head_needs = slot_valid[head] && !slot_taken[head][4];
  assign other_needs = slot_valid[!head] && !slot_taken[!head][4];
  assign take_slot = head_needs ? head : !head;
  assign ld_ready = skid_room && (head_needs || other_needs) && !slot_kill[take_slot];
  assign accept = ld_valid && ld_ready;

  // Row skid
  // Each entry carries its slot, age, tile and row number, taken when the row
  // is accepted, so that the bank request comes straight from registers.
  localparam int ENTRY_BITS = 1 + 6 + PTW + 4 + 512;

  logic                  row_valid;
  logic [ENTRY_BITS-1:0] row_entry;
  logic                  spare_owner;
  logic                  row_owner;
  logic [5:0]            row_age;
  logic [PTW-1:0]        row_tile;
  logic [3:0]            row_number;

  mxiq_input_skid #(
    .WIDTH(ENTRY_BITS)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .push       (accept),
    .push_data  ({take_slot, slot_age[take_slot], slot_dst[take_slot], slot_taken[take_slot][3:0], ld_data}),
    .pop        (grant),
    .kill_head  (slot_kill[row_owner]),
    .kill_spare (slot_kill[spare_owner]),
    .clear      ('0),
    .room       (skid_room),
    .head_valid (row_valid),
    .head_data  (row_entry),
    .spare_tag  (spare_owner)
  );

  assign {row_owner, row_age, row_tile, row_number, write_data} = row_entry;

  // Bank write of the skid head
  logic last_row;

  assign last_row = row_number == 4'd15;
  assign req = row_valid && !slot_kill[row_owner] && (!last_row || cpl_room);
  assign bank = row_tile[PTW-1:2];
  assign addr = {row_tile[1:0], row_number};
  assign age = row_age;

  assign cpl_push = grant && last_row;
  assign cpl_rob = slot_rob[row_owner];
  assign cpl_mask = slot_mask[row_owner] & ~res_clear;

  // Slot control
  logic [1:0] live;
  logic       head_after;
  logic       new_slot;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      live[i] = slot_valid[i] && !slot_kill[i] && !(cpl_push && row_owner == 1'(i));
    end
  end

  assign head_after = live[head] ? head : !head;
  assign new_slot = live[head_after] ? !head_after : head_after;
  assign take = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(iss_pending) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        slot_valid[i] <= live[i] || (iss_valid && new_slot == 1'(i));
      end
      head <= head_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (iss_valid && new_slot == 1'(i)) begin
        slot_rob[i] <= iss_rob;
        slot_mask[i] <= iss_mask & ~res_clear;
        slot_dst[i] <= iss_dst;
        slot_age[i] <= iss_age;
        slot_taken[i] <= '0;
      end else begin
        slot_mask[i] <= slot_mask[i] & ~res_clear;
        if (accept && take_slot == 1'(i)) begin
          slot_taken[i] <= slot_taken[i] + 1'b1;
        end
      end
    end
  end

  // Wakeup, one cycle after the last write
  logic        wake_pending;
  logic [15:0] wake_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_pending <= 1'b0;
    end else begin
      wake_pending <= cpl_push;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      wake_tile <= row_tile;
      wake_mask <= cpl_mask;
    end
  end

  assign wake_valid = wake_pending && !(|(wake_mask & res_kill));

endmodule
