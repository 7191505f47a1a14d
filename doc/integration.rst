Integration notes for csc_reduction
===================================

csc_reduction is a flat sky130 block (sky130_fd_sc_hd cells and eight sky130_sram_macros SRAMs) with four clock
domains and one supply pair. The digitizer is its west neighbour, the link serializer and its PLL the east one, and
the timing receiver and the register ring are on the south. What the block does at its ports is specified in
*Interface of csc_reduction*.

Outline and keep-out
--------------------

The block is a rectangle of 2,740 x 2,280 um (6.247 mm2), with its origin at the south-west corner. Die and core are
the same rectangle, so the block has no ring or margin of its own.

The north-east corner, x = 2,420 to 2,740 um and y = 1,960 to 2,280 um, is a 320 x 320 um keep-out for the link PLL
and its guard ring. The layout holds no cell, route or grid shape there on any layer, and no pin lies on the two die
edges that bound it.

The abstract LEF obstructs every layer that the block uses, from nwell to met5, over the whole outline less the
keep-out, so a chip tool that reads it may place the PLL in that corner. Chip routes and the chip grid cannot cross
the rest of the block on any layer, met5 included, and meet it only at its pins. ``make check-views`` reads the LEF
and fails on any obstruction inside the keep-out.

Pins
----

Signal pins lie on the west, south and east edges. Pins on the west and east edges are on met3, and pins on the south
edge are on met2. The north edge has none. The flow places them with at least 2 um between pins and 10 um from each
corner, and keeps the south pins off the via stacks that the met4 straps drop at the south edge. ``clk_core`` is fixed
at 300 um from the south-west corner, as the specification requires.

The positions below are pin centres along the edge, in um from the south-west corner, and they are read from the
abstract LEF view (``csc_reduction.lef``). The bits of a bus are not in bit order along the edge, so take each bit's
position from the LEF. The east pins sit between 20 um above the top of the output FIFO SRAMs and 20 um below the
keep-out (y = 1,940 um).

=====  ==============================================  =====  ========================  ================================
Edge   Ports                                           Layer  Pin size (um)             Position (um)
=====  ==============================================  =====  ========================  ================================
West   ``lane_data[35:0]``, ``lane_valid[2:0]``        met3   0.3 along, 0.8 deep       y = 1,040.7 to 1,118.3
       (layers 0 to 2)
West   ``lane_start``                                  met3   0.3 along, 0.8 deep       y = 1,140.7
West   ``lane_data[71:36]``, ``lane_valid[5:3]``       met3   0.3 along, 0.8 deep       y = 1,161.1 to 1,238.6
       (layers 3 to 5)
South  ``scan_in[0]`` to ``scan_in[7]``                met2   0.14 along, 0.485 deep    x = 21.9 to 38.0
South  ``clk_ring``                                    met2   0.14 along, 0.485 deep    x = 235.8
South  ``ring_out_data[7:0]``                          met2   0.14 along, 0.485 deep    x = 238.1 to 254.2
South  ``ttc_trigger_number[23:0]``                    met2   0.14 along, 0.485 deep    x = 261.1 to 323.1
South  ``clk_core``, among the trigger number bits     met2   0.28 along, 1.0 deep      x = 300.15
South  ``ttc_busy``                                    met2   0.14 along, 0.485 deep    x = 325.5
South  ``ttc_bunch_tag[11:0]``                         met2   0.14 along, 0.485 deep    x = 327.8 to 355.4
South  ``test_mode``                                   met2   0.14 along, 0.485 deep    x = 357.7
South  ``scan_out[7]`` to ``scan_out[0]``              met2   0.14 along, 0.485 deep    x = 360.0 to 378.4
South  ``scan_en``                                     met2   0.14 along, 0.485 deep    x = 380.7
South  ``rst_smp_n``, ``rst_ring_n``, ``rst_core_n``   met2   0.14 along, 0.485 deep    x = 383.0, 385.3, 387.6
South  ``ring_out_frame``                              met2   0.14 along, 0.485 deep    x = 389.9
South  ``ring_in_frame``                               met2   0.14 along, 0.485 deep    x = 396.8
South  ``ring_in_data[7:0]``                           met2   0.14 along, 0.485 deep    x = 399.1 to 415.2
South  ``clk_smp``                                     met2   0.14 along, 0.485 deep    x = 417.5
East   ``link_data[31:0]``, ``link_valid``,            met3   0.3 along, 0.8 deep       y = 1,359.0 to 1,430.4            
       ``link_ready``, ``rst_lnk_n``, ``clk_lnk``
