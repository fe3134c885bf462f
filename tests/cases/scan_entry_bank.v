// Bank whose scan_in reaches a scan flop's D through a buffer, so the flop takes it in func
module pbm_bank (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire scan_buffered;
 wire enable;
 wire q0;
 wire q1;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in), .Y(scan_buffered));
 BUFx4f_ASAP7_75t_R input2 (.A(scan_en), .Y(enable));
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(scan_buffered), .SE(enable), .SI(q1), .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(enable), .SI(q0), .QN(q1));
 DLLx1_ASAP7_75t_L scan_lockup (.CLK(core_clk), .D(q1), .Q(scan_out));
endmodule
