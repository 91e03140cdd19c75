// Sample port register, zero while not passing or not valid
module sample_input (
  input  logic               clk,
  input  logic               pass,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic signed [11:0] x_i,
  output logic signed [11:0] x_q
);

  logic take;

  assign take = pass & in_valid;

  always_ff @(posedge clk) begin
    x_i <= take ? in_i : '0;
    x_q <= take ? in_q : '0;
  end

endmodule