North  none
=====  ==============================================  =====  ========================  ================================

Power
-----

The block has one supply pair, VDD (1.80 V at typical) and VSS. The cells' VPWR and VPB pins and the SRAMs' vccd1
join VDD, and VGND, VNB and vssd1 join VSS. There is no other supply and no power switch.

Inside, the grid has met1 rails under the cell rows, vertical met4 straps and horizontal met5 straps, and each SRAM's
met3/met4 ring is joined to the met5 straps above it. Supply enters on met5 alone. Each met5 strap is 1.6 um wide, the
straps of one net repeat every 27.2 um, and VSS and VDD alternate 13.6 um apart, starting with VSS at y = 13.6 um.
Every strap ends in a supply pin 4 um deep at the west edge and another at the east edge. The straps that meet the
keep-out stop at its west side, so they have a pin on the west edge only. In the abstract LEF, VDD has 83 pins on the
west edge and 71 on the east edge, and VSS has 84 and 72.

You must connect every supply pin on both edges to the chip grid. The block's drop analysis holds each net at the
supply on all its met5 pins, and a strap that is fed from one end only will drop more than the figure below.

The static drop limit of 3% of the supply (54 mV at 1.80 V) covers the whole path from the chip supply to each cell,
so the chip grid and the block grid share it. The block's own drop, from its met5 pins at typical with 5 mW per SRAM
on the workload, is 0.22% of VDD (3.97 mV) on VDD and 0.21% (3.82 mV) on VSS, an estimate. The chip grid may drop at most
the rest of the 3% at the block's pins. The block's power at typical on the workload is
79.6 mW, of which the SRAMs take about 47.5 mW (40 mW of it the 5 mW per SRAM that the analysis assumes), an estimate.

Clocks
------

==========  ==========  =========  ========================================  ==================  ====================
Clock       Frequency   Period     Pin                                       Setup uncertainty   Source
==========  ==========  =========  ========================================  ==================  ====================
clk_core    75 MHz      13.333 ns  south edge, 300 um from the west corner   0.400 ns            board oscillator
clk_smp     40.08 MHz   24.950 ns  south edge, west part                     0.749 ns            timing receiver
clk_lnk     80.16 MHz   12.475 ns  east edge, with the link pins             0.375 ns            link PLL
clk_ring    20 MHz      50.000 ns  south edge, west part                     1.500 ns            ring master
==========  ==========  =========  ========================================  ==================  ====================

Hold uncertainty is 50 ps on every clock. The setup uncertainty is 3% of each period.

clk_lnk is phase-locked at twice clk_smp, but no path joins the two inside the block, so you may declare them related
or not. Every other pair of clocks is asynchronous. Each crossing inside the block goes through a two-flop
synchronizer or a Gray-coded pointer, and the block's SDC bounds it with a set_max_delay of the shorter period and a
hold false path. The chip needs no constraint between the block's clocks.

The Liberty model gives each clock pin's insertion delay to the registers as ``min_clock_tree_path`` and
``max_clock_tree_path``. For the clk_core trunk and the measured arrivals of each region, see the trunk record
(*Trunk record of clk_core*).

Ports
-----

