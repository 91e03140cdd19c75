module slvt_heavy (input a, input b, output y);
  wire n1, n2;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
endmodule
