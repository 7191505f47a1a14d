Plan of csc_reduction
=====================

csc_reduction is the cathode-strip cluster and segment reduction engine of the CSC readout ASIC. One engine sits on
each readout board and serves that board's strips on all six layers of a chamber. For every triggered event it
stores eight 12-bit time samples of each strip, finds up to four charge clusters on each layer, links the clusters of
the key layer with those of the other layers along five slope roads into up to four segments, and sends only the strips
near a segment on a 32-bit valid/ready link. The digitizer is its west neighbour, the link serializer and its PLL the
east one, and the timing receiver and register ring are on the south.

The block is one flat level of about 40,000 sky130_fd_sc_hd cells and eight SRAM macros, clocked at 75 MHz. It must
take one event per lane event time (``STRIPS`` x 8 clk_smp cycles, 479 clk_core cycles at 32 strips) with two segments
kept per event, and it must write each event's segment list within 14 clk_core cycles of its last sample. What you see
at the ports and registers is specified in *Interface of csc_reduction*, and the module tree, instance names and
signals between units in *Units and their connections*.

Data flow
---------

Each of the six lanes carries one sample per clk_smp cycle, time-major, and ``lane_start`` marks the first sample of an
event. The lane capture frames the event by position, passes the samples through a 16-entry asynchronous FIFO into
clk_core and writes one byte-masked word per sample into its layer SRAM. A sample completes at most two bytes of its
strip's 12-byte record, so the capture holds at most eight bits of each strip between sweeps.

The strip accumulator forms each strip's pedestal-subtracted charge as the samples arrive. A charge is final when its
time sample 7 arrives, so the last sweep hands the charges to the cluster finder in strip order. The finder slides a
five-strip window along that sweep and forms the half-strip centroid by comparison with multiples of the charge sum,
without a divider. The segment linker then tests one key-layer cluster per cycle against all five roads and the five
other layers (100 window tests a cycle). Finally the readout packer reads the strips within two of each kept road from
the layer SRAMs, places the event's words in the output FIFO and commits the event whole, and the link side sends it.
An event that was cut at the lanes skips the linker and leaves as its headers and trailer alone, so its slot is freed
like any other.

====================================  ======  ========================  ========================  ================
Unit                                  Copies  Clock                     Contents                  Cells (estimate)
====================================  ======  ========================  ========================  ================
``lane_capture``                      6       clk_smp and gated core    sample FIFO, framing      1,100
``strip_accumulator``                 6       gated core                pedestals, charges        2,000
``cluster_finder``                    6       gated core                window, centroid          1,500
``segment_linker``                    1       gated core                road tests                3,000
``readout_packer``                    1       gated core                runs, offsets             2,500
``output_fifo``                       1       core and clk_lnk          FIFO, link framer         700
``event_controller``                  1       free core and clk_smp     slots, gate enables       800
``ring_node``, ``register_file``      1       clk_ring and free core    register access           1,400
====================================  ======  ========================  ========================  ================

SRAMs, clock gates, clock multiplexers and synchronizers sit behind the wrappers ``sram_layer``, ``sram_output``,
``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``. A ``layer_region`` holds one capture, accumulator,
cluster finder, layer SRAM and regional clock gate.

Size and STRIPS
~~~~~~~~~~~~~~~

You set the strips per layer with ``STRIPS`` in ``csc_pkg``. It is planned at 32 and accepted from 24 to 40. The unit
estimates add up to about 36,000 cells at 32 strips, and each further strip adds about 450 cells, mostly pedestal,
charge and holding registers. ``STRIPS`` is set once, after the first synthesis, to the value whose cell count comes
nearest 40,000. The first synthesis gave 63,943 cells at 32 strips and 59,034 at 24, about 614 cells a strip, so
every value in the range lies above 40,000 and ``STRIPS`` is 24 (the run record *STRIPS from the first synthesis*).
Synthesis now maps with ABC's standard script, which gives 40,803 cells at 24 strips and 44,240 at 32.

