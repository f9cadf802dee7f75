.. ----------------------------------------------------------------------------
.. reset_repair.rst
.. Record of the reset repair and its runs
.. ----------------------------------------------------------------------------

===============================================
Reset Repair, Runs 54 to 66
===============================================

1. Reset Faults and Their Tests (Run 55)
========================================

Three faults were found in the reset handling of release 1.1, each at the
block's ports. None of them corrupts pixel data.

* The core side of the status handshake (``cbca_cdc``) cleared on the
  core's reset. Discards, finished frames and marker faults that waited
  there for the next snapshot, and a snapshot whose request ``pclk`` had
  not yet seen, were lost by a reset of ``rst_n`` alone, although the
  interface keeps FRAME_COUNT and DROP_COUNT through it.
* The reload request was held high during the core's reset. The APB side
  armed it as soon as the handshake was idle, and COMMIT_PENDING then
  stayed set until the core could answer after the release, so every
  shadow write and commit made while ``rst_n`` was low was refused.
* ``left_ready``, ``right_ready``, ``disp_valid`` and ``pready`` come from
  registers that the distributed reset cleared one edge after it asserted,
  so a pixel, a word or an APB access completed on that edge with the logic
  behind the port already in reset.

Commit aceef44 clears the status side only while both resets are asserted,
seen through a synchronizer of the APB reset on ``clk``, and drops the
16-cycle wait that guarded a request dropped by ``rst_n``. The reload
request rises in the first cycle after the core's reset. The four port
registers also clear from the first plain flip-flop of their reset
synchronizer, so they fall on the edge at which the distributed reset
asserts. The new crossing is listed with the status handshake in
signoff/cbca.toml.

The testbench's new runs were written from the specification and the
interface and run with Verilator on the design before the repair (commit
86e98f5) and after it (commit aceef44). The cases were first three runs
(commit c6a6451) and are now two, ``reset_traffic`` and ``reset_config``
(section 2).

.. table:: Reset runs before and after the repair (run 55)

   ==================  ======================================================  ==========
   Case                Before the repair                                       After
   ==================  ======================================================  ==========
   Events              BENCH FAIL register 024 reads 00000054, expected        BENCH PASS
                       0000005c; FRAME_COUNT 0 for 1 and SYNC_ERR 0 for 1
                       with ``+keep_going``
   Configuration       BENCH FAIL write 00c = 00000008: pslverr 1, expected    BENCH PASS
                       0; all five shadow writes and CTRL = 3 refused
   Ports               BENCH FAIL transfer on clk edge 3 of rst_n: left 10,    BENCH PASS
                       right 10, disp 11; an APB access completed on pclk
                       edge 3 of ``presetn``
   ==================  ======================================================  ==========

The testbench's standing reset checks began at the fourth edge after a
reset port fell, one later than the verification plan states, which is
why ``core_reset`` and ``apb_reset`` had passed on the faulty design. They
now begin at the third edge. All twelve runs of the list pass on commit
c7da6f5 (sign-off bench check, 16 of 16 items). The four-state reset check
(``make xprop``, 31 items) and the APB prdata proof (``make apb-proof``)
pass on the repair. The proof's miter now drives the port handshake reset
one ``pclk`` edge ahead of the distributed reset, as the synchronizer does.

2. Local CI Run (Run 56)
========================

``.ci/run`` ran on a clone of commit c6a6451 with an empty HOME, beside the
clean rebuild of section 3. It failed the sign-off's design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

The sign-off takes twelve bench runs at most. Commit c7da6f5 plays the
event cases and the port cases in one run, ``reset_traffic`` (532,418
``clk`` cycles), and the lock, design and bench checks then passed. The
run's synthesis and global placement gave the digests of the clean rebuild
(ca7e5f104ceb and 8a0556f6f212) on the same machine, and took 33 min in
all beside that rebuild.

3. Clean Rebuild (Run 54)
=========================

A clean clone of commit aceef44 with an empty build folder, beside the
locked files, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. While
the hold stage and detailed routing ran, the clone moved to commit c7da6f5,
whose changes touch only the testbench, design.json's run list and
documents, none of them an input of a flow stage, so every stage read the
files of commit aceef44 and the sign-off read those of c7da6f5. The stage
times below were taken with other work on the machine: the testbench's
builds beside synthesis and global placement, and the local CI run of
section 2 beside the tree stage.

