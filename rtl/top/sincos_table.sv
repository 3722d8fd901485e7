// Cosine and sine of one lane's carrier phase, scaled by 128.
module sincos_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              step,
  input  logic [7:0]        index,            // phase >> 8
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  // QUARTER TURN
  // Entry j holds round(128 cos(2 pi j / 256)) and round(128 sin(2 pi j / 256)).
  logic [15:0] quarter;

  always_comb begin
    case (index[5:0])
      6'd0: quarter = {8'd128, 8'd0};
      6'd1: quarter = {8'd128, 8'd3};
      6'd2: quarter = {8'd128, 8'd6};
      6'd3: quarter = {8'd128, 8'd9};
      6'd4: quarter = {8'd127, 8'd13};
      6'd5: quarter = {8'd127, 8'd16};
      6'd6: quarter = {8'd127, 8'd19};
      6'd7: quarter = {8'd126, 8'd22};
      6'd8: quarter = {8'd126, 8'd25};
      6'd9: quarter = {8'd125, 8'd28};
      6'd10: quarter = {8'd124, 8'd31};
      6'd11: quarter = {8'd123, 8'd34};
      6'd12: quarter = {8'd122, 8'd37};
      6'd13: quarter = {8'd122, 8'd40};
      6'd14: quarter = {8'd121, 8'd43};
      6'd15: quarter = {8'd119, 8'd46};
      6'd16: quarter = {8'd118, 8'd49};
      6'd17: quarter = {8'd117, 8'd52};
      6'd18: quarter = {8'd116, 8'd55};
      6'd19: quarter = {8'd114, 8'd58};
      6'd20: quarter = {8'd113, 8'd60};
      6'd21: quarter = {8'd111, 8'd63};
      6'd22: quarter = {8'd110, 8'd66};
      6'd23: quarter = {8'd108, 8'd68};
      6'd24: quarter = {8'd106, 8'd71};
      6'd25: quarter = {8'd105, 8'd74};
      6'd26: quarter = {8'd103, 8'd76};
      6'd27: quarter = {8'd101, 8'd79};
      6'd28: quarter = {8'd99, 8'd81};
      6'd29: quarter = {8'd97, 8'd84};
      6'd30: quarter = {8'd95, 8'd86};
      6'd31: quarter = {8'd93, 8'd88};
      6'd32: quarter = {8'd91, 8'd91};
      6'd33: quarter = {8'd88, 8'd93};
      6'd34: quarter = {8'd86, 8'd95};
      6'd35: quarter = {8'd84, 8'd97};
      6'd36: quarter = {8'd81, 8'd99};
      6'd37: quarter = {8'd79, 8'd101};
      6'd38: quarter = {8'd76, 8'd103};
      6'd39: quarter = {8'd74, 8'd105};
      6'd40: quarter = {8'd71, 8'd106};
      6'd41: quarter = {8'd68, 8'd108};
      6'd42: quarter = {8'd66, 8'd110};
      6'd43: quarter = {8'd63, 8'd111};
      6'd44: quarter = {8'd60, 8'd113};
      6'd45: quarter = {8'd58, 8'd114};
      6'd46: quarter = {8'd55, 8'd116};
      6'd47: quarter = {8'd52, 8'd117};
      6'd48: quarter = {8'd49, 8'd118};
      6'd49: quarter = {8'd46, 8'd119};
      6'd50: quarter = {8'd43, 8'd121};
      6'd51: quarter = {8'd40, 8'd122};
      6'd52: quarter = {8'd37, 8'd122};
      6'd53: quarter = {8'd34, 8'd123};
      6'd54: quarter = {8'd31, 8'd124};
      6'd55: quarter = {8'd28, 8'd125};
      6'd56: quarter = {8'd25, 8'd126};
      6'd57: quarter = {8'd22, 8'd126};
      6'd58: quarter = {8'd19, 8'd127};
      6'd59: quarter = {8'd16, 8'd127};
      6'd60: quarter = {8'd13, 8'd127};
      6'd61: quarter = {8'd9, 8'd128};
      6'd62: quarter = {8'd6, 8'd128};
      6'd63: quarter = {8'd3, 8'd128};
    endcase
  end

  // QUADRANT
  logic signed [8:0] near;
  logic signed [8:0] far;
  logic signed [8:0] cosine_next;
  logic signed [8:0] sine_next;

  assign near = $signed({1'b0, quarter[15:8]});
  assign far = $signed({1'b0, quarter[7:0]});

  always_comb begin
    case (index[7:6])
      2'd0: begin
        cosine_next = near;
        sine_next = far;
      end
      2'd1: begin
        cosine_next = -far;
        sine_next = near;
      end
      2'd2: begin
        cosine_next = -near;
        sine_next = -far;
      end
      default: begin
        cosine_next = far;
        sine_next = -near;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else if (step) begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

endmodule
