.. ----------------------------------------------------------------------------
.. recovery_tree.rst
.. Record of the clock tree and hold cell runs of the recovery
.. ----------------------------------------------------------------------------

==========================================
Area and Power Recovery, Runs 42 to 46
==========================================

1. Clean Rebuild with the Recovery Changes (Run 42)
===================================================

A clean clone of commit 3d88400, with an empty build folder, ran ``make
signoff THREADS=8``. It carries every change of runs 36 to 41: the chains
stitched again along the clock leaves, the scan links split by kind, the
RVT delay cells for hold, and the row store's select copies. The machine was
the slow one of runs 36 to 41, shared with the probes below.

.. table:: Stage times of run 42 (s)

   ===============  ========
   Stage            Time
   ===============  ========
   1_synth          601.6
   2_floorplan      77.2
   3_pdn            28.2
   4_1_gpl          1,652.3
   4_place          404.6
   5_1_cts_lower    140.4
   5_cts            1,072.9
   6_1_grt          757.5
   6_1_hold         359.1
   ===============  ========

The row store's copies moved the worst setup path off the colour select.
After the hold stage the worst register-to-register path at SS had more than
+35 ps, and the worst path of all ran from an input port
(``left_data[6]`` to ``u_input.g_stream[0].hold_terms_q[10]``, +14.1 ps).
That path carries a hold cell, because its capture register is clocked
late against the port budget at FF.

.. table:: Run 37 against run 42 (ps, um2)

   ==============================  ===============  ===============
   Figure                          Run 37           Run 42
   ==============================  ===============  ===============
   RTL                             release 1.0      select copies
   Tree stage, setup SS / hold FF  +40.2 / +3.3     +40.3 / -8.0
   Global routing, setup / hold    +50.5 / -25.7    +47.9 / -12.5
   Hold stage, setup / hold        +8.6 / +5.0      +14.1 / +12.1
   Clock pads                      2,951            2,796
   Dummy loads of the builder      263              215
   Hold cells, all stages          3,635            3,336
   Hold cell                       BUFx2 in RVT     HB4xp67 in RVT
   Instances after the hold stage  96,807           96,929
   Flow area after the hold stage  13,184.6         13,315.8
   ==============================  ===============  ===============

The flow's area includes taps and runs about 320 um2 above sign-off's
standard-cell area (runs 31 and 33), so run 42 points to about 13,000 um2
at sign-off, above the 12,900 um2 goal. Fewer hold cells took more area:
HB4xp67 covers 0.102 um2 against BUFx2's 0.073 um2.

Detailed routing took 6,054 s at 14 threads and ended with no violation.
The ECO stage's extraction of the routed layout, before any change, met
setup at every corner with +48.9 ps at SS, on a register-to-register path
(``g_slice[9].u_cost_slice.select_q[1]`` to
``g_slice[0].u_cost_slice.g_lane[0].distance_q[7]``). Hold missed only on
paths from ports, and 18 test-enable pins of clock gates broke the slew
limit at SS.

.. table:: Run 42 routed, extracted, before the ECO (ps)

   ======  ==========  ==========  ===============================================
   Corner  Setup WNS   Hold WNS    Worst hold path
   ======  ==========  ==========  ===============================================
   SS      +48.9       -12.0       ``scan_in[11]`` to the first flop of its chain
   TT      +199.3      -5.0
   FF      +260.5      -4.1        ``left_data[14]`` to ``u_input`` holding register
   ======  ==========  ==========  ===============================================

.. code-block:: text

   gatecopy_719/SE                       320.00  339.01  -19.01 (VIOLATED)
   u_row_store.g_colour[1].u_capture_gate.u_icg/SE  320.00  338.84  -18.84 (VIOLATED)

