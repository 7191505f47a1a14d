Crossing round trip and capture-mode ring reset (run F)
=======================================================

Release 1.0.1 lowered ``ttc_busy`` up to 10.9 clk_smp cycles after a short ``rst_core_n``, where the specification
allows 10 and release 1.0 took 8.9, and in capture mode a short reset of the four pins let the first byte of a lost
ring frame leave the node (issue on release 1.0.1, items 1 and 2). This record gives the causes, the RTL change of
commit 5af3324, the bench cases of commit 6bbfda2 and run F, a new layout of that RTL from synthesis on.

Causes
------

After a core reset the crossing request goes round once: down to the far side and back, then up and back. The
repair of 1.0.1 made that trip longer in three places.

* The far side returned its request through a ``far_ready`` flop behind the synchronizer, one far edge on the way
  down and one on the way up.
* ``far_steady`` waited four far edges after every return of the request. The wait is needed only after a far reset,
  when the far side can release before the core has closed its side.
* The controller's drain flag, set while the lane crossing was closed, kept it closed one cycle after the record
  queue was empty, also when nothing had been queued.

In the slowest case ``ttc_busy`` fell at the clk_smp edge after ``far_steady`` and after the busy synchronizer had
passed the core's busy level, both 10.3 to 10.9 cycles after the release.

The ring node's two input stages have no reset. In functional mode the node's reset synchronizer holds the node two
clk_ring edges after the pin rises, which flushes them. In test mode the synchronizer passes the pin through, so
after a pulse with fewer than two edges inside, a byte taken before the reset reached the node as the start of a
frame. Clearing the stages' frame flags with the pin would flush that byte, but would also forget that a frame was
running at the pin, so the tail of a frame that began before the reset would be taken as a new frame.

Repair
------

Commit 5af3324.

* The core takes the far synchronizer's output itself (``request_far``). The far side still clears its state at the
  far edge after that output falls, and the raised request cannot reach the output before the edge after that, so
  every far register sees the request low. For the lane crossing the core also takes the pointer synchronizer's
  output (``lane_hold``) through a synchronizer of its own; it raises its request only once it has seen both low,
  and opens only once it has seen both high.
* ``far_steady`` counts six far edges from the far domain's own release, which is the old wait after a far reset
  (the request returns two edges after the release), and it follows ``far_open`` after a core reset.
* The lane crossing opens in the cycle in which the queue is empty.
* A mark beside each ring input stage clears with the pin in test mode only, and a byte is a frame byte only with its
  mark set. The stages' frame history still follows the pin, so a tail after the release is dropped as in functional
  mode.

The other registers without reset were read for the same reliance on the two-edge release. Every valid or frame flag
fed from a pin or from reset logic has a reset, except the ring node's input stages. The lane write pointers and their
synchronizer already clear with the pin in test mode.

Bench cases
-----------

Written from the specification by an engineer who did not write the RTL (commit 6bbfda2). The ``reset_core`` run
now ends with 450 ``rst_core_n`` pulses on an idle block, 400 of 2 to 15 ns and 50 of 20 to 200 ns, at 25 phases of
clk_smp and 8 of clk_core, with a start after every 30th. The ``reset_ring`` run now ends in capture mode with 112
resets of the four pins together just after byte 0 of a read, 24 of them with the frame's tail sent on through the
reset. On the RTL of 1.0.1 (commit 18fd3c9) both runs fail::

    ttc_busy fell 10.90 clk_smp cycles after rst_core_n rose (low for 2.0 ns from 1247051.399 ns, 0.02 of a
    clk_smp cycle and 0.10 of a clk_core cycle after their edges)
    ttc_busy fell later than 10 clk_smp cycles after 58 of 450 rst_core_n pulses, at most 10.90 cycles after
    55 of 112 capture-mode resets let bytes of a lost ring frame leave

On commit 5af3324 both pass, and so they do in run F's sign-off. The latest fall of ``ttc_busy`` is 7.90 clk_smp
cycles after the release, and no byte of a lost frame leaves, in the tail rounds neither::

    1557.281 us: 450 rst_core_n pulses of 2 to 200 ns, ttc_busy fell at most 7.90 clk_smp cycles after the release,
    after 2.0 ns low (pulse 0), 0 later than 10 cycles

