.. ----------------------------------------------------------------------------
.. verification.rst
.. Testbench and run plan of cbca
.. ----------------------------------------------------------------------------

=====================================
Agouti-CBCA Verification Plan
=====================================

1. Testbench
============

The testbench ``cbca_tb`` (``tb/cbca_tb.sv``) holds one instance of ``cbca``
and checks it from its ports alone, except for the right-luma schedule check
of section 5. Two pixel sources play the transfers of a reference-model case
(``tests/cases/``), an APB master programs and reads the registers, and a
monitor compares every disparity word with the case's expected words. The
PVT monitor model reads its readings and its over-temperature level from the
package ``pvt_monitor_env``, which the testbench sets.

``clk`` has the period given by ``+period_ns`` (1 ns by default). ``pclk``
has a period of 4 ns and starts at 1.37 ns, so the two clocks never share an
edge. The testbench reads ``LANES`` from the ID register and derives the pixel
period of ``64 / LANES`` cycles from it. Every stimulus that the design
samples on a rising edge is driven on a falling edge or by a process that
follows non-blocking rules, and the APB response is captured by the rising
edge that ends the access.

Each source holds ``valid`` until the pixel is taken. A source can leave
line blanking after each line, insert seeded random gaps of one to about a
thousand cycles, hold back the left stream until a given time after
the right stream offered the same pixel, and clear ``sof`` on every transfer.
A run can also stop a source before a given transfer and release it at a
chosen time. The monitor drives ``disp_ready`` high, in a probe sweep
(section 3) or from a seeded pattern with short and long low stretches. A long stretch lasts 128 to 639
cycles, more than the 4-entry output FIFO covers at either ``LANES`` value,
so the front end stalls on credits. For a frame whose register set is
not known in advance, the monitor compares each word with the expected words
of two sets, and every word of the frame must then follow the same set.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first failure, which
is also reported with ``$error``. The first failure ends the run, so that a
faulty design costs little time. The plusargs are listed below.

.. table:: Plusargs

   ================  =========================================================
   Plusarg           Meaning
   ================  =========================================================
   ``+test=NAME``    run of section 3 (``workload`` by default)
   ``+seed=N``       seed of the source gaps, the ``disp_ready`` pattern and
                     the PVT readings
   ``+cases=DIR``    folder of the cases (``tests/cases`` by default)
   ``+keep_going``   go on after a failure, up to 120 failures
   ``+period_ns=P``  ``clk`` period in ns, added by the sign-off
   ================  =========================================================

2. Cases
========

The cases are written by the reference model's case generator
(``python3 -m model.gen_cases --out tests/cases``) from one synthetic stereo
pair of 640 x 480 pixels, and a case of fewer rows is a band of that pair.
Each case holds its register set and transfer counts, the left and right
transfers with their markers, and the expected words. The cases are listed
below.

.. table:: Cases

   ================  ====  ======  =============================================  ===========================
   Case              Rows  Frames  Register set                                   Runs
   ================  ====  ======  =============================================  ===========================
   ``workload``      16    2       reset values, ``FRAME_ROWS`` 16                workload
   ``frame480``      480   1       reset values                                   frame480
   ``small``         8     2       reset values, ``FRAME_ROWS`` 8                 flush, backpressure, skew,
                                                                                  stress, apb_reset, apb
   ``config``        8     2       first set, then a second set                   core_reset
   ``extremes``      8     1       WH, WL, TH, TL, P1, P2 and U at their          extremes
                                   maximum, TAU 0
   ``extremes_low``  8     1       every field 0, TAU 255, same pixels as         extremes
                                   ``extremes``
   ``markers``       8     4       reset values, ``FRAME_ROWS`` 8, marker faults  markers
                                   on both streams
   ================  ====  ======  =============================================  ===========================

The two frames of ``workload`` are different bands, so no word of the second
frame can pass on data left over from the first.

3. Runs
=======

