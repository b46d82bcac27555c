// Self-test of the flash and boot models with an SPI master of its own
`timescale 1ns / 1ps

module tb_flash_models;

  localparam logic [23:0] GOLDEN = 24'h20_0000;
  localparam logic [23:0] JUMP_TABLE = 24'hFF_FF00;
  localparam real PROGRAM_NS = 3.0e3;
  localparam real ERASE_NS = 2.0e5;

  logic power_good = 1'b0;
  logic programn_n = 1'b1;
  logic master_sck = 1'b0;
  logic master_cs_n = 1'b1;
  logic master_si = 1'b0;
  logic wp_n = 1'b1;
  logic hold_n = 1'b1;
  logic so;
  logic so_enable;
  logic boot_sck;
  logic boot_cs_n;
  logic boot_si;
  logic configuring;
  logic configured;
  logic [23:0] image_address;
  logic [31:0] image_version;
  logic [23:0] next_boot;
  int   loads;
  int   failed_loads;

  flash_model #(.BUSY_DIVIDER(1), .PROGRAM_NS(PROGRAM_NS), .ERASE_NS(ERASE_NS)) flash (
    .power_good (power_good),
    .sck        (configuring ? boot_sck : master_sck),
    .cs_n       (configuring ? boot_cs_n : master_cs_n),
    .si         (configuring ? boot_si : master_si),
    .so         (so),
    .so_enable  (so_enable),
    .wp_n       (wp_n),
    .hold_n     (hold_n)
  );

  boot_model boot (
    .power_good      (power_good),
    .programn_n      (programn_n),
    .follow_programn (1'b1),
    .configuring     (configuring),
    .configured      (configured),
    .image_address   (image_address),
    .image_version   (image_version),
    .next_boot       (next_boot),
    .loads           (loads),
    .failed_loads    (failed_loads),
    .sck             (boot_sck),
    .cs_n            (boot_cs_n),
    .si              (boot_si),
    .so              (so)
  );

  string test = "legal";
  int    failures = 0;

  function automatic void check(logic condition, string message);
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s at %.1f ns", test, message, $realtime);
    end
  endfunction

  // SPI master, mode 0, 25 MHz unless a test changes it
  real half_period = 20.0;
  real data_offset = 0.0;

  task automatic exchange(input logic [7:0] value, output logic [7:0] received);
    for (int index = 7; index >= 0; index--) begin
      // a zero delay here loses the IO0 event in Verilator, so it is left out
      if (data_offset > 0.0)
        #(data_offset);
      master_si = value[index];
      #(half_period - data_offset);
      master_sck = 1'b1;
      received[index] = so;
      #(half_period);
      master_sck = 1'b0;
    end
  endtask

  task automatic send(input logic [7:0] value);
    logic [7:0] ignored;
    exchange(value, ignored);
  endtask

  task automatic select();
    master_cs_n = 1'b0;
    #(half_period);
  endtask

  task automatic deselect(input real high_ns = 60.0);
    #(half_period);
    master_cs_n = 1'b1;
    #(high_ns);
  endtask

  task automatic command_with_address(input logic [7:0] command, input logic [23:0] address);
    select();
    send(command);
    send(address[23:16]);
    send(address[15:8]);
    send(address[7:0]);
  endtask

  task automatic write_enable();
    select();
    send(8'h06);
    deselect();
  endtask

  task automatic read_status(output logic [7:0] value);
    select();
    send(8'h05);
    exchange(8'h00, value);
    deselect();
  endtask

  task automatic wait_ready();
    logic [7:0] value;
    do
      read_status(value);
    while (value[0]);
  endtask

  task automatic read_bytes(input logic [23:0] address, input int count, output logic [7:0] data [$]);
    logic [7:0] value;
    data.delete();
    command_with_address(8'h03, address);
    for (int index = 0; index < count; index++) begin
      exchange(8'h00, value);
      data.push_back(value);
    end
    deselect();
  endtask

  task automatic program_page(input logic [23:0] address, input logic [7:0] data [$]);
    write_enable();
    command_with_address(8'h02, address);
    foreach (data[index])
      send(data[index]);
    deselect();
  endtask

  task automatic erase(input logic [23:0] address);
    write_enable();
    command_with_address(8'hD8, address);
    deselect();
  endtask

  // Flash contents from tb/flash/images.py
  logic [7:0] initial_flash [int unsigned];

  task automatic load_flash(input string folder);
    int file = $fopen({folder, "/flash.hex"}, "r");
    int unsigned address;
    int unsigned value;
    if (file == 0)
      $fatal(1, "cannot read %s/flash.hex", folder);
    while ($fscanf(file, "%h %h\n", address, value) == 2)
      initial_flash[address] = 8'(value);
    $fclose(file);
  endtask

  task automatic restore_flash();
    flash.erase_all();
    foreach (initial_flash[address])
      flash.poke(address, initial_flash[address]);
  endtask

  task automatic power_up();
    power_good = 1'b1;
    #1;
    wait (!configuring);
  endtask

  task automatic power_down();
    power_good = 1'b0;
    #100;
  endtask

  task automatic boot_from(input string what, input logic expect_configured, input logic [23:0] expected);
    power_down();
    power_up();
    check(configured == expect_configured,
          $sformatf("%s: configured %b, expected %b", what, configured, expect_configured));
    if (expect_configured && configured)
      check(image_address == expected, $sformatf("%s: image at 0x%06x booted, expected 0x%06x",
                                                 what, image_address, expected));
  endtask

  task automatic pulse_programn(input logic [23:0] expected, input string what);
    programn_n = 1'b0;
    #3000;
    programn_n = 1'b1;
    #1;
    wait (!configuring);
    check(configured && image_address == expected,
          $sformatf("%s: image at 0x%06x booted, expected 0x%06x", what, image_address, expected));
  endtask

  // Legal use and the boot rules
  task automatic legal();
    logic [7:0] value;
    logic [7:0] data [$];
    logic [7:0] page [$];
    int         differ;

    // identification and status
    select();
    send(8'h9F);
    for (int index = 0; index < 3; index++) begin
      exchange(8'h00, value);
      data.push_back(value);
    end
    deselect();
    check({data[0], data[1], data[2]} == 24'hEF_4018, "identification");
    read_status(value);
    check(value == 8'h00, $sformatf("status 0x%02x after power-up", value));
    write_enable();
    read_status(value);
    check(value == 8'h02, $sformatf("status 0x%02x after write enable", value));

    // erase shows busy, then clears WEL
    command_with_address(8'hD8, 24'h1F_1234);
    deselect();
    read_status(value);
    check(value == 8'h03, $sformatf("status 0x%02x during an erase", value));
    wait_ready();
    read_status(value);
    check(value == 8'h00, $sformatf("status 0x%02x after an erase", value));
    check(flash.stored(32'h1F_0000, 32'h20_0000) == 0, "the erase left bytes");

    // a page, programmed bits only go to 0, read back
    for (int index = 0; index < 256; index++)
      page.push_back(8'(index * 7 + 1));
    program_page(24'h1F_0000, page);
    wait_ready();
    read_bytes(24'h1F_0000, 256, data);
    check(data == page, "page read back");
    page = '{8'h0F};
    program_page(24'h1F_0010, page);
    wait_ready();
    check(flash.peek(32'h1F_0010) == (8'(16 * 7 + 1) & 8'h0F), "a program set bits back to 1");

    // a program cut after whole bytes programs them, one cut inside a byte is dropped
    write_enable();
    command_with_address(8'h02, 24'h1F_0100);
    for (int index = 0; index < 10; index++)
      send(8'h55);
    deselect();
    wait_ready();
    check(flash.stored(32'h1F_0100, 32'h1F_0200) == 10, "a program of 10 whole bytes");
    write_enable();
    command_with_address(8'h02, 24'h1F_0200);
    send(8'h55);
    master_si = 1'b0;
    #(half_period);
    master_sck = 1'b1;
    #(half_period);
    master_sck = 1'b0;
    deselect();
    read_status(value);
    check(value == 8'h02 && flash.stored(32'h1F_0200, 32'h1F_0300) == 0,
          $sformatf("a program cut inside a byte changed the flash (status 0x%02x)", value));

    // a read runs on past the end at 0
    read_bytes(24'hFF_FFFE, 4, data);
    check(data[0] == flash.peek(32'hFF_FFFE) && data[2] == flash.peek(0) && data[3] == flash.peek(1),
          "a read across the end of the flash");

    // power lost during a program and during an erase leaves bits undone
    for (int index = 0; index < 256; index++)
      page[index] = 8'h00;
    program_page(24'h1F_0300, page);
    #(PROGRAM_NS / 2);
    power_down();
    differ = 0;
    for (int index = 0; index < 256; index++)
      if (flash.peek(32'h1F_0300 + index) != 8'h00)
        differ++;
    check(differ > 0 && differ < 256, $sformatf("%0d bytes of a cut program left undone", differ));
    power_up();
    program_page(24'h1F_F000, page);
    wait_ready();
    erase(24'h1F_0000);
    #(ERASE_NS / 2);
    power_down();
    differ = flash.stored(32'h1F_0000, 32'h20_0000);
    check(differ > 0 && differ < 1 << 16, $sformatf("%0d bytes of a cut erase left unerased", differ));

    // boot rules
    restore_flash();
    boot_from("release 1.0", 1'b1, 24'h00_0000);
    pulse_programn(GOLDEN, "PROGRAMN from the primary image");
    pulse_programn(24'h00_0000, "PROGRAMN from the golden image");

    flash.poke(32'h00_1000, flash.peek(32'h00_1000) ^ 8'h01);
    boot_from("a CRC error", 1'b1, GOLDEN);
    restore_flash();
    flash.poke(32'h00_0103, 8'h00);
    boot_from("a wrong device ID", 1'b1, GOLDEN);
    restore_flash();
    flash.poke(32'h00_0101, 8'h00);
    boot_from("no preamble", 1'b1, GOLDEN);
    restore_flash();
    for (int unsigned address = 0; address < 1 << 16; address++)
      flash.poke(address, 8'hFF);
    boot_from("an erased first sector", 1'b1, GOLDEN);
    restore_flash();
    flash.poke(32'h00_010D, 8'hFF);
    boot_from("a length beyond the region", 1'b1, GOLDEN);
    restore_flash();
    flash.poke(32'h00_2000, flash.peek(32'h00_2000) ^ 8'h80);
    flash.poke(32'h20_2000, flash.peek(32'h20_2000) ^ 8'h80);
    boot_from("both images damaged", 1'b0, 24'h0);
    restore_flash();
    flash.poke(32'h00_2000, flash.peek(32'h00_2000) ^ 8'h80);
    flash.poke(JUMP_TABLE + 10, 8'h00);
    boot_from("no jump table", 1'b0, 24'h0);
    restore_flash();
    boot_from("release 1.0 again", 1'b1, 24'h00_0000);
  endtask

  // One broken rule per test
  task automatic violation();
    logic [7:0] page [$];
    case (test)
      "command_while_busy": begin
        erase(24'h1F_0000);
        command_with_address(8'h03, 24'h00_0000);
      end
      "program_without_write_enable": command_with_address(8'h02, 24'h1F_0000);
      "erase_without_write_enable":   command_with_address(8'hD8, 24'h1F_0000);
      "unsupported_command": begin
        select();
        send(8'h0B);
      end
      "write_enable_with_data": begin
        select();
        send(8'h06);
        send(8'h00);
      end
      "erase_with_data": begin
        write_enable();
        command_with_address(8'hD8, 24'h1F_0000);
        send(8'h00);
      end
      "page_boundary": begin
        for (int index = 0; index < 129; index++)
          page.push_back(8'h00);
        program_page(24'h1F_0080, page);
      end
      "short_deselect": begin
        write_enable();
        master_cs_n = 1'b0;
        #1;
        master_cs_n = 1'b1;
        #30;
        master_cs_n = 1'b0;
      end
      "input_setup": begin
        data_offset = half_period - 1.0;
        write_enable();
      end
      "input_hold": begin
        select();
        master_si = 1'b1;
        #(half_period);
        master_sck = 1'b1;
        #1;
        master_si = 1'b0;
      end
      "clock_too_fast": begin
        half_period = 8.0;
        write_enable();
      end
      "write_protect_low": begin
        wp_n = 1'b0;
        write_enable();
      end
      "power_lost_while_booting": begin
        power_down();
        power_good = 1'b1;
        #20_000;
        power_good = 1'b0;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    #1000;
    $display("FAIL %s: the model did not stop", test);
    $finish;
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("images=%s", folder))
      $fatal(1, "usage: +images=<folder> [+test=<name>]");
    void'($value$plusargs("test=%s", test));
    load_flash(folder);
    restore_flash();
    #100;
    power_up();
    check(configured && image_address == 0, "first power-up");
    if (test == "legal")
      legal();
    else
      violation();
    $display("%s %s (%0d failures)", failures == 0 ? "PASS" : "FAIL", test, failures);
    $finish;
  end

endmodule
