// Bank choice for a cell write.
// A write goes to a bank with an offered index, preferring a bank that is
// not read in the write's SRAM cycle, then one whose cell FIFO is empty, then
// the one with the most free cells. When only the read bank has an offer the
// write goes there and is staged. The free-cell order is registered, so it
// lags the counts by one cycle.
module pbm_qm_choice
  import pbm_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  input  logic [BANKS-1:0] available,
  input  logic [BANKS-1:0] read_bank,
  input  logic [BANKS-1:0] cell_empty,
  input  logic             write,
  input  logic [BANKS-1:0] freed,

  output logic [BANKS-1:0] choice
);

  localparam int COUNT_BITS = $clog2(CELLS_PER_BANK + 1);

  logic [COUNT_BITS-1:0] free_cells [BANKS];
  logic [BANKS-1:0]      richer [BANKS];

  // preference tiers
  logic [BANKS-1:0] unread;
  logic [BANKS-1:0] quiet;
  logic [BANKS-1:0] candidates;

  assign unread = available & ~read_bank;
  assign quiet = unread & cell_empty;
  assign candidates = (quiet != 0) ? quiet : (unread != 0) ? unread : available;

  // most free cells among the candidates
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      choice[b] = candidates[b] & write;
      for (int c = 0; c < BANKS; c++) begin
        if (c != b) begin
          choice[b] = choice[b] & (~candidates[c] | richer[b][c]);
        end
      end
    end
  end

  // free cells per bank and their order
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (core_reset) begin
        free_cells[b] <= COUNT_BITS'(CELLS_PER_BANK);
      end else begin
        free_cells[b] <= free_cells[b] - choice[b] + freed[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          richer[b][c] <= free_cells[b] > free_cells[c];
        end else begin
          richer[b][c] <= free_cells[b] >= free_cells[c];
        end
      end
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(write && available == 0))
        else $error("write with no offered index");
      assert (!(write && $countones(choice) != 1))
        else $error("bank choice is not one bank");
    end
  end

endmodule
