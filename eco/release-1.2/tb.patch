diff --git a/tb/quadrille_hist_tb.sv b/tb/quadrille_hist_tb.sv
index e9ebb39..983d6e6 100644
--- a/tb/quadrille_hist_tb.sv
+++ b/tb/quadrille_hist_tb.sv
@@ -12,7 +12,7 @@ module quadrille_hist_tb;
   localparam logic [11:0] WALK_STEP_ADDRESS = 12'h004;
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] TABLE_ADDRESS = 12'h800;
-  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h02};
 
   // CHANNEL REGISTERS
   localparam logic [11:0] CONTROL = 12'h00;
@@ -87,9 +87,19 @@ module quadrille_hist_tb;
     forever #(fe_period / 2.0) clk_fe = ~clk_fe;
   end
 
+  // A stretch lengthens the next low phase of hclk once, which moves the later hclk edges against
+  // clk_core and clk_fe.
+  real bus_stretch = 0.0;
+
   initial begin
     #1.283;
-    forever #(bus_period / 2.0) hclk = ~hclk;
+    forever begin
+      #(bus_period / 2.0) hclk = ~hclk;
+      if (!hclk && bus_stretch > 0.0) begin
+        #(bus_stretch);
+        bus_stretch = 0.0;
+      end
+    end
   end
 
   // scan_clk runs only in the test-mode part of a run
@@ -270,8 +280,12 @@ module quadrille_hist_tb;
     return case_memory[table_base + index][31:0];
   endfunction
 
+  // A run reads the case of its own test unless +case names another.
   task automatic load_case();
-    string path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
+    string name = test_name;
+    string path;
+    void'($value$plusargs("case=%s", name));
+    path = $sformatf("tests/cases/%s_%0d.hex", name, seed);
     for (int index = 0; index < CASE_WORDS; index++) case_memory[index] = '0;
     $readmemh(path, case_memory);
     if (case_memory[0] !== CASE_MAGIC) begin
@@ -1452,10 +1466,10 @@ module quadrille_hist_tb;
   // Starts a table access and asks for one cycle of m_axis_tready the given number of core cycles after
   // a point four core cycles before its address phase.
   task automatic access_with_pulse(input int offset, input logic [11:0] address, input logic write,
-                                   input logic [31:0] data, input string what);
+                                   input logic [31:0] data, input int response, input string what);
     bus_acquire();
     fork
