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
6      with those nets freed before it, the incremental global route ran   the nets are freed after it, keeping their
       for over 70 minutes, and the session ended in it                    guides
7      ended by a machine restart during its incremental global route      run again on a clean rebuild of 1.0 (trial 8)
8      the incremental detailed route began with 86,797 violations         see *Routing the edit*
       (47,776 met1 and 21,925 met2 shorts), 69,521 after its second
       iteration and 67,345 at 80% of its third, at 10 to 16 minutes an
       iteration; stopped
9      every net routed again in detail on trial 8's guides: 115,823       the guides, not the fixed routes, are at fault
       violations after the first iteration (the 1.0 route: 45,891) and
       94,012 at 80% of the second; stopped
10     new logic cells spread out of bins over 75% (113 cells moved);      superseded by trial 11 before its route ended
       stopped in its incremental global route
11     the 647 removed cells deleted at once and the block routed          the wires go before the global route
       globally afresh: with the 1.0 wires in place the global router
       found 910,395 met1 resources where the 1.0 route stage found
       1,165,974, and overflowed; stopped
12     with every wire but the trunks' taken off, the resources matched    the global route leaves its last overflow to
       1.0's, and the global route ended with an overflow of 68 after 50   the detailed router (``-allow_congestion``)
       extra iterations (``GRT-0116``)
13     detailed route 53,327 to 2,368 violations in eleven iterations,     the 1.0 read multiplexer stays (trial 14)
       nearly all at the die centre; ended with the session
=====  ==================================================================  ==============================================

Routing the edit
----------------

Trial 8 ran on a clean rebuild of 1.0 in an empty build folder (``make finish handoff`` at commit 7c1e7ee, whose 1.0
flow is that of 6e3a72f). Its sign-off run gave SIGNOFF PASS csc_reduction with 29 checks and ``runs/signoff.csv``
unchanged, and ``make check-backend four-state four-state-bad`` passed with run D's figures (clk_core 3.238 / 0.573
ns, gated share 89.0%, utilization 45.3%, scan shift 8 of 8 chains, each check failing on its spoiled input). Its placed database showed why the
incremental routes did not converge:

* The incremental global route had taken the wires off 3,276 nets whose pins had not changed (``u_controller``'s
  ``_00008_`` among them, far from any new cell), besides the 2,732 changed nets, so that the detailed router routed
  some 6,300 nets among fixed routes across the whole block.
* The new cells stood in the register file's bins at the centre of the die, where every read bus and many of the
  block's long nets cross, which they filled to 85 to 100% of their area. The removed 1.0 read logic (647 cells) was
  only disconnected there, to be deleted after the routes, so the new read logic went round it.
* The changed nets alone have 463,375 um of half-perimeter wire length: the register read buses (``pedestal``,
  ``threshold``, ``slope``) reach the new read logic from across the die, and the 144 ``strip_mask`` bits run from the
  register file to the six layers.

So the edit now deletes the removed cells at once, before any global route is open; spreads new logic cells other
than flops out of 50 um bins over 75% of their row area to the nearest bin within 200 um that has room; takes the
wires off every net without a non-default rule; and routes the block globally afresh with the layer reserves of the
1.0 route stage. The route pass (``flow/mask_route.tcl``, a stage of its own on ``route/placed.odb``) then routes every
net but the trunks' in detail on those guides. The ECO so routes all signal nets again; it still moves no start cell,
and the trunk nets keep their routes and their rule.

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

Trial 13
--------

Trial 13 is ``make mask-signoff THREADS=8`` at commit 5be9955 on that rebuild. The edit moved 104 new cells out of
crowded bins, and clk_core's worst setup slack at placement was +0.133 ns with no hold violation. Its global route,
with the 1.0 route stage's resources (met1 1,163,425, against 1,165,974 in 1.0), ended with an overflow of 68 and
5,268,881 um of global wire, against 4,530,595 um in the 1.0 route stage; the overflow lies at the centre of the die
(1,240 to 1,370 um by 1,060 to 1,170 um), where new read logic, the ``strip_mask`` nets and the block's long nets
cross. The detailed route of every net but the five trunk nets gave these violation counts after each iteration:

==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
Iteration   0       1       2       3      4      5      6      7      8      9      10
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
Trial 13    53,327  26,514  21,418  9,297  6,034  4,818  4,105  3,639  3,023  2,811  2,368
1.0 route   45,891  24,611  22,826  4,346  820    278    132    54     32     16     2
==========  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