The test-enable net reaches every clock gate and every scan flop. Global
routing's repair had kept its slew 25% under the limit on the estimate, yet
once routed it reached 339 ps, over 40% above what the estimate allowed.
The ECO swapped 18 cells in place, which met hold at every corner (+1.1 ps
worst) but left 15 slew and capacitance misses, so it went on to its routed
repair pass (13 cells added, 26 nets rerouted). That pass met every slew
limit but left hold at -37.2 ps, on paths inside units as well as from
ports, so the stage gave the routed layout as it came from the router, and
the swaps went with the rest. From commit a67418f the stage keeps the best
of the routed layout, the swaps alone and the repaired layout. That change
has not run yet. The cause of the repair pass's hold loss was not found:
its setup repair raised setup at SS from +48.9 to +79.8 ps, and the cell of
a pin without an access point (DRT-1231) had all its nets torn, its clock
net among them.

Run 42's sign-off started on that routed layout and was stopped after nine
checks had passed (lock, size, structure, design, equiv, bench, placement,
coverage, crossings; frozen, rebuilt and antenna not applicable), to give
run 46's routing the machine. Timing on that layout would fail on the
hold and slew misses above.

.. table:: Later stage times of run 42 (s)

   ===============  ========
   Stage            Time
   ===============  ========
   6_2_route        6,054.0
   6_3_eco          2,020.0
   6_final          476.9
   6_gds            41.7
   views            611.3
   ===============  ========

2. Added Cells and Their Power (Runs 36 and 37)
===============================================

The physical report now counts the cells added after placement by kind, with
their power on the workload from the sign-off power check
(runs/baseline_cells.rst). On run 37, the added cells drew 12.99 mW of the
121.29 mW at TT, 45.6% of the standard cells' power. The fixes were taken
in the order of that table.

.. table:: Largest kinds of added cells, run 37 (TT, workload, estimate)

   ===============================  ======  ========  ========
   Kind                             Cells   Area um2  Power mW
   ===============================  ======  ========  ========
   Clock pads                       2,951   241.3     6.338
   Clock buffers of the builder     721     168.2     3.304
   Clock-gate copies                996     290.4     2.332
   Dummy loads of the builder       263     65.8      0.744
   Hold cells, all classes          3,635   274.5     0.115
   ===============================  ======  ========  ========

The clock pads are the largest share of power, so they came first. Hold
cells draw almost nothing, since most sit on scan links and SRAM pins, so
they matter for area alone. Hold at SRAM pins rests on the SRAMs' typical
views and is an estimate.

3. Leaf Sizes, Pad Target and Dummy Loads (Run 43)
==================================================

Run 43 probed the tree stage's pads on run 36's lower tree, each probe at two
threads, up to the end of the pad rounds. At SS the gates' clock pins were
reached at 363 to 398 ps from the tenth to the ninetieth centile (321 to
430 ps in all), and a gate's own delay grew from 25 ps with one register to
45 ps with 16, since the builder gives every level the one buffer size. The
pads then padded nearly every group, in three rounds whose target rose from
453.5 to 466.5 ps.

.. table:: Pad probes on run 36's lower tree (SS, placement parasitics)

   =====  =============================================  =====  ===============  ==========
   Probe  Change                                         Pads   Groups 1% - 99%  All groups
   =====  =============================================  =====  ===============  ==========
   a      none (the tree stage of run 37)                2,951  444 - 474        440 - 497
   b      leaf buffers and gates sized by arrival        2,017  436 - 473        428 - 501
   c      b, with one delay cell a group as pad          2,933  n/a              n/a
   d      pad target fixed at the first round            2,938  n/a              n/a
   e      b and d, and the leaves' parents sized         1,811  432 - 473        429 - 499
   f      d, without the builder's dummy loads           2,294  431 - 476        422 - 488
   =====  =============================================  =====  ===============  ==========

