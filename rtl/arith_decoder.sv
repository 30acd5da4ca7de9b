// Arithmetic decoder

module arith_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lossless stream
  input  logic        ll_valid,
  output logic        ll_ready,
  input  logic [31:0] ll_data,
  input  logic        ll_start,
  input  logic        ll_last,

  // Bins to the lossless builder
  output logic        tile_begin,
  output logic [1:0]  tile_slot,
  output logic [2:0]  tile_cache_log2,
  output logic        bin_valid,
  output logic        bin,
  input  logic        bin_ready,
  input  logic        tile_done,
  input  logic [6:0]  context_zero,
  input  logic [6:0]  context_one
);

  // Build the LPS table from its integer recipe, one row of four quarters
  // for each state
  localparam int RowWidth = 32;

  function automatic logic [64*RowWidth-1:0] lps_rows();
    logic [64*RowWidth-1:0] rows;
    int probability;
    int value;
    rows = '0;
    probability = 31000;
    for (int state = 0; state < 64; state++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        value = (probability * (288 + 64 * quarter)) >> 16;
        if (value < 6) begin
          value = 6;
        end
        rows[state*RowWidth + quarter*8 +: 8] = value[7:0];
      end
      probability = (probability * 62208) >> 16;
    end
    return rows;
  endfunction

  localparam logic [64*RowWidth-1:0] LpsRows = lps_rows();

  // Look up the LPS ranges of a state
  function automatic logic [RowWidth-1:0] lps_row(input logic [5:0] state);
    return LpsRows[state*RowWidth +: RowWidth];
  endfunction

  // Count the shift that brings an LPS range back to 256 or more
  function automatic logic [2:0] lps_renormalization(input logic [7:0] value);
    if (value[7]) begin
      return 3'd1;
    end else if (value[6]) begin
      return 3'd2;
    end else if (value[5]) begin
      return 3'd3;
    end else if (value[4]) begin
      return 3'd4;
    end else if (value[3]) begin
      return 3'd5;
    end
    return 3'd6;
  endfunction

  // Adapt a state after each kind of bin. State 63 is never reached.
  function automatic logic [5:0] state_after_mps(input logic [5:0] state);
    return (state >= 6'd62) ? 6'd62 : state + 6'd1;
  endfunction

  function automatic logic [5:0] state_after_lps(input logic [5:0] state);
    logic [5:0] step;
    step = 6'd1 + {2'b00, state[5:2]};
    return (state >= step) ? state - step : 6'd0;
  endfunction

  typedef enum logic [1:0] {
    StateIdle,
    StateLoad,
    StateRun,
    StateDiscard
  } decoder_state_t;

  decoder_state_t state;
  decoder_state_t state_next;

  // Start token
  logic        start_valid;
  logic [1:0]  start_slot;
  logic [2:0]  start_cache_log2;
  logic        start_take;

  // Payload buffer
  logic [32:0] buffer_entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic        buffer_empty;
  logic [32:0] buffer_head;
  logic [31:0] head_word;
  logic        head_last;

  // Bit window
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        second_valid;
  logic        words_done;
  logic [4:0]  bit_position;
  logic [63:0] window;
  logic [5:0]  next_bits;
  logic        bits_ready;
  logic        load_first;
  logic        load_second;
  logic        fill_second;
  logic        discard_pop;
  logic        advance;
  logic        first_clk;
  logic        second_clk;

  // Coder state
  logic [8:0]  coder_range;
  logic [8:0]  coder_offset;
  logic [5:0]  current_state;
  logic        current_mps;
  logic [RowWidth-1:0] current_row;
  logic [6:0]  current_context;
  logic        coder_clk;
  logic        run;

  // Range split for each quarter of the range
  logic [9:0]  quarter_difference [4];
  logic        quarter_lps [4];
  logic [1:0]  quarter_mps_shift [4];
  logic [8:0]  quarter_mps_range_next [4];
  logic [8:0]  quarter_mps_offset_next [4];
  logic [5:0]  quarter_mps_position [4];
  logic [8:0]  quarter_lps_range_next [4];
  logic [8:0]  quarter_lps_offset_next [4];
  logic [5:0]  quarter_lps_position [4];
  logic [1:0]  quarter;
  logic        lps;
  logic [8:0]  mps_range_next;
  logic [8:0]  mps_offset_next;
  logic [5:0]  mps_position;
  logic [8:0]  lps_range_next;
  logic [8:0]  lps_offset_next;
  logic [5:0]  lps_position;

  // Context adaptation
  logic [5:0]  mps_state;
  logic [5:0]  lps_state;
  logic [5:0]  updated_state;
  logic        updated_mps;
  logic [RowWidth-1:0] mps_state_row;
  logic [RowWidth-1:0] lps_state_row;
  logic [RowWidth-1:0] updated_row;
  logic [6:0]  context_entry [128];
  logic [6:0]  context_write;
  logic        pending_valid;
  logic [6:0]  pending_context;
  logic [6:0]  pending_entry;

  // Next context candidates
  logic [6:0]  zero_entry;
  logic [6:0]  one_entry;
  logic [RowWidth-1:0] zero_row;
  logic [RowWidth-1:0] one_row;
  logic        zero_forward;
  logic        one_forward;
  logic [6:0]  zero_candidate;
  logic [6:0]  one_candidate;
  logic [RowWidth-1:0] zero_candidate_row;
  logic [RowWidth-1:0] one_candidate_row;

  // Hold one start token behind the current tile
  assign start_take = ll_valid && ll_start && !start_valid;
  assign tile_begin = (state == StateIdle) && start_valid;
  assign tile_slot = start_slot;
  assign tile_cache_log2 = start_cache_log2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_slot <= '0;
      start_cache_log2 <= '0;
    end else begin
      if (start_take) begin
        start_valid <= 1'b1;
        start_slot <= ll_data[4:3];
        start_cache_log2 <= ll_data[2:0];
      end else if (tile_begin) begin
        start_valid <= 1'b0;
      end
    end
  end

  // Accept payload words while the buffer has room
  assign ll_ready = ll_start ? !start_valid : (buffer_count != 5'd16);
  assign buffer_push = ll_valid && !ll_start && (buffer_count != 5'd16);
  assign buffer_empty = buffer_count == 5'd0;

  for (genvar entry = 0; entry < 16; entry++) begin : g_buffer
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = buffer_push && (write_pointer == entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Store the word in bit-string order, link word 0 first
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_entry[entry] <= '0;
      end else begin
        buffer_entry[entry] <= {ll_last, ll_data[15:0], ll_data[31:16]};
      end
    end
  end

  assign buffer_head = buffer_entry[read_pointer];
  assign head_word = buffer_head[31:0];
  assign head_last = buffer_head[32];
  assign buffer_pop = load_first || load_second || discard_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + {4'd0, buffer_push} - {4'd0, buffer_pop};
    end
  end

  // Step through each tile
  always_comb begin
    state_next = state;
    case (state)
      StateIdle: begin
        if (start_valid) begin
          state_next = StateLoad;
        end
      end
      StateLoad: begin
        if (!buffer_empty) begin
          state_next = StateRun;
        end
      end
      StateRun: begin
        if (tile_done) begin
          state_next = StateDiscard;
        end
      end
      default: begin
        if (words_done) begin
          state_next = StateIdle;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
    end else begin
      state <= state_next;
    end
  end

  // Refill the bit window one word at a time
  assign load_first = (state == StateLoad) && !buffer_empty;
  assign load_second = (state == StateRun) && !second_valid && !words_done && !buffer_empty;
  assign fill_second = (state == StateRun) && !second_valid && words_done;
  assign discard_pop = (state == StateDiscard) && !words_done && !buffer_empty;

  // Run only with six bits in hand, so that the first word never moves on
  // before the second one has arrived
  assign bits_ready = second_valid || (bit_position <= 5'd25);
  assign run = (state == StateRun) && bin_ready && bits_ready;
  assign bin_valid = run;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first || (run && advance)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else begin
      first_word <= load_first ? head_word : second_word;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second || fill_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Feed zeros once the tile's last word has been taken
  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= '0;
    end else begin
      second_word <= words_done ? 32'd0 : head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      words_done <= 1'b0;
    end else begin
      if (tile_begin) begin
        second_valid <= 1'b0;
      end else if (load_second || fill_second) begin
        second_valid <= 1'b1;
      end else if (run && advance) begin
        second_valid <= 1'b0;
      end
      if (tile_begin) begin
        words_done <= 1'b0;
      end else if (buffer_pop && head_last) begin
        words_done <= 1'b1;
      end
    end
  end

  // Pick the next six bits of the string
  assign window = {first_word, second_word};
  assign next_bits = window[6'd63 - {1'b0, bit_position} -: 6];

  // Split the range for all four quarters at once and select the quarter
  // afterwards, so that no adder waits for the table entry to be chosen
  for (genvar index = 0; index < 4; index++) begin : g_quarter
    logic [7:0] lps_range;
    logic [2:0] lps_shift;
    logic [9:0] partial_sum;
    logic [8:0] partial_carry;
    logic [8:0] mps_range;
    logic [8:0] mps_bits;
    logic [8:0] lps_bits;

    assign lps_range = current_row[index*8 +: 8];
    assign lps_shift = lps_renormalization(lps_range);

    // Compare the offset with the MPS range. The sum of offset, LPS range and
    // inverted range is kept in carry-save form, so that a single carry
    // chain gives both the decision and the LPS offset.
    assign partial_sum = {1'b0, coder_offset} ^ {2'b00, lps_range} ^ ~{1'b0, coder_range};
    assign partial_carry = (coder_offset & {1'b0, lps_range}) | ((coder_offset | {1'b0, lps_range}) & ~coder_range);
    assign quarter_difference[index] = partial_sum + {partial_carry, 1'b1};
    assign quarter_lps[index] = !quarter_difference[index][9];

    // Renormalize after an MPS, by at most two bits
    assign mps_range = coder_range - {1'b0, lps_range};
    assign quarter_mps_shift[index] = mps_range[8] ? 2'd0 : (mps_range[7] ? 2'd1 : 2'd2);
    assign quarter_mps_range_next[index] = mps_range << quarter_mps_shift[index];
    assign mps_bits = {3'd0, next_bits} >> (3'd6 - {1'b0, quarter_mps_shift[index]});
    assign quarter_mps_offset_next[index] = (coder_offset << quarter_mps_shift[index]) | mps_bits;
    assign quarter_mps_position[index] = {1'b0, bit_position} + {4'd0, quarter_mps_shift[index]};

    // Renormalize after an LPS
    assign quarter_lps_range_next[index] = {1'b0, lps_range} << lps_shift;
    assign lps_bits = {3'd0, next_bits} >> (3'd6 - lps_shift);
    assign quarter_lps_offset_next[index] = (quarter_difference[index][8:0] << lps_shift) | lps_bits;
    assign quarter_lps_position[index] = {1'b0, bit_position} + {3'd0, lps_shift};
  end

  // Select the quarter
  assign quarter = coder_range[7:6];
  assign lps = quarter_lps[quarter];
  assign bin = current_mps ^ lps;
  assign mps_range_next = quarter_mps_range_next[quarter];
  assign mps_offset_next = quarter_mps_offset_next[quarter];
  assign mps_position = quarter_mps_position[quarter];
  assign lps_range_next = quarter_lps_range_next[quarter];
  assign lps_offset_next = quarter_lps_offset_next[quarter];
  assign lps_position = quarter_lps_position[quarter];
  assign advance = lps ? lps_position[5] : mps_position[5];

  // Adapt the current context
  assign mps_state = state_after_mps(current_state);
  assign lps_state = state_after_lps(current_state);
  assign updated_state = lps ? lps_state : mps_state;
  assign updated_mps = current_mps ^ (lps && (current_state == 6'd0));
  assign mps_state_row = lps_row(mps_state);
  assign lps_state_row = lps_row(lps_state);
  assign updated_row = lps ? lps_state_row : mps_state_row;

  // Write the adapted state one cycle later, so that the late LPS decision
  // drives a single register and not all 128 entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_context <= '0;
      pending_entry <= '0;
    end else begin
      pending_valid <= run;
      pending_context <= current_context;
      pending_entry <= {updated_state, updated_mps};
    end
  end

  assign context_write = tile_begin ? 7'd0 : pending_entry;

  for (genvar index = 0; index < 128; index++) begin : g_context
    logic context_enable;
    logic context_clk;

    assign context_enable = tile_begin || (pending_valid && (pending_context == index));

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_entry[index] <= '0;
      end else begin
        context_entry[index] <= context_write;
      end
    end
  end

  // Read both candidates for the next bin. The pending write and the
  // adaptation in this cycle are newer than the array.
  assign zero_entry = (pending_valid && (context_zero == pending_context)) ? pending_entry : context_entry[context_zero];
  assign one_entry = (pending_valid && (context_one == pending_context)) ? pending_entry : context_entry[context_one];
  assign zero_row = lps_row(zero_entry[6:1]);
  assign one_row = lps_row(one_entry[6:1]);
  assign zero_forward = context_zero == current_context;
  assign one_forward = context_one == current_context;
  assign zero_candidate = zero_forward ? {updated_state, updated_mps} : zero_entry;
  assign one_candidate = one_forward ? {updated_state, updated_mps} : one_entry;
  assign zero_candidate_row = zero_forward ? updated_row : zero_row;
  assign one_candidate_row = one_forward ? updated_row : one_row;

  // Update the coder once per bin. Within the gated group a cycle in the run
  // state is always a decode, so the state and not the late run enable
  // selects the data.
  clock_gate u_coder_gate (
    .clk         (clk),
    .enable      (run || tile_begin || load_first),
    .test_enable (scan_en),
    .gated_clk   (coder_clk)
  );

  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      coder_range <= '0;
      coder_offset <= '0;
      bit_position <= '0;
      current_state <= '0;
      current_mps <= 1'b0;
      current_row <= '0;
      current_context <= '0;
    end else if (state == StateRun) begin
      coder_range <= lps ? lps_range_next : mps_range_next;
      coder_offset <= lps ? lps_offset_next : mps_offset_next;
      bit_position <= lps ? lps_position[4:0] : mps_position[4:0];
      current_state <= bin ? one_candidate[6:1] : zero_candidate[6:1];
      current_mps <= bin ? one_candidate[0] : zero_candidate[0];
      current_row <= bin ? one_candidate_row : zero_candidate_row;
      current_context <= bin ? context_one : context_zero;
    end else begin
      coder_range <= 9'd510;
      coder_offset <= head_word[31:23];
      bit_position <= 5'd9;
      current_state <= '0;
      current_mps <= 1'b0;
      current_row <= lps_row(6'd0);
      current_context <= '0;
    end
  end

endmodule
