// Reset synchronizer: asserts with rst_n, releases two edges after it rises
module pbm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      reset <= 1'b1;
    end else begin
      meta <= 1'b0;
      reset <= meta;
    end
  end

endmodule
