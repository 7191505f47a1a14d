Routing reserves and antenna repair
===================================

flow/route.tcl on the clock stage of the project's placement of 40,803 synthesized cells (97,593 placed), with
different reserves per layer for the global router. All global routes ran met1 to met4 with the clock nets on met3
and met4.

The first detailed route, on an earlier placement with reserves of 0.3, 0.2, 0.1 and 0.1 on met1 to met4, ended its
first pass on 54,522 violations, almost all of them shorts (28,476) and spacing (8,423) on met1, which held 1.40 of
the 3.63 m of wire. Larger reserves were meant to move wire to met3 and met4. With 0.5, 0.4, 0.15 and 0.15 the
global route overflowed::

    met2            610669        174372           28.55%             0 /  1 /  9
    met3            626885        129342           20.63%             2 /  0 / 10
    met4            408958         60941           14.90%             1 /  1 /  9
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay in the gcell row over the output FIFO SRAMs' top edge, 1,338.6 to 1,345.5 um. The SRAMs' met1 and
met2 obstructions end 0.62 um below their top edge, which the floorplan puts 0.8 um above a gcell boundary, so the
obstructions reach 0.18 um into that row. The router then closes the row's vertical edges, and the link logic's
bottom row of cells, 4 um above the SRAMs, has its pins there. On the earlier placement, a routing grid origin of
0.8 um (global_route -grid_origin) left the overflow exactly as it was.

With 0.5, 0.3, 0.1 and 0.1 the global route had no overflow, but the antenna repair then stopped in its sixth round::

    [INFO GRT-0012] Found 164 antenna violations.
    [ERROR GRT-0232] Routing congestion too high.

The jumpers that it adds on the upper layers found no room. The same happened with 0.3, 0.2, 0.1 and 0.1 after 141
violations were left, so the repair now runs with congestion allowed and leaves its small overflow to the detailed
router.

=============================  ==============  ==============  ==============
Reserves on met1 to met4       0.5/0.4/0.15    0.5/0.3/0.1     0.3/0.2/0.1
                               /0.15           /0.1            /0.1
=============================  ==============  ==============  ==============
Global route overflow          28              0               0
Setup WNS after repair (ns)    not reached     -0.002          0.027
Antenna violations left        not reached     164, stopped    141, stopped
=============================  ==============  ==============  ==============

Moving the FIFO SRAMs down by 0.2 um, so that their obstructions end on a gcell boundary, would free that row. The
floorplan is not part of this work, so the reserves stay at 0.3, 0.2, 0.1 and 0.1.

With 0.3, 0.2, 0.1 and 0.1 and the antenna repair allowed to leave congestion, the detailed router's first pass
ended on 45,196 violations, and it reached none after 17 passes. check_antennas then found 116 nets still over their
ratio, and the first antenna round after the detailed route stopped::

    [ERROR DRT-0352] Input route guides are congested.

The repair had rerouted its nets without allowing congestion, so the global router marked the new guides as
congested, and the detailed router refuses such guides. The stage saved its database only at its end, so the routed
design was lost. The stage now saves right after the first detailed route, and the antenna rounds' rerouting is
allowed to be congested like the first repair's.

ROUTED
