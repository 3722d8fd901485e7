// Complex multiply of one lane by the conjugate of its carrier phasor.
module derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step,
  input  logic [15:0]       sample,           // Q in the high byte
  input  logic signed [8:0] cosine,
  input  logic signed [8:0] sine,
  output logic [15:0]       rotated
);

  // PRODUCTS
  logic signed [15:0] in_cos;
  logic signed [15:0] quad_sin;
  logic signed [15:0] quad_cos;
  logic signed [15:0] in_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cos <= '0;
      quad_sin <= '0;
      quad_cos <= '0;
      in_sin <= '0;
    end else if (step) begin
      in_cos <= $signed(sample[7:0]) * cosine;
      quad_sin <= $signed(sample[15:8]) * sine;
      quad_cos <= $signed(sample[15:8]) * cosine;
      in_sin <= $signed(sample[7:0]) * sine;
    end
  end

  // SUM, ROUND AND LIMIT
  localparam logic signed [16:0] HALF = 17'sd64;

  logic signed [16:0] in_phase_sum;
  logic signed [16:0] quadrature_sum;
  logic [7:0]         in_phase_limited;
  logic [7:0]         quadrature_limited;

  assign in_phase_sum = in_cos + quad_sin + HALF;
  assign quadrature_sum = quad_cos - in_sin + HALF;

  saturate #(.IN_BITS(10), .OUT_BITS(8)) u_limit_in_phase (
    .value   (in_phase_sum[16:7]),
    .limited (in_phase_limited)
  );

  saturate #(.IN_BITS(10), .OUT_BITS(8)) u_limit_quadrature (
    .value   (quadrature_sum[16:7]),
    .limited (quadrature_limited)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated <= '0;
    end else if (step) begin
      rotated <= {quadrature_limited, in_phase_limited};
    end
  end

endmodule
