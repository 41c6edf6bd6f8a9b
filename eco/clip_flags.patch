diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -60,6 +60,40 @@
     assert vm.trim(0, 31, 255) == -32
 
 
+def test_trim_clip_bounds():
+    # Reset trims: only raw 127 clamps, and a low clamp needs offset 2 at raw 0
+    assert vm.trim_clip(127, 0, 128) == (31, True)
+    assert vm.trim_clip(126, 0, 128) == (31, False)
+    assert vm.trim_clip(0, 0, 128) == (-32, False)
+    assert vm.trim_clip(0, 1, 128) == (-32, False)
+    assert vm.trim_clip(0, 2, 128) == (-32, True)
+    assert vm.trim_clip(0, 0, 255) == (-32, True)
+    assert vm.trim_clip(127, -32, 255) == (31, True)
+    assert sum(vm.trim_clip(raw, 0, 128)[1] for raw in range(128)) == 1
+
+
+def test_trim_clip_agrees_with_clamp():
+    for raw in range(0, 128, 3):
+        for offset in range(-32, 32, 5):
+            for gain in range(0, 256, 17):
+                value, clipped = vm.trim_clip(raw, offset, gain)
+                scaled = (((raw - 64) - offset) * gain + 128) >> 8
+                assert value == vm.trim(raw, offset, gain)
+                assert clipped == (scaled != value)
+
+
+def test_block_clips():
+    block = [64] * vm.POSITIONS
+    block[0] = 127
+    block[40] = 0
+    block[71] = 127
+    offsets = [0] * vm.POSITIONS
+    offsets[40] = 2
+    assert vm.block_clips(block, offsets, [128] * vm.POSITIONS) == (1 << 0) | (1 << 40) | (1 << 71)
+    offsets[40] = 1
+    assert vm.block_clips(block, offsets, [128] * vm.POSITIONS) == (1 << 0) | (1 << 71)
+
+
 def test_symbol_codes():
     assert [vm.symbol(x) for x in (-32, -17, -16, -1, 0, 15, 16, 31)] == [2, 2, 3, 3, 0, 0, 1, 1]
 
@@ -353,7 +387,13 @@
 def test_register_map():
     regs = vm.register_map(5)
     by_name = {r.name: r for r in regs}
-    assert by_name["ID"].reset == 0x56450501
+    assert by_name["ID"].reset == 0x56450502
+    assert {r.name: r for r in vm.register_map(4)}["ID"].reset == 0x56450402
+    for w, width in enumerate((32, 32, 8)):
+        clip = by_name[f"CLIP[{w}]"]
+        assert (clip.address, clip.access, clip.reset, clip.width) == (0x0040 + 4 * w, "W1C", 0, width)
+    assert "CLIP[3]" not in by_name
+    assert 0x004C not in {r.address for r in regs}
     assert by_name["MU"].reset == 0x804
     assert by_name["TAP[0]"].reset == 0x00200000
     assert by_name["THR[0]"].reset == 0xFFFFF000
@@ -379,6 +419,69 @@
     assert not vm.apply_write(state, 0x1000 + 64 * 10, 1)
 
 
