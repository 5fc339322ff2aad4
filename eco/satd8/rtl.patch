diff --git a/rtl/imd_had.sv b/rtl/imd_had.sv
index f5a568f..0448c6a 100644
--- a/rtl/imd_had.sv
+++ b/rtl/imd_had.sv
@@ -2,13 +2,15 @@
 module imd_had
   import imd_pkg::*;
 (
-  input  logic        clk,
-  input  logic        rst,
-  input  logic        in_valid,
-  input  logic        in_second,    // rows 2 and 3
-  input  logic [87:0] in_res,       // residual (c, r) at bits 11(4r+c)+10..11(4r+c)
-  output logic        out_valid,
-  output logic [16:0] out_satd
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         in_valid,
+  input  logic         in_second,   // rows 2 and 3
+  input  logic [87:0]  in_res,      // residual (c, r) at bits 11(4r+c)+10..11(4r+c)
+  output logic         out_valid,
+  output logic [16:0]  out_satd,
+  output logic         coef_valid,  // 4x4 transform, for the 8x8 SATD
+  output logic [239:0] coef_bus     // entry i at bits 15i+14..15i
 );
 
   function automatic logic [15:0] add(input logic signed [15:0] a, input logic signed [15:0] b);
@@ -116,26 +118,58 @@ module imd_had
     total = imd_add(pair_low[31:0], pair_high[31:0], 1'b1);
   end
 
+  logic [16:0] satd_now;
+
   always_ff @(posedge clk)
-    out_satd <= total[17:1];
+    satd_now <= total[17:1];
 
   // VALID
   logic valid_rows;
   logic valid_coef;
   logic valid_group;
+  logic valid_now;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_rows <= 1'b0;
       valid_coef <= 1'b0;
       valid_group <= 1'b0;
-      out_valid <= 1'b0;
+      valid_now <= 1'b0;
     end else begin
       valid_rows <= in_valid && in_second;
       valid_coef <= valid_rows;
       valid_group <= valid_coef;
-      out_valid <= valid_group;
+      valid_now <= valid_group;
     end
   end
 
+  // TRANSFORM OUT
+  assign coef_valid = valid_coef;
+
+  always_comb begin
+    for (int i = 0; i < 16; i++)
+      coef_bus[15*i +: 15] = coef[i];
+  end
+
+  // ALIGNMENT
+  // The 4x4 SATD is delayed until imd_had8 has the 8x8 sum of its 8x8, so
+  // that the last block of an 8x8 carries both.
+  localparam int ALIGN = HAD_LAT - 4;
+
+  logic [ALIGN-1:0][16:0] satd_line;
+  logic [ALIGN-1:0]       valid_line;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      valid_line <= '0;
+    else
+      valid_line <= {valid_line[ALIGN-2:0], valid_now};
+  end
+
+  always_ff @(posedge clk)
+    satd_line <= {satd_line[ALIGN-2:0], satd_now};
+
+  assign out_valid = valid_line[ALIGN-1];
+  assign out_satd = satd_line[ALIGN-1];
+
 endmodule
diff --git a/rtl/imd_had8.sv b/rtl/imd_had8.sv
new file mode 100644
index 0000000..e87ebb0
--- /dev/null
+++ b/rtl/imd_had8.sv
@@ -0,0 +1,318 @@
+// 8x8 SATD of both copies, formed from the 4x4 transforms of the four blocks of each 8x8.
+module imd_had8
+  import imd_pkg::*;
+(
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         scan_en,           // holds the store's clock gates open in shift
+  input  logic         clear,             // CU start, the next block opens an 8x8
+  input  logic         in_valid,          // one 4x4 transform of each copy
+  input  logic [239:0] in_plain,          // entry i at bits 15i+14..15i, signed
+  input  logic [239:0] in_filt,
+  output logic [19:0]  out_plain,         // (sum of abs + 2) >> 2 for one cycle, else zero
+  output logic [19:0]  out_filt
+);
+
+  // sum of two with one carry one
+  function automatic logic [15:0] add2(input logic [15:0] a, input logic [15:0] b,
+                                       input logic carry);
+    logic [32:0] total;
+    total = imd_add(32'(a), 32'(b), carry);
+    return total[15:0];
+  endfunction
+
+  // four operands and three carry ones through two carry-save levels
+  function automatic logic [18:0] add4(input logic [18:0] a, input logic [18:0] b,
+                                       input logic [18:0] c, input logic [18:0] d,
+                                       input logic carry0, input logic carry1,
+                                       input logic carry2);
+    logic [18:0] sum1;
+    logic [18:0] carry_vec1;
+    logic [18:0] sum2;
+    logic [18:0] carry_vec2;
+    logic [32:0] total;
+    sum1 = a ^ b ^ c;
+    carry_vec1 = (((a & b) | (a & c) | (b & c)) << 1) | 19'(carry0);
+    sum2 = sum1 ^ carry_vec1 ^ d;
+    carry_vec2 = (((sum1 & carry_vec1) | (sum1 & d) | (carry_vec1 & d)) << 1) | 19'(carry1);
+    total = imd_add(32'(sum2), 32'(carry_vec2), carry2);
+    return total[18:0];
+  endfunction
+
+  // BLOCK OF THE 8X8
+  logic [1:0] quad;                       // 0 top-left A, 1 top-right B, 2 bottom-left C, 3 bottom-right E
+  logic       bank;                       // A register of the 8x8 being filled
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      quad <= 2'd0;
+      bank <= 1'b0;
+    end else if (in_valid) begin
+      quad <= quad + 2'd1;
+      if (quad == 2'd3)
+        bank <= !bank;
+    end
+  end
+
+  // BLOCK STORE
+  // Every step reads all four blocks, for four cycles after E. The next
+  // 8x8's A can arrive two cycles after E, so A alternates between two
+  // registers. Its B, C and E arrive after the last step has read them.
+  // Each of the five stores (A in two banks, B, C, E) of both copies has a
+  // clock gate of its own, which opens for the one cycle that writes it, in
+  // place of a hold mux in front of each of its 480 flip-flops.
+  logic [15:0][14:0]      store_a0 [2];   // copy, entry, bank 0
+  logic [15:0][14:0]      store_a1 [2];   // bank 1
+  logic [15:0][14:0]      store_b [2];
+  logic [15:0][14:0]      store_c [2];
+  logic [15:0][14:0]      store_e [2];
+  logic [239:0]           incoming [2];
+  logic [4:0]             store_en;       // A bank 0, A bank 1, B, C, E
+  logic [4:0]             store_clk;
+
+  assign incoming[0] = in_plain;
+  assign incoming[1] = in_filt;
+
+  always_comb begin
+    store_en[0] = in_valid && quad == 2'd0 && !bank;
+    store_en[1] = in_valid && quad == 2'd0 && bank;
+    store_en[2] = in_valid && quad == 2'd1;
+    store_en[3] = in_valid && quad == 2'd2;
+    store_en[4] = in_valid && quad == 2'd3;
+  end
+
+  for (genvar g = 0; g < 5; g++) begin : g_store_gate
+    imd_clock_gate u_gate (
+      .clk     (clk),
+      .en      (store_en[g]),
+      .test_en (scan_en),
+      .gclk    (store_clk[g])
+    );
+  end
+
+  always_ff @(posedge store_clk[0]) begin
+    for (int copy = 0; copy < 2; copy++)
+      store_a0[copy] <= incoming[copy];
+  end
+
+  always_ff @(posedge store_clk[1]) begin
+    for (int copy = 0; copy < 2; copy++)
+      store_a1[copy] <= incoming[copy];
+  end
+
+  always_ff @(posedge store_clk[2]) begin
+    for (int copy = 0; copy < 2; copy++)
+      store_b[copy] <= incoming[copy];
+  end
+
+  always_ff @(posedge store_clk[3]) begin
+    for (int copy = 0; copy < 2; copy++)
+      store_c[copy] <= incoming[copy];
+  end
+
+  always_ff @(posedge store_clk[4]) begin
+    for (int copy = 0; copy < 2; copy++)
+      store_e[copy] <= incoming[copy];
+  end
+
+  // STEPS
+  // The quadrants of the 8x8 transform are P + R, P - R, Q + S and Q - S,
+  // with P = A + B, Q = A - B, R = C + E and S = C - E taken over the 4x4
+  // transforms. Since abs(x + y) + abs(x - y) = 2 max(abs(x), abs(y)), the
+  // sum of abs over the 8x8 is twice the sum of max(abs(P), abs(R)) and
+  // max(abs(Q), abs(S)). Step 0 takes the plus pairs of the plain copy,
+  // step 1 those of the filtered copy, steps 2 and 3 the minus pairs.
+  logic       step_start;
+  logic       step_run;
+  logic [1:0] step;
+  logic [1:0] step_next;
+  logic       step_bank;
+  logic       bank_next;
+  logic       step_copy;
+  logic       step_minus;
+
+  always_comb begin
+    step_start = in_valid && quad == 2'd3;
+    if (step_start)
+      step_next = 2'd0;
+    else if (step_run)
+      step_next = step + 2'd1;
+    else
+      step_next = step;
+    bank_next = step_start ? bank : step_bank;
+    step_copy = step[0];
+    step_minus = step[1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_run <= 1'b0;
+    end else if (step_start) begin
+      step_run <= 1'b1;
+    end else if (step_run) begin
+      step_run <= (step != 2'd3);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      step <= 2'd0;
+    else
+      step <= step_next;
+  end
+
+  always_ff @(posedge clk)
+    step_bank <= bank_next;
+
+  // One copy of the step selects per entry, since each steers about a
+  // hundred mux inputs. The keep attribute holds the copies apart.
+  logic [15:0] entry_copy;
+  logic [15:0] entry_minus;
+  logic [15:0] entry_bank;
+
+  for (genvar i = 0; i < 16; i++) begin : g_select
+    logic copy;
+    logic minus;
+    logic bank_read;
+
+    (* keep *)
+    always_ff @(posedge clk) begin
+      copy <= step_next[0];
+      minus <= step_next[1];
+      bank_read <= bank_next;
+    end
+
+    assign entry_copy[i] = copy;
+    assign entry_minus[i] = minus;
+    assign entry_bank[i] = bank_read;
+  end
+
+  // PAIRS
+  logic signed [15:0] pair_upper [16];    // P or Q
+  logic signed [15:0] pair_lower [16];    // R or S
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 16; i++) begin
+      logic [15:0] a;
+      logic [15:0] b;
+      logic [15:0] c;
+      logic [15:0] e;
+      a = 16'(signed'(entry_bank[i] ? store_a1[entry_copy[i]][i] : store_a0[entry_copy[i]][i]));
+      b = 16'(signed'(store_b[entry_copy[i]][i])) ^ {16{entry_minus[i]}};
+      c = 16'(signed'(store_c[entry_copy[i]][i]));
+      e = 16'(signed'(store_e[entry_copy[i]][i])) ^ {16{entry_minus[i]}};
+      if (step_run) begin
+        pair_upper[i] <= add2(a, b, entry_minus[i]);
+        pair_lower[i] <= add2(c, e, entry_minus[i]);
+      end
+    end
+  end
+
+  // LARGER MAGNITUDE
+  // abs(x) is x ^ sign plus sign. The pair's upper entry is the larger when
+  // its one's complement plus its sign exceeds the lower's one's complement,
+  // which is the carry of one add, and the sign goes on as a carry one.
+  logic [14:0] larger [16];
+  logic [15:0] larger_sign;
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 16; i++) begin
+      logic [14:0] upper_ones;
+      logic [14:0] lower_ones;
+      logic [14:0] lower_inverse;
+      logic [32:0] compare;
+      upper_ones = pair_upper[i][14:0] ^ {15{pair_upper[i][15]}};
+      lower_ones = pair_lower[i][14:0] ^ {15{pair_lower[i][15]}};
+      lower_inverse = ~lower_ones;
+      compare = imd_add(32'(upper_ones), 32'(lower_inverse), pair_upper[i][15]);
+      if (compare[15]) begin
+        larger[i] <= upper_ones;
+        larger_sign[i] <= pair_upper[i][15];
+      end else begin
+        larger[i] <= lower_ones;
+        larger_sign[i] <= pair_lower[i][15];
+      end
+    end
+  end
+
+  // GROUP SUMS
+  // A group of four takes three of its carry ones, and the fourth goes on
+  // to the step sum.
+  logic [16:0] group_sum [4];
+  logic [3:0]  group_rest;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      logic [18:0] total;
+      total = add4(19'(larger[4*k]), 19'(larger[4*k+1]), 19'(larger[4*k+2]), 19'(larger[4*k+3]),
+                   larger_sign[4*k], larger_sign[4*k+1], larger_sign[4*k+2]);
+      group_sum[k] <= total[16:0];
+      group_rest[k] <= larger_sign[4*k+3];
+    end
+  end
+
+  // STEP SUM
+  logic [18:0] step_sum;
+  logic        step_rest;
+
+  always_ff @(posedge clk) begin
+    step_sum <= add4(19'(group_sum[0]), 19'(group_sum[1]), 19'(group_sum[2]), 19'(group_sum[3]),
+                     group_rest[0], group_rest[1], group_rest[2]);
+    step_rest <= group_rest[3];
+  end
+
+  // ACCUMULATE
+  // The sum of the larger magnitudes is half the sum of abs, so SATD8 is
+  // (sum + 1) >> 1, and each copy starts from 1 in its first step.
+  logic [4:1] tag_valid;                  // one per stage after the step
+  logic [4:1] tag_copy;
+  logic [4:1] tag_minus;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tag_valid <= 4'd0;
+    end else begin
+      tag_valid <= {tag_valid[3:1], step_run};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tag_copy <= {tag_copy[3:1], step_copy};
+    tag_minus <= {tag_minus[3:1], step_minus};
+  end
+
+  logic [19:0] acc [2];
+  logic [19:0] acc_base;
+  logic [32:0] acc_next;
+  logic [19:0] plain_done;
+
+  always_comb begin
+    if (!tag_minus[4])
+      acc_base = 20'd1;
+    else
+      acc_base = acc[tag_copy[4]];
+    acc_next = imd_add(32'(acc_base), 32'(step_sum), step_rest);
+  end
+
+  always_ff @(posedge clk) begin
+    if (tag_valid[4])
+      acc[tag_copy[4]] <= acc_next[19:0];
+    if (tag_valid[4] && tag_minus[4] && !tag_copy[4])
+      plain_done <= acc_next[20:1];
+  end
+
+  // The plain copy finishes a cycle ahead of the filtered one and waits for it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      out_plain <= 20'd0;
+      out_filt <= 20'd0;
+    end else if (tag_valid[4] && tag_minus[4] && tag_copy[4]) begin
+      out_plain <= plain_done;
+      out_filt <= acc_next[20:1];
+    end else begin
+      out_plain <= 20'd0;
+      out_filt <= 20'd0;
+    end
+  end
+
+endmodule
diff --git a/rtl/imd_pkg.sv b/rtl/imd_pkg.sv
index bd6146f..103928d 100644
--- a/rtl/imd_pkg.sv
+++ b/rtl/imd_pkg.sv
@@ -10,7 +10,7 @@ package imd_pkg;
   localparam int PRED_LAT = 9;       // imd_pred request to out_valid
   localparam int ORIG_LAT = 2;       // imd_orig rd_en to rd_data
   localparam int TL_LAT = 2;         // imd_nbr tl_gnt to tl_data
