.. ============================================================================
.. rtl_freeze.rst   RTL freeze and the outline it sets
.. ============================================================================

=======================
Run record: RTL freeze
=======================

The RTL is frozen at commit bb89d6c. Its last changes came from clock-tree
timing at the slow corner in the functional mode: the realigners' output
clock-gate enable (-3.27 ns), the read requester's pointer (-2.08 ns) and
the load enable of the active configuration (-2.82 ns). Later RTL changes
need a reason from a report, a review or a failing test.

The outline is measured at global placement of the frozen RTL with scan
flops, before the clock tree, by ``scripts/check_floorplan.tcl`` on the
database ``3_3_place_gp.odb`` of the committed flow on 8 threads (run B of
the routing record, whose layout is the one signed). Timing-driven global
placement buffers long nets as it goes, so buffers are counted apart, and
utilization is given without them as the specification defines it. The
table below gives the figures.

=================================  ======================
Figure                             Value
=================================  ======================
Macro area                         1,378,934 um2
Standard-cell area, scan flops     1,127,905 um2
Buffers at global placement        111,348 um2
Utilization                        52.1% (54.4% with buffers)
Core                               2,571.84 x 1,871.10 um
Core area                          4.812 mm2
Aspect ratio                       1.375
Channels, band gaps                148.9 um, 31.7 um
Scan flops                         11,654 in 8 chains of 1,456 and 1,457
=================================  ======================

``flow/outline.tcl`` derives the outline from the synthesized netlist, so
the same RTL gives the same core. The sign-off configuration holds it as two
goals: a core area of at most 4,812,200 um2 and an aspect ratio of 1.2 to
1.4. The locked limits carry no outline, and the goals do not replace one.

The same check failed ``keep_outs/cells`` on this database, with 446 cells
in halos or band gaps, because global placement does not legalize. It is
judged on the legalized database.

Change after freeze: crop compares one cycle ahead
==================================================

The whole sign-off on the routed layout missed setup in ``func`` and
``bist`` at the slow corner by -1.04 ns on 70 endpoints. Its worst path ran
from ``u_input_port.sol_q`` through the word index select, the crop window
compares of the input port and the realigner's emit logic into
``g_write[1].u_crop_realign.out_valid``, with 8.6 ns of data path and cells
placed from x = 352 um to x = 1,199 um. One W0 cycle held the select, about
twelve gates of compare chain and the emit, across the die.

The input port now makes each panel's crop compares and crop line and word
differences in the cycle before the word reaches W0, on the counters' next
values and on the bounds that load with the word, and registers the results
beside the port registers. ``config_cdc`` gives those bounds one cycle ahead
and sums the crop's end from the held copy at the shadow load. The realigners
are now reached from W0 registers through at most a few gates. The outputs
of ``pilotfish_spl`` are unchanged cycle for cycle, and no latency, document
of the ports or test changed.

The identity was proved with SymbiYosys (smtbmc, Yices) on two miters of the
frozen and the new module. For ``input_port``, with the bounds modelled as
registers that load given next values, every output is equal from the first
edge on, except that crop first, last, line and word may differ while
``rst_n`` is low. A bounded check of 24 cycles passed, and k-induction closed
at depth 4. For ``config_cdc``, with ``HCLK`` tied to ``clk_core``, every
output and the old bounds registers are equal, and the next values equal the
reset values while ``rst_n`` is low. k-induction closed at depth 3. The two
clocks running apart was not proved, and the top level was not proved as a
whole. Mutants planted in each new module made its miter fail.

The table below gives Yosys figures (read_slang, the flow's area ABC script,
slow Liberty) for the two changed modules and for them with the three
realigners. Times are from OpenSTA on that netlist, without wires or clock
tree.

==========================================  ===============  ===============
Figure                                      Frozen RTL       This change
==========================================  ===============  ===============
``input_port`` cells (flip-flops)           1,016 (137)      2,107 (236)
``config_cdc`` cells (flip-flops)           11,959 (2,694)   12,435 (2,778)
Both with the realigners, cells             14,820           16,377
Worst path into a realigner register        4.19 ns, sol_q   1.23 ns, flush
                                            to out_valid     to out_valid
Worst path within ``clk_core``              4.19 ns          5.53 ns,
                                                             valid_q to
                                                             crop_line
Worst path from the stream control inputs   5.5 + 0.11 ns    5.5 + 1.55 ns
==========================================  ===============  ===============

The long compare chain now ends at the W0 registers. It starts at
``valid_q`` and ``sof_q`` through the bounds' load enable in ``config_cdc``,
about 32 cells deep, and its length on the die depends on where that load
enable is placed. ``in_sol`` and ``in_sof`` pass through about four gates
and a fan-out tree inside the input budget. The sign-off
``lock,design,bench,coverage,mutants`` passed on this RTL: every bench run,
98.9% of lines and 96.2% of branches, and 26 of 30 and 17 of 20 mutants.
Synthesis, layout, crossings and timing of the whole design were not rerun
for this change.
