Release 1.1: count of weak decisions in bits 11:5 of the quality word

The expected beats under tests/cases are regenerated with python3 tests/gen_cases.py
from the patched model. The testbench takes the case folder from +cases=DIR.

diff --git a/model/acic_model.py b/model/acic_model.py
index 2964ce6..ee8b576 100644
--- a/model/acic_model.py
+++ b/model/acic_model.py
@@ -41,6 +41,7 @@ METRIC_START      = 8192
 SPREAD_LIMIT      = 1 << 15
 RELIABILITY_SHIFT = 6
 RELIABILITY_LIMIT = 15
+WEAK_LIMIT        = 4
 STATES            = 16
 
 PASS1_WINDOW = range(63, 87)
@@ -586,7 +587,9 @@ def quality_word(matrix_set, detected, reliabilities):
     """Quality word from the set, the CFAR result and the 116 reliabilities."""
     if len(reliabilities) != DECISIONS:
         raise ValueError("quality word takes the 116 output reliabilities")
-    return (matrix_set & 0xF) | (int(bool(detected)) << 4) | ((sum(reliabilities) & 0x7FF) << 16)
+    weak = sum(1 for reliability in reliabilities if reliability < WEAK_LIMIT)
+    return ((matrix_set & 0xF) | (int(bool(detected)) << 4) | (weak << 5)
+            | ((sum(reliabilities) & 0x7FF) << 16))
 
 
 def pack_output(decisions, quality, carrier, timeslot):
diff --git a/model/test_model.py b/model/test_model.py
index 75b4fd2..247c09d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -444,10 +444,52 @@ def test_quality_word_layout():
     word = model.quality_word(12, True, reliabilities)
     assert word & 0xF == 12
     assert (word >> 4) & 1 == 1
-    assert (word >> 5) & 0x7FF == 0
+    assert (word >> 5) & 0x7F == 0
+    assert (word >> 12) & 0xF == 0
     assert (word >> 16) & 0x7FF == 1740
     assert word >> 27 == 0
-    assert model.quality_word(3, False, [1] * 116) == 3 | (116 << 16)
+    assert model.quality_word(3, False, [1] * 116) == 3 | (116 << 5) | (116 << 16)
+
+
+def weak_count(word):
+    return (word >> 5) & 0x7F
+
+
+def test_quality_word_weak_count():
+    # threshold between 3 and 4
+    assert weak_count(model.quality_word(0, False, [3] * 116)) == 116
+    assert weak_count(model.quality_word(0, False, [4] * 116)) == 0
+    assert weak_count(model.quality_word(0, False, [0] * 116)) == 116
+    assert weak_count(model.quality_word(0, False, [3, 4] * 58)) == 58
+
+    # mixed reliabilities, other fields untouched
+    reliabilities = [(index * 5) % 16 for index in range(116)]
+    word = model.quality_word(7, True, reliabilities)
+    assert weak_count(word) == sum(1 for value in reliabilities if value <= 3)
+    assert (word >> 16) & 0x7FF == sum(reliabilities)
+    assert word & 0x1F == 7 | 16
+    assert (word >> 12) & 0xF == 0 and word >> 27 == 0
+
+    # one weak decision at either end of the burst
+    assert weak_count(model.quality_word(0, False, [2] + [9] * 115)) == 1
+    assert weak_count(model.quality_word(0, False, [9] * 115 + [1])) == 1
+
+
+def test_weak_count_of_bursts():
+    # a weaker desired signal lowers every reliability, from none to all weak
+    rng = np.random.default_rng(12)
+    counts = []
+    for scale in (1.0, 0.65, 0.25):
+        taps = [(tap_i * scale, tap_q * scale) for tap_i, tap_q in generator.DESIRED_TAPS]
+        burst = generator.generate_burst(rng, 2, 0, desired_taps=taps)
+        result = model.process_burst(burst["samples"], 2, 0, CFAR_MULTIPLIER, model.coefficient_set(2, 0),
+                                     9, 11, 6)
+        reliabilities = [reliability for _, reliability in result.decisions]
+        count = weak_count(result.quality)
+        assert count == sum(1 for value in reliabilities if value < 4)
+        assert result.beats[20][0] == result.quality
+        counts.append(count)
+    assert counts[0] == 0 and 0 < counts[1] < 116 and counts[2] == 116
 
 
 # ---------------------------------------------------------------------------
diff --git a/rtl/acic_detector.sv b/rtl/acic_detector.sv
index 1166b79..7438244 100644
--- a/rtl/acic_detector.sv
+++ b/rtl/acic_detector.sv
@@ -177,6 +177,7 @@ module acic_detector #(
     logic        output_idle;
     logic        output_ready;
     logic [10:0] reliability_sum;
+    logic [6:0]  weak_count;
 
     acic_traceback #(
         .LANES (LANES)
@@ -196,6 +197,7 @@ module acic_detector #(
         .survivor_rdata   (survivor_rdata),
         .interferer_bits  (interferer_bits),
         .reliability_sum  (reliability_sum),
+        .weak_count       (weak_count),
         .done             (done),
         .output_ready     (output_ready)
     );
