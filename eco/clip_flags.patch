diff -ruN a/rtl/veq_front_end.sv b/rtl/veq_front_end.sv
--- a/rtl/veq_front_end.sv
+++ b/rtl/veq_front_end.sv
@@ -9,7 +9,8 @@
   input  logic [POSITIONS*OFFSET_WIDTH-1:0]     offset,
   input  logic [POSITIONS*GAIN_WIDTH-1:0]       gain,
   output logic                                  sample_valid,
-  output logic [POSITIONS*SAMPLE_WIDTH-1:0]     sample
+  output logic [POSITIONS*SAMPLE_WIDTH-1:0]     sample,
+  output logic [POSITIONS-1:0]                  clip
 );
 
   localparam int DIFFERENCE_WIDTH = 8;
@@ -96,6 +97,9 @@
     // the rounding 128 less the rows' bias of 17 x 1920, modulo 2^16.
     assign scaled = 8'(({product_high, 4'd0} + PRODUCT_WIDTH'(product_low) + ROUND_LESS_BIAS) >> 8);
 
+    // Flag the clamp for the clip registers
+    assign clip[k] = (scaled > 8'sd31) || (scaled < -8'sd32);
+
     always_comb begin
       if (scaled > 8'sd31) begin
         clamped = 6'sd31;
diff -ruN a/rtl/veq_top.sv b/rtl/veq_top.sv
--- a/rtl/veq_top.sv
+++ b/rtl/veq_top.sv
@@ -98,6 +98,7 @@
   logic [POSITIONS*GAIN_WIDTH-1:0]   gain;
   logic                              sample_valid;
   logic [POSITIONS*SAMPLE_WIDTH-1:0] sample;
+  logic [POSITIONS-1:0]              clip;
 
   veq_front_end u_front_end (
     .rx_clk       (rx_clk),
@@ -106,7 +107,8 @@
     .offset       (offset),
     .gain         (gain),
     .sample_valid (sample_valid),
-    .sample       (sample)
+    .sample       (sample),
+    .clip         (clip)
   );
 
   // Distribution
@@ -419,13 +421,14 @@
     .rst_n      (rx_reset_n),
     .scan_en    (scan_en),
     .word       (cfg_addr),
-    .write_data (cfg_wdata[GAIN_WIDTH-1:0]),
+    .write_data (cfg_wdata),
     .write      (local_write),
     .hit        (local_hit),
     .read_only  (local_read_only),
     .read_data  (local_read_data),
     .offset     (offset),
-    .gain       (gain)
+    .gain       (gain),
+    .clip       (clip)
   );
 
   // Transmit feedthrough
diff -ruN a/rtl/veq_top_registers.sv b/rtl/veq_top_registers.sv
--- a/rtl/veq_top_registers.sv
+++ b/rtl/veq_top_registers.sv
@@ -7,16 +7,19 @@
   input  logic                              rst_n,
   input  logic                              scan_en,
   input  logic [13:0]                       word,
-  input  logic [GAIN_WIDTH-1:0]             write_data,
+  input  logic [31:0]                       write_data,
   input  logic                              write,
   output logic                              hit,
   output logic                              read_only,
   output logic [31:0]                       read_data,
   output logic [POSITIONS*OFFSET_WIDTH-1:0] offset,
-  output logic [POSITIONS*GAIN_WIDTH-1:0]   gain
+  output logic [POSITIONS*GAIN_WIDTH-1:0]   gain,
+  input  logic [POSITIONS-1:0]              clip
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h02};
+  localparam logic [13:0] CLIP_WORD = 14'h0010;
+  localparam int          CLIP_WORDS = (POSITIONS + 31) / 32;
   localparam logic [13:0] OFFSET_WORD = 14'h0040;
   localparam logic [13:0] GAIN_WORD = 14'h00c0;
   localparam logic [7:0]  GAIN_RESET = 8'd128;
@@ -35,6 +38,11 @@
   logic [BANKS-1:0]        gain_bank_selected;
   logic [OFFSET_WIDTH-1:0] offset_picked [BANKS];
   logic [GAIN_WIDTH-1:0]   gain_picked [BANKS];
+  logic [CLIP_WORDS-1:0]   clip_hit;
+  logic [CLIP_WORDS-1:0]   clip_word_selected;
+  logic                    clip_selected;
+  logic [32*CLIP_WORDS-1:0] clip_flag;
+  logic [31:0]             clip_picked;
 
   // Decode the word address
   assign id_hit = word == 14'd0;
@@ -44,6 +52,32 @@
     assign gain_hit[k] = word == GAIN_WORD + 14'(k);
   end
 
+  for (genvar w = 0; w < CLIP_WORDS; w++) begin : gen_clip_decode
+    assign clip_hit[w] = word == CLIP_WORD + 14'(w);
+  end
+
+  // Clip flags: set by every clamp, cleared by a write of 1 unless the same
+  // cycle clamps again. The word's unused bits stay 0. The word decode is
+  // registered with the banks', so that the clear reaches the flags beside
+  // the trim from registers.
+  for (genvar k = 0; k < 32 * CLIP_WORDS; k++) begin : gen_clip
+    if (k < POSITIONS) begin : gen_flag
+      logic flag;
+
+      always_ff @(posedge rx_clk) begin
+        if (!rst_n) begin
+          flag <= 1'b0;
+        end else begin
+          flag <= clip[k] || (flag && !(write && clip_word_selected[k/32] && write_data[k%32]));
+        end
+      end
+
+      assign clip_flag[k] = flag;
+    end else begin : gen_unused
+      assign clip_flag[k] = 1'b0;
+    end
+  end
+
   // Hold each register behind its own clock gate, open for a write or reset
   for (genvar k = 0; k < POSITIONS; k++) begin : gen_trim
     logic                    offset_clock;
@@ -77,7 +111,7 @@
       if (!rst_n) begin
         gain_k <= GAIN_RESET;
       end else begin
-        gain_k <= write_data;
+        gain_k <= write_data[GAIN_WIDTH-1:0];
       end
     end
 
@@ -109,6 +143,13 @@
   // comes a cycle after the word, and the rx half waits for it.
   always_ff @(posedge rx_clk) begin
     id_selected <= id_hit;
+    clip_word_selected <= clip_hit;
+    clip_picked <= '0;
+    for (int w = 0; w < CLIP_WORDS; w++) begin
+      if (word[1:0] == 2'(w)) begin
+        clip_picked <= clip_flag[32*w +: 32];
+      end
+    end
     offset_bank_selected <= offset_bank_hit;
     gain_bank_selected <= gain_bank_hit;
     for (int j = 0; j < BANKS; j++) begin
@@ -117,12 +158,14 @@
     end
   end
 
+  assign clip_selected = |clip_word_selected;
+
   // Select the bank, offsets sign-extended
-  assign hit = id_selected | (|offset_bank_selected) | (|gain_bank_selected);
+  assign hit = id_selected | clip_selected | (|offset_bank_selected) | (|gain_bank_selected);
   assign read_only = id_selected;
 
   always_comb begin
-    read_data = id_selected ? ID_VALUE : 32'd0;
+    read_data = (id_selected ? ID_VALUE : 32'd0) | ({32{clip_selected}} & clip_picked);
     for (int j = 0; j < BANKS; j++) begin
       read_data = read_data
                 | ({32{offset_bank_selected[j]}} & 32'($signed(offset_picked[j])))
