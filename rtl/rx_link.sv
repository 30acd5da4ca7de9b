// Link receiver and word packer

module rx_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  output logic        rx_afull,
  output logic        write_valid,
  output logic [31:0] write_data,
  input  logic        write_almost_full,
  input  logic        mbist_active
);

  logic        pad_valid;
  logic [15:0] pad_data;
  logic [5:0]  idle_count;
  logic        synced;
  logic        synced_next;
  logic        accept;
  logic        upper_half;
  logic [15:0] lower_word;
  logic        lower_clk;
  logic        pack;
  logic        data_clk;

  // Register the link at the pads. The valid flag resets to 1, so that the
  // first edge after reset, where no link cycle has been sampled yet,
  // restarts the idle count as a word would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b1;
      pad_data <= '0;
    end else begin
      pad_valid <= rx_valid;
      pad_data <= rx_data;
    end
  end

  // Count sampled idle link cycles after reset; the link opens with the 64th
  assign synced_next = synced || (!pad_valid && idle_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      synced <= 1'b0;
    end else if (!synced) begin
      if (pad_valid) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 6'd1;
      end
      synced <= synced_next;
    end
  end

  // Drop words until resynchronized and during the self-test
  assign accept = pad_valid && synced && !mbist_active;

  // Pack two link words, the first in bits 15:0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
    end else if (accept) begin
      upper_half <= !upper_half;
    end
  end

  assign pack = accept && upper_half;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (accept && !upper_half),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_word <= '0;
    end else begin
      lower_word <= pad_data;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pack),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {pad_data, lower_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pack;
    end
  end

  // Hold flow control high through reset, resynchronization and self-test;
  // it falls at the edge that opens the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_afull <= 1'b1;
    end else begin
      rx_afull <= !synced_next || write_almost_full || mbist_active;
    end
  end

endmodule
