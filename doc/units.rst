Units and their connections
===========================

The block is one flat level, ``csc_reduction``. This page gives the module tree, the instance names that the
floorplan and constraints find by query, and the signals between units. Port behaviour is in the interface
specification; this page covers the inside.

Module tree
-----------

================================  ======================  ===========================================================
Instance                          Module                  Clock
================================  ======================  ===========================================================
``u_reset_core`` and the like     ``reset_sync``          one per domain, plus the cross-domain reset synchronizers
``u_mux_smp``, ``u_mux_lnk``,     ``clock_mux``           selects ``clk_core`` in test mode
``u_mux_ring``
``u_layer[l].u_region``           ``layer_region``        l = 0 to 5
``  u_capture``                   ``lane_capture``        clk_smp write side, gated core read side
``  u_accumulator``               ``strip_accumulator``   gated core
``  u_finder``                    ``cluster_finder``      gated core
``  u_sram``                      ``sram_layer``          wraps ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro``
``  u_gate``                      ``clock_gate``          wraps ``sky130_fd_sc_hd__sdlclkp_4`` as ``u_cell``
``u_linker``                      ``segment_linker``      gated core (``u_gate_linker``)
``u_packer``                      ``readout_packer``      gated core (``u_gate_readout``)
``u_output_fifo``                 ``output_fifo``         core write side, clk_lnk read side and link framer
``  u_out_fifo[m].u_sram``        ``sram_output``         wraps ``sky130_sram_1kbyte_1rw1r_32x256_8`` as ``u_macro``
``u_controller``                  ``event_controller``    free-running core, and clk_smp for busy
``u_ring``                        ``ring_node``           clk_ring
``u_registers``                   ``register_file``       free-running core
================================  ======================  ===========================================================

``sync_cell`` (two flops) carries every single-bit crossing, Gray pointer bits included. All sizes come from the
package ``csc_pkg``.

Resets inside
-------------

Each domain has a ``reset_sync`` on its own pin: asserted at once, released after two edges of its clock, bypassed by
the pin when ``test_mode`` is high. Only this local reset acts asynchronously. The crossings (lane, link and register)
clear their state synchronously on two levels that the top makes for each crossing in ``g_crossing``:

* ``far_open`` on the far clock, low from the second far edge after the core asks for a reset (``core_request_n``
  low) until the far domain has seen the request released.
* ``core_ready`` on ``clk_core``, low from the second core edge after the far synchronizer's output
  (``request_far``) falls (on the far domain's reset or on the core's request) until it has risen again.

Both are flop outputs, so every path from them into a register of another reset domain is an ordinary timed path. A
core reset holds ``core_request_n`` low until the core has seen ``request_far`` low, so even a short core reset
reaches the slow ring clock. The far side clears its state at the next far edge, before the new request can arrive.
``far_steady`` follows ``far_open`` but rises no earlier than six far edges after the far domain's own reset ends,
four edges after the request returns: the lanes take starts and the link framer reads the FIFO only once it is high,
so that after a short far reset the core has closed its side before the far side opens. After a core reset it rises
with ``far_open``, since the core side is cleared first. In test mode these levels are held high, and each reset pin
clears its own domain only.

The lane crossing differs in one respect. The write pointers of the trigger record queue and of the six lane FIFOs
survive ``rst_smp_n`` and are cleared only on the core's request (``lane_hold``), so that every start taken before an
``rst_smp_n`` reaches the core. The core takes ``lane_hold`` back through a synchronizer of its own and treats it
like ``request_far``. While the lane crossing is closed the controller drains the record queue, turning each record
into a cut event or a counted drop, and the regions empty their FIFOs. The crossing opens (``lane_open``) in the
cycle in which the queue is empty, and the lanes take a start again from the cycle in which ``ttc_busy`` falls.
During the core's own reset and four cycles after, the records are discarded instead.

Layer region
------------