The testbench has the runs below. The first twelve are the sign-off's list,
one plusargs entry each. The ``frame480`` run is kept for a long check outside
that list. Every run has its own watchdog, set a little above its normal
length.

.. table:: Runs

   ==============================  =================================  ===============================================  ========
   Run                             Stimulus                           Checks                                           Findings
   ==============================  =================================  ===============================================  ========
   ``test=workload``               case workload, both frames once;   every word; latency at most 7 line periods and   R1, R2,
                                   whole lines offered at once, 160   22 pixel periods; one pixel per slot; the        R3, R6
                                   pixel periods of blanking, next    figures of section 8; FRAME_COUNT 2
                                   frame offered at once
   ``test=flush``                  case small, frame 1 alone with     no pixel taken while ENABLE is low; BUSY within  R1, R2,
                                   its lines back to back, offered    the frame and clear after the flush; every word  R3
                                   while ENABLE is low                and its latency; no word after the frame; line
                                                                      period at most 659 slots; FRAME_COUNT 1
   ``test=backpressure +seed=1``   case small, frame 1 and the first  every word in order; a word offered stays until  R1
                                   pixels of frame 2; ``disp_ready``  taken; FRAME_COUNT 1, no SYNC_ERR,
                                   in the probe sweep, then random    DROP_COUNT 0
                                   with long low stretches
   ``test=skew +seed=2``           case small, frame 1 and the first  every word; streams never more than one pixel    R3
                                   pixels of frame 2; right stream 3  apart; FRAME_COUNT 1
                                   pixel periods ahead, random gaps
                                   on both
   ``test=stress +seed=3``         the random ``disp_ready`` and the  as above; FRAME_COUNT 2                          R1, R3
                                   skew above at once, over two
                                   whole frames
   ``test=markers``                case markers up to the ``sof`` of  every word of three frames; SYNC_ERR set again   R4
                                   its last frame; a STATUS W1C       after each racing W1C, then cleared by W1C;
                                   written as the first fault pixel   DROP_COUNT equal to the discards of section 5;
                                   of each stream is offered;         FRAME_COUNT 3; both counts kept by ``rst_n``
                                   ``rst_n``, then ``presetn``,       and cleared by ``presetn``
                                   pulsed at the end
   ``test=core_reset``             case config, second set committed  ready and ``disp_valid`` in and after reset;     R5, R4
                                   and a shadow set written;          the first line of words after each reset on
                                   ``rst_n`` pulsed in the last row   the committed set; APB registers unchanged;
                                   of a frame, then again with the    streams a frame apart pair again;
                                   left ``sof`` held and the right    FRAME_COUNT 0, since every frame is cut
                                   stream one frame behind
   ``test=apb_reset``              case small; commit pending;        words across the reset; ``pready`` low; first    R5
                                   ``presetn`` pulsed in the last     access completes after ``pready``; registers at
                                   row of frame 1 while words flow    reset; ENABLE low stops the next frame; frame 2
                                                                      on the working set; FRAME_COUNT 2
   ``test=extremes``               cases extremes and extremes_low;   the raced frame on one set only, and on the old  R5
                                   the ``sof`` pair waits with        set exactly when COMMIT_PENDING is still set
                                   ENABLE low, then ENABLE and a      within it; CTRL reads ENABLE at once; refusals
                                   commit of the other set are        while pending; frame 2 on the set that frame 1
                                   written at once; a commit is       did not take; no pixel after ENABLE is
                                   pending for frame 2, which is      cleared; FRAME_ROWS 7 and 481 refused, 8 and
                                   offered at once; ENABLE cleared    480 taken; FRAME_COUNT 2
                                   within frame 2
   ``test=apb``                    registers only, then 33,000        reset values; field widths; unmapped addresses;
                                   pixels per stream without ``sof``  ignored address bits; back-to-back accesses;
                                                                      PVT conversions, restart and alarm; DROP_COUNT
                                                                      saturation at 0xFFFF, OVERFLOW set and cleared
   ``test=reset_config``           cases extremes_low, then           no ``pslverr`` and every write read back;        R5
                                   extremes; ``rst_n`` held for 8     COMMIT_PENDING 0 before the commit; the first
                                   and then 400 cycles; shadow        frame after the release on the new set, word
                                   writes and CTRL = 3 during the     for word; FRAME_COUNT 1
                                   long reset, pixels offered from
                                   the release on
   ``test=reset_traffic``          case small; 92 left pixels         DROP_COUNT up by 92, FRAME_COUNT up by 1 and     R5
                                   without ``sof``, then one frame,   SYNC_ERR set after each reset, read twice; no
                                   then a left line ended by ``eol``  transfer and no ready, ``disp_valid`` or
                                   at x = 100; ``rst_n`` low for 4    ``pready`` high from the third edge to the
                                   cycles 2 to 6 cycles after each    release; the run fails unless a transfer was
                                   event, with no APB access          due on that edge
                                   between; then ``disp_ready`` high
                                   and an APB read in every ``pclk``
                                   cycle, with ``rst_n`` falling so
                                   that its third ``clk`` edge is
                                   due for a word, then for a pixel
                                   pair, and ``presetn`` so that its
                                   third ``pclk`` edge ends an
                                   access phase
   ``test=frame480``               case frame480 once, as in          every word; latency; one pixel per slot;         R6
                                   workload (not in the list)         FRAME_COUNT 1
   ==============================  =================================  ===============================================  ========

