// Store engine: one active and one waiting store, reading rows 0 to 15 of the
// source against store port credits. After its last read a store waits in the
// drain register until the port reports its row 15 taken, and then completes.
// A squash stops the reads at once. Rows already read still leave the port.

module mxiq_store_engine #(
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
  input  logic [PTW-1:0]       iss_src,
  input  logic [5:0]           iss_age,
  input  logic                 iss_pending,
  output logic                 take,

  // Bank read
  output logic                 req,
  output logic [BW-1:0]        bank,
  output logic [5:0]           addr,
  output logic [5:0]           age,
  input  logic                 grant,

  // Store port
  input  logic                 credit_ok,
  output logic [6:0]           row_rob,
  output logic                 row_last,
  input  logic                 last_taken,

  // Completion
  input  logic                 cpl_room,
  output logic                 cpl_push,
  output logic [6:0]           cpl_rob,
  output logic [15:0]          cpl_mask
);

  // Active store
  logic           act_valid;
  logic [6:0]     act_rob;
  logic [15:0]    act_mask;
  logic [PTW-1:0] act_src;
  logic [5:0]     act_age;
  logic [3:0]     row;

  // Waiting store
  logic           wait_valid;
  logic [6:0]     wait_rob;
  logic [15:0]    wait_mask;
  logic [PTW-1:0] wait_src;
  logic [5:0]     wait_age;

  // Drain, last row read and not yet taken
  logic           drain_valid;
  logic           drain_taken;
  logic [6:0]     drain_rob;
  logic [15:0]    drain_mask;

  logic act_kill;
  logic wait_kill;
  logic drain_kill;

  assign act_kill = |(act_mask & res_kill);
  assign wait_kill = |(wait_mask & res_kill);
  assign drain_kill = |(drain_mask & res_kill);

  // Row reads
  // Row 15 waits for an empty drain register. It is empty by then in steady
  // state, since the port holds fewer than 16 rows.
  assign req = act_valid && !act_kill && credit_ok && (row != 4'd15 || !drain_valid);
  assign bank = act_src[PTW-1:2];
  assign addr = {act_src[1:0], row};
  assign age = act_age;
  assign row_rob = act_rob;
  assign row_last = row == 4'd15;

  // Completion
  assign cpl_push = drain_valid && !drain_kill && (drain_taken || last_taken) && cpl_room;
  assign cpl_rob = drain_rob;
  assign cpl_mask = drain_mask & ~res_clear;

  // Slot movement
  logic done;
  logic keep_act;
  logic keep_wait;
  logic act_from_wait;
  logic act_from_issue;
  logic wait_from_issue;

  assign done = grant && row == 4'd15;
  assign keep_act = act_valid && !act_kill && !done;
  assign keep_wait = wait_valid && !wait_kill;
  assign act_from_wait = !keep_act && keep_wait;
  assign act_from_issue = !keep_act && !keep_wait && iss_valid;
  assign wait_from_issue = iss_valid && (keep_act || keep_wait);

  assign take = 2'(act_valid) + 2'(wait_valid) + 2'(iss_pending) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      wait_valid <= 1'b0;
      drain_valid <= 1'b0;
      drain_taken <= 1'b0;
      row <= '0;
    end else begin
      act_valid <= keep_act || keep_wait || iss_valid;
      wait_valid <= (keep_act && keep_wait) || wait_from_issue;
      if (keep_act) begin
        row <= row + 4'(grant);
      end else begin
        row <= '0;
      end
      if (done) begin
        drain_valid <= 1'b1;
        drain_taken <= 1'b0;
      end else if (drain_kill || cpl_push) begin
        drain_valid <= 1'b0;
      end else if (last_taken) begin
        drain_taken <= 1'b1;
      end
    end
  end

  // Store fields
  always_ff @(posedge clk) begin
    if (act_from_wait) begin
      act_rob <= wait_rob;
      act_mask <= wait_mask & ~res_clear;
      act_src <= wait_src;
      act_age <= wait_age;
    end else if (act_from_issue) begin
      act_rob <= iss_rob;
      act_mask <= iss_mask & ~res_clear;
      act_src <= iss_src;
      act_age <= iss_age;
    end else begin
      act_mask <= act_mask & ~res_clear;
    end
    if (wait_from_issue) begin
      wait_rob <= iss_rob;
      wait_mask <= iss_mask & ~res_clear;
      wait_src <= iss_src;
      wait_age <= iss_age;
    end else begin
      wait_mask <= wait_mask & ~res_clear;
    end
    if (done) begin
      drain_rob <= act_rob;
      drain_mask <= act_mask & ~res_clear;
    end else begin
      drain_mask <= drain_mask & ~res_clear;
    end
  end

endmodule
