.. ----------------------------------------------------------------------------
.. second_layout.rst
.. Record of the second routed layout and its sign-off checks
.. ----------------------------------------------------------------------------

==========================================
Second Routed Layout, Runs 21 to 23 and 25
==========================================

1. Changes from Run 19
======================

Run 19 missed setup by 51.7 ps and hold by 22.9 ps once routed, after +4.2
ps and +10.2 ps on global-routing estimates, and run 20 found slew over the
limits at 337 register clock pins (TT) and at the SE pins of two cloned clock
gates. Run 21 rebuilt the layout from synthesis at eight threads with these
changes (commit 2a4c1f7):

- Clock pads: a leaf whose buffer drives only the group's registers is padded
  ahead of that buffer, so that the tree's BUFx12 still drives the registers.
  In run 19 a BUFx2 pad drove whole leaves, which set the TT clock-pin slew
  of 149.4 ps. Leaves that also drive SRAMs or gates are padded at their
  registers with a BUFx12.
- Margins: setup 40 ps at the clock tree stage and 50 ps at global routing
  (10 and 5 before), since extraction lost 56 ps against the estimates. A
  hold margin of 30 ps in the hold stage (15 before) was tried in run 21 and
  given up (section 3).
- repair_design at global routing runs with ``test_mode`` and ``scan_en``
  free of case analysis, so that the SE nets of the clock gates, which
  ``scan_en`` drives, are repaired for slew; placement already did so.

2. Placement, Clock Tree and Global Routing (Run 21)
====================================================

Placement repeated run 17 exactly (setup +4.6 ps, 88,026 instances, 53.9%
utilization) in 859 s at eight threads, against about 2,100 s at four.

The pad rounds placed 135, 138 and 29 pads towards targets of 594.3 to
596.1 ps, two of them BUFx12 at mixed leaves. The stage took 650 s.

.. table:: Run 21 clock tree and global routing

   =====================  ===============  ==============
   Figure                 Clock tree       Global routing
   =====================  ===============  ==============
   Setup WNS at SS        +38.3 ps         +50.3 ps
   Setup TNS at SS        0                0
   Hold WNS at SS         -58.7 ps         -55.8 ps
   Hold WNS at TT         -58.9 ps         -44.8 ps
   Hold WNS at FF         -57.0 ps         -38.2 ps
   Instances              108,707          108,740
   Cell area              13,916 um2       13,925 um2
   Overflow               n/a              0
   Wire length            n/a              991,231 um
   Time                   650 s            217 s
   =====================  ===============  ==============

The clock tree stage's hold repair inserted 7,581 buffers and stopped at
-58 ps (RSZ-0064), as in run 17. Global routing repaired 20 slew nets with 32
buffers and met its 50 ps setup margin by resizing 147 cells.

The worst path of run 19 starts at ``u_row_store.capture_macro_q`` on the
register branch of the tree and ends at ``u_row_store.luma_pixel_q`` behind
the clock gate ``u_row_store.u_active_gate``. Right after the pads the gate's
registers arrived at 562 to 571 ps; after the legalization that follows, at
528 to 537 ps, since the gate's clock output delay fell from 38.7 to 21.9 ps
once the pads beside it were legalized. The pads are thus measured before
their cells are legal. Every path between the register branch and a gated
branch also carries the 5% OCV of the whole insertion delay, since the two
branches part at the root and the register branch starts with a chain of
eleven delay buffers (270 ps) from the tree builder.

3. Hold Stage at 30 and 15 ps (Runs 21 and 22)
==============================================

Run 21's hold stage aimed at 30 ps. The repair found 19,836 endpoints inside
the margin, ran 62 minutes, inserted 14,237 buffers and stopped at -13.3 ps
against its margin (RSZ-0064). After the incremental routing of their nets
hold was -14.0 ps at FF and setup -6.0 ps at SS: the new buffers on the pixel
inputs' paths to ``u_input``'s ``hold_terms_q`` registers, whose clock
arrives 70 ps before the mean that the port budgets count from, took their
setup. The database was not routed. Run 22 repeated the stage at 15 ps, the
margin of run 18, and routed it.

.. table:: Hold stage, run 21 at 30 ps against run 22 at 15 ps

   =====================  ==============  ==============
   Figure                 Run 21          Run 22
   =====================  ==============  ==============
   Hold buffers           14,237          4,189
   Setup WNS at SS        -6.0 ps         -0.4 ps
   Setup TNS at SS        -25.4 ps        -0.4 ps
   Hold WNS at SS         +18.8 ps        +15.4 ps
   Hold WNS at TT         -3.9 ps         +16.6 ps
   Hold WNS at FF         -14.0 ps        +1.9 ps
   Instances              130,175         114,409
   Time                   3,725 s         386 s
   =====================  ==============  ==============

Run 22's one setup miss on estimates is the input path from
``right_data[12]`` to ``u_input.g_stream[1].hold_terms_q[42]``, which carries
five hold buffers.

4. Detailed Routing and Final Timing (Run 22)
=============================================

Detailed routing at fourteen threads took 3,861 s, against 11,461 s for run
19 at twelve, and ended with 0 violations, 843,664 um of wire and 1,035,921
vias, at a peak of 38.9 GB.

.. table:: Run 22 router passes

   =====  =========  ==========
   Pass   Time       Violations
   =====  =========  ==========
   0      16 min     31,705
   1      22 min     4,127
   2      13 min     2,540
   3      7 min      68
   4-5    2 min      2, 2
   6      1 min      0
   =====  =========  ==========

The final stage's extracted timing (``build/cbca/reports/6_final.rpt``):

.. table:: Run 22 against run 19, routed and extracted

   ==================  ==========  ==========
   Figure              Run 19      Run 22
   ==================  ==========  ==========
   Setup WNS at SS     -51.7 ps    -11.2 ps
   Setup TNS at SS     -245.8 ps   -48.3 ps
   Hold WNS at SS      -12.4 ps    +8.0 ps
   Hold WNS at TT      -10.2 ps    +1.5 ps
   Hold WNS at FF      -22.9 ps    -16.7 ps
   ==================  ==========  ==========

Seven endpoints miss setup: ``u_row_store.ahead_column_q[0]`` to the
``census_q[7]`` registers of four census slices (-11.2 ps worst) through its
high-fanout select, and the pixel inputs to ``hold_terms_q`` (-10.7 ps).
Ten endpoints miss hold at FF, nine of them write data into the right-row
SRAM ``u_row_store.g_right[2].u_right_row.u_macro`` from
``g_slice[2].u_cost_slice`` (-16.7 ps worst, SRAM paths are estimates).

The physical report of the final layout (``make report-physical``, SS with
the final SPEF):

.. table:: Run 22 final layout

   ===========================  =============================================
   Figure                       Value
   ===========================  =============================================
   Utilization                  56.62% (cells, taps and macros over the core)
   Standard cells               103,521, 14,021.6 um2
   Fill                         1,013,998 cells
   Clock latency, clk           485.2 to 594.3 ps, mean 544.7 ps
   Skew, clk                    109.0 ps (maximum less minimum latency)
   SRAM clock latency           431.7 to 578.2 ps
   Clock latency, pclk          168.2 to 186.2 ps, skew 18.0 ps
   ===========================  =============================================

5. Checks of the Routed Layout (Run 22)
=======================================

The sign-off command ran on run 22's layout in five parts, each with
``--only`` and a folder of its own, at commit 75aa584 with the crossing
entries and pending rows of this session:

.. table:: Run 22 sign-off checks

   ===========  ======  ==============================================================
   Check        Result  Figure or reason
   ===========  ======  ==============================================================
   structure    pass    7 of 7 items, 3 listed constant outputs and 11 unread inputs
   crossings    pass    10 of 10 items, every synchronizer, qualified and reset entry
   power        pass    117.8 mW at TT on the workload run, 92.8 mW of it in macros
   ir           pass    VDD 1.14% (7.97 mV), VSS 0.90% (6.32 mV), ideal sources
   gatesim      pass    20 of 20: ten tests from four starts on each netlist
   size         pass
   equiv        pass    compared with ``scan_en`` and ``test_mode`` at 0
   rtl          pass    7 of 7 items, 1,214 s
   placement    pass
   macros       pass
   grid         pass
   lvs          pass
   drc          pass
   routing      pass    843,660 um of signal wire
   antenna      n/a     the kit has no antenna rules
   goals        error   not judged: its figures come from the bench, which that run
                        left out (run 20 passed it on the same RTL)
   parasitics   pass
   corners      pass
   constrained  pass
   sdc          pass
   exceptions   pass
   slack        open    setup -13.9 ps at SS (9 endpoints); hold -16.7 ps at FF (49)
   electrical   open    slew over 0.32 ns at 116 pins at SS, worst 0.424 ns
   clocks       open    clock-pin slew at TT up to 122.7 ps against 60 (168 pins)
   ===========  ======  ==============================================================

The power and drop rest on the macro power that the configuration states
and are estimates. The function group (lock, design, bench, coverage,
mutants), which judges the RTL and bench and not the layout, was not run on
this layout; CI runs it on every landing. Structure and crossings come from
the printed results of a run that was stopped after them, to free memory
for the ECO (section 6); the timing checks were run again in a run of their
own.

The checks that run 22's layout missed out of run 20's list are the
function group alone, so every layout, logic and timing check has now run on
it; ``goals`` needs a whole run with the bench.

The own checks on run 22's final layout:

.. table:: Run 22 own checks

   ================  ======  =========================================================
   Check             Result  Figure
   ================  ======  =========================================================
   scan_chains       pass    16 chains shift, 0 to 14 on clk (1,008 or 1,009 flops),
                             15 on pclk (262); the copy with a swapped link fails
   vt_mix            pass    6.84% SLVT (7,078 of 103,521 standard cells)
   floorplan         pass    10 of 10 items, chains and signal layers M2 to M7
   monitor_ir        pass    VDD 0.171%, VSS 0.087% at the monitor's pins (at most 1%)
   physical report   done    utilization 56.62%, clock skew 109.0 ps (section 4)
   monitor report    done    setup and hold met at SS and FF in both modes
   ================  ======  =========================================================

The slew misses show what global routing's estimates hide: the clone of the
column gate 7 and the 78 loads of ``net12335`` were under 0.32 ns there and
are over it extracted, so global routing's repair needs a slew margin. The
clock-pin slew now lies on mid-level nets of the gates' own trees (13 loads
on ``clknet_2_1_0_u_input.g_stream[1].hold_clk``), not on pads.

6. ECO on the Routed Database (Run 23)
======================================

``make eco`` (commit 75aa584) read run 22's routed database, extracted it and
repaired setup and then hold with the extracted parasitics, inside
incremental global routing:

.. table:: Run 23 repairs, extracted figures

   ==================  ==========  ==========
   Figure              Before      After
   ==================  ==========  ==========
   Setup WNS at SS     -11.2 ps    +10.1 ps
   Hold WNS            -16.7 ps    +10.0 ps
   ==================  ==========  ==========

Setup took 12 resizes and 2 pin swaps; hold found 540 endpoints inside its
10 ps margin and added 531 BUFx2 (the repair's own summary counts 40). The
stage counted 10 resized and 535 rewired cells and tore the wires of all
2,127 nets on the changed cells, clock and scan-enable nets included.

Its detailed route did not finish. The first attempt, beside a sign-off
timing run, was stopped by the kernel at 43 GB in the router's first pass
(10% done, no violation yet). A second, at six threads and outside ``make``,
was stopped by hand in the same pass to try a variant that tears only the
nets of the pins that changed. The variant's first start stopped on an error
of the script (a variable lost in the edit); its second tore 0 nets, which
shows that it did not find them, reached 1.36 million violations at 30% of
the first pass with 45 GB in use and was stopped. The variant was dropped
and the committed script is the first one. The routed database of run 22
therefore stays the final one (``FINAL_FROM`` at its default,
``6_2_route``). The router's first pass on the whole design used 36 GB at
fourteen threads in run 22, so the next attempt runs the ECO's router at
fewer threads, alone.

7. Whole Sign-off Run on the Routed Layout (Run 25)
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran the
sign-off command in one pass, both modes, every corner and every group, on
run 22's final layout (configuration of commit b944bde, layout of commit
75aa584), and then the own checks. Verdict: SIGNOFF OPEN, with 25 checks
passed, 3 open and 6 not applicable.

.. table:: Run 25 sign-off checks

   ===========  ======  ==============================================================
   Check        Result  Figure or reason
   ===========  ======  ==============================================================
   lock         pass
   size         pass
   structure    pass
   design       pass
   equiv        pass
   coverage     pass
   bench        pass    ten runs in 143 s
   lvs          pass
   crossings    pass
   placement    pass
   grid         pass
   gatesim      pass
   power        pass    117.8 mW at TT on the workload run (estimate)
   drc          pass
   parasitics   pass
   corners      pass
   mutants      pass    4 surviving mutants, the ones that doc/verification.rst lists
   rtl          pass    3,736 s
   constrained  pass
   exceptions   pass
   sdc          pass    4,315 s, the longest check of the run
   ir           pass
   routing      pass
   macros       pass
   goals        pass
   slack        open    setup -13.9 ps at SS, ``right_data[12]`` to
                        ``u_input.g_stream[1].hold_terms_q[42]``; hold -16.7 ps at FF
   clocks       open    clock-pin slew at TT up to 122.7 ps against 60 ps at 168 of
                        15,393 register clock pins (SRAM clock pins up to 153 ps)
   electrical   open    slew over 0.32 ns at 116 pins, as in section 5
   frozen       n/a     the configuration freezes nothing
   antenna      n/a     the kit has no antenna rules
   rebuilt      n/a     no [[rebuilt]] view is listed
   levels       n/a     no macro is a hardened block with a gds and no netlist
   faults       n/a     no [[fault]] is listed for this run
   record       n/a     21 figures were written to runs/signoff.csv, not compared
   ===========  ======  ==============================================================

The own checks that ``make signoff`` runs after the command all passed:
floorplan, Vt mix, scan shift through all 16 chains, the four-state reset
check, IR drop at the monitor, the physical report (clock latency 485.2 to
594.3 ps, mean 544.7 ps, skew 109.0 ps) and the monitor report (hold at FF
46.9 ps at least). The target ended with status 0 although the verdict was
OPEN, since the command itself ends with 0 on OPEN; the target now reads the
verdict line and fails unless it is SIGNOFF PASS.

Every register clock pin over the TT slew limit sits on a leaf net whose
pins span more than 75 um (half-perimeter of their bounding box), all of them
in gated trees: ``item_clk`` of the cost slices, ``hold_clk`` of
``u_input`` and ``capture_clk`` of the colour stage. The tree builder's
clustering leaves those leaves long, which sets the change of run 24: such
leaves are split under buffers of their own.
