Mutant survivors of signoff-8
=============================

The mutant check of signoff-8 left two survivors, one in each draw. Neither is
settled by this run, and both stay listed as survivors. The mutations are kept as
patches in tests/mutants/ (``patch -p1`` on a copy of rtl/).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place
     - Change
   * - 23 (main draw)
     - ``trq_pred``, inverse-angle table
     - default entry 256 becomes 1280 (bit 10 inverted)
   * - 109 (control draw)
     - ``trq_recon``, ``edge_done``
     - ``remaining == 5'd0`` stuck at 0 on a beat taken with no write pending

Reading
-------

Mutant 23 changes ``inverse`` only where ``angle_q`` is not one of the seven
negative angles of the table. By reading, ``inverse`` is read only by
``project_sum_q``, which is read only in state PROJECT. PROJECT is entered only with ``project_count_q``
non-zero, and ``project_count_q`` and ``angle_q`` are loaded together when a TU
leaves IDLE, so a non-zero count implies a listed angle. No input sequence at the
ports was found that shows the mutant, and no test was added.

Mutant 109 shows only when ``res_last`` is taken on a beat that is not in the
TU's last row. The inverse transform raises ``res_last`` on beat N*N/4 - 1 of the
TU at the head of its descriptor queue, which is the last row and column in the
reconstruction's own count for every ``log2_size`` from 2 to 5. A ``log2_size``
of 1 would reach the term (one beat, row 0 against a last row of 1). The record
checks discard every TU header with ``log2_size`` outside 2 to 5 (see the
interface specification, Record checks), and bad TU records keep their header's
size, so no input sequence was found that reaches the term, and no test was added.

Proofs tried
------------

Each proof compared the frozen unit with a patched copy under one clock, with the
reset asserted in the first cycle, registers without reset starting at zero in
both copies, and every output compared in every later cycle. Clock gates were
modelled as a latch and an AND gate and turned into enables by
``formalff -declockgate``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 20 25

   * - Mutant
     - Method
     - Time
     - Result
   * - 23
     - equivalence checker, unit RTL against unit RTL (see tools/)
     - 455 s budget
     - no answer
   * - 23
     - sby, ``abc pdr``, outputs only
     - 25 min, cut off
     - undecided, frame 6
   * - 23
     - sby, ``abc pdr``, all registers but ``project_sum_q`` compared
     - 10 min, cut off
     - undecided, frame 4
   * - 23
     - sby, ``smtbmc yices`` induction with the PROJECT lemmas
     - 5 s
     - induction step fails
   * - 109
     - sby, ``abc pdr``, ``trq_recon`` alone
     - 1 s
     - counterexample at step 2

The equivalence checker read the frozen unit as a reference but refused the
mutant in the same form, and needed it as a netlist of gate cells. With the mutant
written as Yosys gate cells it searched for a register relation, located the
difference at ``inverse[10]`` and the ``project_sum_q`` bits above it, and ended
with no relation found. PDR on the two-copy miter of ``trq_pred`` (4,047
registers and 82,428 AND nodes after mapping) ran out of time in its SAT calls::

  engine_0: 6 : 0 21 1164 2441 3053 5085 3841 ~781   15  455  496.71 sec
  engine_0: Timing out on output 0 in frame 3 (retrying in next anytime pass).

The induction run failed because the exposed register set was incomplete:
``angle_q`` and several other registers were not compared in the miter, so the
step started from copies that differ in them. Finishing that register
correspondence (every register of both copies equal except ``project_sum_q``,
plus three lemmas: a non-zero ``project_count_q`` outside IDLE implies a listed
angle, PROJECT implies a non-zero count, and both ``project_sum_q`` agree in
PROJECT) is the next step, and should close as a one-step induction.

The unit proof of mutant 109 fails as expected, because the unit's inputs can
raise ``res_last`` on any beat. A proof needs the inverse transform's guarantee
that every TU in its descriptor queue has ``log2_size`` from 2 to 5, and that
guarantee rests on the units from the unpack onward. It was not attempted at the
top, where the whole design with its memories is far beyond these engines.

Open points
-----------

No proof script is committed, because none passes. The start from zeros matches
the mutant check's own rule, but a proof from the reset with free start values in
the registers without reset was not tried.
