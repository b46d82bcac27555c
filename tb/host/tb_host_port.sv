// Unit testbench of the host port and the register decoder
`timescale 1ns / 1ps

module tb_host_port;

  import tcspc_pkg::*;

  string plant;

  initial begin
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    $timeformat(-9, 1, " ns", 12);
  end

  // clocks and resets

  logic clk_host;
  logic clk_core = 1'b0;
  logic rst_host = 1'b1;
  logic rst_core = 1'b1;
  real  core_half;
  int   wander;

  always begin
    wander = $urandom_range(600);
    core_half = 5.5555 + (wander - 300) / 1000.0;
    #(core_half);
    clk_core = !clk_core;
  end

  // bridge and port

  wire  [31:0] bridge_data;
  wire  [3:0]  bridge_be;
  logic        bridge_rxf_n;
  logic        bridge_txe_n;
  logic        bridge_rd_n;
  logic        bridge_wr_n;
  logic        bridge_oe_n;

  bridge_standin bridge (
    .bridge_clk(clk_host), .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n,
    .bridge_rd_n, .bridge_wr_n, .bridge_oe_n, .port_in_reset(rst_host)
  );

  logic        wb_cyc;
  logic        wb_stb;
  logic        wb_we;
  logic [3:0]  wb_sel;
  logic [15:2] wb_adr;
  logic [31:0] wb_dat_w;
  logic [31:0] wb_dat_r;
  logic        wb_ack;
  logic        wb_err;
  logic [31:0] up_data = '0;
  logic        up_valid = 1'b0;
  logic        up_last = 1'b0;
  logic        up_ready;

  host_port port (
    .clk_host, .rst_host, .clk_core, .rst_core,
    .bridge_data, .bridge_be, .bridge_rxf_n, .bridge_txe_n, .bridge_rd_n, .bridge_wr_n,
    .bridge_oe_n,
    .wb_cyc, .wb_stb, .wb_we, .wb_sel, .wb_adr, .wb_dat_w, .wb_dat_r, .wb_ack, .wb_err,
    .up_data, .up_valid, .up_last, .up_ready
  );

  // Wishbone routing: block 0xF0 to our slave, everything else to the decoder

  localparam logic [7:0] SLOW_BLOCK = 8'hF0;

  logic              slow_selected;
  logic              decode_ack;
  logic              decode_err;
  logic [31:0]       decode_data;
  logic              slow_ack = 1'b0;
  logic [31:0]       slow_data = '0;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [15:0]       reg_write;
  logic [15:0]       reg_read;
  logic [15:0][31:0] reg_rdata;
  logic [7:0]        reset_request;
  logic [2:0]        pll_locked = 3'b111;
  logic [3:0]        link_up = '0;
  logic [3:0]        link_aligned = '0;
  dpll_state_t       dpll_state = DPLL_ACQUIRE;

  assign slow_selected = wb_adr[15:8] == SLOW_BLOCK;

  wb_decode decoder (
    .clk_core, .rst_core,
    .wb_cyc(wb_cyc && !slow_selected), .wb_stb(wb_stb && !slow_selected), .wb_we, .wb_sel,
    .wb_adr, .wb_dat_w, .wb_dat_r(decode_data), .wb_ack(decode_ack), .wb_err(decode_err),
    .reg_addr, .reg_wdata, .reg_write, .reg_read, .reg_rdata, .reset_request,
    .pll_locked, .link_up, .link_aligned, .dpll_state
  );

  assign wb_ack   = slow_selected ? slow_ack : decode_ack;
  assign wb_err   = !slow_selected && decode_err;
  assign wb_dat_r = slow_selected ? slow_data : decode_data;

  // register blocks 1 to 5 answer a value made of block, offset and a per-block count
  // of writes, so a lost or doubled write shows in later reads

  int block_writes [16];

  function automatic logic [31:0] block_value(input int block, input logic [7:0] offset,
                                              input int writes);
    return {8'(block), offset, 16'(writes * 16'h0101 + 16'h2A5)};
  endfunction

  for (genvar block = 0; block < 16; block++) begin : g_block
    if (block >= 1 && block <= 5) begin : g_mapped
      always_ff @(posedge clk_core)
        if (reg_read[block])
          reg_rdata[block] <= block_value(block, reg_addr, block_writes[block]);
    end else begin : g_unmapped
      assign reg_rdata[block] = 32'hDEAD_0000 | block;
    end
  end

  // slow slave: acknowledges after slow_latency cycles, and forgets the access when
  // wb_cyc drops or the core resets

  int slow_latency = 4;
  int slow_count = 0;
  int slow_dropped = 0;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      slow_ack <= 1'b0;
      slow_count <= 0;
    end else begin
      slow_ack <= 1'b0;
      if (wb_cyc && wb_stb && slow_selected && !slow_ack) begin
        slow_count <= slow_count + 1;
        if (slow_count + 1 >= slow_latency) begin
          slow_ack <= 1'b1;
          slow_data <= {SLOW_BLOCK, 8'(wb_adr[7:2]), 16'hC0DE};
          slow_count <= 0;
        end
      end else begin
        if (slow_count != 0)
          slow_dropped <= slow_dropped + 1;
        slow_count <= 0;
      end
    end

  // results

  string test_name = "start";
  int    test_errors = 0;
  int    passed_tests = 0;
  int    failed_tests = 0;

  task automatic fail(input string message);
    test_errors++;
    if (test_errors <= 6)
      $display("  error in %s at %t: %s", test_name, $realtime, message);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed_tests++;
      $display("PASS %s", test_name);
    end else begin
      failed_tests++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
    test_name = "between tests";
    test_errors = 0;
  endtask

  // register map model

  logic [31:0] scratch = '0;
  int          block_writes_model [16];

  typedef struct {
    logic [7:0]  tag;
    logic [31:0] address;
    logic        error;
    logic [31:0] data;
    logic        access;    // reaches the Wishbone bus
    logic        write;
    logic [31:0] write_data;
  } command_t;

  function automatic logic [31:0] status_value();
    return {18'd0, 2'(dpll_state), link_aligned, link_up, 1'b0, pll_locked};
  endfunction

  // Expected outcome of one command, taken in command order.
  function automatic command_t model_command(input logic [7:0] opcode, input logic [7:0] tag,
                                             input logic [31:0] address,
                                             input logic [31:0] data);
    command_t result;
    int       block;
    logic [7:0] offset;
    result.tag = tag;
    result.address = address;
    result.write = opcode == CMD_WRITE;
    result.write_data = data;
    result.data = '0;
    result.error = 1'b0;
    result.access = 1'b1;
    if ((opcode != CMD_WRITE && opcode != CMD_READ) || address[1:0] != 2'b00 ||
        address >= 32'h1_0000) begin
      result.error = 1'b1;
      result.access = 1'b0;
      return result;
    end
    block = int'(address[15:8]);
    offset = address[7:0];
    if (block == 0) begin
      if (result.write) begin
        if (offset == 8'h08)
          scratch = data;
      end else begin
        case (offset)
          8'h00:   result.data = 32'h5443_5350;
          8'h04:   result.data = 32'h0001_0000;
          8'h08:   result.data = scratch;
          8'h10:   result.data = status_value();
          default: result.data = '0;
        endcase
      end
    end else if (block >= 1 && block <= 5) begin
      if (!result.write)
        result.data = block_value(block, offset, block_writes_model[block]);
      else
        block_writes_model[block]++;
    end else if (block == int'(SLOW_BLOCK)) begin
      if (!result.write)
        result.data = {SLOW_BLOCK, 8'(offset[7:2]), 16'hC0DE};
    end else begin
      result.error = 1'b1;
    end
    if (plant == "response" && tag == 8'h5C)
      result.data ^= 32'h1;
    return result;
  endfunction

  // scoreboards: responses in command order, Wishbone accesses in order

  command_t responses_due [$];
  command_t accesses_due [$];
  int       responses_seen = 0;
  int       accesses_seen = 0;
  logic [7:0] next_tag = 8'h00;

  task automatic command(input logic [7:0] opcode, input logic [31:0] address,
                         input logic [31:0] data = 32'h0, input logic [15:0] low_bits = '0);
    command_t expected;
    expected = model_command(opcode, next_tag, address, data);
    responses_due.push_back(expected);
    if (expected.access)
      accesses_due.push_back(expected);
    bridge.down_words.push_back({opcode, next_tag, low_bits});
    bridge.down_words.push_back(address);
    bridge.down_words.push_back(data);
    next_tag++;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    command(CMD_WRITE, address, data);
  endtask

  task automatic read_register(input logic [31:0] address);
    command(CMD_READ, address);
  endtask

  task automatic wait_responses(input int limit_us = 200);
    realtime start;
    start = $realtime;
    while (responses_due.size() > 0 && $realtime - start < limit_us * 1000.0)
      @(posedge clk_host);
    if (responses_due.size() > 0)
      fail($sformatf("%0d responses missing after %0d us, the next for tag %02x",
                     responses_due.size(), limit_us, responses_due[0].tag));
  endtask

  // upstream packets at the bridge

  // histogram frame and the response bound behind it
  localparam int FRAME_LENGTH = 1035;
  localparam int RESPONSE_WAIT_LIMIT = 1161;

  logic [31:0] frames_due [$];          // words of frame packets, header first
  int          frame_lengths_due [$];
  logic        frames_may_drop [$];     // a reset may cut or drop this one
  logic [31:0] packet [$];
  int          packet_length = -1;
  longint      host_edges = 0;
  longint      response_ready_edge [$];
  int          response_wait_max = 0;
  int          cut_packets = 0;

  always @(posedge clk_host) host_edges++;

  // Responses to a misframed stream are kept aside and judged by the test.
  logic        loose = 1'b0;
  logic [31:0] loose_words [$];

  task automatic take_response();
    command_t want;
    if (loose) begin
      foreach (packet[i])
        loose_words.push_back(packet[i]);
      responses_seen++;
      return;
    end
    if (packet[0][15:0] != 16'd3) begin
      fail($sformatf("response header %08x", packet[0]));
      return;
    end
    responses_seen++;
    if (responses_due.size() == 0) begin
      fail($sformatf("response for tag %02x without a command", packet[0][23:16]));
      return;
    end
    want = responses_due.pop_front();
    if (packet[0][23:16] != want.tag || packet[1] != {31'd0, want.error} ||
        packet[2] != want.address || packet[3] != want.data)
      fail($sformatf("response %02x %08x %08x %08x, expected tag %02x status %0d %08x %08x",
                     packet[0][23:16], packet[1], packet[2], packet[3], want.tag, want.error,
                     want.address, want.data));
  endtask

  task automatic take_frame();
    int length;
    while (frame_lengths_due.size() > 0) begin
      length = frame_lengths_due[0];
      if (packet.size() == length + 1 && packet[0] == frames_due[0])
        break;
      if (!frames_may_drop[0]) begin
        fail($sformatf("frame packet %08x arrived, %08x expected", packet[0], frames_due[0]));
        break;
      end
      repeat (length + 1) void'(frames_due.pop_front());
      void'(frame_lengths_due.pop_front());
      void'(frames_may_drop.pop_front());
    end
    if (frame_lengths_due.size() == 0) begin
      fail($sformatf("frame packet %08x without one sent", packet[0]));
      return;
    end
    foreach (packet[i])
      if (packet[i] !== frames_due[i]) begin
        fail($sformatf("frame packet %08x word %0d is %08x, sent %08x", packet[0], i,
                       packet[i], frames_due[i]));
        break;
      end
    repeat (packet.size()) void'(frames_due.pop_front());
    void'(frame_lengths_due.pop_front());
    void'(frames_may_drop.pop_front());
  endtask

  always @(bridge.took) begin
    if (packet.size() == 0)
      packet_length = int'(bridge.took_word[15:0]);
    packet.push_back(bridge.took_word);
    if (packet.size() == packet_length + 1) begin
      case (packet[0][31:24])
        PKT_RESPONSE: begin
          if (response_ready_edge.size() > 0) begin
            int waited;
            waited = int'(host_edges - response_ready_edge.pop_front());
            if (waited > response_wait_max)
              response_wait_max = waited;
          end
          take_response();
        end
        PKT_HISTOGRAM, PKT_STREAM: take_frame();
        default: fail($sformatf("packet type %02x", packet[0][31:24]));
      endcase
      packet = '{};
    end
  end

  // A host reset cuts what is going up, so the parser starts again at a header.
  always @(posedge rst_host)
    if (packet.size() > 0) begin
      cut_packets++;
      packet = '{};
    end

  // core side packet writer

  logic [31:0] up_words [$];
  logic        up_lasts [$];
  int          up_gap_percent = 0;

  task automatic send_packet(input logic [7:0] kind, input logic [7:0] unit, input int length,
                             input logic may_drop = 1'b0, input logic expect_it = 1'b1);
    logic [31:0] word;
    word = {kind, unit, 16'(length)};
    if (expect_it) begin
      frames_due.push_back(word);
      frame_lengths_due.push_back(length);
      frames_may_drop.push_back(may_drop);
    end
    up_words.push_back(word);
    up_lasts.push_back(length == 0);
    for (int i = 1; i <= length; i++) begin
      word = {unit, 8'(i >> 8), 8'(i), 8'($urandom)};
      if (expect_it)
        frames_due.push_back(word);
      up_words.push_back(word);
      up_lasts.push_back(i == length);
    end
  endtask

  always @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      up_valid <= 1'b0;
      up_words = '{};
      up_lasts = '{};
    end else begin
      if (up_valid && up_ready) begin
        void'(up_words.pop_front());
        void'(up_lasts.pop_front());
      end
      if (up_words.size() > 0 && $urandom_range(99) >= up_gap_percent) begin
        up_valid <= 1'b1;
        up_data <= up_words[0];
        up_last <= up_lasts[0];
      end else begin
        up_valid <= 1'b0;
      end
    end

  // Wishbone rules, checked on every core edge

  logic        access_open = 1'b0;
  logic        access_decode = 1'b0;
  int          access_age = 0;
  logic [15:2] open_adr;
  logic        open_we;
  logic [31:0] open_dat;
  int          protocol_errors = 0;
  logic [7:0]  pulses_seen [$];
  int          pulse_delays [$];
  longint      core_edges = 0;
  longint      last_ack_edge = 0;

  task automatic protocol(input string message);
    protocol_errors++;
    fail({"Wishbone: ", message});
  endtask

  // A reset counts from the edge after it was seen, so that a reset asserted by the
  // testbench in the same time step as an edge does not race the check.
  logic reset_seen = 1'b1;

  always @(posedge clk_core) begin
    core_edges++;
    if (wb_stb !== wb_cyc)
      protocol("stb differs from cyc");
    if (reset_seen && wb_cyc)
      protocol("cyc high during a reset");
    if (wb_ack && wb_err)
      protocol("ack and err together");
    if ((wb_ack || wb_err) && !wb_cyc)
      protocol("ack or err without cyc");
    if (wb_cyc && wb_sel != 4'hF)
      protocol($sformatf("sel %b", wb_sel));

    if (wb_cyc && !access_open) begin
      command_t want;
      access_open = 1'b1;
      access_decode = !slow_selected;
      access_age = 0;
      open_adr = wb_adr;
      open_we = wb_we;
      open_dat = wb_dat_w;
      accesses_seen++;
      if (accesses_due.size() == 0)
        protocol($sformatf("access to %04x without a command", {wb_adr, 2'b00}));
      else begin
        want = accesses_due.pop_front();
        if ({wb_adr, 2'b00} != want.address[15:0] || wb_we != want.write ||
            (want.write && wb_dat_w != want.write_data))
          protocol($sformatf("access %s %04x %08x, expected %s %04x %08x",
                             wb_we ? "write" : "read", {wb_adr, 2'b00}, wb_dat_w,
                             want.write ? "write" : "read", want.address[15:0],
                             want.write_data));
      end
    end else if (wb_cyc) begin
      access_age++;
      if (wb_adr != open_adr || wb_we != open_we || wb_dat_w != open_dat)
        protocol("address or data changed inside an access");
    end

    if (access_open && (wb_ack || wb_err)) begin
      if (access_decode && access_age != 2)
        protocol($sformatf("decoder answered in cycle %0d of the access, not cycle 2",
                           access_age));
      access_open = 1'b0;
      last_ack_edge = core_edges;
      response_ready_edge.push_back(host_edges);
    end else if (access_open && !wb_cyc) begin
      access_open = 1'b0;
    end

    if (reset_seen && up_ready)
      fail("up_ready high during a reset");
    reset_seen = rst_core || rst_host;

    if (reset_request != '0) begin
      pulses_seen.push_back(reset_request);
      pulse_delays.push_back(int'(core_edges - last_ack_edge));
    end
  end

  // register port rules of the decoder

  always @(posedge clk_core) begin
    logic [15:0] strobes;
    strobes = reg_read | reg_write;
    if ($countones(strobes) > 1 || (reg_read & reg_write) != '0)
      fail($sformatf("register strobes read %04x write %04x", reg_read, reg_write));
    if (strobes[0] || strobes[15:6] != '0)
      fail($sformatf("strobe to an unmapped or global block: read %04x write %04x", reg_read,
                     reg_write));
    if (reg_write != '0) begin
      int block;
      block = $clog2(reg_write);
      block_writes[block]++;
      if ({8'(block), reg_addr} != {open_adr, 2'b00} || reg_wdata != open_dat || !open_we)
        fail($sformatf("write strobe block %0d offset %02x data %08x for access %04x %08x",
                       block, reg_addr, reg_wdata, {open_adr, 2'b00}, open_dat));
    end
    if (reg_read != '0 && ({8'($clog2(reg_read)), reg_addr} != {open_adr, 2'b00} || open_we))
      fail($sformatf("read strobe %04x offset %02x for access %04x", reg_read, reg_addr,
                     {open_adr, 2'b00}));
  end

  // reset helpers: asserted at once, released just after an edge of their own clock

  task automatic host_reset(input int nanoseconds);
    rst_host = 1'b1;
    #(nanoseconds);
    @(posedge clk_host);
    #0.1 rst_host = 1'b0;
  endtask

  task automatic core_reset(input int nanoseconds);
    rst_core = 1'b1;
    scratch = '0;
    #(nanoseconds);
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge clk_host);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_frames(input int limit_us = 300);
    realtime start;
    start = $realtime;
    while ((frame_lengths_due.size() > 0 || up_words.size() > 0) &&
           $realtime - start < limit_us * 1000.0)
      @(posedge clk_host);
    if (frame_lengths_due.size() > 0 && !frames_may_drop[0])
      fail($sformatf("%0d frame packets missing", frame_lengths_due.size()));
    while (frame_lengths_due.size() > 0 && frames_may_drop[0]) begin
      repeat (frame_lengths_due[0] + 1) void'(frames_due.pop_front());
      void'(frame_lengths_due.pop_front());
      void'(frames_may_drop.pop_front());
    end
  endtask

  // tests

  initial begin
    int     accesses_before;
    int     responses_before;
    int     dropped_before;
    longint edge_at;
    longint taken_before;

    #1;
    core_cycles(3);
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
    host_cycles(2);
    host_reset(0);
    host_cycles(20);

    begin_test("identity_and_scratch");
    read_register(32'h0000);
    read_register(32'h0004);
    read_register(32'h0008);
    write_register(32'h0008, 32'hA5A5_0F0F);
    read_register(32'h0008);
    write_register(32'h0000, 32'h1234_5678);
    read_register(32'h0000);
    read_register(32'h000C);
    read_register(32'h0014);
    read_register(32'h00FC);
    wait_responses();
    end_test();

    begin_test("status_register");
    pll_locked = 3'b101;
    link_up = 4'b1010;
    link_aligned = 4'b0110;
    dpll_state = DPLL_LOCKED;
    core_cycles(4);
    read_register(32'h0010);
    wait_responses();
    pll_locked = 3'b111;
    dpll_state = DPLL_HOLDOVER;
    core_cycles(4);
    read_register(32'h0010);
    wait_responses();
    end_test();

    begin_test("register_blocks");
    for (int i = 0; i < 60; i++) begin
      logic [31:0] address;
      address = {16'd0, 8'($urandom_range(5, 1)), 6'($urandom), 2'b00};
      if ($urandom_range(1))
        write_register(address, $urandom);
      else
        read_register(address);
    end
    wait_responses();
    end_test();

    begin_test("unmapped_blocks_error");
    read_register(32'h0600);
    write_register(32'h0700, 32'h1);
    read_register(32'h1000);
    read_register(32'hFFFC);
    write_register(32'hEF04, 32'h2);
    wait_responses();
    end_test();

    begin_test("rejected_commands");
    accesses_before = accesses_seen;
    command(8'h53, 32'h0000);
    command(8'h00, 32'h0008, 32'h1);
    command(8'hFF, 32'h0008, 32'h2);
    command(CMD_READ, 32'h0002);
    command(CMD_WRITE, 32'h0009, 32'h3);
    command(CMD_READ, 32'h0001_0000);
    command(CMD_WRITE, 32'hFFFF_FFFC, 32'h4);
    command(CMD_READ, 32'h0000, 32'h0, 16'hBEEF);
    read_register(32'h0008);
    wait_responses();
    if (accesses_seen != accesses_before + 2)
      fail($sformatf("%0d bus accesses for 2 valid commands", accesses_seen - accesses_before));
    end_test();

    begin_test("command_order_one_register");
    write_register(32'h0008, 32'h1111_1111);
    write_register(32'h0008, 32'h2222_2222);
    read_register(32'h0008);
    for (int i = 0; i < 200; i++) begin
      case ($urandom_range(3))
        0: write_register(32'h0008, $urandom);
        1: read_register(32'h0008);
        2: read_register({16'd0, 8'($urandom_range(5, 1)), 8'h10});
        default: write_register({16'd0, 8'($urandom_range(5, 1)), 8'h20}, $urandom);
      endcase
    end
    wait_responses();
    end_test();

    begin_test("partial_packets");
    for (int i = 0; i < 20; i++) begin
      bridge.paused = 1'b1;
      read_register({16'd0, 8'($urandom_range(5, 0)), 8'h04});
      // the words trickle in with pauses between them
      for (int word = 0; word < 3; word++) begin
        bridge.paused = 1'b0;
        host_cycles(1);
        bridge.paused = 1'b1;
        host_cycles($urandom_range(i == 7 ? 120 : 40, 0));
      end
      bridge.paused = 1'b0;
    end
    wait_responses();
    end_test();

    begin_test("back_pressure");
    bridge.stall_percent = 20;
    bridge.stall_max = 9;
    for (int i = 0; i < 40; i++)
      read_register({16'd0, 8'($urandom_range(5, 0)), 8'h08});
    host_cycles(30);
    bridge.full = 1'b1;
    for (int i = 0; i < 40; i++)
      write_register(32'h0008, i);
    read_register(32'h0008);
    host_cycles(500);
    if (bridge.down_words.size() == 0)
      fail("every command word was read while no response could leave");
    bridge.full = 1'b0;
    wait_responses();
    bridge.stall_percent = 0;
    if (bridge.refused == 0)
      fail("no word was refused, so the test shows nothing");
    end_test();

    begin_test("response_during_frame_packet");
    response_wait_max = 0;
    response_ready_edge = '{};
    slow_latency = 1_000_000;
    read_register({16'h0, SLOW_BLOCK, 8'h30});
    for (int i = 0; i < 12; i++)
      read_register({16'd0, 8'($urandom_range(5, 0)), 8'h08});
    wait (wb_cyc);
    taken_before = bridge.taken;
    send_packet(PKT_HISTOGRAM, 8'h01, FRAME_LENGTH);

    // The slow read is acknowledged once the frame's header has left, so its
    // response waits for nearly the whole frame.
    wait (bridge.taken > taken_before);
    slow_latency = 1;
    wait_responses();
    wait_frames();
    slow_latency = 4;

    $display("  longest response wait %0d host cycles, limit %0d", response_wait_max,
             RESPONSE_WAIT_LIMIT);
    if (response_wait_max > RESPONSE_WAIT_LIMIT)
      fail($sformatf("a response waited %0d host cycles", response_wait_max));
    if (response_wait_max < FRAME_LENGTH)
      fail("no response waited for the whole frame, so the test shows nothing");
    end_test();

    begin_test("frames_whole_in_order");
    up_gap_percent = 30;
    bridge.stall_percent = 10;
    bridge.stall_max = 5;
    send_packet(PKT_HISTOGRAM, 8'h02, FRAME_LENGTH);
    send_packet(PKT_STREAM, 8'h00, 0);
    send_packet(PKT_STREAM, 8'h00, 1);
    send_packet(PKT_STREAM, 8'h00, 2048);
    send_packet(PKT_HISTOGRAM, 8'h03, FRAME_LENGTH);
    for (int i = 0; i < 10; i++) begin
      read_register(32'h0008);
      host_cycles($urandom_range(200));
    end
    send_packet(PKT_STREAM, 8'h00, 17);
    wait_responses();
    wait_frames(500);
    up_gap_percent = 0;
    bridge.stall_percent = 0;
    end_test();

    begin_test("oversize_packet_dropped");
    send_packet(PKT_STREAM, 8'h09, 2100, 1'b0, 1'b0);
    send_packet(PKT_STREAM, 8'h0A, 40);
    read_register(32'h0000);
    wait_responses();
    wait_frames();
    end_test();

    begin_test("reset_ctrl_pulses");
    pulses_seen = '{};
    pulse_delays = '{};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_register(32'h000C, 32'(1) << bit_index);
      wait_responses();
      core_cycles(12);
    end
    read_register(32'h000C);
    wait_responses();
    if (pulses_seen.size() != 7)
      fail($sformatf("%0d reset pulses for 8 writes, one of them to the reserved bit",
                     pulses_seen.size()));
    foreach (pulses_seen[i]) begin
      if ($countones(pulses_seen[i]) != 1 || pulses_seen[i][3])
        fail($sformatf("reset_request %08b", pulses_seen[i]));
      if (pulse_delays[i] != 8)
        fail($sformatf("reset_request %08b came %0d core cycles after the acknowledgement",
                       pulses_seen[i], pulse_delays[i]));
    end
    end_test();

    begin_test("reset_ctrl_core_reset_answered");
    pulses_seen = '{};
    write_register(32'h000C, 32'h1);
    fork
      begin
        wait (pulses_seen.size() > 0);
        core_cycles(3);
        core_reset(300);
      end
      wait_responses();
    join
    read_register(32'h0008);
    wait_responses();
    end_test();

    begin_test("core_reset_open_access");
    accesses_before = accesses_seen;
    slow_latency = 400;
    read_register({16'h0, SLOW_BLOCK, 8'h10});
    wait (wb_cyc);
    core_cycles(30);
    responses_due[0].error = 1'b1;
    responses_due[0].data = '0;
    rst_core = 1'b1;
    scratch = '0;
    host_cycles(20);
    // a command that arrives during the reset runs as soon as it ends
    read_register(32'h0000);
    host_cycles(20);
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
    edge_at = core_edges;
    wait (wb_cyc);
    if (core_edges - edge_at > 12)
      fail($sformatf("the waiting command started %0d core cycles after the reset",
                     core_edges - edge_at));
    wait_responses();
    core_cycles(200);
    if (accesses_seen != accesses_before + 2)
      fail($sformatf("%0d bus accesses for one aborted and one new command",
                     accesses_seen - accesses_before));
    slow_latency = 4;
    end_test();

    begin_test("host_reset_open_access");
    slow_latency = 400;
    accesses_before = accesses_seen;
    responses_before = responses_seen;
    dropped_before = slow_dropped;
    read_register({16'h0, SLOW_BLOCK, 8'h20});
    wait (wb_cyc);
    core_cycles(20);
    void'(responses_due.pop_front());
    rst_host = 1'b1;
    #0.5;
    if (wb_cyc)
      fail("wb_cyc still high after the host reset");
    host_cycles(10);
    // a command waits in the bridge for the first cycle after the reset
    slow_latency = 4;
    read_register(32'h0008);
    @(posedge clk_host);
    #0.1 rst_host = 1'b0;
    wait_responses();
    core_cycles(200);
    if (accesses_seen != accesses_before + 2)
      fail($sformatf("%0d bus accesses for one aborted and one new command",
                     accesses_seen - accesses_before));
    if (responses_seen != responses_before + 1)
      fail($sformatf("%0d responses for one aborted and one new command",
                     responses_seen - responses_before));
    if (slow_dropped != dropped_before + 1)
      fail("the slave never saw the open access end without an acknowledgement");
    end_test();

    begin_test("core_reset_frame_going_up");
    bridge.stall_percent = 30;
    bridge.stall_max = 4;
    send_packet(PKT_HISTOGRAM, 8'h04, FRAME_LENGTH);
    wait (up_words.size() == 0);
    send_packet(PKT_HISTOGRAM, 8'h05, FRAME_LENGTH, 1'b1, 1'b0);
    taken_before = bridge.taken;
    wait (bridge.taken > taken_before + 100 && up_words.size() < 600);
    rst_core = 1'b1;
    scratch = '0;
    core_cycles(30);
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
    // the next packet is offered from the first cycle after the reset
    send_packet(PKT_STREAM, 8'h06, 300);
    read_register(32'h0004);
    wait_responses();
    wait_frames();
    bridge.stall_percent = 0;
    end_test();

    begin_test("host_reset_packets");
    bridge.stall_percent = 30;
    send_packet(PKT_HISTOGRAM, 8'h07, FRAME_LENGTH, 1'b1);
    send_packet(PKT_HISTOGRAM, 8'h08, FRAME_LENGTH, 1'b1);
    taken_before = bridge.taken;
    wait (bridge.taken > taken_before + 300);
    host_reset(100);
    read_register(32'h0008);
    send_packet(PKT_STREAM, 8'h0B, 64);
    wait_responses();
    wait_frames();
    bridge.stall_percent = 0;
    end_test();

    begin_test("framing_recovery");
    accesses_before = accesses_seen;
    loose = 1'b1;
    loose_words = '{};
    // A write whose data word was lost takes the next command's first word as its
    // data, and every command after it is read one word late.
    bridge.down_words.push_back({CMD_WRITE, 8'h77, 16'h0});
    bridge.down_words.push_back(32'h0000_0008);
    for (int i = 0; i < 6; i++) begin
      bridge.down_words.push_back({CMD_READ, 8'h78 + 8'(i), 16'h0});
      bridge.down_words.push_back(32'h0000_0000);
      bridge.down_words.push_back(32'h0);
    end
    accesses_due.push_back('{tag: 8'h77, address: 32'h8, error: 1'b0, data: 32'h0, access: 1'b1,
                             write: 1'b1, write_data: {CMD_READ, 8'h78, 16'h0}});
    scratch = {CMD_READ, 8'h78, 16'h0};
    host_cycles(600);
    if (loose_words.size() != 24)
      fail($sformatf("%0d response words for six commands", loose_words.size()));
    else begin
      if (loose_words[0] != 32'h0177_0003 || loose_words[1] != 0)
        fail($sformatf("shifted write answered %08x status %0d", loose_words[0], loose_words[1]));
      for (int i = 1; i < 6; i++)
        if (loose_words[4 * i + 1] != 1)
          fail($sformatf("misread command %0d answered with status %0d", i,
                         loose_words[4 * i + 1]));
    end
    if (accesses_seen != accesses_before + 1)
      fail($sformatf("%0d bus accesses from a shifted stream", accesses_seen - accesses_before));

    // one extra word before a read of ID puts the host back in step
    loose_words = '{};
    bridge.down_words.push_back(32'h0);
    bridge.down_words.push_back({CMD_READ, 8'h90, 16'h0});
    bridge.down_words.push_back(32'h0000_0000);
    bridge.down_words.push_back(32'h0);
    accesses_due.push_back('{tag: 8'h90, address: 32'h0, error: 1'b0, data: 32'h0, access: 1'b1,
                             write: 1'b0, write_data: 32'h0});
    host_cycles(300);
    if (loose_words.size() != 8 || loose_words[5] != 0 ||
        loose_words[4] != 32'h0190_0003 || loose_words[7] != 32'h5443_5350)
      fail("the read of ID after one extra word did not answer with its tag and ID");
    loose = 1'b0;
    read_register(32'h0008);
    wait_responses();
    end_test();

    begin_test("wishbone_protocol");
    if (protocol_errors != 0)
      fail($sformatf("%0d protocol errors in the run", protocol_errors));
    if (accesses_due.size() != 0)
      fail($sformatf("%0d accesses never seen", accesses_due.size()));
    end_test();

    begin_test("bridge_pins");
    if (bridge.violations != 0)
      fail($sformatf("%0d violations, the first %s", bridge.violations, bridge.first_violation));
    end_test();

    $display("%0d responses, %0d accesses, %0d words taken and %0d refused by the bridge, %0d cut packets",
             responses_seen, accesses_seen, bridge.taken, bridge.refused, cut_packets);
    if (failed_tests == 0 && passed_tests > 0) begin
      $display("PASS tb_host_port: %0d tests", passed_tests);
      $finish;
    end
    $fatal(1, "FAIL tb_host_port: %0d of %0d tests failed", failed_tests,
           failed_tests + passed_tests);
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_host_port: time-out in %s", test_name);
  end

endmodule
