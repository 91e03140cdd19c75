// Complex FIR of every band over OWN_TAPS own lags plus one lag-1 leakage tap
// from each neighbouring band, rounded once to 14 bits. The history is kept in
// two shift lines of {Q, I} words: one is fed from the main samples, the other
// is filled from the shadow samples during a swap, and a swap only exchanges
// their roles. The pipeline is operands, real products, pair sums, total, round.
module subband_fir #(
  parameter int OWN_TAPS = 5
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  logic [3:0]                 slot,
  input  logic signed [13:0]         z_i,
  input  logic signed [13:0]         z_q,
  input  logic signed [13:0]         shadow_i,
  input  logic signed [13:0]         shadow_q,
  input  logic [20*(OWN_TAPS+2)-1:0] taps,
  input  logic                       shadow_write,
  input  logic                       swap,
  output logic signed [13:0]         y_i,
  output logic signed [13:0]         y_q
);

  // We keep the history in shift lines rather than register files written by
  // band. The neighbour offsets take only five values a side, so every read is
  // a small select at a fixed position, where a register file needs a 16:1 read
  // for each lag and each neighbour with about the same number of flops.
  localparam int PRODUCTS = OWN_TAPS + 2;
  localparam int LOWER = OWN_TAPS;
  localparam int UPPER = OWN_TAPS + 1;
  localparam int LENGTH = (16 * OWN_TAPS - 17 > 30) ? 16 * OWN_TAPS - 17 : 30;
  localparam int PAIRS = (PRODUCTS + 1) / 2;

  // A complex product is at most 2**23 in size (both parts at -8192 times both
  // at -512), so a pair needs 26 bits and up to seven products 27.
  localparam int PRODUCT_WIDTH = 24;
  localparam int PAIR_WIDTH = 26;
  localparam int SUM_WIDTH = 24 + $clog2(PRODUCTS);

  // history lines
  logic [27:0] delayed;
  logic [27:0] line_input [2];
  logic [27:0] history [2][LENGTH];
  logic        line_clk [2];
  logic        active;
  logic        filling;
  logic        read_line;
  logic [27:0] lower;
  logic [27:0] upper;

  // Operands and taps. The taps are registered twice, once for the products of
  // the real part and once for the imaginary part, to halve the load on each flop.
  logic signed [13:0] operand_i [PRODUCTS];
  logic signed [13:0] operand_q [PRODUCTS];
  logic signed [9:0]  real_tap_i [PRODUCTS];
  logic signed [9:0]  real_tap_q [PRODUCTS];
  logic signed [9:0]  imag_tap_i [PRODUCTS];
  logic signed [9:0]  imag_tap_q [PRODUCTS];

  // (a + jb)(c + jd) with a + jb the sample and c + jd the tap
  logic signed [PRODUCT_WIDTH-1:0] ac [PRODUCTS];
  logic signed [PRODUCT_WIDTH-1:0] bd [PRODUCTS];
  logic signed [PRODUCT_WIDTH-1:0] ad [PRODUCTS];
  logic signed [PRODUCT_WIDTH-1:0] bc [PRODUCTS];

  logic signed [PAIR_WIDTH-1:0] pair_i [PAIRS];
  logic signed [PAIR_WIDTH-1:0] pair_q [PAIRS];
  logic signed [SUM_WIDTH-1:0]  total_i;
  logic signed [SUM_WIDTH-1:0]  total_q;
  logic signed [SUM_WIDTH-1:0]  sum_i;
  logic signed [SUM_WIDTH-1:0]  sum_q;
  logic signed [13:0]           rounded_i;
  logic signed [13:0]           rounded_q;

  // Line roles. A swap at slot 0 of block N hands the filled shadow line to band
  // 0 of that block at once, and from the next cycle on it takes the main samples.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      filling <= 1'b0;
    end else if (slot == 4'd0) begin
      active <= active ^ swap;
      filling <= shadow_write;
    end
  end

  assign read_line = active ^ swap;

  // The shadow samples arrive one cycle after the main ones, so the active line
  // takes the main samples through one register and both lines keep the same
  // positions. Position p holds the main sample of p + 2 cycles ago.
  always_ff @(posedge clk) begin
    delayed <= {z_q, z_i};
  end

  for (genvar line = 0; line < 2; line++) begin : g_line
    assign line_input[line] = (active == 1'(line)) ? delayed : {shadow_q, shadow_i};

    // the shadow line stands still unless it is being filled
    clock_gate u_gate (
      .clk(clk),
      .enable((active == 1'(line)) | filling),
      .test_enable(test_enable),
      .gated_clk(line_clk[line])
    );

    logic [27:0] shift [LENGTH];

    always_ff @(posedge line_clk[line]) begin
      shift[0] <= line_input[line];
      for (int position = 1; position < LENGTH; position++) begin
        shift[position] <= shift[position-1];
      end
    end

    for (genvar position = 0; position < LENGTH; position++) begin : g_position
      assign history[line][position] = shift[position];
    end
  end

  // Neighbours at lag 1 lie 16 + slot(k) - slot(k -+ 1) cycles back, at line
  // position offset - 2. Band 0's lower neighbour is band 15 of the cycle before,
  // so it is taken from the line input and never waits for a line write. At a
  // swap it is the shadow sample that arrives in this very cycle.
  always_comb begin
    case (slot)
      4'd0: lower = swap ? {shadow_q, shadow_i} : delayed;
      4'd1: lower = history[read_line][1];
      4'd2, 4'd3: lower = history[read_line][4];
      4'd4, 4'd5, 4'd6, 4'd7: lower = history[read_line][10];
      default: lower = history[read_line][22];
    endcase
  end

  always_comb begin
    case (slot)
      4'd8, 4'd9, 4'd10, 4'd11: upper = history[read_line][18];
      4'd12, 4'd13: upper = history[read_line][24];
      4'd14: upper = history[read_line][27];
      4'd15: upper = history[read_line][29];
      default: upper = history[read_line][6];
    endcase
  end

  // operand and tap registers
  always_ff @(posedge clk) begin
    operand_i[0] <= z_i;
    operand_q[0] <= z_q;
    for (int lag = 1; lag < OWN_TAPS; lag++) begin
      operand_i[lag] <= history[read_line][16*lag-2][13:0];
      operand_q[lag] <= history[read_line][16*lag-2][27:14];
    end
    operand_i[LOWER] <= lower[13:0];
    operand_q[LOWER] <= lower[27:14];
    operand_i[UPPER] <= upper[13:0];
    operand_q[UPPER] <= upper[27:14];
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < PRODUCTS; tap++) begin
      real_tap_i[tap] <= taps[20*tap +: 10];
      real_tap_q[tap] <= taps[20*tap+10 +: 10];
      imag_tap_i[tap] <= taps[20*tap +: 10];
      imag_tap_q[tap] <= taps[20*tap+10 +: 10];
    end
  end

  // real products
  always_ff @(posedge clk) begin
    for (int product = 0; product < PRODUCTS; product++) begin
      ac[product] <= operand_i[product] * real_tap_i[product];
      bd[product] <= operand_q[product] * real_tap_q[product];
      ad[product] <= operand_i[product] * imag_tap_q[product];
      bc[product] <= operand_q[product] * imag_tap_i[product];
    end
  end

  // sums of two complex products
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < PRODUCTS) begin : g_two
      always_ff @(posedge clk) begin
        pair_i[pair] <= PAIR_WIDTH'(ac[2*pair]) - PAIR_WIDTH'(bd[2*pair]) + PAIR_WIDTH'(ac[2*pair+1]) - PAIR_WIDTH'(bd[2*pair+1]);
        pair_q[pair] <= PAIR_WIDTH'(ad[2*pair]) + PAIR_WIDTH'(bc[2*pair]) + PAIR_WIDTH'(ad[2*pair+1]) + PAIR_WIDTH'(bc[2*pair+1]);
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        pair_i[pair] <= PAIR_WIDTH'(ac[2*pair]) - PAIR_WIDTH'(bd[2*pair]);
        pair_q[pair] <= PAIR_WIDTH'(ad[2*pair]) + PAIR_WIDTH'(bc[2*pair]);
      end
    end
  end

  // total
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_i = total_i + SUM_WIDTH'(pair_i[pair]);
      total_q = total_q + SUM_WIDTH'(pair_q[pair]);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // round to 14 bits
  round_saturate #(
    .IN_WIDTH(SUM_WIDTH),
    .SHIFT(8),
    .OUT_WIDTH(14)
  ) round_i (
    .value(sum_i),
    .result(rounded_i)
  );

  round_saturate #(
    .IN_WIDTH(SUM_WIDTH),
    .SHIFT(8),
    .OUT_WIDTH(14)
  ) round_q (
    .value(sum_q),
    .result(rounded_q)
  );

  always_ff @(posedge clk) begin
    y_i <= rounded_i;
    y_q <= rounded_q;
  end

endmodule