The event time follows from the lane rate. One event lasts E = 8 x ``STRIPS`` x 24.950 / 13.333 = 14.97 x ``STRIPS``
clk_core cycles:

=======  ===========  ======================
STRIPS   Event time   E (clk_core cycles)
=======  ===========  ======================
24       4.79 us      359.3
32       6.39 us      479.0
40       7.98 us      598.8
=======  ===========  ======================

Memories
--------

==============================================  ==================================  ==========================  ===================
Instance (l = 0 to 5, m = 0 to 1)               Macro                               Port 0, clk_core            Port 1
==============================================  ==================================  ==========================  ===================
``u_layer[l].u_region.u_sram.u_macro``          sky130_sram_2kbyte_1rw1r_32x512_8   capture writes and packer   deselected
                                                                                    reads
``u_output_fifo.u_out_fifo[m].u_sram.u_macro``  sky130_sram_1kbyte_1rw1r_32x256_8   packer writes               link reads, clk_lnk
==============================================  ==================================  ==========================  ===================

A layer SRAM holds four event slots of 128 words. Strip k of slot s is at word 128 s + 3 k, and the largest layer
(3 x 40 = 120 words) fits a slot. The two output SRAMs form one 512-word FIFO in which address bit 8 selects the macro.
The largest event is 391 words (see Throughput), so the FIFO always has room for it.

Port use
~~~~~~~~

The layer SRAMs are used through port 0 alone. In the macro's LEF abstract, port 0 has its pins on the bottom edge and
the lower part of the left edge, while port 1 has dout1, clk1 and addr1[1:0] on the top edge, csb1 and addr1[6:2] on
the right edge and addr1[8:7] at the bottom right. With port 0 facing the middle of the die, dout1 would face the die
edge, about 580 um from its reader, which is far beyond the 27.6 fF that dout1 may drive. Port 1 is therefore held
deselected, with csb1 tied high and clk1 and addr1 tied low by tie cells in the gap at the macro's right edge, and
dout1 is left open.

The capture's writes have priority on port 0. It writes one word per lane cycle, which is 13.333 / 24.950 = 53% of the
clk_core cycles at any ``STRIPS``. The packer reads at most 5 strips x 3 words for each segment and layer (30 words per
layer with two segments, 60 with four) in the cycles that remain. This gives the following port 0 occupancy:

=======  ===========  =============  =====================  =====================
STRIPS   Writes       Free cycles    Busy, two segments     Busy, four segments
=======  ===========  =============  =====================  =====================
24       192          167            62%                    70%
32       256          223            60%                    66%
40       320          279            58%                    63%
=======  ===========  =============  =====================  =====================

The output SRAMs use both ports. Port 0 (bottom and left edges) faces the packer, which writes whole words. Port 1 (top
and right edges, with addr1[7:4] at the bottom right corner) faces the link logic, which reads on clk_lnk.

Read data
~~~~~~~~~

The SRAM models give read data 0.38 to 0.53 ns after the falling clock edge, which leaves about half a period for the
path to the next rising edge. Every used dout pin therefore feeds a register placed at the macro, with no logic
between. On port 0 of a layer SRAM this leaves 6.67 - 0.53 - 0.40 = 5.7 ns for wire and setup, and on port 1 of an
output SRAM 6.24 - 0.48 - 0.37 = 5.4 ns. Both figures are estimates, because the SRAM models are typical-only (tt,
1.80 V, 25 C).

Clocks, modes and resets
------------------------

============  ==========  ==============================================  ================================================
Clock         Period      Pin                                             Sinks
============  ==========  ==============================================  ================================================
clk_core      13.333 ns   south edge, 300 um from the south-west corner   layer regions, linker, packer, FIFO write side,
                                                                          controller, register file
clk_smp       24.950 ns   south edge, west part                           lane FIFO write sides, trigger capture,
                                                                          ``ttc_busy``
