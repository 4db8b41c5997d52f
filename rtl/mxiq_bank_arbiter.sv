// Bank arbitration for the five row streams, oldest operation first.
// Each bank serves one access a cycle. A request loses only to another
// request for the same bank that is older by issue age, or of equal age and
// earlier in the order compute A, compute B, store, result, load. The grant
// drives the bank pins in the same cycle, so the compares are kept flat.

module mxiq_bank_arbiter #(
  parameter int NUM_BANKS = 8,
  localparam int BW = $clog2(NUM_BANKS)
) (
  // Compute engine, source A and B
  input  logic                      a_req,
  input  logic [BW-1:0]             a_bank,
  input  logic [5:0]                a_addr,
  input  logic                      b_req,
  input  logic [BW-1:0]             b_bank,
  input  logic [5:0]                b_addr,
  input  logic                      b_from_a,
  input  logic [5:0]                compute_age,
  output logic                      a_grant,
  output logic                      b_grant,

  // Store engine
  input  logic                      s_req,
  input  logic [BW-1:0]             s_bank,
  input  logic [5:0]                s_addr,
  input  logic [5:0]                s_age,
  output logic                      s_grant,

  // Result writer
  input  logic                      r_req,
  input  logic [BW-1:0]             r_bank,
  input  logic [5:0]                r_addr,
  input  logic [5:0]                r_age,
  output logic                      r_grant,

  // Load engine
  input  logic                      l_req,
  input  logic [BW-1:0]             l_bank,
  input  logic [5:0]                l_addr,
  input  logic [5:0]                l_age,
  output logic                      l_grant,

  // Tile register file
  output logic [NUM_BANKS-1:0]      bank_ce,
  output logic [NUM_BANKS-1:0]      bank_we,
  output logic [NUM_BANKS-1:0][5:0] bank_addr,
  output logic [NUM_BANKS-1:0]      bank_wsel,
  output logic [BW-1:0]             rd_a_bank,
  output logic                      rd_a_en,
  output logic [BW-1:0]             rd_b_bank,
  output logic                      rd_b_en,
  output logic [BW-1:0]             rd_s_bank,
  output logic                      rd_s_en
);

  localparam int N = 5;

  logic [N-1:0]         req;
  logic [N-1:0][BW-1:0] bank;
  logic [N-1:0][5:0]    addr;
  logic [N-1:0][5:0]    age;
  logic [N-1:0][N-1:0]  beats;
  logic [N-1:0]         grant;

  assign req = {l_req, r_req, s_req, b_req, a_req};
  assign bank = {l_bank, r_bank, s_bank, b_bank, a_bank};
  assign addr = {l_addr, r_addr, s_addr, b_addr, a_addr};
  assign age = {l_age, r_age, s_age, compute_age, compute_age};

  // Pairwise priority from ages alone
  // Ages wrap at 64 and at most 32 operations are in flight, so j is older
  // than i when age[i] - age[j] lies in 1..31.
  logic [N-1:0][N-1:0][5:0] distance;
  logic [N-1:0]             blocked;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        distance[i][j] = age[i] - age[j];
        if (j == i) begin
          beats[j][i] = 1'b0;
        end else if (distance[i][j] == '0) begin
          beats[j][i] = j < i;
        end else begin
          beats[j][i] = !distance[i][j][5];
        end
      end
    end
  end

  // A request wins unless a same-bank rival beats it
  always_comb begin
    for (int i = 0; i < N; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j != i && req[j] && bank[j] == bank[i] && beats[j][i]) begin
          blocked[i] = 1'b1;
        end
      end
      grant[i] = req[i] && !blocked[i];
    end

    // A compute pair in two banks is granted whole or not at all
    if (req[0] && req[1] && bank[0] != bank[1] && !(grant[0] && grant[1])) begin
      grant[0] = 1'b0;
      grant[1] = 1'b0;
    end
  end

  assign a_grant = grant[0];
  assign b_grant = grant[1];
  assign s_grant = grant[2];
  assign r_grant = grant[3];
  assign l_grant = grant[4];

  // Bank pins
  logic [NUM_BANKS-1:0][N-1:0] hit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < N; i++) begin
        hit[b][i] = grant[i] && bank[i] == BW'(b);
      end
      bank_ce[b] = |hit[b];
      bank_we[b] = hit[b][3] || hit[b][4];
      bank_wsel[b] = hit[b][4];
      bank_addr[b] = '0;
      for (int i = 0; i < N; i++) begin
        bank_addr[b] = bank_addr[b] | (hit[b][i] ? addr[i] : 6'd0);
      end
    end
  end

  // Read port steering
  assign rd_a_bank = a_bank;
  assign rd_a_en = grant[0];
  assign rd_b_bank = b_from_a ? a_bank : b_bank;
  assign rd_b_en = grant[1] || (grant[0] && b_from_a);
  assign rd_s_bank = s_bank;
  assign rd_s_en = grant[2];

endmodule
