.. ============================================================================
.. reset_overlap.rst   power-up reset overlap with a late HCLK
.. ============================================================================

=================================================
Run record: power-up reset overlap with late HCLK
=================================================

Review finding C6 left open what happens when HCLK starts after the resets
fall. The four-state check then ran a variant with HCLK starting after both
resets had risen. It reported the apply state as unknown but did not judge
it, and its control outputs stayed known, so a check of outputs alone could
not fail on it.

The check now asserts both resets from unknown to low at 1 ns, so that the
asynchronous resets act at once, as they do in silicon. Before this change
Icarus cleared the asynchronous flops of a stopped clock domain only at
that domain's first edge, which cost one HCLK edge of the overlap. The check
also judges the ID and APPLY reads after reset (APPLY[2:0] must read 000),
APPLY and STATUS after the apply (100 and core active), and that panel 0
sends pixels. A watchdog ends a run that an unknown ``in_ready`` stalls.

In the late variant HCLK starts at 300 ns, rises first 5 ns later, and both
resets rise together a given overlap after the start, on a falling HCLK edge.
That alignment leaves the fewest rising edges in the overlap. The runs below
were made with ``vvp`` on the ``xcheck_sim`` build, one for each overlap.

=============  ==================  ====================================================  =======
Overlap (ns)   Rising HCLK edges   Seen                                                  Verdict
=============  ==================  ====================================================  =======
40             4                   No unknown output, reads as expected, 397 pixels      PASS
30             3                   As at 40 ns                                           PASS
20             2                   As at 40 ns                                           PASS
19             2                   As at 40 ns                                           PASS
10             1                   APPLY reads 000, then ``in_ready`` and every          FAIL
                                   ``freq_update`` unknown from 1,025 ns on, after the
                                   apply, stream stalled (5,815 samples)
5              0                   APPLY reads unknown, core never active, no pixels     FAIL
0              0                   As at 5 ns                                            FAIL
=============  ==================  ====================================================  =======

Two rising edges with both resets low are needed, as the specification
derives (the valid bit clears at the first, the copy select at the second).
With one edge the copy select stays unknown, and the first apply loads
unknown settings. The specification requires 40 ns of overlap, counted from
the start of a late HCLK, which keeps two HCLK periods of margin, so the
check cannot fail for overlaps between 20 and 40 ns. ``scripts/xcheck_sim``
judges the power-up with both clocks running and the late variant at the
required 40 ns, and both pass. Its ``--overlap-ns`` option repeats the rows
above.

The bench's ``test=resets`` holds both resets for exactly 40 ns, from 0.2 ns
after an HCLK edge to 0.2 ns after the fourth edge that follows, and passes.
The same run with the pulse cut to 5 ns, which no HCLK edge reaches, failed
with 12,914 errors, the first of them the frequency words of panels 1 and 2
after the reload (the held copy was still valid). Because the bench is
two-state, a pulse with a single HCLK edge passes there, and only the
four-state check sees the unknown copy select.

Not checked: a late ``clk_core`` start, and the four-state check on the
netlist.
