// Control ring node. A frame is three bytes (control, address, data); the node
// executes a frame whose hop count has reached zero, decrements the hop count of
// any other frame that is not yet done, and adds one ring cycle of latency.
module pbm_ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  logic       skipping;
  logic       valid;
  logic [1:0] byte_count;
  logic [1:0] frame_op;
  logic       frame_mine;
  logic [7:0] frame_addr;
  logic       is_control;
  logic       is_address;
  logic       is_data;
  logic       match;
  logic [7:0] control_out;
  logic [7:0] next_data;

  // A frame that was already arriving in reset is dropped to its end, so
  // the first byte sampled after the reset is never taken for a control byte
  // unless the ring was idle the cycle before.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      skipping <= in_valid;
    end else if (!in_valid) begin
      skipping <= 1'b0;
    end
  end

  assign valid = in_valid && !skipping;

  // byte position within the frame
  assign is_control = valid && (byte_count == 2'd0);
  assign is_address = valid && (byte_count == 2'd1);
  assign is_data = valid && (byte_count == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_count <= 2'd0;
    end else if (!valid) begin
      byte_count <= 2'd0;
    end else if (byte_count != 2'd3) begin
      byte_count <= byte_count + 2'd1;
    end
  end

  // control byte
  assign match = !in_data[5] && (in_data[4:0] == 5'd0) && ((in_data[7:6] == OP_WRITE) || (in_data[7:6] == OP_READ));

  always_comb begin
    control_out = in_data;
    if (match) begin
      control_out[5] = 1'b1;
    end else if (!in_data[5] && (in_data[4:0] != 5'd0)) begin
      control_out[4:0] = in_data[4:0] - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_op <= 2'd0;
      frame_mine <= 1'b0;
      frame_addr <= 8'd0;
    end else if (is_control) begin
      frame_op <= in_data[7:6];
      frame_mine <= match;
    end else if (is_address) begin
      frame_addr <= in_data;
    end
  end

  // register access on the data byte
  assign reg_write = is_data && frame_mine && (frame_op == OP_WRITE);
  assign reg_addr = frame_addr;
  assign reg_wdata = in_data;

  always_comb begin
    next_data = in_data;
    if (is_control) begin
      next_data = control_out;
    end else if (is_data && frame_mine && (frame_op == OP_READ)) begin
      next_data = reg_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= valid;
      out_data <= valid ? next_data : 8'd0;
    end
  end

endmodule
