.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules of cbca
.. ----------------------------------------------------------------------------

=====================
Agouti-CBCA Interface
=====================

1. Ports
========

The block has the ports below. Pixel and disparity ports are on ``clk``, APB
and ``pvt_alarm`` on ``pclk``. A transfer takes place on a rising clock edge
with valid and ready both high. Budgets count from the mean clock arrival at
the block's registers, and minimum delays are 0.

.. table:: Ports

   ==================  ===  =====  ====  ========  ======================================================
   Port                Dir  Width  Edge  Budget    Function
   ==================  ===  =====  ====  ========  ======================================================
   ``clk``             in   1      W               core clock, 1.0 GHz
   ``rst_n``           in   1      W               core reset, low active, asynchronous
   ``left_valid``      in   1      W     0.40      left pixel offered
   ``left_ready``      out  1      W     0.40      left pixel taken
   ``left_data``       in   24     W     0.40      R in 23:16, G in 15:8, B in 7:0
   ``left_sof``        in   1      W     0.40      pixel (0, 0)
   ``left_eol``        in   1      W     0.40      last pixel of a line
   ``right_valid``     in   1      W     0.40      as the left stream
   ``right_ready``     out  1      W     0.40
   ``right_data``      in   24     W     0.40
   ``right_sof``       in   1      W     0.40
   ``right_eol``       in   1      W     0.40
   ``disp_valid``      out  1      E     0.50      disparity word offered
   ``disp_ready``      in   1      E     0.50      disparity word taken
   ``disp_data``       out  16     E     0.50      disparity word
   ``disp_sof``        out  1      E     0.50      word (0, 0)
   ``disp_eol``        out  1      E     0.50      word (639, y)
   ``pclk``            in   1      S               APB clock, 250 MHz
   ``presetn``         in   1      S               APB reset, low active, asynchronous
   ``paddr``           in   12     S     1.6       byte address, bits 1:0 ignored
   ``psel``            in   1      S     1.6
   ``penable``         in   1      S     1.6
   ``pwrite``          in   1      S     1.6
   ``pwdata``          in   32     S     1.6
   ``prdata``          out  32     S     1.6
   ``pready``          out  1      S     1.6       low while the APB side is in reset
   ``pslverr``         out  1      S     1.6       refused or unmapped access
   ``pvt_alarm``       out  1      S     2.0       registered monitor alarm
   ``test_mode``       in   1      S               0 in operation
   ``scan_en``         in   1      S               0 in operation
   ``scan_in[14:0]``   in   15     S     0.40/4.0  inputs of the ``clk`` chains
   ``scan_in[15]``     in   1      S     1.6/4.0   input of the ``pclk`` chain
   ``scan_out[14:0]``  out  15     S     0.40/4.0  outputs of the ``clk`` chains, no meaning in operation
   ``scan_out[15]``    out  1      S     1.6/4.0   output of the ``pclk`` chain, no meaning in operation
   ==================  ===  =====  ====  ========  ======================================================

Budgets are in ns. A scan port has two budgets, the functional mode's and,
after the slash, the shift mode's.

1.1 Disparity Word
------------------

Each word on ``disp_data`` describes one left pixel, in raster order.

.. table:: Disparity word

   =====  ==========  =====================================================
   Bits   Field       Meaning
   =====  ==========  =====================================================
   15:8   margin      min(255, c2 - c1), the second-best cost minus the best
   7      border      x < 63
   6      unique      16 c1 < (16 - U) c2
   5:0    disparity   d1, the lowest disparity of least smoothed cost
   =====  ==========  =====================================================

Each frame is exactly 640 x ``FRAME_ROWS`` words. ``disp_sof`` is set on the
word of pixel (0, 0) and ``disp_eol`` on the last word of every line. Without backpressure a
word leaves at most 7 line periods plus 22 pixel periods after the later pixel
of its pair was accepted.

2. Registers
============

The registers are 32 bits wide on APB, with no wait states. A write takes
effect at the end of its setup phase. Unused bits read 0 and ignore writes. An access to an address not listed, or a refused write,
completes with ``pslverr`` high, changes nothing and reads 0. Registers marked
shadow are copied to the core only by a commit (section 3).

.. table:: Register map

   ======  ===========  ======  ====================================================
   Offset  Name         Access  Fields (reset)
   ======  ===========  ======  ====================================================
   0x000   ID           RO      0xCBCA0001 + 16 ``LANES`` (0xCBCA0041 at 4 lanes)
   0x004   CTRL         RW      ENABLE 0 (0), COMMIT 1 (write 1 to commit, reads 0)
   0x008   STATUS       RO/W1C  BUSY 0, COMMIT_PENDING 1, SYNC_ERR 2 (W1C),
                                OVERFLOW 3 (W1C)
   0x00C   FRAME_ROWS   shadow  ROWS 8:0 (480), legal 8 to 480
   0x010   COST         shadow  WH 3:0 (4), WL 7:4 (2), TH 12:8 (16), TL 22:16 (24)
   0x014   ARM          shadow  TAU 7:0 (20)
   0x018   PENALTY      shadow  P1 9:0 (16), P2 25:16 (64)
   0x01C   UNIQUE       shadow  U 3:0 (2)
   0x020   FRAME_COUNT  RO      COUNT 15:0 (0), frames whose last word has entered
                                the output FIFO, wrapping
   0x024   DROP_COUNT   RO      COUNT 15:0 (0), discarded pixels of both streams,
                                saturating at 0xFFFF
   0x028   PVT_CTRL     RW      START 0 (write 1 to start, reads 0), SEL 7:4 (0)
   0x02C   PVT_STATUS   RO      COUNT 15:0 (0), DONE 16 (0), ALARM 17 (0)
   ======  ===========  ======  ====================================================

