diff -ruN a/rtl/top/carrier_loop_filter.sv b/rtl/top/carrier_loop_filter.sv
--- a/rtl/top/carrier_loop_filter.sv	2026-12-25 22:51:22.750070831 +0000
+++ b/rtl/top/carrier_loop_filter.sv	2026-12-25 22:51:31.714211976 +0000
@@ -8,7 +8,8 @@
   input  logic [3:0]         proportional_shift,
   input  logic [3:0]         integral_shift,
   output logic [15:0]        phase_step,      // P
-  output logic [15:0]        frequency        // F, the upper integrator bits
+  output logic [15:0]        frequency,       // F, the upper integrator bits
+  output logic               limit_flag       // a step clamped the integrator (release 1.3)
 );
 
   logic signed [23:0] integrator;
@@ -49,4 +50,19 @@
 
   assign frequency = integrator[23:8];
 
+  // LIMIT FLAG (release 1.3)
+  // A step of the enabled loop whose integrator update does not fit 24 bits, so that u_limit_integral
+  // clamps it, registered once here; the sticky STATUS bit is in the register file.
+  logic integral_clamped;
+
+  assign integral_clamped = integral_sum[24] != integral_sum[23];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_flag <= 1'b0;
+    end else begin
+      limit_flag <= step & enable & integral_clamped;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/front_end.sv b/rtl/top/front_end.sv
--- a/rtl/top/front_end.sv	2026-12-25 22:51:22.750219129 +0000
+++ b/rtl/top/front_end.sv	2026-12-25 22:51:31.714353411 +0000
@@ -25,7 +25,9 @@
   // STATUS
   output logic         overflow,
   output logic [15:0]  timing_freq,           // TIMING_FREQ
-  output logic [15:0]  carrier_freq           // CARRIER_FREQ
+  output logic [15:0]  carrier_freq,          // CARRIER_FREQ
+  output logic         timing_limit,          // to STATUS[1] (release 1.3)
+  output logic         carrier_limit          // to STATUS[2] (release 1.3)
 );
 
   // INPUT REGISTER
@@ -191,7 +193,8 @@
     .integral_shift     (timing_ki),
     .nominal_spacing    (timing_step),
     .spacing            (spacing),
-    .frequency          (timing_freq)
+    .frequency          (timing_freq),
+    .limit_flag         (timing_limit)
   );
 
   phase_detector u_phase_detector (
@@ -212,7 +215,8 @@
     .proportional_shift (carrier_kp),
     .integral_shift     (carrier_ki),
     .phase_step         (phase_step),
-    .frequency          (frequency)
+    .frequency          (frequency),
+    .limit_flag         (carrier_limit)
   );
 
   assign carrier_freq = frequency;
diff -ruN a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv	2026-12-25 22:51:22.750415286 +0000
+++ b/rtl/top/register_file.sv	2026-12-25 22:51:31.714681846 +0000
@@ -26,6 +26,8 @@
   input  logic         overflow,
   input  logic [15:0]  timing_freq,
   input  logic [15:0]  carrier_freq,
+  input  logic         timing_limit,    // a clamped timing-loop step, registered (release 1.3)
+  input  logic         carrier_limit,   // a clamped carrier-loop step, registered (release 1.3)
   input  logic [15:0]  window_count,
 
   // PARTITION COEFFICIENTS
@@ -35,7 +37,7 @@
   input  logic [31:0]  cfg_rdata        // partition k in bits 8k+7 to 8k
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5744_0002;   // release 1.3; 32'h5744_0001 before
   localparam int MF_READ_WAIT = 5;      // cfg_addr to capture, with a cycle spare
 
   // ADDRESS DECODE
@@ -99,6 +101,8 @@
   // CONTROL AND STATUS
   logic overflow_seen;
   logic status_overflow;
+  logic status_timing_limit;
+  logic status_carrier_limit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -106,6 +110,8 @@
       carrier_enable <= 1'b1;
       overflow_seen <= 1'b0;
       status_overflow <= 1'b0;
