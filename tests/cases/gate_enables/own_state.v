// Six flops with an enable on one leaf. Each holds while s is 1, and s is the AND of en and flop 0's own output, so
// s follows the state of flop 0 but of no other flop. The finder takes no enable from a net that follows a flop's
// own state: flops 1 to 5 get one gate held by s (or its complement), and flop 0 none.
module top (clk, en, scan_en, scan_in, d, q);
  input clk;
  input en;
  input scan_en;
  input scan_in;
  input [5:0] d;
  output [5:0] q;

  wire clk_leaf;
  wire s;
  wire s_n;
  wire qn0;
  wire qn1;
  wire qn2;
  wire qn3;
  wire qn4;
  wire qn5;
  wire next0;
  wire next1;
  wire next2;
  wire next3;
  wire next4;
  wire next5;

  // CLOCK LEAF
  BUFx4f_ASAP7_75t_L clkbuf_leaf (.A(clk), .Y(clk_leaf));

  // STATE
  INVx1_ASAP7_75t_L q_inv0 (.A(qn0), .Y(q[0]));
  INVx1_ASAP7_75t_L q_inv1 (.A(qn1), .Y(q[1]));
  INVx1_ASAP7_75t_L q_inv2 (.A(qn2), .Y(q[2]));
  INVx1_ASAP7_75t_L q_inv3 (.A(qn3), .Y(q[3]));
  INVx1_ASAP7_75t_L q_inv4 (.A(qn4), .Y(q[4]));
  INVx1_ASAP7_75t_L q_inv5 (.A(qn5), .Y(q[5]));

  // HOLD SELECT FROM FLOP 0'S OWN OUTPUT
  AND2x2_ASAP7_75t_L hold_and (.A(q[0]), .B(en), .Y(s));
  INVx1_ASAP7_75t_L hold_inv (.A(s), .Y(s_n));

  // HOLD MULTIPLEXERS, AND-OR FORM
  AO22x1_ASAP7_75t_L hold_mux0 (.A1(s), .A2(q[0]), .B1(s_n), .B2(d[0]), .Y(next0));
  AO22x1_ASAP7_75t_L hold_mux1 (.A1(s), .A2(q[1]), .B1(s_n), .B2(d[1]), .Y(next1));
  AO22x1_ASAP7_75t_L hold_mux2 (.A1(s), .A2(q[2]), .B1(s_n), .B2(d[2]), .Y(next2));
  AO22x1_ASAP7_75t_L hold_mux3 (.A1(s), .A2(q[3]), .B1(s_n), .B2(d[3]), .Y(next3));
  AO22x1_ASAP7_75t_L hold_mux4 (.A1(s), .A2(q[4]), .B1(s_n), .B2(d[4]), .Y(next4));
  AO22x1_ASAP7_75t_L hold_mux5 (.A1(s), .A2(q[5]), .B1(s_n), .B2(d[5]), .Y(next5));

  // FLOPS
  SDFHx1_ASAP7_75t_L \r.data[0]$_DFFE_PP_ (.CLK(clk_leaf), .D(next0), .SE(scan_en), .SI(scan_in), .QN(qn0));
  SDFHx1_ASAP7_75t_L \r.data[1]$_DFFE_PP_ (.CLK(clk_leaf), .D(next1), .SE(scan_en), .SI(q[0]), .QN(qn1));
  SDFHx1_ASAP7_75t_L \r.data[2]$_DFFE_PP_ (.CLK(clk_leaf), .D(next2), .SE(scan_en), .SI(q[1]), .QN(qn2));
  SDFHx1_ASAP7_75t_L \r.data[3]$_DFFE_PP_ (.CLK(clk_leaf), .D(next3), .SE(scan_en), .SI(q[2]), .QN(qn3));
  SDFHx1_ASAP7_75t_L \r.data[4]$_DFFE_PP_ (.CLK(clk_leaf), .D(next4), .SE(scan_en), .SI(q[3]), .QN(qn4));
  SDFHx1_ASAP7_75t_L \r.data[5]$_DFFE_PP_ (.CLK(clk_leaf), .D(next5), .SE(scan_en), .SI(q[4]), .QN(qn5));
endmodule
