.. ----------------------------------------------------------------------------
.. release_1_1.rst
.. Record of the release 1.1 rebuild and its sign-off runs
.. ----------------------------------------------------------------------------

===============================================
Release 1.1, Runs 51 to 53
===============================================

1. Clean Rebuild (Run 51)
=========================

A clean clone of commit eee64d5 with an empty build folder, beside the
locked files, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. While
its tree stage ran, the clone moved to commit ba13dc4 and then to 1fdeb92,
which change only ``flow/hold.tcl`` and ``flow/eco.tcl``, inputs of the hold
stage and the ECO, so every stage read the files of commit 1fdeb92. The
router was killed by the kernel for memory after 538 s, when a sign-off
check of run 48's layout ran beside it. ``make signoff`` was started again
on the same folder, found synthesis through the hold stage up to date by
their input digests, and ran detailed routing and everything after it. The
stage times are given below.

.. table:: Stage times and output digests of run 51 (eight threads)

   ===============  ====================  ==============
   Stage            Time (s)              Digest
   ===============  ====================  ==============
   1_synth          280.7                 f3008f40f682
   2_floorplan      28.9                  dec275bdf097
   3_pdn            10.9                  57d31713adcf
   4_1_gpl          895.0                 689718f4da3a
   4_place          271.1                 462f48bdff72
   5_1_cts_lower    106.8                 a76b2d6c63aa
   5_cts            1,060.1               bf6f45bbc45e
   6_1_grt          395.5                 611540acdbfe
   6_1_hold         348.4                 1c40672677e4
   6_2_route        3,519.6, 14 threads   e27b32a0f680
   6_3_eco          390.4                 e27b32a0f680
   6_final          200.5                 e27b32a0f680
   6_gds            21.2                  79e61097e2c3
   views            281.3                 a2165640bfdf
   ===============  ====================  ==============

The stages through global routing gave the digests of run 50, which ran the
tree and the later stages of the same commits on run 47's lower tree, and
synthesis through the lower tree equal runs 42, 46 and 47. The tree stage's
database differed from run 50's in 3 bytes of 53.5 MB, with equal logs and
reports and an equal tree database before the stage's repairs, and global
routing and the hold stage then gave run 50's digests again.

The routing, ECO and final stages print the digest of the routed
database that they start from. Detailed routing drew 28,705 violations on
its first pass, then 3,277, 1,966, 69 and 6, and ended with none. The
ECO stage extracted the routed layout and timed it before any change:

.. table:: Routed layout before the ECO, runs 48 and 51 (ps)

   ======================  ===================  ===================
   Figure                  Run 48               Run 51
   ======================  ===================  ===================
   Setup SS / TT / FF      +34.8/+174.0/+245.3  +43.5/+180.0/+246.6
   Hold SS / TT / FF       +22.0/+17.6/+7.0     +17.8/+15.6/+6.2
   Pins over slew or cap   0                    0
   ECO swaps               6                    0
   ======================  ===================  ===================

Only one class of path was under the ECO's aims: hold at FF, whose worst
path runs from ``u_input.g_stream[1].seek_count_q[9]`` to
``u_input.half_frame_q[9]`` (+6.2 ps against the 10 ps aim). The ECO kept
no swap on it (its log lists none; why each cell was refused was not
traced), so it changed nothing and the routed layout stands. The setup
aim of 30 ps needed no swap, because the routed paths from the stream
ports came out above the hold stage's estimate (+22.7 ps there). The layout holds the 334 split buffers of the hold
stage (42 nets), and its tree the 362 leaves made stronger and 1,704 pads
of the tree stage. The scan restitch cut the scan wire from 54,231.8 to
45,657.4 um, as in run 48.

2. Sign-off of the Clean Rebuild (Run 52)
=========================================

The sign-off step of the same ``make signoff`` (``-j 12``) ended as below,
after 5,030 s, and every own check passed after it
(runs/excerpts/run52_signoff.txt). The command wrote the figures of
runs/signoff.csv.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 3798 s
   PASS  clocks       16 of 16 items passed, 3871 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12861 wire_length_um=8.6735e+05 power_mw=117.79 period_ns=1 setup_slack_ns=0.041605 hold_slack_ns=0.006204 ...
   SIGNOFF PASS cbca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every gate-level run passed on the synthesized and the final netlist from
