// Add-compare-select for the four states, one trellis step a cycle.
module acs_unit
  import weever_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // BRANCH METRICS
  input  logic [7:0][9:0]             branch,
  input  logic [3:0][9:0]             gap,
  input  logic                        in_valid,
  input  logic                        in_half,

  // STEP RESULT
  output logic [31:0]                 word,        // decisions in 3:0, differences above
  output logic [8:0]                  step,
  output logic                        out_valid,
  output logic                        out_half,
  output logic [STATES-1:0][METRIC_BITS-1:0] final_metric  // after step 511, held until the next window ends
);

  function automatic logic [DELTA_BITS-1:0] limit_delta(input logic [METRIC_BITS-1:0] magnitude);
    if (magnitude[METRIC_BITS-1:DELTA_BITS] != '0) begin
      return '1;
    end
    return magnitude[DELTA_BITS-1:0];
  endfunction

  localparam logic [8:0] LAST_STEP = 9'(WINDOW_STEPS - 1);

  logic [STATES-1:0][METRIC_BITS-1:0] metric;
  logic [STATES-1:0][METRIC_BITS-1:0] metric_next;
  logic [31:0]                        word_next;
  logic                               window_end;

  for (genvar s = 0; s < STATES; s++) begin : g_state
    // Predecessors are (b(n-1), 0) and (b(n-1), 1).
    localparam int PRED0 = 2 * (s % 2);
    localparam int PRED1 = PRED0 + 1;

    logic [METRIC_BITS-1:0] base0;
    logic [METRIC_BITS-1:0] base1;
    logic [METRIC_BITS-1:0] candidate0;
    logic [METRIC_BITS-1:0] candidate1;
    logic [METRIC_BITS-1:0] difference;
    logic [METRIC_BITS-1:0] reverse;
    logic                   decision;

    assign base0 = metric[PRED0];
    assign base1 = metric[PRED1];

    assign candidate0 = base0 + METRIC_BITS'($signed(branch[2 * s]));
    assign candidate1 = base1 + METRIC_BITS'($signed(branch[2 * s + 1]));

    // Same as candidate1 - candidate0, with the branch gap taken from the previous stage.
    assign difference = base1 - base0 + METRIC_BITS'($signed(gap[s]));
    assign reverse = base0 - base1 - METRIC_BITS'($signed(gap[s]));
    assign decision = ~difference[METRIC_BITS-1] & (difference != '0);

    assign metric_next[s] = decision ? candidate1 : candidate0;
    assign word_next[s] = decision;
    assign word_next[4 + DELTA_BITS * s +: DELTA_BITS] = decision ? limit_delta(difference) : limit_delta(reverse);
  end

  // PATH METRICS
  // The metrics are cleared as step 511 completes, not gated at step 0,
  // which keeps the clear off the recursion. The step count starts at 511 so
  // that the first step after reset is step 0.
  assign window_end = in_valid & (step == LAST_STEP - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (in_valid) begin
      metric <= window_end ? '0 : metric_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_metric <= '0;
    end else if (window_end) begin
      final_metric <= metric_next;
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      step <= LAST_STEP;
      out_valid <= 1'b0;
      out_half <= 1'b0;
    end else begin
      word <= word_next;
      out_valid <= in_valid;
      out_half <= in_half;
      if (in_valid) begin
        step <= step + 9'd1;
      end
    end
  end

endmodule
