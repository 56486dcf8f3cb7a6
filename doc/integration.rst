===================================
Pluvialis-FLR Integration Notes
===================================

Pluvialis-FLR is delivered as one hard block, ``pluvialis_flr``, that contains four placements of the
hardened partition ``ctx_slice``. These notes give what chip integration needs to place it, clock it, power
it and connect it. The ports and their rules are in the Pluvialis-FLR Interface Specification. Every
measured figure names the run that it comes from. The figures below are from R8, which signs off at both
levels. R9 (release 1.2) rebuilt both levels from a clean checkout into the same layout files as R8's (the
same database and GDS hashes), and its sign-off gives the same figures. R9 also times ``scan_en`` in shift
(section Shift) and writes the hand-off constraints per corner (section Hand-off views). A figure that R8
did not measure keeps the label of the run that did.

Release 1.3 delivers the top with the ECO that adds ``UNDERFLOW_FUNC`` (run R10). The ECO keeps every
port, pin, pin order, the outline, the placement of every cell of release 1.2 and the supply layers V7 to
M9, and the slice is not touched, so the outline, pins, placements, routing layers, power and clocking
figures below hold for it. What it changes for integration is given where it applies: scan chain 0
(section Scan), the ``scan_en`` and capture slacks (sections Shift and Capture) and the hand-off views
(section Hand-off views). Its sign-off figures against release 1.2's are in runs/runs.rst, R10.

Outline and placements
======================

Both levels are rectangles with their origin at the lower left corner of the die. Coordinates are in um.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Level
     - Die
     - Core
     - Die area
   * - ``pluvialis_flr``
     - (0, 0) to (362.880, 272.700)
     - (1.080, 1.080) to (361.800, 271.620)
     - 98,957.4 um2
   * - ``ctx_slice``
     - (0, 0) to (127.872, 110.700)
     - (1.080, 1.080) to (126.792, 109.620)
     - 14,155.4 um2

The slices are placed as below in the final top database (R8). The location is the lower left corner of the
placed box, as in DEF, whatever the orientation. Each slice keeps a halo of 2 um free of the top's cells.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 22 38

   * - Instance
     - Position
     - Orientation
     - Location
     - Port edge, pin group
   * - ``u_slice0``
     - north-west
     - MY
     - (59.770, 141.792)
     - east edge, south end
   * - ``u_slice1``
     - north-east
     - R0
     - (231.928, 141.792)
     - west edge, south end
   * - ``u_slice2``
     - south-west
     - R180
     - (59.770, 20.268)
     - east edge, north end
   * - ``u_slice3``
     - south-east
     - MX
     - (231.928, 20.268)
     - west edge, north end

The slices leave a spine of 44.286 um between the two columns and a plain channel of 10.824 um between the
two rows. The four pin groups meet at the middle of the spine, beside the channel.


Pins
====

Top
---

Every signal pin is on the north, west or south edge. The east edge has none. North and south pins
alternate between M5 (0.024 um wide, 0.192 um deep) and M7 (0.032 um wide, 0.256 um deep). West pins are
on M6 (0.032 um wide, 0.256 um deep), which crosses the tag table to the band of logic beside it. The spans
are along the edge, from the die's lower left corner (final top database, R8).

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 10 20 27

   * - Pins
     - Edge
     - Count
     - Layers
     - Span (um)
     - Neighbour
   * - ``qsc_ack_*``, ``qsc_req_*``
     - north
     - 26
     - M5, M7
     - 2.412 to 22.992
     - queue managers
   * - ``ctx_req_*``
     - north
     - 162
     - M5, M7
     - 187.692 to 210.704
     - queue managers
   * - ``ctx_rsp_*``
     - north
     - 148
     - M5, M7
     - 210.876 to 231.888
     - queue managers
   * - ``flr_done_*``, ``flr_req_*``
     - west
     - 26
     - M6
     - 53.712 to 85.520
     - PCIe controller FLR logic
   * - ``dma_cpl_*``
     - west
     - 52
     - M6
     - 86.800 to 151.632
     - DMA engine
   * - ``dma_evt_*``
     - west
     - 53
     - M6
     - 152.912 to 219.024
     - DMA engine
   * - ``apb_clk``, ``apb_p*``, ``apb_rst_n``
     - south
     - 83
     - M5, M7
     - 2.316 to 57.420
     - register bus
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - 4
     - M5, M7
     - 188.124 to 191.184
     - clock and reset, test controller
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - 40
     - M5, M7
     - 192.156 to 231.440
     - test controller

