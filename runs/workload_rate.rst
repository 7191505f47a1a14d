Sustained rate of the workload
==============================

The throughput goal of the limits, at most 15.0 clk_core cycles per strip, reads ``FIGURE event_cycles`` of the
bench's ``workload`` run. The lanes bring one event every 8 x 24 x 24.950 / 13.333 = 359.29 clk_core cycles at 24
strips, so a block that keeps up cannot show a sustained figure below that. The run of release 1.0 (run D) gave
357.15 cycles, which is 14.88 a strip::

    14 events, 357.2 clk_core cycles between headers, 0 lane cycles lost waiting for ttc_busy
    FIGURE event_cycles 357.15

Cause
-----

That figure was the mean spacing of the event headers of 14 events. The header of an event leaves when its packing
is done, and packing takes longer for more words. The last two events had 194 words, the others 197. The last event
is also packed while the lanes are idle, so the packer gets more free cycles on the layer SRAMs and its trailer leaves
about 24 cycles earlier than in a stream (447.2 against 471.6 cycles from its last sample). Both pulled the mean
below the lane rate. The first events showed no start-up effect: the latency of event 0 is that of every later one.

Fix
---

Commit 32c1926 changes the bench and the case generator only. The workload now sends 40 events of 197 words, the
largest two-segment event, back to back. The rate is taken from trailer to trailer, from the first event that reuses
a slot (event 4) to the last event but one (event 38). The run fails when the latency from an event's last lane sample
to its trailer moves by more than 8 cycles from that of event 4 in either direction, when a start waits for
``ttc_busy``, or when fewer than 16 events fall in the window. The strip mask patch was regenerated on the new bench
and generator, with its RTL hunks unchanged.

The bench's workload run at commit 32c1926, from ``signoff run signoff/csc_reduction.toml --only bench``::

    cases 4 to 38: 359.26 clk_core cycles between trailers (14.969 a strip), lanes 359.29 (14.970 a strip)
    latency within +1.9 and -1.9 clk_core cycles of case 4, 0 lane cycles lost waiting for ttc_busy
    FIGURE event_cycles 359.26

==========================  ===================================  ===================================
Figure                      Before (14 events, headers)          After (40 events, trailers)
==========================  ===================================  ===================================
event_cycles                357.15                               359.26
cycles per strip            14.88                                14.969 (goal 15.0, lanes 14.970)
events measured             14, all                              35 (4 to 38)
latency check               none                                 within 1.9 cycles of 471.6
workload sim time           236 us                               361 us
==========================  ===================================  ===================================

The goal passes with 0.7 cycles an event to spare. All twelve bench runs pass in the sign-off command's build (18
of 18 items), the mutant check still catches 30 of 30 and 15 of 20 with the same five survivors, and coverage passes.
The patched copy of release 1.1 passes its lock, design, bench and mutant checks (30 of 30 and 15 of 20), with the
same workload figure, and its four-state simulation.

Checks on bad inputs
--------------------

Each new check was run once on an input that must fail it. The first, second and fourth rows are the committed bench
with its own ``+period_ns`` plusarg or older cases. The third is a throw-away copy of the bench.

=============================================  ===========================================================
Input                                          Result
=============================================  ===========================================================
``+period_ns=15.9``: the lanes bring an        ``latency grew by 49.4 clk_core cycles along the stream``,
event every 301.3 core cycles                  1.5 cycles an event, with no wait for ``ttc_busy``
``+period_ns=17``                              ``the stream waited 885 lane cycles for ttc_busy to fall``
``link_ready`` at 60% while event 4 is in      ``latency fell by 207.7 clk_core cycles along the stream``,
the block (throw-away bench)                   and the trailers read 353.21 cycles apart, below the lanes
the 14-event cases of release 1.0              ``the stream of 14 events leaves 9 in the window after every
                                               slot was taken, fewer than 16``
=============================================  ===========================================================

At ``+period_ns=15.8`` the run passes (303.21 cycles against the lanes' 303.19), so the block keeps up with the lanes
down to a clk_core of about 63 MHz. The third row shows the hazard of the old method: a latency that falls along the
window gives a spacing below the lane rate.

Sign-off with the longer workload
--------------------------------

Run E's ``make signoff`` at commit aec7526 ran the new workload in the bench, the gate-level simulation and the power
analysis on run E's database, with SIGNOFF PASS. The goal reads ``event_cycles_per_strip: 14.969 (at most 15)``. The
power analysis takes its activity from this run, which now lasts 361 us instead of 236 us and keeps every event at
197 words, so its typical-corner figure rose from 79.6 mW (run D, 14 shorter events) to 97.3 mW.
