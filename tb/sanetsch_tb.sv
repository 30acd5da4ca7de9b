// Sanetsch-RDD testbench

module sanetsch_tb;

  localparam realtime LinkPeriod = 10.0;
  localparam realtime LinkPhase = 3.37;
  localparam realtime ResetPulse = 100.0;
  localparam realtime Settle = 4.0;
  localparam realtime QuietTime = 10000.0;
  localparam realtime IdleLimit = 200000.0;
  localparam realtime RunLimit = 5000000.0;
  localparam int TileBeats = 257;
  localparam int IdleCycles = 64;
  localparam int DiscardWords = 8;
  localparam int MbistLimit = 250000;
  localparam int TileCycles = 320;
  localparam int FirstPacketCycles = 64;
  localparam int FurtherPacketCycles = 128;
  localparam int TypeLossless = 2;
  localparam int TypeRefine = 3;
  localparam int FlagCapacity = 64;
  localparam realtime PointQuiet = 2000.0;

  real period_ns = 8.47;
  string test = "";
  string name = "";
  string cases = "tests/cases";
  string pace = "";
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic mbist_start = 1'b0;

  wire [1:0] scan_out;
  wire mbist_done;
  wire mbist_fail;
  wire status_error;
  wire rx_valid;
  wire [15:0] rx_data;
  wire rx_afull;
  wire pix_clk;
  wire pix_valid;
  wire pix_sot;
  wire [31:0] pix_data;

  bit busy = 0;
  realtime sending_done = 0.0;
  int sending_beats = 0;
  int words_at_first_beat = -1;
  bit error_expected = 0;
  bit error_known = 0;
  logic [31:0] flags [0:FlagCapacity];
  logic [31:0] changes [1:FlagCapacity];
  logic [31:0] points [1:FlagCapacity];
  int change_count = 0;
  int change_seen = 0;
  int point_count = 0;
  int point_seen = 0;
  realtime change_time = 0.0;

  sanetsch dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .status_error (status_error),
    .rx_clk       (rx_clk),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_afull     (rx_afull),
    .pix_clk      (pix_clk),
    .pix_valid    (pix_valid),
    .pix_sot      (pix_sot),
    .pix_data     (pix_data)
  );

  link_host u_host (
    .rx_clk   (rx_clk),
    .rx_afull (rx_afull),
    .rx_valid (rx_valid),
    .rx_data  (rx_data)
  );

  pixel_receiver u_receiver (
    .pix_clk   (pix_clk),
    .pix_valid (pix_valid),
    .pix_sot   (pix_sot),
    .pix_data  (pix_data),
    .in_reset  (!core_rst_n || !link_rst_n)
  );

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s: %s at %.1f ns", test, reason, $realtime);
    $finish;
    // Stop this process too, since $finish ends the run only after the time step
    forever #1000;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(LinkPhase);
    forever begin
      rx_clk = 1'b1;
      #(LinkPeriod / 2.0);
      rx_clk = 1'b0;
      #(LinkPeriod / 2.0);
    end
  end

  function automatic string file_of(input string case_name, input string kind);
    return $sformatf("%s/%s.%s.hex", cases, case_name, kind);
  endfunction

  function automatic int core_cycles(input realtime span);
    return int'(span / period_ns);
  endfunction

  // Reset both domains together
  task automatic reset_both();
    // Let the reset synchronizers see both pins high first, so that asserting the pins gives every
    // internal reset a falling edge also from a random start.
    repeat (4) @(posedge rx_clk);
    #(Settle);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(ResetPulse);
    @(posedge rx_clk);
    #(Settle);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  // Wait for rx_afull to fall after a reset, counting idle link cycles
  task automatic wait_link_ready(input string after);
    int cycles = 0;
    do begin
      @(posedge rx_clk);
      #1;
      cycles++;
      if (cycles > 4 * IdleCycles)
        fail($sformatf("rx_afull still high %0d link cycles after %s", cycles, after));
    end while (rx_afull);
    if (cycles < IdleCycles)
      fail($sformatf("rx_afull fell %0d link cycles after %s, before %0d idle cycles", cycles, after, IdleCycles));
    $display("bench: rx_afull fell %0d link cycles after %s", cycles, after);
  endtask

  // Load the expected changes of status_error and the points where the host stops to check it
  task automatic load_flags(input string case_name);
    for (int i = 0; i <= FlagCapacity; i++)
      flags[i] = 32'hffff_ffff;
    $readmemh(file_of(case_name, "flags"), flags);
    if (flags[0] > FlagCapacity || (flags[0] > 0 && flags[flags[0]] == 32'hffff_ffff))
      fail($sformatf("%s holds no usable entry count", file_of(case_name, "flags")));
    change_count = 0;
    point_count = 0;
    for (int i = 1; i <= flags[0]; i++)
      if (flags[i][31])
        points[++point_count] = flags[i];
      else
        changes[++change_count] = flags[i];
    change_seen = 0;
    point_seen = 0;
    change_time = $realtime;
    error_expected = (change_count > 0) ? changes[change_count][28] : 1'b0;
    error_known = 1;
    $display("bench: %0d changes of status_error expected, ending at %b, and %0d points", change_count, error_expected,
             point_count);
  endtask

  // Check each change of status_error against the next expected one, and never before the host has sent its cause
  always @(status_error)
    if (error_known && core_rst_n && link_rst_n) begin
      if (change_seen == change_count)
        fail($sformatf("status_error went %b after all %0d expected changes (host at link word %0d of %0d, receiver at beat %0d)",
                       status_error, change_count, u_host.sent, u_host.count, u_receiver.beats));
      if (status_error !== changes[change_seen + 1][28])
        fail($sformatf("status_error went %b, expected change %0d to %b for link word %0d (host at link word %0d)",
                       status_error, change_seen + 1, changes[change_seen + 1][28], changes[change_seen + 1][15:0],
                       u_host.sent));
      if (u_host.sent <= int'(changes[change_seen + 1][15:0]))
        fail($sformatf("status_error went %b with the host at link word %0d, before link word %0d that causes it",
                       status_error, u_host.sent, changes[change_seen + 1][15:0]));
      $display("bench: status_error %b for link word %0d, host at link word %0d, %0d core cycles after the last change",
               status_error, changes[change_seen + 1][15:0], u_host.sent, core_cycles($realtime - change_time));
      change_seen++;
      change_time = $realtime;
    end

  // Require each change before the header beat of the first tile behind its cause on the link
  always @(posedge rx_clk)
    if (error_known && change_seen < change_count && u_receiver.beats > TileBeats * int'(changes[change_seen + 1][27:16]))
      fail($sformatf("status_error still %b at the header beat of tile %0d, expected %b for link word %0d before it",
                     status_error, changes[change_seen + 1][27:16], changes[change_seen + 1][28],
                     changes[change_seen + 1][15:0]));

  // Stop the host at each point until the tiles ahead of it have left and the chip is quiet, then check the level
  // and the changes seen
  task automatic check_points();
    int word;
    int ahead;

    while (point_seen < point_count) begin
      word = points[point_seen + 1][15:0];
      u_host.stop = word;
      while (u_host.sent < word)
        @(posedge rx_clk);
      while (u_receiver.beats < TileBeats * int'(points[point_seen + 1][27:16]))
        @(posedge rx_clk);
      #(PointQuiet);
      ahead = 0;
      for (int i = 1; i <= change_count; i++)
        if (int'(changes[i][15:0]) < word)
          ahead++;
      if (change_seen != ahead || status_error !== points[point_seen + 1][28])
        fail($sformatf("status_error %b with %0d changes seen at link word %0d, expected %b after %0d changes",
                       status_error, change_seen, word, points[point_seen + 1][28], ahead));
      $display("bench: host stopped at link word %0d, %0d tiles out, status_error %b as expected", word,
               u_receiver.tiles, status_error);
      point_seen++;
    end
    u_host.stop = u_host.count;
  endtask

  // Check the level at the end of a stream, with every expected change seen
  task automatic check_flags(input string case_name);
    if (change_seen != change_count || point_seen != point_count)
      fail($sformatf("%0d of %0d changes of status_error and %0d of %0d points seen at the end of %s", change_seen,
                     change_count, point_seen, point_count, case_name));
    if (status_error !== error_expected)
      fail($sformatf("status_error is %b at the end of %s, expected %b", status_error, case_name, error_expected));
  endtask

  // Fail a run that makes no progress
  initial begin
    int progress;
    int last_progress = -1;
    realtime since = 0.0;
    forever begin
      #1000;
      progress = u_host.sent + u_receiver.beats;
      if (!busy || progress != last_progress)
        since = $realtime;
      last_progress = progress;
      if ($realtime - since > IdleLimit)
        fail($sformatf("watchdog: nothing moved for %.0f us (host at link word %0d of %0d, receiver at beat %0d of %0d)",
                       IdleLimit / 1000.0, u_host.sent, u_host.count, u_receiver.beats, u_receiver.count));
      if ($realtime > RunLimit)
        fail($sformatf("watchdog: run longer than %.0f us", RunLimit / 1000.0));
    end
  end

  // Send one case and receive its stream
  task automatic run_case(input string case_name);
    realtime started;

    u_host.load(file_of(case_name, "rx"));
    u_receiver.load(file_of(case_name, "pix"));
    load_flags(case_name);
    busy = 1;
    started = $realtime;
    u_host.stop = (point_count > 0) ? int'(points[1][15:0]) : u_host.count;
    u_host.start();
    fork
      check_points();
    join_none
    u_host.finish_sending();
    sending_done = $realtime;
    sending_beats = u_receiver.beats;
    $display("bench: %0d link words sent in %.1f us, %0d stalled cycles, rx_afull rose %0d times, at most %0d words after a rise",
             u_host.count, ($realtime - started) / 1000.0, u_host.stalls, u_host.rises, u_host.most_used);
    while (!u_receiver.complete())
      @(posedge rx_clk);
    #(QuietTime);
    busy = 0;
    check_flags(case_name);
    $display("bench: %s passed, %0d tiles, status_error %b, %0d core cycles", case_name, u_receiver.tiles, status_error,
             core_cycles($realtime - started));
  endtask

  // Measure the interval between tiles in steady state
  task automatic report_throughput();
    int first;
    int last;
    realtime interval;

    first = 2;
    last = u_receiver.tiles - 1;
    if (last - first < 4)
      fail($sformatf("%0d tiles are too few to measure throughput", u_receiver.tiles));
    interval = (u_receiver.done_time[last] - u_receiver.done_time[first]) / (last - first);
    $display("bench: tiles %0d to %0d finished every %.1f ns, %.1f core cycles", first, last, interval, interval / period_ns);
    $display("FIGURE picture_tile_cycles %.1f", interval / period_ns);
  endtask

  // Note how far the host has sent when the first pixel beat arrives
  always @(posedge pix_clk)
    if (busy && words_at_first_beat < 0 && u_receiver.beats > 0)
      words_at_first_beat = u_host.sent;

  // Measure each rate inside the power window, from the first pixel beat to the last link word.
  // Full rate is one picture tile and one first and one further refinement packet per tile time.
  task automatic report_workload();
    realtime span;
    real link_cycles;
    real tile_times;
    bit picture [$];
    int refine_cycles;
    int position;
    int pictures;
    int lossless;

    if (words_at_first_beat < 0)
      fail("no pixel beat arrived while the host was sending");

    // Walk the packets for the tile order and the refinement sent in the window
    refine_cycles = 0;
    position = 0;
    while (position + 1 < u_host.count) begin
      logic [15:0] fields;
      logic [15:0] kind;

      fields = u_host.words[position + 1][15:0];
      kind = u_host.words[position + 2][15:0];
      if (kind[15:12] == TypeLossless)
        picture.push_back(0);
      if (kind[15:12] == TypeRefine && fields[14])
        picture.push_back(1);
      if (kind[15:12] == TypeRefine && position >= words_at_first_beat)
        refine_cycles += fields[15] ? FirstPacketCycles : FurtherPacketCycles;
      if (kind[11:0] == 0)
        fail($sformatf("the packet at link word %0d has length 0", position));
      position += int'(kind[11:0]);
    end
    if (picture.size() != u_receiver.tiles)
      fail($sformatf("%0d tiles found in the packets, %0d received", picture.size(), u_receiver.tiles));

    // Count the tiles that left the pixel port inside the window
    pictures = 0;
    lossless = 0;
    for (int tile = 0; tile < u_receiver.tiles; tile++)
      if (u_receiver.done_time[tile] <= sending_done) begin
        if (picture[tile])
          pictures++;
        else
          lossless++;
      end

    span = sending_done - u_receiver.first_beat_time;
    link_cycles = span / LinkPeriod;
    tile_times = span / (period_ns * TileCycles);
    $display("bench: window of %.1f us, %.0f link cycles, %.0f core cycles, %0d picture and %0d lossless tiles out",
             span / 1000.0, link_cycles, span / period_ns, pictures, lossless);
    $display("bench: link %0d words, pixel port %0d beats, transform %0d of %.1f tile times, refinement %0d of %.0f bank cycles",
             u_host.count - words_at_first_beat, sending_beats, pictures, tile_times, refine_cycles,
             tile_times * (FirstPacketCycles + FurtherPacketCycles));
    $display("FIGURE workload_link_pct %.1f", 100.0 * (u_host.count - words_at_first_beat) / link_cycles);
    $display("FIGURE workload_pixel_pct %.1f", 100.0 * sending_beats / link_cycles);
    $display("FIGURE workload_transform_pct %.1f", 100.0 * pictures / tile_times);
    $display("FIGURE workload_refine_pct %.1f", 100.0 * refine_cycles / (tile_times * (FirstPacketCycles + FurtherPacketCycles)));
    $display("FIGURE workload_lossless_tiles %0d", lossless);
  endtask

  // Pulse one reset in mid-traffic and check the stream on both sides of it
  task automatic run_reset(input bit core);
    string pin;
    int trigger;

    pin = core ? "core_rst_n" : "link_rst_n";
    u_host.load(file_of("reset_pre", "rx"));
    u_receiver.load(file_of("reset_pre", "pix"));
    busy = 1;
    u_host.start();

    // Wait for the middle of the second tile at the pixel port, or for a given link word.
    // Link word 750 of reset_pre falls while the first picture tile passes the color converter.
    if ($value$plusargs("reset_word=%d", trigger))
      while (u_host.sent < trigger && u_host.sent < u_host.count - 8)
        @(posedge rx_clk);
    else begin
      trigger = TileBeats + TileBeats / 2;
      while (u_receiver.beats < trigger && u_host.sent < u_host.count - 8)
        @(posedge rx_clk);
    end

    // Assert the reset with the link busy, and keep words on the link through it
    @(posedge rx_clk);
    #(Settle);
    if (u_receiver.complete() || u_host.sent == u_host.count)
      fail("reset_pre ended before the reset could be applied in mid-traffic");
    $display("bench: %s low at link word %0d of %0d, pixel beat %0d of %0d (beat %0d of tile %0d), status_error %b", pin,
             u_host.sent, u_host.count, u_receiver.beats, u_receiver.count, u_receiver.position, u_receiver.tiles,
             status_error);
    u_host.checking = 0;
    u_host.sending = 0;
    u_host.jam = 1;
    if (core)
      core_rst_n = 1'b0;
    else
      link_rst_n = 1'b0;
    u_receiver.load(file_of("reset_post", "pix"));
    repeat (int'(ResetPulse / LinkPeriod)) begin
      @(posedge rx_clk);
      #1;
      if (!rx_afull)
        fail($sformatf("rx_afull low while %s is low", pin));
    end
    @(posedge rx_clk);
    #(Settle);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // Keep words on the link from the first link cycle after the reset, past the reset synchronizers
    repeat (DiscardWords) begin
      @(posedge rx_clk);
      #1;
      if (!rx_afull)
        fail($sformatf("rx_afull low while the link was busy just after %s rose", pin));
    end
    u_host.jam = 0;
    $display("bench: %s high again, %0d link words sent during the reset and just after it", pin, u_host.jam_words);

    // Break the idle run with one word, which restarts the count of idle cycles
    repeat (IdleCycles / 2) begin
      @(posedge rx_clk);
      #1;
      if (!rx_afull)
        fail($sformatf("rx_afull low %0d link cycles after %s rose, with the link idle for fewer than %0d", IdleCycles / 2,
                       pin, IdleCycles));
    end
    u_host.jam = 1;
    @(posedge rx_clk);
    #1;
    u_host.jam = 0;
    @(posedge rx_clk);
    #1;
    wait_link_ready({"the last word after ", pin});
    if (status_error)
      fail($sformatf("status_error still set after %s", pin));

    // Send the stream after the reset
    u_host.load(file_of("reset_post", "rx"));
    load_flags("reset_post");
    u_host.checking = 1;
    u_host.start();
    u_host.finish_sending();
    while (!u_receiver.complete())
      @(posedge rx_clk);
    #(QuietTime);
    busy = 0;
    check_flags("reset_post");
    $display("bench: reset_post passed after %s, %0d tiles", pin, u_receiver.tiles);
  endtask

  // Run the memory self-test and check its result and the idle ports
  task automatic run_mbist();
    int cycles;

    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done %b and mbist_fail %b after reset", mbist_done, mbist_fail));
    #3.1;
    mbist_start = 1'b1;
    cycles = 0;
    fork
      while (!mbist_done) begin
        @(posedge core_clk);
        cycles++;
        if (cycles > MbistLimit)
          fail($sformatf("mbist_done still low after %0d core cycles", cycles));
      end
      begin
        repeat (IdleCycles) @(posedge rx_clk);
        while (!mbist_done) begin
          @(posedge rx_clk);
          if (!rx_afull && !mbist_done)
            fail("rx_afull low during the memory self-test");
        end
      end
    join
    $display("bench: mbist_done after %0d core cycles, mbist_fail %b", cycles, mbist_fail);
    if (mbist_fail)
      fail("mbist_fail is 1 with fault-free memories");
    // Check the test length, which covers every port of every memory
    if (cycles < 75000 || cycles > 78000)
      fail($sformatf("mbist_done after %0d core cycles, outside 75,000 to 78,000", cycles));

    // Check that only core_rst_n clears the result
    repeat (10) @(posedge core_clk);
    mbist_start = 1'b0;
    #5.3;
    link_rst_n = 1'b0;
    #(ResetPulse);
    link_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    if (!mbist_done || mbist_fail)
      fail($sformatf("link_rst_n changed the result to mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    core_rst_n = 1'b0;
    #(ResetPulse);
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done %b and mbist_fail %b while core_rst_n is low", mbist_done, mbist_fail));
    core_rst_n = 1'b1;
    $display("bench: memory self-test result held through link_rst_n and cleared by core_rst_n");

    // Return to functional operation and decode a short stream
    reset_both();
    wait_link_ready("reset after the memory self-test");
    run_case("reset_post");
  endtask

  // Test sequence
  initial begin
    string host_rule;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "lossless";
    name = test;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("pace=%s", pace))
      case (test)
        "lossless", "refinement", "errors": pace = "gaps";
        "flowcontrol": pace = "bursts";
        default: pace = "line";
      endcase
    u_host.pace = pace;
    u_host.late = test == "flowcontrol";
    u_host.seed(seed);
    host_rule = u_host.late ? "sends its whole allowance after rx_afull" : "stops two cycles after rx_afull";
    $display("bench: test %s, core clock %.2f ns, link clock %.2f ns, pacing %s, host %s", test, period_ns, LinkPeriod, pace,
             host_rule);

    reset_both();
    u_receiver.checking = 1;
    wait_link_ready("reset");
    if (status_error || mbist_done || mbist_fail || pix_valid)
      fail($sformatf("after reset status_error %b, mbist_done %b, mbist_fail %b, pix_valid %b", status_error, mbist_done,
                     mbist_fail, pix_valid));
    u_host.checking = 1;

    case (test)
      "mbist": run_mbist();
      "reset_core": run_reset(1);
      "reset_link": run_reset(0);
      default: begin
        run_case(name);
        if (test == "throughput")
          report_throughput();
        // Give the window in which the link streams and the pixel port sends
        if (test == "workload") begin
          $display("FIGURE workload_from_ns %.0f", u_receiver.first_beat_time);
          $display("FIGURE workload_to_ns %.0f", sending_done);
          report_workload();
        end
        if (test == "flowcontrol" && u_host.rises == 0)
          fail("rx_afull never rose, so flow control went untested");
      end
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
