// Ring of stream records in the SDRAM, written and read in bursts that stay
// inside one 1 KB chunk (256 words, half a row).
//
// Records wait in the FIFO from the core until a whole chunk's worth is there,
// or until the flush time has passed, and then go out in one write burst. Any
// committed data is read back in one burst per chunk piece and sent to the host
// FIFO as a stream block, once the FIFO has room for all of it. The ring never
// overwrites unread data. When it is full and the FIFO from the core fills up,
// records are dropped and counted, and a loss marker goes ahead of the next
// records written.
module stream_ring
  import tcspc_pkg::*;
#(
  parameter int RING_ADDRESS_W = 23,
  parameter int FLUSH_CYCLES   = 12_500,   // 100 us
  parameter int LEVEL_W        = 10,
  parameter int DROP_LEVEL     = 384
) (
  input  logic               clk_mem,
  input  logic               rst_mem,

  // records from the core
  input  logic [63:0]        record_data,
  input  logic               record_valid,
  input  logic [LEVEL_W-1:0] record_level,
  output logic               record_pop,

  // SDRAM controller
  output logic               request_valid,
  input  logic               request_ready,
  output logic               request_write,
  output logic [22:0]        request_address,
  output logic [8:0]         request_length,
  output logic [31:0]        write_data,
  input  logic               write_advance,
  input  logic [31:0]        read_data,
  input  logic               read_valid,

  // blocks to the host
  output logic [31:0]        block_data,
  output logic               block_valid,
  output logic               block_last,
  input  logic [10:0]        block_space,

  // status
  output logic [31:0]        dropped,
  output logic [23:0]        fill_words,
  output logic [31:0]        blocks,
  output logic               full
);

  localparam int FILL_W = RING_ADDRESS_W + 1;
  localparam logic [FILL_W-1:0] RING_WORDS = FILL_W'(1) << RING_ADDRESS_W;

  // loss markers of source 5 (ring emptied by a mem reset) and 0 (ring full)
  localparam logic [63:0] RESTART_MARKER = {4'd4, 2'b11, 6'd0, 4'd5, 48'd0};
  localparam logic [31:0] LOSS_HIGH      = {4'd4, 2'b11, 6'd0, 4'd0, 16'd0};

  // high word of an index marker: kind 0, flags 3
  localparam logic [5:0] INDEX_TOP = 6'b0000_11;

  function automatic logic is_index_high(input logic [5:0] top);
    return top == INDEX_TOP;
  endfunction

  logic [RING_ADDRESS_W-1:0] write_pointer;
  logic [RING_ADDRESS_W-1:0] read_pointer;
  logic [FILL_W-1:0]         fill;

  assign fill_words = 24'(fill);

  // Pending markers, written ahead of the FIFO records in this order

  logic        restart_pending;
  logic [31:0] lost_count;
  logic        loss_pending;
  logic [57:0] held_index;      // below INDEX_TOP
  logic        held_valid;
  logic [1:0]  extra;

  assign extra = 2'(restart_pending) + 2'(loss_pending) + 2'(held_valid);

  // Write and read wishes, in three register stages: the sizes, the burst, then
  // the decision. The read chunk takes one stage more. They are at most four cycles
  // old when used, which is safe because the
  // controller is busy for at least nine cycles after every accepted burst, and
  // a drop, the only other change of the inputs, needs a full ring and so makes
  // no write wish.

  logic [7:0]        chunk_records;
  logic [7:0]        room_records;
  logic [10:0]       available;
  logic [8:0]        read_chunk;
  logic [8:0]        read_words;
  logic [12:0]       block_margin;
  logic              urgent;
  logic              head_ready;
  logic [11:0]       claimed;       // words owed to the host FIFO, plus 3
  logic              flush_due;
  logic              feeding;
  logic              block_busy;
  logic [7:0]        burst_records;
  logic              write_want;
  logic              read_want;
  logic [7:0]        write_records;
  logic [8:0]        read_length;

  // sizes
  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      chunk_records <= '0;
      room_records  <= '0;
      available     <= '0;
      read_chunk    <= 9'd256;
      read_words    <= '0;
      block_margin  <= -13'sd3;
      urgent        <= 1'b0;
      head_ready    <= 1'b0;
    end else begin
      logic       room_short;
      logic [8:0] room_words;

      // The room is below 256 words only when the fill is above the ring size
      // less 256, and it is then minus the fill in nine bits.
      room_short  = fill[FILL_W-1] || (&fill[FILL_W-2:8] && fill[7:0] != '0);
      room_words  = 9'd0 - 9'(fill);

      chunk_records <= 8'((9'd256 - 9'(write_pointer[7:0])) >> 1);
      room_records  <= room_short ? 8'(room_words >> 1) : 8'd128;
      available     <= 11'(record_level) + 11'(extra);
      read_chunk    <= 9'd256 - 9'(read_pointer[7:0]);
      read_words    <= fill[FILL_W-1:9] == '0 && fill[8:0] < read_chunk ? fill[8:0] : read_chunk;
      block_margin  <= 13'(block_space) - 13'(claimed);
      urgent        <= record_level >= LEVEL_W'(DROP_LEVEL);
      head_ready    <= record_valid;
    end

  // burst size, where the compares with the available count take its low byte
  // once its top bits are known
  logic available_high;

  assign available_high = available[10:8] != '0;

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem)
      burst_records <= '0;
    else if (room_records < chunk_records && (available_high || room_records <= available[7:0]))
      burst_records <= room_records;
    else if (!available_high && available[7:0] < chunk_records)
      burst_records <= available[7:0];
    else
      burst_records <= chunk_records;

  // decision, where the three spare words in the claim stand for the header and
  // index copy that a read may add, and only the sign of the margin is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] read_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_margin = block_margin - 13'(read_words);

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      write_want    <= 1'b0;
      read_want     <= 1'b0;
      write_records <= '0;
      read_length   <= '0;
    end else begin
      write_want    <= burst_records != '0 && !feeding
                    && (burst_records == chunk_records || flush_due || urgent)
                    && (head_ready || 11'(burst_records) <= 11'(extra));
      read_want     <= read_words != '0 && !block_busy && !read_margin[12];
      write_records <= burst_records;
      read_length   <= read_words;
    end

  logic write_accept;
  logic read_accept;

  assign request_valid   = request_ready && (write_want || read_want);
  assign request_write   = write_want;
  assign request_address = 23'(write_want ? write_pointer : read_pointer);
  assign request_length  = write_want ? {write_records, 1'b0} : read_length;
  assign write_accept    = request_valid && write_want;
  assign read_accept     = request_valid && !write_want;

`ifndef SYNTHESIS
  // a read taken from wishes made before the last burst moved the pointers
  always @(posedge clk_mem)
    if (!rst_mem && read_accept
        && (9'(read_pointer[7:0]) + read_length > 9'd256 || FILL_W'(read_length) > fill))
      $error("stream_ring: read of %0d words at %0d with %0d words filled", read_length,
             read_pointer, fill);
`endif

  // Pointers and fill. A write adds its length to the fill and a read adds
  // minus its length, through one adder.

  logic [FILL_W-1:0] fill_step;
  logic [FILL_W-1:0] fill_next;

  assign fill_step = write_want ? FILL_W'({write_records, 1'b0}) : ~FILL_W'(read_length);
  assign fill_next = fill + fill_step + FILL_W'(!write_want);

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      full          <= 1'b0;
    end else if (request_valid) begin
      if (write_want)
        write_pointer <= write_pointer + RING_ADDRESS_W'({write_records, 1'b0});
      else
        read_pointer <= read_pointer + RING_ADDRESS_W'(read_length);
      fill <= fill_next;
      full <= write_want && fill_next == RING_WORDS;
    end

  // The flush timer takes the reset through the flip-flops' own reset input,
  // which its clear shares.
  logic [13:0] flush_count;

  assign flush_due = flush_count == 14'(FLUSH_CYCLES - 1);

  always_ff @(posedge clk_mem)
    if (rst_mem || write_accept || (record_level == '0 && extra == '0))
      flush_count <= '0;
    else if (!flush_due)
      flush_count <= flush_count + 1'b1;

  // Write feed: one record per two words, taken from the first pending source

  logic        drop;
  logic        take;
  logic        load_first;
  logic [63:0] next_record;
  logic [31:0] low_word;
  logic        high_half;
  logic [7:0]  records_left;

  assign drop = full && urgent && record_valid && !feeding;

  // The first record is loaded a cycle after the accept, which keeps the FIFO
  // pop off the controller's ready path. WRITE follows ACTIVE three cycles later.
  assign take = load_first || (write_advance && !high_half && records_left != '0);

  // A core reset empties the FIFO even in the middle of a burst, whose length
  // is already committed, so the rest of the burst is filled with records that
  // are all ones (marker kind 15).
  always_comb
    if (restart_pending)   next_record = RESTART_MARKER;
    else if (loss_pending) next_record = {LOSS_HIGH, lost_count};
    else if (held_valid)   next_record = {INDEX_TOP, held_index};
    else if (record_valid) next_record = record_data;
    else                   next_record = '1;

  // The low half has no reset, so that the zeros of a restart marker go to the
  // flip-flops' own reset input. Every take loads it before it is sent.
  always_ff @(posedge clk_mem)
    if (take)
      low_word <= next_record[31:0];

  assign record_pop = drop || (take && !restart_pending && !loss_pending && !held_valid && record_valid);

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      feeding      <= 1'b0;
      load_first   <= 1'b0;
      high_half    <= 1'b0;
      records_left <= '0;
      write_data   <= '0;
    end else begin
      if (take) begin
        write_data <= next_record[63:32];
        high_half  <= 1'b1;
      end else if (write_advance && high_half) begin
        write_data <= low_word;
        high_half  <= 1'b0;
      end

      load_first <= write_accept;

      if (write_accept) begin
        feeding      <= 1'b1;
        records_left <= write_records;
      end else if (take) begin
        records_left <= records_left - 1'b1;
      end else if (write_advance && !high_half) begin
        feeding <= 1'b0;
      end
    end

  // Markers and drops. A dropped index marker is kept and written after the
  // loss marker, so the reader still knows the index high bits. The counts stop
  // at 2^32 - 1 on the carry out of their increment.
  logic [32:0] lost_next;
  logic [32:0] dropped_next;

  assign lost_next    = {1'b0, lost_count} + 33'd1;
  assign dropped_next = {1'b0, dropped} + 33'd1;

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      restart_pending <= 1'b1;
      loss_pending    <= 1'b0;
      held_valid      <= 1'b0;
      held_index      <= '0;
      dropped         <= '0;
    end else begin
      if (take && restart_pending)
        restart_pending <= 1'b0;
      else if (take && loss_pending)
        loss_pending <= 1'b0;
      else if (take && held_valid)
        held_valid <= 1'b0;

      if (drop) begin
        loss_pending <= 1'b1;
        if (!dropped_next[32])
          dropped <= dropped_next[31:0];
        if (is_index_high(record_data[63:58])) begin
          held_index <= record_data[57:0];
          held_valid <= 1'b1;
        end
      end
    end

  // The loss count shares the flip-flops' own reset input between the reset and
  // the clear as its marker is taken.
  always_ff @(posedge clk_mem)
    if (rst_mem)
      lost_count <= '0;
    else if (drop && !lost_next[32])
      lost_count <= lost_next[31:0];
    else if (take && !restart_pending && loss_pending)
      lost_count <= '0;

  // Read side: header, copy of the last index marker, then the burst. The copy
  // goes out straight from last_index, because the burst's first word comes at
  // least six cycles after the accept and the previous burst has ended. Bursts
  // have an even length, so an index marker that starts in a burst also ends
  // in it, and its high half can be written a word ahead of its low half.

  logic [57:0] last_index;      // below INDEX_TOP
  logic        last_index_valid;
  logic [1:0]  lead_words;
  logic [8:0]  words_left;
  logic        index_low;
  logic        read_odd;

  // An accepted read claims its block length and the header, less a word that
  // leaves in the same cycle.
  logic [9:0]  block_length;
  logic [11:0] claim_step;

  assign block_length = 10'(read_length) + (last_index_valid ? 10'd2 : 10'd0);
  assign claim_step   = read_accept ? 12'(block_length) : {12{block_valid}};

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      block_valid      <= 1'b0;
      block_last       <= 1'b0;
      block_data       <= '0;
      block_busy       <= 1'b0;
      blocks           <= '0;
      lead_words       <= '0;
      words_left       <= '0;
      claimed          <= 12'd3;
      last_index       <= '0;
      last_index_valid <= 1'b0;
      index_low        <= 1'b0;
      read_odd         <= 1'b0;
    end else begin
      block_valid <= 1'b0;
      block_last  <= 1'b0;

      if (read_accept) begin
        block_data  <= {PKT_STREAM, blocks[7:0], 16'(block_length)};
        block_valid <= 1'b1;
        block_busy  <= 1'b1;
        blocks      <= blocks + 1'b1;
        lead_words  <= last_index_valid ? 2'd2 : 2'd0;
        words_left  <= read_length;
        read_odd    <= 1'b0;
      end else if (lead_words != '0) begin
        block_data  <= lead_words[1] ? {INDEX_TOP, last_index[57:32]} : last_index[31:0];
        block_valid <= 1'b1;
        lead_words  <= lead_words - 1'b1;
      end else if (read_valid) begin
        block_data  <= read_data;
        block_valid <= 1'b1;
        block_last  <= words_left == 9'd1;
        words_left  <= words_left - 1'b1;
        if (words_left == 9'd1)
          block_busy <= 1'b0;
      end

      if (read_accept || block_valid)
        claimed <= claimed + claim_step + 12'(read_accept && !block_valid);

      if (read_valid) begin
        read_odd <= !read_odd;
        if (!read_odd) begin
          index_low <= is_index_high(read_data[31:26]);
          if (is_index_high(read_data[31:26]))
            last_index[57:32] <= read_data[25:0];
        end else if (index_low) begin
          last_index[31:0] <= read_data;
          last_index_valid <= 1'b1;
        end
      end
    end

endmodule
