// Correct bank, and a top in which u_bank5's scan_en comes through an inverter
module pbm_bank (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire enable;
 wire q0;
 wire q1;

 BUFx4f_ASAP7_75t_R input2 (.A(scan_en), .Y(enable));
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(q1), .SE(enable), .SI(scan_in), .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(enable), .SI(q0), .QN(q1));
 DLLx1_ASAP7_75t_L scan_lockup (.CLK(core_clk), .D(q1), .Q(scan_out));
endmodule

module pbm_top (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire enable;
 wire enable_low;
 wire [8:0] chain;

 BUFx4f_ASAP7_75t_R input1 (.A(scan_en), .Y(enable));
 INVx2_ASAP7_75t_R wrong (.A(enable), .Y(enable_low));
 assign chain[0] = scan_in;
 pbm_bank u_bank0 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[0]), .scan_out(chain[1]));
 pbm_bank u_bank1 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[1]), .scan_out(chain[2]));
 pbm_bank u_bank2 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[2]), .scan_out(chain[3]));
 pbm_bank u_bank3 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[3]), .scan_out(chain[4]));
 pbm_bank u_bank4 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[4]), .scan_out(chain[5]));
 pbm_bank u_bank5 (.core_clk(core_clk), .scan_en(enable_low), .scan_in(chain[5]), .scan_out(chain[6]));
 pbm_bank u_bank6 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[6]), .scan_out(chain[7]));
 pbm_bank u_bank7 (.core_clk(core_clk), .scan_en(enable), .scan_in(chain[7]), .scan_out(chain[8]));
 assign scan_out = chain[8];
endmodule
