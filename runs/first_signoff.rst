First sign-off run on a routed database
=======================================

The first database to pass detailed routing came from the placement of commit 8693f21 (40,914 cells), with the clock
stage of that time (clk_core insertion 4.306 ns on placement parasitics) and the route stage of commit 6a16eef. The
detailed router's first pass ended on 45,196 violations and reached none after 17 passes, in 41 minutes on 8
threads. 116 nets still broke an antenna rule. The database was filled and streamed to GDS, and the whole sign-off
ran on it (``signoff run signoff/csc_reduction.toml -D build=<trial folder>``). It was meant to find what the flow
still lacked before the final run, and each finding below led to a change that the next run carries.

Findings
--------

=============================================  ==============================================  =======================
Check and figure                               Cause                                           Change
=============================================  ==============================================  =======================
routing, lvs, drc: three south pins            the bottom row's VSS rail lies on the die's     the floorplan keeps the
(test_mode, ttc_trigger_number[19],            south edge, and every met4 strap drops a via    south pins 1 um clear
ttc_bunch_tag[9]) shorted to VSS on met2,      stack through met2 onto it, where the pins      of those stacks
four m2.2 spacing errors beside others         stand
gatesim (every run on the final netlist),      the chain's last flop drove scan_out directly,  scan_out passes an AND
power: "scan_out is 11 in functional mode"     and the interface specification holds it at 0   with test_mode
                                               outside test mode
slack: setup -3.858 ns at ss, link_ready to    link pins beside the output FIFO SRAMs, so the  the link pins start
the output FIFO; electrical: 626 fF on         nets ran round the macros (626 fF on a buf_2    20 um above the FIFO
link_ready                                     port driver)                                    SRAMs' top edge
rtl: 218 of 12,022 registers unmatched or      synthesis merged equal registers and recoded    synthesis keeps every
different (packer state machines, Gray         three state machines                            register and encoding
pointers, cluster heights)                                                                     (the rtl check then
                                                                                               passed on the netlist)
slack: hold -0.093 ns (tt), -0.058 ns (ff)     hold repaired at ss and ff only, with 0.05 ns   repair at tt too, with
on scan paths in functional mode                                                               0.1 ns
slack: hold -0.206 ns in shift mode (tt),      shift-mode hold repaired only at the clock      0.35 ns margin there,
clk_core to clk_lnk pointer synchronizers      stage, 0.1 ns on placement parasitics           and tt loaded
electrical: 2,304 pins over the 1 ns slew      antenna diodes added after repair_design, and   repair_design with 20%
limit at ss, most of them diode pins and       scan_en, a constant in functional mode, left    margins and scan_en
scan enables, by up to 0.12 ns                 unrepaired                                      free
antenna: 116 nets; a repair in a session of    the detailed router lost the access points of   antenna rounds in the
its own stopped with DRT-1231, and once the    two pins beside new diodes; the freed nets'     route stage's own
two nets were freed, left 512 shorts           rerouting did not converge                      session
sdc: no budget for scan_in and scan_out        the specification gives none                    budgets in the sign-off
                                                                                               configuration
=============================================  ==============================================  =======================

Passed on this database: lock, design, size, bench, coverage, mutants (30 of 30 and 15 of 20), structure, equiv,
placement, crossings, grid, macros, corners, exceptions and constrained, each with nothing left under its pending
row. Still open after the changes, because they depend on the trees of the final run: clocks (port registers of
clk_smp up to 1.16 ns from their mean, against 0.75 ns; three clock pins at 1,126 ps against 150 ps at tt).

The DRC deck took 35 minutes on two threads and found nothing but those four m2.2 errors; rule npc.2 beside the
unpadded tie cells did not occur here. The power and ir checks stopped with the bench's scan_out failure, so no power
figure came from this run.
