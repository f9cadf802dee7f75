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
and checks it from its ports alone. Two pixel sources play the transfers of
a reference-model case (``tests/cases/``), an APB master programs and reads
the registers, and a monitor compares every disparity word with the case's
expected words. The PVT monitor model reads its readings and its
over-temperature level from the package ``pvt_monitor_env``, which the
testbench sets.

``clk`` has the period given by ``+period_ns`` (1 ns by default). ``pclk``
has a period of 4 ns and starts at 1.37 ns, so the two clocks never share an
edge. The testbench reads ``LANES`` from the ID register and derives the pixel
period of ``64 / LANES`` cycles from it. Every stimulus that the design
samples on a rising edge is driven on a falling edge or by a process that
follows non-blocking rules, and the APB response is captured by the rising
edge that ends the access. This keeps Verilator and Icarus in step.

Each source holds ``valid`` until the pixel is taken. A source can leave
line blanking after each line, insert seeded random gaps of one to about a
thousand cycles, hold back the left stream until a given time after
the right stream offered the same pixel, and clear ``sof`` on every transfer.
The monitor drives ``disp_ready`` either high or from a seeded pattern with
short and long low stretches.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first failure, which
is also reported with ``$error``. The first failure ends the run, so that a
faulty design costs little time. The plusargs are listed below.

.. table:: Plusargs

   ================  =========================================================
   Plusarg           Meaning
   ================  =========================================================
   ``+test=NAME``    run of section 2 (``workload`` by default)
   ``+seed=N``       seed of the source gaps, the ``disp_ready`` pattern and
                     the PVT readings
   ``+cases=DIR``    folder of the cases (``tests/cases`` by default)
   ``+keep_going``   go on after a failure, up to 120 failures
   ``+period_ns=P``  ``clk`` period in ns, added by the sign-off
   ================  =========================================================

2. Runs
=======

The testbench has the runs below, one plusargs entry each, and every run has
its own watchdog. Cases have 8 rows except the workload, which has 480.

.. table:: Runs

   =========================  ===============================  ===============================================  ========
   Run                        Stimulus                         Checks                                           Findings
   =========================  ===============================  ===============================================  ========
   ``test=workload``          case workload streamed twice;    every word; latency at most 7 line periods and   R1, R2,
                              whole lines offered at once,     22 pixel periods; one pixel per slot; the        R3, R6
                              160 pixel periods of blanking,   figures of section 5; FRAME_COUNT
                              next frame offered at once
   ``test=flush``             case small, frame 1 alone with   no pixel taken while ENABLE is low; BUSY within  R1, R2,
                              blanking; frame 2 with lines     a frame and clear after the flush; every word    R3
                              back to back                     and its latency; no word after the frame;
                                                               line period at most 659 slots without blanking
   ``test=backpressure``      case small, two frames;          every word in order; a word offered stays until  R1
   ``+seed=1``                ``disp_ready`` random with long  taken; FRAME_COUNT, no SYNC_ERR, DROP_COUNT 0
                              low stretches
   ``test=skew +seed=2``      case small, two frames; right    every word; streams never more than one pixel    R3
                              stream 3 pixel periods ahead,    apart
                              random gaps on both
   ``test=stress +seed=3``    both of the above at once        as above                                         R1, R3
   ``test=markers``           case markers (faults on both     every word; SYNC_ERR set and cleared by W1C;     R4
                              streams); then 33,000 pixels     DROP_COUNT equal to the discards of section 3;
                              per stream without ``sof``       saturation at 0xFFFF and OVERFLOW
   ``test=core_reset``        case config, second set          ready and ``disp_valid`` in and after reset;     R5, R4
                              committed; ``rst_n`` pulsed in   words after each reset; APB registers
                              traffic, after an uncommitted    unchanged; the committed set used after the
                              shadow set, and with the left    reset; streams a frame apart pair again
                              ``sof`` held and the right
                              stream one frame behind
   ``test=apb_reset``         case small; commit pending;      words across the reset; ``pready`` low; first    R5
                              ``presetn`` pulsed while words   access completes after ``pready``; registers at
                              flow                             reset; ENABLE low stops the next frame; next
                                                               frame on the working set
   ``test=config``            case config: second set          every word of both sets; refusals while          R5
                              committed in frame 1, frame 2    pending; FRAME_ROWS 7 and 481 refused, 8 and
                              offered at once; ENABLE cleared  480 taken; no pixel with ENABLE low; COMMIT
                              within a frame                   with ENABLE
   ``test=extremes``          cases extremes and extremes_low  every word
   ``test=apb``               registers only, no pixels        reset values; field widths; unmapped addresses;
                                                               ignored address bits; back-to-back accesses;
                                                               PVT conversions, restart and alarm
   =========================  ===============================  ===============================================  ========

