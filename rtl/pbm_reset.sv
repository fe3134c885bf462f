// Reset synchronizers and reset distribution for both clock domains. Each
// domain's reset is synchronized once, then copied into one register per
// destination, and every copy asserts asynchronously with the reset pin so the
// ports react before the next edge. in_tready and credit_ready come up only
// after the core has reloaded the ring settings and the thresholds have settled.
module pbm_reset
  import pbm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  input  logic             settings_update,

  output logic             core_reset,
  output logic [BANKS-1:0] bank_core_reset,
  output logic             ring_reset,
  output logic [BANKS-1:0] bank_ring_reset,

  output logic             in_tready,
  output logic             credit_ready
);

  // Thresholds and xoff need this many cycles to follow a new snapshot
  localparam int SETTLE_CYCLES = 16;

  logic                             core_sync;
  logic                             ring_sync;
  logic                             settings_loaded;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic                             settled;

  // core domain
  pbm_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(core_sync)
  );

  // These copies are the third stage of the synchronizer. They assert with the
  // pin, so eg_tvalid and xoff are cleared at the first edge, and all of them
  // release on the same edge because they sample one synchronizer output.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset <= 1'b1;
      bank_core_reset <= '1;
    end else begin
      core_reset <= core_sync;
      bank_core_reset <= {BANKS{core_sync}};
    end
  end

  // ring domain
  pbm_reset_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset <= 1'b1;
      bank_ring_reset <= '1;
    end else begin
      ring_reset <= ring_sync;
      bank_ring_reset <= {BANKS{ring_sync}};
    end
  end

  // recovery after a core reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settings_loaded <= 1'b0;
      settle_count <= '0;
    end else if (!settings_loaded) begin
      settings_loaded <= settings_update;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = settings_loaded && (settle_count == $clog2(SETTLE_CYCLES)'(SETTLE_CYCLES - 1));

  // The ready flags are cleared by the pin so they fall before the next edge.
  // Their release is asynchronous but harmless, because settled was cleared
  // during the reset and stays low for many edges after it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_tready <= 1'b0;
      credit_ready <= 1'b0;
    end else begin
      in_tready <= settled;
      credit_ready <= settled;
    end
  end

endmodule
