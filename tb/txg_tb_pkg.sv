// TXG testbench: host memory, page tables, ring driver and scoreboard
package txg_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // The design's default context count; descriptor IDs above it are illegal
  localparam int WALKERS = 4;

  localparam int QUEUES = 64;
  localparam int PAGE = 4096;
  localparam int DESCRIPTOR = 16;
  localparam int DESC_ID_BASE = 56;

  localparam int FLAG_NEXT = 16'h0001;
  localparam int FLAG_INDIRECT = 16'h0004;
  localparam int FLAG_AVAIL = 16'h0080;
  localparam int FLAG_USED = 16'h8000;

  localparam int CAUSE_DESC_READ = 1;
  localparam int CAUSE_UNAVAILABLE = 2;
  localparam int CAUSE_CHAIN_LENGTH = 3;
  localparam int CAUSE_DESC_FAULT = 4;
  localparam int CAUSE_USED_FAULT = 5;
  localparam int CAUSE_USED_WRITE = 6;
  localparam int CAUSE_FORMAT = 7;

  // Drive delays
  // Every clocked input of the design changes a fixed delay after the edge
  // that launches it, never in the edge's own time step. A netlist simulated
  // without delays has its clocks behind cells, so an input that changes on
  // the edge can reach some registers before the edge does. The core delay
  // is a quarter of the 943 ps period. TMS and TDI are launched on the
  // falling edge of jtag_tck. The values are reals in ns, so every module
  // that waits on them declares a time unit of 1 ns.
  //
  // The core-side partners set their outputs on the edge and drive the ports
  // through delayed continuous assignments. With a delay inside its edge
  // process, Verilator runs that process at another point of the time step,
  // which changes the order of draws from the shared random generator and
  // with it the traffic.
  localparam realtime CORE_DRIVE_DELAY = 236ps;
  localparam realtime APB_DRIVE_DELAY = 1ns;
  localparam realtime TAP_DRIVE_DELAY = 1ns;

  typedef bit [255:0] beat_t;
  typedef longint unsigned address_t;

  // Run state
  longint cycle = 0;
  int error_count = 0;
  bit monitors_on = 0;

  // Random numbers
  // We keep our own generator so that a run repeats from any start state
  // of the simulator's.
  int unsigned random_state = 32'h2545_f491;

  // Host memory in 32-byte beats
  beat_t host_memory[address_t];
  bit read_error_beat[address_t];
  bit write_error_beat[address_t];
  bit host_page_given[address_t];
  bit forbidden_page[address_t];

  // IOMMU tables
  // Keys are {domain or VMID, page}. A value with bit 63 set is a fault.
  localparam address_t FAULT = 64'h8000_0000_0000_0000;
  address_t stage1_table[address_t];
  address_t stage2_table[address_t];

  // Pages are handed out in rising order, so consecutive guest pages fall
  // in consecutive cache sets. Host pages leave gaps, so that a wrong page
  // number lands on a page that nobody owns.
  address_t next_iova_page = 52'h10000;
  address_t next_gpa_page = 52'h84000;
  address_t next_hpa_page = 52'h3_1000;

  // Queues as software configured them
  address_t queue_base[QUEUES];
  int queue_size[QUEUES];
  int queue_domain[QUEUES];
  int queue_vmid[QUEUES];

  // Driver side of each ring
  int driver_index[QUEUES];
  bit driver_wrap[QUEUES];
  int slots_in_use[QUEUES];

  // Device side, as the scoreboard predicts it
  int walk_index[QUEUES];
  bit walk_wrap[QUEUES];
  bit queue_stopped[QUEUES];
  int stop_cause[QUEUES];
  address_t stop_address[QUEUES];

  // Traffic shape
  int chain_kind = 0;
  int chain_min_buffers = 1;
  int chain_max_buffers = 4;
  int indirect_percent = 0;
  int long_buffer_percent = 10;
  int zero_buffer_percent = 5;
  int chains_target[QUEUES];
  int chains_posted[QUEUES];
  int chain_serial = 0;
  int ring_fill_limit = 1 << 16;
  int wide_bytes = 256;

  // Case file being run
  string case_lines[$];
  string words[$];
  bit [255:0] numbers[$];

  // Expectations
  class expected_packet;
    int queue;
    bit known;
    bit [7:0] data[$];
    int length;
    int unsigned digest;
    bit error;
    int max_prefix;
  endclass

  class expected_used;
    int queue;
    int index;
    int id;
    bit wrap;
    int slots;
    bit write_error;
  endclass

  // A read burst at the memory. With late sampling each beat takes the
  // memory's contents at a cycle of its own between AR and R.
  class read_burst;
    address_t address;
    int beats;
    longint due;
    bit late;
    bit sampled;
    longint sample_due[$];
    beat_t data[$];
  endclass

  expected_packet packet_queue[QUEUES][$];
  expected_used used_queue[QUEUES][$];

  // Partner settings, changed by the tests
  int data_latency_min = 20;
  int data_latency_max = 60;
  int descriptor_latency_min = 20;
  int descriptor_latency_max = 60;
  int write_latency_min = 4;
  int write_latency_max = 40;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_idle_percent = 0;
  bit r_interleave = 1;
  bit late_sampling = 0;
  int exclusive_okay_percent = 10;
  int iommu_latency_min = 8;
  int iommu_latency_max = 60;
  int iommu_ready_percent = 100;
  longint slow_stage1[address_t];
  longint slow_host_page[address_t];
  int stream_ready_percent = 100;
  bit stream_hold = 0;
  bit response_hold = 0;

  // Observed traffic since the last core reset
  longint stream_beats = 0;
  longint stream_packets = 0;
  longint queue_packets[QUEUES];
  longint used_writes = 0;
  longint error_packets = 0;
  longint iommu_requests = 0;

  // Port activity behind the throughput figures. The sums grow by the
  // current count every cycle, so a window's average is its growth over
  // the window's cycles.
  longint data_beats_requested = 0;
  longint data_beats_returned = 0;
  longint descriptor_beats_returned = 0;
  int data_ids_in_use = 0;
  longint data_ids_sum = 0;
  longint read_flight_sum = 0;
  longint reorder_slots_sum = 0;
  longint queue_changes = 0;
  int ring_host_queue[address_t];
  int fetch_queue[8] = '{default: -1};

  // Totals over the run
  longint responses_given = 0;
  longint stale_beats = 0;

  // Used writes of each queue whose B response has not been given yet
  int responses_due[QUEUES];
  int used_queue_number = -1;

  // IOMMU requests in flight
  int iommu_outstanding = 0;
  int iommu_most_outstanding = 0;

  // Data area of random bytes that chains point into; never rewritten
  address_t data_base[QUEUES];
  int data_pages[QUEUES];

  // Table area for indirect chains, one 64-byte table a ring slot
  address_t table_base[QUEUES];

  // Chain under construction
  // Ring descriptors first; an indirect table, if any, is the last ring descriptor.
  address_t chain_address[$];
  int chain_length[$];
  int chain_extra_flags[$];
  bit chain_unavailable[$];
  bit chain_indirect = 0;
  address_t table_address;
  int table_length_field;
  int table_extra_flags;
  address_t table_entry_address[$];
  int table_entry_length[$];
  int table_entry_flags[$];

  // Every function of the bench is a static method of this class. Package
  // and module functions are copied into each caller when the bench is
  // built, and that made its C++ too large to compile.
  class bench;

    static function void fail(string message);
      error_count++;
      if (error_count <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void seed_random(int unsigned seed);
      random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // FNV-1a
    static function int unsigned fnv1a(const ref bit [7:0] data[$]);
      int unsigned digest = 32'h811c_9dc5;
      foreach (data[i]) begin
        digest ^= {24'h0, data[i]};
        digest = digest * 32'h0100_0193;
      end
      return digest;
    endfunction

    static function beat_t read_beat(address_t address);
      address_t key = address >> 5;
      if (host_memory.exists(key)) begin
        return host_memory[key];
      end
      return '0;
    endfunction

    static function void write_beat(address_t address, beat_t data, bit [31:0] strobe);
      beat_t word = read_beat(address);
      for (int i = 0; i < 32; i++) begin
        if (strobe[i]) begin
          word[i*8 +: 8] = data[i*8 +: 8];
        end
      end
      host_memory[address >> 5] = word;
    endfunction

    static function bit [7:0] read_host_byte(address_t address);
      beat_t word = read_beat(address);
      return word[(address & 31) * 8 +: 8];
    endfunction

    static function void write_host_byte(address_t address, bit [7:0] value);
      beat_t word = read_beat(address);
      word[(address & 31) * 8 +: 8] = value;
      host_memory[address >> 5] = word;
    endfunction

    static function address_t table_key(int domain, address_t page);
      return (address_t'(domain & 8'hff) << 52) | (page & 52'hf_ffff_ffff_ffff);
    endfunction

    static function address_t new_host_page();
      address_t page = next_hpa_page;
      next_hpa_page += 3;
      host_page_given[page] = 1;
      return page;
    endfunction

    static function void map_page(int domain, int vmid, address_t iova_page);
      address_t gpa_page;
      if (stage1_table.exists(table_key(domain, iova_page))) begin
        return;
      end
      gpa_page = next_gpa_page;
      next_gpa_page += 1;
      stage1_table[table_key(domain, iova_page)] = gpa_page;
      stage2_table[table_key(vmid, gpa_page)] = new_host_page();
    endfunction

    static function void map_range(int domain, int vmid, address_t iova, longint length);
      for (address_t page = iova >> 12; page <= (iova + address_t'(length) - 1) >> 12; page++) begin
        map_page(domain, vmid, page);
      end
    endfunction

    static function address_t allocate_iova(int pages);
      address_t page = next_iova_page;
      next_iova_page += address_t'(pages);
      return page << 12;
    endfunction

    // 0 translated, 1 fault, 2 no entry
    static function int translate(int domain, int vmid, address_t iova, output address_t host);
      address_t key1 = table_key(domain, iova >> 12);
      address_t key2;
      host = 0;
      if (!stage1_table.exists(key1)) begin
        return 2;
      end
      if (stage1_table[key1][63]) begin
        return 1;
      end
      key2 = table_key(vmid, stage1_table[key1]);
      if (!stage2_table.exists(key2)) begin
        return 2;
      end
      if (stage2_table[key2][63]) begin
        return 1;
      end
      host = (stage2_table[key2] << 12) | (iova & 12'hfff);
      return 0;
    endfunction

    static function address_t guest_address_host(int queue, address_t iova, output int status);
      address_t host;
      status = translate(queue_domain[queue], queue_vmid[queue], iova, host);
      return host;
    endfunction

    static function void guest_write_byte(int queue, address_t iova, bit [7:0] value);
      int status;
      address_t host = guest_address_host(queue, iova, status);
      if (status != 0) begin
        fail($sformatf("bench writes unmapped IOVA %h of queue %0d", iova, queue));
        return;
      end
      write_host_byte(host, value);
    endfunction

    static function void guest_write_descriptor(int queue, address_t iova, address_t buffer, int length,
                                                int id, int flags);
      bit [127:0] raw = {flags[15:0], id[15:0], length[31:0], buffer[63:0]};
      for (int i = 0; i < 16; i++) begin
        guest_write_byte(queue, iova + address_t'(i), raw[i*8 +: 8]);
      end
    endfunction

    // Whole pages of random data, a beat at a time
    static function void fill_pages(int queue, address_t iova, int pages);
      for (int p = 0; p < pages; p++) begin
        int status;
        address_t host = guest_address_host(queue, iova + address_t'(p * PAGE), status);
        if (status != 0) begin
          continue;
        end
        for (int b = 0; b < PAGE / 32; b++) begin
          beat_t word;
          for (int k = 0; k < 8; k++) begin
            word[k*32 +: 32] = random_word();
          end
          host_memory[(host >> 5) + address_t'(b)] = word;
        end
      end
    endfunction

    // Remapping for the invalidation tests. The new host page gets a copy of
    // the old one and its read errors, so the guest sees the same bytes.
    static function void copy_page(address_t from_page, address_t to_page);
      for (int b = 0; b < PAGE / 32; b++) begin
        address_t from_key = (from_page << 7) + address_t'(b);
        if (host_memory.exists(from_key)) begin
          host_memory[(to_page << 7) + address_t'(b)] = host_memory[from_key];
        end
        if (read_error_beat.exists(from_key)) begin
          read_error_beat[(to_page << 7) + address_t'(b)] = 1;
        end
      end
    endfunction

    static function address_t remap_stage2(int vmid, address_t gpa_page);
      address_t key = table_key(vmid, gpa_page);
      address_t old_page = stage2_table[key];
      address_t new_page = new_host_page();
      copy_page(old_page, new_page);
      stage2_table[key] = new_page;
      return old_page;
    endfunction

    static function address_t remap_stage1(int domain, int vmid, address_t iova_page);
      address_t key = table_key(domain, iova_page);
      address_t old_page = stage2_table[table_key(vmid, stage1_table[key])];
      address_t new_gpa = next_gpa_page;
      address_t new_page = new_host_page();
      next_gpa_page += 1;
      copy_page(old_page, new_page);
      stage1_table[key] = new_gpa;
      stage2_table[table_key(vmid, new_gpa)] = new_page;
      return old_page;
    endfunction

    // No access may reach these pages any more; their bytes are spoilt too
    static function void forbid_page(address_t page);
      forbidden_page[page] = 1;
      for (int b = 0; b < PAGE / 32; b++) begin
        address_t key = (page << 7) + address_t'(b);
        if (host_memory.exists(key)) begin
          host_memory[key] = ~host_memory[key];
        end
      end
    endfunction

    static function int expected_left();
      int total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        total += packet_queue[q].size() + used_queue[q].size();
      end
      return total;
    endfunction

    static function void forget_expectations();
      for (int q = 0; q < QUEUES; q++) begin
        packet_queue[q].delete();
        used_queue[q].delete();
      end
    endfunction

    // Ring setup
    static function void setup_queue(int queue, address_t base, int size, int domain, int vmid);
      queue_base[queue] = base;
      queue_size[queue] = size;
      queue_domain[queue] = domain;
      queue_vmid[queue] = vmid;
      driver_index[queue] = 0;
      driver_wrap[queue] = 1;
      slots_in_use[queue] = 0;
      walk_index[queue] = 0;
      walk_wrap[queue] = 1;
      queue_stopped[queue] = 0;
      stop_cause[queue] = 0;
      stop_address[queue] = 0;
      queue_packets[queue] = 0;
      responses_due[queue] = 0;
      packet_queue[queue].delete();
      used_queue[queue].delete();
    endfunction

    // New ring and data area in fresh pages; the ring starts at page_offset
    static function void build_queue(int queue, int size, int page_offset, int domain, int vmid);
      int ring_bytes = size * DESCRIPTOR;
      address_t base = allocate_iova((page_offset + ring_bytes + PAGE - 1) / PAGE) + address_t'(page_offset);
      map_range(domain, vmid, base, ring_bytes);
      setup_queue(queue, base, size, domain, vmid);
      for (address_t page = base >> 12; page <= (base + address_t'(ring_bytes) - 1) >> 12; page++) begin
        ring_host_queue[host_of(queue, page << 12) >> 12] = queue;
      end
      clear_ring(queue);
    endfunction

    static function void build_data(int queue, int pages);
      data_base[queue] = allocate_iova(pages);
      data_pages[queue] = pages;
      map_range(queue_domain[queue], queue_vmid[queue], data_base[queue], pages * PAGE);
      fill_pages(queue, data_base[queue], pages);
    endfunction

    static function void build_tables(int queue);
      int bytes = queue_size[queue] * 64;
      table_base[queue] = allocate_iova((bytes + PAGE - 1) / PAGE);
      map_range(queue_domain[queue], queue_vmid[queue], table_base[queue], bytes);
    endfunction

    static function void clear_ring(int queue);
      for (int i = 0; i < queue_size[queue]; i++) begin
        guest_write_descriptor(queue, queue_base[queue] + address_t'(i * DESCRIPTOR), 0, 0, 0, 0);
      end
    endfunction

    static function void chain_start();
      chain_address.delete();
      chain_length.delete();
      chain_extra_flags.delete();
      chain_unavailable.delete();
      chain_indirect = 0;
      table_entry_address.delete();
      table_entry_length.delete();
      table_entry_flags.delete();
      table_length_field = -1;
      table_extra_flags = 0;
    endfunction

    static function void chain_buffer(address_t address, int length);
      chain_address.push_back(address);
      chain_length.push_back(length);
      chain_extra_flags.push_back(0);
      chain_unavailable.push_back(0);
    endfunction

    static function void chain_table(address_t address);
      chain_indirect = 1;
      table_address = address;
    endfunction

    static function void table_buffer(address_t address, int length);
      table_entry_address.push_back(address);
      table_entry_length.push_back(length);
      table_entry_flags.push_back(0);
    endfunction

    static function int chain_slots();
      return chain_address.size() + (chain_indirect ? 1 : 0);
    endfunction

    static function bit ring_has_room(int queue);
      return slots_in_use[queue] + chain_slots() <= queue_size[queue];
    endfunction

    // Write the chain at the driver index, continuation first and head last,
    // then predict what the ports must show for it.
    static function void post_chain(int queue, int id);
      write_chain(queue, id);
      predict_chains(queue);
    endfunction

    static function void write_chain(int queue, int id);
      int slots = chain_slots();
      int flags[$];
      address_t addresses[$];
      int lengths[$];
      int index;
      bit wrap;

      if (!ring_has_room(queue)) begin
        fail($sformatf("bench posts %0d descriptors to full ring %0d", slots, queue));
        return;
      end

      // Table
      if (chain_indirect) begin
        for (int e = 0; e < table_entry_address.size(); e++) begin
          guest_write_descriptor(queue, table_address + address_t'(e * DESCRIPTOR), table_entry_address[e],
                                 table_entry_length[e], id + 100 + e, table_entry_flags[e]);
        end
      end

      // Ring descriptors
      index = driver_index[queue];
      wrap = driver_wrap[queue];
      for (int p = 0; p < slots; p++) begin
        int value;
        bit slot_wrap = wrap;
        if (p < chain_address.size()) begin
          addresses.push_back(chain_address[p]);
          lengths.push_back(chain_length[p]);
          value = chain_extra_flags[p];
          if (chain_unavailable[p]) begin
            slot_wrap = !wrap;
          end
        end else begin
          addresses.push_back(table_address);
          lengths.push_back(table_length_field >= 0 ? table_length_field
                            : table_entry_address.size() * DESCRIPTOR);
          value = FLAG_INDIRECT | table_extra_flags;
        end
        if (p + 1 < slots) begin
          value |= FLAG_NEXT;
        end
        value |= slot_wrap ? FLAG_AVAIL : FLAG_USED;
        flags.push_back(value);
        index++;
        if (index == queue_size[queue]) begin
          index = 0;
          wrap = !wrap;
        end
      end
      for (int p = slots - 1; p >= 0; p--) begin
        int slot = (driver_index[queue] + p) % queue_size[queue];
        guest_write_descriptor(queue, queue_base[queue] + address_t'(slot * DESCRIPTOR), addresses[p],
                               lengths[p], id + p, flags[p]);
      end
      driver_index[queue] = index;
      driver_wrap[queue] = wrap;
      slots_in_use[queue] += slots;
    endfunction

    // Scoreboard walker
    // Reads the ring as the bench sees it now, from the device's predicted
    // position, and queues the packets and used descriptors of every complete
    // chain it finds.
    static function int read_guest_descriptor(int queue, address_t iova, output address_t buffer,
                                              output int length, output int id, output int flags);
      bit [127:0] raw;
      int status;
      address_t host = guest_address_host(queue, iova, status);
      buffer = 0;
      length = 0;
      id = 0;
      flags = 0;
      if (status != 0) begin
        return CAUSE_DESC_FAULT;
      end
      if (read_error_beat.exists(host >> 5)) begin
        return CAUSE_DESC_READ;
      end
      for (int i = 0; i < 16; i++) begin
        raw[i*8 +: 8] = read_host_byte(host + address_t'(i));
      end
      buffer = raw[63:0];
      length = int'(raw[95:64]);
      id = int'(raw[111:96]);
      flags = int'(raw[127:112]);
      return 0;
    endfunction

    static function bit slot_available(int flags, bit wrap);
      bit avail = (flags & FLAG_AVAIL) != 0;
      bit used = (flags & FLAG_USED) != 0;
      return avail == wrap && used != wrap;
    endfunction

    // Appends a buffer's bytes; returns 1 at the first byte that cannot be read
    static function bit gather(int queue, address_t iova, int length, ref bit [7:0] data[$]);
      address_t host = 0;
      int status = 0;
      for (int i = 0; i < length; i++) begin
        address_t address = iova + address_t'(i);
        if (i == 0 || (address & 12'hfff) == 0) begin
          host = guest_address_host(queue, address, status);
        end else begin
          host++;
        end
        if (status != 0 || read_error_beat.exists(host >> 5)) begin
          return 1;
        end
        data.push_back(read_host_byte(host));
      end
      return 0;
    endfunction

    static function void predict_chains(int queue);
      forever begin
        int index = walk_index[queue];
        bit wrap = walk_wrap[queue];
        int slots = 0;
        int cause = 0;
        address_t cause_address = 0;
        bit buffer_error = 0;
        bit [7:0] data[$];
        int last_id = 0;
        expected_packet packet;
        expected_used used;
        int status;
        address_t used_host;

        if (queue_stopped[queue]) begin
          return;
        end

        forever begin
          address_t slot_address = queue_base[queue] + address_t'(index * DESCRIPTOR);
          address_t buffer;
          int length;
          int id;
          int flags;
          int read_status = read_guest_descriptor(queue, slot_address, buffer, length, id, flags);
          if (read_status != 0) begin
            cause = read_status;
            cause_address = slot_address;
            break;
          end
          if (!slot_available(flags, wrap)) begin
            if (slots == 0) begin
              return;
            end
            cause = CAUSE_UNAVAILABLE;
            cause_address = slot_address;
            break;
          end
          slots++;
          last_id = id;
          if ((flags & FLAG_INDIRECT) != 0 && (flags & FLAG_NEXT) != 0) begin
            cause = CAUSE_FORMAT;
            cause_address = slot_address;
            break;
          end
          if ((flags & FLAG_INDIRECT) != 0) begin
            if (length == 0 || length % DESCRIPTOR != 0) begin
              cause = CAUSE_FORMAT;
              cause_address = buffer;
              break;
            end
            for (int e = 0; e < length / DESCRIPTOR; e++) begin
              address_t entry_buffer;
              int entry_length;
              int entry_id;
              int entry_flags;
              int entry_status = read_guest_descriptor(queue, buffer + address_t'(e * DESCRIPTOR), entry_buffer,
                                                       entry_length, entry_id, entry_flags);
              // The table's own address, whichever beat or page fails
              if (entry_status != 0) begin
                cause = entry_status;
                cause_address = buffer;
                break;
              end
              if ((entry_flags & FLAG_INDIRECT) != 0) begin
                cause = CAUSE_FORMAT;
                cause_address = buffer + address_t'(e * DESCRIPTOR);
                break;
              end
              if (!buffer_error) begin
                buffer_error = gather(queue, entry_buffer, entry_length, data);
              end
            end
            if (cause != 0) begin
              break;
            end
          end else if (!buffer_error) begin
            buffer_error = gather(queue, buffer, length, data);
          end
          if ((flags & FLAG_NEXT) != 0 && slots == queue_size[queue]) begin
            cause = CAUSE_CHAIN_LENGTH;
            cause_address = slot_address;
            break;
          end
          index++;
          if (index == queue_size[queue]) begin
            index = 0;
            wrap = !wrap;
          end
          if ((flags & FLAG_NEXT) == 0) begin
            break;
          end
        end

        if (cause != 0) begin
          queue_stopped[queue] = 1;
          stop_cause[queue] = cause;
          stop_address[queue] = cause_address;
          if (slots > 0) begin
            packet = new;
            packet.queue = queue;
            packet.known = 1;
            packet.data = data;
            packet.length = data.size();
            packet.error = 1;
            packet.max_prefix = data.size();
            packet_queue[queue].push_back(packet);
          end
          return;
        end

        packet = new;
        packet.queue = queue;
        packet.known = 1;
        packet.data = data;
        packet.length = data.size();
        packet.error = buffer_error;
        packet.max_prefix = data.size();
        packet_queue[queue].push_back(packet);

        used_host = guest_address_host(queue, queue_base[queue] + address_t'(walk_index[queue] * DESCRIPTOR),
                                       status);
        if (status != 0) begin
          queue_stopped[queue] = 1;
          stop_cause[queue] = CAUSE_USED_FAULT;
          stop_address[queue] = queue_base[queue] + address_t'(walk_index[queue] * DESCRIPTOR);
        end else begin
          used = new;
          used.queue = queue;
          used.index = walk_index[queue];
          used.id = last_id;
          used.wrap = walk_wrap[queue];
          used.slots = slots;
          used.write_error = write_error_beat.exists(used_host >> 5);
          used_queue[queue].push_back(used);
          if (used.write_error) begin
            queue_stopped[queue] = 1;
            stop_cause[queue] = CAUSE_USED_WRITE;
            stop_address[queue] = queue_base[queue] + address_t'(walk_index[queue] * DESCRIPTOR);
          end
        end
        walk_index[queue] = index;
        walk_wrap[queue] = wrap;
      end
    endfunction

    // Stream check, called by the sink at each packet's last beat
    static function void check_packet(int queue, const ref bit [7:0] data[$], bit error);
      expected_packet expected;
      int unsigned digest = fnv1a(data);
      $display("PACKET queue=%0d bytes=%0d error=%0d digest=%08h", queue, data.size(), error, digest);
      stream_packets++;
      queue_packets[queue]++;
      if (error) begin
        error_packets++;
      end
      if (packet_queue[queue].size() == 0) begin
        fail($sformatf("unexpected packet on queue %0d, %0d bytes, error %0d", queue, data.size(), error));
        return;
      end
      expected = packet_queue[queue].pop_front();
      if (error != expected.error) begin
        fail($sformatf("queue %0d packet error bit %0d, expected %0d", queue, error, expected.error));
        return;
      end
      if (!error) begin
        if (data.size() != expected.length) begin
          fail($sformatf("queue %0d packet of %0d bytes, expected %0d", queue, data.size(), expected.length));
          return;
        end
        if (!expected.known) begin
          if (digest != expected.digest) begin
            fail($sformatf("queue %0d packet digest %08h, expected %08h", queue, digest, expected.digest));
          end
          return;
        end
      end else if (expected.known && data.size() > expected.max_prefix) begin
        fail($sformatf("queue %0d error packet of %0d bytes, at most %0d readable", queue, data.size(),
                       expected.max_prefix));
        return;
      end
      if (expected.known) begin
        foreach (data[i]) begin
          if (data[i] != expected.data[i]) begin
            fail($sformatf("queue %0d packet byte %0d is %02h, expected %02h", queue, i, data[i],
                           expected.data[i]));
            return;
          end
        end
      end
    endfunction

    // Used-descriptor check, called by the memory when AW and W meet.
    // Returns 1 when the bench answers the write with an error.
    static function bit check_used_write(address_t address, beat_t data, bit [31:0] strobe);
      expected_used used;
      int status;
      bit [127:0] descriptor;
      for (int q = 0; q < QUEUES; q++) begin
        address_t host;
        if (used_queue[q].size() == 0) begin
          continue;
        end
        used = used_queue[q][0];
        host = guest_address_host(q, queue_base[q] + address_t'(used.index * DESCRIPTOR), status);
        if (status != 0 || (host & ~address_t'(31)) != address
            || strobe != (host[4] ? 32'hffff_0000 : 32'h0000_ffff)) begin
          continue;
        end
        descriptor = {(used.wrap ? 16'h8080 : 16'h0000), used.id[15:0], 32'h0, 64'h0};
        $display("USED queue=%0d index=%0d id=%0d wrap=%0d", q, used.index, used.id, used.wrap);
        used_writes++;
        if (data[127:0] != descriptor || data[255:128] != descriptor) begin
          fail($sformatf("queue %0d used descriptor %0d data %h, expected %h in both halves", q, used.index,
                         data, descriptor));
        end
        void'(used_queue[q].pop_front());
        slots_in_use[q] -= used.slots;
        if (!used.write_error) begin
          write_beat(address, data, strobe);
        end
        used_queue_number = q;
        responses_due[q]++;
        return used.write_error;
      end
      fail($sformatf("used write to %h with strobes %h matches no expected used descriptor", address, strobe));
      used_queue_number = -1;
      return write_error_beat.exists(address >> 5);
    endfunction

    // Throughput chains of wide_bytes: one buffer on a queue's even chains,
    // two cut on a 32-byte boundary on its odd ones. The shape follows the
    // chain's number because the driver makes a chain again when the ring
    // lacks room, and a fresh draw would favour the shorter chain. Buffers
    // start on any 32-byte boundary of the data area and cross pages where
    // they fall. Chain k starts in page k while k is below the page count,
    // so the first packets warm every page.
    static function void make_wide_chain(int queue);
      int first = wide_bytes;
      chain_start();
      if (wide_bytes > 32 && chains_posted[queue] % 2 == 1) begin
        first = random_range(1, (wide_bytes - 1) / 32) * 32;
      end
      chain_buffer(wide_place(queue, first, chains_posted[queue]), first);
      if (first < wide_bytes) begin
        chain_buffer(wide_place(queue, wide_bytes - first, -1), wide_bytes - first);
      end
    endfunction

    static function address_t wide_place(int queue, int length, int page);
      int last = (data_pages[queue] * PAGE - length) / 32;
      int start = random_range(0, last);
      if (page >= 0 && page < data_pages[queue]) begin
        start = page * (PAGE / 32) + random_range(0, PAGE / 32 - 1);
      end
      if (start > last) begin
        start = last;
      end
      return data_base[queue] + address_t'(start * 32);
    endfunction

    // Power workload chains: buffers of 33 to 63 bytes at any offset
    static function void make_virus_chain(int queue);
      int buffers = random_range(2, 5);
      chain_start();
      for (int b = 0; b < buffers; b++) begin
        int length = random_range(33, 63);
        chain_buffer(data_base[queue] + address_t'(random_range(0, data_pages[queue] * PAGE - length)), length);
      end
    endfunction

    static function int random_length();
      if (chance(zero_buffer_percent)) begin
        return 0;
      end
      if (chance(long_buffer_percent)) begin
        return random_range(257, 3000);
      end
      return random_range(1, 256);
    endfunction

    static function address_t random_place(int queue, int length);
      return data_base[queue] + address_t'(random_range(0, data_pages[queue] * PAGE - length - 1));
    endfunction

    static function void make_random_chain(int queue);
      int buffers = random_range(chain_min_buffers, chain_max_buffers);
      int ring_buffers = buffers;
      chain_start();
      if (chance(indirect_percent)) begin
        ring_buffers = random_range(0, buffers - 1);
      end
      if (ring_buffers + 1 > queue_size[queue]) begin
        ring_buffers = queue_size[queue] - 1;
      end
      if (buffers > queue_size[queue] && ring_buffers == buffers) begin
        buffers = queue_size[queue];
        ring_buffers = buffers;
      end
      for (int b = 0; b < ring_buffers; b++) begin
        int length = random_length();
        chain_buffer(random_place(queue, length), length);
      end
      if (ring_buffers < buffers) begin
        int head = (driver_index[queue] + ring_buffers) % queue_size[queue];
        chain_table(table_base[queue] + address_t'(head * 64));
        for (int b = ring_buffers; b < buffers && b - ring_buffers < 4; b++) begin
          int length = random_length();
          table_buffer(random_place(queue, length), length);
        end
      end
    endfunction

    // Direct chains of one to three small buffers, never longer than the ring
    static function void make_short_chain(int queue);
      int buffers = random_range(1, queue_size[queue] < 3 ? queue_size[queue] : 3);
      chain_start();
      for (int b = 0; b < buffers; b++) begin
        int length = random_range(1, 64);
        chain_buffer(random_place(queue, length), length);
      end
    endfunction

    static function void make_chain(int queue);
      case (chain_kind)
        1: make_wide_chain(queue);
        2: make_virus_chain(queue);
        3: make_short_chain(queue);
        default: make_random_chain(queue);
      endcase
    endfunction

    // Case files
    static function bit parse_hex(string text, output bit [255:0] value);
      value = 0;
      if (text.len() == 0 || text.len() > 64) begin
        return 0;
      end
      for (int i = 0; i < text.len(); i++) begin
        byte character = text[i];
        bit [3:0] digit;
        if (character >= "0" && character <= "9") begin
          digit = 4'(character - "0");
        end else if (character >= "a" && character <= "f") begin
          digit = 4'(character - "a" + 10);
        end else if (character >= "A" && character <= "F") begin
          digit = 4'(character - "A" + 10);
        end else begin
          return 0;
        end
        value = {value[251:0], digit};
      end
      return 1;
    endfunction

    static function int split_words(string line);
      string word = "";
      words.delete();
      for (int i = 0; i < line.len(); i++) begin
        byte character = line[i];
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (word.len() > 0) begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, string'(character)};
        end
      end
      if (word.len() > 0) begin
        words.push_back(word);
      end
      return words.size();
    endfunction

    // Numbers of a record; 0 for a '-' field
    static function bit record_numbers(int count, int line_number);
      numbers.delete();
      if (words.size() != count + 1) begin
        fail($sformatf("case line %0d: %s takes %0d fields", line_number, words[0], count));
        return 0;
      end
      for (int i = 1; i <= count; i++) begin
        bit [255:0] value;
        if (words[i] == "-") begin
          value = 0;
        end else if (!parse_hex(words[i], value)) begin
          fail($sformatf("case line %0d: field '%s' is not hexadecimal", line_number, words[i]));
          return 0;
        end
        numbers.push_back(value);
      end
      return 1;
    endfunction

    // Queue an expectation record, with the extent notes that follow it
    static function void case_expectation(int position);
      int queue;
      void'(split_words(case_lines[position]));
      if (!record_numbers(4, position + 1)) begin
        return;
      end
      queue = int'(numbers[0]);
      if (words[0] == "packet") begin
        expected_packet packet = new;
        packet.queue = queue;
        packet.error = numbers[2][0];
        packet.known = 0;
        packet.length = int'(numbers[1]);
        packet.digest = numbers[3][31:0];
        packet.max_prefix = 0;
        for (int k = position + 1; k < case_lines.size(); k++) begin
          bit [255:0] host;
          bit [255:0] length;
          void'(split_words(case_lines[k]));
          if (words.size() != 5 || words[0] != "#" || words[1] != "extent") begin
            break;
          end
          if (!parse_hex(words[3], host) || !parse_hex(words[4], length)) begin
            break;
          end
          packet.known = 1;
          for (int b = 0; b < int'(length); b++) begin
            packet.data.push_back(read_host_byte(address_t'(host) + address_t'(b)));
          end
        end
        packet.max_prefix = packet.data.size();
        if (!packet.error) begin
          packet.known = 0;
        end
        packet_queue[queue].push_back(packet);
      end else begin
        expected_used used = new;
        used.queue = queue;
        used.index = int'(numbers[1]);
        used.id = int'(numbers[2]);
        used.wrap = numbers[3][0];
        used.slots = 0;
        used.write_error = 0;
        used_queue[queue].push_back(used);
      end
    endfunction

    static function address_t host_of(int queue, address_t iova);
      int status;
      address_t host = guest_address_host(queue, iova, status);
      if (status != 0) begin
        fail($sformatf("bench error: IOVA %h of queue %0d is not mapped", iova, queue));
      end
      return host;
    endfunction

    // A fresh page of the queue's domain whose stage-1 or stage-2 answer is a fault
    static function address_t faulting_page(int queue, bit second_stage);
      address_t iova = allocate_iova(1);
      if (second_stage) begin
        map_page(queue_domain[queue], queue_vmid[queue], iova >> 12);
        stage2_table[table_key(queue_vmid[queue], stage1_table[table_key(queue_domain[queue], iova >> 12)])] = FAULT;
      end else begin
        stage1_table[table_key(queue_domain[queue], iova >> 12)] = FAULT;
      end
      return iova;
    endfunction

  endclass

endpackage
