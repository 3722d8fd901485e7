// SOQPSK-TG demodulator: timing and carrier recovery, four trellis partitions and soft-bit reorder.
module weever_demod
  import weever_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // WEST
  input  logic [63:0]  smp_data,
  input  logic         smp_valid,
  input  logic [127:0] rec_in_data,
  input  logic         rec_in_valid,

  // EAST
  output logic [11:0]  soft_data,
  output logic         soft_valid,
  output logic [127:0] rec_out_data,
  output logic         rec_out_valid,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
