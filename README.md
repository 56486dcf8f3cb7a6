# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC
host interface, implemented in ASAP7 at 850 MHz. An FLR from the PCIe controller takes one of eight
sequencer slots, quiesces the function's queues, drains its DMA reads by tag and scrubs its rows in four
context slices, while live context reads and writes go on at one access per cycle. The top level
`pluvialis_flr` holds the FLR sequencer, the DMA tag table and in-flight counters, the context router and
return path and the APB registers, with five SRAMs. The hardened partition `ctx_slice` holds the queue
contexts, MSI-X vectors and translation entries of 512 functions in six SRAMs, and is placed four times
(R0, MY, MX, R180).

![Routed top, run R9](runs/pluvialis_flr_routed.png)

The routed top of run R9 (release 1.2), drawn from R8's final database, which is the same file: the four slices (blue, their origin corner marked) in two rows either side of
the spine, the tag table against the west edge, the four counter memories split around the mouth of the
channel between the slice rows, and the pins by edge and group. The routed slice of R9 is in
runs/ctx_slice_routed.png.

**Status: signed off at both levels.** Run R9 (release 1.2) built both levels from a clean checkout of
d722e0f with an empty build folder in one `make signoff`, and every figure below comes from it. Its
layouts are the same files as R8's (same database and GDS hashes): its changes to the flow (the tree hook's
query, the shift constraints) leave every database as it was. `signoff run` gives `SIGNOFF PASS` for
`ctx_slice` and for `pluvialis_flr`, now with `scan_en` timed in shift mode, and again with the release
bars. Flat timing of both levels
together, every placement, both modes, at SS, TT and FF, passes, and so do the project's own checks
(floorplan, SLVT share, scan shift, four-state, feed points, budget tables). Nothing is open, so there is
no `signoff/pending`.

## Targets and measured results

