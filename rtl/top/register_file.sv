// Clk-domain registers and the coefficient bus to the partitions.
module register_file
  import weever_pkg::*;
  import weever_coef_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ACCESS FROM THE HANDSHAKE
  input  logic         access_valid,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         access_write,
  input  logic         flush,
  output logic         access_done,
  output logic [31:0]  read_data,
  output logic         read_error,

  // FRONT END
  output logic         timing_enable,
  output logic         carrier_enable,
  output logic [15:0]  timing_step,
  output logic [15:0]  loop_gains,
  output logic [511:0] interp_coef,
  input  logic         overflow,
  input  logic [15:0]  timing_freq,
  input  logic [15:0]  carrier_freq,
  input  logic [15:0]  window_count,

  // PARTITION COEFFICIENTS
  output logic         cfg_wr,
  output logic [4:0]   cfg_addr,
  output logic [7:0]   cfg_wdata,
  input  logic [31:0]  cfg_rdata        // partition k in bits 8k+7 to 8k
);

  localparam logic [31:0] ID_VALUE = 32'h5744_0001;
  localparam int MF_READ_WAIT = 5;      // cfg_addr to capture, with a cycle spare

  // ADDRESS DECODE
  logic        aligned;
  logic        hit_local;
  logic        hit_interp;
  logic        hit_mf;
  logic        mf_tap_valid;
  logic        write_request;

  assign aligned = access_addr[1:0] == 2'b00;
  assign hit_local = aligned & (access_addr[11:5] == 7'b000_0000);
  assign hit_interp = aligned & (access_addr[11:6] == 6'b00_0100);
  assign hit_mf = aligned & (access_addr[11:10] == 2'b01) & ~access_addr[7];
  assign mf_tap_valid = access_addr[5:2] < 4'(MF_TAPS);
  assign write_request = access_valid & access_write & ~flush;

  // DECODED ACCESS
  logic        decoded_valid;
  logic        decoded_local;
  logic        decoded_interp;
  logic        decoded_mf_read;
  logic        decoded_error;
  logic        write_control;
  logic        write_status;
  logic        write_timing_step;
  logic        write_loop_gains;
  logic [15:0] write_interp;
  logic        write_mf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_local <= 1'b0;
      decoded_interp <= 1'b0;
      decoded_mf_read <= 1'b0;
      decoded_error <= 1'b0;
      write_control <= 1'b0;
      write_status <= 1'b0;
      write_timing_step <= 1'b0;
      write_loop_gains <= 1'b0;
      write_interp <= '0;
      write_mf <= 1'b0;
    end else begin
      decoded_valid <= access_valid & ~flush;
      decoded_local <= hit_local;
      decoded_interp <= hit_interp;
      decoded_mf_read <= hit_mf & mf_tap_valid & ~access_write;
      decoded_error <= ~(hit_local | hit_interp | hit_mf);
      write_control <= write_request & hit_local & (access_addr[4:2] == 3'd1);
      write_status <= write_request & hit_local & (access_addr[4:2] == 3'd2);
      write_timing_step <= write_request & hit_local & (access_addr[4:2] == 3'd3);
      write_loop_gains <= write_request & hit_local & (access_addr[4:2] == 3'd4);
      for (int p = 0; p < 16; p++) begin
        write_interp[p] <= write_request & hit_interp & (access_addr[5:2] == 4'(p));
      end
      write_mf <= write_request & hit_mf & mf_tap_valid;
    end
  end

  // CONTROL AND STATUS
  logic overflow_seen;
  logic status_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_enable <= 1'b1;
      carrier_enable <= 1'b1;
      overflow_seen <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      if (write_control) begin
        timing_enable <= access_wdata[0];
        carrier_enable <= access_wdata[1];
      end
      overflow_seen <= overflow;
      // A hardware set wins over a write-one clear in the same cycle.
      status_overflow <= (status_overflow & ~(write_status & access_wdata[0])) | overflow_seen;
    end
  end

  // GATED SETTINGS
  logic timing_step_clk;
  logic loop_gains_clk;

  clock_gate u_timing_step_gate (
    .clk         (clk),
    .enable      (write_timing_step),
    .test_enable (test_mode),
    .gated_clk   (timing_step_clk)
  );

  always_ff @(posedge timing_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_step <= 16'h4000;
    end else begin
      timing_step <= access_wdata[15:0];
    end
  end

  clock_gate u_loop_gains_gate (
    .clk         (clk),
    .enable      (write_loop_gains),
    .test_enable (test_mode),
    .gated_clk   (loop_gains_clk)
  );

  always_ff @(posedge loop_gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gains <= LOOP_GAINS_RESET;
    end else begin
      loop_gains <= access_wdata[15:0];
    end
  end

  // INTERPOLATOR COEFFICIENTS
  for (genvar p = 0; p < 16; p++) begin : g_interp
    logic        phase_clk;
    logic [31:0] phase_coef;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_interp[p]),
      .test_enable (test_mode),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_coef <= INTERP_COEF_RESET[32*p +: 32];
      end else begin
        phase_coef <= access_wdata;
      end
    end

    assign interp_coef[32*p +: 32] = phase_coef;
  end

  // PARTITION COEFFICIENT BUS
  logic [31:0]              cfg_rdata_captured;
  logic [MF_READ_WAIT-1:0]  mf_read_pending;
  logic                     mf_read_start;

  assign mf_read_start = decoded_valid & decoded_mf_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      mf_read_pending <= '0;
    end else begin
      cfg_wr <= write_mf;
      if (write_mf | mf_read_start) begin
        cfg_addr <= {access_addr[6], access_addr[5:2]};
      end
      if (write_mf) begin
        cfg_wdata <= access_wdata[7:0];
      end
      if (flush) begin
        mf_read_pending <= '0;
      end else begin
        mf_read_pending <= {mf_read_pending[MF_READ_WAIT-2:0], mf_read_start};
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_captured <= cfg_rdata;
  end

  // READ DATA
  logic [31:0] local_value;
  logic [31:0] interp_value;
  logic [31:0] register_value;
  logic        mf_read_end;
  logic        local_done;

  always_comb begin
    case (access_addr[4:2])
      3'd0: local_value = ID_VALUE;
      3'd1: local_value = {30'd0, carrier_enable, timing_enable};
      3'd2: local_value = {31'd0, status_overflow};
      3'd3: local_value = {16'd0, timing_step};
      3'd4: local_value = {16'd0, loop_gains};
      3'd5: local_value = {16'd0, timing_freq};
      3'd6: local_value = {16'd0, carrier_freq};
      default: local_value = {16'd0, window_count};
    endcase
  end

  assign interp_value = interp_coef[32*access_addr[5:2] +: 32];
  assign register_value = decoded_local ? local_value : (decoded_interp ? interp_value : 32'd0);
  assign mf_read_end = mf_read_pending[MF_READ_WAIT-1];
  assign local_done = decoded_valid & ~decoded_mf_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (local_done | mf_read_end) & ~flush;
    end
  end

  // Read data has no reset, so rst_n never changes it under a pclk capture.
  always_ff @(posedge clk) begin
    if (local_done) begin
      read_data <= register_value;
      read_error <= decoded_error;
    end else if (mf_read_end) begin
      read_data <= {24'd0, cfg_rdata_captured[8*access_addr[9:8] +: 8]};
      read_error <= 1'b0;
    end
  end

endmodule
