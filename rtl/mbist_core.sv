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
  logic        fail_seen;
  logic        port_wide;
  logic [8:0]  port_last_address;
  logic [47:0] read_data;
  logic        march_start;
  logic        march_busy;
  logic        march_fail;
  logic        march_access;

  // Synchronize the start pin and the link acknowledge
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({link_acknowledge, mbist_start}),
    .q     ({acknowledge_sync, start_sync})
  );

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
        if (acknowledge_sync) begin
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
      if (state == LINK_WAIT && acknowledge_sync && link_fail) begin
        fail_seen <= 1'b1;
      end
      if (state == LINK_RELEASE && !acknowledge_sync) begin
        mbist_done <= 1'b1;
        mbist_fail <= fail_seen;
      end
    end
  end

  // Select the port under test
  assign port_wide = port == 4'd6 || port == 4'd7;
  assign port_last_address = port_wide ? 9'd255 : 9'd511;

  always_comb begin
    case (port)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: read_data = {16'h0000, bank_dout[port*32 +: 32]};
      4'd6: read_data = transpose_dout[47:0];
      4'd7: read_data = transpose_dout[95:48];
      4'd8: read_data = {16'h0000, fifo_dout};
      4'd9: read_data = {16'h0000, commit_dout[31:0]};
      4'd10: read_data = {16'h0000, commit_dout[63:32]};
      default: read_data = '0;
    endcase
  end

  assign march_start = state == PORT_START;

  mbist_march u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (march_start),
    .last_address (port_last_address),
    .wide_word    (port_wide),
    .busy         (march_busy),
    .fail         (march_fail),
    .access       (march_access),
    .write        (bist_write),
    .read         (bist_read),
    .address      (bist_address),
    .data_one     (bist_data),
    .read_data    (read_data)
  );

  // Enable only the port under test
  assign bist_memory_enable = march_access ? bist_enable : 11'd0;

endmodule
