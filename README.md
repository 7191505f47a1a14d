# csc_reduction

csc_reduction is the cathode-strip cluster and segment reduction engine of a CSC readout ASIC. For every triggered
event it stores eight 12-bit time samples of each strip on six chamber layers, finds charge clusters on each layer,
links them across the layers into segments along five slope roads, and sends only the strips near a segment on a
32-bit valid/ready link. It is one flat sky130 block (sky130_fd_sc_hd) clocked at 75 MHz, with eight SRAM macros,
four clocks, a planned clk_core trunk with eight regional clock gates, and a scan shift mode. Release 1.0.1 repaired the
reset faults of release 1.0 at its clock-domain crossings, and release 1.0.2 shortens the crossings' return after a
core reset and flushes the ring node's input in capture mode, on a new layout.

![Routed layout](doc/layout_routed.png)

## Releases

| Release | Commit | Flow commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 6e3a72f | bd37585 | run D (*Closure of the open sign-off items*), and a clean checkout of 6e3a72f rebuilt with `make signoff` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |
| 1.0.1 | a165aa9, RTL of eaf5ee9 | eaf5ee9 (1.0's flow scripts) | run E (*Reset repair at the crossings*) | SIGNOFF PASS, 29 checks (`make signoff` at commit a165aa9, and before at aec7526) |
| 1.0.2 | 787b8c9, RTL of 5af3324 | 5af3324 (1.0's flow scripts) | run F (*Crossing round trip and capture-mode ring reset*) | SIGNOFF PASS, 29 checks (`make signoff` at commit 787b8c9) |
| 1.1 | not released, deferred | b3cff2d | strip mask ECO on the 1.0 database, trials 1 to 18 (*Strip mask ECO*) | not signed off; deferred behind the reset repair |

The figures below come from commit 787b8c9 (run F and its sign-off with the whole bench) unless a run names another.

## Status of release 1.0.2

Release 1.0.2 is release 1.0.1 with two reset faults repaired. Its RTL is that of commit 5af3324; the commits after
it change the testbench, the documents and the run records. **Signed off.**

Closed:

* `ttc_busy` falls within 10 clk_smp cycles after a short `rst_core_n` again (1.0.1: up to 10.9). The core takes the
  far synchronizer's output back without a further flop, the far side waits its six edges only after its own reset,
  and the lane crossing opens in the cycle in which the record queue is empty. The crossings stay synchronous levels
  from flops, and no repair of 1.0.1 is given up.
* In capture mode a short reset of the four pins no longer lets a byte of a lost ring frame leave: a mark beside each
  of the node's input stages clears with the pin in test mode, while the stages' frame history still follows the pin,
  so the tail of a frame that began before the reset is dropped as in functional mode. The other registers without
  reset were read for the same reliance on the synchronizers' two-edge release, and none other carries a frame or
  valid flag.
* Bench cases, written from the specification by an engineer who did not write the RTL (commit 6bbfda2): 450
  `rst_core_n` pulses of 2 to 200 ns at 25 phases of clk_smp and 8 of clk_core in the `reset_core` run, and 112
  capture-mode resets of the four pins against a ring read, 24 with the tail sent on, in the `reset_ring` run. On the
  RTL of 1.0.1 both runs fail (58 of 450 falls late, at most 10.90 cycles; 55 of 112 resets let bytes out); on
  commit 5af3324 both pass, with the latest fall 7.90 clk_smp cycles after the release.
* Run F: a new layout of that RTL from synthesis on with the 1.0 flow scripts (`make finish handoff`, 1 h 51 min on 8
  threads). `make signoff` at commit 787b8c9 ended on **SIGNOFF PASS csc_reduction: 29 passed** (not applicable:
  frozen, rebuilt, levels, faults, record; figures written to `runs/signoff.csv`), with the project's checks passing
  (*Crossing round trip and capture-mode ring reset*).
* Mutants: 28 of 30 over all modules and 16 of 20 in control logic, the same six survivors as in 1.0.1, argued at the
  ports in *Verification of csc_reduction* (arguments, not proofs).
* Specification: back-to-back ring frames after a refused write, the count in `EVENTS` of an event sent again after
  `rst_lnk_n`, and the integration notes' `rst_lnk_n` row (commit d334869).
* *Verification of csc_reduction* no longer states behaviour that the interface rules out for `EVENTS` after a
  reset and for a ring read in the first clk_ring cycle after `rst_core_n`; it says what the bench checks there
  (commit b2bfcb4, documents only).
* CI (`.ci/run` on a clean clone of 131e100, empty environment and HOME, 6 threads): 5 passed, 0 failed, in 8
  minutes.

Open:

* No sign-off item: `signoff/pending` holds no row. The DRC check does not check density (the command says so), and
  the SRAMs are black boxes to it.
* clk_core skew is 0.585 ns against the limit of 0.6 ns (run E: 0.481 ns); the tree was built by the same scripts.
* The `ttc_busy` figure rests on the bench's grid of clock phases and on RTL simulation, in which every synchronizer
  settles in one edge; no analysis bounds every phase. The far side's six-edge wait after its own reset and the core's
  four-cycle wait after its own reset rest on reasoning about the clock periods and the synchronizers' latency, not on
  a bench case that sweeps short far resets at every phase.
* Capture-mode resets are run only against ring frames, with no lane or link traffic. A ring frame that starts in the
  first cycle after a reset with no clock edge inside follows the lost byte at the pins with no idle cycle, so the
  node takes it for that frame's tail and drops it; the specification does not settle this case (read from the RTL
  for functional mode, simulated in capture mode).
* The timing of clear arcs is not measured by any tool here: the sign-off command times a clear only up to its pin.
  The reset-source check shows that no such path starts at a clock edge; it does not time the release paths, which
  sign-off's recovery and removal checks cover.
* The bench does not hold `EVENTS` to the register table's count after a reset: after a core reset it takes the
  count with or without the events held at the reset whose trailer left after it, and after a link reset it does
  not compare it. Nor does it hold a ring read in the first clk_ring cycle after `rst_core_n` to a normal answer
  (*Verification of csc_reduction*, What is not covered).
* Review row E2 (a `rst_core_n` pulse shorter than three clk_ring cycles can repeat the last register write) is not
  covered by a test, and whether the repaired crossing still allows it has not been worked out.
* Weaknesses left alone: chain 0 holds every clk_smp flop and is 1,833 flops long, a fifth longer than the others,
  and its links between the clk_smp regions have no lockup latch (review row D3); a trigger source that sends a start
  in every cycle until it sees `ttc_busy` high loses the starts beyond the four slots, which `DROPPED` counts; a
  stream of four-segment events is held back by `ttc_busy` at every `STRIPS` (*Plan of csc_reduction*, Throughput);
  the route stage's global-route estimate read -3.1 ns in run F (-10.4 ns in run E) before its own repair, and the
  paths were not read; the ECO splits a slow net other than a tie net with a chain towards the middle of its loads,
  which would not serve loads spread far apart (no such net is left); the tag v1.0 exists only in the local
  repository.

## Release 1.0.1

Release 1.0.1 carried the repair of the reset faults at the lane, link and register crossings and the sustained
workload figure. Its RTL is that of commit eaf5ee9, and run E its layout.

Closed in 1.0.1:

* A start followed within about two clk_smp cycles by `rst_smp_n` now leaves the link as a cut event or is counted in
  `DROPPED`: the lane write pointers survive `rst_smp_n`, and the controller drains the queued records before it opens
  the crossing again.
* A ring read met by a short `rst_core_n` is answered not ready with data 0, or normally with the register's value.
* After `rst_core_n` the link framer drops an event whose first word has not been shown on the link.
* lane_capture's overflow assertion is held off while the core side of the crossing is reset or closed.
* Every crossing clears its state synchronously on flop levels, so no path runs from a clock edge through a clear
  arc. The sign-off command does not time clear arcs; the project's `make check-resets` stands in: every clear and
  set pin of the final database is driven only from reset pins, `test_mode`, ties or a reset synchronizer (3,421 pins,
  9 sources), and the check fails on a clear moved onto a crossing register (`make check-resets-bad`).
* Bench cases for faults 1 to 4, written from the specification by an engineer who did not write the RTL, in the
  `reset_smp` and `reset_core` runs (commit 5711faf): 26 groups of starts followed by `rst_smp_n` at 0.1 to 3.25
  clk_smp cycles, 84 ring reads met by `rst_core_n`, 6 flush rounds behind a held trailer and 36 `rst_core_n` pulses
  of 0.3 to 60 clk_core cycles through an event. On the RTL of release 1.0 both runs fail (24 starts lost, 72 of 84
  reads wrong, the event behind the trailer sent in 5 rounds, the overflow assertion in the fourth pulse round); on
  the repaired RTL both pass (84 reads: 42 not ready, 42 with data, 0 wrong).
* The workload run measures a sustained rate: 359.26 clk_core cycles between trailers over events 4 to 38 of a
  stream of 40, 14.97 a strip, against the lanes' own 359.29 (*Sustained rate of the workload*).
* Run E: a new layout of the repaired RTL from an empty build folder with the 1.0 flow scripts (`make finish handoff`,
  1 h 37 min on 8 threads). `make signoff` at commit a165aa9 on that database, with every bench case above, ended on **SIGNOFF
  PASS csc_reduction: 29 passed** (not applicable: frozen, rebuilt, levels, faults, record; the run wrote its figures to `runs/signoff.csv`), with the
  project's checks passing.
* Mutants: the sign-off command's mutant check passes on the repaired RTL, catching 28 of 30 over all modules and 16
  of 20 in control logic, with the same six survivors at e0b4f25 and in the sign-off of a165aa9. The six survivors are argued at the ports in *Verification of
  csc_reduction*; two of them (the link side's held write pointer and the layer gate enables) are new with the
  repair, and each argument is an argument, not a proof.
* The project's own checks on run E's final database: scan shift through all eight chains, the clock check, gated
  share (89.0%), utilization (45.3%), the hand-off views, the reset sources and the four-state simulation, each also
  seen failing on its spoiled input.
* Specification: the four-segment throughput statement, capture-mode resets and thirteen gaps (issue on the
  specification), with the figures of the repaired design.
* CI (`.ci/run` on a clean clone of 7b30c94, empty environment and HOME, 6 threads): 5 passed, 0 failed, in 10.0
  minutes.

## Release 1.1: strip mask (deferred)

The strip mask ECO on the 1.0 final database was deferred behind the reset repair and is not released. Its scripts
and patch stay in the tree, outside `make signoff` and CI: `eco/strip_mask.patch`, `flow/mask.mk`,
`flow/mask_eco.tcl`, `flow/mask_route.tcl`, `scripts/eco_cones` and `signoff/csc_reduction_mask*.toml`. They run at
commit b3cff2d, where `make mask-signoff` starts from the 1.0 database. No ECO database got through the route stage's
antenna repair in trials 1 to 18 (*Strip mask ECO*). The specification and review rows of the strip mask (*Release
1.1: strip mask*, review rows E1 to E8) stay as written for that release.

## Status of release 1.0

Release 1.0 is built from commit 6e3a72f (tag v1.0); this branch builds release 1.0.1. **Signed off.** `make
signoff` of run D, with the flow of commit bd37585, ended on **SIGNOFF PASS csc_reduction: 29
passed** (not applicable: frozen, rebuilt, levels, faults, record), and the project's own checks passed on the same
database. `signoff/pending` holds no row. The figures below come from run D of the run record *Closure of the open
sign-off items*; `runs/runs.csv` lists every run and `runs/signoff.csv` holds the recorded sign-off figures.

Run D was built from an empty build folder on a new machine. Its synthesis to route stages ran from `make signoff`
at commit 2f7bd96, whose inputs to those stages are the same as bd37585's; the commits after it changed only the ECO
stage and the pending list, which the run read when it reached them. The ECO stage's last attempt ran the stage's
recipe by hand, with the same commands and the lost-access list of the stage's first attempt, as the recipe's own
second attempt does, and `make signoff` then went on from the finish stage. A clean checkout of bd37585 builds the
same stages from nothing; that exact sequence has not been rerun in one piece.

Closed:

* RTL at `STRIPS` = 24 with the eight-entry trigger record queue (see RTL below). Specification, interface, units,
  verification, the review table and the integration notes are in `doc/`.
* Synthesis (41,380 cells), floorplan at the specification's 2,740 x 2,280 um, power grid, placement, port buffers,
  scan stitching (8 chains of 1,491 to 1,859 flops, 21 lockup latches at every change of clk_core tree), the clk_core
  trunk with the regional gates on its first section, a clk_smp trunk with a tree for each region, routing with
  antenna repair, the two-pass timing ECO on extracted parasitics, fill, GDS and the hand-off views (`make handoff`).
* Every check of the sign-off command on the final database: lock, design, size, structure, equiv, crossings, bench
  (18 items), coverage, mutants (30 of 30 and 15 of 20), placement, antenna, parasitics, electrical, corners, slack
  (both modes, three corners), power, grid, clocks, sdc, exceptions, macros, constrained, gatesim, routing, ir, rtl,
  lvs, drc and goals.
* clk_core insertion 3.238 ns and skew 0.573 ns at ss on the extracted final database (limits 3.5 and 0.6 ns), gates
  0.67 to 0.69 ns from the pin, clk_smp at 3.096 and 0.563 ns, clk_lnk and clk_ring within their limits (*Trunk
  record of clk_core*).
* The project's own checks on the same database: scan shift through all eight chains (and its failure on a cut
  chain), the clock check, gated share (89.0%), utilization (45.3% of the core less the keep-out), the hand-off view
  check (outline 2,740 x 2,280 um, keep-out free on every layer, pins and Liberty arcs) and the four-state simulation
  (and its failure on an unreset flop), each check also seen failing on its spoiled input.
* Run C's two misses, fixed in the ECO stage: the slow net was a tie cell's output over three flops 1,900 um apart,
  which now gets a tie beside each load, and the slow clock leaf was a router detour (653 um of wire for 24 flops in a
  67 x 27 um box), which now gets a second leaf buffer for its far half.

Release: `signoff run signoff/csc_reduction.toml --release` on run D's build, run alone after `make signoff`, ended on
**SIGNOFF PASS csc_reduction: 30 passed** (the record check among them), with release true in its report. The tag
v1.0 stands on the commit that records run D; its flow files are those of commit bd37585.

Open:

* No sign-off item. The DRC check does not check density (the command says so), and the SRAMs are black boxes to it.
* Weaknesses found along the way and left alone: clk_core skew is 0.573 ns against 0.6 ns, the linker tree having
  come out later once routed than on placement parasitics; chain 0 holds every clk_smp flop and is 1,859 flops long, a
  fifth longer than the others, and its links between the clk_smp regions have no lockup latch (review row D3);
  control mutant 103 (the top bit of the trigger record queue's write pointer) survives with a reasoned but unproved
  argument (*Verification of csc_reduction*); a trigger source that sends a start in every cycle until it sees
  `ttc_busy` high loses all starts beyond the four slots (5 of 9 from idle lanes), which `DROPPED` counts (*Interface
  of csc_reduction*, *Sample lanes*); the ECO's first attempt stops in every run on one pin that loses its access
  point (`u_linker.segments[37]`, `RESET_B`), and only its second attempt routes; the route stage's detailed router
  makes detours such as the read-strip leaf's, which only the ECO sees and mends; the ECO splits a slow net other than
  a tie net with a chain towards the middle of its loads, which would not serve loads spread far apart (no such net is
  left); the ECO's clock-leaf rule upsized four SRAM clock buffers that no check had failed.

## Targets and results

Release 1.0.2, run F. Measured at the slow corner (ss, 1.60 V, 100 C, 5% derates) with parasitics extracted from the
final layout unless stated. Figures that rest on the typical-only SRAM views (power, SRAM read and write paths, the
macros' share of the drop) are estimates. Release 1.0.1's figures (run E) are in *Reset repair at the crossings*, and
release 1.0's (run D) in *Closure of the open sign-off items*.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 40,000 (ceiling 80,000) | 42,137 synthesized, 39,808 logic cells and 12,408 registers in the sign-off count | run F sign-off |
| Die | 2,740 x 2,280 um (6,247,200 um2, locked goal) | 2,740 x 2,280 um | run F sign-off (goals) |
| Utilization | 44% at the floorplan | 45.3% of the core less the keep-out at the end | run F `make check-utilization` |
| Event cycles per strip | at most 15.0 | 14.97 (359.26 cycles between trailers at 24 strips, against the lanes' 359.29) | run F sign-off (bench `test=workload`) |
| Road association | at most 14 cycles | 11 | run F sign-off (bench) |
| `ttc_busy` after `rst_core_n` | low within 10 clk_smp cycles of the release | at most 7.90 cycles over 450 pulses of 2 to 200 ns | run F sign-off (bench `test=reset_core`) |
| Setup slack, func | no negative slack | +0.187 ns (ss), +3.981 ns (tt), +5.204 ns (ff) | run F sign-off |
| Hold slack, func | no negative slack | +0.545 ns (ss), +0.218 ns (tt), +0.110 ns (ff) | run F sign-off |
| Setup and hold slack, shift | no negative slack | setup +15.158 ns (ss), hold +0.438 (ss), +0.173 (tt), +0.080 ns (ff) | run F sign-off |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 3.237 ns, 0.585 ns | run F `make check-clock` |
| Gate arrival from the pin | 2.0 ns | 0.655 to 0.675 ns | run F `make check-clock` |
| Gated share of clk_core flops | at least 85% | 89.0% | run F `make check-gating` |
| Other domains insertion, skew | 3.5 ns, 0.8 ns | clk_smp 3.197, 0.508 ns; clk_lnk 1.738, 0.259 ns; clk_ring 2.315, 0.346 ns | run F `make check-clock` |
| Clock-pin slew at tt | 150 ps | 129.60 ps | run F sign-off (clocks) |
| Slew, capacitance, fanout | library and SDC limits | 0 pins over | run F sign-off (electrical) |
| Static IR drop | 3% per rail | 0.25% (4.53 mV), estimate | run F sign-off |
| Power (typical, workload) | none | 97.3 mW with the sustained workload of 40 events, about 51.0 mW of it in the SRAMs, estimate | run F sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | run F sign-off |
| Scan | eight chains at 25 MHz | 8 chains of 1,494 to 1,833 flops, 21 lockup latches, shift passes | run F `make scan-shift` |
| Reset sources | no clock-edge path through a clear arc | 3,426 clear and set pins, driven only from reset pins, `test_mode`, ties and reset synchronizers | run F `make check-resets` |

## RTL

The RTL was frozen at commit 6b49c7d (`rtl/` of commit 0929df7) and changed three times since: at commit 0a85c42 the trigger
record queue into clk_core gained eight entries instead of two, because the bench run `triggers` failed with two (run
record *Closure of the open sign-off items*), at commits e512a78 and eaf5ee9 the crossings were repaired for resets
of one domain alone (run record *Reset repair at the crossings*), and at commit 5af3324 their return after a core reset
was shortened and the ring node's input flushed in capture mode (run record *Crossing round trip and capture-mode ring
reset*). An RTL change needs a reason from a report, a review
or a failing test, and the die stays 2,740 x 2,280 um.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, required), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3, with sky130A and its SRAM macros under `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation and its failure on an unreset flop, the flow through global placement with its checks (the reset-source check and its failure among them), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement, a database in `build/<stage>/` after each stage |
| `make scan clock route eco finish` | scan stitching and port buffers, the clk_core trunk and trees, routing with antenna repair, the timing ECO on extracted parasitics, fill and GDS |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC of both modes |
| `make check-backend` | the project's own checks of the final database: scan shift, clock tree, gated share, utilization, the hand-off views and the reset sources, each also seen failing on a spoiled input |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the whole sign-off run, which records its figures in `runs/signoff.csv`, and the project's own checks; both parts run to their end |
| `signoff run signoff/csc_reduction.toml -D stage=place --only crossings` | one group of sign-off checks on an earlier stage's database, while working |

A stage is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csc_pkg.sv` sets `STRIPS` |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the reference model, and the cases that `model/make_cases.py` generates |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | the flow on Yosys and OpenROAD, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, units, verification, design review, trunk record and integration notes |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
