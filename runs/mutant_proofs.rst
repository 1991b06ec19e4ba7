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
   * - 23
     - sby, ``smtbmc yices`` one-step induction, every register compared
     - 40 min, cut off
     - base case passes, step undecided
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

The first induction run was not a valid set of invariants. Its miter exposed
``project_sum_q`` in both copies before ``miter -equiv``, so the output equality
also required both sums to agree, and they differ in every state but PROJECT when
``angle_q`` is not a listed angle. Note also that ``expose -dff`` does not see the
unpacked arrays of the pipeline (``s1_a_index`` to ``s3_sum_n`` and
``pred_lane_n``), which Yosys reads as memories, unless they are mapped first.

The second run mapped the memories to registers before ``expose -dff``
(``memory -nomap`` and ``memory_map``), exposed the two sums only after the miter
was built, and compared every register of both
copies except ``project_sum_q``. A bit-level count on each copy found 2,033
register bits on the one clock left by ``formalff -declockgate``, all of them
exposed except the 18 bits of ``project_sum_q``. Three lemmas were asserted
beside the equality: a non-zero ``project_count_q`` implies a listed angle,
PROJECT implies a non-zero ``project_count_q``, and both ``project_sum_q`` agree
in PROJECT. The base case passed at once, and the one-step induction was still in
the solver when it was stopped::

  engine_0.basecase: Status returned by engine for basecase: pass
  engine_0.induction: ##   0:00:00  Trying induction in step 0..
  engine_0.induction: ##   0:30:00  waiting for solver (30 minutes)

Neither a pass nor a counterexample was reached, so nothing is proved. The step
holds the two copies of the 129-entry reference line and the multipliers of
stage 3 in one SMT query, which is the likely cost.

The unit proof of mutant 109 fails as expected, because the unit's inputs can
raise ``res_last`` on any beat. A proof needs the inverse transform's guarantee
that every TU in its descriptor queue has ``log2_size`` from 2 to 5, and that
guarantee rests on the units from the unpack onward. It was not attempted at the
top, where the whole design with its memories is far beyond these engines.

Open points
-----------

No proof script is committed, because none passes. The next attempt for mutant 23
could cut the step down before the solver sees it: reduce the miter to the logic
that feeds the asserted registers with ``sat -tempinduct`` or ``abc pdr`` on the
same correspondence, or prove the register equality of the reference line
separately from the lemmas. The start from zeros matches the mutant check's own
rule, but a proof from the reset with free start values in the registers without
reset was not tried.