+# Clip flags
+
+def test_clip_flags_sticky():
+    state = vm.State.after_reset(4)
+    state.clip_cycle(1 << 3)
+    state.clip_cycle(1 << 35)
+    state.clip_cycle(0)
+    assert [state.read_clip(w) for w in range(3)] == [1 << 3, 1 << 3, 0]
+    state.clip_cycle(1 << 71)
+    assert state.read_clip(2) == 0x80
+
+
+def test_clip_write_one_to_clear():
+    state = vm.State.after_reset(4)
+    state.clips = (1 << vm.POSITIONS) - 1
+    assert [state.read_clip(w) for w in range(3)] == [0xFFFFFFFF, 0xFFFFFFFF, 0xFF]
+
+    # Writes of 0, and of the unused bits of CLIP[2], change nothing
+    for address, data in ((0x0040, 0), (0x0044, 0), (0x0048, 0), (0x0048, 0xFFFFFF00)):
+        assert vm.apply_write(state, address, data)
+        assert state.clips == (1 << vm.POSITIONS) - 1
+
+    # Bit by bit
+    for k in range(vm.POSITIONS):
+        w, j = divmod(k, 32)
+        assert vm.apply_write(state, 0x0040 + 4 * w, 1 << j)
+        assert state.clips == ((1 << vm.POSITIONS) - 1) & ~((1 << (k + 1)) - 1)
+    assert state.clips == 0
+    assert not vm.apply_write(state, 0x004C, 0xFFFFFFFF)
+
+
+def test_clip_same_cycle_keeps_flag():
+    state = vm.State.after_reset(4)
+    state.clip_cycle((1 << 5) | (1 << 6))
+    state.clip_cycle(1 << 5, vm.clip_clear_mask(0x0040, 0xFFFFFFFF))
+    assert state.read_clip(0) == 1 << 5
+    state.clip_cycle(0, vm.clip_clear_mask(0x0040, 1 << 5))
+    assert state.clips == 0
+
+
+def test_clip_rx_reset():
+    state = vm.State.after_reset(4)
+    state.clip_cycle((1 << 10) | (1 << 70))
+    state.offsets[3] = 5
+    state.rx_reset()
+    assert state.clips == 0 and state.offsets[3] == 0
+    state.clip_cycle(1 << 70)
+    assert state.read_clip(2) == 1 << 6
+
+
+def test_clip_flags_from_stream():
+    rng = random.Random(14)
+    offsets = [0] * vm.POSITIONS
+    gains = [128] * vm.POSITIONS
+    state = vm.State.after_reset(4)
+    expected = 0
+    for _ in range(200):
+        block = [rng.randrange(128) for _ in range(vm.POSITIONS)]
+        expected |= sum(1 << k for k in range(vm.POSITIONS) if block[k] == 127)
+        state.clip_cycle(vm.block_clips(block, offsets, gains))
+    assert state.clips == expected != 0
+
+
 # Committed vectors
 
 def test_committed_vectors(tmp_path):
diff -ruN a/model/veq_model.py b/model/veq_model.py
--- a/model/veq_model.py
+++ b/model/veq_model.py
@@ -87,16 +87,31 @@
 
 # Trim
 
-def trim(raw, offset, gain):
+def trim_clip(raw, offset, gain):
+    """Trimmed sample, and whether stage 3 clamped it."""
     difference = (raw - 64) - offset
     product = difference * gain
-    return clamp((product + 128) >> 8, -32, 31)
+    scaled = (product + 128) >> 8
+    return clamp(scaled, -32, 31), not -32 <= scaled <= 31
+
+
+def trim(raw, offset, gain):
+    return trim_clip(raw, offset, gain)[0]
 
 
 def trim_block(raw_block, offsets, gains):
     return [trim(raw_block[k], offsets[k], gains[k]) for k in range(POSITIONS)]
 
 
+def block_clips(raw_block, offsets, gains):
+    """Positions that stage 3 clamps in one block, bit k for position k."""
+    mask = 0
+    for k in range(POSITIONS):
+        if trim_clip(raw_block[k], offsets[k], gains[k])[1]:
+            mask |= 1 << k
+    return mask
+
+
 def symbol(x):
     return (x >> 4) & 3
 
@@ -540,8 +555,17 @@
     is_signed: bool = False
 
 
+REVISION = 2
+CLIP_ADDRESS = 0x0040
+CLIP_WORDS = (POSITIONS + 31) // 32
+
+
 def id_value(span):
-    return (0x5645 << 16) | (span << 8) | 0x01
+    return (0x5645 << 16) | (span << 8) | REVISION
+
+
+def clip_word_width(w):
+    return min(32, POSITIONS - 32 * w)
 
 
 def register_map(span):
