// Link host model

module link_host (
  input  logic        rx_clk,
  input  logic        rx_afull,
  output logic        rx_valid,
  output logic [15:0] rx_data
);

  localparam int Capacity = 65536;
  localparam int Allowance = 64;
  localparam realtime DriveDelay = 2.0;
  localparam logic [31:0] Missing = 32'hffff_ffff;

  logic [31:0] words [0:Capacity];
  int count = 0;
  int sent = 0;
  int stop = 0;
  bit sending = 0;
  bit jam = 0;
  bit late = 0;
  bit checking = 0;
  string pace = "line";

  int gap = 0;
  int burst = 0;
  int jam_words = 0;
  int used = 0;
  int most_used = 0;
  int rises = 0;
  int stalls = 0;
  bit afull_sampled = 1;
  logic [1:0] afull_sync = 2'b11;
  bit [31:0] random_state = 32'h1234_5678;

  initial begin
    rx_valid = 1'b0;
    rx_data = 16'h0000;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL: host: %s at %.1f ns", reason, $realtime);
    $finish;
    // Stop this process too, since $finish ends the run only after the time step
    forever #1000;
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Load a case's link words
  task automatic load(input string file);
    for (int i = 0; i <= Capacity; i++)
      words[i] = Missing;
    $readmemh(file, words);
    if (words[0] == 0 || words[0] > Capacity)
      fail($sformatf("%s holds no usable word count", file));
    count = words[0];
    stop = count;
    for (int i = 1; i <= count; i++)
      if (words[i][31:16] != 0)
        fail($sformatf("%s: word %0d is not a 16-bit link word", file, i - 1));
    sent = 0;
    $display("host: %s, %0d link words", file, count);
  endtask

  task automatic seed(input int unsigned value);
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endtask

  task automatic start();
    sent = 0;
    rises = 0;
    stalls = 0;
    most_used = 0;
    gap = 0;
    burst = 0;
    sending = 1;
  endtask

  task automatic finish_sending();
    do
      @(posedge rx_clk);
    while (sent < count);
    @(posedge rx_clk);
    sending = 0;
  endtask

  // Pick the idle cycles before the next word
  function automatic int next_gap();
    if (pace == "gaps") begin
      if (random_below(128) == 0)
        return 50 + random_below(250);
      if (random_below(4) == 0)
        return 1 + random_below(4);
      return 0;
    end
    if (pace == "bursts") begin
      if (burst > 0) begin
        burst--;
        return 0;
      end
      burst = 300 + random_below(1200);
      return 300 + random_below(700);
    end
    return 0;
  endfunction

  // Sample rx_afull, count the words taken while it is high, then drive the link 2 ns later
  always @(posedge rx_clk) begin
    bit valid;
    logic [15:0] data;
    bit may_send;

    if (checking && rx_afull && !afull_sampled)
      rises++;
    afull_sampled = rx_afull;
    afull_sync = {afull_sync[0], rx_afull};
    if (checking && rx_valid && rx_afull)
      used++;
    if (!rx_afull)
      used = 0;
    if (used > most_used)
      most_used = used;
    if (checking && used > Allowance)
      fail($sformatf("%0d link words sent after rx_afull rose, more than %0d", used, Allowance));

    if (late)
      may_send = !afull_sampled || used < Allowance;
    else
      may_send = !afull_sync[1];

    valid = 0;
    data = 16'h0000;
    if (jam) begin
      valid = 1;
      data = jam_words[0] ? 16'h2ffe : 16'h0000;
      jam_words++;
    end else if (sending && sent < stop) begin
      if (gap > 0)
        gap--;
      else if (!may_send)
        stalls++;
      else begin
        valid = 1;
        data = words[sent + 1][15:0];
        sent++;
        gap = next_gap();
      end
    end

    #(DriveDelay);
    rx_valid = valid;
    rx_data = data;
  end

endmodule
