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
ended SIGNOFF PASS with 29 checks passed. The record is runs/release.rst,
with the check lines of both runs in runs/excerpts/.

A second clean rebuild of the release (commit 65a28c4, run 35) with the same
settings did not sign off. After 211 minutes the command ended SIGNOFF FAIL
on gatesim alone: the workload run on the final netlist gave no verdict
within the check's 20-minute time-out from three of its four starts, and the
other runs of the final netlist were then not run. Every other check and
every own check passed. The final netlist simulates about 25 times slower
than the synthesized one (run 40), so the verdict depended on the machine's
load. The layout of run 35 also differed from run 31's from global routing
on (setup +11.3 ps and hold +2.1 ps at sign-off, against +14.1 and +3.2 ps),
with every figure within the record check's tolerance. runs/release.rst,
section 6, gives both rebuilds side by side. The sign-off configuration now
multiplies the time-outs by four (`patience`), and `make signoff` runs the
command with 12 jobs, so that each gate-level run has a core of its own. No
clean rebuild has yet run with these settings.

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

## Work toward release 1.1

Release 1.1 aims to recover the area and power that release 1.0 added after
placement, with the same function, outline, lane count and limits. Its
targets stand in the table below beside release 1.0's figures. The 1.1
column holds only what the runs so far have measured, on layouts that have
not yet been signed off. Sign-off judges the first two as goals of the
project's own (`cell_area_um2` and `power_mw` in signoff/cbca.toml).

| Figure | Release 1.0 (runs 31 to 34) | Release 1.1 target | Measured so far |
|---|---|---|---|
| Standard-cell area at sign-off | 13,757.4 um² | at most 12,900 um² | flow area after the hold stage 13,226.0 um² with the port-hold and slew passes (run 48), about 12,900 um² at sign-off by the same offset; 13,096.2 um² without them (runs 46 and 47), 13,315.8 um² with the old tree and HB4xp67 (run 42), against 14,078.0 um² for release 1.0 (run 36); the flow's figure runs about 320 um² above sign-off's, so run 46 points to about 12,780 um² |
| Power at TT on the workload (estimate) | 121.8 mW | at most 118.9 mW | 121.29 mW on run 37's routed layout, whose clock pads drew 6.34 mW (runs/baseline_cells.rst); not measured on a layout with the balanced tree |
| Hold buffers, all stages | 16,121 in the rebuild (run 36) | at most 4,000 | 5,261 HB1xp67 in 306.7 um² (run 46), against 3,336 HB4xp67 in 340.3 um² (run 42): missed in count, smaller in area |
| Skew among registers that exchange data, SS | 71.3 ps over all `clk` flops | about 40 ps | 91.7 ps over all `clk` flops with the old tree and 104.1 ps with the balanced one, with placement parasitics (runs 42 and 44); missed by three attempts (runs/recovery_tree.rst, section 7) |
| Clock pads | 2,951 (run 36) | far fewer | 1,425 (run 44), and no dummy loads (215 in run 42) |
| Routed layout before the ECO | setup -10.0 ps at SS, hold -1.8 ps at FF | met at every corner | met in run 48: setup +34.8, +174.0 and +245.3 ps and hold +22.0, +17.6 and +7.0 ps at SS, TT and FF, no pin over a slew or capacitance limit, and the ECO only swapped six cells for margin (+8.2 ps hold at FF); run 47: setup +33.3 ps at SS, hold -15.2, -6.0 and -4.1 ps at SS, TT and FF on one path from `scan_in[11]`, and nine pins of two nets up to 331.6 ps against the 320 ps slew limit, none of them a clock gate's SE pin; run 42: setup +48.9 ps at SS; hold -12.0, -5.0 and -4.1 ps at SS, TT and FF on paths from ports only; 18 test-enable pins of clock gates up to 19 ps over their 320 ps slew limit at SS (run 42, old tree) |
| Setup at SS at sign-off | +14.1 ps (+11.3 ps in run 35) | at least +25 ps | not measured; +33.3 ps routed and extracted (run 47), +33.4 ps after the hold stage with the port-hold pass (run 48); +49.3 ps after the hold stage without it (run 46), and +48.9 ps routed and extracted with the old tree (run 42) |
| CI | 23 min 46 s | at most 20 min | 52.8 min, passed, on a machine about 2.8 times slower per thread and shared with a routing run (run 41) |

The changes so far are listed below, each with its record in
runs/recovery.rst or runs/recovery_tree.rst.

- The tree stage stitches the scan chains again along the clock leaves, so
  that neighbours in a chain share a leaf driver, and repairs links on one
  leaf to a hold margin of their own (5 ps) after the data paths (15 ps).
  The hold buffers of the tree and hold stages fell from 16,121 to 3,635
  (runs 36 and 37).
