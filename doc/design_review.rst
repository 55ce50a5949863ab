TXG design review
=================

The plan was reviewed before design work started by three reviewers who had no part in it and who got only the requirements and the plan. They set out to break it, each looking for one kind of fault: ordinary operation, then limits, errors and mode changes, then budgets. Each worked concrete cases through the plan step by step and reported only faults that it could show with a failing case. A second round, run the same way, found six more cases. The plan was fixed after each round, and *TXG specification* states the rules as they now stand.

Findings DR-01 to DR-17 come from the first round and DR-18 to DR-23 from the second.

The plan of release 1.2, the spare and revision cells of the base and the engineering change (*TXG engineering change 1*), changes the architecture, so it was reviewed in the same way by one reviewer who had no part in it and who got the requirements, the specification and the plan. It worked cases through the spares within reach of the changed logic, the clock and hold of a spare flop on the tree, the interrupt at each reset alone and in mid-traffic, metal-only routing under the M7 reservation and the straps, and scan. Findings DR-28 to DR-31 come from that review.

The plan of release 1.3, the 1.2 GHz speed grade on the same layout (*TXG specification*, section Speed grades), was reviewed in the same way by one reviewer who had no part in it and who got the requirements, the specification and the plan. It worked cases through a path class that the budget might have missed, the input ports at their new budgets, hold at FF after upsizing and lower threshold voltages, IR at the grade's power, the clock tree's latency against the ports, scan shift and BIST at the grade, and the fixed items. Findings DR-32 to DR-39 come from that review.

