=======================================
Pluvialis-FLR Interface Specification
=======================================

This document specifies what is seen at the ports and registers of ``pluvialis_flr`` and of its hardened
partition ``ctx_slice``. The structure behind the ports is described in the Pluvialis-FLR Specification.


Conventions
===========

Every port of the ``clk`` domain is sampled and launched on the rising edge of ``clk``, and every APB port
on the rising edge of ``apb_clk``. A budget is the external input or output delay, counted from the mean
clock arrival at the port registers (see the Pluvialis-FLR Integration Notes, section Port budgets). Every
data and valid input is registered at the pin, and every output is driven from a register. The input
readies are also gated by the asserted core reset.

A channel transfers one item in every cycle in which its valid and ready are both high. The sender keeps
valid high and the payload stable until the transfer. Every channel runs at one transfer per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Channel kind
     - Rules
   * - input channel (``ctx_req``, ``qsc_ack``, ``flr_req``, ``dma_evt``)
     - The ready is driven from a register and can fall in any cycle. A two-entry buffer behind the pin
       register takes the items already offered, so no accepted item is lost. The ready is low from the
       assertion of ``rst_n`` until the counter walk after its release has ended.
   * - output channel (``ctx_rsp``, ``qsc_req``, ``flr_done``)
     - The ready pin goes only to the load enable of the output register, so it may change in any cycle
       within its budget. A two-entry skid behind the output register keeps the channel at full rate.
       Valid falls at the first ``clk`` edge after ``rst_n`` is asserted.
   * - ``dma_cpl``
     - No ready. The DMA engine takes a completion in every cycle in which ``dma_cpl_valid`` is high.


Ports of ``pluvialis_flr``
==========================

Context port
------------

North edge, ``clk``, budget 530 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ctx_req_valid``
     - in
     - 1
     - request valid
   * - ``ctx_req_ready``
     - out
     - 1
     - request ready
   * - ``ctx_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``ctx_req_table``
     - in
     - 2
     - 0 queue context, 1 MSI-X vector, 2 translation entry, 3 reserved
   * - ``ctx_req_func``
     - in
     - 11
     - function number
   * - ``ctx_req_tag``
     - in
     - 18
     - returned with the read data, not interpreted
   * - ``ctx_req_wdata``
     - in
     - 128
     - write data. A translation entry takes bits 63 to 0.
   * - ``ctx_rsp_valid``
     - out
     - 1
     - response valid, reads only
   * - ``ctx_rsp_ready``
     - in
     - 1
     - response ready
   * - ``ctx_rsp_tag``
     - out
     - 18
     - tag of the read
   * - ``ctx_rsp_data``
     - out
     - 128
     - read data. Zero above bit 63 for a translation entry, zero for table 3.

Quiesce messages
----------------

North edge, at its west end, ``clk``, budget 530 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``qsc_req_valid``
     - out
     - 1
     - quiesce request for a function
   * - ``qsc_req_ready``
     - in
     - 1
     - taken by the queue managers
   * - ``qsc_req_func``
     - out
     - 11
     - function to quiesce
   * - ``qsc_ack_valid``
     - in
     - 1
     - quiesce acknowledgement
   * - ``qsc_ack_ready``
     - out
     - 1
     - high whenever the core is out of reset and the counter walk has ended
   * - ``qsc_ack_func``
     - in
     - 11
     - function acknowledged

FLR port
--------

West edge, ``clk``, budget 470 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``flr_req_valid``
     - in
     - 1
     - FLR request from the PCIe controller
   * - ``flr_req_ready``
     - out
     - 1
     - falls when requests wait for a free slot or for their slot's merge count
   * - ``flr_req_func``
     - in
     - 11
     - function to reset
   * - ``flr_done_valid``
     - out
     - 1
     - one done per accepted request
   * - ``flr_done_ready``
     - in
     - 1
     - done taken
   * - ``flr_done_func``
     - out
     - 11
     - function reset

DMA tag port
------------

