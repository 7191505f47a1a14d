Strip mask ECO
==============

Release 1.1 adds ``STRIP_MASK`` as a functional ECO on the 1.0 final database (*Release 1.1: strip mask*). This
record gives the trials of the ECO stage on run D's database, what stopped each, and the fix that followed, then the
release run. The trials ran with the stage's scripts by hand, on a copy of run D's build; the release run is
``make mask-signoff`` in a clean checkout whose 1.0 stages ``make signoff`` had built from an empty folder.

Where the mask goes
-------------------

The first RTL patch zeroed the charge between the charge register and the finder, behind a registered flag. At
placement, with the 1.0 parasitics on start nets, the finder's compare chain missed setup::

    Startpoint: u_layer[1].u_region.u_accumulator.charge_masked$_DFFE_PP_
    Endpoint: u_layer[1].u_region.u_finder.rises[0]$_DFFE_PP_
     17    0.177    0.846    1.865    4.880 v .../charge_masked$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_2)
      5    0.039    0.455    0.745    5.626 ^ u_layer[1].u_region.mask_g15/Y (sky130_fd_sc_hd__nor2b_4)
     ...
                                    -0.233   slack (VIOLATED)
    clk_core  setup WNS   -0.883 ns at ss_100C_1v60

The worst slack of each register group of the layer regions on the 1.0 final database, at ss with the sign-off
parasitics, shows where a gate costs least:

==================================  ==================
Registers (six layers)              Worst setup slack
==================================  ==================
finder charge sum (``double``)      0.377 to 0.973 ns
finder moment                       0.578 to 1.394 ns
finder neighbour test (``rises``)   0.762 to 3.902 ns
accumulator charge register         3.086 to 4.610 ns
==================================  ==================

The patch now stores a masked strip's final charge as zero at the charge register's input, where the adder has 3 ns
to spare, and the finder's paths keep their 1.0 cells. With that, the edit's own repair found no setup or hold
violation, and clk_core's worst slack stayed at +0.377 ns on those parasitics.

Trials of the edit
------------------

=====  ==================================================================  ==============================================
Trial  What stopped it                                                     Fix
=====  ==================================================================  ==============================================
1      the setup miss above                                                mask at the charge register's input
2      ``RSZ-3006 Failed to insert buffer before loads for net             nets into start cells held as well, and new
       rst_core_register_n``: repair wanted a buffer in front of held      pins on a start net handed to a buffer of
       start cells                                                         their own where there are more than four
3      ``STA-0565 set_dont_use requires one positional argument`` after    the repair buffers' dont-use list is set once,
       the edits, though the same call passes in a fresh session           with the kit's, before the edits
4      segmentation fault in ``grt::GlobalRouter::updateDirtyRoutes``      removed cells are taken off their nets during
       after removed cells were deleted during the incremental route       the edit and deleted once the routes are done
5      detailed routing began with 81,189 violations (the full route of    routed nets with li1 or met1 shapes over new
       1.0 began with 45,891) and held 78,185 well into its second pass    cells are freed and routed again; new pins
                                                                           join tree nets of 16 pins or fewer
=====  ==================================================================  ==============================================

In trial 5 each new cell stood where fill had stood, under routes that the fill allowed, and the router met every such
route as a violation. A sampled mask flop also went to one leaf with 23 others: its connections pulled it between
the register file and its layer, more than 150 um from every leaf of its clock, and the fallback took the nearest
leaf whatever its load. Flops now stay within 100 um of their clock's flops, and a full leaf is never taken.

Checks on the placed netlist of trial 6
---------------------------------------

Trial 6 wrote its database after the edit and the repair, before routing (``placed.odb``). The sign-off command,
run on it with ``--only equiv,frozen,structure,crossings``, proved the ECO's netlist against the patched RTL's
netlist, and found no start cell moved::

    PASS  equiv        6 of 6 items passed, 49 s
            pass registers: 12727 of 12727 registers' next states proved equal to the synthesised netlist
            pass outputs: 43 of 43 outputs proved equal to the synthesised netlist
            pass macros: 468 of 468 macro inputs proved equal to the synthesised netlist
    PASS  crossings    9 of 9 items passed, 47 s
    FAIL  frozen       6 of 7 items passed, 78 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            fail listed: 648 frozen.except names that match no change: FILLER_*, ANTENNA_1161, ...
    FAIL  structure    6 of 7 items passed, 18 s
            fail undriven: 1018 undriven nets and pins ...: place11557.A, place11563.A, ...

Both failures are those of a database before routing: the 647 removed cells are only taken off their nets there and
are deleted after the routes, and the fill is put back by the finish stage, so the exceptions for them match no change
yet and the removed cells' inputs are undriven. The first frozen run also showed that the exception patterns take
``*`` alone as a wildcard: ``u_registers.data?2??$_DFFE_PP_`` matched none of the four new data flops, which are now
listed as ``u_registers.data*20*$_DFFE_PP_`` and so on.
