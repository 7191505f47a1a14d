clk_core insertion delay
========================

The plan budgets 1.45 ns from the pin to the farthest gate, 0.40 ns for the gate and 1.3 ns for the leaf tree, 3.15
ns in all against the 3.5 ns limit. The measured insertion has stayed between 4.3 and 4.5 ns at ss_100C_1v60 in
every run. This record gives the cause and the attempts, which all ran flow/clock.tcl on placed databases of the
project's flow, with placement parasitics unless noted.

A launch path to a readout flop, after the global route of the first full run (late, with the 5% derate)::

     1    0.020    0.166    0.129    0.129 ^ clk_core (in)
     5    0.255    0.396    0.540    0.669 ^ clk_core_repeater_0/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.283    0.437    0.695    1.364 ^ clk_core_repeater_1/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.034    0.119    0.469    1.833 ^ clk_core_tap_packer/X (sky130_fd_sc_hd__clkbuf_8)
     1    0.006    0.076    0.329    2.161 ^ u_gate_readout.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     1    0.009    0.095    0.221    2.383 ^ clk_core_pad_4/X (sky130_fd_sc_hd__clkbuf_2)
     4    0.262    0.407    0.507    2.890 ^ clkbuf_0_clk_readout/X (sky130_fd_sc_hd__clkbuf_16)
    14    0.115    0.199    0.526    3.416 ^ clkbuf_2_1__f_clk_readout/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.009    0.152    0.477    3.893 ^ clk_core_pad_140/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
    18    0.077    0.144    0.344    4.238 ^ clkbuf_leaf_12_clk_readout/X (sky130_fd_sc_hd__clkbuf_16)

At this corner a clkbuf_16 takes 0.35 to 0.55 ns even on a light load, and each repeater drives 1.2 to 1.4 mm of
trunk, so the trunk and a tap cost about 1.8 ns before the gate. Below the gate the tree builder needs a root and at
least two more levels for 600 to 1,200 flops. With the pads that balance the trees, the path has ten cells. The plan's
budget assumed about 0.3 ns a repeater and 0.4 ns for a gate with its wire.

======================================================  ==================  ==================
Attempt (layer 2 tree, mean late arrival at the flops)  Before              After
======================================================  ==================  ==================
One repeater at the pin instead of two                  4.43 ns             4.43 ns
clkbuf_16 taps instead of clkbuf_8                      4.43 ns             4.38 ns
Tree builder's cluster size 30 to 60, diameter 120 to   4.43 ns             4.41 to 4.57 ns
300 um, buffer distance 300 to 400 um (six runs)
Root buffers beside their gates                         4.43 ns             4.01 ns
======================================================  ==================  ==================

A single repeater left the far taps a slower edge, which took back what the second repeater cost. Larger taps and
the tree builder's settings moved the figure by less than 0.1 ns. Only the root buffers beside their drivers helped,
and the flow keeps that. The balancing then adds delay to every tree up to the slowest one, so that the skew is met
at the cost of insertion.

================================  ============  ============  ============
Figure (placement parasitics)     Limit         Trees alone   Balanced
================================  ============  ============  ============
clk_core insertion                3.5 ns        4.34 ns       4.31 ns
clk_core skew                     0.6 ns        0.80 ns       0.28 ns
Latest gate arrival               2.0 ns        2.15 ns       2.15 ns
================================  ============  ============  ============

The first column is the earlier database of the project's flow (62,000 cells) with trees padded only as a whole, whose
free-running tree alone spread over 0.80 ns. The second is the current one (12,012 flops), with the flop groups
padded as well. The insertion and the arrival at the layer 1, 2 and 5 gates (2.01 to 2.15 ns) remain open. Meeting
them would take fewer cells between the pin and the flops, such as gates placed nearer their trunk taps or one
tap level fewer, which departs from the plan. Both are measured in the next section.

Trunk, tree and balancing changes
---------------------------------

