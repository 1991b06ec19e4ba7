Inverse transform split in layout
=================================

Runs split-0 to split-3 take the whole design through the layout flow of commit 0f0a247
(``make gds``, 8 threads). Run split-0 reads the RTL of that commit, the last before the
inverse transform's even half was split (100,433 cells at synthesis). Runs split-1 to
split-3 read the split RTL of commit 003b0ff (97,194 cells, 22,214 registers). Timing is
setup and hold in mode ``func`` at SS on extracted wires, and the DRC column counts the
router's markers after the routed repair.

Failing paths
-------------

Route-3 missed the clock by 76.3 ps with 77 ns of TNS. The worst ends of the final design
lay in the inverse engine, the forward engine and the predictor, all within 5 ps of each
other, and the path delay group held the worst of all:

.. code-block:: text

   u_pred.state[2]$_DFFE_PP_/D                          986.8 1063.1  -76.3 (VIOLATED)
   u_inv.u_engine.g_pair[1].g_lane[0].group_sum[0][19] 1226.8 1299.5  -72.6 (VIOLATED)
   u_fwd.u_engine.g_pair[0].g_lane[1].group_sum[3][25] 1221.5 1293.9  -72.4 (VIOLATED)

The forward engine and the predictor did not change with the split, so the miss was not
in the inverse engine alone. The clock tree stage shows where it came from. Its setup
repair started at -254.9 ps, on a path from ``rst_n``, and stopped early:

.. code-block:: text

   0 | ... | -254.879 | -209479.9 | 2315 | u_fwd.steps_arrived\[0\]$_DFFE_PP_/D
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first
   steps over 10 % of the period would stay missed. Fewer steps were taken, ...

In split-0 the same repair started at -106.7 ps and closed at +22.0 ps.

Diagnosis
---------

Synthesis mapped the core reset bypass of the split netlist into one gate that keeps a
consensus term, so ``rst_n`` has an arc to the core reset net beside the one that
``test_mode`` = 0 holds off:

.. code-block:: text

   AO222x2_ASAP7_75t_SL _115604_ (.A1(test_mode), .A2(rst_n), .B1(_032232_),
     .B2(_032592_), .C1(rst_n), .C2(_032592_))

Through it, ``rst_n`` reached every flop with a synchronous reset under the bound of one
core period. After the clock tree, the port budget of ``rst_n`` counts from the mean
clock arrival (about 330 ps), which the bound does not give back, so these paths opened
the repair 255 ps short. The netlist of split-0 has no such gate. The inverse engine's
even lane was the worst path at detailed placement (-106.6 ps against -73.0 ps in split-0),
but the repair of the clock tree stage closes it once the reset paths are gone.

Route-4 then met timing but left ten router markers on VSS, on V8 and M8 at x = 127.6 um.
The split's die is 258.2 um wide, so ``u_line_cb`` ends at x = 126.4 um and the row pieces
east of it start inside the VSS strap at x = 126.9 um, which also takes that SRAM's M8
stripes. Four rail-end via stacks there landed within M8 spacing of a stripe.

Fix
---

The functional constraints cut the setup paths from ``rst_n`` into the ``clk`` domain,
which test_mode holds off in that mode. The power grid script removes a rail via stack
that lands within M8 spacing of an SRAM stripe, where the rail keeps another stack (five
stacks in split-3). The inverse engine was left as it is. A register after the even
operand choice would add a cycle to every transform of 8x8 and above and was not needed
for the clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - Cells at synthesis
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC
     - Clock tree WNS (ps)
   * - split-0
     - 100,433
     - +21.2
     - 0
     - +6.3
     - 0
     - +22.0
   * - split-1
     - 97,194
     - -76.3
     - -76,966
     - +1.6
     - 10
     - -140.2
   * - split-2
     - 97,194
     - +10.5
     - 0
     - +5.9
     - 10
     - +25.2
   * - split-3
     - 97,194
     - +10.6
     - 0
     - +6.0
     - 0
     - +25.2

Route-5 passes the floorplan and scan checks, and the testbench passes on the same RTL
(mixed rate 0.967, small rate 0.657, chain 43 cycles, transform rate 1.888, a listed miss
against 1.9). Sign-off's slack and electrical checks were run on split-3. Electrical
passes, and mode ``func`` passes at every corner (setup +18.4 ps at SS, hold +6.0 ps at
FF). Mode ``shift`` fails on the paths from ``in_rst_n``, which the shift constraints give
both a 4 ns port budget and the one-period bound of its synchronizers:

.. code-block:: text

   fail setup/shift/SS: -3.4243 ns (at least 0), in_rst_n to u_in_fifo.rd_rst$_DFF_P_/D
   fail recovery/shift/SS: -3.3109 ns (at least 0), in_rst_n to
     u_wr_in_rst_sync.g_async.stage_last/SETN

The rest of sign-off, the early check and equivalence were not run on split-3.

Crossings, and why the split is not taken
------------------------------------------

With the shift constraints of the main line (commit cdd10ad) on split-3, the slack and
electrical checks pass in both modes, but the crossings check fails:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
     fail reset/rst_n: rst_n to u_ctrl.back_cx[0]: stage 1 of 2 (u_ctrl.back_cx[0]) must
     feed one flip-flop of its own clock and nothing else ... and 1032 more

The consensus term is a real path from the reset port into the core flops, so a timing
exception only hides it from the timer. The split therefore stays on a branch and the
main line keeps the inverse engine of commit 0c5a40f (100,433 cells at synthesis). It can
come back once the reset synchronizer's bypass is built so that synthesis cannot fold
the port into the reset logic, for example as a kept multiplexer cell inside the
synchronizer wrapper. The power grid change of split-2 was not needed on the main line's
die and is not in it.

Taken with a kit-cell bypass
----------------------------

Commit 6e53ed7 builds the scan bypass of the two ``clk`` reset synchronizers of kit
cells (``INVx1`` and ``AO22x1``), which synthesis keeps as written, and commit 8de70bd
brings the split back with the power grid change of split-2. Synthesis of that commit
gives 95,020 cells, and ``rst_n`` reaches only the bypass cell, the first synchronizer
stage and the asynchronous pins of the write-side synchronizers:

.. code-block:: text

   AO22x1_ASAP7_75t_L \u_core_rst_sync.g_sampled.bypass  ( .A1(test_mode), .A2(rst_n), ...

Sign-off's crossings check passes on that layout (6 of 6 items, run route-4). The
functional constraints' setup cut from ``rst_n`` is dropped again in commit 04df15a,
since it is no longer needed and it took the one-period bound off the path into the
first synchronizer stage.
