// Ring node and registers of a bank. The free count and the staging
// high-water marks are kept in the core domain and reach the ring registers
// as snapshots through a handshake crossing.
module pbm_bank_regs
  import pbm_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  ring_clk,
  input  logic                  ring_reset,

  // core status
  input  logic [INDEX_BITS:0]   free_count,
  input  logic [COUNT_BITS-1:0] cell_count,
  input  logic [COUNT_BITS-1:0] link_count,

  // control ring
  input  logic [RING_BITS-1:0]  ring_in_data,
  input  logic                  ring_in_valid,
  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  ring_out_valid
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_FREE_LOW = 8'h02;
  localparam logic [7:0] ADDR_FREE_HIGH = 8'h03;
  localparam logic [7:0] ADDR_STAGE_MAX = 8'h04;
  localparam logic [7:0] BANK_ID = 8'hB8;
  localparam int STATUS_BITS = 8 + INDEX_BITS + 1;
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {8'h00, (INDEX_BITS + 1)'(CELLS_PER_BANK)};

  logic [COUNT_BITS-1:0]  cell_max;
  logic [COUNT_BITS-1:0]  link_max;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] ring_status;
  logic [INDEX_BITS:0]    ring_free;
  logic [7:0]             ring_stage_max;
  logic [7:0]             scratch;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [7:0]             reg_wdata;
  logic [7:0]             reg_rdata;

  // staging high-water marks
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cell_max <= '0;
      link_max <= '0;
    end else begin
      if (cell_count > cell_max) begin
        cell_max <= cell_count;
      end
      if (link_count > link_max) begin
        link_max <= link_count;
      end
    end
  end

  // core to ring
  assign core_status = {4'(link_max), 4'(cell_max), free_count};

  pbm_cdc_bus #(
    .WIDTH(STATUS_BITS),
    .RESET_VALUE(STATUS_RESET)
  ) u_status_cdc (
    .src_clk(core_clk),
    .src_reset(core_reset),
    .src_data(core_status),
    .dst_clk(ring_clk),
    .dst_reset(ring_reset),
    .dst_data(ring_status),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_update()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign ring_free = ring_status[INDEX_BITS:0];
  assign ring_stage_max = ring_status[STATUS_BITS-1 -: 8];

  // ring node
  pbm_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= '0;
    end else if (reg_write && (reg_addr == ADDR_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = BANK_ID;
      ADDR_SCRATCH: reg_rdata = scratch;
      ADDR_FREE_LOW: reg_rdata = ring_free[7:0];
      ADDR_FREE_HIGH: reg_rdata = 8'(ring_free[INDEX_BITS:8]);
      ADDR_STAGE_MAX: reg_rdata = ring_stage_max;
      default: reg_rdata = '0;
    endcase
  end

endmodule
