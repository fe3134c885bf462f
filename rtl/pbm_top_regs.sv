// Ring node 0 and the top register map, with the crossings to and from the core
module pbm_top_regs
  import pbm_pkg::*;
(
  input  logic                                 ring_clk,
  input  logic                                 ring_reset,
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  // ring
  input  logic [RING_BITS-1:0]                 ring_in_data,
  input  logic                                 ring_in_valid,
  output logic [RING_BITS-1:0]                 ring_out_data,
  output logic                                 ring_out_valid,

  // settings in the core
  output logic [CLASSES-1:0]                   lossless,
  output logic [7:0]                           meter_floor,
  output logic [CLASSES-1:0][7:0]              alpha,
  output logic                                 settings_update,

  // status from the core
  input  logic [CLASSES-1:0][15:0]             drops,
  input  logic [15:0]                          discards,
  input  logic [FREE_BITS-1:0]                 free_cells
);

  localparam logic [7:0] NODE_ID = 8'hB0;
  localparam logic [7:0] ALPHA_RESET = 8'h10;
  localparam logic [7:0] METER_FLOOR_RESET = 8'h20;

  localparam int SETTINGS_BITS = CLASSES * 8 + 8 + CLASSES;
  localparam int STATUS_BITS = CLASSES * 16 + 16 + FREE_BITS;

  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {{CLASSES{ALPHA_RESET}}, METER_FLOOR_RESET, {CLASSES{1'b0}}};
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {FREE_BITS'(TOTAL_CELLS), {(CLASSES + 1) * 16{1'b0}}};

  logic                            reg_write;
  logic [7:0]                      reg_addr;
  logic [7:0]                      reg_wdata;
  logic [7:0]                      reg_rdata;

  logic [7:0]                      scratch;
  logic [CLASSES-1:0]              ring_lossless;
  logic [7:0]                      ring_meter_floor;
  logic [CLASSES-1:0][7:0]         ring_alpha;

  logic [STATUS_BITS-1:0]          ring_status;
  logic [CLASSES-1:0][15:0]        ring_drops;
  logic [15:0]                     ring_discards;
  logic [FREE_BITS-1:0]            ring_free;
  logic [15:0]                     ring_free_word;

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

  // writable registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= 8'h00;
      ring_lossless <= '0;
      ring_meter_floor <= METER_FLOOR_RESET;
      ring_alpha <= {CLASSES{ALPHA_RESET}};
    end else if (reg_write) begin
      case (reg_addr)
        8'h01: scratch <= reg_wdata;
        8'h02: ring_lossless <= reg_wdata[CLASSES-1:0];
        8'h03: ring_meter_floor <= reg_wdata;
        8'h04: ring_alpha[0] <= reg_wdata;
        8'h05: ring_alpha[1] <= reg_wdata;
        8'h06: ring_alpha[2] <= reg_wdata;
        8'h07: ring_alpha[3] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // read data
  assign {ring_free, ring_discards, ring_drops} = ring_status;
  assign ring_free_word = 16'(ring_free);

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = NODE_ID;
      8'h01: reg_rdata = scratch;
      8'h02: reg_rdata = 8'(ring_lossless);
      8'h03: reg_rdata = ring_meter_floor;
      8'h04: reg_rdata = ring_alpha[0];
      8'h05: reg_rdata = ring_alpha[1];
      8'h06: reg_rdata = ring_alpha[2];
      8'h07: reg_rdata = ring_alpha[3];
      8'h10: reg_rdata = ring_drops[0][7:0];
      8'h11: reg_rdata = ring_drops[0][15:8];
      8'h12: reg_rdata = ring_drops[1][7:0];
      8'h13: reg_rdata = ring_drops[1][15:8];
      8'h14: reg_rdata = ring_drops[2][7:0];
      8'h15: reg_rdata = ring_drops[2][15:8];
      8'h16: reg_rdata = ring_drops[3][7:0];
      8'h17: reg_rdata = ring_drops[3][15:8];
      8'h18: reg_rdata = ring_discards[7:0];
      8'h19: reg_rdata = ring_discards[15:8];
      8'h1A: reg_rdata = ring_free_word[7:0];
      8'h1B: reg_rdata = ring_free_word[15:8];
      default: reg_rdata = 8'h00;
    endcase
  end

  // settings to the core
  pbm_cdc_bus #(
    .WIDTH(SETTINGS_BITS),
    .RESET_VALUE(SETTINGS_RESET)
  ) u_settings_cdc (
    .src_clk(ring_clk),
    .src_reset(ring_reset),
    .src_data({ring_alpha, ring_meter_floor, ring_lossless}),
    .dst_clk(core_clk),
    .dst_reset(core_reset),
    .dst_data({alpha, meter_floor, lossless}),
    .dst_update(settings_update)
  );

  // status to the ring, which needs no update strobe
  /* verilator lint_off PINCONNECTEMPTY */
  pbm_cdc_bus #(
    .WIDTH(STATUS_BITS),
    .RESET_VALUE(STATUS_RESET)
  ) u_status_cdc (
    .src_clk(core_clk),
    .src_reset(core_reset),
    .src_data({free_cells, discards, drops}),
    .dst_clk(ring_clk),
    .dst_reset(ring_reset),
    .dst_data(ring_status),
    .dst_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
