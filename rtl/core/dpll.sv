// Sync DPLL: type-2 loop on decimated sync tags.
//
// Sync tags wait in an eight-entry queue for a sequential engine that shares
// one pipelined multiplier and one radix-4 divider, so no feedback path closes
// within a cycle. Each update sorts the gap into whole sync periods, moves phase
// and period, and once locked publishes the chord from the previous estimate as
// an interval. The arithmetic follows the Python reference step for step, and a
// locked update takes 33 cycles at the default gains.
module dpll
  import tcspc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        sync_valid,
  input  logic [31:0] sync_time,
  input  logic [31:0] mirror_time,

  output interval_t   interval,
  output logic        interval_valid,
  output dpll_state_t state,
  output logic        locked,
  output logic [3:0]  sync_select,
  output logic [15:0] decimation,

  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata
);

  // widths
  localparam int PER_W  = 44;   // period, Q20.20 ticks
  localparam int PRED_W = 45;   // predicted sync gap, Q.16 ticks
  localparam int W      = 50;   // signed working width of gaps and errors
  localparam int DIV_W  = 48;
  localparam int INV_W  = 33;   // 2**32 / (n D)
  localparam int D_W    = 9;
  localparam int MUL_A  = 48;
  localparam int MUL_B  = 33;
  localparam int COAST_SHIFT = 13;  // 2^17 periods, Q20.20 to Q.16
  localparam int COAST_W     = LTIME_W - 1 - COAST_SHIFT;

  // loop constants
  localparam logic [31:0] BAND_LOW        = 32'd614_400;
  localparam logic [31:0] BAND_HIGH       = 32'd1_228_800;
  localparam logic [15:0] DECIMATION_MAX  = 16'd300;
  localparam logic [2:0]  ACQUIRE_GAPS    = 3'd4;
  localparam logic [3:0]  SETTLE_SYNCS    = 4'd8;
  localparam logic [1:0]  MISS_LIMIT      = 2'd3;
  localparam logic [31:0] MISSING_ACQUIRE = 32'd4_915_200;  // four gaps at the band top
  localparam logic [31:0] CONTINUITY_MAX  = 32'h4000_0000;

  // register offsets
  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_DECIMATION     = 8'h04;
  localparam logic [7:0] REG_GAIN           = 8'h08;
  localparam logic [7:0] REG_LOCK_COUNT     = 8'h0C;
  localparam logic [7:0] REG_LOCK_THRESHOLD = 8'h10;
  localparam logic [7:0] REG_JUMP_THRESHOLD = 8'h14;
  localparam logic [7:0] REG_CONTINUITY     = 8'h18;
  localparam logic [7:0] REG_STATUS         = 8'h1C;
  localparam logic [7:0] REG_PERIOD_LOW     = 8'h20;
  localparam logic [7:0] REG_PERIOD_HIGH    = 8'h24;
  localparam logic [7:0] REG_PHASE_ERROR    = 8'h28;
  localparam logic [7:0] REG_COUNTERS       = 8'h2C;

  typedef enum logic [3:0] {
    COUNT_LOCKS, COUNT_UNLOCKS, COUNT_PHASE_JUMPS, COUNT_MISSED_SYNCS, COUNT_BAND_ERRORS,
    COUNT_SPURIOUS_SYNCS, COUNT_HOLDOVERS, COUNT_EPOCHS, COUNT_QUEUE_OVERFLOWS
  } counter_t;
  localparam int COUNTERS = 9;

  // Compares against constants and the register decode are built from plain
  // logic, because a carry chain of a few bits packs larger than the LUTs. The
  // bits are merged as a tree to keep the logic shallow.
  function automatic logic above(input logic [31:0] value, input logic [31:0] limit);
    logic [31:0] greater;
    logic [31:0] equal;
    for (int i = 0; i < 32; i++) begin
      greater[i] = value[i] && !limit[i];
      equal[i]   = value[i] == limit[i];
    end
    for (int span = 1; span < 32; span *= 2)
      for (int i = 0; i + span < 32; i += 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i]   = equal[i + span] && equal[i];
      end
    return greater[0];
  endfunction

  // control registers

  logic        enable;
  logic [15:0] decimation_reg;
  logic        decimation_invalid;
  logic [3:0]  alpha_reg;
  logic [3:0]  beta_reg;
  logic [7:0]  lock_count_reg;
  logic [23:0] lock_threshold_reg;
  logic [23:0] jump_threshold_reg;
  logic [31:0] continuity_reg;
  logic        counter_clear;
  logic        restart_request;
  logic        restart_settle;

  always_ff @(posedge clk_core) begin
    counter_clear <= 1'b0;
    if (rst_core) begin
      enable             <= 1'b1;
      sync_select        <= 4'd0;
      decimation_reg     <= 16'd64;
      decimation_invalid <= 1'b0;
      alpha_reg          <= 4'd2;
      beta_reg           <= 4'd4;
      lock_count_reg     <= 8'd16;
      lock_threshold_reg <= 24'd512;
      jump_threshold_reg <= 24'd2048;
      continuity_reg     <= 32'd102_400_000;
    end else if (reg_write) begin
      case (reg_addr)
        REG_CONTROL: begin
          enable        <= reg_wdata[0];
          sync_select   <= reg_wdata[7:4];
          counter_clear <= reg_wdata[8];
        end
        REG_DECIMATION: begin
          decimation_reg     <= reg_wdata[15:0];
          decimation_invalid <= reg_wdata[15:0] == 16'd0
                                || above(32'(reg_wdata[15:0]), 32'(DECIMATION_MAX));
        end
        REG_GAIN: begin
          alpha_reg <= reg_wdata[3:0];
          beta_reg  <= reg_wdata[11:8];
        end
        REG_LOCK_COUNT:     lock_count_reg     <= reg_wdata[7:0];
        REG_LOCK_THRESHOLD: lock_threshold_reg <= reg_wdata[23:0];
        REG_JUMP_THRESHOLD: jump_threshold_reg <= reg_wdata[23:0];
        REG_CONTINUITY:     continuity_reg     <= reg_wdata[31:30] != '0 ? CONTINUITY_MAX
                                                                          : reg_wdata;
        default: ;
      endcase
    end
  end

  assign decimation = decimation_reg;

  // sync queue

  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic        restart;    // decimation write between the previous sync and this one
    logic [31:0] time_value;
  } queue_entry_t;

  queue_entry_t queue [QUEUE_DEPTH];
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic         queue_empty;
  logic         queue_full;
  logic         queue_pop;
  logic         queue_push;
  logic         restart_take;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {~queue_read[3], queue_read[2:0]};
  assign queue_push  = sync_valid && enable && !queue_full;

  always_ff @(posedge clk_core) begin
    if (queue_push)
      queue[queue_write[2:0]] <= {restart_request, sync_time};

    if (rst_core) begin
      queue_write     <= '0;
      queue_read      <= '0;
      restart_request <= 1'b0;
      restart_settle  <= 1'b0;
    end else begin
      queue_write <= queue_write + 4'(queue_push);
      queue_read  <= queue_read + 4'(queue_pop);
      if (reg_write && reg_addr == REG_DECIMATION) begin
        restart_request <= 1'b1;
        restart_settle  <= enable;
      end else if (queue_push || restart_take) begin
        restart_request <= 1'b0;
      end
    end
  end

  queue_entry_t head;
  assign head = queue[queue_read[2:0]];

  // sync arrivals in mirror time
  logic [31:0] last_arrival;
  logic [31:0] missing_limit;
  logic        sync_missing;

  always_ff @(posedge clk_core) begin
    logic [31:0] elapsed;
    elapsed = mirror_time - last_arrival;
    if (rst_core) begin
      sync_missing <= 1'b1;
      last_arrival <= '0;
    end else if (sync_valid && enable) begin
      sync_missing <= 1'b0;
      last_arrival <= mirror_time;
    end else if (elapsed > missing_limit) begin
      sync_missing <= 1'b1;
    end
  end

  // shared multiplier, product four cycles after its operands
  typedef enum logic [1:0] {
    MULTIPLY_GAP, MULTIPLY_COUNT, MULTIPLY_ERROR, MULTIPLY_PERIOD
  } multiply_source_t;

  multiply_source_t       multiply_source;
  logic [MUL_A-1:0]       multiply_a;
  logic [MUL_B-1:0]       multiply_b;
  logic [MUL_A+MUL_B-1:0] product;

  rebase_multiply #(.A_W(MUL_A), .B_W(MUL_B)) multiply (
    .clk     (clk_core),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // shared divider
  typedef enum logic [1:0] {
    DIVIDE_INVERSE_1, DIVIDE_INVERSE_3, DIVIDE_COUNT, DIVIDE_RECIPROCAL
  } divide_source_t;

  divide_source_t   divide_source;
  logic             divide_start;
  logic [DIV_W-1:0] divide_remainder_in;
  logic [DIV_W-1:0] divide_dividend;
  logic [DIV_W-1:0] divide_divisor;
  logic [4:0]       divide_steps;
  logic             divide_busy;
  logic             divide_done;
  logic [DIV_W-1:0] quotient;
  logic [DIV_W-1:0] remainder;

  dpll_divide #(.W(DIV_W)) divide (
    .clk          (clk_core),
    .rst          (rst_core),
    .start        (divide_start),
    .remainder_in (divide_remainder_in),
    .dividend_in  (divide_dividend),
    .divisor      (divide_divisor),
    .steps        (divide_steps),
    .busy         (divide_busy),
    .done         (divide_done),
    .quotient     (quotient),
    .remainder    (remainder)
  );

  // engine steps
  typedef enum logic [4:0] {
    IDLE,
    RESTART, INVERSE_1, INVERSE_3,
    DISPATCH,
    ACQUIRE_GAP, ACQUIRE_DIFFERENCE, ACQUIRE_MAGNITUDE, ACQUIRE_COMPARE, ACQUIRE_RUN,
    ACQUIRE_PERIOD,
    TRACK_GAP, TRACK_OFFSET, TRACK_CLASSIFY, TRACK_ERROR,
    HOLD_CHECK, HOLD_DIVIDE,
    MAGNITUDE, COMPARE, JUMP, LENGTH, PHASE, INDEX,
    NEGATE, SHIFT, PERIOD, PREDICT, PREDICT_WAIT,
    PUBLISH
  } step_t;

  step_t      step;
  logic       initial_restart;
  logic       sync_held;
  logic       holding;
  logic       publish_pending;
  logic [2:0] wait_count;

  assign restart_take = step == IDLE && queue_empty && restart_request && !queue_push;

  // configuration in force for one sync
  logic [3:0]  alpha;
  logic [3:0]  beta;
  logic [7:0]  lock_count;
  logic [23:0] lock_threshold;
  logic [23:0] jump_threshold;
  logic [31:0] continuity;

  // loop state
  dpll_state_t        loop_state;
  logic               band_error;
  logic               band_flag;
  logic [D_W-1:0]     dec_1;
  logic [D_W:0]       dec_2;
  logic [D_W+1:0]     dec_3;
  logic [INV_W-1:0]   inverse_1;
  logic [INV_W-1:0]   inverse_2;
  logic [INV_W-1:0]   inverse_3;
  logic [3:0]         settle;
  logic [31:0]        last_sync;
  logic               last_sync_valid;
  logic [31:0]        previous_gap;
  logic               previous_gap_valid;
  logic [2:0]         run;
  logic [7:0]         good;
  logic [1:0]         misses;
  logic [PER_W-1:0]   period;
  logic [LTIME_W-1:0] phase;
  logic [INDEX_W-1:0] index;
  logic               index_stepped;
  logic               epoch_pending;
  logic [PRED_W-1:0]  predicted;
  logic [PRED_W-2:0]  half;

  // one update
  logic [31:0]         sync_value;
  logic [31:0]         gap_ticks;
  logic [32:0]         gap_difference;
  logic                difference_negative;
  logic                in_band;
  logic signed [W-1:0] gap;
  logic [1:0]          count;
  logic                outside;
  logic                jumped;
  logic                lock_ok;
  logic signed [W-1:0] error;
  logic [40:0]         magnitude;
  logic                magnitude_big;
  logic [LTIME_W-1:0]  whole;
  logic [SPAN_W-1:0]   span;
  logic [LTIME_W-1:0]  length;
  logic                length_overflow;
  logic signed [MUL_A+MUL_B-28:0] correction;
  logic                correction_negative;
  logic                correction_exact;
  logic [3:0]          shift_count;
  logic [31:0]         last_error;

  // One adder moves the index, by the span or the counted pulses in INDEX and by
  // index_stepped in ACQUIRE_PERIOD.
  logic [INDEX_W-1:0] index_addend;
  logic [INDEX_W-1:0] index_sum;

  always_comb
    if (step != INDEX)
      index_addend = INDEX_W'(index_stepped);
    else if (holding)
      index_addend = INDEX_W'(product);
    else
      index_addend = INDEX_W'(span);

  assign index_sum = index + index_addend;

  // The multiplier and the divider register their operands themselves, so a
  // step names the source of the operands instead of copying them. Every
  // source must stand still from that step until its product or quotient has
  // been taken.
  always_comb
    case (multiply_source)
      MULTIPLY_GAP: begin
        multiply_a = MUL_A'(gap_ticks);
        multiply_b = inverse_1;
      end
      MULTIPLY_COUNT: begin
        multiply_a = quotient;
        multiply_b = MUL_B'(dec_1);
      end
      MULTIPLY_ERROR: begin
        multiply_a = MUL_A'(magnitude);
        case (count)
          2'd1:    multiply_b = inverse_1;
          2'd2:    multiply_b = inverse_2;
          default: multiply_b = inverse_3;
        endcase
      end
      default: begin
        multiply_a = MUL_A'(period);
        multiply_b = MUL_B'(dec_1);
      end
    endcase

  always_comb
    case (divide_source)
      DIVIDE_INVERSE_1, DIVIDE_INVERSE_3: begin
        divide_remainder_in = '0;
        divide_dividend     = DIV_W'(1) << (DIV_W - 2);
        divide_divisor      = divide_source == DIVIDE_INVERSE_1 ? DIV_W'(dec_1) : DIV_W'(dec_3);
        divide_steps        = 5'd17;
      end
      DIVIDE_COUNT: begin
        divide_remainder_in = '0;
        divide_dividend     = DIV_W'(gap) + DIV_W'(half);
        divide_divisor      = DIV_W'(predicted);
        divide_steps        = 5'd24;
      end
      default: begin
        divide_remainder_in = DIV_W'({span, 27'd0});
        divide_dividend     = '0;
        divide_divisor      = length;
        divide_steps        = 5'd20;
      end
    endcase

  // long gaps
  // Tick times wrap every 2^32 ticks, so a dark of 4.19 ms or more is invisible
  // to the gap arithmetic. While the engine is idle we compare mirror time with
  // the reference in steps of 2^20 ticks, and a difference of 3 x 2^29 to 2^31
  // marks the next sync as stale. Only gaps above 2^30 can be stale, and every
  // rule already sorts those as a stale sync is sorted.
  logic        take;
  logic        stale;
  logic        sync_stale;
  logic [11:0] reference_coarse;

  assign take             = step == IDLE && !queue_empty && !queue_pop;
  assign reference_coarse = loop_state == DPLL_ACQUIRE ? last_sync[31:20]
                                                       : phase[LTIME_W-1:LTIME_W-12];

  always_ff @(posedge clk_core) begin
    logic [11:0] elapsed;
    elapsed = mirror_time[31:20] - reference_coarse;
    if (rst_core || take)
      stale <= 1'b0;
    else if (step == IDLE && !elapsed[11] && elapsed >= 12'h600)
      stale <= 1'b1;
  end

  // counter pulses
  logic [COUNTERS-1:0] bump;
  logic                missed_two;

  always_ff @(posedge clk_core) begin
    bump           <= '0;
    bump[COUNT_QUEUE_OVERFLOWS] <= sync_valid && enable && queue_full;
    missed_two     <= 1'b0;
    divide_start   <= 1'b0;
    queue_pop      <= 1'b0;
    interval_valid <= 1'b0;
    if (wait_count != 0)
      wait_count <= wait_count - 3'd1;

    case (step)
      IDLE: begin
        holding <= 1'b0;
        if (take) begin
          queue_pop      <= 1'b1;
          sync_value     <= head.time_value;
          sync_stale     <= stale;
          sync_held      <= 1'b1;
          alpha          <= alpha_reg;
          beta           <= beta_reg;
          lock_count     <= lock_count_reg;
          lock_threshold <= lock_threshold_reg;
          jump_threshold <= jump_threshold_reg;
          continuity     <= continuity_reg;
          if (head.restart)
            step <= RESTART;
          else
            step <= DISPATCH;
        end else if (restart_take) begin
          sync_held <= 1'b0;
          step      <= RESTART;
        end
      end

      // decimation write
      RESTART: begin
        band_error         <= decimation_invalid;
        dec_1              <= decimation_reg[D_W-1:0];
        dec_2              <= {decimation_reg[D_W-1:0], 1'b0};
        dec_3              <= (D_W+2)'(decimation_reg[D_W-1:0]) +
                              (D_W+2)'({decimation_reg[D_W-1:0], 1'b0});
        settle             <= (initial_restart || !restart_settle) ? 4'd0 : SETTLE_SYNCS;
        initial_restart    <= 1'b0;
        loop_state         <= DPLL_ACQUIRE;
        last_sync_valid    <= 1'b0;
        previous_gap_valid <= 1'b0;
        run                <= '0;
        good               <= '0;
        misses             <= '0;
        epoch_pending      <= 1'b1;
        if (decimation_invalid) begin
          if (sync_held)
            step <= DISPATCH;
          else
            step <= IDLE;
        end else begin
          divide_start  <= 1'b1;
          divide_source <= DIVIDE_INVERSE_1;
          step          <= INVERSE_1;
        end
      end

      INVERSE_1: if (divide_done) begin
        inverse_1           <= quotient[INV_W-1:0];
        inverse_2           <= quotient[INV_W:1];
        divide_start        <= 1'b1;
        divide_source       <= DIVIDE_INVERSE_3;
        step                <= INVERSE_3;
      end

      INVERSE_3: if (divide_done) begin
        inverse_3 <= quotient[INV_W-1:0];
        if (sync_held)
          step <= DISPATCH;
        else
          step <= IDLE;
      end

      DISPATCH: begin
        if (band_error) begin
          step <= IDLE;
        end else if (settle != 0) begin
          settle <= settle - 4'd1;
          step   <= IDLE;
        end else if (loop_state == DPLL_ACQUIRE) begin
          if (!last_sync_valid) begin
            last_sync       <= sync_value;
            last_sync_valid <= 1'b1;
            step            <= IDLE;
          end else begin
            step <= ACQUIRE_GAP;
          end
        end else begin
          step <= TRACK_GAP;
        end
      end

      // acquisition: a run of consistent gaps inside the band
      // A gap of 2^30 or more, or a negative one, counts as 2^32 - 1.
      ACQUIRE_GAP: begin
        logic [31:0] difference;
        difference = sync_value - last_sync;
        gap_ticks <= sync_stale || difference[31:30] != '0 ? '1 : difference;
        last_sync <= sync_value;
        step      <= ACQUIRE_DIFFERENCE;
      end

      ACQUIRE_DIFFERENCE: begin
        gap_difference <= {1'b0, gap_ticks} - {1'b0, previous_gap};
        in_band        <= !above(BAND_LOW, gap_ticks) && !above(gap_ticks, BAND_HIGH);
        step           <= ACQUIRE_MAGNITUDE;
      end

      // A negative difference is kept as its complement, one below its
      // magnitude, and the compare takes the one back as a borrow.
      ACQUIRE_MAGNITUDE: begin
        gap_difference      <= gap_difference ^ {33{gap_difference[32]}};
        difference_negative <= gap_difference[32];
        step                <= ACQUIRE_COMPARE;
      end

      ACQUIRE_COMPARE: begin
        if (previous_gap_valid
            && not_above(gap_difference, difference_negative, 33'(previous_gap >> 4)))
          run <= run == 3'd7 ? run : run + 3'd1;
        else
          run <= 3'd1;
        previous_gap       <= gap_ticks;
        previous_gap_valid <= 1'b1;
        step               <= ACQUIRE_RUN;
      end

      ACQUIRE_RUN: begin
        if (run < ACQUIRE_GAPS) begin
          step <= IDLE;
        end else if (!in_band) begin
          bump[COUNT_BAND_ERRORS] <= 1'b1;
          band_flag <= 1'b1;
          run       <= '0;
          step      <= IDLE;
        end else begin
          band_flag       <= 1'b0;
          multiply_source <= MULTIPLY_GAP;
          wait_count      <= 3'd4;
          step            <= ACQUIRE_PERIOD;
        end
      end

      // The reference's next_index is index + 1 once an update has moved the
      // index since the last acquisition, and index itself until then.
      ACQUIRE_PERIOD: if (wait_count == 0) begin
        period        <= product[PER_W+11:12];
        phase         <= {sync_value, FRAC_W'(0)};
        index         <= index_sum;
        index_stepped <= 1'b0;
        loop_state    <= DPLL_TRACK;
        good          <= '0;
        misses        <= '0;
        step          <= PREDICT;
      end

      // tracking: count whole sync periods by repeated subtraction
      // The error register takes the gap and loses one period a step until it
      // is below half a period, which is the reference's test on g - half.
      TRACK_GAP: begin
        logic [LTIME_W-1:0] difference;
        difference = {sync_value, FRAC_W'(0)} - phase;
        gap   <= W'($signed(difference));
        error <= W'($signed(difference));
        step  <= TRACK_OFFSET;
      end

      // A holdover beyond 2^17 laser periods also loses lock, because the
      // correlation engines stay exact only for jumps below 2^18 pulses. The
      // period's upper bits block the compare rather than let period << 13
      // wrap, and only a holdover, whose gap is positive, reads the flag.
      TRACK_OFFSET: begin
        outside <= sync_stale || gap > $signed(W'({continuity, 16'd0}))
                   || (period[PER_W-1:COAST_W] == '0
                       && {period[COAST_W-1:0], 1'b0}
                          < {gap[LTIME_W-2:COAST_SHIFT], |gap[COAST_SHIFT-1:0]});
        count   <= 2'd0;
        step    <= TRACK_CLASSIFY;
      end

      TRACK_CLASSIFY: begin
        if (error < $signed(W'(half)) && !sync_stale) begin
          step <= TRACK_ERROR;
        end else if (count == 2'd3) begin
          bump[COUNT_HOLDOVERS] <= 1'b1;
          step <= HOLD_CHECK;
        end else begin
          error <= error - $signed(W'(predicted));
          count <= count + 2'd1;
        end
      end

      TRACK_ERROR: begin
        case (count)
          2'd1:    span <= SPAN_W'(dec_1);
          2'd2:    span <= SPAN_W'(dec_2);
          default: span <= SPAN_W'(dec_3);
        endcase
        if (count == 2'd0) begin
          bump[COUNT_SPURIOUS_SYNCS] <= 1'b1;
          if (misses + 2'd1 >= MISS_LIMIT)
            lose(1'b0);
          else
            misses <= misses + 2'd1;
          step <= IDLE;
        end else begin
          step <= MAGNITUDE;
        end
      end

      // holdover: more than three periods since the last sync
      HOLD_CHECK: begin
        if (outside) begin
          lose(1'b1);
          step <= IDLE;
        end else begin
          divide_start  <= 1'b1;
          divide_source <= DIVIDE_COUNT;
          step          <= HOLD_DIVIDE;
        end
      end

      HOLD_DIVIDE: if (divide_done) begin
        error           <= $signed(W'(remainder)) - $signed(W'(half));
        multiply_source <= MULTIPLY_COUNT;
        wait_count      <= 3'd4;
        holding         <= 1'b1;
        step            <= MAGNITUDE;
      end

      // common to tracking and holdover
      // The jump limit is below 2^40, so |e| is kept to 41 bits with a flag for
      // anything larger. A larger error always jumps, and only an error inside
      // the limit goes on to the multiplier.
      MAGNITUDE: begin
        magnitude     <= error[40] ? -error[40:0] : error[40:0];
        magnitude_big <= !(&error[W-1:40] || !(|error[W-1:40]));
        whole         <= LTIME_W'(gap - error);
        last_error    <= saturate_error(error);
        shift_count   <= alpha;
        step          <= COMPARE;
      end

      // The jump limit, the lower of the threshold and T/4, is met as two compares.
      COMPARE: begin
        shift_error();
        jumped  <= magnitude_big || magnitude > 41'({jump_threshold, 16'd0})
                   || magnitude > 41'(period >> 6);
        lock_ok <= !magnitude_big && magnitude <= 41'({lock_threshold, 16'd0});
        step    <= JUMP;
      end

      JUMP: begin
        logic [7:0] good_next;
        logic [1:0] misses_next;
        logic       lost;
        logic       lock_now;
        good_next   = (count == 2'd1 && lock_ok)
                    ? (good == 8'hFF ? good : good + 8'd1) : 8'd0;
        misses_next = count == 2'd1 ? 2'd0 : misses + 2'd1;
        lost        = misses_next >= MISS_LIMIT;
        lock_now    = !lost && loop_state == DPLL_TRACK && good_next >= lock_count;

        shift_error();
        if (jumped) begin
          bump[COUNT_PHASE_JUMPS] <= 1'b1;
          lose(1'b1);
          step <= IDLE;
        end else if (holding) begin
          good   <= '0;
          misses <= '0;
          step   <= LENGTH;
        end else begin
          multiply_source <= MULTIPLY_ERROR;
          wait_count      <= 3'd4;
          if (count != 2'd1) begin
            bump[COUNT_MISSED_SYNCS] <= 1'b1;
            missed_two <= count == 2'd3;
          end
          good   <= good_next;
          misses <= misses_next;
          if (lost) begin
            lose(1'b1);
          end else if (lock_now) begin
            loop_state <= DPLL_LOCKED;
            bump[COUNT_LOCKS] <= 1'b1;
          end
          publish_pending <= !lost && (lock_now || loop_state == DPLL_LOCKED);
          step <= LENGTH;
        end
      end

      // An alpha above 4 holds the chord here for the rest of the shift. The
      // error is shifted in place, which keeps its sign for NEGATE.
      LENGTH: if (shift_count == 0) begin
        length <= whole + LTIME_W'(error);
        step   <= PHASE;
      end else begin
        shift_error();
      end

      PHASE: begin
        interval.start_index <= index;
        interval.start_time  <= phase;
        interval.span        <= span;
        phase                <= phase + length;
        length_overflow      <= length[LTIME_W-1:27] < 21'(span) ||
                                (length[LTIME_W-1:27] == 21'(span) && length[26:0] == '0);
        if (publish_pending) begin
          divide_start  <= 1'b1;
          divide_source <= DIVIDE_RECIPROCAL;
        end
        step <= INDEX;
      end

      INDEX: if (!holding || wait_count == 0) begin
        index         <= index_sum;
        index_stepped <= 1'b1;
        if (holding)
          step <= IDLE;
        else
          step <= NEGATE;
      end

      // period correction, the floor of the signed product
      // The gain shift runs one bit a cycle while the divider is busy. A
      // negative product x is kept as the complement of its magnitude, because
      // floor(-x / 2^k) is ~floor(x / 2^k), plus one when no set bit of x was
      // shifted out. That one goes into the period adder as its carry in, which
      // saves the negation of the whole product.
      NEGATE: if (wait_count == 0) begin
        correction          <= {1'b0, product[MUL_A+MUL_B-1:28]} ^ {(MUL_A+MUL_B-27){error[W-1]}};
        correction_negative <= error[W-1];
        correction_exact    <= product[27:0] == '0;
        shift_count         <= beta;
        step                <= SHIFT;
      end

      SHIFT: begin
        if (shift_count == 0) begin
          step <= PERIOD;
        end else begin
          correction       <= correction >>> 1;
          correction_exact <= correction_exact && correction[0] == correction_negative;
          shift_count      <= shift_count - 4'd1;
        end
      end

      PERIOD: begin
        period <= period + PER_W'(correction) + PER_W'(correction_negative && correction_exact);
        step   <= PREDICT;
      end

      // predicted gap for the next sync
      PREDICT: begin
        multiply_source <= MULTIPLY_PERIOD;
        wait_count      <= 3'd4;
        step            <= PREDICT_WAIT;
      end

      PREDICT_WAIT: if (wait_count == 0) begin
        predicted <= product[PRED_W+3:4];
        half      <= product[PRED_W+3:5];
        if (publish_pending)
          step <= PUBLISH;
        else
          step <= IDLE;
      end

      PUBLISH: if (!divide_busy && !divide_start) begin
        interval.end_time   <= phase;
        interval.reciprocal <= length_overflow ? '1 : quotient[RECIP_W-1:0];
        interval.new_epoch  <= epoch_pending;
        interval_valid      <= 1'b1;
        if (epoch_pending)
          bump[COUNT_EPOCHS] <= 1'b1;
        epoch_pending   <= 1'b0;
        publish_pending <= 1'b0;
        step            <= IDLE;
      end

      default: step <= IDLE;
    endcase

    if (rst_core) begin
      step            <= RESTART;
      initial_restart <= 1'b1;
      sync_held       <= 1'b0;
      holding         <= 1'b0;
      publish_pending <= 1'b0;
      wait_count      <= '0;
      queue_pop       <= 1'b0;
      interval_valid  <= 1'b0;
      bump            <= '0;
      loop_state      <= DPLL_ACQUIRE;
      band_error      <= 1'b0;
      band_flag       <= 1'b0;
      index_stepped   <= 1'b0;
      period          <= '0;
      phase           <= '0;
      index           <= '0;
      last_error      <= '0;
      predicted       <= '0;
      half            <= '0;
    end
  end

  // The alpha shift of the phase error runs two bits a cycle from COMPARE on,
  // which costs far less than a barrel shifter and is done by LENGTH for the
  // usual gains.
  task automatic shift_error();
    if (shift_count[3:1] != '0) begin
      error       <= error >>> 2;
      shift_count <= {shift_count[3:1] - 3'd1, shift_count[0]};
    end else if (shift_count[0]) begin
      error       <= error >>> 1;
      shift_count <= '0;
    end
  endtask

  // PHASE_ERROR shows the error saturated to 32 bits
  function automatic logic [31:0] saturate_error(input logic signed [W-1:0] value);
    if (value[W-1] && !(&value[W-2:31]))
      return 32'h8000_0000;
    else if (!value[W-1] && |value[W-2:31])
      return 32'h7FFF_FFFF;
    else
      return value[31:0];
  endfunction

  // x + borrow <= limit, read from the carry out of limit + ~x + !borrow so
  // that one chain does it
  function automatic logic not_above(input logic [32:0] x, input logic borrow,
                                     input logic [32:0] limit);
    return 1'(({1'b0, limit} + {1'b0, ~x} + 34'(!borrow)) >> 33);
  endfunction

  // loss of lock: back to acquisition, optionally from this sync
  task automatic lose(input logic from_this_sync);
    if (loop_state == DPLL_LOCKED)
      bump[COUNT_UNLOCKS] <= 1'b1;
    loop_state         <= DPLL_ACQUIRE;
    last_sync          <= sync_value;
    last_sync_valid    <= from_this_sync;
    previous_gap_valid <= 1'b0;
    run                <= '0;
    good               <= '0;
    misses             <= '0;
    epoch_pending      <= 1'b1;
    publish_pending    <= 1'b0;
  endtask

  // status outputs
  // The predicted gap is zero from reset until the first prediction after the
  // first acquisition, so the acquisition limit holds until then.
  always_ff @(posedge clk_core)
    missing_limit <= (loop_state == DPLL_ACQUIRE || predicted == '0) ? MISSING_ACQUIRE
                                                                      : 32'(predicted >> 14);

  always_comb begin
    if (loop_state != DPLL_ACQUIRE && sync_missing)
      state = DPLL_HOLDOVER;
    else
      state = loop_state;
  end
  assign locked = loop_state == DPLL_LOCKED;

  // counters
  logic [31:0] counter_data;
  logic [31:0] queue_overflows;
  logic [31:0] register_data;
  logic        counter_selected;
  logic        counter_read;

  assign counter_read = reg_read && !above(32'(REG_COUNTERS), 32'(reg_addr)) &&
                        above(32'(REG_COUNTERS + 8'(4 * (COUNTERS - 1))), 32'(reg_addr));

  dpll_counters #(.COUNTERS(COUNTERS - 1), .FIRST_WORD(int'(REG_COUNTERS) / 4)) counters (
    .clk             (clk_core),
    .rst             (rst_core),
    .clear           (counter_clear),
    .increment       (bump[COUNTERS-2:0]),
    .increment_twice ((COUNTERS-1)'(missed_two) << COUNT_MISSED_SYNCS),
    .access          (reg_read),
    .read            (counter_read),
    .read_word       (reg_addr[5:2]),
    .read_data       (counter_data)
  );

  // the carry out stops the count at 2^32 - 1
  logic [32:0] overflows_next;

  assign overflows_next = 33'(queue_overflows) + 33'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core || counter_clear)
      queue_overflows <= '0;
    else if (bump[COUNT_QUEUE_OVERFLOWS] && !overflows_next[32])
      queue_overflows <= overflows_next[31:0];
  end

  // register read
  logic [PER_W-33:0] period_high_held;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      counter_selected <= 1'b0;
      period_high_held <= '0;
    end else if (reg_read) begin
      counter_selected <= counter_read;
      if (reg_addr == REG_PERIOD_LOW)
        period_high_held <= period[PER_W-1:32];
    end
    if (reg_read) begin
      register_data <= '0;
      case (reg_addr)
        REG_CONTROL:        register_data <= {24'd0, sync_select, 3'd0, enable};
        REG_DECIMATION:     register_data <= {16'd0, decimation_reg};
        REG_GAIN:           register_data <= {20'd0, beta_reg, 4'd0, alpha_reg};
        REG_LOCK_COUNT:     register_data <= {24'd0, lock_count_reg};
        REG_LOCK_THRESHOLD: register_data <= {8'd0, lock_threshold_reg};
        REG_JUMP_THRESHOLD: register_data <= {8'd0, jump_threshold_reg};
        REG_CONTINUITY:     register_data <= continuity_reg;
        REG_STATUS:         register_data <= {27'd0, sync_missing, band_error || band_flag,
                                              locked, state};
        REG_PERIOD_LOW:     register_data <= period[31:0];
        REG_PERIOD_HIGH:    register_data <= 32'(period_high_held);
        REG_PHASE_ERROR:    register_data <= last_error;
        REG_COUNTERS + 8'(4 * COUNT_QUEUE_OVERFLOWS): register_data <= queue_overflows;
        default: ;
      endcase
    end
  end

  assign reg_rdata = counter_selected ? counter_data : register_data;

endmodule
