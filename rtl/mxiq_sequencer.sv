// Row sequencer: the compute, load and store engines, the result writer, the
// bank arbiter, the completion queue and the port buffers of the five data
// ports. Operations arrive from the issue queue in cycle 3, request banks in
// cycle 4 and see their read rows two cycles later. We apply the branch
// resolution bus here once and hand every unit a kill and a clear vector.

module mxiq_sequencer #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT),
  localparam int BW = $clog2(NUM_BANKS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      bist_busy,

  // Branch resolution bus
  input  logic                      res_valid,
  input  logic                      res_mispredict,
  input  logic [3:0]                res_tag,

  // Issue queue
  output logic                      seq_take_compute,
  output logic                      seq_take_load,
  output logic                      seq_take_store,
  output logic                      seq_take_illegal,
  input  logic                      iss_valid,
  input  logic [1:0]                iss_kind,
  input  logic [6:0]                iss_rob,
  input  logic [59:0]               iss_op,
  input  logic [15:0]               iss_mask,
  input  logic [PTW-1:0]            iss_dst_p,
  input  logic [PTW-1:0]            iss_srca_p,
  input  logic [PTW-1:0]            iss_srcb_p,
  input  logic                      iss_b_used,
  input  logic [5:0]                iss_age,

  // Wakeups to rename and the queue
  output logic                      wake0_valid,
  output logic [PTW-1:0]            wake0_tile,
  output logic                      wake1_valid,
  output logic [PTW-1:0]            wake1_tile,

  // Tile register file
  output logic [NUM_BANKS-1:0]      bank_ce,
  output logic [NUM_BANKS-1:0]      bank_we,
  output logic [NUM_BANKS-1:0][5:0] bank_addr,
  output logic [NUM_BANKS-1:0]      bank_wsel,
  output logic [511:0]              wr_res_data,
  output logic [511:0]              wr_ld_data,
  output logic [BW-1:0]             rd_a_bank,
  output logic                      rd_a_en,
  output logic [BW-1:0]             rd_b_bank,
  output logic                      rd_b_en,
  output logic [BW-1:0]             rd_s_bank,
  output logic                      rd_s_en,
  input  logic                      rd_a_valid,
  input  logic [511:0]              rd_a_data,
  input  logic                      rd_b_valid,
  input  logic [511:0]              rd_b_data,
  input  logic                      rd_s_valid,
  input  logic [511:0]              rd_s_data,

  // Matrix unit
  output logic                      mu_op_valid,
  input  logic                      mu_op_ready,
  output logic [59:0]               mu_op,
  output logic [511:0]              mu_opa,
  output logic [511:0]              mu_opb,
  input  logic                      mu_res_valid,
  output logic                      mu_res_ready,
  input  logic [511:0]              mu_res_data,

  // Memory pipeline
  input  logic                      ld_valid,
  output logic                      ld_ready,
  input  logic [511:0]              ld_data,
  output logic                      st_valid,
  input  logic                      st_ready,
  output logic [511:0]              st_data,
  output logic [6:0]                st_rob,

  // ROB completion
  output logic                      rob_cpl_valid,
  input  logic                      rob_cpl_ready,
  output logic [6:0]                rob_cpl_idx
);

  import mxiq_pkg::*;

  // A BIST run holds the whole unit in reset
  logic hold;

  assign hold = rst || bist_busy;

  // Resolution bus as bit vectors
  logic [15:0] res_kill;
  logic [15:0] res_clear;

  assign res_kill = (res_valid && res_mispredict) ? (16'd1 << res_tag) : 16'd0;
  assign res_clear = (res_valid && !res_mispredict) ? (16'd1 << res_tag) : 16'd0;

  // Issue bundle
  logic        iss_live;
  logic [15:0] iss_mask_now;
  logic        iss_compute;
  logic        iss_load;
  logic        iss_store;
  logic        iss_illegal;

  assign iss_live = iss_valid && !(|(iss_mask & res_kill));
  assign iss_mask_now = iss_mask & ~res_clear;
  assign iss_compute = iss_live && iss_kind == KIND_COMPUTE;
  assign iss_load = iss_live && iss_kind == KIND_LOAD;
  assign iss_store = iss_live && iss_kind == KIND_STORE;
  assign iss_illegal = iss_live && iss_kind == KIND_ILLEGAL;

  // Interconnect
  logic                 a_req;
  logic [BW-1:0]        a_bank;
  logic [5:0]           a_addr;
  logic                 b_req;
  logic [BW-1:0]        b_bank;
  logic [5:0]           b_addr;
  logic                 b_from_a;
  logic [5:0]           compute_age;
  logic                 a_grant;
  logic                 b_grant;
  logic                 s_req;
  logic [BW-1:0]        s_bank;
  logic [5:0]           s_addr;
  logic [5:0]           s_age;
  logic                 s_grant;
  logic                 r_req;
  logic [BW-1:0]        r_bank;
  logic [5:0]           r_addr;
  logic [5:0]           r_age;
  logic                 r_grant;
  logic                 l_req;
  logic [BW-1:0]        l_bank;
  logic [5:0]           l_addr;
  logic [5:0]           l_age;
  logic                 l_grant;

  logic                 operand_credit;
  logic                 pair_open;
  logic [59:0]          row_op;
  logic                 row_zero_b;
  logic                 store_credit;
  logic [6:0]           store_row_rob;
  logic                 store_row_last;
  logic                 store_last_taken;

  logic                 writer_room;
  logic                 writer_push;
  logic [PTW-1:0]       writer_dst;
  logic [6:0]           writer_rob;
  logic [15:0]          writer_mask;
  logic [5:0]           writer_age;

  logic [3:0]           cpl_push;
  logic [3:0][6:0]      cpl_rob;
  logic [3:0][15:0]     cpl_mask;
  logic [2:0]           cpl_room;

  logic                 mu_op_valid_raw;
  logic                 mu_res_ready_raw;
  logic                 ld_ready_raw;
  logic                 st_valid_raw;
  logic                 rob_cpl_valid_raw;

  // Engines
  mxiq_compute_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) u_compute (
    .clk         (clk),
    .rst         (hold),
    .res_kill    (res_kill),
    .res_clear   (res_clear),
    .iss_valid   (iss_compute),
    .iss_rob     (iss_rob),
    .iss_op      (iss_op),
    .iss_mask    (iss_mask_now),
    .iss_dst     (iss_dst_p),
    .iss_srca    (iss_srca_p),
    .iss_srcb    (iss_srcb_p),
    .iss_b_used  (iss_b_used),
    .iss_age     (iss_age),
    .iss_pending (iss_valid && iss_kind == KIND_COMPUTE),
    .take        (seq_take_compute),
    .a_req       (a_req),
    .a_bank      (a_bank),
    .a_addr      (a_addr),
    .b_req       (b_req),
    .b_bank      (b_bank),
    .b_addr      (b_addr),
    .b_from_a    (b_from_a),
    .age         (compute_age),
    .a_grant     (a_grant),
    .b_grant     (b_grant),
    .credit_ok   (operand_credit),
    .pair_open   (pair_open),
    .row_op      (row_op),
    .row_zero_b  (row_zero_b),
    .writer_room (writer_room),
    .writer_push (writer_push),
    .writer_dst  (writer_dst),
    .writer_rob  (writer_rob),
    .writer_mask (writer_mask),
    .writer_age  (writer_age)
  );

  mxiq_load_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) u_load (
    .clk         (clk),
    .rst         (hold),
    .res_kill    (res_kill),
    .res_clear   (res_clear),
    .iss_valid   (iss_load),
    .iss_rob     (iss_rob),
    .iss_mask    (iss_mask_now),
    .iss_dst     (iss_dst_p),
    .iss_age     (iss_age),
    .iss_pending (iss_valid && iss_kind == KIND_LOAD),
    .take        (seq_take_load),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready_raw),
    .ld_data     (ld_data),
    .req         (l_req),
    .bank        (l_bank),
    .addr        (l_addr),
    .age         (l_age),
    .grant       (l_grant),
    .write_data  (wr_ld_data),
    .cpl_room    (cpl_room[1]),
    .cpl_push    (cpl_push[1]),
    .cpl_rob     (cpl_rob[1]),
    .cpl_mask    (cpl_mask[1]),
    .wake_valid  (wake1_valid),
    .wake_tile   (wake1_tile)
  );

  mxiq_store_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) u_store (
    .clk         (clk),
    .rst         (hold),
    .res_kill    (res_kill),
    .res_clear   (res_clear),
    .iss_valid   (iss_store),
    .iss_rob     (iss_rob),
    .iss_mask    (iss_mask_now),
    .iss_src     (iss_srca_p),
    .iss_age     (iss_age),
    .iss_pending (iss_valid && iss_kind == KIND_STORE),
    .take        (seq_take_store),
    .req         (s_req),
    .bank        (s_bank),
    .addr        (s_addr),
    .age         (s_age),
    .grant       (s_grant),
    .credit_ok   (store_credit),
    .row_rob     (store_row_rob),
    .row_last    (store_row_last),
    .last_taken  (store_last_taken),
    .cpl_room    (cpl_room[2]),
    .cpl_push    (cpl_push[2]),
    .cpl_rob     (cpl_rob[2]),
    .cpl_mask    (cpl_mask[2])
  );

  mxiq_result_writer #(
    .NUM_BANKS(NUM_BANKS)
  ) u_writer (
    .clk          (clk),
    .rst          (hold),
    .res_kill     (res_kill),
    .res_clear    (res_clear),
    .push         (writer_push),
    .push_dst     (writer_dst),
    .push_rob     (writer_rob),
    .push_mask    (writer_mask),
    .push_age     (writer_age),
    .room         (writer_room),
    .mu_res_valid (mu_res_valid),
    .mu_res_ready (mu_res_ready_raw),
    .mu_res_data  (mu_res_data),
    .req          (r_req),
    .bank         (r_bank),
    .addr         (r_addr),
    .age          (r_age),
    .grant        (r_grant),
    .write_data   (wr_res_data),
    .cpl_room     (cpl_room[0]),
    .cpl_push     (cpl_push[0]),
    .cpl_rob      (cpl_rob[0]),
    .cpl_mask     (cpl_mask[0]),
    .wake_valid   (wake0_valid),
    .wake_tile    (wake0_tile)
  );

  // Illegal instructions complete at once
  assign cpl_push[3] = iss_illegal;
  assign cpl_rob[3] = iss_rob;
  assign cpl_mask[3] = iss_mask_now;

  // Bank arbitration
  mxiq_bank_arbiter #(
    .NUM_BANKS(NUM_BANKS)
  ) u_arbiter (
    .a_req       (a_req),
    .a_bank      (a_bank),
    .a_addr      (a_addr),
    .b_req       (b_req),
    .b_bank      (b_bank),
    .b_addr      (b_addr),
    .b_from_a    (b_from_a),
    .compute_age (compute_age),
    .a_grant     (a_grant),
    .b_grant     (b_grant),
    .s_req       (s_req),
    .s_bank      (s_bank),
    .s_addr      (s_addr),
    .s_age       (s_age),
    .s_grant     (s_grant),
    .r_req       (r_req),
    .r_bank      (r_bank),
    .r_addr      (r_addr),
    .r_age       (r_age),
    .r_grant     (r_grant),
    .l_req       (l_req),
    .l_bank      (l_bank),
    .l_addr      (l_addr),
    .l_age       (l_age),
    .l_grant     (l_grant),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wsel   (bank_wsel),
    .rd_a_bank   (rd_a_bank),
    .rd_a_en     (rd_a_en),
    .rd_b_bank   (rd_b_bank),
    .rd_b_en     (rd_b_en),
    .rd_s_bank   (rd_s_bank),
    .rd_s_en     (rd_s_en)
  );

  // Read ports
  mxiq_operand_port u_operand (
    .clk          (clk),
    .rst          (hold),
    .pair_open    (pair_open),
    .grant_op     (row_op),
    .grant_zero_b (row_zero_b),
    .credit_ok    (operand_credit),
    .rd_a_valid   (rd_a_valid),
    .rd_a_data    (rd_a_data),
    .rd_b_valid   (rd_b_valid),
    .rd_b_data    (rd_b_data),
    .mu_op_valid  (mu_op_valid_raw),
    .mu_op_ready  (mu_op_ready),
    .mu_op        (mu_op),
    .mu_opa       (mu_opa),
    .mu_opb       (mu_opb)
  );

  mxiq_store_port u_store_port (
    .clk        (clk),
    .rst        (hold),
    .grant      (s_grant),
    .grant_rob  (store_row_rob),
    .grant_last (store_row_last),
    .credit_ok  (store_credit),
    .last_taken (store_last_taken),
    .rd_valid   (rd_s_valid),
    .rd_data    (rd_s_data),
    .st_valid   (st_valid_raw),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_rob     (st_rob)
  );

  // Completions
  mxiq_completion_queue u_completion (
    .clk             (clk),
    .rst             (hold),
    .res_kill        (res_kill),
    .res_clear       (res_clear),
    .push            (cpl_push),
    .push_rob        (cpl_rob),
    .push_mask       (cpl_mask),
    .room            (cpl_room),
    .illegal_pending (iss_valid && iss_kind == KIND_ILLEGAL),
    .take_illegal    (seq_take_illegal),
    .rob_cpl_valid   (rob_cpl_valid_raw),
    .rob_cpl_ready   (rob_cpl_ready),
    .rob_cpl_idx     (rob_cpl_idx)
  );

  // Handshakes
  // The registers reset one edge after bist_busy rises, so the handshakes
  // are masked directly to keep every port closed for the whole run.
  assign mu_op_valid = mu_op_valid_raw && !bist_busy;
  assign mu_res_ready = mu_res_ready_raw && !bist_busy;
  assign ld_ready = ld_ready_raw && !bist_busy;
  assign st_valid = st_valid_raw && !bist_busy;
  assign rob_cpl_valid = rob_cpl_valid_raw && !bist_busy;

endmodule
