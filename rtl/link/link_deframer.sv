// Frame parser, CRC and frame buffer writer of one link
//
// A word arrives every second clk_link cycle, so the checks run as a pipeline of
// three register stages, and each stage sees the state that the word before has
// left. Stage 0 holds the word while the CRC steps over it, stage 1 holds the
// results of the span checks and the CRC compare, and stage 2 runs the frame state
// machine on those results. Tags and the close entry go to the frame buffer raw as
// they arrive, and the header entry in front of them at the CRC word. After a good
// CRC the Gray count of committed frames steps once.
module link_deframer
  import tcspc_pkg::*;
(
  input  logic        clk_link,
  input  logic        reset,

  input  logic        aligned,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_idle,
  output logic        realign,

  output logic        buffer_write,
  output logic [9:0]  buffer_address,
  output logic [35:0] buffer_data,
  output logic [4:0]  committed_gray,
  input  logic [4:0]  consumed_gray,
  output logic [7:0]  damaged_gray
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam int FRAMES_MAX = 16;
  localparam int FAILURES_MAX = 4;

  // IEEE 802.3 CRC over half a word, most significant byte first
  function automatic logic [31:0] crc_half(input logic [31:0] crc, input logic [15:0] data);
    for (int b = 1; b >= 0; b--)
      for (int i = 0; i < 8; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[8*b + i]) ? CRC_POLY : 32'h0);
    return crc;
  endfunction

  // The CRC is linear and each data bit meets the crc bit that has reached position
  // 0 in its step, so crc_half(crc, data) equals crc_half(crc ^ serial(data), 0),
  // where serial puts the data bytes in reverse order into the low 16 bits.
  function automatic logic [15:0] serial(input logic [15:0] data);
    return {data[7:0], data[15:8]};
  endfunction

  // bits of crc_half(x, 0) that reach output bit o, each row at most 10 bits
  function automatic logic [31:0] crc_row(input logic [4:0] o);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc_half(32'h1 << i, 16'h0);
      row[i] = column[o];
    end
    return row;
  endfunction

  // Distance above FRAME_SPAN_MAX, a power of two, taken from the bits of the
  // distance so that no second carry chain is built.
  localparam logic [27:0] SPAN_BELOW = FRAME_SPAN_MAX - 28'd1;

  if ((FRAME_SPAN_MAX & SPAN_BELOW) != 28'd0) begin : g_span_check
    $error("FRAME_SPAN_MAX must be a power of two");
  end

  function automatic logic beyond_span(input logic [27:0] distance);
    return |(distance & ~(FRAME_SPAN_MAX | SPAN_BELOW))
           || (|(distance & FRAME_SPAN_MAX) && |(distance & SPAN_BELOW));
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    for (int i = 3; i >= 0; i--)
      gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  // Counters, addresses and compares of up to 10 bits are built from LUTs. A
  // carry chain this short costs four more logic cells once packed than its own
  // length.
  function automatic logic [9:0] sum(input logic [9:0] a, input logic [9:0] b,
                                     input logic carry_in);
    logic [9:0] result;
    logic       carry;
    carry = carry_in;
    for (int i = 0; i < 10; i++) begin
      result[i] = a[i] ^ b[i] ^ carry;
      carry     = a[i] && b[i] || carry && (a[i] || b[i]);
    end
    return result;
  endfunction

  function automatic logic [9:0] increment(input logic [9:0] value);
    return sum(value, 10'd0, 1'b1);
  endfunction

  function automatic logic [9:0] decrement(input logic [9:0] value);
    return sum(value, 10'h3FF, 1'b0);
  endfunction

  function automatic logic [9:0] difference(input logic [9:0] a, input logic [9:0] b);
    return sum(a, ~b, 1'b1);
  endfunction

  function automatic logic below(input logic [9:0] a, input logic [9:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 10; i++)
      if (a[i] != b[i])
        result = b[i];
    return result;
  endfunction

  function automatic logic [7:0] saturating_increment(input logic [7:0] value);
    return &value ? value : 8'(increment(10'(value)));
  endfunction

  typedef enum logic [2:0] {
    HUNT,
    IDLE,
    EPOCH,
    TAGS,
    CLOSE,
    CHECK
  } state_t;

  state_t state;

  logic [31:0] crc;
  logic [27:0] first_time;
  logic [27:0] last_time;

  // stage 0: word

  logic        s0_valid;
  logic [31:0] s0_word;
  logic        s0_idle;
  logic        s1_valid;

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      s0_valid <= 1'b0;
      s0_word  <= '0;
      s0_idle  <= 1'b0;
    end else begin
      s0_valid <= word_valid;
      if (word_valid) begin
        s0_word <= word;
        s0_idle <= word_idle;
      end
    end

  // CRC

  // The word goes through the CRC in two halves, the upper one in stage 0 and the
  // lower one in stage 1, which needs half the logic of a whole-word step. The
  // compare for a CRC word takes the value before both. Each bit is a balanced
  // parity of its row, because the unrolled crc_half loop maps to a chain twice as
  // deep. Words that stage 2 ignores for lost alignment still step the CRC, which
  // is harmless because the next frame starts again from CRC_INIT.
  logic        crc_restart;
  logic [31:0] crc_folded;

  assign crc_restart = s0_valid && (state == HUNT || state == IDLE || !aligned);
  assign crc_folded  = (crc_restart ? CRC_INIT : crc)
                       ^ {16'h0, serial(s0_valid ? s0_word[31:16] : s0_word[15:0])};

  for (genvar o = 0; o < 32; o++) begin : g_crc
    localparam logic [31:0] ROW = crc_row(5'(o));

    always_ff @(posedge clk_link or posedge reset)
      if (reset)
        crc[o] <= CRC_INIT[o];
      else if (s0_valid || s1_valid)
        crc[o] <= ^(crc_folded & ROW);
  end

  // stage 1: checks that need the state left by the previous word

  // The next word arrives two cycles later, so stage 0 still holds the word when
  // stage 2 runs.
  logic [31:0] s1_word;
  logic        s1_idle;
  logic        s1_header_ok;
  logic        s1_close_ok;
  logic        s1_crc_match;
  logic        s1_beyond_first;
  logic        s1_beyond_last;

  assign s1_word = s0_word;
  assign s1_idle = s0_idle;

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      s1_valid        <= 1'b0;
      s1_header_ok    <= 1'b0;
      s1_close_ok     <= 1'b0;
      s1_crc_match    <= 1'b0;
      s1_beyond_first <= 1'b0;
      s1_beyond_last  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      if (s0_valid) begin
        s1_header_ok    <= s0_word[31:24] == LINK_HEADER_ID
                           && !below(10'(FRAME_TAGS_MAX), 10'(s0_word[15:8]));
        s1_close_ok     <= s0_word[31:28] == LINK_CLOSE_ID;
        s1_crc_match    <= s0_word == ~crc;
        s1_beyond_first <= beyond_span(s0_word[27:0] - first_time);
        s1_beyond_last  <= beyond_span(s0_word[27:0] - last_time);
      end
    end

  // synthesis translate_off
  always @(posedge clk_link)
    if (s0_valid && s1_valid)
      $error("%m: words on consecutive cycles, stage 2 would see the next word");
  // synthesis translate_on

  // consumed frames from the core side

  logic [4:0] consumed_sync;
  logic [4:0] consumed;
  logic [4:0] accepted;
  logic [4:0] outstanding;

  link_bit_sync #(
    .WIDTH (5)
  ) consumed_meta (
    .clk   (clk_link),
    .reset (reset),
    .d     (consumed_gray),
    .q     (consumed_sync)
  );

  always_ff @(posedge clk_link or posedge reset)
    if (reset)
      consumed <= '0;
    else
      consumed <= from_gray(consumed_sync);

  assign outstanding = 5'(difference(10'(accepted), 10'(consumed)));

  // stage 2: frame state machine

  logic [7:0]  sequence_number;
  logic [5:0]  count;
  logic [5:0]  remaining;
  logic        board_overflow;
  logic [5:0]  epoch;
  logic        has_tags;
  logic        bad;
  logic        drop;
  logic [9:0]  tag_address;
  logic [9:0]  write_base;
  logic [7:0]  last_sequence;
  logic        have_sequence;
  logic [7:0]  gap;
  logic [8:0]  gap_less_damaged;
  logic [7:0]  skipped;
  logic [7:0]  damaged;
  logic [1:0]  failures;
  logic        good;

  logic        failed;
  logic        failed_seen;
  logic        damage_event;
  logic        damage_seen;
  logic        no_tags;
  logic        last_tag;

  // tag count flags, ready a cycle before the next word reaches stage 2
  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      no_tags  <= 1'b0;
      last_tag <= 1'b0;
    end else begin
      no_tags  <= remaining == 6'd0;
      last_tag <= remaining == 6'd1;
    end

  logic          crc_good;
  frame_header_t header_entry;
  frame_close_t  close_entry;

  // After a good frame every tag has been written, so tag_address is the next base.
  assign crc_good = aligned && s1_valid && state == CHECK && !s1_idle && !bad && s1_crc_match;

  // entries written at the close and CRC words
  always_comb begin
    header_entry                = '0;
    header_entry.id             = ENTRY_HEADER;
    header_entry.after_loss     = !have_sequence || skipped != 8'd0 || damaged != 8'd0;
    header_entry.board_overflow = board_overflow;
    header_entry.count          = count;
    header_entry.suppressed     = skipped;
    header_entry.damaged        = damaged;

    close_entry            = '0;
    close_entry.id         = ENTRY_CLOSE;
    close_entry.epoch      = epoch;
    close_entry.close_time = s1_word[27:0];
  end

  // sequence gap, used at the close word
  assign gap              = sequence_number + ~last_sequence;
  assign gap_less_damaged = {1'b0, gap} - {1'b0, damaged};

  // framing failures, each one a damaged frame
  always_comb begin
    failed = 1'b0;
    if (aligned && s1_valid)
      case (state)
        IDLE:         failed = !s1_idle && !s1_header_ok;
        EPOCH, TAGS:  failed = s1_idle;
        CLOSE:        failed = s1_idle || !s1_close_ok;
        CHECK:        failed = s1_idle || bad || !s1_crc_match;
        default:      failed = 1'b0;
      endcase
  end

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      state           <= HUNT;
      crc             <= CRC_INIT;
      first_time      <= '0;
      last_time       <= '0;
      sequence_number <= '0;
      count           <= '0;
      remaining       <= '0;
      board_overflow  <= 1'b0;
      epoch           <= '0;
      has_tags        <= 1'b0;
      bad             <= 1'b0;
      drop            <= 1'b0;
      tag_address     <= '0;
      write_base      <= '0;
      accepted        <= '0;
      last_sequence   <= '0;
      have_sequence   <= 1'b0;
      skipped         <= '0;
      damaged         <= '0;
      failures        <= '0;
      good            <= 1'b0;
      realign         <= 1'b0;
    end else begin
      good    <= 1'b0;
      realign <= 1'b0;

      if (!aligned) begin
        state <= HUNT;
      end else if (s1_valid) begin
        case (state)
          HUNT:
            if (s1_idle)
              state <= IDLE;

          IDLE:
            if (!s1_idle) begin
              if (s1_header_ok) begin
                state           <= EPOCH;
                sequence_number <= s1_word[23:16];
                count           <= s1_word[13:8];
                remaining       <= s1_word[13:8];
                board_overflow  <= s1_word[0];
                has_tags        <= 1'b0;
                bad             <= 1'b0;
                drop            <= !below(10'(outstanding), 10'(FRAMES_MAX));
                tag_address     <= {9'(increment(10'(write_base[9:1]))), write_base[0]};
              end else
                state <= HUNT;
            end

          // An idle word inside a frame ends it as damaged, and the next word may
          // already open a new frame.
          EPOCH, TAGS, CLOSE, CHECK:
            if (s1_idle)
              state <= IDLE;
            else
              case (state)
                EPOCH: begin
                  epoch <= s1_word[5:0];
                  if (no_tags)
                    state <= CLOSE;
                  else
                    state <= TAGS;
                end

                TAGS: begin
                  tag_address <= increment(tag_address);
                  remaining   <= 6'(decrement(10'(remaining)));
                  last_time   <= s1_word[27:0];
                  has_tags    <= 1'b1;
                  if (!has_tags)
                    first_time <= s1_word[27:0];
                  if (s1_word[31] || (has_tags && s1_beyond_last))
                    bad <= 1'b1;
                  if (last_tag)
                    state <= CLOSE;
                end

                CLOSE: begin
                  if (has_tags && (s1_beyond_first || s1_beyond_last))
                    bad <= 1'b1;
                  skipped <= have_sequence && !gap_less_damaged[8] ? gap_less_damaged[7:0] : 8'd0;
                  if (s1_close_ok)
                    state <= CHECK;
                  else
                    state <= HUNT;
                end

                default: begin
                  if (bad || !s1_crc_match) begin
                    state <= HUNT;
                  end else if (drop) begin
                    state    <= IDLE;
                    failures <= '0;
                  end else begin
                    state         <= IDLE;
                    good          <= 1'b1;
                    write_base    <= tag_address;
                    accepted      <= 5'(increment(10'(accepted)));
                    last_sequence <= sequence_number;
                    have_sequence <= 1'b1;
                    damaged       <= '0;
                    failures      <= '0;
                  end
                end
              endcase

          default:
            state <= HUNT;
        endcase
      end

      // damaged frames since the last good one, and four failures in a row ask
      // for a new word alignment
      if (damage_seen)
        damaged <= saturating_increment(damaged);
      if (failed_seen) begin
        failures <= failures + 2'd1;
        realign  <= failures == 2'(FAILURES_MAX - 1);
      end
    end

  // damaged frames for the core, counted as they happen

  // A damaged frame is reported at once rather than in the next good header, so a
  // link that delivers only damaged frames still shows them. Events are at least two
  // link cycles apart and the core takes the difference of this Gray count, so it
  // counts every event unless its clock stops for 255 of them. Every count here acts
  // a cycle after its event, which is long before the next frame can use it.
  logic [7:0] damage_count;
  logic [7:0] damage_next;

  assign damage_next = 8'(increment(10'(damage_count)));

  assign damage_event = failed
                        || (crc_good && drop)
                        || (!aligned && state != HUNT && state != IDLE);

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      damage_seen  <= 1'b0;
      failed_seen  <= 1'b0;
      damage_count <= '0;
      damaged_gray <= '0;
    end else begin
      damage_seen <= damage_event;
      failed_seen <= failed;
      if (damage_seen) begin
        damage_count <= damage_next;
        damaged_gray <= damage_next ^ (damage_next >> 1);
      end
    end

  // buffer writes and commit

  // Every entry is written in the cycle after its word, whether or not the frame
  // turns out good, because nothing reads above the committed frames. The committed
  // count steps four cycles after the CRC word.
  logic [3:0] commit_step;
  logic [4:0] committed;
  logic [4:0] committed_next;

  assign committed_next = 5'(increment(10'(committed)));

  always_ff @(posedge clk_link or posedge reset)
    if (reset) begin
      commit_step    <= '0;
      committed      <= '0;
      committed_gray <= '0;
      buffer_write   <= 1'b0;
      buffer_address <= '0;
      buffer_data    <= '0;
    end else begin
      commit_step  <= {commit_step[2:0], good};
      buffer_write <= 1'b0;

      if (aligned && s1_valid && !s1_idle && !drop)
        case (state)
          TAGS: begin
            buffer_write   <= 1'b1;
            buffer_address <= tag_address;
            buffer_data    <= {4'b0000, s1_word};
          end

          CLOSE: begin
            buffer_write   <= 1'b1;
            buffer_address <= increment(write_base);
            buffer_data    <= close_entry;
          end

          CHECK: begin
            buffer_write   <= 1'b1;
            buffer_address <= write_base;
            buffer_data    <= header_entry;
          end

          default: ;
        endcase

      if (commit_step[3]) begin
        committed      <= committed_next;
        committed_gray <= to_gray(committed_next);
      end
    end

endmodule