The context pins stand over the spine, the quiesce pins at the west end of the north edge, the FLR and DMA
pins over the tag table, the APB pins below the west band and the clock, reset and test pins over the spine.
The supply pins are the M9 straps of the mesh (see Power).

Slice
-----

Every ``ctx_slice`` pin is on M4 (0.024 um wide, 0.192 um deep), on the edge that faces the spine, in the
half of that edge nearest the channel between the slice rows. One pin assignment serves all four placements,
mirrored where the floorplan mirrors, because the M4 tracks stay aligned when the top mirrors the slice
about the x axis. In the R0 frame the pins are on the west edge, in this order from the south end (final
slice database, R8):

.. list-table::
   :header-rows: 1
   :widths: 36 10 22

   * - Pins
     - Count
     - Span (um)
   * - ``rsp_*``
     - 147
     - 1.164 to 23.484
   * - ``crd_*``
     - 4
     - 23.628 to 24.108
   * - ``stat_*``
     - 13
     - 24.252 to 26.076
   * - ``scrub_done_*``
     - 10
     - 26.220 to 27.612
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - 27.756 to 28.236
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - 28.380 to 29.436
   * - ``scrub_req_*``
     - 10
     - 29.580 to 30.972
   * - ``req_*``
     - 159
     - 31.116 to 55.260

The supply pins are straps on M6, 0.288 um wide, across the core, 20 for ``VDD`` and 21 for ``VSS``.


Port budgets
============

Each budget is the external input or output delay of a port. It counts from the clock arrival at one
register of the top's own, the one nearest the mean clock arrival of the top's registers, with the slices'
registers left out. Sign-off of the top and flat timing of both levels use the same reference. Ports on
``apb_clk`` count from the APB-side register nearest the mean of that clock's registers. The clock
insertion delay inside the block then cancels against an external clock of the same latency (see Clocks).
The slacks in the table below are those of main's ECO'd top (R23), built from the mended top RTL, whose
flat timing passes every path and meets every share (below; the runs record, section R23). Release
1.4's (R19), which met every share, are in the tables of the commit tagged ``release-1.4``, and release
1.3's (R10) in those of ``release-1.3``.

.. include:: generated/port_budgets.rst

Every data and valid input is registered at its pin and every output is driven from a register. The ready
inputs of the output channels (``ctx_rsp_ready``, ``qsc_req_ready``, ``flr_done_ready``) reach only the
load enable of an output register inside the budget. The neighbours' registers on these paths must be
clocked with the latency that the block's reference register sees from the ``clk`` pin (R8: 506.0 ps at
SS, see Clocks). This matters most for the DMA engine, whose budget leaves about a third of a cycle on
each side. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with a 5 fF load,
so a weaker driver or a load above 5 fF needs a buffer at the chip level.


Partition pins and budgets
==========================

