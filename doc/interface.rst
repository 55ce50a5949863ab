TXG interface
=============

This page gives what is seen at the ports and registers of ``txg``: the signals, the transfers on each port, the registers, what each reset does, and the outcome wherever two requests meet on one address or resource. The testbench and the reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 833 ps in the 1.2 GHz grade and 943 ps in the 1.06 GHz grade. Every port below except APB and the TAP is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low.
   * - ``jtag_tck``
     - in
     - TAP clock, 20 ns or slower, asynchronous to both. It may be stopped.
   * - ``jtag_trst_n``
     - in
     - TAP reset, active low. It acts without a ``jtag_tck`` edge and must be asserted at power-up.

Each synchronized reset takes effect within three cycles of its own clock after the input falls, and the logic leaves reset three cycles after the input rises. A reset input must stay low for at least three cycles of every clock that samples it: ``rst_n`` and ``apb_rst_n`` for three ``apb_clk`` cycles (30 ns), because the APB half of the register crossing samples both, and ``jtag_trst_n`` for three ``clk`` cycles. A port accepts its first transfer in the first cycle after its reset ends and none while the logic behind it is in reset.

Doorbell
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``db_valid``
     - in
     - A doorbell is offered.
   * - ``db_ready``
     - out
     - Low in core reset, otherwise high. A doorbell is taken on a cycle where both are high.
   * - ``db_queue[5:0]``
     - in
     - The queue to wake.

A doorbell sets the queue's pending bit if the queue is enabled and is dropped otherwise. Doorbells may be repeated. A queue with its pending bit set is assigned to a free walker context in round-robin order, which clears the bit. A doorbell taken in the same cycle as that assignment leaves the bit set.

AXI4 manager
------------

