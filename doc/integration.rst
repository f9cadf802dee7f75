.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------------

=============================
Agouti-CBCA Integration Notes
=============================

1. Block and Outline
====================

Agouti-CBCA (top module ``cbca``) is a flat hard block on ASAP7 that emits one
16-bit disparity word for each left pixel of a rectified 640 x 480 stereo
pair. It contains 22 single-port SRAM macros and one black-box PVT monitor, and
its core clock runs at 1.0 GHz. These notes describe release 1.2: the
layout of run 54, built by ``make signoff`` from a clean checkout of commit
``aceef44``, and run 65, that command's sign-off step with the release
bars, which ended SIGNOFF PASS (*Reset Repair, Runs 54 to 66*). Function,
ports and registers are given in *Agouti-CBCA Cost Aggregation Engine* and
*Agouti-CBCA Interface*. Release 1.2 differs from release 1.1 only in the
behaviour at resets (interface, section 3).

The outline was fixed at RTL freeze (commit ``0deca85``) and is given below.

.. table:: Outline

   ====  ===================  ===================
   Area  Width x height (um)  Area (um\ :sup:`2`)
   ====  ===================  ===================
   Die   332.262 x 256.770    85,315
   Core  327.942 x 252.450    82,789
   ====  ===================  ===================

The core is inset 2.16 um from the die on every side. Run 65 measured the same
die (85,315 um\ :sup:`2`). The block holds 23 macros (32,534.8
um\ :sup:`2`) and 87,378 standard cells, at 55.21% utilization of the core
(physical report, run 65).

Signal pins are placed in groups on M4 on the west and east edges and on M5
on the south edge. The north edge carries no signal pin. West and east pins
lie in the band between the north and south macro pairs, and south pins face
the central corridor. The table counts the ports of *Agouti-CBCA Interface*,
section 1, by the edge groups that the floorplan check holds them to. That
check passed in run 65 with every port on its edge. The 196 signal pins and
the two supply pins give the 198 pins of the LEF abstract (views report,
run 54).

.. table:: Pins by edge

   =====  =====  ========================================================  =====
   Edge   Layer  Port groups                                               Ports
   =====  =====  ========================================================  =====
   West   M4     ``left_*`` (28), then ``clk`` and ``rst_n``, then         58
                 ``right_*`` (28)
   East   M4     ``disp_*``                                                20
   South  M5     ``pclk``, ``presetn``, APB and ``pvt_alarm`` (84), then   118
                 ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
                 (34)
   =====  =====  ========================================================  =====

2. Supply
=========

The block has one supply domain, VDD and VSS. Its supply pins are the M9
straps, which run to the block boundary in 45 pin shapes a rail (sign-off IR
check, run 65). M8 and M9 carry the chip's power into the block
(*Agouti-CBCA Cost Aggregation Engine*, section 11), and the LEF abstract
gives the block's M8 and M9 straps as shapes of the VDD and VSS pins, so the
chip grid connects to them. The block's own grid covers the core as below.

.. table:: Supply grid

   ======  ==========  ==========  ==============================================
   Layer   Width (um)  Pitch (um)  Covers
   ======  ==========  ==========  ==============================================
   M1, M2  0.018       row         standard-cell rails
   M5      0.120       5.40        core
   M6      0.288       5.40        core
   M7      0.544       10.80       core
   M8      1.600       21.60       core
   M9      1.600       21.60       core, to the boundary, supply pins
   M5      0.120       2.16        each SRAM, joining its M4 supply pins to M6
   M6      0.288       1.44        the monitor, joining its M5 stripes to M7
   ======  ==========  ==========  ==============================================

The LEF abstract obstructs M1 to M7 over the whole outline and leaves M8 and
M9 to the chip, where the block's straps stand as supply pin shapes. The chip
reaches the block's signals only at its edge pins, and no chip signal may be
routed across the block below M8. Signal wiring inside the block stays on M2
to M7 with M1 for cell pins, and run 65's routing check found no net above M7
and no signal wire on M8 or M9.

The static drop at TT, with ideal sources at the M9 pins, is 1.79% on VDD
(12.5 mV) and 1.81% on VSS (12.7 mV) against 2% a rail (run 65). The drop at
the chip's bumps comes on top. Both figures are estimates, because the macro
power is a configured figure (section 8). The drop at the monitor is given in
*PVT Monitor: IR Drop and Interface Slack*, section 2.