Each slice pin has a setup and a hold budget, its external delay counted from the clock arrival at the
slice register nearest the slice's mean, at each corner; a run with one corner, as in sign-off, counts
from the register nearest the mean at that corner. The flow's sessions that time two corners at once
count the setup budgets from the register nearest the mean at the slow corner and the hold budgets from
the one nearest the mean at the fast corner. Release 1.4 derives each group's budget from the top's side
measured in flat timing, in its worst placement, in the worse of two layouts (R10 and R13), with a guard
(Pluvialis-FLR Specification, section Port budgets):

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Pin group
     - Setup (max delay)
     - Hold (min delay)
     - Since
   * - ``req_*``
     - 588 ps (shift: half period)
     - +10 ps
     - release 1.4 (hold)
   * - ``scrub_req_*``
     - 588 ps (shift: half period)
     - +40 ps
     - release 1.4 (hold)
   * - ``rst_n``
     - 588 ps (shift: half period)
     - -10 ps
     - release 1.4 (hold)
   * - ``crd_*``
     - 588 ps (shift: half period)
     - -65 ps
     - release 1.4 (hold)
   * - ``rsp_*``
     - 593 ps (shift: half period)
     - -50 ps
     - release 1.4 (hold)
   * - ``scrub_done_*``
     - 588 ps (shift: half period)
     - 0 ps
     - release 1.4 (hold)
   * - ``stat_*``
     - 588 ps (shift: half period)
     - -5 ps
     - release 1.4 (hold)
   * - ``scan_in*``
     - half period + 225 ps
     - -40 ps
     - release 1.4
   * - ``scan_out*``
     - half period + 285 ps
     - +20 ps
     - release 1.4
   * - ``scan_en`` (shift)
     - half period + 1,635 ps
     - +40 ps
     - release 1.4
   * - ``test_mode``
     - half period
     - -20 ps
     - release 1.0

The top's tree clocks the four slices' clock pins and the spine's clock gate four buffer stages after its
balance point, which the budgets of ``rsp_*``, ``crd_*`` and the inputs count on. The scan ports' budgets
carry the top's route to its own scan ports, which keep half of the period outside. Flat timing of both
final netlists, with each level's extracted parasitics and the slice's in every placement, reports for
every pin the slice's side (its own sign-off's slack against the budget) and the top's side (the rest of
the flat slack), and fails where either is negative. The table below gives both and the flat slacks, from R23's
slice and ECO'd top, in which no side overruns its share: the thinnest top side is +6.1 ps at FF
(``u_slice2`` ``req_*`` hold) and +12.8 ps at SS (``u_slice3`` ``rsp_*`` hold). Release 1.4's top (R19) met
every share, the thinnest by +0.1 ps at ``u_slice3``; R17, R16, R21 and R22 each overran one or two (the
plan, section Port budgets; the runs record). An
integrator's top that times the slice by its hand-off views alone would not see such an overrun, since the
views carry the slice's own timing and not its budget. Those views give each output the slice's late
arrival, so a hold check at the top against them reads each slice output 6 to 14 ps (FF) and 12 to 22 ps
(SS) later than the slice's own early arrival (R17's slice, which R18's is byte for byte; the runs record,
section R18): time the slice's netlist with its SPEF where hold at its outputs is thin.

.. include:: generated/slice_budgets.rst


Routing layers and blockages
============================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Signal routing
     - Supply
   * - ``pluvialis_flr``
     - M2 to M7
     - rails on M1 and M2, straps on M5 and M6 for the top's cells, mesh on M7 to M9 over the whole core
   * - ``ctx_slice``
     - M2 to M6
     - rails on M1 and M2, straps on M5 and M6, pins on M6

The slice's abstract blocks M1 to M6 over the whole slice, from its port edge to the far edge of its core.
Inside the top, the slices are therefore crossed only on M7, which runs vertically, and on the M8 and M9
mesh, so no top-level wire crosses a slice sideways. The top's memories block M1 to M4 and are fed from the
M5 straps that cross them.

M2 to M7 are the block's signal layers over its whole area and M8 and M9 are reserved for its supply mesh,
so chip integration routes no signal over the block. It connects to the block only at the edge pins and at
the M9 straps.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V. Its mesh over the whole core is as follows. The M7
straps join the slices' M6 pins, and the block's supply pins are its 50 M9 straps of each rail, 1.6 um wide,
over the whole core height.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Layer
     - Direction
     - Width
     - Pitch per rail
     - Role
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - joins the slices' M6 pins and the top's M6 straps
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - takes the current off M7 within a few microns
   * - M9
     - vertical
     - 1.6 um
     - 7.2 um
     - supply pins of the block, under the chip's bumps