three random starts and from all ones, with the time-outs four times the
command's own and a core for each run. The table compares run 52 with run
33, the sign-off of release 1.0.

.. table:: Sign-off figures, run 33 against run 52

   ==============================  ==================  ==================
   Figure                          Run 33 (1.0)        Run 52 (1.1)
   ==============================  ==================  ==================
   Setup WNS at SS, func           +14.1 ps            +41.6 ps
   Setup WNS at TT, func           +182.3 ps           +179.5 ps
   Setup WNS at FF, func           +243.1 ps           +246.7 ps
   Setup WNS at SS, shift          +671.4 ps           +708.8 ps
   Hold WNS at SS                  +7.2 ps             +17.8 ps
   Hold WNS at TT                  +7.2 ps             +15.6 ps
   Hold WNS at FF                  +3.2 ps (scan)      +6.2 ps (scan)
   Clock-pin slew at TT            50.0 ps             52.5 ps
   Port skew at SS, clk            23.3 ps             42.9 ps
   Port skew at SS, pclk           36.4 ps             15.6 ps
   IR drop VDD, VSS                1.03%, 1.20%        1.20%, 1.09%
   Power at TT, workload           121.8 mW            117.8 mW
   Standard cells, area            98,302, 13,757.4    87,476, 12,860.6
   Wire length                     827,629 um          867,353 um
   SLVT share                      7.08%               6.60%
   Clock skew over clk flops, SS   71.3 ps             82.5 ps
   Monitor hold at FF              25.7 ps             28.7 ps
   ==============================  ==================  ==================

The worst setup path at SS runs from the port ``right_data[21]`` to
``u_input.g_stream[1].hold_terms_q[6]``, and the worst hold path at FF from
``u_input.g_stream[1].seek_count_q[9]`` to the SI pin of
``u_input.half_frame_q[9]``. The clock-pin slew at TT is 52.5 ps at most
(``g_slice[1].u_cost_slice.g_item[3].item_q[19]``), against 82.4 ps in run
49, and no pin is over. Power and IR drop rest on the configured macro
power and are estimates, and figures on SRAM paths rest on the SRAMs'
typical-only views. The standard cells and clock draw 24.98 mW on the
workload against 29.0 mW in release 1.0, 13.9% less.

3. Release Sign-off (Run 53)
============================