3. Checks in Every Run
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
   ``scan_out``                         0 in operation
   Pairing (clean streams)              the two streams never more than one pixel apart
   Frame order (clean streams)          a ``sof`` pixel is taken only when at most 4 words of the
                                        frames before it have yet to leave, so the back end has
                                        delivered every word to the output FIFO
   Watchdog                             every wait has a cycle limit, and each run a total limit
   ===================================  ============================================================

The expected DROP_COUNT of the markers run follows the stream states of the
specification (section 4) for each stream alone. The half-frame rule couples
the streams and is not modelled, so a case must not trigger it, and the run
fails if the count differs.

4. Review Findings
==================

The design-review findings are covered as given below.

.. table:: Findings

   ====  =========================================  ===========================================================
   Item  Finding                                    Coverage
   ====  =========================================  ===========================================================
   R1    words of the last rows come out only in    flush (one frame, then no input), every 8-row run, latency
         the flush                                  of the last words in workload and flush
   R2    drain slots and line blanking              workload with blanking, flush frame 2 without blanking and
                                                    its line period
   R3    input waiting and latency                  latency in workload and flush, skew and stress with one
                                                    stream late and gaps on both, pairing check
   R4    one short line pairing streams a frame     markers (short line, missing ``eol``, early ``sof``, lost
         apart                                      ``eol`` on the last line), core_reset with streams a frame
                                                    apart
   R5    a reset of one domain losing or tearing    core_reset, apb_reset, config
         the configuration
   R6    fit of the right-luma ring                 assertions of the SRAM wrappers in every run, with 480
                                                    rows in the workload
   R7    halos of the macro columns                 floorplan check, not the testbench
   ====  =========================================  ===========================================================

5. Ordering Rules
=================

The cases of the interface specification (section 3) are covered as follows.

.. table:: Ordering rules

   ================================================  ============================================
   Case                                              Run
   ================================================  ============================================
   Shadow write while COMMIT_PENDING                 config
   CTRL with COMMIT while COMMIT_PENDING             config (ENABLE read back unchanged)
   CTRL with COMMIT and a new ENABLE                 config
   Commit and a frame start                          config, frame 1 and frame 2 each on one set
   Commit pending at the end of a frame              config
   Marker faults on one stream, on both streams      markers
   STATUS W1C and a new sync error                   not checked (a race of two clocks)
   Two APB accesses in consecutive cycles            apb
   ``rst_n`` alone, in traffic                       core_reset
   ``presetn`` alone, in traffic                     apb_reset
   Access in the first cycle after ``rst_n`` ends    core_reset (pixels offered from that cycle)
   Access in the first cycle after ``presetn`` ends  apb_reset
   START write while a conversion runs               apb
   ================================================  ============================================

6. Figures
==========

The workload run prints the figures below, which the sign-off goals read.
Steady lines are all lines but the first of each frame, and the time of a
pair is the later of its two transfers.

.. table:: Figures

   ==================  ===================================================================
   Figure              Definition
   ==================  ===================================================================
   ``lanes``           ``LANES``, from the ID register
   ``pixel_cycles``    mean cycles between the first and last pair of a steady line,
                       divided by 639
   ``line_cycles``     mean cycles between the first pairs of consecutive steady lines,
                       blanking included
   ``flush_cycles``    cycles from the last pair of frame 1 to the first pair of frame 2
   ``latency_cycles``  largest time from a pair to the transfer of its word
   ==================  ===================================================================

7. Not Covered
==============

The testbench does not check the following.

* The race of a STATUS W1C write with a new sync error, and of a commit with
  a frame start, both of which depend on the phase of the two clocks.
* The half-frame rule beyond the one case of section 2, and its effect on
  DROP_COUNT.
* FRAME_COUNT wrapping, DROP_COUNT below saturation after an overflow, and
  the 20-cycle age of the status snapshots.
* ``FRAME_ROWS`` other than 8 and 480, and a change of ``FRAME_ROWS`` between
  frames.
* A ``LANES`` value other than the one built, the scan ports and the shift
  mode, which the scan flow checks.
* Latency under backpressure or input gaps, where the specification sets no
  bound.
* Timing, power and layout.