The drop was analysed with the chip's supply bumps modelled as 16 um pads every 43.2 um per rail in both
directions, the two rails offset by half of that pitch. Each pad lands on every M9 strap of its rail that
lies under it, at three points 6 um apart. Over the R8 layout that is 54 bumps for ``VDD`` (468 points)
and 48 for ``VSS`` (432 points). ``make bumps`` writes them from the final top layout as sign-off's feed
points (signoff/pluvialis_flr.bumps.toml), and ``make signoff`` checks that the committed points match the
final layout. A chip bump map with a coarser pitch, or bumps that land on fewer straps, needs the analysis
run again.

The workload run of sign-off draws 181.9 mW at 850 MHz at the typical corner (R8), about 260 mA in each
rail at 0.7 V. Each slice takes 35.6 mW of it, 30.5 mW of that in its memories, and the top's five memories
take 31.3 mW. The memory power is an estimate (see Estimates). The activity comes from a simulation
without cell delays, so glitch power is left out.

The static drop limit of 3% per rail inside the block is shared between the levels, since their drops add.
The top's share covers the path from the bumps to the slices' M6 pins and to its own cells, and the slice's
share the path from those pins to its cells. The drop of the chip grid up to the bumps is outside the limit.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 34

   * - Level
     - Limit
     - Drop (R8), worst rail
     - Other rail
   * - ``pluvialis_flr``
     - 2% (14 mV)
     - 1.25% (8.78 mV, ``VDD``, over ``u_slice2``)
     - 1.19% (8.31 mV, ``VSS``, over ``u_slice0``)
   * - ``ctx_slice``
     - 1% (7 mV)
     - 0.37% (2.62 mV, ``VDD``)
     - 0.31% (2.19 mV, ``VSS``)
   * - both
     - 3% (21 mV)
     - 1.63% (sum of the two)
     -

The slice's drop is measured with ideal supplies at its M6 pins (20 for ``VDD``, 21 for ``VSS``).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Clock
     - Requirement
   * - ``clk``
     - 850 MHz (1.176 ns) in functional mode, 100 MHz in scan shift. The block is timed with 35 ps setup and
       8 ps hold uncertainty on it.
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``, in both modes.

Each slice builds its own tree from its ``clk`` pin, and the top's tree drives the four slice pins, the
top's registers and its memories. ``apb_clk`` has its own tree, which reaches only the APB side of the
register handshake.

Insertion delay
---------------

The table gives the clock arrival at the clock pins of ``clk`` (registers and memories) of each level,
from the level's ``clk`` pin, with extracted parasitics and the 5% late derate, which is the arrival that
setup uses. Sign-off's reference, from which the port budgets count, takes the mean of the midpoints
between early and late arrival instead. The distance of the farthest port register from that mean is
sign-off's skew check, whose limit is 58.8 ps (5% of the period). Sign-off of R8 gives it as one figure for
each level, 47.1 ps for the slice and 54.3 ps for the top.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 20 12 12 16

   * - Level (R8)
     - Corner
     - Clock pins
     - Late arrival (ps)
     - Mean (ps)
     - Spread (ps)
     - Sign-off's mean (ps)
   * - ``ctx_slice``
     - SS
     - 4,269
     - 239.5 to 327.9
     - 275.4
     - 88.3
     - 254.3
   * - ``ctx_slice``
     - TT
     - 4,269
     - 175.9 to 247.0
     - 200.5
     - 71.1
     - 185.8
   * - ``ctx_slice``
     - FF
     - 4,269
     - 141.8 to 204.4
     - 160.3
     - 62.6
     - 149.0
   * - ``pluvialis_flr``
     - SS
     - 8,794
     - 486.8 to 613.3
     - 545.1
     - 126.5
     - 506.0
   * - ``pluvialis_flr``
     - TT
     - 8,794
     - 368.5 to 474.9
     - 409.5
     - 106.4
     - 381.2
   * - ``pluvialis_flr``
     - FF
     - 8,794
     - 303.4 to 396.9
     - 334.4
     - 93.5
     - 312.0

