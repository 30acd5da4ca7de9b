// Lossless tile builder

module lossless_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bins from the arithmetic decoder
  input  logic        tile_begin,
  input  logic [1:0]  tile_slot,
  input  logic [2:0]  tile_cache_log2,
  input  logic        bin_valid,
  input  logic        bin,
  output logic        bin_ready,
  output logic        tile_done,
  output logic [6:0]  context_zero,
  output logic [6:0]  context_one,

  // Pixels to the commit unit
  output logic        lp_valid,
  input  logic        lp_ready,
  output logic [23:0] lp_pixel,
  output logic [1:0]  lp_slot,
  output logic [7:0]  lp_index,
  output logic        lp_last
);

  typedef enum logic [1:0] {
    PhaseRepeat,
    PhaseHit,
    PhaseIndex,
    PhaseLiteral
  } phase_t;

  // Everything that numbers the context of the next bin
  typedef struct packed {
    phase_t     phase;
    logic [4:0] position;
    logic       previous_bin;
    logic       previous_hit;
    logic [4:0] repeat_history;
    logic [4:0] hit_history;
  } syntax_t;

  localparam syntax_t SyntaxStart = '{PhaseRepeat, 5'd0, 1'b0, 1'b0, 5'd0, 5'd0};

  // Tell whether a bin of this value ends the pixel
  function automatic logic pixel_ends(input syntax_t syntax, input logic value, input logic [2:0] log2);
    case (syntax.phase)
      PhaseRepeat: return value;
      PhaseHit: return value && (log2 == 3'd0);
      PhaseIndex: return syntax.position[2:0] == log2 - 3'd1;
      default: return syntax.position == 5'd23;
    endcase
  endfunction

  // Step the syntax state by one bin
  function automatic syntax_t syntax_step(input syntax_t syntax, input logic value, input logic [2:0] log2);
    syntax_t next;
    next = syntax;
    next.previous_bin = value;
    next.position = syntax.position + 5'd1;
    case (syntax.phase)
      PhaseRepeat: begin
        next.repeat_history = {syntax.repeat_history[3:0], value};
        if (value) begin
          next.previous_hit = 1'b0;
        end else begin
          next.phase = PhaseHit;
        end
      end
      PhaseHit: begin
        next.hit_history = {syntax.hit_history[3:0], value};
        next.position = 5'd0;
        if (!value) begin
          next.phase = PhaseLiteral;
        end else if (log2 == 3'd0) begin
          next.phase = PhaseRepeat;
          next.previous_hit = 1'b1;
        end else begin
          next.phase = PhaseIndex;
        end
      end
      PhaseIndex: begin
        if (syntax.position[2:0] == log2 - 3'd1) begin
          next.phase = PhaseRepeat;
          next.previous_hit = 1'b1;
        end
      end
      default: begin
        if (syntax.position == 5'd23) begin
          next.phase = PhaseRepeat;
          next.previous_hit = 1'b0;
        end
      end
    endcase
    return next;
  endfunction

  // Number the context of the bin that the state expects. The position of a
  // literal counts all 24 bits, so twice the position is 16 c + 2 j.
  function automatic logic [6:0] syntax_context(input syntax_t syntax);
    case (syntax.phase)
      PhaseRepeat: return {2'b00, syntax.repeat_history};
      PhaseHit: return {2'b01, syntax.hit_history};
      PhaseIndex: return {3'b100, syntax.position[1:0], syntax.previous_bin, syntax.previous_hit};
      default: return 7'd80 + {1'b0, syntax.position, syntax.previous_bin};
    endcase
  endfunction

  // Tile parameters
  logic [2:0]  cache_log2;
  logic [1:0]  slot;

  // Syntax state
  syntax_t     syntax;
  syntax_t     outcome [2];
  logic [6:0]  lookahead [2][2];
  logic [7:0]  pixel_count;
  logic        decoding;
  logic        syntax_clk;

  // Pixel stage
  logic        step_valid;
  logic        step_bin;
  phase_t      step_phase;
  logic        step_end;
  logic [2:0]  index_bits;
  logic [22:0] literal_bits;
  logic        literal_clk;
  logic [3:0]  cache_index;
  logic [23:0] cache_entry [16];
  logic [23:0] cache_pixel;
  logic        cache_update;
  logic        cache_insert;
  logic [23:0] pixel;
  logic        pixel_push;
  logic [23:0] previous_pixel;
  logic [7:0]  output_index;
  logic        pixel_clk;

  // Pixel queue
  logic [34:0] queue_entry [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  queue_claimed;

  // Capture the tile parameters from the start token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_log2 <= '0;
      slot <= '0;
    end else if (tile_begin) begin
      cache_log2 <= tile_cache_log2;
      slot <= tile_slot;
    end
  end

  // Look two bins ahead, so that the candidates for the bin after next are
  // ready in flops when the decoder reads the context array
  for (genvar value = 0; value < 2; value++) begin : g_outcome
    assign outcome[value] = syntax_step(syntax, 1'(value), cache_log2);
    for (genvar following = 0; following < 2; following++) begin : g_following
      assign lookahead[value][following] = syntax_context(syntax_step(outcome[value], 1'(following), cache_log2));
    end
  end

  // Advance the syntax state by one bin
  clock_gate u_syntax_gate (
    .clk         (clk),
    .enable      (bin_valid || tile_begin),
    .test_enable (scan_en),
    .gated_clk   (syntax_clk)
  );

  always_ff @(posedge syntax_clk or negedge rst_n) begin
    if (!rst_n) begin
      syntax <= SyntaxStart;
      context_zero <= '0;
      context_one <= '0;
      pixel_count <= '0;
      decoding <= 1'b0;
    end else if (tile_begin) begin
      syntax <= SyntaxStart;
      context_zero <= syntax_context(syntax_step(SyntaxStart, 1'b0, tile_cache_log2));
      context_one <= syntax_context(syntax_step(SyntaxStart, 1'b1, tile_cache_log2));
      pixel_count <= '0;
      decoding <= 1'b1;
    end else begin
      syntax <= outcome[bin];
      context_zero <= lookahead[bin][0];
      context_one <= lookahead[bin][1];
      pixel_count <= pixel_count + {7'd0, pixel_ends(syntax, bin, cache_log2)};
      decoding <= !(pixel_ends(syntax, bin, cache_log2) && (pixel_count == 8'd255));
    end
  end

  assign tile_done = !decoding;

  // Take a bin only while the pixel queue has room for every pixel in flight.
  // The count leaves out a pop in the same cycle, so three entries are needed
  // to pass a pixel every cycle.
  assign queue_claimed = {1'b0, queue_count} + {2'b00, step_valid && step_end};
  assign bin_ready = decoding && (queue_claimed < 3'd3);

  // Hand each bin to the pixel stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_bin <= 1'b0;
      step_phase <= PhaseRepeat;
      step_end <= 1'b0;
    end else begin
      step_valid <= bin_valid;
      step_bin <= bin;
      step_phase <= syntax.phase;
      step_end <= pixel_ends(syntax, bin, cache_log2);
    end
  end

  // Collect index and literal bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_bits <= '0;
    end else if (step_valid && (step_phase == PhaseHit)) begin
      index_bits <= '0;
    end else if (step_valid && (step_phase == PhaseIndex)) begin
      index_bits <= {index_bits[1:0], step_bin};
    end
  end

  clock_gate u_literal_gate (
    .clk         (clk),
    .enable      (step_valid && (step_phase == PhaseLiteral)),
    .test_enable (scan_en),
    .gated_clk   (literal_clk)
  );

  always_ff @(posedge literal_clk or negedge rst_n) begin
    if (!rst_n) begin
      literal_bits <= '0;
    end else begin
      literal_bits <= {literal_bits[21:0], step_bin};
    end
  end

  // Form the pixel
  assign cache_index = (step_phase == PhaseIndex) ? {index_bits, step_bin} : 4'd0;
  assign cache_pixel = cache_entry[cache_index];

  always_comb begin
    case (step_phase)
      PhaseRepeat: pixel = previous_pixel;
      PhaseLiteral: pixel = {literal_bits, step_bin};
      default: pixel = cache_pixel;
    endcase
  end

  assign pixel_push = step_valid && step_end;
  assign cache_update = pixel_push && (step_phase != PhaseRepeat);
  assign cache_insert = step_phase == PhaseLiteral;

  // Move the pixel to the front of the cache. A literal shifts every entry,
  // a hit only the entries in front of it.
  for (genvar entry = 0; entry < 16; entry++) begin : g_cache
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = tile_begin || (cache_update && (cache_insert || (cache_index >= entry)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        cache_entry[entry] <= '0;
      end else if (tile_begin) begin
        cache_entry[entry] <= '0;
      end else if (entry == 0) begin
        cache_entry[entry] <= pixel;
      end else begin
        cache_entry[entry] <= cache_entry[(entry+15)%16];
      end
    end
  end

  // Keep the previous pixel for repeats and count pixels in raster order
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (tile_begin || pixel_push),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_pixel <= '0;
      output_index <= '0;
    end else if (tile_begin) begin
      previous_pixel <= '0;
      output_index <= '0;
    end else begin
      previous_pixel <= pixel;
      output_index <= output_index + 8'd1;
    end
  end

  // Queue pixels toward the commit unit
  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = pixel_push && (queue_write == entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_entry[entry] <= '0;
      end else begin
        queue_entry[entry] <= {output_index == 8'd255, slot, output_index, pixel};
      end
    end
  end

  assign lp_valid = queue_count != 2'd0;
  assign {lp_last, lp_slot, lp_index, lp_pixel} = queue_entry[queue_read];
  assign queue_pop = lp_valid && lp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (pixel_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, pixel_push} - {1'b0, queue_pop};
    end
  end

endmodule
