// Window buffer of two interleaved sample RAMs, with its write and read sequencing.
module window_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION INPUT REGISTER
  input  logic [63:0] bus_data,
  input  logic        bus_valid,
  input  logic        bus_start,

  // READ PIN REGISTERS
  output logic [63:0] pin_data,     // {RAM B, RAM A}, one bus word
  output logic        pin_load,     // pin_data enters the sample line at the next edge
  output logic        pin_first,    // word 0 of its window
  output logic        pin_half      // window parity
);

  // WRITE SIDE
  logic [1:0] write_window;         // window count, modulo 4
  logic [8:0] write_count;          // words written in write_window
  logic       write_en;
  logic       write_half;
  logic [7:0] write_word;
  logic [8:0] write_addr;

  assign write_en = bus_valid & (bus_start | ~write_count[8]);
  assign write_half = bus_start ? ~write_window[0] : write_window[0];
  assign write_word = bus_start ? 8'd0 : write_count[7:0];
  assign write_addr = {write_half, write_word};

  // The count starts full so that nothing is written before the first window_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_window <= 2'd3;
      write_count <= 9'd256;
    end else if (write_en) begin
      if (bus_start) begin
        write_window <= write_window + 2'd1;
        write_count <= 9'd1;
      end else begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  // READ SIDE
  logic [1:0] read_window;
  logic [7:0] read_word;
  logic       read_wait;            // the line takes a word every other cycle
  logic [1:0] window_ahead;
  logic       word_written;
  logic       read_en;
  logic [8:0] read_addr;

  // A word is read only once it has been written in its own window.
  assign window_ahead = write_window - read_window;
  assign word_written = (window_ahead == 2'd1) | ((window_ahead == 2'd0) & (write_count > {1'b0, read_word}));

  assign read_en = ~read_wait & word_written;
  assign read_addr = {read_window[0], read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_window <= 2'd0;
      read_word <= 8'd0;
      read_wait <= 1'b0;
    end else begin
      read_wait <= read_en;
      if (read_en) begin
        read_word <= read_word + 8'd1;
        if (read_word == 8'd255) begin
          read_window <= read_window + 2'd1;
        end
      end
    end
  end

  // MEMORIES
  logic [31:0] ram_a_data;
  logic [31:0] ram_b_data;

  sram_2p_512x32 u_ram_a (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (bus_data[31:0]),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (ram_a_data)
  );

  sram_2p_512x32 u_ram_b (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (bus_data[63:32]),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (ram_b_data)
  );

  // READ PIPELINE
  logic ram_load;
  logic ram_first;
  logic ram_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_load <= 1'b0;
      ram_first <= 1'b0;
      ram_half <= 1'b0;
      pin_load <= 1'b0;
      pin_first <= 1'b0;
      pin_half <= 1'b0;
    end else begin
      ram_load <= read_en;
      ram_first <= (read_word == 8'd0);
      ram_half <= read_window[0];
      pin_load <= ram_load;
      pin_first <= ram_first;
      pin_half <= ram_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= {ram_b_data, ram_a_data};
    end
  end

endmodule
