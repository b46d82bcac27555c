// One correlation engine: channels A and B over pulse delay -512 to +511
//
// The sides keep the gated hit counts of recent pulses in their rings. The engine
// takes blocks of 512 A pulses in order, decides each block's outcome once its
// pulses are complete, and counts a block in passes: each pass ANDs one A plane of
// the block with a sliding window of one B plane, two count trees add one
// popcount per cycle to the bins of either sign of delay, and a multiplier weights
// the counts by the planes. The first reads of the next pass or reload use the
// last cycles of the current one, so consecutive passes follow without a gap.
// Retired blocks send their counts to the unit's bank totals.
module corr_engine
  import tcspc_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core,

  input  lane_beat_t      beat [4],

  input  logic            enable,
  input  logic [3:0]      channel_a,
  input  logic [3:0]      channel_b,
  input  logic [15:0]     gate_a_low,
  input  logic [15:0]     gate_a_high,
  input  logic [15:0]     gate_b_low,
  input  logic [15:0]     gate_b_high,
  input  logic [2:0]      planes_a,        // LA - 1
  input  logic [2:0]      planes_b,        // LB - 1
  input  logic [1:0]      stride,          // S - 1

  input  logic            swap_pending,
  input  logic            active_bank,
  input  logic            swap_abandon,
  input  logic [10:0]     swap_block,      // first block of the new bank
  input  logic [3:0]      lane_old,        // lane bound below the swap index, or none
  input  logic [3:0][1:0] lane_high,       // lane bound index above bit 19, mod 3

  output logic            running,
  output logic            drained,
  output logic [31:0]     status,

  output logic            tally_valid,
  output logic            tally_pending,   // a record or an unlocked count of the old bank waits
  input  logic            tally_grant,
  output logic [41:0]     tally,           // zero unless granted a cycle before

  input  logic            read,
  input  logic [9:0]      read_bin,
  output logic [31:0]     read_data,
  input  logic            flags_clear,
  output logic [4:0]      flags,           // idle bank: forced, saturated, break, loss, overrun

  input  logic            clearing,
  input  logic [8:0]      clear_address
);

  localparam logic [2:0] COUNTED = 3'd0;
  localparam logic [2:0] SKIPPED = 3'd1;
  localparam logic [2:0] LOSS    = 3'd2;
  localparam logic [2:0] BREAK   = 3'd3;
  localparam logic [2:0] OVERRUN = 3'd4;
  localparam logic [2:0] FORCED  = 3'd5;

  localparam logic [1:0] TALLY_RETIRE   = 2'd0;
  localparam logic [1:0] TALLY_DEFICIT  = 2'd1;
  localparam logic [1:0] TALLY_UNLOCKED = 2'd2;

  // Block numbers are kept to 11 bits. Every block number that the engine compares
  // lies within a few hundred blocks of the others, so the sign of an 11-bit
  // difference orders them. The lanes run at most a kept holdover (below 256 blocks)
  // and a few laps of the rings ahead of the engine, and the window and the shadow
  // are dropped once their blocks have retired.
  function automatic logic earlier(input logic [10:0] a, input logic [10:0] b);
    return $signed(11'(a - b)) < 11'sd0;
  endfunction

  // value <= limit for a constant limit, written out so that it maps to LUTs
  // rather than to a carry chain
  function automatic logic not_above(input logic [8:0] value, input logic [8:0] limit);
    logic above, same;
    above = 1'b0;
    same  = 1'b1;
    for (int n = 8; n >= 0; n--) begin
      above = above || same && value[n] && !limit[n];
      same  = same && value[n] == limit[n];
    end
    return !above;
  endfunction

  // Residues mod 3 go digit by digit in base 4, since 4 is 1 mod 3. Each step is
  // a small table, where an adder tree would cost a carry chain per level.
  function automatic logic [1:0] add_mod3(input logic [1:0] residue, input logic [1:0] digit);
    return 2'((3'(residue) + 3'(digit)) % 3'd3);
  endfunction

  function automatic logic [1:0] residue_mod3(input logic [1:0] residue, input logic [5:0] digits);
    logic [1:0] sum;
    sum = residue;
    for (int d = 0; d < 3; d++)
      sum = add_mod3(sum, digits[2*d +: 2]);
    return sum;
  endfunction

  // run state

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    STOP
  } run_t;

  run_t run;
  logic side_active;
  logic reset_sync;     // the core reset for flip-flops that take it synchronously

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      reset_sync <= 1'b1;
    else
      reset_sync <= 1'b0;

  assign side_active = run != IDLE;
  assign running     = run == RUN || run == STOP;

  // sides

  logic            bound_valid_a, bound_valid_b;
  logic [16:0]     bound_a, bound_b;        // groups of the lane bounds
  logic [16:0]     free_a, free_b;
  logic            abandon;
  logic            read_a, read_b;
  logic [16:0]     read_group_a, read_group_b;
  logic [7:0][7:0] counts_a, counts_b;
  logic            count_write_a, count_write_b;
  logic [10:0]     count_block_a, count_block_b;
  logic [15:0]     count_value_a, count_value_b;
  logic [10:0]     done_a, done_b;
  logic [10:0]     decide_block;     // next block to decide
  logic [9:0]      eval_block;
  logic            eval_skip;
  logic            settled_a, settled_b;
  logic            loss_a, loss_b, own_a, own_b;
  logic            epoch_a, epoch_b;
  logic [9:0]      epoch_block_a, epoch_block_b;
  logic            epoch_bottom_a, epoch_bottom_b, epoch_top_a, epoch_top_b;
  logic            overrun_a, overrun_b;
  logic            unknown_a, unknown_b;
  logic            unlocked_a, unlocked_b;
  logic            late_a, late_b;


  corr_side #(.RANGE_B(1'b0)) side_a (
    .clk_core, .rst_core, .beat,
    .channel       (channel_a),
    .gate_low      (gate_a_low),
    .gate_high     (gate_a_high),
    .active        (side_active),
    .bound_valid   (bound_valid_a),
    .bound_group   (bound_a),
    .free_group    (free_a),
    .abandon,
    .floor_block   (swap_block[9:0]),
    .read          (read_a),
    .read_group    (read_group_a),
    .read_counts   (counts_a),
    .count_write   (count_write_a),
    .count_block   (count_block_a),
    .count_value   (count_value_a),
    .done_block    (done_a),
    .eval_block,
    .eval_skip,
    .eval_settled  (settled_a),
    .loss_range    (loss_a),
    .loss_own      (own_a),
    .epoch         (epoch_a),
    .epoch_block   (epoch_block_a),
    .epoch_bottom  (epoch_bottom_a),
    .epoch_top     (epoch_top_a),
    .overrun       (overrun_a),
    .unknown_open  (unknown_a),
    .unlocked      (unlocked_a),
    .late          (late_a)
  );

  corr_side #(.RANGE_B(1'b1)) side_b (
    .clk_core, .rst_core, .beat,
    .channel       (channel_b),
    .gate_low      (gate_b_low),
    .gate_high     (gate_b_high),
    .active        (side_active),
    .bound_valid   (bound_valid_b),
    .bound_group   (bound_b),
    .free_group    (free_b),
    .abandon,
    .floor_block   (swap_block[9:0]),
    .read          (read_b),
    .read_group    (read_group_b),
    .read_counts   (counts_b),
    .count_write   (count_write_b),
    .count_block   (count_block_b),
    .count_value   (count_value_b),
    .done_block    (done_b),
    .eval_block,
    .eval_skip,
    .eval_settled  (settled_b),
    .loss_range    (loss_b),
    .loss_own      (own_b),
    .epoch         (epoch_b),
    .epoch_block   (epoch_block_b),
    .epoch_bottom  (epoch_bottom_b),
    .epoch_top     (epoch_top_b),
    .overrun       (overrun_b),
    .unknown_open  (unknown_b),
    .unlocked      (unlocked_b),
    .late          (late_b)
  );

  // start: P0 is the larger lane bound plus one, taken two cycles after enable
  // rises or at the lane's first bound after that

  logic        start_wait;
  logic        got_a, got_b;
  logic [1:0]  start_settle;           // cycles for the first block's number and phase
  logic [10:0] start_a, start_b;        // blocks of the bounds
  logic [1:0]  high_a, high_b;
  logic [10:0] start_top;
  logic [1:0]  start_high;
  logic [1:0]  residue_low, residue_high;
  logic [10:0] first_block;
  logic [1:0]  first_phase;

  // The first block starts 512 pulses above P0 rounded up, two blocks above the
  // block of the larger bound. Its k mod 3 needs the bound's index above the
  // 11 block bits, and 2^11 is 2 mod 3. Both take three cycles.
  always_ff @(posedge clk_core) begin
    start_top    <= earlier(start_a, start_b) ? start_b : start_a;
    start_high   <= earlier(start_a, start_b) ? high_b : high_a;
    residue_low  <= residue_mod3(2'd2, start_top[5:0]);
    residue_high <= residue_mod3(add_mod3(start_high, start_high), {1'b0, start_top[10:6]});
    case (stride)
      2'd0:    first_phase <= '0;
      2'd1:    first_phase <= {1'b0, first_block[0]};
      2'd2:    first_phase <= add_mod3(residue_low, residue_high);
      default: first_phase <= first_block[1:0];
    endcase
  end

  assign first_block = start_top + 11'd2;

  // block sequencer

  logic [10:0] retire_block;       // oldest block not yet retired
  logic [1:0]  retire_phase;       // its k mod S
  logic [1:0]  decided;            // blocks decided and not yet retired, 0 to 2
  logic [1:0]  decide_phase;       // k mod S of the next block to decide
  logic        forced_mode;
  logic        frozen;
  logic [10:0] seen_a, seen_b;     // completion as the sequencer uses it
  logic [1:0]  phase_next, phase_after;

  assign phase_next  = retire_phase == stride ? 2'd0 : retire_phase + 2'd1;
  assign phase_after = decide_phase == stride ? 2'd0 : decide_phase + 2'd1;
  assign decided     = 2'(decide_block[1:0] - retire_block[1:0]);

  // Both blocks are ordered against the swap block with one subtraction. The
  // decided block is retire_block + decided, so its sign differs only where adding
  // decided carries into bit 10.
  logic [10:0] swap_gap;
  logic        decide_early;     // earlier(decide_block, swap_block)

  assign swap_gap     = retire_block - swap_block;
  assign decide_early = swap_gap[10] ^ (&swap_gap[9:1] && (swap_gap[0] ? decided != '0
                                                                       : decided == 2'd2));

  // The sides see the block under evaluation a cycle late, and answer a cycle
  // after that.
  always_ff @(posedge clk_core) begin
    eval_block <= decide_block[9:0];
    eval_skip  <= decide_phase != 2'd0;
  end

  // numbering breaks of both lanes, as the range from the first to the last

  logic        epochs;
  logic [9:0]  epoch_first, epoch_last;
  logic        epoch_first_top, epoch_last_bottom;
  logic        epoch_in;
  logic [9:0]  epoch_at;
  logic        epoch_at_bottom, epoch_at_top;
  logic        epoch_pop;
  logic        epoch_hit;
  logic [9:0]  first_gap, last_gap;

  assign epoch_in = epoch_a || epoch_b;
  assign epoch_at        = epoch_a ? epoch_block_a : epoch_block_b;
  assign epoch_at_bottom = epoch_a ? epoch_bottom_a : epoch_bottom_b;
  assign epoch_at_top    = epoch_a ? epoch_top_a : epoch_top_b;

  // A break at E drops every block with n0 - 512 < E <= n0 + 1,022.
  assign first_gap = epoch_first - eval_block;
  assign last_gap  = epoch_last - eval_block;
  assign epoch_pop = epochs && !eval_skip
                     && ($signed(last_gap) < -10'sd1 || last_gap == '1 && epoch_last_bottom);
  assign epoch_hit = epochs && ($signed(first_gap) <= 10'sd0
                                || first_gap == 10'd1 && !epoch_first_top);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      epochs            <= 1'b0;
      epoch_first       <= '0;
      epoch_first_top   <= 1'b0;
      epoch_last        <= '0;
      epoch_last_bottom <= 1'b0;
    end else if (!side_active) begin
      epochs <= 1'b0;
    end else if (epoch_in) begin
      epochs            <= 1'b1;
      epoch_last        <= epoch_at;
      epoch_last_bottom <= epoch_at_bottom;
      if (!epochs || epoch_pop) begin
        epoch_first     <= epoch_at;
        epoch_first_top <= epoch_at_top;
      end
    end else if (epoch_pop) begin
      epochs <= 1'b0;
    end

  // block table: one EBR, A counts in the lower half and B counts in the upper, a
  // two-bit block tag over each 16-bit count

  typedef enum logic [1:0] {
    OP_NONE,
    OP_READ,
    OP_CLEAR
  } table_op_t;

  logic [17:0] table_memory [1024];
  logic        table_write_a, table_write_b;
  logic [8:0]  table_address_a, table_address_b;
  logic [17:0] table_read_a, table_read_b;
  table_op_t   op_a, op_b;
  logic [10:0] op_block_a, op_block_b;
  logic        engine_port_a, engine_port_b;   // no side write this cycle

  assign engine_port_a = !count_write_a;
  assign engine_port_b = !count_write_b;

  // Side writes go first, and a disabled engine sweeps the table clear. The
  // sweep address is retire_block, which counts up while the engine is idle. The
  // sides hold their count at zero between writes, so clears write it too.
  assign table_write_a   = count_write_a || run == IDLE || op_a == OP_CLEAR;
  assign table_write_b   = count_write_b || run == IDLE || op_b == OP_CLEAR;
  assign table_address_a = count_write_a ? count_block_a[8:0] : op_block_a[8:0];
  assign table_address_b = count_write_b ? count_block_b[8:0] : op_block_b[8:0];

  always_ff @(posedge clk_core) begin
    if (table_write_a)
      table_memory[{1'b0, table_address_a}] <= {count_write_a ? count_block_a[10:9] : 2'd0, count_value_a};
    table_read_a <= table_memory[{1'b0, table_address_a}];
  end

  always_ff @(posedge clk_core) begin
    if (table_write_b)
      table_memory[{1'b1, table_address_b}] <= {count_write_b ? count_block_b[10:9] : 2'd0, count_value_b};
    table_read_b <= table_memory[{1'b1, table_address_b}];
  end

  // counts of a block read from the table, zero when the tag is another block's
  logic [15:0] tagged_a, tagged_b;
  logic [1:0]  tag_block_a, tag_block_b;

  always_ff @(posedge clk_core) begin
    tag_block_a <= op_block_a[10:9];
    tag_block_b <= op_block_b[10:9];
  end

  assign tagged_a = table_read_a[17:16] == tag_block_a ? table_read_a[15:0] : '0;
  assign tagged_b = table_read_b[17:16] == tag_block_b ? table_read_b[15:0] : '0;

  // decision of the next block

  typedef enum logic [2:0] {
    EVAL_WAIT,
    EVAL_LOOK,
    EVAL_SUM_FIRST,
    EVAL_SUM_GAP,
    EVAL_SUM_SECOND,
    EVAL_SUM_TAKE
  } eval_t;

  eval_t       eval_state;
  logic [1:0]  eval_age;           // cycles since decide_block changed, up to 3
  logic [10:0] ahead_a;            // completion less the block, in blocks
  logic [10:0] reach_b;            // the same for B, less one
  logic        ready_b_own;        // B complete to n0 + 511
  logic        ready_a, ready, skip_ready;
  logic        old_bank;
  logic        settled;
  logic [2:0]  outcome;
  logic        decision_bank;

  assign ahead_a = seen_a - decide_block;
  assign reach_b = seen_b + ~decide_block;
  assign ready_b_own = !reach_b[10] && reach_b != 11'd1023;
  assign ready_a = !ahead_a[10] && ahead_a != '0;

  // The conditions are registered, so a look uses those of the cycle before it.
  logic own_unknown;

  always_ff @(posedge clk_core) begin
    skip_ready    <= ready_a && ready_b_own;
    ready         <= ready_a && ready_b_own && reach_b != '0;
    old_bank      <= swap_pending && decide_early;
    decision_bank <= swap_pending && decide_early ? !active_bank : active_bank;
    settled       <= settled_a && settled_b && !epoch_pop && eval_age == 2'd3;
    own_unknown   <= own_a || own_b;
    if (epoch_hit)
      outcome <= BREAK;
    else if (loss_a || loss_b)
      outcome <= LOSS;
    else if (overrun_a || overrun_b)
      outcome <= OVERRUN;
    else
      outcome <= COUNTED;
  end

  // decided blocks, 0 the oldest
  logic [2:0]  decided_outcome [2];
  logic        decided_bank [2];
  logic        decided_unknown [2];
  logic        decided_started [2];
  logic [17:0] queued_sum;          // sliding sum of the counted block not yet started

  // a decision that lands this cycle
  logic        lands;
  logic [2:0]  land_outcome;
  logic        land_unknown;

  // retirement
  typedef enum logic [2:0] {
    RETIRE_WAIT,
    RETIRE_READ,
    RETIRE_TAKE,
    RETIRE_CLEAR,
    RETIRE_SEND,
    RETIRE_DEFICIT
  } retire_t;

  retire_t     retire_state;
  logic        retiring;
  logic        retire_ports;
  logic        block_done;
  logic        record_valid;

  assign retire_ports = retire_state == RETIRE_READ || retire_state == RETIRE_CLEAR;

  // pass engine signals used by the sequencer
  logic        pass_take;
  logic        queue_slot;
  logic        queue_valid;
  logic        passes_left;

  // table port ops of the engine
  always_comb begin
    op_a       = OP_NONE;
    op_b       = OP_NONE;
    op_block_a = retire_block;
    op_block_b = retire_block;
    if (retire_state == RETIRE_READ) begin
      op_a = OP_READ;
      op_b = OP_READ;
    end else if (retire_state == RETIRE_CLEAR) begin
      op_a       = OP_CLEAR;
      op_b       = OP_CLEAR;
      op_block_a = retire_block - 11'd1;
      op_block_b = retire_block - 11'd1;
    end else if (eval_state == EVAL_SUM_FIRST) begin
      op_b       = OP_READ;
      op_block_b = decide_block - 11'd1;
    end else if (eval_state == EVAL_SUM_SECOND) begin
      op_b       = OP_READ;
      op_block_b = decide_block;
    end
  end

  logic eval_port;
  assign eval_port = engine_port_b && !retire_ports;

  always_comb begin
    lands        = 1'b0;
    land_outcome = outcome;
    land_unknown = 1'b0;
    if (eval_state == EVAL_LOOK) begin
      if (eval_skip) begin
        lands        = settled && (skip_ready || forced_mode && old_bank);
        land_outcome = SKIPPED;
        land_unknown = own_unknown;
      end else if (forced_mode && old_bank && !ready) begin
        lands        = 1'b1;
        land_outcome = FORCED;
      end else begin
        lands = ready && settled && outcome != COUNTED;
      end
    end else if (eval_state == EVAL_SUM_TAKE) begin
      lands        = 1'b1;
      land_outcome = COUNTED;
    end
  end

  // A counted block waits in the queue until the pass engine takes it, and the
  // next decision waits behind it, so one sliding-sum register serves.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      eval_state <= EVAL_WAIT;
      eval_age   <= '0;
    end else if (run != RUN) begin
      eval_state <= EVAL_WAIT;
      eval_age   <= '0;
    end else begin
      if (lands)
        eval_age <= '0;
      else if (eval_age != 2'd3)
        eval_age <= eval_age + 2'd1;
      case (eval_state)
        EVAL_WAIT:
          if (decided != 2'd2 && eval_age == 2'd3 && !(queue_valid && !pass_take))
            eval_state <= EVAL_LOOK;
        EVAL_LOOK:
          if (!eval_skip && !(forced_mode && old_bank && !ready) && ready && settled
              && outcome == COUNTED)
            eval_state <= EVAL_SUM_FIRST;
          else
            eval_state <= EVAL_WAIT;
        EVAL_SUM_FIRST:
          if (eval_port)
            eval_state <= EVAL_SUM_GAP;
        EVAL_SUM_GAP:
          eval_state <= EVAL_SUM_SECOND;
        EVAL_SUM_SECOND:
          if (eval_port)
            eval_state <= EVAL_SUM_TAKE;
        default:
          eval_state <= EVAL_WAIT;
      endcase
    end

  // The sum of B's hits in blocks k - 1 and k starts the counted block's sliding
  // sum. It is added a cycle after the second read, well before the passes can
  // take the block, and the queue is empty by the first read.
  logic [15:0] sum_second;
  logic        sum_add;

  always_ff @(posedge clk_core) begin
    sum_add <= eval_state == EVAL_SUM_TAKE;
    if (eval_state == EVAL_SUM_TAKE)
      sum_second <= tagged_b;
    if (eval_state == EVAL_SUM_GAP)
      queued_sum <= 18'(tagged_b);
    else if (sum_add)
      queued_sum <= queued_sum + 18'(sum_second);
  end

  // the oldest decision leaves as its block retires, and a new one lands behind
  logic land_slot;
  logic take_slot;

  assign land_slot = decided[0] != retiring;
  assign take_slot = queue_slot && !retiring;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int slot = 0; slot < 2; slot++) begin
        decided_outcome[slot] <= COUNTED;
        decided_bank[slot]    <= 1'b0;
        decided_unknown[slot] <= 1'b0;
        decided_started[slot] <= 1'b0;
      end
    end else begin
      if (retiring) begin
        decided_outcome[0] <= decided_outcome[1];
        decided_bank[0]    <= decided_bank[1];
        decided_unknown[0] <= decided_unknown[1];
        decided_started[0] <= decided_started[1];
      end
      if (lands) begin
        decided_outcome[land_slot] <= land_outcome;
        decided_bank[land_slot]    <= decision_bank;
        decided_unknown[land_slot] <= land_unknown;
        decided_started[land_slot] <= 1'b0;
      end
      if (pass_take)
        decided_started[take_slot] <= 1'b1;
    end

  // forced swap: completion is frozen for the old-bank blocks that remain
  logic abandon_seen;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      forced_mode  <= 1'b0;
      abandon_seen <= 1'b0;
    end else begin
      abandon_seen <= abandon;
      if (!swap_pending || run == IDLE)
        forced_mode <= 1'b0;
      else if (swap_abandon)
        forced_mode <= 1'b1;
    end

  assign abandon = swap_abandon && run != IDLE;
  assign frozen  = forced_mode && decide_early;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      seen_a <= '0;
      seen_b <= '0;
    end else if (!frozen || abandon_seen) begin
      seen_a <= done_a;
      seen_b <= done_b;
    end

  // retirement sequence

  logic [2:0]  retire_outcome;
  logic        retire_bank;
  logic        retire_counted;
  logic [35:0] block_deficit;
  logic [15:0] count_a, count_b;   // the block's counts, then the low deficit word

  assign retire_outcome = decided_outcome[0];
  assign retire_bank    = decided_bank[0];
  assign retire_counted = decided_outcome[0] == COUNTED;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      retire_state <= RETIRE_WAIT;
    else if (run == IDLE || run == START)
      retire_state <= RETIRE_WAIT;
    else
      case (retire_state)
        RETIRE_WAIT:
          if (decided != '0 && (!retire_counted || block_done))
            retire_state <= RETIRE_READ;
        RETIRE_READ:
          if (engine_port_a && engine_port_b)
            retire_state <= RETIRE_TAKE;
        RETIRE_TAKE:
          retire_state <= RETIRE_CLEAR;
        RETIRE_CLEAR:
          if (engine_port_a && engine_port_b)
            retire_state <= RETIRE_SEND;
        RETIRE_SEND:
          if (!record_valid && retire_counted)
            retire_state <= RETIRE_DEFICIT;
          else if (!record_valid)
            retire_state <= RETIRE_WAIT;
        RETIRE_DEFICIT:
          if (!record_valid)
            retire_state <= RETIRE_WAIT;
        default:
          retire_state <= RETIRE_WAIT;
      endcase

  // The deficit record follows the retire record and takes its low word from the
  // same register, which saves a third source in the record multiplexer.
  always_ff @(posedge clk_core)
    if (retire_state == RETIRE_TAKE) begin
      count_a <= tagged_a;
      count_b <= tagged_b;
    end else if (retire_state == RETIRE_SEND && !record_valid) begin
      {count_b, count_a} <= block_deficit[31:0];
    end

  assign retiring = retire_state == RETIRE_SEND && !record_valid && !retire_counted
                 || retire_state == RETIRE_DEFICIT && !record_valid;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      retire_block <= '0;
      retire_phase <= '0;
      decide_block <= '0;
      decide_phase <= '0;
    end else if (run == START || run == IDLE) begin
      retire_block <= run == IDLE ? retire_block + 11'd1 : first_block;
      retire_phase <= first_phase;
      decide_block <= first_block;
      decide_phase <= first_phase;
    end else begin
      if (retiring) begin
        retire_block <= retire_block + 11'd1;
        retire_phase <= phase_next;
      end
      if (lands) begin
        decide_block <= decide_block + 11'd1;
        decide_phase <= phase_after;
      end
    end

  // the oldest counted block has its last count in
  logic        deficit_done;
  logic [35:0] deficit_value;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      block_done <= 1'b0;
    else if (run == IDLE)
      block_done <= 1'b0;
    else if (deficit_done)
      block_done <= 1'b1;
    else if (retiring && retire_counted)
      block_done <= 1'b0;

  always_ff @(posedge clk_core)
    if (deficit_done)
      block_deficit <= deficit_value;

  // records to the unit: retirements first, then unlocked beats

  logic [1:0][1:0][7:0] unlocked_count;   // [side][bank]
  logic [1:0][1:0][7:0] unlocked_next;    // with this cycle's beat
  logic [1:0][1:0]      unlocked_some;    // the count is not zero
  logic [1:0]           record_some;      // an unlocked record holds counts of the bank
  logic                 unlocked_flush;
  logic                 record_load;
  logic [41:0]          record_next;
  logic [41:0]          record;
  logic                 bank_a, bank_b;
  logic [1:0][1:0]      bump;

  // all four unlocked counts go in one record
  always_comb begin
    record_load    = 1'b0;
    record_next    = {TALLY_RETIRE, retire_bank, retire_outcome, 4'd0, count_b, count_a};
    unlocked_flush = 1'b0;
    if (retire_state == RETIRE_SEND) begin
      record_load = 1'b1;
    end else if (retire_state == RETIRE_DEFICIT) begin
      record_load = 1'b1;
      record_next = {TALLY_DEFICIT, retire_bank, 3'd0, block_deficit[35:32], count_b, count_a};
    end else if (unlocked_some != '0) begin
      record_load    = 1'b1;
      record_next    = {TALLY_UNLOCKED, 8'd0, unlocked_next};
      unlocked_flush = 1'b1;
    end
  end

  // The bank of an unlocked beat is the old one while the swap is pending and not
  // forced and the lane's bound is below the swap index, else the active one.
  //
  // The sides report a beat two cycles after it was on the lane bus, and the swap
  // state and lane_old arrive one cycle late, so they wait one more cycle here. With
  // the undelayed values a locked beat right behind an unlocked one could move the
  // bound past the swap index first and send the unlocked beat to the new bank.
  logic beat_pending, beat_active, beat_old_a, beat_old_b;

  always_ff @(posedge clk_core) begin
    beat_pending <= swap_pending;
    beat_active  <= active_bank;
    beat_old_a   <= lane_old[channel_a[3:2]];
    beat_old_b   <= lane_old[channel_b[3:2]];
  end

  assign bank_a = beat_pending && !forced_mode && beat_old_a ? !beat_active : beat_active;
  assign bank_b = beat_pending && !forced_mode && beat_old_b ? !beat_active : beat_active;
  assign bump   = {{unlocked_b && bank_b, unlocked_b && !bank_b},
                   {unlocked_a && bank_a, unlocked_a && !bank_a}};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      record_valid <= 1'b0;
    else if (tally_grant)
      record_valid <= 1'b0;
    else if (!record_valid && record_load)
      record_valid <= 1'b1;

  // A flushed record takes the beat of its own cycle, so the counts restart from
  // zero. Their reset is synchronous and shares the flip-flops' reset input with
  // the flush, which saves a gate per bit.
  for (genvar s = 0; s < 2; s++) begin : unlocked_side
    for (genvar b = 0; b < 2; b++) begin : unlocked_bank
      assign unlocked_next[s][b] = unlocked_count[s][b]
                                 + 8'(bump[s][b] && !(&unlocked_count[s][b]));

      always_ff @(posedge clk_core)
        if (reset_sync || !record_valid && unlocked_flush)
          unlocked_count[s][b] <= '0;
        else
          unlocked_count[s][b] <= unlocked_next[s][b];

      always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core)
          unlocked_some[s][b] <= 1'b0;
        else if (!record_valid && unlocked_flush)
          unlocked_some[s][b] <= 1'b0;
        else if (bump[s][b])
          unlocked_some[s][b] <= 1'b1;
    end
  end

  always_ff @(posedge clk_core)
    if (!record_valid && record_load) begin
      record      <= record_next;
      record_some <= unlocked_some[0] | unlocked_some[1] | bump[0] | bump[1];
    end

  always_ff @(posedge clk_core)
    if (tally_grant)
      tally <= record;
    else
      tally <= '0;

  assign tally_valid   = record_valid;
  logic record_old;

  assign record_old    = record[41:40] == TALLY_UNLOCKED ? record_some[!active_bank]
                                                        : record[39] != active_bank;
  assign tally_pending = record_valid && record_old
                         || unlocked_some[0][!active_bank] || unlocked_some[1][!active_bank];

  // bank flags: overrun, loss, break, saturated, forced

  logic [1:0][4:0] bank_flags;
  logic [1:0]      saturated;

  for (genvar b = 0; b < 2; b++) begin : flags_bank
    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)
        bank_flags[b] <= '0;
      else begin
        if (flags_clear && active_bank != 1'(b))
          bank_flags[b] <= '0;
        if (retiring && retire_bank == 1'(b)) begin
          if (retire_outcome == OVERRUN)
            bank_flags[b][0] <= 1'b1;
          if (retire_outcome == LOSS || retire_outcome == SKIPPED && decided_unknown[0])
            bank_flags[b][1] <= 1'b1;
          if (retire_outcome == BREAK)
            bank_flags[b][2] <= 1'b1;
        end
        if (saturated[b])
          bank_flags[b][3] <= 1'b1;
        if (abandon && active_bank != 1'(b))
          bank_flags[b][4] <= 1'b1;
      end
  end

  assign flags = bank_flags[!active_bank];

  // run state and start

  // An idle engine sweeps its rings and its block table, one word per cycle, and
  // starts only once the sweep has covered every word since it last ran. The sweep
  // address of the table is retire_block, and a pass over it from address 0 to 511
  // covers the rings as well, since they sweep in the same cycles. The start comes
  // a cycle after that pass, which makes up for the first idle cycle, where a side
  // may spend its write on the word of its last group instead.
  logic sweep_begun, swept;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      sweep_begun <= 1'b0;
      swept       <= 1'b0;
    end else if (run != IDLE) begin
      sweep_begun <= 1'b0;
      swept       <= 1'b0;
    end else begin
      if (retire_block[8:0] == '0)
        sweep_begun <= 1'b1;
      if (sweep_begun && &retire_block[8:0])
        swept <= 1'b1;
    end

  // A stop waits for a counted block whose passes have begun, and drops the rest.
  logic stop_now;
  assign stop_now = !passes_left
                    && !(decided != '0 && decided_started[0])
                    && !(decided == 2'd2 && decided_started[1]);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      run        <= IDLE;
      start_wait <= 1'b0;
      got_a      <= 1'b0;
      got_b      <= 1'b0;
      start_settle <= '0;
      start_a    <= '0;
      start_b    <= '0;
      high_a     <= '0;
      high_b     <= '0;
    end else begin
      start_wait <= run == START;
      case (run)
        IDLE:
          if (enable && swept)
            run <= START;
        START:
          if (!enable)
            run <= IDLE;
          else if (got_a && got_b && start_settle == 2'd3)
            run <= RUN;
        RUN:
          if (!enable)
            run <= STOP;
        STOP:
          if (stop_now && retire_state == RETIRE_WAIT)
            run <= IDLE;
        default:
          run <= IDLE;
      endcase

      if (run == START && got_a && got_b)
        start_settle <= start_settle + 2'd1;
      else
        start_settle <= '0;

      if (run != START) begin
        got_a <= 1'b0;
        got_b <= 1'b0;
      end else if (start_wait) begin
        if (!got_a && bound_valid_a) begin
          got_a   <= 1'b1;
          start_a <= bound_a[16:6];
          high_a  <= lane_high[channel_a[3:2]];
        end
        if (!got_b && bound_valid_b) begin
          got_b   <= 1'b1;
          start_b <= bound_b[16:6];
          high_b  <= lane_high[channel_b[3:2]];
        end
      end
    end

  // ---------------------------------------------------------------------------
  // passes

  typedef enum logic [1:0] {
    NONE,
    RELOAD,
    PASS
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [10:0] block;
    logic [2:0]  plane_a;
    logic [2:0]  plane_b;
    logic        bank;
    logic        first;
    logic        last;
  } op_t;

  // The op in progress runs its body step by step. The following op is fixed 13
  // cycles before the body ends, and its first reads take the last 12 cycles.
  // From idle an op starts with those 12 cycles of its own.
  op_t        current, following;
  logic       following_valid;
  logic       in_body;
  logic [8:0] step;
  logic [8:0] step_next;           // step + 1
  logic [7:0] position;            // one-hot step[2:0]
  logic [3:0] prep;                // cycle of the first reads, 0 to 11
  logic       prep_active;
  logic       body_end;            // last cycle of the body
  logic       commit_point;        // 13 cycles before the body ends
  logic       prep_point;          // 12 cycles before the body ends

  assign body_end     = in_body && (current.kind == RELOAD ? step == 9'd127 : step == 9'd511);
  assign commit_point = in_body && (current.kind == RELOAD ? step == 9'd114 : step == 9'd498);
  assign prep_point   = in_body && (current.kind == RELOAD ? step == 9'd115 : step == 9'd499);

  // the block whose passes run, and the pass that comes next
  logic [10:0] pass_block;
  logic        pass_bank;
  logic        pass_down;          // B planes run from LB - 1 down to 0
  logic [2:0]  next_a, next_b;
  logic        next_first;
  logic        next_is_last;
  logic        last_down;          // direction of the last counted block

  // window contents
  typedef enum logic [1:0] {
    WINDOW_EMPTY,
    WINDOW_LOADED,                 // B[n0 - 512 .. n0 + 511] of a block
    WINDOW_PASSED                  // B[n0 .. n0 + 1,023] after a pass of a block
  } window_t;

  // shadow contents
  logic        shadow_full;
  logic [10:0] shadow_block;
  logic [2:0]  shadow_plane;
  logic        fill_active;
  logic [10:0] fill_block;
  logic [2:0]  fill_plane;
  logic [6:0]  fill_issued;

  // the counted block waiting for its passes
  logic [10:0] queue_block;
  logic        queue_bank;
  logic [2:0]  first_plane;

  assign queue_slot  = !(decided != '0 && decided_outcome[0] == COUNTED && !decided_started[0]);
  assign queue_valid = !queue_slot
                    || decided == 2'd2 && decided_outcome[1] == COUNTED && !decided_started[1];
  assign queue_block = retire_block + 11'(queue_slot);
  assign queue_bank  = decided_bank[queue_slot];
  assign first_plane = !last_down ? planes_b : 3'd0;

  // The op to run next is chosen behind a register stage of comparisons. An op
  // is taken at least 114 cycles after the one before, and a block that lands or
  // a shadow that fills in that cycle only delays the choice. The stage already
  // picks the block in the order of the choice: the block's next pass, then the
  // queued block.
  //
  // No op or shadow fill starts for a block before it is decided as counted. A
  // block of any other outcome retires at once and moves the free frontier past
  // its pulses, and the sides may then write the words that such a read would
  // still fetch.
  logic        look_passes, look_queue;
  logic [10:0] look_block;
  logic        look_bank;
  logic [2:0]  look_plane_a, look_plane_b;
  logic        look_first, look_last;
  logic        look_loaded;        // window loaded for the block
  logic        look_follows;       // window loaded for the block or chains into it
  logic        look_plane;         // window holds the B plane of the op
  logic        look_shadow;        // shadow holds the A plane of the op
  logic        look_queue_now;
  logic [10:0] look_next;
  logic [1:0]  look_ahead;         // blocks from the held window to the next op, mod 4
  logic [2:0]  look_next_b;
  window_t     held_kind;
  logic [10:0] held_block;
  logic [2:0]  held_plane;

  // What the window holds once the current op is over. It changes only when an
  // op starts, so it can take a register stage of its own, and it stays when
  // the engine runs out of ops.
  //
  // A passed window serves only the block after its own. Once that block has
  // retired without an op, retire_block is two above the held block and we drop
  // the window, since any number of blocks may retire before the next op. The held
  // block otherwise lies within one of retire_block and the next op's block is
  // retire_block or the one after it, so two bits of each tell them apart here and
  // in the look stage.
  logic held_stale;

  assign held_stale = 2'(held_block[1:0] - retire_block[1:0]) == 2'd2;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      held_kind <= WINDOW_EMPTY;
    else if (run == IDLE)
      held_kind <= WINDOW_EMPTY;
    else if (current.kind != NONE)
      held_kind <= window_t'(current.kind == RELOAD ? WINDOW_LOADED : WINDOW_PASSED);
    else if (held_stale)
      held_kind <= WINDOW_EMPTY;

  always_ff @(posedge clk_core)
    if (current.kind != NONE) begin
      held_block <= current.block;
      held_plane <= current.plane_b;
    end

  assign look_queue_now = queue_valid && run == RUN;
  assign look_next      = passes_left ? pass_block : queue_block;
  assign look_ahead     = look_next[1:0] - held_block[1:0];
  assign look_next_b    = passes_left ? next_b : first_plane;

  always_ff @(posedge clk_core) begin
    look_passes    <= passes_left;
    look_queue     <= look_queue_now;
    look_block     <= look_next;
    look_bank      <= passes_left ? pass_bank : queue_bank;
    look_plane_a   <= passes_left ? next_a : 3'd0;
    look_plane_b   <= look_next_b;
    look_first     <= !passes_left || next_first;
    look_last      <= passes_left ? next_is_last : planes_a == '0 && planes_b == '0;
    look_loaded    <= held_kind == WINDOW_LOADED && look_ahead == '0;
    look_follows   <= held_kind == WINDOW_LOADED && look_ahead == '0
                   || held_kind == WINDOW_PASSED && look_ahead == 2'd1;
    look_plane     <= held_plane == look_next_b;
    look_shadow    <= shadow_full && shadow_block[1:0] == look_next[1:0]
                   && shadow_plane == (passes_left ? next_a : 3'd0);
  end

  op_t  choice;
  logic choice_valid;
  logic choice_takes;   // starts the queued block's passes
  logic wanted_valid;

  always_comb begin
    choice.kind    = NONE;
    choice.block   = look_block;
    choice.plane_a = look_plane_a;
    choice.plane_b = look_plane_b;
    choice.bank    = look_bank;
    choice.first   = look_first;
    choice.last    = look_last;
    choice_valid   = 1'b0;
    choice_takes   = 1'b0;
    if (look_passes) begin
      if (look_loaded && look_plane) begin
        choice.kind  = PASS;
        choice_valid = look_shadow;
      end else begin
        choice.kind  = RELOAD;
        choice_valid = 1'b1;
      end
    end else if (look_queue) begin
      choice_takes = 1'b1;
      if (look_follows && look_plane) begin
        choice.kind  = PASS;
        choice_valid = look_shadow;
      end else begin
        choice.kind  = RELOAD;
        choice_valid = 1'b1;
      end
    end
  end

  assign wanted_valid = choice_valid && run != IDLE;

  logic commit;
  logic starting_pass;             // the cycle before a pass's first step

  assign commit = commit_point && wanted_valid && !following_valid;

  // known a cycle ahead, since it loads the 512 bits of the A register
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      starting_pass <= 1'b0;
    else
      starting_pass <= !in_body && current.kind == PASS && prep_active && prep == 4'd10
                    || in_body && following_valid && following.kind == PASS
                       && step == (current.kind == RELOAD ? 9'd126 : 9'd510);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      current         <= '0;
      following       <= '0;
      following_valid <= 1'b0;
      in_body         <= 1'b0;
      step            <= '0;
      step_next       <= 9'd1;
      position        <= 8'd1;
      prep            <= '0;
      prep_active     <= 1'b0;
    end else if (run == IDLE) begin
      current.kind    <= NONE;
      following_valid <= 1'b0;
      in_body         <= 1'b0;
      prep_active     <= 1'b0;
    end else begin
      if (prep_active)
        prep <= prep + 4'd1;
      if (current.kind == NONE) begin
        if (wanted_valid) begin
          current     <= choice;
          prep        <= '0;
          prep_active <= 1'b1;
        end
      end else if (!in_body) begin
        if (prep == 4'd11) begin
          in_body     <= 1'b1;
          step        <= '0;
          step_next   <= 9'd1;
          position    <= 8'd1;
          prep_active <= 1'b0;
        end
      end else if (body_end) begin
        step            <= '0;
        step_next       <= 9'd1;
        position        <= 8'd1;
        prep_active     <= 1'b0;
        following_valid <= 1'b0;
        if (following_valid)
          current <= following;
        else begin
          current.kind <= NONE;
          in_body      <= 1'b0;
        end
      end else begin
        step      <= step_next;
        step_next <= step_next + 9'd1;
        position  <= {position[6:0], position[7]};
        if (commit) begin
          following       <= choice;
          following_valid <= 1'b1;
        end
        if (prep_point && (following_valid || commit)) begin
          prep        <= '0;
          prep_active <= 1'b1;
        end
      end
    end

  assign pass_take = choice_takes && (current.kind == NONE && wanted_valid || commit);

  // bookkeeping of the block's passes, A planes inner and B planes outer
  assign next_is_last = next_a == planes_a && next_b == (pass_down ? 3'd0 : planes_b);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      passes_left <= 1'b0;
      last_down   <= 1'b1;
      pass_block  <= '0;
      pass_bank   <= 1'b0;
      pass_down   <= 1'b0;
      next_a      <= '0;
      next_b      <= '0;
      next_first  <= 1'b0;
    end else if (run == IDLE) begin
      passes_left <= 1'b0;
      last_down   <= 1'b1;
    end else begin
      if (pass_take) begin
        passes_left <= 1'b1;
        pass_block  <= choice.block;
        pass_bank   <= choice.bank;
        pass_down   <= !last_down;
        last_down   <= !last_down;
        next_a      <= '0;
        next_b      <= first_plane;
        next_first  <= 1'b1;
      end
      if (starting_pass && passes_left) begin
        next_first <= 1'b0;
        if (next_is_last)
          passes_left <= 1'b0;
        if (next_a != planes_a) begin
          next_a <= next_a + 3'd1;
        end else begin
          next_a <= '0;
          next_b <= pass_down ? next_b - 3'd1 : next_b + 3'd1;
        end
      end
    end

  // the sliding sum of the block that a first pass starts with
  logic [17:0] sum_start;
  always_ff @(posedge clk_core)
    if (pass_take)
      sum_start <= queued_sum;

  // Ring reads: the body of the current op, or the first reads of the op after it.
  // Each read is chosen a cycle ahead and registered on its way to the rings, so
  // the last prep cycle chooses the read of body step 0.

  logic        issue_prep;
  logic        issue_body;
  logic [8:0]  issue_step;         // body step that the read belongs to
  op_kind_t    issue_kind;
  logic [10:0] issue_block;
  logic [2:0]  issue_plane;
  logic        issue_first;

  assign issue_prep  = prep_active && prep != 4'd11;
  assign issue_body  = prep_active ? prep == 4'd11 : in_body && !body_end;
  assign issue_step  = prep_active ? '0 : step_next;
  assign issue_kind  = op_kind_t'(prep_active && in_body ? following.kind : current.kind);
  assign issue_block = prep_active && in_body ? following.block : current.block;
  assign issue_plane = prep_active && in_body ? following.plane_b : current.plane_b;
  assign issue_first = prep_active && in_body ? following.first : current.first;

  typedef enum logic [1:0] {
    B_NONE,
    B_SEGMENT,
    B_FEED,
    B_LEAVE
  } b_read_t;

  b_read_t    b_kind;
  logic [2:0] b_segment;
  logic [7:0] b_offset;            // groups above the first group of block - 1
  logic [5:0] a_group;
  logic [6:0] reload_read;         // reload read number, 0 to 127

  assign reload_read = issue_prep ? 7'(prep) : 7'(issue_step) + 7'd11;

  always_comb begin
    b_kind    = B_NONE;
    b_segment = reload_read[2:0];
    b_offset  = {1'b0, reload_read[2:0], reload_read[6:3]};
    a_group   = issue_step[8:3] + 6'd1;
    if (issue_kind == RELOAD && (issue_prep || issue_body && not_above(issue_step, 9'd116))) begin
      b_kind = B_SEGMENT;
    end else if (issue_kind == PASS && issue_prep) begin
      a_group = '0;
      if (prep == 4'd4) begin
        b_kind   = B_FEED;
        b_offset = 8'd128;
      end else if (prep == 4'd5 && issue_first) begin
        b_kind   = B_LEAVE;
        b_offset = 8'd0;
      end
    end else if (issue_kind == PASS && issue_body && not_above(issue_step, 9'd500)) begin
      if (issue_step[2:0] == 3'd0 && not_above(issue_step, 9'd496)) begin
        b_kind   = B_FEED;
        b_offset = {2'b10, a_group};
      end else if (issue_step[2:0] == 3'd4 && issue_first) begin
        b_kind   = B_LEAVE;
        b_offset = {2'b00, a_group};
      end
    end
  end

  // A counts for the deficit arrive just as the deficit turns to their group,
  // four cycles after the window does. The last group is read during the next
  // op's prep cycles, which use only the B port.
  logic a_count;

  assign a_count = in_body && current.kind == PASS && current.first && step_next[2:0] == 3'd1;

  // the A port: counts for the deficit, else the shadow fill
  logic fill_read;

  assign fill_read = fill_active && !a_count && !fill_issued[6];

  // reads as they leave for the rings, and their data two cycles later
  b_read_t    b_kind_0, b_kind_1, b_kind_2;
  logic [2:0] b_segment_0, b_segment_1, b_segment_2;
  logic [7:0] b_mask_0, b_mask_1, b_mask_2;
  logic       a_count_0, a_count_1, a_count_2, fill_0, fill_1, fill_2;
  logic       fill_last_0, fill_last_1, fill_last_2;     // the last group of a fill
  logic [7:0] a_mask;

  always_ff @(posedge clk_core) begin
    // block - 1 + offset[7:6] in a single add
    read_group_b <= {issue_block + {{10{b_offset[7:6] == 2'd0}}, !b_offset[6]}, b_offset[5:0]};
    read_group_a <= a_count ? {current.block, step_next[8:3]} : {fill_block, fill_issued[5:0]};
  end

  assign read_b = b_kind_0 != B_NONE;
  assign read_a = a_count_0 || fill_0;

  // The bit of plane j of eight counts capped at 2^L - 1 is set when the count has
  // bit j or any bit from L up, one AND-OR per count with this mask.
  function automatic logic [7:0] plane_mask(input logic [2:0] plane, input logic [2:0] planes);
    return (8'd1 << plane) | (8'hFE << planes);
  endfunction

  function automatic logic [7:0] plane_bits(input logic [7:0][7:0] counts, input logic [7:0] mask);
    logic [7:0] bits;
    for (int s = 0; s < 8; s++)
      bits[s] = (counts[s] & mask) != '0;
    return bits;
  endfunction

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      b_kind_0    <= B_NONE;
      b_kind_1    <= B_NONE;
      b_kind_2    <= B_NONE;
      a_count_0   <= 1'b0;
      a_count_1   <= 1'b0;
      a_count_2   <= 1'b0;
      fill_0      <= 1'b0;
      fill_1      <= 1'b0;
      fill_2      <= 1'b0;
      fill_last_0 <= 1'b0;
      fill_last_1 <= 1'b0;
      fill_last_2 <= 1'b0;
    end else begin
      b_kind_0    <= b_kind;
      b_kind_1    <= b_kind_0;
      b_kind_2    <= b_kind_1;
      a_count_0   <= a_count;
      a_count_1   <= a_count_0;
      a_count_2   <= a_count_1;
      fill_0      <= fill_read;
      fill_1      <= fill_0;
      fill_2      <= fill_1;
      fill_last_0 <= fill_read && fill_issued[5:0] == 6'd63;
      fill_last_1 <= fill_last_0;
      fill_last_2 <= fill_last_1;
    end

  always_ff @(posedge clk_core) begin
    b_segment_0 <= b_segment;
    b_segment_1 <= b_segment_0;
    b_segment_2 <= b_segment_1;
    b_mask_0    <= plane_mask(issue_plane, planes_b);
    b_mask_1    <= b_mask_0;
    b_mask_2    <= b_mask_1;
    a_mask      <= plane_mask(fill_plane, planes_a);
  end

  logic [7:0] b_bits, a_bits;

  assign b_bits = plane_bits(counts_b, b_mask_2);
  assign a_bits = plane_bits(counts_a, a_mask);

  // window

  logic [1023:0] window;
  logic [7:0]    segment_load;
  logic          window_shift, window_transfer;

  always_comb begin
    segment_load = '0;
    if (b_kind_2 == B_SEGMENT)
      segment_load[b_segment_2] = 1'b1;
    if (b_kind_2 == B_FEED)
      segment_load[7] = 1'b1;
  end

  // Every segment moves its waiting group into use before the body and after
  // every eighth step.
  assign window_shift    = in_body;
  assign window_transfer = in_body && step[2:0] == 3'd7
                        || !in_body && current.kind != NONE && prep == 4'd11;

  corr_window b_window (
    .clk_core,
    .shift    (window_shift),
    .reload   (current.kind == RELOAD),
    .transfer (window_transfer),
    .position,
    .load     (segment_load),
    .group    (b_bits),
    .window
  );

  // A register and its shadow

  logic [511:0] shadow, a_plane;

  always_ff @(posedge clk_core) begin
    if (fill_2)
      shadow <= {a_bits, shadow[511:8]};
    if (starting_pass)
      a_plane <= shadow;
  end

  // The shadow is filled for the pass that needs it next, once that block's A
  // pulses are complete. The choice takes two registered cycles, the first of
  // them shared with the choice of the next op.
  logic        fill_want;
  logic [10:0] fill_want_block;
  logic [2:0]  fill_want_plane;
  logic        fill_ready;

  logic        want;
  logic [10:0] ahead_fill;

  assign ahead_fill = seen_a - look_block;

  always_ff @(posedge clk_core) begin
    want            <= passes_left || look_queue_now;
    fill_want       <= want;
    fill_want_block <= look_block;
    fill_want_plane <= look_plane_a;
    fill_ready      <= !ahead_fill[10] && ahead_fill != '0;
  end

  // A shadow of a block that has retired is never used, and it goes too, for the
  // same reason as the held window. The spare fill after the last pass of a
  // block leaves such a shadow. A live shadow holds retire_block or the block
  // after it, so two bits of the difference tell.
  logic shadow_stale;

  assign shadow_stale = 2'(shadow_block[1:0] - retire_block[1:0]) >= 2'd2;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      shadow_full  <= 1'b0;
      fill_active  <= 1'b0;
      shadow_block <= '0;
      shadow_plane <= '0;
      fill_block   <= '0;
      fill_plane   <= '0;
      fill_issued  <= '0;
    end else if (run == IDLE) begin
      shadow_full <= 1'b0;
      fill_active <= 1'b0;
    end else begin
      if (starting_pass || shadow_stale)
        shadow_full <= 1'b0;
      if (fill_active) begin
        if (fill_read)
          fill_issued <= fill_issued + 7'd1;
        if (fill_last_2) begin
          fill_active  <= 1'b0;
          shadow_full  <= 1'b1;
          shadow_block <= fill_block;
          shadow_plane <= fill_plane;
        end
      end else if (fill_want && fill_ready && !starting_pass
                   && !(shadow_full && shadow_block == fill_want_block
                        && shadow_plane == fill_want_plane)
                   && !(shadow_full && passes_left && shadow_block == pass_block
                        && shadow_plane == next_a)) begin
        fill_active <= 1'b1;
        fill_block  <= fill_want_block;
        fill_plane  <= fill_want_plane;
        fill_issued <= '0;
        shadow_full <= 1'b0;
      end
    end

  // synthesis translate_off
  always @(posedge clk_core) begin
    if (run != IDLE && held_kind != WINDOW_EMPTY && current.kind == NONE
        && 11'(held_block - retire_block + 11'd2) > 11'd3)
      $error("%m: held window of block %0d with retire_block %0d", held_block, retire_block);
    if (run != IDLE && shadow_full
        && 11'(shadow_block - retire_block + 11'd1) > 11'd2)
      $error("%m: shadow of block %0d with retire_block %0d", shadow_block, retire_block);
    if (run == RUN && (passes_left || queue_valid)
        && 11'(look_next - retire_block) > 11'd1)
      $error("%m: next op for block %0d with retire_block %0d", look_next, retire_block);
  end
  // synthesis translate_on

  // The counts of step c reach the multipliers three cycles later and the adders
  // five cycles later. The counters read two cycles ahead of the counts, and the
  // deficit takes each pulse three cycles late so that its product meets them.
  localparam int COUNT_DELAY = 5;
  localparam int READ_DELAY  = COUNT_DELAY - 2;
  localparam int PULSE_DELAY = COUNT_DELAY - 2;

  // deficit count streams: A, entering B and leaving B, a group of each in use

  logic [7:0][7:0] enter_waiting, leave_waiting;
  logic [7:0][7:0] enter_current, leave_current, a_current;
  logic            pulse_valid;
  logic            pulse_late [PULSE_DELAY];
  logic            first_late [PULSE_DELAY];
  logic            transfer_late [PULSE_DELAY];
  logic [2:0]      step_late [PULSE_DELAY-1];
  logic [7:0]      position_late, position_a;

  assign pulse_valid = in_body && current.kind == PASS && current.first;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      for (int stage = 0; stage < PULSE_DELAY; stage++) begin
        pulse_late[stage]    <= 1'b0;
        transfer_late[stage] <= 1'b0;
      end
    else begin
      pulse_late[0]    <= pulse_valid;
      transfer_late[0] <= window_transfer;
      for (int stage = 1; stage < PULSE_DELAY; stage++) begin
        pulse_late[stage]    <= pulse_late[stage-1];
        transfer_late[stage] <= transfer_late[stage-1];
      end
    end

  always_ff @(posedge clk_core) begin
    first_late[0] <= pulse_valid && step == '0;
    step_late[0]  <= step[2:0];
    for (int stage = 1; stage < PULSE_DELAY; stage++)
      first_late[stage] <= first_late[stage-1];
    for (int stage = 1; stage < PULSE_DELAY - 1; stage++)
      step_late[stage] <= step_late[stage-1];
    position_late <= 8'd1 << step_late[PULSE_DELAY-2];
    position_a    <= position_late;    // the A count of a pulse follows its B counts by a cycle
  end

  always_ff @(posedge clk_core) begin
    if (b_kind_2 == B_FEED)
      enter_waiting <= counts_b;
    if (b_kind_2 == B_LEAVE)
      leave_waiting <= counts_b;
    if (a_count_2)
      a_current <= counts_a;
    if (transfer_late[PULSE_DELAY-1]) begin
      enter_current <= enter_waiting;
      leave_current <= leave_waiting;
    end
  end

  function automatic logic [7:0] pick(input logic [7:0][7:0] counts, input logic [7:0] at);
    logic [7:0] value;
    value = '0;
    for (int s = 0; s < 8; s++)
      value = value | (counts[s] & {8{at[s]}});
    return value;
  endfunction

  // trees

  logic [9:0] count_negative, count_positive;

  corr_tree negative_tree (
    .clk_core,
    .a     (a_plane),
    .b     (window[511:0]),
    .count (count_negative)
  );

  corr_tree positive_tree (
    .clk_core,
    .a     (a_plane),
    .b     (window[1023:512]),
    .count (count_positive)
  );

  logic       tag_valid [COUNT_DELAY];
  logic       tag_bank [READ_DELAY];
  logic [3:0] tag_shift [READ_DELAY];
  logic       tag_last [COUNT_DELAY];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      for (int stage = 0; stage < COUNT_DELAY; stage++)
        tag_valid[stage] <= 1'b0;
    else begin
      tag_valid[0] <= in_body && current.kind == PASS;
      for (int stage = 1; stage < COUNT_DELAY; stage++)
        tag_valid[stage] <= tag_valid[stage-1];
    end

  always_ff @(posedge clk_core) begin
    tag_bank[0]  <= current.bank;
    tag_shift[0] <= 4'(current.plane_a) + 4'(current.plane_b);
    tag_last[0]  <= current.last && step == 9'd511;
    for (int stage = 1; stage < READ_DELAY; stage++) begin
      tag_bank[stage]  <= tag_bank[stage-1];
      tag_shift[stage] <= tag_shift[stage-1];
    end
    for (int stage = 1; stage < COUNT_DELAY; stage++)
      tag_last[stage] <= tag_last[stage-1];
  end

  // weights 2^(i + j) on two multipliers
  logic [9:0]  weigh_negative, weigh_positive;
  logic [14:0] weight;
  logic [23:0] weighted_negative, weighted_positive;

  always_ff @(posedge clk_core) begin
    weigh_negative    <= count_negative;
    weigh_positive    <= count_positive;
    weight            <= 15'd1 << tag_shift[READ_DELAY-1];
    weighted_negative <= 24'(weigh_negative) * 24'(weight);
    weighted_positive <= 24'(weigh_positive) * 24'(weight);
  end

  corr_counters bin_counters (
    .clk_core,
    .count_valid    (tag_valid[READ_DELAY-1]),
    .count_bank     (tag_bank[READ_DELAY-1]),
    .count_negative (weighted_negative),
    .count_positive (weighted_positive),
    .saturated,
    .read,
    .read_bank      (!active_bank),
    .read_bin,
    .read_data,
    .clearing,
    .clear_address
  );

  // deficit

  corr_deficit missed (
    .clk_core,
    .restart       (run == START),
    .pulse_valid   (pulse_late[PULSE_DELAY-1]),
    .pulse_first   (first_late[PULSE_DELAY-1]),
    .sum_start,
    .count_a       (pick(a_current, position_a)),
    .count_enter   (pick(enter_current, position_late)),
    .count_leave   (pick(leave_current, position_late)),
    .tree_valid    (tag_valid[COUNT_DELAY-1]),
    .tree_last     (tag_last[COUNT_DELAY-1]),
    .tree_negative (weighted_negative),
    .tree_positive (weighted_positive),
    .done          (deficit_done),
    .deficit       (deficit_value)
  );

  // Free frontiers: A below the oldest block, B below its B range, and during its
  // last pass 32 pulses behind the step. Before the start each side keeps its own
  // bound. An idle engine hands the sides their bounds as well, since retire_block
  // then sweeps the table and would make the clear pointer jump ahead at enable.
  // Once a side's bound has been taken for P0, its frontier stays there until the
  // engine runs. A frontier that went on with the bound would let the pointer clear
  // the first groups of the first block's ranges, which the lane can complete in
  // the few cycles of the start.
  logic        free_last;
  logic [5:0]  free_step;
  logic [10:0] free_block_b;

  // The oldest block retires only after its last pass, so the stage between the
  // block match and the frontier never frees a younger block's pulses.
  always_ff @(posedge clk_core) begin
    free_last <= in_body && current.kind == PASS && current.last && current.block == retire_block;
    free_step <= step[8:5] != '0 ? step[8:3] - 6'd4 : '0;
  end

  assign free_block_b = retire_block - 11'd1;

  always_ff @(posedge clk_core) begin
    if (!(run == START && got_a))
      free_a <= !running ? bound_a : {retire_block, free_last ? free_step : 6'd0};
    if (!(run == START && got_b))
      free_b <= !running ? bound_b : {free_block_b, free_last ? free_step : 6'd0};
  end

  // status

  logic [15:0] late_count;
  logic [10:0] ready_top;
  logic [1:0]  ready_decided;
  logic [10:0] ready_count;

  always_ff @(posedge clk_core)
    if (reset_sync || run == IDLE && enable)
      late_count <= '0;
    else if ((late_a || late_b) && !(&late_count))
      late_count <= late_count + 16'd1;

  // blocks ready from the oldest on: A complete to n0 + 511 and B to n0 + 1,023
  always_ff @(posedge clk_core) begin
    ready_top     <= earlier(ahead_a, reach_b) ? ahead_a : reach_b;
    ready_decided <= decided;
  end

  assign ready_count = 11'(ready_decided) + ready_top;

  assign status[31:16] = late_count;

  always_ff @(posedge clk_core)
    status[15:0] <= {running && !ready_count[10]
                       ? (ready_count[9:8] != '0 ? 8'hFF : ready_count[7:0]) : 8'd0,
                     4'd0, unknown_b, unknown_a, drained, running};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      drained <= 1'b1;
    else
      drained <= !swap_pending || run == IDLE
                 || run == START && !(bound_valid_a || bound_valid_b)
                 || run != START && !swap_gap[10] && !tally_pending;

endmodule
