// Candidate sequencer and variable state
module octans_sequencer
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue_enable,
  input  logic                      restart,
  input  logic [9:0]                problem_size,
  input  logic [NUM_BANKS-1:0]      bank_enable,
  output logic                      last_in_sweep,
  input  logic                      loader_membership_write,
  input  logic [8:0]                loader_membership_address,
  input  logic [191:0]              loader_membership_data,
  output logic [2:0]                membership_enable,
  output logic                      membership_write,
  output logic [8:0]                membership_address,
  output logic [191:0]              membership_write_data,
  input  logic [191:0]              membership_read_data,
  output logic                      candidate_valid,
  output logic                      flip_up,
  output logic [NUM_BANKS*8-1:0]    member_index,
  output logic [NUM_BANKS*12-1:0]   member_coefficient,
  output logic signed [16:0]        cost_change,
  output logic                      cost_valid,
  input  logic                      accept,
  output logic                      commit,
  output logic [8:0]                commit_variable,
  output logic                      commit_value,
  input  logic                      state_clear,
  input  logic                      state_write,
  input  logic [4:0]                state_word_index,
  input  logic [15:0]               state_write_data,
  input  logic [3:0]                state_read_index,
  output logic [31:0]               state_read_data
);

  localparam int COST_BASE = 64 + 40;

  logic [511:0] state;
  logic [8:0]   variable;
  logic         low_banks_used;
  logic         high_banks_used;

  // Stage flags, valid[k] during Sk
  logic [8:1] valid;
  logic [8:1] flip;
  logic [8:0] stage_variable [1:8];

  logic        state_load;
  logic [15:0] commit_mask;
  logic [15:0] select_mask;
  logic [15:0] update_word;

  logic [15:0] cost_s2;
  logic [15:0] cost_s3;
  logic [15:0] cost_s4;
  logic [15:0] cost_s5;

  // Step through the variables
  assign last_in_sweep = ({1'b0, variable} == problem_size - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variable <= '0;
    end else if (restart) begin
      variable <= '0;
    end else if (issue_enable) begin
      variable <= last_in_sweep ? 9'd0 : variable + 9'd1;
    end
  end

  // Drive the membership memories
  // M0 holds banks 0 to 2 and M2 banks 5 up, so each is selected only when one of its banks is used.
  assign low_banks_used = |bank_enable[2:0];
  assign high_banks_used = |bank_enable[NUM_BANKS-1:5];

  assign membership_enable[0] = loader_membership_write || (issue_enable && low_banks_used);
  assign membership_enable[1] = loader_membership_write || issue_enable;
  assign membership_enable[2] = loader_membership_write || (issue_enable && high_banks_used);
  assign membership_write = loader_membership_write;
  assign membership_address = loader_membership_write ? loader_membership_address : variable;
  assign membership_write_data = loader_membership_data;

  // Track candidates in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], issue_enable};
    end
  end

  // Carry the variable and its direction to the commit
  // A variable is never in flight twice (n >= 16), so x[i] read at issue is still exact at S8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip[1] <= 1'b0;
      stage_variable[1] <= '0;
    end else if (issue_enable) begin
      flip[1] <= !state[variable];
      stage_variable[1] <= variable;
    end
  end

  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flip[stage] <= 1'b0;
        stage_variable[stage] <= '0;
      end else if (valid[stage-1]) begin
        flip[stage] <= flip[stage-1];
        stage_variable[stage] <= stage_variable[stage-1];
      end
    end
  end

  // Capture the memberships at the memory pins
  // The read data goes straight into these registers, because the memory's
  // clock-to-output leaves no time for logic. A disabled bank keeps its old field.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_member
    localparam int MEMORY = (bank < 3) ? 0 : ((bank < 5) ? 1 : 2);
    localparam int FIELD = (bank < 3) ? bank : ((bank < 5) ? bank - 3 : bank - 5);
    localparam int BASE = MEMORY * 64 + FIELD * 20;

    logic [7:0]  index;
    logic [11:0] coefficient;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
        coefficient <= '0;
      end else if (valid[1] && bank_enable[bank]) begin
        index <= membership_read_data[BASE +: 8];
        coefficient <= membership_read_data[BASE + 8 +: 12];
      end
    end

    // Clear a disabled bank's coefficient after the register, so that its lane
    // sees no member and asserts no chip select, without logic at the memory pins.
    assign member_index[bank*8 +: 8] = index;
    assign member_coefficient[bank*12 +: 12] = bank_enable[bank] ? coefficient : 12'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_s2 <= '0;
    end else if (valid[1]) begin
      cost_s2 <= membership_read_data[COST_BASE +: 16];
    end
  end

  assign candidate_valid = valid[2];
  assign flip_up = flip[2];

  // Carry the cost to the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_s3 <= '0;
      cost_s4 <= '0;
      cost_s5 <= '0;
      cost_change <= '0;
    end else begin
      if (valid[2]) begin
        cost_s3 <= cost_s2;
      end
      if (valid[3]) begin
        cost_s4 <= cost_s3;
      end
      if (valid[4]) begin
        cost_s5 <= cost_s4;
      end
      if (valid[5]) begin
        cost_change <= flip[5] ? $signed({cost_s5[15], cost_s5}) : -$signed({cost_s5[15], cost_s5});
      end
    end
  end

  assign cost_valid = valid[6];

  // Commit in S8
  assign commit = accept && valid[8];
  assign commit_variable = stage_variable[8];
  assign commit_value = flip[8];

  // Write the state in gated groups of 16
  // Loads and commits never meet, because the loader and CLEAR_STATE act only
  // while the annealer is halted. They share one select mask and one data word,
  // and the group enable picks the group. CLEAR_STATE in the cycle of a loader
  // word acts after the word, so it clears every group.
  assign state_load = state_clear || state_write;
  assign commit_mask = 16'd1 << commit_variable[3:0];
  assign select_mask = state_load ? 16'hFFFF : commit_mask;
  assign update_word = state_load ? (state_clear ? 16'd0 : state_write_data) : {16{commit_value}};

  for (genvar group = 0; group < 32; group++) begin : g_state
    logic [15:0] word;
    logic        update;

    assign update = state_clear || (state_write && (state_word_index == 5'(group))) || (commit && (commit_variable[8:4] == 5'(group)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (update) begin
        word <= (word & ~select_mask) | (update_word & select_mask);
      end
    end

    assign state[group*16 +: 16] = word;
  end

  // Read a state word for the registers
  assign state_read_data = state[state_read_index*32 +: 32];

  // Check the ownership rules
  // The loader and CLEAR_STATE act only while the annealer is halted, and no commit is then in flight.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((loader_membership_write && issue_enable) !== 1'b1)
        else $error("membership load write during issue");
      assert ((commit && (state_write || state_clear)) !== 1'b1)
        else $error("state load or clear during a commit");
    end
  end

endmodule
