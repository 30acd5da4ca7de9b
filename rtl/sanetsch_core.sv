// Sanetsch-RDD core

module sanetsch_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        status_error,
  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  output logic        rx_afull,
  output logic        pix_clk,
  output logic        pix_valid,
  output logic        pix_sot,
  output logic [31:0] pix_data
);

  // clocks and resets
  logic         clk;
  logic         link_clk;
  logic         core_only_rst_n;
  logic         core_tile_rst_n;
  logic         link_tile_rst_n;

  // receive and payload
  logic         write_valid;
  logic [31:0]  write_data;
  logic         write_almost_full;
  logic         fifo_valid;
  logic [31:0]  fifo_data;
  logic         fifo_ready;

  // configuration
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [23:0]  cfg_value;
  logic         packet_error;
  logic [7:0]   frame_width;
  logic [23:0]  fb_base;
  logic [2:0]   cache_log2;

  // lossless path
  logic         ll_valid;
  logic         ll_ready;
  logic [31:0]  ll_data;
  logic         ll_start;
  logic         ll_last;
  logic         tile_begin;
  logic [1:0]   tile_slot;
  logic [2:0]   tile_cache_log2;
  logic         bin_valid;
  logic         bin;
  logic         bin_ready;
  logic         tile_done;
  logic [6:0]   context_zero;
  logic [6:0]   context_one;
  logic         lp_valid;
  logic         lp_ready;
  logic [23:0]  lp_pixel;
  logic [1:0]   lp_slot;
  logic [7:0]   lp_index;
  logic         lp_last;

  // refinement and transform
  logic         rf_header_valid;
  logic         rf_header_ready;
  logic [2:0]   rf_slot;
  logic         rf_first;
  logic         rf_final;
  logic [3:0]   rf_shift;
  logic [2:0]   rf_width_log2;
  logic [1:0]   rf_commit_slot;
  logic         rf_valid;
  logic         rf_ready;
  logic [31:0]  rf_data;
  logic         slot_release;
  logic [2:0]   slot_release_index;
  logic [5:0]   bank_men;
  logic [5:0]   bank_wen;
  logic [5:0]   bank_ren;
  logic [53:0]  bank_addr;
  logic [191:0] bank_din;
  logic [191:0] bank_bm;
  logic [191:0] bank_dout;
  logic [5:0]   tf_read;
  logic [53:0]  tf_address;
  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_slot;
  logic [1:0]   job_commit_slot;
  logic [1:0]   tp_men;
  logic [1:0]   tp_wen;
  logic [1:0]   tp_ren;
  logic [15:0]  tp_addr;
  logic [95:0]  tp_din;
  logic [95:0]  tp_dout;
  logic         convert_valid;
  logic [1:0]   convert_slot;
  logic [3:0]   convert_row;
  logic [2:0]   convert_pair;
  logic         convert_last;
  logic [47:0]  convert_even;
  logic [47:0]  convert_odd;
  logic         cp_valid;
  logic [1:0]   cp_slot;
  logic [3:0]   cp_row;
  logic [2:0]   cp_pair;
  logic [23:0]  cp_pixel_even;
  logic [23:0]  cp_pixel_odd;
  logic         cp_last;

  // commit slots and pixel port
  logic         commit_free;
  logic [1:0]   commit_next_slot;
  logic         commit_take;
  logic [23:0]  commit_address;
  logic [1:0]   commit_write;
  logic [8:0]   commit_write_address;
  logic [63:0]  commit_write_data;
  logic [63:0]  commit_a_dout;
  logic [3:0]   slot_ready;
  logic [95:0]  slot_address;
  logic [2:0]   release_gray;
  logic [1:0]   commit_read;
  logic [8:0]   commit_read_address;
  logic [63:0]  commit_b_dout;

  // self-test
  logic         mbist_running;
  logic         mbist_active;
  logic         link_request;
  logic         link_acknowledge;
  logic         link_fail;
  logic [10:0]  core_bist_enable;
  logic [10:0]  core_bist_men;
  logic         core_bist_wen;
  logic         core_bist_ren;
  logic [8:0]   core_bist_address;
  logic         core_bist_data;
  logic [2:0]   link_bist_enable;
  logic [2:0]   link_bist_men;
  logic         link_bist_wen;
  logic         link_bist_ren;
  logic [8:0]   link_bist_address;
  logic         link_bist_data;
  logic [31:0]  fifo_a_dout;
  logic [31:0]  fifo_b_dout;

  // Clocks and resets
  clock_reset u_clock_reset (
    .core_clk_in     (core_clk),
    .rx_clk_in       (rx_clk),
    .core_rst_n_in   (core_rst_n),
    .link_rst_n_in   (link_rst_n),
    .test_mode       (test_mode),
    .core_clk        (clk),
    .link_clk        (link_clk),
    .core_rst_n      (core_only_rst_n),
    .core_tile_rst_n (core_tile_rst_n),
    .link_tile_rst_n (link_tile_rst_n)
  );

  // Forward the inverted link clock, delayed in layout
  assign pix_clk = ~link_clk;

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

  // Receive
  rx_link u_rx_link (
    .clk               (link_clk),
    .rst_n             (link_tile_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_afull          (rx_afull),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_almost_full (write_almost_full),
    .mbist_active      (mbist_active)
  );

  payload_fifo u_payload_fifo (
    .scan_en           (scan_en),
    .link_clk          (link_clk),
    .link_rst_n        (link_tile_rst_n),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_almost_full (write_almost_full),
    .core_clk          (clk),
    .core_rst_n        (core_tile_rst_n),
    .read_valid        (fifo_valid),
    .read_data         (fifo_data),
    .read_ready        (fifo_ready),
    .a_bist_en         (link_bist_enable[0]),
    .a_bist_men        (link_bist_men[0]),
    .a_bist_wen        (link_bist_wen),
    .a_bist_ren        (link_bist_ren),
    .a_bist_addr       (link_bist_address),
    .a_bist_din        ({32{link_bist_data}}),
    .a_bist_bm         ({32{1'b1}}),
    .a_bist_dout       (fifo_a_dout),
    .b_bist_en         (core_bist_enable[8]),
    .b_bist_men        (core_bist_men[8]),
    .b_bist_wen        (core_bist_wen),
    .b_bist_ren        (core_bist_ren),
    .b_bist_addr       (core_bist_address),
    .b_bist_din        ({32{core_bist_data}}),
    .b_bist_bm         ({32{1'b1}}),
    .b_bist_dout       (fifo_b_dout)
  );

  // Packets and configuration
  packet_parser u_packet_parser (
    .clk                (clk),
    .rst_n              (core_tile_rst_n),
    .scan_en            (scan_en),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_ready         (fifo_ready),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_value          (cfg_value),
    .frame_width        (frame_width),
    .fb_base            (fb_base),
    .cache_log2         (cache_log2),
    .packet_error       (packet_error),
    .ll_valid           (ll_valid),
    .ll_ready           (ll_ready),
    .ll_data            (ll_data),
    .ll_start           (ll_start),
    .ll_last            (ll_last),
    .rf_header_valid    (rf_header_valid),
    .rf_header_ready    (rf_header_ready),
    .rf_slot            (rf_slot),
    .rf_first           (rf_first),
    .rf_final           (rf_final),
    .rf_shift           (rf_shift),
    .rf_width_log2      (rf_width_log2),
    .rf_commit_slot     (rf_commit_slot),
    .rf_valid           (rf_valid),
    .rf_ready           (rf_ready),
    .rf_data            (rf_data),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .commit_free        (commit_free),
    .commit_next_slot   (commit_next_slot),
    .commit_take        (commit_take),
    .commit_address     (commit_address)
  );

  config_regs u_config_regs (
    .clk          (clk),
    .rst_n        (core_tile_rst_n),
    .scan_en      (scan_en),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_value    (cfg_value),
    .packet_error (packet_error),
    .frame_width  (frame_width),
    .fb_base      (fb_base),
    .cache_log2   (cache_log2),
    .status_error (status_error)
  );

  // Lossless path
  arith_decoder u_arith_decoder (
    .clk             (clk),
    .rst_n           (core_tile_rst_n),
    .scan_en         (scan_en),
    .ll_valid        (ll_valid),
    .ll_ready        (ll_ready),
    .ll_data         (ll_data),
    .ll_start        (ll_start),
    .ll_last         (ll_last),
    .tile_begin      (tile_begin),
    .tile_slot       (tile_slot),
    .tile_cache_log2 (tile_cache_log2),
    .bin_valid       (bin_valid),
    .bin             (bin),
    .bin_ready       (bin_ready),
    .tile_done       (tile_done),
    .context_zero    (context_zero),
    .context_one     (context_one)
  );

  lossless_builder u_lossless_builder (
    .clk             (clk),
    .rst_n           (core_tile_rst_n),
    .scan_en         (scan_en),
    .tile_begin      (tile_begin),
    .tile_slot       (tile_slot),
    .tile_cache_log2 (tile_cache_log2),
    .bin_valid       (bin_valid),
    .bin             (bin),
    .bin_ready       (bin_ready),
    .tile_done       (tile_done),
    .context_zero    (context_zero),
    .context_one     (context_one),
    .lp_valid        (lp_valid),
    .lp_ready        (lp_ready),
    .lp_pixel        (lp_pixel),
    .lp_slot         (lp_slot),
    .lp_index        (lp_index),
    .lp_last         (lp_last)
  );

  // Refinement and coefficient banks
  refine_unit u_refine_unit (
    .clk             (clk),
    .rst_n           (core_tile_rst_n),
    .scan_en         (scan_en),
    .rf_header_valid (rf_header_valid),
    .rf_header_ready (rf_header_ready),
    .rf_slot         (rf_slot),
    .rf_first        (rf_first),
    .rf_final        (rf_final),
    .rf_shift        (rf_shift),
    .rf_width_log2   (rf_width_log2),
    .rf_commit_slot  (rf_commit_slot),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_data         (rf_data),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr),
    .bank_din        (bank_din),
    .bank_bm         (bank_bm),
    .bank_dout       (bank_dout),
    .tf_read         (tf_read),
    .tf_address      (tf_address),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_commit_slot (job_commit_slot)
  );

  sram_1p_512x32 u_coef_bank [5:0] (
    .clk       (clk),
    .men       (bank_men),
    .wen       (bank_wen),
    .ren       (bank_ren),
    .addr      (bank_addr),
    .din       (bank_din),
    .bm        (bank_bm),
    .dout      (bank_dout),
    .bist_en   (core_bist_enable[5:0]),
    .bist_men  (core_bist_men[5:0]),
    .bist_wen  (core_bist_wen),
    .bist_ren  (core_bist_ren),
    .bist_addr (core_bist_address),
    .bist_din  ({32{core_bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  // Transform
  transform u_transform (
    .clk                (clk),
    .rst_n              (core_tile_rst_n),
    .scan_en            (scan_en),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_slot           (job_slot),
    .job_commit_slot    (job_commit_slot),
    .tf_read            (tf_read),
    .tf_address         (tf_address),
    .bank_dout          (bank_dout),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .tp_men             (tp_men),
    .tp_wen             (tp_wen),
    .tp_ren             (tp_ren),
    .tp_addr            (tp_addr),
    .tp_din             (tp_din),
    .tp_dout            (tp_dout),
    .convert_valid      (convert_valid),
    .convert_slot       (convert_slot),
    .convert_row        (convert_row),
    .convert_pair       (convert_pair),
    .convert_last       (convert_last),
    .convert_even       (convert_even),
    .convert_odd        (convert_odd)
  );

  sram_1p_256x48 u_transpose [1:0] (
    .clk       (clk),
    .men       (tp_men),
    .wen       (tp_wen),
    .ren       (tp_ren),
    .addr      (tp_addr),
    .din       (tp_din),
    .bm        ({96{1'b1}}),
    .dout      (tp_dout),
    .bist_en   (core_bist_enable[7:6]),
    .bist_men  (core_bist_men[7:6]),
    .bist_wen  (core_bist_wen),
    .bist_ren  (core_bist_ren),
    .bist_addr (core_bist_address[7:0]),
    .bist_din  ({48{core_bist_data}}),
    .bist_bm   ({48{1'b1}})
  );

  color_convert u_color_convert (
    .clk           (clk),
    .rst_n         (core_tile_rst_n),
    .scan_en       (scan_en),
    .convert_valid (convert_valid),
    .convert_slot  (convert_slot),
    .convert_row   (convert_row),
    .convert_pair  (convert_pair),
    .convert_last  (convert_last),
    .convert_even  (convert_even),
    .convert_odd   (convert_odd),
    .cp_valid      (cp_valid),
    .cp_slot       (cp_slot),
    .cp_row        (cp_row),
    .cp_pair       (cp_pair),
    .cp_pixel_even (cp_pixel_even),
    .cp_pixel_odd  (cp_pixel_odd),
    .cp_last       (cp_last)
  );

  // Commit slots
  commit_unit u_commit_unit (
    .clk              (clk),
    .rst_n            (core_tile_rst_n),
    .scan_en          (scan_en),
    .commit_free      (commit_free),
    .commit_next_slot (commit_next_slot),
    .commit_take      (commit_take),
    .commit_address   (commit_address),
    .cp_valid         (cp_valid),
    .cp_slot          (cp_slot),
    .cp_row           (cp_row),
    .cp_pair          (cp_pair),
    .cp_pixel_even    (cp_pixel_even),
    .cp_pixel_odd     (cp_pixel_odd),
    .cp_last          (cp_last),
    .lp_valid         (lp_valid),
    .lp_ready         (lp_ready),
    .lp_pixel         (lp_pixel),
    .lp_slot          (lp_slot),
    .lp_index         (lp_index),
    .lp_last          (lp_last),
    .buffer_write     (commit_write),
    .buffer_address   (commit_write_address),
    .buffer_data      (commit_write_data),
    .slot_ready       (slot_ready),
    .slot_address     (slot_address),
    .release_gray     (release_gray)
  );

  // Write port A from the core and read port B from the link
  sram_2p_512x32 u_commit_buffer [1:0] (
    .a_clk       (clk),
    .a_men       (commit_write),
    .a_wen       (commit_write),
    .a_ren       (2'b00),
    .a_addr      (commit_write_address),
    .a_din       (commit_write_data),
    .a_bm        ({64{1'b1}}),
    .a_dout      (commit_a_dout),
    .a_bist_en   (core_bist_enable[10:9]),
    .a_bist_men  (core_bist_men[10:9]),
    .a_bist_wen  (core_bist_wen),
    .a_bist_ren  (core_bist_ren),
    .a_bist_addr (core_bist_address),
    .a_bist_din  ({32{core_bist_data}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_clk       (link_clk),
    .b_men       (commit_read),
    .b_wen       (2'b00),
    .b_ren       (commit_read),
    .b_addr      (commit_read_address),
    .b_din       ({64{1'b0}}),
    .b_bm        ({64{1'b0}}),
    .b_dout      (commit_b_dout),
    .b_bist_en   (link_bist_enable[2:1]),
    .b_bist_men  (link_bist_men[2:1]),
    .b_bist_wen  (link_bist_wen),
    .b_bist_ren  (link_bist_ren),
    .b_bist_addr (link_bist_address),
    .b_bist_din  ({32{link_bist_data}}),
    .b_bist_bm   ({32{1'b1}})
  );

  // Pixel port
  pixel_port u_pixel_port (
    .clk            (link_clk),
    .rst_n          (link_tile_rst_n),
    .slot_ready     (slot_ready),
    .slot_address   (slot_address),
    .release_gray   (release_gray),
    .buffer_read    (commit_read),
    .buffer_address (commit_read_address),
    .buffer_data    ({commit_b_dout[55:32], commit_b_dout[23:0]}),
    .pix_valid      (pix_valid),
    .pix_sot        (pix_sot),
    .pix_data       (pix_data)
  );

  // Memory self-test
  mbist_core u_mbist_core (
    .clk                (clk),
    .rst_n              (core_only_rst_n),
    .scan_en            (scan_en),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .running            (mbist_running),
    .link_request       (link_request),
    .link_acknowledge   (link_acknowledge),
    .link_fail          (link_fail),
    .bist_enable        (core_bist_enable),
    .bist_memory_enable (core_bist_men),
    .bist_write         (core_bist_wen),
    .bist_read          (core_bist_ren),
    .bist_address       (core_bist_address),
    .bist_data          (core_bist_data),
    .bank_dout          (bank_dout),
    .transpose_dout     (tp_dout),
    .fifo_dout          (fifo_b_dout),
    .commit_dout        (commit_a_dout)
  );

  mbist_link u_mbist_link (
    .clk                (link_clk),
    .rst_n              (link_tile_rst_n),
    .scan_en            (scan_en),
    .running            (mbist_running),
    .request            (link_request),
    .acknowledge        (link_acknowledge),
    .fail               (link_fail),
    .mbist_active       (mbist_active),
    .bist_enable        (link_bist_enable),
    .bist_memory_enable (link_bist_men),
    .bist_write         (link_bist_wen),
    .bist_read          (link_bist_ren),
    .bist_address       (link_bist_address),
    .bist_data          (link_bist_data),
    .fifo_dout          (fifo_a_dout),
    .commit_dout        (commit_b_dout)
  );

endmodule
