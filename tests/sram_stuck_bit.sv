// SRAM models with a stuck-at bit

`timescale 1ns/1ps

package sram_stuck_bit;

  // Match an instance path against the +stuck_memory text
  function automatic bit path_contains(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len())
      return 1'b0;
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// These replace the behavioral cores that the kit's macro models instantiate
// under FUNCTIONAL, so the macro models themselves are the kit's.
module SRAM_1P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 32,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];
  logic [P_DATA_WIDTH-1:0] read_data;
  logic [P_DATA_WIDTH-1:0] stuck_mask = '0;
  logic [P_DATA_WIDTH-1:0] stuck_data = '0;
  int                      stuck_address = -1;
  bit                      exercised = 1'b0;
  string                   path = $sformatf("%m");

  // Place the fault if this instance is the chosen one
  initial begin
    string text;
    int address;
    int position;
    int value;

    if ($value$plusargs("stuck_memory=%s", text) && sram_stuck_bit::path_contains(path, text)) begin
      address = 0;
      position = 0;
      value = 0;
      void'($value$plusargs("stuck_address=%d", address));
      void'($value$plusargs("stuck_bit=%d", position));
      void'($value$plusargs("stuck_value=%d", value));
      stuck_address = address % (2 ** P_ADDR_WIDTH);
      stuck_mask[position % P_DATA_WIDTH] = 1'b1;
      stuck_data = value[0] ? stuck_mask : '0;
      $display("sram_stuck_bit: bit %0d of word %0d stuck at %0d in %s", position % P_DATA_WIDTH, stuck_address, value[0], path);
    end
  end

  // Select the BIST port
  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Force the stuck bit in every word written to or read from its address
  function automatic logic [P_DATA_WIDTH-1:0] held(input logic [P_ADDR_WIDTH-1:0] location,
                                                   input logic [P_DATA_WIDTH-1:0] word);
    if (int'(location) != stuck_address)
      return word;
    return (word & ~stuck_mask) | stuck_data;
  endfunction

  function automatic void note_write(input logic [P_ADDR_WIDTH-1:0] location, input logic [P_DATA_WIDTH-1:0] word);
    if (!exercised && int'(location) == stuck_address && ((word ^ stuck_data) & stuck_mask) != '0) begin
      exercised = 1'b1;
      $display("sram_stuck_bit: first write against the stuck bit at %0.3f ns in %s", $realtime, path);
    end
  endfunction

  // Write through the bit mask
  always @(posedge clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      note_write(address, word);
      memory[address] <= held(address, word);
      if (read)
        read_data <= held(address, word);
    end else if (enable && read) begin
      read_data <= held(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule

module SRAM_2P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 32,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  input  wire                    A_MEN,
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK,
  input  wire                    B_CLK,
  input  wire                    B_DLY,
  input  wire                    B_MEN,
  input  wire [P_ADDR_WIDTH-1:0] B_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BM,
  input  wire                    B_WEN,
  input  wire                    B_REN,
  output wire [P_DATA_WIDTH-1:0] B_DOUT,
  input  wire                    B_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_BM,
  input  wire                    B_BIST_MEN,
  input  wire                    B_BIST_WEN,
  input  wire                    B_BIST_REN,
  input  wire                    B_BIST_CLK
);

  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];
  logic [P_DATA_WIDTH-1:0] read_data_a;
  logic [P_DATA_WIDTH-1:0] read_data_b;
  logic [P_DATA_WIDTH-1:0] stuck_mask = '0;
  logic [P_DATA_WIDTH-1:0] stuck_data = '0;
  int                      stuck_address = -1;
  bit                      stuck_stored = 1'b1;
  bit                      stuck_read_a = 1'b1;
  bit                      stuck_read_b = 1'b1;
  bit                      exercised = 1'b0;
  string                   path = $sformatf("%m");

  // Place the fault if this instance is the chosen one
  initial begin
    string text;
    string side;
    int address;
    int position;
    int value;

    if ($value$plusargs("stuck_memory=%s", text) && sram_stuck_bit::path_contains(path, text)) begin
      address = 0;
      position = 0;
      value = 0;
      void'($value$plusargs("stuck_address=%d", address));
      void'($value$plusargs("stuck_bit=%d", position));
      void'($value$plusargs("stuck_value=%d", value));
      stuck_address = address % (2 ** P_ADDR_WIDTH);
      stuck_mask[position % P_DATA_WIDTH] = 1'b1;
      stuck_data = value[0] ? stuck_mask : '0;

      // Limit the fault to the reads of one port if asked
      if ($value$plusargs("stuck_port=%s", side)) begin
        if (side != "A" && side != "B")
          $fatal(1, "sram_stuck_bit: +stuck_port=%s, not A or B", side);
        stuck_stored = 1'b0;
        stuck_read_a = side == "A";
        stuck_read_b = side == "B";
        $display("sram_stuck_bit: bit %0d of word %0d stuck at %0d on port %s reads in %s", position % P_DATA_WIDTH,
                 stuck_address, value[0], side, path);
      end else begin
        $display("sram_stuck_bit: bit %0d of word %0d stuck at %0d in %s", position % P_DATA_WIDTH, stuck_address,
                 value[0], path);
      end
    end
  end

  // Select the BIST port of each side
  wire [P_ADDR_WIDTH-1:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;

  wire [P_ADDR_WIDTH-1:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
  wire                    enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire                    write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire                    read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire                    clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;

  // Force the stuck bit in every word written to or read from its address.
  // With +stuck_port the stored word stays whole and only that port's reads
  // see the bit, so the engine on the other port cannot find the fault.
  function automatic logic [P_DATA_WIDTH-1:0] held(input logic [P_ADDR_WIDTH-1:0] location,
                                                   input logic [P_DATA_WIDTH-1:0] word,
                                                   input bit                      apply);
    if (!apply || int'(location) != stuck_address)
      return word;
    return (word & ~stuck_mask) | stuck_data;
  endfunction

  function automatic void note_write(input logic [P_ADDR_WIDTH-1:0] location, input logic [P_DATA_WIDTH-1:0] word);
    if (!exercised && int'(location) == stuck_address && ((word ^ stuck_data) & stuck_mask) != '0) begin
      exercised = 1'b1;
      $display("sram_stuck_bit: first write against the stuck bit at %0.3f ns in %s", $realtime, path);
    end
  endfunction

  // Write each port through its bit mask
  always @(posedge clock_a) begin
    logic [P_DATA_WIDTH-1:0] word;
    if (enable_a && write_a) begin
      word = (memory[address_a] & ~mask_a) | (data_a & mask_a);
      note_write(address_a, word);
      memory[address_a] <= held(address_a, word, stuck_stored);
      if (read_a)
        read_data_a <= held(address_a, word, stuck_read_a);
    end else if (enable_a && read_a) begin
      read_data_a <= held(address_a, memory[address_a], stuck_read_a);
    end
  end

  always @(posedge clock_b) begin
    logic [P_DATA_WIDTH-1:0] word;
    if (enable_b && write_b) begin
      word = (memory[address_b] & ~mask_b) | (data_b & mask_b);
      note_write(address_b, word);
      memory[address_b] <= held(address_b, word, stuck_stored);
      if (read_b)
        read_data_b <= held(address_b, word, stuck_read_b);
    end else if (enable_b && read_b) begin
      read_data_b <= held(address_b, memory[address_b], stuck_read_b);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
