// One side of a correlation engine: a gated channel, its ring of pulse counts, its
// block counts and its unknown spans
//
// The side takes the beats of its channel's lane and follows the lane bound from
// the locked beats. Gated hits are counted per pulse and per group of eight pulses,
// and a group is written into the ring, tagged with its lap, once the bound leaves
// it. A clear pointer follows the engine's free frontier and zeroes each freed slot
// for the next lap, and a read whose tag does not match returns zeros, so groups
// without hits are never written. While the side is inactive the pointer sweeps the
// whole ring instead, so that every run starts on zeroed words. Block counts go to
// the engine's table as the bound leaves each block. Loss spans, numbering breaks
// and unwritten groups are kept until the block under evaluation has passed them.
// Numbering breaks go to the engine, which keeps those of both lanes together.
module corr_side
  import tcspc_pkg::*;
#(
  parameter bit RANGE_B = 1'b0      // B ranges (n0 - 512 to n0 + 1,022), else A ranges
) (
  input  logic            clk_core,
  input  logic            rst_core,

  input  lane_beat_t      beat [4],
  input  logic [3:0]      channel,
  input  logic [15:0]     gate_low,
  input  logic [15:0]     gate_high,

  input  logic            active,
  output logic            bound_valid,
  output logic [16:0]     bound_group,
  input  logic [16:0]     free_group,
  input  logic            abandon,
  input  logic [9:0]      floor_block,

  input  logic            read,
  input  logic [16:0]     read_group,
  output logic [7:0][7:0] read_counts,

  output logic            count_write,
  output logic [10:0]     count_block,
  output logic [15:0]     count_value,

  output logic [10:0]     done_block,

  input  logic [9:0]      eval_block,
  input  logic            eval_skip,
  output logic            eval_settled,
  output logic            loss_range,
  output logic            loss_own,
  output logic            epoch,
  output logic [9:0]      epoch_block,
  output logic            epoch_bottom,    // the break is the first pulse of its block
  output logic            epoch_top,       // the break is the last pulse of its block
  output logic            overrun,
  output logic            unknown_open,

  output logic            unlocked,
  output logic            late
);

  // Pulse indices are kept to 20 bits and blocks near the evaluated one to 10, and
  // positions are compared by the sign of their difference. A beat lies at most a
  // kept holdover (below 2^17 pulses) above the bound, and the evaluated block at
  // most a few laps of the ring below it, since groups further on count as overrun.
  function automatic logic precedes(input logic [19:0] a, input logic [19:0] b);
    return $signed(20'(a - b)) < 20'sd0;
  endfunction

  function automatic logic [9:0] gap(input logic [9:0] a, input logic [9:0] b);
    return a - b;
  endfunction

  function automatic logic earlier10(input logic [9:0] a, input logic [9:0] b);
    return $signed(10'(a - b)) < 10'sd0;
  endfunction

  // lane of the channel, decoded as it is taken

  // The channel and the gates change only while the engine is idle, and the side
  // is still inactive in the cycle after such a change. Every decoded bit below
  // counts only while the side is active, so we compare them as the beat is taken
  // and keep one bit each instead of the beat's fields.
  lane_beat_t  lane;
  logic        lane_mine;
  logic        locked, stray, new_epoch, own_tag, own_hit, own_begin, own_end;
  logic [19:0] index;

  assign lane      = beat[channel[3:2]];
  assign lane_mine = lane.channel == channel;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      locked    <= 1'b0;
      stray     <= 1'b0;
      new_epoch <= 1'b0;
      own_tag   <= 1'b0;
      own_hit   <= 1'b0;
      own_begin <= 1'b0;
      own_end   <= 1'b0;
      index     <= '0;
    end else begin
      locked    <= lane.valid && !lane.flags.unlocked;
      stray     <= lane.valid && lane.flags.unlocked;
      new_epoch <= lane.flags.new_epoch;
      own_tag   <= lane_mine && !lane.marker;
      own_hit   <= lane_mine && !lane.marker && lane.phase >= gate_low && lane.phase <= gate_high;
      own_begin <= lane_mine && lane.marker && lane.flags.loss_begin;
      own_end   <= lane_mine && lane.marker && lane.flags.loss_end;
      index     <= lane.index[19:0];
    end

  // decode against the bound before the beat

  logic        behind, below_floor, gated;
  logic        floor_on;
  logic [19:0] bound_index;

  assign behind      = bound_valid && precedes(index, bound_index);
  assign below_floor = floor_on && earlier10(index[18:9], floor_block);
  assign gated       = active && locked && own_hit;

  // The bound only moves forward, so a beat behind it cannot move it back.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      bound_valid <= 1'b0;
      bound_index <= '0;
    end else if (locked && !behind) begin
      bound_valid <= 1'b1;
      bound_index <= index;
    end

  // After a forced swap, hits below the first block of the new bank are late until
  // the bound has passed that block.
  logic bound_below_floor;

  assign bound_below_floor = earlier10(bound_index[18:9], floor_block);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      floor_on <= 1'b0;
    else if (!active || floor_on && !bound_below_floor)
      floor_on <= 1'b0;
    else if (abandon)
      floor_on <= 1'b1;

  // stage 2 inputs

  logic        moved, hit, pulse_new, new_group, new_block;
  logic        any_locked, begin_locked, end_locked, begin_unlocked, end_unlocked;
  logic [9:0]  position;          // block of the beat
  logic [2:0]  position_slot;
  logic        position_bottom, position_top;   // first or last pulse of its block
  logic [19:3] previous;
  logic        had_bound;
  logic        bound_top;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      moved          <= 1'b0;
      hit            <= 1'b0;
      any_locked     <= 1'b0;
      epoch          <= 1'b0;
      begin_locked   <= 1'b0;
      end_locked     <= 1'b0;
      begin_unlocked <= 1'b0;
      end_unlocked   <= 1'b0;
      unlocked       <= 1'b0;
      late           <= 1'b0;
    end else begin
      moved          <= active && locked && !behind;
      hit            <= gated && !behind && !below_floor;
      any_locked     <= active && locked;
      epoch          <= active && locked && new_epoch;
      begin_locked   <= active && locked && own_begin;
      end_locked     <= active && locked && own_end;
      begin_unlocked <= active && stray && own_begin;
      end_unlocked   <= active && stray && own_end;
      unlocked       <= active && stray && own_tag;
      late           <= gated && (behind || below_floor);
    end

  logic other_block, other_group;

  assign other_block = index[19:9] != bound_index[19:9];
  assign other_group = other_block || index[8:3] != bound_index[8:3];

  always_ff @(posedge clk_core) begin
    new_group       <= !bound_valid || other_group;
    new_block       <= !bound_valid || other_block;
    pulse_new       <= !bound_valid || other_group || index[2:0] != bound_index[2:0];
    position        <= index[18:9];
    position_slot   <= index[2:0];
    position_bottom <= index[8:0] == '0;
    position_top    <= index[8:0] == 9'd511;
    previous        <= bound_index[19:3];
    had_bound       <= bound_valid;
    bound_top       <= bound_index[8:0] == 9'd511;
  end

  // counts of the current pulse, group and block

  logic [7:0]      pulse_count;
  logic [2:0]      pulse_slot;
  logic [7:0][7:0] slots;
  logic            group_hits;
  logic            slots_clear;
  logic [15:0]     block_count;
  logic            block_hits;       // block_count is not zero
  logic            count_flush;

  // These clear while the side is inactive, which it is from the core reset on.
  always_ff @(posedge clk_core)
    if (!active) begin
      pulse_count <= '0;
      pulse_slot  <= '0;
      group_hits  <= 1'b0;
      slots_clear <= 1'b1;
      block_count <= '0;
      block_hits  <= 1'b0;
    end else begin
      slots_clear <= moved && new_group && group_hits;
      if (moved) begin
        pulse_slot <= position_slot;
        if (pulse_new)
          pulse_count <= 8'(hit);
        else if (hit && !(&pulse_count))
          pulse_count <= pulse_count + 8'd1;
        if (new_group)
          group_hits <= hit;
        else if (hit)
          group_hits <= 1'b1;
      end
      if (moved && new_block) begin
        block_count <= 16'(hit);
        block_hits  <= hit;
      end else if (count_flush) begin
        block_count <= '0;
        block_hits  <= 1'b0;
      end else if (hit) begin
        if (!(&block_count))
          block_count <= block_count + 16'd1;
        block_hits <= 1'b1;
      end
    end

  // The count of the current pulse is stored into its slot every cycle, so the
  // slots run one cycle behind. The cycle after a group is left takes its slots for
  // the ring and zeroes every slot but the new pulse's.
  for (genvar s = 0; s < 8; s++) begin : slot
    always_ff @(posedge clk_core)
      if (slots_clear && pulse_slot != 3'(s))
        slots[s] <= '0;
      else if (pulse_slot == 3'(s))
        slots[s] <= pulse_count;
  end

  // ring writes and the clear pointer

  // The clear pointer names the next lap of the slot that it clears next: it
  // zeroes that slot once the lap before has fallen below the free frontier, and a
  // group may be written when it lies below the pointer. The pointer jumps to the
  // frontier when it falls 64 groups behind, since the slots it skips still hold
  // older laps of this run, which the tag rejects until the scrub below has zeroed
  // them. We keep it one lap (512 groups)
  // low, as clear_base, so that a jump loads the frontier as it is and the
  // distances below are offset by 512 instead.
  //
  // An inactive side zeroes one word per cycle instead, and the engine starts only
  // after 512 such cycles. The tag cannot hide what an earlier run left, since a
  // core reset starts the laps again and a later run can meet the same laps. The
  // first active cycle, which jumped marks as well, loads the frontier.
  logic            flush;
  logic [16:0]     flush_group;
  logic [16:0]     clear_base;       // the clear pointer less 512 groups
  logic [12:0]     clear_ahead;      // clear_base - free_group
  logic [7:0]      flush_laps;       // flush_group - clear_base, in laps of 512 groups
  logic            clear_room;
  logic            room_ok, clear_due, clear_jump;
  logic            ring_write;
  logic            ring_clear;
  logic [8:0]      ring_address;
  logic [7:0]      ring_tag;
  logic [7:0][7:0] ring_counts;
  logic            unwritten;
  logic [9:0]      unwritten_block;
  logic            scrub_zero;       // the scrub zeroes its word in the next cycle
  logic [8:0]      scrub_address;

  logic left;       // the bound left a group, with or without hits

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      flush <= 1'b0;
      left  <= 1'b0;
    end else begin
      flush <= active && moved && had_bound && new_group && group_hits;
      left  <= active && moved && had_bound && new_group;
    end

  always_ff @(posedge clk_core)
    flush_group <= previous;

  // The distance to the frontier is taken one cycle late, so the pointer stops one
  // group early and skips the cycle after a jump, when the distance is still stale.
  logic jumped;

  assign clear_ahead = clear_base[12:0] - free_group[12:0];

  // A jump is due when clear_ahead lies from 3,584 to 8,127, and there is room
  // to clear from 7,680 to 8,190. The bounds are decoded from the top bits.
  always_ff @(posedge clk_core) begin
    clear_jump <= (clear_ahead[12] || &clear_ahead[11:9]) && !(&clear_ahead[12:6]);
    clear_room <= &clear_ahead[12:9] && !(&clear_ahead[8:0]);
    jumped     <= !active || clear_jump;
  end

  // flush_group below the pointer
  assign flush_laps = 8'((flush_group - clear_base) >> 9);
  assign room_ok    = flush_laps == '0 || flush_laps[7] && flush_laps[6:0] != '0;

  // A group left more than a lap above the pointer counts as unwritten even
  // without hits. An engine that falls behind on blocks without hits then meets
  // overrun blocks, which retire at once, so its lag stays within a few laps and
  // every position that it compares stays near the others.
  logic far;

  assign far = left && !flush_laps[7] && flush_laps[6:1] != '0;
  assign clear_due = active && !flush && !jumped && !clear_jump && clear_room;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      clear_base  <= '0;
      ring_write  <= 1'b0;
      unwritten   <= 1'b0;
    end else if (!active) begin
      clear_base  <= clear_base + 17'd1;
      ring_write  <= 1'b1;
      unwritten   <= 1'b0;
    end else if (jumped || clear_jump) begin
      clear_base  <= free_group;
      ring_write  <= flush && room_ok || scrub_zero;
      unwritten   <= flush && !room_ok || far;
    end else begin
      ring_write <= flush && room_ok || scrub_zero || clear_due;
      unwritten  <= flush && !room_ok || far;
      if (clear_due && !scrub_zero)
        clear_base <= clear_base + 17'd1;
    end

  // A cleared word reads as zeros whatever its tag, so a clear writes the tag of
  // the last group. The counts stay zero unless the write is a group.
  always_ff @(posedge clk_core) begin
    ring_clear      <= !flush;
    ring_address    <= flush ? flush_group[8:0] : scrub_zero ? scrub_address : clear_base[8:0];
    ring_tag        <= flush_group[16:9];
    unwritten_block <= flush_group[15:6];
    if (active && flush && room_ok)
      ring_counts <= slots;
    else
      ring_counts <= '0;
  end

  // ring: two EBR of 512 x 36, four nine-bit slots each, the ninth bit a tag bit

  // The EBR leaves a read undefined when the other port writes the same word in
  // that cycle. The engine can read a group in the cycle in which the pointer
  // clears its slot. The clear then goes ahead and the read returns zeros through
  // the EBR's output reset, which is what it would find anyway: the word holds an
  // older lap, which the tag rejects, and the group it asks for lies at or above
  // the free frontier, so it has not been written yet. A group is read only once
  // done_block has passed it, so its own write never meets a read. The engine
  // reads only for blocks decided as counted, which hold the frontier below their
  // pulses until they retire, so no read falls below the pointer, where the word
  // may already belong to the next lap. The checks below stop a simulation in
  // which either rule fails.
  (* no_rw_check *)
  logic [71:0] ring [512];
  logic [71:0] ring_word;
  logic [71:0] ring_data;
  logic [7:0]  read_tag;
  logic        tag_match;
  logic        read_cleared;
  logic        scrub_read;

  assign read_cleared = read && ring_write && ring_clear && read_group[8:0] == ring_address;

  for (genvar s = 0; s < 8; s++) begin : pack
    assign ring_word[9*s +: 9] = {ring_tag[s], ring_counts[s]};
  end

  always_ff @(posedge clk_core)
    if (ring_write)
      ring[ring_address] <= ring_word;

  always_ff @(posedge clk_core)
    if (read_cleared)
      ring_data <= '0;
    else if (read || scrub_read)
      ring_data <= ring[read ? read_group[8:0] : scrub_address];

  always_ff @(posedge clk_core)
    if (read)
      read_tag <= read_group[16:9];

  // The lap test follows the EBR's slow clock-to-output, so it is kept to two LUT
  // levels: one compare per pair of slots, then their AND.
  (* keep *) logic [3:0] pair_match;

  for (genvar p = 0; p < 4; p++) begin : lap
    assign pair_match[p] = ring_data[18*p + 8] == read_tag[2*p]
                        && ring_data[18*p + 17] == read_tag[2*p + 1];
  end

  assign tag_match = &pair_match;

  // synthesis translate_off
  always @(posedge clk_core) begin
    if (read && ring_write && !ring_clear && read_group[8:0] == ring_address)
      $error("%m: ring word %0d read while it is written", ring_address);
    if (read && active && precedes({read_group[16:0], 3'd0}, {clear_base, 3'd0}))
      $error("%m: ring group %0d read after the clear pointer passed it", read_group);
  end
  // synthesis translate_on

  always_ff @(posedge clk_core)
    for (int s = 0; s < 8; s++)
      if (tag_match)
        read_counts[s] <= ring_data[9*s +: 8];
      else
        read_counts[s] <= '0;

  // ring scrub
  //
  // A slot that the clear pointer jumped over keeps its group until a write
  // replaces it, and 256 laps (2^20 pulses) later its lap matches again. So we
  // read every slot in turn, in cycles without an engine read, and zero a word
  // whose lap is neither that of clear_base nor the next. A live word always holds
  // one of those two, and a word that the side writes between the read and the
  // zero is left alone. A sweep takes a few thousand cycles, while the frontier
  // needs at least 10,000 to move 253 laps, at one block per five cycles.
  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_TAKE,
    SCRUB_CHECK,
    SCRUB_DECIDE
  } scrub_t;

  scrub_t     scrub_state;
  logic [7:0] scrub_lap;
  logic       scrub_stale;
  logic       scrub_void;        // the side wrote the word since the read
  logic       scrub_hit;

  assign scrub_read = active && !read && scrub_state == SCRUB_READ;
  assign scrub_hit  = ring_write && ring_address == scrub_address;
  assign scrub_zero = active && scrub_state == SCRUB_DECIDE && scrub_stale && !scrub_void
                      && !scrub_hit && !flush;

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 8; s++)
      scrub_lap[s] <= ring_data[9*s + 8];
    scrub_stale <= 8'(scrub_lap - clear_base[16:9]) > 8'd1;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      scrub_state   <= SCRUB_READ;
      scrub_address <= '0;
      scrub_void    <= 1'b0;
    end else if (!active) begin
      scrub_state <= SCRUB_READ;
      scrub_void  <= 1'b0;
    end else begin
      case (scrub_state)
        SCRUB_READ:
          if (!read) begin
            scrub_state <= SCRUB_TAKE;
            scrub_void  <= scrub_hit;
          end
        SCRUB_TAKE, SCRUB_CHECK: begin
          scrub_state <= scrub_t'(scrub_state + 2'd1);
          scrub_void  <= scrub_void || scrub_hit;
        end
        default: begin
          scrub_state <= SCRUB_READ;
          scrub_void  <= 1'b0;
          // a stale word whose zero gave way to a flush is read again
          if (scrub_zero || !(scrub_stale && !scrub_void && !scrub_hit))
            scrub_address <= scrub_address + 9'd1;
        end
      endcase
    end

  // block counts, and the partial count of a block that a forced swap retires

  logic flush_wanted;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      flush_wanted <= 1'b0;
    else if (!active)
      flush_wanted <= 1'b0;
    else if (abandon)
      flush_wanted <= 1'b1;
    else if (!(moved && new_block))
      flush_wanted <= 1'b0;

  // A flush is wanted only after an active cycle, so every locked beat of that
  // cycle moved. Without a new block the bound is then still in the block of
  // previous, and we compare the bound with the floor instead.
  assign count_flush = flush_wanted && !(moved && new_block) && had_bound
                       && bound_below_floor && block_hits;

  logic count_due;

  assign count_due = active && had_bound && block_hits && (moved && new_block || count_flush);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      count_write <= 1'b0;
    else
      count_write <= count_due;

  // The value is zero without a write, so that the table can take it as its write
  // data. The block stays a copy of flush_group, which synthesis merges.
  always_ff @(posedge clk_core) begin
    count_block <= previous[19:9];
    count_value <= count_due ? block_count : '0;
  end

  // completion, published once the writes that it depends on have landed

  localparam int DONE_DELAY = 4;
  logic [10:0] done_delay [DONE_DELAY];

  always_ff @(posedge clk_core) begin
    done_delay[0] <= bound_index[19:9];
    for (int i = 1; i < DONE_DELAY; i++)
      done_delay[i] <= done_delay[i-1];
  end

  assign done_block  = done_delay[DONE_DELAY-1];
  assign bound_group = bound_index[19:3];
  assign epoch_block  = position;
  assign epoch_bottom = position_bottom;
  assign epoch_top    = position_top;

  // unknown spans: an open one, and up to two closed ones, oldest first

  typedef struct packed {
    logic [9:0] first;      // block of the first unknown pulse
    logic       first_top;  // that pulse is the last of its block
    logic       passed;     // the span began below a block already evaluated
    logic [9:0] last;       // block of the last unknown pulse
  } span_t;

  logic       open;
  logic [9:0] open_first;
  logic       open_top;
  logic       open_passed;
  logic       closing;
  // The A side never reads first_top.
  /* verilator lint_off UNUSEDSIGNAL */
  span_t      head_span, next_span;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] span_count;

  // the span that this beat closes, entered a cycle later
  //
  // The span takes its first block from open_first, which holds still in the
  // cycle of the push. A locked loss_end without an open span loads open_first
  // with its own block for this, and the span stays closed.
  logic       push;
  span_t      pushed;
  logic       pushed_passed;
  logic [9:0] pushed_last;
  logic       below;      // the span ends at the pulse before the beat

  assign below  = any_locked && closing && !end_locked && position_bottom;
  assign pushed = {open_first, open_top, pushed_passed, pushed_last};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      push <= 1'b0;
    else
      push <= active && (any_locked && closing ? !(begin_locked && !end_locked) : end_locked);

  always_ff @(posedge clk_core) begin
    pushed_passed <= open_passed && (any_locked && closing || !end_locked || open);
    pushed_last   <= position - 10'(below);
  end

  // distances from the block under evaluation
  logic [9:0] first_gap, last_gap, open_gap;
  logic       pop;

  assign first_gap = gap(head_span.first, eval_block);
  assign last_gap  = gap(head_span.last, eval_block);
  assign open_gap  = gap(open_first, eval_block);

  // A skipped block looks only at its own 512 pulses, so it lets go of a span
  // that ends in the block before, which a B range would still hold. A span that
  // arrives takes the cycle, and the pop waits for the next.
  assign pop = span_count != '0 && !push && last_gap[9]
               && (eval_skip || !RANGE_B || last_gap != '1);

  // A new span merges into the newest one when no whole block lies between them,
  // which changes no outcome. With both places taken it merges anyway, and the
  // blocks in between then retire as loss too. With one place taken the newest
  // span is the head. The test !earlier10(last + 1, first) then holds exactly
  // when last - first is from 0 to 510 or is 1,023. We take the difference this
  // way round, because synthesis builds first - last with an inverter per bit.
  logic [9:0] split;         // head_span.last - pushed.first
  logic       merge;

  assign split = head_span.last - pushed.first;
  assign merge = span_count != '0 && (span_count == 2'd2 || split[9] == &split[8:0]);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      open        <= 1'b0;
      closing     <= 1'b0;
      span_count  <= '0;
      open_first  <= '0;
      open_top    <= 1'b0;
      open_passed <= 1'b0;
      head_span   <= '0;
      next_span   <= '0;
    end else if (!active) begin
      open       <= 1'b0;
      closing    <= 1'b0;
      span_count <= '0;
    end else begin
      if (pop) begin
        head_span  <= next_span;
        span_count <= span_count - 2'd1;
      end
      if (push) begin
        if (merge) begin
          if (span_count == 2'd2)
            next_span.last <= pushed.last;
          else
            head_span.last <= pushed.last;
        end else if (span_count == 2'd1) begin
          next_span  <= pushed;
          span_count <= 2'd2;
        end else begin
          head_span  <= pushed;
          span_count <= 2'd1;
        end
      end

      // An unlocked loss_end closes the span just below the next locked beat.
      if (any_locked && closing) begin
        closing <= 1'b0;
        open    <= begin_locked && !end_locked;
      end else begin
        if (begin_locked && !open) begin
          open        <= 1'b1;
          open_first  <= position;
          open_top    <= position_top;
          open_passed <= 1'b0;
        end
        if (end_locked) begin
          open <= 1'b0;
          if (!open) begin
            open_first <= position;
            open_top   <= position_top;
          end
        end
        if (begin_unlocked && !open) begin
          open        <= 1'b1;
          open_first  <= previous[18:9];
          open_top    <= bound_top;
          open_passed <= !had_bound;
        end
        if (end_unlocked && open)
          closing <= 1'b1;
      end
      if (open && open_gap[9])
        open_passed <= 1'b1;
    end

  // groups that could not be written, as one range of blocks
  logic       overruns;
  logic [9:0] overrun_first, overrun_last;
  logic [9:0] overrun_first_gap, overrun_last_gap;
  logic       overrun_below;
  logic       overrun_pop;

  assign overrun_first_gap = gap(overrun_first, eval_block);
  assign overrun_last_gap  = gap(overrun_last, eval_block);
  assign overrun_below     = overrun_last_gap[9];

  if (RANGE_B) begin : b_overrun
    assign overrun_pop = overruns && !unwritten && overrun_below && overrun_last_gap != '1;
  end else begin : a_overrun
    assign overrun_pop = overruns && !unwritten && overrun_below;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      overruns      <= 1'b0;
      overrun_first <= '0;
      overrun_last  <= '0;
    end else if (!active)
      overruns <= 1'b0;
    else if (unwritten) begin
      overruns     <= 1'b1;
      overrun_last <= unwritten_block;
      if (!overruns)
        overrun_first <= unwritten_block;
    end else if (overrun_pop) begin
      overruns <= 1'b0;
    end

  // outcomes for the block under evaluation, a cycle later
  //
  // A span that closes is neither open nor in the list in its push cycle, so the
  // outcome is marked unsettled then. Otherwise a block that became ready a few
  // cycles before the closing beat could be counted although the span touches it.
  logic head_own, open_own, head_reaches, open_reaches;

  assign head_own = span_count != '0 && (head_span.passed || $signed(first_gap) <= 10'sd0);
  assign open_own = open && (open_passed || $signed(open_gap) <= 10'sd0);

  if (RANGE_B) begin : b_reach
    assign head_reaches = span_count != '0 && (head_span.passed || $signed(first_gap) <= 10'sd0
                          || first_gap == 10'd1 && !head_span.first_top);
    assign open_reaches = open && (open_passed || $signed(open_gap) <= 10'sd0
                          || open_gap == 10'd1 && !open_top);
  end else begin : a_reach
    assign head_reaches = head_own;
    assign open_reaches = open_own;
  end

  always_ff @(posedge clk_core) begin
    eval_settled <= !pop && !overrun_pop && !push;
    loss_range   <= head_reaches || open_reaches;
    loss_own     <= head_own || open_own;
    unknown_open <= open;
    if (RANGE_B)
      overrun <= overruns && $signed(overrun_first_gap) <= 10'sd1
                          && (!overrun_below || overrun_last_gap == '1);
    else
      overrun <= overruns && $signed(overrun_first_gap) <= 10'sd0 && !overrun_below;
  end

endmodule
