// Rebasing lane: released tags to pulse index and phase.
//
// The lane keeps the last 16 loop intervals in a ring and walks forward through
// them as the released times grow. Every release retires the intervals that end
// at or before it and is rebased against the oldest one left, with the product
// over nine multiplier tiles. A beat leaves a fixed 12 cycles after its release.
module rebase_lane
  import tcspc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk_core,
  input  logic          rst_core,

  input  interval_t     interval,
  input  logic          interval_valid,

  input  release_t      release_in,

  output logic [31:0]   newest_end,
  output logic          newest_end_valid,

  output lane_beat_t    beat,
  output lane_bound_t   bound
);

  localparam int DEPTH = 16;
  localparam int X_W = LTIME_W - 1;
  localparam int P_W = X_W + RECIP_W;
  localparam int Y_W = P_W - RECIP_SHIFT;

  // An interval body fills five EBR words. The upper 36 bits of the start time
  // and the start index and the lower 36 bits of the reciprocal take one word
  // each, and the other fields share two words by the stage that reads them.
  localparam int BLOCK_W = 36;
  localparam int TIME_LOW_W = LTIME_W - BLOCK_W;
  localparam int INDEX_LOW_W = INDEX_W - BLOCK_W;
  localparam int RECIP_HIGH_W = RECIP_W - BLOCK_W;

  typedef struct packed {
    logic [TIME_LOW_W-1:0]   start_time;
    logic [RECIP_HIGH_W-1:0] reciprocal;
  } early_t;

  typedef struct packed {
    logic [SPAN_W-1:0]      span;
    logic [INDEX_LOW_W-1:0] start_index;
    logic                   new_epoch;
  } late_t;

  // what the ring lookup needs of a release
  typedef struct packed {
    logic              valid;
    logic              unlocked;
    logic [TIME_W-1:0] timestamp;
  } lookup_t;

  // input registers

  lookup_t           release_1;
  logic              push_1;
  logic [TIME_W-1:0] end_floor_1;
  logic              end_fraction_1;

  always_ff @(posedge clk_core) begin
    release_1      <= {release_in.valid, release_in.unlocked, release_in.timestamp};
    end_floor_1    <= interval.end_time[LTIME_W-1:FRAC_W];
    end_fraction_1 <= |interval.end_time[FRAC_W-1:0];
    if (rst_core) begin
      release_1.valid <= 1'b0;
      push_1          <= 1'b0;
    end else begin
      push_1 <= interval_valid;
    end
  end

  // Marker, loss flags and channel wait in LUT RAM for the eleven cycles from
  // the input to the beat.
  typedef struct packed {
    logic       marker;
    logic       loss_begin;
    logic       loss_end;
    logic [3:0] channel;
  } side_t;

  side_t      side_delay [DEPTH];
  logic [3:0] side_write;
  side_t      side_11;

  always_ff @(posedge clk_core) begin
    side_delay[side_write] <= {release_in.marker, release_in.loss_begin, release_in.loss_end,
                               release_in.channel};
    side_write <= rst_core ? '0 : side_write + 4'd1;
  end

  assign side_11 = side_delay[side_write - 4'd11];

  // Interval ends, position 0 newest. They shift one cycle ahead of the live
  // thermometer, so a compare in stage 1 already lines up with the positions
  // that its retirement sees in stage 2, the push of that cycle included.
  logic [TIME_W-1:0] end_floor [DEPTH];
  logic [DEPTH-1:0]  end_fraction;

  always_ff @(posedge clk_core) begin
    if (push_1) begin
      end_floor[0]    <= end_floor_1;
      end_fraction[0] <= end_fraction_1;
      for (int p = 1; p < DEPTH; p++) begin
        end_floor[p]    <= end_floor[p-1];
        end_fraction[p] <= end_fraction[p-1];
      end
    end
  end

  // The end ceiling is the floor plus the fraction bit, which enters the
  // subtraction as a borrow.
  function automatic logic precedes(input logic [TIME_W-1:0] time_now,
                                    input logic [TIME_W-1:0] floor,
                                    input logic              fraction);
    logic [TIME_W:0] difference;
    difference = {time_now, 1'b0} - {floor, fraction};
    return difference[TIME_W];
  endfunction

  logic [DEPTH-1:0] precedes_2;
  lookup_t          release_2;
  logic             push_2;

  always_ff @(posedge clk_core) begin
    release_2 <= release_1;
    for (int p = 0; p < DEPTH; p++)
      precedes_2[p] <= precedes(release_1.timestamp, end_floor[p], end_fraction[p]);
    if (rst_core) begin
      release_2.valid <= 1'b0;
      push_2          <= 1'b0;
    end else begin
      push_2 <= push_1;
    end
  end

  // retire, then push
  logic [DEPTH-1:0] live;
  logic [4:0]       tail;
  logic             pop_pending;
  logic [DEPTH-1:0] gone;
  logic [DEPTH-1:0] live_after;
  logic [DEPTH-1:0] live_next;
  logic             drop;

  always_comb begin
    gone[DEPTH-1] = !(precedes_2[DEPTH-1] && live[DEPTH-1]);
    for (int p = DEPTH - 2; p >= 0; p--)
      gone[p] = gone[p+1] && !(precedes_2[p] && live[p]);
    live_after = release_2.valid ? live & ~gone : live;
    drop = push_2 && live_after[DEPTH-1];
    live_next = push_2 ? {live_after[DEPTH-2:0], 1'b1} : live_after;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      newest_end       <= '0;
      live             <= '0;
      tail             <= '0;
      pop_pending      <= 1'b0;
      newest_end_valid <= 1'b0;
    end else begin
      live             <= live_next;
      tail             <= tail + 5'(push_2);
      newest_end_valid <= live_next[0];
      if (push_2)
        newest_end <= end_floor[0];
      if (release_2.valid)
        pop_pending <= drop;
      else if (drop)
        pop_pending <= 1'b1;
    end
  end

  // A locked release before the end of an interval that a push dropped has lost
  // its interval, which the limit on the latency bound rules out. The end leaves
  // the end registers one cycle before the thermometer drops it.
  // synthesis translate_off
  logic [TIME_W-1:0] leaving_floor,    dropped_floor;
  logic              leaving_fraction, dropped_fraction;
  logic              dropped_valid;
  logic              dropped_behind;

  assign dropped_behind = dropped_valid
                          && precedes(release_2.timestamp, dropped_floor, dropped_fraction);

  always @(posedge clk_core) begin
    if (push_1) begin
      leaving_floor    <= end_floor[DEPTH-1];
      leaving_fraction <= end_fraction[DEPTH-1];
    end
    if (rst_core)
      dropped_valid <= 1'b0;
    else if (drop) begin
      dropped_valid    <= 1'b1;
      dropped_floor    <= leaving_floor;
      dropped_fraction <= leaving_fraction;
    end else if (release_2.valid && !dropped_behind)
      dropped_valid <= 1'b0;
    if (!rst_core && release_2.valid && !release_2.unlocked && dropped_behind)
      $error("locked release at %h after its interval left the ring", release_2.timestamp);
  end
  // synthesis translate_on

  // Slot of the oldest interval left, which is the oldest live position that
  // the release precedes. Slot and empty flag of a cycle without a release
  // are not used.
  lookup_t    release_3;
  logic [4:0] slot_3;
  logic       empty_3;
  logic       popped_3;

  always_ff @(posedge clk_core) begin
    logic [DEPTH-1:0] left;
    logic [4:0]       oldest;
    left   = live & precedes_2;
    oldest = '0;
    for (int p = 0; p < DEPTH; p++)
      if (left[p])
        oldest = 5'(p);
    release_3 <= release_2;
    slot_3    <= tail - 5'd1 - oldest;
    empty_3   <= !(|left);
    popped_3  <= pop_pending || |(live & gone);
    if (rst_core)
      release_3.valid <= 1'b0;
  end

  lookup_t    release_4;
  logic [4:0] slot_4;
  logic       empty_4;
  logic       popped_4;

  always_ff @(posedge clk_core) begin
    release_4 <= release_3;
    slot_4    <= slot_3;
    empty_4   <= empty_3;
    popped_4  <= popped_3;
    if (rst_core)
      release_4.valid <= 1'b0;
  end

  lookup_t    release_5;
  logic [4:0] slot_5;
  logic       empty_5;
  logic       popped_5;

  always_ff @(posedge clk_core) begin
    release_5 <= release_4;
    slot_5    <= slot_4;
    empty_5   <= empty_4;
    popped_5  <= popped_4;
    if (rst_core)
      release_5.valid <= 1'b0;
  end

  // Interval bodies. A push is written at once into the block RAMs, which
  // keep the last 32 pushes, more than any release in flight can need. A
  // release selected in the push cycle then still reads the entry that the
  // push drops, and one selected a cycle later reads the new entry.
  logic [4:0] write_slot;

  assign write_slot = tail + 5'(push_1) + 5'(push_2);

  (* ram_style = "block", no_rw_check *)
  logic [BLOCK_W-1:0] start_store [32];
  (* ram_style = "block", no_rw_check *)
  logic [BLOCK_W-1:0] index_store [32];
  (* ram_style = "block", no_rw_check *)
  logic [BLOCK_W-1:0] recip_store [32];
  (* ram_style = "block", no_rw_check *)
  early_t             early_store [32];
  (* ram_style = "block", no_rw_check *)
  late_t              late_store [32];

  always_ff @(posedge clk_core) begin
    if (interval_valid) begin
      start_store[write_slot] <= interval.start_time[LTIME_W-1:TIME_LOW_W];
      index_store[write_slot] <= interval.start_index[INDEX_W-1:INDEX_LOW_W];
      recip_store[write_slot] <= interval.reciprocal[BLOCK_W-1:0];
      early_store[write_slot] <= {interval.start_time[TIME_LOW_W-1:0],
                                  interval.reciprocal[RECIP_W-1:BLOCK_W]};
      late_store[write_slot]  <= {interval.span, interval.start_index[INDEX_LOW_W-1:0],
                                  interval.new_epoch};
    end
  end

  // start time and upper reciprocal, read a cycle early and registered
  logic [BLOCK_W-1:0] start_high_4;
  logic [BLOCK_W-1:0] start_high_5;
  early_t             early_4;
  early_t             early_5;

  always_ff @(posedge clk_core) begin
    start_high_4 <= start_store[slot_3];
    start_high_5 <= start_high_4;
    early_4      <= early_store[slot_3];
    early_5      <= early_4;
  end

  // Offset from the interval start. An unrebased release sends its time through
  // the multiplier instead, as a = time x 2^12 and b = 2^39, so that it comes
  // out as the product.
  logic [LTIME_W-1:0]      difference_5;
  logic                    unrebased_5;
  logic [X_W-1:0]          offset_6;
  logic [RECIP_HIGH_W-1:0] recip_high_6;
  logic [BLOCK_W-1:0]      recip_low_6;
  logic                    unrebased_6;

  always_comb begin
    difference_5 = {release_5.timestamp, FRAC_W'(0)} - {start_high_5, early_5.start_time};
    unrebased_5  = release_5.unlocked || empty_5 || difference_5[LTIME_W-1];
  end

  always_ff @(posedge clk_core) begin
    unrebased_6 <= unrebased_5;
    if (unrebased_5) begin
      offset_6     <= X_W'({release_5.timestamp, 12'd0});
      recip_high_6 <= '0;
      recip_low_6  <= '0;
    end else begin
      offset_6     <= difference_5[X_W-1:0];
      recip_high_6 <= early_5.reciprocal;
      recip_low_6  <= recip_store[slot_5];
    end
  end

  // product, four cycles
  logic [RECIP_W-1:0]       multiplier_6;
  logic [P_W-1:RECIP_SHIFT] product_10;

  assign multiplier_6 = {recip_high_6 | {unrebased_6, {(RECIP_HIGH_W-1){1'b0}}}, recip_low_6};

  rebase_multiply #(.A_W(X_W), .B_W(RECIP_W), .DROP(RECIP_SHIFT)) multiply (
    .clk     (clk_core),
    .a       (offset_6),
    .b       (multiplier_6),
    .product (product_10)
  );

  // state that rides along with the product
  logic [11:6]      valid_delay;
  logic [11:6]      unrebased_delay;
  logic [10:6]      popped_delay;
  logic [9:6][4:0]  slot_delay;

  always_ff @(posedge clk_core) begin
    valid_delay     <= rst_core ? '0 : {valid_delay[10:6], release_5.valid};
    unrebased_delay <= {unrebased_delay[10:6], unrebased_5};
    popped_delay    <= {popped_delay[9:6], popped_5};
    slot_delay      <= {slot_delay[8:6], slot_5};
  end

  // upper start index, cleared for an unrebased release
  logic [BLOCK_W-1:0] index_high_10;

  always_ff @(posedge clk_core) begin
    if (unrebased_delay[9])
      index_high_10 <= '0;
    else
      index_high_10 <= index_store[slot_delay[9]];
  end

  // span, lower start index and epoch flag, read a cycle early and registered
  late_t late_9;
  late_t late_10;

  always_ff @(posedge clk_core) begin
    late_9  <= late_store[slot_delay[8]];
    late_10 <= late_9;
  end

  // clamp to the interval, and the first beat of a new numbering epoch
  logic               epoch_used;
  logic               new_epoch_10;
  logic [INDEX_W-1:0] base_11;
  logic [SPAN_W-1:0]  pulse_11;
  logic [PHASE_W-1:0] phase_11;
  logic               saturated_11;
  logic               new_epoch_11;

  always_comb begin
    new_epoch_10 = late_10.new_epoch && !unrebased_delay[10] && (popped_delay[10] || !epoch_used);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      epoch_used <= 1'b0;
    else if (valid_delay[10]) begin
      if (new_epoch_10)
        epoch_used <= 1'b1;
      else if (popped_delay[10])
        epoch_used <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    logic [Y_W-PHASE_W-1:0] whole;
    whole = product_10[P_W-1:RECIP_SHIFT+PHASE_W];
    new_epoch_11 <= new_epoch_10;
    if (unrebased_delay[10]) begin
      base_11      <= {index_high_10[BLOCK_W-1:TIME_W-INDEX_LOW_W],
                       index_high_10[TIME_W-INDEX_LOW_W-1:0]
                         | product_10[RECIP_SHIFT+TIME_W-1:RECIP_SHIFT+INDEX_LOW_W],
                       product_10[RECIP_SHIFT+INDEX_LOW_W-1:RECIP_SHIFT]};
      pulse_11     <= '0;
      phase_11     <= '0;
      saturated_11 <= 1'b0;
    end else if (|whole[Y_W-PHASE_W-1:SPAN_W] || whole[SPAN_W-1:0] >= late_10.span) begin
      base_11      <= {index_high_10, late_10.start_index};
      pulse_11     <= late_10.span - SPAN_W'(1);
      phase_11     <= '1;
      saturated_11 <= 1'b1;
    end else begin
      base_11      <= {index_high_10, late_10.start_index};
      pulse_11     <= whole[SPAN_W-1:0];
      phase_11     <= product_10[RECIP_SHIFT+PHASE_W-1:RECIP_SHIFT];
      saturated_11 <= 1'b0;
    end
  end

  // index and beat
  always_ff @(posedge clk_core) begin
    logic [INDEX_W-1:0] index;
    logic               valid;
    index = base_11 + INDEX_W'(pulse_11);
    valid = valid_delay[11];

    if (rst_core) begin
      beat  <= '0;
      bound <= '0;
    end else begin
      // Flags of an empty cycle are held at zero, because the interval
      // RAM and the pipeline behind it are not reset.
      beat.valid   <= valid;
      beat.marker  <= valid && side_11.marker;
      beat.channel <= side_11.channel;
      beat.flags.unlocked   <= valid && unrebased_delay[11];
      beat.flags.new_epoch  <= valid && new_epoch_11;
      beat.flags.saturated  <= valid && saturated_11;
      beat.flags.loss_begin <= valid && side_11.loss_begin;
      beat.flags.loss_end   <= valid && side_11.loss_end;
      beat.index   <= index;
      beat.phase   <= phase_11;

      if (valid && !unrebased_delay[11])
        bound <= {1'b1, index, phase_11};
    end
  end

endmodule
