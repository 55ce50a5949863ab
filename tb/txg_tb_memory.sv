// AXI4 subordinate with sparse host memory and protocol checks
module txg_tb_memory
  import txg_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic arvalid,
  output logic arready,
  input  logic [5:0] arid,
  input  logic [63:0] araddr,
  input  logic [7:0] arlen,
  output logic rvalid,
  input  logic rready,
  output logic [5:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,

  input  logic awvalid,
  output logic awready,
  input  logic [63:0] awaddr,
  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs, set on the edge and driven a delay later
  logic arready_q;
  logic rvalid_q;
  logic [5:0] rid_q;
  logic [255:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;

  assign #(CORE_DRIVE_DELAY) arready = arready_q;
  assign #(CORE_DRIVE_DELAY) rvalid = rvalid_q;
  assign #(CORE_DRIVE_DELAY) rid = rid_q;
  assign #(CORE_DRIVE_DELAY) rdata = rdata_q;
  assign #(CORE_DRIVE_DELAY) rresp = rresp_q;
  assign #(CORE_DRIVE_DELAY) rlast = rlast_q;
  assign #(CORE_DRIVE_DELAY) awready = awready_q;
  assign #(CORE_DRIVE_DELAY) wready = wready_q;
  assign #(CORE_DRIVE_DELAY) bvalid = bvalid_q;
  assign #(CORE_DRIVE_DELAY) bresp = bresp_q;

  // Bursts waiting for R, per ID
  read_burst bursts[64][$];
  read_burst unsampled[$];
  int beats_sent[64];
  bit data_id_busy[DESC_ID_BASE];
  int descriptor_reads[8];
  int current_id = -1;

  // Writes
  address_t write_address[$];
  beat_t write_data[$];
  bit [31:0] write_strobe[$];
  address_t write_target[$];
  bit write_failed[$];
  int write_queue[$];
  longint write_due[$];
  int writes_outstanding = 0;

  // Last cycle's offers, for the hold checks
  bit ar_waiting = 0;
  bit [5:0] held_arid = 0;
  bit [63:0] held_araddr = 0;
  bit [7:0] held_arlen = 0;
  bit aw_waiting = 0;
  bit [63:0] held_awaddr = 0;
  bit w_waiting = 0;
  beat_t held_wdata = 0;
  bit [31:0] held_wstrb = 0;

  initial begin
    arready_q = 0;
    rvalid_q = 0;
    rid_q = 0;
    rdata_q = 0;
    rresp_q = 0;
    rlast_q = 0;
    awready_q = 0;
    wready_q = 0;
    bvalid_q = 0;
    bresp_q = 0;
    forget_all();
  end

  task automatic forget_all();
    for (int i = 0; i < 64; i++) begin
      bursts[i].delete();
      beats_sent[i] = 0;
    end
    unsampled.delete();
    for (int i = 0; i < DESC_ID_BASE; i++) begin
      data_id_busy[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      descriptor_reads[i] = 0;
      fetch_queue[i] = -1;
    end
    data_ids_in_use = 0;
    data_beats_returned = data_beats_requested;
    current_id = -1;
    write_address.delete();
    write_data.delete();
    write_strobe.delete();
    write_target.delete();
    write_failed.delete();
    write_queue.delete();
    write_due.delete();
    writes_outstanding = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endtask

  task automatic check_page(address_t address, string what);
    if (!host_page_given.exists(address >> 12)) begin
      bench::fail($sformatf("%s at %h, a host page the bench never gave out", what, address));
    end else if (forbidden_page.exists(address >> 12)) begin
      bench::fail($sformatf("%s at %h, a page unmapped by a finished invalidation", what, address));
    end
  endtask

  // Read address
  task automatic accept_read();
    int id = int'(arid);
    int beats = int'(arlen) + 1;
    longint due;
    read_burst burst;
    if (araddr[4:0] != 0) begin
      bench::fail($sformatf("AR address %h is not 32-byte aligned", araddr));
    end
    if (arlen > 15) begin
      bench::fail($sformatf("AR length %0d beats is over 16", beats));
    end
    if ((araddr & 64'hfff) + 64'(beats * 32) > 4096) begin
      bench::fail($sformatf("AR at %h for %0d beats crosses 4 KB", araddr, beats));
    end
    if (id >= DESC_ID_BASE + WALKERS) begin
      bench::fail($sformatf("AR ID %0d is out of range", id));
    end
    if (id < DESC_ID_BASE) begin
      if (data_id_busy[id]) begin
        bench::fail($sformatf("data ID %0d reused while its burst is outstanding", id));
      end
      data_id_busy[id] = 1;
      data_ids_in_use++;
      data_beats_requested += beats;
      if (slow_host_page.exists(araddr >> 12)) begin
        due = cycle + slow_host_page[araddr >> 12];
      end else begin
        due = cycle + longint'(bench::random_range(data_latency_min, data_latency_max));
      end
    end else begin
      if (arlen > 3) begin
        bench::fail($sformatf("descriptor fetch of %0d beats", beats));
      end
      if (descriptor_reads[id - DESC_ID_BASE] >= 8) begin
        bench::fail($sformatf("descriptor ID %0d has over eight fetches outstanding", id));
      end
      descriptor_reads[id - DESC_ID_BASE]++;
      count_queue_change(id - DESC_ID_BASE, araddr);
      due = cycle + longint'(bench::random_range(descriptor_latency_min, descriptor_latency_max));
    end
    check_page(araddr, "read");

    // Beats of one ID return in order
    if (bursts[id].size() > 0 && bursts[id][$].due > due) begin
      due = bursts[id][$].due;
    end
    burst = new;
    burst.address = araddr;
    burst.beats = beats;
    burst.due = due;
    burst.sampled = 0;
    burst.late = late_sampling;
    if (late_sampling) begin
      for (int b = 0; b < beats; b++) begin
        burst.sample_due.push_back(cycle + longint'(bench::random_range(0, int'(due - cycle))));
        burst.data.push_back('0);
      end
      unsampled.push_back(burst);
    end
    bursts[id].push_back(burst);
  endtask

  // A context that fetches from another ring than before has been given
  // a new queue
  function automatic void count_queue_change(int walker, address_t address);
    if (ring_host_queue.exists(address >> 12) && ring_host_queue[address >> 12] != fetch_queue[walker]) begin
      fetch_queue[walker] = ring_host_queue[address >> 12];
      queue_changes++;
    end
  endfunction

  // Late sampling: each beat of a read takes the memory's contents at its
  // own random cycle between AR and the burst's first R beat
  task automatic sample_reads();
    int k = 0;
    while (k < unsampled.size()) begin
      read_burst burst = unsampled[k];
      bit done = 1;
      for (int b = 0; b < burst.beats; b++) begin
        if (burst.sample_due[b] == cycle) begin
          burst.data[b] = bench::read_beat(burst.address + address_t'(b * 32));
        end
        if (burst.sample_due[b] > cycle) begin
          done = 0;
        end
      end
      if (done) begin
        burst.sampled = 1;
        unsampled.delete(k);
      end else begin
        k++;
      end
    end
  endtask

  // After a finished invalidation, no read or write still in flight may
  // use a page that it removed
  function automatic void check_outstanding();
    for (int id = 0; id < 64; id++) begin
      foreach (bursts[id][k]) begin
        if (forbidden_page.exists(bursts[id][k].address >> 12)) begin
          bench::fail($sformatf("read of ID %0d at %h still in flight after the invalidation that removed its page",
                                id, bursts[id][k].address));
        end
      end
    end
    foreach (write_address[k]) begin
      if (forbidden_page.exists(write_address[k] >> 12)) begin
        bench::fail($sformatf("write to %h still in flight after the invalidation that removed its page",
                              write_address[k]));
      end
    end
    foreach (write_target[k]) begin
      if (forbidden_page.exists(write_target[k] >> 12)) begin
        bench::fail($sformatf("write to %h waits for its B response after the invalidation that removed its page",
                              write_target[k]));
      end
    end
  endfunction

  function automatic bit id_ready(int id);
    return bursts[id].size() > 0 && bursts[id][0].due <= cycle && (bursts[id][0].sampled || !bursts[id][0].late);
  endfunction

  task automatic pick_id(output int chosen);
    int candidates[$];
    int oldest = -1;
    chosen = -1;
    if (r_idle_percent > 0 && bench::chance(r_idle_percent)) begin
      return;
    end
    if (!r_interleave && current_id >= 0 && beats_sent[current_id] > 0 && id_ready(current_id)) begin
      chosen = current_id;
      return;
    end
    for (int id = 0; id < 64; id++) begin
      if (id_ready(id)) begin
        candidates.push_back(id);
        if (oldest < 0 || bursts[id][0].due < bursts[oldest][0].due) begin
          oldest = id;
        end
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    chosen = r_interleave ? candidates[bench::random_range(0, candidates.size() - 1)] : oldest;
  endtask

  task automatic drive_beat(int id);
    read_burst burst = bursts[id][0];
    address_t address = burst.address + address_t'(beats_sent[id] * 32);
    beat_t data = burst.late ? burst.data[beats_sent[id]] : bench::read_beat(address);
    if (burst.late && data != bench::read_beat(address)) begin
      stale_beats++;
    end
    rvalid_q <= 1;
    rid_q <= id[5:0];
    rlast_q <= beats_sent[id] + 1 == burst.beats;
    if (read_error_beat.exists(address >> 5)) begin
      rresp_q <= 2'b10;
      rdata_q <= ~data;
    end else begin
      rresp_q <= bench::chance(exclusive_okay_percent) ? 2'b01 : 2'b00;
      rdata_q <= data;
    end
    current_id = id;
  endtask

  task automatic beat_taken();
    int id = int'(rid_q);
    beats_sent[id]++;
    if (id < DESC_ID_BASE) begin
      data_beats_returned++;
    end else begin
      descriptor_beats_returned++;
    end
    if (beats_sent[id] == bursts[id][0].beats) begin
      beats_sent[id] = 0;
      void'(bursts[id].pop_front());
      if (id < DESC_ID_BASE) begin
        data_id_busy[id] = 0;
        data_ids_in_use--;
      end else begin
        descriptor_reads[id - DESC_ID_BASE]--;
      end
    end
  endtask

  // Writes
  task automatic accept_write_address();
    if (awaddr[4:0] != 0) begin
      bench::fail($sformatf("AW address %h is not 32-byte aligned", awaddr));
    end
    check_page(awaddr, "write");
    write_address.push_back(awaddr);
    writes_outstanding++;
    if (writes_outstanding > 32) begin
      bench::fail("over 32 used-descriptor writes outstanding");
    end
  endtask

  task automatic pair_writes();
    while (write_address.size() > 0 && write_data.size() > write_failed.size()) begin
      int k = write_failed.size();
      address_t address = write_address.pop_front();
      bit failed = bench::check_used_write(address, write_data[k], write_strobe[k]);
      write_target.push_back(address);
      write_failed.push_back(failed);
      write_queue.push_back(used_queue_number);
      write_due.push_back(cycle + longint'(bench::random_range(write_latency_min, write_latency_max)));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      forget_all();
      arready_q <= 0;
      rvalid_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      bvalid_q <= 0;
    end else begin
      // AR hold
      if (monitors_on && ar_waiting
          && (!arvalid || arid != held_arid || araddr != held_araddr || arlen != held_arlen)) begin
        bench::fail("AR changed before it was taken");
      end
      if (arvalid && arready_q) begin
        accept_read();
      end
      ar_waiting = arvalid && !arready_q;
      held_arid = arid;
      held_araddr = araddr;
      held_arlen = arlen;
      arready_q <= bench::chance(ar_ready_percent);

      // R
      if (unsampled.size() > 0) begin
        sample_reads();
      end
      if (rvalid_q && rready) begin
        beat_taken();
      end
      if (!rvalid_q || rready) begin
        int id;
        pick_id(id);
        if (id >= 0) begin
          drive_beat(id);
        end else begin
          rvalid_q <= 0;
        end
      end

      // AW and W hold, and offered together
      if (monitors_on && aw_waiting && (!awvalid || awaddr != held_awaddr)) begin
        bench::fail("AW changed before it was taken");
      end
      if (monitors_on && w_waiting && (!wvalid || wdata != held_wdata || wstrb != held_wstrb)) begin
        bench::fail("W changed before it was taken");
      end
      if (monitors_on && (awvalid && !aw_waiting) != (wvalid && !w_waiting)) begin
        bench::fail("AW and W of a used descriptor were not offered in the same cycle");
      end
      if (awvalid && awready_q) begin
        accept_write_address();
      end
      if (wvalid && wready_q) begin
        write_data.push_back(wdata);
        write_strobe.push_back(wstrb);
      end
      aw_waiting = awvalid && !awready_q;
      held_awaddr = awaddr;
      w_waiting = wvalid && !wready_q;
      held_wdata = wdata;
      held_wstrb = wstrb;
      pair_writes();
      awready_q <= bench::chance(aw_ready_percent);
      wready_q <= bench::chance(w_ready_percent);

      // Occupancy sums
      data_ids_sum += longint'(data_ids_in_use);
      read_flight_sum += data_beats_requested - data_beats_returned;
      reorder_slots_sum += data_beats_requested - stream_beats;

      // B
      if (bvalid_q && bready) begin
        responses_given++;
        if (write_queue[0] >= 0) begin
          responses_due[write_queue[0]]--;
        end
        void'(write_queue.pop_front());
        void'(write_target.pop_front());
        void'(write_failed.pop_front());
        void'(write_due.pop_front());
        void'(write_data.pop_front());
        void'(write_strobe.pop_front());
        writes_outstanding--;
      end
      if (!bvalid_q || bready) begin
        if (write_due.size() > 0 && write_due[0] <= cycle && !response_hold) begin
          bvalid_q <= 1;
          bresp_q <= write_failed[0] ? 2'b10 : (bench::chance(exclusive_okay_percent) ? 2'b01 : 2'b00);
        end else begin
          bvalid_q <= 0;
        end
      end
    end
  end

endmodule
