.. ----------------------------------------------------------------------------
.. specification.rst
.. Agouti-CBCA engine specification
.. ----------------------------------------------------------------------------

=====================================
Agouti-CBCA Cost Aggregation Engine
=====================================

1. Design
=========

Agouti-CBCA is one stereo depth engine. It takes a rectified left and right
RGB stream of 640 x 480 pixels, computes a sparse census and a clipped
matching cost, builds a cross-shaped support region for every left pixel,
aggregates the cost over that region for 64 disparities, smooths it along
each scanline and emits one 16-bit disparity word per left pixel. The left
image is the reference. The method follows *An Image Processing VLIW
Architecture for Real-Time Depth Detection* (sections III and IV): sparse
16-bit census, clipped Hamming cost and recomputation of costs from the row
stores in place of a cost volume.

The block is implemented flat on ASAP7 at 1.0 GHz with 22 single-port SRAM
macros and one black-box PVT monitor. The top module and the sign-off level
are both named ``cbca``. Ports and registers are given in the interface
specification (*Agouti-CBCA Interface*).

The size is set by ``LANES`` in ``cbca_pkg``, the number of disparities
evaluated per cycle. The allowed values are 2 and 4, since a slot must hold a
whole number of disparity groups. A slot is the ``64 / LANES`` cycles that
the engine spends on one pixel column (16 cycles at ``LANES = 4``). Every unit
and macro is at full size for either value. ``LANES`` is 2, the value nearest
the planned 50,000 cells after the first synthesis. The synthesized netlist of
the frozen RTL has 77,119 standard cells (section 8.1).

The throughput is one pixel per slot. At ``LANES = 4`` and 1.0 GHz this is
62.5 Mpixel/s, or 150 frames/s of 640 x 480 with 800 pixel periods a line and
520 lines a frame.

2. Clocks, Resets and Modes
===========================

Two clocks and two modes are defined.

.. table:: Clocks and modes

   ======  ========  ========  =========================  ============
   Mode    ``clk``   ``pclk``  Case analysis              Purpose
   ======  ========  ========  =========================  ============
   func    1.000 ns  4.000 ns  test_mode 0, scan_en 0     operation
   shift   10.0 ns   10.0 ns   test_mode 1, scan_en 1     scan shift
   ======  ========  ========  =========================  ============

``pclk`` is asynchronous to ``clk``. Uncertainty is 30 ps setup and 10 ps
hold on ``clk`` and 120 ps setup and 10 ps hold on ``pclk``, in both modes.
OCV derates are 5% early and late, and 10% on the SRAM macros, whose only
timing view is typical. Setup is timed at SS (0.63 V, 100 C), hold at SS and
FF, and every mode at all three corners.

Each domain has its own reset synchronizer (``cbca_reset_sync``). Its first
two flip-flops assert asynchronously and release synchronously. Two plain
flip-flops on the domain clock follow them, and their output is the
distributed reset, so the distributed reset both asserts and releases on a
clock edge and is timed. A short pulse on the port is still caught by the
asynchronous stage. Every other register uses a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. In
``test_mode`` the asynchronous stage is bypassed by the port, so scan controls
every reset.

The distributed reset asserts 2 to 3 edges after the port falls and releases
4 edges after the port rises. The registers that drive ``left_ready``,
``right_ready``, ``disp_valid`` and ``pready`` also clear from the first plain
flip-flop, so these outputs fall on the edge at which the distributed reset
asserts, and no port completes a transfer while the logic behind it is in
reset. A reset of ``rst_n`` alone:

* empties the datapath, the holding registers and the output FIFO,
* holds ``left_ready``, ``right_ready`` and ``disp_valid`` low,
* leaves the APB registers untouched,
* and, once released, reloads the committed configuration (section 9) before
  the first pixel is accepted.

A reset of ``presetn`` alone returns the APB registers and the monitor
interface to their reset values, holds ``pready`` low and leaves the core
running on its working configuration. The committed configuration bank is
returned to reset values only once the configuration handshake is idle
(section 9).

3. Number Formats and Function
==============================

The arithmetic below is exact. The reference model (``model/``) and the RTL
are bit-exact to it. Pixel (x, y) has column x from 0 to 639 and row y from 0
to ``FRAME_ROWS`` - 1. R is ``data[23:16]``, G ``data[15:8]`` and B
``data[7:0]``.

