Equivalence
===========

The placed netlist is proved against the RTL in two steps that meet at the
synthesized netlist, in functional mode, with ``scan_en`` held at 0, the scan outputs
taken off, and the control rule off for the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Step
     - Verdict
     - Time
     - Setting
   * - Synthesized against placed netlist (place-4)
     - equivalent
     - 2.5 min
     - registers free, 8 SRAMs compared at their pins
   * - RTL against synthesized netlist
     - no answer
     - 10 to 25 min
     - stages as hints, with and without named resets
   * - The same, netlist built with ``-provable``
     - no answer
     - 15 min
     - stages as hints, named resets
   * - The same, search over moved registers only
     - no answer
     - 4 min
     - stages as hints, named resets

The checker's own lines on the RTL step::

  diagnosis: 1660 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out
  hints: ladder: budget-exhausted: 118466 compare points are not decided

Synthesis removes 1,628 registers that nothing reads once the units are joined, merges
145 twins and fixes 43 constants, and the reference keeps all of them. Units proved
alone against their own RTL in seconds (``trq_requant`` 7 s, ``trq_fwd_xform``
26 s, ``trq_in_fifo`` 2 s), so the size of the whole and the registers that the
joining removes, not a difference, stop the search.

The RTL step therefore fails in ``make equiv`` and in the continuous run. A trial
synthesis with the ten units kept as modules (``set_keep_hierarchy -ports``) gave
137,190 cells and a 43 ps miss by the synthesis estimate, against 131,997 cells and
12 ps to spare flat, and its ``trq_fwd_xform`` proved against the RTL in 1 min 50 s.
A proof unit by unit on such a netlist, with the top's glue proved with the units as
boxes, is the next attempt. It also changes the separator at the unit borders in the
flat netlist, which the constraints and the floorplan scripts name.
