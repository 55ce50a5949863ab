--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=bist",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=sweep"
+      "+test=sweep +then=invalidate_irq"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,7 +65,7 @@
 * AXI4: 32-byte-aligned addresses, at most 16 beats, no burst across 4 KB, IDs in range, a data ID not reused while its burst is outstanding, at most eight fetches on a descriptor ID, AR, AW and W held until taken, AW and W of a used descriptor offered in the same cycle, at most 32 writes outstanding.
 * AXI4-Stream: a beat held until taken, ``tkeep`` all ones before the last beat and a run of ones from bit 0 on it, ``tuser`` only on the last beat, ``tdest`` constant in a packet.
 * IOMMU: a request held until taken, no tag reused while outstanding.
-* Resets: ``db_ready``, ``m_axi_rready``, ``m_axi_bready`` and ``iommu_rsp_ready`` low from the fourth cycle of core reset and high from the fourth cycle after it, ``m_axis_tvalid`` low in core reset, ``apb_pready`` low in APB reset.
+* Resets: ``db_ready``, ``m_axi_rready``, ``m_axi_bready`` and ``iommu_rsp_ready`` low from the fourth cycle of core reset and high from the fourth cycle after it, ``m_axis_tvalid`` low in core reset, ``irq`` low from the fifth cycle of core reset, ``apb_pready`` low in APB reset.
 
 Each run has a cycle limit and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every packet prints ``PACKET queue=Q bytes=N error=E digest=HEX`` (FNV-1a of its bytes) and every used write ``USED queue=Q index=I id=ID wrap=W``, so runs can be compared with the reference model.
 
@@ -103,9 +103,9 @@
      - 101,412
      - 2.0
    * - ``+test=invalidate``
-     - The model's case ``invalidate.case``. Invalidations of all, of one domain and of one VMID with ``tready`` low, segments queued and used writes outstanding. The tables change first, a second invalidation gets PSLVERR, and once ``INVALIDATE_BUSY`` reads 0 the old host pages are spoilt and any access to them is reported. Then an invalidation with an IOMMU miss outstanding whose answer names the old page, one in mid-traffic with a slow stream, and six at a light load in which reads issued during the sweep take 900 cycles. Two more are written with 55 and then 52 read IDs in use behind a read of 3,000 cycles, while a second queue starts and takes the IDs left. ``INVALIDATE_BUSY`` must fall once the slow read has ended. Last, kind 3 is refused.
-     - 65,399
-     - 1.2
+     - The model's case ``invalidate.case``. Invalidations of all, of one domain and of one VMID with ``tready`` low, segments queued and used writes outstanding. The tables change first, a second invalidation gets PSLVERR, and once ``INVALIDATE_BUSY`` reads 0 ``INVALIDATE_DONE`` must read 1 and the old host pages are spoilt and any access to them is reported. Then an invalidation with an IOMMU miss outstanding whose answer names the old page, one in mid-traffic with a slow stream, and six at a light load in which reads issued during the sweep take 900 cycles. Two more are written with 55 and then 52 read IDs in use behind a read of 3,000 cycles, while a second queue starts and takes the IDs left. ``INVALIDATE_BUSY`` must fall once the slow read has ended. Last, kind 3 is refused and leaves ``INVALIDATE_DONE`` set.
+     - 66,481
+     - 1.1
    * - ``+test=config``
      - Register reset values, read-back, ignored writes and unlisted addresses. Commits refused for a bad size or base and for a held queue: while 24 of its packets wait behind a stopped stream and then for their B responses (the queue must read held until the last), and while its released context's segments wait for the splitter. Enables set and cleared, a dropped doorbell, a pending bit cleared with its enable, the first error kept until cleared, ``irq`` following ``IRQ_ENABLE``, and an aborted queue committed again. Then every queue number in turn with seventeen packets in flight at once, three queues at a time, which must read held until its last B response and free after it. Last, the pending bits of queues 8 to 63 while the contexts are busy behind a stopped stream, and all of them clear once every queue has been walked.
      - 117,096
@@ -122,12 +122,29 @@
      - Four to ten queues with random ring sizes and placements, chains, tables, buffer sizes and offsets, buffer faults and read errors, latencies, ready patterns and back-pressure, late sampling, an invalidation in mid-traffic, and cache pressure from large data areas, all drawn from the seed. The traffic after the invalidation runs with ``CONTROL.FORCE_GATES`` and ``CONTROL.EXERCISE_MACROS`` set, which must not change what the ports show.
      - 11,147 and 32,154
      - 0.3 and 1.0