Each iteration took about six minutes. After iteration 5, at least 4,606 of the 4,818 violations (3,385 shorts, 1,423
metal spacing in all) lay in the 100 um squares between 1,100 and 1,400 um in x and 900 and 1,300 um in y: the same
centre. The run was still routing, its count falling by 10 to 20% an iteration, when the session had to land, so it
ended with the session: no ECO database was routed clean, and none of the ECO's sign-off checks has run on a layout.

What the next attempt should change, judged from these figures and not yet tried:

* The centre needs less demand, not only less cell area: the register file's new read logic and the 144
  ``strip_mask`` flops sit where the long nets cross. A lower bin limit for the spreading (the edit uses 75%), flops
  spread as well within their leaves' reach, or a keep-out of new cells from the overflowed squares, each judged at
  the global route by its overflow and its wire length before any detailed route.
* The ECO's cones rebuild the register file's whole read path (647 removed cells, 1,437 new), since the answer
  multiplexer's cone takes every register's output. A cone cut at the multiplexer's last stage would leave the 1.0
  read logic and its routes in place and add only the mask registers' branch.

Trial 14: the 1.0 read multiplexer stays
----------------------------------------

Trial 14 is ``make mask-signoff THREADS=8`` at commit b4e529a, on a 1.0 database rebuilt from an empty build folder in
this session (``make finish handoff THREADS=8``, the 1.0 flow of 6e3a72f unchanged).

The answer registers' cones had rebuilt the register file's whole read path, since ``answer_data`` reads every
register. The patched register file now answers a ``STRIP_MASK`` read through three kept nets (``strip_mask_read``,
``strip_mask_answer``, ``strip_mask_known``), with the same function as before: the patched RTL's lock, design and
bench checks pass (18 of 18 items), its mutants check passes, and its four-state simulation passes. ``eco_cones``
then leaves each answer register's 1.0 input in place and puts a new ``mux2_1`` (bits 23:0) or ``and2b_1`` (the
bad-address flag) in front of its data pin, whose other inputs are those kept nets (options ``--mux`` and
``--clear``). The edit's tool lines::

    mask_eco edit: 1208 cells, 25 changed register pins, 96 moved pins
    mask_eco edit: 1008 cells created, 296 of them scan flops
    mask_eco edit: 34 start cells removed
    mask_eco edit: 296 new flops on 82 leaf nets
    mask_eco edit: new flops stitched, chains now 1859, 1581, 1709, 1516, 1528, 1507, 1504, 1516 flops
    mask_eco edit: 32 new cells moved out of bins over 75%, 0 found no room within 200 um
    mask_eco edit: clk_core  setup WNS    0.133 ns at ss_100C_1v60
    mask_eco edit: setup TNS 0.000 ns, worst hold slack 0.109 ns
    mask_eco edit: 1840 nets to route