Every budget counts from the mean arrival of the port's clock at the block's own port registers, not from the clock
pin. The budget is the time that the outside path may take. For an input it holds the neighbour's clock-to-output and
the wire up to the pin, and for an output the wire from the pin and the neighbour's setup. When you time the chip,
treat the block's insertion delay as part of the chip clock tree, so that the neighbour's register clock arrives with
the block's mean latency. The minimum external delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 6 10 16 14 10

   * - Ports
     - Dir
     - Clock
     - Budget, func
     - Budget, shift
     - Edge
   * - ``lane_data``, ``lane_valid``, ``lane_start``
     - in
     - clk_smp
     - 11.0 ns
     - held still
     - west
   * - ``ttc_trigger_number``, ``ttc_bunch_tag``
     - in
     - clk_smp
     - 10.0 ns
     - held still
     - south
   * - ``ttc_busy``
     - out
     - clk_smp
     - 12.5 ns
     - held still
     - south
   * - ``link_data``, ``link_valid``
     - out
     - clk_lnk
     - 6.0 ns
     - held still
     - east
   * - ``link_ready``
     - in
     - clk_lnk
     - 5.0 ns
     - held still
     - east
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - clk_ring
     - 20.0 ns
     - held still
     - south
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - clk_ring
     - 20.0 ns
     - held still
     - south
   * - ``scan_in``
     - in
     - clk_core
     - 6.667 ns
     - 20.0 ns
     - south
   * - ``scan_out``
     - out
     - clk_core
     - 6.667 ns
     - 20.0 ns
     - south
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - in
     - none
     - asynchronous
     - held high
     - south
   * - ``rst_lnk_n``
     - in
     - none
     - asynchronous
     - held high
     - east
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - held at 0
     - held at 1
     - south

The scan port budgets are not set by the specification. They are the block's own choice of half a clk_core period in
functional mode and half a scan period in shift mode. In shift mode the functional ports must hold still, and the
block bounds their paths to one scan period without a hold check.

The block was timed with every input driven by a ``sky130_fd_sc_hd__buf_2`` and every port, input or output, loaded
with 10 fF, and with a limit of 1.0 ns on the transition at every pin. A driver no weaker than buf_2 and a load of at
most 10 fF keep the block's sign-off valid. Every port except the four clock pins meets a
``sky130_fd_sc_hd__buf_4`` of its own just inside the pin, so the input capacitance is that of one buffer and its
wire. The Liberty models were written with ideal input drivers, so the chip timer adds the delay of your own driver.

Resets
------

Each domain has its own active-low reset pin. A reset can be asserted at any time with no relation to any clock. It
acts at once and is released inside the block by a synchronizer of its own clock, so the chip needs no timing on the
reset nets. No port accepts a transfer while the logic behind it is in reset, and every output changes only at an edge
of its own clock, also while another domain enters or leaves reset. The full rules are in *Interface of
csc_reduction*, section Resets.

==============  ============================================================================================
Reset           What the ports show
==============  ============================================================================================
``rst_smp_n``   ``ttc_busy`` is high. The event being received is cut and later leaves the link as a cut event
                (trailer status 1). The lanes are ignored until the first ``lane_start`` after ``ttc_busy``
                falls.
``rst_core_n``  ``ttc_busy`` is high. Every event held in the block is lost and the registers return to their
                reset values. The link side finishes the event that it had begun, with a trailer of status 2
                if words were lost. Ring accesses are answered not ready.
``rst_lnk_n``   ``link_valid`` is low. After the reset the link sends events again from their first word,
                oldest first, and *Interface of csc_reduction*, section Resets, gives which ones. The receiver
                must restart its framing with this reset and drop a repeated trigger number.
``rst_ring_n``  ``ring_out_frame`` is low and frames inside the node are lost. The registers keep their values.
==============  ============================================================================================

After ``rst_smp_n`` or ``rst_core_n`` rises, ``ttc_busy`` stays high for up to 10 clk_smp cycles, until both domains
have left reset. The trigger source must send no ``lane_start`` while ``ttc_busy`` is high.