.. table:: Arithmetic

   ================  ===========================================================  =====
   Step              Definition                                                   Width
   ================  ===========================================================  =====
   Luma              Y = (77 R + 150 G + 29 B + 128) >> 8                         8
   Census            bit 4 j + k set when Y(x + o(k), y + o(j)) < Y(x, y),        16
                     o = (-3, -1, 1, 3), j and k from 0 to 3
   Cost              C = min(127, WH min(H, TH) + WL min(abs(YL - YR), TL)),      7
                     H = popcount(cL xor cR), cR and YR at (x - d, y)
   Out of range      C = 127 where x - d < 0
   Arms              h-, h+ from 0 to 15; v-, v+ from 0 to 4                      4, 3
   Vertical sum      V(x, y, d) = sum of C(x, y + k, d), k from -v- to v+         11
                     of pixel (x, y)
   Region sum        A(x, y, d) = sum of V(x', y, d), x' from x - h- to x + h+    16
   Region count      N(x, y) = sum of (v- + v+ + 1) over the same x'              9
   Reciprocal        R(N) = floor((65536 + floor(N / 2)) / N)                     17
   Normalised cost   Cn = min(1023, (A R(N) + 4096) >> 13)                        10
   Scanline          see below                                                    12
   Output            {min(255, c2 - c1), border, unique, d1}                      16
   ================  ===========================================================  =====

A census point outside the image reads as the centre, so its bit is 0. Arms
are measured from the anchor pixel p. The arm h- is the largest k, at most 15
and at most x, for which every pixel (x - i, y) with 1 <= i <= k differs from
p by at most ``TAU`` in each of R, G and B. h+ (at most 639 - x), v- (at most
4 and at most y) and v+ (at most 4 and at most ``FRAME_ROWS`` - 1 - y) follow
the same rule. Since the arms end at the image edges, the vertical and region
sums read no pixel outside the image. The region sum is at most
31 x 9 x 127 = 35,433, so 16 bits hold it.

The scanline cost restarts at x = 0 of every line. For x > 0, with
M(x) = min over d of L(x, d),

   L(x, d) = Cn(x, d) + min(L(x-1, d), L(x-1, d-1) + P1, L(x-1, d+1) + P1,
   M(x-1) + P2) - M(x-1)

where a term with d - 1 < 0 or d + 1 > 63 is left out. L is at most
1023 + P2 < 2,047, so 12 bits hold it. The winner d1 is the lowest d of the
minimum c1 = L(x, d1). c2 is the minimum of L(x, d) over abs(d - d1) >= 2.
The result is unique when 16 c1 < (16 - U) c2. The output word is given in
the interface specification. Its border bit is set for x < 63, where some
disparities look outside the right image.

4. Streams and Alignment
========================

Each input stream is aligned by its own markers against the engine's column
and row counts. ``sof`` marks pixel (0, 0) and ``eol`` pixel (639, y). Each
stream has a one-pixel holding register. A stream is in one of four states.

.. table:: Stream states

   ========  =================================================================
   State     Action
   ========  =================================================================
   seek      takes pixels only while a frame can start (ENABLE set, flush
             done, back end empty, no configuration copy outstanding),
             discarding them until one with ``sof``, which is held as (0, 0)
   run       takes the next pixel as the expected (x, y)
   discard   after a missing ``eol``, discards pixels up to and including the
             next ``eol``
   pad       supplies zero pixels for the rest of a line or frame, without a
             port transfer
   ========  =================================================================

A stream leaves the last pixel of a frame in state seek. Marker faults are
resolved per stream, and each one sets ``STATUS.SYNC_ERR``. Discards in seek,
the dropped held pixel included, set no SYNC_ERR.

* A ``sof`` in state run closes the frame early. The rest of the frame is
  padded, and the ``sof`` pixel is held as (0, 0) of the next frame.
* An ``eol`` at x < 639 takes the pixel, then pads the rest of the line.
* A pixel taken at x = 639 without ``eol`` starts a discard. A ``sof`` ends a
  discard. It then closes the frame as an early ``sof`` does. On the last line
  of a frame the stream enters seek, which also discards until ``sof``.
* A stream that holds its (0, 0) pixel while the other stream discards more
  than 320 x ``FRAME_ROWS`` pixels in seek (half a frame) drops the held pixel
  and returns to seek. Two streams that start a frame apart, after a reset of
  ``rst_n`` alone or a lost ``eol``, then resume on the same frame. A stream
  that has dropped its held pixel does not count towards the other stream's
  limit until it holds a ``sof`` again. Without this, two streams that discard
  at the same rate could drop each other's held pixel in turn for ever. The
  rule pairs the two ``sof`` pixels nearest in time, so streams that are less
  than half a frame apart resume on the same frame.

A ``sof`` takes precedence over an ``eol`` on the same pixel, and a held
``sof`` pixel that also carries ``eol`` acts as an early ``eol`` at x = 0. A
missing ``eol`` on the last line completes the frame, and the pixels after it
are discarded in seek. A ``sof`` that ends a discard pads every row after the
faulty line. The ``eol`` pixel that ends a discard is itself discarded.

``DROP_COUNT`` counts every discarded pixel of either stream, the dropped held
pixel included. Output frames are therefore always 640 x ``FRAME_ROWS`` words
and start on a ``sof`` pair.

5. Schedule
===========

5.1 Slots
---------

The engine runs one slot for each accepted pixel pair, one drain slot for
each of the 18 trailing columns of every line, and one flush slot for each
column of the 7 rows that follow a frame. A line is therefore 658 slots with
column c from 0 to 657, where columns 640 to 657 are drain slots. Row r runs
from 0 to ``FRAME_ROWS`` + 6, where rows from ``FRAME_ROWS`` on are flush
rows. In the slot of column c of row r the units work on fixed lags.

.. table:: Unit lags in the slot of column c, row r

   ============================================  ===============================
   Unit                                          Works on
   ============================================  ===============================
   Input, luma, row writes                       pixel (c, r)
   Census, left and right                        pixel (c - 3, r - 3)
   Cost slices, vertical sum, prefix frontier    column c - 3 of row r - 7,
                                                 all 64 disparities
   Arm builder                                   vertical arms of (c - 3, r - 7),
                                                 horizontal arms of
                                                 (c - 18, r - 7)
   Region sum, normalise, scanline, winner       anchor (c - 18, r - 7)
   ============================================  ===============================

A slot retires a word when its anchor (c - 18, r - 7) lies in the image, that
is for 18 <= c <= 657 and 7 <= r <= ``FRAME_ROWS`` + 6. Inputs outside the
image, in drain and flush slots and at the frame's first rows, are masked.
After the last pixel of a frame the engine runs the drain of the last line
and the 7 flush rows on its own, 4,624 slots, and accepts the next frame's
first pixel only when the flush is done and the back end has delivered its
last word to the output FIFO.

5.2 Stall Rule
--------------

The front end (input to vertical sum and arms) stalls in whole slots. The
back end (region sum to output FIFO) advances on its own valid bits and never
stops. A slot starts only when a pixel pair is held, or a drain or flush slot
is due, and, for a slot that retires a word, the free entries of the 4-entry
output FIFO exceed the words already in flight. The sequencer keeps this as
a credit count: 4 at reset, one taken by each slot that retires a word and
one returned by each transfer on the disparity port. Since the back end never
stops, the prefix ring has no spare column and needs none.

Each stream's ready is raised only when its holding register is empty and the
next slot can take the pixel, so a pair waits at most one cycle between
acceptance of its later pixel and its slot. Four credits sustain one slot per
16 cycles with ``disp_ready`` held high.

5.3 Latency
-----------

Latency counts from acceptance of the later pixel of a pair. The structural
lag is 7 rows and 18 columns. At 800 pixel periods a line the requirement of
7 rows plus 22 pixel periods leaves 4 pixel periods, 64 cycles at
``LANES = 4``, for the wait before the slot (1 cycle) and the path from the
slot start to ``disp_valid``, which has a budget of 56 cycles. The stages are
given below.

.. table:: Stage-by-stage latency at LANES = 4 (cycles from slot start)

   ==============================================  ============  ==========
   Stage                                           First group   Last group
   ==============================================  ============  ==========
   Census compare, first right-row address         0             0
   Right-row reads, one word a cycle at most       1 to 2        up to 16
   Slice window register                           2 to 3        up to 17
   Lane extraction, census xor, luma distance      3             18
   Hamming table, WL times distance                4             19
   Clipped cost                                    5             20
   Vertical sum, carry-save and add                6, 7          21, 22
   Vertical sum valid (F = 8)                      8             23
   Prefix add                                      9             24
   Prefix write, reads of copies A and B           11, 12        25, 26
   Read data registered                            14            28
   Region sum A                                    15            30
   Normalised cost valid                           19            34
   Smoothed cost L valid                           32            39
   M(x) ready                                      43
   Winner and output word, FIFO write              45
   ``disp_valid`` with the FIFO empty              46
   ==============================================  ============  ==========

The arm builder's anchor outputs are registered at cycle 7 and travel with
group 0. At ``LANES = 2`` the last group is valid at cycle 39, the FIFO write
is at cycle 62 and ``disp_valid`` at cycle 63, against a budget of 128 cycles
(4 pixel periods of 32 cycles). A column starts smoothing once half of its
groups are in, so one column buffer of 64 entries serves the scanline unit,
since each group is read before the next column overwrites it.

6. Unit Interfaces
==================

6.1 Front End to Back End
-------------------------

Each slot the front end delivers the vertical sums of its frontier column one
disparity group per cycle, in 64 / ``LANES`` consecutive cycles, together with
the anchor's data, which is valid with group 0.

.. table:: Front-end outputs

   =====================  =======================  ==============================
   Signal                 Width                    Meaning
   =====================  =======================  ==============================
   ``vsum_valid``         1                        a group is valid
   ``vsum_group``         log2(64 / LANES)         group g, disparities LANES g to
                                                   LANES g + LANES - 1
   ``vsum_data``          11 LANES                 V of lane k in bits 11 k + 10
                                                   to 11 k; 0 outside the image
   ``anchor_word``        1                        the slot retires a word
   ``anchor_x``           10                       anchor column
   ``anchor_first``       1                        x = 0
   ``anchor_last``        1                        x = 639 (``disp_eol``)
   ``anchor_sof``         1                        x = 0 and y = 0
   ``anchor_end``         1                        x = 639 and y = FRAME_ROWS - 1
   ``arm_minus``          4                        h- of the anchor
   ``arm_plus``           4                        h+ of the anchor
   ``region_recip``       17                       R(N) of the anchor
   =====================  =======================  ==============================

The back end returns ``backend_idle`` (no valid word in flight ahead of the
output FIFO) to the sequencer, and a ``frame_done`` pulse when the word marked
``anchor_end`` enters the output FIFO. The sequencer takes credits back from the
disparity port's transfers.

6.2 Configuration
-----------------

The working configuration is held in ``cbca_cdc`` on ``clk`` and is constant
within a frame, since it changes only between frames (section 9).

7. Memories
===========

All memories are single-port. A read returns its word on the next cycle only.
The macros sit behind ``cbca_sram_64x256`` and ``cbca_sram_256x128``, whose
assertions check every address against the words in use. Their use is fixed
below. The total SRAM area is 32,415 um\ :sup:`2`.

.. table:: Memory use

   =====================  =====  =============================  ===============
   Macro                  Count  Content                        Packing
   =====================  =====  =============================  ===============
   fakeram7_64x256        10     right census and luma rows,    10 pixels of 24
                                 ring of 10, one row each       bits per word
   fakeram_256x128        6      left colour rows, ring of 12,  5 pixels of 24
                                 2 rows per macro               bits per word
   fakeram_256x128        3      left census rows, ring of 9,   8 census words
                                 3 rows per macro               per word
   fakeram_256x128        1      right luma, ring of 6 rows     16 luma bytes
                                                                per word
   fakeram_256x128        2      prefix window copies A and B,  8 prefixes of 16
                                 32 columns x 64 disparities    bits per word
   =====================  =====  =============================  ===============

Rows are placed in a ring by their image row y, counted like the engine's row
count r from 0 at each frame. The memory maps are given below, with w the word
within a row and i the item within a word, item i at bits ``W i + W - 1`` to
``W i`` for item width W. Integer division rounds down.

.. table:: Memory maps

   ======================  ===================  =======================  =====================
   Instance                Row y is in          Address                  Item i of word w
   ======================  ===================  =======================  =====================
   ``u_right_row`` m       m = y mod 10         w, 0 to 63               pixel 10 w + i: luma
                                                                         23:16, census 15:0
   ``u_left_colour`` m     s = y mod 12,        128 (s mod 2) + w,       pixel 5 w + i, RGB
                           m = s / 2            w 0 to 127
   ``u_left_census`` m     s = y mod 9,         80 (s mod 3) + w,        census of pixel
                           m = s / 3            w 0 to 79                8 w + i
   ``u_right_luma``        s = y mod 6          40 s + w, w 0 to 39      luma of pixel 16 w + i
   ``u_prefix_a``, ``_b``  column x, x mod 32   8 (x mod 32) + d / 8     P(x, d), i = d mod 8
   ======================  ===================  =======================  =====================

The last words of the colour and census rows hold unused items. The right-luma
ring holds rows r - 6 to r - 1 in 240 words. The incoming row r overwrites the
oldest row in place, each word after its last read, because a seventh row
would need 280 words. The newest census row (r - 3) is read by the cost slices
in the slot that writes it, from the write-assembly register, not from the
macro. Nine ring slots hold the vertical window. The tenth holds the row that
has just left it, so the first words of a new row never share a macro with the
last reads of the window. The left-colour ring covers rows r - 11 to r. The
arm builder reads rows r - 11 to r - 3 and the left census rows r - 6 to r - 1.

The prefix P(x, d) = P(x - 1, d) + V(x, d) modulo 2\ :sup:`16` restarts at 0
in the first slot of every line, whose frontier column (-3) lies outside the
image. Only differences within a line are used, so the restart changes no
result, and it leaves no unknown value in the delay line after a reset. The frontier
column index runs with the slot column c - 3, so the ring index is
(c - 3) mod 32. Since 640 is a multiple of 32, the columns that a line's drain
slots write never overwrite a column that an anchor still needs. For anchor
(c - 18) the region sum reads P(c - 18 + h+) from copy A and P(c - 19 - h-)
from copy B, both within the 32 columns c - 34 to c - 3. At ``LANES = 4`` each
prefix macro alternates a write and a read every cycle.

8. Units
========

One module is kept per file. Each right-row macro has its own cost slice
beside its pins, so costs, not pixels, travel to the vertical adders.

.. table:: Modules

   ========================  =============================================================
   Module                    Function
   ========================  =============================================================
   ``cbca``                  top, macro and monitor instances
   ``cbca_pkg``              ``LANES`` and derived sizes
   ``cbca_input``            holding registers, alignment and padding, luma, counters
   ``cbca_census``           census window and comparators, one instance per image
   ``cbca_row_store``        ring pointers, addresses, write assembly, SRAM wrappers
   ``cbca_cost_slice``       window register, lane extraction and LANES cost units
   ``cbca_vertical_sum``     masked sums of 9 rows, one per lane
   ``cbca_arm_builder``      vertical arms, colour window, horizontal arms, count,
                             reciprocal
   ``cbca_region_sum``       prefix accumulation (16-slot delay line), prefix macros,
                             differencing, normalisation
   ``cbca_scanline``         column buffer, 2 x LANES smoothing lanes, minimum   
   ``cbca_winner``           winner, second best, uniqueness, output word
   ``cbca_output``           output FIFO and markers
   ``cbca_sequencer``        slot timing, drain, flush, stall, credits, clock enables
   ``cbca_apb``              registers, shadow and committed banks, status
   ``cbca_cdc``              request and acknowledge handshakes, working configuration
   ``cbca_pvt_if``           monitor start and select, capture, alarm register
   ``cbca_clock_gate``       ICG wrapper, test enable on ``scan_en``
   ``cbca_sync``             two-flop synchronizer
   ``cbca_reset_sync``       reset synchronizer with two pipeline flip-flops
   ========================  =============================================================

8.1 Size
--------

The size of the block is measured by synthesis at the SS corner, and these
figures replace the plan's estimate of about 47,000 cells at ``LANES = 4``.
Runs 1 and 2 synthesized the RTL before its first commit (*Agouti-CBCA Run
Log*, runs 1 and 2). The flow's synthesis of the frozen RTL (commit
``0deca85``) gives the netlist of the layout of run 24, and its figures come
from the flow's synthesis area report. Cells and areas count standard cells
only, without the SRAM macros and the monitor. The table below gives each
source.