West edge, ``clk``, budget 765 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``dma_evt_valid``
     - in
     - 1
     - one DMA event
   * - ``dma_evt_ready``
     - out
     - 1
     - low for one cycle when a drain probe needs a free cycle
   * - ``dma_evt_cpl``
     - in
     - 1
     - 1 for a completion, 0 for an issue
   * - ``dma_evt_tag``
     - in
     - 11
     - tag
   * - ``dma_evt_func``
     - in
     - 11
     - function of an issue, ignored for a completion
   * - ``dma_evt_queue``
     - in
     - 28
     - queue of an issue, ignored for a completion
   * - ``dma_cpl_valid``
     - out
     - 1
     - completion returned exactly 5 cycles after its acceptance
   * - ``dma_cpl_tag``
     - out
     - 11
     - tag of the completion
   * - ``dma_cpl_func``
     - out
     - 11
     - function written by the tag's issue
   * - ``dma_cpl_queue``
     - out
     - 28
     - queue written by the tag's issue
   * - ``dma_cpl_drop``
     - out
     - 1
     - the completion belongs to a function under FLR and must be discarded

APB, clocks, resets and test
----------------------------

South edge. The APB budget is half of the ``apb_clk`` period (5 ns) in and out. The test ports have half of
the period of the mode's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - chains 0 to 3 at the top, ``4 + 4s`` to ``7 + 4s`` in slice ``s``


Clocks and resets
=================

``clk`` and ``apb_clk`` are asynchronous to each other. Each reset is asserted asynchronously and released
through a two-stage synchronizer on its own clock, and each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every register of the core domain and of the slices returns to its reset value: slots free, credits
       full, queues, buffers and scrub sets empty, error bits, event counters and ``UNDERFLOW_FUNC`` (ECO,
       release 1.3) zero. The in-flight counters are zeroed by a 128-cycle walk after the release. The
       context tables and the tag table keep their contents. Input readies fall at once, and output valids
       fall at the first ``clk`` edge. Readies rise at the 131st rising edge of ``clk`` after the release.
       APB transfers in progress or started meanwhile end with ``apb_pslverr`` (see APB transfers). Nothing
       outstanding survives, because the PCIe FLR logic, the queue managers and the DMA engine share this
       reset.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - The APB side returns to idle, with ``apb_pready`` and ``apb_pslverr`` low from the first ``apb_clk``
       edge. A write in progress may or may not take effect. An access phase still held at the release, with
       no setup phase since, ends with ``apb_pslverr`` within 4 ``apb_clk`` cycles. No transfer is taken
       until the release, and a setup phase in any cycle after it is answered normally. The core domain, its
       registers and all traffic are unaffected.

The 8 cycles of ``rst_n`` cover the synchronizer, the two pipeline registers that carry the reset to the
slices and the slice pin register, so every core and slice register sees the reset on several edges. The
4 cycles of ``apb_rst_n`` cover its synchronizer and the two-stage synchronizers of the handshake. The two
resets may overlap in any way. The first transfer offered after the readies rise is accepted normally.


Behaviour
=========

Context accesses
----------------

A read accepted in cycle 0 on an idle design is answered with ``ctx_rsp_valid`` high in cycle 8. The limit
is 9. Reads are answered in any order and carry their request's tag. Writes are posted and not answered.
The sustained rate is one access per cycle, spread over the slices. Accesses to one row (same function and
table) are performed in the order of their acceptance, so a read returns the data of the last write to that
row accepted before it, unless a scrub of the row came after that write. A table 3 read returns zero, a
table 3 write has no effect, and either sets ``ERROR[1]`` when it is accepted. A table 3 access is ordered
and held like any other access of its function.

FLR sequence
------------

An accepted FLR request is quiesced, drained and scrubbed as follows. The top presents ``qsc_req`` with
the function, and once the message is taken it waits for ``qsc_ack`` with the same function. It then waits until every DMA tag of the
function that was issued and accepted has completed, and until every context request accepted up to the
acknowledgement has reached its slice. The slice zeroes the function's rows in each of its three tables in
the next scrub pass. The top then presents one ``flr_done`` for each accepted request of the function.
Quiesce messages and dones are both presented oldest slot first.

