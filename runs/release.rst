.. ----------------------------------------------------------------------------
.. release.rst
.. Record of the release rebuild and its sign-off runs
.. ----------------------------------------------------------------------------

===============================================
Release 1.0, Runs 31 to 34
===============================================

1. Clean Rebuild (Run 31)
=========================

A clean clone of commit cad0925 with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, which rebuilt
every stage from synthesis to the hand-off views before the sign-off
command. The stage times are given below.

.. table:: Stage times of run 31

   ===============  ========  ==============================================
   Stage            Time (s)  Threads
   ===============  ========  ==============================================
   1_synth          189.9     Yosys
   2_floorplan      21.1      8
   3_pdn            7.9       8
   4_place          705.4     8
   5_1_cts_lower    66.7      8
   5_cts            448.4     8
   6_1_grt          206.8     8
   6_1_hold         221.5     8
   6_2_route        2,477.9   14, peak 38.4 GB
   6_3_eco          362.6     8
   6_final          159.1     8
   6_gds            17.5      KLayout
   views            225.5     1 a session
   ===============  ========  ==============================================

The stage hashes of synthesis through the hold stage equal run 28's, and
every stage report through global routing equals run 28's line for line,
so global routing repeated this time (it had not in the rebuild of
*Fourth Routed Layout, Runs 28 to 30*, section 9). The hold stage ended on
the same slacks as run 28 with 109,190 instances against 109,193, and
detailed routing then went its own way (29,170 violations after the first
pass against 29,133) and ended with none. Global routing had no overflow.

The routed layout, timed by the ECO stage on its own extraction, missed at
two corners. The worst setup path runs from
``u_row_store.capture_macro_q[0]`` to ``u_row_store.luma_pixel_q[6]``, the
select fan-out of *Fourth Routed Layout, Runs 28 to 30*, section 1, and the
worst hold path ends at the write data of the left-colour SRAM that was
also the tightest in run 29.

.. code-block:: text

   Startpoint: u_row_store.capture_macro_q[0]_reg
   Endpoint: u_row_store.luma_pixel_q[6]_reg
                                    -9.98   slack (VIOLATED)
   Startpoint: u_row_store.colour_assembly_q[22]_reg
   Endpoint: u_row_store.g_colour[0].u_left_colour.u_macro
             -1.80   slack (VIOLATED)

2. Threshold-Voltage Swaps in the ECO (Run 32)
==============================================

Run 28's routed hold margin at FF was 0.2 ps, and the interrupted rebuild
had shown that a clean run need not repeat run 28. Before run 31, the ECO
stage was given swaps in place for setup and hold (commit cad0925,
flow/eco_swap.tcl). For each endpoint under its margin (10 ps), the cells of
the worst path take the next flavour of the same size, from the endpoint
back to the launching register, until the endpoint meets the margin. Hold
takes the slower flavour (SL to L, L to R) and setup the faster. A swap
stands only if the other check through the cell keeps its own 10 ps margin
and no slew or capacitance miss is added. Registers, clock gates and macros
are left alone. Outline and pins stay, so no wire changes, and the routed
repair path runs only if a miss is left.

A probe on run 28's routed database and its extracted SPEF made 28 hold
swaps and 6 setup swaps in 52 s. Hold at FF rose from +0.2 to +3.6 ps and
setup at SS from +4.2 to +16.5 ps. The ECO stage itself, run on a copy of run
28's build beside run 31's synthesis, made the same swaps and the slew
swap, 35 in all, and routed nothing.

On run 31 the stage swapped 46 cells: 33 for hold, 12 for setup and one
driver for the one slew miss (``place11329/A``, as in run 29). No cell was
added and no net was routed again. The figures below are the stage's own
reports, on its extraction before and after the swaps.

.. table:: ECO of run 32 on run 31's routed layout (ps)

   =====================  ============  ===========
   Figure                 Before swaps  After swaps
   =====================  ============  ===========
   Setup WNS at SS        -10.0         +14.1
   Setup TNS at SS        -18.5         0.0
   Setup WNS at TT        +182.6        +182.6
   Setup WNS at FF        +243.6        +243.6
   Hold WNS at SS         +7.2          +7.2
   Hold WNS at TT         +7.2          +7.2
   Hold WNS at FF         -1.8          +3.2
   Slew or cap misses     1             0
   Router violations      0             0
   =====================  ============  ===========

Hold figures at the SRAM pins rest on the typical-only SRAM view and are
estimates.

3. Sign-off of the Clean Rebuild (Run 33)
=========================================

The sign-off step of the same ``make signoff`` ended as below, followed by
every own check (runs/excerpts/run33_signoff.txt). The command then wrote
the figures of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS cbca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed
   make signoff exit 0 at Wed Dec 23 14:27:35 UTC 2026

