// Sample output port register, zero with out_valid low during reset or flush
module output_stage (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  logic take;

  assign take = ~rst & valid;

  always_ff @(posedge clk) begin
    out_valid <= take;
    out_i <= take ? y_i : '0;
    out_q <= take ? y_q : '0;
  end

endmodule
