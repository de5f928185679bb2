// Two inputs into one register: a reaches it directly, b through a buffer
// and 40 ps more input delay, so that a's path is the worst at the
// register's D pin and b's path is there only as the second.
module top (clk, a, b, q);
  input clk, a, b; output q;
  wire bb, d;
  BUFx2_ASAP7_75t_R ub (.A(b), .Y(bb));
  AND2x2_ASAP7_75t_R ua (.A(a), .B(bb), .Y(d));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q));
endmodule
