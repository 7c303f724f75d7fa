// Load port capture
module octans_load_capture
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  load_data,
  input  logic        load_valid,
  input  logic        load_last,
  input  logic        stop,
  output logic        stopping,
  output logic        stopped,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_last
);

  logic       inverted_clk;
  logic       rise_valid;
  logic [7:0] rise_byte;
  logic       fall_valid;
  logic [7:0] fall_byte;
  logic       fall_last;
  logic       port_closed;
  logic       flush_wait;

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

  // Join the two halves at the next rising edge
  // The low byte is still the one of this word here, because it is replaced at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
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
