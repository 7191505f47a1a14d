Reset repair at the crossings (run E)
=====================================

Release 1.0 lost or corrupted data when one clock domain was reset alone, and the clears of its crossing resets were
untimed paths (issue on the reset faults, items 1 to 5). This record gives the causes, the RTL repair and run E, a new
layout of the repaired RTL from an empty build folder. Release 1.0's database and its strip mask ECO are not used.

Causes
------

Every crossing reset of 1.0 was an asynchronous clear derived from clk_core or far-clock flops (``core_crossing_n``
from ``far_seen`` and ``core_request_n``, ``far_crossing_n`` from ``request_far``). A reset of one side cleared that
side's half of a crossing at once, while the other side still held or expected state.

* ``rst_smp_n`` cleared the write pointers of the trigger record queue and the lane FIFOs before clk_core had seen a
  start that they held, so a start less than about two clk_smp cycles before the reset left no event.
* ``rst_core_n`` cleared the register file's held answer and the ring node's request, while the ring node kept
  ``frame_issued``; a read met by the reset came back answered with data 0.
* On ``rst_core_n`` the link framer's flush took a next event's first word, waiting behind the word on ``link_data``,
  for a begun event and padded it.
* lane_capture's overflow assertion compared the live write pointer with a read pointer that the core reset had
  already cleared.
* The timer times a clear only up to the clear pin, so the paths from ``far_seen`` through a crossing clear into the
  slot table, the register file's settings and the accumulator had no check.

Repair
------

Commits e512a78 and eaf5ee9. Each crossing now clears its state synchronously on flop levels (``far_open`` and
``far_steady`` on the far clock, ``core_ready`` on clk_core), and only a domain's own reset synchronizer clears
asynchronously. The regional and readout clocks run while their crossing is closed, so that the clears land. The lane
write pointers (Gray only) survive ``rst_smp_n`` and clear only on the core's request; while the lane crossing is
closed the controller drains each queued record as a cut event or a counted drop, and it opens the crossing once the
queue is empty. The lanes take starts again from the fall of ``ttc_busy``, and the far side opens four far edges after
its request returns, so that a short far reset cannot open it before the core has closed its side. The ring node
forgets an issued access when the core is in reset, the register file keeps its answer through a core reset, and the
framer drops an event whose first word has not been shown. The overflow assertion is held off while the core side is
reset or closed.

``scripts/check_reset_sources.tcl`` (``make check-resets``) stands in for the timing of clear arcs. It walks back from
every clear and set pin and allows only the reset pins, ``test_mode``, ties and the four reset synchronizers' released
flops. On the final database::

    check_reset_sources: 3421 clear and set pins, 9 allowed sources
    check_reset_sources: ok

It fails as it must when the link crossing's ``far_seen`` register drives the clears of ``events_taken``, as a crossing
reset did in 1.0 (``make check-resets-bad``).

Bench cases
-----------

The cases for faults 1 to 4 extend the ``reset_smp`` and ``reset_core`` runs (commit 5711faf, written from the
specification by an engineer who did not write the RTL). On the RTL of release 1.0 they fail::

    ERROR at 211908.700 ns: trigger 971557, started 0.10 clk_smp cycles before rst_smp_n fell, never left the
    link, and DROPPED rose by 0
    72 of 84 reads that met rst_core_n came back answered with wrong data or status
    ERROR at 614206.625 ns: trigger b1f42a was held before rst_core_n but still left the link
    %Error: lane_capture.sv:230: Assertion failed in csc_reduction_tb.dut.u_layer[0].u_region.u_capture:
    lane_capture: lane crossing overflow

On the repaired RTL (bench of commit a165aa9) both runs pass::

    569.759 us: 84 reads met rst_core_n, 42 answered not ready, 42 answered with data, 0 wrong
    710.353 us: 6 flush rounds done
    1241.015 us: 36 pulse rounds done
    reset_smp: all checks passed at 301.5 us

Run E
-----

``make finish handoff THREADS=8`` at commit eaf5ee9, from an empty build folder on this machine, took 1 h 37 min
(synthesis to hand-off views). The flow scripts are those of release 1.0.

===============================  ================  ======================  =========================
Stage                            clk_core WNS (ss)  Setup TNS, worst hold  Other
===============================  ================  ======================  =========================
synthesis                                                                  41,963 cells (1.0: 41,380)
placement                        -0.234 ns         -0.458 ns, +0.222 ns
scan                             -0.275 ns         -0.643 ns, +0.390 ns    8 chains, 1,494 to 1,832 flops, 20 lockups
route, after global route        -10.404 ns        -128.09 ns              before the stage's repair
route, after repair              -0.031 ns         -0.048 ns, +0.110 ns    0 overflow
route, detailed                                                            47,095 violations to 0; 4,318 diodes
ECO, before its passes           -0.048 ns         -0.049 ns, +0.093 ns    extracted parasitics
===============================  ================  ======================  =========================

The global-route estimate of -10.4 ns was repaired by the route stage's own repair and was not read further.

Sign-off of run E's database (``signoff run signoff/csc_reduction.toml``, before the new bench cases and the
sustained workload were merged) passed 29 checks and failed only ``record``, whose figures are still those of run D
(``excepted_endpoints: 16022, recorded as 16032``). Its main figures:

==========================================  ==========================================
Item                                        Run E
==========================================  ==========================================
Setup slack, func                           +0.268 (ss), +3.780 (tt), +5.059 ns (ff)
Hold slack, func                            +0.464 (ss), +0.184 (tt), +0.093 ns (ff)
Setup and hold slack, shift                 setup +15.078 ns (ss), hold +0.093 ns (ff)
Clock-pin slew at tt                        128.85 ps, 0 of 12,423 pins over
IR drop                                     0.22% on VDD, 0.21% on VSS (estimate)
DRC, LVS, antennas                          0, clean, 0
Cells (sign-off count)                      39,766 logic cells, 12,403 registers
==========================================  ==========================================

``make signoff`` at commit aec7526, with the sustained workload merged, ended on SIGNOFF PASS csc_reduction: 29
passed, and wrote its figures to ``runs/signoff.csv``. ``make signoff`` at commit a165aa9, with the bench cases of
faults 1 to 4 merged as well, ended on the same verdict with the same recorded figures (power 97.34 mW at tt with the
40-event workload); its mutant check left the same six survivors.

The project's checks on the same database passed: clk_core insertion 3.104 ns and skew 0.481 ns, gates at 0.659 to
0.677 ns, clk_smp 3.068 and 0.577 ns, clk_lnk 1.837 and 0.178 ns, clk_ring 2.312 and 0.277 ns, gated share 89.0%,
utilization 45.3%, scan shift through all eight chains, the hand-off views and the reset sources, each also seen
failing on its spoiled input.

What failed on the way
----------------------

* The first flow start was stopped during placement, because the repair gained the four-edge waits (commit eaf5ee9).
* The sign-off ``rtl`` check found no partner for six registers with a constant next state and no reset (the key
  layer's hit bit of each road, and reader 1's layer parity), which Yosys 0.69 ties to the constant, and failed on
  the five registers they feed. They are listed under ``[[retimed]]``. The RTL of those units is that of 1.0.
* ``make four-state-bad`` made sure that its spoil had removed every ``link_valid <= 1'b0``; the framer now has a
  second one outside the reset branch, so the guard looks only inside the reset branches.
