// Pixel port receiver model

module pixel_receiver (
  input logic        pix_clk,
  input logic        pix_valid,
  input logic        pix_sot,
  input logic [31:0] pix_data,
  input logic        in_reset
);

  localparam int Capacity = 65536;
  localparam int TileBeats = 257;
  localparam int MostTiles = Capacity / TileBeats;
  localparam logic [32:0] Missing = 33'h1_ffff_ffff;
  localparam realtime Setup = 4.0;
  localparam realtime Hold = 1.0;

  logic [32:0] expected [0:Capacity];
  string stream = "";
  int count = 0;
  int beats = 0;
  int tiles = 0;
  int position = 0;
  bit checking = 0;
  realtime first_beat_time = 0.0;
  realtime last_change = 0.0;
  realtime last_edge = 0.0;
  realtime done_time [0:MostTiles];

  task automatic fail(input string reason);
    $display("BENCH FAIL: receiver: %s at %.1f ns", reason, $realtime);
    $finish;
    // Stop this process too, since $finish ends the run only after the time step
    forever #1000;
  endtask

  // Load the expected beats of a case and start comparing from its first beat
  task automatic load(input string file);
    for (int i = 0; i <= Capacity; i++)
      expected[i] = Missing;
    $readmemh(file, expected);
    if (expected[0] > Capacity || expected[0] % TileBeats != 0)
      fail($sformatf("%s holds no usable beat count", file));
    for (int i = 1; i <= expected[0]; i++)
      if (expected[i][32] != ((i - 1) % TileBeats == 0) || expected[i][31:24] != 0)
        fail($sformatf("%s: beat %0d is not a header or pixel beat in its place", file, i - 1));
    count = expected[0];
    stream = file;
    beats = 0;
    tiles = 0;
    position = 0;
    $display("receiver: %s, %0d tiles", file, count / TileBeats);
  endtask

  function automatic bit complete();
    return beats == count;
  endfunction

  // Check the setup and hold window around each rising edge of pix_clk
  always @(pix_valid or pix_sot or pix_data) begin
    last_change = $realtime;
    if (checking && !in_reset && last_change - last_edge < Hold)
      fail($sformatf("pixel outputs changed %.2f ns after the rising edge of pix_clk, within the %.1f ns hold time",
                     last_change - last_edge, Hold));
  end

  // Compare each beat in order
  always @(posedge pix_clk) begin
    logic [32:0] beat;

    last_edge = $realtime;
    if (checking && !in_reset && last_edge - last_change < Setup)
      fail($sformatf("pixel outputs changed %.2f ns before the rising edge of pix_clk, within the %.1f ns setup time",
                     last_edge - last_change, Setup));
    beat = {pix_sot, pix_data};
    if (checking && in_reset && pix_valid)
      fail("pix_valid high while the chip is in reset");
    if (checking && !in_reset && pix_valid) begin
      if (beats >= count)
        fail($sformatf("beat %0d (%09h) after the last of %0d expected from %s", beats, beat, count, stream));
      if (pix_data[31:24] != 8'h00)
        fail($sformatf("beat %0d of tile %0d has pix_data[31:24] = %02h", beats, tiles, pix_data[31:24]));
      if (beat != expected[beats + 1])
        fail($sformatf("beat %0d (tile %0d, beat %0d of it): got %09h, expected %09h from %s",
                       beats, tiles, position, beat, expected[beats + 1], stream));
      if (beats == 0)
        first_beat_time = $realtime;
      beats++;
      position++;
      if (position == TileBeats) begin
        done_time[tiles] = $realtime;
        $display("receiver: tile %0d at address %06h done at %.1f ns", tiles,
                 expected[beats - TileBeats + 1][23:0], $realtime);
        tiles++;
        position = 0;
      end
    end else if (checking && !in_reset && position != 0)
      fail($sformatf("pix_valid low inside tile %0d, after beat %0d of it", tiles, position - 1));
  end

endmodule
