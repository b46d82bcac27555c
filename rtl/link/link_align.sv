// Delay training, bit slip and word alignment of one link
//
// Every pair looks for the end of its idle byte pair (0xBC then 0x43) at the eight
// bit positions of each word. Training loads all taps to zero and steps them up one
// at a time, and at each tap the pairs vote on the position they see. The widest run
// of taps that agree on a position gives each pair its centre tap. The search then
// takes one IDLE_A, IDLE_B pair seen on all four pairs and sets each pair's bit delay
// (0 to 15) so that all four deliver the same word, and the link counts as aligned
// once a whole IDLE_A, IDLE_B word pair comes through.
module link_align
  import tcspc_pkg::*;
(
  input  logic            clk_link,
  input  logic            reset,
  input  logic [3:0][3:0] bits,
  input  logic            realign,

  output logic            delay_load_n,
  output logic [3:0]      delay_move,

  output logic [31:0]     word,
  output logic            word_valid,
  output logic            word_idle_a,
  output logic            word_idle_b,
  output logic            aligned
);

  localparam logic [15:0] IDLE_BYTES = {LINK_IDLE_A[7:0], LINK_IDLE_B[7:0]};

  localparam int VOTES           = 8;
  localparam int SETTLE_CYCLES   = 16;
  localparam int MEASURE_WORDS   = 1024;
  localparam int MIN_WINDOW      = 8;
  localparam int SEARCH_WORDS    = 512;
  localparam int SEARCH_TRIES    = 4;
  localparam int QUIET_WORDS     = 256;

  // Counters and compares of up to 11 bits are built from LUTs. A carry chain
  // this short costs four more logic cells once packed than its own length.
  function automatic logic [10:0] increment(input logic [10:0] value);
    logic [10:0] result;
    logic        carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry && value[i];
    end
    return result;
  endfunction

  function automatic logic [10:0] decrement(input logic [10:0] value);
    logic [10:0] result;
    logic        borrow;
    borrow = 1'b1;
    for (int i = 0; i < 11; i++) begin
      result[i] = value[i] ^ borrow;
      borrow    = borrow && !value[i];
    end
    return result;
  endfunction

  function automatic logic below(input logic [10:0] a, input logic [10:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 11; i++)
      if (a[i] != b[i])
        result = b[i];
    return result;
  endfunction

  function automatic logic [10:0] difference(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] result;
    logic        borrow;
    borrow = 1'b0;
    for (int i = 0; i < 11; i++) begin
      result[i] = a[i] ^ b[i] ^ borrow;
      borrow    = !a[i] && (b[i] || borrow) || a[i] && b[i] && borrow;
    end
    return result;
  endfunction

  typedef enum logic [3:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_MEASURE,
    TRAIN_RECORD,
    TRAIN_MOVE,
    CENTRE_LOAD,
    CENTRE_MOVE,
    CENTRE_SETTLE,
    SEARCH,
    CHECK,
    LOCKED
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic        count_done;
  logic [6:0]  tap;
  logic [1:0]  tries;
  logic        strobe;
  logic        strobe_before;
  logic        seen_valid;
  logic        position_valid;
  logic        extracted_valid;
  logic        search_hit;
  logic        all_late;

  logic [3:0]      decided;
  logic [3:0][2:0] candidates;
  logic [3:0]      position_found;
  logic [3:0][3:0] position;
  logic [31:0]     extracted;

  // word strobes

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      strobe          <= 1'b0;
      strobe_before   <= 1'b0;
      seen_valid      <= 1'b0;
      position_valid  <= 1'b0;
      extracted_valid <= 1'b0;
    end else begin
      strobe          <= !strobe;
      strobe_before   <= strobe;
      seen_valid      <= strobe;
      position_valid  <= seen_valid;
      extracted_valid <= strobe_before;
    end

  for (genvar p = 0; p < 4; p++) begin : g_pair

    // capture and bit history, newest bit at index 0

    logic [3:0]  captured;
    logic [23:0] history;

    always_ff @(posedge clk_link or posedge reset)
      if (reset) begin
        captured <= '0;
        history  <= '0;
      end else begin
        captured <= bits[p];
        history  <= {history[19:0], captured[0], captured[1], captured[2], captured[3]};
      end

    // idle byte pair sightings, one look per word

    // History moves four bits a cycle, so positions 4 to 7 are the matches at
    // positions 0 to 3 of the cycle before, and only four compares are built.
    // The lowest position wins, and each cycle keeps only its own first match.
    logic [3:0] match;
    logic       match_any;
    logic [1:0] match_first;
    logic       before_any;
    logic [1:0] before_first;
    logic       seen;
    logic [2:0] seen_at;

    for (genvar j = 0; j < 4; j++) begin : g_match
      assign match[j] = history[j +: 16] == IDLE_BYTES;
    end

    assign match_any   = |match;
    assign match_first = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : match[3] ? 2'd3 : 2'd0;

    always_ff @(posedge clk_link or posedge reset)
      if (reset) begin
        before_any   <= 1'b0;
        before_first <= '0;
        seen         <= 1'b0;
        seen_at      <= '0;
      end else begin
        before_any   <= match_any;
        before_first <= match_first;
        seen         <= match_any || before_any;
        seen_at      <= match_any ? {1'b0, match_first} : {before_any, before_first};
      end

    // word extraction

    // A bit delay d = 4c + r is taken in two steps: every nibble is shifted by r,
    // and the byte is picked from the nibbles c and c + 1 cycles back. This equals
    // history[d +: 8] at the strobe but needs only 4:1 multiplexers. The nibble
    // c + 1 cycles back is the one picked a cycle earlier, so only the lower one
    // has a multiplexer. A word extracted right after the search changes c may mix
    // both settings, but the check ignores the first two words anyway.
    logic [3:0]      slip;
    logic [3:0][3:0] nibbles;
    logic [3:0]      picked;
    logic [3:0]      picked_before;
    logic [7:0]      byte_out;

    assign extracted[8*p +: 8] = byte_out;
    assign picked              = nibbles[slip[3:2]];

    always_ff @(posedge clk_link or posedge reset)
      if (reset) begin
        nibbles       <= '0;
        picked_before <= '0;
        byte_out      <= '0;
      end else begin
        nibbles       <= {nibbles[2:0], history[5'(slip[1:0]) +: 4]};
        picked_before <= picked;
        if (strobe_before)
          byte_out <= {picked_before, picked};
      end

    // tap votes

    logic [2:0] candidate;
    logic [3:0] votes;

    assign decided[p]    = votes == 4'(VOTES);
    assign candidates[p] = candidate;

    always_ff @(posedge clk_link or posedge reset)
      if (reset) begin
        candidate <= '0;
        votes     <= '0;
      end else if (state == TRAIN_SETTLE) begin
        votes <= '0;
      end else if (state == TRAIN_MEASURE && seen_valid && seen && !decided[p]) begin
        if (votes == 4'd0) begin
          candidate <= seen_at;
          votes     <= 4'd1;
        end else if (candidate == seen_at) begin
          votes <= votes + 4'd1;
        end else begin
          votes <= votes - 4'd1;
        end
      end

    // search position, 0 to 15 bits back from this word's strobe

    logic       seen_before;
    logic [2:0] seen_before_at;
    logic       found;
    logic [3:0] found_at;
    logic [3:0] slip_next;

    assign position_found[p] = found;
    assign position[p]       = found_at;

    always_ff @(posedge clk_link or posedge reset)
      if (reset) begin
        seen_before    <= 1'b0;
        seen_before_at <= '0;
        found          <= 1'b0;
        found_at       <= '0;
        slip_next      <= '0;
        slip           <= '0;
      end else begin
        if (seen_valid) begin
          seen_before    <= seen;
          seen_before_at <= seen_at;
          found          <= seen || seen_before;
          found_at       <= seen ? {1'b0, seen_at} : {1'b1, seen_before_at};
        end
        slip_next <= found_at - {all_late, 3'b000};
        if (search_hit)
          slip <= slip_next;
      end
  end

  // windows of taps that agree on one position

  // One record unit serves the four pairs. Their run and window registers form a
  // ring of four slots, and the unit's own register is a fifth place in it. Each
  // record step rotates the ring five times, so every pair passes the unit once and
  // ends in its own slot two cycles after the step. Nothing reads the windows
  // before CENTRE_LOAD has run three cycles, and the next record is at least 20
  // cycles away.
  //
  // Window lengths are kept less one (the span), which fits in 7 bits. A run
  // always ends at the tap before the current one, so a window that ends at this
  // tap has its centre start + length / 2 at tap - span / 2.
  logic [3:0]      run_open;
  logic [3:0][6:0] run_span;
  logic [3:0][2:0] run_position;
  logic [3:0]      best_valid;
  logic [3:0][6:0] best_span;
  logic [3:0][6:0] centre;
  logic [3:0]      window_short;
  logic [3:0]      centre_hit;

  for (genvar p = 0; p < 4; p++) begin : g_window
    assign window_short[p] = !best_valid[p] || below(11'(best_span[p]), 11'(MIN_WINDOW - 1));
    assign centre_hit[p]   = tap == centre[p];
  end

  // rotation steps: the three record cycles and two after them
  logic       rotate;
  logic [1:0] rotate_tail;
  logic [1:0] pick;

  assign rotate = state == TRAIN_RECORD || |rotate_tail;

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      rotate_tail <= '0;
      pick        <= '0;
    end else begin
      rotate_tail <= {rotate_tail[0], state == TRAIN_RECORD && count_done};
      pick        <= rotate ? pick + 2'd1 : 2'd0;
    end

  // The pair in slot 0 continues its run when it is stable at the run's position.
  // The tap of the step is held, because CENTRE_LOAD clears the tap while the last
  // pair is still in the unit.
  logic       continued;
  logic [6:0] record_tap;
  logic       unit_decided;
  logic [2:0] unit_candidate;
  logic [6:0] unit_span;
  logic       unit_best_valid;
  logic [6:0] unit_best_span;
  logic [6:0] unit_old_centre;

  assign continued = run_open[0] && candidates[pick] == run_position[0];

  always_ff @(posedge clk_link) begin
    if (state == TRAIN_RECORD)
      record_tap <= tap;
    unit_decided    <= decided[pick];
    unit_candidate  <= candidates[pick];
    unit_span       <= continued ? 7'(increment(11'(run_span[0]))) : 7'd0;
    unit_best_valid <= best_valid[0];
    unit_best_span  <= best_span[0];
    unit_old_centre <= centre[0];
  end

  // A pair that is not stable closes its run. Its span and position are written
  // anyway, because a closed run never reads them.
  logic       better;
  logic [6:0] unit_centre;

  assign better      = unit_decided && (!unit_best_valid || below(11'(unit_best_span), 11'(unit_span)));
  assign unit_centre = 7'(difference(11'(record_tap), 11'(unit_span[6:1])));

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      run_open     <= '0;
      run_span     <= '0;
      run_position <= '0;
      best_valid   <= '0;
      best_span    <= '0;
      centre       <= '0;
    end else if (rotate) begin
      run_open     <= {unit_decided, run_open[3:1]};
      run_span     <= {unit_span, run_span[3:1]};
      run_position <= {unit_candidate, run_position[3:1]};
      best_valid   <= {unit_best_valid || better, best_valid[3:1]};
      best_span    <= {better ? unit_span : unit_best_span, best_span[3:1]};
      centre       <= {better ? unit_centre : unit_old_centre, centre[3:1]};
    end else if (state == TRAIN_LOAD) begin
      run_open   <= '0;
      best_valid <= '0;
    end

  // spread of the four positions, two register stages while the positions hold

  function automatic logic within_byte(input logic [3:0] a, input logic [3:0] b);
    return (a >= b ? a - b : b - a) <= 4'd7;
  endfunction

  logic [5:0] close_pairs;
  logic       found_all;
  logic [1:0] spread_valid;
  logic       spread_ok;

  assign all_late = position[0][3] && position[1][3] && position[2][3] && position[3][3];

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      close_pairs  <= '0;
      found_all    <= 1'b0;
      spread_valid <= '0;
      spread_ok    <= 1'b0;
    end else begin
      close_pairs  <= {within_byte(position[0], position[1]),
                       within_byte(position[0], position[2]),
                       within_byte(position[0], position[3]),
                       within_byte(position[1], position[2]),
                       within_byte(position[1], position[3]),
                       within_byte(position[2], position[3])};
      found_all    <= &position_found;
      spread_valid <= {spread_valid[0], position_valid};
      spread_ok    <= found_all && &close_pairs;
    end

  assign search_hit = state == SEARCH && spread_valid[1] && spread_ok;

  // aligned words

  logic after_idle_a;
  logic idle_pair;

  // The extracted word holds for two cycles, so it is still there with word_valid.
  assign word = extracted;

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      word_valid   <= 1'b0;
      word_idle_a  <= 1'b0;
      word_idle_b  <= 1'b0;
      after_idle_a <= 1'b0;
    end else begin
      word_valid  <= extracted_valid;
      word_idle_a <= extracted == LINK_IDLE_A;
      word_idle_b <= extracted == LINK_IDLE_B;
      if (word_valid)
        after_idle_a <= word_idle_a;
    end

  assign idle_pair = word_valid && after_idle_a && word_idle_b;

  // sequencer

  // The step counter runs down and a step ends when it turns negative, so the
  // state machine only looks at its sign bit. Word steps count strobes. While
  // locked it counts the words since the last IDLE_A, IDLE_B pair.
  logic        count_words;
  logic        all_decided;
  logic        short_window;
  logic [3:0]  reached;
  logic        move_pulse;

  assign count_done = count[10];
  assign count_words = state == TRAIN_MEASURE || state == SEARCH || state == CHECK
                       || state == LOCKED;

  // Registered step conditions, each a cycle late, which only stretches a step.
  // The tap climbs from zero after CENTRE_LOAD, so a pair has reached its centre
  // once the tap has equalled it.
  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      all_decided  <= 1'b0;
      short_window <= 1'b0;
      reached      <= '0;
    end else begin
      all_decided  <= state == TRAIN_MEASURE && &decided;
      short_window <= |window_short;
      reached      <= centre_hit | (state == CENTRE_LOAD ? 4'b0000 : reached);
    end

  // taps move on the second and third cycle of a five-cycle step
  assign delay_load_n = !(state == TRAIN_LOAD || state == CENTRE_LOAD);
  assign move_pulse   = (state == TRAIN_MOVE || state == CENTRE_MOVE)
                        && (count == 11'd2 || count == 11'd1);

  always_ff @(posedge clk_link or posedge reset)
    if (reset)
      delay_move <= '0;
    else if (!move_pulse)
      delay_move <= '0;
    else if (state == CENTRE_MOVE)
      delay_move <= ~reached;
    else
      delay_move <= 4'b1111;

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      state   <= TRAIN_LOAD;
      tap     <= '0;
      count   <= 11'd2;
      tries   <= '0;
      aligned <= 1'b0;
    end else begin
      if (!count_words || (state == CHECK || state == LOCKED ? word_valid : seen_valid))
        count <= decrement(count);

      case (state)
        TRAIN_LOAD: begin
          tap     <= '0;
          aligned <= 1'b0;
          if (count_done) begin
            state <= TRAIN_SETTLE;
            count <= 11'(SETTLE_CYCLES - 2);
          end
        end

        TRAIN_SETTLE:
          if (count_done) begin
            state <= TRAIN_MEASURE;
            count <= 11'(MEASURE_WORDS - 2);
          end

        TRAIN_MEASURE:
          if (all_decided || count_done) begin
            state <= TRAIN_RECORD;
            count <= 11'd1;
          end

        TRAIN_RECORD:
          if (count_done) begin
            if (&tap) begin
              state <= CENTRE_LOAD;
              count <= 11'd2;
            end else begin
              state <= TRAIN_MOVE;
              count <= 11'd3;
            end
          end

        TRAIN_MOVE:
          if (count_done) begin
            tap   <= 7'(increment(11'(tap)));
            state <= TRAIN_SETTLE;
            count <= 11'(SETTLE_CYCLES - 2);
          end

        // A pair without a usable window restarts the whole sweep.
        CENTRE_LOAD: begin
          tap <= '0;
          if (count_done) begin
            if (short_window) begin
              state <= TRAIN_LOAD;
              count <= 11'd2;
            end else begin
              state <= CENTRE_MOVE;
              count <= 11'd3;
            end
          end
        end

        CENTRE_MOVE:
          if (count_done) begin
            count <= 11'd3;
            if (&reached) begin
              state <= CENTRE_SETTLE;
              count <= 11'(SETTLE_CYCLES - 2);
            end else
              tap <= 7'(increment(11'(tap)));
          end

        CENTRE_SETTLE:
          if (count_done) begin
            state <= SEARCH;
            count <= 11'(SEARCH_WORDS - 2);
          end

        SEARCH:
          if (search_hit) begin
            state <= CHECK;
            count <= 11'(SEARCH_WORDS - 2);
          end else if (count_done) begin
            count <= 11'(SEARCH_WORDS - 2);
            tries <= tries + 2'd1;
            if (tries == 2'(SEARCH_TRIES - 1)) begin
              state <= TRAIN_LOAD;
              count <= 11'd2;
            end
          end

        // The first two words after the search were extracted with the old slip.
        CHECK:
          if (idle_pair && below(count, 11'(SEARCH_WORDS - 3))) begin
            state   <= LOCKED;
            count   <= 11'(QUIET_WORDS - 1);
            tries   <= '0;
            aligned <= 1'b1;
          end else if (count_done) begin
            tries <= tries + 2'd1;
            count <= 11'(SEARCH_WORDS - 2);
            if (tries == 2'(SEARCH_TRIES - 1)) begin
              state <= TRAIN_LOAD;
              count <= 11'd2;
            end else
              state <= SEARCH;
          end

        LOCKED: begin
          if (idle_pair)
            count <= 11'(QUIET_WORDS - 1);
          if (realign || count_done) begin
            state   <= SEARCH;
            count   <= 11'(SEARCH_WORDS - 2);
            aligned <= 1'b0;
          end
        end

        default: begin
          state <= TRAIN_LOAD;
          count <= 11'd2;
        end
      endcase
    end

endmodule
