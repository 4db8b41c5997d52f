// Behavioural model of the kit's fakeregfile_32x46 macro, simulation only

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  localparam int WIDTH = 46;
  localparam int MAX_FAULTS = 8;

  logic [45:0] mem [32];

  // Injected read faults
  // +mem_faults=TABLE loads tests/cases/TABLE.txt. A line "FAIL_BIT PATH WORD BIT FIRST LAST STEP" applies to the
  // instance whose path contains PATH: while the BIST pass count is FIRST to LAST, a read of WORD returns bit
  // BIT + STEP x (pass - FIRST) inverted. Lines that do not start with a number are comments.
  int fault_count = 0;
  int fault_word [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  int fault_first [MAX_FAULTS];
  int fault_last [MAX_FAULTS];
  int fault_step [MAX_FAULTS];
  int pass_count = 0;
  bit zero_write_q = 1'b0;

  function automatic string plain_path(string path);
    string result = "";
    for (int n = 0; n < path.len(); n++) begin
      if (path[n] != "\\" && path[n] != " ") begin
        result = {result, path.substr(n, n)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++) begin
      if (text.substr(n, n + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string table_name;
    string line;
    string path;
    string here;
    int fd;
    int fail_bit;
    int word;
    int bit_index;
    int first;
    int last;
    int step;
    if ($value$plusargs("mem_faults=%s", table_name)) begin
      here = plain_path($sformatf("%m"));
      fd = $fopen({"tests/cases/", table_name, ".txt"}, "r");
      if (fd == 0) begin
        $fatal(1, "%s: no fault table tests/cases/%s.txt", here, table_name);
      end
      while ($fgets(line, fd) != 0) begin
        if ($sscanf(line, "%d %s %d %d %d %d %d", fail_bit, path, word, bit_index, first, last, step) == 7 &&
            contains(here, path)) begin
          if (fault_count == MAX_FAULTS || word < 0 || word > 31 || bit_index < 0 || first < 0 || last < first) begin
            $fatal(1, "%s: bad or too many faults at: %s", here, line);
          end
          fault_word[fault_count] = word;
          fault_bit[fault_count] = bit_index;
          fault_first[fault_count] = first;
          fault_last[fault_count] = last;
          fault_step[fault_count] = step;
          fault_count++;
        end
      end
      $fclose(fd);
    end
  end

  // BIST passes are counted by their first element, zeros written to word 0 and then to word 1 in the next cycle
  always_ff @(posedge wclk) begin
    if (fault_count != 0) begin
      if (wen_in && waddr_in == 5'd1 && wdata_in == '0 && wmask_in == '1 && zero_write_q) begin
        pass_count <= pass_count + 1;
      end
      zero_write_q <= wen_in && waddr_in == 5'd0 && wdata_in == '0 && wmask_in == '1;
    end
  end

  function automatic logic [45:0] fault_flip(logic [4:0] addr);
    logic [45:0] flip = '0;
    for (int n = 0; n < fault_count; n++) begin
      if (int'(addr) == fault_word[n] && pass_count >= fault_first[n] && pass_count <= fault_last[n]) begin
        flip[(fault_bit[n] + fault_step[n] * (pass_count - fault_first[n])) % WIDTH] = 1'b1;
      end
    end
    return flip;
  endfunction

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ fault_flip(raddr_in);
    end
  end

endmodule
