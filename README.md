# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC
host interface, implemented in ASAP7 at 850 MHz. An FLR from the PCIe controller takes one of eight
sequencer slots, quiesces the function's queues, drains its DMA reads by tag and scrubs its rows in four
context slices, while live context reads and writes go on at one access per cycle. The top level
`pluvialis_flr` holds the FLR sequencer, the DMA tag table and in-flight counters, the context router and
return path and the APB registers, with five SRAMs. The hardened partition `ctx_slice` holds the queue
contexts, MSI-X vectors and translation entries of 512 functions in six SRAMs, and is placed four times
(R0, MY, MX, R180).

![Routed top, run R8](runs/pluvialis_flr_routed.png)

The routed top of run R8: the four slices (blue, their origin corner marked) in two rows either side of
the spine, the tag table against the west edge, the four counter memories split around the mouth of the
channel between the slice rows, and the pins by edge and group. The routed slice of R8 is in
runs/ctx_slice_routed.png.

**Status: signed off at both levels, with one item of shift-mode timing open.** Run R8 built both levels
from a clean checkout of 1ef265b with an empty build folder in one `make signoff`, and every figure below
comes from it. `signoff run` gives `SIGNOFF PASS` for `ctx_slice` and for `pluvialis_flr`, and again with
the release bars. Flat timing of both levels together, every placement, both modes, at SS, TT and FF,
passes, and so do the project's own checks (floorplan, SLVT share, scan shift, four-state, feed points,
budget tables). One item stays outside sign-off: the timing of `scan_en` itself in shift mode, which the
locked limits do not let sign-off time (a row in `signoff/pending`; see open items).

## Targets and measured results