clk_lnk       12.475 ns   east edge, beside the link pins                 FIFO read side and clk1 of the output SRAMs,
                                                                          link registers
clk_ring      50.0 ns     south edge, west part                           ring node
scan_clk      40.0 ns     the clk_core pin, in shift mode                 every register
============  ==========  ==============================================  ================================================

clk_lnk is phase-locked at twice clk_smp, but no path joins the two inside the block. Every other pair of clocks is
asynchronous. Each crossing has a ``sync_cell`` or a Gray-coded pointer, bounded by a set_max_delay with its hold false
path.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In ``shift``, both are high, a ``clock_mux``
at the root of clk_smp, clk_lnk and clk_ring selects the clk_core pin, and the regional gates are forced open.

Each clock has its own reset pin (``rst_core_n``, ``rst_smp_n``, ``rst_lnk_n``, ``rst_ring_n``). A reset is asserted
asynchronously and released through a ``reset_sync`` of its domain. Both sides of a crossing are held while either
domain is in reset, and another domain's reset reaches port logic only through a synchronizer of the local clock, so a
port output changes only at its own clock edges. In test mode each synchronized reset is bypassed by its pin. What each
reset does at the ports, including the repacking of unfinished events after a link reset, is given in *Interface of
csc_reduction*, section Resets.

clk_core trunk and regional gates
---------------------------------

Eight regional gates (``sky130_fd_sc_hd__sdlclkp_4`` behind ``clock_gate``) serve the six layer regions, the linker and
the readout. The event controller, the register file and the synchronizers run on a free-running branch.

Trunk
~~~~~

The clk_core trunk is planned by hand. It runs north from the pin through the 440 um west corridor to the middle of the
band between the SRAM rows, and then east towards the output SRAMs. Its repeaters are ``sky130_fd_sc_hd__buf_16``
cells on double-width, double-spacing met3 (horizontal) and met4 (vertical): one at the pin and one 1,300 um along the
trunk. Over the 1.1 mm east leg a ``buf_16`` is 0.07 ns faster than a ``clkbuf_16``. Every clock net, the trunk's and
the trees', is routed on met3 and met4.

Every regional gate stands beside the first trunk section, ahead of the second repeater, at the trunk point nearest its
region, and takes its clock straight from the trunk. The root buffer of its leaf tree (a ``buf_16``) stands beside the
gate and drives the wire into the region, up to 1.6 mm for layer 2. A gate at its region's corner would need a tap or
the second repeater in front of it, and at the slow corner each of these cells costs 0.4 to 0.6 ns.

The free-running flops are grouped by region. Each region that holds free-running flops gets a ``buf_4`` tap on the
trunk at the point nearest the centre of those flops, and a leaf tree of its own. A free-running flop outside every
region joins the group whose centre is nearest. One tree over all free-running flops would span the die with five
buffer levels. The second repeater drives only the free-running taps that lie beyond it and the clk_lnk test tap.
Each test clock mux has a ``clkbuf_8`` tap of its own.

Below each gate, each free-running tap and each test clock mux, clock_tree_synthesis builds the leaf tree from
clusters of up to 24 flops within 80 um on ``clkbuf_16`` leaf buffers, which keeps every clock pin under the 150 ps edge
limit at the typical corner with routed wires. Each SRAM clock pin gets a ``clkbuf_4`` of its own at the pin, hung on the input net of the nearest
leaf buffer, so that the macro is as many levels down as the flops around it. The trees are padded only as far as the
skew limit needs: every clock pin is brought within 0.45 ns of the latest one, since balancing them closer would add
insertion delay for nothing. The clock stage estimates clock wires with the mean resistance and capacitance of met3 and
met4, the layers that they are routed on. The budget is in late arrivals at ss, 1.60 V, 100 C with the 5% derate, as
the clock stage and the project clock check measure them:

