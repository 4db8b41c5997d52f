// Tile rename, the front of the block.
// A dispatched word is registered at the port and renamed in the next cycle: its sources read the map and the
// scoreboard, its destination takes a tile from the free list, the old mapping goes into the rename log, and any tag
// that first shows in its mask saves the map in that tag's checkpoint. Commit pops the log and frees the old tile. The
// registered branch resolution is applied before rename's own work, and a mispredict restores the map from the tag's
// checkpoint, cuts the log back to that checkpoint and frees the squashed destinations.

module mxiq_rename #(
  parameter int NUM_BANKS = 8,
  localparam int PT = 4 * NUM_BANKS,
  localparam int PTW = $clog2(PT)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 bist_busy,

  // Dispatch
  input  logic                 disp_valid,
  output logic                 disp_ready,
  // Bit 35 is spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          disp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Branch resolution
  input  logic                 br_valid,
  output logic                 br_ready,
  input  logic [3:0]           br_tag,
  input  logic                 br_mispredict,

  // Resolution bus to every unit
  output logic                 res_valid,
  output logic                 res_mispredict,
  output logic [3:0]           res_tag,

  // Commit
  input  logic                 rob_cmt_valid,
  output logic                 rob_cmt_ready,

  // Wakeups from the sequencer
  input  logic                 wake0_valid,
  input  logic [PTW-1:0]       wake0_tile,
  input  logic                 wake1_valid,
  input  logic [PTW-1:0]       wake1_tile,

  // Issue queue
  output logic                 ren_valid,
  output logic [1:0]           ren_kind,
  output logic [6:0]           ren_rob,
  output logic [59:0]          ren_op,
  output logic [15:0]          ren_mask,
  output logic                 ren_b_used,
  output logic [PTW-1:0]       ren_dst_p,
  output logic [PTW-1:0]       ren_srca_p,
  output logic [PTW-1:0]       ren_srcb_p,
  output logic                 ren_srca_ready,
  output logic                 ren_srcb_ready
);

  import mxiq_pkg::*;

  localparam int IW = $clog2(LOG_DEPTH);
  localparam int BANK_FIELD = PTW - 2;

  logic                               hold;

  logic                               stage_valid;
  logic [1:0]                         stage_kind;
  logic [6:0]                         stage_rob;
  logic [15:0]                        stage_mask;
  logic [2:0]                         stage_dst;
  logic [2:0]                         stage_src_a;
  logic [2:0]                         stage_src_b;
  logic                               stage_b_used;
  logic [59:0]                        stage_op;
  logic                               disp_fire;
  logic                               next_needs_dst;

  logic [TAGS-1:0]                    tag_clear;
  logic [TAGS-1:0]                    tag_kill;
  logic [TAGS-1:0]                    mask_now;
  logic                               go;
  logic                               uses_a;
  logic                               uses_b;
  logic                               needs_dst;
  logic                               allocate;

  logic [ARCH_TILES-1:0][PTW-1:0]     map_q;
  logic [ARCH_TILES-1:0][PTW-1:0]     reset_map;
  logic [PTW-1:0]                     tile_a;
  logic [PTW-1:0]                     tile_b;
  logic [PTW-1:0]                     tile_old;
  logic [NUM_BANKS-1:0]               source_banks;
  logic [NUM_BANKS-1:0]               own_banks;
  logic [NUM_BANKS-1:0]               previous_banks;
  logic [NUM_BANKS-1:0]               avoid_banks;

  logic [PT-1:0]                      free;
  logic                               next_above_reserve;
  logic                               next_above_reserve_one;
  logic [PT-1:0]                      alloc_onehot;
  logic [PT-1:0]                      alloc_taken;
  logic [PTW-1:0]                     alloc_tile;
  logic                               ready_a;
  logic                               ready_b;

  logic [IW:0]                        log_tail;
  logic                               log_next_space_one;
  logic                               log_next_space_two;
  logic                               commit;
  logic [PT-1:0]                      commit_release;
  logic                               commit_has_old;
  logic [LOG_DEPTH-1:0]               squash_range;
  logic [PT-1:0]                      squash_release;

  logic [TAGS-1:0]                    ckpt_valid;
  logic [TAGS-1:0]                    ckpt_take;
  logic                               restore;
  logic [ARCH_TILES-1:0][PTW-1:0]     restore_map;
  logic [IW:0]                        restore_start;
  logic [IW:0]                        restore_alloc_count;
  logic [IW:0]                        alloc_count;
  logic [IW:0]                        squash_difference;
  logic [PTW:0]                       squash_count;

  // BIST holds the functional logic in reset
  assign hold = rst | bist_busy;

  // Port readies
  // disp_ready and rob_cmt_ready come straight from flops to meet the input budgets. The dispatch ready is worked
  // out a cycle early from the next state of the log and the free list, with the word taken this cycle as the
  // instruction in rename, so it keeps the tile reserve whatever the kind of the word offered next. The queue needs
  // no check of its own, because every entry in it also holds a log entry and both are 32 deep.
  assign br_ready = ~hold;

  assign disp_fire = disp_valid & disp_ready & ~hold;
  assign next_needs_dst = disp_fire & ((disp_data[1:0] == KIND_COMPUTE) | (disp_data[1:0] == KIND_LOAD));

  always_ff @(posedge clk) begin
    if (hold) begin
      disp_ready <= 1'b0;
      rob_cmt_ready <= 1'b0;
    end else begin
      disp_ready <= (disp_fire ? log_next_space_two : log_next_space_one)
                  & (next_needs_dst ? next_above_reserve_one : next_above_reserve);
      rob_cmt_ready <= 1'b1;
    end
  end

  // Commit register
  // The log pops and frees the old tile one cycle after the handshake. A mispredict in that cycle never covers the
  // committed instruction, because the ROB commits only once all its branches have resolved.
  always_ff @(posedge clk) begin
    if (hold) begin
      commit <= 1'b0;
    end else begin
      commit <= rob_cmt_valid & rob_cmt_ready;
    end
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (hold) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= disp_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_fire) begin
      stage_kind <= disp_data[1:0];
      stage_rob <= disp_data[8:2];
      stage_mask <= disp_data[24:9];
      stage_dst <= disp_data[27:25];
      stage_src_a <= disp_data[30:28];
      stage_src_b <= disp_data[33:31];
      stage_b_used <= disp_data[34];
      stage_op <= disp_data[95:36];
    end
  end

  // Resolution register
  always_ff @(posedge clk) begin
    if (hold) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= br_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (br_valid) begin
      res_mispredict <= br_mispredict;
      res_tag <= br_tag;
    end
  end

  // Resolution applied before rename
  always_comb begin
    tag_clear = '0;
    tag_kill = '0;
    tag_clear[res_tag] = res_valid & ~res_mispredict;
    tag_kill[res_tag] = res_valid & res_mispredict;
  end

  assign mask_now = stage_mask & ~tag_clear;
  assign go = stage_valid & ~(|(stage_mask & tag_kill));

  // Instruction fields by kind
  assign uses_a = (stage_kind == KIND_COMPUTE) | (stage_kind == KIND_STORE);
  assign uses_b = (stage_kind == KIND_COMPUTE) & stage_b_used;
  assign needs_dst = (stage_kind == KIND_COMPUTE) | (stage_kind == KIND_LOAD);
  assign allocate = go & needs_dst;

  // Map read
  assign tile_a = map_q[stage_src_a];
  assign tile_b = map_q[stage_src_b];
  assign tile_old = map_q[stage_dst];

  // Banks to avoid for the new tile
  // These are the sources' banks and every bank of the instruction renamed before this one, which will most likely
  // run beside it in the engines.
  always_comb begin
    source_banks = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (uses_a && (tile_a[PTW-1:2] == BANK_FIELD'(b))) begin
        source_banks[b] = 1'b1;
      end
      if (uses_b && (tile_b[PTW-1:2] == BANK_FIELD'(b))) begin
        source_banks[b] = 1'b1;
      end
    end
  end

  assign avoid_banks = source_banks | previous_banks;

  always_comb begin
    own_banks = source_banks;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (allocate && (alloc_tile[PTW-1:2] == BANK_FIELD'(b))) begin
        own_banks[b] = 1'b1;
      end
    end
  end

  // A squash leaves this register alone
  always_ff @(posedge clk) begin
    if (hold) begin
      previous_banks <= '0;
    end else if (go) begin
      previous_banks <= own_banks;
    end
  end

  mxiq_allocator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_allocator (
    .clk         (clk),
    .rst         (hold),
    .allocate    (allocate),
    .free        (free),
    .avoid_banks (avoid_banks),
    .tile_onehot (alloc_onehot),
    .tile        (alloc_tile)
  );

  assign alloc_taken = allocate ? alloc_onehot : '0;

  mxiq_free_list #(
    .NUM_BANKS (NUM_BANKS)
  ) u_free_list (
    .clk                    (clk),
    .rst                    (hold),
    .take                   (alloc_taken),
    .give_back              (commit_release | squash_release),
    .take_one               (allocate),
    .commit_one             (commit_has_old),
    .squash_count           (squash_count),
    .free                   (free),
    .next_above_reserve     (next_above_reserve),
    .next_above_reserve_one (next_above_reserve_one)
  );

  mxiq_scoreboard #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scoreboard (
    .clk         (clk),
    .rst         (hold),
    .allocate    (alloc_taken),
    .wake0_valid (wake0_valid),
    .wake0_tile  (wake0_tile),
    .wake1_valid (wake1_valid),
    .wake1_tile  (wake1_tile),
    .tile_a      (tile_a),
    .tile_b      (tile_b),
    .ready_a     (ready_a),
    .ready_b     (ready_b)
  );

  mxiq_rename_log #(
    .NUM_BANKS (NUM_BANKS)
  ) u_log (
    .clk            (clk),
    .rst            (hold),
    .write          (go),
    .has_dst        (needs_dst),
    .new_tile       (alloc_tile),
    .old_tile       (tile_old),
    .tail           (log_tail),
    .next_space_one (log_next_space_one),
    .next_space_two (log_next_space_two),
    .commit         (commit),
    .commit_release (commit_release),
    .commit_has_old (commit_has_old),
    .squash         (restore),
    .squash_start   (restore_start),
    .squash_range   (squash_range),
    .squash_release (squash_release)
  );

  // Checkpoints
  // A tag takes a checkpoint at its first carrier, after this cycle's resolution has been applied to the mask.
  assign ckpt_take = go ? (mask_now & ~ckpt_valid) : '0;

  mxiq_checkpoints #(
    .NUM_BANKS (NUM_BANKS)
  ) u_checkpoints (
    .clk                 (clk),
    .rst                 (hold),
    .take                (ckpt_take),
    .map                 (map_q),
    .log_tail            (log_tail),
    .alloc_count         (alloc_count),
    .res_valid           (res_valid),
    .res_mispredict      (res_mispredict),
    .res_tag             (res_tag),
    .squash_range        (squash_range),
    .valid               (ckpt_valid),
    .restore             (restore),
    .restore_map         (restore_map),
    .restore_start       (restore_start),
    .restore_alloc_count (restore_alloc_count)
  );

  // Allocations since reset, wrapping
  // A checkpoint keeps the count of its dispatch, so the difference is the number of tiles that a squash returns.
  always_ff @(posedge clk) begin
    if (hold) begin
      alloc_count <= '0;
    end else if (restore) begin
      alloc_count <= restore_alloc_count;
    end else if (allocate) begin
      alloc_count <= alloc_count + 1'b1;
    end
  end

  // The difference is taken at the counter's own width, because it wraps there, and only then widened
  assign squash_difference = alloc_count - restore_alloc_count;
  assign squash_count = restore ? (PTW+1)'(squash_difference) : '0;

  // Map table
  // Architectural tile a starts in bank a mod NUM_BANKS, so a steady kernel begins spread over the banks.
  always_comb begin
    for (int a = 0; a < ARCH_TILES; a++) begin
      reset_map[a] = PTW'((a % NUM_BANKS) * 4 + a / NUM_BANKS);
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      map_q <= reset_map;
    end else if (restore) begin
      map_q <= restore_map;
    end else if (allocate) begin
      map_q[stage_dst] <= alloc_tile;
    end
  end

  // To the issue queue
  assign ren_valid = go;
  assign ren_kind = stage_kind;
  assign ren_rob = stage_rob;
  assign ren_op = stage_op;
  assign ren_mask = mask_now;
  assign ren_b_used = uses_b;
  assign ren_dst_p = alloc_tile;
  assign ren_srca_p = tile_a;
  assign ren_srcb_p = tile_b;
  assign ren_srca_ready = ~uses_a | ready_a;
  assign ren_srcb_ready = ~uses_b | ready_b;

endmodule
