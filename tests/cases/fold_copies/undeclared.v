// A load names a net that no declaration gives, as a fold that stops halfway would leave it
module undeclared (clk, d, y, scan_out);
 input clk;
 input d;
 output y;
 output scan_out;

 wire \u_reg[0]$_DFF_P__q ;

 DFFHQNx1_ASAP7_75t_R \u_reg[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(\u_reg[0]$_DFF_P__q ));
 INVx1_ASAP7_75t_R load0 (.A(\u_reg[0]$_DFF_P__clone1_q ), .Y(y));
 assign scan_out = \u_reg[0]$_DFF_P__q ;
endmodule