Test mode and scan
------------------

=============  ==========  ========  ===================================================================
Mode           test_mode   scan_en   Clocks and resets
=============  ==========  ========  ===================================================================
functional     0           0         four clocks on their pins, each reset through its synchronizer
shift          1           1         scan clock on the ``clk_core`` pin, every reset pin drives its clears
capture        1           0         as functional, with every domain on the ``clk_core`` pin; each reset pin
                                         clears its own domain directly and the crossings get no reset of
                                         their own, so assert and release the four reset pins together
=============  ==========  ========  ===================================================================

In test mode a clock multiplexer at the root of clk_smp, clk_lnk and clk_ring selects the ``clk_core`` pin, so the
tester drives the scan clock on ``clk_core`` alone, at 25 MHz (40 ns) in shift. The other three clock pins are then
unused. Each reset synchronizer is bypassed by its pin, so the tester must hold every reset pin high while the chains
shift. ``scan_en`` forces the eight regional clock gates open through their test-enable pins.

Every flop is a scan flop, stitched into eight chains from ``scan_in[i]`` to ``scan_out[i]`` on rising edges. The
chains are cut to about equal length and ordered by placement, and they change clock tree as seldom as possible.
Wherever a chain passes from one clock tree to another, of the same clock or not, a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, named ``scan_lockup_<chain>_<n>``) is transparent while the launching flop's clock is
low and holds the bit for half a cycle. Every chain begins and ends on a clk_core flop, so the scan ports are timed
against the ``clk_core`` pin alone. No chain ends on the first stage of a synchronizer.

=======  ==================================  ================================  ==========================================
Chain    Ports                               Flops                             Lockup latches
=======  ==================================  ================================  ==========================================
0        ``scan_in[0]``, ``scan_out[0]``     1,859                             2
1        ``scan_in[1]``, ``scan_out[1]``     1,553                             4
2        ``scan_in[2]``, ``scan_out[2]``     1,553                             4
3        ``scan_in[3]``, ``scan_out[3]``     1,492                             2
4        ``scan_in[4]``, ``scan_out[4]``     1,492                             3
5        ``scan_in[5]``, ``scan_out[5]``     1,491                             2
6        ``scan_in[6]``, ``scan_out[6]``     1,492                             2
7        ``scan_in[7]``, ``scan_out[7]``     1,492                             2
=======  ==================================  ================================  ==========================================

Chain 0 holds the whole clk_smp tree (1,857 flops) and is therefore about a fifth longer than the others, which sets
the shift length of a pattern. The project's shift simulation passes through all eight chains of the final
netlist. The scan stage lists each chain's flops, lockup latches and clock trees in
``build/scan/chains.txt``.

Each ``scan_out`` pin is driven through an AND gate with ``test_mode``, so it is held at 0 outside test mode, as the
interface specification requires. In functional mode ``scan_in`` reaches only the scan inputs of flops that take their
functional input, so you may tie it or leave it driven.

Only the functional and shift modes are constrained. The hand-off holds no SDC for capture, so capture timing at
speed is not covered by the block's sign-off.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final database, building that first if it is not
up to date. Each corner's parasitics and timing model are made in an OpenROAD session of their own, the slow corner's
session also writes the abstract and the functional SDC, and a separate session writes the shift SDC. The GDS and the
netlist are copies of those of the final stage.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``csc_reduction.gds``
     - Full layout, top cell ``csc_reduction``, with the kit's cell and SRAM layouts and the fill cells.
   * - ``csc_reduction.lef``
     - Abstract: outline, signal pins, met5 supply pins, and obstructions over the whole outline on every layer,
       less the keep-out.
   * - ``csc_reduction_ss_100C_1v60.lib``, ``csc_reduction_tt_025C_1v80.lib``, ``csc_reduction_ff_n40C_1v95.lib``
     - Timing model of the functional mode, one cell, at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
       -40 C). It holds the port arcs and the insertion delay of each clock pin, and no power data.
   * - ``csc_reduction.v``
     - Final netlist, without fill, tap and decap cells and without supply pins.
   * - ``csc_reduction_ss_100C_1v60.spef`` and the same for tt and ff
     - Parasitics of the final layout for each corner, extracted with the kit's max, nom and min rules.
   * - ``csc_reduction_func.sdc``, ``csc_reduction_shift.sdc``
     - Constraints of each mode as the timer read them (clocks, case analysis, port delays, derates, crossing
       bounds).

