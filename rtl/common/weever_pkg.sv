// Shared sizes and constants of the demodulator.
package weever_pkg;

  // MATCHED FILTER
`ifdef WEEVER_MF_TAPS
  localparam int MF_TAPS = `WEEVER_MF_TAPS;
`else
  localparam int MF_TAPS = 6;            // taps per pulse, 6 to 10
`endif
  localparam int MF_SPAN = 10;           // pipeline and centre are fixed for this length
  localparam int MF_COEF_BITS = 8;

  // SAMPLES AND WINDOWS
  localparam int SAMPLE_BITS = 8;        // per real part
  localparam int LANES = 4;              // samples per cycle
  localparam int WINDOW_STEPS = 512;
  localparam int ACQUIRE_STEPS = 128;
  localparam int DECODED_STEPS = 256;
  localparam int DEPTH_STEPS = 128;
  localparam int WINDOW_WORDS = 256;     // four-sample bus words per window
  localparam int PARTITIONS = 4;

  // TRELLIS AND TRACEBACK
  localparam int STATES = 4;
  localparam int METRIC_BITS = 14;       // modulo path metrics
  localparam int DELTA_BITS = 7;         // saturated metric difference
  localparam int UPDATE_DEPTH = 16;      // reliability unit depth U
  localparam int SOFT_BITS = 6;

  // PIPELINE BUDGET (cycles)
  localparam int FRONT_LATENCY = 10;     // smp_data to partition input register
  localparam int ACS_LOOKAHEAD = 14;     // window's first word to ACS step 0
  localparam int RELIABILITY_LATENCY = 3;
  localparam int SPEC_LATENCY = 867;     // sample to soft bit

  // SCAN
  localparam int SCAN_CHAINS = 8;        // clk chains per partition

endpackage
