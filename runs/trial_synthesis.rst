.. ----------------------------------------------------------------------------
.. trial_synthesis.rst
.. First synthesis and the choice of LANES
.. ----------------------------------------------------------------------------

=====================================
Run 1 and 2: Trial Synthesis of LANES
=====================================

The whole RTL was synthesized flat at the SS corner by ``flow/synth.tcl``,
once at ``LANES = 4`` and once at ``LANES = 2``, on the working tree of the
RTL while the datapath units were still under test, before their first
commit (``1cb394c``). The flow's area report gave the figures below. Run 4
repeats the synthesis on committed RTL.

.. table:: Synthesis at both lane counts

   =====  ========  ===============  ======  ============
   LANES  Cells     Cell area um2    Flops   SLVT share
   =====  ========  ===============  ======  ============
   4      108,988   14,241           17,794  14.8%
   2      85,216    11,214           15,433  13.8%
   =====  ========  ===============  ======  ============

Two lanes is the value nearest the planned 50,000 cells, so ``LANES`` was set
to 2. The pixel period is then 32 cycles and the frame rate at 1.0 GHz is
75 frames/s, which the requirement accepts for two lanes.

Both counts lie far above the plan's estimate of about 47,000. The ten cost
slices take about two thirds of the front end (word registers, a 10:1 lane
select and about 450 cells per cost lane), and the row store's capture
registers and the scanline's column buffer add about 5,000 flops that the
estimate did not hold. Nothing was cut to approach the estimate.

The core outline follows from the cell area: (11,214 + 32,415 + 120) / 0.52
gives 84,100 um2 at 1.3 to 1, about 330 x 254 um. A later synthesis of the
same RTL with the final settings gave 78,303 cells (run 4).