Every finding but DR-30 is covered by a run of the testbench or by a check, named in the last column. Bench runs are named by their plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A queue with 40 packets gets one doorbell. Its context gives it up at the descriptor budget while the pending bit is 0, so packets 32 to 39 are never sent.
     - Serious
     - A budget release of an enabled queue sets the pending bit again. The release is skipped while no other queue is waiting.
     - ``+test=budget``
   * - DR-02
     - A context releases its queue while a prefetch is still in flight and is given queue 7. The stale beats return first on the same ID and are read as queue 7's descriptors.
     - Serious
     - A context is free only when none of its descriptor reads is outstanding. Unwanted beats are dropped by count.
     - ``+test=budget``, Murphi models
   * - DR-03
     - A ring of 256 at a 4 KB base with its head at 250 fetches 8 descriptors across 4 KB, which is an illegal burst, and reads past the ring's end. Rings of 1 and 2 descriptors read foreign words on every lap.
     - Serious
     - Fetches are cut at the ring's end and at 4 KB, so each is 1 to 8 descriptors. Window entries carry ring index and wrap.
     - ``+test=basic``, the 4 KB check at the AXI4 port in every run, Murphi models at ring sizes 1 and 2
   * - DR-04
     - An indirect table at IOVA 0x1000_0000 is read as if it were a host address. Ring fetches and used-descriptor writes were also left untranslated.
     - Serious
     - Every guest address is translated page by page: ring, indirect table, buffer and used descriptor.
     - ``+test=basic`` with IOVA, GPA and HPA all different
   * - DR-05
     - Two-buffer packets of 256 bytes need 0.219 bursts a cycle over a 207-cycle ID lifetime, that is 45 IDs. With 32 IDs the stream stops at 0.62 beats a cycle.
     - Serious
     - IDs 0 to 55 carry data and IDs 56 to 63 descriptor fetches. The throughput run includes two-buffer packets.
     - ``+test=throughput``
   * - DR-06
     - A chain whose continuation read fails, or whose next descriptor never becomes available, leaves the splitter inside an open packet. Every queue stops, and the next queue's data could join the open packet.
     - Serious
     - The chain is aborted. An end marker with the error flag closes the packet with ``tlast`` and the error bit, no used descriptor is written, the queue is disabled and the address recorded.
     - ``+test=errors``, Murphi models
   * - DR-07
     - An invalidation reports done while segments translated with the old mapping wait behind a full reorder buffer. The page, now given to another VM, is then read out on the old queue.
     - Serious
     - A translation epoch on every segment. Old-epoch fills are dropped and looked up again, and done waits until no old-epoch segment is queued or has reads outstanding.
     - ``+test=invalidate``, Murphi models
   * - DR-08
     - Software disables a queue, sees that no context holds it and rewrites its base while 20 of its packets are still in the stitcher. Their used descriptors land in the new ring.
     - Serious
     - A count per queue from the splitter to the B response. The queue is held while the count is not zero, a commit to a held queue gets PSLVERR and no effect, and a status register shows held queues.
     - ``+test=config``
   * - DR-09
     - A register behind a clock gate whose enable resets to 0 never sees a reset edge, so ``m_axi_arvalid`` is unknown after reset.
     - Serious
     - A clock gate is open while its domain's synchronized reset is asserted.
     - Sign-off's gate-level runs from random starts and its lost-reset mutants, ``+test=resets``. The four-state run does not show this fault: with ``~rst_n`` taken out of ``txg_icg`` it still passed, because an unknown gate enable still lets the reset edge through in four states.
   * - DR-10
     - All four contexts reach their budget within 37 cycles and reload together for about 215 cycles, so the stream falls to about 0.81 beats a cycle.
     - Serious
     - Only one context loads at a time, and a context at its budget keeps walking until the loading one has a packet start. The window holds 12 to 16 descriptors and is refilled a beat at a time.
     - ``+test=throughput`` over a window with several budget releases
   * - DR-11
     - Sign-off's power takes the macros' Liberty energy, about 77 mW of macro power with the reorder buffer near 16 W/mm2. Its 2.4% limit would then mean about 1.1% at the specification's power.
     - Serious
     - The flow and sign-off read run-time Liberty copies whose internal power gives the specification's energy an access, with the timing unchanged. A reorder-buffer macro read and written in a cycle takes 2.4 mW.
     - ``+test=virus`` as the workload of sign-off's power and IR checks, and the IR script, which prints macro power for each instance
   * - DR-12
     - An APB write cut by a core reset could be dropped silently, repeated, or hang the bus, and a long core reset held APB.
     - Minor
     - An access made while the core is in reset completes at once with PSLVERR, has no effect and reads 0. An access that the reset cuts gets PSLVERR with no effect if the core had not carried it out, and completes normally if it had. A ``QUEUE_COMMIT`` writes both words of the ring state or neither.
     - ``+test=resets``, APB access in the first cycle after ``rst_n`` asserts and after it ends, and its sweep of a ``QUEUE_COMMIT`` cut by ``rst_n`` at each core cycle from 0 to 80 after the commit's setup phase
   * - DR-13
     - A one-descriptor packet that faults on its first page has no data beat, so it gets no ``tlast`` and no completion, and the ring stops at that slot.
     - Minor
     - Such a packet leaves as one beat with ``tkeep`` all 0 and ``tlast``, and its completion fires on that beat. Zero-length buffers make no read.
     - ``+test=errors``
   * - DR-14
     - After BIST the ring state holds base 0 and size 0 with queues still enabled, so a doorbell walks from address 0 for ever.
     - Minor
     - The end or abort of a BIST run clears queue enables and pending bits.
     - ``+test=bist``, doorbell after BIST without a new commit
   * - DR-15
     - One busy queue gets at most a third of the target on one context.
     - Minor
     - The throughput target is stated for at least four busy queues.
     - ``+test=throughput``, as defined in the specification
   * - DR-16
     - At a 200-cycle latency the power workload leaves the stitcher idle 84% of cycles.
     - Minor
     - The power workload uses a latency of 24 cycles or less and 33 to 63 byte buffers at varying offsets.
     - ``+test=virus`` and its activity report of the stitcher
   * - DR-17
     - With ``scan_en`` held at 1 in the flow, the timer passes no edge through an ICG, so shift hold is never repaired.
     - Minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and sign-off's mode files hold them.
     - Sign-off hold slack in ``shift`` mode
   * - DR-18
     - A queue released at its budget is given to a second context while the first context's packets still wait for the splitter. Packets of that queue can then leave out of ring order, and APB can rewrite its base with packets unsent.
     - Serious
     - The queue stays held from its assignment until the releasing context is free, and while its count of packets in flight is not zero. It is not assigned again while held, and commits to it get PSLVERR.
     - ``+test=config``, ``+test=budget``
   * - DR-19
     - A lookup made during the invalidation sweep hits an entry that the sweep has not reached yet and marks it with the new epoch, so a stale translation survives.
     - Serious
     - New lookups are held, the lookups in the pipeline finish with the old epoch, the epoch flips and the sweep runs with lookups still held. Lookups resume after the sweep.
     - ``+test=invalidate``
   * - DR-20
     - Done is reported while used-descriptor writes, ring or table reads, or IOMMU misses of the old epoch are still out. After two flips an old fill matches the epoch again and is installed.
     - Serious
     - Every translated access carries its epoch until it ends (last beat, B response or fill). Done, and the next invalidation, wait until nothing of the old epoch is left. An invalidation written while one is busy gets PSLVERR and has no effect.
     - ``+test=invalidate``
   * - DR-21
     - With every reset synchronous, the TAP cannot be reset while ``jtag_tck`` is stopped, so BIST can start by itself at power-up.
     - Serious
     - The TAP and its BIST control registers are non-scan flip-flops cleared directly by ``jtag_trst_n``, as IEEE 1149.1 TRST acts without TCK. They lie outside the scan chains.
     - ``+test=bist``, ``jtag_trst_n`` pulsed with ``jtag_tck`` stopped
   * - DR-22
     - An aborted chain, or a used-descriptor address that faults, leaves the queue's count of packets in flight above zero for ever, so the queue stays held.
     - Serious
     - A packet with no used-descriptor write lowers the count when its last beat leaves. A fault on the used-descriptor address lowers it too, disables the queue and records the address.
     - ``+test=errors``, ``+test=config``
   * - DR-23
     - Prefetches discarded at budget releases push R past its capacity when more queues than contexts are busy. With a budget of 32 descriptors the stream reaches about 0.86 beats a cycle with eight busy queues.
     - Serious
     - The budget is 256 descriptors, counted in whole chains. The throughput run uses eight busy queues on four contexts, so budget releases fall inside the measured window.
     - ``+test=throughput``