-      bus_call(address, write, data, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, what, 1);
+      bus_call(address, write, data, 3'd2, TRANS_NONSEQ, response, 32'h0, 32'h0, what, 1);
       begin
         @(address_driven);
         #(bus_period - 4.0 * core_period);
@@ -1503,7 +1517,7 @@ module quadrille_hist_tb;
       #1000;
 
       // class 1 after the first pulse: no lookup, so the access must not wait for the walk stage
-      access_with_pulse(offset, read_address, 1'b0, 32'h0, {label, ": table read against class 1"});
+      access_with_pulse(offset, read_address, 1'b0, 32'h0, OKAY, {label, ": table read against class 1"});
       waits[0] = result_waits;
       check(result_data == table_entry(2 * index + 1),
             $sformatf("%s: WALK_TABLE[%0d] reads 0x%08h against class 1", label, 2 * index + 1, result_data));
@@ -1514,12 +1528,13 @@ module quadrille_hist_tb;
 
       // class 3 after the second pulse, with its lookup
       if (index % 2 == 1) begin
-        access_with_pulse(offset, read_address, 1'b0, 32'h0, {label, ": table read against the lookup"});
+        access_with_pulse(offset, read_address, 1'b0, 32'h0, OKAY, {label, ": table read against the lookup"});
         check(result_data == table_entry(2 * index + 1),
               $sformatf("%s: WALK_TABLE[%0d] reads 0x%08h against the lookup", label, 2 * index + 1, result_data));
       end else begin
-        // a write reaches the core one hclk period later than a read
-        access_with_pulse(offset + 4, write_address, 1'b1, written, {label, ": table write against the lookup"});
+        // A write reaches the core one hclk period later than a read. The channel is in READOUT, so the
+        // write is refused once the lookup has let it through.
+        access_with_pulse(offset + 4, write_address, 1'b1, written, ERROR, {label, ": table write against the lookup"});
       end
       waits[1] = result_waits;
       $display("%s: pulse %0d core cycles after the start, table %s waited %0d and %0d cycles", label,
@@ -1527,10 +1542,8 @@ module quadrille_hist_tb;
       #300;
       release_record();
       finish_frame(frame, frame_total_events(frame), frame_total_events(frame));
-      if (index % 2 == 0) begin
-        read_expect(write_address, written & 32'h0FFF_FFFF, {label, ": entry written against the lookup"});
-        write_register(write_address, table_entry(64 + index));
-      end
+      if (index % 2 == 0)
+        read_expect(write_address, table_entry(64 + index), {label, ": entry after the refused write against the lookup"});
     end
     check_table("after the lookups against table accesses");
   endtask
@@ -2198,6 +2211,283 @@ module quadrille_hist_tb;
     in_parallel(0, CHANNELS, DO_FINISH);
   endtask
 
+  // TEST: WALK_STEP AND WALK TABLE LOCKED IN READOUT
+  // The core refuses a write to WALK_STEP or the walk table in the cycle that grants it, which no port
+  // shows. A trial stops an empty frame and sends one access after the STOP's response, delayed by whole
+  // hclk cycles and by a stretch of one hclk low phase. Delays a quarter of a core cycle apart move the
+  // access through every core cycle around the channel's entry into READOUT or its exit. A STATE read
+  // that starts one hclk cycle later than a write crosses into the core on the same edge, so it reads the
+  // state of the cycle that decodes the write.
+  // With the specified 2 ns clk_fe an empty frame is already in READOUT when its STOP completes on the
+  // bus. The run therefore takes an 8 ns clk_fe, which puts the entry into READOUT about eight core
+  // cycles after the decode of the earliest write.
+  localparam int LOCK_PROBE = 0;
+  localparam int LOCK_STEP = 1;
+  localparam int LOCK_TABLE = 2;
+  localparam real LOCK_RESOLUTION_NS = 0.25;
+  localparam int LOCK_SEARCH_CYCLES = 128;     // longest delay searched, in hclk cycles
+
+  string lock_kinds [3] = '{"STATE read", "WALK_STEP write", "WALK_TABLE write"};
+
+  function automatic bit whole_multiple(real value, real unit);
+    real ratio = value / unit;
+    return ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6;
+  endfunction
+
+  function automatic string state_name(logic [2:0] state);
+    case (state)
+      CLEARING: return "CLEARING";
+      IDLE: return "IDLE";
+      ARMED: return "ARMED";
+      DRAINING: return "DRAINING";
+      READOUT: return "READOUT";
+      ABORTING: return "ABORTING";
+      default: return $sformatf("state %0d", state);
+    endcase
+  endfunction
+
+  function automatic int frame_stage(logic [2:0] state);
+    return state == DRAINING ? 0 : state == READOUT ? 1 : state == IDLE ? 2 : -1;
+  endfunction
+
+  // Returns the response, and the state that a STATE read finds or the register read back after a write.
+  // A write inverts the register, and afterwards it must hold the new value with OKAY and the old one with
+  // ERROR.
+  task automatic lock_trial(input int kind, input int channel, input real delay, input int index,
+                            output int response, output logic [31:0] data);
+    int whole = int'($floor(delay / bus_period + 1.0e-6));
+    real fraction = delay - real'(whole) * bus_period;
+    logic [11:0] address = kind == LOCK_STEP ? WALK_STEP_ADDRESS
+                         : kind == LOCK_TABLE ? TABLE_ADDRESS + 12'(4 * index) : channel_register(channel, STATE);
+    logic [31:0] mask = kind == LOCK_STEP ? 32'h0000_00FF : 32'h0FFF_FFFF;
+    logic [31:0] previous = '0;
+    logic [31:0] readback;
+    string what = $sformatf("%s %0.2f ns after the STOP of channel %0d", lock_kinds[kind], delay, channel);
+
+    if (kind != LOCK_PROBE) read_register(address, previous);
+    arm_channel(channel);
+
+    // the STOP starts at the same phase of every clock in every trial
+    bus_acquire();
+    @(posedge clk_fe);
+    @(posedge hclk);
+    #(HOLD_NS);
+    bus_call(channel_register(channel, CONTROL), 1'b1, 32'h2, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, what, 1);
+    #(HOLD_NS);
+    if (fraction > 0.0) bus_stretch = fraction;
+    repeat (whole + (kind == LOCK_PROBE ? 1 : 0)) @(posedge hclk);
+    #(HOLD_NS);
+    bus_call(address, kind != LOCK_PROBE, ~previous & mask, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
+    response = result_response;
+    data = result_data;
+
+    // a whole hclk period of stretch in all keeps the hclk edges where they were
+    if (fraction > 0.0) begin
+      bus_stretch = bus_period - fraction;
+      wait (bus_stretch == 0.0);
+    end
+    bus_release();
+
+    wait_status(channel, 5000.0, what);
+    write_register(STATUS_ADDRESS, 32'h1 << channel);
+    wait_state(channel, IDLE, 200.0, what);
+    expect_no_return(channel);
+    if (kind == LOCK_PROBE) begin
+      check(response == OKAY, $sformatf("%s got %s", what, response_name(response)));
+      return;
+    end
+    check(response == OKAY || response == ERROR, $sformatf("%s got no response", what));
+    read_register(address, readback);
+    check(response == OKAY ? readback == (~previous & mask) : readback == previous,
+          $sformatf("%s got %s, but 0x%03h reads 0x%08h (0x%08h before)", what, response_name(response), address,
+                    readback, previous));
+    data = readback;
+    if (readback != previous) write_register(address, previous);
+  endtask
+
+  // Finds the first whole hclk cycle of delay at which a STATE read finds the channel in final_state
+  // (READOUT for the entry, IDLE for the exit), and sweeps the three hclk cycles around it. Each kind of
+  // access must switch once from its first outcome to the final one. A WALK_STEP write must be refused
+  // exactly when the STATE read at its decode finds READOUT. A WALK_TABLE write is granted at least one
+  // core cycle after its decode, so it must switch at a shorter delay than that read.
+  task automatic lock_sweep(input logic [2:0] first_state, input logic [2:0] final_state, input string phase);
+    int low = 0;
+    int high = LOCK_SEARCH_CYCLES;
+    int slots = int'(3.0 * bus_period / LOCK_RESOLUTION_NS);
+    int switched [3] = '{-1, -1, -1};
+    int response;
+    int responses [3];
+    logic [31:0] data;
+    logic [2:0] state;
+    real start;
+    bit reached [3];
+    string outcome = final_state == READOUT ? "refused" : "written";
+
+    // whole hclk cycles, the stopped channel going from DRAINING through READOUT to IDLE
+    lock_trial(LOCK_PROBE, 0, 0.0, 0, response, data);
+    check(frame_stage(data[2:0]) < frame_stage(final_state),
+          $sformatf("locked, %s: STATE read at the earliest delay finds %s", phase, state_name(data[2:0])));
+    lock_trial(LOCK_PROBE, 0, real'(high) * bus_period, 0, response, data);
+    check(data[2:0] == IDLE, $sformatf("locked, %s: STATE read %0d hclk cycles after the STOP finds %s", phase, high,
+                                       state_name(data[2:0])));
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      lock_trial(LOCK_PROBE, 0, real'(middle) * bus_period, 0, response, data);
+      if (frame_stage(data[2:0]) >= frame_stage(final_state)) high = middle;
+      else low = middle;
+    end
+    start = real'(high > 2 ? high - 2 : 0) * bus_period;
+
+    for (int slot = 0; slot < slots; slot++) begin
+      real delay = start + real'(slot) * LOCK_RESOLUTION_NS;
+      int channel = slot % CHANNELS;
+      lock_trial(LOCK_PROBE, channel, delay, 0, responses[LOCK_PROBE], data);
+      state = data[2:0];
+      lock_trial(LOCK_STEP, channel, delay, 0, responses[LOCK_STEP], data);
+      lock_trial(LOCK_TABLE, channel, delay, slot, responses[LOCK_TABLE], data);
+      $display("locked, %s at %0.2f ns: STATE read %s, WALK_STEP write %s, WALK_TABLE[%0d] write %s", phase, delay,
+               state_name(state), response_name(responses[LOCK_STEP]), slot, response_name(responses[LOCK_TABLE]));
+
+      reached[LOCK_PROBE] = state == final_state;
+      for (int kind = LOCK_STEP; kind <= LOCK_TABLE; kind++)
+        reached[kind] = (responses[kind] == ERROR) == (final_state == READOUT);
+      check(state == first_state || state == final_state,
+            $sformatf("locked, %s at %0.2f ns: STATE read finds %s", phase, delay, state_name(state)));
+      check(reached[LOCK_STEP] == reached[LOCK_PROBE],
+            $sformatf("locked, %s at %0.2f ns: WALK_STEP write got %s, but the STATE read at its decode finds %s", phase,
+                      delay, response_name(responses[LOCK_STEP]), state_name(state)));
+      check(reached[LOCK_TABLE] || !reached[LOCK_PROBE],
+            $sformatf("locked, %s at %0.2f ns: WALK_TABLE write got %s, but the STATE read at its decode finds %s", phase,
+                      delay, response_name(responses[LOCK_TABLE]), state_name(state)));
+      for (int kind = 0; kind < 3; kind++) begin
+        if (reached[kind] && switched[kind] < 0) switched[kind] = slot;
+        check(reached[kind] || switched[kind] < 0,
+              $sformatf("locked, %s at %0.2f ns: %s outcome switched back", phase, delay, lock_kinds[kind]));
+      end
+    end
+
+    for (int kind = 0; kind < 3; kind++) begin
+      check(switched[kind] != 0, $sformatf("locked, %s: %s outcome at %0.2f ns, the start of the sweep, is already the final one",
+                                           phase, lock_kinds[kind], start));
+      check(switched[kind] >= 0, $sformatf("locked, %s: %s outcome never switched in the sweep", phase, lock_kinds[kind]));
+    end
+    check(switched[LOCK_TABLE] < switched[LOCK_PROBE],
+          $sformatf("locked, %s: WALK_TABLE write switched no earlier than the STATE read at its decode", phase));
+    $display("locked, %s: writes %s from %0.2f ns (WALK_TABLE) and %0.2f ns (WALK_STEP), STATE read at decode %s from %0.2f ns",
+             phase, outcome, start + real'(switched[LOCK_TABLE]) * LOCK_RESOLUTION_NS,
+             start + real'(switched[LOCK_STEP]) * LOCK_RESOLUTION_NS, state_name(final_state),
+             start + real'(switched[LOCK_PROBE]) * LOCK_RESOLUTION_NS);
+  endtask
+
+  // Two frames of the case read out one after the other, with accesses in the middle of their readout
+  // and after each channel has left READOUT. The frames' offset updates use the step of the case.
+  task automatic lock_frames();
+    int index = 0;
+    logic [31:0] entry;
+    logic [31:0] step = {24'h0, walk_step};
+    string label = frame_label(1);
+    while (index < 127 && !table_mask[index]) index++;
+    entry = table_entry(index);
+    for (int frame = 0; frame < 2; frame++) expect_phase(frame, "BUS ");
+    in_parallel(0, 2, DO_ARM_DRIVE);
+    stop_channel(0);
+    stop_channel(1);
+    wait_state(1, READOUT, 2000.0, label);
+
+    // in the middle of READOUT
+    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP read in READOUT");
+    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] read in READOUT", index));
+    write_expect(WALK_STEP_ADDRESS, ~step, ERROR, "WALK_STEP write in READOUT");
+    write_expect(TABLE_ADDRESS + 12'(4 * index), ~entry, ERROR, $sformatf("WALK_TABLE[%0d] write in READOUT", index));
+    read_expect(channel_register(1, STATE), 32'(READOUT), "channel 1 after the writes in READOUT");
+    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP after the refused write");
+    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] after the refused write", index));
+
+    // channel 0 has left READOUT, channel 1 has not
+    wait_state(0, IDLE, 2000.0, frame_label(0));
+    write_expect(WALK_STEP_ADDRESS, ~step, ERROR, "WALK_STEP write with channel 1 still in READOUT");
+    write_expect(TABLE_ADDRESS + 12'(4 * index), ~entry, ERROR,
+                 $sformatf("WALK_TABLE[%0d] write with channel 1 still in READOUT", index));
+    read_expect(channel_register(1, STATE), 32'(READOUT), "channel 1 after the writes behind channel 0");
+    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP after the refused write");
+    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] after the refused write", index));
+
+    // both have left READOUT
+    wait_state(1, IDLE, 2000.0, label);
+    write_expect(WALK_STEP_ADDRESS, step ^ 32'h5A, OKAY, "WALK_STEP write after the last channel left READOUT");
+    write_expect(TABLE_ADDRESS + 12'(4 * index), entry ^ 32'h0A5A_5A5A, OKAY,
+                 $sformatf("WALK_TABLE[%0d] write after the last channel left READOUT", index));
+    read_expect(WALK_STEP_ADDRESS, step ^ 32'h5A, "WALK_STEP written after READOUT");
+    read_expect(TABLE_ADDRESS + 12'(4 * index), entry ^ 32'h0A5A_5A5A, $sformatf("WALK_TABLE[%0d] written after READOUT", index));
+    write_register(WALK_STEP_ADDRESS, step);
+    write_register(TABLE_ADDRESS + 12'(4 * index), entry);
+
+    for (int frame = 0; frame < 2; frame++) finish_frame(frame, frame_total_events(frame), frame_total_events(frame));
+  endtask
+
+  // rst_core_n across a table write. A write that waits in the core is written on the first reset edge
+  // while the bus gets ERROR, and the table keeps the entry, so a retry writes it again.
+  task automatic lock_core_reset();
+    real length = 4.0 * (fe_period > bus_period ? fe_period : bus_period);
+    real span;
+    int outcomes [3] = '{default: 0};          // ERROR and unchanged, ERROR and written, OKAY and written
+    int iteration = 0;
+    int response;
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] data;
+
+    // handshake length of an undisturbed write
+    read_register(TABLE_ADDRESS + 12'h1FC, previous);
+    write_register(TABLE_ADDRESS + 12'h1FC, previous);
+    span = result_response_time - result_address_time;
+
+    for (real delay = -bus_period; delay <= span + bus_period; delay += 1.0) begin
+      int index = 96 + iteration % 32;
+      logic [11:0] address = TABLE_ADDRESS + 12'(4 * index);
+      string what = $sformatf("rst_core_n %0.1f ns into the write of WALK_TABLE[%0d]", delay, index);
+      iteration++;
+      read_register(address, previous);
+      written = ~previous & 32'h0FFF_FFFF;
+      bus_acquire();
+      fork
+        bus_call(address, 1'b1, written, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
+        begin
+          @(address_driven);
+          #(bus_period + delay);
+          pulse_reset(RESET_CORE, length);
+        end
+      join
+      response = result_response;
+      bus_release();
+      wait_all_idle(2000.0, what);
+      restore_walk_step();
+      read_register(address, data);
+      check(response == OKAY || response == ERROR, {what, ": no response"});
+      check(data == previous || data == written, $sformatf("%s: the entry reads 0x%08h", what, data));
+      check(response == ERROR || data == written, $sformatf("%s: OKAY, but the entry was not written", what));
+      outcomes[response == OKAY ? 2 : data == written ? 1 : 0]++;
+      write_expect(address, written, OKAY, {what, ": retry"});
+      read_expect(address, written, {what, ": entry after the retry"});
+      write_register(address, previous);
+    end
+    check(outcomes[1] > 0, "no table write met rst_core_n while it waited in the core");
+    $display("locked, rst_core_n across %0d table writes: %0d ERROR and unchanged, %0d ERROR and written, %0d OKAY",
+             iteration, outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  task automatic test_locked();
+    if (!whole_multiple(bus_period, core_period) || !whole_multiple(fe_period, core_period)) begin
+      fail("locked run: the hclk and clk_fe periods must be whole multiples of the clk_core period");
+      return;
+    end
+    lock_frames();
+    settle_records(2000.0, "frames of the locked run");
+    lock_sweep(DRAINING, READOUT, "entry");
+    lock_sweep(READOUT, IDLE, "exit");
+    lock_core_reset();
+  endtask
+
   // WATCHDOG
   real limit_us = 600.0;
 
@@ -2216,7 +2506,7 @@ module quadrille_hist_tb;
   initial begin
     wait (setup_done);
     if (!(test_name inside {"traffic", "hits", "forward", "review", "bus", "backpressure", "reset_alone",
-                            "reset_together", "reset_handshake", "workload", "gating"})) begin
+                            "reset_together", "reset_handshake", "workload", "gating", "locked"})) begin
       fail({"unknown test ", test_name});
       test_done = 1;
     end
@@ -2310,8 +2600,17 @@ module quadrille_hist_tb;
     end
   end
 
+  initial begin
+    wait (setup_done);
+    if (test_name == "locked") begin
+      test_locked();
+      test_done = 1;
+    end
+  end
+
   // MAIN
   initial begin : main
+    logic [31:0] identity;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     keep_going = $test$plusargs("keep_going");
@@ -2331,7 +2630,10 @@ module quadrille_hist_tb;
     rst_ahb_n = 1'b1;
     first_release_done = 1;
     wait_all_idle(2000.0, "after the first reset");
-    read_expect(ID_ADDRESS, ID_VALUE, $sformatf("ID: the testbench and its cases are built for CHANNELS = %0d", CHANNELS));
+    read_register(ID_ADDRESS, identity);
+    check(identity[31:8] == ID_VALUE[31:8],
+          $sformatf("ID reads 0x%08h: the testbench and its cases are built for CHANNELS = %0d", identity, CHANNELS));
+    check(identity[7:0] == ID_VALUE[7:0], $sformatf("ID reads revision 0x%02h, expected 0x%02h", identity[7:0], ID_VALUE[7:0]));
     write_table();
     restore_walk_step();
 
diff --git a/tb/run.sh b/tb/run.sh
index 9e373ce..13d5be4 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -38,6 +38,7 @@ done <<'RUNS'
 +test=workload
 +test=gating
 +test=backpressure +bus_period_ps=7000
++test=locked +case=bus +fe_period_ps=8000
 RUNS
 
 # FOUR-STATE CHECK