In the markers run each source stops before its first fault pixel. The W1C
write is started, and the pixel is offered while the write is in its access
phase, so the clear lands within one ``clk`` cycle of the transfer and ahead
of the event's arrival on the APB side. The run fails if the pixel is not
taken within 8 cycles of the clear.

The random ``disp_ready`` pattern seldom raises ready in the very cycle in
which a word enters a partly full output FIFO, so the backpressure run starts
its output with a probe sweep. From a full FIFO, ready is high for L cycles
(L from 1 to 3), then low, then high for one more cycle D cycles after the
last of them, and then low for (L + 1) x 64 / ``LANES`` + 80 cycles, so that
the FIFO fills again. D steps by one cycle from 1 to L x 64 / ``LANES`` + 80
for each L. The credits returned by the first L transfers start words that
reach the FIFO at fixed delays, so some probe takes a word in the cycle in
which another is written, with 1, 2 or 3 words held. The sweep takes about
110,000 cycles at ``LANES = 2``, and the random pattern follows it.

4. Run Time
===========

The times below were measured on one core with Verilator 5.046, with the
bench built by ``--binary --timing``, at ``LANES = 2`` and a ``clk``
period of 1 ns.

.. table:: Run time at LANES = 2

   ==============================  ==========  =======
   Run                             ``clk``     Time
                                   cycles      (s)
   ==============================  ==========  =======
   ``test=workload``               1,105,502   17.1
   ``test=flush``                  319,390     5.1
   ``test=backpressure +seed=1``   414,998     6.8
   ``test=skew +seed=2``           526,038     8.2
   ``test=stress +seed=3``         1,142,006   14.2
   ``test=markers``                948,718     16.8
   ``test=core_reset``             503,114     7.5
   ``test=apb_reset``              634,294     8.9
   ``test=extremes``               634,902     8.5
   ``test=apb``                    34,874      0.8
   ``test=reset_config``           318,802     5.6
   ``test=reset_traffic``          532,418     11.1
   Total of the list               7,115,056   110.6
   ``test=frame480``               12,431,414  262
   ==============================  ==========  =======

