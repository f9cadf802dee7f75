.. ----------------------------------------------------------------------------
.. recovery.rst
.. Record of the area and power recovery runs
.. ----------------------------------------------------------------------------

======================================
Area and Power Recovery, Runs 36 to 41
======================================

1. Baseline Rebuild (Run 36)
============================

A clean clone of commit 65a28c4 (release 1.0 with a README change) rebuilt
the layout with ``make gds views THREADS=8`` into an empty build folder. The
run was stopped at the start of detailed routing, so that the router's
cores and memory went to run 37, and its hold-stage database stands for the
release 1.0 layout: routing adds only fill, and the ECO of release 1.0
swapped cells without adding any. The machine of these runs was about 2.8
times slower per thread than that of run 31 (synthesis 542 s against
190 s), and the runs shared its 15 cores, so stage times are not comparable
with earlier records.

.. table:: Stage times of run 36 (s)

   ===============  ========
   Stage            Time
   ===============  ========
   1_synth          542.1
   2_floorplan      69.9
   3_pdn            20.0
   4_place          2,155.5
   5_1_cts_lower    178.8
   5_cts            1,351.6
   6_1_grt          651.9
   6_1_hold         750.3
   ===============  ========

The tree stage placed 12,308 hold buffers, as in run 28, and the hold stage
3,813 more (run 28: 3,761), so the layout carries 16,121 hold buffers beside
2,951 clock pads. Global routing ended at -23.7 ps of hold at FF, as in
run 35, and the hold stage at 109,244 instances (run 35: 109,243).

2. Scan Chains Along the Clock Leaves (Run 37)
==============================================

The tree stage repaired hold with a 15 ps margin on every endpoint with the
test ports free. Placement had stitched the chains in a serpentine over the
die, so neighbours in a chain often hung on different clock leaves, and a
link between them ran on clocks that shared only the upper tree. At 15 ps,
12,333 endpoints missed, and about 10,380 of them were scan inputs.

From commit 86e99a8 the tree stage stitches the chains again once the pads
are in (``flow/scan_restitch.tcl``). The flops of each domain are grouped
by unit and by leaf driver (a gate copy, a split-leaf buffer, a pad or a
leaf buffer of the tree builder), units follow each other in a serpentine
of their centres, leaves in a serpentine of 20 um bands, and the flops of a
leaf by nearest neighbour. The 16 chains keep their split by domain and
their lengths (1,008 or 1,009 flops on ``clk``, 262 on ``pclk``). A link
then crosses leaves only where a leaf ends, about once in ten flops.
Hold is repaired in two passes: data endpoints first to the stage's margin
with the scan inputs' hold checks set aside, then every endpoint to a 5 ps
margin, which only scan links still miss.

Run 37 ran the changed tree, global routing and hold stages on run 36's
lower tree database, which both runs share. Its hold stage still took
HB4xp67 in LVT for its 327 buffers, from a trial of the delay cells that
section 3 replaced.

.. table:: Run 36 against run 37 (ps, um and um2)

   ====================================  ==============  ==============
   Figure                                Run 36          Run 37
   ====================================  ==============  ==============
   Scan wire between linked flops        53,466          44,476
   Leaf crossings per clk chain          n/a             66 to 126
   Hold endpoints under margin, tree     12,333          1,953 + 424
   Hold buffers, tree stage              12,308          3,308
   Hold buffers, hold stage              3,813           327
   Hold buffers in all                   16,121          3,635
   Clock pads                            2,951           2,951
   Tree stage, setup SS / hold FF        +41.0 / -24.4   +40.2 / +3.3
   Global routing, setup SS / hold FF    +49.4 / -23.7   +50.5 / -25.7
   Hold stage, setup SS / hold FF        +7.4 / +12.0    +8.6 / +5.0
   Instances after the hold stage        109,244         96,807
   Cell area after the hold stage        14,078.0        13,184.6
   ====================================  ==============  ==============

The scan wire is the Manhattan distance between linked flops, and the
restitch removed 30 buffers that had served only old links. Areas are the
flow's own figure (taps included), which runs above sign-off's standard-cell
area. The worst hold path at global routing is an input port path in run 36
(``right_data[16]`` to ``u_input.g_stream[1].hold_rgb_q[16]``) and ends at
a write data pin of the right-luma SRAM in run 37, where it rests on the
SRAM's typical-only view (estimate).
Both hold stages cost setup on the input ports, where the hold fix of a
port path lies on the setup path as well (``left_data[5]`` to
``u_input.g_stream[0].hold_terms_q[40]`` at +8.6 ps in run 37).

Run 37 was then routed (detailed routing in 9,391 s at 14 threads, 27,928
violations after the first pass, none after the last) and its routed
database extracted by the ECO stage before any repair.

