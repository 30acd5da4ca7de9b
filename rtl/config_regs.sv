// Configuration registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [23:0] cfg_value,
  input  logic        packet_error,
  output logic [7:0]  frame_width,
  output logic [23:0] fb_base,
  output logic [2:0]  cache_log2,
  output logic        status_error
);

  localparam logic [7:0] FrameWidthAddress = 8'h01;
  localparam logic [7:0] FbBaseAddress = 8'h02;
  localparam logic [7:0] CacheLog2Address = 8'h03;
  localparam logic [7:0] StatusClearAddress = 8'h04;

  logic write_width;
  logic write_base;
  logic write_cache;
  logic write_clear;
  logic bad_write;
  logic width_clk;
  logic base_clk;

  // Decode the register write
  assign write_width = cfg_write && (cfg_address == FrameWidthAddress);
  assign write_base = cfg_write && (cfg_address == FbBaseAddress);
  assign write_cache = cfg_write && (cfg_address == CacheLog2Address) && (cfg_value[2:0] <= 3'd4);
  assign write_clear = cfg_write && (cfg_address == StatusClearAddress);
  assign bad_write = cfg_write && !write_width && !write_base && !write_cache && !write_clear;

  // Write the frame width
  clock_gate u_width_gate (
    .clk         (clk),
    .enable      (write_width),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= '0;
    end else begin
      frame_width <= cfg_value[7:0];
    end
  end

  // Write the framebuffer base
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_base),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_base <= '0;
    end else begin
      fb_base <= cfg_value;
    end
  end

  // Write the color cache size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_log2 <= 3'd4;
    end else if (write_cache) begin
      cache_log2 <= cfg_value[2:0];
    end
  end

  // Hold any error until reset or a status_clear write with value bit 0 at
  // 1; an error in the same cycle as the clear keeps the flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else if (bad_write || packet_error) begin
      status_error <= 1'b1;
    end else if (write_clear && cfg_value[0]) begin
      status_error <= 1'b0;
    end
  end

endmodule
