# Agouti-CBCA

Agouti-CBCA is a cross-based stereo cost aggregation engine. It takes a
rectified left and right 640 x 480 RGB stream, computes a sparse census and
a clipped matching cost, aggregates the cost over a cross-shaped support
region for 64 disparities, smooths it along each scanline and emits one
16-bit disparity word per left pixel. The block is flat, on ASAP7 at
1.0 GHz, with 22 SRAM macros and an embedded black-box PVT monitor.

![Placed floorplan](doc/floorplan.png)

The picture shows run 4 after placement: the two right-row columns face
the corridor, the monitor stands at (0.40 W, 0.60 H), and the 256 x 128
pairs hold the four corners.

## Status

The block is not signed off. The RTL, its testbench, the constraints and
the flow through placement are complete at full size with every macro; clock
tree, routing and GDS are not built yet, so the sign-off checks that need a
routed layout stand open in signoff/pending. `LANES` is 2, the value nearest
the planned 50,000 cells after the first synthesis (108,988 cells at four
lanes, 85,216 at two), so the engine takes one pixel every 32 cycles.

The table gives each target of the specification against the latest measured
figure, with the run that made it (runs/runs.rst lists the runs).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | +2.7 ps WNS, TNS 0, at placement with ideal clocks | run 7, 1e1e04b |
| Hold at SS and FF | met | not measured: no clock tree yet | |
| Cells | about 50,000 (estimate) | 77,119 at synthesis, 88,135 instances placed | run 7, 1e1e04b |
| Pixel rate | 64 / LANES cycles a pixel | 32 cycles at LANES = 2 | bench workload, 9020bf5 |
| Frame rate | 150 x LANES / 4 frames/s | 80.4 frames/s (160.8 scaled to four lanes) | bench workload, 9020bf5 |
| Latency | 7 rows + 22 pixel periods | 179,842 of 179,904 cycles | bench workload, 9020bf5 |
| Starting utilization | 52% | 52.0% from the formula, 53.9% placed | run 7, 1e1e04b |
| Monitor centre | (0.40 W, 0.60 H), N | within 0.03 um, N, fixed | floorplan check, run 7 |
| Monitor keep-out | 2 um halo, no M1 to M4 | met | floorplan check, run 7 |
| SLVT share | at most 32% | 8.4% | vt_mix, run 7 |
| Scan | 16 chains by domain | 15 x 1,008 to 1,009 on clk, 262 on pclk | floorplan check, run 7 |
| Static IR drop | 2% per rail, 1% at the monitor | not measured: no routed layout | |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN | |

Closed: the specification and review table, the bit-exact reference model,
the RTL (lint-clean, every testbench run passing against the model), the four-state
reset check, the mode constraints with a written reason for every exception,
the floorplan to the specification, and placed timing at SS.

Open, each with its figure in signoff/pending: clock tree, routing, GDS,
extraction and every check that reads them; gate-level simulation; the
shift simulation through every chain; the monitor's IR drop. Coverage
reaches 99.7% of lines and 98.0% of branches (sign-off coverage check on
commit 0deca85), and joins CI at RTL freeze. The testbench's ten runs take
about 140 s against the sign-off's 40 s guideline, because the design
simulates at about 40,000 cycles/s. `make check` takes about 50 minutes,
most of it in timing-driven global placement. The mutant check passes with 30 of 30 general and 16 of 20 control
mutants caught (test command on commit 53b7988); the verification plan gives
the reason why each of the four control survivors changes nothing at the
ports.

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
| `make check` | the test command: model self-tests, cases, testbench and mutants by `signoff`, flow through placement, early sign-off, floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/cbca |

CI runs `.ci/run`, which installs the Python packages and calls `make check`.
The full run to GDS (`make signoff`) is not written yet.
