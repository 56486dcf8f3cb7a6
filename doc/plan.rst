===========================
Pluvialis-FLR Specification
===========================

Pluvialis-FLR is the function-level reset (FLR) and context scrub engine of the host interface of a
2,048-function SR-IOV SmartNIC. It carries up to eight FLRs at once through quiesce, drain and scrub,
tracks every DMA read by tag so that a function is drained before it is scrubbed, and keeps serving the
queue managers' context reads and writes while rows are zeroed. It is built in ASAP7 for 850 MHz as a
top level, ``pluvialis_flr``, with four placements of one hardened partition, ``ctx_slice``. The planned
size is about 111,000 cells and 29 SRAM macros as placed; the sizes of each level, corrected at RTL
freeze, are under Planned sizes below.

What is seen at the ports and registers, with every ordering rule, is given in the Pluvialis-FLR
Interface Specification. This document covers the structure, the derived sizes and the physical plan.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Name
     - Description
   * - ``pluvialis_flr``
     - Top level. Port registers, FLR sequencer with eight slots, DMA tag tracking, credit pools and
       return buffers, APB registers, five SRAMs and the instances ``u_slice0`` to ``u_slice3``.
   * - ``ctx_slice``
     - Hardened partition, one netlist placed four times. Context tables of 512 functions, live request
       queue, retry buffer, scrub set and walk.
   * - ``clk``
     - Core clock, 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty.
   * - ``apb_clk``
     - Register clock, 100 MHz, asynchronous to ``clk``.
   * - ``func``
     - Functional mode, the main mode.
   * - ``shift``
     - Scan shift. Both clocks at 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1.
   * - ``LIVE_QUEUE_DEPTH``
     - Parameter of both levels, 12 by default, accepted range 4 to 12. The slice is built with its own
       value, which must equal the top's.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously and
released through a two-stage reset synchronizer that ``test_mode`` bypasses. Control registers have a
synchronous reset, because no ASAP7 scan flop has an asynchronous one; pin registers, data registers and
the APB side's synchronizers of the core status have none. The top sends the synchronized
core reset to the slices through two pipeline registers, and each slice registers it again at its pin.


Planned sizes
-------------

The first plan gave about 24,000 cells to each slice partition and 15,000 to the top. Both were
corrected at RTL freeze, with ``LIVE_QUEUE_DEPTH`` = 12, the largest accepted depth, from the
synthesized netlists:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - First plan
     - Corrected
     - Reason
   * - ``ctx_slice``
     - about 24,000
     - about 12,500
     - The context tables are SRAMs, and the live queue and retry buffer at depth 12 hold fewer
       registers than first sized: the slice synthesizes to about half of the first estimate.
   * - ``pluvialis_flr``
     - about 15,000
     - about 31,000
     - The return buffers toward the four slices and the request fan-out registers of the spine
       synthesize to about twice the first estimate.

Each level's sign-off limits its cells to twice the corrected size: 25,000 for ``ctx_slice`` and 62,000
for ``pluvialis_flr``. The outlines that 53% partition utilization gave at freeze are the die-area goals,
at most 14,600 um2 for the slice and 100,000 um2 for the top.

The slice stays at about half of its first estimate even at the largest accepted queue depth, which is why
the depth is 12. Most of the top is the per-slice return buffers (4 x 11 entries of 146 bits with their
read multiplexers), which the response-slot rule needs: 7 slots cover the slot loop and 4 more cover reads
held for functions in reset (see Credit loops and pools).

Function
========

Function numbering
------------------

A function number ``f`` has 11 bits. Its slice is ``f[1:0]`` and its local number ``l = f[10:2]``. Within
the slice, ``l[0]`` selects the even or odd bank and ``l[8:1]`` the row. Each function owns exactly one row
in each of the three tables of its slice, so a slice has six banks, numbered ``2 * table + l[0]``:

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Table
     - Content
     - Banks
     - Macro
   * - 0
     - queue context
     - 0 and 1
     - ``fakeram_256x128``
   * - 1
     - MSI-X vector
     - 2 and 3
     - ``fakeram_256x128``
   * - 2
     - translation entry
     - 4 and 5
     - ``fakeram_256x64`` (low 64 bits of the data)
   * - 3
     - reserved, no bank
     - none
     - none

FLR sequence
------------

An FLR request takes one of eight sequencer slots. The slot steps through the phases below, which the
``SLOT_PHASE`` register shows with the codes given.

.. list-table::
   :header-rows: 1
   :widths: 12 6 50 32

   * - Phase
     - Code
     - Action
     - Ends when
   * - quiesce
     - 1
     - The slot presents a quiesce message for its function. Slots are served oldest first on the one
       output channel.
     - the message is taken
   * - ack wait
     - 2
     - The slot waits for the queue managers' acknowledgement with its function.
     - the acknowledgement arrives
   * - drain
     - 3
     - The slot reads the function's in-flight counter once (a probe) and then follows every counter update
       of that function.
     - the count is zero
   * - flush
     - 4
     - The slot waits until every context request accepted up to the cycle of the acknowledgement has been
       forwarded to its slice.
     - none of them is left at the top
   * - scrub
     - 5
     - The slot sends the local function number to slice ``f[1:0]``, one request per slice per cycle, and
       waits for the slice to report it done.
     - the scrub done arrives
   * - done
     - 6
     - The slot presents one ``flr_done`` for each request it has accepted, oldest slot first.
     - every done is accepted and the slot is freed

A request for a function whose slot has not yet sent its scrub request is merged into that slot, up to
three merges. A merged request shares the slot's quiesce, drain and scrub and gets a done of its own, and
the whole pass follows its acceptance. A request for a function whose slot has sent its scrub request, or
is in the done phase, takes a slot of its own. That second slot runs its own quiesce, drain and flush, and
holds its scrub request until the first slot has received its scrub done, so one function never has two
entries in a slice's scrub set. A request that finds the merge count full, or no free slot, waits at the
port.

From the cycle after an FLR request is accepted until its last done is accepted, every DMA completion for
that function is returned with ``dma_cpl_drop`` set. The decision is taken three cycles after the
completion is accepted, against the slots and the requests still in the FLR input buffer, so completions
accepted from two cycles before the request's acceptance up to two cycles before the last done's
acceptance are dropped.

DMA tag tracking
----------------

The DMA engine reports one event per cycle, an issue (tag, function, queue) or a completion (tag). Events
pass a five-stage pipeline in order:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 0
     - Event accepted at the pins.
   * - 1
     - Port register. An issue writes ``{function, queue}`` (39 bits) into the 2048x39 tag table at the tag's
       address, and a completion reads it.
   * - 2
     - Tag table data. The function of a completion is taken from it.
   * - 3
     - Counter read. The drop decision compares the function with every active FLR.
   * - 4
     - Counter data. A completion is loaded into the ``dma_cpl`` output register.
   * - 5
     - ``dma_cpl_valid`` with ``{tag, function, queue, drop}``. The new count is computed and written back.