@@ -551,6 +575,8 @@
         Register("STATUS", 0x0008, "RO", 0x8, 7),
         Register("MU", 0x000C, "RW", (RESET_MU_PAIR << 8) | RESET_MU_LIN, 12),
     ]
+    for w in range(CLIP_WORDS):
+        regs.append(Register(f"CLIP[{w}]", CLIP_ADDRESS + 4 * w, "W1C", 0, clip_word_width(w)))
     for t in range(3):
         regs.append(Register(f"THR[{t}]", 0x0010 + 4 * t, "RW",
                              RESET_THRESHOLDS[t] & 0xFFFFFFFF, LEVEL_WIDTH, True))
@@ -594,16 +620,43 @@
     masters: Masters
     offsets: list
     gains: list
+    clips: int = 0
 
     @classmethod
     def after_reset(cls, span):
         return cls(span, reset_masters(span), [0] * POSITIONS, [128] * POSITIONS)
 
+    def rx_reset(self):
+        """An rx reset: every register of the rx domain to its reset value."""
+        self.masters = reset_masters(self.span)
+        self.offsets = [0] * POSITIONS
+        self.gains = [128] * POSITIONS
+        self.clips = 0
+
+    def clip_cycle(self, clips, clear=0):
+        """One rx cycle of the clip flags: clear is the mask that a CLIP write
+        of 1s takes off at the cycle's end, and a clip in the same cycle wins."""
+        self.clips = clips | (self.clips & ~clear)
+
+    def read_clip(self, w):
+        return (self.clips >> (32 * w)) & ((1 << clip_word_width(w)) - 1)
+
+
+def clip_clear_mask(address, data):
+    """Flags that a write to a CLIP word clears, or None for another address."""
+    w = (address - CLIP_ADDRESS) // 4
+    if address % 4 or not 0 <= w < CLIP_WORDS:
+        return None
+    return (data & ((1 << clip_word_width(w)) - 1)) << (32 * w)
+
 
 def apply_write(state, address, data):
     """Apply one AHB write; return False for an address that a write cannot change."""
     masters = state.masters
-    if address == 0x000C:
+    clear = clip_clear_mask(address, data)
+    if clear is not None:
+        state.clip_cycle(0, clear)
+    elif address == 0x000C:
         masters.mu_lin = data & 0xF
         masters.mu_pair = (data >> 8) & 0xF
     elif 0x0010 <= address < 0x001C:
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
diff -ruN a/tb/veq_tb_pkg.sv b/tb/veq_tb_pkg.sv
--- a/tb/veq_tb_pkg.sv
+++ b/tb/veq_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [15:0] ADDR_TAP = 16'h0800;
   localparam logic [15:0] ADDR_PAIR = 16'h1000;
   localparam logic [15:0] ADDR_CAPTURE = 16'h4000;
-  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h02};
 
   // CTRL and STATUS bits
   localparam int CAP_START = 0;
diff -ruN a/tb/veq_tb_tests.svh b/tb/veq_tb_tests.svh
--- a/tb/veq_tb_tests.svh
+++ b/tb/veq_tb_tests.svh
@@ -205,7 +205,7 @@
     real released;
     int early;
     ahb_transfer_t list [$];
-    logic [31:0] unmapped [] = '{32'h0034, 32'h0038, 32'h001C, 32'h0040, 32'h00FC, 32'h0220, 32'h02FC, 32'h0420,
+    logic [31:0] unmapped [] = '{32'h0034, 32'h0038, 32'h001C, 32'h004C, 32'h00FC, 32'h0220, 32'h02FC, 32'h0420,
                                  32'h07FC, 32'h0824, 32'h0FFC, 32'h1000 + 64 * PAIRS, 32'h3FFC, 32'h8800, 32'hFFFC, 32'h2000};
     stream_mode = STREAM_RANDOM;
     start_up();
