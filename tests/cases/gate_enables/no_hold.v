// As good.v, but the hold input of every multiplexer is another flop's output, so no flop holds with the enable low.
module top (clk, rst_n, en, scan_en, scan_in, d, q);
  input clk;
  input rst_n;
  input en;
  input scan_en;
  input scan_in;
  input [7:0] d;
  output [7:0] q;

  wire clk_leaf;
  wire en_n;
  wire qn0;
  wire qn1;
  wire qn2;
  wire qn3;
  wire qn4;
  wire qn5;
  wire qn6;
  wire qn7;
  wire diff3;
  wire diff4;
  wire diff5;
  wire change3;
  wire change4;
  wire change5;
  wire hold0;
  wire hold1;
  wire hold2;
  wire hold3;
  wire hold4;
  wire hold5;
  wire next0;
  wire next1;
  wire next2;
  wire next3;
  wire next4;
  wire next5;
  wire next6;
  wire next7;

  // CLOCK LEAF
  BUFx4f_ASAP7_75t_L clkbuf_leaf (.A(clk), .Y(clk_leaf));

  // STATE
  INVx1_ASAP7_75t_L q_inv0 (.A(qn0), .Y(q[0]));
  INVx1_ASAP7_75t_L q_inv1 (.A(qn1), .Y(q[1]));
  INVx1_ASAP7_75t_L q_inv2 (.A(qn2), .Y(q[2]));
  INVx1_ASAP7_75t_L q_inv3 (.A(qn3), .Y(q[3]));
  INVx1_ASAP7_75t_L q_inv4 (.A(qn4), .Y(q[4]));
  INVx1_ASAP7_75t_L q_inv5 (.A(qn5), .Y(q[5]));
  INVx1_ASAP7_75t_L q_inv6 (.A(qn6), .Y(q[6]));
  INVx1_ASAP7_75t_L q_inv7 (.A(qn7), .Y(q[7]));

  // HOLD MULTIPLEXERS, AND-OR FORM
  INVx1_ASAP7_75t_L en_inv (.A(en), .Y(en_n));
  AO22x1_ASAP7_75t_L hold_mux0 (.A1(en), .A2(d[0]), .B1(en_n), .B2(q[1]), .Y(hold0));
  AO22x1_ASAP7_75t_L hold_mux1 (.A1(en), .A2(d[1]), .B1(en_n), .B2(q[2]), .Y(hold1));
  AO22x1_ASAP7_75t_L hold_mux2 (.A1(en), .A2(d[2]), .B1(en_n), .B2(q[3]), .Y(hold2));

  // HOLD MULTIPLEXERS, XOR FORM
  XOR2xp5_ASAP7_75t_L hold_diff3 (.A(d[3]), .B(q[3]), .Y(diff3));
  AND2x2_ASAP7_75t_L hold_change3 (.A(en), .B(diff3), .Y(change3));
  XOR2xp5_ASAP7_75t_L hold_mux3 (.A(q[4]), .B(change3), .Y(hold3));
  XOR2xp5_ASAP7_75t_L hold_diff4 (.A(d[4]), .B(q[4]), .Y(diff4));
  AND2x2_ASAP7_75t_L hold_change4 (.A(en), .B(diff4), .Y(change4));
  XOR2xp5_ASAP7_75t_L hold_mux4 (.A(q[5]), .B(change4), .Y(hold4));
  XOR2xp5_ASAP7_75t_L hold_diff5 (.A(d[5]), .B(q[5]), .Y(diff5));
  AND2x2_ASAP7_75t_L hold_change5 (.A(en), .B(diff5), .Y(change5));
  XOR2xp5_ASAP7_75t_L hold_mux5 (.A(q[3]), .B(change5), .Y(hold5));

  // SYNCHRONOUS RESET
  AND2x2_ASAP7_75t_L reset_and0 (.A(rst_n), .B(hold0), .Y(next0));
  AND2x2_ASAP7_75t_L reset_and1 (.A(rst_n), .B(hold1), .Y(next1));
  AND2x2_ASAP7_75t_L reset_and2 (.A(rst_n), .B(hold2), .Y(next2));
  AND2x2_ASAP7_75t_L reset_and3 (.A(rst_n), .B(hold3), .Y(next3));
  AND2x2_ASAP7_75t_L reset_and4 (.A(rst_n), .B(hold4), .Y(next4));
  AND2x2_ASAP7_75t_L reset_and5 (.A(rst_n), .B(hold5), .Y(next5));
  AND2x2_ASAP7_75t_L reset_and6 (.A(rst_n), .B(d[6]), .Y(next6));
  AND2x2_ASAP7_75t_L reset_and7 (.A(rst_n), .B(d[7]), .Y(next7));

  // FLOPS
  SDFHx1_ASAP7_75t_L \r.data[0]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next0), .SE(scan_en), .SI(scan_in), .QN(qn0));
  SDFHx1_ASAP7_75t_L \r.data[1]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next1), .SE(scan_en), .SI(q[0]), .QN(qn1));
  SDFHx1_ASAP7_75t_L \r.data[2]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next2), .SE(scan_en), .SI(q[1]), .QN(qn2));
  SDFHx1_ASAP7_75t_L \r.data[3]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next3), .SE(scan_en), .SI(q[2]), .QN(qn3));
  SDFHx1_ASAP7_75t_L \r.data[4]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next4), .SE(scan_en), .SI(q[3]), .QN(qn4));
  SDFHx1_ASAP7_75t_L \r.data[5]$_SDFFE_PN0P_ (.CLK(clk_leaf), .D(next5), .SE(scan_en), .SI(q[4]), .QN(qn5));
  SDFHx1_ASAP7_75t_L \r.count[0]$_SDFF_PN0_ (.CLK(clk_leaf), .D(next6), .SE(scan_en), .SI(q[5]), .QN(qn6));
  SDFHx1_ASAP7_75t_L \r.count[1]$_SDFF_PN0_ (.CLK(clk_leaf), .D(next7), .SE(scan_en), .SI(q[6]), .QN(qn7));
endmodule
