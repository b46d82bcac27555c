// Unit testbench of the reset controller and the reference block
`timescale 1ns / 1ps

module tb_top_blocks;

  // clocks

  localparam real MEM_PERIOD  = 8.0;
  localparam real CORE_PERIOD = 11.111;
  localparam real HOST_PERIOD = 10.0;

  logic clk_mem  = 1'b0;
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic core_running = 1'b1;
  logic host_running = 1'b1;

  always #(MEM_PERIOD / 2.0) clk_mem = !clk_mem;

  // The core clock wanders by up to 0.25 ns a half period, so its phase against
  // clk_mem sweeps through every value many times in a run.
  real core_half;
  int  wander;

  always begin
    wander = $urandom_range(500);
    core_half = CORE_PERIOD / 2.0 + (wander - 250) / 1000.0;
    #(core_half);
    if (core_running)
      clk_core = !clk_core;
  end

  always begin
    #(HOST_PERIOD / 2.0);
    if (host_running)
      clk_host = !clk_host;
  end

  // design

  logic        mem_locked  = 1'b0;
  logic        core_locked = 1'b0;
  logic        host_locked = 1'b0;
  logic [7:0]  reset_request = '0;
  logic        rst_por;
  logic        por_level;
  logic        rst_mem;
  logic        rst_core;
  logic        rst_host;
  logic [3:0]  rst_link;
  logic [15:0] decimation  = 16'd64;
  logic [3:0]  sync_select = 4'b0001;
  logic [31:0] mirror_time;
  logic [3:0]  control_bits;

  reset_ctrl reset_controller (
    .clk_mem, .clk_core, .clk_host, .mem_locked, .core_locked, .host_locked, .reset_request,
    .rst_por, .por_level, .rst_mem, .rst_core, .rst_host, .rst_link
  );

  ref_block reference (
    .clk_mem, .rst_por, .por_level, .clk_core, .rst_core, .decimation, .sync_select,
    .mirror_time, .control_bits
  );

  // planted faults

  string plant;

  initial
    if (!$value$plusargs("plant=%s", plant))
      plant = "";

  // results

  string test_name = "start";
  int    test_errors = 0;
  int    failed_tests = 0;
  int    passed_tests = 0;

  task automatic fail(input string message);
    test_errors++;
    if (test_errors <= 5)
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

  // reset edges

  localparam int POR  = 0;
  localparam int MEM  = 1;
  localparam int CORE = 2;
  localparam int HOST = 3;
  localparam int LINK = 4;

  logic [7:0] resets;
  assign resets = {rst_link, rst_host, rst_core, rst_mem, rst_por};

  string reset_names [8] = '{"rst_por", "rst_mem", "rst_core", "rst_host",
                             "rst_link[0]", "rst_link[1]", "rst_link[2]", "rst_link[3]"};

  realtime last_mem_edge;
  realtime last_core_edge;
  realtime last_host_edge;
  longint  mem_edges;
  longint  core_edges;
  longint  host_edges;

  always @(posedge clk_mem)  begin last_mem_edge = $realtime;  mem_edges++;  end
  always @(posedge clk_core) begin last_core_edge = $realtime; core_edges++; end
  always @(posedge clk_host) begin last_host_edge = $realtime; host_edges++; end

  int      rises [8];
  realtime rise_time [8];
  realtime fall_time [8];
  longint  fall_edge [8];

  // Every reset must leave reset on an edge of its own clock. The link resets leave
  // the controller on clk_mem, and link_rx releases them again on clk_link.
  for (genvar r = 0; r < 8; r++) begin : g_edges
    always @(posedge resets[r]) begin
      rises[r]++;
      rise_time[r] = $realtime;
    end

    always @(negedge resets[r]) begin
      realtime edge_time;
      edge_time = r == CORE ? last_core_edge : r == HOST ? last_host_edge : last_mem_edge;
      fall_time[r] = $realtime;
      fall_edge[r] = r == CORE ? core_edges : r == HOST ? host_edges : mem_edges;
      if (edge_time != $realtime)
        fail($sformatf("%s released at %0.3f ns, not on its clock edge (last at %0.3f ns)",
                       reset_names[r], $realtime, edge_time));
    end
  end

  // mirror in the mem domain

  // mem_count counts clk_mem cycles since the power-on reset ended, sampled on the
  // falling edge, so the mirror reads mem_count - 4097 there.
  longint      mem_count;
  logic [19:0] gray_before;
  logic        gray_started;
  int          gray_errors;

  function automatic logic [19:0] gray_to_binary(input logic [19:0] gray);
    logic [19:0] binary;
    binary[19] = gray[19];
    for (int i = 18; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  always @(negedge clk_mem) begin
    if (rst_por) begin
      mem_count = 0;
      gray_started = 1'b0;
    end else begin
      mem_count++;
      if (gray_started) begin
        if ($countones(reference.mirror_gray ^ gray_before) != 1 ||
            gray_to_binary(reference.mirror_gray) != gray_to_binary(gray_before) + 20'd1) begin
          gray_errors++;
          fail($sformatf("mirror_gray stepped from %05x to %05x", gray_before,
                         reference.mirror_gray));
        end
      end
      gray_started = 1'b1;
    end
    gray_before = reference.mirror_gray;
  end

  // mirror in the core domain

  logic [31:0] mirror_before;
  int          core_settled;
  int          mirror_errors;
  int          lag_low = 99;
  int          lag_high = -99;

  always @(negedge clk_core) begin
    if (rst_core || rst_por) begin
      core_settled = 0;
    end else begin
      // the core copy follows the mirror again within three cycles of a core reset
      if (core_settled >= 3) begin
        int step;
        int lag;
        step = int'((mirror_time - mirror_before) >> 13);
        lag = int'((32'(mem_count - 4097) - (mirror_time >> 13)) & 32'h7FFFF);
        if (lag > 32'h40000)
          lag -= 32'h80000;
        if (mirror_time[12:0] != '0 || (core_settled > 3 && step > 3)) begin
          mirror_errors++;
          fail($sformatf("mirror_time moved from %08x to %08x", mirror_before, mirror_time));
        end
        if (lag < -1 || lag > 6) begin
          mirror_errors++;
          fail($sformatf("mirror_time %08x lags the mirror by %0d counts", mirror_time, lag));
        end
        if (lag < lag_low)  lag_low = lag;
        if (lag > lag_high) lag_high = lag;
      end
      core_settled++;
    end
    mirror_before = mirror_time;
  end

  // control stream

  function automatic logic [7:0] crc8(input logic [39:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 39; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    if (plant == "crc")
      crc ^= 8'h01;
    return crc;
  endfunction

  function automatic logic frame_valid(input logic [63:0] frame);
    return frame[63:48] == 16'hB4E2 && frame[31:28] == '0 && frame[23:8] == '0 &&
           frame[7:0] == crc8(frame[47:8]);
  endfunction

  // Accepted (decimation, sync select) pairs. A frame must carry one of them whole.
  logic [19:0] accepted [$];
  logic [63:0] shift [4];
  logic [63:0] last_frame [4];
  int          frame_phase [4];
  int          frames_seen [4];
  int          zero_frames [4];
  longint      zero_frame_end [4];
  int          frame_errors;
  logic [19:0] last_settings [4];
  int          cleared_run [4];
  int          cleared_run_max;

  // The example frames give the sync channel only to the sync board. The handshake
  // checks also take the channel on every board, which control_frame_example rejects.
  // A frame with D = 0 names no sync board.
  function automatic logic frame_matches(input logic [63:0] frame, input int link,
                                         input logic [19:0] settings);
    logic sync_board;
    sync_board = settings[3:2] == 2'(link) && settings[19:4] != '0;
    return frame[47:32] == settings[19:4] && frame[25] == sync_board &&
           (frame[27:26] == settings[1:0] || (!sync_board && frame[27:26] == 2'd0));
  endfunction

  always @(negedge clk_mem) begin
    for (int link = 0; link < 4; link++) begin
      if (rst_por) begin
        frame_phase[link] = -1;
        shift[link] = '0;
      end else begin
        shift[link] = {shift[link][62:0], control_bits[link]};
        if (frame_phase[link] < 0) begin
          if (mem_count >= 64 && frame_valid(shift[link]))
            frame_phase[link] = int'(mem_count % 64);
        end
        if (frame_phase[link] >= 0 && int'(mem_count % 64) == frame_phase[link]) begin
          logic known;
          frames_seen[link]++;
          last_frame[link] = shift[link];
          if (!frame_valid(shift[link])) begin
            frame_errors++;
            fail($sformatf("link %0d control frame %016x is malformed", link, shift[link]));
          end
          known = 1'b0;
          foreach (accepted[i])
            if (frame_matches(shift[link], link, accepted[i])) begin
              known = 1'b1;
              last_settings[link] = accepted[i];
            end
          if (!known) begin
            frame_errors++;
            fail($sformatf("link %0d control frame %016x carries settings never set",
                           link, shift[link]));
          end
          // frames with the cleared settings in a row, while the core holds others
          if (shift[link][47:25] == '0 && {decimation, sync_select} != '0) begin
            cleared_run[link]++;
            if (cleared_run[link] > cleared_run_max)
              cleared_run_max = cleared_run[link];
          end else begin
            cleared_run[link] = 0;
          end
          if (shift[link][24]) begin
            zero_frames[link]++;
            zero_frame_end[link] = mem_count;
          end
        end
      end
    end
  end

  // first two frames after each power-on, bit by bit
  int           first_count;
  logic [127:0] first_bits [4];

  always @(negedge clk_mem)
    if (rst_por) begin
      first_count = 0;
    end else begin
      first_count++;
      if (first_count >= 2 && first_count <= 129)
        for (int link = 0; link < 4; link++)
          first_bits[link] = {first_bits[link][126:0], control_bits[link]};
    end

  // The first frame leaves on the first clk_mem edge after the power-on reset, which
  // the counter above samples as its second cycle. The core is still in reset when
  // its payload is taken, so every board gets D = 0 and no sync enable.
  task automatic check_first_frames();
    logic [63:0] first, second;
    wait (first_count >= 130);
    for (int link = 0; link < 4; link++) begin
      first  = first_bits[link][127:64];
      second = first_bits[link][63:0];
      if (first != 64'hB4E2_0000_0000_0000)
        fail($sformatf("link %0d first frame %016x", link, first));
      if (!frame_valid(second) || (second[47:32] == '0 && second[25]))
        fail($sformatf("link %0d second frame %016x", link, second));
    end
  endtask

  // stimulus helpers

  task automatic mem_cycles(input int count);
    repeat (count) @(posedge clk_mem);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Inputs change on the falling edge, half a cycle away from the design's edge.
  task automatic request(input logic [7:0] bits);
    @(negedge clk_core);
    reset_request = bits;
    @(negedge clk_core);
    reset_request = '0;
  endtask

  task automatic set_settings(input logic [15:0] value, input logic [3:0] select);
    accepted.push_back({value, select});
    @(negedge clk_core);
    decimation = value;
    sync_select = select;
  endtask

  task automatic keep_only_current();
    accepted = '{};
    accepted.push_back({decimation, sync_select});
  endtask

  function automatic real period_of(input int r);
    return r == CORE ? CORE_PERIOD : r == HOST ? HOST_PERIOD : MEM_PERIOD;
  endfunction

  // One request bit alone: the target asserts within a few mem cycles, holds for 32
  // mem cycles and then 16 of its own, and no other reset moves.
  task automatic single_request(input int bit_index, input int target);
    int      earlier [8];
    realtime start;
    real     low;
    real     high;
    foreach (earlier[r]) earlier[r] = rises[r];
    start = $realtime;
    request(8'(1) << bit_index);
    mem_cycles(120);
    if (rises[target] != earlier[target] + 1)
      fail($sformatf("%s rose %0d times", reset_names[target], rises[target] - earlier[target]));
    else if (rise_time[target] - start > 90.0)
      fail($sformatf("%s asserted %0.1f ns after the request", reset_names[target],
                     rise_time[target] - start));
    if (resets[target])
      fail($sformatf("%s still asserted", reset_names[target]));
    low = 32 * MEM_PERIOD - MEM_PERIOD;
    high = 32 * MEM_PERIOD + 3 * MEM_PERIOD;
    if (target < LINK) begin
      low += 16 * period_of(target);
      high += 19 * period_of(target);
    end
    if (fall_time[target] - rise_time[target] < low ||
        fall_time[target] - rise_time[target] > high)
      fail($sformatf("%s held %0.1f ns, expected %0.1f to %0.1f", reset_names[target],
                     fall_time[target] - rise_time[target], low, high));
    for (int r = 0; r < 8; r++)
      if (r != target && rises[r] != earlier[r])
        fail($sformatf("%s moved on request bit %0d", reset_names[r], bit_index));
  endtask

  // tests

  localparam logic [19:0] SETTINGS_A = {16'h5A5A, 4'b0101};
  localparam logic [19:0] SETTINGS_B = {16'hA5A5, 4'b1010};

  initial begin
    int earlier [8];
    int errors_before;
    longint  edge_at;

    accepted.push_back('0);
    accepted.push_back({decimation, sync_select});

    // power-on
    begin_test("power_on_hold");
    #1;
    if (resets != 8'hFF)
      fail($sformatf("resets %08b at configuration, all must be asserted", resets));
    $timeformat(-9, 1, " ns", 12);
    #99;
    @(posedge clk_mem);
    #1 mem_locked = 1'b1;
    edge_at = mem_edges;
    #100 core_locked = 1'b1;
    host_locked = 1'b1;
    wait (!rst_por);
    #0.1;
    if (fall_edge[POR] - edge_at < 1024 || fall_edge[POR] - edge_at > 1028)
      fail($sformatf("rst_por released %0d mem cycles after lock", fall_edge[POR] - edge_at));
    if (rises[POR] != 1)
      fail("rst_por pulsed during the hold");
    edge_at = core_edges;
    wait (!rst_core);
    #0.1;
    if (core_edges - edge_at < 16 || core_edges - edge_at > 20)
      fail($sformatf("rst_core released %0d core cycles after rst_por", core_edges - edge_at));
    mem_cycles(60);
    if (resets != '0)
      fail($sformatf("resets %08b still asserted after power-on", resets));
    for (int r = MEM; r < 8; r++)
      if (fall_time[r] < fall_time[POR])
        fail($sformatf("%s left reset before rst_por", reset_names[r]));
    end_test();

    begin_test("first_frames_after_power_on");
    check_first_frames();
    end_test();

    // every request bit alone
    begin_test("request_core_alone");
    single_request(0, CORE);
    end_test();

    begin_test("requested_core_reset_once");
    foreach (earlier[r]) earlier[r] = rises[r];
    mem_cycles(500);
    if (rises[CORE] != earlier[CORE])
      fail("the core reset repeated itself without a new request");
    end_test();

    begin_test("request_mem_alone");
    single_request(1, MEM);
    end_test();

    begin_test("request_host_alone");
    single_request(2, HOST);
    end_test();

    for (int link = 0; link < 4; link++) begin
      begin_test($sformatf("request_link%0d_alone", link));
      single_request(4 + link, LINK + link);
      end_test();
    end

    begin_test("request_reserved_bit3");
    foreach (earlier[r]) earlier[r] = rises[r];
    request(8'h08);
    mem_cycles(120);
    for (int r = 0; r < 8; r++)
      if (rises[r] != earlier[r])
        fail($sformatf("%s moved on the reserved bit", reset_names[r]));
    end_test();

    begin_test("request_three_targets_one_cycle");
    foreach (earlier[r]) earlier[r] = rises[r];
    request(8'h15);
    mem_cycles(150);
    for (int r = 0; r < 8; r++)
      if (rises[r] != earlier[r] + ((r == CORE || r == HOST || r == LINK) ? 1 : 0))
        fail($sformatf("%s rose %0d times", reset_names[r], rises[r] - earlier[r]));
    end_test();

    // requests in the first core cycle after a core reset ends
    begin_test("request_first_cycle_after_core_reset");
    foreach (earlier[r]) earlier[r] = rises[r];
    request(8'h01);
    @(negedge rst_core);
    @(negedge clk_core);
    reset_request = 8'h03;
    @(negedge clk_core);
    reset_request = '0;
    mem_cycles(200);
    if (rises[CORE] != earlier[CORE] + 2)
      fail($sformatf("rst_core rose %0d times for two requests", rises[CORE] - earlier[CORE]));
    if (rises[MEM] != earlier[MEM] + 1)
      fail($sformatf("rst_mem rose %0d times", rises[MEM] - earlier[MEM]));
    if (rises[HOST] != earlier[HOST] || rises[POR] != earlier[POR])
      fail("another reset moved");
    end_test();

    // PLL lock loss with the clock stopped
    begin_test("core_pll_unlock");
    foreach (earlier[r]) earlier[r] = rises[r];
    @(negedge clk_core);
    core_running = 1'b0;
    core_locked = 1'b0;
    mem_cycles(4);
    if (!rst_core)
      fail("rst_core not asserted with the core clock stopped");
    #500;
    core_running = 1'b1;
    #200;
    core_locked = 1'b1;
    edge_at = core_edges;
    wait (!rst_core);
    #0.1;
    if (core_edges - edge_at < 16 || core_edges - edge_at > 22)
      fail($sformatf("rst_core released %0d core cycles after lock", core_edges - edge_at));
    for (int r = 0; r < 8; r++)
      if (rises[r] != earlier[r] + (r == CORE ? 1 : 0))
        fail($sformatf("%s rose %0d times", reset_names[r], rises[r] - earlier[r]));
    end_test();

    begin_test("host_pll_unlock");
    foreach (earlier[r]) earlier[r] = rises[r];
    @(negedge clk_host);
    host_running = 1'b0;
    host_locked = 1'b0;
    mem_cycles(4);
    if (!rst_host)
      fail("rst_host not asserted with the host clock stopped");
    #500;
    host_running = 1'b1;
    #200;
    host_locked = 1'b1;
    edge_at = host_edges;
    wait (!rst_host);
    #0.1;
    if (host_edges - edge_at < 16 || host_edges - edge_at > 22)
      fail($sformatf("rst_host released %0d host cycles after lock", host_edges - edge_at));
    for (int r = 0; r < 8; r++)
      if (rises[r] != earlier[r] + (r == HOST ? 1 : 0))
        fail($sformatf("%s rose %0d times", reset_names[r], rises[r] - earlier[r]));
    end_test();

    // control stream contents
    begin_test("control_frame_example");
    set_settings(16'd48, 4'b0110);
    mem_cycles(5 * 64);
    keep_only_current();
    mem_cycles(2 * 64);
    if (last_frame[1] != 64'hB4E2_0030_0A00_002E)
      fail($sformatf("board 1 frame %016x", last_frame[1]));
    if (last_frame[0] != 64'hB4E2_0030_0000_00A9)
      fail($sformatf("board 0 frame %016x", last_frame[0]));
    end_test();

    begin_test("decimation_changes_whole");
    for (int i = 0; i < 40; i++) begin
      set_settings(i % 2 ? SETTINGS_A[19:4] : SETTINGS_B[19:4],
                   i % 2 ? SETTINGS_A[3:0] : SETTINGS_B[3:0]);
      core_cycles($urandom_range(1, 60));
    end
    set_settings(16'd96, 4'b1111);
    mem_cycles(4 * 64);
    for (int link = 0; link < 4; link++)
      if (last_settings[link] != {16'd96, 4'b1111})
        fail($sformatf("link %0d still sends %05x", link, last_settings[link]));
    keep_only_current();
    end_test();

    // core resets that meet a transfer at every offset
    begin_test("core_reset_during_transfer");
    cleared_run_max = 0;
    for (int offset = 0; offset < 16; offset++) begin
      set_settings(SETTINGS_A[19:4], SETTINGS_A[3:0]);
      mem_cycles(3 * 64);
      keep_only_current();
      accepted.push_back('0);
      accepted.push_back(SETTINGS_B);
      fork
        request(8'h01);
        begin
          core_cycles(offset);
          @(negedge clk_core);
          decimation = SETTINGS_B[19:4];
          sync_select = SETTINGS_B[3:0];
        end
      join
      wait (rst_core);
      wait (!rst_core);
    #0.1;
      mem_cycles(4 * 64);
      for (int link = 0; link < 4; link++)
        if (last_settings[link] != SETTINGS_B)
          fail($sformatf("offset %0d: link %0d sends %05x after the reset", offset, link,
                         last_settings[link]));
    end
    if (cleared_run_max > 1)
      fail($sformatf("%0d frames in a row carried the cleared settings", cleared_run_max));
    keep_only_current();
    end_test();

    // zero command, after the mirror has passed zero
    wait (mem_count > 4200);
    begin_test("zero_command_once");
    for (int link = 0; link < 4; link++) begin
      if (zero_frames[link] != 1)
        fail($sformatf("link %0d sent %0d zero commands", link, zero_frames[link]));
      else if (zero_frame_end[link] < 4095 || zero_frame_end[link] > 4099)
        fail($sformatf("link %0d zero command ends %0d mem cycles after power-on", link,
                       zero_frame_end[link]));
    end
    end_test();

    // mem reset in mid-run: mirror, Gray copy and stream go on
    begin_test("mirror_through_mem_reset");
    foreach (earlier[r]) earlier[r] = rises[r];
    errors_before = gray_errors + mirror_errors + frame_errors;
    request(8'h02);
    wait (rst_mem);
    wait (!rst_mem);
    mem_cycles(300);
    if (rises[MEM] != earlier[MEM] + 1 || rises[POR] != earlier[POR])
      fail("the mem request did not give exactly one mem reset");
    if (gray_errors + mirror_errors + frame_errors != errors_before)
      fail("mirror or control stream disturbed");
    for (int link = 0; link < 4; link++)
      if (zero_frames[link] != 1)
        fail($sformatf("link %0d sent another zero command", link));
    end_test();

    // whole-run monitors
    begin_test("mirror_gray_one_bit_steps");
    if (gray_errors != 0)
      fail($sformatf("%0d bad steps", gray_errors));
    end_test();

    begin_test("mirror_core_monotonic");
    if (mirror_errors != 0)
      fail($sformatf("%0d bad samples", mirror_errors));
    if (lag_high - lag_low > 5)
      fail($sformatf("lag spread %0d to %0d counts", lag_low, lag_high));
    end_test();

    begin_test("control_frames_well_formed");
    if (frame_errors != 0)
      fail($sformatf("%0d bad frames", frame_errors));
    for (int link = 0; link < 4; link++)
      if (frames_seen[link] < 60)
        fail($sformatf("link %0d: only %0d frames", link, frames_seen[link]));
    end_test();

    // mem PLL loss restarts everything and clears the settings to D = 0
    begin_test("mem_pll_unlock");
    accepted.push_back('0);
    mem_locked = 1'b0;
    mem_cycles(3);
    if (resets != 8'hFF)
      fail($sformatf("resets %08b after mem lock loss", resets));
    #300 mem_locked = 1'b1;
    edge_at = mem_edges;
    wait (!rst_por);
    #0.1;
    if (fall_edge[POR] - edge_at < 1024 || fall_edge[POR] - edge_at > 1028)
      fail($sformatf("rst_por released %0d mem cycles after lock", fall_edge[POR] - edge_at));
    mem_cycles(100);
    if (resets != '0)
      fail($sformatf("resets %08b after the new power-on", resets));
    end_test();

    begin_test("first_frames_after_relock");
    check_first_frames();
    end_test();

    if (failed_tests == 0 && passed_tests > 0) begin
      $display("PASS tb_top_blocks: %0d tests", passed_tests);
      $finish;
    end
    $fatal(1, "FAIL tb_top_blocks: %0d of %0d tests failed", failed_tests,
           failed_tests + passed_tests);
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_top_blocks: time-out in %s (resets %08b)", test_name, resets);
  end

endmodule
