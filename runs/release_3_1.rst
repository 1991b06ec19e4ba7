Release 3.1 (signoff-19)
========================

Release 3.1 is commit dc02759. Run signoff-19 is ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release HANDOFF_RUN=signoff-19`` on a clean clone of that commit,
with an empty environment (``env -i`` with ``PATH``, ``TMPDIR`` and a new ``HOME``).
It ended in SIGNOFF PASS with every project check passing and every spoiled case
failing, in 69 minutes. ``signoff lock`` passes in the working checkout.

Release 3.1 is a point release of release 3.0, the 1.2 GHz grade. It corrects what
a chip team reads in the hand-off: constraint views with the layout flow's
variables in them, timing models below the layout at slow input edges, a GDS whose
checksum changes with the time it was written, no MTBF for the synchronizers, a
comparison with the RTL that rested on random cycles for the requantizer, a stale
unit test and figures labelled with older runs. The function, the testbench and the
locked limits are those of release 3.0.

The RTL changed in one declaration (below), and the flow then gave a new layout, run
grade-5: the RTL of commit bcb7a75 through the flow at 8 threads, 8.5 minutes from
synthesis to GDS. Run signoff-17 is the whole sign-off of that layout, ``make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in the working checkout, 54 minutes. It
passed every check but ``rebuilt``, which compared the committed views with those of
the new layout before they were committed again, and every project check passed::

   PASS  rtl          7 of 7 items passed, 1483 s
   PASS  slack        45 of 45 items passed, 980 s
   PASS  power        4 of 4 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 2764 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL trq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

.. image:: layout_3_1.png
   :width: 320px
   :alt: routed design of release 3.1, run grade-5

The picture is the routed design of release 3.1 (run grade-5, signal wires on M2 to
M7).

Corrections
-----------

SDC views. The views were copies of the constraints with the sign-off helper's
source line dropped, so ``trq_func.sdc`` still held the flow's ``scan_en_free``
branches, variables and argument expansions. ``flow/sdc_views.tcl`` now runs each
mode's constraints in an interpreter in which every SDC command writes itself back
with its arguments resolved, and takes the branch of an unset flow variable, so the
func view holds ``scan_en`` at 0. Written back by the timing tool on the final
layout, each new view gives the same constraints as the old one (2,013 and 2,012
lines, no difference). ``make handoff`` fails on a view with a condition, a
variable, a ``source`` line or another bracketed command than an object query, and
``make handoff-cases`` shows it on four spoiled views.

Synchronizer MTBF. The first flops of every synchronizer (SDFHx1, DFFHQNx1,
DFFHQNx2 and, for the release of the asynchronous ones, DFFASRHQNx1) were simulated
from the kit's extracted netlists with its BSIM-CMG models. The data edge is swept
through the metastable point, found by bisection, at offsets from 1e-3 ps to 10 ps
for both polarities, and clock-to-output at the slave's storage node is fitted
against the logarithm of the offset. A sweep that starts 2 ps past the metastable
point fails the fit (``0 points in the log-linear region``). Each bit's resolution
time is the setup slack at SS of its stage-to-stage path on the routed layout.

.. list-table:: Resolution time constants and windows
   :header-rows: 1

   * - Cell
     - SS (0.63 V, 100 °C): τ, T_w, R²
     - TT (0.70 V, 25 °C): τ, T_w, R²
   * - SDFHx1
     - 12.64 ps, 6.77 ps, 0.99974
     - 7.85 ps, 4.57 ps, 0.99955
   * - DFFHQNx1
     - 12.40 ps, 5.85 ps, 0.99965
     - 7.67 ps, 4.21 ps, 0.99942
   * - DFFHQNx2
     - 12.62 ps, 5.32 ps, 0.99976
     - 7.71 ps, 4.07 ps, 0.99955
   * - DFFASRHQNx1 (release of ``RESETN``)
     - 14.84 ps, 13.66 ps, 0.99984
     - 9.27 ps, 11.50 ps, 0.99989

