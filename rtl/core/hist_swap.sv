// Common bank swap of the phase histograms and correlation engines.
//
// A request samples the four lane bounds, and three cycles later publishes the
// swap index (largest bound index plus one), flips the active bank, takes the
// time of day and raises swap_pending, under which every unit sends beats below
// the index to the old bank. The swap completes once every lane bound has
// reached the index, the histogram pipelines have drained and every engine
// reports drained, and the old bank is then the idle bank. A swap that the lanes
// cannot complete because the loop stays out of lock is forced: from then on
// every beat goes to the new bank, and the engines abandon their old-bank blocks.
module hist_swap
  import tcspc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,

  input  lane_bound_t [3:0] lane_bound,
  input  logic              loop_locked,
  input  logic [7:0]        drained,

  input  logic [47:0]       tod_seconds,
  input  logic [31:0]       tod_nanoseconds,
  input  logic [7:0]        tod_flags,

  input  logic              swap_request,
  input  logic              readout_active,
  input  logic              clearing,

  output logic [47:0]       swap_index,
  output logic              swap_pending,
  output logic              split_pending,
  output logic              swap_abandon,
  output logic              active_bank,

  output logic              swap_busy,
  output logic              swap_deferred,

  output logic [47:0]       idle_start,
  output logic [47:0]       idle_end,
  output logic              idle_deferred,
  output logic              idle_forced,
  output logic [47:0]       idle_tod_seconds,
  output logic [31:0]       idle_tod_nanoseconds,
  output logic [7:0]        idle_tod_flags,

  output logic [31:0]       swap_count,
  output logic [31:0]       deferred_count,
  output logic [31:0]       ignored_count,
  output logic [31:0]       forced_count
);

  // A beat reaches the bank decision of phase_hist four cycles after it is on
  // the lane bus, one cycle after the index is published here, so every beat
  // that the sampled bounds do not cover sees the pending swap. The drain
  // covers the two cycles from that decision to the counter write, with margin.
  localparam int DRAIN_CYCLES = 8;

  // 10 us out of lock while pending forces the swap. That is longer than the
  // 8.62 us holdover wait, so every tag that was waiting when the loop stopped
  // has left its skew FIFO, locked or not, and no lane bound moves any more.
  localparam int FORCE_CYCLES = 900;

  function automatic logic earlier(input logic [47:0] a, input logic [47:0] b);
    return $signed(a - b) < 0;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    HELD,
    SAMPLE,
    SELECT,
    PENDING,
    DRAIN
  } state_t;

  state_t state;

  // Largest bound plus one, over three cycles: the pairs, the larger pair, then
  // the one. Adding one to every bound changes no difference between them, so
  // it is added once, to the largest. The pairs hold from the request to the
  // publication, so the second stage only keeps which pair is larger. Whether
  // any lane has a bound is tracked in every cycle, since the completion check
  // uses it as well.

  logic [1:0][47:0] pair_index;
  logic [1:0]       pair_valid;
  logic             second_larger;
  logic [47:0]      largest_index;
  logic [47:0]      top_index;
  logic             bound_seen;
  logic             top_valid;

  always_ff @(posedge clk_core) begin
    if (state != SAMPLE && state != SELECT)
      for (int p = 0; p < 2; p++) begin
        if (!lane_bound[2*p].valid
            || (lane_bound[2*p+1].valid && earlier(lane_bound[2*p].index, lane_bound[2*p+1].index)))
          pair_index[p] <= lane_bound[2*p+1].index;
        else
          pair_index[p] <= lane_bound[2*p].index;
        pair_valid[p] <= lane_bound[2*p].valid || lane_bound[2*p+1].valid;
      end

    second_larger <= !pair_valid[0] || (pair_valid[1] && earlier(pair_index[0], pair_index[1]));

    bound_seen <= lane_bound[0].valid || lane_bound[1].valid || lane_bound[2].valid || lane_bound[3].valid;
    top_valid  <= bound_seen;
  end

  assign largest_index = second_larger ? pair_index[1] : pair_index[0];
  assign top_index     = largest_index + 48'd1;

  // Completion check. A lane without a bound counts as below the index, because its
  // first beats may still fall before it, unless no lane has a bound at all, in which
  // case nothing has been binned since reset.

  logic [3:0] reached;
  logic       checked;
  logic       settled;
  logic       all_reached;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++)
      reached[i] <= lane_bound[i].valid ? !earlier(lane_bound[i].index, swap_index) : !top_valid;
    all_reached <= &reached;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      checked <= 1'b0;
      settled <= 1'b0;
    end else begin
      checked <= state == PENDING;
      settled <= checked && state == PENDING;
    end

  // control

  logic        start;
  logic        deferred;
  logic        locked;
  logic        engines_drained;
  logic [9:0]  timer;
  logic        force_due;
  logic        drain_done;

  // One timer counts the cycles out of lock without a break while pending, and
  // then the drain cycles, starting from zero in each state.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      locked          <= 1'b0;
      engines_drained <= 1'b0;
      timer           <= '0;
    end else begin
      locked          <= loop_locked;
      engines_drained <= &drained;
      case (state)
        PENDING:
          if (locked || force_due || (settled && all_reached))
            timer <= '0;
          else
            timer <= timer + 10'd1;
        DRAIN:
          if (!drain_done)
            timer <= timer + 10'd1;
        default:
          timer <= '0;
      endcase
    end

  assign force_due  = timer == 10'(FORCE_CYCLES - 1);
  assign drain_done = timer == 10'(DRAIN_CYCLES - 1);

  assign start = (state == IDLE && swap_request || state == HELD) && !readout_active && !clearing;

  // The counters stop at 2^32 - 1 on the carry out of their increment, which
  // is cheaper than a compare of all 32 bits.
  logic [32:0] swap_count_next;
  logic [32:0] deferred_count_next;
  logic [32:0] ignored_count_next;
  logic [32:0] forced_count_next;

  assign swap_count_next     = {1'b0, swap_count} + 33'd1;
  assign deferred_count_next = {1'b0, deferred_count} + 33'd1;
  assign ignored_count_next  = {1'b0, ignored_count} + 33'd1;
  assign forced_count_next   = {1'b0, forced_count} + 33'd1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state                <= IDLE;
      deferred             <= 1'b0;
      swap_index           <= '0;
      swap_pending         <= 1'b0;
      split_pending        <= 1'b0;
      swap_abandon         <= 1'b0;
      active_bank          <= 1'b0;
      idle_start           <= '0;
      idle_deferred        <= 1'b0;
      idle_forced          <= 1'b0;
      idle_tod_seconds     <= '0;
      idle_tod_nanoseconds <= '0;
      idle_tod_flags       <= '0;
      swap_count           <= '0;
      deferred_count       <= '0;
      ignored_count        <= '0;
      forced_count         <= '0;
    end else begin
      swap_abandon <= 1'b0;

      case (state)
        IDLE:
          if (swap_request) begin
            deferred <= readout_active;
            if (start)
              state <= SAMPLE;
            else
              state <= HELD;
            if (readout_active && !deferred_count_next[32])
              deferred_count <= deferred_count_next[31:0];
          end
        HELD:
          if (start)
            state <= SAMPLE;
        SAMPLE:
          state <= SELECT;
        SELECT: begin
          if (top_valid)
            swap_index <= top_index;
          swap_pending         <= 1'b1;
          split_pending        <= 1'b1;
          active_bank          <= !active_bank;
          idle_start           <= swap_index;
          idle_deferred        <= deferred;
          idle_forced          <= 1'b0;
          idle_tod_seconds     <= tod_seconds;
          idle_tod_nanoseconds <= tod_nanoseconds;
          idle_tod_flags       <= tod_flags;
          state                <= PENDING;
        end
        PENDING:
          if (settled && all_reached)
            state <= DRAIN;
          else if (force_due) begin
            split_pending <= 1'b0;
            swap_abandon  <= 1'b1;
            idle_forced   <= 1'b1;
            state         <= DRAIN;
            if (!forced_count_next[32])
              forced_count <= forced_count_next[31:0];
          end
        // The histogram pipelines drain in a fixed time, the engines in their
        // own. An engine may take a few cycles after swap_pending rises to lower
        // drained, and the drain wait of at least eight cycles covers that.
        DRAIN:
          if (drain_done && engines_drained) begin
            swap_pending  <= 1'b0;
            split_pending <= 1'b0;
            deferred      <= 1'b0;
            state         <= IDLE;
            if (!swap_count_next[32])
              swap_count <= swap_count_next[31:0];
          end
        default:
          state <= IDLE;
      endcase

      if (swap_request && state != IDLE && !ignored_count_next[32])
        ignored_count <= ignored_count_next[31:0];
    end

  // The bank that a swap closes ended at the index that this swap publishes,
  // and the new bank starts there, so one register serves all three.
  assign idle_end = swap_index;

  assign swap_busy     = state != IDLE;
  assign swap_deferred = state == HELD && deferred;

endmodule
