.. ----------------------------------------------------------------------------
.. third_layout.rst
.. Record of the third routed layout and its sign-off run
.. ----------------------------------------------------------------------------

=============================================
Third Routed Layout, Runs 24, 26 and 27
=============================================

1. Changes from Run 22
======================

Run 25, the whole sign-off run on run 22's layout (runs/second_layout.rst,
section 7), left three checks open: setup by 13.9 ps at SS and hold by 16.7
ps at FF, slew over 0.32 ns at 116 pins, and clock-pin slew at TT over 60 ps
at 168 register clock pins, every one of them on a leaf net whose pins span
more than 75 um. Run 24 rebuilt the layout from synthesis at eight threads
with these changes (commit 2f67640):

- Long leaves: after the tree, each clock net that a buffer drives and whose
  pins span more than 70 um (half-perimeter of their bounding box) has its
  registers sorted along the longer side and split into runs of at most 70
  um, each under a BUFx12 of its own at the run's centre
  (``build/cbca/reports/5_cts_split.rpt`` lists them).
- Clock pads are legalized inside each pad round before the arrivals are
  measured, so that the next round sees where the pads stand; in run 21 the
  legalization after the rounds moved one group's clock 34 ps.
- Global routing's repair_design keeps 25% of the slew limit and 20% of the
  capacitance limit free, since the pins over the slew limit once extracted
  were under it on the global-routing estimates.
- The ECO stage runs at eight threads of its own (``ECO_THREADS``), since
  its router ran out of memory at fourteen beside a sign-off run (run 23).
- The ECO stage draws again only the nets whose pins changed and the nets
  of new and resized cells, and keeps the wires of every other net; in run
  23 it tore every net of every changed cell, clock and scan-enable nets
  included (2,127 nets). Section 4 tells what its router then did.

2. Placement, Clock Tree, Global Routing and Hold (Run 24)
==========================================================

Placement repeated run 22's exactly (setup +4.6 ps at SS, ideal-clock hold
-16.3 ps at FF) in 825 s. The clock tree stage split 70 leaves with 132
BUFx12 (spans of 70 to 105 um, 5 to 15 registers each), and its pad rounds
placed 134, 99 and 42 BUFx2 pads of about 20 ps towards targets of 594.4 to
596.9 ps. Global routing repaired 54 slew and 1 capacitance violations with
68 buffers and 19 resizes inside its new margins.

.. table:: Run 24 against run 22 before detailed routing (estimates)

   =====================  ==============  ==============  ==============  ==============
   Figure                 Run 22 tree     Run 24 tree     Run 22 hold     Run 24 hold
                                                          stage           stage
   =====================  ==============  ==============  ==============  ==============
   Setup WNS at SS        +38.3 ps        +38.7 ps        -0.4 ps         +15.1 ps
   Hold WNS at SS         -58.7 ps        -40.8 ps        +15.4 ps        +16.0 ps
   Hold WNS at TT         -58.9 ps        -42.1 ps        +16.6 ps        +17.7 ps
   Hold WNS at FF         -57.0 ps        -43.7 ps        +1.9 ps         +9.2 ps
   Instances              108,707         108,746         114,409         114,515
   Time                   650 s           641 s           386 s           434 s
   =====================  ==============  ==============  ==============  ==============

Global routing ended with no overflow and 994,550 um of estimated wire
(setup +49.8 ps at SS) in 283 s; the hold stage inserted 5,700 buffers.

3. Detailed Routing (Run 24)
============================

Detailed routing at fourteen threads took 4,208 s and ended with 0
violations, 1,036,962 vias and a memory peak of 38.8 GB.

.. table:: Run 24 router passes

   =====  =========  ==========
   Pass   Time       Violations
   =====  =========  ==========
   0      19 min     31,988
   1      21 min     4,414
   2      15 min     2,897
   3      8 min      83
   4      2 min      10
   5-6    1 min      7, 7
   7      2 min      0
   =====  =========  ==========

