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
  // The core reset copy asserts at once, so even a reset shorter than a ring_clk period clears the request
  // before the core can see it again.
  logic core_reset_n;
  logic handshake_reset_n;
  logic acknowledge_synced;

  mce_reset_sync u_core_reset_in_ring (
    .clk         (ring_clk),
    .reset_n_raw (core_reset_n_raw),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  assign handshake_reset_n = ring_rst_n & core_reset_n;

  mce_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_synced)
  );

  // PACKET DECODE
  // Byte 0 alone decides: a response goes on unchanged, a request with a hop count goes on with the count less
  // one, and a request with a zero count belongs to this node and is never passed on.
  logic [2:0]  byte_index;                // position of in_data in its packet
  logic        packet_start;
  logic        hop_zero;
  logic        own_start;
  logic        pass_start;
  logic        node_free;
  logic        forward_packet;            // later bytes of this packet go on
  logic        own_packet;                // later bytes of this packet are held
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

  assign packet_start = in_valid && byte_index == 3'd0;
  assign hop_zero = in_data[6:0] == 7'd0;
  assign own_start = packet_start && !in_data[7] && hop_zero;
  assign pass_start = packet_start && (in_data[7] || !hop_zero);

  // a request that follows the last one without a gap finds the node busy
  assign node_free = state == IDLE && !request_complete;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forward_packet <= 1'b0;
      own_packet <= 1'b0;
    end else if (!in_valid) begin
      forward_packet <= 1'b0;
      own_packet <= 1'b0;
    end else if (byte_index == 3'd0) begin
      forward_packet <= pass_start && !response_active;
      own_packet <= own_start && node_free;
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
  assign forward_now = byte_index == 3'd0 ? pass_start : in_valid && forward_packet;
  assign forward_byte = (byte_index == 3'd0 && !in_data[7] && !hop_zero) ? in_data - 8'd1 : in_data;

  // HELD ACCESS
  // No reset here, so that neither reset can change the address or data while the core may be sampling them.
  always_ff @(posedge ring_clk) begin
    if (in_valid && own_packet) begin
      if (byte_index == 3'd1) begin
        access_write <= in_data[6];
      end

      if (byte_index == 3'd2) begin
        access_address[15:8] <= in_data;
      end

      if (byte_index == 3'd3) begin
        access_address[7:0] <= in_data;
      end

      if (byte_index == 3'd4) begin
        access_write_data[15:8] <= in_data;
      end

      if (byte_index == 3'd5) begin
        access_write_data[7:0] <= in_data;
      end
    end
  end

  // CUT ACCESS
  // The core reset copy sets this flag at once and only the next own packet clears it, so it stays set while
  // the core is in reset. The state machine reads it through a synchronizer.
  logic access_cut;
  logic cut_synced;

  always_ff @(posedge ring_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_cut <= 1'b1;
    end else if (own_start && node_free) begin
      access_cut <= 1'b0;
    end
  end

  mce_sync #(
    .WIDTH (1)
  ) u_cut_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (access_cut),
    .data_out (cut_synced)
  );

  // REQUEST
  logic request_refused;

  assign request_refused = cut_synced || acknowledge_synced;

  always_ff @(posedge ring_clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      access_request <= 1'b0;
    end else if (state == IDLE && request_complete && !request_refused) begin
      access_request <= 1'b1;
    end else if (state == REQUEST && acknowledge_synced) begin
      access_request <= 1'b0;
    end
  end

  // ACCESS STATE
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic [2:0]  send_index;
  logic        response_cut;
  logic [1:0]  status_sent;
  logic [15:0] data_sent;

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
          if (request_complete && request_refused) begin
            response_status <= STATUS_CORE_RESET;
            response_data <= 16'h0000;
            state <= ANSWER;
          end else if (request_complete) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (cut_synced) begin
            state <= ANSWER;
          end else if (acknowledge_synced) begin
            response_status <= access_status;
            response_data <= access_read_data;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (cut_synced || !acknowledge_synced) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (answer_start) begin
            send_index <= 3'd1;
            state <= SEND;
          end
        end

        SEND: begin
          if (send_index == 3'd5) begin
            state <= IDLE;
          end

          send_index <= send_index + 3'd1;
        end
      endcase
    end
  end

  // The cut flag is taken through its synchronizer, in the cycle in which byte 0 leaves. A core reset that asserts
  // after that does not change the response.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_cut <= 1'b0;
    end else if (state == ANSWER && answer_start) begin
      response_cut <= cut_synced;
    end
  end

  // a write echoes its data, a cut read returns 0
  assign status_sent = response_cut ? STATUS_CORE_RESET : response_status;

  always_comb begin
    if (access_write) begin
      data_sent = access_write_data;
    end else if (response_cut) begin
      data_sent = 16'h0000;
    end else begin
      data_sent = response_data;
    end
  end

  // RESPONSE BYTES
  logic [7:0] response_byte;

  always_comb begin
    if (state == ANSWER) begin
      response_byte = 8'h80;
    end else begin
      case (send_index)
        3'd1: response_byte = {1'b0, access_write, 4'b0000, status_sent};
        3'd2: response_byte = access_address[15:8];
        3'd3: response_byte = access_address[7:0];
        3'd4: response_byte = data_sent[15:8];
        default: response_byte = data_sent[7:0];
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
