Runs
====

Runs P1 to P7 reached detailed placement and stopped there. Their timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the memories, the setup uncertainty, scan flops and clock gates in,
and ideal clocks. Runs R1 to R5, after the table, go on from placement: R1 took the slice to GDS and
sign-off, R2 the top into global routing, R3 tried fixes on a copy of the slice, R4 took the slice with
those fixes and the new clock-tree steps to sign-off, R5 took the top with a new floorplan to GDS and
its first sign-off, R6 took both levels through a new repair stage after routing, with the top's R5
faults mended, R7 rebuilt both from a clean checkout with the closure fixes that R6's reports called
for, and R8 rebuilt both again with the constraints read after the parasitics; R8 signs off at both
levels.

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

Runs R1 to R8
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Levels
     - Outcome
   * - R1
     - 831631a
     - ``ctx_slice`` to GDS
     - first slice sign-off
   * - R2
     - 831631a
     - ``pluvialis_flr`` to global route
     - stopped: global routing did not converge
   * - R3
     - see its section
     - ``ctx_slice`` copy
     - trial fixes, judged at placement and routing
   * - R4
     - 26cf8cd
     - ``ctx_slice`` to sign-off
     - hold at FF -1.9 ps
   * - R5
     - 2967763
     - ``pluvialis_flr`` to sign-off
     - setup -60.2 ps, hold -8.3 ps, IR 3.08%
   * - R6
     - 2b4041d (slice), 0916d9a and d5f8efc (top)
     - both, with the repair stage after routing
     - slice SIGNOFF PASS; top open on 34 slew misses; flat timing misses hold at FF
   * - R7, first start
     - df9c021
     - both, clean checkout
     - stopped by hand in the slice's synthesis, to take in the per-side port reference (c660776) and the
       scan order (a603481)
   * - R7, second start
     - a603481
     - both, clean checkout
     - failed in the slice's synthesis: ORFS reads a copy of the SDC from its results folder, where the
       port reference file beside it was not found (fixed at 37e583c)
   * - R7, third start
     - 37e583c
     - both, clean checkout
     - stopped by hand after the slice's floorplan, to take in the slice views' clock tree path (4bb8eae)
   * - R7
     - 4bb8eae, resumed at d5ab3b2
     - both, clean checkout
     - slice SIGNOFF PASS (and with --release); top misses setup at SS by 16.2 ps; flat timing passes every
       boundary path
   * - R8
     - 1ef265b
     - both, clean checkout
     - SIGNOFF PASS at both levels (and with --release); flat timing and every own check pass

R1: the slice to GDS and its first sign-off
-------------------------------------------

R1 took ``ctx_slice`` from the P6 placement through the clock tree, repair, routing and fill to GDS at
commit 831631a, and ran the whole ``signoff run signoff/ctx_slice.toml`` on it. Setup is met with
extracted parasitics at every corner, DRC and LVS pass, and IR drop is 0.40% against the 1% share.
Seven checks fail. One router marker is left, hold at FF misses by 3 ps, 61 register clock pins exceed
the clock slew limit, ``scan_out[3]`` has no port buffer, ``test_mode`` is read by nothing, the gate-level
runs fail and no record row exists yet.

The first tree put the register tree's root net on a detour 3.4 times its length in global routing
(219 um of wire for five pins within 62 um), because the tree's non-default rule doubles the spacing of
its nets. Register arrivals then spread from 260 to 440 ps and hold repair at global route started from
-144 ps. Without the rule the same net took 77 um and the spread fell to 240 to 340 ps. The memories'
clock pins are taken off the tree before it is built and buffered from three levels above their nearest
leaf afterwards, which clocks them ahead of the registers and covers their 50 ps hold time. Hung directly
on a mid-level net, four memories had slowed one branch by 110 ps.

