// One 128-bit slice of the cell data, kit macro fakeram_256x128
module pbm_sram_data
  import pbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] address,
  input  logic [127:0]          write_data,
  output logic [127:0]          read_data
);

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
