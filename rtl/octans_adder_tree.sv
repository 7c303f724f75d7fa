// Energy change adder tree
module octans_adder_tree
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_BANKS-1:0]    bank_enable,
  input  logic [NUM_BANKS*22-1:0] penalty_change,
  input  logic signed [16:0]      cost_change,
  input  logic                    cost_valid,
  output logic signed [25:0]      energy_change,
  output logic                    energy_valid
);

  localparam int NUM_PAIRS = (NUM_BANKS + 1) / 2;

  // Lane changes of the banks in use
  // A stopped lane keeps its last change, so the mask runs on the free clock.
  logic signed [21:0] lane_change [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_lane
    assign lane_change[bank] = bank_enable[bank] ? signed'(penalty_change[bank*22 +: 22]) : '0;
  end

  // Pair sums in the lane channels
  logic signed [22:0] pair_sum [NUM_PAIRS];

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < NUM_BANKS) begin : g_two
      assign pair_sum[pair] = 23'(lane_change[2 * pair]) + 23'(lane_change[2 * pair + 1]);
    end else begin : g_one
      assign pair_sum[pair] = 23'(lane_change[2 * pair]);
    end
  end

  // Reduce the pair sums and the cost in carry-save form
  // Each step is one row of full adders, so the spine has a single carry chain.
  logic [25:0] operand [NUM_PAIRS + 1];
  logic [25:0] partial_sum [1:NUM_PAIRS];
  logic [25:0] partial_carry [1:NUM_PAIRS];

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_operand
    assign operand[pair] = 26'(pair_sum[pair]);
  end
  assign operand[NUM_PAIRS] = 26'(cost_change);

  assign partial_sum[1] = operand[0];
  assign partial_carry[1] = operand[1];

  for (genvar step = 2; step <= NUM_PAIRS; step++) begin : g_step
    assign partial_sum[step] = partial_sum[step-1] ^ partial_carry[step-1] ^ operand[step];
    assign partial_carry[step] = ((partial_sum[step-1] & partial_carry[step-1])
                                  | (partial_sum[step-1] & operand[step])
                                  | (partial_carry[step-1] & operand[step])) << 1;
  end

  // Register the energy change at the end of S6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_change <= '0;
      energy_valid <= 1'b0;
    end else begin
      energy_change <= signed'(partial_sum[NUM_PAIRS] + partial_carry[NUM_PAIRS]);
      energy_valid <= cost_valid;
    end
  end

endmodule
