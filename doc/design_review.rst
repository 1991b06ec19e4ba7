===========================
Periclase-TRQ design review
===========================

The plan was reviewed before any design work, against the requirements and the plan
alone, by reading and arithmetic. Each finding was worked through a concrete case
step by step, and the plan's budgets were recomputed, so that only faults shown by a
failing case are listed. Findings R1 to R10 come from the first pass over the plan.
Findings S1 to S5 come from a second pass over the amended plan, aimed at the resets,
the stream framing and the reference substitution. Findings C1 and C2 come from a
reading of the signed-off design. Findings E1 to E11 come from a review of the
release 1.1 ECO plan (the selectable rounding offset), given only the change
request, the interface and the plan, in which the reviewer worked the reset,
configuration, qbits and scan cases through the plan. Findings P1 to P3 come from a
review of the release 2.0 power plan (clock gates on every SRAM macro and on ten
register banks), given only the change request, the interface and the
specification's memory, clock, reset and scan sections with the plan, in which the
reviewer worked the enable timing, insertion delay, read data, resets, scan shift,
the 4x4 chain, hold at FF and the SLVT cap through the plan. Findings G1 to G9 come
from a review of the release 3.0 plan (the 1.2 GHz grade), made before the RTL freeze
and given only the change request, the interface, the specification's pipeline,
memory, clock and chain sections with the plan's amendments, and the plan itself. The
reviewer worked each moved stage boundary through a 4x4 chain, the neighbour bypass
and the first TU after each reset, the read-data budget at SS, the ports at 833 ps,
the input FIFO at 800 MHz into 1.2 GHz, the clock gates' enables, hold at FF, scan
shift, the SLVT cap and the power and IR drop through the plan. The chain, the ports,
the FIFO's depth and Gray bound, scan shift, the SLVT cap, IR drop and the arithmetic
of the rewritten planar sum and levelScale digits held as planned. Every fix below is part of the
Periclase-TRQ specification. A covering run or check is marked planned until it
has run, and with its result after that. The directed runs are testbench runs selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A TU waited only for TUs sharing an edge or corner with it, so it missed its
       above-right and below-left references. An 8x8 TU at (0, 8) reads samples
       (12..15, 7) from a 4x4 TU at (12, 4) that it does not touch, is issued too
       early, and predicts from the older row at y = 3.
     - high
     - Counts of owed writes for every 4-sample frontier segment and every diagonal
       word, raised after the TU's load and lowered as each write lands, checked
       over every reference marked available. An owed word is taken from its last
       write.
     - ``test=r1_layout``, random z-scan layouts in ``test=workload`` and
       ``test=small`` (pass)
   * - R2
     - With one above frontier, the copy for CTU n+1 overwrites the samples that hold
       CTU n's bottom row, so CTU n writes back the old row, and CTU n's late edge
       writes land on CTU n+1's copy. Drift enters at every CTU boundary.
     - high
     - Two above frontiers used by alternate CTUs (134 of 256 words). The copy goes
       into the frontier already written back, and CTU n is written back only after
       the copy for CTU n+1 has read its old corner.
     - ``test=ctu_rows``, which also covers the 3,840-sample width (pass)
   * - R3
     - Filling all-unavailable references with 1 << (B - 1) gives the first 8x8 DC TU
       of a picture P = 128 where the error is 0 (512 at 10 bits, beyond a 10-bit
       error). L' then carries an offset the block never tracks, and every later TU
       drifts.
     - high
     - The all-unavailable substitute is 0, listed among the deviations from H.265.
     - ``test=edges`` (pass)
   * - R4
     - The transforms reach 1.33 samples per cycle, not 2. A 16x16 TU takes 64 cycles
       of row pass and 128 of column pass paced by the requantizer, 192 cycles for
       256 samples, and the single-port transpose memory holds one TU, so the next
       TU waits.
     - high
     - In-place transposition, in which each TU's first pass writes its words to the
       addresses that the previous TU's second-pass reads have freed, guarded by a
       busy bit for every word. The engine is shared 2 + 2 samples per cycle between
       two TUs' passes.
     - ``test=xform_rate``, at least 1.9 samples per cycle through each transform
       (1.906, pass)
   * - R5
     - A transform width above 4 adds cells but no rate, because the transpose word
       holds 4 samples and the requantizer has 2 lanes. Choosing W to reach the cell
       estimate would add logic for size.
     - medium
     - W is 4 at the first synthesis and is raised only where a wider engine shortens
       a measured figure. Otherwise the cell estimate is corrected.
     - cell count at W = 4 in the runs table (135,309 cells at the first synthesis; W stays 4)
   * - R6
     - With ``out_ready`` registered before use, the next output is chosen from the
       previous cycle's ready. A beat is sent twice, or, when the copy advances the
       output, a beat is lost as ready goes 1 then 0.
     - high
     - ``out_ready`` drives the output register's load enable directly, and its
       registered copy stalls the logic behind a two-entry skid buffer.
     - ``test=out_stall`` (pass)
   * - R7
     - After ``rst_n`` alone in mid-record, ``in_ready`` is still high at the first
       ``in_clk`` edge, so a beat is accepted and flushed, and the next level beat is
       taken as a record start. The output record in progress is cut with no marker.
     - high
     - ``in_ready`` is the AND of its flop and the two ``in_clk`` reset
       synchronizers, which assert asynchronously, so it falls within gate delays
       of either reset and stays low until both sides are out of reset. Record
       framing with ``in_first``, ``in_last``, ``out_first`` and ``out_last``, and
       the resynchronization of S3, S4 and S5.
     - ``test=resets`` (pass), the input FIFO unit test and ``make reset-ready``,
       the full-design reset check of ``in_ready`` at 0.833 ns and 1.25 ns (no beat
       accepted while either reset is asserted, ``in_ready`` up within 10 ns of the
       release), in the continuous run and ``make signoff`` (pass)
   * - R8
     - The SRAM pins lie on the long west side (84 µm and 42 µm), not a short side.
       Back-to-back pairs leave two of the four line SRAMs facing away from their
       channel, and about 530 nets must route around an 84 µm macro.
     - medium
     - Two face-to-face pairs (MY, channel, R0), the pairs back to back, between
       x = 40 µm and 125 µm on the north edge, with the copy logic and hold buffers
       in the channels.
     - floorplan check in CI (orientation, pin side), placement picture in the run
       record (both pass)
   * - R9
     - M8 runs parallel to the SRAMs' horizontal M4 supply stripes and meets few of
       them, and an M9 pitch chosen for IR drop alone can leave a 16.72 µm wide SRAM
       between straps. Its supply pins then do not reach the grid.
     - medium
     - A VDD and VSS pair of M9 straps over each SRAM, placed by query, with a via
       stack on every M4 stripe, off the reserved M7 tracks.
     - sign-off grid and macro checks pass on run signoff-3, static IR drop 1.72%
       (VDD) and 2.16% (VSS) over the whole block
   * - R10
     - The budgets had no SRAM hold buffers. About 630 SRAM inputs need 58 ps of hold
       at FF against a 30 ps clock-to-output of the scan flop, about 3,000 buffers.
     - low
     - A line of 3,000 cells in the unit table, and room for the buffers in the SRAM
       channels.
     - hold slack at FF on the sign-off run of the frozen RTL (see the README); on
       route-9 the final design holds 4,137 hold buffers, 206 of them at SRAM
       inputs and 1,539 at scan inputs, after the chains were ordered by clock leaf
       (12,096 on route-6 before that)
   * - S1
     - Each reset's assertion reached the other, running domain unsynchronized. When
       ``rst_n`` falls 10 ps before an ``in_clk`` edge, ``in_ready`` drops within gate
       delays, inside the decoder's setup window. When ``in_rst_n`` falls near a
       ``clk`` edge, the synchronizer output falls asynchronously into the running
       read pointer and unpack.
     - high
     - In the ``clk`` domain both edges of both resets are synchronized. In the
       ``in_clk`` domain the synchronizers assert asynchronously and gate
       ``in_ready`` (R7), and a beat caught in the decoder's setup window is
       handled as one taken just before the reset, since the reset flushes the FIFO.
       The write pointer holds its state in Gray code alone, so a push cut near an
       edge leaves it at the old or the new count. The write side is held in reset
       over the read side, and FIFO reads stop before pointers and core are reset.
     - ``test=resets`` (pass), sign-off crossings check (pass on signoff-3 and
       signoff-4)
   * - S2
     - Substitution by the nearest available sample differs from H.265 and drifts in
       pictures with several slices. A 32x32 TU at (32, 0) of CTU 9 of CTU row 4 has
       its left references available, its corner and above not, and its above-right
       available. H.265 fills the above samples from the top value of the left
       column, while nearest-sample substitution copies the above-right ones.
     - high
     - H.265's sequential substitution order, with 0 when nothing is available.
     - ``test=slices``, ``test=edges`` (pass)
   * - S3
     - After ``rst_n``, unpack discarded input until a picture start, so the
       configuration record sent ahead of that picture start was lost and the
       picture could not be requantized.
     - high
     - After ``rst_n``, configuration records are decoded while TU records are
       discarded, and a picture start is accepted only after a complete
       configuration.
     - ``test=config``, ``test=resets`` (pass)
   * - S4
     - Unpack could not find a record start after a reset. ``in_rst_n`` pulsed while
       idle made it drop the next intact record up to its ``in_last``, and ``rst_n``
       in mid-record let level bits be taken as the type of a picture start.
     - high
     - ``in_first`` is carried through the FIFO. After either reset a partly received
       record is dropped, and beats are discarded only until one with ``in_first``.
     - ``test=resets``, ``test=malformed`` (pass)
   * - S5
     - The encoder could not tell that ``rst_n`` had cut an output record.
     - medium
     - ``out_first`` on the first beat of every output record. The encoder discards
       an unfinished record when it sees ``out_first``.
     - ``test=resets`` (pass)
   * - C1
     - Mutants 23 (the default of the predictor's inverse-angle table) and 109
       (reconstruction's ``remaining == 5'd0`` term held at 0) survive, and each was
       judged unreachable by reading alone, without a test or a proof.
     - low
     - No design change. Each mutation is kept as a patch, a test that kills it was
       sought at the ports, and sequential equivalence of the mutated unit with the
       frozen one was tried. Neither is settled, and both stay listed as survivors.
     - run record Mutant survivors of signoff-8 (no killing test found, proofs
       undecided for 23 and a unit counterexample for 109)
   * - C2
     - The rtl check of sign-off passed only with the inverse transform's per-tap
       operand copies (``u_inv.source_s0``) listed as registers that synthesis had
       moved. If synthesis let one copy stand in for another, the netlist would not
       hold the copies that the placement timing relied on.
     - medium
     - The copies were counted in the RTL, the synthesized and the final netlist
       (32 each, every copy on its own tap only). The check itself reads the array as
       two memory words and cannot pair them, so the entry stays with that reason,
       and the 208 odd-lane group sums rest on the check's random runs.
     - ``make copy-fanout`` and its spoiled case, the rtl check without the entry
       (fails on the 208 group sums), ``make equiv`` (pass); run record Per-tap
       operand copies
   * - E1
     - The plan's rule for the clock of a new flop (the nearest leaf net) would let
       the ungated configuration register ``u_unpack.low_rounding`` land on a leaf
       of the header clock gate beside its only load. A configuration record then
       sees no clock edge, the field stays 0, and a TU at qp_out 30, 8x8 with
       abs(C) = 214 gives level 1 where 0 is expected.
     - high
     - Each new flop takes the nearest leaf of the tree that clocks its register in
       the patched netlist (``clk`` itself, or the subtree of ``u_unpack.u_header_gate``
       or ``u_fwd.u_out_gate``), found by tracing each leaf to its root.
     - ECO log lines ``clock ... on ...``, clocks item of the equivalence check in
       signoff-11 (23,353 registers' clocks proved), gate-level testbench in
       signoff-11 (pass)
   * - E2
     - The plan said that ``in_rst_n`` does not reach the core registers, but it
       makes a TU in progress bad through the record unpack's flush. A clear of the
       new register on that flush would lose the field after ``in_rst_n`` alone while
       configuration valid stays set.
     - high
     - The field has a synchronous clear from the core reset only, in its data cone,
       like the QP deltas. The flush does not touch it. The plan states this.
     - ``test=resets`` with the field drawn before each reset, ``test=rounding``
   * - E3
     - Nothing in the plan showed that a stream with bit [25] at 0 gives the output of
       release 1.0. A patch that decoded bit [24] or swapped the offsets would pass
       equivalence against the patched netlist.
     - high
     - The reference model keeps 171 for a field of 0, and every testbench run whose
       configuration records keep the field at 0 is compared with it. The patched
       bench also fails on release 1.0's RTL only where the field is 1.
     - testbench runs on the patched RTL and the ECO netlist, and the run of the
       patched bench against release 1.0's RTL (run record Release 1.1 ECO)
   * - E4
     - The stage of the offset choice was open. Loaded one stage early or late, a TU
       that follows one of the other setting without a stall would use its
       neighbour's offset on its first pair.
     - medium
     - ``u_requant.low_rounding`` loads beside ``qbits[0]`` and the offset is chosen
       from it in the stage that reads ``qbits[0]``, stated in the specification.
     - ``test=rounding`` (field flipped between TUs of one CTU with no stall), which
       fails on copies with the choice a stage early or late (``make rounding-cases``)
   * - E5
     - Scan: the plan named no scan enable connection, no chain lengths and no chain
       inversion. A new flop with its scan enable tied low would load its data while
       the chain shifts.
     - medium
     - Each new flop takes the scan enable net of the flop that it follows, and the
       flush simulation traces every chain with its new length and inversion.
     - ``make dft`` on the ECO netlist (chain lengths and inversions in the run record)
   * - E6
     - Timing repair after the start cells are unlocked could resize or move start
       cells, which the frozen placement does not allow, and the fill and sweep were
       left vague.
     - medium
     - No start cell is resized or moved: hold is mended only by buffers in front of
       the failing ends, setup is not repaired, the sweep starts at the old data nets
       of the changed registers, and fill is put back under its own names where it
       fits.
     - frozen check of sign-off (placement kept, removed cells listed), ECO report
   * - E7
     - The start database is a rebuild, not the handed-off layout. A rebuild that
       differed would make the name lookups and the frozen comparison point at an
       unsigned layout.
     - medium
     - The ECO starts from the database that ``make signoff`` rebuilds and signs off
       on the same clone, and the rebuilt views of release 1.0 are held equal to the
       committed ones there.
     - the rebuild before the ECO runs gave views equal to ``views/`` (run record
       Release 1.1 ECO); ``make signoff`` of both on one release clone has not run
   * - E8
     - Only new nets were to be repaired, and hold and mode ``shift`` were not named.
       The new scan hops and the hop from the ungated configuration register into
       the gated descriptor copy are hold-critical.
     - medium
     - Hold is measured on extracted wires with ``scan_en`` free, so shift paths are
       timed, and every ECO end (data and scan inputs of the new flops, the scan
       input behind each, the changed registers' data) under 10 ps gets a buffer.
       Sign-off times both modes at every corner.
     - ECO log (14 buffers in two rounds), signoff-11 (hold +6.1 ps at FF on the
       release 1.0 end), before-and-after table
   * - E9
     - The plan matched nets by driver name across two syntheses, whose gate names
       are unrelated, and random signatures could match a rare net to a constant.
     - medium
     - Signatures are computed on the start database's own netlist with 4,096
       patterns and ``scan_en`` and ``test_mode`` at 0, constants are never matched,
       and the changed set is checked against the expected one. A signature match
       is taken only when exhaustive simulation over both nets' common support
       (at most 18 inputs) proves it, since the first ECO run reused a net that
       differed under a record type match, which equivalence found.
     - ECO change report (30 matches refused), equivalence in signoff-11 (no
       register differs) and the ECO's own equivalence run at commit 9a90931 (pass)
   * - E10
     - The width and encoding of the offset were not stated. An 8-bit offset shifted
       in its own width would lose the term above qbits 16 even with the field at 0.
     - low
     - The offset is a 26-bit unsigned term, widened before the shift.
     - ``test=rounding`` at qbits 16 and 27, equivalence with the patched netlist
   * - E11
     - The plan did not list the interface, specification and model updates, nor the
       note that bit [25] was ignored in release 1.0.
     - medium
     - The interface, the specification (Step 5 and the descriptor) and the reference
       model each say that release 1.1 adds the field, and the interface notes the
       change for decoders that leave values in ignored bits.
     - Periclase-TRQ interface, Configuration record
   * - P1
     - The plan took the gate's clock-to-output as 30 to 60 ps, but an ICGx1 that
       drives a macro clock pin (25 fF) takes about 150 ps at SS with a 300 ps slew,
       beyond the macro's characterized 227 ps. With the macro pin kept at its
       insertion delay, the enable would have to settle about 135 ps earlier than
       ``ce_in`` did, and a ``ce`` path with less slack than that would fail.
     - high
     - The tree builder drives each gated macro clock through a BUFx16f behind the
       gate, which takes the 25 fF load and the slew. The enable stays the exact
       ``ce``, because every ``ce`` path had at least 166 ps of slack at ``ce_in``.
       The gate is placed beside the macro's clock pin.
     - Layout power-2: every macro gate's ENA has 137.5 to 371.3 ps of setup slack at
       SS and at least 89.0 ps of hold at FF (flow timing, final layout), and
       signoff-13's slack, clocks and electrical checks (slew at the macro clock
       pins), which pass
   * - P2
     - The reset table said that ``core_rst`` resets every ``clk`` flop, while five
       gated banks (the held TU, the 4x4 output block, the descriptor queue, the
       top-row corners and the line engine's words) have no reset, as before the
       gates. After a ``rst_n`` they keep their old contents, or X at power-up.
     - low
     - The reset table now says which data registers have no reset: each is read
       only under a valid flag or a pointer that resets. No gate opens in reset
       for them.
     - Four-state reset simulation of the final netlist (``make dft``, no control
       output unknown after reset) and ``test=resets`` (each reset alone in
       mid-traffic, against the reference model), both passing in signoff-13
   * - P3
     - The memory section left 0.78 ns of logic after the read data, counting
       neither the derate, the clock skew, the uncertainty nor the setup. At SS the
       budget is about 0.63 ns.
     - low
     - The memory section states about 0.63 ns at SS.
     - Sign-off's slack check at SS, which times every read-data path (pass in
       signoff-13)
   * - G1
     - The plan removes the residual's clip because a coefficient C and its
       dequantized new level never have opposite signs. Without the range of C and
       the residual of a ``pass`` TU, that does not follow: a kept level of 1 at QP
       37 against C = -32,768 gives -33,128, and a C of 57,833 at QP 0 gives
       37,354.
     - medium
     - Step 5 defines C = sat16(dequant(L, qp_in) + F), and the requantizer
       saturates the sum before the quantizer, so C never leaves 16 bits. A
       ``pass`` TU gives D = F, and the requantizer sets its dequantizer operands
       to 0. For ``pass`` = 0, lev is at least 0 and L' takes the sign of C. Any
       non-zero L' times 16 x levelScale is at least 640 in magnitude, above the
       largest rounding term 1 << (bdShift - 1) = 128, so dequant(L') has the sign
       of L' or is 0. Both C and dequant(L') then lie on one side of 0 within 16
       bits, and C - dequant(L') lies in [-32,767, 32,767].
     - Requantizer unit test (random QP 0 to 51 in and out, ``pass`` on a tenth of
       the TUs, a twentieth of the predictions at 32,767 or -32,768, against a
       reference that keeps the clip) and the testbench's model comparison in
       every run, passing on the RTL of 01bf832
   * - G2
     - The plan gave no slack for the reset synchronizers once they stand beside
       their ports, where the padding that the shift mode's removal needs (44 ps
       short in grade-2) lies on the same nets as the 833 ps bound and the
       functional recovery.
     - medium
     - The flow's view of the functional SDC keeps the removal at the
       asynchronous synchronizers, so hold repair pads it only as far as it must.
       Sign-off and the views read the SDC without that view.
     - Sign-off's slack check on grade-4: ``in_rst_n`` into u_wr_in_rst_sync has
       +25.3 ps under the bound at SS (flow timing on sign-off's parasitics), and
       removal in mode ``shift`` keeps +40.5 ps at SS and +19.4 ps at FF. The
       crossings and slack checks pass in signoff-16.
   * - G3
     - The transpose write queue's head fields were said to be worked out a cycle
       ahead for a pop and for no pop, but not for a push into an empty queue,
       after every drain and after ``rst_n``. A cycle lost there for each TU brings
       the transform rate from 1.906 to 1.899, under 1.9.
     - medium
     - The head register loads the pushed word's fields directly whenever the queue
       is empty, or holds one word that is popped in the same cycle, so a push
       into an empty queue costs no cycle.
     - ``FIGURE transform_rate`` 1.906 (at least 1.9) and the transform unit tests
       on the RTL of 01bf832, ``test=resets`` and ``test=malformed``
   * - G4
     - The plan counted one gate for each SRAM macro and ten on register banks with
       ``test_mode`` as test enable, and gave no enable slack at 833 ps.
     - medium
     - The netlist has 576 clock gates, eight of them on the macros, each with
       ``scan_en`` on its test enable. The plan is corrected.
     - Flow timing of grade-4 on sign-off's SS parasitics: the worst enable has
       +28.1 ps of setup (a free-group gate in u_inv.u_tpose) and the worst macro
       gate +38.1 ps (u_inv.u_tpose_ram). Sign-off's slack check times every gate.
   * - G5
     - The read-data budget of the neighbour SRAM was given as 490 to 510 ps, while
       its read into ``u_pred.dc_sum_q`` failed by 5.8 ps in grade-base, and its
       reads into the reference line (in the 4x4 loop) were not reported.
     - medium
     - The DC sum is held in carry-save form (commit 01bf832), so a read word
       passes only full adders before its register.
     - Flow timing of grade-4 on sign-off's SS parasitics: the neighbour SRAM's
       worst read end is the reference line with +144.6 ps, the DC sum class
       keeps +19.9 ps (from the address, not the read data), the inverse
       transpose memory +194.8 ps, and the other macros more than 200 ps
   * - G6
     - At 833 ps the synchronizers on ``clk`` have 167 ps less time to resolve and
       sample a fifth more often, and the plan gives no MTBF.
     - low
     - The first flops are simulated from the kit's extracted netlists (τ 12.6 ps
       for SDFHx1 at SS), and every synchronizer bit is timed on the routed layout.
       The write pointer's synchronizer into ``clk`` is the worst at 1.7e10 years
       against its bar of 2.9e8 (Periclase-TRQ specification, Synchronizers). The
       synchronizers keep two flops.
     - ``make mtbf-fit`` and ``make mtbf`` on run grade-5
   * - G7
     - The plan did not say which macro powers the 56.94 mW of grade-3 used. With
       3 mW and 2 mW in place of 3.6 mW and 2.4 mW it would be 4 mW lower, and with
       the reverse 4 mW higher.
     - low
     - Sign-off's power check reads the macro powers from the locked limits, 3.6 mW
       and 2.4 mW (24 mW of the 56.94 mW).
     - Sign-off's power check, 57.72 mW with 24 mW of scaled macro power (pass in
       signoff-16)
   * - G8
     - The specification and the interface still gave the 1.0 GHz figures: clk at
       1.000 ns, the 1.0 ns crossing bound, 0.570 ns on the ``out_ready`` path,
       0.63 ns of logic after the read data, 0.75 samples a cycle for 4K60 and a
       small-rate limit of 0.3.
     - low
     - Both documents now give 0.833 ns, 0.403 ns, about 0.46 ns, 0.622 samples a
       cycle and the limit of 0.625.
     - Periclase-TRQ specification and interface at the release commit
   * - G9
     - The plan's class table summed to 425 failing ends, not the 427 it stated. It gave
       the input FIFO as 16 entries of 64 bits and spoke of lockup latches.
     - low
     - 427 ends failed. Two of them failed by less than 0.05 ps, which the class
       report, reading slacks rounded to 0.1 ps, leaves out of its failing column.
       The FIFO has
       four entries of 130 bits, and no chain changes clock, so there are no lockup
       latches.
     - Run record of the grade, grade-base's end list (427 ends below 0 ps)
