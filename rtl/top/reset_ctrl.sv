// Power-on and per-domain resets
//
// The power-on reset counts 1,024 mem cycles once the mem PLL has locked, and it is
// the only reset of this controller and of the reference block. Reset requests
// arrive as one-cycle pulses in the core domain and cross to clk_mem as toggles,
// where each one starts a 32-cycle hold. Every domain reset is asserted
// asynchronously and leaves reset on its own clock at least 16 cycles after its
// causes have gone. The link resets leave here asynchronous, and link_rx releases
// them itself.
module reset_ctrl (
  input  logic       clk_mem,
  input  logic       clk_core,
  input  logic       clk_host,

  input  logic       mem_locked,
  input  logic       core_locked,
  input  logic       host_locked,

  // core domain, one-cycle pulses: 0 core, 1 mem, 2 host, 4 to 7 links 0 to 3
  input  logic [7:0] reset_request,

  output logic       rst_por,
  output logic       por_level,
  output logic       rst_mem,
  output logic       rst_core,
  output logic       rst_host,
  output logic [3:0] rst_link
);

  localparam int POR_CYCLES = 1024;
  localparam int REQUEST_HOLD = 32;

  // Power-on reset, restarted by a loss of the mem PLL. The start values are the
  // configuration state of these registers, which the power-on reset relies on.
  /* verilator lint_off PROCASSINIT */
  logic        lock_meta = 1'b0;
  logic        lock_ready = 1'b0;
  logic [9:0]  por_count = '0;
  logic        por_done = 1'b0;
  logic        por_state = 1'b1;
  logic        por_copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem or negedge mem_locked)
    if (!mem_locked) begin
      lock_meta  <= 1'b0;
      lock_ready <= 1'b0;
    end else begin
      lock_meta  <= 1'b1;
      lock_ready <= lock_meta;
    end

  always_ff @(posedge clk_mem or negedge lock_ready)
    if (!lock_ready) begin
      por_count <= '0;
      por_done  <= 1'b0;
    end else if (!por_done) begin
      por_count <= por_count + 1'b1;
      por_done  <= por_count == 10'(POR_CYCLES - 1);
    end

  // por_level is a copy for synchronous use, so rst_por stays a pure reset net
  always_ff @(posedge clk_mem or negedge lock_ready)
    if (!lock_ready) begin
      por_state <= 1'b1;
      por_copy  <= 1'b1;
    end else begin
      por_state <= !por_done;
      por_copy  <= !por_done;
    end

  assign rst_por   = por_state;
  assign por_level = por_copy;

  // request toggles in the core domain, cleared by the power-on reset only so
  // that a core reset cannot raise a request of its own
  logic       por_core;
  logic [7:0] req_toggle;

  reset_hold_sync #(.HOLD(2)) por_to_core (
    .clk       (clk_core),
    .reset_in  (rst_por),
    .reset_out (por_core)
  );

  always_ff @(posedge clk_core or posedge por_core)
    if (por_core)
      req_toggle <= '0;
    else
      req_toggle <= req_toggle ^ (reset_request & 8'b1111_0111);

  // request toggles seen on clk_mem, one hold counter per target
  logic [7:0] req_toggle_meta;
  logic [7:0] req_toggle_mem;
  logic [7:0] req_toggle_seen;
  logic [7:0] request_mem;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] holding;             // bit 3 is the reserved request
  /* verilator lint_on UNUSEDSIGNAL */

  // The hold counters and the link reset registers follow their users across the
  // die, so they start from their configuration state instead of taking rst_por as
  // an asynchronous reset, which would have to reach them within one clk_mem cycle.
  /* verilator lint_off PROCASSINIT */
  logic [7:0][5:0] hold_count = '0;
  logic [3:0]      link_hold = '1;
  logic [3:0]      link_reset = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem or posedge rst_por)
    if (rst_por) begin
      req_toggle_meta <= '0;
      req_toggle_mem  <= '0;
      req_toggle_seen <= '0;
    end else begin
      req_toggle_meta <= req_toggle;
      req_toggle_mem  <= req_toggle_meta;
      req_toggle_seen <= req_toggle_mem;
    end

  assign request_mem = req_toggle_mem ^ req_toggle_seen;

  for (genvar target = 0; target < 8; target++) begin : g_hold
    always_ff @(posedge clk_mem)
      if (request_mem[target])
        hold_count[target] <= 6'(REQUEST_HOLD);
      else if (hold_count[target] != '0)
        hold_count[target] <= hold_count[target] - 1'b1;

    assign holding[target] = hold_count[target] != '0;
  end

  // domain resets
  reset_hold_sync mem_release (
    .clk       (clk_mem),
    .reset_in  (rst_por || holding[1]),
    .reset_out (rst_mem)
  );

  reset_hold_sync core_release (
    .clk       (clk_core),
    .reset_in  (rst_por || !core_locked || holding[0]),
    .reset_out (rst_core)
  );

  reset_hold_sync host_release (
    .clk       (clk_host),
    .reset_in  (rst_por || !host_locked || holding[2]),
    .reset_out (rst_host)
  );

  // link resets leave on a register, so they never glitch
  always_ff @(posedge clk_mem) begin
    link_hold  <= holding[7:4] | {4{por_copy}};
    link_reset <= link_hold;
  end

  assign rst_link = link_reset;

endmodule
