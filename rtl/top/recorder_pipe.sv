// Recorder bus pass-through, exactly two register stages.
module recorder_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  logic [127:0] west_data;   // stage 1, at the west pins
  logic         west_valid;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      out_valid <= west_valid;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    west_data <= in_data;
    out_data <= west_data;
  end

endmodule