The cones hold 887 logic cells against 1,176 in trial 13, and 34 start cells are removed against 647 (the
accumulators' cells whose loads moved to ``kept_charge``). The sign-off command, run on the placed database with
``--only equiv,crossings``, passed both: 6 of 6 equivalence items (every register's next state and every output
proved equal to the patched RTL's netlist) and 9 of 9 crossing items.

The global route, with the same layer reserves, needed no extra iteration past the 15th and ended with no overflow,
in 1 minute 29 seconds (trial 13: overflow 68 after 50 extra iterations)::

    Total          2757557        545065           19.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4980295 um

Its wire length is 4.98 Mum, against 5.27 Mum in trial 13 and 4.53 Mum in the 1.0 route stage. The detailed route of
every net but the five trunk nets gave these counts after each iteration, and ended clean after 33 iterations in
about 106 minutes::

    51746 24720 20101 6157 2679 1660 1180 813 671 537 203 180 136 109 104 91 57 57 29 23 19 19 5 5 5 5 5 2 2 1 1 1 0

After iteration 5 the 1,660 violations (777 met1 shorts, 492 met1 spacing) still lay at the die centre, 1,200 to
1,400 um by 900 to 1,300 um; from iteration 22 on, five stood round (1,342, 1,040) um, between ``strip_mask[48]``,
``strip_mask[50]`` and two start nets, and the stubborn-tile iterations cleared them.

The result was lost. While the detailed route ran, ``flow/mask_route.tcl`` was edited to add the fallback below, and
OpenROAD reads its script as it evaluates it, not whole at the start: once the router had finished, the pass stopped
with ``[ERROR STA-0341] incomplete command at end of file`` before it checked the antennas or wrote the database. The
stage's recipe then ran its second attempt, which routes the whole block again from ``placed.odb`` with the edited
script; it was still in its detailed route when the session had to land, and ended with it. No script that a running
stage reads is to be edited again while it runs.

The second attempt repeated the first one's counts iteration by iteration and ended its detailed route clean again at
about 21:58, after some 108 minutes. The pass then found 735 nets and 843 pins over the antenna rules, and in its
first antenna repair round ``repair_antennas`` crashed (signal 11) in ``grt::RepairAntennas::setDiodeLoc``, inside
``odb::dbInst::getBBox``, as it inserted a diode, so the routed database was not written this time either. The cause
is not known. The edit deletes the 1.0 diodes of the nets that it removes (``ANTENNA_946`` among the 34 removed
cells), and a new diode whose name clashes with a 1.0 diode would give a null instance there; that is a guess that no
run has tested. The first attempt would have met the same crash, since it used the same script up to that point.

The fallback itself: a route pass that ends with violations now writes its database (``unclean_route.odb``) before it
stops, and the stage's second attempt starts from there and routes only the violations' nets again, rather than the
whole block, which takes 106 minutes. Trial 14 did not reach it, so that path has not run.


Trial 15: diode names and a separate antenna stage
--------------------------------------------------

The crash of trial 14 comes from how ``repair_antennas`` names its diodes. It looks for the first number ``n`` for
which no ``ANTENNA_n`` cell exists, and from there counts up for every new diode without looking again. The 1.0 final
database holds 4,930 diodes between ``ANTENNA_1`` and ``ANTENNA_5033``, with nine gaps, the first from 2 to 13 (the
1.0 route stage's repair rounds delete some of their own diodes). The ECO's repair therefore began at ``ANTENNA_2``
and met ``ANTENNA_14`` with its thirteenth diode. The new cell could not be made under a name that was taken, and the
null cell that came back crashed ``setDiodeLoc``. This is read from the router's source and was not traced in a
debugger.

The antenna step now fills each free name below the highest diode number with an unplaced stand-in cell, runs
``repair_antennas``, and deletes the stand-ins before the detailed route. On ``placed.odb``, after a global route in
a session of its own, it inserted 1,720 diodes, all numbered above ``ANTENNA_5033``, with 103 stand-ins and no crash.

The route pass of trial 15 (commit 2b02762, the same ``placed.odb``) repeated trial 14's counts iteration by
iteration and ended clean after 33 iterations in 110 minutes. At that commit antenna repair was a stage of its own
that read the saved routed database (``routed.odb``), so that a failure there would not cost the detailed route
again. It found the same 735 nets and 843 pins over the rules and inserted 1,515 diodes, all above ``ANTENNA_5033``,
without a crash. Its detailed route then failed twice:

* First attempt: ``[ERROR DRT-1231] Pin u_linker.segments\[37\]$_DFFE_PN0P_/RESET_B does not have access point``,
  the pin that stops the 1.0 ECO's first attempt too.
* Second attempt, with that pin's net freed: 12,363 violations after iteration 0, then 4,697, 4,235 and 3,202, at
  about 7.5 minutes an iteration, and then ``Error: clk_core_trunk_0 4 pin not visited`` and ``[ERROR DRT-0206]
  checkConnectivity error``: a rip-up in the third iteration broke the kept route of the clk_core trunk.

The 1.0 route stage's notes give the cause: a repair in a session of its own, from a saved database, lost access
points beside new diodes and left shorts that the router could not mend, so that stage repairs antennas in the
session whose global routes the detailed routes followed. The third attempt was stopped, and the route pass now does
the same (commit 722ab28): it routes globally again in its own session (1.5 minutes), inserts a first round of diodes
on the global routes with the 1.0 route stage's settings (``-iterations 5 -ratio_margin 30``), legalizes them with the
start cells locked, routes in detail, keeps a copy of that database (``routed.odb``), and repairs what is left in the
same session. A pin that loses its access point in an antenna round has its net freed and the round's route run
again, up to three times. Its first diode round inserted 3,146 diodes over five iterations (1,314 global-route
violations before, none after).

Trial 16: a diode round before the detailed route
-------------------------------------------------

Trial 16 is ``make mask-signoff THREADS=8`` at commit 722ab28, from the same ``placed.odb``. Its route pass routed
globally in its own session and inserted diodes on the global routes with the 1.0 route stage's settings
(``-iterations 5 -ratio_margin 30``): 3,146 diodes and 126 jumpers over five rounds, from 1,314 global-route
violations to none. The detailed route then began far worse than without them and fell slowly, at 10 to 15 minutes an
iteration::

    80951 52383 45412 29243 25081 24118

After the fifth iteration 14,714 of the 15,545 violations (10,000 shorts, 5,486 metal spacing, 9,297 on met1) lay in
the 200 um squares between 1,200 and 1,400 um in x and 800 and 1,200 um in y, the die centre that trial 13 had crowded
too. The run was stopped after the sixth iteration, and the diode round was taken out of the route pass again
(commit 04f76b3).

Trial 17: antenna repair on the global routes in memory
-------------------------------------------------------

Trial 17 ran the route pass of commit 04f76b3 by hand beside trial 16, with the same code in a copy of the script
(``BUILD_DIR`` in a folder of its own, ``placed.odb`` and the edit's lists linked from the build folder) and 7
threads, since trial 16 held the other eight. It routed globally in its session (4,980,295 um, as the edit pass) and
in detail to no violation after 25 iterations, in about 80 minutes::

    50609 25314 20535 5888 2648 1809 1281 821 590 413 146 102 53 24 20 19 18 18 9 8 7 7 2 2 0

It then found 737 nets and 868 pins over the antenna rules and inserted 1,485 diodes, all above ``ANTENNA_5033``. The
detailed route that followed began as a whole new route does, not as the 1.0 route stage's repair rounds do (209
diodes there, 3,868 violations after the first iteration, clean after nine)::

    46466 29636 27131

The router's log shows why: after the repair it assigns tracks to every net again (257,831 vertical wires, as in the
first route), and so does the 1.0 route stage in each of its repair rounds, which converged fast only because they
had 209, 9 and 2 diodes to fit in. The third iteration of this round had not ended after some 20 minutes when the
session had to land, so trial 17 ended with the session, and no ECO database has yet passed the route stage.

A jumper-only round on the edit's global routes (``repair_antennas -jumper_only``, five iterations, in a session of
its own) inserted no jumper and left all 1,314 violations, so jumpers alone do not spare the diodes.

What the next attempt should change, judged from these figures and not yet tried: the ECO routes every signal net
again, so the 4,930 diodes of 1.0, placed for the 1.0 routes, stay on their nets and hold their sites while a new
round of some 3,000 diodes is fitted round them, most of it at the crowded die centre. Taking the 1.0 diodes out in
the edit (listed under ``except`` as removed start cells, with that reason) and inserting the new routes' diodes on
the global routes before the detailed route, as the 1.0 route stage does, would bring the count back to what the 1.0
route converged with (4,808 diodes on the global routes, then 220 after the detailed route). Judge it at the global
route by the diode count and the centre's overflow before any detailed route.

A first look at that, on ``placed.odb`` in a session of its own with the route pass's layer reserves: with the 4,930
diodes of 1.0 taken out, the global route found 1,641 violations and five rounds inserted 5,514 diodes and 141
jumpers, leaving 9 violations, and the global route after their legalization had no overflow. That is 584 diodes more
than the edit starts with, against 3,146 more in trial 16. No detailed route has run on it.

Trial 18: new diodes in place of those of 1.0
---------------------------------------------

Trial 18 is the route pass of commit 0143ab6 (``make build/mask/route/csc_reduction.odb THREADS=8``), which took the
4,930 diodes of 1.0 out and inserted 5,514 on the global routes, as judged above. The detailed route began worse than
trial 16's and fell no faster::

    trial 16 (3,146 diodes added):       80951 52383
    trial 18 (4,930 out, 5,514 in):      92370 65851
    trial 17 (no diodes before routing): 50609 25314

Removing the 1.0 diodes also took the wires off two of the five trunk nets (the log counts three nets with a
non-default rule that keep their routes), since three trunk nets carry 1.0 diodes. The run was stopped after its
second iteration and the change reverted (commit ef3eb89), so the route pass is trial 17's again. Diodes that go in
before the detailed route cost it more than it can spare at the die centre, whichever way they are counted. The next
attempt has to start from trial 17 and either give its antenna round the time of a second whole route (about 80 to
100 minutes, so about four and a half hours for the whole ECO in one session) or reduce what that round has to fit:
for example, by leaving out of the post-route repair the nets whose violation ratio is under the margin, or by
routing the long new nets of the register file on met3 and met4.
