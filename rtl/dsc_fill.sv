module dsc_fill (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,

  output logic         bank_loaded_valid,
  output logic         bank_loaded_index,
  output logic [6:0]   bank_loaded_words,
  output logic         bank_current_valid,
  output logic         bank_current_index,
  output logic [6:0]   bank_current_words,
  input  logic         bank_bind,
  input  logic         bank_count_up,
  input  logic         bank_count_index,
  input  logic         count_down,
  input  logic         count_down_index,

  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_address,
  input  logic         read_select,
  output logic [87:0]  read_word,

  output logic         error_event
);

  typedef enum logic [1:0] {
    EMPTY,
    LOADING,
    LOADED,
    CURRENT
  } bank_state_t;

  localparam logic [6:0] MAX_WORDS = 7'd85;

  bank_state_t state [2];
  bank_state_t state_next [2];
  bank_state_t settled [2];
  logic [1:0] open_bank;
  logic [3:0] jobs [2];
  logic [3:0] jobs_next [2];
  logic [6:0] words [2];
  logic [6:0] words_next [2];
  logic fill_bank;
  logic fill_bank_next;
  logic bind_bank;
  logic bind_bank_next;
  logic ready;
  logic ready_next;
  logic accept;
  logic drop;

  // intake, into the two banks in turn; ready is registered because the north port leaves little of the cycle
  assign fill_ready = ready;
  assign accept = fill_valid && ready;
  assign drop = state[fill_bank] == LOADING && words[fill_bank] == MAX_WORDS;

  // bank states; binding moves the oldest loaded bank to current and empties the old current one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      settled[b] = state[b];
      if (bank_bind && bind_bank == 1'(b))
        settled[b] = CURRENT;
      else if (bank_bind && state[b] == CURRENT)
        settled[b] = EMPTY;
      jobs_next[b] = jobs[b] + {3'd0, bank_count_up && bank_count_index == 1'(b)} - {3'd0, count_down && count_down_index == 1'(b)};
      open_bank[b] = settled[b] == LOADING || (settled[b] == EMPTY && jobs_next[b] == 4'd0);
    end
  end

  // binding never meets the bank being filled, which is empty or loading
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = settled[b];
      words_next[b] = words[b];
      if (accept && fill_bank == 1'(b)) begin
        state_next[b] = fill_last ? LOADED : LOADING;
        if (state[b] == EMPTY)
          words_next[b] = 7'd1;
        else if (!drop)
          words_next[b] = words[b] + 7'd1;
      end
    end
    fill_bank_next = fill_bank ^ (accept && fill_last);
    bind_bank_next = bind_bank ^ bank_bind;
  end

  // fill_valid and fill_last arrive late, so they only select among values formed ahead
  always_comb begin
    if (!accept)
      ready_next = open_bank[fill_bank];
    else if (fill_last)
      ready_next = open_bank[!fill_bank];
    else
      ready_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      words[0] <= 7'd0;
      words[1] <= 7'd0;
      jobs[0] <= 4'd0;
      jobs[1] <= 4'd0;
      fill_bank <= 1'b0;
      bind_bank <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      words <= words_next;
      jobs <= jobs_next;
      fill_bank <= fill_bank_next;
      bind_bank <= bind_bank_next;
      ready <= ready_next;
    end
  end

  assign bank_loaded_valid = state[bind_bank] == LOADED;
  assign bank_loaded_index = bind_bank;
  assign bank_loaded_words = words[bind_bank];
  assign bank_current_valid = state[0] == CURRENT || state[1] == CURRENT;
  assign bank_current_index = state[1] == CURRENT;
  assign bank_current_words = words[bank_current_index];

  // write register
  logic write_valid;
  logic write_bank;
  logic [6:0] write_address;
  logic [127:0] write_data;
  logic write_clk;

  dsc_clock_gate u_write_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= fill_bank;
    write_address <= state[fill_bank] == EMPTY ? 7'd0 : words[fill_bank];
    write_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      write_valid <= accept && !drop;
      error_event <= accept && drop;
    end
  end

  // banks; a bank being filled has no job, so no read meets the write
  logic [1:0] bank_write;
  logic [127:0] bank_data [2];

  assign bank_write[0] = write_valid && !write_bank;
  assign bank_write[1] = write_valid && write_bank;

  dsc_sram_pyramid u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_write[0] || read_enable[0]),
    .write(bank_write[0]),
    .address(bank_write[0] ? {1'b0, write_address} : read_address),
    .write_data(write_data),
    .read_data(bank_data[0])
  );

  dsc_sram_pyramid u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_write[1] || read_enable[1]),
    .write(bank_write[1]),
    .address(bank_write[1] ? {1'b0, write_address} : read_address),
    .write_data(write_data),
    .read_data(bank_data[1])
  );

  assign read_word = bank_data[read_select][87:0];

  ready_a: assert property (@(posedge clk) disable iff (!reset_n)
    $past(reset_n) |-> ready == (state[fill_bank] == LOADING || (state[fill_bank] == EMPTY && jobs[fill_bank] == 4'd0)));
  collision_a: assert property (@(posedge clk) disable iff (!reset_n) (bank_write & read_enable) == 2'b00);
  bind_a: assert property (@(posedge clk) disable iff (!reset_n) bank_bind |-> bank_loaded_valid);
  count_a: assert property (@(posedge clk) disable iff (!reset_n)
    count_down |-> jobs[count_down_index] != 4'd0 || (bank_count_up && bank_count_index == count_down_index));

endmodule
