// Register copies as the flow's cloning writes them: u_reg[0] has a copy, and that copy was copied
// again in a later round (u_reg[0]_clone1_clone1). Folding must hand every load to u_reg[0].
module chain (clk, d, y, scan_out);
 input clk;
 input d;
 output [2:0] y;
 output scan_out;

 wire \u_reg[0]$_DFF_P__q ;
 wire \u_reg[0]$_DFF_P__clone1_q ;
 wire \u_reg[0]$_DFF_P__clone1_clone1_q ;
 wire plain_q;
 wire plain_clone1_q;

 DFFHQNx1_ASAP7_75t_R \u_reg[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(\u_reg[0]$_DFF_P__q ));
 DFFHQNx1_ASAP7_75t_R \u_reg[0]$_DFF_P__clone1  (.CLK(clk), .D(d), .QN(\u_reg[0]$_DFF_P__clone1_q ));
 DFFHQNx1_ASAP7_75t_R \u_reg[0]$_DFF_P__clone1_clone1  (.CLK(clk), .D(d), .QN(\u_reg[0]$_DFF_P__clone1_clone1_q ));
 DFFHQNx1_ASAP7_75t_R plain (.CLK(clk), .D(d), .QN(plain_q));
 DFFHQNx1_ASAP7_75t_R plain_clone1 (.CLK(clk), .D(d), .QN(plain_clone1_q));
 INVx1_ASAP7_75t_R load0 (.A(\u_reg[0]$_DFF_P__q ), .Y(y[0]));
 INVx1_ASAP7_75t_R load1 (.A(\u_reg[0]$_DFF_P__clone1_q ), .Y(y[1]));
 NAND2xp5_ASAP7_75t_R load2 (.A(\u_reg[0]$_DFF_P__clone1_clone1_q ), .B(plain_clone1_q), .Y(y[2]));
 assign scan_out = plain_q;
endmodule
