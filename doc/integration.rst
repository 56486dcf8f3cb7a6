===================================
Pluvialis-FLR Integration Notes
===================================

Pluvialis-FLR is delivered as one hard block, ``pluvialis_flr``, that contains four placements of the
hardened partition ``ctx_slice``. These notes give what chip integration needs to place it, clock it, power
it and connect it. The ports and their rules are in the Pluvialis-FLR Interface Specification.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - Requirement
   * - ``clk``
     - 850 MHz in functional mode, 100 MHz in scan shift. The block is timed with 35 ps setup and 8 ps hold
       uncertainty on it.
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - The host interface reset, shared with the PCIe controller's FLR logic, the queue managers and the
       DMA engine. Asserted asynchronously, at least 8 ``clk`` cycles long, with ``clk`` running.
   * - ``apb_rst_n``
     - Asserted asynchronously, at least 4 ``apb_clk`` cycles long, with ``apb_clk`` running.
   * - ``test_mode``
     - 0 in functional mode. 1 in scan, where it bypasses both reset synchronizers.
   * - ``scan_en``
     - 0 in functional mode. 1 during scan shift, where it also enables every clock gate.

Both reset paths are timed as asynchronous inputs, bounded by one ``clk`` period from the pin, with no hold
check.


Port budgets
============

Each budget is the external input or output delay. It counts from the mean clock arrival at the block's
port registers, which is sign-off's convention, so the clock insertion delay inside the block cancels
against an external clock of the same latency.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - Ports
     - Edge
     - Budget in and out
     - Neighbour
   * - ``ctx_*``
     - north
     - 530 ps
     - queue managers
   * - ``qsc_*``
     - north
     - 530 ps
     - queue managers
   * - ``flr_*``
     - west
     - 470 ps
     - PCIe controller FLR logic
   * - ``dma_*``
     - west
     - 765 ps
     - DMA engine completion decoder and tag arbiter
   * - ``apb_*``
     - south
     - 5 ns (half of ``apb_clk``)
     - register bus
   * - ``scan_*``, ``test_mode``
     - south
     - half of the mode's clock period
     - test controller

The block keeps every port register on its balanced ``clk`` tree. The neighbours' registers on these paths
must be clocked by the same balanced tree, with the same insertion delay at the block's ``clk`` pin as the
block reports in its Liberty view. This matters most for the DMA engine, whose budget leaves about a third
of a cycle on each side. The ready inputs of the output channels (``ctx_rsp_ready``, ``qsc_req_ready``,
``flr_done_ready``) reach only the load enable of an output register inside the budget.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - north
     - Quiesce messages (``qsc_*``) at the west end. The context port (``ctx_*``) over the spine in the
       middle of the edge.
   * - west
     - FLR port (``flr_*``) and DMA port (``dma_*``), over the tag table in the middle of the edge, on M6.
   * - south
     - APB (``apb_*``, ``apb_clk`` and ``apb_rst_n`` among them) below the west band. ``clk``, ``rst_n``,
       scan and test ports over the spine.
   * - east
     - none

Signal pins other than the west group alternate between M5 and M7. The block routes signals on M1 to M7,
and M8 and M9 carry only its power mesh, so the chip routes no signals over the block.


Partition pins and budgets
==========================

Every ``ctx_slice`` pin is on the edge that faces the spine, grouped in the half of that edge nearest the
channel between the slice rows. From that end the order is: responses, credits, statistics and scrub
dones, then clock, reset and test pins, then scrub requests and the requests. All pins are on M4, whose tracks stay
aligned when the top mirrors the slice about the x axis. One pin assignment serves all four placements, mirrored where the floorplan mirrors (MY, MX, R180).

The budget of each slice pin is derived from the longest top-level route to that pin in any of the four
placements. Each slice pin has half of the period (588 ps) on the top's side, counted from the mean clock
arrival, and the slice keeps the rest. The budgets are held in all four placements: flat timing of both
final netlists, with each level's extracted parasitics and the slice's in every placement (R5), gives the
worst slack through each pin group below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 30 30

   * - Pin group
     - Dir
     - Slice-side budget
     - Worst setup slack, func SS (placement)
     - Worst hold slack, func FF (placement)
   * - ``req_*``
     - in
     - 588 ps
     - +354.3 ps (slice 2 (R180))
     - +36.1 ps (slice 0 (MY))
   * - ``scrub_req_*``
     - in
     - 588 ps
     - +556.6 ps (slice 1 (R0))
     - +96.9 ps (slice 0 (MY))
   * - ``rst_n``
     - in
     - 588 ps
     - +699.4 ps (slice 1 (R0))
     - +56.4 ps (slice 3 (MX))
   * - ``crd_*``
     - out
     - 588 ps
     - +737.3 ps (slice 0 (MY))
     - +86.5 ps (slice 2 (R180))
   * - ``rsp_*``
     - out
     - 588 ps
     - +453.5 ps (slice 2 (R180))
     - +67.7 ps (slice 0 (MY))
   * - ``scrub_done_*``
     - out
     - 588 ps
     - +529.3 ps (slice 2 (R180))
     - +152.3 ps (slice 0 (MY))
   * - ``stat_*``
     - out
     - 588 ps
     - +557.1 ps (slice 1 (R0))
     - +120.5 ps (slice 2 (R180))

Every slice input is registered at its pin and every output is driven from a register, so each budget
covers one wire segment and the boundary buffers.


Power
=====

The block has one supply (``VDD``, ``VSS``). Its power mesh is on M7 to M9 over the whole core, and the
chip grid connects to the M9 straps. The static drop limit of 3% per rail inside the block is measured from
those straps and shared as 2% for the top level and 1% inside each slice. The drop of the chip grid up to
the straps is outside this limit. The macro power taken for the analysis is an estimate, 74 mW for the 29
SRAMs.


Scan
====

The block has 20 scan chains, shifted at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. Both resets
must be held inactive while the chains shift, because ``test_mode`` bypasses the reset synchronizers. The
tester drives ``scan_en`` against each shift clock, with half of that clock's period as its budget.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Chains
     - Clock
     - Contents
   * - 0 to 2
     - ``clk``
     - top-level core registers
   * - 3
     - ``apb_clk``
     - APB-side registers
   * - ``4 + 4s`` to ``7 + 4s``
     - ``clk``
     - registers of slice ``s``

No chain mixes clock domains. The reset synchronizers and the SRAMs are outside the chains.


Port agreements
===============

The block relies on its neighbours for the following, as stated in the interface specification.

* The queue managers acknowledge a quiesce once per quiesce message, only after every DMA issue for that
  function has been accepted on ``dma_evt``.
* The queue managers and the DMA engine issue no DMA for a function from its acknowledgement until every
  FLR accepted for it has had its done accepted.
* The queue managers keep at most 4 context accesses per slice outstanding to functions whose quiesce they
  have acknowledged and whose last FLR done has not been accepted. More is legal but slows that slice.
* The DMA engine completes every tag that it issues, by its completion timeout if need be, issues a tag
  again only after its completion has been accepted, and takes a completion in every cycle.
* The PCIe FLR logic, the queue managers and the DMA engine drop every outstanding FLR, quiesce, tag and
  context access on ``rst_n``.
