// Matrix issue queue and tile register file
module mxiq #(
  parameter int NUM_BANKS = 8
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Dispatch
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [95:0]  disp_data,

  // Branch resolution
  input  logic         br_valid,
  output logic         br_ready,
  input  logic [3:0]   br_tag,
  input  logic         br_mispredict,

  // Commit and completion
  input  logic         rob_cmt_valid,
  output logic         rob_cmt_ready,
  input  logic [6:0]   rob_cmt_idx,
  output logic         rob_cpl_valid,
  input  logic         rob_cpl_ready,
  output logic [6:0]   rob_cpl_idx,

  // Matrix unit
  output logic         mu_op_valid,
  input  logic         mu_op_ready,
  output logic [59:0]  mu_op,
  output logic [511:0] mu_opa,
  output logic [511:0] mu_opb,
  input  logic         mu_res_valid,
  output logic         mu_res_ready,
  input  logic [511:0] mu_res_data,

  // Memory pipeline
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  output logic [6:0]   st_rob,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NUM_GROUPS = 3;
  localparam int NUM_MACROS = 2 * NUM_BANKS + 2;
  localparam int PTW = $clog2(4 * NUM_BANKS);
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // Resets and clocks
  logic rst_n_core;
  logic rst_core;
  logic apb_clk;
  logic rst_n_apb;
  logic rst_apb;

  // Unit outputs before the reset gate
  logic disp_ready_unit;
  logic br_ready_unit;
  logic rob_cmt_ready_unit;
  logic rob_cpl_valid_unit;
  logic mu_op_valid_unit;
  logic mu_res_ready_unit;
  logic ld_ready_unit;
  logic st_valid_unit;
  logic apb_pready_unit;
  logic apb_pslverr_unit;
  logic core_port_enable;

  // Resolution bus
  logic res_valid;
  logic res_mispredict;
  logic [3:0] res_tag;

  // Rename to issue queue
  logic ren_valid;
  logic [1:0] ren_kind;
  logic [6:0] ren_rob;
  logic [59:0] ren_op;
  logic [15:0] ren_mask;
  logic ren_b_used;
  logic [PTW-1:0] ren_dst_p;
  logic [PTW-1:0] ren_srca_p;
  logic [PTW-1:0] ren_srcb_p;
  logic ren_srca_ready;
  logic ren_srcb_ready;

  // Issue queue to sequencer
  logic seq_take_compute;
  logic seq_take_load;
  logic seq_take_store;
  logic seq_take_illegal;
  logic iss_valid;
  logic [1:0] iss_kind;
  logic [6:0] iss_rob;
  logic [59:0] iss_op;
  logic [15:0] iss_mask;
  logic [PTW-1:0] iss_dst_p;
  logic [PTW-1:0] iss_srca_p;
  logic [PTW-1:0] iss_srcb_p;
  logic iss_b_used;
  logic [5:0] iss_age;

  // Sequencer to rename
  logic wake0_valid;
  logic [PTW-1:0] wake0_tile;
  logic wake1_valid;
  logic [PTW-1:0] wake1_tile;

  // Sequencer to tile register file
  logic [NUM_BANKS-1:0] bank_ce;
  logic [NUM_BANKS-1:0] bank_we;
  logic [NUM_BANKS-1:0][5:0] bank_addr;
  logic [NUM_BANKS-1:0] bank_wsel;
  logic [511:0] wr_res_data;
  logic [511:0] wr_ld_data;
  logic [BANK_BITS-1:0] rd_a_bank;
  logic rd_a_en;
  logic [BANK_BITS-1:0] rd_b_bank;
  logic rd_b_en;
  logic [BANK_BITS-1:0] rd_s_bank;
  logic rd_s_en;
  logic rd_a_valid;
  logic [511:0] rd_a_data;
  logic rd_b_valid;
  logic [511:0] rd_b_data;
  logic rd_s_valid;
  logic [511:0] rd_s_data;

  // BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [NUM_MACROS-1:0] bist_fail_map;
  logic [15:0] bist_cycles;
  logic bist_active;
  logic [NUM_GROUPS-1:0] bist_group;
  logic bist_ce;
  logic bist_we;
  logic [5:0] bist_addr;
  logic bist_wbit;
  logic bist_cmp;
  logic bist_ebit;
  logic bist_clear;
  logic [2*NUM_BANKS-1:0] bank_fail;
  logic [1:0] payload_fail;

  // Register crossing
  logic req;
  logic [1:0] req_sel;
  logic req_write;
  logic req_start;
  logic ack;
  logic [31:0] ack_data;

  // Scan is stitched in layout, the protection bits carry no meaning and commits follow the rename log's order
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  logic [2:0] pprot_unused;
  logic [6:0] cmt_idx_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign pprot_unused = apb_pprot;
  assign cmt_idx_unused = rob_cmt_idx;
  assign scan_out = 16'd0;

  // Core reset
  mxiq_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core),
    .rst       (rst_core)
  );

  // APB clock and reset
  // In scan shift the APB flops move onto clk, so one clock shifts every chain.
  mxiq_clock_mux u_clk_mux (
    .clk       (clk),
    .pclk      (pclk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  mxiq_reset_sync u_rst_apb (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n_apb),
    .rst       (rst_apb)
  );

  // Rename
  mxiq_rename #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rename (
    .clk            (clk),
    .rst            (rst_core),
    .bist_busy      (bist_busy),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready_unit),
    .disp_data      (disp_data),
    .br_valid       (br_valid),
    .br_ready       (br_ready_unit),
    .br_tag         (br_tag),
    .br_mispredict  (br_mispredict),
    .res_valid      (res_valid),
    .res_mispredict (res_mispredict),
    .res_tag        (res_tag),
    .rob_cmt_valid  (rob_cmt_valid),
    .rob_cmt_ready  (rob_cmt_ready_unit),
    .wake0_valid    (wake0_valid),
    .wake0_tile     (wake0_tile),
    .wake1_valid    (wake1_valid),
    .wake1_tile     (wake1_tile),
    .ren_valid      (ren_valid),
    .ren_kind       (ren_kind),
    .ren_rob        (ren_rob),
    .ren_op         (ren_op),
    .ren_mask       (ren_mask),
    .ren_b_used     (ren_b_used),
    .ren_dst_p      (ren_dst_p),
    .ren_srca_p     (ren_srca_p),
    .ren_srcb_p     (ren_srcb_p),
    .ren_srca_ready (ren_srca_ready),
    .ren_srcb_ready (ren_srcb_ready)
  );

  // Issue queue
  mxiq_issue_queue #(
    .NUM_BANKS  (NUM_BANKS),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_iq (
    .clk              (clk),
    .rst              (rst_core),
    .bist_busy        (bist_busy),
    .ren_valid        (ren_valid),
    .ren_kind         (ren_kind),
    .ren_rob          (ren_rob),
    .ren_op           (ren_op),
    .ren_mask         (ren_mask),
    .ren_b_used       (ren_b_used),
    .ren_dst_p        (ren_dst_p),
    .ren_srca_p       (ren_srca_p),
    .ren_srcb_p       (ren_srcb_p),
    .ren_srca_ready   (ren_srca_ready),
    .ren_srcb_ready   (ren_srcb_ready),
    .res_valid        (res_valid),
    .res_mispredict   (res_mispredict),
    .res_tag          (res_tag),
    .wake0_valid      (wake0_valid),
    .wake0_tile       (wake0_tile),
    .wake1_valid      (wake1_valid),
    .wake1_tile       (wake1_tile),
    .seq_take_compute (seq_take_compute),
    .seq_take_load    (seq_take_load),
    .seq_take_store   (seq_take_store),
    .seq_take_illegal (seq_take_illegal),
    .iss_valid        (iss_valid),
    .iss_kind         (iss_kind),
    .iss_rob          (iss_rob),
    .iss_op           (iss_op),
    .iss_mask         (iss_mask),
    .iss_dst_p        (iss_dst_p),
    .iss_srca_p       (iss_srca_p),
    .iss_srcb_p       (iss_srcb_p),
    .iss_b_used       (iss_b_used),
    .iss_age          (iss_age),
    .bist_active      (bist_active),
    .bist_group       (bist_group),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wbit        (bist_wbit),
    .bist_cmp         (bist_cmp),
    .bist_ebit        (bist_ebit),
    .bist_clear       (bist_clear),
    .bist_fail        (payload_fail)
  );

  // Row sequencer
  mxiq_sequencer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_seq (
    .clk              (clk),
    .rst              (rst_core),
    .bist_busy        (bist_busy),
    .res_valid        (res_valid),
    .res_mispredict   (res_mispredict),
    .res_tag          (res_tag),
    .seq_take_compute (seq_take_compute),
    .seq_take_load    (seq_take_load),
    .seq_take_store   (seq_take_store),
    .seq_take_illegal (seq_take_illegal),
    .iss_valid        (iss_valid),
    .iss_kind         (iss_kind),
    .iss_rob          (iss_rob),
    .iss_op           (iss_op),
    .iss_mask         (iss_mask),
    .iss_dst_p        (iss_dst_p),
    .iss_srca_p       (iss_srca_p),
    .iss_srcb_p       (iss_srcb_p),
    .iss_b_used       (iss_b_used),
    .iss_age          (iss_age),
    .wake0_valid      (wake0_valid),
    .wake0_tile       (wake0_tile),
    .wake1_valid      (wake1_valid),
    .wake1_tile       (wake1_tile),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wsel        (bank_wsel),
    .wr_res_data      (wr_res_data),
    .wr_ld_data       (wr_ld_data),
    .rd_a_bank        (rd_a_bank),
    .rd_a_en          (rd_a_en),
    .rd_b_bank        (rd_b_bank),
    .rd_b_en          (rd_b_en),
    .rd_s_bank        (rd_s_bank),
    .rd_s_en          (rd_s_en),
    .rd_a_valid       (rd_a_valid),
    .rd_a_data        (rd_a_data),
    .rd_b_valid       (rd_b_valid),
    .rd_b_data        (rd_b_data),
    .rd_s_valid       (rd_s_valid),
    .rd_s_data        (rd_s_data),
    .rob_cpl_valid    (rob_cpl_valid_unit),
    .rob_cpl_ready    (rob_cpl_ready),
    .rob_cpl_idx      (rob_cpl_idx),
    .mu_op_valid      (mu_op_valid_unit),
    .mu_op_ready      (mu_op_ready),
    .mu_op            (mu_op),
    .mu_opa           (mu_opa),
    .mu_opb           (mu_opb),
    .mu_res_valid     (mu_res_valid),
    .mu_res_ready     (mu_res_ready_unit),
    .mu_res_data      (mu_res_data),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready_unit),
    .ld_data          (ld_data),
    .st_valid         (st_valid_unit),
    .st_ready         (st_ready),
    .st_data          (st_data),
    .st_rob           (st_rob)
  );

  // Tile register file
  mxiq_trf #(
    .NUM_BANKS  (NUM_BANKS),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_trf (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wsel   (bank_wsel),
    .wr_res_data (wr_res_data),
    .wr_ld_data  (wr_ld_data),
    .rd_a_bank   (rd_a_bank),
    .rd_a_en     (rd_a_en),
    .rd_b_bank   (rd_b_bank),
    .rd_b_en     (rd_b_en),
    .rd_s_bank   (rd_s_bank),
    .rd_s_en     (rd_s_en),
    .rd_a_valid  (rd_a_valid),
    .rd_a_data   (rd_a_data),
    .rd_b_valid  (rd_b_valid),
    .rd_b_data   (rd_b_data),
    .rd_s_valid  (rd_s_valid),
    .rd_s_data   (rd_s_data),
    .bist_active (bist_active),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .fail        (bank_fail)
  );

  // APB completer
  mxiq_apb #(
    .NUM_BANKS (NUM_BANKS)
  ) u_apb (
    .clk        (apb_clk),
    .rst        (rst_apb),
    .test_mode  (test_mode),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready_unit),
    .pslverr    (apb_pslverr_unit),
    .req        (req),
    .req_sel    (req_sel),
    .req_write  (req_write),
    .req_start  (req_start),
    .ack        (ack),
    .ack_data   (ack_data),
    .core_rst_n (rst_n_core),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass)
  );

  // Core registers
  mxiq_core_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_core_regs (
    .clk           (clk),
    .rst           (rst_core),
    .req           (req),
    .req_sel       (req_sel),
    .req_write     (req_write),
    .req_start     (req_start),
    .ack           (ack),
    .ack_data      (ack_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_fail_map (bist_fail_map),
    .bist_cycles   (bist_cycles)
  );

  // Memory test
  mxiq_bist #(
    .NUM_BANKS  (NUM_BANKS),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_bist (
    .clk         (clk),
    .rst         (rst_core),
    .start       (bist_start),
    .bist_active (bist_active),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .fail        ({payload_fail, bank_fail}),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail_map    (bist_fail_map),
    .cycles      (bist_cycles)
  );

  // Port gating
  // Valids and readies fall with the reset itself, not at the next clock edge, so no transfer completes while a
  // domain is in reset. A BIST run holds the tile ports the same way.
  assign core_port_enable = rst_n_core & ~bist_busy;

  assign disp_ready = disp_ready_unit & core_port_enable;
  assign br_ready = br_ready_unit & core_port_enable;
  assign rob_cmt_ready = rob_cmt_ready_unit & core_port_enable;
  assign rob_cpl_valid = rob_cpl_valid_unit & core_port_enable;
  assign mu_op_valid = mu_op_valid_unit & core_port_enable;
  assign mu_res_ready = mu_res_ready_unit & core_port_enable;
  assign ld_ready = ld_ready_unit & core_port_enable;
  assign st_valid = st_valid_unit & core_port_enable;
  assign apb_pready = apb_pready_unit & rst_n_apb;
  assign apb_pslverr = apb_pslverr_unit & rst_n_apb;

endmodule
