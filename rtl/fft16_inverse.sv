// Streaming 16-point inverse FFT of the synthesis bank, radix-2^2 single-path
// delay feedback with decimation in time. Bands enter in bit-reversed slot
// order and pass four butterflies with feedback lines of 1, 2, 4 and 8 words,
// with the conjugate twiddle multiplier after the second. The first butterfly
// is exact, the second only saturates and the last two round by one bit, so
// w_q leaves in natural order at 15 bits.
module fft16_inverse (
  input  logic               clk,
  input  logic [3:0]         slot,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic signed [14:0] out_i,
  output logic signed [14:0] out_q
);

  // Each index register holds the block position of the sample at the input of
  // its stage. Every stage adds its feedback length plus one register. The last
  // two keep only bits 3:2 of the position.
  logic [3:0] index_2;
  logic [1:0] index_4;
  logic [1:0] index_5;

  always_ff @(posedge clk) begin
    index_2 <= slot - 4'd1;
    index_4 <= 2'((index_2 - 4'd5) >> 2);
    index_5 <= index_4 - 2'd1;
  end

  // stage 1, feedback of 1, exact
  logic butterfly_1;
  logic signed [14:0] feedback_1_i;
  logic signed [14:0] feedback_1_q;
  logic signed [14:0] sum_1_i;
  logic signed [14:0] sum_1_q;
  logic signed [14:0] difference_1_i;
  logic signed [14:0] difference_1_q;
  logic signed [14:0] stage_1_i;
  logic signed [14:0] stage_1_q;

  assign butterfly_1 = slot[0];
  assign sum_1_i = feedback_1_i + 15'(in_i);
  assign sum_1_q = feedback_1_q + 15'(in_q);
  assign difference_1_i = feedback_1_i - 15'(in_i);
  assign difference_1_q = feedback_1_q - 15'(in_q);

  always_ff @(posedge clk) begin
    feedback_1_i <= butterfly_1 ? difference_1_i : 15'(in_i);
    feedback_1_q <= butterfly_1 ? difference_1_q : 15'(in_q);
    stage_1_i <= butterfly_1 ? sum_1_i : feedback_1_i;
    stage_1_q <= butterfly_1 ? sum_1_q : feedback_1_q;
  end

  // stage 2, feedback of 2, +j on the second input when n1 = 1, saturate only
  logic butterfly_2;
  logic rotate_2;
  logic signed [15:0] operand_2_i;
  logic signed [15:0] operand_2_q;
  logic signed [14:0] feedback_2_i [2];
  logic signed [14:0] feedback_2_q [2];
  logic signed [15:0] sum_2_i;
  logic signed [15:0] sum_2_q;
  logic signed [15:0] difference_2_i;
  logic signed [15:0] difference_2_q;
  logic signed [14:0] rounded_sum_2_i;
  logic signed [14:0] rounded_sum_2_q;
  logic signed [14:0] rounded_difference_2_i;
  logic signed [14:0] rounded_difference_2_q;
  logic signed [14:0] stage_2_i;
  logic signed [14:0] stage_2_q;

  assign butterfly_2 = index_2[1];
  assign rotate_2 = index_2[0];
  assign operand_2_i = rotate_2 ? -16'(stage_1_q) : 16'(stage_1_i);
  assign operand_2_q = rotate_2 ? 16'(stage_1_i) : 16'(stage_1_q);
  assign sum_2_i = 16'(feedback_2_i[1]) + operand_2_i;
  assign sum_2_q = 16'(feedback_2_q[1]) + operand_2_q;
  assign difference_2_i = 16'(feedback_2_i[1]) - operand_2_i;
  assign difference_2_q = 16'(feedback_2_q[1]) - operand_2_q;

  round_saturate #(.IN_WIDTH(16), .SHIFT(0), .OUT_WIDTH(15)) round_sum_2_i (.value(sum_2_i), .result(rounded_sum_2_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(0), .OUT_WIDTH(15)) round_sum_2_q (.value(sum_2_q), .result(rounded_sum_2_q));
  round_saturate #(.IN_WIDTH(16), .SHIFT(0), .OUT_WIDTH(15)) round_difference_2_i (.value(difference_2_i), .result(rounded_difference_2_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(0), .OUT_WIDTH(15)) round_difference_2_q (.value(difference_2_q), .result(rounded_difference_2_q));

  always_ff @(posedge clk) begin
    feedback_2_i[0] <= butterfly_2 ? rounded_difference_2_i : stage_1_i;
    feedback_2_q[0] <= butterfly_2 ? rounded_difference_2_q : stage_1_q;
    feedback_2_i[1] <= feedback_2_i[0];
    feedback_2_q[1] <= feedback_2_q[0];
    stage_2_i <= butterfly_2 ? rounded_sum_2_i : feedback_2_i[1];
    stage_2_q <= butterfly_2 ? rounded_sum_2_q : feedback_2_q[1];
  end

  // Twiddle conj(T(e)) with e = (n1 + 2 n2) k3, looked up one cycle ahead of
  // the stage 2 output so that the multiplier sees only registers.
  logic [3:0] twiddle_index;
  logic [3:0] exponent;
  logic signed [13:0] twiddle_i;
  logic signed [13:0] twiddle_q;

  assign twiddle_index = index_2 - 4'd2;
  assign exponent = 4'(twiddle_index[1:0]) * 4'({twiddle_index[2], twiddle_index[3]});

  always_ff @(posedge clk) begin
    case (exponent)
      4'd1: begin
        twiddle_i <= 14'sd3784;
        twiddle_q <= 14'sd1567;
      end
      4'd2: begin
        twiddle_i <= 14'sd2896;
        twiddle_q <= 14'sd2896;
      end
      4'd3: begin
        twiddle_i <= 14'sd1567;
        twiddle_q <= 14'sd3784;
      end
      4'd4: begin
        twiddle_i <= 14'sd0;
        twiddle_q <= 14'sd4096;
      end
      4'd6: begin
        twiddle_i <= -14'sd2896;
        twiddle_q <= 14'sd2896;
      end
      4'd9: begin
        twiddle_i <= -14'sd3784;
        twiddle_q <= -14'sd1567;
      end
      default: begin
        twiddle_i <= 14'sd4096;
        twiddle_q <= 14'sd0;
      end
    endcase
  end

  // Twiddle multiplier. Each real product is split on the twiddle into a high
  // part (bits 13:7, signed) and a low part (bits 6:0), added back in the sum stage.
  logic signed [21:0] product_ii_high;
  logic signed [21:0] product_qq_high;
  logic signed [21:0] product_iq_high;
  logic signed [21:0] product_qi_high;
  logic signed [21:0] product_ii_low;
  logic signed [21:0] product_qq_low;
  logic signed [21:0] product_iq_low;
  logic signed [21:0] product_qi_low;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [14:0] rounded_product_i;
  logic signed [14:0] rounded_product_q;
  logic signed [14:0] twiddled_i;
  logic signed [14:0] twiddled_q;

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
    product_i <= ((30'(product_ii_high) - 30'(product_qq_high)) <<< 7) + 30'(product_ii_low) - 30'(product_qq_low);
    product_q <= ((30'(product_iq_high) + 30'(product_qi_high)) <<< 7) + 30'(product_iq_low) + 30'(product_qi_low);
  end

  round_saturate #(.IN_WIDTH(30), .SHIFT(12), .OUT_WIDTH(15)) round_product_i (.value(product_i), .result(rounded_product_i));
  round_saturate #(.IN_WIDTH(30), .SHIFT(12), .OUT_WIDTH(15)) round_product_q (.value(product_q), .result(rounded_product_q));

  always_ff @(posedge clk) begin
    twiddled_i <= rounded_product_i;
    twiddled_q <= rounded_product_q;
  end

  // stage 4, feedback of 4
  logic butterfly_4;
  logic signed [14:0] feedback_4_i [4];
  logic signed [14:0] feedback_4_q [4];
  logic signed [15:0] sum_4_i;
  logic signed [15:0] sum_4_q;
  logic signed [15:0] difference_4_i;
  logic signed [15:0] difference_4_q;
  logic signed [14:0] rounded_sum_4_i;
  logic signed [14:0] rounded_sum_4_q;
  logic signed [14:0] rounded_difference_4_i;
  logic signed [14:0] rounded_difference_4_q;
  logic signed [14:0] stage_4_i;
  logic signed [14:0] stage_4_q;

  assign butterfly_4 = index_4[0];
  assign sum_4_i = 16'(feedback_4_i[3]) + 16'(twiddled_i);
  assign sum_4_q = 16'(feedback_4_q[3]) + 16'(twiddled_q);
  assign difference_4_i = 16'(feedback_4_i[3]) - 16'(twiddled_i);
  assign difference_4_q = 16'(feedback_4_q[3]) - 16'(twiddled_q);

  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_sum_4_i (.value(sum_4_i), .result(rounded_sum_4_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_sum_4_q (.value(sum_4_q), .result(rounded_sum_4_q));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_difference_4_i (.value(difference_4_i), .result(rounded_difference_4_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_difference_4_q (.value(difference_4_q), .result(rounded_difference_4_q));

  always_ff @(posedge clk) begin
    feedback_4_i[0] <= butterfly_4 ? rounded_difference_4_i : twiddled_i;
    feedback_4_q[0] <= butterfly_4 ? rounded_difference_4_q : twiddled_q;
    for (int word = 1; word < 4; word++) begin
      feedback_4_i[word] <= feedback_4_i[word-1];
      feedback_4_q[word] <= feedback_4_q[word-1];
    end
    stage_4_i <= butterfly_4 ? rounded_sum_4_i : feedback_4_i[3];
    stage_4_q <= butterfly_4 ? rounded_sum_4_q : feedback_4_q[3];
  end

  // stage 5, feedback of 8, +j on the second input when n3a = 1
  logic butterfly_5;
  logic rotate_5;
  logic signed [15:0] operand_5_i;
  logic signed [15:0] operand_5_q;
  logic signed [14:0] feedback_5_i [8];
  logic signed [14:0] feedback_5_q [8];
  logic signed [15:0] sum_5_i;
  logic signed [15:0] sum_5_q;
  logic signed [15:0] difference_5_i;
  logic signed [15:0] difference_5_q;
  logic signed [14:0] rounded_sum_5_i;
  logic signed [14:0] rounded_sum_5_q;
  logic signed [14:0] rounded_difference_5_i;
  logic signed [14:0] rounded_difference_5_q;

  assign butterfly_5 = index_5[1];
  assign rotate_5 = index_5[0];
  assign operand_5_i = rotate_5 ? -16'(stage_4_q) : 16'(stage_4_i);
  assign operand_5_q = rotate_5 ? 16'(stage_4_i) : 16'(stage_4_q);
  assign sum_5_i = 16'(feedback_5_i[7]) + operand_5_i;
  assign sum_5_q = 16'(feedback_5_q[7]) + operand_5_q;
  assign difference_5_i = 16'(feedback_5_i[7]) - operand_5_i;
  assign difference_5_q = 16'(feedback_5_q[7]) - operand_5_q;

  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_sum_5_i (.value(sum_5_i), .result(rounded_sum_5_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_sum_5_q (.value(sum_5_q), .result(rounded_sum_5_q));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_difference_5_i (.value(difference_5_i), .result(rounded_difference_5_i));
  round_saturate #(.IN_WIDTH(16), .SHIFT(1), .OUT_WIDTH(15)) round_difference_5_q (.value(difference_5_q), .result(rounded_difference_5_q));

  always_ff @(posedge clk) begin
    feedback_5_i[0] <= butterfly_5 ? rounded_difference_5_i : stage_4_i;
    feedback_5_q[0] <= butterfly_5 ? rounded_difference_5_q : stage_4_q;
    for (int word = 1; word < 8; word++) begin
      feedback_5_i[word] <= feedback_5_i[word-1];
      feedback_5_q[word] <= feedback_5_q[word-1];
    end
    out_i <= butterfly_5 ? rounded_sum_5_i : feedback_5_i[7];
    out_q <= butterfly_5 ? rounded_sum_5_q : feedback_5_q[7];
  end

endmodule
