--- a/tb/octans_tb.sv
+++ b/tb/octans_tb.sv
@@ -71,6 +71,7 @@
   localparam int DRAIN_CYCLES = 9;
   localparam int ACCESS_CYCLES = 16;
   localparam int STATUS_LOAD_CYCLES = 3;
+  localparam real OUTPUT_VALID = 11.0;
 
   // Case file sizes
   localparam int LOAD_DEPTH = 16384;
@@ -736,6 +737,102 @@
     check(irq === 1'b0, {name, ": irq still high after CLEAR_IRQ"});
   endtask
 
+  // ------------------------------------------------------------------
+  // Interrupt pin
+
+  typedef struct {
+    realtime edge_time;
+    logic    level;
+  } irq_edge_t;
+
+  irq_edge_t irq_edges[$];
+  logic      irq_level = 1'b0;
+  realtime   irq_edge_time = 0.0;
+
+  // Log each change of irq, copying the time first as for load_ready
+  always @(irq) begin
+    if (irq !== irq_level) begin
+      irq_edge_time = $realtime;
+      irq_level = irq;
+      irq_edges.push_back('{irq_edge_time, irq});
+    end
+  end
+
+  // Latest time from a core access to the irq pin: the access, the load_clk registers and the output delay
+  function automatic real irq_bound();
+    return ACCESS_CYCLES * core_period + STATUS_LOAD_CYCLES * LOAD_PERIOD + OUTPUT_VALID;
+  endfunction
+
+  // Level of irq at a time, undoing the logged edges after it from the present level
+  function automatic logic irq_level_at(input realtime at);
+    logic level;
+    level = irq;
+    for (int i = irq_edges.size() - 1; i >= 0 && irq_edges[i].edge_time > at; i--) level = !irq_edges[i].level;
+    return level;
+  endfunction
+
+  function automatic int irq_edges_after(input realtime from);
+    int count;
+    count = 0;
+    foreach (irq_edges[i]) if (irq_edges[i].edge_time > from) count++;
+    return count;
+  endfunction
+
+  // Wait until the given time, then check that irq has reached the wanted level with one edge at
+  // most since the cause
+  task automatic check_irq_since(input string what, input realtime from, input realtime by, input logic wanted);
+    logic earlier;
+    int edges;
+    if ($realtime < by) #(by - $realtime);
+    earlier = irq_level_at(from);
+    edges = irq_edges_after(from);
+    check(irq === wanted && edges == (earlier === wanted ? 0 : 1),
+          $sformatf("%s: irq %b %0.1f ns after the cause, was %b, %0d edges since", what, irq, $realtime - from,
+                    earlier, edges));
+    if (edges > 0)
+      note($sformatf("%s: irq %s %0.1f ns after the cause", what, irq_edges[$].level ? "rose" : "fell",
+                     irq_edges[$].edge_time - from));
+  endtask
+
+  task automatic check_irq_after_write(input string what, input logic wanted);
+    check_irq_since(what, spi_write_time, spi_write_time + irq_bound(), wanted);
+  endtask
+
+  // Poll STATUS until PACKET_ERROR is set and the loader idle. The core set the bit after the
+  // request of the last read that saw it clear, and by the request of the first read that saw it set.
+  task automatic wait_packet_error(input string what, output realtime clear_read, output realtime set_read,
+                                   output logic [31:0] status);
+    clear_read = $realtime;
+    set_read = 0.0;
+    wait_load_sent();
+    for (int poll = 0; poll < 50; poll++) begin
+      read_status(status);
+      if (!status[PACKET_ERROR]) clear_read = spi_request_time;
+      else if (set_read == 0.0) set_read = spi_request_time;
+      if (status[PACKET_ERROR] && !status[LOADER_BUSY] && status[FIFO_EMPTY]) break;
+    end
+    check(set_read > 0.0, $sformatf("%s: no PACKET_ERROR, STATUS 0x%08x", what, status));
+    if (set_read == 0.0) set_read = $realtime;
+  endtask
+
+  // Send a rejected packet and check irq against IRQ_ENABLE bit 2
+  task automatic packet_error_irq(input string what, input logic [15:0] header, input int payload, input bit enabled,
+                                  input logic [31:0] other_status);
+    realtime clear_read;
+    realtime set_read;
+    logic [31:0] status;
+    logic wanted;
+    note($sformatf("%s: header 0x%04x, %0d payload words", what, header, payload));
+    load_word(header, payload == 0);
+    for (int word = 1; word <= payload; word++) load_word(16'h0BAD ^ 16'(word), word == payload);
+    wanted = enabled || other_status[IRQ];
+    wait_packet_error(what, clear_read, set_read, status);
+    check_irq_since(what, clear_read, set_read + irq_bound(), wanted);
+    read_status(status);
+    check_equal({what, " STATUS"}, status, other_status | (32'd1 << PACKET_ERROR) | (32'(wanted) << IRQ));
+    check_irq_since({what, ", at the next read"}, clear_read, $realtime, wanted);
+  endtask
+
   // Check throughput
   task automatic check_throughput(input string name, input bit figures);
     logic [31:0] candidates;
@@ -775,7 +872,7 @@
       case (address)
         REG_CONFIG: mask = 32'h00FF_03FF;
         REG_KNEE: mask = 32'h007F_FFFF;
-        REG_IRQ_ENABLE: mask = 32'h0000_0003;
+        REG_IRQ_ENABLE: mask = 32'h0000_0007;
         default: mask = 32'hFFFF_FFFF;
       endcase
       spi_read(address, value);
@@ -1038,6 +1135,7 @@
     bit finished;
     logic [31:0] value;
     realtime released_at;
+    realtime reset_from;
     int count;
 
     // Chip reset in mid-run
@@ -1172,6 +1270,93 @@
       wait_done(100000, finished);
       check_case_expects("halt");
     end
+
+    // Chip reset with every interrupt enabled and a packet error pending
+    spi_command(CMD_CLEAR_IRQ);
+    check_irq_after_write("CLEAR_IRQ before rst_n", 1'b0);
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    expect_register("IRQ_ENABLE written 7 before rst_n", REG_IRQ_ENABLE, 32'h7);
+    packet_error_irq("packet cut inside a record before rst_n", 16'h2000 | 16'd252, 1, 1'b1,
+                     STATUS_IDLE | (32'd1 << DONE));
+    note("rst_n with a packet error pending");
+    reset_from = $realtime;
+    chip_reset();
+    expect_register("IRQ_ENABLE after rst_n with 7 written", REG_IRQ_ENABLE, 32'h0);
+    expect_status("after rst_n with a packet error pending", STATUS_IDLE);
+    spi_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq_after_write("IRQ_ENABLE 4 after rst_n", 1'b0);
+    check_irq_since("rst_n with a packet error pending", reset_from, $realtime, 1'b0);
+  endtask
+
+  // Packet error interrupt, from the end of a run with its own interrupt enabled
+  task automatic test_packet_error_irq();
+    bit finished;
+    logic [31:0] done_idle;
+    logic [31:0] pending;
+    realtime run_from;
+    done_idle = STATUS_IDLE | (32'd1 << DONE);
+    pending = (32'd1 << PACKET_ERROR) | (32'd1 << IRQ);
+
+    // Clear the finished run
+    check(irq === 1'b1, "irq low after the collisions run");
+    spi_command(CMD_CLEAR_IRQ);
+    check_irq_after_write("CLEAR_IRQ after the run", 1'b0);
+    expect_status("after CLEAR_IRQ of the run", done_idle);
+
+    // Reject a packet with bit 2 clear
+    spi_write(REG_IRQ_ENABLE, 32'h3);
+    expect_register("IRQ_ENABLE written 3", REG_IRQ_ENABLE, 32'h3);
+    packet_error_irq("header with load_last, IRQ_ENABLE 3", 16'h2000 | 16'd252, 0, 1'b0, done_idle);
+
+    // Enable the pending error, mask it, then enable it alone
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    check_irq_after_write("IRQ_ENABLE 7 with a packet error pending", 1'b1);
+    expect_register("IRQ_ENABLE written 7", REG_IRQ_ENABLE, 32'h7);
+    expect_status("IRQ_ENABLE 7 with a packet error pending", done_idle | pending);
+    spi_write(REG_IRQ_ENABLE, 32'h3);
+    check_irq_after_write("IRQ_ENABLE 3 with a packet error pending", 1'b0);
+    expect_status("IRQ_ENABLE 3 with a packet error pending", done_idle | (32'd1 << PACKET_ERROR));
+    spi_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq_after_write("IRQ_ENABLE 4 with a packet error pending", 1'b1);
+    expect_register("IRQ_ENABLE written 4", REG_IRQ_ENABLE, 32'h4);
+
+    // Clear the error, which leaves the enables as written
+    spi_command(CMD_CLEAR_IRQ);
+    check_irq_after_write("CLEAR_IRQ of a packet error", 1'b0);
+    expect_status("after CLEAR_IRQ of a packet error", done_idle);
+    expect_register("IRQ_ENABLE after CLEAR_IRQ", REG_IRQ_ENABLE, 32'h4);
+
+    // Reject a packet with bit 2 set
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    packet_error_irq("packet of type 6, IRQ_ENABLE 7", 16'h6000, 1, 1'b1, done_idle);
+
+    // Halt a short run over the pending error
+    run_from = $realtime;
+    start_run();
+    spi_command(CMD_HALT);
+    wait_done(20000, finished);
+    check_irq_since("run halted over a pending packet error", run_from, $realtime, 1'b1);
+    expect_status("run finished with a packet error pending", done_idle | pending);
+
+    // Enable each source alone with both pending
+    spi_write(REG_IRQ_ENABLE, 32'h2);
+    check_irq_after_write("IRQ_ENABLE 2 with both sources pending", 1'b0);
+    expect_status("IRQ_ENABLE 2 with both sources pending", done_idle | (32'd1 << PACKET_ERROR));
+    spi_write(REG_IRQ_ENABLE, 32'h1);
+    check_irq_after_write("IRQ_ENABLE 1 with both sources pending", 1'b1);
+    spi_write(REG_IRQ_ENABLE, 32'h0);
+    check_irq_after_write("IRQ_ENABLE 0 with both sources pending", 1'b0);
+    spi_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq_after_write("IRQ_ENABLE 4 with both sources pending", 1'b1);
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    check_irq_after_write("IRQ_ENABLE 7 with both sources pending", 1'b1);
+    expect_status("IRQ_ENABLE 7 with both sources pending", done_idle | pending);
+
+    // Clear both
+    spi_command(CMD_CLEAR_IRQ);
+    check_irq_after_write("CLEAR_IRQ with both sources pending", 1'b0);
+    expect_status("after CLEAR_IRQ of both sources", done_idle);
+    expect_register("IRQ_ENABLE after CLEAR_IRQ of both sources", REG_IRQ_ENABLE, 32'h7);
   endtask
 
   task automatic test_load_port();
@@ -1181,8 +1366,10 @@
     logic [31:0] words[$];
     logic [31:0] status;
     longint stalls;
+    realtime test_start;
 
     // Seed words for the cut packet
+    test_start = $realtime;
     words = '{32'h0000_0101, 32'h0000_0202};
     load_constraint_packet(0, 250, words);
 
@@ -1217,6 +1404,7 @@
 
     read_status(status);
     check(status[PACKET_ERROR], $sformatf("no PACKET_ERROR after bad packets, STATUS 0x%08x", status));
+    check_irq_since("bad packets with IRQ_ENABLE at its reset value", test_start, $realtime, 1'b0);
     read_constraint(0, 250, value);
     check_equal("constraint 0/250 after a cut packet", value, 32'h7777_7777);
     read_constraint(0, 251, value);
@@ -1227,6 +1415,7 @@
     start_run();
     wait_done(100000, finished);
     check_case_expects("collisions");
+    test_packet_error_irq();
 
     // Start a run between two packets and resume the stream once START has acted, so that
     // load_ready falls in mid-packet with the overrun words in flight
@@ -1302,7 +1491,7 @@
       expect_register("CONFIG", REG_CONFIG, data & 32'h00FF_03FF);
       expect_register("KNEE", REG_KNEE, data & 32'h007F_FFFF);
       expect_register("SEED", REG_SEED, data);
-      expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, data & 32'h3);
+      expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, data & 32'h7);
       expect_register("STATE_POINTER", REG_STATE_POINTER, data & 32'hF);
       expect_register("CONSTRAINT_POINTER", REG_CONSTRAINT_POINTER, data & 32'h7FF);
       for (int j = 0; j < 16; j++)
@@ -1880,6 +2069,19 @@
     spi_cs_delay = 5.0;
     spi_command(CMD_CLEAR_IRQ);
     expect_status("at the end", STATUS_IDLE);
+
+    // Soft reset with every interrupt enabled and a packet error pending
+    spi_write(REG_IRQ_ENABLE, 32'h7);
+    expect_register("IRQ_ENABLE written 7 before SOFT_RESET", REG_IRQ_ENABLE, 32'h7);
+    packet_error_irq("header with load_last before SOFT_RESET", 16'h2000 | 16'd252, 0, 1'b1, STATUS_IDLE);
+    spi_command(CMD_SOFT_RESET);
+    edge40 = spi_write_time;
+    check_irq_since("SOFT_RESET with a packet error pending", edge40, edge40 + SOFT_RESET_END, 1'b0);
+    expect_register("IRQ_ENABLE after SOFT_RESET with 7 written", REG_IRQ_ENABLE, 32'h0);
+    expect_status("after SOFT_RESET with a packet error pending", STATUS_IDLE);
+    spi_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq_after_write("IRQ_ENABLE 4 after SOFT_RESET", 1'b0);
+    check_irq_since("SOFT_RESET with a packet error pending, at the end", edge40, $realtime, 1'b0);
   endtask
 
   // ------------------------------------------------------------------
