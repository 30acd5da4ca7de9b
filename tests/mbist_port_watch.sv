// Memory port watch for the self-test netlist bench

`timescale 1ns/1ps

package mbist_watch;

  // One entry per BIST port of every macro
  string name [$];
  int    depth [$];
  int    writes [$];
  int    reads [$];
  int    wrong [$];
  int    flagged [$];
  int    active = -1;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int enter(input string path, input string port, input int words);
    string text;
    int start;

    // Keep the instance path below the chip, without escapes
    text = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        text = {text, path.substr(i, i)};
    start = 0;
    for (int i = 0; i + 6 <= text.len(); i++)
      if (text.substr(i, i + 5) == "u_core") begin
        start = i;
        break;
      end
    text = text.substr(start, text.len() - 1);
    for (int i = text.len() - 1; i > 0; i--)
      if (text[i] == ".") begin
        text = text.substr(0, i - 1);
        break;
      end

    name.push_back($sformatf("%s port %s", text, port));
    depth.push_back(words);
    writes.push_back(0);
    reads.push_back(0);
    wrong.push_back(0);
    flagged.push_back(0);
    return name.size() - 1;
  endfunction

endpackage

// Follow one BIST port and check every read against the words written through it
module mbist_port_watch #(
  parameter int    ADDRESS_BITS = 9,
  parameter int    DATA_BITS = 32,
  parameter string PORT = "A"
) (
  input wire                    clk,
  input wire                    enable,
  input wire                    memory_enable,
  input wire                    write,
  input wire                    read,
  input wire [ADDRESS_BITS-1:0] address,
  input wire [DATA_BITS-1:0]    data,
  input wire [DATA_BITS-1:0]    mask,
  input wire [DATA_BITS-1:0]    read_data
);

  localparam int Words = 2 ** ADDRESS_BITS;

  logic [DATA_BITS-1:0] shadow [Words];
  bit                   known [Words];
  logic [DATA_BITS-1:0] expected;
  int                   expected_address;
  bit                   pending = 1'b0;
  int                   index;

  initial index = mbist_watch::enter($sformatf("%m"), PORT, Words);

  // Record each access of the self-test on the rising edge
  always @(posedge clk) begin
    if (enable === 1'b1 && memory_enable === 1'b1) begin
      if (mbist_watch::active != index) begin
        mbist_watch::active = index;
        $display("mbist_netlist: testing %s at %0.3f ns", mbist_watch::name[index], $realtime);
      end
      if (write === 1'b1) begin
        shadow[address] = (shadow[address] & ~mask) | (data & mask);
        known[address] = 1'b1;
        mbist_watch::writes[index]++;
      end else if (read === 1'b1) begin
        expected = shadow[address];
        expected_address = int'(address);
        pending = known[address];
        mbist_watch::reads[index]++;
      end
    end
  end

  // Compare the read word once the macro has driven it
  always @(negedge clk) begin
    if (pending) begin
      pending = 1'b0;
      if (read_data !== expected) begin
        mbist_watch::wrong[index]++;
        if (mbist_watch::wrong[index] <= 3)
          $display("mbist_netlist: %s read %h at word %0d, %h was written", mbist_watch::name[index], read_data,
                   expected_address, expected);
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist mbist_port_watch #(
  .ADDRESS_BITS (9),
  .DATA_BITS    (32),
  .PORT         ("A")
) u_watch_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write         (A_BIST_WEN),
  .read          (A_BIST_REN),
  .address       (A_BIST_ADDR),
  .data          (A_BIST_DIN),
  .mask          (A_BIST_BM),
  .read_data     (A_DOUT)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist mbist_port_watch #(
  .ADDRESS_BITS (8),
  .DATA_BITS    (48),
  .PORT         ("A")
) u_watch_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write         (A_BIST_WEN),
  .read          (A_BIST_REN),
  .address       (A_BIST_ADDR),
  .data          (A_BIST_DIN),
  .mask          (A_BIST_BM),
  .read_data     (A_DOUT)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist mbist_port_watch #(
  .ADDRESS_BITS (9),
  .DATA_BITS    (32),
  .PORT         ("A")
) u_watch_a (
  .clk           (A_BIST_CLK),
  .enable        (A_BIST_EN),
  .memory_enable (A_BIST_MEN),
  .write         (A_BIST_WEN),
  .read          (A_BIST_REN),
  .address       (A_BIST_ADDR),
  .data          (A_BIST_DIN),
  .mask          (A_BIST_BM),
  .read_data     (A_DOUT)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist mbist_port_watch #(
  .ADDRESS_BITS (9),
  .DATA_BITS    (32),
  .PORT         ("B")
) u_watch_b (
  .clk           (B_BIST_CLK),
  .enable        (B_BIST_EN),
  .memory_enable (B_BIST_MEN),
  .write         (B_BIST_WEN),
  .read          (B_BIST_REN),
  .address       (B_BIST_ADDR),
  .data          (B_BIST_DIN),
  .mask          (B_BIST_BM),
  .read_data     (B_DOUT)
);
