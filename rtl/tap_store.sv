// Tap store of four pages in three register-file macros, written with bit masks
// on ring_clk and read one band a cycle on clk. The taps go to the FIR straight
// from the macros' read registers and are zero after a cycle without a read.
module tap_store #(
  parameter int OWN_TAPS = 5
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       read_enable,
  input  logic [5:0]                 read_address,
  input  logic                       ring_clk,
  input  logic [2:0]                 write_enable,
  input  logic [5:0]                 write_address,
  input  logic [63:0]                write_data,
  input  logic [63:0]                write_mask,
  output logic [20*(OWN_TAPS+2)-1:0] taps
);

  logic [63:0] word [3];
  logic [19:0] own [OWN_TAPS];
  logic        read_valid;

  tap_ram u_word0 (
    .wclk(ring_clk),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .rclk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(word[0])
  );

  tap_ram u_word1 (
    .wclk(ring_clk),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .rclk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(word[1])
  );

  tap_ram u_word2 (
    .wclk(ring_clk),
    .write_enable(write_enable[2]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .rclk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(word[2])
  );

  // The macro holds its last read data, so a cycle without a read must not pass it on
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  // two own taps a word, own tap 4 beside the neighbour taps
  always_comb begin
    for (int tap = 0; tap < OWN_TAPS; tap++) begin
      if (tap < 4) begin
        own[tap] = word[tap/2][20*(tap%2) +: 20];
      end else begin
        own[tap] = word[2][59:40];
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < OWN_TAPS; tap++) begin
      taps[20*tap +: 20] = read_valid ? own[tap] : 20'd0;
    end
    taps[20*OWN_TAPS +: 20] = read_valid ? word[2][19:0] : 20'd0;
    taps[20*(OWN_TAPS+1) +: 20] = read_valid ? word[2][39:20] : 20'd0;
  end

endmodule
