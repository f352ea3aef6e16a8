.. ============================================================================
.. handoff.rst   hand-off views and netlist tests on run D3
.. ============================================================================

============================
Run record: hand-off views
============================

The views were built by ``make handoff`` from the database and GDS of run D3
and its whole sign-off run (SIGNOFF OPEN, ``signoff.rst``), after ``make
scripts-check`` on the same database. The target first compares the
database, the GDS and the three mode constraints with the SHA-256 sums that
the sign-off run recorded, and stops on any difference or missing input.
All five matched. The target took 5.5 minutes on 3 threads and wrote 43
files (321 MB) with their sums in ``MANIFEST``.

1. Tests on the final netlist
=============================

``make scripts-check`` writes the verdict of each check to
``build/scripts/results.txt`` and its output to ``build/scripts/logs/``.
The hand-off copies the record and stops unless scan shift and BIST passed
on that database. The record of run D3 reads as follows.

::

    PASS  scan-sim         8 chains of 1456 to 1457 flops
    PASS  bist-sim         March C- on all 12 macros, no fail
    PASS  xcheck           no control output unknown after power-up reset
    PASS  tm2              smallest gap 5.000 um (at least 5)
    PASS  drop-map         maps of VDD and VSS in build/scripts/drop
    PASS  floorplan-final  FLOORPLAN CHECK PASSED
    FAIL  clock-report     CLOCK REPORT FAILED

The chain trace found 11,654 scan flops, all on a chain, and one lockup
latch in each of the eight chains. Each chain shifted 257 or 258 random bits
through in order at 25 MHz. The clock report fails on the macro clock lead
at the slow corner, which stands in ``signoff/pending`` (``macro_pins``).

``scripts/bist_sim --corrupt "g_slot[3].u_line_slot.u_narrow"`` holds bit 0
of that macro's read data at 1. The run failed as it should, with only that
macro flagged.

::

    macro  7 (slot 3, 512x32): FAIL
    BIST error: BIST register fail bits 0x080
    BIST error: STATUS[9:8] 11
    FAIL bist_sim build/flow/results/ihp-sg13g2/pilotfish_spl/base/6_final.odb

2. Timing models
================

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with one corner's Liberty and the sign-off run's SPEF of that
corner loaded. ``scripts/port_timing.tcl`` then times every port of the
stream, panel and register interfaces under plain constraints (clocks at
their ports, zero external delay, no driver, 10 fF loads) once in the block
with its parasitics and once in OpenSTA on the model, first without and
then with the 5% OCV derates.

The first models were written from ``func.sdc`` with its drivers left out.
Their input checks agreed with the block, but their clock-to-output came out
20 to 46 ps below the block's own figure at the slow corner (``in_ready``
3.637 ns of slack in the model against 3.682 in the block). A model written
in the same session after the block's ports had been timed showed the same
error, and timing read after ``write_timing_model`` had moved by up to
50 ps. Written under the plain constraints in a fresh session, the model
agreed with the block to 3 ps. That is how ``scripts/handoff.tcl`` now
writes it, with the block measured in a separate session.

=================  ==============  ===========================  ===========================
Interface          Ports           Slow: model less block (ns)  Fast: model less block (ns)
=================  ==============  ===========================  ===========================
Stream inputs      99              0.000, under OCV 0.211       0.000, under OCV 0.087
Register inputs    52 [1]_         0.000, under OCV 0.316       0.000, under OCV 0.127
``in_ready``       1               0.000, under OCV 0.000       0.000, under OCV 0.000
Panels             159             -0.003, under OCV -0.003     -0.003, under OCV 0.003
Register outputs   34              0.001, under OCV 0.001       0.001, under OCV 0.001
=================  ==============  ===========================  ===========================

.. [1] ``HTRANS[0]`` is not read and has no path in either.

Some lines of the slow corner's table (slack in ns, without and with OCV):

