diff --git a/model/stream.py b/model/stream.py
index fe19ec8..ebd8a14 100644
--- a/model/stream.py
+++ b/model/stream.py
@@ -10,7 +10,7 @@ from .fft import frame_spectrum, power, split_sample
 from .numerics import to_signed, to_unsigned
 
 PULSES = 128
-DEFAULT_CONFIG = 0x70A0
+DEFAULT_CONFIG = 0x60A0
 
 STATUS_BITS = {
     "power_sat":    0,
diff --git a/rtl/rfix_config_ring.sv b/rtl/rfix_config_ring.sv
index ac7aad1..d39c934 100644
--- a/rtl/rfix_config_ring.sv
+++ b/rtl/rfix_config_ring.sv
@@ -29,7 +29,7 @@ module rfix_config_ring (
   input  logic [7:0]  sent_flags
 );
 
-  localparam logic [14:0] DEFAULT_CONFIG = 15'h70A0;
+  localparam logic [14:0] DEFAULT_CONFIG = 15'h60A0;
 
   logic [31:0] ring;
   logic [15:0] shadow;
diff --git a/tb/io/tb_config_ring.sv b/tb/io/tb_config_ring.sv
index ff19e69..bcd2254 100644
--- a/tb/io/tb_config_ring.sv
+++ b/tb/io/tb_config_ring.sv
@@ -7,7 +7,7 @@
 
 module tb_config_ring;
 
-  localparam logic [14:0] DEFAULT_CONFIG = 15'h70A0;
+  localparam logic [14:0] DEFAULT_CONFIG = 15'h60A0;
 
   logic        clk;
   logic        ring_clk;
diff --git a/tb/nostall/rfix_nostall_tb.sv b/tb/nostall/rfix_nostall_tb.sv
index 790554f..41c8aa7 100644
--- a/tb/nostall/rfix_nostall_tb.sv
+++ b/tb/nostall/rfix_nostall_tb.sv
@@ -25,6 +25,7 @@ module rfix_nostall_tb;
   localparam real PERIOD_NS       = 8.333;
   localparam real RING_NS         = 50.0;
   localparam int  NEW_CONFIG_BIT  = 111;
+  localparam logic [15:0] DEFAULT_CONFIG = 16'h60A0;
 
   // --------------------------------------------------------------------------
   // Design under test
@@ -78,9 +79,10 @@ module rfix_nostall_tb;
   // Case data
   // --------------------------------------------------------------------------
 
-  string        case_dir = "tests/cases/workload";
-  int unsigned  seed     = 1;
-  int           dwells   = 0;
+  string        case_dir     = "tests/cases/workload";
+  string        records_file = "";
+  int unsigned  seed         = 1;
+  int           dwells       = 0;
 
   logic [51:0]  beat_memory   [MAX_BEATS];
   logic [127:0] record_memory [MAX_RECORDS];
@@ -449,14 +451,16 @@ module rfix_nostall_tb;
     $readmemh({case_dir, "/info.hex"}, info_memory);
     beat_count   = int'(info_memory[0]);
     record_count = int'(info_memory[1]);
-    if (info_memory[2][15:0] !== 16'h70A0 || beat_count < 128 || beat_count > MAX_BEATS ||
-        record_count < 1 || record_count > MAX_RECORDS) begin
+    if (info_memory[2][15:0] === DEFAULT_CONFIG) records_file = "records.hex";
+    else if (info_memory[3][15:0] === DEFAULT_CONFIG) records_file = "records_alt.hex";
+    if (records_file == "" || beat_count < 128 || beat_count > MAX_BEATS || record_count < 1 ||
+        record_count > MAX_RECORDS) begin
       $display("ERROR: %s is no case of whole dwells under the default configuration", case_dir);
       $display("NOSTALL FAIL");
       $finish;
     end
     $readmemh({case_dir, "/input.hex"}, beat_memory, 0, beat_count - 1);
-    $readmemh({case_dir, "/records.hex"}, record_memory, 0, record_count - 1);
+    $readmemh({case_dir, "/", records_file}, record_memory, 0, record_count - 1);
     if (dwells > 0 && dwells < record_count) begin
       record_count = dwells;
       beat_count   = 128 * dwells;
diff --git a/tb/rfix_tb.sv b/tb/rfix_tb.sv
index 13ac22b..32faef1 100644
--- a/tb/rfix_tb.sv
+++ b/tb/rfix_tb.sv
@@ -17,7 +17,11 @@ module rfix_tb;
   localparam int          ERROR_LIMIT    = 5;
   localparam int          PROGRESS_LIMIT = 30000;
   localparam int          NEW_CONFIG_BIT = 111;
-  localparam logic [15:0] DEFAULT_CONFIG = 16'h70A0;
+  localparam int          FLAGGED_BIT    = 110;
+  localparam int          FRAME_BIT      = 109;
+  localparam int          EXCISE_BIT     = 12;
+  localparam int          CELLS          = 128;
+  localparam logic [15:0] DEFAULT_CONFIG = 16'h60A0;
   localparam logic [15:0] CLEAR_BIT      = 16'h8000;
 
   // A capture lands a few clk cycles after the request is raised. This bound
@@ -193,6 +197,11 @@ module rfix_tb;
   int          stalled_offers      = 0;
   int          new_config_marks    = 0;
 
+  int          default_records     = 0;
+  int          default_flagged     = 0;
+  int          recent_flagged      = 0;
+  int          excised_starts      = 0;
+
   // --------------------------------------------------------------------------
   // Errors and random numbers
   // --------------------------------------------------------------------------
@@ -602,6 +611,7 @@ module rfix_tb;
     int     slot;
     int     chosen;
     int     certain;
+    bit     from_default;
     dwell = record_next;
     slot  = int'(dwell % DWELL_SLOTS);
     idle_cycles = 0;
@@ -615,6 +625,7 @@ module rfix_tb;
     // tile may start well after that sample, so an equal word captured in
     // between may be marked here or on a later tile, up to the first whose
     // last sample follows that capture.
+    from_default = config_serial == 0;
     if (data[NEW_CONFIG_BIT]) begin
       new_config_marks++;
       certain = -1;
@@ -639,6 +650,7 @@ module rfix_tb;
         config_word    = candidates[chosen].word;
         config_serial  = candidates[chosen].serial;
         for (int j = 0; j <= chosen; j++) void'(candidates.pop_front());
+        if (from_default && config_word[EXCISE_BIT] && data[103:96] < CELLS) excised_starts++;
       end
     end else if (config_index(config_word) < 0) begin
       fail($sformatf("dwell %0d: record %h uses configuration 0x%h, for which the case %s has no records", dwell, data,
@@ -651,6 +663,18 @@ module rfix_tb;
         $display("  other    %h", expected_record(config_word == config_first ? config_second : config_first, dwell));
     end
 
+    // No capture since the core reset, so every cell must be kept
+    if (from_default && !data[NEW_CONFIG_BIT]) begin
+      default_records++;
+      if (data[FLAGGED_BIT]) begin
+        default_flagged++;
+        recent_flagged++;
+      end
+      if (data[103:96] != CELLS || data[FRAME_BIT])
+        fail($sformatf("dwell %0d: record under the reset default keeps %0d cells, frame_masked %b", dwell,
+                       data[103:96], data[FRAME_BIT]));
+    end
+
     if (dwell_last_time[slot] > spare_deadline) spare_valid = 1'b0;
 
     if (must_active && dwell >= must_dwell && config_serial < must_serial)
@@ -748,6 +772,7 @@ module rfix_tb;
     sticky_min          = '0;
     sticky_min_after    = $realtime;
     accept_in_reset     = 1'b0;
+    recent_flagged      = 0;
     resume              = next_dwell_start(source_position);
     source_jump_to      = resume;
     source_jump         = 1'b1;
@@ -756,6 +781,7 @@ module rfix_tb;
 
   function automatic void ring_reset_asserted();
     ring_resets++;
+    recent_flagged = 0;
     last_accept_valid = 1'b0;
     if (!rst_n) candidates.delete();
     foreach (candidates[j])
@@ -1057,6 +1083,12 @@ module rfix_tb;
     wait_record(must_dwell);
   endtask
 
+  // Until a flagged record has passed under the reset default since the last
+  // reset of either domain, or a capture has ended the default
+  task automatic wait_default_flagged();
+    wait (recent_flagged > 0 || config_serial != 0);
+  endtask
+
   // Stop the input at the next dwell boundary and wait for every record.
   // Limits change at the falling edge, away from the source's edge.
   task automatic drain_traffic();
@@ -1118,6 +1150,13 @@ module rfix_tb;
                      last_status[14:12], sticky_min, sticky_max));
   endtask
 
+  // The reset default must have passed flagged dwells whole, and a written
+  // excise must have removed cells at the first tile of its capture
+  task automatic check_default_use();
+    if (default_flagged == 0) fail("no flagged record was taken under the reset default");
+    if (excised_starts == 0) fail("no capture from the reset default excised cells at its first tile");
+  endtask
+
   // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
@@ -1158,7 +1197,8 @@ module rfix_tb;
   endtask
 
   // rst_n alone, first when idle after one and after two updates, then at
-  // every clk cycle of a transfer.
+  // every clk cycle of a transfer. After the first reset the status is read
+  // while only records under the reset default have been sent.
   task automatic run_reset_core();
     logic [15:0] other;
     other = non_default_config();
@@ -1168,14 +1208,25 @@ module rfix_tb;
       ring_write(other);
       wait_must();
       wait_cycles(test_below(700));
-      if (round < 2) core_reset_at_random_point();
-      else update_then_reset(other, round - 2, 0);
+      if (round < 2) begin
+        core_reset_at_random_point();
+        wait_default_flagged();
+      end else begin
+        update_then_reset(other, round - 2, 0);
+      end
+      if (round == 0) begin
+        drain_traffic();
+        check_status();
+        if (last_status[14] !== 1'b1) fail("flagged reads 0 after flagged records under the reset default");
+        loop_traffic();
+      end
       wait_cycles(100 + test_below(400));
     end
     drain_traffic();
     reset_in_passes();
     idle_gaps();
     check_status();
+    check_default_use();
   endtask
 
   // Send the next whole dwell and wait until its last beat is taken
@@ -1269,13 +1320,19 @@ module rfix_tb;
   endtask
 
   // ring_rst_n alone: records go on untouched and the ring restarts clean.
+  // The first reset comes while the reset default is in use, which it must
+  // keep until the first write.
   task automatic run_reset_ring();
     logic [15:0] word;
     word = non_default_config();
-    start_case(word);
+    start_case(DEFAULT_CONFIG);
     loop_traffic();
+    wait_cycles(test_below(700));
+    ring_reset_at_random_point();
+    ring_check_after_reset(word);
+    wait_default_flagged();
     for (int round = 0; round < 50; round++) begin
-      if (round > 0) ring_write(word);
+      ring_write(word);
       wait_must();
       wait_cycles(test_below(700));
       if (round < 2) begin
@@ -1289,6 +1346,7 @@ module rfix_tb;
     end
     drain_traffic();
     check_status();
+    check_default_use();
   endtask
 
   // The shift mode from the random start. With scan_mode and scan_en high,
@@ -1337,25 +1395,28 @@ module rfix_tb;
   endtask
 
   // Both resets together, each at its own minimum length, at every clk cycle
-  // of a transfer, after the scan flush. A later update must then be
-  // captured whole.
+  // of a transfer, after the scan flush. The reset default must hold until
+  // the next update, which must then be captured whole.
   task automatic run_reset_both();
     logic [15:0] other;
     other = non_default_config();
     start_case(DEFAULT_CONFIG);
     loop_traffic();
+    wait_default_flagged();
     for (int round = 0; round < 48; round++) begin
       ring_write(other);
       wait_must();
       wait_cycles(test_below(700));
       update_then_reset(DEFAULT_CONFIG, round, 2);
       ring_check_after_reset(other);
+      wait_default_flagged();
       wait_cycles(100 + test_below(400));
     end
     ring_write(other);
     wait_must();
     drain_traffic();
     check_status();
+    check_default_use();
   endtask
 
   // Updates at random points of the dwells, some refused on purpose and
@@ -1534,6 +1595,8 @@ module rfix_tb;
     if (record_next == 0) fail("no record was checked");
     $display("%0d core resets, %0d ring resets, %0d updates, %0d refused, %0d records with new_config", core_resets,
              ring_resets, update_serial, refusals_seen, new_config_marks);
+    $display("%0d records under the reset default, %0d of them flagged, %0d first tiles excised after a capture from it",
+             default_records, default_flagged, excised_starts);
     $display("%0d records checked, %0d errors, %0.1f us simulated", records_total, error_count, $realtime / 1000.0);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index a6d680c..25bb942 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -69,11 +69,11 @@ The stream cases are listed below with their configuration words.
    =============  ======  =============  ================================================================
    Case           Dwells  Configuration  Content
    =============  ======  =============  ================================================================
-   ``workload``   48      0x70A0         noise and weather with spikes, bursts, lines and clusters
+   ``workload``   48      0x70A0 0x60A0  noise and weather with spikes, bursts, lines and clusters
    ``clutter``    14      0x70A0 0x60A0  full-scale zero-Doppler clutter and single-bin tones
    ``masked``     10      0x70A0 0x7000  a fully masked dwell, dwells without flags, and K = 0
    ``malformed``  15      0x70A0         short, long and single-sample dwells, back to back
-   ``config``     24      0x70A0 0x5060  workload dwells under a second K and enables
+   ``config``     24      0x60A0 0x5060  workload dwells under a second K and enables
    ``random_1``   24      from the seed  random data and configuration fields
    ``random_2``   24      from the seed  random data and configuration fields
    =============  ======  =============  ================================================================
@@ -89,7 +89,9 @@ The expected records assume that the testbench applies the case's
 configuration by one ring update before the first beat, so the first record
 has ``new_config`` set and no later record has. For ``records_alt.hex`` the
 testbench applies the second configuration the same way before it sends
-``input.hex`` again.
+``input.hex`` again. A run that makes no ring update uses the reset default
+(0x60A0), so the no-stall simulation compares the workload case with its
+second set of records.
 
 In the malformed case the samples after the first of a dwell carry other
 ``tuser`` values, so the tag must come from the first sample. The saturation
diff --git a/tests/cases/cases.toml b/tests/cases/cases.toml
index c4fee2a..ba33e94 100644
--- a/tests/cases/cases.toml
+++ b/tests/cases/cases.toml
@@ -8,7 +8,8 @@ name   = "workload"
 kind   = "workload"
 seed   = 4101
 dwells = 48
-config = 0x70A0
+config     = 0x70A0
+config_alt = 0x60A0
 require = { unflagged = 1, single_cells = 1, small_clusters_of_four = 1, big_clusters = 1, whole_frames = 1, frame_masked = 1 }
 
 [[case]]
@@ -42,9 +43,9 @@ name   = "config"
 kind   = "workload"
 seed   = 4105
 dwells = 24
-config     = 0x70A0
+config     = 0x60A0
 config_alt = 0x5060
-require     = { frame_masked = 1 }
+require     = { flagged = 20 }
 require_alt = { frame_masked = 1 }
 
 [[case]]
diff --git a/tests/cases/config/info.hex b/tests/cases/config/info.hex
index 5d2b966..1183126 100644
--- a/tests/cases/config/info.hex
+++ b/tests/cases/config/info.hex
@@ -1,4 +1,4 @@
 00000c00
 00000018
-000070a0
+000060a0
 00005060
diff --git a/tests/cases/config/records.hex b/tests/cases/config/records.hex
index f955945..4fb3934 100644
--- a/tests/cases/config/records.hex
+++ b/tests/cases/config/records.hex
@@ -1,24 +1,24 @@
 3b708080000000d1fffffe830000040a
-8781407dffffb86affff9a2f000123c6
-4df2407a00000daf00000d940000305e
-f283407a0000000bffffffa90000057a
-31544078000000050000003a000003cd
-7b05605dffffcb8cffffe0c3000090e4
-9196407d000005bffffffcc100001324
-9f174073000000b2ffffffaf000005e7
-63f8407d000069cb00000893000247e3
-d549407c00000129ffffffb1000003e0
-825a407d00004657ffffd1380000cfc6
-02eb407a00004e9a000038ef0000edc4
-df1c407afffffff600000005000000d6
-b8dd6050ffffffe1000000a20000037b
-d81e4078000000350000004000000315
-183f4077fffffa84fffff8a90000172b
-3ed06050fffffe83ffffff100000051f
-9f21407d0000e66100015d1100036c8c
-2ac2407400001929ffffedcc00004558
-f5a36400000000000000000000000000
-2d544077fffffffb0000009800000222
-59f54071fffffce1fffffd2600000a7b
-bb66407dffffdaf6ffffb8740000c52a
-f807604a000000e90000008a000002b1
+87814080ffffbba0ffff9be10001206a
+4df240800000290b000029f700008118
+f2834080fffffff3ffffffd70000059c
+3154408000000092ffffffd9000004ef
+7b054080ffffef75ffffcd590006ff9a
+9196408000000583fffffce0000012ec
+9f174080ffffff9e000000fd000009b1
+63f84080000066a3000007dc00023bf4
+d54940800000010fffffffb0000003e5
+825a40800000441dffffd2ef0000cca6
+02eb408000005072000033c30000f27d
+df1c40800000000300000006000000e7
+b8dd4080ffffff41ffffff500000073b
+d81e40800000002400000073000003c7
+183f4080fffff864fffff78300001c1f
+3ed04080fffffd05ffffff0a000008d5
+9f2140800000df730001567600035c7d
+2ac24080000017deffffefa500004186
+f5a34080fffffffaffffffb9000002f1
+2d544080fffffff0000001220000034a
+59f54080fffffd22fffffda1000009c7
+bb664080ffffdd3affffb9c00000c382
+f807408000000175000000ee00000478
diff --git a/tests/cases/workload/info.hex b/tests/cases/workload/info.hex
index 1ae436c..8287547 100644
--- a/tests/cases/workload/info.hex
+++ b/tests/cases/workload/info.hex
@@ -1,4 +1,4 @@
 00001800
 00000030
 000070a0
-000070a0
+000060a0
diff --git a/tests/cases/workload/records_alt.hex b/tests/cases/workload/records_alt.hex
new file mode 100644
index 0000000..4393271
--- /dev/null
+++ b/tests/cases/workload/records_alt.hex
@@ -0,0 +1,48 @@
+4010c080ffffffa800000052000001b6
+1ee14080000000d6000002a600000d26
+deb24080ffffd3bcfffff22b00006bb9
+6893008000000034ffffff31000001e9
+cb4440800000424e00006be300014931
+f6954080000003de000000a80006c42b
+65d640800000e08b00022b930004d76d
+e6a74080fffffe9b00000057000003cb
+aea84080ffff9b46000068c100041a87
+19a90080fffff90f000009ae00002417
+ce7a408000000c580000092700002380
+700b4080ffffffa900000154000008e3
+7f4c4080000000be00000151000004fb
+d4cd40800000002fffffff50000005b5
+913e4080fffffd49000000cf00000988
+946f4080ffffff7fffffff4500000281
+ea60408000000069000000fd00000249
+f4a14080ffffe7d7ffffcd7e0000a069
+266240800000025effffffc7000006a2
+1bc34080000000a6000000160000022f
+f0644080fffffac7000009b300001d05
+ada54080fffffd3b0000052d00000df1
+bf8640800000004f0000001800000361
+7b47408000000044fffffb65000010a6
+df8800800000001ffffffff50000006f
+98094080000000de000016440007002c
+bc1a4080000000c00000004b000002a9
+a35b4080fffff99afffff8d100001677
+504c4080000002e2fffffd200000090c
+b83d40800000368800001e6300009ba5
+eb8e0080fffffffd000018870000374a
+2d3f408000009e8d00002bd600016755
+92c04080fffffd75fffffe85000007fb
+13910080ffffff6affffffbe000001a9
+06e2408000000655fffff9e90000129f
+3e234080fffffed0000003370003fe71
+c0340080fffff748ffffee2400002fc0
+c1c54080fffffc86fffffb7b00000f5a
+34664080000006b100001047000027e1
+89274080ffffeb34ffffe5f000004d95
+26984080fffffccdfffffeb100000980
+abd9408000005ec1ffffb3b30001106e
+b78a40800000000200000013000001e3
+dd6b40800000060cfffffd4800001b41
+673c4080000002abffffffd700000730
+0f6d0080fffffffd0000000600000078
+230e408000000e0dfffff8fd00003899
+b51f4080fffff7fdfffff1bc00002ad3