These trials ran on the scan database of the second back-end run (build/backend/run2/scan), each in a folder of its
own under build/clock_trials, and were measured with scripts/check_clock_tree.tcl or the same arrivals printed by the
stage. The floor runs (f0 to f16) stop after the trees are built and moved, before any padding, so they give the
slowest unpadded path that sets the insertion. The full runs (t1, t2) go on through padding and repair.

In the starting database the layer 2 gate and its latest flop saw these late arrivals. Each clkbuf_16 costs 0.3 to 0.6
ns at this corner, and the path has seven cells below the pin. The balancing then lifted every flop group to the
latest one, with 948 pads, which took the insertion from 4.21 to 4.31 ns.

=====================================  ===========================  ===========================
Layer 2 path, late arrival             build/backend/run2           build/clock_trials/t2
=====================================  ===========================  ===========================
Repeater 0 input                       0.129 ns                     0.164 ns
Repeater 1 input                       0.776 ns                     0.782 ns
Repeater 1 output                      1.386 ns                     1.325 ns
Tap output                             2.106 ns (clkbuf_8)          1.911 ns (buf_16)
Gate clock pin                         2.150 ns                     1.954 ns
Gate output                            2.573 ns                     2.331 ns
Root, branch and leaf buffer outputs   3.029, 3.522, 4.169 ns       2.731, 3.288, 3.750 ns
Latest flop of the tree                4.170 ns (one pad)           3.752 ns (no pad)
=====================================  ===========================  ===========================

The fixes that flow/clock.tcl now carries are these:

- The trunk repeaters are buf_16. Over the 1.1 mm east leg this is 0.07 ns faster than a clkbuf_16, and without it
  no tap size brought the layer 2 gate under 2.0 ns (2.03 ns at best). This departs from the plan, which names
  clkbuf_16.
- Gates 400 um or more from the trunk and 2 mm or more along it (layer 1, 2 and 5) get a buf_16 tap. The other taps
  stay clkbuf_8, since a larger tap on every gate loads the east leg and made layer 2 later again.
- clock_tree_synthesis clusters up to 30 flops within 100 um.
- The clk_core tree buffers below each root are moved to the mean position of their driver and loads, in three
  passes from the leaves up. This took the free-running tree's latest flop from 4.04 to 3.78 ns.
- The trees are padded only up to 0.45 ns below the latest unpadded sink, and no pad takes a sink within 0.05 ns of
  it. The pad delays are now the ones measured in front of a leaf buffer.

=================================  ==================  ========================  ========================
Figure (placement parasitics)      Limit               build/backend/run2        build/clock_trials/t2
=================================  ==================  ========================  ========================
clk_core insertion                 3.5 ns              4.306 ns                  3.782 ns
clk_core skew                      0.6 ns              0.284 ns                  0.447 ns
Layer 1, 2 and 5 gate clock        2.0 ns              2.014, 2.150, 2.041 ns    1.851, 1.954, 1.884 ns
Latest gate clock                  2.0 ns              2.150 ns (layer 2)        1.956 ns (readout)
clk_smp insertion and skew         3.5 ns, 0.8 ns      3.661 ns, 0.539 ns        3.449 ns, 0.731 ns
clk_lnk insertion and skew         3.5 ns, 0.8 ns      1.915 ns, 0.138 ns        1.915 ns, 0.161 ns
clk_ring insertion and skew        3.5 ns, 0.8 ns      2.306 ns, 0.516 ns        2.390 ns, 0.676 ns
Pads (trees, flop groups)                              8, 948                    2, 14
Setup WNS clk_core, worst hold     0 ns, 0 ns          0.000 ns, 0.051 ns        0.247 ns, 0.054 ns
Shift-mode hold buffers, slack                         93, 0.097 ns              31, 0.103 ns (t2s)
Stage run time                                         286 s at 8 threads        171 s at 4 threads
=================================  ==================  ========================  ========================

All gates now meet 2.0 ns, with 0.044 ns to spare at the layer 2 and readout gates. The clk_core insertion still
misses by 0.28 ns. The latest sinks are the layer 3 tree (3.782 ns) and the free-running flops beside the output FIFO
(3.781 ns), which hang four buffer levels below the root at the trunk corner, and the layer 2 and 4 trees follow at
3.752 ns. The clk_smp tree meets its limits with 0.05 ns and 0.07 ns to spare.

