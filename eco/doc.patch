--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -246,8 +246,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x54584701
-     - Block identifier and version.
+     - 0x54584702
+     - Block identifier (bits 31:8) and version (bits 7:0).
    * - 0x004
      - ``APB_STATUS``
      - RO
@@ -260,9 +260,9 @@
      - Bit 0 ``FORCE_GATES``: every clock gate open. Bit 1 ``EXERCISE_MACROS``: idle macros are read at a rotating address and idle reorder-buffer slots are written, each cycle. Both exist for the power workload and do not change function.
    * - 0x104
      - ``XLATE_STATUS``
-     - RO
+     - RO, bit 2 RW1C
      - 0
-     - Bit 0 ``READY``: the caches are initialized. Bit 1 ``INVALIDATE_BUSY``.
+     - Bit 0 ``READY``: the caches are initialized. Bit 1 ``INVALIDATE_BUSY``. Bit 2 ``INVALIDATE_DONE``: an invalidation has ended (see below). Write 1 to bit 2 to clear it. Other bits of a write are ignored.
    * - 0x108
      - ``INVALIDATE``
      - WO
@@ -337,7 +337,7 @@
      - ``IRQ_ENABLE``
      - RW
      - 0
-     - Bit 0: ``irq`` is high while this bit is set and any ``QUEUE_ERROR`` bit is set.
+     - Bit 0: ``irq`` is high while this bit is set and any ``QUEUE_ERROR`` bit is set. Bit 1: ``irq`` is high while this bit and ``XLATE_STATUS.INVALIDATE_DONE`` are set.
    * - 0x180
      - ``PACKET_COUNT``
      - RO
@@ -349,6 +349,8 @@
      - 0
      - Stream beats sent, wrapping at 2^32.
 
+``XLATE_STATUS.INVALIDATE_DONE`` is set in the cycle after ``INVALIDATE_BUSY`` falls, so software can wait for an invalidation on ``irq`` instead of polling. The bit stays set until software writes 1 to it. A write that clears it in the same cycle as an invalidation ends leaves it set, so no end is lost. A read of ``XLATE_STATUS`` in the cycle in which the bit is set may return it either way. ``rst_n`` clears the bit, its enable and the history of ``INVALIDATE_BUSY``, so an invalidation cut by a core reset does not set it. ``apb_rst_n`` and ``jtag_trst_n`` leave it as it is. ``irq`` follows the bit and its enable one core cycle later.
+
 The ring state of every queue is undefined after power-up and after a BIST run, and the queue enable and pending bits are cleared at the end or abort of a BIST run. A queue must be committed before it is enabled.
 
 APB ports
@@ -457,6 +459,9 @@
    * - Invalidation
      - A second ``INVALIDATE`` while busy
      - PSLVERR, no effect.
+   * - ``XLATE_STATUS.INVALIDATE_DONE``
+     - The end of an invalidation and a write of 1 that clears the bit, in one cycle
+     - The bit stays set.
    * - APB and core reset
      - An access to a core register in the first cycle after ``rst_n`` asserts or ends
      - PSLVERR with no effect while the core is in reset. Once ``APB_STATUS`` bit 0 is clear, accesses work normally.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -720,9 +720,9 @@
    * - ``+test=random +seed=1``, ``+test=random +seed=2``
      - Random traffic, ring layouts, misses, errors, invalidations and register accesses against the reference model.
      - All ordering rules
-   * - ``+test=sweep``
-     - Invalidations of a stage-1 domain and of a VMID that no queue uses, in mid-traffic with every page cached. Lookups are held through each sweep and hit after it, so the IOMMU must see no request.
-     - DR-07
+   * - ``+test=sweep +then=invalidate_irq``
+     - Invalidations of a stage-1 domain and of a VMID that no queue uses, in mid-traffic with every page cached. Lookups are held through each sweep and hit after it, so the IOMMU must see no request. Then the invalidation-done interrupt: every kind with its enable on and off beside the queue-error source, each reset alone while an invalidation is held busy, accesses to ``XLATE_STATUS`` and ``IRQ_ENABLE`` in the first cycle after each reset ends, and clears whose arrival is swept across the end of an invalidation.
+     - DR-07, DR-28
 
 .. list-table::
    :header-rows: 1