-   * - ``+test=sweep``
+   * - ``+test=sweep +then=invalidate_irq``
      - Six queues of short chains on warm pages, and eight invalidations in mid-traffic, of a stage-1 domain and of a VMID in turn, that match no cached entry. Lookups are held during each sweep and hit once it ends, so any IOMMU request after the warm-up fails the run.
-     - 25,770
-     - 0.5
 
-All twelve runs take about 15 seconds on the RTL in the Verilator build. Sign-off takes no more than twelve runs, so a new case has to join one of them.
+       Then ``INVALIDATE_DONE`` and its interrupt. Invalidations of each kind in mid-traffic, first with ``IRQ_ENABLE`` bit 1 set, where ``irq`` must rise once after each end and fall when the bit is cleared, and then with it clear, where ``irq`` must stay low until the enable is set. Writes that must leave the bit alone, and the bit beside the queue-error source, set in both orders. Each reset alone in mid-traffic with an invalidation held busy by a read of 3,000 cycles. ``rst_n`` must clear the bit and its enable, and the cut invalidation must not set the bit even after its read would have ended. ``apb_rst_n`` and ``jtag_trst_n`` must leave both alone, and the end after them sets the bit. Each reset is followed at once by accesses to ``XLATE_STATUS`` and ``IRQ_ENABLE``. Last, the sweeps of the next section.
+     - 114,731
+     - 1.8
+
+All twelve runs take about 17 seconds on the RTL in the Verilator build. Sign-off takes no more than twelve runs, so a new case has to join one of them. ``+then=NAME`` runs a second test after the first in the same run, and either test runs alone with ``+test=NAME``.
+
+Clear and read sweeps
+---------------------
+
+``INVALIDATE_DONE`` is set in the cycle after ``INVALIDATE_BUSY`` falls, and a clear that reaches the bit in that same cycle must leave it set. Neither cycle is seen at the ports, so the sweep places both through what the bench controls. The invalidation is held busy by the B response of one used-descriptor write, which the memory withholds, and the bench waits 400 cycles so that the invalidation's own work is over and the end follows the cycle in which the response is let go. The clear is a write of ``XLATE_STATUS`` handed to the APB host, and it reaches the bit a fixed number of core cycles after the APB edge at which the host takes it up, give or take the cycle that the register crossing's synchronizer may add. ``IRQ_ENABLE`` bit 1 stays set, so ``irq`` shows the bit one cycle later.
+
+A first round measures both delays from the ports: ``irq`` rises 8 cycles after the response is let go, and falls 36 or 37 cycles after the host takes up a clear. From these the bench works out the offset at which end and clear meet, and runs four passes of seven rounds that let the response go from three cycles before that offset to three after, one cycle later each round, with the invalidation kind rotating. A clear that arrives n cycles after the set gives an ``irq`` pulse of n cycles, and one that arrives in the set's cycle or before it leaves ``irq`` high. Each pass prints what it saw, for example::
+
+   clear sweep pass 0, offsets 25 to 31, irq pulse in cycles: 4 3 2 1 held held held
+
+In every round ``irq`` must stay low until the response is let go and must rise within 300 cycles after it, otherwise the end was lost. It may fall only while a clear is in flight or within three cycles of the clear's completion, and only if that completion came no earlier than the cycle before ``irq`` rose, so that the clear can have arrived after the set. Two conditions fail the run as a bench error, because the sweep then did not do what it claims: ``irq`` rising more than a cycle away from the measured delay after the response (the response did not set the end), and no round with a one-cycle pulse or none with ``irq`` held (the sweep never crossed the meeting point).
+
+One more pass of nine rounds sweeps a read of ``XLATE_STATUS`` in place of the clear. The read must return 3 before the end, 5 after it, or 1 in the cycle in which ``INVALIDATE_BUSY`` has fallen and the bit is not yet set, and never 7. On the RTL the pass reads ``5 5 5 5 1 3 3 3 3``, so there the read does meet the fall.
+
+The clear sweep cannot show that a given round met the set in its own cycle. A clear in that cycle and one a cycle earlier both leave the bit set, so from the ports a meeting round looks like every other round in which ``irq`` stays high. What the bench sees is the arrival passing from one cycle after the set to the set's cycle or earlier between neighbouring rounds. The synchronizer can move the arrival by a cycle, so a single pass may step over the meeting cycle, and the four passes make a meeting likely but not certain. In a scratch copy of the register block in which the clear wins, the run lost three to six ends for each of seeds 1 to 8 in the build of ``make bench``. The sweep also runs without other traffic, at the APB-to-core phases that its rounds happen to fall on.
 
 Throughput run
 --------------
