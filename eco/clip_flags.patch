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
diff -ruN a/tb/veq_tb.sv b/tb/veq_tb.sv
--- a/tb/veq_tb.sv
+++ b/tb/veq_tb.sv
@@ -160,6 +160,10 @@
   live_t live;
   int pass_count_model = 0;
 
+  // Clip flags as the model has them, known only while the stream cannot clip unseen
+  logic [POSITIONS-1:0] clip_flags = '0;
+  bit clip_known = 1'b0;
+
   // Change windows: blocks from the settle index on are unaffected
   int trim_changes = 0;
   int live_changes = 0;
@@ -200,6 +204,7 @@
     master = reset_master();
     live = derive(master);
     pass_count_model = 0;
+    clip_flags = '0;
   endfunction
 
   task automatic rx_reset_assert();
@@ -535,7 +540,7 @@
 
   // Register map
   typedef enum int {REG_NONE, REG_ID, REG_CTRL, REG_STATUS, REG_MU, REG_THRESHOLD, REG_LEVEL, REG_PASS_COUNT,
-                    REG_OFFSET, REG_GAIN, REG_TAP, REG_PAIR, REG_CAPTURE} register_t;
+                    REG_CLIP, REG_OFFSET, REG_GAIN, REG_TAP, REG_PAIR, REG_CAPTURE} register_t;
 
   function automatic register_t decode(logic [31:0] address, output int index, output int entry);
     logic [15:0] a;
@@ -557,6 +562,10 @@
       index = (a - ADDR_LEVEL) / 4;
       return REG_LEVEL;
     end
+    if (a >= ADDR_CLIP && a < ADDR_CLIP + 4 * CLIP_WORDS) begin
+      index = (a - ADDR_CLIP) / 4;
+      return REG_CLIP;
+    end
     if (a >= ADDR_OFFSET && a < ADDR_OFFSET + 4 * POSITIONS) begin
       index = (a - ADDR_OFFSET) / 4;
       return REG_OFFSET;
@@ -589,6 +598,10 @@
     return 32'(ADDR_LEVEL) + 4 * l;
   endfunction
 
+  function automatic logic [31:0] clip_address(int w);
+    return 32'(ADDR_CLIP) + 4 * w;
+  endfunction
+
   function automatic logic [31:0] offset_address(int k);
     return 32'(ADDR_OFFSET) + 4 * k;
   endfunction
@@ -609,6 +622,14 @@
     return 32'(ADDR_CAPTURE) + 4 * i;
   endfunction
 
+  // CLIP word w of the model's flags, the bits above the last position 0
+  function automatic logic [31:0] clip_word(int w);
+    logic [32*CLIP_WORDS-1:0] flags;
+    flags = '0;
+    flags[POSITIONS-1:0] = clip_flags;
+    return flags[32*w +: 32];
+  endfunction
+
   // What a read returns; known is 0 where the value moves on its own
   function automatic logic [31:0] expected_read(logic [31:0] address, output bit known);
     int index;
@@ -621,6 +642,10 @@
       REG_THRESHOLD: return master.threshold[index];
       REG_LEVEL: return master.level[index];
       REG_PASS_COUNT: return pass_count_model;
+      REG_CLIP: begin
+        known = clip_known;
+        return clip_word(index);
+      end
       REG_OFFSET: return trim.offset[index];
       REG_GAIN: return trim.gain[index];
       REG_TAP: return master.tap[index];
@@ -649,6 +674,11 @@
         master.level[index] = sign_extend(data, 20);
         live.level[index] = master.level[index];
       end
+      REG_CLIP: begin
+        for (int j = 0; j < 32; j++)
+          if (data[j] && 32 * index + j < POSITIONS)
+            clip_flags[32 * index + j] = 1'b0;
+      end
       REG_OFFSET: trim.offset[index] = sign_extend(data, 6);
       REG_GAIN: trim.gain[index] = data[7:0];
       REG_TAP: master.tap[index] = sign_extend(data, 24);
