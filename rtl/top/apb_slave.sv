// APB3 slave on pclk, the pclk side of the register handshake.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,            // presetn, synchronized to pclk

  // APB3
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TO CLK DOMAIN
  output logic        request,          // toggles once per issued access
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  output logic        apb_active,       // low from presetn until its synchronizer releases

  // FROM CLK DOMAIN
  input  logic        acknowledge,      // follows request when the access is done
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        core_busy         // core in reset or not yet past its release
);

  logic       acknowledge_seen;
  logic       core_busy_seen;
  logic [1:0] release_count;
  logic       serving;
  logic       waiting;
  logic       idle;
  logic       issue;
  logic       reject;
  logic       finish;

  // SYNCHRONIZERS
  // The acknowledge has one stage more than the core flag, so a reset-cleared
  // acknowledge is never seen before the flag that overrides it.
  synchronizer #(.STAGES(3)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  synchronizer #(.STAGES(2)) u_core_busy_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_busy),
    .sync_out (core_busy_seen)
  );

  // RELEASE
  // Serve from the sixth pclk edge after presetn rises. Edges 1 and 2 release
  // the reset synchronizer and the next three refill both synchronizers above.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_active <= 1'b0;
      release_count <= '0;
      serving <= 1'b0;
    end else begin
      apb_active <= 1'b1;
      if (release_count != 2'd2) begin
        release_count <= release_count + 2'd1;
      end
      if (release_count == 2'd2) begin
        serving <= 1'b1;
      end
    end
  end

  // TRANSFER CONTROL
  // A transfer is taken on apb_psel alone, so one whose setup phase fell in
  // reset is still served.
  assign idle = serving & ~waiting & ~apb_pready;
  assign issue = idle & apb_psel & ~core_busy_seen;
  assign reject = idle & apb_psel & core_busy_seen;
  assign finish = waiting & (core_busy_seen | (acknowledge_seen == request));

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (issue) begin
        request <= ~request;
      end else if (core_busy_seen) begin
        request <= 1'b0;
      end
      if (issue) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset, so presetn never changes what the clk side may be reading.
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= reject | finish;
      if (reject) begin
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (finish) begin
        apb_pslverr <= core_busy_seen | read_error;
        apb_prdata <= (core_busy_seen | request_write) ? '0 : read_data;
      end else begin
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end
    end
  end

endmodule