Model checking
--------------

The queue ownership rules, ring fetches and translation epochs are checked by small Murphi models at the smallest sizes where requests collide (``make model``, outside CI). *Protocol models and reference model* gives what each model covers and leaves out. Their findings are below, in the same form as the review's.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - On a ring of one descriptor with a window of two, the context prefetches the slot of the lap after next while the used write of two laps back is still out. If memory samples that read early, the old descriptor's wrap bit matches and its packet is sent twice.
     - Serious
     - The window never holds or requests more than one lap of the ring ahead of the next descriptor to examine, with an assertion in the context.
     - ``ring_1``, ``laps.json``, the context's assertion
   * - DR-25
     - A queue commit in the same cycle as the assignment that loads the queue. The load reads the old ring state and the context later writes its index back over the new configuration.
     - Serious
     - A queue whose commit is in progress is not assigned until both words are written. The scheduler already served commits first, and an assertion now states it.
     - ``walker`` model, ``+test=config``, the scheduler's assertion
   * - DR-26
     - A context is released while a translation miss for its next ring fetch is out, then given another queue, and takes the late answer as the new queue's ring translation.
     - Serious
     - A context is free only with no translation request outstanding. The context already waited, and an assertion now states it.
     - ``walker`` model, ``release.json``, the context's assertion
   * - DR-27
     - The epoch is attached as a lookup leaves the pipeline, so a lookup that read a removed entry leaves with the new epoch if the flip comes first.
     - Serious
     - As DR-19: the pipeline drains before the epoch flips.
     - ``walker_invalidate`` model, ``invalidate.json``, ``+test=invalidate``
   * - DR-28
     - In the routed base each bit of ``response[2:1]`` reaches the register crossing through one inverter, which also feeds the register's own hold multiplexer. The change's script stopped there, and the join it planned, an AND of the two inverted outputs, had the wrong polarity for the one branch, a buffer, that feeds only ``response_held``. Joined at the inverter instead, every read after an ``XLATE_STATUS`` read with ``INVALIDATE_DONE`` set would have returned bit 2 set.
     - Serious
     - The script walks buffers and inverters until a load leads to ``response_held`` alone, and chooses the join by that load's polarity. Here it is a NAND of the two inverted outputs, an OAI22 with one input of each pair on its tie, on the buffer's input.
     - equiv of the changed netlist with the patched RTL, ``+test=sweep +then=invalidate_irq`` on the changed netlist
   * - DR-29
     - The core reset net that the script takes is driven by a repair INVx1. The seven new reset pins and their wire gave it a transition of 265 ps at SS (the limit is 320 ps), and a base reset path through it kept only 75 ps of slack.
     - Moderate
     - The new logic reads the reset through a spare BUFx3 beside that driver. The driver's net is at 128 ps, and that base path has 178 ps.
     - the script's report of the slowest changed net (176.6 ps), sign-off timing and electrical of the change
   * - DR-30
     - The specification said that the change's registers are scan-tested, since their flops stay on the chains. The project's scan check only shifts, so a stuck-at fault on the OR in front of ``irq``, or on any other gate of the change, fails no test that runs on silicon.
     - Minor
     - The specification says that shift reaches the change's flops and that its logic is tested by the bench alone. Capture patterns stay open.
     - Not covered: the block has no capture patterns
   * - DR-31
     - The plan gave the change 36 gates. The script maps 33 gates and five flops, and took 44 spares with its buffers (45 with the buffer of DR-29).
     - Minor
     - The plan gives the counts of the script's map of spares.
     - ``eco_map.tsv`` and the script's count of spares taken
   * - DR-32
     - The IOMMU budget shrinks from 519 to 458 ps with the period, but the chip's wire to the IOMMU's walker across the die does not get faster. The worst IOMMU input, ``iommu_rsp_valid`` into the enable of ``u_xlate.u_response_gate``, had +97.2 ps at 943 ps. At the grade's 458 ps it keeps about +48 ps inside, but a chip that keeps its 519 ps outside would leave the block about -13 ps.
     - Serious
     - The grade's budgets are the locked limits, and the block is signed off at them. The integration notes state every budget of each grade and that the chip must time its own paths to the IOMMU, AXI4, stream and doorbell ports to the grade's budgets. The IOMMU path loses 61 ps outside, so the chip may have to place its end nearer or add a register stage.
     - ``txg_1200`` sign-off at the grade's budgets; integration notes, section Clocks
   * - DR-33
     - The nested hit closes at 833 ps only under the macros' 10% derate. The kit's own cells are 1.35 to 1.59 times slower at SS than at TT, and if the macros' read scaled like a flip-flop the translation arrays' outputs would lose about 76 ps more, which the plan's estimate of +13.2 ps does not cover.
     - Moderate
     - The specification states the fallback: register the macros' read data, which takes the spare edge and gives 7 edges, the limit. A timing probe on the first routed layout at the grade raised the macros' late derate. At 1.25 no macro path was the worst, and at 1.45 two endpoints missed: ``u_mbist.bist_fail[3]`` by 15.8 ps and ``u_xlate.u_stage1.result_page[5]`` by 1.0 ps. The figures rest on the macros' typical model and are estimates.
     - The probe's figures in *TXG release 1.3 record*; the latency assertion in every bench run
   * - DR-34
     - The project's IR script gave the macros their power at 943 ps (2.0, 1.2 and 2.4 mW). Sign-off's views hold energy per access, so at 833 ps the macros draw 2.26, 1.36 and 2.72 mW, 12% more, and a reorder-buffer macro is the worst instance on both rails.
     - Moderate
     - The IR check scales the specification's power by 943 ps over the grade's period, read from the grade file. Its leakage is scaled too, which errs high.
     - ``make ir`` at the grade, whose report lists the macros at 2.26, 1.36 and 2.72 mW
   * - DR-35
     - At the grade's power the block's own drop rises, so the share of the IR budget that the integration notes leave to the chip shrinks. Scaled from release 1.2 (105.3 mW at 1.25 times virus power) to about 123 mW, the clock-tree cells on VSS would read about 1.52% against 2%, and the chip would keep 0.48% where the notes gave 0.70%.
     - Moderate
     - The integration notes give each grade's drop and the share left to the chip, from the project's IR check at the grade's measured power.
     - ``make ir`` at the grade; integration notes, section Power
   * - DR-36
     - The throughput target counts a 200-cycle memory latency. The same memory at 1.2 GHz is 226 cycles, which needs 17 descriptors in flight against a window of 16.
     - Moderate
     - The target stays stated in cycles, at 200. A probe build of a copy of the bench with 226 cycles, outside the repository since the bench is locked, gave 888, 953, 984, 994 and 997 beats per 1,000 cycles, the same as at 200. With every packet in two buffers, the mix that the plan sizes for, the window's one descriptor short costs 5%, and the figure falls from 876 at 200 cycles to 829 at 226. That is still 31.8 GB/s at 1.2 GHz, so the design is unchanged. The specification gives the figures of both mixes.
     - ``+test=throughput`` (200 cycles); the probe at 226 cycles, *TXG release 1.3 record*
   * - DR-37
     - Nothing checked the energy target of the grade (77.0 pJ a cycle in release 1.2, at most 5% more).
     - Minor
     - The grade's sign-off configuration has a goal on ``power_mw * period_ns`` of at most 80.85 pJ.
     - ``txg_1200`` sign-off, goals
   * - DR-38
     - The APB chain's scan ports ``scan_in[15]`` and ``scan_out[15]`` are timed on ``apb_clk`` but took the AXI4 budget, so the grade moved them from 377 to 333 ps although their clock does not change.
     - Minor
     - They keep 377 ps in both grades, which meets both grades' limits.
     - ``txg_1200`` and ``txg`` sign-off, sdc
   * - DR-39
     - The chip balances its partners against the block's clock latency. Inputs have a 0 ps minimum budget and about 5 ps of hold at FF, so a new layout whose latency at FF moved by 5 ps would fail hold in a chip balanced to the old views.
     - Minor
     - The integration notes give the grade layout's latency beside release 1.2's at each corner and say that the chip must balance against the new views, which carry it.
     - Sign-off's ``clock_latency_ns`` figure; integration notes, section Clocks

Removing the rule that a doorbell in the same cycle as the assignment's clear wins broke nothing in the model, because a newly assigned context issues all its reads after the assignment. We keep the rule all the same.
