// Branch metrics of the eight trellis branches and the branch gap into each state.
module branch_metric (
  input  logic            clk,
  input  logic            rst_n,

  // MATCHED FILTERS
  input  logic [7:0]      pulse0_i,
  input  logic [7:0]      pulse0_q,
  input  logic [7:0]      pulse1_i,
  input  logic [7:0]      pulse1_q,
  input  logic            in_valid,
  input  logic            in_odd,
  input  logic            in_half,

  // ACS
  output logic [7:0][9:0] branch,    // index {b(n), b(n-1), b(n-2)}
  output logic [3:0][9:0] gap,       // branch {s, 1} less branch {s, 0}
  output logic            out_valid,
  output logic            out_half
);

  // Phase index of the sign pair (I, Q), with bit 1 standing for +1.
  function automatic logic [1:0] phase(input logic sign_i, input logic sign_q);
    return {~sign_q, sign_i ^ sign_q};
  endfunction

  // Re{conj(j^q) y} for q = 0 to 3.
  function automatic logic signed [8:0] project(
    input logic [1:0]        q,
    input logic signed [8:0] y_i,
    input logic signed [8:0] y_q
  );
    case (q)
      2'd0: return y_i;
      2'd1: return y_q;
      2'd2: return -y_i;
      default: return -y_q;
    endcase
  endfunction

  logic signed [8:0] y0_i;
  logic signed [8:0] y0_q;
  logic signed [8:0] y1_i;
  logic signed [8:0] y1_q;

  assign y0_i = 9'($signed(pulse0_i));
  assign y0_q = 9'($signed(pulse0_q));
  assign y1_i = 9'($signed(pulse1_i));
  assign y1_q = 9'($signed(pulse1_q));

  // TERMS OF EACH BRANCH
  // With a1 = j alpha j^q(n-1), a1 equals a0 on a transition and is 0 otherwise.
  logic signed [8:0] term0 [8];
  logic signed [8:0] term1 [8];

  for (genvar b = 0; b < 8; b++) begin : g_branch
    localparam logic BIT_NOW = b[2];
    localparam logic BIT_PREV = b[1];
    localparam logic BIT_OLD = b[0];

    logic [1:0] q_now;
    logic [1:0] q_prev;

    // Even steps put b(n) on I, odd steps on Q.
    assign q_now = in_odd ? phase(BIT_PREV, BIT_NOW) : phase(BIT_NOW, BIT_PREV);
    assign q_prev = in_odd ? phase(BIT_PREV, BIT_OLD) : phase(BIT_OLD, BIT_PREV);

    assign term0[b] = project(q_now, y0_i, y0_q);
    assign term1[b] = (q_now != q_prev) ? project(q_now, y1_i, y1_q) : 9'sd0;
  end

  // METRIC REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
      gap <= '0;
      out_valid <= 1'b0;
      out_half <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        branch[b] <= 10'(term0[b]) + 10'(term1[b]);
      end
      // Both branches into a state share a0, so the gap needs only the a1 terms.
      for (int s = 0; s < 4; s++) begin
        gap[s] <= 10'(term1[2 * s + 1]) - 10'(term1[2 * s]);
      end
      out_valid <= in_valid;
      out_half <= in_half;
    end
  end

endmodule