A scrub pass takes 256 cycles on an idle slice and at most 1,024 cycles at full live load. Up to eight
FLRs are carried at once. A further request waits at the port. Requests are taken in acceptance order, so
one that waits holds those behind it.

DMA tracking
------------

An issue records the function and queue of its tag and increments the function's in-flight count. A
completion looks up its tag and decrements the count. ``dma_cpl_valid`` is high exactly 5 cycles after a
completion is accepted, with the tag, the recorded function and queue, and the drop bit. Events are counted
in the order in which they are accepted. A completion of a zero count leaves it at zero and sets
``ERROR[0]``. An issue at 65,535 leaves the count there. The tag table is not initialized, so a completion
of a tag that was never issued since power-up returns an undefined function and queue.

APB transfers
-------------

Each transfer is held with wait states (``apb_pready`` low) until the core has answered through a
handshake with held data, which takes 5 wait states at the rated clocks. For a transfer that is not held
through ``apb_rst_n``, ``apb_pslverr`` is set, read data is zero and a write has no effect in these cases:

* The address is not in the register map or is not a multiple of 4.
* The transfer writes a register other than ``ERROR``.
* The core is in reset or in its counter walk when the transfer starts.
* The core reset is asserted during the transfer before its answer has reached the APB side.

In the last two cases ``apb_pready`` rises within 8 ``apb_clk`` cycles of the start of the access phase or
of the assertion of ``rst_n``, whichever is later.


Register map
============

32-bit registers at byte addresses on ``apb_paddr[11:0]``. Every register is reset by ``rst_n`` only.
Event counters wrap at 2\ :sup:`32`.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 63

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``SLOT_PHASE``
     - RO
     - bits ``3s+2:3s`` for slot ``s`` = 0 to 7: 0 idle, 1 quiesce, 2 ack wait, 3 drain, 4 flush, 5 scrub
       (request not yet sent), 6 done, 7 scrub (request sent, no more merges). Bits 31 to 24 read zero.
   * - 0x020 + 4s
     - ``SLOT_FUNC``
     - RO
     - slot ``s`` = 0 to 7. Bit 31 busy, bits 13 to 12 merge count, bits 10 to 0 function. Other bits zero.
       A free slot keeps the function and merge count of its last FLR, zero after reset.
   * - 0x040
     - ``FLR_COUNT``
     - RO
     - FLR requests accepted, merged ones included
   * - 0x044
     - ``DROP_COUNT``
     - RO
     - completions returned with ``dma_cpl_drop`` set
   * - 0x048
     - ``RETRY_COUNT``
     - RO
     - requests put into a retry buffer, all slices
   * - 0x050
     - ``ERROR``
     - W1C
     - bit 0 counter underflow, bit 1 table 3 access, bit 2 unexpected quiesce acknowledgement. Writing 1
       clears a bit, and a new event in the same cycle keeps it set. Other bits read zero and ignore writes.
   * - 0x054
     - ``UNDERFLOW_FUNC``
     - RO
     - (ECO, release 1.3) Bits 10 to 0, function of the completion that set ``ERROR[0]``, the one that
       ``dma_cpl_func`` returns with it. A completion that finds its function's count at zero (an
       underflow) loads it when ``ERROR[0]`` is clear or is cleared in the same cycle. Further underflows
       while ``ERROR[0]`` stays set leave it unchanged. Other bits read zero. A write is refused with
       ``apb_pslverr`` and has no effect, as for every RO register.
   * - 0x060 + 4s
     - ``PASS_MAX``
     - RO
     - slice ``s`` = 0 to 3. Bits 10 to 0, longest scrub pass since reset in cycles, saturating at 2,047.
   * - 0x070 + 4s
     - ``PASS_LAST``
     - RO
     - slice ``s`` = 0 to 3. Bits 10 to 0, length of the last scrub pass.

A pass length counts the cycles from the first walk cycle to the last, inclusive.

``UNDERFLOW_FUNC`` is added by an ECO in release 1.3. Earlier releases do not map 0x054, so an access to it
there ends with ``apb_pslverr``.


Requests that meet
==================

