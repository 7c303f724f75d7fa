// Registers, schedule and run control
module octans_control
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chip_rst_n,
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [6:0]           reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,
  output logic                 reg_read_valid,
  input  logic                 request_dropped,
  output logic                 issue_enable,
  input  logic                 last_in_sweep,
  output logic                 restart,
  output logic [15:0]          temperature_mantissa,
  output logic [4:0]           temperature_exponent,
  output logic [9:0]           problem_size,
  output logic [NUM_BANKS-1:0] bank_enable,
  output logic [22:0]          knee,
  output logic [31:0]          seed,
  output logic                 state_clear,
  input  logic                 commit,
  input  logic [8:0]           commit_variable,
  input  logic                 commit_value,
  output logic [3:0]           state_read_index,
  input  logic [31:0]          state_read_data,
  output logic                 readout_request,
  output logic [2:0]           readout_bank,
  output logic [7:0]           readout_index,
  input  logic                 readout_valid,
  input  logic [31:0]          readout_data,
  output logic                 readout_busy,
  output logic                 loader_enable,
  input  logic                 loader_busy,
  input  logic                 loader_error,
  input  logic                 fifo_empty,
  output logic                 load_accepting,
  input  logic [NUM_BANKS-1:0] loader_bank_clock_request,
  input  logic                 loader_membership_clock_request,
  output logic [NUM_BANKS-1:0] lane_clock_enable,
  output logic                 membership_clock_enable,
  output logic                 bist_start,
  output logic                 bist_stop,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [NUM_BANKS+2:0] bist_fail,
  output logic                 soft_reset,
  input  logic                 soft_reset_drain,
  input  logic                 loader_in_flight,
  output logic                 drained,
  output logic                 done,
  output logic                 irq
);

  // Register addresses
  localparam logic [6:0] ADDRESS_ID                 = 7'h00;
  localparam logic [6:0] ADDRESS_COMMAND            = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS             = 7'h02;
  localparam logic [6:0] ADDRESS_CONFIG             = 7'h03;
  localparam logic [6:0] ADDRESS_KNEE               = 7'h04;
  localparam logic [6:0] ADDRESS_SEED               = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE         = 7'h06;
  localparam logic [6:0] ADDRESS_CANDIDATES         = 7'h08;
  localparam logic [6:0] ADDRESS_ACCEPTS            = 7'h09;
  localparam logic [6:0] ADDRESS_RUN_CYCLES         = 7'h0A;
  localparam logic [6:0] ADDRESS_SIGNATURE          = 7'h0B;
  localparam logic [6:0] ADDRESS_POSITION           = 7'h0C;
  localparam logic [6:0] ADDRESS_STATE_POINTER      = 7'h20;
  localparam logic [6:0] ADDRESS_STATE_DATA         = 7'h21;
  localparam logic [6:0] ADDRESS_CONSTRAINT_POINTER = 7'h22;
  localparam logic [6:0] ADDRESS_CONSTRAINT_DATA    = 7'h23;
  localparam logic [6:0] ADDRESS_BIST_RESULT        = 7'h30;

  localparam logic [31:0] CHIP_ID = 32'h4F43_0001;

  // Candidates issued in the last cycle of a run reach S8 eight cycles later
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // Run state
  logic        running;
  logic        draining;
  logic        halted;
  logic [2:0]  drain_count;
  logic        done_set;
  logic [3:0]  entry;
  logic [10:0] sweep;
  logic [8:0]  variable;

  // Schedule
  logic [31:0] schedule [16];
  logic [15:0] sweeps_zero;
  logic [31:0] current;
  logic [3:0]  next_entry;
  logic        last_sweep;
  logic        last_entry;
  logic        schedule_end;
  logic        first_entry_runs;

  // Configuration
  logic [9:0]           size;
  logic [NUM_BANKS-1:0] banks;
  logic [2:0]           interrupt_enable;
  logic [3:0]           state_pointer;
  logic [10:0]          constraint_pointer;

  // Counters
  logic [31:0] candidates;
  logic [31:0] accepts;
  logic [31:0] run_cycles;
  logic [31:0] signature;

  // Status
  logic command_refused;
  logic access_refused;
  logic packet_error;
  logic access_dropped;
  logic run_source;
  logic bist_source;
  logic bist_done_seen;

  // Requests
  logic        write_request;
  logic        read_request;
  logic        command_write;
  logic        settings_write;
  logic        settings_refused;
  logic        soft_reset_request;
  logic        halt_request;
  logic        clear_irq;
  logic        clear_state_request;
  logic        start_request;
  logic        bist_request;
  logic        halt_taken;
  logic        start_taken;
  logic        start_runs;
  logic        refusal;
  logic        constraint_read;
  logic        constraint_refused;
  logic        constraint_absent;
  logic        readout_start;
  logic        readout_waiting;
  logic        respond;
  logic [31:0] response;
  logic [31:0] register_value;

  // Decode requests
  assign write_request = reg_request && reg_write;
  assign read_request = reg_request && !reg_write;
  assign halted = !running && !draining;

  assign command_write = write_request && (reg_address == ADDRESS_COMMAND);
  assign settings_write = write_request && halted;
  assign settings_refused = write_request && !halted && ((reg_address inside {ADDRESS_CONFIG, ADDRESS_KNEE, ADDRESS_SEED}) || (reg_address[6:4] == 3'b001));

  // Order the command bits
  // SOFT_RESET resets this unit, so any other bit written with it is dropped.
  // HALT only turns RUNNING into DRAINING, so the annealer is halted after it
  // exactly when it was halted before.
  assign soft_reset_request = command_write && reg_write_data[2];
  assign halt_request = command_write && !reg_write_data[2] && reg_write_data[1];
  assign clear_irq = command_write && !reg_write_data[2] && reg_write_data[5];
  assign clear_state_request = command_write && !reg_write_data[2] && reg_write_data[3];
  assign start_request = command_write && !reg_write_data[2] && reg_write_data[0];
  assign bist_request = command_write && !reg_write_data[2] && reg_write_data[4];

  assign halt_taken = halt_request && running;
  assign state_clear = clear_state_request && halted;
  assign start_taken = start_request && halted && !bist_busy && !loader_busy && fifo_empty && (size >= 10'd16) && (size <= 10'd512);
  assign start_runs = start_taken && first_entry_runs;
  assign restart = start_taken;
  assign bist_start = bist_request && halted && !start_runs && !loader_busy && !bist_busy;

  assign refusal = (clear_state_request && !state_clear) || (start_request && !start_taken) || (bist_request && !bist_start);

  // Register the soft reset request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= soft_reset_request;
    end
  end

  // Write the settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size <= '0;
      banks <= '0;
    end else if (settings_write && (reg_address == ADDRESS_CONFIG)) begin
      size <= reg_write_data[9:0];
      banks <= reg_write_data[16 +: NUM_BANKS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      knee <= '0;
    end else if (settings_write && (reg_address == ADDRESS_KNEE)) begin
      knee <= reg_write_data[22:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
    end else if (settings_write && (reg_address == ADDRESS_SEED)) begin
      seed <= reg_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_enable <= '0;
    end else if (write_request && (reg_address == ADDRESS_IRQ_ENABLE)) begin
      interrupt_enable <= reg_write_data[2:0];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_schedule
    logic [31:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (settings_write && (reg_address == 7'h10 + 7'(index))) begin
        word <= reg_write_data;
      end
    end

    assign schedule[index] = word;
    assign sweeps_zero[index] = (word[31:21] == 11'd0);
  end

  assign problem_size = size;
  assign bank_enable = banks;

  // Follow the schedule
  assign current = schedule[entry];
  assign temperature_mantissa = current[15:0];
  assign temperature_exponent = current[20:16];
  assign next_entry = entry + 4'd1;
  assign last_sweep = (sweep == current[31:21] - 11'd1);
  assign last_entry = (entry == 4'd15) || sweeps_zero[next_entry];
  assign schedule_end = issue_enable && last_in_sweep && last_sweep && last_entry;
  assign first_entry_runs = !sweeps_zero[0];

  // Keep the position of the next candidate
  // The sequencer counts the variable for issue, and this copy serves POSITION.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      sweep <= '0;
      variable <= '0;
    end else if (start_taken) begin
      entry <= '0;
      sweep <= '0;
      variable <= '0;
    end else if (issue_enable) begin
      if (!last_in_sweep) begin
        variable <= variable + 9'd1;
      end else begin
        variable <= '0;
        if (last_sweep) begin
          entry <= next_entry;
          sweep <= '0;
        end else begin
          sweep <= sweep + 11'd1;
        end
      end
    end
  end

  // Run, drain and finish
  // A START whose entry 0 has no sweeps issues nothing and sets DONE at once.
  // The soft reset ends a run through the drain, without DONE.
  assign done_set = ((start_taken && !first_entry_runs) || (draining && (drain_count == 3'd0))) && !soft_reset_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      if (start_taken) begin
        running <= first_entry_runs;
        done <= 1'b0;
      end else if (running && (halt_taken || schedule_end || soft_reset_drain)) begin
        running <= 1'b0;
        draining <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end else if (draining) begin
        draining <= (drain_count != 3'd0);
        drain_count <= drain_count - 3'd1;
      end
      if (done_set) begin
        done <= 1'b1;
      end
    end
  end

  assign issue_enable = running;

  // Count candidates, commits and run cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (start_taken) begin
      candidates <= '0;
    end else if (issue_enable) begin
      candidates <= candidates + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= '0;
    end else if (start_taken) begin
      run_cycles <= '0;
    end else if (running) begin
      run_cycles <= run_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepts <= '0;
      signature <= '0;
    end else if (start_taken) begin
      accepts <= '0;
      signature <= '0;
    end else if (commit) begin
      accepts <= accepts + 32'd1;
      signature <= {signature[26:0], signature[31:27]} ^ {22'd0, commit_value, commit_variable};
    end
  end

  // Keep the sticky flags and interrupt sources
  // A flag set in the cycle of CLEAR_IRQ stays set, because it happened after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_refused <= 1'b0;
      access_refused <= 1'b0;
      packet_error <= 1'b0;
      run_source <= 1'b0;
      bist_source <= 1'b0;
      bist_done_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      command_refused <= (command_refused && !clear_irq) || refusal;
      access_refused <= (access_refused && !clear_irq) || settings_refused || constraint_refused;
      packet_error <= (packet_error && !clear_irq) || loader_error;
      run_source <= (run_source && !clear_irq) || done_set;
      bist_source <= (bist_source && !clear_irq) || (bist_done && !bist_done_seen);
      bist_done_seen <= bist_done;
      irq <= |({packet_error, bist_source, run_source} & interrupt_enable);
    end
  end

  // Flag accesses dropped by a soft reset
  // The flag is on the chip reset, so that it outlives the soft reset that caused it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      access_dropped <= 1'b0;
    end else begin
      access_dropped <= (access_dropped && !clear_irq) || request_dropped;
    end
  end

  // Move the state and constraint pointers
  assign constraint_read = read_request && (reg_address == ADDRESS_CONSTRAINT_DATA);
  assign constraint_refused = constraint_read && (!halted || bist_busy);
  assign constraint_absent = constraint_read && !constraint_refused && ({1'b0, constraint_pointer[10:8]} >= 4'(NUM_BANKS));

  assign readout_start = constraint_read && !constraint_refused && !constraint_absent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pointer <= '0;
    end else if (write_request && (reg_address == ADDRESS_STATE_POINTER)) begin
      state_pointer <= reg_write_data[3:0];
    end else if (read_request && (reg_address == ADDRESS_STATE_DATA)) begin
      state_pointer <= state_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constraint_pointer <= '0;
    end else if (write_request && (reg_address == ADDRESS_CONSTRAINT_POINTER)) begin
      constraint_pointer <= reg_write_data[10:0];
    end else if (constraint_absent || (readout_waiting && readout_valid)) begin
      constraint_pointer <= constraint_pointer + 11'd1;
    end
  end

  assign readout_busy = readout_waiting;
  assign state_read_index = state_pointer;
  assign readout_bank = constraint_pointer[10:8];
  assign readout_index = constraint_pointer[7:0];

  // Ask the loader for a constraint word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_request <= 1'b0;
      readout_waiting <= 1'b0;
    end else begin
      readout_request <= readout_start;
      if (readout_start) begin
        readout_waiting <= 1'b1;
      end else if (readout_valid) begin
        readout_waiting <= 1'b0;
      end
    end
  end

  // Select the register read
  always_comb begin
    case (reg_address)
      ADDRESS_ID:                 register_value = CHIP_ID;
      ADDRESS_STATUS:             register_value = {20'd0, access_dropped, packet_error, access_refused, command_refused, 1'b0, fifo_empty, loader_busy, bist_busy, irq, done, draining, running};
      ADDRESS_CONFIG:             register_value = {8'd0, 8'(banks), 6'd0, size};
      ADDRESS_KNEE:               register_value = {9'd0, knee};
      ADDRESS_SEED:               register_value = seed;
      ADDRESS_IRQ_ENABLE:         register_value = {29'd0, interrupt_enable};
      ADDRESS_CANDIDATES:         register_value = candidates;
      ADDRESS_ACCEPTS:            register_value = accepts;
      ADDRESS_RUN_CYCLES:         register_value = run_cycles;
      ADDRESS_SIGNATURE:          register_value = signature;
      ADDRESS_POSITION:           register_value = {1'b0, sweep, entry, 7'd0, variable};
      ADDRESS_STATE_POINTER:      register_value = {28'd0, state_pointer};
      ADDRESS_STATE_DATA:         register_value = state_read_data;
      ADDRESS_CONSTRAINT_POINTER: register_value = {21'd0, constraint_pointer};
      ADDRESS_BIST_RESULT:        register_value = {13'd0, bist_done && (bist_fail == '0), bist_done, bist_busy, 5'd0, 11'(bist_fail)};
      default:                    register_value = (reg_address[6:4] == 3'b001) ? schedule[reg_address[3:0]] : 32'd0;
    endcase
  end

  // Return the read
  // A constraint word waits for the loader. A refused read or a bank that this build lacks reads as 0.
  assign respond = (read_request && !readout_start) || (readout_waiting && readout_valid);
  assign response = readout_waiting ? readout_data : (constraint_read ? 32'd0 : register_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_valid <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_read_valid <= respond;
      if (respond) begin
        reg_read_data <= response;
      end
    end
  end

  // Open the clocks and the load path
  assign load_accepting = halted;
  assign loader_enable = halted && !bist_busy;

  // Drain the core for the soft reset
  // Every word that the load port took reaches the loader before the reset,
  // so the run and BIST are ended first and the FIFO is then emptied.
  assign bist_stop = soft_reset_drain;
  assign drained = halted && !bist_busy && fifo_empty && !loader_in_flight;
  assign lane_clock_enable = (banks & {NUM_BANKS{running || draining}}) | loader_bank_clock_request;
  assign membership_clock_enable = issue_enable || loader_membership_clock_request;

  // Check the request rules
  // The SPI side sends one access at a time, so no request meets a constraint readout.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((reg_request && readout_waiting) !== 1'b1)
        else $error("register request during a constraint readout");
    end
  end

endmodule