The two reset runs were timed in a batch of four runs beside a layout run,
in which ``apb_reset`` took 14.4 s against the 8.9 s above, so their times
are high. The sign-off asks that all runs together stay under 40 s, because
gate-level runs and mutants repeat them many times. The list takes about
111 s, so it misses that guideline by about 71 s, or a factor of 2.8. The cause is the
design's simulation speed. Verilator runs the RTL at 50,000 to 80,000 cycles
a second, depending on the run and on the load of the machine, and repeated
measurements differ by about 10%. A frame costs at least its drain and flush
of 4,624 slots (148,000 cycles at ``LANES = 2``) on top of its rows at 658
slots each, so an 8-row frame takes about 316,000 cycles. The words of a
frame's last seven rows leave only in the flush, so no run can check a frame
in less. The list holds the equivalent of about 20 such frames, and a frame
is kept only where a check of section 3 needs it.

5. Checks in Every Run
======================

The checks below run in every run next to those of the table above.

.. table:: Standing checks

   ===================================  ============================================================
   Check                                Rule
   ===================================  ============================================================
   Disparity word                       equal to the expected word, including ``disp_sof`` and
                                        ``disp_eol``
   Frame structure                      ``disp_eol`` exactly on column 639, ``disp_sof`` only on
                                        column 0; the expected words themselves are checked for
                                        640 x ``FRAME_ROWS`` words a frame when a case is read
   Extra words                          no word beyond the expected ones
   Output handshake                     ``disp_valid`` and ``disp_data`` hold while ``disp_ready``
                                        is low
   ``rst_n`` asserted                   ``left_ready``, ``right_ready`` and ``disp_valid`` low from
                                        the third ``clk`` edge on
   ``rst_n`` released                   both ready signals low for 4 ``clk`` edges
   ``presetn`` asserted                 ``pready`` low from the third ``pclk`` edge on
   ``presetn`` released                 ``pready`` low for 4 ``pclk`` edges
   APB                                  no wait states outside reset; ``pslverr`` as expected on
                                        every access, refused reads return 0
   Pairing (clean streams)              the two streams never more than one pixel apart
   Frame order (clean streams)          a ``sof`` pixel is taken only when at most 4 words of the
                                        frames before it have yet to leave, so the back end has
                                        delivered every word to the output FIFO
   Watchdog                             every wait has a cycle limit, and each run a total limit
   ===================================  ============================================================

The expected DROP_COUNT of the markers run follows the stream states of the
specification (section 4) for each stream alone, over the transfers that the
run plays. The half-frame rule couples the streams and is not modelled, so a
case must not trigger it, and the run fails if the count differs.

With ``CBCA_RTL_PROBES`` defined (``-DCBCA_RTL_PROBES`` to Verilator), the
testbench also checks the right-luma schedule. It counts the reads and writes
of ``u_right_luma`` in each line of the engine, from the start of one line's
first drain slot to that of the next, and compares them with the schedule
that the specification gives (sections 5.1 and 7). Engine row r writes 40
words when r < ``FRAME_ROWS`` and reads 640 words for each of the rows r - 6,
r - 4, r - 3 and r - 2 that lie in the image. A difference is a testbench
error, and so is a run in which words leave the engine but no line is
checked. The check probes RTL instances, which the sign-off does not allow
in a testbench that it also runs on netlists, so the define must not be added
to the bench in ``design.json``. Without the define, each run prints that the
schedule was not checked. ``make bench-probes`` builds the testbench with the
define and runs flush and core_reset, and fails unless both pass with at
least one line checked (15 and 23 lines). It is one of the own checks that
``make signoff`` runs after the sign-off command.

The assertions of ``cbca_row_store`` judge only after the first reset that
the module sees. Its synchronized reset reads 1 until it has been asserted
once, so from an all-ones start the assertions would otherwise judge a state
that no reset has set. The other assertions have no such arming. The flush
run of a testbench built with Verilator's ``--x-initial unique`` and started
from all ones (``+verilator+rand+reset+1``), continued past its errors,
still reports failures at the first two edges in ``cbca_output``
(``fifo_room``), ``cbca_region_sum`` (``slot_order``) and the four 240-word
SRAM wrappers (``address_in_range``), and ends with ``BENCH PASS``.

