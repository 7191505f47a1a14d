# csc_reduction

csc_reduction is the cathode-strip cluster and segment reduction engine of a CSC readout ASIC. For every triggered
event it stores eight 12-bit time samples of each strip on six chamber layers, finds charge clusters on each layer,
links them across the layers into segments along five slope roads, and sends only the strips near a segment on a
32-bit valid/ready link. It is one flat sky130 block (sky130_fd_sc_hd) clocked at 75 MHz, with eight SRAM macros,
four clocks, a planned clk_core trunk with eight regional clock gates, and a scan shift mode. Release 1.0.1 repairs the
reset faults of release 1.0 at its clock-domain crossings, on a new layout.

![Routed layout](doc/layout_routed.png)

## Releases

| Release | Commit | Flow commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 6e3a72f | bd37585 | run D (*Closure of the open sign-off items*), and a clean checkout of 6e3a72f rebuilt with `make signoff` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |
| 1.0.1 | a165aa9, RTL of eaf5ee9 | eaf5ee9 (1.0's flow scripts) | run E (*Reset repair at the crossings*) | SIGNOFF PASS, 29 checks (`make signoff` at commit a165aa9, and before at aec7526) |
| 1.1 | not released, deferred | b3cff2d | strip mask ECO on the 1.0 database, trials 1 to 18 (*Strip mask ECO*) | not signed off; deferred behind the reset repair |

The figures below come from commit a165aa9 (run E and its sign-off with the whole bench) unless a run names another.

## Status of release 1.0.1

Release 1.0.1 carries the repair of the reset faults at the lane, link and register crossings and the sustained
workload figure. Its RTL is that of commit eaf5ee9; the commits after it change the testbench, the documents, the
sign-off configuration and the project's checks.

Closed:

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

Open:

* No sign-off item: `signoff/pending` holds no row. The DRC check does not check density (the command says so), and
  the SRAMs are black boxes to it.
* The timing of clear arcs is not measured by any tool here: the sign-off command times a clear only up to its pin.
  The reset-source check shows that no such path starts at a clock edge; it does not time the release paths, which
  sign-off's recovery and removal checks cover.
* The four-edge wait after a far reset and the four-cycle wait after a core reset rest on reasoning about the clock
  periods and the synchronizers' latency, not on a bench case: the bench runs fixed clock phases, so short far resets
  at every phase are not swept.
* Review row E2 (a `rst_core_n` pulse shorter than three clk_ring cycles can repeat the last register write) is not
  covered by a test, and whether the repaired crossing still allows it has not been worked out.
* Weaknesses left alone: chain 0 holds every clk_smp flop and is 1,832 flops long, a fifth longer than the others,
  and its links between the clk_smp regions have no lockup latch (review row D3); a trigger source that sends a start
  in every cycle until it sees `ttc_busy` high loses the starts beyond the four slots, which `DROPPED` counts; a
  stream of four-segment events is held back by `ttc_busy` at every `STRIPS` (*Plan of csc_reduction*, Throughput);
  the route stage's global-route estimate read -10.4 ns before its own repair brought it to -0.031 ns, and the path
  was not read; the ECO splits a slow net other than a tie net with a chain towards the middle of its loads, which
  would not serve loads spread far apart (no such net is left); the tag v1.0 exists only in the local repository.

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

Release 1.0.1, run E. Measured at the slow corner (ss, 1.60 V, 100 C, 5% derates) with parasitics extracted from the
final layout unless stated. Figures that rest on the typical-only SRAM views (power, SRAM read and write paths, the
macros' share of the drop) are estimates. Release 1.0's figures (run D) are in *Closure of the open sign-off items*
and in `runs/signoff.csv` of commit 6e3a72f.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 40,000 (ceiling 80,000) | 41,963 synthesized, 39,766 logic cells and 12,403 registers in the sign-off count | run E sign-off |
| Die | 2,740 x 2,280 um (6,247,200 um2, locked goal) | 2,740 x 2,280 um | run E sign-off (goals) |
| Utilization | 44% at the floorplan | 45.3% of the core less the keep-out at the end | run E `make check-utilization` |
| Event cycles per strip | at most 15.0 | 14.97 (359.26 cycles between trailers at 24 strips, against the lanes' 359.29) | run E sign-off (bench `test=workload`) |
| Road association | at most 14 cycles | 11 | run E sign-off (bench) |
| Setup slack, func | no negative slack | +0.268 ns (ss), +3.780 ns (tt), +5.059 ns (ff) | run E sign-off |
| Hold slack, func | no negative slack | +0.464 ns (ss), +0.184 ns (tt), +0.093 ns (ff) | run E sign-off |
| Setup and hold slack, shift | no negative slack | setup +15.078 ns (ss), hold +0.502 (ss), +0.184 (tt), +0.093 ns (ff) | run E sign-off |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 3.104 ns, 0.481 ns | run E `make check-clock` |
| Gate arrival from the pin | 2.0 ns | 0.659 to 0.677 ns | run E `make check-clock` |
| Gated share of clk_core flops | at least 85% | 89.0% | run E `make check-gating` |
| Other domains insertion, skew | 3.5 ns, 0.8 ns | clk_smp 3.068, 0.577 ns; clk_lnk 1.837, 0.178 ns; clk_ring 2.312, 0.277 ns | run E `make check-clock` |
| Clock-pin slew at tt | 150 ps | 128.85 ps, 0 of 12,423 pins over | run E sign-off (clocks) |
| Slew, capacitance, fanout | library and SDC limits | 0 pins over; worst slew 0.81 ns at ss on an SRAM address pin | run E sign-off (electrical) |
| Static IR drop | 3% per rail | 0.22% (3.97 mV) on VDD, 0.21% on VSS, estimate | run E sign-off |
| Power (typical, workload) | none | 97.3 mW with the sustained workload of 40 events (run D read 79.6 mW on 14 shorter events), about 51.0 mW of it in the SRAMs, estimate | run E sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | run E sign-off |
| Scan | eight chains at 25 MHz | 8 chains of 1,494 to 1,832 flops, 20 lockup latches, shift passes | run E `make scan-shift` |
| Reset sources | no clock-edge path through a clear arc | 3,421 clear and set pins, driven only from reset pins, `test_mode`, ties and reset synchronizers | run E `make check-resets` |

## RTL

The RTL was frozen at commit 6b49c7d (`rtl/` of commit 0929df7) and changed twice since: at commit 0a85c42 the trigger
record queue into clk_core gained eight entries instead of two, because the bench run `triggers` failed with two (run
record *Closure of the open sign-off items*), and at commits e512a78 and eaf5ee9 the crossings were repaired for resets
of one domain alone (run record *Reset repair at the crossings*). An RTL change needs a reason from a report, a review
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
