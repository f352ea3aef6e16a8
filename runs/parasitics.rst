.. ============================================================================
.. parasitics.rst   wire parasitics of the flow against extraction
.. ============================================================================

=======================================
Run record: wire parasitics of the flow
=======================================

1. Cause
========

The whole sign-off run on run D3 found 959 pins over the 0.75 ns slew limit
at the slow corner, worst 2.08 ns, where the flow's last design repair
(after global routing) had found 135 and left none. Two of the worst nets,
read from the sign-off parasitics:

.. code-block:: text

   Net net41252   driver fanout41261/X (sg13g2_buf_1), 8 loads from x = 590 to 1,865 um
    Wire capacitance: 0.310 pF
   Net net34859   driver place34868/X (sg13g2_buf_2), one load 1,217 um away
    Wire capacitance: 0.534 pF

The flow estimates wire load from the platform's per-layer values, which
came from other designs. Each net's extracted capacitance in the sign-off
parasitics at the slow corner (``C_UNIT`` 1.12 pF) was fitted by least
squares to its routed length on each layer, read from the final DEF, over
the 37,481 nets longer than 20 um.

2. Figures
==========

The table below compares the fit with the platform's values. Resistance was
fitted the same way from the sum of each net's resistors.

=========  =====================  ==================  =================  ===============
Layer      Routed length (mm)     Platform (fF/um)    Fit (fF/um)        Fit (ohm/um)
=========  =====================  ==================  =================  ===============
Metal2     1,320.9                0.169               0.177              2.91
Metal3     2,688.3                0.183               0.231              1.13
Metal4     689.2                  0.166               0.184              0.86
Metal5     1,203.7                0.086               0.239              0.78
=========  =====================  ==================  =================  ===============

On nets longer than 500 um the extracted capacitance was 1.66 times the
platform's estimate (median), and Metal5, which carries the long east to
west wires of the channels, was underestimated almost three times. The fit
leaves a spread of 0.21 (rms, relative) on those nets.

3. Fix
======

``flow/set_rc.tcl`` holds the fitted capacitances, the fitted resistances
of Metal2, Metal4 and Metal5, and the platform's Metal3 resistance, which is
the higher of the two. The signal and clock wire values for placement are
the length-weighted mean, 0.215 fF/um. ``LAYER_PARASITICS_FILE`` makes
every stage from placement on read them. The spread is covered by a slew
and a load margin of 20% in design repair. The fit is of the slow corner,
so the fast corner's wires read too long in the flow, and the hold margin
was raised from 0.05 to 0.08 ns.
