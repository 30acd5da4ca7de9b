// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAIN0_LENGTH = 0;
  parameter int CHAIN1_LENGTH = 0;
  parameter bit CHAIN0_INVERTED = 1'b0;
  parameter bit CHAIN1_INVERTED = 1'b0;
  parameter int PATTERN_BITS = 512;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int LONGEST = CHAIN0_LENGTH > CHAIN1_LENGTH ? CHAIN0_LENGTH : CHAIN1_LENGTH;
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = 2'b00;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .status_error (status_error),
    .rx_clk       (1'b0),
    .rx_valid     (1'b0),
    .rx_data      (16'h0000),
    .rx_afull     (rx_afull),
    .pix_clk      (pix_clk),
    .pix_valid    (pix_valid),
    .pix_sot      (pix_sot),
    .pix_data     (pix_data)
  );

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  int          length [2];
  bit          inverted [2];
  bit          sent [2][CYCLES];
  int          compared [2];
  int          mismatches [2];
  logic [31:0] lfsr = 32'hace1_2468;
  logic        expected;

  initial begin
    length = '{CHAIN0_LENGTH, CHAIN1_LENGTH};
    inverted = '{CHAIN0_INVERTED, CHAIN1_INVERTED};
    if (CHAIN0_LENGTH == 0 || CHAIN1_LENGTH == 0) begin
      $display("SCAN SHIFT FAIL: no chain length given");
      $fatal(1);
    end
    $display("scan_shift: chains of %0d and %0d flip-flops, %0d pattern bits, %0d cycles of %0.1f ns",
             CHAIN0_LENGTH, CHAIN1_LENGTH, PATTERN_BITS, CYCLES, SHIFT_PERIOD);

    // Release both resets in test mode
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);

      // Compare each chain's output with its input one chain length earlier
      for (int k = 0; k < 2; k++) begin
        if (cycle >= length[k]) begin
          expected = sent[k][cycle - length[k]] ^ inverted[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 5)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end

      // Shift in the next pseudo-random bits
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[0][cycle] = lfsr[0];
      sent[1][cycle] = lfsr[7];
      scan_in = {sent[1][cycle], sent[0][cycle]};

      if (cycle % 1000 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
    end

    for (int k = 0; k < 2; k++)
      $display("scan_shift: chain %0d, %0d bits compared, %0d mismatches", k, compared[k], mismatches[k]);
    if (mismatches[0] != 0 || mismatches[1] != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #((CYCLES + 100) * SHIFT_PERIOD);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
