.. ============================================================================
.. signoff.rst   whole sign-off run on the routed layout
.. ============================================================================

===========================
Run record: whole sign-off
===========================

The layout is run D3 of the routing record: the RTL frozen at bb89d6c, the
flow of commit 794e439 on 8 threads, global routing without overflow and
detailed routing with no violation after 16 passes. ``signoff run
signoff/pilotfish_spl.toml --record`` ran every check on its GDS, database
and synthesized netlist, with ``func``, ``shift`` and ``bist`` timed at the
slow, typical and fast corners, and power and static drop from
``test=virus``. Its verdict is SIGNOFF OPEN, with 26 checks passed and
antenna, slack and electrical open, each in ``signoff/pending``; the run
wrote its main figures to ``signoff.csv``. The figures below are that
run's. ``signoff/summary.txt`` holds its status lines, and
``signoff/setup_func_slow.txt`` and ``signoff/hold_shift_slow.txt`` its
worst setup and hold paths.

1. Passed
=========

lock, design, size, bench, coverage, mutants, gatesim (the bench on the
final netlist), equiv and rtl (the final netlist against the synthesized one
and the RTL), structure, crossings, placement, macros, grid, corners,
parasitics, sdc, exceptions, clocks, constrained, routing (the router's own
checker finds no violation and no short), drc (the kit's deck), lvs, power,
ir and goals.

============================================  ==========================
Figure                                        Value
============================================  ==========================
Power in the virus window                     111.28 mW (47.12 in clocks)
Static drop, worst rail                       3.74 mV, 0.312% (limit 1.6%)
Input throughput, virus run                   4.0 pixels a cycle
Core area                                     4.8122 mm2, aspect 1.375
============================================  ==========================

2. Open
=======

=============  =============================================================
Check          Misses
=============  =============================================================
slack          Setup in func and bist at the slow corner, -1.04 ns on 70 of
               24,952 endpoints, from ``u_input_port.sol_q`` to the
               realigners' ``out_valid``. Hold in shift, -1.02, -0.63 and
               -0.44 ns at the slow, typical and fast corners on 629 to 635
               endpoints, all from ``u_config_cdc.copy`` (HCLK) into
               ``u_config_cdc.shadow`` (clk_core). The other 58 items pass,
               among them hold in func and bist at every corner.
electrical     Slew over 0.75 ns on 958 pins at the slow corner in func and
               bist (75 typical, 11 fast), worst 2.08 ns at the GATE pins of
               slot 2's data clock gate and its copies. 15 macro ``A_DOUT``
               pins over their 64 fF (worst 109 fF). The first tree buffers
               below the two south taps drive 16 loads, against a fanout of 8.
antenna        90 nets, worst ratio 475 against 200.
=============  =============================================================

The shift-mode hold misses follow from the clock trees. In shift both
clocks come from one tester clock and every path between them is timed.
HCLK's tree reaches its registers about 1.2 ns before clk_core's does, so a
copy register's new value reaches its shadow register before clk_core's
edge there. Balancing HCLK's taps to clk_core's latency is the fix. The
at-speed constraints that the flow repairs with leave hold between the two
clocks untimed, which is right for ``func`` and why the flow did not see
them.

The slew misses sit on the enables of clock gates that were copied into
several regions: one enable net now runs to every copy. Repair after global
routing left them, and the ECO stage that would repair them on the routed
database does not yet finish its routing (``flow/eco.tcl``, pending row
``eco_stage``).

3. The project's own checks on the layout
=========================================

``make scripts-check`` on the same layout:

=======================  ===================================================
Check                    Result
=======================  ===================================================
Scan shift               8 chains of 1,456 and 1,457 flops, each with one
                         lockup latch, shift in order on the final netlist
Memory BIST              March C- passes on all 12 macros
Four-state check         No control output unknown after reset
TopMetal2 spacing        5.000 um smallest gap, at least 5 um
Floorplan                Every target passes; 52.3% utilization without
                         buffers, 58.2% with them
Clock report             Clock-path slew 0.203 ns worst (slow), 0.151 ns
                         (fast), none over 0.75 ns. Macro lead 0.86 to
                         1.15 ns at the slow corner, over 1.0 ns on all 24
                         pins; 0.363 ns and up at the fast corner, all pass
Drop maps                VDD 3.74 mV, VSS 3.48 mV worst (4.68 and 4.35 mV at
                         1.25 times the power, against 24 mV)
=======================  ===================================================

The drop maps are in ``drop/``: ``run_b_*`` from run B's layout (before the
clock tree changes of run D3 and the new channel heights) and ``run_d3_*``
from this one, both at the power of the sign-off run's virus workload and
on the same colour scale. Run B's worst drop was 3.93 mV on VDD and 3.65 mV
on VSS.