The groups' figures are the mean clock arrival of each group's registers,
weighted by registers. Sizing steps each cell through its masters (BUFx2
to BUFx16f, ICGx1 to ICGx5), all cells at once with the parasitics estimated
again after each round, until its registers lie within 8 ps (4 ps for gates)
of the target or no step is left. A weaker cell is not taken where the slew
at its pins already reaches 60 ps at SS. The first try timed each master for
all cells at once without estimating the swapped nets again, so the swapped
nets had no wire and the sizes came out wrong (1,029 and 1,870 pads in its
first two rounds, when it was stopped). Probe c, with HB2xp67 to HB4xp67 as pads, gave 27% more delay
than estimated, overshot, and raised the target to 496.8 ps. The figures of
probe d were overwritten by a stray run of probe c in the same folder, so
only its pad count is kept.

4. The Balanced Tree on Run 42's Placement (Run 44)
===================================================

Commit 7a217e3 leaves out the dummy loads, sizes the leaves' parents, the
leaf buffers and the gates, and fixes the pad target at the first round.
Run 44 ran the changed lower tree, tree, global routing and hold stages at
four threads on run 42's placement. Its tree stage stopped with an error on
its last line, after the database was written, because the stage's script
was changed while it ran; the next stages read that database.

.. table:: Run 42 against run 44 (SS unless stated, ps, um2)

   ================================  ===============  ===============
   Figure                            Run 42           Run 44
   ================================  ===============  ===============
   Clock pads                        2,796            1,425
   Dummy loads                       215              0
   Leaf buffers made stronger        0                286 to BUFx16f
   Gates sized                       0                913 of 1,025
   Flop latency, min - mean - max    476.6 - 507.2    455.6 - 488.9
                                     - 568.3          - 559.6
   Skew over all clk flops           91.7             104.1
   Hold cells after the tree         2,953            3,261
   Tree stage, setup / hold FF       +40.3 / -8.0     +38.5 / -13.9
   Hold stage, setup / hold FF       +14.1 / +12.1    -1.8 / +11.9
   Instances after the hold stage    96,929           95,476
   Flow area after the hold stage    13,315.8         13,149.1
   ================================  ===============  ===============

Latency and skew are the physical report's, over the 15,153 ``clk`` flops
of the tree database with OCV derating and placement parasitics. Half the
pads went, with 167 um2 of area after the hold stage. The spread of the
flops' latency did not shrink: the early end moved down by 21 ps, while the
late end is still set by a few leaves that no size reaches. The setup miss
of run 44 is an input port path, ``left_data[10]`` to
``u_input.g_stream[0].hold_terms_q[6]``, whose capture register is clocked
77 ps before the port budget's latency at SS and which carries an HB4xp67
hold cell of 109 ps at SS.

5. Hold Cells (Run 45)
======================

Offered every RVT delay cell, hold repair takes HB4xp67, the largest, which
gives about 109 ps at SS where most links need a few picoseconds. Run 45
repeated the tree stage's hold repair on run 42's tree database with
HB1xp67 alone.

.. table:: Hold repair after run 42's tree by delay cell

   ======================  ======  ========
   Cell                    Cells   Area um2
   ======================  ======  ========
   HB4xp67 (run 42)        2,953   301.2
   HB1xp67 (run 45)        3,745   218.5
   ======================  ======  ========

Both met the stage's margins. HB1xp67 took 83 um2 less, and a cell of
about 30 ps at SS takes less from the setup paths of the input ports.
Commit 927f568 repairs hold with HB1xp67 alone. The count of hold cells
then comes near the 4,000 aimed at, because more links take a cell each.

6. Clean Rebuild of the Candidate (Run 46)
==========================================

A clean clone of commit 927f568, with an empty build folder, started ``make
signoff THREADS=8``. Its synthesis, floorplan, grid, global placement and
placement gave the same output digests as run 42's, and its lower tree the
same as run 44's at four threads. Its tree stage placed the 1,425 pads of
run 44. Detailed routing was running when this record was written, so the
run's routed, final and sign-off figures are not known yet.

