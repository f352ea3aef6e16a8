.. ============================================================================
.. ir_drop.rst   static drop of run D3 and its hot spots
.. ============================================================================

=======================
Run record: static drop
=======================

The figures below come from the whole sign-off run on run D3's layout
(``signoff run signoff/pilotfish_spl.toml --record``, the flow of commit
794e439 on the RTL frozen at bb89d6c, described in ``signoff.rst``). Its
``power`` check annotated the final netlist with the activity of the
``test=virus`` bench run in its steady-state window (150,337 to 154,532 ns)
and its ``ir`` check solved each rail at the typical corner with the six
supply pins of each net as sources. The maps were drawn from that run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` by ``make drop-map
SIGNOFF_OUT=...`` on the same database.

1. Result
=========

The solver's own lines for the two rails read::

    Net              : VDD
    Total power      : 1.11e-01 W
    Worstcase IR drop: 3.74e-03 V
    Average IR drop  : 2.73e-03 V

    Net              : VSS
    Worstcase IR drop: 3.48e-03 V
    Average IR drop  : 2.54e-03 V

The grid is a linear network loaded by fixed currents, so the drop at 1.25
times the virus power is 1.25 times the drop measured. Both rails hold the
specification's 24 mV with a factor of five to spare.

======  ============  ===============  =====================  ==============
Rail    Worst (mV)    At 1.25 x (mV)   Worst node (um)        Limit (mV)
======  ============  ===============  =====================  ==============
VDD     3.74          4.68             (603, 1040)            24
VSS     3.48          4.35             (599, 1043)            24
======  ============  ===============  =====================  ==============

The worst node of both rails lies at the west mouth of channel 1, the
channel of the middle band (940 to 1,115 um high), 10 um west of the 512x64
macros' west edge. The cells there are the channel's feed buffers
(``feed_128``, ``feed_1344``, ``feed_1020``), two placement buffers
(``place31445``, ``place31487``) and 11 clock cells within 50 um, among them
the write-skid and realigner clock buffers of write port 1 and slot 2's data
clock gate. The west column's tap into channel 1 (``clock_tap_west_1``, at
359, 1025 um) sits in a cluster of 14 clock cells and reaches 3.74 mV too.
This is the place where the plan expects the drop to peak first: half way
between the north and south supply pins, in the band with the most clock
buffers.

The drop map marks the line store and the clusters of clock cells. A
cluster is a 50 um square with at least 12 drivers of clock nets (buffers
and clock gates), about six times the mean over the core, and there are 64
of them. The worst drop over each kind of hot spot is in the table below.

======  ==============================  ====================================
Rail    Over the line store (mV)        Over the 64 clock clusters (mV)
======  ==============================  ====================================
VDD     3.01                            3.74
VSS     2.79                            3.46
======  ==============================  ====================================

2. Current in the virus window
==============================

The ``power`` check gives 111.28 mW in the window, so each rail carries
92.7 mA (115.9 mA at 1.25 times the power). The shares below are sums of
the check's per-instance table. The clock tree is every driver of a clock
net (3,699 buffers and clock gates). The registers' own clock power is in
the sequential part, not in the tree.

=========================  ============  ============  ===========
Part                       Power (mW)    Current (mA)  Share
=========================  ============  ============  ===========
Whole block                111.28        92.7          100%
Clock tree                 46.15         38.5          41.5%
Line store (12 macros)     2.91          2.4           2.6%
=========================  ============  ============  ===========

The macro figure is an estimate. It rests on the kit's typical SRAM Liberty
model, which gives 0.14 to 0.36 mW a macro in this window, against the
60 mW for all twelve that the plan assumed. With 60 mW added and the drop
scaled with total power, the worst drop at 1.25 times the power would be
about 7.1 mV, still within the limit, but the scaling does not place that
current over the macros, so it is a bound only in the sense of a plausible
order.

3. Hand estimate
================

The grid of ``flow/pdn.tcl`` has, for each net, a 6 um TopMetal1 strap
every 60 um running north to south and a 6 um TopMetal2 strap every 60 um
running east to west, inside a 10 um ring on both top metals. The six pins
of each net are 20 by 10 um boxes on the TopMetal2 ring at x = 459, 1,316
and 2,173 um on the north and south edges. The technology LEF gives 0.021
ohm a square for TopMetal1, 0.0145 for TopMetal2, 0.135 for Metal1, 20 ohm
a cut for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. A rail
stack under a 6 um strap has 14 cuts on each of Via1 to Via4 and 6 on
TopVia1 (the database's ``via1_2_6000_440_1_14`` and
``via5_6_6000_440_1_6`` arrays).

The standard cells draw 90.3 mA over the 3.43 mm2 of core outside the
macros, 26.3 nA for each um2. The parts of the path from the pins to the
worst node are estimated below.

=============================================  ==========================================  ==========
Part                                           Figures                                     Drop (mV)
=============================================  ==========================================  ==========
TopMetal1 strap down to the middle band        2.94 mA a strap (60 um of column over        2.4
                                               1,864 um), 3.5 mohm/um, fed from both
                                               ends: I R L / 8
TopMetal2 ring from the pin at x = 459 um      7.7 mA each way over 430 um, 1.45 mohm/um,   0.7 to 1.3
                                               144 um to the strap above the node; the
                                               lower figure with the nearest edge straps
                                               sharing the current
Rail stack                                     6.4 ohm, 6 uA a stack on average, 4 to 6     0.15 to 0.25
                                               times that in a clock cluster
Metal1 rail between two stacks                 0.31 ohm/um over 60 um, fed from both        0.07
                                               ends, in a cluster
Total                                                                                      3.3 to 4.0
=============================================  ==========================================  ==========

The analysis gives 3.74 mV, inside the estimate, and its average of
2.73 mV fits the strap term, whose mean over the height is two thirds of
its peak, plus the edge. Most of the drop is in the TopMetal1 straps, as
the budget of the specification expects, and every part is far below its
share there (6 mV for TopMetal1, 3 mV for the edge straps, 6 mV for stacks
and rails).

4. Maps
=======

``drop/run_d3_VDD.png`` and ``drop/run_d3_VSS.png`` are the maps of this
run, the set from before any grid or clock-tree change. Every map uses one
colour scale, from 0 to 19.2 mV (24 mV at 1.25 times the power analysed),
so that a later map compares by colour. The macros of the line store are
outlined in white, clock clusters in magenta, and the worst node is a black
cross. The grey squares inside the macros have no solver node, because the
macros' supply is reached only at their pins. The run B maps
(``drop/run_b_*``) were drawn before the marks were added and use the same
scale.

5. Run R1, after the clock-tree change
======================================

Run R1 is the first layout with the clock tree of the trunk script and
HCLK balanced to clk_core, in the outline that the netlist then gave
(2,588.64 x 1,882.44 um core). Its whole sign-off run (checkout of commit
bcccf7c, described in ``closure.rst``, section 4.11) analysed both rails
the same way as above, and ``make scripts-check`` and ``make handoff`` drew
the maps ``drop/run_r1_VDD.png`` and ``drop/run_r1_VSS.png`` from its
voltages on the same colour scale. The solver's lines read::

    Net              : VDD
    Total power      : 9.88e-02 W
    Average IR drop  : 2.37e-03 V
    Worstcase IR drop: 3.46e-03 V

The table compares the two runs.

==========================  ==================  ==================
Figure                      Run D3              Run R1
==========================  ==================  ==================
Virus power (mW)            111.28              98.77
Current a rail (mA)         92.7                82.3
Clock tree (mW, drivers)    46.15 (3,699)       32.36 (2,645)
Line store (mW)             2.91                2.87
VDD worst (mV)              3.74                3.46
VSS worst (mV)              3.48                3.27
VDD at 1.25 x (mV)          4.68                4.33
VSS at 1.25 x (mV)          4.35                4.09
VDD over the line store     3.01                2.69
VDD over clock clusters     3.74 (64 clusters)  3.16 (15 clusters)
==========================  ==================  ==================

The clock tree drew 13.8 mW less. It now has 2,645 drivers of clock nets
(found from the clock ports through buffers, inverters and clock gates on
the final database), and only 15 squares of 50 um hold 12 or more of them,
against 64 on run D3. The worst VDD node (601, 759 um, beside the channel
feed ``feed_394``) lies 20 um west of the macro rows, as on run D3, and
the drop follows the lower current. The hand estimate of section 3 scales
with the current and gives 2.9 to 3.6 mV, which brackets the 3.46 mV
found. Run R1 is not signed off (its sign-off run ends SIGNOFF FAIL on
setup, slew and the outline goals), so these are not the figures of the
signed layout.

6. Not checked
==============

The analysis is static and at the typical corner only, as the sign-off
check runs it. The grid did not change between runs D3 and R1. The macro current rests
on the typical SRAM model, as said above.

``scripts/drop_map`` without a sign-off run falls back on OpenROAD's own
analysis with a vectorless estimate (every input toggling each cycle,
placement parasitics). On the same database it gave 235.0 mW and a worst
drop of 13.04 mV on VDD (at 600, 942 um, the south edge of channel 1's west
mouth) and 9.25 mV on VSS, 16.30 mV at 1.25 times that power. Its power is
twice the virus window's, and its drop for each milliwatt is also higher
(0.055 against 0.034 mV), which was not traced. It is a cross-check only,
and the figures above are the sign-off run's.
