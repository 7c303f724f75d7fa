--- a/rtl/octans_control.sv
+++ b/rtl/octans_control.sv
@@ -99,7 +99,7 @@
   // Configuration
   logic [9:0]           size;
   logic [NUM_BANKS-1:0] banks;
-  logic [1:0]           interrupt_enable;
+  logic [2:0]           interrupt_enable;
   logic [3:0]           state_pointer;
   logic [10:0]          constraint_pointer;
 
@@ -212,7 +212,7 @@
     if (!rst_n) begin
       interrupt_enable <= '0;
     end else if (write_request && (reg_address == ADDRESS_IRQ_ENABLE)) begin
-      interrupt_enable <= reg_write_data[1:0];
+      interrupt_enable <= reg_write_data[2:0];
     end
   end
 
@@ -352,7 +352,7 @@
       run_source <= (run_source && !clear_irq) || done_set;
       bist_source <= (bist_source && !clear_irq) || (bist_done && !bist_done_seen);
       bist_done_seen <= bist_done;
-      irq <= |({bist_source, run_source} & interrupt_enable);
+      irq <= |({packet_error, bist_source, run_source} & interrupt_enable);
     end
   end
 
@@ -421,7 +421,7 @@
       ADDRESS_CONFIG:             register_value = {8'd0, 8'(banks), 6'd0, size};
       ADDRESS_KNEE:               register_value = {9'd0, knee};
       ADDRESS_SEED:               register_value = seed;
-      ADDRESS_IRQ_ENABLE:         register_value = {30'd0, interrupt_enable};
+      ADDRESS_IRQ_ENABLE:         register_value = {29'd0, interrupt_enable};
       ADDRESS_CANDIDATES:         register_value = candidates;
       ADDRESS_ACCEPTS:            register_value = accepts;
       ADDRESS_RUN_CYCLES:         register_value = run_cycles;
