// Proportional-integral filter of the timing loop and the strobe spacing it sets.
module timing_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               enable,          // timing loop enable
  input  logic signed [10:0] error,           // Et
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,
  input  logic [15:0]        nominal_spacing, // TIMING_STEP
  output logic [15:0]        spacing,         // T
  output logic [15:0]        frequency        // integrator >> 8
);

  logic signed [23:0] integrator;
  logic signed [15:0] correction;             // v

  // INTEGRAL PATH
  logic signed [22:0] integral_term;
  logic signed [24:0] integral_sum;
  logic [23:0]        integral_limited;

  assign integral_term = $signed({error, 12'b0}) >>> integral_shift;
  assign integral_sum = integrator + integral_term;

  saturate #(.IN_BITS(25), .OUT_BITS(24)) u_limit_integral (
    .value   (integral_sum),
    .limited (integral_limited)
  );

  // FILTER OUTPUT
  // v takes the integrator before this step's update.
  logic signed [18:0] proportional_term;
  logic signed [19:0] correction_sum;
  logic [15:0]        correction_limited;

  assign proportional_term = $signed({error, 8'b0}) >>> proportional_shift;
  assign correction_sum = proportional_term + $signed(integrator[23:8]);

  saturate #(.IN_BITS(20), .OUT_BITS(16)) u_limit_correction (
    .value   (correction_sum),
    .limited (correction_limited)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      correction <= '0;
    end else if (step) begin
      integrator <= enable ? integral_limited : 24'd0;
      correction <= enable ? correction_limited : 16'd0;
    end
  end

  assign frequency = integrator[23:8];

  // SPACING
  // T also follows TIMING_STEP before the first step, so a value written ahead of the samples applies to word 0.
  localparam logic signed [17:0] SPACING_MIN = 18'sh03400;
  localparam logic signed [17:0] SPACING_MAX = 18'sh0FFFF;

  logic               started;
  logic signed [17:0] spacing_sum;
  logic [15:0]        spacing_next;

  assign spacing_sum = $signed({2'b00, nominal_spacing}) + correction;

  always_comb begin
    if (spacing_sum < SPACING_MIN) begin
      spacing_next = SPACING_MIN[15:0];
    end else if (spacing_sum > SPACING_MAX) begin
      spacing_next = SPACING_MAX[15:0];
    end else begin
      spacing_next = spacing_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      spacing <= 16'h4000;
    end else begin
      if (step) begin
        started <= 1'b1;
      end
      if (step || !started) begin
        spacing <= spacing_next;
      end
    end
  end

endmodule
