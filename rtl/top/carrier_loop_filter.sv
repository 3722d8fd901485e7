// Proportional-integral filter of the carrier loop.
module carrier_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               enable,          // carrier loop enable
  input  logic signed [10:0] error,           // Ec
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,
  output logic [15:0]        phase_step,      // P
  output logic [15:0]        frequency        // F, the upper integrator bits
);

  logic signed [23:0] integrator;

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

  // PROPORTIONAL PATH
  logic signed [18:0] proportional_term;
  logic [15:0]        proportional_limited;

  assign proportional_term = $signed({error, 8'b0}) >>> proportional_shift;

  saturate #(.IN_BITS(19), .OUT_BITS(16)) u_limit_proportional (
    .value   (proportional_term),
    .limited (proportional_limited)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      phase_step <= '0;
    end else if (step) begin
      integrator <= enable ? integral_limited : 24'd0;
      phase_step <= enable ? proportional_limited : 16'd0;
    end
  end

  assign frequency = integrator[23:8];

endmodule
