// Deliberate test bug: a synthesized top netlist in which copy B is not an
// instance of the copy's abstract but a module of the top's own that lost a
// register to copy A, as a merge of equal logic would leave it.
module ddrc_copy (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] qn;

  DFFHQNx1_ASAP7_75t_R \state_q[0]_reg  (.CLK(clk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \state_q[1]_reg  (.CLK(clk), .D(d[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_R inv0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R inv1 (.A(qn[1]), .Y(q[1]));
endmodule

module ddrc_copy_merged (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire qn;

  DFFHQNx1_ASAP7_75t_R \state_q[0]_reg  (.CLK(clk), .D(d[0]), .QN(qn));
  INVx1_ASAP7_75t_R inv0 (.A(qn), .Y(q[0]));
  INVx1_ASAP7_75t_R inv1 (.A(qn), .Y(q[1]));
endmodule

module ddrc (clk_core, d, qa, qb);
  input clk_core;
  input [1:0] d;
  output [1:0] qa;
  output [1:0] qb;

  ddrc_copy u_copy_a (.clk(clk_core), .d(d), .q(qa));
  ddrc_copy_merged u_copy_b (.clk(clk_core), .d(d), .q(qb));
endmodule
