# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC,
in ASAP7 at 850 MHz. Up to eight FLRs at once are quiesced, drained by DMA tag and scrubbed from four
context slices, while live context accesses go on at one per cycle. The top level `pluvialis_flr` holds
the sequencer, tag table, counters, context router and APB registers with five SRAMs. The partition
`ctx_slice` holds the contexts of 512 functions in six SRAMs and is placed four times (R0, MY, MX, R180).

![Routed top with the ECO of release 1.3, run R10](runs/pluvialis_flr_eco_routed.png)

The routed top of release 1.3 (R10), the ECO's 58 cells in red (the runs record, section R10).

## Targets and measured results

Figures are from `signoff run` on the final layouts, with extracted parasitics and propagated clocks,
and from its bench check. The top is R10's ECO'd top, R9's in brackets where it differs. The memories
have typical views only, derated 10%.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slice, func, SS with OCV | slack >= 0 at 1.176 ns | +76.6 ps (TT +327.1, FF +388.5) | R9, d722e0f |
| hold, slice, func and shift, FF | slack >= 0 | +12.0 ps (SS +28.0, TT +22.9) | R9, d722e0f |
| setup, slice, shift, SS | slack >= 0 at 10 ns | +2,834.5 ps | R9, d722e0f |
| setup, top, func, SS with OCV | slack >= 0 at 1.176 ns | +27.0 ps (TT +136.3, FF +181.0) [R9: +26.7] | R10, 339dddd |
| hold, top, func, FF | slack >= 0 | +10.2 ps (SS +24.3, TT +18.1) | R10, 339dddd |
| setup, top, shift, `scan_en` timed | slack >= 0 at 10 ns | +296.5 ps at SS, APB read crossing, bound 1.176 ns (FF +680.3) [R9: +321.6] | R10, 339dddd |
| hold, top, shift, FF, `scan_en` timed | slack >= 0 | +5.0 ps, `scan_en` into a return buffer (SS +24.3, TT +10.5) [R9: +6.8] | R10, 339dddd |
| flat timing, both levels, all placements | no path fails | none at any corner or mode; setup +27.0 ps at SS (boundary +32.1); hold +1.1 ps at FF, at a boundary [R9: +26.7, +33.6, +0.9] | R10, 339dddd |
| port budgets (north 530, west 470/765 ps, APB half period; slice hold -20 ps) | as locked | slice pass (R9); top pass (sign-off's sdc check) | R9, d722e0f; R10, 339dddd |
| port-register skew | 5% of the period: 58.8 ps, shift 500 ps | slice 47.1 ps (R9); top 52.8 ps, shift 69.2 ps (scan registers are `scan_en` port registers) [R9: 54.3, 69.5] | R9, d722e0f; R10, 339dddd |
| clock tree: insertion (SS), skew, slew | pin slew at most 60 ps (TT) | slice 254, 78.3, 39.6 ps (R9); top 506, 122.0, 40.2 ps [R9: 123.8, 40.1] | R9, d722e0f; R10, 339dddd |
| slice utilization at placement (area free of macros, halos) | 53% within one point | 52.9% (final with tree, 1,306 hold buffers, taps: 64.1%) | R9, d722e0f |
| die area (goals) | slice 14,600 um2; top 100,000 um2 | slice 14,155.4 um2 (R9); top 98,957.4 um2, kept by the ECO | R9, d722e0f; R10, 339dddd |
| top outline | about 4:3 | 362.88 x 272.70 um die (1.331) | R9, d722e0f; kept in R10 |
| plain channel between slice rows | at most 12 um | 10.82 um | R9, d722e0f; kept in R10 |
| SLVT share | at most 25% per level | slice 12.0% (R9), top 5.0% (1,824 of 36,284 cells) | R9, d722e0f; R10, 339dddd |
| static IR drop, slice | 1% | 0.37% (2.6 mV) | R9, d722e0f |
| static IR drop, top | 2% | 1.25% (8.78 mV), fed from bumps over the M9 straps | R10, 339dddd |
| power, workload at 850 MHz | estimate | slice 35.6 mW (30.5 mW memories; R9); top 181.9 mW | R9, d722e0f; R10, 339dddd |
| DRC, LVS, antennas | clean | slice DRC 0, LVS pass (R9); top DRC 0, LVS pass, 0 router violations; the kit has no antenna rules | R9, d722e0f; R10, 339dddd |
| electrical, top | slew at most 320 ps | pass at SS, TT and FF | R10, 339dddd |
| gate-level simulation | the bench passes | slice pass (R9); top pass (24 runs, patched bench) | R9, d722e0f; R10, 339dddd |
| context read latency, idle | at most 9 cycles | 8 (same on R10's patched copy) | R9 bench, d722e0f; R10 bench, 339dddd |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 (same on R10's patched copy) | R9 bench, d722e0f; R10 bench, 339dddd |
| worst scrub pass | at most 1,024 cycles | 1,024 (same on R10's patched copy) | R9 bench, d722e0f; R10 bench, 339dddd |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (corrected estimate about 12,500; limit 25,000) | estimate | 12,374 synthesized, 14,750 final | R9, d722e0f |
| cells, top (corrected estimate about 31,000; limit 62,000) | estimate | 36,284 final (R9: 36,226, the ECO adding 58); synthesized 31,583 patched, 31,265 frozen | R10, 339dddd |
| ECO of release 1.3: cells added, nets rerouted (goals twice the plan's estimates) | at most 260, 330 | 58, 207; none removed, resized or moved | R10, 339dddd |

The planned sizes were corrected at RTL freeze (the specification, section Planned sizes).

## Build and test

Tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. CI installs none of them, and
`.ci/run` stops when one that it uses is missing. `make model` installs Debian's `rumur` if needed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, running `make ci`: sign-off's function checks, the slice to global placement, early sign-off |
| `make layout` | both levels to GDS from a clean checkout, then the ECO of release 1.3 |
| `make signoff` | the layouts, `signoff run` on every level, flat timing, own checks (about 5 hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and the ECO'd top |

The integration notes, section Make targets, describe every target. Documents are in `doc/`, the runs in
`runs/runs.rst` and sign-off's figures in `runs/signoff.csv`.

## Status

Release 1.3 is signed off at both levels (R9) and with its ECO (R10); R11 rebuilt it from a clean checkout.
Release 1.4 (issue 19: budgets true of the top) is not signed off. R14 rebuilt it from a clean checkout
(8c226a9; the ECO's repair stage from b6e6ff0). Its slice meets timing and both goals, but fails sign-off's
port buffer item on `scan_en`, so the top and the ECO'd top fail their `levels` item. Every other check of
the top passes, including both of R13's misses (shift hold +8.1 ps at FF, port-register skew 37.3 ps). Flat
timing passes at every corner and mode, and no side overruns its share. The fix, a port buffer on `scan_en`
(2da2c14), signs off in R15, which built the slice alone; no top has been built on that slice yet.
The ECO of release 1.3, with its layout stage unchanged and a new timing repair after it, fails only
`levels` on R14's top, and its goals pass. R14 mended every row that `signoff/pending` held, so it is
removed; the slice's one miss is mended in the flow (R15).

| Release 1.4 target | Limit or goal | Measured | Run, commit |
|---|---|---|---|
| slice sign-off with the new budgets | SIGNOFF PASS | FAIL, 27 passed: `scan_en` meets logic with no port buffer | R14, 8c226a9 |
| the same with a port buffer on `scan_en` | SIGNOFF PASS | PASS, 29 passed | R15, 2da2c14 |
| slice hold buffers on port inputs | at most 324 | 272 of 947 (R15: 251 of 925) | R14, 8c226a9; R15, 2da2c14 |
| slice cell area | at most 2,796.55 um2 | 2,774.56 um2 (R15: 2,739.33) | R14, 8c226a9; R15, 2da2c14 |
| slice setup SS / hold FF | slack >= 0 | +14.8 / +9.2 ps (R15: +18.3 / +12.5) | R14, 8c226a9; R15, 2da2c14 |
| top sign-off | SIGNOFF PASS | FAIL, 26 passed: `levels` (the slice's sign-off), and two pending rows that no longer describe a miss | R14, 8c226a9 |
| top setup SS / hold FF, func and shift | slack >= 0 | +17.4 / +8.1 ps; shift setup +359.7 ps | R14, 8c226a9 |
| port-register skew, top | at most 58.8 ps | 37.3 ps at SS | R14, 8c226a9 |
| flat timing, every placement | no path fails | pass at SS, TT, FF in both modes; boundary hold +41.8 ps at FF | R14, 8c226a9 |
| no side overruns its share | none | none, in both modes at SS, TT and FF | R14, 8c226a9 |
| SLVT, IR drop, power of the top | 25%, 2%, estimate | 5.0%, 1.25%, 181.7 mW | R14, 8c226a9 |
| ECO'd top sign-off (stage of release 1.3 and the new repair) | SIGNOFF PASS | FAIL, 29 passed: `levels` (the slice's sign-off) only | R14, b6e6ff0 |
| ECO'd top setup SS / hold FF, func and shift | slack >= 0 | +23.0 / +8.2 ps | R14, b6e6ff0 |
| ECO'd top: power; cells added, nets rerouted | at most 181.9 mW; 260, 330 | 181.72 mW; 58, 196 | R14, b6e6ff0 |
| hand-off model against sign-off | within 2 ps | read-back equals sign-off within 0.01 ps at every mode and corner, both levels (`make handoff`, view check pass) | R14, b6e6ff0 |

## Open items and known weaknesses

Each is given in full in the runs record, section Release notes, or sections R12 to R15.

- Release 1.4: the share check takes the slice side from the slice's own sign-off where it lists the pin,
  and elsewhere estimates it at the slice's first cell, so the wire inside the slice falls to the top; the
  pin slacks that it reads were up to 58 ps kinder than the worst path on three output groups' setup at
  SS in R10, not analysed.
- Release 1.4: the top's side of a group moved by up to 30 ps between R10 and R13, twice the guard; R14
  held every share, the thinnest at +7.8 ps (`req_*` hold at FF, top side).
- Release 1.4: the later spine clock costs the top hold buffers between registers: 1,294 in R14 against 182
  in R10 (3,570 hold buffers in all, R10: 2,540).
- Release 1.4: the ECO's layout stage of release 1.3 hangs its registers on the leaf with the most status
  registers, which can stand in the other of their two groups (R13's top: -15.0 ps of hold, 114.1 ps of
  clock slew). Its new timing repair stage, tried on R13's ECO'd top, rehung its 11
  registers on leaves 1 to 6 um away; on R14's top the stage picked a near leaf and the repair changed nothing.
- Release 1.4: R14's slice left scan enable pins on the `scan_en` port's net; the port buffer that mends it
  (2da2c14) is signed off on the slice alone (R15), not yet under a top.
- Release 1.4: the ECO's repair stage reroutes 2 nets even when it changes nothing (kept wires that end on
  their own pins), about 30 minutes of detailed routing in R14.

- The ECO's figures are from R10, run in R9's build folder; R11's clean rebuild holds them within 2%.
- The ECO's lock check has only its files item; the `faults` check has no `[[fault]]` at any level.
- Sign-off counts 207 rerouted ECO nets, the stage 197; the other 10 were not identified.
- Release 1.3: flat hold at FF is +1.1 ps (`u_slice0` `rsp_*`) and +1.8 ps (`u_slice1` `crd_*`); release
  1.4's budgets and tree targets take it to +41.8 ps (R14).
- The tree hook knows the buffers it moves by their repair names (`wire*`, `max_length*`).
- The top's repair after routing routes every net globally again (`eco_route_all`), because of GRT-0703.
- Release 1.3's hand-off read the top's hold 7 and 3 ps below sign-off's (a 5 fF port load in the slice's
  views, removed for release 1.4); both models stay about 10 ps (SS) and 6 ps (FF) kinder than flat timing
  on slice outputs.
- Stages that defer port budgets read the constraints twice, without effect on the result.
- Mutants: 28 of 30 and 19 of 20 caught at each level and on the ECO's copy; survivors slice 11, 13, 90 and
  top 13, 26, 96, with top 96 reasoned, not proved.
- The four-state check misses an X hidden by an `if` or `case`; scan chain lengths are not derived from RTL.
- The APB scan chain has 78 flops against 2,929 to 2,940; chain 0 is 11 longer and non-inverting.
- The slice's assertion guard is repeated in five modules, each with its own flag.

## Releases

- release 1.4 (not tagged): not signed off. R14: `ctx_slice` SIGNOFF FAIL (port buffer on `scan_en`,
  mended in the flow; R15 PASS); `pluvialis_flr` SIGNOFF FAIL on `levels` (the slice's sign-off) and two
  pending rows that it had mended; `pluvialis_flr_eco` SIGNOFF FAIL on `levels` alone. The runs record, sections R12 to R15, and its Release notes.

- `release-1.3` (3924e20, inputs of 339dddd): R9's slice and R10's top with `UNDERFLOW_FUNC` at 0x054.
  SIGNOFF PASS for both levels (R9) and the ECO'd top (R10), also with `--release`; R11 passed. The runs
  record, section Release notes, has its verdicts and hand-off.
- `release-1.2` (5f89272): R9, rebuilt from d722e0f into R8's layouts, SIGNOFF PASS with `scan_en` timed.
- `release-1.1` (5f9467c): R8, SIGNOFF PASS with `scan_en` held at 1 in shift.
- `release-1.0` (f6d30fe): R7, whose top missed setup at SS by 16.2 ps on 25 DMA event input paths.