=======================================  =========  ============================
Segment                                  Budget     Margin
=======================================  =========  ============================
pin to the clock pin of every gate       0.80 ns    1.20 ns to the 2.0 ns limit
gate cell                                0.50 ns
root wire and leaf tree to clock pins    2.00 ns
insertion (sum)                          3.30 ns    0.20 ns to the 3.5 ns limit
skew over flops and SRAM clock pins      0.45 ns    0.15 ns to the 0.6 ns limit
=======================================  =========  ============================

The free-running trees have a tap above them and fewer levels below, so they can arrive early, and the padding brings
them into the same window. In shift mode every chain passes a lockup latch where it changes tree, the free-running
groups included (section Scan), so a chain link never spans two trees. The *Trunk record of clk_core* gives the measured gate and leaf arrivals of each region.

Gate enables
~~~~~~~~~~~~

Each enable comes straight from a register in the event controller. That register is on a free-running tree, so it
launches at full insertion delay, while the gate's latch captures at gate arrival one period later. With 5% OCV the
path has 13.33 + 0.95 x 0.80 - 1.05 x 3.30 - 0.40 = 10.2 ns for the register, up to 2.5 mm of buffered wire from the
controller to the trunk, and the latch setup.

A gate passes the edge after the one that set its enable. Every enable therefore rises at least two edges before the
region's first gated edge and falls only after its last, and a pulse to a gated unit is given only once its enable has
been high for one edge. The rules for each gate are listed in section Controller and gates of *Units and their
connections*. The linker gate opens when the first layer has written the event's last sample, several cycles before the cluster
lists are complete, so it is not on the association path.

At least 85% of the clk_core flops must be behind a regional gate. The unit estimates give about 94%, and the
free-running flops must stay under 15%.

Other clocks
~~~~~~~~~~~~

clk_lnk and clk_ring get ordinary trees built by clock_tree_synthesis below their clock multiplexers, with insertion
under 3.5 ns and skew under 0.8 ns. In shift mode the scan clock reaches every tree through the multiplexer at its
root.

clk_smp reaches the lane FIFO write sides of all six layers, from a pin in the south-west corner. One tree over its
1,857 flops needed five buffer levels below the multiplexer, and two of its upper nets ran round the output FIFO
SRAMs, which the placement estimate does not see, so its latest flop came 3.76 ns after the pin once routed. clk_smp
therefore has a trunk of its own. A ``buf_16`` repeater stands beside the multiplexer at x = 417 um on the south edge,
and the trunk runs north at x = 428 um to y = 1,171 um, 30 um north of the clk_core trunk's east leg, and then east to
x = 1,680 um, 20 um short of the output FIFO SRAMs and 740 um clear of the keep-out. A second repeater stands 1,300 um
along it. The flops of each region get a ``buf_4`` tap at the trunk point nearest their centre and a leaf tree of
their own, as the free-running clk_core flops do, and a flop outside every region joins the nearest group. This gives
seven trees of 259 to 298 flops, for the six layers and the controller. The trunk nets carry the double-width rule on
met3 and met4. On global routes the latest clk_smp flop came 3.185 ns after the pin, against 3.618 ns for the single
tree, in late arrivals at ss with the 5% derate.

The clock stage does not pad the clk_smp trees. The taps near the multiplexer reach their flops up to 1 ns before the
far ones, and the timing ECO pads each early group of flops of clk_smp, clk_lnk and clk_ring on the extracted
parasitics, until the group's earliest flop lies within 0.5 ns of its tree's latest flop. The project clock check
measures the skew flop by flop, with the derate, against the 0.8 ns limit. The ECO's shift pass repairs shift-mode hold
after these pads, on parasitics extracted with them. The scan stage orders each chain by clock and tree before the
trees exist, so chain links between the clk_smp groups have no lockup latch and rely on that repair.

The tree builder keeps most leaf clusters within 80 um, but it joined two distant groups of flops on a few leaf nets,
one clk_lnk leaf over 535 um whose routed edges reached 170 ps at the typical corner. The clock stage gives a leaf net
whose sinks spread over more than 300 um (half the perimeter of their box) a second leaf buffer on the same input net
for the group farther from the buffer.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of 1.2 to 1. Its area is chosen so that the synthesized cells with scan flops and the macros
fill 44% of the core less the PLL keep-out:

