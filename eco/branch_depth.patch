Release 1.2: the branch unit's deepest paths, for timing on the kit's current cell library

The tap that each energy step adds is registered one cycle ahead, the
squares are summed as rows, and each dot's sample is registered as the
radix-4 Booth digits of its two parts, so that the dot products' multiplies
start from their partial products. The function and every cycle count are
unchanged.

diff --git a/rtl/acic_branch.sv b/rtl/acic_branch.sv
index 90c0d51..1f69bc6 100644
--- a/rtl/acic_branch.sv
+++ b/rtl/acic_branch.sv
@@ -99,23 +99,11 @@ module acic_branch #(
     logic       energy_end;
     logic       energy_init;
     logic [5:0] step;
-    logic [5:0] gray;
-    logic [5:0] following;
-    logic [2:0] flip;
     logic       symbols_go;
 
     assign energy_end  = pass_q ? (energy_count == 7'd37) : (energy_count == 7'd69);
     assign energy_init = (energy_count < 7'd6);
     assign step        = pass_q ? {energy_count[4:0] - 5'd6, 1'b0} : 6'(energy_count - 7'd6);
-    assign gray        = step ^ (step >> 1);
-    assign following   = step + (pass_q ? 6'd2 : 6'd1);
-
-    always_comb begin
-        flip = 3'd0;
-        for (int k = 5; k >= 0; k--)
-            if (following[k])
-                flip = 3'(k);
-    end
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -131,6 +119,52 @@ module acic_branch #(
         end
     end
 
+    // The tap that each step adds and its sign follow from the count and
+    // the pass alone, so they are found from the values of the next cycle
+    // and registered: the expected sample's add then starts from flops.
+    // At start they take what count 0 selects.
+    function automatic logic [7:0] tap_choice(input logic [6:0] count, input logic second_pass);
+        logic [5:0] step_of;
+        logic [5:0] gray_of;
+        logic [5:0] following_of;
+        logic [2:0] flip_of;
+        logic [5:0] select_of;
+        logic       init_of;
+        step_of      = second_pass ? {count[4:0] - 5'd6, 1'b0} : 6'(count - 7'd6);
+        gray_of      = step_of ^ (step_of >> 1);
+        following_of = step_of + (second_pass ? 6'd2 : 6'd1);
+        flip_of      = 3'd0;
+        for (int k = 5; k >= 0; k--)
+            if (following_of[k])
+                flip_of = 3'(k);
+        init_of   = (count < 7'd6);
+        select_of = '0;
+        for (int k = 0; k < 6; k++)
+            select_of[k] = init_of ? (count[2:0] == 3'(gray_tap(k))) : (flip_of == 3'(k));
+        // {initial sum, subtract, one-hot tap}
+        return {init_of, ~init_of & ~gray_of[flip_of], select_of};
+    endfunction
+
+    // Count 0 selects the same tap in both passes.
+    localparam logic [7:0] TAP_FIRST = tap_choice(7'd0, 1'b0);
+
+    logic [6:0] count_ahead;
+    logic [5:0] tap_select;
+    logic       tap_initial;
+    logic       tap_subtract;
+
+    assign count_ahead = energy_active ? energy_count + 7'd1 : energy_count;
+
+    // They are found anew in every cycle and need no reset: in operation
+    // the sums use them only in an energy sequence, which begins with
+    // start, and start loads the values of count 0.
+    always_ff @(posedge clk) begin
+        if (start)
+            {tap_initial, tap_subtract, tap_select} <= TAP_FIRST;
+        else
+            {tap_initial, tap_subtract, tap_select} <= tap_choice(count_ahead, pass_q);
+    end
+
     assign symbols_go = energy_active & energy_end;
 
     // Expected sample, updated by one tap a cycle
@@ -146,15 +180,15 @@ module acic_branch #(
         selected_i = '0;
         selected_q = '0;
         for (int k = 0; k < 6; k++) begin
-            if (energy_init ? (energy_count[2:0] == 3'(gray_tap(k))) : (flip == 3'(k))) begin
+            if (tap_select[k]) begin
                 selected_i = tap_i[12*gray_tap(k) +: 12];
                 selected_q = tap_q[12*gray_tap(k) +: 12];
             end
         end
-        if (energy_init) begin
+        if (tap_initial) begin
             change_i = 15'($signed(selected_i));
             change_q = 15'($signed(selected_q));
-        end else if (gray[flip]) begin
+        end else if (!tap_subtract) begin
             change_i = 15'($signed(selected_i)) <<< 1;
             change_q = 15'($signed(selected_q)) <<< 1;
         end else begin
@@ -225,9 +259,25 @@ module acic_branch #(
         .gated_clk (square_clk)
     );
 
