// Decision-directed carrier phase error on the on-time lanes.
module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               word_valid,      // derotator output register
  input  logic [3:0][15:0]   word,            // lanes 0 and 2 on time, Q in the high byte
  output logic signed [10:0] error            // Ec
);

  // sgn(A) B - sgn(B) A with A = I - Q and B = I + Q equals 2 sgn(A) Q when the
  // signs agree and 2 sgn(A) I when they differ, which avoids two adders.
  function automatic logic signed [9:0] decision_error(input logic [15:0] sample);
    logic              a_negative;
    logic              b_negative;
    logic signed [8:0] rail_b;
    logic signed [9:0] chosen;
    a_negative = $signed(sample[7:0]) < $signed(sample[15:8]);
    rail_b = $signed(sample[7:0]) + $signed(sample[15:8]);
    b_negative = rail_b[8];
    chosen = (a_negative == b_negative) ? $signed(sample[15:8]) : $signed(sample[7:0]);
    return a_negative ? -(chosen <<< 1) : chosen <<< 1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (step) begin
      error <= word_valid ? decision_error(word[0]) + decision_error(word[2]) : 11'sd0;
    end
  end

endmodule