@@ -1109,6 +1139,7 @@
   `include "veq_tb_tests.svh"
   `include "veq_tb_resets.svh"
   `include "veq_tb_lms.svh"
+  `include "veq_tb_clip.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test));
diff -ruN a/tb/veq_tb_clip.svh b/tb/veq_tb_clip.svh
--- a/tb/veq_tb_clip.svh
+++ b/tb/veq_tb_clip.svh
@@ -0,0 +1,396 @@
+// Clip flag tests
+
+  // Raw samples about the clamp at offset 0 and gain 128: 127 trims to 32 and is
+  // clamped, 126 to 31 and 0 to -32, which are not. At offset 2, 0 trims to -33.
+  localparam int RAW_CLIP = 127;
+  localparam int RAW_TOP = 126;
+  localparam int RAW_BOTTOM = 0;
+  localparam int RAW_QUIET = 64;
+  localparam int LOW_CLIP_OFFSET = 2;
+
+  // Out of an rx reset, the first cycle's edge retimes the first valid block, while
+  // trim stage 3 clamps in that cycle the block launched three edges before it
+  localparam int CLIP_LEAD = 3;
+
+  // Launch edges of the sweep against an access, from the edge that samples its request
+  localparam int RACE_FIRST = -4;
+  localparam int RACE_LAST = 3;
+
+  // A read returns the flags as they stand after the edge T at which the rx half takes
+  // its word; a write clears at edge T+2
+  localparam int CLEAR_AFTER_READ = 2;
+
+  typedef int raws_t [POSITIONS];
+
+  function automatic logic [BLOCK_BITS-1:0] pack_block(raws_t raws);
+    logic [BLOCK_BITS-1:0] block;
+    for (int k = 0; k < POSITIONS; k++)
+      block[RAW_WIDTH*k +: RAW_WIDTH] = 7'(raws[k]);
+    return block;
+  endfunction
+
+  function automatic logic [BLOCK_BITS-1:0] uniform_block(int raw);
+    raws_t raws;
+    for (int k = 0; k < POSITIONS; k++)
+      raws[k] = raw;
+    return pack_block(raws);
+  endfunction
+
+  function automatic logic [BLOCK_BITS-1:0] single_clip_block(int position);
+    raws_t raws;
+    for (int k = 0; k < POSITIONS; k++)
+      raws[k] = k == position ? RAW_CLIP : RAW_QUIET;
+    return pack_block(raws);
+  endfunction
+
+  // Queue a block and take its clamps into the model
+  function automatic void queue_clips(logic [BLOCK_BITS-1:0] block);
+    block_queue.push_back(block);
+    clip_flags |= clip_mask(block, trim);
+  endfunction
+
+  task automatic settle_clips();
+    wait_blocks(block_queue.size() + SETTLE_MARGIN);
+  endtask
+
+  task automatic check_clip(int w, string what);
+    logic [31:0] data;
+    reg_read(clip_address(w), data);
+    registers_checked++;
+    if (data !== clip_word(w))
+      fail($sformatf("%s: CLIP[%0d] reads 0x%08h, expected 0x%08h", what, w, data, clip_word(w)));
+  endtask
+
+  task automatic check_clips(string what);
+    for (int w = 0; w < CLIP_WORDS; w++)
+      check_clip(w, what);
+  endtask
+
+  task automatic clear_clips();
+    for (int w = 0; w < CLIP_WORDS; w++)
+      reg_write(clip_address(w), 32'hFFFF_FFFF);
+  endtask
+
+  // Offsets of the masked positions, with random bits above the field
+  task automatic write_offsets(logic [POSITIONS-1:0] mask, int offset);
+    for (int k = 0; k < POSITIONS; k++)
+      if (mask[k])
+        reg_write(offset_address(k), random_word() & ~32'h3F | 32'(offset) & 32'h3F);
+  endtask
+
+  // Two high and two low clamps in each word, with every other position at the clamp's edges
+  task automatic clip_chosen();
+    for (int w = 0; w < CLIP_WORDS; w++) begin
+      int first;
+      int last;
+      int picks [4];
+      logic [POSITIONS-1:0] high;
+      logic [POSITIONS-1:0] low;
+      raws_t raws;
+      first = 32 * w;
+      last = POSITIONS < first + 32 ? POSITIONS - 1 : first + 31;
+      picks[0] = w % 2 ? last : first;
+      picks[1] = w % 2 ? first : last;
+      picks[2] = random_range(first + 1, last - 1);
+      do
+        picks[3] = random_range(first + 1, last - 1);
+      while (picks[3] == picks[2]);
+      high = '0;
+      low = '0;
+      high[picks[0]] = 1'b1;
+      high[picks[2]] = 1'b1;
+      low[picks[1]] = 1'b1;
+      low[picks[3]] = 1'b1;
+      note($sformatf("CLIP[%0d]: high clamps at positions %0d and %0d, low clamps at %0d and %0d",
+                     w, picks[0], picks[2], picks[1], picks[3]));
+
+      write_offsets(low, LOW_CLIP_OFFSET);
+      for (int k = 0; k < POSITIONS; k++)
+        raws[k] = high[k] ? RAW_CLIP : low[k] || k % 2 ? RAW_BOTTOM : RAW_TOP;
+      if (clip_mask(pack_block(raws), trim) !== (high | low))
+        fail($sformatf("CLIP[%0d]: the chosen block clamps at %h under the model's trims, not at the chosen positions",
+                       w, clip_mask(pack_block(raws), trim)));
+      queue_clips(pack_block(raws));
+      settle_clips();
+      check_clips($sformatf("clamps chosen in CLIP[%0d]", w));
+
+      // A write of 0 first, then one bit at a time
+      reg_write(clip_address(w), 32'h0);
+      check_clip(w, "after a write of 0");
+      for (int i = 0; i < 4; i++) begin
+        reg_write(clip_address(w), 32'h1 << (picks[i] - first));
+        check_clips($sformatf("after a write of 1 to CLIP[%0d] bit %0d", w, picks[i] - first));
+      end
+      write_offsets(low, 0);
+    end
+  endtask
+
+  // Every position: the clamp's edges set nothing, 32 and -33 set every flag
+  task automatic clip_every_position();
+    logic [POSITIONS-1:0] every;
+    logic [31:0] unused;
+    int order [POSITIONS];
+    every = '1;
+    unused = ~32'((64'd1 << (POSITIONS - 32 * (CLIP_WORDS - 1))) - 1);
+
+    note("every position at the clamp's edges, then at 32");
+    queue_clips(uniform_block(RAW_TOP));
+    queue_clips(uniform_block(RAW_BOTTOM));
+    if (clip_flags !== '0)
+      fail($sformatf("the edge blocks clamp at %h under the model's trims", clip_flags));
+    settle_clips();
+    check_clips("31 and -32 at every position");
+    queue_clips(uniform_block(RAW_CLIP));
+    settle_clips();
+    check_clips("32 at every position");
+
+    note("offset writes, writes of 0 and of the unused bits leave the flags");
+    write_offsets(every, LOW_CLIP_OFFSET);
+    check_clips("after the offset writes");
+    reg_write(clip_address(CLIP_WORDS - 1), unused);
+    for (int w = 0; w < CLIP_WORDS; w++)
+      reg_write(clip_address(w), 32'h0);
+    check_clips($sformatf("after writes of 0 and of 0x%08h to CLIP[%0d]", unused, CLIP_WORDS - 1));
+
+    note("every flag cleared on its own, in random order");
+    for (int k = 0; k < POSITIONS; k++)
+      order[k] = k;
+    for (int k = POSITIONS - 1; k > 0; k--) begin
+      int j;
+      int swap;
+      j = random_range(0, k);
+      swap = order[k];
+      order[k] = order[j];
+      order[j] = swap;
+    end
+    for (int i = 0; i < POSITIONS; i++) begin
+      reg_write(clip_address(order[i] / 32), 32'h1 << (order[i] % 32));
+      check_clip(order[i] / 32, $sformatf("after clearing flag %0d", order[i]));
+    end
+    check_clips("after clearing every flag");
+
+    note("every position at offset 2, then at -33");
+    queue_clips(uniform_block(RAW_CLIP));
+    if (clip_flags !== '0)
+      fail($sformatf("raw 127 at offset 2 clamps at %h under the model's trims", clip_flags));
+    settle_clips();
+    check_clips("31 at every position");
+    queue_clips(uniform_block(RAW_BOTTOM));
+    settle_clips();
+    check_clips("-33 at every position");
+    clear_clips();
+    check_clips("after clearing whole words");
+    write_offsets(every, 0);
+  endtask
+
+  // Fraction of an rx cycle from the last rising edge to time t
+  function automatic real rx_phase(real t);
+    real cycles;
+    cycles = (t - fec_rise) / adc_period_ns;
+    return cycles - $floor(cycles);
+  endfunction
+
+  // A clamp at one position, launched distance edges after the rx edge that first
+  // samples the request of a CLIP read or write. The access starts at an hclk edge
+  // whose request, raised two edges later, lies well inside an rx cycle.
+  task automatic clip_against_access(int position, int distance, bit write, output bit flagged);
+    ahb_transfer_t list [$];
+    logic [31:0] data;
+    logic [31:0] bit_mask;
+    real request;
+    int launch;
+    int w;
+    w = position / 32;
+    bit_mask = 32'h1 << (position % 32);
+    forever begin
+      @(posedge hclk);
+      #(u_ahb.drive_delay);
+      request = $realtime - u_ahb.drive_delay + 2.0 * hclk_period;
+      if (rx_phase($realtime) > 0.1 && rx_phase($realtime) < 0.9 && rx_phase(request) > 0.2 && rx_phase(request) < 0.8)
+        break;
+    end
+    launch = adc_count + int'($floor((request - fec_rise) / adc_period_ns)) + distance;
+    if (launch < adc_count)
+      fail($sformatf("clamp %0d edges from the request: block %0d is already launched", distance, launch));
+
+    list.push_back(ahb_single(clip_address(w), write, bit_mask));
+    fork
+      u_ahb.run(list, 1'b1);
+      begin
+        while (adc_count < launch)
+          @(negedge fec_clk);
+        block_queue.push_back(single_clip_block(position));
+      end
+    join
+    if (list[0].error)
+      fail($sformatf("CLIP[%0d] %s with a clamp %0d edges from its request ended with ERROR",
+                     w, write ? "write" : "read", distance));
+    data = list[0].rdata;
+    while (adc_count < launch + SETTLE_MARGIN)
+      @(posedge hclk);
+    if (write)
+      reg_read(clip_address(w), data);
+    flagged = (data & bit_mask) != 0;
+    registers_checked++;
+    if ((data & ~bit_mask) != 0)
+      fail($sformatf("CLIP[%0d] reads 0x%08h with only position %0d clamped", w, data, position));
+
+    // Leave the flag clear for the next trial
+    clip_flags[position] = 1'b1;
+    reg_write(clip_address(w), bit_mask);
+  endtask
+
+  // The reads find the last clamp that a read sees, which ends at edge T. A write must
+  // then clear the flag of a clamp that ends at T+1 and keep those from T+2 on, where
+  // the clamp in the write's own clearing cycle wins over the clear.
+  task automatic clip_race();
+    bit seen [RACE_LAST-RACE_FIRST+1];
+    bit kept [RACE_LAST-RACE_FIRST+1];
+    int positions [CLIP_WORDS];
+    int last_seen;
+    int kept_count;
+    for (int w = 0; w < CLIP_WORDS; w++)
+      positions[w] = random_range(32 * w, (POSITIONS < 32 * w + 32 ? POSITIONS : 32 * w + 32) - 1);
+
+    note("clamps swept against CLIP reads");
+    for (int d = RACE_FIRST; d <= RACE_LAST; d++)
+      clip_against_access(positions[(d - RACE_FIRST) % CLIP_WORDS], d, 1'b0, seen[d - RACE_FIRST]);
+    last_seen = RACE_FIRST - 1;
+    for (int d = RACE_FIRST; d <= RACE_LAST; d++)
+      if (seen[d - RACE_FIRST])
+        last_seen = d;
+    for (int d = RACE_FIRST; d <= RACE_LAST; d++)
+      if (seen[d - RACE_FIRST] != (d <= last_seen))
+        fail($sformatf("a CLIP read missed a clamp launched %0d edges from its request but saw one at %0d",
+                       d, last_seen));
+    if (last_seen < RACE_FIRST || last_seen >= RACE_LAST)
+      fail($sformatf("CLIP reads saw %s clamp launched %0d to %0d edges from their requests",
+                     last_seen < RACE_FIRST ? "no" : "every", RACE_FIRST, RACE_LAST));
+    note($sformatf("a CLIP read sees clamps launched up to %0d edges from the edge that samples its request",
+                   last_seen));
+
+    note("clamps swept against CLIP writes of 1");
+    kept_count = 0;
+    for (int d = RACE_FIRST; d <= RACE_LAST; d++) begin
+      int position;
+      position = positions[(d - RACE_FIRST) % CLIP_WORDS];
+      queue_clips(single_clip_block(position));
+      settle_clips();
+      clip_against_access(position, d, 1'b1, kept[d - RACE_FIRST]);
+      kept_count += kept[d - RACE_FIRST];
+      if (kept[d - RACE_FIRST] != (d >= last_seen + CLEAR_AFTER_READ))
+        fail($sformatf("a CLIP write of 1 %s the flag of a clamp launched %0d edges from its request; the clear meets clamps launched %0d edges from it",
+                       kept[d - RACE_FIRST] ? "kept" : "cleared", d, last_seen + CLEAR_AFTER_READ));
+    end
+    note($sformatf("CLIP writes kept the flag of %0d of %0d clamps", kept_count, RACE_LAST - RACE_FIRST + 1));
+    if (kept_count == 0 || kept_count == RACE_LAST - RACE_FIRST + 1)
+      fail("the clamps swept against CLIP writes did not show both outcomes");
+    check_clips("after the sweep");
+  endtask
+
+  // Directed clip flag tests, on a stream that cannot clamp at reset trims
+  task automatic clip_checks();
+    logic [31:0] data;
+    note("clip flags");
+    stream_mode = STREAM_PAM4;
+    wait_blocks(SETTLE_MARGIN);
+    clear_clips();
+    clip_known = 1'b1;
+    check_clips("after clearing the random stream's flags");
+    reg_read(ADDR_ID, data);
+    registers_checked++;
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
+    note($sformatf("ID reads 0x%08h, revision %0d", data, data[7:0]));
+    clip_chosen();
+    clip_every_position();
+    clip_race();
+    clip_known = 1'b0;
+    stream_mode = STREAM_RANDOM;
+  endtask
+
+  // Clip flags across the three resets, with a CLIP write and read in the first cycle after each
+  task automatic clip_resets();
+    ahb_transfer_t list [$];
+    int positions [16];
+    int first;
+    int start;
+    int lost;
+    int tries;
+    note("clip flags across resets");
+    stream_mode = STREAM_PAM4;
+    rx_reset_pulse(RX_RESET_NS);
+    wait_ready("before the clip flag resets");
+    wait_blocks(SETTLE_MARGIN);
+    clip_known = 1'b1;
+    check_clips("after an rx reset, with a stream that cannot clamp");
+
+    // Transmit reset
+    queue_clips(uniform_block(RAW_CLIP));
+    settle_clips();
+    check_clips("every flag set");
+    @(posedge hclk);
+    #(u_ahb.drive_delay + hclk_period - 3.0 * adc_period_ns);
+    tx_reset_pulse(3.0 * adc_period_ns);
+    first_cycle_list(list, clip_address(0), 32'h1 << random_range(0, 31));
+    u_ahb.run(list, 1'b1);
+    judge_first_cycle(list, 1'b1, "tx reset, CLIP[0]");
+    check_clips("after the tx reset");
+
+    // AHB reset
+    ahb_reset_cycles(3);
+    first_cycle_list(list, clip_address(CLIP_WORDS - 1), 32'hFFFF_FF0F);
+    u_ahb.run(list, 1'b1);
+    judge_first_cycle(list, 1'b1, $sformatf("ahb reset, CLIP[%0d]", CLIP_WORDS - 1));
+    check_clips("after the ahb reset");
+
+    // Receive reset in traffic, every flag set before it
+    queue_clips(uniform_block(RAW_CLIP));
+    settle_clips();
+    check_clips("every flag set again");
+    @(posedge hclk);
+    #(u_ahb.drive_delay + 4.0 * hclk_period - RX_RESET_NS);
+    rx_reset_pulse(RX_RESET_NS);
+    first_cycle_list(list, clip_address(1), 32'h0000_FFFF);
+    u_ahb.run(list, 1'b1);
+    judge_first_cycle(list, 1'b0, "rx reset, CLIP[1]");
+    wait_ready("after the rx reset with every flag set");
+    check_clips("after the rx reset");
+
+    // One clamp a block, at a new position each, across an rx reset released mid-cycle
+    note("clamps across the release of an rx reset");
+    wait_blocks(SETTLE_MARGIN);
+    @(negedge fec_clk);
+    first = adc_count;
+    start = random_range(0, POSITIONS - 1);
+    for (int i = 0; i < 16; i++) begin
+      positions[i] = (start + 5 * i) % POSITIONS;
+      block_queue.push_back(single_clip_block(positions[i]));
+    end
+    repeat (3) @(posedge fec_clk);
+    #(0.5 * adc_period_ns);
+    rx_reset_assert();
+    #(10.0 * adc_period_ns);
+    rx_reset_release();
+    tries = 0;
+    while (!rx_valid_seen && tries < 100) begin
+      @(negedge fec_clk);
+      tries++;
+    end
+    if (!rx_valid_seen)
+      fail("dec_valid did not rise after the rx reset among the clamps");
+    lost = 0;
+    for (int i = 0; i < 16; i++) begin
+      if (first + i >= rx_release_block + valid_offset - CLIP_LEAD)
+        clip_flags[positions[i]] = 1'b1;
+      else
+        lost++;
+    end
+    note($sformatf("blocks %0d to %0d clamp, the reset released before block %0d: %0d flags expected",
+                   first, first + 15, rx_release_block, 16 - lost));
+    wait_ready("after the rx reset among the clamps");
+    check_clips("clamps from the first cycle out of the rx reset");
+    clear_clips();
+    check_clips("after clearing");
+    clip_known = 1'b0;
+  endtask
diff -ruN a/tb/veq_tb_pkg.sv b/tb/veq_tb_pkg.sv
--- a/tb/veq_tb_pkg.sv
+++ b/tb/veq_tb_pkg.sv
@@ -22,12 +22,14 @@
   localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
   localparam logic [15:0] ADDR_LEVEL = 16'h0020;
   localparam logic [15:0] ADDR_PASS_COUNT = 16'h0030;
+  localparam logic [15:0] ADDR_CLIP = 16'h0040;
   localparam logic [15:0] ADDR_OFFSET = 16'h0100;
   localparam logic [15:0] ADDR_GAIN = 16'h0300;
   localparam logic [15:0] ADDR_TAP = 16'h0800;
   localparam logic [15:0] ADDR_PAIR = 16'h1000;
   localparam logic [15:0] ADDR_CAPTURE = 16'h4000;
-  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(SPAN), 8'h02};
+  localparam int CLIP_WORDS = (POSITIONS + 31) / 32;
 
   // CTRL and STATUS bits
   localparam int CAP_START = 0;
@@ -315,6 +317,20 @@
       sample[k] = trim_sample(int'(raw[RAW_WIDTH*k +: RAW_WIDTH]), trim.offset[k], trim.gain[k]);
   endfunction
 
+  // Whether trim stage 3 clamps, the value before the clamp lying outside -32 to 31
+  function automatic bit trim_clips(int raw, int offset, int gain);
+    int scaled;
+    scaled = (((raw - 64) - offset) * gain + 128) >>> 8;
+    return scaled < -32 || scaled > 31;
+  endfunction
+
+  function automatic logic [POSITIONS-1:0] clip_mask(logic [BLOCK_BITS-1:0] raw, trim_t trim);
+    logic [POSITIONS-1:0] mask;
+    for (int k = 0; k < POSITIONS; k++)
+      mask[k] = trim_clips(int'(raw[RAW_WIDTH*k +: RAW_WIDTH]), trim.offset[k], trim.gain[k]);
+    return mask;
+  endfunction
+
   // Filter, slicer and error, in direct form
   function automatic result_t equalize(int previous [POSITIONS], int current [POSITIONS], live_t live);
     result_t result;
diff -ruN a/tb/veq_tb_tests.svh b/tb/veq_tb_tests.svh
--- a/tb/veq_tb_tests.svh
+++ b/tb/veq_tb_tests.svh
@@ -205,13 +205,14 @@
     real released;
     int early;
     ahb_transfer_t list [$];
-    logic [31:0] unmapped [] = '{32'h0034, 32'h0038, 32'h001C, 32'h0040, 32'h00FC, 32'h0220, 32'h02FC, 32'h0420,
+    logic [31:0] unmapped [] = '{32'h0034, 32'h0038, 32'h001C, 32'h004C, 32'h00FC, 32'h0220, 32'h02FC, 32'h0420,
                                  32'h07FC, 32'h0824, 32'h0FFC, 32'h1000 + 64 * PAIRS, 32'h3FFC, 32'h8800, 32'hFFFC, 32'h2000};
     stream_mode = STREAM_RANDOM;
     start_up();
 
     note("reset values");
     check_all_registers("after reset");
+    clip_checks();
 
     note("every register kind written and read");
     write_and_check(ADDR_MU);
@@ -667,6 +668,7 @@
     note($sformatf("rx reset in an access: reads %0d OKAY and %0d ERROR, writes %0d OKAY and %0d ERROR",
                    outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
     wait_blocks(100);
+    clip_resets();
   endtask
 
   // Transmit bus with resets of several lengths and phases
