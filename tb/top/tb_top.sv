// Top-level testbench: the whole tagger on its pins against the reference model
//
// Four board models send the case's link words, the bridge model carries the setup,
// the swaps, the histogram and correlation frames and the stream, the SDRAM model holds
// the stream ring, the flash and boot models sit on the configuration pins, and the
// monitors dump what the checker compares. The case file also names the events that
// only the testbench makes: cable pulls, host stalls, mem resets, reference gaps and
// PPS edges. The resets scenario resets every clock domain alone in mid-traffic and
// marks each reset in the dumps.
`timescale 1ns / 1ps

module tb_top;

  import tcspc_pkg::*;

  // options

  string mode;
  string scenario;
  string case_file;
  string case_name;
  string case_dir;
  string dump_dir;
  string work_dir;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "short";
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "clean";
    if (!$value$plusargs("case=%s", case_file))
      case_file = mode == "full" ? "tests/cases/long.json" : "tests/cases/short.json";
    case_name = mode == "full" ? "long" : "short";
    if (!$value$plusargs("work=%s", work_dir))
      work_dir = {"build/tb/top/", case_name};
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {work_dir, "/case"};
    if (!$value$plusargs("dump_dir=%s", dump_dir))
      dump_dir = {work_dir, "/", scenario};
  end

  // design and models

  logic            osc_clk = 1'b0;
  logic            ref_10mhz = 1'b0;
  logic            ref_pps = 1'b0;
  wire  [3:0]      link_clk;
  wire  [3:0][3:0] link_data;
  wire  [3:0]      link_ref;
  wire  [3:0]      link_ctrl;
  wire  [3:0]      led;
  wire             programn_n;
  wire             sdram_clk;
  wire  [11:0]     sdram_addr;
  wire  [1:0]      sdram_ba;
  wire             sdram_ras_n;
  wire             sdram_cas_n;
  wire             sdram_we_n;
  wire  [31:0]     sdram_dq;
  wire             bridge_clk;
  wire  [31:0]     bridge_data;
  wire  [3:0]      bridge_be;
  wire             bridge_rxf_n;
  wire             bridge_txe_n;
  wire             bridge_rd_n;
  wire             bridge_wr_n;
  wire             bridge_oe_n;
  wire             flash_cs_n;
  wire  [3:0]      flash_io;

  // The board pulls PROGRAMN, WP# (IO2) and HOLD# (IO3) up, and the design only ever
  // pulls PROGRAMN low.
  pullup (programn_n);
  pullup (flash_io[2]);
  pullup (flash_io[3]);

  // 25 MHz board oscillator and a 10 MHz reference 20 ppm fast, which can be switched off
  bit ref_10mhz_on = 1'b1;

  always #20 osc_clk = !osc_clk;
  always #(49.999) ref_10mhz = ref_10mhz_on && !ref_10mhz;

  tcspc_top dut (.*);

  logic       check_bridge = 1'b0;
  logic       host_in_reset;

  for (genvar link = 0; link < 4; link++) begin : g_board
    board_model #(
      .LINK      (link),
      .DELAY_NS  (2.6 + 0.4 * link),
      .WANDER_NS (0.5 + 0.3 * link),
      .WANDER_US (17.0 + 11.0 * link)
    ) board (
      .link_ref  (link_ref[link]),
      .link_ctrl (link_ctrl[link]),
      .link_clk  (link_clk[link]),
      .link_data (link_data[link])
    );
  end

  // The bridge runs 35 ppm slow against its nominal 100 MHz.
  bridge_model #(
    .PERIOD_NS (10.00035)
  ) bridge (
    .bridge_clk    (bridge_clk),
    .bridge_data   (bridge_data),
    .bridge_be     (bridge_be),
    .bridge_rxf_n  (bridge_rxf_n),
    .bridge_txe_n  (bridge_txe_n),
    .bridge_rd_n   (bridge_rd_n),
    .bridge_wr_n   (bridge_wr_n),
    .bridge_oe_n   (bridge_oe_n),
    .check_enable  (check_bridge),
    .host_in_reset (host_in_reset)
  );

  // The SDRAM checks every timing rule and stops the run at the first broken one. The
  // round trip of 4.55 ns is that of the page Stream buffer. Its contention check needs
  // the design's DQ enable, which the netlist does not name.
  logic sdram_drive;

  sdram_model #(
    .BOARD_DELAY_NS (4.55)
  ) sdram (
    .sdram_clk        (sdram_clk),
    .addr             (sdram_addr),
    .ba               (sdram_ba),
    .ras_n            (sdram_ras_n),
    .cas_n            (sdram_cas_n),
    .we_n             (sdram_we_n),
    .dq               (sdram_dq),
    .controller_drive (sdram_drive)
  );

  // Configuration flash and dual boot. The boot model takes the flash pins while it
  // configures, at power-up and after PROGRAMN, and the design has them otherwise. MCLK
  // reaches the flash through USRMCLK, which has no port, and an untimed 5 ns.
  localparam int FLASH_BUSY_DIVIDER = 20_000;

  logic        flash_power_good = 1'b0;
  wire         mclk_pin;
  logic        boot_configuring;
  logic        boot_configured;
  logic        boot_sck;
  logic        boot_cs_n;
  logic        boot_si;
  logic        flash_so;
  logic        flash_so_enable;
  logic [23:0] boot_image_address;
  logic [31:0] boot_image_version;
  logic [23:0] boot_next;
  int          boot_loads;
  int          boot_failed_loads;

  flash_model #(
    .BUSY_DIVIDER (FLASH_BUSY_DIVIDER)
  ) flash (
    .power_good (flash_power_good),
    .sck        (boot_configuring ? boot_sck : mclk_pin),
    .cs_n       (boot_configuring ? boot_cs_n : flash_cs_n),
    .si         (boot_configuring ? boot_si : flash_io[0]),
    .so         (flash_so),
    .so_enable  (flash_so_enable),
    .wp_n       (boot_configuring ? 1'b1 : flash_io[2]),
    .hold_n     (boot_configuring ? 1'b1 : flash_io[3])
  );

  assign flash_io[1] = flash_so_enable && !boot_configuring ? flash_so : 1'bz;

  initial
    #1 flash_power_good = 1'b1;

  boot_model boot (
    .power_good      (flash_power_good),
    .programn_n      (programn_n),
    .follow_programn (1'b1),
    .configuring     (boot_configuring),
    .configured      (boot_configured),
    .image_address   (boot_image_address),
    .image_version   (boot_image_version),
    .next_boot       (boot_next),
    .loads           (boot_loads),
    .failed_loads    (boot_failed_loads),
    .sck             (boot_sck),
    .cs_n            (boot_cs_n),
    .si              (boot_si),
    .so              (flash_so)
  );

`ifndef TB_NETLIST
  assign host_in_reset = dut.rst_host;
  assign sdram_drive   = !dut.sdram_io.g_dq[0].release_bit;
  assign #(5.0) mclk_pin = dut.flash_io_pins.mclk_out.MCLK;

  tb_monitors monitors (
    .clk_core (dut.clk_core),
    .rst_core (dut.rst_core)
  );
