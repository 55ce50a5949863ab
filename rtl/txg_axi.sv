// AXI4 manager
//
// Read addresses from the contexts' descriptor fetches and the splitter's
// data bursts wait in one buffer each and go out round robin. Read data is
// routed by ID, descriptor beats to their context and data beats into the
// reorder buffer at their burst's next slot. Data IDs are freed in the order
// they were issued, so a burst marked retire is reported only once every
// earlier burst, and with it the rest of its segment, has all its data. A fill
// burst makes no read. Its beats are made here as read errors, in cycles with
// no beat at the port, so that its slots and its ID end as a read would.
module txg_axi
  import txg_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  input  logic [WALKERS-1:0] desc_ar_valid,
  output logic [WALKERS-1:0] desc_ar_ready,
  input  logic [WALKERS-1:0][ADDR_W-1:0] desc_ar_addr,
  input  logic [WALKERS-1:0][1:0] desc_ar_beats_minus_one,
  output logic [WALKERS-1:0] desc_r_valid,
  output logic [DATA_W-1:0] desc_r_data,
  output logic desc_r_error,
  output logic desc_r_last,

  input  logic burst_valid,
  output logic burst_ready,
  input  burst_t burst,
  output logic id_free_valid,
  output logic [ID_W-1:0] id_free_id,
  output logic data_error_valid,
  output logic [ID_W-1:0] data_error_id,
  input  logic skipped_retire_valid,
  input  logic skipped_retire_epoch,

  output logic rob_write_valid,
  output logic [SLOT_W-1:0] rob_write_slot,
  output logic [DATA_W-1:0] rob_write_data,
  output logic rob_write_error,

  output logic retire_valid,
  output logic retire_epoch,

  input  logic used_valid,
  output logic used_ready,
  input  logic [ADDR_W-1:0] used_addr,
  input  logic [DATA_W-1:0] used_data,
  input  logic [STRB_W-1:0] used_strb,
  output logic used_response_valid,
  output logic [1:0] used_response,

  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [ID_W-1:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [ID_W-1:0] m_axi_rid,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [STRB_W-1:0] m_axi_wstrb,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [1:0] m_axi_bresp
);

  localparam int REQUESTERS = WALKERS + 1;
  localparam int REQUESTER_W = $clog2(REQUESTERS);

  // Fetches waiting for the address channel
  logic [WALKERS-1:0] fetch_waiting;
  logic [WALKERS-1:0][ADDR_W-1:0] fetch_addr;
  logic [WALKERS-1:0][1:0] fetch_beats_minus_one;
  logic [WALKERS-1:0] fetch_take;

  assign desc_ar_ready = ~fetch_waiting;
  assign fetch_take = desc_ar_valid & ~fetch_waiting;

  // Burst waiting for the address channel. Its slot, retire mark and epoch
  // go straight into the ID table. A fill burst waits only for the fill
  // before it.
  logic burst_waiting;
  logic filling;
  logic burst_take;
  logic [ID_W-1:0] waiting_id;
  logic [ADDR_W-1:0] waiting_addr;
  logic [3:0] waiting_beats_minus_one;
  logic request_clock;

  assign burst_ready = ~burst_waiting & ~filling;
  assign burst_take = burst_valid & burst_ready;

  txg_icg u_request_gate (
    .clk(clk),
    .enable((|fetch_take) | burst_take),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (fetch_take[w]) begin
        fetch_addr[w] <= desc_ar_addr[w];
        fetch_beats_minus_one[w] <= desc_ar_beats_minus_one[w];
      end
    end
    if (burst_take) begin
      waiting_id <= burst.id;
      waiting_addr <= burst.addr;
      waiting_beats_minus_one <= burst.beats_minus_one;
    end
  end

  // Round-robin arbitration, the burst as requester WALKERS
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTER_W-1:0] last_granted;
  logic [REQUESTER_W-1:0] granted;
  logic grant_valid;
  logic address_load;

  assign requests = {burst_waiting, fetch_waiting};

  always_comb begin
    int candidate;
    granted = last_granted;
    grant_valid = 1'b0;
    for (int step = REQUESTERS; step >= 1; step--) begin
      candidate = int'(last_granted) + step;
      if (candidate >= REQUESTERS) begin
        candidate = candidate - REQUESTERS;
      end
      if (requests[candidate]) begin
        granted = REQUESTER_W'(candidate);
        grant_valid = 1'b1;
      end
    end
  end

  assign address_load = grant_valid & (~m_axi_arvalid | m_axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_waiting <= '0;
      burst_waiting <= 1'b0;
      last_granted <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        if (fetch_take[w]) begin
          fetch_waiting[w] <= 1'b1;
        end else if (address_load && granted == REQUESTER_W'(w)) begin
          fetch_waiting[w] <= 1'b0;
        end
      end
      if (burst_take && !burst.fill) begin
        burst_waiting <= 1'b1;
      end else if (address_load && granted == REQUESTER_W'(WALKERS)) begin
        burst_waiting <= 1'b0;
      end
      if (address_load) begin
        last_granted <= granted;
      end
    end
  end

  // Read address port
  logic [ID_W-1:0] next_arid;
  logic [ADDR_W-1:0] next_araddr;
  logic [7:0] next_arlen;
  logic address_clock;

  always_comb begin
    next_arid = waiting_id;
    next_araddr = waiting_addr;
    next_arlen = 8'(waiting_beats_minus_one);
    for (int w = 0; w < WALKERS; w++) begin
      if (granted == REQUESTER_W'(w)) begin
        next_arid = ID_W'(DESC_ID_BASE + w);
        next_araddr = fetch_addr[w];
        next_arlen = 8'(fetch_beats_minus_one[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (address_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // The gate opens on any waiting request, a superset of the loads, so that
  // the ready input stays off the gate's enable.
  txg_icg u_address_gate (
    .clk(clk),
    .enable(grant_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (address_load) begin
      m_axi_araddr <= next_araddr;
    end
  end

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      m_axi_arid <= '0;
      m_axi_arlen <= '0;
    end else if (address_load) begin
      m_axi_arid <= next_arid;
      m_axi_arlen <= next_arlen;
    end
  end

  // Read data port
  logic port_valid;
  logic [ID_W-1:0] port_id;
  logic [DATA_W-1:0] port_data;
  logic port_error;
  logic port_last;
  logic read_port_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      port_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= m_axi_rid;
    port_error <= !(m_axi_rresp inside {2'b00, 2'b01});
    port_last <= m_axi_rlast;
  end

  txg_icg u_read_port_gate (
    .clk(clk),
    .enable(m_axi_rvalid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(read_port_clock)
  );

  always_ff @(posedge read_port_clock) begin
    port_data <= m_axi_rdata;
  end

  // Data bursts by ID
  logic [SLOT_W-1:0] burst_slot [DATA_IDS];
  logic [DATA_IDS-1:0] burst_retire;
  logic [DATA_IDS-1:0] burst_epoch;
  logic [DATA_IDS-1:0] burst_done;
  logic is_fetch;
  logic [2:0] fetch_index;
  logic data_beat;
  logic [ID_W-1:0] beat_id;
  logic beat_error;
  logic beat_last;
  logic [SLOT_W-1:0] beat_slot;
  logic table_clock;

  // Fill beats
  logic [ID_W-1:0] fill_id;
  logic [4:0] fill_left;
  logic fill_beat;

  assign fill_beat = filling & ~port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (burst_take && burst.fill) begin
      filling <= 1'b1;
    end else if (fill_beat && fill_left == 5'd1) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_take && burst.fill) begin
      fill_id <= burst.id;
      fill_left <= 5'(burst.beats_minus_one) + 5'd1;
    end else if (fill_beat) begin
      fill_left <= fill_left - 5'd1;
    end
  end

  assign is_fetch = port_id >= ID_W'(DESC_ID_BASE);
  assign fetch_index = port_id[2:0];
  assign data_beat = (port_valid & ~is_fetch) | fill_beat;
  assign beat_id = fill_beat ? fill_id : port_id;
  assign beat_error = fill_beat | port_error;
  assign beat_last = fill_beat ? (fill_left == 5'd1) : port_last;

  always_comb begin
    beat_slot = burst_slot[0];
    for (int i = 1; i < DATA_IDS; i++) begin
      if (beat_id == ID_W'(i)) begin
        beat_slot = burst_slot[i];
      end
    end
  end

  txg_icg u_table_gate (
    .clk(clk),
    .enable(burst_take | port_valid | filling),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int i = 0; i < DATA_IDS; i++) begin
      if (burst_take && burst.id == ID_W'(i)) begin
        burst_slot[i] <= burst.slot;
        burst_retire[i] <= burst.retire;
        burst_epoch[i] <= burst.epoch;
      end else if (data_beat && beat_id == ID_W'(i)) begin
        burst_slot[i] <= beat_slot + 1'b1;
      end
    end
  end

  // Beats out to the contexts and the reorder buffer
  logic [DATA_W-1:0] beat_data;
  logic beat_clock;

  assign desc_r_data = beat_data;
  assign rob_write_data = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_r_valid <= '0;
      rob_write_valid <= 1'b0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        desc_r_valid[w] <= port_valid & is_fetch & (fetch_index == 3'(w));
      end
      rob_write_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    desc_r_error <= port_error;
    desc_r_last <= port_last;
    rob_write_error <= beat_error;
    rob_write_slot <= beat_slot;
  end

  // Read errors on data beats, for the splitter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_error_valid <= 1'b0;
    end else begin
      data_error_valid <= port_valid & ~is_fetch & port_error;
    end
  end

  always_ff @(posedge clk) begin
    data_error_id <= port_id;
  end

  txg_icg u_beat_gate (
    .clk(clk),
    .enable(port_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= port_data;
  end

  // Bursts end in issue order. Segments that the splitter took without reads
  // are counted per epoch and retired in cycles that no burst retires. The
  // splitter takes a segment at most every other cycle, so the count stays
  // near the 56 bursts that can retire ahead of it, well inside six bits.
  logic [ID_W-1:0] oldest;
  logic oldest_done;
  logic burst_retiring;
  logic [5:0] skipped_count [2];
  logic skipped_zero;
  logic skipped_one;

  assign oldest_done = burst_done[oldest];
  assign burst_retiring = oldest_done & burst_retire[oldest];
  assign skipped_zero = ~burst_retiring & (skipped_count[0] != '0);
  assign skipped_one = ~burst_retiring & ~skipped_zero & (skipped_count[1] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_done <= '0;
      oldest <= '0;
      id_free_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      for (int i = 0; i < DATA_IDS; i++) begin
        if (data_beat && beat_last && beat_id == ID_W'(i)) begin
          burst_done[i] <= 1'b1;
        end else if (oldest_done && oldest == ID_W'(i)) begin
          burst_done[i] <= 1'b0;
        end
      end
      if (oldest_done) begin
        oldest <= (oldest == ID_W'(DATA_IDS - 1)) ? '0 : oldest + 1'b1;
      end
      id_free_valid <= oldest_done;
      retire_valid <= burst_retiring | skipped_zero | skipped_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_count[0] <= '0;
      skipped_count[1] <= '0;
    end else begin
      skipped_count[0] <= skipped_count[0] + 6'(skipped_retire_valid & ~skipped_retire_epoch) - 6'(skipped_zero);
      skipped_count[1] <= skipped_count[1] + 6'(skipped_retire_valid & skipped_retire_epoch) - 6'(skipped_one);
    end
  end

  always_ff @(posedge clk) begin
    id_free_id <= oldest;
    retire_epoch <= burst_retiring ? burst_epoch[oldest] : skipped_one;
  end

  // Used-descriptor writes, address and data offered together. The port
  // carries the descriptor in both halves of the beat, so one half is held.
  logic write_take;
  logic [DATA_W/2-1:0] write_half;
  logic write_clock;

  assign used_ready = ~m_axi_awvalid & ~m_axi_wvalid;
  assign write_take = used_valid & used_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      if (write_take) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (write_take) begin
        m_axi_wvalid <= 1'b1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  txg_icg u_write_gate (
    .clk(clk),
    .enable(write_take),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (write_take) begin
      m_axi_awaddr <= used_addr;
      write_half <= used_data[DATA_W/2-1:0];
    end
  end

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      m_axi_wstrb <= '0;
    end else if (write_take) begin
      m_axi_wstrb <= used_strb;
    end
  end

  assign m_axi_wdata = {2{write_half}};

  // Write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      used_response_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      used_response_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    used_response <= m_axi_bresp;
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n && write_take) begin
      assert (used_data[DATA_W-1:DATA_W/2] == used_data[DATA_W/2-1:0])
        else $error("used descriptor differs between the halves of the beat");
    end
    if (rst_n && port_valid && is_fetch) begin
      assert (32'(fetch_index) < WALKERS)
        else $error("read beat with descriptor ID %0d of no context", port_id);
    end
    if (rst_n && skipped_retire_valid) begin
      assert (skipped_count[skipped_retire_epoch] != '1)
        else $error("count of retires of skipped segments overflows");
    end
  end

endmodule
