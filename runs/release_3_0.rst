Release 3.0 (signoff-16)
========================

Release 3.0 is commit f859be6, with its RTL frozen at commit 01bf832. Run signoff-16
is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an
empty environment (``env -i`` with only ``PATH``, ``TMPDIR`` and a new empty
``HOME``), and with the run named for the manifest (``HANDOFF_RUN``). The make target
rebuilt the design from the committed files (synthesis, every layout stage, the
views and the abstract), ran the sign-off command with the release bars, and then
the project's own checks with their spoiled cases. It took 100 minutes, beside a
continuous run on another clean clone for 14 of them.

Result: release 3.0 is signed off. The make target reported no failed target, every project
check passed and each of the 26 spoiled cases failed as it must, and the sign-off
command ended::

  PASS  mutants      2 of 2 items passed, 5072 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals include the workload power of at most 60.0 mW (57.72 mW), the three rates,
the 4x4 chain and the outline. The record check compared the run's figures with
``runs/signoff.csv`` as renewed by signoff-15, and all 20 agree. The manifest of
``make handoff`` names release 3.0, commit f859be6 and run signoff-16.

The final DEF has the checksum of the working checkout's, the layout of grade-4 and
signoff-15, and the synthesized netlists are the same file. The GDS files differ. Two
streams of the same DEF in the working checkout differ only in the dates of the
library and cell records (1,266 bytes, all in those records), which is taken as the
cause, though the clone's GDS was not compared byte by byte.

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks. ``signoff lock`` passed in the working checkout on commit
f859be6::

  pass pending: 0 pending rows are not on the locked list
  LOCK PASS

The continuous run (``.ci/run``) on a clean clone of commit f859be6, with an empty
environment, passed all 13 pieces, the transform unit tests and their placement case
among them, in 13.8 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-16, 833 ps
     - release 2.0 (signoff-14), 1,000 ps
   * - workload power at TT
     - 57.72 mW, 48.1 pJ a cycle
     - 47.15 mW, 47.2 pJ a cycle
   * - setup, func at SS
     - +11.5 ps
     - +30.6 ps
   * - hold, FF
     - +6.9 ps
     - +6.3 ps
   * - static IR drop, VDD and VSS
     - 1.03%, 1.01%
     - 1.06%, 1.05%
   * - cells at synthesis, placed
     - 104,866, 118,764
     - 97,335, 109,504
   * - rates (mixed, 4x4, transform), 4x4 chain
     - 0.956, 0.637, 1.906; 44 cycles
     - 0.956, 0.637, 1.906; 45 cycles
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
