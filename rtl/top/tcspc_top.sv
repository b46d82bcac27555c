// Top level of the tagger
module tcspc_top
  import tcspc_pkg::*;
(
  input  logic            osc_clk,

  // tag links, P pins of the LVDS pairs
  input  logic [3:0]      link_clk,
  input  logic [3:0][3:0] link_data,
  output logic [3:0]      link_ref,
  output logic [3:0]      link_ctrl,

  // time references and board
  input  logic            ref_10mhz,
  input  logic            ref_pps,
  output logic [3:0]      led,
  output wire             programn_n,

  // stream SDRAM
  output logic            sdram_clk,
  output logic [11:0]     sdram_addr,
  output logic [1:0]      sdram_ba,
  output logic            sdram_ras_n,
  output logic            sdram_cas_n,
  output logic            sdram_we_n,
  inout  wire  [31:0]     sdram_dq,

  // USB FIFO bridge
  input  logic            bridge_clk,
  inout  wire  [31:0]     bridge_data,
  inout  wire  [3:0]      bridge_be,
  input  logic            bridge_rxf_n,
  input  logic            bridge_txe_n,
  output logic            bridge_rd_n,
  output logic            bridge_wr_n,
  output logic            bridge_oe_n,

  // configuration flash
  output logic            flash_cs_n,
  inout  wire  [3:0]      flash_io
);

  // clocks and resets
  logic       clk_mem;
  logic       clk_sdram;
  logic       clk_core;
  logic       clk_host;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] clk_link;            // named here for the clock constraints
  /* verilator lint_on UNUSEDSIGNAL */
  logic       mem_locked;
  logic       core_locked;
  logic       host_locked;

  logic       rst_por;
  logic       por_level;
  logic       rst_mem;
  logic       rst_core;
  logic       rst_host;
  logic       rst_core_local;
  logic       rst_host_local;
  logic [3:0] rst_link;
  logic [7:0] reset_request;

  clocks clocks (
    .osc_clk     (osc_clk),
    .bridge_clk  (bridge_clk),
    .clk_mem     (clk_mem),
    .clk_sdram   (clk_sdram),
    .clk_core    (clk_core),
    .clk_host    (clk_host),
    .mem_locked  (mem_locked),
    .core_locked (core_locked),
    .host_locked (host_locked)
  );

  reset_ctrl reset_ctrl (
    .clk_mem       (clk_mem),
    .clk_core      (clk_core),
    .clk_host      (clk_host),
    .mem_locked    (mem_locked),
    .core_locked   (core_locked),
    .host_locked   (host_locked),
    .reset_request (reset_request),
    .rst_por       (rst_por),
    .por_level     (por_level),
    .rst_mem       (rst_mem),
    .rst_core      (rst_core_local),
    .rst_host      (rst_host_local),
    .rst_link      (rst_link)
  );

  // The core and host resets reach every corner of the die, so they ride on
  // primary clock networks. On general routing their release took up to 11 ns
  // from the reset block to the far pins, more than a host cycle.
  DCCA core_reset_buffer (
    .CLKI (rst_core_local),
    .CE   (1'b1),
    .CLKO (rst_core)
  );

  DCCA host_reset_buffer (
    .CLKI (rst_host_local),
    .CE   (1'b1),
    .CLKO (rst_host)
  );

  // board reference, control and coarse-time mirror
  logic [31:0] mirror_time;
  logic [15:0] decimation;
  logic [3:0]  sync_select;
  logic [3:0]  control_bits;

  ref_block ref_block (
    .clk_mem      (clk_mem),
    .rst_por      (rst_por),
    .por_level    (por_level),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .decimation   (decimation),
    .sync_select  (sync_select),
    .mirror_time  (mirror_time),
    .control_bits (control_bits)
  );

  ref_pins ref_pins (
    .clk_mem      (clk_mem),
    .control_bits (control_bits),
    .link_ref     (link_ref),
    .link_ctrl    (link_ctrl)
  );

  // tag links
  link_item_t   link_item [4];
  link_status_t link_status [4];

  for (genvar link = 0; link < 4; link++) begin : g_link
    link_rx #(.LINK(link)) receiver (
      .clk_pad   (link_clk[link]),
      .data_pad  (link_data[link]),
      .clk_link  (clk_link[link]),
      .rst_link  (rst_link[link]),
      .clk_core  (clk_core),
      .rst_core  (rst_core),
      .item      (link_item[link]),
      .status    (link_status[link])
    );
  end

  // time references into the core
  logic [1:0] references;

  input_sync #(.WIDTH(2)) reference_sync (
    .clk (clk_core),
    .rst (rst_core),
    .in  ({ref_pps, ref_10mhz}),
    .out (references)
  );

  // core
  logic        wb_cyc;
  logic        wb_stb;
  logic        wb_we;
  logic [3:0]  wb_sel;
  logic [15:2] wb_adr;
  logic [31:0] wb_dat_w;
  logic [31:0] wb_dat_r;
  logic        wb_ack;
  logic        wb_err;
  logic [31:0] up_data;
  logic        up_valid;
  logic        up_last;
  logic        up_ready;

  logic [63:0] record_data;
  logic        record_valid;
  logic        record_ready;
  // The record FIFO's clear is the mem reset synchronized into the core. It
  // resets the FIFO's pointers and, a synchronous clear in the gate, drops the
  // record that the gate holds for the FIFO.
  /* verilator lint_off SYNCASYNCNET */
  logic        record_clear;
  /* verilator lint_on SYNCASYNCNET */
  logic        memory_ready;
  logic        ring_full;
  logic [31:0] ring_dropped;
  logic [23:0] ring_fill;
  logic [31:0] ring_blocks;
  logic [31:0] block_data;
  logic        block_valid;
  logic        block_last;
  logic [10:0] block_space;
  logic        flash_mclk;
  logic        flash_cs_n_out;
  logic [3:0]  flash_io_out;
  logic [3:0]  flash_io_oe;
  logic [3:0]  flash_io_in;
  logic        reconfigure;

  tcspc_core core (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .link_item     (link_item),
    .link_status   (link_status),
    .mirror_time   (mirror_time),
    .pll_locked    ({host_locked, core_locked, mem_locked}),
    .ref_10mhz     (references[0]),
    .ref_pps       (references[1]),
    .decimation    (decimation),
    .sync_select   (sync_select),
    .reset_request (reset_request),
    .wb_cyc        (wb_cyc),
    .wb_stb        (wb_stb),
    .wb_we         (wb_we),
    .wb_sel        (wb_sel),
    .wb_adr        (wb_adr),
    .wb_dat_w      (wb_dat_w),
    .wb_dat_r      (wb_dat_r),
    .wb_ack        (wb_ack),
    .wb_err        (wb_err),
    .up_data       (up_data),
    .up_valid      (up_valid),
    .up_last       (up_last),
    .up_ready      (up_ready),
    .record_data   (record_data),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_clear  (record_clear),
    .memory_ready  (memory_ready),
    .ring_full     (ring_full),
    .ring_dropped  (ring_dropped),
    .ring_fill     (ring_fill),
    .ring_blocks   (ring_blocks),
    .flash_mclk    (flash_mclk),
    .flash_cs_n    (flash_cs_n_out),
    .flash_io_out  (flash_io_out),
    .flash_io_oe   (flash_io_oe),
    .flash_io_in   (flash_io_in),
    .reconfigure   (reconfigure),
    .status_led    (led)
  );

  // host
  host_port host_port (
    .clk_host     (clk_host),
    .rst_host     (rst_host),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .clk_mem      (clk_mem),
    .rst_mem      (rst_mem),
    .bridge_data  (bridge_data),
    .bridge_be    (bridge_be),
    .bridge_rxf_n (bridge_rxf_n),
    .bridge_txe_n (bridge_txe_n),
    .bridge_rd_n  (bridge_rd_n),
    .bridge_wr_n  (bridge_wr_n),
    .bridge_oe_n  (bridge_oe_n),
    .wb_cyc       (wb_cyc),
    .wb_stb       (wb_stb),
    .wb_we        (wb_we),
    .wb_sel       (wb_sel),
    .wb_adr       (wb_adr),
    .wb_dat_w     (wb_dat_w),
    .wb_dat_r     (wb_dat_r),
    .wb_ack       (wb_ack),
    .wb_err       (wb_err),
    .up_data      (up_data),
    .up_valid     (up_valid),
    .up_last      (up_last),
    .up_ready     (up_ready),
    .stream_data  (block_data),
    .stream_valid (block_valid),
    .stream_last  (block_last),
    .stream_space (block_space)
  );

  // stream ring in the SDRAM
  logic [11:0] sdram_addr_out;
  logic [1:0]  sdram_ba_out;
  logic        sdram_ras_n_out;
  logic        sdram_cas_n_out;
  logic        sdram_we_n_out;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  stream_buffer stream_buffer (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .record_data  (record_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_clear (record_clear),
    .memory_ready (memory_ready),
    .ring_full    (ring_full),
    .ring_dropped (ring_dropped),
    .ring_fill    (ring_fill),
    .ring_blocks  (ring_blocks),
    .clk_mem      (clk_mem),
    .rst_mem      (rst_mem),
    .sdram_addr   (sdram_addr_out),
    .sdram_ba     (sdram_ba_out),
    .sdram_ras_n  (sdram_ras_n_out),
    .sdram_cas_n  (sdram_cas_n_out),
    .sdram_we_n   (sdram_we_n_out),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in),
    .block_data   (block_data),
    .block_valid  (block_valid),
    .block_last   (block_last),
    .block_space  (block_space)
  );

  sdram_io sdram_io (
    .clk_mem     (clk_mem),
    .clk_sdram   (clk_sdram),
    .rst_mem     (rst_mem),
    .addr        (sdram_addr_out),
    .ba          (sdram_ba_out),
    .ras_n       (sdram_ras_n_out),
    .cas_n       (sdram_cas_n_out),
    .we_n        (sdram_we_n_out),
    .dq_out      (sdram_dq_out),
    .dq_oe       (sdram_dq_oe),
    .dq_in       (sdram_dq_in),
    .sdram_clk   (sdram_clk),
    .sdram_addr  (sdram_addr),
    .sdram_ba    (sdram_ba),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_dq    (sdram_dq)
  );

  // configuration flash pins
  flash_io flash_io_pins (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .mclk        (flash_mclk),
    .cs_n        (flash_cs_n_out),
    .io_out      (flash_io_out),
    .io_oe       (flash_io_oe),
    .io_in       (flash_io_in),
    .reconfigure (reconfigure),
    .flash_cs_n  (flash_cs_n),
    .flash_data  (flash_io),
    .programn_n  (programn_n)
  );

endmodule
