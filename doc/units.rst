TXG units and their interfaces
==============================

This page describes how the units of ``txg`` talk to each other. The signal names are those of the top level (``rtl/txg.sv``) and the records are those of the package (``rtl/txg_pkg.sv``). Every unit runs on ``clk`` with the synchronized core reset ``rst_n`` (active low, synchronous) unless stated. A valid/ready pair transfers on a cycle where both are high, and valid and its data are held until then. A "pulse" is high for exactly one cycle for each event. No output depends combinationally on an input of another unit, except a ready on a valid where stated, so every unit boundary starts or ends at a register.

Memories are not instantiated inside the units. Each unit drives memory ports, and the top level connects them to the wrappers, which add the BIST path and hold the enables off during scan shift. A memory read returns data on the cycle after the edge that takes ``ce`` (``ren``), and a read of a written word in the same cycle returns undefined data. While ``bist_active`` is high, the wrappers ignore the units' ports.

Every unit with a wide group of registers gates its clock with ``txg_icg``. The gate's enable is ORed with ``force_gates`` and with the reset, so every register sees its reset edge.

Doorbell to scheduler
---------------------

``txg_doorbell`` registers ``db_valid`` and ``db_queue`` at the port and drives ``doorbell_valid`` (pulse) and ``doorbell_queue``. The scheduler takes one doorbell every cycle, so ``db_ready`` is high out of reset.

Scheduler and contexts
----------------------

``txg_sched`` holds the pending and enable bits, the per-queue count of packets in flight, and the ring-state memory (two 64-bit words a queue: word 2q is the ring base, word 2q+1 holds size in bits 15:0, avail index in bits 30:16, wrap in bit 31, stage-1 domain in bits 39:32 and VMID in bits 47:40).

* ``walker_free[w]`` is high while context w holds no queue, has no segment queued and no descriptor read outstanding.
* ``assign_valid[w]`` (pulse) gives context w the queue in ``assign_state``, which the scheduler loaded from the ring state. It is given only to a free context. A queue is assigned only when enabled, pending and not held.
* ``walker_started[w]`` is high once context w has queued the first segment of a packet since its last assignment. A context is "loading" from its assignment until then. The scheduler assigns a queue only while no context is loading.
* ``others_loading[w]`` is high while a context other than w is loading, and also while no queue waits for a context (pending, enabled and not held, with no free context to take it). A context at its budget keeps walking while it is high, so it never reloads its own queue when nothing else waits. A context that released its queue at the budget counts as loading until the next assignment, so releases never fall together.
* ``release_valid[w]`` (pulse) returns the queue with its new avail index and wrap in ``release_state[w]`` (the other fields as assigned) and the cause in ``release_cause[w]``. The scheduler writes word 2q+1 back and, for ``RELEASE_BUDGET`` of a queue that is still enabled, sets the pending bit again. A disabled queue is never pending, so the budget release of a queue whose enable was cleared leaves its pending bit clear. For ``RELEASE_ERROR`` the queue was already disabled through the error report. The queue stays held until ``walker_free[w]`` rises.
* ``packet_start_valid`` and ``packet_retire_valid`` are registered on entry to the scheduler, so a retire clears the held bit two cycles later. A commit is checked against the registered held bits.
* The scheduler sets a queue's held bit from its assignment until the holding context is free again, and while its in-flight count is not zero. ``packet_start_valid`` (pulse, from the splitter) with ``packet_start_queue`` increments the count. ``packet_retire_valid`` (pulse, from the completion writer) with ``packet_retire_queue`` decrements it.
* ``lookup_valid``/``lookup_ready`` with ``lookup_queue`` (from the completion writer) asks for a queue's base and domains. ``found_valid`` (pulse) returns ``found_base``, ``found_domain`` and ``found_vmid``, in request order, some cycles later.
* ``commit_valid`` (pulse, from the registers) writes ``commit_state`` (index 0, wrap 1) into both words of the queue. ``commit_done`` (pulse) comes in the cycle in which the commit starts, with ``commit_error`` high if the queue was held (nothing written). A second commit is not sent before ``commit_done``. A commit does not start while ``rst_n`` is asserted, and once started both of its writes go through even if ``rst_n`` comes between them, so a core reset lets through both words or neither.
* ``enable_set`` and ``enable_clear`` (one-cycle masks) change the enable bits. Clearing an enable also clears the pending bit. ``bist_end`` (pulse) clears every enable and pending bit.
* ``error_valid[i]`` with ``error_report[i]`` (from each context, i = w, and from the completion writer, i = WALKERS) disables ``error_report[i].queue``.

Translation
-----------

