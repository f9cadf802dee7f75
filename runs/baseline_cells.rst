.. ----------------------------------------------------------------------------
.. baseline_cells.rst
.. Record of the added cells by kind in runs 36 and 37
.. ----------------------------------------------------------------------------

=====================================
Added Cells by Kind, Runs 36 and 37
=====================================

1. Report of the Added Cells
============================

The third session of ``make report-physical`` compares the final database
with the placed one (``4_place``) and counts every standard cell that the
placed database does not hold. Fill, taps and decap are counted apart. Each
cell takes the stage of the first stage database that holds it, and a kind
from the name that its step gives it.

.. table:: Kinds of added cells

   ==================================  =====================================================
   Kind                                Cells
   ==================================  =====================================================
   Clock buffers, tree builder         ``clkbuf_*`` of the lower tree stage
   Clock dummy loads, tree builder     ``clkload*``
   Clock net repair, tree builder      a repair buffer whose input is a clock net
   Clock pads                          ``clkpad_*`` of the tree stage
   Split-leaf buffers                  ``clksplit_*`` of the tree stage
   Clock-gate copies                   ``gatecopy_*`` of the lower tree stage
   Enable buffers, clock gates         ``se_buffer_*``, and a repair buffer that reaches a
                                       clock gate's ENA or SE pin through repair buffers
   Hold, by the class of path          ``hold*``
   Setup                               ``rebuffer*``, ``split*``, ``clone*``
   Slew and capacitance                ``wire*``, and ``load_slew*``, ``max_cap*``, ``fanout*``
   Port buffers                        ``input*``, ``output*``, ``*_port_buffer``
   Other                               any other name, listed by its pattern and cell
   ==================================  =====================================================

The enable buffers come mostly from the lower tree stage, whose gate copies
load the gates' enable and test-enable nets. The test-enable nets also carry
the scan flops' SE pins.

A hold buffer is classed by the hold path that it serves. The worst hold
path of every endpoint is timed at the report's corner with the test ports
free, as in hold repair, and each hold buffer on such a path takes the class
of the tightest of them. A buffer on no endpoint's worst path takes the class
of the tightest path through itself, and one on no timed path at all the
class that every path from the head of its string of hold buffers to each
pin past it shares. The start and end pins give the class, the first row
that fits taking precedence.

.. table:: Classes of hold paths

   ==========================================  ==========================================
   Class                                       Path
   ==========================================  ==========================================
   Scan link                                   ends at a scan flop's SI pin
   SRAM pin                                    starts or ends at an SRAM pin
   Input port                                  starts at an input port
   Register to register in a unit              both registers in one unit
   Register to register between units          registers in two units
   Other                                       any other pair, listed with its roles
   ==========================================  ==========================================

A unit is the first level of the hierarchy, with the instance below a
generate scope (``g_slice[4].u_cost_slice``). The session runs at TT, so
the class is that of the tightest path at TT.

The power of each added cell is its row in ``power/instances.tsv``, which
the sign-off power check leaves in its output folder with each instance's
power at TT on the workload. The rows are summed by kind, and each kind is
given as a share of the run's ``power_mw`` and of the standard cells' power
(``power_mw`` less ``macro_power_mw``). The table's macro rows hold only the
macros' Liberty power, while ``macro_power_mw`` also holds the fixed power
that the sign-off configuration gives each macro (30.3 mW in all). The
report therefore takes both totals from the run's ``report.json`` and
requires the table's standard-cell rows to add up to their difference
within 0.01 mW. The report also stops when the
table lacks a column, holds a line that it cannot read, has no row for an
added cell or gives it another cell, or has another number of rows than the
database has instances.

2. Run 36 Against Run 37
========================

Run 36 is release 1.0 rebuilt from commit 65a28c4 and stopped after the
hold stage, whose database stands for the release 1.0 layout (*Area and
Power Recovery, Runs 36 to 41*, section 1). Run 37 is the restitched tree
on run 36's lower tree database, routed. Its ECO stage was not taken, so its
final database is the routed one. Both share run 36's placed database, and
the report ran on the hold-stage database of run 36 with parasitics
estimated from placement, and on the final database of run 37 with its
extracted parasitics. The added cells of both runs are given below
(``runs/excerpts/cells_run36.txt`` and ``cells_run37.txt``).

.. table:: Added cells by kind, run 36 against run 37 (area in um2)

   ========================================  =======  ========  =======  ========
   Kind                                      Run 36   Area      Run 37   Area
   ========================================  =======  ========  =======  ========
   Clock buffers, tree builder               721      168.2     721      168.2
   Clock dummy loads, tree builder           263      65.8      263      65.8
   Clock net repair, tree builder            1        0.1       1        0.1
   Clock pads                                2,951    241.3     2,951    241.3
   Split-leaf buffers                        8        1.9       8        1.9
   Clock-gate copies                         996      290.4     996      290.4
   Enable buffers, clock gates               103      31.7      105      32.3
   Hold, scan link                           14,328   1,044.5   515      38.7
   Hold, register to register in a unit      598      43.6      907      69.3
   Hold, register to register between units  71       5.2       112      9.0
   Hold, input port                          195      14.2      198      14.7
   Hold, SRAM pin                            929      67.7      1,903    142.8
   Setup, rebuffering                        9        0.7       9        0.7
   Slew and capacitance, long wires          36       8.0       105      21.5
   Slew and capacitance, loads               9        2.0       17       3.4
   All added cells                           21,218   1,985.3   8,811    1,100.1
   ========================================  =======  ========  =======  ========

