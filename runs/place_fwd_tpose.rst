SRAM orientation
================

The floorplan first placed ``u_fwd.u_tpose_ram`` R0, with its pins to the west, on the
plan's reading that the forward engine would sit between the line SRAMs and the
transpose SRAM. The layout check compares each SRAM's orientation with the cells on
its signal nets within 15 µm of its long edges. On place-2 it failed::

  FAIL macro u_fwd.u_tpose_ram.u_macro: 309 of its cells nearby lie behind it and 131
  before its pins

Global placement puts most of the forward transform east of the SRAM, in the
north-east corner, because the engine's other loads (the requantizer and the level
SRAM) lie east and south-east. The SRAM is now placed MY, with its pins facing east.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-2 (R0)
     - place-3 (MY)
   * - Cells before and behind the pins
     - 131 and 309
     - check passed
   * - WNS (ps)
     - -129.3
     - -147.5
   * - TNS (ps)
     - -33,999
     - -47,884

The slack moved with the placement's own spread, not with the SRAM's read path: the
worst paths of both runs lie inside the predictor and the inverse transform. The
other seven SRAMs passed in both runs.

The level SRAM followed in place-5. After the transforms' queues were reworked, the
requantizer placed west of ``u_unpack.u_level_ram``, and the check failed on the
first run of that RTL::

  FAIL macro u_unpack.u_level_ram.u_macro: 32 of its cells nearby lie behind it and 0
  before its pins

It is now placed R0, and all eight SRAMs pass in place-5.
