// Memory self-test testbench for the chip netlist

`timescale 1ns/1ps

module mbist_netlist_tb;

  parameter int CYCLE_LIMIT = 150000;
  parameter int REPORT_CYCLES = 10000;

  localparam real CORE_PERIOD = 8.47;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 3.37;
  localparam real RESET_PULSE = 100.0;
  localparam int START_DELAY = 16;
  localparam int HOLD_CYCLES = 200;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        mbist_start = 1'b0;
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
    .mbist_start  (mbist_start),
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

  // Run both clocks at their functional periods, out of phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) rx_clk = ~rx_clk;
  end

  bit expect_fail = 1'b0;
  bit watching = 1'b0;
  bit running = 1'b0;
  int afull_low = 0;
  int pixel_beats = 0;
  int cycles = 0;
  int errors = 0;
  logic result;

  task automatic fail(input string message);
    errors++;
    $display("mbist_netlist: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Keep the link and the pixel port idle from reset until mbist_done.
  // The start comes well inside the 64 idle link cycles after reset, so
  // rx_afull must never fall on the way into the self-test.
  always @(posedge rx_clk) begin
    if (watching && !mbist_done) begin
      if (rx_afull !== 1'b1) begin
        afull_low++;
        if (afull_low <= 5)
          fail($sformatf("rx_afull is %b while the self-test runs", rx_afull));
      end
      if (pix_valid !== 1'b0) begin
        pixel_beats++;
        if (pixel_beats <= 5)
          fail($sformatf("pix_valid is %b while the self-test runs", pix_valid));
      end
    end
  end

  // Count core cycles from the start to mbist_done
  always @(posedge core_clk) begin
    if (running) begin
      cycles++;
      if (cycles % REPORT_CYCLES == 0) begin
        $display("mbist_netlist: cycle %0d, %0.1f ns, mbist_done %b, rx_afull %b, pix_valid %b",
                 cycles, $realtime, mbist_done, rx_afull, pix_valid);
        $fflush;
      end
    end
  end

  initial begin
    if ($test$plusargs("expect_fail"))
      expect_fail = 1'b1;
    $display("mbist_netlist: core clock %0.2f ns, link clock %0.2f ns, test_mode 0, mbist_fail %0d expected",
             CORE_PERIOD, LINK_PERIOD, expect_fail);

    // Release both resets between clock edges
    #(RESET_PULSE);
    @(negedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    watching = 1'b1;
    $display("mbist_netlist: resets released at %0.3f ns", $realtime);

    // Check the result flags after reset
    repeat (START_DELAY) @(negedge core_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after reset", mbist_done, mbist_fail));

    // Start the self-test and wait for mbist_done
    #1.7;
    mbist_start = 1'b1;
    running = 1'b1;
    $display("mbist_netlist: mbist_start raised at %0.3f ns", $realtime);
    $fflush;
    while (mbist_done !== 1'b1) begin
      @(posedge core_clk);
      if (cycles >= CYCLE_LIMIT) begin
        fail($sformatf("watchdog, mbist_done %b after %0d core cycles", mbist_done, cycles));
        $display("MBIST FAIL");
        $fatal(1);
      end
    end
    running = 1'b0;
    result = mbist_fail;
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("mbist_netlist: mbist_done after %0d core cycles, %0.1f ns, mbist_fail %b", cycles, $realtime, mbist_fail);

    // Check that the result holds with mbist_start still high
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== result) begin
        fail($sformatf("result changed to mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
        break;
      end
    end

    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    $display("mbist_netlist: rx_afull low at %0d and pix_valid not low at %0d link edges during the test",
             afull_low, pixel_beats);
    if (errors != 0) begin
      $display("MBIST FAIL");
      $fatal(1);
    end
    $display("MBIST PASS");
    $finish;
  end

endmodule
