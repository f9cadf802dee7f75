.. ----------------------------------------------------------------------------
.. routing.rst
.. Record of the first full pass through routing
.. ----------------------------------------------------------------------------

===========================
First Full Pass, Runs 12-18
===========================

1. Clock Tree and Global Routing (Run 12)
=========================================

Run 12 takes the placed database of the test command (the stitch fix in, 88,103
instances) through the clock tree stage of run 11, at eight threads. The pads
met a target of 587 to 594 ps in three rounds with 258 BUFx2 cells, and hold
repair with the test ports free inserted 3,670 buffers before it stopped with
RSZ-0064. Global routing then found no overflow on any layer.

.. table:: Run 12 figures

   =====================  ===============  ==============
   Figure                 Clock tree       Global routing
   =====================  ===============  ==============
   Setup WNS at SS        +11.2 ps         +5.3 ps
   Setup TNS at SS        0                0
   Hold WNS at SS         -88.0 ps         -80.6 ps
   Hold WNS at FF         -72.8 ps         -66.2 ps
   Instances              109,301          109,311
   Cell area              13,966 um2       13,969 um2
   Overflow               n/a              0
   Wire length            n/a              1,002,899 um
   =====================  ===============  ==============

The usage of the routing layers is low, and M7 is almost empty::

   M2             1385762        301826           21.78%             0 /  0 /  0
   M3             1816701        520180           28.63%             0 /  0 /  0
   M4             1397737        166103           11.88%             0 /  0 /  0
   M5             1637958        211266           12.90%             0 /  0 /  0
   M6             1386421        246284           17.76%             0 /  0 /  0
   M7             1399059         11234            0.80%             0 /  0 /  0

The project's physical report (``scripts/report_physical.tcl``) on the same
database reads the clock with placement parasitics and the platform's clock
wire estimate, so its latencies run higher than the flow's::

   utilization              56.17% (cells 13653 + taps 316 + macros 32535 um2 over core 82789 um2)
   clock_tree clk           691 repeaters on 203 sampled paths to flops, up to 19 levels
   latency clk              min 584.7, mean 635.5, max 746.7 ps over 15129 flop clock pins (period 1000 ps)
   skew clk                 162.0 ps (max - min latency)
   macro latency clk        min 582.7, max 680.3 ps over 22 macro clock pins
   latency pclk             min 188.6, mean 197.0, max 208.6 ps over 264 flop clock pins (period 4000 ps)

Hold repair at global routing, on routed estimates with incremental routing,
made no progress in 25 minutes on its 2,421 endpoints (-80.6 ps at its start),
so it was stopped and left out of the stage. What remains of hold goes to an
ECO on the routed database. The worst endpoints are scan links between
registers whose clock groups arrive 100 ps or more apart at FF, which the
pads, balanced at SS, do not align (runs/clock_tree.rst, section 3).

2. Detailed Routing (Run 13)
============================

The first detailed route stopped after 14 minutes with DRT-0255 on 27 nets,
all at the pins of SRAMs::

   [ERROR DRT-0255] Maze Route cannot find path of net delaynet_10_clk in worker
                    of routeBox ( 175560 191520 ) ( 179550 195510 ).

The route boxes lie along the pin edge of the east right-row column (x = 177.9
um) and of the right-luma macro. Every signal pin of both SRAMs is 24 nm high
on M4, 12 nm off the 48 nm pitch of the M4 tracks in the macro's frame. The
floorplan places macros on the 0.27 um row grid, which meets the M4 pitch only
every 2.16 um, so four of the five stacked macros of each column (pitch 46.98
um) and the northern 256 x 128 macros (y = 170.37 um) have their pins between
tracks. The route stage now moves each SRAM by at most 24 nm onto the tracks
before detailed routing. Their M4 supply stripes are 96 nm high and keep
their vias. The floorplan will place them on the 2.16 um grid instead.

The second attempt, at twelve threads, finished its first pass in 47 minutes
(peak 35 GB) and left 29,276 violations::

   [INFO DRT-0199]   Number of violations = 29276.
   Total wire length = 851217 um.
   Total number of vias = 1029754.

The second pass brought them down to 21,308 at 30% of its boxes and to 8,244
at 80%, after about 55 minutes, so the route converges, though slowly. It had
not finished when the work stopped, and no final database, GDS or sign-off
run on a routed layout exists yet. The router's report of where the
violations lie is written only every fifth pass, so their cause is not read
yet. The stacked SRAM pin edges and their M4 supply stripes are the first
places to look, since the move onto the tracks shifts the stripes against the
vias of the SRAM grid. At this rate the route needs several hours at twelve
threads.

