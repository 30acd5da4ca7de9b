// Packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Payload FIFO
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_ready,

  // Configuration
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [23:0] cfg_value,
  input  logic [7:0]  frame_width,
  input  logic [23:0] fb_base,
  input  logic [2:0]  cache_log2,
  output logic        packet_error,

  // Lossless stream
  output logic        ll_valid,
  input  logic        ll_ready,
  output logic [31:0] ll_data,
  output logic        ll_start,
  output logic        ll_last,

  // Refinement header and payload
  output logic        rf_header_valid,
  input  logic        rf_header_ready,
  output logic [2:0]  rf_slot,
  output logic        rf_first,
  output logic        rf_final,
  output logic [3:0]  rf_shift,
  output logic [2:0]  rf_width_log2,
  output logic [1:0]  rf_commit_slot,
  output logic        rf_valid,
  input  logic        rf_ready,
  output logic [31:0] rf_data,

  // Refinement slot release
  input  logic        slot_release,
  input  logic [2:0]  slot_release_index,

  // Commit slot allocation
  input  logic        commit_free,
  input  logic [1:0]  commit_next_slot,
  output logic        commit_take,
  output logic [23:0] commit_address
);

  typedef enum logic [3:0] {
    StateHeader,
    StateDecode,
    StatePosition,
    StateMultiply,
    StateAddress,
    StateCommit,
    StateRefineHeader,
    StateRefinePayload,
    StateLosslessStart,
    StateLosslessPayload,
    StateConfig,
    StateDrop
  } parser_state_t;

  typedef enum logic [1:0] {
    SlotEmpty,
    SlotFilling,
    SlotQueued
  } slot_state_t;

  localparam logic [3:0] TypeConfig = 4'd1;
  localparam logic [3:0] TypeLossless = 4'd2;
  localparam logic [3:0] TypeRefine = 4'd3;

  parser_state_t state;
  parser_state_t state_next;
  slot_state_t   slot_state [8];

  // Header of the packet
  logic [3:0]  header_type;
  logic [11:0] header_length;
  logic        header_first;
  logic        header_final;
  logic [2:0]  header_slot;
  logic [3:0]  header_shift;
  logic [2:0]  header_width_log2;
  logic        header_load;
  logic        header_clk;
  logic [11:0] refine_length;
  logic        config_bad;
  logic        lossless_bad;
  logic        refine_format_bad;
  logic        refine_slot_bad;
  logic        header_bad;
  logic        header_wait;
  logic        header_accept;
  logic [10:0] header_words;
  logic [10:0] drop_words;

  // Packet in progress
  logic [10:0] words_left;
  logic [10:0] words_left_next;
  logic        words_clk;
  logic        words_enable;
  logic        last_word;
  logic        transfer;
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;
  logic        position_clk;
  logic [15:0] row_offset;
  logic        product_clk;
  logic        address_clk;
  logic [1:0]  commit_slot;
  logic [2:0]  tile_cache_log2;

  // Output registers
  logic        lossless_free;
  logic        lossless_load;
  logic        lossless_clk;
  logic        refine_free;
  logic        refine_load;
  logic        refine_clk;
  logic        config_load;
  logic        config_clk;

  // Register the header word before decoding it, so that the FIFO handshake never waits on its contents
  assign header_load = (state == StateHeader) && fifo_valid;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_type <= '0;
      header_length <= '0;
      header_first <= 1'b0;
      header_final <= 1'b0;
      header_slot <= '0;
      header_shift <= '0;
      header_width_log2 <= '0;
    end else begin
      header_type <= fifo_data[31:28];
      header_length <= fifo_data[27:16];
      header_first <= fifo_data[15];
      header_final <= fifo_data[14];
      header_slot <= fifo_data[13:11];
      header_shift <= fifo_data[10:7];
      header_width_log2 <= fifo_data[6:4];
    end
  end

  // Check the length against the type
  always_comb begin
    case (header_width_log2)
      3'd0: refine_length = 12'd52;
      3'd1: refine_length = 12'd100;
      3'd2: refine_length = 12'd196;
      3'd3: refine_length = 12'd388;
      default: refine_length = 12'd772;
    endcase
  end

  assign config_bad = header_length[0] || (header_length < 12'd2);
  assign lossless_bad = header_length[0] || (header_length < 12'd6);
  assign refine_format_bad = (header_width_log2 > 3'd4) || (header_length != refine_length);
  assign refine_slot_bad = (slot_state[header_slot] == SlotEmpty) && !header_first;

  always_comb begin
    case (header_type)
      TypeConfig: header_bad = config_bad;
      TypeLossless: header_bad = lossless_bad;
      TypeRefine: header_bad = refine_format_bad || refine_slot_bad;
      default: header_bad = 1'b1;
    endcase
  end

  // Hold a refinement header while its slot is queued
  assign header_wait = (header_type == TypeRefine) && !refine_format_bad && (slot_state[header_slot] == SlotQueued);
  assign header_accept = (state == StateDecode) && !header_wait;

  // Count the words behind the header
  assign header_words = header_length[11:1] - ((header_type == TypeConfig) ? 11'd1 : 11'd2);
  assign drop_words = (header_length == 12'd0) ? 11'd0 : 11'((header_length - 12'd1) >> 1);

  // Take words from the FIFO
  always_comb begin
    case (state)
      StateHeader: fifo_ready = 1'b1;
      StatePosition: fifo_ready = 1'b1;
      StateRefinePayload: fifo_ready = refine_free;
      StateLosslessPayload: fifo_ready = lossless_free;
      StateConfig: fifo_ready = 1'b1;
      StateDrop: fifo_ready = 1'b1;
      default: fifo_ready = 1'b0;
    endcase
  end

  assign transfer = fifo_valid && fifo_ready && (state != StateHeader) && (state != StatePosition);
  assign last_word = words_left == 11'd1;

  // Step through the packet
  always_comb begin
    state_next = state;
    case (state)
      StateHeader: begin
        if (fifo_valid) begin
          state_next = StateDecode;
        end
      end
      StateDecode: begin
        if (header_accept) begin
          if (header_bad) begin
            if (drop_words == 11'd0) begin
              state_next = StateHeader;
            end else begin
              state_next = StateDrop;
            end
          end else if (header_type != TypeConfig) begin
            state_next = StatePosition;
          end else if (header_words == 11'd0) begin
            state_next = StateHeader;
          end else begin
            state_next = StateConfig;
          end
        end
      end
      StatePosition: begin
        if (fifo_valid && ((header_type == TypeLossless) || header_final)) begin
          state_next = StateMultiply;
        end else if (fifo_valid) begin
          state_next = StateRefineHeader;
        end
      end
      StateMultiply: begin
        state_next = StateAddress;
      end
      StateAddress: begin
        state_next = StateCommit;
      end
      StateCommit: begin
        if (commit_take && (header_type == TypeLossless)) begin
          state_next = StateLosslessStart;
        end else if (commit_take) begin
          state_next = StateRefineHeader;
        end
      end
      StateRefineHeader: begin
        if (rf_header_valid && rf_header_ready) begin
          state_next = StateRefinePayload;
        end
      end
      StateLosslessStart: begin
        if (lossless_free) begin
          state_next = StateLosslessPayload;
        end
      end
      default: begin
        if (transfer && last_word) begin
          state_next = StateHeader;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateHeader;
    end else begin
      state <= state_next;
    end
  end

  // Signal a dropped packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
    end else begin
      packet_error <= header_accept && header_bad;
    end
  end

  // Track the refinement slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        slot_state[i] <= SlotEmpty;
      end
    end else begin
      if (header_accept && !header_bad && (header_type == TypeRefine) && header_final) begin
        slot_state[header_slot] <= SlotQueued;
      end else if (header_accept && !header_bad && (header_type == TypeRefine)) begin
        slot_state[header_slot] <= SlotFilling;
      end
      if (slot_release) begin
        slot_state[slot_release_index] <= SlotEmpty;
      end
    end
  end

  // Count the remaining words
  assign words_enable = header_accept || transfer;
  assign words_left_next = header_accept ? (header_bad ? drop_words : header_words) : (words_left - 11'd1);

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (words_enable),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else begin
      words_left <= words_left_next;
    end
  end

  // Keep the tile position
  clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((state == StatePosition) && fifo_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_x <= '0;
      tile_y <= '0;
    end else begin
      tile_x <= fifo_data[7:0];
      tile_y <= fifo_data[15:8];
    end
  end

  // Multiply the tile row by the frame width
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == StateMultiply),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_offset <= '0;
    end else begin
      row_offset <= tile_y * frame_width;
    end
  end

  // Add the column and the framebuffer base
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (state == StateAddress),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_address <= '0;
    end else begin
      commit_address <= fb_base + {row_offset + {8'h00, tile_x}, 8'h00};
    end
  end

  // Take a commit slot
  assign commit_take = (state == StateCommit) && commit_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_slot <= '0;
      tile_cache_log2 <= '0;
    end else if (commit_take) begin
      commit_slot <= commit_next_slot;
      tile_cache_log2 <= cache_log2;
    end
  end

  // Pass the header fields to the refinement
  assign rf_slot = header_slot;
  assign rf_first = header_first;
  assign rf_final = header_final;
  assign rf_shift = header_shift;
  assign rf_width_log2 = header_width_log2;
  assign rf_commit_slot = commit_slot;

  // Send the refinement header once the previous payload has left
  assign rf_header_valid = (state == StateRefineHeader) && !rf_valid;

  // Register the refinement payload
  assign refine_free = !rf_valid || rf_ready;
  assign refine_load = (state == StateRefinePayload) && fifo_valid && refine_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_valid <= 1'b0;
    end else if (refine_free) begin
      rf_valid <= refine_load;
    end
  end

  clock_gate u_refine_gate (
    .clk         (clk),
    .enable      (refine_load),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  always_ff @(posedge refine_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_data <= '0;
    end else begin
      rf_data <= fifo_data;
    end
  end

  // Register the lossless stream, start token first
  assign lossless_free = !ll_valid || ll_ready;
  assign lossless_load = lossless_free && ((state == StateLosslessStart) || ((state == StateLosslessPayload) && fifo_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ll_valid <= 1'b0;
    end else if (lossless_free) begin
      ll_valid <= lossless_load;
    end
  end

  clock_gate u_lossless_gate (
    .clk         (clk),
    .enable      (lossless_load),
    .test_enable (scan_en),
    .gated_clk   (lossless_clk)
  );

  always_ff @(posedge lossless_clk or negedge rst_n) begin
    if (!rst_n) begin
      ll_data <= '0;
      ll_start <= 1'b0;
      ll_last <= 1'b0;
    end else if (state == StateLosslessStart) begin
      ll_data <= {27'd0, commit_slot, tile_cache_log2};
      ll_start <= 1'b1;
      ll_last <= 1'b0;
    end else begin
      ll_data <= fifo_data;
      ll_start <= 1'b0;
      ll_last <= last_word;
    end
  end

  // Register the configuration write
  assign config_load = (state == StateConfig) && fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= config_load;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_address <= '0;
      cfg_value <= '0;
    end else begin
      cfg_address <= fifo_data[31:24];
      cfg_value <= fifo_data[23:0];
    end
  end

endmodule
