// Free bitmap of the bank's cells. While fewer than OFFER_SLOTS offers are
// outstanding, the lowest free index is taken and offered to the top for one
// cycle, and its bit is cleared on the next edge. Every cell write returns one
// offer, and a freed index is set again in the bitmap.
module pbm_free_list
  import pbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  free_valid,
  input  logic [INDEX_BITS-1:0] free_index,
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  output logic                  offer_valid,
  output logic [INDEX_BITS-1:0] offer_index,
  output logic [INDEX_BITS:0]   free_count
);

  localparam int SLOT_BITS = $clog2(OFFER_SLOTS + 1);

  logic [CELLS_PER_BANK-1:0] free_map;
  logic [CELLS_PER_BANK-1:0] search_map;
  logic [SLOT_BITS-1:0]      outstanding;
  logic [63:0]               quad_free;
  logic [1:0]                quad_first [64];
  logic [15:0]               group_free;
  logic [3:0]                group_first [16];
  logic [3:0]                quarter_free;
  logic [5:0]                quarter_first [4];
  logic [1:0]                quarter_choice;
  logic [INDEX_BITS-1:0]     first_free;
  logic                      take;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] first_of_four(input logic [3:0] present);
    if (present[0]) begin
      return 2'd0;
    end
    if (present[1]) begin
      return 2'd1;
    end
    if (present[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The index on offer is still set in free_map until the next edge, so it is
  // masked here. That keeps the decode of the clear out of the search loop.
  assign search_map = free_map & ~(CELLS_PER_BANK'(offer_valid) << offer_index);

  // lowest free index, as a tree of four-way choices
  for (genvar quad = 0; quad < 64; quad++) begin : g_quad
    assign quad_free[quad] = |search_map[quad * 4 +: 4];
    assign quad_first[quad] = first_of_four(search_map[quad * 4 +: 4]);
  end

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [1:0] choice;

    assign group_free[group] = |quad_free[group * 4 +: 4];
    assign choice = first_of_four(quad_free[group * 4 +: 4]);
    assign group_first[group] = {choice, quad_first[group * 4 + int'(choice)]};
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [1:0] choice;

    assign quarter_free[quarter] = |group_free[quarter * 4 +: 4];
    assign choice = first_of_four(group_free[quarter * 4 +: 4]);
    assign quarter_first[quarter] = {choice, group_first[quarter * 4 + int'(choice)]};
  end

  assign quarter_choice = first_of_four(quarter_free);
  assign first_free = {quarter_choice, quarter_first[quarter_choice]};
  assign take = (outstanding < SLOT_BITS'(OFFER_SLOTS)) && (quarter_free != '0);

  // bitmap
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (offer_valid) begin
        free_map[offer_index] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_index] <= 1'b1;
      end
    end
  end

  // offers and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      outstanding <= outstanding + SLOT_BITS'(take) - SLOT_BITS'(write_valid);
      offer_valid <= take;
      offer_index <= take ? first_free : '0;
    end
  end

  // free cell count
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= (INDEX_BITS + 1)'(CELLS_PER_BANK);
    end else begin
      free_count <= free_count + (INDEX_BITS + 1)'(free_valid) - (INDEX_BITS + 1)'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write_valid || ((outstanding != '0) && (!free_map[write_index] || (offer_valid && (offer_index == write_index)))))
        else $error("write to index %0d, which was not offered", write_index);
      assert (!free_valid || !free_map[free_index])
        else $error("free of index %0d, which is already free", free_index);
    end
  end

endmodule