3. Hold Repair Trial at Global Routing (Run 14)
===============================================

Run 14 loaded run 12's global-routing database in a session of its own, with
the stage's corners, SDC and cell set, freed ``test_mode`` and ``scan_en``,
estimated parasitics from the global routes and ran ``repair_timing -hold
-hold_margin 15`` without incremental routing, at three threads.

.. table:: Run 14 figures

   ======================  ===========  ===========
   Figure                  Before       After
   ======================  ===========  ===========
   Hold WNS at FF          -66.2 ps     +15.0 ps
   Hold WNS at SS          -80.6 ps     +15.7 ps
   Setup WNS at SS         +5.3 ps      +2.0 ps
   Endpoints below margin  3,764        0
   Hold buffers            n/a          2,397 (+0.9% area)
   Time                    n/a          997 s
   ======================  ===========  ===========

The worst endpoint at the start (a scan link into ``u_vertical_sum``,
launched 303 ps and captured 404 ps after the clock edge at FF, but 584 and
566 ps at SS) has 828 ps of setup slack, so buffers there cost no setup.
In the global routing stage's own session the same repair printed nothing
for 25 minutes (run 12) and was stopped. Hold is now repaired in a stage of
its own on the global routing stage's database (``flow/hold.tcl``, run 17
below).

4. Detailed Routing to Zero Violations (Run 15)
===============================================

Run 15 routed run 12's global-routing database with the route stage of run
13 (SRAMs moved onto the M4 tracks) at twelve threads. The stamps of the
clock tree and global routing stages were rewritten to the hashes of their
scripts after commit c54cdda, which moved only their report writing into
``flow/report.tcl``; the databases are run 12's.

.. table:: Run 15 router passes

   =====================  =========  ==========
   Pass                   Time       Violations
   =====================  =========  ==========
   pin access             5 min 56   n/a
   0                      49 min 31  29,276
   1                      62 min 07  3,277
   2                      32 min 15  2,063
   3                      16 min 57  46
   4 (guides tiles)       1 min 46   4
   5 (guides tiles)       0 min 00   4
   6 (stubborn tiles)     2 min 16   0
   =====================  =========  ==========

The router finished with no violations after 2 h 45 min, at a peak of 37.6
GB::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 848027 um.
   Total number of vias = 1004824.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The filler step then stopped the stage before it wrote the database::

   [ERROR DPL-0050] No fillers found for RVTN.

The stage named only the fillers of the first flavour (LVT), and the placer
needs those of every threshold voltage next to a gap. The stage now names
the fillers of all three flavours (a trial on run 12's database placed
1,040,469 fillers with them and passed ``check_placement``) and writes the
routed database before the fill. After the first pass the violations were
spread over the logic (no 20 um square held more than 90), mostly end-of-line
keep-outs on M2 and spacing on M3, 350 of them against supply shapes on M3.

5. Gate-Level Trial on the Synthesized Netlist (Run 16)
=======================================================

``signoff run signoff/cbca.toml --only gatesim`` on the synthesized netlist
(three jobs) failed every test from the third random start and from all ones,
each at the first clock edge::

   ERROR 500 ns, cycle 0: disparity word 1e894 beyond the expected words

The register-level bench built by sign-off fails the same way from a random
start with seed 3. The bench's disparity monitor took a word on any edge at which
``disp_valid`` and its own ready were high, including the first, before
reset has acted, when registers and memories hold their starting values. It
now counts words only once the first reset has held ``disp_valid`` low for
three edges. With that, all ten tests pass on the synthesized netlist from
all four starts (966 s at three jobs), and the functional sign-off (lock,
design, bench, mutants, coverage) passes as before, with the same four control
survivors. From all ones, the register-level model stops at its first edge
on the assertion ``colour_port_free`` in ``cbca_row_store``, which is gated
by the synchronized reset, itself not yet defined at that edge; the
netlists have no assertions, and the fix waits for the next RTL change.

6. Rebuild with the SRAMs on the Track Grid (Run 17)
====================================================

Run 17 rebuilds the layout from the synthesized netlist of run 12 (synthesis
up to date) at eight threads, with the floorplan of commit afc4490: each
SRAM's y lies on the 2.16 um step where the rows (0.27 um) and the M4 pitch
(0.048 um) meet, from the core's edge, so that their pins lie on the tracks
without a move before routing. The stacked right-row macros stand 47.52 um
apart (0.72 um between neighbours) and the northern pairs at y = 168.48 um.
The die and core are those of the RTL freeze. The floorplan stage checks the
pins against the tracks, and the route stage checks them again.

