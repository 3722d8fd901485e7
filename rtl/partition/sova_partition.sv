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
  output logic [7:0]  cfg_rdata,        // coefficient at cfg_addr, two cycles later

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

  // PARTITION INPUT REGISTERS
  logic [63:0] bus_data;
  logic        bus_valid;
  logic        bus_start;
  logic        cfg_wr_q;
  logic [4:0]  cfg_addr_q;
  logic [7:0]  cfg_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_data <= '0;
      bus_valid <= 1'b0;
      bus_start <= 1'b0;
      cfg_wr_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      bus_data <= smp_bus_data;
      bus_valid <= smp_bus_valid;
      bus_start <= window_start & smp_bus_valid;
      cfg_wr_q <= cfg_wr;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // CONFIGURATION
  logic [1:0][MF_TAPS-1:0][MF_COEF_BITS-1:0] coef;

  partition_config u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cfg_wr    (cfg_wr_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_wdata (cfg_wdata_q),
    .cfg_rdata (cfg_rdata),
    .coef      (coef)
  );

  // WINDOW BUFFER
  logic [63:0] pin_data;
  logic        pin_load;
  logic        pin_first;
  logic        pin_half;

  window_buffer u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .bus_data  (bus_data),
    .bus_valid (bus_valid),
    .bus_start (bus_start),
    .pin_data  (pin_data),
    .pin_load  (pin_load),
    .pin_first (pin_first),
    .pin_half  (pin_half)
  );

  // MATCHED FILTERS
  logic [7:0] pulse0_i;
  logic [7:0] pulse0_q;
  logic [7:0] pulse1_i;
  logic [7:0] pulse1_q;
  logic       filter_valid;
  logic       filter_odd;
  logic       filter_half;

  matched_filter u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .pin_data  (pin_data),
    .pin_load  (pin_load),
    .pin_first (pin_first),
    .pin_half  (pin_half),
    .coef      (coef),
    .pulse0_i  (pulse0_i),
    .pulse0_q  (pulse0_q),
    .pulse1_i  (pulse1_i),
    .pulse1_q  (pulse1_q),
    .out_valid (filter_valid),
    .out_odd   (filter_odd),
    .out_half  (filter_half)
  );

  // BRANCH METRICS
  logic [7:0][9:0] branch;
  logic [3:0][9:0] gap;
  logic            branch_valid;
  logic            branch_half;

  branch_metric u_branch (
    .clk       (clk),
    .rst_n     (rst_n),
    .pulse0_i  (pulse0_i),
    .pulse0_q  (pulse0_q),
    .pulse1_i  (pulse1_i),
    .pulse1_q  (pulse1_q),
    .in_valid  (filter_valid),
    .in_odd    (filter_odd),
    .in_half   (filter_half),
    .branch    (branch),
    .gap       (gap),
    .out_valid (branch_valid),
    .out_half  (branch_half)
  );

  // ACS
  logic [STATES-1:0][METRIC_BITS-1:0] final_metric;
  logic [31:0]                        acs_word;
  logic [8:0]                         acs_step;
  logic                               acs_valid;
  logic                               acs_half;

  acs_unit u_acs (
    .clk          (clk),
    .rst_n        (rst_n),
    .branch       (branch),
    .gap          (gap),
    .in_valid     (branch_valid),
    .in_half      (branch_half),
    .word         (acs_word),
    .step         (acs_step),
    .out_valid    (acs_valid),
    .out_half     (acs_half),
    .final_metric (final_metric)
  );

  // TRACEBACK
  logic        read_valid;
  logic [8:0]  read_addr;
  logic        read_half;
  logic        survivor_load;
  logic [1:0]  best_state;
  logic [31:0] pin_word0;
  logic [31:0] pin_word1;
  logic        trace_valid;
  logic        trace_half;
  logic [8:0]  trace_step;

  traceback_control u_trace_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .final_metric  (final_metric),
    .step          (acs_step),
    .step_valid    (acs_valid),
    .step_half     (acs_half),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .read_half     (read_half),
    .survivor_load (survivor_load),
    .best_state    (best_state)
  );

  traceback_memory u_trace_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (acs_valid),
    .write_half  (acs_half),
    .write_step  (acs_step),
    .write_word  (acs_word),
    .read_valid  (read_valid),
    .read_half   (read_half),
    .read_addr   (read_addr),
    .pin_word0   (pin_word0),
    .pin_word1   (pin_word1),
    .pin_valid   (trace_valid),
    .pin_half    (trace_half),
    .pin_step    (trace_step)
  );

  // RELIABILITY AND SOFT BITS
  reliability_unit u_reliability (
    .clk           (clk),
    .rst_n         (rst_n),
    .pin_word0     (pin_word0),
    .pin_word1     (pin_word1),
    .pin_valid     (trace_valid),
    .pin_half      (trace_half),
    .pin_step      (trace_step),
    .survivor_load (survivor_load),
    .best_state    (best_state),
    .soft_bit      (soft_bit),
    .soft_valid    (soft_valid),
    .soft_last     (soft_last)
  );

  // SCAN
  // The flow stitches the chains, so the outputs are tied off here.
  assign scan_out = '0;

endmodule
