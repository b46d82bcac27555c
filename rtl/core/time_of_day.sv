// Time of day in 48-bit seconds and nanoseconds, with a 32-bit fraction below the
// nanosecond, advanced every core cycle by a trimmed increment.
//
// A frequency loop sums the increment over gates of ten million 10 MHz edges and
// takes a third of each gate's error off the increment. Every good PPS edge
// corrects the phase: a set or an offset beyond 1 us steps the time, and a smaller
// offset is slewed away within 2^26 cycles. A missing reference raises holdover,
// which clears after four good PPS edges with the 10 MHz present, without a reset.
module time_of_day (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        ref_10mhz,
  input  logic        ref_pps,

  output logic [47:0] tod_seconds,
  output logic [31:0] tod_nanoseconds,
  output logic [7:0]  tod_flags,
  output logic        tod_second,

  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata
);

  // time format, nanoseconds in Q30.32
  localparam logic [35:0]        INCREMENT_NOMINAL = 36'hB_1C71_C71C;   // 100/9 ns
  localparam logic signed [31:0] NANOSECONDS       = 32'sd1_000_000_000;
  localparam logic signed [31:0] HALF_SECOND       = 32'sd500_000_000;
  localparam logic [31:0]        SECOND_NEGATIVE   = 32'hC465_3600;   // -10^9, low 4 bits zero

  // The watch, gate and slew counts are only restarted and compared with
  // constants, so they step as maximal-length LFSRs from state 1 and need no
  // carry chain. Each constant is the state after the given number of steps.
  localparam logic [6:0]  TEN_TIMEOUT = 7'h46;          // 89 steps, 90 cycles without an edge
  localparam logic [23:0] GATE_FULL   = 24'hAD_7B0A;    // 9,999,999 steps, 10^7 edges
  localparam logic [26:0] PPS_TIMEOUT = 27'h78A_910D;   // 98,999,999 steps, 1.1 s without an edge
  localparam logic [26:0] PPS_OPEN    = 27'h769_4180;   // 89,909,998 steps, good-edge window opens
  localparam logic [26:0] PPS_CLOSE   = 27'h00F_DD65;   // 90,089,999 steps, good-edge window closes
  localparam logic [26:0] SLEW_END    = 27'h600_3FFF;   // 2^26 - 1 steps, 2^26 cycles of slew

  // frequency loop
  localparam int LOOP_SHIFT = 28;

  // phase discipline
  localparam logic signed [31:0] STEP_THRESHOLD = 32'sd1_000;
  localparam logic [2:0]         QUALIFY_EDGES  = 3'd4;
  localparam logic [15:0]        DELAY_RESET    = 16'd17;

  // register offsets
  localparam logic [7:0] REG_CONTROL          = 8'h00;
  localparam logic [7:0] REG_STATUS           = 8'h04;
  localparam logic [7:0] REG_SET_LOW          = 8'h08;
  localparam logic [7:0] REG_SET_HIGH         = 8'h0C;
  localparam logic [7:0] REG_INCREMENT_LOW    = 8'h10;
  localparam logic [7:0] REG_INCREMENT_HIGH   = 8'h14;
  localparam logic [7:0] REG_FREQUENCY_ERROR  = 8'h18;
  localparam logic [7:0] REG_PPS_OFFSET       = 8'h1C;
  localparam logic [7:0] REG_PPS_DELAY        = 8'h20;
  localparam logic [7:0] REG_STEPS            = 8'h24;
  localparam logic [7:0] REG_REJECTED_GATES   = 8'h28;
  localparam logic [7:0] REG_BAD_PPS          = 8'h2C;
  localparam logic [7:0] REG_TIME_LOW         = 8'h30;
  localparam logic [7:0] REG_TIME_HIGH        = 8'h34;
  localparam logic [7:0] REG_TIME_NANOSECONDS = 8'h38;

  function automatic logic [6:0] step_7(input logic [6:0] count);
    return {count[5:0], ^(count & 7'h60)};
  endfunction

  function automatic logic [23:0] step_24(input logic [23:0] count);
    return {count[22:0], ^(count & 24'hE1_0000)};
  endfunction

  function automatic logic [26:0] step_27(input logic [26:0] count);
    return {count[25:0], ^(count & 27'h400_0013)};
  endfunction

  // The carry out of a count plus one stops a counter at 2^32 - 1.
  function automatic logic [32:0] count_up(input logic [31:0] count);
    return {1'b0, count} + 33'd1;
  endfunction

  // Unsigned value >= limit, written bit by bit so that a constant limit folds
  // into a few LUTs instead of a carry chain.
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic greater;
    logic equal;
    greater = 1'b0;
    equal   = 1'b1;
    for (int i = 31; i >= 0; i--) begin
      greater = greater || (equal && value[i] && !limit[i]);
      equal   = equal && value[i] == limit[i];
    end
    return greater || equal;
  endfunction

  logic [47:0] seconds;
  logic [61:0] nanos;
  logic [35:0] increment;
  logic [15:0] pps_delay;
  logic [47:0] set_seconds;
  logic        set_pending;
  logic        valid;
  logic        stepped;
  logic [2:0]  qualified;

  // reference edges

  logic ten_previous;
  logic pps_previous;
  logic ten_rise;
  logic pps_rise;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ten_previous <= 1'b0;
      pps_previous <= 1'b0;
    end else begin
      ten_previous <= ref_10mhz;
      pps_previous <= ref_pps;
    end

  assign ten_rise = ref_10mhz && !ten_previous;
  assign pps_rise = ref_pps && !pps_previous;

  // 10 MHz watch

  // The count has no reset, so that an edge restarts it through the flip-flops'
  // own set and reset input, and a flag stands for the timeout until the first
  // edge.
  logic [6:0] ten_quiet;
  logic       ten_unseen;
  logic       ten_lost;

  assign ten_lost = ten_unseen || ten_quiet == TEN_TIMEOUT;

  always_ff @(posedge clk_core)
    if (ten_rise)
      ten_quiet <= 7'd1;
    else if (!ten_lost)
      ten_quiet <= step_7(ten_quiet);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      ten_unseen <= 1'b1;
    else if (ten_rise)
      ten_unseen <= 1'b0;

  // PPS watch

  logic [26:0] pps_quiet;
  logic        pps_unseen;
  logic        pps_lost;
  logic        pps_window;
  logic        pps_good;
  logic        pps_bad;

  // The count only steps by one or restarts, so the window of a good edge is a
  // flag that two equality tests move, rather than two magnitude compares. The
  // count restarts as the 10 MHz count does.
  assign pps_lost = pps_unseen || pps_quiet == PPS_TIMEOUT;
  assign pps_good = pps_rise && !pps_lost && pps_window;
  assign pps_bad  = pps_rise && !pps_lost && !pps_good;

  always_ff @(posedge clk_core)
    if (pps_rise)
      pps_quiet <= 27'd1;
    else if (!pps_lost)
      pps_quiet <= step_27(pps_quiet);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      pps_unseen <= 1'b1;
      pps_window <= 1'b0;
    end else if (pps_rise) begin
      pps_unseen <= 1'b0;
      pps_window <= 1'b0;
    end else if (!pps_lost) begin
      if (pps_quiet == PPS_OPEN)
        pps_window <= 1'b1;
      else if (pps_quiet == PPS_CLOSE)
        pps_window <= 1'b0;
    end

  // Each gate sums the increment from one boundary edge to the next, starting
  // from minus one second, so its end value is the error. Neighbouring gates
  // share their boundary, so the one-cycle sampling error of an edge cancels
  // between them instead of adding up.

  logic [23:0]        gate_count;
  logic               gate_open;
  logic               gate_full;
  logic signed [63:0] gate_sum;
  logic signed [63:0] gate_error;
  logic               gate_end;
  logic               gate_rejected;
  logic [35:0]        trim;
  logic [31:0]        frequency_error;
  logic [31:0]        rejected_gates;
  logic [32:0]        rejected_next;
  logic               gate_start;

  assign gate_full  = gate_open && gate_count == GATE_FULL;
  assign gate_start = ten_rise && (!gate_open || gate_full);

  // The sum has no reset, so that a gate start can load its upper bits through
  // the flip-flops' own set and reset input. A sum is only used at the end of a
  // gate that it has been loaded for.
  always_ff @(posedge clk_core)
    if (gate_start)
      gate_sum <= {SECOND_NEGATIVE[31:4], increment};
    else
      gate_sum <= gate_sum + 64'(increment);

  // The edge count matters only in an open gate, which always starts from its
  // first state.
  always_ff @(posedge clk_core)
    if (gate_start || (!ten_rise && ten_lost))
      gate_count <= 24'd1;
    else if (ten_rise)
      gate_count <= step_24(gate_count);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      gate_open  <= 1'b0;
      gate_error <= '0;
      gate_end   <= 1'b0;
    end else begin
      gate_end <= 1'b0;
      if (gate_start) begin
        gate_error <= gate_sum;
        gate_end   <= gate_full;
        gate_open  <= 1'b1;
      end else if (!ten_rise && ten_lost) begin
        gate_open <= 1'b0;
      end
    end

  // A gate is rejected when it is 2^18 ns (262 ppm) or more off, which leaves the
  // top 14 bits of its error all equal only for the gates we keep.
  assign gate_rejected = gate_end && !(&gate_error[63:50] || !(|gate_error[63:50]));
  assign trim          = 36'(gate_error >>> LOOP_SHIFT);
  assign rejected_next = count_up(rejected_gates);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      increment       <= INCREMENT_NOMINAL;
      frequency_error <= '0;
      rejected_gates  <= '0;
    end else if (gate_end) begin
      if (&gate_error[63:55] || !(|gate_error[63:55]))
        frequency_error <= gate_error[55:24];
      else
        frequency_error <= gate_error[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;

      if (!gate_rejected)
        increment <= increment - trim;
      else if (!rejected_next[32])
        rejected_gates <= rejected_next[31:0];
    end

  // qualification

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      qualified <= '0;
    else if (ten_lost || pps_lost || pps_bad || gate_rejected)
      qualified <= '0;
    else if (pps_good && qualified != QUALIFY_EDGES)
      qualified <= qualified + 3'd1;

  // phase measurement at good PPS edges

  logic [29:0]        capture;
  logic               capture_valid;
  logic signed [31:0] offset_full;
  logic               offset_full_valid;
  logic signed [31:0] offset;
  logic               offset_valid;
  logic [31:0]        bad_pps;
  logic [32:0]        bad_pps_next;

  assign bad_pps_next = count_up(bad_pps);

  // The offsets are loaded only with their valid flags and then stand still until
  // the next good edge, so offset_full also serves a set and offset is the
  // PPS_OFFSET register.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      capture           <= '0;
      capture_valid     <= 1'b0;
      offset_full       <= '0;
      offset_full_valid <= 1'b0;
      offset            <= '0;
      offset_valid      <= 1'b0;
      bad_pps           <= '0;
    end else begin
      capture_valid <= pps_good;
      if (pps_good)
        capture <= nanos[61:32];
      if (pps_bad && !bad_pps_next[32])
        bad_pps <= bad_pps_next[31:0];

      if (capture_valid)
        offset_full <= $signed({2'b00, capture}) - $signed({16'd0, pps_delay});
      offset_full_valid <= capture_valid;

      if (offset_full_valid)
        offset <= offset_full + (!offset_full[31] && at_least(offset_full, HALF_SECOND) ? -NANOSECONDS
                                                                                       : 32'sd0);
      offset_valid <= offset_full_valid;
    end

  // correction: set, step or slew

  logic                 correction_valid;
  logic                 correction_set;
  logic signed [31:0]   correction;
  logic signed [31:0]   offset_chosen;
  logic signed [31:0]   correction_next;
  logic                 offset_small;
  logic signed [17:0]   slew_rate;
  logic [26:0]          slew_left;
  logic                 slewing;
  logic [31:0]          steps;
  logic [32:0]          steps_next;

  // step threshold, either way
  assign offset_small    = offset[31] ? at_least(offset, -STEP_THRESHOLD)
                                      : !at_least(offset, STEP_THRESHOLD + 32'sd1);
  assign offset_chosen   = set_pending ? offset_full : offset;
  assign correction_next = -offset_chosen;
  assign steps_next      = count_up(steps);

  // The slew count has no reset, so that a slew start can load it through
  // the flip-flops' own set input. It only counts while a slew runs.
  always_ff @(posedge clk_core)
    if (offset_valid && !set_pending && offset_small)
      slew_left <= 27'd1;
    else if (slewing)
      slew_left <= step_27(slew_left);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      correction_valid <= 1'b0;
      correction_set   <= 1'b0;
      correction       <= '0;
      slew_rate        <= '0;
      slewing          <= 1'b0;
      steps            <= '0;
    end else begin
      correction_valid <= 1'b0;
      correction_set   <= 1'b0;

      if (slewing && slew_left == SLEW_END)
        slewing <= 1'b0;

      if (offset_valid) begin
        correction <= correction_next;
        if (set_pending) begin
          correction_valid <= 1'b1;
          correction_set   <= 1'b1;
          slewing          <= 1'b0;
          if (!steps_next[32])
            steps <= steps_next[31:0];
        end else if (!offset_small) begin
          correction_valid <= 1'b1;
          slewing          <= 1'b0;
          if (!steps_next[32])
            steps <= steps_next[31:0];
        end else begin
          // minus 64 times the offset, which a slew always chooses
          slew_rate <= {correction_next[11:0], 6'd0};
          slewing   <= 1'b1;
        end
      end
    end

  // Increment of each cycle, and the same less one second for the roll-over, so
  // the time adder needs no second carry chain. A negative step becomes a second
  // less and a positive step. The stages put two cycles between a decision and
  // its effect, which a relative correction does not mind.
  //
  // One second is a whole number of 2^32 fractions, so the two sums share their
  // low word and only the high words are kept twice.

  logic [31:0]        adjust_low;
  logic [29:0]        adjust_high;
  logic [30:0]        adjust_up_high;
  logic               adjust_step;
  logic               adjust_set;
  logic               adjust_borrow;
  logic [30:0]        correction_wrapped;
  logic [32:0]        step_low_sum;
  logic [31:0]        step_low;
  logic [29:0]        step_high;
  logic [30:0]        step_up_high;
  logic               step_applied;
  logic               step_set;
  logic               step_borrow;

  assign correction_wrapped = 31'(correction + (correction[31] ? NANOSECONDS : -NANOSECONDS));
  assign step_low_sum       = {1'b0, increment[31:0]} + {1'b0, adjust_low};

  // The adjustment has no reset, so that its loads of a constant go to the
  // flip-flops' own set and reset input. It takes its idle value in the first
  // cycle of a core reset.
  always_ff @(posedge clk_core)
    if (correction_valid) begin
      adjust_low     <= '0;
      adjust_high    <= correction[31] ? correction_wrapped[29:0] : correction[29:0];
      adjust_up_high <= correction[31] ? correction[30:0] : correction_wrapped[30:0];
    end else if (slewing) begin
      adjust_low     <= 32'(slew_rate);
      adjust_high    <= {30{slew_rate[17]}};
      adjust_up_high <= slew_rate[17] ? SECOND_NEGATIVE[30:0] - 31'd1 : SECOND_NEGATIVE[30:0];
    end else begin
      adjust_low     <= '0;
      adjust_high    <= '0;
      adjust_up_high <= SECOND_NEGATIVE[30:0];
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      adjust_step    <= 1'b0;
      adjust_set     <= 1'b0;
      adjust_borrow  <= 1'b0;
      step_low       <= INCREMENT_NOMINAL[31:0];
      step_high      <= 30'(INCREMENT_NOMINAL[35:32]);
      step_up_high   <= 31'(32'(INCREMENT_NOMINAL[35:32]) + SECOND_NEGATIVE);
      step_applied   <= 1'b0;
      step_set       <= 1'b0;
      step_borrow    <= 1'b0;
    end else begin
      adjust_step   <= correction_valid;
      adjust_set    <= correction_set;
      adjust_borrow <= correction_valid && correction[31];

      step_low     <= step_low_sum[31:0];
      step_high    <= 30'(increment[35:32]) + adjust_high + 30'(step_low_sum[32]);
      step_up_high <= 31'(increment[35:32]) + adjust_up_high + 31'(step_low_sum[32]);
      step_applied <= adjust_step;
      step_set     <= adjust_set;
      step_borrow  <= adjust_borrow;
    end

  // time

  logic [32:0] sum_low;
  logic [29:0] sum_high;
  logic [30:0] sum_up_high;
  logic        roll;

  assign sum_low     = {1'b0, nanos[31:0]} + {1'b0, step_low};
  assign sum_high    = nanos[61:32] + step_high + 30'(sum_low[32]);
  assign sum_up_high = {1'b0, nanos[61:32]} + step_up_high + 31'(sum_low[32]);
  assign roll        = !sum_up_high[30];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      nanos      <= '0;
      seconds    <= '0;
      tod_second <= 1'b0;
      valid      <= 1'b0;
    end else begin
      nanos <= {roll ? sum_up_high[29:0] : sum_high, sum_low[31:0]};
      if (step_set)
        seconds <= set_seconds;
      else if (roll != step_borrow)
        seconds <= seconds + (step_borrow ? '1 : 48'd1);
      tod_second <= step_set || roll != step_borrow;
      if (step_set)
        valid <= 1'b1;
    end

  assign tod_seconds     = seconds;
  assign tod_nanoseconds = {2'b00, nanos[61:32]};
  // Holdover rises with the loss itself, a cycle before the qualification count
  // restarts.
  assign tod_flags       = {3'b000, stepped, pps_lost, ten_lost,
                            qualified != QUALIFY_EDGES || ten_lost || pps_lost, valid};

  // registers

  logic        control_write;
  logic        status_read;
  logic [3:0]  increment_held;
  logic [15:0] seconds_held;
  logic [29:0] nanoseconds_held;

  assign control_write = reg_write && reg_addr == REG_CONTROL;
  assign status_read   = reg_read && reg_addr == REG_STATUS;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      set_pending <= 1'b0;
      set_seconds <= '0;
      pps_delay   <= DELAY_RESET;
      stepped     <= 1'b0;
    end else begin
      if (offset_valid && set_pending)
        set_pending <= 1'b0;
      if (control_write)
        set_pending <= reg_wdata[0];
      if (reg_write && reg_addr == REG_SET_LOW)
        set_seconds[31:0] <= reg_wdata;
      if (reg_write && reg_addr == REG_SET_HIGH)
        set_seconds[47:32] <= reg_wdata[15:0];
      if (reg_write && reg_addr == REG_PPS_DELAY)
        pps_delay <= reg_wdata[15:0];

      if (step_applied)
        stepped <= 1'b1;
      else if (status_read)
        stepped <= 1'b0;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      increment_held   <= '0;
      seconds_held     <= '0;
      nanoseconds_held <= '0;
    end else if (reg_read) begin
      if (reg_addr == REG_INCREMENT_LOW)
        increment_held <= increment[35:32];
      if (reg_addr == REG_TIME_LOW) begin
        seconds_held     <= seconds[47:32];
        nanoseconds_held <= nanos[61:32];
      end
    end

  // The fifteen words sit at offsets 0x00 to 0x38, so address bits 5:2 index
  // them directly.
  logic [15:0][31:0] words;

  always_comb begin
    words                              = '0;
    words[REG_CONTROL[5:2]]            = {31'd0, set_pending};
    words[REG_STATUS[5:2]]             = {20'd0, slewing, qualified, tod_flags};
    words[REG_SET_LOW[5:2]]            = set_seconds[31:0];
    words[REG_SET_HIGH[5:2]]           = {16'd0, set_seconds[47:32]};
    words[REG_INCREMENT_LOW[5:2]]      = increment[31:0];
    words[REG_INCREMENT_HIGH[5:2]]     = {28'd0, increment_held};
    words[REG_FREQUENCY_ERROR[5:2]]    = frequency_error;
    words[REG_PPS_OFFSET[5:2]]         = offset;
    words[REG_PPS_DELAY[5:2]]          = {16'd0, pps_delay};
    words[REG_STEPS[5:2]]              = steps;
    words[REG_REJECTED_GATES[5:2]]     = rejected_gates;
    words[REG_BAD_PPS[5:2]]            = bad_pps;
    words[REG_TIME_LOW[5:2]]           = seconds[31:0];
    words[REG_TIME_HIGH[5:2]]          = {16'd0, seconds_held};
    words[REG_TIME_NANOSECONDS[5:2]]   = {2'b00, nanoseconds_held};
  end

  // An AND-OR over kept one-hot selects maps a little smaller than a mux tree.
  (* keep *) logic [15:0] select;
  logic [31:0] word;

  always_comb
    for (int w = 0; w < 16; w++)
      select[w] = reg_addr[7:6] == 2'd0 && reg_addr[1:0] == 2'd0 && reg_addr[5:2] == 4'(w);

  always_comb begin
    word = '0;
    for (int w = 0; w < 16; w++)
      word = word | (select[w] ? words[w] : '0);
  end

  always_ff @(posedge clk_core)
    if (reg_read)
      reg_rdata <= word;

endmodule