@@ -200,5 +217,6 @@
 ----------
 
 - A queue started alone is walked by context 0, so most directed cases reach only that context. Contexts 1 to 3 are exercised by the throughput, budget and random runs and by the four rounds of the slow-chain case.
+- The cycle in which ``INVALIDATE_DONE`` is set, or ``IRQ_ENABLE`` is written, is not seen at the ports, so the one-cycle lag of ``irq`` behind them is not measured. The bench checks ``irq`` two cycles after the APB access that changes them has completed.
 - No run gives a reset pulse shorter than *TXG interface*, section Clocks and resets, allows, so what such a pulse does is not tested.
 - Two mutant survivors change nothing at the ports, so no run can catch them: ``EXERCISE_MACROS`` writes to idle reorder-buffer slots, and the completion writer's table index while away from its scan state. The record of the sign-off runs gives the reasons.
--- a/tb/txg_tb.sv
+++ b/tb/txg_tb.sv
@@ -28,7 +28,7 @@
   localparam bit [11:0] REG_PACKET_COUNT = 12'h180;
   localparam bit [11:0] REG_BEAT_COUNT = 12'h184;
 
-  localparam bit [31:0] BLOCK_ID = 32'h5458_4701;
+  localparam bit [31:0] BLOCK_ID = 32'h5458_4702;
   localparam bit [31:0] TAP_IDCODE = 32'h0a7a_0001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
@@ -221,6 +221,9 @@
                               db_ready, m_axi_rready, m_axi_bready, iommu_rsp_ready, m_axis_tvalid));
       end
     end
