.. ----------------------------------------------------------------------------
.. xprop_markers.rst
.. Four-state check: unknown output markers after reset
.. ----------------------------------------------------------------------------

=======================================
Run 6: Unknown Output Markers at Reset
=======================================

The four-state reset check (``scripts/check_xprop.py``, Icarus) failed in all
three of its phases on two outputs::

   FAIL both_resets/disp_sof    423 X/Z of 423 samples (45 in reset, 378 after release)
   FAIL both_resets/disp_eol    423 X/Z of 423 samples (45 in reset, 378 after release)

The output FIFO's entries carry no reset, and the markers came straight from
the head entry, so they read unknown until the first word. The markers are
now qualified by the head entry's valid bit, which is reset. The check then
passed all 31 items. ``disp_data`` is judged only while ``disp_valid`` is
high, which this check never reaches, since it offers no pixels.