.. table:: Stage times and output digests of run 54 (eight threads)

   ===============  ====================  ==============
   Stage            Time (s)              Digest
   ===============  ====================  ==============
   1_synth          426.1                 ca7e5f104ceb
   2_floorplan      48.1                  abd92e7ded78
   3_pdn            17.7                  ee7b8095bb73
   4_1_gpl          1,457.3               8a0556f6f212
   4_place          341.4                 d4017ce3c057
   5_1_cts_lower    160.5                 9f0a7fc0269e
   5_cts            1,758.7               4cf8d671377d
   6_1_grt          615.2                 34bf9238d7b5
   6_1_hold         581.6                 be90c9fe9d16
   6_2_route        7,938.1, 14 threads   e72e47a5e734
   6_3_eco          738.1                 3e6311ab9939
   6_final          409.4                 3e6311ab9939
   6_gds            38.4                  dd4c29373dfc
   views            419.8                 a2165640bfdf
   ===============  ====================  ==============

Synthesis gave 77,242 cells and 10,494.6 um2 of standard cells (77,282 and
10,496.4 um2 in release 1.1), with 15,414 flops. The local CI run of
section 2 gave the same synthesis and global-placement digests. The hold
stage ended at 13,176.7 um2 of flow area (13,177.4 in run 50) with setup
+16.1 ps at SS, against +22.7 ps in run 50.

Detailed routing drew 30,056 violations on its first pass, then 3,512,
2,087, 120, 3 and none, in 7,938 s against run 51's 3,520 s, and peaked at
36.9 GB. No other job ran beside it. Its second and third passes took
about 40 and 30 minutes where run 51's whole routing took 59. The ECO
extracted the routed layout and timed it before any change:

.. table:: Routed layout before the ECO, runs 51 and 54 (ps)

   ======================  ===================  ===================
   Figure                  Run 51               Run 54
   ======================  ===================  ===================
   Setup SS / TT / FF      +43.5/+180.0/+246.6  +27.2/+176.4/+232.1
   Hold SS / TT / FF       +17.8/+15.6/+6.2     +26.9/+19.2/+3.9
   Pins over slew or cap   0                    2 (327.3 and 323.9
                                                ps against 320 at SS)
   ECO swaps               0                    4
   ======================  ===================  ===================

The ECO swapped four cells in place and routed nothing: ``_111902_``
(AO21x1, RVT to SLVT) for the two slew misses on the net into
``g_slice[2].u_cost_slice.lower_q[192]``, two XNOR2x2 (RVT to LVT) on
paths from ``left_data`` into ``u_input.g_stream[0].hold_terms_q``, under
its 30 ps setup aim, and one BUFx2 (LVT to RVT) for hold at an SRAM input
pin. Setup at SS then read +36.0 ps with no slew or capacitance miss.
Hold at FF stayed +3.9 ps, on the path from
``u_row_store.census_assembly_q[108]`` to the ``wd_in[108]`` pin of
``g_census[2].u_left_census.u_macro``, whose 50 ps hold requirement rests
on the SRAM's typical-only view (estimate); the swap for hold did not
change it, and the swapped layout stands.

4. Sign-off of the Clean Rebuild (Run 57)
=========================================

