// Broadcast of corrected sample words to the partitions with their window-start strobes.
module distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        bus_valid,
  output logic [63:0] bus_data,
  output logic [3:0]  window_start      // one per partition
);

  // Window w starts on word 128w and belongs to partition w mod 4.
  logic [8:0] word_count;
  logic [3:0] start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 9'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start[p] = word_valid & (word_count[6:0] == 7'd0) & (word_count[8:7] == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_data <= '0;
      window_start <= '0;
    end else begin
      bus_valid <= word_valid;
      window_start <= start;
      if (word_valid) begin
        bus_data <= word;
      end
    end
  end

endmodule
