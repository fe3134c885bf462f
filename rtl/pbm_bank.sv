// Bank partition: six single-port SRAMs holding 256 cells with their links and
// descriptors, a staging FIFO for the cell SRAMs and one for the link SRAM,
// and the free list that offers indices to the top. Reads and writes go from
// the pins to the SRAMs with no register, and a write that meets a read waits
// in its FIFO until the SRAMs are idle.
module pbm_bank
  import pbm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  ring_clk,
  input  logic                  ring_reset,

  // cell write
  input  logic                  wr_valid,
  input  logic [INDEX_BITS-1:0] wr_index,
  input  logic [DATA_BITS-1:0]  wr_data,
  input  logic [DESC_BITS-1:0]  wr_desc,

  // link write
  input  logic                  lk_valid,
  input  logic [INDEX_BITS-1:0] lk_index,
  input  logic [LINK_BITS-1:0]  lk_data,

  // read
  input  logic                  rd_valid,
  input  logic [INDEX_BITS-1:0] rd_index,
  output logic [DATA_BITS-1:0]  rd_data,
  output logic [LINK_BITS-1:0]  rd_link,
  output logic [DESC_BITS-1:0]  rd_desc,

  // free list
  input  logic                  free_valid,
  input  logic [INDEX_BITS-1:0] free_index,
  output logic                  offer_valid,
  output logic [INDEX_BITS-1:0] offer_index,

  // control ring
  input  logic [RING_BITS-1:0]  ring_in_data,
  input  logic                  ring_in_valid,
  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  ring_out_valid,

  // scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  scan_out
);

  localparam int CELL_BITS = DATA_BITS + DESC_BITS;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = DATA_BITS / SLICES;
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  logic                  cell_write;
  logic [INDEX_BITS-1:0] cell_write_index;
  logic [CELL_BITS-1:0]  cell_write_word;
  logic [INDEX_BITS-1:0] cell_address;
  logic                  cell_enable;
  logic [CELL_BITS-1:0]  cell_read_word;
  logic                  cell_forward_hit;
  logic [CELL_BITS-1:0]  cell_forward_word;
  logic [COUNT_BITS-1:0] cell_count;
  logic                  link_write;
  logic [INDEX_BITS-1:0] link_write_index;
  logic [LINK_BITS-1:0]  link_write_word;
  logic [INDEX_BITS-1:0] link_address;
  logic                  link_enable;
  logic [LINK_BITS-1:0]  link_read_word;
  logic                  link_forward_hit;
  logic [LINK_BITS-1:0]  link_forward_word;
  logic [COUNT_BITS-1:0] link_count;
  logic                  read_pending;
  logic                  cell_from_sram;
  logic                  link_from_sram;
  logic [INDEX_BITS:0]   free_count;

  // staging
  pbm_stage_fifo #(
    .WIDTH(CELL_BITS)
  ) u_cell_fifo (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_valid(wr_valid),
    .write_index(wr_index),
    .write_data({wr_desc, wr_data}),
    .read_valid(rd_valid),
    .read_index(rd_index),
    .sram_write(cell_write),
    .sram_index(cell_write_index),
    .sram_data(cell_write_word),
    .forward_hit(cell_forward_hit),
    .forward_data(cell_forward_word),
    .count(cell_count)
  );

  pbm_stage_fifo #(
    .WIDTH(LINK_BITS)
  ) u_link_fifo (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_valid(lk_valid),
    .write_index(lk_index),
    .write_data(lk_data),
    .read_valid(rd_valid),
    .read_index(rd_index),
    .sram_write(link_write),
    .sram_index(link_write_index),
    .sram_data(link_write_word),
    .forward_hit(link_forward_hit),
    .forward_data(link_forward_word),
    .count(link_count)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(rd_valid && wr_valid && (rd_index == wr_index)))
        else $error("cell write and read of index %0d in one cycle", rd_index);
      assert (!(rd_valid && lk_valid && (rd_index == lk_index)))
        else $error("link write and read of index %0d in one cycle", rd_index);
    end
  end

  // SRAMs
  assign cell_address = rd_valid ? rd_index : cell_write_index;
  assign cell_enable = rd_valid || cell_write;
  assign link_address = rd_valid ? rd_index : link_write_index;
  assign link_enable = rd_valid || link_write;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_data
    pbm_sram_data u_sram (
      .clk(core_clk),
      .enable(cell_enable),
      .write(cell_write),
      .address(cell_address),
      .write_data(cell_write_word[slice * SLICE_BITS +: SLICE_BITS]),
      .read_data(cell_read_word[slice * SLICE_BITS +: SLICE_BITS])
    );
  end

  pbm_sram_desc u_desc_sram (
    .clk(core_clk),
    .enable(cell_enable),
    .write(cell_write),
    .address(cell_address),
    .write_data(cell_write_word[DATA_BITS +: DESC_BITS]),
    .read_data(cell_read_word[DATA_BITS +: DESC_BITS])
  );

  pbm_sram_link u_link_sram (
    .clk(core_clk),
    .enable(link_enable),
    .write(link_write),
    .address(link_address),
    .write_data(link_write_word),
    .read_data(link_read_word)
  );

  // read output
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  // The SRAM word is masked unless it was read and no staged entry stands in
  // for it, because the macro's output is unknown after an idle cycle.
  assign cell_from_sram = read_pending && !cell_forward_hit;
  assign link_from_sram = read_pending && !link_forward_hit;

  always_ff @(posedge core_clk) begin
    rd_data <= (cell_read_word[DATA_BITS-1:0] & {DATA_BITS{cell_from_sram}}) | cell_forward_word[DATA_BITS-1:0];
    rd_desc <= (cell_read_word[DATA_BITS +: DESC_BITS] & {DESC_BITS{cell_from_sram}}) | cell_forward_word[DATA_BITS +: DESC_BITS];
    rd_link <= (link_read_word & {LINK_BITS{link_from_sram}}) | link_forward_word;
  end

  // free list
  pbm_free_list u_free_list (
    .clk(core_clk),
    .reset(core_reset),
    .free_valid(free_valid),
    .free_index(free_index),
    .write_valid(wr_valid),
    .write_index(wr_index),
    .offer_valid(offer_valid),
    .offer_index(offer_index),
    .free_count(free_count)
  );

  // registers
  pbm_bank_regs u_regs (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .free_count(free_count),
    .cell_count(cell_count),
    .link_count(link_count),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // The scan chain is stitched after synthesis.
  assign scan_out = 1'b0;

endmodule