Sign-off figures come from `signoff run` on the final layouts of R9, with extracted parasitics and
propagated clocks. The memories have typical views only and carry a 10% derate. Bench figures come from
sign-off's bench check. Every figure: run R9, commit d722e0f, unless the row names another.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slice, func, SS with OCV | slack >= 0 at 1.176 ns | +76.6 ps (TT +327.1, FF +388.5) | R9, d722e0f |
| hold, slice, func and shift, FF | slack >= 0 | +12.0 ps (SS +28.0, TT +22.9) | R9, d722e0f |
| setup, slice, shift, SS | slack >= 0 at 10 ns | +2,834.5 ps | R9, d722e0f |
| setup, top, func, SS with OCV | slack >= 0 at 1.176 ns | +26.7 ps (TT +136.2, FF +179.1) | R9, d722e0f |
| hold, top, func, FF | slack >= 0 | +10.2 ps (SS +24.3, TT +18.1) | R9, d722e0f |
| setup, top, shift, with `scan_en` timed | slack >= 0 at 10 ns | +321.6 ps at SS (FF +720.7) |
| hold, top, shift, FF, with `scan_en` timed | slack >= 0 | +6.8 ps, `scan_en` into a return-buffer register (SS +23.9, TT +10.6) | R9, d722e0f |
| flat timing across both levels, all placements | no path fails | none fails at SS, TT or FF in either mode (worst setup +26.7 ps at SS, across a boundary +33.6 ps; worst hold +0.9 ps at FF, across a boundary) | R9, d722e0f |
| port budgets (north 530 ps, west 470/765 ps, APB half period; slice hold budget -20 ps) | as locked | slice: pass; top: pass (sign-off's sdc check) | R9, d722e0f |
| port-register skew | at most 5% of the period (58.8 ps; shift 500 ps) | slice 47.1 ps; top 54.3 ps (shift: 69.5 ps, every scan register being a port register of `scan_en`) | R9, d722e0f |
| clock tree, insertion (SS) and skew | clock pin slew at most 60 ps (TT) | slice 254 ps, 78.3 ps, slew 39.6 ps; top 506 ps, 123.8 ps, slew 40.1 ps | R9, d722e0f |
| partition utilization: the netlist that placement takes over the area free of macros and halos | 53%, within one point | 52.9% (final fill with the tree, 1,306 hold buffers and taps: 64.1%) | R9, d722e0f |
| die area (goals) | slice at most 14,600 um2; top at most 100,000 um2 | slice 14,155.4 um2; top 98,957.4 um2 | R9, d722e0f |
| top outline | about 4:3 | 362.88 x 272.70 um die (1.331) | R9, d722e0f |
| plain channel between slice rows | at most 12 um | 10.82 um | R9, d722e0f |
| SLVT share | at most 25% per level | slice 12.0%, top 5.0% (final) | R9, d722e0f |
| static IR drop, slice | 1% | 0.37% (2.6 mV) | R9, d722e0f |
| static IR drop, top | 2% | 1.25% (8.78 mV), fed from the chip's bumps over the M9 straps | R9, d722e0f |
| power, workload at 850 MHz | estimate | slice 35.6 mW (30.5 mW memories); top 181.9 mW | R9, d722e0f |
| DRC, LVS, antennas | clean | slice: DRC 0, LVS pass; top: DRC 0, LVS pass, router violations 0; no antenna rules in the kit | R9, d722e0f |
| electrical, top | slew at most 320 ps | pass at SS, TT and FF | R9, d722e0f |
| gate-level simulation | the bench passes | slice: pass; top: pass (24 runs) | R9, d722e0f |
| context read latency, idle | at most 9 cycles | 8 | R9 bench, d722e0f |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 | R9 bench, d722e0f |
| worst scrub pass | at most 1,024 cycles | 1,024 | R9 bench, d722e0f |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (corrected estimate about 12,500; limit 25,000) | estimate | 12,374 synthesized, 14,750 final | R9, d722e0f |
| cells, top (corrected estimate about 31,000; limit 62,000) | estimate | 31,265 synthesized, 36,226 final | R9, d722e0f |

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks at both levels; the lock, design and bench checks of the ECO's patched copy; the slice through global placement with its constraint and supply checks; the early sign-off of both levels; the floorplan, scan and SLVT checks of the placed slice |
| `make sim`, `make sim-depth` | the testbench runs on the RTL; the single-slice workload at depths 4 and 12 |
| `make model` | the Murphi models of the FLR messages and the slice pipeline (outside CI, about 12 minutes) |
| `make layout` | both levels from a clean checkout to GDS, the slice and its views first, each with a repair stage after routing (about 2 hours on 8 threads) |
| `make signoff` | the layouts, then `signoff run` at both levels, the slice's insertion delay and skew, flat timing in both modes at every corner with the worst paths through each boundary pin group, the floorplan, SLVT, scan-shift and four-state checks of the final netlists, a check that the committed feed points match the final layout, and the budget tables of the integration notes (doc/generated); about 3 hours from a clean checkout with `make -j2 signoff` (R8: 3 h 5 min; R9, beside other work on the machine: 3 h 56 min), outside CI. `SIGNOFF_FLAGS=--record` writes the figures of a layout that changed on purpose to runs/signoff.csv |
| `make handoff` | after `make signoff`: the views of both levels for chip integration in build/handoff (GDS, the top's with its four slices; LEF abstracts; Liberty at SS, TT and FF; netlists; SPEF per corner; SDC per mode and corner, written by the timer with every port budget's reference pin named), held to each other by scripts/check_views.py, which also reads each SDC back on the hand-off views alone, and a manifest of their sizes, hashes, commit and read-back slacks |
| `make eco-source`, `make eco-synth`, `make eco-layout` | the ECO's patched copy of the RTL, bench and models in build/eco/src (the patches of eco/ applied to a copy), its synthesis by the top's configuration, and the ECO's layout stage on the routed top (build/eco) |
| `make budgets` | the pin-group and port-budget tables of the integration notes from the last sign-off and flat timing |
| `make picture-LEVEL` | the small layout picture of a final database in runs/ |
| `make scan-shift LEVEL=...`, `make four-state` | scan shift through every chain of a placed netlist; the four-state reset check of the RTL |
| `make bumps` | the chip's supply bumps over the final top, written as sign-off's feed points (signoff/pluvialis_flr.bumps.toml) |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports, registers and outcomes), `doc/integration.rst` (the reference for chip integration),
`doc/design_review.rst`. Runs are recorded in `runs/runs.rst`, with sign-off's figures in
`runs/signoff.csv`.

## Open items and known weaknesses

