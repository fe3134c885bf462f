// Staging FIFO of one SRAM's writes. A write that meets a read of the SRAM
// is queued, and while entries are queued every new write goes in behind them,
// so writes to one index reach the SRAM in order. The oldest entry is written
// in each cycle without a read. A read looks up its index in every entry, and
// in the next cycle the newest matching entry stands in for the SRAM word.
module pbm_stage_fifo
  import pbm_pkg::*;
#(
  parameter int WIDTH = LINK_BITS,
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // this cycle's write and read
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_valid,
  input  logic [INDEX_BITS-1:0] read_index,

  // SRAM write port
  output logic                  sram_write,
  output logic [INDEX_BITS-1:0] sram_index,
  output logic [WIDTH-1:0]      sram_data,

  // forwarding, in the cycle after the read
  output logic                  forward_hit,
  output logic [WIDTH-1:0]      forward_data,

  output logic [COUNT_BITS-1:0] count
);

  localparam int DEPTH = STAGE_DEPTH;
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [SLOT_BITS-1:0]  head;
  logic [SLOT_BITS-1:0]  tail;
  logic [DEPTH-1:0]      slot_clk;
  logic [INDEX_BITS-1:0] entry_index [DEPTH];
  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [SLOT_BITS-1:0]  age [DEPTH];
  logic [DEPTH-1:0]      lookup;
  logic [DEPTH-1:0]      match;
  logic [DEPTH-1:0]      newest;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // write or drain
  assign empty = (count == '0);
  assign push = write_valid && (read_valid || !empty);
  assign pop = !read_valid && !empty;

  assign sram_write = !read_valid && (write_valid || !empty);
  assign sram_index = empty ? write_index : entry_index[head];
  assign sram_data = empty ? write_data : entry_data[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= next_slot(head);
      end
      if (push) begin
        tail <= next_slot(tail);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && (count == COUNT_BITS'(DEPTH))))
        else $error("staging FIFO overflow");
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    pbm_icg u_icg (
      .clk(clk),
      .enable(push && (tail == SLOT_BITS'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot])
    );

    logic [INDEX_BITS-1:0] stored_index;
    logic [WIDTH-1:0]      stored_data;

    always_ff @(posedge slot_clk[slot]) begin
      stored_index <= write_index;
      stored_data <= write_data;
    end

    assign entry_index[slot] = stored_index;
    assign entry_data[slot] = stored_data;

    // age of the entry, 0 for the oldest
    if ((DEPTH & (DEPTH - 1)) == 0) begin : g_wrap
      assign age[slot] = SLOT_BITS'(slot) - head;
    end else begin : g_fold
      assign age[slot] = SLOT_BITS'(slot) - head + ((SLOT_BITS'(slot) < head) ? SLOT_BITS'(DEPTH) : '0);
    end

    assign lookup[slot] = read_valid && (COUNT_BITS'(age[slot]) < count) && (entry_index[slot] == read_index);
  end

  // read lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      match <= '0;
    end else begin
      match <= lookup;
    end
  end

  // No pop happens on a read edge, so head and the matched entries are still
  // in place in the cycle after the lookup.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      newest[slot] = match[slot];
      for (int other = 0; other < DEPTH; other++) begin
        if (match[other] && (age[other] > age[slot])) begin
          newest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    forward_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      forward_data = forward_data | (entry_data[slot] & {WIDTH{newest[slot]}});
    end
  end

  assign forward_hit = |match;

endmodule
