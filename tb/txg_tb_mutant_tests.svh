// Directed sequences of txg_tb for the translation hold

  // Invalidations of a stage-1 domain and of a VMID that no queue uses, in
  // mid-traffic on pages that are all cached. Lookups are held through each
  // sweep and hit once it ends, because no entry in use matches, so the
  // IOMMU must see no request from the end of the warm-up on.
  task automatic test_sweep();
    int unused_domain = 8'h77;
    int unused_vmid = 8'h78;
    longint requests_before;
    longint packets_before;

    data_latency_min = 10;
    data_latency_max = 40;
    descriptor_latency_min = 10;
    descriptor_latency_max = 40;
    iommu_latency_min = 8;
    iommu_latency_max = 40;
    chain_kind = 3;
    ring_fill_limit = 16;
    cycle_limit = 60000;

    for (int q = 0; q < 6; q++) begin
      new_queue(q, 64, 0, 1 + q % 2, 5 + q % 3, 2);
      chains_target[q] = 1000000;
      active_queues.push_back(q);
    end
    wait_xlate_ready();
    fork
      feed_rings(2);
    join_none

    // Warm-up: every ring and data page has been translated
    for (int q = 0; q < 6; q++) begin
      while (queue_packets[q] < 32) begin
        wait_cycles(16);
      end
    end
    wait_cycles(200);
    packets_before = stream_packets;

    // Kinds 1 and 2 in turn, each written at a new point of the traffic
    for (int round = 0; round < 8; round++) begin
      int kind = 1 + round % 2;
      requests_before = iommu_requests;
      wait_cycles(300 + 37 * round);
      apb_write(REG_INVALIDATE, {16'h0, 8'(kind == 1 ? unused_domain : unused_vmid), 6'h0, 2'(kind)});
      wait_invalidate_done();
      wait_cycles(100);
      if (iommu_requests != requests_before) begin
        bench::fail($sformatf("%0d IOMMU requests around invalidation %0d (kind %0d), which matches no cached entry",
                              iommu_requests - requests_before, round, kind));
      end
    end

    traffic_running = 0;
    wait_drained(20000);
    if (stream_packets - packets_before < 200) begin
      bench::fail($sformatf("bench error: only %0d packets across the invalidations", stream_packets - packets_before));
    end
    check_counters();
  endtask