.. table:: Measured size against the estimate

   ========================================  =====  ============  ===================  ==========
   Source                                    LANES  Cells         Area (um\ :sup:`2`)  Flip-flops
   ========================================  =====  ============  ===================  ==========
   Plan estimate                             4      about 47,000  about 7,000          n/a
   First synthesis, run 1                    4      108,988       14,241               17,794
   First synthesis, run 2                    2      85,216        11,214               15,433
   Flow synthesis of the frozen RTL          2      77,119        10,480               15,393
   Hierarchical synthesis of the frozen RTL  2      85,381        11,203               15,610
   Flow synthesis with the select copies     2      77,282        10,496               15,417
   ========================================  =====  ============  ===================  ==========

After the freeze, the macro select of the left-colour capture was copied
once for each 24-bit pixel item of each lane, 30 flip-flops in place of 6, so
that no select bit drives more than one item's 24 bits of the 6:1 select.
That select started the worst setup path at SS of the routed layouts of runs
24, 28, 31 and 33 (*Release 1.0, Runs 31 to 34*, sections 1 and 3). The last
row gives the flow's synthesis of that RTL (commit ``e73eb0f``), 163 cells
and 15.9 um\ :sup:`2` above the frozen RTL.

The flow synthesizes the block flat, so its netlist has no units. The split
by unit in the table below therefore comes from a second synthesis of the
frozen RTL at ``LANES = 2`` that keeps the hierarchy.

