// Reorder buffer
//
// Returned data beats are written into their slots in any order, and each
// write sets the slot's valid bit on the edge that writes the macros. The read
// side walks the slots in order, reads the head slot as soon as it is valid
// and there is room, and hands the data to the stitcher through a three-entry
// output buffer, which covers the macro read and keeps one slot a cycle moving.
module txg_rob
  import txg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic force_gates,
  input  logic scan_en,
  input  logic exercise_macros,

  input  logic write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [DATA_W-1:0] write_data,
  input  logic write_error,

  input  logic read_ready,
  output logic read_valid,
  output logic [DATA_W-1:0] read_data,
  output logic read_error,
  output logic slot_release,

  output logic [1:0] mem_wen,
  output logic [1:0][6:0] mem_waddr,
  output logic [1:0][255:0] mem_wdata,
  output logic [1:0] mem_ren,
  output logic [1:0][6:0] mem_raddr,
  input  logic [7:0][63:0] mem_rdata
);

  // Slot state
  logic [ROB_SLOTS-1:0] slot_valid;
  logic [ROB_SLOTS-1:0] slot_error;
  logic [SLOT_W-1:0] read_pointer;
  logic [SLOT_W-1:0] read_pointer_next;
  logic head_valid;
  logic [1:0] held;
  logic issue;
  logic pop;

  assign pop = read_valid & read_ready;
  assign issue = head_valid & (held != 2'd3);

  // Real accesses by bank
  logic [1:0] real_write;
  logic [1:0] real_read;

  for (genvar b = 0; b < 2; b++) begin : g_real
    assign real_write[b] = write_valid & (write_slot[7] == 1'(b));
    assign real_read[b] = issue & (read_pointer[7] == 1'(b));
  end

  // The valid bit of the next head is looked up a cycle ahead, so that the
  // macro read enable comes straight from a register.
  logic head_hit;
  logic next_hit;

  assign head_hit = slot_valid[read_pointer] | (write_valid & (write_slot == read_pointer));
  assign next_hit = slot_valid[read_pointer_next] | (write_valid & (write_slot == read_pointer_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_next <= SLOT_W'(1);
      head_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end
      head_valid <= issue ? next_hit : head_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < ROB_SLOTS; i++) begin
        if (write_valid && write_slot == SLOT_W'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (issue && read_pointer == SLOT_W'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  logic error_clock;

  txg_icg u_error_gate (
    .clk(clk),
    .enable(write_valid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(error_clock)
  );

  always_ff @(posedge error_clock) begin
    for (int i = 0; i < ROB_SLOTS; i++) begin
      if (write_valid && write_slot == SLOT_W'(i)) begin
        slot_error[i] <= write_error;
      end
    end
  end

  // The power workload keeps idle ports busy. An idle read port reads a
  // rotating word, skipping the word written on the same edge. An idle write
  // port writes a rotating slot whose valid bit is clear and leaves the bit
  // clear. The blocked flag is computed a cycle early and ignores clears, so
  // it can only err towards skipping.
  logic [6:0] exercise_address;
  logic [6:0] exercise_address_next;
  logic [6:0] exercise_read_address;
  logic [1:0] exercise_blocked;
  logic [1:0] exercise_write;
  logic [1:0] exercise_read;

  assign exercise_address_next = exercise_macros ? exercise_address + 1'b1 : exercise_address;
  assign exercise_read_address = exercise_address ^ 7'h40;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exercise_address <= '0;
      exercise_blocked <= '1;
    end else begin
      exercise_address <= exercise_address_next;
      for (int b = 0; b < 2; b++) begin
        exercise_blocked[b] <= slot_valid[{1'(b), exercise_address_next}]
                             | (write_valid & (write_slot == {1'(b), exercise_address_next}));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_exercise
    assign exercise_write[b] = exercise_macros & ~real_write[b] & ~exercise_blocked[b];
    assign exercise_read[b] = exercise_macros & ~real_read[b]
                            & ~(real_write[b] & (write_slot[6:0] == exercise_read_address));
  end

  // Macro ports
  for (genvar b = 0; b < 2; b++) begin : g_ports
    assign mem_wen[b] = real_write[b] | exercise_write[b];
    assign mem_waddr[b] = real_write[b] ? write_slot[6:0] : exercise_address;
    assign mem_wdata[b] = write_data;
    assign mem_ren[b] = real_read[b] | exercise_read[b];
    assign mem_raddr[b] = real_read[b] ? read_pointer[6:0] : exercise_read_address;
  end

  // Read in flight, its data on the macro outputs in the next cycle
  logic arriving;
  logic arriving_bank;
  logic arriving_error;
  logic [DATA_W-1:0] arriving_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      held <= 2'd0;
    end else begin
      arriving <= issue;
      held <= held + 2'(issue) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    arriving_bank <= read_pointer[7];
    arriving_error <= slot_error[read_pointer];
  end

  assign arriving_data = arriving_bank ? mem_rdata[7:4] : mem_rdata[3:0];

  // Output register and two skid entries
  logic [1:0] skid_count;
  logic [DATA_W-1:0] skid_data [2];
  logic [1:0] skid_error;
  logic output_load;
  logic from_skid;
  logic arriving_to_output;
  logic arriving_to_skid;
  logic output_clock;
  logic skid_clock;

  assign output_load = ~read_valid | pop;
  assign from_skid = output_load & (skid_count != 2'd0);
  assign arriving_to_output = output_load & (skid_count == 2'd0) & arriving;
  assign arriving_to_skid = arriving & ~arriving_to_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      skid_count <= 2'd0;
      slot_release <= 1'b0;
    end else begin
      if (output_load) begin
        read_valid <= from_skid | arriving;
      end
      skid_count <= skid_count + 2'(arriving_to_skid) - 2'(from_skid);
      slot_release <= pop;
    end
  end

  txg_icg u_output_gate (
    .clk(clk),
    .enable(arriving | (skid_count != 2'd0)),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (from_skid) begin
      read_data <= skid_data[0];
      read_error <= skid_error[0];
    end else if (arriving_to_output) begin
      read_data <= arriving_data;
      read_error <= arriving_error;
    end
  end

  txg_icg u_skid_gate (
    .clk(clk),
    .enable(arriving | from_skid),
    .rst_n(rst_n),
    .force_gates(force_gates),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  // Entry 0 is the older. A take shifts entry 1 down, and an arrival goes
  // into the first entry left free.
  always_ff @(posedge skid_clock) begin
    if (from_skid) begin
      if (arriving_to_skid && skid_count == 2'd1) begin
        skid_data[0] <= arriving_data;
        skid_error[0] <= arriving_error;
      end else begin
        skid_data[0] <= skid_data[1];
        skid_error[0] <= skid_error[1];
      end
      if (arriving_to_skid && skid_count == 2'd2) begin
        skid_data[1] <= arriving_data;
        skid_error[1] <= arriving_error;
      end
    end else if (arriving_to_skid) begin
      if (skid_count == 2'd0) begin
        skid_data[0] <= arriving_data;
        skid_error[0] <= arriving_error;
      end else begin
        skid_data[1] <= arriving_data;
        skid_error[1] <= arriving_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arriving_to_skid && !from_skid && skid_count == 2'd2))
        else $error("reorder buffer output overflow");
      assert (!(write_valid && slot_valid[write_slot]))
        else $error("slot %0d written while it holds unread data", write_slot);
    end
  end

endmodule