Counters are 16 bits, four to a 64-bit row, in four 128x64 two-port SRAMs. Function ``f`` uses memory
``f[10:9]``, row ``f[8:2]`` and lane ``f[1:0]``, and each update writes its lane alone through the bit
mask. One function can be updated in consecutive cycles, so the two results not yet in the memory are
forwarded to the next two updates. An issue increments and saturates at 65,535. A completion of a zero
count leaves it at zero and sets ``ERROR[0]``. A probe passes the count through and reports it to its slot.
The probe takes a cycle without an event. When the port is busy, ``dma_evt_ready`` is dropped for one cycle
and the following cycle is free. After reset a walk of 128 cycles zeroes the counters, and every input
ready stays low meanwhile. The tag table is not initialized.

Context access
--------------

A request carries ``write``, ``table``, the function, an 18-bit tag and 128 bits of write data. Reads are
answered with the tag and 128 bits of data in any order. Writes are posted. Table 2 returns zero above
bit 63. Table 3 reads zero, discards writes and sets ``ERROR[1]``.

The top takes the request into its north input buffer and forwards it to the slice of its function once
the slice's credit pools allow (see Credit loops and pools). The slice registers it at its pin (stage S1).
In that cycle the hazard check compares the local function with the scrub set as it will stand after the
current edge, so a join or a pass end at that edge counts. A request goes to the retry buffer when its
function is in the scrub set, or when the retry buffer holds an older entry of that function. Every other
request goes to the live request queue or, when nothing stored can issue and its bank is free, straight to
its bank (bypass).

A retry entry that entered for a function in the scrub set is held and records the scrub set entry that
owns it. It is released when that entry leaves the set, and once released it stays released. An entry
that entered only to follow an older entry of its function is released from the start.

Each cycle one access enters the banks. The stored sources come first: the oldest released retry entry
whose bank is free and the oldest live queue entry whose bank is free. When both can issue they take
turns, because a stream to one function whose older accesses sit in the retry buffer would otherwise keep
the queue waiting without bound. The S1 request bypasses only when neither stored source can issue. The live queue
never holds an entry of a function that has joined a pass, and all accesses of one function are in one
structure at a time, so one row keeps request order.

Scrub walk
----------

The scrub set has eight entries, one per sequencer slot, each in one of four states:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - joining
     - Added by a scrub request. New requests of the function go to the retry buffer and are held. The
       entry waits until every live queue entry and every retry entry of its function that was present when
       the scrub request reached the slice has issued.
   * - pending
     - Joins the next pass.
   * - in pass
     - The walk zeroes the function's rows.
   * - reporting
     - The pass has ended and the function is no longer in the set. Its scrub done is reported once, one
       per cycle in join order.

When no pass runs and some entry is pending, a pass starts and every pending entry joins it. Each of the six
banks has its own walk pointer. The bank arbiter gives the bank to the walk in every cycle in which no access
uses it, and refuses an access in a cycle that follows three cycles without a walk step. In each cycle it
holds the bank, the walk writes zero at its pointer if the row's function is in the pass, and advances.
The pass ends once all six pointers have covered 256 rows.


Pipeline and latency
====================

A read accepted on the north port in cycle 0 takes the following edges on the idle path:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Level
     - Register
   * - 1
     - top
     - north input register. Cycle 1 is the forward decision on the credits.
   * - 2
     - top
     - spine register, which drives the slice request pins
   * - 3
     - slice
     - S1. Cycle 3 is the hazard check, the route and the issue select.
   * - 4
     - slice
     - bank issue registers, which drive the SRAM pins
   * - 5
     - slice
     - SRAM capture. Cycle 5 is the bank select and zero extension.
   * - 6
     - slice
     - slice response register
   * - 7
     - top
     - return buffer entry (spine side). Cycle 7 is the return arbiter, one slice per cycle.
   * - 8
     - top
     - north output register. ``ctx_rsp_valid`` is high in cycle 8.

The idle read latency is 8 cycles against the limit of 9. Cycle 5 depends on the SRAM access time, which
rests on a typical-only view, so the timing of that stage is an estimate.


Derived sizes and margins
=========================

Credit loops and pools
----------------------

The top holds three pools for each slice. A credit is spent in the forward decision of cycle 1 and is
usable again in the cycle given by its loop:

* Live and retry credits. S1 decides the route in cycle 3 and returns the credit that it does not use.
  The slice registers the return at edge 4 and the top takes it through one spine register at edge 5. The
  forward decision adds the returns of that register to the count in the same cycle, so a credit is usable
  again in cycle 5. The loop is 4 cycles.
* Response slots. A slot is released when the response leaves the return buffer in cycle 7. The release is
  registered at edge 8, so the slot is usable again in cycle 8. The loop is 7 cycles.

One slice sustains one access per cycle when each pool covers its loop, plus the entries that can stay
occupied for long:

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 20 26

   * - Pool
     - Loop
     - Held for long
     - Size
     - Margin
   * - live queue entries
     - 4
     - none (the live queue holds no function in a pass)
     - ``LIVE_QUEUE_DEPTH``
     - 0 to 8 entries over the loop, so the S1 skid ``max(0, 4 - depth)`` is zero across 4 to 12
   * - retry buffer entries
     - 4
     - 4 held accesses
     - 8
     - 0 at the port agreement of 4
   * - response slots
     - 7
     - 4 held reads
     - 11
     - 0 at the port agreement of 4

With more than four accesses held for functions in reset, a request to that slice that finds no credit
waits at the head of the context port, and the requests behind it wait too (see the Interface
Specification, section Port agreements). The return buffer of each slice has 11 entries of 146 bits, so a reserved slot always has
storage.

Other sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Derivation
   * - scrub pass, idle slice
     - 256 cycles, one row per bank per cycle in all six banks
   * - scrub pass, full live load
     - at most 1,024 cycles, because the walk gets at least one bank cycle in four
   * - ``stat_pass_cycles``, ``PASS_MAX``
     - 11 bits, saturating at 2,047, twice the worst pass
   * - in-flight counter
     - 16 bits, above the 2,048 tags that one function can hold
   * - scrub set
     - 8 entries, one per slot, so a join always finds a free entry
   * - merge count
     - 2 bits, up to 3 merges per slot
   * - drop window
     - decision 3 cycles after acceptance, within the 4 cycles either side that the interface leaves free
   * - FLR input buffer
     - 2 entries behind a registered ready, so the port runs at full rate

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 12 22

   * - Instance
     - Macro (size)
     - Count
     - Level
     - Power (estimate)
   * - tag table
     - ``fakeram7_2048x39`` (20.3 x 166.6 um)
     - 1
     - top
     - 4 mW
   * - in-flight counters
     - ``fakeregfile_128x64`` (8.4 x 33.6 um)
     - 4
     - top
     - 1.5 mW each
   * - queue contexts
     - ``fakeram_256x128`` (16.7 x 84.0 um)
     - 2 per slice
     - slice
     - 3 mW each
   * - MSI-X vectors
     - ``fakeram_256x128``
     - 2 per slice
     - slice
     - 3 mW each
   * - translation entries
     - ``fakeram_256x64`` (16.7 x 42.0 um)
     - 2 per slice
     - slice
     - 2 mW each