3. PVT Monitor
==============

The specification fixes the centre of the monitor ``u_pvt_monitor`` at
(0.40 W, 0.60 H) of the die, orientation N (*Agouti-CBCA Cost Aggregation
Engine*, section 11). That point lies in the central corridor between the
two columns of right-row SRAMs, which also holds the cost slices, the
vertical adders and the arm builder. The left census broadcast and the
vertical sums pass around its keep-out. The APB unit, the
monitor interface and the alarm register stand at the south end of the
corridor, below the monitor. The placement is given below.

.. table:: Monitor placement

   ==============  ============================================================
   Item            Value
   ==============  ============================================================
   Origin          (126.912, 149.040) um, floorplan report of run 54
   Centre          (132.912, 154.040) um against (132.905, 154.062) um,
                   within 0.03 um (floorplan check, run 65)
   Orientation     N, fixed
   Halo            2 um on every side, free of cells
   Blocked layers  M1 to M4 over the monitor and its halo
   Local grid      M6 straps of 0.288 um at 1.44 um, at most 1% drop at its
                   supply pins
   ==============  ============================================================

The x origin is snapped to 0.048 um rather than to a site, so that the
monitor's M5 pins meet the M5 tracks. The pins are reached on M5 from the
south or through V5 from M6.

4. Clocks and Resets
====================

Two asynchronous clocks enter on their own ports, with the periods below.

.. table:: Clocks

   =====  ========  ========  ===================  =====================
   Clock  Function  Shift     Uncertainty (setup,  Port driver assumed
                              hold)
   =====  ========  ========  ===================  =====================
   clk    1.000 ns  10.0 ns   30 ps, 10 ps         ``BUFx8_ASAP7_75t_R``
   pclk   4.000 ns  10.0 ns   120 ps, 10 ps        ``BUFx8_ASAP7_75t_R``
   =====  ========  ========  ===================  =====================

The constraints assume data inputs driven by ``BUFx4_ASAP7_75t_R`` and a load
of 5 fF on every output. The port budgets of *Agouti-CBCA Interface*,
section 1, count from the mean clock arrival at the block's port registers.
The chip must therefore balance each clock to that arrival, which is the
block's insertion delay in the table below (clocks check, run 65, 240 port
registers on clk and 166 on pclk).

.. table:: Insertion delay and port-register skew, run 65

   =====  ======  ============  =============  ==========
   Clock  Corner  Mean arrival  Skew at ports  Skew limit
   =====  ======  ============  =============  ==========
   clk    SS      389.8 ps      47.6 ps        50 ps
   clk    TT      293.3 ps      36.2 ps        50 ps
   clk    FF      238.9 ps      31.4 ps        50 ps
   pclk   SS      142.0 ps      10.2 ps        200 ps
   pclk   TT      105.0 ps      14.4 ps        200 ps
   pclk   FF      84.5 ps       15.7 ps        200 ps
   =====  ======  ============  =============  ==========

Over the whole tree (physical report, run 65), clk reaches its
15,150 flop clock pins between 385.4 and 470.1 ps at SS (mean 417.3 ps) and
between 232.3 and 302.0 ps at FF (mean 255.0 ps), and the 22 SRAM clock pins
between 327.0 and 401.4 ps at SS and 211.1 and 256.2 ps at FF. Clock-pin
slew at TT is at most 54.1 ps against 60 ps (clocks check, run 65).

Each domain has its own reset synchronizer. A reset port asserts
asynchronously, and the distributed reset follows on clock edges as below.

.. table:: Resets

   ===========  ======  ===============  ==========  ====================================
   Reset        Domain  Asserted after   Released    First access after release
                        the port falls   after the
                                         port rises
   ===========  ======  ===============  ==========  ====================================
   ``rst_n``    clk     2 to 3 edges     4 edges     pixel ready stays low until the
                                                     release and the reload of the
                                                     committed configuration
   ``presetn``  pclk    2 to 3 edges     4 edges     ``pready`` stays low until the
                                                     release, then the access completes
   ===========  ======  ===============  ==========  ====================================

Both resets may be asserted at any time. ``rst_n`` must be released with
``pclk`` running, because the core reloads its configuration from the APB
side. In function mode each reset port reaches only the clear pins of its
synchronizer, and that path is bounded to 1 ns. ``test_mode`` and ``scan_en``
must be 0 in operation.