.. table:: Run 17 placement against the placement of run 12

   ===================  ==========  ==========
   Figure               Run 12      Run 17
   ===================  ==========  ==========
   Setup WNS at SS      +2.7 ps     +4.6 ps
   Setup TNS at SS      0           0
   Hold WNS at FF       -16.4 ps    -16.3 ps
   Instances            88,103      88,026
   Utilization          53.9%       53.9%
   Placement time       n/a         2,125 s
   ===================  ==========  ==========

Hold at placement is with ideal clocks. The checks of the test command on
this placement pass: the early sign-off (lock, placement, constrained,
exceptions, sdc), the floorplan check with chains and its bad database, the
Vt mix (8.38% SLVT) and the shift through all 16 chains with its bad netlist.

The clock tree stage met its target of 594 to 597 ps in three rounds with 287
pads, and its hold repair inserted 3,196 buffers before it stopped with
RSZ-0064. Global routing found no overflow on any layer (M2 21.5%, M3 27.8%,
M7 1.2% used) and took 605 s.

.. table:: Run 17 clock tree and global routing

   =====================  ===============  ==============
   Figure                 Clock tree       Global routing
   =====================  ===============  ==============
   Setup WNS at SS        +11.4 ps         +5.1 ps
   Setup TNS at SS        0                0
   Hold WNS at SS         -85.8 ps         -81.3 ps
   Hold WNS at FF         -49.9 ps         -48.2 ps
   Instances              108,572          108,595
   Cell area              13,907 um2       13,914 um2
   Overflow               n/a              0
   Wire length            n/a              991,497 um
   Time                   1,706 s          605 s
   =====================  ===============  ==============

The hold stage (``flow/hold.tcl``: a fresh session on this database at eight
threads, the repair of run 14, then global routing of every net again) ran
1,137 s. At eight threads the repair prints no line between its first
endpoint and its end, which it reached after about 15 minutes with 2,988
buffers and +15.0 ps, the margin. The figures after the whole global routing
are worse:

.. table:: Run 17 hold stage

   =====================  ==============  ==========
   Figure                 Before          After
   =====================  ==============  ==========
   Setup WNS at SS        +5.1 ps         -10.0 ps
   Setup TNS at SS        0               -18.8 ps
   Hold WNS at SS         -81.3 ps        +5.0 ps
   Hold WNS at TT         -60.3 ps        -20.2 ps
   Hold WNS at FF         -48.2 ps        -37.5 ps
   Instances              108,595         114,688
   Wire length            991,497 um      1,017,089 um
   =====================  ==============  ==========

The worst hold path at FF after it is a scan link that already carries four
hold buffers, into a register clocked 415 ps after the edge against 308 ps
at its launch: routing every net again, the clock nets with them, moved the
arrivals that the repair had balanced. The stage should route only the new
buffers' nets, incrementally. The instance count rose by 3,105 more than the
2,988 buffers that the repair reports; the cause is not read yet.

The same repair inside the global routing stage had printed nothing for 20
minutes (run 17) and 25 minutes (run 12) when it was stopped; given the
silent 15 minutes here, those runs were probably stopped before their end,
not stalled.

7. Hold Stage with Incremental Routing (Run 18)
===============================================

Run 18 repeated the hold stage on run 17's global-routing database, at eight
threads in a folder of its own, with the repair inside incremental global
routing, so that only the nets that the new buffers touch are routed again
(the stage as committed after it; its comments differ from the file that
ran). The repair was the same (2,988 buffers, +15.0 ps at its end, about 14
minutes).

.. table:: Run 18 against run 17's hold stage

   =====================  ==============  ==============
   Figure                 Run 17          Run 18
   =====================  ==============  ==============
   Setup WNS at SS        -10.0 ps        +4.2 ps
   Setup TNS at SS        -18.8 ps        0
   Hold WNS at SS         +5.0 ps         +15.9 ps
   Hold WNS at TT         -20.2 ps        +15.7 ps
   Hold WNS at FF         -37.5 ps        +10.2 ps
   Instances              114,688         114,688
   =====================  ==============  ==============

Hold and setup are met on global-routing estimates. The database of run 18
lies outside the build folder, so the next route starts from the stage run
again by ``make``.

8. Not Checked
==============

No routed database exists: antennas, fill, the GDS, the routed timing, the
ECO stage (``flow/eco.tcl``, written and never run) and every sign-off check
of a routed layout. The hand-off view stage has run only on a database after
the clock tree with estimated parasitics.