Sign-off figures come from `signoff run` on the final layouts of R8, with extracted parasitics and
propagated clocks. The memories have typical views only and carry a 10% derate. Bench figures come from
sign-off's bench check. Every figure: run R8, commit 1ef265b, unless the row names another.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slice, func, SS with OCV | slack >= 0 at 1.176 ns | +76.6 ps (TT +327.1, FF +388.5) | R8, 1ef265b |
| hold, slice, func and shift, FF | slack >= 0 | +12.0 ps (SS +28.0, TT +22.9) | R8, 1ef265b |
| setup, slice, shift, SS | slack >= 0 at 10 ns | +2,834.5 ps | R8, 1ef265b |
| setup, top, func, SS with OCV | slack >= 0 at 1.176 ns | +26.7 ps (TT +136.2, FF +179.1) | R8, 1ef265b |
| hold, top, func and shift, FF | slack >= 0 | +10.2 ps (SS +24.3, TT +18.1) | R8, 1ef265b |
| setup, top, shift | slack >= 0 at 10 ns | +321.6 ps at SS (FF +720.7) | R8, 1ef265b |
| flat timing across both levels, all placements | no path fails | none fails at SS, TT or FF in either mode (worst setup +26.7 ps at SS, across a boundary +33.6 ps; worst hold +0.9 ps at FF, across a boundary) | R8, 1ef265b |
| port budgets (north 530 ps, west 470/765 ps, APB half period; slice hold budget -20 ps) | as locked | slice: pass; top: pass (sign-off's sdc check) | R8, 1ef265b |
| port-register skew | at most 5% of the period (58.8 ps) | slice 47.1 ps; top 54.3 ps | R8, 1ef265b |
| clock tree, insertion (SS) and skew | clock pin slew at most 60 ps (TT) | slice 254 ps, 78.3 ps, slew 39.6 ps; top 506 ps, 123.8 ps, slew 40.1 ps | R8, 1ef265b |
| partition utilization: the netlist that placement takes over the area free of macros and halos | 53%, within one point | 52.9% (final fill with the tree, 1,306 hold buffers and taps: 64.1%) | R8, 1ef265b |
| die area (goals) | slice at most 14,600 um2; top at most 100,000 um2 | slice 14,155.4 um2; top 98,957.4 um2 | R8, 1ef265b |
| top outline | about 4:3 | 362.88 x 272.70 um die (1.331) | R8, 1ef265b |
| plain channel between slice rows | at most 12 um | 10.82 um | R8, 1ef265b |
| SLVT share | at most 25% per level | slice 12.0%, top 5.0% (final) | R8, 1ef265b |
| static IR drop, slice | 1% | 0.37% (2.6 mV) | R8, 1ef265b |
| static IR drop, top | 2% | 1.25% (8.78 mV), fed from the chip's bumps over the M9 straps | R8, 1ef265b |
| power, workload at 850 MHz | estimate | slice 35.6 mW (30.5 mW memories); top 181.9 mW | R8, 1ef265b |
| DRC, LVS, antennas | clean | slice: DRC 0, LVS pass; top: DRC 0, LVS pass, router violations 0; no antenna rules in the kit | R8, 1ef265b |
| electrical, top | slew at most 320 ps | pass at SS, TT and FF | R8, 1ef265b |
| gate-level simulation | the bench passes | slice: pass; top: pass (24 runs) | R8, 1ef265b |
| context read latency, idle | at most 9 cycles | 8 | R8 bench, 1ef265b |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 | R8 bench, 1ef265b |
| worst scrub pass | at most 1,024 cycles | 1,024 | R8 bench, 1ef265b |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (corrected estimate about 12,500; limit 25,000) | estimate | 12,374 synthesized, 14,750 final | R8, 1ef265b |
| cells, top (corrected estimate about 31,000; limit 62,000) | estimate | 31,265 synthesized, 36,226 final | R8, 1ef265b |

The planned sizes were corrected at RTL freeze (the plan, section Planned sizes): the slice is about half
of its first estimate of 24,000 even at the largest accepted queue depth, which is why the depth is 12, and
the top about twice its first estimate of 15,000. Most of the top is the per-slice return buffers (4 x 11
entries of 146 bits with their read muxes), which the response-slot rule needs: 7 slots cover the slot
loop and 4 more cover reads held for functions in reset.

## Using the repository

Required tools, all on the project's machine: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` also uses Debian's `rumur`, which it installs if it is missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks at both levels; the slice through global placement with its constraint and supply checks; the early sign-off of both levels; the floorplan, scan and SLVT checks of the placed slice |
| `make sim`, `make sim-depth` | the testbench runs on the RTL; the single-slice workload at depths 4 and 12 |
| `make model` | the Murphi models of the FLR messages and the slice pipeline (outside CI, about 12 minutes) |
| `make layout` | both levels from a clean checkout to GDS, the slice and its views first, each with a repair stage after routing (about 2 hours on 8 threads) |
| `make signoff` | the layouts, then `signoff run` at both levels, the slice's insertion delay and skew, flat timing in both modes at every corner with the worst paths through each boundary pin group, the floorplan, SLVT, scan-shift and four-state checks of the final netlists, a check that the committed feed points match the final layout, and the budget tables of the integration notes (doc/generated); about 3 hours from a clean checkout with `make -j2 signoff` (R8: 3 h 5 min), outside CI. `SIGNOFF_FLAGS=--record` writes the figures of a layout that changed on purpose to runs/signoff.csv |
| `make handoff` | after `make signoff`: the views of both levels for chip integration in build/handoff (GDS, the top's with its four slices; LEF abstracts; Liberty at SS, TT and FF; netlists; SPEF per corner; self-contained SDC per mode), held to each other by scripts/check_views.py, and a manifest of their sizes, hashes and commit |
| `make budgets` | the pin-group and port-budget tables of the integration notes from the last sign-off and flat timing |
| `make picture-LEVEL` | the small layout picture of a final database in runs/ |
| `make scan-shift LEVEL=...`, `make four-state` | scan shift through every chain of a placed netlist; the four-state reset check of the RTL |
| `make bumps` | the chip's supply bumps over the final top, written as sign-off's feed points (signoff/pluvialis_flr.bumps.toml) |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports, registers and outcomes), `doc/integration.rst` (the reference for chip integration),
`doc/design_review.rst`. Runs are recorded in `runs/runs.rst`, with sign-off's figures in
`runs/signoff.csv`.

## Open items and known weaknesses

- Sign-off's shift mode holds `scan_en` high, so it times the shift paths alone: an input that feeds both
  asynchronous domains cannot keep the locked `max_delay_ns` of 1.176 ns on every crossing together with
  the locked port budget of at least half the 10 ns test period. The timing of `scan_en` itself is not
  signed off; the integration notes give the tester's rule for it. It is the one row of `signoff/pending`.
- Thin margins (R8): flat timing reads hold at FF from slice outputs into the top's registers at +0.9 ps
  (`u_slice0` `rsp_*`) and +1.8 ps (`u_slice1` `crd_*`), where the slice's own sign-off keeps +31.0 and
  +33.5 ps on these groups; the cause of the difference was not analysed. The top's port-register skew is
  54.3 ps against its limit of 58.8 ps (R7: 50.5 ps).
- The top's tree hook picks the repair buffers it moves by the names that the tree builder gives them
  (`wire*`, `max_length*`) and the register tree's nets by name (`*_clk_regs`). In the database those
  buffers and the tree builder's own have the same source type, and clock-net repair runs inside
  `clock_tree_synthesis`, so only running it as a command of its own would tell them apart by query. Not
  done.
- The top's repair stage after routing still routes every net globally again (`eco_route_all`), since an
  incremental global route there stops with GRT-0703; detailed routing keeps the wires of the nets that
  repair did not touch (452 of 36,661 nets rerouted in R8).
- The placements differ little now: in flat timing the slices' mean register arrivals lie 10.5 ps apart at
  FF and 18.0 ps at SS (R7: 47.5 and 72.2 ps). The top's skew over all its registers rose from 100.0 to
  123.8 ps at SS.
- The slice's final fill is 64.1% of the area free of macros and halos (52.9% at placement), with 1,306
  hold buffers: 649 on port inputs (R7: 486), 337 on scan links, 222 on memory pins and 98 elsewhere. The
  port inputs' share rose because the hold reference is now chosen with wires, as sign-off chooses it
  (runs/runs.rst, R8). The rise on memory pins from R6 (121) came with the smaller outline and the new
  tree in R7; its cause was not isolated.
- Each stage that defers its port budgets reads the constraint files twice; the first pass also chooses a
  reference register on latencies without wires, which the second pass replaces. That costs seconds and
  has no effect on the result.
- Mutants: the slice draws catch 28 of 30 and 19 of 20, the top's 28 of 30 and 19 of 20. The review gives
  the reason for each survivor: slice 11 (an idle queue entry's gate clocked on the other edge, invisible
  in zero-delay simulation), 13 (an age-matrix bit always rewritten before it is read), 90 (an issue order
  that the specification leaves free); top 13 (bit 26 of an event counter, 17 million cycles away; a
  bench that loads the counter reaches inside the design, which sign-off's design check fails), 26 (a flag
  that a reset of two edges clears anyway), 96 (an age bit that needs all twelve live credits in one queue;
  reasoned, not proved).
- The four-state check misses an X that an `if` or `case` turns into a known value. The scan shift check
  has no independent expected length per chain, only the rule that every scan flop is on a chain.
- The top's APB-domain scan chain has 78 flops against about 2,930 in each core chain, because no chain
  mixes clock domains.
- The slice's assertion guard is repeated in five modules, each with its own flag.
- The hand-off SDC files source `/opt/signoff/sdc.tcl`, the sign-off command's helper for budgets counted
  from the mean clock arrival.

## Release 1.1

Release 1.1 is the commit tagged `release-1.1`, and it describes run R8: its flow inputs are those of
1ef265b, unchanged since. `signoff run --release`, on R8's final databases:

| Level | Verdict | Open |
|---|---|---|
| `ctx_slice` | SIGNOFF PASS (29 passed) | none |
| `pluvialis_flr` | SIGNOFF PASS (30 passed) | none |

The timing of `scan_en` in shift stays outside sign-off (the one row of `signoff/pending`; the integration
notes give the tester's rule). `make signoff` from a clean checkout of the release rebuilds R8's layouts
(the flow is deterministic at a fixed thread count) and `make handoff` then writes the hand-off views,
checked against each other, with a manifest. The views of R8 were built by `make handoff` from R8's
databases (manifest in runs/handoff_manifest.txt).

Release 1.0 (tag `release-1.0`) described R7, whose top missed setup at SS by 16.2 ps on 25 DMA event
input paths.
