# Agouti-CBCA

Agouti-CBCA is a cross-based stereo cost aggregation engine. It takes a
rectified left and right 640 x 480 RGB stream, computes a sparse census and
a clipped matching cost, aggregates the cost over a cross-shaped support
region for 64 disparities, smooths it along each scanline and emits one
16-bit disparity word per left pixel. The block is flat, on ASAP7 at
1.0 GHz, with 22 SRAM macros and an embedded black-box PVT monitor.

![Routed layout](doc/layout.png)

The picture shows the routed layout of run 24 with its signal routing and
without the supply grid (`IMAGE_STAGE=6_final IMAGE_WIDTH=1000 make
flow-image`): the two right-row columns face the corridor, the 256 x 128
pairs hold the four corners, and every SRAM stands on the 2.16 um step where
rows and M4 tracks meet. The monitor stands at (0.40 W, 0.60 H), under the
routing at this scale.

## Status

The block is not signed off. The RTL is frozen (see below). The layout of
run 24 (runs/third_layout.rst) is routed with zero router violations, and
`make signoff` has run on it as a whole (run 27): the sign-off command in one
pass, both modes, every corner and every group, then the own checks. The
command's verdict was SIGNOFF FAIL: 25 checks passed, `slack` and
`electrical` stayed open on their pending rows, and `clocks` failed only
because its pending row had nothing left to hold (clock-pin slew at TT now
57.6 ps against 60 ps, 0 of 15,393 pins over). With the row removed,
`clocks` alone passed on the same layout (`--only clocks`).
The layout misses setup by 26.4 ps at SS (34 endpoints) and hold by 14.8 ps
at FF (45 endpoints) and 3.9 ps at TT (one scan link), and one pin is over
the slew limit. `LANES` is 2, the value nearest the planned 50,000 cells
after the first synthesis (108,988 cells at four lanes, 85,216 at two), so
the engine takes one pixel every 32 cycles.

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs/runs.rst lists the runs).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | -26.4 ps WNS, 34 endpoints, routed and extracted (sign-off timing) | run 27, 2f67640 |
| Hold at SS and FF | met | met at SS; -14.8 ps at FF (45 endpoints), -3.9 ps at TT (1) (sign-off timing) | run 27, 2f67640 |
| Cells | about 50,000 (estimate) | 77,119 at synthesis, 103,627 standard cells routed (114,515 instances before fill and taps) | run 24 |
| Pixel rate | 64 / LANES cycles a pixel | 32 cycles at LANES = 2 | bench workload, run 27 |
| Frame rate | 150 x LANES / 4 frames/s | 80.4 frames/s (160.8 scaled to four lanes) | bench workload, run 27 |
| Latency | 7 rows + 22 pixel periods | 179,842 of 179,904 cycles | bench workload, run 27 |
| Starting utilization | 52% | 52.0% from the formula, 53.9% placed, 56.7% routed | runs 7 and 24 |
| Monitor centre | (0.40 W, 0.60 H), N | within 0.03 um, N, fixed | floorplan check, run 27 |
| Monitor keep-out | 2 um halo, no M1 to M4 | met | floorplan check, run 27 |
| Monitor pins | setup and hold met in both modes | met; hold at FF 46.3 ps at least (doc/monitor_note.rst) | monitor report, run 27 |
| SLVT share | at most 32% | 6.71% routed | vt_mix, run 27 |
| Scan | 16 chains by domain | 15 x 1,008 to 1,009 on clk, 262 on pclk, each shifting through the final netlist | scan check, run 27 |
| Static IR drop | 2% per rail, 1% at the monitor | VDD 0.87%, VSS 0.84%; 0.17% and 0.09% at the monitor (estimates: macro power as configured) | sign-off ir and monitor_ir, run 27 |
| Power | none stated | 117.9 mW at TT on the workload (estimate) | sign-off power, run 27 |
| Clock-pin slew at TT | at most 60 ps | 57.6 ps, 0 of 15,393 pins over | sign-off clocks, run 27 |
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

Each sign-off miss stands in signoff/pending with its figure (run 27,
runs/third_layout.rst).

- Routed timing misses setup by 26.4 ps at SS: paths from
  `u_row_store.capture_macro_q[3]` through its buffered high-fanout select
  to the colour registers `u_row_store.g_colour_column[2].colour_q`, whose
  clock arrives 94.6 ps before the launch clock. Routing took 41.5 ps from
  the hold stage's estimate (+15.1 ps). Hold misses by 14.8 ps at FF (45
  endpoints: scan links, register paths and write data of one right-row
  SRAM, an estimate on its typical view) and by 3.9 ps at TT (one scan link).
- The ECO stage (`make eco`) repaired both on extracted figures (+13.8 ps
  setup, +10.0 ps hold, run 26), but its router did not finish: it stopped on
  DRT-1231 at a pin that the ECO had not touched, and without cleared guides
  it drew every net again over the standing wires. The committed stage
  clears the guides of the nets that keep their wires and tears the nets of
  a DRT-1231 pin's cell before routing again; run alone, it passed the
  DRT-1231 point but still reached 1.37 million violations at 30% of the
  router's first pass and was stopped, cause not found. The final layout is
  run 24's routed database.
- Slew over 0.32 ns at one pin, the SE pin of the cloned clock gate
  `clone_1_u_row_store.g_column_gate[7]` (0.346 ns at SS), down from 116
  pins in run 25.
- From an all-ones start the register-level model stops at its first edge on
  the assertion `colour_port_free` in `cbca_row_store`, which a synchronized
  reset gates before it is defined; the fix waits for the next RTL change.
- The testbench's ten runs take about 110 to 150 s against the sign-off's
  40 s guideline, because the design simulates at about 40,000 cycles/s.
- `make check` took 26 minutes in the last CI run against the 20-minute aim,
  most of it in synthesis, placement and the mutants; `.ci/run` on a clean
  checkout of commit d4c578d, with an empty HOME and beside other runs, took
  24 minutes and passed.
- The `make signoff` target ends with a failure while the verdict is not
  SIGNOFF PASS; in run 27 it failed on the verdict and on the command's own
  exit status.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, number formats, schedule, memories, floorplan |
| doc/interface.rst | ports, registers and ordering rules |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/verification.rst | testbench runs and what they cover |
| doc/model.rst | reference model and case format |
| doc/monitor_note.rst | IR drop and interface slack at the PVT monitor, for integration |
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
| `make gds` | clock tree, global routing, hold repair, detailed routing, final database and GDS (`make eco` repairs setup and hold on the routed database; the final stage reads it with `FINAL_FROM=6_3_eco`) |
| `make monitor-report`, `make monitor-ir` | slack at the monitor's pins, and its IR drop from a sign-off run's IR folder |
| `make views` | hand-off views: LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC |
| `make signoff` | everything to GDS and the views, then `signoff run signoff/cbca.toml` and the own checks on the final layout |

Each flow stage runs again only when the content of its inputs changes.
`THREADS` (default 4) sets the threads of every OpenROAD stage but detailed
routing, which takes `ROUTE_THREADS` (default 14); both are part of the
stages' hashes, so runs repeat exactly at fixed counts. The runs recorded
here used `THREADS=8`. CI runs `.ci/run`, which installs the Python packages
and calls `make check`. `make signoff` takes hours and runs outside CI.
