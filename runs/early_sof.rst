.. ----------------------------------------------------------------------------
.. early_sof.rst
.. Testbench failure: next frame taken during the flush
.. ----------------------------------------------------------------------------

=====================================
Run 5: Next Frame Taken in the Flush
=====================================

The first full testbench pass on the RTL gave six passing and five failing
runs (config, backpressure, skew, stress and workload). Each stopped at the
same check::

   right sof taken before 4496 words of the frame before reached the output FIFO

The workload also printed ``flush_cycles 3`` and ``latency_cycles 163968``
against a limit of 89,952 at four lanes.

The sequencer wired the input unit's seek enable to ``CTRL.ENABLE`` alone. A
stream in seek therefore raised ready as soon as it had passed the last pixel
of a frame, and held the next frame's ``sof`` pixel while the drain and flush
still ran, which breaks the specification's rule that the next frame's first
pixel is taken only between frames. The words were right, but the pair then
waited thousands of cycles for its slot.

The seek enable now requires the engine to be idle, enabled and configured,
with no commit pending. All runs then passed, at two and four lanes.

.. table:: Workload figures before and after

   ================  ========  ========================
   Figure            Before    After (LANES = 2)
   ================  ========  ========================
   flush_cycles      3         148,036
   latency_cycles    163,968   179,842 (limit 179,904)
   ================  ========  ========================
