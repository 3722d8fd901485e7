// One real matched-filter channel with its products, adder tree and rounding.
module filter_channel
  import weever_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [MF_SPAN-1:0][7:0]             sample,        // line positions 0 to 9
  input  logic [MF_TAPS-1:0][MF_COEF_BITS-1:0] coef,
  input  logic [MF_SPAN-1:0]                  product_zero,  // product stage, position outside the window
  output logic [7:0]                          filter_out
);

  // The tree is built for the full span so that its depth never depends on MF_TAPS.
  localparam int OFFSET = (MF_SPAN - MF_TAPS) / 2;

  // PRODUCTS
  logic signed [15:0] product [MF_SPAN];

  for (genvar p = 0; p < MF_SPAN; p++) begin : g_position
    if (p >= OFFSET && p < OFFSET + MF_TAPS) begin : g_tap
      logic signed [15:0] product_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          product_q <= '0;
        end else begin
          product_q <= $signed(coef[p - OFFSET]) * $signed(sample[p]);
        end
      end

      assign product[p] = product_zero[p] ? 16'sd0 : product_q;
    end else begin : g_empty
      assign product[p] = 16'sd0;
    end
  end

  // ADDER TREE
  logic signed [16:0] level1 [5];
  logic signed [17:0] level2 [3];
  logic signed [18:0] level3 [2];
  logic signed [18:0] accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        level1[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        level2[k] <= '0;
      end
      level3[0] <= '0;
      level3[1] <= '0;
      accumulator <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        level1[k] <= 17'(product[2 * k]) + 17'(product[2 * k + 1]);
      end
      level2[0] <= 18'(level1[0]) + 18'(level1[1]);
      level2[1] <= 18'(level1[2]) + 18'(level1[3]);
      level2[2] <= 18'(level1[4]);
      level3[0] <= 19'(level2[0]) + 19'(level2[1]);
      level3[1] <= 19'(level2[2]);
      accumulator <= level3[0] + level3[1];
    end
  end

  // ROUND AND SATURATE
  logic signed [18:0] biased;
  logic signed [11:0] rounded;
  logic [7:0]         limited;

  assign biased = accumulator + 19'sd64;
  assign rounded = biased[18:7];

  always_comb begin
    if (rounded > 12'sd127) begin
      limited = 8'h7f;
    end else if (rounded < -12'sd128) begin
      limited = 8'h80;
    end else begin
      limited = rounded[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_out <= '0;
    end else begin
      filter_out <= limited;
    end
  end

endmodule