+    // m^2 = sum of m(k) 4^k + sum over i < j of m(i) m(j) 2^(i+j+1): one row
+    // for each bit i, of the bits above it, and one of the diagonal. Each
+    // cross product appears once, so the rows hold 78 partial-product bits
+    // against the 144 of a 12 x 12 array.
+    function automatic logic [23:0] square12(input logic [11:0] m);
+        logic [23:0] total;
+        logic [23:0] diagonal;
+        diagonal = '0;
+        for (int k = 0; k < 12; k++)
+            diagonal[2*k] = m[k];
+        total = diagonal;
+        for (int i = 0; i < 11; i++)
+            total = total + (m[i] ? 24'((24'(m) >> (i + 1)) << (2 * i + 2)) : 24'd0);
+        return total;
+    endfunction
+
     always_ff @(posedge square_clk) begin
-        square_i     <= magnitude_i * magnitude_i;
-        square_q     <= magnitude_q * magnitude_q;
+        square_i     <= square12(magnitude_i);
+        square_q     <= square12(magnitude_q);
         square_large <= magnitude_large;
     end
 
@@ -388,13 +438,14 @@ module acic_branch #(
         working <= incoming;
 
     // The sample is selected from the working word and index of the next
-    // cycle and registered, so that the multiplies start from flops. Each
-    // dot takes its own copy to keep the fanout low, and the synthesis
-    // script keeps the copies apart.
+    // cycle and registered as the radix-4 Booth digits of its two parts,
+    // so that the multiplies start from their partial products. Each dot
+    // takes its own copy to keep the fanout low, and the synthesis script
+    // keeps the copies apart.
     logic                  sample_clk;
     logic [59:0]           working_next;
     logic [19:0]           sample_next;
-    logic [DOTS-1:0][19:0] dot_sample;
+    logic [DOTS-1:0][29:0] dot_sample;
 
     assign working_next = word_advance ? incoming : working;
 
@@ -413,8 +464,23 @@ module acic_branch #(
         .gated_clk (sample_clk)
     );
 
+    // Digit k of a 10-bit part s, from bits 2k+1, 2k and 2k-1 (bit -1 is
+    // 0), is 0, +-1 or +-2: bits 3k, 3k+1 and 3k+2 flag one, two and the
+    // sign.
+    function automatic logic [14:0] booth_digits(input logic [9:0] s);
+        logic [14:0] digits;
+        logic        below;
+        for (int k = 0; k < 5; k++) begin
+            below             = (k == 0) ? 1'b0 : s[2*k-1];
+            digits[3*k]       = s[2*k] ^ below;
+            digits[3*k + 1]   = (s[2*k+1] & ~s[2*k] & ~below) | (~s[2*k+1] & s[2*k] & below);
+            digits[3*k + 2]   = s[2*k+1];
+        end
+        return digits;
+    endfunction
+
     always_ff @(posedge sample_clk)
-        dot_sample <= {DOTS{sample_next}};
+        dot_sample <= {DOTS{booth_digits(sample_next[19:10]), booth_digits(sample_next[9:0])}};
 
     // -----------------------------------------------------------------------
     // Products x(k) = rI tI(k) + rQ tQ(k)
@@ -465,10 +531,27 @@ module acic_branch #(
         .gated_clk (parts_clk)
     );
 
+    // The signed product of a 10-bit part, given by its Booth digits, and a
+    // 12-bit tap, modulo 2^22: the sum of the five rows, each the tap, twice
+    // the tap or zero, complemented for a negative digit, with the
+    // complement's carry at the row's lowest bit.
+    function automatic logic [21:0] digits_multiply(input logic [14:0] digits, input logic [11:0] tap);
+        logic [21:0] tap_wide;
+        logic [21:0] total;
+        tap_wide = 22'($signed(tap));
+        total    = '0;
+        for (int k = 0; k < 5; k++)
+            total = total
+                  + 22'(((({22{digits[3*k]}} & tap_wide) | ({22{digits[3*k + 1]}} & (tap_wide << 1)))
+                         ^ {22{digits[3*k + 2]}}) << (2 * k))
+                  + (22'(digits[3*k + 2]) << (2 * k));
+        return total;
+    endfunction
+
     always_ff @(posedge parts_clk) begin
         for (int u = 0; u < DOTS; u++) begin
-            real_part[22*u +: 22]      <= 22'($signed(dot_sample[u][9:0]) * $signed(dot_tap_i[u]));
-            imaginary_part[22*u +: 22] <= 22'($signed(dot_sample[u][19:10]) * $signed(dot_tap_q[u]));
+            real_part[22*u +: 22]      <= digits_multiply(dot_sample[u][14:0], dot_tap_i[u]);
+            imaginary_part[22*u +: 22] <= digits_multiply(dot_sample[u][29:15], dot_tap_q[u]);
         end
     end
 
