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

Change after freeze: line start and writes after a jam
======================================================

The crop-change cases of ``test=apply`` found two faults at the ports that
the frozen RTL has as well (design review, F8 and F9). The bench reported
them as below.

::

    ERROR at 879385.113 ns: panel0 frame start at a raster line start: 90 underflows and 0 overruns in a legal setting
    ERROR at 844497.655 ns: panel0 crop start later in the frame of its jam: 0 underflows and 2 overruns in a legal setting

The jam is a one-cycle pulse, and ``raster_gen`` sees it through its own
register. When the raster steps to h = 0 of an active line in the jam
cycle, the registered ``line_begin`` arrives in the cycle after the panel's
clear. The read requester then goes back onto that line with the old frame
parity and stays there until the restart. When the same line of a later
frame carries that parity, its record counts as the reader's, and the
reader's first line start after the restart releases it, so that line is
lost. ``raster_gen`` now drops a ``line_begin`` issued in the jam cycle.
That adds one input to the pixel stage register and none to the counters.

``slot_control`` dropped its writes for only the cycle of the clear. The
next first word of crop line 0 armed the writes again, so a crop that starts
later in the frame of its jam was written while ``rate_recovery`` waited for
the next frame start, and with the reader idle crop lines 2 and 3 were
refused. ``rate_recovery`` now gives ``frame_open``, which is high while it
runs or once it has taken the frame start of its restart, from its own
registers.
``slot_control`` arms again only while ``frame_open`` is high, so the write
side takes the same frame as the restart after a jam, an enable, a loss of
lock and BIST. Both units gained a port, wired in ``pilotfish_spl``. The
ports of the block, the register map and the pipeline are unchanged.

Each changed unit was compared with the unit before this change in a miter
under SymbiYosys. The table below gives the properties. Each proof closed
by k-induction at depth 2. Each miter also failed on a stricter property
that the change is meant to break, as listed. The miters are in
``formal/`` (``jam_raster``, ``jam_slot``, ``jam_rate``), run against the
RTL of commit efc325a by ``make proof``, which requires each proof to pass
and each stricter property to fail; both held when they were added.

===================  ============================================  =======  =====================================
Unit                 Property proven                               Engine   Stricter property, failed at
===================  ============================================  =======  =====================================
``raster_gen``       Every output equal, except ``line_begin``     Yices    ``line_begin`` always equal, step 4
                     and ``active_start``, which equal the old
                     ones gated by the jam of the cycle before
``slot_control``     Every output and register equal while each    Yices    No assumption on ``frame_open``,
                     word 0 of crop line 0 comes with              step 1
                     ``frame_open`` high
``rate_recovery``    Every output of the old unit equal, and       Z3       ``frame_open`` always high, step 1
                     ``frame_open`` high from a restart to the
                     next stop while no halt is seen
===================  ============================================  =======  =====================================

The whole block was also run in lockstep with the RTL before this change on
the twelve runs, with the bench driving the new copy and every output
compared in every cycle (563,160 ``clk_core`` cycles). Eleven runs were
equal in every cycle, among them ``test=lock`` with its M = 0 case below, in
which every panel loses lock and restarts in each frame. In ``test=apply``
the outputs differed only in the two new cases. The old copy read back 2
overruns in the F9 case, and in the F8 case it lowered ``in_ready`` for 3
cycles and sent zeros for 90 pixels of panel 0. The other panels
of the old copy then differed too, because the input followed the new copy's
``in_ready``. The top level was not proven, and neither was the claim that
``frame_open`` is low at a first word of crop line 0 only after a jam, a
loss of lock, a disable or BIST, which rests on the construction of
``waiting`` in ``rate_recovery``.

The first draw of mutants after the change caught 26 of 30 over all modules.
Its new survivor, all 30, held panel 1's lock-point-again term of the phase
detector at 0. That term alone finds the loss of lock of a panel stopped at
M = 0 (specification, section 5.3), and no run stopped a panel. ``test=lock``
now ends with all three panels at M = 0 for four frames and requires at least
one loss of lock on each. A copy with the term held at 0 on every panel
fails it with no loss counted.