.. code-block:: text

   A_macros = 6 x 683.1 x 416.54 + 2 x 479.78 x 397.5 um2 = 2.0887 mm2
   A_keepout = 320 x 320 um2 = 0.1024 mm2
   A_core = (A_cells + A_macros) / 0.44 + A_keepout
   W = sqrt(1.2 x A_core),  H = W / 1.2

With the estimate of 0.50 mm2 of cells, A_core is 5.99 mm2, which gives 2,680 x 2,234 um. The planned core of
2,680 x 2,240 um (6.003 mm2) then has a utilization of (A_cells + 2.0887) / 5.9008 = 43.9%. Each further 0.01 mm2 of
cells adds 0.17 points. When you redo this from the synthesized netlist, count each flop at the area of its scan version. The
synthesized 24-strip netlist has 0.600 mm2 of cells with scan flops, so the flow sizes the core to 2,740 x 2,270 um
(44.0%, the seventh place run in the run record *Pedestal read path and the tie-cell padding crash*). The north row
then ends 191 um short of the keep-out. The outline is fixed at RTL freeze.

Macros
~~~~~~

The six layer SRAMs stand in two rows of three along the north and south edges, 60 um apart. Port 0 faces the middle
of the die, so the north row is placed as is (R0) and the south row is mirrored (MX). Each row keeps a 20 um channel to
the outer edge, which carries only the port 1 tie nets. The south row starts east of the 440 um west corridor, which
carries the trunk and the south interface logic. The north row starts at x = 60 um, which leaves the left-edge pins of
layer 3 a channel, and ends 131 um short of the keep-out. Coordinates are in the core, in um:

=================================================  ======  =====================  =====================
Instance                                           Orient  x                      y
=================================================  ======  =====================  =====================
``u_layer[3].u_region.u_sram.u_macro``             R0      60.0 to 743.1          1,803.5 to 2,220.0
``u_layer[4].u_region.u_sram.u_macro``             R0      803.1 to 1,486.2       1,803.5 to 2,220.0
``u_layer[5].u_region.u_sram.u_macro``             R0      1,546.2 to 2,229.3     1,803.5 to 2,220.0
``u_layer[0].u_region.u_sram.u_macro``             MX      440.0 to 1,123.1       20.0 to 436.5
``u_layer[1].u_region.u_sram.u_macro``             MX      1,183.1 to 1,866.2     20.0 to 436.5
``u_layer[2].u_region.u_sram.u_macro``             MX      1,926.2 to 2,609.3     20.0 to 436.5
=================================================  ======  =====================  =====================

A row is 3 x 683.1 + 2 x 60 = 2,169.3 um long. The north row ends at 2,229.3 um against the keep-out's west side at
2,360 um, and the south row leaves 70.7 um to the east edge. Between the rows a band of 1,366.9 um remains for the
logic.

The two output SRAMs stand side by side, 60 um apart and unrotated (R0), at the east end of that band and centred in
its height. The east one keeps the 20 um channel to the east edge, so with the planned core the pair spans
x = 1,640.4 to 2,660.0 um and y = 921.3 to 1,318.8 um. Their port 0 faces the packer to the south and west, and their
port 1 faces the link logic to the north and east. The channel between them and the one at the east edge let the
link logic reach csb1, addr1[3:1] and the addr1[7:4] pins at the bottom right corner. The macros block met1 to met4,
so no signal crosses them.

Regions
~~~~~~~

Each unit is placed in an exclusive region (a fence) that the floorplan finds by instance name and sizes from the
unit's cell area at 50% density. Each layer's logic lies between its SRAM and the middle of the die. The event
controller and linker sit at the centre of the six layers. The packer lies along the south side of the output SRAMs,
and the link logic along their north side, below the keep-out and beside the east pins.

