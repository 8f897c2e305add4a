// Registers and tables with the core half of the ring access handshake.
module mce_config
  import mce_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  ring_reset_n_raw,
  input  logic                                                  scan_en,

  // RING ACCESS
  input  logic                                                  access_request,
  input  logic                                                  access_write,
  input  logic [15:0]                                           access_address,
  input  logic [15:0]                                           access_write_data,
  output logic                                                  access_acknowledge,
  output logic [15:0]                                           access_read_data,
  output logic [1:0]                                            access_status,

  // STATUS EVENTS
  input  logic                                                  event_early_stripe,
  input  logic                                                  event_outside_stripe,
  input  logic                                                  event_prior_discarded,
  input  logic                                                  event_prior_short,
  input  logic                                                  event_line_gap,
  input  logic                                                  event_line_pattern,

  // REGISTERS AND TABLES
  output logic                                                  filter_on_register,
  output logic [HEIGHT_BITS-1:0]                                height_register,
  output logic [STRIPES_BITS-1:0]                               stripes_register,
  output logic [BANDS-1:0][SEGMENTS-1:0][WEIGHT_BITS-1:0]       noise_table,
  output logic [BANDS-1:0][SEGMENTS-1:0][SLOPE_BITS-1:0]        slope_table,
  output logic [BANDS-1:0][SEGMENTS-1:0][INTERCEPT_BITS-1:0]    intercept_table,
  output logic [BANDS-1:0][WEIGHT_BITS-1:0]                     threshold_low,
  output logic [BANDS-1:0][WEIGHT_BITS-1:0]                     threshold_high,
  output logic [BANDS-1:0][3*SHIFT_BITS-1:0]                    shifts
);

  localparam logic [15:0] ID_VALUE = 16'h4D43;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // HANDSHAKE RESET
  // A ring reset returns this half to idle, so a write that is not yet performed is dropped. The ring reset comes
  // through a plain synchronizer, not one that asserts at once, so that perform, the gate enable of every register
  // and table, changes only at a clk edge. A ring reset lasts at least two ring_clk cycles, so clk always sees it.
  logic ring_running;

  mce_sync #(
    .WIDTH (1)
  ) u_ring_reset_in_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_reset_n_raw),
    .data_out (ring_running)
  );

  // REQUEST SYNCHRONIZER
  logic request_synced;

  mce_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (access_request),
    .data_out (request_synced)
  );

  // The held address and data are stable from before the request rises until the acknowledge is seen.
  logic perform;
  logic perform_write;

  assign perform = request_synced & ~access_acknowledge & ring_running;
  assign perform_write = perform & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else if (!ring_running) begin
      access_acknowledge <= 1'b0;
    end else if (perform) begin
      access_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      access_acknowledge <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic                       system_page;
  logic [BANDS-1:0]           band_page;
  logic [3:0]                 group;
  logic [3:0]                 entry;
  logic                       system_entry;

  assign system_page = access_address[15:8] == 8'h00;
  assign group = access_address[7:4];
  assign entry = access_address[3:0];
  assign system_entry = group == 4'h0 && entry < 4'd5;

  for (genvar band = 0; band < BANDS; band++) begin : g_page
    assign band_page[band] = access_address[15:8] == 8'(band + 1);
  end

  // WRITE VALUES
  logic [WEIGHT_BITS-1:0]  noise_value;
  logic [HEIGHT_BITS-1:0]  height_value;
  logic [STRIPES_BITS-1:0] stripes_value;

  assign noise_value = (access_write_data > 16'd256) ? 9'd256 : access_write_data[WEIGHT_BITS-1:0];

  always_comb begin
    if (access_write_data >= 16'd1024) begin
      height_value = 11'd1024;
    end else if (access_write_data < 16'd16) begin
      height_value = 11'd16;
    end else begin
      height_value = {access_write_data[10:2], 2'b00};
    end
  end

  // Only bits 6:0 of STRIPES are written; the clamp applies to them.
  always_comb begin
    if (access_write_data[STRIPES_BITS-1:0] > STRIPES_BITS'(MAX_STRIPES)) begin
      stripes_value = STRIPES_BITS'(MAX_STRIPES);
    end else if (access_write_data[STRIPES_BITS-1:0] == '0) begin
      stripes_value = STRIPES_BITS'(1);
    end else begin
      stripes_value = access_write_data[STRIPES_BITS-1:0];
    end
  end

  // SYSTEM REGISTERS
  logic       control_write;
  logic       height_write;
  logic       stripes_write;
  logic       status_clear_write;
  logic [5:0] status_register;
  logic [5:0] status_events;
  logic [5:0] status_clear;
  logic       control_clock;
  logic       height_clock;
  logic       stripes_clock;

  assign control_write = perform_write & system_page & group == 4'h0 & entry == 4'd1;
  assign height_write = perform_write & system_page & group == 4'h0 & entry == 4'd2;
  assign status_clear_write = perform_write & system_page & group == 4'h0 & entry == 4'd3;
  assign stripes_write = perform_write & system_page & group == 4'h0 & entry == 4'd4;

  mce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_on_register <= 1'b0;
    end else begin
      filter_on_register <= access_write_data[0];
    end
  end

  mce_clock_gate u_height_gate (
    .clk         (clk),
    .enable      (height_write),
    .test_enable (scan_en),
    .gated_clk   (height_clock)
  );

  always_ff @(posedge height_clock or negedge rst_n) begin
    if (!rst_n) begin
      height_register <= 11'd1024;
    end else begin
      height_register <= height_value;
    end
  end

  mce_clock_gate u_stripes_gate (
    .clk         (clk),
    .enable      (stripes_write),
    .test_enable (scan_en),
    .gated_clk   (stripes_clock)
  );

  always_ff @(posedge stripes_clock or negedge rst_n) begin
    if (!rst_n) begin
      stripes_register <= STRIPES_BITS'(1);
    end else begin
      stripes_register <= stripes_value;
    end
  end

  // An event in the cycle of a clearing write sets its bit again.
  assign status_events = {event_line_pattern, event_line_gap, event_prior_short, event_prior_discarded,
                          event_outside_stripe, event_early_stripe};
  assign status_clear = status_clear_write ? access_write_data[5:0] : 6'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_register <= 6'h00;
    end else begin
      status_register <= (status_register & ~status_clear) | status_events;
    end
  end

  // TABLES
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic band_write;

    assign band_write = perform_write & band_page[band];

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic                      noise_clock;
      logic                      slope_clock;
      logic                      intercept_clock;
      logic [WEIGHT_BITS-1:0]    noise_entry;
      logic [SLOPE_BITS-1:0]     slope_entry;
      logic [INTERCEPT_BITS-1:0] intercept_entry;

      assign noise_table[band][segment] = noise_entry;
      assign slope_table[band][segment] = slope_entry;
      assign intercept_table[band][segment] = intercept_entry;

      mce_clock_gate u_noise_gate (
        .clk         (clk),
        .enable      (band_write & group == 4'h0 & entry == 4'(segment)),
        .test_enable (scan_en),
        .gated_clk   (noise_clock)
      );

      always_ff @(posedge noise_clock or negedge rst_n) begin
        if (!rst_n) begin
          noise_entry <= 9'd256;
        end else begin
          noise_entry <= noise_value;
        end
      end

      mce_clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (band_write & group == 4'h1 & entry == 4'(segment)),
        .test_enable (scan_en),
        .gated_clk   (slope_clock)
      );

      always_ff @(posedge slope_clock or negedge rst_n) begin
        if (!rst_n) begin
          slope_entry <= 12'd256;
        end else begin
          slope_entry <= access_write_data[SLOPE_BITS-1:0];
        end
      end

      mce_clock_gate u_intercept_gate (
        .clk         (clk),
        .enable      (band_write & group == 4'h2 & entry == 4'(segment)),
        .test_enable (scan_en),
        .gated_clk   (intercept_clock)
      );

      always_ff @(posedge intercept_clock or negedge rst_n) begin
        if (!rst_n) begin
          intercept_entry <= 16'd0;
        end else begin
          intercept_entry <= access_write_data[INTERCEPT_BITS-1:0];
        end
      end
    end

    logic                    threshold_low_clock;
    logic                    threshold_high_clock;
    logic                    shifts_clock;
    logic [WEIGHT_BITS-1:0]  threshold_low_entry;
    logic [WEIGHT_BITS-1:0]  threshold_high_entry;
    logic [3*SHIFT_BITS-1:0] shifts_entry;

    assign threshold_low[band] = threshold_low_entry;
    assign threshold_high[band] = threshold_high_entry;
    assign shifts[band] = shifts_entry;

    mce_clock_gate u_threshold_low_gate (
      .clk         (clk),
      .enable      (band_write & group == 4'h3 & entry == 4'd0),
      .test_enable (scan_en),
      .gated_clk   (threshold_low_clock)
    );

    always_ff @(posedge threshold_low_clock or negedge rst_n) begin
      if (!rst_n) begin
        threshold_low_entry <= 9'd64;
      end else begin
        threshold_low_entry <= access_write_data[WEIGHT_BITS-1:0];
      end
    end

    mce_clock_gate u_threshold_high_gate (
      .clk         (clk),
      .enable      (band_write & group == 4'h3 & entry == 4'd1),
      .test_enable (scan_en),
      .gated_clk   (threshold_high_clock)
    );

    always_ff @(posedge threshold_high_clock or negedge rst_n) begin
      if (!rst_n) begin
        threshold_high_entry <= 9'd192;
      end else begin
        threshold_high_entry <= access_write_data[WEIGHT_BITS-1:0];
      end
    end

    mce_clock_gate u_shifts_gate (
      .clk         (clk),
      .enable      (band_write & group == 4'h3 & entry == 4'd2),
      .test_enable (scan_en),
      .gated_clk   (shifts_clock)
    );

    always_ff @(posedge shifts_clock or negedge rst_n) begin
      if (!rst_n) begin
        shifts_entry <= 12'h421;
      end else begin
        shifts_entry <= access_write_data[3*SHIFT_BITS-1:0];
      end
    end
  end

  // READ SELECT
  logic [15:0] read_value;
  logic        read_found;

  always_comb begin
    read_value = 16'h0000;
    read_found = 1'b0;

    if (system_page && system_entry) begin
      read_found = 1'b1;
      case (entry[2:0])
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = {15'd0, filter_on_register};
        3'd2: read_value = {5'd0, height_register};
        3'd3: read_value = {10'd0, status_register};
        default: read_value = {9'd0, stripes_register};
      endcase
    end

    for (int band = 0; band < BANDS; band++) begin
      if (band_page[band]) begin
        case (group)
          4'h0: begin
            read_found = 1'b1;
            read_value = {7'd0, noise_table[band][entry]};
          end
          4'h1: begin
            read_found = 1'b1;
            read_value = {4'd0, slope_table[band][entry]};
          end
          4'h2: begin
            read_found = 1'b1;
            read_value = intercept_table[band][entry];
          end
          4'h3: begin
            if (entry == 4'd0) begin
              read_found = 1'b1;
              read_value = {7'd0, threshold_low[band]};
            end else if (entry == 4'd1) begin
              read_found = 1'b1;
              read_value = {7'd0, threshold_high[band]};
            end else if (entry == 4'd2) begin
              read_found = 1'b1;
              read_value = {4'd0, shifts[band]};
            end
          end
          default: begin
            read_found = 1'b0;
          end
        endcase
      end
    end
  end

  // RESPONSE HOLD
  // Read data and status stay put while the acknowledge is high, so the ring side samples them without a
  // synchronizer. A write returns no read data.
  always_ff @(posedge clk) begin
    if (perform) begin
      access_read_data <= access_write ? 16'h0000 : read_value;
      access_status <= read_found ? STATUS_OK : STATUS_NO_REGISTER;
    end
  end

endmodule
