Release 2.0 (signoff-14)
========================

Release 2.0 is commit a06f821. Run signoff-14 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty environment
(``env -i`` with only ``PATH``, ``TMPDIR`` and a new empty ``HOME``), and with the run
named for the manifest (``HANDOFF_RUN``). The make target rebuilt the design from the
committed files (synthesis, every layout stage, the views and the abstract), ran the
sign-off command with the release bars, and then the project's own checks with their
spoiled cases. It took 78 minutes, mutants 4,222 s of them.

Result: release 2.0 is signed off. The make target ended with exit 0, and the
sign-off command ended::

  PASS  mutants      2 of 2 items passed, 4222 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals include the workload power of at most 50.0 mW (47.15 mW), the three rates,
the 4x4 chain and the outline. The record check compared the run's figures with
``runs/signoff.csv`` as renewed from the layout of signoff-13, and all 20 agree.
The final DEF has the checksum of the working checkout's (the layout of power-2).

The lock check needs the specification's locked files beside the checkout, which a
clone elsewhere lacks. ``signoff lock`` passed in the working checkout on commit
a06f821::

  pass files: 0 of 9 locked files are missing or changed
  LOCK PASS

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-14
     - release 1.1 (signoff-12)
   * - workload power at TT
     - 47.15 mW
     - 67.43 mW
   * - setup, func at SS
     - +30.6 ps
     - +38.2 ps
   * - hold, FF
     - +6.3 ps
     - +6.1 ps
   * - static IR drop, VDD and VSS
     - 1.06%, 1.05%
     - 1.19%, 1.15%
   * - cells at synthesis, placed
     - 97,335, 109,504
     - 99,226, 110,550
   * - SLVT share, utilization
     - 23.65%, 59.39%
     - 19.28%, 59.74%
   * - rates (mixed, 4x4, transform), 4x4 chain
     - 0.956, 0.637, 1.906, 45 cycles
     - 0.956, 0.637, 1.906, 45 cycles
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 30 of 30, 19 of 20 (survivor 108)
     - 30 of 30, 19 of 20

Why setup and the SLVT share moved is given in the run record of the release 2.0
power work.

Project checks
--------------

Every project check passed, and every spoiled case failed as it must::

  reserved_m7_tracks 0
  clock_trunk_layers 0
  padding 0
  slvt share 23.65% is within 32%
  utilization 59.39%
  PASS the new abstract keeps the frame of the one in use
  PASS .../views/trq_func_ss.lib matches the layout within 2.0 ps
  PASS .../views/trq_func_ff.lib matches the layout within 2.0 ps
  PASS .../views/trq_shift_ss.lib matches the layout within 2.0 ps
  PASS .../views/trq_shift_ff.lib matches the layout within 2.0 ps
  GATING PASS test workload: 8 macros with 140658 clock edges for 140658 accesses, 69506 reads checked over 415487 held cycles; 576 gates ...
  PASS scan shift: 16 chains, 1649 cycles at 10.0 ns
  PASS reset: 16 cycles of in_clk in reset, control outputs known and out_valid 0

The gating line is the check on the final netlist. The drop-in comparison found 0
differences from release 1.1's abstract.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with this manifest (checksums shortened)::

  Periclase-TRQ hand-off views, release 2.0
  commit: a06f8218b03eb765ebecf0a8be8abd6cfd797b15
  run: signoff-14, make signoff with the release bars on a clean clone of commit a06f821
  9a6ceef1...  192941122  trq.gds
  48f80a1a...     613515  trq.lef
  9cc3f85b...     824978  trq_func_ss.lib
  fda6fc5e...     826644  trq_func_ff.lib
  ad23ad40...     828208  trq_shift_ss.lib
  9e5774d6...     830039  trq_shift_ff.lib
  81e015b0...   40052597  trq.v
  8c487bb6...  133869836  trq.spef
  0a74310e...       4980  trq_func.sdc
  d2ce2848...       4601  trq_shift.sdc
  90e61bfb...      20877  count_rules.tcl
  75bfa17b...      38118  integration.rst

The abstract and both SDC views have the checksums of release 1.1's.

Not checked
-----------

DRC ran on 103 of the die's 513 windows that the command drew. ASAP7 has no LVS deck
and no antenna rules. The SRAMs' views are typical only, so every power, drop and
timing figure that involves them is an estimate. The continuous run on a clean clone
of commit a06f821, with an empty environment, passed all eleven pieces in 10.2
minutes.