Timing models. The model check's allowance hid a shortfall of the models' setup
arcs at slow input edges, because the model writer keeps each input's wire at its
delay under a step. Without the allowance, and with three new points at the tables'
slowest input edge, the models of release 3.0 fell up to 9.18 ps (SS) and 9.59 ps
(FF) below the layout on ``in_data[57]``, with 939 and 932 failures.
``flow/model_tables.tcl`` now times every input setup and hold table again in the
final layout at its own slews and between them, and raises entries and table cells
that lie below. On grade-5 the largest raise is 7.41 ps at SS (``in_data[24]``) and
7.05 ps at FF, and hold rose by 0.25 ps at most. Every model passes within 2 ps with
no allowance, and a fourth spoiled model, ``in_valid``'s setup 4 ps short at the
slowest data slew, fails at the three slowest points only.

GDS. The stream is written without dates in its library and cell records, and two
streams of the same DEF are equal byte for byte (sha256 30126bd4 for grade-4).

Requantizer registers. Cut at their registers, the synthesis stage netlists
(``cells.v`` and ``adders.v`` were too large to read), the synthesized and the
placed netlist all give ``u_requant.part_carry`` and ``quant_sum`` the RTL's next
states. Bit 5 of lane 0, for one, is the majority of column 4 of the last
carry-save row on both sides. The rtl check reads the words of an unpacked array
from bit 0 whatever their declared range, so with ``[30:1]`` it compared netlist bit
k with RTL bit k+1. Bits 1 and 30 are constant 0, which left bits 2 to 29 of each
lane and the ``quant_sum`` that reads them different. The equivalence checker proves
the outputs and SRAM pins with registers free in both of its jobs and made no claim
on these registers one by one. The change after the freeze of release 3.0 declares
``part_carry`` as ``[29:0]``, the same logic, and the synthesized netlist is the same
but for the 60 register names. The ``[[retimed]]`` entry is gone, and the rtl check
pairs them one to one: 22,777 of 24,114 registers proved, with 1,337 of 73,288
compare points on random cycles (1,411 in signoff-15). The bench passes unchanged.

Unpack unit test. The design was right, and the test's reference was stale: it
expected 0 in descriptor bit 111, the ``low_rounding`` bit that release 1.1 added
from bit [25] of the configuration record. The reference now takes that bit from
each accepted configuration, and the test passes. It covers every descriptor field
with ``low_rounding`` at both values, the record checks, the framing of bad TUs, the
order and completion entries and the level-ring words of good TUs, but not a core
reset in mid-traffic or the requantizer's use of ``low_rounding``. ``make
unit-stream`` runs the four stream unit tests, and ``make unit-stream-cases`` fails
the unpack test on copies of the RTL that read bit 26 or invert bit 25. Both are in
the continuous run.

Labels. Every figure and table of the specification and the integration notes names
its run. They were read again on grade-5 and signoff-17 where the run gives them,
and the others are marked with their own run. The scan chain trace now follows
clock inverter cells, which the routed repair put on chain 14's way to
``scan_out[14]``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 3.0 (signoff-16, grade-4)
     - release 3.1 (signoff-17, grade-5)
   * - setup, func at SS
     - +11.5 ps
     - +9.5 ps
   * - hold, FF
     - +6.9 ps
     - +7.5 ps
   * - workload power at TT
     - 57.72 mW, 48.1 pJ a cycle
     - 57.87 mW, 48.2 pJ a cycle
   * - static IR drop, VDD and VSS
     - 1.03%, 1.01%
     - 1.09%, 1.13%
   * - cells at synthesis, placed
     - 104,866, 118,764
     - 104,866, 118,084
   * - SLVT share
     - 10.41%
     - 11.59%
   * - utilization, final
     - 61.59%
     - 61.49%
   * - rates (mixed, 4x4, transform)
     - 0.956, 0.637, 1.906 (1.147, 0.764, 2.287 Gsamples/s)
     - the same
   * - 4x4 luma chain
     - 44 cycles
     - 44 cycles
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - model check, worst point at SS
     - -8.87 ps (``in_data[57]`` setup, heavy/heavy), within 2 ps only beyond the
       allowance
     - +1.58 ps largest, -0.05 ps lowest input arc, no allowance, eight points
   * - clock at SS, ``clk`` flops late mean and skew
     - 302.8 ps, 34.1 ps
     - 314.9 ps, 27.7 ps

