// Registers of the channel delays (block 0x0200) and the skew units (block 0x0400)
module lane_regs (
  input  logic              clk_core,
  input  logic              rst_core,

  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,

  input  logic              delay_write,
  input  logic              delay_read,
  output logic [31:0]       delay_rdata,

  input  logic              lane_write,
  input  logic              lane_read,
  output logic [31:0]       lane_rdata,

  output logic [15:0][18:0] channel_delay,
  output logic [3:0][31:0]  holdover_wait,
  output logic [3:0][31:0]  latency_bound,

  input  logic [3:0][31:0]  late_count,
  input  logic [3:0][31:0]  full_count,
  input  logic [3:0][31:0]  unlocked_count,
  input  logic [3:0][31:0]  released_count,
  input  logic [3:0][31:0]  loss_count
);

  // 8.62 us, 4.0 us and 6.0 us in ticks of 8 ns / 8192
  localparam logic [31:0] HOLDOVER_WAIT_RESET = 32'd8_826_880;
  localparam logic [31:0] LATENCY_BOUND_RESET = 32'd4_096_000;
  localparam logic [31:0] LATENCY_BOUND_LIMIT = 32'd6_144_000;

  localparam logic [5:0] HOLDOVER_WAIT = 6'h00;
  localparam logic [5:0] LATENCY_BOUND = 6'h04;
  localparam logic [5:0] LATE          = 6'h08;
  localparam logic [5:0] FULL          = 6'h0C;
  localparam logic [5:0] UNLOCKED      = 6'h10;
  localparam logic [5:0] RELEASED      = 6'h14;
  localparam logic [5:0] LOSS_SPANS    = 6'h18;

  logic [3:0] channel;
  logic       delay_here;
  logic [1:0] lane;
  logic [5:0] offset;

  assign channel    = reg_addr[5:2];
  assign delay_here = reg_addr[7:6] == 2'd0 && reg_addr[1:0] == 2'd0;
  assign lane       = reg_addr[7:6];
  assign offset     = reg_addr[5:0];

  // The writable words are read back from copies in LUT RAM, written with the
  // same data as the registers, so no read multiplexer is built over them. A word
  // reads as its reset value until it is written after a core reset.

  // channel delays, 0x00 to 0x3C
  logic        delay_load;
  logic [15:0] delay_written;
  logic [18:0] delay_copy [16];

  assign delay_load = delay_write && delay_here;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      channel_delay <= '0;
      delay_written <= '0;
    end else
      for (int c = 0; c < 16; c++)
        if (delay_load && channel == 4'(c)) begin
          channel_delay[c] <= reg_wdata[18:0];
          delay_written[c] <= 1'b1;
        end

  always_ff @(posedge clk_core)
    if (delay_load)
      delay_copy[channel] <= reg_wdata[18:0];

  always_ff @(posedge clk_core)
    if (delay_read)
      delay_rdata <= delay_here && delay_written[channel] ? 32'(delay_copy[channel]) : '0;

  // lane i at 0x40 i, settings in words 0 to 3 (HOLDOVER_WAIT) and 4 to 7
  // (LATENCY_BOUND) of the copy
  logic        setting_here;
  logic        setting_load;
  logic [2:0]  setting_word;
  logic [7:0]  setting_written;
  logic [31:0] setting_copy [8];
  logic [31:0] setting_value;
  logic [31:0] setting_data;

  assign setting_here = offset == HOLDOVER_WAIT || offset == LATENCY_BOUND;
  assign setting_load = lane_write && setting_here;
  assign setting_word = {offset == LATENCY_BOUND, lane};

  // A latency bound above the limit is stored as the limit, because a tag held
  // back longer could outlive its loop interval in the rebasing lane's ring.
  assign setting_data = offset == LATENCY_BOUND && reg_wdata > LATENCY_BOUND_LIMIT
                        ? LATENCY_BOUND_LIMIT : reg_wdata;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      holdover_wait   <= {4{HOLDOVER_WAIT_RESET}};
      latency_bound   <= {4{LATENCY_BOUND_RESET}};
      setting_written <= '0;
    end else
      for (int i = 0; i < 4; i++)
        if (setting_load && lane == 2'(i)) begin
          if (offset == HOLDOVER_WAIT)
            holdover_wait[i] <= setting_data;
          else
            latency_bound[i] <= setting_data;
          setting_written[setting_word] <= 1'b1;
        end

  always_ff @(posedge clk_core)
    if (setting_load)
      setting_copy[setting_word] <= setting_data;

  always_comb
    if (setting_written[setting_word])
      setting_value = setting_copy[setting_word];
    else if (offset == LATENCY_BOUND)
      setting_value = LATENCY_BOUND_RESET;
    else
      setting_value = HOLDOVER_WAIT_RESET;

  // The word is chosen by offset bits 4:2 alone once the other offset bits are
  // checked, which gives a smaller multiplexer than a case over whole offsets.
  logic [31:0] lane_words [8];

  always_comb begin
    lane_words[HOLDOVER_WAIT[4:2]] = setting_value;
    lane_words[LATENCY_BOUND[4:2]] = setting_value;
    lane_words[LATE[4:2]]          = late_count[lane];
    lane_words[FULL[4:2]]          = full_count[lane];
    lane_words[UNLOCKED[4:2]]      = unlocked_count[lane];
    lane_words[RELEASED[4:2]]      = released_count[lane];
    lane_words[LOSS_SPANS[4:2]]    = loss_count[lane];
    lane_words[7]                  = '0;
  end

  always_ff @(posedge clk_core)
    if (lane_read)
      lane_rdata <= offset[5] || offset[1:0] != 2'd0 ? '0 : lane_words[offset[4:2]];

endmodule
