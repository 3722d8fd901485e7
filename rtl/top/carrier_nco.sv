// Carrier base phase and the four lane phases derived from it.
module carrier_nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic             enable,            // carrier loop enable
  input  logic             word_valid,        // repacker output register
  input  logic [15:0]      phase_step,        // P, from the loop filter
  input  logic [15:0]      frequency,         // F, phase units a sample
  output logic [3:0][15:0] phase              // lane k gets B + kF
);

  logic [15:0] base;
  logic [15:0] advance;
  logic [15:0] base_next;

  // BASE PHASE
  // B moves by 4F only after a valid repacker word, so bubbles do not turn later words.
  assign advance = word_valid ? {frequency[13:0], 2'b00} : 16'd0;
  assign base_next = enable ? base + phase_step + advance : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (step) begin
      base <= base_next;
    end
  end

  // PHASE SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (step) begin
      phase[0] <= base;
      phase[1] <= base + frequency;
      phase[2] <= base + {frequency[14:0], 1'b0};
      phase[3] <= base + frequency + {frequency[14:0], 1'b0};
    end
  end

endmodule