=================================================================  =========================================
Attempt (floor runs, latest unpadded sink unless noted)            Result
=================================================================  =========================================
Starting flow (f0)                                                 gates up to 2.150 ns, free 4.206 ns,
                                                                   layer 2 4.070 ns
clkbuf_16 taps, clusters of 30 within 100 um (f1)                  gates 2.139, free 4.056, layer 2 3.959,
                                                                   clk_smp 3.449 ns
Clusters of 50 within 150 um (f2, f4)                              free 3.981, layer 2 4.065 ns,
                                                                   clk_smp skew 0.771 ns
Clusters of 20 or 25 within 100 um (f9, f14, f15)                  up to 0.13 ns worse than 30 within 100 um
Clusters of 30 within 150 um (f10)                                 clk_smp 3.543 ns
-balance_levels (f16)                                              no change
Gate beside its tap on the trunk (f5), departs from the plan       gates 1.963, layer 2 4.014 against 3.959
Gate on the trunk with no tap (f6, f13), departs twice             gates 1.539, layer 2 3.620, free 3.785 ns
buf_16 repeaters, buf_16 taps for layer 1, 2 and 5 (f7)            gates 1.956, layer 3 3.782, free 4.042 ns
The same with the new padding, full run (t1)                       insertion 4.042 ns, skew 0.448 ns
Buffers of every tree moved, not only clk_core's (f11)             clk_smp 3.567 ns, clk_ring skew 0.756 ns
Free-running root moved to its loads, larger free tap (f12)        free 3.795 to 3.887 ns, against 3.781
Leaf buffers clkbuf_8 or clkbuf_4 (t2)                             clk_core 3.82 to 3.97 ns
Repeater 1 moved east to x = 700 to 1,300 um (run2)                latest gate 0.01 to 0.23 ns later
Near taps on repeater 0, repeater 1 further east (run2)            latest gate 0.03 to 0.09 ns later
Tap moved along its wire towards the gate (run2)                   layer 1 and 2 gates 0.02 to 0.11 ns later
Second clock_tree_synthesis call for the free-running tree (f8)    fails in characterization (CTS-0065)
=================================================================  =========================================

The rows marked run2, f12 and t2 were tried in place on that database (build/backend/run2/clock or the trial's own),
with the figures from estimate_parasitics. None of the variants tried brings the clk_core insertion under 3.5 ns.
Removing the gate taps gained about 0.25 ns on the gated trees but left the free-running tree at 3.785 ns, so the
plan's tap structure is kept. The figures here come from placement parasitics only. The margins at the gates and at
clk_smp must be checked again after the route and extraction.

A trial of gates on the trunk
-----------------------------

After the changes above, the flow's own clock stage on the final scan database (10,034 clk_core sinks, build folder of
the final run) gave 3.888 ns of insertion on placement parasitics, and 3.813 ns with a skew of 0.757 ns once routed
and extracted at ss (scripts/check_clock_tree.tcl on the routed database). The latest trees were the free-running
one, whose 1,098 flops lie all over the die five buffer levels below their tap, and the gated trees behind the second
repeater. A gated path has seven cells below the pin: two repeaters, a tap, the gate and three tree levels, each 0.4
to 0.6 ns at this corner.

A trial stage (a copy of flow/clock.tcl, run on a copy of that scan database) took two cells off the gated paths and
split the free-running branch:

- Every gate sits beside the first trunk section, ahead of the second repeater, at the point nearest its fence corner,
  and takes its clock straight from the trunk. The root of its tree stands beside it and drives the wire into the
  fence, up to 1.6 mm for layer 2.
- Each fence that holds free-running flops gets a buf_4 tap and a tree of its own (eight trees).
- The second repeater stands 1,300 um along the trunk and drives only the free-running taps and the clk_lnk test tap.
- Every tree root is a buf_16.

It departs from the plan in three points: no gate has a tap buffer, no gate sits at its region's corner, and the
free-running flops hang on eight taps instead of one branch. On placement parasitics it met every clock target:

