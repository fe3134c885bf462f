module pbm_top
  import pbm_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,

  // ingress from the MAC
  input  logic                    in_tvalid,
  output logic                    in_tready,
  input  logic [DATA_BITS-1:0]    in_tdata,
  input  logic                    in_tlast,
  input  logic [IN_USER_BITS-1:0] in_tuser,
  output logic [CLASSES-1:0]      xoff,

  // egress to the hosts
  output logic                    eg_tvalid,
  output logic [DATA_BITS-1:0]    eg_tdata,
  output logic                    eg_tlast,
  output logic [HOST_BITS-1:0]    eg_tdest,
  output logic [EG_USER_BITS-1:0] eg_tuser,
  input  logic [HOSTS-1:0]        credit_valid,
  output logic                    credit_ready,

  // control ring
  input  logic [RING_BITS-1:0]    ring_in_data,
  input  logic                    ring_in_valid,
  output logic [RING_BITS-1:0]    ring_out_data,
  output logic                    ring_out_valid,

  // scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int LINK_USED = PTR_BITS + 1;
  localparam int DESC_USED = BYTES_BITS + 1 + LENGTH_BITS + CLASS_BITS + STAMP_BITS;
  localparam int RETURN_BITS = DATA_BITS + LINK_USED + DESC_USED;

  // resets
  logic                               core_reset;
  logic [BANKS-1:0]                   bank_core_reset;
  logic                               ring_reset;
  logic [BANKS-1:0]                   bank_ring_reset;

  // settings and status
  logic [CLASSES-1:0]                 lossless;
  logic [7:0]                         meter_floor;
  logic [CLASSES-1:0][7:0]            alpha;
  logic                               settings_update;
  logic [CLASSES-1:0][15:0]           drops;
  logic [15:0]                        discards;
  logic [FREE_BITS-1:0]               free_cells;

  // ingress and admission
  logic                               beat_valid;
  logic                               beat_first;
  logic                               beat_last;
  logic [HOST_BITS-1:0]               beat_host;
  logic [CLASS_BITS-1:0]              beat_class;
  logic                               beat_discard;
  logic                               dec_valid;
  logic [QUEUE_BITS-1:0]              dec_queue;
  logic                               dec_last;
  logic [DATA_BITS-1:0]               wr_data;
  logic [DESC_BITS-1:0]               wr_desc;

  // queue manager
  logic [HOSTS-1:0]                   credit_in;
  logic [LINK_BITS-1:0]               ret_link;
  logic                               ret_valid;
  logic [HOST_BITS-1:0]               ret_host;
  logic                               pick_valid;
  logic [QUEUE_BITS-1:0]              pick_queue;
  logic                               free_event;
  logic [HOSTS-1:0]                   credit_held;

  // bank commands and returns
  logic [BANKS-1:0]                   wr_valid;
  logic [INDEX_BITS-1:0]              wr_index;
  logic [BANKS-1:0]                   lk_valid;
  logic [INDEX_BITS-1:0]              lk_index;
  logic [LINK_BITS-1:0]               lk_data;
  logic [BANKS-1:0]                   rd_valid;
  logic [INDEX_BITS-1:0]              rd_index;
  logic [BANKS-1:0]                   free_valid;
  logic [INDEX_BITS-1:0]              free_index;
  logic [BANKS-1:0]                   offer_valid;
  logic [BANKS*INDEX_BITS-1:0]        offer_index;
  logic [BANKS-1:0][DATA_BITS-1:0]    rd_data;
  // Only the pointer and last flag of the link, and the used descriptor
  // fields, are merged. The rest of each bank's return is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][LINK_BITS-1:0]    rd_link;
  logic [BANKS-1:0][DESC_BITS-1:0]    rd_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0][RETURN_BITS-1:0]  bank_return;
  logic [2:0][RETURN_BITS-1:0]        column_return;

  // ring and scan chains through the banks
  logic [BANKS:0][RING_BITS-1:0]      ring_data;
  logic [BANKS:0]                     ring_valid;
  logic [BANKS-1:0]                   bank_scan_in;
  logic [BANKS-1:0]                   bank_scan_out;

  pbm_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .settings_update(settings_update),
    .core_reset(core_reset),
    .bank_core_reset(bank_core_reset),
    .ring_reset(ring_reset),
    .bank_ring_reset(bank_ring_reset),
    .in_tready(in_tready),
    .credit_ready(credit_ready)
  );

  pbm_top_regs u_regs (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .lossless(lossless),
    .meter_floor(meter_floor),
    .alpha(alpha),
    .settings_update(settings_update),
    .drops(drops),
    .discards(discards),
    .free_cells(free_cells)
  );

  pbm_ingress u_ingress (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_host(beat_host),
    .beat_class(beat_class),
    .beat_discard(beat_discard),
    .dec_valid(dec_valid),
    .wr_data(wr_data),
    .wr_desc(wr_desc)
  );

  pbm_admit u_admit (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .lossless(lossless),
    .meter_floor(meter_floor),
    .alpha(alpha),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_host(beat_host),
    .beat_class(beat_class),
    .beat_discard(beat_discard),
    .dec_valid(dec_valid),
    .dec_queue(dec_queue),
    .dec_last(dec_last),
    .pick_valid(pick_valid),
    .pick_queue(pick_queue),
    .free_event(free_event),
    .credit_held(credit_held),
    .xoff(xoff),
    .drops(drops),
    .discards(discards),
    .free_cells(free_cells)
  );

  pbm_qm u_qm (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_queue(dec_queue),
    .dec_last(dec_last),
    .credit_in(credit_in),
    .offer_valid(offer_valid),
    .offer_index(offer_index),
    .ret_link(ret_link),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .lk_valid(lk_valid),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .free_valid(free_valid),
    .free_index(free_index),
    .ret_valid(ret_valid),
    .ret_host(ret_host),
    .pick_valid(pick_valid),
    .pick_queue(pick_queue),
    .free_event(free_event),
    .credit_held(credit_held)
  );

  // read returns ORed per column of banks where the column meets the spine
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_return[b] = {rd_desc[b][DESC_USED-1:0], rd_link[b][LINK_USED-1:0], rd_data[b]};
    end
  end

  pbm_read_merge #(
    .INPUTS(3),
    .WIDTH(RETURN_BITS)
  ) u_column0_merge (
    .in_words({bank_return[6], bank_return[3], bank_return[0]}),
    .out_word(column_return[0])
  );

  pbm_read_merge #(
    .INPUTS(3),
    .WIDTH(RETURN_BITS)
  ) u_column1_merge (
    .in_words({bank_return[7], bank_return[4], bank_return[1]}),
    .out_word(column_return[1])
  );

  pbm_read_merge #(
    .INPUTS(2),
    .WIDTH(RETURN_BITS)
  ) u_column2_merge (
    .in_words({bank_return[5], bank_return[2]}),
    .out_word(column_return[2])
  );

  pbm_egress u_egress (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_in(credit_in),
    .column_return(column_return),
    .ret_valid(ret_valid),
    .ret_host(ret_host),
    .ret_link(ret_link),
    .eg_tvalid(eg_tvalid),
    .eg_tdata(eg_tdata),
    .eg_tlast(eg_tlast),
    .eg_tdest(eg_tdest),
    .eg_tuser(eg_tuser)
  );

  // scan: chain k runs through banks 2k and 2k + 1
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_scan_in[2 * k] = scan_in[k];
      bank_scan_in[2 * k + 1] = bank_scan_out[2 * k];
      scan_out[k] = bank_scan_out[2 * k + 1];
    end
  end

  assign ring_out_data = ring_data[BANKS];
  assign ring_out_valid = ring_valid[BANKS];

  // banks

  pbm_bank u_bank0 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[0]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[0]),
    .wr_valid(wr_valid[0]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[0]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[0]),
    .rd_index(rd_index),
    .rd_data(rd_data[0]),
    .rd_link(rd_link[0]),
    .rd_desc(rd_desc[0]),
    .free_valid(free_valid[0]),
    .free_index(free_index),
    .offer_valid(offer_valid[0]),
    .offer_index(offer_index[0 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0])
  );

  pbm_bank u_bank1 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[1]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[1]),
    .wr_valid(wr_valid[1]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[1]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[1]),
    .rd_index(rd_index),
    .rd_data(rd_data[1]),
    .rd_link(rd_link[1]),
    .rd_desc(rd_desc[1]),
    .free_valid(free_valid[1]),
    .free_index(free_index),
    .offer_valid(offer_valid[1]),
    .offer_index(offer_index[1 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1])
  );

  pbm_bank u_bank2 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[2]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[2]),
    .wr_valid(wr_valid[2]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[2]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[2]),
    .rd_index(rd_index),
    .rd_data(rd_data[2]),
    .rd_link(rd_link[2]),
    .rd_desc(rd_desc[2]),
    .free_valid(free_valid[2]),
    .free_index(free_index),
    .offer_valid(offer_valid[2]),
    .offer_index(offer_index[2 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2])
  );

  pbm_bank u_bank3 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[3]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[3]),
    .wr_valid(wr_valid[3]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[3]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[3]),
    .rd_index(rd_index),
    .rd_data(rd_data[3]),
    .rd_link(rd_link[3]),
    .rd_desc(rd_desc[3]),
    .free_valid(free_valid[3]),
    .free_index(free_index),
    .offer_valid(offer_valid[3]),
    .offer_index(offer_index[3 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3])
  );

  pbm_bank u_bank4 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[4]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[4]),
    .wr_valid(wr_valid[4]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[4]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[4]),
    .rd_index(rd_index),
    .rd_data(rd_data[4]),
    .rd_link(rd_link[4]),
    .rd_desc(rd_desc[4]),
    .free_valid(free_valid[4]),
    .free_index(free_index),
    .offer_valid(offer_valid[4]),
    .offer_index(offer_index[4 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_valid(ring_valid[5]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[4]),
    .scan_out(bank_scan_out[4])
  );

  pbm_bank u_bank5 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[5]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[5]),
    .wr_valid(wr_valid[5]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[5]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[5]),
    .rd_index(rd_index),
    .rd_data(rd_data[5]),
    .rd_link(rd_link[5]),
    .rd_desc(rd_desc[5]),
    .free_valid(free_valid[5]),
    .free_index(free_index),
    .offer_valid(offer_valid[5]),
    .offer_index(offer_index[5 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_valid(ring_valid[6]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[5]),
    .scan_out(bank_scan_out[5])
  );

  pbm_bank u_bank6 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[6]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[6]),
    .wr_valid(wr_valid[6]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[6]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[6]),
    .rd_index(rd_index),
    .rd_data(rd_data[6]),
    .rd_link(rd_link[6]),
    .rd_desc(rd_desc[6]),
    .free_valid(free_valid[6]),
    .free_index(free_index),
    .offer_valid(offer_valid[6]),
    .offer_index(offer_index[6 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_valid(ring_valid[7]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[6]),
    .scan_out(bank_scan_out[6])
  );

  pbm_bank u_bank7 (
    .core_clk(core_clk),
    .core_reset(bank_core_reset[7]),
    .ring_clk(ring_clk),
    .ring_reset(bank_ring_reset[7]),
    .wr_valid(wr_valid[7]),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .lk_valid(lk_valid[7]),
    .lk_index(lk_index),
    .lk_data(lk_data),
    .rd_valid(rd_valid[7]),
    .rd_index(rd_index),
    .rd_data(rd_data[7]),
    .rd_link(rd_link[7]),
    .rd_desc(rd_desc[7]),
    .free_valid(free_valid[7]),
    .free_index(free_index),
    .offer_valid(offer_valid[7]),
    .offer_index(offer_index[7 * INDEX_BITS +: INDEX_BITS]),
    .ring_in_data(ring_data[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_valid(ring_valid[8]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[7]),
    .scan_out(bank_scan_out[7])
  );

endmodule