6. Review Findings
==================

The design-review findings are covered as given below.

.. table:: Findings

   ====  =========================================  ===========================================================
   Item  Finding                                    Coverage
   ====  =========================================  ===========================================================
   R1    words of the last rows come out only in    flush (one frame, then no input), every 8-row run, latency
         the flush                                  of the last words in workload and flush
   R2    drain slots and line blanking              workload with blanking, flush without blanking and its line
                                                    period
   R3    input waiting and latency                  latency in workload and flush, skew and stress with one
                                                    stream late and gaps on both, pairing check
   R4    one short line pairing streams a frame     markers (short line, missing ``eol``, early ``sof``, lost
         apart                                      ``eol`` on the last line), core_reset with streams a frame
                                                    apart
   R5    a reset of one domain losing or tearing    core_reset, apb_reset, extremes
         the configuration
   R6    fit of the right-luma ring                 assertions of the SRAM wrappers in every run; 16 rows in
                                                    workload, so every ring also wraps on image rows; 480 rows
                                                    in frame480, outside the list
   R7    halos of the macro columns                 floorplan check, not the testbench
   ====  =========================================  ===========================================================

7. Ordering Rules
=================

The cases of the interface specification (section 3) are covered as follows.

.. table:: Ordering rules

   ================================================  ================================================
   Case                                              Run
   ================================================  ================================================
   Shadow write while COMMIT_PENDING                 extremes
   CTRL with COMMIT while COMMIT_PENDING             extremes (ENABLE read back unchanged)
   CTRL with COMMIT and a new ENABLE                 extremes
   Commit and a frame start                          extremes (raced frame on one set)
   Commit pending at the end of a frame              extremes (next frame offered at once)
   Marker faults on one stream, on both streams      markers
   STATUS W1C and a new sync error                   markers, with the clear ahead of the event
   Two APB accesses in consecutive cycles            apb
   ``rst_n`` alone, in traffic                       core_reset
   ``presetn`` alone, in traffic                     apb_reset
   Access in the first cycle after ``rst_n`` ends    core_reset (pixels offered from that cycle)
   Access in the first cycle after ``presetn`` ends  apb_reset
   START write while a conversion runs               apb
   ================================================  ================================================

In the extremes run the RTL starts the raced frame on the old set and
applies the commit to the next frame. Either outcome passes, provided that
the frame follows one set and COMMIT_PENDING agrees with it.

8. Figures
==========

The workload run prints the figures below, which the sign-off goals read.
Steady lines are all lines but the first of each frame, and the time of a
pair is the later of its two transfers. The figures do not depend on the
frame height of the run.

.. table:: Figures

   ==================  ===================================================================  ==========
   Figure              Definition                                                           LANES = 2
   ==================  ===================================================================  ==========
   ``lanes``           ``LANES``, from the ID register                                      2
   ``pixel_cycles``    mean cycles between the first and last pair of a steady line,        32
                       divided by 639
   ``line_cycles``     mean cycles between the first pairs of consecutive steady lines,     25,600
                       blanking included
   ``flush_cycles``    cycles from the last pair of frame 1 to the first pair of frame 2    148,036
   ``latency_cycles``  largest time from a pair to the transfer of its word                 179,842
   ==================  ===================================================================  ==========

The latency limit of 7 line periods and 22 pixel periods is 179,904 cycles at
``LANES = 2``, so the largest latency, at the first word of a frame, leaves
62 cycles.

9. Not Covered
==============

The testbench does not check the following.

* A W1C write in the very ``pclk`` cycle in which a sync error enters
  STATUS. The markers run puts the clear ahead of the event, and the cycle of
  its arrival is not controlled.
* A commit that reaches the core in the same cycle as a ``sof`` pair while
  ENABLE is already high. The race is run only with ENABLE and COMMIT written
  together, whose outcome is fixed by the synchronizers.
