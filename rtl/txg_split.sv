// Splitter
//
// The splitter serves one packet at a time. It picks a context whose next
// segment opens a packet, round robin, and takes that context's segments
// until the packet's last one. Each segment is cut into bursts of at most 16
// beats, each with its reorder-buffer slots in order and the next read ID,
// and the segment's record for the stitcher (with the completion record on a
// last segment) is queued when the segment is taken. Once a read error of the
// packet is reported, the rest of the packet is taken without reads: later
// segments as segments with error, and the bursts left of the segment being
// cut as fill bursts, whose slots the AXI4 manager writes as errors.
module txg_split
  import txg_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  input  logic [WALKERS-1:0] segment_valid,
  output logic [WALKERS-1:0] segment_ready,
  input  segment_t [WALKERS-1:0] segment,

  output logic burst_valid,
  input  logic burst_ready,
  output burst_t burst,
  input  logic id_free_valid,
  input  logic [ID_W-1:0] id_free_id,
  input  logic data_error_valid,
  input  logic [ID_W-1:0] data_error_id,
  output logic skipped_retire_valid,
  output logic skipped_retire_epoch,
  input  logic slot_release,

  output logic stitch_valid,
  input  logic stitch_ready,
  output stitch_segment_t stitch_segment,

  output logic completion_valid,
  input  logic completion_ready,
  output completion_t completion,

  output logic packet_start_valid,
  output logic [QUEUE_W-1:0] packet_start_queue
);

  localparam int CONTEXT_W = (WALKERS > 1) ? $clog2(WALKERS) : 1;

  // Stitcher records cover the segments between here and the stitcher, about
  // 36 at the throughput target and 47 if every packet had two buffers. The
  // output register and the stitcher's two records hold three more.
  localparam int STITCH_DEPTH = 48;
  localparam int STITCH_POINTER_W = $clog2(STITCH_DEPTH);

  // Completion records cover the packets in flight, about 25 at the target
  localparam int COMPLETION_DEPTH = 32;
  localparam int COMPLETION_POINTER_W = $clog2(COMPLETION_DEPTH);

  // Packet selection
  logic active;
  logic [CONTEXT_W-1:0] current;
  logic [WALKERS-1:0] opens_packet;
  logic [CONTEXT_W-1:0] chosen;
  logic chosen_valid;

  for (genvar w = 0; w < WALKERS; w++) begin : g_opens
    assign opens_packet[w] = segment_valid[w] & segment[w].first;
  end

  always_comb begin
    int candidate;
    chosen = current;
    chosen_valid = 1'b0;
    for (int step = WALKERS; step >= 1; step--) begin
      candidate = int'(current) + step;
      if (candidate >= WALKERS) begin
        candidate = candidate - WALKERS;
      end
      if (opens_packet[candidate]) begin
        chosen = CONTEXT_W'(candidate);
        chosen_valid = 1'b1;
      end
    end
  end

  // Segment intake
  logic cutting;
  logic stitch_space;
  logic completion_space;
  logic accept_open;
  logic take;
  logic opening;
  logic failed;
  logic skip;
  segment_t taken;

  assign taken = segment[current];
  assign accept_open = active & ~cutting & stitch_space & completion_space;
  assign take = accept_open & segment_valid[current];
  assign opening = take & taken.first;
  assign skip = failed & ~taken.first;

  for (genvar w = 0; w < WALKERS; w++) begin : g_ready
    assign segment_ready[w] = accept_open & (current == CONTEXT_W'(w));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current <= '0;
    end else if (!active) begin
      active <= chosen_valid;
      current <= chosen;
    end else if (take && taken.last) begin
      active <= 1'b0;
    end
  end

  // A stored record leaves out its slot count and first mark, which are
  // worked out again as it leaves the queue.
  typedef struct packed {
    logic [4:0] first_byte;
    logic [12:0] length;
    logic last;
    logic error;
    logic [QUEUE_W-1:0] queue_number;
  } stored_record_t;

  // Beats of a segment, one slot each. Error segments and end markers read
  // nothing.
  function automatic logic [7:0] beat_count(logic [4:0] first_byte, logic [12:0] length, logic error);
    logic [13:0] end_byte;
    end_byte = 14'(first_byte) + 14'(length) + 14'd31;
    return (error || length == '0) ? 8'd0 : 8'(end_byte >> 5);
  endfunction

  logic [7:0] slots;

  assign slots = beat_count(taken.offset[4:0], taken.length, taken.error);

  // Segment being cut
  logic record_pending;
  logic record_last;
  stored_record_t stitch_record;
  completion_t completion_record;
  logic [PAGE_W-1:0] cut_page;
  logic [6:0] cut_beat;
  logic [7:0] cut_left;
  logic cut_epoch;
  logic cut_clock;

  assign cutting = record_pending | (cut_left != 8'd0);

  txg_icg u_cut_gate (
    .clk(clk),
    .enable(take),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(cut_clock)
  );

  always_ff @(posedge cut_clock) begin
    if (take) begin
      cut_page <= taken.page;
      cut_epoch <= taken.epoch;
      record_last <= taken.last;
      stitch_record.first_byte <= taken.offset[4:0];
      stitch_record.length <= taken.length;
      stitch_record.last <= taken.last;
      stitch_record.error <= taken.error | skip;
      stitch_record.queue_number <= taken.queue;
      completion_record.queue <= taken.queue;
      completion_record.head_index <= taken.head_index;
      completion_record.head_wrap <= taken.head_wrap;
      completion_record.buffer_id <= taken.buffer_id;
      completion_record.write_used <= taken.write_used;
    end
  end

  // Packet start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_start_valid <= 1'b0;
    end else begin
      packet_start_valid <= opening;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      packet_start_queue <= taken.queue;
    end
  end

  // Read IDs are handed out in turn and come back in the same order, because
  // the AXI4 manager frees them in issue order. A count of free IDs is
  // therefore the whole free set.
  logic [ID_W-1:0] next_id;
  logic [ID_W-1:0] oldest_id;
  logic [ID_W:0] ids_free;
  logic [SLOT_W-1:0] next_slot;
  logic [SLOT_W:0] slots_free;

  // Burst issue
  logic [4:0] burst_beats;
  logic issue;

  assign burst_beats = (cut_left > 8'd16) ? 5'd16 : cut_left[4:0];
  assign issue = (cut_left != 8'd0) & (~burst_valid | burst_ready) & (ids_free != '0)
               & (slots_free >= (SLOT_W+1)'(burst_beats));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      cut_left <= 8'd0;
      cut_beat <= 7'd0;
    end else if (take) begin
      record_pending <= 1'b1;
      cut_left <= skip ? 8'd0 : slots;
      cut_beat <= taken.offset[11:5];
    end else begin
      record_pending <= 1'b0;
      if (issue) begin
        cut_left <= cut_left - 8'(burst_beats);
        cut_beat <= cut_beat + 7'(burst_beats);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (issue) begin
      burst_valid <= 1'b1;
    end else if (burst_ready) begin
      burst_valid <= 1'b0;
    end
  end

  logic burst_clock;

  txg_icg u_burst_gate (
    .clk(clk),
    .enable(issue),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (issue) begin
      burst.id <= next_id;
      burst.addr <= {cut_page, cut_beat, 5'd0};
      burst.beats_minus_one <= 4'(burst_beats - 5'd1);
      burst.slot <= next_slot;
      burst.retire <= cut_left <= 8'd16;
      burst.epoch <= cut_epoch;
      burst.fill <= failed;
    end
  end

  // Slot and ID accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_id <= '0;
      oldest_id <= '0;
      ids_free <= (ID_W+1)'(DATA_IDS);
      next_slot <= '0;
      slots_free <= (SLOT_W+1)'(ROB_SLOTS);
    end else begin
      if (issue) begin
        next_id <= (next_id == ID_W'(DATA_IDS - 1)) ? '0 : next_id + 1'b1;
        next_slot <= next_slot + SLOT_W'(burst_beats);
      end
      if (id_free_valid) begin
        oldest_id <= (oldest_id == ID_W'(DATA_IDS - 1)) ? '0 : oldest_id + 1'b1;
      end
      ids_free <= ids_free - (ID_W+1)'(issue) + (ID_W+1)'(id_free_valid);
      slots_free <= slots_free - (issue ? (SLOT_W+1)'(burst_beats) : '0) + (SLOT_W+1)'(slot_release);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && id_free_valid) begin
      assert (id_free_id == oldest_id)
        else $error("read ID %0d freed out of issue order, expected %0d", id_free_id, oldest_id);
    end
  end

  // Read errors of the packet. Its IDs are the packet_bursts issued from
  // packet_first_id on. A report comes at least a cycle before its ID can be
  // freed, so the ID cannot have been handed to a newer packet by then.
  function automatic logic [ID_W:0] id_distance(logic [ID_W-1:0] from, logic [ID_W-1:0] to);
    return (to >= from) ? (ID_W+1)'(to - from) : (ID_W+1)'(to) + (ID_W+1)'(DATA_IDS) - (ID_W+1)'(from);
  endfunction

  logic [ID_W-1:0] packet_first_id;
  logic [ID_W:0] packet_bursts;
  logic error_hit;

  assign error_hit = data_error_valid & (id_distance(packet_first_id, data_error_id) < packet_bursts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      packet_first_id <= '0;
      packet_bursts <= '0;
    end else if (opening) begin
      failed <= 1'b0;
      packet_first_id <= next_id;
      packet_bursts <= '0;
    end else begin
      if (error_hit) begin
        failed <= 1'b1;
      end
      if (issue && packet_bursts != (ID_W+1)'(DATA_IDS)) begin
        packet_bursts <= packet_bursts + 1'b1;
      end
    end
  end

  // A segment taken without reads still owes the retire of its translation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_retire_valid <= 1'b0;
    end else begin
      skipped_retire_valid <= take & skip & (slots != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    skipped_retire_epoch <= taken.epoch;
  end

  always_ff @(posedge clk) begin
    if (rst_n && data_error_valid) begin
      assert (id_distance(oldest_id, data_error_id) < (ID_W+1)'(DATA_IDS) - ids_free)
        else $error("read error reported for data ID %0d, which is not outstanding", data_error_id);
    end
  end

  // Stitcher records
  stored_record_t stitch_store [STITCH_DEPTH];
  stored_record_t stitch_head;
  logic stitch_after_last;
  logic [STITCH_POINTER_W-1:0] stitch_write_pointer;
  logic [STITCH_POINTER_W-1:0] stitch_read_pointer;
  logic [STITCH_POINTER_W:0] stitch_count;
  logic stitch_push;
  logic stitch_pop;
  logic stitch_store_clock;
  logic stitch_output_clock;

  assign stitch_push = record_pending;
  assign stitch_pop = (stitch_count != '0) & (~stitch_valid | stitch_ready);
  assign stitch_space = stitch_count != (STITCH_POINTER_W+1)'(STITCH_DEPTH);

  function automatic logic [STITCH_POINTER_W-1:0] wrap_stitch(logic [STITCH_POINTER_W-1:0] pointer);
    return (pointer == STITCH_POINTER_W'(STITCH_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  txg_icg u_stitch_store_gate (
    .clk(clk),
    .enable(stitch_push),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(stitch_store_clock)
  );

  always_ff @(posedge stitch_store_clock) begin
    if (stitch_push) begin
      stitch_store[stitch_write_pointer] <= stitch_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stitch_write_pointer <= '0;
      stitch_read_pointer <= '0;
      stitch_count <= '0;
    end else begin
      if (stitch_push) begin
        stitch_write_pointer <= wrap_stitch(stitch_write_pointer);
      end
      if (stitch_pop) begin
        stitch_read_pointer <= wrap_stitch(stitch_read_pointer);
      end
      stitch_count <= stitch_count + (STITCH_POINTER_W+1)'(stitch_push) - (STITCH_POINTER_W+1)'(stitch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stitch_valid <= 1'b0;
      stitch_after_last <= 1'b1;
    end else begin
      if (stitch_pop) begin
        stitch_valid <= 1'b1;
        stitch_after_last <= stitch_head.last;
      end else if (stitch_ready) begin
        stitch_valid <= 1'b0;
      end
    end
  end

  assign stitch_head = stitch_store[stitch_read_pointer];

  txg_icg u_stitch_output_gate (
    .clk(clk),
    .enable(stitch_count != '0),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(stitch_output_clock)
  );

  always_ff @(posedge stitch_output_clock) begin
    if (stitch_pop) begin
      stitch_segment.first_byte <= stitch_head.first_byte;
      stitch_segment.length <= stitch_head.length;
      stitch_segment.slots <= beat_count(stitch_head.first_byte, stitch_head.length, stitch_head.error);
      stitch_segment.first <= stitch_after_last;
      stitch_segment.last <= stitch_head.last;
      stitch_segment.error <= stitch_head.error;
      stitch_segment.queue <= stitch_head.queue_number;
    end
  end

  // Completion records
  completion_t completion_store [COMPLETION_DEPTH];
  logic [COMPLETION_POINTER_W-1:0] completion_write_pointer;
  logic [COMPLETION_POINTER_W-1:0] completion_read_pointer;
  logic [COMPLETION_POINTER_W:0] completion_count;
  logic completion_push;
  logic completion_pop;
  logic completion_store_clock;
  logic completion_output_clock;

  assign completion_push = record_pending & record_last;
  assign completion_pop = (completion_count != '0) & (~completion_valid | completion_ready);
  assign completion_space = completion_count != (COMPLETION_POINTER_W+1)'(COMPLETION_DEPTH);

  function automatic logic [COMPLETION_POINTER_W-1:0] wrap_completion(logic [COMPLETION_POINTER_W-1:0] pointer);
    return (pointer == COMPLETION_POINTER_W'(COMPLETION_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  txg_icg u_completion_store_gate (
    .clk(clk),
    .enable(completion_push),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(completion_store_clock)
  );

  always_ff @(posedge completion_store_clock) begin
    if (completion_push) begin
      completion_store[completion_write_pointer] <= completion_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_write_pointer <= '0;
      completion_read_pointer <= '0;
      completion_count <= '0;
    end else begin
      if (completion_push) begin
        completion_write_pointer <= wrap_completion(completion_write_pointer);
      end
      if (completion_pop) begin
        completion_read_pointer <= wrap_completion(completion_read_pointer);
      end
      completion_count <= completion_count + (COMPLETION_POINTER_W+1)'(completion_push)
                        - (COMPLETION_POINTER_W+1)'(completion_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else if (completion_pop) begin
      completion_valid <= 1'b1;
    end else if (completion_ready) begin
      completion_valid <= 1'b0;
    end
  end

  txg_icg u_completion_output_gate (
    .clk(clk),
    .enable(completion_count != '0),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(completion_output_clock)
  );

  always_ff @(posedge completion_output_clock) begin
    if (completion_pop) begin
      completion <= completion_store[completion_read_pointer];
    end
  end

endmodule
