// March C- sequencer for one memory port

module mbist_march #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // one port test
  input  logic             start,
  input  logic [8:0]       last_address,
  output logic             busy,
  output logic             fail,

  // access towards the port under test
  output logic             access,
  output logic             write,
  output logic             read,
  output logic [8:0]       address,
  output logic             data_one,
  output logic             capture,

  // read words of every port, each reduced to two bits
  input  logic [PORTS-1:0] port_select,
  input  logic [PORTS-1:0] port_all_zero,
  input  logic [PORTS-1:0] port_has_zero
);

  logic [2:0]  element;
  logic        second;
  logic        running;
  logic        descending;
  logic        single;
  logic        address_done;
  logic        at_end;

  logic             check_issued;
  logic             expect_issued;
  logic             check_settled;
  logic             expect_settled;
  logic             check_captured;
  logic             expect_captured;
  logic             capture_clk;
  logic [PORTS-1:0] captured_all_zero;
  logic [PORTS-1:0] captured_has_zero;
  logic             selected_all_zero;
  logic             selected_has_zero;
  logic             mismatch;

  // Decode the current operation.
  // The final r0 element idles after each read, so that every read word
  // stays on the port for two cycles, as it does before the write of the
  // other elements.
  assign descending = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0;
  assign address_done = single || second;
  assign at_end = descending ? address == 9'd0 : address == last_address;

  assign access = running && !(element == 3'd5 && second);
  assign write = running && (single || second) && element != 3'd5;
  assign read = running && !single && !second;
  assign data_one = second ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;

  // Walk w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      second <= !single && !second;
      if (address_done && at_end) begin
        if (element == 3'd5) begin
          running <= 1'b0;
        end
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? last_address : 9'd0;
      end else if (address_done) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // Track each read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      expect_issued <= 1'b0;
      check_settled <= 1'b0;
      expect_settled <= 1'b0;
      check_captured <= 1'b0;
      expect_captured <= 1'b0;
    end else begin
      check_issued <= read;
      expect_issued <= data_one;
      check_settled <= check_issued;
      expect_settled <= expect_issued;
      check_captured <= check_settled;
      expect_captured <= expect_settled;
    end
  end

  // Check that no read directly follows a read
  always @(posedge clk) begin
    if (check_issued) begin
      assert (!read);
    end
  end

  assign capture = check_settled;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture every port on the second edge after the read.
  // The read data arrives late in the cycle and the reductions cannot sit
  // beside every macro, so the constraints give these flops a two-cycle path.
  // Both reductions are kept inverting (NOR and NAND of the word), so their
  // trees end in a NOR or NAND gate.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_all_zero <= '0;
      captured_has_zero <= '0;
    end else begin
      captured_all_zero <= port_all_zero;
      captured_has_zero <= port_has_zero;
    end
  end

  // Compare the port under test against the solid word
  assign selected_all_zero = |(captured_all_zero & port_select);
  assign selected_has_zero = |(captured_has_zero & port_select);
  assign mismatch = check_captured && (expect_captured ? selected_has_zero : !selected_all_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  assign busy = running || check_issued || check_settled || check_captured;

endmodule