@@ -219,6 +221,7 @@ module acic_detector #(
         .detected        (detected),
         .load            (output_ready),
         .reliability_sum (reliability_sum),
+        .weak_count      (weak_count),
         .idle            (output_idle),
         .read_request    (stream_request),
         .read_address    (stream_address),
diff --git a/rtl/acic_stream_out.sv b/rtl/acic_stream_out.sv
index a0a7c5e..0b48706 100644
--- a/rtl/acic_stream_out.sv
+++ b/rtl/acic_stream_out.sv
@@ -17,6 +17,7 @@ module acic_stream_out (
     // Output region filled
     input  logic          load,
     input  logic [10:0]   reliability_sum,
+    input  logic [6:0]    weak_count,
     output logic          idle,
 
     // Survivor memory, lowest priority
@@ -41,7 +42,7 @@ module acic_stream_out (
     logic        pending_clk;
     logic        active_clk;
     logic [11:0] pending;
-    logic [22:0] active;
+    logic [29:0] active;
 
     acic_clock_gate u_pending_gate (
         .clk       (clk),
@@ -61,7 +62,7 @@ module acic_stream_out (
         pending <= {detected, matrix_set, timeslot, carrier};
 
     always_ff @(posedge active_clk)
-        active <= {reliability_sum, pending};
+        active <= {weak_count, reliability_sum, pending};
 
     assign m_axis_tuser = {1'b0, active[6:0]};
 
@@ -134,7 +135,8 @@ module acic_stream_out (
         end
     end
 
-    // Quality word: set in 3:0, interferer in 4, reliability sum in 26:16
+    // Quality word: set in 3:0, interferer in 4, weak decisions in 11:5,
+    // reliability sum in 26:16
     logic data_clk;
     logic data_load;
 
@@ -151,7 +153,7 @@ module acic_stream_out (
         if (state == SECOND)
             m_axis_tdata <= read_data;
         else
-            m_axis_tdata <= {5'd0, active[22:12], 11'd0, active[11], active[10:7]};
+            m_axis_tdata <= {5'd0, active[22:12], 4'd0, active[29:23], active[11], active[10:7]};
     end
 
 endmodule
diff --git a/rtl/acic_traceback.sv b/rtl/acic_traceback.sv
index 6c147de..9cf4ce2 100644
--- a/rtl/acic_traceback.sv
+++ b/rtl/acic_traceback.sv
@@ -24,6 +24,7 @@ module acic_traceback #(
 
     output logic [147:0]  interferer_bits,
     output logic [10:0]   reliability_sum,
+    output logic [6:0]    weak_count,
     output logic          done,
     output logic          output_ready
 );
@@ -37,6 +38,7 @@ module acic_traceback #(
     localparam logic [7:0] LAST_WORD_ONE  = 8'd2;
     localparam logic [7:0] LAST_WORD_TWO  = 8'd7;
     localparam logic [7:0] OUTPUT_BASE    = 8'd148;
+    localparam logic [3:0] WEAK_LIMIT     = 4'd4;
 
     // -----------------------------------------------------------------------
     // Control
@@ -244,14 +246,18 @@ module acic_traceback #(
             position        <= 3'd0;
             output_word     <= 5'd0;
             reliability_sum <= 11'd0;
+            weak_count      <= 7'd0;
         end else if (start) begin
             position        <= 3'd1;
             output_word     <= 5'd19;
             reliability_sum <= 11'd0;
+            weak_count      <= 7'd0;
         end else begin
             if (packing) begin
                 position        <= (position == 3'd0) ? 3'd5 : position - 3'd1;
                 reliability_sum <= reliability_sum + 11'(item[4:1]);
+                if (item[4:1] < WEAK_LIMIT)
+                    weak_count <= weak_count + 7'd1;
             end
             if (survivor_write)
                 output_word <= output_word - 5'd1;
diff --git a/tb/acic_tb.sv b/tb/acic_tb.sv
index 55ce272..b20a4b8 100644
--- a/tb/acic_tb.sv
+++ b/tb/acic_tb.sv
@@ -149,6 +149,7 @@ module acic_tb;
   logic [31:0] output_info   [4 * MAX_OUTPUTS];
 
   string test_name = "workload";
+  string case_root = "tests/cases";
   string case_path;
   real   period_ns = 7.30;
 
@@ -1175,7 +1176,8 @@ module acic_tb;
     for (int g = 0; g < 256; g++) group_new[g] = 1'b0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    case_path = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    case_path = {case_root, "/", test_name, "/"};
     $readmemh({case_path, "commands.hex"}, command_words);
     $readmemh({case_path, "inputs.hex"}, input_beats);
     $readmemh({case_path, "bursts.hex"}, input_index);
diff --git a/tests/cases/backpressure/expected.hex b/tests/cases/backpressure/expected.hex
index b261380..5188d2f 100644
--- a/tests/cases/backpressure/expected.hex
+++ b/tests/cases/backpressure/expected.hex
@@ -21,7 +21,7 @@
 01012631cc6
 0100c731d26
 010000000a6
-110016e0010
+110016e0b30
 // output 0 carrier 0 timeslot 1, new
 010127398e7
 0100e639d27
@@ -43,7 +43,7 @@
 01012631cc6
 0100c731d26
 010000000a6
-110016e0010
+110016e0b30
 // output 1 carrier 1 timeslot 1, old
 0113dbd6bba
 01135bdefb8
@@ -153,7 +153,7 @@
 01320e89865
 0130ca4b4c2
 013000000ea
-11302760013
+11302760373
 // output 3 carrier 3 timeslot 1, new
 0131454614a
 013206034ac
@@ -175,7 +175,7 @@
 01320e89865
 0130ca4b4c2
 013000000ea
-11302760013
+11302760373
 // output 4 carrier 0 timeslot 2, old
 0202528d20f
 02023295672
diff --git a/tests/cases/fast_input/expected.hex b/tests/cases/fast_input/expected.hex
index aa3edb9..7876c36 100644
--- a/tests/cases/fast_input/expected.hex
+++ b/tests/cases/fast_input/expected.hex
@@ -21,7 +21,7 @@
 0102c487562
 01015e9dad2
 0100000031a
-11003c00010
+11003c002f0
 // output 0 carrier 0 timeslot 1, new
 010305b626b
 01008645299
@@ -43,7 +43,7 @@
 0102c487562
 01015e9dad2
 0100000031a
-11003c00010
+11003c002f0
 // output 1 carrier 1 timeslot 1, old
 0113fff7bde
 0113deff3bf
@@ -109,7 +109,7 @@
 01420f83d71
 0141f084dae
 0140000022f
-11403340014
+11403340034
 // output 2 carrier 4 timeslot 1, new
 0142956ba30
 01412a6b9ce
@@ -131,7 +131,7 @@
 01420f83d71
 0141f084dae
 0140000022f
-11403340014
+11403340034
 // output 3 carrier 0 timeslot 2, old
 0203def7bde
 0203deffbdf
@@ -197,7 +197,7 @@
 02116842528
 02110a5a968
 0210000014b
-12101e90011
+12101e901d1
 // output 4 carrier 1 timeslot 2, new
 02116a4a4eb
 0211485a52a
@@ -219,7 +219,7 @@
 02116842528
 02110a5a968
 0210000014b
-12101e90011
+12101e901d1
 // output 5 carrier 4 timeslot 2, old
 02412852509
 0241285a928
@@ -285,7 +285,7 @@
 03010942509
 0300c75a928
 03000000126
-13001bf0010
+13001bf0310
 // output 6 carrier 0 timeslot 3, new
 0300e952528
 0301293a528
@@ -307,7 +307,7 @@
 03010942509
 0300c75a928
 03000000126
-13001bf0010
+13001bf0310
 // output 7 carrier 1 timeslot 3, old
 0312f6bd2f4
 031254b6735
@@ -461,7 +461,7 @@
 04104219423
 0410a409482
 041000000a1
-14100ec0011
+14100ec0c31
 // output 10 carrier 1 timeslot 4, new
 0410c411084
 04114b30509
@@ -483,7 +483,7 @@
 04104219423
 0410a409482
 041000000a1
-14100ec0011
+14100ec0c31
 // output 11 carrier 0 timeslot 4, old
 0403dff73ff
 0402ffae3de
diff --git a/tests/cases/malformed/expected.hex b/tests/cases/malformed/expected.hex
index 854b5a0..3aeb989 100644
--- a/tests/cases/malformed/expected.hex
+++ b/tests/cases/malformed/expected.hex
@@ -109,7 +109,7 @@
 05210942126
 0521084a4cb
 05200000147
-15201bc0002
+15201bc0522
 // output 2 carrier 2 timeslot 5, new
 05212841d69
 05210642166
@@ -131,7 +131,7 @@
 05210942126
 0521084a4cb
 05200000147
-15201bc0002
+15201bc0522
 // output 3 carrier 4 timeslot 5, old
 0543deffbdf
 0543def7bfe
@@ -285,7 +285,7 @@
 06112942107
 06116a4a54b
 06100000108
-16101f10011
+16101f10131
 // output 6 carrier 1 timeslot 6, new
 0611093ad4a
 0610e84a90b
@@ -307,7 +307,7 @@
 06112942107
 06116a4a54b
 06100000108
-16101f10011
+16101f10131
 // output 7 carrier 2 timeslot 6, old
 0621f58d635
 0622308c235
@@ -505,7 +505,7 @@
 0001274a129
 0001284a529
 00000000128
-10001cf0000
+10001cf0040
 // output 11 carrier 0 timeslot 0, new
 00010842529
 00012852508
@@ -527,7 +527,7 @@
 0001274a129
 0001284a529
 00000000128
-10001cf0000
+10001cf0040
 // output 12 carrier 1 timeslot 0, old
 0013bbc6f9d
 00135beef9c
@@ -593,7 +593,7 @@
 00212832528
 0021263a106
 00200000108
-10201b50002
+10201b50382
 // output 13 carrier 2 timeslot 0, new
 0020e642506
 002129420c8
@@ -615,7 +615,7 @@
 00212832528
 0021263a106
 00200000108
-10201b50002
+10201b50382
 // output 14 carrier 4 timeslot 0, old
 00408531ce4
 004087310e7
@@ -637,7 +637,7 @@
 0040c5318c5
 0040c631ce6
 004000000e5
-10401480014
+10401480e94
 // output 14 carrier 4 timeslot 0, new
 00408531ce4
 004087310e7
@@ -659,4 +659,4 @@
 0040c5318c5
 0040c631ce6
 004000000e5
-10401480014
+10401480e94
diff --git a/tests/cases/mask_change/expected.hex b/tests/cases/mask_change/expected.hex
index fe6299c..d1b5252 100644
--- a/tests/cases/mask_change/expected.hex
+++ b/tests/cases/mask_change/expected.hex
@@ -21,7 +21,7 @@
 02016b4a54b
 02010b4a929
 02000000109
-12002010010
+120020100d0
 // output 0 carrier 0 timeslot 2, new
 0201083a109
 0201483250b
@@ -43,7 +43,7 @@
 02016b4a54b
 02010b4a929
 02000000109
-12002010010
+120020100d0
 // output 1 carrier 1 timeslot 2, old
 0210a629464
 0210a3108a5
@@ -65,7 +65,7 @@
 02108429084
 02100521484
 021000000a3
-12100e00011
+12100e00e91
 // output 1 carrier 1 timeslot 2, new
 0210a629464
 0210a3108a5
@@ -87,7 +87,7 @@
 02108429084
 02100521484
 021000000a3
-12100e00011
+12100e00e91
 // output 2 carrier 2 timeslot 2, old
 0221cf731ef
 0221d08bdce
@@ -153,7 +153,7 @@
 0233c8f7f42
 0232a1ab13f
 0230000020f
-12304360013
+12304360313
 // output 3 carrier 3 timeslot 2, new
 023263f0f9f
 02307f3efd5
@@ -175,7 +175,7 @@
 0233c8f7f42
 0232a1ab13f
 0230000020f
-12304360013
+12304360313
 // output 4 carrier 4 timeslot 2, old
 0241d8b7bf9
 0243def7fd5
@@ -197,7 +197,7 @@
 0243096c3de
 0243dfcaffb
 0240000029f
-124056e0010
+124056e0050
 // output 4 carrier 4 timeslot 2, new
 0241d8b7bf9
 0243def7fd5
@@ -219,7 +219,7 @@
 0243096c3de
 0243dfcaffb
 0240000029f
-124056e0010
+124056e0050
 // output 5 carrier 5 timeslot 2, old
 0250e5394e5
 0250c7280c4
@@ -241,7 +241,7 @@
 02512531c66
 0250a621886
 02500000087
-12501150011
+12501150db1
 // output 5 carrier 5 timeslot 2, new
 0250e5394e5
 0250c7280c4
@@ -263,7 +263,7 @@
 02512531c66
 0250a621886
 02500000087
-12501150011
+12501150db1
 // output 6 carrier 6 timeslot 2, old
 0263defe7fe
 0263dff327f
@@ -329,7 +329,7 @@
 0272145c74e
 0272a85ad72
 0270000025f
-12703660003
+127036601a3
 // output 7 carrier 7 timeslot 2, new
 0271b1b67d2
 0272544190d
@@ -351,7 +351,7 @@
 0272145c74e
 0272a85ad72
 0270000025f
-12703660003
+127036601a3
 // output 8 carrier 0 timeslot 3, old
 0303cffb7d8
 0303deff857
@@ -373,7 +373,7 @@
 0303be8f95f
 0303bff6487
 03000000145
-13004f10010
+13004f10210
 // output 8 carrier 0 timeslot 3, new
 0303cffb7d8
 0303deff857
@@ -395,7 +395,7 @@
 0303be8f95f
 0303bff6487
 03000000145
-13004f10010
+13004f10210
 // output 9 carrier 1 timeslot 3, old
 03129f835f6
 03101f83e3e
@@ -417,7 +417,7 @@
 0310cb03d86
 03116782b61
 03100000127
-13102a10010
+13102a105b0
 // output 9 carrier 1 timeslot 3, new
 03129f835f6
 03101f83e3e
@@ -439,7 +439,7 @@
 0310cb03d86
 03116782b61
 03100000127
-13102a10010
+13102a105b0
 // output 10 carrier 2 timeslot 3, old
 03226b924ab
 0320f52b8e7
@@ -461,7 +461,7 @@
 0322e7c34d4
 0320d689f04
 03200000168
-13202a10010
+13202a10550
 // output 10 carrier 2 timeslot 3, new
 03226b924ab
 0320f52b8e7
@@ -483,7 +483,7 @@
 0322e7c34d4
 0320d689f04
 03200000168
-13202a10010
+13202a10550
 // output 11 carrier 3 timeslot 3, old
 03307361264
 03300b3a8b1
@@ -505,7 +505,7 @@
 03307044492
 0332239b055
 03300000105
-133021b0010
+133021b0610
 // output 11 carrier 3 timeslot 3, new
 03307361264
 03300b3a8b1
@@ -527,7 +527,7 @@
 03307044492
 0332239b055
 03300000105
-133021b0010
+133021b0610
 // output 12 carrier 4 timeslot 3, old
 0340ab71e23
 034220989f8
@@ -549,7 +549,7 @@
 0341c000147
 0340c220c23
 034000002ce
-13402170010
+13402170790
 // output 12 carrier 4 timeslot 3, new
 0340ab71e23
 034220989f8
@@ -571,4 +571,4 @@
 0341c000147
 0340c220c23
 034000002ce
-13402170010
+13402170790
diff --git a/tests/cases/reconfigure/expected.hex b/tests/cases/reconfigure/expected.hex
index 3042346..08e4a01 100644
--- a/tests/cases/reconfigure/expected.hex
+++ b/tests/cases/reconfigure/expected.hex
@@ -65,7 +65,7 @@
 0110a230404
 01100228481
 01100000023
-111007a001c
+111007a0e9c
 // output 1 carrier 1 timeslot 1, new
 01100029881
 01106121063
@@ -87,7 +87,7 @@
 0110a230404
 01100228481
 01100000023
-111007a001c
+111007a0e9c
 // output 2 carrier 2 timeslot 1, old
 0123349b98a
 0121d3bb612
@@ -197,7 +197,7 @@
 0200c521cc6
 0200e529d26
 020000000e9
-12001590010
+12001590c30
 // output 4 carrier 0 timeslot 2, new
 0200c6320a7
 0200c63a0c9
@@ -219,7 +219,7 @@
 0200c521cc6
 0200e529d26
 020000000e9
-12001590010
+12001590c30
 // output 5 carrier 1 timeslot 2, old
 02116812992
 0210abdb370
@@ -241,7 +241,7 @@
 0210260b972
 0211e620582
 0210000008a
-12101e0000c
+12101e0074c
 // output 5 carrier 1 timeslot 2, new
 021082288c6
 02106739443
@@ -263,7 +263,7 @@
 02104630001
 02100319085
 021000000c2
-12100b3001c
+12100b30d5c
 // output 6 carrier 2 timeslot 2, old
 0223fffebca
 02213f5ffff
@@ -285,7 +285,7 @@
 0223feffa5e
 0223ffffbff
 022000003ff
-12205ad0002
+12205ad00c2
 // output 6 carrier 2 timeslot 2, new
 0223fffebca
 02213f5ffff
@@ -307,7 +307,7 @@
 0223feffa5e
 0223ffffbff
 022000003ff
-12205ad0002
+12205ad00c2
 // output 7 carrier 3 timeslot 2, old
 023080188e0
 023122408e2
@@ -329,7 +329,7 @@
 02312a010a1
 02318b28401
 02300000084
-12300d40001
+12300d40be1
 // output 7 carrier 3 timeslot 2, new
 023080188e0
 023122408e2
@@ -351,7 +351,7 @@
 02312a010a1
 02318b28401
 02300000084
-12300d40001
+12300d40be1
 // output 8 carrier 0 timeslot 3, old
 0302b5ad675
 0302b4a5692
@@ -483,7 +483,7 @@
 0320e31a483
 0320e030420
 032000000a2
-13200a7001c
+13200a70dfc
 // output 11 carrier 3 timeslot 3, old
 0330873a4a9
 033086290c5
@@ -505,7 +505,7 @@
 03310232d01
 03308a58c84
 03300000085
-13301700001
+133017008c1
 // output 11 carrier 3 timeslot 3, new
 0330873a4a9
 033086290c5
@@ -527,7 +527,7 @@
 03310232d01
 03308a58c84
 03300000085
-13301700001
+133017008c1
 // output 12 carrier 0 timeslot 5, old
 05031ffcfde
 05020b37ffe
@@ -549,7 +549,7 @@
 0503de8dfd6
 0503def79be
 05000000182
-150056b0004
+150056b0144
 // output 12 carrier 0 timeslot 5, new
 05031ffcfde
 05020b37ffe
@@ -571,7 +571,7 @@
 0503de8dfd6
 0503def79be
 05000000182
-150056b0004
+150056b0144
 // output 13 carrier 1 timeslot 5, old
 05113ffc523
 0513e3fffa9
@@ -593,7 +593,7 @@
 0513fffffff
 0513fffffff
 051000003ff
-15105f60015
+15105f600d5
 // output 13 carrier 1 timeslot 5, new
 05113ffc523
 0513e3fffa9
@@ -615,7 +615,7 @@
 0513fffffff
 0513fffffff
 051000003ff
-15105f60015
+15105f600d5
 // output 14 carrier 2 timeslot 5, old
 0523edf7bdf
 0523fea73ff
@@ -637,7 +637,7 @@
 0523e5ffbde
 0523e424bde
 0520000027f
-15204e70016
+15204e70276
 // output 14 carrier 2 timeslot 5, new
 0523edf7bdf
 0523fea73ff
@@ -659,7 +659,7 @@
 0523e5ffbde
 0523e424bde
 0520000027f
-15204e70016
+15204e70276
 // output 15 carrier 3 timeslot 5, old
 0533fffffff
 0533fffffff
@@ -725,7 +725,7 @@
 0603fff7bdf
 0603fef5fde
 060000003fe
-16006470004
+16006470084
 // output 16 carrier 0 timeslot 6, new
 0603fff7ffe
 0603dfffbdf
@@ -747,7 +747,7 @@
 0603fff7bdf
 0603fef5fde
 060000003fe
-16006470004
+16006470084
 // output 17 carrier 1 timeslot 6, old
 0613cbf23f0
 06101fffb5e
@@ -769,7 +769,7 @@
 06136badd1f
 06105ff4198
 061000003ff
-16105010015
+161050101b5
 // output 17 carrier 1 timeslot 6, new
 0613cbf23f0
 06101fffb5e
@@ -791,7 +791,7 @@
 06136badd1f
 06105ff4198
 061000003ff
-16105010015
+161050101b5
 // output 18 carrier 2 timeslot 6, old
 0623fffffff
 0623fffffff
@@ -857,7 +857,7 @@
 0633fffafff
 0633fffffff
 063000003ff
-16306130007
+16306130107
 // output 19 carrier 3 timeslot 6, new
 0630a7fdffe
 0633ffff7b1
@@ -879,4 +879,4 @@
 0633fffafff
 0633fffffff
 063000003ff
-16306130007
+16306130107
diff --git a/tests/cases/reset_cfg/expected.hex b/tests/cases/reset_cfg/expected.hex
index a03129c..b455233 100644
--- a/tests/cases/reset_cfg/expected.hex
+++ b/tests/cases/reset_cfg/expected.hex
@@ -87,7 +87,7 @@
 01104365dc9
 01118229c60
 01100000065
-111017f0010
+111017f08b0
 // output 2 carrier 2 timeslot 1, old
 0122d6b5ef6
 0122d6bdef6
@@ -131,7 +131,7 @@
 01200608065
 01204428808
 01200000006
-11200be0000
+11200be0da0
 // output 3 carrier 0 timeslot 2, old
 0203dff7bdf
 0203ffffbde
@@ -175,7 +175,7 @@
 020187b2727
 020265414e9
 02000000094
-12002de0010
+12002de0410
 // output 4 carrier 1 timeslot 2, old
 0212958cdf3
 02126e84a73
@@ -219,7 +219,7 @@
 0211c318d24
 0210a908aa0
 02100000068
-12101480010
+12101480910
 // output 5 carrier 2 timeslot 2, old
 02208801887
 0220a5210e0
@@ -241,7 +241,7 @@
 0220e521d00
 0220063a9ec
 02200000088
-12201440002
+12201440a62
 // output 5 carrier 2 timeslot 2, new
 02204000041
 02206010460
@@ -263,7 +263,7 @@
 02204510421
 02200210000
 02200000000
-12200330000
+12200330e80
 // output 6 carrier 0 timeslot 3, old
 030297a6295
 030317ade96
@@ -395,7 +395,7 @@
 04131980d08
 041187ac14d
 04100000023
-14101e10010
+14101e105d0
 // output 9 carrier 2 timeslot 4, old
 04214270123
 0422a830c06
@@ -417,7 +417,7 @@
 042002521ca
 04210a43e4f
 04200000136
-142028a0002
+142028a04c2
 // output 9 carrier 2 timeslot 4, new
 0421217288d
 0420892ad87
@@ -439,7 +439,7 @@
 04216832ca1
 0421031e3be
 04200000007
-14202680010
+14202680670
 // output 10 carrier 0 timeslot 5, old
 05012942529
 05012842129
@@ -505,7 +505,7 @@
 0510510a54a
 05120610800
 051000001ad
-15101b10010
+15101b10710
 // output 11 carrier 1 timeslot 5, new
 05118d09581
 05102502e28
@@ -527,7 +527,7 @@
 0510510a54a
 05120610800
 051000001ad
-15101b10010
+15101b10710
 // output 12 carrier 2 timeslot 5, old
 0521b27c5ce
 0522b2655cb
@@ -615,7 +615,7 @@
 0601741900a
 0600e3611cb
 06000000050
-16001ef0010
+16001ef0690
 // output 14 carrier 0 timeslot 7, old
 0703e01291e
 0700bb639d6
@@ -637,7 +637,7 @@
 0702c7df92d
 0702d361f2a
 07000000021
-170038f0010
+170038f03b0
 // output 14 carrier 0 timeslot 7, new
 0703e01291e
 0700bb639d6
@@ -659,7 +659,7 @@
 0702c7df92d
 0702d361f2a
 07000000021
-170038f0010
+170038f03b0
 // output 15 carrier 1 timeslot 7, old
 0712ad1655e
 0713fffefe4
@@ -681,7 +681,7 @@
 071330f7fdf
 07132637dae
 0710000039d
-17105160010
+171051601b0
 // output 15 carrier 1 timeslot 7, new
 0712ad1655e
 0713fffefe4
@@ -703,7 +703,7 @@
 071330f7fdf
 07132637dae
 0710000039d
-17105160010
+171051601b0
 // output 16 carrier 2 timeslot 7, old
 07226d72ded
 0720c920204
@@ -725,7 +725,7 @@
 0720892e224
 07214461b2e
 072000003cd
-17202ad0010
+17202ad0490
 // output 16 carrier 2 timeslot 7, new
 07226d72ded
 0720c920204
@@ -747,4 +747,4 @@
 0720892e224
 07214461b2e
 072000003cd
-17202ad0010
+17202ad0490
diff --git a/tests/cases/reset_core/expected.hex b/tests/cases/reset_core/expected.hex
index 159b0fa..7e584e7 100644
--- a/tests/cases/reset_core/expected.hex
+++ b/tests/cases/reset_core/expected.hex
@@ -197,7 +197,7 @@
 0210c4424c7
 0211063a4e7
 02100000127
-121015c0011
+121015c0b11
 // output 4 carrier 1 timeslot 2, new
 02112a5a929
 0210a7494e8
@@ -219,7 +219,7 @@
 0210c4424c7
 0211063a4e7
 02100000127
-121015c0011
+121015c0b11
 // output 5 carrier 2 timeslot 2, old
 0223fefffdf
 0223fef7bdf
@@ -285,7 +285,7 @@
 0300b02cc9e
 03036fb61b5
 030000001fe
-13004f60010
+13004f600f0
 // output 6 carrier 0 timeslot 3, new
 03022dc7b37
 0303cc7ff1e
@@ -307,7 +307,7 @@
 0300b02cc9e
 03036fb61b5
 030000001fe
-13004f60010
+13004f600f0
 // output 7 carrier 1 timeslot 3, old
 03114b52d6a
 03114a5ad4b
@@ -549,7 +549,7 @@
 05014c5216a
 0501695294b
 0500000018a
-15002340000
+15002340020
 // output 12 carrier 0 timeslot 5, new
 05010d4a90b
 0501664ad6b
@@ -571,7 +571,7 @@
 05014c5216a
 0501695294b
 0500000018a
-15002340000
+15002340020
 // output 13 carrier 1 timeslot 5, old
 0513deef35c
 05119bbfbbe
@@ -593,7 +593,7 @@
 0512d7e7ca3
 05139efdf9e
 051000003fe
-15105960011
+151059600d1
 // output 13 carrier 1 timeslot 5, new
 0513deef35c
 05119bbfbbe
@@ -615,7 +615,7 @@
 0512d7e7ca3
 05139efdf9e
 051000003fe
-15105960011
+151059600d1
 // output 14 carrier 2 timeslot 5, old
 0521f183df0
 0521ee8ba0f
diff --git a/tests/cases/silence/expected.hex b/tests/cases/silence/expected.hex
index 6630c69..0332012 100644
--- a/tests/cases/silence/expected.hex
+++ b/tests/cases/silence/expected.hex
@@ -21,7 +21,7 @@
 0000a821002
 0001059c163
 0000000014d
-10001b70000
+10001b70620
 // output 0 carrier 0 timeslot 0, new
 0000c71a180
 00016e6a908
@@ -43,7 +43,7 @@
 0000a821002
 0001059c163
 0000000014d
-10001b70000
+10001b70620
 // output 1 carrier 3 timeslot 0, old
 00326ca1d6a
 0032ea6a62a
@@ -65,7 +65,7 @@
 00325022174
 0031f144689
 003000001d3
-10302de0013
+10302de0233
 // output 1 carrier 3 timeslot 0, new
 00326ca1d6a
 0032ea6a62a
@@ -87,7 +87,7 @@
 00325022174
 0031f144689
 003000001d3
-10302de0013
+10302de0233
 // output 2 carrier 0 timeslot 4, old
 0400e631d27
 0400c7398e6
@@ -109,7 +109,7 @@
 0400e749cc6
 0400c6398e6
 040000000c5
-140015f0000
+140015f0c60
 // output 2 carrier 0 timeslot 4, new
 0400e631d27
 0400c7398e6
@@ -131,7 +131,7 @@
 0400e749cc6
 0400c6398e6
 040000000c5
-140015f0000
+140015f0c60
 // output 3 carrier 3 timeslot 4, old
 0431c85ad6a
 04314b2464f
@@ -153,7 +153,7 @@
 0431259025d
 04336e3d5cd
 043000000d2
-14302d60013
+14302d602f3
 // output 3 carrier 3 timeslot 4, new
 0431c85ad6a
 04314b2464f
@@ -175,7 +175,7 @@
 0431259025d
 04336e3d5cd
 043000000d2
-14302d60013
+14302d602f3
 // output 4 carrier 0 timeslot 4, old
 0403dcf7fdd
 0401fc77afd
@@ -197,7 +197,7 @@
 0403c4f7d76
 04015efb6c8
 0400000013f
-14005910000
+140059100e0
 // output 4 carrier 0 timeslot 4, new
 0403dcf7fdd
 0401fc77afd
@@ -219,7 +219,7 @@
 0403c4f7d76
 04015efb6c8
 0400000013f
-14005910000
+140059100e0
 // output 5 carrier 3 timeslot 4, old
 0431495296b
 04314a5ad4b
@@ -285,7 +285,7 @@
 0601486256a
 06016b5b54b
 0600000016c
-16002360000
+16002360060
 // output 6 carrier 0 timeslot 6, new
 06016b5ad6b
 06012852d29
@@ -307,7 +307,7 @@
 0601486256a
 06016b5b54b
 0600000016c
-16002360000
+16002360060
 // output 7 carrier 3 timeslot 7, old
 0730e5314e9
 0730c731ce6
@@ -329,7 +329,7 @@
 073126218c6
 073086390c6
 073000000e7
-17301500013
+17301500d93
 // output 7 carrier 3 timeslot 7, new
 0730e5314e9
 0730c731ce6
@@ -351,7 +351,7 @@
 073126218c6
 073086390c6
 073000000e7
-17301500013
+17301500d93
 // output 8 carrier 0 timeslot 0, old
 00020e8ca6e
 00022f6bdf1
@@ -549,7 +549,7 @@
 02014b8b80e
 0201c36918f
 02000000127
-12002570000
+120025703e0
 // output 12 carrier 0 timeslot 2, new
 02017362c67
 02012c699ea
@@ -571,7 +571,7 @@
 02014b8b80e
 0201c36918f
 02000000127
-12002570000
+120025703e0
 // output 13 carrier 3 timeslot 2, old
 02316a5ad69
 02314a52d4c
diff --git a/tests/cases/workload/expected.hex b/tests/cases/workload/expected.hex
index be96a8b..2679122 100644
--- a/tests/cases/workload/expected.hex
+++ b/tests/cases/workload/expected.hex
@@ -65,7 +65,7 @@
 0310c4494e3
 0310c631ca4
 031000000e5
-13101370011
+13101370df1
 // output 1 carrier 1 timeslot 3, new
 0310e439ce7
 0310c6218c9
@@ -87,7 +87,7 @@
 0310c4494e3
 0310c631ca4
 031000000e5
-13101370011
+13101370df1
 // output 2 carrier 2 timeslot 3, old
 03216b5a569
 0320e831dab
@@ -109,7 +109,7 @@
 0321485218b
 03212f4a50b
 03200000109
-13202030012
+132020302d2
 // output 2 carrier 2 timeslot 3, new
 03216b5a569
 0320e831dab
@@ -131,7 +131,7 @@
 0321485218b
 03212f4a50b
 03200000109
-13202030012
+132020302d2
 // output 3 carrier 3 timeslot 3, old
 033334f7fd9
 03333ea7bfe
@@ -153,7 +153,7 @@
 0333feffbf1
 0333cfefe1e
 0330000037f
-13305bf0013
+13305bf0053
 // output 3 carrier 3 timeslot 3, new
 033334f7fd9
 03333ea7bfe
@@ -175,7 +175,7 @@
 0333feffbf1
 0333cfefe1e
 0330000037f
-13305bf0013
+13305bf0053
 // output 4 carrier 4 timeslot 3, old
 0340e631cc6
 0340c729887
@@ -197,7 +197,7 @@
 0340e6318c6
 0340c6318e6
 034000000e6
-13401580014
+13401580e94
 // output 4 carrier 4 timeslot 3, new
 0340e631cc6
 0340c729887
@@ -219,7 +219,7 @@
 0340e6318c6
 0340c6318e6
 034000000e6
-13401580014
+13401580e94
 // output 5 carrier 5 timeslot 3, old
 0352168d276
 0352d1a66b1
@@ -329,7 +329,7 @@
 03712c7adaf
 0370c429528
 03700000167
-13701e30007
+13701e30527
 // output 7 carrier 7 timeslot 3, new
 0370aa53105
 03710519c00
@@ -351,7 +351,7 @@
 03712c7adaf
 0370c429528
 03700000167
-13701e30007
+13701e30527
 // output 8 carrier 8 timeslot 3, old
 03818b6354a
 03818d62d8d
@@ -417,7 +417,7 @@
 0390c6398c5
 0390e6220c7
 039000000c6
-139014f0009
+139014f0e09
 // output 9 carrier 9 timeslot 3, new
 0390e7318e6
 0390a7318e7
@@ -439,7 +439,7 @@
 0390c6398c5
 0390e6220c7
 039000000c6
-139014f0009
+139014f0e09
 // output 10 carrier 10 timeslot 3, old
 03a3fff7ffe
 03a3dff7fdf
@@ -505,7 +505,7 @@
 03b0c7418e8
 03b0c64a4c7
 03b000000e9
-13b018a001b
+13b018a087b
 // output 11 carrier 11 timeslot 3, new
 03b0e9418e8
 03b0c6398e6
@@ -527,7 +527,7 @@
 03b0c7418e8
 03b0c64a4c7
 03b000000e9
-13b018a001b
+13b018a087b
 // output 12 carrier 0 timeslot 4, old
 040349df32f
 0403cd8adba
@@ -813,7 +813,7 @@
 04616b42129
 046148328c7
 04600000126
-14601f70016
+14601f70256
 // output 18 carrier 6 timeslot 4, new
 0460e85a90b
 0461494a52d
@@ -835,7 +835,7 @@
 04616b42129
 046148328c7
 04600000126
-14601f70016
+14601f70256
 // output 19 carrier 7 timeslot 4, old
 0470e951c45
 0470a349ca2
@@ -857,7 +857,7 @@
 04710411467
 04706850ceb
 047000000a2
-14701350007
+14701350a27
 // output 19 carrier 7 timeslot 4, new
 0470e951c45
 0470a349ca2
@@ -879,7 +879,7 @@
 04710411467
 04706850ceb
 047000000a2
-14701350007
+14701350a27
 // output 20 carrier 8 timeslot 4, old
 0481cf7c1d0
 0482318be31