- The lower tree stage leaves out the builder's dummy loads, and the tree
  stage sizes the leaves' parents, the leaf buffers and the gate copies by
  arrival before it pads, towards a target fixed at the first pad round.
  The pads fell from 2,796 to 1,425 on run 42's placement (run 44).
- Hold repair takes the RVT delay cell HB1xp67 alone. Offered every delay
  cell, it took HB4xp67, whose 109 ps at SS exceeds what most links need:
  301.2 um² against 218.5 um² after run 42's tree (run 45).
- The select register `capture_macro_q` of the row store, the start of the
  worst setup path in runs 24, 28, 31 and 33, has one copy for each pixel
  item of each lane (30 flops for 6), proved equal at the row store's ports
  to release 1.0 by `make row-store-proof`. The same change arms the row
  store's assertions only after the first reset, so the register-level
  model no longer stops on `colour_port_free` from an all-ones start. After
  the hold stage of run 42 every register-to-register path at SS had more
  than +35 ps.
- The physical report counts the cells added after placement by kind, hold
  cells by the class of path they fix, with each kind's area and its power
  from the sign-off power check (runs/baseline_cells.rst).
- The views stage writes shift-mode Liberty models beside the functional
  ones, checked by `make views-check` (30 items passed on run 37's routed
  database; not yet on a release layout).
- Global placement is a stage of its own (4_1_gpl), where CI's flow stops.
- Global routing and the hold stage repeat byte for byte on one machine at
  any thread count (run 39), and every stage writes a digest of its outputs.
  Runs 42 and 46, two clean rebuilds on one machine, gave equal synthesis,
  floorplan, grid, global placement and placement, and runs 44 and 46
  gave equal lower trees at four and eight threads. Run 47, a third clean
  rebuild on a faster machine, gave the same digests through the lower tree
  and the same hold stage as run 46.
- The hold stage repairs paths from input ports to 45 ps with setup kept
  above 30 ps, splits nets of 32 loads or more over 175 ps of estimated
  slew by their loads' positions, and buffers nets behind a hold cell over
  220 ps (flow/late_repair.tcl): run 47's routed layout missed hold only on
  a `scan_in` link, 34.3 ps below its estimate, and slew on two nets whose
  slew grew 1.72 and 1.38 times from the estimate (run 48).
- The ECO keeps registers at their size and clock nets as routed, splits a
  net over the slew limit by its loads' positions, runs the router for at
  most four passes, and falls back to the routed or swapped layout when the
  router stops (run 47's router stopped on DRT-1231 and left no wire in the
  database).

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

The one change since the freeze copies the row store's colour-capture select
per pixel item (commits 22c3dbf and e73eb0f), because its fan-out started
the worst setup path of every routed layout since run 24. It adds 24 flops,
163 cells and 15.9 um² at synthesis (77,282 cells, 10,496.4 um²), and leaves
the outline as it is.

## Open items

- Release 1.1 is not made. Run 47, a clean rebuild of commit 4acffa8,
  routed clean but missed hold on one `scan_in` link and slew on two nets,
  which the ECO's swaps did not clear and its routed repair could not
  route (runs/recovery_tree.rst, section 8). The hold stage now targets both
  causes, and run 48's routed layout met setup, hold, slew and capacitance
  at every corner before its ECO, which only swapped six cells (section 9);
  its views and sign-off have not run. Its final layout holds 12,909.2 um²
  of standard cells (an own count), 9.2 um² over the area goal, of which the
  split buffers take 89.6 um² (runs/layout_run48.png). The release needs a
  clean rebuild of the commit that holds these changes, `make signoff`
  and the release run. A clean rebuild to the final layout takes
  about 2 hours 10 minutes on this machine, detailed routing an hour of it;
  the sign-off and the release run follow.
- The power goal (118.9 mW) is not measured on any layout with the balanced
  tree. Run 37, with 2,951 pads, drew 121.29 mW at TT on the workload, 6.34
  mW of it in the pads (estimate).
- The ECO's routed repair pass met the slew limits of run 42 but lost hold
  (-37.2 ps); registers could be resized there, which tears their clock
  leaves, and they no longer can. Run 47's repair pass did not route. The
  misses run 42's pass was repairing are on
  the test-enable net at the clock gates' SE pins, up to 339 ps against 320
  ps at SS once routed, which global routing's 25% margin did not prevent.
- Hold cells number 5,261 in runs 46 and 47 and 5,941 in run 48, over the
  4,000 aimed at, though their area fell against run 42's larger cells.
- Clock skew over all `clk` flops is 71.3 ps at SS in release 1.0 (run 33)
  against the 40 ps aimed at. Three changes to the tree missed that aim
  (91.7 to 104.1 ps with placement parasitics in runs 42 and 44), for the
  cause given in runs/recovery_tree.rst, section 7. Sign-off's skew at the
  port registers, 23.3 ps, is within its 50 ps limit.