5. Scan
=======

The block has full scan in 16 chains, reached at ``scan_in[15:0]`` and
``scan_out[15:0]`` on the south edge. No chain crosses a clock domain. The
figures below are from the scan chain check of run 65, which shifted every
chain through the final netlist.

.. table:: Scan

   ==============  ============================================================
   Item            Value
   ==============  ============================================================
   Shift mode      ``test_mode`` 1, ``scan_en`` 1, clk and pclk at 10 ns
                   (100 MHz)
   Chains 0 to 14  clk, 1,009 or 1,010 flip-flops each
   Chain 15        pclk, 262 flip-flops
   Shift budgets   4.0 ns each way on every data port
   Link polarity   QN to SI, so every link inverts
   Not in chains   the monitor and the reset synchronizers' asynchronous
                   stages
   ==============  ============================================================

Clock gates take ``scan_en`` as their test enable, so shift clocks every
register. In ``test_mode`` the reset ports bypass the synchronizers'
asynchronous stages, and the tester must hold ``rst_n`` and ``presetn``
still while the chains shift. ``scan_out`` is the last flip-flop's QN and has
no meaning in operation. The functional constraints also time the scan
ports, at 0.40 ns on chains 0 to 14 and 1.6 ns on chain 15. No capture mode
with ``test_mode`` at 1 is constrained.

6. Hand-off Views
=================

``make views`` writes the views below from the final database into the build
folder's ``views`` directory, and ``make gds`` writes the GDS. They are
generated and not committed. ``make signoff`` builds them before the
sign-off command. The views stage stops on any failed check, and
``make views-check`` reads them back and compares each model's port timing
with flat timing in the model's mode within 10 ps. The figures are from the
views report of run 54.

.. table:: Generated views

   ==============  ================================  ===========================  ==================================
   View            Written by                        Corners or mode              Checked for
   ==============  ================================  ===========================  ==================================
   GDS             KLayout stream-out of the final   n/a                          DRC, 258 rules, 0 violations, and
                   DEF, merged with the kit cells                                 LVS, 0 opens, 0 shorts (run 65)
   LEF abstract    ``write_abstract_lef``,           n/a                          a pin for every port (198), size
                   M1 to M7 blocked, M8 and M9                                    equal to the die, M1 to M7 blocked,
                   straps as supply pins                                          supply pins on M8 and M9
   Netlist         ``write_verilog`` without taps,   n/a                          87,401 instances, as the database
                   fill and decaps
   Supply netlist  ``write_verilog`` with supplies   n/a                          1,151,554 instances, VDD port
   SPEF            one extraction, copied to each    SS, TT, FF                   all 91,397 joined signal nets
                   corner
   Liberty         ``write_timing_model``, one       SS, TT, FF, function mode    every signal port, clock to output
                   session a corner                                               longer at SS than TT than FF
   Shift Liberty   ``write_timing_model``, one       SS, TT, FF, shift mode       as the functional Liberty
                   session a corner
   SDC             ``write_sdc``, all corners        function, shift              both clocks, clk period, case
                   loaded                                                         analysis, port budgets
   ==============  ================================  ===========================  ==================================

The SRAM and monitor cells are left empty in the GDS as black boxes, so the
chip's stream-out must merge their layouts. The kit ships one
set of extraction rules, so the three SPEF files carry the same nominal RC and
only the cell libraries differ between the timing views. The Liberty models
are written under the functional constraints, less the clock driving cell. Their
clock-to-output delays at the smallest load run from 277.4 to 708.4 ps at SS,
207.0 to 548.3 ps at TT and 164.5 to 457.8 ps at FF, equal in both modes.

The chip times the scan ports in the shift mode with the shift-mode models
(``cbca_shift_ss.lib``, ``cbca_shift_tt.lib`` and ``cbca_shift_ff.lib``, each
in a library of its own name), written in the same way under the shift
constraints. In them the scan flops' SE pins are held at 1 in place of
``scan_en`` and the clock gates' SE pins are left free, because a gate whose
SE pin is held passes no clock in OpenSTA and its registers would have no
arc. ``make views-check`` requires setup and hold on every ``scan_in`` and
clock to output on every ``scan_out`` in these models.

