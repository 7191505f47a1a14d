# csc_reduction

csc_reduction is the cathode-strip cluster and segment reduction engine of a CSC readout ASIC. For every triggered
event it stores eight 12-bit time samples of each strip on six chamber layers, finds charge clusters on each layer,
links them across the layers into segments along five slope roads, and sends only the strips near a segment on a
32-bit valid/ready link. It is one flat sky130 block (sky130_fd_sc_hd) clocked at 75 MHz, with eight SRAM macros,
four clocks, a planned clk_core trunk with eight regional clock gates, and a scan shift mode. Release 1.1 adds a strip
mask register for each layer, made as a functional ECO on the signed-off 1.0 database (*Release 1.1: strip mask*).

![Routed layout](doc/layout_routed.png)

## Releases

| Release | Commit | Flow commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 6e3a72f | bd37585 | run D (*Closure of the open sign-off items*), and a clean checkout of 6e3a72f rebuilt with `make signoff` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |
| 1.1 | not released | see below | strip mask ECO, trials 1 to 18 (*Strip mask ECO*) | not signed off: trials 14, 15 and 17 routed clean, but none has got through antenna repair yet (see below); no ECO sign-off check has run on a layout |

Release 1.0 stands. Its clean rebuild in this checkout at commit 7c1e7ee (whose 1.0 flow is that of 6e3a72f), with
an empty build folder and 8 threads, ended on SIGNOFF PASS csc_reduction: 29 passed, with `runs/signoff.csv`
unchanged, and every project check passed with run D's figures (clk_core 3.238 / 0.573 ns, gated share 89.0%,
utilization 45.3%, scan shift 8 of 8 chains). The 1.0 RTL, testbench, model, scripts and sign-off configuration are
as they were, so `make` still rebuilds that database. An earlier clean rebuild from commit 6e3a72f gave the same.

## Status of release 1.1

Closed:

* Specification: `STRIP_MASK[l]` at 0x0018+l, sampled with `THRESHOLD[l]`, and what "left out" means at the layer
  edges and for the packer (*Interface of csc_reduction*). Plan and ECO plan in *Release 1.1: strip mask*, reviewed
  with rows E1 to E8 of the review table.
* RTL, model and testbench as one patch, `eco/strip_mask.patch`, which `make mask-source` applies to a copy, whose
  cases the patched generator writes. On that copy: sign-off lock, design and bench pass (18 of 18 items, all twelve
  runs), the mutants check passes (30 of 30, and 15 of 20 in the control logic, the 1.0 survivors), and the
  four-state simulation passes. The mask is applied where the final charge is stored, since the finder's own paths
  have the least slack of the layer.
* The ECO stage's edit (`scripts/eco_cones`, `flow/mask_eco.tcl`, `flow/mask.mk`): the patched netlist's new
  registers (296 flops) and changed registers' cones are brought into the 1.0 final database with every start cell
  locked and held; the answer registers keep their 1.0 input and read the mask through a new multiplexer in front of
  it, so that the 1.0 read multiplexer stays (887 logic cells in the cones, 34 start cells removed); the new flops
  join leaves of their own clock (at most four a leaf) and the scan chains behind a flop of the same leaf; new logic is
  spread out of crowded bins. At placement clk_core's worst setup slack is +0.133 ns with no hold violation, and the
  sign-off command's equiv (6 of 6) and crossings (9 of 9) pass on the placed database (trial 14). Then the block is
  routed globally afresh and every net but the five trunk nets is routed again in detail (`flow/mask_route.tcl`),
  since the incremental routes of trials 5 to 10 did not converge; two repair passes on extracted parasitics, fill
  and the hand-off views follow with the 1.0 scripts. Its sign-off configuration `signoff/csc_reduction_mask.toml`
  has the same limits and a `[frozen]` table on the 1.0 final database, with its exceptions written from the stage's
  record.
* CI (`.ci/run` on a clean clone of 0143ab6, empty environment and HOME, 6 threads beside a running route): 8 passed,
  0 failed, in 15.3 minutes (c998673: 8 passed in 13.5 minutes); the commits after it change the route pass, its
  exception list and documents only; it runs the patched copy's lock, design, bench and mutant checks and its four-state
  simulation.
* Review row E1 (a whole `STRIP_MASK` write lost to `rst_ring_n`): the bench's `reset_ring` run on the patched RTL now
  sends a whole write and resets the ring 0 to 3 clk_ring cycles after its last byte; no answer leaves, and the
  register holds its old value at delays 0 to 2 and the new one at 3, as the specification allows (commit c998673).

Open:

* **Release 1.1 is not signed off.** No ECO database has passed the route stage with its antenna repair, so none of
  the ECO's sign-off checks or project checks has run on a layout. Trial 14 (commit b4e529a) and trial 15 (commit
  2b02762) each routed globally with no overflow and in detail to no violation after 33 iterations (about 110 minutes
  on 8 threads). Trial 14's antenna repair crashed (signal 11 in `repair_antennas`): its diodes' names clashed with
  the 1.0 diodes after the first gap in their numbers, which the route pass now fills with stand-in cells during the
  repair. Trial 15 repaired the antennas in a stage of its own, from the saved routed database: 1,515 diodes went in
  without the crash, but the reroute lost a pin's access point and then broke the clk_core trunk's kept route
  (DRT-0206) after 3,202 violations were left from 12,363. Trial 16 inserted 3,146 diodes on the global routes
  before the detailed route, as the 1.0 route stage does; they crowded the die centre, and the route still held
  24,118 violations after six iterations, so it was stopped. Trial 17 (the route pass of commit 04f76b3, run by hand
  at 7 threads) routes globally in its own session, routed in detail to no violation in 25 iterations (80 minutes),
  and repairs antennas in the same session: 1,485 diodes, after which the detailed route started again from 46,466
  violations, as a whole new route does, and had reached 27,131 after its second iteration when the session had to
  land. Trial 18 replaced the 4,930 diodes of 1.0 with 5,514 on the global routes, and its detailed route began
  from 92,370 violations, worse than trial 16, so it was stopped and reverted (*Strip mask ECO*, trials 16 to 18).
  The route pass at commit ef3eb89 is trial 17's. Its antenna round needs about the time of a second whole route,
  which puts the whole ECO at about four and a half hours in one session.