* The half-frame rule beyond the one case of core_reset, and its effect on
  DROP_COUNT.
* FRAME_COUNT wrapping, DROP_COUNT below saturation after an overflow, and
  the 20-cycle age of the status snapshots.
* ``FRAME_ROWS`` other than 8, 16 and 480, and a change of ``FRAME_ROWS``
  between frames. The 480-row frame runs only in frame480, outside the list.
* The words of a second frame under backpressure alone or under input gaps
  alone, which only the stress run covers, with both at once.
* A whole frame under the second register set of the config case, which is
  checked only on the first line of words after each reset in core_reset.
* A ``LANES`` value other than the one built, the scan ports and the shift
  mode, which the scan flow checks.
* Latency under backpressure or input gaps, where the specification sets no
  bound.
* Timing, power and layout.

10. Surviving Mutants
=====================

The control-logic mutants below pass every run. Each was applied by hand to
a copy of the RTL and run through the whole list, and none changes a port
within the behaviour that the specifications define. The mutant run
simulates the RTL without its assertions.

.. table:: Surviving mutants

   ==========================================  ===============================================================
   Mutant                                      Reason it is not seen at the ports
   ==========================================  ===============================================================
   ``cbca_apb``, clear condition of            With no access decoded, the clear is false only when
   ``prdata`` stuck at 1                       ``psel`` is high and ``penable`` low in the cycle after an
                                               access was decoded. Under the APB rules that cycle is an
                                               access phase, either the one that follows the setup phase or,
                                               after a reset, the same access phase waiting for ``pready``.
                                               The setup phase of a back-to-back transfer comes after the
                                               completing edge, which has cleared ``acted_q``, so that
                                               transfer is decoded as usual. A SymbiYosys proof (abc pdr,
                                               ``make apb-proof``) of
                                               ``cbca_apb`` against the mutant, with the master held to these
                                               rules and free otherwise, finds every output equal in every
                                               cycle after a reset and ``prdata`` at 0 in every setup phase.
                                               A setup phase held for two cycles, which APB does not allow,
                                               makes the outputs differ
   ``cbca_cdc``, update condition of the       The hold registers are loaded two ``clk`` cycles before the
   FRAME_COUNT snapshot inverted               request rises and held until the acknowledge, so the snapshot
                                               copied in the cycle before the update equals the one copied in
                                               it, and FRAME_COUNT adds the same value
   ``cbca_cost_slice``, reset of ``land_q``    The upper window word is loaded once more in the first reset
   lost                                        cycle. Every later land reloads it before use, and after a
                                               reset the slices work on rows outside the image for 7 rows
   ==========================================  ===============================================================

The mutant below reaches no port either. It reads rows outside the census
window, whose bytes the census treats as outside the image, and some of the
reads fall on word 240, beyond the ring. The address assertion of the SRAM
wrapper sees it in every run but apb, and with assertions off the right-luma
schedule check of section 5 catches it, as the table below gives. It was
applied to a copy of the RTL and built with ``CBCA_RTL_PROBES`` and
Verilator's ``--no-assert``. The same copy built without the define passes
the flush run with assertions off. A copy with the macro's chip enable tied
to 1 at the wrapper fails the flush run on the same row, with 21,093 reads
and 640 writes against none and 40.

.. table:: Mutants caught by a named check

   ==========================================  =====================  =========================================
   Mutant                                      Check                  Runs that fail with assertions off
   ==========================================  =====================  =========================================
   ``cbca_row_store``, chip enable of the      right-luma schedule    every run but apb, each on row 0 of its
   right-luma macro's reads stuck at 1         (section 5)            first frame with 2,560 reads against none
   ==========================================  =====================  =========================================

The sign-off's mutant check builds the testbench without ``CBCA_RTL_PROBES``,
so the schedule check does not run there and cannot remove this mutant from
the sign-off's count of survivors.

