Final sign-off run
==================

The final database comes from the flow of commit 33299e8 (synthesis and placement of commit 409e81e, clock stage of
commit 50c11ba with the corners of 409e81e, route stage of 409e81e), built with ``make finish`` from the route stage.
The whole sign-off ran on it with ``signoff run signoff/csc_reduction.toml --out build/signoff/full --record -j 8``,
and ``runs/signoff.csv`` holds its figures. It ended on ``SIGNOFF OPEN``: 26 checks passed, antenna, clocks and electrical stay open
under their pending rows, and record wrote its 17 figures. The run took 26 minutes, most of it in the DRC deck.

Route stage
-----------

The global route had no overflow (18.0% of the resources used, 4.64 m of wire). Repair on the global routes at ss,
tt and ff took clk_core setup from -0.862 to +0.008 ns and clk_lnk from -0.303 to +0.027 ns, with hold at +0.105 ns.
The pre-route antenna repair left 22 nets, and the first detailed route (45,766 violations after its first pass)
reached none in 37 minutes on 8 threads. The three antenna rounds in the same session took the nets over their ratio
from 91 to 11, 2 and 1, each detailed route ending at zero violations.

Results
-------

=================================  ===========================================================================
Check                              Result
=================================  ===========================================================================
slack                              pass, worst setup +0.084 ns (func, ss), worst hold +0.066 ns (func, ff)
drc, lvs                           pass, 0 violations of the kit's deck (density not checked by the command)
routing                            pass, 0 router violations, no open or short, 3.52 m of signal wire
antenna                            open, one net at ratio 423.6 against 400
electrical                         open, slew over 1 ns at 580 pins (ss), capacitance at 2 flop outputs,
                                   49 ports without a buffer; no SRAM pin over its capacitance limit (R1)
clocks                             open, 152 clock pins over 150 ps at tt (worst 377 ps); port skew passes
crossings                          pass (R8), with the synchroniser list of commit 12bf8ef
power, ir                          pass, 78.9 mW at tt on the workload, 0.22% static drop
rtl, equiv, gatesim, structure     pass
=================================  ===========================================================================

Worst paths of each mode and corner, from ``scripts/timing_excerpts build/signoff/full``:

=====  ============  ======  =======  ==========  ===========================================  =================================================
Mode   Corner        Report  Check    Slack (ns)  Startpoint                                   Endpoint                                         
=====  ============  ======  =======  ==========  ===========================================  =================================================
func   ff_n40C_1v95  setup   setup    4.814       u_output_fifo.u_out_fifo[1].u_sram.u_macro   u_output_fifo.capture[53]$_DFF_P_                
func   ff_n40C_1v95  hold    removal  0.066       g_crossing[1].core_request_n$_DFFE_PN0N_     u_packer.fifo_commit_words[1]$_DFFE_PN0P_        
func   ss_100C_1v60  setup   setup    0.084       link_ready (input port clocked by clk_lnk)   u_output_fifo.last_position[8]$_DFFE_PN0P_       
func   ss_100C_1v60  hold    removal  0.208       g_crossing[1].core_request_n$_DFFE_PN0N_     u_packer.fifo_commit_words[1]$_DFFE_PN0P_        
func   tt_025C_1v80  setup   setup    3.767       link_ready (input port clocked by clk_lnk)   u_output_fifo.last_position[8]$_DFFE_PN0P_       
func   tt_025C_1v80  hold    removal  0.093       g_crossing[1].core_request_n$_DFFE_PN0N_     u_packer.fifo_commit_words[1]$_DFFE_PN0P_        
shift  ff_n40C_1v95  setup   setup    17.372      scan_in[5] (input port clocked by scan_clk)  u_layer[5].u_region.u_capture.hold[179]$_DFFE_PP_
shift  ff_n40C_1v95  hold    hold     0.147       u_registers.answer_data[21]$_DFFE_PN0P_      u_ring.answer_word[21]$_DFFE_PP_                 
shift  ss_100C_1v60  setup   setup    14.912      scan_in[5] (input port clocked by scan_clk)  u_layer[5].u_region.u_capture.hold[179]$_DFFE_PP_
shift  ss_100C_1v60  hold    hold     0.693       u_registers.answer_data[21]$_DFFE_PN0P_      u_ring.answer_word[21]$_DFFE_PP_                 
shift  tt_025C_1v80  setup   setup    16.662      scan_in[5] (input port clocked by scan_clk)  u_layer[5].u_region.u_capture.hold[179]$_DFFE_PP_
shift  tt_025C_1v80  hold    hold     0.288       u_registers.answer_data[21]$_DFFE_PN0P_      u_ring.answer_word[21]$_DFFE_PP_                 
=====  ============  ======  =======  ==========  ===========================================  =================================================

Own checks on the same database: ``make scan-shift`` passes through all eight chains (12,203 flops) and
``make scan-shift-broken`` fails the cut chain; ``make check-clock`` gives clk_core insertion 3.813 ns and skew
0.757 ns (both miss), gates 1.088 to 1.848 ns, clk_smp 3.221 ns; ``make check-gating`` 89.0%; ``make
check-utilization`` 46.8% of the core less the keep-out.

ECO stage
---------

``make eco`` extracts each corner in a session of its own, lists the clock nets whose pins see more than 135 ps at
tt, and then, on the routed database with the three SPEF files, buffers the ports, splits the listed nets onto copies
of their drivers, repairs slew, capacitance and timing, frees the changed nets and routes them again. Its first full
run (15 input and 51 output buffers, 69 clock nets split, 536 nets rerouted, three antenna rounds) brought the
electrical items to 106 slew and 8 capacitance pins and the clock-pin slew to 18 pins, and the own clock check to
3.631 ns of insertion and 0.579 ns of skew. But six clk_core tap nets, which carry the trunk's double-width rule and
were not among the freed nets, came out open with 19 minimum-area errors on met3 and met4. The sign-off run on it
reported them under routing and parasitics and was stopped there. The ECO stays outside the chain to the final database until the tap nets are
protected. The first attempt also named each new clock driver like its net, which Verilog readers refuse. A one-off rename
gave that database the ``*_copy`` names that the script now gives.
