// One soft-output Viterbi decoder for a window of 512 trellis steps.
module sova_partition
  import weever_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE BUS
  input  logic [63:0] smp_bus_data,     // four samples, lane 0 earliest
  input  logic        smp_bus_valid,
  input  logic        window_start,     // first word of this partition's next window

  // CONFIGURATION
  input  logic        cfg_wr,
  input  logic [4:0]  cfg_addr,         // {pulse, tap}
  input  logic [7:0]  cfg_wdata,
  output logic [7:0]  cfg_rdata,        // coefficient at cfg_addr, one cycle later

  // SOFT BITS, LAST FIRST
  output logic [5:0]  soft_bit,
  output logic        soft_valid,
  output logic        soft_last,        // step 128, the window's first decoded bit

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
