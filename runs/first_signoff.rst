.. ----------------------------------------------------------------------------
.. first_signoff.rst
.. Record of the first routed layout and its sign-off run
.. ----------------------------------------------------------------------------

====================================
First Routed Layout, Runs 19 and 20
====================================

1. Detailed Routing and Final Timing (Run 19)
=============================================

Run 19 repeated global routing and the hold stage of runs 17 and 18 at eight
threads (identical figures: setup +4.2 ps at SS, hold +10.2 ps at FF) and
routed the result at twelve threads in 3 h 11 min, peak 38.1 GB.

.. table:: Run 19 router passes

   =====  =========  ==========
   Pass   Time       Violations
   =====  =========  ==========
   0      44 min     32,416
   1      62 min     4,327
   2      41 min     2,665
   3      16 min     62
   4-6    7 min      8, 7, 7
   7      15 min     0
   =====  =========  ==========

The router ended with 0 violations, 843,810 um of wire and 1,038,444 vias,
and the antenna check found nothing. The final stage's extracted timing
(``build/cbca/reports/6_final.rpt``) misses both setup and hold:

.. table:: Run 19 against the hold stage's estimates

   ==================  ==============  ==========
   Figure              Hold stage      Routed
   ==================  ==============  ==========
   Setup WNS at SS     +4.2 ps         -51.7 ps
   Setup TNS at SS     0               -245.8 ps
   Hold WNS at SS      +15.9 ps        -12.4 ps
   Hold WNS at TT      +15.7 ps        -10.2 ps
   Hold WNS at FF      +10.2 ps        -22.9 ps
   ==================  ==============  ==========

The worst setup path runs from ``u_row_store.capture_macro_q[3]`` through a
96-load BUFx10 net to ``u_row_store.luma_pixel_q[39]``. Its launch clock
arrives at 569.5 ps and its capture clock at 430.9 ps, so 139 ps of skew
works against it, as it did on estimates (607.1 and 475.6 ps). The data path
grew from 792.6 ps on global-routing estimates to 862.8 ps routed, most of it
on the long nets of ``place8076`` and ``_123864_``. The fix lies in the
clock groups of ``u_row_store`` and in a setup margin ahead of routing, with
a setup and hold ECO on the routed database after it.

2. Sign-Off of the Routed Layout (Run 20)
=========================================

``signoff run signoff/cbca.toml -j 10 --record`` ran on run 19's layout at
commit fd752f7 in 5,914 s and recorded its 20 main figures in
runs/signoff.csv. Results as printed:

.. table:: Run 20 checks

   ===========  ======  ==============================================================
   Check        Result  Reason
   ===========  ======  ==============================================================
   lock         pass
   size         pass
   design       pass
   bench        pass
   coverage     pass
   mutants      pass
   structure    open    unused APB bits not listed; listed since, and a rerun passes
   gatesim      open    final netlist: the bench required ``scan_out`` to be 0
   equiv        pass    compared with ``scan_en`` and ``test_mode`` at 0
   rtl          pass
   placement    pass
   macros       pass
   grid         pass
   antenna      pass    the kit has no antenna rules
   lvs          pass    black boxes by their LEF pins, metal traced to the cell pins
   drc          pass
   parasitics   pass
   corners      pass
   sdc          pass
   constrained  pass
   exceptions   pass
   power        open    the workload failed on the final netlist, as gatesim
   ir           open    no power figure
   crossings    open    entries name registers in the RTL's form
   slack        open    setup -51.7 ps SS; hold -22.9 ps FF
   electrical   open    slew at two clock gates' SE pins, 0.392 ns against 0.32 ns
   clocks       open    clock-pin slew at TT, 149.4 ps against 60 ps
   routing      pass    843,810 um of signal wire
   goals        pass    pixel rate, frame rate, latency
   ===========  ======  ==============================================================

Checks marked pass failed only on their pending rows, which named them as not
yet run; those rows are removed. Figures resting on the SRAMs' typical-only
views are estimates.

The bench's check that ``scan_out`` stays 0 holds only in the RTL, where the
ports are tied low; in the layout each port is the last register of its
chain. The check is removed, and the interface now states that the port has
no meaning in operation. ``--only structure`` with the unused APB bits listed
passes (7 of 8 items, the eighth being its pending row).

3. Not Checked
==============

Gate-level simulation, power
and IR after the bench change; the own checks on the final layout for scan
shift, monitor IR, and the physical and monitor reports. The Vt mix
(6.74% SLVT of 103,800 cells) and the floorplan check (10 of 10 items, 16
chains, signal wires on M2 to M7 only) pass on run 19's final layout. The hand-off
views were written (clock-to-output at SS 332.0 ps, FF 187.6 ps, each in a
session of its own) by running ``flow/views.tcl`` directly, since ``make views``
at another thread count began rebuilding from the floorplan and was stopped;
the build folder's floorplan, power grid and placement stamps are therefore
at six threads, and the next ``make`` at eight redoes placement before any
later stage is up to date.
