# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC,
in ASAP7 at 850 MHz. Up to eight FLRs at once are quiesced, drained by DMA tag and scrubbed, while live
context accesses go on at one per cycle. The top level `pluvialis_flr` holds the sequencer, tag table,
counters, context router and APB registers with five SRAMs; the partition `ctx_slice` holds the contexts
of 512 functions in six SRAMs and is placed four times (R0, MY, MX, R180).

![Routed top with the ECO of release 1.3, run R17](runs/pluvialis_flr_eco_routed.png)

The routed top of release 1.4 (R17) with the ECO of release 1.3, its cells in red.

## Targets and measured results

All figures are from R17: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 1079c2c with an
empty build folder, read by `signoff run` on the final layouts (extracted, propagated clocks; memories
derated 10% from their typical views) or by the project's own checks; the hand-off row is from `make
handoff` on R17's layouts with the hand-off scripts of 875386f. Slice / top / ECO'd top where three figures
stand. Corners, paths and the runs before are in the runs record, section R17.

| Target | Limit or goal | Measured (R17, 1079c2c) |
|---|---|---|
| setup, func, SS with OCV | slack >= 0 at 1.176 ns | +18.3 / +25.6 / +30.0 ps |
| hold, func and shift, FF | slack >= 0 | +12.5 / +12.0 / +11.4 ps |
| setup, shift, SS (`scan_en` timed) | slack >= 0 | +1,175.4 / +317.7 / +291.9 ps |
| flat timing, four placements, func and shift, SS, TT, FF | no path fails | none fails (top and ECO'd top); worst hold across a boundary +43.3 ps at FF |
| no side overruns its share of a slice budget (release 1.4) | none | **missed**: `u_slice1` `rsp_*` hold at SS, top side -8.5 ps on 25 pins, both modes, the same on the ECO'd top (R16: `u_slice0` `req_*` hold at FF, -12.0 ps; R14: met) |
| port-register skew, func, SS | at most 58.8 ps | 33.3 / 52.1 / 49.3 ps |
| register clock pin slew, TT | at most 60 ps | 39.6 / 42.4 / 42.4 ps |
| slice utilization at placement | 53% within one point | 52.9% (final fill 62.8%) |
| die area (goals), outline | 14,600 / 100,000 um2; top about 4:3 | 14,155.4 / 98,957.4 um2; top 362.88 x 272.70 um (1.331) |
| plain channel between slice rows | at most 12 um | 10.82 um |
| SLVT share | at most 25% a level | 12.4% / 5.0% / 5.0% |
| static IR drop | slice 1%, top 2% | 0.39% / 1.25% / 1.25% |
| power, workload at 850 MHz | estimate; ECO'd top at most 181.9 mW (release 1.4) | 35.5 / 181.73 / 181.74 mW |
| DRC, LVS | clean | 0 violations, LVS pass at every level |
| gate-level bench: idle read latency, live accesses, worst scrub pass | at most 9 cycles, at least 990 per 1,000, at most 1,024 | 8, 1,000, 1,024 at every level |
| slice hold buffers on port inputs (release 1.4) | at most 324 (R9: 649) | 251 of 925 |
| slice cell area (release 1.4) | at most 2,796.55 um2 | 2,739.33 um2 |
| ECO of release 1.3: cells added, nets rerouted | at most 260, 330 | 58, 205 (none removed, resized or moved) |
| hand-off views against sign-off | within 2 ps | within 0.01 ps at every mode and corner, both levels; view check pass (`make handoff` with the hand-off scripts of 875386f) |
| cells (estimates 12,500 and 31,000) | estimate | 12,374 / 31,265 synthesized; 14,242 / 36,469 / 36,527 final |

## Build and test

Tools: `signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` stops when one is
missing; `make model` installs Debian's `rumur` if needed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`): sign-off's function checks, the slice to global placement, early sign-off |
| `make layout` | both levels to GDS from a clean checkout, then the ECO of release 1.3 |
| `make signoff` | the layouts, `signoff run` at every level, flat timing with the share check, own checks (about 5 hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and the ECO'd top, and the view check |

Every target is in the integration notes, section Make targets. The documents are in `doc/`, the runs in
`runs/runs.rst`, sign-off's recorded figures in `runs/signoff.csv`.

## Status

Release 1.4 (issue 19: slice budgets that bound flat timing) is not finished. R17, one `make signoff`
from a clean checkout of 1079c2c, gives SIGNOFF PASS for `ctx_slice`, `pluvialis_flr` and the ECO'd top, and
flat timing passes on every path. The budget views of 7c2e0fa mended R16's miss at FF, but the share check
fails on one group at SS: 25 `rsp_*` pins of `u_slice1` leave the top side 0.4 to 8.5 ps short of its
hold share, in both modes. The top's flow timed each slice output by one arc a corner, moved later by its
setup slack at the slow corner, which read that hold 452 ps kinder than the budget; and the slice's views
differ from its own timing of its outputs by up to 41 ps at SS. The miss stands in signoff/pending. The flow
at this commit reads the slice as a min/max pair of budget views a corner, set from the slice's own
arrivals (265488f); a trial top built with them (R17 trial) passes the share check in every mode and
corner (thinnest share +0.1 ps) with setup +11.4 ps and hold +11.3 ps by sign-off's slack checks, but has
had no clean `make signoff`, ECO or full sign-off. Release 1.3 (R9, R10) stays the last tagged release.

## Open items and known weaknesses

Each is given in full in the runs record, sections R12 to R17 and Release notes.

- Release 1.4's share goal is missed in R17 (above), as in R13 and R16, each time on a different group
  (R14 met it). The top side of a group moves by up to 30 ps from run to run, twice the guard, so the top's
  flow repairs against budget copies of the slice's views (the plan, section Port budgets). The paired
  copies of 265488f have not been through a clean `make signoff`. On the R17 trial they cost 872 more hold
  buffers (3,912), setup at SS fell to +11.4 ps (R17: +25.6), power before the ECO is 181.88 mW, 0.02 mW
  under the ECO'd top's goal, and the thinnest share is +0.1 ps (`u_slice3` `rsp_data[123]` hold at SS),
  where the flow's 12 ps hold margin went on a difference between its reading and flat timing.
- The slice's timing views differ from the slice's own timing of its outputs by -41 to +20 ps at SS
  (R17's slice); the flow's budget copies are set from the slice's timing, but the hand-off views are the
  tool's as written, and both they and sign-off stay kinder than flat timing on some slice outputs.
- The share check takes an input's slice side from the slice's sign-off, which gives the worst path of
  each endpoint: an input whose endpoints all have a worse path from elsewhere would read kinder than its
  own worst path. It equalled the slice alone's worst path on every pin in R14 and R16; a timed pin
  without a sign-off slack fails the check.
- The later spine clock costs the top hold buffers between registers (R17: 703 of 3,040; R14: 1,294 of
  3,570; R10: 182 of 2,540).
- The ECO's layout stage of release 1.3 can hang its registers on a leaf in the other of the two status
  register groups (R13, R16); the repair stage after it rehangs them. When it changes nothing, it still
  reroutes a net or two (kept wires that end on their own pins, about 30 minutes; R17: 1 net).
- Sign-off's count of the ECO's rerouted nets exceeds the stages' (R16: 216 against 197 and 7; R10: 207
  against 197); the difference was not named net by net.
- The ECO's lock check has only its files item; the `faults` check has no `[[fault]]` at any level.
- The top's repair after routing routes every net globally again (GRT-0703); stages that defer port
  budgets read the constraints twice, to no effect; the tree hook knows the buffers it moves by their
  repair names.
- Mutants: slice 11, 13 and 90 and top 13, 26 and 96 survive; top 96 is reasoned equivalent, not proved.
- The four-state check misses an X hidden by an `if` or `case`; scan chain lengths are not derived from
  the RTL; the APB chain has 78 flops against about 2,930, and chain 0 is 11 longer and non-inverting.
- The slice's assertion guard is repeated in five modules, each with its own flag.

## Releases

- release 1.4 (not tagged): R17, SIGNOFF PASS for `ctx_slice`, `pluvialis_flr` and the ECO'd top; the share
  check misses on `u_slice1` `rsp_*` hold at SS (R16: on `u_slice0` `req_*` hold at FF). The runs record,
  sections R12 to R17 and Release notes.
- `release-1.3` (3924e20): R9's slice and R10's top with `UNDERFLOW_FUNC` at 0x054, SIGNOFF PASS at both
  levels and on the ECO'd top, also with `--release`; R11 rebuilt it from a clean checkout.
- `release-1.2` (5f89272): R9, SIGNOFF PASS with `scan_en` timed in shift mode.
- `release-1.1` (5f9467c): R8, SIGNOFF PASS with `scan_en` held at 1 in shift.
- `release-1.0` (f6d30fe): R7, whose top missed setup at SS by 16.2 ps on 25 DMA event input paths.
