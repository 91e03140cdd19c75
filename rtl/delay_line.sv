// Bulk delay of every band by D blocks in four single-port SRAM banks. Slots
// 2k and 2k+1 share one word (pair k, bank k mod 4, address {k / 4, block mod 128}).
// Each bank reads a pair at D in the cycle its odd slot arrives, at the incoming
// D' in the next cycle and writes it in the cycle after that, which is the only
// order that meets the four-cycle latency. With a delay of zero the window takes
// the pair from the write data register instead of the SRAM.
module delay_line (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [3:0]         slot,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic               start,
  input  logic [6:0]         delay,
  input  logic               shadow,
  input  logic [6:0]         shadow_delay,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q,
  output logic signed [13:0] shadow_i,
  output logic signed [13:0] shadow_q
);

  logic       first_slot;
  logic [2:0] read_pair;
  logic [2:0] write_pair;

  // block state
  logic       running;
  logic [7:0] age;
  logic [6:0] write_block;
  logic [6:0] main_block;
  logic [6:0] shadow_block;
  logic       main_valid;
  logic       main_bypass;
  logic       shadow_valid;
  logic       shadow_bypass;

  logic       next_running;
  logic [7:0] next_age;
  logic [6:0] next_write_block;
  logic [6:0] next_main_block;
  logic [6:0] next_shadow_block;
  logic       next_main_valid;
  logic       next_main_bypass;
  logic       next_shadow_valid;
  logic       next_shadow_bypass;

  // bank ports
  logic       main_read;
  logic [6:0] main_read_block;
  logic       shadow_read;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];
  logic [3:0] next_bank_enable;
  logic [3:0] next_bank_write;
  logic [7:0] next_bank_address [4];
  logic [63:0] bank_data [4];

  // window sources, one-hot: banks 0 to 3, then the write data register
  logic [4:0] main_source;
  logic [4:0] shadow_source;
  logic [4:0] next_main_source;
  logic [4:0] next_shadow_source;

  // datapath
  logic [27:0] pairing;
  logic [55:0] write_word;
  logic [55:0] main_window;
  logic [55:0] shadow_window;
  logic [55:0] next_main_window;
  logic [55:0] next_shadow_window;

  // gated clocks
  logic block_clk;
  logic even_clk;
  logic odd_clk;

  assign first_slot = (slot == 4'd0);
  assign read_pair = slot[3:1];
  assign write_pair = slot[3:1] - 3'd1;

  // Block state, loaded at slot 0 for the block that starts there. The age
  // counts blocks from start and stops at 255, and a read is valid from
  // age D + 2 on, so that blocks 0 and 1 and anything before start read as zero.
  assign next_running = running | start;
  assign next_age = start ? 8'd0 : (&age ? age : age + 8'd1);
  assign next_write_block = start ? 7'd0 : write_block + 7'd1;
  assign next_main_block = next_write_block - delay;
  assign next_shadow_block = next_write_block - shadow_delay;
  assign next_main_valid = next_running & (next_age >= {1'b0, delay} + 8'd2);
  assign next_shadow_valid = next_running & shadow & (next_age >= {1'b0, shadow_delay} + 8'd2);
  assign next_main_bypass = (delay == 7'd0);
  assign next_shadow_bypass = (shadow_delay == 7'd0);

  clock_gate u_block_gate (
    .clk(clk),
    .enable(first_slot | rst),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst) begin
      running <= 1'b0;
      age <= 8'd0;
      write_block <= 7'd0;
      main_block <= 7'd0;
      shadow_block <= 7'd0;
      main_valid <= 1'b0;
      main_bypass <= 1'b0;
      shadow_valid <= 1'b0;
      shadow_bypass <= 1'b0;
    end else begin
      running <= next_running;
      age <= next_age;
      write_block <= next_write_block;
      main_block <= next_main_block;
      shadow_block <= next_shadow_block;
      main_valid <= next_main_valid;
      main_bypass <= next_main_bypass;
      shadow_valid <= next_shadow_valid;
      shadow_bypass <= next_shadow_bypass;
    end
  end

  // The main read of pair 0 is issued in slot 0, before the block state is loaded
  assign main_read = first_slot ? (next_main_valid & ~next_main_bypass) : (main_valid & ~main_bypass);
  assign main_read_block = first_slot ? next_main_block : main_block;
  assign shadow_read = shadow_valid & ~shadow_bypass;

  // Bank accesses of the next cycle. An even slot 2j issues the main read of
  // pair j and the write of pair j-1, an odd slot 2j+1 the shadow read of pair j.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      next_bank_enable[bank] = 1'b0;
      next_bank_write[bank] = 1'b0;
      next_bank_address[bank] = {read_pair[2], main_read_block};
      if (slot[0]) begin
        if (read_pair[1:0] == 2'(bank) && shadow_read) begin
          next_bank_enable[bank] = 1'b1;
          next_bank_address[bank] = {read_pair[2], shadow_block};
        end
      end else begin
        if (read_pair[1:0] == 2'(bank) && main_read) begin
          next_bank_enable[bank] = 1'b1;
        end
        if (write_pair[1:0] == 2'(bank) && running) begin
          next_bank_enable[bank] = 1'b1;
          next_bank_write[bank] = 1'b1;
          next_bank_address[bank] = {write_pair[2], write_block};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else begin
      bank_enable <= next_bank_enable;
      bank_write <= next_bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_address[bank] <= next_bank_address[bank];
    end
  end

  delay_ram u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data({8'd0, write_word}),
    .read_data(bank_data[0])
  );

  delay_ram u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data({8'd0, write_word}),
    .read_data(bank_data[1])
  );

  delay_ram u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data({8'd0, write_word}),
    .read_data(bank_data[2])
  );

  delay_ram u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data({8'd0, write_word}),
    .read_data(bank_data[3])
  );

  // Window sources, one cycle ahead so that the select comes from a register.
  // No source selected gives zero (flush rule, no shadow).
  always_comb begin
    next_main_source = 5'd0;
    next_shadow_source = 5'd0;
    if (main_valid) begin
      next_main_source = main_bypass ? 5'b10000 : 5'(1 << read_pair[1:0]);
    end
    if (shadow_valid) begin
      next_shadow_source = shadow_bypass ? 5'b10000 : 5'(1 << write_pair[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_source <= 5'd0;
      shadow_source <= 5'd0;
    end else begin
      main_source <= next_main_source;
      shadow_source <= next_shadow_source;
    end
  end

  // Pairing and main window load in even slots, write data and shadow window in odd ones
  clock_gate u_even_gate (
    .clk(clk),
    .enable(~slot[0]),
    .test_enable(test_enable),
    .gated_clk(even_clk)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(slot[0]),
    .test_enable(test_enable),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge even_clk) begin
    pairing <= {in_q, in_i};
  end

  always_ff @(posedge odd_clk) begin
    write_word <= {in_q, in_i, pairing};
  end

  // Window registers. Only the bank select and the zero force sit between the
  // SRAM output and these registers, and a bank's data is used only in the
  // cycle after its read.
  always_comb begin
    next_main_window = write_word & {56{main_source[4]}};
    next_shadow_window = write_word & {56{shadow_source[4]}};
    for (int bank = 0; bank < 4; bank++) begin
      next_main_window = next_main_window | (bank_data[bank][55:0] & {56{main_source[bank]}});
      next_shadow_window = next_shadow_window | (bank_data[bank][55:0] & {56{shadow_source[bank]}});
    end
  end

  always_ff @(posedge even_clk) begin
    main_window <= next_main_window;
  end

  always_ff @(posedge odd_clk) begin
    shadow_window <= next_shadow_window;
  end

  // Output registers: the even slot of a pair first, the shadow one cycle behind
  always_ff @(posedge clk) begin
    {out_q, out_i} <= slot[0] ? main_window[27:0] : main_window[55:28];
    {shadow_q, shadow_i} <= slot[0] ? shadow_window[55:28] : shadow_window[27:0];
  end

endmodule
