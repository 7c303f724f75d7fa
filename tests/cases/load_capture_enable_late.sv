// Load port capture, with the load gate opened by the joined word
module octans_load_capture #(
  parameter int unsigned LINGER = 4
) (
  input  logic        clk,
  input  logic        word_clk,
  input  logic        rst_n,
  input  logic [7:0]  load_data,
  input  logic        load_valid,
  input  logic        load_last,
  input  logic        stop,
  output logic        stopping,
  output logic        stopped,
  output logic        word_clock_enable,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_last
);

  localparam int unsigned COUNT_BITS = $clog2(LINGER + 1);

  logic       inverted_clk;
  logic       rise_valid;
  logic [7:0] rise_byte;
  logic       fall_valid;
  logic [7:0] fall_byte;
  logic       fall_last;
  logic       port_closed;
  logic       flush_wait;
  logic       word_active;
  logic [COUNT_BITS-1:0] word_count;

  // Stop taking words for a soft reset
  // Words are ignored from the edge at which load_ready is first seen low,
  // which falls with the same synchronized level. The acknowledge follows two
  // edges later, once the last word taken has been written to the FIFO.
  octans_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop),
    .q     (stopping)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_closed <= 1'b0;
      flush_wait <= 1'b0;
      stopped <= 1'b0;
    end else begin
      port_closed <= stopping;
      flush_wait <= port_closed;
      stopped <= flush_wait;
    end
  end

  // Capture the low byte on the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_valid <= 1'b0;
      rise_byte <= 8'd0;
    end else begin
      rise_valid <= load_valid && !port_closed;
      rise_byte <= load_data;
    end
  end

  // Capture the high byte and last on the falling edge
  octans_clock_inverter u_fall_clock_inverter (
    .clk          (clk),
    .inverted_clk (inverted_clk)
  );

  always_ff @(posedge inverted_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_valid <= 1'b0;
      fall_byte <= 8'd0;
      fall_last <= 1'b0;
    end else begin
      fall_valid <= load_valid;
      fall_byte <= load_data;
      fall_last <= load_last;
    end
  end

  // Enable of the load domain's root gate
  // The word assembly and the FIFO write side run on word_clk, which the root
  // gate passes only while a word can be on its way: from the edge after a
  // captured low byte until the word has been written to the FIFO, during the
  // stop sequence of a soft reset, and for LINGER edges after either. The
  // enable is made from registers on the free-running clock, so it settles a
  // cycle ahead of the edge that it passes. A low byte captured at edge N is
  // joined at edge N+1 and written at edge N+2; the count, loaded at N+1,
  // passes N+2 and the edges after it. The count starts full after a reset.
  // The gate opens on word_valid instead of rise_valid, a register behind the gate itself, so a
  // low byte that finds the gate closed is never joined
  assign word_active = word_valid || stopping || port_closed || flush_wait;
  assign word_clock_enable = word_active || (word_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= COUNT_BITS'(LINGER);
    end else begin
      word_count <= word_active ? COUNT_BITS'(LINGER) : word_count - COUNT_BITS'(word_count != '0);
    end
  end

  // Join the two halves at the next rising edge
  // The low byte is still the one of this word here, because it is replaced at the same edge.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 16'd0;
      word_last <= 1'b0;
    end else begin
      word_valid <= rise_valid && fall_valid;
      word <= {fall_byte, rise_byte};
      word_last <= fall_last;
    end
  end

endmodule
