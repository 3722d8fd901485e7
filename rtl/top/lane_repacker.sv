// Elastic buffer that packs zero to five interpolated samples a step into four-sample words.
module lane_repacker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic [4:0]       sample_valid,     // the first n are set
  input  logic [4:0][15:0] sample,
  output logic             word_valid,
  output logic [63:0]      word,             // lane 0 earliest
  output logic             overflow          // one cycle for each step that drops samples
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][15:0] held;
  logic [4:0]             fill;

  // ARRIVALS
  logic [2:0] arriving;

  always_comb begin
    arriving = '0;
    for (int k = 0; k < 5; k++) begin
      arriving = arriving + {2'b00, sample_valid[k]};
    end
  end

  // MERGE HELD AND ARRIVING SAMPLES
  logic [5:0]               total;
  logic                     emit;
  logic [DEPTH+3:0][15:0]   merged;

  assign total = {1'b0, fill} + {3'b000, arriving};
  assign emit = total >= 6'd4;

  always_comb begin
    for (int j = 0; j < DEPTH + 4; j++) begin
      merged[j] = '0;
      if (j < fill) begin
        merged[j] = held[j];
      end else if (j - fill < 5) begin
        merged[j] = sample[j - fill];
      end
    end
  end

  // NEXT CONTENTS
  logic [5:0] remaining;
  logic       spill;

  assign remaining = emit ? total - 6'd4 : total;
  assign spill = remaining > DEPTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      fill <= '0;
    end else if (step) begin
      for (int i = 0; i < DEPTH; i++) begin
        held[i] <= emit ? merged[i + 4] : merged[i];
      end
      fill <= spill ? 5'(DEPTH) : remaining[4:0];
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else if (step) begin
      word_valid <= emit;
      if (emit) begin
        word <= {merged[3], merged[2], merged[1], merged[0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= step & spill;
    end
  end

endmodule