``txg_xlate`` serves ``REQUESTERS`` = WALKERS + 1 requesters (the contexts, then the completion writer). Each requester raises ``req_valid[i]`` with ``req[i]`` and waits for ``req_ready[i]``. It has at most one request outstanding. The answer comes as ``rsp_valid[i]`` (pulse) with the shared ``rsp``: the host page, ``fault``, and the ``epoch`` of the lookup. A hit answers at most 7 cycles after ``req_valid`` rises when no other requester competes. Misses go to the IOMMU and may be answered much later. Requests of different requesters may be answered out of order.

An answer without fault starts an access of epoch ``rsp.epoch``. When that access ends, its owner pulses ``retire_valid[k]`` with ``retire_epoch[k]``: context w (k = w) for each ring or indirect-table fetch at its last beat or when its beats have been dropped, the AXI4 manager (k = WALKERS) for each buffer segment at the last beat of its last burst, or soon after the splitter takes it without reads, and the completion writer (k = WALKERS + 1) at the B response of each used-descriptor write. A segment that meets an error before its reads are issued still retires (the splitter marks its bursts, or the context retires it if it issues none). ``invalidate_busy`` stays high until the old epoch has no access left. ``ready`` is high once the init sequence has finished.

``txg_xlate_stage`` is one stage's tag and data arrays: 64 sets of four ways, one 256-bit word a set in each array. A stage-1 way holds (valid, IOVA page bits 51:6, stage-1 domain) and the GPA page. A stage-2 way holds (valid, GPA page bits 51:6, VMID) and the HPA page. Memory ports ``mem_*[0..3]`` are stage-1 tags, stage-1 data, stage-2 tags and stage-2 data, in that order.

Descriptor fetches
------------------

Context w raises ``desc_ar_valid[w]`` with a host address (32-byte aligned, the fetch within one 4 KB page and within the ring) and ``desc_ar_beats_minus_one[w]`` (0 to 3). The AXI4 manager issues it with ID 56 + w. Beats return on ``desc_r_valid[w]`` (pulse) with the shared ``desc_r_data``, ``desc_r_error`` and ``desc_r_last``, in issue order, and the context must take them (it reserves window space before it issues). A context has at most eight fetches outstanding.

Segments
--------

Context w offers ``segment[w]`` on ``segment_valid[w]``/``segment_ready[w]``. A segment is a piece of a buffer within one host page: ``page`` and ``offset`` give its host address and ``length`` its bytes (1 to 4096). ``first`` marks a packet's first segment and ``last`` its last. An end marker has length 0 and makes no read. A segment with ``error`` set has no read, ends its packet with the error bit, and is always ``last``. ``write_used``, ``head_index``, ``head_wrap`` and ``buffer_id`` matter on the last segment and form the completion record. ``epoch`` is the epoch of the segment's translation.

The splitter takes a packet's segments from one context until its last, and picks the next context, round robin, among those whose next segment is ``first``. For each segment it:

* pulses ``packet_start_valid`` on a first segment,
* cuts the segment into bursts of at most 16 beats, allocates their ROB slots in order and the next data ID in turn (0 to 55, wrapping), since IDs come back in issue order, and offers each on ``burst_valid``/``burst_ready`` (``burst.retire`` marks the segment's last burst),
* offers a ``stitch_segment`` to the stitcher on ``stitch_valid``/``stitch_ready``, in the same order,
* on the last segment, offers the ``completion`` record on ``completion_valid``/``completion_ready``.

A context offers the first segment of a packet only once the packet's last segment is queued behind it, or its segment queue is nearly full, so the splitter never waits on a chain still being walked. An end marker or a segment with ``error`` set carries no access: its epoch is 0 and it is never retired.

``id_free_valid`` (pulse, from the AXI4 manager) with ``id_free_id`` returns a data ID when its last beat has arrived. ``slot_release`` (pulse, from the ROB) returns one slot each time the stitcher consumes one.

A read error on a data beat stops the reads of its packet. The AXI4 manager reports every errored data beat on ``data_error_valid`` (pulse) with ``data_error_id``, two cycles after it samples the beat. The splitter keeps the first data ID and the burst count of the packet it is on, from the packet's first segment to the next packet's first segment, and a report whose ID lies among them marks the packet failed on the next edge. From then on the splitter issues no read for the packet:

* each later segment is taken as a segment with ``error`` set, so its stitcher record has no slot, and one that carried an access pulses ``skipped_retire_valid`` with ``skipped_retire_epoch``,
* the bursts still to be cut of the segment in hand keep their IDs and slots but go out with ``burst.fill`` set, and make no read.

A report can only name a data ID that is still outstanding, because it comes a cycle before that ID can be freed. The ID cannot have been handed to a newer packet, so a report of an older packet never marks the packet in hand.

AXI4 manager
------------

``txg_axi`` owns every ``m_axi_*`` port with its port registers and skid buffers. It arbitrates AR between the splitter's bursts and the contexts' fetches, round robin. It keeps for each data ID the next ROB slot, and writes each returned data beat with ``rob_write_valid``, ``rob_write_slot``, ``rob_write_data`` and ``rob_write_error`` (from ``rresp``). Data IDs are freed in issue order: when the oldest issued data burst has had its last beat, ``id_free_valid`` pulses with its ID and, for a burst marked ``retire``, ``retire_valid``/``retire_epoch`` pulse. Beats of different IDs may interleave, so a segment's last burst can finish before an earlier one of the same segment, and retiring at that beat would end the old epoch too early. A burst with ``fill`` set makes no AR. The manager writes its beats as read errors in cycles with no beat at the read port, and frees its ID in order like any other, so a fill burst marked ``retire`` retires its segment after the segment's earlier bursts. No burst is taken while a fill is under way. The retires of ``skipped_retire_valid`` are counted per epoch and go out in cycles where no burst retires. Used-descriptor writes come from the completion writer on ``used_valid``/``used_ready`` with ``used_addr``, ``used_data`` and ``used_strb``. B responses return on ``used_response_valid`` (pulse) with ``used_response``.

Reorder buffer
--------------

``txg_rob`` holds 256 slots of 256 bits in two banks of four ``fakeregfile_128x64`` macros (bank = slot bit 7, word = slot bits 6:0), a valid bit and an error bit for each slot. A write sets the slot's valid bit on the same edge that writes the macro, so the slot can be read from the next edge on. The ROB presents the slots in order to the stitcher as a stream: ``read_valid``/``read_ready`` with ``read_data`` and ``read_error``. It reads the head slot ahead into a small output buffer, so the stream can move one slot every cycle. Each slot read clears its valid bit, and each slot taken by the stitcher pulses ``slot_release``.

Stitcher
--------

``txg_stitch`` takes ``stitch_segment`` records in order. For each it takes ``slots`` slots from the ROB stream, takes ``length`` bytes starting at byte ``first_byte`` of the first slot, and appends them to the packet. It emits full beats as soon as 32 bytes are collected and the last beat at the packet's last segment. It owns the ``m_axis_*`` ports with a skid buffer. A slot with ``read_error`` ends the packet with the error bit: the slots left in the packet are read and dropped. A segment with ``error`` ends the packet the same way without reading. ``packet_done`` pulses when the last beat of a packet is taken at the port, and ``stream_beat`` pulses for every beat taken.

Completion writer
-----------------

``txg_complete`` takes ``completion`` records in order and matches each to the next ``packet_done``. For a record with ``write_used`` it looks up the ring base and domains, and once the packet has left (``packet_done``) it translates ring base + 16 x head index and writes the used descriptor. Translating only then keeps an invalidation from waiting behind a stopped stream and from writing through a removed translation. It pulses ``packet_retire_valid`` with the queue when the B response arrives, when the address faults (and reports ``ERROR_USED_FAULT``), or at ``packet_done`` for a record without ``write_used``. A B error reports ``ERROR_USED_WRITE``: the writer looks the ring base up again to report the guest address, then pulses ``error_valid`` and ``packet_retire_valid`` together, so the queue stays held until the error is recorded. ``retire_valid`` still pulses at the B response.

Registers and crossing
----------------------

``txg_apb`` runs on ``apb_clk``. It answers the APB-domain registers itself and sends every access at 0x100 and above through ``txg_cdc_handshake``: ``request`` is {write (bit 48), word address bits 11:2 (bits 47:38), strobes (bits 37:34), reserved (bits 33:32), write data (bits 31:0)} and ``response`` is {error (bit 32), read data (bits 31:0)}. The crossing carries the request as held data qualified by a synchronized toggle, and the response the same way back. ``txg_regs`` receives ``request_valid`` (pulse) and answers with ``request_ack`` (pulse) and ``response`` some cycles later, a commit in the cycle of its ``commit_done``. Both halves of the crossing are reset by ``apb_rst_n`` alone. While the core is in reset, the core half answers an access that ``txg_regs`` has not answered with the error response, so ``txg_apb`` always waits for the answer, and an access that the core carried out just before its reset still completes normally.

Test
----

``txg_tap`` runs on ``jtag_tck`` with asynchronous reset from ``jtag_trst_n``. ``bist_run`` is a level from its BIST control register. ``txg_mbist`` synchronizes it, runs when it rises and aborts when it falls, when ``jtag_rst_n`` (the TAP reset synchronized into the core) is asserted, or when the core is reset. The synchronizer and the last seen level are reset by ``jtag_rst_n`` alone, and the level holds through a core reset, so a core reset does not start a run. It drives ``bist_active`` while it runs, pulses ``bist_end`` when a run ends or is aborted, and holds ``bist_done`` and ``bist_fail`` until the next run. ``txg_tap`` synchronizes ``bist_done`` into ``jtag_tck`` and reads ``bist_fail`` only while that synchronized bit is set.

The BIST buses drive every macro of a kind together: ``cache_*`` the four 64x256 macros, ``ring_*`` the ring-state macro and ``rob_*`` the eight register files. The read data of each macro comes back separately.
