.. ----------------------------------------------------------------------------
.. fourth_layout.rst
.. Record of the fourth routed layout, its ECO and sign-off run
.. ----------------------------------------------------------------------------

===============================================
Fourth Routed Layout, Runs 28 to 30
===============================================

1. Diagnosis of Run 24
======================

Run 27 signed off run 24's layout with setup at -26.4 ps at SS. The worst
path runs from ``u_row_store.capture_macro_q[3]`` to
``u_row_store.g_colour_column[2].colour_q[16]``. The same path, timed at
three stages of run 24 at SS, shows where the slack went:

.. table:: Worst setup path of run 24 at three stages (ps)

   =========================  ==========  ==========  ==========
   Figure                     Clock tree  Hold stage  Extracted
   =========================  ==========  ==========  ==========
   Launch clock (late)        584.2       595.6       558.9
   Capture clock (early)      502.8       514.8       464.3
   Data path                  796.8       813.5       880.4
   Slack                      +72.2       +55.6       -26.4
   =========================  ==========  ==========  ==========

Two causes add up. First, the two clocks share only the root buffer, so
the 5% derate works on about 500 ps of latency that they do not share. The
tree builder had put the 204 clock gates and the 22 SRAMs on a macro tree
and the 824 ungated registers on a register tree, and padded every branch
with delay buffers up to the latest sink: 178 delay buffers, eleven of them
in series (270 ps) at the root of the register tree, and register clocks
from 504.0 to 595.7 ps at SS (mean 545.5 ps, ``make report-physical`` on run
24). Second, routing took 67 ps from the data path: the nets of the select's
buffers grew from 20.7, 14.3 and 19.8 fF on the global-routing estimate to
29.2, 19.2 and 24.6 fF once extracted.

``scripts/rc_correlation.py`` fitted each layer's capacitance and
resistance per micron over the 95,940 routed signal nets of run 24 against
its extraction. The capacitance per micron lies within 0.91 to 1.20 of the
platform's figures (M2 0.93, M3 1.06, M4 0.91, M5 0.96, M6 0.91, M7 1.20),
so the estimates lose on length, not on the layer figures, and no
``set_wire_rc`` change was made. The resistance of M2 is 0.64 of the
platform's, which makes the estimates pessimistic there.

``scripts/endpoint_slacks.tcl`` on the hold stage and on the extracted
layout, compared by ``scripts/slack_correlation.py``, gives the spread that
the margins now follow:

.. table:: Extracted minus estimated slack over run 24's endpoints (ps)

   =========  =========  ======  =======  ======  ======  ======
   Check      Endpoints  Median  10%      5%      1%      Worst
   =========  =========  ======  =======  ======  ======  ======
   Setup, SS  20,293     +1.4    -20.0    -27.9   -47.2   -94.4
   Hold, FF   19,302     -0.8    -3.8     -7.5    -16.5   -37.0
   =========  =========  ======  =======  ======  ======  ======

The global-routing setup margin of 50 ps already lies past the first
centile. The hold stage's margin rose from 15 to 17 ps, the first centile,
and the ECO repairs the rest on the extracted layout.

2. Clock Tree Probes
====================

Each probe ran the tree builder on run 24's placement and measured the late
clock arrival at the 15,129 ``clk`` register pins at SS, on placement
estimates with M5 clock wires, before any pad.

.. table:: Tree builder probes on run 24's placement (ps)

   ===================================================  ===========  =====  =====  ======  =====  =====
   Probe                                                Delay bufs   Min    10%    Median  90%    Max
   ===================================================  ===========  =====  =====  ======  =====  =====
   Run 24's settings                                    178          475.2  518.3  543.9   594.3  617.0
   Macro clustering 16 sinks, 40 um                     138          415.3  510.1  593.8   626.4  673.1
   Delay buffer derate 0 or 0.5                         178          475.2  518.3  543.9   594.3  617.0
   Gates split beside their registers                   266          471.7  524.0  545.6   564.3  607.9
   Split, macro clustering 16 sinks, 40 um              188          413.4  478.5  532.6   559.3  581.2
   Split, gates drive registers directly (ICGx3)        232          381.4  437.6  490.9   529.3  588.9
   Split, direct, ``-no_insertion_delay``               0            351.7  403.2  421.1   457.8  511.3
   ===================================================  ===========  =====  =====  ======  =====  =====

