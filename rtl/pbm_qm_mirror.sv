// Staging FIFO occupancy of one bank, one SRAM cycle ahead of the bank
module pbm_qm_mirror
  import pbm_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset,

  // commands being registered for the next SRAM cycle
  input  logic cell_write,
  input  logic link_write,
  input  logic read,
  input  logic link_due,

  output logic cell_empty,
  output logic stall
);

  localparam int DEPTH_BITS = $clog2(STAGE_DEPTH + 2);
  localparam logic [DEPTH_BITS-1:0] FULL = DEPTH_BITS'(STAGE_DEPTH);
  localparam logic [DEPTH_BITS-1:0] NEARLY_FULL = DEPTH_BITS'(STAGE_DEPTH - 1);

  logic [DEPTH_BITS-1:0] cell_count;
  logic [DEPTH_BITS-1:0] link_count;
  logic [DEPTH_BITS-1:0] cell_next;
  logic [DEPTH_BITS-1:0] link_next;

  // The counts describe the SRAM cycle of the commands registered at this
  // edge, so the bank choice and the stall see the cycle they act on.
  function automatic logic [DEPTH_BITS-1:0] occupancy(
    input logic [DEPTH_BITS-1:0] count,
    input logic                  write,
    input logic                  busy
  );
    if (busy) begin
      return count + write;
    end
    if (count != 0) begin
      return count - 1'b1 + write;
    end
    return '0;
  endfunction

  assign cell_next = occupancy(cell_count, cell_write, read);
  assign link_next = occupancy(link_count, link_write, read);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cell_count <= '0;
      link_count <= '0;
    end else begin
      cell_count <= cell_next;
      link_count <= link_next;
    end
  end

  // Stall on the link FIFO's exact occupancy in the read's cycle, with the
  // link write of the decision now in its register taken from the forecast.
  // The cell write's bank is chosen too late in the cycle, so the cell FIFO
  // assumes one.
  logic link_full_after_write;
  logic link_full_after_none;

  assign link_full_after_write = (occupancy(link_count, 1'b1, read) == FULL);
  assign link_full_after_none = (occupancy(link_count, 1'b0, read) == FULL);

  assign cell_empty = (cell_count == 0);
  assign stall = (cell_count == FULL) ||
                 (read && cell_count == NEARLY_FULL) ||
                 (link_due ? link_full_after_write : link_full_after_none);

  // checks
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (cell_next <= FULL)
        else $error("cell staging mirror overflow");
      assert (link_next <= FULL)
        else $error("link staging mirror overflow");
      assert (!(link_write && !link_due))
        else $error("link write missing from the forecast");
    end
  end

endmodule
