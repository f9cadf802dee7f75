.. ----------------------------------------------------------------------------
.. monitor_note.rst
.. Hand-over note on IR drop and interface slack at the PVT monitor
.. ----------------------------------------------------------------------------

=============================================
PVT Monitor: IR Drop and Interface Slack
=============================================

This note gives chip integration the supply drop and the timing margins at
the embedded PVT monitor ``u_pvt_monitor`` of the routed layout of run 24,
from its whole sign-off run, run 27 (runs/third_layout.rst). That layout is
not signed off: its setup and hold misses lie elsewhere in the core
(runs/third_layout.rst, section 5).

1. Placement and Supply
=======================

The monitor stands at its fixed centre of (0.40 W, 0.60 H) of the die,
orientation N, with a 2 um halo that holds no cells and no signal wires on M1
to M4 (floorplan check on the final layout, 10 of 10 items). Its VDD and VSS
pins join the block's grid, whose supply pins are the M8 and M9 straps of
VDD and VSS.

2. Static IR Drop
=================

``signoff`` solved the static drop of each rail at 0.7 V at TT, with the
power of a simulated workload (the bench's ``workload`` run at 1.0 GHz,
1.1 ms), fed at the 45 M9 pin shapes of each rail as ideal sources. The
drop at the monitor's supply pins is read from the solver's voltages by the
project's own check (``make monitor-ir``).

.. table:: Static IR drop, run 27

   =========================  ===========  ==========  ===========
   Point                      Drop         Share       Limit
   =========================  ===========  ==========  ===========
   VDD, worst on the rail     6.10 mV      0.87%       2%
   VSS, worst on the rail     5.91 mV      0.84%       2%
   VDD at the monitor         1.20 mV      0.17%       1%
   VSS at the monitor         0.61 mV      0.09%       1%
   =========================  ===========  ==========  ===========

The block draws 117.9 mW on the workload, 92.8 mW of it in the macros. The
SRAMs' power is the figure that the sign-off configuration states for each
macro, and the monitor's 0.3 mW likewise, so the power and the drop are
estimates. Both rails' worst points lie at the clock buffer
``delaybuf_104_clk`` at (48.2, 254.6) um on the north edge, far from the
monitor. The
drop at the chip's bumps comes on top: the sources here are ideal.

3. Interface Slack
==================

The monitor's pins are driven and captured by flip-flops of ``cbca_pvt_if``
on ``pclk`` (4 ns in function, 10 ns in shift mode). Its timing comes from
the project's own views of the monitor (``views/pvt_monitor_*.lib``). The
figures below are from ``make monitor-report``: one OpenROAD session for each
mode and corner, with the final SPEF.

.. table:: Worst slack at the monitor's pins, run 27

   =====  ======  ================  ===========  ==========
   Mode   Corner  Pins              Setup        Hold
   =====  ======  ================  ===========  ==========
   func   SS      inputs (5)        3,616.8 ps   123.5 ps
   func   SS      outputs (18)      3,404.8 ps   118.5 ps
   func   FF      inputs (5)        3,720.9 ps   52.7 ps
   func   FF      outputs (18)      3,645.9 ps   46.3 ps
   shift  SS      inputs (5)        9,616.8 ps   123.5 ps
   shift  SS      outputs (18)      9,404.8 ps   118.5 ps
   shift  FF      inputs (5)        9,720.9 ps   52.7 ps
   shift  FF      outputs (18)      9,645.9 ps   46.3 ps
   =====  ======  ================  ===========  ==========

The worst inputs are ``sel[1]`` (setup at SS) and ``sel[3]`` (setup at FF)
from ``u_pvt_if.sel_q``, and ``start`` from ``u_pvt_if.start_q`` (hold); the
worst outputs are ``done`` to ``u_pvt_if.count_q[1]`` and ``done_q`` (setup)
and ``alarm`` to ``u_pvt_if.alarm_q`` (hold). Setup and hold are met at both
corners in both modes. The tightest figure is hold at FF, 46.3 ps on
``alarm``.

4. Not Covered
==============

The drop is static only; no dynamic drop was solved. The monitor's own
characterization, its analog behaviour and its readings against supply are
outside this block's checks. The typical corner was not reported for the
interface, since SS and FF bound it.