.. table:: Cells by unit, hierarchical synthesis of the frozen RTL at LANES = 2

   ========================  =========  ======  ===================  ==========  =====
   Module                    Instances  Cells   Area (um\ :sup:`2`)  Flip-flops  Share
   ========================  =========  ======  ===================  ==========  =====
   ``cbca_input``            1          1,799   232.8                216         2.1%
   ``cbca_census``           2          1,926   269.2                480         2.3%
   ``cbca_row_store``        1          15,668  2,008.4              2,816       18.4%
   ``cbca_cost_slice``       10         36,830  4,733.8              6,290       43.1%
   ``cbca_vertical_sum``     1          1,045   134.8                84          1.2%
   ``cbca_arm_builder``      1          6,562   853.4                1,109       7.7%
   ``cbca_region_sum``       1          7,151   1,011.5              1,719       8.4%
   ``cbca_scanline``         1          9,183   1,304.2              2,020       10.8%
   ``cbca_winner``           1          1,467   193.1                241         1.7%
   ``cbca_output``           1          419     55.3                 78          0.5%
   ``cbca_sequencer``        1          642     83.9                 146         0.8%
   ``cbca_apb``              1          1,208   138.6                126         1.4%
   ``cbca_cdc``              1          1,291   160.4                253         1.5%
   ``cbca_pvt_if``           1          152     18.6                 24          0.2%
   ``cbca_reset_sync``       2          20      3.4                  8           0.0%
   ``cbca``, top level only  1          18      1.3                  0           0.0%
   Total                                85,381  11,202.6             15,610      100%
   ========================  =========  ======  ===================  ==========  =====

