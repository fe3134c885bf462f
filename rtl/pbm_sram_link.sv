// Link memory, kit macro fakeram7_256x32
module pbm_sram_link
  import pbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] address,
  input  logic [LINK_BITS-1:0]  write_data,
  output logic [LINK_BITS-1:0]  read_data
);

  fakeram7_256x32 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
