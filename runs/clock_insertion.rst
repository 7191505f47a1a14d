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

=====================================================  ==================  ==================
Attempt (layer 2 tree, mean late arrival at the flops)  Before              After
=====================================================  ==================  ==================
One repeater at the pin instead of two                 4.43 ns             4.43 ns
clkbuf_16 taps instead of clkbuf_8                     4.43 ns             4.38 ns
Tree builder's cluster size 30 to 60, diameter 120 to  4.43 ns             4.41 to 4.57 ns
300 um, buffer distance 300 to 400 um (six runs)
Root buffers beside their gates                        4.43 ns             4.01 ns
=====================================================  ==================  ==================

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
tap level fewer, which departs from the plan and has not been tried.