Every macro is instantiated through a wrapper, as are clock gates and synchronizers. The kit's simulation
model of ``fakeram`` ORs a write into the old word, so writes are always full words and simulation uses a
corrected copy. The kit has no usable model of ``fakeregfile_128x64``, so the project keeps its own. Every
macro has a typical-only Liberty view, so all macro timing and power figures are estimates and sign-off
applies a 10% derate to these instances.


Floorplan
=========

Top
---

The top is a rectangle of 362.9 x 272.7 um, at 4:3. The four slices stand in two rows on either side of
a vertical spine, each with its port edge toward the spine and its pin group toward the channel between
the rows, so the four groups meet near the middle of the spine:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Port edge, pin group
   * - ``u_slice1``
     - north-east
     - R0
     - west edge, south end
   * - ``u_slice0``
     - north-west
     - MY
     - east edge, south end
   * - ``u_slice3``
     - south-east
     - MX
     - west edge, north end
   * - ``u_slice2``
     - south-west
     - R180
     - east edge, north end

The spine runs from the north edge, where the context port enters, to the south edge, where the clock, reset
and test ports enter. It is 44.3 um wide between the slices, 40 um between their halos. It holds the request
fan-out registers, the return buffers and the north port registers, about 4,200 um2 of cells, and every wire
between them and the slices' pins. The channel between the slice rows is a plain channel of at most 12 um
(10.8 um as set) and carries the sequencer's wiring to the spine. A soft placement blockage keeps global
placement out of it.

The slices block M1 to M6 and M7 runs vertically, so no wire can cross a slice sideways. Every wire between
the west band and the spine passes through the channel's mouth or the bands along the north and south edges,
and the floorplan keeps those wires few. The registers that face the slices' scrub and statistics pins (the
sequencer's scrub requests and dones, the status block's retry and pass inputs, 140 flops) are fixed in the
west band beside the channel's mouth, so that their wires to the slices run along the channel. The status
registers read mostly the sequencer and the DMA tracker, so the APB pins enter the south edge below the west
band, and the status registers sit in the band with the state that they read.

The tag table stands against the west core edge, mirrored so that its pins face east. The FLR and DMA port
registers, the tag and counter pipeline and the sequencer sit in a band east of it, and the four counter
SRAMs stand in one column at the far side of the band with their pins facing the tag table. The column is
split around the channel's mouth, two memories below it and two above, because the memories block M2 to
M4. The DMA budgets leave about a third of a cycle on each side, so this logic must stay within a few tens
of microns of its pins, which enter the west edge over the tag table. The quiesce pins are at the west end
of the north edge.

The width follows from the west band (tag table, logic band and counter column with their halos, about
57 um), two slices of 128 um with halos and the spine. The height is three quarters of the width, which
is more than two slices of 114 um, their halos and the channel, so a band of about 14 um runs along the
north and south edges. Macros are placed R0, MX, MY or R180 only, on the manufacturing grid, with 2 um
halos.

A first top layout had a spine of 21.4 um between the slices, the APB pins over the spine and one counter
column across the channel's mouth (R2 in runs/). Its spine could not hold its cells, which spilled into the
channel and the margins, and the status read mux sat over the spine with most of its inputs in the west
band. About 45 wires crossed the west slices sideways, and global routing did not converge.

Slice
-----

Each slice is about 125 x 115 um. In the R0 frame the pins are on the west edge, in its south half. The
queue context pair stands against the east edge and the MSI-X pair beside it, both against the north edge,
each pair facing across its own 8 um pin channel. The two translation entry macros are stacked in one
column between the pairs and the port band, with their pins toward the ports. The ingress, live queue,
retry buffer, arbiters and egress fill a 14 um band along the port edge and the strip south of the
macros. The width is the port band, the translation column with its halos (20.7 um) and two pairs with
their channels and halos (45.4 um each), 125.5 um in all. The height is set so that the netlist that
placement takes fills 53% of the area free of macros and halos: the scan-inserted netlist with its tie
cells and without synthesis buffers, taps left out, over the rows that remain once the rows are cut around
every macro and its halo. The floorplan check holds that figure within one point of 53% on the database
before placement. Placement's port and timing buffers, the clock tree and hold repair come on top of it:
the final fill, reported beside the target, is a result, not a limit. The top outline follows from the
slice outline.


Clocking
========

Each slice builds its own tree from its ``clk`` pin. The top tree balances the top's registers against
the slices' internal insertion delay, so that top and slice registers see the same arrival: the slice's
timing views carry its mean register arrival as the clock tree path of ``clk``, which the top's tree
builder counts at each slice's pin. After the tree is built, registers that come 30 ps or more after the
mean at SS are hung, at the buffer above their highest clock gate, from a branch within 60 um whose arrival
brings them nearest the mean, and then the slices' clock pins and the spine's clock gate are clocked four
buffer stages later (see Port budgets). The first of these steps keeps the port registers within
sign-off's limit when a placement leaves a branch buffer far from its registers, as R12's first top did
to the DMA and quiesce port registers (91.5 ps after the mean at placement, against 12.2 ps in R10). SRAM clock pins
hang on the register tree of their level, not on a separate branch. ``apb_clk`` has its own tree, which
reaches only the APB side of the handshake.

Port budgets count from the mean clock arrival at the port registers, which is sign-off's convention.
The top keeps every port register on the balanced tree, within sign-off's limit on skew at port registers,
so the insertion delay cancels against an external clock of the same latency (see the Pluvialis-FLR
Integration Notes, section Port budgets).

Wide registers (live queue and retry buffer entries, input buffers, output skids, return buffer entries,
APB held data) are gated through the wrapper around the kit's ICG cell, whose test enable is ``scan_en``.
A gated register has no enable multiplexer.

At the top, the tree builder leaves its branch buffers in the channel between the slices. A branch whose
loads lie beyond a slice then ends in one long wire to a single buffer: in R5 such a wire ran 230 um round
the north-west slice and clocked the DMA and quiesce port registers 75 ps after the mean. After the tree is
built, a buffer whose only load is a buffer more than 80 um away, which is itself more than 40 um from its
own loads, is removed. The far buffer is moved to its loads and fed from the nearest branch one level up,
and the wire left to the band makes up the stage that the path loses.

