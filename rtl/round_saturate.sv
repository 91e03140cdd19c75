// Round half to even by SHIFT bits, then saturate to OUT_WIDTH bits
module round_saturate #(
  parameter int IN_WIDTH = 24,
  parameter int SHIFT = 8,
  parameter int OUT_WIDTH = 14,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  // needs IN_WIDTH - SHIFT >= OUT_WIDTH - 1
  localparam int QUOTIENT_WIDTH = IN_WIDTH - SHIFT + 1;
  localparam logic signed [QUOTIENT_WIDTH-1:0] MAX_OUT = QUOTIENT_WIDTH'((64'sd1 <<< (OUT_WIDTH - 1)) - 64'sd1);
  localparam logic signed [QUOTIENT_WIDTH-1:0] MIN_OUT = QUOTIENT_WIDTH'(-(64'sd1 <<< (OUT_WIDTH - 1)));

  logic signed [QUOTIENT_WIDTH-1:0] rounded;

  generate
    if (SHIFT == 0) begin : g_exact
      assign rounded = QUOTIENT_WIDTH'(value);
    end else begin : g_round
      localparam logic [SHIFT-1:0] HALF = SHIFT'(1) << (SHIFT - 1);
      logic signed [IN_WIDTH-SHIFT-1:0] quotient;
      logic [SHIFT-1:0] remainder;
      logic round_up;

      // above half, or exactly half with an odd quotient
      assign quotient = value[IN_WIDTH-1:SHIFT];
      assign remainder = value[SHIFT-1:0];
      assign round_up = remainder[SHIFT-1] & ((remainder != HALF) | quotient[0]);
      assign rounded = QUOTIENT_WIDTH'(quotient) + QUOTIENT_WIDTH'(round_up);
    end
  endgenerate

  // Stages whose range is bounded below full scale leave the clamp out.
  generate
    if (SATURATE) begin : g_saturate
      assign result = (rounded > MAX_OUT) ? MAX_OUT[OUT_WIDTH-1:0] : (rounded < MIN_OUT) ? MIN_OUT[OUT_WIDTH-1:0] : rounded[OUT_WIDTH-1:0];
    end else begin : g_wrap
      assign result = rounded[OUT_WIDTH-1:0];
    end
  endgenerate

endmodule
