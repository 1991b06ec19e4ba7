=======================================
Periclase-TRQ release 1.1 change: ECO
=======================================

Release 1.1 adds a selectable rounding offset to the requantizer. Bit [25] of the
configuration record, ``low_rounding``, selects the offset of Step 5 of the
specification: 0 gives 171 (one third, as in release 1.0) and 1 gives 85 (one sixth).
The field is held and carried exactly like the QP deltas, so each TU is requantized
with the value in force when its header was accepted. The change is made as an ECO
on the routed database of release 1.0. The RTL, constraints and flow of release 1.0
stay as they are, so that ``make signoff`` still rebuilds release 1.0.

Registers
=========

The field is taken into a configuration register of the record unpack and copied
into the TU descriptor when a header is accepted. It then travels with the
descriptor, beside ``qp_out`` and ``pass``, through every register that holds a TU's
descriptor on its way to the requantizer. The new field is the first (most
significant) member of each descriptor structure, so that the bits of release 1.0
keep their register names.

.. list-table::
   :header-rows: 1
   :widths: 38 10 52

   * - Register
     - Flops
     - Loaded
   * - ``u_unpack.low_rounding``
     - 1
     - from bit [25] of an accepted configuration record, cleared by the core reset
   * - ``u_unpack.desc_low_rounding``
     - 1
     - at every accepted header, from ``u_unpack.low_rounding``
   * - ``u_ctrl.held`` (new top bit)
     - 1
     - with the rest of the held descriptor
   * - ``u_pred.desc_low_rounding_q``, ``u_pred.out_low_rounding_q``
     - 2
     - with ``desc_qp_q`` and ``out_qp_q``
   * - ``u_fwd.desc_queue`` (new top bit of each of 4 entries)
     - 4
     - with the entry, stored inverted like the rest
   * - ``u_fwd.coef_desc_inverted`` (new top bit)
     - 1
     - with the rest of the output descriptor
   * - ``u_requant.low_rounding``
     - 1
     - beside ``qbits[0]``, in the first requantization stage

That makes 11 new flops, all on ``clk``. ``u_unpack.desc_low_rounding`` is clocked
by the header clock gate (``u_unpack.u_header_gate``) and ``u_fwd.coef_desc_inverted``
by the output gate of the forward transform (``u_fwd.u_out_gate``), like the rest of
their registers, and the others by ``clk`` behind enables. The only release 1.0
registers whose next state changes are bits 8 to 25 of the two lanes of
``u_requant.offset_sign``. Their rounding offset is a 26-bit unsigned term, (171 or
85) << (qbits - 9), chosen from ``u_requant.low_rounding`` in the stage that reads
``qbits[0]``, so the choice and the shift belong to the same coefficient pair. Bits 0
to 6 of the term are 0 for both offsets, and bit 7 is 1 for both.

Note that synthesis of the patched RTL also keeps 36 flops of bits 8 to 11 of the
descriptor's x (``u_pred.desc_x_q``, ``u_pred.out_x_q``, ``u_fwd.desc_queue``,
``u_fwd.coef_desc_inverted``, ``u_requant.g_desc_entry``) that the synthesis of
release 1.0 removed. Nothing reads them, since reconstruction reads x up to bit 6
only, so the ECO does not carry them.

Resets
======

``u_unpack.low_rounding`` has a synchronous clear from the core reset, in its data
cone, like the QP deltas and the configuration valid flag. The core reset comes
from ``rst_n`` alone. ``in_rst_n`` flushes the input FIFO and ends a TU record in
progress through the flush of the record unpack, which does not touch the
configuration registers, so the field in force before a reset by ``in_rst_n`` is
kept. After ``rst_n`` every TU is discarded until a configuration record is
accepted, and that record sets the field, so the cleared value is never used by a
TU. The descriptor copies have no reset, like the rest of the descriptors, because
a TU's descriptor is always written before it is read.

ECO
===

The ECO starts from the final database of release 1.0, rebuilt from the committed
files by ``make signoff``, whose rebuilt views sign-off holds equal to the committed
ones. It writes its own database, DEF, GDS and views under ``build/eco``.

