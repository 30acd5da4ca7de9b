// Payload FIFO between the link and core domains

module payload_fifo (
  input  logic        scan_en,

  // Link side
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_almost_full,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready,

  // Self-test of port A (link)
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  output logic [31:0] a_bist_dout,

  // Self-test of port B (core)
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm,
  output logic [31:0] b_bist_dout
);

  localparam int AlmostFull = 472;

  // Keep four output entries, so that reads issue every cycle through the two-cycle memory pipeline
  // while read_ready stays away from the memory pins
  localparam int QueueDepth = 4;

  // Link side pointers
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_link;
  logic [9:0]  read_binary_decoded;
  logic [9:0]  read_binary_link;
  logic [9:0]  write_used;
  logic        full;
  logic        write_enable;
  logic        write_clk;

  // Core side pointers
  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic [9:0]  read_gray;
  logic [9:0]  write_gray_core;
  logic [9:0]  write_binary_decoded;
  logic [9:0]  write_binary_core;
  logic        empty;
  logic        issue;
  logic        read_clk;

  // Core side read pipeline and output queue
  logic [31:0] ram_dout;
  logic        ram_pending;
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_clk;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  in_flight;
  logic        pop;
  logic [QueueDepth-1:0] queue_load;
  logic [QueueDepth-1:0] queue_shift;
  logic [QueueDepth-1:0] queue_clk;

  // Write when there is room
  assign full = (write_pointer[9] != read_binary_link[9]) && (write_pointer[8:0] == read_binary_link[8:0]);
  assign write_enable = write_valid && !full;
  assign write_pointer_next = write_pointer + 10'd1;

  clock_gate u_write_gate (
    .clk         (link_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Bring the read pointer into the link domain
  sync_2ff #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (read_gray),
    .q     (read_gray_link)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_binary_decoded[i] = ^(read_gray_link >> i);
    end
  end

  // Flag the almost-full level from the link side count
  assign write_used = write_pointer - read_binary_link;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_binary_link <= '0;
      write_almost_full <= 1'b0;
    end else begin
      read_binary_link <= read_binary_decoded;
      write_almost_full <= write_used >= 10'(AlmostFull);
    end
  end

  // Bring the write pointer into the core domain
  sync_2ff #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_binary_decoded[i] = ^(write_gray_core >> i);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary_core <= '0;
    end else begin
      write_binary_core <= write_binary_decoded;
    end
  end

  // Issue a read while the queue has room for every word in flight
  assign empty = read_pointer == write_binary_core;
  assign in_flight = queue_count + {2'b00, ram_pending} + {2'b00, held_valid};
  assign issue = !empty && (in_flight < 3'(QueueDepth));
  assign read_pointer_next = read_pointer + 10'd1;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Store the payload
  sram_2p_512x32 u_ram (
    .a_clk       (link_clk),
    .a_men       (write_enable),
    .a_wen       (write_enable),
    .a_ren       (1'b0),
    .a_addr      (write_pointer[8:0]),
    .a_din       (write_data),
    .a_bm        ('1),
    .a_dout      (a_bist_dout),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   (a_bist_bm),
    .b_clk       (core_clk),
    .b_men       (issue),
    .b_wen       (1'b0),
    .b_ren       (issue),
    .b_addr      (read_pointer[8:0]),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (ram_dout),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_bist_bm   (b_bist_bm)
  );

  assign b_bist_dout = ram_dout;

  // Capture the memory output with no logic in front, because its access time takes most of the cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ram_pending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ram_pending <= issue;
      held_valid <= ram_pending;
    end
  end

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (ram_pending),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= ram_dout;
    end
  end

  // Shift the output queue towards entry 0 on every pop
  assign pop = read_valid && read_ready;
  assign queue_count_next = queue_count + {2'b00, held_valid} - {2'b00, pop};

  always_comb begin
    for (int i = 0; i < QueueDepth; i++) begin
      queue_shift[i] = pop && (3'(i + 1) < queue_count);
      queue_load[i] = queue_shift[i] || (held_valid && (3'(i) == queue_count - {2'b00, pop}));
    end
  end

  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic [31:0] data;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    if (i == QueueDepth - 1) begin : g_last
      always_ff @(posedge queue_clk[i] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          data <= '0;
        end else begin
          data <= held_data;
        end
      end
    end else begin : g_inner
      always_ff @(posedge queue_clk[i] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          data <= '0;
        end else if (queue_shift[i]) begin
          data <= g_queue[i + 1].data;
        end else begin
          data <= held_data;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  assign read_valid = queue_count != 3'd0;
  assign read_data = g_queue[0].data;

endmodule
