# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC
host interface, implemented in ASAP7 at 850 MHz. An FLR from the PCIe controller takes one of eight
sequencer slots, quiesces the function's queues, drains its DMA reads by tag and scrubs its rows in four
context slices, while live context reads and writes go on at one access per cycle. The top level
`pluvialis_flr` holds the FLR sequencer, the DMA tag table and in-flight counters, the context router and
return path and the APB registers, with five SRAMs. The hardened partition `ctx_slice` holds the queue
contexts, MSI-X vectors and translation entries of 512 functions in six SRAMs, and is placed four times
(R0, MY, MX, R180).

![Routed top with the ECO of release 1.3, run R10](runs/pluvialis_flr_eco_routed.png)

The routed top of release 1.3 (run R10): R9's top with the ECO that adds `UNDERFLOW_FUNC`, its 58 new
cells in red beside the status registers and on the APB read path. The four slices (blue, their origin
corner marked) stand in two rows either side of the spine, the tag table against the west edge, the four
counter memories split around the mouth of the channel between the slice rows, and the pins by edge and
group. The top of release 1.2 (R9, drawn from R8's final database, which is the same file) is in
runs/pluvialis_flr_routed.png and the routed slice in runs/ctx_slice_routed.png.

**Status: signed off at both levels and with the ECO of release 1.3.** Run R9 (release 1.2) built both
levels from a clean checkout of d722e0f with an empty build folder in one `make signoff`; its layouts are
the same files as R8's. `signoff run` gives `SIGNOFF PASS` for `ctx_slice` and for `pluvialis_flr`, with
`scan_en` timed in shift mode, and again with the release bars. Run R10 took R9's routed top through the
ECO of release 1.3 (section ECO of release 1.3 below), and `signoff run signoff/pluvialis_flr_eco.toml`
gives `SIGNOFF PASS` for the ECO'd top: 58 cells added, none removed, resized or moved, 207 nets
rerouted, against goals of 260 and 330. Flat timing of each top with its four slices, every placement,
both modes, at SS, TT and FF, passes, and so do the project's own checks (floorplan, SLVT share, scan
shift, four-state, feed points, budget tables) on both tops. Run R11 then rebuilt everything from a
clean checkout with an empty build folder, both levels and then the ECO, by `make layout` at 5f89272 and
`make -j3 signoff` at b9f51a2 (no flow, ECO or sign-off input changed between them), into the same
databases as R9 and R10 (same MD5), and its `make signoff` passed every part: SIGNOFF PASS for
`ctx_slice`, `pluvialis_flr` and the ECO'd top, each held by sign-off's record check to R9's and R10's
recorded figures, and flat timing and every own check on both tops. Nothing is open, so there is no
`signoff/pending`.

## Targets and measured results

