.. ----------------------------------------------------------------------------
.. monitor_note.rst
.. Hand-over note on IR drop and interface slack at the PVT monitor
.. ----------------------------------------------------------------------------

=============================================
PVT Monitor: IR Drop and Interface Slack
=============================================

This note gives chip integration the supply drop and the timing margins at
the embedded PVT monitor ``u_pvt_monitor`` of the release 1.2 layout, run
54, from run 65, the sign-off step of ``make signoff`` with the release
bars on a clean checkout of commit aceef44 (*Reset Repair, Runs 54 to
66*), which ended SIGNOFF PASS.

1. Placement and Supply
=======================

The monitor stands at its fixed centre of (0.40 W, 0.60 H) of the die,
orientation N, with a 2 um halo that holds no cells and no signal wires on M1
to M4 (floorplan check on the final layout, 11 of 11 items). Its VDD and VSS
pins join the block's grid, whose supply pins are the M8 and M9 straps of
VDD and VSS.

2. Static IR Drop
=================

``signoff`` solved the static drop of each rail at 0.7 V at TT, with the
power of a simulated workload (the bench's ``workload`` run at 1.0 GHz,
1.1 ms), fed at the 45 M9 pin shapes of each rail as ideal sources. The
drop at the monitor's supply pins is read from the solver's voltages by the
project's own check (``make monitor-ir``).

.. table:: Static IR drop, run 65

   =========================  ===========  ==========  ===========
   Point                      Drop         Share       Limit
   =========================  ===========  ==========  ===========
   VDD, worst on the rail     12.5 mV      1.79%       2%
   VSS, worst on the rail     12.7 mV      1.81%       2%
   VDD at the monitor         1.19 mV      0.17%       1%
   VSS at the monitor         0.61 mV      0.09%       1%
   =========================  ===========  ==========  ===========

The block draws 118.3 mW on the workload, 92.8 mW of it in the macros. The
SRAMs' power is the figure that the sign-off configuration states for each
macro, and the monitor's 0.3 mW likewise, so the power and the drop are
estimates. The rails' worst points both lie at the clock buffer
``clkbuf_leaf_84_clk`` (VDD at (305.75, 254.61) um, VSS at (305.75, 254.34)
um), near the north edge and away from the monitor.
The drop at the chip's bumps comes on top: the sources here are ideal.

3. Interface Slack
==================

The monitor's pins are driven and captured by flip-flops of ``cbca_pvt_if``
on ``pclk`` (4 ns in function, 10 ns in shift mode). Its timing comes from
the project's own views of the monitor (``views/pvt_monitor_*.lib``). The
figures below are from ``make monitor-report``: one OpenROAD session for each
mode and corner, with the final SPEF.

.. table:: Worst slack at the monitor's pins, run 65

   =====  ======  ================  ===========  ==========
   Mode   Corner  Pins              Setup        Hold
   =====  ======  ================  ===========  ==========
   func   SS      inputs (5)        3,596.1 ps   152.1 ps
   func   SS      outputs (18)      3,371.0 ps   116.1 ps
   func   FF      inputs (5)        3,717.5 ps   67.4 ps
   func   FF      outputs (18)      3,625.9 ps   49.8 ps
   shift  SS      inputs (5)        9,596.1 ps   152.1 ps
   shift  SS      outputs (18)      9,371.0 ps   116.1 ps
   shift  FF      inputs (5)        9,717.5 ps   67.4 ps
   shift  FF      outputs (18)      9,625.9 ps   49.8 ps
   =====  ======  ================  ===========  ==========

The worst inputs are ``start`` from ``u_pvt_if.start_q`` (setup at SS),
``sel[1]`` from ``u_pvt_if.sel_q`` (setup at FF) and ``sel[0]`` (hold).
The worst outputs are ``done`` to ``u_pvt_if.count_q`` (setup), ``alarm``
to ``u_pvt_if.alarm_q`` (hold at SS) and ``count[12]`` to
``u_pvt_if.count_q[12]`` (hold at FF). Setup and hold are met at both
corners in both modes. The tightest figure is hold at FF, 49.8 ps on
``count[12]``, with the monitor's clock-to-output of 70 ps at FF counted
in it.

4. Not Covered
==============

The drop is static only; no dynamic drop was solved. The monitor's own
characterization, its analog behaviour and its readings against supply are
outside this block's checks. The typical corner was not reported for the
interface, since SS and FF bound it.
