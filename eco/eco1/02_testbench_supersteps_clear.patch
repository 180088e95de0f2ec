--- a/tb/louver_tb.sv
+++ b/tb/louver_tb.sv
@@ -1153,7 +1153,6 @@
     reg_write(REG_OP, 32'd7);
     reg_write(REG_LD_COUNT, 32'd2049);
     reg_write(REG_LD_COUNT, 32'd4095);
-    reg_write(REG_SUPERSTEPS, 32'd77);
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     check_registers("after ignored writes");
@@ -1202,6 +1201,10 @@
     // Write to clear, then count again
     reg_write(REG_DROPPED, 32'hDEAD_BEEF);
     reg_check(REG_DROPPED, 32'h0, "DROPPED after clear");
+    reg_check(REG_SUPERSTEPS, 32'(exp_supersteps), "SUPERSTEPS before its clear");
+    reg_write(REG_SUPERSTEPS, 32'd77);
+    exp_supersteps = 0;
+    reg_check(REG_SUPERSTEPS, 32'h0, "SUPERSTEPS after clear");
     start_apply();
     for (int p = 0; p < PORTS; p++) begin
       send_update(p, 32'(limit + p), 32'd1);
@@ -1883,6 +1886,361 @@
     drain_check(0, ROWS_PER_BANK);
   endtask
 
+  // Clearing SUPERSTEPS
+  // Core clock edges in picoseconds, so that a fabric edge can be placed at a known phase of the
+  // core clock. The two clocks drift against each other by about 2 ps a fabric cycle at the stated
+  // periods, so every phase comes back within about 420 fabric cycles.
+  localparam int SWEEP_ISSUE = 16;
+  localparam int SWEEP_PHASES = 4;
+  localparam int SWEEP_SPAN = 3;
+  longint core_edge_ps;
+  longint core_period_ps;
+  bit sweep_active;
+  int sweep_pair;
+  int sweep_kept;
+  int sweep_before;
+
+  // The time goes through a real variable, because one simulator takes $realtime cast straight to
+  // an integer as whole nanoseconds.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  always @(posedge core_clk) begin
+    longint now;
+    now = now_ps();
+    core_period_ps = now - core_edge_ps;
+    core_edge_ps = now;
+  end
+
+  function automatic longint fabric_phase_ps();
+    return (now_ps() - core_edge_ps) % core_period_ps;
+  endfunction
+
+  // Falling fabric_clk edge within tolerance of a phase, in picoseconds after a core edge
+  task automatic wait_fabric_phase(input longint target, input longint tolerance, output longint phase);
+    for (int edge_count = 0; edge_count < 4000; edge_count++) begin
+      longint distance;
+      @(negedge fabric_clk);
+      phase = fabric_phase_ps();
+      distance = (phase - target + core_period_ps) % core_period_ps;
+      if (distance <= tolerance || core_period_ps - distance <= tolerance)
+        return;
+    end
+    fail($sformatf("no falling fabric_clk edge %0d ps after a core edge in 4000 cycles", target));
+    finish_bench();
+  endtask
+
+  // One superstep of markers around an access to SUPERSTEPS
+  // Ports 1 to 7 send their markers first, so on the idle block the release follows port 0's
+  // marker by a fixed number of core cycles. From a falling fabric_clk edge at the given phase,
+  // port 0's marker goes out on core edge lead + 1 and the access is issued SWEEP_ISSUE fabric
+  // cycles later. The same lead and phase give the same timing for a read and a write.
+  task automatic sweep_trial(input bit write, input int lead, input longint target, input longint tolerance,
+                             output longint phase, output bit [31:0] data);
+    ahb_req_t request;
+    bit err;
+    bit abort;
+    int id;
+    request.other = 1'b0;
+    request.trans = 2'b10;
+    request.write = write;
+    request.addr = 32'(REG_SUPERSTEPS);
+    request.wdata = $urandom;
+    request.size = 3'd2;
+    for (int p = 1; p < PORTS; p++)
+      send_marker(p);
+    wait_tiles_idle();
+    core_cycles(40);
+    wait_fabric_phase(target, tolerance, phase);
+    sweep_active = 1'b1;
+    fork
+      begin
+        repeat (lead) @(posedge core_clk);
+        #(core_period * 0.25);
+        send_marker(0);
+      end
+      begin
+        repeat (SWEEP_ISSUE) @(negedge fabric_clk);
+        ahb_issue(request, id);
+      end
+    join
+    ahb_wait(id, data, err, abort);
+    if (err)
+      fail($sformatf("%s of SUPERSTEPS at lead %0d answered ERROR on an idle block", write ? "write" : "read", lead));
+    wait_tiles_idle();
+    core_cycles(60);
+    sweep_active = 1'b0;
+  endtask
+
+  // A read and then a clearing write at the same lead and phase
+  // The read tells whether the release came before the core cycle that takes the access. The clear
+  // must then leave exactly the releases from that cycle on, so the two add up to the one release.
+  // The phases are kept within 2 ps of each other and far from the edges of core_clk, where a few
+  // picoseconds could move the access by a core cycle.
+  task automatic sweep_pair_at(input int lead, input longint target, inout int count);
+    longint phase;
+    longint write_phase;
+    bit [31:0] seen;
+    bit [31:0] after;
+    int released_before;
+    sweep_trial(1'b0, lead, target, 4, phase, seen);
+    released_before = int'(seen) - count;
+    if (released_before < 0 || released_before > 1)
+      fail($sformatf("SUPERSTEPS read %0d around one release from %0d", seen, count));
+    wait_supersteps(count + 1);
+    sweep_trial(1'b1, lead, phase, 2, write_phase, after);
+    reg_read(REG_SUPERSTEPS, after);
+    if (after > 1 || released_before + int'(after) != 1)
+      fail($sformatf("SUPERSTEPS reads %0d after a clear at lead %0d, %0d ps after a core edge, where a read at the same timing came after %0d of the one release, so %0d must be left",
+                     after, lead, phase, released_before, 1 - released_before));
+    if (after == 1)
+      sweep_kept++;
+    else
+      sweep_before++;
+    count = int'(after);
+    sweep_pair++;
+  endtask
+
+  task automatic run_supersteps_clear_release();
+    bit [31:0] seen;
+    longint phase;
+    int count;
+    int edge_lead;
+    configure(OP_INT_ADD, 64);
+    start_apply();
+    reg_read(REG_SUPERSTEPS, seen);
+    count = int'(seen);
+    if (count != exp_supersteps)
+      fail($sformatf("SUPERSTEPS reads %0d before the sweep, expected %0d", count, exp_supersteps));
+
+    if (real'(core_period_ps) < 1000.0 * core_period - 2.0 || real'(core_period_ps) > 1000.0 * core_period + 2.0)
+      fail($sformatf("core_clk period measured as %0d ps against %0.4f ns", core_period_ps, core_period));
+
+    // First lead whose release comes too late for a read
+    edge_lead = 0;
+    for (int lead = 1; lead <= 3 * SWEEP_ISSUE && edge_lead == 0; lead++) begin
+      sweep_trial(1'b0, lead, 0, core_period_ps, phase, seen);
+      if (int'(seen) == count)
+        edge_lead = lead;
+      else if (int'(seen) != count + 1)
+        fail($sformatf("SUPERSTEPS read %0d around one release from %0d", seen, count));
+      count++;
+      wait_supersteps(count);
+    end
+    if (edge_lead <= SWEEP_SPAN) begin
+      fail($sformatf("no lead puts the release after a read of SUPERSTEPS (edge at lead %0d)", edge_lead));
+      finish_bench();
+    end
+
+    // Pairs at leads across that edge and at phases across the core cycle
+    sweep_pair = 0;
+    sweep_kept = 0;
+    sweep_before = 0;
+    for (int k = 0; k < SWEEP_PHASES; k++)
+      for (int lead = edge_lead - SWEEP_SPAN; lead <= edge_lead + SWEEP_SPAN; lead++)
+        sweep_pair_at(lead, core_period_ps * (2 * k + 1) / (2 * SWEEP_PHASES), count);
+    $display("supersteps_clear_release: edge at lead %0d, %0d pairs, the clear left the release in %0d and cleared it in %0d",
+             edge_lead, sweep_pair, sweep_kept, sweep_before);
+    if (sweep_kept == 0 || sweep_before == 0)
+      fail("the sweep never put the release on both sides of the clear");
+    exp_supersteps = count;
+    apply_and_exit();
+    check_registers("after the clear sweep");
+  endtask
+
+  task automatic run_supersteps_clear_traffic();
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    bit [31:0] count_end;
+    int start_count;
+    bit busy;
+    load_random(0, 64);
+    configure(OP_INT_ADD, 16);
+    start_apply();
+    tile_stall_pct = 20;
+
+    // Three closed supersteps, then the updates of an open one stream while the clear is written
+    for (int step = 0; step < 3; step++) begin
+      for (int i = 0; i < 200; i++)
+        send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 64)), $urandom);
+      send_markers();
+    end
+    for (int i = 0; i < 4000; i++)
+      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 64)), $urandom);
+    wait_supersteps(exp_supersteps);
+    reg_write(REG_SUPERSTEPS, 32'hFFFF_FFFF);
+    busy = 1'b0;
+    for (int p = 0; p < PORTS; p++)
+      if (tile_queue[p].size() > 0)
+        busy = 1'b1;
+    if (!busy)
+      fail("the updates ended before the clear of SUPERSTEPS was answered");
+    exp_supersteps = 0;
+    reg_check(REG_SUPERSTEPS, 32'h0, "SUPERSTEPS after a clear in mid-traffic");
+
+    // Further supersteps count from zero
+    send_markers();
+    for (int i = 0; i < 300; i++)
+      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 64)), $urandom);
+    send_markers();
+    send_markers();
+    apply_and_exit();
+
+    // Clears while five supersteps are released, at several times
+    // Reads on either side bound the releases before the clear and after it.
+    for (int trial = 0; trial < 4; trial++) begin
+      start_apply();
+      start_count = exp_supersteps;
+      for (int step = 0; step < 5; step++) begin
+        for (int i = 0; i < 60; i++)
+          send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 64)), $urandom);
+        send_markers();
+      end
+      core_cycles(20 + 50 * trial);
+      reg_read(REG_SUPERSTEPS, count_before);
+      reg_write(REG_SUPERSTEPS, 32'(trial));
+      reg_read(REG_SUPERSTEPS, count_after);
+      wait_tiles_idle();
+      core_cycles(100);
+      reg_read(REG_SUPERSTEPS, count_end);
+      if (int'(count_before) < start_count || int'(count_before) > start_count + 5 || count_after > count_end
+          || int'(count_end) > 5 - (int'(count_before) - start_count))
+        fail($sformatf("SUPERSTEPS %0d before a clear during five releases from %0d, %0d just after, %0d at the end",
+                       count_before, start_count, count_after, count_end));
+      exp_supersteps = int'(count_end);
+      apply_and_exit();
+    end
+    tile_stall_pct = 0;
+    drain_check(0, 64);
+    check_registers("after clears in traffic");
+  endtask
+
+  // Register write retried until it is answered OKAY, from a transfer already issued
+  task automatic retry_write(input int id, input bit [7:0] addr, input bit [31:0] value, output int attempts);
+    bit [31:0] data;
+    bit err;
+    bit abort;
+    ahb_wait(id, data, err, abort);
+    attempts = 1;
+    while (err && attempts < 400) begin
+      ahb_access(1'b1, 32'(addr), value, 3'd2, data, err);
+      attempts++;
+    end
+    if (err)
+      fail($sformatf("register write %02h never answered OKAY after a reset", addr));
+  endtask
+
+  task automatic run_supersteps_clear_reset();
+    ahb_req_t request;
+    bit [31:0] data;
+    bit err;
+    bit abort;
+    bit applied;
+    int id;
+    int first_id;
+    int attempts;
+    int previous;
+    request.other = 1'b0;
+    request.trans = 2'b10;
+    request.addr = 32'(REG_SUPERSTEPS);
+    request.wdata = 32'h5A5A_5A5A;
+    request.size = 3'd2;
+
+    // Core reset, then a clear in the first fabric cycle after the release
+    configure(OP_INT_ADD, 64);
+    start_apply();
+    for (int step = 0; step < 3; step++)
+      send_markers();
+    wait_tiles_idle();
+    wait_supersteps(exp_supersteps);
+    core_reset_pulse(3);
+    reset_expectations();
+    release_core_with_write(REG_SUPERSTEPS, 32'h5A5A_5A5A, applied);
+    attempts = 1;
+    while (!applied && attempts < 400) begin
+      ahb_access(1'b1, 32'(REG_SUPERSTEPS), 32'h5A5A_5A5A, 3'd2, data, err);
+      applied = !err;
+      attempts++;
+    end
+    if (!applied)
+      fail("SUPERSTEPS write never answered OKAY after a core reset");
+    $display("supersteps_clear: first clear accepted at attempt %0d after the core reset", attempts);
+    reg_check(REG_SUPERSTEPS, 32'h0, "SUPERSTEPS after a clear in the first cycle after a core reset");
+    start_apply();
+    for (int step = 0; step < 2; step++)
+      send_markers();
+    apply_and_exit();
+    check_registers("after a clear following a core reset");
+
+    // Fabric reset with a superstep released around it, then a read in the first cycle
+    start_apply();
+    send_markers();
+    send_markers();
+    wait_tiles_idle();
+    wait_supersteps(exp_supersteps);
+    send_markers();
+    request.write = 1'b0;
+    fabric_reset_pulse(2, 2, 1'b1, request, first_id);
+    ahb_wait(first_id, data, err, abort);
+    attempts = 1;
+    while (err && attempts < 400) begin
+      ahb_access(1'b0, 32'(REG_SUPERSTEPS), 32'h0, 3'd2, data, err);
+      attempts++;
+    end
+    if (err || (int'(data) != exp_supersteps && int'(data) != exp_supersteps - 1))
+      fail($sformatf("SUPERSTEPS reads %0d first after a fabric reset, expected %0d or %0d", data,
+                     exp_supersteps - 1, exp_supersteps));
+    wait_supersteps(exp_supersteps);
+
+    // Fabric reset, then a clear in the first cycle
+    request.write = 1'b1;
+    fabric_reset_pulse(3, 1, 1'b1, request, first_id);
+    retry_write(first_id, REG_SUPERSTEPS, 32'h5A5A_5A5A, attempts);
+    $display("supersteps_clear: first clear accepted at attempt %0d after the fabric reset", attempts);
+    exp_supersteps = 0;
+    reg_check(REG_SUPERSTEPS, 32'h0, "SUPERSTEPS after a clear in the first cycle after a fabric reset");
+
+    // Clears cut by a fabric reset while a superstep is released, whole or not at all
+    for (int trial = 0; trial < 10; trial++) begin
+      send_markers();
+      send_markers();
+      wait_tiles_idle();
+      wait_supersteps(exp_supersteps);
+      previous = exp_supersteps;
+      request.write = 1'b1;
+      ahb_issue(request, id);
+      send_markers();
+      fabric_reset_pulse(trial, 1 + trial % 2, 1'b0, request, first_id);
+      ahb_wait(id, data, err, abort);
+      wait_tiles_idle();
+      core_cycles(60);
+      reg_read(REG_SUPERSTEPS, data);
+      if (!err && !abort && data > 1)
+        fail($sformatf("SUPERSTEPS reads %0d after a clear answered OKAY across a fabric reset", data));
+      else if (err && !abort && int'(data) != previous + 1)
+        fail($sformatf("SUPERSTEPS reads %0d after a clear answered ERROR, expected %0d", data, previous + 1));
+      else if (data > 1 && int'(data) != previous + 1)
+        fail($sformatf("SUPERSTEPS reads %0d after a clear cut by a fabric reset, expected 0, 1 or %0d", data,
+                       previous + 1));
+      exp_supersteps = int'(data);
+    end
+
+    // The count goes on
+    send_markers();
+    send_markers();
+    apply_and_exit();
+    check_registers("after clears across resets");
+  endtask
+
+  task automatic run_supersteps_clear();
+    run_supersteps_clear_traffic();
+    run_supersteps_clear_release();
+    run_supersteps_clear_reset();
+  endtask
+
   // Main sequence
   initial begin
     bit [31:0] id_value;
@@ -1947,6 +2305,12 @@
     release_time = 0.0;
     last_core_edge = 0.0;
     releases_checked = 0;
+    core_edge_ps = 0;
+    core_period_ps = 1;
+    sweep_active = 1'b0;
+    sweep_pair = 0;
+    sweep_kept = 0;
+    sweep_before = 0;
     core_rst_n = 1'b0;
     fabric_rst_n = 1'b0;
     reset_expectations();
@@ -1994,6 +2358,8 @@
       "workload": run_workload();
       "latency": run_latency();
       "single_bank": run_single_bank();
+      "supersteps_clear": run_supersteps_clear();
+      "supersteps_clear_release": run_supersteps_clear_release();
       default: fail({"unknown test ", test_name});
     endcase
     for (int p = 0; p < PORTS; p++)