The tree builder gives the leaves of a gated branch sinks that can spread over 100 um, and can leave a
leaf's driver and its dummy loads 50 um from the sinks. Such leaves broke the clock pin slew limit in the
first slice layout. After the tree is built, a leaf whose net spans more than 40 um (half perimeter) is
split by halving its sinks across their longer side, each part beyond the first gets a copy of the leaf's
driver fed from the same net, and the drivers and dummy loads are moved to their sinks. The number of
stages to every sink stays the same.


Port budgets
============

Each slice pin has a setup and a hold budget, the external delay of the pin counted from the slice
register nearest the slice's mean clock arrival (the reference register), at every corner. The slice's
side of a pin is its own sign-off's slack against the budget. The top's side is the rest of the pin's flat
slack in each placement, so it holds the top's route, the top's tree and its on-chip variation, the
reconvergence credit of the flat path, and every way in which the slice in place differs from the slice
alone. Flat timing reports both sides for every pin, placement, mode and corner, and fails where either is
negative.

Until release 1.3 every pin had half of the period on the top's side and a hold budget of -20 ps. Flat
timing of release 1.3 (R10) gives the top's side against those budgets, in the worst pin of each group, in
functional mode unless marked, per placement (u_slice0, u_slice1, u_slice2, u_slice3). Where a register
ends the top's part of that pin's worst path, the figures in brackets are its clock arrival against the
reference and the top's path delay (clock pin to slice pin for an input, slice pin to data pin for an
output). They come from the arrivals, without the reconvergence credit that the flat slack holds, so they
do not add up to the top's side.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Group
     - Check
     - Top's side against the release 1.3 budget, ps
   * - ``req_*``
     - setup, SS
     - +249.8, +268.4, +156.5, +157.7 (spine registers +30 to +42)
   * -
     - hold, FF
     - +49.4 (-42.7, 62.5), +60.4 (-40.9, 54.1), +115.4 (-41.8, 100.5), +103.7 (-50.2, 98.4)
   * -
     - hold, SS
     - +77.1, +117.1, +195.7, +202.8
   * - ``scrub_req_*``
     - hold, FF / SS
     - +152.0, +172.7, +155.0, +146.8 / +223.0, +285.2, +242.4, +281.4
   * - ``rst_n``
     - hold, FF / SS
     - +119.8, +127.9, +87.0, +80.9 / +196.6, +220.2, +168.9, +178.6
   * - ``scan_in*``
     - setup, SS
     - -222.3, -245.7, -178.5, -191.4 (from the top's scan ports)
   * -
     - hold, FF / SS
     - +69.8, +87.4, +52.4, +50.5 / +115.5, +153.4, +79.8, +102.2
   * - ``scan_en``
     - shift, setup, SS
     - -1,177.1, -1,599.4, -465.1, -812.6 (from the top's scan port)
   * -
     - shift, hold, FF
     - +522.1, +706.3, +192.2, +338.5
   * - ``crd_*``
     - hold, FF
     - -30.3 (+35.0, 26.8), -35.3 (+33.5, 23.3), -30.0 (+16.3, 13.9), -17.3 (+4.0, 13.5)
   * -
     - hold, SS
     - -34.7 (+39.8, 53.0), -63.4 (+54.3, 45.2), -54.1 (+25.5, 29.3), -56.3 (+27.6, 28.4)
   * - ``rsp_*``
     - setup, SS
     - +140.1, +143.0, +96.9, +142.4
   * -
     - hold, FF
     - -30.2 (+58.1, 52.6), -20.8 (+60.4, 66.6), -27.6 (+59.3, 57.7), -7.2 (-4.2, 4.4)
   * -
     - hold, SS
     - -36.2 (+7.0, 11.2), -65.3 (+29.0, 2.0), -69.1 (+35.1, 1.9), -66.3 (+27.7, 3.1)
   * - ``scrub_done_*``
     - hold, FF / SS
     - +16.5, +23.0, +4.6, +42.1 / +13.9, +10.1, -15.0, +29.2
   * - ``stat_*``
     - hold, FF / SS
     - -0.3, +21.6, +11.1, +32.1 / -10.3, +10.0, -6.0, +15.9
   * - ``scan_out*``
     - setup, SS
     - -195.6, -122.5, -114.9, -99.2 (to the top's scan ports)
   * -
     - hold, FF / SS
     - +96.5, +82.5, +74.9, +60.5 / +153.7, +111.9, +101.4, +59.3

Every other group and check has more than 140 ps on the top's side; shift mode repeats the functional
mode's hold figures and has nearly 5 ns on every setup check but the scan ports'. Three causes stand out.

- The scan ports. The top's side of a slice's scan pin starts or ends at a scan port of the top. The
  specification's limits hold every port of the top that no other entry names, the scan ports among
  them, to at least half of the period outside, and the slice's budget gave the top half of the period
  as well: both cannot be true of one route. ``scan_in*`` is timed in functional mode at all because the
  kit's scan flop carries a setup and hold check on SI with no condition beside the ones conditioned on SE,
  so holding ``scan_en`` at 0 by case analysis leaves it timed. Sign-off times it so at both levels (the
  slice's SI checks from ``scan_in*``, and the top's paths from its scan ports to ``u_slice*/scan_in*``), so
  it keeps a share: the slice's scan budgets are half of the period plus the top's route.
- The registers that capture ``rsp_*`` and ``crd_*``. The return buffers' counters and entries and the
  credit counters are clocked up to 60 ps after the reference at FF and up to 54 ps at SS in three of the
  four placements (in u_slice3 they are on time, and the short path is the cause), 2 to 67 ps behind the
  pin, and the top's side also carries the variation of the 500 ps of tree between them (at SS the early
  and late arrivals at a slice's clock pin differ by 42 ps). A budget alone cannot split these groups: the
  slice's own worst hold slack and the top's worst share add up to 11 ps (``rsp_*``, SS) and -2 ps
  (``crd_*``, FF), on different pins, so the margin has to be made.
- The request inputs. Against a budget of -20 ps, the top's side of ``req_*`` holds 49 ps or more at FF.
  The slice repaired hold on its inputs against that budget with 649 buffers (R8 and R9).

The top's tree is changed where it is the cause, since that costs less than a budget would. After the tree
is built, the slices' clock pins are clocked four stages of BUFx12f later (34 ps at FF and 65 ps at SS at
placement, the early and late arrivals), which moves the slices' launch of ``rsp_*`` and ``crd_*`` away
from the capturing registers. The spine's clock gate gets the same four stages (38 and 75 ps), so that the
request paths keep their timing. That is 20 buffers. Holding the outputs longer instead would take the
output hold budget of ``rsp_*`` to about -105 ps with the guard below, which the slice's own sign-off would
meet at SS only with 14 ps more on its worst pins and at FF only with up to 54 ps more on most of its
147 pins: some hundreds of hold buffers in the one netlist that is placed four times, an estimate from the
slice's own slacks that no run has tried. Per-corner budgets, which would let FF and SS differ, do not
serve, since the flow's sessions time both corners with one set of constraints.

The delay costs the slices' outputs setup: ``rsp_*`` keeps about 32 ps on the top's side at SS, and
``scan_out*`` about 20 ps once its budget below is set. The spine's later clock also moves the top's own
paths into the spine registers (38 ps less hold at FF, into the registers and the gate's enable) and out
of them (75 ps less setup at SS, but the spine registers drive only the slices); the top's repair after
the tree sees both.

The budgets since release 1.4 come from the table and these delays, less a guard of 15 ps on hold and
20 ps on setup (100 ps for the scan enable's 1.6 ns route in shift mode), at FF and SS alike, rounded to
5 ps against the slice. The guard covers the top's next layout. Input hold budgets stop at +40 ps and
output hold budgets at +20 ps, beyond which no slice pin needs a hold buffer.

The first top built to these budgets (R13) moved by more than the guard on four groups. Where R10 and the
delays let the top's side expect +16.9 ps (``rst_n``, hold, FF), +21.6 ps (``crd_*``, hold, SS), +24.3 ps
(``scan_in*``, setup, SS) and +21.5 ps (``scan_in*``, hold, FF), R13 gave -4.3 ps (its synchronizer's
register clocked 81 ps before the reference), -8.9 ps, 0.0 ps and 2.1 ps, and 6.7 ps on ``rsp_*`` hold at
SS where +15.9 ps was expected. From R10 to R13 the top's side of a group moved by up to
30 ps. The budgets were derived again from the worse of the two layouts, with the same guard; the table
gives both, the first as R13 was built, the second for the next layout.

.. list-table::
   :header-rows: 1
   :widths: 15 21 17 17 30

   * - Group
     - Setup (max delay)
     - Hold, R13
     - Hold, next
     - R13's top side: hold FF / SS, setup SS
   * - ``req_*``
     - 588 ps
     - +15 ps
     - +10 ps
     - +13.4 / +42.7
   * - ``scrub_req_*``
     - 588 ps
     - +40 ps
     - +40 ps
     - +25.4 / above +60
   * - ``rst_n``
     - 588 ps
     - +10 ps
     - -10 ps
     - -4.3 / +58.4
   * - ``scan_in*``
     - half period + 205 ps (next: + 225 ps)
     - -25 ps
     - -40 ps
     - +2.1 / +11.7, setup 0.0
   * - ``scan_en`` (shift)
     - half period + 1,635 ps
     - +40 ps
     - +40 ps
     - shift mode
   * - ``crd_*``
     - 588 ps
     - -40 ps
     - -65 ps
     - +1.4 / -8.9
   * - ``rsp_*``
     - 588 ps (next: 593 ps)
     - -40 ps
     - -50 ps
     - +30.0 / +6.7, setup +17.0
   * - ``scrub_done_*``
     - 588 ps
     - 0 ps
     - 0 ps
     - +42.2 / +54.6
   * - ``stat_*``
     - 588 ps
     - -5 ps
     - -5 ps
     - +46.4 / above +60
   * - ``scan_out*``
     - half period + 285 ps
     - +20 ps
     - +20 ps
     - above +60, setup +57.4

In shift mode the functional pins keep their hold budgets and have half of the test period for setup. The
slice's sign-off configuration holds each group to its budget. The budgets hold in all four placements,
mirrored or not, because each comes from the worst placement of the one netlist.

R14, the first layout of both levels with the budgets marked "next" in the table, meets them: flat timing's
share check finds no group, placement, mode or corner where either side overruns its share. The
thinnest shares are ``scan_in*`` setup at SS (slice side +23.1 ps, top side +25.0 ps, ``u_slice1``) and
``req_*`` hold at FF (slice side +16.1 ps, top side +7.8 ps, ``u_slice1``); the worst hold across a
boundary is +41.8 ps at FF (R10: +1.1 ps). The runs record, section R14, has the table per group.

R16, the next layout from a clean checkout, misses one share: the top side of ``req_*`` hold at
``u_slice0`` is -12.0 ps at FF and -0.4 ps at TT (R14: +17.3 ps at FF), on 17 of its 159 pins, while flat
timing passes (+12.2 ps). The top's tree clocked that slice's clock pin 15.5 ps later at FF than in R14
and 11 to 24 ps later than the other three, so the guard of 15 ps did not cover the move, and the top's
hold repair, which times the slice by its real hold requirement, saw nothing to repair. The budget is
not the fault; the top's flow does not hold its own side of it. So the top's flow now times the slice by
budget copies of each corner's view, written beside the real one, in which each input's setup and hold
checks grow by the pin's slack against its budget. The slacks are read as the slice's sign-off reads
them, port drivers and loads included (on R16's slice, ``req_data[93]``'s hold check grows by 25.63 ps,
its sign-off slack). The top's repair then closes the top side of every share, whatever its tree does;
sign-off and the hand-off keep the real views, and the share check stays the judge. Balancing the four
slices' clock pins to each other would narrow the spread but not bound it.

An output's clock to output arc serves both the top's setup and its hold, so one copy a corner can
budget only one of them. R17's top, whose flow had one copy a corner (outputs later by their setup slack
at the slow corner, earlier by their hold slack at the fast one), met every share at FF but overran the
top side of ``rsp_*`` hold at ``u_slice1`` at SS by 8.5 ps: the slow copy read that hold 452 ps kinder
than the budget. Each corner now has two copies, read as a pair: the max copy times the late paths and
the min copy the early ones. The arcs are also set by the slice's own timing of each output rather than
moved from the view's: the view's arcs differ from the slice's timing of the same outputs by -41 to +20 ps
at SS at no load (R17's slice), and the top derates them as cells, so a copy moved by the slack alone read
the top side of ``u_slice1`` ``rsp_data[22]`` hold at SS 20 ps kinder than the share check. In each copy an
output's table is set so that, at no load and after the top's early or late cell derate, it gives the
slice's own early arrival less the hold slack (min copy) or late arrival plus the setup slack (max copy).
On R17's routed top, with no layout change, the flow then reads that pin's hold at SS at -8.2 ps against
the share check's -8.5 ps, its setup at SS at 410.0 ps against 410.0 ps, and its hold at FF at 35.2 ps
against 33.8 ps. The runs record, sections R16 and R17, has the paths and the trials.

R18, the first clean build with the paired copies, meets every share in every placement, mode and corner.
Its thinnest share, the top side of ``u_slice3`` ``rsp_data[123]`` hold at SS (+0.1 ps), held by chance:
the top's flow read that pin at +38.3 ps. The view's clock to output tables are indexed by the whole net
that the output's driver sees, and the view gives the slice's own part of that net as the pin's
capacitance, which the top adds to its own net; so with no load at the top, the table is read at the pin's
capacitance, not at 0. The copies were anchored at 0, which left outputs with long nets inside the slice
late by the table's rise over that capacitance (29.9 ps after the derate on ``rsp_data[123]``, whose port
buffer sits far from its pin), and the flow's reading of their hold kinder than the share check. The
"-41 to +20 ps" above is the same misreading: read at the pin's capacitance, each output's view equals the
slice's own late arrival within 0.0003 ps at SS and FF. The budget copies now anchor each table at the pin's
capacitance; timed so on the R17 trial's top, whose layout R18's is, the flow's reading comes within
+20.1 ps of the share check's top side on every ``rsp_*`` pin at SS hold (from +38.3) and +9.4 ps at FF
(from +19.6). Built so, R22's top met its side of every ``rsp_*`` hold share (thinnest
+5.8 ps at SS, ``u_slice1``), which R21's overran by up to 13.3 ps.

The view's input checks are scalar, taken at an ideal slew at the pin, so a slow slew from the top makes
the slice's first cells later than the view says, and the top's flow reads setup at such a pin kinder
than flat timing does. R22's top left slews of up to 460 ps at SS on slice input pins, where the net goes
on inside the slice to cells whose limit is 320 ps; ``u_slice1`` ``scan_in[0]``, at 352 ps, reached its
register 92 ps later in flat timing than the flow read, and overran the top's share of its setup by
24.7 ps. The views therefore give each data input the cell libraries' slew limit of the corner (320 ps),
which the top's repair holds like any cell input's (d90f9e5). Built so, R23's top holds every slice input
pin under 224 ps at SS, and its side of ``u_slice1`` ``scan_in*`` setup has +54.2 ps.

Scan
====

Plain flops are replaced by scan flops and stitched by location into 20 chains that shift at 100 MHz.
Once the clock tree is built, each chain is stitched again leaf by leaf, the nearest leaf next and the
nearest flop within it, so that neighbours in a chain share a clock net. A chain keeps its flops and its
last flop. In the slice this left 616 of 4,263 links between leaves, and hold repair after the tree then
needed 1,292 buffers at a 15 ps margin, against 3,933 at 8 ps before.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Level
     - Clock domain
   * - 0 to 2
     - top
     - ``clk``
   * - 3
     - top
     - ``apb_clk``
   * - ``4 + 4s`` to ``7 + 4s``
     - slice ``s``
     - ``clk``

No chain mixes clock domains. The reset synchronizers keep their asynchronous flops and are not on a
chain, and ``test_mode`` bypasses them. The SRAMs are outside the chains.


Power grid and IR drop
======================

Slices carry rails on M1 and M2, straps on M5 and M6, and supply pins on M6. The top has the same rails and
straps for its own cells and a mesh on M7 to M9 over the whole core, whose M7 straps join the slices' M6
pins. Memories are fed from the M5 straps that cross them. Signals use M1 to M6 in the slices and M1 to M7
at the top, and M8 and M9 carry only power.

The slices draw about 2.4 W/mm2, and M7 straps can be no wider than 0.544 um, so the current must reach M8
within a few microns. M7 straps run every 10.8 um, M8 straps (1.6 um) every 5.4 um across them, and M9
straps (1.6 um) every 7.2 um, with 1 um between the rails on M8 and M9 as the wide-metal rules require.
The chip's supply bumps are modelled as 16 um pads every 43.2 um per rail, the two rails offset by half
of that pitch, each landing on every strap of its rail beneath it. With M8 at 21.6 um (R5), the drop was
3.1%.

The static drop limit of 3% per rail is shared between the levels, since their drops add, as 2% for the top
and 1% for the slice (14 mV and 7 mV at 0.7 V). The SRAM power taken for the analysis is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Macros
     - Macro power (estimate)
   * - slice
     - 4 x 256x128, 2 x 256x64
     - 16 mW per slice
   * - top
     - tag table, 4 counter SRAMs
     - 10 mW
   * - whole design
     - 29 macros
     - 74 mW

At most 25% of the cells at each level are SLVT. The share is measured on each level's final netlist.


Protocol models
===============

The FLR protocol and the slice pipeline that reads and writes the scrub set are model-checked with two
Murphi models, run by ``make model`` outside CI with Rumur (Debian package ``rumur``, C compiled with
``-O2 -mcx16``, two threads, 300 s limit per run). Each model also runs with one design rule switched off
and must then find its counterexample, which shows that its checks can fail.

Message model
-------------

The message model, ``flr_messages``, covers the PCIe FLR logic, the sequencer slots, the queue managers,
the DMA engine, the counter pipeline and one slice, each message as one rule. A message that a state does
not expect is an error (a quiesce acknowledgement, scrub done or FLR done that no slot or request waits
for). It checks the following properties.

* Data. At its scrub done, a slot's function has no pending write and no row content from before the
  slot's quiesce acknowledgement.
* DMA. A completion of a tag issued before an FLR is never returned without drop after that FLR's done.
* Ownership. No live write exists for a function that has joined a pass. A function has at most one slot
  open to merges and at most one slot whose scrub request is out. A scrub done is credited only to the
  slot whose scrub request produced it.
* Progress. Every accepted request gets one done, and from every state a state can be reached in which
  every request is done and all traffic is gone.

It runs with 2 slots, 2 functions in one slice, 2 tags, one merge, three outstanding requests per function
and one write in flight per function. Three requests are the fewest with which a request can merge into a
second slot of its function while the pass of the first slot ends. Decisions taken to write it:

* DMA events of different tags travel independently, a superset of the in-order port. The count is the
  number of issued and accepted tags not yet completed, and a probe with the updates that follow it is one
  rule that ends the drain at a zero count.
* The flush and drain phases are one phase with two conditions.
* The scrub request leaves in the step that ends the flush, unless another slot of the function has its
  scrub request out. A merge between the flush end and the scrub request has the same effect as one just
  before the flush end.
* Each scrub request, scrub set entry and scrub done also records the slot that sent the request. The
  design has no such field, and the model uses it only to check which slot is credited.
* A scrub request travels to its slice behind every context request forwarded before it. The interface
  states the matching timing rule, and the top keeps three cycles of margin on it.
* The walk is atomic at the pass end, since no access of a joined function reaches its rows meanwhile (the
  pipeline model checks this).
* The queue managers resume DMA issues for a function once every FLR accepted for it has had its done
  accepted. Reads are left out.

Pipeline model
--------------

The pipeline model, ``slice_pipeline``, steps one slice cycle by cycle: S1 with the hazard check, the live
queue, the retry buffer with held, released and join-wait marks, the scrub set with joining, pending, in
pass and reporting states, the walk with the one-in-four rule, the issue register, the response pipeline,
the top's return buffer, the three credit pools with the slice's credit registers and the top's spine
register. Only the stalls and bypasses stated above are modelled. It checks the following properties.

* Ownership. No live queue entry belongs to a function that has joined a pass, no issued access to a
  function in its pass, and no held retry entry to a function outside the set.
* Data. The walk never zeroes a row while an access presented before the function's scrub request is
  pending, and each row of a pass is zero at its end.
* Order. Every access to a row is performed with no older access to that row pending.
* Credits. Each pool is conserved, and no queue or buffer overflows.
* Deadlock. From every state the slice can drain.

It runs with one table, one bank of two rows (two functions), ``LIVE_QUEUE_DEPTH`` 4, a retry buffer of 4
(the loop without the held margin) and 2 response slots, and again with two banks of one row. Decisions
taken to write it:

* The scrub set is kept per function rather than per entry.
* The top's request spine register is left out. A credit is spent in the cycle in which the request is
  presented at the slice pins, with the returns of that cycle, which gives the top more freedom than it
  has.
* The walk's zero write is applied at the edge at which it is issued, after the access that is already in
  the issue register, which is the order of the SRAM writes.
* Order is checked with a rank per pending access, the number of older pending accesses to its row.
* A scrub request for a function may follow its scrub done by one cycle, much sooner than the top can.
* A row holds only a written or zero mark.

Results
-------

The figures below are from one ``make model`` run, which took about 12 minutes in all, compiles included.
The times were measured on a shared machine and vary with its load. The state count of
a run that ends in a counterexample changes from run to run, because the two threads search in a
different order.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 10 14

   * - Run
     - Rule switched off
     - States
     - Time
     - Result
   * - ``flr_messages``
     - none
     - 1,795,143
     - 128 s
     - no error
   * - ``flr_no_flush``
     - flush phase
     - 130,427
     - 3 s
     - counterexample
   * - ``flr_early_ack``
     - acknowledgement after the last issue
     - 771,925
     - 19 s
     - counterexample
   * - ``flr_one_done``
     - one done per accepted request
     - 110,738
     - 2 s
     - counterexample
   * - ``flr_scrub_overtakes``
     - scrub request behind forwarded requests
     - 121,482
     - 3 s
     - counterexample
   * - ``flr_late_merge``
     - none (check that no merge follows the pass end)
     - 1,795,143
     - 114 s
     - no error
   * - ``flr_merge_until_done``
     - merge only before the scrub request (check as in ``flr_late_merge``)
     - 29,243
     - 1 s
     - counterexample
   * - ``flr_done_any_slot``
     - scrub done only to the slot with its scrub request out
     - 432,849
     - 11 s
     - counterexample
   * - ``slice_one_bank``
     - none
     - 482,684
     - 139 s
     - no error
   * - ``slice_two_banks``
     - none
     - 349,962
     - 121 s
     - no error
   * - ``slice_current_set``
     - hazard check against the set after the edge
     - 62,829
     - 4 s
     - counterexample
   * - ``slice_release_undone``
     - sticky release and the join wait for retry entries
     - 364,285
     - 29 s
     - counterexample
   * - ``slice_no_join_wait``
     - join wait
     - 108,854
     - 6 s
     - counterexample

Findings
--------

The first finding concerns a release that a second join undoes. If a retry entry is released only while
its function is out of the scrub set, a write that followed a held read of function A into the retry
buffer, and is still waiting for its bank when A joins again, is held once more. The walk of A's second
pass then zeroes the row before the write lands, although the write was presented before the second
scrub request. In the shortest trace, A and B are scrubbed, A in the first pass and B in the second. Reads
of A are held during the first pass and released at its end. B's walk refuses the bank, a write of A
follows the reads into the retry buffer, A's done is reported and A is requested again, and A's next pass
zeroes the row with the write still pending. The design therefore keeps a release bit that stays set, and
a joining function waits for its retry entries that are present at the join.

The second finding concerns a merge after the pass has ended. The plan first merged a request into its
function's slot until that slot received its scrub done. In the shortest trace (``flr_merge_until_done``),
the scrub request of A joins, the pass starts and ends in the slice, and a second request for A is merged
while the scrub done is on its way. That request gets no scrub after its acceptance. The design therefore
merges only until the slot sends its scrub request. A later request takes a slot of its own with its own
quiesce, drain and flush, and that slot holds its scrub request until the first slot has received its scrub
done. With this rule ``flr_late_merge`` finds no merge after the pass end, including merges into a held
second slot while the first slot's pass ends.

The rule puts two slots of one function in the scrub phase at once, and a scrub done carries only the
function. The slot that holds its scrub request must not take the done of the first slot's pass, because
its own pass has not run. The top credits a scrub done only to the slot whose scrub request is out. In
``flr_done_any_slot`` a done goes to every slot of the function in the scrub phase. The held slot is then
credited with the first slot's pass, whose scrub request left before the held slot's request was accepted,
so writes accepted up to the held slot's quiesce acknowledgement can survive it.

What the models leave out
-------------------------

The models do not cover tables, the tag and data contents, table code 3, more than two functions, the
full pool sizes, the scrub set entry numbers, the statistics, APB, resets, and the timing of the top's
counter pipeline. They check that the slice can always drain, not that each access issues within a
bound. The message model counts requests per function, so it does not check that the dones of one function
leave in the order of its requests when two of its slots are in the done phase. These are covered by the
testbench.


Implementation status
=====================

Both levels sign off. Run R9 (release 1.2) built them from a clean checkout through routing, a repair
stage after routing, fill and GDS at ``LIVE_QUEUE_DEPTH`` = 12, into the same layout files as R8, and
``signoff run`` gives SIGNOFF PASS at both, with the release bars too, with ``scan_en`` timed in shift
mode. Flat timing of both levels passes at every corner in both modes, and so do the project's own
checks. Run R10 took R9's routed top through the ECO of release 1.3 (section ECO of release 1.3), and the
ECO'd top gives SIGNOFF PASS, with flat timing and the own checks passing on it. Run R11 rebuilt both levels and
the ECO from a clean checkout into the same databases, and every part of ``make signoff`` passed. ``make signoff`` runs
sign-off at both levels and on the ECO'd top, with flat timing and the project's own checks, and ``make
handoff`` writes the views of the slice and the ECO'd top for chip integration. The measured figures, each with the run and commit that made it, are kept in the README's
table of targets, and the runs are recorded in runs/.

Release 1.4 (section Port budgets) is signed off. R19 rebuilt both levels and the ECO from a clean
checkout: the slice, the top and the ECO'd top give SIGNOFF PASS, flat timing passes on every path, no
side overruns its share of any slice budget, and the own checks pass. Main, with the mended top RTL, is signed
off too: R23 rebuilt the top and the ECO from a clean checkout of d90f9e5, the slice, the top and the
ECO'd top give SIGNOFF PASS, flat timing passes on every path, no side overruns its share, and the own
checks pass.

RTL freeze
----------

The RTL is frozen as of commit 831631a. The first full pass called for no RTL change: its gate-level
failures came from the testbench's reset start, and the slice's unread ``test_mode`` is kept so that the
partition's test interface stays complete. A later RTL change needs a reason from a report, a review or a
failing test. One has been made since: the slice's assertions check only after a first reset, because the
top's gate-level runs simulate the slice from its RTL from random states and stopped on them before the
reset arrived (R5). The synthesized slice netlist is unchanged by it. The frozen floorplan uses these outlines; the slice's
was sized again in R7 for the netlist that placement takes (see Floorplan). The top's outline grew from 339.984 x 255.960 um
after its first layout (R2), whose global routing did not converge, as described under Floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``ctx_slice``
     - 127.872 x 110.700
     - 14,155.4
     - 125.712 x 108.540
     - 13,644.8
   * - ``pluvialis_flr``
     - 362.880 x 272.700
     - 98,957.4
     - 360.720 x 270.540
     - 97,589.2


ECO of release 1.3
==================

Release 1.3 adds the read-only register ``UNDERFLOW_FUNC`` at 0x054 (see the Pluvialis-FLR Interface
Specification, section Register map) as a functional ECO on the final layout of release 1.2 (run R9). The frozen
RTL, testbench and scripts stay as they are, so ``make`` still rebuilds that database. The RTL change is
eco/underflow_func.patch, which ``make eco-source`` applies to a copy of rtl/, tb/ and models/ in
build/eco/src, and ``make eco-synth`` synthesizes that copy by the top's own configuration. The register
loads ``update_func`` of the DMA tracker, which is registered in the same stage as ``underflow``, and
its read data joins the response multiplexer of the APB registers. The clear term of its load enable
comes from the held APB address and data, like that of ``ERROR``, so the register is one more end point
of the existing qualified crossing of the held data.

The testbench change is eco/underflow_func_tb.patch, which ``make eco-source`` applies with the RTL patch.
The ECO's checks simulate the copy, synthesize it and prove it equivalent. ``make eco-layout`` runs
eco/underflow_func.tcl on the routed top (build/pluvialis_flr/final.odb). The script writes the register,
its load enable and the read-data terms as cells and places them beside the status registers with every
other cell locked. It clocks them from the leaf that clocks ``u_status``, stitches them into scan chain 0,
takes the core reset from the existing reset tree, and routes the changed nets while every other net keeps
its wires. The slice is not touched. The result (build/eco/final.odb, .v and .gds) is signed off by
signoff/pluvialis_flr_eco.toml, which includes the top's locked limits. ``make signoff`` runs all of it
after both levels, and ``make handoff`` delivers the ECO'd top.

Release 1.4 keeps that stage as it is and follows it with a timing repair, eco/timing_repair.tcl. ``make
eco-layout`` runs both: the stage writes build/eco/stage, and the repair writes the ECO'd top to build/eco.
The stage clocks the new registers from the leaf that clocks the most status registers, and places them
at the median of all status registers. The status registers lie in two groups about 80 um apart, and
several leaves tie for the most of them (R13's top: three leaves with 9 each). So the leaf can stand in
the other group from the new registers. On R13's top, ``clknet_leaf_170_clk_regs`` clocked registers
that stood 76 to 92 um from its driver, with 114.1 ps of clock pin slew at TT (at most 60 ps) and hold
at FF of -15.0 ps. The stage also joins its new scan flops to the scan enable net of their chain
neighbour, which on R18's top reached their 11 SE pins with 335 to 349 ps of slew at SS (at most 320).
The repair works in four steps:

* It hangs each of the ECO's registers whose clock pin lies farther from its leaf's driver than a leaf
  may span (``clock_leaf_span``, 40 um) on the nearest leaf below the same clock gate or port. Registers
  of the base top stay on the tree that signed off.
* It gives the input pins of the ECO's own cells that miss the slew or capacitance limit, net by net, a
  buffer of their own at their centre, so that no cell of the base top changes.
* It repairs hold with the flow's margin (12 ps), on the nets of the ECO's cells and of those registers
  only, since every other path passes the base top's sign-off.
* It places the new buffers with every other cell locked, and it routes the changed nets while every
  other net keeps its wires.

The stage fails if repair resizes or moves a cell of the base top. On a top where the stage picks a
near leaf and meets hold, the repair changes nothing but the fill.

The ECO has its own sign-off configuration with the same locked limits. It places new cells only, so
the ports, the placement of every cell of release 1.2, the pins, their order, the outline and the power layers
V7 to M9 are held to its database. The netlist, the logic, the clock tree (which gains 11 sinks) and
the base layers change.

Synthesis of the patched copy gives 31,583 cells and 8,880 registers (sign-off's ``synth_cells`` and
``registers``), against 31,265 and 8,869 for the frozen top (R8's synthesis). The same rule without the patch
gives that netlist cell for cell, so the whole difference of 318 cells comes from the patch. The cones of the new logic hold 121
of them. The other 197 are logic that synthesis restructured with no change of function, which an ECO on
the database does not repeat, so the estimates count only the cones, plus what the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Cells added
     - Nets rerouted
   * - register and load enable: 11 flip-flops, 11 OA211, 11 NAND2, 11 inverters, 13 buffers, 1 OR2
     - 58
     - 75
   * - read data bits 10 to 0, whose fan-in grows from 657 to 720 cells and from 898 to 972 nets
     - 63
     - 74
   * - layout: hold and repair buffers, clock tree leaves, scan chain and ``scan_en``
     - 9
     - 16
   * - estimate
     - 130
     - 165

The sign-off goals allow twice each estimate (260 cells added, 330 nets rerouted). New nets count as
rerouted in the estimate.

The estimates above were set before the ECO ran. R10 ran it on R9's routed top (runs/runs.rst, R10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - R10
   * - cells added
     - 130
     - at most 260
     - 58
   * - nets rerouted (sign-off's count)
     - 165
     - at most 330
     - 207
   * - cells removed, resized or moved
     - 0
     - kept by ``[frozen]`` placement
     - 0

The cells are fewer than estimated because the hand-written cones are smaller than the synthesized ones:
one OAI22 per bit for the next state and one NOR2 and one OR2 per bit on the read data, with 14 gates
shared for the address decode, the load enable and the reset. The nets are more than estimated: the stage
reroutes every net whose pins changed, the existing address, data, clock leaf, ``scan_en``, reset and
read-data nets among them. The clock tree gained the 11 sinks on one leaf and no buffer.