Splitting a gate puts each run of at most 16 of its registers within 40 um
(half-perimeter) under a copy of the gate at the run's centre; 174 gates
gave 996 copies. With a tree of its own below each copy, the builder still
spent two levels of BUFx12 (50 ps) on 16 registers, so the copies drive
their registers directly and are sized to ICGx3. With ``-no_insertion_delay``
the builder keeps one tree from the root to the SRAMs, the gates and the
ungated registers and inserts no delay buffer. The worst path of run 24,
timed on that probe's tree, had +152.4 ps of slack against +72.2 ps.

3. Changes (Commit df96b9e)
===========================

- Clock tree: gates split and driven directly, one tree with
  ``-no_insertion_delay``, as section 2 gives; the pad rounds of the tree
  stage then balance the groups as before.
- The SE pin of any gate that the builder clones gets a buffer beside the
  clone (none were cloned with the gates split).
- The outline is a fixed setting of the floorplan (332.262 x 256.770 um),
  and the floorplan check holds the die to it.
- Hold margin 17 ps at the hold stage (section 1).
- The ECO stage routes from the unfilled routed database and keeps the
  result only when it routed clean and improved the worst slack (section 5).

4. Placement, Clock Tree, Global Routing and Hold (Run 28)
==========================================================

Placement repeated run 24's exactly (its report is unchanged) in 1,015 s on
a busier machine. The tree stage split 6 long leaves, and its three pad
rounds placed 911, 1,637 and 403 pads towards targets of 453.5, 449.1 and
466.5 ps. Hold repair after the tree needed 12,308 buffers (run 24: 18,042),
and the hold stage 3,761 (run 24: 5,700).

.. table:: Run 28 against run 24 before detailed routing (estimates, ps)

   =====================  ============  ============  ============  ============
   Figure                 Run 24 tree   Run 28 tree   Run 24 hold   Run 28 hold
                                                      stage         stage
   =====================  ============  ============  ============  ============
   Setup WNS at SS        +38.7         +41.0         +15.1         +8.0
   Hold WNS at SS         -40.8         -3.0          +16.0         +19.8
   Hold WNS at TT         -42.1         -15.3         +17.7         +21.4
   Hold WNS at FF         -43.7         -24.4         +9.2          +13.6
   Instances              108,746       105,351       114,515       109,193
   Cell area (um2)        13,938.8      13,780.7      14,371.0      14,074.5
   =====================  ============  ============  ============  ============

The hold stage's setup figure fell from +49.0 ps at global routing to +8.0
ps: its worst paths now start at the input ports ``left_data`` and
``right_data``, where three hold buffers in series (about 93 ps) meet the
port budget.

5. Detailed Routing (Run 28)
============================

Detailed routing at fourteen threads took 3,252 s (run 24: 4,208 s) and
ended with 0 violations, 1,003,745 vias and a memory peak of 38.0 GB.

.. table:: Run 28 router passes

   =====  ==========
   Pass   Violations
   =====  ==========
   0      29,133
   1      3,430
   2      2,241
   3      50
   4      0
   =====  ==========

The ECO stage extracted the routed layout first, and its figures before any
repair are the extracted ones:

.. table:: Run 28 against run 24, routed and extracted (ps)

   ==================  ==========  ==========
   Figure              Run 24      Run 28
   ==================  ==========  ==========
   Setup WNS at SS     -26.4       +4.2
   Hold WNS at SS      +3.9        +7.0
   Hold WNS at TT      -3.9        +9.2
   Hold WNS at FF      -14.8       +0.2
   Slew misses         1 pin       1 pin
   ==================  ==========  ==========

The one slew miss is the input of ``place11329`` at 331 ps against 320 ps
at SS. Clock-pin slew at TT, read on the same extraction, is 49.8 ps at
most over the 15,394 register clock pins (limit 60 ps).

6. ECO on the Routed Database (Run 29)
======================================