- The ECO of release 1.3 (`UNDERFLOW_FUNC` at 0x054) is under way and not signed off. Its specification,
  RTL and bench patches (eco/), the patched copy's build and synthesis (`make eco-source`, `make
  eco-synth`), its sign-off configuration (`signoff/pluvialis_flr_eco.toml`), the plan's estimates and its
  layout stage (eco/underflow_func.tcl, `make eco-layout`) are in, and CI runs the patched copy's lock,
  design and bench checks. `make signoff` does not run the ECO yet. The layout stage ran once, by hand, on
  R8's routed top (the same files as R9's): 58 cells added, none removed, resized or moved, 197 nets
  rerouted, 0 router violations; setup at SS +27.0 ps, hold at FF +10.2 ps in functional mode and +5.0 ps
  in shift mode; IR drop 1.15%; scan chain 0 grows from 2,929 to 2,940 flops and turns non-inverting.
  Sign-off of that trial passed its timing, layout, frozen and equivalence checks but is incomplete: it
  ran in a copy without the bench patch, so its bench, coverage, mutant and gate-level checks failed on
  the old bench's unmapped 0x054, and its DRC, levels, goals, faults and record checks did not finish (the
  first attempt was stopped by the machine running out of memory).
  The lock check of the ECO's configuration has only its files item, since no locked limits carry its
  name; the configuration includes the top's.
- Thin margins (R9): flat timing reads hold at FF from slice outputs into the top's registers at +0.9 ps
  (`u_slice0` `rsp_*`) and +1.8 ps (`u_slice1` `crd_*`), where the slice's own sign-off keeps +31.0 and
  +33.5 ps on these groups; the cause of the difference was not analysed. `scan_en` reaches a return-buffer
  register of the top with +6.8 ps of hold at FF in sign-off (+5.0 ps in flat timing). The top's
  port-register skew in functional mode is 54.3 ps against its limit of 58.8 ps.
- The top's tree hook finds the register trees' nets by query, but it still knows the buffers that it
  moves by the names that clock-net repair gives them (`wire*`, `max_length*`). The repair runs inside
  `clock_tree_synthesis`, before the tree builder balances its latencies. Run as a command of its own after
  the tree (a trial on R8's placement, runs/runs.rst, R9), it comes after the balancing, and the repair
  after the tree then ended at -6.8 ps setup at SS with 3,213 hold buffers, against +15.3 ps and 2,336. So
  the repair stays inside the tree builder.
- The top's repair stage after routing still routes every net globally again (`eco_route_all`), since an
  incremental global route there stops with GRT-0703; detailed routing keeps the wires of the nets that
  repair did not touch (452 of 36,661 nets rerouted in R8 and R9).
- The hand-off constraints read back at the top with hold slacks below the top's own sign-off's (+17.0
  against +24.3 ps at SS, +7.1 against +10.2 ps at FF, functional mode). The read-back takes the slices
  from their hand-off Liberty models, where sign-off takes the views that the flow writes for the top; the
  difference was not analysed.
- The placements differ little: in flat timing the slices' mean register arrivals lie 10.5 ps apart at FF
  and 18.0 ps at SS. The top's skew over all its registers is 123.8 ps at SS.
- The slice's final fill is 64.1% of the area free of macros and halos (52.9% at placement), with 1,306
  hold buffers: 649 on port inputs, 337 on scan links, 222 on memory pins and 98 elsewhere (runs/runs.rst,
  R8). The rise on memory pins from R6 (121) came with the smaller outline and the new tree in R7; its cause
  was not isolated.
- Each stage that defers its port budgets reads the constraint files twice; the first pass also chooses a
  reference register on latencies without wires, which the second pass replaces. That costs seconds and
  has no effect on the result.
- Mutants: the slice draws catch 28 of 30 and 19 of 20, the top's 28 of 30 and 19 of 20. The review gives
  the reason for each survivor: slice 11 (an idle queue entry's gate clocked on the other edge, invisible
  in zero-delay simulation), 13 (an age-matrix bit always rewritten before it is read), 90 (an issue order
  that the specification leaves free); top 13 (bit 26 of an event counter, 17 million cycles away; a
  bench that loads the counter reaches inside the design, which sign-off's design check fails), 26 (a flag
  that a reset of two edges clears anyway), 96 (an age bit that needs all twelve live credits in one queue;
  reasoned, not proved). On the ECO's patched copy the draws catch 28 of 30 and 19 of 20; the new
  register's logic drew no mutant, and its tests were seen to fail on eight wrong variants of it instead.
- The four-state check misses an X that an `if` or `case` turns into a known value. The scan shift check
  has no independent expected length per chain, only the rule that every scan flop is on a chain.
- The top's APB-domain scan chain has 78 flops against about 2,930 in each core chain, because no chain
  mixes clock domains.
- The slice's assertion guard is repeated in five modules, each with its own flag.

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`, and it describes run R9: its flow inputs are those of
d722e0f, unchanged since. R9 rebuilt both levels from a clean checkout with an empty build folder in one
`make -j2 signoff` into the same layout files as R8, and signs off with `scan_en` timed in shift mode.
Verdicts on R9's final databases:

| Level | `signoff run --record` (R9) | `signoff run --release` | Open |
|---|---|---|---|
| `ctx_slice` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | none |
| `pluvialis_flr` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | none |

`make handoff` then wrote the views of both levels from R9's databases, with SDC files per mode and corner
that name every port budget's reference pin and read back in a plain OpenSTA session on the hand-off views
alone (manifest in runs/handoff_manifest.txt). `make signoff` from a clean checkout of the release
rebuilds R9's layouts (the flow is deterministic at a fixed thread count).

Release 1.1 (tag `release-1.1`) described R8, with the same layouts, whose sign-off held `scan_en` at 1 in
shift mode. Release 1.0 (tag `release-1.0`) described R7, whose top missed setup at SS by 16.2 ps on 25 DMA
event input paths.
