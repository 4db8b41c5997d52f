// Reference model types for the mxiq testbench

package mxiq_tb_pkg;

  typedef logic [511:0] row_t;

  localparam logic [1:0] COMPUTE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] STORE = 2'd2;
  localparam logic [1:0] ILLEGAL = 2'd3;

  // Matrix unit function
  // Row r of a result depends on both operand rows, the operation word and the row number, so that a
  // row swapped between operations, rows or ports shows up in the tile that is stored later.
  function automatic row_t result_row(row_t a, row_t b, logic [59:0] op, int r);
    row_t pattern;
    pattern = {8{op, r[3:0]}};
    return a ^ {b[500:0], b[511:501]} ^ pattern;
  endfunction

  function automatic row_t random_row();
    row_t value;
    for (int i = 0; i < 16; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      COMPUTE: return "compute";
      LOAD: return "load";
      STORE: return "store";
      default: return "illegal";
    endcase
  endfunction

  class instr;
    int seq;
    logic [1:0] kind;
    logic [6:0] rob;
    logic [15:0] mask;
    logic [15:0] live_mask;
    logic [2:0] dst;
    logic [2:0] src_a;
    logic [2:0] src_b;
    logic b_used;
    logic [59:0] op;

    // Expected rows: operands of a compute, data of a load or store, result of a compute
    row_t a_rows[16];
    row_t b_rows[16];
    row_t out_rows[16];
    bit a_known;
    bit b_known;
    bit out_known;

    // Architectural value of dst before this instruction, for squash recovery
    row_t old_rows[16];
    bit old_known;
    int old_writer;
    int a_writer;
    int b_writer;

    // Progress at the ports
    bit dispatched;
    bit squashed;
    bit completed;
    bit committed;
    bit closed;
    longint dispatch_cycle;
    longint squash_cycle;
    longint done_cycle;
    int rows_sent;
    int rows_back;
    int rows_at_squash;
    longint backpressure_at_squash;
    int head_waits;
    longint first_row_cycle;

    // Directed timing
    longint present_from;
    longint last_row_not_before;
    logic spare;

    function new(int seq_in);
      seq = seq_in;
      kind = ILLEGAL;
      rob = '0;
      mask = '0;
      live_mask = '0;
      dst = '0;
      src_a = '0;
      src_b = '0;
      b_used = 1'b0;
      op = {seq_in[31:0], 28'(seq_in * 32'h9E37)};
      a_known = 1'b0;
      b_known = 1'b0;
      out_known = 1'b0;
      old_known = 1'b0;
      old_writer = 0;
      a_writer = 0;
      b_writer = 0;
      dispatched = 1'b0;
      squashed = 1'b0;
      completed = 1'b0;
      committed = 1'b0;
      closed = 1'b0;
      dispatch_cycle = -1;
      squash_cycle = -1;
      done_cycle = -1;
      rows_sent = 0;
      rows_back = 0;
      rows_at_squash = 0;
      backpressure_at_squash = 0;
      head_waits = 0;
      first_row_cycle = -1;
      present_from = 0;
      last_row_not_before = 0;
      spare = 1'b0;
    endfunction

    function logic [95:0] word();
      logic [95:0] value;
      value = '0;
      value[1:0] = kind;
      value[8:2] = rob;
      value[24:9] = mask;
      value[27:25] = dst;
      value[30:28] = src_a;
      value[33:31] = src_b;
      value[34] = b_used;
      value[35] = spare;
      value[95:36] = op;
      return value;
    endfunction

    function bit writes_tile();
      return kind == COMPUTE || kind == LOAD;
    endfunction

    function string name();
      return $sformatf("%s #%0d rob %0d", kind_name(kind), seq, rob);
    endfunction
  endclass

endpackage
