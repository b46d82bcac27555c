// Board control stream and the mirror of the boards' coarse counter
//
// The mirror counts clk_mem cycles from -4096 after the power-on reset, and a Gray
// copy of its low 20 bits crosses into the core as mirror_time. Every 64 cycles each
// link gets a 64-bit control frame aligned to the mirror, and frame -1 alone carries
// the zero command, so the boards start counting where the mirror passes zero. The
// decimation and sync select come over from the core by a toggle handshake.
module ref_block (
  input  logic        clk_mem,
  input  logic        rst_por,
  input  logic        por_level,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [15:0] decimation,
  input  logic [3:0]  sync_select,
  output logic [31:0] mirror_time,

  output logic [3:0]  control_bits
);

  localparam logic [15:0] PREAMBLE = 16'hB4E2;
  localparam logic [31:0] MIRROR_START = 32'hFFFF_F000;   // -4096, frame -64
  localparam logic [19:0] GRAY_START = 20'(MIRROR_START - 1) ^ (20'(MIRROR_START - 1) >> 1);

  // mirror coarse counter
  logic [31:0] coarse;
  logic [19:0] mirror_gray;

  // The Gray copy starts one count behind, so it steps one bit at a time from the
  // first cycle on.
  always_ff @(posedge clk_mem or posedge rst_por)
    if (rst_por) begin
      coarse      <= MIRROR_START;
      mirror_gray <= GRAY_START;
    end else begin
      coarse      <= coarse + 1'b1;
      mirror_gray <= coarse[19:0] ^ (coarse[19:0] >> 1);
    end

  // Gray copy into the core
  logic [19:0] mirror_gray_meta;
  logic [19:0] mirror_gray_core;
  logic [18:0] mirror_binary;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      mirror_gray_meta <= '0;
      mirror_gray_core <= '0;
    end else begin
      mirror_gray_meta <= mirror_gray;
      mirror_gray_core <= mirror_gray_meta;
    end

  always_comb
    for (int bit_index = 0; bit_index < 19; bit_index++)
      mirror_binary[bit_index] = ^(mirror_gray_core >> bit_index);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      mirror_time <= '0;
    else
      mirror_time <= {mirror_binary, 13'd0};

  // settings handshake, core side
  logic [19:0] req_settings;
  logic        req_toggle;
  logic        ack_toggle;
  logic [1:0]  ack_toggle_core;

  // After a core reset the core side waits for the mem side to take the cleared
  // settings, so it starts with the acknowledge the mem side holds in that case.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      ack_toggle_core <= '1;
    else
      ack_toggle_core <= {ack_toggle_core[0], ack_toggle};

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      req_settings <= '0;
      req_toggle   <= 1'b0;
    end else if (req_toggle == ack_toggle_core[1] && req_settings != {sync_select, decimation}) begin
      req_settings <= {sync_select, decimation};
      req_toggle   <= !req_toggle;
    end

  // settings handshake, mem side
  //
  // A core reset clears req_settings asynchronously, so a capture in the same edge
  // can mix old and cleared bits. The core reset arrives here asynchronously too, and
  // a capture is committed only three cycles later if no core reset came in between.
  // During a core reset the acknowledge is held at 1, so once the core leaves reset
  // the toggles differ and the cleared settings are taken before anything new.
  // The sync enable is committed only with a D other than 0, because the cleared
  // sync select names board 0.
  logic [1:0]  core_reset_mem;
  logic [1:0]  req_toggle_mem;
  logic [19:0] captured;
  logic [2:0]  commit_wait;
  logic [15:0] board_decimation;
  logic [3:0]  board_sync_select;
  logic        sync_enable;

  always_ff @(posedge clk_mem or posedge rst_core)
    if (rst_core)
      core_reset_mem <= 2'b11;
    else
      core_reset_mem <= {core_reset_mem[0], 1'b0};

  always_ff @(posedge clk_mem or posedge rst_por)
    if (rst_por) begin
      req_toggle_mem    <= '0;
      ack_toggle        <= 1'b0;
      captured          <= '0;
      commit_wait       <= '0;
      board_decimation  <= '0;
      board_sync_select <= '0;
      sync_enable       <= 1'b0;
    end else begin
      req_toggle_mem <= {req_toggle_mem[0], req_toggle};

      if (core_reset_mem[1]) begin
        ack_toggle  <= 1'b1;
        commit_wait <= '0;
      end else if (commit_wait == '0 && req_toggle_mem[1] != ack_toggle) begin
        captured    <= req_settings;
        ack_toggle  <= req_toggle_mem[1];
        commit_wait <= 3'b111;
      end else if (commit_wait != '0) begin
        commit_wait <= commit_wait >> 1;
        if (commit_wait == 3'b001) begin
          {board_sync_select, board_decimation} <= captured;
          sync_enable <= captured[15:0] != '0;
        end
      end
    end

  // control frames
  function automatic logic [7:0] crc8(input logic [39:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int bit_index = 39; bit_index >= 0; bit_index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[bit_index]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // The zero command is decided three cycles before the frame starts, so the
  // payload and its CRC each have a cycle of their own.
  logic zero_sent;
  logic zero_frame;

  always_ff @(posedge clk_mem or posedge rst_por)
    if (rst_por) begin
      zero_sent  <= 1'b0;
      zero_frame <= 1'b0;
    end else if (coarse[5:0] == 6'd61) begin
      zero_frame <= coarse[31:6] == 26'h3FF_FFFE && !zero_sent;
      zero_sent  <= zero_sent || zero_frame;
    end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic [7:0]  command;
    logic [39:0] payload;
    logic [39:0] payload_held;
    logic [63:0] frame_next;
    logic [63:0] frame;
    logic        frame_start;

    logic sync_here;

    assign sync_here = sync_enable && board_sync_select[3:2] == 2'(link);
    assign command   = {4'd0, sync_here ? board_sync_select[1:0] : 2'd0, sync_here, zero_frame};
    assign payload = {board_decimation, command, 16'd0};

    // The frame registers sit by their pins on both sides of the die, so they take
    // the power-on reset as a synchronous load through their own start strobe
    // rather than as an asynchronous reset from the middle. The strobe follows
    // por_level, which falls with rst_por, so the last load is on the first edge
    // after the reset and the first frame is whole.
    always_ff @(posedge clk_mem) begin
      payload_held <= payload;
      frame_next   <= {PREAMBLE, payload_held, crc8(payload_held)};
      frame_start  <= por_level || coarse[5:0] == 6'd63;
      frame        <= frame_start ? frame_next : frame << 1;
    end

    assign control_bits[link] = frame[63];
  end

endmodule
