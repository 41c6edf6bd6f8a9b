diff -ruN a/rtl/veq_adapt_sched.sv b/rtl/veq_adapt_sched.sv
--- a/rtl/veq_adapt_sched.sv
+++ b/rtl/veq_adapt_sched.sv
@@ -28,16 +28,41 @@
   logic load_busy;
   logic [2:0] drain;
 
-  // Start in the order capture, pass, load
+  // Start a request only when no earlier one of another kind waits
   logic free;
   logic cap_go;
   logic pass_go;
   logic load_go;
+  logic cap_before_pass;
+  logic cap_before_load;
+  logic pass_before_load;
+  logic cap_wait;
+  logic pass_wait;
+  logic load_wait;
+
+  assign cap_wait = (pass_pending & ~cap_before_pass) | (load_pending & ~cap_before_load);
+  assign pass_wait = (cap_pending & cap_before_pass) | (load_pending & ~pass_before_load);
+  assign load_wait = (cap_pending & cap_before_load) | (pass_pending & pass_before_load);
 
   assign free = ~hold & ~clearing & ~pass_busy & ~load_busy;
-  assign cap_go = free & cap_pending & ~capture_busy;
-  assign pass_go = free & pass_pending & ~cap_pending & ~capture_busy;
-  assign load_go = free & load_pending & ~cap_pending & ~pass_pending;
+  assign cap_go = free & cap_pending & ~capture_busy & ~cap_wait;
+  assign pass_go = free & pass_pending & ~capture_busy & ~pass_wait;
+  assign load_go = free & load_pending & ~load_wait;
+
+  // Requests that stay pending, and those that join the queue this cycle
+  logic cap_kept;
+  logic pass_kept;
+  logic load_kept;
+  logic cap_new;
+  logic pass_new;
+  logic load_new;
+
+  assign cap_kept = cap_pending & ~cap_go;
+  assign pass_kept = pass_pending & ~pass_go;
+  assign load_kept = load_pending & ~load_go;
+  assign cap_new = ctrl_write & ctrl_bits[0] & ~cap_kept;
+  assign pass_new = ctrl_write & ctrl_bits[1] & ~pass_kept;
+  assign load_new = ctrl_write & ctrl_bits[2] & ~load_kept;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -45,9 +70,30 @@
       pass_pending <= 1'b0;
       load_pending <= 1'b0;
     end else begin
-      cap_pending <= (cap_pending & ~cap_go) | (ctrl_write & ctrl_bits[0]);
-      pass_pending <= (pass_pending & ~pass_go) | (ctrl_write & ctrl_bits[1]);
-      load_pending <= (load_pending & ~load_go) | (ctrl_write & ctrl_bits[2]);
+      cap_pending <= cap_kept | cap_new;
+      pass_pending <= pass_kept | pass_new;
+      load_pending <= load_kept | load_new;
+    end
+  end
+
+  // Order of each pair of kinds. A request that joins behind a waiting one of
+  // the other kind goes after it, and the kinds of one write go in the order
+  // capture, pass, load. A bit is only read while both of its kinds are pending.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cap_before_pass <= 1'b1;
+      cap_before_load <= 1'b1;
+      pass_before_load <= 1'b1;
+    end else begin
+      if (cap_new | pass_new) begin
+        cap_before_pass <= ~pass_kept;
+      end
+      if (cap_new | load_new) begin
+        cap_before_load <= ~load_kept;
+      end
+      if (pass_new | load_new) begin
+        pass_before_load <= ~load_kept;
+      end
     end
   end
 
diff -ruN a/tb/veq_tb.sv b/tb/veq_tb.sv
--- a/tb/veq_tb.sv
+++ b/tb/veq_tb.sv
@@ -1140,6 +1140,7 @@
   `include "veq_tb_resets.svh"
   `include "veq_tb_lms.svh"
   `include "veq_tb_clip.svh"
+  `include "veq_tb_order.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -1169,6 +1170,8 @@
       "lms_streams": run_lms_streams();
       "lms_banks": run_lms_banks();
       "lms_directed": run_lms_directed();
