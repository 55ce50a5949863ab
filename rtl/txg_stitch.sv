// Stitcher and stream port
//
// Each slot from the reorder buffer is one step. A control stage works out
// where the slot's bytes land behind the bytes already collected and starts
// the byte rotation, and the next stage finishes it, merges the slot with the
// collected bytes and emits a beat once more than 32 bytes are in hand. A beat is only
// sent when at least one byte of the next beat is known, so the last beat of a
// packet never comes out empty, even when an error cuts it short.
module txg_stitch
  import txg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,

  input  logic segment_valid,
  output logic segment_ready,
  input  stitch_segment_t segment,

  output logic rob_read_ready,
  input  logic rob_read_valid,
  input  logic [DATA_W-1:0] rob_read_data,
  input  logic rob_read_error,

  output logic packet_done,
  output logic stream_beat,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [DATA_W-1:0] m_axis_tdata,
  output logic [STRB_W-1:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [QUEUE_W-1:0] m_axis_tdest,
  output logic [0:0] m_axis_tuser
);

  // The port register and three queue entries. Beats are reserved when their
  // step starts, two cycles before they can leave the port, and the last step
  // of a packet can give two.
  localparam int BEATS_HELD = 4;
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [7:0] slots;
    logic [4:0] first_byte;
    logic [5:0] first_count;
    logic [5:0] last_count;
    logic first;
    logic last;
    logic error;
    logic [QUEUE_W-1:0] tdest;
  } record_t;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [5:0] keep;
    logic last;
    logic error;
    logic [QUEUE_W-1:0] tdest;
  } beat_t;

  // Byte counts of a segment's first and last slots
  function automatic record_t derive(stitch_segment_t source);
    record_t result;
    logic [4:0] last_byte;
    last_byte = source.first_byte + source.length[4:0] - 5'd1;
    result.slots = source.slots;
    result.first_byte = source.first_byte;
    result.first_count = (source.slots == 8'd1) ? source.length[5:0] : 6'd32 - 6'(source.first_byte);
    result.last_count = 6'(last_byte) + 6'd1;
    result.first = source.first;
    result.last = source.last;
    result.error = source.error;
    result.tdest = source.queue;
    return result;
  endfunction

  function automatic logic [31:0] thermometer(logic [5:0] count);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = 6'(i) < count;
    end
    return result;
  endfunction

  // Segment records, the current one and one waiting
  record_t current;
  record_t waiting;
  logic current_valid;
  logic waiting_valid;
  logic [7:0] slots_left;
  logic first_slot;
  logic last_slot;
  logic [7:0] next_slots;
  logic record_done;
  logic current_load;
  logic take;
  logic record_clock;

  assign segment_ready = ~waiting_valid;
  assign take = segment_valid & ~waiting_valid;
  assign current_load = ~current_valid | record_done;
  assign next_slots = waiting_valid ? waiting.slots : segment.slots;

  txg_icg u_record_gate (
    .clk(clk),
    .enable(take | waiting_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (current_load && waiting_valid) begin
      current <= waiting;
    end else if (current_load && take) begin
      current <= derive(segment);
    end
    if (take && !current_load) begin
      waiting <= derive(segment);
    end
  end

  // Step control. The room left in the beat being filled is kept beside the
  // fill, so that the emit decision is a compare rather than an add.
  logic [5:0] fill;
  logic [5:0] room;
  logic dropping;
  logic [2:0] reserved;
  logic marker;
  logic final_step;
  logic [2:0] needed;
  logic credit;
  logic step_slot;
  logic step_marker;
  logic step;

  assign marker = current.slots == 8'd0;
  assign final_step = current.last & (marker | last_slot);
  assign needed = dropping ? 3'd0 : (final_step ? 3'd2 : 3'd1);
  assign credit = (reserved + needed) <= 3'(BEATS_HELD);
  assign rob_read_ready = current_valid & ~marker & credit;
  assign step_slot = rob_read_ready & rob_read_valid;
  assign step_marker = current_valid & marker & credit;
  assign step = step_slot | step_marker;
  assign record_done = step_marker | (step_slot & last_slot);

  // Bytes of this slot and where they land
  logic [4:0] start;
  logic [5:0] count;
  logic [6:0] sum;
  logic emit;
  logic [5:0] fill_after;

  assign start = first_slot ? current.first_byte : 5'd0;
  assign count = first_slot ? current.first_count : (last_slot ? current.last_count : 6'd32);
  assign sum = 7'(fill) + 7'(count);
  assign emit = count > room;
  assign fill_after = emit ? 6'(sum - 7'd32) : sum[5:0];

  // Kinds of step. A closing step ends the packet with the bytes in hand, and
  // a silent one only consumes its record or slot.
  logic marker_closes;
  logic silent;
  logic closing;
  logic normal;
  logic [2:0] added;

  assign marker_closes = current.last | current.error;
  assign silent = dropping | (step_marker & ~marker_closes);
  assign closing = ~dropping & ((step_marker & marker_closes) | (step_slot & rob_read_error));
  assign normal = step_slot & ~dropping & ~rob_read_error;

  always_comb begin
    added = 3'd0;
    if (closing) begin
      added = 3'd1;
    end else if (normal) begin
      added = 3'(emit) + 3'(final_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      slots_left <= 8'd0;
      first_slot <= 1'b0;
      last_slot <= 1'b0;
      fill <= 6'd0;
      room <= 6'd32;
      dropping <= 1'b0;
    end else begin
      if (current_load) begin
        current_valid <= waiting_valid | take;
        slots_left <= next_slots;
        first_slot <= 1'b1;
        last_slot <= next_slots == 8'd1;
      end else if (step_slot) begin
        slots_left <= slots_left - 8'd1;
        first_slot <= 1'b0;
        last_slot <= slots_left == 8'd2;
      end
      if (current_load && waiting_valid) begin
        waiting_valid <= 1'b0;
      end else if (take && !current_load) begin
        waiting_valid <= 1'b1;
      end
      if (step && final_step) begin
        fill <= 6'd0;
        room <= 6'd32;
        dropping <= 1'b0;
      end else if (closing) begin
        fill <= 6'd0;
        room <= 6'd32;
        dropping <= 1'b1;
      end else if (normal) begin
        fill <= fill_after;
        room <= room - count + (emit ? 6'd32 : 6'd0);
      end
    end
  end

  // Rotation towards higher lanes, so that the slot's first byte lands on the
  // lane after the bytes in hand. The control stage turns by 16 and 8 bytes
  // and the next stage by the rest, to split the 256-bit shifter's five
  // levels across the two cycles.
  function automatic logic [DATA_W-1:0] rotate_bytes(logic [DATA_W-1:0] data, logic [4:0] amount,
                                                     int low, int high);
    logic [DATA_W-1:0] result;
    result = data;
    for (int k = low; k <= high; k++) begin
      if (amount[k]) begin
        result = (result << (8 << k)) | (result >> (DATA_W - (8 << k)));
      end
    end
    return result;
  endfunction

  logic [4:0] amount;

  assign amount = fill[4:0] - start;

  // Rotate and merge stage
  logic rotate_valid;
  logic [DATA_W-1:0] rotate_data;
  logic [2:0] rotate_amount;
  logic [31:0] rotate_mask;
  logic rotate_emit;
  logic rotate_last;
  logic [5:0] rotate_keep;
  logic rotate_error;
  logic [QUEUE_W-1:0] rotate_tdest;
  logic rotate_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= step & ~silent;
    end
  end

  txg_icg u_rotate_gate (
    .clk(clk),
    .enable(step),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotate_data <= rotate_bytes(rob_read_data, amount, 3, 4);
    rotate_amount <= amount[2:0];
    rotate_mask <= thermometer(fill);
    rotate_emit <= normal & emit;
    rotate_last <= closing | (normal & final_step);
    rotate_keep <= closing ? fill : fill_after;
    rotate_error <= closing & (step_marker ? current.error : 1'b1);
    rotate_tdest <= current.tdest;
  end

  logic [DATA_W-1:0] rotated;

  assign rotated = rotate_bytes(rotate_data, {2'b00, rotate_amount}, 0, 2);

  logic [DATA_W-1:0] held_bytes;
  logic [DATA_W-1:0] merged;
  logic held_clock;

  for (genvar i = 0; i < 32; i++) begin : g_merge
    assign merged[8*i +: 8] = rotate_mask[i] ? held_bytes[8*i +: 8] : rotated[8*i +: 8];
  end

  txg_icg u_held_gate (
    .clk(clk),
    .enable(rotate_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (rotate_valid) begin
      held_bytes <= rotate_emit ? rotated : merged;
    end
  end

  // Beats of this step. A last slot that overflows a beat gives two.
  beat_t first_beat;
  beat_t second_beat;
  logic first_beat_valid;
  logic second_beat_valid;

  assign first_beat_valid = rotate_valid & (rotate_emit | rotate_last);
  assign second_beat_valid = rotate_valid & rotate_emit & rotate_last;

  assign first_beat.data = merged;
  assign first_beat.keep = rotate_emit ? 6'd32 : rotate_keep;
  assign first_beat.last = rotate_last & ~rotate_emit;
  assign first_beat.error = rotate_error & ~rotate_emit;
  assign first_beat.tdest = rotate_tdest;

  assign second_beat.data = rotated;
  assign second_beat.keep = rotate_keep;
  assign second_beat.last = 1'b1;
  assign second_beat.error = rotate_error;
  assign second_beat.tdest = rotate_tdest;

  // Beat queue behind the port register. Each beat of a step is written at
  // the tail whatever the port does, so the port's ready steers only the
  // pointers and the port register. When the queue is empty the port takes the
  // first new beat from the stage directly, and its entry counts as read.
  beat_t queue_entry [QUEUE_DEPTH];
  beat_t queue_head;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [1:0] queue_write_second;
  logic [2:0] queue_count;
  logic [1:0] pushes;
  logic port_load;
  logic port_from_queue;
  logic port_from_stage;
  logic port_reads;
  logic pop;
  logic queue_clock;

  assign pushes = 2'(first_beat_valid) + 2'(second_beat_valid);
  assign pop = m_axis_tvalid & m_axis_tready;
  assign port_load = ~m_axis_tvalid | m_axis_tready;
  assign port_from_queue = port_load & (queue_count != 3'd0);
  assign port_from_stage = port_load & (queue_count == 3'd0) & first_beat_valid;
  assign port_reads = port_from_queue | port_from_stage;

  // Pointers wrap at three
  function automatic logic [1:0] advance(logic [1:0] pointer, logic [1:0] steps);
    logic [2:0] total;
    total = 3'(pointer) + 3'(steps);
    return (total >= 3'(QUEUE_DEPTH)) ? 2'(total - 3'(QUEUE_DEPTH)) : total[1:0];
  endfunction

  assign queue_write_second = advance(queue_write_pointer, 2'd1);

  always_comb begin
    case (queue_read_pointer)
      2'd0: queue_head = queue_entry[0];
      2'd1: queue_head = queue_entry[1];
      default: queue_head = queue_entry[2];
    endcase
  end

  txg_icg u_queue_gate (
    .clk(clk),
    .enable(rotate_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (first_beat_valid && queue_write_pointer == 2'(i)) begin
        queue_entry[i] <= first_beat;
      end else if (second_beat_valid && queue_write_second == 2'(i)) begin
        queue_entry[i] <= second_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      queue_write_pointer <= advance(queue_write_pointer, pushes);
      if (port_reads) begin
        queue_read_pointer <= advance(queue_read_pointer, 2'd1);
      end
      queue_count <= queue_count + 3'(pushes) - 3'(port_reads);
      reserved <= reserved + added - 3'(pop);
    end
  end

  // Stream port
  beat_t port_beat;
  logic port_clock;

  assign port_beat = (queue_count != 3'd0) ? queue_head : first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      packet_done <= 1'b0;
      stream_beat <= 1'b0;
    end else begin
      if (port_load) begin
        m_axis_tvalid <= port_reads;
      end
      packet_done <= pop & m_axis_tlast;
      stream_beat <= pop;
    end
  end

  // The gate opens whenever a beat is on offer. The port's ready input only
  // steers the register's own hold.
  txg_icg u_port_gate (
    .clk(clk),
    .enable((queue_count != 3'd0) | first_beat_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (port_reads) begin
      m_axis_tdata <= port_beat.data;
    end
  end

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= '0;
      m_axis_tuser <= '0;
    end else if (port_reads) begin
      m_axis_tkeep <= thermometer(port_beat.keep);
      m_axis_tlast <= port_beat.last;
      m_axis_tdest <= port_beat.tdest;
      m_axis_tuser <= port_beat.error;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (7'(fill) + 7'(room) == 7'd32)
        else $error("fill and room disagree");
      assert (queue_count + 3'(pushes) - 3'(port_reads) <= 3'(QUEUE_DEPTH))
        else $error("stream beat queue overflow");
      if (step && current.first && (first_slot || marker)) begin
        assert (fill == 6'd0 && !dropping)
          else $error("packet opened with bytes in hand");
      end
    end
  end

endmodule