The monitor's views are committed with the block: ``views/pvt_monitor.lef``,
``views/pvt_monitor_ss.lib``, ``views/pvt_monitor_tt.lib``,
``views/pvt_monitor_ff.lib`` and the behavioural model
``views/pvt_monitor.sv``. The layout and the sign-off checks use them, and
the macros check of run 65 found the Liberty files and the model consistent
with the abstract. The abstract is 12.000 x 10.000 um (120
um\ :sup:`2`), class BLOCK. Its 24 signal pins (``clk``, ``start``,
``sel[3:0]``, ``count[15:0]``, ``done`` and ``alarm``) stand on M5 along the
south edge at a 0.480 um pitch. VDD and VSS are five M5 stripes each. M1 to
M4 are obstructed over the whole macro, and M5 apart from the pins and
stripes. Inputs present 0.60 fF (0.90 fF on ``clk``), and outputs drive at
most 50 fF. The timing arcs are given below.

.. table:: Monitor timing model

   ============================  ==================  ===================  =================
   Arc                           SS (0.63 V, 100 C)  TT (0.70 V, 25 C)    FF (0.77 V, 0 C)
   ============================  ==================  ===================  =================
   Setup, ``start`` and ``sel``  40 ps               40 ps                40 ps
   Hold, ``start`` and ``sel``   15 ps               15 ps                15 ps
   Clock to output               150 ps + 0.2 ps/fF  100 ps + 0.15 ps/fF  70 ps + 0.1 ps/fF
   Output slew                   24 ps + 1.2 ps/fF   16 ps + 0.8 ps/fF    12 ps + 0.6 ps/fF
   ============================  ==================  ===================  =================

The specification gives the SS and FF figures only (*Agouti-CBCA Cost
Aggregation Engine*, section 9.1). The TT view takes setup and hold unchanged
and a clock-to-output of 100 ps because, in the words of its Liberty file,
"the nominal supply and temperature lie between those corners, so 100 ps is
taken, close to the geometric mean of 102 ps". The monitor's 0.3 mW is set in
the sign-off configuration and is left out of the Liberty files, so that
power analysis does not count it twice. The interface slack at its pins is
given in *PVT Monitor: IR Drop and Interface Slack*, section 3.

7. Throughput
=============

``LANES`` is 2, so the engine takes one pixel every 32 cycles, 31.25
Mpixel/s at 1.0 GHz. The workload run of the testbench in run 65 gives the
cycle counts below.

.. table:: Rate at LANES = 2, run 65

   ============  ==================================  ================
   Figure        Target                              Measured
   ============  ==================================  ================
   Pixel period  64 / LANES = 32 cycles              32 cycles
   Line          800 pixel periods                   25,600 cycles
   Frame flush   none stated                         148,036 cycles
   Frame rate    150 x LANES / 4 = 75 frames/s       80.4 frames/s
   Latency       7 rows + 22 pixel periods, 179,904  179,842 cycles
                 cycles
   ============  ==================================  ================

Sign-off records the frame rate scaled to four lanes, 160.8 frames/s against
150 (run 65), and 80.4 frames/s is that figure at two lanes. The counts come
from the register-level testbench with the clock at 1.0 GHz, a rate that the
layout meets at SS (section 8).

8. Known Limits and Estimates
=============================

The block is signed off: run 65 ended SIGNOFF PASS with the release bars,
29 checks passed (*Reset Repair, Runs 54 to 66*). Its tightest figures
are setup +37.4 ps at SS and hold +3.9 ps at FF, after the ECO swapped four
cells of the routed layout to another flavour in place.

The SRAM macros have typical timing views only. The constraints derate their
cells by 10% each way, and every figure on an SRAM path is an estimate.
Hold repair put 2,581 delay cells on paths to and from SRAM pins, whose
need rests on those views.

The power of the macros is the figure that the sign-off configuration states
for each one (1.2 mW for each ``fakeram7_64x256``, 1.5 mW for each
``fakeram_256x128`` and 0.3 mW for the monitor). The block's 118.3 mW at TT on
the workload, 92.8 mW of it in macros, is therefore an estimate, and so is
every IR drop figure. Glitch power is left out, and no dynamic drop was
solved.

The kit has no antenna rules, so antenna effects are not checked. The
monitor's own characterization and its analog behaviour lie outside the
block's checks.
