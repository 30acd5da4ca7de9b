// Configuration register testbench

`timescale 1ns/1ps

module config_regs_tb;

  parameter int RANDOM_CYCLES = 20000;
  parameter int MOST_MISMATCHES = 10;

  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_address = '0;
  logic [23:0] cfg_value = '0;
  logic        packet_error = 1'b0;
  wire  [7:0]  frame_width;
  wire  [23:0] fb_base;
  wire  [2:0]  cache_log2;
  wire         status_error;

  config_regs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_value    (cfg_value),
    .packet_error (packet_error),
    .frame_width  (frame_width),
    .fb_base      (fb_base),
    .cache_log2   (cache_log2),
    .status_error (status_error)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Expected registers, from the configuration register table
  logic [7:0]  expect_width = '0;
  logic [23:0] expect_base = '0;
  logic [2:0]  expect_cache = 3'd4;
  logic        expect_error = 1'b0;

  int cycles = 0;
  int mismatches = 0;
  int same_cycle = 0;
  int same_cycle_set = 0;

  // Apply one cycle of inputs and update the expected registers as the interface specifies
  task automatic step(input logic write, input logic [7:0] address, input logic [23:0] value, input logic error);
    logic refused;
    logic clear;

    @(negedge clk);
    cfg_write = write;
    cfg_address = address;
    cfg_value = value;
    packet_error = error;

    refused = write && address != 8'h01 && address != 8'h02 && address != 8'h04 && !(address == 8'h03 && value[2:0] <= 3'd4);
    clear = write && address == 8'h04 && value[0];
    if (write && address == 8'h01)
      expect_width = value[7:0];
    if (write && address == 8'h02)
      expect_base = value;
    if (write && address == 8'h03 && value[2:0] <= 3'd4)
      expect_cache = value[2:0];
    if (refused || error)
      expect_error = 1'b1;
    else if (clear)
      expect_error = 1'b0;
    if (clear && (refused || error))
      same_cycle++;

    @(posedge clk);
    #1;
    cycles++;
    if (clear && (refused || error) && status_error === 1'b1)
      same_cycle_set++;
    if (frame_width !== expect_width || fb_base !== expect_base || cache_log2 !== expect_cache ||
        status_error !== expect_error) begin
      mismatches++;
      $display("config_regs: MISMATCH in cycle %0d: write %b address %02h value %06h packet_error %b", cycles, write,
               address, value, error);
      $display("config_regs:   got frame_width %02h fb_base %06h cache_log2 %0d status_error %b", frame_width, fb_base,
               cache_log2, status_error);
      $display("config_regs:   expected frame_width %02h fb_base %06h cache_log2 %0d status_error %b", expect_width,
               expect_base, expect_cache, expect_error);
      if (mismatches >= MOST_MISMATCHES) begin
        $display("CONFIG_REGS FAIL: %0d mismatches in %0d cycles", mismatches, cycles);
        $finish;
      end
    end
  endtask

  // Bring status_error to a level with a dropped packet or a clear
  task automatic set_level(input logic level);
    if (level)
      step(1'b0, 8'h00, 24'h000000, 1'b1);
    else
      step(1'b1, 8'h04, 24'h000001, 1'b0);
  endtask

  logic [7:0]  addresses [8] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h03, 8'h04, 8'h05, 8'hFF};
  logic [23:0] values [8] = '{24'h5A5A5A, 24'hC3C3C3, 24'h3C3C3C, 24'h000002, 24'h000006, 24'hFFFFFE, 24'h000001,
                              24'h123456};

  int unsigned seed = 1;
  logic [7:0] address;
  logic [23:0] value;

  initial begin

    void'($value$plusargs("seed=%d", seed));
    $display("config_regs: unit test, %0d random cycles after the directed ones, seed %0d", RANDOM_CYCLES, seed);
    void'($urandom(seed));

    // Pulse the reset and check the reset values
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step(1'b0, 8'h00, 24'h000000, 1'b0);

    // Apply every address class, value bit 0 and packet_error from both levels of the flag
    for (int level = 0; level < 2; level++)
      for (int error = 0; error < 2; error++)
        for (int write = 0; write < 2; write++)
          for (int index = 0; index < 8; index++)
            for (int bit0 = 0; bit0 < 2; bit0++) begin
              set_level(level[0]);
              step(write[0], addresses[index], {values[index][23:1], bit0[0]}, error[0]);
            end
    $display("config_regs: directed cases done, %0d cycles, %0d mismatches", cycles, mismatches);

    // Check a clear against an error in the next and the previous cycle
    set_level(1'b0);
    step(1'b0, 8'h00, 24'h000000, 1'b1);
    step(1'b1, 8'h04, 24'h000001, 1'b0);
    step(1'b0, 8'h00, 24'h000000, 1'b1);
    step(1'b1, 8'h07, 24'h000000, 1'b0);
    step(1'b1, 8'h04, 24'hFFFFFF, 1'b0);
    $display("config_regs: clears next to errors done, %0d cycles, %0d mismatches", cycles, mismatches);

    // Apply random writes, weighted to the clear and to errors
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      address = $urandom % 6;
      if ($urandom % 8 == 0)
        address = $urandom;
      value = $urandom;
      step($urandom % 4 != 0, address, value, $urandom % 5 == 0);
      if ((i + 1) % 5000 == 0)
        $display("config_regs: %0d of %0d random cycles, %0d mismatches", i + 1, RANDOM_CYCLES, mismatches);
    end

    $display("config_regs: %0d cycles with an error and a clear together, status_error set after %0d of them", same_cycle,
             same_cycle_set);
    if (mismatches == 0 && same_cycle > 0 && same_cycle_set == same_cycle)
      $display("CONFIG_REGS PASS: %0d cycles", cycles);
    else
      $display("CONFIG_REGS FAIL: %0d mismatches in %0d cycles", mismatches, cycles);
    $finish;
  end

endmodule