The ECO stage read run 28's routed database before fill and repaired it on
extracted parasitics. Its repairs were the same in each try: two buffers on
the one slew miss, 12 threshold-voltage swaps for setup (+4.2 to +10.9 ps at
SS) and 69 hold buffers for the 57 endpoints inside the 10 ps margin (+0.2
to +10.0 ps at FF, on the repair's own count). The stage then tore 173 nets
and kept the wires of 101,959.

- With the extraction in the ECO's own session, the router stood at
  1,126,968 violations at 20% of its first pass, as in run 26:

  ::

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 10% with 0 violations.
          Completing 20% with 1126968 violations.

  A probe on run 24's routed database had torn six nets, with no
  extraction and no repair, and stood at 479 violations at 20% and 506 at
  30%. The extraction was the one step that the probe lacked, so the stage
  now extracts in a child session (``flow/extract.tcl``) and reads its SPEF.
- With that change (two tries stopped at once on a missing Liberty unit in
  the child and a missing wire RC in the parent), the router drew the torn
  nets cleanly: 598 violations at 20%, 1,595 after its first pass, which took
  19 minutes at eight threads, and 1,357 at 20% of the second. Each pass
  walks the whole block, so the route would have taken most of another hour,
  and the try was stopped.
- The stage therefore swaps first, in place: the driver of each net over
  its slew or capacitance limit takes the SLVT cell of the same outline and
  pins, and cells are added and routed only where a miss is left. On run 28
  one swap (``place11330``, BUFx2 LVT to SLVT) cleared the one slew miss,
  and no miss was left, so nothing was routed.

.. table:: Run 29, the ECO's report (``reports/6_3_eco_changes.rpt``)

   ========================  =====
   Figure                    Value
   ========================  =====
   Cells added               0
   Cells swapped in place    1
   Nets routed again         0
   Router violations         0
   Worst slack, ps           +0.2
   Slew and cap misses       1, then 0
   Result taken              yes
   ========================  =====

The routed repair path stays in the stage for a miss that a swap cannot
clear, and is slow on this block, so a routed layout that needs it is better
routed again from the hold stage with the cause fixed.

7. Clock Tree Before and After
==============================

``make report-physical`` reads the final layout with its extraction and
prints the late clock arrival at every register clock pin, OCV derates
included, by unit and by whether a clock gate lies above the pin
(``runs/excerpts/clock_run24_*.txt`` and ``clock_run29_*.txt``). Run 24 is
the layout of commit 2f67640 and run 29 the ECO's layout on run 28.

.. table:: Clock latency at the register clock pins, run 24 and run 29 (ps)

   ============================  ===============  ===============  ===============  ===============
   Group                         Run 24, SS       Run 29, SS       Run 24, FF       Run 29, FF
   ============================  ===============  ===============  ===============  ===============
   All 15,129 ``clk`` flops      504.0 to 595.7   394.0 to 465.2   297.1 to 362.6   233.6 to 292.5
   Mean                          545.5            420.1            327.5            253.5
   Skew (max - min)              91.7             71.2             65.5             58.9
   22 SRAM clock pins            441.4 to 570.8   303.9 to 406.3   287.5 to 350.0   190.7 to 260.0
   ``g_slice``, gated (6,120)    508.3 to 580.9   398.8 to 452.5   300.7 to 350.5   241.6 to 281.1
   ``u_row_store``, gated        504.0 to 580.3   394.7 to 465.2   302.8 to 355.5   233.6 to 292.5
   ``u_row_store``, ungated      543.4 to 580.1   400.5 to 448.2   324.0 to 362.6   238.5 to 269.5
   ``u_scanline``, gated         514.4 to 523.8   399.9 to 427.9   308.1 to 316.2   236.0 to 256.6
   ``u_region_sum``, gated       538.7 to 561.3   401.0 to 428.7   318.8 to 338.5   240.4 to 253.8
   ``u_arm_builder``, gated      534.8 to 595.7   399.6 to 438.7   319.8 to 360.1   241.5 to 264.9
   ============================  ===============  ===============  ===============  ===============

The insertion delay fell by 125 ps at SS and 74 ps at FF, and with it the
latency that launch and capture do not share. The spread over the whole
block fell less, to 71.2 ps at SS, and stays above the 40 ps aimed at: the
row store's gated registers still span 70.5 ps, from registers on the
tree's first leaves to those behind the pads of the latest groups. The
registers that exchange data within a unit lie closer, 14 to 54 ps at SS in
every unit but the row store.

8. Whole Sign-off Run (Run 30)
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit
9b0789b built the final stage, GDS and views from run 29's ECO database,
ran the sign-off command in one pass, both modes, every corner and every
group, with signoff/pending empty, and then the own checks. The command took
5,780 s and ended:

::

    SIGNOFF PASS cbca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Run 30 against run 27, the sign-off figures

   ===========================  ==================  ==================
   Figure                       Run 27 (run 24)     Run 30 (run 29)
   ===========================  ==================  ==================
   Setup WNS at SS, func        -26.4 ps            +4.2 ps
   Setup WNS at TT, FF, func    n/a                 +177.9, +239.5 ps
   Hold WNS at SS, TT, FF       n/a, -3.9, -14.8    +5.2, +9.2, +0.2 ps
   Slew misses                  1 pin               none
   Clock-pin slew at TT         57.6 ps             49.8 ps
   Port-register skew, clk, SS  35.4 ps             23.8 ps
   Clock skew, clk              91.7 ps             66.5 ps
   Standard cells               103,627             98,305
   Cell area                    14,054.2 um2        13,757.7 um2
   Utilization                  56.66%              56.30%
   Wire                         846,749 um          827,825 um
   Static IR drop, VDD and VSS  0.87%, 0.84%        1.03%, 1.20%
   Power at TT, workload        117.9 mW            121.8 mW
   SLVT share                   6.71%               7.07%
   ===========================  ==================  ==================

The worst hold figure at FF, +0.2 ps, lies at the write data of the
left-colour SRAM ``u_row_store.g_colour[0]`` and rests on the SRAM's
typical-only view, so it is an estimate. The drop rose with the tree's
buffers: the worst points of both rails are clock buffers
(``clkbuf_4_13_0_clk`` and ``clkbuf_leaf_81_clk``). Power and drop take the
macros' power as configured and are estimates. The slack check's run time
and the rest are in ``build/signoff/cbca/report.json``; the 21 figures that
``--record`` keeps are in runs/signoff.csv.

The own checks then passed on the same layout (``runs/excerpts/run30_signoff.txt``):
the floorplan check (11 items, the outline among them), the Vt mix (7.07%
SLVT), the scan shift through all 16 chains (with the copy whose SI links are
traded failing as it must), the four-state reset check (31 items), the IR
drop at the monitor (0.18% and 0.09%), the physical report at SS and FF, the
monitor report (hold at FF 27.2 ps at least), the testbench's right-luma
schedule check, the APB mutant proof, and the views check (17 items, the
models within 0.5 ps of flat timing at every corner, with the damaged copy
failing as it must). ``make signoff`` ended with "signoff: the command and
every own check passed".

The run reused the synthesized netlist of run 24, whose inputs had not
changed, and every later stage was built from the committed scripts. The
rebuild from a clean checkout with build/ empty has not been run with this
flow.

9. Clean Rebuild, Stopped
=========================

A clean clone of commit 019b611 with an empty build folder started ``make
signoff THREADS=8 SIGNOFF_JOBS=8`` after run 30. Its placement and tree
stage reports equal run 28's line for line, and its stage hashes equal run
28's, but global routing did not repeat: setup +49.4 ps and hold -23.7 ps
at FF with 105,431 instances, against +49.0 ps, -24.2 ps and 105,432 in run
28. The probe run of section 2, on the earlier script with the same
settings, gave the clean clone's figures, so run 28's global routing is the
one that differs. The hold stage then ended at +7.4 ps setup and +12.0 ps
hold at FF (run 28: +8.0 and +13.6). A run from a clean checkout therefore
need not reproduce run 29's layout, whose hold margin at FF is 0.2 ps, and
its sign-off must be judged on its own. The rebuild stopped in detailed
routing, with the session, and was not resumed. The release rebuild that
replaced it is recorded in *Release 1.0, Runs 31 to 34*.