-  localparam int HAD_LAT = 4;        // imd_had second half to out_satd
+  localparam int HAD_LAT = 11;       // imd_had second half to out_satd, and to imd_had8 out
 
   // PREDICTION TABLES
 
diff --git a/rtl/imd_rank.sv b/rtl/imd_rank.sv
index c1fb934..df31b5a 100644
--- a/rtl/imd_rank.sv
+++ b/rtl/imd_rank.sv
@@ -9,10 +9,13 @@ module imd_rank
   input  logic [15:0]  cfg_lambda,
   input  logic [519:0] cfg_rate,
   input  logic [47:0]  cfg_split_rate,
+  input  logic         cu_satd8,          // CU ranked by 8x8 SATD
 
   input  logic         satd_valid,
   input  logic [16:0]  satd_plain,
   input  logic [16:0]  satd_filt,
+  input  logic [19:0]  satd8_plain,       // zero except on the last block of an 8x8
+  input  logic [19:0]  satd8_filt,
   input  logic         satd_last,         // last block of a mode
   input  logic         satd_dt,           // derived-tree candidate, not ranked
 
@@ -26,7 +29,7 @@ module imd_rank
 
   output logic         rank_done,
   output logic [31:0]  rank_bytes,        // best first, mode in bits 6..0, flag in bit 7
