// Self-checking top-level testbench of mxiq

`timescale 1ns/1ps

module mxiq_tb #(
  parameter int NUM_BANKS = 8
);
  import mxiq_tb_pkg::*;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [95:0]  disp_data = '0;
  logic         br_valid = 1'b0;
  logic         br_ready;
  logic [3:0]   br_tag = '0;
  logic         br_mispredict = 1'b0;
  logic         rob_cmt_valid = 1'b0;
  logic         rob_cmt_ready;
  logic [6:0]   rob_cmt_idx = '0;
  logic         rob_cpl_valid;
  logic         rob_cpl_ready = 1'b0;
  logic [6:0]   rob_cpl_idx;
  logic         mu_op_valid;
  logic         mu_op_ready = 1'b0;
  logic [59:0]  mu_op;
  logic [511:0] mu_opa;
  logic [511:0] mu_opb;
  logic         mu_res_valid = 1'b0;
  logic         mu_res_ready;
  logic [511:0] mu_res_data = '0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [511:0] ld_data = '0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [511:0] st_data;
  logic [6:0]   st_rob;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Builds at another bank count define BENCH_BANK_PARAMETER and set NUM_BANKS. Sign-off builds the bench as it
  // stands, with the design at its own default.
`ifdef BENCH_BANK_PARAMETER
  mxiq #(.NUM_BANKS(NUM_BANKS)) dut (.*);
