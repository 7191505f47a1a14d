Design review
=============

Before design work the plan was reviewed by engineers who had no part in it and saw only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets, and each row below is a fault that they could
show with a failing case. Rows R1 to R10 come from that review. Rows S1 to S4 come from a second reading of
the plan and the requirements, which worked cases through resets, framing and the packer. Row M1 comes from the
measured clock stage, which changed the trunk's cells. The fixes are part of *Plan of csc_reduction* and *Interface of
csc_reduction*. A bench run is named by its plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - dout1 and clk1 of the 512x32 SRAM are on its top edge. With port 0 facing the middle of the die, dout1 faces
       the die edge, about 580 um (about 125 fF) from its reader, against the pin's limit of 27.6 fF.
     - serious
     - The layer SRAMs are used through port 0 alone. Capture writes come first and packer reads use the free
       cycles. Port 1 is tied off from the gap at the macro's right edge.
     - Floorplan check in CI (``make check-floorplan``: orientation, port 0 edge, tie nets). Electrical check of
       the first full sign-off run.
   * - R2
     - The farthest gates are about 2.75 mm of trunk from the pin. With repeaters every 0.8 mm they see 2.23 to
       2.34 ns once the other taps and 5% OCV are in, and the insertion delay comes to 3.58 ns.
     - serious
     - Repeaters every 1.4 mm on double-width met3 and met4, and one tap buffer for each gate and for the free-running
       branch (about 1.4 ns at the farthest gate). Budget 1.45 + 0.40 + 1.30 = 3.15 ns.
     - Trunk record of the first clock tree run. Project clock check.
   * - R3
     - Flush at x = 0, the north row covers the left-edge port 0 pins of layer 3. Aligned with the south row at
       x = 440 um, the layer 5 SRAM overlaps the keep-out by 249 um.
     - moderate
     - The north row runs from x = 60 um to 2,229 um, 131 um short of the keep-out.
     - Floorplan check in CI (``make check-floorplan``).
   * - R4
     - A key cluster at strip 1 and a road of slope -2 put the layer 5 window at strips -4 to 0. The packer then
       reads another slot or unwritten words, and at the top edge it can read the slot being written.
     - serious
     - Each window is clipped to strips 0 to ``STRIPS`` - 1 before runs are merged. A window wholly outside the layer
       gives no run.
     - Bench run ``test=roads`` (steep roads at both layer edges, windows partly and wholly outside). Four-state
       simulation, with no unknown on ``link_data``.
   * - R5
     - A 180-word event has 70 words sent when a reset empties the output FIFO. The packer resumes at word 121, so
       the receiver takes strip data as headers and misframes every later event.
     - serious
     - After a clk_core reset the link side finishes the broken event to its header's word count with zero words and
       a trailer of status 2. The link reset case is fixed as in S1.
     - Bench runs ``test=reset_core`` (reset in mid-event on the link) and ``test=reset_link``. Every event must
       start with a header and have its stated length.
   * - R6
     - A 4-cycle ``rst_smp_n`` pulse at lane cycle 100 leaves each lane about six samples short. Counting samples
       shifts every later event by 8 strips, and waiting for the last sample never frees the slot, so
       ``ttc_busy`` stays high. One missing ``lane_valid`` does the same.
     - serious
     - Each event is framed by position, ``STRIPS`` x 8 cycles from ``lane_start``. A new ``lane_start`` or a reset
       of either side cuts it, and the cut event still goes to the link, so its slot is freed.
     - Bench runs ``test=lanes`` (missing samples, early ``lane_start``) and ``test=reset_smp`` (reset in time
       samples 2 and 7), each followed by clean events checked against the model.
   * - R7
     - A gate passes the edge after its enable changes. Layer 0's enable fell one edge after the last sample, which
       blocked the charge, flush, centroid and transport edges. After a 10 us pause the cluster list waited 755
       cycles, until the next event. A one-cycle pedestal write to a closed region was lost.
     - serious
     - A layer gate stays open from ``lane_start`` until the linker has taken its list. A pulse to a gated unit,
       pedestal writes included, waits until the enable has been high for one edge. The linker gate opens at the last
       time sample.
     - Bench run ``test=idle`` (isolated events after long gaps, each associated within 14 cycles, and an event
       that matches the model only if the pedestal writes to the closed layer 3 region landed).
   * - R8
     - ``rst_core_n`` falling 0.3 ns before a clk_lnk edge changes ``link_valid`` inside its 6.0 ns output budget.
       ``ttc_busy`` can rise mid-cycle in the same way.
     - moderate
     - Another domain's reset reaches port logic only through a synchronizer of the local clock.
     - Bench check in every run that each output changes only at its own clock edge or reset, with
       ``rst_core_n`` falling 0.3 ns before a clk_lnk edge in ``test=reset_core``. Sign-off crossings check.
   * - R9
     - Testing all key clusters at once takes 4 x 5 x 5 x 4 = 400 window tests, at least 8,000 cells against an
       estimate of 7,000.
     - moderate
     - One key cluster a cycle (100 tests) in 6 linker cycles, 11 of the 14 association cycles, about 3,000 cells.
     - RTL assertion on the bound, and the bench check of every event header. Workload figure
       ``association_cycles``, held to 14 by sign-off.
   * - R10
     - With threshold 60 and charges -30, 5, 70, 10, 0 on strips 8 to 12, the centroid lands on strip 11 instead of
       10. With -40, -20, 65, -10, 0 the sum is negative and every comparison flips.
     - moderate
     - The centroid sums use charges clamped at zero. The maximum and threshold tests keep the signed charges.
     - Bench run ``test=clusters`` (negative neighbours, against the model).
   * - S1
     - With ``link_ready`` low the FIFO held the last 100 words of event A, all of B and the first 50 of C. After
       ``rst_lnk_n`` the packer restarted only C, so A and B were lost without trace.
     - serious
     - A slot is freed only after the link has sent its event's trailer. After a link reset the packer repacks every
       unfinished event from the oldest, and the receiver restarts its framing with the reset. An event whose trailer
       left just before the reset can be sent twice, and the receiver drops the repeated trigger number.
     - Bench run ``test=reset_link`` (four events waiting behind ``link_ready`` low, a reset three cycles after a
       trailer, and one in mid-event).
   * - S2
     - A padded event could not be flagged as cut, because strip data use every bit and so padding is legal data.
     - serious
     - Every event ends with a trailer inside its word count, with status complete, cut at the lanes or cut on the
       link. The link side writes the trailer itself when it pads.
     - Bench runs ``test=reset_core`` (status 2), ``test=lanes`` and ``test=reset_smp`` (status 1).
   * - S3
     - Samples that never arrived kept the words of an older event in the same slot, which were then sent as samples
       of the new event.
     - serious
     - A missing sample is stored as 0 and adds nothing to the charge. A cut event carries no strip data.
     - Bench run ``test=lanes`` (single missing samples, a silent time sample and cut events, against the
       model, in slots that still hold older events' samples).
   * - S4
     - At 24 or 25 strips, reading one layer per free cycle takes 387 cycles for a two-segment event, against an
       event time of 359 (374 at 25 strips).
     - serious
     - The packer reads two layers in each free cycle, writes each word at its offset and commits the event whole.
       It is then bound by the output port at about 215 cycles (*Plan of csc_reduction*, section Throughput).
     - Bench run ``test=workload`` (14 two-segment events back to back) at 24 strips, the value in ``csc_pkg``:
       357.15 cycles between events against 359.3. At other values the budget alone covers it.
   * - M1
     - At ss a clkbuf_16 takes 0.3 to 0.6 ns, not the 0.3 ns of the budget, so the layer 1, 2 and 5 gates arrived
       2.01 to 2.15 ns from the pin and the insertion came to 4.3 ns on the first clock runs.
     - serious
     - buf_16 repeaters, buf_16 taps for the far gates, clustered leaf trees with their buffers moved to the middle
       of their pins, and padding only to a 0.45 ns spread. The gates then arrive within 1.85 ns, but the insertion
       delay (3.813 ns) and the skew (0.757 ns) still miss on the routed database.
     - Project clock check (``make check-clock``) and the trunk record. Open in ``signoff/pending``.