Each row sums the mapped cells of a unit's instances and of the clock gates,
synchronizers and SRAM wrappers inside them, read with the Yosys ``stat``
command per module after the flow's synthesis script was run without its
flatten step.

The hierarchical total lies 8,262 cells (10.7%) and 722 um\ :sup:`2` above the
flow's netlist. Each unit is mapped on its own, so ABC treats every unit port
as a block port and buffers it (3,624 more buffers), and logic and registers
that the flat run shares across unit boundaries are kept in each unit (217
more flip-flops). The size of the block is the flow's figure, and the table is
used to compare units.

The estimate was short by a factor of 2.3 at four lanes (108,988 cells
in run 1). The plan gave it as one total, so the table shows where the cells
lie rather than the error of each unit. Three units hold 61,681 cells, 72% of
the total, and at two lanes they alone exceed the whole four-lane estimate by
about 14,700 cells. The ten cost slices take 36,830 cells (3,683 cells and 629
flip-flops each) for their window registers, lane extraction and cost units,
and at ``LANES = 4`` each slice has twice the cost units. The row store and
the scanline are heavy in registers, which take 41% and 45% of their cell
area. The row store holds 2,816 flip-flops, more than half of them SRAM
capture and write assembly registers, and the scanline 2,020, of which 1,408
are its column buffer and the path state of the 64 disparities. The record of
runs 1 and 2 places about 5,000 flip-flops of these two units outside the
estimate, and the table gives 4,836. Across the block, flip-flops are 20% of
the flow's cells but 43% of its cell area. The cell area at RTL freeze is
about 50% above the plan's 7,000 um\ :sup:`2`, and the outline in section 11
is derived from the measured figure.