``layer_region`` (parameter ``LAYER``) holds one lane crossing, the accumulator, the cluster finder, the layer memory
and the layer's clock gate. All core signals below are on ``clk_core``; the region's own flops are behind its gate,
except the lane crossing's pointer synchronizers, which run free. Besides the signals in the table, the region takes
``clk_smp``, ``clk_core``, ``rst_smp_n`` and ``smp_open`` (clk_smp side of the lane crossing), ``rst_pointer_n`` and
``pointer_keep`` (its write pointer), ``rst_core_n``, ``lane_open`` (core side of the lane crossing), ``scan_en``
(test enable of its gate) and its lane: ``lane_data`` (12 bits), ``lane_valid`` and the start that the controller
took (``lane_start``) on clk_smp.

=====================  ====  =========================================================================================
Signal                 Dir   Meaning
=====================  ====  =========================================================================================
``gate_enable``        in    from the controller's register; the region clock runs from the next edge
``lane_pending``       out   the lane crossing holds an entry (free-running logic), so the controller opens the gate
``start_pending``      out   the head entry starts an event; it waits for ``start_grant``
``start_cut``          out   with ``start_pending``: that start ended the previous event early
``start_grant``        in    pulse: begin the event in ``start_slot``, or discard it when ``start_drop``
``start_slot``         in    slot of the granted event
``start_drop``         in    discard the granted event
``event_written``      out   pulse in the cycle of the last sample's memory write of a whole event
``event_cut``          out   pulse: the event ended early (a later start); the lane reports no ``event_written``
``clusters_ready``     out   level: the cluster list of the last whole event is complete, until ``clusters_taken``
``clusters_taken``     in    pulse from the linker
``cluster_count``      out   0 to 4
``cluster_h[4]``       out   half-strip of each cluster, in strip order
``cluster_overflow``   out   more than four maxima
``threshold``          in    ``THRESHOLD[l]``
``ped_write``          in    pulse, with ``ped_strip`` and ``ped_data``; the controller opens the gate first
``ped_read_strip``     in    strip whose pedestal appears on ``ped_read_data`` one free-running cycle later
``port_free``          out   registered: port 0 will not be written by the capture in the next cycle
``read_valid``         in    read of ``read_address``; only in a cycle that follows one with ``port_free`` high
``read_data``          out   the word of the read two cycles after ``read_valid``, with ``read_data_valid``
=====================  ====  =========================================================================================

The capture pops the lane crossing into a two-stage write pipeline, so that ``port_free`` comes from a register a whole
cycle ahead of the write. A read that meets a write is a design error and an assertion stops simulation.
``read_data`` is valid only in the cycle of ``read_data_valid``; in other cycles it can be unknown in simulation.

The controller issues ``start_grant`` to all six regions together once each shows ``start_pending``, so that the six
lanes of one event always share one slot, then the regions run freely. An event ends for the controller when all six
have given ``event_written`` or any has given ``event_cut``, or when the lane crossing closed.

The lane crossing holds 16 entries. It fills while the head entry waits for ``start_grant``, so the grant must come
within 12 core cycles after ``lane_pending`` rises, which includes the cycles that the gate takes to open. With 8
entries this margin would be about one cycle. An overflow is a design error and an assertion stops simulation.

Timing of a whole event, counted in core cycles from the cycle W in which ``event_written`` is high:

* W + 1: the last strip's final charge reaches the cluster finder.
* W + 4: ``clusters_ready`` is high.

``clusters_ready`` falls after ``clusters_taken``. A list whose event was lost to a reset of the lane crossing after
its last sample can still become ready; it is cleared when the next event's last time sample begins, before that
event can give ``event_written``. The list outputs hold their values until that point, also while the gate is closed.

Outputs of the region come from flops behind its gate, so a pulse (``event_written``, ``event_cut``) lasts until the
next gated edge. The gate must therefore stay open for at least one edge after each pulse, which the rules under
Controller and gates give.

Linker
------

The controller starts the linker for a whole event once all six regions show ``clusters_ready``: ``link_start`` with
the slot. The linker samples ``SLOPE``, ``WINDOW`` and ``MIN_LAYERS`` in the ``link_start`` cycle, tests one key
cluster a cycle against all roads, and gives ``segments_valid`` (pulse) with the slot, the count and four records
{key half-strip 7, road 3, slope 4, hit layers 6}. The controller stores them in the slot's event record. A cut event
does not pass through the linker: it gets no segments.