The top's figures leave out the slices' own trees. The top reads each slice from its Liberty view, which
gives the slice's mean register arrival as the clock tree path of its ``clk`` pin, for both minimum and
maximum. The late arrival at the slices' ``clk`` pins (R8) is below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - SS
     - 300.0 ps
     - 281.1 ps
     - 295.8 ps
     - 286.5 ps
   * - TT
     - 229.1 ps
     - 218.8 ps
     - 227.1 ps
     - 227.4 ps
   * - FF
     - 189.6 ps
     - 184.1 ps
     - 188.7 ps
     - 195.9 ps

``apb_clk`` reaches its 80 registers at 139.6 to 148.8 ps (SS), 101.7 to 105.6 ps (TT) and 80.0 to 82.8 ps
(FF), late arrival, R8.

Skew between the placements
---------------------------

The top's tree was balanced with each slice's insertion delay counted at its ``clk`` pin, but the four
slices are not clocked alike. Flat timing of both levels gives the mean late arrival of each slice's
registers and of the top's, from the ``clk`` pin (R8). The top's mean is over every clock pin of the top,
the 80 APB-side registers and the memories included. A later run may change these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner (R8)
     - Top
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - Slices less top
   * - SS
     - 541.2 ps
     - 538.1 ps
     - 520.1 ps
     - 530.8 ps
     - 523.8 ps
     - -21.1 to -3.1 ps
   * - TT
     - 406.5 ps
     - 407.4 ps
     - 399.2 ps
     - 404.0 ps
     - 406.2 ps
     - -7.3 to 0.9 ps
   * - FF
     - 331.9 ps
     - 335.4 ps
     - 332.0 ps
     - 333.7 ps
     - 342.5 ps
     - 0.1 to 10.6 ps

The four slices' means lie within 18.0 ps of each other at SS and 10.5 ps at FF (R7: 72.2 and 47.5 ps).
The top's tree in R8 reaches the four slice pins within 19 ps at SS (R7: 70 ps); which change of R8 did
that was not isolated. At SS the slices are
clocked 3 to 21 ps before the top's registers, at FF up to 11 ps after them. No functional port of the
block reaches a slice register, so this skew falls only on the paths between the spine and the slice
pins, which flat timing checks in every placement. It does not change the block's port budgets. The
thinnest of those paths is hold at FF from ``u_slice0``'s ``rsp_*`` outputs into the top's registers,
+0.9 ps in flat timing (R8).


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - Through three two-stage synchronizers on ``clk``, one for the core and one each for the readies of
       the north and west edges, placed at those pins. The core synchronizer's output rises at the second
       rising edge of ``clk`` that samples ``rst_n`` high. The synchronized reset reaches the slices
       through two pipeline registers and a register at each slice pin, so the slices leave reset three
       edges after the top's core.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles, with ``apb_clk`` running
     - Through one two-stage synchronizer on ``apb_clk``.

Both resets are asserted asynchronously. Control registers have a synchronous reset, because no ASAP7
scan flop has an asynchronous one; pin registers, data registers and the APB side's synchronizers of the
core status have none. The input readies fall at once on ``rst_n`` and
rise again after the 128-cycle walk that zeroes the in-flight counters (the Pluvialis-FLR Interface
Specification, section Clocks and resets, gives the cycle). The two resets may overlap in any way.

Both reset inputs are timed as asynchronous inputs, bounded by one ``clk`` period (1.176 ns) from the pin,
with no hold or removal check.

With ``test_mode`` = 1 the four synchronizers are bypassed and each reset reaches the synchronous resets
directly. Test mode is timed only with both resets held inactive, so the tester must keep ``rst_n`` and
``apb_rst_n`` at 1 whenever ``test_mode`` is 1.


Scan
====

The block has 20 scan chains. Chain ``n`` shifts in at ``scan_in[n]`` and out at ``scan_out[n]``, on the
south edge over the spine. No chain mixes clock domains. The reset synchronizers and the memories are
outside the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 18 32

   * - Chains
     - Level
     - Clock
     - Flops per chain (R21)
     - Note
   * - 0
     - top
     - ``clk``
     - 2,936; 2,947 with the ECO of release 1.3
     - non-inverting; inverting with the ECO's 11 ``UNDERFLOW_FUNC`` registers
   * - 1 and 2
     - top
     - ``clk``
     - 2,936
     - non-inverting
   * - 3
     - top
     - ``apb_clk``
     - 78
     - APB-side registers
   * - ``4 + 4s``
     - slice ``s``
     - ``clk``
     - 1,065
     - inverting
   * - ``5 + 4s`` to ``7 + 4s``
     - slice ``s``
     - ``clk``
     - 1,066
     -

