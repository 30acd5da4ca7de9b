// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  parameter int RESET_CYCLES = 16;
  parameter int RUN_CYCLES = 400;

  localparam real CORE_PERIOD = 8.47;
  localparam real LINK_PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  wire  [1:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;
  wire         status_error;
  wire         rx_afull;
  wire         pix_clk;
  wire         pix_valid;
  wire         pix_sot;
  wire  [31:0] pix_data;

  sanetsch dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .status_error (status_error),
    .rx_clk       (rx_clk),
    .rx_valid     (1'b0),
    .rx_data      (16'h0000),
    .rx_afull     (rx_afull),
    .pix_clk      (pix_clk),
    .pix_valid    (pix_valid),
    .pix_sot      (pix_sot),
    .pix_data     (pix_data)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) rx_clk = ~rx_clk;

  wire [7:0] control = {rx_afull, pix_valid, pix_sot, mbist_done, mbist_fail, status_error, scan_out};

  bit checking = 1'b0;
  int unknown = 0;

  // Judge the control outputs at every edge of either clock once reset has acted
  always @(posedge core_clk or posedge rx_clk) begin
    if (checking && (^control === 1'bx)) begin
      unknown++;
      if (unknown <= 5)
        $display("xprop: %0t ps: rx_afull %b pix_valid %b pix_sot %b mbist_done %b mbist_fail %b status_error %b scan_out %b",
                 $time, rx_afull, pix_valid, pix_sot, mbist_done, mbist_fail, status_error, scan_out);
    end
  end

  initial begin
    $display("xprop: both resets low, core clock %0.2f ns, link clock %0.2f ns, memories at X", CORE_PERIOD, LINK_PERIOD);
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge core_clk);

    $display("xprop: releasing both resets at %0t ps", $time);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == 1 || cycle % 100 == 0)
        $display("xprop: cycle %0d after reset, control outputs %b, %0d unknown samples", cycle, control, unknown);
    end

    if (unknown != 0) begin
      $display("XPROP FAIL: %0d samples with an unknown control output", unknown);
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
