# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC,
in ASAP7 at 850 MHz. Up to eight FLRs at once are quiesced, drained by DMA tag and scrubbed, while live
context accesses go on at one per cycle. The top level `pluvialis_flr` holds the sequencer, tag table,
counters, context router and APB registers with five SRAMs; the partition `ctx_slice` holds the contexts
of 512 functions in six SRAMs and is placed four times (R0, MY, MX, R180).

![Routed top of main, run R23](runs/pluvialis_flr_r23_routed.png)

The routed top of main (R23), built from the mended top RTL.

## Targets and measured results

All figures are from R23: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of d90f9e5, read by
`signoff run` on the final layouts (extracted, propagated clocks; memories derated 10% from their typical
views) or by the project's own checks. The slice's inputs are R19's, and its layout (built again in R21)
has R19's figures; the top and the ECO'd top are built from the mended top RTL. The hand-off row is from
`make handoff` run after R23 in its checkout, on R23's layouts.
Slice / top / ECO'd top where three figures stand. Corners, paths and the runs before are in the runs
record, sections R19 to R23.

| Target | Limit or goal | Measured (R23, d90f9e5) |
|---|---|---|
| setup, func, SS with OCV | slack >= 0 at 1.176 ns | +18.3 / +64.5 / +64.5 ps |
| hold, func and shift, FF | slack >= 0 | +12.5 / +12.1 / +11.8 ps |
| setup, shift, SS (`scan_en` timed) | slack >= 0 | +1,175.4 / +319.3 / +275.8 ps |
| flat timing, four placements, func and shift, SS, TT, FF | no path fails | none fails at the top (worst setup +69.3 ps, hold +31.5 ps at SS, func; hold +12.1 ps at FF); ECO'd top: none fails (worst setup +64.5 ps at SS, hold +11.8 ps at FF) |
| no side overruns its share of a slice budget (release 1.4) | none | none at either top, in any placement, mode or corner; thinnest top side +6.1 ps at FF (`u_slice2` `req_*` hold), +12.8 ps at SS (`u_slice3` `rsp_*` hold); `u_slice1` `scan_in*` setup at SS +54.2 / +49.5 ps (R22: -24.7) |
| port-register skew, func, SS | at most 58.8 ps | 33.3 / 38.1 / 38.2 ps |
| register clock pin slew, TT | at most 60 ps | 39.6 / 38.2 / 38.2 ps |
| slice utilization at placement | 53% within one point | 52.9% (final fill 62.8%) |
| die area (goals), outline | 14,600 / 100,000 um2; top about 4:3 | 14,155.4 / 98,957.4 um2; top 362.88 x 272.70 um (1.331) |
| plain channel between slice rows | at most 12 um | 10.82 um |
| SLVT share | at most 25% a level | 12.4% / 4.7% / 4.7% |
| static IR drop | slice 1%, top 2% | 0.39% / 1.25% / 1.25% |
| power, workload at 850 MHz | estimate; ECO'd top at most 181.9 mW (release 1.4) | 35.5 / 181.77 / 181.78 mW |
| DRC, LVS | clean | 0 violations, LVS pass at every level |
| gate-level bench: idle read latency, live accesses, worst scrub pass | at most 9 cycles, at least 990 per 1,000, at most 1,024 | 8, 1,000, 1,024 at every level |
| slice hold buffers on port inputs (release 1.4) | at most 324 (R9: 649) | 251 of 925 |
| slice cell area (release 1.4) | at most 2,796.55 um2 | 2,739.33 um2 |
| ECO of release 1.3: cells added, nets rerouted | at most 260, 330 | 58, 216 (none removed, resized or moved) |
| max slew and capacitance (sign-off's electrical check) | slew at most 320 ps | pass at every level |
| hand-off views against sign-off | within 2 ps | within 0.01 ps at every mode and corner, the slice and the ECO'd top; view check pass (`make handoff` on R23's layouts) |
| cells (estimates 12,500 and 31,000) | estimate | 12,374 / 31,929 synthesized; 14,242 / 37,072 / 37,130 final |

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

Release 1.4 (slice budgets that bound flat timing) is signed off and tagged `release-1.4`: R19, one
`make signoff` from a clean checkout of 506ec7e, gives SIGNOFF PASS for `ctx_slice`, `pluvialis_flr` and
the ECO'd top, flat timing passes every path at both tops, and no side overruns its share of a slice
budget (runs record, section R19).

Main's top RTL is newer than release 1.4: 5bdd50a resets the slot function registers, keeps a slot in
quiesce until the port takes its message, and answers an APB transfer set up in the first cycles after
`apb_rst_n`; the testbench checks each (aa31e63 to 0ce2c4a). Main is signed off: R23, one `make signoff`
from a clean checkout of d90f9e5, gives SIGNOFF PASS for `ctx_slice`, `pluvialis_flr` and the ECO'd top,
flat timing passes every path at both tops, no side overruns its share of a slice budget in any
placement, mode or corner, and the project's own checks pass (runs record, section R23). With
`--release` on R23's layouts, the slice (29 passed), the top (30) and the ECO'd top (31) give SIGNOFF
PASS. The commits after d90f9e5 change records and documents only. `signoff/pending` is empty.