A write of ``FRAME_ROWS`` outside 8 to 480 is refused (bits 8:0 are judged).
Writes to read-only registers are ignored and complete without ``pslverr``.
FRAME_COUNT and DROP_COUNT are kept on the APB side, so a reset of ``rst_n``
alone leaves them, and a reset of ``presetn`` clears them. STATUS.BUSY is set from
the acceptance of a frame's ``sof`` pair until its flush is done and the back
end is empty. COMMIT_PENDING is set from an accepted commit until the core
has copied the bank, during the reload that follows a release of ``rst_n``,
and after a reset of ``presetn`` until the committed bank is back at its reset
values. OVERFLOW is set by every discard that leaves DROP_COUNT at 0xFFFF. BUSY,
FRAME_COUNT and DROP_COUNT are snapshots of the core, at most about 20 ``pclk``
cycles old.

``CTRL.ENABLE`` allows the engine to start frames. A reset of ``presetn``
clears it, so the engine then stops at the next frame boundary. Clearing it lets the frame
in progress finish, and no further ``sof`` pair is accepted. The streams'
ready stays low while the engine is disabled between frames. A ``sof`` pixel
already held stays held for the next frame.

A write of PVT_CTRL with START set pulses the monitor's ``start`` for one
``pclk`` cycle with ``sel`` = SEL, which clears PVT_STATUS.DONE. The monitor
raises ``done`` with a new ``count`` when its conversion ends. After a reset of
``presetn``, DONE and COUNT stay 0 until a conversion started after the reset
ends. ALARM and ``pvt_alarm`` follow the monitor's alarm, registered on
``pclk``.

3. Ordering Rules
=================

The outcome is fixed wherever two requests meet on one register or resource.

.. table:: Meeting requests

   ================================================  ===========================================================
   Case                                              Outcome
   ================================================  ===========================================================
   Shadow write while COMMIT_PENDING is set          refused with ``pslverr``, shadow unchanged
   CTRL write with COMMIT set while COMMIT_PENDING   refused with ``pslverr``, ENABLE unchanged too
   CTRL write with COMMIT and a new ENABLE           both take effect, ENABLE at once
   Commit and a frame start                          if the core sees the request before the frame's first
                                                     slot starts, the new settings apply to that frame;
                                                     otherwise to the next one. A frame never mixes settings
   Commit pending at the end of a frame              the next ``sof`` pair waits until the back end has
                                                     delivered the last word, then the copy is made
   Marker faults on one stream                       handled by that stream alone (specification, section 4);
                                                     each sets SYNC_ERR, and several in one frame are allowed
   Marker faults on both streams                     handled by each stream alone; the pairing still follows
                                                     the engine's counts
   STATUS W1C write and a new sync error             the new event is kept: it sets the bit after the clear
   Two APB accesses in consecutive cycles            each completes in its own access phase; no wait states
   ``rst_n`` alone, in traffic                       ready and ``disp_valid`` fall as the internal reset
                                                     asserts, within 3 ``clk`` edges of ``rst_n`` falling;
                                                     words in flight are lost; APB registers unchanged;
                                                     after release the committed bank is reloaded, and each
                                                     stream seeks a ``sof``
   ``presetn`` alone, in traffic                     ``pready`` falls as the internal reset asserts, within
                                                     3 ``pclk`` edges of ``presetn`` falling; APB registers,
                                                     PVT_CTRL and PVT_STATUS at reset; the core runs on; a
                                                     pending commit is dropped
   Shadow writes and a commit while ``rst_n`` is     taken as in operation; the commit completes after the
   low                                               release, and the first frame uses the new settings
   Access in the first cycle after ``rst_n`` ends    not taken: ready stays low until the internal reset is
                                                     released (4 ``clk`` edges) and the reload is done
   Access in the first cycle after ``presetn`` ends  not taken: ``pready`` stays low until the internal reset
                                                     is released (4 ``pclk`` edges); the access then completes
   START write while a conversion runs               restarts the conversion with the new SEL
   ================================================  ===========================================================

4. Integration
==============

``clk`` and ``pclk`` are asynchronous. Both resets may be asserted at any
time. ``rst_n`` must be released with ``pclk`` running, since the core's
reload needs the APB side. ``test_mode`` and ``scan_en`` must be 0 in
operation. The block's supply pins are VDD and VSS straps on M9.
