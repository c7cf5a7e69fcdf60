diff --git a/rtl/acc_bank.sv b/rtl/acc_bank.sv
index e755f47..ba66447 100644
--- a/rtl/acc_bank.sv
+++ b/rtl/acc_bank.sv
@@ -2,6 +2,8 @@
 // one exponent macro. Each update is unpacked and aligned in cycles 2 and 3, added to the
 // stored block in a three-stage loop (cycles 4 to 6) and written back in cycle 7. Rows that
 // recur three or four cycles apart take their stored block from the write or hold register.
+// An update with ROUND set steps every lane's LFSR in loop stage 2 and, if the block
+// renormalizes right, rounds each lane against that lane's random bit.
 module acc_bank
   import acc_pkg::*;
 (
@@ -36,9 +38,12 @@ module acc_bank
   logic                         unpack_valid;
   logic [ROW_BITS-1:0]          unpack_row;
   logic                         unpack_first;
+  logic                         unpack_round;
   logic [LANES-1:0][31:0]       unpack_data;
   logic                         unpack_drain;
   logic [ROW_BITS-1:0]          unpack_drain_row;
+  logic                         seed_load;
+  logic [31:0]                  seed;
 
   acc_bank_ingress u_ingress (
     .core_clk         (core_clk),
@@ -47,15 +52,21 @@ module acc_bank
     .upd_valid        (upd_valid),
     .upd_row          (upd_row),
     .upd_first        (upd_first),
+    .upd_round        (upd_round),
     .upd_data         (upd_data),
     .drn_valid        (drn_valid),
     .drn_row          (drn_row),
+    .sr_seed          (sr_seed),
+    .sr_seed_load     (sr_seed_load),
     .unpack_valid     (unpack_valid),
     .unpack_row       (unpack_row),
     .unpack_first     (unpack_first),
+    .unpack_round     (unpack_round),
     .unpack_data      (unpack_data),
     .unpack_drain     (unpack_drain),
-    .unpack_drain_row (unpack_drain_row)
+    .unpack_drain_row (unpack_drain_row),
+    .seed_load        (seed_load),
+    .seed             (seed)
   );
 
   // Row pipeline and read port
@@ -69,6 +80,7 @@ module acc_bank
   logic                  shift_from_hold;
   logic                  shift_drain;
   logic                  add_valid;
+  logic                  add_round;
   logic                  norm_valid;
   logic                  write_valid;
   logic [ROW_BITS-1:0]   write_row;
@@ -80,6 +92,7 @@ module acc_bank
     .unpack_valid     (unpack_valid),
     .unpack_row       (unpack_row),
     .unpack_first     (unpack_first),
+    .unpack_round     (unpack_round),
     .unpack_drain     (unpack_drain),
     .unpack_drain_row (unpack_drain_row),
     .read_enable      (read_enable),
@@ -92,6 +105,7 @@ module acc_bank
     .shift_from_hold  (shift_from_hold),
     .shift_drain      (shift_drain),
     .add_valid        (add_valid),
+    .add_round        (add_round),
     .norm_valid       (norm_valid),
     .write_valid      (write_valid),
     .write_row        (write_row)
@@ -116,7 +130,25 @@ module acc_bank
   logic [MANT_BITS-1:0]               write_mantissas;
   logic [EXP_WORD_BITS-1:0]           write_word;
 
+  // Rounding steps once for each update with ROUND set
+  logic             add_step;
+  logic [LANES-1:0] add_random;
+
+  assign add_step = add_valid & add_round;
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    acc_bank_lfsr #(
+      .LANE (lane)
+    ) u_lfsr (
+      .core_clk   (core_clk),
+      .core_rst_n (core_rst_n),
+      .scan_en    (scan_en),
+      .step       (add_step),
+      .seed_load  (seed_load),
+      .seed       (seed),
+      .random     (add_random[lane])
+    );
+
     acc_bank_lane u_lane (
       .core_clk             (core_clk),
       .scan_en              (scan_en),
@@ -136,6 +168,8 @@ module acc_bank
       .shift_saturate       (shift_saturate),
       .shift_special        (shift_lane_special[lane]),
       .add_valid            (add_valid),
+      .add_round            (add_round),
+      .add_random           (add_random[lane]),
       .add_sign_run         (add_sign_run[lane]),
       .add_zero             (add_zero[lane]),
       .norm_valid           (norm_valid),
diff --git a/rtl/acc_bank_control.sv b/rtl/acc_bank_control.sv
index b5eb85d..46e9589 100644
--- a/rtl/acc_bank_control.sv
+++ b/rtl/acc_bank_control.sv
@@ -13,6 +13,7 @@ module acc_bank_control
   input  logic                unpack_valid,
   input  logic [ROW_BITS-1:0] unpack_row,
   input  logic                unpack_first,
+  input  logic                unpack_round,
   input  logic                unpack_drain,
   input  logic [ROW_BITS-1:0] unpack_drain_row,
 
@@ -27,6 +28,7 @@ module acc_bank_control
   output logic                shift_from_hold,
   output logic                shift_drain,
   output logic                add_valid,
+  output logic                add_round,
   output logic                norm_valid,
   output logic                write_valid,
   output logic [ROW_BITS-1:0] write_row
@@ -35,8 +37,10 @@ module acc_bank_control
   logic                align_drain;
   logic [ROW_BITS-1:0] align_row;
   logic                align_first;
+  logic                align_round;
   logic                align_hold_match;
   logic [ROW_BITS-1:0] shift_row;
+  logic                shift_round;
   logic [ROW_BITS-1:0] add_row;
   logic [ROW_BITS-1:0] norm_row;
 
@@ -106,6 +110,7 @@ module acc_bank_control
   always_ff @(posedge align_clk) begin
     align_row <= unpack_row;
     align_first <= unpack_first;
+    align_round <= unpack_round;
     align_hold_match <= hold_match;
   end
 
@@ -120,6 +125,7 @@ module acc_bank_control
   always_ff @(posedge shift_clk) begin
     shift_row <= align_row;
     shift_first <= align_first;
+    shift_round <= align_round;
     shift_from_write <= write_match;
     shift_from_hold <= align_hold_match & ~write_match;
     shift_from_macro <= align_reads & ~align_hold_match & ~write_match;
@@ -135,6 +141,7 @@ module acc_bank_control
 
   always_ff @(posedge add_clk) begin
     add_row <= shift_row;
+    add_round <= shift_round;
   end
 
   acc_clock_gate u_norm_gate (
diff --git a/rtl/acc_bank_ingress.sv b/rtl/acc_bank_ingress.sv
index 184fa52..b309520 100644
--- a/rtl/acc_bank_ingress.sv
+++ b/rtl/acc_bank_ingress.sv
@@ -9,29 +9,38 @@ module acc_bank_ingress
   input  logic                              upd_valid,
   input  logic [ROW_BITS-1:0]               upd_row,
   input  logic                              upd_first,
+  input  logic                              upd_round,
   input  logic [LANES-1:0][31:0]            upd_data,
   input  logic                              drn_valid,
   input  logic [ROW_BITS-1:0]               drn_row,
+  input  logic [31:0]                       sr_seed,
+  input  logic                              sr_seed_load,
 
   output logic                              unpack_valid,
   output logic [ROW_BITS-1:0]               unpack_row,
   output logic                              unpack_first,
+  output logic                              unpack_round,
   output logic [LANES-1:0][31:0]            unpack_data,
   output logic                              unpack_drain,
-  output logic [ROW_BITS-1:0]               unpack_drain_row
+  output logic [ROW_BITS-1:0]               unpack_drain_row,
+  output logic                              seed_load,
+  output logic [31:0]                       seed
 );
 
   logic command_clk;
   logic drain_clk;
+  logic seed_clk;
 
   // Valid bits
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       unpack_valid <= 1'b0;
       unpack_drain <= 1'b0;
+      seed_load <= 1'b0;
     end else begin
       unpack_valid <= upd_valid;
       unpack_drain <= drn_valid;
+      seed_load <= sr_seed_load;
     end
   end
 
@@ -46,6 +55,7 @@ module acc_bank_ingress
   always_ff @(posedge command_clk) begin
     unpack_row <= upd_row;
     unpack_first <= upd_first;
+    unpack_round <= upd_round;
   end
 
   // Lane data
@@ -79,4 +89,16 @@ module acc_bank_ingress
     unpack_drain_row <= drn_row;
   end
 
+  // Rounding seed, registered here because it fans out to every lane's LFSR
+  acc_clock_gate u_seed_gate (
+    .clk         (core_clk),
+    .enable      (sr_seed_load),
+    .test_enable (scan_en),
+    .gated_clk   (seed_clk)
+  );
+
+  always_ff @(posedge seed_clk) begin
+    seed <= sr_seed;
+  end
+
 endmodule
diff --git a/rtl/acc_bank_lane.sv b/rtl/acc_bank_lane.sv
index ecef24c..121513c 100644
--- a/rtl/acc_bank_lane.sv
+++ b/rtl/acc_bank_lane.sv
@@ -2,7 +2,8 @@
 // share of the three-stage add loop, and its write and hold registers. Stage 1 swaps
 // the operands so that only the one with the smaller block exponent is shifted, and
 // applies the low bits of the distance. Stage 2 applies the rest, adds and reports
-// the sign run as a thermometer code. Stage 3 renormalizes as acc_bank_exponent decides.
+// the sign run as a thermometer code. Stage 3 renormalizes as acc_bank_exponent decides,
+// and with ROUND set a right shift adds the dropped bit back when the lane's random bit is one.
 module acc_bank_lane
   import acc_pkg::*;
 (
@@ -32,6 +33,8 @@ module acc_bank_lane
 
   // Stage 2
   input  logic                  add_valid,
+  input  logic                  add_round,
+  input  logic                  add_random,
   output logic [ACC_WIDTH:1]    add_sign_run,
   output logic                  add_zero,
 
@@ -49,6 +52,7 @@ module acc_bank_lane
 
   localparam int W = ACC_WIDTH;
   localparam int COARSE_STEPS = 1 << (SHIFT_BITS - FINE_SHIFT_BITS);
+  localparam int HALF = W / 2;
 
   // Unpack
   logic        sign;
@@ -224,8 +228,19 @@ module acc_bank_lane
 
   assign add_zero = add_sign_run[W] & ~sum[W];
 
+  // Stage 2: rounding carries into both halves of the halved sum, ahead of the block's
+  // choice of a right shift. The high one is found here, from sum bits that settle well
+  // before the sign run, so that stage 3 only has two short increments.
+  logic round_low;
+  logic round_high;
+
+  assign round_low = add_round & add_random & sum[0];
+  assign round_high = round_low & (&sum[HALF:1]);
+
   logic       norm_clk;
   logic [W:0] norm_sum;
+  logic       norm_round_low;
+  logic       norm_round_high;
 
   acc_clock_gate u_norm_gate (
     .clk         (core_clk),
@@ -236,6 +251,8 @@ module acc_bank_lane
 
   always_ff @(posedge norm_clk) begin
     norm_sum <= sum;
+    norm_round_low <= round_low;
+    norm_round_high <= round_high;
   end
 
   // Stage 3: renormalize
@@ -245,8 +262,13 @@ module acc_bank_lane
   logic [W-1:0] result;
 
   assign shifted_left = norm_sum[W-1:0] << norm_count;
-  assign halved = norm_sum[W:1];
   assign saturated = (norm_sum[W] != norm_sum[W-1]) ? {norm_sum[W], {(W - 1){~norm_sum[W]}}} : norm_sum[W-1:0];
+
+  // A sum is at most 2^W - 2 and only an odd one rounds up, so the rounded half never passes
+  // 2^(W-1) - 1 and needs no clamp
+  assign halved[HALF-1:0] = norm_sum[HALF:1] + HALF'(norm_round_low);
+  assign halved[W-1:HALF] = norm_sum[W:HALF+1] + (W - HALF)'(norm_round_high);
+
   assign result = ({W{norm_left}} & shifted_left)
                 | ({W{norm_right}} & halved)
                 | ({W{norm_saturate}} & saturated);
diff --git a/rtl/acc_bank_lfsr.sv b/rtl/acc_bank_lfsr.sv
new file mode 100644
index 0000000..5d25024
--- /dev/null
+++ b/rtl/acc_bank_lfsr.sv
@@ -0,0 +1,47 @@
+// Rounding LFSR of one bank lane
+module acc_bank_lfsr #(
+  parameter int LANE = 0
+) (
+  input  logic        core_clk,
+  input  logic        core_rst_n,
+  input  logic        scan_en,
+
+  input  logic        step,
+  input  logic        seed_load,
+  input  logic [31:0] seed,
+  output logic        random
+);
+
+  // x^32 + x^22 + x^2 + x + 1
+  localparam logic [31:0] FEEDBACK = 32'h8020_0003;
+
+  // Lane key, the low 32 bits of (LANE + 1) times 0x9E3779B9
+  localparam logic [31:0] KEY = 32'(64'(LANE + 1) * 64'h9E37_79B9);
+
+  logic [31:0] state;
+  logic [31:0] stepped;
+  logic        state_clk;
+
+  assign stepped = {1'b0, state[31:1]} ^ (FEEDBACK & {32{state[0]}});
+  assign random = state[0];
+
+  // Reset is in the enable, so the gate opens for the reset value
+  acc_clock_gate u_state_gate (
+    .clk         (core_clk),
+    .enable      (step | seed_load | ~core_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (state_clk)
+  );
+
+  // A load wins over a step in the same cycle
+  always_ff @(posedge state_clk) begin
+    if (!core_rst_n) begin
+      state <= KEY | 32'd1;
+    end else if (seed_load) begin
+      state <= (seed ^ KEY) | 32'd1;
+    end else begin
+      state <= stepped;
+    end
+  end
+
+endmodule
