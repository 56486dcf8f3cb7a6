Runs
====

Every run below reached detailed placement and stopped there. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the memories, the setup uncertainty, scan flops and clock gates in, and
ideal clocks. Hold, global-route overflow and DRC were not reached by any run.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 6 12 9 10 9 10 12

   * - Run
     - Commit
     - Level
     - Depth
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow, DRC
     - Cells (placed)
   * - P1
     - working tree before be84fe5
     - ``ctx_slice``
     - 8
     - detailed placement
     - +170
     - 0
     - not run
     - not run
     - 10,726
   * - P2
     - working tree before be84fe5
     - ``pluvialis_flr``
     - 8
     - detailed placement
     - -687
     - -146,318
     - not run
     - not run
     - 31,777
   * - P3
     - working tree before be84fe5
     - ``pluvialis_flr``
     - 8
     - detailed placement
     - -63
     - -8,093
     - not run
     - not run
     - 31,777
   * - P4
     - be84fe5
     - ``ctx_slice``
     - 12
     - detailed placement
     - +182
     - 0
     - not run
     - not run
     - 12,303
   * - P5
     - be84fe5
     - ``pluvialis_flr``
     - 12
     - detailed placement
     - -130
     - -18,064
     - not run
     - not run
     - 32,020
   * - P6
     - 682e583
     - ``ctx_slice``
     - 12
     - detailed placement
     - +181
     - 0
     - not run
     - not run
     - 12,206
   * - P7
     - 682e583
     - ``pluvialis_flr``
     - 12
     - detailed placement
     - +47
     - 0
     - not run
     - not run
     - 31,289

P1 to P3 were made before the flow was first committed, so they cannot be repeated from a commit. Their
figures come from the placement logs of those runs.

P2 and P3: reset gating and test mode
-------------------------------------

The first top placement missed by 687 ps. Every failing path began at ``test_mode`` or at the core's
reset synchronizer and ended at an input ready or a register reset::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: dma_evt_ready (output port clocked by clk)
   ...  -687.41   slack (VIOLATED)

The reset synchronizer's test bypass put ``test_mode`` in front of every synchronous reset, and the
functional SDC left it free. The functional SDC now holds ``test_mode`` at 0 by case analysis, because
functional mode never enters test mode. P3 then missed by 63 ps on the context return path and on
``dma_evt_ready`` and ``qsc_ack_ready``, whose gate behind the core's reset synchronizer was a route across
the die.

P5 to P7: depth 12, per-edge reset synchronizers, scan enable
--------------------------------------------------------------

With the live queue depth raised to 12 (the depth that comes nearest the estimated slice size), P5 missed
by 130 ps. Three groups failed: the return path from the slice 3 return buffer through the arbiter to
the north output register, the two readies above, and 71 paths from ``scan_en`` to scan enable pins.

For P7 each edge's readies are gated by a reset synchronizer of its own at those pins, and the functional
SDC holds ``scan_en`` at 0, since the shift mode times it. The counter lane select in ``dma_tracker`` was
rewritten in the same change, which resynthesized the top. In P7 no path fails. The closest are
``u_west_reset`` to ``dma_evt_ready`` (+49 ps) and the north output register to the scan output of chain 2
(+55 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P7
   * - top WNS (ps)
     - -130
     - +47
   * - top TNS (ps)
     - -18,064
     - 0
   * - top failing endpoints
     - several hundred
     - 0
   * - slice WNS (ps)
     - +182
     - +181

Not checked in these runs: hold at any corner, the fast corner, clock trees, routing, parasitics. The
slice views that the top reads come from the placed slice before its clock tree, so the top's view of
slice output arrivals is about 490 ps early, and the top's slack on slice outputs will move once the views
come from a slice with a clock tree.