Where requests meet on one address or resource, the outcome is as follows. An FLR request is judged
against the slots in the cycle after its acceptance, or, if it waited at the port, in the cycle in which it
leaves the port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - accesses to one row
     - Performed in acceptance order, with the read data that order gives.
   * - accesses to different rows
     - Order free. Responses may return in any order.
   * - access to a function under FLR, accepted up to the cycle in which its quiesce acknowledgement is
       accepted
     - Performed before the scrub. A write is zeroed by it, and a read returns the data before it.
   * - access to a function under FLR, accepted after the acknowledgement and before its last done
     - Either order. A write may survive the scrub or be zeroed, and a read may return the data before or
       after it. From the moment its scrub request reaches the slice until its pass ends, accesses of the
       function are held and then performed in order.
   * - second FLR request for a function whose first waits at the port
     - Handled in order after the first, as below.
   * - second FLR request in quiesce, ack wait, drain or flush of the first, or in its scrub phase before
       the scrub request has left the top
     - Merged into the first slot. No second quiesce message. One more done follows the scrub. A request
       that finds three merges waits at the port until the slot sends its scrub request, then takes a slot
       of its own.
   * - second FLR request after the first slot has sent its scrub request
     - Takes a slot of its own with its own quiesce, drain and flush. Its scrub request waits until the
       first slot has received its scrub done, so a whole pass follows its acceptance. The dones of one
       function are presented in the order of its requests.
   * - second FLR request in the done phase of the first
     - Takes a slot of its own, or waits for one, and gets its own quiesce, drain, scrub and done. The dones
       of one function are presented in the order of its requests.
   * - FLRs of different functions
     - Each takes a slot. Functions of one slice that are pending together share a pass. A ninth request
       waits at the port.
   * - DMA issue and completion of one function in consecutive cycles
     - Both counted, in acceptance order. The count is exact. A completion of a tag in the cycle after its
       issue returns that issue's function and queue.
   * - drain probe while events arrive every cycle
     - ``dma_evt_ready`` is low for one cycle and the next cycle carries the probe. No event is lost.
   * - quiesce acknowledgement that no slot waits for, including one for a slot whose message has not yet
       been taken
     - Taken, dropped, and ``ERROR[2]`` set. The slot stays in quiesce.
   * - completion of a function whose count is zero
     - Count stays zero, ``ERROR[0]`` set, completion returned as usual.
   * - table code 3
     - Read returns zero, write has no effect, ``ERROR[1]`` set.
   * - ``ERROR`` clear and a new event of the same bit in one cycle
     - The bit stays set.
   * - ``ERROR[0]`` clear and an underflow in one cycle (ECO, release 1.3)
     - The bit stays set, and ``UNDERFLOW_FUNC`` takes the function of the new underflow.
   * - underflow while ``ERROR[0]`` is set (ECO, release 1.3)
     - ``UNDERFLOW_FUNC`` is not loaded and keeps the function of the underflow that set the bit.
   * - read of ``UNDERFLOW_FUNC`` in the cycle of its load (ECO, release 1.3)
     - The read returns the value before the load. The APB side cannot place its read in a ``clk`` cycle,
       so a read close to an underflow may return the value before or after it.
   * - APB access during ``rst_n`` or the counter walk
     - ``apb_pslverr``, read data zero, no effect.
   * - APB access during ``apb_rst_n``
     - Not taken. ``apb_pready`` stays low during the reset. A write in progress may or may not take
       effect. An access phase that is still held when the reset ends, with no setup phase seen since,
       is answered with ``apb_pslverr`` within 4 ``apb_clk`` cycles of the release. Its read data is
       undefined, also where ``rst_n`` was asserted during the transfer.
   * - completion during an FLR of its function (drop window)
     - ``dma_cpl_drop`` is set for a completion accepted more than 4 cycles after the FLR request's
       acceptance and more than 4 cycles before the acceptance of its last done. It is clear more than 4
       cycles before the request or after the last done, unless another FLR of the function is open. Within
       4 cycles of either boundary it may be either.


Port agreements
===============

