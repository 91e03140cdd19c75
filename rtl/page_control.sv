// Core side of the page swap handshake with the ring interface. A request is
// taken with its page and delay once the core is idle and has seen request low
// since its last answer, then waits armed for an on-grid strobe. A committed
// swap always runs to its switch block, and the answer register is loaded one
// cycle before acknowledge rises and held while acknowledge is high.
module page_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,
  input  logic       frame_strobe,
  input  logic       request,
  input  logic       query,
  input  logic [1:0] next_page,
  input  logic [6:0] next_delay,
  input  logic       strobe_on_grid,
  input  logic       strobe_off_grid,
  input  logic       delay_switch,
  input  logic       page_switch,
  input  logic       swap_done,
  output logic       strobe,
  output logic       commit,
  output logic       active_valid,
  output logic [1:0] active_page,
  output logic [6:0] active_delay,
  output logic [6:0] pending_delay,
  output logic       acknowledge,
  output logic       armed,
  output logic [4:0] answer
);

  typedef enum logic [2:0] {
    IDLE,
    TAKEN,
    ARMED,
    COMMITTED,
    ANSWERING
  } state_t;

  state_t state;
  state_t state_next;

  logic request_sync;
  logic request_low_seen;
  logic take;
  logic armed_before;
  logic answer_load;

  logic pending_enable;
  logic pending_clk;
  logic pending_query;
  logic [1:0] pending_page;

  logic delay_enable;
  logic delay_clk;

  logic answer_clk;
  logic core_reset_sticky;
  logic strobe_error_sticky;

  // Frame strobe port register
  always_ff @(posedge clk) begin
    strobe <= frame_strobe & ~rst;
  end

  // Request from the ring domain
  sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_low_seen <= 1'b0;
    end else if (take) begin
      request_low_seen <= 1'b0;
    end else if (~request_sync) begin
      request_low_seen <= 1'b1;
    end
  end

  // Handshake states. A strobe commits only if the core was armed already in
  // the cycle in which the strobe was on the pins, one cycle before the strobe
  // register shows it.
  assign take = (state == IDLE) & request_sync & request_low_seen;
  assign commit = (state == ARMED) & armed_before & strobe_on_grid;
  assign answer_load = (state == ANSWERING) & ~acknowledge & request_sync;

  // A request still high in idle without a low since the last answer was high
  // across a core reset, so we answer it and never apply it.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = TAKEN;
        end else if (request_sync) begin
          state_next = ANSWERING;
        end
      end
      TAKEN: begin
        if (~request_sync) begin
          state_next = IDLE;
        end else if (pending_query) begin
          state_next = ANSWERING;
        end else begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (commit) begin
          state_next = COMMITTED;
        end else if (~request_sync) begin
          state_next = IDLE;
        end
      end
      COMMITTED: begin
        if (swap_done & request_sync & ~request_low_seen) begin
          state_next = ANSWERING;
        end else if (swap_done) begin
          state_next = IDLE;
        end
      end
      ANSWERING: begin
        if (~request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_before <= 1'b0;
    end else begin
      armed_before <= state == ARMED;
    end
  end

  // Handshake outputs, straight from flops because both cross to ring_clk
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= (state_next == ARMED) | (state_next == COMMITTED);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (state_next == ANSWERING) & (answer_load | acknowledge);
    end
  end

  // A new request, stable while request is high. The query flag is registered
  // with the page and delay so that nothing from the ring domain reaches the
  // state logic unregistered.
  assign pending_enable = rst | take;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_enable),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_query <= 1'b0;
      pending_page <= '0;
      pending_delay <= '0;
    end else begin
      pending_query <= query;
      pending_page <= next_page;
      pending_delay <= next_delay;
    end
  end

  // Active delay, switched for the delay line at the swap block
  assign delay_enable = rst | delay_switch;

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(delay_enable),
    .test_enable(test_enable),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      active_delay <= '0;
    end else begin
      active_delay <= pending_delay;
    end
  end

  // Active page, switched for the tap reads at the swap block
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_page <= '0;
    end else if (page_switch) begin
      active_valid <= 1'b1;
      active_page <= pending_page;
    end
  end

  // Sticky status, cleared when it goes out with an answer
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_sticky <= 1'b1;
    end else if (answer_load) begin
      core_reset_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_error_sticky <= 1'b0;
    end else if (strobe_off_grid) begin
      strobe_error_sticky <= 1'b1;
    end else if (answer_load) begin
      strobe_error_sticky <= 1'b0;
    end
  end

  // Answer register, held while acknowledge is high and never reset. A reset
  // must not change what the ring side may be sampling.
  clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_load),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= {core_reset_sticky, strobe_error_sticky, active_valid, active_page};
  end

endmodule
