// Clocks and reset synchronizers

module clock_reset (
  input  logic core_clk_in,
  input  logic rx_clk_in,
  input  logic core_rst_n_in,
  input  logic link_rst_n_in,
  input  logic test_mode,
  output logic core_clk,
  output logic link_clk,
  output logic core_rst_n,
  output logic core_tile_rst_n,
  output logic link_tile_rst_n
);

  logic either_rst_n;
  logic core_tile_sync_n;
  logic link_tile_sync_n;
  logic core_sync_n;

  // Select the core clock for the link domain in test mode
  assign core_clk = core_clk_in;

  clock_mux u_link_clock_mux (
    .clk0   (rx_clk_in),
    .clk1   (core_clk_in),
    .select (test_mode),
    .clk    (link_clk)
  );

  // Assert the tile datapath reset from either pin
  assign either_rst_n = core_rst_n_in & link_rst_n_in;

  // Release each domain through its own synchronizer
  sync_2ff u_core_tile_sync (
    .clk   (core_clk),
    .rst_n (either_rst_n),
    .d     (1'b1),
    .q     (core_tile_sync_n)
  );

  sync_2ff u_link_tile_sync (
    .clk   (link_clk),
    .rst_n (either_rst_n),
    .d     (1'b1),
    .q     (link_tile_sync_n)
  );

  // Synchronize the core pin alone for the self-test result
  sync_2ff u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_in),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // Bypass the synchronizers in test mode, so that scan controls every reset
  assign core_tile_rst_n = test_mode ? either_rst_n : core_tile_sync_n;
  assign link_tile_rst_n = test_mode ? either_rst_n : link_tile_sync_n;
  assign core_rst_n = test_mode ? core_rst_n_in : core_sync_n;

endmodule
