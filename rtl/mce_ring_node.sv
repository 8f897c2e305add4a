// Register ring node with the ring half of the access handshake.
module mce_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_reset_n_raw,
  input  logic        test_mode,

  // RING PORTS
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // ACCESS HANDSHAKE
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  typedef enum logic [2:0] {
    IDLE,                                 // no access of this node
    REQUEST,                              // request high, waiting for the acknowledge
    RELEASE,                              // request low, waiting for the acknowledge to fall
    ANSWER,                               // response ready, waiting for the output
    SEND                                  // response bytes 1 to 5
  } node_state_t;

  // INPUT PINS
  logic [7:0] in_data;
  logic       in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // CORE RESET AND ACKNOWLEDGE
  // The core reset clears the request at once, so the core never sees a request that was raised before it.
  logic core_reset_n;
  logic core_running;
  logic core_in_reset;
  logic handshake_reset_n;
  logic acknowledge_synced;

  mce_reset_sync u_core_reset_in_ring (
    .clk         (ring_clk),
    .reset_n_raw (core_reset_n_raw),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  // The synchronized reset asserts asynchronously, so the state machine takes it through a second synchronizer.
  mce_sync #(
    .WIDTH (1)
  ) u_core_state_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  assign core_in_reset = ~core_running;
  assign handshake_reset_n = ring_rst_n & core_reset_n;

  mce_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_synced)
  );

  // PACKET POSITION
  logic [2:0]  byte_index;                // position of in_data in its packet
  logic        hop_zero;
  logic        forward_packet;            // later bytes of this packet go on
  logic        own_packet;
  logic        own_byte;
  logic        request_complete;
  node_state_t state;
  logic        response_active;
  logic        forward_now;
  logic [7:0]  forward_byte;
  logic        answer_start;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
    end else if (!in_valid || byte_index == 3'd5) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // byte 1 of a request with a zero hop count
  assign own_byte = byte_index == 3'd1 && hop_zero && !in_data[7];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hop_zero <= 1'b0;
      forward_packet <= 1'b0;
      own_packet <= 1'b0;
    end else if (!in_valid) begin
      forward_packet <= 1'b0;
      own_packet <= 1'b0;
    end else if (byte_index == 3'd0) begin
      hop_zero <= in_data == 8'h00;
      forward_packet <= !response_active;
      own_packet <= 1'b0;
    end else if (byte_index == 3'd1) begin
      forward_packet <= forward_packet && !own_byte;
      own_packet <= forward_packet && own_byte && state == IDLE;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_complete <= 1'b0;
    end else begin
      request_complete <= in_valid && byte_index == 3'd5 && own_packet;
    end
  end

  // FORWARDING
  // A request with a zero hop count is known only at byte 1, so its byte 0 has already gone on by then. That
  // single byte is followed by a cycle without valid, and the next node drops it as a partial packet.
  always_comb begin
    if (byte_index == 3'd0) begin
      forward_now = in_valid;
    end else if (byte_index == 3'd1) begin
      forward_now = in_valid && forward_packet && !own_byte;
    end else begin
      forward_now = in_valid && forward_packet;
    end
  end

  assign forward_byte = (byte_index == 3'd0 && in_data != 8'h00) ? in_data - 8'd1 : in_data;

  // HELD ACCESS
  // No reset here, so that neither reset can change the address or data while the core may be sampling them.
  always_ff @(posedge ring_clk) begin
    if (in_valid && state == IDLE) begin
      if (own_byte && forward_packet) begin
        access_write <= in_data[6];
      end

      if (own_packet && byte_index == 3'd2) begin
        access_address[15:8] <= in_data;
      end

      if (own_packet && byte_index == 3'd3) begin
        access_address[7:0] <= in_data;
      end

      if (own_packet && byte_index == 3'd4) begin
        access_write_data[15:8] <= in_data;
      end

      if (own_packet && byte_index == 3'd5) begin
        access_write_data[7:0] <= in_data;
      end
    end
  end

  // REQUEST
  always_ff @(posedge ring_clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      access_request <= 1'b0;
    end else if (state == IDLE && request_complete && !core_in_reset && !acknowledge_synced) begin
      access_request <= 1'b1;
    end else if (state == REQUEST && (acknowledge_synced || core_in_reset)) begin
      access_request <= 1'b0;
    end
  end

  // ACCESS STATE
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic [2:0]  send_index;
  logic [15:0] cut_data;

  // a cut write echoes its data, a cut read returns 0
  assign cut_data = access_write ? access_write_data : 16'h0000;

  // The output is free unless a forwarded packet is half way through. A packet that starts with the
  // response is dropped.
  assign answer_start = !(in_valid && byte_index != 3'd0 && forward_packet);
  assign response_active = state == SEND || (state == ANSWER && answer_start);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      send_index <= 3'd0;
      response_status <= 2'd0;
      response_data <= 16'h0000;
    end else begin
      unique case (state)
        IDLE: begin
          if (request_complete && (core_in_reset || acknowledge_synced)) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= cut_data;
            state <= ANSWER;
          end else if (request_complete) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= cut_data;
            state <= ANSWER;
          end else if (acknowledge_synced) begin
            response_status <= access_status;
            response_data <= access_write ? access_write_data : access_read_data;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= cut_data;
            state <= ANSWER;
          end else if (!acknowledge_synced) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= cut_data;
          end

          if (answer_start) begin
            send_index <= 3'd1;
            state <= SEND;
          end
        end

        SEND: begin
          // a core reset seen before the status byte leaves still cuts the access
          if (send_index == 3'd1 && core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= cut_data;
          end

          if (send_index == 3'd5) begin
            state <= IDLE;
          end

          send_index <= send_index + 3'd1;
        end
      endcase
    end
  end

  // RESPONSE BYTES
  logic [7:0] response_byte;
  logic [1:0] status_now;

  assign status_now = core_in_reset ? STATUS_CORE_RESET : response_status;

  always_comb begin
    if (state == ANSWER) begin
      response_byte = 8'h00;
    end else begin
      case (send_index)
        3'd1: response_byte = {1'b1, access_write, 4'b0000, status_now};
        3'd2: response_byte = access_address[15:8];
        3'd3: response_byte = access_address[7:0];
        3'd4: response_byte = response_data[15:8];
        default: response_byte = response_data[7:0];
      endcase
    end
  end

  // OUTPUT PINS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else if (response_active) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end else begin
      ring_out_valid <= forward_now;
      ring_out_data <= forward_byte;
    end
  end

endmodule