The lock check had nothing to compare in this run, because the clean clone
stood outside the project's workspace, where the locked limits are kept.
The limits file that the run included is the committed copy, and run 34
compared it with the lock.

The table compares run 33 with run 30, the sign-off of run 29's layout.

.. table:: Sign-off figures, run 30 against run 33

   ==============================  ==================  ==================
   Figure                          Run 30              Run 33
   ==============================  ==================  ==================
   Setup WNS at SS, func           +4.2 ps             +14.1 ps
   Setup WNS at TT, func           +177.9 ps           +182.3 ps
   Setup WNS at FF, func           +239.5 ps           +243.1 ps
   Setup WNS at SS, shift          +670.0 ps           +671.4 ps
   Hold WNS at SS                  +5.2 ps             +7.2 ps
   Hold WNS at TT                  +9.2 ps             +7.2 ps
   Hold WNS at FF                  +0.2 ps (SRAM)      +3.2 ps (scan)
   Clock-pin slew at TT            49.8 ps             50.0 ps
   Port skew at SS, clk            23.8 ps             23.3 ps
   Port skew at SS, pclk           38.0 ps             36.4 ps
   IR drop VDD, VSS                1.03%, 1.20%        1.03%, 1.20%
   Power at TT, workload           121.8 mW            121.8 mW
   Standard cells, area            98,305, 13,757.7    98,302, 13,757.4
   Wire length                     827,825 um          827,629 um
   SLVT share                      7.07%               7.08%
   Clock skew over clk flops, SS   71.2 ps             71.3 ps
   Monitor hold at FF              27.2 ps             25.7 ps
   ==============================  ==================  ==================

The worst hold path at FF is now a scan link, from
``u_row_store.colour_assembly_q[67]`` to the SI pin of
``g_slice[4].u_cost_slice.lower_q[26]``, and no longer rests on an SRAM
view. The worst setup path at SS still starts at
``u_row_store.capture_macro_q[0]`` and ends in a colour column register.
Power and IR drop rest on the configured macro power and are estimates.

4. Release Sign-off (Run 34)
============================

``signoff run signoff/cbca.toml --release -j 7 --out build/signoff/release``
ran on the same build, beside run 33 once the views were built. It compared
the lock and the figures that run 33 recorded, and ended as below
(runs/excerpts/run34_release.txt).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cbca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first start of run 34 was stopped after about 20 minutes, when its lock check
was seen to have nothing to compare, and was started again with the lock
in reach.

5. Not Checked and Open
=======================

The own checks ran on run 33's layout only. The ECO's swaps were judged by
its own extraction and then by sign-off, and no separate probe checked the
shift mode's hold after the swaps beyond sign-off's shift-mode timing, which
passed. The open items of the block are listed in the README.

6. Second Clean Rebuild (Run 35)
================================

A second clean checkout of the release commit's successor 65a28c4, which
changes only the README, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` with
an empty build folder, the settings that the README gives. It did not sign
off. After 211 minutes the command ended as below.

.. code-block:: text

   SIGNOFF FAIL cbca (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   fails from seed1, seed2, ones: no verdict after 20 minutes

The workload run on the final netlist gave no verdict within the check's
20 minutes from the all-ones start and two of the three random starts, and
the other runs of the final netlist were then not run. The third random
start passed later in the same check, while the other checks of the run
shared the machine. Every other check passed, lock and record included, and
every own check passed. Run 33 passed the same check on an equal netlist,
so the verdict of a clean rebuild depended on the load of the machine: the
gate-level runs had no time-out of their own to spare, and eight sign-off
jobs left them no core of their own. Section 7 gives the fix.

The layout itself differed from run 31's from global routing on. The table
compares the two rebuilds stage by stage.

.. table:: Runs 31 and 35, from equal inputs

   ==================================  ==================  ==================
   Figure                              Run 31              Run 35
   ==================================  ==================  ==================
   Placement and tree stage            equal to run 28     equal to run 28
   After the tree, setup SS / hold FF  +41.0 / -24.4 ps    +41.0 / -24.4 ps
   After global routing, hold FF       -24.2 ps            -23.7 ps
   Instances after the hold stage      109,190             109,243
   Routed, setup SS                    -10.0 ps            +11.3 ps
   Routed, hold FF                     -1.8 ps             -2.2 ps
   ECO swaps                           46                  32
   Sign-off setup SS / hold FF         +14.1 / +3.2 ps     +11.3 / +2.1 ps
   Standard cells, area                98,302, 13,757.4    98,355, 13,761.1
   Power at TT, workload (estimate)    121.8 mW            121.8 mW
   ==================================  ==================  ==================

The ECO of run 35 swapped 31 cells for hold and one slew driver. Every
figure of its sign-off stayed within the record check's tolerance of run 33.
Release 1.0 stays signed off by runs 33 and 34, but a clean rebuild of its
commit does not repeat that verdict unaided.
