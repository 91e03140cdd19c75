// Streaming 16-point FFT of the analysis bank, radix-2^2 single-path delay
// feedback with decimation in frequency. Branch values enter in natural order
// and pass four butterflies with feedback lines of 8, 4, 2 and 1 words, each
// rounding by one bit, with the twiddle multiplier after the second. Bands
// leave in bit-reversed order, so slot s carries band bitrev4(s).
module fft16_forward (
  input  logic               clk,
  input  logic [3:0]         position,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // Each index register holds the block position of the sample at the input of
  // its stage. Every stage adds its feedback length plus one register.
  logic [3:0] index_2;
  logic [1:0] index_3;
  logic [1:0] index_4;

  always_ff @(posedge clk) begin
    index_2 <= position - 4'd8;
    index_3 <= index_2[1:0] - 2'd3;
    index_4 <= index_3 - 2'd2;
  end

  // stage 1, feedback of 8
  logic butterfly_1;
  logic signed [13:0] feedback_1_i [8];
  logic signed [13:0] feedback_1_q [8];
  logic signed [14:0] sum_1_i;
  logic signed [14:0] sum_1_q;
  logic signed [14:0] difference_1_i;
  logic signed [14:0] difference_1_q;
  logic signed [13:0] rounded_sum_1_i;
  logic signed [13:0] rounded_sum_1_q;
  logic signed [13:0] rounded_difference_1_i;
  logic signed [13:0] rounded_difference_1_q;
  logic signed [13:0] stage_1_i;
  logic signed [13:0] stage_1_q;

  assign butterfly_1 = position[3];
  assign sum_1_i = 15'(feedback_1_i[7]) + 15'(in_i);
  assign sum_1_q = 15'(feedback_1_q[7]) + 15'(in_q);
  assign difference_1_i = 15'(feedback_1_i[7]) - 15'(in_i);
  assign difference_1_q = 15'(feedback_1_q[7]) - 15'(in_q);

  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_1_i (.value(sum_1_i), .result(rounded_sum_1_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_1_q (.value(sum_1_q), .result(rounded_sum_1_q));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_1_i (.value(difference_1_i), .result(rounded_difference_1_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_1_q (.value(difference_1_q), .result(rounded_difference_1_q));

  always_ff @(posedge clk) begin
    feedback_1_i[0] <= butterfly_1 ? rounded_difference_1_i : in_i;
    feedback_1_q[0] <= butterfly_1 ? rounded_difference_1_q : in_q;
    for (int word = 1; word < 8; word++) begin
      feedback_1_i[word] <= feedback_1_i[word-1];
      feedback_1_q[word] <= feedback_1_q[word-1];
    end
    stage_1_i <= butterfly_1 ? rounded_sum_1_i : feedback_1_i[7];
    stage_1_q <= butterfly_1 ? rounded_sum_1_q : feedback_1_q[7];
  end

  // stage 2, feedback of 4, -j on the second input when k1 = 1
  logic butterfly_2;
  logic rotate_2;
  logic signed [14:0] operand_2_i;
  logic signed [14:0] operand_2_q;
  logic signed [13:0] feedback_2_i [4];
  logic signed [13:0] feedback_2_q [4];
  logic signed [14:0] sum_2_i;
  logic signed [14:0] sum_2_q;
  logic signed [14:0] difference_2_i;
  logic signed [14:0] difference_2_q;
  logic signed [13:0] rounded_sum_2_i;
  logic signed [13:0] rounded_sum_2_q;
  logic signed [13:0] rounded_difference_2_i;
  logic signed [13:0] rounded_difference_2_q;
  logic signed [13:0] stage_2_i;
  logic signed [13:0] stage_2_q;

  assign butterfly_2 = index_2[2];
  assign rotate_2 = index_2[3];
  assign operand_2_i = rotate_2 ? 15'(stage_1_q) : 15'(stage_1_i);
  assign operand_2_q = rotate_2 ? -15'(stage_1_i) : 15'(stage_1_q);
  assign sum_2_i = 15'(feedback_2_i[3]) + operand_2_i;
  assign sum_2_q = 15'(feedback_2_q[3]) + operand_2_q;
  assign difference_2_i = 15'(feedback_2_i[3]) - operand_2_i;
  assign difference_2_q = 15'(feedback_2_q[3]) - operand_2_q;

  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_2_i (.value(sum_2_i), .result(rounded_sum_2_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_2_q (.value(sum_2_q), .result(rounded_sum_2_q));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_2_i (.value(difference_2_i), .result(rounded_difference_2_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_2_q (.value(difference_2_q), .result(rounded_difference_2_q));

  always_ff @(posedge clk) begin
    feedback_2_i[0] <= butterfly_2 ? rounded_difference_2_i : stage_1_i;
    feedback_2_q[0] <= butterfly_2 ? rounded_difference_2_q : stage_1_q;
    for (int word = 1; word < 4; word++) begin
      feedback_2_i[word] <= feedback_2_i[word-1];
      feedback_2_q[word] <= feedback_2_q[word-1];
    end
    stage_2_i <= butterfly_2 ? rounded_sum_2_i : feedback_2_i[3];
    stage_2_q <= butterfly_2 ? rounded_sum_2_q : feedback_2_q[3];
  end

  // Twiddle T(e) with e = p (k1 + 2 k2), looked up one cycle ahead of the
  // stage 2 output so that the multiplier sees only registers.
  logic [3:0] twiddle_index;
  logic [3:0] exponent;
  logic signed [13:0] twiddle_i;
  logic signed [13:0] twiddle_q;

  assign twiddle_index = index_2 - 4'd4;
  assign exponent = 4'(twiddle_index[1:0]) * 4'({twiddle_index[2], twiddle_index[3]});

  always_ff @(posedge clk) begin
    case (exponent)
      4'd1: begin
        twiddle_i <= 14'sd3784;
        twiddle_q <= -14'sd1567;
      end
      4'd2: begin
        twiddle_i <= 14'sd2896;
        twiddle_q <= -14'sd2896;
      end
      4'd3: begin
        twiddle_i <= 14'sd1567;
        twiddle_q <= -14'sd3784;
      end
      4'd4: begin
        twiddle_i <= 14'sd0;
        twiddle_q <= -14'sd4096;
      end
      4'd6: begin
        twiddle_i <= -14'sd2896;
        twiddle_q <= -14'sd2896;
      end
      4'd9: begin
        twiddle_i <= -14'sd3784;
        twiddle_q <= 14'sd1567;
      end
      default: begin
        twiddle_i <= 14'sd4096;
        twiddle_q <= 14'sd0;
      end
    endcase
  end

  // Twiddle multiplier. Each real product is split on the twiddle into a high
  // part (bits 13:7, signed) and a low part (bits 6:0), added back in the sum stage.
  logic signed [20:0] product_ii_high;
  logic signed [20:0] product_qq_high;
  logic signed [20:0] product_iq_high;
  logic signed [20:0] product_qi_high;
  logic signed [20:0] product_ii_low;
  logic signed [20:0] product_qq_low;
  logic signed [20:0] product_iq_low;
  logic signed [20:0] product_qi_low;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [13:0] rounded_product_i;
  logic signed [13:0] rounded_product_q;
  logic signed [13:0] twiddled_i;
  logic signed [13:0] twiddled_q;

  always_ff @(posedge clk) begin
    product_ii_high <= stage_2_i * $signed(twiddle_i[13:7]);
    product_qq_high <= stage_2_q * $signed(twiddle_q[13:7]);
    product_iq_high <= stage_2_i * $signed(twiddle_q[13:7]);
    product_qi_high <= stage_2_q * $signed(twiddle_i[13:7]);
    product_ii_low <= stage_2_i * $signed({1'b0, twiddle_i[6:0]});
    product_qq_low <= stage_2_q * $signed({1'b0, twiddle_q[6:0]});
    product_iq_low <= stage_2_i * $signed({1'b0, twiddle_q[6:0]});
    product_qi_low <= stage_2_q * $signed({1'b0, twiddle_i[6:0]});
  end

  always_ff @(posedge clk) begin
    product_i <= ((29'(product_ii_high) - 29'(product_qq_high)) <<< 7) + 29'(product_ii_low) - 29'(product_qq_low);
    product_q <= ((29'(product_iq_high) + 29'(product_qi_high)) <<< 7) + 29'(product_iq_low) + 29'(product_qi_low);
  end

  round_saturate #(.IN_WIDTH(29), .SHIFT(12), .OUT_WIDTH(14), .SATURATE(1'b0)) round_product_i (.value(product_i), .result(rounded_product_i));
  round_saturate #(.IN_WIDTH(29), .SHIFT(12), .OUT_WIDTH(14), .SATURATE(1'b0)) round_product_q (.value(product_q), .result(rounded_product_q));

  always_ff @(posedge clk) begin
    twiddled_i <= rounded_product_i;
    twiddled_q <= rounded_product_q;
  end

  // stage 3, feedback of 2
  logic butterfly_3;
  logic signed [13:0] feedback_3_i [2];
  logic signed [13:0] feedback_3_q [2];
  logic signed [14:0] sum_3_i;
  logic signed [14:0] sum_3_q;
  logic signed [14:0] difference_3_i;
  logic signed [14:0] difference_3_q;
  logic signed [13:0] rounded_sum_3_i;
  logic signed [13:0] rounded_sum_3_q;
  logic signed [13:0] rounded_difference_3_i;
  logic signed [13:0] rounded_difference_3_q;
  logic signed [13:0] stage_3_i;
  logic signed [13:0] stage_3_q;

  assign butterfly_3 = index_3[1];
  assign sum_3_i = 15'(feedback_3_i[1]) + 15'(twiddled_i);
  assign sum_3_q = 15'(feedback_3_q[1]) + 15'(twiddled_q);
  assign difference_3_i = 15'(feedback_3_i[1]) - 15'(twiddled_i);
  assign difference_3_q = 15'(feedback_3_q[1]) - 15'(twiddled_q);

  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_3_i (.value(sum_3_i), .result(rounded_sum_3_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_3_q (.value(sum_3_q), .result(rounded_sum_3_q));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_3_i (.value(difference_3_i), .result(rounded_difference_3_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_3_q (.value(difference_3_q), .result(rounded_difference_3_q));

  always_ff @(posedge clk) begin
    feedback_3_i[0] <= butterfly_3 ? rounded_difference_3_i : twiddled_i;
    feedback_3_q[0] <= butterfly_3 ? rounded_difference_3_q : twiddled_q;
    feedback_3_i[1] <= feedback_3_i[0];
    feedback_3_q[1] <= feedback_3_q[0];
    stage_3_i <= butterfly_3 ? rounded_sum_3_i : feedback_3_i[1];
    stage_3_q <= butterfly_3 ? rounded_sum_3_q : feedback_3_q[1];
  end

  // stage 4, feedback of 1, -j on the second input when k3a = 1
  logic butterfly_4;
  logic rotate_4;
  logic signed [14:0] operand_4_i;
  logic signed [14:0] operand_4_q;
  logic signed [13:0] feedback_4_i;
  logic signed [13:0] feedback_4_q;
  logic signed [14:0] sum_4_i;
  logic signed [14:0] sum_4_q;
  logic signed [14:0] difference_4_i;
  logic signed [14:0] difference_4_q;
  logic signed [13:0] rounded_sum_4_i;
  logic signed [13:0] rounded_sum_4_q;
  logic signed [13:0] rounded_difference_4_i;
  logic signed [13:0] rounded_difference_4_q;

  assign butterfly_4 = index_4[0];
  assign rotate_4 = index_4[1];
  assign operand_4_i = rotate_4 ? 15'(stage_3_q) : 15'(stage_3_i);
  assign operand_4_q = rotate_4 ? -15'(stage_3_i) : 15'(stage_3_q);
  assign sum_4_i = 15'(feedback_4_i) + operand_4_i;
  assign sum_4_q = 15'(feedback_4_q) + operand_4_q;
  assign difference_4_i = 15'(feedback_4_i) - operand_4_i;
  assign difference_4_q = 15'(feedback_4_q) - operand_4_q;

  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_4_i (.value(sum_4_i), .result(rounded_sum_4_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_sum_4_q (.value(sum_4_q), .result(rounded_sum_4_q));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_4_i (.value(difference_4_i), .result(rounded_difference_4_i));
  round_saturate #(.IN_WIDTH(15), .SHIFT(1), .OUT_WIDTH(14), .SATURATE(1'b0)) round_difference_4_q (.value(difference_4_q), .result(rounded_difference_4_q));

  always_ff @(posedge clk) begin
    feedback_4_i <= butterfly_4 ? rounded_difference_4_i : stage_3_i;
    feedback_4_q <= butterfly_4 ? rounded_difference_4_q : stage_3_q;
    out_i <= butterfly_4 ? rounded_sum_4_i : feedback_4_i;
    out_q <= butterfly_4 ? rounded_sum_4_q : feedback_4_q;
  end

endmodule
