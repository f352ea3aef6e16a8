.. ============================================================================
.. signoff_partial.rst   sign-off groups run on the first routed layout
.. ============================================================================

=============================================
Run record: sign-off groups on the first GDS
=============================================

The first routed layout (run B of the routing record, flow of commit
f771046, RTL bb89d6c, 8 threads) was checked with two partial runs of the
sign-off command from the project root, on the pending list of commit
70a8513:

    signoff run signoff/pilotfish_spl.toml --only placement,macros,grid,routing,antenna,goals -j 3
    signoff run signoff/pilotfish_spl.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4

Their result lines are kept in ``signoff_partial/layout.txt`` and
``signoff_partial/timing.txt``, cut from the command's output. Placement,
macros, grid, corners, parasitics, sdc and exceptions passed; they failed
only on their pending rows, which were then removed. Routing, antenna,
slack, clocks, electrical and constrained fail with the figures now in the
pending list. The whole run (gatesim, equivalence, crossings, power, drop,
DRC and LVS) was not made.

Most timing and clock failures trace to two realigner clock gates that
repair cloned although gate cloning was turned off: the clones have no clock
and drive 83 and 72 flops with no tree below them, so 155 flops are
unclocked, 420 endpoints unconstrained, and 4 of 8 scan chains fail the
project's scan shift simulation on the final netlist. Memory BIST passed on
all twelve macros on the final netlist (``scripts/bist_sim``), and
TopMetal2 spacing passed with a smallest gap of 5.000 um
(``scripts/tm2_spacing``).
