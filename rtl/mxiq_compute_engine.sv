// Compute engine: one active and one waiting operation, rows of A and B
// requested from the banks in step. A row pair is opened against an operand
// port credit, and row 0 also needs room in the result writer, which takes the
// operation in the same cycle. Once row 0 has been granted the operation sends
// all 16 rows even if it is squashed later; before that a squash cancels it.

module mxiq_compute_engine #(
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
  input  logic [59:0]          iss_op,
  input  logic [15:0]          iss_mask,
  input  logic [PTW-1:0]       iss_dst,
  input  logic [PTW-1:0]       iss_srca,
  input  logic [PTW-1:0]       iss_srcb,
  input  logic                 iss_b_used,
  input  logic [5:0]           iss_age,
  input  logic                 iss_pending,
  output logic                 take,

  // Bank requests
  output logic                 a_req,
  output logic [BW-1:0]        a_bank,
  output logic [5:0]           a_addr,
  output logic                 b_req,
  output logic [BW-1:0]        b_bank,
  output logic [5:0]           b_addr,
  output logic                 b_from_a,
  output logic [5:0]           age,
  input  logic                 a_grant,
  input  logic                 b_grant,

  // Operand port
  input  logic                 credit_ok,
  output logic                 pair_open,
  output logic [59:0]          row_op,
  output logic                 row_zero_b,

  // Result writer
  input  logic                 writer_room,
  output logic                 writer_push,
  output logic [PTW-1:0]       writer_dst,
  output logic [6:0]           writer_rob,
  output logic [15:0]          writer_mask,
  output logic [5:0]           writer_age
);

  // Active operation
  logic           act_valid;
  logic [6:0]     act_rob;
  logic [59:0]    act_op;
  logic [15:0]    act_mask;
  logic [PTW-1:0] act_dst;
  logic [PTW-1:0] act_srca;
  logic [PTW-1:0] act_srcb;
  logic           act_b_used;
  logic           act_same;
  logic [5:0]     act_age;
  logic [4:0]     row_a;
  logic [4:0]     row_b;

  // Waiting operation
  logic           wait_valid;
  logic [6:0]     wait_rob;
  logic [59:0]    wait_op;
  logic [15:0]    wait_mask;
  logic [PTW-1:0] wait_dst;
  logic [PTW-1:0] wait_srca;
  logic [PTW-1:0] wait_srcb;
  logic           wait_b_used;
  logic [5:0]     wait_age;

  // Row stepping
  logic       two_sided;
  logic       gone;
  logic       cancel;
  logic       level;
  logic       open_ok;
  logic [4:0] row_a_next;
  logic [4:0] row_b_next;
  logic       done;

  // B is read separately only when it is a different tile. A pair is opened
  // by the first grant at equal row counts; the lagging side then catches up
  // without a new credit.
  assign two_sided = act_b_used && !act_same;
  assign gone = row_a != '0 || row_b != '0;
  assign cancel = !gone && |(act_mask & res_kill);
  assign level = !two_sided || row_a == row_b;
  assign open_ok = credit_ok && (gone || writer_room);

  assign a_req = act_valid && !cancel && !row_a[4] && (!two_sided || row_a <= row_b) && (!level || open_ok);
  assign b_req = act_valid && !cancel && two_sided && !row_b[4] && row_b <= row_a && (!level || open_ok);
  assign a_bank = act_srca[PTW-1:2];
  assign a_addr = {act_srca[1:0], row_a[3:0]};
  assign b_bank = act_srcb[PTW-1:2];
  assign b_addr = {act_srcb[1:0], row_b[3:0]};
  assign b_from_a = act_b_used && act_same;
  assign age = act_age;

  assign pair_open = level && (a_grant || b_grant);
  assign row_op = act_op;
  assign row_zero_b = a_grant && !act_b_used;

  assign writer_push = pair_open && !gone;
  assign writer_dst = act_dst;
  assign writer_rob = act_rob;
  assign writer_mask = act_mask & ~res_clear;
  assign writer_age = act_age;

  assign row_a_next = row_a + 5'(a_grant);
  assign row_b_next = row_b + 5'(b_grant);
  assign done = act_valid && row_a_next[4] && (!two_sided || row_b_next[4]);

  // Slot movement
  logic keep_act;
  logic keep_wait;
  logic act_from_wait;
  logic act_from_issue;
  logic wait_from_issue;

  assign keep_act = act_valid && !cancel && !done;
  assign keep_wait = wait_valid && !(|(wait_mask & res_kill));
  assign act_from_wait = !keep_act && keep_wait;
  assign act_from_issue = !keep_act && !keep_wait && iss_valid;
  assign wait_from_issue = iss_valid && (keep_act || keep_wait);

  assign take = 2'(act_valid) + 2'(wait_valid) + 2'(iss_pending) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      wait_valid <= 1'b0;
      row_a <= '0;
      row_b <= '0;
    end else begin
      act_valid <= keep_act || keep_wait || iss_valid;
      wait_valid <= (keep_act && keep_wait) || wait_from_issue;
      if (keep_act) begin
        row_a <= row_a_next;
        row_b <= row_b_next;
      end else begin
        row_a <= '0;
        row_b <= '0;
      end
    end
  end

  // Operation fields
  always_ff @(posedge clk) begin
    if (act_from_wait) begin
      act_rob <= wait_rob;
      act_op <= wait_op;
      act_mask <= wait_mask & ~res_clear;
      act_dst <= wait_dst;
      act_srca <= wait_srca;
      act_srcb <= wait_srcb;
      act_b_used <= wait_b_used;
      act_same <= wait_srca == wait_srcb;
      act_age <= wait_age;
    end else if (act_from_issue) begin
      act_rob <= iss_rob;
      act_op <= iss_op;
      act_mask <= iss_mask & ~res_clear;
      act_dst <= iss_dst;
      act_srca <= iss_srca;
      act_srcb <= iss_srcb;
      act_b_used <= iss_b_used;
      act_same <= iss_srca == iss_srcb;
      act_age <= iss_age;
    end else begin
      act_mask <= act_mask & ~res_clear;
    end
    if (wait_from_issue) begin
      wait_rob <= iss_rob;
      wait_op <= iss_op;
      wait_mask <= iss_mask & ~res_clear;
      wait_dst <= iss_dst;
      wait_srca <= iss_srca;
      wait_srcb <= iss_srcb;
      wait_b_used <= iss_b_used;
      wait_age <= iss_age;
    end else begin
      wait_mask <= wait_mask & ~res_clear;
    end
  end

endmodule
