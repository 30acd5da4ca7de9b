// Receive reset window testbench

`timescale 1ns/1ps

module rx_link_tb;

  parameter int LAST_WORD_EDGE = 70;
  parameter int SLACK_EDGES = 100;

  localparam real CORE_PERIOD = 8.474;
  localparam real LINK_PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data = '0;
  wire         clk;
  wire         link_clk;
  wire         core_only_rst_n;
  wire         core_tile_rst_n;
  wire         link_tile_rst_n;
  wire         rx_afull;
  wire         write_valid;
  wire  [31:0] write_data;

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

  rx_link dut (
    .clk               (link_clk),
    .rst_n             (link_tile_rst_n),
    .scan_en           (1'b0),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_afull          (rx_afull),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_almost_full (1'b0),
    .mbist_active      (1'b0)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) rx_clk = ~rx_clk;

  int unsigned seed = 1;
  int cases = 0;
  int mismatches = 0;
  int mode_mismatches = 0;
  real shortest_pulse = 1.0e9;
  real longest_pulse = 0.0;
  string wrong_packets = " none";

  // Count the edge just passed and sample the outputs 1 ns after it
  int   edge_number;
  logic afull_seen;
  logic valid_seen;
  logic [31:0] data_seen;

  task automatic next_edge();
    @(posedge link_clk);
    edge_number++;
    #1;
    afull_seen = rx_afull;
    valid_seen = write_valid;
    data_seen = write_data;
  endtask

  // Drive the link for the next edge, half a cycle ahead of it
  task automatic drive_link(input logic valid, input logic [15:0] data);
    @(negedge link_clk);
    rx_valid = valid;
    rx_data = data;
  endtask

  // Pulse one or both reset pins and release the later one in the low half of
  // the link clock
  task automatic pulse_reset(input int pins, input real length, input logic mode, output real pulse);
    real fall_time;
    real early_offset;
    logic core_first;

    core_first = $urandom % 2;
    early_offset = 10.0 + $urandom % 40;

    // Drop the pins in mid-traffic
    fall_time = $realtime;
    if (pins != 2)
      core_rst_n = 1'b0;
    if (pins != 1)
      link_rst_n = 1'b0;
    #1;
    rx_valid = 1'b0;
    rx_data = $urandom;

    // Change the mode only with both pins low
    if (pins == 0 && test_mode != mode) begin
      #(length / 2 - 1);
      test_mode = mode;
      #(length / 2 - early_offset);
    end else begin
      #(length - early_offset - 1);
    end

    // Raise the earlier pin of a pair
    if (pins == 0) begin
      if (core_first)
        core_rst_n = 1'b1;
      else
        link_rst_n = 1'b1;
    end
    #(early_offset);

    // Release the later pin away from a link edge, so that edge 1 is plain
    @(negedge link_clk);
    #(0.5 + ($urandom % 25) * 0.1);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    pulse = $realtime - fall_time;
  endtask

  // Run one case: a reset, one word at edge word_edge (0 for none), then a packet
  task automatic run_case(input logic mode, input int word_edge);
    int pins;
    real length;
    real pulse;
    int first_sampled;
    int open_edge;
    int expected;
    logic [31:0] expected_data;
    logic walking;
    real edge_one_time;
    real period;
    real expected_period;
    logic clock_bad;
    string fall_text;
    string packet_text;
    string pin_name;
    int fall_edge;
    int gap;
    int lead_words;
    int early_writes;
    int packet_writes;
    logic [31:0] packet_data;
    logic afull_bad;

    cases++;
    pins = word_edge % 3;
    pin_name = "both pins";
    if (pins == 1)
      pin_name = "core_rst_n";
    if (pins == 2)
      pin_name = "link_rst_n";
    length = 100.0 + $urandom % 19881;
    if (word_edge % 10 == 5)
      length = 19980.0;
    if (word_edge % 10 == 0 && pins != 0)
      length = 100.0;
    if (pins == 0 && length < 200.0)
      length = 200.0;

    // Send words up to the reset, an odd count to leave half a word behind
    lead_words = 1 + 2 * ($urandom % 2);
    for (int i = 0; i < lead_words; i++)
      drive_link(1'b1, $urandom);
    @(posedge link_clk);
    #1;

    pulse_reset(pins, length, mode, pulse);
    if (pulse < shortest_pulse)
      shortest_pulse = pulse;
    if (pulse > longest_pulse)
      longest_pulse = pulse;

    // Expect a word inside the window to restart the count, and a later one to
    // become the low half of the packet's first write. Edges 1 and 2 of
    // functional mode are still inside the synchronizer's reset.
    first_sampled = mode ? 1 : 3;
    open_edge = mode ? 65 : 67;
    expected = open_edge;
    expected_data = 32'habcd1234;
    if (word_edge >= first_sampled && word_edge < open_edge)
      expected = word_edge + 65;
    if (word_edge >= open_edge)
      expected_data = 32'h12340000;

    // Walk the edges until rx_afull has fallen and the word has been sent
    edge_number = 0;
    fall_edge = 0;
    early_writes = 0;
    afull_bad = 1'b0;
    rx_valid = word_edge == 1;
    rx_data = '0;
    walking = 1'b1;
    while (walking) begin
      next_edge();
      if (valid_seen !== 1'b0)
        early_writes++;
      if (edge_number == 1)
        edge_one_time = $realtime;
      if (edge_number == 2)
        period = $realtime - edge_one_time;
      if (fall_edge != 0 && afull_seen !== 1'b0)
        afull_bad = 1'b1;
      else if (fall_edge == 0 && afull_seen === 1'b0)
        fall_edge = edge_number;
      else if (fall_edge == 0 && afull_seen !== 1'b1)
        afull_bad = 1'b1;
      walking = (fall_edge == 0 || edge_number < word_edge) && edge_number < expected + SLACK_EDGES;
      if (walking) begin
        @(negedge link_clk);
        rx_valid = edge_number + 1 == word_edge;
        rx_data = rx_valid ? 16'h0000 : 16'($urandom);
      end
    end

    // Idle a few cycles
    gap = $urandom % 4;
    for (int i = 0; i < gap; i++) begin
      drive_link(1'b0, $urandom);
      next_edge();
      if (valid_seen !== 1'b0)
        early_writes++;
      if (afull_seen !== 1'b0)
        afull_bad = 1'b1;
    end

    // Send the packet and collect its writes
    packet_writes = 0;
    packet_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (i == 0)
        drive_link(1'b1, 16'h1234);
      else if (i == 1)
        drive_link(1'b1, 16'habcd);
      else
        drive_link(1'b0, $urandom);
      next_edge();
      if (afull_seen !== 1'b0)
        afull_bad = 1'b1;
      if (valid_seen !== 1'b0) begin
        packet_writes++;
        packet_data = data_seen;
      end
    end

    // Describe the fall of rx_afull
    if (fall_edge == 0)
      fall_text = $sformatf("rx_afull still high at edge %0d, expected to fall at %0d", edge_number, expected);
    else
      fall_text = $sformatf("rx_afull fell at edge %0d, expected %0d", fall_edge, expected);
    if (afull_bad)
      fall_text = {fall_text, ", unknown or high again after it"};

    // Check that the link clock follows test_mode
    expected_period = mode ? CORE_PERIOD : LINK_PERIOD;
    clock_bad = period < expected_period - 0.01 || period > expected_period + 0.01;
    if (clock_bad)
      fall_text = {fall_text, $sformatf(", link clock period %.3f ns", period)};

    // Name the cases with a wrong packet
    if (packet_writes != 1 || packet_data !== expected_data) begin
      if (wrong_packets == " none")
        wrong_packets = $sformatf(" test_mode %0d L %0d", mode, word_edge);
      else
        wrong_packets = {wrong_packets, $sformatf(", test_mode %0d L %0d", mode, word_edge)};
    end

    // Compare with the reset window rule
    if (fall_edge != expected || afull_bad || clock_bad || early_writes != 0 || packet_writes != 1 ||
        packet_data !== expected_data) begin
      mismatches++;
      mode_mismatches++;
      packet_text = $sformatf("%0d write_valid before the packet, %0d in it with write_data %08h, expected 1 with %08h",
                              early_writes, packet_writes, packet_data, expected_data);
      $display("rx_link: MISMATCH test_mode %0d L %0d: %s, %s, pulse of %s %.1f ns", mode, word_edge, fall_text,
               packet_text, pin_name, pulse);
    end
  endtask

  initial begin

    void'($value$plusargs("seed=%d", seed));
    $display("rx_link: reset window test, words at edges 0 to %0d in both modes, seed %0d", LAST_WORD_EDGE, seed);
    void'($urandom(seed));

    // Power up with both pins low
    #200;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (80) @(posedge link_clk);

    // Run every word edge in each mode, the idle case first with both pins
    for (int mode = 0; mode < 2; mode++) begin
      mode_mismatches = 0;
      shortest_pulse = 1.0e9;
      longest_pulse = 0.0;
      for (int word_edge = 0; word_edge <= LAST_WORD_EDGE; word_edge++)
        run_case(mode[0], word_edge);
      $display("rx_link: test_mode %0d done, %0d cases, %0d mismatches, pulses %.1f to %.1f ns", mode,
               LAST_WORD_EDGE + 1, mode_mismatches, shortest_pulse, longest_pulse);
    end

    // Report the verdict
    if (mismatches == 0)
      $display("RX_LINK PASS: %0d cases", cases);
    else
      $display("RX_LINK FAIL: %0d mismatches in %0d cases, packet wrong in%s", mismatches, cases, wrong_packets);
    $finish;
  end

endmodule
