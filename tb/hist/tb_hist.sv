// Phase histogram testbench: four units, the common swap, the readout and the registers
`timescale 1ns / 1ps

module tb_hist;
  import tcspc_pkg::*;

  localparam int OP_BEAT    = 1;
  localparam int OP_WRITE   = 2;
  localparam int OP_READ    = 3;
  localparam int OP_RESET   = 4;
  localparam int OP_READY   = 5;
  localparam int OP_PRELOAD = 6;
  localparam int OP_LOCK    = 7;
  localparam int OP_DRAINED = 8;
  localparam int OP_END     = 9;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5.556 clk_core = !clk_core;

  // design, wired as in the core
  lane_beat_t  [3:0]      beat = '0;
  lane_bound_t [3:0]      bound = '0;
  logic                   active_bank;
  logic                   swap_pending;
  logic                   split_pending;
  logic                   swap_abandon;
  logic [47:0]            swap_index;
  logic                   loop_locked = 1'b1;
  logic [7:0]             drained = '1;
  logic [47:0]            tod_seconds;
  logic [31:0]            tod_nanoseconds;
  logic [7:0]             tod_flags;
  logic [3:0]             read_request;
  logic [1:0]             read_channel;
  logic [9:0]             read_bin;
  logic                   read_clear;
  logic [3:0][31:0]       read_data;
  logic [3:0]             status_clear;
  logic [3:0]             status_channel;
  logic [3:0][31:0]       unlocked_count;
  logic [3:0]             saturated;
  logic [3:0]             clearing;
  logic [3:0][31:0]       lost_count;
  logic                   swap_request;
  logic                   readout_start;
  logic [15:0]            readout_mask;
  logic                   readout_active;
  logic                   readout_busy;
  logic                   swap_busy;
  logic                   swap_deferred;
  logic [47:0]            idle_start;
  logic [47:0]            idle_end;
  logic                   idle_deferred;
  logic                   idle_forced;
  logic [47:0]            idle_tod_seconds;
  logic [31:0]            idle_tod_nanoseconds;
  logic [7:0]             idle_tod_flags;
  logic [31:0]            forced_count;
  logic [31:0]            swap_count;
  logic [31:0]            deferred_count;
  logic [31:0]            swap_ignored;
  logic [31:0]            readout_ignored;
  logic [31:0]            frame_sequence;
  logic [31:0]            up_data;
  logic                   up_valid;
  logic                   up_last;
  logic                   up_ready = 1'b1;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_write = 1'b0;
  logic                   reg_read = 1'b0;
  logic [31:0]            reg_rdata;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    phase_hist #(.LANE(lane)) histogram (
      .clk_core, .rst_core,
      .beat           (beat[lane]),
      .active_bank,
      .swap_pending   (split_pending),
      .swap_index,
      .read_request   (read_request[lane]),
      .read_channel, .read_bin, .read_clear,
      .read_data      (read_data[lane]),
      .status_clear   (status_clear[lane]),
      .status_channel,
      .unlocked_count (unlocked_count[lane]),
      .saturated      (saturated[lane]),
      .clearing       (clearing[lane]),
      .lost_count     (lost_count[lane])
    );
  end

  hist_swap swap (
    .clk_core, .rst_core,
    .lane_bound     (bound),
    .loop_locked, .drained, .tod_seconds, .tod_nanoseconds, .tod_flags,
    .swap_request, .readout_active,
    .clearing       (|clearing),
    .swap_index, .swap_pending, .split_pending, .swap_abandon, .active_bank, .swap_busy,
    .swap_deferred, .idle_start, .idle_end, .idle_deferred, .idle_forced, .idle_tod_seconds,
    .idle_tod_nanoseconds, .idle_tod_flags, .swap_count, .deferred_count,
    .ignored_count  (swap_ignored),
    .forced_count
  );

  hist_readout readout (
    .clk_core, .rst_core,
    .start          (readout_start),
    .channel_mask   (readout_mask),
    .swap_busy, .swap_request,
    .clearing       (|clearing),
    .active_bank, .idle_start, .idle_end, .idle_deferred, .idle_forced, .idle_tod_seconds,
    .idle_tod_nanoseconds, .idle_tod_flags, .status_channel, .unlocked_count, .saturated,
    .read_request, .read_channel, .read_bin, .read_clear, .read_data, .status_clear,
    .readout_active, .readout_busy, .frame_sequence,
    .ignored_count  (readout_ignored),
    .up_data, .up_valid, .up_last, .up_ready
  );

  hist_regs registers (
    .clk_core, .rst_core, .reg_addr, .reg_wdata, .reg_write, .reg_read, .reg_rdata,
    .swap_request, .readout_start, .readout_mask, .swap_busy, .swap_deferred, .readout_busy,
    .active_bank,
    .clearing       (|clearing),
    .idle_forced, .swap_index, .swap_count, .deferred_count, .swap_ignored, .readout_ignored,
    .frame_sequence, .lost_count, .forced_count
  );

  longint unsigned cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // time of day as a function of the cycle, so a frame header tells when it was taken
  assign tod_seconds     = 48'h5A5A_0000_0000 + 48'(cycle);
  assign tod_nanoseconds = 32'(cycle) * 32'd11;
  assign tod_flags       = 8'(cycle) ^ 8'hC3;

  // Counters near saturation are loaded into the counter arrays directly, because
  // counting to 2**32 takes 48 s of core time. This is the bench's only reference
  // below the units' ports.
  logic        preload = 1'b0;
  int          preload_lane;
  int          preload_bank;
  int          preload_channel;
  logic [9:0]  preload_bin;
  logic [31:0] preload_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_preload_lane
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar c = 0; c < 4; c++) begin : g_channel
        always @(posedge preload)
          if (preload_lane == lane && preload_bank == b && preload_channel == c) begin
            g_lane[lane].histogram.bank[b].channel[c].ram.counters[preload_bin] = preload_value;
            $fdisplay(log_file, "Q %0d %0d %0d %0d %0d %h", cycle, lane, b, c, preload_bin,
                      g_lane[lane].histogram.bank[b].channel[c].ram.counters[preload_bin]);
          end
      end
    end
  end

  // back-pressure
  int ready_mode = 1;
  int ready_percent = 100;
  always @(negedge clk_core)
    case (ready_mode)
      0: up_ready <= 1'b0;
      1: up_ready <= 1'b1;
      default: up_ready <= $urandom_range(99) < ready_percent;
    endcase

  // log
  int log_file;
  bit started = 1'b0;
  logic        read_pending = 1'b0;
  logic [7:0]  read_address;
  logic        held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [3:0]  last_swap_state;
  logic [47:0] last_swap_index;
  logic [2:0]  last_readout_state;
  logic        last_clearing;
  bit          first = 1'b1;

  always @(posedge clk_core) begin
    if (started) begin
      if (up_valid && up_ready)
        $fdisplay(log_file, "U %0d %h %0d", cycle, up_data, up_last);
      if (held && (!up_valid || up_data !== held_data || up_last !== held_last))
        $fdisplay(log_file, "P %0d", cycle);
      if (read_pending)
        $fdisplay(log_file, "G %0d %h %h", cycle, read_address, reg_rdata);
      if (first || {swap_pending, active_bank, swap_deferred, split_pending} !== last_swap_state
          || swap_index !== last_swap_index)
        $fdisplay(log_file, "W %0d %0d %0d %0d %h %0d", cycle, swap_pending, active_bank,
                  swap_deferred, swap_index, split_pending);
      if (swap_abandon)
        $fdisplay(log_file, "A %0d", cycle);
      if (first || {readout_active, readout_busy, swap_busy} !== last_readout_state)
        $fdisplay(log_file, "K %0d %0d %0d %0d", cycle, readout_active, readout_busy, swap_busy);
      if (first || |clearing !== last_clearing)
        $fdisplay(log_file, "L %0d %0d", cycle, |clearing);
      if (!rst_core && $isunknown({up_valid, swap_pending, active_bank, readout_active,
                                   clearing}))
        $fdisplay(log_file, "X %0d", cycle);
      first <= 1'b0;
    end
    read_pending       <= reg_read;
    read_address       <= reg_addr;
    held               <= up_valid && !up_ready && !rst_core;
    held_data          <= up_data;
    held_last          <= up_last;
    last_swap_state    <= {swap_pending, active_bank, swap_deferred, split_pending};
    last_swap_index    <= swap_index;
    last_readout_state <= {readout_active, readout_busy, swap_busy};
    last_clearing      <= |clearing;
  end

  // stimulus, every record of one cycle applied at the falling edge before it
  initial begin
    string stim_path, log_path;
    int stim, fields, op, lane;
    longint unsigned when, limit;
    logic [63:0] a, b, c, d, e, f;
    bit pending;

    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path))
      $fatal(1, "usage: +stim=file +log=file");
    stim = $fopen(stim_path, "r");
    if (stim == 0)
      $fatal(1, "cannot open %s", stim_path);
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "cannot open %s", log_path);
    limit = 64'd3_000_000;

    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core = 1'b0;
    started = 1'b1;

    pending = 1'b0;
    forever begin
      if (!pending) begin
        fields = $fscanf(stim, "%d %d %h %h %h %h %h %h\n", when, op, a, b, c, d, e, f);
        if (fields != 8)
          $fatal(1, "stimulus ends without an end record");
        if (when > limit)
          $fatal(1, "stimulus beyond the cycle limit");
        pending = 1'b1;
      end

      if (when <= cycle) begin
        pending = 1'b0;
        case (op)
          OP_BEAT: begin
            lane = int'(a[1:0]);
            beat[lane].valid     = 1'b1;
            beat[lane].marker    = b[0];
            beat[lane].flags     = beat_flags_t'(b[5:1]);
            beat[lane].channel   = c[3:0];
            beat[lane].index     = d[47:0];
            beat[lane].phase     = e[15:0];
            // the lane's bound moves with its locked beats
            if (!b[5])
              bound[lane] = '{valid: 1'b1, index: d[47:0], phase: e[15:0]};
          end
          OP_WRITE, OP_READ: begin
            reg_addr  = a[7:0];
            reg_wdata = b[31:0];
            reg_write = op == OP_WRITE;
            reg_read  = op == OP_READ;
          end
          OP_RESET: begin
            rst_core = 1'b1;
            bound = '0;
            repeat (int'(a)) @(negedge clk_core);
            rst_core = 1'b0;
            $fdisplay(log_file, "Z %0d", cycle);
          end
          OP_LOCK: loop_locked = a[0];
          OP_DRAINED: drained = a[7:0];
          OP_READY: begin
            ready_mode    = int'(a);
            ready_percent = int'(b);
          end
          OP_PRELOAD: begin
            preload_lane    = int'(a);
            preload_bank    = int'(b);
            preload_channel = int'(c);
            preload_bin     = d[9:0];
            preload_value   = e[31:0];
            preload         = 1'b1;
            #0.1 preload    = 1'b0;
          end
          OP_END: begin
            repeat (24) @(negedge clk_core);
            $fdisplay(log_file, "E %0d", cycle);
            $fclose(log_file);
            $finish;
          end
          default: $fatal(1, "unknown stimulus record %0d", op);
        endcase
      end else begin
        @(negedge clk_core);
        for (int n = 0; n < 4; n++)
          beat[n].valid = 1'b0;
        reg_write = 1'b0;
        reg_read  = 1'b0;
      end
    end
  end

endmodule
