// Clk side of the register handshake with the APB slave.
module register_handshake (
  input  logic        clk,
  input  logic        rst_n,            // core reset, synchronized to clk

  // FROM PCLK DOMAIN
  input  logic        request,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  input  logic        apb_active,

  // TO PCLK DOMAIN
  output logic        acknowledge,
  output logic        core_busy,

  // REGISTER ACCESS
  output logic        access_valid,     // one cycle per request
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  output logic        flush,            // drop any access in progress
  input  logic        access_done
);

  logic       request_seen;
  logic       request_last;
  logic       apb_active_seen;
  logic [1:0] release_count;
  logic       new_request;

  // SYNCHRONIZERS
  // The request has one stage more than the APB flag, so the request that
  // presetn clears never arrives before the flag that freezes this side.
  synchronizer #(.STAGES(3)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  synchronizer #(.STAGES(2)) u_apb_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_active),
    .sync_out (apb_active_seen)
  );

  // CORE RELEASE
  // Keep the core flag up to the sixth clk edge after rst_n rises. The
  // request synchronizer refills on edges 3 to 5, and edge 6 absorbs it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      core_busy <= 1'b1;
    end else begin
      if (release_count != 2'd3) begin
        release_count <= release_count + 2'd1;
      end
      if (release_count == 2'd3) begin
        core_busy <= 1'b0;
      end
    end
  end

  // REQUEST AND ACKNOWLEDGE
  // While either flag is up, take whatever the request synchronizer holds as
  // already served, so no stale toggle becomes an access.
  assign flush = core_busy | ~apb_active_seen;
  assign new_request = (request_seen != request_last) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_last <= request_seen;
      access_valid <= new_request;
      if (flush) begin
        acknowledge <= request_seen;
      end else if (access_done) begin
        acknowledge <= request_last;
      end
    end
  end

  // ACCESS REGISTERS
  // Loaded only on a new request, by which time the holding registers on the
  // pclk side have been stable for at least two clk cycles.
  always_ff @(posedge clk) begin
    if (new_request) begin
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      access_write <= request_write;
    end
  end

endmodule