The first ``make signoff`` was stopped as its sign-off step began, so that
the step would also apply the release bars. ``make signoff THREADS=8
SIGNOFF_FLAGS="--release --record"`` on the same folder found every stage
up to date, and the command refused the flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That make went on to its own checks and was stopped. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` then ran the sign-off step (``-j 12``)
on the same folder, with nothing else on the machine for most of its
6,756 s, and ended as below (runs/excerpts/run57_signoff.txt).

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 5356 s
           fail outputs: 2 of 56 outputs differ from the RTL: prdata[27], prdata[31]
           fail registers: 7624 of 15632 registers' next states differ from the RTL: u_row_store.census_read_q, u_row_store.colour_ce_q, g_slice[0].u_cost_slice.select, g_slice[0].u_cost_slice.census_q[0], g_slice[0].u_cost_slice.census_q[10] and 7619 more
           fail macros: 19 of 4324 macro inputs differ from the RTL: u_row_store.u_right_luma.u_macro/we_in, ...
           note: 284 registers of the RTL have no partner: u_scanline.tree_valid_q[1], prdata[27], u_winner.tree_node[165], ...
           note: 30 registers of the final netlist have no partner: u_row_store.census_read_q[0], u_row_store.census_read_q[1], ...
   PASS  gatesim      24 of 24 items passed, 4843 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cbca (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The ``rtl`` check compares the final netlist
with the RTL register by register. Its list of points not proved names
``prdata[27]`` and ``prdata[31]`` as unmatched outputs, and the RTL
register ``prdata[27]`` is among those without a partner. In the RTL bits
27, 30 and 31 of ``prdata_q`` have the same next state, since only the ID
register sets them, and the synthesized netlist keeps one flip-flop for
the three, ``prdata_q[30]_reg``, with buffers to ``prdata[27]`` and
``prdata[31]``. The same logic stands in release 1.1. The
netlist registers without a partner, such as
``u_row_store.census_read_q[0]`` to ``[2]``, keep their RTL names in the
synthesized netlist. The ``equiv`` check proved the same final netlist
equal to the synthesized one, and every gate-level run passed on both
netlists from three random starts and from all ones. Run 52 passed ``rtl``
with 7 items on release 1.1; this run judged 6. Why the registers were not
paired was not found within this session. Two probes of the check alone
were started on the floorplan databases (synthesized netlists with scan) of
release 1.1 (commit 86e98f5) and of the repair (section 5).

.. table:: Sign-off figures, run 52 (release 1.1) against run 57 (the repair)

   ==============================  ==================  ==================
   Figure                          Run 52 (1.1)        Run 57
   ==============================  ==================  ==================
   Setup WNS at SS, func           +41.6 ps            +37.4 ps
   Setup WNS at TT, func           +179.5 ps           +176.8 ps
   Setup WNS at FF, func           +246.7 ps           +232.7 ps
   Setup WNS at SS, shift          +708.8 ps           +725.8 ps
   Hold WNS at SS                  +17.8 ps            +26.9 ps
   Hold WNS at TT                  +15.6 ps            +19.2 ps
   Hold WNS at FF                  +6.2 ps (scan)      +3.9 ps (SRAM pin)
   Clock-pin slew at TT            52.5 ps             54.1 ps
   Port skew at SS, clk            42.9 ps             47.6 ps
   Port skew at SS, pclk           15.6 ps             10.2 ps
   IR drop VDD, VSS                1.20%, 1.09%        1.79%, 1.81%
   Power at TT, workload           117.8 mW            118.3 mW
   Standard cells, area            87,476, 12,860.6    87,378, 12,859.9
   Wire length                     867,353 um          886,011 um
   Nets, LVS                       91,716              91,618
   ==============================  ==================  ==================

The project's goals (standard-cell area at most 12,900 um2 and power at
most 118.9 mW) are met. Setup at SS is +37.4 ps, above the 25 ps that
release 1.1 set. The worst hold path at FF is the one of section 3, to an
SRAM input pin whose hold requirement rests on the typical-only view
(estimate). The IR drop rose on both rails to about 1.8%, under the 2%
limit, with its worst point at ``clkbuf_leaf_84_clk`` (305.7, 254.6) near
the north edge; power and IR drop rest on the configured macro power and
are estimates. The command wrote the figures of runs/signoff.csv.

The own checks of ``make signoff`` that followed all passed: the floorplan,
Vt, scan shift and four-state checks, the monitor's IR drop (0.170% and
0.087%) and slack (hold at FF 49.8 ps at least), the physical report with
its bad inputs, the right-luma probes, the APB and row-store proofs and
the views check with its bad copy. The make ended on the command's
verdict alone (``signoff: failed: signoff signoff-verdict``). The physical
report counts 5,750 cells of hold repair in 335.5 um2 (5,828 in run 52),
1,869 clock pads (1,704) and 84.8 ps of skew over all ``clk`` flops at SS
(82.5 ps), with insertion delays from 385.4 to 470.1 ps
(runs/excerpts/cells_run57.txt and clock_run57_ss.txt).

5. The rtl Check on the Synthesized Netlist (Runs 58 and 59)
============================================================

The ``rtl`` check alone (``signoff run signoff/cbca.toml --only rtl -j
4``) ran on a clone of commit c7da6f5 whose ``build/cbca/6_final.odb`` was
run 54's floorplan database, the synthesized netlist with its flops
swapped for scan flops (run 58):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1772 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 14 of 50852 compare points rest on 20000 random cycles (u_row_store.cost_table_q[0], u_row_store.cost_table_q[11], u_row_store.cost_table_q[12] and 11 more)

The synthesized netlist therefore matches the RTL, and run 57's ``equiv``
check proved the final netlist equal to the synthesized one, with no point
left undecided. The final netlist differs from the synthesized one by the
scan chains, the clock tree, the repairs and the ECO's swaps; which of
these breaks the pairing of registers with the RTL was not traced. The
item stands in signoff/pending as a ``tool:`` row, with runs 57 and 58 in
place of the check. Run 59 started the same check on release 1.1's
floorplan database (commit 86e98f5), whose synthesis gave run 51's digest
f3008f40f682, and it passed as well (7 of 7 items, 1,797 s, with 14 of
50,861 points on random cycles). The probes therefore show no change of
the repair that the check sees on a synthesized netlist; whether the
check now fails on release 1.1's final netlist too was not run, because
that layout was no longer on the machine.

To find the stage that breaks the pairing, the same check alone was
started on run 54's placed database (run 60), after the scan restitch,
timing repair and detailed placement: it passed 7 of 7 items in 1,990 s.
The same check on the tree stage's database (run 61) and on the hold
stage's (run 62) passed 7 of 7 items too, in 3,336 and 3,347 s. The
pairing therefore breaks in detailed routing, the ECO (four cells swapped
in place) or the final stage; which of these was not run.

6. The rtl Check on the Final Database (Runs 63 and 64)
=======================================================

The netlists that the ``rtl`` check wrote from run 54's hold stage
database (run 62) and from its final database (run 57) differ in four
lines, the four cells that the ECO swapped to another flavour of the same
function (``_111902_``, ``_132185_``, ``_132193_`` and ``place9518``). The
same check alone then ran on two clones of commit 1e62b37 side by side,
with 4 jobs each and no other work on the machine: on run 54's final
database itself (run 63), and on its hold stage database with those four
swaps made by a short OpenROAD script (run 64). Both passed.

.. code-block:: text

   run 63  PASS  rtl          7 of 7 items passed, 3069 s
   run 64  PASS  rtl          7 of 7 items passed, 3043 s
           note: not a full proof: 14 of 51379 compare points rest on 20000 random cycles (u_row_store.cost_table_q[0], u_row_store.cost_table_q[11], u_row_store.cost_table_q[12] and 11 more)
           note: nothing fails under the pending row cbca:rtl in signoff 1.6d: remove the row if its fault is mended

The database that failed in run 57 therefore passes alone. The check's
folders show how the runs differed; each keeps the last ABC call of the
check. In run 63 the RTL was read two ways, and the last call ran with a
limit of 3,000 conflicts (``&fraig -x -C 3000``) on a graph of 144 kB,
17 minutes after the start, and found no counterexample. In run 57, with
the whole sign-off running 12 jobs, an hour passed between the second
reading (14:20) and a third one, ``read_slang-optimised`` (15:22). The
last call then ran with a limit of 100 conflicts on a graph of 1.1 MB and
wrote 2 MB of counterexamples. The check took 5,356 s there against
3,069 s alone. The pairing of registers that failed thus followed a path
that the check took under load, not a change in the layout.

The configuration now multiplies the time-outs by eight instead of four
(``patience``), with that reason, and the ``tool:`` row was removed from
signoff/pending. Neither change is an input of a flow stage, so run 54's
stages stay up to date.

7. Release Run (Run 65)
=======================

The clone of run 54 moved to commit 2b780f9, whose changes are the sign-off
configuration's ``patience``, signoff/pending and documents. ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` then found every stage from
synthesis to the views up to date by its input digests, and ran the
sign-off step with the release bars and the own checks on the same
folder. The sign-off step took 6,693 s with 12 jobs.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 6693 s
           note: not a full proof: 14 of 51379 compare points rest on 20000 random cycles (u_row_store.cost_table_q[0], u_row_store.cost_table_q[11], u_row_store.cost_table_q[12] and 11 more)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cbca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` check read the RTL two ways, as in run 63, and took no third
reading. Its last ABC call ran with 3,000 conflicts on the same 144 kB
graph as in run 63, 74 minutes after the check started against 17
minutes alone, and every register was paired. Of the 106 figures of the report, 105 equal run 57's; only
the RTL simulation time differs (150.4 s against 181.6 s). The own checks
of ``make signoff`` all passed (section 8).

8. Own Checks of Run 65
=======================

The own checks that ``make signoff`` runs after the command all passed,
and the make ended with ``signoff: the command and every own check
passed``. Their figures equal run 57's, as the layout is the same.

.. table:: Own checks of run 65

   ==================  ===========================================================
   Check               Result
   ==================  ===========================================================
   floorplan-final     11 items; utilization 55.21%, monitor centre within 0.03 um
   vt-mix-final        SLVT 7.62% (6,659 of 87,378 standard cells)
   scan-chains         16 chains shifted, 1,009 or 1,010 flops on clk, 262 on pclk;
                       the swapped-link copy fails
   xprop               31 items, no unknown control output after each reset
   monitor-ir          0.170% on VDD, 0.087% on VSS
   report-physical     5,750 cells of hold repair, 1,869 clock pads, skew 84.8 ps
                       over all ``clk`` flops at SS; the bad inputs fail
   monitor-report      hold at FF 49.8 ps at least, setup met in both modes
   bench-probes        flush and core_reset pass, 15 and 23 right-luma lines checked
   apb-proof           mutant equal under the APB rules, differs without the setup rule
   row-store-proof     row store equal to release 1.0 at its ports; wrong copy fails
   views-check         30 items; the damaged copy fails 13
   ==================  ===========================================================

9. Rebuild to the Hold Stage (Run 66)
=====================================

A clean clone of commit 1fe57dd with an empty build folder ran ``make
hold THREADS=8``, from synthesis through the hold stage, while run 65's
own checks and a local CI run shared the machine. Its flow inputs equal
those of run 54. The digests of synthesis through the lower tree stage
equal run 54's, and the tree stage's differs.

.. table:: Output digests of runs 54 and 66 (eight threads)

   ==============  ============  ============
   Stage           Run 54        Run 66
   ==============  ============  ============
   1_synth         ca7e5f104ceb  ca7e5f104ceb
   2_floorplan     abd92e7ded78  abd92e7ded78
   3_pdn           ee7b8095bb73  ee7b8095bb73
   4_1_gpl         8a0556f6f212  8a0556f6f212
   4_place         d4017ce3c057  d4017ce3c057
   5_1_cts_lower   9f0a7fc0269e  9f0a7fc0269e
   5_cts           4cf8d671377d  1d45f267c780
   6_1_grt         34bf9238d7b5  b8e6f82bca69
   6_1_hold        be90c9fe9d16  a0dfd504385d
   ==============  ============  ============

The two tree stage logs are equal, timing lines aside, up to the stage's
last command, ``optimize_mirroring``:

.. code-block:: text

   run 54  [INFO DPL-0020] Mirrored 28682 instances
           [INFO DPL-0022] HPWL after           781516.8 u
   run 66  [INFO DPL-0020] Mirrored 28681 instances
           [INFO DPL-0022] HPWL after           781516.9 u

One cell's orientation thus differs, and every later stage follows from
it. OpenROAD's pull request "dpl: make optimize_mirroring deterministic"
addresses the same behaviour of this command; whether the installed
OpenROAD (26Q2) holds that change was not checked. The figures stay close.

.. table:: Hold stage reports of runs 54 and 66

   ========================  ========================  ========================
   Figure                    Run 54                    Run 66
   ========================  ========================  ========================
   Setup WNS at SS, TT, FF   +16.1, +166.2, +223.3 ps  +16.7, +164.0, +221.9 ps
   Hold WNS at SS, FF        +25.4, +11.2 ps           +23.6, +11.1 ps
   Instances                 98,266                    98,000
   Cell area (flow)          13,176.7 um2              13,162.1 um2
   ========================  ========================  ========================

A rebuild of release 1.2 from its commit therefore gives a layout equal
to run 54's through the lower tree stage and a near one after it, not the
same bytes. Run 66 was not taken through routing.

10. Not Checked and Open
========================

* The release run's sign-off step ran on run 54's folder, with every
  stage up to date by its input digests. No second build from an empty
  folder reached GDS in this record, and the tree stage does not repeat
  byte for byte (section 9), so a rebuild gives a near layout, not run
  54's.
* ``.ci/run`` passed in 2,151 s on the landing of commit 1e62b37, over
  the 20-minute aim (signoff/pending).
* Under a whole run's load the ``rtl`` check took 6,693 s with eight times
  the time-outs (run 65). A busier machine could need more.
* In ``reset_traffic`` and ``core_reset``, ``rst_n`` falls 0.13 ns before a
  rising ``clk`` edge, and ``reset_traffic`` requires the internal reset to
  act on exactly the second edge. The gate-level runs have no delays, so
  they keep that count.
* The short reset of ``reset_config`` holds one APB write, which was taken
  before the repair too.
* Detailed routing took 7,938 s, 2.3 times run 51's, with no other job on
  the machine. The cause was not traced.
