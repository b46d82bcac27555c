// Correlation unit testbench: lane buses from a stimulus file, the common swap as hist_swap presents it, registers and readout
`timescale 1ns / 1ps

module tb_corr;
  import tcspc_pkg::*;

  parameter int NUM_ENGINES = 4;

  localparam int OP_BEAT    = 1;
  localparam int OP_WRITE   = 2;
  localparam int OP_READ    = 3;
  localparam int OP_RESET   = 4;
  localparam int OP_READY   = 5;
  localparam int OP_SWAP    = 6;
  localparam int OP_ABANDON = 7;
  localparam int OP_TOD     = 8;
  localparam int OP_END     = 9;
  localparam int OP_SETTLE  = 10;
  localparam int OP_PUBLISH = 11;

  localparam logic [7:0] READOUT = 8'h1C;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5.556 clk_core = !clk_core;

  lane_beat_t              beat  [4];
  lane_bound_t             bound [4];
  logic [47:0]             swap_index = '0;
  logic                    swap_pending = 1'b0;
  logic                    active_bank = 1'b0;
  logic                    swap_abandon = 1'b0;
  logic [NUM_ENGINES-1:0]  drained;
  logic                    clearing;
  logic                    readout_active;
  logic [47:0]             tod_seconds = '0;
  logic [31:0]             tod_nanoseconds = '0;
  logic [7:0]              tod_flags = '0;
  logic [47:0]             idle_start = '0;
  logic [47:0]             idle_end = '0;
  logic                    idle_deferred = 1'b0;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_write = 1'b0;
  logic                    reg_read = 1'b0;
  logic [31:0]             reg_rdata;
  logic [31:0]             up_data;
  logic                    up_valid;
  logic                    up_last;
  logic                    up_ready = 1'b1;

  initial
    for (int lane = 0; lane < 4; lane++) begin
      beat[lane]  = '0;
      bound[lane] = '0;
    end

  corr_unit #(.NUM_ENGINES(NUM_ENGINES)) unit (
    .clk_core, .rst_core, .beat, .bound,
    .swap_index, .swap_pending, .active_bank, .swap_abandon,
    .drained, .clearing, .readout_active,
    .tod_seconds, .tod_nanoseconds, .tod_flags,
    .idle_start, .idle_end, .idle_deferred,
    .reg_addr, .reg_wdata, .reg_write, .reg_read, .reg_rdata,
    .up_data, .up_valid, .up_last, .up_ready
  );

  longint unsigned cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  int log_file;
  bit started = 1'b0;

  // Common swap as hist_swap drives it. A request samples the lane bounds, the swap
  // index is published three cycles later with the bank flip, and the swap completes
  // once every lane bound that exists has reached the index and every engine has been
  // drained for a cycle. Drained is first looked at nine cycles after the rise, since
  // an engine may take eight to lower it. A request while a readout runs waits for it
  // and is flagged deferred.
  bit          swap_wanted = 1'b0;
  bit          wanted_deferred = 1'b0;
  int          wanted_mask = 0;
  int          publish_in = 0;
  logic [47:0] sampled_index;
  int          readout_mask = 0;
  bit          readout_due = 1'b0;
  longint      rise_cycle = 0;
  longint      readout_written = 0;
  bit          forced = 1'b0;
  bit          bank_deferred = 1'b0;
  logic [47:0] bank_start = '0;
  logic [47:0] next_seconds = 48'h0000_5A00_0000;
  logic [7:0]  next_flags = 8'h01;
  logic [47:0] held_seconds;
  logic [31:0] held_nanoseconds;
  logic [7:0]  held_flags;

  function automatic logic [47:0] largest_bound();
    logic [47:0] top;
    bit any;
    top = '0;
    any = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (bound[lane].valid && (!any || bound[lane].index > top)) begin
        top = bound[lane].index;
        any = 1'b1;
      end
    return any ? top + 48'd1 : '0;
  endfunction

  function automatic bit bounds_reached(logic [47:0] index);
    for (int lane = 0; lane < 4; lane++)
      if (bound[lane].valid && bound[lane].index < index)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core) begin
      swap_pending  <= 1'b0;
      active_bank   <= 1'b0;
      swap_index    <= '0;
      publish_in    <= 0;
      forced        <= 1'b0;
      bank_start    <= '0;
      idle_start    <= '0;
      idle_end      <= '0;
      idle_deferred <= 1'b0;
      readout_due   <= 1'b0;
    end else begin
      if (swap_wanted && !swap_pending && publish_in == 0 && !clearing) begin
        if (readout_active || readout_due || cycle < readout_written + 4) begin
          wanted_deferred <= 1'b1;
        end else begin
          sampled_index <= largest_bound();
          publish_in    <= 3;
          swap_wanted   <= 1'b0;
          bank_deferred <= wanted_deferred;
          wanted_deferred <= 1'b0;
          readout_mask  <= wanted_mask;
        end
      end
      if (publish_in == 1) begin
        swap_index   <= sampled_index;
        swap_pending <= 1'b1;
        active_bank  <= !active_bank;
        rise_cycle   <= cycle;
        held_seconds     <= next_seconds;
        held_nanoseconds <= 32'(cycle * 11);
        held_flags       <= next_flags;
        next_seconds     <= next_seconds + 48'd1;
        readout_due      <= readout_mask != 0;
        $fdisplay(log_file, "S %0d %h %0d %0d", cycle, sampled_index, !active_bank, bank_deferred);
      end
      if (publish_in != 0)
        publish_in <= publish_in - 1;
      if (swap_pending && cycle >= rise_cycle + 9 && &drained &&
          (forced || bounds_reached(swap_index))) begin
        swap_pending    <= 1'b0;
        forced          <= 1'b0;
        idle_start      <= bank_start;
        idle_end        <= swap_index;
        idle_deferred   <= bank_deferred;
        bank_start      <= swap_index;
        tod_seconds     <= held_seconds;
        tod_nanoseconds <= held_nanoseconds;
        tod_flags       <= held_flags;
        $fdisplay(log_file, "C %0d %h %h %0d %h %h %h", cycle, bank_start, swap_index,
                  bank_deferred, held_seconds, held_nanoseconds, held_flags);
      end
      if (swap_abandon)
        forced <= 1'b1;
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
  logic                   read_pending = 1'b0;
  logic [7:0]             read_address;
  logic                   held = 1'b0;
  logic [31:0]            held_data;
  logic                   held_last;
  logic [NUM_ENGINES-1:0] last_drained;
  logic [1:0]             last_unit_state;
  bit                     first = 1'b1;

  always @(posedge clk_core) begin
    if (started) begin
      if (up_valid && up_ready)
        $fdisplay(log_file, "U %0d %h %0d", cycle, up_data, up_last);
      if (held && (!up_valid || up_data !== held_data || up_last !== held_last))
        $fdisplay(log_file, "P %0d", cycle);
      if (read_pending)
        $fdisplay(log_file, "G %0d %h %h", cycle, read_address, reg_rdata);
      if (first || drained !== last_drained)
        $fdisplay(log_file, "D %0d %h", cycle, drained);
      if (first || {readout_active, clearing} !== last_unit_state)
        $fdisplay(log_file, "K %0d %0d %0d", cycle, readout_active, clearing);
      if (swap_abandon)
        $fdisplay(log_file, "A %0d", cycle);
      if (!rst_core && $isunknown({up_valid, drained, clearing, readout_active}))
        $fdisplay(log_file, "X %0d", cycle);
      first <= 1'b0;
    end
    read_pending    <= reg_read;
    read_address    <= reg_addr;
    held            <= up_valid && !up_ready && !rst_core;
    held_data       <= up_data;
    held_last       <= up_last;
    last_drained    <= drained;
    last_unit_state <= {readout_active, clearing};
  end

  // Blocks that an engine retires as overrun depend on timing, so the check takes
  // them from here: the low eleven bits of the block number, at its decision.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : overrun_log
    always @(posedge clk_core)
      if (started && unit.engine[e].engine.lands && unit.engine[e].engine.land_outcome == 3'd4)
        $fdisplay(log_file, "V %0d %0d %0d", cycle, e, unit.engine[e].engine.decide_block);
  end

  // stimulus, every record of one cycle applied at the falling edge before it
  initial begin
    string stim_path, log_path;
    int stim, fields, op, lane;
    longint unsigned when, limit, offset, quiet;
    logic [63:0] a, b, c, d, e, f;
    bit pending, finished;

    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path))
      $fatal(1, "usage: +stim=file +log=file");
    stim = $fopen(stim_path, "r");
    if (stim == 0)
      $fatal(1, "cannot open %s", stim_path);
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "cannot open %s", log_path);
    if (!$value$plusargs("limit=%d", limit))
      limit = 64'd3_000_000;

    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core = 1'b0;
    started = 1'b1;

    offset = 0;
    pending = 1'b0;
    finished = 1'b0;
    while (!finished) begin
      if (!pending) begin
        fields = $fscanf(stim, "%d %d %h %h %h %h %h %h\n", when, op, a, b, c, d, e, f);
        if (fields != 8)
          $fatal(1, "stimulus ends without an end record");
        pending = 1'b1;
      end
      if (cycle > limit)
        $fatal(1, "run beyond the cycle limit at stimulus cycle %0d", when);

      // the readout start due after a publication takes the register port first
      if (readout_due && !reg_write && !reg_read) begin
        reg_addr  = READOUT;
        reg_wdata = 32'(readout_mask << 8) | 32'd1;
        reg_write = 1'b1;
        readout_due = 1'b0;
        readout_written = cycle;
        $fdisplay(log_file, "R %0d %h", cycle, readout_mask);
      end else if (when + offset <= cycle &&
                   !((op == OP_WRITE || op == OP_READ) && (reg_write || reg_read))) begin
        pending = 1'b0;
        case (op)
          OP_BEAT: begin
            lane = int'(a[1:0]);
            beat[lane].valid   = 1'b1;
            beat[lane].marker  = b[0];
            beat[lane].flags   = beat_flags_t'(b[5:1]);
            beat[lane].channel = c[3:0];
            beat[lane].index   = d[47:0];
            beat[lane].phase   = e[15:0];
            // the lane's bound moves with its locked beats, markers included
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
            for (int n = 0; n < 4; n++)
              bound[n] = '0;
            swap_wanted = 1'b0;
            wanted_deferred = 1'b0;
            repeat (int'(a)) @(negedge clk_core);
            rst_core = 1'b0;
            $fdisplay(log_file, "Z %0d", cycle);
          end
          OP_READY: begin
            ready_mode    = int'(a);
            ready_percent = int'(b);
          end
          OP_SWAP: begin
            swap_wanted = 1'b1;
            wanted_mask = int'(a[7:0]);
            $fdisplay(log_file, "Q %0d", cycle);
          end
          OP_ABANDON: begin
            swap_abandon = 1'b1;
          end
          OP_TOD: begin
            next_flags = a[7:0];
          end
          OP_SETTLE: begin
            // wait for the swap and readout to finish, then shift the rest of the stimulus
            quiet = 0;
            while (quiet < 64) begin
              @(negedge clk_core);
              for (int n = 0; n < 4; n++)
                beat[n].valid = 1'b0;
              reg_write = 1'b0;
              reg_read  = 1'b0;
              swap_abandon = 1'b0;
              if (readout_due) begin
                reg_addr  = READOUT;
                reg_wdata = 32'(readout_mask << 8) | 32'd1;
                reg_write = 1'b1;
                readout_due = 1'b0;
                readout_written = cycle;
                $fdisplay(log_file, "R %0d %h", cycle, readout_mask);
              end
              quiet = (swap_wanted || publish_in != 0 || swap_pending || readout_active ||
                       readout_due || up_valid) ? 0 : quiet + 1;
              if (cycle > limit)
                $fatal(1, "swap or readout still busy at the cycle limit");
            end
            offset = cycle - when;
            $fdisplay(log_file, "O %0d %0d %0d", cycle, offset, when);
          end
          OP_PUBLISH: begin
            // wait until the last swap request has been published, then shift the rest
            while (swap_wanted || publish_in != 0) begin
              @(negedge clk_core);
              for (int n = 0; n < 4; n++)
                beat[n].valid = 1'b0;
              reg_write = 1'b0;
              reg_read  = 1'b0;
              swap_abandon = 1'b0;
              if (cycle > limit)
                $fatal(1, "swap request not published at the cycle limit");
            end
            if (cycle > when + offset)
              offset = cycle - when;
            $fdisplay(log_file, "O %0d %0d %0d", cycle, offset, when);
          end
          OP_END: begin
            repeat (24) @(negedge clk_core);
            $fdisplay(log_file, "E %0d", cycle);
            $fclose(log_file);
            finished = 1'b1;
          end
          default: $fatal(1, "unknown stimulus record %0d", op);
        endcase
      end else begin
        @(negedge clk_core);
        for (int n = 0; n < 4; n++)
          beat[n].valid = 1'b0;
        reg_write = 1'b0;
        reg_read  = 1'b0;
        swap_abandon = 1'b0;
      end
    end
    $finish;
  end

endmodule
