// Strobe positions of the timing loop for each input cycle of four samples.
module timing_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,           // an input cycle is present
  input  logic [15:0]     spacing,           // T, already limited
  output logic [4:0]      strobe_valid,
  output logic [4:0][1:0] strobe_sample,     // m, whole input samples
  output logic [4:0][3:0] strobe_phase       // top four bits of mu
);

  localparam logic [18:0] FOUR = 19'h10000;

  logic [15:0]      pos;
  logic [18:0]      spacing_x1;
  logic [18:0]      spacing_x2;
  logic [18:0]      spacing_x4;
  logic [18:0]      pos_wide;
  logic [17:0]      majority_x3;
  logic [18:0]      save_x3;
  logic [17:0]      majority_x5;
  logic [18:0]      save_x5;
  logic [5:1][18:0] candidate;
  logic [5:1]       beyond;
  logic [5:1]       first_beyond;
  logic [15:0]      pos_next;

  // MULTIPLES OF THE SPACING
  assign spacing_x1 = {3'b000, spacing};
  assign spacing_x2 = {2'b00, spacing, 1'b0};
  assign spacing_x4 = {1'b0, spacing, 2'b00};

  // Three-operand sums go through one carry-save level to keep a single carry chain.
  assign pos_wide = {3'b000, pos};
  assign save_x3 = pos_wide ^ spacing_x1 ^ spacing_x2;
  assign majority_x3 = (pos_wide[17:0] & spacing_x1[17:0]) | (pos_wide[17:0] & spacing_x2[17:0]) | (spacing_x1[17:0] & spacing_x2[17:0]);
  assign save_x5 = pos_wide ^ spacing_x1 ^ spacing_x4;
  assign majority_x5 = (pos_wide[17:0] & spacing_x1[17:0]) | (pos_wide[17:0] & spacing_x4[17:0]) | (spacing_x1[17:0] & spacing_x4[17:0]);

  // CANDIDATE STROBES
  assign candidate[1] = pos_wide + spacing_x1;
  assign candidate[2] = pos_wide + spacing_x2;
  assign candidate[3] = save_x3 + {majority_x3, 1'b0};
  assign candidate[4] = pos_wide + spacing_x4;
  assign candidate[5] = save_x5 + {majority_x5, 1'b0};

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      beyond[k] = candidate[k] >= FOUR;
    end
  end

  // Candidates rise with k, so the first one past 4.0 starts the next cycle.
  assign first_beyond[1] = beyond[1];
  assign first_beyond[2] = beyond[2] & ~beyond[1];
  assign first_beyond[3] = beyond[3] & ~beyond[2];
  assign first_beyond[4] = beyond[4] & ~beyond[3];
  assign first_beyond[5] = ~beyond[4];

  always_comb begin
    pos_next = '0;
    for (int k = 1; k <= 5; k++) begin
      pos_next = pos_next | (16'(candidate[k]) & {16{first_beyond[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
    end else if (advance) begin
      pos <= pos_next;
    end
  end

  // STROBES OF THIS CYCLE
  always_comb begin
    strobe_valid[0] = advance;
    strobe_sample[0] = pos[15:14];
    strobe_phase[0] = pos[13:10];
    for (int k = 1; k <= 4; k++) begin
      strobe_valid[k] = advance & ~beyond[k];
      strobe_sample[k] = 2'(candidate[k] >> 14);
      strobe_phase[k] = 4'(candidate[k] >> 10);
    end
  end

endmodule
