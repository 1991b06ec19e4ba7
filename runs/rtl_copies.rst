Per-tap operand copies and the rtl check
========================================

The inverse transform chooses each odd-lane operand between ``v1_odd[tap]`` and
``v2_odd[tap]`` with a register of its own for every lane pair and tap
(``u_inv.source_s0[pair][tap]``, 2 x 16 = 32 registers), so that no select register
drives more than one tap's 16 bits. All 32 load the same value
(``tag_issue[pair].second``). Sign-off has passed its rtl check only with
``u_inv.source_s0*`` listed under ``[[retimed]]``, with the reason that synthesis lets
the equal copies stand in for each other. If that were so, the netlist would not hold
the copies that the placement timing relied on.

Counts
------

``make copy-fanout`` (``scripts/copy_fanout.tcl``) finds every ``source_s0``
register, follows its output through buffers and inverters to the gates it reaches,
and names the operand taps whose data registers meet it there. It then lists, for
every tap, the registers other than operand bits that meet that tap's data at a
gate. It fails when a copy serves a tap other than its own, and its spoiled case
(``tests/cases/copies/shared_copy.tcl``, which moves one gate of tap 3 onto tap 4's
copy) fails as it must::

  copy u_inv.source_s0\[0\]\[4\]$_DFF_P_  loads  18  gates  26  operand taps 3 4
  FAIL 1 copies of u_inv.source_s0* serve a tap other than their own

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Netlist
     - ``source_s0`` registers
     - Fanout
   * - RTL as written
     - 32
     - each copy selects the 16 bits of one tap of one lane pair
   * - RTL as the rtl check reads it
     - 2 words of 16 bits
     - the array is read as a memory and mapped to ``$memory\source_s0[0]`` and
       ``[1]``
   * - synthesized (signoff-8, ``build/synth/trq.v``)
     - 32
     - 2 to 17 direct loads, 16 to 32 gates through buffers, each copy on its own tap
       only, and each tap chosen by ``source_s0[0][tap]`` and ``source_s0[1][tap]``
       alone
   * - final (signoff-8, ``11_final.odb``)
     - 32
     - 2 to 18 direct loads, 17 to 31 gates, each copy on its own tap only

Synthesis therefore keeps the copies as written. The second row comes from the
check's own read script (``read_slang`` with ``proc``, ``synth -run coarse:fine``,
``opt -full`` and ``memory_map``) run on the inverse transform alone. An unpacked
array of single bits that every tap writes is taken as a memory of two 16-bit words.

Run without the entry
---------------------

The rtl check was run alone on the signoff-8 build with the entry taken out of a
copy of the configuration (421 s at 4 threads)::

  FAIL  rtl          5 of 6 items passed, 421 s
    fail registers: 208 of 23446 registers' next states differ from the RTL:
      u_inv.u_engine.g_pair[0].g_lane[1].group_sum[0][0], ... and 203 more
    note: 1 registers of the RTL have no partner: u_fwd.g_table[1].u_coef.block_select[1]

The 208 registers are the group sums of the odd lane of both lane pairs, which are
the registers that the copies feed. The check pairs registers by name and starts
each pair from the same value. It cannot pair the two memory words of its own
reading with the 32 flops, so the copies start unconstrained and the group sums
differ.

Result
------

The entry stays, with its reason corrected: the cause is the check's reading of the
array, not synthesis. What rests on the check's random runs (64 runs of 20,000
cycles) is the 32 copies and the 208 odd-lane group sums that they feed. In
signoff-8 the check proved 22,034 of 23,476 registers and left 1,442 compare points
on the random runs (681 in the inverse transform, 336 in the forward transform, 228 in
the predictor, 192 in the requantizer and 5 in unpack, 585 of them group sums of the
engines' adder trees), which it could not decide in its time. The equivalence check of the flow (``make equiv``) proves the
placed netlist equal to the RTL with every register paired, the copies included.

Writing the array as a packed vector would probably let the check pair the copies,
but it changes the frozen RTL, so it was not done.
