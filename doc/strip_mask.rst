Release 1.1: strip mask
=======================

Release 1.1 adds one register for each layer, ``STRIP_MASK[l]`` at 0x0018+l, that leaves noisy strips out of cluster
finding. Its function is specified in *Interface of csc_reduction* (sections *Charges and clusters* and *Registers*).
Every other register, port and figure stays as in release 1.0. The change is made as a functional ECO on the signed-off
1.0 database, so the 1.0 RTL, testbench, model, scripts and sign-off configuration stay as they are, and ``make`` still
rebuilds the 1.0 database.

Logic
-----

The change touches three units and the wiring between them. The cluster finder does not change, and since each module
is mapped on its own, it synthesizes to the same cells as in 1.0.

=================  ============================================================================  =================
Unit               Change                                                                        New flops
=================  ============================================================================  =================
ring node          keeps write data bits 23:16 (byte 5 whole) instead of 19:16, on clk_ring      4
register file      holds ``STRIP_MASK`` for the six layers on the free-running clk_core, decodes  4 + 144
                   0x0018 to 0x001D for reads and writes, and copies 24 data bits instead of 20
strip accumulator  samples the layer's mask as the last time sample begins (``layer_mask``), and  24 per layer
                   stores the final charge of a masked strip as zero (``kept_charge``)
=================  ============================================================================  =================

The mask is applied where the final charge is stored, not between the charge register and the finder. In 1.0 the
finder's paths from the charge register have the least slack in the layer (0.38 ns into the charge sum at the slow
corner), while the adder into the charge register has 3.1 ns or more, so an AND gate there costs nothing that
matters. The finder then sees a masked strip as a strip of zero charge, which is what the specification asks. A
stored charge is not read again once its event's last time sample has passed, since time sample 0 of the next event
starts each strip afresh, so zeroing it changes nothing else.

The mask is sampled as strip 0 of the last time sample enters the pedestal subtraction, so the sampled copy is ready
one cycle later when that strip's charge is stored. This is the cycle in which layer l starts the last time sample,
two cycles ahead of the finder's own copy of the threshold, and nothing at the ports can tell the two apart. The
sampled copy is in the layer's region behind its regional clock gate, which is open whenever the accumulator works.
The registers themselves are on the free-running clock, so a write lands whatever the gates do. The ring request
carries 24 data bits, so the four new bits cross to clk_core like the others: held by the ring node until answered,
and taken behind the synchronized request toggle. ``STRIP_MASK`` thus covers ``STRIPS`` up to 24, the built size.

A clk_core reset clears both the registers and the sampled copies. A clk_ring reset leaves the registers alone. A
write whose frame was cut by the reset before its last byte is lost, since the ring node raises its request only once
the frame is whole. A write whose frame had arrived whole can still take effect, although its answer is lost with the
frame, as *Interface of csc_reduction* states under *Resets*.

ECO on the 1.0 database
-----------------------

The RTL, model and testbench changes are one patch, ``eco/strip_mask.patch``, which make applies to a copy of the
sources. The ECO stage (``flow/mask_eco.tcl``) then works on the 1.0 final database:

#. Synthesize the patched RTL with the 1.0 synthesis script.
#. Compare it with the 1.0 netlist module by module. A module is unchanged when every cell keeps its name and master
   and the nets of the two netlists map one to one. The cluster finder is unchanged, while the linker and packer are
   mapped afresh by ABC with other cells of the same function, so their cells are not reused by name.
#. Bring the cones into the database: those of the new registers, of ``kept_charge``, and of the kept nets through
   which the patched register file answers a ``STRIP_MASK`` read (``strip_mask_read``, the addressed layer's mask,
   ``strip_mask_answer``, a mask read in the answer state, and ``strip_mask_known``, any mask access in that state).
   Each cone ends at existing register outputs, at start nets of the same structure, at the 1.0 adder outputs
   (``accumulated``, which the patch keeps as a named net) and at ports. The charge registers' data pins move to
   ``kept_charge``. Bits 23:0 of the answer data keep their 1.0 input behind a new two-input multiplexer that takes
   ``strip_mask_read`` where ``strip_mask_answer`` is 1, and the bad-address flag keeps its 1.0 input behind a gate
   that clears it where ``strip_mask_known`` is 1, so the 1.0 read multiplexer and its places stay (trial 13 had
   rebuilt it: 647 start cells removed, 1,176 cells brought in). Each new register becomes the scan twin of its
   mapped flop, as in the 1.0 flow. Start cells that no longer drive anything are removed.
#. Place the new cells near their connections and legalize them with every start cell locked, so that no start cell
   moves.
#. Connect each new flop to a leaf net of its own tree, behind its regional gate where the 1.0 plan puts the unit:
   among the leaves within 150 um, the one whose sinks switch earliest, with at most four new sinks a leaf, so that
   the clk_core skew margin of 27 ps in 1.0 is not spent and no leaf grows much past its 1.0 cluster size.
#. Stitch each new flop into the chain that passes its nearest flop on the same clock tree, between two flops of that
   tree, so that no lockup latch is needed.
#. Repair slew, setup and hold with every start cell and every net into a start cell held, so that repair only
   buffers and sizes new logic. Route every net but the trunk nets again, globally and in detail (the trunk nets
   keep their rule and their wires), since the incremental routes of the changed nets did not converge (*Strip mask
   ECO*, trials 5 to 10), and repair antennas.
#. Repair timing again in functional and then shift mode on parasitics extracted from the routed result, fill, and
   write the GDS and the hand-off views with the 1.0 scripts.

The ECO has its own sign-off configuration, ``signoff/csc_reduction_mask.toml``, with the same limits and a
``[frozen]`` table that starts from the 1.0 final database. It keeps the ports, the pins and their order, the outline
and the placement of every start cell. The fill of 1.0 is taken out before the new cells are placed and put back by
the finish stage, so the fill cells are one exception. The others, each with its reason, are the start cells that
the ECO removes, listed by name from the stage's own record.

Targets
-------

Every 1.0 target must still be met, and the ECO records its own figures: cells added and removed, start cells moved
(none) and nets rerouted. The gated share becomes 9,072 of 10,317 clk_core flops (87.9%, at least 85%).