9. Configuration and Status Crossings
=====================================

Software writes the shadow registers and sets ``CTRL.COMMIT``. The APB unit
then copies the shadow registers into the committed bank, a register bank on
``pclk`` that changes only on an accepted commit, and raises the request of a
four-phase handshake to the core. The core copies the committed bank into its
working configuration when it is between frames: after the flush of the last
frame, with the back end empty, before the next frame's ``sof`` pair is
accepted. It then raises the acknowledge. The request falls on the
acknowledge, and the acknowledge on the falling request. Until the handshake
is idle again, writes to the shadow registers and further commits are refused
with ``PSLVERR``.

When ``rst_n`` is released, the core raises a reload request, which the APB
unit answers with the same handshake on the unchanged committed bank. The core
accepts no pixel until that copy is done, so a reset of the core alone keeps
the committed configuration, and a half-written shadow set is never used. The
request rises only in the first cycle after the reset, so the handshake stays
idle while ``rst_n`` is held low, and shadow writes and a commit made then are
taken and copied after the release.

A reset of ``presetn`` drops the request. The core mirrors its synchronized
request back, and the committed bank takes its reset values only after that
mirror and the acknowledge have both fallen, so the core never copies a
changing bus. The core's working configuration is not touched.

Status crosses the other way by the same kind of handshake. The core places a
snapshot in hold registers and raises a request. The APB unit copies it and
acknowledges. The counts travel as increments since the last snapshot and add
up on the APB side. The core side of this handshake clears only while both
resets are asserted, seen through a synchronized copy of the APB reset, so
events and a snapshot in flight reach the APB side after a reset of ``rst_n``
alone. Sticky events (sync error, drop-count overflow) are collected in
the core between snapshots and are ORed into the sticky ``STATUS`` bits on the
APB side. ``CTRL.ENABLE`` reaches the core through a two-flop synchronizer as a
level that is sampled only between frames.

