// Sample line and the matched filters of both pulses, one trellis step a cycle.
module matched_filter
  import weever_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // WINDOW BUFFER
  input  logic [63:0]                               pin_data,
  input  logic                                      pin_load,
  input  logic                                      pin_first,
  input  logic                                      pin_half,

  // COEFFICIENTS
  input  logic [1:0][MF_TAPS-1:0][MF_COEF_BITS-1:0] coef,

  // FILTER OUTPUTS
  output logic [7:0]                                pulse0_i,
  output logic [7:0]                                pulse0_q,
  output logic [7:0]                                pulse1_i,
  output logic [7:0]                                pulse1_q,
  output logic                                      out_valid,
  output logic                                      out_odd,    // step index is odd
  output logic                                      out_half
);

  // SAMPLE LINE
  // Position p holds r[2n-4+p] for step n. A word enters at positions 8 to 11
  // and the line moves by two samples a slot, so each word gives two slots.
  // Word 0 of a window gives no step of its own.
  logic [11:0][15:0] line;
  logic              shift_pending;
  logic              pending_first;
  logic              pending_half;
  logic              finishing;
  logic              flush;
  logic              slot;
  logic              slot_first;
  logic              slot_step;
  logic              slot_half;
  logic              step_half;         // window parity of the steps under way
  logic [8:0]        step_count;

  // Steps 510 and 511 read only zeroed positions, so any slot can carry them.
  // When no word is at hand, a flush slot shifts the line without one. The
  // read side then never waits for them, and a window with a word every
  // cycle keeps its fixed timing whatever the previous window did.
  assign finishing = (step_count[8:1] == 8'd255);
  assign flush = finishing & ~pin_load & ~shift_pending;
  assign slot = pin_load | shift_pending | flush;
  assign slot_first = pin_load ? pin_first : pending_first;
  assign slot_step = slot & (finishing | ~slot_first);
  assign slot_half = (step_count == 9'd0) ? (pin_load ? pin_half : pending_half) : step_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (pin_load) begin
      line[7:0] <= line[9:2];
      line[11:8] <= pin_data;
    end else if (shift_pending | flush) begin
      line[9:0] <= line[11:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      pending_first <= 1'b0;
      pending_half <= 1'b0;
      step_half <= 1'b0;
      step_count <= '0;
    end else begin
      shift_pending <= pin_load;
      pending_first <= pin_first;
      pending_half <= pin_half;
      if (slot_step) begin
        step_half <= slot_half;
        step_count <= step_count + 9'd1;
      end
    end
  end

  // LINE TAGS
  logic line_valid;
  logic line_odd;
  logic line_half;
  logic line_zero_low2;               // steps 0 and 1 read r[-2], r[-1]
  logic line_zero_low4;               // step 0 also reads r[-4], r[-3]
  logic line_zero_high2;              // steps 510 and 511 read r[1024], r[1025]
  logic line_zero_high4;              // step 511 also reads r[1026], r[1027]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_odd <= 1'b0;
      line_half <= 1'b0;
      line_zero_low2 <= 1'b0;
      line_zero_low4 <= 1'b0;
      line_zero_high2 <= 1'b0;
      line_zero_high4 <= 1'b0;
    end else begin
      line_valid <= slot_step;
      line_odd <= step_count[0];
      line_half <= slot_half;
      line_zero_low2 <= (step_count[8:1] == 8'd0);
      line_zero_low4 <= (step_count == 9'd0);
      line_zero_high2 <= (step_count[8:1] == 8'd255);
      line_zero_high4 <= (step_count == 9'd511);
    end
  end

  // PRODUCT STAGE TAGS
  logic [MF_SPAN-1:0] product_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_zero <= '0;
    end else begin
      product_zero <= {{2{line_zero_high2}}, {2{line_zero_high4}}, 2'b00, {2{line_zero_low4}}, {2{line_zero_low2}}};
    end
  end

  // PIPELINE TAGS, PRODUCTS TO ROUNDING
  localparam int TAG_STAGES = 6;

  logic [2:0] tag [TAG_STAGES];     // {half, odd, valid}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[0] <= {line_half, line_odd, line_valid};
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag[i] <= tag[i - 1];
      end
    end
  end

  assign out_valid = tag[TAG_STAGES - 1][0];
  assign out_odd = tag[TAG_STAGES - 1][1];
  assign out_half = tag[TAG_STAGES - 1][2];

  // CHANNELS
  logic [MF_SPAN-1:0][7:0] line_i;
  logic [MF_SPAN-1:0][7:0] line_q;

  for (genvar p = 0; p < MF_SPAN; p++) begin : g_split
    assign line_i[p] = line[p][7:0];
    assign line_q[p] = line[p][15:8];
  end

  filter_channel u_pulse0_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (line_i),
    .coef         (coef[0]),
    .product_zero (product_zero),
    .filter_out   (pulse0_i)
  );

  filter_channel u_pulse0_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (line_q),
    .coef         (coef[0]),
    .product_zero (product_zero),
    .filter_out   (pulse0_q)
  );

  filter_channel u_pulse1_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (line_i),
    .coef         (coef[1]),
    .product_zero (product_zero),
    .filter_out   (pulse1_i)
  );

  filter_channel u_pulse1_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (line_q),
    .coef         (coef[1]),
    .product_zero (product_zero),
    .filter_out   (pulse1_q)
  );

endmodule
