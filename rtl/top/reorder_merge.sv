// Soft-bit reorder into stream order and merge of the two reorder RAMs.
module reorder_merge
  import weever_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION SOFT BITS, LAST FIRST
  input  logic [23:0] part_soft_bit,    // partition k in bits 6k+5 to 6k
  input  logic [3:0]  part_soft_valid,
  input  logic [3:0]  part_soft_last,

  // STREAM
  output logic [11:0] soft_data,
  output logic        soft_valid,
  output logic [15:0] window_count
);

  // CAPTURE
  logic [23:0] captured_bit;
  logic [3:0]  captured_valid;
  logic [3:0]  captured_last;
  logic [3:0]  window_parity;           // j mod 2 of each partition's window j

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
      captured_last <= '0;
      window_parity <= '0;
    end else begin
      captured_valid <= part_soft_valid;
      captured_last <= part_soft_valid & part_soft_last;
      window_parity <= window_parity ^ (captured_valid & captured_last);
    end
  end

  always_ff @(posedge clk) begin
    captured_bit <= part_soft_bit;
  end

  // PAIR AND WRITE
  // Even windows come from partitions 0 and 2 into RAM A, odd windows from 1
  // and 3 into RAM B. Window w goes to slot (w >> 1) mod 4, which for
  // partition k is {window parity, k[1]}.
  logic [1:0]       write_enable;
  logic [1:0]       write_last;
  logic [8:0]       write_addr [2];
  logic [11:0]      write_data [2];
  logic [8:0]       read_addr;
  logic [1:0]       read_enable;
  logic [15:0]      ram_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       lower_valid;
    logic       source_valid;
    logic [5:0] source_bit;
    logic       source_last;
    logic [1:0] source_slot;
    logic [7:0] bit_index;              // step - 128, counting down
    logic [5:0] odd_bit;

    assign lower_valid = captured_valid[bank];
    assign source_valid = captured_valid[bank] | captured_valid[bank + 2];
    assign source_bit = lower_valid ? captured_bit[6*bank +: 6] : captured_bit[6*(bank + 2) +: 6];
    assign source_last = lower_valid ? captured_last[bank] : captured_last[bank + 2];
    assign source_slot = lower_valid ? {window_parity[bank], 1'b0} : {window_parity[bank + 2], 1'b1};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bit_index <= 8'hFF;
        write_enable[bank] <= 1'b0;
        write_last[bank] <= 1'b0;
      end else begin
        if (source_valid & source_last) begin
          bit_index <= 8'hFF;
        end else if (source_valid) begin
          bit_index <= bit_index - 8'd1;
        end
        write_enable[bank] <= source_valid & ~bit_index[0];
        write_last[bank] <= source_valid & source_last;
      end
    end

    // Step 2i+129 waits here for step 2i+128, which is the earlier bit.
    always_ff @(posedge clk) begin
      if (source_valid & bit_index[0]) begin
        odd_bit <= source_bit;
      end
      write_addr[bank] <= {source_slot, bit_index[7:1]};
      write_data[bank] <= {odd_bit, source_bit};
    end

    sram_2p_512x16 u_ram (
      .clk     (clk),
      .wr_en   (write_enable[bank]),
      .wr_addr (write_addr[bank]),
      .wr_data ({4'd0, write_data[bank]}),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_addr),
      .rd_data (ram_data[bank])
    );
  end

  // COMPLETE WINDOWS
  // Window w mod 8 is {slot, bank}. The reader may start on a window in the
  // cycle its last word sits in the write registers, which is what gives
  // word 0 on soft_data six cycles after step 128 leaves the partition.
  logic [7:0] window_written;
  logic [7:0] window_complete;
  logic [7:0] window_started;
  logic [2:0] next_window;
  logic       reading;
  logic       read_final;
  logic [6:0] read_word;
  logic       next_ready;
  logic       start;
  logic       proceed;

  for (genvar w = 0; w < 8; w++) begin : g_window
    assign window_written[w] = write_last[w % 2] & (write_addr[w % 2][8:7] == 2'(w / 2));
    assign window_started[w] = start & (next_window == 3'(w));
  end

  assign next_ready = window_complete[next_window] | window_written[next_window];
  assign start = (~reading | read_final) & next_ready;
  assign proceed = reading & ~read_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_complete <= '0;
    end else begin
      window_complete <= (window_complete | window_written) & ~window_started;
    end
  end

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= '0;
      reading <= 1'b0;
      read_final <= 1'b0;
      read_word <= '0;
      read_addr <= '0;
      read_enable <= '0;
    end else begin
      if (start) begin
        next_window <= next_window + 3'd1;
        reading <= 1'b1;
        read_final <= 1'b0;
        read_word <= 7'd1;
        read_addr <= {next_window[2:1], 7'd0};
        read_enable <= {next_window[0], ~next_window[0]};
      end else if (proceed) begin
        read_final <= read_word == 7'd127;
        read_word <= read_word + 7'd1;
        read_addr <= {read_addr[8:7], read_word};
      end else begin
        reading <= 1'b0;
        read_final <= 1'b0;
        read_enable <= '0;
      end
    end
  end

  // RAM PINS
  logic [1:0]  ram_valid;
  logic        ram_last;
  logic [11:0] pin_data [2];
  logic [1:0]  pin_valid;
  logic        pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_valid <= '0;
      ram_last <= 1'b0;
      pin_valid <= '0;
      pin_last <= 1'b0;
    end else begin
      ram_valid <= read_enable;
      ram_last <= read_final;
      pin_valid <= ram_valid;
      pin_last <= ram_last;
    end
  end

  always_ff @(posedge clk) begin
    pin_data[0] <= ram_data[0][11:0];
    pin_data[1] <= ram_data[1][11:0];
  end

  // MERGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_data <= '0;
      soft_valid <= 1'b0;
      window_count <= '0;
    end else begin
      soft_data <= ({12{pin_valid[0]}} & pin_data[0]) | ({12{pin_valid[1]}} & pin_data[1]);
      soft_valid <= |pin_valid;
      if (pin_last) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

endmodule