``signoff run signoff/cbca.toml --release -j 11 --out
build/signoff/release`` started on the same build once run 52 had written
runs/signoff.csv, beside the own checks of ``make signoff``, with the lock
in reach. It compared the lock and the recorded figures, and ended as below
after about 85 minutes (runs/excerpts/run53_release.txt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      20 of 20 items passed, 4100 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cbca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 52's. The pending list was empty in both runs; the
rows of the missed targets of the project's own were added afterwards.

4. Added Cells by Kind (Item 1)
===============================

``make report-physical`` ran on run 51's final layout with run 52's power
table (runs/excerpts/cells_run52.txt). The table sets it beside the
baseline of release 1.0, run 36's hold-stage database
(*Added Cells by Kind, Runs 36 and 37*, section 2), whose power was not
measured. Power is each kind's share of the 117.79 mW at TT on the workload.

.. table:: Added cells by kind, run 36 (release 1.0 rebuilt) against run 52 (area in um2)

   ========================================  =======  ========  =======  ========  ========
   Kind                                      Run 36   Area      Run 52   Area      Power mW
   ========================================  =======  ========  =======  ========  ========
   Clock buffers, tree builder               721      168.2     722      178.4     2.938
   Clock dummy loads, tree builder           263      65.8      0        0.0       0.000
   Clock net repair, tree builder            1        0.1       1        0.1       0.009
   Clock pads                                2,951    241.3     1,704    145.4     3.922
   Split-leaf buffers                        8        1.9       0        0.0       0.000
   Clock-gate copies                         996      290.4     1,000    280.2     2.265
   Enable buffers, clock gates               103      31.7      99       29.5      0.038
   Hold, scan link                           14,328   1,044.5   1,983    115.7     0.035
   Hold, register to register in a unit      598      43.6      707      41.2      0.026
   Hold, register to register between units  71       5.2       112      6.5       0.001
   Hold, input port                          195      14.2      265      15.6      0.001
   Hold, SRAM pin                            929      67.7      2,761    161.2     0.023
   Setup, rebuffering                        9        0.7       3        0.2       0.000
   Slew and capacitance, long wires          36       8.0       125      25.0      0.053
   Slew and capacitance, loads               9        2.0       22       5.9       0.034
   Other (split buffers and one driver)      0        0.0       335      24.4      0.084
   All added cells                           21,218   1,985.3   9,839    1,029.4   9.429
   ========================================  =======  ========  =======  ========  ========

The added cells fell from 21,218 in 1,985.3 um2 to 9,839 in 1,029.4 um2,
and draw 9.43 mW, 37.7% of the standard cells' 24.98 mW, nearly all of it
in the clock tree (pads 3.92 mW, builder's buffers 2.94 mW, gate copies
2.27 mW). Hold cells on scan links fell from 14,328 to 1,983, and those at
SRAM pins rose from 929 to 2,761, on paths whose timing rests on the
SRAMs' typical-only views (estimate). The 335 other cells are the hold
stage's 334 split buffers and one buffer behind a hold cell.

5. Scan Links, Skew and Hold Repair (Items 2 to 4)
==================================================

Item 2. After the tree, each chain is stitched again along the clock
leaves, and links on one leaf are repaired to 5 ps after the data paths.

.. table:: Scan links, release 1.0 against release 1.1

   ================================  ========================  ========================
   Figure                            Release 1.0               Release 1.1
   ================================  ========================  ========================
   Scan wire between linked flops    53,466 um (run 36)        45,657 um (run 51)
   Hold cells on scan links          14,328 (run 36)           1,983 (run 52)
   Chains and lengths                15 x 1,008-1,009, 262     15 x 1,010-1,011, 262
   Shift through every chain         passed (run 33)           passed (run 52)
   Shift-mode timing, SS setup       +671.4 ps (run 33)        +708.8 ps (run 52)
   ================================  ========================  ========================

Item 3. The tree lost its dummy loads and most of its pads, and its leaves
are sized by arrival and then held to the slew bar. The skew aim of about
40 ps was not reached: over all ``clk`` flops the spread is 82.5 ps at SS,
against 71.2 ps in release 1.0, and it is wider in most groups, though the
mean insertion delay fell from 420.1 to 404.3 ps at SS. The spreads come
from the physical report (runs/excerpts/clock_run29_ss.txt,
clock_run29_ff.txt, clock_run52_ss.txt and clock_run52_ff.txt).

.. table:: Clock latency and spread by group, release 1.0 (run 29's final layout) against release 1.1 (run 52), ps

   ========================  ===============  ==============  ============  ============  ============
   Group (clk)               Pins             SS 1.0          SS 1.1        FF 1.0        FF 1.1
   ========================  ===============  ==============  ============  ============  ============
   All flops, min to max     15,129 / 15,153  394.0-465.2     371.8-454.4   233.6-292.5   225.8-283.6
   All flops, skew                            71.2            82.5          58.9          57.8
   g_slice, gated            6,120            53.7            68.7          39.5          48.6
   u_row_store, gated        2,365            70.5            70.5          58.9          53.9
   u_row_store, ungated      444 / 468        47.7            66.3          31.0          39.8
   u_scanline, gated         1,972            28.0            33.0          20.6          20.8
   u_region_sum, gated       1,707            27.7            31.0          13.4          19.8
   u_arm_builder, gated      1,102            39.1            43.1          23.4          28.0
   u_input, gated            125              28.2            59.0          18.8          38.0
   Clock pads                                 2,951 (run 36)  1,704
   Dummy loads                                263 (run 36)    0
   ========================  ===============  ==============  ============  ============  ============

The 362 leaves made stronger for the slew bar come early, and the pads
bring them only towards the target from below. *Area and Power Recovery,
Runs 42 to 46*, section 7, gives the three attempts at the aim and the
builder's own spread at the gates' clock pins as its cause. The port
registers' skew, which the sign-off limits to 50 ps, is 42.9 ps at SS.

Item 4. Hold repair takes HB1xp67 alone, with the margins of the
correlation (15 ps for data paths at the tree stage, 17 ps at the hold
stage, 5 ps for links on one leaf, 45 ps from input ports). It added 5,828
cells in 340.2 um2 by the physical report's classes (section 4), against
16,121 buffers in release 1.0's rebuild (run 36): 4,641 at the tree stage
and 1,187 at the hold stage. The 4,000 aimed at was met only with the
larger HB4xp67 (3,635 in run 37), so the count is a listed miss. Hold at
SRAM pins (2,761 cells) rests on the typical-only views and is an
estimate.

6. Repeatability (Item 7)
=========================

Every stage writes the SHA-256 digest of its outputs. Synthesis,
floorplan, grid, global placement, placement and the lower tree gave equal
digests (f3008f40f682 to a76b2d6c63aa) in the clean rebuilds of runs 42,
46, 47 and 51 and in the reruns of runs 48 and 50, all at eight threads on
one machine kind. The tree stage changed in commit eee64d5, so runs 50 and
51 are the pair to compare from there on.

.. table:: Stage digests of the clean rebuilds and reruns (first 12 digits)

   ==========================  ==================  ==============  ==============  ==============
   Stage                       Runs 46 and 47      Run 48          Run 50          Run 51
   ==========================  ==================  ==============  ==============  ==============
   1_synth to 5_1_cts_lower    equal               equal           equal           equal
   5_cts                       482edbbd1881        482edbbd1881    e292410c27d8    bf6f45bbc45e
   6_1_grt                     f18b35a60493        f18b35a60493    611540acdbfe    611540acdbfe
   6_1_hold                    c50119ffe4a8        62e6b4476ebb    1c40672677e4    1c40672677e4
   ==========================  ==================  ==============  ==============  ==============

Runs 50 and 51 ran the tree stage of the same commit on equal lower-tree
databases, at the same time as other runs on the machine. Their tree
databases before the stage's repairs were equal, and their final tree
databases differed in 3 bytes of 53.5 MB, with equal logs and reports. The
first stage whose output differed between two runs with equal inputs is
therefore the tree stage's repair part (timing repair, hold repair, detailed
placement and mirroring after the pads). The difference did not reach
global routing, whose digest and that of the hold stage are equal in both
runs. Its cause was not traced further, and across machines the spread is
not known. Runs 46 and 47 had given equal databases through the hold stage, so the
spread seen so far is the 3 bytes of one tree database, and nothing from
global routing on.

7. Not Checked and Open
=======================

- The ECO's routed repair has not ended clean on this block: run 47's
  repair pass stopped in the router, and runs 48 and 51 needed none.
- The routed slew of the 334 split buffers and of the nets of 32 to 63
  loads that are no longer split was judged only by the sign-off's
  electrical check of run 52 (0 pins over, worst 300.8 ps against 320 ps at
  SS on ``_075341_/B``), on one layout.
- The hold cells (5,828 by the report's classes) miss the 4,000 aimed at,
  and the skew over all ``clk`` flops (82.5 ps at SS) misses the 40 ps aim;
  both stand in signoff/pending with CI's 20-minute aim (1,408 s on the
  last landing).
- The first clean start of run 51 lost its router to the kernel's memory
  limit, and ``make signoff`` resumed on the same folder from the hold
  stage's database, whose digest equals run 50's.
- The clone moved to commits ba13dc4 and 1fdeb92 during the build, before
  the stages that read the changed files; no build started from 1fdeb92 in
  an empty folder.
- Run 53 ran at commit 1fdeb92's files, before signoff/pending took the
  rows of the missed targets.
- Power, IR drop and figures on SRAM paths rest on the configured macro
  power and the SRAMs' typical-only views and are estimates.
