// AXI4-Stream sink: back-pressure, beat rules and packet assembly
module txg_tb_sink
  import txg_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tvalid,
  output logic tready,
  input  logic [255:0] tdata,
  input  logic [31:0] tkeep,
  input  logic tlast,
  input  logic [5:0] tdest,
  input  logic [0:0] tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  // Ready, set on the edge and driven a delay later
  logic tready_q;

  assign #(CORE_DRIVE_DELAY) tready = tready_q;

  bit [7:0] bytes[$];
  bit in_packet = 0;
  bit [5:0] packet_dest = 0;

  bit waiting = 0;
  beat_t held_data = 0;
  bit [31:0] held_keep = 0;
  bit held_last = 0;
  bit [5:0] held_dest = 0;
  bit held_user = 0;

  initial begin
    tready_q = 0;
  end

  task automatic take_beat();
    if (in_packet && tdest != packet_dest) begin
      bench::fail($sformatf("tdest changed from %0d to %0d inside a packet", packet_dest, tdest));
    end
    if (!in_packet) begin
      packet_dest = tdest;
      in_packet = 1;
    end
    stream_beats++;
    if (!tlast) begin
      if (tkeep != '1) begin
        bench::fail($sformatf("queue %0d: tkeep %h on a beat before the last", tdest, tkeep));
      end
      if (tuser[0]) begin
        bench::fail($sformatf("queue %0d: tuser set before the last beat", tdest));
      end
    end else begin
      if ((tkeep & (tkeep + 32'h1)) != 0) begin
        bench::fail($sformatf("queue %0d: last tkeep %h is not a run of ones from bit 0", tdest, tkeep));
      end
      if (tkeep == 0 && bytes.size() != 0) begin
        bench::fail($sformatf("queue %0d: empty last beat after %0d bytes", tdest, bytes.size()));
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (tkeep[i]) begin
        bytes.push_back(tdata[i*8 +: 8]);
      end
    end
    if (tlast) begin
      bench::check_packet(int'(packet_dest), bytes, tuser[0]);
      bytes.delete();
      in_packet = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // A packet cut by the core reset is abandoned
      bytes.delete();
      in_packet = 0;
      waiting = 0;
    end else begin
      if (monitors_on && waiting
          && (!tvalid || tdata != held_data || tkeep != held_keep || tlast != held_last
              || tdest != held_dest || tuser[0] != held_user)) begin
        bench::fail("stream beat changed before it was taken");
      end
      if (monitors_on && tvalid && tready_q) begin
        take_beat();
      end
      waiting = tvalid && !tready_q;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_dest = tdest;
      held_user = tuser[0];
    end
    tready_q <= bench::chance(stream_ready_percent) && !stream_hold;
  end

endmodule
