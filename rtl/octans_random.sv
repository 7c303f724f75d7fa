// Xorshift random source
module octans_random (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] seed,
  input  logic        step,
  output logic [7:0]  random
);

  logic [31:0] state;
  logic [31:0] shifted_left;
  logic [31:0] shifted_right;
  logic [31:0] next_state;

  // Step the generator
  assign shifted_left = state ^ (state << 13);
  assign shifted_right = shifted_left ^ (shifted_left >> 17);
  assign next_state = shifted_right ^ (shifted_right << 5);

  // Load the seed on restart
  // A zero state would stay zero for ever, so a zero seed is replaced by 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 32'd1;
    end else if (restart) begin
      state <= (seed == 32'd0) ? 32'd1 : seed;
    end else if (step) begin
      state <= next_state;
    end
  end

  // Hand out the top byte of the state after the step
  assign random = state[31:24];

endmodule