Sign-off figures come from `signoff run` on the final layouts, with extracted parasitics and propagated
clocks. The slice's figures are from R9 (commit d722e0f). The top's are from R10 (commit 339dddd), the
ECO'd top that release 1.3 delivers, with R9's top of release 1.2 in brackets where the figure differs.
The memories have typical views only and carry a 10% derate. Bench figures come from sign-off's bench
check.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slice, func, SS with OCV | slack >= 0 at 1.176 ns | +76.6 ps (TT +327.1, FF +388.5) | R9, d722e0f |
| hold, slice, func and shift, FF | slack >= 0 | +12.0 ps (SS +28.0, TT +22.9) | R9, d722e0f |
| setup, slice, shift, SS | slack >= 0 at 10 ns | +2,834.5 ps | R9, d722e0f |
| setup, top, func, SS with OCV | slack >= 0 at 1.176 ns | +27.0 ps (TT +136.3, FF +181.0) [R9: +26.7] | R10, 339dddd |
| hold, top, func, FF | slack >= 0 | +10.2 ps (SS +24.3, TT +18.1) | R10, 339dddd |
| setup, top, shift, with `scan_en` timed | slack >= 0 at 10 ns | +296.5 ps at SS on the APB read crossing, against its 1.176 ns bound (FF +680.3) [R9: +321.6] | R10, 339dddd |
| hold, top, shift, FF, with `scan_en` timed | slack >= 0 | +5.0 ps, `scan_en` into a return-buffer register (SS +24.3, TT +10.5) [R9: +6.8] | R10, 339dddd |
| flat timing across both levels, all placements | no path fails | none fails at SS, TT or FF in either mode (worst setup +27.0 ps at SS, across a boundary +32.1 ps; worst hold +1.1 ps at FF, across a boundary) [R9: +26.7, +33.6, +0.9] | R10, 339dddd |
| port budgets (north 530 ps, west 470/765 ps, APB half period; slice hold budget -20 ps) | as locked | slice: pass (R9); top: pass (sign-off's sdc check) | R9, d722e0f; R10, 339dddd |
| port-register skew | at most 5% of the period (58.8 ps; shift 500 ps) | slice 47.1 ps (R9); top 52.8 ps (shift: 69.2 ps, every scan register being a port register of `scan_en`) [R9: 54.3, 69.5] | R9, d722e0f; R10, 339dddd |
| clock tree, insertion (SS) and skew | clock pin slew at most 60 ps (TT) | slice 254 ps, 78.3 ps, slew 39.6 ps (R9); top 506 ps, 122.0 ps, slew 40.2 ps [R9: 123.8 ps, 40.1 ps] | R9, d722e0f; R10, 339dddd |
| partition utilization: the netlist that placement takes over the area free of macros and halos | 53%, within one point | 52.9% (final fill with the tree, 1,306 hold buffers and taps: 64.1%) | R9, d722e0f |
| die area (goals) | slice at most 14,600 um2; top at most 100,000 um2 | slice 14,155.4 um2 (R9); top 98,957.4 um2, outline kept by the ECO | R9, d722e0f; R10, 339dddd |
| top outline | about 4:3 | 362.88 x 272.70 um die (1.331) | R9, d722e0f; kept in R10 |
| plain channel between slice rows | at most 12 um | 10.82 um | R9, d722e0f; kept in R10 |
| SLVT share | at most 25% per level | slice 12.0% (R9), top 5.0% (final; 1,824 of 36,284 cells) | R9, d722e0f; R10, 339dddd |
| static IR drop, slice | 1% | 0.37% (2.6 mV) | R9, d722e0f |
| static IR drop, top | 2% | 1.25% (8.78 mV), fed from the chip's bumps over the M9 straps | R10, 339dddd |
| power, workload at 850 MHz | estimate | slice 35.6 mW (30.5 mW memories; R9); top 181.9 mW | R9, d722e0f; R10, 339dddd |
| DRC, LVS, antennas | clean | slice: DRC 0, LVS pass (R9); top: DRC 0, LVS pass, router violations 0; no antenna rules in the kit | R9, d722e0f; R10, 339dddd |
| electrical, top | slew at most 320 ps | pass at SS, TT and FF | R10, 339dddd |
| gate-level simulation | the bench passes | slice: pass (R9); top: pass (24 runs, the patched bench) | R9, d722e0f; R10, 339dddd |
| context read latency, idle | at most 9 cycles | 8 (the same on the patched copy, R10) | R9 bench, d722e0f; R10 bench, 339dddd |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 (the same on the patched copy, R10) | R9 bench, d722e0f; R10 bench, 339dddd |
| worst scrub pass | at most 1,024 cycles | 1,024 (the same on the patched copy, R10) | R9 bench, d722e0f; R10 bench, 339dddd |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (corrected estimate about 12,500; limit 25,000) | estimate | 12,374 synthesized, 14,750 final | R9, d722e0f |
| cells, top (corrected estimate about 31,000; limit 62,000) | estimate | 36,284 final (R9: 36,226, the ECO adding 58); synthesized 31,583 for the patched copy, 31,265 for the frozen RTL | R10, 339dddd |
| ECO of release 1.3: cells added, nets rerouted (goals: twice the plan's estimates) | at most 260, 330 | 58, 207; none removed, resized or moved | R10, 339dddd |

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
| `make layout` | both levels from a clean checkout to GDS, the slice and its views first, each with a repair stage after routing (about 2 hours 45 minutes on 8 threads), then the ECO of release 1.3 on the routed top (about 45 minutes on its pinned 4 threads) |
| `make signoff` | the layouts with the ECO, then `signoff run` at both levels and on the ECO'd top (`signoff/pluvialis_flr_eco.toml`, after the top's own, so that two sign-offs of the top never share the memory), the slice's insertion delay and skew, flat timing of each top with its slices in both modes at every corner with the worst paths through each boundary pin group, the floorplan, SLVT, scan-shift (each chain held to its expected length) and four-state checks of the final netlists and of the ECO'd one, a check that the committed feed points match both tops, and the budget tables of the integration notes (doc/generated) from the ECO'd top; the summary lists a part that never ran as failed. About 5 hours from a clean checkout (R11: `make layout` 2 h 41 min, then `make -j3 signoff` 2 h 11 min, beside other runs on the machine), outside CI. `SIGNOFF_FLAGS=--record` writes the figures of a layout that changed on purpose to runs/signoff.csv; without it, sign-off holds each level's figures to that record |
| `make handoff` | after `make signoff`: the views of the slice and of the ECO'd top (release 1.3) for chip integration in build/handoff (GDS, the top's with its four slices; LEF abstracts; Liberty at SS, TT and FF; netlists; SPEF per corner; SDC per mode and corner, written by the timer with every port budget's reference pin named), held to each other by scripts/check_views.py, which also reads each SDC back on the hand-off views alone, and a manifest of their sizes, hashes, commit and read-back slacks |
| `make eco-source`, `make eco-synth`, `make eco-layout` | the ECO's patched copy of the RTL, bench and models in build/eco/src (the patches of eco/ applied to a copy), its synthesis by the top's configuration, and the ECO's layout stage on the routed top (build/eco) |
| `make budgets` | the pin-group and port-budget tables of the integration notes from the last sign-off and flat timing |
| `make picture-LEVEL`, `make picture-eco` | the small layout picture of a final database in runs/; of the ECO'd top with the ECO's cells in red |
| `make scan-shift LEVEL=...`, `make four-state` | scan shift through every chain of a placed netlist, each chain held to its expected length; the four-state reset check of the RTL |
| `make bumps` | the chip's supply bumps over the final top, written as sign-off's feed points (signoff/pluvialis_flr.bumps.toml) |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports, registers and outcomes), `doc/integration.rst` (the reference for chip integration),
`doc/design_review.rst`. Runs are recorded in `runs/runs.rst`, with sign-off's figures in
`runs/signoff.csv`.

