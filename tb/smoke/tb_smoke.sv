// Smoke testbench of the whole tagger, for Icarus and Verilator, on the RTL or the netlist
`timescale 1ns / 1ps

module tb_smoke;

  import tcspc_pkg::*;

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

  pullup (programn_n);
  pullup (flash_io[2]);
  pullup (flash_io[3]);

  always #20 osc_clk = !osc_clk;
  always #(49.999) ref_10mhz = !ref_10mhz;

  tcspc_top dut (.*);

  for (genvar link = 0; link < 4; link++) begin : g_board
    board_model #(
      .LINK      (link),
      .WORDS_MAX (16),
      .DELAY_NS  (2.6 + 0.4 * link)
    ) board (
      .link_ref  (link_ref[link]),
      .link_ctrl (link_ctrl[link]),
      .link_clk  (link_clk[link]),
      .link_data (link_data[link])
    );
  end

  logic check_bridge = 1'b0;
  logic host_in_reset;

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

  // flash and dual boot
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
    .BUSY_DIVIDER (20_000)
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

  // register map

  localparam logic [31:0] GLOBAL_ID         = 32'h0000;
  localparam logic [31:0] GLOBAL_VERSION    = 32'h0004;
  localparam logic [31:0] GLOBAL_SCRATCH    = 32'h0008;
  localparam logic [31:0] GLOBAL_STATUS     = 32'h0010;
  localparam logic [31:0] FLASH_COMMAND     = 32'h0900;
  localparam logic [31:0] FLASH_STATUS      = 32'h0904;
  localparam logic [31:0] FLASH_ADDRESS     = 32'h0908;
  localparam logic [31:0] FLASH_REFUSED     = 32'h0924;
  localparam logic [31:0] FLASH_PRIMARY_END = 32'h0928;
  localparam logic [31:0] FLASH_RECONFIGURE = 32'h092C;
  localparam logic [31:0] UNMAPPED          = 32'h0A00;

  localparam logic [31:0] ID_VALUE      = 32'h5443_5350;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // register access

  localparam int RESPONSE_WAIT_NS = 50_000;

  task automatic access(input logic write, input logic [31:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] result);
    logic [7:0]  tag;
    logic [31:0] echoed;
    logic        timed_out;

    bridge.command(write ? CMD_WRITE : CMD_READ, address, data, tag);
    bridge.response(tag, RESPONSE_WAIT_NS, error, echoed, result, timed_out);
    if (timed_out)
      fail($sformatf("no response to the %s of %04x", write ? "write" : "read", address));
    else if (echoed !== address)
      fail($sformatf("response for %04x carries address %04x", address, echoed));
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] result;
    access(1'b1, address, data, error, result);
    if (error)
      fail($sformatf("write of %08x to %04x ended in an error", data, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 32'd0, error, data);
    if (error)
      fail($sformatf("read of %04x ended in an error", address));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  // The power-on reset ends about 10 us after power-up (mem PLL lock, then 1,024 mem
  // cycles), and the core and host resets shortly after. The netlist has no reset to
  // watch, so every run waits RESET_NS, and the RTL run fails if a reset outlasts it.
  localparam int RESET_NS = 14_000;

  logic out_of_reset = 1'b0;
  bit   flash_watch = 1'b0;

  task automatic wait_out_of_reset();
    #(RESET_NS);
`ifndef TB_NETLIST
    if (dut.rst_por !== 1'b0 || dut.rst_host !== 1'b0 || dut.rst_core !== 1'b0)
      fail($sformatf("resets still asserted %0d ns after power-up", RESET_NS));
`endif
    out_of_reset = 1'b1;
    #(1000);
    check_bridge = 1'b1;
    flash_watch  = 1'b1;
  endtask

  // control outputs

  // The reduction shows X or Z of any bit. Icarus 13 misjudges $isunknown of a long
  // concatenation, so it is not used here.
  logic control_known = 1'b1;

  always @(posedge osc_clk)
    if (out_of_reset && control_known
        && ^{led, programn_n, link_ref, link_ctrl, sdram_clk, sdram_addr, sdram_ba, sdram_ras_n,
             sdram_cas_n, sdram_we_n, bridge_rd_n, bridge_wr_n, bridge_oe_n, flash_cs_n} === 1'bx) begin
      control_known = 1'b0;
      fail($sformatf("control output unknown after reset: led %b programn_n %b link_ref %b link_ctrl %b sdram %b %b %b %b%b%b bridge %b%b%b flash_cs_n %b",
                     led, programn_n, link_ref, link_ctrl, sdram_clk, sdram_addr, sdram_ba,
                     sdram_ras_n, sdram_cas_n, sdram_we_n, bridge_rd_n, bridge_wr_n, bridge_oe_n,
                     flash_cs_n));
    end

  // Flash pins. No step here starts a flash operation or a reconfiguration, so chip
  // select must stay high and PROGRAMN must not fall.
  always @(posedge bridge_clk)
    if (flash_watch) begin
      if (flash_cs_n !== 1'b1)
        fail($sformatf("flash chip select is %b", flash_cs_n));
      if (programn_n !== 1'b1)
        fail($sformatf("PROGRAMN is %b", programn_n));
      flash_watch = flash_cs_n === 1'b1 && programn_n === 1'b1;
    end

  // steps

  task automatic basic_registers();
    logic        error;
    logic [31:0] data;

    reg_expect(GLOBAL_ID, ID_VALUE);
    reg_expect(GLOBAL_VERSION, VERSION_VALUE);
    reg_write(GLOBAL_SCRATCH, 32'hA5C3_0F96);
    reg_expect(GLOBAL_SCRATCH, 32'hA5C3_0F96);
    reg_write(GLOBAL_SCRATCH, 32'h5A3C_F069);
    reg_expect(GLOBAL_SCRATCH, 32'h5A3C_F069);

    access(1'b0, UNMAPPED, 32'd0, error, data);
    if (!error)
      fail("a read of an unmapped block was not answered with an error");
    access(1'b1, UNMAPPED + 32'h10, 32'd1, error, data);
    if (!error)
      fail("a write to an unmapped block was not answered with an error");
  endtask

  // An erase in the golden image, a program over the jump table, an unknown command and
  // a wrong RECONFIGURE key must each be refused and counted once.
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
    if (status[3:0] !== 4'b0010 || refused_after !== refused_before + 4)
      fail($sformatf("flash: STATUS %08x and REFUSED %0d to %0d after four refused writes", status,
                     refused_before, refused_after));
  endtask

  task automatic pll_status();
    logic [31:0] status;
    reg_read(GLOBAL_STATUS, status);
    if (status[2:0] !== 3'b111)
      fail($sformatf("PLLs not locked in the status word %08x", status));
  endtask

  // run

  localparam int LIMIT_NS = 200_000;

  task automatic finish_run();
    if (bridge.violations != 0)
      fail($sformatf("%0d bridge protocol violations", bridge.violations));
    for (int link = 0; link < 4; link++)
      if (board_errors(link) != 0)
        fail($sformatf("board %0d saw %0d control stream errors", link, board_errors(link)));
    if (failures != 0) begin
      $display("FAIL tb_smoke at %t: %0d errors", $realtime, failures);
      $fatal(1, "tb_smoke failed");
    end
    $display("PASS tb_smoke at %t", $realtime);
    $finish;
  endtask

  function automatic int board_errors(input int link);
    case (link)
      0:       return g_board[0].board.step_errors;
      1:       return g_board[1].board.step_errors;
      2:       return g_board[2].board.step_errors;
      default: return g_board[3].board.step_errors;
    endcase
  endfunction

  initial begin : main
    #1;
    $timeformat(-6, 3, " us", 0);
`ifdef TB_NETLIST
    $display("tb_smoke: netlist");
`else
    $display("tb_smoke: RTL");
`endif
    wait_out_of_reset();
    $display("%t: out of reset", $realtime);
    basic_registers();
    $display("%t: identification and scratch registers", $realtime);
    flash_refusals();
    $display("%t: flash refusals", $realtime);
    pll_status();
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    fail($sformatf("time-out after %0d ns", LIMIT_NS));
    finish_run();
  end

endmodule
