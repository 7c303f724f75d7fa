// Packet loader and host memory access
module octans_loader
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fifo_valid,
  input  logic [16:0]             fifo_data,
  output logic                    fifo_pop,
  input  logic                    enable,
  output logic                    busy,
  output logic                    in_flight,
  output logic                    packet_error,
  output logic                    membership_write,
  output logic [8:0]              membership_address,
  output logic [191:0]            membership_data,
  output logic                    membership_clock_request,
  output logic                    state_write,
  output logic [4:0]              state_word_index,
  output logic [15:0]             state_write_data,
  output logic [NUM_BANKS-1:0]    bank_read,
  output logic [NUM_BANKS-1:0]    bank_write,
  output logic [7:0]              bank_index,
  output logic [31:0]             bank_write_data,
  input  logic [NUM_BANKS*32-1:0] bank_read_data,
  output logic [NUM_BANKS-1:0]    bank_clock_request,
  input  logic                    readout_request,
  input  logic [2:0]              readout_bank,
  input  logic [7:0]              readout_index,
  output logic                    readout_valid,
  output logic [31:0]             readout_data
);

  typedef enum logic [2:0] {
    WAIT_HEADER,
    MEMBERSHIP_PAYLOAD,
    CONSTRAINT_PAYLOAD,
    STATE_PAYLOAD,
    SKIP_PACKET
  } packet_state_t;

  localparam logic [3:0] MEMBERSHIP_TYPE = 4'd1;
  localparam logic [3:0] CONSTRAINT_TYPE = 4'd2;
  localparam logic [3:0] STATE_TYPE = 4'd3;
  localparam logic [3:0] RECORD_WORDS = 4'd12;
  localparam int FIELD_LSB [8] = '{0, 20, 40, 64, 84, 128, 148, 168};
  localparam int COST_LSB = 104;

  // Bits of a record that reach the memories
  // Unlisted bits and the fields of banks that this build lacks are written as zero.
  function automatic logic [191:0] record_mask();
    logic [191:0] mask;
    mask = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      mask[FIELD_LSB[bank] +: 20] = '1;
    end
    mask[COST_LSB +: 16] = '1;
    return mask;
  endfunction

  localparam logic [191:0] RECORD_MASK = record_mask();

  packet_state_t packet_state;
  logic          word_valid;
  logic [15:0]   word;
  logic          word_last;
  logic          consume;
  logic [3:0]    part;
  logic          item_end;
  logic [10:0]   target;
  logic [191:0]  record;
  logic          membership_issue;
  logic          state_issue;
  logic          write_issue;
  logic          read_issue;
  logic          readout_pending;
  logic [2:0]    pending_bank;
  logic [7:0]    pending_index;
  logic          read_access;
  logic          read_data_ready;
  logic [31:0]   returned_word;

  // Take the next word while the annealer is halted
  // The FIFO storage is sampled here without a synchronizer. It is stable
  // because fifo_valid comes from the synchronized write pointer.
  assign fifo_pop = enable && fifo_valid;
  assign consume = enable && word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 16'd0;
      word_last <= 1'b0;
    end else if (enable) begin
      word_valid <= fifo_valid;
      if (fifo_valid) begin
        word <= fifo_data[15:0];
        word_last <= fifo_data[16];
      end
    end
  end

  // Find the last word of a record, constraint word or state word
  always_comb begin
    case (packet_state)
      MEMBERSHIP_PAYLOAD: item_end = part == RECORD_WORDS - 4'd1;
      CONSTRAINT_PAYLOAD: item_end = part == 4'd1;
      STATE_PAYLOAD:      item_end = 1'b1;
      default:            item_end = 1'b0;
    endcase
  end

  assign membership_issue = consume && packet_state == MEMBERSHIP_PAYLOAD && item_end;
  assign state_issue = consume && packet_state == STATE_PAYLOAD;
  assign write_issue = consume && packet_state == CONSTRAINT_PAYLOAD && item_end;

  // Parse the packet
  // A packet that breaks the format raises packet_error for one cycle and
  // drops its partial record. A header of an unknown type skips its packet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= WAIT_HEADER;
      part <= 4'd0;
      target <= 11'd0;
      packet_error <= 1'b0;
    end else begin
      packet_error <= 1'b0;
      if (consume) begin
        case (packet_state)
          WAIT_HEADER: begin
            part <= 4'd0;
            target <= word[10:0];
            if (word_last) begin
              packet_error <= 1'b1;
            end else begin
              case (word[15:12])
                MEMBERSHIP_TYPE: packet_state <= MEMBERSHIP_PAYLOAD;
                CONSTRAINT_TYPE: packet_state <= CONSTRAINT_PAYLOAD;
                STATE_TYPE:      packet_state <= STATE_PAYLOAD;
                default: begin
                  packet_state <= SKIP_PACKET;
                  packet_error <= 1'b1;
                end
              endcase
            end
          end
          SKIP_PACKET: begin
            if (word_last) begin
              packet_state <= WAIT_HEADER;
            end
          end
          default: begin
            if (item_end) begin
              part <= 4'd0;
              target <= target + 11'd1;
            end else begin
              part <= part + 4'd1;
            end
            if (word_last) begin
              packet_state <= WAIT_HEADER;
              packet_error <= !item_end;
            end
          end
        endcase
      end
    end
  end

  // Collect a membership record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= 192'd0;
    end else if (consume && packet_state == MEMBERSHIP_PAYLOAD) begin
      for (int slot = 0; slot < RECORD_WORDS; slot++) begin
        if (part == 4'(slot)) begin
          record[slot*16 +: 16] <= word;
        end
      end
    end
  end

  assign membership_data = record & RECORD_MASK;

  // Write the record and state words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      membership_write <= 1'b0;
      membership_address <= 9'd0;
      state_write <= 1'b0;
      state_word_index <= 5'd0;
      state_write_data <= 16'd0;
    end else begin
      membership_write <= membership_issue;
      if (membership_issue) begin
        membership_address <= target[8:0];
      end
      state_write <= state_issue;
      if (state_issue) begin
        state_word_index <= target[4:0];
        state_write_data <= word;
      end
    end
  end

  assign membership_clock_request = membership_write;

  // Queue a constraint readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      pending_bank <= 3'd0;
      pending_index <= 8'd0;
    end else if (readout_request) begin
      readout_pending <= 1'b1;
      pending_bank <= readout_bank;
      pending_index <= readout_index;
    end else if (read_issue) begin
      readout_pending <= 1'b0;
    end
  end

  // Drive the host port of the lanes
  // A loader write takes the port first, and a readout waits one cycle for
  // it. Writes come at most every second cycle, so no readout waits longer,
  // and no read and write ever meet on one edge.
  assign read_issue = readout_pending && !write_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_read <= '0;
      bank_index <= 8'd0;
      bank_write_data <= 32'd0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_write[bank] <= write_issue && target[10:8] == 3'(bank);
        bank_read[bank] <= read_issue && pending_bank == 3'(bank);
      end
      if (write_issue) begin
        bank_index <= target[7:0];
      end else if (read_issue) begin
        bank_index <= pending_index;
      end
      if (consume && packet_state == CONSTRAINT_PAYLOAD) begin
        if (item_end) begin
          bank_write_data[31:16] <= word;
        end else begin
          bank_write_data[15:0] <= word;
        end
      end
    end
  end

  assign bank_clock_request = bank_read | bank_write;

  // Return the read word
  // The lane's read data is valid in the cycle after bank_read. It is
  // registered here because it comes from the bank columns, far from control.
  // pending_bank holds until the next request, which comes after readout_valid.
  always_comb begin
    returned_word = 32'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (pending_bank == 3'(bank)) begin
        returned_word = bank_read_data[bank*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_data_ready <= 1'b0;
      readout_valid <= 1'b0;
      readout_data <= 32'd0;
    end else begin
      read_access <= read_issue;
      read_data_ready <= read_access;
      readout_valid <= read_data_ready;
      if (read_data_ready) begin
        readout_data <= returned_word;
      end
    end
  end

  // Report a packet in progress or words still to parse
  assign in_flight = word_valid || membership_write || state_write || |bank_write;
  assign busy = packet_state != WAIT_HEADER || fifo_valid || in_flight;

  // Check the host port rules
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((|bank_read && |bank_write) !== 1'b1)
        else $error("host bank read and write in one cycle");
      assert ((readout_request && (readout_pending || read_access || read_data_ready)) !== 1'b1)
        else $error("readout requested before the previous one returned");
    end
  end

endmodule
