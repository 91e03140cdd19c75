// Reset synchronizer, asserted asynchronously and released on the second clk edge
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // These two flops are the only ones left off the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_2 <= 1'b0;
    end else begin
      stage_2 <= stage_1;
    end
  end

  assign rst = ~stage_2;

endmodule