A scratch copy with the stages' frame flags cleared by the pin instead let 3 to 7 tail bytes out in every tail round.

Run F
-----

``make finish handoff THREADS=8`` at commit 5af3324 reused the SRAM views and ran every stage from synthesis on in
1 h 51 min. The flow scripts are those of release 1.0.

===============================  =================  ======================  ===================================
Stage                            clk_core WNS (ss)  Setup TNS, worst hold   Other
===============================  =================  ======================  ===================================
synthesis                                                                   42,137 cells (run E: 41,963)
placement                        -0.471 ns          -1.864 ns, +0.246 ns    cluster finder of layer 3
scan                             -0.521 ns          -2.213 ns, +0.405 ns    8 chains, 1,494 to 1,833 flops, 21 lockups
clock                            +0.007 ns          0, +0.084 ns
route, after global route        -3.064 ns          -23.430 ns, +0.052 ns   before the stage's repair
route, after repair              -0.057 ns          -0.057 ns, +0.127 ns    0 overflow
ECO, before its passes           -0.439 ns          -0.439 ns, +0.111 ns    extracted parasitics
ECO, setup pass                  +0.187 ns                                  3 cells resized
===============================  =================  ======================  ===================================

The setup misses before the ECO lie in layer 3's cluster finder (``charge_strip`` to ``double`` and ``moment``),
logic that this change did not touch; placement put it differently from run E.

``make signoff`` at commit 6bbfda2's merge (787b8c9) with that database ended on **SIGNOFF PASS csc_reduction: 29
passed** (not applicable: frozen, rebuilt, levels, faults, record) and wrote its figures to ``runs/signoff.csv``.

==========================================  ==========================================  ===========================
Item                                        Run F                                       Run E
==========================================  ==========================================  ===========================
Setup slack, func                           +0.187 (ss), +3.981 (tt), +5.204 ns (ff)    +0.268, +3.780, +5.059 ns
Hold slack, func                            +0.545 (ss), +0.218 (tt), +0.110 ns (ff)    +0.464, +0.184, +0.093 ns
Setup and hold slack, shift                 setup +15.158 ns (ss), hold +0.080 ns (ff)  +15.078, +0.093 ns
Clock-pin slew at tt                        129.60 ps                                   128.85 ps
IR drop                                     0.25% (4.53 mV, estimate)                   0.22%
Power at tt, workload                       97.29 mW (estimate)                         97.34 mW
DRC, LVS, antennas                          0, clean, 0                                 0, clean, 0
Cells (sign-off count)                      39,808 logic cells, 12,408 registers        39,766, 12,403
Mutants                                     28 of 30, 16 of 20, same six survivors      same
==========================================  ==========================================  ===========================

The project's checks on the same database passed: clk_core insertion 3.237 ns and skew 0.585 ns (limit 0.6), gates
at 0.655 to 0.675 ns, clk_smp 3.197 and 0.508 ns, clk_lnk 1.738 and 0.259 ns, clk_ring 2.315 and 0.346 ns, gated
share 89.0%, utilization 45.3%, scan shift through all eight chains, the hand-off views, the reset sources (3,426
clear and set pins, 9 sources) and the four-state simulation, each also seen failing on its spoiled input.

What was not checked
--------------------

* The latency figures come from the bench's fixed phase grid (25 phases of clk_smp, 8 of clk_core); no analysis
  bounds every phase, and the RTL simulation resolves every synchronizer in one edge.
* clk_core skew came out at 0.585 ns against the limit of 0.6 ns (run E: 0.481 ns).
* Capture-mode resets are run only against ring frames, with no lane or link traffic.
* A read that starts in the first cycle after a capture-mode reset with no edge inside follows the lost byte 0 at the
  pins with no idle cycle, so the node takes it for that frame's tail and drops it; the bench starts that read one
  cycle later. The same holds in functional mode for an ``rst_ring_n`` pulse with no clk_ring edge inside (read from
  the RTL, not simulated).
