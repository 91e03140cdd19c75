// Self-checking testbench of subband_convolver against the reference model's vectors
`timescale 1ns/1ps

module subband_convolver_tb;

  import convolver_tb_pkg::*;

  localparam int OWN_TAPS = 5;
  localparam int LATENCY = 63;
  localparam int FIRST_COMPARED = 16 * (OWN_TAPS + 3);
  localparam int VALID_RISE = FIRST_COMPARED + LATENCY + 1;
  localparam int BANK_DELAY = 62;
  localparam int STAGES = 33;
  localparam int COLLECTION = 30;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_SWAPS = 32;
  localparam int LOG_SIZE = MAX_SAMPLES + 256;
  localparam int MAX_ERRORS = 10;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam logic [31:0] MISSING = 32'hFFFF_FFFF;

  // output expectation while a page is active
  localparam int OUT_CASE = 0;
  localparam int OUT_ZERO = 1;
  localparam int OUT_UNKNOWN = 2;

  // expected ring output in the next cycle
  localparam int RING_IDLE = 0;
  localparam int RING_WORD = 1;
  localparam int RING_REPLY = 2;
  localparam int RING_ANY = 3;

  // points in a case where a run adds its own checks
  localparam int PRE_SWAP = 0;
  localparam int ARMED = 1;
  localparam int COMMITTED = 2;
  localparam int SWAPPED = 3;

  // Design under test
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic out_valid;
  logic signed [13:0] out_i;
  logic signed [13:0] out_q;
  logic frame_strobe = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  subband_convolver dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .frame_strobe(frame_strobe),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  int core_cycle = 0;
  int ring_cycle = 0;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real period_ns = 0.889;
  real watchdog_us = 80.0;

  bit finished = 1'b0;

  // Checks bound into the testbench report on this event, before the result line
  event run_ending;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    -> run_ending;
    #0;
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns, core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
    errors++;
  endtask

  always @(errors) if (errors >= MAX_ERRORS) finish_run();

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges wander against clk.
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Random stimulus
  logic [31:0] core_random = 32'h1234_5679;
  logic [31:0] ring_random = 32'h0BAD_F00D;
  logic [31:0] main_random = 32'h7777_0001;

  function automatic logic [31:0] draw_core();
    core_random = next_random(core_random);
    return core_random;
  endfunction

  function automatic logic [31:0] draw_ring();
    ring_random = next_random(ring_random);
    return ring_random;
  endfunction

  function automatic logic [31:0] draw();
    main_random = next_random(main_random);
    return main_random;
  endfunction

  function automatic logic [15:0] draw16();
    main_random = next_random(main_random);
    return main_random[15:0];
  endfunction

  // Reference case from the model
  string case_name = "";
  int case_samples = 0;
  int case_swap_count = 0;
  int case_impulse = -1;
  logic [31:0] case_params [0:7];
  logic [31:0] case_input [0:MAX_SAMPLES-1];
  logic [31:0] case_expect [0:MAX_SAMPLES-1];
  logic [31:0] case_taps [0:511];
  logic [31:0] case_delays [0:3];
  logic [31:0] case_swaps [0:MAX_SWAPS-1];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    string missing;
    int errors_before;
    errors_before = errors;
    ok = 1'b0;
    base = {"tests/vectors/", name};
    missing = "";
    foreach (case_params[i]) case_params[i] = MISSING;
    foreach (case_input[i]) case_input[i] = MISSING;
    foreach (case_expect[i]) case_expect[i] = MISSING;
    foreach (case_taps[i]) case_taps[i] = MISSING;
    foreach (case_delays[i]) case_delays[i] = MISSING;
    foreach (case_swaps[i]) case_swaps[i] = MISSING;

    if (!file_present({base, ".params.hex"})) missing = {missing, " params"};
    if (!file_present({base, ".input.hex"})) missing = {missing, " input"};
    if (!file_present({base, ".expect.hex"})) missing = {missing, " expect"};
    if (!file_present({base, ".taps.hex"})) missing = {missing, " taps"};
    if (!file_present({base, ".delays.hex"})) missing = {missing, " delays"};
    if (!file_present({base, ".swaps.hex"})) missing = {missing, " swaps"};
    if (missing != "") begin
      fail($sformatf("case %s: missing vector files:%s", name, missing));
      finish_run();
      return;
    end

    $readmemh({base, ".params.hex"}, case_params);
    $readmemh({base, ".input.hex"}, case_input);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".taps.hex"}, case_taps);
    $readmemh({base, ".delays.hex"}, case_delays);
    $readmemh({base, ".swaps.hex"}, case_swaps);

    case_name = name;
    case_samples = int'(case_params[0]);
    case_swap_count = int'(case_params[1]);
    case_impulse = (case_params[7] == MISSING) ? -1 : int'(case_params[7]);

    // the model's parameters must agree with the specification
    if (case_params[2] != OWN_TAPS) fail($sformatf("case %s: OWN_TAPS %0d", name, case_params[2]));
    if (case_params[3] != FIRST_COMPARED) fail($sformatf("case %s: first compared output %0d", name, case_params[3]));
    if (case_params[4] != case_params[0]) fail($sformatf("case %s: %0d outputs for %0d inputs", name, case_params[4], case_params[0]));
    if (case_params[5] != BANK_DELAY) fail($sformatf("case %s: bank delay %0d", name, case_params[5]));
    if (case_params[6] != LATENCY) fail($sformatf("case %s: latency offset %0d", name, case_params[6]));
    if (case_samples <= FIRST_COMPARED || case_samples > MAX_SAMPLES) fail($sformatf("case %s: %0d samples", name, case_samples));
    if (case_swap_count > MAX_SWAPS) fail($sformatf("case %s: %0d swaps", name, case_swap_count));
    if (errors != errors_before) begin
      finish_run();
      return;
    end

    // every line present, and no line beyond the stated count
    if (case_input[case_samples-1] == MISSING || case_expect[case_samples-1] == MISSING)
      fail($sformatf("case %s: fewer than %0d samples in the input or expect file", name, case_samples));
    if (case_samples < MAX_SAMPLES && (case_input[case_samples] != MISSING || case_expect[case_samples] != MISSING))
      fail($sformatf("case %s: more than %0d samples in the input or expect file", name, case_samples));
    if (case_taps[511] == MISSING || case_delays[3] == MISSING)
      fail($sformatf("case %s: short taps or delays file", name));
    if (case_swap_count > 0 && case_swaps[case_swap_count-1] == MISSING)
      fail($sformatf("case %s: fewer than %0d swaps", name, case_swap_count));
    if (case_swap_count < MAX_SWAPS && case_swaps[case_swap_count] != MISSING)
      fail($sformatf("case %s: more than %0d swaps", name, case_swap_count));
    if (errors != errors_before) begin
      finish_run();
      return;
    end
    ok = 1'b1;
    $display("case %s: %0d samples, %0d swaps", name, case_samples, case_swap_count);
  endtask

  // Core side with the samples, strobes, core reset and the output scoreboard. Everything is
  // driven and sampled on the falling edge, half a cycle away from the design's edge.
  bit core_check = 1'b0;
  bit core_in_reset = 1'b1;
  int core_release = 0;
  int reset_request = 0;
  int reset_left = -1;
  int reset_strobe_offset = -1;
  bit start_request = 1'b0;
  int start_offset = 2;
  bit stream_on = 1'b0;
  int stream_start = 0;
  int sample_now = -1;
  bit case_inputs = 1'b0;
  int output_mode = OUT_ZERO;
  int strobe_schedule[$];
  int outputs_compared = 0;
  logic [28:0] out_log [0:LOG_SIZE-1];

  task automatic check_core_outputs();
    int j;
    bit expect_valid;
    logic [27:0] expected;
    if (stream_on && core_cycle - stream_start < LOG_SIZE) out_log[core_cycle - stream_start] = {out_valid, out_q, out_i};
    if (!core_check) return;

    expect_valid = stream_on && core_cycle - stream_start >= VALID_RISE;
    if (!expect_valid) begin
      if (out_valid !== 1'b0 || out_i !== '0 || out_q !== '0)
        fail($sformatf("output must be zero with out_valid low: out_valid %b out_i %0d out_q %0d", out_valid, out_i, out_q));
      return;
    end

    if (out_valid !== 1'b1) fail($sformatf("out_valid %b in a cycle of the stream", out_valid));
    j = core_cycle - stream_start - 1 - LATENCY;
    case (output_mode)
      OUT_CASE: begin
        if (j < case_samples) begin
          expected = case_expect[j][27:0];
          outputs_compared++;
          if ({out_q, out_i} !== expected)
            fail($sformatf("%s y[%0d]: out_i %0d out_q %0d, model %0d %0d", case_name, j, out_i, out_q,
                           $signed(expected[13:0]), $signed(expected[27:14])));
        end
      end
      OUT_ZERO: begin
        outputs_compared++;
        if (out_i !== '0 || out_q !== '0)
          fail($sformatf("no page active, y[%0d]: out_i %0d out_q %0d instead of zero", j, out_i, out_q));
      end
      default: ;
    endcase
  endtask

  task automatic drive_core();
    logic [31:0] word;
    logic [31:0] noise;

    // core reset
    if (core_in_reset) begin
      if (reset_left > 0) reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release = core_cycle;
        if (reset_strobe_offset >= 0) begin
          start_request = 1'b1;
          start_offset = reset_strobe_offset;
          reset_strobe_offset = -1;
        end
      end
    end else if (reset_request > 0) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      stream_on = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      strobe_schedule.delete();
    end

    // frame strobe
    frame_strobe = 1'b0;
    if (start_request && !core_in_reset && core_cycle - core_release >= start_offset) begin
      frame_strobe = 1'b1;
      start_request = 1'b0;
      if (core_cycle - core_release >= 2) begin
        stream_on = 1'b1;
        stream_start = core_cycle;
      end
    end else if (stream_on && strobe_schedule.size() > 0) begin
      if (core_cycle - stream_start == strobe_schedule[0]) begin
        frame_strobe = 1'b1;
        void'(strobe_schedule.pop_front());
      end
    end

    // input sample
    noise = draw_core();
    in_valid = noise[24];
    in_i = noise[11:0];
    in_q = noise[23:12];
    sample_now = -1;
    if (stream_on && core_cycle > stream_start) begin
      sample_now = core_cycle - stream_start - 1;
      if (case_inputs && sample_now < case_samples) begin
        word = case_input[sample_now];
        in_valid = word[24];
        if (word[24]) begin
          in_q = word[23:12];
          in_i = word[11:0];
        end
      end
    end
  endtask

  always @(negedge clk) begin
    core_cycle++;
    check_core_outputs();
    drive_core();
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sample(input int sample);
    while (!stream_on || sample_now < sample) @(negedge clk);
  endtask

  task automatic core_reset(input int cycles, input int strobe_offset = -1);
    reset_strobe_offset = strobe_offset;
    reset_request = cycles;
    @(negedge clk);
    while (core_in_reset || reset_request != 0) @(negedge clk);
  endtask

  task automatic start_stream(input int mode);
    output_mode = mode;
    case_inputs = (mode == OUT_CASE);
    start_offset = 2;
    start_request = 1'b1;
    while (start_request) @(negedge clk);
    if (!stream_on) fail("the first strobe did not start the stream");
  endtask

  // A strobe in the cycle before x[sample]
  task automatic schedule_strobe(input int sample, input string what);
    if (!stream_on) begin
      fail($sformatf("%s: strobe before x[%0d] without a stream", what, sample));
      return;
    end
    if (core_cycle - stream_start + 2 > sample) begin
      fail($sformatf("%s: strobe before x[%0d] comes too late (now at x[%0d])", what, sample, sample_now));
      return;
    end
    strobe_schedule.push_back(sample);
    strobe_schedule.sort();
  endtask

  task automatic strobe_and_wait(input int sample, input string what);
    schedule_strobe(sample, what);
    while (stream_on && core_cycle - stream_start <= sample) @(negedge clk);
  endtask

  function automatic int next_grid_sample(input int blocks_ahead);
    return 16 * ((sample_now + 16 * blocks_ahead) / 16);
  endfunction

  // Ring side with a queue of word slots, each with the level of ring_rst_n for its cycle, and
  // a model of what the slice must forward one cycle after each word arrives.
  typedef struct packed {
    logic reset_n;
    logic valid;
    logic [15:0] data;
  } ring_slot_t;

  ring_slot_t ring_queue[$];
  logic ring_tail_level = 1'b0;
  bit ring_check = 1'b0;
  int ring_up = 0;
  bit ring_seen_low = 1'b0;
  int ring_position = 0;
  logic [15:0] ring_header = '0;
  int ring_expect = RING_IDLE;
  logic [15:0] ring_expect_word = '0;
  int reply_count = 0;
  logic [15:0] last_reply = '0;
  int forwarded_words = 0;
  int ring_reset_sample = -1;

  task automatic check_ring_output();
    if (!ring_check) return;
    case (ring_expect)
      RING_IDLE: begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b, word %h, where nothing is forwarded", ring_out_valid, ring_out_data));
      end
      RING_WORD: begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect_word)
          fail($sformatf("ring_out %b %h, expected word %h", ring_out_valid, ring_out_data, ring_expect_word));
        else forwarded_words++;
      end
      RING_REPLY: begin
        if (ring_out_valid !== 1'b1) fail($sformatf("ring_out_valid %b where the reply's data word is due", ring_out_valid));
        else begin
          last_reply = ring_out_data;
          reply_count++;
        end
      end
      default: ;
    endcase
  endtask

  function automatic void predict_ring(input ring_slot_t slot);
    int hops;
    if (!slot.reset_n) ring_up = 0;
    else if (ring_up < 1000) ring_up++;

    // in reset up to the second rising edge after the release
    if (ring_up <= 2) begin
      ring_expect = RING_IDLE;
      ring_seen_low = 1'b0;
      ring_position = 0;
      return;
    end
    if (!slot.valid) begin
      ring_expect = RING_IDLE;
      ring_seen_low = 1'b1;
      ring_position = 0;
      return;
    end
    if (!ring_seen_low) begin
      ring_expect = RING_IDLE;
      return;
    end

    if (ring_position == 0) ring_header = slot.data;
    hops = hop_count(ring_header);
    ring_expect = RING_WORD;
    ring_expect_word = slot.data;
    if (ring_header[REPLY_BIT] || ring_header[BROADCAST_BIT]) begin
      // forwarded unchanged
    end else if (hops != 0) begin
      if (ring_position == 0) ring_expect_word = header(slot.data[9:8], slot.data[7:0], hops - 1);
    end else if (ring_header[9:8] == OP_READ) begin
      if (ring_position == 0) ring_expect_word = slot.data | 16'h8000;
      else if (ring_position == 1) ring_expect = RING_REPLY;
      else ring_expect = RING_ANY;
    end else begin
      ring_expect = RING_IDLE;
    end
    ring_position++;
  endfunction

  always @(negedge ring_clk) begin
    ring_slot_t slot;
    ring_cycle++;
    check_ring_output();
    if (ring_queue.size() > 0) slot = ring_queue.pop_front();
    else slot = '{reset_n: ring_rst_n, valid: 1'b0, data: draw_ring()};
    if (ring_rst_n === 1'b1 && !slot.reset_n) ring_reset_sample = sample_now;
    ring_rst_n = slot.reset_n;
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
    predict_ring(slot);
  end

  task automatic ring_push(input logic valid, input logic [15:0] data);
    ring_queue.push_back('{reset_n: ring_tail_level, valid: valid, data: data});
  endtask

  task automatic ring_drain(input int extra = 0);
    while (ring_queue.size() > 0) @(negedge ring_clk);
    repeat (extra) @(negedge ring_clk);
  endtask

  // A run of words, then one idle cycle; returns once the packet has taken effect
  task automatic ring_run(input logic [15:0] words[$]);
    foreach (words[i]) ring_push(1'b1, words[i]);
    ring_push(1'b0, draw16());
    ring_drain();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, input int hops = 0,
                            input bit broadcast = 1'b0);
    ring_run('{header(OP_WRITE, address, hops, broadcast), data});
  endtask

  // Register reads. Every read goes through this one process to keep the compiled bench small,
  // because the simulator copies a task with timing into each of its callers.
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_CHECK = 2;
  localparam int ACCESS_POLL = 3;

  int access_op = 0;
  logic [7:0] access_address = '0;
  logic [15:0] access_expected = '0;
  logic [15:0] access_mask = '0;
  logic [15:0] access_value = '0;
  int access_tries = 1;
  string access_what = "";

  always begin : register_engine
    logic [15:0] value;
    int count;
    int replies_before;
    int waited;
    wait (access_op != 0);
    count = 0;
    value = 'x;
    do begin
      replies_before = reply_count;
      ring_push(1'b1, header(OP_READ, access_address));
      ring_push(1'b1, draw16());
      ring_push(1'b0, draw16());
      ring_drain();
      waited = 0;
      while (reply_count == replies_before && waited < 8) begin
        @(negedge ring_clk);
        waited++;
      end
      if (reply_count == replies_before) begin
        fail($sformatf("%s: no reply to a read of register %h", access_what, access_address));
        value = 'x;
        count = access_tries;
      end else begin
        value = last_reply;
        count++;
      end
    end while (access_op == ACCESS_POLL && (value & access_mask) !== access_expected && count < access_tries);
    if (access_op != ACCESS_READ && (value & access_mask) !== (access_expected & access_mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h%s", access_what, access_address, value,
                     access_expected, access_mask, (access_op == ACCESS_POLL) ? $sformatf(" after %0d reads", count) : ""));
    access_value = value;
    access_op = 0;
  end

  task automatic register_access(input int op, input logic [7:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask, input int tries, input string what,
                                 output logic [15:0] value);
    access_address = address;
    access_expected = expected;
    access_mask = mask;
    access_tries = tries;
    access_what = what;
    access_op = op;
    wait (access_op == 0);
    value = access_value;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    register_access(ACCESS_READ, address, '0, '0, 1, "read", value);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                input string what);
    logic [15:0] value;
    register_access(ACCESS_CHECK, address, expected, mask, 1, what, value);
  endtask

  task automatic read_status(output logic [15:0] status);
    register_access(ACCESS_READ, ADDR_STATUS, '0, '0, 1, "read", status);
  endtask

  task automatic check_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    register_access(ACCESS_CHECK, ADDR_STATUS, expected, mask, 1, what, value);
  endtask

  task automatic poll_status(input logic [15:0] mask, input logic [15:0] value, input int tries, input string what,
                             output logic [15:0] status);
    register_access(ACCESS_POLL, ADDR_STATUS, value, mask, tries, what, status);
  endtask

  // Ring reset for some cycles, then the two cycles in which the slice is still in reset and
  // the cycle in which it must see ring_in_valid low before it takes a packet
  task automatic ring_reset(input int cycles);
    ring_tail_level = 1'b0;
    repeat (cycles) ring_push(1'b0, draw16());
    ring_tail_level = 1'b1;
    repeat (3) ring_push(1'b0, draw16());
  endtask

  // Registers
  task automatic write_tap(input int page, input int band, input int index, input logic [19:0] value,
                           input int hops = 0, input bit broadcast = 1'b0);
    logic [15:0] noise;
    noise = draw16();
    ring_run('{header(OP_TAP, {2'(page), 4'(band), 2'b00}, hops, broadcast),
               {3'(index), noise[2:0], value[9:0]},
               {noise[15:10], value[19:10]}});
  endtask

  task automatic write_delay(input int page, input int delay, input int hops = 0, input bit broadcast = 1'b0);
    logic [15:0] noise;
    noise = draw16();
    ring_write(ADDR_DELAY + 8'(page), {noise[15:7], 7'(delay)}, hops, broadcast);
  endtask

  task automatic send_swap(input int page, input bit query = 1'b0, input bit broadcast = 1'b0);
    logic [15:0] noise;
    noise = draw16();
    ring_run('{header(OP_SWAP, {query, noise[4:0], 2'(page)}, 0, broadcast)});
  endtask

  task automatic clear_sticky(input logic [15:0] bits);
    ring_write(ADDR_CLEAR, bits);
  endtask

  task automatic wait_answer(input string what, output logic [15:0] status);
    poll_status(ST_REQUEST, 16'h0, 40, what, status);
  endtask

  // A query and its answer; the ring side then shows the core's state
  task automatic query_core(input string what, output logic [15:0] status);
    send_swap(int'(draw() % 4), 1'b1);
    wait_answer(what, status);
  endtask

  // Start-up with both resets. The core is held in reset after the ring leaves it, so the
  // ring side's own query stays outstanding and its state can be read without a race.
  task automatic bring_up();
    logic [15:0] status;
    ring_tail_level = 1'b0;
    repeat (3) @(negedge ring_clk);
    core_check = 1'b1;
    ring_check = 1'b1;

    ring_tail_level = 1'b1;
    ring_push(1'b0, draw16());
    ring_push(1'b0, draw16());
    ring_push(1'b1, header(OP_READ, ADDR_STATUS));
    ring_push(1'b1, draw16());
    ring_push(1'b0, draw16());
    ring_drain(2);
    if (reply_count != 0) fail("a read in the first cycle after the ring reset was answered");

    check_status(16'h0F90, 16'hFFFF, "ring side right after its reset");
    check_register(ADDR_DELAY, 16'h0000, 16'hFF80, "DELAY 0 after the ring reset");
    send_swap(1);
    check_status(16'h2F90, 16'hFFFF, "swap while recovering");
    clear_sticky(ST_REFUSED);
    send_swap(0, 1'b1);
    check_status(16'h2F90, 16'hFFFF, "query while the own query is outstanding");
    clear_sticky(ST_REFUSED);
    write_delay(2, 17);
    check_status(16'h2F90, 16'hFFFF, "delay write while recovering");
    check_register(ADDR_DELAY + 8'd2, 16'h0000, 16'hFF80, "DELAY 2 after a write while recovering");
    clear_sticky(ST_REFUSED);
    write_tap(3, 4, 1, 20'h0_0100);
    check_status(16'h2F90, 16'hFFFF, "tap write while recovering");

    reset_left = 1;
    wait_answer("answer to the own query after the core reset", status);
    if (status !== 16'hA000) fail($sformatf("STATUS %h after the answer, expected a000", status));
    clear_sticky(ST_STICKY);
    check_status(16'h0000, 16'hFFFF, "STATUS after CLEAR");
    check_register(ADDR_CONFIG, 16'(OWN_TAPS), 16'hFFFF, "CONFIG");
  endtask

  // After a core reset the answer to a query shows no active page and the core reset bit
  task automatic expect_no_page(input string what);
    logic [15:0] status;
    query_core(what, status);
    if ((status & ~ST_PENDING_PAGE) !== ST_CORE_RESET)
      fail($sformatf("%s: STATUS %h after the query, expected no active page and core_reset", what, status));
    clear_sticky(ST_CORE_RESET);
  endtask

  // Core reset, then a query, so that the ring side sees no active page and unlocks all pages
  task automatic restart_core(input string what);
    core_reset(3 + int'(draw() % 8));
    expect_no_page(what);
  endtask

  // Taps of a band go out in a random order, so that a write that also lands
  // in another field of the same SRAM word is not hidden by a later write.
  task automatic load_page(input int page);
    int taps[$];
    int other;
    int swapped;
    for (int tap = 0; tap < OWN_TAPS; tap++) taps.push_back(tap);
    taps.push_back(6);
    taps.push_back(7);
    for (int band = 0; band < 16; band++) begin
      for (int k = taps.size() - 1; k > 0; k--) begin
        other = int'(draw() % 32'(k + 1));
        swapped = taps[k];
        taps[k] = taps[other];
        taps[other] = swapped;
      end
      foreach (taps[k]) write_tap(page, band, taps[k], case_taps[page * 128 + band * 8 + taps[k]][19:0]);
    end
  endtask

  // Swap procedure, with the swap packet and then STATUS until armed
  logic [15:0] expected_sticky = '0;
  int active_page = -1;
  int swaps_armed = 0;

  task automatic arm_swap(input int page, input bit broadcast = 1'b0);
    logic [15:0] status;
    logic [3:0] locked;
    send_swap(page, 1'b0, broadcast);
    locked = 4'(1 << page);
    if (active_page >= 0) locked |= 4'(1 << active_page);
    read_status(status);
    if ((status & (ST_REQUEST | ST_PENDING_PAGE | ST_LOCKED | ST_REFUSED)) !== (ST_REQUEST | 16'(page << 5) | {4'h0, locked, 8'h0}))
      fail($sformatf("swap to page %0d: STATUS %h, expected request, pending page and locked %b", page, status, locked));
    poll_status(ST_ARMED, ST_ARMED, 20, $sformatf("swap to page %0d: armed", page), status);
    swaps_armed++;
  endtask

  task automatic wait_swapped(input int page);
    logic [15:0] status;
    poll_status(ST_REQUEST | ST_ACTIVE_VALID | ST_ACTIVE_PAGE, ST_ACTIVE_VALID | 16'(page), 40,
                $sformatf("swap to page %0d: answer", page), status);
    if ((status & ~ST_PENDING_PAGE) !== (status_of(page, 1'b1, 4'(1 << page)) | expected_sticky))
      fail($sformatf("swap to page %0d done: STATUS %h, expected %h", page, status,
                     status_of(page, 1'b1, 4'(1 << page)) | expected_sticky));
    active_page = page;
    if (expected_sticky != 0) begin
      clear_sticky(expected_sticky);
      expected_sticky = '0;
    end
  endtask

  // A model case: load its pages, run its swaps on their blocks and compare every output
  int hook_page = 0;
  int hook_block = 0;
  int hook_index = 0;

  task automatic run_case_steps(input string name, input bit all_pages, input bit fresh);
    int page;
    int block;
    bit used [4];
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    if (!fresh) restart_core({name, ": restart"});
    active_page = -1;

    foreach (used[p]) used[p] = all_pages;
    for (int i = 0; i < case_swap_count; i++) used[case_swaps[i][1:0]] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (used[p]) begin
        load_page(p);
        write_delay(p, int'(case_delays[p][6:0]));
      end
    end
    check_status(16'h0000, 16'hFF9F, {name, ": pages loaded"});

    outputs_compared = 0;
    if (case_swap_count == 0 || case_swaps[0][31:2] != 0) start_stream(OUT_CASE);
    for (int i = 0; i < case_swap_count; i++) begin
      page = int'(case_swaps[i][1:0]);
      block = int'(case_swaps[i][31:2]);
      hook_index = i;
      hook_page = page;
      hook_block = block;
      for (int point = PRE_SWAP; point <= SWAPPED; point++) begin
        case_hook(point);
        case (point)
          PRE_SWAP: arm_swap(page, test_name == "ring_protocol" && i > 0);
          ARMED: begin
            if (!stream_on) begin
              if (block != 0) fail($sformatf("%s: swap %0d at block %0d before the stream", name, i, block));
              start_stream(OUT_CASE);
            end else begin
              strobe_and_wait(16 * block, $sformatf("%s swap %0d", name, i));
            end
          end
          COMMITTED: wait_swapped(page);
          default: ;
        endcase
      end
    end
    wait_sample(case_samples - 1);
    wait_core(LATENCY + 2);
    if (outputs_compared < case_samples - FIRST_COMPARED)
      fail($sformatf("%s: only %0d outputs compared", name, outputs_compared));
    $display("case %s: %0d outputs compared with the model", name, outputs_compared);
    output_mode = OUT_UNKNOWN;
  endtask

  // One process runs every case, so that the steps above are compiled once
  string case_request = "";
  bit case_request_all = 1'b0;
  bit case_request_fresh = 1'b0;
  bit case_busy = 1'b0;

  always begin : case_engine
    wait (case_busy);
    run_case_steps(case_request, case_request_all, case_request_fresh);
    case_busy = 1'b0;
  end

  task automatic run_case(input string name, input bit all_pages, input bit fresh);
    case_request = name;
    case_request_all = all_pages;
    case_request_fresh = fresh;
    case_busy = 1'b1;
    wait (!case_busy);
  endtask

  // Figures of the workload
  task automatic report_throughput();
    int first;
    int last;
    int valid;
    first = VALID_RISE;
    last = 1 + case_samples - 1 + LATENCY;
    valid = 0;
    for (int k = first; k <= last; k++) if (out_log[k][28] === 1'b1) valid++;
    $display("FIGURE output_samples_per_cycle %0.6f", real'(valid) / real'(last - first + 1));
    if (valid != last - first + 1) fail($sformatf("%0d output samples in %0d cycles", valid, last - first + 1));
  endtask

  // The delay from x[j] to y[j] at the pins is found by matching the recorded outputs against
  // the model at every lag, without the lag that the scoreboard assumes.
  task automatic report_stages();
    int found;
    int stages;
    int window;
    bit match;
    found = -1;
    window = (case_samples - FIRST_COMPARED < 512) ? case_samples - FIRST_COMPARED : 512;
    for (int lag = 32; lag <= 100; lag++) begin
      match = 1'b1;
      for (int j = FIRST_COMPARED; j < FIRST_COMPARED + window && match; j++)
        if (out_log[1 + j + lag][27:0] !== case_expect[j][27:0]) match = 1'b0;
      if (match) begin
        if (found >= 0) fail($sformatf("outputs match the model at lags %0d and %0d", found, lag));
        found = lag;
      end
    end
    stages = (found < 0) ? -1 : found - COLLECTION;
    $display("FIGURE pipeline_stages %0d", stages);
    if (stages != STAGES) fail($sformatf("pipeline stages %0d, specified %0d", stages, STAGES));
  endtask

  function automatic int magnitude(input logic [27:0] value);
    int i_part;
    int q_part;
    i_part = int'($signed(value[13:0]));
    q_part = int'($signed(value[27:14]));
    return ((i_part < 0) ? -i_part : i_part) + ((q_part < 0) ? -q_part : q_part);
  endfunction

  // The impulse response peaks B + 16 D + P cycles after the impulse, pin to pin
  task automatic check_peak(input int delay);
    int peak;
    int peak_size;
    int size;
    int model_peak;
    int model_size;
    if (case_impulse < 0) begin
      fail($sformatf("%s: no impulse index", case_name));
      return;
    end
    peak = -1;
    peak_size = -1;
    model_peak = -1;
    model_size = -1;
    for (int j = FIRST_COMPARED; j < case_samples; j++) begin
      size = magnitude(out_log[1 + j + LATENCY][27:0]);
      if (size > peak_size) begin
        peak_size = size;
        peak = j;
      end
      size = magnitude(case_expect[j][27:0]);
      if (size > model_size) begin
        model_size = size;
        model_peak = j;
      end
    end
    $display("%s: impulse x[%0d], output peak y[%0d], %0d cycles pin to pin at D = %0d",
             case_name, case_impulse, peak, peak + LATENCY - case_impulse, delay);
    if (peak + LATENCY - case_impulse != BANK_DELAY + 16 * delay + STAGES)
      fail($sformatf("%s: response peak %0d cycles after the impulse, specified %0d", case_name,
                     peak + LATENCY - case_impulse, BANK_DELAY + 16 * delay + STAGES));
    if (model_peak + LATENCY - case_impulse != BANK_DELAY + 16 * delay + STAGES)
      fail($sformatf("%s: the model's response peaks %0d cycles after the impulse", case_name,
                     model_peak + LATENCY - case_impulse));
  endtask

  // Run-specific checks at fixed points of a case
  task automatic case_hook(input int point);
    case (test_name)
      "swap": swap_hook(point);
      "ring_protocol": refusal_hook(point);
      "ring_reset": ring_reset_hook(point);
      default: ;
    endcase
  endtask

  // Strobes that must change nothing, without an armed swap, off the grid and during the fill
  task automatic swap_hook(input int point);
    int block;
    if (hook_index == 0) return;
    case (point)
      PRE_SWAP: begin
        check_status(16'h0, ST_ARMED | ST_REQUEST, "before an idle strobe");
        strobe_and_wait(next_grid_sample(2), "strobe without an armed swap");
      end
      ARMED: begin
        block = sample_now / 16 + 1;
        if (block + 2 < hook_block) begin
          strobe_and_wait(16 * block + 7, "strobe off the grid");
          check_status(ST_ARMED | ST_REQUEST, ST_ARMED | ST_REQUEST, "armed after a strobe off the grid");
          expected_sticky |= ST_STROBE_ERROR;
        end
      end
      COMMITTED: strobe_and_wait(16 * (hook_block + 1), "strobe during the fill");
      default: ;
    endcase
  endtask

  // Refusals while the first swap is pending and once the last one is active
  task automatic refusal_hook(input int point);
    int free_page;
    int spare;
    logic [15:0] value;
    free_page = -1;
    for (int p = 3; p >= 0; p--) if (p != hook_page && p != active_page) free_page = p;
    case (point)
      ARMED: begin
        if (hook_index != 0) return;
        send_swap(free_page);
        check_status(ST_REFUSED | ST_ARMED | ST_REQUEST, ST_REFUSED | ST_ARMED | ST_REQUEST, "swap while request is high");
        clear_sticky(ST_REFUSED);
        send_swap(free_page, 1'b1);
        check_status(ST_REFUSED | ST_ARMED | ST_REQUEST, ST_REFUSED | ST_ARMED | ST_REQUEST, "query while request is high");
        clear_sticky(ST_REFUSED);
        write_tap(hook_page, 15, 0, 20'h3_FC01);
        check_status(ST_REFUSED, ST_REFUSED, "tap write to the pending page");
        clear_sticky(ST_REFUSED);
        write_delay(hook_page, int'(case_delays[hook_page][6:0]) ^ 7'h55);
        check_status(ST_REFUSED, ST_REFUSED, "delay write to the pending page");
        check_register(ADDR_DELAY + 8'(hook_page), DELAY_VALID | 16'(case_delays[hook_page][6:0]), 16'hFFFF,
                       "DELAY of the pending page");
        clear_sticky(ST_REFUSED);
        write_tap(free_page, 9, 6, case_taps[free_page * 128 + 9 * 8 + 6][19:0]);
        write_delay(free_page, int'(case_delays[free_page][6:0]));
        check_status(ST_ARMED | ST_REQUEST | 16'(hook_page << 5), ST_STICKY | ST_ARMED | ST_REQUEST | ST_PENDING_PAGE,
                     "writes to a free page during a swap");
      end
      SWAPPED: begin
        // after the last swap, where these reads cannot delay a swap
        if (hook_index != case_swap_count - 1) return;
        write_tap(active_page, 15, 0, 20'h1_5A5A);
        check_status(ST_REFUSED, ST_REFUSED, "tap write to the active page");
        clear_sticky(ST_REFUSED);
        write_delay(active_page, int'(case_delays[active_page][6:0]) ^ 7'h2A);
        check_status(ST_REFUSED, ST_REFUSED, "delay write to the active page");
        check_register(ADDR_DELAY + 8'(active_page), DELAY_VALID | 16'(case_delays[active_page][6:0]), 16'hFFFF,
                       "DELAY of the active page");
        clear_sticky(ST_REFUSED);
        send_swap(active_page);
        check_status(ST_REFUSED, ST_REFUSED | ST_REQUEST, "swap naming the active page");
        clear_sticky(ST_REFUSED);
        spare = -1;
        for (int p = 0; p < 4; p++) begin
          read_register(ADDR_DELAY + 8'(p), value);
          if (!value[15]) spare = p;
        end
        if (spare >= 0) begin
          send_swap(spare);
          check_status(ST_REFUSED, ST_REFUSED | ST_REQUEST | ST_ARMED, "swap to a page without a valid delay");
          clear_sticky(ST_REFUSED);
        end
        check_status(status_of(active_page, 1'b1, 4'(1 << active_page)), ~ST_PENDING_PAGE, "after the refusals");
      end
      default: ;
    endcase
  endtask

  // Ring resets alone during a case, between swaps, in each block of a shadow fill and in the
  // middle of a packet, and a delay lost by the reset before a swap
  int fill_resets = 0;
  bit delay_refusal_done = 1'b0;

  task automatic recover_ring(input int page, input string what);
    logic [15:0] status;
    poll_status(ST_REQUEST | ST_RECOVERING, 16'h0, 40, what, status);
    if ((status & ~ST_PENDING_PAGE) !== (status_of(page, 1'b1, 4'(1 << page)) | expected_sticky))
      fail($sformatf("%s: STATUS %h, expected %h", what, status, status_of(page, 1'b1, 4'(1 << page)) | expected_sticky));
    for (int p = 0; p < 4; p++)
      check_register(ADDR_DELAY + 8'(p), 16'h0000, 16'hFF80, $sformatf("%s: DELAY %0d", what, p));
    if (expected_sticky != 0) begin
      clear_sticky(expected_sticky);
      expected_sticky = '0;
    end
  endtask

  task automatic ring_reset_hook(input int point);
    logic [15:0] value;
    int fill_block;
    int next_page;
    int forwarded_before;
    forwarded_before = forwarded_words;
    case (point)
      PRE_SWAP: begin
        if (hook_index == 0) return;
        read_register(ADDR_DELAY + 8'(hook_page), value);
        if (value[15]) return;
        if (!delay_refusal_done) begin
          send_swap(hook_page);
          check_status(ST_REFUSED, ST_REFUSED | ST_REQUEST | ST_ARMED, "swap to a page whose delay was lost");
          wait_core(40);
          check_status(16'h0, ST_REQUEST | ST_ARMED, "armed after a refused swap");
          clear_sticky(ST_REFUSED);
          delay_refusal_done = 1'b1;
        end
        write_delay(hook_page, int'(case_delays[hook_page][6:0]));
      end
      COMMITTED: begin
        if (hook_index == 0 || fill_resets >= OWN_TAPS - 1) return;
        // the delay line fills the shadow history of block n from stream cycle 16n + 26 on
        fill_block = hook_block + fill_resets;
        wait_sample(16 * fill_block + 26);
        ring_reset(2);
        ring_drain();
        if (ring_reset_sample < 16 * fill_block + 26 || ring_reset_sample >= 16 * fill_block + 42)
          fail($sformatf("ring reset for fill block %0d came at x[%0d]", fill_resets, ring_reset_sample));
        recover_ring(hook_page, $sformatf("ring reset in fill block %0d", fill_resets));
        fill_resets++;
      end
      SWAPPED: begin
        next_page = (hook_index + 1 < case_swap_count) ? int'(case_swaps[hook_index + 1][1:0]) : -1;
        if (hook_index == 0) begin
          // ring reset alone between packets, and a swap in the first cycles after it
          ring_reset(3);
          ring_push(1'b1, header(OP_SWAP, {6'h0, 2'(next_page < 0 ? (hook_page + 1) % 4 : next_page)}));
          ring_push(1'b0, draw16());
          ring_drain();
          expected_sticky = ST_REFUSED;
          recover_ring(hook_page, "ring reset with a swap in its first cycles");
        end else if (hook_index == 1 && next_page >= 0) begin
          // a tap write to the next page whose last word meets a ring reset
          ring_push(1'b1, header(OP_TAP, {2'(next_page), 4'd7, 2'b00}));
          ring_push(1'b1, {3'd0, 3'd0, 10'h155});
          ring_tail_level = 1'b0;
          ring_push(1'b1, 16'h03AA);
          ring_reset(2);
          ring_drain();
          recover_ring(hook_page, "ring reset in the middle of a tap write");
        end else if (hook_index == 2) begin
          // a packet for the next slice cut after its second word: the forwarded run ends short
          ring_push(1'b1, header(OP_TAP, 8'h24, 1));
          ring_push(1'b1, 16'hE3FF);
          ring_tail_level = 1'b0;
          ring_push(1'b0, draw16());
          ring_push(1'b1, header(OP_READ, ADDR_STATUS));
          // the rest of a run that goes on past the release is neither taken nor forwarded
          ring_tail_level = 1'b1;
          ring_push(1'b1, draw16());
          ring_push(1'b1, header(OP_READ, ADDR_CONFIG));
          ring_push(1'b1, draw16());
          ring_push(1'b1, header(OP_WRITE, ADDR_CLEAR, 3));
          ring_push(1'b1, draw16());
          ring_push(1'b0, draw16());
          ring_drain();
          if (forwarded_before + 2 != forwarded_words) fail("the cut packet was not forwarded as a short run");
          recover_ring(hook_page, "ring reset ending in the middle of a run");
        end
      end
      default: ;
    endcase
  endtask

  // Runs

  task automatic test_workload();
    run_case("workload", 1'b1, 1'b1);
    report_throughput();
    report_stages();
  endtask

  task automatic test_latency();
    run_case("latency_d0", 1'b0, 1'b1);
    check_peak(int'(case_delays[case_swaps[0][1:0]][6:0]));
    run_case("latency_d127", 1'b0, 1'b0);
    check_peak(int'(case_delays[case_swaps[0][1:0]][6:0]));
  endtask

  task automatic test_swap();
    run_case("swap_0_to_127", 1'b0, 1'b1);
  endtask

  task automatic test_bands();
    run_case("band0", 1'b0, 1'b1);
    run_case("band15", 1'b0, 1'b0);
  endtask

  task automatic test_saturation();
    run_case("saturation", 1'b0, 1'b1);
  endtask

  // Core reset alone in each phase of the handshake. Afterwards the core has no active page, so
  // the output stays zero, and a request that was high across the reset is never applied.
  task automatic test_core_reset();
    logic [15:0] status;
    int page;
    int block;
    int acknowledge_rise;
    run_case("band0", 1'b0, 1'b1);
    page = (active_page + 1) % 4;

    // idle, and a strobe in the first cycle after the reset ends
    core_reset(5, 2);
    output_mode = OUT_ZERO;
    wait_core(3);
    if (!stream_on || stream_start != core_release + 2) fail("strobe in the first cycle after the core reset not taken");
    check_status(status_of(active_page, 1'b1, 4'(1 << active_page)), ~ST_PENDING_PAGE,
                 "ring view before the answer after a core reset");
    expect_no_page("core reset while idle");
    active_page = -1;
    write_delay(page, int'(case_delays[page][6:0]));

    // armed, with a reset long enough to read STATUS during it and an ignored strobe in its
    // last cycle
    arm_swap(page);
    reset_strobe_offset = 1;
    reset_request = 150;
    while (!core_in_reset) @(negedge clk);
    repeat (3) @(negedge ring_clk);
    check_status(ST_REQUEST | 16'(page << 5), ST_REQUEST | ST_ARMED | ST_PENDING_PAGE | ST_ACTIVE_VALID,
                 "during a core reset while armed");
    if (!core_in_reset) fail("core reset too short to read STATUS during it");
    while (core_in_reset) @(negedge clk);
    wait_answer("request across a core reset while armed", status);
    if ((status & ~ST_PENDING_PAGE) !== ST_CORE_RESET) fail($sformatf("core reset while armed: answer %h", status));
    expect_no_page("core reset while armed");
    // off the grid of the ignored strobe, so that taking it would show at out_valid
    while ((core_cycle - core_release - 1) % 16 != 7) @(negedge clk);
    start_stream(OUT_ZERO);
    strobe_and_wait(next_grid_sample(2), "strobe after a request lost in a core reset");

    // committed, during the fill
    arm_swap(page);
    block = sample_now / 16 + 2;
    strobe_and_wait(16 * block, "strobe before a core reset in the fill");
    wait_sample(16 * (block + 1) + 3);
    core_reset(4, 2);
    wait_answer("request across a core reset in the fill", status);
    if ((status & ~ST_PENDING_PAGE) !== ST_CORE_RESET) fail($sformatf("core reset in the fill: answer %h", status));
    expect_no_page("core reset in the fill");

    // while acknowledge is high. It rises in stream cycle 16N + 32 of the switch block N, which
    // the falling edges here see two cycles later. The reset follows the next ring_clk edge, so
    // the ring side's synchronizer has already taken acknowledge while the request is still high.
    // The reset lasts 40 cycles, over the three ring_clk cycles that the integration notes ask
    // for, so the ring side takes the answer of the completed swap while the core is in reset,
    // and the query after it shows the reset.
    arm_swap(page);
    block = sample_now / 16 + 2;
    strobe_and_wait(16 * block, "strobe before a core reset in the answer");
    acknowledge_rise = stream_start + 16 * (block + OWN_TAPS - 1) + 32 + 2;
    while (core_cycle < acknowledge_rise) @(negedge clk);
    @(posedge ring_clk);
    core_reset(40, 2);
    wait_answer("request across a core reset in the answer", status);
    if ((status & (ST_ACTIVE_VALID | ST_ACTIVE_PAGE | ST_CORE_RESET)) !== (ST_ACTIVE_VALID | 16'(page)))
      fail($sformatf("core reset in the answer: answer %h, expected the completed swap to page %0d", status, page));
    expect_no_page("core reset in the answer");
    wait_core(VALID_RISE + 40);

    // core reset in mid-traffic, then a full case again
    run_case("band15", 1'b0, 1'b0);
  endtask

  // Ring protocol, first with no active page (the taps must read as zero), then around the
  // swaps of a case
  task automatic test_ring_protocol();
    logic [15:0] status;
    logic [15:0] value;
    logic [19:0] tap;
    start_stream(OUT_ZERO);

    // registers
    check_register(8'h03, 16'h0, 16'hFFFF, "unused address 03");
    check_register(8'h08, 16'h0, 16'hFFFF, "unused address 08");
    check_register(8'hFF, 16'h0, 16'hFFFF, "unused address ff");
    ring_write(8'h03, 16'hFFFF);
    check_register(8'h03, 16'h0, 16'hFFFF, "unused address 03 after a write");
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_write(ADDR_CONFIG, 16'hFFFF);
    check_status(16'h0, 16'hFFFF, "STATUS after writes to read-only registers");
    check_register(ADDR_CONFIG, 16'(OWN_TAPS), 16'hFFFF, "CONFIG after a write");

    // page 0 written while no page is active, which the core must never read
    for (int band = 0; band < 16; band++) begin
      for (int index = 0; index < 8; index++) begin
        if (index < OWN_TAPS || index >= 6) begin
          tap = draw()[19:0];
          if (index == 0) tap = {10'd0, 10'd256};
          write_tap(0, band, index, tap);
        end
      end
    end
    write_delay(0, 5);
    check_register(ADDR_DELAY, DELAY_VALID | 16'd5, 16'hFFFF, "DELAY 0 written with no active page");
    check_status(16'h0, 16'hFFFF, "page 0 written with no active page");
    wait_core(200);

    // packets for later slices go on with their hop count less one
    for (int hops = 1; hops < 16; hops++) begin
      ring_write(ADDR_DELAY, 16'(hops + 40), hops);
      ring_run('{header(OP_READ, ADDR_CONFIG, hops), draw16()});
      ring_run('{header(OP_SWAP, 8'h01, hops)});
      ring_run('{header(OP_TAP, 8'h04, hops), 16'h0155, 16'h02AA});
    end
    check_register(ADDR_DELAY, DELAY_VALID | 16'd5, 16'hFFFF, "DELAY 0 after packets for other slices");
    check_status(16'h0, 16'hFFFF, "after packets for other slices");

    // broadcasts are taken and forwarded unchanged, but a broadcast read is taken by none
    write_delay(1, 99, 6, 1'b1);
    check_register(ADDR_DELAY + 8'd1, DELAY_VALID | 16'd99, 16'hFFFF, "DELAY 1 written by broadcast");
    write_delay(1, 98, 0, 1'b1);
    check_register(ADDR_DELAY + 8'd1, DELAY_VALID | 16'd98, 16'hFFFF, "DELAY 1 written by broadcast, hop count 0");
    ring_run('{header(OP_READ, ADDR_CONFIG, 0, 1'b1), 16'h1234});
    ring_run('{header(OP_READ, ADDR_DELAY, 9, 1'b1), 16'h4321});
    write_tap(1, 2, 7, 20'h0_0001, 3, 1'b1);
    check_status(16'h0, 16'hFFFF, "after broadcasts");

    // replies pass unchanged and are never decoded or length-checked
    ring_run('{header(OP_WRITE, ADDR_DELAY, 0, 1'b0, 1'b1), 16'h0011});
    ring_run('{header(OP_READ, ADDR_STATUS, 0, 1'b0, 1'b1), 16'hBEEF});
    ring_run('{header(OP_WRITE, ADDR_DELAY, 4, 1'b0, 1'b1), 16'h0012, 16'h0013, 16'h0014});
    ring_run('{header(OP_SWAP, 8'h01, 0, 1'b0, 1'b1)});
    ring_run('{header(OP_SWAP, 8'h02, 0, 1'b1, 1'b1), 16'h0000});
    check_register(ADDR_DELAY, DELAY_VALID | 16'd5, 16'hFFFF, "DELAY 0 after a reply-flagged write");
    check_status(16'h0, 16'hFFFF, "after replies");

    // runs of the wrong length are discarded with the framing error bit
    ring_run('{header(OP_WRITE, ADDR_DELAY)});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "one-word write");
    clear_sticky(ST_FRAMING_ERROR);
    ring_run('{header(OP_WRITE, ADDR_DELAY), 16'd33, 16'd34});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "three-word write");
    clear_sticky(ST_FRAMING_ERROR);
    ring_run('{header(OP_WRITE, ADDR_DELAY), 16'd35, header(OP_WRITE, ADDR_DELAY + 8'd1), 16'd36});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "two writes without an idle cycle");
    check_register(ADDR_DELAY, DELAY_VALID | 16'd5, 16'hFFFF, "DELAY 0 after discarded runs");
    check_register(ADDR_DELAY + 8'd1, DELAY_VALID | 16'd98, 16'hFFFF, "DELAY 1 after discarded runs");
    clear_sticky(ST_FRAMING_ERROR);
    ring_run('{header(OP_TAP, 8'h08, 2), 16'h0001});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "short tap write for another slice");
    clear_sticky(ST_FRAMING_ERROR);
    ring_run('{header(OP_WRITE, ADDR_DELAY, 1), 16'd37, header(OP_WRITE, ADDR_DELAY, 1), 16'd38});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "two packets for another slice without an idle cycle");
    ring_run('{header(OP_SWAP, 8'h00), draw16()});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "two-word swap");
    ring_run('{header(OP_READ, ADDR_CONFIG), draw16(), draw16()});
    check_status(ST_FRAMING_ERROR, 16'hFFFF, "three-word read");

    // CLEAR acts on the written bit positions only
    write_tap(0, 3, 5, 20'h0_0100);
    check_status(ST_FRAMING_ERROR | ST_REFUSED, 16'hFFFF, "tap index 5");
    clear_sticky(ST_FRAMING_ERROR | 16'h0FFF);
    check_status(ST_REFUSED, 16'hFFFF, "CLEAR of the framing error bit");
    clear_sticky(ST_REFUSED);

    // own tap index 4 exists only with five own taps
    write_tap(2, 3, 4, 20'h0_0100);
    check_status((OWN_TAPS > 4) ? 16'h0 : ST_REFUSED, 16'hFFFF, "own tap index 4");
    clear_sticky(ST_STICKY);
    check_status(16'h0, 16'hFFFF, "after CLEAR");

    // a swap to a page without a valid delay is refused
    send_swap(2);
    check_status(ST_REFUSED, 16'hFFFF, "swap to a page without a valid delay");
    clear_sticky(ST_REFUSED);

    // a ring reset while armed cancels the swap: a later strobe applies nothing
    arm_swap(0);
    ring_reset(2);
    ring_drain();
    poll_status(ST_REQUEST | ST_RECOVERING, 16'h0, 40, "ring reset while armed", status);
    if ((status & ~ST_PENDING_PAGE) !== 16'h0) fail($sformatf("ring reset while armed: STATUS %h", status));
    check_register(ADDR_DELAY, 16'h0000, 16'hFF80, "DELAY 0 after a ring reset");
    strobe_and_wait(next_grid_sample(2), "strobe after a cancelled swap");
    wait_core(300);

    // a packet for this slice cut by a ring reset after its first word
    ring_push(1'b1, header(OP_WRITE, ADDR_DELAY + 8'd3));
    ring_reset(2);
    ring_drain();
    poll_status(ST_REQUEST | ST_RECOVERING, 16'h0, 40, "ring reset in the middle of a write", status);
    check_register(ADDR_DELAY + 8'd3, 16'h0000, 16'hFF80, "DELAY 3 after a cut write");
    check_status(16'h0, 16'hFFFF, "after a cut write");

    // around the swaps of a case
    run_case("band15", 1'b0, 1'b0);
  endtask

  task automatic test_ring_reset();
    run_case("workload", 1'b0, 1'b1);
    if (fill_resets < OWN_TAPS - 1) fail($sformatf("ring resets in %0d fill blocks only", fill_resets));
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      core_random = next_random(32'h1234_5679 ^ seed);
      ring_random = next_random(32'h0BAD_F00D ^ (seed << 8));
      main_random = next_random(32'h7777_0001 ^ (seed << 16));
    end
    foreach (out_log[i]) out_log[i] = '0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "swap": test_swap();
      "bands": test_bands();
      "saturation": test_saturation();
      "core_reset": test_core_reset();
      "ring_protocol": test_ring_protocol();
      "ring_reset": test_ring_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (forwarded_words == 0 && test_name == "ring_protocol") fail("no word was forwarded");
    finish_run();
  end

endmodule
