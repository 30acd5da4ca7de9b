// Pixel port

module pixel_port (
  input  logic        clk,
  input  logic        rst_n,

  // slot state from the core domain
  input  logic [3:0]  slot_ready,
  input  logic [95:0] slot_address,
  output logic [2:0]  release_gray,

  // commit buffer port B, pixel bits of buffer 1 in the upper half
  output logic [1:0]  buffer_read,
  output logic [8:0]  buffer_address,
  input  logic [47:0] buffer_data,

  // pixel beats
  output logic        pix_valid,
  output logic        pix_sot,
  output logic [31:0] pix_data
);

  logic [3:0]  ready_sync;
  logic [3:0]  slot_sent;
  logic [2:0]  send_pointer;
  logic [2:0]  send_next;
  logic [1:0]  slot;
  logic [3:0]  finish_mask;
  logic        start;
  logic        finish;

  logic        read_valid;
  logic        read_header;
  logic [7:0]  read_index;
  logic        data_valid;
  logic        data_header;
  logic        data_buffer;
  logic [23:0] pixel_even;
  logic [23:0] pixel_odd;
  logic        beat_valid;
  logic        beat_header;
  logic        beat_buffer;
  logic [23:0] header_address;
  logic [23:0] pixel;

  // Synchronize the ready flags
  sync_2ff #(
    .WIDTH (4)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slot_ready),
    .q     (ready_sync)
  );

  // Send the slot at the ring pointer once it is ready
  assign slot = send_pointer[1:0];
  assign start = !read_valid && ready_sync[slot] && !slot_sent[slot];
  assign finish = read_valid && !read_header && read_index == 8'hff;
  assign finish_mask = finish ? 4'b0001 << slot : 4'b0000;
  assign send_next = send_pointer + {2'b00, finish};

  // Wait for a sent slot's flag to fall before it can be sent again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sent <= '0;
    end else begin
      slot_sent <= (slot_sent & ready_sync) | finish_mask;
    end
  end

  // Advance the release pointer on the edge that reads the last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pointer <= '0;
      release_gray <= '0;
    end else begin
      send_pointer <= send_next;
      release_gray <= send_next ^ (send_next >> 1);
    end
  end

  // Step through the header and 256 pixels in raster order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_header <= 1'b0;
      read_index <= '0;
    end else if (start) begin
      read_valid <= 1'b1;
      read_header <= 1'b1;
      read_index <= '0;
    end else if (finish) begin
      read_valid <= 1'b0;
      read_index <= '0;
    end else if (read_valid) begin
      read_header <= 1'b0;
      read_index <= read_index + {7'd0, !read_header};
    end
  end

  // Read one buffer per pixel, even columns from buffer 0
  assign buffer_read[0] = read_valid && !read_header && !read_index[0];
  assign buffer_read[1] = read_valid && !read_header && read_index[0];
  assign buffer_address = {slot, read_index[7:4], read_index[3:1]};

  // Track the read data one cycle behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_header <= 1'b0;
      data_buffer <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_header <= read_header;
      data_buffer <= read_index[0];
    end
  end

  // Register both read words straight from the buffers.
  // The read data arrives late in the cycle, so no logic may sit ahead of
  // these flops. An unread buffer holds its output, so both load every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_even <= '0;
      pixel_odd <= '0;
    end else begin
      pixel_even <= buffer_data[23:0];
      pixel_odd <= buffer_data[47:24];
    end
  end

  // Track the registered words one cycle further
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
      beat_buffer <= 1'b0;
    end else begin
      beat_valid <= data_valid;
      beat_header <= data_header;
      beat_buffer <= data_buffer;
    end
  end

  // Select the pixel and register the beat at the port
  assign header_address = slot_address[slot*24 +: 24];
  assign pixel = beat_buffer ? pixel_odd : pixel_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sot <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_valid <= beat_valid;
      pix_sot <= beat_valid && beat_header;
      if (!beat_valid) begin
        pix_data <= '0;
      end else if (beat_header) begin
        pix_data <= {8'h00, header_address};
      end else begin
        pix_data <= {8'h00, pixel};
      end
    end
  end

endmodule
