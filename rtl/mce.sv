// Multiscale temporal contrast engine.
module mce
  import mce_pkg::BANDS, mce_pkg::SEGMENTS, mce_pkg::WEIGHT_BITS, mce_pkg::SLOPE_BITS, mce_pkg::INTERCEPT_BITS;
  import mce_pkg::SHIFT_BITS, mce_pkg::HEIGHT_BITS, mce_pkg::LINE_TIME_BITS, mce_pkg::COLUMN_BITS;
  import mce_pkg::STRIPES_BITS, mce_pkg::FRAME_LINE_BITS;
#(
  parameter int LEVELS = 3
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // PIXEL INPUT
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,

  // PRIOR COEFFICIENTS
  input  logic [63:0] prior_data,
  input  logic        prior_first,
  input  logic        prior_frame,
  input  logic [3:0]  prior_tag,
  input  logic        prior_valid,
  output logic        prior_ready,

  // PIXEL OUTPUT
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,

  // WRITE-BACK
  output logic [63:0] wb_data,
  output logic        wb_first,
  output logic        wb_frame,
  output logic [3:0]  wb_tag,
  output logic        wb_valid,
  input  logic        wb_ready,

  // REGISTER RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  mce_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_raw (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  mce_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_raw (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // Scan chains are stitched after synthesis, so their pins carry nothing in the RTL.
  assign scan_out = '0;

  // The units take their sizes from the package, which holds the only depth that is built.
  always_ff @(posedge clk) begin
    assert (LEVELS == mce_pkg::LEVELS);
  end

  // STEP
  logic input_ok;
  logic output_ok;
  logic writeback_ok;
  logic prior_ok;
  logic step;

  assign step = input_ok & output_ok & writeback_ok & prior_ok;

  // REGISTER RING
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [15:0] access_write_data;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic [1:0]  access_status;

  mce_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .core_reset_n_raw   (rst_n),
    .test_mode          (test_mode),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_status      (access_status)
  );

  // REGISTERS AND TABLES
  logic                                               event_early_stripe;
  logic                                               event_outside_stripe;
  logic                                               event_prior_discarded;
  logic                                               event_prior_short;
  logic                                               event_line_gap;
  logic                                               event_line_pattern;
  logic                                               filter_on_register;
  logic [HEIGHT_BITS-1:0]                             height_register;
  logic [STRIPES_BITS-1:0]                            stripes_register;
  logic [BANDS-1:0][SEGMENTS-1:0][WEIGHT_BITS-1:0]    noise_table;
  logic [BANDS-1:0][SEGMENTS-1:0][SLOPE_BITS-1:0]     slope_table;
  logic [BANDS-1:0][SEGMENTS-1:0][INTERCEPT_BITS-1:0] intercept_table;
  logic [BANDS-1:0][WEIGHT_BITS-1:0]                  threshold_low;
  logic [BANDS-1:0][WEIGHT_BITS-1:0]                  threshold_high;
  logic [BANDS-1:0][3*SHIFT_BITS-1:0]                 shifts;

  mce_config u_config (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .ring_reset_n_raw      (ring_rst_n),
    .scan_en               (scan_en),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_acknowledge    (access_acknowledge),
    .access_read_data      (access_read_data),
    .access_status         (access_status),
    .event_early_stripe    (event_early_stripe),
    .event_outside_stripe  (event_outside_stripe),
    .event_prior_discarded (event_prior_discarded),
    .event_prior_short     (event_prior_short),
    .event_line_gap        (event_line_gap),
    .event_line_pattern    (event_line_pattern),
    .filter_on_register    (filter_on_register),
    .height_register       (height_register),
    .stripes_register      (stripes_register),
    .noise_table           (noise_table),
    .slope_table           (slope_table),
    .intercept_table       (intercept_table),
    .threshold_low         (threshold_low),
    .threshold_high        (threshold_high),
    .shifts                (shifts)
  );

  // INPUT
  logic [LINE_TIME_BITS-1:0]  line_time;
  logic [COLUMN_BITS-1:0]     column;
  logic [FRAME_LINE_BITS-1:0] frame_line;
  logic                       stripe_tail;
  logic [13:0]                step_pixel;
  logic [HEIGHT_BITS-1:0]     stripe_height;
  logic                       stripe_filter_on;
  logic                       stripe_frame_first;
  logic [STRIPES_BITS-1:0]    frame_stripes;
  logic                       previous_frame_whole;

  mce_stream_in u_stream_in (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .step                 (step),
    .pix_in_data          (pix_in_data),
    .pix_in_valid         (pix_in_valid),
    .pix_in_ready         (pix_in_ready),
    .height_register      (height_register),
    .stripes_register     (stripes_register),
    .filter_on_register   (filter_on_register),
    .scan_en              (scan_en),
    .line_time            (line_time),
    .column               (column),
    .frame_line           (frame_line),
    .stripe_tail          (stripe_tail),
    .step_pixel           (step_pixel),
    .stripe_height        (stripe_height),
    .stripe_filter_on     (stripe_filter_on),
    .stripe_frame_first   (stripe_frame_first),
    .frame_stripes        (frame_stripes),
    .previous_frame_whole (previous_frame_whole),
    .input_ok             (input_ok),
    .event_early_stripe   (event_early_stripe),
    .event_outside_stripe (event_outside_stripe),
    .event_line_gap       (event_line_gap),
    .event_line_pattern   (event_line_pattern)
  );

  // DECOMPOSITION
  logic [BANDS-1:0][15:0] band_coefficient;
  logic [BANDS-1:0]       band_valid;
  logic [BANDS-1:0]       band_row_first;
  logic                   band_stripe_first;

  mce_decompose u_decompose (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .step               (step),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .line_time          (line_time),
    .column             (column),
    .frame_line         (frame_line),
    .stripe_tail        (stripe_tail),
    .step_pixel         (step_pixel),
    .stripe_height      (stripe_height),
    .band_coefficient   (band_coefficient),
    .band_valid         (band_valid),
    .band_row_first     (band_row_first),
    .band_stripe_first  (band_stripe_first)
  );

  // FRAME STORE READ SIDE
  logic [BANDS-1:0][15:0] band_prior;
  logic [BANDS-1:0]       band_prior_present;
  logic                   writeback_frame_taken;

  mce_prefetch u_prefetch (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .step                  (step),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .prior_data            (prior_data),
    .prior_first           (prior_first),
    .prior_frame           (prior_frame),
    .prior_tag             (prior_tag),
    .prior_valid           (prior_valid),
    .prior_ready           (prior_ready),
    .band_valid            (band_valid),
    .stripe_filter_on      (stripe_filter_on),
    .stripe_frame_first    (stripe_frame_first),
    .stripe_height         (stripe_height),
    .frame_stripes         (frame_stripes),
    .previous_frame_whole  (previous_frame_whole),
    .line_time             (line_time),
    .column                (column),
    .writeback_frame_taken (writeback_frame_taken),
    .prior_ok              (prior_ok),
    .band_prior            (band_prior),
    .band_prior_present    (band_prior_present),
    .event_prior_discarded (event_prior_discarded),
    .event_prior_short     (event_prior_short)
  );

  // TEMPORAL FILTERING
  logic [BANDS-1:0][15:0] filtered;
  logic [BANDS-1:0]       filtered_valid;

  mce_temporal u_temporal0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .step               (step),
    .scan_en            (scan_en),
    .band_coefficient   (band_coefficient[0]),
    .band_valid         (band_valid[0]),
    .band_row_first     (band_row_first[0]),
    .band_prior         (band_prior[0]),
    .band_prior_present (band_prior_present[0]),
    .noise_table        (noise_table[0]),
    .threshold_low      (threshold_low[0]),
    .threshold_high     (threshold_high[0]),
    .shifts             (shifts[0]),
    .filtered           (filtered[0]),
    .filtered_valid     (filtered_valid[0])
  );

  mce_temporal u_temporal1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .step               (step),
    .scan_en            (scan_en),
    .band_coefficient   (band_coefficient[1]),
    .band_valid         (band_valid[1]),
    .band_row_first     (band_row_first[1]),
    .band_prior         (band_prior[1]),
    .band_prior_present (band_prior_present[1]),
    .noise_table        (noise_table[1]),
    .threshold_low      (threshold_low[1]),
    .threshold_high     (threshold_high[1]),
    .shifts             (shifts[1]),
    .filtered           (filtered[1]),
    .filtered_valid     (filtered_valid[1])
  );

  mce_temporal u_temporal2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .step               (step),
    .scan_en            (scan_en),
    .band_coefficient   (band_coefficient[2]),
    .band_valid         (band_valid[2]),
    .band_row_first     (band_row_first[2]),
    .band_prior         (band_prior[2]),
    .band_prior_present (band_prior_present[2]),
    .noise_table        (noise_table[2]),
    .threshold_low      (threshold_low[2]),
    .threshold_high     (threshold_high[2]),
    .shifts             (shifts[2]),
    .filtered           (filtered[2]),
    .filtered_valid     (filtered_valid[2])
  );

  // FRAME STORE WRITE SIDE
  mce_writeback u_writeback (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .step                  (step),
    .scan_en               (scan_en),
    .filtered              (filtered),
    .filtered_valid        (filtered_valid),
    .band_stripe_first     (band_stripe_first),
    .stripe_filter_on      (stripe_filter_on),
    .stripe_frame_first    (stripe_frame_first),
    .wb_data               (wb_data),
    .wb_first              (wb_first),
    .wb_frame              (wb_frame),
    .wb_tag                (wb_tag),
    .wb_valid              (wb_valid),
    .wb_ready              (wb_ready),
    .writeback_ok          (writeback_ok),
    .writeback_frame_taken (writeback_frame_taken)
  );

  // GAIN
  // Alignment and reconstruction place the gained bands by the schedule, so their valid flags are left open.
  logic [BANDS-1:0][15:0] gained;

  mce_gain u_gain0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .step            (step),
    .scan_en         (scan_en),
    .filtered        (filtered[0]),
    .filtered_valid  (filtered_valid[0]),
    .slope_table     (slope_table[0]),
    .intercept_table (intercept_table[0]),
    .gained          (gained[0]),
    .gained_valid    ()
  );

  mce_gain u_gain1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .step            (step),
    .scan_en         (scan_en),
    .filtered        (filtered[1]),
    .filtered_valid  (filtered_valid[1]),
    .slope_table     (slope_table[1]),
    .intercept_table (intercept_table[1]),
    .gained          (gained[1]),
    .gained_valid    ()
  );

  mce_gain u_gain2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .step            (step),
    .scan_en         (scan_en),
    .filtered        (filtered[2]),
    .filtered_valid  (filtered_valid[2]),
    .slope_table     (slope_table[2]),
    .intercept_table (intercept_table[2]),
    .gained          (gained[2]),
    .gained_valid    ()
  );

  // BAND ALIGNMENT
  logic [15:0] aligned_level0;

  mce_align u_align (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .step           (step),
    .line_time      (line_time),
    .frame_line     (frame_line),
    .stripe_tail    (stripe_tail),
    .column         (column),
    .stripe_height  (stripe_height),
    .level0_gained  (gained[0]),
    .aligned_level0 (aligned_level0)
  );

  // RECONSTRUCTION
  logic [13:0] output_pixel;
  logic        output_stripe_first;
  logic        output_frame_first;
  logic        output_valid;

  mce_reconstruct u_reconstruct (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .step                (step),
    .line_time           (line_time),
    .frame_line          (frame_line),
    .stripe_tail         (stripe_tail),
    .column              (column),
    .stripe_height       (stripe_height),
    .stripe_frame_first  (stripe_frame_first),
    .level1_gained       (gained[1]),
    .level2_gained       (gained[2]),
    .aligned_level0      (aligned_level0),
    .output_pixel        (output_pixel),
    .output_stripe_first (output_stripe_first),
    .output_frame_first  (output_frame_first),
    .output_valid        (output_valid)
  );

  // OUTPUT
  mce_stream_out u_stream_out (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .step                (step),
    .scan_en             (scan_en),
    .output_pixel        (output_pixel),
    .output_stripe_first (output_stripe_first),
    .output_frame_first  (output_frame_first),
    .output_valid        (output_valid),
    .pix_out_data        (pix_out_data),
    .pix_out_valid       (pix_out_valid),
    .pix_out_ready       (pix_out_ready),
    .output_ok           (output_ok)
  );

endmodule
