// Phase histograms of one lane: four channels, two banks, 1,024 bins each.
//
// Every locked tag beat adds one to bin phase[15:6] of its channel by a
// read-modify-write that takes a beat per cycle and never stalls. The cell is
// read in both banks before the bank is chosen, and the three counts still in
// flight when the read returns are forwarded, youngest first, so repeated hits
// on one bin count exactly. While a swap is pending the beat's index against
// the swap index chooses the bank, and the idle bank has its own read and
// clear port for the readout.
module phase_hist
  import tcspc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk_core,
  input  logic             rst_core,

  input  lane_beat_t       beat,

  input  logic             active_bank,
  input  logic             swap_pending,
  input  logic [47:0]      swap_index,

  input  logic             read_request,
  input  logic [1:0]       read_channel,
  input  logic [9:0]       read_bin,
  input  logic             read_clear,
  output logic [31:0]      read_data,

  input  logic             status_clear,
  input  logic [3:0]       status_channel,
  output logic [31:0]      unlocked_count,
  output logic             saturated,

  output logic             clearing,
  output logic [31:0]      lost_count
);

  // counter arrays, [bank][channel]

  logic [31:0] ram_read_data [2][4];
  logic [31:0] bank_data [2];

  // clear after reset

  logic [9:0] sweep_bin;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      clearing  <= 1'b1;
      sweep_bin <= '0;
    end else if (clearing) begin
      sweep_bin <= sweep_bin + 10'd1;
      if (&sweep_bin)
        clearing <= 1'b0;
    end

  // take, hold and fetch stages: a cell is {channel, bin}
  localparam logic [1:0] LANE_ID = 2'(LANE);

  logic own;
  logic binned;
  logic unlocked_beat;

  assign own           = beat.valid && !beat.marker && beat.channel[3:2] == LANE_ID;
  assign binned        = own && !beat.flags.unlocked;
  assign unlocked_beat = own && beat.flags.unlocked;

  logic        take_valid, hold_valid, fetch_valid;
  logic [11:0] take_cell, hold_cell, fetch_cell;
  logic [11:0] take_index, hold_index, fetch_index;
  logic [1:0]  index_write;
  logic [35:0] index_read;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      take_valid  <= 1'b0;
      hold_valid  <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      take_valid  <= binned && !clearing;
      hold_valid  <= take_valid;
      fetch_valid <= hold_valid;
    end

  // The hold stage puts the bank decision four cycles after the lane bus, one
  // cycle after hist_swap publishes a swap index from bounds sampled three
  // cycles earlier, so every beat that those bounds may miss sees the swap.
  always_ff @(posedge clk_core) begin
    take_cell   <= {beat.channel[1:0], beat.phase[15:6]};
    take_index  <= beat.index[11:0];
    hold_cell   <= take_cell;
    hold_index  <= take_index;
    fetch_cell  <= hold_cell;
    fetch_index <= hold_index;
  end

  // The upper 36 bits of the beat index wait for the bank decision in an EBR used
  // as a delay line of four entries. They are written on the bus beat and read two
  // cycles later, so the slow EBR output only reaches a register.
  (* syn_ramstyle = "block_ram" *)
  logic [35:0] index_delay [4];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      index_write <= '0;
    else
      index_write <= index_write + 2'd1;

  always_ff @(posedge clk_core) begin
    index_delay[index_write] <= beat.index[47:12];
    index_read               <= index_delay[index_write - 2'd2];
  end

  // decide, count and write stages, and two cycles of write history

  logic        decide_valid, count_valid, write_valid;
  logic [11:0] decide_cell, count_cell, write_cell;
  logic [47:0] decide_index;
  logic        count_bank, write_bank, history_1_bank;
  logic [31:0] write_value, history_1_value, history_2_value;
  logic        write_full;

  // address matches, one stage ahead of the bank decision
  logic        match_count, match_write, match_history;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      decide_valid <= 1'b0;
      count_valid  <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      decide_valid <= fetch_valid;
      count_valid  <= decide_valid;
      write_valid  <= count_valid;
    end

  always_ff @(posedge clk_core) begin
    decide_cell  <= fetch_cell;
    decide_index <= {index_read, fetch_index};
    count_cell   <= decide_cell;
    write_cell   <= count_cell;

    match_count   <= decide_valid && decide_cell == fetch_cell;
    match_write   <= count_valid && count_cell == fetch_cell;
    match_history <= write_valid && write_cell == fetch_cell;
  end

  // bank of the beat and the one source of its old count
  logic        decide_bank;
  logic        hit_count, hit_write, hit_history;
  logic        from_write, from_history_1, from_history_2, from_ram_0, from_ram_1;
  logic [31:0] ram_0, ram_1;

  assign decide_bank = swap_pending && $signed(decide_index - swap_index) < 0
                       ? !active_bank : active_bank;

  assign hit_count   = match_count && count_bank == decide_bank;
  assign hit_write   = match_write && write_bank == decide_bank;
  assign hit_history = match_history && history_1_bank == decide_bank;

  always_ff @(posedge clk_core) begin
    count_bank     <= decide_bank;
    from_write     <= hit_count;
    from_history_1 <= !hit_count && hit_write;
    from_history_2 <= !hit_count && !hit_write && hit_history;
    from_ram_0     <= !hit_count && !hit_write && !hit_history && !decide_bank;
    from_ram_1     <= !hit_count && !hit_write && !hit_history && decide_bank;
    ram_0          <= bank_data[0];
    ram_1          <= bank_data[1];
  end

  // saturating increment
  logic [31:0] old_value;
  logic [32:0] sum;

  assign old_value = ({32{from_write}}     & write_value)
                   | ({32{from_history_1}} & history_1_value)
                   | ({32{from_history_2}} & history_2_value)
                   | ({32{from_ram_0}}     & ram_0)
                   | ({32{from_ram_1}}     & ram_1);
  assign sum = {1'b0, old_value} + 33'd1;

  // A saturated count is set to all ones through the flip-flops' own set input.
  always_ff @(posedge clk_core)
    if (sum[32])
      write_value <= '1;
    else
      write_value <= sum[31:0];

  always_ff @(posedge clk_core) begin
    write_full      <= sum[32];
    write_bank      <= count_bank;
    history_1_value <= write_value;
    history_1_bank  <= write_bank;
    history_2_value <= history_1_value;
  end

  // idle bank port

  logic       idle_bank;
  logic       readout_valid;
  logic [1:0] readout_channel;
  logic [9:0] readout_bin;
  logic       readout_clear;

  assign idle_bank = !active_bank;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      readout_valid <= 1'b0;
      readout_clear <= 1'b0;
    end else begin
      readout_valid <= read_request;
      readout_clear <= read_request && read_clear;
    end

  always_ff @(posedge clk_core) begin
    readout_channel <= read_channel;
    readout_bin     <= read_bin;
  end

  // Zero outside a read, so the readout can OR the four units' data.
  always_ff @(posedge clk_core)
    if (!readout_valid)
      read_data <= '0;
    else
      read_data <= bank_data[idle_bank];

  // Port steering: the sweep, then the readout clear, then the counting
  // write. A readout runs only while no swap is pending, so it never meets a
  // counting write or a used read in the idle bank, and each bank can share
  // one write bin and one read bin between its channels.
  //
  // Every RAM that the cycle's read does not address returns zero from its
  // output reset, so ORing the four channels of a bank selects the one read.
  logic [9:0] clear_bin;

  assign clear_bin = clearing ? sweep_bin : readout_bin;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic        zero;
    logic        clear_bank;
    logic        read_bank;
    logic [9:0]  write_bin;
    logic [9:0]  read_bin_here;
    logic [31:0] write_data;

    assign clear_bank    = readout_clear && idle_bank == 1'(b);
    assign read_bank     = read_request && idle_bank == 1'(b);
    assign zero          = clearing || clear_bank;
    assign write_data    = zero ? '0 : write_value;
    assign write_bin     = zero ? clear_bin : write_cell[9:0];
    assign read_bin_here = read_bank ? read_bin : fetch_cell[9:0];

    for (genvar c = 0; c < 4; c++) begin : channel
      logic clear_here;
      logic count_here;
      logic read_here;

      assign clear_here = clear_bank && readout_channel == 2'(c);
      assign count_here = write_valid && write_bank == 1'(b) && write_cell[11:10] == 2'(c);
      assign read_here  = read_bank ? read_channel == 2'(c) : fetch_cell[11:10] == 2'(c);

      hist_ram ram (
        .clk_core   (clk_core),
        .write      (clearing || clear_here || count_here),
        .write_bin  (write_bin),
        .write_data (write_data),
        .read_zero  (!read_here),
        .read_bin   (read_bin_here),
        .read_data  (ram_read_data[b][c])
      );
    end

    assign bank_data[b] = ram_read_data[b][0] | ram_read_data[b][1]
                        | ram_read_data[b][2] | ram_read_data[b][3];
  end

`ifndef SYNTHESIS
  // the idle bank is never shared between the readout and the counting
  always @(posedge clk_core)
    if (!rst_core && ((readout_valid && swap_pending)
                      || (readout_clear && write_valid && write_bank == idle_bank)))
      $error("phase_hist: readout and counting met in the idle bank");
`endif

  // unlocked beats, saturation and losses

  logic [7:0]  saturation;
  logic [2:0]  unlocked_word;
  logic        unlocked_step;
  logic        lost;

  // Unlocked beats have no index, so they go to the bank that was active
  // before a pending swap, which is closed only when the swap completes. The
  // counter to step is bank * 4 + channel.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      unlocked_step <= 1'b0;
      lost          <= 1'b0;
    end else begin
      unlocked_step <= unlocked_beat;
      lost          <= binned && clearing;
    end

  always_ff @(posedge clk_core)
    unlocked_word <= {swap_pending ? !active_bank : active_bank, beat.channel[1:0]};

  // The eight counters live in LUT RAM behind one incrementer, because a cycle
  // counts at most one unlocked beat, and its carry out stops a count at
  // 2^32 - 1. A clear may meet an increment of another counter, so a clear
  // drops the word's valid bit instead of writing it, and an invalid word
  // reads as zero.
  logic [31:0] unlocked [8];
  logic [7:0]  unlocked_valid;
  logic [31:0] counted;
  logic [32:0] incremented;
  logic        bump;

  assign counted     = unlocked_valid[unlocked_word] ? unlocked[unlocked_word] : '0;
  assign incremented = {1'b0, counted} + 33'd1;
  assign bump        = unlocked_step && !incremented[32];

  always_ff @(posedge clk_core)
    if (bump)
      unlocked[unlocked_word] <= incremented[31:0];

  for (genvar b = 0; b < 2; b++) begin : status
    for (genvar c = 0; c < 4; c++) begin : channel
      localparam int WORD = b * 4 + c;

      logic cleared;

      assign cleared = status_clear && idle_bank == 1'(b) && read_channel == 2'(c);

      // The core reset is taken synchronously here, as in the rebasing lane, so
      // that it and the status clear share the flip-flops' own set/reset input
      // instead of a LUT in front of every bit. The core clock runs for at
      // least 16 cycles of every core reset.
      always_ff @(posedge clk_core)
        if (rst_core || cleared) begin
          saturation[WORD]     <= 1'b0;
          unlocked_valid[WORD] <= 1'b0;
        end else begin
          if (unlocked_step && unlocked_word == 3'(WORD))
            unlocked_valid[WORD] <= 1'b1;
          if (write_valid && write_full && write_bank == 1'(b) && write_cell[11:10] == 2'(c))
            saturation[WORD] <= 1'b1;
        end
    end
  end

  // The frame's channel is read from the idle bank through a second read port
  // of the LUT RAM and registered, zero when the channel is in another lane,
  // so the readout ORs the four units and takes the result a cycle later.
  logic [2:0] status_word;
  logic       status_here;

  assign status_word = {idle_bank, status_channel[1:0]};
  assign status_here = status_channel[3:2] == LANE_ID;

  always_ff @(posedge clk_core) begin
    if (status_here && unlocked_valid[status_word])
      unlocked_count <= unlocked[status_word];
    else
      unlocked_count <= '0;
    saturated <= status_here && saturation[status_word];
  end

  // Beats are lost only during the 1,024 cycles of the sweep after a core
  // reset, which also clears the count, so 11 bits hold it and it never
  // reaches the saturation of the 32-bit register.
  logic [10:0] lost_beats;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      lost_beats <= '0;
    else if (lost)
      lost_beats <= lost_beats + 11'd1;

  assign lost_count = 32'(lost_beats);

endmodule
