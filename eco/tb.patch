--- a/tb/rfd_tb.sv
+++ b/tb/rfd_tb.sv
@@ -594,6 +594,62 @@
   end
 
   // ==========================================================================
+  // ERROR flag
+  // ==========================================================================
+
+  // The flag as the core holds it, predicted from the pins for the ring
+  // driver. The fetch unit's reset clears it at the third edge after the
+  // first edge that samples core_rst_n low, and an accepted SLVERR or DECERR
+  // sets it at the next edge.
+  bit [2:0]    reset_samples  = '0;
+  bit          error_landed   = 0;
+  int unsigned error_landings = 0;
+  int unsigned noise_cycles   = 0;
+  int unsigned edges_high     = 0;
+  realtime     core_released  = 0.0;
+  realtime     ring_last      = 0.0;
+  realtime     ring_period    = 0.0;
+
+  always @(posedge core_clk) begin
+    bit known;
+    bit flag;
+    known = ring.error_known;
+    flag  = ring.error_flag;
+    if (reset_samples[2]) begin
+      known = 1;
+      flag  = 0;
+    end else if (error_landed) begin
+      known = 1;
+      flag  = 1;
+    end
+    if (known != ring.error_known || flag != ring.error_flag)
+      ring.error_changed = $realtime;
+    ring.error_known = known;
+    ring.error_flag  = flag;
+
+    reset_samples = {reset_samples[1:0], !core_rst_n};
+    error_landed  = axi_rvalid && axi_rready && axi_rresp[1];
+    if (error_landed)
+      error_landings++;
+    if (!axi_rvalid && axi_rready && axi_rresp[1])
+      noise_cycles++;
+
+    // The block is out of reset at the third edge after the first edge that
+    // samples core_rst_n high
+    if (!core_rst_n)
+      edges_high = 0;
+    else if (edges_high < 1000)
+      edges_high++;
+    if (edges_high == 4)
+      core_released = $realtime;
+  end
+
+  always @(posedge ring_clk) begin
+    ring_period = $realtime - ring_last;
+    ring_last   = $realtime;
+  end
+
+  // ==========================================================================
   // Test tasks
   // ==========================================================================
 
@@ -1569,6 +1625,257 @@
   endtask
 
   // ==========================================================================