+      "order": run_order();
+      "lms_order": run_lms_order();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/veq_tb_order.svh b/tb/veq_tb_order.svh
--- a/tb/veq_tb_order.svh
+++ b/tb/veq_tb_order.svh
@@ -0,0 +1,247 @@
+// Request order tests
+
+  // A STATUS value with a request pending and nothing running lasts one cycle,
+  // between the end of one run and the start of the next, so it is passed over.
+  function automatic bit status_between(logic [6:0] status);
+    return status[2:0] == 3'b000 && status[6:4] != 3'b000;
+  endfunction
+
+  // Wait until STATUS reads 0, and compare the values it held on the way, from
+  // the one read right after the writes, with the expected ones. The model's
+  // masters and live values are set to those of stage i once STATUS is first
+  // seen holding its value i.
+  task automatic follow_status(input logic [6:0] after_writes, input logic [6:0] expected [$], input master_t stages [$],
+                               input string what, output int seen_at [$]);
+    logic [31:0] status;
+    logic [6:0] held [$];
+    string trace;
+    int reads;
+    int stage;
+    held = '{after_writes};
+    seen_at = '{adc_count};
+    reads = 0;
+    stage = 0;
+    do begin
+      read_status(status);
+      reads++;
+      if (!status_between(status[6:0]) && (held.size() == 0 || held[$] != status[6:0])) begin
+        held.push_back(status[6:0]);
+        seen_at.push_back(adc_count);
+        if (stage + 1 < stages.size()) begin
+          stage++;
+          master = stages[stage];
+          live = derive(master);
+        end
+      end
+    end while (status[6:0] != 7'h00 && reads < 20000);
+
+    trace = "";
+    foreach (held[i])
+      trace = {trace, $sformatf(" 0x%02h", held[i])};
+    note($sformatf("%s: STATUS held%s in %0d reads", what, trace, reads));
+    if (held.size() != expected.size()) begin
+      fail($sformatf("%s: STATUS held %0d values, expected %0d", what, held.size(), expected.size()));
+    end
+    foreach (expected[i]) begin
+      if (i < held.size() && held[i] != expected[i]) begin
+        fail($sformatf("%s: STATUS value %0d is 0x%02h, expected 0x%02h", what, i, held[i], expected[i]));
+        break;
+      end
+    end
+    while (seen_at.size() < expected.size())
+      seen_at.push_back(adc_count);
+  endtask
+
+  // Capture the stream and read it, so that the next pass can be predicted
+  task automatic order_capture(string what);
+    wait_blocks(40);
+    capture();
+    read_capture(capture_reads >= 0 ? capture_reads : 144, later(1, capture_request - 40), adc_count - CAPTURE_WORDS - 20, what);
+  endtask
+
+  // Start a pass and wait until it has read between 50 and 1500 positions
+  task automatic order_pass_start(string what);
+    logic [31:0] count;
+    reg_write(ADDR_CTRL, 32'h1 << PASS_START);
+    for (int i = 0; i < 400; i++) begin
+      reg_read(ADDR_PASS_COUNT, count);
+      if (count >= 50 && count < 1500)
+        break;
+    end
+    if (count < 50 || count >= 1500)
+      fail($sformatf("%s: PASS_COUNT reads %0d, the first pass was not seen early in its run", what, count));
+    note($sformatf("%s: requests written at PASS_COUNT %0d", what, count));
+  endtask
+
+  // Two CTRL writes while a run goes on, and STATUS right after them
+  task automatic order_writes(input logic [2:0] first, input logic [2:0] second, input logic [6:0] expected,
+                              input string what, output logic [6:0] after_writes);
+    logic [31:0] status;
+    reg_write(ADDR_CTRL, 32'(first));
+    reg_write(ADDR_CTRL, 32'(second));
+    read_status(status);
+    if (status[6:0] != expected)
+      fail($sformatf("%s: STATUS 0x%02h after CTRL 0x%0h and 0x%0h, expected 0x%02h", what, status, first, second, expected));
+    after_writes = status[6:0];
+  endtask
+
+  // The capture that waited must hold blocks from after the run it waited for,
+  // which was seen at run_block, while the capture was seen at capture_block
+  task automatic order_late_capture(int run_block, int capture_block, string what);
+    wait_blocks(8);
+    capture_request = run_block;
+    read_capture(0, later(1, capture_block - 200), adc_count - CAPTURE_WORDS - 20, what);
+    if (capture_start >= 0 && capture_start < run_block)
+      fail($sformatf("%s: the capture starts at block %0d, before the run it waited for was seen at block %0d",
+                     what, capture_start, run_block));
+  endtask
+
+  // Read the masters back against the prediction, then take them as the model's,
+  // so that a wrong order costs one error here instead of every later decision
+  task automatic order_masters(input master_t predicted, input bit check, input string what);
+    logic [31:0] data;
+    int wrong;
+    string first;
+    wrong = 0;
+    first = "";
+    master = predicted;
+    for (int k = 0; k < TAPS; k++) begin
+      reg_read(tap_address(k), data);
+      masters_checked += check;
+      if (check && data !== predicted.tap[k]) begin
+        if (wrong == 0)
+          first = $sformatf("TAP[%0d] reads 0x%08h, expected 0x%08h", k, data, predicted.tap[k]);
+        wrong++;
+      end
+      master.tap[k] = $signed(data);
+    end
+    for (int p = 0; p < PAIRS; p++) begin
+      for (int a = 0; a < ENTRIES; a++) begin
+        reg_read(pair_address(p, a), data);
+        masters_checked += check;
+        if (check && data !== predicted.pair[p][a]) begin
+          if (wrong == 0)
+            first = $sformatf("PAIR[%0d][%0d] reads 0x%08h, expected 0x%08h", p, a, data, predicted.pair[p][a]);
+          wrong++;
+        end
+        master.pair[p][a] = $signed(data);
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("%s: %0d of %0d masters differ from the pass on the expected capture, first %s",
+                     what, wrong, TAPS + PAIRS * ENTRIES, first));
+    else if (check)
+      note($sformatf("%s: %0d taps and %0d pair entries read back", what, TAPS, PAIRS * ENTRIES));
+    live = derive(master);
+    pass_count_model = CAPTURE_POSITIONS;
+    end_live_change();
+    reg_check(ADDR_PASS_COUNT);
+  endtask
+
+  task automatic run_order();
+    stream_mode = STREAM_PAM4;
+    start_up();
+    program_trim(4, 112, 144);
+    program_masters(100, 150, 24, 40);
+    program_slicer(256);
+    program_mu(0, 3, 5, 9);
+    load();
+    wait_blocks(100);
+    order_body();
+  endtask
+
+  // The order cases after the LMS run, to keep the bench's run count
+  task automatic run_lms_order();
+    run_lms();
+    order_body();
+  endtask
+
+  task automatic order_body();
+    master_t untrained;
+    master_t first;
+    master_t second;
+    master_t stages [$];
+    logic [6:0] expected [$];
+    int seen_at [$];
+    ahb_transfer_t list [$];
+    logic [6:0] after_writes;
+    int only;
+    only = 0;
+    void'($value$plusargs("order=%d", only));
+
+    // Pass then capture behind a pass: the second pass trains on the old capture
+    if (only == 0 || only == 1) begin
+      note("order 1: PASS_START then CAP_START during a pass");
+      order_capture("capture before order 1");
+      untrained = master;
+      first = reference_pass(untrained);
+      second = reference_pass(first);
+      order_pass_start("order 1");
+      order_writes(3'b010, 3'b001, 7'h32, "order 1", after_writes);
+      begin_live_change();
+      expected = '{7'h32, 7'h12, 7'h01, 7'h00};
+      stages = '{untrained, first, second, second};
+      follow_status(after_writes, expected, stages, "order 1", seen_at);
+      order_masters(second, 1'b1, "order 1, second pass");
+      order_late_capture(seen_at[1], seen_at[2], "order 1 capture");
+    end
+
+    // Load then capture behind a pass: the capture waits for the load
+    if (only == 0 || only == 2) begin
+      note("order 2: LOAD then CAP_START during a pass");
+      order_capture("capture before order 2");
+      untrained = master;
+      first = reference_pass(untrained);
+      order_pass_start("order 2");
+      order_writes(3'b100, 3'b001, 7'h52, "order 2", after_writes);
+      begin_live_change();
+      expected = '{7'h52, 7'h14, 7'h01, 7'h00};
+      stages = '{untrained, first, first, first};
+      follow_status(after_writes, expected, stages, "order 2", seen_at);
+      order_masters(first, 1'b1, "order 2, after the load");
+    end
+
+    // Load then pass behind a pass: the pass waits for the load
+    if (only == 0 || only == 3) begin
+      note("order 3: LOAD then PASS_START during a pass");
+      order_capture("capture before order 3");
+      untrained = master;
+      first = reference_pass(untrained);
+      second = reference_pass(first);
+      order_pass_start("order 3");
+      order_writes(3'b100, 3'b010, 7'h62, "order 3", after_writes);
+      begin_live_change();
+      expected = '{7'h62, 7'h24, 7'h02, 7'h00};
+      stages = '{untrained, first, first, second};
+      follow_status(after_writes, expected, stages, "order 3", seen_at);
+      order_masters(second, 1'b1, "order 3, second pass");
+    end
+
+    // Pass then capture behind a capture. The capture that the pass trains on
+    // is overwritten before it can be read, so the masters are taken as read.
+    if (only == 0 || only == 4) begin
+      note("order 4: PASS_START then CAP_START during a capture");
+      wait_blocks(40);
+      untrained = master;
+      capture_request = adc_count;
+      list.delete();
+      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << CAP_START));
+      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << PASS_START));
+      list.push_back(ahb_single(ADDR_CTRL, 1'b1, 32'h1 << CAP_START));
+      list.push_back(ahb_single(ADDR_STATUS, 1'b0, 32'h0));
+      u_ahb.run(list, 1'b0);
+      foreach (list[i])
+        if (list[i].error)
+          fail($sformatf("order 4: access %0d of the CTRL writes and STATUS read ended with ERROR", i));
+      after_writes = list[3].rdata[6:0];
+      if (after_writes != 7'h31)
+        fail($sformatf("order 4: STATUS 0x%02h after CTRL 0x1, 0x2 and 0x1, expected 0x31", list[3].rdata));
+      begin_live_change();
+      expected = '{7'h31, 7'h12, 7'h01, 7'h00};
+      stages = '{untrained, untrained, untrained, untrained};
+      follow_status(after_writes, expected, stages, "order 4", seen_at);
+      order_masters(untrained, 1'b0, "order 4, pass");
+      order_late_capture(seen_at[1], seen_at[2], "order 4 capture");
+    end
+    wait_blocks(100);
+  endtask
