// Three slices with their rings chained, for hop count addressing and replies through later slices
`timescale 1ns/1ps

module ring_chain_tb;

  import convolver_tb_pkg::*;

  localparam int SLICES = 3;
  localparam real CLK_PERIOD_NS = 0.889;
  localparam real RING_HALF_NS = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_valid [SLICES + 1];
  logic [15:0] ring_data [SLICES + 1];
  logic out_valid [SLICES];
  logic signed [13:0] out_i [SLICES];
  logic signed [13:0] out_q [SLICES];
  logic [8:0] scan_out [SLICES];

  int errors = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    subband_convolver u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .in_valid(1'b0),
      .in_i(12'sd0),
      .in_q(12'sd0),
      .out_valid(out_valid[s]),
      .out_i(out_i[s]),
      .out_q(out_q[s]),
      .frame_strobe(1'b0),
      .ring_in_valid(ring_valid[s]),
      .ring_in_data(ring_data[s]),
      .ring_out_valid(ring_valid[s + 1]),
      .ring_out_data(ring_data[s + 1]),
      .scan_en(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out[s])
    );
  end

  initial begin
    ring_valid[0] = 1'b0;
    ring_data[0] = '0;
  end

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #2.371;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Words leaving the last slice
  logic [15:0] captured[$];
  logic [15:0] nothing[$];

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_valid[SLICES] === 1'b1) captured.push_back(ring_data[SLICES]);
    else if (ring_rst_n && ring_valid[SLICES] !== 1'b0) fail("ring_out_valid of the last slice is unknown");
  end

  // Sends one packet and compares what leaves the last slice with the expected run
  task automatic exchange(input logic [15:0] words[$], input logic [15:0] expected[$], input string what);
    captured.delete();
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_valid[0] = 1'b1;
      ring_data[0] = words[i];
    end
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    ring_data[0] = 16'hDEAD;
    repeat (SLICES + 3) @(negedge ring_clk);
    if (captured.size() != expected.size()) begin
      fail($sformatf("%s: %0d words left the ring, expected %0d", what, captured.size(), expected.size()));
    end else begin
      foreach (expected[i])
        if (captured[i] !== expected[i]) fail($sformatf("%s: word %0d is %h, expected %h", what, i, captured[i], expected[i]));
    end
  endtask

  // A read, whose reply header and data word must leave the last slice
  task automatic send_and_collect(input logic [15:0] request_header, output logic [15:0] value);
    captured.delete();
    @(negedge ring_clk);
    ring_valid[0] = 1'b1;
    ring_data[0] = request_header;
    @(negedge ring_clk);
    ring_data[0] = 16'h5A5A;
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    repeat (SLICES + 3) @(negedge ring_clk);
    value = 'x;
    if (captured.size() != 2) fail($sformatf("read %h: %0d words returned", request_header, captured.size()));
    else begin
      if (captured[0] !== (request_header & 16'hC3FF | 16'h8000))
        fail($sformatf("read %h: reply header %h", request_header, captured[0]));
      value = captured[1];
    end
  endtask

  initial begin
    logic [15:0] value;
    int tries;

    // after the resets every slice answers its own query
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    for (int s = 0; s < SLICES; s++) begin
      tries = 0;
      send_and_collect(header(OP_READ, ADDR_STATUS, s), value);
      while (value[4] !== 1'b0 && tries < 20) begin
        send_and_collect(header(OP_READ, ADDR_STATUS, s), value);
        tries++;
      end
      if (value !== ST_CORE_RESET) fail($sformatf("slice %0d: STATUS %h after reset", s, value));
      exchange('{header(OP_WRITE, ADDR_CLEAR, s), ST_STICKY}, nothing, $sformatf("CLEAR of slice %0d", s));
    end

    // hop counts address each slice, and a consumed packet goes no further
    for (int s = 0; s < SLICES; s++)
      exchange('{header(OP_WRITE, ADDR_DELAY, s), 16'(10 + s)}, nothing, $sformatf("DELAY 0 of slice %0d", s));
    for (int s = 0; s < SLICES; s++) begin
      send_and_collect(header(OP_READ, ADDR_DELAY, s), value);
      if (value !== (DELAY_VALID | 16'(10 + s))) fail($sformatf("slice %0d: DELAY 0 reads %h", s, value));
    end

    // a read of the first slice returns through the other two
    send_and_collect(header(OP_READ, ADDR_CONFIG, 0), value);
    if (value !== 16'd5) fail($sformatf("CONFIG of slice 0 reads %h", value));

    // a packet for a slice beyond the chain leaves it with the count used up
    exchange('{header(OP_WRITE, ADDR_DELAY, SLICES + 2), 16'd99}, '{header(OP_WRITE, ADDR_DELAY, 2), 16'd99},
             "write for a slice beyond the chain");

    // replies with hop count 0 pass every slice unchanged and change nothing
    exchange('{header(OP_WRITE, ADDR_DELAY, 0, 1'b0, 1'b1), 16'd55}, '{header(OP_WRITE, ADDR_DELAY, 0, 1'b0, 1'b1), 16'd55},
             "reply-flagged write");
    exchange('{header(OP_READ, ADDR_STATUS, 0, 1'b0, 1'b1), 16'h1234}, '{header(OP_READ, ADDR_STATUS, 0, 1'b0, 1'b1), 16'h1234},
             "reply-flagged read");
    for (int s = 0; s < SLICES; s++) begin
      send_and_collect(header(OP_READ, ADDR_DELAY, s), value);
      if (value !== (DELAY_VALID | 16'(10 + s))) fail($sformatf("slice %0d: DELAY 0 reads %h after replies", s, value));
    end

    // a broadcast write is taken by all three and leaves unchanged
    exchange('{header(OP_WRITE, ADDR_DELAY + 8'd1, 0, 1'b1), 16'd77}, '{header(OP_WRITE, ADDR_DELAY + 8'd1, 0, 1'b1), 16'd77},
             "broadcast write");
    for (int s = 0; s < SLICES; s++) begin
      send_and_collect(header(OP_READ, ADDR_DELAY + 8'd1, s), value);
      if (value !== (DELAY_VALID | 16'd77)) fail($sformatf("slice %0d: DELAY 1 reads %h after a broadcast", s, value));
      send_and_collect(header(OP_READ, ADDR_STATUS, s), value);
      if (value !== 16'h0) fail($sformatf("slice %0d: STATUS %h at the end", s, value));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