.. table:: Run 42 against run 46 after the hold stage (ps, um2)

   ==============================  ===============  ===============
   Figure                          Run 42           Run 46
   ==============================  ===============  ===============
   Tree                            as run 37        balanced (run 44)
   Hold cell                       HB4xp67          HB1xp67
   Clock pads / dummy loads        2,796 / 215      1,425 / 0
   Hold cells, all stages          3,336            5,261
   Hold cells' area                340.3            306.7
   Tree stage, setup / hold FF     +40.3 / -8.0     +41.5 / +8.7
   Global routing, setup / hold    +47.9 / -12.5    +49.3 / -13.5
   Hold stage, setup / hold FF     +14.1 / +12.1    +49.3 / +10.9
   Instances after the hold stage  96,929           97,210
   Flow area after the hold stage  13,315.8         13,096.2
   ==============================  ===============  ===============

The smaller hold cell gave back the setup of the input ports: the worst
setup path after the hold stage is still a port path
(``left_data[16]`` to ``u_input.g_stream[0].hold_terms_q[5]``), now at
+49.3 ps. The flow's area fell by 220 um2, which points to about 12,780 um2
at sign-off. The count of hold cells rose past the 4,000 aimed at, because
the balanced tree left more links short of hold and an HB1xp67 gives about
a quarter of HB4xp67's delay; their area fell all the same.

7. Skew
=======

The skew aim of about 40 ps was missed by each of the three tree changes
tried: sizing of leaves and gates (probe b), one delay cell a group in
place of strings of pads (probe c), and sizing from the leaves' parents
down without dummy loads (probe e and run 44). The flops' latency spread
stayed at 90 to 105 ps over all ``clk`` flops and 30 to 45 ps between the
first and the ninety-ninth centile of the groups. Its cause is the builder's
own spread at the gates' clock pins, 35 ps from the tenth to the ninetieth
centile with outliers 55 ps late, which the sizes and the pads only trim
from below. A tree built for the gates' clock pins as sinks of equal
insertion delay, or an own trunk, was not tried.

8. Clean Rebuild of Commit 4acffa8 (Run 47)
============================================

The build folder of run 46 did not survive to this session, so a clean clone
of commit 4acffa8 with an empty build folder ran ``make gds THREADS=8``.
Before its ECO stage the clone moved to commit 8a27caf, which changes only
the ECO's scripts, so every earlier stage ran with the inputs of both
commits. This machine ran the flow's stages about 1.8 times faster than the
one of runs 42 to 46 (global placement 940.8 against 1,652.3 s, detailed
routing 3,555.9 against 6,054.0 s).

.. table:: Stage times of run 47 (s)

   ===============  ========  ==============
   Stage            Time      Output digest
   ===============  ========  ==============
   1_synth          310.9     f3008f40f682
   2_floorplan      32.6      dec275bdf097
   3_pdn            11.3      57d31713adcf
   4_1_gpl          940.8     689718f4da3a
   4_place          240.0     462f48bdff72
   5_1_cts_lower    86.8      a76b2d6c63aa
   5_cts            869.5     482edbbd1881
   6_1_grt          510.1     f18b35a60493
   6_1_hold         243.5     c50119ffe4a8
   6_2_route        3,555.9   61c3a606dbda
   ===============  ========  ==============

Synthesis through the lower tree gave run 42's and run 46's digests, and
the hold stage ended on run 46's figures (97,210 instances, 13,096.2 um2,
setup +49.3 ps at SS, hold +10.9 ps at FF), so the flow repeated across
three clean rebuilds up to routing. Detailed routing ended with no
violation after 3,233 on its first pass, as in run 46.

The routed layout, extracted by the ECO stage, met setup with +33.3 ps at
SS, +179.5 ps at TT and +243.8 ps at FF. Hold missed at one endpoint only,
the link from ``scan_in[11]`` to the SI pin of
``g_slice[4].u_cost_slice.g_lane[0].cost_q[3]``: -15.2 ps at SS, -6.0 ps
at TT and -4.1 ps at FF. Nine pins were over the 320 ps slew limit at SS,
on two nets; no SE pin of a clock gate was among them (run 42 had 18).