+      status_timing_limit <= 1'b0;
+      status_carrier_limit <= 1'b0;
     end else begin
       if (write_control) begin
         timing_enable <= access_wdata[0];
@@ -114,6 +120,8 @@
       overflow_seen <= overflow;
       // A hardware set wins over a write-one clear in the same cycle.
       status_overflow <= (status_overflow & ~(write_status & access_wdata[0])) | overflow_seen;
+      status_timing_limit <= (status_timing_limit & ~(write_status & access_wdata[1])) | timing_limit;
+      status_carrier_limit <= (status_carrier_limit & ~(write_status & access_wdata[2])) | carrier_limit;
     end
   end
 
@@ -218,7 +226,7 @@
     case (access_addr[4:2])
       3'd0: local_value = ID_VALUE;
       3'd1: local_value = {30'd0, carrier_enable, timing_enable};
-      3'd2: local_value = {31'd0, status_overflow};
+      3'd2: local_value = {29'd0, status_carrier_limit, status_timing_limit, status_overflow};
       3'd3: local_value = {16'd0, timing_step};
       3'd4: local_value = {16'd0, loop_gains};
       3'd5: local_value = {16'd0, timing_freq};
diff -ruN a/rtl/top/timing_loop_filter.sv b/rtl/top/timing_loop_filter.sv
--- a/rtl/top/timing_loop_filter.sv	2026-12-25 22:51:22.750575516 +0000
+++ b/rtl/top/timing_loop_filter.sv	2026-12-25 22:51:31.713995842 +0000
@@ -9,7 +9,8 @@
   input  logic [3:0]         integral_shift,
   input  logic [15:0]        nominal_spacing, // TIMING_STEP
   output logic [15:0]        spacing,         // T
-  output logic [15:0]        frequency        // integrator >> 8
+  output logic [15:0]        frequency,       // integrator >> 8
+  output logic               limit_flag       // a step clamped the integrator (release 1.3)
 );
 
   logic signed [23:0] integrator;
@@ -54,6 +55,21 @@
 
   assign frequency = integrator[23:8];
 
+  // LIMIT FLAG (release 1.3)
+  // A step of the enabled loop whose integrator update does not fit 24 bits, so that u_limit_integral
+  // clamps it, registered once here; the sticky STATUS bit is in the register file.
+  logic integral_clamped;
+
+  assign integral_clamped = integral_sum[24] != integral_sum[23];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_flag <= 1'b0;
+    end else begin
+      limit_flag <= step & enable & integral_clamped;
+    end
+  end
+
   // SPACING
   // T also follows TIMING_STEP before the first step, so a value written ahead of the samples applies to word 0.
   localparam logic signed [17:0] SPACING_MIN = 18'sh03400;
diff -ruN a/rtl/top/weever_demod.sv b/rtl/top/weever_demod.sv
--- a/rtl/top/weever_demod.sv	2026-12-25 22:51:22.750636009 +0000
+++ b/rtl/top/weever_demod.sv	2026-12-25 22:51:31.714508281 +0000
@@ -130,6 +130,8 @@
   logic         overflow;
   logic [15:0]  timing_freq;
   logic [15:0]  carrier_freq;
+  logic         timing_limit;
+  logic         carrier_limit;
   logic [15:0]  window_count;
   logic         cfg_wr;
   logic [4:0]   cfg_addr;
@@ -156,6 +158,8 @@
     .overflow       (overflow),
     .timing_freq    (timing_freq),
     .carrier_freq   (carrier_freq),
+    .timing_limit   (timing_limit),
+    .carrier_limit  (carrier_limit),
     .window_count   (window_count),
     .cfg_wr         (cfg_wr),
     .cfg_addr       (cfg_addr),
@@ -186,7 +190,9 @@
     .window_start   (window_start),
     .overflow       (overflow),
     .timing_freq    (timing_freq),
-    .carrier_freq   (carrier_freq)
+    .carrier_freq   (carrier_freq),
+    .timing_limit   (timing_limit),
+    .carrier_limit  (carrier_limit)
   );
 
   // PARTITIONS
