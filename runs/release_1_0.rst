Release 1.0 (signoff-9)
=======================

Release 1.0 is commit 5a6e71b. Run signoff-9 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty environment
(``env -i`` with only ``PATH`` and a new empty ``HOME``). The make target rebuilt
synthesis, every layout stage, the views and the abstract from the committed files,
then ran the sign-off command with the release bars, under which nothing may be
open, and the project's own checks with their spoiled cases. It took 59 minutes,
of which the sign-off command took 54 (the mutant check alone 3,248 s). The release
bars were applied in the same run as the whole sign-off, so one run stands for both
``make signoff`` and ``signoff run signoff/trq.toml --release``.

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks, so it is not applicable in signoff-9. ``signoff lock`` was run
in the working checkout on commit 5a6e71b with a clean tree and passed::

  pass files: 0 of 1 locked files are missing or changed
  LOCK PASS

Sign-off
--------

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  slack        45 of 45 items passed, 837 s
  PASS  rtl          7 of 7 items passed, 1678 s
  PASS  ir           2 of 2 items passed, 1740 s
  PASS  drc          3 of 3 items passed, 2875 s
  PASS  mutants      2 of 2 items passed, 3248 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures equal those of signoff-8, since the flow repeats the layout of route-10
at the same thread counts. Every recorded figure lies within its 2% of
``runs/signoff.csv``, which was not renewed. The committed views under ``views/``
equal the rebuilt ones (``rebuilt``, 7 items).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-9
   * - setup, func at SS
     - +38.2 ps
   * - hold, func and shift at FF
     - +6.1 ps
   * - static IR drop at TT, VDD and VSS
     - 1.19%, 1.16%
   * - power, workload at TT
     - 67.7 mW
   * - mixed, small and transform rates
     - 0.960, 0.637, 1.906
   * - 4x4 luma chain
     - 45 cycles
   * - cells at synthesis (sign-off's count), placed
     - 98,403, 110,442
   * - die
     - 260.496 µm x 186.300 µm (48,530.4 µm²)
   * - coverage, lines and branches
     - 99.7%, 99.2%
   * - mutants caught, main and control draws
     - 29 of 30, 19 of 20

Project checks
--------------

Each check passed on the final layout, and each of its spoiled cases failed as it
must::

  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 19.29% is within 32%
  utilization 59.72%
  PASS abstract: 14060 obstructions, 304 pins, ... no obstruction on a reserved M7 track or in the keep-out
  PASS .../trq_func_ss.lib matches the layout within 2.0 ps     (largest 0.86 ps)
  PASS .../trq_func_ff.lib matches the layout within 2.0 ps     (largest 0.49 ps)
  PASS .../trq_shift_ss.lib matches the layout within 2.0 ps    (largest 0.86 ps)
  PASS .../trq_shift_ff.lib matches the layout within 2.0 ps    (largest 0.49 ps)
  copies 32, serving a tap other than their own 0
  PASS scan shift: 16 chains, 1649 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The clock tree report gave the figures of the specification's Clock tree table at
SS and FF. The spoiled cases were the five rule cases and seven chip cases of the
rules script, five abstracts, two models, one cut SRAM clock pin, one shared
operand copy, two scan netlists and one reset held off.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with this manifest (checksums shortened)::

  commit: 5a6e71b7a12781a589d871b8161f5c7c5fe71382
  run: signoff-9, make signoff with the release bars on a clean clone of commit 5a6e71b
  43ad9224...  195519050  trq.gds
  48f80a1a...     613515  trq.lef
  a0e1edc7...     848027  trq_func_ss.lib
  2d35f9a4...     852456  trq_func_ff.lib
  0fe5639c...     851320  trq_shift_ss.lib
  2df323f7...     855779  trq_shift_ff.lib
  d76b2809...   39993531  trq.v
  9a7e8fba...  138540355  trq.spef
  0a74310e...       4980  trq_func.sdc
  d2ce2848...       4601  trq_shift.sdc
  90e61bfb...      20877  count_rules.tcl
  a0fc0ff2...      21756  integration.rst

The GDS stream carries its write time in its date records, so its checksum changes
from build to build (1,266 bytes differ from the stream of signoff-8, the first of
them in the library's date record). The other views were the same in both builds.

Signoff-10
----------

Signoff-10 is a plain ``make signoff`` on a clean clone of commit 3a5cd8f, which
adds records to the release commit and names the freeze by its commit in a comment
of the flow's settings. It ends in SIGNOFF PASS (29 passed, not applicable: lock,
frozen, antenna, levels, faults) with every project check passing and the figures
of signoff-9, in 59 minutes.

Not checked
-----------

DRC ran on 103 of the die's 513 windows, the sample that the command draws. The
SRAMs are black boxes with a typical view only, so their timing, power and drop are
estimates. Mutants 23 and 109 survive, as the record of the mutant survivors says.
The block has not been timed flat inside a chip.
