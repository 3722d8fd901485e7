// Timing and carrier recovery between the sample pins and the partition bus.
module front_end (
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLE PINS
  input  logic [63:0]  smp_data,
  input  logic         smp_valid,

  // CONFIGURATION
  input  logic         timing_enable,         // CONTROL[0]
  input  logic         carrier_enable,        // CONTROL[1]
  input  logic [15:0]  timing_step,           // TIMING_STEP
  input  logic [3:0]   timing_kp,
  input  logic [3:0]   timing_ki,
  input  logic [3:0]   carrier_kp,
  input  logic [3:0]   carrier_ki,
  input  logic [511:0] interp_coef,           // phase p tap i at bits 32p+8i+7 to 32p+8i

  // PARTITION BUS
  output logic [63:0]  bus_data,
  output logic         bus_valid,
  output logic [3:0]   window_start,

  // STATUS
  output logic         overflow,
  output logic [15:0]  timing_freq,           // TIMING_FREQ
  output logic [15:0]  carrier_freq           // CARRIER_FREQ
);

  // INPUT REGISTER
  // Every later register loads only in a step, a cycle in which this register is valid.
  logic [63:0] in_data;
  logic        step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      step <= 1'b0;
    end else begin
      step <= smp_valid;
      if (smp_valid) begin
        in_data <= smp_data;
      end
    end
  end

  // TIMING NCO
  logic [15:0]      spacing;
  logic [4:0]       strobe_valid;
  logic [4:0][1:0]  strobe_sample;
  logic [4:0][3:0]  strobe_phase;

  timing_nco u_timing_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (step),
    .spacing       (spacing),
    .strobe_valid  (strobe_valid),
    .strobe_sample (strobe_sample),
    .strobe_phase  (strobe_phase)
  );

  // LOOK-AHEAD SAMPLES
  logic [63:0]      ahead_data;
  logic [15:0]      ahead_last;
  logic [6:0][15:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_data <= '0;
      ahead_last <= '0;
    end else if (step) begin
      ahead_data <= in_data;
      ahead_last <= ahead_data[63:48];
    end
  end

  assign window = {in_data[31:0], ahead_data, ahead_last};

  // INTERPOLATORS
  logic [4:0]       interp_valid;
  logic [4:0][15:0] interp_sample;

  for (genvar k = 0; k < 5; k++) begin : g_interpolator
    interpolator u_interpolator (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (step),
      .strobe_valid  (strobe_valid[k]),
      .strobe_sample (strobe_sample[k]),
      .strobe_phase  (strobe_phase[k]),
      .coef          (interp_coef),
      .window        (window),
      .sample_valid  (interp_valid[k]),
      .sample        (interp_sample[k])
    );
  end

  // LANE REPACKER
  logic        packed_valid;
  logic [63:0] packed_word;

  lane_repacker u_lane_repacker (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (step),
    .sample_valid (interp_valid),
    .sample       (interp_sample),
    .word_valid   (packed_valid),
    .word         (packed_word),
    .overflow     (overflow)
  );

  // CARRIER NCO AND TABLES
  logic [15:0]            phase_step;
  logic [15:0]            frequency;
  logic [3:0][15:0]       lane_phase;
  logic signed [3:0][8:0] cosine;
  logic signed [3:0][8:0] sine;

  carrier_nco u_carrier_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .enable     (carrier_enable),
    .word_valid (packed_valid),
    .phase_step (phase_step),
    .frequency  (frequency),
    .phase      (lane_phase)
  );

  for (genvar k = 0; k < 4; k++) begin : g_table
    sincos_table u_sincos_table (
      .clk    (clk),
      .rst_n  (rst_n),
      .step   (step),
      .index  (lane_phase[k][15:8]),
      .cosine (cosine[k]),
      .sine   (sine[k])
    );
  end

  // DEROTATORS
  logic             product_valid;
  logic             rotated_valid;
  logic [3:0][15:0] rotated_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else if (step) begin
      product_valid <= packed_valid;
      rotated_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_derotator
    derotator u_derotator (
      .clk     (clk),
      .rst_n   (rst_n),
      .step    (step),
      .sample  (packed_word[16 * k +: 16]),
      .cosine  (cosine[k]),
      .sine    (sine[k]),
      .rotated (rotated_word[k])
    );
  end

  // DETECTORS AND LOOP FILTERS
  logic signed [10:0] timing_error;
  logic signed [10:0] phase_error;

  gardner_detector u_gardner_detector (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .word_valid (rotated_valid),
    .word       (rotated_word),
    .error      (timing_error)
  );

  timing_loop_filter u_timing_loop_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .step               (step),
    .enable             (timing_enable),
    .error              (timing_error),
    .proportional_shift (timing_kp),
    .integral_shift     (timing_ki),
    .nominal_spacing    (timing_step),
    .spacing            (spacing),
    .frequency          (timing_freq)
  );

  phase_detector u_phase_detector (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .word_valid (rotated_valid),
    .word       (rotated_word),
    .error      (phase_error)
  );

  carrier_loop_filter u_carrier_loop_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .step               (step),
    .enable             (carrier_enable),
    .error              (phase_error),
    .proportional_shift (carrier_kp),
    .integral_shift     (carrier_ki),
    .phase_step         (phase_step),
    .frequency          (frequency)
  );

  assign carrier_freq = frequency;

  // DISTRIBUTOR
  distributor u_distributor (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (step & rotated_valid),
    .word         (rotated_word),
    .bus_valid    (bus_valid),
    .bus_data     (bus_data),
    .window_start (window_start)
  );

endmodule
