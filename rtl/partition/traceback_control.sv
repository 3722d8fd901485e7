// Start state and read sequence of the traceback of each window.
module traceback_control
  import weever_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // ACS
  input  logic [STATES-1:0][METRIC_BITS-1:0] final_metric,
  input  logic [8:0]                         step,
  input  logic                               step_valid,
  input  logic                               step_half,

  // TRACEBACK READS
  output logic                               read_valid,
  output logic [8:0]                         read_addr,
  output logic                               read_half,

  // SURVIVOR START
  output logic                               survivor_load,
  output logic [1:0]                         best_state
);

  localparam logic [8:0] LAST_STEP = 9'(WINDOW_STEPS - 1);
  localparam logic [8:0] FINAL_READ = 9'(ACQUIRE_STEPS);

  // Modulo metrics compare by the sign of their wrapped difference.
  function automatic logic greater(input logic [METRIC_BITS-1:0] left, input logic [METRIC_BITS-1:0] right);
    logic [METRIC_BITS-1:0] difference;
    difference = left - right;
    return ~difference[METRIC_BITS-1] & (difference != '0);
  endfunction

  logic window_end;

  assign window_end = step_valid & (step == LAST_STEP);

  // LARGEST METRIC
  // final_metric holds still until the next window ends, so the second
  // compare selects its winners from it again. A tie keeps the lower index.
  logic                   pair_valid;
  logic                   pair_half;
  logic                   low_index;
  logic                   high_index;
  logic [METRIC_BITS-1:0] low_metric;
  logic [METRIC_BITS-1:0] high_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_half <= 1'b0;
      low_index <= 1'b0;
      high_index <= 1'b0;
    end else begin
      pair_valid <= window_end;
      if (window_end) begin
        pair_half <= step_half;
        low_index <= greater(final_metric[1], final_metric[0]);
        high_index <= greater(final_metric[3], final_metric[2]);
      end
    end
  end

  assign low_metric = final_metric[{1'b0, low_index}];
  assign high_metric = final_metric[{1'b1, high_index}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else if (pair_valid) begin
      best_state <= greater(high_metric, low_metric) ? {1'b1, high_index} : {1'b0, low_index};
    end
  end

  // READ SEQUENCE
  // Steps 511 down to 128, one a cycle, from the cycle that best_state is ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_half <= 1'b0;
    end else if (pair_valid) begin
      read_valid <= 1'b1;
      read_addr <= LAST_STEP;
      read_half <= pair_half;
    end else if (read_valid) begin
      read_valid <= (read_addr != FINAL_READ);
      read_addr <= read_addr - 9'd1;
    end
  end

  // The survivor takes best_state at the edge that brings step 511 to the pin registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_load <= 1'b0;
    end else begin
      survivor_load <= read_valid & (read_addr == LAST_STEP);
    end
  end

endmodule
