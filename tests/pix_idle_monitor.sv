// Pixel port idle monitor
`timescale 1ns/1ps
module pix_idle_monitor #(
  parameter real FROM_NS = 6588.0,
  parameter real TO_NS = 147503.0
);
  logic [31:0] last_data = '0;
  longint idle_cycles = 0;
  longint valid_cycles = 0;
  longint idle_toggles = 0;
  longint valid_toggles = 0;
  longint idle_changed_cycles = 0;

  // Count at the receiver's edge, by the beat that carries the new value
  always @(posedge sanetsch_tb.pix_clk) begin
    automatic int toggles = $countones(sanetsch_tb.pix_data ^ last_data);
    if ($realtime > FROM_NS && $realtime <= TO_NS) begin
      if (sanetsch_tb.pix_valid) begin
        valid_cycles++;
        valid_toggles += toggles;
      end else begin
        idle_cycles++;
        idle_toggles += toggles;
        if (toggles != 0)
          idle_changed_cycles++;
      end
    end
    last_data = sanetsch_tb.pix_data;
  end

  final begin
    $display("PIXMON window %.0f to %.0f ns", FROM_NS, TO_NS);
    $display("PIXMON valid_low cycles %0d toggles %0d changed_cycles %0d", idle_cycles, idle_toggles, idle_changed_cycles);
    $display("PIXMON valid_high cycles %0d toggles %0d", valid_cycles, valid_toggles);
  end
endmodule

bind sanetsch_tb pix_idle_monitor u_pix_idle_monitor();
