Equivalence
===========

The placed netlist is proved against the RTL in two steps that meet at the
synthesized netlist, in functional mode, with ``scan_en`` held at 0, the scan outputs
taken off, and the control rule off for the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Step (place-5)
     - Verdict
     - Time
     - Setting
   * - Synthesized against placed netlist
     - equivalent
     - 2.5 min
     - registers free, 8 SRAMs compared at their pins
   * - RTL against synthesized netlist
     - equivalent
     - 1.5 min
     - stages as hints, resets named, x of the RTL taken as any value

Cause and fix
-------------

The RTL step first gave no answer in 10, 15 and 25 minutes, with the reference's x
treated as free::

  diagnosis: 1660 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out

The reference holds x where the RTL reads past the end of an array (synthesis warns
of these as SV-276 in ``trq_pred`` and ``trq_requant``), and synthesis chose a value
there. With x free the netlist has to agree for every value of it, which it cannot
and which the search could not settle. With ``golden_x: dont_care`` such an x may
take any value, and the step proved in 1.5 minutes. The reads past the end are the
RTL owners' to remove. Until then the proof says nothing about those reads.