.. list-table::
   :header-rows: 1

   * - Figure (R1, 831631a)
     - Value
   * - setup slack, func, SS / TT / FF
     - +95.6 / +336.5 / +383.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +9.0 / +3.7 / -3.0 ps (4 endpoints at FF, 6.6 ps in all)
   * - setup slack, shift, SS
     - +2,907 ps
   * - clock latency (SS), skew, port-register skew
     - 250 ps, 98.7 ps, 75.0 ps
   * - worst register clock pin slew, TT
     - 124 ps against 60 (61 of 4,263 pins)
   * - global route overflow, router markers, DRC, antenna
     - 0, 1 (M4 spacing), 0, no rules in the kit
   * - LVS (traced, no device extraction in the kit)
     - pass
   * - power, workload at 850 MHz
     - 35.6 mW (30.5 mW of it the memories' stated power)
   * - IR drop
     - 0.40% (2.8 mV)
   * - cells placed, synthesized
     - 17,636 with 4,275 hold buffers and 196 scan enable buffers; 12,374
   * - utilization of the area free of macros and halos
     - 62.8% (53% at the outline)
   * - SLVT share
     - 10.2%
   * - die, core
     - 127.872 x 113.94 um, 125.712 x 111.78 um

The router marker lies between the two stacked translation macros, which abut. The lowest output pin of
the upper macro stands 48 nm above the lower macro's M4 obstruction, closer than the rule allows, so no
route can clear it. The hold buffers come from skew between the gated and free branches of the tree and
between leaves: 3,933 of them were inserted after the tree, mostly on scan paths (``SI``), which the
functional mode times too. They are why the utilization has grown from 51.4% to 62.8%. The clock slew
misses sit on gated branches whose tree buffers were legalized far from their sinks. The scan chains shift
through the final netlist (``tests/scan_shift.sh``), 1,065 and 1,066 flops a chain.

R2: the top through its clock tree, stopped in global routing
-------------------------------------------------------------

R2 placed the top again at commit 831631a with the views of the routed slice (R1), built its clock tree
and repaired it, and stopped in global routing, which had not removed its overflow after 26 of its 50
extra iterations (about 35 minutes). The top has no routed database, so it has no sign-off run and no
flat timing yet.

Placement met setup with the new views (+48.5 ps, 31,242 cells, SLVT 4.8%). The tree is poor. With
ideal wires on M5 its registers' arrivals at the slow corner run from 420 to 710 ps, against 375 to
400 ps at the slices' clock pins, whose views add 115 to 176 ps inside. The tree builder put the 60 clock
gates and the four slices on one macro tree and balanced the register tree against it with 90 delay
buffers. Hold repair after the tree then found 9,550 failing endpoints, mostly scan inputs, inserted
13,688 buffers (its limit) and still left -62 ps::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -147.526 | -181146.531 | u_return.g_slice[2]...stored_q[64]$_DFF_P_/SI
       final |       0 |   13688 |            0 |    +1.5% | -70.802 | -7678.298 | u_return.g_slice[2]...stored_q[64]$_DFF_P_/SI

The hold buffers are not what crowds the routing. A trial from the same tree without hold repair was
still in overflow after 19 extra iterations, and a short global route of it (two iterations) left 15,238
units of overflow, 13,384 of its 14,188 congested cells having no capacity at all. They lie over the slices, along the spine and beside the channel between the slice
rows. The slices' abstracts block M1 to M6 and M7, the top's only other signal layer, runs vertically, so
no horizontal wire can cross a slice, and every wire that the placer has pushed off the spine has to
come back through these gcells. The nets in them are mostly the spine's: the slices' ``rsp_data`` and
``req_data`` buses, the return buffers' gated clocks and enables, and ``scrub_req_func`` from the
sequencer. Of the 31,242 placed cells, about 15,000 sit in the spine, which is 21.4 um wide, among them
4,883 of the return path's; 4,900 more fill the channel and 3,400 the 3 um margins along the die's
edges. The return buffers (4 x 11 entries of 146 bits) are most of it. The same short global route on
the placed top, before the tree, left 13,408 units of overflow with 13,152 cells of no capacity, so the
floorplan, not the tree or its buffers, is what overflows.

Open for the next pass: a tree that balances the gated branches and the slices without a deep delay chain,
scan chains reordered by clock leaf after the tree, and room for the spine's logic and wiring. The spine
cannot widen much within the 4:3 outline and the 12 um channel, so the return buffers' storage is the
first thing to move or shrink, which is an RTL change that this run gives the reason for.

R3: trial fixes on a copy of the slice
--------------------------------------

R3 ran the slice again from its floorplan in a separate build folder, with four changes on top of R1: a
row between the two stacked translation macros, a port buffer added by scan stitching where port
buffering left none, a hold margin of 15 ps in place of 8, and a buffer among the sinks of any tree net
that lies more than 25 um from them. Its sign-off run (outside the repository's lock, so lock is not
applicable there) shows the first two working and the last two trading one miss for others.

.. list-table::
   :header-rows: 1

   * - Check
     - R1
     - R3
   * - routing
     - 1 marker (M4 spacing between the abutting macros)
     - clean
   * - electrical, port buffers
     - ``scan_out[3]`` unbuffered
     - ``scan_in[3]`` unbuffered
   * - clocks, clock pin slew (TT)
     - 124 ps on 61 pins
     - within 60 ps
   * - clocks, port registers
     - pass
     - ``u_ingress.s1_data`` registers 64 ps before the mean, 17 of 351 over 58.8 ps
   * - hold, FF
     - -3 ps, 4 scan inputs
     - -8.5 ps, 11 input-port paths to ``u_ingress.s1_data``
   * - hold buffers after the tree
     - 3,933
     - 6,026

The row between the macros and the scan output buffer are kept in the flow (commit after 831631a). The
other two were left out: the reach buffers fixed the slew but moved the port registers away from the mean,
so the tree needs balancing rather than patching.

R4: the slice with leaf splitting and scan reordering
-----------------------------------------------------

R4 rebuilt ``ctx_slice`` from its floorplan at commit 26cf8cd with four changes: a row between the stacked translation
macros and a port buffer on every stitched scan port (both tried in R3), and two steps after the clock
tree. The first splits tree leaves whose net spans more than 40 um. In R1 the 61 slow clock pins sat on
gated leaves whose driver had been left up to 50 um from its sinks, with the tree's dummy loads at the old
branch point; 73 leaves were split or had their driver moved, with 39 driver copies. The second stitches
each chain again leaf by leaf, which left 616 of 4,263 links between leaves. The hold margin of repair
rose from 8 to 15 ps.

::

   dummy loads moved to their drivers: 187, clock leaves split: 44, driver copies: 8
   scan links: 4263, between leaves: 616
   [INFO RSZ-0032] Inserted 1292 hold buffers.

Sign-off passes 23 checks and leaves the routing marker, the clock slew and the scan port buffers clean,
so their pending rows were removed. Hold at FF misses by 1.9 ps on three input-port paths to
``u_ingress.s1_data``, which had at least 15 ps at global routing. The final slice fills 58.6% of the area
free of macros and halos, against 51.5% at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (831631a)
     - R4 (26cf8cd)
   * - setup slack, func, SS / TT / FF
     - +95.6 / +336.5 / +383.2 ps
     - +120.8 / +315.3 / +379.3 ps
   * - hold slack, func and shift, SS / TT / FF
     - +9.0 / +3.7 / -3.0 ps
     - +12.7 / +7.2 / -1.9 ps (3 endpoints at FF)
   * - clock latency (SS), skew, port-register skew
     - 250, 98.7, 75.0 ps
     - 244, 67.2, 43.5 ps
   * - worst register clock pin slew, TT
     - 124 ps (61 pins over 60)
     - 38.3 ps
   * - router markers, DRC
     - 1, 0
     - 0, 0
   * - power, IR drop
     - 35.6 mW, 0.40%
     - 35.5 mW, 0.30%
   * - cells placed (hold buffers), cell area
     - 17,636 (4,275), 3,000 um2
     - 14,731 (1,406), 2,791 um2
   * - utilization of the free area, final
     - 62.8%
     - 58.6%
   * - SLVT share
     - 10.2%
     - 11.9%

R5: the top with a wider spine, routed and signed off for the first time
------------------------------------------------------------------------

R5 took ``pluvialis_flr`` at commit 2967763 from synthesis to GDS with the R4 slice's views. R2 had shown
that about 45 wires crossed the west slices sideways, where no horizontal layer is free, and that the
21.4 um spine could not hold its cells. Short global routes (three iterations) of trial placements, each
read for the nets in the overflowing gcells, led to the floorplan of R5:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after 3 iterations
     - Nets over a slice, mostly
   * - R2 floorplan
     - 8,591
     - scrub requests, the status read mux
   * - spine 44.3 um, soft blockage over the channel
     - 15,570
     - the status read mux (59 of 70 nets), APB over the spine
   * - APB pins below the west band
     - 9,366
     - scrub requests and dones (40 of 42)
   * - counter column split around the channel's mouth
     - 10,927
     - the same
   * - scrub and statistics registers fixed beside the mouth (R5)
     - 1,561
     -

The counter memories had closed the channel's mouth below M5, so the scrub wires found no way through it.
In R5 global routing reached no overflow after 11 extra iterations, and detailed routing ended with no
violations. Hold repair after the tree needed 4,134 buffers (13,688 in R2, which still missed by 62 ps).

The first sign-off of the top shows the remaining faults, each a row in ``signoff/pending``:

* The register tree reaches the west band late. The DMA and quiesce port registers hang on a branch whose
  level-4 buffer drives a 131 ps wire, so they arrive 75 ps after the mean of the port registers. Hold
  repair then put chains of 15 buffers on the DMA inputs, and setup misses by 60 ps on 23 of them::

     Startpoint: dma_evt_queue[17] (input port clocked by clk)
     Endpoint: u_dma.port_queue_q[17]$_DFF_P_
     ...  -81.54   slack (VIOLATED)   (flow's final report, SS)

* The shift constraints time ``scan_en`` against ``clk`` only, so the clock-crossing bound takes its paths
  to the APB-domain flops, and the test bypass of the reset synchronizers makes ``rst_n`` to
  ``qsc_ack_ready`` a path from pin to pin. Both are constraint faults.
* 72 pins exceed the slew limit at SS, with no repair after detailed routing.
* IR drop reaches 3.08% over slice 0 against the top's 2% share.
* Three shorts of the M2 supply rails with the M2 obstructions of the tag table and a counter memory, where
  rows at the channel's height were not cut at those macros. Fill and tap cells in the same rows lie in
  the halos of two slices and two memories.
* Every gate-level run stops at the first edge on an assertion of the slice RTL, which fires on the
  randomized initial state before the top's registered reset reaches the slice.

.. list-table::
   :header-rows: 1

   * - Figure (R5, 2967763)
     - Value
   * - setup slack, func, SS
     - -60.2 ps (23 DMA input endpoints)
   * - hold slack, func and shift, FF
     - -8.3 ps (5 quiesce inputs)
   * - global route overflow, router violations
     - 0 (11 extra iterations), 0
   * - port-register skew, SS
     - 77.5 ps against 58.8 ps
   * - IR drop, VSS / VDD
     - 3.08% / 2.98%
   * - cells, final (hold buffers)
     - 37,815 (4,526)
   * - SLVT share
     - 4.9%
   * - die
     - 362.880 x 272.700 um (4:3)

The top's sign-off passes 20 checks, DRC (74 minutes on the assembled GDS) and LVS among them. Two
failures were of the sign-off configuration and were mended after the run, and a run of those two checks
alone (``--only structure,crossings``) then passed: the 29 write-data bits that no register stores are
listed as unread inputs, and the APB handshake, its held data and the two resets have ``[[crossing]]``
entries.

Flat timing read both final netlists with the extracted parasitics of each level, the slice's in all four
placements. Its first run stopped before any timing on a fault of the script (a list passed where one
object was expected), and its second counted the tree's dummy loads and unread inputs, which drive no
net, as unannotated. Once mended, every path through a slice's pins passes in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup through a slice boundary
     - Worst hold through a slice boundary
     - Worst top path, setup / hold
   * - func SS
     - +80.0 ps
     - +66.2 ps
     - -97.5 / +1.6 ps
   * - func TT
     - +202.5 ps
     - +53.4 ps
     - +68.7 / +4.2 ps
   * - func FF
     - +276.1 ps
     - +36.1 ps
     - +151.6 / -4.9 ps
   * - shift SS, TT, FF
     - +1,593 ps or more
     - +36.1 ps or more
     - -5,027 ps (constraint faults) / -4.9 ps

The top's failures in flat timing are those of its sign-off. With the slice's extracted capacitances
multiplied by 100, the same script fails with boundary misses (setup -50,146 ps, hold -4,951 ps), so it
was seen to fail on a bad input. The worst pin group is ``req_*`` of ``u_slice0`` for hold (+78.8 ps at
SS) and of ``u_slice2`` for setup (+354.3 ps at SS).

``make signoff`` was run from a clean checkout of 2967763 with an empty build folder and reached its
verdict: the same layouts (37,815 top cells, 4.9% SLVT), the slice's sign-off failing only on the pending
rows that R4 had since made obsolete and on its record, the top's as above, flat timing stopped by the
script fault that is mended since, and the four-state check stopped by Icarus on the RTL's concurrent
assertions (mended since as well). The scan shift through every chain of both final netlists passed.

R6: a repair stage after routing, and the top's R5 faults mended
----------------------------------------------------------------

R6 rebuilt both levels with a new stage after detailed routing and the fixes that R5's sign-off called
for. The slice ran from its floorplan again at 2b4041d. Its netlist and every database up to detailed
routing came out byte-identical to R4 (the routed database has the same MD5), so the new stage is the
slice's only change. The top ran at 0916d9a from its floorplan to the end of detailed routing, and its
repair stage ran at d5f8efc (see below).

The stage (``5_3_eco``) extracts the routed wires in a session of its own and reads the SPEF into the slow
and fast corners, then runs ``repair_design``, setup repair and hold repair with the level's margins.
Only new and resized cells are legalized, and the touched nets are routed again. Extraction in the
router's session made ``detailed_route`` take every routed net for new (395,000 violations in the first
pass), so it runs apart.

Slice
~~~~~

The stage put in 93 hold buffers, and the router ended with no violations. The slice now signs off::

   SIGNOFF PASS ctx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold at FF on the three ``req_data`` input paths went from -1.9 to +2.5 ps. The stage's own extraction
read these paths at +14.6 ps, 12 ps better than sign-off, so its margin of 15 ps left 2.5 ps. The
slice's database and GDS were the same after a second run of the stage from the edited script.

Top
~~~

Five changes went into the top, each from a cause that R5's reports showed.

* Rows. ``tapcell`` leaves a row that holds a placed cell whole (ODB-0386). The 140 slice-facing registers
  were fixed before the rows were cut, so 13 rows at the channel's height ran through the tag table, a
  counter memory and two slice halos. The macro step now cuts the rows first.
* Clock tree. The tree builder leaves branch buffers in the channel and repair buffers on the route. On
  the new placement, ``clkbuf_4_11_0`` in the channel drove two repair buffers at the north edge, 230 um
  round the north-west slice, and the DMA port registers came 125 ps after the mean (50 port registers
  over the 58.8 ps limit, at placement). The tree hook moves each such stranded buffer to its loads and
  feeds it from the nearest branch a level up. At placement, port registers over the limit fell from 50
  to 11 and register skew from 184 to 115 ps (SS).
* Shift constraints. Both resets are held inactive in shift, since test mode bypasses their
  synchronizers. Sign-off's shift mode also holds ``scan_en`` high, in a file of its own: an input that
  feeds both asynchronous domains cannot keep the locked 1.176 ns crossing bound from the pin and a port
  budget of half the 10 ns test period. The flow's shift view keeps it free, to buffer its net and repair
  hold on every path that it reaches.
* Grid. M8 every 5.4 um and M9 every 7.2 um, in place of 21.6 um, and bumps that land on every strap
  under their 16 um pads. With sign-off's own solver and one layer made ideal at a time, R5's drop was
  mostly in M6 and M7 over the slices, which draw about 2.4 W/mm2.
* Repair after routing, with ``test_mode`` freed from case analysis for ``repair_design``.

The repair stage on the top failed at first. With an incremental global route open, resizing stopped
with GRT-0703, so the top routes every net globally again after the locked placement. The detailed
route that followed stopped three times on a pin without an access point (DRT-1231), each time in its
second pass on a net whose wires it had kept, and the third attempt ended with 61 violations that 60
passes did not clear::

   [ERROR DRT-1231] Pin u_return.g_slice\[1\].u_buffer.g_entry\[6\].stored_q\[56\]$_DFF_P_/SI does not have access point
   ...
   [INFO DRT-0199]   Number of violations = 61.

That database (R6a) passed sign-off's timing, but not its routing. The stage now removes every signal
wire after the new global route (d5f8efc), and the router then ran as in the routing stage, to no
violations in seven passes. This last stage ran from the R6 routed database in a separate folder, with
the committed script; the working build's stamps still name the earlier script, and a clean rebuild of
the stage was not run in this session.

The top's sign-off of R6 passes 25 checks, DRC (70 minutes on the assembled GDS), LVS, IR drop, routing,
gate-level simulation, port-register skew and the levels check among them. It failed only on the rows
of ``signoff/pending`` that the run itself showed mended (removed since) and stays open on one item::

   fail slew/func/SS: 34 pins over; worst _48323_/Y 0.4329 ns (at most 0.32), _48178_/Y 0.3747 ns (at most 0.32)

The 34 pins drive the request fan-out nets from the spine to the four slices, about 180 um each. The
repair stage estimates the nets that it may change by Steiner tree, which reads these routed nets below
the limit, so it left them.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R5, 2967763
     - R6, d5f8efc
   * - setup slack, func, SS
     - -60.2 ps (23 endpoints)
     - +63.3 ps
   * - hold slack, func and shift, FF
     - -8.3 ps (5 endpoints)
     - +9.1 ps
   * - setup slack, shift, SS
     - -4,990 ps
     - +327.8 ps
   * - port-register skew, SS
     - 77.5 ps
     - 53.7 ps
   * - clock insertion and skew, SS
     - 394 ps, 124.5 ps
     - 405 ps, 91.5 ps
   * - slew misses, SS
     - 72 (worst 577 ps)
     - 34 (worst 433 ps)
   * - IR drop
     - 3.08%
     - 1.19%
   * - supply shorts, cells in halos
     - 3, 18,317
     - 0, 0
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cells, final
     - 37,815
     - 37,635
   * - gate-level runs
     - all stop on a slice assertion
     - 24 of 24 pass

Flat timing read both final netlists with each level's extracted parasitics, the slice's in all four
placements. Every path passes at SS and TT in both modes and at FF in shift mode (worst boundary setup
+53.0 ps at SS, worst boundary hold +1.6 ps at FF in shift). At FF in func mode one boundary path misses
hold by 1.8 ps, from ``u_router.spine_q[112]`` to ``u_ingress.s1_data[112]`` of slice 0, whose clock
arrives about 30 ps later than slice 1's in flat timing while its own sign-off keeps only +2.5 ps on these
inputs. The top output ``dma_cpl_func[8]`` misses hold by 5.9 ps there, against flat timing's reference
register, which the slices' registers put 35 ps later than the top's own. Both are rows in
``signoff/pending``. The own checks of the final netlists pass (floorplan of the top, SLVT share 11.8% and
5.0%, scan shift through every chain of both levels, four-state, the feed points against the layout),
but for the slice's final utilization of 58.8%.


R7: closure run from a clean checkout
-------------------------------------

R7 built both levels from a clean clone of commit 4bb8eae with an empty build folder (``make -j2 signoff``).
The slice ran from synthesis to its views, and the top through its tree stages. The make was then stopped
in the top's global route and started again at d5ab3b2, which changed no input of a flow stage (only
``make signoff``'s own rule, which gained ``SIGNOFF_FLAGS=--record``), so the stamps held and the top went on
from its global route, and both sign-offs ran with ``--record``. The pending file was corrected again at
fc6de0e while the top's sign-off was already running (see below). Each change into R7 came from a cause in
R6's reports or from an analysis of R6's databases:

* Slice views. ``views.tcl`` extracted the slice but never read the result into timing, so the R6 views
  held the delays of pins alone: their clock tree path at FF was 69 to 93 ps against a mean register
  arrival of 153 ps, and the top's tree, which balances a block's pin by its ``max_clock_tree_path``,
  clocked the slices 30 to 77 ps late at FF. The views now read the final SPEF and carry the slice's mean
  register arrival as the clock tree path, since ``write_timing_model`` takes the latest register (273
  against 210 ps at SS on the R6 slice).
* Port hold budget. The slice's ports keep their hold with data that changes 20 ps before the mean arrival
  (``-min -20``), so that its own sign-off covers the skew between placements.
* Port reference per side. With two corners loaded, ``at_mean_arrival`` takes the register nearest the mean
  at both together; on the slice's inputs it sat 22 ps from the one that sign-off takes at FF. Setup budgets
  now count from the register nearest the mean at the slowest loaded corner and hold budgets from the one at
  the fastest (``constraints/port_reference.tcl``). The top leaves the slices' registers out of its mean, in
  its own sign-off and in flat timing alike. In a single-corner run with nothing left out, the procedure is
  ``at_mean_arrival``.
* Scan order. Chains follow the clock tree depth first (slice hold-buffer analysis of R6, below).
* Slice outline, sized for the netlist that placement takes at 53% (see the floorplan check).
* Top repair margins: 30% on slew and 20% on capacitance in every ``repair_design``.

Slice
~~~~~

The slice signs off, with the release bars too::

   SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Its outline shrank from 14,569.7 to 14,155.4 um2: the netlist that placement takes fills 52.9% of the
area free of macros and halos (R6 outline: 48.4%, which the new floorplan check fails), and the final fill
is 63.8%. Hold buffers fell from 1,499 to 1,127, by endpoint group (traced forward from each buffer in the
repair stage's database):

.. list-table::
   :header-rows: 1

   * - Group
     - R6
     - R7
   * - scan shift links (QN to the next SI)
     - 838
     - 333
   * - port inputs (``req_*``, ``scrub_req_*``, ``rst_n``)
     - 417
     - 486
   * - memory pins
     - 121
     - 211
   * - register to register
     - 79
     - 69
   * - scan link and register path on one QN net
     - 31
     - 9
   * - ``scan_in`` to the first SI, ``scan_en``, outputs
     - 13
     - 19
   * - total (tree stage, shift, global route, repair)
     - 1,499 (1,292, 4, 110, 93)
     - 1,127 (902, 5, 84, 136)

The scan links were the largest group. On the R6 tree, 529 of the 535 links short of the 15 ps hold
margin joined two clock leaves, and their need was almost all derate, not latency: 16 ps at FF (median)
on the clock stages below a split 4 to 8 levels up, where the reconvergence credit gives little back. The
chains now follow the tree depth first, so consecutive leaves part a level or two above the flops; links
short of the margin at the tree stage fell to 257. Port inputs rose with the 20 ps hold budget. The rise
on memory pins (the write-data pins, whose clock now arrives later relative to the launching registers)
came with the smaller outline and the new tree; which of the two was not isolated.

Setup at SS fell from +120.7 to +62.8 ps, on ``g_arbiter[5].u_arbiter.live_refused`` to
``u_issue.write_data[55]``. Hold at FF stays +2.5 ps, now against the 20 ps budget. The repair stage read
the slice's hold at +6.9 ps, 4.4 ps from sign-off (R6: 12 ps).

Top
~~~

The top's repair stage left no slew miss: the margins put 28 buffers on the request fan-out nets before
routing and 28 more in the repair stage (R6: 34 pins over the limit at SS). Its clock tree counted the
slices' insertion delay of 214 ps (SS) from the new views, and put 14 buffers ahead of the register tree
to meet it; the mean register arrival rose from 405 to 517 ps at SS. Port-register skew is 50.5 ps
(limit 58.8). Hold buffers fell from 4,285 to 3,108.

Sign-off of the top fails on one item of timing, and on a pending row that was stale for this run::

   fail setup/func/SS: -0.016231 ns (at least 0), dma_evt_tag[2] to u_dma.tag_addr[2]$_DFF_P_/D; 25 of 19120 endpoints miss, by 0.1714 ns in all
   fail pending/slew/*: nothing fails under the pending row pluvialis_flr:electrical:slew/*: remove the row
   SIGNOFF FAIL pluvialis_flr (not signed off): 27 passed; failed: slack, electrical

The slew row was taken out at fc6de0e while this run was already under way. The release run, started
after it, lists only the setup item, as open (below).

The setup miss has one cause. Each stage of the flow reads its constraints when it opens its database,
before it has parasitics, and the register that the port budgets count from, the one nearest the mean
clock arrival, is then chosen on latencies without wires. Sign-off chooses it after reading the SPEF. On
R7's routed top, read both ways in the repair stage's two corners:

.. list-table::
   :header-rows: 1

   * - Worst slack, routed top of R7
     - constraints, then SPEF (the flow)
     - SPEF, then constraints (sign-off's order)
   * - input setup, SS
     - -12.9 ps
     - -31.3 ps
   * - input hold, FF
     - -0.3 ps
     - +12.2 ps
   * - output setup, SS
     - +19.9 ps
     - +38.4 ps
   * - output hold, FF
     - +41.4 ps
     - +26.6 ps

In the global route stage the hold reference sat 50 ps before the mean at FF, and hold repair put up to
11 buffers on each DMA event input, whose registers hang late on the register tree. The repair stage took 7
buffers back and read +10.9 ps; sign-off reads -16.2 ps on the same paths. Reading the constraints after
the parasitics in every stage removes the difference. It changes stage scripts of both levels and reruns
both (about 3.5 hours), which did not fit in this session; the item is a row in ``signoff/pending``.

Flat timing of both final netlists, every placement, both modes, with each level's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, worst / across a boundary
     - Hold, worst / across a boundary
   * - func SS
     - -14.8 / +26.4 ps (fails: the DMA inputs)
     - +5.9 / +5.9 ps
   * - func TT
     - +129.4 / +180.7 ps
     - +9.9 / +9.9 ps
   * - func FF
     - +176.4 / +257.5 ps
     - +6.0 / +6.0 ps
   * - shift SS
     - +364.6 / +4,438.4 ps
     - +5.9 / +5.9 ps
   * - shift TT
     - +612.7 / +4,592.7 ps
     - +9.9 / +9.9 ps
   * - shift FF
     - +743.7 / +4,669.5 ps
     - +6.0 / +6.0 ps

No path through a slice boundary fails flat timing while it passes the slice's budget (``make budgets``;
tables in the integration notes). The R6 misses at FF are mended: the boundary hold into slice 0 and the
top output ``dma_cpl_func[8]``, which flat timing now counts from the same reference as the top's
sign-off. The slices' registers sit, at FF, 13 ps before to 34 ps after the top's mean (means 373.7,
345.8, 326.2 and 333.2 against 339.5 ps; at SS 586.8, 542.2, 521.4 and 514.6 against 552.4 ps).

The own checks pass: floorplan of both levels (slice 52.9%), SLVT share (12.2% and 5.0%), scan shift
through every chain of both netlists, four-state, and the feed points against the final layout. The
floorplan check's new measure was seen to fail on the R6 slice (48.4%, "utilization 0.484 is not within
0.01 of 0.53").

``make handoff`` then wrote the views of both levels from R7's databases (the manifest, since replaced by
R8's in runs/handoff_manifest.txt, named c4e0de6, the checkout of R7 after its run, with R7's own records
in it). The view
check passed: 355 slice pins and 594 top pins agree in direction across LEF, the three Liberty corners and
the netlist; each LEF outline is its GDS outline; each view's clock tree path equals its level's mean
register arrival (slice 214.4, 163.7 and 135.3 ps; top 496.3, 377.9 and 311.6 ps at SS, TT and FF,
without the port driver). On a copy of the slice's LEF with ``req_valid`` renamed, the check failed:
``MISS ctx_slice: LEF against netlist: only in LEF ['req_valid_renamed'], only in netlist ['req_valid']``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R6, d5f8efc
     - R7, d5ab3b2
   * - setup slack, func, SS
     - +63.3 ps
     - -16.2 ps (25 endpoints)
   * - hold slack, func and shift, FF
     - +9.1 ps
     - +11.3 ps
   * - setup slack, shift, SS
     - +327.8 ps
     - +364.6 ps
   * - port-register skew, SS
     - 53.7 ps
     - 50.5 ps
   * - clock insertion and skew, SS
     - 405 ps, 91.5 ps
     - 517 ps, 100.0 ps
   * - slew misses, SS
     - 34 (worst 433 ps)
     - 0
   * - IR drop
     - 1.19%
     - 1.25%
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - cells, final
     - 37,635
     - 36,811
   * - flat timing
     - func FF fails (-1.8 and -5.9 ps hold)
     - func SS fails on the DMA inputs (-14.8 ps setup)

The repair stage's loss of pin access (DRT-1231) in R6 was traced on a copy of the R6 routed top: the kept
wire of an untouched net was stored in two pieces split exactly on a global-routing cell line over its
pin's M2 shape, and the router read the split as a connection at a window that held none of the pin's
access points. A change that removes the wires of such nets and of nets across changed cells' pins
(runs/eco_keep_wires.patch) routed the R6 repair with 0 violations, rerouting 743 of 38,236 nets, in 41
minutes where rerouting every net took 59; it is not yet in the flow.


R8: closure run with the constraints read after the parasitics
---------------------------------------------------------------

R8 built both levels from a clean clone of commit 1ef265b with an empty build folder (``make -j2 signoff
SIGNOFF_FLAGS=--record``), in one go. One file of the run's checkout changed while it ran: the pending
row of R7's top setup miss was removed once the top's repair stage read setup at SS as met (+26.7 ps)
and before the top's sign-off started, because sign-off fails a row under which nothing fails; the
committed pending file matches since 38ce287. Two changes went in, each from a cause that R7 left:

* Constraints after parasitics. Each stage that times with parasitics (the repair after the tree, the
  shift-mode hold repair, global route, the repair stage after routing, the final report and the slice
  views) now reads its constraints in two passes: the clocks and everything but the port delays when it
  opens its database, so that the parasitics know the clock nets, and the port delays once the
  parasitics are in place, so that the register the port budgets count from is chosen on wired clock
  latencies, as sign-off chooses it. On R7's top after the tree the new order chose other reference
  registers for both clocks and read the DMA event inputs' hold at -108.3 ps against -127.4 ps, 19 ps
  fewer for hold repair to add on these inputs.
* The repair stage after routing keeps the wires of untouched nets (the change tested on R6's top in R7,
  runs/eco_keep_wires.patch). It removes the wires of nets whose pins changed, of nets whose kept wires
  cross a changed cell's M1 or M2 pin shapes, and of nets whose wires are split on one of their own pins
  (the cause of DRT-1231); every other net keeps its wires. The top still routes every net globally
  again after repair (``eco_route_all``), since an incremental global route stops there with GRT-0703.

Slice
~~~~~

The slice signs off again::

   SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own reading of the routed slice now equals sign-off's: the repair stage after routing read
setup at SS +76.6 ps and hold at FF +12.0 ps, and sign-off reads +76.6 and +12.0 ps (R7: +6.9 ps in the
flow against +2.5 ps at sign-off, R6: 12 ps apart). The hold reference of the port inputs, chosen with
wires, sits later than R7's, so hold repair put more buffers on the port inputs, and the slice's hold at
FF rose from +2.5 to +12.0 ps. The repair stage rerouted 194 nets of the slice (136 cells new, resized or
moved) with 0 violations.

.. list-table::
   :header-rows: 1

   * - Hold buffers by endpoint group (slice)
     - R7
     - R8
   * - scan shift links (QN to the next SI)
     - 333
     - 337
   * - port inputs (``req_*``, ``scrub_req_*``, ``rst_n``)
     - 486
     - 649
   * - memory pins
     - 211
     - 222
   * - register to register
     - 69
     - 67
   * - scan link and register path on one QN net
     - 9
     - 9
   * - ``scan_in`` to the first SI, ``scan_en``, outputs
     - 19
     - 22
   * - total (tree stage, shift, global route, repair)
     - 1,127 (902, 5, 84, 136)
     - 1,306 (1,068, 6, 96, 136)

.. list-table::
   :header-rows: 1

   * - Figure (slice)
     - R7, 4bb8eae
     - R8, 1ef265b
   * - setup slack, func, SS (TT, FF)
     - +62.8 ps (+346.9, +390.4)
     - +76.6 ps (+327.1, +388.5)
   * - hold slack, func and shift, FF (SS, TT)
     - +2.5 ps (+33.4, +19.7)
     - +12.0 ps (+28.0, +22.9)
   * - setup slack, shift, SS
     - +2,835.6 ps
     - +2,834.5 ps
   * - port-register skew
     - 44.0 ps
     - 47.1 ps
   * - clock insertion, skew, slew (SS)
     - 258 ps, 76.8 ps, 42.4 ps
     - 254 ps, 78.3 ps, 39.6 ps
   * - utilization at placement, final fill
     - 52.9%, 63.8%
     - 52.9%, 64.1%
   * - cells, final
     - 14,571
     - 14,750
   * - SLVT share
     - 12.2%
     - 12.0%
   * - IR drop, power
     - 0.41%, 35.6 mW
     - 0.37%, 35.6 mW

Top
~~~

The top signs off::

   SIGNOFF PASS pluvialis_flr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the port budgets counted from the same register as sign-off's, hold repair no longer loaded the DMA
event inputs: the global route stage read setup at SS +30.0 ps and hold at FF +12.0 ps (R7: -3.5 and
-4.2 ps). Detailed routing left setup at +28.5 ps, hold at -17.9 ps and 6 slew misses. The repair stage
after routing resized or added 189 cells (77 hold buffers, 26 repair buffers) and removed the wires of 452
of 36,661 nets; every other net kept its wires. Detailed routing then ended with 0 violations, with no
DRT-1231, in 27 minutes for the whole stage (R7, which rerouted every net: 33). The stage read setup
+26.7 ps and hold +9.9 ps, and sign-off reads +26.7 and +10.2 ps. Hold buffers fell from 3,108 to 2,540.

The tree builder clocked the four slice pins within 19 ps of each other at SS (281.1 to 300.0 ps; R7:
277.4 to 347.4), since the views now carry the slices' mean arrival read with wires. Port-register skew
rose from 50.5 to 54.3 ps (limit 58.8 ps), and the skew over all the top's registers from 100.0 to 123.8
ps at SS; the mean register arrival is 506 ps at SS (R7: 517).

Flat timing of both final netlists, every placement, both modes, with each level's extracted parasitics,
passes at every corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, worst / across a boundary
     - Hold, worst / across a boundary
   * - func SS
     - +26.7 / +33.6 ps
     - +7.1 / +7.1 ps
   * - func TT
     - +136.4 / +193.0 ps
     - +10.8 / +10.8 ps
   * - func FF
     - +180.6 / +257.4 ps
     - +0.9 / +0.9 ps
   * - shift SS
     - +321.6 / +4,445.6 ps
     - +7.1 / +7.1 ps
   * - shift TT
     - +586.9 / +4,605.0 ps
     - +10.8 / +10.8 ps
   * - shift FF
     - +720.7 / +4,669.4 ps
     - +0.9 / +0.9 ps

The thinnest margin is hold at FF from the slices' outputs into the top's registers: ``u_slice0``'s
``rsp_*`` at +0.9 ps and ``u_slice1``'s ``crd_*`` at +1.8 ps (runs/r8_flat_boundary.txt). They pass, with
little to spare; the slice's own sign-off keeps +31.0 and +33.5 ps on these groups, and the cause of the
difference in flat timing was not analysed. The slices' registers sit, at FF, 0.1 to 10.6 ps after the top's mean
(means 335.4, 332.0, 333.7 and 342.5 against 331.9 ps; at SS 538.1, 520.1, 530.8 and 523.8 against
541.2 ps), 10.5 ps apart at FF and 18.0 at SS (R7: 47.5 and 72.2).

The own checks pass: floorplan of both levels (slice 52.9% at placement, final fill 64.1%), SLVT share
(12.0% and 5.0%), scan shift through every chain of both netlists, four-state, the feed points against
the final layout, and the budget tables. ``signoff run --release`` passes at both levels on R8's
databases (slice: 29 passed; top: 30 passed).

``make handoff`` then wrote the views of both levels from R8's databases (runs/handoff_manifest.txt; the
manifest's commit is 1ef265b, marked modified for the run's own records in its checkout: the pending file,
runs/signoff.csv and the pictures). The view check passed: 355 slice pins and 594 top pins agree across
LEF, the three Liberty corners and the netlist; each LEF outline is its GDS outline; each view's clock
tree path equals its level's mean register arrival (slice 213.6, 163.0 and 134.7 ps; top 485.3, 369.2 and
304.2 ps at SS, TT and FF, without the port driver); the top's GDS holds the slice's GDS four times.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R7, d5ab3b2
     - R8, 1ef265b
   * - setup slack, func, SS (TT, FF)
     - -16.2 ps, 25 endpoints (+129.1, +177.4)
     - +26.7 ps (+136.2, +179.1)
   * - hold slack, func and shift, FF (SS, TT)
     - +11.3 ps (+15.6, +18.5)
     - +10.2 ps (+24.3, +18.1)
   * - setup slack, shift, SS (FF)
     - +364.6 ps (+743.7)
     - +321.6 ps (+720.7)
   * - port-register skew, SS
     - 50.5 ps
     - 54.3 ps
   * - clock insertion, skew, slew
     - 517 ps, 100.0 ps, 25.0 ps
     - 506 ps, 123.8 ps, 40.1 ps
   * - slice clock pins, SS
     - 277.4 to 347.4 ps
     - 281.1 to 300.0 ps
   * - slew misses, SS
     - 0
     - 0
   * - IR drop
     - 1.25%
     - 1.25% (8.78 mV)
   * - power
     - 181.9 mW
     - 181.9 mW
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - hold buffers
     - 3,108
     - 2,540
   * - cells, final
     - 36,811
     - 36,226
   * - flat timing
     - func SS fails on the DMA inputs (-14.8 ps setup)
     - passes at every corner in both modes


Sign-off figures by level and mode
----------------------------------

Worst slack (WNS), total negative slack (TNS) and hold at SS and FF from sign-off, register and port
paths together, with extracted parasitics. Both levels: R8 (1ef265b).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - WNS SS
     - TNS SS
     - WNS FF
     - Hold SS
     - Hold FF
   * - ``ctx_slice``, func
     - +76.6 ps
     - 0
     - +388.5 ps
     - +28.0 ps
     - +12.0 ps
   * - ``ctx_slice``, shift
     - +2,834.5 ps
     - 0
     - +3,723.5 ps
     - +28.0 ps
     - +12.0 ps
   * - ``pluvialis_flr``, func
     - +26.7 ps
     - 0
     - +179.1 ps
     - +24.3 ps
     - +10.2 ps
   * - ``pluvialis_flr``, shift
     - +321.6 ps
     - 0
     - +720.7 ps
     - +24.3 ps
     - +10.2 ps

Both levels: global route overflow 0, DRC 0, LVS pass, no antenna rules in the kit. The other figures per
level (power, IR drop, cells, area, utilization, SLVT share) are in the tables of R4 to R8, in
runs/signoff.csv and in the README.