The output FIFO mutant that writes a word arriving under a transfer at
occupancy 3 into the wrong entry is caught by the probe sweep of the
backpressure run (section 3).

11. Scan Shift Check
====================

The scan chains are checked on a netlist of the layout by
``scripts/check_scan_chains.py`` (``make scan-chains``, and
``make scan-chains-placed`` in the test command). The check first traces
every chain from ``scan_in`` through buffers and SDFH links to ``scan_out``,
and each flop's clock back to ``clk`` or ``pclk`` through buffers and clock
gates. It fails on a chain that cannot be traced, a chain that mixes clocks,
a scan flop in no chain or in two, and an SE pin that does not reach
``scan_en``.

Icarus then shifts a seeded pattern, longer than the longest chain by 128
bits (1,137 cycles), into all 16 chains at once, with ``test_mode`` and
``scan_en`` high and both resets held inactive. Both clocks run at 10 ns,
``pclk`` 2.5 ns after ``clk``, so that a link from a ``clk`` flop to a ``pclk``
flop shows as a wrong chain length. Every ``scan_out`` must show the pattern
after exactly its traced length, inverted where the chain has an odd number
of links, with no X or Z once the chain is flushed. SDFH flops use a lean
model in tb/scan_cells.sv with a 10 ps clock-to-output delay, which the
check first compares with the kit's model over 4,000 random four-state
cycles.

The results are listed in the table below.

.. table:: Scan shift check

   ==========================================  ==========  ========
   Netlist                                     Result      Run time
   ==========================================  ==========  ========
   placed database, before the stitch fix      fail        154 s
   placed database                             pass        150 s
   after the clock tree (109,301 instances)    pass        156 s
   chains 0 and 15 trading one SI link         fail        180 s
   one SI tied to a constant                   fail        160 s
   ==========================================  ==========  ========

The first failure was a fault of the stitch script. It moved each
``scan_out`` port onto the last flop of its chain but left the buffer that
had driven the port from a tie cell, and the written netlist then showed two
drivers on every ``scan_out``. The script now removes that buffer and its
tie. The simulation is functional only, without SDF, so shift hold is left
to the timing checks.

12. Row Store Equivalence
=========================

After the RTL freeze the macro select of the colour capture in
``cbca_row_store`` was copied once for each pixel item of each lane (30
flip-flops in place of 6), because it started the worst setup path at SS of
every routed layout from run 24 on. ``make row-store-proof`` proves the
changed module equal at its ports to its release 1.0 version (commit
823a306). Yosys reads both versions into one session without their
assertions (``tests/formal/row_store_equiv.tcl``). Each SRAM wrapper
instance is removed and its pins become ports of the same name in both
versions, so its read data is an input that both share, and its clock, chip
enable, write enable, address and write data are outputs that are compared.
The clock gates keep the kit cell's latch model. Every flip-flop and latch
is modelled on one global step with ``clk`` a free input, so a gated
register loads only while its gate is open.

Every signal that has the same name in both versions is compared, which
covers the ports, the wrapper pins and the internal registers. The proof
shows that once all of them agree at one step, they agree at every later
step, for any inputs, read data and clock. The select copies have no
partner in the release version and need none, because they load from the
same-named register of the stage before. An undefined value counts as 0 in
both versions. The target also runs the proof on a copy in which the select
copy of item 2 loads the other lane's macro, and requires that proof to fail
on the lane pixels. Both proofs run at once, each under a limit of 420 s,
and a time-out or an unproven signal in the changed module fails the target.
The results on the RTL of commit e73eb0f are given below.

.. table:: Row store proof

   ================================  ============================  ===================
   Version                           Result                        Compared bits
   ================================  ============================  ===================
   changed row store                 proven                        16,035 of 16,035
   select copy of item 2 from the    fails, as it must             48 unproven, both
   other lane                                                      lanes' pixels
   ================================  ============================  ===================

The two proofs together took 208 s with other runs on the machine.