## Open items and known weaknesses

- The ECO's figures come from R10, which ran in R9's build folder on R9's databases (runs/runs.rst,
  R10). R11 rebuilt the same databases from a clean checkout and passed without `--record`, so its
  figures lie within sign-off's 2% of R9's and R10's; the README's figures name R9 and R10.
- The lock check of the ECO's configuration has only its files item, since no locked limits carry its
  name; the configuration includes the top's. Sign-off's `faults` check has no `[[fault]]` at any level.
- Sign-off counts 207 rerouted nets for the ECO where its layout stage counts 197. A comparison of every
  net's wire between R9's top and the ECO'd top, run by hand, also finds 207 (58 new nets and 149 changed
  ones, 105 of which touch no ECO cell: wires across the new cells' pins, which the stage removes). The
  stage's count is of the nets whose wires it removed, so the other 10 are most likely nets whose kept
  wires the detailed router changed next to the new ones; they were not identified by name. The ECO's
  nets are above the plan's estimate of 165 and within the goal of 330.
- Thin margins (R10, the ECO'd top): flat timing reads hold at FF from slice outputs into the top's
  registers at +1.1 ps (`u_slice0` `rsp_*`; R9 +0.9) and +1.8 ps (`u_slice1` `crd_*`), where the slice's
  own sign-off keeps +31.0 and +33.5 ps on these groups; the cause of the difference was not analysed.
  `scan_en` reaches a return-buffer register of the top with +5.0 ps of hold at FF, in sign-off and in
  flat timing (R9's sign-off: +6.8 ps; the input's reference register moved by 1.8 ps when the ECO's
  registers joined the mean). The top's port-register skew in functional mode is 52.8 ps against its
  limit of 58.8 ps.
- The top's tree hook finds the register trees' nets by query, but it still knows the buffers that it
  moves by the names that clock-net repair gives them (`wire*`, `max_length*`). The repair runs inside
  `clock_tree_synthesis`, before the tree builder balances its latencies. Run as a command of its own after
  the tree (a trial on R8's placement, runs/runs.rst, R9), it comes after the balancing, and the repair
  after the tree then ended at -6.8 ps setup at SS with 3,213 hold buffers, against +15.3 ps and 2,336. So
  the repair stays inside the tree builder.
- The top's repair stage after routing still routes every net globally again (`eco_route_all`), since an
  incremental global route there stops with GRT-0703; detailed routing keeps the wires of the nets that
  repair did not touch (452 of 36,661 nets rerouted in R8 and R9).
- The hand-off constraints read back at the top with hold slacks below the top's own sign-off's (R10's ECO'd top: +17.0 against +24.3 ps at SS, +7.1 against +10.2 ps at FF, functional mode; the same
  in R9). The read-back takes the slices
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
  reasoned, not proved). On the ECO's patched copy the draws catch 28 of 30 and 19 of 20 (R10, the same
  survivors); the new register's logic drew no mutant, and its tests were seen to fail on eight wrong
  variants of it instead.
- The four-state check misses an X that an `if` or `case` turns into a known value. The scan shift check
  holds each chain to an expected length, but those lengths are the ones that R8's netlist gave (as the
  integration notes list them), with chain 0 of the ECO'd top set 11 longer; they are not derived from
  the RTL.
