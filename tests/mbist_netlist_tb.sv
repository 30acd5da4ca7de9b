// Memory self-test testbench for the chip netlist

`timescale 1ns/1ps

module mbist_netlist_tb;

  parameter int CYCLE_LIMIT = 150000;
  parameter int REPORT_CYCLES = 10000;

  // Test length from mbist_start to mbist_done, for any phase of the two clocks
  localparam int SHORTEST = 75000;
  localparam int LONGEST = 78000;

  localparam real CORE_PERIOD = 8.47;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 3.37;
  localparam real RESET_PULSE = 100.0;
  localparam int START_DELAY = 16;
  localparam int HOLD_CYCLES = 200;
  localparam int PORTS = 14;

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
  string stuck_memory = "";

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

  // Name the port that each engine was testing when its compare failed
  task automatic flag(input string engine);
    int port;

    port = mbist_watch::active;
    if (!running)
      return;
    if (port < 0) begin
      fail($sformatf("the %s engine flagged a fault before any port was tested", engine));
      return;
    end
    mbist_watch::flagged[port]++;
    $display("mbist_netlist: the %s engine flagged %s at cycle %0d", engine, mbist_watch::name[port], cycles);
  endtask

  always @(posedge dut.\u_core.u_mbist_core.march_fail ) flag("core");
  always @(posedge dut.\u_core.u_mbist_link.march_fail ) flag("link");

  // Check that every port ran the whole March C- and that only the faulty memory was flagged
  task automatic judge_ports();
    int tested;
    int named;

    tested = 0;
    named = 0;
    $display("mbist_netlist: %-46s %7s %7s %6s %8s", "port", "writes", "reads", "wrong", "flagged");
    for (int port = 0; port < mbist_watch::name.size(); port++) begin
      bit faulty;

      faulty = expect_fail && mbist_watch::contains(mbist_watch::name[port], stuck_memory);
      $display("mbist_netlist: %-46s %7d %7d %6d %8s", mbist_watch::name[port], mbist_watch::writes[port],
               mbist_watch::reads[port], mbist_watch::wrong[port], mbist_watch::flagged[port] != 0 ? "yes" : "no");
      if (mbist_watch::writes[port] != 5 * mbist_watch::depth[port] ||
          mbist_watch::reads[port] != 5 * mbist_watch::depth[port])
        fail($sformatf("%s took %0d writes and %0d reads, not %0d of each", mbist_watch::name[port],
                       mbist_watch::writes[port], mbist_watch::reads[port], 5 * mbist_watch::depth[port]));
      else
        tested++;
      if (faulty && mbist_watch::wrong[port] == 0)
        fail($sformatf("%s holds the fault but never read a wrong word", mbist_watch::name[port]));
      if (!faulty && mbist_watch::wrong[port] != 0)
        fail($sformatf("%s read %0d wrong words without a fault", mbist_watch::name[port], mbist_watch::wrong[port]));
      if (mbist_watch::flagged[port] != 0 && !faulty)
        fail($sformatf("the self-test flagged %s, which holds no fault", mbist_watch::name[port]));
      if (mbist_watch::flagged[port] == 0 && faulty)
        fail($sformatf("the self-test did not flag %s, which holds the fault", mbist_watch::name[port]));
      if (mbist_watch::flagged[port] != 0)
        named++;
    end
    if (mbist_watch::name.size() != PORTS)
      fail($sformatf("%0d macro ports found, not %0d", mbist_watch::name.size(), PORTS));
    $display("mbist_netlist: %0d of %0d ports ran March C- in full, %0d flagged", tested, mbist_watch::name.size(), named);
  endtask

  initial begin
    if ($test$plusargs("expect_fail"))
      expect_fail = 1'b1;
    void'($value$plusargs("stuck_memory=%s", stuck_memory));
    if (expect_fail && stuck_memory.len() == 0) begin
      $display("mbist_netlist: +expect_fail needs +stuck_memory");
      $display("MBIST FAIL");
      $fatal(1);
    end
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
    if (cycles < SHORTEST || cycles > LONGEST)
      fail($sformatf("the test took %0d core cycles, outside %0d to %0d", cycles, SHORTEST, LONGEST));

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
    judge_ports();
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