The final stage's extracted timing (``build/cbca/reports/6_final.rpt``):

.. table:: Run 24 against run 22, routed and extracted

   ==================  ==========  ==========
   Figure              Run 22      Run 24
   ==================  ==========  ==========
   Setup WNS at SS     -11.2 ps    -26.4 ps
   Setup TNS at SS     -48.3 ps    -290.8 ps
   Hold WNS at SS      +8.0 ps     +3.9 ps
   Hold WNS at TT      +1.5 ps     -3.9 ps
   Hold WNS at FF      -16.7 ps    -14.8 ps
   ==================  ==========  ==========

Routing took 41.5 ps of setup from the hold stage's estimate (+15.1 ps),
against 10.8 ps in run 22. Fifty-nine endpoints miss setup, the worst on
paths from ``u_row_store.capture_macro_q[3]`` through its buffered
high-fanout select (fanouts of 41 and 32) to the colour registers
``u_row_store.g_colour_column[2].colour_q``: the launch clock arrives at
558.9 ps and the capture clock at 464.3 ps, so 94.6 ps of skew work against
the path. Hold misses at FF are scan links (``u_row_store.right_ce_q[4]``
at -14.8 ps) and ``g_slice[6]``'s item registers (-12.5 ps).

4. ECO on the Routed Database (Run 26)
======================================

``make eco`` read run 24's routed database, extracted it and repaired setup
(5 cells resized, 4 of them to a faster Vt) and hold (517 buffers, 512
endpoints inside the 10 ps margin, 41 by the repair's own count); its own
figures after the repair are +13.8 ps setup and +10.0 ps hold, before its
cells were routed. The stage tore 1,042 nets. It ran five times, and none
reached a routed database:

- At eight threads, the router stopped at the start of its first pass with
  DRT-1231: the pin ``SE`` of ``g_slice[3].u_cost_slice.g_item[3].item_q[2]``
  has no access point.
- With the nets of cells beside new cells torn too (2,403 nets) and that
  cell's nets torn after the error, the router passed that point and then
  read 961,129 guides, one set for every net: it drew every net again over
  the wires that stood, reached 2.1 million violations at 60% of the first
  pass and was stopped.
- With the guides of the 106,660 nets that keep their wires cleared (7,762
  guides left for the torn nets), at four threads beside the sign-off run of
  section 5, the router stopped again with DRT-1231 on the same pin, and the
  run was stopped when the machine's free memory fell to 5 GB (22 GB in the
  router). A fourth run, of the committed stage at eight threads beside a
  CI run, met the same error and was stopped the same way before its retry.
- A fifth run, of the committed stage alone at eight threads, met DRT-1231
  on the same pin, tore that cell's 5 nets, laid guides again (7,871 for the
  torn nets) and passed that point on its second attempt; its first pass
  then reached 1.16 million violations at 20% and 1.37 million at 30%, and
  it was stopped. Clearing the guides of the kept nets therefore did not
  stop the violations; their cause was not found.

A probe of the repaired placement found that nothing changed within 3 um
of that flop: its pins keep their nets, and no new or resized cell stands
near it. The committed stage therefore clears the guides of the nets that
keep their wires and, on DRT-1231, tears the nets of the pin's cell, lays
guides again by global routing and runs the router once more. That form
ran once, alone, and was stopped in its first pass with over a million
violations (the fifth run above): the stage does not yet give a routed
database. The final layout is run 24's routed database (``FINAL_FROM``
at its default, ``6_2_route``).