Keep-out and pins
~~~~~~~~~~~~~~~~~

The 320 x 320 um keep-out at the north-east corner holds the link PLL and its guard ring. It gets placement and routing
blockages on every layer and no power grid. No pin may lie on the edges that it covers.

=======  ==============================================================================================
Edge     Ports
=======  ==============================================================================================
West     lanes 0 to 2 on the lower half, lanes 3 to 5 on the upper half, ``lane_start`` at the middle
East     ``link_data``, ``link_valid``, ``link_ready``, ``clk_lnk``, ``rst_lnk_n``, between the bottom of
         the output SRAMs and 20 um below the keep-out
South    ``clk_core`` at 300 um from the south-west corner, and every other clock, reset, timing receiver,
         ring and test port within the west corridor
North    none
=======  ==============================================================================================

Power grid
~~~~~~~~~~

Signals and clocks route on met1 to met4. The grid uses met1 rails, met4 straps and met5 straps, and a macro grid joins
each SRAM's met3/met4 ring to met5. Supply enters at both ends of each met5 strap on the west and east edges. The met5
straps that meet the keep-out stop at its west side and are fed from the west edge alone. The static drop must stay
within 3% on each rail (54 mV at 1.80 V) at typical with 5 mW per SRAM. The drop figure is an estimate, because the
SRAM power is assumed rather than taken from a model.

Scan
----

Scan replaces every flop and stitches eight chains of about equal length by placement. In shift mode they run at
25 MHz from ``scan_in[i]`` to ``scan_out[i]`` on the clk_core pin. A chain keeps to one clock domain where it can, and
gets a lockup latch wherever it passes from one clock tree to another. No chain ends on the first stage of a
synchronizer. The regional gates are forced open by ``scan_en`` on their test-enable pin, and each reset synchronizer is
bypassed by its pin. The chain lengths follow from the scan flop count of the first synthesis and are recorded in
runs/.

Timing budget
-------------

Targets
~~~~~~~

The specification's targets are:

==============================  ====================================================  ===================  ==============================
Target                          Specification                                         Plan                 Checked by
==============================  ====================================================  ===================  ==============================
Setup corner                    ss, 1.60 V, 100 C, 5% OCV                                                  sign-off timing
Hold corners                    ss and ff, 5% OCV                                                          sign-off timing
Setup uncertainty               3% of each period (clk_core 0.40, clk_smp 0.749,                           sign-off timing
                                clk_lnk 0.374, clk_ring 1.5, scan_clk 1.2 ns)
Hold uncertainty                50 ps                                                                      sign-off timing
clk_core insertion              3.5 ns or less at flops and SRAM clock pins           3.30 ns              trunk record
clk_core skew                   0.6 ns or less over flops and SRAM clock pins         0.45 ns              trunk record
Gate arrival                    each gate within 2.0 ns of the pin                    0.80 ns              trunk record
Gated flops                     85% of clk_core flops or more                         94% (estimate)       project clock check
Other clocks                    insertion 3.5 ns or less, skew 0.8 ns or less                              project clock check
Road association                14 clk_core cycles or less                            11 cycles            workload, RTL assertion
Throughput, two segments        one event per ``STRIPS`` x 8 clk_smp cycles           14.97 cycles/strip   workload
                                (15.0 clk_core cycles per strip or less)
Static IR drop                  3% per rail or less                                   5 mW/SRAM (est.)     sign-off IR
Utilization at freeze           44%                                                   43.9% (estimate)     floorplan check in CI
==============================  ====================================================  ===================  ==============================

Every timing figure on a path to or from an SRAM is an estimate, because the SRAM models are typical-only. Measured
figures are kept in runs/.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every port is driven by a
``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF.

