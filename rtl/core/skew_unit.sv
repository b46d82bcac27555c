// Skew unit of one lane: channel delay, sync steering, skew FIFOs and release.
//
// Every tag gets its channel delay, the sync channel's tags go to the loop and
// all others wait in their channel's FIFO. Two merge nodes and a release stage
// pick the oldest head of the four channels, each comparing two registered
// effective times, in which an empty channel stands for its bound. A head
// leaves once the newest loop interval ends after it, or unlocked once the
// holdover wait has passed it, and idle cycles carry the tree's bound as a
// marker. Lost link data is bracketed by loss entries, written into every
// channel's FIFO in time order and released like tags.
module skew_unit
  import tcspc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk_core,
  input  logic              rst_core,

  input  link_item_t        link_item,
  input  logic [31:0]       mirror_time,

  input  logic [3:0][18:0]  channel_delay,
  input  logic [3:0]        sync_select,
  input  logic [31:0]       holdover_wait,
  input  logic [31:0]       latency_bound,

  input  logic [31:0]       newest_end,
  input  logic              newest_end_valid,

  output logic              sync_valid,
  output logic [31:0]       sync_time,

  output release_t          release_out,

  output logic [31:0]       late_count,
  output logic [31:0]       full_count,
  output logic [31:0]       unlocked_count,
  output logic [31:0]       released_count,
  output logic [31:0]       loss_count
);

  localparam logic [1:0] LANE_ID = 2'(LANE);

  // Times more than 2**30 ticks (1.05 ms) behind the mirror are treated as
  // stale and pulled forward, so that a quiet lane never compares values that
  // are more than half the wrap apart.
  localparam logic [31:0] STALE_AGE = 32'h4000_0000;

  // The mirror moves in coarse steps of 2**13 ticks, so the stale limit keeps
  // only bits 31:13. With its low bits zero, the sign of a 19-bit difference
  // is that of the full one.
  localparam int COARSE = 13;

  // synthesis translate_off
  always @(posedge clk_core)
    if (!rst_core && mirror_time[COARSE-1:0] != '0)
      $error("%m: mirror time %0d off its coarse step", mirror_time);
  // synthesis translate_on

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  // a before b, or an empty a before b only when strictly earlier, as in
  // skew_merge
  function automatic logic first(input logic valid, input logic [31:0] a,
                                 input logic [31:0] b);
    return $signed({b, valid} - {a, 1'b1}) >= 0;
  endfunction

  logic [31:COARSE] stale_limit;

  function automatic logic stale(input logic [31:COARSE] a);
    return $signed(a - stale_limit) < 0;
  endfunction

  // mirror-derived limits
  logic [31:0] dead_bound;
  logic [31:0] old_limit;
  logic [3:0]  settle;
  logic        ready;

  // STALE_AGE has only bit 30 set, so only the top two bits are subtracted
  always_ff @(posedge clk_core) begin
    dead_bound  <= mirror_time - latency_bound;
    old_limit   <= mirror_time - holdover_wait;
    stale_limit <= {mirror_time[31:30] - STALE_AGE[31:30], mirror_time[29:COARSE]};
  end

  // nothing leaves until the bound path has been loaded after reset
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      settle <= '0;
    else if (!ready)
      settle <= settle + 4'd1;

  assign ready = &settle;

  // released position, shared by the late checks and the marker rule
  logic [31:0] released_time;
  logic        released_valid;

  // entry

  logic             entry_tag;
  logic             entry_close;
  logic             entry_loss;
  logic [1:0]       entry_channel;
  logic [31:0]      entry_time;
  logic [3:0][18:0] entry_delays;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      entry_tag   <= 1'b0;
      entry_close <= 1'b0;
      entry_loss  <= 1'b0;
    end else begin
      entry_tag   <= link_item.valid && !link_item.close && link_item.kind == KIND_TAG;
      entry_close <= link_item.valid && link_item.close;
      entry_loss  <= !link_item.valid && link_item.after_loss;
    end

  always_ff @(posedge clk_core) begin
    entry_channel <= link_item.channel;
    entry_time    <= link_item.timestamp;
    entry_delays  <= channel_delay;
  end

  // Corrected time and sync steering. The sum is formed for close items too,
  // where nothing reads it, so that it doubles as sync_time.
  logic             corrected_tag;
  logic             corrected_close;
  logic             corrected_loss;
  logic             corrected_seen;
  logic [1:0]       corrected_channel;
  logic [31:0]      corrected_time;
  logic [31:0]      corrected_link_time;
  logic [3:0][18:0] corrected_delays;
  logic             is_sync;

  assign is_sync = sync_select == {LANE_ID, entry_channel};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      corrected_tag   <= 1'b0;
      corrected_close <= 1'b0;
      corrected_loss  <= 1'b0;
      corrected_seen  <= 1'b0;
      sync_valid      <= 1'b0;
    end else begin
      corrected_tag   <= entry_tag && !is_sync;
      corrected_close <= entry_close;
      corrected_loss  <= entry_loss;
      corrected_seen  <= entry_tag || entry_close;
      sync_valid      <= entry_tag && is_sync;
    end

  always_ff @(posedge clk_core) begin
    corrected_channel   <= entry_channel;
    corrected_time      <= entry_time + 32'(entry_delays[entry_channel]);
    corrected_link_time <= entry_time;
    corrected_delays    <= entry_delays;
  end

  assign sync_time = corrected_time;

  // link bound of the cycle before, for the leaf bounds
  logic [31:0] link_bound;
  logic [31:0] link_bound_before;

  always_ff @(posedge clk_core)
    link_bound_before <= link_bound;

  // late check, one cycle ahead of the write
  logic             check_tag;
  logic             check_close;
  logic             check_loss;
  logic             check_seen;
  logic [1:0]       check_channel;
  logic [31:0]      check_link_time;
  logic [3:0][18:0] check_delays;
  logic             check_late;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      check_tag   <= 1'b0;
      check_close <= 1'b0;
      check_loss  <= 1'b0;
      check_seen  <= 1'b0;
    end else begin
      check_tag   <= corrected_tag;
      check_close <= corrected_close;
      check_loss  <= corrected_loss;
      check_seen  <= corrected_seen;
    end

  always_ff @(posedge clk_core) begin
    check_channel   <= corrected_channel;
    check_link_time <= corrected_link_time;
    check_delays    <= corrected_delays;
    check_late      <= released_valid && earlier(corrected_time, released_time);
  end

  // Loss spans. The newest link time is that of the last tag or close item
  // written, since tags of one link arrive in time order. tracking is set by
  // the first close item at or after the link bound since reset. A span opens
  // at the newest link time on an after_loss strobe or once the mirror less the
  // latency bound has passed it, and ends at the first close item at or after
  // the link bound.
  logic             tracking;
  logic             span_open;
  logic [31:0]      newest;
  logic [3:0][18:0] newest_delays;
  logic             newest_passed;
  logic             silent;
  logic             write_free;
  logic             write_free_before;
  logic             take_close;
  logic             open_span;
  logic             close_span;
  logic [31:0]      follow_time;

  assign write_free    = !check_seen && !check_loss;
  assign newest_passed = tracking && !span_open && earlier(newest, dead_bound);
  assign take_close    = check_close && !earlier(check_link_time, link_bound);
  assign close_span    = take_close && span_open;

  // silent is a cycle old, so the write stage must also have been free in the
  // cycle before, when newest was last able to move
  assign open_span = tracking && !span_open
                     && (check_loss || silent && write_free && write_free_before);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      tracking          <= 1'b0;
      span_open         <= 1'b0;
      silent            <= 1'b0;
      write_free_before <= 1'b0;
    end else begin
      if (take_close) begin
        tracking  <= 1'b1;
        span_open <= 1'b0;
      end else if (open_span)
        span_open <= 1'b1;
      silent            <= newest_passed;
      write_free_before <= write_free;
    end

  always_ff @(posedge clk_core)
    if (check_seen && (!tracking || !earlier(check_link_time, newest))) begin
      newest        <= check_link_time;
      newest_delays <= check_delays;
    end

  // The mirror moves the link bound to the mirror less the latency bound, but
  // only up to the newest link time until a span is open, so that the span's
  // first entries are never behind the bound. A close item moves it only
  // forward.
  always_ff @(posedge clk_core)
    follow_time <= newest_passed ? newest : dead_bound;

  always_ff @(posedge clk_core)
    if (!ready)
      link_bound <= dead_bound;
    else if (take_close)
      link_bound <= check_link_time;
    else if (earlier(link_bound, follow_time))
      link_bound <= follow_time;

  // FIFOs and leaf bounds

  logic [3:0]        tag_write;
  logic [3:0]        tag_blocked;
  logic [3:0]        begin_write;
  logic [3:0]        end_write;
  logic [3:0]        begun;
  logic [3:0]        write;
  logic [3:0]        full;
  logic [3:0]        nearly_full;
  logic [3:0]        pop;
  logic [3:0]        popped;
  logic [3:0]        head_valid;
  logic [3:0][1:0]   head_flags;
  logic [3:0]        empty;
  logic [3:0][31:0]  leaf_bound;
  logic [3:0][31:0]  leaf_effective;

  // Every FIFO is written with a link time plus that channel's delay, both
  // sampled with the item: the item's own for a tag or an end entry, the
  // newest time's for a begin entry. A tag's own channel gets its corrected
  // time this way.
  logic        write_item;
  logic [31:0] write_base;

  assign write_item = check_tag || check_close;
  assign write_base = write_item ? check_link_time : newest;

  for (genvar c = 0; c < 4; c++) begin : channel
    logic [31:0] write_time;
    logic [18:0] write_delay;
    logic        loss_channel;

    // A channel with an open span keeps one entry free for the span's end, and
    // a span starts in a channel only with two entries free.
    assign loss_channel   = sync_select != {LANE_ID, 2'(c)};
    assign tag_write[c]   = check_tag && !check_late && check_channel == 2'(c);
    assign tag_blocked[c] = begun[c] ? nearly_full[c] : full[c];
    assign begin_write[c] = open_span && loss_channel && !nearly_full[c];
    assign end_write[c]   = close_span && begun[c];
    assign write[c]       = tag_write[c] && !tag_blocked[c] || begin_write[c] || end_write[c];
    assign write_delay    = write_item ? check_delays[c] : newest_delays[c];
    assign write_time     = write_base + 32'(write_delay);

    skew_fifo fifo (
      .clk_core    (clk_core),
      .rst_core    (rst_core),
      .write       (write[c]),
      .write_time  (write_time),
      .write_flags ({end_write[c], begin_write[c]}),
      .full        (full[c]),
      .nearly_full (nearly_full[c]),
      .pop         (pop[c]),
      .empty       (empty[c]),
      .head_valid  (head_valid[c]),
      .head_flags  (head_flags[c]),
      .bound       (leaf_bound[c]),
      .effective   (leaf_effective[c])
    );

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)
        begun[c] <= 1'b0;
      else if (begin_write[c])
        begun[c] <= 1'b1;
      else if (end_write[c])
        begun[c] <= 1'b0;

    // While the FIFO holds an entry the leaf keeps the bound it had when the
    // first one arrived. The pop is taken a cycle late to keep it off the merge
    // path, which only holds the bound longer.
    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)
        popped[c] <= 1'b0;
      else
        popped[c] <= pop[c];

    // the delays of the cycle before, as taken by the entry stage
    always_ff @(posedge clk_core)
      if (empty[c] && !popped[c] && !write[c])
        leaf_bound[c] <= link_bound_before + 32'(entry_delays[c]);
  end

  // merge tree

  logic        low_valid,     high_valid;
  logic        low_side,      high_side;
  logic [1:0]  low_flags,     high_flags;
  logic [31:0] low_effective, high_effective;
  logic        low_pop,       high_pop;

  skew_merge merge_low (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .a_valid       (head_valid[0]),
    .a_flags       (head_flags[0]),
    .a_effective   (leaf_effective[0]),
    .a_pop         (pop[0]),
    .b_valid       (head_valid[1]),
    .b_flags       (head_flags[1]),
    .b_effective   (leaf_effective[1]),
    .b_pop         (pop[1]),
    .out_valid     (low_valid),
    .out_side      (low_side),
    .out_flags     (low_flags),
    .out_effective (low_effective),
    .out_pop       (low_pop)
  );

  skew_merge merge_high (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .a_valid       (head_valid[2]),
    .a_flags       (head_flags[2]),
    .a_effective   (leaf_effective[2]),
    .a_pop         (pop[2]),
    .b_valid       (head_valid[3]),
    .b_flags       (head_flags[3]),
    .b_effective   (leaf_effective[3]),
    .b_pop         (pop[3]),
    .out_valid     (high_valid),
    .out_side      (high_side),
    .out_flags     (high_flags),
    .out_effective (high_effective),
    .out_pop       (high_pop)
  );

  // release

  // The node heads are held against the limits of the cycle before, which
  // are kept one cycle longer for that. The interval end and the mirror only
  // move forward, so a head found before an old limit is still before the
  // current one, and a head just passed waits one cycle more (a raised
  // holdover wait acts a cycle late, as if written a cycle later).
  logic [31:0] end_time;
  logic [31:0] end_before;
  logic [31:0] old_before;

  always_ff @(posedge clk_core) begin
    end_time   <= newest_end;
    end_before <= end_time;
    old_before <= old_limit;
  end

  // An interval end that has aged past the stale limit stays unusable until
  // a new one arrives, because its age would wrap into range again later.
  logic end_stale;
  logic end_usable;
  logic end_settled;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      end_stale   <= 1'b0;
      end_usable  <= 1'b0;
      end_settled <= 1'b0;
    end else begin
      if (newest_end != end_time)
        end_stale <= 1'b0;
      else if (stale(end_time[31:COARSE]))
        end_stale <= 1'b1;
      end_usable  <= newest_end_valid && !end_stale;
      end_settled <= end_usable;
    end

  // In the first usable cycle of an interval end, end_time of the cycle
  // before may still be the reset value, which bounds nothing, so the end
  // check counts only once end_settled is set as well.
  logic end_open;
  logic low_locked, high_locked;
  logic low_go,     high_go;

  assign end_open    = end_usable && end_settled;
  assign low_locked  = end_open && earlier(low_effective, end_before);
  assign high_locked = end_open && earlier(high_effective, end_before);
  assign low_go      = ready && low_valid && (low_locked || earlier(low_effective, old_before));
  assign high_go     = ready && high_valid && (high_locked || earlier(high_effective, old_before));

  // One comparison of the effective times picks the older subtree head and
  // gives the tree bound, with the tie rule of the merge nodes.
  logic low_first;

  assign low_first = first(low_valid, low_effective, high_effective);

  assign low_pop  = low_first && low_go;
  assign high_pop = !low_first && high_go;

  // a limit a cycle old never releases past end_time
  // synthesis translate_off
  always @(posedge clk_core)
    if (low_pop && low_locked && !earlier(low_effective, end_time)
        || high_pop && high_locked && !earlier(high_effective, end_time))
      $error("%m: locked release of a head at or after end_time");
  // synthesis translate_on

  logic marker_usable;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      marker_usable <= 1'b0;
    else
      marker_usable <= ready && end_usable;

  // candidate for the output stage, a head (tag or loss entry) or a marker
  logic        candidate_tag;
  logic        candidate_marker;
  logic        candidate_unlocked;
  logic [1:0]  candidate_channel;
  logic [1:0]  candidate_flags;
  logic        candidate_loss;
  logic [31:0] candidate_time;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      candidate_tag    <= 1'b0;
      candidate_marker <= 1'b0;
    end else begin
      candidate_tag    <= low_first ? low_go : high_go;
      candidate_marker <= marker_usable && (low_first ? !low_go : !high_go);
    end

  // The picked effective time is the head for a tag and the tree bound for
  // a marker.
  logic        picked_go;
  logic [31:0] picked_time;

  assign picked_go   = low_first ? low_go : high_go;
  assign picked_time = low_first ? low_effective : high_effective;

  always_ff @(posedge clk_core) begin
    candidate_unlocked <= low_first ? !low_locked : !high_locked;
    candidate_channel  <= low_first ? {1'b0, low_side} : {1'b1, high_side};
    candidate_flags    <= low_first ? low_flags : high_flags;
    candidate_time     <= picked_time;
  end

  assign candidate_loss = candidate_flags != 2'b00;

  // Marker time: the tree bound of the cycle before, capped at end_time - 1.
  // send_time is the time that the candidate leaves with, its head for a tag
  // and the marker time otherwise.
  logic [31:0] send_time;
  logic [31:0] end_limit;
  logic        capped;

  assign end_limit = end_time - 32'd1;
  assign capped    = $signed(candidate_time - end_time) >= 0;

  always_ff @(posedge clk_core)
    send_time <= picked_go ? picked_time : capped ? end_limit : candidate_time;

  // A tag behind what already left is dropped as late here, the last guard
  // of the lane's time order. A loss entry that far behind (only after a
  // channel delay was lowered) leaves at the released position instead, since
  // its span must not be lost.
  logic send_tag;
  logic send_marker;
  logic head_late;
  logic drop_late;
  logic ahead;

  // One subtraction serves both tests. With the marker bit as the low
  // borrow it gives released_time < send_time for a marker, and without it
  // released_time <= send_time for a tag.
  assign ahead = $signed({released_time, candidate_marker} - {send_time, 1'b1}) < 0;

  assign head_late   = candidate_tag && released_valid && !ahead;
  assign drop_late   = head_late && !candidate_loss;
  assign send_tag    = candidate_tag && !drop_late;
  assign send_marker = candidate_marker && (!released_valid || ahead);

  logic        out_valid;
  logic        out_marker;
  logic        out_unlocked;
  logic [1:0]  out_loss;
  logic [3:0]  out_channel;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      released_valid <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      released_valid <= released_valid || send_tag || send_marker;
      out_valid      <= send_tag || send_marker;
    end

  // Every release sets the released position to its own time, and a loss
  // entry that is too late keeps the old one, so the output time is read
  // straight from released_time. The reset only keeps the idle output
  // defined, since released_valid gates every use of the position.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      released_time <= '0;
    else if (candidate_tag && !head_late || send_marker)
      released_time <= send_time;
    else if (stale(released_time[31:COARSE]))
      released_time <= {stale_limit, COARSE'(0)};

  always_ff @(posedge clk_core) begin
    out_marker   <= !send_tag || candidate_loss;
    out_unlocked <= send_tag && candidate_unlocked;
    out_loss     <= send_tag ? candidate_flags : 2'b00;
    out_channel  <= send_tag ? {LANE_ID, candidate_channel} : 4'd0;
  end

  assign release_out.valid      = out_valid;
  assign release_out.marker     = out_marker;
  assign release_out.unlocked   = out_unlocked;
  assign release_out.loss_begin = out_loss[0];
  assign release_out.loss_end   = out_loss[1];
  assign release_out.channel    = out_channel;
  assign release_out.timestamp  = released_time;

  // counters

  logic       late_entry, late_release;
  logic       full_drop;
  logic       count_unlocked, count_released;
  logic       count_loss;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      late_entry     <= 1'b0;
      late_release   <= 1'b0;
      full_drop      <= 1'b0;
      count_unlocked <= 1'b0;
      count_released <= 1'b0;
      count_loss     <= 1'b0;
    end else begin
      late_entry     <= check_tag && check_late;
      late_release   <= drop_late;
      full_drop      <= |(tag_write & tag_blocked);
      count_unlocked <= send_tag && !candidate_loss && candidate_unlocked;
      count_released <= send_tag && !candidate_loss;
      count_loss     <= open_span;
    end

  // A count that steps by one stops where the carry out of its increment is set.
  // The late count steps by up to two, so it can only carry out with its upper 31
  // bits all ones, which then hold while bit 0 is forced to one.
  logic [32:0] late_next;
  logic [32:0] full_next;
  logic [32:0] unlocked_next;
  logic [32:0] released_next;
  logic [32:0] loss_next;

  assign late_next     = {1'b0, late_count} + 33'(late_entry) + 33'(late_release);
  assign full_next     = {1'b0, full_count} + 33'd1;
  assign unlocked_next = {1'b0, unlocked_count} + 33'd1;
  assign released_next = {1'b0, released_count} + 33'd1;
  assign loss_next     = {1'b0, loss_count} + 33'd1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      late_count     <= '0;
      full_count     <= '0;
      unlocked_count <= '0;
      released_count <= '0;
      loss_count     <= '0;
    end else begin
      late_count[0] <= late_next[0] || late_next[32];
      if (!late_next[32])
        late_count[31:1] <= late_next[31:1];

      if (full_drop && !full_next[32])
        full_count <= full_next[31:0];
      if (count_unlocked && !unlocked_next[32])
        unlocked_count <= unlocked_next[31:0];
      if (count_released && !released_next[32])
        released_count <= released_next[31:0];
      if (count_loss && !loss_next[32])
        loss_count <= loss_next[31:0];
    end

endmodule
