// Stitcher and stream port
//
// Each slot from the reorder buffer is one step. A control stage works out
// where the slot's bytes land behind the bytes already collected and starts
// the byte rotation, and the next stage finishes it, merges the slot with the
// collected bytes and emits a beat once more than 32 bytes are in hand. A beat is only
// sent when at least one byte of the next beat is known, so the last beat of a
// packet never comes out empty, even when an error cuts it short. Beats wait in
// a short queue and leave through a skid buffer, so the stream's ready reaches
// only the port's own registers and the reservation count.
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

  // The port and skid registers and two queue entries. Beats are reserved
  // when their step starts, two cycles before they can leave the port, and
  // the last step of a packet can give two.
  localparam int BEATS_HELD = 4;

  typedef struct packed {
    logic marker;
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

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] keep;
    logic last;
    logic error;
    logic [QUEUE_W-1:0] tdest;
  } port_beat_t;

  // Byte counts of a segment's first and last slots, and whether it is an
  // end marker
  function automatic record_t derive(stitch_segment_t source);
    record_t result;
    logic [4:0] last_byte;
    last_byte = source.first_byte + source.length[4:0] - 5'd1;
    result.marker = source.slots == 8'd0;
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

  // Segment records, the current one and one waiting. The current record's
  // slot count lives on in slots_left.
  record_t current;
  record_t waiting;
  logic [7:0] waiting_slots;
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
  assign next_slots = waiting_valid ? waiting_slots : segment.slots;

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
      waiting_slots <= segment.slots;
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

  assign marker = current.marker;
  assign final_step = current.last & (marker | last_slot);
  assign needed = dropping ? 3'd0 : (final_step ? 3'd2 : 3'd1);
  assign credit = reserved <= 3'(BEATS_HELD) - needed;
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

  // Each count is compared with the room before the select, to keep the
  // compare off the slot flags' path into the reservation count
  assign emit = first_slot ? (current.first_count > room)
              : (last_slot ? (current.last_count > room) : (room < 6'd32));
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

  // Beat queue behind the skid buffer. Each beat of a step is written at the
  // tail whatever the port does. When the queue is empty the skid buffer
  // takes the first new beat from the stage directly, and its entry counts as
  // read.
  beat_t queue_entry [2];
  logic queue_write_pointer;
  logic queue_read_pointer;
  logic [1:0] queue_count;
  logic [1:0] pushes;
  logic offer_valid;
  beat_t offer;
  logic skid_take;
  logic pop;
  logic queue_clock;

  assign pushes = 2'(first_beat_valid) + 2'(second_beat_valid);
  assign offer_valid = (queue_count != 2'd0) | first_beat_valid;
  assign offer = (queue_count != 2'd0) ? queue_entry[queue_read_pointer] : first_beat;

  txg_icg u_queue_gate (
    .clk(clk),
    .enable(rotate_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (first_beat_valid) begin
      queue_entry[queue_write_pointer] <= first_beat;
    end
    if (second_beat_valid) begin
      queue_entry[~queue_write_pointer] <= second_beat;
    end
  end

  // Queue pointers and the reservation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      reserved <= 3'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer ^ pushes[0];
      queue_read_pointer <= queue_read_pointer ^ skid_take;
      queue_count <= queue_count + pushes - 2'(skid_take);
      reserved <= reserved + added - 3'(pop);
    end
  end

  // Skid buffer. The queue sees only the registered skid_valid as its ready,
  // so m_axis_tready steers nothing but the port registers, skid_valid, the
  // reservation count and the two beat pulses. The byte enables are expanded
  // ahead of the skid, to leave only a select between the ready and the port.
  port_beat_t offer_expanded;
  port_beat_t skid;
  logic skid_valid;
  logic skid_clock;
  logic port_load;
  logic port_fill;
  port_beat_t port_beat;

  assign offer_expanded.data = offer.data;
  assign offer_expanded.keep = thermometer(offer.keep);
  assign offer_expanded.last = offer.last;
  assign offer_expanded.error = offer.error;
  assign offer_expanded.tdest = offer.tdest;

  assign skid_take = offer_valid & ~skid_valid;
  assign pop = m_axis_tvalid & m_axis_tready;
  assign port_load = ~m_axis_tvalid | m_axis_tready;
  assign port_fill = port_load & (skid_valid | offer_valid);
  assign port_beat = skid_valid ? skid : offer_expanded;

  txg_icg u_skid_gate (
    .clk(clk),
    .enable(skid_take),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  // Loaded whenever it is empty, and used only once a take has found the
  // port busy. The hold comes from skid_valid alone, to keep the offer logic
  // off the wide select.
  always_ff @(posedge skid_clock) begin
    if (!skid_valid) begin
      skid <= offer_expanded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      packet_done <= 1'b0;
      stream_beat <= 1'b0;
    end else begin
      skid_valid <= ~port_load & (skid_valid | skid_take);
      m_axis_tvalid <= ~port_load | skid_valid | offer_valid;
      packet_done <= pop & m_axis_tlast;
      stream_beat <= pop;
    end
  end

  // Stream port
  logic port_clock;

  txg_icg u_port_gate (
    .clk(clk),
    .enable(skid_valid | offer_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(port_clock)
  );

  // Data, byte enables and queue load whenever the port may. The gate is shut
  // while nothing is on offer, and a load under an open gate is never valid,
  // so the ready meets one gate and a select here. The last and error flags
  // are reset and load only with a beat, to be known from reset on.
  always_ff @(posedge port_clock) begin
    if (port_load) begin
      m_axis_tdata <= port_beat.data;
      m_axis_tkeep <= port_beat.keep;
      m_axis_tdest <= port_beat.tdest;
    end
  end

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (port_fill) begin
      m_axis_tlast <= port_beat.last;
      m_axis_tuser <= port_beat.error;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (7'(fill) + 7'(room) == 7'd32)
        else $error("fill and room disagree");
      assert (3'(queue_count) + 3'(pushes) - 3'(skid_take) <= 3'd2)
        else $error("stream beat queue overflow");
      if (step && current.first && (first_slot || marker)) begin
        assert (fill == 6'd0 && !dropping)
          else $error("packet opened with bytes in hand");
      end
    end
  end

endmodule
