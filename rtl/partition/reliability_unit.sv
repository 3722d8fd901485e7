// Survivor trace, competing-path tracers and soft-bit output of the two-step traceback.
module reliability_unit
  import weever_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TRACEBACK PIN REGISTERS
  input  logic [31:0] pin_word0,
  input  logic [31:0] pin_word1,
  input  logic        pin_valid,
  input  logic        pin_half,
  input  logic [8:0]  pin_step,

  // SURVIVOR START
  input  logic        survivor_load,
  input  logic [1:0]  best_state,

  // PARTITION OUTPUT REGISTER
  output logic [5:0]  soft_bit,
  output logic        soft_valid,
  output logic        soft_last
);

  localparam logic [8:0] FIRST_KEPT = 9'(ACQUIRE_STEPS + DECODED_STEPS - 1);
  localparam logic [8:0] LAST_KEPT = 9'(ACQUIRE_STEPS);
  localparam int LEVEL_BITS = DELTA_BITS - 2;     // reliability after the divide by 4

  function automatic logic [LEVEL_BITS-1:0] lesser(
    input logic [LEVEL_BITS-1:0] left,
    input logic [LEVEL_BITS-1:0] right
  );
    return (right < left) ? right : left;
  endfunction

  // STAGE 1, TRACE
  // In the cycle that word k is at the pins, survivor holds the state at step
  // k and tracer i the state at step k of the path that left the survivor at
  // step k+1+i. Each step moves all of them back by one.
  logic [31:0]           word;
  logic                  decision;
  logic [DELTA_BITS-1:0] delta;
  logic [1:0]            survivor;
  logic [1:0]            tracer_state [UPDATE_DEPTH];
  logic [LEVEL_BITS-1:0] tracer_level [UPDATE_DEPTH];

  assign word = pin_half ? pin_word1 : pin_word0;
  assign decision = word[survivor];
  assign delta = word[4 + DELTA_BITS * survivor +: DELTA_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= '0;
    end else if (survivor_load) begin
      survivor <= best_state;
    end else begin
      survivor <= {survivor[0], decision};
    end
  end

  // A new path starts every step. The ones started above step 399 only feed
  // soft bits that are dropped, so no start condition is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < UPDATE_DEPTH; i++) begin
        tracer_state[i] <= '0;
        tracer_level[i] <= '0;
      end
    end else begin
      tracer_state[0] <= {survivor[0], ~decision};
      tracer_level[0] <= delta[DELTA_BITS-1:2];
      for (int i = 1; i < UPDATE_DEPTH; i++) begin
        tracer_state[i] <= {tracer_state[i - 1][0], word[tracer_state[i - 1]]};
        tracer_level[i] <= tracer_level[i - 1];
      end
    end
  end

  // STAGE 2, MASK AND FIRST MINIMUM
  // The divide by 4 is taken before the minimum, which gives the same result.
  // Tracer 0 is left out. Both predecessors of a state have the same bit at
  // the step below, and the newest path never differs from the survivor there.
  logic [LEVEL_BITS-1:0] candidate [1:UPDATE_DEPTH-1];
  logic [LEVEL_BITS-1:0] group_min [4];
  logic                  group_bit;
  logic                  group_valid;
  logic                  group_last;

  for (genvar i = 1; i < UPDATE_DEPTH; i++) begin : g_candidate
    assign candidate[i] = (tracer_state[i][1] != survivor[1]) ? tracer_level[i] : '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_min[g] <= '0;
      end
      group_bit <= 1'b0;
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_min[0] <= lesser(candidate[1], lesser(candidate[2], candidate[3]));
      for (int g = 1; g < 4; g++) begin
        group_min[g] <= lesser(lesser(candidate[4 * g], candidate[4 * g + 1]), lesser(candidate[4 * g + 2], candidate[4 * g + 3]));
      end
      group_bit <= survivor[1];
      group_valid <= pin_valid & (pin_step <= FIRST_KEPT);
      group_last <= pin_valid & (pin_step == LAST_KEPT);
    end
  end

  // STAGE 3, FINAL MINIMUM
  logic [LEVEL_BITS-1:0] level;
  logic                  level_bit;
  logic                  level_valid;
  logic                  level_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_bit <= 1'b0;
      level_valid <= 1'b0;
      level_last <= 1'b0;
    end else begin
      level <= lesser(lesser(group_min[0], group_min[1]), lesser(group_min[2], group_min[3]));
      level_bit <= group_bit;
      level_valid <= group_valid;
      level_last <= group_last;
    end
  end

  // SOFT BIT
  logic [5:0] magnitude;

  assign magnitude = {1'b0, level};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_bit <= '0;
      soft_valid <= 1'b0;
      soft_last <= 1'b0;
    end else begin
      soft_valid <= level_valid;
      soft_last <= level_last;
      if (level_valid) begin
        soft_bit <= level_bit ? magnitude : -magnitude;
      end
    end
  end

endmodule
