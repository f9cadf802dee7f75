# Agouti-CBCA

Agouti-CBCA is a cross-based stereo cost aggregation engine. It takes a
rectified left and right 640 x 480 RGB stream, computes a sparse census and
a clipped matching cost, aggregates the cost over a cross-shaped support
region for 64 disparities, smooths it along each scanline and emits one
16-bit disparity word per left pixel. The block is flat, on ASAP7 at
1.0 GHz, with 22 SRAM macros and an embedded black-box PVT monitor.

![Floorplan of the final layout](doc/floorplan.png)

The picture shows the release layout (run 32) without its routing and supply
grid (`IMAGE_STAGE=6_final IMAGE_ROUTING=0 IMAGE_WIDTH=900 make
flow-image`): the two columns of right-row macros face the central corridor,
the 256 x 128 pairs hold the four corners, and the PVT monitor stands in the
corridor at (0.40 W, 0.60 H) inside its 2 um halo. doc/layout.png shows the
same layout with its signal routing.

## Status

Release 1.0 is signed off. A clean clone of commit cad0925 with an empty
build folder ran `make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`, which rebuilt everything from synthesis to GDS and
the hand-off views (runs 31 and 32), ran the sign-off command (run 33) and
then every own check. The command ended SIGNOFF PASS with 27 checks passed,
and every own check passed. `signoff run signoff/cbca.toml --release` on the
same build (run 34) compared the lock and the recorded figures as well, and
ended SIGNOFF PASS with 29 checks passed. signoff/pending is empty. The
record is runs/release.rst, with the check lines of both runs in
runs/excerpts/.

The routed layout of run 31 missed setup at SS by 10.0 ps and hold at FF by
1.8 ps. The ECO stage cleared both by swapping 46 cells in place to another
threshold voltage, with no new cell and no new wire. `LANES` is 2, the value
nearest the planned 50,000 cells after the first synthesis, so the engine
takes one pixel every 32 cycles.

The table gives each target of the specification against its figure in the
release runs 33 and 34 (commit cad0925), with runs/runs.rst listing every
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | +14.1 ps WNS at SS, +182.3 ps at TT, +243.1 ps at FF in the functional mode; +671.4 ps at SS in the shift mode | run 33 |
| Hold at SS, TT and FF | met | +7.2 ps at SS, +7.2 ps at TT, +3.2 ps at FF in both modes (the FF figure on a scan link) | run 33 |
| Slew, capacitance, fanout | kit limits | no pin over its slew or capacitance limit at any corner (worst slew 301.4 ps against 320 at SS) | run 33 |
| Clock-pin slew at TT | at most 60 ps | 50.0 ps at most; port-register skew at SS 23.3 ps on clk (limit 50), 36.4 ps on pclk (limit 200) | run 33 |
| Clock insertion delay at SS | none stated | 394.0 to 465.3 ps over the 15,129 `clk` flops (run 24: 504.0 to 595.7 ps) | physical report, run 33 |
| Cells | about 50,000 (estimate) | 77,119 at synthesis, 98,302 standard cells (13,757.4 um²) routed | runs 7 and 33 |
| Pixel rate | 64 / LANES cycles a pixel | 32 cycles at LANES = 2 | bench workload, run 33 |
| Frame rate | 150 x LANES / 4 frames/s | 80.4 frames/s (160.8 scaled to four lanes) | bench workload, run 33 |
| Latency | 7 rows + 22 pixel periods | 179,842 of 179,904 cycles | bench workload, run 33 |
| Outline | fixed at RTL freeze | 332.262 x 256.770 um (85,315 um²), within the 85,200 to 85,400 um² fixed at RTL freeze | floorplan check, run 33; goals, run 34 |
| Utilization | 52% at the start | 53.9% placed, 56.3% routed | runs 31 and 33 |
| Monitor centre and keep-out | (0.40 W, 0.60 H), N, 2 um halo, no M1 to M4 | within 0.03 um, N, fixed; no cell within 2 um, M1 to M4 obstructed | floorplan check, run 33 |
| Monitor pins | setup and hold met in both modes | met at SS and FF in both modes; hold at FF 25.7 ps at least (doc/monitor_note.rst) | monitor report, run 33 |
| SLVT share | at most 32% | 7.08% routed (6,955 of 98,302 cells) | vt_mix, run 33 |
| Scan | 16 chains by domain | 15 chains of 1,008 to 1,009 flops on clk and one of 262 on pclk, each shifting through the final netlist | scan check, run 33 |
| Static IR drop | 2% per rail, 1% at the monitor | VDD 1.03% (7.21 mV), VSS 1.20% (8.41 mV); 0.18% and 0.09% at the monitor (estimates: macro power as configured) | sign-off ir and monitor_ir, run 33 |
| Power | none stated | 121.8 mW at TT on the workload, 92.8 mW of it in macros (estimate) | sign-off power, run 33 |
| DRC and LVS | no class beyond a stock block's | 258 rules, 0 violations; 0 opens and 0 shorts on 102,279 nets | runs 33 and 34 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (run 33); with `--release`, 29 passed, lock and record included (run 34) | runs 33 and 34 |