==================================================  ========  ===============  ==============================
Ports                                               Clock     Budget           Left inside, less uncertainty
==================================================  ========  ===============  ==============================
``lane_data``, ``lane_valid``, ``lane_start``       clk_smp   input 11.0 ns    13.2 ns
``ttc_trigger_number``, ``ttc_bunch_tag``           clk_smp   input 10.0 ns    14.2 ns
``ttc_busy``                                        clk_smp   output 12.5 ns   11.7 ns
``link_data``, ``link_valid``                       clk_lnk   output 6.0 ns    6.1 ns
``link_ready``                                      clk_lnk   input 5.0 ns     7.1 ns
``ring_in_data``, ``ring_in_frame``                 clk_ring  input 20 ns      28.5 ns
``ring_out_data``, ``ring_out_frame``               clk_ring  output 20 ns     28.5 ns
==================================================  ========  ===============  ==============================

Road association
~~~~~~~~~~~~~~~~

The association time runs from the SRAM write of an event's last sample to the write of its segment list. It is
budgeted by stage:

==========================================  ======
Stage                                       Cycles
==========================================  ======
charge of the last strip                    1
window flush and centroid                   3
transport to the linker                     1
linker (copy, four key clusters, write)     6
total                                       11
==========================================  ======

This leaves 3 cycles to the limit of 14. The event header carries each event's association time, an RTL assertion
holds the bound, and the workload prints the largest value seen as ``FIGURE association_cycles``.

Throughput
~~~~~~~~~~

An event has W = 2 + N_seg + N_run + 3 N_strip + 1 words (event header, segment headers, run headers, strip data and
trailer). Each segment selects at most five strips on each layer. The worst case has disjoint windows, and four
disjoint windows fit in 20 strips, so the maximum does not depend on ``STRIPS``:

* With two segments, N_strip = 60 and N_run = 12, so W = 197 words.
* With four segments, N_strip = 120 and N_run = 24, so W = 391 words.
* A cut event has 3 words.

clk_lnk runs at exactly twice clk_smp, so the link has 16 x ``STRIPS`` cycles per event.

The packer reads up to two layers in each cycle that their ports leave free, writes each word into the output FIFO at
its offset and commits the event whole. A free cycle comes once every E / F = 24.950 / (24.950 - 13.333) = 2.15
cycles on average at any ``STRIPS``. The packer's time per event is therefore:

.. code-block:: text

   T_pack = O + max(W, (R / 2) x E / F)

Here R = 3 N_strip is the number of strip words read, and O is about 18 cycles for run setup, the two-cycle read
latency and the commit. With two segments R = 180, so the layer ports need 193 cycles and the output port needs 197.
The packer is bound by its one write per cycle into the output FIFO, at about 215 cycles. With one layer per free cycle
the reads alone would take 387 cycles, which is more than E at 24 and 25 strips.

=======  =======  ===========  =============  ===========
STRIPS   E        Link cycles  Link, two      Packer, two
                               segments       segments
=======  =======  ===========  =============  ===========
24       359.3    384          51%            60%
32       479.0    512          38%            45%
40       598.8    640          31%            36%
=======  =======  ===========  =============  ===========

The packer column is T_pack / E, with T_pack about 215 cycles for two segments. A stream of four-segment events cannot
be sustained at any ``STRIPS`` from 24 to 40. The packer places an event only when the 512-word output FIFO has room
for all of it, so a 391-word event waits until most of the previous one has left, and packing and sending follow each
other instead of overlapping. ``ttc_busy`` then holds the trigger source back, and no event is lost while the
source obeys it. The rate of the specification holds for two segments at every ``STRIPS`` from 24 to 40.

Slots
~~~~~

A slot is held from its event's start until the link has sent the event's trailer. With two segments that is about
E + 11 (association) + 215 (packing) + 184 (197 link words in clk_core cycles) + 6 (crossings) = E + 416 cycles, or
2.16 E at 24 strips and 1.87 E at 32. ``ttc_busy`` is low at each event start as long as a slot is held for less than
3 E. At 24 strips a sustained stream therefore sees ``ttc_busy`` high for about 60 cycles after each start, which is
expected.
