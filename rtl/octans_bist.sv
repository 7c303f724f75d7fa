// Memory BIST
module octans_bist
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    stop,
  output logic                    busy,
  output logic                    done,
  output logic [NUM_BANKS+2:0]    fail,
  output logic                    bist_enable,
  output logic [NUM_BANKS+2:0]    bist_clock_enable,
  output logic [2:0]              membership_select,
  output logic                    membership_write,
  output logic [8:0]              membership_address,
  output logic [63:0]             membership_write_data,
  input  logic [191:0]            membership_read_data,
  output logic                    bank_read_enable,
  output logic [7:0]              bank_read_address,
  output logic                    bank_write_enable,
  output logic [7:0]              bank_write_address,
  output logic [31:0]             bank_write_data,
  input  logic [NUM_BANKS*32-1:0] bank_read_data
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  // Phases around the accesses
  // BIST_EN rises at the start of ENTER and falls at the end of LEAVE, so the
  // memories see no access in the cycle before or after it changes. A stop for
  // the soft reset leaves through LEAVE after the access in progress, and
  // done stays clear.
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ACCESS,
    LEAVE,
    SETTLE
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [8:0] address;
  logic       writing;
  logic       accessing;
  logic       descending;
  logic       single_operation;
  logic       address_last;
  logic       bank_in_range;
  logic       pattern;

  // Read checks, one cycle and two cycles after the read
  logic        check_membership;
  logic        check_membership_late;
  logic        check_bank;
  logic        expected;
  logic [15:0] group_fail [3];

  // Walk the elements
  // Element 0 only writes and element 5 only reads. The others read and then write each address.
  assign accessing = (phase == ACCESS);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single_operation = (element == FIRST_ELEMENT) || (element == LAST_ELEMENT);
  assign address_last = descending ? (address == 9'd0) : (address == TOP_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= FIRST_ELEMENT;
      address <= '0;
      writing <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            element <= FIRST_ELEMENT;
            address <= '0;
            writing <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            bist_enable <= 1'b1;
          end
        end
        ENTER: begin
          phase <= stop ? LEAVE : ACCESS;
        end
        ACCESS: begin
          if (stop) begin
            phase <= LEAVE;
          end else if (!single_operation && !writing) begin
            writing <= 1'b1;
          end else if (!address_last) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
            writing <= (element == FIRST_ELEMENT);
          end else if (element == LAST_ELEMENT) begin
            phase <= LEAVE;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? TOP_ADDRESS : 9'd0;
            writing <= 1'b0;
          end
        end
        LEAVE: begin
          phase <= SETTLE;
          bist_enable <= 1'b0;
        end
        default: begin
          phase <= IDLE;
          busy <= 1'b0;
          done <= !stop;
        end
      endcase
    end
  end

  // Drive the memory BIST ports
  // Elements 1 and 3 write ones and the others zeros, and each read expects
  // what the element before it wrote. The banks have 256 words, so they sit
  // out the upper half of the address range.
  assign pattern = element[0];
  assign bank_in_range = !address[8];

  assign membership_select = {3{accessing}};
  assign membership_write = accessing && writing;
  assign membership_address = address;
  assign membership_write_data = {64{pattern}};

  assign bank_read_enable = accessing && !writing && bank_in_range;
  assign bank_read_address = address[7:0];
  assign bank_write_enable = accessing && writing && bank_in_range;
  assign bank_write_address = address[7:0];
  assign bank_write_data = {32{pattern}};

  assign bist_clock_enable[2:0] = {3{accessing}};
  assign bist_clock_enable[NUM_BANKS+2:3] = {NUM_BANKS{accessing && bank_in_range}};

  // Note the reads to check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_membership <= 1'b0;
      check_membership_late <= 1'b0;
      check_bank <= 1'b0;
      expected <= 1'b0;
    end else begin
      check_membership <= accessing && !writing;
      check_membership_late <= check_membership;
      check_bank <= accessing && !writing && bank_in_range;
      if (accessing && !writing) begin
        expected <= !pattern;
      end
    end
  end

  // Compare the membership words in groups of four bits
  // The membership memories' clock-to-output leaves room for one gate level,
  // so each group's result is registered before the groups are combined.
  for (genvar memory = 0; memory < 3; memory++) begin : g_membership
    for (genvar group = 0; group < 16; group++) begin : g_group
      logic [3:0] bits;

      assign bits = membership_read_data[memory*64 + group*4 +: 4];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_fail[memory][group] <= 1'b0;
        end else if (check_membership) begin
          group_fail[memory][group] <= expected ? !(&bits) : (|bits);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[memory] <= 1'b0;
      end else if (start && (phase == IDLE)) begin
        fail[memory] <= 1'b0;
      end else if (check_membership_late && (|group_fail[memory])) begin
        fail[memory] <= 1'b1;
      end
    end
  end

  // Compare the bank words
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [31:0] word;

    assign word = bank_read_data[bank*32 +: 32];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[3 + bank] <= 1'b0;
      end else if (start && (phase == IDLE)) begin
        fail[3 + bank] <= 1'b0;
      end else if (check_bank && (expected ? !(&word) : (|word))) begin
        fail[3 + bank] <= 1'b1;
      end
    end
  end

  // Check the start rule
  // Control starts the BIST only while it is idle.
  always @(posedge clk) begin
    assert ((start && busy) !== 1'b1)
      else $error("BIST start while it runs");
  end

endmodule