Every handshake is a synchronizer with a qualified data bus, and is listed
under ``[[crossing]]`` in the sign-off configuration. The data buses are held
stable from before the request rises until the acknowledge is seen, and their
paths are bounded by a maximum delay of one ``clk`` period.

9.1 PVT Monitor
---------------

The monitor ``pvt_monitor`` (instance ``u_pvt_monitor``) is clocked by
``pclk``. ``cbca_pvt_if`` drives its ``start`` and ``sel`` from registers and
captures ``count``, ``done`` and ``alarm`` in registers, all of them scan
flip-flops, since the monitor itself is not scanned. The captured alarm drives
``pvt_alarm``. The monitor's views are the project's own: its abstract, its
Liberty at SS, TT and FF and its simulation model.

.. table:: Monitor timing views

   ===================  ======  ======  ======
   Arc                  SS      TT      FF
   ===================  ======  ======  ======
   Setup, start, sel    40 ps   40 ps   40 ps
   Hold, start, sel     15 ps   15 ps   15 ps
   Clock to output      150 ps  100 ps  70 ps
   ===================  ======  ======  ======

The specification gives only the SS and FF figures. The TT values take setup
and hold unchanged and a clock-to-output near the middle of the two bounds,
since the typical corner lies between them in voltage and temperature.

10. Scan and Clock Gating
=========================

Full scan uses 16 chains. Chains 0 to 14 hold ``clk`` registers and chain 15
the ``pclk`` registers, so no chain crosses domains. Flip-flops are swapped to
SDFH and stitched by placement with a project odb script, since
``scan_replace`` fails on ASAP7. Once the clock tree is built, each chain is
stitched again along the clock leaves, so that neighbours in a chain share a
leaf driver and their links need little hold repair. The chains keep their
domains and their lengths. SDFH has only QN, so chains invert. The reset
synchronizers' asynchronous stages and the monitor are outside the chains.
Clock gates are ICG cells behind ``cbca_clock_gate``, with SE tied to
``scan_en`` so that shift clocks every register.

