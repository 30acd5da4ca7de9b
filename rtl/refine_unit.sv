// Coefficient refinement

module refine_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // refinement header
  input  logic         rf_header_valid,
  output logic         rf_header_ready,
  input  logic [2:0]   rf_slot,
  input  logic         rf_first,
  input  logic         rf_final,
  input  logic [3:0]   rf_shift,
  input  logic [2:0]   rf_width_log2,
  input  logic [1:0]   rf_commit_slot,

  // refinement payload
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [31:0]  rf_data,

  // coefficient banks, bank b in bits [b*W +: W]
  output logic [5:0]   bank_men,
  output logic [5:0]   bank_wen,
  output logic [5:0]   bank_ren,
  output logic [53:0]  bank_addr,
  output logic [191:0] bank_din,
  output logic [191:0] bank_bm,
  input  logic [191:0] bank_dout,

  // row-pass reads of the transform
  input  logic [5:0]   tf_read,
  input  logic [53:0]  tf_address,

  // finished tiles
  output logic         job_valid,
  input  logic         job_ready,
  output logic [2:0]   job_slot,
  output logic [1:0]   job_commit_slot
);

  // packet being received
  logic                   header_take;
  logic                   header_clk;
  logic [2:0]             packet_slot;
  logic                   packet_first;
  logic                   packet_final;
  logic [3:0]             packet_shift;
  logic [2:0]             packet_width;
  logic [1:0]             packet_commit;
  logic                   receiving;
  logic                   word_take;
  logic [2:0]             fill_lane;
  logic [5:0]             fill_block;
  logic [5:0]             last_block;
  logic                   block_done;
  logic                   fill_full;
  logic [31:0]            fill_word [6];

  // block being refined
  logic                   transfer;
  logic                   work_clk;
  logic                   work_param_clk;
  logic [31:0]            work_word [6];
  logic [2:0]             work_slot;
  logic                   work_first;
  logic                   work_final;
  logic [1:0]             work_commit;
  logic [3:0]             column_shift [3];
  logic [2:0]             column_width [3];
  logic                   column_first [3];
  logic [4:0]             work_left;
  logic [4:0]             work_unread;
  logic [4:0]             block_groups;

  // read-modify-write pipeline
  logic                   bank_free;
  logic                   read_source;
  logic                   do_read;
  logic                   do_write;
  logic                   read_delay1;
  logic                   read_delay2;
  logic [5:0]             read_group;
  logic [8:0]             read_address;
  logic                   dout_clk;
  logic [31:0]            dout_word [6];
  logic                   first_add;
  logic                   do_add;
  logic [5:0]             add_group;
  logic                   sum_clk;
  logic [31:0]            sum_word [6];
  logic                   sum_valid;
  logic [8:0]             sum_address;
  logic                   sum_job;
  logic [1:0]             sum_commit;

  // job queue
  logic                   job_push;
  logic                   job_pop;
  logic [1:0]             job_write_pointer;
  logic [1:0]             job_read_pointer;
  logic [2:0]             job_count;
  logic [4:0]             job_entry [4];

  // Give the even and odd values of the lowest chunk, sign-extended to 16 bits
  function automatic logic [31:0] chunk_values(input logic [31:0] word, input logic [2:0] width_log2);
    case (width_log2)
      3'd0: return {{15{word[1]}}, word[1], {15{word[0]}}, word[0]};
      3'd1: return {{14{word[3]}}, word[3:2], {14{word[1]}}, word[1:0]};
      3'd2: return {{12{word[7]}}, word[7:4], {12{word[3]}}, word[3:0]};
      3'd3: return {{8{word[15]}}, word[15:8], {8{word[7]}}, word[7:0]};
      default: return word;
    endcase
  endfunction

  // Move the next chunk to the bottom
  function automatic logic [31:0] next_chunks(input logic [31:0] word, input logic [2:0] width_log2);
    case (width_log2)
      3'd0: return {2'b00, word[31:2]};
      3'd1: return {4'h0, word[31:4]};
      3'd2: return {8'h00, word[31:8]};
      3'd3: return {16'h0000, word[31:16]};
      default: return '0;
    endcase
  endfunction

  // Accept a header once the previous packet is received and its last block has left the fill buffer
  assign rf_header_ready = !receiving && !fill_full;
  assign header_take = rf_header_valid && rf_header_ready;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_slot <= '0;
      packet_first <= 1'b0;
      packet_final <= 1'b0;
      packet_shift <= '0;
      packet_width <= '0;
      packet_commit <= '0;
    end else begin
      packet_slot <= rf_slot;
      packet_first <= rf_first;
      packet_final <= rf_final;
      packet_shift <= rf_shift;
      packet_width <= rf_width_log2;
      packet_commit <= rf_commit_slot;
    end
  end

  // Count payload words into blocks of six, one word per lane
  assign rf_ready = receiving && !fill_full;
  assign word_take = rf_valid && rf_ready;
  assign block_done = word_take && (fill_lane == 3'd5);
  assign last_block = 6'((7'd4 << packet_width) - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (header_take) begin
      receiving <= 1'b1;
    end else if (block_done && (fill_block == last_block)) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_lane <= '0;
    end else if (word_take) begin
      fill_lane <= (fill_lane == 3'd5) ? 3'd0 : fill_lane + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_block <= '0;
    end else if (header_take) begin
      fill_block <= '0;
    end else if (block_done) begin
      fill_block <= fill_block + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_full <= 1'b0;
    end else if (block_done) begin
      fill_full <= 1'b1;
    end else if (transfer) begin
      fill_full <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_fill
    logic        fill_enable;
    logic        fill_clk;
    logic [31:0] word;

    assign fill_enable = word_take && (fill_lane == 3'(lane));

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_enable),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rf_data;
      end
    end

    assign fill_word[lane] = word;
  end

  // Move a full block to the work registers as the last group of the previous block is added
  assign block_groups = 5'd16 >> packet_width;
  assign transfer = fill_full && ((work_left == 5'd0) || (do_add && (work_left == 5'd1)));

  clock_gate u_work_param_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (work_param_clk)
  );

  always_ff @(posedge work_param_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_slot <= '0;
      work_first <= 1'b0;
      work_final <= 1'b0;
      work_commit <= '0;
    end else begin
      work_slot <= packet_slot;
      work_first <= packet_first;
      work_final <= packet_final;
      work_commit <= packet_commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_left <= '0;
    end else if (transfer) begin
      work_left <= block_groups;
    end else if (do_add) begin
      work_left <= work_left - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_unread <= '0;
    end else if (transfer) begin
      work_unread <= block_groups - {4'd0, do_read};
    end else if (do_read) begin
      work_unread <= work_unread - 5'd1;
    end
  end

  // Leave the transform every cycle in which it reads. It reads all six banks together and never in two
  // cycles running, so the refinement loses at most one cycle at a time.
  assign bank_free = !(|tf_read);

  // Write a finished group first, else read the next one. Reads are at least two cycles apart, so the
  // previous sum has been written by the time the next add overwrites it. No bypass is needed, because
  // a packet reads the 64 groups of its slot in order and writes each within four cycles of its read.
  assign do_write = bank_free && sum_valid;
  assign read_source = transfer ? !packet_first : (!work_first && (work_unread != 5'd0));
  assign do_read = bank_free && !sum_valid && !read_delay1 && read_source;
  assign read_address = {transfer ? packet_slot : work_slot, read_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= '0;
    end else if (do_read) begin
      read_group <= read_group + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
    end else begin
      read_delay1 <= do_read;
      read_delay2 <= read_delay1;
    end
  end

  // Capture the read words straight from the banks
  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_delay1),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  for (genvar lane = 0; lane < 6; lane++) begin : g_dout
    always_ff @(posedge dout_clk or negedge rst_n) begin
      if (!rst_n) begin
        dout_word[lane] <= '0;
      end else begin
        dout_word[lane] <= bank_dout[lane*32 +: 32];
      end
    end
  end

  // Add a group two cycles after its read, or at once in a first packet
  assign first_add = work_first && (work_left != 5'd0) && (!sum_valid || do_write);
  assign do_add = read_delay2 || first_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_group <= '0;
    end else if (do_add) begin
      add_group <= add_group + 6'd1;
    end
  end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (transfer || do_add),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (do_add),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Each bank column (lanes 0 and 1, 2 and 3, 4 and 5, whose banks face each other across the
  // bank channel) keeps its own copy of the block's shift, width and first flag, loaded from
  // the packet registers on the same clock as the work registers, so column_first equals
  // work_first at all times. Single work_shift and work_width registers driving all six lanes
  // along the channel missed setup by 1.0 to 2.0 ns at sign-off's slow corner after routing
  // (runs r10-f3, r12-release and r13, into the bank write data). A copy per lane (run r14)
  // met timing but took the scan netlist to 54.1% of the core, over the 54% that sized the die;
  // a copy per column halves the added registers. The keep attribute stops synthesis from
  // merging the copies back into one register.
  for (genvar column = 0; column < 3; column++) begin : g_column
    logic [3:0] shift;
    logic [2:0] width;
    logic       first;

    (* keep *) always_ff @(posedge work_param_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= '0;
        width <= '0;
        first <= 1'b0;
      end else begin
        shift <= packet_shift;
        width <= packet_width;
        first <= packet_first;
      end
    end

    assign column_shift[column] = shift;
    assign column_width[column] = width;
    assign column_first[column] = first;
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [15:0] even_value;
    logic [15:0] odd_value;
    logic [15:0] even_base;
    logic [15:0] odd_base;
    logic [31:0] word;
    logic [31:0] shifted;
    logic [3:0]  lane_shift;
    logic [2:0]  lane_width;
    logic        lane_first;

    assign lane_shift = column_shift[lane / 2];
    assign lane_width = column_width[lane / 2];
    assign lane_first = column_first[lane / 2];

    assign word = work_word[lane];

    // Sign-extend the two values of the lowest chunk and drop that chunk
    assign {odd_value, even_value} = chunk_values(word, lane_width);
    assign shifted = next_chunks(word, lane_width);

    assign even_base = lane_first ? 16'h0000 : dout_word[lane][15:0];
    assign odd_base = lane_first ? 16'h0000 : dout_word[lane][31:16];

    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        work_word[lane] <= '0;
      end else if (transfer) begin
        work_word[lane] <= fill_word[lane];
      end else begin
        work_word[lane] <= shifted;
      end
    end

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_word[lane] <= '0;
      end else begin
        sum_word[lane] <= {odd_base + (odd_value << lane_shift), even_base + (even_value << lane_shift)};
      end
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_address <= '0;
      sum_job <= 1'b0;
      sum_commit <= '0;
    end else begin
      sum_address <= {work_slot, add_group};
      sum_job <= work_final && (add_group == 6'd63);
      sum_commit <= work_commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (do_add) begin
      sum_valid <= 1'b1;
    end else if (do_write) begin
      sum_valid <= 1'b0;
    end
  end

  // Drive the bank ports, transform first
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    assign bank_men[bank] = tf_read[bank] || do_read || do_write;
    assign bank_ren[bank] = tf_read[bank] || do_read;
    assign bank_wen[bank] = do_write;
    assign bank_addr[bank*9 +: 9] = tf_read[bank] ? tf_address[bank*9 +: 9] : (do_write ? sum_address : read_address);
    assign bank_din[bank*32 +: 32] = sum_word[bank];
  end

  assign bank_bm = '1;

  // Queue a job when the last write of a final packet lands. Every queued job holds one of the
  // four commit slots, so four entries never overflow.
  assign job_push = do_write && sum_job;
  assign job_pop = job_valid && job_ready;
  assign job_valid = job_count != 3'd0;
  assign {job_slot, job_commit_slot} = job_entry[job_read_pointer];

  for (genvar entry = 0; entry < 4; entry++) begin : g_job
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_entry[entry] <= '0;
      end else if (job_push && (job_write_pointer == 2'(entry))) begin
        job_entry[entry] <= {sum_address[8:6], sum_commit};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write_pointer <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 2'd1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
      end
      job_count <= job_count + {2'b00, job_push} - {2'b00, job_pop};
    end
  end

endmodule