=====================  ====  =========================================================================================
Signal                 Dir   Meaning
=====================  ====  =========================================================================================
``link_start``         in    pulse: link the event whose cluster lists are on ``cluster_count`` and ``cluster_h``
``link_slot``          in    slot of that event, returned on ``segments_slot``
``slope``              in    ``SLOPE[r]`` at bits 4r+3 to 4r, r = 0 to 4
``window``             in    ``WINDOW``, 4 bits
``min_layers``         in    ``MIN_LAYERS``, 3 bits
``cluster_count``      in    count of each layer, 3 bits at bits 3l+2 to 3l
``cluster_h``          in    the four half-strips of each layer, packed as [layer][cluster][7 bits]
``clusters_taken``     out   pulse: the linker has read the lists
``segments_valid``     out   pulse: the segment list is complete
``segments_slot``      out   slot of the list, held until the next ``link_start``
``segments_count``     out   0 to 4, held until the next ``link_start``
``segments``           out   four ``segment_t`` records, packed as [segment][20 bits]; records past the count are 0
=====================  ====  =========================================================================================

Counted from the ``link_start`` cycle L, the linker reads the cluster lists in cycles L to L + 3 (key cluster i in
cycle L + i) without copying them, gives ``clusters_taken`` in cycle L + 4 and ``segments_valid`` in cycle L + 6. A
finder changes its list only in the next event's last time sample, so the lists stay still for the run. A
``link_start`` during a run is a design error and an assertion stops simulation.

Packer
------

The controller offers the oldest slot whose record is complete and not yet packed: ``pack_valid``, the slot and its
record (trigger number, bunch tag, flags, association time, segments). The packer computes the runs of every layer,
the word count and each word's offset, and waits until the output FIFO has room for the whole event. It then writes
the headers and the strip words at their offsets, reading up to two layers in each cycle that their ports leave free,
and commits the event to the FIFO with one pointer update. It answers ``pack_done``.

Output FIFO and link framer
---------------------------

The write side (clk_core, with the SRAM write port on the gated readout clock) takes words at any address inside the space between the read pointer and the committed
write pointer, and a commit that advances the write pointer. The read side (clk_lnk) prefetches through the SRAM's
falling-edge read into a two-word output stage, parses each event header for the word count, and counts events whose
trailer has left in a Gray-coded counter, which the controller reads through synchronizers to free slots in order.
A clk_core reset resets the write side and, once the link side sees ``far_open`` fall, clears the read pointer. The
framer is in clk_lnk logic and keeps its count, so it finishes the event that it had begun as the interface
specification states. An event whose first word waits in the output stage behind the word on ``link_data`` has not
begun, and the framer drops it. A clk_lnk reset resets the read side, and the closed crossing clears the write side
and the packer; the controller then marks every packed but unacknowledged slot for packing again.

Controller and gates
--------------------

The controller owns the four slots (free, filling, linking, ready to pack, packed), the event order, the association
timer, the counters and the eight gate enables, all from registers on the free-running clock. Gate rules:

* Layer l: open while its lane crossing holds entries, from the event start until the linker has taken the layer's
  list, while the packer is busy, and while a pedestal write to the layer waits.
* Linker: open from the first ``event_written`` of an event until its segment list is stored.
* Readout: open while a slot waits to be packed or the packer is busy.

A pulse to a gated unit is only given once its enable has been high for one edge.

Register access
---------------

``ring_node`` turns an addressed frame into a request toggle with held address, data and direction; ``register_file``
picks it up through a ``sync_cell``, carries it out and answers with an acknowledge toggle and held read data. These
are qualified crossings. The ring node registers the pins in two stages without reset, so that a frame that starts
right after a ring reset is forwarded. In test mode, where the node leaves reset with the pin, a mark beside each
stage clears with the pin, so that a byte taken before the reset is not forwarded. It times out and answers not ready if no answer has come 14 clk_ring cycles after the frame's first byte
reached the pins.
