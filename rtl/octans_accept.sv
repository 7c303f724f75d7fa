// Metropolis accept unit
module octans_accept
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [31:0]        seed,
  input  logic               issue,
  input  logic [15:0]        temperature_mantissa,
  input  logic [4:0]         temperature_exponent,
  input  logic signed [25:0] energy_change,
  input  logic               energy_valid,
  output logic               accept
);

  localparam logic [24:0] THRESHOLD_LIMIT = '1;

  // Stage flags, valid[k] during Sk
  logic [6:1] valid;

  logic [7:0]  random;
  logic [14:0] log_value;
  logic [15:0] mantissa_s1;
  logic [4:0]  exponent_s1;
  logic [14:0] log_s2;
  logic [15:0] mantissa_s2;
  logic [4:0]  exponent_s2;
  logic [23:0] product_low_s3;
  logic [22:0] product_high_s3;
  logic [4:0]  exponent_s3;
  logic [30:0] product_s4;
  logic [4:0]  exponent_s4;
  logic [49:0] scaled;
  logic [24:0] threshold_s5;
  logic [24:0] threshold_s6;
  logic [24:0] threshold_s7;

  octans_random u_random (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .seed    (seed),
    .step    (issue),
    .random  (random)
  );

  octans_log_table u_log_table (
    .random (random),
    .value  (log_value)
  );

  // Track candidates in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], issue};
    end
  end

  // Sample the temperature at issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_s1 <= '0;
      exponent_s1 <= '0;
    end else if (issue) begin
      mantissa_s1 <= temperature_mantissa;
      exponent_s1 <= temperature_exponent;
    end
  end

  // Look up the log of the candidate's draw
  // The random source steps at the end of S0, so during S1 it holds this candidate's draw.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_s2 <= '0;
      mantissa_s2 <= '0;
      exponent_s2 <= '0;
    end else if (valid[1]) begin
      log_s2 <= log_value;
      mantissa_s2 <= mantissa_s1;
      exponent_s2 <= exponent_s1;
    end
  end

  // Form the two partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_s3 <= '0;
      product_high_s3 <= '0;
      exponent_s3 <= '0;
    end else if (valid[2]) begin
      product_low_s3 <= mantissa_s2 * log_s2[7:0];
      product_high_s3 <= mantissa_s2 * log_s2[14:8];
      exponent_s3 <= exponent_s2;
    end
  end

  // Add the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_s4 <= '0;
      exponent_s4 <= '0;
    end else if (valid[3]) begin
      product_s4 <= {7'd0, product_low_s3} + {product_high_s3, 8'd0};
      exponent_s4 <= exponent_s3;
    end
  end

  // Scale by the exponent and saturate
  assign scaled = 50'(({31'd0, product_s4} << exponent_s4) >> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_s5 <= '0;
    end else if (valid[4]) begin
      threshold_s5 <= (|scaled[49:25]) ? THRESHOLD_LIMIT : scaled[24:0];
    end
  end

  // Hold the threshold until the energy arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_s6 <= '0;
      threshold_s7 <= '0;
    end else begin
      if (valid[5]) begin
        threshold_s6 <= threshold_s5;
      end
      if (valid[6]) begin
        threshold_s7 <= threshold_s6;
      end
    end
  end

  // Decide
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= energy_valid && (energy_change <= $signed({1'b0, threshold_s7}));
    end
  end

endmodule