- Release 1.0's margins are small: setup +14.1 ps at SS and hold +3.2 ps
  at FF after the ECO's swaps, whose routed layout missed both (run 31).
  Run 42's routed layout had +48.9 ps of setup at SS before its ECO.
  Runs 31 and 35 differed from global routing on, although those stages
  repeat exactly on one machine (run 39); the first differing stage between
  two machines is not yet known.
- No clean `make signoff` with the new time-outs and job count has reached
  its gate-level checks: run 42's sign-off was stopped after nine checks
  had passed, and run 46 was stopped in routing. The gate-level runs of the
  final netlist take hours of CPU.
- The 5 ps hold margin now serves only scan links between flops of one
  leaf, whose slack moved by at most 10.1 ps from estimate to extraction
  (run 37). Links from the `scan_in` ports moved by up to 64.6 ps, because
  a chain starts wherever its unit order puts it, far from its port. Run
  42's routed layout missed hold by 12.0 ps at SS on such a link
  (`scan_in[11]`), and run 47's by 15.2 ps on the same one. The hold stage
  now repairs paths from ports to 45 ps (run 48), against the 38.2 ps fall
  seen in run 47, which does not cover run 37's 64.6 ps.
- From an all-ones start the register-level model no longer stops on
  `colour_port_free`, whose row store now arms its assertions at the first
  reset, but it still reports assertion failures at its first edges in
  `cbca_output` (`fifo_room`), `cbca_region_sum` (`slot_order`) and the
  four 240-word SRAM wrappers (`address_in_range`), which read the
  synchronized reset before it is defined. The flush run then ends with
  BENCH PASS. These modules are not changed yet.
- The right-luma chip-enable mutant is caught with assertions off only by
  the testbench's RTL-probe build (`make bench-probes`), which the sign-off's
  own mutant run cannot use, so the sign-off still counts it as a survivor.
- The testbench's ten runs take 60 s in all (run 33) against the sign-off's
  40 s guideline, because the design simulates at about 40,000 cycles/s.
- `make check` misses its 20-minute aim: `.ci/run` on a clean clone of the
  release commit, with an empty HOME and the machine otherwise idle, passed
  in 23 min 46 s (19 min 37 s on commit 1400cfa), with no check dropped.
  Its flow now stops at global placement, which was about three quarters of
  the placement stage's time in run 36. Synthesis and global placement,
  both mostly on one thread, are its critical path.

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
| `make check` | the test command: model self-tests, cases, testbench, mutants and coverage by `signoff`, the four-state reset check, flow through global placement, early sign-off, floorplan, Vt and scan shift checks on the global placement (`PLACED_STAGE=4_place` runs them on the placed design) |
| `make gpl`, `make place` | synthesis, floorplan, power grid and global placement with the scan chains, then timing repair and detailed placement, into build/cbca |
| `make gds` | clock tree, global routing, hold repair, detailed routing, the ECO on the routed database (threshold-voltage swaps in place, then routed repair only if a miss is left), final database and GDS (`FINAL_FROM=6_2_route` leaves the ECO out) |
| `make monitor-report`, `make monitor-ir` | slack at the monitor's pins, and its IR drop from a sign-off run's IR folder |
| `make views` | hand-off views: LEF abstract, Liberty at SS, TT and FF in the functional and shift modes, netlists, SPEF, SDC |
| `make views-check` | the views read back in a small top, and the models' port timing against flat timing (`views-check-bad` shows it failing on a damaged copy) |
| `make report-physical` | outline, cells and clock latency by unit and gating at SS and FF on the final layout, and the cells added after placement by kind with their area and power |
| `make bench-probes`, `make apb-proof` | the testbench's right-luma schedule check, and the proof of the APB prdata mutant |
| `make row-store-proof` | the row store proved equal at its ports to its release 1.0 version, and the same proof seen to fail on a wrong select copy |
| `make signoff` | everything to GDS and the views, then `signoff run signoff/cbca.toml` with 12 jobs (`SIGNOFF_RUN_JOBS`) and the own checks on the final layout |

Each flow stage runs again only when the content of its inputs changes.
`THREADS` (default 4) sets the threads of every OpenROAD stage but detailed
routing, which takes `ROUTE_THREADS` (default 14); both are part of the
stages' hashes. Global routing and the hold stage gave byte-equal databases
at 2, 4 and 8 threads on one machine (runs/recovery.rst, section 4). Each
stage writes the SHA-256 digest of its outputs to build/cbca/STAGE.digest,
and prints the digest's first characters after the stage time. The runs
recorded here used `THREADS=8`. CI runs `.ci/run`, which installs the Python
packages and calls `make check`. `make signoff` takes hours and runs outside CI.