::

    Interface   Port                   Check      Block     Model      Diff Block OCV Model OCV  Diff OCV
    stream_in   in_data[0]             setup     10.095    10.095     0.000     9.916    10.095     0.180
    stream_in   in_data[0]             hold      -1.741    -1.741     0.000    -1.920    -1.741     0.178
    bus_in      HWDATA[0]              setup      6.894     6.894     0.000     6.586     6.894     0.308
    bus_in      HADDR[0]               hold      -0.504    -0.504     0.000    -0.638    -0.504     0.134
    stream_out  in_ready               max        3.682     3.683     0.000     3.443     3.443     0.000
    panels      panel0_data[0]         min        5.051     5.051    -0.000     4.798     4.798    -0.000
    bus_out     HRDATA[31]             max        7.770     7.770     0.000     7.658     7.658     0.000

``write_timing_model`` leaves the derates out. At the chip the derate scales
the model's delay arcs, which reproduces the block's clock-to-output under
OCV, but not its setup and hold values, so the inputs' checks stay
optimistic by up to 0.32 ns. The check passes within 10 ps without OCV and
for the outputs with it, and holds the inputs' difference under OCV below
0.40 ns. The integration notes, section 2, give the chip the margins per
corner. Run against the slow block's figures, the fast model failed on 687
rows, by up to 3.3 ns.

3. Abstract, register map and supply pins
=========================================

``scripts/lef_check`` reads the abstract and the GDS. All 370 signal pins
touch exactly their own edge (100 west and 159 east on Metal3, 111 south on
Metal2), ``VDD`` and ``VSS`` have three pins each at the north and south
edges on TopMetal2, and each of the seven layers that the GDS uses is
covered by an obstruction. Three doctored copies each failed with one
error: ``HADDR[0]`` moved 5 um inside the south edge ("touches no edge"),
the Metal5 obstruction removed ("Metal5 is used in the GDS ... but has no
obstruction") and one ``VDD`` pin moved to TopMetal1.

``scripts/register_map`` wrote 49 registers with 90 fields from the
interface, section 6. A copy of the document with ``crop_height`` widened to
bits 27 to 8 failed on the overlap with ``crop_width``.

``scripts/supply_taps`` sums the sign-off analysis's resistor currents
across the edge of each supply pin. Each rail carries 92.7 mA, which matches
111.28 mW at 1.2 V to 0.01 mA. The south pins carry 58% of it, and the
largest pin current is 19.14 mA (23.9 mA at 1.25 times the power).

4. Run R1
=========

``make handoff`` ran again on run R1's final database and GDS (checkout of
commit bcccf7c, 2 threads, 5 minutes), from its whole sign-off run, which
ends SIGNOFF FAIL on slack, electrical and the outline goals, so these
views are not a release either. The manifest lists 47 files and that
verdict. The lines of the log that judge a view read::

    PASS port timing slow: model within 0.010 ns of the block, inputs within 0.40 ns under OCV
    PASS port timing fast: model within 0.010 ns of the block, inputs within 0.40 ns under OCV
    PASS lef_check build/handoff/pilotfish_spl.lef
    PASS register_map: 49 registers, 90 fields in build/handoff/register_map.json

The abstract is 2,649.12 x 1,942.92 um with 370 signal pins and three
supply pins of each net on each of the north and south edges, on
TopMetal2. Each rail carries 82.30 mA, which matches 98.77 mW at 1.2 V.
The largest pin current is 16.54 mA on the south VSS pin at x = 461.8 um
(20.67 mA at 1.25 times the power), and the south pins carry 54% of VDD's
current and 55% of VSS's. The drop maps and figures are those of
``ir_drop.rst``, section 5.

5. Not run or open
==================

* The sign-off run is OPEN (antenna, slack, electrical), so the views are
  not a release.
* The drop map of ``make scripts-check`` comes from OpenROAD's own analysis
  with activity estimated from the virus inputs, and reads 13.04 mV on
  ``VDD`` against the sign-off run's 3.74 mV. The hand-off maps are drawn
  from the sign-off run's own voltages.
* No capture pattern, no timing-annotated simulation and no chip-level
  timing with the models were run.
* The fast model uses the SRAM's fast corner at -55 C with the cells at
  -40 C, as sign-off does.
