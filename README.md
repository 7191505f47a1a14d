# csc_reduction

csc_reduction is the cathode-strip cluster and segment reduction engine of a CSC readout ASIC. For every triggered
event it stores eight 12-bit time samples of each strip on six chamber layers, finds charge clusters on each layer,
links them across the layers into segments along five slope roads, and sends only the strips near a segment on a
32-bit valid/ready link. It is one flat sky130 block (sky130_fd_sc_hd) clocked at 75 MHz, with eight SRAM macros,
four clocks, a planned clk_core trunk with eight regional clock gates, and a scan shift mode.

![Routed layout](doc/layout_routed.png)

## Status

The design is **not signed off**. The whole flow runs at full size from synthesis to GDS, and the whole sign-off
(`signoff run`, both modes, all three corners) has run on the final database and ends on SIGNOFF OPEN: 26 checks
pass, and antenna, clocks and electrical stay open under `signoff/pending`. RTL is frozen (see below). Figures come from the
runs named in the table, made with the flow of commit 33299e8; `runs/runs.csv` lists
every run and `runs/signoff.csv` holds the recorded sign-off figures.

Closed:

* Full RTL at `STRIPS` = 24, frozen (see below). Specification, interface, units and the review table are in `doc/`.
* Synthesis (every register and state encoding kept), floorplan, power grid, placement, scan stitching (8 chains of
  1,502 to 1,641 flops, 6 lockup latches), the clk_core trunk with eight regional gates and the leaf trees, global
  and detailed routing with antenna repair, fill, GDS and the hand-off views (`make handoff`).
* Whole sign-off run on the final database: lock, design, size, bench (11 runs), coverage (99.5% of lines, 99.0% of
  branches), mutants (30 of 30 and 15 of 20), gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, power (78.9 mW), ir (0.22% static drop), drc (0 violations), lvs, corners, parasitics, slack (both modes,
  three corners), sdc, constrained and exceptions all pass.
* The project's own checks on the final database: scan shift through all eight chains (and its failure on a cut
  chain), gate arrivals (1.09 to 1.85 ns against 2.0 ns), gated share (89.0%), clk_smp, clk_lnk and clk_ring
  insertion and skew, utilization, and the four-state simulation.

Open:

* `signoff run`: antenna (one net at ratio 423.6 against 400), electrical (slew at 580 pins, capacitance at 2 pins,
  49 ports without a buffer) and clocks (152 clock pins over 150 ps at the typical corner). They stand in
  `signoff/pending` with their causes.
* clk_core insertion delay 3.813 ns against 3.5 ns, and skew 0.757 ns against 0.6 ns, both at ss on the routed and
  extracted database (`doc/trunk.rst`). A trial with the gates on the trunk met both on placement parasitics but
  departs from the plan and did not complete routing (run record *clk_core insertion delay*).
* The ECO stage (`make eco`) buffers the ports, splits the slow clock nets and repairs slew, which closed most of the
  electrical and clock-slew items, but it left six tap nets with the trunk's non-default rule open, so it is not in
  the chain to the final database.
* The output FIFO SRAMs' top edge lies 0.8 um above a global-routing cell boundary, which overflows when the routing
  reserves grow or a clock net crosses there (run records *Routing reserves and antenna repair* and *clk_core
  insertion delay*).
* The trigger record queue into clk_core holds two entries, so two pairs of `lane_start` pulses closer than about
  three clk_smp cycles could take the wrong trigger numbers. The `lanes` run repeats double starts at every phase and
  passes, but the case is not proved.

## RTL freeze

The RTL is frozen as of commit 6b49c7d, whose `rtl/` is that of commit 0929df7. The first full sign-off run asked for
no RTL change: its fixes went into synthesis (every register kept), the floorplan (pins), scan stitching (scan_out
gating) and the back end. From now on an RTL change needs a reason from a report, a review or a failing test, and
the floorplan (die, macros, pins) stays as it is.

## Targets and results

Measured at the slow corner (ss, 1.60 V, 100 C, 5% derates) with parasitics extracted from the final layout unless
stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 40,000 (ceiling 80,000) | 40,933 synthesized, 61,231 placed with scan, trees, repair and diodes | final sign-off run (`runs/signoff_final.rst`) |
| Die and utilization | 1.2 to 1 at 44% at the floorplan | 2,740 x 2,280 um, 47.3% at the end | sign-off run |
| Event cycles per strip | at most 15.0 | 14.88 (357.15 cycles at 24 strips) | bench `test=workload` |
| Road association | at most 14 cycles | 11 | bench, every run |
| Setup slack, func | no negative slack | +0.084 ns (ss), +3.767 ns (tt), +4.814 ns (ff) | sign-off run |
| Hold slack, func | no negative slack | +0.208 ns (ss), +0.093 ns (tt), +0.066 ns (ff) | sign-off run |
| Setup and hold slack, shift | no negative slack | setup +14.912 ns, hold +0.147 ns (worst corners) | sign-off run |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 3.813 ns (miss), 0.757 ns (miss) | `make check-clock` |
| Gate arrival from the pin | 2.0 ns | 1.09 to 1.85 ns | `make check-clock` |
| Gated share of clk_core flops | at least 85% | 89.0% | `make check-gating` |
| Other domains insertion, skew | 3.5 ns, 0.8 ns | clk_smp 3.221, 0.405 ns; clk_lnk 1.899, 0.228 ns; clk_ring 2.399, 0.653 ns | `make check-clock` |
| Static IR drop | 3% per rail | 0.22% (3.97 mV) | sign-off run |
| Power (typical, workload) | none | 78.9 mW, 47.5 mW of it in the SRAMs | sign-off run |
| DRC, LVS, antennas | none | 0, clean, 1 net | sign-off run |

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, required), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3, with sky130A and its SRAM macros under `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state simulation, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid and placement, a database in `build/<stage>/` after each stage |
| `make scan clock route finish` | scan stitching, the clk_core trunk and trees, routing with antenna repair, fill and GDS |
| `make check-backend` | the project's own checks of the final database: scan shift, clock tree, gated share and utilization, each also seen failing on a spoiled input |
| `make eco` | the timing ECO on the routed database (not yet in the chain to the final database, see Open) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the project's own checks, and the whole sign-off run, which records its figures in `runs/signoff.csv`; about three hours on 8 threads, outside CI |
| `signoff run signoff/csc_reduction.toml -D stage=place --only crossings` | one group of sign-off checks on an earlier stage's database, while working |

A stage is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `csc_pkg.sv` sets `STRIPS` |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the reference model, and the cases that `model/make_cases.py` generates |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | the flow on Yosys and OpenROAD, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, units, verification, design review, trunk record (`trunk.rst`) |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