A chain is inverting when its output shows the complement of the bit shifted in: every scan flop's output
is inverted, so a chain with an odd number of flops inverts. The figures are from the scan shift check of
R21's top, which shifts through every chain and holds each to the length above; the slice chains and
chain 3 are the same in R8's netlist. Each top chain holds 7 flops more than release 1.4's 2,929: the
quiesce channel carries the slot number (3 bits in its output register and its two skid entries), and
the sequencer keeps a sent flag per slot and the registered transfer with its slot, 21 flops in all.
The ECO's registers sit on chain 0 between ``u_status.pass_cycles_q[1][5]`` and
``u_status.pass_cycles_q[0][5]``.

Shift
-----

In shift, ``test_mode`` = 1, ``scan_en`` = 1, both resets are held at 1 and both clocks run at 100 MHz.
Chain 3 shifts on ``apb_clk`` and every other chain on ``clk``. The two clocks need no phase relation,
because no chain mixes domains and sign-off's shift mode times the clocks as asynchronous. ``scan_in`` and
``scan_out`` have half of the period (5 ns) as their budget, counted from the reference register of the
chain's clock (see Port budgets). ``scan_en`` is also the test enable of every clock gate, so every gated
register shifts.

``test_mode`` is held at 1 for the whole test. ``scan_en`` feeds the scan flops and clock gates of both
clocks and of the four slices. Its budget is half of the test period (5 ns), counted from the reference
register of ``clk``. Its paths into the registers of ``apb_clk`` are a crossing, bounded by one test period
(10 ns) from the pin with the external delay included, and they have no hold relation: the tester changes
``scan_en`` only while both clocks are stopped, so the bound is a settling time. Sign-off's shift mode
leaves ``scan_en`` free and times it, together with the shift and capture paths, at the test clock.