`else
  assign host_in_reset = 1'b0;
  assign sdram_drive   = 1'b0;
  assign mclk_pin      = 1'b0;
`endif

  // failures

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("ERROR at %t: %s", $realtime, what);
  endtask

  // case settings

  typedef struct packed {
    int     a, b;
    int     low_a, high_a, low_b, high_b;
    int     planes_a, planes_b, stride;
  } engine_t;

  typedef struct packed {
    longint at_ns, length_ns;
    int     link;
    int     step_ps;
  } event_t;

  int      words;
  int      decimation;
  int      sync_select;
  longint  holdover_wait;
  longint  latency_bound;
  longint  latency_bound_write = -1;
  bit      lane_at_reset = 1'b0;
  longint  alpha_shift;
  longint  beta_shift;
  longint  lock_count;
  longint  lock_threshold;
  longint  jump_threshold;
  longint  continuity_window;
  int      channel_delay [16];
  longint  swap_ns [$];
  engine_t engines [$];
  logic [15:0] stream_mask = '0;
  logic [31:0] stream_gate [16];
  logic [15:0] readout_mask = 16'hFFFF;
  logic [7:0]  engine_mask = 8'hFF;
  event_t  cable_pulls [$];
  event_t  host_stalls [$];
  event_t  reference_gaps [$];
  event_t  silences [$];
  longint  mem_resets [$];
  longint  core_resets [$];
  longint  engine_enable_ns [8] = '{default: 0};
  longint  pps_ns [$];
  bit      stream_drops = 1'b0;
  bit      flash_run = 1'b0;
  bit      dpll_counters = 1'b0;

  task automatic read_setup(input string path);
    int     file;
    string  line;
    string  name;
    longint values [10];
    event_t happening;
    engine_t engine;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    words = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", name) != 1)
        continue;
      if (name == "channel_delay" || name == "stream_gate" || name == "engine_enable") begin
        if ($sscanf(line, "%s %d %d", name, values[0], values[1]) != 3)
          $fatal(1, "%s: bad line %s", path, line);
        if (name == "channel_delay")
          channel_delay[values[0]] = int'(values[1]);
        else if (name == "stream_gate")
          stream_gate[values[0]] = 32'(values[1]);
        else
          engine_enable_ns[values[0]] = values[1];
        continue;
      end
      if (name == "engine") begin
        if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", name, values[0], values[1], values[2],
                    values[3], values[4], values[5], values[6], values[7], values[8], values[9]) != 11)
          $fatal(1, "%s: bad line %s", path, line);
        engine.a        = int'(values[1]);
        engine.b        = int'(values[2]);
        engine.low_a    = int'(values[3]);
        engine.high_a   = int'(values[4]);
        engine.low_b    = int'(values[5]);
        engine.high_b   = int'(values[6]);
        engine.planes_a = int'(values[7]);
        engine.planes_b = int'(values[8]);
        engine.stride   = int'(values[9]);
        engines.push_back(engine);
        continue;
      end
      if (name == "cable_pull") begin
        if ($sscanf(line, "%s %d %d %d %d", name, values[0], values[1], values[2], values[3]) != 5)
          $fatal(1, "%s: bad line %s", path, line);
        happening.at_ns     = values[1];
        happening.length_ns = values[2];
        happening.link      = int'(values[0]);
        happening.step_ps   = int'(values[3]);
        cable_pulls.push_back(happening);
        continue;
      end
      if (name == "silence") begin
        if ($sscanf(line, "%s %d %d %d", name, values[0], values[1], values[2]) != 4)
          $fatal(1, "%s: bad line %s", path, line);
        happening.at_ns     = values[1];
        happening.length_ns = values[2];
        happening.link      = int'(values[0]);
        happening.step_ps   = 0;
        silences.push_back(happening);
        continue;
      end
      if (name == "host_stall" || name == "ref_10mhz_off") begin
        if ($sscanf(line, "%s %d %d", name, values[0], values[1]) != 3)
          $fatal(1, "%s: bad line %s", path, line);
        happening.at_ns     = values[0];
        happening.length_ns = values[1];
        happening.link      = 0;
        happening.step_ps   = 0;
        if (name == "host_stall")
          host_stalls.push_back(happening);
        else
          reference_gaps.push_back(happening);
        continue;
      end
      if ($sscanf(line, "%s %d", name, values[0]) != 2)
        $fatal(1, "%s: bad line %s", path, line);
      if (name == "words")                       words = int'(values[0]);
      else if (name == "decimation")             decimation = int'(values[0]);
      else if (name == "sync_select")            sync_select = int'(values[0]);
      else if (name == "holdover_wait")          holdover_wait = values[0];
      else if (name == "latency_bound")          latency_bound = values[0];
      else if (name == "latency_bound_write")    latency_bound_write = values[0];
      else if (name == "lane_at_reset")          lane_at_reset = values[0] != 0;
      else if (name == "swap_ns")                swap_ns.push_back(values[0]);
      else if (name == "dpll_alpha_shift")       alpha_shift = values[0];
      else if (name == "dpll_beta_shift")        beta_shift = values[0];
      else if (name == "dpll_lock_count")        lock_count = values[0];
      else if (name == "dpll_lock_threshold")    lock_threshold = values[0];
      else if (name == "dpll_jump_threshold")    jump_threshold = values[0];
      else if (name == "dpll_continuity_window") continuity_window = values[0];
      else if (name == "stream_mask")            stream_mask = 16'(values[0]);
      else if (name == "readout_mask")           readout_mask = 16'(values[0]);
      else if (name == "engine_mask")            engine_mask = 8'(values[0]);
      else if (name == "mem_reset")              mem_resets.push_back(values[0]);
      else if (name == "core_reset")             core_resets.push_back(values[0]);
      else if (name == "pps")                    pps_ns.push_back(values[0]);
      else if (name == "stream_drops")           stream_drops = values[0] != 0;
      else if (name == "flash")                  flash_run = values[0] != 0;
      else if (name == "dpll_counters")          dpll_counters = values[0] != 0;
      else
        $fatal(1, "%s: unknown setting %s", path, name);
    end
    $fclose(file);
    if (words <= 0)
      $fatal(1, "%s gives no word count", path);
    if (latency_bound_write < 0)
      latency_bound_write = latency_bound;
  endtask

  // board time

  function automatic longint board_ns();
    return g_board[0].board.started ? g_board[0].board.coarse * 8 : -1;
  endfunction

  function automatic real board_time();
    return g_board[0].board.started ? $realtime - g_board[0].board.start_time : -1.0;
  endfunction

  task automatic wait_board_ns(input longint target);
    while (board_ns() < target)
      #(1000);
  endtask

  // register access

  // One command at a time, so that the swap and readout processes can share the bus.
  bit bus_owned = 0;

  task automatic access(input logic write, input logic [31:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] result, output logic timed_out);
    logic [7:0]  tag;
    logic [31:0] echoed;

    while (bus_owned)
      #(100);
    bus_owned = 1;
    bridge.command(write ? CMD_WRITE : CMD_READ, address, data, tag);
    bridge.response(tag, 500_000, error, echoed, result, timed_out);
    bus_owned = 0;
    if (!timed_out && echoed !== address)
      fail($sformatf("response for %04x carries address %04x", address, echoed));
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic error, timed_out;
    logic [31:0] result;
    access(1'b1, address, data, error, result, timed_out);
    if (timed_out)
      $fatal(1, "time-out on the write of %04x", address);
    if (error)
      fail($sformatf("write of %08x to %04x ended in an error", data, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    logic error, timed_out;
    access(1'b0, address, 32'd0, error, data, timed_out);
    if (timed_out)
      $fatal(1, "time-out on the read of %04x", address);
    if (error)
      fail($sformatf("read of %04x ended in an error", address));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  task automatic reg_program(input logic [31:0] address, input logic [31:0] data);
    reg_write(address, data);
    reg_expect(address, data);
  endtask

  // Pipelined accesses: every command is queued on the bridge before the first response
  // is awaited, so the design runs them back to back. Each entry of the command queue
  // is {write, address, data} and each result {error, data}. The queues are shared, so
  // the caller holds the bus from filling the commands to reading the results.
  typedef logic [64:0] command_t;
  typedef logic [32:0] result_t;

  command_t   burst_commands [$];
  result_t    burst_results [$];
  logic [7:0] burst_tags [$];

  task automatic bus_take();
    while (bus_owned)
      #(100);
    bus_owned = 1;
    burst_commands.delete();
    burst_results.delete();
    burst_tags.delete();
  endtask

  task automatic bus_give();
    bus_owned = 0;
  endtask

  task automatic run_burst();
    command_t    command;
    logic [7:0]  tag;
    logic        error, timed_out;
    logic [31:0] echoed, data;

    for (int k = 0; k < burst_commands.size(); k++) begin
      command = burst_commands[k];
      bridge.command(command[64] ? CMD_WRITE : CMD_READ, command[63:32], command[31:0], tag);
      burst_tags.push_back(tag);
    end
    for (int k = 0; k < burst_tags.size(); k++) begin
      command = burst_commands[k];
      bridge.response(burst_tags[k], 500_000, error, echoed, data, timed_out);
      if (timed_out)
        $fatal(1, "time-out on command %0d of a burst of %0d", k, burst_tags.size());
      if (echoed !== command[63:32])
        fail($sformatf("response for %04x carries address %04x", command[63:32], echoed));
      burst_results.push_back({error, data});
    end
  endtask

  function automatic command_t write_command(input logic [31:0] address, input logic [31:0] data);
    return {1'b1, address, data};
  endfunction

  function automatic command_t read_command(input logic [31:0] address);
    return {1'b0, address, 32'd0};
  endfunction

  // The setup writes and the value and mask of their read-back. A setting that the
  // case leaves at its reset value is not written, and only read back.
  command_t    setup_writes [$];
  logic [31:0] setup_values [$];
  logic [31:0] setup_masks [$];
  logic [31:0] kept_addresses [$];
  logic [31:0] kept_values [$];

  function automatic void setup_add(input logic [31:0] address, input logic [31:0] data,
                                    input logic [31:0] value, input logic [31:0] mask);
    setup_writes.push_back(write_command(address, data));
    setup_values.push_back(value);
    setup_masks.push_back(mask);
  endfunction

  task automatic check_setup_writes(input int first);
    result_t result;
    for (int k = 0; k < setup_writes.size(); k++) begin
      result = burst_results[first + k];
      if (result[32])
        fail($sformatf("setup write %0d ended in an error", k));
    end
  endtask

  task automatic read_back_setup();
    command_t write;
    result_t  result;

    bus_take();
    for (int k = 0; k < setup_writes.size(); k++) begin
      write = setup_writes[k];
      burst_commands.push_back(read_command(write[63:32]));
    end
    for (int k = 0; k < kept_addresses.size(); k++)
      burst_commands.push_back(read_command(kept_addresses[k]));
    run_burst();
    for (int k = 0; k < setup_writes.size(); k++) begin
      write  = setup_writes[k];
      result = burst_results[k];
      if (result[32] || ((result[31:0] ^ setup_values[k]) & setup_masks[k]) != 0)
        fail($sformatf("register %04x reads %08x (error %b) after a write of %08x, expected %08x",
                       write[63:32], result[31:0], result[32], write[31:0], setup_values[k]));
    end
    for (int k = 0; k < kept_addresses.size(); k++) begin
      result = burst_results[setup_writes.size() + k];
      if (result[32] || result[31:0] !== kept_values[k])
        fail($sformatf("register %04x reads %08x (error %b) at its reset value, the case gives %08x",
                       kept_addresses[k], result[31:0], result[32], kept_values[k]));
    end
    bus_give();
  endtask

  // register map

  localparam logic [31:0] GLOBAL_ID         = 32'h0000;
  localparam logic [31:0] GLOBAL_VERSION    = 32'h0004;
  localparam logic [31:0] GLOBAL_SCRATCH    = 32'h0008;
  localparam logic [31:0] GLOBAL_RESET_CTRL = 32'h000C;
  localparam logic [31:0] GLOBAL_STATUS     = 32'h0010;

  localparam logic [31:0] LINK_BASE         = 32'h0100;
  localparam logic [31:0] DELAY_BASE        = 32'h0200;
  localparam logic [31:0] DPLL_BASE         = 32'h0300;
  localparam logic [31:0] LANE_BASE         = 32'h0400;
  localparam logic [31:0] HIST_BASE         = 32'h0500;
  localparam logic [31:0] CORR_BASE         = 32'h0600;
  localparam logic [31:0] STREAM_BASE       = 32'h0700;
  localparam logic [31:0] TIME_BASE         = 32'h0800;
  localparam logic [31:0] FLASH_BASE        = 32'h0900;
  localparam logic [31:0] UNMAPPED          = 32'h0A00;

  localparam logic [31:0] DPLL_CONTROL        = DPLL_BASE + 32'h00;
  localparam logic [31:0] DPLL_DECIMATION     = DPLL_BASE + 32'h04;
  localparam logic [31:0] DPLL_GAIN           = DPLL_BASE + 32'h08;
  localparam logic [31:0] DPLL_LOCK_COUNT     = DPLL_BASE + 32'h0C;
  localparam logic [31:0] DPLL_LOCK_THRESHOLD = DPLL_BASE + 32'h10;
  localparam logic [31:0] DPLL_JUMP_THRESHOLD = DPLL_BASE + 32'h14;
  localparam logic [31:0] DPLL_CONTINUITY     = DPLL_BASE + 32'h18;
  localparam logic [31:0] DPLL_STATUS         = DPLL_BASE + 32'h1C;
  localparam logic [31:0] DPLL_PERIOD_LOW     = DPLL_BASE + 32'h20;
  localparam logic [31:0] DPLL_PERIOD_HIGH    = DPLL_BASE + 32'h24;
  localparam logic [31:0] DPLL_LOCKS          = DPLL_BASE + 32'h2C;

  localparam logic [31:0] HIST_CONTROL    = HIST_BASE + 32'h00;
  localparam logic [31:0] HIST_STATUS     = HIST_BASE + 32'h04;
  localparam logic [31:0] HIST_SWAP_LOW   = HIST_BASE + 32'h08;
  localparam logic [31:0] HIST_SWAP_HIGH  = HIST_BASE + 32'h0C;
  localparam logic [31:0] HIST_SWAPS      = HIST_BASE + 32'h10;
  localparam logic [31:0] HIST_DEFERRED   = HIST_BASE + 32'h14;
  localparam logic [31:0] HIST_FORCED     = HIST_BASE + 32'h34;

  localparam logic [31:0] CORR_READOUT     = CORR_BASE + 32'h1C;
  localparam logic [31:0] CORR_UNIT_STATUS = CORR_BASE + 32'h3C;

  localparam logic [31:0] STREAM_CONTROL      = STREAM_BASE + 32'h00;
  localparam logic [31:0] STREAM_CHANNEL_MASK = STREAM_BASE + 32'h04;
  localparam logic [31:0] STREAM_STATUS       = STREAM_BASE + 32'h08;
  localparam logic [31:0] STREAM_RECORDS      = STREAM_BASE + 32'h0C;
  localparam logic [31:0] STREAM_GATE_DROPPED = STREAM_BASE + 32'h10;
  localparam logic [31:0] STREAM_RING_DROPPED = STREAM_BASE + 32'h14;
  localparam logic [31:0] STREAM_RING_FILL    = STREAM_BASE + 32'h18;
  localparam logic [31:0] STREAM_BLOCKS       = STREAM_BASE + 32'h1C;
  localparam logic [31:0] STREAM_GATE         = STREAM_BASE + 32'h40;

  localparam logic [31:0] TIME_STATUS      = TIME_BASE + 32'h04;
  localparam logic [31:0] TIME_INCREMENT_LOW  = TIME_BASE + 32'h10;
  localparam logic [31:0] TIME_INCREMENT_HIGH = TIME_BASE + 32'h14;
  localparam logic [31:0] TIME_BAD_PPS     = TIME_BASE + 32'h2C;
  localparam logic [31:0] TIME_LOW         = TIME_BASE + 32'h30;
  localparam logic [31:0] TIME_HIGH        = TIME_BASE + 32'h34;
  localparam logic [31:0] TIME_NANOSECONDS = TIME_BASE + 32'h38;

  localparam logic [31:0] FLASH_COMMAND     = FLASH_BASE + 32'h00;
  localparam logic [31:0] FLASH_STATUS      = FLASH_BASE + 32'h04;
  localparam logic [31:0] FLASH_ADDRESS     = FLASH_BASE + 32'h08;
  localparam logic [31:0] FLASH_REFUSED     = FLASH_BASE + 32'h24;
  localparam logic [31:0] FLASH_PRIMARY_END = FLASH_BASE + 32'h28;
  localparam logic [31:0] FLASH_RECONFIGURE = FLASH_BASE + 32'h2C;

  localparam logic [31:0] ID_VALUE      = 32'h5443_5350;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  function automatic logic [31:0] engine_register(input int engine, input int offset);
    return CORR_BASE + 32'h20 * engine + 32'(offset);
  endfunction

  // control outputs

  // The reduction shows X or Z of any bit. Icarus 13 misjudges $isunknown of a long
  // concatenation, so it is not used here.
`ifndef TB_NETLIST
  always @(posedge dut.clk_mem)
    if (!dut.rst_por && ^{led, programn_n, link_ref, link_ctrl, sdram_clk, sdram_addr, sdram_ba,
                          sdram_ras_n, sdram_cas_n, sdram_we_n, bridge_rd_n, bridge_wr_n,
                          bridge_oe_n, flash_cs_n} === 1'bx)
      fail($sformatf("control output unknown after the power-on reset: led %b programn_n %b link_ref %b link_ctrl %b sdram %b %b %b %b%b%b bridge %b%b%b flash_cs_n %b",
                     led, programn_n, link_ref, link_ctrl, sdram_clk, sdram_addr, sdram_ba,
                     sdram_ras_n, sdram_cas_n, sdram_we_n, bridge_rd_n, bridge_wr_n, bridge_oe_n,
                     flash_cs_n));
`endif

  // First control frames after the power-on reset, sampled as a board samples them. The
  // pin holds one level through the reset, and a whole frame must start within 64 bits
  // after it, with D = 0 and no sync enable, then a frame every 64 bits. Frames after the
  // first may carry the core's reset settings instead: D = 64 with the sync on channel 0
  // of board 0. The netlist has no reset to start from, so there the samples start at
  // time 0 and the bits before the first frame are not judged.
  localparam logic [15:0] PREAMBLE     = 16'hB4E2;
  localparam int          FIRST_FRAMES = 4;
  localparam int          LEAD_MAX     = 4096;

  function automatic logic [7:0] crc8(input logic [39:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int b = 39; b >= 0; b--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[b]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic [63:0] control_frame(input logic [15:0] d, input logic [1:0] channel,
                                                input logic sync_enable);
    logic [39:0] payload;
    payload = {d, 4'd0, channel, sync_enable, 1'b0, 16'd0};
    return {PREAMBLE, payload, crc8(payload)};
  endfunction

  for (genvar link = 0; link < 4; link++) begin : g_first_frames
    bit samples [LEAD_MAX + 64 * FIRST_FRAMES];

    initial begin
      int          count, start, lead_limit, wrong;
      logic [15:0] window;
      logic [63:0] frame, empty, reset_settings, expected;
      bit          settings_seen, judge_lead;

      lead_limit = LEAD_MAX;
      judge_lead = 1'b0;
`ifndef TB_NETLIST
      lead_limit = 64;
      judge_lead = 1'b1;
      wait (dut.rst_por === 1'b1);
      wait (dut.rst_por === 1'b0);
`endif
      count  = 0;
      start  = -1;
      window = '0;
      while (start < 0 ? count < lead_limit + 16 : count < start + 64 * FIRST_FRAMES) begin
        @(negedge link_ref[link]);
        if (link_ctrl[link] !== 1'b0 && link_ctrl[link] !== 1'b1) begin
          if (count > 0)
            fail($sformatf("board %0d: control bit %0d after the power-on reset is %b", link,
                           count, link_ctrl[link]));
          continue;
        end
        samples[count] = link_ctrl[link];
        window = {window[14:0], link_ctrl[link]};
        count++;
        if (start < 0 && count >= 16 && window == PREAMBLE)
          start = count - 16;
      end

      if (start < 0) begin
        fail($sformatf("board %0d: no control frame starts within %0d bits of the power-on reset",
                       link, lead_limit));
      end else begin
        wrong = 0;
        for (int k = 1; k < start; k++)
          if (samples[k] != samples[0] && judge_lead)
            wrong++;
        if (wrong > 0)
          fail($sformatf("board %0d: %0d of the %0d bits before the first control frame leave the held level",
                         link, wrong, start));
        empty          = control_frame(16'd0, 2'd0, 1'b0);
        reset_settings = control_frame(16'd64, 2'd0, link == 0);
        settings_seen  = 1'b0;
        wrong          = 0;
        for (int k = 0; k < FIRST_FRAMES; k++) begin
          for (int b = 0; b < 64; b++)
            frame[63 - b] = samples[start + 64 * k + b];
          expected = k > 0 && (settings_seen || frame == reset_settings) ? reset_settings : empty;
          settings_seen = expected == reset_settings;
          if (frame != expected) begin
            wrong++;
            if (wrong <= 2)
              fail($sformatf("board %0d: control frame %0d after the power-on reset reads %016x, expected %016x",
                             link, k, frame, expected));
          end
        end
        if (wrong == 0)
          $display("%t: board %0d: the control stream starts %0d bits after the power-on reset with %0d whole frames",
                   $realtime, link, start, FIRST_FRAMES);
      end
    end
  end

  // Flash pins. Chip select may only fall while the testbench has a flash operation
  // running, and PROGRAMN must stay high, since no run asks for a reconfiguration.
  bit flash_watch = 1'b0;
  bit flash_operation = 1'b0;
  int flash_selects = 0;
  logic flash_cs_before = 1'b1;
  logic programn_before = 1'b1;

  always @(posedge bridge_clk)
    if (flash_watch) begin
      if (flash_cs_n === 1'b0 && flash_cs_before === 1'b1) begin
        flash_selects++;
        if (!flash_operation)
          fail("flash chip select falls without an accepted flash operation");
      end
      if (flash_cs_n !== 1'b0 && flash_cs_n !== 1'b1)
        fail($sformatf("flash chip select is %b", flash_cs_n));
      if (programn_n !== 1'b1 && programn_before === 1'b1)
        fail($sformatf("PROGRAMN is %b although no reconfiguration was asked for", programn_n));
`ifndef TB_NETLIST
      if (flash_cs_n === 1'b1 && mclk_pin !== 1'b0)
        fail("MCLK moves while the flash is not selected");
`endif
      flash_cs_before = flash_cs_n;
      programn_before = programn_n;
    end

  // steps

  task automatic basic_registers();
    logic error, timed_out;
    logic [31:0] data;

    reg_expect(GLOBAL_ID, ID_VALUE);
    reg_expect(GLOBAL_VERSION, VERSION_VALUE);
    reg_program(GLOBAL_SCRATCH, 32'hA5C3_0F96);
    reg_program(GLOBAL_SCRATCH, 32'h5A3C_F069);

    access(1'b0, UNMAPPED, 32'd0, error, data, timed_out);
    if (timed_out || !error)
      fail("a read of an unmapped block was not answered with an error");
    access(1'b1, UNMAPPED + 32'h10, 32'd1, error, data, timed_out);
    if (timed_out || !error)
      fail("a write to an unmapped block was not answered with an error");
  endtask

  // The golden image and the jump table are out of reach, and so is anything but the
  // key on RECONFIGURE. Each refused write counts once and sends nothing to the flash.
  task automatic flash_refusals();
    logic [31:0] status, refused_before, refused_after;

    reg_expect(FLASH_PRIMARY_END, 32'h0020_0000);
    reg_read(FLASH_REFUSED, refused_before);
    reg_write(FLASH_ADDRESS, 32'h0020_0000);
    reg_write(FLASH_COMMAND, 32'd5);
    reg_write(FLASH_ADDRESS, 32'h00FF_0000);
    reg_write(FLASH_COMMAND, 32'd4);
    reg_write(FLASH_COMMAND, 32'd7);
    reg_write(FLASH_RECONFIGURE, 32'h424F_4F55);
    reg_read(FLASH_STATUS, status);
    reg_read(FLASH_REFUSED, refused_after);
    if (status[3:0] != 4'b0010 || refused_after != refused_before + 4)
      fail($sformatf("flash: STATUS %08x and REFUSED %0d to %0d after four refused writes", status,
                     refused_before, refused_after));
  endtask

  // Flash operations through the pins and the flash model: identification, a page
  // programmed and read back, its CRC, and the sector erased again. The boot model's
  // load at power-up found an erased flash, so the device stayed unconfigured, and the
  // golden region and the jump table must stay erased.
  localparam logic [31:0] FLASH_LENGTH         = FLASH_BASE + 32'h0C;
  localparam logic [31:0] FLASH_BUFFER_INDEX   = FLASH_BASE + 32'h10;
  localparam logic [31:0] FLASH_BUFFER_DATA    = FLASH_BASE + 32'h14;
  localparam logic [31:0] FLASH_IDENTIFICATION = FLASH_BASE + 32'h18;
  localparam logic [31:0] FLASH_CRC            = FLASH_BASE + 32'h20;
  localparam logic [23:0] FLASH_TEST_PAGE      = 24'h01_0100;

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (bytes[k]) begin
      crc ^= 32'(bytes[k]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic flash_operation_run(input logic [2:0] code, input string what);
    logic [31:0] status;
    int polls;
    flash_operation = 1'b1;
    reg_write(FLASH_COMMAND, 32'(code));
    polls = 0;
    do begin
      #(1000);
      reg_read(FLASH_STATUS, status);
      polls++;
      if (polls > 2000)
        $fatal(1, "flash %s still busy", what);
    end while (status[0]);
    flash_operation = 1'b0;
    if (status[3:0] != 4'b0000)
      fail($sformatf("flash %s ended with STATUS %08x", what, status));
  endtask

  task automatic flash_transactions();
    logic [31:0] value, crc;
    logic [7:0]  page [$];
    logic [7:0]  erased [$];

    wait (!boot_configuring && (stream_running || stream_mask == 0));
    if (boot_loads != 0 || boot_failed_loads != 1 || boot_configured)
      fail($sformatf("boot from an erased flash: %0d loads, %0d failed, configured %b", boot_loads,
                     boot_failed_loads, boot_configured));

    flash_operation_run(3'd1, "READ_ID");
    reg_expect(FLASH_IDENTIFICATION, 32'h00EF_4018);

    for (int k = 0; k < 256; k++) begin
      page.push_back(8'((k * 37 + 11) ^ (k >> 3)));
      erased.push_back(8'hFF);
    end
    bus_take();
    burst_commands.push_back(write_command(FLASH_BUFFER_INDEX, 32'd0));
    for (int w = 0; w < 64; w++)
      burst_commands.push_back(write_command(FLASH_BUFFER_DATA,
                                             {page[4*w+3], page[4*w+2], page[4*w+1], page[4*w]}));
    burst_commands.push_back(write_command(FLASH_ADDRESS, 32'(FLASH_TEST_PAGE)));
    burst_commands.push_back(write_command(FLASH_LENGTH, 32'd256));
    run_burst();
    foreach (burst_results[k])
      if (burst_results[k][32])
        fail($sformatf("flash buffer write %0d ended in an error", k));
    bus_give();
    flash_operation_run(3'd4, "PROGRAM");
    flash_operation_run(3'd6, "CRC");
    reg_read(FLASH_CRC, crc);
    if (crc != crc32(page))
      fail($sformatf("flash CRC of the programmed page %08x, expected %08x", crc, crc32(page)));

    reg_write(FLASH_BUFFER_INDEX, 32'd0);
    for (int w = 0; w < 16; w++)
      reg_write(FLASH_BUFFER_DATA, 32'd0);
    flash_operation_run(3'd3, "READ");
    bus_take();
    burst_commands.push_back(write_command(FLASH_BUFFER_INDEX, 32'd0));
    for (int w = 0; w < 64; w++)
      burst_commands.push_back(read_command(FLASH_BUFFER_DATA));
    run_burst();
    for (int w = 0; w < 64; w++)
      if (burst_results[w + 1] !== {1'b0, page[4*w+3], page[4*w+2], page[4*w+1], page[4*w]})
        fail($sformatf("flash page word %0d reads back %08x", w, burst_results[w + 1][31:0]));
    bus_give();

    flash_operation_run(3'd5, "ERASE");
    flash_operation_run(3'd6, "CRC");
    reg_read(FLASH_CRC, crc);
    if (crc != crc32(erased))
      fail($sformatf("flash CRC of the erased page %08x, expected %08x", crc, crc32(erased)));
    if (flash.stored(32'h20_0000, 32'h100_0000) != 0 || flash.stored(0, 32'h20_0000) != 0)
      fail("the flash holds data after the erase, or in the golden region");
    $display("%t: flash: identification, program, read, CRC and erase through the pins, %0d selects",
             $realtime, flash_selects);
  endtask

  // The loop is programmed with enable clear, so that the DECIMATION write restarts it
  // without the eight settling syncs, and it then acts as a new loop of the reference.
  // LATENCY_BOUND stores at most its limit, so a larger write reads back as the bound
  // that the lanes hold.
  task automatic setup_commands();
    logic [31:0] gain;
    setup_writes.delete();
    setup_values.delete();
    setup_masks.delete();
    kept_addresses.delete();
    kept_values.delete();
    setup_add(DPLL_CONTROL, {24'd0, 4'(sync_select), 4'b0000}, {24'd0, 4'(sync_select), 4'b0000},
              32'h0000_00F0);
    for (int channel = 0; channel < 16; channel++)
      setup_add(DELAY_BASE + 4 * channel, channel_delay[channel], channel_delay[channel], '1);
    for (int lane = 0; lane < 4; lane++)
      if (lane_at_reset) begin
        kept_addresses.push_back(LANE_BASE + 32'h40 * lane + 32'h00);
        kept_values.push_back(32'(holdover_wait));
        kept_addresses.push_back(LANE_BASE + 32'h40 * lane + 32'h04);
        kept_values.push_back(32'(latency_bound));
      end else begin
        setup_add(LANE_BASE + 32'h40 * lane + 32'h00, holdover_wait, holdover_wait, '1);
        setup_add(LANE_BASE + 32'h40 * lane + 32'h04, latency_bound_write, latency_bound, '1);
      end
    gain = {20'd0, 4'(beta_shift), 4'd0, 4'(alpha_shift)};
    setup_add(DPLL_DECIMATION, decimation, decimation, '1);
    setup_add(DPLL_GAIN, gain, gain, '1);
    setup_add(DPLL_LOCK_COUNT, lock_count, lock_count, '1);
    setup_add(DPLL_LOCK_THRESHOLD, lock_threshold, lock_threshold, '1);
    setup_add(DPLL_JUMP_THRESHOLD, jump_threshold, jump_threshold, '1);
    setup_add(DPLL_CONTINUITY, continuity_window, continuity_window, '1);
    setup_add(DPLL_CONTROL, {24'd0, 4'(sync_select), 4'b0001}, {24'd0, 4'(sync_select), 4'b0001},
              32'h0000_00F1);
  endtask

  task automatic program_setup();
    setup_commands();
    bus_take();
    for (int k = 0; k < setup_writes.size(); k++)
      burst_commands.push_back(setup_writes[k]);
    run_burst();
    check_setup_writes(0);
    bus_give();
    read_back_setup();
  endtask

  // Every board must have had an unbroken reference, control frames in step and exactly
  // one zero command, whatever was reset.
  task automatic check_reference();
    for (int link = 0; link < 4; link++) begin
      real    period_min, period_max;
      int     steps, zeros;
      case (link)
        0: begin period_min = g_board[0].board.ref_period_min; period_max = g_board[0].board.ref_period_max;
                 steps = g_board[0].board.step_errors; zeros = g_board[0].board.zero_commands; end
        1: begin period_min = g_board[1].board.ref_period_min; period_max = g_board[1].board.ref_period_max;
                 steps = g_board[1].board.step_errors; zeros = g_board[1].board.zero_commands; end
        2: begin period_min = g_board[2].board.ref_period_min; period_max = g_board[2].board.ref_period_max;
                 steps = g_board[2].board.step_errors; zeros = g_board[2].board.zero_commands; end
        default: begin period_min = g_board[3].board.ref_period_min; period_max = g_board[3].board.ref_period_max;
                 steps = g_board[3].board.step_errors; zeros = g_board[3].board.zero_commands; end
      endcase
      if (period_min < 7.999 || period_max > 8.001 || steps != 0 || zeros != 1)
        fail($sformatf("board %0d: reference period %.3f to %.3f ns, %0d control frames out of step, %0d zero commands",
                       link, period_min, period_max, steps, zeros));
    end
  endtask

  // mirror time less board time in ticks, modulo the 32-bit wrap
  function automatic longint mirror_offset();
    longint offset;
`ifndef TB_NETLIST
    offset = (longint'(dut.mirror_time) - (board_ns() / 8) * 8192) & 64'hFFFF_FFFF;
    if (offset >= (longint'(1) << 31))
      offset -= longint'(1) << 32;
`else
    offset = 0;
`endif
    return offset;
  endfunction

  // The mirror must read board time to within the few counts of its crossing.
  task automatic check_mirror();
`ifndef TB_NETLIST
    longint offset;
    offset = mirror_offset();
    $display("%t: mirror time %0d ns from board time", $realtime, offset / 1024);
    if (offset > 8 * 8192 || offset < -8 * 8192)
      fail($sformatf("the mirror is %0d ticks from board time", offset));
`endif
  endtask

  // The board that carries the sync must see D and its sync channel on its control pair.
  task automatic check_boards();
    for (int link = 0; link < 4; link++) begin
      int frames;
      frames = link == 0 ? g_board[0].board.frames : link == 1 ? g_board[1].board.frames
             : link == 2 ? g_board[2].board.frames : g_board[3].board.frames;
      if (frames == 0)
        fail($sformatf("board %0d decoded no control frame", link));
    end
    if (g_board[0].board.decimation != decimation || g_board[1].board.decimation != decimation
        || g_board[2].board.decimation != decimation || g_board[3].board.decimation != decimation)
      fail($sformatf("boards got decimations %0d %0d %0d %0d, expected %0d",
                     g_board[0].board.decimation, g_board[1].board.decimation,
                     g_board[2].board.decimation, g_board[3].board.decimation, decimation));
    if ({g_board[3].board.sync_here, g_board[2].board.sync_here, g_board[1].board.sync_here,
         g_board[0].board.sync_here} != 4'b0001 << (sync_select / 4))
      fail("the sync board flag is on the wrong link");
    if ({g_board[3].board.sync_channel, g_board[2].board.sync_channel, g_board[1].board.sync_channel,
         g_board[0].board.sync_channel} != 8'(sync_select % 4) << (2 * (sync_select / 4)))
      fail("the boards were given the wrong sync channel");
  endtask

  // time of day

  // The references as the testbench drives them. Time of day runs from the end of the
  // core reset at 100/9 ns a cycle, since no one-second gate ends and no PPS edge is
  // good within a run. It shows holdover throughout, PPS lost until the first edge and
  // 10 MHz lost from 1 us after the reference stops until it runs again.
  realtime core_release_time = 0.0;
  realtime first_pps_time = -1.0;
  realtime reference_stops [$];
  realtime reference_starts [$];

  // flags expected at a time, and whether bit 2 is too close to an edge to be judged
  task automatic tod_expected(input realtime when, output logic [7:0] flags, output bit edgy);
    flags = 8'h02;
    edgy  = 1'b0;
    if (first_pps_time < core_release_time || when < first_pps_time + 50.0)
      flags[3] = 1'b1;
    for (int k = 0; k < reference_stops.size(); k++) begin
      realtime back;
      back = k < reference_starts.size() ? reference_starts[k] : 1.0e12;
      if (when > reference_stops[k] + 1000.0 && when < back)
        flags[2] = 1'b1;
      if ((when > reference_stops[k] + 700.0 && when < reference_stops[k] + 1300.0)
          || (when > back - 100.0 && when < back + 300.0))
        edgy = 1'b1;
    end
  endtask

  // The time of day of a frame is the one that stood when its swap was published.
  task automatic check_time_of_day(input string what, input int number, input logic [47:0] seconds,
                                   input logic [31:0] nanoseconds, input logic [7:0] flags);
`ifndef TB_NETLIST
    realtime    published;
    real        expected;
    logic [7:0] want;
    bit         edgy;

    published = monitors.published_at[number];
    expected  = published - core_release_time;
    tod_expected(published, want, edgy);
    if (edgy)
      want[2] = flags[2];
    if (seconds != 0 || real'(nanoseconds) < expected - 100.0 || real'(nanoseconds) > expected + 100.0
        || flags != want)
      fail($sformatf("%s: time of day %0d s %0d ns flags %02x, expected 0 s %.0f ns flags %02x",
                     what, seconds, nanoseconds, flags, expected, want));
`endif
  endtask

  // PPS edges: the first one after the core reset clears PPS lost and is never good,
  // and one that comes too early counts in BAD_PPS.
  task automatic pps_edges();
    logic [31:0] status, bad_before, bad_after;
    for (int k = 0; k < pps_ns.size(); k++) begin
      wait_board_ns(pps_ns[k]);
      reg_read(TIME_BAD_PPS, bad_before);
      ref_pps = 1'b1;
      if (first_pps_time < core_release_time)
        first_pps_time = $realtime;
      #(10_000);
      ref_pps = 1'b0;
      reg_read(TIME_STATUS, status);
      reg_read(TIME_BAD_PPS, bad_after);
      $display("%t: PPS edge %0d, time of day STATUS %08x, BAD_PPS %0d to %0d", $realtime, k, status,
               bad_before, bad_after);
      if (status[3] || status[10:8] != 0)
        fail($sformatf("time of day STATUS %08x after a PPS edge", status));
      if (bad_after != bad_before + (k > 0))
        fail($sformatf("BAD_PPS went from %0d to %0d at PPS edge %0d", bad_before, bad_after, k));
    end
  endtask

  // Reference gaps: the 10 MHz stops, time of day flags it and runs on, and the flag
  // clears when the reference comes back, without a reset.
  task automatic reference_gap(input event_t gap);
    logic [31:0] status_off, status_on, time_off, time_on;
    wait_board_ns(gap.at_ns);
    ref_10mhz_on = 1'b0;
    reference_stops.push_back($realtime);
    #(3000);
    reg_read(TIME_STATUS, status_off);
    reg_read(TIME_LOW, time_off);
    reg_read(TIME_NANOSECONDS, time_off);
    wait_board_ns(gap.at_ns + gap.length_ns);
    ref_10mhz_on = 1'b1;
    reference_starts.push_back($realtime);
    #(2000);
    reg_read(TIME_STATUS, status_on);
    reg_read(TIME_LOW, time_on);
    reg_read(TIME_NANOSECONDS, time_on);
    $display("%t: 10 MHz gap: time of day STATUS %08x while off, %08x after", $realtime,
             status_off, status_on);
    if (!status_off[2] || !status_off[1] || status_on[2] || !status_on[1] || time_on <= time_off)
      fail($sformatf("10 MHz gap: STATUS %08x while off and %08x after, time %0d then %0d ns",
                     status_off, status_on, time_off, time_on));
  endtask

  // correlation engines

  bit correlation_present = 1'b0;
  int correlation_file = 0;
  int correlation_sequence = 0;

  // GATE_A of engine 0 resets to 0xFFFF0000, while a block without engines reads 0.
  task automatic correlation_probe();
    logic [31:0] gate;
    reg_read(engine_register(0, 4), gate);
    correlation_present = gate == 32'hFFFF_0000;
    if (!correlation_present)
      $fdisplay(correlation_file, "absent GATE_A of engine 0 reads %08x, so block 0x0600 holds no engines", gate);
    $display("%t: correlation engines %0s", $realtime, correlation_present ? "found" : "missing");
  endtask

  function automatic logic [31:0] engine_control(input engine_t engine, input bit enable);
    return {11'd0, 2'(engine.stride - 1), 1'b0, 3'(engine.planes_b - 1), 1'b0,
            3'(engine.planes_a - 1), 4'(engine.b), 4'(engine.a), 3'd0, enable};
  endfunction

  // Settings go in while every engine is disabled, and the enables follow once every
  // lane has a bound, so that P0 comes from the bounds. An engine with an enable time
  // of its own waits for it to the nanosecond, since where the lane bounds stand at
  // the enable can matter to the cycle, and the engines after it wait with it.
  task automatic correlation_start();
    logic [31:0] status;
`ifndef TB_NETLIST
    if (!correlation_present)
      return;
    for (int e = 0; e < engines.size(); e++) begin
      reg_program(engine_register(e, 32'h04), {16'(engines[e].high_a), 16'(engines[e].low_a)});
      reg_program(engine_register(e, 32'h08), {16'(engines[e].high_b), 16'(engines[e].low_b)});
      reg_program(engine_register(e, 32'h00), engine_control(engines[e], 1'b0));
    end
    wait (dut.core.bound[0].valid && dut.core.bound[1].valid && dut.core.bound[2].valid
          && dut.core.bound[3].valid);
    for (int e = 0; e < engines.size(); e++) begin
      if (real'(engine_enable_ns[e]) > board_time()) begin
        wait_board_ns(engine_enable_ns[e] - 2000);
        #(real'(engine_enable_ns[e]) - board_time());
        $display("%t: engine %0d enabled at board time %.1f ns", $realtime, e, board_time());
      end
      reg_write(engine_register(e, 32'h00), engine_control(engines[e], 1'b1));
    end
    for (int e = 0; e < engines.size(); e++) begin
      reg_read(engine_register(e, 32'h18), status);
      if (!status[0])
        fail($sformatf("engine %0d does not run after its enable, STATUS %08x", e, status));
    end
`endif
  endtask

  // stream

  bit     stream_running = 1'b0;
  bit     core_reset_done = 1'b0;
  bit     resets_scenario = 1'b0;
  int     stream_cuts [$];

  // The gates go in at once, and the enable once the SDRAM is initialized, about 200 us
  // after power-up. Register accesses are slow while frames go up, one response at each
  // packet boundary, so the enable is a single write.
  task automatic stream_start();
    logic [31:0] status;
    int polls;
    if (stream_mask == 0)
      return;
    wait (!resets_scenario || core_reset_done);
    for (int c = 0; c < 16; c++)
      reg_program(STREAM_GATE + 4 * c, stream_gate[c]);
    reg_program(STREAM_CHANNEL_MASK, stream_mask);
    polls = 0;
    do begin
      #(5000);
      reg_read(STREAM_STATUS, status);
      polls++;
      if (polls > 100)
        $fatal(1, "the SDRAM is not initialized after 500 us, STREAM STATUS %08x", status);
    end while (!status[0]);
    reg_write(STREAM_CONTROL, 32'd1);
    stream_running = 1'b1;
    $display("%t: stream enabled at board time %0d ns", $realtime, board_ns());
  endtask

  // A write burst waits up to 100 us for a full chunk, so the ring is drained once it
  // holds nothing and no block has come up for a while.
  task automatic stream_finish();
    logic [31:0] fill, records, gate_dropped, ring_dropped;
    int packets, file, quiet;
    if (!stream_running)
      return;
    #(110_000);
    quiet = 0;
    while (quiet < 3) begin
      packets = bridge.stream_packets;
      #(5000);
      reg_read(STREAM_RING_FILL, fill);
      quiet = fill == 0 && bridge.stream_packets == packets ? quiet + 1 : 0;
    end
    reg_read(STREAM_RECORDS, records);
    reg_read(STREAM_GATE_DROPPED, gate_dropped);
    reg_read(STREAM_RING_DROPPED, ring_dropped);
    file = $fopen({dump_dir, "/stream_counts.txt"}, "w");
    $fdisplay(file, "records %0d", records);
    $fdisplay(file, "gate_dropped %0d", gate_dropped);
    $fdisplay(file, "ring_dropped %0d", ring_dropped);
    $fclose(file);
    file = $fopen({dump_dir, "/stream_words.txt"}, "w");
    for (int w = 0; w < bridge.stream_words.size(); w++) begin
      while (stream_cuts.size() > 0 && stream_cuts[0] == w) begin
        $fdisplay(file, "host reset");
        void'(stream_cuts.pop_front());
      end
      $fdisplay(file, "%08x", bridge.stream_words[w]);
    end
    $fclose(file);
    $display("%t: %0d stream blocks, RECORDS %0d, GATE_DROPPED %0d, RING_DROPPED %0d", $realtime,
             bridge.stream_packets, records, gate_dropped, ring_dropped);
  endtask

  // histogram and correlation frames

  int     hist_file = 0;
  int     frames_read = 0;
  bit     readout_running = 0;
  int     readout_number;
  logic [47:0] readout_index;
  bit     readout_deferred;

  task automatic swap_banks(input int number, output logic [47:0] swap_index, output bit deferred);
    logic [31:0] status, low, high, deferred_before, deferred_after, swaps_before, swaps_after;
    logic [31:0] forced_before, forced_after;
    longint      requested_ns;
    bit          seen_deferred;
    int          polls;

    reg_read(HIST_DEFERRED, deferred_before);
    reg_read(HIST_SWAPS, swaps_before);
    reg_read(HIST_FORCED, forced_before);
    requested_ns = board_ns();
    reg_write(HIST_CONTROL, 32'h1);
    seen_deferred = 0;
    polls = 0;
    do begin
      #(2000);
      reg_read(HIST_STATUS, status);
      seen_deferred |= status[1];
      polls++;
      if (polls > 2000)
        $fatal(1, "swap %0d did not complete", number);
    end while (status[0]);
    reg_read(HIST_SWAP_LOW, low);
    reg_read(HIST_SWAP_HIGH, high);
    reg_read(HIST_DEFERRED, deferred_after);
    reg_read(HIST_SWAPS, swaps_after);
    reg_read(HIST_FORCED, forced_after);
    swap_index = {high[15:0], low};
    deferred = deferred_after != deferred_before;
    if (swaps_after != swaps_before + 1 || deferred_after - deferred_before > 1
        || (seen_deferred && !deferred))
      fail($sformatf("swap %0d: SWAPS %0d to %0d, DEFERRED %0d to %0d, deferral seen %b", number,
                     swaps_before, swaps_after, deferred_before, deferred_after, seen_deferred));
`ifndef TB_NETLIST
    check_swap_time(number, status[5], forced_after - forced_before);
`endif
    $display("%t: swap %0d requested at board time %0d ns, complete at %0d ns, index %012x%0s",
             $realtime, number, requested_ns, board_ns(), swap_index, deferred ? ", deferred" : "");
  endtask

  // A swap pending while the DPLL is out of lock is forced once the loop has been out of
  // lock for 900 cycles without a break, counted from the publication or from the loss
  // of lock, unless the lanes reach its index first. The engines then finish the blocks
  // that were ready and drop the rest, so the swap completes within the drain bound of
  // the page Correlation engines: 1,023 pulses, 7.9 us of lane lag, a reload and the
  // passes of the slowest setting, at most 3 x 512 cycles here.
  localparam real CYCLE_NS       = 100.0 / 9.0;
  localparam real DRAIN_LIMIT_NS = 1023.0 * 12.5 + 7_900.0 + (128.0 + 3.0 * 512.0 + 8.0) * CYCLE_NS;
  int forced_swaps = 0;

  task automatic check_swap_time(input int number, input bit status_forced, input int counted);
`ifndef TB_NETLIST
    real     taken, unlocked_for, after_force;
    bit      forced;
    realtime published;
    while (!monitors.completed_at.exists(number))
      #(100);
    published = monitors.published_at[number];
    taken     = monitors.completed_at[number] - published;
    forced    = monitors.abandoned[number];
    forced_swaps += forced;
    if (monitors.published_unlocked[number]) begin
      unlocked_for = monitors.relocked_at[number] < 0.0 ? taken
                   : monitors.relocked_at[number] - published;
      after_force = forced ? monitors.completed_at[number] - monitors.abandoned_at[number] : 0.0;
      $display("%t: swap %0d published out of lock, %0s, complete %.2f us after its publication%0s",
               $realtime, number,
               forced ? $sformatf("forced %.2f us after it", (monitors.abandoned_at[number] - published) / 1000.0)
                      : "not forced",
               taken / 1000.0,
               monitors.relocked_at[number] >= 0.0
                 ? $sformatf(", the loop locked again %.2f us after it", unlocked_for / 1000.0) : "");
      if (unlocked_for >= 900.0 * CYCLE_NS + 30.0 && !forced)
        fail($sformatf("swap %0d was not forced although the loop stayed out of lock for %.2f us",
                       number, unlocked_for / 1000.0));
      if (forced && unlocked_for >= monitors.abandoned_at[number] - published
          && (monitors.abandoned_at[number] - published < 899.0 * CYCLE_NS
              || monitors.abandoned_at[number] - published > 903.0 * CYCLE_NS))
        fail($sformatf("swap %0d was forced %.3f us after its publication, expected 900 cycles",
                       number, (monitors.abandoned_at[number] - published) / 1000.0));
      if (forced && (after_force < 8.0 * CYCLE_NS || after_force > DRAIN_LIMIT_NS)) begin
        fail($sformatf("swap %0d completed %.2f us after it was forced, the drain bound is %.2f us",
                       number, after_force / 1000.0, DRAIN_LIMIT_NS / 1000.0));
        for (int e = 0; e < 8; e++)
          if (monitors.drained_at[e] > monitors.abandoned_at[number])
            $display("%t: engine %0d raised drained %.2f us after the force", $realtime, e,
                     (monitors.drained_at[e] - monitors.abandoned_at[number]) / 1000.0);
      end
    end
    if (status_forced != forced || counted != int'(forced))
      fail($sformatf("swap %0d: STATUS forced %b and FORCED up by %0d, abandon seen %b", number,
                     status_forced, counted, forced));
`endif
  endtask

  int     swaps_done = 0;
  int     readout_first = 0;
  int     correlation_first = 0;

  localparam int HIST_FRAME_WORDS = 1036;
  localparam int CORR_FRAME_WORDS = 1059;

  function automatic longint readout_words_left();
    if (!readout_running)
      return 0;
    return longint'(readout_first + $countones(readout_mask) - bridge.frame_packets) * HIST_FRAME_WORDS
         + (correlation_present
            ? longint'(correlation_first + $countones(engine_mask) - bridge.correlation_packets)
              * CORR_FRAME_WORDS : 0);
  endfunction

  // The frame header must name the channel, the indices that opened and closed the bank,
  // the deferral, the force, the running sequence number and the time of day.
  logic [47:0] bank_start_index = '0;
  int          frame_sequence = 0;

  task automatic read_frames(input int number, input logic [47:0] swap_index, input bit deferred);
    int          expected;
    int          waited;
    int          first;
    int          channel;
    bit          forced;
    logic [31:0] tod [3];

`ifndef TB_NETLIST
    forced = monitors.abandoned[number];
`else
    forced = 1'b0;
`endif
    expected = $countones(readout_mask);
    first = readout_first;
    waited = 0;
    while (bridge.frame_packets < first + expected) begin
      #(1000);
      waited++;
      if (waited > 2000)
        $fatal(1, "frame %0d: %0d of %0d channel frames after 2 ms", number,
               bridge.frame_packets - first, expected);
    end
    channel = 0;
    for (int k = 0; k < expected; k++) begin
      logic [31:0] header [12];
      string       line;
      while (!readout_mask[channel])
        channel++;
      for (int w = 0; w < 12; w++)
        header[w] = bridge.frames.pop_front();
      if (header[0] != {PKT_HISTOGRAM, 8'(channel), 16'(HIST_FRAME_WORDS - 1)}
          || header[1][3:0] != 4'(channel) || header[2][1] != deferred || header[2][2] != forced
          || {header[4][15:0], header[3]} != bank_start_index
          || {header[6][15:0], header[5]} != swap_index || header[8] != frame_sequence)
        fail($sformatf("frame %0d channel %0d: header %08x %08x %08x start %04x%08x end %04x%08x sequence %0d, expected start %012x end %012x sequence %0d%0s%0s",
                       number, channel, header[0], header[1], header[2], header[4][15:0],
                       header[3], header[6][15:0], header[5], header[8], bank_start_index,
                       swap_index, frame_sequence, deferred ? ", deferred" : "",
                       forced ? ", forced" : ""));
      check_time_of_day($sformatf("frame %0d channel %0d", number, channel), number,
                        {header[10][15:0], header[9]}, header[11], header[10][23:16]);
      tod = '{header[9], header[10], header[11]};
      frame_sequence++;
      line = $sformatf("%0d %0d %012x", number, channel, swap_index);
      for (int b = 0; b < 1024; b++)
        line = {line, $sformatf(" %08x", bridge.frames.pop_front())};
      $fdisplay(hist_file, "%s", line);
      channel++;
    end
    bank_start_index = swap_index;
    frames_read++;
    if (correlation_present)
      read_correlation(number, deferred, forced, tod);
  endtask

  // Engine frames of one swap. The checker compares every word that the engine makes
  // with the block model. Here the words from outside the engine are checked: the
  // sequence, and the deferral and time of day, which must be those of the phase
  // histograms' frames of the same swap.
  task automatic read_correlation(input int number, input bit deferred, input bit forced,
                                  input logic [31:0] tod [3]);
    int expected;
    int waited;
    int engine;

    expected = $countones(engine_mask);
    waited = 0;
    while (bridge.correlation_packets < correlation_first + expected) begin
      #(1000);
      waited++;
      if (waited > 2000)
        $fatal(1, "swap %0d: %0d of %0d correlation frames after 2 ms", number,
               bridge.correlation_packets - correlation_first, expected);
    end
    engine = 0;
    for (int k = 0; k < expected; k++) begin
      logic [31:0] frame [CORR_FRAME_WORDS];
      string       line;
      while (!engine_mask[engine])
        engine++;
      for (int w = 0; w < CORR_FRAME_WORDS; w++)
        frame[w] = bridge.correlation_frames.pop_front();
      if (frame[0] != {PKT_CORRELATION, 8'(engine), 16'(CORR_FRAME_WORDS - 1)}
          || frame[16] != correlation_sequence || frame[3][3] != deferred
          || frame[3][4] != tod[1][17] || frame[3][6] != forced
          || frame[13] != tod[0] || frame[14] != {tod[1][23:16], 8'd0, tod[1][15:0]}
          || frame[15] != tod[2])
        fail($sformatf("swap %0d engine %0d: header %08x flags %08x sequence %0d time %08x %08x %08x, expected sequence %0d time %08x %08x %08x%0s%0s",
                       number, engine, frame[0], frame[3], frame[16], frame[13], frame[14],
                       frame[15], correlation_sequence, tod[0], tod[1], tod[2],
                       deferred ? ", deferred" : "", forced ? ", forced" : ""));
      correlation_sequence++;
      line = $sformatf("frame %0d %0d", number, engine);
      for (int w = 0; w < CORR_FRAME_WORDS; w++)
        line = {line, $sformatf(" %08x", frame[w])};
      $fdisplay(correlation_file, "%s", line);
      engine++;
    end
  endtask

  // link counters

  task automatic dump_links();
    int file;
    logic [31:0] counts [6];
    file = $fopen({dump_dir, "/links.txt"}, "w");
    for (int link = 0; link < 4; link++) begin
      for (int k = 1; k <= 5; k++)
        reg_read(LINK_BASE + 32'h40 * link + 4 * k, counts[k]);
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d", link, counts[1], counts[2], counts[3], counts[4],
                counts[5]);
    end
    $fclose(file);
  endtask

  // DPLL counters

  task automatic dump_dpll();
    int          file;
    string       names [9] = '{"locks", "unlocks", "phase_jumps", "missed_syncs", "band_errors",
                               "spurious_syncs", "holdovers", "epochs", "queue_overflows"};
    string       line;
    logic [31:0] count;

    file = $fopen({dump_dir, "/dpll.txt"}, "w");
    line = "DPLL";
    for (int k = 0; k < 9; k++) begin
      reg_read(DPLL_LOCKS + 4 * k, count);
      $fdisplay(file, "%s %0d", names[k], count);
      line = {line, $sformatf(" %s %0d", names[k].toupper(), count)};
    end
    $fclose(file);
    $display("%t: %s", $realtime, line);
  endtask

  // Lane counters, once every tag has left its skew FIFO and every link has fallen
  // silent for longer than its bound after its last word.
  localparam logic [31:0] LANE_LATE = 32'h08;

  task automatic dump_lanes();
    int          file;
    longint      settle;
    logic [31:0] counts [5];

    settle = holdover_wait > latency_bound_write ? holdover_wait : latency_bound_write;
    wait_board_ns(longint'(words) * 16 + settle / 1024 + 3000);
    file = $fopen({dump_dir, "/lanes.txt"}, "w");
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 5; k++)
        reg_read(LANE_BASE + 32'h40 * lane + LANE_LATE + 4 * k, counts[k]);
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d", lane, counts[0], counts[1], counts[2], counts[3],
                counts[4]);
      $display("%t: lane %0d: LATE %0d, FULL %0d, UNLOCKED %0d, RELEASED %0d, LOSS_SPANS %0d",
               $realtime, lane, counts[0], counts[1], counts[2], counts[3], counts[4]);
    end
    $fclose(file);
  endtask

  // ports during resets

  // No port may accept a transfer while the logic behind it is in reset. A reset from
  // another domain needs its synchronizer, so the checks start a few cycles in.
`ifndef TB_NETLIST
  int core_reset_cycles = 0;
  int host_reset_cycles = 0;
  int mem_reset_in_core = 0;
  int link_reset_cycles [4] = '{0, 0, 0, 0};

  always @(posedge dut.clk_core) begin
    core_reset_cycles = dut.rst_core ? core_reset_cycles + 1 : 0;
    host_reset_cycles = dut.rst_host ? host_reset_cycles + 1 : 0;
    mem_reset_in_core = dut.rst_mem ? mem_reset_in_core + 1 : 0;
    if (dut.rst_core && dut.wb_cyc)
      fail("Wishbone cycle during the core reset");
    if ((core_reset_cycles > 0 || host_reset_cycles > 4) && dut.up_ready)
      fail("up_ready during a core or host reset");
    if ((core_reset_cycles > 0 || mem_reset_in_core > 4) && dut.record_ready)
      fail("the record FIFO shows room during a core or mem reset");
  end

  always @(negedge dut.rst_core)
    core_release_time = $realtime;

  // first access after a core or host reset ends
  realtime core_first_access = -1.0;
  realtime host_release_time = 0.0;
  realtime host_first_read = -1.0;

  always @(negedge dut.rst_core)
    core_first_access = -1.0;

  always @(posedge dut.clk_core)
    if (!dut.rst_core && dut.wb_cyc && core_first_access < 0.0)
      core_first_access = $realtime;

  always @(negedge dut.rst_host) begin
    host_release_time = $realtime;
    host_first_read = -1.0;
  end

  always @(posedge bridge_clk)
    if (!dut.rst_host && !bridge_rd_n && host_first_read < 0.0)
      host_first_read = $realtime;

  int mem_reset_cycles = 0;
  int host_reset_in_mem = 0;

  always @(posedge dut.clk_mem) begin
    mem_reset_cycles  = dut.rst_mem ? mem_reset_cycles + 1 : 0;
    host_reset_in_mem = dut.rst_host ? host_reset_in_mem + 1 : 0;
    if (mem_reset_cycles > 2 && !(sdram_ras_n && sdram_cas_n && sdram_we_n))
      fail("SDRAM command other than NOP during the mem reset");
    if (mem_reset_cycles > 2 && dut.block_valid)
      fail("a stream block word leaves the ring during the mem reset");
    if ((mem_reset_cycles > 2 || host_reset_in_mem > 4) && dut.block_space != 0)
      fail("the stream FIFO shows room during a mem or host reset");
  end

  for (genvar link = 0; link < 4; link++) begin : g_link_reset
    link_item_t item;
    assign item = dut.link_item[link];

    always @(posedge dut.clk_core) begin
      link_reset_cycles[link] = dut.rst_link[link] ? link_reset_cycles[link] + 1 : 0;
      if (link_reset_cycles[link] > 4 && item.valid)
        fail($sformatf("link %0d delivers an item during its reset", link));
    end
  end
`endif

  // resets scenario

  int     resets_file = 0;

  // Edges of the domain resets, by number: 0 core, 1 mem, 2 host, 4 to 7 links 0 to 3.
  // They are recorded all the time, because a link reset can be over before the
  // response to the write that asked for it.
  int     reset_rises [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int     reset_falls [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint reset_rise_ns [8];
  longint reset_fall_ns [8];

`ifndef TB_NETLIST
  logic [7:0] domain_resets;
  assign domain_resets = {dut.rst_link, 1'b0, dut.rst_host, dut.rst_mem, dut.rst_core};

  for (genvar domain = 0; domain < 8; domain++) begin : g_reset_edges
    always @(posedge domain_resets[domain]) begin
      reset_rise_ns[domain] = board_ns();
      reset_rises[domain]++;
    end
    always @(negedge domain_resets[domain]) begin
      reset_fall_ns[domain] = board_ns();
      reset_falls[domain]++;
    end
  end
`endif

  // Waits up to 10 us for the count of rises or falls of a reset to pass a value.
  task automatic await(input int domain, input bit rise, input int seen, input string what);
    for (int step = 0; step < 10_000 && (rise ? reset_rises[domain] : reset_falls[domain]) <= seen; step++)
      #(1);
    if ((rise ? reset_rises[domain] : reset_falls[domain]) <= seen)
      $fatal(1, "%s did not come", what);
  endtask

  localparam logic [31:0] RESET_CORE = 32'h01;
  localparam logic [31:0] RESET_MEM  = 32'h02;
  localparam logic [31:0] RESET_HOST = 32'h04;

  task automatic open_resets();
    if (resets_file != 0)
      return;
    resets_file = $fopen({dump_dir, "/resets.txt"}, "w");
    if (resets_file == 0)
      $fatal(1, "cannot write %s/resets.txt", dump_dir);
  endtask

  task automatic reset_log(input string line);
    $fdisplay(resets_file, "%s", line);
    $fflush(resets_file);
    $display("%t: reset %s", $realtime, line);
  endtask

  // The mirror and the board outputs take the power-on reset only, so a mem reset must
  // leave the mirror counting and the boards in step. Reads of STATUS and of the stream's
  // copies from the mem domain queued behind the request run through the reset and the
  // first cycles after it. The ring restarts empty, and the SDRAM is initialized again
  // without the power-up wait.
  task automatic reset_mem();
`ifndef TB_NETLIST
    longint      offset_before, offset_after, reset_ns, release_ns;
    int          rises, falls;
    result_t     result;
    logic [31:0] blocks_before, status, dropped, fill;

    offset_before = mirror_offset();
    reg_read(STREAM_BLOCKS, blocks_before);
    rises = reset_rises[1];
    falls = reset_falls[1];
    bus_take();
    burst_commands.push_back(write_command(GLOBAL_RESET_CTRL, RESET_MEM));
    repeat (4)
      burst_commands.push_back(read_command(GLOBAL_STATUS));
    repeat (2) begin
      burst_commands.push_back(read_command(STREAM_STATUS));
      burst_commands.push_back(read_command(STREAM_RING_FILL));
    end
    run_burst();
    for (int k = 0; k < burst_results.size(); k++) begin
      result = burst_results[k];
      if (result[32] || (k > 0 && k <= 4 && result[2:0] != 3'b111))
        fail($sformatf("access %0d around the mem reset: error %b, data %08x", k, result[32],
                       result[31:0]));
    end
    bus_give();
    await(1, 1, rises, "the mem reset");
    await(1, 0, falls, "the end of the mem reset");
    reset_ns   = reset_rise_ns[1];
    release_ns = reset_fall_ns[1];
    offset_after = mirror_offset();
    if (offset_after - offset_before > 5 * 8192 || offset_before - offset_after > 5 * 8192)
      fail($sformatf("the mirror moved by %0d ticks against board time in the mem reset",
                     offset_after - offset_before));
    #(3000);
    reg_read(STREAM_STATUS, status);
    reg_read(STREAM_RING_DROPPED, dropped);
    reg_read(STREAM_RING_FILL, fill);
    $display("%t: after the mem reset: STREAM STATUS %08x, RING_DROPPED %0d, RING_FILL %0d", $realtime,
             status, dropped, fill);
    if (!status[0] || dropped != 0)
      fail($sformatf("3 us after the mem reset: STREAM STATUS %08x, RING_DROPPED %0d", status, dropped));
    reset_log($sformatf("mem %0d %0d", reset_ns, release_ns));
`endif
  endtask

  // A host reset clears its own response, so the host does not wait for one. A read
  // queued during the reset must run as soon as it ends. The stream blocks lost with the
  // host end are marked where they were cut.
  task automatic reset_host();
`ifndef TB_NETLIST
    logic [7:0]  tag;
    logic        error, timed_out;
    logic [31:0] echoed, data;
    longint      reset_ns, release_ns;
    int          rises, falls;

    reg_write(GLOBAL_SCRATCH, 32'h0BAD_F00D);
    bus_take();
    rises = reset_rises[2];
    falls = reset_falls[2];
    bridge.command(CMD_WRITE, GLOBAL_RESET_CTRL, RESET_HOST, tag);
    await(2, 1, rises, "the host reset");
    reset_ns = reset_rise_ns[2];
    if (bridge.downstream.size() != 0)
      fail($sformatf("%0d command words left in the bridge at the host reset",
                     bridge.downstream.size()));
    bridge.flush();
    stream_cuts.push_back(bridge.stream_words.size());
    bridge.command(CMD_READ, GLOBAL_SCRATCH, 32'd0, tag);
    await(2, 0, falls, "the end of the host reset");
    release_ns = reset_fall_ns[2];
    bridge.response(tag, 100_000, error, echoed, data, timed_out);
    bus_give();
    $display("%t: command read %.1f ns after the host reset", $realtime,
             host_first_read - host_release_time);
    if (host_first_read < 0.0 || host_first_read - host_release_time > 100.0)
      fail($sformatf("the command waiting in the bridge was read %.1f ns after the host reset",
                     host_first_read - host_release_time));
    if (timed_out || error || data !== 32'h0BAD_F00D)
      fail($sformatf("read after the host reset: time-out %b, error %b, data %08x", timed_out,
                     error, data));
    reset_log($sformatf("host %0d %0d", reset_ns, release_ns));
`endif
  endtask

  // The write to RESET_CTRL is answered first. Reads queued behind it run until the
  // reset, the one open at the reset answers with an error, and the rest wait and run
  // when it ends. Reads of the new domains' registers follow, then the setup, because
  // the core reset has cleared it, and the engines are set up again. The held words
  // are loaded by reads before the reset, and must read 0 after it until the next read
  // of their low word.
  localparam int AFTER_READS = 9;

  task automatic reset_core();
`ifndef TB_NETLIST
    result_t     result;
    int          errors;
    int          reads;
    int          setups_before;
    logic [31:0] status, good, held;
    logic [3:0]  aligned_before;
    longint      since_us;
    logic [31:0] after_address [AFTER_READS];
    logic [31:0] after_mask [AFTER_READS];
    logic [31:0] after_value [AFTER_READS];

    reads = 8;
    // Time of day may or may not have seen the first 10 MHz edge, so bit 2 is open.
    after_address[0] = TIME_STATUS;          after_value[0] = 32'h0000_000A;
    after_address[1] = FLASH_PRIMARY_END;    after_value[1] = 32'h0020_0000;
    after_address[2] = FLASH_STATUS;         after_value[2] = 32'h0;
    after_address[3] = STREAM_CONTROL;       after_value[3] = 32'h0;
    after_address[4] = STREAM_CHANNEL_MASK;  after_value[4] = 32'h0000_FFFF;
    after_address[5] = engine_register(0, 4); after_value[5] = 32'hFFFF_0000;
    after_address[6] = DPLL_PERIOD_HIGH;     after_value[6] = 32'h0;
    after_address[7] = TIME_NANOSECONDS;     after_value[7] = 32'h0;
    after_address[8] = TIME_INCREMENT_HIGH;  after_value[8] = 32'h0;
    for (int k = 0; k < AFTER_READS; k++)
      after_mask[k] = k == 0 ? 32'hFFFF_FFFB : k == 5 && !correlation_present ? 32'h0 : 32'hFFFF_FFFF;
    setups_before = monitors.setups;

    // held words
    reg_read(DPLL_STATUS, status);
    reg_read(DPLL_PERIOD_LOW, held);
    reg_read(DPLL_PERIOD_HIGH, held);
    $display("%t: DPLL STATUS %08x, PERIOD_HIGH holds %0d before the core reset", $realtime, status,
             held);
    if (!status[2] || held == 0)
      fail($sformatf("DPLL STATUS %08x and PERIOD_HIGH %0d before the core reset, so its reset shows nothing",
                     status, held));
    reg_read(TIME_LOW, held);
    reg_read(TIME_INCREMENT_LOW, held);
    for (int link = 0; link < 4; link++) begin
      reg_read(LINK_BASE + 32'h40 * link, status);
      aligned_before[link] = status[1];
    end
    setup_commands();
    $fdisplay(hist_file, "reset core");

    bus_take();
    burst_commands.push_back(write_command(GLOBAL_RESET_CTRL, RESET_CORE));
    for (int k = 0; k < reads; k++)
      burst_commands.push_back(read_command(GLOBAL_ID));
    for (int k = 0; k < AFTER_READS; k++)
      burst_commands.push_back(read_command(after_address[k]));
    for (int k = 0; k < setup_writes.size(); k++)
      burst_commands.push_back(setup_writes[k]);
    run_burst();
    result = burst_results[0];
    if (result[32])
      fail("the write to RESET_CTRL for a core reset ended in an error");
    errors = 0;
    for (int k = 1; k <= reads; k++) begin
      result = burst_results[k];
      if (result[32]) begin
        errors++;
        if (result[31:0] !== 32'd0)
          fail($sformatf("an aborted read returned %08x", result[31:0]));
      end else if (result[31:0] !== ID_VALUE) begin
        fail($sformatf("read %0d around the core reset returned %08x", k, result[31:0]));
      end
    end
    if (errors != 1)
      fail($sformatf("%0d reads ended in an error around the core reset, expected one", errors));
    for (int k = 0; k < AFTER_READS; k++) begin
      result = burst_results[reads + 1 + k];
      if (result[32] || ((result[31:0] ^ after_value[k]) & after_mask[k]) != 0)
        fail($sformatf("register %04x reads %08x (error %b) just after the core reset",
                       after_address[k], result[31:0], result[32]));
    end
    $display("%t: held read on the Wishbone bus %.1f ns after the core reset", $realtime,
             core_first_access - core_release_time);
    if (core_first_access < 0.0 || core_first_access - core_release_time > 250.0)
      fail($sformatf("the held read reached the Wishbone bus %.1f ns after the core reset",
                     core_first_access - core_release_time));
    check_setup_writes(reads + 1 + AFTER_READS);
    bus_give();

    read_back_setup();
    wait (monitors.setups > setups_before);
    $fdisplay(hist_file, "setup");
    bank_start_index = '0;
    frame_sequence   = 0;
    correlation_sequence = 0;
    first_pps_time   = -1.0;

    // The links keep their alignment, and their counters start again from zero.
    since_us = (board_ns() - reset_fall_ns[0]) / 1000;
    for (int link = 0; link < 4; link++) begin
      reg_read(LINK_BASE + 32'h40 * link, status);
      reg_read(LINK_BASE + 32'h40 * link + 32'h04, good);
      if (aligned_before[link] && !status[1])
        fail($sformatf("link %0d lost its alignment in the core reset", link));
      if (good > 2 * since_us + 4)
        fail($sformatf("link %0d counts %0d good frames %0d us after the core reset", link, good,
                       since_us));
    end
    #(4000);
    check_boards();
    reset_log($sformatf("core %0d %0d %0d", monitors.core_reset_ns, monitors.core_release_ns,
                        monitors.setup_ns));
    core_reset_done = 1'b1;
    correlation_start();
`endif
  endtask

  function automatic bit link_up(input int link);
`ifndef TB_NETLIST
    case (link)
      0:       return monitors.g_lane[0].status.up;
      1:       return monitors.g_lane[1].status.up;
      2:       return monitors.g_lane[2].status.up;
      default: return monitors.g_lane[3].status.up;
    endcase
`else
    return 0;
`endif
  endfunction

  function automatic bit link_aligned(input int link);
`ifndef TB_NETLIST
    case (link)
      0:       return monitors.g_lane[0].status.aligned;
      1:       return monitors.g_lane[1].status.aligned;
      2:       return monitors.g_lane[2].status.aligned;
      default: return monitors.g_lane[3].status.aligned;
    endcase
`else
    return 0;
`endif
  endfunction

  // A link reset is a link drop: the link retrains while the others stay up. Reads of
  // the link's STATUS queued behind the request cover the short reset and its end.
  task automatic reset_link(input int link, input longint wait_ns);
`ifndef TB_NETLIST
    logic [3:0]  others_up;
    longint      reset_ns, release_ns, up_ns, deadline;
    int          rises, falls;
    result_t     result;
    logic [31:0] good_before, good_after;

    for (int other = 0; other < 4; other++)
      others_up[other] = other != link && link_up(other);
    reg_read(LINK_BASE + 32'h40 * link + 32'h04, good_before);
    rises = reset_rises[4 + link];
    falls = reset_falls[4 + link];
    bus_take();
    burst_commands.push_back(write_command(GLOBAL_RESET_CTRL, 32'h10 << link));
    repeat (6)
      burst_commands.push_back(read_command(LINK_BASE + 32'h40 * link));
    run_burst();
    for (int k = 0; k < burst_results.size(); k++) begin
      result = burst_results[k];
      if (result[32])
        fail($sformatf("access %0d around the reset of link %0d ended in an error", k, link));
    end
    bus_give();
    await(4 + link, 1, rises, $sformatf("the reset of link %0d", link));
    await(4 + link, 0, falls, $sformatf("the end of the reset of link %0d", link));
    reset_ns   = reset_rise_ns[4 + link];
    release_ns = reset_fall_ns[4 + link];
    if (result[1])
      fail($sformatf("link %0d shows STATUS %08x after its reset", link, result[31:0]));
    reg_read(LINK_BASE + 32'h40 * link + 32'h04, good_after);
    if (good_after < good_before)
      fail($sformatf("link %0d counted %0d good frames before its reset and %0d after", link,
                     good_before, good_after));

    up_ns = -1;
    deadline = board_ns() + wait_ns;
    while (board_ns() < deadline) begin
      #(500);
      for (int other = 0; other < 4; other++)
        if (others_up[other] && !link_up(other)) begin
          fail($sformatf("link %0d went down during the reset of link %0d", other, link));
          others_up[other] = 0;
        end
      if (link_up(link)) begin
        up_ns = board_ns();
        break;
      end
    end
    reset_log($sformatf("link %0d %0d %0d %0d", link, reset_ns, release_ns, up_ns));
`endif
  endtask

  // One reset at a time, all of them before the first swap, because register accesses
  // wait behind frames while a readout runs and a host or core reset would cut a frame
  // on its way up. The mem reset comes once the stream runs. Each link reset waits for
  // the link before it to come back, up to 80 us, and the sync link goes third.
  task automatic resets_sequence();
    open_resets();
`ifndef TB_NETLIST
    monitors.marking = 1;
`endif
    // the cases send idle words for the first 100 us while the links train
    wait_board_ns(115_000);
    reset_host();
    wait_board_ns(140_000);
    reset_core();
    wait_board_ns(160_000);
    reset_link(1, 80_000);
    reset_link(2, 80_000);
    wait (stream_running || stream_mask == 0);
    reset_mem();
    reset_link(0, 80_000);
    reset_link(3, 80_000);
  endtask

  // scenario events

  // A pulled cable stops the link's clock and data in mid-traffic. The link loses its
  // alignment, flags the frames it lost, trains again on the idle words between frames
  // and comes up at the next frame after that, with every other link up throughout.
  // The counters are looked at directly, because register reads wait behind frames.
  task automatic cable_pull(input event_t pull);
`ifndef TB_NETLIST
    logic [3:0]  others_up;
    longint      lost_before, spans_before, lost_after, spans_after;
    longint      back_ns, aligned_ns, up_ns, down_ns, words_end_ns;

    case (pull.link)
      0:       g_board[0].board.pull(pull.at_ns, pull.length_ns, pull.step_ps / 1000.0);
      1:       g_board[1].board.pull(pull.at_ns, pull.length_ns, pull.step_ps / 1000.0);
      2:       g_board[2].board.pull(pull.at_ns, pull.length_ns, pull.step_ps / 1000.0);
      default: g_board[3].board.pull(pull.at_ns, pull.length_ns, pull.step_ps / 1000.0);
    endcase
    wait_board_ns(pull.at_ns - 2000);
    lost_before  = frames_lost(pull.link);
    spans_before = longint'(dut.core.loss_count[pull.link]);
    for (int other = 0; other < 4; other++)
      others_up[other] = other != pull.link && link_up(other);
    down_ns = -1;
    aligned_ns = -1;
    up_ns = -1;
    back_ns = pull.at_ns + pull.length_ns;
    words_end_ns = longint'(words) * 16;
    while (board_ns() < words_end_ns && up_ns < 0) begin
      #(100);
      for (int other = 0; other < 4; other++)
        if (others_up[other] && !link_up(other)) begin
          fail($sformatf("link %0d went down while the cable of link %0d was pulled", other,
                         pull.link));
          others_up[other] = 0;
        end
      if (down_ns < 0 && !link_aligned(pull.link))
        down_ns = board_ns();
      if (down_ns >= 0 && aligned_ns < 0 && board_ns() > back_ns && link_aligned(pull.link))
        aligned_ns = board_ns();
      if (aligned_ns >= 0 && link_up(pull.link))
        up_ns = board_ns();
    end
    #(5000);
    lost_after  = frames_lost(pull.link);
    spans_after = longint'(dut.core.loss_count[pull.link]);
    $display("%t: cable pull on link %0d at %0d ns for %0d ns: alignment lost at %0d ns, aligned again %.1f us and up %.1f us after the cable came back, %0d frames counted lost, %0d loss spans",
             $realtime, pull.link, pull.at_ns, pull.length_ns, down_ns,
             (aligned_ns - back_ns) / 1000.0, (up_ns - back_ns) / 1000.0, lost_after - lost_before,
             spans_after - spans_before);
    if (down_ns < 0 || up_ns < 0)
      fail($sformatf("link %0d: alignment lost at %0d ns, up again at %0d ns after the cable pull",
                     pull.link, down_ns, up_ns));
    if (lost_after == lost_before || spans_after == spans_before)
      fail($sformatf("link %0d did not flag the frames it lost to the cable pull", pull.link));
    reset_log($sformatf("cable %0d %0d %0d %0d", pull.link, pull.at_ns, back_ns, up_ns));
`endif
  endtask

  function automatic longint frames_lost(input int link);
`ifndef TB_NETLIST
    link_status_t status;
    status = dut.link_status[link];
    return longint'(status.damaged_frames) + longint'(status.suppressed_frames);
`else
    return 0;
`endif
  endfunction

  // The host stops reading: every upstream packet waits, the stream backs up into the
  // ring, and nothing may be lost once the host reads again.
  task automatic host_stall(input event_t stall);
`ifndef TB_NETLIST
    int fill_max;
    wait_board_ns(stall.at_ns);
    bridge.hold = 1'b1;
    fill_max = 0;
    while (board_ns() < stall.at_ns + stall.length_ns) begin
      #(200);
      if (int'(dut.ring_fill) > fill_max)
        fill_max = int'(dut.ring_fill);
    end
    bridge.hold = 1'b0;
    $display("%t: host stall of %0d us over, the ring held up to %0d words", $realtime,
             stall.length_ns / 1000, fill_max);
    if (stream_running && fill_max == 0)
      fail("the ring took nothing during the host stall");
`endif
  endtask

  // A link that goes silent while it is up: its bound follows the mirror less the
  // latency bound, so it trails board time by that much and not by the 4 us after
  // which the link is shown down, and the other lanes release as before.
  task automatic silence(input event_t quiet);
`ifndef TB_NETLIST
    real    allowed, release_limit;
    longint down_ns;
    wait_board_ns(quiet.at_ns);
    monitors.measure(1'b1);
    down_ns = -1;
    while (board_ns() < quiet.at_ns + quiet.length_ns) begin
      #(100);
      if (down_ns < 0 && !link_up(quiet.link))
        down_ns = board_ns();
    end
    monitors.measure(1'b0);
    allowed = real'(latency_bound) + 300.0 * 1024.0;
    release_limit = 4000.0 * 1024.0;
    $display("%t: link %0d silent from %0d ns, shown down at %0d ns; its bound trailed the mirror by up to %.2f us against a latency bound of %.2f us",
             $realtime, quiet.link, quiet.at_ns, down_ns, monitors.bound_lag[quiet.link] / 1024000.0,
             latency_bound / 1024000.0);
    for (int lane = 0; lane < 4; lane++)
      $display("%t: lane %0d released locked tags up to %.2f us behind the mirror", $realtime, lane,
               monitors.release_lag[lane] / 1024000.0);
    if (down_ns < 0)
      fail($sformatf("link %0d was never shown down while silent", quiet.link));
    if (real'(monitors.bound_lag[quiet.link]) > allowed)
      fail($sformatf("the bound of silent link %0d trailed the mirror by %.2f us", quiet.link,
                     monitors.bound_lag[quiet.link] / 1024000.0));
    for (int lane = 0; lane < 4; lane++)
      if (lane != quiet.link && real'(monitors.release_lag[lane]) >= release_limit)
        fail($sformatf("lane %0d released a tag %.2f us behind the mirror while link %0d was silent",
                       lane, monitors.release_lag[lane] / 1024000.0, quiet.link));
`endif
  endtask

  // A mem reset alone, outside the resets scenario, for instance while the loop is out
  // of lock: tags must still leave on the mirror's holdover wait.
  task automatic mem_reset_at(input longint at_ns);
    logic [31:0] status;
    open_resets();
    wait_board_ns(at_ns);
    reg_read(GLOBAL_STATUS, status);
    $display("%t: mem reset with the DPLL in state %0d", $realtime, status[13:12]);
    reset_mem();
    check_mirror();
  endtask

  // A core reset alone at a time of the case, run like the one of the resets scenario,
  // so the engines are set up and enabled again once every lane has a bound. A readout
  // that still runs is let finish first, because the reset would cut its frame.
  task automatic core_reset_at(input longint at_ns);
    open_resets();
`ifndef TB_NETLIST
    monitors.marking = 1;
`endif
    wait_board_ns(at_ns);
    wait (!readout_running);
    reset_core();
  endtask

  // main sequence

  function automatic bit exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    $fclose(file);
    return 1;
  endfunction

  task automatic run_tool(input string command);
`ifdef VERILATOR
    int status;
    $display("running %s", command);
    $fflush();
    status = $system(command);
    if (status != 0)
      $fatal(1, "%s ended with status %0d", command, status);
`else
    $fatal(1, "this simulator cannot run %s, so run.sh must", command);
`endif
  endtask

  task automatic wait_out_of_reset();
`ifndef TB_NETLIST
    wait (dut.rst_por === 1'b0 && dut.rst_host === 1'b0 && dut.rst_core === 1'b0);
`endif
    #(1000);
    check_bridge = 1'b1;
    flash_watch  = 1'b1;
  endtask

  task automatic smoke();
    logic [31:0] status;
    wait_out_of_reset();
    basic_registers();
    flash_refusals();
    #(20_000);
    reg_read(GLOBAL_STATUS, status);
    if (status[2:0] != 3'b111)
      fail($sformatf("PLLs not locked in the status word %08x", status));
  endtask

  bit resets_done;
  int events_left = 0;

  task automatic case_run();
    longint end_ns;
    longint last_swap_ns;

    if (!exists({case_dir, "/setup.txt"}))
      run_tool($sformatf("PYTHONPATH=model python3 -m tcspc_model.gen %s %s", case_file, case_dir));
    read_setup({case_dir, "/setup.txt"});
    for (int link = 0; link < 4; link++) begin
      string path;
      path = $sformatf("%s/link%0d.hex", case_dir, link);
      case (link)
        0: g_board[0].board.load(path, words);
        1: g_board[1].board.load(path, words);
        2: g_board[2].board.load(path, words);
        3: g_board[3].board.load(path, words);
      endcase
    end
`ifdef VERILATOR
    void'($system({"mkdir -p ", dump_dir}));
`endif
`ifndef TB_NETLIST
    monitors.start(dump_dir);
`endif
    hist_file = $fopen({dump_dir, "/hist.txt"}, "w");
    if (engines.size() > 0)
      correlation_file = $fopen({dump_dir, "/correlation.txt"}, "w");

    wait_out_of_reset();
    basic_registers();
    flash_refusals();
    if (engines.size() > 0)
      correlation_probe();
    program_setup();
    wait_board_ns(4000);
    check_boards();
    check_mirror();

    // The host turns the bridge full for 24 cycles in every 400.
    bridge.stall_every  = 400;
    bridge.stall_cycles = 24;

    // background work and the events of the case
    resets_scenario = scenario == "resets";
    resets_done = !resets_scenario;
    if (scenario == "resets")
      fork
        begin
          resets_sequence();
          resets_done = 1;
        end
      join_none
    // The resets scenario sets the engines up after its core reset.
    fork
      if (scenario != "resets")
        correlation_start();
      stream_start();
      pps_edges();
    join_none
    if (flash_run) begin
      events_left++;
      fork
        begin
          flash_transactions();
          events_left--;
        end
      join_none
    end
    foreach (reference_gaps[k]) begin
      events_left++;
      fork
        automatic event_t gap = reference_gaps[k];
        begin
          reference_gap(gap);
          events_left--;
        end
      join_none
    end
    foreach (cable_pulls[k]) begin
      events_left++;
      open_resets();
      fork
        automatic event_t pull = cable_pulls[k];
        begin
          cable_pull(pull);
          events_left--;
        end
      join_none
    end
    foreach (host_stalls[k]) begin
      events_left++;
      fork
        automatic event_t stall = host_stalls[k];
        begin
          host_stall(stall);
          events_left--;
        end
      join_none
    end
    foreach (silences[k]) begin
      events_left++;
      fork
        automatic event_t quiet = silences[k];
        begin
          silence(quiet);
          events_left--;
        end
      join_none
    end
    foreach (mem_resets[k]) begin
      events_left++;
      fork
        automatic longint at_ns = mem_resets[k];
        begin
          mem_reset_at(at_ns);
          events_left--;
        end
      join_none
    end
    foreach (core_resets[k]) begin
      events_left++;
      fork
        automatic longint at_ns = core_resets[k];
        begin
          core_reset_at(at_ns);
          events_left--;
        end
      join_none
    end

    // A full readout takes longer than some gaps between the case's swaps, so a
    // request can be deferred. A swap completes only while the lanes still move, that
    // is until about the last 50 us of the words, so a swap requested or deferred past
    // that is left out.
    last_swap_ns = longint'(words) * 16 - 50_000;
    for (int k = 0; k < swap_ns.size(); k++) begin
      logic [47:0] swap_index;
      bit deferred;
      longint finish_ns;
      wait_board_ns(swap_ns[k]);
      finish_ns = board_ns() + readout_words_left() * 12;
      if (finish_ns > last_swap_ns) begin
        $display("%t: swap at %0d ns left out, it could start only at %0d ns, after %0d ns",
                 $realtime, swap_ns[k], finish_ns, last_swap_ns);
        continue;
      end
      swap_banks(swaps_done, swap_index, deferred);
      wait (!readout_running);
      readout_first     = bridge.frame_packets;
      correlation_first = bridge.correlation_packets;
      reg_write(HIST_CONTROL, {readout_mask, 16'h0002});
      if (correlation_present)
        reg_write(CORR_READOUT, {16'd0, engine_mask, 8'h01});
      readout_running  = 1;
      readout_number   = swaps_done;
      readout_index    = swap_index;
      readout_deferred = deferred;
      swaps_done++;
      fork
        begin
          read_frames(readout_number, readout_index, readout_deferred);
          readout_running = 0;
        end
      join_none
    end
    wait (!readout_running);
    wait (resets_done && events_left == 0);

    end_ns = longint'(words) * 16 + 5000;
    wait_board_ns(end_ns);
    stream_finish();
    if (scenario == "clean" && cable_pulls.size() == 0) begin
      dump_links();
      dump_lanes();
    end
    if (dpll_counters)
      dump_dpll();
    check_mirror();
    check_reference();
    $fclose(hist_file);
    if (correlation_file != 0)
      $fclose(correlation_file);
    if (resets_file != 0)
      $fclose(resets_file);
`ifndef TB_NETLIST
    monitors.stop();
`endif
    $display("%t: %0d swaps, %0d of them forced, %0d histogram and %0d correlation frames",
             $realtime, swaps_done, forced_swaps, bridge.frame_packets, bridge.correlation_packets);
  endtask

  initial begin : main
    #1;
    $timeformat(-6, 3, " us", 0);
    for (int c = 0; c < 16; c++)
      stream_gate[c] = '0;
    $display("tb_top: mode %s, scenario %s, case %s, dumps in %s", mode, scenario, case_dir, dump_dir);
    if (mode == "smoke") begin
      smoke();
    end else begin
      case_run();
      if (failures != 0)
        $display("%0d errors in the testbench, the dumps are compared all the same", failures);
      if (bridge.violations == 0)
        run_tool($sformatf("PYTHONPATH=model python3 -m tcspc_model.check %s %s", case_dir, dump_dir));
    end

    if (bridge.violations != 0)
      fail($sformatf("%0d bridge protocol violations", bridge.violations));
    if (failures != 0)
      $fatal(1, "FAIL: %0d errors", failures);
`ifndef VERILATOR
    // This simulator cannot start the checker, so the run only counts once run.sh has
    // compared the dumps.
    if (mode != "smoke") begin
      $display("DONE tb_top %s %s at %t, the dumps still need tcspc_model.check", mode, scenario,
               $realtime);
      $finish;
    end
`endif
    $display("PASS tb_top %s %s at %t", mode, scenario, $realtime);
    $finish;
  end

  // time-out of the whole run
  initial begin
    longint limit_ns;
    #1;
    limit_ns = mode == "smoke" ? 200_000 : mode == "full" ? 8_000_000 : 2_000_000;
    #(limit_ns);
    $fatal(1, "FAIL: time-out at %t", $realtime);
  end

endmodule
