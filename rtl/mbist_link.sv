// Memory self-test, link engine

module mbist_link (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // core engine
  input  logic            running,
  input  logic            request,
  output logic            acknowledge,
  output logic            fail,

  // receive flow control
  output logic            mbist_active,

  // link ports: payload FIFO port A, commit buffers 0 and 1 port B
  output logic [2:0]      bist_enable,
  output logic [2:0]      bist_memory_enable,
  output logic            bist_write,
  output logic            bist_read,
  output logic [8:0]      bist_address,
  output logic            bist_data,
  input  logic [31:0]     fifo_dout,
  input  logic [2*32-1:0] commit_dout
);

  localparam logic [1:0] LAST_PORT = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    PORT_START,
    PORT_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  port;
  logic [1:0]  port_next;
  logic        running_sync;
  logic        request_sync;
  logic [2:0]  port_all_zero;
  logic [2:0]  port_has_zero;
  logic        march_start;
  logic        march_busy;
  logic        march_fail;
  logic        march_access;
  logic        march_capture;
  logic [31:0] port_word [3];
  logic [31:0] previous_word [3];

  // Synchronize the core engine's state
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request, running}),
    .q     ({request_sync, running_sync})
  );

  assign mbist_active = running_sync;

  // Test the link ports in turn on each request
  always_comb begin
    state_next = state;
    port_next = port;
    case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = PORT_START;
          port_next = '0;
        end
      end
      PORT_START: begin
        state_next = PORT_WAIT;
      end
      PORT_WAIT: begin
        if (!march_busy && port == LAST_PORT) begin
          state_next = ACKNOWLEDGE;
        end else if (!march_busy) begin
          state_next = PORT_START;
          port_next = port + 2'd1;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port <= '0;
      acknowledge <= 1'b0;
      bist_enable <= '0;
    end else begin
      state <= state_next;
      port <= port_next;
      acknowledge <= state_next == ACKNOWLEDGE;
      bist_enable <= state_next == PORT_START || state_next == PORT_WAIT ? 3'd1 << port_next : 3'd0;
    end
  end

  // Hold the result from the first port until the next request; a reset
  // clears it with the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && request_sync) begin
      fail <= 1'b0;
    end else if (state == PORT_WAIT && !march_busy && march_fail) begin
      fail <= 1'b1;
    end
  end

  // Reduce each read word to all zero and any zero
  assign port_word[0] = fifo_dout;
  assign port_all_zero[0] = ~|fifo_dout;
  assign port_has_zero[0] = ~&fifo_dout;

  for (genvar c = 0; c < 2; c++) begin : g_commit
    assign port_word[1 + c] = commit_dout[c*32 +: 32];
    assign port_all_zero[1 + c] = ~|commit_dout[c*32 +: 32];
    assign port_has_zero[1 + c] = ~&commit_dout[c*32 +: 32];
  end

  // Check that the port under test holds its read word up to the capture edge.
  // The capture flops are timed as a two-cycle path from the read data.
  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (march_capture && bist_enable[p]) begin
        assert (port_word[p] == previous_word[p]);
      end
      previous_word[p] <= port_word[p];
    end
  end

  assign march_start = state == PORT_START;

  mbist_march #(
    .PORTS (3)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (march_start),
    .last_address  (9'd511),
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
  assign bist_memory_enable = march_access ? bist_enable : 3'd0;

endmodule