The worst ``scan_en`` paths of the ECO'd top of release 1.3 (R10), from flat timing of both final
netlists with each level's extracted parasitics, are below. A slack into ``apb_clk`` registers is against
the 10 ns bound. The top's own sign-off, which takes the slices from their views, reads the worst hold of
``scan_en`` at +5.0 ps (FF) on the same return-buffer register as flat timing (R9: +6.8 ps; the input's
reference register changed when the ECO's registers joined the mean clock arrival).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - ``scan_en`` into
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - clock gates (test enables)
     - +2,069.6
     - +253.8
     - +3,325.0
     - +142.4
   * - top, ``clk`` registers
     - +2,717.9
     - +25.8
     - +3,696.5
     - +5.0
   * - top, ``apb_clk`` registers
     - +4,023.7
     - none (crossing)
     - +4,402.5
     - none (crossing)
   * - ``u_slice0`` registers
     - +1,657.4
     - +994.0
     - +3,064.3
     - +550.7
   * - ``u_slice1`` registers
     - +1,235.1
     - +1,329.5
     - +2,839.4
     - +734.9
   * - ``u_slice2`` registers
     - +2,369.4
     - +439.2
     - +3,470.5
     - +220.8
   * - ``u_slice3`` registers
     - +2,021.9
     - +713.9
     - +3,286.1
     - +367.1

The tester must settle ``scan_en`` before the first shift edge of either clock and hold it for the whole
shift. It may change ``scan_en`` only while both clocks are stopped.

Capture
-------

Sign-off times capture at speed in functional mode, at 850 MHz with ``test_mode`` and ``scan_en`` at 0.
Capture at the test clock, with ``test_mode`` = 1 and ``scan_en`` = 0, is timed by sign-off's shift mode,
in which ``scan_en`` is free. On the ECO'd top of release 1.3 (R10) the worst setup slack of that mode is
+296.5 ps at SS, on the APB crossing into ``u_status.response_q[4]`` against its 1.176 ns bound, whose
read data now passes the ECO's read-data term (R9: +321.6 ps), and +680.3 ps at FF. Its worst hold is the
``scan_en`` path above, +5.0 ps at FF.


Hand-off views
==============

``make handoff`` writes the views of the slice and of the ECO'd top of release 1.3 from their final
databases into build/handoff, with a manifest of their sizes and hashes. Each level has its GDS (the top's with its four slices), a LEF
abstract, its netlist, Liberty timing models and SPEF at SS, TT and FF, and one SDC file per mode and
corner (for example ``pluvialis_flr.shift.slow.sdc``). The SDC files are written by the timer from the
final database once the port budgets' reference registers are chosen, so every port delay names its clock
and the clock pin of its reference register (``-reference_pin``). That register differs by corner, hence
one file per corner. The files need no other script. Each is read back in a plain OpenSTA session that
loads only the hand-off netlist, Liberty and SPEF of its level, and the read must give no error, no
warning from an SDC line and no unconstrained endpoint, and its worst setup and hold slack of each mode
and corner must lie within 2 ps of the level's own sign-off, on either side. The worst slacks of that
read-back for release 1.3 (the slice of R9, the ECO'd top of R10) are below, in ps. The top's hold figures
were below its own sign-off's (+24.3 and +10.2 ps in functional mode at SS and FF), and the check with its
tolerance fails on them: the flow's slice views, which the top was built and signed off with, carried the
SDC's 5 fF port load in every clock-to-output arc (10.6 to 16.3 ps at SS, 5.9 to 10.8 ps at FF), on top of
the load that the top gives each pin, so the top read the hold of paths from slice outputs 11.7 ps (SS) and
6.3 ps (FF) kinder than the hand-off Liberty does. Since release 1.4 neither writer keeps a port load or
driver, and the two models are the same. Both remain kinder than flat timing on those paths, by about
10 ps at SS and 6 ps at FF: a timing model holds one arc per pin, from the late analysis, and does not see
the slew at the slice's clock pin.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``ctx_slice``, func
     - +76.6
     - +28.0
     - +388.5
     - +12.0
   * - ``ctx_slice``, shift
     - +2,834.5
     - +28.0
     - +3,723.5
     - +12.0
   * - ``pluvialis_flr``, func
     - +27.0
     - +17.0
     - +181.0
     - +7.1
   * - ``pluvialis_flr``, shift
     - +296.5
     - +17.0
     - +680.3
     - +5.0


Make targets
============

The block is built and checked from its own checkout with the installed tools: the ``signoff`` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. ``make model`` also uses Debian's ``rumur``,
which it installs if it is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Command
     - What it does
   * - ``bash .ci/run``
     - The test command. It runs ``make ci``.
   * - ``make ci``
     - Sign-off's lock, design, bench, coverage and mutant checks at both levels; the lock, design and
       bench checks of the ECO's patched copy; the slice through global placement with its constraint and
       supply checks; the early sign-off of both levels; the floorplan, scan and SLVT checks of the placed
       slice.
   * - ``make sim``, ``make sim-depth``
     - The testbench runs on the RTL, and the single-slice workload at depths 4 and 12.
   * - ``make model``
     - The Murphi models of the FLR messages and the slice pipeline (outside CI, about 12 minutes).
   * - ``make layout``
     - Both levels from a clean checkout to GDS, the slice and its views first, each with a repair stage
       after routing (about 2 hours 45 minutes on 8 threads), then the ECO of release 1.3 on the routed
       top (about 45 minutes on its pinned 4 threads).
   * - ``make signoff``
     - The layouts with the ECO, then ``signoff run`` at both levels and on the ECO'd top
       (signoff/pluvialis_flr_eco.toml, after the top's own, so that two sign-offs of the top never share
       the memory). Then the slice's insertion delay and skew, flat timing of each top with its slices in
       both modes at every corner with the worst paths through each boundary pin group, the floorplan,
       SLVT, scan-shift (each chain held to its expected length) and four-state checks of the final
       netlists and of the ECO'd one, a check that the committed feed points match both tops, and the
       budget tables of these notes (sections Port budgets and Partition pins and budgets) from the ECO'd
       top. The summary lists a part that never ran as failed. It takes about 5 hours from a clean
       checkout (R11: ``make layout`` 2 h 41 min, then ``make -j3 signoff`` 2 h 11 min, beside other runs
       on the machine), outside CI. ``SIGNOFF_FLAGS=--record`` writes the figures of a layout that changed
       on purpose to runs/signoff.csv. Without it, sign-off holds each level's figures to that record.
   * - ``make handoff``
     - After ``make signoff``, the views of the slice and of the ECO'd top (release 1.3) in build/handoff
       (see Hand-off views). They are held to each other by scripts/check_views.py, which also reads each
       SDC back on the hand-off views alone, and a manifest gives their sizes, hashes, commit and
       read-back slacks.
   * - ``make eco-source``, ``make eco-synth``, ``make eco-layout``
     - The ECO's patched copy of the RTL, bench and models in build/eco/src (the patches of eco/ applied to
       a copy), its synthesis by the top's configuration, and the ECO's layout stage on the routed top
       (build/eco/stage), followed by its timing repair (build/eco), which release 1.4 adds.
   * - ``make budgets``
     - The pin-group and port-budget tables of these notes from the last sign-off and flat timing.
   * - ``make picture-LEVEL``, ``make picture-eco``
     - The small layout picture of a final database in runs/, and of the ECO'd top with the ECO's cells in
       red.
   * - ``make scan-shift LEVEL=...``, ``make four-state``
     - Scan shift through every chain of a placed netlist, each chain held to its expected length, and the
       four-state reset check of the RTL.
   * - ``make bumps``
     - The chip's supply bumps over the final top, written as sign-off's feed points
       (signoff/pluvialis_flr.bumps.toml).


Estimates
=========

The following figures rest on models rather than on extracted or simulated data, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What is estimated
   * - memory timing
     - Every memory has a typical-only Liberty view, used at all three corners. Sign-off derates these
       instances by 10% early and late, in place of the 5% on other cells. All timing through a memory
       (the SRAM read of the context path, the tag table and counter loop) is an estimate.
   * - memory power
     - The specification's figures (3 mW per 256x128, 2 mW per 256x64, 4 mW for the tag table, 1.5 mW per
       counter SRAM, 74 mW for the 29 macros) are added to what the memories' Liberty views state, 14.5
       mW per slice and 21.3 mW for the top's five (R8). The block's power and IR drop rest on both.
   * - slices at the top
     - The top's own sign-off reads each slice through its Liberty timing model, written from the final
       slice with extracted parasitics, and counts each slice with the power of the slice's own run.
       Flat timing reads both netlists instead.
   * - IR drop
     - Static, with ideal supplies at the modelled bump points. No dynamic drop was analysed.
   * - power
     - Activity from a simulation without cell delays, at the typical corner, so glitch power is left out.

The kit has no antenna rules, so no antenna check was run. LVS traces the layout's connections, because
the kit has no device extraction.


Port agreements
===============

The block relies on its neighbours for the following, as stated in the Pluvialis-FLR Interface
Specification, section Port agreements.

* The queue managers acknowledge a quiesce once per quiesce message, only after every DMA issue for that
  function has been accepted on ``dma_evt``, and at the earliest in the cycle after the one in which the
  message is taken.
* The queue managers and the DMA engine issue no DMA for a function from its acknowledgement until every
  FLR accepted for it has had its done accepted.
* The queue managers keep at most 4 context accesses per slice outstanding to functions whose quiesce they
  have acknowledged and whose last FLR done has not been accepted. More is legal, but requests to that
  slice then wait at the head of the context port for credits, up to the end of the pass, and the requests
  to every slice behind them wait too.
* The DMA engine completes every tag that it issues, by its completion timeout if need be, issues a tag
  again only after its completion has been accepted, and takes a completion in every cycle.
* The PCIe FLR logic, the queue managers and the DMA engine drop every outstanding FLR, quiesce, tag and
  context access on ``rst_n``.