Figures on SRAM paths rest on the SRAMs' typical-only timing views, derated
by 10%, and are estimates.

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

- Clock skew over all `clk` flops is 71.3 ps at SS against the 40 ps aimed
  at, most of it in the row store's gated registers (run 33). Sign-off's
  skew at the port registers, 23.3 ps, is within its 50 ps limit.
- The margins are small: setup +14.1 ps at SS and hold +3.2 ps at FF after
  the ECO's swaps. The routed layout before them missed both (run 31), and
  global routing and the hold stage do not repeat exactly between runs.
- The ECO's routed repair path, which adds cells and routes them, takes
  about 19 minutes a pass on this block (run 29). The release layout did
  not need it.
- The Liberty timing models cover the functional mode only. The shift
  mode's arcs are not written, because `write_timing_model` writes one
  mode a model and the views hold one model a corner.
- From an all-ones start the register-level model stops at its first edge on
  the assertion `colour_port_free` in `cbca_row_store`, which a synchronized
  reset gates before it is defined; the fix waits for the next RTL change.
- The right-luma chip-enable mutant is caught with assertions off only by
  the testbench's RTL-probe build (`make bench-probes`), which the sign-off's
  own mutant run cannot use, so the sign-off still counts it as a survivor.
- The testbench's ten runs take 60 s in all (run 33) against the sign-off's
  40 s guideline, because the design simulates at about 40,000 cycles/s.
- `make check` misses its 20-minute aim: `.ci/run` on a clean clone of the
  release commit, with an empty HOME and the machine otherwise idle, passed
  in 23 min 46 s (19 min 37 s on commit 1400cfa), with no check dropped.
  Placement is its critical path, and its timing-driven global placement and
  repair run mostly on one thread.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, number formats, schedule, memories, floorplan |
| doc/interface.rst | ports, registers and ordering rules |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/verification.rst | testbench runs and what they cover |
| doc/model.rst | reference model and case format |
| doc/monitor_note.rst | IR drop and interface slack at the PVT monitor, for integration |
| doc/integration.rst | outline, pins, supply, monitor, clocks, scan and views for chip integration |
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
| `make gds` | clock tree, global routing, hold repair, detailed routing, the ECO on the routed database (threshold-voltage swaps in place, then routed repair only if a miss is left), final database and GDS (`FINAL_FROM=6_2_route` leaves the ECO out) |
| `make monitor-report`, `make monitor-ir` | slack at the monitor's pins, and its IR drop from a sign-off run's IR folder |
| `make views` | hand-off views: LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC |
| `make views-check` | the views read back in a small top, and the models' port timing against flat timing (`views-check-bad` shows it failing on a damaged copy) |
| `make report-physical` | outline, cells and clock latency by unit and gating at SS and FF on the final layout |
| `make bench-probes`, `make apb-proof` | the testbench's right-luma schedule check, and the proof of the APB prdata mutant |
| `make signoff` | everything to GDS and the views, then `signoff run signoff/cbca.toml` and the own checks on the final layout |

Each flow stage runs again only when the content of its inputs changes.
`THREADS` (default 4) sets the threads of every OpenROAD stage but detailed
routing, which takes `ROUTE_THREADS` (default 14); both are part of the
stages' hashes. Placement and the clock tree repeat exactly at fixed counts. Global routing repeated in the release rebuild but not in an earlier one, and hold repair differed by three buffers (runs/release.rst, section 1). The runs recorded
here used `THREADS=8`. CI runs `.ci/run`, which installs the Python packages
and calls `make check`. `make signoff` takes hours and runs outside CI.
