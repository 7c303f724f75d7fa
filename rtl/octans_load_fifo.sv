// Load FIFO
module octans_load_fifo
(
  input  logic        write_clk,
  input  logic        write_gated_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [16:0] write_data,
  input  logic        stopping,
  output logic        load_ready,
  input  logic        sync_clk,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        load_accepting,
  output logic        read_valid,
  output logic [16:0] read_data,
  input  logic        read_pop,
  output logic        read_empty
);

  localparam int DEPTH = 16;
  localparam int READY_FREE = 6;
  localparam logic [4:0] READY_USED = 5'(DEPTH - READY_FREE);

  logic [16:0] storage [DEPTH];

  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] read_binary_synced;
  logic [4:0] used;
  logic [4:0] used_next;
  logic       full;
  logic       write_enable;
  logic       accepting_synced;

  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic       accepting;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Bring the read pointer and the core state to the write side
  octans_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  octans_sync u_accepting_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (accepting),
    .q     (accepting_synced)
  );

  // Count the words held
  // A word that finds the FIFO full is dropped.
  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign used = write_binary - read_binary_synced;
  assign full = used == 5'(DEPTH);
  assign write_enable = write_valid && !full;
  assign write_binary_next = write_binary + {4'd0, write_enable};
  assign used_next = write_binary_next - read_binary_synced;

  // Advance the write pointer
  // The pointer changes only with a write, so it runs on the gated clock of
  // the write side, which the load port's root gate passes while a word can
  // arrive.
  always_ff @(posedge write_gated_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= binary_to_gray(write_binary_next);
    end
  end

  // Decide load_ready
  // The count after this edge's write is used, because up to five words
  // can still arrive after load_ready falls: two in the capture stages, the
  // word in progress when the controller sees it and two more. load_ready
  // and the synchronizers that feed it run on the free-running clock, since
  // the read side frees entries while the write side's gate is closed.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= accepting_synced && !stopping && used_next <= READY_USED;
    end
  end

  // Store the word
  // Each entry has a clock gate of its own below the write side's gate, so an
  // idle load port clocks neither the storage nor the entry gates.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write_enable && write_binary[3:0] == 4'(entry);

    octans_clock_gate u_entry_clock_gate (
      .clk         (write_gated_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage[entry] <= 17'd0;
      end else begin
        storage[entry] <= write_data;
      end
    end
  end

  // Bring the write pointer to the read side
  // The synchronizer runs on the always-on clock, because a new word must
  // open the read side's clock gate.
  octans_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (sync_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Read the oldest word
  // The storage is read without a synchronizer. An entry is stable while it is
  // read, because the read side sees it only through the synchronized write
  // pointer and the write side reuses it only after the synchronized read
  // pointer has passed it.
  assign read_empty = read_gray == write_gray_synced;
  assign read_valid = !read_empty;
  assign read_data = storage[read_binary[3:0]];
  assign read_binary_next = read_binary + {4'd0, read_pop && read_valid};

  // Advance the read pointer and register the core's consent
  // The consent register is cleared by the core reset, so load_ready also
  // waits for the read side to leave reset.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      accepting <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= binary_to_gray(read_binary_next);
      accepting <= load_accepting;
    end
  end

endmodule
