// Polyphase analysis filter of the 16-band bank. Input samples run through a
// 33-word line, and each cycle the branch of the newest sample is formed from
// line positions 0, 16 and 32 with that branch's three prototype taps. We split
// every 12 x 12 product on the coefficient into two 12 x 6 halves, add all six
// halves of a component in one stage and then round to 14 bits.
module analysis_filter (
  input  logic               clk,
  input  logic [3:0]         branch,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  output logic signed [13:0] u_i,
  output logic signed [13:0] u_q
);

  localparam int TAPS = 3;
  localparam int SUM_WIDTH = 26;

  logic signed [11:0] rom_0;
  logic signed [11:0] rom_16;
  logic signed [11:0] rom_32;

  logic signed [11:0] line_i [33];
  logic signed [11:0] line_q [33];
  logic signed [11:0] coefficient [TAPS];

  logic signed [18:0] low_i [TAPS];
  logic signed [18:0] low_q [TAPS];
  logic signed [17:0] high_i [TAPS];
  logic signed [17:0] high_q [TAPS];

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;

  prototype_rom rom (
    .branch(branch),
    .coef_0(rom_0),
    .coef_16(rom_16),
    .coef_32(rom_32)
  );

  // sample line
  always_ff @(posedge clk) begin
    line_i[0] <= x_i;
    line_q[0] <= x_q;
    for (int position = 1; position < 33; position++) begin
      line_i[position] <= line_i[position-1];
      line_q[position] <= line_q[position-1];
    end
  end

  // The newest sample (line position 0) meets h[p+32] and the oldest meets h[p].
  always_ff @(posedge clk) begin
    coefficient[0] <= rom_32;
    coefficient[1] <= rom_16;
    coefficient[2] <= rom_0;
  end

  // half products
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      low_i[tap] <= line_i[16*tap] * $signed({1'b0, coefficient[tap][5:0]});
      low_q[tap] <= line_q[16*tap] * $signed({1'b0, coefficient[tap][5:0]});
      high_i[tap] <= line_i[16*tap] * $signed(coefficient[tap][11:6]);
      high_q[tap] <= line_q[16*tap] * $signed(coefficient[tap][11:6]);
    end
  end

  // branch sum
  always_ff @(posedge clk) begin
    sum_i <= (SUM_WIDTH'(high_i[0]) <<< 6) + SUM_WIDTH'(low_i[0]) + (SUM_WIDTH'(high_i[1]) <<< 6) + SUM_WIDTH'(low_i[1]) + (SUM_WIDTH'(high_i[2]) <<< 6) + SUM_WIDTH'(low_i[2]);
    sum_q <= (SUM_WIDTH'(high_q[0]) <<< 6) + SUM_WIDTH'(low_q[0]) + (SUM_WIDTH'(high_q[1]) <<< 6) + SUM_WIDTH'(low_q[1]) + (SUM_WIDTH'(high_q[2]) <<< 6) + SUM_WIDTH'(low_q[2]);
  end

  // round to 14 bits
  round_saturate #(
    .IN_WIDTH(SUM_WIDTH),
    .SHIFT(10),
    .OUT_WIDTH(14),
    .SATURATE(1'b0)
  ) round_i (
    .value(sum_i),
    .result(rounded_i)
  );

  round_saturate #(
    .IN_WIDTH(SUM_WIDTH),
    .SHIFT(10),
    .OUT_WIDTH(14),
    .SATURATE(1'b0)
  ) round_q (
    .value(sum_q),
    .result(rounded_q)
  );

  always_ff @(posedge clk) begin
    u_i <= rounded_i;
    u_q <= rounded_q;
  end

endmodule
