// Gardner timing error from rail decisions of the derotated words.
module gardner_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               word_valid,      // derotator output register
  input  logic [3:0][15:0]   word,            // lanes 0 and 2 on time, Q in the high byte
  output logic signed [10:0] error            // Et, positive when the strobes are early
);

  // RAILS
  // Rail A is I - Q and rail B is I + Q; only their signs are needed here.
  function automatic logic rail_a_negative(input logic [15:0] sample);
    return $signed(sample[7:0]) < $signed(sample[15:8]);
  endfunction

  function automatic logic rail_b_negative(input logic [15:0] sample);
    logic signed [8:0] rail;
    rail = $signed(sample[7:0]) + $signed(sample[15:8]);
    return rail[8];
  endfunction

  // Half the difference of two rail decisions, -1, 0 or +1.
  function automatic logic signed [2:0] transition(input logic before_negative, input logic after_negative);
    case ({before_negative, after_negative})
      2'b01:   return 3'sd1;
      2'b10:   return -3'sd1;
      default: return 3'sd0;
    endcase
  endfunction

  // a A(m) + b B(m) is taken as (a + b) I(m) + (b - a) Q(m), so the mid-point rails need no adders.
  function automatic logic signed [10:0] gardner(input logic [15:0] previous, input logic [15:0] middle, input logic [15:0] current);
    logic signed [2:0] a;
    logic signed [2:0] b;
    logic signed [2:0] in_phase_factor;
    logic signed [2:0] quadrature_factor;
    a = transition(rail_a_negative(previous), rail_a_negative(current));
    b = transition(rail_b_negative(previous), rail_b_negative(current));
    in_phase_factor = a + b;
    quadrature_factor = b - a;
    return in_phase_factor * $signed(middle[7:0]) + quadrature_factor * $signed(middle[15:8]);
  endfunction

  // ERROR
  logic [15:0]        held_on_time;           // h2
  logic [15:0]        held_mid;               // h3
  logic signed [10:0] error_next;

  assign error_next = gardner(held_on_time, held_mid, word[0]) + gardner(word[0], word[1], word[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_on_time <= '0;
      held_mid <= '0;
      error <= '0;
    end else if (step) begin
      error <= word_valid ? error_next : 11'sd0;
      if (word_valid) begin
        held_on_time <= word[2];
        held_mid <= word[3];
      end
    end
  end

endmodule
