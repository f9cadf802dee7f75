# Agouti-CBCA

Agouti-CBCA is a cross-based stereo cost aggregation engine. It takes a
rectified left and right 640 x 480 RGB stream, computes a sparse census and
a clipped matching cost, aggregates the cost over a cross-shaped support
region for 64 disparities, smooths it along each scanline and emits one
16-bit disparity word per left pixel. The block is flat, on ASAP7 at
1.0 GHz, with 22 SRAM macros and an embedded black-box PVT monitor.

![Placed floorplan](doc/floorplan.png)

The picture shows run 17 after placement (`IMAGE_WIDTH=1600 make flow-image`, 1,600 pixels
wide): the two right-row columns face the corridor, the monitor stands at
(0.40 W, 0.60 H), the 256 x 128 pairs hold the four corners, and every SRAM
stands on the 2.16 um step where rows and M4 tracks meet.

## Status

The block is not signed off. The RTL is frozen (see below). The layout is
routed with zero router violations (run 19), and the first sign-off run of
it (run 20, runs/first_signoff.rst) passes equivalence, DRC, LVS, placement,
grid and the functional checks, but misses setup by 51.7 ps and hold by 22.9
ps, clock-pin and gate-enable slew, and the crossing entries; gate-level
simulation, power and IR of the final netlist failed on a bench check that
held only in the RTL, now removed. `LANES` is 2, the value
nearest the planned 50,000 cells after the first synthesis (108,988 cells at
four lanes, 85,216 at two), so the engine takes one pixel every 32 cycles.

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs/runs.rst lists the runs).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | -51.7 ps WNS, 23 endpoints, routed and extracted (sign-off timing) | runs 19-20 |
| Hold at SS and FF | met | -13.1 ps at SS, -22.9 ps at FF, routed (sign-off timing) | run 20 |
| Cells | about 50,000 (estimate) | 77,119 at synthesis, 108,595 instances at global routing, 114,688 after the hold stage | runs 17-18 |
| Pixel rate | 64 / LANES cycles a pixel | 32 cycles at LANES = 2 | bench workload, 9020bf5 |
| Frame rate | 150 x LANES / 4 frames/s | 80.4 frames/s (160.8 scaled to four lanes) | bench workload, 9020bf5 |
| Latency | 7 rows + 22 pixel periods | 179,842 of 179,904 cycles | bench workload, 9020bf5 |
| Starting utilization | 52% | 52.0% from the formula, 53.9% placed | run 7, 1e1e04b |
| Monitor centre | (0.40 W, 0.60 H), N | within 0.03 um, N, fixed | floorplan check, run 7 |
| Monitor keep-out | 2 um halo, no M1 to M4 | met | floorplan check, run 7 |
| SLVT share | at most 32% | 8.4% at placement | vt_mix, run 7 |
| Scan | 16 chains by domain | 15 x 1,008 to 1,009 on clk, 262 on pclk, each shifting through | scan check, run 12 |
| Static IR drop | 2% per rail, 1% at the monitor | not measured: no sign-off run on a routed layout | |
| Sign-off | SIGNOFF PASS | not signed off | |

## RTL freeze

The RTL is frozen at commit 0deca85, the last change to rtl/. The outline
that 52% starting utilization gives from the 10,480 um² of cells at synthesis
is fixed with it.

| Outline | Width x height | Area |
|---|---|---|
| Die | 332.262 x 256.770 um | 85,315 um² |
| Core | 327.942 x 252.450 um | 82,789 um² |

Coverage runs in CI from the freeze on, and a later RTL change needs a reason
from a report, a review or a failing test. Coverage reaches 99.7% of lines
and 98.0% of branches (sign-off coverage check on commit 0deca85).

## Open items

Each stands in signoff/pending with its figure (run 20, runs/first_signoff.rst).

- Routed timing misses setup by 51.7 ps at SS (23 endpoints, from 139 ps of
  clock skew between two register groups of `u_row_store`) and hold by 22.9
  ps at FF (84 endpoints). The hold ECO stage (`make eco`) has never run.
- Gate-level simulation, power and IR of the final netlist failed on a bench
  check of `scan_out` that held only in the RTL; it is removed and not yet
  rerun on the final netlist.
- The crossing entries match no crossing of the final netlist.
- Slew at two clock gates' enable pins and at 337 clock pins at TT.
- The own checks (scan shift, Vt mix, floorplan, monitor IR) have not run on
  the final layout.
- From an all-ones start the register-level model stops at its first edge on
  the assertion `colour_port_free` in `cbca_row_store`, which a synchronized
  reset gates before it is defined; the fix waits for the next RTL change.
- The testbench's ten runs take about 150 s against the sign-off's 40 s
  guideline, because the design simulates at about 40,000 cycles/s.
- `make check` takes about 45 minutes, most of it in synthesis and
  timing-driven global placement, against the 20-minute aim for CI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, number formats, schedule, memories, floorplan |
| doc/interface.rst | ports, registers and ordering rules |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/verification.rst | testbench runs and what they cover |
| doc/model.rst | reference model and case format |
| runs/ | table of runs and a record of each decisive run |

## Tools

The project needs the installed flow tools (Yosys with its built-in
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout) with ORFS's
ASAP7 platform at `$FLOW_HOME`, Python 3 with the packages in
requirements.txt, and `signoff`, the sign-off command, which judges every
check of the block from signoff/cbca.toml.

## Commands

| Command | Action |
|---|---|
| `make check` | the test command: model self-tests, cases, testbench, mutants and coverage by `signoff`, the four-state reset check, flow through placement, early sign-off, floorplan, Vt and scan shift checks |
| `make place` | synthesis, floorplan, power grid and placement into build/cbca |
| `make gds` | clock tree, global routing, hold repair, detailed routing, final database and GDS (`make eco`, a hold ECO on the routed database, is not yet in the chain) |
| `make views` | hand-off views: LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC |
| `make signoff` | everything to GDS and the views, then `signoff run signoff/cbca.toml` and the own checks on the final layout |

Each flow stage runs again only when the content of its inputs changes.
`THREADS` (default 4) sets the threads of every OpenROAD stage but detailed
routing, which takes `ROUTE_THREADS` (default 12); both are part of the
stages' hashes, so runs repeat exactly at fixed counts. The runs recorded
here used `THREADS=8`. CI runs `.ci/run`, which installs the Python packages
and calls `make check`. `make signoff` takes hours and runs outside CI.
