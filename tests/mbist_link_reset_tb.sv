// Self-test with a link reset at the hand-over

`timescale 1ns/1ps

module mbist_link_reset_tb;

  parameter int CYCLE_LIMIT = 200000;
  parameter int REPORT_CYCLES = 20000;

  // Test length from mbist_start to mbist_done without a link reset
  localparam int SHORTEST = 75000;
  localparam int LONGEST = 78000;

  localparam real CORE_PERIOD = 8.47;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 3.37;
  localparam real RESET_PULSE = 100.0;
  localparam real START_DELAY = 2000.0;
  localparam real AFULL_GRACE = 200.0;
  localparam real LINK_PULSE = 50.0;
  localparam real EARLY_DELAY = 1000.0;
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

  string  stuck_memory = "";
  string  stuck_port = "";
  string  pulse_text = "none";
  bit     expect_fail = 1'b0;
  bit     pulse_after = 1'b0;
  bit     pulse_early = 1'b0;
  int     offset_ps = 0;
  bit     running = 1'b0;
  bit     watching = 1'b0;
  bit     afull_checked = 1'b0;
  bit     handover = 1'b0;
  int     cycles = 0;
  int     errors = 0;
  int     afull_low = 0;
  int     pixel_beats = 0;
  int     core_flags = 0;
  int     link_flags = 0;
  int     pulses = 0;
  realtime acknowledge_time = -1.0;
  realtime pulse_time = -1.0;
  realtime done_time = -1.0;
  logic   result;

  task automatic fail(input string message);
    errors++;
    $display("mbist_link_reset: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Count core cycles from mbist_start to mbist_done
  always @(posedge core_clk) begin
    if (running) begin
      cycles++;
      if (cycles % REPORT_CYCLES == 0) begin
        $display("mbist_link_reset: cycle %0d, %0.1f ns, mbist_done %b, link engine port enables %b",
                 cycles, $realtime, mbist_done, dut.u_core.u_mbist_link.bist_enable);
        $fflush;
      end
    end
  end

  // Keep the link closed and the pixel port idle while the test runs
  always @(posedge rx_clk) begin
    if (afull_checked && !mbist_done && rx_afull !== 1'b1) begin
      afull_low++;
      if (afull_low <= 5)
        fail($sformatf("rx_afull is %b while the self-test runs", rx_afull));
    end
    if (watching && pix_valid !== 1'b0) begin
      pixel_beats++;
      if (pixel_beats <= 5)
        fail($sformatf("pix_valid is %b after reset", pix_valid));
    end
  end

  // Count the compare failures of each engine
  always @(posedge dut.u_core.u_mbist_core.march_fail) begin
    if (running) begin
      core_flags++;
      $display("mbist_link_reset: the core engine flagged port %0d at cycle %0d",
               dut.u_core.u_mbist_core.port, cycles);
    end
  end

  always @(posedge dut.u_core.u_mbist_link.march_fail) begin
    if (running) begin
      link_flags++;
      $display("mbist_link_reset: the link engine flagged port %0d at cycle %0d",
               dut.u_core.u_mbist_link.port, cycles);
    end
  end

  // Log the hand-over signals from the first link request on
  always @(posedge dut.u_core.u_mbist_core.link_request)
    handover = 1'b1;

  always @(dut.u_core.u_mbist_core.link_request or dut.u_core.u_mbist_core.acknowledge_sync or
           dut.u_core.u_mbist_core.fail_seen or dut.u_core.u_mbist_core.state or
           dut.u_core.u_mbist_link.acknowledge or dut.u_core.u_mbist_link.fail or
           dut.u_core.u_mbist_link.state or dut.u_core.link_tile_rst_n or link_rst_n)
    if (handover && !mbist_done)
      $display("mbist_link_reset: %0.3f ns, link_rst_n %b, link reset %b, link engine %s acknowledge %b fail %b, core engine %s request %b acknowledge_sync %b fail_seen %b",
               $realtime, link_rst_n, dut.u_core.link_tile_rst_n,
               dut.u_core.u_mbist_link.state.name(), dut.u_core.u_mbist_link.acknowledge, dut.u_core.u_mbist_link.fail,
               dut.u_core.u_mbist_core.state.name(), dut.u_core.u_mbist_core.link_request,
               dut.u_core.u_mbist_core.acknowledge_sync, dut.u_core.u_mbist_core.fail_seen);

  // Pulse link_rst_n at the chosen offset after the link engine's first acknowledge
  initial begin
    @(posedge dut.u_core.u_mbist_link.acknowledge);
    acknowledge_time = $realtime;
    $display("mbist_link_reset: link engine acknowledge rose at %0.3f ns", acknowledge_time);
    if (pulse_after) begin
      #(offset_ps * 1ps);
      pulse_link_reset();
    end
  end

  // Pulse it instead while the link engine tests commit buffer 1
  initial begin
    @(posedge dut.u_core.u_mbist_link.bist_enable[2]);
    if (pulse_early) begin
      #(EARLY_DELAY);
      if (acknowledge_time >= 0.0)
        fail("the link engine acknowledged before the early pulse");
      pulse_link_reset();
    end
  end

  task automatic pulse_link_reset();
    pulse_time = $realtime;
    pulses++;
    link_rst_n = 1'b0;
    $display("mbist_link_reset: link_rst_n low at %0.3f ns", pulse_time);
    #(LINK_PULSE);
    link_rst_n = 1'b1;
    $display("mbist_link_reset: link_rst_n high at %0.3f ns", $realtime);
  endtask

  initial begin
    // Read the fault and the pulse
    void'($value$plusargs("stuck_memory=%s", stuck_memory));
    void'($value$plusargs("stuck_port=%s", stuck_port));
    expect_fail = stuck_memory.len() != 0;
    if ($value$plusargs("pulse_offset_ps=%d", offset_ps)) begin
      pulse_after = 1'b1;
      pulse_text = $sformatf("%0.3f ns after the acknowledge", offset_ps / 1000.0);
    end else if ($test$plusargs("pulse_early")) begin
      pulse_early = 1'b1;
      pulse_text = "during the link ports";
    end
    $display("mbist_link_reset: fault %s %s, link_rst_n pulse %s, mbist_fail %0d expected",
             expect_fail ? stuck_memory : "none", stuck_port, pulse_text, expect_fail);

    // Release both resets between clock edges
    #(RESET_PULSE);
    @(negedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    watching = 1'b1;
    $display("mbist_link_reset: resets released at %0.3f ns", $realtime);

    // Start the self-test about 2 us later, between clock edges
    #(START_DELAY);
    @(negedge core_clk);
    #1.7;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b before the start", mbist_done, mbist_fail));
    mbist_start = 1'b1;
    running = 1'b1;
    $display("mbist_link_reset: mbist_start raised at %0.3f ns", $realtime);
    $fflush;
    #(AFULL_GRACE);
    afull_checked = 1'b1;

    // Wait for mbist_done under the watchdog
    while (mbist_done !== 1'b1) begin
      @(posedge core_clk);
      if (cycles >= CYCLE_LIMIT) begin
        fail($sformatf("watchdog, mbist_done %b after %0d core cycles", mbist_done, cycles));
        $display("SUMMARY none %b %0d", mbist_fail, cycles);
        $display("RUN FAIL");
        $fatal(1, "watchdog");
      end
    end
    running = 1'b0;
    done_time = $realtime;
    result = mbist_fail;
    $display("mbist_link_reset: mbist_done at %0.3f ns after %0d core cycles, mbist_fail %b",
             done_time, cycles, mbist_fail);

    // Check that the result holds with mbist_start still high, also through a late pulse
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== result) begin
        fail($sformatf("result changed to mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
        break;
      end
    end

    // Judge the result, the pulse and the engine that saw the fault
    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    if ((pulse_after || pulse_early) && pulses != 1)
      fail($sformatf("link_rst_n pulsed %0d times, not once", pulses));
    if (pulse_time > done_time)
      $display("mbist_link_reset: link_rst_n pulsed %0.3f ns after mbist_done, and the result held", pulse_time - done_time);
    if (core_flags != 0)
      fail($sformatf("the core engine flagged %0d times, but it cannot read the faulty port", core_flags));
    if (expect_fail && link_flags == 0)
      fail("the link engine never flagged the faulty port");
    if (!expect_fail && link_flags != 0)
      fail($sformatf("the link engine flagged %0d times without a fault", link_flags));
    if (!expect_fail && !pulse_after && !pulse_early) begin
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles < SHORTEST || cycles > LONGEST)
        fail($sformatf("the test took %0d core cycles, outside %0d to %0d", cycles, SHORTEST, LONGEST));
    end
    $display("mbist_link_reset: acknowledge at %0.3f ns, pulse at %0.3f ns, %0d core and %0d link flags",
             acknowledge_time, pulse_time, core_flags, link_flags);
    $display("SUMMARY %0.3f %b %0d", done_time, mbist_fail, cycles);
    if (errors != 0) begin
      $display("RUN FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("RUN PASS");
    $finish;
  end

endmodule
