Design review
=============

The plan (*Plan of csc_reduction*) was reviewed against the requirements before any design work. The review was kept
apart from the writing of the plan, and its only inputs were the requirements and the plan. Concrete cases were worked
through the plan step by step: the SRAM pin edges and the macro rows against the floorplan and the keep-out, the
clk_core trunk at the slow corner, the cell estimates, the strip windows and centroids at the layer edges, and the
resets, event framing and clock gating. The budgets were recomputed from the plan's own figures. A fault was kept only
where a failing case showed it, and each row below gives that case.

Rows R1 to R10 come from that review. Rows S1 to S4 come from a second reading of the plan and the requirements,
which worked cases through the resets, the event framing and the packer. Row M1 is not a review finding. It comes
from the measured clock stage, which changed the trunk's cells. Rows C1 to C11 come from a review of the revised clocking section (regional gates
on the trunk, free-running trees by region), which was given only the requirements and that section and worked
failing cases through it in the same way. Rows D1 to D6 come from a review of the revised clk_smp clocking (a trunk
with a tree for each region, ECO padding of the other clocks' trees and the leaf split), given only the requirements
and that subsection, in the same way. Its delays are worked by hand from typical cell figures, so its fixes were
weighed against the measured runs. Rows E1 to E8 come from a review of the release 1.1 plan (*Release 1.1: strip
mask*) and the specification's new register, given only the requirements, the architecture and those documents, which
worked writes during an event, resets of one domain in mid-write, masked strips at the edges and beside a maximum,
the gated share and the clk_core skew through the plan. The fixes are part of *Plan of csc_reduction* and
*Interface of csc_reduction*. A bench run is named by its plusargs (``test=NAME``).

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
       the die edge, about 580 um (about 125 fF) from its reader, against the pin's limit of 27.6 fF (an estimate, from
       the typical-only SRAM view).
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
     - Trunk record of clk_core. Project clock check (``make check-clock``).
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
     - Bench run ``test=workload`` (40 events of 197 words, the largest with two segments, back to back) at 24
       strips, the value in ``csc_pkg``: 359.26 cycles between trailers against the lanes' 359.3, with a steady
       latency from last sample to trailer. At other values the budget alone covers it.
   * - M1
     - At ss a clkbuf_16 takes 0.3 to 0.6 ns, not the 0.3 ns of the budget, so the layer 1, 2 and 5 gates arrived
       2.01 to 2.15 ns from the pin and the insertion came to 4.3 ns on the first clock runs.
     - serious
     - The gates moved onto the first trunk section with no tap, and the free-running flops got a tree for each
       region (clocking section of the plan, reviewed in rows C1 to C11). In the final run (run D) the gates
       arrive at 0.67 to 0.69 ns, and the routed insertion delay is 3.238 ns with 0.573 ns of skew.
     - Project clock check (``make check-clock``) on the final database and the trunk record.
   * - C1
     - The budget's 3.30 ns insertion reads as a nominal figure, which with 5% OCV becomes 3.465 ns, and the gate cell
       takes 0.47 to 0.57 ns at the trunk's edge rather than 0.45 ns.
     - serious
     - The budget is stated in late arrivals with the 5% derate, as the clock stage and the clock check measure them, and
       the gate cell gets 0.50 ns.
     - Project clock check (``make check-clock``) on the final database with extracted ss parasitics.
   * - C2
     - A skew of 0.45 ns between nominal arrivals grows by about 0.25 ns once the unshared part of each path is derated.
     - moderate
     - The clock stage pads every tree and flop group to within 0.45 ns of the latest sink on derated arrivals.
     - Project clock check (skew over flops and SRAM clock pins, derated).
   * - C3
     - A free-running tap ahead of the second repeater replaces the gate and root with one buf_4, so its tree arrives
       early; a buf_4 driving a long wire could break the slew limit.
     - moderate
     - Free-running trees are padded with the gated ones, and each tap drives only its tree's root beside it.
     - Clock stage log (arrival range of each tree). Project clock check. Sign-off electrical check, which fails on
       the final database on one signal net that is not a clock net (listed in ``signoff/pending``).
   * - C4
     - Clusters of 24 flops within 80 um meet 150 ps at the typical corner only on clkbuf_16 leaves.
     - moderate
     - The leaf buffers are clkbuf_16.
     - Sign-off clocks check (clock-pin slew at the typical corner), which fails on the final database on one leaf
       net (listed in ``signoff/pending``).
   * - C5
     - An SRAM clock pin on its own clkbuf_4 may arrive apart from the flops that launch and capture its data, and the
       read path spans half a period.
     - moderate
     - None beyond the section: the pin's buffer hangs on the same net as its neighbours' leaf buffer. Read-path slack
       rests on the typical-only SRAM view and is an estimate.
     - Sign-off setup and hold slack at every corner. Project clock check (SRAM pins counted in the skew).
   * - C6
     - In shift mode the test clock trees arrive 1 to 1.4 ns apart from clk_core, so a direct chain link between trees
       fails hold at ff.
     - serious
     - Every change of tree in a chain, free-running groups included, passes a lockup latch (section Scan).
     - Scan stage log (lockups per chain). Sign-off hold in shift mode at every corner. Scan shift simulation.
   * - C7
     - Short functional paths between neighbouring trees need about 0.37 ns of hold at ff.
     - moderate
     - Hold is repaired in the clock stage on placement parasitics, in the route stage on global routes and in the ECO
       stage on extracted parasitics.
     - Sign-off hold at every corner in both modes.
   * - C8
     - The enable path from the event controller to a gate on the trunk.
     - none
     - The arithmetic holds with more than 6 ns to spare.
     - Sign-off gating setup and hold checks.
   * - C9
     - Root and tap wires of up to 1.6 mm have no layer rule, and on met2 they would be slower than the estimate; long
       clock wires can break the antenna rule.
     - moderate
     - Every clock net is routed on met3 and met4. Antennas are repaired in the route and ECO stages.
     - Sign-off antenna check. Project clock check against the clock stage's placement figures.
   * - C10
     - The 94% gated share has no flop counts behind it.
     - moderate
     - The share is measured on the final database.
     - Project gating check (``make check-gating``).
   * - C11
     - The first sample after an idle period may reach a closed gate if the event start and the sample cross together.
     - moderate
     - The gate rules in *Units and their connections* open each layer gate from ``lane_start``, ahead of the first
       write.
     - Bench runs ``test=idle`` and ``test=lanes``.
   * - D1
     - A 0.5 ns padding window per group leaves out the skew inside each group's leaf tree and the derate. A far group at
       2.85 to 3.10 ns and a near group padded to within 0.5 ns of it spread 0.75 ns flop to flop, or about 0.94 ns
       derated, over the 0.8 ns limit.
     - serious
     - The ECO pads a group until its earliest flop, not its latest, lies within 0.5 ns of the tree's latest flop, on
       derated arrivals, and the project clock check measures the skew flop by flop with the derate. The window was
       left as it is. In run D the clk_smp skew came to 0.563 ns, measured flop by flop with the derate.
     - Project clock check (``make check-clock``) on the final database with extracted ss parasitics.
   * - D2
     - The clock stage leaves the clk_smp taps about 1 ns apart, and only the ECO brings the skew under 0.8 ns. If a
       pad cannot be placed beside its group, nothing stops the flow.
     - serious
     - Not taken as proposed. Pads placed on placement parasitics did worse once routed (section clk_core insertion
       delay and skew of the run record *Closure of the open sign-off items*), so the other clocks are padded only on
       extracted parasitics. The ECO does not stop on a pad that is legalized far from its group. Such a pad shows in
       the skew and insertion that the project clock check measures on the final database.
     - Project clock check on the final database. Sign-off clocks check.
   * - D3
     - In shift mode one scan clock drives every tree, so a chain link between two clk_smp groups, or from a clk_smp
       flop to a clk_core flop, sees the difference in insertion, about 1 ns before padding.
     - moderate
     - Links between clocks and between clk_core trees already pass a lockup latch (section Scan). Links between the
       clk_smp groups have none, because the chains are ordered before the trees exist. The ECO's shift pass repairs
       their hold after the functional pass has placed the pads, on parasitics extracted with them. Ordering the clk_smp
       part of each chain by group, with a lockup latch between groups, is left open. In run D the ECO's shift pass found
       no hold miss, and sign-off hold in shift mode was +0.052 ns at ff.
     - Sign-off hold in shift mode at every corner. Project scan shift simulation (``make scan-shift``).
   * - D4
     - The trunk is placed only relative to the clk_core trunk and could fall into the keep-out or over a macro.
     - moderate
     - The section now gives the trunk's coordinates: north at x = 428 um to y = 1,171 um and east to x = 1,680 um,
       20 um short of the output FIFO SRAMs and 740 um clear of the keep-out, on met3 and met4 with the double-width
       rule.
     - Sign-off routing and DRC checks. Floorplan check (keep-out free of cells and wires).
   * - D5
     - No insertion estimate is given. With a third leaf level in a region, the far path reaches about 3.49 ns
       derated.
     - moderate
     - The section now gives the figure on global routes (3.185 ns, derated) against 3.618 ns for the single tree. The
       routed figure is in the trunk record.
     - Project clock check on the final database. *Trunk record of clk_core*.
   * - D6
     - The split rule measures only the sinks' box. A leaf of 30 flops over a 280 um box, or a buffer far from a tight
       cluster, is not split, and routed wires run longer than the estimate.
     - moderate
     - The rule stays on the sinks' box, which separates the two stretched nets (535 and 586 um) from every other leaf
       net (160 to 235 um). The tree builder's 24 flops within 80 um hold the rest, and the sign-off clocks check reads
       the clock-pin slew at the typical corner on the extracted parasitics. In run C that check failed
       on a different net: a compact clk_core leaf in the layer 0 read strip (24 flops in a 67 x 27 um box) that
       the detailed router took through 653 um of wire reached 177 ps, which no rule on the sinks' box can catch.
       The ECO now gives any leaf net over 140 ps at tt on its extracted parasitics a second leaf buffer for its
       far half; in run D it split that net, and the check read 131.75 ps at worst.
     - Sign-off clocks check (clock-pin slew at the typical corner), which passes on run D's final database.
   * - E1
     - A write frame to ``STRIP_MASK[2]`` has arrived whole and its request is on its way to clk_core when
       ``rst_ring_n`` falls. The frame is lost and never answered, yet the register takes the new value. The plan
       said such a write was lost whole, and the specification gave no outcome.
     - moderate
     - The specification (*Resets*) and the plan now say that a write whose frame had arrived whole can still take
       effect although its answer is lost, and that a frame cut before its last byte is lost.
     - Bench ``test=reset_ring`` on the patched RTL runs a write cut after byte 5, which leaves the register as it
       was. It also sends a whole ``STRIP_MASK[2]`` write and asserts ``rst_ring_n`` 0, 1, 2 and 3 clk_ring cycles
       after the edge that took its last byte. No answer may leave, the other masks must keep their values, and the
       register must read either its old or its new value. The old value was kept at delays 0 to 2 and the new one
       taken at delay 3.
   * - E2
     - A 10 ns pulse on ``rst_core_n`` can fall between two clk_ring edges, so the ring side's crossing reset never
       sees it, while the register file's copy of the request toggle returns to 0. The last write is then carried
       out again after the reset.
     - moderate
     - None in release 1.1. The crossing is that of release 1.0 and serves every register alike. The case needs a
       reset shorter than three clk_ring cycles, which the specification does not allow for, and is listed as open.
     - Not covered by a test.
   * - E3
     - Each new flop goes on the nearest leaf with the earliest arrival, with no limit per leaf. A layer's 25 new
       flops could all land on one leaf of 24 sinks, which breaks the cluster size behind the clock-pin slew limit.
     - moderate
     - At most four new sinks a leaf, among the leaves within 150 um, the earliest first.
     - Project clock check and the sign-off clocks check on the ECO's final database.
   * - E4
     - Every free site of the 1.0 final database holds a fill cell, so the ECO's new cells displace start cells that
       ``[frozen]`` counts, and the plan named no exception for them.
     - moderate
     - The ECO takes the fill out before it places new cells and the finish stage fills again. The fill and the
       start cells that the ECO removes are listed under ``except`` with their reasons.
     - Sign-off frozen check of the ECO configuration.
   * - E5
     - Yosys numbers mapped cells per module, and adding logic to the register file and the accumulator renames
       their cells. A comparison by cell name alone then takes unchanged logic for new logic.
     - moderate
     - Modules are compared whole (names, masters and a one-to-one net map), and inside changed modules each net is
       matched to a start net by the structure of its cone. Cells without a match are brought in, and the
       equivalence check proves the result against the patched RTL's netlist.
     - Sign-off equiv of the ECO configuration.
   * - E6
     - Strip 0 took its flag straight from the register, so bit 0 of the sampled mask was never read and its flop
       served no function.
     - minor
     - The mask is sampled a cycle earlier, as strip 0 of the last time sample enters the pedestal subtraction, and
       every bit of the sampled copy is read. 24 new flops a layer.
     - Bench ``test=clusters`` on the patched RTL (masked strips 0 and 23, each followed by the same charges
       unmasked).
   * - E7
     - ``STRIP_MASK`` holds bits ``STRIPS``-1 to 0, but the ring request carries 24 data bits, so strips above 23
       could not be masked at a larger ``STRIPS``.
     - minor
     - The plan states that the register covers ``STRIPS`` up to 24, the built size.
     - Not a test item. ``STRIPS`` is 24.
   * - E8
     - A ``STRIP_MASK`` frame that starts in the first clk_ring cycle after ``rst_core_n`` rises has no stated
       outcome: the specification does not say when a clk_core reset ends for the ring port.
     - minor
     - None in release 1.1. The behaviour is that of release 1.0 for every register, and the frame is answered
       either not ready or normally.
     - Bench ``test=reset_core`` on the patched RTL writes in the first clk_ring cycle after the release and
       accepts either answer, with a refused write sent again.
