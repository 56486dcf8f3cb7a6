# Pluvialis-FLR

Pluvialis-FLR is the function-level reset and context scrub engine of a 2,048-function SR-IOV SmartNIC
host interface, implemented in ASAP7 at 850 MHz. An FLR from the PCIe controller takes one of eight
sequencer slots, quiesces the function's queues, drains its DMA reads by tag and scrubs its rows in four
context slices, while live context reads and writes go on at one access per cycle. The top level
`pluvialis_flr` holds the FLR sequencer, the DMA tag table and in-flight counters, the context router and
return path and the APB registers, with five SRAMs. The hardened partition `ctx_slice` holds the queue
contexts, MSI-X vectors and translation entries of 512 functions in six SRAMs, and is placed four times
(R0, MY, MX, R180).

![Placed top level, run P7](runs/pluvialis_flr_placed.png)

The picture shows the placed top (run P7): the four slices as blocks, the spine between them, the channel
between the slice rows and the tag table strip with its counters on the west edge.

**Status: not signed off.** Both levels are placed at full size on their floorplans at
`LIVE_QUEUE_DEPTH` = 12. Clock trees, routing, GDS and the full sign-off run have not been made yet, so
most targets below are not yet measured.

## Targets and measured results

Timing figures are from placement, at the slow corner with OCV and ideal clocks, and rest on
typical-only SRAM views, so they are estimates. Bench figures come from `signoff run --only bench`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock setup, slice, SS with OCV | slack >= 0 at 1.176 ns | +181 ps (placed, ideal clock) | P6, 682e583 |
| core clock setup, top, SS with OCV | slack >= 0 at 1.176 ns | +47 ps (placed, ideal clock) | P7, 682e583 |
| hold at FF, both levels | slack >= 0 | not run | |
| shift mode, both levels | met at 100 MHz | SDC accepted by the early sign-off; slack not run | early runs, 682e583 |
| port budgets (north 530 ps, west 470/765 ps, APB half period) | as locked | SDC accepted by the early sign-off | early runs, 682e583 |
| partition utilization of the area free of macros and halos | 53% | 51.4% | P6, 682e583 |
| top outline | about 4:3 | 339.98 x 255.96 um die (1.33) | P7, 682e583 |
| plain channel between slice rows | at most 12 um | 10.8 um | P7, 682e583 |
| SLVT share | at most 25% per level | slice 13.1%, top 4.8% (placed) | P6, P7, 682e583 |
| static IR drop | 1% slice, 2% top | not run | |
| context read latency, idle | at most 9 cycles | 8 | bench, 682e583 |
| sustained live accesses | at least 990 per 1,000 cycles | 1,000 | bench, 682e583 |
| worst scrub pass | at most 1,024 cycles | 1,024 | bench, 682e583 |
| one slice at depth 4 and 12 (review R5) | one access per cycle | 995 and 1,000 per 1,000 cycles | `make sim-depth`, 682e583 |
| cells, slice (estimate about 24,000) | estimate | 12,206 placed | P6, 682e583 |
| cells, top (estimate about 15,000) | estimate | 31,289 placed | P7, 682e583 |
| routing layers, DRC, LVS, antennas | M1-M6 slice, M1-M7 top | not run | |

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
| `make ci` | sign-off's lock, design, bench and mutant checks at both levels; the slice through global placement with its constraint and supply checks; the early sign-off of both levels; the floorplan, scan and SLVT checks of the placed slice |
| `make sim`, `make sim-depth` | the testbench runs on the RTL; the single-slice workload at depths 4 and 12 |
| `make model` | the Murphi models of the FLR messages and the slice pipeline (outside CI, about 12 minutes) |
| `make place` | both levels from a clean checkout through detailed placement, with the slice views and the checks |
| `make scan-shift LEVEL=...`, `make four-state` | scan shift through every chain of a placed netlist; the four-state reset check of the RTL |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports, registers and outcomes), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded in
`runs/runs.rst`.

## Open items and known weaknesses

- Not yet built: clock trees, routing, antenna repair, fill, GDS, the assembled top GDS, the hand-off views
  other than the placed slice's LEF and Liberty, flat timing across both levels, power and IR drop. The
  full `signoff run` has therefore not been made at either level, and the RTL is not frozen.
- The slice views that the top reads come from the placed slice before its clock tree, so the top's view
  of slice output arrivals is early.
- Mutants at the slice level miss sign-off's bar: 24 of 30 caught in the general draw, against 26
  needed, and 18 of 20 in the control draw (listed in `signoff/pending`). The survivors without a test sit
  in the retry-buffer hazard match, the release by owner and the done-report order. Three more change only
  what the specification leaves free: which stored source issues first, the first walk refusal of a pass,
  and the capture edge of an idle queue entry's clock gate.
- Mutants at the top: sign-off's bar passes with five survivors. Four are believed invisible at the ports
  under the specification (the round-robin pointer of the return arbiter, whose order is free; bit 26 of
  an event counter, which needs 2^26 events; an error flag whose difference needs a reset shorter than its
  minimum; the done order inside one slice pass, which the top's oldest-slot order masks). The fifth, an
  age-matrix bit of the live queue's entry 3 in slice 0, has no test yet.
- The four-state check misses an X that an `if` or `case` turns into a known value. The scan shift check
  has no independent expected length per chain, only the rule that every scan flop is on a chain.
- The top's APB-domain scan chain has 78 flops against about 2,930 in each core chain, because no chain
  mixes clock domains.
- `signoff/pending` lists the locked planned sizes, which are twice the specification's estimates.
