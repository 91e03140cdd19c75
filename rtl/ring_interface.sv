// Ring side of the slice. Every word is decoded as part of a run and
// forwarded through the output register one cycle after it arrives, changed,
// unchanged or dropped. A run is checked against its opcode length
// when ring_in_valid falls, and only then does a write, tap write or swap take
// effect. Swaps and queries go to the core over a four-phase handshake, and
// the page lock is kept here from the answers the core sends back.
module ring_interface #(
  parameter int OWN_TAPS = 5
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        query,
  output logic [1:0]  next_page,
  output logic [6:0]  next_delay,
  input  logic        acknowledge,
  input  logic        armed,
  input  logic [4:0]  answer,
  output logic [2:0]  tap_write_enable,
  output logic [5:0]  tap_write_address,
  output logic [63:0] tap_write_data,
  output logic [63:0] tap_write_mask
);

  localparam logic [1:0] OPCODE_WRITE = 2'd0;
  localparam logic [1:0] OPCODE_READ = 2'd1;
  localparam logic [1:0] OPCODE_TAP = 2'd2;
  localparam logic [1:0] OPCODE_SWAP = 2'd3;

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h01;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
  localparam logic [5:0] ADDRESS_DELAY = 6'b000001;

  localparam logic [2:0] TAP_LOWER = 3'd6;
  localparam logic [2:0] TAP_UPPER = 3'd7;
  localparam logic FIFTH_TAP = OWN_TAPS == 5;

  // run tracking
  logic       wait_idle;
  logic       run_active;
  logic [1:0] word_count;
  logic       header_word;
  logic       body_word;
  logic       run_end;
  logic [1:0] expected_count;
  logic       length_ok;

  // header decode
  logic       header_reply;
  logic       header_broadcast;
  logic [3:0] header_hops;
  logic       header_here;
  logic       header_read;
  logic       header_take;
  logic       header_consume;
  logic       header_send;
  logic [15:0] header_out;

  // run header registers
  logic       header_clock;
  logic       run_reply;
  logic       run_take;
  logic       run_consume;
  logic [1:0] run_opcode;
  logic [7:0] run_argument;

  // word staging
  logic       stage_first;
  logic       stage_second;
  logic       first_clock;
  logic       second_clock;
  logic [3:0] word_upper;
  logic [9:0] word_lower;
  logic [9:0] tap_q;

  // forwarding
  logic        reply_word;
  logic        send;
  logic [15:0] send_word;
  logic [15:0] read_value;

  // commit
  logic       commit;
  logic       framing_seen;
  logic       write_commit;
  logic       tap_commit;
  logic       swap_commit;
  logic       delay_address;
  logic [1:0] delay_page;
  logic       delay_store;
  logic       delay_refused;
  logic [3:0] clear_mask;
  logic [1:0] tap_page;
  logic [2:0] tap_index;
  logic       tap_index_ok;
  logic [2:0] word_select;
  logic [2:0] field_select;
  logic       tap_store;
  logic       tap_refused;
  logic       tap_port_clock;
  logic [2:0] tap_field;
  logic       swap_query;
  logic [1:0] swap_page;
  logic       swap_refused;
  logic       swap_accept;
  logic       refusal;

  // handshake and page view
  logic       acknowledge_seen;
  logic       armed_seen;
  logic       take_answer;
  logic       raise_request;
  logic       outstanding;
  logic       recovering;
  logic       handshake_clock;
  logic [1:0] active_page;
  logic       active_valid;
  logic [3:0] locked;

  // delay registers
  logic [6:0] delay_value [4];
  logic       delay_valid [4];

  // sticky status
  logic       framing_error;
  logic       refused;
  logic       strobe_error;
  logic       core_reset;
  logic [15:0] status;

  // crossings from the core
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell u_armed_sync (
    .clk(ring_clk),
    .d(armed),
    .q(armed_seen)
  );

  // run tracking
  assign header_word = ring_in_valid & ~run_active & ~wait_idle & ~ring_rst;
  assign body_word = ring_in_valid & run_active & ~ring_rst;
  assign run_end = ~ring_in_valid & run_active;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      wait_idle <= 1'b1;
      run_active <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        wait_idle <= 1'b0;
      end
      if (header_word) begin
        run_active <= 1'b1;
      end else if (!ring_in_valid) begin
        run_active <= 1'b0;
      end
    end
  end

  // words after the header, saturating at 3
  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      word_count <= 2'd0;
    end else if (body_word && word_count != 2'd3) begin
      word_count <= word_count + 2'd1;
    end
  end

  always_comb begin
    case (run_opcode)
      OPCODE_WRITE: expected_count = 2'd1;
      OPCODE_READ: expected_count = 2'd1;
      OPCODE_TAP: expected_count = 2'd2;
      default: expected_count = 2'd0;
    endcase
  end

  assign length_ok = word_count == expected_count;

  // header decode
  assign header_reply = ring_in_data[15];
  assign header_broadcast = ring_in_data[14];
  assign header_hops = ring_in_data[13:10];
  assign header_here = header_hops == 4'd0;
  assign header_read = ring_in_data[9:8] == OPCODE_READ;
  assign header_take = ~header_reply & (header_broadcast ? ~header_read : header_here);
  assign header_consume = ~header_reply & ~header_broadcast & header_here & ~header_read;
  assign header_send = ~header_consume;

  always_comb begin
    header_out = ring_in_data;
    if (!header_reply && !header_broadcast) begin
      if (header_here) begin
        header_out[15] = 1'b1;
      end else begin
        header_out[13:10] = header_hops - 4'd1;
      end
    end
  end

  // run header registers
  clock_gate u_header_gate (
    .clk(ring_clk),
    .enable(header_word),
    .test_enable(test_enable),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    run_reply <= header_reply;
    run_take <= header_take;
    run_consume <= header_consume;
    run_opcode <= ring_in_data[9:8];
    run_argument <= ring_in_data[7:0];
  end

  // word staging
  assign stage_first = body_word & run_take & word_count == 2'd0 & (run_opcode == OPCODE_WRITE | run_opcode == OPCODE_TAP);
  assign stage_second = body_word & run_take & word_count == 2'd1 & run_opcode == OPCODE_TAP;

  clock_gate u_first_gate (
    .clk(ring_clk),
    .enable(stage_first),
    .test_enable(test_enable),
    .gated_clk(first_clock)
  );

  always_ff @(posedge first_clock) begin
    word_upper <= ring_in_data[15:12];
    word_lower <= ring_in_data[9:0];
  end

  clock_gate u_second_gate (
    .clk(ring_clk),
    .enable(stage_second),
    .test_enable(test_enable),
    .gated_clk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    tap_q <= ring_in_data[9:0];
  end

  // register read
  assign status = {core_reset, strobe_error, refused, framing_error, locked, recovering, next_page, outstanding, armed_seen, active_valid, active_page};

  always_comb begin
    read_value = 16'h0000;
    if (run_argument == ADDRESS_STATUS) begin
      read_value = status;
    end else if (run_argument == ADDRESS_CONFIG) begin
      read_value[2:0] = 3'(OWN_TAPS);
    end else if (run_argument[7:2] == ADDRESS_DELAY) begin
      read_value[15] = delay_valid[run_argument[1:0]];
      read_value[6:0] = delay_value[run_argument[1:0]];
    end
  end

  // forwarding
  assign reply_word = run_take & run_opcode == OPCODE_READ & word_count == 2'd0;
  assign send = header_word ? header_send : body_word & ~run_consume;

  always_comb begin
    if (header_word) begin
      send_word = header_out;
    end else if (reply_word) begin
      send_word = read_value;
    end else begin
      send_word = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= send;
    ring_out_data <= send ? send_word : 16'h0000;
  end

  // commit at the end of a run
  assign commit = run_end & ~run_reply & length_ok & run_take;
  assign framing_seen = run_end & ~run_reply & ~length_ok;
  assign write_commit = commit & run_opcode == OPCODE_WRITE;
  assign tap_commit = commit & run_opcode == OPCODE_TAP;
  assign swap_commit = commit & run_opcode == OPCODE_SWAP;

  // register writes
  assign delay_address = run_argument[7:2] == ADDRESS_DELAY;
  assign delay_page = run_argument[1:0];
  assign delay_store = write_commit & delay_address & ~locked[delay_page];
  assign delay_refused = write_commit & delay_address & locked[delay_page];
  assign clear_mask = (write_commit && run_argument == ADDRESS_CLEAR) ? word_upper : 4'b0000;

  // tap writes
  assign tap_page = run_argument[7:6];
  assign tap_index = word_upper[3:1];

  always_comb begin
    word_select = 3'b000;
    field_select = 3'b000;
    case (tap_index)
      3'd0: begin
        word_select = 3'b001;
        field_select = 3'b001;
      end
      3'd1: begin
        word_select = 3'b001;
        field_select = 3'b010;
      end
      3'd2: begin
        word_select = 3'b010;
        field_select = 3'b001;
      end
      3'd3: begin
        word_select = 3'b010;
        field_select = 3'b010;
      end
      3'd4: begin
        word_select = 3'b100;
        field_select = 3'b100;
      end
      TAP_LOWER: begin
        word_select = 3'b100;
        field_select = 3'b001;
      end
      TAP_UPPER: begin
        word_select = 3'b100;
        field_select = 3'b010;
      end
      default: begin
        word_select = 3'b000;
        field_select = 3'b000;
      end
    endcase
  end

  assign tap_index_ok = 32'(tap_index) < OWN_TAPS | tap_index == TAP_LOWER | tap_index == TAP_UPPER;
  assign tap_store = tap_commit & tap_index_ok & ~locked[tap_page];
  assign tap_refused = tap_commit & ~(tap_index_ok & ~locked[tap_page]);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tap_write_enable <= 3'b000;
    end else begin
      tap_write_enable <= tap_store ? word_select : 3'b000;
    end
  end

  clock_gate u_tap_port_gate (
    .clk(ring_clk),
    .enable(tap_store),
    .test_enable(test_enable),
    .gated_clk(tap_port_clock)
  );

  always_ff @(posedge tap_port_clock) begin
    tap_write_address <= run_argument[7:2];
    tap_field <= field_select;
  end

  // Every field carries the staged tap, and the mask picks the one to write.
  assign tap_write_data = {4'b0000, tap_q, word_lower, tap_q, word_lower, tap_q, word_lower};
  assign tap_write_mask = {4'b0000, {20{FIFTH_TAP & tap_field[2]}}, {20{tap_field[1]}}, {20{tap_field[0]}}};

  // swaps and queries
  assign swap_query = run_argument[7];
  assign swap_page = run_argument[1:0];

  // While recovering, the own query is outstanding, so that case is refused too.
  assign swap_refused = swap_commit & (outstanding | (~swap_query & ((active_valid & swap_page == active_page) | ~delay_valid[swap_page])));
  assign swap_accept = swap_commit & ~swap_refused;

  assign refusal = delay_refused | tap_refused | swap_refused;

  // handshake
  assign take_answer = request & acknowledge_seen;
  assign raise_request = outstanding & ~request & ~acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      outstanding <= 1'b1;
      request <= 1'b0;
      recovering <= 1'b1;
    end else if (take_answer) begin
      outstanding <= 1'b0;
      request <= 1'b0;
      recovering <= 1'b0;
    end else begin
      if (swap_accept) begin
        outstanding <= 1'b1;
      end
      if (raise_request) begin
        request <= 1'b1;
      end
    end
  end

  // After a ring reset these hold the own query.
  clock_gate u_handshake_gate (
    .clk(ring_clk),
    .enable(swap_accept | ring_rst),
    .test_enable(test_enable),
    .gated_clk(handshake_clock)
  );

  always_ff @(posedge handshake_clock) begin
    if (ring_rst) begin
      query <= 1'b1;
      next_page <= 2'd0;
      next_delay <= 7'd0;
    end else begin
      query <= swap_query;
      next_page <= swap_page;
      next_delay <= delay_value[swap_page];
    end
  end

  // page view
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      active_page <= 2'd0;
      active_valid <= 1'b0;
    end else if (take_answer) begin
      active_page <= answer[1:0];
      active_valid <= answer[2];
    end
  end

  always_comb begin
    locked = 4'b0000;
    if (recovering) begin
      locked = 4'b1111;
    end else begin
      if (active_valid) begin
        locked[active_page] = 1'b1;
      end
      if (outstanding && !query) begin
        locked[next_page] = 1'b1;
      end
    end
  end

  // delay registers, one gate a page
  for (genvar page = 0; page < 4; page++) begin : g_delay
    logic       delay_clock;
    logic [6:0] value;
    logic       valid;

    clock_gate u_delay_gate (
      .clk(ring_clk),
      .enable((delay_store && delay_page == 2'(page)) || ring_rst),
      .test_enable(test_enable),
      .gated_clk(delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      if (ring_rst) begin
        value <= 7'd0;
        valid <= 1'b0;
      end else begin
        value <= word_lower[6:0];
        valid <= 1'b1;
      end
    end

    assign delay_value[page] = value;
    assign delay_valid[page] = valid;
  end

  // sticky status, a set wins over a clear in the same cycle
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      framing_error <= 1'b0;
      refused <= 1'b0;
    end else begin
      framing_error <= framing_seen | (framing_error & ~clear_mask[0]);
      refused <= refusal | (refused & ~clear_mask[1]);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      strobe_error <= 1'b0;
      core_reset <= 1'b0;
    end else if (take_answer) begin
      strobe_error <= answer[3] | (strobe_error & ~clear_mask[2]);
      core_reset <= answer[4] | (core_reset & ~clear_mask[3]);
    end else begin
      strobe_error <= strobe_error & ~clear_mask[2];
      core_reset <= core_reset & ~clear_mask[3];
    end
  end

endmodule
