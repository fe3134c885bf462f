// Descriptor memory, kit macro fakeram_256x64
module pbm_sram_desc
  import pbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] address,
  input  logic [DESC_BITS-1:0]  write_data,
  output logic [DESC_BITS-1:0]  read_data
);

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
