--- a/rtl/dcv_top_regs.sv
+++ b/rtl/dcv_top_regs.sv
@@ -216,12 +216,25 @@
   end
 
   // ---------------------------------------------------------------- status sender
+  // The send period belongs to the crossing, as the receiver does, so the
+  // ring reset starts it and a core reset leaves it running. The held value
+  // then changes only at phase 0, and a core reset reaches the ring as the
+  // reset values loaded there. The ring reset comes through a synchronizer
+  // of its own, whose flops need no reset: they follow the ring's reset
+  // register within two edges.
   logic [6:0] core_send_phase;
+  logic       sender_rst_n;
+
+  dcv_sync u_sender_reset_sync (
+    .clk      (clk),
+    .rst_n    (1'b1),
+    .async_in (ring_rst_n),
+    .sync_out (sender_rst_n)
+  );
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!sender_rst_n) begin
       core_send_phase <= 7'd0;
-      sent_status     <= '0;
       status_toggle   <= 1'b0;
     end else begin
       if (core_send_phase == 7'(CORE_SEND_PERIOD - 1)) begin
@@ -229,13 +242,17 @@
       end else begin
         core_send_phase <= core_send_phase + 7'd1;
       end
-      if (core_send_phase == 7'd0) begin
-        sent_status <= {tiles, core_errors, count_valid, busy};
-      end
       if (core_send_phase == 7'(CORE_SEND_PERIOD / 2)) begin
         status_toggle <= ~status_toggle;
       end
     end
   end
 
+  // Held through a ring reset at phase 0, the value follows the core.
+  always_ff @(posedge clk) begin
+    if (core_send_phase == 7'd0) begin
+      sent_status <= {tiles, core_errors, count_valid, busy};
+    end
+  end
+
 endmodule
--- a/designs/dcv_top.json
+++ b/designs/dcv_top.json
@@ -65,6 +65,7 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=core_reset",
+      "+test=core_reset_status",
       "+test=ring_reset",
       "+test=framing",
       "+test=kernels",
--- a/tb/dcv_tb.sv
+++ b/tb/dcv_tb.sv
@@ -33,6 +33,19 @@
   localparam int HALO_SHOTS = 6;
   localparam int HALO_OFFSET [HALO_SHOTS] = '{6191, 6304, 6440, 6441, 6520, 6549};
 
+  // Core resets spread over the core's status send period, which is 96 clk
+  // cycles. The interface bounds only the lag (24 ring periods), so the
+  // period was read off the RTL. The status toggle flips once a period, so
+  // the shots cover two periods and meet every point with the toggle at
+  // each level.
+  localparam int  SEND_PERIOD   = 96;
+  localparam int  TOGGLE_PERIOD = 2 * SEND_PERIOD;
+  localparam int  SEND_SHOTS    = 16;
+  localparam int  SEND_STEP     = TOGGLE_PERIOD / SEND_SHOTS;
+  localparam real SEND_HOLD_NS  = 60 * RING_PERIOD_NS;
+  localparam int  SEND_FRAMES   = 20;
+  localparam int  SEND_LEAD     = 60;
+
   // register addresses
   localparam int ADDR_ITER_COUNT = 0;
   localparam int ADDR_STATUS     = 1;
@@ -929,6 +942,186 @@
     check_core_registers("after resets in the halo exchange");
   endtask
 
+  // ---------------------------------------------------------------- status through a core reset
+  function automatic string register_name(input int address);
+    case (address)
+      ADDR_STATUS: return "STATUS";
+      ADDR_ERROR:  return "ERROR";
+      ADDR_TILES:  return "TILES";
+      default:     return $sformatf("address %h", address);
+    endcase
+  endfunction
+
+  // Each shot leaves TILES at 1 and ERROR bits 3, 1 and 0 set, then holds
+  // a core reset alone for 60 ring periods while STATUS, ERROR and TILES are
+  // read back to back. A read whose data byte enters more than 24 ring
+  // periods after the reset acts must show 0 in the core's bits. Every read
+  // shows either the values held before the reset or 0, and once 0 shows,
+  // the old values never return.
+  task automatic run_core_reset_status();
+    bit [6:0] held [ADDR_STATUS:ADDR_TILES];
+    bit [6:0] mask [ADDR_STATUS:ADDR_TILES];
+    int       stop_line;
+    int       hold_cycles;
+    int       release_residue;
+    int       bad_shots;
+    watchdog = 300000;
+    load_case("iters1");
+    if (in_lines != TILE_BEATS)
+      fail($sformatf("case iters1 has %0d beats, not one tile", in_lines));
+    step = "core_reset_status setup";
+    set_iter_count(1);
+    set_iter_count(0);
+    ring_write(5, ADDR_SCRATCH, 'h3A);
+
+    // A tile cut short on its first pixel beat follows the case's tile. The
+    // last tap of kernel 0 is changed so that the kernel is asymmetric. The
+    // block keeps taps 0 to RADIUS alone, so the case's egress still holds.
+    stop_line = in_lines + KERNEL_BEATS + 1;
+    for (int line = 0; line <= KERNEL_BEATS; line++)
+      in_mem[in_lines + line] = in_mem[line];
+    in_mem[stop_line - 1][96] = 1'b1;
+    in_mem[0][8*(KERNEL_TAPS-1) +: 8] = in_mem[0][7:0] ^ 8'h01;
+
+    // values before the reset
+    held[ADDR_STATUS] = 7'h02;
+    held[ADDR_ERROR]  = 7'h0B;
+    held[ADDR_TILES]  = 7'h01;
+    mask[ADDR_STATUS] = 7'h03;
+    mask[ADDR_ERROR]  = 7'h0E;
+    mask[ADDR_TILES]  = 7'h7F;
+
+    // The send period may restart with the ring reset or with each core
+    // reset. Every release of rst_n is therefore placed a whole number of
+    // toggle periods after the first one, so an offset names the same point
+    // of the period, and the same toggle level, in either case.
+    hold_cycles     = int'($ceil(SEND_HOLD_NS / period_ns));
+    release_residue = int'((cycle - core_high_edges) % TOGGLE_PERIOD);
+    bad_shots       = 0;
+
+    for (int shot = 0; shot < SEND_SHOTS; shot++) begin
+      int       offset;
+      int       fall;
+      int       low_cycles;
+      int       first;
+      int       misses;
+      int       late [ADDR_STATUS:ADDR_TILES];
+      bit       cleared;
+      real      cleared_lag;
+      realtime  acted;
+      realtime  released;
+      realtime  entered [SEND_FRAMES];
+      bit [6:0] answer  [SEND_FRAMES];
+      offset = shot * SEND_STEP;
+
+      // tiles
+      step = $sformatf("tiles before the core reset at offset %0d", offset);
+      stream(0, stop_line, 0, PIXEL_BEATS);
+      wait_egress(PIXEL_BEATS);
+      wait_ingest(stop_line);
+      drain(step);
+      wait_stale();
+      check_core_registers(step);
+      for (int address = ADDR_STATUS; address <= ADDR_TILES; address++)
+        expect_register(0, address, int'(held[address]), {register_name(address), " before the core reset"});
+
+      // reset and reads
+      step       = $sformatf("core reset at offset %0d", offset);
+      fall       = int'(cycle) + 2 * SEND_LEAD;
+      fall      += (release_residue + offset - fall % TOGGLE_PERIOD + 2 * TOGGLE_PERIOD) % TOGGLE_PERIOD;
+      low_cycles = hold_cycles + (release_residue - (fall + hold_cycles) % TOGGLE_PERIOD + TOGGLE_PERIOD) % TOGGLE_PERIOD;
+      fork
+        begin
+          wait (cycle >= fall - SEND_LEAD);
+          align_ring();
+          first = ring_returned;
+          for (int frame = 0; frame < SEND_FRAMES; frame++) begin
+            ring_push({2'b10, 2'b00, 4'd0});
+            ring_push(8'(ADDR_STATUS + frame % 3));
+            ring_push(8'h55);
+          end
+
+          // The answer leaves exactly RING_LATENCY edges after its data
+          // byte entered. Waiting on the count itself keeps the edge exact.
+          for (int frame = 0; frame < SEND_FRAMES; frame++) begin
+            wait (ring_returned > first + frame);
+            entered[frame] = $realtime - RING_LATENCY * RING_PERIOD_NS;
+            answer[frame]  = ring_answer[6:0];
+          end
+        end
+        begin
+          wait (cycle >= fall - 1);
+          core_reset_pulse(low_cycles, 0, 0, 0, 0);
+        end
+        begin
+          @(negedge rst_n);
+          repeat (RST_CORE_DEPTH - 1) @(posedge clk);
+          acted = $realtime;
+          @(posedge rst_n);
+          released = $realtime;
+        end
+      join
+
+      // judge the reads
+      misses  = 0;
+      cleared = 1'b0;
+      for (int address = ADDR_STATUS; address <= ADDR_TILES; address++)
+        late[address] = 0;
+      for (int frame = 0; frame < SEND_FRAMES; frame++) begin
+        int       address;
+        bit [6:0] core;
+        real      lag;
+        string    problem;
+        address = ADDR_STATUS + frame % 3;
+        core    = answer[frame] & mask[address];
+        lag     = (entered[frame] - acted) / RING_PERIOD_NS;
+        problem = "";
+        if ((answer[frame] & ~mask[address]) != (held[address] & ~mask[address]))
+          fail($sformatf("%s reads %h through a core reset, where the ring's bits hold %h",
+                         register_name(address), answer[frame], held[address] & ~mask[address]));
+        if (entered[frame] >= released)
+          fail($sformatf("read %0d entered after the release, so the reset was too short for the reads", frame));
+        if (core != 0 && core != (held[address] & mask[address]))
+          problem = "a value the core never held";
+        else if (core != 0 && cleared)
+          problem = "the old value after a read of 0";
+        else if (core != 0 && lag > STALE_RING)
+          problem = "the value from before the reset";
+        if (core == 0 && !cleared) begin
+          cleared     = 1'b1;
+          cleared_lag = lag;
+        end
+        if (lag > STALE_RING)
+          late[address]++;
+        if (problem != "") begin
+          if (misses == 0)
+            $display("  %s reads %h on a data byte %0.1f ring periods after the reset acted, %s",
+                     register_name(address), answer[frame], lag, problem);
+          misses++;
+        end
+      end
+      for (int address = ADDR_STATUS; address <= ADDR_TILES; address++)
+        if (late[address] == 0)
+          fail($sformatf("no %s read more than %0d ring periods into the reset", register_name(address), STALE_RING));
+      $display("offset %3d: %s, %0d of %0d reads past %0d ring periods, %0d wrong",
+               offset, cleared ? $sformatf("reads 0 from %0.1f ring periods", cleared_lag) : "never reads 0",
+               late[ADDR_STATUS] + late[ADDR_ERROR] + late[ADDR_TILES], SEND_FRAMES, STALE_RING, misses);
+      if (misses != 0)
+        bad_shots++;
+
+      // after the release
+      step = $sformatf("after the core reset at offset %0d", offset);
+      wait_stale();
+      check_core_registers(step);
+      expect_register(0, ADDR_TILES, 0, "TILES after a core reset");
+      expect_register(0, ADDR_ITER_COUNT, 1, "ITER_COUNT after a core reset");
+      expect_register(5, ADDR_SCRATCH, 'h3A, "SCRATCH after a core reset");
+    end
+
+    if (bad_shots != 0)
+      fail($sformatf("core-side bits wrong through a core reset at %0d of %0d offsets", bad_shots, SEND_SHOTS));
+  endtask
+
   task automatic run_ring_reset();
     int target;
     watchdog = 90000;
@@ -1441,18 +1634,19 @@
 
     start_run();
     case (test)
-      "workload":   run_workload();
-      "stalls":     run_stalls();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "framing":    run_framing();
-      "kernels":    run_kernels();
-      "edges":      run_edges();
-      "iters":      run_iters();
-      "count":      run_count();
-      "dark":       run_dark();
-      "ring":       run_ring();
-      default:      fail($sformatf("unknown test %s", test));
+      "workload":          run_workload();
+      "stalls":            run_stalls();
+      "core_reset":        run_core_reset();
+      "core_reset_status": run_core_reset_status();
+      "ring_reset":        run_ring_reset();
+      "framing":           run_framing();
+      "kernels":           run_kernels();
+      "edges":             run_edges();
+      "iters":             run_iters();
+      "count":             run_count();
+      "dark":              run_dark();
+      "ring":              run_ring();
+      default:             fail($sformatf("unknown test %s", test));
     endcase
 
     $display("BENCH PASS");
