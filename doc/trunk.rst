Trunk record of clk_core
========================

clk_core enters on the south edge, 300 um from the south-west corner, and reaches the eight regional gates and the
free-running flops through a planned trunk. This page describes the trunk as flow/clock.tcl builds it and gives the
measured gate and leaf arrivals of each region at the slow corner (ss, 1.60 V, 100 C, 5% derate).

Structure
---------

The trunk runs north from the pin along x = 300 um to the middle of the band between the SRAM rows, and then east
along that line up to 20 um short of the output FIFO SRAMs. A ``sky130_fd_sc_hd__buf_16`` repeater stands at the pin
and another at the start of the east leg. The plan had ``clkbuf_16`` repeaters, but over the 1.1 mm east leg a
``buf_16`` is 0.07 ns faster, which the far gates need. The trunk nets carry a double-width, double-spacing rule on
met3 and met4 and drive nothing but the next repeater and the tap inputs.

Each regional gate has a tap buffer on the trunk at the point nearest to the gate, and the gate stands at the corner
of its fence nearest the trunk, on the first row and site inside the fence. The taps are ``clkbuf_8``, except for
the gates that lie at least 400 um off the trunk and 2 mm along it, whose long tap wires get a ``buf_16``. The
free-running flops hang on a tap of their own at the trunk's corner, ahead of the second repeater, and each test
clock mux (``u_mux_smp``, ``u_mux_lnk``, ``u_mux_ring``) has a tap that feeds its A1 input. The muxes stand beside
the pins of their functional clocks.

=======================  ==================  ======================  ===============  ==========
Tap                      Feeds               Position on the trunk   Cell             Driven by
=======================  ==================  ======================  ===============  ==========
``clk_core_tap_layer0``  layer 0 gate        460 um, north leg       ``clkbuf_8``     repeater 0
``clk_core_tap_free``    free-running flops  1,141 um, trunk corner  ``buf_8``        repeater 0
``clk_core_tap_layer3``  layer 3 gate        1,576 um, east leg      ``clkbuf_8``     repeater 1
``clk_core_tap_layer4``  layer 4 gate        1,644 um                ``clkbuf_8``     repeater 1
``clk_core_tap_layer1``  layer 1 gate        2,024 um                ``buf_16``       repeater 1
``clk_core_tap_linker``  linker gate         2,180 um                ``clkbuf_8``     repeater 1
``clk_core_tap_layer5``  layer 5 gate        2,388 um                ``buf_16``       repeater 1
``clk_core_tap_layer2``  layer 2 gate        2,522 um, east end      ``buf_16``       repeater 1
``clk_core_tap_packer``  readout gate        2,522 um, east end      ``clkbuf_8``     repeater 1
=======================  ==================  ======================  ===============  ==========

Below each gate, below the free-running tap and below each test clock mux, clock_tree_synthesis builds the leaf tree
from clusters of up to 30 sinks within 100 um. The SRAM clock pins are taken off their nets while the trees are built
and then joined to the nearest leaf net, so that they are clocked with the flops around them. Each tree's root buffer
is then moved beside the gate, tap or mux that drives it, and the clk_core tree buffers below the roots are moved to
the mean position of their driver and loads, which took 0.26 ns off the free-running tree.

The trees are padded only as far as the skew limit needs. Every tree, and then every group of flops on one leaf net,
whose earliest sink lies more than 0.45 ns before the latest unpadded sink gets a delay cell, and no delay cell may
bring a sink within 0.05 ns of that latest sink. The gates themselves are not padded, so each sees only the delay of
the trunk and its tap. The latest unpadded sink therefore sets the insertion delay.

Building and checking
---------------------

You build the trunk and trees with ``make clock``, which also repairs hold in shift mode in a second pass over the
same database. ``make check-clock`` measures the figures below on the final database with the extracted slow-corner
parasitics, and ``make check-clock-bad`` shows the same check failing on the scan stage, which has no trees.

Measured arrivals
-----------------

These figures come from ``scripts/check_clock_tree.tcl`` on the clock stage's database of the final placement
(second run of the record *First trial of the clock stage*), with parasitics estimated from placement, since that
database has not been routed and extracted yet. Times are late arrivals from the clk_core pin.

=============  ==============  ==========  =====================  ==============
Region         Gate clock      Leaf sinks  Leaf arrivals          Leaf mean
=============  ==============  ==========  =====================  ==============
layer 0        1.146 ns        1,200       4.094 to 4.251 ns      4.156 ns
layer 1        2.014 ns        1,200       4.080 to 4.261 ns      4.158 ns
layer 2        2.150 ns        1,200       4.029 to 4.170 ns      4.083 ns
layer 3        1.937 ns        1,200       4.037 to 4.304 ns      4.149 ns
layer 4        1.951 ns        1,200       4.038 to 4.228 ns      4.116 ns
layer 5        2.041 ns        1,200       4.092 to 4.257 ns      4.153 ns
linker         1.915 ns        627         4.043 to 4.299 ns      4.105 ns
readout        1.965 ns        1,024       4.046 to 4.288 ns      4.245 ns
=============  ==============  ==========  =====================  ==============

Over all 9,949 clk_core sinks, flops and SRAM clock pins together, the arrivals run from 4.022 to 4.306 ns.

Targets
-------

=========================================  ==============  ================  ========
Figure                                     Specification   Measured          Result
=========================================  ==============  ================  ========
clk_core insertion, latest sink            3.5 ns          4.306 ns          miss
clk_core skew over flops and SRAM pins     0.6 ns          0.284 ns          met
Gate clock from the pin                    2.0 ns          up to 2.150 ns    miss at three gates
Gated share of clk_core flops              85%             89.0%             met
=========================================  ==============  ================  ========

The far taps hang about 2.4 mm along the trunk behind a single repeater, and the leaf trees take about 2 ns below
their gates against the plan's 1.3 ns, so the trunk and the leaves both need work before the targets are met.
