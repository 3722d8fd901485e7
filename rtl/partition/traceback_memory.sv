// Traceback memory with one single-port RAM and one read register bank per window parity.
module traceback_memory (
  input  logic        clk,
  input  logic        rst_n,

  // ACS WRITES
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [8:0]  write_step,
  input  logic [31:0] write_word,

  // TRACEBACK READS
  input  logic        read_valid,
  input  logic        read_half,
  input  logic [8:0]  read_addr,

  // READ PIN REGISTERS
  output logic [31:0] pin_word0,
  output logic [31:0] pin_word1,
  output logic        pin_valid,
  output logic        pin_half,
  output logic [8:0]  pin_step
);

  // A half is written during its window's ACS and read during its traceback,
  // never both in one cycle, so the write takes the port whenever it is active.
  logic [1:0]       ram_en;
  logic [1:0]       ram_wr;
  logic [1:0][8:0]  ram_addr;
  logic [1:0][31:0] ram_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign ram_wr[h] = write_valid & (write_half == 1'(h));
    assign ram_en[h] = ram_wr[h] | (read_valid & (read_half == 1'(h)));
    assign ram_addr[h] = ram_wr[h] ? write_step : read_addr;

    sram_1p_512x32 u_ram (
      .clk     (clk),
      .en      (ram_en[h]),
      .wr      (ram_wr[h]),
      .addr    (ram_addr[h]),
      .wr_data (write_word),
      .rd_data (ram_data[h])
    );
  end

  // PIN REGISTERS
  // The half is chosen after these registers, in the reliability unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_word0 <= '0;
      pin_word1 <= '0;
    end else begin
      pin_word0 <= ram_data[0];
      pin_word1 <= ram_data[1];
    end
  end

  // READ TAGS
  logic       ram_valid;
  logic       ram_half;
  logic [8:0] ram_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
      ram_half <= 1'b0;
      ram_step <= '0;
      pin_valid <= 1'b0;
      pin_half <= 1'b0;
      pin_step <= '0;
    end else begin
      ram_valid <= read_valid;
      ram_half <= read_half;
      ram_step <= read_addr;
      pin_valid <= ram_valid;
      pin_half <= ram_half;
      pin_step <= ram_step;
    end
  end

endmodule