The sign-off command gave the figures below, with ``--only bench,coverage``
and then ``--only mutants`` on 3 cores, at the commit that added the M = 0
case. Before the change, the F8 and F9 cases ran only with plusargs and
failed.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
F8 case, panel 0 underflows         90               0
F9 case, panel 0 overruns           2                0
Bench items                         16 of 16         16 of 16
Simulation of the twelve runs       21.0 s           29.2 s
Lines covered                       98.9%            99.1%
Branches covered                    96.2%            96.5%
Mutants, all modules                27 of 30         27 of 30
Mutants, control logic              19 of 20         19 of 20
==================================  ===============  ===============

The machine was shared during these runs. Without the M = 0 case the twelve
runs took 22.8 s, and in the run above ``test=beyond``, which did not
change, took 6.8 s against 2.6 s alone. The survivors are those of the sixth
mutant run: all 9 (words-per-line rounding), all 10 (BIST address bit 6),
all 19 (panel 1's realigner clear) and control 94 (``pixel_tick`` reset).
Yosys (flat, ABC with the slow Liberty, no timing) gives 1,143 to 1,126
cells for ``raster_gen``, 3,270 to 3,313 for ``rate_recovery`` and 701 to
711 for ``slot_control``, within ABC's variation. Synthesis, layout and
timing of the whole design were not rerun for this change.

Change after freeze: crop bounds selected from registers
=========================================================

On the global routes of run G4 (flow of commit efc325a), 49 endpoints missed
setup in ``clk_core`` at the slow corner. 24 of them were crop registers of
the input port, reached from ``u_input_port.word_valid`` (22) and from
``u_config_cdc.shadow_valid`` (2). The worst lines of the report were these::

   -1.056 u_input_port.word_valid$_DFF_PN0_/Q    90,1020  -> u_input_port.crop_word[8]$_DFF_P_/D    66,960
   -1.026 u_input_port.word_valid$_DFF_PN0_/Q    90,1020  -> u_input_port.crop_hit[0]$_DFF_PN0_/D   100,979
   -0.149 u_config_cdc.shadow_valid$_DFFE_PP_/Q  808,427  -> u_input_port.crop_hit[2]$_DFF_PN0_/D   131,1050

This is the path of design review finding F1. The W0 frame start enters
``take`` in ``config_cdc``, ``take`` selects the next crop bounds, and the
bounds go back to the 13-bit compares of the input port. Start and end sit
together at the west edge, while the select is made in ``config_cdc``, so the
path crosses the die twice in one cycle.

The bounds multiplexers are now selected by ``immediate``, the loads of the
compare and decision cycles, in place of ``take``. A load that waits for a
frame start is made only when the registered compare found no change of crop,
``line_offset``, ``phase`` or vertical timing, so it carries the crop of the
active copy and the bounds already hold its values. ``immediate`` comes from
registers of ``config_cdc``, and no path from ``valid_q`` or ``sof_q``
reaches the bounds. OpenSTA on ``config_cdc`` synthesized alone finds no path
from ``frame_start`` to a ``next_*`` output, where the RTL of efc325a had
them. The active copy still loads by ``take``. No module port
changed, and the outputs of ``pilotfish_spl`` are unchanged cycle for cycle.

The identity was proved on a miter of ``config_cdc`` and its RTL of commit
efc325a (``formal/config_cdc_bounds.sv``, run by ``make proof``), which share
every input. ``rst_n`` is made from ``rst_core_n`` by ``reset_sync`` as at the
top level, so it needs no assumption. Both copies start in reset from the same
power-up contents of the registers that have no reset. ``HRESETn``,
``test_mode``, ``frame_start`` and the register file are free in every cycle.
Every output is asserted equal in every cycle. The table below gives the
results of the three tasks.

=========  ======================================  ==========================
Task       Setting                                 Result
=========  ======================================  ==========================
prove      Clocks tied, smtbmc with Yices,         PASS, k-induction at
           k-induction with the invariants below   depth 4, 2 min 45 s on
                                                   one thread
fault      Bounds selected by ``switching``        FAIL as required, at
           alone, abc pdr                          step 8, in 1 min 32 s
apart      HCLK and clk_core as independent        Not closed. Stopped after
           clocks, abc pdr, no invariants          50 min with neither a
                                                   proof nor a counterexample
=========  ======================================  ==========================

The induction needed invariants, which are asserted and proved with the
miter. Every register of the two copies is equal, the bounds registers hold
the sums of the active copy's crop, and the staged sums hold those of the
shadow once the shadow has loaded. While ``core_running`` is low, no request
has passed into the core and no decision is in flight, so ``held_valid``
cannot fall under a pending load. The decisive ones are that a pending load
outside its compare and decision cycles carries the crop of the active copy,
and so does a decision cycle whose compare found no change.

The table below gives the review synthesis of ``config_cdc`` with
``input_port`` (read_slang, ``abc -D 8474`` on the slow Liberty, then
``repair_design`` for fan-out 8 in OpenROAD), timed without wires or clock
tree, as in design review section 6. W0 stands for ``valid_q`` and ``sof_q``.

==========================================  ===============  ===============
Figure                                      efc325a          This change
==========================================  ===============  ===============
W0 to a crop register                       4.00 ns          3.36 ns
W0 through the end-row bounds               3.36 ns          no path
``shadow_valid`` to a crop register         3.93 ns          3.95 ns
Worst path within ``clk_core``              4.00 ns, W0      3.95 ns,
                                                             ``shadow_valid``
Cells (flip-flops)                          10,473 (2,873)   10,577 (2,873)
==========================================  ===============  ===============

The sign-off ``bench,coverage`` passed on this RTL: all twelve runs, 98.9% of
lines (967 of 978) and 96.2% of branches (382 of 397). ``mutants`` caught
27 of 30 and 19 of 20, as before. One of the control mutants was the new
select of ``next_last_word`` stuck at the active copy, which
``test=crop`` caught.

The path from ``shadow_valid`` through ``immediate`` and the compares
remains at its former length. It missed by -0.149 ns on run G4 and may still
miss. The three endpoints in ``g_bounds[2].staged_last_word`` and
``staged_end_row`` (-0.025 ns on run G4) are reached from ``current`` on
HCLK through the held copy and the adders of finding F4, and this change
does not touch them. This proof holds for tied clocks only. With the clocks
apart, abc pdr found the planted fault at step 19 in 12 min 47 s, but it did
not close on the change itself. The proof with the clocks apart is given in
a section of its own below. Synthesis, layout and sign-off timing
were not rerun, and the top level was not proved as a whole.

Proof of the counter clear at the top level
===========================================

The specification's section 4.2, rule 1, states that a panel's overrun count
is cleared only by ``rst_core_n`` and by an apply that enables the panel,
and that the clear comes only in a cycle that clears the panel's write side,
after a cycle in which the panel was disabled. ``config_cdc`` registers
``counters_clear`` and ``jam_write`` from the same term, and
``pilotfish_spl`` ORs ``jam_write`` into ``write_clear``, which clears the
panel's realigner, skid buffer and slot records. The testbench sees only
the count at ERRORS, so the same-cycle relation had no check (design review
B2). ``formal/counters_clear.sv`` now checks it on ``pilotfish_spl`` as a
whole, with the RTL unchanged. The claims are listed below for every panel
and every ``clk_core`` cycle after the first.

================================================  ==============================================
Claim                                             Signals, as the units see them
================================================  ==============================================
The clear comes with the write-side clear         ``clear`` of ``slot_control``, ``flush`` of
                                                  ``write_skid``, ``enable`` of ``crop_realign``
No refusal in the clear cycle or pending into it  ``refuse`` and ``refused`` of ``slot_control``
The panel is enabled in the clear cycle           ``cfg[p].enable``
In the cycle before, the panel and its write      ``cfg[p].enable``, ``enable_write[p]`` and
copy are disabled and the write side is cleared   ``write_clear[p]``
The count falls only after the clear or in reset  ``overrun_count``, ``counters_clear``, ``rst_n``
The write copy of the enable equals the active    ``enable_write[p]``, ``cfg[p].enable``
one (the invariant that the induction needs)
================================================  ==============================================

Every port of the top level is free, and the one assumption is that
``rst_core_n`` is low in the first cycle, the power-up reset of section 6.5.
The SRAM and clock gate wrappers are read with their bodies cut off, so
their outputs are free, and so are the 42 flip-flop cells behind clock gates
that lie in the cone of the claims. The held copy, its valid bit and the
request are cut where they enter the core, so no HCLK register is left in
the model, and the claims hold for any phase of the two clocks and any
outcome of the request synchronizer. The 492 flip-flop cells left (4,203
bits, the checker's own among them) all run on ``clk_core``. Each cut widens
what the model can do, so a proof of it holds for the RTL. The table below
gives the tasks of ``make -C formal clear clear-fault``, run by
``make proof`` on two threads.

==========  ========================================  ==============================================
Task        Setting                                   Result
==========  ========================================  ==============================================
prove       smtbmc with Yices, k-induction            PASS, k-induction at depth 2, in 5 s
cover       smtbmc with Yices, 16 steps               PASS, a clear on each panel at step 5 (also
                                                      with the jam as the only write-side clear) and
                                                      of a count above zero at step 12, in 22 s
fault       ``counters_clear`` a cycle after the      FAIL as required, at step 6 (the panel still
            term, in a copy of ``config_cdc``         enabled in the cycle before), in 6 s
fault_same  Same copy, claims of the clear cycle      FAIL as required, at step 6 (no write-side
            only                                      clear), in 8 s
==========  ========================================  ==============================================

The lines below are from the run::

   SBY 16:06:50 [counters_clear_prove] summary: successful proof by k-induction.
   SBY 16:06:54 [counters_clear_fault] summary:   failed assertion counters_clear._witness_.check_5143 at counters_clear.sv:112.11-112.37 step 6
   SBY 16:07:02 [counters_clear_fault_same] summary:   failed assertion counters_clear._witness_.check_5112 at counters_clear.sv:101.11-101.32 step 6

Five mutants on copies of the RTL, run once with the fault task (20 steps
for the count) and kept out of ``make proof``, each failed a different
claim. They are listed in
the following table.

=================================================  ==========================================
Mutant                                             Failed claim, step
=================================================  ==========================================
``jam_write`` left out of ``write_clear``          Write-side clear in the clear cycle, 5
A refusal raised by ``counters_clear``             No refusal in the clear cycle, 5
A refusal raised by a write under the clear        No refusal pending into the clear, 11
The count also cleared by ``write_clear``          Count falls only after the clear, 12
``enable_write`` loaded by ``immediate`` only      Write copy of the enable, 9
=================================================  ==========================================

Two further mutants passed, because other terms of the RTL mask them. A
write taken under the clear (``writing`` without ``~clear``) never
starts, because ``armed`` falls in the disabled cycle before and
``restart`` needs the clear low. A refusal raised by ``counters_clear`` with
``write_valid`` never comes, because the realigner sends nothing in the
cycle after a disabled one.

The claims cover the overrun count alone. The underflow and lock-loss
counts of ``raster_gen`` and ``rate_recovery`` take the same
``counters_clear`` net, but no claim is made on them. Resets act at clock
edges in the model, so a reset that falls between edges is not modelled
separately, and ``test_mode`` is free. The netlist was not proven.

``make -C formal proof``, with ``BUILD`` in a scratch folder and two jobs
on two pinned threads of a loaded machine, passed every target in 10 min
49 s, against 5 min 33 s for the targets before. The bounds tasks took most
of both runs and vary with the load (prove 6 min 28 s against 3 min 23 s,
fault 10 min 8 s against 5 min 21 s). ``make -C formal clear clear-fault``
alone took 29 s.

Proof of the bounds selection with the clocks apart
===================================================

The miter above now also closes with ``HCLK`` and ``clk_core`` as
independent clocks, on ``config_cdc`` as of commit 1d8cd76 (the bounds as
registers loaded a cycle ahead, and the write side's copies) against its RTL
of efc325a. No RTL changed. Under ``multiclock on`` each solver step may
carry a rising edge of either clock, of both or of neither, and
``rst_core_n``, ``HRESETn``, ``test_mode`` and every other input may change
in any step.

abc pdr on the miter without invariants had stopped undecided after 50
minutes. A second run of that setting, on the current RTL, was stopped after
60 minutes in frame 19 with neither a proof nor a counterexample. The
invariants of the tied proof do not hold apart, because they tie the core's
reset synchronizer to ``core_running``. The task ``apart`` therefore asserts
and proves its own invariants with the miter, and adds no assumption to
those of the tied tasks.

The invariants follow the handshake after a core reset. Until HCLK has taken
two edges after the release of ``rst_core_n``, ``core_running`` is low and
``HRESETn`` can still clear ``held_valid``, while the core may already run
any number of cycles. In that time ``request`` changes at most once, so the
core takes at most one shadow load, and that load meets the zero ``cfg`` of
the reset and switches. A decision or a pending load therefore needs
``core_running`` high, and ``held_valid`` cannot fall under it. The changed
copy's next bounds equal the shadow's bounds in a cycle that switches or
decides, and the active copy's otherwise. The register correspondence and
the sums of the tied proof hold as before.

The table below gives the results, each run pinned to one CPU.

=============  ======================================  ==========================
Task           Setting                                 Result
=============  ======================================  ==========================
apart          Clocks apart, smtbmc with Yices,        PASS, k-induction at
               invariants above                        depth 3, 3 min 22 s
apart, Z3      The same with Z3, run by hand           PASS, 3 min 45 s
apart_fault    Bounds selected by ``switching``        FAIL as required, at
               alone, clocks apart, abc pdr            step 17, in 24 min
=============  ======================================  ==========================

The tool reported the following lines.

::

   SBY 16:23:52 [config_cdc_bounds_apart] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY 16:23:52 [config_cdc_bounds_apart] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY 16:23:52 [config_cdc_bounds_apart] summary: successful proof by k-induction.
   SBY 16:47:53 [config_cdc_bounds_apart_fault] summary:   failed assertion config_cdc_bounds._witness_.check_845 at config_cdc_bounds.sv:170.5-170.59 step 17

On the planted fault the task ``apart`` itself ends UNKNOWN, because its
induction fails on the changed copy's next bounds in a decision cycle (run
by hand, 1 min 31 s). A second fault run by hand, ``held_valid`` dropped from
the bounds' load enable, fails the miter without invariants at step 7 in
1 min 56 s with the clocks apart. ``make proof`` now runs ``bounds-apart``
and ``bounds-apart-fault`` as well. It passed in 38 min 46 s on one CPU,
which another job shared for about its first ten minutes.

The model's flip-flops are ideal. A synchronizer takes a changing input at
its value either before or after the change, and metastability is not
modelled. Where the core samples the held copy at a shadow load, all its
bits are taken at once, so the proof does not show that the handshake keeps
the held copy still at every load after an ``HRESETn`` clear. That part is
the same logic in both copies, and the miter cannot see it. Clock ratios are
free, so the proof also covers ratios far from 118 to 100 MHz.