## Open items and known weaknesses

Each is given in full in the runs record, sections R12 to R23 and Release notes.

- The views' input checks are scalars taken at an ideal slew at the pin. Since d90f9e5 each data input
  of the views carries the libraries' 320 ps slew limit, and R23's top holds every slice input pin under
  224 ps at SS (R22: 306 pins over 224 ps, the overrun of `u_slice1` `scan_in*` setup by 24.7 ps); yet
  the top's flow still reads `u_slice1` `scan_in[3]` setup at +107.1 ps where flat timing gives +78.3 ps.
  The hand-off views (`make handoff`) give their inputs no slew limit.
- The budget copies anchor each output's table at the pin's capacitance (ce80eeb). On R23's final
  database the top's flow reads the `rsp_*` hold groups at SS within 3.2 ps of the share check (`u_slice1`:
  +19.5 ps against +16.3; R22: +17.0 against +5.8), but kinder, not exact.
- The tree hook judges its moves on placement parasitics and on arrivals taken before them: on R21's
  placement it read the latest port register at +45.0 ps where sign-off read +41.6, but single early port
  registers at -65.9 ps (`u_sequencer.u_request.pin_ready`) that sign-off read within 41.6 ps. Variants
  that timed each move afresh or counted later delay stages made the skew worse (runs record, section R21).
- The ECO's repair stage now passes over clock gates when it looks for leaves (5249fd6); R21 to R23
  rehung the 11 ECO registers on ordinary leaves.
- From R22 to R23, with the same tree hook and constraints, the top's clock pin slew at TT fell from
  57.9 to 38.2 ps (limit 60) and its setup at SS rose from +12.8 to +64.5 ps; the cause was not analysed,
  so these margins are not known to hold in another build of the top. Hold at FF is +11.8 ps on the ECO'd
  top, and the thinnest share +6.1 ps at FF (`u_slice2` `req_*` hold).
- The slice's views give each output the slice's late arrival, so a hold check against them (sign-off of
  the top, the hand-off) is 12 to 22 ps (SS) and 6 to 14 ps (FF) kinder than the slice's own early
  arrival; flat timing times the slice's netlist and is the judge. (The earlier "-41 to +20 ps" difference
  was a misreading of the same tables at an index of 0.)
- The paired budget copies cost release 1.4's top (R19): 3,912 hold buffers (R17: 3,040), 1,140 of them
  between registers (R17: 703, for a reason not found), setup at SS +11.4 ps (R17: +25.6), power 181.88 mW
  against the ECO'd top's goal of 181.9, and clock pin slew 56.2 ps at TT (R17: 42.4; limit 60). Main's
  top (R23) has 2,763 hold buffers, setup +64.5 ps, 181.77 mW and 38.2 ps; the ECO'd top's power
  (181.78 mW) leaves 0.12 mW to its goal.
- The share check takes an input's slice side from the slice's sign-off, which gives the worst path of
  each endpoint: an input whose endpoints all have a worse path from elsewhere would read kinder than its
  own worst path. It equalled the slice alone's worst path on every pin in R14 and R16; a timed pin
  without a sign-off slack fails the check.
- The ECO's layout stage of release 1.3 can hang its registers on a leaf in the other of the two status
  register groups (R13, R16, R18, R19); the repair stage after it rehangs them. When it changes nothing, it
  still reroutes a net or two (kept wires that end on their own pins, about 30 minutes; R17: 1 net).
- Sign-off's count of the ECO's rerouted nets exceeds the stages' (R19: 223 against 202 and 15); the
  difference was not named net by net.
- The ECO's lock check has only its files item; the `faults` check has no `[[fault]]` at any level.
- The top's repair after routing routes every net globally again (GRT-0703); stages that defer port
  budgets read the constraints twice, to no effect; the tree hook knows the buffers it moves by their
  repair names.
- Mutants: slice 11, 13 and 90 and top 13, 26 and 97 survive (on release 1.4's RTL the last is numbered 96);
  top 97 is reasoned equivalent, not proved.
- The four-state check misses an X hidden by an `if` or `case`; scan chain lengths are not derived from
  the RTL; the APB chain has 78 flops against 2,936, and the ECO'd chain 0 is 11 longer and inverting.
- The slice's assertion guard is repeated in five modules, each with its own flag.

## Releases

- `release-1.4` (a2749aa): R19, SIGNOFF PASS for `ctx_slice` (also with `--release`), `pluvialis_flr` and the ECO'd
  top, no share overrun. The runs record, sections R12 to R19 and Release notes.
- `release-1.3` (3924e20): R9's slice and R10's top with `UNDERFLOW_FUNC` at 0x054, SIGNOFF PASS at both
  levels and on the ECO'd top, also with `--release`; R11 rebuilt it from a clean checkout.
- `release-1.2` (5f89272): R9, SIGNOFF PASS with `scan_en` timed in shift mode.
- `release-1.1` (5f9467c): R8, SIGNOFF PASS with `scan_en` held at 1 in shift.
- `release-1.0` (f6d30fe): R7, whose top missed setup at SS by 16.2 ps on 25 DMA event input paths.
