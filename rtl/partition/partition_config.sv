// Matched-filter coefficient registers and their read port.
module partition_config
  import weever_pkg::*;
  import weever_coef_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,

  // PARTITION INPUT REGISTER
  input  logic                                      cfg_wr,
  input  logic [4:0]                                cfg_addr,    // {pulse, tap}
  input  logic [7:0]                                cfg_wdata,

  // PARTITION OUTPUT REGISTER
  output logic [7:0]                                cfg_rdata,

  // COEFFICIENTS
  output logic [1:0][MF_TAPS-1:0][MF_COEF_BITS-1:0] coef
);

  // COEFFICIENT BANK
  logic [MF_COEF_BITS-1:0] coef_value [2 * MF_TAPS];

  // Each coefficient has its own clock gate, which opens only for its write.
  for (genvar pulse = 0; pulse < 2; pulse++) begin : g_pulse
    for (genvar tap = 0; tap < MF_TAPS; tap++) begin : g_tap
      logic                    write_clk;
      logic [MF_COEF_BITS-1:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (cfg_wr & (cfg_addr == 5'(16 * pulse + tap))),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= mf_coef_reset(pulse, tap);
        end else begin
          value <= cfg_wdata;
        end
      end

      assign coef[pulse][tap] = value;
      assign coef_value[MF_TAPS * pulse + tap] = value;
    end
  end

  // READ PORT
  // Taps of MF_TAPS and above read 0.
  logic [7:0] read_data;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < 2 * MF_TAPS; index++) begin
      if (cfg_addr == 5'(16 * (index / MF_TAPS) + index % MF_TAPS)) begin
        read_data = coef_value[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