1. The patch in ``eco/`` is applied to a copy of the RTL, testbench and reference
   model under ``build/eco/src``. The synthesis script of release 1.0 is run again on
   the release RTL to record how it built each operator, and that run must repeat
   the release netlist byte for byte. The copy is then synthesized by the same script
   with those choices and with the release netlist's registers as the register list,
   so that unchanged logic keeps its structure where synthesis can hold it (292 of
   353 operators).
2. The patched netlist is compared with the netlist of the start database by
   function. Every net of both is given a signature by a bit-parallel simulation of
   4,096 random values at the registers, macros and inputs, drawn from their names,
   with ``scan_en`` and ``test_mode`` at 0. A register whose data signature differs,
   or that the start database lacks, is changed. A new register on which no output,
   macro or live register depends is dead and is not carried. The report must list
   the 11 new flops and bits 8 to 25 of both lanes of ``u_requant.offset_sign``.
3. Each changed register's fan-in cone is taken from the patched netlist back to
   nets of the database that compute the same function, so that existing logic is
   reused and only the new gates are copied. A signature match is a candidate only.
   It is taken when both nets read the same registers, macros and ports, at most 18
   of them, and agree on every assignment of these. Otherwise the cone is copied one
   gate further back. A random signature alone cannot tell apart two functions that
   differ only under a rare condition, such as a record type match, and the first
   ECO run reused such a net in the cone of ``u_unpack.low_rounding``.
4. In the database, the new gates and flops are created, the changed registers'
   data pins are moved to their new cones, and the gates that no longer drive
   anything are swept, starting from the old data nets.
5. New flops are scan flops (SDFH). Each takes its clock from the nearest leaf net
   of its own tree, which is the tree of ``clk`` or the subtree of the clock gate that
   clocks its register in the patched netlist. Each joins the chain of the nearest
   scan flop on the same clock, right behind it, and takes that flop's scan enable
   net.
6. The fill in a window around each new cell is removed. Every start cell is locked
   while the new ones are legalized with the padding rule, and the fill that still
   fits is put back under its own name. New fill closes the gaps.
7. The nets whose pins changed are rerouted incrementally, and the design is
   extracted. The hold ends that the ECO brings (data and scan inputs of the new
   flops, the scan input of each chain successor, and the data inputs of the changed
   registers) are timed with ``scan_en`` free, and each one under a margin of 10 ps
   gets a buffer in front of it. The buffers' nets are rerouted, for up to three
   rounds. No start cell is resized or moved, and setup is not repaired, since the
   new paths are short.
8. The layout is written with its netlist, parasitics, GDS and hand-off views.

The sign-off configuration of the ECO includes the locked limits unchanged and adds
a ``[frozen]`` table whose start is the final DEF of release 1.0. It keeps the
ports, pins, pin order, outline and placement, and lists every removed start cell by
name (the swept gates; the comparison does not count fill). Equivalence is proved
against the resynthesized patched netlist, and the rtl check runs against the
patched RTL. Synthesis of the copy builds the product sums of lane 0 of the forward
transform anew, and the sign-off equivalence check cannot settle 80 of their
registers against the layout's structure. ``make eco-equiv`` proves the routed ECO
netlist equal to the resynthesized patched netlist, and that netlist equal to the
patched RTL, by the equivalence checker that ``make equiv`` uses for release 1.0. The scan flush simulation traces every chain of the ECO netlist with
its new length and inversion.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make eco-src``
     - the patched copy under ``build/eco/src``
   * - ``make eco-layout``
     - synthesis of the copy, the change report and the ECO database
   * - ``make eco-views``
     - GDS, abstract and Liberty of the ECO layout
   * - ``make eco-equiv``
     - the equivalence proofs of the ECO netlist and of the patched synthesis
   * - ``make eco-signoff``
     - sign-off of ``signoff/trq_eco.toml`` and the project's checks on the ECO layout
   * - ``make eco-handoff``
     - the hand-off of release 1.1 under ``build/handoff_1_1``