+  // Read error register
+  // ==========================================================================
+
+  localparam logic [7:0] ERROR = 8'h0E;
+
+  // Core resets under a read of ERROR, each after an error has set it. The
+  // reset lengths and the edges at which the core leaves reset go round
+  // these lists, and every fourth read is moved one or two ring edges
+  // earlier, so that byte 2 meets each ring edge of the clearing window.
+  localparam int unsigned RESET_SWEEP = 28;
+  localparam int unsigned RESET_LENGTHS [5] = '{1, 3, 6, 10, 16};
+
+  task automatic expect_error(input bit expected, input string when);
+    logic [31:0] value;
+    ring.read(ERROR, value);
+    if (value !== {31'd0, expected})
+      fail($sformatf("ERROR reads %08h %s, expected %0d", value, when, expected));
+  endtask
+
+  // A read takes the new flag in byte 2 from the fourth ring edge after the
+  // change on, and a read queued after these three edges comes later
+  task automatic settle_error();
+    repeat (3) @(posedge ring_clk);
+  endtask
+
+  // The next accepted address returns the given response, which must land
+  task automatic land_error(input logic [1:0] response);
+    int unsigned landings;
+    int unsigned waited;
+    landings = error_landings;
+    memory.forced_responses.push_back(response);
+    waited = 0;
+    while (error_landings == landings && waited < 20000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (error_landings == landings)
+      fail($sformatf("no return of response %0d landed", response));
+    settle_error();
+  endtask
+
+  task automatic steady_traffic();
+    while (traffic_on) begin
+      while (mc.queue.size() >= 4)
+        @(posedge core_clk);
+      if (traffic_on)
+        random_request(0, 10);
+    end
+  endtask
+
+  // Unused addresses read 0 and writes to ERROR change nothing
+  task automatic check_unused(input bit flag, input string when);
+    logic [7:0]  unused [11];
+    logic [31:0] value;
+    unused = '{8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h10, 8'h1E, 8'h2E, 8'h4E, 8'h8E, 8'hCE, 8'hFE};
+    foreach (unused[i]) begin
+      ring.write(unused[i], random.next());
+      ring.read(unused[i], value);
+      if (value !== 32'h0)
+        fail($sformatf("unused address %02h reads %08h %s", unused[i], value, when));
+    end
+    ring.write(ERROR, 32'hFFFF_FFFF);
+    expect_error(flag, $sformatf("after a write of ones %s", when));
+    ring.write(ERROR, 32'h0);
+    expect_error(flag, $sformatf("after a write of zeros %s", when));
+    ring.check_registers();
+    expect_status(2'b00, when);
+  endtask
+
+  // The reset is placed so that the core leaves it at the given core_clk
+  // edge of a ring cycle, three ring cycles ahead. The read's header waits
+  // in the ring driver and is taken at the first ring edge after that, plus
+  // the shift.
+  task automatic reset_under_read(input int unsigned low_cycles, input int unsigned position, input int shift,
+                                  output logic [31:0] value, output int unsigned outstanding);
+    localparam int unsigned AHEAD = 3;
+    realtime ring_time;
+    realtime core_time;
+    int      start;
+
+    @(posedge ring_clk);
+    ring_time = $realtime;
+    @(posedge core_clk);
+    core_time = $realtime;
+    start = int'($floor((ring_time + AHEAD * ring_period - core_time) / period_ns)) + int'(position)
+            - int'(low_cycles) - 4;
+    if (start < 1)
+      fail($sformatf("a core reset of %0d cycles cannot end at edge %0d three ring cycles ahead", low_cycles,
+                     position));
+
+    ring.hold = 1;
+    fork
+      ring.read(ERROR, value);
+      begin
+        repeat (start - 1)
+          @(posedge core_clk);
+        @(negedge core_clk);
+        reset_cycles = low_cycles;
+        outstanding  = ports.outstanding_count;
+      end
+      begin
+        repeat (AHEAD + shift)
+          @(negedge ring_clk);
+        ring.hold = 0;
+      end
+    join
+  endtask
+
+  task automatic reset_window_sweep();
+    logic [31:0] value;
+    int unsigned low_cycles;
+    int unsigned position;
+    int          shift;
+    int unsigned reads_before;
+    int unsigned reads_within;
+    int unsigned reads_after;
+    int unsigned first_cycle;
+    int unsigned unshifted;
+    int unsigned one_before;
+    int unsigned open_before;
+    int unsigned zero_before;
+    int unsigned outstanding;
+    string       window;
+
+    reads_before = 0;
+    reads_within = 0;
+    reads_after  = 0;
+    first_cycle  = 0;
+    unshifted    = 0;
+    ring.gap_percent = 0;
+    traffic_on = 1;
+    fork
+      steady_traffic();
+    join_none
+
+    for (int unsigned i = 0; i < RESET_SWEEP; i++) begin
+      land_error(random.chance(50) ? 2'b10 : 2'b11);
+      low_cycles = RESET_LENGTHS[i % 5];
+      position   = 1 + (3 * i) % 14;
+      shift      = (i % 4 == 3) ? -1 - int'((i / 4) % 2) : 0;
+      one_before  = ring.error_reads_one;
+      open_before = ring.error_reads_open;
+      zero_before = ring.error_reads_zero;
+      reset_under_read(low_cycles, position, shift, value, outstanding);
+
+      if (ring.error_reads_one != one_before) begin
+        reads_before++;
+        window = "before the window";
+      end else if (ring.error_reads_open != open_before) begin
+        reads_within++;
+        window = "inside the window";
+      end else if (ring.error_reads_zero != zero_before) begin
+        reads_after++;
+        window = "after the window";
+      end else
+        fail("read of ERROR under a core reset was not checked");
+      if (shift == 0) begin
+        unshifted++;
+        if (ring.error_header > core_released && ring.error_header - core_released < ring_period)
+          first_cycle++;
+      end
+      $display("core reset of %0d cycles with %0d reads outstanding, left at edge %0d of a ring cycle, header shifted by %0d: ERROR reads %0d, %s",
+               low_cycles, outstanding, position, shift, value[0], window);
+
+      ring.commit();
+      wait_status_idle();
+    end
+    traffic_on = 0;
+    drain(100000);
+    ring.gap_percent = 20;
+
+    $display("ERROR under a core reset: %0d reads before the window, %0d inside, %0d after, %0d of %0d unshifted headers taken at the first ring edge out of reset",
+             reads_before, reads_within, reads_after, first_cycle, unshifted);
+    if (reads_before == 0 || reads_within == 0 || reads_after == 0)
+      fail("the core reset sweep missed a part of the window");
+    if (first_cycle != unshifted)
+      fail("an unshifted read did not start at the first ring edge out of reset");
+  endtask
+
+  task automatic test_read_error();
+    logic [31:0] value;
+
+    commit_config(random_config(16));
+    expect_error(0, "after the first core reset");
+    check_unused(0, "with ERROR at 0");
+
+    // Clean traffic, with random responses while axi_rvalid is 0
+    start_watermarks(40);
+    memory.arready_percent = 85;
+    memory.latency_min     = 2;
+    memory.latency_max     = 40;
+    memory.rvalid_percent  = 80;
+    memory.idle_noise      = 1;
+    mc.ready_percent       = 85;
+    traffic_on = 1;
+    fork
+      run_traffic(request_total, 0, 10);
+    join_none
+    while (traffic_on) begin
+      wait_cycles(random.range(200, 600));
+      expect_error(0, "during clean traffic");
+    end
+    drain(100000);
+    $display("clean traffic: %0d read errors, %0d cycles with an error response while axi_rvalid was 0", read_errors,
+             noise_cycles);
+    if (noise_cycles == 0)
+      fail("no error response was driven while axi_rvalid was 0");
+    expect_error(0, "after clean traffic");
+
+    // SLVERR and DECERR, each after a core reset
+    traffic_on = 1;
+    fork
+      steady_traffic();
+    join_none
+    wait_outstanding(8, 20000);
+    core_reset(random.range(1, 8));
+    commit_config(random_config(16));
+    settle_error();
+    expect_error(0, "after a core reset");
+    land_error(2'b10);
+    expect_error(1, "after an SLVERR return");
+    wait_outstanding(8, 20000);
+    core_reset(random.range(1, 8));
+    commit_config(random_config(16));
+    settle_error();
+    expect_error(0, "after a core reset");
+    land_error(2'b11);
+    expect_error(1, "after a DECERR return");
+
+    // A commit of new values completes and leaves the flag alone
+    commit_config(random_config(16));
+    expect_status(2'b00, "after a commit with ERROR at 1");
+    expect_error(1, "after a commit");
+
+    // Ring reset in mid-traffic, read in the first cycle the node takes bytes
+    wait_cycles(300);
+    ring.pulse_reset(random.range(1, 4));
+    ring.read(ERROR, value);
+    if (value !== 32'h1)
+      fail($sformatf("ERROR reads %08h in the first cycle after a ring reset, expected 1", value));
+    ring.check_registers();
+    expect_status(2'b00, "after a ring reset");
+    check_unused(1, "with ERROR at 1");
+    commit_config(random_config(16));
+    traffic_on = 0;
+    drain(100000);
+
+    reset_window_sweep();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1615,6 +1922,7 @@
       "config":     test_config();
       "mixed":      test_mixed();
       "workload":   test_workload();
+      "read_error": test_read_error();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/tb/rfd_tb_axi_memory.sv
+++ b/tb/rfd_tb_axi_memory.sv
@@ -35,6 +35,7 @@
   int unsigned malformed_percent = 0;     // tiles with a format error or odd fields
   int unsigned rvalid_percent    = 100;   // gaps in the return stream
   int unsigned flat_percent      = 5;     // flat tiles at 0, 1023 or another value
+  bit          idle_noise        = 0;     // random axi_rresp while axi_rvalid is 0
 
   // ==========================================================================
   // Tile store
@@ -115,6 +116,9 @@
   read_t       reads [$];
   bit          presenting = 0;
 
+  // Responses for the next accepted addresses, ahead of error_percent
+  logic [1:0]  forced_responses [$];
+
   initial begin
     axi_arready = 0;
     axi_rvalid  = 0;
@@ -154,7 +158,9 @@
         else
           entry.due = cycle + longint'(random.range(latency_min, latency_max));
         entry.response = 2'b00;
-        if (random.chance(error_percent))
+        if (forced_responses.size() > 0)
+          entry.response = forced_responses.pop_front();
+        else if (random.chance(error_percent))
           entry.response = random.chance(50) ? 2'b10 : 2'b11;
         void'(tile_at(entry.address));
         reads.push_back(entry);
@@ -195,6 +201,8 @@
             axi_rdata <= tile_at(entry.address);
         end
       end
+      if (!presenting && idle_noise)
+        axi_rresp <= 2'(random.below(4));
       axi_rvalid  <= presenting;
       axi_arready <= random.chance(arready_percent);
     end
--- a/tb/rfd_tb_ring_driver.sv
+++ b/tb/rfd_tb_ring_driver.sv
@@ -19,6 +19,7 @@
   localparam logic [1:0] COMMIT   = 2'd2;
   localparam logic [1:0] RESPONSE = 2'd3;
 
+  localparam logic [7:0] ERROR  = 8'h0E;
   localparam logic [7:0] STATUS = 8'h0F;
 
   // ==========================================================================
@@ -49,6 +50,13 @@
   int unsigned edges_high  = 0;
   bit          armed       = 0;
   bit          skip_gap    = 0;
+  bit          hold        = 0;
+
+  // ERROR as the core holds it, written by the core-side scoreboard with the
+  // time of its last change
+  bit          error_known   = 0;
+  bit          error_flag    = 0;
+  realtime     error_changed = 0.0;
 
   initial begin
     ring_rst_n  = 0;
@@ -86,6 +94,46 @@
   endfunction
 
   // ==========================================================================
+  // ERROR across the clock crossing
+  // ==========================================================================
+
+  // Each ring_clk edge samples the core's flag, and a read returns it two
+  // edges later. A sample is open when the flag is unknown or changed at or
+  // after the previous ring edge, because the first stage may then take
+  // either value.
+  typedef struct packed {
+    bit value;
+    bit open;
+  } error_sample_t;
+
+  error_sample_t error_first  = '{value: 1'b0, open: 1'b1};
+  error_sample_t error_second = '{value: 1'b0, open: 1'b1};
+  realtime       ring_edge    = 0.0;
+
+  // Reads of ERROR by the value that the node had to return, and the edge
+  // that took the header of the last one
+  int unsigned   error_reads_one  = 0;
+  int unsigned   error_reads_zero = 0;
+  int unsigned   error_reads_open = 0;
+  realtime       error_header     = 0.0;
+
+  function automatic void count_error_read();
+    if (error_second.open)
+      error_reads_open++;
+    else if (error_second.value)
+      error_reads_one++;
+    else
+      error_reads_zero++;
+  endfunction
+
+  function automatic void sample_error();
+    error_second      = error_first;
+    error_first.value = error_flag;
+    error_first.open  = !error_known || error_changed >= ring_edge;
+    ring_edge         = $realtime;
+  endfunction
+
+  // ==========================================================================
   // Node checker
   // ==========================================================================
 
@@ -94,6 +142,7 @@
   // two low bits are free.
   logic [7:0]  packet [6];
   int unsigned position      = 0;
+  realtime     header_time   = 0.0;
   bit          expect_valid  = 0;
   logic [7:0]  expect_byte   = '0;
   logic [7:0]  expect_mask   = '0;
@@ -145,6 +194,10 @@
 
       if (position == 0 && operation != RESPONSE)
         outgoing = (hops == 0) ? 8'hC0 : {operation, hops - 6'd1};
+      if (position == 0)
+        header_time = $realtime;
+      if (position == 1 && operation == READ && hops == 0 && address == ERROR)
+        error_header = header_time;
       if (position >= 2 && operation == READ && hops == 0) begin
         value = registers[address[3:0]] & register_mask(address);
         if (address == STATUS) begin
@@ -152,6 +205,13 @@
           if (position == 2)
             mask = 8'hFC;
         end
+        if (address == ERROR) begin
+          value = {31'd0, error_second.value};
+          if (position == 2)
+            count_error_read();
+          if (position == 2 && error_second.open)
+            mask = 8'hFE;
+        end
         outgoing = value[8*(position-2) +: 8];
       end
       expect_byte = outgoing;
@@ -169,6 +229,8 @@
       end
       position = (position + 1) % 6;
     end
+
+    sample_error();
   end
 
   // ==========================================================================
@@ -188,7 +250,7 @@
 
   always @(posedge ring_clk) begin
     cycle_t next;
-    if (schedule.size() > 0) begin
+    if (schedule.size() > 0 && !hold) begin
       next = schedule.pop_front();
       reset_level  = next.reset_n;
       ring_rst_n  <= next.reset_n;
@@ -265,14 +327,15 @@
     write(8'h09, {24'(random.next()), cfg.delay});
   endtask
 
-  // Reads every register back and compares with the node's expected contents
+  // Reads every register back and compares with the node's expected contents.
+  // ERROR is left to the node checker, which knows when it may change.
   task automatic check_registers();
     logic [31:0] value;
     for (int address = 0; address < 16; address++) begin
       if (address == 15)
         continue;
       read(8'(address), value);
-      if (value !== (registers[address] & register_mask(8'(address))))
+      if (8'(address) != ERROR && value !== (registers[address] & register_mask(8'(address))))
         fail($sformatf("ring register %02h reads %08h, expected %08h", address, value,
                        registers[address] & register_mask(8'(address))));
     end
--- a/tests/xprop/rfd_xprop_tb.sv
+++ b/tests/xprop/rfd_xprop_tb.sv
@@ -194,9 +194,10 @@
     end
   end
 
-  int waited;
-  int commit_cycles;
-  int window_cycles;
+  int         waited;
+  int         commit_cycles;
+  int         window_cycles;
+  logic [7:0] error_byte;
 
   initial begin
     core_in_reset = 1;
@@ -278,6 +279,16 @@
       fail("no window within the limit");
     window_cycles = waited;
     $display("window after %0d cycles: tag %h last %b err %b", window_cycles, win_tag, win_last, win_err);
+
+    // ERROR register. Its two ring_clk stages have no reset and hold the
+    // core's flag only once the core reset has cleared it.
+    ring_byte(8'h40);
+    ring_byte(8'h0E);
+    ring_byte(8'h00);
+    error_byte = ring_out;
+    repeat (3) ring_byte(8'h00);
+    if (error_byte !== 8'h00)
+      fail($sformatf("ERROR reads %h after both resets", error_byte));
     core_cycles(IDLE_CYCLES);
 
     if (errors == 0)
