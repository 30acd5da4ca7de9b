// YCoCg-R to RGB conversion

module color_convert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // column results
  input  logic        convert_valid,
  input  logic [1:0]  convert_slot,
  input  logic [3:0]  convert_row,
  input  logic [2:0]  convert_pair,
  input  logic        convert_last,
  input  logic [47:0] convert_even,
  input  logic [47:0] convert_odd,

  // pixel pairs to the commit buffers
  output logic        cp_valid,
  output logic [1:0]  cp_slot,
  output logic [3:0]  cp_row,
  output logic [2:0]  cp_pair,
  output logic [23:0] cp_pixel_even,
  output logic [23:0] cp_pixel_odd,
  output logic        cp_last
);

  logic pixel_clk;

  // Clamp an 18-bit result to 0 to 255
  function automatic logic [7:0] clamp(input logic [17:0] value);
    if (value[17]) begin
      return 8'h00;
    end else if (value[16:8] != 9'd0) begin
      return 8'hff;
    end else begin
      return value[7:0];
    end
  endfunction

  // Convert Cg, Co and Y to R, G and B. R is formed as t + (Co - (Co >> 1)), which equals
  // B + Co because no 18-bit result overflows, and saves one adder on the longest path.
  function automatic logic [23:0] to_rgb(input logic [47:0] ycocg);
    logic [17:0] y;
    logic [17:0] co;
    logic [17:0] cg;
    logic [17:0] co_half;
    logic [17:0] co_rest;
    logic [17:0] t;
    logic [17:0] red;
    logic [17:0] green;
    logic [17:0] blue;
    y = {{2{ycocg[15]}}, ycocg[15:0]};
    co = {{2{ycocg[31]}}, ycocg[31:16]};
    cg = {{2{ycocg[47]}}, ycocg[47:32]};
    co_half = {co[17], co[17:1]};
    co_rest = co - co_half;
    t = y - {cg[17], cg[17:1]};
    green = cg + t;
    blue = t - co_half;
    red = t + co_rest;
    return {clamp(red), clamp(green), clamp(blue)};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= convert_valid;
    end
  end

  // Register a pixel pair only when one arrives
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (convert_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_slot <= '0;
      cp_row <= '0;
      cp_pair <= '0;
      cp_last <= 1'b0;
      cp_pixel_even <= '0;
      cp_pixel_odd <= '0;
    end else begin
      cp_slot <= convert_slot;
      cp_row <= convert_row;
      cp_pair <= convert_pair;
      cp_last <= convert_last;
      cp_pixel_even <= to_rgb(convert_even);
      cp_pixel_odd <= to_rgb(convert_odd);
    end
  end

endmodule