`else
  mxiq dut (.*);
`endif

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h00C;
  localparam logic [11:0] REG_FAIL = 12'h010;
  localparam logic [11:0] REG_CYCLES = 12'h014;

  // Ports with a bench-side handshake gate
  localparam int P_DISP = 0;
  localparam int P_BR = 1;
  localparam int P_CMT = 2;
  localparam int P_CPL = 3;
  localparam int P_MUOP = 4;
  localparam int P_MURES = 5;
  localparam int P_LD = 6;
  localparam int P_ST = 7;
  localparam int PORTS = 8;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.111;
  real half_ns = 0.5555;
  real pclk_half_ns = 5.0;
  longint cycle = 0;
  longint max_cycles = 120000;
  int errors = 0;
  bit trace = 1'b0;
  int num_banks = 8;
  int phys_tiles = 32;

  int gap_pct [PORTS];
  longint stall_until [PORTS];
  bit hold_low [PORTS];
  int mu_latency_min = 4;
  int mu_latency_max = 4;

  // Generator settings (mode 0 none, 1 random, 2 sustained kernel)
  int gen_mode = 0;
  int weight_load = 30;
  int weight_compute = 35;
  int weight_store = 25;
  int weight_illegal = 10;
  int branch_alloc_pct = 0;
  int branch_resolve_pct = 0;
  int mispredict_pct = 0;
  int max_live_tags = 4;
  bit drain_branches = 1'b0;
  int kernel_step = 0;
  int dispatched_count = 0;
  int completed_count = 0;
  int committed_count = 0;
  int squashed_count = 0;
  int mispredict_count = 0;

  // Reference model state
  instr prog [$];
  instr compute_q [$];
  instr load_q [$];
  instr store_q [$];
  instr disp_q [$];
  instr by_seq [int];
  instr rob_owner [128];
  bit rob_busy [128];
  bit rob_held [128];
  int rob_next = 0;
  row_t arch_rows [8][16];
  bit arch_known [8];
  int arch_writer [8];
  instr pending;
  int seq_next = 1;

  // Branch unit
  typedef struct {
    int tag;
    bit mispredict;
    longint at;
  } resolution_t;

  bit tag_live [16];
  longint tag_order [16];
  longint tag_count = 0;
  longint tag_free_cycle [16];
  resolution_t br_q [$];
  bit br_presented = 1'b0;
  int br_cur_tag = 0;
  bit br_cur_mis = 1'b0;
  longint last_resolution_cycle = -1;
  int last_resolution_tag = -1;
  bit last_resolution_mis = 1'b0;

  // ROB commit
  bit cmt_presented = 1'b0;
  instr cmt_cur;

  // Matrix unit model
  typedef struct {
    row_t data;
    instr owner;
    longint ready_cycle;
    int row;
  } result_t;

  result_t res_q [$];
  bit res_presented = 1'b0;
  int mu_rows = 0;
  longint mu_last_ready = 0;

  // Memory pipeline model
  bit ld_presented = 1'b0;

  // Reset and BIST tracking
  int reset_edges = 0;
  int release_edges = 0;
  bit model_reset_done = 1'b0;
  bit bist_window = 1'b0;
  bit bist_hold = 1'b0;
  longint bist_rise = -1;
  bit apb_started = 1'b0;

  // Core resets short enough to begin and end between two samples, and the clk edges since the last release
  bit core_reset_fell = 1'b0;
  bit reset_quiet_due = 1'b0;
  longint clk_rises = 0;
  longint rises_at_release = 0;
  realtime clk_rise_time = 0.0;

  // pclk edges, to place the end of an APB access against a core reset
  longint pclk_edges = 0;
  longint apb_access_edge = 0;
  longint apb_end_edge = 0;

  // Previous sample for stability checks
  bit prev_ok = 1'b0;
  logic prev_mu_op_valid;
  logic prev_mu_op_ready;
  logic [59:0] prev_mu_op;
  logic [511:0] prev_mu_opa;
  logic [511:0] prev_mu_opb;
  logic prev_st_valid;
  logic prev_st_ready;
  logic [511:0] prev_st_data;
  logic [6:0] prev_st_rob;
  logic prev_cpl_valid;
  logic prev_cpl_ready;
  logic [6:0] prev_cpl_idx;

  // Rows that a read port can hold between the bank grant and the pin
  localparam int READ_CREDITS = 4;
  longint op_rows_total = 0;
  longint st_rows_total = 0;

  // A row granted in cycle g shows at the pin in g + READ_LATENCY, later only by the cycles the port is held
  localparam int READ_LATENCY = 3;
  longint op_backpressure = 0;
  longint st_backpressure = 0;

  // Progress and throughput
  longint last_progress = 0;
  longint stall_limit = 3000;
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint count_op = 0;
  longint count_res = 0;
  longint count_ld = 0;
  longint count_st = 0;
  longint operand_stalls = 0;

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    end
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [511:0] garbage_row();
    return random_row();
  endfunction

  function automatic bit open_port(int port, longint at);
    if (hold_low[port] || at < stall_until[port]) begin
      return 1'b0;
    end
    if (gap_pct[port] == 0) begin
      return 1'b1;
    end
    return $urandom_range(99) >= gap_pct[port];
  endfunction

  // Branch unit helpers

  function automatic logic [15:0] live_mask();
    logic [15:0] mask;
    mask = '0;
    for (int t = 0; t < 16; t++) begin
      mask[t] = tag_live[t];
    end
    return mask;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    for (int t = 0; t < 16; t++) begin
      count += int'(tag_live[t]);
    end
    return count;
  endfunction

  function automatic void allocate_tag(int t);
    if (tag_live[t]) begin
      fail($sformatf("bench allocated live tag %0d", t));
    end
    tag_live[t] = 1'b1;
    tag_count++;
    tag_order[t] = tag_count;
  endfunction

  function automatic int free_tag(bit prefer_recent);
    int choices [$];
    for (int t = 0; t < 16; t++) begin
      if (!tag_live[t]) begin
        choices.push_back(t);
        if (prefer_recent && tag_free_cycle[t] == cycle) begin
          return t;
        end
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // ROB index allocation, round robin so that an index is not reused soon after a squash. The index of a squashed
  // store stays held until the store can send no more rows, because its late rows are told apart only by st_rob.
  function automatic logic [6:0] allocate_rob();
    for (int n = 0; n < 128; n++) begin
      int index;
      index = (rob_next + n) % 128;
      if (!rob_busy[index] && !rob_held[index]) begin
        rob_busy[index] = 1'b1;
        rob_next = (index + 1) % 128;
        return 7'(index);
      end
    end
    fail("bench ran out of ROB indices");
    return '0;
  endfunction

  // Instruction construction

  function automatic instr make(logic [1:0] kind, int dst, int src_a, int src_b, bit b_used);
    instr i;
    i = new(seq_next);
    seq_next++;
    i.kind = kind;
    i.dst = 3'(dst);
    i.src_a = 3'(src_a);
    i.src_b = 3'(src_b);
    i.b_used = b_used;
    i.spare = 1'($urandom);
    return i;
  endfunction

  function automatic int pick_known();
    int choices [$];
    for (int t = 0; t < 8; t++) begin
      if (arch_known[t]) begin
        choices.push_back(t);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic instr generate_random();
    instr i;
    int total;
    int pick;
    int a;
    logic [1:0] kind;

    total = weight_load + weight_compute + weight_store + weight_illegal;
    pick = $urandom_range(total - 1);
    if (pick < weight_load) begin
      kind = LOAD;
    end else if (pick < weight_load + weight_compute) begin
      kind = COMPUTE;
    end else if (pick < weight_load + weight_compute + weight_store) begin
      kind = STORE;
    end else begin
      kind = ILLEGAL;
    end
    a = pick_known();
    if (a < 0 && (kind == COMPUTE || kind == STORE)) begin
      kind = LOAD;
    end

    // Unused fields stay random, since the block must ignore them
    i = make(kind, $urandom_range(7), $urandom_range(7), $urandom_range(7), 1'($urandom));
    if (kind == COMPUTE || kind == STORE) begin
      i.src_a = 3'(a);
    end
    if (kind == COMPUTE) begin
      i.b_used = $urandom_range(9) < 7;
      if ($urandom_range(4) == 0) begin
        i.src_b = i.src_a;
      end else begin
        i.src_b = 3'(pick_known());
      end
    end
    return i;
  endfunction

  // Sustained kernel: prologue t7, t0, t1, t3, t4, then C(k), L(k), S(k)
  function automatic instr generate_kernel();
    int prologue [5] = '{7, 0, 1, 3, 4};
    int k;
    instr i;
    if (kernel_step < 5) begin
      i = make(LOAD, prologue[kernel_step], 0, 0, 1'b0);
    end else begin
      k = (kernel_step - 5) / 3;
      case ((kernel_step - 5) % 3)
        0: i = make(COMPUTE, 2 + k % 3, k % 2, 7, 1'b1);
        1: i = make(LOAD, k % 2, 0, 0, 1'b0);
        default: i = make(STORE, 0, 2 + (k + 1) % 3, 0, 1'b0);
      endcase
    end
    kernel_step++;
    return i;
  endfunction

  // Model reset, on a core reset or at a BIST start

  function automatic void reset_model();
    prog.delete();
    compute_q.delete();
    load_q.delete();
    store_q.delete();
    disp_q.delete();
    res_q.delete();
    br_q.delete();
    pending = null;
    cmt_presented = 1'b0;
    br_presented = 1'b0;
    res_presented = 1'b0;
    ld_presented = 1'b0;
    mu_rows = 0;
    for (int n = 0; n < 128; n++) begin
      rob_busy[n] = 1'b0;
      rob_held[n] = 1'b0;
      rob_owner[n] = null;
    end
    for (int t = 0; t < 16; t++) begin
      tag_live[t] = 1'b0;
    end
    for (int t = 0; t < 8; t++) begin
      arch_known[t] = 1'b0;
    end
    by_seq.delete();
    kernel_step = 0;
    model_reset_done = 1'b1;
  endfunction

  // Dispatch into the model

  function automatic void model_dispatch();
    instr i;

    i = pending;
    if (i == null) begin
      fail("dispatch taken with no word presented");
      return;
    end
    if (disp_data !== i.word()) begin
      fail("bench drove a dispatch word that differs from its model");
    end

    for (int t = 0; t < 16; t++) begin
      if (i.mask[t] && !tag_live[t]) begin
        fail($sformatf("bench dispatched resolved tag %0d", t));
      end
    end

    i.dispatched = 1'b1;
    i.dispatch_cycle = cycle;
    i.live_mask = i.mask;
    by_seq[i.seq] = i;
    rob_owner[i.rob] = i;

    // Expected values in program order
    case (i.kind)
      COMPUTE: begin
        i.a_known = arch_known[i.src_a];
        i.b_known = i.b_used ? arch_known[i.src_b] : 1'b1;
        for (int r = 0; r < 16; r++) begin
          i.a_rows[r] = arch_rows[i.src_a][r];
          i.b_rows[r] = i.b_used ? arch_rows[i.src_b][r] : '0;
          i.out_rows[r] = result_row(i.a_rows[r], i.b_rows[r], i.op, r);
        end
        i.out_known = i.a_known && i.b_known;
        compute_q.push_back(i);
      end
      LOAD: begin
        for (int r = 0; r < 16; r++) begin
          i.out_rows[r] = random_row();
        end
        i.out_known = 1'b1;
        load_q.push_back(i);
      end
      STORE: begin
        for (int r = 0; r < 16; r++) begin
          i.out_rows[r] = arch_rows[i.src_a][r];
        end
        i.out_known = arch_known[i.src_a];
        store_q.push_back(i);
      end
      default: ;
    endcase
    i.a_writer = arch_writer[i.src_a];
    i.b_writer = arch_writer[i.src_b];
    if (i.writes_tile()) begin
      for (int r = 0; r < 16; r++) begin
        i.old_rows[r] = arch_rows[i.dst][r];
        arch_rows[i.dst][r] = i.out_rows[r];
      end
      i.old_known = arch_known[i.dst];
      i.old_writer = arch_writer[i.dst];
      arch_known[i.dst] = i.out_known;
      arch_writer[i.dst] = i.seq;
    end
    prog.push_back(i);
    pending = null;
    dispatched_count++;
    if (trace) begin
      $display("trace %0d: dispatch %s dst t%0d a t%0d (#%0d) b t%0d (#%0d) b_used %b mask %h", cycle, i.name(), i.dst,
               i.src_a, i.a_writer, i.src_b, i.b_writer, i.b_used, i.mask);
    end
  endfunction

  // Branch resolution in the model

  function automatic void model_resolve(int t, bit mispredict);
    int first;
    instr keep [$];

    if (!tag_live[t]) begin
      fail($sformatf("bench resolved tag %0d that is not live", t));
      return;
    end
    last_resolution_cycle = cycle;
    last_resolution_tag = t;
    last_resolution_mis = mispredict;

    if (!mispredict) begin
      foreach (prog[n]) begin
        prog[n].live_mask[t] = 1'b0;
      end
      if (pending != null) begin
        pending.mask[t] = 1'b0;
      end
      tag_live[t] = 1'b0;
      tag_free_cycle[t] = cycle;
      return;
    end

    // Squash: the carriers of t are the youngest instructions
    mispredict_count++;
    first = -1;
    for (int n = 0; n < prog.size(); n++) begin
      if (prog[n].live_mask[t]) begin
        first = n;
        break;
      end
    end
    if (first >= 0) begin
      for (int n = first; n < prog.size(); n++) begin
        if (!prog[n].live_mask[t]) begin
          fail("bench squash set is not the youngest instructions");
        end
      end
      for (int n = prog.size() - 1; n >= first; n--) begin
        instr i;
        i = prog[n];
        if (i.writes_tile()) begin
          for (int r = 0; r < 16; r++) begin
            arch_rows[i.dst][r] = i.old_rows[r];
          end
          arch_known[i.dst] = i.old_known;
          arch_writer[i.dst] = i.old_writer;
        end
        i.squashed = 1'b1;
        i.squash_cycle = cycle;
        i.rows_at_squash = i.kind == COMPUTE ? int'(op_rows_total) : int'(st_rows_total);
        i.backpressure_at_squash = i.kind == COMPUTE ? op_backpressure : st_backpressure;
        if (i.kind == STORE && i.rows_sent < 16) begin
          rob_held[i.rob] = 1'b1;
        end
        if (trace) begin
          $display("trace %0d: squash %s", cycle, i.name());
        end
        rob_busy[i.rob] = 1'b0;
        squashed_count++;
      end
      while (prog.size() > first) begin
        void'(prog.pop_back());
      end
    end

    // Loads: no row of a squashed load is presented from the next cycle
    foreach (load_q[n]) begin
      if (!load_q[n].squashed) begin
        keep.push_back(load_q[n]);
      end else if (n == 0) begin
        ld_presented = 1'b0;
      end
    end
    load_q = keep;

    // A waiting word that carries t is withdrawn
    if (pending != null && pending.mask[t]) begin
      rob_busy[pending.rob] = 1'b0;
      pending = null;
    end

    // Tags of younger branches die with t
    for (int u = 0; u < 16; u++) begin
      if (tag_live[u] && u != t && tag_order[u] > tag_order[t]) begin
        tag_live[u] = 1'b0;
        tag_free_cycle[u] = cycle;
      end
    end
    tag_live[t] = 1'b0;
    tag_free_cycle[t] = cycle;
  endfunction

  // Which instruction's data a wrong row is, to tell a stale read from a squash leak
  function automatic string whose_row(row_t value);
    foreach (by_seq[n]) begin
      instr other;
      other = by_seq[n];
      for (int r = 0; r < 16; r++) begin
        if ((other.writes_tile() || other.kind == STORE) && other.out_rows[r] === value) begin
          string state;
          state = "";
          if (other.squashed) begin
            state = ", squashed";
          end
          return $sformatf(" (it is row %0d of %s%s)", r, other.name(), state);
        end
      end
    end
    return " (it matches no row in the model)";
  endfunction

  // Port checks for one transfer each

  function automatic void check_completion();
    instr i;
    i = rob_owner[rob_cpl_idx];
    if (i == null) begin
      fail($sformatf("completion of ROB index %0d, which no instruction holds", rob_cpl_idx));
      return;
    end
    if (i.squashed && i.squash_cycle < cycle) begin
      fail($sformatf("completion of squashed %s (squashed at cycle %0d)", i.name(), i.squash_cycle));
      return;
    end
    if (i.completed) begin
      fail($sformatf("second completion of %s", i.name()));
      return;
    end
    if (i.committed) begin
      fail($sformatf("completion of committed %s", i.name()));
      return;
    end
    case (i.kind)
      COMPUTE: if (i.rows_back < 16 || i.done_cycle >= cycle) begin
        fail($sformatf("%s completed with %0d of 16 result rows taken", i.name(), i.rows_back));
      end
      LOAD: if (i.rows_back < 16 || i.done_cycle >= cycle) begin
        fail($sformatf("%s completed with %0d of 16 load rows taken", i.name(), i.rows_back));
      end
      STORE: if (i.rows_sent < 16 || i.done_cycle >= cycle) begin
        fail($sformatf("%s completed with %0d of 16 store rows taken", i.name(), i.rows_sent));
      end
      default: begin
        if (i.dispatch_cycle >= cycle) begin
          fail($sformatf("%s completed in its dispatch cycle", i.name()));
        end
        check_illegal_order(i);
      end
    endcase
    i.completed = 1'b1;
    completed_count++;
    if (trace) begin
      $display("trace %0d: complete %s", cycle, i.name());
    end
  endfunction

  function automatic void check_commit();
    instr head;
    if (!cmt_presented || prog.size() == 0 || prog[0] != cmt_cur) begin
      fail("bench commit does not match the oldest instruction");
      cmt_presented = 1'b0;
      return;
    end
    head = prog[0];
    if (rob_cmt_idx != head.rob || !head.completed || head.live_mask != 0) begin
      fail("bench committed an instruction that may not commit");
    end
    head.committed = 1'b1;
    rob_busy[head.rob] = 1'b0;
    void'(prog.pop_front());
    cmt_presented = 1'b0;
    committed_count++;
  endfunction

  function automatic void check_operand_row();
    instr i;
    int seq;
    int r;
    result_t entry;
    int latency;
    longint latest;

    seq = int'(mu_op[59:28]);
    if (!by_seq.exists(seq)) begin
      fail($sformatf("operand row with unknown operation word %h", mu_op));
      return;
    end
    i = by_seq[seq];
    if (i.kind != COMPUTE || mu_op != i.op) begin
      fail($sformatf("operand row carries the word of %s", i.name()));
      return;
    end

    // Computes in dispatch order, each whole or, when squashed, possibly not at all
    while (compute_q.size() > 0 && compute_q[0] != i) begin
      instr head;
      head = compute_q[0];
      if (!head.squashed) begin
        fail($sformatf("operand row of %s while %s is owed first", i.name(), head.name()));
        return;
      end
      if (head.rows_sent != 0) begin
        fail($sformatf("squashed %s sent %0d of 16 rows", head.name(), head.rows_sent));
      end
      head.closed = 1'b1;
      void'(compute_q.pop_front());
    end
    if (compute_q.size() == 0) begin
      fail($sformatf("operand row of %s, which is not owed any row", i.name()));
      return;
    end
    if (i.squashed && i.rows_sent == 0 && i.dispatch_cycle >= i.squash_cycle - 1) begin
      fail($sformatf("%s issued although squashed at cycle %0d", i.name(), i.squash_cycle));
    end

    // A squashed compute goes out only if its row 0 held a credit at the squash, so at most three rows can
    // pass the pin between the squash and its row 0
    if (i.squashed && i.rows_sent == 0 && op_rows_total - i.rows_at_squash >= READ_CREDITS) begin
      fail($sformatf("%s sent row 0 after %0d other rows passed since its squash at cycle %0d", i.name(),
                     op_rows_total - i.rows_at_squash, i.squash_cycle));
    end
    // Its row 0 must also have been read by the squash cycle. Sources in one bank are read a cycle apart.
    latest = i.squash_cycle + READ_LATENCY + int'(i.b_used && i.src_a != i.src_b) +
             (op_backpressure - i.backpressure_at_squash);
    if (i.squashed && i.rows_sent == 0 && cycle > latest) begin
      fail($sformatf("%s sent row 0 in cycle %0d, too late for a read before its squash in cycle %0d", i.name(), cycle,
                     i.squash_cycle));
    end
    op_rows_total++;

    r = i.rows_sent;
    if (i.a_known && mu_opa !== i.a_rows[r]) begin
      fail($sformatf("%s row %0d: mu_opa differs from the model, t%0d written by #%0d%s", i.name(), r, i.src_a,
                     i.a_writer, whose_row(mu_opa)));
    end
    if (i.b_known && mu_opb !== i.b_rows[r]) begin
      fail($sformatf("%s row %0d: mu_opb differs from the model%s, t%0d written by #%0d%s", i.name(), r,
                     i.b_used ? "" : " (source B unused, zero expected)", i.src_b, i.b_writer, whose_row(mu_opb)));
    end
    i.rows_sent++;
    if (i.rows_sent == 16) begin
      i.closed = 1'b1;
      void'(compute_q.pop_front());
    end

    // Matrix unit: row r of the result comes back after its latency
    latency = $urandom_range(mu_latency_max, mu_latency_min);
    entry.data = result_row(mu_opa, mu_opb, mu_op, mu_rows % 16);
    entry.owner = i;
    entry.row = mu_rows % 16;
    entry.ready_cycle = cycle + latency;
    if (entry.ready_cycle < mu_last_ready) begin
      entry.ready_cycle = mu_last_ready;
    end
    mu_last_ready = entry.ready_cycle;
    res_q.push_back(entry);
    mu_rows++;
  endfunction

  function automatic void check_result_row();
    result_t entry;
    if (!res_presented || res_q.size() == 0) begin
      fail("result row taken with none presented");
      return;
    end
    entry = res_q.pop_front();
    entry.owner.rows_back++;
    if (entry.owner.rows_back == 16) begin
      entry.owner.done_cycle = cycle;
    end
    res_presented = 1'b0;
  endfunction

  function automatic void check_load_row();
    instr i;
    if (!ld_presented || load_q.size() == 0) begin
      fail("load row taken with none presented");
      return;
    end
    i = load_q[0];
    i.rows_back++;
    if (i.rows_back == 16) begin
      i.done_cycle = cycle;
      void'(load_q.pop_front());
    end
    ld_presented = 1'b0;
  endfunction

  function automatic void close_store(instr i);
    i.closed = 1'b1;
    rob_held[i.rob] = 1'b0;
    void'(store_q.pop_front());
  endfunction

  // A squashed store read its last row by its squash cycle, and at most READ_CREDITS rows were then on their way,
  // so its rows are all among the next READ_CREDITS store transfers and come ahead of any later store's rows
  function automatic void close_finished_stores();
    while (store_q.size() > 0 && store_q[0].squashed &&
           st_rows_total - store_q[0].rows_at_squash >= READ_CREDITS) begin
      close_store(store_q[0]);
    end
  endfunction

  function automatic void check_store_row();
    instr i;
    int r;

    // A row of another store closes a squashed store at the head
    close_finished_stores();
    while (store_q.size() > 0 && store_q[0].squashed && store_q[0].rob != st_rob) begin
      close_store(store_q[0]);
    end
    if (store_q.size() == 0) begin
      fail($sformatf("store row for ROB index %0d with no store owed", st_rob));
      return;
    end
    i = store_q[0];
    if (st_rob != i.rob) begin
      fail($sformatf("store row for ROB index %0d while %s is owed first", st_rob, i.name()));
      return;
    end
    if (i.squashed && i.rows_sent == 0 && i.dispatch_cycle >= i.squash_cycle - 1) begin
      fail($sformatf("%s read a row although squashed at cycle %0d", i.name(), i.squash_cycle));
    end
    if (i.squashed && cycle > i.squash_cycle + READ_LATENCY + (st_backpressure - i.backpressure_at_squash)) begin
      fail($sformatf("%s sent row %0d in cycle %0d, too late for a read before its squash in cycle %0d", i.name(),
                     i.rows_sent, cycle, i.squash_cycle));
    end
    r = i.rows_sent;
    if (i.out_known && st_data !== i.out_rows[r]) begin
      fail($sformatf("%s of t%0d row %0d: st_data differs from the model, written by #%0d%s", i.name(), i.src_a, r,
                     i.a_writer, whose_row(st_data)));
    end
    i.rows_sent++;
    st_rows_total++;
    if (i.rows_sent == 16) begin
      i.done_cycle = cycle;
      close_store(i);
    end
  endfunction

  function automatic string pending_text();
    if (pending == null) begin
      return "";
    end
    return pending.name();
  endfunction

  function automatic string oldest_text();
    if (prog.size() == 0) begin
      return "";
    end
    return $sformatf(", oldest %s dispatched at %0d, completed %b, mask %h, rows %0d out %0d back", prog[0].name(),
                     prog[0].dispatch_cycle, prog[0].completed, prog[0].live_mask, prog[0].rows_sent,
                     prog[0].rows_back);
  endfunction

  // Dispatch room: the held tiles are the committed map plus the destinations of the uncommitted instructions. The
  // block frees tiles and log entries a cycle or more after the bench does, so these counts bound its own.
  function automatic void check_dispatch_room();
    int held;
    held = 8;
    foreach (prog[n]) begin
      held += int'(prog[n].writes_tile());
    end
    if (prog.size() >= 32) begin
      fail($sformatf("disp_ready high with %0d instructions uncommitted", prog.size()));
    end
    if (phys_tiles - held <= num_banks + 1) begin
      fail($sformatf("disp_ready high with at most %0d of %0d tiles free, reserve is %0d", phys_tiles - held,
                     phys_tiles, num_banks + 1));
    end
  endfunction

  // A load row taken in cycle t is written in t + 1 at the earliest, and the reader can issue in the cycle after the
  // write. An illegal instruction behind it issues a cycle later still and shows its completion from a register.
  localparam int ISSUE_AFTER_ROW = 4;

  // Whether an instruction's sources can have woken it by the cycle given
  function automatic bit sources_delivered(instr i, longint at);
    int writers [$];
    if (i.kind == COMPUTE) begin
      writers.push_back(i.a_writer);
      if (i.b_used) begin
        writers.push_back(i.b_writer);
      end
    end else if (i.kind == STORE) begin
      writers.push_back(i.a_writer);
    end
    foreach (writers[n]) begin
      if (by_seq.exists(writers[n])) begin
        instr producer;
        producer = by_seq[writers[n]];
        if (!producer.squashed && (producer.done_cycle < 0 || producer.done_cycle + ISSUE_AFTER_ROW > at)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // An illegal instruction issues, and so completes, only at the head, behind every older instruction
  function automatic void check_illegal_order(instr i);
    foreach (prog[n]) begin
      if (prog[n] == i) begin
        break;
      end
      if (!sources_delivered(prog[n], cycle)) begin
        fail($sformatf("%s completed while older %s still waits for its sources", i.name(), prog[n].name()));
        break;
      end
    end
  endfunction

  // Once every older instruction has completed, an illegal one is at the head and must complete soon. Up to 31
  // younger completions may queue ahead of it, so it gets 64 cycles with rob_cpl_ready high.
  function automatic void check_illegal_progress();
    foreach (prog[n]) begin
      if (!prog[n].completed) begin
        if (prog[n].kind == ILLEGAL && prog[n].dispatch_cycle < cycle) begin
          prog[n].head_waits += int'(rob_cpl_ready);
          if (prog[n].head_waits == 64) begin
            fail($sformatf("%s not completed after 64 cycles at the head with rob_cpl_ready high",
                           prog[n].name()));
          end
        end
        break;
      end
    end
  endfunction

  // Sample just before each rising clk edge

  function automatic bit any_handshake_open();
    return disp_ready || br_ready || rob_cmt_ready || mu_res_ready || ld_ready ||
           rob_cpl_valid || mu_op_valid || st_valid;
  endfunction

  function automatic void check_quiet(string where);
    if (any_handshake_open()) begin
      fail($sformatf("%s: ready or valid high (disp %b br %b cmt %b res %b ld %b cpl %b op %b st %b)", where,
                     disp_ready, br_ready, rob_cmt_ready, mu_res_ready, ld_ready, rob_cpl_valid,
                     mu_op_valid, st_valid));
    end
  endfunction

  function automatic void sample_edge();
    bit took_disp;
    bit took_cpl;
    bit took_cmt;
    bit took_op;
    bit took_res;
    bit took_ld;
    bit took_st;
    bit took_br;

    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test did not end within %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Core reset, also one that began and ended since the last sample
    if (!rst_n || core_reset_fell) begin
      core_reset_fell = 1'b0;
      if (trace) begin
        $display("trace %0d: core reset", cycle);
      end
      reset_edges++;
      reset_quiet_due = reset_edges > 2 || apb_started;
      if (!model_reset_done) begin
        reset_model();
      end
      release_edges = 0;
      prev_ok = 1'b0;
      last_progress = cycle;
      return;
    end
    model_reset_done = 1'b0;
    reset_edges = 0;
    release_edges++;

    // The core side is still in reset at the first two clk edges after the release. A release in the last moments
    // before a sample's edge already has that edge behind it at the next sample.
    if (release_edges <= 2 && clk_rises - rises_at_release < 2) begin
      check_quiet("core side still in reset after release");
    end
    if (release_edges > 8 && !bist_window && (!br_ready || !rob_cmt_ready)) begin
      fail($sformatf("br_ready %b rob_cmt_ready %b out of reset with no BIST run", br_ready, rob_cmt_ready));
    end

    // BIST holds every port closed until it ends
    if (bist_hold && any_handshake_open()) begin
      bist_rise = cycle;
      bist_hold = 1'b0;
    end

    // Stability of output valids and payloads
    if (prev_ok && !bist_window) begin
      if (prev_mu_op_valid && !prev_mu_op_ready &&
          (!mu_op_valid || mu_op !== prev_mu_op || mu_opa !== prev_mu_opa || mu_opb !== prev_mu_opb)) begin
        fail("mu_op_valid or its payload changed without a transfer");
      end
      if (prev_st_valid && !prev_st_ready &&
          (!st_valid || st_data !== prev_st_data || st_rob !== prev_st_rob)) begin
        fail("st_valid or its payload changed without a transfer");
      end
      if (prev_cpl_valid && !prev_cpl_ready && (!rob_cpl_valid || rob_cpl_idx !== prev_cpl_idx)) begin
        instr o;
        o = rob_owner[prev_cpl_idx];
        if (!(o != null && o.squashed && o.squash_cycle == cycle - 1)) begin
          fail($sformatf("rob_cpl_valid for ROB index %0d withdrawn with no mispredict in the cycle before",
                         prev_cpl_idx));
        end
      end
    end

    // Transfers of this edge, dispatch first and the resolution last
    took_disp = disp_valid && disp_ready;
    took_cpl = rob_cpl_valid && rob_cpl_ready;
    took_cmt = rob_cmt_valid && rob_cmt_ready;
    took_op = mu_op_valid && mu_op_ready;
    took_res = mu_res_valid && mu_res_ready;
    took_ld = ld_valid && ld_ready;
    took_st = st_valid && st_ready;
    took_br = br_valid && br_ready;

    // Latency: the first cycle a compute's row shows on the port
    if (mu_op_valid && by_seq.exists(int'(mu_op[59:28]))) begin
      instr shown;
      shown = by_seq[int'(mu_op[59:28])];
      if (shown.first_row_cycle < 0) begin
        shown.first_row_cycle = cycle;
      end
    end

    if (trace) begin
      $display("trace %0d: disp %b%b br %b%b cmt %b%b cpl %b%b op %b%b res %b%b ld %b%b st %b%b %s",
               cycle, disp_valid, disp_ready, br_valid, br_ready, rob_cmt_valid, rob_cmt_ready, rob_cpl_valid,
               rob_cpl_ready, mu_op_valid, mu_op_ready, mu_res_valid, mu_res_ready, ld_valid, ld_ready, st_valid,
               st_ready, pending_text());
    end

    if (disp_ready) begin
      check_dispatch_room();
    end
    if (took_disp) begin
      model_dispatch();
    end
    if (took_cpl) begin
      check_completion();
    end
    if (took_cmt) begin
      check_commit();
    end
    if (took_op) begin
      check_operand_row();
    end
    if (took_res) begin
      check_result_row();
    end
    if (took_ld) begin
      check_load_row();
    end
    if (took_st) begin
      check_store_row();
    end
    if (took_br) begin
      if (!br_presented || br_tag != 4'(br_cur_tag) || br_mispredict != br_cur_mis) begin
        fail("bench resolution does not match its model");
      end
      br_presented = 1'b0;
      model_resolve(int'(br_tag), br_mispredict);
    end

    // A completion of a squashed instruction is never shown after the squash cycle
    if (rob_cpl_valid && !took_cpl) begin
      instr o;
      o = rob_owner[rob_cpl_idx];
      if (o == null) begin
        fail($sformatf("rob_cpl_valid for ROB index %0d, which no instruction holds", rob_cpl_idx));
      end else if (o.squashed && o.squash_cycle < cycle) begin
        fail($sformatf("completion of squashed %s shown after its squash", o.name()));
      end
    end

    close_finished_stores();
    check_illegal_progress();

    // Stall watchdog, paused while a BIST run holds the ports closed and while nothing is owed
    if (took_disp || took_cpl || took_cmt || took_op || took_res || took_ld || took_st || took_br) begin
      last_progress = cycle;
    end
    if ((bist_window && !any_handshake_open()) || (prog.size() == 0 && pending == null)) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > stall_limit) begin
      fail($sformatf("no transfer on any port for %0d cycles with %0d instructions in flight%s", stall_limit,
                     prog.size(), oldest_text()));
      last_progress = cycle;
    end

    // Sustained rate window
    if (window_on) begin
      window_cycles++;
      count_op += longint'(took_op);
      count_res += longint'(took_res);
      count_ld += longint'(took_ld);
      count_st += longint'(took_st);
      operand_stalls += longint'(mu_op_ready && !mu_op_valid);
    end

    op_backpressure += longint'(mu_op_valid && !mu_op_ready);
    st_backpressure += longint'(st_valid && !st_ready);

    prev_ok = 1'b1;
    prev_mu_op_valid = mu_op_valid;
    prev_mu_op_ready = mu_op_ready;
    prev_mu_op = mu_op;
    prev_mu_opa = mu_opa;
    prev_mu_opb = mu_opb;
    prev_st_valid = st_valid;
    prev_st_ready = st_ready;
    prev_st_data = st_data;
    prev_st_rob = st_rob;
    prev_cpl_valid = rob_cpl_valid;
    prev_cpl_ready = rob_cpl_ready;
    prev_cpl_idx = rob_cpl_idx;
  endfunction

  // Drive inputs at the falling clk edge for the next rising edge

  // Null-safe accessors, since the simulator may evaluate both arms of a branch
  function automatic logic [95:0] word_of(instr i);
    if (i == null) begin
      return '0;
    end
    return i.word();
  endfunction

  function automatic logic [6:0] rob_of(instr i);
    if (i == null) begin
      return '0;
    end
    return i.rob;
  endfunction

  function automatic row_t next_load_row();
    instr i;
    if (load_q.size() == 0) begin
      return '0;
    end
    i = load_q[0];
    if (i == null) begin
      return '0;
    end
    return i.out_rows[i.rows_back];
  endfunction

  function automatic void take_word(instr i);
    i.mask = live_mask();
    i.rob = allocate_rob();
  endfunction

  function automatic void drive_dispatch(longint at);
    row_t noise;
    if (pending == null) begin
      if (disp_q.size() > 0) begin
        if (disp_q[0].present_from <= at) begin
          pending = disp_q.pop_front();
          take_word(pending);
        end
      end else if (gen_mode != 0 && open_port(P_DISP, at)) begin
        pending = gen_mode == 1 ? generate_random() : generate_kernel();
        take_word(pending);
      end
    end
    noise = garbage_row();
    disp_valid = pending != null;
    disp_data = noise[95:0];
    if (pending != null) begin
      disp_data = word_of(pending);
    end
  endfunction

  function automatic void drive_branch(longint at);
    if (br_presented && !tag_live[br_cur_tag]) begin
      br_presented = 1'b0;
    end
    if (!br_presented) begin
      while (br_q.size() > 0 && !tag_live[br_q[0].tag]) begin
        note($sformatf("dropped a resolution of tag %0d, which is not live", br_q[0].tag));
        void'(br_q.pop_front());
      end
      if (br_q.size() > 0) begin
        if (br_q[0].at <= at) begin
          br_cur_tag = br_q[0].tag;
          br_cur_mis = br_q[0].mispredict;
          br_presented = 1'b1;
          void'(br_q.pop_front());
        end
      end else if (drain_branches && live_count() > 0) begin
        for (int t = 0; t < 16; t++) begin
          if (tag_live[t] && (!br_presented || tag_order[t] < tag_order[br_cur_tag])) begin
            br_cur_tag = t;
            br_cur_mis = 1'b0;
            br_presented = 1'b1;
          end
        end
      end else if (gen_mode != 0 && branch_resolve_pct > 0 && live_count() > 0 && open_port(P_BR, at) &&
                   $urandom_range(99) < branch_resolve_pct) begin
        int choices [$];
        for (int t = 0; t < 16; t++) begin
          if (tag_live[t]) begin
            choices.push_back(t);
          end
        end
        br_cur_tag = choices[$urandom_range(choices.size() - 1)];
        br_cur_mis = $urandom_range(99) < mispredict_pct;
        br_presented = 1'b1;
      end
    end

    // New branches, often on a tag freed in the cycle just ended
    if (gen_mode != 0 && branch_alloc_pct > 0 && !drain_branches && live_count() < max_live_tags &&
        $urandom_range(99) < branch_alloc_pct) begin
      int t;
      t = free_tag($urandom_range(1));
      if (t >= 0) begin
        allocate_tag(t);
      end
    end

    br_valid = br_presented;
    br_tag = br_presented ? 4'(br_cur_tag) : 4'($urandom);
    br_mispredict = br_presented ? br_cur_mis : 1'($urandom);
  endfunction

  function automatic void drive_commit(longint at);
    if (!cmt_presented && prog.size() > 0) begin
      if (prog[0].completed && prog[0].live_mask == 0 && open_port(P_CMT, at)) begin
        cmt_presented = 1'b1;
        cmt_cur = prog[0];
      end
    end
    rob_cmt_valid = cmt_presented;
    rob_cmt_idx = 7'($urandom);
    if (cmt_presented) begin
      rob_cmt_idx = rob_of(cmt_cur);
    end
  endfunction

  function automatic void drive_results(longint at);
    if (!res_presented && res_q.size() > 0) begin
      if (res_q[0].ready_cycle <= at && (res_q[0].row != 15 || res_q[0].owner.last_row_not_before <= at) &&
          open_port(P_MURES, at)) begin
        res_presented = 1'b1;
      end
    end
    mu_res_valid = res_presented;
    if (res_presented) begin
      mu_res_data = res_q[0].data;
    end else begin
      mu_res_data = garbage_row();
    end
  endfunction

  function automatic void drive_loads(longint at);
    if (!ld_presented && load_q.size() > 0) begin
      if (load_q[0].dispatch_cycle < at &&
          (load_q[0].rows_back != 15 || load_q[0].last_row_not_before <= at) && open_port(P_LD, at)) begin
        ld_presented = 1'b1;
      end
    end
    ld_valid = ld_presented;
    ld_data = garbage_row();
    if (ld_presented) begin
      ld_data = next_load_row();
    end
  endfunction

  function automatic void drive_inputs();
    longint at;
    at = cycle + 1;
    drive_dispatch(at);
    if (!rst_n) begin
      // Requests that a port in reset must not take
      br_valid = 1'b1;
      br_tag = 4'($urandom);
      br_mispredict = 1'($urandom);
      rob_cmt_valid = 1'b1;
      rob_cmt_idx = 7'($urandom);
      ld_valid = 1'b1;
      ld_data = garbage_row();
      mu_res_valid = 1'b1;
      mu_res_data = garbage_row();
    end else begin
      drive_branch(at);
      drive_commit(at);
      drive_results(at);
      drive_loads(at);
    end
    mu_op_ready = open_port(P_MUOP, at);
    st_ready = open_port(P_ST, at);
    rob_cpl_ready = open_port(P_CPL, at);
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = 1'b1;
      #(half_ns) clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so that its edges wander over the clk period
  initial begin
    #3.7;
    forever begin
      #(pclk_half_ns) pclk = 1'b1;
      #(pclk_half_ns) pclk = 1'b0;
    end
  end

  // disp_ready must not follow disp_valid, so disp_valid is flipped for a moment in every cycle
  task automatic probe_disp_ready();
    logic ready_before;
    logic reset_before;
    #(0.05);
    ready_before = disp_ready;
    reset_before = rst_n;
    disp_valid = !disp_valid;
    #(0.05);
    if (rst_n === 1'b1 && reset_before === 1'b1 && disp_ready !== ready_before) begin
      fail($sformatf("disp_ready went from %b to %b when disp_valid changed", ready_before, disp_ready));
    end
    disp_valid = !disp_valid;
  endtask

  initial begin
    #(0.01);
    forever begin
      @(negedge clk);
      drive_inputs();
      probe_disp_ready();
      #(half_ns - 0.12);
      sample_edge();

      // The reset may have fallen in this very time step, before the block's outputs followed
      if (reset_quiet_due) begin
        #(0.005);
        check_quiet("core reset asserted");
        reset_quiet_due = 1'b0;
      end
    end
  end

  // Reset gating, checked right after an assertion before any edge

  always @(negedge rst_n) begin
    core_reset_fell = 1'b1;
    if (apb_started) begin
      #(0.005);
      check_quiet("core reset just asserted");
    end
  end

  // A clk edge in the time step of the release counts as one after it, as the synchronizer may take it so
  always @(posedge rst_n) begin
    rises_at_release = clk_rises - longint'(clk_rise_time == $realtime);
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rises++;
  end

  always @(negedge presetn) begin
    if (apb_started) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #(0.005);
      if (apb_pready || apb_pslverr) begin
        fail("apb_pready or apb_pslverr high just after presetn asserted");
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_started && !presetn && (apb_pready || apb_pslverr)) begin
      fail("apb_pready or apb_pslverr high while presetn is asserted");
    end
  end

  // APB outputs move only with a rising pclk edge or with presetn
  realtime pclk_rise_time = 0.0;
  realtime presetn_change_time = 0.0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    pclk_edges++;
  end

  always @(posedge presetn or negedge presetn) begin
    presetn_change_time = $realtime;
  end

  // The check waits a picosecond, because the simulator may run it before the processes that note the edge
  always @(apb_prdata or apb_pready or apb_pslverr) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (apb_started && changed != pclk_rise_time && changed != presetn_change_time) begin
      fail($sformatf("APB outputs changed between pclk edges (pready %b, pslverr %b, prdata %h), %0.3f ns after the last edge",
                     apb_pready, apb_pslverr, apb_prdata, changed - pclk_rise_time));
    end
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                            output bit aborted);
    int waits;
    @(posedge pclk);
    #(0.1);
    apb_transfer(write, addr, wdata, strb, rdata, slverr, aborted, waits);
  endtask

  // One access with its setup phase from now, returning the wait cycles of its access phase
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                              output bit aborted, output int waits);
    waits = 0;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'b0000;
    apb_pprot = 3'($urandom);

    // Access phase
    @(posedge pclk);
    #(0.1);
    apb_access_edge = pclk_edges;
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        #(pclk_half_ns - 0.02);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 1000) begin
          fail($sformatf("APB access to %h never ended", addr));
          aborted = 1'b1;
          break;
        end
      end
      @(posedge pclk);
      #(0.1);
      apb_end_edge = pclk_edges;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit aborted;
    apb_access(1'b0, addr, '0, '0, data, slverr, aborted);
    if (aborted) begin
      fail($sformatf("APB read of %h cut short", addr));
    end else if (slverr != expect_error) begin
      fail($sformatf("APB read of %h ended with pslverr %b", addr, slverr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit slverr;
    bit aborted;
    apb_access(1'b1, addr, data, strb, unused, slverr, aborted);
    if (aborted) begin
      fail($sformatf("APB write of %h cut short", addr));
    end else if (slverr != expect_error) begin
      fail($sformatf("APB write of %h ended with pslverr %b", addr, slverr));
    end
  endtask

  // Write to a read-only register with its setup phase from now: it must end with pslverr and read data 0
  task automatic write_read_only(input string where, input logic [11:0] addr, input logic [31:0] wdata,
                                 input logic [3:0] strb, output int waits);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_transfer(1'b1, addr, wdata, strb, rdata, slverr, aborted, waits);
    if (aborted) begin
      fail($sformatf("%s: write of %h to %h cut short", where, wdata, addr));
    end else if (!slverr || rdata != 0) begin
      fail($sformatf("%s: write of %h to %h with pstrb %b ended with pslverr %b, prdata %h", where, wdata, addr,
                     strb, slverr, rdata));
    end
  endtask

  // Read-only register written with the core side out of reset: the value is kept, ID and STATUS answer in the
  // first access cycle, and FAIL and CYCLES take the wait cycles of a read
  task automatic check_read_only(input string where, input logic [11:0] addr, input logic [31:0] wdata,
                                 input logic [3:0] strb);
    logic [31:0] previous;
    logic [31:0] current;
    int waits;
    int read_waits;
    bit slverr;
    bit aborted;
    bit apb_side;
    apb_side = addr == REG_ID || addr == REG_STATUS;
    apb_read(addr, previous);
    @(posedge pclk);
    #(0.1);
    write_read_only(where, addr, wdata, strb, waits);

    // The write and the read back each follow an access to this register, so their wait cycles must agree
    @(posedge pclk);
    #(0.1);
    apb_transfer(1'b0, addr, '0, '0, current, slverr, aborted, read_waits);
    if (aborted || slverr) begin
      fail($sformatf("%s: read of %h after the write ended with pslverr %b", where, addr, slverr));
    end
    if (apb_side ? waits != 0 : (waits != read_waits || waits == 0)) begin
      fail($sformatf("%s: write to %h took %0d wait cycles, a read %0d", where, addr, waits, read_waits));
    end
    if (current != previous) begin
      fail($sformatf("%s: %h reads %h after the write, %h before", where, addr, current, previous));
    end
  endtask

  // Test helpers

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_gates();
    for (int p = 0; p < PORTS; p++) begin
      gap_pct[p] = 0;
      stall_until[p] = 0;
      hold_low[p] = 1'b0;
    end
  endtask

  task automatic issue(instr i, longint at = 0);
    i.present_from = at;
    disp_q.push_back(i);
  endtask

  task automatic resolve_at(int t, bit mispredict, longint at);
    resolution_t res;
    res.tag = t;
    res.mispredict = mispredict;
    res.at = at;
    br_q.push_back(res);
  endtask

  task automatic wait_for(instr i, int limit, string what);
    int waited;
    waited = 0;
    while (!i.dispatched && waited < limit) begin
      tick();
      waited++;
    end
    if (!i.dispatched) begin
      fail($sformatf("%s: %s never dispatched", what, i.name()));
    end
  endtask

  function automatic bit block_idle();
    return pending == null && disp_q.size() == 0 && prog.size() == 0 && load_q.size() == 0 &&
           res_q.size() == 0 && !br_presented && br_q.size() == 0 && !cmt_presented && live_count() == 0;
  endfunction

  // Drain: stop new work, resolve every branch, wait for the last commit and for quiet outputs
  task automatic drain(int limit = 6000);
    int waited;
    int quiet;
    int saved_mode;
    saved_mode = gen_mode;
    gen_mode = 0;
    drain_branches = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      stall_until[p] = 0;
      hold_low[p] = 1'b0;
    end
    waited = 0;
    quiet = 0;
    while (waited < limit && quiet < 40) begin
      tick();
      waited++;
      if (block_idle() && rst_n && !mu_op_valid && !st_valid && !rob_cpl_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    drain_branches = 1'b0;
    if (quiet < 40) begin
      fail($sformatf("drain did not finish in %0d cycles: %0d in flight%s, %0d loads and %0d results owed",
                     limit, prog.size(), oldest_text(), load_q.size(), res_q.size()));
      return;
    end

    // What is left owed must be squashed and unsent
    foreach (compute_q[n]) begin
      if (!compute_q[n].squashed) begin
        fail($sformatf("%s never sent its operand rows", compute_q[n].name()));
      end else if (compute_q[n].rows_sent != 0) begin
        fail($sformatf("squashed %s sent %0d of 16 rows", compute_q[n].name(), compute_q[n].rows_sent));
      end
    end
    compute_q.delete();
    foreach (store_q[n]) begin
      if (!store_q[n].squashed) begin
        fail($sformatf("%s never sent its rows", store_q[n].name()));
      end
      rob_held[store_q[n].rob] = 1'b0;
    end
    store_q.delete();
    gen_mode = saved_mode;
  endtask

  // Prologue: load every tile so that later reads are known
  task automatic load_all_tiles();
    for (int t = 0; t < 8; t++) begin
      issue(make(LOAD, t, 0, 0, 1'b0));
    end
  endtask

  task automatic core_reset_pulse(int edges);
    real phase;
    @(posedge clk);
    phase = 0.005 + ($urandom_range(1000) / 1000.0) * (period_ns - 0.05);
    #(phase);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    phase = 0.005 + ($urandom_range(1000) / 1000.0) * (period_ns - 0.05);
    #(phase);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int edges);
    real phase;
    @(posedge pclk);
    phase = 0.05 + ($urandom_range(1000) / 1000.0) * (2.0 * pclk_half_ns - 0.2);
    #(phase);
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    phase = 0.05 + ($urandom_range(1000) / 1000.0) * (2.0 * pclk_half_ns - 0.2);
    #(phase);
    presetn = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] id;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #(1.3);
    presetn = 1'b1;
    @(posedge clk);
    #(0.2 + ($urandom_range(100) / 1000.0));
    rst_n = 1'b1;
    apb_started = 1'b1;
    tick(8);

    apb_read(REG_ID, id);
    if (id[31:16] != 16'h4D51 || id[7:0] != 8'h02 || id[15:8] < 6 || id[15:8] > 10) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      num_banks = int'(id[15:8]);
      phys_tiles = 4 * num_banks;
    end
    if (id[15:8] != 8'(NUM_BANKS)) begin
      fail($sformatf("ID reads %0d banks, the bench was built for %0d", id[15:8], NUM_BANKS));
    end
  endtask

  // Random settings for one run, drawn from its seed
  task automatic randomize_settings(int load_w, int tag_pct);
    for (int p = 0; p < PORTS; p++) begin
      gap_pct[p] = $urandom_range(45);
    end
    gap_pct[P_DISP] = $urandom_range(30);
    mu_latency_min = $urandom_range(3, 1);
    mu_latency_max = mu_latency_min + $urandom_range(10);
    weight_load = load_w;
    weight_compute = $urandom_range(45, 20);
    weight_store = $urandom_range(35, 15);
    weight_illegal = $urandom_range(12, 2);
    branch_alloc_pct = tag_pct;
    branch_resolve_pct = $urandom_range(30, 8);
    mispredict_pct = $urandom_range(50, 15);
    max_live_tags = $urandom_range(6, 1);
    note($sformatf("gaps %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d latency %0d..%0d weights %0d/%0d/%0d/%0d branches %0d/%0d/%0d max %0d",
                   gap_pct[0], gap_pct[1], gap_pct[2], gap_pct[3], gap_pct[4], gap_pct[5], gap_pct[6], gap_pct[7],
                   mu_latency_min, mu_latency_max, weight_load, weight_compute, weight_store, weight_illegal,
                   branch_alloc_pct, branch_resolve_pct, mispredict_pct, max_live_tags));
  endtask

  task automatic run_random(int count);
    int target;
    target = dispatched_count + count;
    gen_mode = 1;
    while (dispatched_count < target) begin
      tick();
    end
    gen_mode = 0;
    drain();
  endtask

  // Tests

  task automatic test_workload();
    int lowest;
    int rate;
    clear_gates();
    mu_latency_min = 4;
    mu_latency_max = 4;
    gen_mode = 2;
    while (kernel_step < 5 + 3 * 12) begin
      tick();
    end
    tick(200);
    window_cycles = 0;
    count_op = 0;
    count_res = 0;
    count_ld = 0;
    count_st = 0;
    operand_stalls = 0;
    window_on = 1'b1;
    tick(2048);
    window_on = 1'b0;
    gen_mode = 0;

    lowest = count_op;
    if (count_res < lowest) lowest = count_res;
    if (count_ld < lowest) lowest = count_ld;
    if (count_st < lowest) lowest = count_st;
    rate = int'((100 * longint'(lowest)) / window_cycles);
    $display("workload window %0d cycles: operand %0d, result %0d, load %0d, store %0d rows, operand stalls %0d",
             window_cycles, count_op, count_res, count_ld, count_st, operand_stalls);
    $display("FIGURE row_rate_pct %0d", rate);
    $display("FIGURE operand_stall_cycles %0d", operand_stalls);
    if (rate < 100) begin
      fail($sformatf("sustained kernel ran at %0d%% of one row per cycle", rate));
    end
    drain();
  endtask

  task automatic test_latency();
    instr probes [$];
    int worst;
    instr older;
    instr younger;
    clear_gates();

    // Bank order on the reset map, where t0 is in bank 0. An older store and a younger compute both read t0, and
    // the older is served first, so the store's last row leaves no later than the compute's first.
    older = make(STORE, 0, 0, 0, 1'b0);
    younger = make(COMPUTE, 1, 0, 0, 1'b1);
    issue(older);
    issue(younger);
    wait_for(younger, 100, "bank order");
    while (younger.first_row_cycle < 0 && cycle < younger.dispatch_cycle + 200) begin
      tick();
    end
    note($sformatf("bank order: store rows out by cycle %0d, compute row 0 shown in cycle %0d", older.done_cycle,
                   younger.first_row_cycle));
    if (older.done_cycle < 0 || younger.first_row_cycle < older.done_cycle) begin
      fail($sformatf("younger %s read bank 0 before older %s had its 16 rows", younger.name(), older.name()));
    end
    drain();

    load_all_tiles();
    drain();
    probes.push_back(make(COMPUTE, 3, 0, 1, 1'b1));
    probes.push_back(make(COMPUTE, 4, 2, 5, 1'b0));
    probes.push_back(make(COMPUTE, 5, 6, 6, 1'b1));
    probes.push_back(make(COMPUTE, 0, 7, 3, 1'b1));
    worst = 0;
    foreach (probes[n]) begin
      int latency;
      issue(probes[n], cycle + 3);
      wait_for(probes[n], 200, "latency");
      while (probes[n].first_row_cycle < 0 && cycle < probes[n].dispatch_cycle + 100) begin
        tick();
      end
      latency = int'(probes[n].first_row_cycle - probes[n].dispatch_cycle);
      note($sformatf("%s: first operand row %0d cycles after dispatch", probes[n].name(), latency));
      if (probes[n].first_row_cycle < 0) begin
        fail($sformatf("%s never showed an operand row", probes[n].name()));
        latency = 100;
      end
      if (latency > worst) begin
        worst = latency;
      end
      drain();
    end
    $display("FIGURE dispatch_to_operand_cycles %0d", worst);
    if (worst > 9) begin
      fail($sformatf("dispatch to first operand row took %0d cycles, more than 9", worst));
    end
  endtask

  // The steps of a BIST run after its start: STATUS until done, FAIL, CYCLES, then STATUS once more, since the
  // status flags cross on separate synchronizers and only the later read is sure to show them settled
  task automatic bist_results(input logic [31:0] expect_fail, output int cycles_reg, output logic [31:0] fail_reg);
    logic [31:0] data;
    logic [4:0] expect_status;
    int polls;

    expect_status = {2'b00, expect_fail == 0, 2'b10};
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
      if (polls > 600) begin
        fail("BIST run never reported done");
        break;
      end
    end while (!data[1]);
    if (data[4:0] != expect_status) begin
      fail($sformatf("BIST STATUS %b when done first shows, %b expected with FAIL %h", data[4:0], expect_status,
                     expect_fail));
    end

    apb_read(REG_FAIL, data);
    if (data != expect_fail) begin
      fail($sformatf("BIST FAIL register %h, expected %h", data, expect_fail));
    end
    fail_reg = data;
    apb_read(REG_CYCLES, data);
    cycles_reg = int'(data[15:0]);
    if (data[31:16] != 0) begin
      fail($sformatf("CYCLES reads %h, upper bits set", data));
    end

    apb_read(REG_STATUS, data);
    if (data[4:0] != expect_status) begin
      fail($sformatf("BIST STATUS %b after FAIL and CYCLES, %b expected", data[4:0], expect_status));
    end
  endtask

  // One BIST run over APB in the order of the BIST description; returns CYCLES
  task automatic run_bist(output int cycles_reg, input bit second_start = 1'b0, input logic [31:0] expect_fail = '0,
                         input bit fail_write = 1'b0);
    logic [31:0] data;
    logic [31:0] fail_reg;
    int polls;
    int waits;
    longint write_start;
    longint write_end;

    // Idle block, core side out of reset and no run active
    if (!block_idle() || mu_op_valid || st_valid || rob_cpl_valid) begin
      fail("BIST run started with work in flight");
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[4] && polls < 20);
    if (data[4] || data[0]) begin
      fail($sformatf("STATUS %b before the BIST start, with busy or core reset set", data[4:0]));
    end

    // Start
    @(posedge clk);
    bist_window = 1'b1;
    reset_model();
    write_start = cycle;
    apb_write(REG_CTRL, 32'h1);
    write_end = cycle;
    bist_rise = -1;
    bist_hold = 1'b1;

    // A dispatch waits through the run and goes once the ports reopen
    issue(make(LOAD, 0, 0, 0, 1'b0));
    if (second_start) begin
      apb_write(REG_CTRL, 32'h1);
    end

    // The write ends only once the core side has taken the start, so an earlier run's done is already gone
    apb_read(REG_STATUS, data);
    if (data[4:0] != 5'b00001) begin
      fail($sformatf("STATUS %b right after the BIST start, busy alone expected", data[4:0]));
    end

    // A FAIL write while busy is refused and leaves the run alone
    if (fail_write) begin
      @(posedge pclk);
      #(0.1);
      write_read_only("FAIL written during a BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF, waits);
      apb_read(REG_STATUS, data);
      if (data[4:0] != 5'b00001) begin
        fail($sformatf("STATUS %b after a FAIL write during a BIST run, busy alone expected", data[4:0]));
      end
    end

    bist_results(expect_fail, cycles_reg, fail_reg);
    note($sformatf("BIST CYCLES %0d, FAIL %h, ports reopened %0d cycles after the start write began", cycles_reg,
                   fail_reg, bist_rise - write_start));
    if (bist_rise < 0) begin
      fail("ports stayed closed after the BIST run");
    end else if (bist_rise < write_start + cycles_reg - 1 || bist_rise > write_end + cycles_reg + 60) begin
      fail($sformatf("ports reopened at cycle %0d, outside the run of %0d cycles started between %0d and %0d",
                     bist_rise, cycles_reg, write_start, write_end));
    end
    bist_hold = 1'b0;
    bist_window = 1'b0;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    int cycles_reg;
    int second;

    // Registers
    apb_read(REG_SCRATCH, data);
    if (data != 0) fail($sformatf("SCRATCH resets to %h", data));
    apb_write(REG_SCRATCH, 32'hA5C3_0F96);
    apb_write(REG_SCRATCH, 32'h1234_5678, 4'b0101);
    apb_read(REG_SCRATCH, data);
    if (data != 32'hA534_0F78) fail($sformatf("SCRATCH after byte writes reads %h", data));
    apb_read(REG_STATUS, data);
    if (data[1:0] != 0 || data[4] != 0) fail($sformatf("STATUS before any run reads %h", data));
    apb_read(REG_CTRL, data);
    if (data != 0) fail($sformatf("CTRL reads %h", data));
    apb_read(12'h018, data, 1'b1);
    if (data != 0) fail($sformatf("unmapped read returned %h", data));
    apb_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(REG_ID, 32'h0, 4'hF, 1'b1);
    apb_read(REG_ID, data);
    if (data[31:16] != 16'h4D51) fail("ID changed by a write");

    // Traffic, then the run on an idle block
    load_all_tiles();
    randomize_settings(30, 20);
    run_random(150);
    clear_gates();

    // Read-only registers refuse writes of any byte strobes
    check_read_only("before any BIST run", REG_ID, 32'hFFFF_FFFF, 4'hF);
    check_read_only("before any BIST run", REG_ID, 32'h0000_00FF, 4'b0000);
    check_read_only("before any BIST run", REG_STATUS, 32'hFFFF_FFFF, 4'b0001);
    check_read_only("before any BIST run", REG_STATUS, 32'h0000_001F, 4'hF);
    check_read_only("before any BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF);
    check_read_only("before any BIST run", REG_FAIL, 32'h0003_FFFF, 4'b0101);
    check_read_only("before any BIST run", REG_CYCLES, 32'hFFFF_FFFF, 4'b0011);
    check_read_only("before any BIST run", REG_CYCLES, 32'h0000_0001, 4'b0000);
    apb_read(REG_SCRATCH, data);
    if (data != 32'hA534_0F78) fail($sformatf("SCRATCH reads %h after the read-only writes", data));
    apb_read(REG_STATUS, data);
    if (data[4:0] != 0) fail($sformatf("STATUS reads %h after the read-only writes", data));

    run_bist(cycles_reg);
    $display("FIGURE bist_cycles %0d", cycles_reg);
    if (cycles_reg >= 5000 || cycles_reg < 100) begin
      fail($sformatf("BIST run took %0d cycles", cycles_reg));
    end

    // The results survive writes to them
    check_read_only("after a BIST run", REG_FAIL, 32'hFFFF_FFFF, 4'hF);
    check_read_only("after a BIST run", REG_CYCLES, ~32'(cycles_reg), 4'b0011);
    check_read_only("after a BIST run", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    drain();

    // A start while busy is ignored
    run_bist(second, 1'b1);
    if (second != cycles_reg) begin
      fail($sformatf("second BIST run took %0d cycles, first %0d", second, cycles_reg));
    end
    drain();

    // A FAIL write while busy
    run_bist(second, 1'b0, '0, 1'b1);
    if (second != cycles_reg) begin
      fail($sformatf("BIST run with a FAIL write took %0d cycles, the first %0d", second, cycles_reg));
    end
    drain();

    // Tiles are undefined after a run, so traffic starts with loads
    load_all_tiles();
    randomize_settings(30, 20);
    run_random(250);
  endtask

  // BIST runs against the read faults of a table that the macro models also load
  task automatic test_bist_fault();
    string table_name;
    string line;
    string path;
    int fd;
    int fail_bit;
    int word;
    int bit_index;
    int first;
    int last;
    int step;
    int passes;
    int cycles_reg;
    int cycles_first;
    logic [31:0] expect_fail [int];

    if (!$value$plusargs("mem_faults=%s", table_name)) begin
      fail("bist_fault needs +mem_faults=TABLE");
      return;
    end
    fd = $fopen({"tests/cases/", table_name, ".txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("no fault table tests/cases/%s.txt", table_name));
      return;
    end
    passes = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%d %s %d %d %d %d %d", fail_bit, path, word, bit_index, first, last, step) == 7) begin
        if (fail_bit < 0 || fail_bit >= 2 * num_banks + 2 || first < 1) begin
          fail($sformatf("fault table line out of range: %s", line));
        end
        for (int p = first; p <= last; p++) begin
          if (!expect_fail.exists(p)) expect_fail[p] = '0;
          expect_fail[p][fail_bit] = 1'b1;
        end
        passes = last > passes ? last : passes;
      end
    end
    $fclose(fd);

    // One clean run after the last fault
    passes++;
    note($sformatf("fault table %s: %0d BIST runs", table_name, passes));
    for (int p = 1; p <= passes; p++) begin
      if (!expect_fail.exists(p)) expect_fail[p] = '0;
      run_bist(cycles_reg, 1'b0, expect_fail[p]);
      if (p == 1) begin
        cycles_first = cycles_reg;
      end else if (cycles_reg != cycles_first) begin
        fail($sformatf("BIST run %0d took %0d cycles, the first %0d", p, cycles_reg, cycles_first));
      end
      drain();
    end

    // Traffic on the fault-free macros
    load_all_tiles();
    randomize_settings(30, 20);
    run_random(200);
  endtask

  task automatic test_random();
    load_all_tiles();
    randomize_settings($urandom_range(40, 20), $urandom_range(40, 5));
    run_random(1600);
    randomize_settings($urandom_range(40, 20), $urandom_range(40, 5));
    gap_pct[P_CMT] = 0;
    gap_pct[P_DISP] = 0;
    run_random(1200);
  endtask

  task automatic test_stalls();
    int order [PORTS] = '{P_MUOP, P_MURES, P_LD, P_ST, P_CPL, P_CMT, P_DISP, P_BR};
    load_all_tiles();
    randomize_settings(30, 15);
    for (int p = 0; p < PORTS; p++) begin
      gap_pct[p] = gap_pct[p] / 3;
    end
    gen_mode = 1;
    tick(100);
    for (int round = 0; round < 2; round++) begin
      foreach (order[n]) begin
        int length;
        length = $urandom_range(400, 120);
        stall_until[order[n]] = cycle + length;
        tick(length + $urandom_range(120, 40));
      end
    end
    gen_mode = 0;
    drain();
  endtask

  // Branch cases around the dispatch of a tag's first carrier
  task automatic test_branch();
    int kinds [3] = '{COMPUTE, LOAD, STORE};
    int hits;
    int cases;
    clear_gates();
    load_all_tiles();
    drain();
    hits = 0;
    cases = 0;

    // Resolution in the cycle of, or after, the first carrier's dispatch; the tag reused right after an older use
    foreach (kinds[k]) begin
      for (int reuse = 0; reuse < 2; reuse++) begin
        for (int mis = 0; mis < 2; mis++) begin
          for (int offset = -1; offset <= 3; offset++) begin
            instr older;
            instr victim;
            instr after;
            longint at;
            int t;
            t = $urandom_range(15);
            at = cycle + 8;
            if (reuse == 1) begin
              allocate_tag(t);
              older = make(LOAD, 6, 0, 0, 1'b0);
              issue(older, cycle + 2);
              resolve_at(t, 1'($urandom), at - 1);
            end
            victim = make(2'(kinds[k]), 5, $urandom_range(4), $urandom_range(4), 1'($urandom));
            issue(victim, at);
            after = make(COMPUTE, 2, 5, 1, 1'b1);
            issue(after, at + 1);
            while (cycle < at - 1) begin
              tick();
            end
            if (!tag_live[t]) begin
              allocate_tag(t);
            end
            if (offset >= 0) begin
              resolve_at(t, 1'(mis), at + offset);
            end else begin
              // The tag is resolved one cycle before its first carrier would go, so that word has no tag
              resolve_at(t, 1'(mis), at - 1);
            end
            wait_for(victim, 100, "branch");
            tick(6);
            if (offset >= 0) begin
              cases++;
              if (last_resolution_tag == t && last_resolution_cycle == victim.dispatch_cycle + offset) begin
                hits++;
              end
            end
            issue(make(STORE, 0, 5, 0, 1'b0));
            issue(make(STORE, 0, 2, 0, 1'b0));
            drain();
          end
        end
      end
    end

    // Two tags first seen in one mask, then one of them mispredicts
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        instr victim;
        longint at;
        at = cycle + 6;
        allocate_tag(3);
        allocate_tag(9);
        victim = make(LOAD, 4, 0, 0, 1'b0);
        issue(victim, at);
        issue(make(COMPUTE, 1, 4, 0, 1'b1), at + 1);
        resolve_at(which == 0 ? 9 : 3, 1'b1, at + offset);
        wait_for(victim, 100, "two tags");
        tick(8);
        // The surviving tag keeps carrying new instructions, and its new checkpoint is restored on a mispredict
        if (tag_live[3]) begin
          issue(make(LOAD, 1, 0, 0, 1'b0));
          issue(make(STORE, 0, 4, 0, 1'b0));
          tick(10);
          resolve_at(3, 1'(offset % 2), cycle + 2);
        end
        tick(4);
        issue(make(STORE, 0, 4, 0, 1'b0));
        issue(make(STORE, 0, 1, 0, 1'b0));
        drain();
      end
    end

    // A word waits with disp_ready low (rename log full, or the tile reserve reached) through a resolution of its
    // tag. In the mispredict cases the last four words before it carry the tag too, and the squash makes room.
    for (int mis = 0; mis < 2; mis++) begin
      for (int full = 0; full < 2; full++) begin
        instr waiting;
        instr after;
        instr words [$];
        int count;
        int waited;
        hold_low[P_CMT] = 1'b1;
        count = full == 0 ? 32 : phys_tiles - 8 - (num_banks + 1);
        for (int n = 0; n < count; n++) begin
          words.push_back(full == 0 ? make(n % 2 == 0 ? STORE : ILLEGAL, 0, n % 8, 0, 1'b0) :
                                      make(LOAD, n % 8, 0, 0, 1'b0));
        end
        foreach (words[n]) begin
          if (mis == 1 && n == count - 4) begin
            wait_for(words[n - 1], 200, "room");
            allocate_tag(7);
          end
          issue(words[n]);
        end
        wait_for(words[count - 1], 300, full == 0 ? "rename log" : "tile reserve");
        tick(20);
        if (!tag_live[7]) begin
          allocate_tag(7);
        end
        waiting = make(LOAD, 3, 0, 0, 1'b0);
        issue(waiting);
        tick(6);
        if (waiting.dispatched) begin
          fail($sformatf("dispatch taken with %s",
                         full == 0 ? "32 instructions uncommitted" : "the tile reserve reached"));
        end
        resolve_at(7, 1'(mis), cycle + 1);
        tick(5);
        if (mis == 1) begin
          // Commits are still held, so only the squash can have made room
          after = make(LOAD, 2, 0, 0, 1'b0);
          issue(after);
          waited = 0;
          while (!after.dispatched && waited < 20) begin
            tick();
            waited++;
          end
          if (!after.dispatched) begin
            fail($sformatf("no dispatch within 20 cycles after a mispredict squashed four of %0d waiting words",
                           count));
          end
        end else if (waiting.dispatched) begin
          fail("dispatch taken after a correct resolution with no room made");
        end
        hold_low[P_CMT] = 1'b0;
        issue(make(STORE, 0, 3, 0, 1'b0));
        drain();
      end
    end
    note($sformatf("%0d of %0d same-cycle cases met their intended cycle", hits, cases));
  endtask

  // Consumers dispatched at every offset around the producer's last row
  task automatic test_wakeup();
    int hits;
    int cases;
    clear_gates();
    load_all_tiles();
    drain();
    hits = 0;
    cases = 0;
    for (int producer = 0; producer < 2; producer++) begin
      for (int consumer = 0; consumer < 3; consumer++) begin
        for (int offset = -4; offset <= 6; offset++) begin
          instr first;
          instr reader;
          longint at;
          int waited;
          first = producer == 0 ? make(LOAD, 6, 0, 0, 1'b0) : make(COMPUTE, 6, 1, 2, 1'b1);
          first.last_row_not_before = cycle + 100000;
          issue(first);
          waited = 0;
          while (first.rows_back < 15 && waited < 300) begin
            tick();
            waited++;
          end
          tick(3);
          at = cycle + 10;
          first.last_row_not_before = at - offset;
          case (consumer)
            0: reader = make(COMPUTE, 4, 6, 3, 1'b1);
            1: reader = make(COMPUTE, 4, 0, 6, 1'b1);
            default: reader = make(STORE, 0, 6, 0, 1'b0);
          endcase
          issue(reader, at);
          // An illegal instruction behind the reader may only complete once the reader can issue
          issue(make(ILLEGAL, consumer, 6, 6, 1'b1), at);
          wait_for(reader, 200, "wakeup");
          waited = 0;
          while (!reader.completed && waited < 400) begin
            tick();
            waited++;
          end
          cases++;
          if (first.done_cycle == reader.dispatch_cycle - offset) begin
            hits++;
          end
          if (!reader.completed) begin
            fail($sformatf("%s never completed: producer's last row at cycle %0d, dispatch at %0d",
                           reader.name(), first.done_cycle, reader.dispatch_cycle));
          end
          drain();
        end
      end
    end
    note($sformatf("%0d of %0d wakeup cases met their intended offset", hits, cases));
  endtask

  // Mispredicts at every offset from a victim's dispatch, then reads of what it would have written
  task automatic test_squash();
    int kinds [3] = '{COMPUTE, LOAD, STORE};
    clear_gates();
    load_all_tiles();
    drain();
    foreach (kinds[k]) begin
      for (int busy = 0; busy < 3; busy++) begin
        for (int offset = 0; offset <= 26; offset += (busy == 0 ? 1 : 2)) begin
          instr victim;
          longint at;
          at = cycle + 6;
          if (busy == 1) begin
            // An older operation ahead in every engine delays the victim's issue
            issue(make(COMPUTE, 7, 1, 2, 1'b1), at - 3);
            issue(make(LOAD, 2, 0, 0, 1'b0), at - 2);
            issue(make(STORE, 0, 3, 0, 1'b0), at - 1);
          end
          allocate_tag(11);
          victim = make(2'(kinds[k]), 5, 4, 4, 1'(offset % 2));
          issue(victim, at);
          issue(make(kinds[k] == LOAD ? LOAD : COMPUTE, 1, 5, 3, 1'b1), at + 1);
          if (busy == 2) begin
            // Row 0 waits on the port, or the store port stalls, while the squash lands
            stall_until[P_MUOP] = at + offset + 3;
            stall_until[P_ST] = at + offset + 3;
            stall_until[P_LD] = at + offset / 2;
          end
          resolve_at(11, 1'b1, at + offset);
          wait_for(victim, 100, "squash");
          tick(offset + 4);

          // The correct path writes the same tiles and reads them back
          issue(make(LOAD, 5, 0, 0, 1'b0));
          issue(make(COMPUTE, 1, 5, 4, 1'b1));
          issue(make(STORE, 0, 5, 0, 1'b0));
          issue(make(STORE, 0, 1, 0, 1'b0));
          drain();
        end
      end
    end

    // Enough allocations afterwards to expose a tile lost by any squash
    for (int n = 0; n < 3 * phys_tiles; n++) begin
      issue(make(LOAD, n % 8, 0, 0, 1'b0));
    end
    for (int t = 0; t < 8; t++) begin
      issue(make(STORE, 0, t, 0, 1'b0));
    end
    drain();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    int cycles_reg;
    int write_waits;
    logic [11:0] read_only [4] = '{REG_ID, REG_STATUS, REG_FAIL, REG_CYCLES};
    logic [31:0] id_kept;
    logic [31:0] status_kept;

    load_all_tiles();
    randomize_settings(30, 20);

    // Core reset alone in mid-traffic, four cycles and longer, with a dispatch waiting at release
    for (int n = 0; n < 6; n++) begin
      gen_mode = 1;
      tick($urandom_range(300, 60));
      core_reset_pulse(n == 0 ? 4 : $urandom_range(12, 1));
      gen_mode = 1;
      tick($urandom_range(200, 50));
    end
    gen_mode = 0;
    drain();

    // APB reset alone in mid-access, while tile traffic goes on
    gen_mode = 1;
    for (int n = 0; n < 4; n++) begin
      apb_write(REG_SCRATCH, 32'hDEAD_0000 + n);
      fork
        apb_access(n % 2 == 0, n < 2 ? REG_SCRATCH : REG_CYCLES, 32'h5555_AAAA, 4'hF, data, slverr, aborted);
        begin
          repeat (1 + n % 2) @(posedge pclk);
          #(1.0 + n);
          apb_reset_pulse(2 + n);
        end
      join
      // An access in the first cycle after the release completes normally
      apb_read(REG_SCRATCH, data);
      if (data != 0) begin
        fail($sformatf("SCRATCH reads %h after an APB reset", data));
      end
      apb_read(REG_ID, data);
      if (data[31:16] != 16'h4D51) begin
        fail($sformatf("ID reads %h after an APB reset", data));
      end
    end
    gen_mode = 0;
    drain();

    // An access set up in the cycle that presetn is released waits until the synchronizer lets the APB side go
    begin
      int waits;
      @(posedge pclk);
      #(3.0);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #(4.0);
      presetn = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = REG_ID;
      apb_pstrb = 4'b0000;
      @(posedge pclk);
      #(0.1);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        #(pclk_half_ns - 0.02);
        if (apb_pready) begin
          break;
        end
        waits++;
        if (waits > 50) begin
          fail("APB access after the release of presetn never ended");
          break;
        end
      end
      if (apb_pslverr || apb_prdata[31:16] != 16'h4D51) begin
        fail($sformatf("ID read after the release of presetn ended with pslverr %b, data %h", apb_pslverr,
                       apb_prdata));
      end
      if (waits == 0) begin
        fail("APB access set up in the release cycle of presetn ended before the reset synchronizer released");
      end
      @(posedge pclk);
      #(0.1);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

    // Read-only writes set up in the release cycle of presetn
    apb_read(REG_ID, id_kept);
    foreach (read_only[n]) begin
      @(posedge pclk);
      #(3.0);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #(4.0);
      presetn = 1'b1;
      write_read_only("set up in the release cycle of presetn", read_only[n], 32'hFFFF_FFFF, 4'hF, write_waits);
      if (write_waits == 0) begin
        fail($sformatf("write to %h in the release cycle of presetn was not held for the reset synchronizer",
                       read_only[n]));
      end
    end
    apb_read(REG_ID, data);
    if (data != id_kept) begin
      fail($sformatf("ID reads %h after the writes at the release of presetn", data));
    end

    // Core reset during accesses that need the core side
    for (int n = 0; n < 3; n++) begin
      fork
        begin
          apb_access(1'b0, n == 2 ? REG_FAIL : REG_CYCLES, '0, '0, data, slverr, aborted);
          if (aborted || !slverr) begin
            fail($sformatf("access open across a core reset ended with pslverr %b", slverr));
          end
        end
        begin
          repeat (1) @(posedge pclk);
          #(2.0 + 2 * n);
          core_reset_pulse(n == 0 ? 4 : 40);
        end
      join
      tick(2);
    end

    // Access while the core side is held in reset, then STATUS until it is back
    rst_n = 1'b0;
    tick(3);
    apb_read(REG_STATUS, data);
    if (!data[4]) begin
      fail($sformatf("STATUS %h does not show the core domain in reset", data));
    end
    apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, data, slverr, aborted);
    if (!slverr) begin
      fail("CTRL write with the core domain in reset ended without pslverr");
    end

    // Read-only writes in reset
    check_read_only("with the core domain in reset", REG_ID, 32'hFFFF_FFFF, 4'hF);
    check_read_only("with the core domain in reset", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    @(posedge pclk);
    #(0.1);
    write_read_only("with the core domain in reset", REG_FAIL, 32'hFFFF_FFFF, 4'hF, write_waits);
    @(posedge pclk);
    #(0.1);
    write_read_only("with the core domain in reset", REG_CYCLES, 32'hFFFF_FFFF, 4'hF, write_waits);
    @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    apb_access(1'b0, REG_FAIL, '0, '0, data, slverr, aborted);
    for (int polls = 0; polls < 20; polls++) begin
      apb_read(REG_STATUS, data);
      if (!data[4]) begin
        break;
      end
    end
    if (data[4] || data[0]) begin
      fail($sformatf("STATUS %h after the core reset ended", data));
    end
    apb_read(REG_CYCLES, data);

    // Read-only writes set up in the first pclk cycles after the release of rst_n, at a random pclk phase. At the
    // earliest offsets the APB side still sees the core domain in reset, at the later ones the core side answers.
    // The release is placed just after a clk edge, because one in the last 0.12 ns before an edge would throw off
    // the bench's count of edges since the release.
    apb_read(REG_STATUS, status_kept);
    for (int offset = 0; offset < 5; offset++) begin
      foreach (read_only[n]) begin
        if (offset > 0 && (read_only[n] == REG_ID || read_only[n] == REG_STATUS)) begin
          continue;
        end
        @(posedge clk);
        #(0.3);
        rst_n = 1'b0;
        tick(4);
        @(posedge pclk);
        #(0.5 + $urandom_range(75) / 10.0);
        @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
        if (offset > 0) begin
          repeat (offset) @(posedge pclk);
          #(0.1);
        end
        write_read_only($sformatf("set up %0d pclk cycles after the release of rst_n", offset), read_only[n],
                        32'hFFFF_FFFF, 4'hF, write_waits);
        for (int polls = 0; polls < 20; polls++) begin
          apb_read(REG_STATUS, data);
          if (!data[4]) begin
            break;
          end
        end
        if (data != status_kept) begin
          fail($sformatf("STATUS %h after a write to %h at the release of rst_n, %h before", data, read_only[n],
                         status_kept));
        end
      end
    end
    apb_read(REG_ID, data);
    if (data != id_kept) begin
      fail($sformatf("ID reads %h after the writes at the release of rst_n", data));
    end

    // Core reset in mid-BIST aborts the run, and the next run passes
    @(posedge clk);
    bist_window = 1'b1;
    reset_model();
    apb_write(REG_CTRL, 32'h1);
    tick($urandom_range(900, 100));
    core_reset_pulse(4);
    tick(10);
    for (int polls = 0; polls < 20; polls++) begin
      apb_read(REG_STATUS, data);
      if (!data[4]) begin
        break;
      end
    end
    if (data[4:0] != 5'b01000) begin
      fail($sformatf("STATUS %h after a core reset in mid-BIST, aborted alone expected", data));
    end
    check_read_only("with the aborted flag set", REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    apb_read(REG_FAIL, data);
    if (data != 0) begin
      fail($sformatf("FAIL reads %h after a core reset in mid-BIST", data));
    end
    apb_read(REG_CYCLES, data);
    if (data != 0) begin
      fail($sformatf("CYCLES reads %h after a core reset in mid-BIST", data));
    end
    bist_window = 1'b0;
    run_bist(cycles_reg);
    apb_read(REG_STATUS, data);
    if (data[3]) begin
      fail("aborted flag not cleared by the next start");
    end

    // APB reset in mid-BIST leaves the run alone
    @(posedge clk);
    bist_window = 1'b1;
    reset_model();
    apb_write(REG_CTRL, 32'h1);
    tick(200);
    apb_reset_pulse(3);
    begin
      int cycles_after;
      logic [31:0] fail_reg;
      bist_results('0, cycles_after, fail_reg);
      if (cycles_after != cycles_reg) begin
        fail($sformatf("CYCLES %0d after an APB reset in mid-BIST, %0d before", cycles_after, cycles_reg));
      end
    end
    bist_window = 1'b0;
    drain();

    // Traffic after all of it
    load_all_tiles();
    randomize_settings(30, 20);
    run_random(300);
  endtask

  // Poll STATUS until the APB side no longer sees the core domain in reset
  task automatic status_after_core_reset(input string where, output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[4] && polls < 20);
    if (data[4]) begin
      fail($sformatf("%s: STATUS %h, bit 4 still set %0d reads after the core reset", where, data, polls));
    end
  endtask

  // A core reset during a start write, from its setup phase into the first cycles of its access phase. The write
  // ends with an error and sets aborted, no run is left, and work presented from the release goes through.
  task automatic start_write_reset(real offset, real length);
    instr words [$];
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    int waited;
    bit owed;
    string where;

    where = $sformatf("core reset of %0.2f ns from %0.2f ns after the setup edge of a start write", length, offset);

    // The aborted flag of the last case is cleared by an APB reset
    apb_reset_pulse(2);
    apb_read(REG_STATUS, data);
    if (data[4] || data[3] || data[0]) begin
      fail($sformatf("%s: STATUS %h before the write", where, data));
    end

    // The start may reach the core side before the reset, which must then end the run
    @(posedge clk);
    bist_window = 1'b1;
    reset_model();

    @(posedge pclk);
    #(0.1);
    fork
      apb_transfer(1'b1, REG_CTRL, 32'h1, 4'hF, rdata, slverr, aborted, waits);
      begin
        #(offset - 0.1);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;

        // Loads of every tile, then stores of them, presented once the bench has taken the reset
        wait (!core_reset_fell);
        bist_window = 1'b0;
        for (int t = 0; t < 8; t++) begin
          words.push_back(make(LOAD, t, 0, 0, 1'b0));
        end
        for (int t = 0; t < 8; t++) begin
          words.push_back(make(STORE, 0, t, 0, 1'b0));
        end
        foreach (words[n]) begin
          issue(words[n]);
        end
      end
    join
    if (aborted || !slverr) begin
      fail($sformatf("%s: the write ended with pslverr %b", where, slverr));
    end

    // A run left behind would close the ports for its whole length
    waited = 0;
    do begin
      tick();
      waited++;
      owed = 1'b0;
      foreach (words[n]) begin
        owed |= !words[n].completed;
      end
    end while (owed && waited < 1000);
    foreach (words[n]) begin
      if (!words[n].completed) begin
        fail($sformatf("%s: %s, presented at the release, %s in 1000 cycles", where, words[n].name(),
                       words[n].dispatched ? "did not complete" : "was not dispatched"));
        break;
      end
    end
    drain();

    status_after_core_reset(where, data);
    if (data != 32'h8) begin
      fail($sformatf("%s: STATUS %h once the core side is back, 8 (aborted alone) expected", where, data));
    end
  endtask

  task automatic test_start_reset();
    real lengths [7] = '{0.1, 0.45, 1.3, 2.9, 5.2, 7.79, 10.0};
    max_cycles = cycle + 200000;
    clear_gates();
    drain();
    start_write_reset(0.91, 7.79);
    for (int step = 0; step < 39; step++) begin
      foreach (lengths[n]) begin
        start_write_reset(0.15 + 0.65 * step, lengths[n]);
      end
    end
  endtask

  // Core accesses with a core reset asserted in their last cycle, while apb_pready is high, or in their setup phase.
  // STATUS bit 4 rises at the second pclk edge after the assertion, so an access may still end normally, with its
  // data, at the first two edges and must end with an error after them. Each ends, and core accesses work again.
  int cycles_kept = 0;

  task automatic core_access_reset(int kind, bit in_setup, real offset, real length);
    logic [11:0] addresses [7] = '{REG_CYCLES, REG_FAIL, REG_CTRL, REG_CTRL, REG_FAIL, REG_CYCLES, REG_CTRL};
    logic [31:0] values [7] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1};
    logic [11:0] addr;
    bit write;
    bit start;
    bit read_only;
    logic [31:0] expect_data;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] scratch;
    bit slverr;
    bit aborted;
    int waits;
    int cycles_reg;
    longint reset_edge;
    longint release_edge;
    longint after_reset;
    bit asserted;
    bit released;
    string where;

    addr = addresses[kind];
    write = kind >= 3;
    start = kind == 6;
    read_only = write && addr != REG_CTRL;
    where = $sformatf("%s %h with a core reset of %0.2f ns from %0.2f ns after %s", write ? "write to" : "read of",
                      addr, length, offset, in_setup ? "its setup edge" : "apb_pready rose");

    // CYCLES holds the count of a run, so that a read answered before the reset has something to show
    if (addr == REG_CYCLES && !write) begin
      run_bist(cycles_reg);
      cycles_kept = cycles_reg;
      drain();
    end
    expect_data = addr == REG_CYCLES ? 32'(cycles_kept) : 32'h0;
    if (start) begin
      @(posedge clk);
      bist_window = 1'b1;
      reset_model();
    end

    asserted = 1'b0;
    released = 1'b0;
    reset_edge = 0;
    release_edge = 0;
    @(posedge pclk);
    #(0.1);
    fork
      begin
        if (in_setup) begin
          #(offset - 0.1);
        end else begin
          @(posedge apb_pready);
          #(offset);
        end
        rst_n = 1'b0;
        reset_edge = pclk_edges;
        asserted = 1'b1;
        #(length);
        rst_n = 1'b1;
        release_edge = pclk_edges;
        released = 1'b1;
      end
    join_none
    apb_transfer(write, addr, values[kind], 4'hF, rdata, slverr, aborted, waits);
    wait (asserted);

    // The access as the APB side saw it
    after_reset = apb_end_edge - reset_edge;
    if (aborted) begin
      fail($sformatf("%s: cut short", where));
    end else if (after_reset > 10) begin
      fail($sformatf("%s: ended %0d pclk edges after the reset asserted", where, after_reset));
    end
    if (!aborted && !slverr) begin
      if (after_reset > 2) begin
        fail($sformatf("%s: ended without pslverr %0d pclk edges after the reset asserted, after STATUS bit 4 rose",
                       where, after_reset));
      end else if (read_only) begin
        fail($sformatf("%s: ended without pslverr", where));
      end else if (!write && rdata != expect_data) begin
        fail($sformatf("%s: read %h without pslverr, %h expected", where, rdata, expect_data));
      end
    end else if (read_only && rdata != 0) begin
      fail($sformatf("%s: ended with prdata %h", where, rdata));
    end

    // An access whose first access cycle has STATUS bit 4 at 1 ends with an error. The bit is surely up from the
    // third pclk edge after the assertion to the third after the release.
    if (!rst_n) begin
      apb_transfer(1'b0, REG_CYCLES, '0, '0, data, slverr, aborted, waits);
      wait (released);
      if (apb_access_edge >= reset_edge + 3 && apb_access_edge <= release_edge + 3 && (aborted || !slverr)) begin
        fail($sformatf("%s: a CYCLES read begun in the reset ended with pslverr %b", where, slverr));
      end
    end
    wait (released);
    if (start) begin
      wait (!core_reset_fell);
      bist_window = 1'b0;
    end

    // Once bit 4 falls no run is left, and core and APB accesses work again
    status_after_core_reset(where, data);
    if (start ? data != 32'h8 : data[0]) begin
      fail($sformatf("%s: STATUS %h once the core side is back%s", where, data, start ? ", 8 expected" : ""));
    end
    apb_read(REG_CYCLES, data);
    if (data != 0) begin
      fail($sformatf("%s: CYCLES reads %h after the reset", where, data));
    end
    cycles_kept = 0;
    scratch = $urandom;
    apb_write(REG_SCRATCH, scratch);
    apb_read(REG_SCRATCH, data);
    if (data != scratch) begin
      fail($sformatf("%s: SCRATCH reads %h after the reset, %h written", where, data, scratch));
    end
    apb_read(REG_ID, data);
    if (data != {16'h4D51, 8'(num_banks), 8'h02}) begin
      fail($sformatf("%s: ID reads %h after the reset", where, data));
    end
  endtask

  task automatic test_access_reset();
    real offsets [10] = '{0.02, 0.6, 2.5, 5.0, 7.5, 9.0, 9.6, 9.9, 9.95, 9.99};
    real lengths [4] = '{0.2, 1.7, 24.0, 63.0};
    real setup_offsets [3] = '{1.0, 6.0, 9.8};
    max_cycles = cycle + 400000;
    clear_gates();
    drain();
    for (int kind = 0; kind < 7; kind++) begin
      foreach (offsets[o]) begin
        foreach (lengths[n]) begin
          core_access_reset(kind, 1'b0, offsets[o], lengths[n]);
        end
      end
      foreach (setup_offsets[o]) begin
        core_access_reset(kind, 1'b1, setup_offsets[o], 0.2);
        core_access_reset(kind, 1'b1, setup_offsets[o], 24.0);
      end
    end
  endtask

  // One round of squashed loads: a load of t6 whose rows are held back, then two loads behind it that carry a new
  // tag, mispredicted 22 cycles after the first of them, with the rows of t6 from three cycles later
  task automatic reserve_round(int tag);
    instr first;
    instr carrier;
    longint squash_at;
    stall_until[P_LD] = cycle + 100000;
    first = make(LOAD, 6, 0, 0, 1'b0);
    issue(first);
    wait_for(first, 100, "reserve");
    allocate_tag(tag);
    carrier = make(LOAD, 5, 0, 0, 1'b0);
    issue(carrier);
    issue(make(LOAD, 4, 0, 0, 1'b0));
    wait_for(carrier, 100, "reserve");
    squash_at = carrier.dispatch_cycle + 22;
    resolve_at(tag, 1'b1, squash_at);
    stall_until[P_LD] = squash_at + 3;
    while (cycle <= squash_at) begin
      tick();
    end
    issue(make(LOAD, 5, 0, 0, 1'b0));
    issue(make(STORE, 0, 5, 0, 1'b0));
    issue(make(STORE, 0, 4, 0, 1'b0));
    drain();
  endtask

  // Loads of t0 and t1 in turn with commits held, up to the rename log's 32. No more may go than leave
  // NUM_BANKS + 2 tiles free, and every tile reads back once commits resume.
  task automatic reserve_fill();
    instr words [$];
    int accepted;
    int limit;
    hold_low[P_CMT] = 1'b1;
    for (int n = 0; n < 32; n++) begin
      words.push_back(make(LOAD, n % 2, 0, 0, 1'b0));
      issue(words[n]);
    end
    tick(300);
    accepted = 0;
    foreach (words[n]) begin
      accepted += int'(words[n].dispatched);
    end
    limit = phys_tiles - 8 - (num_banks + 1);
    note($sformatf("tile reserve: %0d of 32 loads taken with commits held, at most %0d may be", accepted, limit));
    if (accepted > limit) begin
      fail($sformatf("%0d loads taken with commits held, at most %0d leave more than %0d of %0d tiles free", accepted,
                     limit, num_banks + 1, phys_tiles));
    end
    hold_low[P_CMT] = 1'b0;
    for (int t = 0; t < 8; t++) begin
      issue(make(STORE, 0, t, 0, 1'b0));
    end
    drain();
  endtask

  // The first reserve check follows 30 rounds, and later ones more rounds, so that the allocation count wraps
  // several times between them
  task automatic test_reserve();
    int rounds [3] = '{30, 34, 30};
    int tag;
    clear_gates();
    load_all_tiles();
    drain();
    tag = 0;
    foreach (rounds[n]) begin
      for (int round = 0; round < rounds[n]; round++) begin
        reserve_round(tag);
        tag = (tag + 5) % 16;
      end
      reserve_fill();
    end
  endtask

  // New destinations take the next bank in rotation, so a fresh tile in each round lands in the next bank. Each is
  // read at once on operand port A, on operand port B and on the store port, and a compute result is stored too.
  task automatic test_bank_reads();
    clear_gates();
    load_all_tiles();
    drain();
    for (int n = 0; n < 2 * phys_tiles; n++) begin
      int x;
      x = n % 8;
      issue(make(LOAD, x, 0, 0, 1'b0));
      issue(make(COMPUTE, (x + 3) % 8, x, (x + 1) % 8, 1'b1));
      issue(make(COMPUTE, (x + 5) % 8, (x + 2) % 8, x, 1'b1));
      issue(make(STORE, 0, x, 0, 1'b0));
      issue(make(STORE, 0, (x + 3) % 8, 0, 1'b0));
    end
    drain();
    for (int t = 0; t < 8; t++) begin
      issue(make(STORE, 0, t, 0, 1'b0));
    end
    drain();
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    for (int p = 0; p < PORTS; p++) begin
      gap_pct[p] = 0;
      stall_until[p] = 0;
      hold_low[p] = 1'b0;
    end
    for (int t = 0; t < 16; t++) begin
      tag_live[t] = 1'b0;
      tag_order[t] = 0;
      tag_free_cycle[t] = -1;
    end
    for (int n = 0; n < 128; n++) begin
      rob_busy[n] = 1'b0;
      rob_held[n] = 1'b0;
      rob_owner[n] = null;
    end
    for (int t = 0; t < 8; t++) begin
      arch_known[t] = 1'b0;
      arch_writer[t] = 0;
    end
    $display("mxiq_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    start_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "random": test_random();
      "stalls": test_stalls();
      "branch": test_branch();
      "wakeup": test_wakeup();
      "squash": test_squash();
      "resets": test_resets();
      "start_reset": test_start_reset();
      "access_reset": test_access_reset();
      "reserve": test_reserve();
      "bank_reads": test_bank_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("mxiq_tb: %0d cycles, %0d dispatched, %0d completed, %0d committed, %0d squashed by %0d mispredicts",
             cycle, dispatched_count, completed_count, committed_count, squashed_count, mispredict_count);
    if (dispatched_count == 0 || committed_count == 0) begin
      fail("no instruction went through the block");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
