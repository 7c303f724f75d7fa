// Octans core logic
module octans_core #(
  parameter int NUM_BANKS = 8
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       done,
  output logic       irq,
  input  logic       load_clk,
  input  logic [7:0] load_data,
  input  logic       load_valid,
  input  logic       load_last,
  output logic       load_ready,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int NUM_RAMS = NUM_BANKS + 3;

  // Clocks and resets
  logic always_on_clk;
  logic host_clk;
  logic run_clk;
  logic bist_unit_clk;
  logic host_enable;
  logic run_enable;
  logic bist_unit_enable;
  logic request_seen;
  logic readout_busy;
  logic load_domain_clk;
  logic load_word_clk;
  logic load_word_clock_enable;
  logic spi_domain_clk;
  logic chip_rst_n;
  logic core_rst_n;
  logic core_open;
  logic load_rst_n;
  logic soft_reset;
  logic load_stop;
  logic soft_reset_drain;
  logic drained;
  logic load_stopping;
  logic load_stopped;

  // Register access from SPI
  logic        reg_request;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_read_valid;
  logic        request_dropped;

  // Load path
  logic        capture_valid;
  logic [15:0] capture_word;
  logic        capture_last;
  logic        fifo_valid;
  logic [16:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_empty;
  logic        load_accepting;

  // Run control
  logic        issue_enable;
  logic        last_in_sweep;
  logic        restart;
  logic [15:0] temperature_mantissa;
  logic [4:0]  temperature_exponent;
  logic [9:0]  problem_size;
  logic [NUM_BANKS-1:0] bank_enable;
  logic [22:0] knee;
  logic [31:0] seed;
  logic        state_clear;
  logic        loader_enable;
  logic        loader_busy;
  logic        loader_in_flight;
  logic        loader_error;
  logic        done_level;
  logic        irq_level;

  // Candidate pipeline
  logic                      candidate_valid;
  logic                      flip_up;
  logic [NUM_BANKS*8-1:0]    member_index;
  logic [NUM_BANKS*12-1:0]   member_coefficient;
  logic [NUM_BANKS*22-1:0]   penalty_change;
  logic signed [16:0]        cost_change;
  logic                      cost_valid;
  logic signed [25:0]        energy_change;
  logic                      energy_valid;
  logic                      accept;
  logic                      commit;
  logic [8:0]                commit_variable;
  logic                      commit_value;

  // State access
  logic        state_write;
  logic [4:0]  state_word_index;
  logic [15:0] state_write_data;
  logic [3:0]  state_read_index;
  logic [31:0] state_read_data;

  // Constraint readout
  logic        readout_request;
  logic [2:0]  readout_bank;
  logic [7:0]  readout_index;
  logic        readout_valid;
  logic [31:0] readout_data;

  // Membership memories
  logic         loader_membership_write;
  logic [8:0]   loader_membership_address;
  logic [191:0] loader_membership_data;
  logic [2:0]   membership_enable;
  logic         membership_write;
  logic [8:0]   membership_address;
  logic [191:0] membership_write_data;
  logic [191:0] membership_read_data;
  logic         membership_clock_enable;
  logic         loader_membership_clock_request;
  logic         membership_clk;

  // Bank memories
  logic [NUM_BANKS-1:0]    host_bank_read;
  logic [NUM_BANKS-1:0]    host_bank_write;
  logic [7:0]              host_bank_index;
  logic [31:0]             host_bank_write_data;
  logic [NUM_BANKS*32-1:0] host_bank_read_data;
  logic [NUM_BANKS-1:0]    loader_bank_clock_request;
  logic [NUM_BANKS-1:0]    lane_clock_enable;
  logic [NUM_BANKS-1:0]    lane_clk;
  logic [NUM_BANKS-1:0]    bank_read_enable;
  logic [NUM_BANKS*8-1:0]  bank_read_address;
  logic [NUM_BANKS*32-1:0] bank_read_data;
  logic [NUM_BANKS-1:0]    bank_write_enable;
  logic [NUM_BANKS*8-1:0]  bank_write_address;
  logic [NUM_BANKS*32-1:0] bank_write_data;

  // Memory BIST
  logic                bist_start;
  logic                bist_busy;
  logic                bist_stop;
  logic                bist_done;
  logic [NUM_RAMS-1:0] bist_fail;
  logic                bist_enable;
  logic [NUM_RAMS-1:0] bist_clock_enable;
  logic [NUM_RAMS-1:0] bist_clk;
  logic [2:0]          bist_membership_select;
  logic                bist_membership_write;
  logic [8:0]          bist_membership_address;
  logic [63:0]         bist_membership_write_data;
  logic                bist_bank_read_enable;
  logic [7:0]          bist_bank_read_address;
  logic                bist_bank_write_enable;
  logic [7:0]          bist_bank_write_address;
  logic [31:0]         bist_bank_write_data;

  // Test clocks
  // In test mode the core clock drives every domain, so that one tester clock shifts all chains.
  octans_clock_mux u_load_clock_mux (
    .functional_clk (load_clk),
    .test_clk       (always_on_clk),
    .test_mode      (test_mode),
    .clk            (load_domain_clk)
  );

  octans_clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (always_on_clk),
    .test_mode      (test_mode),
    .clk            (spi_domain_clk)
  );

  // Root clock gates
  // The always-on gate is never closed. It puts the registers that must run at
  // idle one gate below the trunk, as every other core register is.
  // Every root gate takes its test enable from scan_en, so that shift passes
  // every clock and capture passes each gate's pulse only when its enable,
  // which shift loads into the clock control, is high. A fault on an enable
  // pin is then seen at scan out.
  octans_clock_gate u_always_on_clock_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (always_on_clk)
  );

  octans_clock_gate u_host_clock_gate (
    .clk         (core_clk),
    .enable      (host_enable),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  octans_clock_gate u_run_clock_gate (
    .clk         (core_clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  octans_clock_gate u_bist_unit_clock_gate (
    .clk         (core_clk),
    .enable      (bist_unit_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_unit_clk)
  );

  // BIST clocks of the memories, one root-level gate each
  // The layout puts these gates at the hub beside the other root-level gates,
  // so that the long branches to the memories' BIST clock pins stop at idle
  // and each memory's BIST clock is one gate below the trunk, as the BIST
  // comparator's registers are.
  for (genvar ram = 0; ram < NUM_RAMS; ram++) begin : g_bist_clock
    octans_clock_gate u_bist_clock_gate (
      .clk         (core_clk),
      .enable      (bist_clock_enable[ram]),
      .test_enable (scan_en),
      .gated_clk   (bist_clk[ram])
    );
  end

  // Root gate of the load domain
  // It passes the load clock to the word assembly and the FIFO write side
  // only while a word can arrive (octans_load_capture gives the enable). The
  // capture registers, load_ready, the status pins, their synchronizers and
  // the reset synchronizer stay on the free-running load clock.
  octans_clock_gate u_load_clock_gate (
    .clk         (load_domain_clk),
    .enable      (load_word_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (load_word_clk)
  );

  octans_clock_control u_clock_control (
    .clk          (always_on_clk),
    .rst_n        (core_rst_n),
    .request_seen (request_seen),
    .fifo_empty   (fifo_empty),
    .loader_busy  (loader_busy),
    .halted       (load_accepting),
    .readout_busy (readout_busy),
    .bist_busy    (bist_busy),
    .host_enable  (host_enable),
    .run_enable   (run_enable),
    .bist_enable  (bist_unit_enable)
  );

  octans_reset_control u_reset_control (
    .core_clk     (always_on_clk),
    .load_clk     (load_domain_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .soft_reset   (soft_reset),
    .load_stopped (load_stopped),
    .drained      (drained),
    .load_stop    (load_stop),
    .drain        (soft_reset_drain),
    .chip_rst_n   (chip_rst_n),
    .core_open    (core_open),
    .core_rst_n   (core_rst_n),
    .load_rst_n   (load_rst_n)
  );

  // Host side
  octans_spi_slave u_spi_slave (
    .spi_clk         (spi_domain_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .core_clk        (always_on_clk),
    .chip_rst_n      (chip_rst_n),
    .core_rst_n      (core_rst_n),
    .core_open       (core_open),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_read_valid  (reg_read_valid),
    .request_seen    (request_seen),
    .request_dropped (request_dropped)
  );

  octans_load_capture u_load_capture (
    .clk               (load_domain_clk),
    .word_clk          (load_word_clk),
    .rst_n             (load_rst_n),
    .load_data         (load_data),
    .load_valid        (load_valid),
    .load_last         (load_last),
    .stop              (load_stop),
    .stopping          (load_stopping),
    .stopped           (load_stopped),
    .word_clock_enable (load_word_clock_enable),
    .word_valid        (capture_valid),
    .word              (capture_word),
    .word_last         (capture_last)
  );

  octans_load_fifo u_load_fifo (
    .write_clk       (load_domain_clk),
    .write_gated_clk (load_word_clk),
    .write_rst_n     (load_rst_n),
    .scan_en         (scan_en),
    .write_valid     (capture_valid),
    .write_data      ({capture_last, capture_word}),
    .stopping        (load_stopping),
    .load_ready      (load_ready),
    .sync_clk        (always_on_clk),
    .read_clk        (host_clk),
    .read_rst_n      (core_rst_n),
    .load_accepting  (load_accepting),
    .read_valid      (fifo_valid),
    .read_data       (fifo_data),
    .read_pop        (fifo_pop),
    .read_empty      (fifo_empty)
  );

  octans_loader #(.NUM_BANKS(NUM_BANKS)) u_loader (
    .clk                      (host_clk),
    .rst_n                    (core_rst_n),
    .fifo_valid               (fifo_valid),
    .fifo_data                (fifo_data),
    .fifo_pop                 (fifo_pop),
    .enable                   (loader_enable),
    .busy                     (loader_busy),
    .in_flight                (loader_in_flight),
    .packet_error             (loader_error),
    .membership_write         (loader_membership_write),
    .membership_address       (loader_membership_address),
    .membership_data          (loader_membership_data),
    .membership_clock_request (loader_membership_clock_request),
    .state_write              (state_write),
    .state_word_index         (state_word_index),
    .state_write_data         (state_write_data),
    .bank_read                (host_bank_read),
    .bank_write               (host_bank_write),
    .bank_index               (host_bank_index),
    .bank_write_data          (host_bank_write_data),
    .bank_read_data           (host_bank_read_data),
    .bank_clock_request       (loader_bank_clock_request),
    .readout_request          (readout_request),
    .readout_bank             (readout_bank),
    .readout_index            (readout_index),
    .readout_valid            (readout_valid),
    .readout_data             (readout_data)
  );

  // Registers, schedule and run state
  octans_control #(.NUM_BANKS(NUM_BANKS)) u_control (
    .clk                             (host_clk),
    .rst_n                           (core_rst_n),
    .chip_rst_n                      (chip_rst_n),
    .reg_request                     (reg_request),
    .reg_write                       (reg_write),
    .reg_address                     (reg_address),
    .reg_write_data                  (reg_write_data),
    .reg_read_data                   (reg_read_data),
    .reg_read_valid                  (reg_read_valid),
    .request_dropped                 (request_dropped),
    .issue_enable                    (issue_enable),
    .last_in_sweep                   (last_in_sweep),
    .restart                         (restart),
    .temperature_mantissa            (temperature_mantissa),
    .temperature_exponent            (temperature_exponent),
    .problem_size                    (problem_size),
    .bank_enable                     (bank_enable),
    .knee                            (knee),
    .seed                            (seed),
    .state_clear                     (state_clear),
    .commit                          (commit),
    .commit_variable                 (commit_variable),
    .commit_value                    (commit_value),
    .state_read_index                (state_read_index),
    .state_read_data                 (state_read_data),
    .readout_request                 (readout_request),
    .readout_bank                    (readout_bank),
    .readout_index                   (readout_index),
    .readout_valid                   (readout_valid),
    .readout_data                    (readout_data),
    .readout_busy                    (readout_busy),
    .loader_enable                   (loader_enable),
    .loader_busy                     (loader_busy),
    .loader_error                    (loader_error),
    .fifo_empty                      (fifo_empty),
    .load_accepting                  (load_accepting),
    .loader_bank_clock_request       (loader_bank_clock_request),
    .loader_membership_clock_request (loader_membership_clock_request),
    .lane_clock_enable               (lane_clock_enable),
    .membership_clock_enable         (membership_clock_enable),
    .bist_start                      (bist_start),
    .bist_stop                       (bist_stop),
    .bist_busy                       (bist_busy),
    .bist_done                       (bist_done),
    .bist_fail                       (bist_fail),
    .soft_reset                      (soft_reset),
    .soft_reset_drain                (soft_reset_drain),
    .loader_in_flight                (loader_in_flight),
    .drained                         (drained),
    .done                            (done_level),
    .irq                             (irq_level)
  );

  octans_status_out u_status_out (
    .clk        (load_domain_clk),
    .rst_n      (load_rst_n),
    .done_level (done_level),
    .irq_level  (irq_level),
    .done       (done),
    .irq        (irq)
  );

  // Sequencer, state and membership memories
  octans_clock_gate u_membership_clock_gate (
    .clk         (core_clk),
    .enable      (membership_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (membership_clk)
  );

  octans_sequencer #(.NUM_BANKS(NUM_BANKS)) u_sequencer (
    .clk                        (run_clk),
    .rst_n                      (core_rst_n),
    .issue_enable               (issue_enable),
    .restart                    (restart),
    .problem_size               (problem_size),
    .bank_enable                (bank_enable),
    .last_in_sweep              (last_in_sweep),
    .loader_membership_write    (loader_membership_write),
    .loader_membership_address  (loader_membership_address),
    .loader_membership_data     (loader_membership_data),
    .membership_enable          (membership_enable),
    .membership_write           (membership_write),
    .membership_address         (membership_address),
    .membership_write_data      (membership_write_data),
    .membership_read_data       (membership_read_data),
    .candidate_valid            (candidate_valid),
    .flip_up                    (flip_up),
    .member_index               (member_index),
    .member_coefficient         (member_coefficient),
    .cost_change                (cost_change),
    .cost_valid                 (cost_valid),
    .accept                     (accept),
    .commit                     (commit),
    .commit_variable            (commit_variable),
    .commit_value               (commit_value),
    .state_clear                (state_clear),
    .state_write                (state_write),
    .state_word_index           (state_word_index),
    .state_write_data           (state_write_data),
    .state_read_index           (state_read_index),
    .state_read_data            (state_read_data)
  );

  for (genvar ram = 0; ram < 3; ram++) begin : g_membership
    octans_membership_ram u_membership_ram (
      .clk             (membership_clk),
      .enable          (membership_enable[ram]),
      .write           (membership_write),
      .address         (membership_address),
      .write_data      (membership_write_data[ram*64 +: 64]),
      .read_data       (membership_read_data[ram*64 +: 64]),
      .bist_clk        (bist_clk[ram]),
      .bist_enable     (bist_enable),
      .bist_select     (bist_membership_select[ram]),
      .bist_write      (bist_membership_write),
      .bist_address    (bist_membership_address),
      .bist_write_data (bist_membership_write_data)
    );
  end

  // Penalty lanes and constraint banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    octans_clock_gate u_lane_clock_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[bank])
    );

    octans_lane u_lane (
      .clk                (lane_clk[bank]),
      .rst_n              (core_rst_n),
      .knee               (knee),
      .candidate_valid    (candidate_valid),
      .flip_up            (flip_up),
      .member_index       (member_index[bank*8 +: 8]),
      .member_coefficient (member_coefficient[bank*12 +: 12]),
      .penalty_change     (penalty_change[bank*22 +: 22]),
      .accept             (accept),
      .ram_read_enable    (bank_read_enable[bank]),
      .ram_read_address   (bank_read_address[bank*8 +: 8]),
      .ram_read_data      (bank_read_data[bank*32 +: 32]),
      .ram_write_enable   (bank_write_enable[bank]),
      .ram_write_address  (bank_write_address[bank*8 +: 8]),
      .ram_write_data     (bank_write_data[bank*32 +: 32]),
      .host_read          (host_bank_read[bank]),
      .host_write         (host_bank_write[bank]),
      .host_index         (host_bank_index),
      .host_write_data    (host_bank_write_data),
      .host_read_data     (host_bank_read_data[bank*32 +: 32])
    );

    octans_bank_ram u_bank_ram (
      .clk                (lane_clk[bank]),
      .read_enable        (bank_read_enable[bank]),
      .read_address       (bank_read_address[bank*8 +: 8]),
      .read_data          (bank_read_data[bank*32 +: 32]),
      .write_enable       (bank_write_enable[bank]),
      .write_address      (bank_write_address[bank*8 +: 8]),
      .write_data         (bank_write_data[bank*32 +: 32]),
      .bist_clk           (bist_clk[3 + bank]),
      .bist_enable        (bist_enable),
      .bist_read_enable   (bist_bank_read_enable),
      .bist_read_address  (bist_bank_read_address),
      .bist_write_enable  (bist_bank_write_enable),
      .bist_write_address (bist_bank_write_address),
      .bist_write_data    (bist_bank_write_data)
    );
  end

  // Sum and decision
  octans_adder_tree #(.NUM_BANKS(NUM_BANKS)) u_adder_tree (
    .clk             (run_clk),
    .rst_n           (core_rst_n),
    .bank_enable     (bank_enable),
    .penalty_change  (penalty_change),
    .cost_change     (cost_change),
    .cost_valid      (cost_valid),
    .energy_change   (energy_change),
    .energy_valid    (energy_valid)
  );

  octans_accept u_accept (
    .clk                  (run_clk),
    .rst_n                (core_rst_n),
    .restart              (restart),
    .seed                 (seed),
    .issue                (issue_enable),
    .temperature_mantissa (temperature_mantissa),
    .temperature_exponent (temperature_exponent),
    .energy_change        (energy_change),
    .energy_valid         (energy_valid),
    .accept               (accept)
  );

  // Memory BIST
  octans_bist #(.NUM_BANKS(NUM_BANKS)) u_bist (
    .clk                        (bist_unit_clk),
    .rst_n                      (core_rst_n),
    .start                      (bist_start),
    .stop                       (bist_stop),
    .busy                       (bist_busy),
    .done                       (bist_done),
    .fail                       (bist_fail),
    .bist_enable                (bist_enable),
    .bist_clock_enable          (bist_clock_enable),
    .membership_select          (bist_membership_select),
    .membership_write           (bist_membership_write),
    .membership_address         (bist_membership_address),
    .membership_write_data      (bist_membership_write_data),
    .membership_read_data       (membership_read_data),
    .bank_read_enable           (bist_bank_read_enable),
    .bank_read_address          (bist_bank_read_address),
    .bank_write_enable          (bist_bank_write_enable),
    .bank_write_address         (bist_bank_write_address),
    .bank_write_data            (bist_bank_write_data),
    .bank_read_data             (bank_read_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule
