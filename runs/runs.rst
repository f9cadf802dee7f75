.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of decisive runs
.. ----------------------------------------------------------------------------

===================
Agouti-CBCA Run Log
===================

1. Runs
=======

Each run that decided something is listed below, with its record. Slacks are
at SS (0.63 V, 100 C) with 5% OCV, 30 ps of setup uncertainty and, up to
placement, ideal clocks; from the clock tree on the clocks are propagated.
Hold is at FF. Figures come from the flow's own reports with placement or
global-routing parasitics, and cell counts are standard cells of the
synthesized netlist up to run 7 and instances of the layout after it.

.. table:: Decisive runs

   ===  ==================  =====  =======  ============  ======  ======  =======  ========  ======  ===================
   Run  Stage reached       LANES  Cells    Area um2      WNS ps  TNS ps  Hold ps  Overflow  DRC     Record
   ===  ==================  =====  =======  ============  ======  ======  =======  ========  ======  ===================
   1    synthesis           4      108,988  14,241        n/a     n/a     n/a      n/a       n/a     trial_synthesis.rst
   2    synthesis           2      85,216   11,214        n/a     n/a     n/a      n/a       n/a     trial_synthesis.rst
   3    placement           4      101,470  not recorded  +7.5    0.0     -17.4    n/a       n/a     placement.rst
   4    placement           2      78,303   not recorded  +24.5   0.0     -17.0    n/a       n/a     placement.rst
   5    testbench, 11 runs  4      RTL      n/a           n/a     n/a     n/a      n/a       n/a     early_sof.rst
   6    four-state reset    2      RTL      n/a           n/a     n/a     n/a      n/a       n/a     xprop_markers.rst
   7    placement, CI       2      77,119   10,480        +2.7    0.0     -16.4    n/a       n/a     placement.rst
   8    clock tree          2      n/a      not recorded  n/a     n/a     -516.7   n/a       n/a     clock_tree.rst
   9    clock tree          2      n/a      not recorded  -81.7   n/a     -123.5   n/a       n/a     clock_tree.rst
   10   clock tree          2      n/a      not recorded  n/a     n/a     n/a      n/a       n/a     clock_tree.rst
   11   clock tree, repair  2      109,588  not recorded  +11.0   0.0     -92.1    n/a       n/a     clock_tree.rst
   12   global routing      2      109,311  13,969        +5.3    0.0     -66.2    0         n/a     routing.rst
   13   detailed routing    2      109,311  not recorded  n/a     n/a     n/a      0         29,276  routing.rst
   14   hold repair trial   2      111,708  not recorded  +2.0    0.0     +15.0    n/a       n/a     routing.rst
   15   detailed routing    2      109,311  not recorded  n/a     n/a     n/a      0         0       routing.rst
   16   gate-level trial    2      77,119   10,480        n/a     n/a     n/a      n/a       n/a     routing.rst
   17   global routing      2      108,595  13,914        +5.1    0.0     -48.2    0         n/a     routing.rst
   18   hold stage          2      114,688  not recorded  +4.2    0.0     +10.2    n/a       n/a     routing.rst
   19   detailed routing    2      114,688  14,041        -51.7   -245.8  -22.9    0         0       first_signoff.rst
   20   sign-off, routed    2      114,688  14,041        -51.7   n/a     -22.9    n/a       n/a     first_signoff.rst
   21   hold stage trial    2      130,175  not recorded  -6.0    -25.4   -14.0    0         n/a     second_layout.rst
   22   detailed routing    2      114,409  14,022        -11.2   -48.3   -16.7    0         0       second_layout.rst
   23   ECO, not routed     2      n/a      not recorded  +10.1   0.0     +10.0    n/a       n/a     second_layout.rst
   24   detailed routing    2      114,515  14,054        -26.4   -290.8  -14.8    0         0       third_layout.rst
   25   sign-off, routed    2      114,409  14,022        -13.9   n/a     -16.7    n/a       n/a     second_layout.rst
   26   ECO, not routed     2      n/a      not recorded  +13.8   0.0     +10.0    n/a       n/a     third_layout.rst
   27   sign-off, routed    2      114,515  14,054        -26.4   n/a     -14.8    n/a       n/a     third_layout.rst
   28   detailed routing    2      109,193  13,758        +4.2    0.0     +0.2     0         0       fourth_layout.rst
   29   ECO, swap in place  2      109,193  13,758        +4.2    0.0     +0.2     n/a       0       fourth_layout.rst
   30   sign-off, routed    2      109,193  13,758        +4.2    n/a     +0.2     n/a       0       fourth_layout.rst
   31   detailed routing    2      109,190  13,757        -10.0   -18.5   -1.8     0         0       release.rst
   32   ECO, Vt swaps       2      109,190  13,757        +14.1   0.0     +3.2     n/a       0       release.rst
   33   sign-off, clean     2      109,190  13,757        +14.1   n/a     +3.2     n/a       0       release.rst
   34   release sign-off    2      109,190  13,757        +14.1   n/a     +3.2     n/a       0       release.rst
   35   sign-off, clean     2      109,243  13,761        +11.3   n/a     +2.1     n/a       0       release.rst
   36   hold stage          2      109,244  14,078        +7.4    0.0     +12.0    0         n/a     recovery.rst
   37   hold stage          2      96,807   13,185        +8.6    0.0     +5.0     0         n/a     recovery.rst
   38   hold repair probe   2      n/a      n/a           n/a     n/a     +5.0     n/a       n/a     recovery.rst
   39   repeat probes       2      109,244  14,078        +7.4    0.0     +12.0    0         n/a     recovery.rst
   40   gate-level times    2      109,244  n/a           n/a     n/a     n/a      n/a       n/a     recovery.rst
   41   CI, global place    2      77,203   n/a           n/a     n/a     n/a      n/a       n/a     recovery.rst
   42   routed, ECO         2      96,929   13,316        +48.9   0.0     -4.1     0         0       recovery_tree.rst
   43   pad probes          2      n/a      n/a           n/a     n/a     n/a      n/a       n/a     recovery_tree.rst
   44   hold stage          2      95,476   13,149        -1.8    -1.8    +11.9    0         n/a     recovery_tree.rst
   45   hold cell probe     2      n/a      n/a           n/a     n/a     n/a      n/a       n/a     recovery_tree.rst
   46   hold stage          2      97,210   13,096        +49.3   0.0     +10.9    0         n/a     recovery_tree.rst
   47   routed, ECO stop    2      97,210   13,096        +33.3   0.0     -4.1     0         0       recovery_tree.rst
   48   routed, ECO swaps   2      98,774   13,226        +34.8   0.0     +8.2     0         0       recovery_tree.rst
   49   sign-off, groups    2      87,886   12,909        +37.2   n/a     +8.2     n/a       n/a     recovery_tree.rst
   50   hold stage          2      98,364   13,177        +22.7   0.0     +11.0    0         n/a     recovery_tree.rst
   51   clean rebuild       2      98,364   13,177        +43.5   0.0     +6.2     0         0       release_1_1.rst
   52   sign-off, clean     2      87,476   12,861        +41.6   n/a     +6.2     n/a       0       release_1_1.rst
   53   release sign-off    2      87,476   12,861        +41.6   n/a     +6.2     n/a       0       release_1_1.rst
   54   clean rebuild       2      98,266   13,177        +27.2   0.0     +3.9     0         0       reset_repair.rst
   55   testbench, resets   2      RTL      n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   56   CI, failed design   2      76,993   n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   57   sign-off, rtl fail  2      87,378   12,860        +37.4   n/a     +3.9     n/a       0       reset_repair.rst
   58   rtl check, synth    2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   59   rtl check, 1.1      2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   60   rtl check, placed   2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   61   rtl check, tree     2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   62   rtl check, hold     2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   63   rtl check, final    2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   64   rtl check, swaps    2      netlist  n/a           n/a     n/a     n/a      n/a       n/a     reset_repair.rst
   65   release 1.2         2      87,378   12,860        +37.4   n/a     +3.9     n/a       0       reset_repair.rst
   66   rebuild to hold     2      98,000   13,162        +16.7   0.0     +11.1    n/a       n/a     reset_repair.rst
   ===  ==================  =====  =======  ============  ======  ======  =======  ========  ======  ===================

Areas are the standard-cell area of the netlist or layout that the cell count
describes, without the macros. For runs 12 and 17 it is the flow's own figure
at global routing, which includes the tap cells (about 316 um\ :sup:`2`).
From run 19 on it leaves out taps and fill, as sign-off records it in
runs/signoff.csv and the physical report prints it. Runs 19 and 20 take the
14,040.9 um\ :sup:`2` that run 20 wrote to runs/signoff.csv, since replaced
by the figures of later runs, and run 16 takes the 10,480 um\ :sup:`2` given
for the same 77,119-cell netlist in run 7. The synthesized area of runs 3 and
4 was not recorded. Their placed area was 15,367 um\ :sup:`2` of cells in
run 3 and 12,279 um\ :sup:`2` in run 4, against 12,096 um\ :sup:`2` in run
7, at 53.9 to 54.0% utilization over the core with the macros. After the
clock tree and its hold buffers it was 13,966 um\ :sup:`2` in run 12.

Run 13 had not finished its second pass, and its DRC figure is the router's
count after the first. Run 14 repaired hold on run 12's global-routing
database in a session of its own, so its figures are routed estimates. Run
15's DRC figure is the router's count after its last pass; the stage stopped
at the filler step and wrote no database. Run 16 ran the ten tests on the
synthesized netlist from four starts. Run 17 rebuilt the layout from the
floorplan with the SRAMs on the track grid, through global routing; its hold
figure is before the hold stage. Run 18 repaired hold on run 17's global
routing with incremental routing of the new nets; its figures are
global-routing estimates.
Run 21 rebuilt the layout from synthesis with the changes of commit 2a4c1f7
and tried a 30 ps hold margin, which was given up before routing; run 22
repeated its hold stage at 15 ps and routed it (commit 75aa584). Run 23's
figures are the ECO's own, on extracted parasitics before its cells were
routed; its detailed route did not finish. Figures on
SRAM paths rest on the typical-only SRAM views and are estimates.
Run 24 rebuilt the layout from synthesis with the changes of commit 2f67640
and routed it; run 25 is the whole sign-off run on run 22's layout and run
27 the one on run 24's. Run 26's figures are the ECO's own on run 24, before
its cells were routed; its router did not finish.
Run 28 rebuilt the layout from the floorplan with the clock tree of commit
df96b9e and routed it (commit 2681982 for the ECO that read it); its
figures are those of the ECO's extraction before any repair, and its
instance count is the layout's before fill, as is run 29's. Run 29 is the
ECO on run 28, which swapped one driver in place (commit 9b0789b).
Run 31 rebuilt the layout from a clean clone of commit cad0925 with an
empty build folder, through detailed routing; its figures are the ECO's
extraction before any swap. Run 32 is its ECO, which swapped 46 cells to
another threshold voltage and routed nothing. Run 33 is the sign-off
command of that ``make signoff``, and run 34 the release run of the command
(``--release``) on the same build. Their area is sign-off's, which a swap
does not change.
Run 35 is a second clean ``make signoff`` of the release, whose gate-level
check timed out; its instance count is the hold stage's and its other
figures are its sign-off's. Run 36 rebuilt the release from a clean clone
through the hold stage, and run 37 ran the changed tree, global routing and
hold stages on run 36's lower tree database; their area is the flow's own
figure with taps, above sign-off's standard-cell area. Run 38 probed the
hold repair's cells on run 37's tree database, run 39 repeated run 36's
global routing and hold stage, and run 40 timed the gate-level runs on run
36's netlists. Run 41 is ``.ci/run`` with its flow stopped at global
placement, whose cell count is the standard cells of its placement.
Run 42 is a clean ``make signoff`` of commit 3d88400, whose figures are
the ECO's extraction of the routed layout before any change, and run 46
one of commit 927f568, stopped in detailed routing. Both areas are the
flow's own figure after the hold stage. Run 43 probed the tree stage's pads on run 36's lower tree,
run 44 ran the changed tree, global routing and hold stages on run 42's
placement, and run 45 repeated the tree stage's hold repair on run 42's tree
with another delay cell.
Run 49 is the sign-off command on run 48's final layout in two groups of
checks (``--only``); its cell count and area are sign-off's. Run 50 ran the
tree, global routing and hold stages of commits eee64d5 to 1fdeb92 on run
47's lower tree, and its figures are the hold stage's, with the flow's own
area. Run 51 is the clean ``make signoff`` of release 1.1 through the
views; its instance count and area are the hold stage's (flow area) and its
slacks the ECO's extraction of the routed layout. Run 52 is that command's
sign-off run and run 53 the release run (``--release``) on the same build,
with sign-off's standard-cell area.
Run 54 is the clean ``make signoff`` of the reset repair (commit aceef44)
through the views; its instance count and area are the hold stage's (flow
area) and its slacks the ECO's extraction of the routed layout before any
change. Run 55 is the testbench's reset runs on the RTL before and after
the repair, run 56 ``.ci/run`` of commit c6a6451, stopped by the sign-off's
design check, whose cell count is its global placement's, and run 57 the
sign-off step of run 54, with sign-off's standard-cell area. Runs 58 and
59 are the sign-off's ``rtl`` check alone on the synthesized netlists with
scan of the repair and of release 1.1, and runs 60 to 62 the same on run 54's
placed, tree and hold stage databases.
Run 63 is the same check alone on run 54's final database, and run 64 on
its hold stage database with the ECO's four swaps made by script.
Run 65 is the sign-off step of run 54's build with the release bars, run
by ``make signoff`` at commit 2b780f9 with sign-off's standard-cell area.
Run 66 is a rebuild of the same flow inputs from an empty folder through
the hold stage, with the hold stage's figures.
