# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC
host interface, implemented in ASAP7 at 850 MHz. An FLR from the PCIe controller takes one of eight
sequencer slots, quiesces the function's queues, drains its DMA reads by tag and scrubs its rows in four
context slices, while live context reads and writes go on at one access per cycle. The top level
`pluvialis_flr` holds the FLR sequencer, the DMA tag table and in-flight counters, the context router and
return path and the APB registers, with five SRAMs. The hardened partition `ctx_slice` holds the queue
contexts, MSI-X vectors and translation entries of 512 functions in six SRAMs, and is placed four times
(R0, MY, MX, R180).

![Routed slice, run R1](runs/ctx_slice_routed.png)

The picture shows the routed slice (run R1): the queue context and MSI-X pairs and the stacked
translation macros, with the port logic in the band along the port edge. The placed top of run P7 is in
runs/pluvialis_flr_placed.png.

**Status: not signed off.** The RTL is frozen at `LIVE_QUEUE_DEPTH` = 12. The slice has been taken to
GDS and through the whole sign-off run (R1): it passes 23 of the 27 checks that apply to it, and the four
that fail are listed in `signoff/pending` with their figures. The top is placed with the routed slice's
views and has a clock tree, but its global routing did not converge (R2), so it has no GDS, no sign-off
run and no flat timing yet. Its congestion lies along the 21.4 um spine, which holds about 15,000 of the
top's 31,242 placed cells, most of them the return buffers, while the slices block M1 to M6 and the
top's M7 runs vertically, so no wire can leave the spine sideways over a slice.

## Targets and measured results

Sign-off figures come from `signoff run` on the final layouts, with extracted parasitics and propagated
clocks. The memories have typical views only and carry a 10% derate. Bench figures come from sign-off's
bench check.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slice, func, SS with OCV | slack >= 0 at 1.176 ns | +95.6 ps (TT +336.5, FF +383.2) | R1, 831631a |
| hold, slice, func and shift, FF | slack >= 0 | -3.0 ps on 4 scan inputs (SS +9.0, TT +3.7) | R1, 831631a |
| setup, slice, shift, SS | slack >= 0 at 10 ns | +2,907 ps | R1, 831631a |
| setup, top, func, SS with OCV | slack >= 0 at 1.176 ns | +48.5 ps placed (ideal clock); +0.8 ps after the tree (placement parasitics) | R2, 831631a |
| hold, top, FF | slack >= 0 | -62 ps after the tree and 13,688 hold buffers (placement parasitics); not routed | R2, 831631a |
| flat timing across both levels, all placements | no boundary path fails | not run: the top is not routed (`scripts/flat_timing.tcl` is ready) | R2, 831631a |
| port budgets (north 530 ps, west 470/765 ps, APB half period) | as locked | slice: sign-off's sdc, constrained and slack checks pass on them; top: constraints accepted by the early sign-off | R1, 831631a; CI early run |
| slice clock, insertion and skew (SS) | clock pin slew at most 60 ps (TT) | 242 to 348 ps, 105 ps spread, port registers within 49 ps of the mean; slew 124 ps on 61 pins | R1, 831631a |
| partition utilization of the area free of macros and halos | 53% | 51.4% placed, 62.8% final (4,275 hold buffers) | P6, R1, 831631a |
| top outline | about 4:3 | 339.98 x 255.96 um die (1.328) | R2, 831631a |
| plain channel between slice rows | at most 12 um | 10.78 um | R2, 831631a |
| SLVT share | at most 25% per level | slice 10.2% final, top 4.8% placed | R1, R2, 831631a |
| static IR drop, slice | 1% | 0.40% (2.8 mV) | R1, 831631a |
| static IR drop, top | 2% | not run: the top is not routed; its feed points are the chip's bumps over the M9 straps (`signoff/pluvialis_flr.bumps.toml`) | |
| power, workload at 850 MHz | estimate | slice 35.6 mW (30.5 mW memories); top not run | R1, 831631a |
| DRC, LVS, antennas | clean | slice: DRC 0, LVS pass, one router marker, no antenna rules in the kit; top not routed | R1, 831631a |
| context read latency, idle | at most 9 cycles | 8 | R1 bench, 831631a |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 | R1 bench, 831631a |
| worst scrub pass | at most 1,024 cycles | 1,024 | R1 bench, 831631a |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (estimate about 24,000) | estimate | 12,374 synthesized, 17,636 placed | R1, 831631a |
| cells, top (estimate about 15,000) | estimate | 31,242 placed, 47,183 after the tree and hold repair | R2, 831631a |

