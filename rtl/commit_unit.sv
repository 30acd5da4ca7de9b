// Commit slots and buffer writes

module commit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slot allocation
  output logic        commit_free,
  output logic [1:0]  commit_next_slot,
  input  logic        commit_take,
  input  logic [23:0] commit_address,

  // column pass
  input  logic        cp_valid,
  input  logic [1:0]  cp_slot,
  input  logic [3:0]  cp_row,
  input  logic [2:0]  cp_pair,
  input  logic [23:0] cp_pixel_even,
  input  logic [23:0] cp_pixel_odd,
  input  logic        cp_last,

  // lossless pixels
  input  logic        lp_valid,
  output logic        lp_ready,
  input  logic [23:0] lp_pixel,
  input  logic [1:0]  lp_slot,
  input  logic [7:0]  lp_index,
  input  logic        lp_last,

  // commit buffer port A, buffer 1 in the upper half
  output logic [1:0]  buffer_write,
  output logic [8:0]  buffer_address,
  output logic [63:0] buffer_data,

  // slot state towards the link domain
  output logic [3:0]  slot_ready,
  output logic [95:0] slot_address,
  input  logic [2:0]  release_gray
);

  localparam int ENTRY_WIDTH = 35;

  logic [1:0]                  allocate_pointer;
  logic [3:0]                  slot_busy;
  logic [3:0]                  take_mask;
  logic [3:0]                  release_mask;
  logic [3:0]                  ready_mask;

  logic [4*ENTRY_WIDTH-1:0]    fifo_entry;
  logic [1:0]                  fifo_write_pointer;
  logic [1:0]                  fifo_read_pointer;
  logic [2:0]                  fifo_count;
  logic                        fifo_push;
  logic [3:0]                  fifo_write_mask;
  logic                        fifo_pop;
  logic [ENTRY_WIDTH-1:0]      fifo_head;
  logic                        head_last;
  logic [1:0]                  head_slot;
  logic [7:0]                  head_index;
  logic [23:0]                 head_pixel;

  logic                        write_any;
  logic                        write_clk;
  logic                        write_last;
  logic [1:0]                  write_slot;
  logic [23:0]                 write_even;
  logic [23:0]                 write_odd;

  logic [2:0]                  release_sync;
  logic [2:0]                  release_binary;
  logic [2:0]                  release_count;
  logic                        release_step;

  // Allocate slots as a ring in arrival order
  assign commit_next_slot = allocate_pointer;
  assign commit_free = !slot_busy[allocate_pointer];
  assign take_mask = commit_take ? 4'b0001 << allocate_pointer : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else if (commit_take) begin
      allocate_pointer <= allocate_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy | take_mask) & ~release_mask;
    end
  end

  // Hold each slot's framebuffer address from take to release
  for (genvar slot = 0; slot < 4; slot++) begin : g_address
    logic        address_clk;
    logic [23:0] address;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (take_mask[slot]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= commit_address;
      end
    end

    assign slot_address[slot*24 +: 24] = address;
  end

  // Queue lossless pixels for the cycles the column pass leaves free
  assign lp_ready = fifo_count != 3'd4;
  assign fifo_push = lp_valid && lp_ready;
  assign fifo_pop = !cp_valid && fifo_count != 3'd0;
  assign fifo_write_mask = fifo_push ? 4'b0001 << fifo_write_pointer : 4'b0000;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write_mask[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {lp_last, lp_slot, lp_index, lp_pixel};
      end
    end

    assign fifo_entry[entry*ENTRY_WIDTH +: ENTRY_WIDTH] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  assign fifo_head = fifo_entry[fifo_read_pointer*ENTRY_WIDTH +: ENTRY_WIDTH];
  assign {head_last, head_slot, head_index, head_pixel} = fifo_head;

  // Register the write port, column pass first
  assign write_any = cp_valid || fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      write_last <= 1'b0;
    end else begin
      if (cp_valid) begin
        buffer_write <= 2'b11;
      end else if (fifo_pop) begin
        buffer_write <= head_index[0] ? 2'b10 : 2'b01;
      end else begin
        buffer_write <= 2'b00;
      end
      write_last <= cp_valid ? cp_last : fifo_pop && head_last;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_address <= '0;
      write_slot <= '0;
      write_even <= '0;
      write_odd <= '0;
    end else if (cp_valid) begin
      buffer_address <= {cp_slot, cp_row, cp_pair};
      write_slot <= cp_slot;
      write_even <= cp_pixel_even;
      write_odd <= cp_pixel_odd;
    end else begin
      buffer_address <= {head_slot, head_index[7:4], head_index[3:1]};
      write_slot <= head_slot;
      write_even <= head_pixel;
      write_odd <= head_pixel;
    end
  end

  assign buffer_data = {8'h00, write_odd, 8'h00, write_even};

  // Mark a slot ready on the edge that writes its last pixel
  assign ready_mask = write_last ? 4'b0001 << write_slot : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      slot_ready <= (slot_ready | ready_mask) & ~release_mask;
    end
  end

  // Free slots in ring order as the release pointer advances
  sync_2ff #(
    .WIDTH (3)
  ) u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_gray),
    .q     (release_sync)
  );

  assign release_binary[2] = release_sync[2];
  assign release_binary[1] = release_sync[2] ^ release_sync[1];
  assign release_binary[0] = release_sync[2] ^ release_sync[1] ^ release_sync[0];
  assign release_step = release_binary != release_count;

  // Drop the ready flag when the slot is freed, not when it is taken again. The pixel port then sees it
  // fall long before it comes back to this slot, which is three tiles later.
  assign release_mask = release_step ? 4'b0001 << release_count[1:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (release_step) begin
      release_count <= release_count + 3'd1;
    end
  end

endmodule
