.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings and the tests that cover them
.. ----------------------------------------------------------------------------

================================
Agouti-CBCA Design Review Record
================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each fault below was shown by a failing case and is
fixed in the specification. The table gives the case, its severity, the fix
and the test or run that covers it. Runs named "bench" are testbench runs
described in the verification plan (*Agouti-CBCA Verification Plan*).

.. table:: Review findings

   ====  ========  ==============================================  ==============================================  ==============================
   Item  Severity  Failing case                                    Fix                                             Covered by
   ====  ========  ==============================================  ==============================================  ==============================
   R1    high      FRAME_ROWS = 8, one frame, then no input: the   The back end advances on its own valid bits     bench run ``flush``
                   last words of the frame waited in the back end  and stops only for a full output FIFO
                   for a slot that never came
   R2    high      At 800 pixel periods a line, the last 18        18 drain slots after every line, with their     bench run ``workload``
                   anchors of a line were processed only in the    out-of-image inputs masked                      (latency of every pixel)
                   next line, 179 pixel periods late
   R3    high      Input FIFOs filled with the source always       A one-pixel holding register per stream, ready  bench runs ``workload`` and
                   valid, so a pair waited 63 cycles and the       raised only for the next slot, and a 56-cycle   ``skew``
                   latency budget was spent                        budget from slot start to ``disp_valid``
   R4    high      One 639-pixel line on one stream paired left    Each stream aligned by its own markers; an      bench run ``markers``
                   frame N + k with right frame N + k + 1 for      early ``sof`` closes that stream's frame with
                   good                                            padding; early and missing ``eol`` pad or
                                                                   discard within the line
   R5    medium    A reset of one domain lost the configuration,   The core reloads the committed bank after its   bench runs ``core_reset`` and
                   or a presetn during a pending commit let the    reset; the bank is reset only when the          ``apb_reset``, ``reset_config`` and
                   core copy a changing bus                        handshake is idle                               ``reset_traffic``
   R6    medium    Six right-luma rows and the incoming row need   The incoming row overwrites the oldest in       SRAM wrapper assertion in every
                   280 words of a 256-word macro                   place, each word after its last read, in 240    run; census compared through
                                                                   words                                           every multi-row run
   R7    medium    Five stacked 64 x 256 macros leave 7.8 um of    The macros of a column abut, with halos only    floorplan check script on the
                   a 241 um core, too little for halos             on the corridor side and at the column ends     placed database
   R8    high      Left ``sof`` held, then ``rst_n`` alone: the    A stream holding (0, 0) drops it when the       bench run ``core_reset``
                   right stream holds frame n while the left       other stream discards more than half a frame;
                   seeks frame n + 1, and every later frame is     a ``sof`` ends a missing-``eol`` discard
                   paired one apart
   R9    high      With backpressure, a slot started on one free   A slot starts only while free FIFO entries      bench run ``backpressure``
                   FIFO entry while three words were in flight;    exceed the words in flight, so the back end
                   the back end stopped and the prefix ring        never stops
                   overwrote a column still needed
   R10   high      ``rst_n`` alone after an uncommitted shadow     A committed bank on ``pclk``, loaded only by    bench run ``core_reset``
                   write: the core reloaded the half-written       a commit, is the source of every copy
                   shadow set
   R11   medium    A commit pending at a frame end was copied      The next frame's first slot waits until the     bench run ``extremes``
                   while the last three words of the frame were    back end is empty, then the copy is made
                   still in the scanline and winner units
   R12   medium    The asynchronous assertion of the reset         Two plain flip-flops after each reset           slack check of sign-off run
                   synchronizer reached synchronous-reset          synchronizer distribute the reset, so           52, routed and extracted,
                   registers untimed, on different edges           assertion and release are both timed            setup and hold met at every
                                                                                                                   corner in both modes
   ====  ========  ==============================================  ==============================================  ==============================

2. Checked and Found Sound
==========================

The macro packing and port use per slot, the prefix window of 256 words, the
number widths (V 11 bits, A at most 35,433, N at most 279, Cn at most 1,016),
the border flag, the SRAM area, the port counts per edge, the monitor's place
in the corridor and the scanline loop's spare cycles were recomputed and held.
No IR fault could be shown before the grid's strap widths were set.

3. Size After Synthesis
=======================

The cell estimate of about 47,000 at ``LANES = 4`` did not hold once the RTL
was synthesized. The first synthesis gave 108,988 cells at ``LANES = 4`` and
85,216 at ``LANES = 2`` (*Agouti-CBCA Run Log*, runs 1 and 2), and the flow's
synthesis of the frozen RTL at ``LANES = 2`` has 77,119 cells and
10,480 um\ :sup:`2` of cell area, against 7,000 um\ :sup:`2` in the outline
estimate. The outline was therefore derived again from the measured area. The
measured size and its split by unit are given in the specification
(*Agouti-CBCA Cost Aggregation Engine*, section 8.1).