The slice is about half of its estimate even at the largest accepted queue depth, which is why the depth
is 12. The top is about twice its estimate. Most of it is the per-slice return buffers (4 x 11 entries of
146 bits with their read muxes), which the response-slot rule needs: 7 slots cover the slot loop and 4
more cover reads held for functions in reset.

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
| `make layout` | both levels from a clean checkout to GDS, the slice and its views first (about 2.5 hours on 8 threads) |
| `make signoff` | the layouts, then `signoff run` at both levels, flat timing in both modes at every corner, the slice's insertion delay and skew, and the floorplan, SLVT, scan-shift and four-state checks of the final netlists; outside CI |
| `make scan-shift LEVEL=...`, `make four-state` | scan shift through every chain of a placed netlist; the four-state reset check of the RTL |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports, registers and outcomes), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded in
`runs/runs.rst`.

## Open items and known weaknesses

- The top is not routed (run R2). Global routing stayed in overflow along the spine, which holds about
  15,000 cells (the return buffers' 4 x 11 x 146 bits most of them) in 21.4 um, while no wire can cross a
  slice sideways. Moving or shrinking the return buffers' storage is the likely fix, and it is an RTL
  change that R2 gives the reason for. The top therefore has no GDS, no assembled GDS with its four
  partitions, no sign-off run, no power or IR drop figure and no flat timing. `make signoff` has not
  been run from a clean checkout; R1 was made with its parts (`make layout-ctx_slice views-ctx_slice`,
  `signoff run signoff/ctx_slice.toml`).
- The top's clock tree spreads its register arrivals from 420 to 710 ps (slow corner, placement
  parasitics). The tree builder put the clock gates and slices on one macro tree and balanced the
  registers against it with 90 delay buffers, and hold repair then needed 13,688 buffers and still missed
  by 62 ps. Most hold repairs at both levels are on scan inputs; the chains are stitched by location
  before the tree and are not reordered by clock leaf after it.
- Slice misses, each a row in `signoff/pending`: one router marker between the abutting translation
  macros, hold at FF by 3 ps on four scan inputs, clock pin slew on 61 pins (124 ps against 60 at TT),
  and an unbuffered `scan_out[3]`. The flow now leaves a row between the stacked macros (trial run R3:
  routing clean) and gives every stitched scan port a port buffer. In R1 and R3 the scan ports had none
  of their own, since they are unread or tied in the RTL; a scan input passed only where a hold buffer
  happened to sit behind it. The final slice fills 62.8% of the area free of macros and halos against
  the 53% outline target, because of its 4,275 hold buffers.
- `scripts/flat_timing.tcl` and `scripts/bump_sources.tcl`'s feed points have not run against a routed
  top, so neither has yet been seen to fail on a bad input.
- The slice's pin budgets are held by the slice's own sign-off (setup and hold at every corner, with the
  port budgets of the constraints), but not yet by flat timing in the four placements.
- Mutants: the slice draws catch 28 of 30 and 18 of 20, the top's 27 of 30 and 19 of 20. The slice
  survivors are an inverted clock of an idle queue entry's gate, which a zero-delay simulation cannot
  see, and the reset of one age-matrix bit that is always rewritten before it is read; at the top, the
  return arbiter's order (free under the specification), bit 26 of an event counter, and a flag that
  reset clears a cycle later anyway. The hazard phase that catches the retry-buffer mutants depends on two
  timing constants measured on this RTL; it prints a note if the gap it relies on moves.
- The four-state check misses an X that an `if` or `case` turns into a known value. The scan shift check
  has no independent expected length per chain, only the rule that every scan flop is on a chain.
- The top's APB-domain scan chain has 78 flops against about 2,930 in each core chain, because no chain
  mixes clock domains.
- `signoff/pending` lists the locked planned sizes, which are twice the specification's estimates.