-  output logic [25:0]  unsplit_cost
+  output logic [25:0]  unsplit_cost       // 4x4 cost of the best mode
 );
 
   // SATD ACCUMULATION
@@ -36,6 +39,11 @@ module imd_rank
   logic [24:0] sum_plain;
   logic [24:0] sum_filt;
   logic [6:0]  mode_now;
+  logic [24:0] acc8_plain;
+  logic [24:0] acc8_filt;
+  logic [24:0] sum8_plain;
+  logic [24:0] sum8_filt;
+  logic        rank8;
 
   logic [3:0][6:0]  best_mode;
   logic [3:0]       best_flag;
@@ -44,6 +52,9 @@ module imd_rank
   always_comb begin
     sum_plain = 25'(imd_add(32'(acc_plain), 32'(satd_plain), 1'b0));
     sum_filt = 25'(imd_add(32'(acc_filt), 32'(satd_filt), 1'b0));
+    sum8_plain = 25'(imd_add(32'(acc8_plain), 32'(satd8_plain), 1'b0));
+    sum8_filt = 25'(imd_add(32'(acc8_filt), 32'(satd8_filt), 1'b0));
+    rank8 = cu_satd8 && !satd_dt;
     mode_now = satd_dt ? best_mode[count[1:0]] : count;
   end
 
