Sign-off of the integrated design
=================================

Run route-2 takes the RTL of commit 0c5a40f (the unit reductions merged, 100,433 cells
at synthesis) through the layout flow of that commit. Run route-3 takes the same RTL
through the flow of commit cdd10ad, whose differences are the macro origin grid, the
port buffers and the shift-mode reset constraints. Run signoff-2 was the whole
sign-off command on route-2, stopped after 40 minutes once its failures were known.
Run signoff-3 is ``signoff run signoff/trq.toml -j 4 --record`` on route-3. It took
about 57 minutes and ended in SIGNOFF OPEN: 27 checks pass and the one open item is
the listed transform-rate goal. Its figures are in ``runs/signoff.csv``.

What signoff-2 found
--------------------

.. code-block:: text

   FAIL  crossings    4 of 6 items passed
     fail unlisted/func: 2072 crossings with no [[crossing]] entry:
       u_in_fifo.entry[3].word[9] (in_clk) to u_unpack.skid_beat[9] (clk)
   ERROR rtl          0 of 1 items passed
     error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  slack        36 of 42 items passed
     fail recovery/shift/SS: -3.3548 ns, in_rst_n to u_wr_in_rst_sync.g_async.stage_last/SETN
     fail setup/shift/SS: -3.4295 ns, in_rst_n to u_in_fifo.rd_rst$_DFF_P_/D

The FIFO entries had moved into generate blocks, so the crossing list now names
``u_in_fifo.entry[*].word``. The one array left as a memory was the inverse
transform's descriptor queue, now held the same way (commit a81f20a). In mode
``shift`` both reset ports are now timed at their port budgets as data, since the
bypassed core synchronizers pass them on. A quick run of the slack check then showed
``in_rst_n`` missing hold by 9 ps at FF into the first stage of a bypassed
synchronizer, whose output nothing reads in that mode, so that hold is not checked.
The early run of the continuous build also failed its port_hold item on ``rst_n``,
whose hold the shift constraints had cut while timing its setup.

signoff-3
---------

.. code-block:: text

   PASS  size         1.0003e+05 cells (at most 1.5e+05), buffers and ties aside
   PASS  rtl          19636 of 21443 registers' next states proved equal to the RTL
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 99.56 %, branches 99.144 % (at least 90)
   PASS  mutants      28 of 30 caught (93.3 %), control 19 of 20
   PASS  drc          ran 258 rules
   PASS  ir           drop/VDD 1.7191 %, drop/VSS 2.1553 % (at most 3)
   OPEN  goals        fail bench_transform_rate: 1.885 (at least 1.9)
   SIGNOFF OPEN trq (not signed off): 27 passed; open: goals

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-1 (route-1)
     - signoff-3 (route-3)
   * - Cells at synthesis
     - 109,374
     - 100,433
   * - Die (um)
     - 268.5 x 192.0
     - 259.6 x 185.5
   * - Setup WNS, func, SS (ps)
     - +29.4
     - +25.4
   * - Hold WNS, func, FF (ps)
     - +6.4
     - +5.3
   * - Setup and hold, shift
     - setup -3,995 ps
     - pass (hold +5.0 ps at FF)
   * - Static IR drop, VDD and VSS
     - 1.86%, 2.22%
     - 1.72%, 2.16%
   * - Power, workload at TT
     - 71.4 mW
     - 67.0 mW
   * - Wire length (um)
     - 1,021,900
     - 879,870
   * - Mixed rate, 4x4 rate, chain
     - 0.944, 0.657, 43
     - 0.947, 0.657, 43
   * - Transform rate
     - 1.865
     - 1.885

Still open
----------

The transform rate stays below 1.9 (``signoff/pending``). The project's own rule
counter finds 941 clock-trunk wire shapes below M5 or on M7 on the routed design,
because the router routes the nets from leaf buffers to clock gates as leaf nets.
Synthesis gives 100,433 cells, above the 100,000 that the limits then gave. (The
limits give 100,000 as the planned size at synthesis, with 1.5 times that allowed,
so this row was never a miss of the specification. It was closed when synthesis
came under 100,000.)
Placement WNS is -67.5 ps against the -50 ps target, although setup closes after the
tree. All three stand in ``signoff/pending``.

Mutant survivors
----------------

signoff-3 left three survivors. Survivor 0 (``trq_recon.sv`` line 55, a bit of the
corner-save bound stuck at 0) wrote a stray corner save for a chroma TU that ends at a
CTU's right edge in the CTU's top row. The edges run now follows such a TU with the
next CTU's first 4x4 TUs, so the stray save releases a corner read early and the
output differs. The mutant check on commit 0d98d29 catches it (29 of 30). Survivor 22
(``trq_pred.sv`` line 99) inverts a bit of the default inverse angle, which only
angles that never project select, so no output can show it. Survivor 108
(``trq_recon.sv`` line 256) needs a last beat with no edge write pending, which the
reconstruction never produces. Neither was proved unreachable by the check, whose
proof ran out of time, so both stand as survivors.
