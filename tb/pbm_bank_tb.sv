// Unit testbench of the bank partition
`timescale 1ns / 1ps

module pbm_bank_tb;
  import pbm_pkg::*;

  localparam int CELL_BITS = DATA_BITS + DESC_BITS;

  // clocks
  real core_period_ns = 1.024;
  real ring_period_ns = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.024;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // design
  logic                  core_reset = 1'b1;
  logic                  ring_reset = 1'b1;
  logic                  wr_valid = 1'b0;
  logic [INDEX_BITS-1:0] wr_index = '0;
  logic [DATA_BITS-1:0]  wr_data = '0;
  logic [DESC_BITS-1:0]  wr_desc = '0;
  logic                  lk_valid = 1'b0;
  logic [INDEX_BITS-1:0] lk_index = '0;
  logic [LINK_BITS-1:0]  lk_data = '0;
  logic                  rd_valid = 1'b0;
  logic [INDEX_BITS-1:0] rd_index = '0;
  logic [DATA_BITS-1:0]  rd_data;
  logic [LINK_BITS-1:0]  rd_link;
  logic [DESC_BITS-1:0]  rd_desc;
  logic                  free_valid = 1'b0;
  logic [INDEX_BITS-1:0] free_index = '0;
  logic                  offer_valid;
  logic [INDEX_BITS-1:0] offer_index;
  logic [RING_BITS-1:0]  ring_in_data = '0;
  logic                  ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]  ring_out_data;
  logic                  ring_out_valid;
  logic                  scan_en = 1'b0;
  logic                  scan_in = 1'b0;
  logic                  scan_out;

  pbm_bank dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $time, message);
  endtask

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Reference model of the bank. It mirrors both staging FIFOs entry by
  // entry, so it knows what each SRAM holds as well as what a read returns.
  logic [CELL_BITS-1:0]  sram_cell [CELLS_PER_BANK];
  logic [LINK_BITS-1:0]  sram_link [CELLS_PER_BANK];
  bit                    cell_known [CELLS_PER_BANK];
  bit                    link_known [CELLS_PER_BANK];
  logic [INDEX_BITS-1:0] cell_queue_index [$];
  logic [CELL_BITS-1:0]  cell_queue_word [$];
  logic [INDEX_BITS-1:0] link_queue_index [$];
  logic [LINK_BITS-1:0]  link_queue_word [$];
  int                    cell_high = 0;
  int                    link_high = 0;
  bit                    model_free [CELLS_PER_BANK];
  int                    outstanding = 0;
  bit                    flight_valid = 0;
  int                    flight_index = 0;
  int                    free_cells = CELLS_PER_BANK;
  int                    reset_cycles = 0;
  bit                    cell_full_seen = 0;
  bit                    link_full_seen = 0;

  logic [DATA_BITS-1:0]  pending_data = '0;
  logic [DESC_BITS-1:0]  pending_desc = '0;
  logic [LINK_BITS-1:0]  pending_link = '0;
  bit                    pending_link_known = 1;
  logic [DATA_BITS-1:0]  expect_data = '0;
  logic [DESC_BITS-1:0]  expect_desc = '0;
  logic [LINK_BITS-1:0]  expect_link = '0;
  bit                    expect_link_known = 1;
  bit                    expect_offer_valid = 0;
  logic [INDEX_BITS-1:0] expect_offer_index = '0;

  int count_direct = 0;
  int count_staged = 0;
  int count_forward = 0;
  int count_newest = 0;
  int count_link_newest = 0;
  int count_offers = 0;
  int count_frees = 0;
  int count_checks = 0;

  function automatic int newest_match(input logic [INDEX_BITS-1:0] queue_index [$], input logic [INDEX_BITS-1:0] index, output int hits);
    int found = -1;
    hits = 0;
    foreach (queue_index[position]) begin
      if (queue_index[position] == index) begin
        found = position;
        hits++;
      end
    end
    return found;
  endfunction

  always @(posedge core_clk) begin : model
    int position;
    int hits;
    bit take;
    int first;

    if (core_reset) begin
      reset_cycles++;

      // The oldest staged write can still reach its SRAM on the first reset
      // edge, so every staged index holds an unknown word from here on.
      foreach (cell_queue_index[position]) begin
        cell_known[cell_queue_index[position]] = 0;
      end
      foreach (link_queue_index[position]) begin
        link_known[link_queue_index[position]] = 0;
      end
      cell_queue_index.delete();
      cell_queue_word.delete();
      link_queue_index.delete();
      link_queue_word.delete();
      cell_high = 0;
      link_high = 0;
      foreach (model_free[index]) begin
        model_free[index] = 1;
      end
      outstanding = 0;
      flight_valid = 0;
      free_cells = CELLS_PER_BANK;
      expect_data <= '0;
      expect_desc <= '0;
      expect_link <= '0;
      expect_link_known <= 1;
      pending_data = '0;
      pending_desc = '0;
      pending_link = '0;
      pending_link_known = 1;
      expect_offer_valid <= 0;
      expect_offer_index <= '0;
    end else begin
      reset_cycles = 0;

      // read result, registered one cycle after the SRAM cycle
      expect_data <= pending_data;
      expect_desc <= pending_desc;
      expect_link <= pending_link;
      expect_link_known <= pending_link_known;
      if (rd_valid) begin
        position = newest_match(cell_queue_index, rd_index, hits);
        if (position >= 0) begin
          pending_data = cell_queue_word[position][DATA_BITS-1:0];
          pending_desc = cell_queue_word[position][DATA_BITS +: DESC_BITS];
          count_forward++;
          if (hits > 1) begin
            count_newest++;
          end
        end else begin
          if (!cell_known[rd_index]) begin
            fail($sformatf("bench read index %0d with no known cell", rd_index));
          end
          pending_data = sram_cell[rd_index][DATA_BITS-1:0];
          pending_desc = sram_cell[rd_index][DATA_BITS +: DESC_BITS];
        end
        position = newest_match(link_queue_index, rd_index, hits);
        if (position >= 0) begin
          pending_link = link_queue_word[position];
          pending_link_known = 1;
          if (hits > 1) begin
            count_link_newest++;
          end
        end else begin
          pending_link = sram_link[rd_index];
          pending_link_known = link_known[rd_index];
        end
      end else begin
        pending_data = '0;
        pending_desc = '0;
        pending_link = '0;
        pending_link_known = 1;
      end

      // cell writes
      if (!rd_valid && (cell_queue_index.size() != 0)) begin
        sram_cell[cell_queue_index[0]] = cell_queue_word[0];
        cell_known[cell_queue_index[0]] = 1;
        void'(cell_queue_index.pop_front());
        void'(cell_queue_word.pop_front());
        if (wr_valid) begin
          cell_queue_index.push_back(wr_index);
          cell_queue_word.push_back({wr_desc, wr_data});
          count_staged++;
        end
      end else if (wr_valid) begin
        if (rd_valid) begin
          cell_queue_index.push_back(wr_index);
          cell_queue_word.push_back({wr_desc, wr_data});
          count_staged++;
        end else begin
          sram_cell[wr_index] = {wr_desc, wr_data};
          cell_known[wr_index] = 1;
          count_direct++;
        end
      end
      if (cell_queue_index.size() > STAGE_DEPTH) begin
        fail("bench overflowed the cell staging FIFO");
      end
      if (cell_queue_index.size() == STAGE_DEPTH) begin
        cell_full_seen = 1;
      end
      if (cell_queue_index.size() > cell_high) begin
        cell_high = cell_queue_index.size();
      end

      // link writes
      if (!rd_valid && (link_queue_index.size() != 0)) begin
        sram_link[link_queue_index[0]] = link_queue_word[0];
        link_known[link_queue_index[0]] = 1;
        void'(link_queue_index.pop_front());
        void'(link_queue_word.pop_front());
        if (lk_valid) begin
          link_queue_index.push_back(lk_index);
          link_queue_word.push_back(lk_data);
        end
      end else if (lk_valid) begin
        if (rd_valid) begin
          link_queue_index.push_back(lk_index);
          link_queue_word.push_back(lk_data);
        end else begin
          sram_link[lk_index] = lk_data;
          link_known[lk_index] = 1;
        end
      end
      if (link_queue_index.size() > STAGE_DEPTH) begin
        fail("bench overflowed the link staging FIFO");
      end
      if (link_queue_index.size() == STAGE_DEPTH) begin
        link_full_seen = 1;
      end
      if (link_queue_index.size() > link_high) begin
        link_high = link_queue_index.size();
      end

      // offers, lowest free index first
      take = 0;
      first = 0;
      if (outstanding < OFFER_SLOTS) begin
        for (int index = CELLS_PER_BANK - 1; index >= 0; index--) begin
          if (model_free[index] && !(flight_valid && (flight_index == index))) begin
            take = 1;
            first = index;
          end
        end
      end
      if (flight_valid) begin
        model_free[flight_index] = 0;
      end
      if (free_valid) begin
        model_free[free_index] = 1;
        free_cells++;
        count_frees++;
      end
      if (wr_valid) begin
        outstanding--;
        free_cells--;
      end
      if (take) begin
        outstanding++;
        count_offers++;
      end
      flight_valid = take;
      flight_index = first;
      expect_offer_valid <= take;
      expect_offer_index <= take ? INDEX_BITS'(first) : '0;
    end
  end

  // Outputs are compared in every core cycle once the reset has acted.
  always @(negedge core_clk) begin
    if (!core_reset || (reset_cycles >= 2)) begin
      count_checks++;
      if (rd_data !== expect_data) begin
        fail($sformatf("rd_data %h, expected %h", rd_data[63:0], expect_data[63:0]));
      end
      if (rd_desc !== expect_desc) begin
        fail($sformatf("rd_desc %h, expected %h", rd_desc, expect_desc));
      end
      if (expect_link_known && (rd_link !== expect_link)) begin
        fail($sformatf("rd_link %h, expected %h", rd_link, expect_link));
      end
      if ((offer_valid !== expect_offer_valid) || (offer_index !== expect_offer_index)) begin
        fail($sformatf("offer %b %0d, expected %b %0d", offer_valid, offer_index, expect_offer_valid, expect_offer_index));
      end
      if (scan_out !== 1'b0) begin
        fail("scan_out is not low");
      end
    end
  end

  // Stimulus. Inputs change on the falling edge, away from the sampling
  // edge. The driver keeps its own view of what the top would know: the
  // offered and used indices and the staging occupancy.
  int offered [$];
  int used [$];
  int cell_count = 0;
  int link_count = 0;

  always @(negedge core_clk) begin
    if (!core_reset && offer_valid) begin
      offered.push_back(int'(offer_index));
    end
  end

  task automatic clear_driver();
    offered.delete();
    used.delete();
    cell_count = 0;
    link_count = 0;
  endtask

  // one core cycle: values to present after the next rising edge
  task automatic drive(input bit read, input int read_index, input bit write, input int write_index,
                       input bit link, input int link_index, input bit free, input int free_at);
    logic [DATA_BITS-1:0] data;
    logic [LINK_BITS-1:0] link_word;

    for (int word = 0; word < DATA_BITS / 32; word++) begin
      data[word * 32 +: 32] = $urandom();
    end
    link_word = $urandom();

    @(negedge core_clk);

    // staging occupancy, as the top mirrors it
    if (read && write && (cell_count == STAGE_DEPTH)) begin
      write = 0;
    end
    if (read && link && (link_count == STAGE_DEPTH)) begin
      link = 0;
    end
    if (write && (read || (cell_count != 0))) begin
      cell_count++;
    end
    if (!read && (cell_count != 0)) begin
      cell_count--;
    end
    if (link && (read || (link_count != 0))) begin
      link_count++;
    end
    if (!read && (link_count != 0)) begin
      link_count--;
    end

    rd_valid <= read;
    rd_index <= INDEX_BITS'(read_index);
    wr_valid <= write;
    wr_index <= INDEX_BITS'(write_index);
    wr_data <= write ? data : '0;
    wr_desc <= write ? {$urandom(), $urandom()} : '0;
    lk_valid <= link;
    lk_index <= INDEX_BITS'(link_index);
    lk_data <= link ? link_word : '0;
    free_valid <= free;
    free_index <= INDEX_BITS'(free_at);
    if (write) begin
      used.push_back(write_index);
      foreach (offered[position]) begin
        if (offered[position] == write_index) begin
          offered.delete(position);
          break;
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(0, 0, 0, 0, 0, 0, 0, 0);
    end
  endtask

  // random traffic, with writes taking the newest offer so that freed
  // indices come back while their old entries are still staged
  task automatic traffic(input int cycles, input int read_percent, input int write_percent,
                         input int link_percent, input int free_percent);
    repeat (cycles) begin
      bit read;
      bit write;
      bit link;
      bit free;
      int read_index = 0;
      int write_index = 0;
      int link_index = 0;
      int free_at = 0;
      int pick;

      read = (used.size() != 0) && (($urandom() % 100) < read_percent);
      if (read) begin
        read_index = used[$urandom() % used.size()];
      end
      write = (offered.size() != 0) && (($urandom() % 100) < write_percent);
      if (write) begin
        write_index = offered[$];
      end
      link = ($urandom() % 100) < link_percent;
      link_index = int'($urandom() % CELLS_PER_BANK);
      if (read && (link_index == read_index)) begin
        link = 0;
      end
      free = (used.size() > 4) && (($urandom() % 100) < free_percent);
      if (free) begin
        pick = int'($urandom() % used.size());
        free_at = used[pick];
        used.delete(pick);
      end
      drive(read, read_index, write, write_index, link, link_index, free, free_at);
    end
  endtask

  // control ring
  int ring_expected [$];

  always @(negedge ring_clk) begin
    if (!ring_reset) begin
      if (ring_expected.size() != 0) begin
        if (!ring_out_valid || (int'(ring_out_data) != ring_expected[0])) begin
          fail($sformatf("ring byte %b %h, expected %h", ring_out_valid, ring_out_data, ring_expected[0]));
        end
        void'(ring_expected.pop_front());
      end else if (ring_out_valid || (ring_out_data != '0)) begin
        fail($sformatf("ring byte %b %h while idle", ring_out_valid, ring_out_data));
      end
    end
  end

  task automatic ring_frame(input int control, input int address, input int data, input int answer);
    int frame [3];
    int returned [3];

    frame = '{control, address, data};
    returned = '{control, address, data};
    if ((control[5] == 0) && (control[4:0] == 0) && ((control[7:6] == 1) || (control[7:6] == 2))) begin
      returned[0] = control | 32'h20;
      if (control[7:6] == 2) begin
        returned[2] = answer;
      end
    end else if ((control[5] == 0) && (control[4:0] != 0)) begin
      returned[0] = control - 1;
    end
    // bytes change 1 ns after a rising edge, away from the sampling edge
    for (int position = 0; position < 3; position++) begin
      @(posedge ring_clk);
      #1ns;
      ring_in_valid <= 1'b1;
      ring_in_data <= RING_BITS'(frame[position]);
      if (position > 0) begin
        ring_expected.push_back(returned[position - 1]);
      end
    end
    @(posedge ring_clk);
    #1ns;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    ring_expected.push_back(returned[2]);
    repeat (2) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(input int address, input int answer);
    ring_frame(8'h80, address, 0, answer);
  endtask

  task automatic ring_write(input int address, input int data);
    ring_frame(8'h40, address, data, 0);
  endtask

  task automatic check_status();
    // let the snapshot cross
    repeat (12) begin
      @(posedge ring_clk);
    end
    ring_read(8'h02, free_cells & 8'hFF);
    ring_read(8'h03, free_cells >> 8);
    ring_read(8'h04, (link_high << 4) | cell_high);
  endtask

  // Every index of the bank is taken from the offers, read back and freed,
  // so the last free indices are offered too.
  task automatic fill_bank();
    int guard = 0;

    while ((used.size() < CELLS_PER_BANK) && (guard < 4 * CELLS_PER_BANK)) begin
      if (offered.size() != 0) begin
        drive(0, 0, 1, offered[0], 0, 0, 0, 0);
      end else begin
        idle(1);
      end
      guard++;
    end
    idle(OFFER_SLOTS + 2);
    if (used.size() != CELLS_PER_BANK) begin
      fail($sformatf("%0d indices taken, the bank offered no more", used.size()));
    end
    if (offered.size() != 0) begin
      fail($sformatf("%0d offers with every index taken", offered.size()));
    end
    check_status();

    foreach (used[position]) begin
      drive(1, used[position], 0, 0, 0, 0, 0, 0);
    end
    while (used.size() != 0) begin
      drive(0, 0, 0, 0, 0, 0, 1, used[0]);
      void'(used.pop_front());
    end
    idle(OFFER_SLOTS + 2);
    check_status();
  endtask

  function automatic bit is_offered(input int index);
    foreach (offered[position]) begin
      if (offered[position] == index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // test sequence
  initial begin
    int reused;

    void'($urandom(32'd20251));

    repeat (20) begin
      @(negedge ring_clk);
    end
    @(negedge core_clk);
    core_reset <= 1'b0;
    @(negedge ring_clk);
    ring_reset <= 1'b0;

    // eight offers in a row after reset, then credits
    idle(12);
    if (offered.size() != OFFER_SLOTS) begin
      fail($sformatf("%0d offers after reset, expected %0d", offered.size(), OFFER_SLOTS));
    end

    // every link once, with no read
    for (int index = 0; index < CELLS_PER_BANK; index++) begin
      drive(0, 0, 0, 0, 1, index, 0, 0);
    end

    // direct write, then read it back next cycle and again from the SRAM
    drive(0, 0, 1, offered[0], 0, 0, 0, 0);
    drive(1, used[0], 0, 0, 0, 0, 0, 0);
    idle(2);
    drive(1, used[0], 0, 0, 0, 0, 0, 0);

    // write that meets a read stages, and the next read forwards it
    drive(1, used[0], 1, offered[0], 0, 0, 0, 0);
    drive(1, used[1], 0, 0, 0, 0, 0, 0);
    drive(0, 0, 0, 0, 0, 0, 0, 0);
    drive(1, used[1], 0, 0, 0, 0, 0, 0);

    // a stale and a new link to one index, both staged behind reads
    drive(1, used[0], 0, 0, 1, used[1], 0, 0);
    drive(1, used[0], 0, 0, 1, used[1], 0, 0);
    drive(1, used[1], 0, 0, 0, 0, 0, 0);
    idle(1);
    drive(1, used[1], 0, 0, 0, 0, 0, 0);

    // Two staged writes to one index. The index is freed as it is written,
    // comes back as the next offer and is written again behind its old entry.
    idle(STAGE_DEPTH);
    reused = offered[0];
    drive(1, used[1], 1, reused, 0, 0, 1, reused);
    void'(used.pop_back());
    for (int count = 0; (count < 4) && !is_offered(reused); count++) begin
      drive(1, used[1], 0, 0, 0, 0, 0, 0);
    end
    drive(1, used[1], 1, reused, 0, 0, 0, 0);
    drive(1, reused, 0, 0, 0, 0, 0, 0);
    idle(STAGE_DEPTH);
    drive(1, reused, 0, 0, 0, 0, 0, 0);

    // fill the cell FIFO behind reads, then drain it in order
    idle(STAGE_DEPTH);
    for (int count = 0; count < STAGE_DEPTH; count++) begin
      drive(1, used[0], 1, offered[0], count == 0, 100 + count, 0, 0);
    end
    for (int position = 0; position < used.size(); position++) begin
      drive(1, used[position], 0, 0, 0, 0, 0, 0);
    end
    idle(STAGE_DEPTH);
    for (int position = 0; position < used.size(); position++) begin
      drive(1, used[position], 0, 0, 0, 0, 0, 0);
    end
    idle(2);

    // registers
    ring_read(8'h00, 8'hB8);
    ring_read(8'h01, 8'h00);
    ring_write(8'h01, 8'h5A);
    ring_read(8'h01, 8'h5A);
    ring_write(8'h00, 8'h11);
    ring_read(8'h00, 8'hB8);
    ring_read(8'h05, 8'h00);
    ring_read(8'hFF, 8'h00);
    ring_frame(8'h83, 8'h01, 8'h33, 0);
    ring_frame(8'hA0, 8'h01, 8'h33, 0);
    ring_frame(8'h00, 8'h01, 8'h33, 0);
    ring_frame(8'hC0, 8'h01, 8'h33, 0);
    ring_frame(8'h40, 8'h01, 8'hC3, 0);
    ring_read(8'h01, 8'hC3);
    check_status();

    // random traffic: heavy reads, then balanced, then mostly idle
    traffic(3000, 85, 70, 40, 60);
    traffic(3000, 50, 60, 30, 55);
    traffic(1000, 10, 50, 50, 50);
    idle(STAGE_DEPTH + 2);
    check_status();

    fill_bank();

    // core reset alone, in mid-traffic
    traffic(200, 80, 60, 40, 50);
    @(negedge core_clk);
    core_reset <= 1'b1;
    rd_valid <= 1'b0;
    wr_valid <= 1'b0;
    lk_valid <= 1'b0;
    free_valid <= 1'b0;
    repeat (16) begin
      @(negedge core_clk);
    end
    clear_driver();
    core_reset <= 1'b0;
    traffic(2000, 60, 60, 40, 50);
    idle(STAGE_DEPTH + 2);
    check_status();
    ring_read(8'h01, 8'hC3);

    // ring reset alone
    @(negedge ring_clk);
    ring_reset <= 1'b1;
    repeat (16) begin
      @(negedge ring_clk);
    end
    ring_reset <= 1'b0;
    @(negedge ring_clk);
    ring_read(8'h01, 8'h00);
    check_status();

    // A frame whose first byte is sampled on the last edge of a ring reset is
    // dropped whole. Its write would set register 1, and its data byte looks
    // like a write control byte, so a node that took the rest as a new frame
    // would send a fragment on and might execute it.
    @(negedge ring_clk);
    ring_reset <= 1'b1;
    repeat (15) begin
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= RING_BITS'(8'h40);
    @(negedge ring_clk);
    ring_reset <= 1'b0;
    ring_in_data <= RING_BITS'(8'h01);
    @(negedge ring_clk);
    ring_in_data <= RING_BITS'(8'h40);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (2) begin
      @(negedge ring_clk);
    end
    ring_read(8'h01, 8'h00);
    traffic(500, 60, 60, 40, 50);
    idle(STAGE_DEPTH + 2);
    check_status();

    // Both resets, the ring's released first. While the core stays in reset
    // the status registers must read their reset values, not the snapshot
    // taken before the reset.
    @(negedge core_clk);
    core_reset <= 1'b1;
    rd_valid <= 1'b0;
    wr_valid <= 1'b0;
    lk_valid <= 1'b0;
    free_valid <= 1'b0;
    @(negedge ring_clk);
    ring_reset <= 1'b1;
    repeat (16) begin
      @(negedge ring_clk);
    end
    ring_reset <= 1'b0;
    repeat (30) begin
      @(negedge ring_clk);
    end
    check_status();
    @(negedge core_clk);
    clear_driver();
    core_reset <= 1'b0;
    traffic(500, 60, 60, 40, 50);
    idle(STAGE_DEPTH + 2);
    check_status();

    $display("cycles checked %0d, direct %0d, staged %0d, forwarded %0d, newest of several %0d (link %0d), offers %0d, frees %0d",
             count_checks, count_direct, count_staged, count_forward, count_newest, count_link_newest, count_offers, count_frees);
    $display("FIGURE cycles %0d", count_checks);
    if ((count_staged == 0) || (count_forward == 0) || (count_newest == 0) || (count_link_newest == 0) || !cell_full_seen || !link_full_seen) begin
      fail("a staging case was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