=================================  ==================  ========================  ========================
Figure (placement parasitics)      Limit               Committed stage (t0)      This stage (t2)
=================================  ==================  ========================  ========================
clk_core insertion                 3.5 ns              3.888 ns                  3.268 ns
clk_core skew                      0.6 ns              0.424 ns                  0.434 ns
Gate clocks                        2.0 ns              1.145 to 1.953 ns         0.703 to 0.776 ns
Free-running flops                                     3.474 to 3.888 ns         2.834 to 3.148 ns
clk_smp insertion and skew         3.5 ns, 0.8 ns      3.511 ns, 0.377 ns        3.493 ns, 0.377 ns
clk_lnk insertion and skew         3.5 ns, 0.8 ns      1.931 ns, 0.210 ns        1.909 ns, 0.210 ns
clk_ring insertion and skew        3.5 ns, 0.8 ns      2.490 ns, 0.603 ns        2.469 ns, 0.603 ns
Pads (trees, flop groups)                              4, 15                     10, 1
Setup WNS clk_core, worst hold     0 ns, 0 ns          0.029 ns, 0.054 ns        0.002 ns, 0.054 ns
Shift-mode hold buffers, slack                         11,167, 0.294 ns          11,209, 0.294 ns
Setup WNS, hold after shift pass   0 ns, 0 ns          0.003 ns, 0.036 ns        -0.004 ns, 0.036 ns
Stage run time at 4 threads                            179 s                     162 s
=================================  ==================  ========================  ========================

The route stage then failed on it. The first global route overflowed on 12 edges in the gcell row over the output
FIFO SRAMs' top edge, where a free-running tree net crossed, and with that overflow allowed, the global routes gave
-1.105 ns of clk_core setup slack before repair (-0.862 ns with the flow's stage), whose repair had not ended after 20
minutes. The trial was stopped there, so the structure is not in the flow, and its script is not in the repository.
Taking it up needs the FIFO SRAMs' top edge moved onto a gcell boundary (0.8 um lower), which changes the floorplan,
and a setup repair of the longer gate enable paths (the enables now travel about 1.3 mm to the gates by the west
corridor).

=================================================================  =========================================
Attempt (floor runs, latest unpadded sink unless noted)            Result
=================================================================  =========================================
Gates on the trunk, no tap, free-running flops by fence (p1)       free 3.160, layer 2 3.686 ns
Free-running flops on three taps only (p2)                         free 3.547 ns (the controller tree spans
                                                                   the die)
Gates at the trunk point of their fence middle (n3)                layer 2 3.726, layer 1 3.591 ns
Second east leg at y = 762 um for the south row (n4)               south gates 1.64 to 1.69 ns, layer 2
                                                                   3.742, packer 3.638 ns
No second repeater (p4)                                            gates at 1.32 ns, layer 2 3.745 ns
SRAM clock pins on a leaf buffer of their own (p5)                 up to 0.035 ns later
Gates at their fence corner, each on a branch driver (n6, n7)      layer 1 3.37, packer 3.43, layer 2 3.71 ns
Branch drivers, the south row's from the west corridor (n8 to t1)  layer 2 3.518, layer 5 3.527, clk_smp
                                                                   3.511 ns (full run t1)
Clusters of 40 within 140 um, of 24 within 80 um (n9, n10)         layer 2 0.03 ns earlier, packer 0.11 ns
                                                                   later; all later
Second repeater at 1,200 um (n13)                                  layer 2 0.04 ns earlier, layer 3 behind
                                                                   the repeater and 0.44 ns later
Gates on the trunk, north row behind the second repeater (k1)      layer 5 3.701 ns (full run)
Free-running taps also ahead of the second repeater (k3)           3.307 against 3.265 ns (full runs)
Functional repair with a 0.05 ns setup margin (t6)                 0.021 ns, then -0.004 ns after the shift
                                                                   pass, as without it
buf_16 roots on clk_core only (t3)                                 clk_smp 3.511 ns
=================================================================  =========================================