5. Whole Sign-off Run (Run 27)
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` rebuilt
nothing (every stage up to date from run 24), ran the sign-off command on
run 24's final layout in one pass, both modes, every corner and every
group, with the pending rows of run 25, and then the own checks. It took
4,721 s for the command. Verdict: SIGNOFF FAIL, with 25 checks passed,
``slack`` and ``electrical`` open and ``clocks`` failed.

.. table:: Run 27 sign-off checks

   ===========  ======  ==============================================================
   Check        Result  Figure or reason
   ===========  ======  ==============================================================
   lock         pass
   size         pass
   structure    pass    7 of 7 items
   design       pass
   bench        pass    ten runs, 110 s
   coverage     pass
   equiv        pass    compared with ``scan_en`` and ``test_mode`` at 0
   placement    pass    nearest tap at most 12.4 um from any cell (limit 30)
   lvs          pass    0 of 107,409 nets open, 0 shorts, 1,751 s
   grid         pass
   parasitics   pass
   corners      pass
   power        pass    117.9 mW at TT on the workload, 92.8 mW of it in macros
                        (estimate)
   crossings    pass    10 of 10 items
   gatesim      pass    ten tests from four starts on each netlist
   drc          pass    258 rules, 0 violations
   constrained  pass
   exceptions   pass
   sdc          pass
   mutants      pass    4 surviving mutants, the ones that doc/verification.rst lists
   rtl          pass    7 of 7 items, 3,945 s
   macros       pass
   ir           pass    VDD 0.87% (6.10 mV), VSS 0.84% (5.91 mV), ideal sources
   routing      pass    0 opens, 0 shorts, 0 violations, 846,749 um of wire
   goals        pass
   slack        open    setup -26.4 ps at SS, 34 of 35,065 endpoints; hold -14.8 ps
                        at FF, 45 endpoints, and -3.9 ps at TT, 1 endpoint
   electrical   open    slew over 0.32 ns at 1 pin (116 in run 25): the SE pin of
                        ``clone_1_u_row_store.g_column_gate[7]``, 0.346 ns at SS
   clocks       fail    clock-pin slew at TT 57.6 ps at most (limit 60), 0 of
                        15,393 pins over, port skew within its limits: the check
                        failed only because the pending row ``cbca:clocks`` held
                        nothing, and the row was removed after the run
   frozen       n/a     the configuration freezes nothing
   antenna      n/a     the kit has no antenna rules
   rebuilt      n/a     no [[rebuilt]] view is listed
   levels       n/a     no macro is a hardened block with a gds and no netlist
   faults       n/a     no [[fault]] is listed for this run
   record       n/a     21 figures were written to runs/signoff.csv, not compared
   ===========  ======  ==============================================================

With the row removed, ``signoff run signoff/cbca.toml --only clocks`` on
the same layout passed 16 of 16 items (1,571 s), so the clocks check now
passes and only ``slack`` and ``electrical`` stay open.

The long leaves' split closed the clock-pin slew: run 25 had 168 register
clock pins over 60 ps at TT, up to 122.7 ps. Global routing's slew margin
took the slew misses from 116 pins to one. The setup miss grew from 13.9 to
26.4 ps; its worst paths and their clock skew are in section 3.

The own checks that ``make signoff`` runs after the command all passed; the
target ended with a failure because the command's verdict was not SIGNOFF
PASS (``signoff: failed: signoff signoff-verdict``).

.. table:: Run 27 own checks

   ================  ======  =========================================================
   Check             Result  Figure
   ================  ======  =========================================================
   floorplan         pass    10 of 10 items, chains and signal layers M2 to M7
   vt_mix            pass    6.71% SLVT (6,957 of 103,627 standard cells)
   scan_chains       pass    16 chains shift, 0 to 14 on clk (1,008 or 1,009 flops),
                             15 on pclk (262); the copy with a swapped link fails
   xprop             pass    31 items, no control output unknown after reset
   monitor_ir        pass    VDD 0.171%, VSS 0.087% at the monitor's pins (at most 1%)
   physical report   done    utilization 56.66%; clk latency 504.0 to 595.7 ps, mean
                             545.5 ps, skew 91.7 ps; SRAM clock latency 441.4 to
                             570.8 ps; pclk skew 17.0 ps
   monitor report    done    setup and hold met at SS and FF in both modes, hold at
                             FF 46.3 ps at least
   ================  ======  =========================================================