@@ -55,13 +66,19 @@ module imd_rank
     end
   end
 
+  // A mode's 8x8 sum stays below 2^23 (64 blocks of at most 130,944),
+  // because the sum of abs of an 8x8 transform is at most 64 * 8 * 1023.
   always_ff @(posedge clk) begin
     if (clear) begin
       acc_plain <= 25'd0;
       acc_filt <= 25'd0;
+      acc8_plain <= 25'd0;
+      acc8_filt <= 25'd0;
     end else if (satd_valid) begin
       acc_plain <= satd_last ? 25'd0 : sum_plain;
       acc_filt <= satd_last ? 25'd0 : sum_filt;
+      acc8_plain <= satd_last ? 25'd0 : sum8_plain;
+      acc8_filt <= satd_last ? 25'd0 : sum8_filt;
     end
   end
 
@@ -78,8 +95,10 @@ module imd_rank
   logic        e_last;
   logic [6:0]  e_mode;
   logic [7:0]  e_rate;
-  logic [25:0] e_dist0;
+  logic [25:0] e_dist0;                   // ranking basis
   logic [25:0] e_dist1;
+  logic [25:0] e_four0;                   // 4x4 basis
+  logic [25:0] e_four1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -97,10 +116,14 @@ module imd_rank
       e_rate <= cfg_split_rate[8*(split_type - 3'd1) +: 8];
       e_dist0 <= split_cost;
       e_dist1 <= split_cost;
+      e_four0 <= split_cost;
+      e_four1 <= split_cost;
     end else begin
       e_rate <= rate_ahead;
-      e_dist0 <= {1'b0, sum_plain};
-      e_dist1 <= {1'b0, sum_filt};
+      e_dist0 <= {1'b0, rank8 ? sum8_plain : sum_plain};
+      e_dist1 <= {1'b0, rank8 ? sum8_filt : sum_filt};
+      e_four0 <= {1'b0, sum_plain};
+      e_four1 <= {1'b0, sum_filt};
     end
   end
 
@@ -115,6 +138,8 @@ module imd_rank
   logic [6:0]  m_mode;
   logic [25:0] m_dist0;
   logic [25:0] m_dist1;
+  logic [25:0] m_four0;
+  logic [25:0] m_four1;
   logic [19:0] m_low;                     // lambda * rate[3:0]
   logic [19:0] m_high;                    // lambda * rate[7:4]
   logic [19:0] low_product;
@@ -153,6 +178,8 @@ module imd_rank
     m_mode <= e_mode;
     m_dist0 <= e_dist0;
     m_dist1 <= 26'(imd_add(32'(e_dist1), 32'(cfg_lambda[15:4]), 1'b0));
+    m_four0 <= e_four0;
+    m_four1 <= 26'(imd_add(32'(e_four1), 32'(cfg_lambda[15:4]), 1'b0));
     m_low <= low_product;
     m_high <= high_product;
   end
@@ -165,6 +192,8 @@ module imd_rank
   logic [6:0]  c_mode;
   logic [25:0] c_cost0;
   logic [25:0] c_cost1;
+  logic [25:0] c_four0;
+  logic [25:0] c_four1;
   logic        nibble_carry;
 
   // three operands through one carry-save level
@@ -195,12 +224,15 @@ module imd_rank
     c_mode <= m_mode;
     c_cost0 <= add3(m_dist0, 26'(m_high), 26'(m_low[19:4]), 1'b0);
     c_cost1 <= add3(m_dist1, 26'(m_high), 26'(m_low[19:4]), nibble_carry);
+    c_four0 <= add3(m_four0, 26'(m_high), 26'(m_low[19:4]), 1'b0);
+    c_four1 <= add3(m_four1, 26'(m_high), 26'(m_low[19:4]), nibble_carry);
   end
 
   // FLAG CHOICE
   logic        k_rank;
   logic        k_last;
   logic [6:0]  k_mode;
+  logic [25:0] j_four;                    // 4x4 cost with the chosen flag
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -229,6 +261,7 @@ module imd_rank
     k_mode <= c_mode;
     j_flag <= filt_less;
     j_cost <= filt_less ? c_cost1 : c_cost0;
+    j_four <= filt_less ? c_four1 : c_four0;
   end
 
   // BEST FOUR
@@ -246,6 +279,16 @@ module imd_rank
     take_new = below & ~{below[2:0], 1'b0};
   end
 
+  logic [25:0] best_four;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      best_four <= '1;
+    end else if (insert && below[0]) begin
+      best_four <= j_four;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (clear) begin
       best_cost <= '1;
@@ -286,6 +329,6 @@ module imd_rank
 
   // The split decision compares against this 4x4 cost even where the
   // ranking basis changes.
-  assign unsplit_cost = best_cost[0];
+  assign unsplit_cost = best_four;
 
 endmodule
diff --git a/rtl/imd_seq.sv b/rtl/imd_seq.sv
index 374723c..a59e40b 100644
--- a/rtl/imd_seq.sv
+++ b/rtl/imd_seq.sv
@@ -296,26 +296,48 @@ module imd_seq
   logic [16:0] satd_plain;
   logic [16:0] satd_filt;
 
+  logic         coef_valid;
+  logic [239:0] coef_plain;
+  logic [239:0] coef_filt;
+  logic [19:0]  satd8_plain;
+  logic [19:0]  satd8_filt;
+
   assign had_valid = p_valid[RES_STAGE] && !p_band[RES_STAGE];
 
   imd_had u_had_plain (
-    .clk       (clk),
-    .rst       (rst),
-    .in_valid  (had_valid),
-    .in_second (p_second[RES_STAGE]),
-    .in_res    (res_plain),
-    .out_valid (satd_valid),
-    .out_satd  (satd_plain)
+    .clk        (clk),
+    .rst        (rst),
+    .in_valid   (had_valid),
+    .in_second  (p_second[RES_STAGE]),
+    .in_res     (res_plain),
+    .out_valid  (satd_valid),
+    .out_satd   (satd_plain),
+    .coef_valid (coef_valid),
+    .coef_bus   (coef_plain)
   );
 
   imd_had u_had_filt (
+    .clk        (clk),
+    .rst        (rst),
+    .in_valid   (had_valid),
+    .in_second  (p_second[RES_STAGE]),
+    .in_res     (res_filt),
+    .out_valid  (satd_filt_valid),
+    .out_satd   (satd_filt),
+    .coef_valid (),
+    .coef_bus   (coef_filt)
+  );
+
+  imd_had8 u_had8 (
     .clk       (clk),
     .rst       (rst),
-    .in_valid  (had_valid),
-    .in_second (p_second[RES_STAGE]),
-    .in_res    (res_filt),
-    .out_valid (satd_filt_valid),
-    .out_satd  (satd_filt)
+    .scan_en   (scan_en),
+    .clear     (cu_start),
+    .in_valid  (coef_valid),
+    .in_plain  (coef_plain),
+    .in_filt   (coef_filt),
+    .out_plain (satd8_plain),
+    .out_filt  (satd8_filt)
   );
 
   always_ff @(posedge clk) begin
@@ -332,6 +354,10 @@ module imd_seq
   logic [25:0]  split_cost;
   logic [31:0]  rank_bytes;
   logic [25:0]  unsplit_cost;
+  logic         cu_satd8;
+
+  // CUs of 8x8 and larger are ranked by 8x8 SATD
+  assign cu_satd8 = (cu_wcode != 3'd0) && (cu_hcode != 3'd0);
 
   imd_rank u_rank (
     .clk            (gclk),
@@ -340,9 +366,12 @@ module imd_seq
     .cfg_lambda     (cfg_lambda),
     .cfg_rate       (cfg_rate),
     .cfg_split_rate (cfg_split_rate),
+    .cu_satd8       (cu_satd8),
     .satd_valid     (satd_valid),
     .satd_plain     (satd_plain),
     .satd_filt      (satd_filt),
+    .satd8_plain    (satd8_plain),
+    .satd8_filt     (satd8_filt),
     .satd_last      (p_mode_last[SATD_STAGE]),
     .satd_dt        (searching),
     .split_valid    (split_valid),
