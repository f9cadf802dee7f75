# Agouti-CBCA

Agouti-CBCA is a cross-based stereo cost aggregation engine. It takes a
rectified left and right 640 x 480 RGB stream, computes a sparse census and
a clipped matching cost, aggregates the cost over a cross-shaped support
region for 64 disparities, smooths it along each scanline and emits one
16-bit disparity word per left pixel. The block is flat, on ASAP7 at
1.0 GHz, with 22 SRAM macros and an embedded black-box PVT monitor.

![Floorplan of the final layout](doc/floorplan.png)

The picture shows release 1.2's layout (run 54) without its routing
and supply grid, drawn byte for byte as release 1.1's (run 51) (`IMAGE_STAGE=6_final IMAGE_ROUTING=0 IMAGE_WIDTH=900 make
flow-image`): the two columns of right-row macros face the central corridor,
the 256 x 128 pairs hold the four corners, and the PVT monitor stands in the
corridor at (0.40 W, 0.60 H) inside its 2 um halo. doc/layout.png shows run
54's layout with its signal routing.

## Status

Release 1.2 is the signed-off design. It mends three faults in the reset
handling of release 1.1 (runs/reset_repair.rst, section 1). A clean clone
of commit aceef44 with an empty build folder ran `make signoff THREADS=8
SIGNOFF_FLAGS=--record` (run 54). While its hold stage and detailed
routing ran, the clone moved to commit c7da6f5, whose changes touch only
the testbench, design.json's run list and documents, none of them an input
of a flow stage. Its sign-off step (run 57) passed 27 checks and failed
the command's `rtl` check, which compares the final netlist with the RTL.
Alone, that check passed on the same final database (run 63): under the
load of the whole run it had taken a cheaper path and left 284 registers
unpaired. The sign-off configuration now multiplies the command's
time-outs by eight (commit 2b780f9). The clone then moved to that commit,
and `make signoff THREADS=8 SIGNOFF_FLAGS=--release` found every stage up
to date by its input digests and ran the sign-off step with the release
bars (run 65). It ended SIGNOFF PASS with 29 checks passed, lock and
record included, and every own check passed. The record is
runs/reset_repair.rst, with the check lines in runs/excerpts/.

Release 1.1 (commit 86e98f5, runs 51 to 53) stays buildable from its
commit. Its flow scripts are those of release 1.2. No ECO script or patch
of an earlier layout lies outside the flow, whose ECO stage
(flow/eco.tcl) runs in every build.

Release 1.0 (commit cad0925, runs 31 to 34) stays buildable from its
commit. A second clean rebuild of it did not sign off, because its
gate-level runs timed out under load (runs/release.rst, section 6); the
sign-off configuration now multiplies the time-outs by four and `make
signoff` runs the command with 12 jobs, and run 52's gate-level check
passed with these settings. `LANES` is 2, the value nearest the planned
50,000 cells after the first synthesis, so the engine takes one pixel
every 32 cycles.

The table gives each target of the specification against its figure in
run 65, the release run on release 1.2's layout (commit aceef44, run 54),
with runs/runs.rst listing every run. Run 57 gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.0 GHz | +37.4 ps WNS at SS, +176.8 ps at TT, +232.7 ps at FF in the functional mode; +725.8 ps at SS in the shift mode | run 65 |
| Hold at SS, TT and FF | met | +26.9 ps at SS, +19.2 ps at TT, +3.9 ps at FF in both modes | run 65 |
| Slew, capacitance, fanout | kit limits | no pin over its slew or capacitance limit at any corner (worst slew 309.6 ps against 320 at SS) | run 65 |
| Clock-pin slew at TT | at most 60 ps | 54.1 ps at most; port-register skew at SS 47.6 ps on clk (limit 50), 10.2 ps on pclk (limit 200) | run 65 |
| Clock insertion delay at SS | none stated | 385.4 to 470.1 ps over the 15,150 `clk` flops (release 1.1: 371.8 to 454.4 ps) | physical report, run 65 |
| Cells | about 50,000 (estimate) | 77,242 at synthesis, 87,378 standard cells (12,859.9 um²) routed | run 65 |
| Pixel rate | 64 / LANES cycles a pixel | 32 cycles at LANES = 2 | bench workload, run 65 |
| Frame rate | 150 x LANES / 4 frames/s | 80.4 frames/s (160.8 scaled to four lanes) | bench workload, run 65 |
| Latency | 7 rows + 22 pixel periods | 179,842 of 179,904 cycles | bench workload, run 65 |
| Outline | fixed at RTL freeze | 332.262 x 256.770 um (85,315 um²), within the 85,200 to 85,400 um² fixed at RTL freeze | floorplan check and goals, run 65 |
| Utilization | 52% at the start | 55.2% routed | run 65 |
| Monitor centre and keep-out | (0.40 W, 0.60 H), N, 2 um halo, no M1 to M4 | within 0.03 um, N, fixed; no cell within 2 um, M1 to M4 obstructed | floorplan check, run 65 |
| Monitor pins | setup and hold met in both modes | met at SS and FF in both modes; hold at FF 49.8 ps at least (release 1.1: 28.7 ps; doc/monitor_note.rst) | monitor report, run 65 |
| SLVT share | at most 32% | 7.62% routed (6,659 of 87,378 cells) | vt_mix, run 65 |
| Scan | 16 chains by domain | 15 chains of 1,009 to 1,010 flops on clk and one of 262 on pclk, each shifting through the final netlist | scan check, run 65 |
| Static IR drop | 2% per rail, 1% at the monitor | VDD 1.79% (12.5 mV), VSS 1.81% (12.7 mV); 0.17% and 0.09% at the monitor (estimates: macro power as configured) | sign-off ir and monitor_ir, run 65 |
| Power | none stated | 118.3 mW at TT on the workload, 92.8 mW of it in macros (estimate) | sign-off power, run 65 |
| DRC and LVS | no class beyond a stock block's | 258 rules, 0 violations; 0 opens and 0 shorts on 91,618 nets | run 65 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed; every own check of `make signoff` passed | run 65 |

Figures on SRAM paths rest on the SRAMs' typical-only timing views, derated
by 10%, and are estimates.

## Release 1.2

Release 1.2 repairs the reset handling and keeps the outline, lane count,
limits and flow of release 1.1 (commit aceef44, runs/reset_repair.rst).

- Events that wait on the core side of the status handshake, and a
  snapshot in flight, now outlive a reset of `rst_n` alone. That side
  clears only while both resets are asserted, seen through a synchronizer
  of the APB reset on `clk`.
- The reload request rises in the first cycle after the core's reset, so
  shadow writes and a commit made while `rst_n` is held low are taken and
  used by the first frame after the release.
- `left_ready`, `right_ready`, `disp_valid` and `pready` fall on the edge at
  which the distributed reset asserts, because their registers also clear
  from the reset synchronizer's first plain flip-flop.
- The testbench has two new runs, `reset_traffic` and `reset_config`, which
  failed on release 1.1 and pass on the repair, and its standing reset
  checks begin at the third edge, as the verification plan states.
- The interface and the specification give the scan ports' budgets in
  both modes, and state the behaviour of OVERFLOW, a held `sof` at ENABLE
  low, PVT_STATUS after `presetn`, the timing of a write, COMMIT_PENDING,
  a stream in seek and the reset of each handshake port.

The table compares the sign-off figures of release 1.1 with those of
release 1.2.

| Figure | Release 1.1 (run 52) | Release 1.2 (run 65) |
|---|---|---|
| Standard-cell area at sign-off (goal at most 12,900 um²) | 12,860.6 um² (87,476 cells) | 12,859.9 um² (87,378 cells) |
| Power at TT on the workload (goal at most 118.9 mW, estimate) | 117.8 mW | 118.3 mW |
| Setup at SS, functional mode | +41.6 ps | +37.4 ps |
| Hold at FF | +6.2 ps | +3.9 ps |
| Routed layout before the ECO, setup and hold at SS, TT, FF | +43.5, +180.0, +246.6 ps; +17.8, +15.6, +6.2 ps | +27.2, +176.4, +232.1 ps; +26.9, +19.2, +3.9 ps (run 54) |
| Cells of hold repair | 5,828 | 5,750 |
| Skew over all `clk` flops at SS | 82.5 ps | 84.8 ps |

## Release 1.1

Release 1.1 recovers the area and power that release 1.0 added after
placement, with the same function, outline, lane count and limits. Sign-off
judges the first two targets as goals of the project's own (`cell_area_um2`
and `power_mw` in signoff/cbca.toml). Release 1.0's figures are from runs 31
to 34 (commit cad0925), release 1.1's from runs 51 to 53 (commit 1fdeb92).

| Figure | Release 1.0 (cad0925) | Release 1.1 target | Release 1.1 (1fdeb92) | Result |
|---|---|---|---|---|
| Standard-cell area at sign-off | 13,757.4 um² | at most 12,900 um² | 12,860.6 um² (87,476 cells) | met (run 52) |
| Power at TT on the workload (estimate) | 121.8 mW, 29.0 mW outside the macros | at most 118.9 mW | 117.8 mW, 25.0 mW outside the macros | met (run 52) |
| Hold buffers, all stages | about 16,070 (16,121 in run 36) | at most 4,000 | 5,828 cells of hold repair in 340.2 um², 5,802 of them HB1xp67 | missed (run 52) |
| Skew among registers that exchange data, SS | 71.3 ps over all `clk` flops | about 40 ps | 82.5 ps over all `clk` flops; 42.9 ps at the port registers | missed (run 52) |
| Clock pads | 2,951 (run 36) | far fewer | 1,704 pads and no dummy loads | met (run 51) |
| Routed layout before the ECO | setup -10.0 ps at SS, hold -1.8 ps at FF | setup and hold met at every corner | setup +43.5, +180.0, +246.6 ps and hold +17.8, +15.6, +6.2 ps at SS, TT, FF; the ECO changed nothing | met (run 51) |
| Setup at SS at sign-off | +14.1 ps (+11.3 ps in run 35) | at least +25 ps | +41.6 ps | met (run 52) |
| CI | 23 min 46 s | at most 20 min | 23 min 28 s on the landing of commit fc703fc | missed |

Each missed target stands in signoff/pending with its cause. The hold
count was met with the larger delay cell HB4xp67 (3,635 buffers in run
37), which took more area, so repair takes HB1xp67 for the area goal. The
skew aim was missed by three changes to the tree (runs/recovery_tree.rst,
section 7), because the tree builder's own spread at the gates' clock pins
is about 35 ps from the tenth to the ninetieth centile. CI's synthesis and global placement, mostly on
one thread, take 21.6 min on this machine before any check ends.

The changes of release 1.1 are listed below, each with its record in
runs/recovery.rst, runs/recovery_tree.rst or runs/release_1_1.rst.

- The tree stage stitches the scan chains again along the clock leaves, so
  that neighbours in a chain share a leaf driver, and repairs links on one
  leaf to a hold margin of their own (5 ps) after the data paths (15 ps).
  The hold buffers of the tree and hold stages fell from 16,121 to 3,635
  (runs 36 and 37).
- The lower tree stage leaves out the builder's dummy loads, and the tree
  stage sizes the leaves' parents, the leaf buffers and the gate copies by
  arrival before it pads, towards a target fixed at the first pad round.
  The pads fell from 2,796 to 1,425 on run 42's placement (run 44).
- The tree stage then makes every leaf whose registers see more than 70 ps
  of estimated slew at SS one size stronger, before the pads and again
  after them. Run 48's layout had 1,495 register clock pins up to 82.4 ps
  at TT against 60 ps, behind gate copies that the balance had made ICGx1
  (run 49). The 362 stronger leaves cost 279 more pads (run 50).
- Hold repair takes the RVT delay cell HB1xp67 alone. Offered every delay
  cell, it took HB4xp67, whose 109 ps at SS exceeds what most links need:
  301.2 um² against 218.5 um² after run 42's tree (run 45).
- The select register `capture_macro_q` of the row store, the start of the
  worst setup path in runs 24, 28, 31 and 33, has one copy for each pixel
  item of each lane (30 flops for 6), proved equal at the row store's ports
  to release 1.0 by `make row-store-proof`. The same change arms the row
  store's assertions only after the first reset, so the register-level
  model no longer stops on `colour_port_free` from an all-ones start.
- The hold stage repairs paths from input ports to 45 ps with setup kept
  above 30 ps, splits nets of 64 loads or more over 175 ps of estimated
  slew by their loads' positions, each group behind a BUFx2, and buffers
  nets behind a hold cell over 220 ps (flow/late_repair.tcl). Run 47's
  routed layout had missed hold on a `scan_in` link and slew on two nets
  (run 48); 42 nets and 334 buffers serve in run 51, against 175 nets and
  878 BUFx4 in run 48.
- The ECO keeps registers at their size and clock nets as routed, swaps
  cells to a faster flavour on paths under 30 ps of setup at SS, splits a
  net over the slew limit by its loads' positions, runs the router for at
  most four passes, and falls back to the routed or swapped layout when
  the router stops.
- The physical report counts the cells added after placement by kind, hold
  cells by the class of path they fix, with each kind's area and its power
  from the sign-off power check (runs/baseline_cells.rst,
  runs/release_1_1.rst, section 4).
- The views stage writes shift-mode Liberty models beside the functional
  ones, checked by `make views-check`.
- Global placement is a stage of its own (4_1_gpl), where CI's flow stops.
- Every stage writes a digest of its outputs. Synthesis through the lower
  tree gave equal digests in runs 42, 46, 47, 50 and 51, and global routing
  and the hold stage in runs 50 and 51 (item 7, runs/release_1_1.rst,
  section 6).

## RTL freeze

The RTL was frozen at commit 0deca85. The outline that 52% starting
utilization gives from the 10,480 um² of cells at synthesis is fixed with
it.

| Outline | Width x height | Area |
|---|---|---|
| Die | 332.262 x 256.770 um | 85,315 um² |
| Core | 327.942 x 252.450 um | 82,789 um² |

Coverage runs in CI from the freeze on, and a later RTL change needs a reason
from a report, a review or a failing test. Coverage reaches 99.7% of lines
and 98.0% of branches (sign-off coverage check on commit 0deca85).

Two changes came after the freeze, and both leave the outline as it is.
The first copies the row store's colour-capture select per pixel item
(commits 22c3dbf and e73eb0f), because its fan-out started the worst setup
path of every routed layout since run 24. It adds 24 flops, 163 cells and
15.9 um² at synthesis (77,282 cells, 10,496.4 um²). The second repairs the
reset handling (commit aceef44), because the testbench's reset runs
failed: status events were lost by a reset of `rst_n` alone, shadow writes
and commits were refused while `rst_n` was held low, and a pixel, a word or
an APB access completed on the edge at which the internal reset asserts.
It gives 77,242 cells and 10,494.6 um² at synthesis (run 54).

## Open items

Each missed target stands in signoff/pending, with its figure and cause.

- Under the load of a whole sign-off run the `rtl` check took 6,693 s with
  eight times the time-outs (run 65) and passed. With four times them it
  took a cheaper path after an hour and failed (run 57). A busier machine
  could need more.
- The hold-cell count, the skew aim and CI's 20 minutes are missed (see
  the release 1.1 table above and signoff/pending).
- The ECO's routed repair has not ended clean on this block: run 47's
  repair pass stopped in the router (DRT-1231), and runs 48 and 51 needed
  none.
- The 5 ps hold margin serves only scan links between flops of one leaf,
  whose slack moved by at most 10.1 ps from estimate to extraction (run
  37). Paths from the ports are repaired to 45 ps, against the 38.2 ps fall
  seen in run 47, which does not cover the 64.6 ps seen in run 37.
- From an all-ones start the register-level model still reports assertion
  failures at its first edges in `cbca_output` (`fifo_room`),
  `cbca_region_sum` (`slot_order`) and the four 240-word SRAM wrappers
  (`address_in_range`), which read the synchronized reset before it is
  defined. The flush run then ends with BENCH PASS. These assertions are
  not changed.
- The right-luma chip-enable mutant is caught with assertions off only by
  the testbench's RTL-probe build (`make bench-probes`), which the sign-off's
  own mutant run cannot use, so the sign-off still counts it as a survivor.
- The testbench's runs take longer than the sign-off's 40 s guideline,
  because the design simulates at about 40,000 cycles/s.
- In `reset_traffic` and `core_reset`, `rst_n` falls 0.37 ns after a
  falling `clk` edge, 0.13 ns before the next rising edge, and
  `reset_traffic` requires the internal reset to act on exactly the second
  edge. The gate-level runs have no delays, so they keep that count; a run
  with delays could see three edges, which the specification allows.
- The short reset of `reset_config` (8 `clk` cycles) holds only one APB
  write, which was taken before the repair too; only its long reset shows
  the refused writes.
- The tree stage does not repeat byte for byte. A rebuild of release 1.2's
  flow inputs (run 66) equalled run 54 through the lower tree stage, and
  the tree stage's last command, `optimize_mirroring`, mirrored 28,681
  cells against 28,682, so every later stage differs. Its hold stage came
  within 0.6 ps of setup and 1.8 ps of hold of run 54's
  (runs/reset_repair.rst, section 9). Repeatability is shown on one
  machine only.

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
