// Memory self-test, core engine

module mbist_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // start and result
  input  logic            mbist_start,
  output logic            mbist_done,
  output logic            mbist_fail,
  output logic            running,

  // link engine
  output logic            link_request,
  input  logic            link_acknowledge,
  input  logic            link_fail,

  // core ports: banks 0 to 5, transpose buffers 0 and 1, payload FIFO port B, commit buffers 0 and 1 port A
  output logic [10:0]     bist_enable,
  output logic [10:0]     bist_memory_enable,
  output logic            bist_write,
  output logic            bist_read,
  output logic [8:0]      bist_address,
  output logic            bist_data,
  input  logic [6*32-1:0] bank_dout,
  input  logic [2*48-1:0] transpose_dout,
  input  logic [31:0]     fifo_dout,
  input  logic [2*32-1:0] commit_dout
);

  localparam logic [3:0] LAST_PORT = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    PORT_START,
    PORT_WAIT,
    LINK_WAIT,
    LINK_RELEASE,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  port;
  logic [3:0]  port_next;
  logic        start_sync;
  logic        acknowledge_sync;
  logic        link_fail_sync;
  logic        acknowledge_held;
  logic        link_fail_held;
  logic        link_result;
  logic        fail_seen;
  logic        port_transpose;
  logic [8:0]  port_last_address;
  logic [10:0] port_all_zero;
  logic [10:0] port_has_zero;
  logic        march_start;
  logic        march_busy;
  logic        march_fail;
  logic        march_access;
  logic        march_capture;
  logic [47:0] port_word [11];
  logic [47:0] previous_word [11];

  // Synchronize the start pin and the link engine's acknowledge and result
  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({link_fail, link_acknowledge, mbist_start}),
    .q     ({link_fail_sync, acknowledge_sync, start_sync})
  );

  // Take the link engine's result once the acknowledge and the result have
  // held on two consecutive edges. A link reset clears both at once: if the
  // acknowledge then falls first, the request stays high and the restarted
  // link engine tests its ports again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_held <= 1'b0;
      link_fail_held <= 1'b0;
    end else begin
      acknowledge_held <= acknowledge_sync;
      link_fail_held <= link_fail_sync;
    end
  end

  assign link_result = acknowledge_sync && acknowledge_held && link_fail_sync == link_fail_held;

  // Test the core ports in turn, then hand over to the link engine
  always_comb begin
    state_next = state;
    port_next = port;
    case (state)
      IDLE: begin
        if (start_sync) begin
          state_next = PORT_START;
          port_next = '0;
        end
      end
      PORT_START: begin
        state_next = PORT_WAIT;
      end
      PORT_WAIT: begin
        if (!march_busy && port == LAST_PORT) begin
          state_next = LINK_WAIT;
        end else if (!march_busy) begin
          state_next = PORT_START;
          port_next = port + 4'd1;
        end
      end
      LINK_WAIT: begin
        if (link_result) begin
          state_next = LINK_RELEASE;
        end
      end
      LINK_RELEASE: begin
        if (!acknowledge_sync) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = DONE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port <= '0;
      running <= 1'b0;
      link_request <= 1'b0;
      bist_enable <= '0;
    end else begin
      state <= state_next;
      port <= port_next;
      running <= state_next != IDLE && state_next != DONE;
      link_request <= state_next == LINK_WAIT;
      bist_enable <= state_next == PORT_START || state_next == PORT_WAIT ? 11'd1 << port_next : 11'd0;
    end
  end

  // Collect the result of every port, the link ports last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (state == PORT_WAIT && !march_busy && march_fail) begin
        fail_seen <= 1'b1;
      end
      if (state == LINK_WAIT && link_result && link_fail_sync) begin
        fail_seen <= 1'b1;
      end
      if (state == LINK_RELEASE && !acknowledge_sync) begin
        mbist_done <= 1'b1;
        mbist_fail <= fail_seen;
      end
    end
  end

  // Size the port under test
  assign port_transpose = port == 4'd6 || port == 4'd7;
  assign port_last_address = port_transpose ? 9'd255 : 9'd511;

  // Reduce each read word to all zero and any zero
  for (genvar b = 0; b < 6; b++) begin : g_bank
    assign port_word[b] = {16'h0000, bank_dout[b*32 +: 32]};
    assign port_all_zero[b] = ~|bank_dout[b*32 +: 32];
    assign port_has_zero[b] = ~&bank_dout[b*32 +: 32];
  end

  for (genvar t = 0; t < 2; t++) begin : g_transpose
    assign port_word[6 + t] = transpose_dout[t*48 +: 48];
    assign port_all_zero[6 + t] = ~|transpose_dout[t*48 +: 48];
    assign port_has_zero[6 + t] = ~&transpose_dout[t*48 +: 48];
  end

  assign port_word[8] = {16'h0000, fifo_dout};
  assign port_all_zero[8] = ~|fifo_dout;
  assign port_has_zero[8] = ~&fifo_dout;

  for (genvar c = 0; c < 2; c++) begin : g_commit
    assign port_word[9 + c] = {16'h0000, commit_dout[c*32 +: 32]};
    assign port_all_zero[9 + c] = ~|commit_dout[c*32 +: 32];
    assign port_has_zero[9 + c] = ~&commit_dout[c*32 +: 32];
  end

  // Check that the port under test holds its read word up to the capture edge.
  // The capture flops are timed as a two-cycle path from the read data.
  always @(posedge clk) begin
    for (int p = 0; p < 11; p++) begin
      if (march_capture && bist_enable[p]) begin
        assert (port_word[p] == previous_word[p]);
      end
      previous_word[p] <= port_word[p];
    end
  end

  assign march_start = state == PORT_START;

  mbist_march #(
    .PORTS (11)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (march_start),
    .last_address  (port_last_address),
    .busy          (march_busy),
    .fail          (march_fail),
    .access        (march_access),
    .write         (bist_write),
    .read          (bist_read),
    .address       (bist_address),
    .data_one      (bist_data),
    .capture       (march_capture),
    .port_select   (bist_enable),
    .port_all_zero (port_all_zero),
    .port_has_zero (port_has_zero)
  );

  // Enable only the port under test
  assign bist_memory_enable = march_access ? bist_enable : 11'd0;

endmodule
