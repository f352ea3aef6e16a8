.. ============================================================================
.. size_fifo_depth.rst   first synthesis and the choice of FIFO_DEPTH
.. ============================================================================

=====================================
Run record: first synthesis and size
=====================================

The first synthesis of the full RTL was run twice through the flow's
``synth`` stage (Yosys with the slang front end, ABC area script, slow
corner), once at the planned FIFO_DEPTH of 32 and once at the smallest
accepted depth of 16. Both runs used the same RTL, constraints and flow
settings. Cells are counted from ``synth_stat.txt`` without the buffers that
ABC leaves behind and without tie cells.

The table below gives the two counts.

===========  ============  ========  =======  ======  ===================
FIFO_DEPTH   All cells     Buffers   Flops    Macros  Without buffers
                                                      and ties
===========  ============  ========  =======  ======  ===================
32           102,298       53,788    12,584   12      48,508
16           59,355        13,062    11,423   12      46,291
===========  ============  ========  =======  ======  ===================

The plan expected about 32,000 cells and 8,300 flops. Both counts lie well
above it, and 16 is the depth nearest 32,000, so FIFO_DEPTH is set to 16.
The count stays about 14,000 cells above the plan with the depth at its
limit. No logic is added or removed to reach a size.

The flops that the plan did not foresee are mainly in the configuration
path (register file, held and waiting copies, core shadow and the active
copy of each panel, about 3,180 flops together), the skid buffers of five
entries, and rate recovery (about 420 flops a panel for the lock-point queue,
the detector and the five-stage trim). The locked ceiling of 64,000 cells is
not at risk.

A FIFO of 16 pixels leaves 6 pixels of margin at full rate over the refill
loop of the read path, and limits the longest read stall on a bank to four
cycles. The testbench passed all twelve runs at this depth
(``signoff run --only lock,design,bench``, bench 16 of 16 items).

The buffer counts differ widely between the two runs because ABC's mapping
differs. They are removed by the flow before floorplanning and do not reach
the placed design.
