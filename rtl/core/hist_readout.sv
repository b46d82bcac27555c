// Readout of the idle histogram bank as frame packets.
//
// A start request reads the idle bank of every channel in its mask, lowest
// channel first, clearing each counter as it is read, and sends one histogram
// frame packet per channel upstream. Every word, header or counter, takes the
// same three-cycle path into an eight-word output FIFO, and a word is only
// issued while the FIFO has room for it and for all words already on the way,
// so a stalled up_ready never loses or repeats a counter.
module hist_readout
  import tcspc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,

  input  logic                  start,
  input  logic [15:0]           channel_mask,

  input  logic                  swap_busy,
  input  logic                  swap_request,
  input  logic                  clearing,
  input  logic                  active_bank,
  input  logic [47:0]           idle_start,
  input  logic [47:0]           idle_end,
  input  logic                  idle_deferred,
  input  logic                  idle_forced,
  input  logic [47:0]           idle_tod_seconds,
  input  logic [31:0]           idle_tod_nanoseconds,
  input  logic [7:0]            idle_tod_flags,
  output logic [3:0]            status_channel,
  input  logic [3:0][31:0]      unlocked_count,
  input  logic [3:0]            saturated,

  output logic [3:0]            read_request,
  output logic [1:0]            read_channel,
  output logic [9:0]            read_bin,
  output logic                  read_clear,
  input  logic [3:0][31:0]      read_data,
  output logic [3:0]            status_clear,

  output logic                  readout_active,
  output logic                  readout_busy,
  output logic [31:0]           frame_sequence,
  output logic [31:0]           ignored_count,

  output logic [31:0]           up_data,
  output logic                  up_valid,
  output logic                  up_last,
  input  logic                  up_ready
);

  localparam int FIFO_DEPTH    = 8;
  localparam int HEADER_WORDS  = 12;
  localparam int FRAME_WORDS   = HEADER_WORDS + HIST_BINS;
  localparam logic [15:0] PAYLOAD_WORDS = 16'(FRAME_WORDS - 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    NEXT,
    READ,
    FLUSH
  } state_t;

  state_t      state;
  logic [15:0] remaining;
  logic [3:0]  channel;
  logic [10:0] word;           // frame word less HEADER_WORDS, which is the bin in counters
  logic        issue;
  logic        last_word;

  // lowest channel left in the mask
  logic [3:0] next_channel;

  always_comb begin
    next_channel = '0;
    for (int c = 15; c >= 0; c--)
      if (remaining[c])
        next_channel = 4'(c);
  end

  // word path: request, wait, capture

  logic        request_valid, wait_valid, capture_valid;
  logic        request_last,  wait_last,  capture_last;
  logic [3:0]  request_word,  wait_word,  capture_word;
  logic [3:0]  reserved;       // words issued and not yet taken from the FIFO

  logic [31:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [2:0]  fifo_write, fifo_read;
  logic [3:0]  fifo_count;
  logic        push, pop;

  assign issue     = state == READ && !reserved[3];
  assign last_word = word == 11'(FRAME_WORDS - HEADER_WORDS - 1);

  // control, where the carry out stops the ignored-start count at 2^32 - 1
  logic [32:0] ignored_next;

  assign ignored_next = {1'b0, ignored_count} + 33'd1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state          <= IDLE;
      remaining      <= '0;
      channel        <= '0;
      frame_sequence <= '0;
      ignored_count  <= '0;
    end else begin
      case (state)
        IDLE:
          if (start && channel_mask != '0) begin
            remaining <= channel_mask;
            state     <= WAIT;
          end
        // A swap request in the same cycle goes first, because hist_swap
        // defers only for a readout that is already active.
        WAIT:
          if (!swap_busy && !swap_request && !clearing)
            state <= NEXT;
        NEXT: begin
          channel <= next_channel;
          state   <= READ;
        end
        READ:
          if (issue && last_word) begin
            frame_sequence     <= frame_sequence + 32'd1;
            remaining[channel] <= 1'b0;
            if (remaining == 16'd1 << channel)
              state <= FLUSH;
            else
              state <= NEXT;
          end
        FLUSH:
          if (!request_valid && !wait_valid && !capture_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

      if (start && state != IDLE && !ignored_next[32])
        ignored_count <= ignored_next[31:0];
    end

  // The word count starts each frame through the flip-flops' own set and reset
  // input, which the reset shares.
  always_ff @(posedge clk_core)
    if (rst_core || state == NEXT)
      word <= 11'(-HEADER_WORDS);
    else if (issue)
      word <= word + 11'd1;

  // The bank stays owned from the first read until the clear of the last
  // counter has been written, which is before its word leaves the path.
  assign readout_active = state == NEXT || state == READ || state == FLUSH;
  assign readout_busy   = state != IDLE;

  // words of a frame

  logic [31:0] header_word;
  logic [1:0]  lane;
  logic [1:0]  local_channel;

  assign lane          = channel[3:2];
  assign local_channel = channel[1:0];

  // The unlocked count and saturation flag of the frame's channel are taken once,
  // for the cycle in which word 2 is issued. The units register them, zero in
  // every lane but the channel's own, so they are taken a cycle after the issue.
  // They stand still during a readout until the status clear that word 7
  // issues, because no swap is pending and so nothing counts in the idle bank.
  logic        count_take;
  logic [31:0] unlocked_selected;
  logic        saturated_selected;

  assign status_channel = channel;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      count_take <= 1'b0;
    else
      count_take <= issue && word == 11'(2 - HEADER_WORDS);

  always_ff @(posedge clk_core)
    if (count_take) begin
      unlocked_selected  <= unlocked_count[0] | unlocked_count[1] | unlocked_count[2] | unlocked_count[3];
      saturated_selected <= |saturated;
    end

  // The header words are formed as they leave the path, from values that stand
  // still for the whole frame. Counter words carry index 15, which forms zero.
  // An AND-OR over kept one-hot selects maps a little smaller than a case.
  logic [11:0][31:0] header_words;
  (* keep *) logic [11:0] header_select;

  assign header_words[0]  = {PKT_HISTOGRAM, 4'd0, channel, PAYLOAD_WORDS};
  assign header_words[1]  = {23'd0, !active_bank, 4'd0, channel};
  assign header_words[2]  = {29'd0, idle_forced, idle_deferred, saturated_selected};
  assign header_words[3]  = idle_start[31:0];
  assign header_words[4]  = {16'd0, idle_start[47:32]};
  assign header_words[5]  = idle_end[31:0];
  assign header_words[6]  = {16'd0, idle_end[47:32]};
  assign header_words[7]  = unlocked_selected;
  assign header_words[8]  = frame_sequence;
  assign header_words[9]  = idle_tod_seconds[31:0];
  assign header_words[10] = {8'd0, idle_tod_flags, idle_tod_seconds[47:32]};
  assign header_words[11] = idle_tod_nanoseconds;

  always_comb begin
    header_word = '0;
    for (int w = 0; w < 12; w++) begin
      header_select[w] = capture_word == 4'(w);
      header_word      = header_word | (header_select[w] ? header_words[w] : '0);
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      request_valid <= 1'b0;
      wait_valid    <= 1'b0;
      capture_valid <= 1'b0;
      read_request  <= '0;
      status_clear  <= '0;
    end else begin
      request_valid <= issue;
      wait_valid    <= request_valid;
      capture_valid <= wait_valid;
      read_request  <= issue && !word[10] ? 4'd1 << lane : '0;
      status_clear  <= issue && word == 11'(7 - HEADER_WORDS) ? 4'd1 << lane : '0;
    end

  always_ff @(posedge clk_core) begin
    request_last <= last_word;
    request_word <= word[10] ? word[3:0] + 4'(HEADER_WORDS) : 4'd15;
    read_channel <= local_channel;
    read_bin     <= word[9:0];

    wait_last    <= request_last;
    wait_word    <= request_word;

    capture_last <= wait_last;
    capture_word <= wait_word;
  end

  assign read_clear = 1'b1;

  // output FIFO, where a unit's read data is zero unless the word is its counter

  assign push = capture_valid;
  assign pop  = up_valid && up_ready;

  always_ff @(posedge clk_core)
    if (push) begin
      fifo_data[fifo_write] <= header_word | read_data[0] | read_data[1] | read_data[2] | read_data[3];
      fifo_last[fifo_write] <= capture_last;
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      reserved   <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(push);
      fifo_read  <= fifo_read + 3'(pop);
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      reserved   <= reserved + 4'(issue) - 4'(pop);
    end

  assign up_valid = fifo_count != '0;
  assign up_data  = fifo_data[fifo_read];
  assign up_last  = fifo_last[fifo_read];

endmodule
