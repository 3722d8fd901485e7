// Cosine and sine of one lane's carrier phase, scaled by 128.
module sincos_table
  import weever_coef_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step,
  input  logic [7:0]        index,            // phase >> 8
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  // QUARTER TURN
  // Only the first quadrant is read from the package tables. The other three follow by sign and swap.
  logic signed [8:0] near;
  logic signed [8:0] far;

  assign near = $signed(cos_table(int'(index[5:0])));
  assign far = $signed(sin_table(int'(index[5:0])));

  // QUADRANT
  logic signed [8:0] cosine_next;
  logic signed [8:0] sine_next;

  always_comb begin
    case (index[7:6])
      2'd0: begin
        cosine_next = near;
        sine_next = far;
      end
      2'd1: begin
        cosine_next = -far;
        sine_next = near;
      end
      2'd2: begin
        cosine_next = -near;
        sine_next = -far;
      end
      default: begin
        cosine_next = far;
        sine_next = -near;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (step) begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

endmodule
