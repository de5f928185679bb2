module sub (a, y);
  input a; output y;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(y));
endmodule
module top (i, o);
  input i; output o;
  wire w, x;
  BUFx2_ASAP7_75t_R b0 (.A(i), .Y(x));
  sub s (.a(x), .y(w));
  BUFx2_ASAP7_75t_R b1 (.A(w), .Y(o));
endmodule