.. table:: Run 37 routed, extracted, before the ECO (ps)

   ======  ==========  ==========
   Corner  Setup WNS   Hold WNS
   ======  ==========  ==========
   SS      +10.0       -19.5
   TT      +179.8      -13.7
   FF      +240.4      -13.0
   ======  ==========  ==========

Setup met at every corner. The worst setup path at SS is still the colour
select, from ``u_row_store.capture_macro_q[4]`` to
``u_row_store.g_colour_column[6].colour_q[8]`` at +10.0 ps, since run 37
carries the release 1.0 RTL. Hold missed on three kinds of scan link:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: g_slice[1].u_cost_slice.g_item[1].item_q[11]_reg
            -13.00   slack (VIOLATED)
   Startpoint: g_slice[8].u_cost_slice.lower_q[127]_reg
   Endpoint: g_slice[8].u_cost_slice.lower_q[125]_reg
             -5.89   slack (VIOLATED)

The hold slack of every scan input, worst over the corners, was compared
between the hold stage's global-routing estimate and the extraction, by
the kind of link.

.. table:: Extracted minus estimated hold slack of scan links, run 37 (ps)

   ===============  ======  ======  =====  =====  ======  =================
   Link             Count   Median  10%    1%     Worst   Extracted minimum
   ===============  ======  ======  =====  =====  ======  =================
   Same leaf        13,823  -0.8    -1.5   -2.9   -10.1   +10.4
   Across leaves    1,550   -0.4    -3.0   -10.7  -31.0   -5.9
   From a port      16      -20.6   -40.0  -64.6  -64.6   -20.6
   ===============  ======  ======  =====  =====  ======  =================

A link between flops of one leaf moves little, as expected, and the 5 ps
margin covers it past its first centile: none of them ended under 10 ps.
Links across leaves move as data paths do, and the nets from the
``scan_in`` ports, which reach the first flop of a chain wherever the unit
order starts it, move most. From commit 42ea8ca on, only links on one leaf
take the scan margin (13,823 of 15,389 scan inputs), and the others take
the data margin. That change has not run yet.

The ECO stage then swapped 22 cells in place (21 for hold, one for setup)
and left -9.1 ps, so it went on to its routed repair path, which added 476
cells and rerouted 948 nets. That pass was still routing when this record
was written, and its result is not recorded.

3. Hold Cells (Run 38)
======================

The resizer chose BUFx2 in RVT for every hold buffer. Its pruned buffer
list keeps the least leaky flavour's buffers and holds no HB delay cell,
since the platform bars every ``*xp*`` cell. Two probes on run 37's tree
database repeated the tree stage's repair with the delay cells allowed and
the list unpruned.

.. table:: Hold repair after run 37's tree, by the cells allowed

   ======================================  ==========  ===========  ==========
   Cells allowed                           Cells       Area (um2)   Flavour
   ======================================  ==========  ===========  ==========
   Pruned list (as in run 37)              3,308       241          RVT
   Every buffer and HB cell                2,341       239          LVT
   RVT buffers and HB cells                2,336       238          RVT
   ======================================  ==========  ===========  ==========

With RVT only, the resizer took HB4xp67 for every buffer. Vectorless power
at TT (input activity 0.1) was 0.5 mW lower in the combinational group than
with BUFx2 (88.6 against 89.1 mW). The flow takes that setting from commit
3f5f950. Its effect on the workload's power is not measured yet.

4. Repeatability (Run 39)
=========================

Runs 31 and 35, built from equal inputs, differed from global routing on.
Global routing ran twice more from run 36's tree database at 4 threads, and
the hold stage twice from the result at 2 threads. Every database was equal
to run 36's, written at 8 threads, byte for byte (``6_1_grt.odb``
5313a65a, ``6_1_hold.odb`` 686bc263), as were the guides and every report.
These stages therefore repeat on one machine at any thread count, and the
difference between runs 31 and 35 came in with their inputs or with the
machine. The stage reports of the tree stage were equal in runs 31 and 35,
but their databases were not compared. From commit 86e99a8 every stage
writes the SHA-256 digest of its outputs beside its input hash
(``build/cbca/STAGE.digest``), so two rebuilds can name the first stage
whose output differs.

5. Gate-Level Run Times (Run 40)
================================

The sign-off's gate-level check ran on run 36's synthesized netlist and on
its hold-stage netlist, which has every cell of the final netlist but fill,
at three jobs while the machine was shared.

.. table:: Gate-level run times from the first random start (s of CPU)

   ===================  ===========  ==================
   Run                  Synthesized  Hold-stage netlist
   ===================  ===========  ==================
   workload             100          2,271
   flush                29           721
   all ten runs         580          not reached
   ===================  ===========  ==================

