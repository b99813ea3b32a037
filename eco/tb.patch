--- a/tb/aloe_dms_model.sv
+++ b/tb/aloe_dms_model.sv
@@ -62,6 +62,7 @@
   localparam bit [7:0] ADDR_FRAMES = 8'h04;
   localparam bit [7:0] ADDR_MISSES = 8'h05;
   localparam bit [7:0] ADDR_DROPS = 8'h06;
+  localparam bit [7:0] ADDR_STATUS = 8'h07;
 
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0007;
   localparam bit [31:0] GEOMETRY_RESET = {4'd0, 12'd1080, 4'd0, 12'd1920};
--- a/tb/aloe_dms_tb.sv
+++ b/tb/aloe_dms_tb.sv
@@ -1211,7 +1211,9 @@
       endcase
       if (address >= ADDR_CONTROL && address <= ADDR_THRESHOLD && pix_rst_n)
         settings_sent(register_settings());
+      if (address >= ADDR_CONTROL && address <= ADDR_THRESHOLD) status_written();
     end
+    if (done && !write && address == ADDR_STATUS) status_read(read_data);
     if (done) @(negedge reg_clk);
     repeat (hold_after) @(negedge reg_clk);
     reg_req = 1'b0;
@@ -1229,7 +1231,7 @@
 
   function automatic bit [31:0] expected_register(bit [7:0] address);
     case (address)
