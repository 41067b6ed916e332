diff -ru a/tb/txf_sc_tb.sv b/tb/txf_sc_tb.sv
--- a/tb/txf_sc_tb.sv
+++ b/tb/txf_sc_tb.sv
@@ -2,7 +2,7 @@
 
 module txf_sc_tb;
 
-  localparam int AM_LEN = 4;
+  localparam int AM_LEN = 6;
   localparam int SF_LEAD = 164;
   localparam int TAKE_LEAD = 135;
   localparam int BLOCK_WORDS = 128;
@@ -118,7 +118,9 @@
       0: return 64'h5A3C_96F0_0F69_C3A5;
       1: return 64'hA5C3_690F_F096_3C5A;
       2: return 64'h3C5A_F096_A5C3_0F69;
-      default: return 64'hC3A5_0F69_5A3C_F096;
+      3: return 64'hC3A5_0F69_5A3C_F096;
+      4: return 64'h96F0_C3A5_5A3C_0F69;
+      default: return 64'h690F_3C5A_A5C3_F096;
     endcase
   endfunction
 
@@ -547,7 +549,7 @@
 
     // check walk of a good calendar
     write_register(REG_FORMAT, 28'd1);
-    write_register(REG_SF_LEN, 28'd1316);
+    write_register(REG_SF_LEN, 28'(1312 + AM_LEN));
     write_register(REG_CAL + 0, run(1, 24));
     write_register(REG_CAL + 1, run(0, 1000));
     write_register(REG_CAL + 2, run(1, 264));
@@ -650,7 +652,7 @@
     take_check_from = cycle;
 
     // first set, with data split around a pilot run
-    runs = '{run(0, 200), run(1, 30), run(0, 312), run(1, 34)};
+    runs = '{run(0, 200), run(1, 30), run(0, 312), run(1, SF_LEN - AM_LEN - 542)};
     program_set(QPSK, 15'h2C3D, runs);
     wait_cycles(12);
     check_register(REG_STATUS, 28'h0);
@@ -692,7 +694,7 @@
     swap_at_next_start();
     check_register(REG_ACTIVE, 28'h1);
     wait_frames(2);
-    runs = '{run(0, 100), run(1, 64), run(0, 412)};
+    runs = '{run(0, 100), run(1, SF_LEN - AM_LEN - 512), run(0, 412)};
     program_set(QAM8, 15'h7FFF, runs);
     wait_cycles(12);
     swap_at_next_start();
@@ -711,7 +713,7 @@
     frames_on = 1;
     next_frame = cycle + 40;
     take_check_from = cycle;
-    runs = '{run(1, 64), run(0, 512)};
+    runs = '{run(1, SF_LEN - AM_LEN - 512), run(0, 512)};
     program_set(QPSK, 15'h1111, runs);
     swap_at_next_start();
     wait_frames(2);
diff -ru a/tb/txf_tb.sv b/tb/txf_tb.sv
--- a/tb/txf_tb.sv
+++ b/tb/txf_tb.sv
@@ -4,7 +4,7 @@
 
   localparam int NUM_SC = 8;
   localparam int LANES = 8;
-  localparam int AM_LEN = 4;
+  localparam int AM_LEN = 6;
   localparam int BLOCK_WORDS = 128;
   localparam int BLOCK_BITS = 16384;
   localparam int LATENCY = 138;
@@ -262,7 +262,9 @@
       0: return 64'h5A3C_96F0_0F69_C3A5;
       1: return 64'hA5C3_690F_F096_3C5A;
       2: return 64'h3C5A_F096_A5C3_0F69;
-      default: return 64'hC3A5_0F69_5A3C_F096;
+      3: return 64'hC3A5_0F69_5A3C_F096;
+      4: return 64'h96F0_C3A5_5A3C_0F69;
+      default: return 64'h690F_3C5A_A5C3_F096;
     endcase
   endfunction
 
@@ -926,7 +928,7 @@
 
     // sc 0 gets two calendar entries in the second change after three in the first, so that after
     // the second swap the finished walk's index points at the last entry of the new shadow
-    cfg_cal[1][0][0] = {14'(5), 1'b1, 13'd96};
+    cfg_cal[1][0][0] = {14'(5), 1'b1, 13'(lengths[1] - AM_LEN - 512)};
     cfg_cal[1][0][1] = {14'(18), 1'b0, 13'd512};
     cfg_cal_len[1][0] = 2;
 
@@ -1060,7 +1062,7 @@
     cfg_write(7, REG_CAL_LEN, 28'(cfg_cal_len[1][7]));
     arm_refused(ST_BAD_CAL, ST_FAULTS);
     cfg_check(7, REG_STATUS, 28'h2, 28'h7);
-    cfg_check(7, REG_CHECK, 28'({13'd512, 13'd1280}), 28'h3FF_FFFF);
+    cfg_check(7, REG_CHECK, 28'({13'd512, 13'(cfg_sf_len[1] - AM_LEN + 512)}), 28'h3FF_FFFF);
 
     // calendar that matches the superframe only modulo 8192
     entry = cfg_cal[1][7][0];
@@ -1118,7 +1120,7 @@
     for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, 65, 3'b110, 26'd0);
     arm_refused(ST_BAD_CAL | ST_BAD_COUNT, ST_FAULTS);
     /* verilator unroll_disable */
-    for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, cfg_cal_len[1][s], 3'b000, {13'd512, 13'd768});
+    for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, cfg_cal_len[1][s], 3'b000, {13'd512, 13'(cfg_sf_len[1] - AM_LEN)});
 
     // short superframe with nothing enabled
     apb_write(ADDR_SF_LEN, 32'(SF_LEN_MIN - 1));
@@ -1167,7 +1169,7 @@
     cfg_write(3, REG_CAL_LEN, 28'(cfg_cal_len[1][3]));
     wait_cycles(80);
     cfg_check(3, REG_STATUS, 28'h0, 28'h7);
-    cfg_check(3, REG_CHECK, 28'({13'd512, 13'd608}), 28'h3FF_FFFF);
+    cfg_check(3, REG_CHECK, 28'({13'd512, 13'(cfg_sf_len[1] - AM_LEN)}), 28'h3FF_FFFF);
     wait_after_swap_point(4);
     arm(1);
     start = pending_at[0];
@@ -1443,6 +1445,60 @@
     cfg_check(5, REG_SF_LEN, 28'h1FFF);
   endtask
 
+  // calendar of pilot and data runs alternating, pilot first; a pilot run of 0 is left out
+  function automatic void set_runs(int slot, int s, int format, int seed, int first_pilot, int pilot, int data,
+                                   int pairs);
+    int n = 0;
+    int length;
+    cfg_format[slot][s] = format;
+    cfg_seed[slot][s] = 15'(seed);
+    /* verilator unroll_disable */
+    for (int k = 0; k < pairs; k++) begin
+      length = k == 0 ? first_pilot : pilot;
+      if (length != 0) begin
+        cfg_cal[slot][s][n] = {14'(n), 1'b1, 13'(length)};
+        n++;
+      end
+      cfg_cal[slot][s][n] = {14'(n), 1'b0, 13'(data)};
+      n++;
+    end
+    cfg_cal_len[slot][s] = n;
+  endfunction
+
+  task automatic test_marker_six();
+    // the frozen default programme with its four marker cycles
+    set_frame(0, 4228, 8'h20, IDENTITY_MAP);
+    set_runs(0, 5, QAM16, 'h1A2B, 4, 4, 128, 32);
+    program_change(0);
+    arm_refused(ST_BAD_CAL, ST_FAULTS);
+    cfg_check(5, REG_STATUS, 28'h2, 28'h7);
+    cfg_check(5, REG_CHECK, 28'({13'd4096, 13'd4224}), 28'h3FF_FFFF);
+
+    // the shortest superframe of the top's own check, which no partition accepts
+    set_frame(1, SF_LEN_MIN, 8'h01, IDENTITY_MAP);
+    set_runs(1, 0, QPSK, 'h0123, 0, 0, 512, 1);
+    program_change(1);
+    arm_refused(ST_BAD_CAL, ST_FAULTS);
+    cfg_check(0, REG_CHECK, 28'({13'd512, 13'd512}), 28'h3FF_FFFF);
+
+    // the 126-pilot default programme
+    set_frame(2, 4228, 8'h21, lane_map(1));
+    set_runs(2, 0, QAM16, 'h2F1B, 2, 4, 128, 32);
+    set_runs(2, 5, QAM8, 'h1A2B, 2, 4, 128, 32);
+    apply_change(2);
+    cfg_check(0, REG_CHECK, 28'({13'd4096, 13'd4222}), 28'h3FF_FFFF);
+    wait_change_applied();
+    wait_superframes(2);
+
+    // the shortest superframe with six marker cycles
+    set_frame(3, SF_LEN_MIN + 2, 8'h01, IDENTITY_MAP);
+    set_runs(3, 0, QPSK, 'h0777, 0, 0, 512, 1);
+    apply_change(3);
+    wait_change_applied();
+    wait_superframes(2);
+    status_check(active_set[0] ? ST_SET : 6'd0, ST_SET | ST_ARMED | ST_FAULTS);
+  endtask
+
   // The design's own assertions judge from the end of the first reset. A netlist run starts the
   // partitions' reset registers from random values, so before that reset has reached them their
   // state is arbitrary.
@@ -1462,6 +1518,7 @@
       "reset_core": begin apb_phase = 3.77; end
       "reset_apb": begin apb_phase = 6.66; apb_period = 10.01; end
       "apb_errors": begin apb_phase = 0.93; end
+      "marker_six": begin apb_phase = 4.07; apb_period = 10.01; end
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -1515,6 +1572,7 @@
       "arm_races": test_arm_races();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
+      "marker_six": test_marker_six();
       default: test_apb_errors();
     endcase
     wait_cycles(8);