+    if (monitors_on && !rst_n && core_reset_cycles >= 4 && irq) begin
+      bench::fail("irq high in core reset");
+    end
     if (monitors_on && rst_n && core_run_cycles >= 4) begin
       if (!db_ready || !m_axi_rready || !m_axi_bready || !iommu_rsp_ready) begin
         bench::fail($sformatf("core out of reset: db_ready %0d rready %0d bready %0d iommu_rsp_ready %0d",
@@ -932,18 +935,46 @@
   end
 
   // Start-up and run
+  // +then names a test to run after the first in the same run, because
+  // sign-off takes twelve runs at most
   string test_name = "basic";
+  string next_test = "";
+  string run_order[$];
   int seed = 1;
 
+  task automatic run_test(string name);
+    case (name)
+      "throughput": test_throughput();
+      "virus": test_virus();
+      "basic": test_basic();
+      "errors": test_errors();
+      "budget": test_budget();
+      "invalidate": test_invalidate();
+      "config": test_config();
+      "resets": test_resets();
+      "bist": test_bist();
+      "random": test_random();
+      "sweep": test_sweep();
+      "invalidate_irq": test_invalidate_irq();
+      default: bench::fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
+    run_order.push_back(test_name);
+    if (next_test != "") begin
+      run_order.push_back(next_test);
+    end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     trace = $test$plusargs("trace");
     clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
     clk_low_ns = period_ns - clk_high_ns;
     bench::seed_random(seed + (test_name == "random" ? 0 : test_name.len() * 7919));
-    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
+    $display("test %s%s seed %0d clk period %0.3f ns", test_name, next_test == "" ? "" : {" then ", next_test}, seed,
+             period_ns);
     if (period_ns * 1ns <= CORE_DRIVE_DELAY) begin
       bench::fail($sformatf("bench error: a clk period of %0.3f ns is not longer than the core drive delay",
                             period_ns));
@@ -966,20 +997,10 @@
     end
     tap_reset_by_tms();
 
-    case (test_name)
-      "throughput": test_throughput();
-      "virus": test_virus();
-      "basic": test_basic();
-      "errors": test_errors();
-      "budget": test_budget();
-      "invalidate": test_invalidate();
-      "config": test_config();
-      "resets": test_resets();
-      "bist": test_bist();
-      "random": test_random();
-      "sweep": test_sweep();
-      default: bench::fail($sformatf("unknown test %s", test_name));
-    endcase
+    // One call site, because the simulator copies a task into each
+    foreach (run_order[i]) begin
+      run_test(run_order[i]);
+    end
 
     wait_cycles(50);
     $display("FIGURE cycles %0d", cycle);
--- a/tb/txg_tb_tests.svh
+++ b/tb/txg_tb_tests.svh
@@ -1014,6 +1014,10 @@
   task automatic stopped_invalidation(int queues[$], int kind, int value);
     bit [31:0] status;
 
+    // INVALIDATE_DONE of the last invalidation cleared
+    wait_invalidate_done();
+    apb_write(REG_XLATE_STATUS, 32'h4);
+
     stream_hold = 1;
     foreach (queues[i]) begin
       post_some(queues[i], 10, 300, 900);
@@ -1044,6 +1048,7 @@
     stream_hold = 0;
     wait_invalidate_done();
     forbid_old_pages();
+    apb_check(REG_XLATE_STATUS, 32'h5);
     wait_drained(30000);
 
     // Later traffic may only use the new pages
@@ -1204,7 +1209,7 @@
 
     // Kind 3 is refused
     apb_write_refused(REG_INVALIDATE, 32'h3);
-    apb_check(REG_XLATE_STATUS, 32'h1);
+    apb_check(REG_XLATE_STATUS, 32'h5);
     check_counters();
   endtask
 
@@ -1318,7 +1323,7 @@
     apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'b0111, read_data, error);
     apb_check(REG_IRQ_ENABLE, 0);
     apb_write(REG_IRQ_ENABLE, 32'hffff_ffff);
-    apb_check(REG_IRQ_ENABLE, 32'h1, 32'h1);
+    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
     apb_write(REG_IRQ_ENABLE, 0);
     apb_check(REG_IRQ_ENABLE, 0);
     apb_write(REG_CONTROL, 32'h1);
@@ -2083,3 +2088,510 @@
     apb_write(REG_CONTROL, 32'h0);
     check_counters();
   endtask
+
+  // INVALIDATE_DONE and its interrupt
+
+  // irq edges, clears of INVALIDATE_DONE at the APB pins, and reads of one
+  // watched host page
+  longint irq_rises = 0;
+  longint irq_rise_cycle = 0;
+  longint irq_fall_cycle = 0;
+  bit irq_before = 0;
+  int irq_steady = -1;
+  bit clear_rule = 0;
+  bit clear_in_flight = 0;
+  longint clear_end_cycle = 0;
+  address_t watched_page = '1;
+  longint watched_reads = 0;
+
+  always @(posedge clk) begin
+    if (irq && !irq_before) begin
+      irq_rises++;
+      irq_rise_cycle = cycle;
+    end
+    if (!irq && irq_before) begin
+      irq_fall_cycle = cycle;
+
+      // The bit may only be lost to a clear that can have reached it after
+      // the set, which is one cycle before irq rose
+      if (clear_rule && !clear_in_flight && (cycle > clear_end_cycle + 3 || clear_end_cycle < irq_rise_cycle - 1)) begin
+        bench::fail($sformatf("irq fell %0d cycles after it rose, with no clear of INVALIDATE_DONE after the set",
+                              cycle - irq_rise_cycle));
+      end
+    end
+    if (irq_steady >= 0 && irq != irq_steady[0]) begin
+      bench::fail($sformatf("irq went to %0d while it had to stay %0d", irq, irq_steady));
+      irq_steady = -1;
+    end
+    irq_before = irq;
+    if (m_axi_arvalid && m_axi_arready && (address_t'(m_axi_araddr) >> 12) == watched_page) begin
+      watched_reads++;
+    end
+  end
+
+  always @(posedge apb_clk) begin
+    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_XLATE_STATUS && apb_pwdata[2]
+        && apb_pstrb == 4'hf) begin
+      clear_in_flight = 1;
+    end else if (clear_in_flight && ((apb_psel && apb_penable && apb_pready) || !apb_rst_n)) begin
+      clear_in_flight = 0;
+      clear_end_cycle = cycle;
+    end
+  end
+
+  task automatic expect_irq(bit level, string reason);
+    wait_cycles(2);
+    if (irq != level) begin
+      bench::fail($sformatf("irq %0d, expected %0d %s", irq, level, reason));
+    end
+  endtask
+
+  // Polls XLATE_STATUS until INVALIDATE_BUSY falls, with INVALIDATE_DONE
+  // cleared before the invalidation was written. A read that starts with
+  // irq high must find the end.
+  task automatic wait_done_checked(bit enabled);
+    bit [31:0] status = 2;
+    for (int i = 0; i < 400 && status[1]; i++) begin
+      bit raised = irq;
+      apb_read(REG_XLATE_STATUS, status);
+      if (status[2:1] == 2'b11) begin
+        bench::fail($sformatf("XLATE_STATUS %h: INVALIDATE_DONE set while the invalidation is busy", status));
+      end
+      if (raised && status != 32'h5) begin
+        bench::fail($sformatf("XLATE_STATUS %h in a read that started with irq high", status));
+      end
+    end
+    if (status[1]) begin
+      bench::fail("XLATE_STATUS.INVALIDATE_BUSY never fell");
+    end
+    expect_irq(enabled, "after the invalidation ended");
+    apb_check(REG_XLATE_STATUS, 32'h5);
+  endtask
+
+  // A chain whose second descriptor never becomes available
+  task automatic post_unavailable(int queue);
+    bench::chain_start();
+    bench::chain_buffer(data_base[queue], 10);
+    bench::chain_buffer(data_base[queue] + 20, 10);
+    chain_unavailable[1] = 1;
+    bench::post_chain(queue, chain_serial);
+    chain_serial += 4;
+    ring_doorbell(queue);
+    wait_drained(4000);
+    wait_error(queue);
+  endtask
+
+  task automatic clear_queue_error(int queue);
+    apb_write(REG_ERROR_INFO, 32'h8000_0000);
+    apb_write_pair(REG_QUEUE_ERROR, queue_bit(queue));
+  endtask
+
+  // One buffer read of 3,000 cycles keeps the invalidation written here busy
+  task automatic start_held_invalidation(int queue);
+    address_t page = bench::allocate_iova(1);
+    int waited = 0;
+
+    new_queue(queue, 8, 0, 8'h54, 8'h64, 1);
+    bench::map_page(8'h54, 8'h64, page >> 12);
+    bench::fill_pages(queue, page, 1);
+    watched_page = bench::host_of(queue, page) >> 12;
+    slow_host_page[watched_page] = 3000;
+    watched_reads = 0;
+    bench::chain_start();
+    bench::chain_buffer(page + 64, 32);
+    bench::post_chain(queue, chain_serial);
+    chain_serial += 4;
+    ring_doorbell(queue);
+    while (watched_reads == 0 && waited < 3000) begin
+      wait_cycles(4);
+      waited += 4;
+    end
+    if (watched_reads == 0) begin
+      bench::fail("bench error: the slow read was never issued");
+    end
+    apb_write(REG_INVALIDATE, 32'h0);
+  endtask
+
+  // APB reset across an access, then back at the first APB edge after it
+  task automatic apb_reset_across(bit write, bit [11:0] address, bit [31:0] data);
+    bit [31:0] read_data;
+    bit error;
+    fork
+      apb_access(write, address, data, 4'hf, read_data, error);
+      begin
+        repeat (2) @(posedge apb_clk);
+        @(negedge apb_clk);
+        apb_rst_n = 0;
+      end
+    join
+    repeat (8) @(posedge apb_clk);
+    @(negedge apb_clk);
+    apb_rst_n = 1;
+    @(posedge apb_clk);
+  endtask
+
+  // An invalidation held by the B response of one used-descriptor write.
+  // The response is let go the given number of core cycles after the APB
+  // edge at which the host takes up the access to XLATE_STATUS, a clear (1)
+  // or a read (2), if there is one.
+  // Cycles from the release of the B response to irq, once measured
+  int end_delay = -1;
+
+  task automatic held_end_round(int kind, int offset, int access, output longint reference_cycle,
+                                output longint release_cycle, output bit seen, output bit [31:0] status);
+    int queue = 49;
+    int waited = 0;
+    longint rises_before;
+
+    response_hold = 1;
+    post_short(queue);
+    ring_doorbell(queue);
+    while (responses_due[queue] == 0 && waited < 3000) begin
+      wait_cycles(4);
+      waited += 4;
+    end
+    if (responses_due[queue] == 0) begin
+      bench::fail("bench error: no used-descriptor write to hold the invalidation");
+    end
+    irq_steady = 0;
+    apb_write(REG_INVALIDATE, {16'h0, 8'(kind == 1 ? queue_domain[queue] : queue_vmid[queue]), 6'h0, 2'(kind)});
+    apb_check(REG_XLATE_STATUS, 32'h3);
+
+    // The sweep of the cache entries must be over, so that the end waits
+    // for the B response alone
+    wait_cycles(400);
+    rises_before = irq_rises;
+    status = 0;
+    fork
+      case (access)
+        1: apb_write(REG_XLATE_STATUS, 32'h4);
+        2: apb_read(REG_XLATE_STATUS, status);
+        default: ;
+      endcase
+      begin
+        @(posedge apb_clk);
+        reference_cycle = cycle;
+        wait_cycles(offset);
+        @(negedge clk);
+        irq_steady = -1;
+        response_hold = 0;
+        release_cycle = cycle;
+      end
+    join
+    waited = 0;
+    while (irq_rises == rises_before && waited < 300) begin
+      wait_cycles(1);
+      waited++;
+    end
+    seen = irq_rises != rises_before;
+    if (!seen) begin
+      bench::fail($sformatf("invalidation end lost: no irq after the B response (kind %0d, access %0d, offset %0d)",
+                            kind, access, offset));
+    end else if (irq_rise_cycle <= release_cycle) begin
+      bench::fail("irq rose before the B response that holds the invalidation");
+    end else if (end_delay >= 0 && (irq_rise_cycle - release_cycle > end_delay + 1
+                                    || irq_rise_cycle - release_cycle < end_delay - 1)) begin
+      bench::fail($sformatf("bench error: irq rose %0d cycles after the B response, not %0d, so it did not set the end",
+                            irq_rise_cycle - release_cycle, end_delay));
+    end
+    wait_drained(4000);
+  endtask
+
+  task automatic test_invalidate_irq();
+    bit [31:0] read_data;
+    bit [31:0] status;
+    bit error;
+    bit [63:0] value;
+    longint rises_before;
+    longint reference_cycle;
+    longint release_cycle;
+    int clear_delay;
+    int release_lag;
+    bit seen;
+    int one_cycle_pulses = 0;
+    int held_rounds = 0;
+
+    cycle_limit = cycle + 300000;
+    data_latency_min = 10;
+    data_latency_max = 60;
+    descriptor_latency_min = 10;
+    descriptor_latency_max = 40;
+    write_latency_min = 4;
+    write_latency_max = 40;
+    iommu_latency_min = 8;
+    iommu_latency_max = 60;
+    chain_kind = 3;
+    ring_fill_limit = 16;
+
+    // Start from a known bit
+    wait_xlate_ready();
+    wait_invalidate_done();
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    apb_check(REG_XLATE_STATUS, 32'h1);
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    apb_check(REG_IRQ_ENABLE, 32'h2, 32'h3);
+
+    // Each kind in mid-traffic, the enable on and then off
+    active_queues.delete();
+    for (int q = 40; q < 43; q++) begin
+      new_queue(q, 64, 0, 8'h50 + q % 2, 8'h60 + q % 2, 2);
+      chains_target[q] = 1000000;
+      active_queues.push_back(q);
+    end
+    fork
+      feed_rings(2);
+    join_none
+    wait_packets(stream_packets + 30);
+    for (int round = 0; round < 6; round++) begin
+      int kind = round % 3;
+      bit enabled = round < 3;
+      apb_write(REG_IRQ_ENABLE, enabled ? 32'h2 : 32'h0);
+      irq_steady = enabled ? -1 : 0;
+      rises_before = irq_rises;
+      apb_write(REG_INVALIDATE, {16'h0, kind == 1 ? 8'h50 : 8'h61, 6'h0, 2'(kind)});
+      wait_done_checked(enabled);
+      if (enabled && irq_rises != rises_before + 1) begin
+        bench::fail($sformatf("irq rose %0d times for one invalidation", irq_rises - rises_before));
+      end
+      irq_steady = -1;
+      if (enabled) begin
+        // Writes that must leave the bit alone
+        irq_steady = 1;
+        apb_write(REG_XLATE_STATUS, 32'hffff_fffb);
+        apb_access(1, REG_XLATE_STATUS, 32'h4, 4'h1, read_data, error);
+        apb_check(REG_XLATE_STATUS, 32'h5);
+        irq_steady = -1;
+      end else begin
+        apb_write(REG_IRQ_ENABLE, 32'h2);
+        expect_irq(1, "once IRQ_ENABLE bit 1 is set with INVALIDATE_DONE set");
+        apb_write(REG_IRQ_ENABLE, 32'h1);
+        expect_irq(0, "with IRQ_ENABLE bit 1 clear and no queue error");
+        apb_write(REG_IRQ_ENABLE, 32'h2);
+      end
+      apb_write(REG_XLATE_STATUS, 32'h4);
+      expect_irq(0, "after INVALIDATE_DONE was cleared");
+      apb_check(REG_XLATE_STATUS, 32'h1);
+      wait_cycles(200);
+    end
+    traffic_running = 0;
+    wait_drained(20000);
+
+    // Beside the queue-error source: an error first, then the end
+    new_queue(44, 8, 0, 8'h52, 8'h62, 1);
+    new_queue(45, 8, 0, 8'h52, 8'h62, 1);
+    post_unavailable(44);
+    expect_irq(0, "with a queue error and IRQ_ENABLE bit 0 clear");
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(1, "with a queue error and IRQ_ENABLE bit 0 set");
+    apb_write(REG_INVALIDATE, 32'h0);
+    wait_invalidate_done();
+    apb_check(REG_XLATE_STATUS, 32'h5);
+    clear_queue_error(44);
+    expect_irq(1, "with INVALIDATE_DONE still set");
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+    expect_irq(0, "with INVALIDATE_DONE set and IRQ_ENABLE bit 1 clear");
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(1, "with INVALIDATE_DONE set and IRQ_ENABLE bit 1 set");
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    expect_irq(0, "with both sources cleared");
+
+    // The end first, then an error
+    apb_write(REG_INVALIDATE, {16'h0, 8'h62, 8'h2});
+    wait_done_checked(1);
+    post_unavailable(45);
+    expect_irq(1, "with both sources set");
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    expect_irq(1, "with a queue error left");
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    expect_irq(0, "with a queue error and IRQ_ENABLE bit 0 clear");
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    clear_queue_error(45);
+    expect_irq(0, "with both sources cleared");
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+
+    // Core reset while an invalidation runs and traffic flows, with the bit
+    // set by the one before
+    apb_write(REG_INVALIDATE, 32'h0);
+    wait_done_checked(1);
+    start_reset_traffic(3);
+    wait_packets(stream_packets + 20);
+    start_held_invalidation(46);
+    apb_check(REG_XLATE_STATUS, 32'h7);
+    @(negedge clk);
+    rst_n = 0;
+    bench::forget_expectations();
+    doorbell_fifo.delete();
+    wait_cycles(40);
+    @(negedge clk);
+    rst_n = 1;
+
+    // Accesses that the core may refuse as still in reset, then the first
+    // ones that must work
+    apb_access(0, REG_IRQ_ENABLE, 0, 4'h0, read_data, error);
+    if (read_data[1:0] != 0) begin
+      bench::fail($sformatf("IRQ_ENABLE read as core reset ends: PSLVERR %0d data %h", error, read_data));
+    end
+    apb_access(0, REG_XLATE_STATUS, 0, 4'h0, read_data, error);
+    if (error ? read_data != 0 : read_data[2:1] != 0) begin
+      bench::fail($sformatf("XLATE_STATUS read after core reset: PSLVERR %0d data %h", error, read_data));
+    end
+    apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'hf, read_data, error);
+    status = 1;
+    while (status[0]) begin
+      apb_read(REG_APB_STATUS, status);
+    end
+    apb_check(REG_XLATE_STATUS, 32'h0, 32'h6);
+    apb_check(REG_IRQ_ENABLE, error ? 32'h0 : 32'h1, 32'h3);
+
+    // The cut invalidation never sets the bit, even long after its read
+    // would have ended
+    irq_steady = 0;
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    wait_cycles(3500);
+    irq_steady = -1;
+    wait_xlate_ready();
+    apb_check(REG_XLATE_STATUS, 32'h1);
+    stream_packets = 0;
+    stream_beats = 0;
+    check_counters();
+    apb_write(REG_INVALIDATE, {16'h0, 8'h64, 8'h2});
+    wait_done_checked(1);
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    expect_irq(0, "after INVALIDATE_DONE was cleared");
+
+    // APB reset while the invalidation is busy
+    start_reset_traffic(3);
+    wait_packets(stream_packets + 20);
+    start_held_invalidation(47);
+    apb_check(REG_XLATE_STATUS, 32'h3);
+    irq_steady = 0;
+    apb_reset_across(1, REG_IRQ_ENABLE, 32'h2);
+    apb_access(0, REG_XLATE_STATUS, 0, 4'h0, read_data, error);
+    if (error || read_data != 32'h3) begin
+      bench::fail($sformatf("XLATE_STATUS read as APB reset ends: PSLVERR %0d data %h", error, read_data));
+    end
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
+    irq_steady = -1;
+    wait_done_checked(1);
+
+    // and with the bit set
+    irq_steady = 1;
+    apb_reset_across(0, REG_XLATE_STATUS, 0);
+    apb_access(1, REG_IRQ_ENABLE, 32'h2, 4'hf, read_data, error);
+    if (error) begin
+      bench::fail("IRQ_ENABLE write as APB reset ends got PSLVERR");
+    end
+    apb_check(REG_IRQ_ENABLE, 32'h2, 32'h3);
+    apb_check(REG_XLATE_STATUS, 32'h5);
+    irq_steady = -1;
+    wait_drained(60000);
+    check_counters();
+
+    // TAP reset with the bit set and the next invalidation busy
+    start_reset_traffic(3);
+    tap_instruction(IR_BYPASS);
+    wait_packets(stream_packets + 20);
+    start_held_invalidation(48);
+    apb_check(REG_XLATE_STATUS, 32'h7);
+    irq_steady = 1;
+    #3ns;
+    jtag_trst_n = 0;
+    #50ns;
+    jtag_trst_n = 1;
+    apb_access(1, REG_IRQ_ENABLE, 32'h3, 4'hf, read_data, error);
+    if (error) begin
+      bench::fail("IRQ_ENABLE write as TAP reset ends got PSLVERR");
+    end
+    apb_check(REG_XLATE_STATUS, 32'h7);
+    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
+    tap_idle(1);
+    tap_data(32, 0, value);
+    if (value[31:0] != TAP_IDCODE) begin
+      bench::fail($sformatf("first TAP access after TAP reset read %h, expected IDCODE", value[31:0]));
+    end
+    irq_steady = -1;
+
+    // A clear while busy, and the end sets the bit again
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    expect_irq(0, "after INVALIDATE_DONE was cleared");
+    apb_check(REG_XLATE_STATUS, 32'h3);
+    wait_done_checked(1);
+    apb_write(REG_XLATE_STATUS, 32'h4);
+    expect_irq(0, "after INVALIDATE_DONE was cleared");
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    wait_drained(60000);
+    check_counters();
+
+    // Clears swept across the end of an invalidation. The first round
+    // measures how long irq takes to show the end after the B response is
+    // let go, and how long it takes to fall after the host takes up a
+    // clear. Later rounds let the response go one cycle later each time,
+    // so that the end passes the clear's arrival cycle by cycle.
+    clear_rule = 1;
+    new_queue(49, 64, 0, 8'h56, 8'h66, 1);
+    held_end_round(0, 0, 0, reference_cycle, release_cycle, seen, status);
+    end_delay = int'(irq_rise_cycle - release_cycle);
+    release_lag = int'(release_cycle - reference_cycle);
+    fork
+      apb_write(REG_XLATE_STATUS, 32'h4);
+      begin
+        @(posedge apb_clk);
+        reference_cycle = cycle;
+      end
+    join
+    expect_irq(0, "after INVALIDATE_DONE was cleared");
+    clear_delay = int'(irq_fall_cycle - reference_cycle);
+    $display("clear sweep: irq rises %0d cycles after the B response and falls %0d after the host takes up a clear",
+             end_delay, clear_delay);
+    for (int pass = 0; pass < 4; pass++) begin
+      string outcomes = "";
+      int centre = clear_delay - end_delay - release_lag;
+      for (int offset = centre - 3; offset <= centre + 3; offset++) begin
+        held_end_round((offset - centre + 3 + pass) % 3, offset, 1, reference_cycle, release_cycle, seen, status);
+        wait_cycles(8);
+        if (!seen) begin
+          outcomes = {outcomes, " lost"};
+        end else if (irq) begin
+          held_rounds++;
+          outcomes = {outcomes, " held"};
+          apb_check(REG_XLATE_STATUS, 32'h5);
+          apb_write(REG_XLATE_STATUS, 32'h4);
+          expect_irq(0, "after INVALIDATE_DONE was cleared");
+        end else begin
+          int pulse = int'(irq_fall_cycle - irq_rise_cycle);
+          one_cycle_pulses += pulse == 1 ? 1 : 0;
+          outcomes = {outcomes, $sformatf(" %0d", pulse)};
+        end
+        apb_check(REG_XLATE_STATUS, 32'h1);
+      end
+      $display("clear sweep pass %0d, offsets %0d to %0d, irq pulse in cycles:%s", pass, centre - 3, centre + 3,
+               outcomes);
+    end
+    if (one_cycle_pulses == 0 || held_rounds == 0) begin
+      bench::fail($sformatf("bench error: the sweep gave %0d one-cycle pulses and %0d held rounds", one_cycle_pulses,
+                            held_rounds));
+    end
+
+    // Reads swept the same way. In the cycle in which the bit is set a read
+    // may find it either way, but never beside INVALIDATE_BUSY.
+    begin
+      string outcomes = "";
+      int centre = clear_delay - end_delay - release_lag;
+      for (int offset = centre - 4; offset <= centre + 4; offset++) begin
+        held_end_round((offset - centre + 4) % 3, offset, 2, reference_cycle, release_cycle, seen, status);
+        outcomes = {outcomes, $sformatf(" %0h", status)};
+        if (status != 32'h1 && status != 32'h3 && status != 32'h5) begin
+          bench::fail($sformatf("XLATE_STATUS read across the end of an invalidation gave %h", status));
+        end
+        wait_cycles(8);
+        apb_check(REG_XLATE_STATUS, 32'h5);
+        apb_write(REG_XLATE_STATUS, 32'h4);
+        expect_irq(0, "after INVALIDATE_DONE was cleared");
+      end
+      $display("read sweep, offsets %0d to %0d, XLATE_STATUS:%s", centre - 4, centre + 4, outcomes);
+    end
+    clear_rule = 0;
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    check_counters();
+  endtask
