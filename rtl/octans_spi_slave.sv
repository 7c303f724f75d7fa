// SPI slave
module octans_spi_slave
(
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        chip_rst_n,
  input  logic        core_rst_n,
  input  logic        core_open,
  output logic        reg_request,
  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_read_valid,
  output logic        request_seen,
  output logic        request_dropped
);

  localparam logic [5:0] COMMAND_END = 6'd7;
  localparam logic [5:0] READ_LAUNCH = 6'd16;
  localparam logic [5:0] WRITE_END = 6'd39;
  localparam logic [5:0] FRAME_END = 6'd48;

  logic        frame_rst_n;
  logic        inverted_clk;
  logic [5:0]  bit_count;
  logic [38:0] shift;
  logic        read_command;
  logic        write_complete;
  logic        read_launch;
  logic [30:0] miso_shift;
  logic        miso_bit;

  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic        access_toggle;

  logic        request_level;
  logic        last_seen;
  logic        request_taken;
  logic [31:0] read_hold;

  // Hold the frame logic in reset between frames
  // spi_clk runs only inside a frame, so the release is asynchronous and is
  // timed as recovery from the fall of spi_cs_n to the first rising edge.
  assign frame_rst_n = rst_n && (test_mode || !spi_cs_n);

  // Count and shift the bits of the frame
  // The count stops at 48, so that clocks beyond the frame are ignored.
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift <= 39'd0;
    end else begin
      if (bit_count != FRAME_END) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[37:0], spi_mosi};
    end
  end

  // Decode the edges that start an access
  // The first bit of the frame is the write flag, found at shift[count - 1].
  assign read_command = bit_count == COMMAND_END && !shift[6];
  assign write_complete = bit_count == WRITE_END && shift[38];

  // Hold the access for the core
  // These registers outlive the frame and change only when the next access
  // starts, so a write completes after spi_cs_n rises and the core can
  // sample them once the toggle has passed its synchronizer.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= 7'd0;
      access_data <= 32'd0;
      access_toggle <= 1'b0;
    end else if (write_complete) begin
      access_write <= 1'b1;
      access_address <= shift[37:31];
      access_data <= {shift[30:0], spi_mosi};
      access_toggle <= !access_toggle;
    end else if (read_command) begin
      access_write <= 1'b0;
      access_address <= {shift[5:0], spi_mosi};
      access_toggle <= !access_toggle;
    end
  end

  // Shift the read data out on the falling edge
  // read_hold is sampled without a synchronizer. It is stable here because
  // the core loads it within about 21 core cycles of the read toggle at bit
  // 8, and nothing else loads it before the next read, while this edge comes
  // eight and a half SPI periods after bit 8.
  octans_clock_inverter u_miso_clock_inverter (
    .clk          (spi_clk),
    .inverted_clk (inverted_clk)
  );

  assign read_launch = bit_count == READ_LAUNCH && !shift[15];

  always_ff @(posedge inverted_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_bit <= 1'b0;
      miso_shift <= 31'd0;
    end else if (read_launch) begin
      miso_bit <= read_hold[31];
      miso_shift <= read_hold[30:0];
    end else begin
      miso_bit <= miso_shift[30];
      miso_shift <= {miso_shift[29:0], 1'b0};
    end
  end

  assign spi_miso = miso_bit;

  // Synchronize the request toggle
  // The synchronizer and last_seen are on the chip reset, so that they keep
  // the SPI side's level through a soft reset and no access is repeated.
  octans_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (chip_rst_n),
    .d     (access_toggle),
    .q     (request_level)
  );

  // Detect a new access
  // An access that arrives from the start of a soft reset until the core
  // domain is released is consumed and flagged instead of performed.
  assign request_seen = request_level != last_seen;
  assign request_taken = request_seen && core_open;

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      last_seen <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      last_seen <= request_level;
      request_dropped <= request_seen && !core_open;
    end
  end

  // Capture the access and issue the request
  // access_* are sampled without a synchronizer and are stable, because they
  // change at the same spi_clk edge as the toggle, two core edges before.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= 7'd0;
      reg_write_data <= 32'd0;
    end else begin
      reg_request <= request_taken;
      if (request_seen) begin
        reg_write <= access_write;
        reg_address <= access_address;
        reg_write_data <= access_data;
      end
    end
  end

  // Hold the read data for the SPI side
  // A reset or a dropped access clears it, so a read that the core never
  // performed returns 0.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold <= 32'd0;
    end else if (reg_read_valid) begin
      read_hold <= reg_read_data;
    end else if (request_dropped) begin
      read_hold <= 32'd0;
    end
  end

endmodule
