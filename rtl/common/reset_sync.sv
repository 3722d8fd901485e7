// Reset that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       released_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift takes the reset straight from the pin.
  assign released_n = stage[1];
  assign rst_out_n = test_mode ? rst_in_n : released_n;

endmodule
