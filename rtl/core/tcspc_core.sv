// Core: four lanes, the sync loop, phase histograms and the register blocks
module tcspc_core
  import tcspc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  link_item_t   link_item [LINKS],
  input  link_status_t link_status [LINKS],
  input  logic [31:0]  mirror_time,
  input  logic [2:0]   pll_locked,

  input  logic         ref_10mhz,
  input  logic         ref_pps,

  output logic [15:0]  decimation,
  output logic [3:0]   sync_select,
  output logic [7:0]   reset_request,

  input  logic         wb_cyc,
  input  logic         wb_stb,
  input  logic         wb_we,
  input  logic [3:0]   wb_sel,
  input  logic [15:2]  wb_adr,
  input  logic [31:0]  wb_dat_w,
  output logic [31:0]  wb_dat_r,
  output logic         wb_ack,
  output logic         wb_err,

  output logic [31:0]  up_data,
  output logic         up_valid,
  output logic         up_last,
  input  logic         up_ready,

  output logic [63:0]  record_data,
  output logic         record_valid,
  input  logic         record_ready,
  input  logic         record_clear,
  input  logic         memory_ready,
  input  logic         ring_full,
  input  logic [31:0]  ring_dropped,
  input  logic [23:0]  ring_fill,
  input  logic [31:0]  ring_blocks,

  output logic         flash_mclk,
  output logic         flash_cs_n,
  output logic [3:0]   flash_io_out,
  output logic [3:0]   flash_io_oe,
  input  logic [3:0]   flash_io_in,
  output logic         reconfigure,

  output logic [3:0]   status_led
);

  localparam int BLOCK_LINKS  = 1;
  localparam int BLOCK_DELAYS = 2;
  localparam int BLOCK_DPLL   = 3;
  localparam int BLOCK_LANES  = 4;
  localparam int BLOCK_HIST   = 5;
  localparam int BLOCK_CORR   = 6;
  localparam int BLOCK_STREAM = 7;
  localparam int BLOCK_TIME   = 8;
  localparam int BLOCK_FLASH  = 9;

  // register bus
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [15:0]       reg_write;
  logic [15:0]       reg_read;
  logic [15:0][31:0] reg_rdata;

  logic [3:0]        link_up;
  logic [3:0]        link_aligned;
  dpll_state_t       dpll_state;
  logic              dpll_locked;

  // Copied to a packed array first, because Icarus cannot select a member of an
  // unpacked array element.
  link_status_t [LINKS-1:0] status;

  for (genvar link = 0; link < LINKS; link++) begin : g_status
    assign status[link]       = link_status[link];
    assign link_up[link]      = status[link].up;
    assign link_aligned[link] = status[link].aligned;
  end

  wb_decode #(.MAPPED_BLOCKS(10)) decode (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .wb_cyc        (wb_cyc),
    .wb_stb        (wb_stb),
    .wb_we         (wb_we),
    .wb_sel        (wb_sel),
    .wb_adr        (wb_adr),
    .wb_dat_w      (wb_dat_w),
    .wb_dat_r      (wb_dat_r),
    .wb_ack        (wb_ack),
    .wb_err        (wb_err),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_rdata     (reg_rdata),
    .reset_request (reset_request),
    .pll_locked    (pll_locked),
    .link_up       (link_up),
    .link_aligned  (link_aligned),
    .dpll_state    (dpll_state)
  );

  assign reg_rdata[0] = '0;
  for (genvar block = 10; block < 16; block++) begin : g_unmapped
    assign reg_rdata[block] = '0;
  end

  link_regs link_registers (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[BLOCK_LINKS]),
    .reg_read    (reg_read[BLOCK_LINKS]),
    .reg_rdata   (reg_rdata[BLOCK_LINKS]),
    .link_status (link_status)
  );

  // time of day
  logic [47:0] tod_seconds;
  logic [31:0] tod_nanoseconds;
  logic [7:0]  tod_flags;
  logic        tod_second;

  time_of_day clock_time (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .ref_10mhz       (ref_10mhz),
    .ref_pps         (ref_pps),
    .tod_seconds     (tod_seconds),
    .tod_nanoseconds (tod_nanoseconds),
    .tod_flags       (tod_flags),
    .tod_second      (tod_second),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write[BLOCK_TIME]),
    .reg_read        (reg_read[BLOCK_TIME]),
    .reg_rdata       (reg_rdata[BLOCK_TIME])
  );

  // configuration flash
  flash_ctrl flash (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[BLOCK_FLASH]),
    .reg_read    (reg_read[BLOCK_FLASH]),
    .reg_rdata   (reg_rdata[BLOCK_FLASH]),
    .mclk        (flash_mclk),
    .cs_n        (flash_cs_n),
    .io_out      (flash_io_out),
    .io_oe       (flash_io_oe),
    .io_in       (flash_io_in),
    .reconfigure (reconfigure)
  );

  // lane settings and counters
  logic [15:0][18:0] channel_delay;
  logic [3:0][31:0]  holdover_wait;
  logic [3:0][31:0]  latency_bound;
  logic [3:0][31:0]  late_count;
  logic [3:0][31:0]  full_count;
  logic [3:0][31:0]  unlocked_release_count;
  logic [3:0][31:0]  released_count;
  logic [3:0][31:0]  loss_count;

  lane_regs lane_registers (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .delay_write    (reg_write[BLOCK_DELAYS]),
    .delay_read     (reg_read[BLOCK_DELAYS]),
    .delay_rdata    (reg_rdata[BLOCK_DELAYS]),
    .lane_write     (reg_write[BLOCK_LANES]),
    .lane_read      (reg_read[BLOCK_LANES]),
    .lane_rdata     (reg_rdata[BLOCK_LANES]),
    .channel_delay  (channel_delay),
    .holdover_wait  (holdover_wait),
    .latency_bound  (latency_bound),
    .late_count     (late_count),
    .full_count     (full_count),
    .unlocked_count (unlocked_release_count),
    .released_count (released_count),
    .loss_count     (loss_count)
  );

  // sync loop
  logic [3:0]        lane_sync_valid;
  logic [3:0][31:0]  lane_sync_time;
  logic              sync_valid;
  logic [31:0]       sync_time;
  interval_t         interval;
  logic              interval_valid;

  // The sync channel's lane is chosen by the upper bits of the selection, so only
  // that lane's sync output is ever asserted.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      sync_valid <= 1'b0;
      sync_time  <= '0;
    end else begin
      sync_valid <= lane_sync_valid[sync_select[3:2]];
      sync_time  <= lane_sync_time[sync_select[3:2]];
    end
  end

  dpll loop (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .sync_valid     (sync_valid),
    .sync_time      (sync_time),
    .mirror_time    (mirror_time),
    .interval       (interval),
    .interval_valid (interval_valid),
    .state          (dpll_state),
    .locked         (dpll_locked),
    .sync_select    (sync_select),
    .decimation     (decimation),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write[BLOCK_DPLL]),
    .reg_read       (reg_read[BLOCK_DPLL]),
    .reg_rdata      (reg_rdata[BLOCK_DPLL])
  );

  // lanes
  lane_beat_t [3:0]  beat;
  lane_bound_t [3:0] bound;

  logic              active_bank;
  logic              split_pending;
  logic [47:0]       swap_index;
  logic [3:0]        read_request;
  logic [1:0]        read_channel;
  logic [9:0]        read_bin;
  logic              read_clear;
  logic [3:0][31:0]  read_data;
  logic [3:0]        status_clear;
  logic [3:0]        status_channel;
  logic [3:0][31:0]  unlocked_beat_count;
  logic [3:0]        saturated;
  logic [3:0]        clearing;
  logic [3:0][31:0]  lost_count;

  for (genvar lane = 0; lane < LINKS; lane++) begin : g_lane
    release_t    released;
    logic [31:0] newest_end;
    logic        newest_end_valid;

    skew_unit #(.LANE(lane)) skew (
      .clk_core         (clk_core),
      .rst_core         (rst_core),
      .link_item        (link_item[lane]),
      .mirror_time      (mirror_time),
      .channel_delay    (channel_delay[lane*4 +: 4]),
      .sync_select      (sync_select),
      .holdover_wait    (holdover_wait[lane]),
      .latency_bound    (latency_bound[lane]),
      .newest_end       (newest_end),
      .newest_end_valid (newest_end_valid),
      .sync_valid       (lane_sync_valid[lane]),
      .sync_time        (lane_sync_time[lane]),
      .release_out      (released),
      .late_count       (late_count[lane]),
      .full_count       (full_count[lane]),
      .unlocked_count   (unlocked_release_count[lane]),
      .released_count   (released_count[lane]),
      .loss_count       (loss_count[lane])
    );

    rebase_lane #(.LANE(lane)) rebase (
      .clk_core         (clk_core),
      .rst_core         (rst_core),
      .interval         (interval),
      .interval_valid   (interval_valid),
      .release_in       (released),
      .newest_end       (newest_end),
      .newest_end_valid (newest_end_valid),
      .beat             (beat[lane]),
      .bound            (bound[lane])
    );

    phase_hist #(.LANE(lane)) histogram (
      .clk_core       (clk_core),
      .rst_core       (rst_core),
      .beat           (beat[lane]),
      .active_bank    (active_bank),
      .swap_pending   (split_pending),
      .swap_index     (swap_index),
      .read_request   (read_request[lane]),
      .read_channel   (read_channel),
      .read_bin       (read_bin),
      .read_clear     (read_clear),
      .read_data      (read_data[lane]),
      .status_clear   (status_clear[lane]),
      .status_channel (status_channel),
      .unlocked_count (unlocked_beat_count[lane]),
      .saturated      (saturated[lane]),
      .clearing       (clearing[lane]),
      .lost_count     (lost_count[lane])
    );
  end

  // common swap and readout
  logic        swap_request;
  logic        readout_start;
  logic [15:0] readout_mask;
  logic        readout_active;
  logic        readout_busy;
  logic        swap_busy;
  logic        swap_deferred;
  logic [47:0] idle_start;
  logic [47:0] idle_end;
  logic        idle_deferred;
  logic        idle_forced;
  logic [47:0] idle_tod_seconds;
  logic [31:0] idle_tod_nanoseconds;
  logic [7:0]  idle_tod_flags;
  logic [31:0] swap_count;
  logic [31:0] deferred_count;
  logic [31:0] swap_ignored;
  logic [31:0] readout_ignored;
  logic [31:0] frame_sequence;
  logic [31:0] forced_count;

  logic        swap_pending;
  logic        swap_abandon;
  logic [7:0]  corr_drained;
  logic        corr_clearing;
  logic        corr_readout_active;

  hist_swap swap (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .lane_bound           (bound),
    .loop_locked          (dpll_state == DPLL_LOCKED),
    .drained              (corr_drained),
    .tod_seconds          (tod_seconds),
    .tod_nanoseconds      (tod_nanoseconds),
    .tod_flags            (tod_flags),
    .swap_request         (swap_request),
    .readout_active       (readout_active || corr_readout_active),
    .clearing             (|clearing || corr_clearing),
    .swap_index           (swap_index),
    .swap_pending         (swap_pending),
    .split_pending        (split_pending),
    .swap_abandon         (swap_abandon),
    .active_bank          (active_bank),
    .swap_busy            (swap_busy),
    .swap_deferred        (swap_deferred),
    .idle_start           (idle_start),
    .idle_end             (idle_end),
    .idle_deferred        (idle_deferred),
    .idle_forced          (idle_forced),
    .idle_tod_seconds     (idle_tod_seconds),
    .idle_tod_nanoseconds (idle_tod_nanoseconds),
    .idle_tod_flags       (idle_tod_flags),
    .swap_count           (swap_count),
    .deferred_count       (deferred_count),
    .ignored_count        (swap_ignored),
    .forced_count         (forced_count)
  );

  logic [31:0] hist_up_data;
  logic        hist_up_valid;
  logic        hist_up_last;
  logic        hist_up_ready;

  hist_readout readout (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .start          (readout_start),
    .channel_mask   (readout_mask),
    .swap_busy      (swap_busy),
    .swap_request   (swap_request),
    .clearing       (|clearing),
    .active_bank    (active_bank),
    .idle_start     (idle_start),
    .idle_end       (idle_end),
    .idle_deferred  (idle_deferred),
    .idle_forced    (idle_forced),
    .idle_tod_seconds     (idle_tod_seconds),
    .idle_tod_nanoseconds (idle_tod_nanoseconds),
    .idle_tod_flags       (idle_tod_flags),
    .status_channel (status_channel),
    .unlocked_count (unlocked_beat_count),
    .saturated      (saturated),
    .read_request   (read_request),
    .read_channel   (read_channel),
    .read_bin       (read_bin),
    .read_clear     (read_clear),
    .read_data      (read_data),
    .status_clear   (status_clear),
    .readout_active (readout_active),
    .readout_busy   (readout_busy),
    .frame_sequence (frame_sequence),
    .ignored_count  (readout_ignored),
    .up_data        (hist_up_data),
    .up_valid       (hist_up_valid),
    .up_last        (hist_up_last),
    .up_ready       (hist_up_ready)
  );

  hist_regs hist_registers (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write[BLOCK_HIST]),
    .reg_read        (reg_read[BLOCK_HIST]),
    .reg_rdata       (reg_rdata[BLOCK_HIST]),
    .swap_request    (swap_request),
    .readout_start   (readout_start),
    .readout_mask    (readout_mask),
    .swap_busy       (swap_busy),
    .swap_deferred   (swap_deferred),
    .readout_busy    (readout_busy),
    .active_bank     (active_bank),
    .clearing        (|clearing),
    .idle_forced     (idle_forced),
    .swap_index      (swap_index),
    .swap_count      (swap_count),
    .deferred_count  (deferred_count),
    .swap_ignored    (swap_ignored),
    .readout_ignored (readout_ignored),
    .frame_sequence  (frame_sequence),
    .lost_count      (lost_count),
    .forced_count    (forced_count)
  );

  // correlation engines
  lane_beat_t  corr_beat [4];
  lane_bound_t corr_bound [4];
  logic [31:0] corr_up_data;
  logic        corr_up_valid;
  logic        corr_up_last;
  logic        corr_up_ready;

  for (genvar lane = 0; lane < LINKS; lane++) begin : g_corr_lane
    assign corr_beat[lane]  = beat[lane];
    assign corr_bound[lane] = bound[lane];
  end

  corr_unit #(.NUM_ENGINES(8)) correlation (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .beat            (corr_beat),
    .bound           (corr_bound),
    .swap_index      (swap_index),
    .swap_pending    (swap_pending),
    .active_bank     (active_bank),
    .swap_abandon    (swap_abandon),
    .drained         (corr_drained),
    .clearing        (corr_clearing),
    .readout_active  (corr_readout_active),
    .tod_seconds     (idle_tod_seconds),
    .tod_nanoseconds (idle_tod_nanoseconds),
    .tod_flags       (idle_tod_flags),
    .idle_start      (idle_start),
    .idle_end        (idle_end),
    .idle_deferred   (idle_deferred),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write[BLOCK_CORR]),
    .reg_read        (reg_read[BLOCK_CORR]),
    .reg_rdata       (reg_rdata[BLOCK_CORR]),
    .up_data         (corr_up_data),
    .up_valid        (corr_up_valid),
    .up_last         (corr_up_last),
    .up_ready        (corr_up_ready)
  );

  frame_mux frames (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .hist_data  (hist_up_data),
    .hist_valid (hist_up_valid),
    .hist_last  (hist_up_last),
    .hist_ready (hist_up_ready),
    .corr_data  (corr_up_data),
    .corr_valid (corr_up_valid),
    .corr_last  (corr_up_last),
    .corr_ready (corr_up_ready),
    .up_data    (up_data),
    .up_valid   (up_valid),
    .up_last    (up_last),
    .up_ready   (up_ready)
  );

  // stream
  stream_gate stream (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .beat            (beat),
    .late_count      (late_count),
    .full_count      (full_count),
    .tod_seconds     (tod_seconds),
    .tod_nanoseconds (tod_nanoseconds),
    .tod_flags       (tod_flags),
    .tod_second      (tod_second),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write[BLOCK_STREAM]),
    .reg_read        (reg_read[BLOCK_STREAM]),
    .reg_rdata       (reg_rdata[BLOCK_STREAM]),
    .record_data     (record_data),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_clear    (record_clear),
    .memory_ready    (memory_ready),
    .ring_full       (ring_full),
    .ring_dropped    (ring_dropped),
    .ring_fill       (ring_fill),
    .ring_blocks     (ring_blocks)
  );

  // status lights
  assign status_led = {readout_busy, swap_busy, &link_up, dpll_locked};

endmodule
