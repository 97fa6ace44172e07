diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -59,16 +59,18 @@
   output logic [6:0]                 table_index,
   output logic [27:0]                table_write_data,
   input  logic                       table_grant,
+  output logic                       table_locked,         // a channel is in READOUT
   input  logic                       table_read_valid,
   input  logic [27:0]                table_read_data
 );
 
   localparam int CHANNEL_BITS = $clog2(CHANNELS);
 
-  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h02};
 
-  localparam logic [2:0] STATE_IDLE  = 3'd1;
-  localparam logic [2:0] STATE_ARMED = 3'd2;
+  localparam logic [2:0] STATE_IDLE    = 3'd1;
+  localparam logic [2:0] STATE_ARMED   = 3'd2;
+  localparam logic [2:0] STATE_READOUT = 3'd4;
 
   // channel register offsets, in words
   localparam logic [3:0] REG_CONTROL      = 4'd0;
@@ -287,6 +289,16 @@
   assign selected_idle    = selected_state == STATE_IDLE;
   assign selected_offsets = walk_offsets[48*channel +: 48];
 
+  // WALK_STEP and the walk table are locked while a frame is read out
+  logic any_readout;
+
+  always_comb begin
+    any_readout = 1'b0;
+    for (int n = 0; n < CHANNELS; n++) begin
+      if (channel_state[n] == STATE_READOUT) any_readout = 1'b1;
+    end
+  end
+
   logic        execute_error;
   logic [31:0] execute_data;
   logic        config_write;
@@ -366,6 +378,7 @@
   assign table_write      = write;
   assign table_index      = address[6:0];
   assign table_write_data = write_data[27:0];
+  assign table_locked     = any_readout;
 
   // handshake and response
   always_ff @(posedge clk_core_readout) begin
@@ -409,6 +422,11 @@
           end
         end
       endcase
+
+      // WALK_STEP and table writes are refused in the cycle that grants them
+      if (write && any_readout && ((executing && global_access && !status_access) || table_grant)) begin
+        response_error <= 1'b1;
+      end
     end
   end
 
@@ -452,7 +470,7 @@
   always_ff @(posedge clk_core_readout) begin
     if (core_reset) begin
       walk_step <= '0;
-    end else if (executing && global_access && !status_access && write) begin
+    end else if (executing && global_access && !status_access && write && !any_readout) begin
       walk_step <= write_data[7:0];
     end
   end
diff -ru a/rtl/quadrille_hist.sv b/rtl/quadrille_hist.sv
--- a/rtl/quadrille_hist.sv
+++ b/rtl/quadrille_hist.sv
@@ -268,6 +268,7 @@
   logic [CHANNELS*48-1:0]    walk_offsets;
   logic                      table_request;
   logic                      table_write;
+  logic                      table_locked;
   logic [6:0]                table_index;
   logic [27:0]               table_write_data;
   logic                      table_grant;
@@ -297,6 +298,7 @@
     .walk_offsets      (walk_offsets),
     .table_request     (table_request),
     .table_write       (table_write),
+    .table_locked      (table_locked),
     .table_index       (table_index),
     .table_write_data  (table_write_data),
     .table_grant       (table_grant),
@@ -386,6 +388,7 @@
     .table_index        (table_index),
     .table_write_data   (table_write_data),
     .table_grant        (table_grant),
+    .table_locked       (table_locked),
     .table_read_valid   (table_read_valid),
     .table_read_data    (table_read_data)
   );
diff -ru a/rtl/walk_stage.sv b/rtl/walk_stage.sv
--- a/rtl/walk_stage.sv
+++ b/rtl/walk_stage.sv
@@ -23,6 +23,7 @@
 
   input  logic                   table_request,
   input  logic                   table_write,
+  input  logic                   table_locked,
   input  logic [6:0]             table_index,
   input  logic [27:0]            table_write_data,
   output logic                   table_grant,
@@ -149,19 +150,23 @@
   logic [27:0] bank1_data;
   logic        table_read_pending;
   logic        table_read_bank;
+  logic        table_write_granted;
 
   assign entry_index = mean_tot3[9:3];
   assign fraction    = mean_tot3[2:0];
   assign lookup      = state == TIME && class_index == 2'd3;
   assign table_grant = table_request && !lookup;
 
+  // A write granted while the table is locked is refused and leaves it unchanged.
+  assign table_write_granted = table_grant && table_write && !table_locked;
+
   assign bank0_address = lookup ? entry_index[6:1] + 6'(entry_index[0]) : table_index[6:1];
   assign bank1_address = lookup ? entry_index[6:1] : table_index[6:1];
 
   walk_table_ram table_bank0 (
     .clk          (clk),
     .enable       (lookup || (table_request && !table_index[0])),
-    .write_enable (table_grant && table_write && !table_index[0]),
+    .write_enable (table_write_granted && !table_index[0]),
     .address      (bank0_address),
     .write_data   (table_write_data),
     .read_data    (bank0_data)
@@ -170,7 +175,7 @@
   walk_table_ram table_bank1 (
     .clk          (clk),
     .enable       (lookup || (table_request && table_index[0])),
-    .write_enable (table_grant && table_write && table_index[0]),
+    .write_enable (table_write_granted && table_index[0]),
     .address      (bank1_address),
     .write_data   (table_write_data),
     .read_data    (bank1_data)
