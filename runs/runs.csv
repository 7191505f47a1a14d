run,stage,strips,cells,cell_area_um2,clk_core_wns_ns,tns_ns,hold_ns,overflow,drc_count,record
stand-in fences,global_place,,45418,,,,,,,fences_keepout.rst
synthesis 32 strips,synth,32,64193,668968,,,,,,synthesis.rst
synthesis 24 strips,synth,24,59034,620219,,,,,,synthesis.rst
scan_en repair,place (stopped in repair_design),32,,,,,,,,scan_enable_repair.rst
place 1,place,24,,654473,-2.368,-19.59,0.20,,,placement.rst
place 2,place,24,61913,658304,-1.267,-3.458,0.200,0.0981,,placement.rst
read strips,place (GPL-0304 then DPL-0033),24,,,,,,,,sram_read_registers.rst
place 3,place,24,61799,656879,0.361,0,0.244,0.0996,,placement.rst
place 4 (standard ABC mapping; packer record registers),place,24,40803,640219,0.660,0,0.215,,,synthesis_mapping.rst
place 5 (ring answer qualified),place,24,40874,640430,-0.268,-0.268,0.242,,,place_pedestal_read.rst
place 6 (pedestal read registered; padded second pass),place (crashed in checkPadding),24,,,,,,,,place_pedestal_read.rst
place 7 (tie cells not padded),place,24,40914,641174,0.217,0,0.236,,,place_pedestal_read.rst
clock trial (third placement copy; trunk and leaf trees),clock,24,59034,,0.160,0,0.051,,,clock_trial.rst
clock on the final placement (scan and trees),clock,24,40914,,0.000,0,0.051,,,clock_trial.rst
route (first routed database; antenna repair in a session of its own),route,24,40914,,,,,0,,first_signoff.rst
synthesis keeping every register,synth,24,40941,,,,,,,first_signoff.rst
place 8 (pins off the grid stacks and above the FIFO SRAMs),place,24,40941,649878,-0.305,-0.378,0.176,,,first_signoff.rst
clock 3 corners (buf_16 trunk and far taps; padding to the skew target),clock,24,40941,,0.029,0,0.054,,,clock_insertion.rst
gates on the trunk (trial; route stopped),clock,24,40941,,0.002,0,0.054,12,,clock_insertion.rst
route 3 (final),route,24,40941,,0.008,0,0.105,0,0,signoff_final.rst
eco 1 (ports buffered; 69 clock nets split; six tap nets left open),eco,24,40941,,0.169,0,0.067,,,signoff_final.rst
route trial on the first RTL (repair after the diodes stopped on EST-0104),route (stopped),24,40941,,0.022,0,0.117,0,,closure.rst
place 9 (record queue of eight; FIFO SRAM top edge on a gcell boundary; final run),place,24,41380,660228,-0.151,-0.447,0.228,,,closure.rst
clock 4 (gates on the trunk; free-running trees by region; clusters of 24 within 80 um; final run),clock,24,41380,,0.001,0,0.069,,,closure.rst
route 4 (final run),route,24,41380,,0.013,0,0.099,0,0,closure.rst
clock trial padding the other clocks on placement parasitics (clk_ring to 3.83 ns; stopped),clock,24,41380,,0.001,0,0.071,,,closure.rst
eco 2 on the first pass's routed database (rule nets freed; routing check clean),eco,24,40941,,0.169,0,0.067,,0,closure.rst
eco 3 (first build of the final run: clkbuf_1 repair buffers left 33 slew pins; pads unconnected to the grid),eco,24,41380,,0.029,0,-0.003,,0,closure.rst
eco 4 (final: repair buffers of drive 4 or more; 7 slow nets split; 18 clock pads),eco,24,41380,,0.029,0,0.001,,0,closure.rst
"sign-off 2 (final run; 28 checks pass, goals fails on the die area)",signoff,24,41372,703073,0.026,0,0.030,,0,closure.rst
run B route (die set to 2740 x 2280 um; global route then detailed route),route,24,41380,,-0.100,-0.117,0.108,0,0,closure.rst
run B eco (clk_smp tree 1857 sinks from 2.517 to 3.757 ns extracted before padding),eco,24,41380,,0.009,0,0.068,,0,closure.rst
run B trial: second clkbuf_16 on the input of the clk_smp net round the FIFO SRAMs (latest clk_smp flop 3.913 ns extracted),eco,24,41380,,,,,,0,closure.rst
run B trial: clk_smp tree buffers moved to the middle of their pins (latest clk_smp flop 3.545 ns on global routes),clock,24,41380,,,,,,,closure.rst
run B trial: clk_smp trunk with a tree for each region (latest clk_smp flop 3.185 ns on global routes),clock,24,41380,,,,,,,closure.rst
sign-off run B (27 checks pass; clocks fails on one clk_lnk leaf at 170 ps; goals on a stale pending row),signoff,24,41372,705270,0.003,0,0.048,,0,closure.rst
run C clock (clk_smp trunk; two stretched leaf nets split; clk_core sinks 2.795 to 3.243 ns on placement parasitics),clock,24,41380,,0.118,0,0.063,,,closure.rst
run C route (global route then detailed route; clk_smp 2.152 to 3.097 ns extracted),route,24,41380,,-0.296,-0.305,0.108,0,0,closure.rst
run C eco (29 clock pads; setup +0.377 ns extracted before it; no setup or hold repair needed),eco,24,41380,,0.377,0,0.054,,0,closure.rst
sign-off run C (27 checks pass; electrical fails on one split net at 2.531 ns; clocks on one leaf at 177 ps),signoff,24,41372,704610,0.375,0,0.052,,0,closure.rst
run D route (new machine and empty build folder; same inputs and result as run C's route; read-strip leaf 653 um of wire),route,24,41380,,-0.296,-0.305,0.108,0,0,closure.rst
run D eco trial 1 (flow da1e841: the read-strip leaf left as not a leaf for its diodes; stopped),eco,24,41380,,,,,,,closure.rst
run D eco trial 2 (flow f7e677b: segmentation fault in the second antenna round after diodes were deleted at once),eco,24,41380,,,,,,,closure.rst
run D eco trial 3 (flow a620823: buffer chain on the tie net left 2383 um to three flops; stopped in the shift pass),eco,24,41380,,,,,,,closure.rst
run D eco (flow bd37585: tie net given two ties; read-strip leaf split; four SRAM clock buffers to clkbuf_8; no setup or hold repair needed),eco,24,41380,,0.377,0,0.055,,0,closure.rst
sign-off run D (SIGNOFF PASS; 29 checks pass; clock-pin slew 131.75 ps at tt; worst slew 0.81 ns at ss),signoff,24,41372,704394,0.375,0,0.053,,0,closure.rst
sign-off rebuild of 1.0 (clean checkout of 6e3a72f; SIGNOFF PASS; 29 checks; runs/signoff.csv unchanged),signoff,24,41372,704394,0.375,0,0.053,,0,strip_mask_eco.rst
mask edit trial 1 (mask after the charge register; setup -0.883 ns at placement; stopped),mask_eco,24,42710,,-0.883,-2.553,0.109,,,strip_mask_eco.rst
mask edit trial 2 (RSZ-3006 buffer before held start cells),mask_eco,24,42710,,,,,,,strip_mask_eco.rst
mask edit trial 3 (STA-0565 set_dont_use after the edits),mask_eco,24,42710,,,,,,,strip_mask_eco.rst
mask edit trial 4 (segmentation fault in the incremental global route after cells were deleted at once),mask_eco,24,42659,,0.377,0,0.098,,,strip_mask_eco.rst
mask edit trial 5 (detailed route from 81189 violations; stopped in its second pass at 78185),mask_eco,24,42659,,0.377,0,0.098,,81189,strip_mask_eco.rst
mask edit trial 6 (routed nets over new cells freed before the incremental global route; that route ran for over 70 minutes; ended with the session),mask_eco,24,42659,,0.133,0,0.109,,,strip_mask_eco.rst
mask edit trial 7 (the same nets freed after the incremental global route; ended by a machine restart in global route),mask_eco,24,42659,,0.133,0,0.109,,,strip_mask_eco.rst
mask edit trial 8 (clean 1.0 rebuild; incremental detailed route from 86797 violations; 69521 after its second iteration; stopped),mask_eco,24,42659,,0.133,0,0.109,,86797,strip_mask_eco.rst
mask edit trial 9 (every net routed again in detail on trial 8's guides; 115823 violations after the first iteration; stopped),mask_eco,24,42659,,0.133,0,0.109,,115823,strip_mask_eco.rst
mask edit trial 10 (new logic spread out of bins over 75%; stopped in its incremental global route),mask_eco,24,42659,,0.133,0,0.109,,,strip_mask_eco.rst
mask edit trial 11 (removed cells deleted at once; full global route with the 1.0 wires in place saw 22% less met1; stopped),mask_eco,24,42659,,0.133,0,0.109,,,strip_mask_eco.rst
mask edit trial 12 (every wire but the trunks' taken off first; global route overflow 68 after 50 extra iterations; GRT-0116),mask_eco,24,42659,,0.133,0,0.109,68,,strip_mask_eco.rst
mask edit trial 13 (removed cells deleted at once; every wire but the trunks' taken off; global overflow 68; detailed route 53327 to 2368 violations in 11 iterations at the die centre; ended with the session),mask_eco,24,42659,,0.133,0,0.109,68,2368,strip_mask_eco.rst
"mask edit trial 14 (1.0 read multiplexer kept; global overflow 0 and 4.98 Mum; detailed route 51746 to 0 violations in 33 iterations, twice; first result lost to an edit of the running route script, second to a repair_antennas crash)",mask_eco,24,,,0.133,0,0.109,0,0,strip_mask_eco.rst
"mask trial 15 (antenna repair as a stage of its own from the routed database: 1515 diodes without the crash, then DRT-1231 and, with that net freed, DRT-0206 on the clk_core trunk at 3202 violations)",mask_eco,24,,,,,,0,3202,strip_mask_eco.rst
"mask trial 16 (3146 diodes on the global routes before the detailed route; 24118 violations after six iterations, stopped)",mask_eco,24,,,,,,0,24118,strip_mask_eco.rst
"mask trial 17 (route pass of 04f76b3 by hand at 7 threads: clean after 25 iterations, then 1485 diodes and a whole new route, 27131 violations after two iterations, ended with the session)",mask_eco,24,,,,,,0,27131,strip_mask_eco.rst
"mask trial 18 (4930 diodes of 1.0 out and 5514 in on the global routes; 92370 then 65851 violations, stopped and reverted)",mask_eco,24,,,,,,0,65851,strip_mask_eco.rst
run E place (reset repair RTL of eaf5ee9; 1.0 flow scripts; empty build folder),place,24,41963,,-0.234,-0.458,0.222,,,reset_repair.rst
run E route (global route -10.404 ns before the stage's repair; 47095 violations to 0; 4318 diodes),route,24,41963,,-0.031,-0.048,0.110,0,0,reset_repair.rst
"sign-off run E (make signoff at aec7526: SIGNOFF PASS, 29 checks; clock-pin slew 128.85 ps at tt; clk_core 3.104 / 0.481 ns)",signoff,24,42107,706822,0.268,0,0.093,,0,reset_repair.rst
"sign-off run E with the reset bench cases (make signoff at a165aa9: SIGNOFF PASS, 29 checks; same figures; same six mutant survivors)",signoff,24,42107,706822,0.268,0,0.093,,0,reset_repair.rst
run F place (RTL of 5af3324: crossing round trip and test-mode ring input; 1.0 flow scripts),place,24,42137,,-0.471,-1.864,0.246,,,reset_timing.rst
run F route (global route -3.064 ns before the stage's repair),route,24,42137,,-0.057,-0.057,0.127,0,0,reset_timing.rst
"sign-off run F (make signoff at 787b8c9: SIGNOFF PASS, 29 checks; clk_core 3.237 / 0.585 ns; same six mutant survivors)",signoff,24,42129,706937,0.187,0,0.080,,0,reset_timing.rst