.. table:: Slew of run 47's two nets over the limit, SS (ps, fF)

   ========  ======================================  ==========  ======  ==========  ============
   Net       Driver and loads                        Hold stage  Routed  Wire, hold  Wire, routed
   ========  ======================================  ==========  ======  ==========  ============
   net10980  BUFx10, 86 loads                        187.2       322.8   21.8        22.4
   net18508  hold cell HB1xp67, one load 50 um away  239.3       331.6   8.2         12.2
   ========  ======================================  ==========  ======  ==========  ============

Both had passed global routing's repair at its 25% margin; their slew grew
1.72 and 1.38 times from the estimate to the extraction. For the paths from
input ports within 80 ps of a miss, the hold slack fell from the hold
stage's estimate to the extraction by up to 34.3 ps at SS (33 endpoints,
``scan_in[11]``) and 38.2 ps at FF (297 endpoints, ``scan_in[1]``), by
34.3 and 22.0 ps at the first centile, and rose by 1.7 and 0.4 ps at the
median. The hold stage had repaired them to 17 ps.

The ECO's swaps (10 cells) left hold at -2.5 ps and six slew misses. Its
repair pass split net10980 into eight groups behind a BUFx4 each
(``flow/late_repair.tcl``), added 12 cells and rewired 173, and tore 17
nets, none of them a clock net, since registers were kept from resizing.
The router then drew 866 violations on its first pass and 862 on its second
and stopped on DRT-1231 at the D pin of
``g_slice[2].u_cost_slice.lower_q[213]``. Its next try found no routed net
left in the database, since the stopped router had taken every kept net's
wires, and it was stopped by hand an hour into the stage. The ECO now runs
the router once, for at most four passes, and a stop leaves the routed or
the swapped layout as the candidates.

9. Hold Stage for the Routed Correlation (Run 48)
=================================================

The hold stage now adds two passes after its repair, from run 47's figures
above: paths from input ports are repaired to a margin of 45 ps, 7 ps past
the worst fall seen, with setup kept above 30 ps; and nets of 32 loads or
more over 175 ps of estimated slew are split by their loads' positions, and
nets behind a hold cell over 220 ps get a buffer at the driver, which puts
the growth seen at about 300 ps against the 320 ps limit. Run 48 ran the
hold stage again on run 47's global routing, three times.

.. table:: Hold stage of runs 47 and 48 (ps, um2)

   ================================  =============  ==============  =============  =============
   Figure                            Run 47         48, first       48, second     48, third
   ================================  =============  ==============  =============  =============
   Wide nets split / buffers         none           295 / 1,157     175 / 878      175 / 878
   Hold-cell nets buffered           none           1               3              3
   Setup SS                          +49.3          +6.8            +6.8           +33.4
   Hold SS / FF                      +19.0/+10.9    -197.8/-147.1   +29.3/+10.9    +29.3/+10.9
   Instances                         97,210         98,487          98,769         98,774
   Flow area                         13,096.2       13,221.4        13,225.7       13,226.0
   ================================  =============  ==============  =============  =============

The first try split nets from 16 loads, and its port pass set aside every
path from a register by an exception that, when taken off, also took off
the SDC's cut of hold from the crossing's committed bank, which then read
-197.8 ps at SS. The second try left the crossing's registers in the pass
and split from 32 loads; the SDC's cuts then stood, but three delay cells
ahead of ``left_data[0]``'s input buffer, which its long paths share, took
setup at SS to +6.8 ps. The third try keeps setup above 30 ps in the port
pass; its worst setup path is the port path from ``left_data[8]``
(+33.4 ps). The two passes cost 129.8 um2 of flow area, 89.6 um2 of it in
the 878 split buffers, which puts the sign-off area at about 12,900 um2,
the goal's bar.

