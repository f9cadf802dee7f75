.. ----------------------------------------------------------------------------
.. placement.rst
.. Placed timing at the slow corner
.. ----------------------------------------------------------------------------

================================
Run 3, 4 and 7: Placed Timing
================================

The flow ran from synthesis to placement with scan flops swapped in and
stitched into 16 chains, the clock gates of the RTL, 5% OCV and 30 ps of
setup uncertainty, with ideal clocks. Run 3 used the RTL of commit
``1cb394c`` (``LANES = 4``) and run 4 that of commit ``5c38a1d``
(``LANES = 2``), both with the flow scripts committed in ``cc642a7``. The
flow's placement report gave the figures below.

.. table:: Placement report

   ====================  ==========  ==========
   Figure                Run 3       Run 4
   ====================  ==========  ==========
   setup WNS, SS         +7.5 ps     +24.5 ps
   setup TNS, SS         0.0         0.0
   setup WNS, TT         +211.2 ps   +195.1 ps
   hold WNS, FF, ideal   -17.4 ps    -17.0 ps
   instances             113,159     90,540
   cell area             15,367 um2  12,279 um2
   utilization           54.0%       54.0%
   ====================  ==========  ==========

The worst path of run 4 runs in the row store, from the slot column register
through the census address decode into a slice's census capture register::

   u_row_store.ahead_column_q[0]_reg/QN   118.93   SDFHx1_ASAP7_75t_L
   place9349/Y  (fanout 50)               416.10   BUFx6f_ASAP7_75t_L
   u_row_store.g_slice_census[3].census_q[13]_reg/D   921.29
   slack (MET)                             24.49

The hold figure is taken before the clock tree, with ideal clocks, and is
repaired after the tree. The floorplan check passed all ten items on run 4
(monitor centre within 0.09 um of (0.40 W, 0.60 H), no cell in its halo,
M1 to M4 obstructed over it, macros N or FN with pins toward the corridor,
pins on their edges, routing layers M2 to M7, 16 chains by domain), and the
early sign-off run on the same database passed its lock, sdc, constrained,
exceptions and placement items. Global placement took about 35 minutes on 4
threads, most of it in timing-driven iterations.

Run 7 is the test command's own run from a clean clone of commit
``1e1e04b``, which holds the sequencer fix of ``9020bf5``, on 8 threads. It
gave 77,119 synthesized cells (10,480 um\ :sup:`2`), setup WNS +2.7 ps and
TNS 0 at SS, +187.5 ps at TT, hold -16.4 ps at FF with ideal clocks, 88,135
instances, 12,096 um\ :sup:`2` of cells and 53.9% utilization. The floorplan
check passed all ten items, the Vt mix was 8.4% SLVT, and the early sign-off
passed. Placement took 40 minutes. The slack is smaller than in run 4 for
the same paths, since the placer's timing-driven passes land differently on
a changed netlist, and it is still met.
