// Inverse 5/3 transform

module transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // jobs from the refinement
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_slot,
  input  logic [1:0]   job_commit_slot,

  // row-pass reads of the coefficient banks
  output logic [5:0]   tf_read,
  output logic [53:0]  tf_address,
  input  logic [191:0] bank_dout,
  output logic         slot_release,
  output logic [2:0]   slot_release_index,

  // transpose buffers, buffer k in bits [k*W +: W]
  output logic [1:0]   tp_men,
  output logic [1:0]   tp_wen,
  output logic [1:0]   tp_ren,
  output logic [15:0]  tp_addr,
  output logic [95:0]  tp_din,
  input  logic [95:0]  tp_dout,

  // column results, Cg, Co and Y of one even and one odd column
  output logic         convert_valid,
  output logic [1:0]   convert_slot,
  output logic [3:0]   convert_row,
  output logic [2:0]   convert_pair,
  output logic         convert_last,
  output logic [47:0]  convert_even,
  output logic [47:0]  convert_odd
);

  // Each pass lifts 64 periods of two cycles and one flush period. Step u counts from the first
  // lifting load. Period p loads its high-pass value at u = 2p and its low-pass value at u = 2p + 1,
  // so e[p] is ready from u = 2p + 2 and o[p - 1] from u = 2p + 3.
  localparam logic [7:0] RowLast = 8'd134;
  localparam logic [7:0] ColumnLast = 8'd134;

  // A row pass may start at this column step. Its first lifting loads then share a cycle with the
  // last odd-value load of column lane 1, which reads the registers before they change, and its
  // first transpose write follows the last transpose read.
  localparam logic [7:0] ColumnOverlap = 8'd130;

  logic         job_take;

  // row pass
  logic         row_busy;
  logic [7:0]   row_step;
  logic [2:0]   row_slot;
  logic [1:0]   row_commit;
  logic [7:0]   row_lift;
  logic         row_active;
  logic         row_read;
  logic         row_load;
  logic         row_clk;
  logic [31:0]  row_word [6];
  logic         row_write;
  logic [7:0]   row_address;

  // column pass
  logic         column_busy;
  logic [7:0]   column_step;
  logic [1:0]   column_commit;
  logic [7:0]   column_lift [2];
  logic [1:0]   column_active;
  logic         column_read_odd;
  logic         column_read_even;
  logic [7:0]   odd_address;
  logic [7:0]   even_address;
  logic         column_load;
  logic         column_clk;
  logic [47:0]  column_word [2];

  // lifting lanes
  logic [47:0]  lane_even [2];
  logic [47:0]  lane_odd [2];

  // Decode the lifting step
  function automatic logic load_high(input logic [7:0] u);
    return !u[0] && (u <= 8'd128);
  endfunction

  function automatic logic load_even(input logic [7:0] u);
    return u[0] && (u <= 8'd129);
  endfunction

  function automatic logic load_odd(input logic [7:0] u);
    return !u[0] && (u >= 8'd4) && (u <= 8'd130);
  endfunction

  function automatic logic even_slot(input logic [7:0] u);
    return u[0] && (u >= 8'd3) && (u <= 8'd129);
  endfunction

  function automatic logic odd_slot(input logic [7:0] u);
    return !u[0] && (u >= 8'd6) && (u <= 8'd132);
  endfunction

  // Give the line and position written in an output slot
  function automatic logic [6:0] slot_position(input logic [7:0] u);
    logic [7:0] period;
    if (u[0]) begin
      period = u - 8'd3;
      return {period[6:4], period[3:1], 1'b0};
    end else begin
      period = u - 8'd6;
      return {period[6:4], period[3:1], 1'b1};
    end
  endfunction

  // Start a row pass once the column pass of the previous tile is far enough
  assign job_ready = !row_busy && (!column_busy || (column_step >= ColumnOverlap));
  assign job_take = job_valid && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
    end else if (job_take) begin
      row_busy <= 1'b1;
    end else if (row_step == RowLast) begin
      row_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_step <= '0;
    end else if (row_busy && (row_step != RowLast)) begin
      row_step <= row_step + 8'd1;
    end else begin
      row_step <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slot <= '0;
      row_commit <= '0;
    end else if (job_take) begin
      row_slot <= job_slot;
      row_commit <= job_commit_slot;
    end
  end

  // Read all six banks together on even steps, one group per read
  assign row_read = row_busy && !row_step[0] && (row_step <= 8'd126);
  assign tf_read = {6{row_read}};
  assign tf_address = {6{row_slot, row_step[6:1]}};
  assign slot_release = row_busy && (row_step == 8'd127);
  assign slot_release_index = row_slot;

  // Capture the bank words straight from the macros
  assign row_load = row_busy && row_step[0] && (row_step <= 8'd127);

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_row_word
    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_word[bank] <= '0;
      end else begin
        row_word[bank] <= bank_dout[bank*32 +: 32];
      end
    end
  end

  assign row_active = row_busy && (row_step >= 8'd2);
  assign row_lift = row_step - 8'd2;

  // Write lane k of the row pass into transpose buffer k, even position on odd steps
  assign row_write = row_active && (even_slot(row_lift) || odd_slot(row_lift));
  assign row_address = {1'b0, slot_position(row_lift)};

  // Start the column pass after the last transpose write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_busy <= 1'b0;
    end else if (row_busy && (row_step == RowLast)) begin
      column_busy <= 1'b1;
    end else if (column_step == ColumnLast) begin
      column_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_step <= '0;
    end else if (column_busy && (column_step != ColumnLast)) begin
      column_step <= column_step + 8'd1;
    end else begin
      column_step <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_commit <= '0;
    end else if (row_busy && (row_step == RowLast)) begin
      column_commit <= row_commit;
    end
  end

  // Read the odd row from buffer 1 and then the even row from buffer 0. Lane 0 reads buffer 1 on
  // even steps and lane 1 on odd steps, so the lanes run one row apart and never meet on a buffer.
  assign column_read_odd = column_busy && (column_step <= 8'd127);
  assign column_read_even = column_busy && (column_step >= 8'd1) && (column_step <= 8'd128);
  assign odd_address = {1'b0, column_step[3:1], column_step[6:4], column_step[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_address <= '0;
    end else begin
      even_address <= odd_address;
    end
  end

  // Capture the transpose words straight from the macros
  assign column_load = column_busy && (column_step >= 8'd1) && (column_step <= 8'd129);

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_column_word
    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        column_word[buffer] <= '0;
      end else begin
        column_word[buffer] <= tp_dout[buffer*48 +: 48];
      end
    end
  end

  assign column_active[0] = column_busy && (column_step >= 8'd2);
  assign column_active[1] = column_busy && (column_step >= 8'd3);
  assign column_lift[0] = column_step - 8'd2;
  assign column_lift[1] = column_step - 8'd3;

  // Drive the transpose ports
  assign tp_men[0] = row_write || column_read_even;
  assign tp_men[1] = row_write || column_read_odd;
  assign tp_wen = {2{row_write}};
  assign tp_ren[0] = column_read_even;
  assign tp_ren[1] = column_read_odd;
  assign tp_addr[7:0] = row_write ? row_address : even_address;
  assign tp_addr[15:8] = row_write ? row_address : odd_address;

  // Lift one line of 16 values per eight periods in each lane and plane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic high_enable;
    logic even_enable;
    logic odd_enable;
    logic line_start;
    logic line_first;
    logic high_clk;
    logic even_clk;
    logic odd_clk;

    assign high_enable = (row_active && load_high(row_lift)) || (column_active[lane] && load_high(column_lift[lane]));
    assign even_enable = (row_active && load_even(row_lift)) || (column_active[lane] && load_even(column_lift[lane]));
    assign odd_enable = (row_active && load_odd(row_lift)) || (column_active[lane] && load_odd(column_lift[lane]));
    assign line_start = row_active ? (row_lift[3:1] == 3'd0) : (column_lift[lane][3:1] == 3'd0);

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_enable),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_enable),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    // Flag the first period of a line with its high-pass load. The flag still holds two cycles later,
    // when the last odd value of the previous line is formed with x[16] = x[14].
    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_first <= 1'b0;
      end else begin
        line_first <= line_start;
      end
    end

    for (genvar plane = 0; plane < 3; plane++) begin : g_plane
      logic [15:0] high_in;
      logic [15:0] low_in;
      logic [15:0] high_current;
      logic [15:0] high_previous;
      logic [15:0] high_left;
      logic [17:0] update;
      logic [15:0] even_current;
      logic [15:0] even_previous;
      logic [15:0] even_right;
      logic [16:0] predict;
      logic [15:0] odd_current;

      // Take the word from the bank in the row pass and from the transpose buffers in the column pass
      assign high_in = row_busy ? row_word[2*plane+lane][31:16] : column_word[1][plane*16 +: 16];
      assign low_in = row_busy ? row_word[2*plane+lane][15:0] : column_word[0][plane*16 +: 16];

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          high_current <= '0;
          high_previous <= '0;
        end else begin
          high_current <= high_in;
          high_previous <= high_current;
        end
      end

      // Update step, with d[-1] = d[0] at the start of a line
      assign high_left = line_first ? high_current : high_previous;
      assign update = {{2{high_left[15]}}, high_left} + {{2{high_current[15]}}, high_current} + 18'd2;

      always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_current <= '0;
          even_previous <= '0;
        end else begin
          even_current <= low_in - update[17:2];
          even_previous <= even_current;
        end
      end

      // Predict step, with x[16] = x[14] at the end of a line
      assign even_right = line_first ? even_previous : even_current;
      assign predict = {even_previous[15], even_previous} + {even_right[15], even_right};

      always_ff @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
          odd_current <= '0;
        end else begin
          odd_current <= high_previous + predict[16:1];
        end
      end

      assign lane_even[lane][plane*16 +: 16] = even_current;
      assign lane_odd[lane][plane*16 +: 16] = odd_current;
    end

    assign tp_din[lane*48 +: 48] = row_step[0] ? lane_even[lane] : lane_odd[lane];
  end

  // Send one even and one odd column of a row per cycle, the even rows on odd steps
  assign convert_valid = column_active[0] && (even_slot(column_lift[0]) || odd_slot(column_lift[0]));
  assign convert_slot = column_commit;
  assign {convert_pair, convert_row} = slot_position(column_lift[0]);
  assign convert_last = column_busy && (column_step == ColumnLast);
  assign convert_even = column_step[0] ? lane_even[0] : lane_odd[0];
  assign convert_odd = column_step[0] ? lane_even[1] : lane_odd[1];

endmodule
