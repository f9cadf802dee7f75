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
at SS (0.63 V, 100 C) with 5% OCV, 30 ps of setup uncertainty and ideal
clocks, from the flow's own report at placement; hold is at FF. No run has
reached global routing yet, so overflow and DRC counts are not available.
Cell counts are standard cells of the synthesized netlist.

.. table:: Decisive runs

   ===  ==================  =====  =======  ======  ======  =======  ========  ===  ===================
   Run  Stage reached       LANES  Cells    WNS ps  TNS ps  Hold ps  Overflow  DRC  Record
   ===  ==================  =====  =======  ======  ======  =======  ========  ===  ===================
   1    synthesis           4      108,988  n/a     n/a     n/a      n/a       n/a  trial_synthesis.rst
   2    synthesis           2      85,216   n/a     n/a     n/a      n/a       n/a  trial_synthesis.rst
   3    placement           4      101,470  +7.5    0.0     -17.4    n/a       n/a  placement.rst
   4    placement           2      78,303   +24.5   0.0     -17.0    n/a       n/a  placement.rst
   5    testbench, 11 runs  4      RTL      n/a     n/a     n/a      n/a       n/a  early_sof.rst
   6    four-state reset    2      RTL      n/a     n/a     n/a      n/a       n/a  xprop_markers.rst
   7    placement, CI       2      77,119   +2.7    0.0     -16.4    n/a       n/a  placement.rst
   ===  ==================  =====  =======  ======  ======  =======  ========  ===  ===================

The area at placement was 15,367 um\ :sup:`2` of cells in run 3, 12,279
um\ :sup:`2` in run 4 and 12,096 um\ :sup:`2` in run 7, at 53.9 to 54.0%
utilization over the core with the macros.
Figures on SRAM paths rest on the typical-only SRAM views and are estimates.