-      ADDR_ID: return {16'ha10d, 8'(directions), 8'd1};
+      ADDR_ID: return {16'ha10d, 8'(directions), 8'd2};
       ADDR_CONTROL: return reg_control;
       ADDR_GEOMETRY: return reg_geometry;
       ADDR_THRESHOLD: return reg_threshold;
@@ -1246,7 +1248,7 @@
   task automatic reg_check(bit [7:0] address);
     bit [31:0] data;
     reg_read_value(address, data);
-    if (address >= ADDR_FRAMES && address <= ADDR_DROPS) return;
+    if (address >= ADDR_FRAMES && address <= ADDR_STATUS) return;
     if (data !== expected_register(address))
       fail($sformatf("register 0x%02h read %h, expected %h", address, data, expected_register(address)));
   endtask
@@ -1686,7 +1688,7 @@
     settings_sent(register_settings(), RESET_WINDOW_NS);
     reg_wait(4);
     reg_read_value(ADDR_ID, id);
-    if (id[31:16] !== 16'ha10d || id[7:0] !== 8'd1)
+    if (id[31:16] !== 16'ha10d || id[7:0] !== 8'd2)
       fail($sformatf("ID read %h", id));
     directions = int'(id[15:8]);
     if (directions < 1 || directions > 16) stop_with($sformatf("ID gives %0d directions", directions));
@@ -1705,7 +1707,7 @@
     for (int address = 0; address < 7; address++)
       reg_check(8'(address));
     for (int i = 0; i < 6; i++)
-      reg_check(8'(7 + $urandom_range(248)));
+      reg_check(8'(8 + $urandom_range(247)));
     reg_check(8'hff);
     reg_write_value(ADDR_CONTROL, 32'hffff_ffff);
     reg_check(ADDR_CONTROL);
@@ -2539,6 +2541,309 @@
     check_counters();
   endtask
 
+  // STATUS against the times of its causes, settings writes and both resets
+  localparam realtime NOT_YET = 1.0e18;
+
+  // reg_clk cycles after which STATUS must read 0, from the interface's 16 cycles after a write and 1 us after
+  // a pixel reset, each with the acknowledge's way back
+  localparam int STATUS_WRITE_CLEAR = 24;
+  localparam int STATUS_REGISTER_CLEAR = 40;
+  localparam int STATUS_PIXEL_CLEAR = 60;
+
+  realtime reg_edge = 0.0;
+  realtime status_write = -1.0;
+  realtime status_set_until = -1.0;
+  realtime status_clear_from = 0.0;
+  realtime status_cause = 0.0;
+  realtime status_zero = -1.0;
+  realtime pixel_reset_fall = 0.0;
+  realtime pixel_reset_rise = NOT_YET;
+  realtime register_reset_rise = 0.0;
+  bit status_lost = 0;
+  int status_pix_edges = 4;
+  int status_reads[3];
+
+  always @(posedge reg_clk) reg_edge = $realtime;
+
+  // The transfer starts on the reg_clk edge after the write's reg_ack. The pixel domain loads the word on
+  // its fourth pix_clk edge after that, and the register domain clears STATUS on its third edge after
+  // the load. At 151.2 MHz that can be the fourth edge after the write's reg_ack, so the first read that
+  // the port allows may already return 0.
+  always @(posedge pix_clk)
+    if (status_pix_edges < 4 && $realtime > status_write + reg_period) begin
+      status_pix_edges++;
+      if (status_pix_edges == 4 && status_set_until < $realtime + 3 * reg_period)
+        status_set_until = $realtime + 3 * reg_period;
+    end
+
+  // In test_mode a transfer can be lost at the release, which leaves STATUS at 1 until the next pixel
+  // reset.
+  always @(negedge pix_rst_n) begin
+    pixel_reset_fall = $realtime;
+    pixel_reset_rise = NOT_YET;
+    status_cause = $realtime + reg_period;
+    status_lost = test_mode;
+  end
+
+  always @(posedge pix_rst_n) begin
+    pixel_reset_rise = $realtime;
+    if (status_clear_from < $realtime + STATUS_PIXEL_CLEAR * reg_period)
+      status_clear_from = $realtime + STATUS_PIXEL_CLEAR * reg_period;
+  end
+
+  always @(negedge reg_rst_n) status_cause = $realtime;
+
+  // the logic leaves reset two cycles after the pin, and its synchronizers refill for three more
+  always @(posedge reg_rst_n) begin
+    register_reset_rise = $realtime;
+    if (status_set_until < $realtime + 6 * reg_period) status_set_until = $realtime + 6 * reg_period;
+    if (status_clear_from < $realtime + STATUS_REGISTER_CLEAR * reg_period)
+      status_clear_from = $realtime + STATUS_REGISTER_CLEAR * reg_period;
+  end
+
+  function automatic void status_written();
+    status_write = reg_edge;
+    status_cause = reg_edge;
+    status_pix_edges = 0;
+    if (status_clear_from < reg_edge + STATUS_WRITE_CLEAR * reg_period)
+      status_clear_from = reg_edge + STATUS_WRITE_CLEAR * reg_period;
+  endfunction
+
+  // every settings word written so far is held by the pixel domain
+  function automatic void settings_all_taken();
+    foreach (settings_events[i])
+      if (settings_events[i].when + settings_events[i].window > $realtime)
+        settings_events[i].window = $realtime - settings_events[i].when;
+  endfunction
+
+  // A read acknowledged on the first reg_clk edge after the pixel reset's fall may still return 0. The
+  // register side sees the release two cycles late, and the transfer then takes at least three more.
+  function automatic void status_read(bit [31:0] data);
+    realtime at;
+    bit set;
+    bit clear;
+    string causes;
+    at = reg_edge;
+    set = at < status_set_until ||
+          (at > pixel_reset_fall + reg_period && at < pixel_reset_rise + 5 * reg_period);
+    clear = at >= status_clear_from && pix_rst_n && reg_rst_n && !status_lost;
+    causes = $sformatf("last settings write %0.1f ns, pixel reset %0.1f ns, register reset released %0.1f ns",
+                       status_write, pixel_reset_fall, register_reset_rise);
+    status_reads[set ? 1 : clear ? 0 : 2]++;
+    if (data[31:1] != 0) fail($sformatf("STATUS read %h, bits 31:1 set", data));
+    if (set && data[0] !== 1'b1) fail($sformatf("STATUS read 0 on the edge at %0.1f ns, expected 1 (%s)", at, causes));
+    if (clear && data[0] !== 1'b0) fail($sformatf("STATUS read 1 on the edge at %0.1f ns, expected 0 (%s)", at, causes));
+    if (data[0] && status_zero >= 0.0 && status_cause < status_zero)
+      fail($sformatf("STATUS read 1 on the edge at %0.1f ns after 0 at %0.1f ns with no settings write or reset",
+                     at, status_zero));
+    if (!data[0]) begin
+      status_zero = at;
+      if (pix_rst_n && reg_rst_n) settings_all_taken();
+    end
+  endfunction
+
+  function automatic void status_summary();
+    $display("STATUS reads: %0d held to 1, %0d held to 0, %0d free", status_reads[1], status_reads[0],
+             status_reads[2]);
+  endfunction
+
+  // STATUS tests
+  task automatic status_access(bit write, bit [7:0] address, bit [31:0] value, output bit [31:0] data);
+    bit done;
+    reg_access(write, address, value, data, done);
+    if (!done) fail($sformatf("access to 0x%02h ended by a reset", address));
+  endtask
+
+  // reads until STATUS is 0
+  task automatic status_poll();
+    bit [31:0] data;
+    for (int polls = 0; polls < 40; polls++) begin
+      status_access(0, ADDR_STATUS, 0, data);
+      if (data[0] == 1'b0) return;
+    end
+    fail("STATUS still 1 after 40 reads");
+  endtask
+
+  // raw_sof right after STATUS reads 0, and inside the window in which the bench would otherwise allow
+  // the earlier settings too
+  task automatic status_frame(realtime since, realtime window);
+    traffic_t t;
+    status_poll();
+    t = plain_traffic(reg_geometry[11:0], reg_geometry[27:16]);
+    t.start_gap = 0;
+    t.map = 0;
+    t.vectors = 0;
+    send_frame(t);
+    if ($realtime - since >= window)
+      fail($sformatf("bench: raw_sof taken %0.1f ns after the settings changed", $realtime - since));
+  endtask
+
+  function automatic bit [31:0] small_geometry();
+    return {16'd8 + 16'($urandom_range(5)), 16'd64 + 16'(4 * $urandom_range(17))};
+  endfunction
+
+  // each settings register, changed and unchanged, reads 1 at once and then 0
+  task automatic test_status_writes();
+    bit [31:0] data;
+    int shortest;
+    int longest;
+    shortest = 1000;
+    longest = 0;
+    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
+    settle();
+    status_poll();
+    for (int same = 0; same < 2; same++)
+      for (int i = 0; i < 3; i++) begin
+        bit [7:0] address;
+        bit [31:0] value;
+        int cycles;
+        address = ADDR_CONTROL + 8'(i);
+        case (address)
+          ADDR_CONTROL: value = same ? reg_control : random_control();
+          ADDR_GEOMETRY: value = same ? reg_geometry : small_geometry();
+          default: value = same ? reg_threshold : random_threshold();
+        endcase
+        status_access(1, address, value, data);
+        status_access(0, ADDR_STATUS, 0, data);
+        status_poll();
+        cycles = int'((status_zero - status_write) / reg_period);
+        if (cycles < shortest) shortest = cycles;
+        if (cycles > longest) longest = cycles;
+      end
+    $display("STATUS read 0 %0d to %0d reg_clk cycles after the write's reg_ack", shortest, longest);
+    status_summary();
+  endtask
+
+  // two to four writes in a row, each made as the previous one's transfer ends
+  task automatic test_status_overlap();
+    bit [31:0] data;
+    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
+    settle();
+    for (int i = 0; i < 12; i++) begin
+      drain();
+      for (int k = 0; k <= 1 + i % 3; k++) begin
+        bit [31:0] control;
+        control = reg_control;
+        control[5:4] = reg_control[5:4] + 2'd1;
+        if (k > 0) reg_wait(i / 6);
+        if (k % 2 == 0) status_access(1, ADDR_CONTROL, control, data);
+        else status_access(1, ADDR_GEOMETRY, small_geometry(), data);
+      end
+      status_access(0, ADDR_STATUS, 0, data);
+      status_frame(status_write, WRITE_WINDOW_NS);
+    end
+    check_counters();
+    status_summary();
+  endtask
+
+  // other addresses, with STATUS at 0 and in a pixel reset at 1
+  task automatic test_status_elsewhere();
+    bit [7:0] addresses[8] = '{ADDR_ID, ADDR_FRAMES, ADDR_MISSES, ADDR_DROPS, ADDR_STATUS, 8'h08, 8'h80, 8'hff};
+    bit [31:0] data;
+    write_settings(64, 8, 32'h07 | (32'd1 << 4), THRESHOLD_RESET);
+    settle();
+    foreach (addresses[i]) begin
+      status_access(1, addresses[i], $urandom, data);
+      status_access(0, ADDR_STATUS, 0, data);
+    end
+    drain();
+    raw_abort = 1;
+    fork
+      pixel_reset(2500.0);
+      begin
+        reg_wait(2);
+        foreach (addresses[i]) begin
+          status_access(1, addresses[i], $urandom, data);
+          status_access(0, ADDR_STATUS, 0, data);
+        end
+        status_access(1, ADDR_GEOMETRY, small_geometry(), data);
+        status_access(0, ADDR_STATUS, 0, data);
+        if (pix_rst_n) fail("bench: the pixel reset ended before the last read");
+      end
+    join
+    status_frame(pixel_reset_rise, RESET_WINDOW_NS);
+    check_counters();
+    status_summary();
+  endtask
+
+  // register resets with a read held through their end, then pixel resets started in steps of 5 ns
+  // across a read
+  task automatic test_status_resets();
+    bit [31:0] data;
+    for (int i = 0; i < 4; i++) begin
+      int acks;
+      settle();
+      if (i % 2 == 1) begin
+        status_access(1, ADDR_CONTROL, random_control(), data);
+        reg_wait(i);
+      end
+      fork
+        register_reset(RESET_NS);
+        begin
+          #(RESET_NS / 2.0);
+          reg_req = 1'b1;
+          reg_write = 1'b0;
+          reg_addr = ADDR_STATUS;
+        end
+      join
+      acks = 0;
+      repeat (12) begin
+        @(negedge reg_clk);
+        if (reg_ack === 1'b1) begin
+          acks++;
+          status_read(reg_rdata);
+        end
+      end
+      reg_req = 1'b0;
+      if (acks != 1) fail($sformatf("%0d acknowledges for a read held through a register reset", acks));
+      status_poll();
+      check_defaults();
+    end
+
+    write_settings(64, 8, 32'h07 | (32'd2 << 4), {16'd10, 16'd900});
+    for (int step = 0; step < 16; step++) begin
+      drain();
+      settle();
+      raw_abort = 1;
+      fork
+        status_access(0, ADDR_STATUS, 0, data);
+        begin
+          @(negedge reg_clk);
+          #(2.0 + 5.0 * step);
+          pixel_reset(RESET_NS);
+        end
+      join
+      status_frame(pixel_reset_rise, RESET_WINDOW_NS);
+    end
+    check_counters();
+    status_summary();
+  endtask
+
+  // firmware's order of settings, STATUS polled to 0 and raw_sof at once, with BAYER changed last
+  task automatic test_status_polling();
+    for (int i = 0; i < 12; i++) begin
+      bit [31:0] control;
+      drain();
+      control = random_control();
+      control[5:4] = reg_control[5:4] + 2'd1 + 2'($urandom_range(2));
+      reg_write_value(ADDR_THRESHOLD, random_threshold());
+      reg_write_value(ADDR_GEOMETRY, small_geometry());
+      reg_write_value(ADDR_CONTROL, control);
+      status_frame(status_write, WRITE_WINDOW_NS);
+    end
+    check_counters();
+    status_summary();
+  endtask
+
+  // sign-off allows twelve runs, so these run in settings_race too
+  task automatic test_status();
+    test_status_writes();
+    test_status_overlap();
+    test_status_elsewhere();
+    test_status_resets();
+    test_status_polling();
+  endtask
+
   // one bin for each code below DIRECTIONS
   function automatic void report_coverage();
     int empty;
@@ -2557,7 +2862,10 @@
       "workload": test_workload();
       "frames": test_frames();
       "directions": test_directions();
-      "settings_race": test_settings_race();
+      "settings_race": begin
+        test_settings_race();
+        test_status();
+      end
       "stalls": test_stalls();
       "ready_toggle": test_ready_toggle();
       "flush_stall": test_flush_stall();
@@ -2573,6 +2881,12 @@
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
       "test_mode": test_test_mode();
+      "status": test_status();
+      "status_writes": test_status_writes();
+      "status_overlap": test_status_overlap();
+      "status_elsewhere": test_status_elsewhere();
+      "status_resets": test_status_resets();
+      "status_polling": test_status_polling();
       default: fail({"unknown test ", name});
     endcase
   endtask