The synthesized netlist's times are the check's own (its logs give the
wall time of each run, here at three jobs). On the hold-stage netlist the
check's workload runs gave no verdict within 20 minutes from any start, as
in run 35, and every later run was then not run; the two figures above come
from the check's own command for each run, repeated alone with
``/usr/bin/time`` beside the other work of the machine (the workload run
took 3,633 s of wall time). The final netlist thus simulates 23 to 25 times
slower than the synthesized one, and a whole gate-level check of it takes
about 15 hours of CPU on this machine. The sign-off configuration sets
``patience = 4``, which leaves the workload run twice its time on a core of
its own, and ``make signoff`` runs the command with 12 jobs
(``SIGNOFF_RUN_JOBS``), so that each simulation has a core.

6. CI at Global Placement (Run 41)
==================================

``make check`` now stops its flow at the new stage 4_1_gpl (global
placement, scan stitching and port buffers), which took about three
quarters of run 36's placement stage, and runs the early sign-off and the
placed-design checks on its database. ``.ci/run`` on a clean clone of commit
e73eb0f, with an empty HOME, ran while the machine also routed run 37 at
14 threads and ran run 40, so its times are upper bounds.

.. code-block:: text

   1_synth: done in 1531.2 s
   4_1_gpl: done in 2741.1 s
   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  sdc          23 of 23 items passed, 193 s
   FAIL monitor_halo       19 cells within 2 um of the monitor: _079044_, _119591_, place7880, _125285_, and 15 more
   exit 2 after 4656 s

The early sign-off accepted the global placement. The floorplan check
failed on 19 cells that global placement had left within the monitor's
halo, which legalization keeps clear, so the stage now ends with
``detailed_placement``. On run 41's database, legalized alone, every
placed-design check passed: the floorplan check (11 of 11 items), the Vt
mix (7.35% SLVT, 5,673 of 77,203 cells), the scan shift through all 16
chains (319 s) and the early sign-off (5 checks, lock included).

A second ``.ci/run``, on a clean clone of commit f592ffc with the
legalization in, ended ``check: all targets passed`` after 3,168 s, again
beside run 37's routing at 14 threads (synthesis 811.8 s, global placement
1,748.2 s). Later commits changed the stitch's chain split into a shared
procedure; the stitch was run again on run 41's placement with it, and the
floorplan check's chain item passed (16 chains of 1,010 or 1,011 flops on
``clk`` and 262 on ``pclk``).

7. Shift-Mode Views (on Run 37)
===============================

The views stage now writes a shift-mode Liberty model at each corner beside
the functional one. Written from the shift constraints as they stand, the
models were nearly empty: ``scan_en`` holds every clock gate's test enable
at 1, and the timer then passes no clock through the gate, so 28 of the 32
scan ports had no arc (trial on run 36's hold-stage database at TT). The
models' copy of the constraints therefore holds the scan flops' SE pins in
place of the ``scan_en`` port and leaves the gates' SE pins free, as in
shift, where every gate passes its clock. The stage stops unless
``scan_en`` reaches only SE pins of scan flops and clock gates, and every
scan flop. ``make views-check`` holds the flat shift timing the same way and
requires setup and hold on every ``scan_in`` and clock to output on every
``scan_out``.

The stage ran on run 37's routed database before its ECO (not the release
layout). ``make views-check`` passed its 30 items, and the worst difference
of a model against flat timing was -0.57, -0.49 and -0.51 ps at SS, TT and
FF in both modes, each on the clock to output of ``prdata[30]``. The damaged
copy failed 13 of the 30 items, the shift faults among them::

   FAIL timing_shift_ss ... 1 beyond 10.0 ps: output scan_out[15] +629.1 ps
   FAIL timing_shift_ff ... 2 scan port figures missing: setup scan_in[3] in the model, hold scan_in[3] in the model

The stage took 13 min 37 s at three sessions, and the check 6 min 13 s. At
``THREADS=8`` the stage runs its eight sessions at once, about 22 GB. Whether
sign-off times the gated registers in shift the same way was not compared.

8. Not Checked and Open
=======================

Run 36 was not routed, and no sign-off ran in this series. Run 37's ECO
ended after this record was first written. It swapped 22 cells in place,
which left -9.1 ps of hold. Its routed repair pass added 476 cells and
rerouted 953 nets, but the router left 954 violations and the worst slack
went from -19.5 to -31.0 ps, so that pass was not taken. Run 37's power on
the workload was measured later (runs/baseline_cells.rst), and it was not
signed off. Run 37 carries the release 1.0 RTL, so the setup
gain of the select copies is not measured, and it ran before the hold cells
of section 3 and the link kinds above. The clock pads of the tree stage
(2,951) and the skew were not changed.
