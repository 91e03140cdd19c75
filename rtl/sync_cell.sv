// Two-flop synchronizer for one bit from another clock domain
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= d;
  end

  always_ff @(posedge clk) begin
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