Detailed routing of the third try (14 threads, 3,524.4 s) drew 29,292
violations on its first pass, 3,332 on its second and 2,093 on its third
(run 47: 3,233 after its second), and ended with none. The routed layout,
extracted by the ECO stage, met every limit that the stage checks, before
any change:

.. table:: Routed layout before the ECO, runs 47 and 48 (ps)

   ======================  ===================  ===================
   Figure                  Run 47               Run 48
   ======================  ===================  ===================
   Setup SS / TT / FF      +33.3/+179.5/+243.8  +34.8/+174.0/+245.3
   Hold SS / TT / FF       -15.2/-6.0/-4.1      +22.0/+17.6/+7.0
   Pins over slew or cap   9                    0
   ECO                     swaps, then stopped  6 swaps for margin
   Worst slack after ECO   n/a                  +8.2 (hold, FF)
   ======================  ===================  ===================

The worst setup path at SS runs from ``left_valid`` to the enable of the
gate copy ``gatecopy_548`` (+34.8 ps); the worst hold path at FF ends at a
write-data pin of the left-colour SRAM ``u_row_store.g_colour[0]`` (+7.0
ps), which rests on the SRAM's typical-only view and is an estimate. The
ECO found nothing to repair and swapped six cells to a slower flavour to
lift hold towards its 10 ps aim; the swapped layout stands (+8.2 ps at FF,
no new cell, no new wire). The layout holds 5,941 hold cells (HB1xp67), 878
split buffers and three buffers behind hold cells.

The final stage and the GDS followed (205.2 s and 21.5 s), with the same
slacks. The final database holds 87,886 standard cells other than taps,
fillers and decaps, in 12,909.2 um2 (a count by ``odb`` on
``6_final.odb``): 9.2 um2 over the 12,900 um2 goal, where the split buffers
take 89.6 um2. runs/layout_run48.png shows the final layout (``make
flow-image IMAGE_STAGE=6_final IMAGE_WIDTH=1200``).

This is the first routed layout of the block that meets setup, hold, slew
and capacitance at every corner before its ECO. Its views and sign-off were
not run in this session, so its area, power and other sign-off figures are
the flow's own.

10. Sign-off of Run 48's Layout (Run 49)
=========================================

The sign-off command ran on run 48's final layout (commit 3f04ce0) in two
groups of checks, each with ``--only`` and a folder of its own. Every check
that ran passed but two:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1336 s
           fail slew/func/TT: 82.439 ps (at most 60), g_slice[6].u_cost_slice.g_item[0].item_q[19]_reg/CLK; 1495 of 15417 pins over
   FAIL  goals
           fail cell_area_um2: 12909 (at most 12900)
   figures: ... cell_area_um2=12909 power_mw=117.59 period_ns=1 setup_slack_ns=0.037223 hold_slack_ns=0.008249

The checks that passed were placement, parasitics, electrical, slack,
corners, exceptions, sdc, power, size, structure, equiv, crossings, grid
and lvs. The own checks floorplan-final, vt-mix-final, scan-chains and
xprop passed on the same layout. Gate-level simulation, routing, IR drop,
DRC and the rest were not run on it.

All 1,495 register clock pins over the limit lie behind 132 gate copies,
127 of them ICGx1 with 15 registers and five ICGx2 with 9 to 12. The tree
stage's balance makes an early gate weaker when the slew at its registers is
under 60 ps at SS, but it judges the slew before the step, and the pads
then slow the gates' input edges. On the tree stage's estimate these gates
drove their registers with up to 119.0 ps at SS (``gatecopy_368``), and 370
gates had become ICGx1. Routed and at TT, ``gatecopy_928`` gave 82.4 ps
where the estimate had 113.0 ps, about 0.73 times.

Power came to 117.59 mW at TT on the workload, under the 118.9 mW goal,
and was the first power figure of a layout with the balanced tree. The
table splits it as the power check reports it.