The ``clk`` tree is built from BUFx12 (LVT) with sinks clustered by 16 within
40 um. Before the tree is built, the registers of each clock gate are split
into runs of at most 16 within 40 um, and each run gets a copy of the gate
(ICGx3) at its centre, which drives the run directly. Every register then
sits one gate or one leaf buffer below a single tree that reaches the gates,
the ungated registers and the SRAM clock pins, and the tree builder adds no
delay buffers to balance them. Launch and capture clocks therefore share most
of their path, which matters because the 5% derate acts on the part that they
do not share. The builder's dummy loads are left out.

The builder gives every level the one buffer size, so a leaf's delay follows
its load. The buffers one level above the leaves, the leaf buffers (BUFx2 to
BUFx16f) and the gate copies (ICGx1 to ICGx5) are therefore sized in that
order, each so that the mean arrival of its registers comes near the arrival
that 90% of the registers reach, as long as the clock slew at its pins stays
under 60 ps at SS. A leaf whose registers then see more than 70 ps of
estimated slew at SS is made one size stronger, until none is over, because
the routed slew at TT comes to about 0.73 times that estimate against a
60 ps limit. Each group of registers still early is then padded with
BUFx2 cells, at the gate's clock pin or between an ungated leaf and its
flops, towards that same arrival, which is fixed before the first of three
rounds. SRAM clock pins are never padded, since a small buffer driving them
is slow. The leaves over the slew bar are checked again after the pads,
whose slower edges reach the gates' clock pins. The port budgets are read again
once the tree exists, so that they count from the registers' mean arrival.

11. Floorplan
=============

The core was sized once, at RTL freeze (commit 0deca85), as (standard-cell
area at synthesis + 32,415 um\ :sup:`2` of SRAM + 120 um\ :sup:`2` of
monitor) / 0.52, with the width 1.3 times the height. With 10,480
um\ :sup:`2` of cells at synthesis, and snapped to the row and track grid
and inset 2.16 um from the die, that gives the outline in the table below.
The floorplan script holds these figures as fixed settings and no longer
derives them from each synthesis, so a later RTL change cannot move the
outline, and the floorplan check holds the die to them. Utilization is
measured by a project script over the core, macros included.

.. table:: Outline at RTL freeze

   ====  ===================  ==================
   Area  Width x height (um)  Area (um\ :sup:`2`)
   ====  ===================  ==================
   Die   332.262 x 256.770    85,315
   Core  327.942 x 252.450    82,789
   ====  ===================  ==================

The ten right-row macros stand in two columns of five, facing each other
across a central corridor whose centre line is at 40% of the width. Their pins
face the corridor (FN on the west column, N on the east). The five macros of a
column abut, with halos only on the corridor side and at the column ends,
because five stacked macros take 234 um of height. The corridor holds the cost
slices against the macro pins, the vertical adders and the arm builder in its
middle, and the monitor at its fixed centre of (0.40 W, 0.60 H) of the die,
orientation N. The broadcast of left census and the vertical sums pass around
the monitor's keep-out.

The twelve 256 x 128 macros stand as facing pairs sharing a pin channel, in
the north and south bands of the west and east regions: the right-luma macro
and three left-colour macros in the west, the prefix pair, three left-colour
and three left-census macros in the east. The west middle holds the input and
census units, the east middle the region sum, scanline, winner and output.
The APB unit, the monitor interface and the alarm register sit at the south
end of the corridor, below the monitor. Macros are N or FN only, since their
pins are M4 on one side edge, with 2 um halos and placement blockage over
narrow channels.

The monitor keeps a 2 um halo with no cells and no signal routing on M1 to M4
over the monitor or its halo. Signals route on M2 to M7, with M1 for cell pins.
The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps that carry the chip's power and are the block's supply pins. SRAM
supply pins (M4) join M5 straps over each macro. A denser local grid serves
the monitor so that its supply pins drop at most 1%, against 2% for each rail.

Pixel inputs, ``clk`` and ``rst_n`` are on the west edge, the disparity port
on the east edge, and APB, ``pvt_alarm`` and scan on the south edge.

12. Verification
================

The testbench is self-checking against the reference model's expected words
(``tests/cases/``). Its runs are listed in the testbench's own documentation.
The workload run offers every pixel of a line at once, leaves 160 pixel
periods of line blanking after each line, offers the next frame as soon as the
last one ends, holds ``disp_ready`` high, and prints the figures ``lanes``,
``pixel_cycles``, ``line_cycles``, ``flush_cycles`` and ``latency_cycles``,
which the sign-off goals read.
