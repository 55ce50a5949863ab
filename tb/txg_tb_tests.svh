// Test sequences of txg_tb

  // Eight busy queues on the default contexts, with one window at each
  // packet size
  task automatic test_throughput();
    int sizes[5] = '{256, 512, 1500, 4096, 9000};
    int windows[5] = '{14000, 14000, 12000, 12000, 12000};
    int fills[5] = '{96, 48, 32, 24, 24};
    int window_override = 0;
    longint least = -1;

    data_latency_min = 200;
    data_latency_max = 200;
    descriptor_latency_min = 200;
    descriptor_latency_max = 200;
    r_interleave = 0;
    iommu_latency_min = 20;
    iommu_latency_max = 40;
    stream_ready_percent = 100;
    chain_kind = 1;

    // +window=N gives every size a window of N cycles, to check that the
    // short ones are steady
    void'($value$plusargs("window=%d", window_override));
    cycle_limit = 250000 + 5 * longint'(window_override);

    for (int q = 0; q < 8; q++) begin
      new_queue(q, 256, 0, 1 + q % 2, 9 + q % 3, 16);
      chains_target[q] = 1000000;
      active_queues.push_back(q);
    end
    wait_xlate_ready();

    // The rings are drained between sizes, so that no packet of one size
    // is still waiting on an idle queue when the next window opens
    foreach (sizes[s]) begin
      longint figure;
      wide_bytes = sizes[s];
      ring_fill_limit = fills[s];
      fork
        feed_rings(4);
      join_none

      // Warm-up: every queue walked and every data page translated, which
      // takes budget releases on each context
      if (s == 0) begin
        for (int q = 0; q < 8; q++) begin
          while (queue_packets[q] < data_pages[q]) begin
            wait_cycles(16);
          end
        end
      end
      wait_cycles(3000);
      measure_throughput(sizes[s], window_override > 0 ? window_override : windows[s], figure);
      if (least < 0 || figure < least) begin
        least = figure;
      end

      traffic_running = 0;
      wait_drained(100000);
    end
    $display("FIGURE stream_beats_per_kcycle %0d", least);
  endtask

  // One window at one packet size, with the port activity behind it
  task automatic measure_throughput(int size, int length, output longint figure);
    longint start_cycle = cycle;
    longint start_beats = stream_beats;
    longint start_packets = stream_packets;
    longint start_requests = iommu_requests;
    longint start_changes = queue_changes;
    longint start_data = data_beats_returned;
    longint start_descriptors = descriptor_beats_returned;
    longint start_ids = data_ids_sum;
    longint start_flight = read_flight_sum;
    longint start_slots = reorder_slots_sum;
    real span;

    wait_cycles(length);
    span = real'(cycle - start_cycle);
    figure = (stream_beats - start_beats) * 1000 / (cycle - start_cycle);
    $display("throughput %0d bytes: %0d beats per 1000 cycles over %0d cycles, %0d packets, %0d queue changes",
             size, figure, cycle - start_cycle, stream_packets - start_packets, queue_changes - start_changes);
    $display("  R carried %0d data and %0d descriptor beats (%0.1f%% of cycles)", data_beats_returned - start_data,
             descriptor_beats_returned - start_descriptors,
             100.0 * real'(data_beats_returned - start_data + descriptor_beats_returned - start_descriptors) / span);
    $display("  on average %0.1f data IDs and %0.1f data beats in flight, %0.1f reorder slots taken",
             real'(data_ids_sum - start_ids) / span, real'(read_flight_sum - start_flight) / span,
             real'(reorder_slots_sum - start_slots) / span);
    if (iommu_requests != start_requests) begin
      bench::fail($sformatf("%0d IOMMU requests in the %0d-byte window, which must see translation hits only",
                            iommu_requests - start_requests, size));
    end
    if (figure < 875) begin
      bench::fail($sformatf("%0d-byte packets: %0d stream beats per 1000 cycles, under 875", size, figure));
    end
  endtask

  // The power workload
  task automatic test_virus();
    apb_write(REG_CONTROL, 32'h3);
    apb_check(REG_CONTROL, 32'h3);
    data_latency_min = 8;
    data_latency_max = 24;
    descriptor_latency_min = 8;
    descriptor_latency_max = 24;
    iommu_latency_min = 8;
    iommu_latency_max = 24;
    stream_ready_percent = 90;
    chain_kind = 2;
    cycle_limit = 40000;

    for (int q = 0; q < 8; q++) begin
      new_queue(q, 64, 0, 1 + q % 4, 5 + q % 2, 2);
      chains_target[q] = 60;
      active_queues.push_back(q);
    end
    wait_xlate_ready();
    feed_rings(4);
    wait_drained(20000);
    apb_write(REG_CONTROL, 32'h0);
    apb_check(REG_CONTROL, 32'h0);
    check_counters();
  endtask

  // Model cases, then ring sizes and placements that meet a ring's end and a
  // 4 KB boundary in one fetch
  task automatic test_basic();
    int sizes[5] = '{1, 2, 3, 256, 256};
    int offsets[5] = '{32'hff0, 32'hfe0, 32'hfe0, 32'h000, 32'h800};
    int targets[5] = '{6, 9, 12, 300, 280};

    longint stale_before;

    cycle_limit = 200000;
    run_case("tests/cases/basic.case");

    // Rings of one and two over six laps, with read data sampled late
    late_sampling = 1;
    descriptor_latency_min = 20;
    descriptor_latency_max = 300;
    run_case("tests/cases/laps.case");
    late_sampling = 0;
    descriptor_latency_min = 20;
    descriptor_latency_max = 60;

    data_latency_min = 10;
    data_latency_max = 120;
    chain_kind = 0;
    chain_max_buffers = 3;
    indirect_percent = 25;
    zero_buffer_percent = 10;
    long_buffer_percent = 5;
    active_queues.delete();
    for (int i = 0; i < 5; i++) begin
      new_queue(10 + i, sizes[i], offsets[i], 8'h41 + i, 8'h51 + i % 2, 3);
      chains_target[10 + i] = targets[i];
      active_queues.push_back(10 + i);
    end

    // Packets without a byte: only zero-length buffers
    new_queue(15, 8, 0, 8'h46, 8'h51, 1);
    bench::chain_start();
    bench::chain_buffer(data_base[15], 0);
    bench::chain_buffer(data_base[15] + 64, 0);
    bench::post_chain(15, 16'h700);
    bench::chain_start();
    bench::chain_table(table_base[15] + 64);
    bench::table_buffer(data_base[15] + 100, 0);
    bench::post_chain(15, 16'h710);
    bench::chain_start();
    bench::chain_buffer(data_base[15] + 33, 1);
    bench::post_chain(15, 16'h720);
    ring_doorbell(15);

    feed_rings(8);
    wait_drained(40000);

    // Rings of one, two and three, each slot posted again as soon as its
    // used descriptor is written, with read data sampled late. A window
    // wider than one lap would take a descriptor of two laps back and send
    // its packet twice.
    late_sampling = 1;
    descriptor_latency_min = 10;
    descriptor_latency_max = 250;
    data_latency_min = 10;
    data_latency_max = 60;
    write_latency_min = 2;
    write_latency_max = 20;
    ar_ready_percent = 70;
    aw_ready_percent = 60;
    w_ready_percent = 60;
    chain_kind = 3;
    active_queues.delete();
    for (int i = 0; i < 6; i++) begin
      new_queue(20 + i, 1 + i % 3, 32'h100 * i, 8'h47, 8'h52, 1);
      chains_target[20 + i] = 40;
      active_queues.push_back(20 + i);
    end
    stale_before = stale_beats;
    feed_rings(1);
    wait_drained(40000);
    late_sampling = 0;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    $display("late sampling: %0d beats older than the memory they were read from", stale_beats - stale_before);
    if (stale_beats == stale_before) begin
      bench::fail("bench error: late sampling returned no stale beat on the short rings");
    end

    // Heads whose AVAIL and USED both equal the wrap counter are not
    // available, first as a queue's first head and then as the head after
    // a chain, on a queue for each context. Once the driver clears USED
    // they are.
    for (int slot = 0; slot < 2; slot++) begin
      for (int q = 34; q < 34 + WALKERS; q++) begin
        if (slot == 0) begin
          new_queue(q, 4, 0, 8'h4b, 8'h53, 1);
        end else begin
          bench::chain_start();
          bench::chain_buffer(data_base[q] + 200, 50);
          bench::post_chain(q, 16'ha40 + q);
        end
        bench::chain_start();
        bench::chain_buffer(data_base[q] + 16, 80);
        bench::write_chain(q, 16'ha00 + q);
        bench::guest_write_descriptor(q, queue_base[q] + address_t'(slot * 2 * DESCRIPTOR), data_base[q] + 16, 80,
                                      16'ha00 + q, FLAG_AVAIL | FLAG_USED);
        ring_doorbell(q);
      end
      wait_cycles(1500);
      for (int q = 34; q < 34 + WALKERS; q++) begin
        bench::guest_write_descriptor(q, queue_base[q] + address_t'(slot * 2 * DESCRIPTOR), data_base[q] + 16, 80,
                                      16'ha00 + q, FLAG_AVAIL);
        bench::predict_chains(q);
        ring_doorbell(q);
      end
      wait_drained(6000);
    end

    // A chain that waits for a slow translation must not hold up the
    // splitter, so the packets of other queues leave before it. In each
    // round more queues waiting on shorter translations take contexts
    // first, so over the rounds the slow chain is walked on every context.
    for (int holders = 0; holders < WALKERS; holders++) begin
      slow_chain_round(holders);
    end

    // Chains of many buffers and tables of sixteen entries behind a stopped
    // stream, so that segments wait while the walk goes on. One buffer in
    // the middle of a chain faults.
    new_queue(33, 64, 0, 8'h4a, 8'h53, 3);
    stream_hold = 1;
    for (int c = 0; c < 6; c++) begin
      bench::chain_start();
      for (int b = 0; b < 5 + c; b++) begin
        int length = bench::random_range(1, 300);
        bench::chain_buffer(bench::random_place(33, length), length);
      end
      if (c % 2 == 1) begin
        bench::chain_table(table_base[33] + address_t'(c * 256));
        for (int e = 0; e < 16; e++) begin
          int length = bench::random_range(0, 200);
          bench::table_buffer(bench::random_place(33, length), length);
        end
      end
      if (c == 4) begin
        chain_address[3] = bench::faulting_page(33, 1) + 100;
      end
      bench::post_chain(33, 16'h900 + c * 32);
    end
    ring_doorbell(33);
    wait_cycles(1500);
    stream_hold = 0;
    wait_drained(10000);

    // Tables of 48 entries behind a stopped stream. The reorder buffer
    // fills, so the walk stops with the window full and table reads
    // still to come.
    new_queue(38, 16, 0, 8'h4a, 8'h53, 4);
    stream_hold = 1;
    for (int c = 0; c < 3; c++) begin
      bench::chain_start();
      bench::chain_buffer(bench::random_place(38, 100), 100);
      bench::chain_table(table_base[38] + address_t'(c * 1024));
      for (int e = 0; e < 48; e++) begin
        int length = bench::random_range(300, 600);
        bench::table_buffer(bench::random_place(38, length), length);
      end
      bench::post_chain(38, chain_serial);
      chain_serial += 4;
    end
    ring_doorbell(38);
    wait_cycles(2000);
    stream_hold = 0;
    wait_drained(20000);

    odd_rings();
    shared_page_race();
    check_counters();
  endtask

  // A chain of a quick buffer and one whose stage-1 answer is slow
  task automatic post_slow_chain(int queue, int latency);
    address_t page = bench::allocate_iova(1);
    bench::map_page(queue_domain[queue], queue_vmid[queue], page >> 12);
    bench::fill_pages(queue, page, 1);
    slow_stage1[bench::table_key(queue_domain[queue], page >> 12)] = latency;
    bench::chain_start();
    bench::chain_buffer(data_base[queue] + 64, 100);
    bench::chain_buffer(page + 200, 100);
    bench::post_chain(queue, chain_serial);
    chain_serial += 4;
    ring_doorbell(queue);
  endtask

  // The slow chain after the given number of holders, and then other
  // queues whose pages are not yet translated
  task automatic slow_chain_round(int holders);
    bit [63:0] mask = queue_bit(30) | queue_bit(31) | queue_bit(32);

    new_queue(30, 8, 0, 8'h48, 8'h53, 1);
    new_queue(31, 64, 0, 8'h49, 8'h53, 1);
    new_queue(32, 64, 0, 8'h49, 8'h53, 1);
    for (int h = 0; h < holders; h++) begin
      new_queue(56 + h, 8, 0, 8'h48, 8'h53, 1);
      mask |= queue_bit(56 + h);
      post_slow_chain(56 + h, 600);
      wait_cycles(200);
    end
    post_slow_chain(30, 3000);
    wait_cycles(300);
    for (int h = 0; h < holders; h++) begin
      while (packet_queue[56 + h].size() > 0) begin
        wait_cycles(4);
      end
    end
    post_some(31, 30, 20, 200);
    post_some(32, 30, 20, 200);
    while (packet_queue[30].size() > 0) begin
      wait_cycles(4);
    end
    if (packet_queue[31].size() + packet_queue[32].size() > 0) begin
      bench::fail($sformatf("%0d packets of queues 31 and 32 waited behind a chain still being walked",
                            packet_queue[31].size() + packet_queue[32].size()));
    end
    wait_drained(10000);
    wait_not_held(mask);
  endtask

  // One chain of one short buffer
  task automatic post_short(int queue);
    int length = bench::random_range(1, 64);
    bench::chain_start();
    bench::chain_buffer(bench::random_place(queue, length), length);
    bench::post_chain(queue, chain_serial);
    chain_serial += 4;
  endtask

  // Odd rings up to two windows long, each filled whole from index 0 and
  // filled again after the wrap. Descriptor reads are slow, so the head
  // often waits for the beat that carries the wrap.
  task automatic odd_rings();
    int sizes[8] = '{3, 5, 7, 9, 11, 13, 15, 31};

    descriptor_latency_min = 150;
    descriptor_latency_max = 250;
    for (int k = 0; k < 8; k++) begin
      new_queue(48 + k, sizes[k], 0, 8'h4c, 8'h54, 1);
    end
    for (int lap = 0; lap < 2; lap++) begin
      for (int q = 48; q < 56; q++) begin
        for (int c = 0; c < queue_size[q]; c++) begin
          post_short(q);
        end
        ring_doorbell(q);
      end
      wait_drained(20000);
    end
    descriptor_latency_min = 20;
    descriptor_latency_max = 60;
  endtask

  // Four contexts miss at once on one guest-physical page, each through a
  // stage-1 page of its own, while three other pages of the same stage-2
  // set are installed. The set then holds all four pages, so once every
  // answer is in, the same pages are not asked of the IOMMU again.
  task automatic shared_page_race();
    int first = 44;
    int vmid = 8'h55;
    address_t shared_gpa;
    address_t shared_iova[4];
    address_t set_iova[3];
    longint requests_before;

    apb_write(REG_INVALIDATE, 32'h0);
    wait_invalidate_done();
    for (int i = 0; i < 4; i++) begin
      new_queue(first + i, 16, 0, 8'h4d + i, vmid, 1);
    end

    // Guest-physical pages of one set, away from the sets of the queues'
    // own pages
    shared_gpa = next_gpa_page + 32;
    for (int k = 0; k < 3; k++) begin
      address_t gpa = shared_gpa + address_t'(64 * (k + 1));
      set_iova[k] = bench::allocate_iova(1);
      stage1_table[bench::table_key(queue_domain[first], set_iova[k] >> 12)] = gpa;
      stage2_table[bench::table_key(vmid, gpa)] = bench::new_host_page();
      bench::fill_pages(first, set_iova[k], 1);
    end
    stage2_table[bench::table_key(vmid, shared_gpa)] = bench::new_host_page();
    for (int i = 0; i < 4; i++) begin
      shared_iova[i] = bench::allocate_iova(1);
      stage1_table[bench::table_key(queue_domain[first + i], shared_iova[i] >> 12)] = shared_gpa;
    end
    bench::fill_pages(first, shared_iova[0], 1);
    next_gpa_page = shared_gpa + 256;

    // Rings, data pages and the three set pages installed
    for (int k = 0; k < 3; k++) begin
      bench::chain_start();
      bench::chain_buffer(set_iova[k] + address_t'(64 * k), 100);
      bench::post_chain(first, chain_serial);
      chain_serial += 4;
    end
    for (int i = 0; i < 4; i++) begin
      post_short(first + i);
      ring_doorbell(first + i);
    end
    wait_drained(10000);

    // A quick first chain lets the next context start, and the second
    // misses on the shared page in both stages
    iommu_latency_min = 400;
    iommu_latency_max = 400;
    for (int i = 0; i < 4; i++) begin
      post_short(first + i);
      bench::chain_start();
      bench::chain_buffer(shared_iova[i] + address_t'(200 * i), 150);
      bench::post_chain(first + i, chain_serial);
      chain_serial += 4;
      ring_doorbell(first + i);
    end
    wait_drained(10000);
    iommu_latency_min = 8;
    iommu_latency_max = 60;

    requests_before = iommu_requests;
    for (int i = 0; i < 4; i++) begin
      if (i < 3) begin
        bench::chain_start();
        bench::chain_buffer(set_iova[i] + 1000, 200);
        bench::post_chain(first, chain_serial);
        chain_serial += 4;
      end
      bench::chain_start();
      bench::chain_buffer(shared_iova[i] + 2000, 300);
      bench::post_chain(first + i, chain_serial);
      chain_serial += 4;
      post_short(first + i);
      ring_doorbell(first + i);
    end
    wait_drained(10000);
    if (iommu_requests != requests_before) begin
      bench::fail($sformatf("%0d IOMMU requests for pages that four-way sets already held",
                            iommu_requests - requests_before));
    end
  endtask

  // A fresh queue for one directed error case
  int error_queue = 20;

  task automatic error_case_queue(int size, int page_offset);
    error_queue++;
    new_queue(error_queue, size, page_offset, 8'h60 + error_queue % 4, 8'h70 + error_queue % 3, 2);
  endtask

  task automatic run_error_case(bit disables);
    ring_doorbell(error_queue);
    wait_drained(6000);
    if (disables) begin
      if (!queue_stopped[error_queue]) begin
        bench::fail($sformatf("bench error: case on queue %0d predicts no error", error_queue));
      end
      check_error(error_queue);

      // A failed queue can be committed again
      stage_queue(error_queue);
      apb_write(REG_QUEUE_COMMIT, error_queue);
    end else begin
      apb_check(REG_ERROR_INFO, 0);
      apb_check_pair(REG_QUEUE_ERROR, 0);
      apb_check_pair(REG_QUEUE_ENABLE, queue_bit(error_queue));
      apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queue_bit(error_queue));
    end
  endtask

  // A chain of 24 buffers of 1 KB, four to a page, on warm pages with reads
  // of 2 cycles. Either buffer 1 starts with a read error beat or buffer 8
  // lies on a page whose stage-1 answer is a fault. No read of the rest of
  // the packet's data may be taken more than 8 cycles after the error beat
  // or the fault answer.
  task automatic buffer_error_reads(bit fault);
    address_t base;
    address_t page;
    bit remaining[address_t];
    int first = fault ? 8 : 1;
    longint error_cycle;
    longint last_read = 0;
    int reads = 0;
    int late_reads = 0;
    string what = fault ? "fault on buffer 8" : "read error on buffer 1";

    error_queue++;
    new_queue(error_queue, 32, 0, 8'h60 + error_queue % 4, 8'h70 + error_queue % 3, 6);
    base = data_base[error_queue];
    page = (base >> 12) + 2;

    // Warm-up
    bench::chain_start();
    for (int p = 0; p < 6; p++) begin
      if (!fault || p != 2) begin
        bench::chain_buffer(base + address_t'(p * PAGE + 64), 32);
      end
    end
    bench::post_chain(error_queue, 16'h200);
    ring_doorbell(error_queue);
    wait_drained(4000);

    for (int b = first; b < 24; b++) begin
      for (int beat = (b == 1 ? 1 : 0); beat < 32; beat++) begin
        remaining[bench::host_of(error_queue, base + address_t'(b * 1024 + beat * 32)) >> 5] = 1;
      end
    end
    if (fault) begin
      stage1_table[bench::table_key(queue_domain[error_queue], page)] = FAULT;
    end else begin
      read_error_beat[bench::host_of(error_queue, base + 1024) >> 5] = 1;
    end

    data_latency_min = 2;
    data_latency_max = 2;
    descriptor_latency_min = 2;
    descriptor_latency_max = 2;
    clear_port_log();
    port_log_on = 1;
    bench::chain_start();
    for (int b = 0; b < 24; b++) begin
      bench::chain_buffer(base + address_t'(b * 1024), 1024);
    end
    bench::post_chain(error_queue, 16'h210);
    ring_doorbell(error_queue);
    wait_drained(6000);
    port_log_on = 0;
    data_latency_min = 10;
    data_latency_max = 60;
    descriptor_latency_min = 20;
    descriptor_latency_max = 60;

    if ((fault ? logged_fault_cycle.size() : logged_error_beat_cycle.size()) == 0) begin
      bench::fail($sformatf("bench error: %s, but no error seen at the ports", what));
      return;
    end
    error_cycle = fault ? logged_fault_cycle[0] : logged_error_beat_cycle[0];
    foreach (logged_read_cycle[i]) begin
      bit hit = 0;
      if (logged_read_id[i] >= DESC_ID_BASE) begin
        continue;
      end
      for (int beat = 0; beat < logged_read_beats[i]; beat++) begin
        if (remaining.exists((logged_read_address[i] >> 5) + address_t'(beat))) begin
          hit = 1;
        end
      end
      if (!hit) begin
        continue;
      end
      reads++;
      last_read = logged_read_cycle[i] - error_cycle;
      if (last_read > 8) begin
        late_reads++;
        if (late_reads <= 3) begin
          bench::fail($sformatf("%s: read of %h for %0d beats %0d cycles after the error", what,
                                logged_read_address[i], logged_read_beats[i], last_read));
        end
      end
    end
    if (reads == 0) begin
      $display("%s: no read of the packet's remaining data", what);
    end else begin
      $display("%s: %0d reads of the packet's remaining data, the last %0d cycles after the error, %0d later than 8",
               what, reads, last_read, late_reads);
    end
    apb_check(REG_ERROR_INFO, 0);
    apb_check_pair(REG_QUEUE_ERROR, 0);
    apb_check_pair(REG_QUEUE_ENABLE, queue_bit(error_queue));
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queue_bit(error_queue));
  endtask

  task automatic test_errors();
    address_t base;
    address_t page;

    cycle_limit = 200000;
    run_case("tests/cases/errors.case");
    apb_write(REG_IRQ_ENABLE, 1);
    data_latency_min = 10;
    data_latency_max = 60;

    // Read error on the head descriptor: no packet
    error_case_queue(8, 0);
    base = data_base[error_queue];
    read_error_beat[bench::host_of(error_queue, queue_base[error_queue]) >> 5] = 1;
    bench::chain_start();
    bench::chain_buffer(base, 100);
    bench::post_chain(error_queue, 16'h10);
    run_error_case(1);

    // Read error on a continuation in the next beat
    error_case_queue(8, 0);
    base = data_base[error_queue];
    read_error_beat[bench::host_of(error_queue, queue_base[error_queue] + 32) >> 5] = 1;
    bench::chain_start();
    bench::chain_buffer(base, 70);
    bench::chain_buffer(base + 200, 33);
    bench::chain_buffer(base + 300, 16);
    bench::post_chain(error_queue, 16'h20);
    run_error_case(1);

    // Continuation never available
    error_case_queue(8, 0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_buffer(base + 5, 64);
    bench::chain_buffer(base + 100, 8);
    chain_unavailable[1] = 1;
    bench::post_chain(error_queue, 16'h30);
    run_error_case(1);

    // Chain longer than the ring
    error_case_queue(4, 0);
    base = data_base[error_queue];
    bench::chain_start();
    for (int b = 0; b < 4; b++) begin
      bench::chain_buffer(base + address_t'(b * 64), 24);
    end
    chain_extra_flags[3] = FLAG_NEXT;
    bench::post_chain(error_queue, 16'h40);
    run_error_case(1);

    // Head descriptor on a faulting ring page: no packet
    error_case_queue(8, 0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_buffer(base, 40);
    bench::write_chain(error_queue, 16'h50);
    stage1_table[bench::table_key(queue_domain[error_queue], queue_base[error_queue] >> 12)] = FAULT;
    bench::predict_chains(error_queue);
    run_error_case(1);

    // Continuation on a faulting second ring page
    error_case_queue(8, 32'hfe0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_buffer(base, 40);
    bench::chain_buffer(base + 64, 40);
    bench::chain_buffer(base + 128, 40);
    bench::write_chain(error_queue, 16'h60);
    page = (queue_base[error_queue] >> 12) + 1;
    page = stage1_table[bench::table_key(queue_domain[error_queue], page)];
    stage2_table[bench::table_key(queue_vmid[error_queue], page)] = FAULT;
    bench::predict_chains(error_queue);
    run_error_case(1);

    // Indirect table on a faulting page
    error_case_queue(8, 0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_buffer(base + 10, 50);
    bench::chain_table(table_base[error_queue]);
    bench::table_buffer(base + 400, 30);
    bench::write_chain(error_queue, 16'h70);
    stage1_table[bench::table_key(queue_domain[error_queue], table_base[error_queue] >> 12)] = FAULT;
    bench::predict_chains(error_queue);
    run_error_case(1);

    // Read error in an indirect table
    error_case_queue(8, 0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_table(table_base[error_queue] + 64);
    bench::table_buffer(base + 400, 30);
    bench::table_buffer(base + 500, 30);
    bench::table_buffer(base + 600, 30);
    read_error_beat[bench::host_of(error_queue, table_base[error_queue] + 96) >> 5] = 1;
    bench::post_chain(error_queue, 16'h80);
    run_error_case(1);

    // A table of six entries behind a buffer, whose second beat reads with
    // an error. ERROR_ADDR must give the table, not the failing beat.
    error_case_queue(64, 0);
    base = data_base[error_queue];
    bench::chain_start();
    bench::chain_buffer(base + 12, 100);
    bench::chain_table(table_base[error_queue] + 32'h1a0);
    for (int e = 0; e < 6; e++) begin
      bench::table_buffer(base + address_t'(300 + e * 80), 20 + e * 8);
    end
    read_error_beat[bench::host_of(error_queue, table_base[error_queue] + 32'h1c0) >> 5] = 1;
    bench::post_chain(error_queue, 16'h84);
    run_error_case(1);

    // Tables of five entries that start 48 and 16 bytes before a page
    // boundary, whose second page faults at stage 1 and at stage 2
    for (int stage = 0; stage < 2; stage++) begin
      error_case_queue(8, 0);
      base = data_base[error_queue];
      page = bench::allocate_iova(2);
      bench::map_range(queue_domain[error_queue], queue_vmid[error_queue], page, 2 * PAGE);
      bench::chain_start();
      bench::chain_buffer(base + 30, 70);
      bench::chain_table(page + PAGE - (stage == 0 ? 48 : 16));
      for (int e = 0; e < 5; e++) begin
        bench::table_buffer(base + address_t'(200 + e * 50), 40);
      end
      bench::write_chain(error_queue, 16'h88 + stage * 8);
      page = (page >> 12) + 1;
      if (stage == 0) begin
        stage1_table[bench::table_key(queue_domain[error_queue], page)] = FAULT;
      end else begin
        page = stage1_table[bench::table_key(queue_domain[error_queue], page)];
        stage2_table[bench::table_key(queue_vmid[error_queue], page)] = FAULT;
      end
      bench::predict_chains(error_queue);
      run_error_case(1);
    end

    // Malformed tables: length 0, length not a multiple of 16, a nested table,
    // and INDIRECT with NEXT
    for (int kind = 0; kind < 4; kind++) begin
      error_case_queue(8, 0);
      base = data_base[error_queue];
      bench::chain_start();
      if (kind == 3) begin
        bench::chain_buffer(base, 20);
      end
      bench::chain_table(table_base[error_queue]);
      bench::table_buffer(base + 64, 30);
      bench::table_buffer(base + 128, 30);
      case (kind)
        0: table_length_field = 0;
        1: table_length_field = 24;
        2: table_entry_flags[1] = FLAG_INDIRECT;
        default: table_extra_flags = FLAG_NEXT;
      endcase
      bench::post_chain(error_queue, 16'h90 + kind);
      run_error_case(1);
    end

    // Write error on the used descriptor
    error_case_queue(8, 32'h20);
    base = data_base[error_queue];
    write_error_beat[bench::host_of(error_queue, queue_base[error_queue]) >> 5] = 1;
    bench::chain_start();
    bench::chain_buffer(base + 3, 77);
    bench::post_chain(error_queue, 16'ha0);
    run_error_case(1);

    // A B error among good responses that come back to back, while other
    // queues keep writing used descriptors. It falls on ring index 27, so
    // ERROR_ADDR shows most of the index bits.
    error_case_queue(32, 32'h50);
    base = data_base[error_queue];
    for (int c = 0; c < 27; c++) begin
      bench::chain_start();
      bench::chain_buffer(base + address_t'(c * 100), bench::random_range(1, 100));
      bench::post_chain(error_queue, 16'h1000 + c * 4);
    end
    ring_doorbell(error_queue);
    wait_drained(6000);
    write_error_beat[bench::host_of(error_queue, queue_base[error_queue] + 27 * DESCRIPTOR) >> 5] = 1;
    for (int q = 50; q < 53; q++) begin
      new_queue(q, 64, 0, 8'h66, 8'h72, 1);
      post_some(q, 20, 20, 120);
    end
    write_latency_min = 1;
    write_latency_max = 3;
    wait_cycles(300);
    response_hold = 1;
    bench::chain_start();
    bench::chain_buffer(base + 9, 60);
    bench::post_chain(error_queue, 16'ha8);
    ring_doorbell(error_queue);
    for (int q = 50; q < 53; q++) begin
      post_some(q, 10, 20, 120);
    end
    wait_cycles(400);
    response_hold = 0;
    wait_drained(8000);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, 64'h7 << 50);
    check_error(error_queue);
    stage_queue(error_queue);
    apb_write(REG_QUEUE_COMMIT, error_queue);
    write_latency_min = 4;
    write_latency_max = 40;

    // Fault on the used-descriptor page, after the walker has let the queue go
    error_case_queue(8, 0);
    base = data_base[error_queue];
    stream_hold = 1;
    bench::chain_start();
    bench::chain_buffer(base + 7, 300);
    bench::post_chain(error_queue, 16'hb0);
    ring_doorbell(error_queue);
    wait_cycles(600);
    page = stage1_table[bench::table_key(queue_domain[error_queue], queue_base[error_queue] >> 12)];
    stage1_table[bench::table_key(queue_domain[error_queue], queue_base[error_queue] >> 12)] = FAULT;
    apb_write(REG_INVALIDATE, {16'h0, 8'(queue_domain[error_queue]), 8'h1});

    // The packet's reads have ended and its used descriptor is not
    // translated yet, so nothing holds the invalidation up. We let the
    // stream go after a while all the same, so that a failure is reported
    // and does not hang the run.
    begin
      bit [31:0] status = 2;
      for (int i = 0; i < 30 && status[1]; i++) begin
        apb_read(REG_XLATE_STATUS, status);
      end
      if (status[1]) begin
        bench::fail("invalidation still busy with only a stopped packet left");
      end
    end
    void'(used_queue[error_queue].pop_front());
    queue_stopped[error_queue] = 1;
    stop_cause[error_queue] = CAUSE_USED_FAULT;
    stop_address[error_queue] = queue_base[error_queue];
    stream_hold = 0;
    wait_invalidate_done();
    wait_drained(6000);
    check_error(error_queue);
    stage1_table[bench::table_key(queue_domain[error_queue], queue_base[error_queue] >> 12)] = page;
    stage_queue(error_queue);
    apb_write(REG_QUEUE_COMMIT, error_queue);

    // Buffer errors end the packet but leave the queue running: a fault on
    // the first byte, a fault on the second page of a buffer and a read error
    error_case_queue(8, 0);
    base = data_base[error_queue];
    page = bench::faulting_page(error_queue, 0);
    bench::chain_start();
    bench::chain_buffer(page + 40, 100);
    bench::post_chain(error_queue, 16'hc0);
    page = bench::allocate_iova(2);
    bench::map_page(queue_domain[error_queue], queue_vmid[error_queue], page >> 12);
    bench::fill_pages(error_queue, page, 1);
    bench::map_page(queue_domain[error_queue], queue_vmid[error_queue], (page >> 12) + 1);
    stage2_table[bench::table_key(queue_vmid[error_queue],
                                  stage1_table[bench::table_key(queue_domain[error_queue], (page >> 12) + 1)])] = FAULT;
    bench::chain_start();
    bench::chain_buffer(base + 4000, 90);
    bench::chain_buffer(page + PAGE - 30, 200);
    bench::post_chain(error_queue, 16'hc8);
    read_error_beat[bench::host_of(error_queue, base + 2100) >> 5] = 1;
    bench::chain_start();
    bench::chain_buffer(base + 1000, 20);
    bench::chain_buffer(base + 2000, 200);
    bench::post_chain(error_queue, 16'hd0);
    bench::chain_start();
    bench::chain_buffer(base + 2050, 100);
    bench::chain_buffer(base + 3000, 40);
    bench::post_chain(error_queue, 16'hd8);
    bench::chain_start();
    bench::chain_buffer(base + 3100, 40);
    bench::post_chain(error_queue, 16'he0);
    run_error_case(0);

    // Reads of a packet's remaining segments stop soon after a buffer error
    buffer_error_reads(0);
    buffer_error_reads(1);

    // A beat that read with an error waits in the reorder buffer behind a
    // stopped stream while later beats arrive
    error_case_queue(16, 0);
    base = data_base[error_queue];
    read_error_beat[bench::host_of(error_queue, base + 1600) >> 5] = 1;
    stream_hold = 1;
    bench::chain_start();
    bench::chain_buffer(base + 8, 1000);
    bench::post_chain(error_queue, 16'hf0);
    bench::chain_start();
    bench::chain_buffer(base + 1500, 1000);
    bench::post_chain(error_queue, 16'hf8);
    bench::chain_start();
    bench::chain_buffer(base + 5000, 2000);
    bench::post_chain(error_queue, 16'h100);
    ring_doorbell(error_queue);
    wait_cycles(800);
    stream_hold = 0;
    run_error_case(0);

    // Error beats in every reorder-buffer slot, with back-pressure so that
    // beats wait in their slots while others arrive
    error_case_queue(256, 0);
    base = data_base[error_queue];
    for (int b = 0; b < 2 * PAGE / 32; b += 3) begin
      read_error_beat[bench::host_of(error_queue, base + address_t'(b * 32)) >> 5] = 1;
    end
    stream_ready_percent = 50;
    for (int c = 0; c < 200; c++) begin
      int beats = bench::random_range(1, 4);
      bench::chain_start();
      bench::chain_buffer(base + address_t'(bench::random_range(0, 2 * PAGE / 32 - beats) * 32), beats * 32);
      bench::post_chain(error_queue, c);
    end
    ring_doorbell(error_queue);
    wait_drained(20000);
    stream_ready_percent = 100;
    run_error_case(0);

    // Two-beat packets, half of whose beats read with an error, through
    // the reorder buffer six times over with a slow stream. A slot's error
    // flag must stay its own while later beats are written to other slots.
    error_case_queue(256, 0);
    base = data_base[error_queue];
    for (int b = 0; b < 2 * PAGE / 32; b++) begin
      if (bench::chance(50)) begin
        read_error_beat[bench::host_of(error_queue, base + address_t'(b * 32)) >> 5] = 1;
      end
    end
    stream_ready_percent = 40;
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 200; c++) begin
        bench::chain_start();
        bench::chain_buffer(base + address_t'(bench::random_range(0, 2 * PAGE / 32 - 2) * 32), 64);
        bench::post_chain(error_queue, c);
      end
      ring_doorbell(error_queue);
      wait_drained(20000);
    end
    stream_ready_percent = 100;
    run_error_case(0);

    // Buffer faults on four contexts at once, answered in any order, then
    // a good chain on each queue
    for (int q = 56; q < 60; q++) begin
      new_queue(q, 16, 0, 8'h68 + q % 4, 8'h74, 1);
      post_short(q);
      ring_doorbell(q);
    end
    wait_drained(6000);
    iommu_latency_min = 300;
    iommu_latency_max = 300;
    for (int q = 56; q < 60; q++) begin
      address_t page = bench::faulting_page(q, 0);
      post_short(q);
      bench::chain_start();
      bench::chain_buffer(page + 100, 60);
      bench::post_chain(q, chain_serial);
      chain_serial += 4;
      post_short(q);
      ring_doorbell(q);
    end
    wait_drained(6000);
    iommu_latency_min = 8;
    iommu_latency_max = 60;
    apb_check(REG_ERROR_INFO, 0);
    apb_check_pair(REG_QUEUE_ERROR, 0);
    apb_check_pair(REG_QUEUE_ENABLE, 64'hf << 56);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, 64'hf << 56);
  endtask

  // Budget releases with fetches in flight, one doorbell for a deep ring,
  // more busy queues than contexts
  task automatic test_budget();
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] busy_queues = 0;

    cycle_limit = 200000;

    // Contexts released while their fetch or miss of the next ring page is
    // out. The case waits 4096 cycles between phases, which the misses of
    // eight queues on four tags must fit in.
    iommu_latency_min = 60;
    iommu_latency_max = 140;
    run_case("tests/cases/release.case");
    run_case("tests/cases/budget.case");

    iommu_latency_min = 50;
    iommu_latency_max = 300;
    descriptor_latency_min = 150;
    descriptor_latency_max = 400;
    data_latency_min = 20;
    data_latency_max = 80;
    chain_kind = 0;
    chain_min_buffers = 1;
    chain_max_buffers = 3;
    long_buffer_percent = 0;
    zero_buffer_percent = 5;
    indirect_percent = 10;

    // Deep ring, posted whole, one doorbell
    new_queue(0, 512, 0, 3, 4, 2);
    for (int c = 0; c < 420; c++) begin
      bench::chain_start();
      if (c % 50 == 49) begin
        bench::chain_buffer(bench::random_place(0, 40), 40);
        bench::chain_buffer(bench::random_place(0, 40), 40);
        bench::chain_buffer(bench::random_place(0, 40), 40);
      end else begin
        bench::chain_buffer(bench::random_place(0, 64), bench::random_range(1, 64));
      end
      bench::post_chain(0, c * 4);
    end
    busy_queues |= queue_bit(0);

    for (int q = 1; q < 6; q++) begin
      new_queue(q, 256, 32'h400 * q, 3 + q % 2, 4, 2);
      chains_target[q] = 260;
      active_queues.push_back(q);
      busy_queues |= queue_bit(q);
    end
    ring_doorbell(0);

    fork
      feed_rings(6);
    join_none
    wait_cycles(3000);

    // Pending and held bits name only busy queues
    apb_read(REG_QUEUE_PENDING, low);
    apb_read(REG_QUEUE_PENDING + 12'h4, high);
    if (({high, low} & ~busy_queues) != 0) begin
      bench::fail($sformatf("QUEUE_PENDING %h names an idle queue", {high, low}));
    end
    apb_read(REG_QUEUE_HELD, low);
    apb_read(REG_QUEUE_HELD + 12'h4, high);
    if (({high, low} & ~busy_queues) != 0 || {high, low} == 0) begin
      bench::fail($sformatf("QUEUE_HELD %h during traffic on %h", {high, low}, busy_queues));
    end

    wait_traffic_done();
    wait_drained(60000);
    wait_not_held(busy_queues);
    budget_rotation();
    check_counters();
  endtask

  // Five deep rings on four contexts, each posted whole with one doorbell.
  // The queue left waiting gets a context only once another queue has
  // walked its budget, and each of the first four is released at its
  // budget and seen pending again before its ring runs empty.
  task automatic budget_rotation();
    int first = 8;
    int count = 5;
    int chains = 400;
    int budget = 256;
    int order[$];
    bit started[QUEUES];
    bit seen_pending[QUEUES];
    bit [31:0] pending;
    longint give_up;

    descriptor_latency_min = 250;
    descriptor_latency_max = 400;
    data_latency_min = 20;
    data_latency_max = 80;
    iommu_latency_min = 8;
    iommu_latency_max = 60;
    for (int q = first; q < first + count; q++) begin
      new_queue(q, 512, 0, 5 + q % 2, 6, 1);
      for (int c = 0; c < chains; c++) begin
        int length = bench::random_range(1, 64);
        bench::chain_start();
        bench::chain_buffer(bench::random_place(q, length), length);
        bench::post_chain(q, chain_serial);
        chain_serial += 4;
      end
      started[q] = 0;
      seen_pending[q] = 0;
    end
    for (int q = first; q < first + count; q++) begin
      ring_doorbell(q);
    end
    give_up = cycle + 40000;

    fork
      // Order in which the queues send their first packet
      while (order.size() < count && cycle < give_up) begin
        for (int q = first; q < first + count; q++) begin
          if (queue_packets[q] > 0 && !started[q]) begin
            longint most = 0;
            foreach (order[i]) begin
              if (queue_packets[order[i]] > most) begin
                most = queue_packets[order[i]];
              end
            end
            if (order.size() == count - 1 && most < budget) begin
              bench::fail($sformatf("queue %0d started after at most %0d packets of any busy queue", q, most));
            end
            started[q] = 1;
            order.push_back(q);
          end
        end
        wait_cycles(1);
      end

      // Pending bits while the rings are walked
      while (bench::expected_left() > 0 && cycle < give_up) begin
        apb_read(REG_QUEUE_PENDING, pending);
        for (int q = first; q < first + count; q++) begin
          if (pending[q] && queue_packets[q] > 0 && queue_packets[q] < chains) begin
            seen_pending[q] = 1;
          end
        end
      end
    join
    wait_drained(20000);

    for (int i = 0; i < count - 1 && i < order.size(); i++) begin
      if (!seen_pending[order[i]]) begin
        bench::fail($sformatf("queue %0d was never pending again while its ring of %0d chains was walked",
                              order[i], chains));
      end
    end
  endtask

  // Host pages that the current invalidation removes
  address_t old_pages[$];

  // Once INVALIDATE_BUSY reads 0 the old pages are spoilt, and no read or
  // write still in flight may use one
  task automatic forbid_old_pages();
    foreach (old_pages[i]) begin
      bench::forbid_page(old_pages[i]);
    end
    memory.check_outstanding();
  endtask

  task automatic post_some(int queue, int count, int low, int high);
    for (int c = 0; c < count; c++) begin
      int length = bench::random_range(low, high);
      bench::chain_start();
      bench::chain_buffer(bench::random_place(queue, length), length);
      if (bench::chance(30)) begin
        bench::chain_buffer(bench::random_place(queue, 100), bench::random_range(1, 100));
      end
      bench::post_chain(queue, chain_serial);
      chain_serial += 4;
    end
    ring_doorbell(queue);
  endtask

  // Invalidation of each kind with the stream stopped, with misses and used
  // writes outstanding
  task automatic stopped_invalidation(int queues[$], int kind, int value);
    bit [31:0] status;

    // INVALIDATE_DONE of the last invalidation cleared
    wait_invalidate_done();
    apb_write(REG_XLATE_STATUS, 32'h4);

    stream_hold = 1;
    foreach (queues[i]) begin
      post_some(queues[i], 10, 300, 900);
    end
    wait_cycles(1500);

    // Software changes the tables, then invalidates
    old_pages.delete();
    foreach (queues[i]) begin
      int q = queues[i];
      if ((kind == 1 && queue_domain[q] != value) || (kind == 2 && queue_vmid[q] != value)) begin
        continue;
      end
      for (int p = 0; p < data_pages[q]; p++) begin
        address_t iova_page = (data_base[q] >> 12) + address_t'(p);
        if (kind == 1) begin
          old_pages.push_back(bench::remap_stage1(queue_domain[q], queue_vmid[q], iova_page));
        end else begin
          old_pages.push_back(bench::remap_stage2(queue_vmid[q],
                                                  stage1_table[bench::table_key(queue_domain[q], iova_page)]));
        end
      end
    end
    apb_write(REG_INVALIDATE, {16'h0, 8'(value), 6'h0, 2'(kind)});
    apb_check(REG_XLATE_STATUS, 32'h3);
    apb_write_refused(REG_INVALIDATE, 32'h0);

    stream_hold = 0;
    wait_invalidate_done();
    forbid_old_pages();
    apb_check(REG_XLATE_STATUS, 32'h5);
    wait_drained(30000);

    // Later traffic may only use the new pages
    foreach (queues[i]) begin
      post_some(queues[i], 6, 32, 700);
    end
    wait_drained(30000);
  endtask

  task automatic test_invalidate();
    address_t ring_page;
    address_t old_ring_page;
    int group[$];

    cycle_limit = 250000;
    run_case("tests/cases/invalidate.case");

    data_latency_min = 20;
    data_latency_max = 100;
    write_latency_min = 150;
    write_latency_max = 300;

    // All, by domain, by VMID
    new_queue(0, 64, 0, 1, 5, 3);
    new_queue(1, 64, 0, 2, 5, 3);
    new_queue(2, 64, 0, 3, 6, 3);
    group = {0, 1, 2};
    stopped_invalidation(group, 0, 0);

    new_queue(3, 64, 0, 7, 9, 3);
    new_queue(4, 64, 0, 8, 9, 3);
    group = {3, 4};
    stopped_invalidation(group, 1, 7);

    new_queue(5, 64, 0, 11, 10, 3);
    new_queue(6, 64, 0, 12, 11, 3);
    group = {5, 6};
    stopped_invalidation(group, 2, 10);

    // A miss outstanding across the flip: its answer names the old page,
    // which no access may use
    iommu_latency_min = 300;
    iommu_latency_max = 400;
    new_queue(7, 16, 0, 13, 12, 1);
    post_some(7, 3, 40, 200);
    wait_cycles(100);
    ring_page = queue_base[7] >> 12;
    old_ring_page = bench::remap_stage2(12, stage1_table[bench::table_key(13, ring_page)]);
    bench::forbid_page(old_ring_page);
    apb_write(REG_INVALIDATE, {16'h0, 8'd12, 8'h2});
    apb_write_refused(REG_INVALIDATE, {16'h0, 8'd13, 8'h1});
    wait_invalidate_done();
    wait_drained(30000);

    // In mid-traffic with a slow stream: lookups go on until the
    // invalidation starts, and segments wait long before their reads
    iommu_latency_min = 8;
    iommu_latency_max = 60;
    stream_ready_percent = 25;
    chain_kind = 0;
    chain_min_buffers = 2;
    chain_max_buffers = 5;
    long_buffer_percent = 0;
    zero_buffer_percent = 0;
    indirect_percent = 20;
    active_queues.delete();
    for (int q = 8; q < 12; q++) begin
      new_queue(q, 64, 0, 20 + q % 2, 21, 6);
      chains_target[q] = 40;
      active_queues.push_back(q);
    end
    fork
      feed_rings(3);
    join_none
    wait_cycles(2500);
    old_pages.delete();
    foreach (active_queues[i]) begin
      int q = active_queues[i];
      for (int p = 0; p < data_pages[q]; p++) begin
        address_t key = bench::table_key(queue_domain[q], (data_base[q] >> 12) + address_t'(p));
        old_pages.push_back(bench::remap_stage2(queue_vmid[q], stage1_table[key]));
      end
    end
    apb_write(REG_INVALIDATE, 32'h0);
    wait_invalidate_done();
    forbid_old_pages();
    wait_traffic_done();
    stream_ready_percent = 100;
    wait_drained(40000);

    // Lookups go on up to each invalidation at a light load. Reads issued
    // from 55 to 80 cycles after the write starts, by round, take 900
    // cycles, so a lookup that hit a removed entry during the sweep leaves
    // its read in flight when INVALIDATE_BUSY falls. The delay stands for
    // the epoch flip. A wrong one weakens the check but cannot fail a
    // correct design, because every old-epoch read ends before done.
    descriptor_latency_min = 10;
    descriptor_latency_max = 40;
    write_latency_min = 4;
    write_latency_max = 40;
    iommu_latency_min = 8;
    iommu_latency_max = 40;
    chain_kind = 3;
    ring_fill_limit = 3;
    active_queues.delete();
    for (int q = 12; q < 18; q++) begin
      int set = 52 + 2 * (q - 12);
      bench::build_queue(q, 64, 0, 24 + q % 2, 25);

      // Data pages in the last sets of both stages, swept late if the
      // sweep runs upwards
      next_iova_page += address_t'((set - int'(next_iova_page % 64) + 64) % 64);
      next_gpa_page += address_t'((set - int'(next_gpa_page % 64) + 64) % 64);
      bench::build_data(q, 2);
      bench::build_tables(q);
      commit_queue(q);
      chains_posted[q] = 0;
      chains_target[q] = 1000000;
      active_queues.push_back(q);
    end
    fork
      feed_rings(2);
    join_none
    for (int round = 0; round < 6; round++) begin
      data_latency_min = 10;
      data_latency_max = 40;
      wait_cycles(2000);
      old_pages.delete();
      foreach (active_queues[i]) begin
        int q = active_queues[i];
        for (int p = 0; p < data_pages[q]; p++) begin
          address_t key = bench::table_key(queue_domain[q], (data_base[q] >> 12) + address_t'(p));
          old_pages.push_back(bench::remap_stage2(queue_vmid[q], stage1_table[key]));
        end
      end
      fork
        apb_write(REG_INVALIDATE, 32'h0);
        begin
          wait_cycles(55 + 5 * round);
          data_latency_min = 900;
          data_latency_max = 900;
        end
      join
      wait_invalidate_done();
      forbid_old_pages();
    end
    data_latency_min = 10;
    data_latency_max = 40;
    traffic_running = 0;
    ring_fill_limit = 1 << 16;
    wait_drained(40000);

    // Nearly every read ID in use across the flip, behind an old-epoch read
    // of 3,000 cycles. New-epoch reads take the IDs left, and
    // INVALIDATE_BUSY must still fall once the slow read has ended.
    slow_read_invalidation(20, 55);
    slow_read_invalidation(22, 52);

    // Kind 3 is refused
    apb_write_refused(REG_INVALIDATE, 32'h3);
    apb_check(REG_XLATE_STATUS, 32'h5);
    check_counters();
  endtask

  // One queue's reads take the given number of read IDs, the first of them
  // slow, and a second queue starts once the invalidation is written. Ten
  // buffers of 17 beats take two reads each, so that the reads need fewer
  // packets and reorder-buffer slots.
  task automatic slow_read_invalidation(int queue, int reads);
    address_t slow_page;
    address_t place;
    longint issued_before;
    int issued = 1;
    int long_buffers = 0;
    int waited = 0;

    new_queue(queue, 64, 0, 8'h30, 8'h31, 2);
    new_queue(queue + 1, 16, 0, 8'h30, 8'h31, 1);
    slow_page = bench::allocate_iova(1);
    bench::map_page(queue_domain[queue], queue_vmid[queue], slow_page >> 12);
    bench::fill_pages(queue, slow_page, 1);
    slow_host_page[bench::host_of(queue, slow_page) >> 12] = 3000;

    issued_before = data_reads_issued;
    bench::chain_start();
    bench::chain_buffer(slow_page + 64, 32);
    bench::post_chain(queue, chain_serial);
    chain_serial += 4;
    place = data_base[queue];
    while (issued < reads) begin
      bench::chain_start();
      for (int b = 0; b < 2 && issued < reads; b++) begin
        int beats = long_buffers < 10 && reads - issued >= 2 ? 17 : 1;
        if ((place & 12'hfff) + address_t'(beats * 32) > PAGE) begin
          place = (place + PAGE) & ~address_t'(PAGE - 1);
        end
        bench::chain_buffer(place, beats * 32);
        place += address_t'(beats * 32);
        issued += beats > 16 ? 2 : 1;
        long_buffers += beats > 16 ? 1 : 0;
      end
      bench::post_chain(queue, chain_serial);
      chain_serial += 4;
    end
    ring_doorbell(queue);
    while (data_reads_issued - issued_before < longint'(reads) && waited < 2500) begin
      wait_cycles(4);
      waited += 4;
    end
    if (data_reads_issued - issued_before < longint'(reads)) begin
      bench::fail($sformatf("bench error: %0d of %0d reads issued before the invalidation",
                            data_reads_issued - issued_before, reads));
    end

    apb_write(REG_INVALIDATE, 32'h0);
    for (int c = 0; c < 4; c++) begin
      post_short(queue + 1);
    end
    ring_doorbell(queue + 1);
    wait_invalidate_done();
    wait_drained(10000);
  endtask

  // Registers, commits, enables and held queues
  task automatic test_config();
    int unlisted[10] = '{32'h008, 32'h0fc, 32'h10c, 32'h124, 32'h12c, 32'h16c, 32'h174, 32'h188, 32'h200, 32'hffc};
    bit [31:0] read_data;
    bit error;
    bit [31:0] low;
    bit [31:0] high;

    cycle_limit = 250000;

    // Reset values
    apb_check(REG_ID, BLOCK_ID);
    apb_check(REG_APB_STATUS, 0);
    apb_check(REG_CONTROL, 0);
    wait_xlate_ready();
    apb_check(REG_XLATE_STATUS, 32'h1);
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    apb_check_pair(REG_QUEUE_PENDING, 0);
    apb_check_pair(REG_QUEUE_HELD, 0);
    apb_check_pair(REG_QUEUE_ERROR, 0);
    apb_check(REG_ERROR_INFO, 0);
    apb_check_pair(REG_ERROR_ADDR, 0);
    apb_check(REG_IRQ_ENABLE, 0);
    apb_check(REG_PACKET_COUNT, 0);
    apb_check(REG_BEAT_COUNT, 0);
    apb_check(REG_QUEUE_BASE_LO, 0);
    apb_check(REG_QUEUE_BASE_HI, 0);
    apb_check(REG_QUEUE_SIZE, 0);
    apb_check(REG_QUEUE_DOMAIN, 0);
    foreach (unlisted[i]) begin
      apb_check(12'(unlisted[i]), 0);
    end

    // Read-write registers, and writes that must be ignored
    apb_write(REG_QUEUE_BASE_LO, 32'h1234_5670);
    apb_write(REG_QUEUE_BASE_HI, 32'h9abc_def0);
    apb_write(REG_QUEUE_SIZE, 32'h0000_8000);
    apb_write(REG_QUEUE_DOMAIN, 32'h0000_a5c3);
    apb_check(REG_QUEUE_BASE_LO, 32'h1234_5670);
    apb_check(REG_QUEUE_BASE_HI, 32'h9abc_def0);
    apb_check(REG_QUEUE_SIZE, 32'h0000_8000);
    apb_check(REG_QUEUE_DOMAIN, 32'h0000_a5c3);
    apb_write(REG_ID, 0);
    apb_check(REG_ID, BLOCK_ID);
    apb_write(REG_PACKET_COUNT, 32'h55);
    apb_check(REG_PACKET_COUNT, 0);
    apb_write(REG_XLATE_STATUS, 32'h2);
    apb_check(REG_XLATE_STATUS, 32'h1);
    apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'b0111, read_data, error);
    apb_check(REG_IRQ_ENABLE, 0);
    apb_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
    apb_write(REG_IRQ_ENABLE, 0);
    apb_check(REG_IRQ_ENABLE, 0);
    apb_write(REG_CONTROL, 32'h1);
    apb_check(REG_CONTROL, 32'h1);
    apb_write(REG_CONTROL, 32'h2);
    apb_check(REG_CONTROL, 32'h2);
    apb_write(REG_CONTROL, 0);
    apb_check(REG_CONTROL, 0);

    // Commits with a bad size or base are refused; the largest ring is not
    apb_write(REG_QUEUE_BASE_HI, 0);
    apb_write(REG_QUEUE_BASE_LO, 32'h0010_0000);
    apb_write(REG_QUEUE_SIZE, 0);
    apb_write_refused(REG_QUEUE_COMMIT, 63);
    apb_write(REG_QUEUE_SIZE, 32'h8001);
    apb_write_refused(REG_QUEUE_COMMIT, 63);
    apb_write(REG_QUEUE_SIZE, 32'h8000);
    apb_write(REG_QUEUE_BASE_LO, 32'h0010_0008);
    apb_write_refused(REG_QUEUE_COMMIT, 63);
    apb_write(REG_QUEUE_BASE_LO, 32'h0010_0010);
    apb_write(REG_QUEUE_COMMIT, 63);

    // Enable set and clear, every bit and then patterns
    apb_write_pair(REG_QUEUE_ENABLE_SET, '1);
    apb_check_pair(REG_QUEUE_ENABLE, '1);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, 64'h5555_5555_5555_5555);
    apb_check_pair(REG_QUEUE_ENABLE, 64'haaaa_aaaa_aaaa_aaaa);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, '1);
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    apb_write_pair(REG_QUEUE_ENABLE_SET, 64'h5555_5555_5555_5555);
    apb_check_pair(REG_QUEUE_ENABLE, 64'h5555_5555_5555_5555);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, '1);
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    apb_write(REG_QUEUE_ENABLE_SET, 32'h0000_00f0);
    apb_write(REG_QUEUE_ENABLE_SET + 12'h4, 32'h8000_0001);
    apb_check_pair(REG_QUEUE_ENABLE, 64'h8000_0001_0000_00f0);
    apb_write(REG_QUEUE_ENABLE_CLEAR, 32'h0000_0030);
    apb_write(REG_QUEUE_ENABLE_CLEAR + 12'h4, 32'h0000_0001);
    apb_check_pair(REG_QUEUE_ENABLE, 64'h8000_0000_0000_00c0);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, '1);
    apb_check_pair(REG_QUEUE_ENABLE, 0);

    // A doorbell to a disabled queue is dropped
    data_latency_min = 10;
    data_latency_max = 60;
    new_queue(1, 16, 0, 1, 2, 2);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queue_bit(1));
    post_some(1, 3, 20, 300);
    wait_cycles(1500);
    if (stream_packets != 0 || packet_queue[1].size() != 3) begin
      bench::fail("a disabled queue sent packets");
    end
    apb_write_pair(REG_QUEUE_ENABLE_SET, queue_bit(1));
    ring_doorbell(1);
    wait_drained(10000);

    // Every context busy behind a stopped stream; a pending bit is cleared
    // with its enable and not set again by enabling
    begin
      int waiting = 20 + WALKERS;
      bit [63:0] busy_queues = 0;
      stream_hold = 1;
      for (int q = 20; q <= waiting; q++) begin
        new_queue(q, 16, 0, 1 + q % 3, 2, 3);
        for (int c = 0; c < 3; c++) begin
          bench::chain_start();
          bench::chain_buffer(data_base[q] + address_t'(c * 64), 4000);
          bench::post_chain(q, chain_serial);
          chain_serial += 4;
        end
        if (q < waiting) begin
          busy_queues |= queue_bit(q);
          ring_doorbell(q);
        end
      end
      wait_cycles(1500);
      ring_doorbell(waiting);
      wait_cycles(50);
      apb_check(REG_QUEUE_PENDING, 32'(queue_bit(waiting)));
      apb_check(REG_QUEUE_HELD, busy_queues[31:0]);
      apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queue_bit(waiting));
      apb_check(REG_QUEUE_PENDING, 0);
      apb_write_pair(REG_QUEUE_ENABLE_SET, queue_bit(waiting));
      stream_hold = 0;
      for (int q = 20; q < waiting; q++) begin
        while (packet_queue[q].size() > 0) begin
          wait_cycles(16);
        end
      end
      wait_cycles(500);
      if (packet_queue[waiting].size() != 3) begin
        bench::fail($sformatf("queue %0d sent packets without a doorbell after its pending bit was cleared",
                              waiting));
      end
      ring_doorbell(waiting);
      wait_drained(20000);
    end

    // Held while its packet waits for the B response: the commit is refused
    // and the ring goes on where it was
    // Twenty-four packets in flight at once, past any small count: first
    // behind a stopped stream, then waiting for their B responses
    write_latency_min = 1500;
    write_latency_max = 1500;
    stream_hold = 1;
    new_queue(7, 32, 0, 2, 3, 1);
    post_some(7, 24, 32, 64);
    wait_cycles(1500);
    apb_check(REG_QUEUE_HELD, 32'h80, 32'h80);
    stage_queue(7);
    apb_write_refused(REG_QUEUE_COMMIT, 7);
    stream_hold = 0;
    while (packet_queue[7].size() > 0) begin
      wait_cycles(1);
    end
    apb_check(REG_QUEUE_HELD, 32'h80, 32'h80);
    apb_write(REG_QUEUE_BASE_LO, 32'h0020_0000);
    apb_write_refused(REG_QUEUE_COMMIT, 7);
    wait_drained(4000);
    apb_check(REG_QUEUE_HELD, 32'h80, 32'h80);

    // Held until the last B response: a read that starts and ends with a
    // response still due must show the queue held
    while (responses_due[7] > 0) begin
      int due_before = responses_due[7];
      apb_read(REG_QUEUE_HELD, low);
      if (responses_due[7] > 0 && due_before > 0 && !low[7]) begin
        bench::fail($sformatf("queue 7 not held with %0d B responses due", responses_due[7]));
      end
    end
    write_latency_min = 4;
    write_latency_max = 40;
    wait_not_held(queue_bit(7));
    post_some(7, 2, 20, 200);
    wait_drained(4000);

    // Held while its released context's segments wait for the splitter
    stream_hold = 1;
    new_queue(8, 16, 0, 1, 3, 4);
    new_queue(9, 16, 0, 2, 3, 1);
    for (int c = 0; c < 4; c++) begin
      bench::chain_start();
      bench::chain_buffer(data_base[8] + address_t'(c * 128), 4000);
      bench::post_chain(8, chain_serial);
      chain_serial += 4;
    end
    ring_doorbell(8);
    wait_cycles(1500);
    post_some(9, 1, 100, 100);
    wait_cycles(800);
    apb_check(REG_QUEUE_HELD, 32'h200, 32'h200);
    stage_queue(9);
    apb_write_refused(REG_QUEUE_COMMIT, 9);
    stream_hold = 0;
    wait_drained(20000);
    wait_not_held(queue_bit(9));
    post_some(9, 2, 10, 90);
    wait_drained(4000);

    // Errors: the first is kept until cleared, irq follows IRQ_ENABLE
    new_queue(10, 8, 0, 4, 3, 1);
    new_queue(11, 8, 0, 4, 3, 1);
    bench::chain_start();
    bench::chain_buffer(data_base[10], 10);
    bench::chain_buffer(data_base[10] + 20, 10);
    chain_unavailable[1] = 1;
    bench::post_chain(10, 16'h300);
    ring_doorbell(10);
    wait_drained(4000);
    bench::chain_start();
    bench::chain_table(table_base[11]);
    table_length_field = 0;
    bench::post_chain(11, 16'h310);
    ring_doorbell(11);
    wait_drained(4000);
    apb_check(REG_ERROR_INFO, {1'b1, 20'h0, 3'(CAUSE_UNAVAILABLE), 2'b0, 6'd10});
    apb_check_pair(REG_ERROR_ADDR, stop_address[10]);
    apb_check_pair(REG_QUEUE_ERROR, queue_bit(10) | queue_bit(11));
    wait_cycles(8);
    if (irq) begin
      bench::fail("irq high with IRQ_ENABLE clear");
    end
    apb_write(REG_IRQ_ENABLE, 1);
    wait_cycles(8);
    if (!irq) begin
      bench::fail("irq low with IRQ_ENABLE set and QUEUE_ERROR bits set");
    end
    apb_write(REG_ERROR_INFO, 32'h8000_0000);
    apb_check(REG_ERROR_INFO, 0);
    apb_write_pair(REG_QUEUE_ERROR, queue_bit(10));
    apb_check_pair(REG_QUEUE_ERROR, queue_bit(11));
    wait_cycles(8);
    if (!irq) begin
      bench::fail("irq low with one QUEUE_ERROR bit still set");
    end
    apb_write_pair(REG_QUEUE_ERROR, queue_bit(11));
    wait_cycles(8);
    if (irq) begin
      bench::fail("irq high after every QUEUE_ERROR bit was cleared");
    end
    apb_write(REG_IRQ_ENABLE, 0);

    // An aborted chain's queue is free to commit again
    wait_not_held(queue_bit(10) | queue_bit(11));
    recommit_queue(10);
    post_some(10, 2, 10, 100);
    wait_drained(4000);

    // Every queue number with seventeen packets in flight at once
    for (int first = 0; first < QUEUES; first += 3) begin
      held_batch(first, first + 3 <= QUEUES ? 3 : QUEUES - first);
    end
    write_latency_min = 4;
    write_latency_max = 40;

    // Pending bits of queues 8 to 63, while the contexts are busy with
    // queues 0 to 7 behind a stopped stream. Each queue was committed above
    // and has no chain left, so it is released as soon as it is walked.
    stream_hold = 1;
    apb_write_pair(REG_QUEUE_ENABLE_SET, '1);
    for (int q = 0; q < 8; q++) begin
      for (int c = 0; c < 3; c++) begin
        bench::chain_start();
        bench::chain_buffer(data_base[q] + address_t'(c * 40), 4000);
        bench::post_chain(q, chain_serial);
        chain_serial += 4;
      end
      ring_doorbell(q);
    end
    wait_cycles(1500);
    for (int q = 8; q < QUEUES; q++) begin
      ring_doorbell(q);
    end
    wait_cycles(100);
    apb_check(REG_QUEUE_PENDING, 32'hffff_ff00, 32'hffff_ff00);
    apb_check(REG_QUEUE_PENDING + 12'h4, 32'hffff_ffff);
    stream_hold = 0;
    wait_drained(20000);
    begin
      bit [31:0] low = '1;
      bit [31:0] high = '1;
      for (int i = 0; i < 100 && {high, low} != 0; i++) begin
        apb_read(REG_QUEUE_PENDING, low);
        apb_read(REG_QUEUE_PENDING + 12'h4, high);
      end
      if ({high, low} != 0) begin
        bench::fail($sformatf("QUEUE_PENDING %h after every queue was walked", {high, low}));
      end
    end
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, '1);
    check_counters();
  endtask

  // Queues of the batch with packets in flight, taken by the splitter and
  // not yet retired by a B response
  function automatic bit [63:0] in_flight_mask(bit [63:0] batch);
    bit [63:0] mask = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (batch[q] && (packet_queue[q].size() + used_queue[q].size() + responses_due[q]) > 0) begin
        mask[q] = 1;
      end
    end
    return mask;
  endfunction

  // A few queues with seventeen one-beat packets each, all taken by the
  // splitter before the first B response comes back. Each queue must read
  // held from then until its last B response.
  task automatic held_batch(int first, int count);
    bit [63:0] batch = 0;
    longint reads_before = data_reads_issued;
    longint responses_before;
    bit [31:0] held;
    int waited = 0;

    write_latency_min = 1200;
    write_latency_max = 1200;
    for (int q = first; q < first + count; q++) begin
      bench::build_queue(q, 32, 0, 8'h33, 8'h34);
      bench::build_data(q, 1);
      chains_posted[q] = 0;
      chains_target[q] = 0;
      batch[q] = 1;
    end

    // Base, size and domains are staged once where the queues share them
    apb_write(REG_QUEUE_BASE_HI, queue_base[first][63:32]);
    apb_write(REG_QUEUE_SIZE, 32);
    apb_write(REG_QUEUE_DOMAIN, {16'h0, 8'h34, 8'h33});
    for (int q = first; q < first + count; q++) begin
      if (queue_base[q][63:32] != queue_base[first][63:32]) begin
        bench::fail("bench error: a batch of queues spans a 4 GB boundary");
      end
      apb_write(REG_QUEUE_BASE_LO, queue_base[q][31:0]);
      apb_write(REG_QUEUE_COMMIT, q);
    end
    apb_write_pair(REG_QUEUE_ENABLE_SET, batch);

    responses_before = responses_given;
    for (int q = first; q < first + count; q++) begin
      for (int c = 0; c < 17; c++) begin
        int length = bench::random_range(1, 32);
        bench::chain_start();
        bench::chain_buffer(data_base[q] + address_t'(c * 64 + bench::random_range(0, 32 - length)), length);
        bench::post_chain(q, chain_serial);
        chain_serial += 4;
      end
      ring_doorbell(q);
    end
    while (data_reads_issued - reads_before < longint'(count * 17) && waited < 4000) begin
      wait_cycles(4);
      waited += 4;
    end
    if (data_reads_issued - reads_before < longint'(count * 17) || responses_given != responses_before) begin
      bench::fail($sformatf("bench error: %0d of %0d packets taken before the first B response",
                            data_reads_issued - reads_before, count * 17));
    end
    write_latency_min = 4;
    write_latency_max = 40;

    // A queue with packets in flight before and after a read must read held
    while (in_flight_mask(batch) != 0) begin
      for (int word = 0; word < 2; word++) begin
        bit [63:0] earlier = in_flight_mask(batch);
        bit [63:0] later;
        if (earlier[word * 32 +: 32] == 0) begin
          continue;
        end
        apb_read(REG_QUEUE_HELD + 12'(word * 4), held);
        later = in_flight_mask(batch);
        for (int i = 0; i < 32; i++) begin
          if (earlier[word * 32 + i] && later[word * 32 + i] && !held[i]) begin
            bench::fail($sformatf("queue %0d not held with %0d B responses due", word * 32 + i,
                                  responses_due[word * 32 + i]));
          end
        end
      end
    end
    wait_not_held(batch);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, batch);
  endtask

  // Each reset alone in mid-traffic
  task automatic start_reset_traffic(int pages);
    active_queues.delete();
    for (int q = 0; q < 4; q++) begin
      new_queue(q, 128, 0, 1 + q, 2, pages);
      post_some(q, 40, 100, 1200);
    end
  endtask

  task automatic test_resets();
    bit [31:0] read_data;
    bit [31:0] enabled;
    bit error;
    bit [31:0] status;
    longint doorbells_before;
    bit [63:0] value;

    cycle_limit = 300000;
    data_latency_min = 20;
    data_latency_max = 100;
    apb_check(REG_APB_STATUS, 0);

    // Core reset, with IOMMU misses, reads and used writes outstanding
    iommu_latency_min = 150;
    iommu_latency_max = 400;
    start_reset_traffic(24);
    wait_packets(20);
    for (int i = 0; i < 5000 && iommu_outstanding < 2; i++) begin
      wait_cycles(1);
    end
    if (iommu_outstanding < 2) begin
      bench::fail("bench error: no IOMMU misses outstanding to cut with the core reset");
    end
    @(negedge clk);
    rst_n = 0;
    apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'hf, read_data, error);
    if (!error) begin
      bench::fail("APB write in the first cycle of core reset completed without PSLVERR");
    end
    apb_access(0, REG_CONTROL, 0, 4'h0, read_data, error);
    if (!error || read_data != 0) begin
      bench::fail($sformatf("APB read in core reset: PSLVERR %0d data %h", error, read_data));
    end
    apb_check(REG_APB_STATUS, 32'h1);
    apb_check(REG_ID, BLOCK_ID);
    bench::forget_expectations();
    doorbell_fifo.delete();
    ring_doorbell(0);
    wait_cycles(20);
    doorbells_before = doorbells_taken;
    if (db_valid != 1) begin
      bench::fail("bench error: no doorbell offered at the end of core reset");
    end
    @(negedge clk);
    rst_n = 1;
    wait_cycles(5);
    if (doorbells_taken != doorbells_before + 1) begin
      bench::fail("the doorbell offered across the end of core reset was not taken in its first cycle");
    end
    status = 1;
    while (status[0]) begin
      apb_read(REG_APB_STATUS, status);
    end
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_check(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_check(REG_CONTROL, 0);
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    apb_check_pair(REG_QUEUE_HELD, 0);
    apb_check_pair(REG_QUEUE_ERROR, 0);
    apb_check(REG_PACKET_COUNT, 0);
    apb_check(REG_BEAT_COUNT, 0);
    stream_packets = 0;
    stream_beats = 0;
    iommu_latency_min = 8;
    iommu_latency_max = 60;
    wait_xlate_ready();

    // The block works again once reconfigured
    start_reset_traffic(3);
    wait_drained(60000);
    check_counters();

    // APB reset in mid-traffic, cutting an access to a core register. The
    // access is dropped or done but never repeated, and the core goes on
    // with its configuration.
    start_reset_traffic(3);
    wait_packets(stream_packets + 30);
    fork
      apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'hf, read_data, error);
      begin
        repeat (2) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 0;
      end
    join
    repeat (8) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(posedge apb_clk);
    apb_access(0, REG_ID, 0, 4'h0, read_data, error);
    if (error || read_data != BLOCK_ID) begin
      bench::fail($sformatf("APB read as APB reset ends: PSLVERR %0d data %h", error, read_data));
    end
    apb_write(REG_IRQ_ENABLE, 0);
    wait_cycles(300);
    apb_check(REG_IRQ_ENABLE, 0);
    apb_check_pair(REG_QUEUE_ENABLE, 64'hf);
    wait_drained(60000);
    check_counters();

    // TAP reset: IDCODE is selected again and the core is not touched
    start_reset_traffic(3);
    tap_instruction(IR_BYPASS);
    wait_packets(stream_packets + 30);
    #3ns;
    jtag_trst_n = 0;
    #50ns;
    jtag_trst_n = 1;
    tap_idle(1);
    tap_data(32, 0, value);
    if (value[31:0] != TAP_IDCODE) begin
      bench::fail($sformatf("first TAP access after TAP reset read %h, expected IDCODE", value[31:0]));
    end
    apb_check_pair(REG_QUEUE_ENABLE, 64'hf);
    wait_drained(60000);
    check_counters();

    // An APB reset must not repeat the last core-register access, whichever
    // way the crossing's toggles stand. Both passes start from an APB reset
    // and the second makes one access more. The last access is a commit of
    // a queue at index 0, and a repeat after its first packet would take
    // the ring back to a used slot, so the next packet would never leave.
    apb_reset_pulse();
    for (int extra = 0; extra < 2; extra++) begin
      int queue = 40 + extra;
      new_queue(queue, 8, 0, 5, 3, 1);
      if (extra == 1) begin
        apb_check(REG_CONTROL, 0);
      end
      bench::chain_start();
      bench::chain_buffer(data_base[queue] + 8, 50);
      bench::post_chain(queue, 16'h400 + extra * 16);
      apb_write(REG_QUEUE_COMMIT, queue);
      ring_doorbell(queue);
      wait_drained(4000);
      while (responses_due[queue] > 0) begin
        wait_cycles(1);
      end
      wait_cycles(300);
      apb_reset_pulse();
      post_some(queue, 2, 20, 100);
      wait_drained(4000);
    end
    check_counters();

    // A core-register read cut by a core reset either was carried out
    // before the reset and returns its data, or completes with PSLVERR
    // and reads 0
    apb_read(REG_QUEUE_ENABLE + 12'h4, enabled);
    if (enabled == 0) begin
      bench::fail("bench error: no queue of 32 to 63 enabled for the read cut by core reset");
    end
    fork
      apb_access(0, REG_QUEUE_ENABLE + 12'h4, 0, 4'h0, read_data, error);
      begin
        repeat (2) @(posedge apb_clk);
        @(negedge clk);
        rst_n = 0;
      end
    join
    if (error ? read_data != 0 : read_data != enabled) begin
      bench::fail($sformatf("APB read cut by core reset: PSLVERR %0d data %h, expected PSLVERR with 0 or %h",
                            error, read_data, enabled));
    end
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1;
    stream_packets = 0;
    stream_beats = 0;
    status = 1;
    while (status[0]) begin
      apb_read(REG_APB_STATUS, status);
    end
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    check_counters();

    // QUEUE_COMMIT cut by a core reset
    commit_cut_sweep(80);
  endtask

  // QUEUE_COMMIT cut by a core reset at every core cycle of its course.
  // Queue 9 switches between two rings of its own, and each round commits
  // the ring it does not walk while a reset falls n cycles after the
  // access's setup phase. A refused commit must leave the queue on its old
  // ring at the kept index, an accepted one must start the new ring at
  // slot 0 with wrap counter 1. After each reset the queue is enabled again
  // without a commit and sent a few chains.
  localparam int COMMIT_CUT_QUEUE = 9;
  address_t cut_ring_base[2];
  int cut_ring_size[2];
  int cut_ring_domain[2];
  int cut_ring_vmid[2];
  address_t cut_ring_data[2];

  function automatic address_t cut_slot_host(int ring, int slot);
    address_t host;
    void'(bench::translate(cut_ring_domain[ring], cut_ring_vmid[ring],
                           cut_ring_base[ring] + address_t'(slot * DESCRIPTOR), host));
    return host;
  endfunction

  // Which slot's beat a descriptor fetch starts on
  function automatic string cut_fetch_place(address_t address, int old_ring);
    for (int ring = 0; ring < 2; ring++) begin
      for (int slot = 0; slot < cut_ring_size[ring]; slot++) begin
        if ((cut_slot_host(ring, slot) & ~address_t'(31)) == address) begin
          return $sformatf("%s ring slot %0d", ring == old_ring ? "old" : "new", slot);
        end
      end
    end
    return $sformatf("%h, on neither ring", address);
  endfunction

  function automatic void cut_ring_model(int ring);
    bench::setup_queue(COMMIT_CUT_QUEUE, cut_ring_base[ring], cut_ring_size[ring], cut_ring_domain[ring],
                       cut_ring_vmid[ring]);
    data_base[COMMIT_CUT_QUEUE] = cut_ring_data[ring];
    data_pages[COMMIT_CUT_QUEUE] = 1;
  endfunction

  // Short chains that leave the avail index at 2 or more
  task automatic cut_ring_chains();
    int queue = COMMIT_CUT_QUEUE;
    int count = 2;
    while ((walk_index[queue] + count) % queue_size[queue] < 2) begin
      count++;
    end
    for (int c = 0; c < count; c++) begin
      int length = bench::random_range(16, 64);
      bench::chain_start();
      bench::chain_buffer(bench::random_place(queue, length), length);
      bench::post_chain(queue, chain_serial);
      chain_serial += 4;
    end
    ring_doorbell(queue);
  endtask

  task automatic cut_ring_stage(int ring);
    for (int slot = 0; slot < cut_ring_size[ring]; slot++) begin
      address_t host = cut_slot_host(ring, slot);
      for (int b = 0; b < DESCRIPTOR; b++) begin
        bench::write_host_byte(host + address_t'(b), 0);
      end
    end
    apb_write(REG_QUEUE_BASE_LO, cut_ring_base[ring][31:0]);
    apb_write(REG_QUEUE_SIZE, cut_ring_size[ring]);
    apb_write(REG_QUEUE_DOMAIN, {16'h0, 8'(cut_ring_vmid[ring]), 8'(cut_ring_domain[ring])});
  endtask

  task automatic cut_ring_idle(int limit);
    int waited = 0;
    while ((bench::expected_left() > 0 || responses_due[COMMIT_CUT_QUEUE] > 0) && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    wait_cycles(20);
  endtask

  task automatic commit_cut_sweep(int last);
    int queue = COMMIT_CUT_QUEUE;
    int current = 0;
    int refused = 0;
    int accepted = 0;
    int last_refused = -1;
    int first_accepted = -1;
    int first_done = -1;
    bit [31:0] status;

    iommu_latency_min = 8;
    iommu_latency_max = 16;
    data_latency_min = 10;
    data_latency_max = 20;
    descriptor_latency_min = 10;
    descriptor_latency_max = 20;

    // Ring 1 first, so that the model ends on ring 0
    for (int ring = 1; ring >= 0; ring--) begin
      bench::build_queue(queue, ring == 0 ? 16 : 12, ring == 0 ? 32'h140 : 32'h390, 8'h31 + ring, 8'h41 + ring);
      bench::build_data(queue, 1);
      cut_ring_base[ring] = queue_base[queue];
      cut_ring_size[ring] = queue_size[queue];
      cut_ring_domain[ring] = queue_domain[queue];
      cut_ring_vmid[ring] = queue_vmid[queue];
      cut_ring_data[ring] = data_base[queue];
    end
    if (cut_ring_base[0][63:32] != cut_ring_base[1][63:32]) begin
      bench::fail("bench error: the two rings differ in QUEUE_BASE_HI");
    end
    commit_queue(queue);
    cut_ring_chains();
    cut_ring_stage(1);
    cut_ring_idle(4000);
    wait_not_held(queue_bit(queue));

    for (int n = 0; n <= last; n++) begin
      int other = 1 - current;
      int errors_before = error_count;
      int ticket = apb_completed;
      bit done_first = 0;
      bit [31:0] read_data;
      bit error;
      address_t expected;
      address_t fetch = 0;
      bit fetched = 0;
      string outcome;

      fork
        apb_access(1, REG_QUEUE_COMMIT, queue, 4'hf, read_data, error);
        begin
          while (!apb_psel) begin
            @(posedge clk);
          end
          repeat (n) @(posedge clk);
          @(negedge clk);
          done_first = apb_completed > ticket;
          if (done_first && first_done < 0) begin
            first_done = n;
          end
          rst_n = 0;
          repeat (4) @(posedge apb_clk);
          @(negedge clk);
          rst_n = 1;
        end
      join
      stream_packets = 0;
      stream_beats = 0;
      status = 1;
      while (status[0]) begin
        apb_read(REG_APB_STATUS, status);
      end

      if (error) begin
        outcome = "PSLVERR";
        refused++;
        last_refused = n;
      end else begin
        outcome = "OKAY";
        accepted++;
        if (first_accepted < 0) begin
          first_accepted = n;
        end
        cut_ring_model(other);
      end
      expected = bench::host_of(queue, queue_base[queue] + address_t'(walk_index[queue] * DESCRIPTOR))
                 & ~address_t'(31);
      clear_port_log();
      port_log_on = 1;
      apb_write_pair(REG_QUEUE_ENABLE_SET, queue_bit(queue));
      cut_ring_chains();
      cut_ring_stage(error ? other : current);
      cut_ring_idle(3000);
      port_log_on = 0;
      foreach (logged_read_cycle[i]) begin
        if (!fetched && logged_read_id[i] >= DESC_ID_BASE) begin
          fetch = logged_read_address[i];
          fetched = 1;
        end
      end

      if (done_first && error) begin
        bench::fail($sformatf("QUEUE_COMMIT refused before the core reset at cycle %0d fell", n));
      end
      if (!fetched || fetch != expected || bench::expected_left() > 0) begin
        bench::fail($sformatf("QUEUE_COMMIT with core reset at cycle %0d: %s, first fetch %s, %0d packets missing",
                              n, outcome,
                              fetched ? cut_fetch_place(fetch, error ? current : other) : "none",
                              packet_queue[queue].size()));
      end
      if (!error) begin
        current = other;
      end

      // After a failure the queue starts again from a clean commit
      if (error_count != errors_before) begin
        bench::forget_expectations();
        wait_cycles(200);
        cut_ring_model(current);
        bench::clear_ring(queue);
        commit_queue(queue);
        cut_ring_chains();
        cut_ring_stage(1 - current);
        cut_ring_idle(3000);
      end
    end
    $display("QUEUE_COMMIT cut by core reset at cycles 0 to %0d: %0d PSLVERR (last at %0d), %0d OKAY (first at %0d)",
             last, refused, last_refused, accepted, first_accepted);
    $display("QUEUE_COMMIT complete before the core reset from cycle %0d", first_done);
    if (refused == 0 || accepted == 0) begin
      bench::fail("bench error: the commit sweep did not cross from PSLVERR to OKAY");
    end
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queue_bit(queue));
    check_counters();
  endtask

  task automatic apb_reset_pulse();
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (6) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1;
    repeat (2) @(posedge apb_clk);
  endtask

  // Memory BIST through the TAP
  task automatic test_bist();
    bit [63:0] value;
    bit [14:0] status;
    int polls = 0;

    cycle_limit = 100000;

    // TAP basics: IDCODE at reset, BYPASS one bit long
    check_idcode();
    tap_instruction(IR_BYPASS);
    tap_data(8, 8'b1011_0110, value);
    if (value[7:0] != 8'b0110_1100) begin
      bench::fail($sformatf("BYPASS shifted out %b", value[7:0]));
    end
    tap_instruction(IR_IDCODE);
    check_idcode();

    // Pause states: IDCODE in two halves with a pause between, then an
    // instruction shifted after a pause that follows its capture
    begin
      bit [127:0] tms = 0;
      bit [127:0] tdi = 0;
      tms[0] = 1;
      tms[18] = 1;
      tms[21] = 1;
      tms[38] = 1;
      tms[39] = 1;
      tap_sequence(41, tms, 0);
      if ({tap_tdo[38:23], tap_tdo[18:3]} != TAP_IDCODE) begin
        bench::fail($sformatf("IDCODE read across Pause-DR gave %h", {tap_tdo[38:23], tap_tdo[18:3]}));
      end
      tms = 0;
      tms[0] = 1;
      tms[1] = 1;
      tms[3] = 1;
      tms[5] = 1;
      tms[10] = 1;
      tms[11] = 1;
      tdi[10:7] = IR_BYPASS;
      tap_sequence(13, tms, tdi);
      if (tap_tdo[8:7] != 2'b01) begin
        bench::fail($sformatf("instruction register captured %b before Pause-IR", tap_tdo[10:7]));
      end
      tap_data(8, 8'b0101_0011, value);
      if (value[7:0] != 8'b1010_0110) begin
        bench::fail($sformatf("BYPASS after Pause-IR shifted out %b", value[7:0]));
      end
      tap_instruction(IR_IDCODE);
    end

    // A data register captured and updated without a shift
    tap_sequence(5, 128'b01101, 0);
    check_idcode();

    // A configured, enabled queue, which BIST must disable
    new_queue(3, 8, 0, 1, 1, 1);
    bench::chain_start();
    bench::chain_buffer(data_base[3], 100);
    bench::post_chain(3, 16'h30);
    bench::forget_expectations();
    apb_check_pair(REG_QUEUE_ENABLE, queue_bit(3));

    // A run to its end
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 1, value);
    bist_status(status);
    if (status[0]) begin
      bench::fail("BIST reports done straight after its start");
    end
    while (!status[0] && polls < 40) begin
      tap_idle(20);
      bist_status(status);
      polls++;
    end
    if (status != 15'b000_0000_0000_0011) begin
      bench::fail($sformatf("BIST status %b, expected done and pass with no failing macro", status));
    end
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 0, value);
    wait_cycles(20);
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    apb_check_pair(REG_QUEUE_PENDING, 0);

    // A doorbell without a new commit issues nothing
    begin
      longint reads_before = reads_issued;
      longint requests_before = iommu_requests;
      ring_doorbell(3);
      wait_cycles(2000);
      if (reads_issued != reads_before || iommu_requests != requests_before || stream_packets != 0) begin
        bench::fail("a doorbell after BIST without a new commit made traffic");
      end
    end

    // The block works after BIST
    wait_xlate_ready();
    new_queue(4, 16, 0, 2, 2, 2);
    post_some(4, 5, 20, 600);
    wait_drained(10000);

    // A run aborted through BIST_CONTROL
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 1, value);
    tap_idle(10);
    tap_data(1, 0, value);
    tap_idle(150);
    bist_status(status);
    if (status[0]) begin
      bench::fail($sformatf("BIST status %b after an abort through BIST_CONTROL", status));
    end
    apb_check_pair(REG_QUEUE_ENABLE, 0);

    // A run aborted by TAP reset with TCK stopped
    new_queue(5, 16, 0, 3, 2, 2);
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 1, value);
    tap_idle(15);
    @(negedge jtag_tck);
    tck_running = 0;
    #40ns;
    jtag_trst_n = 0;
    #40ns;
    jtag_trst_n = 1;
    #40ns;
    tck_running = 1;
    tap_idle(1);
    check_idcode();
    tap_idle(150);
    bist_status(status);
    if (status[0]) begin
      bench::fail($sformatf("BIST status %b after TAP reset aborted the run", status));
    end
    apb_check_pair(REG_QUEUE_ENABLE, 0);
    wait_xlate_ready();
    commit_queue(5);
    post_some(5, 5, 20, 600);
    wait_drained(10000);
    check_counters();

    bist_core_reset();
  endtask

  // Core reset, held for the given number of APB cycles, and the wait for
  // APB_STATUS to clear after it
  task automatic core_reset_pulse(int apb_cycles);
    bit [31:0] status = 1;
    @(negedge clk);
    rst_n = 0;
    repeat (apb_cycles) @(posedge apb_clk);
    @(negedge clk);
    rst_n = 1;
    stream_packets = 0;
    stream_beats = 0;
    while (status[0]) begin
      apb_read(REG_APB_STATUS, status);
    end
  endtask

  // BIST_STATUS must read 0 until the given cycle
  task automatic bist_status_stays_clear(longint last_cycle, string after);
    bit [63:0] value;
    int polls = 0;
    int set = 0;
    tap_instruction(IR_BIST_STATUS);
    while (cycle < last_cycle) begin
      tap_data(15, 0, value);
      polls++;
      if (value[14:0] != 0) begin
        set++;
        if (set == 1) begin
          bench::fail($sformatf("BIST_STATUS %h after %s, poll %0d", value[14:0], after, polls));
        end
      end
    end
    if (set > 1) begin
      bench::fail($sformatf("BIST_STATUS set in %0d of %0d polls after %s", set, polls, after));
    end
  endtask

  task automatic bist_run_to_end();
    bit [14:0] status;
    int polls = 0;
    bist_status(status);
    while (!status[0] && polls < 40) begin
      tap_idle(20);
      bist_status(status);
      polls++;
    end
    if (status != 15'b000_0000_0000_0011) begin
      bench::fail($sformatf("BIST status %b, expected done and pass with no failing macro", status));
    end
  endtask

  // A core reset after a finished run and one in the middle of a run. Neither
  // may start a run again while BIST_CONTROL stays at 1.
  task automatic bist_core_reset();
    bit [63:0] value;
    longint start;
    bit [63:0] queues = 64'hf << 8;

    // Finished run left at 1, then four queues in use
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 1, value);
    bist_run_to_end();
    wait_xlate_ready();
    for (int q = 8; q < 12; q++) begin
      new_queue(q, 16, 0, 4 + q % 2, 3, 1);
      post_some(q, 4, 20, 300);
    end
    wait_drained(10000);
    for (int q = 8; q < 12; q++) begin
      while (responses_due[q] > 0) begin
        wait_cycles(1);
      end
    end

    // The kept indexes go on after the reset without a commit
    core_reset_pulse(bench::random_range(3, 8));
    start = cycle;
    apb_write_pair(REG_QUEUE_ENABLE_SET, queues);
    for (int q = 8; q < 12; q++) begin
      post_some(q, 3, 20, 300);
    end
    bist_status_stays_clear(start + 5000, "a core reset with BIST_CONTROL at 1");
    wait_drained(10000);
    apb_check_pair(REG_QUEUE_ENABLE, queues);
    check_counters();

    // A run cut by a core reset about 500 cycles in
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 0, value);
    tap_data(1, 1, value);
    wait_cycles(500);
    core_reset_pulse(4);
    bist_status_stays_clear(cycle + 5000, "a core reset in the middle of a run");

    // A new run needs a 0 and then a 1
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 0, value);
    tap_data(1, 1, value);
    bist_run_to_end();
    tap_instruction(IR_BIST_CONTROL);
    tap_data(1, 0, value);
    wait_xlate_ready();
    for (int q = 8; q < 12; q++) begin
      recommit_queue(q);
      post_some(q, 3, 20, 300);
    end
    wait_drained(10000);
    apb_write_pair(REG_QUEUE_ENABLE_CLEAR, queues);
    check_counters();
  endtask

  // Random traffic under the seed
  task automatic test_random();
    int queues = bench::random_range(4, 10);
    bit queue_taken[QUEUES] = '{default: 0};

    cycle_limit = 300000;
    data_latency_min = bench::random_range(1, 40);
    data_latency_max = data_latency_min + bench::random_range(0, 200);
    descriptor_latency_min = bench::random_range(1, 40);
    descriptor_latency_max = descriptor_latency_min + bench::random_range(0, 200);
    write_latency_min = bench::random_range(1, 20);
    write_latency_max = write_latency_min + bench::random_range(0, 100);
    ar_ready_percent = bench::random_range(40, 100);
    aw_ready_percent = bench::random_range(40, 100);
    w_ready_percent = bench::random_range(40, 100);
    r_idle_percent = bench::random_range(0, 30);
    r_interleave = bench::chance(70);
    iommu_latency_min = bench::random_range(2, 30);
    iommu_latency_max = iommu_latency_min + bench::random_range(0, 120);
    iommu_ready_percent = bench::random_range(40, 100);
    stream_ready_percent = bench::random_range(30, 100);
    late_sampling = 1;
    chain_kind = 0;
    chain_min_buffers = 1;
    chain_max_buffers = bench::random_range(1, 5);
    indirect_percent = bench::random_range(0, 40);
    long_buffer_percent = bench::random_range(0, 20);
    zero_buffer_percent = bench::random_range(0, 10);
    $display("random: %0d queues, latency %0d to %0d, stream ready %0d%%, indirect %0d%%", queues,
             data_latency_min, data_latency_max, stream_ready_percent, indirect_percent);

    for (int i = 0; i < queues; i++) begin
      int sizes[8] = '{1, 2, 3, 4, 8, 16, 64, 256};
      int q;
      int size = sizes[bench::random_range(0, 7)];
      q = bench::random_range(0, 63);
      while (queue_taken[q]) begin
        q = (q + 1) % QUEUES;
      end
      queue_taken[q] = 1;
      new_queue(q, size, bench::random_range(0, 255) * 16, bench::random_range(1, 4), bench::random_range(1, 3),
                bench::chance(50) ? bench::random_range(20, 40) : bench::random_range(1, 4));
      chains_target[q] = bench::random_range(15, 50);
      active_queues.push_back(q);

      // Some buffers fault or meet read errors
      if (bench::chance(20)) begin
        address_t page = data_base[q] + address_t'(bench::random_range(0, data_pages[q] - 1) * PAGE);
        stage1_table[bench::table_key(queue_domain[q], page >> 12)] = FAULT;
      end
      if (bench::chance(40)) begin
        repeat (bench::random_range(1, 4 * data_pages[q])) begin
          int status;
          address_t host = bench::guest_address_host(q, bench::random_place(q, 32), status);
          if (status == 0) begin
            read_error_beat[host >> 5] = 1;
          end
        end
      end
    end

    fork
      feed_rings(bench::random_range(1, 30));
    join_none

    // Every data page moves while lookups go on; the old pages are spoilt
    // once the invalidation is done
    wait_cycles(bench::random_range(500, 3000));
    old_pages.delete();
    foreach (active_queues[i]) begin
      int q = active_queues[i];
      for (int p = 0; p < data_pages[q]; p++) begin
        address_t key = bench::table_key(queue_domain[q], (data_base[q] >> 12) + address_t'(p));
        if (!stage1_table[key][63]) begin
          old_pages.push_back(bench::remap_stage2(queue_vmid[q], stage1_table[key]));
        end
      end
    end
    apb_write(REG_INVALIDATE, 0);
    wait_invalidate_done();
    forbid_old_pages();

    // The rest of the traffic runs with every clock gate open and the
    // macros exercised, which must not change what the ports show
    apb_write(REG_CONTROL, 32'h3);
    wait_traffic_done();
    wait_drained(100000);
    apb_check(REG_CONTROL, 32'h3);
    apb_write(REG_CONTROL, 32'h0);
    check_counters();
  endtask

  // INVALIDATE_DONE and its interrupt

  // irq edges, clears of INVALIDATE_DONE at the APB pins, and reads of one
  // watched host page
  longint irq_rises = 0;
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  bit irq_before = 0;
  int irq_steady = -1;
  bit clear_rule = 0;
  bit clear_in_flight = 0;
  longint clear_end_cycle = 0;
  address_t watched_page = '1;
  longint watched_reads = 0;

  always @(posedge clk) begin
    if (irq && !irq_before) begin
      irq_rises++;
      irq_rise_cycle = cycle;
    end
    if (!irq && irq_before) begin
      irq_fall_cycle = cycle;

      // The bit may only be lost to a clear that can have reached it after
      // the set, which is one cycle before irq rose
      if (clear_rule && !clear_in_flight && (cycle > clear_end_cycle + 3 || clear_end_cycle < irq_rise_cycle - 1)) begin
        bench::fail($sformatf("irq fell %0d cycles after it rose, with no clear of INVALIDATE_DONE after the set",
                              cycle - irq_rise_cycle));
      end
    end
    if (irq_steady >= 0 && irq != irq_steady[0]) begin
      bench::fail($sformatf("irq went to %0d while it had to stay %0d", irq, irq_steady));
      irq_steady = -1;
    end
    irq_before = irq;
    if (m_axi_arvalid && m_axi_arready && (address_t'(m_axi_araddr) >> 12) == watched_page) begin
      watched_reads++;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_XLATE_STATUS && apb_pwdata[2]
        && apb_pstrb == 4'hf) begin
      clear_in_flight = 1;
    end else if (clear_in_flight && ((apb_psel && apb_penable && apb_pready) || !apb_rst_n)) begin
      clear_in_flight = 0;
      clear_end_cycle = cycle;
    end
  end

  task automatic expect_irq(bit level, string reason);
    wait_cycles(2);
    if (irq != level) begin
      bench::fail($sformatf("irq %0d, expected %0d %s", irq, level, reason));
    end
  endtask

  // Polls XLATE_STATUS until INVALIDATE_BUSY falls, with INVALIDATE_DONE
  // cleared before the invalidation was written. A read that starts with
  // irq high must find the end.
  task automatic wait_done_checked(bit enabled);
    bit [31:0] status = 2;
    for (int i = 0; i < 400 && status[1]; i++) begin
      bit raised = irq;
      apb_read(REG_XLATE_STATUS, status);
      if (status[2:1] == 2'b11) begin
        bench::fail($sformatf("XLATE_STATUS %h: INVALIDATE_DONE set while the invalidation is busy", status));
      end
      if (raised && status != 32'h5) begin
        bench::fail($sformatf("XLATE_STATUS %h in a read that started with irq high", status));
      end
    end
    if (status[1]) begin
      bench::fail("XLATE_STATUS.INVALIDATE_BUSY never fell");
    end
    expect_irq(enabled, "after the invalidation ended");
    apb_check(REG_XLATE_STATUS, 32'h5);
  endtask

  // A chain whose second descriptor never becomes available
  task automatic post_unavailable(int queue);
    bench::chain_start();
    bench::chain_buffer(data_base[queue], 10);
    bench::chain_buffer(data_base[queue] + 20, 10);
    chain_unavailable[1] = 1;
    bench::post_chain(queue, chain_serial);
    chain_serial += 4;
    ring_doorbell(queue);
    wait_drained(4000);
    wait_error(queue);
  endtask

  task automatic clear_queue_error(int queue);
    apb_write(REG_ERROR_INFO, 32'h8000_0000);
    apb_write_pair(REG_QUEUE_ERROR, queue_bit(queue));
  endtask

  // One buffer read of 3,000 cycles keeps the invalidation written here busy
  task automatic start_held_invalidation(int queue);
    address_t page = bench::allocate_iova(1);
    int waited = 0;

    new_queue(queue, 8, 0, 8'h54, 8'h64, 1);
    bench::map_page(8'h54, 8'h64, page >> 12);
    bench::fill_pages(queue, page, 1);
    watched_page = bench::host_of(queue, page) >> 12;
    slow_host_page[watched_page] = 3000;
    watched_reads = 0;
    bench::chain_start();
    bench::chain_buffer(page + 64, 32);
    bench::post_chain(queue, chain_serial);
    chain_serial += 4;
    ring_doorbell(queue);
    while (watched_reads == 0 && waited < 3000) begin
      wait_cycles(4);
      waited += 4;
    end
    if (watched_reads == 0) begin
      bench::fail("bench error: the slow read was never issued");
    end
    apb_write(REG_INVALIDATE, 32'h0);
  endtask

  // APB reset across an access, then back at the first APB edge after it
  task automatic apb_reset_across(bit write, bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    fork
      apb_access(write, address, data, 4'hf, read_data, error);
      begin
        repeat (2) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 0;
      end
    join
    repeat (8) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(posedge apb_clk);
  endtask

  // An invalidation held by the B response of one used-descriptor write.
  // The response is let go the given number of core cycles after the APB
  // edge at which the host takes up the access to XLATE_STATUS, a clear (1)
  // or a read (2), if there is one.
  // Cycles from the release of the B response to irq, once measured
  int end_delay = -1;

  task automatic held_end_round(int kind, int offset, int access, output longint reference_cycle,
                                output longint release_cycle, output bit seen, output bit [31:0] status);
    int queue = 49;
    int waited = 0;
    longint rises_before;

    response_hold = 1;
    post_short(queue);
    ring_doorbell(queue);
    while (responses_due[queue] == 0 && waited < 3000) begin
      wait_cycles(4);
      waited += 4;
    end
    if (responses_due[queue] == 0) begin
      bench::fail("bench error: no used-descriptor write to hold the invalidation");
    end
    irq_steady = 0;
    apb_write(REG_INVALIDATE, {16'h0, 8'(kind == 1 ? queue_domain[queue] : queue_vmid[queue]), 6'h0, 2'(kind)});
    apb_check(REG_XLATE_STATUS, 32'h3);

    // The sweep of the cache entries must be over, so that the end waits
    // for the B response alone
    wait_cycles(400);
    rises_before = irq_rises;
    status = 0;
    fork
      case (access)
        1: apb_write(REG_XLATE_STATUS, 32'h4);
        2: apb_read(REG_XLATE_STATUS, status);
        default: ;
      endcase
      begin
        @(posedge apb_clk);
        reference_cycle = cycle;
        wait_cycles(offset);
        @(negedge clk);
        irq_steady = -1;
        response_hold = 0;
        release_cycle = cycle;
      end
    join
    waited = 0;
    while (irq_rises == rises_before && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    seen = irq_rises != rises_before;
    if (!seen) begin
      bench::fail($sformatf("invalidation end lost: no irq after the B response (kind %0d, access %0d, offset %0d)",
                            kind, access, offset));
    end else if (irq_rise_cycle <= release_cycle) begin
      bench::fail("irq rose before the B response that holds the invalidation");
    end else if (end_delay >= 0 && (irq_rise_cycle - release_cycle > end_delay + 1
                                    || irq_rise_cycle - release_cycle < end_delay - 1)) begin
      bench::fail($sformatf("bench error: irq rose %0d cycles after the B response, not %0d, so it did not set the end",
                            irq_rise_cycle - release_cycle, end_delay));
    end
    wait_drained(4000);
  endtask

  task automatic test_invalidate_irq();
    bit [31:0] read_data;
    bit [31:0] status;
    bit error;
    bit [63:0] value;
    longint rises_before;
    longint reference_cycle;
    longint release_cycle;
    int clear_delay;
    int release_lag;
    bit seen;
    int one_cycle_pulses = 0;
    int held_rounds = 0;

    cycle_limit = cycle + 300000;
    data_latency_min = 10;
    data_latency_max = 60;
    descriptor_latency_min = 10;
    descriptor_latency_max = 40;
    write_latency_min = 4;
    write_latency_max = 40;
    iommu_latency_min = 8;
    iommu_latency_max = 60;
    chain_kind = 3;
    ring_fill_limit = 16;

    // Start from a known bit
    wait_xlate_ready();
    wait_invalidate_done();
    apb_write(REG_XLATE_STATUS, 32'h4);
    apb_check(REG_XLATE_STATUS, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_check(REG_IRQ_ENABLE, 32'h2, 32'h3);

    // Each kind in mid-traffic, the enable on and then off
    active_queues.delete();
    for (int q = 40; q < 43; q++) begin
      new_queue(q, 64, 0, 8'h50 + q % 2, 8'h60 + q % 2, 2);
      chains_target[q] = 1000000;
      active_queues.push_back(q);
    end
    fork
      feed_rings(2);
    join_none
    wait_packets(stream_packets + 30);
    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      bit enabled = round < 3;
      apb_write(REG_IRQ_ENABLE, enabled ? 32'h2 : 32'h0);
      irq_steady = enabled ? -1 : 0;
      rises_before = irq_rises;
      apb_write(REG_INVALIDATE, {16'h0, kind == 1 ? 8'h50 : 8'h61, 6'h0, 2'(kind)});
      wait_done_checked(enabled);
      if (enabled && irq_rises != rises_before + 1) begin
        bench::fail($sformatf("irq rose %0d times for one invalidation", irq_rises - rises_before));
      end
      irq_steady = -1;
      if (enabled) begin
        // Writes that must leave the bit alone
        irq_steady = 1;
        apb_write(REG_XLATE_STATUS, 32'hffff_fffb);
        apb_access(1, REG_XLATE_STATUS, 32'h4, 4'h1, read_data, error);
        apb_check(REG_XLATE_STATUS, 32'h5);
        irq_steady = -1;
      end else begin
        apb_write(REG_IRQ_ENABLE, 32'h2);
        expect_irq(1, "once IRQ_ENABLE bit 1 is set with INVALIDATE_DONE set");
        apb_write(REG_IRQ_ENABLE, 32'h1);
        expect_irq(0, "with IRQ_ENABLE bit 1 clear and no queue error");
        apb_write(REG_IRQ_ENABLE, 32'h2);
      end
      apb_write(REG_XLATE_STATUS, 32'h4);
      expect_irq(0, "after INVALIDATE_DONE was cleared");
      apb_check(REG_XLATE_STATUS, 32'h1);
      wait_cycles(200);
    end
    traffic_running = 0;
    wait_drained(20000);

    // Beside the queue-error source: an error first, then the end
    new_queue(44, 8, 0, 8'h52, 8'h62, 1);
    new_queue(45, 8, 0, 8'h52, 8'h62, 1);
    post_unavailable(44);
    expect_irq(0, "with a queue error and IRQ_ENABLE bit 0 clear");
    apb_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1, "with a queue error and IRQ_ENABLE bit 0 set");
    apb_write(REG_INVALIDATE, 32'h0);
    wait_invalidate_done();
    apb_check(REG_XLATE_STATUS, 32'h5);
    clear_queue_error(44);
    expect_irq(1, "with INVALIDATE_DONE still set");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(0, "with INVALIDATE_DONE set and IRQ_ENABLE bit 1 clear");
    apb_write(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1, "with INVALIDATE_DONE set and IRQ_ENABLE bit 1 set");
    apb_write(REG_XLATE_STATUS, 32'h4);
    expect_irq(0, "with both sources cleared");

    // The end first, then an error
    apb_write(REG_INVALIDATE, {16'h0, 8'h62, 8'h2});
    wait_done_checked(1);
    post_unavailable(45);
    expect_irq(1, "with both sources set");
    apb_write(REG_XLATE_STATUS, 32'h4);
    expect_irq(1, "with a queue error left");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(0, "with a queue error and IRQ_ENABLE bit 0 clear");
    apb_write(REG_IRQ_ENABLE, 32'h3);
    clear_queue_error(45);
    expect_irq(0, "with both sources cleared");
    apb_write(REG_IRQ_ENABLE, 32'h2);

    // Core reset while an invalidation runs and traffic flows, with the bit
    // set by the one before
    apb_write(REG_INVALIDATE, 32'h0);
    wait_done_checked(1);
    start_reset_traffic(3);
    wait_packets(stream_packets + 20);
    start_held_invalidation(46);
    apb_check(REG_XLATE_STATUS, 32'h7);
    @(negedge clk);
    rst_n = 0;
    bench::forget_expectations();
    doorbell_fifo.delete();
    wait_cycles(40);
    @(negedge clk);
    rst_n = 1;

    // Accesses that the core may refuse as still in reset, then the first
    // ones that must work
    apb_access(0, REG_IRQ_ENABLE, 0, 4'h0, read_data, error);
    if (read_data[1:0] != 0) begin
      bench::fail($sformatf("IRQ_ENABLE read as core reset ends: PSLVERR %0d data %h", error, read_data));
    end
    apb_access(0, REG_XLATE_STATUS, 0, 4'h0, read_data, error);
    if (error ? read_data != 0 : read_data[2:1] != 0) begin
      bench::fail($sformatf("XLATE_STATUS read after core reset: PSLVERR %0d data %h", error, read_data));
    end
    apb_access(1, REG_IRQ_ENABLE, 32'h1, 4'hf, read_data, error);
    status = 1;
    while (status[0]) begin
      apb_read(REG_APB_STATUS, status);
    end
    apb_check(REG_XLATE_STATUS, 32'h0, 32'h6);
    apb_check(REG_IRQ_ENABLE, error ? 32'h0 : 32'h1, 32'h3);

    // The cut invalidation never sets the bit, even long after its read
    // would have ended
    irq_steady = 0;
    apb_write(REG_IRQ_ENABLE, 32'h2);
    wait_cycles(3500);
    irq_steady = -1;
    wait_xlate_ready();
    apb_check(REG_XLATE_STATUS, 32'h1);
    stream_packets = 0;
    stream_beats = 0;
    check_counters();
    apb_write(REG_INVALIDATE, {16'h0, 8'h64, 8'h2});
    wait_done_checked(1);
    apb_write(REG_XLATE_STATUS, 32'h4);
    expect_irq(0, "after INVALIDATE_DONE was cleared");

    // APB reset while the invalidation is busy
    start_reset_traffic(3);
    wait_packets(stream_packets + 20);
    start_held_invalidation(47);
    apb_check(REG_XLATE_STATUS, 32'h3);
    irq_steady = 0;
    apb_reset_across(1, REG_IRQ_ENABLE, 32'h2);
    apb_access(0, REG_XLATE_STATUS, 0, 4'h0, read_data, error);
    if (error || read_data != 32'h3) begin
      bench::fail($sformatf("XLATE_STATUS read as APB reset ends: PSLVERR %0d data %h", error, read_data));
    end
    apb_write(REG_IRQ_ENABLE, 32'h3);
    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
    irq_steady = -1;
    wait_done_checked(1);

    // and with the bit set
    irq_steady = 1;
    apb_reset_across(0, REG_XLATE_STATUS, 0);
    apb_access(1, REG_IRQ_ENABLE, 32'h2, 4'hf, read_data, error);
    if (error) begin
      bench::fail("IRQ_ENABLE write as APB reset ends got PSLVERR");
    end
    apb_check(REG_IRQ_ENABLE, 32'h2, 32'h3);
    apb_check(REG_XLATE_STATUS, 32'h5);
    irq_steady = -1;
    wait_drained(60000);
    check_counters();

    // TAP reset with the bit set and the next invalidation busy
    start_reset_traffic(3);
    tap_instruction(IR_BYPASS);
    wait_packets(stream_packets + 20);
    start_held_invalidation(48);
    apb_check(REG_XLATE_STATUS, 32'h7);
    irq_steady = 1;
    #3ns;
    jtag_trst_n = 0;
    #50ns;
    jtag_trst_n = 1;
    apb_access(1, REG_IRQ_ENABLE, 32'h3, 4'hf, read_data, error);
    if (error) begin
      bench::fail("IRQ_ENABLE write as TAP reset ends got PSLVERR");
    end
    apb_check(REG_XLATE_STATUS, 32'h7);
    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3);
    tap_idle(1);
    tap_data(32, 0, value);
    if (value[31:0] != TAP_IDCODE) begin
      bench::fail($sformatf("first TAP access after TAP reset read %h, expected IDCODE", value[31:0]));
    end
    irq_steady = -1;

    // A clear while busy, and the end sets the bit again
    apb_write(REG_XLATE_STATUS, 32'h4);
    expect_irq(0, "after INVALIDATE_DONE was cleared");
    apb_check(REG_XLATE_STATUS, 32'h3);
    wait_done_checked(1);
    apb_write(REG_XLATE_STATUS, 32'h4);
    expect_irq(0, "after INVALIDATE_DONE was cleared");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    wait_drained(60000);
    check_counters();

    // Clears swept across the end of an invalidation. The first round
    // measures how long irq takes to show the end after the B response is
    // let go, and how long it takes to fall after the host takes up a
    // clear. Later rounds let the response go one cycle later each time,
    // so that the end passes the clear's arrival cycle by cycle.
    clear_rule = 1;
    new_queue(49, 64, 0, 8'h56, 8'h66, 1);
    held_end_round(0, 0, 0, reference_cycle, release_cycle, seen, status);
    end_delay = int'(irq_rise_cycle - release_cycle);
    release_lag = int'(release_cycle - reference_cycle);
    fork
      apb_write(REG_XLATE_STATUS, 32'h4);
      begin
        @(posedge apb_clk);
        reference_cycle = cycle;
      end
    join
    expect_irq(0, "after INVALIDATE_DONE was cleared");
    clear_delay = int'(irq_fall_cycle - reference_cycle);
    $display("clear sweep: irq rises %0d cycles after the B response and falls %0d after the host takes up a clear",
             end_delay, clear_delay);
    for (int pass = 0; pass < 4; pass++) begin
      string outcomes = "";
      int centre = clear_delay - end_delay - release_lag;
      for (int offset = centre - 3; offset <= centre + 3; offset++) begin
        held_end_round((offset - centre + 3 + pass) % 3, offset, 1, reference_cycle, release_cycle, seen, status);
        wait_cycles(8);
        if (!seen) begin
          outcomes = {outcomes, " lost"};
        end else if (irq) begin
          held_rounds++;
          outcomes = {outcomes, " held"};
          apb_check(REG_XLATE_STATUS, 32'h5);
          apb_write(REG_XLATE_STATUS, 32'h4);
          expect_irq(0, "after INVALIDATE_DONE was cleared");
        end else begin
          int pulse = int'(irq_fall_cycle - irq_rise_cycle);
          one_cycle_pulses += pulse == 1 ? 1 : 0;
          outcomes = {outcomes, $sformatf(" %0d", pulse)};
        end
        apb_check(REG_XLATE_STATUS, 32'h1);
      end
      $display("clear sweep pass %0d, offsets %0d to %0d, irq pulse in cycles:%s", pass, centre - 3, centre + 3,
               outcomes);
    end
    if (one_cycle_pulses == 0 || held_rounds == 0) begin
      bench::fail($sformatf("bench error: the sweep gave %0d one-cycle pulses and %0d held rounds", one_cycle_pulses,
                            held_rounds));
    end

    // Reads swept the same way. In the cycle in which the bit is set a read
    // may find it either way, but never beside INVALIDATE_BUSY.
    begin
      string outcomes = "";
      int centre = clear_delay - end_delay - release_lag;
      for (int offset = centre - 4; offset <= centre + 4; offset++) begin
        held_end_round((offset - centre + 4) % 3, offset, 2, reference_cycle, release_cycle, seen, status);
        outcomes = {outcomes, $sformatf(" %0h", status)};
        if (status != 32'h1 && status != 32'h3 && status != 32'h5) begin
          bench::fail($sformatf("XLATE_STATUS read across the end of an invalidation gave %h", status));
        end
        wait_cycles(8);
        apb_check(REG_XLATE_STATUS, 32'h5);
        apb_write(REG_XLATE_STATUS, 32'h4);
        expect_irq(0, "after INVALIDATE_DONE was cleared");
      end
      $display("read sweep, offsets %0d to %0d, XLATE_STATUS:%s", centre - 4, centre + 4, outcomes);
    end
    clear_rule = 0;
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_counters();
  endtask