.. table:: Power at TT on the workload, run 49 (mW, estimate)

   ======================  ==========
   Part                    Run 49
   ======================  ==========
   Total                   117.59
   Macros (configured)     92.81
   Clock network           8.91
   Sequential              8.74
   Combinational           7.14
   Leakage                 2.96
   ======================  ==========

The standard cells and clock draw 24.8 mW against release 1.0's 29.0 mW.
Setup at SS was +37.2 ps and hold +8.2 ps at FF.

11. Stronger Clock Leaves and Fewer Splits (Run 50)
===================================================

Three changes answer run 49:

- The tree stage steps every clock leaf whose registers see more than 70 ps
  of estimated slew at SS to the next stronger cell of its kind, before
  the pads (which then balance it) and again after them (commit eee64d5).
  At 0.73 times the estimate, 70 ps stands for about 51 ps routed at TT.
- The hold stage splits wide nets with BUFx2 in place of BUFx4 (commit
  a449458). No split buffer's output in run 48 had less than 77 ps of
  estimated setup slack at SS.
- The hold stage splits only nets of 64 loads or more (commit ba13dc4).
  Run 47 routed with no split, and the only wide net over the slew limit
  had 86 loads.

Run 50 ran the tree, global routing and hold stages of these commits on
run 47's lower tree (eight threads). The table compares it with run 48.

.. table:: Tree and hold stages, runs 48 and 50

   ==================================  ==================  ==================
   Figure                              Run 48              Run 50
   ==================================  ==================  ==================
   Leaves made stronger                0                   362
   Pads                                1,425               1,704
   Flow area after the tree            13,014.2 um2        13,041.0 um2
   Wide nets split, buffers            175, 878            42, 334
   Flow area after the hold stage      13,226.0 um2        13,177.4 um2
   Instances after the hold stage      98,774              98,364
   Setup SS after the hold stage       +33.4 ps            +22.7 ps
   Hold SS / TT / FF (ps)              +29.3/+19.3/+10.9   +20.3/+20.2/+11.0
   ==================================  ==================  ==================

The stronger leaves come early, and the pads that bring them to the target
cost 26.8 um2 after the tree; the smaller and fewer split buffers give
back 75.4 um2 in all, so the hold stage ends 48.6 um2 below run 48, which
points to about 12,861 um2 at sign-off.

Setup fell to +22.7 ps at SS on paths from the stream data ports
(``right_data[21]`` to ``u_input.g_stream[1].hold_terms_q[6]``), whose
capture clock now arrives at 375.8 ps against the 448.8 ps mean that the
port budgets count from, behind the hold cells of the port pass. The ECO
therefore swaps cells on paths under 30 ps at SS to a faster flavour
(commit 1fdeb92), which adds no cell or wire.

12. Not Checked and Open
========================

- Run 49 measured the first power figure of this series (117.59 mW) and
  ran the sign-off's checks in groups; gate-level simulation, routing, IR
  drop and DRC were not run on run 48's layout. Release 1.1's own sign-off
  is recorded in *Release 1.1, Runs 51 to 53*.
- The ECO's split and its bounded routing (commits 8a27caf and 31cf04c)
  have not ended on a routed layout: run 47's repair pass stopped in the
  router, and runs 48 and 51 needed no repair.
- The slew targets of the hold stage rest on two nets of one run. Run 50
  split only nets of 64 loads or more, on run 47's evidence that no
  narrower net went over the limit once routed.
- The hold cells (5,261 in runs 46 and 47, 5,941 in run 48, 5,802 in run
  51) exceed the 4,000 aimed at.
- The skew aim was missed (section 7).
- Hold at SRAM pins rests on the typical-only SRAM views and is an estimate.
- Run 44's tree-stage database was written before its stage stopped on the
  changed script; its later stages read it as it was.
- A sign-off run of run 48's layout beside a detailed routing run took the
  machine out of memory, and the kernel killed the router of run 51
  (*Release 1.1, Runs 51 to 53*, section 1).