No cell of either run was a hold buffer of another class, a setup buffer
from load splitting or gate cloning, a port buffer or of any other kind.
The clock cells are equal, since both runs share the lower tree database
and the tree stage placed the same pads and split-leaf buffers. The hold
buffers fell from 16,121 to 3,635, as *Area and Power Recovery, Runs 36 to
41*, section 2 gives, and those on scan links from 14,328 to 515. More
buffers serve SRAM pins and register paths in run 37, whose first repair
pass sets the scan inputs of links on one leaf aside. In run 36 a buffer on
a net shared by a scan link and a data path takes the class of the tighter
path, which is likely to be the link, but this was not traced buffer by
buffer. In run 37 the restitch removed 30 placed buffers that served only
old links, and global routing placed 105 buffers on long wires against 36
in run 36. The added cells' area fell by 885.2 um2, and the report's
standard-cell area from 13,761.2 um2 (run 36, hold stage) to 12,867.8 um2
(run 37, final).

3. Power of Run 37
==================

The sign-off power check ran alone on run 37's final database (``signoff
run signoff/cbca.toml --only power -j 1``). The check elaborates the RTL of
``design.json`` and compiles it beside the final netlist for the workload
run, so it was run from a copy of the project at commit 3d88400 with the
RTL of commit 65a28c4, which built run 37. The bench, ``design.json``, the
constraints and the macro views are equal in both commits, and the run's
``report.json`` gives the digest of commit 65a28c4's
``rtl/cbca_row_store.sv``. The check annotated 100% of 315,598 pins and
passed, with the verdict PARTIAL for the checks left out.

.. code-block:: text

   PASS  power        4 of 4 items passed, 4612 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=121.29

The power of the added cells by kind is given below, at TT on the workload.
The totals rest on the configured macro power and the typical-only SRAM
views, so every figure here is an estimate.

.. table:: Power of the added cells, run 37 (estimate)

   ========================================  ========  ========  ==========
   Kind                                      mW        Of all    Of cells
   ========================================  ========  ========  ==========
   Clock buffers, tree builder               3.304     2.72%     11.59%
   Clock dummy loads, tree builder           0.744     0.61%     2.61%
   Clock net repair, tree builder            0.009     0.01%     0.03%
   Clock pads                                6.338     5.23%     22.23%
   Split-leaf buffers                        0.048     0.04%     0.17%
   Clock-gate copies                         2.332     1.92%     8.18%
   Enable buffers, clock gates               0.056     0.05%     0.19%
   Hold, all classes                         0.114     0.09%     0.40%
   Setup, rebuffering                        0.002     0.00%     0.01%
   Slew and capacitance, long wires          0.035     0.03%     0.12%
   Slew and capacitance, loads               0.011     0.01%     0.04%
   All added cells                           12.992    10.71%    45.56%
   ========================================  ========  ========  ==========

Of the 121.29 mW in all, 92.78 mW is the macros' and 28.51 mW the standard
cells'. Release 1.0 signed off at 121.8 mW (*Release 1.0, Runs 31 to 34*,
section 3), of which 92.8 mW was the macros' own, so run 37's standard cells
draw about 0.5 mW less. The cells that the tree stages add draw 12.78 mW,
nearly half of the standard cells' power, and the clock pads alone 6.34 mW.
The 3,635 hold buffers draw 0.114 mW (0.078 mW internal, 0.036 mW
switching). Run 37 stands 2.4 mW above the power goal of the sign-off
configuration (118.9 mW).

4. Checks on Damaged Inputs
===========================

``make report-physical-bad`` runs the report once for each fault below,
with damaged copies of run 37's power table and figures, and requires each
run to stop with the message of its own fault. It passed in 254 s:

.. code-block:: text

   placed: REPORT FAIL: no placed database at build/checks/physical_bad/missing_4_place.odb (REPORT_PLACED_ODB)
   power: REPORT FAIL: no power file at build/checks/physical_bad/missing_instances.tsv (REPORT_POWER)
   figure: REPORT FAIL: build/checks/physical_bad/figure.tsv line 2 cannot be read: "_070662_ ...
   column: REPORT FAIL: build/checks/physical_bad/column.tsv has no column total_w in its header ...
   row: REPORT FAIL: build/checks/physical_bad/row.tsv has no row for the added cell hold13436
   total: REPORT FAIL: build/checks/physical_bad/total.json gives no figure power_mw
   report-physical-bad: the report stopped on each fault with its message, as it must

The target itself was run on two copies of the project with a weakened
report. Where the report left out the added cells when the placed database
was missing, the target failed with ``the report passed with the placed
fault``. Where the report took any text as a power figure, it ended on a
Tcl error when it converted the text to mW, and the target failed with
``the report failed, but not on the figure fault``.

.. table:: Run times (s)

   ==============================================  ========  =======
   Run                                             Time      Threads
   ==============================================  ========  =======
   Sign-off power check, run 37                    4,612     1
   of which the workload simulation                3,174     1
   Report of the added cells, run 36               181       2
   Report of the added cells, run 37               377       2
   ``make report-physical``, run 37, 3 sessions    601       1, 1, 2
   ``make report-physical-bad``, run 37            254       2
   ==============================================  ========  =======

The report of run 37 peaked at 5.2 GB, since it reads the routed stage
databases with their fill.

5. Not Checked and Open
=======================

Run 36 has no power share: no routed release 1.0 layout is on this machine,
and its hold-stage database has no extracted parasitics. Its hold classes
rest on parasitics estimated from placement, and those of both runs were
taken at TT only. The power check was the only sign-off check run on run 37,
so its layout is not signed off, and ``make signoff`` was not run. The clean
rebuild of the current flow (run 42) was still in detailed routing when this
record was written, and is not reported. A cell that a later stage removes
and adds again under the same name would be given the earlier stage.
