// Penalty lane, bank 7 reading through the bypass
module octans_lane
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] knee,
  input  logic        candidate_valid,
  input  logic        flip_up,
  input  logic [7:0]  member_index,
  input  logic [11:0] member_coefficient,
  output logic [21:0] penalty_change,
  input  logic        accept,
  output logic        ram_read_enable,
  output logic [7:0]  ram_read_address,
  input  logic [31:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [7:0]  ram_write_address,
  output logic [31:0] ram_write_data,
  input  logic        host_read,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_write_data,
  output logic [31:0] host_read_data
);

  // Change of max(x, 0) as x moves by delta
  // Only the low 13 bits are formed, which is exact while |delta| <= 2048.
  // Zero may count as positive, because the ramp is continuous there.
  function automatic logic signed [12:0] ramp_change(
    input logic               old_positive,
    input logic               new_positive,
    input logic signed [12:0] old_low,
    input logic signed [12:0] new_low,
    input logic signed [12:0] delta
  );
    if (old_positive && new_positive)
      return delta;
    else if (new_positive)
      return new_low;
    else if (old_positive)
      return 13'd0 - old_low;
    else
      return '0;
  endfunction

  // S2 candidate
  logic               member_s2;
  logic signed [12:0] delta_s2;
  logic               bypass_s2;
  logic               commit_match_s2;

  // S3 registers
  logic               member_s3;
  logic [7:0]         index_s3;
  logic signed [12:0] delta_s3;
  logic               bypass_s3;
  logic signed [23:0] bypass_excess_s3;
  logic [7:0]         bypass_weight_s3;
  logic               commit_match_s3;
  logic               replace_s3;
  logic signed [23:0] excess_s3;
  logic [7:0]         weight_s3;

  // S4 registers
  logic               member_s4;
  logic [7:0]         index_s4;
  logic signed [12:0] delta_s4;
  logic signed [23:0] excess_s4;
  logic [7:0]         weight_s4;
  logic               commit_match_s4;
  logic               replace_s4;
  logic signed [24:0] knee_wide;
  logic               old_positive_s4;
  logic               new_positive_s4;
  logic               old_above_knee_s4;
  logic               new_above_knee_s4;
  logic signed [12:0] ramp_zero_s4;
  logic signed [12:0] ramp_knee_s4;
  logic signed [14:0] difference_s4;

  // S5 registers
  logic               member_s5;
  logic [7:0]         index_s5;
  logic signed [12:0] delta_s5;
  logic signed [23:0] excess_s5;
  logic [7:0]         weight_s5;
  logic signed [14:0] difference_s5;
  logic               commit_match_s5;
  logic               replace_s5;
  logic signed [21:0] product_s5;

  // S6 registers
  logic               member_s6;
  logic [7:0]         index_s6;
  logic signed [12:0] delta_s6;
  logic signed [23:0] excess_s6;
  logic [7:0]         weight_s6;
  logic               commit_match_s6;
  logic               replace_s6;

  // S7 registers
  logic               member_s7;
  logic [7:0]         index_s7;
  logic signed [12:0] delta_s7;
  logic signed [23:0] excess_s7;
  logic [7:0]         weight_s7;
  logic               commit_match_s7;
  logic               replace_s7;
  (* keep *) logic signed [23:0] excess_new_carried_s7;
  (* keep *) logic signed [23:0] excess_new_forwarded_s7;

  // S8 registers
  logic               member_s8;
  logic [7:0]         index_s8;
  logic signed [23:0] excess_s8;
  logic signed [23:0] excess_new_s8;
  logic [7:0]         weight_s8;
  logic               commit_s8;

  // Form the S2 candidate
  assign member_s2 = candidate_valid && (member_coefficient != '0);
  assign delta_s2 = flip_up ? 13'(signed'(member_coefficient))
                            : 13'd0 - 13'(signed'(member_coefficient));

  // Compare S2 with S8 from registers
  // Port A stays deselected on a match, because port B writes or may write
  // the same word at this edge. The word is then taken from the S8 member.
  assign bypass_s2 = member_s2 && member_s8 && (member_index == index_s8);

  // Compare S7 with S2 a cycle early for the S3 forward
  assign commit_match_s2 = member_s2 && member_s7 && (member_index == index_s7);

  // Find bank 7 from the instance path
  bit bypass_read = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 8) == "g_bank[7]") bypass_read = 1'b1;
  end

  // Drive port A
  // Bank 7 keeps port A selected during the S2/S8 bypass, as if bypass_s2 were stuck at 0 in
  // '!bypass_s2'. Every other bank is as the RTL has it.
  assign ram_read_enable = (member_s2 && !(bypass_read ? 1'b0 : bypass_s2)) || host_read;
  assign ram_read_address = host_read ? host_index : member_index;
  assign host_read_data = ram_read_data;

  // Register S2 into S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s3 <= 1'b0;
      index_s3 <= '0;
      delta_s3 <= '0;
      bypass_s3 <= 1'b0;
      bypass_excess_s3 <= '0;
      bypass_weight_s3 <= '0;
      commit_match_s3 <= 1'b0;
    end else begin
      member_s3 <= member_s2;
      index_s3 <= member_index;
      delta_s3 <= member_s2 ? delta_s2 : '0;
      bypass_s3 <= bypass_s2;
      bypass_excess_s3 <= accept ? excess_new_s8 : excess_s8;
      bypass_weight_s3 <= weight_s8;
      commit_match_s3 <= commit_match_s2;
    end
  end

  // Select the S3 word
  // A non-member takes zeros, so that no unread SRAM data travels on.
  assign replace_s3 = accept && commit_match_s3;

  always_comb begin
    if (replace_s3)
      excess_s3 = excess_new_s8;
    else if (!member_s3)
      excess_s3 = '0;
    else if (bypass_s3)
      excess_s3 = bypass_excess_s3;
    else
      excess_s3 = ram_read_data[31:8];
  end

  always_comb begin
    if (!member_s3)
      weight_s3 = '0;
    else if (bypass_s3)
      weight_s3 = bypass_weight_s3;
    else
      weight_s3 = ram_read_data[7:0];
  end

  // Register S3 into S4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s4 <= 1'b0;
      index_s4 <= '0;
      delta_s4 <= '0;
      excess_s4 <= '0;
      weight_s4 <= '0;
      commit_match_s4 <= 1'b0;
    end else begin
      member_s4 <= member_s3;
      index_s4 <= index_s3;
      delta_s4 <= delta_s3;
      excess_s4 <= excess_s3;
      weight_s4 <= weight_s3;
      commit_match_s4 <= member_s3 && member_s7 && (index_s3 == index_s7);
    end
  end

  // Place the old and new excess against zero and the knee
  assign knee_wide = {2'b00, knee};
  assign old_positive_s4 = 25'(excess_s4) >= 25'sd0;
  assign new_positive_s4 = 25'(excess_s4) + 25'(delta_s4) >= 25'sd0;
  assign old_above_knee_s4 = 25'(excess_s4) >= knee_wide;
  assign new_above_knee_s4 = 25'(excess_s4) + 25'(delta_s4) >= knee_wide;

  // Change each segment in the low bits
  assign ramp_zero_s4 = ramp_change(old_positive_s4, new_positive_s4, excess_s4[12:0],
                                    excess_s4[12:0] + delta_s4, delta_s4);
  assign ramp_knee_s4 = ramp_change(old_above_knee_s4, new_above_knee_s4, excess_s4[12:0] - knee[12:0],
                                    excess_s4[12:0] + delta_s4 - knee[12:0], delta_s4);

  // Add the slopes, 1 below the knee and 4 above it
  assign difference_s4 = 15'(ramp_zero_s4) + 15'(ramp_knee_s4) + (15'(ramp_knee_s4) <<< 1);

  assign replace_s4 = accept && commit_match_s4;

  // Register S4 into S5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s5 <= 1'b0;
      index_s5 <= '0;
      delta_s5 <= '0;
      excess_s5 <= '0;
      weight_s5 <= '0;
      difference_s5 <= '0;
      commit_match_s5 <= 1'b0;
    end else begin
      member_s5 <= member_s4;
      index_s5 <= index_s4;
      delta_s5 <= delta_s4;
      excess_s5 <= replace_s4 ? excess_new_s8 : excess_s4;
      weight_s5 <= weight_s4;
      difference_s5 <= difference_s4;
      commit_match_s5 <= member_s4 && member_s7 && (index_s4 == index_s7);
    end
  end

  // Weigh the difference
  assign product_s5 = 22'(signed'({1'b0, weight_s5})) * 22'(difference_s5);
  assign replace_s5 = accept && commit_match_s5;

  // Register S5 into S6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s6 <= 1'b0;
      index_s6 <= '0;
      delta_s6 <= '0;
      excess_s6 <= '0;
      weight_s6 <= '0;
      penalty_change <= '0;
      commit_match_s6 <= 1'b0;
    end else begin
      member_s6 <= member_s5;
      index_s6 <= index_s5;
      delta_s6 <= delta_s5;
      excess_s6 <= replace_s5 ? excess_new_s8 : excess_s5;
      weight_s6 <= weight_s5;
      penalty_change <= product_s5;
      commit_match_s6 <= member_s5 && member_s7 && (index_s5 == index_s7);
    end
  end

  assign replace_s6 = accept && commit_match_s6;

  // Register S6 into S7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s7 <= 1'b0;
      index_s7 <= '0;
      delta_s7 <= '0;
      excess_s7 <= '0;
      weight_s7 <= '0;
      commit_match_s7 <= 1'b0;
    end else begin
      member_s7 <= member_s6;
      index_s7 <= index_s6;
      delta_s7 <= delta_s6;
      excess_s7 <= replace_s6 ? excess_new_s8 : excess_s6;
      weight_s7 <= weight_s6;
      commit_match_s7 <= member_s6 && member_s7 && (index_s6 == index_s7);
    end
  end

  // Form both new excess candidates before the decision
  // Both sums are kept, because synthesis otherwise shares one adder behind
  // the select and puts the decision at the head of its carry chain.
  assign excess_new_carried_s7 = excess_s7 + 24'(delta_s7);
  assign excess_new_forwarded_s7 = excess_new_s8 + 24'(delta_s7);
  assign replace_s7 = accept && commit_match_s7;

  // Register S7 into S8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_s8 <= 1'b0;
      index_s8 <= '0;
      excess_s8 <= '0;
      excess_new_s8 <= '0;
      weight_s8 <= '0;
    end else begin
      member_s8 <= member_s7;
      index_s8 <= index_s7;
      excess_s8 <= replace_s7 ? excess_new_s8 : excess_s7;
      excess_new_s8 <= replace_s7 ? excess_new_forwarded_s7 : excess_new_carried_s7;
      weight_s8 <= weight_s7;
    end
  end

  // Commit through port B
  assign commit_s8 = accept && member_s8;
  assign ram_write_enable = commit_s8 || host_write;
  assign ram_write_address = host_write ? host_index : index_s8;
  assign ram_write_data = host_write ? host_write_data : {excess_new_s8, weight_s8};

  // Check that host accesses stay out of the pipeline
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((host_read && member_s2) !== 1'b1)
        else $error("lane host read during a member read");
      assert ((host_write && commit_s8) !== 1'b1)
        else $error("lane host write during a commit");
    end
  end

endmodule
