// Four-tap polyphase interpolator for one strobe of an input cycle.
module interpolator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,          // an input cycle is present
  input  logic            strobe_valid,
  input  logic [1:0]      strobe_sample,
  input  logic [3:0]      strobe_phase,
  input  logic [511:0]    coef,             // phase p tap i at bits 32p+8i+7 to 32p+8i
  input  logic [6:0][15:0] window,          // x[4c-1] to x[4c+5], one cycle after the strobe
  output logic            sample_valid,
  output logic [15:0]     sample            // Q in the high byte
);

  // LOOK-AHEAD
  // The sample offset is kept one-hot so the selection ahead of the multipliers is a single AND-OR level.
  logic            valid_ahead;
  logic [3:0]      offset_ahead;
  logic [3:0][7:0] tap_ahead;
  logic [3:0]      offset_decoded;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      offset_decoded[j] = strobe_sample == 2'(j);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_ahead <= 1'b0;
      offset_ahead <= '0;
      tap_ahead <= '0;
    end else if (advance) begin
      valid_ahead <= strobe_valid;
      offset_ahead <= offset_decoded;
      tap_ahead <= coef[32 * strobe_phase +: 32];
    end
  end

  // MULTIPLY
  logic                   valid_product;
  logic [3:0][15:0]       source;
  logic [3:0][15:0]       product_i;
  logic [3:0][15:0]       product_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source[i] = '0;
      for (int j = 0; j < 4; j++) begin
        source[i] = source[i] | (window[i + j] & {16{offset_ahead[j]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      product_i <= '0;
      product_q <= '0;
    end else if (advance) begin
      valid_product <= valid_ahead;
      for (int i = 0; i < 4; i++) begin
        product_i[i] <= $signed(tap_ahead[i]) * $signed(8'(source[i]));
        product_q[i] <= $signed(tap_ahead[i]) * $signed(8'(source[i] >> 8));
      end
    end
  end

  // SUM
  // The rounding constant rides in the first pair so the last stage has a single add.
  localparam logic signed [16:0] HALF = 17'sd32;

  logic                valid_sum;
  logic signed [16:0]  low_pair_i;
  logic signed [16:0]  high_pair_i;
  logic signed [16:0]  low_pair_q;
  logic signed [16:0]  high_pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      low_pair_i <= '0;
      high_pair_i <= '0;
      low_pair_q <= '0;
      high_pair_q <= '0;
    end else if (advance) begin
      valid_sum <= valid_product;
      low_pair_i <= $signed(product_i[0]) + $signed(product_i[1]) + HALF;
      high_pair_i <= $signed(product_i[2]) + $signed(product_i[3]);
      low_pair_q <= $signed(product_q[0]) + $signed(product_q[1]) + HALF;
      high_pair_q <= $signed(product_q[2]) + $signed(product_q[3]);
    end
  end

  // ROUND AND LIMIT
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic [7:0]         limited_i;
  logic [7:0]         limited_q;

  assign total_i = low_pair_i + high_pair_i;
  assign total_q = low_pair_q + high_pair_q;

  saturate #(.IN_BITS(12), .OUT_BITS(8)) u_limit_i (
    .value   (total_i[17:6]),
    .limited (limited_i)
  );

  saturate #(.IN_BITS(12), .OUT_BITS(8)) u_limit_q (
    .value   (total_q[17:6]),
    .limited (limited_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
    end else if (advance) begin
      sample_valid <= valid_sum;
      sample <= {limited_q, limited_i};
    end
  end

endmodule