- The top's APB-domain scan chain has 78 flops against 2,929 to 2,940 in each core chain, because no chain
  mixes clock domains. The ECO put its 11 registers on chain 0, which is now 11 flops longer than chains 1
  and 2, and non-inverting.
- The slice's assertion guard is repeated in five modules, each with its own flag.

## ECO of release 1.3

**What it changes.** Release 1.3 adds the read-only register `UNDERFLOW_FUNC` at 0x054 (the Pluvialis-FLR
Interface Specification, section Register map, rows marked as the ECO's). Bits 10 to 0 hold the function
of the completion that set `ERROR[0]`: an underflow that finds `ERROR[0]` clear, or that meets a write
clearing it in the same cycle, loads the function that the DMA tracker has at that stage
(`update_func`), and the value is kept until the next such load. `rst_n` resets it to 0, its other bits
read zero, and a write to it is refused like a write to any other read-only register. Before release
1.3, 0x054 is unmapped.

**How it is built.** The frozen RTL, bench and flow stay as they were, so `make` still rebuilds release
1.2's databases. The RTL and bench changes are eco/underflow_func.patch and eco/underflow_func_tb.patch;
`make eco-source` applies them to a copy in build/eco/src, which the ECO's checks simulate, synthesize
(`make eco-synth`) and prove equivalent. `make eco-layout` runs eco/underflow_func.tcl on the routed top
(build/pluvialis_flr/final.odb): it writes the register, its load enable and the read-data terms as
cells, places them beside the status registers with every other cell locked, clocks them from the leaf
that clocks `u_status`, stitches them into scan chain 0, takes the core reset from the existing reset
tree, and routes the changed nets while every other net keeps its wires. The slice is not touched. The
result (build/eco/final.odb, .v, .gds) is signed off by `signoff/pluvialis_flr_eco.toml`, which includes
the top's locked limits, holds ports, placement, pins, pin order, outline and the layers V7 to M9 to
release 1.2's database (`[frozen]`), and has the goals of at most 260 cells added and 330 nets rerouted
(twice the plan's estimates, the plan, section ECO of release 1.3). `make signoff` runs all of it after
both levels, and `make handoff` delivers the ECO'd top.

**Verdict (R10, record committed at 339dddd).** SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, faults, record).
58 cells added and 207 nets rerouted, none removed, resized or moved; every frozen category unchanged.
Setup +27.0 ps at SS and hold +10.2 ps at FF in functional mode, shift setup +296.5 ps at SS and hold +5.0
ps at FF, IR drop 1.25%, DRC 0, LVS pass. Flat timing of the ECO'd top with its four slices passes at
every corner in both modes, and the floorplan, SLVT, scan-shift (chain 0 at 2,940 flops), four-state
and feed-point checks pass on it. runs/runs.rst, R10, has the before-and-after table.

## Release 1.3

Release 1.3 is the commit tagged `release-1.3`, which also carries this README. Its flow, ECO and
sign-off inputs are those of 339dddd, where R10's record was committed. It delivers `ctx_slice` of R9
and the top of R10: R9's routed top with the ECO above. Verdicts:

| Configuration | `signoff run` | Run | Open |
|---|---|---|---|
| `ctx_slice` | SIGNOFF PASS (28 passed; --release: 29 passed) | R9 | none |
| `pluvialis_flr` (release 1.2's top, the ECO's start) | SIGNOFF PASS (29 passed; --release: 30 passed) | R9 | none |
| `pluvialis_flr_eco` (the top of release 1.3) | SIGNOFF PASS (30 passed, --record; --release: 31 passed) | R10 | none |

`make handoff` wrote the views of the slice and of the ECO'd top from R10's build folder, and the view
check passed with every SDC read back on the views alone (manifest in runs/handoff_manifest.txt; it names
the checkout fbebdff as modified, by the ECO's sign-off row and the generated budget tables, both
committed since). Run R11 rebuilt the release from a clean checkout with one `make layout` and one `make
-j3 signoff` into the same databases, and passed every part of `make signoff` (runs/runs.rst, R11).

Release 1.2 (tag `release-1.2`, 5f89272) described R9: both levels rebuilt from a clean checkout of
d722e0f into the same layout files as R8, signed off with `scan_en` timed in shift mode, with hand-off
views whose SDC files name every port budget's reference pin. Release 1.1 (tag `release-1.1`) described
R8, with the same layouts, whose sign-off held `scan_en` at 1 in shift mode. Release 1.0 (tag
`release-1.0`) described R7, whose top missed setup at SS by 16.2 ps on 25 DMA event input paths.
