============================
Pluvialis-FLR Design Review
============================

The plan was reviewed before design work by readers who had only the statement of work and the plan, and
who reported only faults that they could show with a failing case. The plan was changed as stated below.
Test names refer to the runs of the top-level testbench (``make sim`` and ``make sim-depth``) and of the
protocol models (``make model``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - hazard check blind to a join or pass end in its own cycle
     - A read of A sits in S1 at the edge where A's pass ends. Compared with the old set, it is stored held
       after the release, is never released and loses a credit. In the join cycle a write is stored live and
       lands after the walk zeroed the row.
     - critical
     - S1 compares with the scrub set as it will stand after the edge. A request for a function with retry
       entries follows them. A held entry records its owner and is released when the owner leaves.
     - test ``hazard``, the slice's assertion that no held entry belongs to a function outside the set,
       model run ``slice_current_set``
   * - R2
     - held accesses take live credits and stop the north port
     - At depth 4, four accesses to a function in reset fill the live queue. The next request to that slice
       waits at the north port and all four slices stop for up to about 512 cycles.
     - critical
     - Held accesses go to a retry buffer with its own credit pool. A request needs a live and a retry
       credit and S1 returns the unused one. A joining function waits until the live queue holds none of
       its entries.
     - test ``retry``, model runs ``slice_one_bank`` and ``slice_no_join_wait``
   * - R3
     - read waiting for a response slot overtaken by a younger write
     - With ``ctx_rsp_ready`` low and no free slot, a queued read R of a row is passed by a younger write W to
       the same row, and R returns W's data.
     - critical
     - The top reserves the response slot when it forwards a read, so a queued read never waits for one.
     - test ``backpressure`` against the reference model, slot conservation in ``slice_one_bank``
   * - R4
     - registered ready inputs break the output channels
     - With ``ctx_rsp_ready`` seen only through a register, the held response is sent twice or lost, or valid
       must fall every other cycle. ``qsc_req`` and ``flr_done`` have the same fault.
     - major
     - The ready pin of each output channel goes to the load enable of its output register, with a
       two-entry skid behind it.
     - protocol checks on every output channel in test ``backpressure``, port budgets at sign-off
   * - R5
     - credit loop longer than a queue of 4
     - With all traffic to one slice, a credit returns 5 to 7 cycles after it is spent, so four credits give
       0.57 to 0.8 accesses per cycle. The response slot loop is about 7 cycles as well.
     - major
     - Each pool covers its own loop, derived in the specification: live 4 with no skid, retry 8, response
       slots 11.
     - test ``one_slice`` at depths 4 and 12, throughput figure of test ``workload``
   * - R6
     - six slice SRAMs do not fit along the far edge
     - Three facing pairs need 210 um of a 115 um edge, and three deep they leave about 7 um for the logic.
     - major
     - The queue context and MSI-X pairs stand side by side against the far edge, and the translation
       macros are stacked in one column nearer the ports.
     - slice floorplan and placement, CI floorplan check
   * - R7
     - core reset alone zeroes counters of tags still in flight
     - Two late completions of F after a core reset bring a new tag's count to zero, a later FLR drains
       early and the new tag's completion is delivered after the reset.
     - major
     - ``rst_n`` is the host interface reset, shared with the PCIe FLR logic, the queue managers and the DMA
       engine, and the interface states it.
     - test ``resets``, whose environment models drop their state on ``rst_n``
   * - R8
     - FLR merged after its pass ended gets no scrub
     - A's pass ends and a held write lands. A second FLR for A is merged while the done waits, so the row
       keeps the write and one done answers two requests.
     - major
     - A request is merged only until its slot sends its scrub request, so a whole pass follows every
       accepted request. Later requests take a slot of their own, whose scrub request waits for the first
       slot's done, and every accepted request gets a done.
     - test ``flr_repeat``, model run ``flr_late_merge``
   * - R9
     - utilization set on the netlist before scan
     - Scan flops and taps add about 8% to the area, so a slice sized at 53% is placed at about 57%.
     - minor
     - The slice outline is set from the scan-inserted netlist with taps.
     - CI floorplan check on the placed slice
   * - R10
     - one spine register cannot give short wires to all four placements
     - With the same pin height in every slice, the pins of the two rows are about 127 um apart, and a budget
       that assumes a short top-side wire fails for at least two slices.
     - minor
     - The lower row is mirrored about the x axis, the pins are grouped toward the channel, and each slice
       budget is derived from the longest route in any placement.
     - flat timing across both levels in all four placements

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A context write accepted just before the quiesce acknowledgement is still in the north input buffer
       when the scrub request reaches the slice, and lands after the scrub.
     - critical
     - A flush phase waits until every request accepted up to the acknowledgement has been forwarded. The
       scrub request then reaches the slice three cycles after the last of them.
     - test ``hazard``, model runs ``flr_messages``, ``flr_no_flush`` and ``flr_scrub_overtakes``
   * - 2
     - The drain ends before the function's last DMA issue is reported, because the issue is still at the
       port when the probe reads a zero count. Its completion is delivered after the done.
     - critical
     - A port agreement under which the queue managers acknowledge a quiesce only after every DMA issue of
       the function has been accepted.
     - testbench queue manager model, model runs ``flr_messages`` and ``flr_early_ack``
   * - 3
     - The requester cannot tell whether a repeated FLR was merged, so it waits for a done that never comes
       or takes one done for two requests.
     - major
     - One done per accepted request. The slot keeps a merge count and presents 1 + merge count dones.
     - test ``flr_repeat``, model run ``flr_one_done``
   * - 4
     - Accesses held for a resetting function keep their credits and response slots, so a few of them
       throttle and then stop all live traffic of that slice.
     - major
     - The retry pool (8) and the response slots (11) cover 4 held accesses beyond their loops, and the
       queue managers agree to keep at most 4 such accesses outstanding per slice.
     - test ``retry``
   * - 5
     - The DMA output budget has no allowance for clock insertion delay, so the top's clock latency eats
       into the 765 ps budget.
     - major
     - Port budgets count from the mean clock arrival at the port registers, which is sign-off's
       convention, so the insertion delay cancels against an external clock of the same latency. The
       integration notes require the DMA engine's registers to be clocked by the same balanced tree, and
       the top keeps its port registers on the balanced tree.
     - sign-off port budgets and port-register skew, flat timing

Review of the top floorplan change
==================================

The top floorplan was changed after its first layout (R2 in runs/) did not route: a wider spine, the APB
pins below the west band and the counter column split around the channel's mouth. A reader who had no part
in the change rebuilt the top from the scripts to global routing and checked the change against the
statement of work and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The APB read path to ``u_status.response_q`` is bounded by one ``clk`` period across the clock
       crossing. With the APB logic at the south-west corner, the status read mux still reached the slice
       statistics registers, which the placer had put in the spine, about 470 um of wire. The path missed
       its bound by 5.85 ps at global routing.
     - major
     - The registers that face the slices' scrub and statistics pins are fixed in the west band beside the
       channel's mouth, so the status read mux stays in the band.
     - sign-off setup in ``func`` mode, flat timing (R5)
   * - 2
     - The plan compared the old spine, measured between the slices, with the new one measured between
       their halos.
     - minor
     - Both are given between the slices (21.4 and 44.3 um).
     - this document set

Review of the port budgets of release 1.4
=========================================

The derivation of the slice's port budgets (the specification, section Port budgets) was reviewed by a
reader who had no part in it and had only the statement of work and that section. Its first draft gave
the findings below; the section and the budgets were changed before the slice was built.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The draft's ``rsp_*`` hold budget of -45 ps was 5 ps harder on the slice than its own rule gives
       (-39.1 ps at SS with the delays measured at placement), and its cost comparison against a budget
       alone left out the guard.
     - medium
     - -40 ps, as the rule gives; the comparison uses -105 ps, guard included. The slice's own run then
       shows what the outputs cost it.
     - flat timing's share check; the slice's hold buffers by group (R12)
   * - 2
     - The ``req_*`` row's register clock and path (-40.9 + 54.1 = 13.2 ps after the reference) did not add
       up to its top side (+60.4 ps against -20, 40.4 ps after), and the text read the larger figure as an
       arrival.
     - medium
     - The section says that the top's side is the flat slack less the slice's own, so it holds the flat
       path's reconvergence credit, which the arrival figures leave out; the budget comes from the top's
       side, which is what the share check tests.
     - flat timing's share check (R13)
   * - 3
     - Three budgets left less than the stated guard (``scrub_done_*`` +13.6 ps, ``stat_*`` +13.7 ps on
       hold at FF, ``scan_out*`` +19.4 ps on setup at SS), and four others were rounded harder than the
       rule.
     - medium
     - Every budget follows the rule at FF and SS alike, rounded to 5 ps against the slice:
       ``scrub_done_*`` 0, ``stat_*`` -5, ``scan_out*`` half period + 285, ``req_*`` +15, ``rst_n`` +10,
       ``scan_in*`` half period + 205 and -25 (the hold at SS binds).
     - flat timing's share check (R13)
   * - 4
     - The spine's later clock moves the top's own paths into and out of the spine registers (38 ps of
       hold at FF, 75 ps of setup at SS), which the draft did not mention.
     - medium
     - The section states it; the spine registers drive only the slices, and the top's repair after the
       tree sees the paths into them.
     - the top's sign-off in both modes (R13)
   * - 5
     - ``scrub_req_*`` hold at SS was not shown.
     - low
     - Shown (+223.0 ps at worst, +98 ps expected).
     - flat timing's share check (R13)
   * - 6
     - Three statements were wrong: all capture registers late at FF (u_slice3's are on time), every top
       port held to half of the period (only the ports no other limit names), and hundreds of buffers at
       each of four placements (it is one netlist).
     - low
     - Corrected.
     - this document set
   * - 7
     - No shift-mode figures, so the ``scan_en`` budget could not be checked.
     - low
     - The ``scan_en`` rows of shift mode are in the table.
     - flat timing's share check in shift mode (R13)

Mutant survivors of run R6
==========================

Sign-off's draw of run R6 left four survivors at each level. Numbers are sign-off's. A mutant that no test
can catch has the reason here; where the reason is only that no short test reaches it, it still survives.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 54

   * - Mutant
     - Change
     - Outcome
     - Reason or test
   * - slice 11
     - clock of the gate of live queue entry 4 inverted
     - no effect
     - The entry then loads at the falling edge the same S1 values that it loads at the next rising edge,
       since its enable and data come from registers. It is read only through its valid bit, which rises at
       that rising edge, so every register holds the same value at every rising edge and only a timed
       simulation could differ.
   * - slice 13
     - reset write of bit (1, 7) of the scrub set's report order sent to row 0
     - no effect
     - Bit (0, 7) is cleared at reset anyway, and bit (1, 7) keeps its old value. The bit is read only while
       entries 1 and 7 both report, and each gets there only through a join that allocates it and writes the
       bit, so it is always rewritten after reset before it is read.
   * - slice 90
     - turn register of the issue select also loaded when the queue issues alone
     - survives
     - The retry leg then wins the next contest after any cycle in which the queue issued alone. This
       changes only which of a released retry entry and a live entry goes first, always of different
       functions, whose order the specification leaves free, and the bench has no cycle model of the
       issue select.
   * - slice 101
     - idle count of the bank 5 arbiter not cleared outside a walk
     - caught
     - test ``scrub_load``: a pass under full load on each bank in turn must take 1,024 cycles; the mutant
       refuses the first live access of the pass at once and gives 1,022.
   * - top 6
     - return arbiter's last grant not moved to slice 2
     - caught
     - test ``order``: in each burst of stored responses, no slice with responses waiting is passed over by
       more than six responses; the mutant serves slice 2 until it is empty.
   * - top 13
     - bit 26 of the APB read data stuck at 0
     - survives
     - Only an event counter at 2\ :sup:`26` sets the bit, and the fastest, ``RETRY_COUNT``, counts at
       most four retries a cycle (one from each slice), so a test needs at least 17 million cycles, over
       20 minutes of simulation at the bench's 13,700 cycles a second, against the bench's time budget.
       The counters are read-only, and the interface gives no way to load them. A load from the
       testbench does not help either: a bench may not reach inside the design (sign-off's design check
       failed a ``bind`` into the status registers), and sign-off simulates its mutants on a flattened
       netlist in which the counters are unnamed registers, so such a load reaches them in RTL
       simulation alone. The test was written and then withdrawn for these reasons.
   * - top 26
     - reset of the unexpected acknowledgement flag lost
     - no effect
     - The flag loads an acknowledgement that arrived while ``ack_offered_q`` was high, and reset clears
       ``ack_offered_q`` at its first edge. With ``test_mode`` low the core reset comes through its
       synchronizer and lasts at least two rising edges, so the flag loads zero at the second while
       ``ERROR`` is still in reset; only a one-edge reset with the synchronizer bypassed for scan could
       leave it set.
   * - top 96
     - bit (3, 11) of slice 0's live queue age matrix cleared when entry 11 is written
     - no effect
     - Entry 11 then counts as older than entry 3, which matters only while entry 11 holds an access, and
       that needs eleven entries held and a live request in S1, all twelve live credits of the slice. The
       queue stops issuing for at most two cycles in a row while it holds an entry, since a refusal lasts
       one cycle and the retry leg wins no two contests in a row, and a credit of an issue is back in S1
       four cycles later at the earliest, so one credit is always outside and entry 11 never holds an
       access. This is reasoned from the RTL, not proved; over the bench's runs slice 0's queue held ten
       entries at most.