To place and route the chip, and to time it with the block as a black box, read the LEF and the Liberty model of
each corner. The model covers the ports only. Paths inside the block are covered by the block's own sign-off, and
they are not in the chip timer's slack.

To time the block flat inside the chip, read the netlist with the SPEF of the corner, the sky130_fd_sc_hd Liberty of
that corner and the kit's SRAM Liberty. The SDC files give each port delay against the clock pin of a register inside
the block (``set_input_delay -reference_pin``), so they must be read with the netlist and cannot be read with the
Liberty model. The kit's SRAM Liberty limits the transition at every address and mask pin to 0.04 ns, which no cell
of the kit can drive. The block's flow reads a copy without that limit and holds those pins to the SDC's 1.0 ns, so
expect those limits to show as violations if you read the SRAM Liberty as shipped.

The netlist has no supply pins. For LVS or power analysis, join VPWR, VPB and vccd1 to VDD, and VGND, VNB and vssd1 to
VSS, as the block's own flow does.

``make check-views`` (``scripts/check_views``) reads the LEF and the slow Liberty model of the hand-off and checks
them against the specification: the outline, no obstruction inside the keep-out on any layer, each signal pin on its
edge and layer and outside the keep-out, the supply pins on met5 at the west and east edges, the four clock pins
declared as clocks, the same ports in both views, and setup and hold arcs at every timed input and a clock-to-output
arc at every timed output, with the budgets of the SDC. ``make check-views-bad`` shows it failing on a LEF with one
obstruction put into the keep-out. On run D's views every check passed (run record *Closure of the open sign-off items*, section Sign-off of run D). Where a port's path reaches an SRAM pin, its arc rests on the typical-only SRAM
view at every corner and is an estimate (see Estimates).

Estimates
---------

The kit's SRAM macros come with a typical view only (tt, 1.80 V, 25 C). The block's flow reads that view at every
corner and derates the SRAM cell delays by 10% each way (0.90 early, 1.10 late). Every figure that depends on the
SRAMs' timing, power or pin limits is therefore an estimate:

* The timing of every path into or out of an SRAM at ss and ff, in particular the read data, which leave after the
  falling clock edge and reach their registers in half a period. These paths are part of the worst slacks below.
* The SRAMs' power and with it the block's power.
* The block's static drop, for which each SRAM is taken to draw 5 mW rather than a modelled current.
* The SRAM pin limits: 27.6 fF on each ``dout`` pin, and the 0.04 ns input transition limit that the flow replaces
  with 1.0 ns.
* The clock arrival at each SRAM clock pin, which uses the pin's typical capacitance.

The figures below, and the drop and power above, come from the sign-off run of run D in the run record *Closure of
the open sign-off items* (flow of commit bd37585), which ended on SIGNOFF PASS.

===========================================  ========================================================================
Figure                                       Value
===========================================  ========================================================================
Worst setup slack, functional mode           +0.375 (ss), +3.906 (tt), +5.159 ns (ff)                       
Worst hold slack, functional mode            +0.312 (ss), +0.160 (tt), +0.098 ns (ff)                      
Worst setup and hold slack, shift mode       setup +15.012 ns (ss), hold +0.052 ns (ff)                             
Static drop of the block                     0.22% (3.97 mV, VDD)                                            
Power at typical on the workload             79.6 mW                                          
===========================================  ========================================================================
