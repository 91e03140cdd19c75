// Ring packet encoding, register map and a random source shared by the testbenches
package convolver_tb_pkg;

  // packet header
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_TAP = 2'd2;
  localparam logic [1:0] OP_SWAP = 2'd3;

  localparam int REPLY_BIT = 15;
  localparam int BROADCAST_BIT = 14;

  // registers
  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_CLEAR = 8'h01;
  localparam logic [7:0] ADDR_CONFIG = 8'h02;
  localparam logic [7:0] ADDR_DELAY = 8'h04;

  // STATUS fields
  localparam logic [15:0] ST_ACTIVE_PAGE = 16'h0003;
  localparam logic [15:0] ST_ACTIVE_VALID = 16'h0004;
  localparam logic [15:0] ST_ARMED = 16'h0008;
  localparam logic [15:0] ST_REQUEST = 16'h0010;
  localparam logic [15:0] ST_PENDING_PAGE = 16'h0060;
  localparam logic [15:0] ST_RECOVERING = 16'h0080;
  localparam logic [15:0] ST_LOCKED = 16'h0F00;
  localparam logic [15:0] ST_FRAMING_ERROR = 16'h1000;
  localparam logic [15:0] ST_REFUSED = 16'h2000;
  localparam logic [15:0] ST_STROBE_ERROR = 16'h4000;
  localparam logic [15:0] ST_CORE_RESET = 16'h8000;
  localparam logic [15:0] ST_STICKY = 16'hF000;

  localparam logic [15:0] DELAY_VALID = 16'h8000;

  function automatic logic [15:0] header(input logic [1:0] opcode, input logic [7:0] argument,
                                         input int hops = 0, input bit broadcast = 1'b0,
                                         input bit reply = 1'b0);
    header = {reply, broadcast, 4'(hops), opcode, argument};
  endfunction

  function automatic int hop_count(input logic [15:0] word);
    hop_count = int'(word[13:10]);
  endfunction

  function automatic int packet_words(input logic [1:0] opcode);
    case (opcode)
      OP_WRITE: packet_words = 2;
      OP_READ: packet_words = 2;
      OP_TAP: packet_words = 3;
      default: packet_words = 1;
    endcase
  endfunction

  function automatic logic [15:0] status_of(input int active_page, input bit active_valid,
                                            input logic [3:0] locked);
    status_of = 16'(active_page) | (active_valid ? ST_ACTIVE_VALID : 16'h0) | {4'h0, locked, 8'h00};
  endfunction

  // xorshift32, so that every simulator draws the same stimulus
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'h0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    next_random = value;
  endfunction

endpackage