.. list-table:: Synchronizer MTBF at SS in years (make mtbf)
   :header-rows: 1

   * - Synchronizer
     - Bar
     - grade-4 (t_r)
     - grade-5 (t_r)
   * - ``u_in_fifo.u_wr_gray_sync``
     - 2.9e8
     - 1.4e9 (652.4 ps)
     - 1.7e10 (685.7 ps)
   * - ``u_in_fifo.u_rd_gray_sync``
     - 2.9e8
     - 1.3e24 (1,088.2 ps)
     - 3.1e24 (1,091.3 ps)
   * - ``u_in_fifo.u_rd_rst_sync``
     - 8.8e8
     - not read
     - 2.2e32 (1,111.5 ps)
   * - ``u_core_rst_sync``
     - 8.8e8
     - 6.2e17 (669.0 ps)
     - 3.9e19 (720.4 ps)
   * - ``u_in_side_rst_sync``
     - 8.8e8
     - not read
     - 3.4e18 (701.4 ps)
   * - ``u_wr_core_rst_sync``, ``u_wr_in_rst_sync``
     - 8.8e8
     - not read
     - 4.9e27, 2.8e27
   * - chip of eight blocks
     - 1.0e7
     - 1.7e8
     - 2.1e9

The layout moved setup by 2 ps and the SLVT share by 1.2 points with the same
netlist but for 60 register names. The timing repair stops at no margin, so its last
picoseconds fall where the placement puts them, and the worst setup end is still the
inverse transform's partial sums.
The release 3.0 layout's MTBF figures were read before grade-5 replaced it, and the
write pointer there kept a factor of 4.8 over its bar.

Release runs
------------

Signoff-18 ran the same command on a clean clone of commit 725aac0. The sign-off
command ended in SIGNOFF PASS (29 passed; not applicable: lock, frozen, antenna,
levels, faults), with the final DEF and GDS of the working checkout, but ``make
handoff`` failed::

   FAIL build/flow/views/trq.gds is missing or empty

The model table step, sourced in the view session, used ``corner`` as a loop
variable, so the slow func session no longer matched its test and never copied
the final netlist, SPEF and GDS into the view folder. In the working checkout the
folder still held those of grade-4, so the hand-off of signoff-17 carried stale
copies and passed. Commit dc02759 renames the loop variable, and ``make handoff``
now fails when ``trq.gds``, ``trq.v`` or ``trq.spef`` differs from the final
layout's, which it was seen to do on the working checkout's stale copies. The
Liberty views were not changed by the fix.

Signoff-19 ran on a clean clone of commit dc02759 and took 69 minutes. It rebuilt the
final DEF of the working checkout, and its GDS has the same checksum, which its
manifest also gives::

   SIGNOFF PASS trq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   Periclase-TRQ hand-off views, release 3.1
   commit: dc02759fbd3071edc1ca4da6fa70679af0e4e449
   run: signoff-19
   18617cca4523f7457b39c3e3bfe70f391f257035942ab914ad7539b213561cc0  196641608  trq.gds
   chip: 8 engines, MTBF 2.118e+09 years against 1.000e+07 years

Every recorded figure lies within its 2% of ``runs/signoff.csv`` (``record``, 20 of
20), the committed views equal the rebuilt ones (``rebuilt``, 7 of 7), and every
project check passed with each of its spoiled cases failing. The continuous run
passed all 16 pieces on clean clones of commits 725aac0 (12.8 minutes) and dc02759
(12.0 minutes), each beside a release run.
What failed or went unchecked
-----------------------------

- Signoff-17 failed ``rebuilt`` alone, as described above, and its hand-off passed on
  stale copies of grade-4's netlist, SPEF and GDS. Signoff-18 failed ``make handoff``
  on the missing copies.
- The MTBF characterization stops at data edges of 70 ps, and the read-side reset
  synchronizer sees 79 ps on grade-5. Its T_w there was not measured. A sweep at
  190 ps failed near the metastable point.
- T_w counts edges on both sides of the metastable point as equally likely to fail,
  and the side past it was not simulated.
- The timing models are checked up to 5 fF of output load and each input's
  ``max_transition``. Between their measured slews a table can still read a few
  hundredths of a picosecond below the layout.
- The sign-off command's reading of unpacked arrays still keeps ``u_inv.source_s0``
  under ``[[retimed]]``. Whether its word numbering also plays a part there was not
  examined.
- The specification's descriptor names ``qp_in``, the picture size and the tag,
  which unpack drives as 0. The specification now says so.