* A route pass that ends with violations writes its database (`unclean_route.odb`), and the second attempt routes
  only those violations' nets again (commit e6cf9be). That path has not run yet.
* The ECO now routes all signal nets again, not only the changed ones that its issue asked for: the incremental global
  route took the wires off 3,276 unchanged nets, and the incremental detailed route did not converge (trials 8 and 9).
* The sign-off lock check compares only the locked files under the name `csc_reduction-mask`; the configuration
  includes the same locked limits file, which the lock does not tie to this name.
* Review row E2 (a `rst_core_n` pulse shorter than three clk_ring cycles can repeat the last register write) is a
  property of the 1.0 crossing and is not covered by a test.

## Status of release 1.0

**Signed off.** `make signoff` of run D, with the flow of commit bd37585, ended on **SIGNOFF PASS csc_reduction: 29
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

Measured at the slow corner (ss, 1.60 V, 100 C, 5% derates) with parasitics extracted from the final layout unless
stated, all in run D (flow of commit bd37585), except the event cycles, which come from the bench's workload run at
commit 32c1926. Figures that rest on the typical-only SRAM views (power, SRAM read and write paths, the macros' share of
the drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 40,000 (ceiling 80,000) | 41,380 synthesized, 41,372 in the sign-off count | run D sign-off |
| Die | 2,740 x 2,280 um (6,247,200 um2, locked goal) | 2,740 x 2,280 um | run D sign-off (goals) |
| Utilization | 44% at the floorplan | 44.0% at the floorplan, 45.3% of the core less the keep-out at the end | floorplan log, `make check-utilization` |
| Event cycles per strip | at most 15.0 | 14.97 (359.26 cycles between trailers at 24 strips, against the lanes' 359.29) | bench `test=workload` at commit 32c1926 (*Sustained rate of the workload*) |
| Road association | at most 14 cycles | 11 | run D sign-off (bench) |
| Setup slack, func | no negative slack | +0.375 ns (ss), +3.906 ns (tt), +5.159 ns (ff) | run D sign-off |
| Hold slack, func | no negative slack | +0.312 ns (ss), +0.160 ns (tt), +0.098 ns (ff), all on the removal check of one reset synchronizer | run D sign-off |
| Setup and hold slack, shift | no negative slack | setup +15.012 ns (ss), hold +0.436 (ss), +0.188 (tt), +0.052 ns (ff) | run D sign-off |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 3.238 ns, 0.573 ns | run D `make check-clock` |
| Gate arrival from the pin | 2.0 ns | 0.669 to 0.689 ns | run D `make check-clock` |
| Gated share of clk_core flops | at least 85% | 89.0% | run D `make check-gating` |
| Other domains insertion, skew | 3.5 ns, 0.8 ns | clk_smp 3.096, 0.563 ns; clk_lnk 1.761, 0.258 ns; clk_ring 2.169, 0.181 ns | run D `make check-clock` |
| Clock-pin slew at tt | 150 ps | 131.75 ps, 0 of 12,445 pins over | run D sign-off (clocks) |
| Slew, capacitance, fanout | library and SDC limits | 0 pins over; worst slew 0.81 ns at ss on an SRAM address pin | run D sign-off (electrical) |
| Static IR drop | 3% per rail | 0.22% (3.97 mV) on VDD, 0.21% on VSS, estimate | run D sign-off |
| Power (typical, workload) | none | 79.6 mW, about 47.5 mW of it in the SRAMs (40 mW the 5 mW per SRAM that the analysis assumes), estimate | run D sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | run D sign-off |
| Scan | eight chains at 25 MHz | 8 chains of 1,491 to 1,859 flops, 21 lockup latches, shift passes | run D `make scan-shift` |

## RTL

The RTL was frozen at commit 6b49c7d (`rtl/` of commit 0929df7) and changed once since, at commit 0a85c42: the trigger
record queue into clk_core holds eight entries instead of two, because the bench run `triggers` failed with two (run
record *Closure of the open sign-off items*). An RTL change needs a reason from a report, a review or a failing test,
and the die stays 2,740 x 2,280 um.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, required), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3, with sky130A and its SRAM macros under `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make mask-source mask-synth` | the patched copy of the sources for release 1.1, with its cases, and its synthesis with the 1.0 script |
| `make mask-eco mask-handoff` | the strip mask ECO on the 1.0 final database, then fill, GDS and the hand-off views, under `build/mask/` |
| `make mask-signoff` | the ECO's sign-off run and the project's checks on its final database; `make signoff` runs it after those of 1.0 |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, and the lock, design, bench and mutant checks and the four-state simulation of the release 1.1 copy |
| `make place` | synthesis, floorplan, power grid and placement, a database in `build/<stage>/` after each stage |
| `make scan clock route eco finish` | scan stitching and port buffers, the clk_core trunk and trees, routing with antenna repair, the timing ECO on extracted parasitics, fill and GDS |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC of both modes |
| `make check-backend` | the project's own checks of the final database: scan shift, clock tree, gated share, utilization and the hand-off views, each also seen failing on a spoiled input |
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