All bursts are INCR with 32-byte beats. ARSIZE, ARBURST, AWSIZE, AWBURST, AWLEN, AWID, WLAST and the cache and protection fields are not ports, and the system ties them to size 32 bytes, INCR, single beat, ID 0 and last.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake.
   * - ``m_axi_arid[5:0]``
     - out
     - IDs 0 to 55 carry data bursts, 56 + n the descriptor fetches of context n.
   * - ``m_axi_araddr[63:0]``
     - out
     - Host physical address, 32-byte aligned, so bits 4:0 are 0.
   * - ``m_axi_arlen[7:0]``
     - out
     - Beats minus one, at most 15, so bits 7:4 are 0.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake. ``m_axi_rready`` is low in core reset and otherwise high.
   * - ``m_axi_rid[5:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in
     - Read data. Beats of different IDs may interleave. Beats of one ID return in order.
   * - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awaddr[63:0]``
     - out, in, out
     - Write address of a used descriptor, 32-byte aligned.
   * - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``
     - out, in, out, out
     - Write data, one beat. The descriptor is written in both 16-byte halves of ``m_axi_wdata`` and ``m_axi_wstrb`` selects one half (``0000ffff`` or ``ffff0000``).
   * - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bresp[1:0]``
     - in, out, in
     - Write response. ``m_axi_bready`` is low in core reset and otherwise high.

No burst crosses a 4 KB boundary. A data ID is not reused until the last beat of its burst has returned. The descriptor ID of a context has at most eight fetches outstanding and returns them in order. AW and W of a used descriptor are offered in the same cycle and each is held until it is taken. Used-descriptor writes share one ID, so their B responses return in order. Up to 32 may be outstanding. Any ``rresp`` or ``bresp`` other than OKAY (``00``) or EXOKAY (``01``) is an error.

AXI4-Stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - Beat handshake. ``m_axis_tvalid`` is low in core reset. A beat is held until it is taken.
   * - ``m_axis_tdata[255:0]``
     - out
     - Packet bytes, byte 0 of the packet in bits 7:0 of its first beat.
   * - ``m_axis_tkeep[31:0]``
     - out
     - All ones on every beat but the last. On the last beat, a run of ones from bit 0 (``0`` for an empty packet).
   * - ``m_axis_tlast``
     - out
     - Last beat of the packet.
   * - ``m_axis_tdest[5:0]``
     - out
     - Queue of the packet, the same on every beat.
   * - ``m_axis_tuser[0]``
     - out
     - Error, valid on the last beat and 0 on the others.

A packet is the concatenation of the buffers of one descriptor chain, in chain order. Packets of one queue leave in ring order. Packets never interleave, and the order between queues is free. A packet with no byte (a translation fault on its first byte, or only zero-length buffers) is one beat with ``m_axis_tkeep`` 0 and ``m_axis_tlast`` high. A packet that meets an error ends early with ``m_axis_tuser[0]`` high on its last beat, and the bytes it has delivered are a prefix of the chain's data (possibly empty). Which prefix is delivered is free.

IOMMU
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``iommu_req_valid``, ``iommu_req_ready``
     - out, in
     - Request handshake.
   * - ``iommu_req_tag[1:0]``
     - out
     - Tag of the request. At most four requests are outstanding, one for each tag.
   * - ``iommu_req_stage``
     - out
     - 0 asks stage 1 (IOVA page to GPA page), 1 asks stage 2 (GPA page to HPA page).
   * - ``iommu_req_page[51:0]``
     - out
     - The 4 KB page number to translate.
   * - ``iommu_req_domain[7:0]``
     - out
     - Stage-1 domain for stage 1, VMID for stage 2.
   * - ``iommu_rsp_valid``, ``iommu_rsp_ready``
     - in, out
     - Response handshake. ``iommu_rsp_ready`` is low in core reset and otherwise high.
   * - ``iommu_rsp_tag[1:0]``, ``iommu_rsp_page[51:0]``, ``iommu_rsp_fault``
     - in
     - The answer to the request with that tag, in any order: the translated page, or a fault.

Nested translation
------------------

Every guest address is an IOVA and is translated in 4 KB pages: ring fetches, indirect tables, buffers and used-descriptor writes. Stage 1 maps (IOVA page, stage-1 domain) to a GPA page and stage 2 maps (GPA page, VMID) to an HPA page, each through a 4-way cache of 256 entries. A lookup that hits in both stages returns its host page at most 7 cycles after it enters. A miss asks the IOMMU, installs the answer and looks up again. A fault is not cached. A stage-1 fault or a stage-2 fault makes the access fail as a translation fault.

The caches are cleared by an init sequence after core reset and after a BIST run ends or is aborted. Lookups wait until it has finished (``XLATE_STATUS.READY``), which takes about 70 cycles.

An invalidation (``INVALIDATE``) clears all entries, those of one stage-1 domain, or those of one VMID. New lookups are held, lookups already in the pipeline finish, the translation epoch flips, and every matching entry is cleared while lookups stay held. Lookups then go on. Each access translated before the flip belongs to the old epoch: a buffer read until its last data beat, a ring or indirect-table read until its last beat, a used-descriptor write until its B response, and an IOMMU miss until its answer. The answer to an old-epoch miss is not installed, and the access looks up again. ``XLATE_STATUS.INVALIDATE_BUSY`` falls when no old-epoch access is left. From then on no access uses a translation that the invalidation removed.

Descriptor processing
---------------------

Descriptors are 16 bytes, little-endian: address (64 bits) at byte 0, length (32 bits) at byte 8, buffer ID (16 bits) at byte 12 and flags (16 bits) at byte 14. The flags used are NEXT (bit 0), INDIRECT (bit 2), AVAIL (bit 7) and USED (bit 15). WRITE (bit 1) and the other bits are ignored. A descriptor is available when AVAIL equals the queue's wrap counter and USED does not.

A queue is walked by one context at a time from its avail index. A chain runs from its head to the first descriptor without NEXT. A descriptor with INDIRECT points to a table of length / 16 descriptors, which form the rest of the chain in table order (NEXT is ignored inside a table). Each descriptor's buffer becomes part of the packet. A zero-length buffer adds nothing and makes no read. A chain of n ring descriptors advances the avail index by n, wrapping at the ring size and flipping the wrap counter each time it wraps.

When the packet has left, the used descriptor is written to the slot of the chain's head (ring base + 16 x head index, translated): address 0, length 0, buffer ID of the chain's last ring descriptor, and flags with AVAIL and USED both equal to the head's wrap counter and all other bits 0. Used descriptors of one queue are written in ring order.

A context releases its queue when the next head is not available, at the end of the chain that reaches 256 descriptors (the budget, counted in ring descriptors), or on a chain abort. A budget release happens only while another queue is pending, enabled and not held. It sets the queue's pending bit again, so the queue goes to the back of the round robin. A disabled queue is never pending, so the budget release of a queue whose enable was cleared leaves its pending bit clear, and the queue needs a doorbell once it is enabled again. The avail index and wrap counter are written back to the ring state at release.

Errors
------

.. list-table::
   :header-rows: 1

   * - Event
     - Stream
     - Used descriptor
     - Queue
   * - Read error (``rresp``) on a descriptor or indirect-table beat
     - Chain aborted: the open packet ends with the error bit
     - Not written
     - Disabled, ``ERROR_INFO`` cause 1
   * - Chain descriptor still unavailable after one refetch
     - Chain aborted
     - Not written
     - Disabled, cause 2
   * - Chain longer than the ring (its ``size``-th ring descriptor has NEXT, and ``ERROR_ADDR`` is that descriptor's address)
     - Chain aborted
     - Not written
     - Disabled, cause 3
   * - Translation fault on a ring or indirect-table page
     - Chain aborted
     - Not written
     - Disabled, cause 4
   * - Indirect table of length 0 or not a multiple of 16, at an address that is not a multiple of 16, an indirect descriptor inside a table, or INDIRECT with NEXT
     - Chain aborted
     - Not written
     - Disabled, cause 7
   * - Translation fault on a buffer page
     - Packet ends early with the error bit
     - Written
     - Stays enabled
   * - Read error on a buffer beat
     - Packet ends early with the error bit
     - Written
     - Stays enabled
   * - Translation fault on the used-descriptor address
     - Already sent
     - Not written
     - Disabled, cause 5
   * - Write error (``bresp``) on the used descriptor
     - Already sent
     - Written, failed
     - Disabled, cause 6

A chain whose head descriptor could not be read (a fault or read error before any packet opened) disables the queue with no packet on the stream. A chain aborted after its head was taken closes its packet with the error bit, and no used descriptor is written for it. The address recorded in ``ERROR_ADDR`` is the guest address of the failing descriptor or used descriptor. For a read error or translation fault on an indirect table, or a malformed table, it is the table's address. For an indirect descriptor inside a table it is that entry's address, and for INDIRECT with NEXT the ring descriptor's address.

A read error or translation fault on descriptors that the window fetched but no chain takes is ignored. They are fetched again when a chain reaches them.

Queue ownership
---------------

A queue is held from its assignment to a context until that context is free again (all its segments have passed the splitter and none of its descriptor reads is outstanding), and while any of its packets lies between the splitter and the B response of its used-descriptor write, or the last beat of a packet that writes none. ``QUEUE_HELD`` shows it. A held queue is not assigned again. ``QUEUE_COMMIT`` of a held queue completes with PSLVERR and has no effect.

Registers
---------

APB4 subordinate, 32-bit data, byte addresses, word aligned. ``apb_pstrb`` must be all ones on writes. Writes with any other strobe, and writes to read-only or unlisted addresses, are ignored and complete without PSLVERR, unless they fall at 0x100 and above while the core is in reset (below). Unlisted addresses, write-only registers and bits outside the listed fields read 0. ``apb_pready`` is low while ``apb_rst_n`` is asserted. Registers at 0x100 and above live in the core clock domain and are reached through a handshake crossing, so an access takes about ten APB cycles. An access to them while the core is in reset, or cut by a core reset before the core has carried it out, completes with PSLVERR, has no effect and reads 0. One that the core carried out before its reset completes normally, even though its answer crosses back after the reset. A ``QUEUE_COMMIT`` writes both words of the ring state or neither, so its outcome always tells whether the new ring is in place.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54584702
     - Block identifier (bits 31:8) and version (bits 7:0).
   * - 0x004
     - ``APB_STATUS``
     - RO
     - 0
     - Bit 0: the core is in reset.
   * - 0x100
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``FORCE_GATES``: every clock gate open. Bit 1 ``EXERCISE_MACROS``: idle macros are read at a rotating address and idle reorder-buffer slots are written, each cycle. Both exist for the power workload and do not change function.
   * - 0x104
     - ``XLATE_STATUS``
     - RO, bit 2 RW1C
     - 0
     - Bit 0 ``READY``: the caches are initialized. Bit 1 ``INVALIDATE_BUSY``. Bit 2 ``INVALIDATE_DONE``: an invalidation has ended (see below). Write 1 to bit 2 to clear it. Other bits of a write are ignored.
   * - 0x108
     - ``INVALIDATE``
     - WO
     -
     - Bits 1:0 kind (0 all, 1 stage-1 domain, 2 VMID), bits 15:8 the domain or VMID. Kind 3, or a write while ``INVALIDATE_BUSY`` is set, completes with PSLVERR and has no effect.
   * - 0x110
     - ``QUEUE_BASE_LO``
     - RW
     - 0
     - Staged ring base, bits 31:0 (bits 3:0 must be 0).
   * - 0x114
     - ``QUEUE_BASE_HI``
     - RW
     - 0
     - Staged ring base, bits 63:32.
   * - 0x118
     - ``QUEUE_SIZE``
     - RW
     - 0
     - Staged ring size in descriptors, bits 15:0, from 1 to 32768.
   * - 0x11C
     - ``QUEUE_DOMAIN``
     - RW
     - 0
     - Staged stage-1 domain (bits 7:0) and VMID (bits 15:8).
   * - 0x120
     - ``QUEUE_COMMIT``
     - WO
     -
     - Bits 5:0 name a queue. Writes the staged base, size and domains into its ring state with avail index 0 and wrap counter 1. A held queue, a size of 0 or over 32768, or a base with bits 3:0 set completes with PSLVERR and has no effect.
   * - 0x130, 0x134
     - ``QUEUE_ENABLE``
     - RO
     - 0
     - Enable bits of queues 31:0 and 63:32.
   * - 0x138, 0x13C
     - ``QUEUE_ENABLE_SET``
     - W1S
     -
     - Set enable bits.
   * - 0x140, 0x144
     - ``QUEUE_ENABLE_CLEAR``
     - W1C
     -
     - Clear enable bits. A cleared queue is not assigned again. A context walking it goes on until it releases it, and a pending bit is cleared with the enable.
   * - 0x148, 0x14C
     - ``QUEUE_PENDING``
     - RO
     - 0
     - Pending bits.
   * - 0x150, 0x154
     - ``QUEUE_HELD``
     - RO
     - 0
     - Held bits.
   * - 0x158, 0x15C
     - ``QUEUE_ERROR``
     - RW1C
     - 0
     - Set when a queue is disabled by an error. Write 1 to clear.
   * - 0x160
     - ``ERROR_INFO``
     - RW1C
     - 0
     - The first error since the register was cleared: bits 5:0 queue, bits 10:8 cause, bit 31 valid. Writing 1 to bit 31 clears it, with ``ERROR_ADDR``, to 0 and lets the next error be recorded.
   * - 0x164, 0x168
     - ``ERROR_ADDR``
     - RO
     - 0
     - Guest address of the recorded error, bits 31:0 and 63:32.
   * - 0x170
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0: ``irq`` is high while this bit is set and any ``QUEUE_ERROR`` bit is set. Bit 1: ``irq`` is high while this bit and ``XLATE_STATUS.INVALIDATE_DONE`` are set.
   * - 0x180
     - ``PACKET_COUNT``
     - RO
     - 0
     - Packets sent on the stream, wrapping at 2^32.
   * - 0x184
     - ``BEAT_COUNT``
     - RO
     - 0
     - Stream beats sent, wrapping at 2^32.

``XLATE_STATUS.INVALIDATE_DONE`` is set in the cycle after ``INVALIDATE_BUSY`` falls, so software can wait for an invalidation on ``irq`` instead of polling. The bit stays set until software writes 1 to it. A write that clears it in the same cycle as an invalidation ends leaves it set, so no end is lost. A read of ``XLATE_STATUS`` in the cycle in which the bit is set may return it either way. ``rst_n`` clears the bit, its enable and the history of ``INVALIDATE_BUSY``, so an invalidation cut by a core reset does not set it. ``apb_rst_n`` and ``jtag_trst_n`` leave it as it is. ``irq`` follows the bit and its enable one core cycle later.

The ring state of every queue is undefined after power-up and after a BIST run, finished or aborted, and the queue enable and pending bits are cleared at the end or abort of a BIST run. A queue must be committed before it is enabled.

APB ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - APB4 request.
   * - ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - APB4 completion.
   * - ``irq``
     - out
     - Level interrupt in the core clock domain.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - in, in, out
     - IEEE 1149.1 TAP. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``.
   * - ``scan_en``
     - in
     - Scan shift enable. It also holds every macro's enables off.
   * - ``test_mode``
     - in
     - Scan test mode: the synchronized resets follow their input pins directly.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains over the functional flip-flops, each within one clock domain.

The TAP has a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x0A7A0001 (selected at reset)
   * - ``BIST_CONTROL``
     - 0010
     - 1 bit: 1 starts a run, 0 aborts it or ends a finished one
   * - ``BIST_STATUS``
     - 0011
     - 15 bits: bit 0 done, bit 1 pass, bits 14:2 a fail bit for each macro (cache macros 0 to 3, ring state 4, reorder buffer 5 to 12)
   * - ``BYPASS``
     - 1111
     - 1 bit

Memory BIST runs a March C- over all 13 macros at the core clock, with the core idle, and takes about 2,000 core cycles. ``jtag_trst_n`` resets the TAP and its BIST control without a ``jtag_tck`` edge and aborts a run. The macros then go through their init as after a BIST run.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the core logic. AXI4, AXI4-Stream, doorbell and IOMMU transactions in flight are abandoned, and their partners, which share the core clock and reset, abandon them too. Core registers, enables, pending bits and counters return to their reset values. The ring state is kept. A BIST run is aborted and ``BIST_STATUS`` cleared, and a new run needs a 0 and then a 1 in ``BIST_CONTROL``. APB-domain registers answer normally, ``APB_STATUS`` bit 0 is set, and core-register accesses made during the reset complete with PSLVERR. One that the reset cuts is answered as section Registers says.
   * - ``apb_rst_n``
     - Resets the APB registers and the APB half of the register crossing, and the core half too, so a half-finished access is dropped and never repeated. The core goes on with the configuration it holds.
   * - ``jtag_trst_n``
     - Resets the TAP and aborts a BIST run. The core logic is not otherwise affected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Pending bit
     - A doorbell and the assignment that clears it, in one cycle
     - The bit stays set.
   * - Queue
     - ``QUEUE_COMMIT`` and its assignment or a held packet
     - The commit fails with PSLVERR while the queue is held. Otherwise it takes effect before any later assignment.
   * - Ring-state memory
     - Release write-back, assignment load, ``QUEUE_COMMIT``, used-descriptor base lookup
     - Served one at a time. Their order is free and none is lost.
   * - Translation caches
     - Lookup, fill and invalidation
     - A fill and a lookup on one cycle are served in turn. Lookups are held during an invalidation as described above.
   * - Reorder-buffer slot
     - Write of returned data and read by the stitcher
     - A slot is read one cycle after it is written at the earliest, and a slot is reused only after it has been read.
   * - Invalidation
     - A second ``INVALIDATE`` while busy
     - PSLVERR, no effect.
   * - ``XLATE_STATUS.INVALIDATE_DONE``
     - The end of an invalidation and a write of 1 that clears the bit, in one cycle
     - The bit stays set.
   * - APB and core reset
     - An access to a core register in the first cycle after ``rst_n`` asserts or ends, or one that ``rst_n`` cuts
     - PSLVERR with no effect while the core is in reset, and for a cut access that the core has not carried out. A cut access that the core has carried out completes normally. Once ``APB_STATUS`` bit 0 is clear, accesses work normally.