The design relies on its neighbours for the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Party
     - Agreement
   * - queue managers
     - A quiesce is acknowledged once per quiesce message, only after every DMA issue for that function has
       been accepted on ``dma_evt``, and at the earliest in the cycle after the one in which its message is
       taken.
   * - queue managers, DMA engine
     - No DMA issue for a function from its acknowledgement until every FLR accepted for it has had its done
       accepted.
   * - queue managers
     - At most 4 context accesses per slice are outstanding to functions whose quiesce has been acknowledged
       and whose last FLR done has not been accepted. A read is outstanding until its response is taken and
       a write until that done. More is legal, but requests to that slice then wait at the head of the
       context port for credits, up to the end of the pass, and the requests to every slice behind them
       wait too.
   * - DMA engine
     - Every issued tag is completed, by its completion timeout if need be, and a tag is issued again only
       after its completion has been accepted.
   * - DMA engine
     - A completion is taken in every cycle in which ``dma_cpl_valid`` is high.
   * - PCIe FLR logic, queue managers, DMA engine
     - Every outstanding FLR, quiesce, DMA tag and context access is dropped on ``rst_n``.


Ports of ``ctx_slice``
======================

Every pin is on the port edge, which faces the spine, and every input is registered at the pin. The
budgets are set by the flow from the longest route to each pin in any of the four placements (see the
Pluvialis-FLR Integration Notes, section Partition pins and budgets). A request presented in cycle ``c`` is
in S1 in cycle ``c + 1``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, registered at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains of this slice
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_table``
     - in
     - 2
     - table
   * - ``req_func``
     - in
     - 9
     - local function number ``f[10:2]``
   * - ``req_tag``
     - in
     - 18
     - tag
   * - ``req_data``
     - in
     - 128
     - write data
   * - ``scrub_req_valid``
     - in
     - 1
     - adds a function to the scrub set
   * - ``scrub_req_func``
     - in
     - 9
     - local function number
   * - ``crd_live``
     - out
     - 2
     - live credits returned in this cycle, 0 to 2
   * - ``crd_retry``
     - out
     - 2
     - retry credits returned in this cycle, 0 to 2
   * - ``rsp_valid``
     - out
     - 1
     - read response, high for one cycle
   * - ``rsp_tag``
     - out
     - 18
     - tag of the read
   * - ``rsp_data``
     - out
     - 128
     - read data
   * - ``scrub_done_valid``
     - out
     - 1
     - a function has been scrubbed, high for one cycle
   * - ``scrub_done_func``
     - out
     - 9
     - local function number
   * - ``stat_retry``
     - out
     - 1
     - one cycle for each request put into the retry buffer
   * - ``stat_pass_done``
     - out
     - 1
     - one cycle when a scrub pass ends
   * - ``stat_pass_cycles``
     - out
     - 11
     - length of that pass, valid with ``stat_pass_done``

The slice has no ready. It relies on the top for the following.

* A request is presented only with a live credit and a retry credit, and a read only with a response slot.
  The top starts with ``LIVE_QUEUE_DEPTH`` live credits and 8 retry credits per slice.
* Every response, scrub done and statistic pulse is taken in the cycle in which it is presented.
* A scrub request for a function is presented only after the scrub done of its previous scrub request
  has been presented, so at most eight functions are in the set or waiting to be reported.

Credits and responses follow fixed timing. For a request presented in cycle ``c``, the credit that S1 does
not use is returned in cycle ``c + 2``: the live credit when the request goes to the retry buffer, the retry
credit when it goes live. A live access returns its live credit in the cycle after it issues, and a retry
entry its retry credit. A bypass returns both in cycle ``c + 2``. On the idle path a read presented in cycle
``c`` is answered in cycle ``c + 4``. ``stat_retry`` pulses in cycle ``c + 2``.

A request presented in a cycle before the one in which ``scrub_req_valid`` for its function is presented is
performed before the pass that scrubs the function. A request presented in the same cycle or later is held
until that pass has ended. Accesses to one row are performed in the order in which they are presented.
Scrub dones are reported one per cycle, in the order of the scrub requests that joined the pass.
