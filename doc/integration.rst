=========================
Rodingite-MUD integration
=========================

The SoC carries two identical instances of ``mud``, one for each 100 MHz
carrier of the 4T4R radio. Nothing in the block differs between the
instances. An instance is addressed on the register ring by its position, so
one set of views serves both.

Placement
=========

Each instance is a strip of 502.20 x 100.44 um (exactly 5:1), placed with its
long side east to west between the channel estimator to the north and the
LDPC decoder to the south. The outline is fixed at RTL freeze and is derived
in the specification. The input stream pins are on the north edge, facing the
channel estimator, and the LLR stream pins on the south edge, facing the LDPC
decoder. The clocks, resets, scan pins and ring input are on the west edge,
and the ring output is on the east edge. Positions in this document are
given for the block in R0 orientation, from its south-west corner.

Inside the strip, the two input-bank macro pairs fill the ends (x = 10.0 to
43.3 um and 456.8 to 490.0 um) and the two factor-bank macros sit on the
north edge between x = 210.0 and 270.0 um, as the floorplan check found them
on final-12, the final database of the eighth build. Signals use M1 to M7. The block's power grid uses M1
to M3 and M5 to M9, and M8 and M9 carry power only.

Pins
====

The pins below were read from final-12 by ``flow/integration_figures.tcl``. The position is the centre of
the pin along its edge: x for the north and south edges, y for the west and
east edges. Bit 0 of every bus is at the lower end of its range. Pins are
placed at a pitch of 0.192 um on M5 on the north and south edges and of
1.536 um on M4 on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 42

   * - Pin or bus
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata[127:0]``
     - in
     - north
     - M5
     - 175.740 to 200.124
   * - ``s_axis_tuser``
     - in
     - north
     - M5
     - 200.316
   * - ``s_axis_tvalid``
     - in
     - north
     - M5
     - 200.508
   * - ``s_axis_tlast``
     - in
     - north
     - M5
     - 200.700
   * - ``s_axis_tready``
     - out
     - north
     - M5
     - 200.892
   * - ``m_axis_tdata[63:0]``
     - out
     - south
     - M5
     - 243.900 to 255.996
   * - ``m_axis_tuser[7:0]``
     - out
     - south
     - M5
     - 256.188 to 257.532
   * - ``m_axis_tvalid``
     - out
     - south
     - M5
     - 257.724
   * - ``m_axis_tlast``
     - out
     - south
     - M5
     - 257.916
   * - ``m_axis_tready``
     - in
     - south
     - M5
     - 258.108
   * - ``scan_in[8:0]``
     - in
     - west
     - M4
     - 31.788 to 44.076
   * - ``scan_en``
     - in
     - west
     - M4
     - 45.612
   * - ``rst_n``
     - in
     - west
     - M4
     - 47.148
   * - ``ring_rst_n``
     - in
     - west
     - M4
     - 48.684
   * - ``clk``
     - in
     - west
     - M4
     - 50.220
   * - ``ring_clk``
     - in
     - west
     - M4
     - 51.756
   * - ``ring_in_valid``
     - in
     - west
     - M4
     - 53.292
   * - ``ring_in_first``
     - in
     - west
     - M4
     - 54.828
   * - ``ring_in_data[7:0]``
     - in
     - west
     - M4
     - 56.364 to 67.116
   * - ``ring_in_ready``
     - out
     - west
     - M4
     - 68.652
   * - ``scan_out[8:0]``
     - out
     - west
     - M4
     - 70.188 to 82.476
   * - ``ring_out_valid``
     - out
     - east
     - M4
     - 41.772
   * - ``ring_out_first``
     - out
     - east
     - M4
     - 43.308
   * - ``ring_out_data[7:0]``
     - out
     - east
     - M4
     - 44.844 to 55.596
   * - ``ring_out_ready``
     - in
     - east
     - M4
     - 57.132

The supply pins ``VDD`` and ``VSS`` are described under Power.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 1105.92 MHz
     - Nine times the 122.88 MHz sample clock. Both streams are synchronous to
       it, so a neighbour on another clock crosses in its own logic.
   * - ``ring_clk``
     - 100 MHz
     - Asynchronous to ``clk``. The block crosses between the two clocks
       internally.

In final-12, ``clk`` enters at y = 50.22 um on the west edge and reaches
the root of its tree, ``clkbuf_0_clk`` at x = 249.0 um, through one buffer
of the routing repair (at x = 131.0 um) and no other load. The root sits
near the centre of the span of the sinks, which reach from x = 1.9 to
500.3 um, and drives one trunk to the west and one to the east. Each trunk
ends about 120 um from the root (at x = 131.7 and 370.1 um) and feeds four
branches of the third level, at x = 116 to 140 um in the west and 345 to
395 um in the east.

``ring_clk`` serves only the 124 registers of the ring domain, which sit
between x = 2.1 and 73.1 um (13.0 um on average), so its whole tree lies at
the west end, with its root ``clkbuf_0_ring_clk`` at x = 46.0 um.

The insertion delay is the clock arrival at the register clock pins from the
edge at the clock pin, with the extraction of final-12 and the port driven as
in the constraints. Each register's arrival is taken midway between its early
and late clock paths, which the 5% derates set apart. The table gives the
range and mean over the 19,157 registers of ``clk`` and the 124 registers of
``ring_clk`` in the functional mode. Clock gates and macros are left out. The
six macros' clock pins lie within the range of ``clk`` at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` min (ps)
     - ``clk`` mean (ps)
     - ``clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` mean (ps)
     - ``ring_clk`` max (ps)
   * - SS
     - 357.8
     - 432.8
     - 519.0
     - 94.2
     - 99.0
     - 102.3
   * - TT
     - 273.6
     - 326.6
     - 389.1
     - 69.9
     - 74.1
     - 77.0
   * - FF
     - 225.8
     - 267.8
     - 317.6
     - 56.4
     - 60.4
     - 63.2

The figures are from ``flow/integration_figures.tcl`` on final-12, one
OpenROAD session for each corner with that corner's Liberty views, and the
tree positions above from the same script. The SS mean equals the one that
the sign-off run on final-12 (signoff-8) reports, 432.8 ps. The SoC balances each clock to its
pin with the mean insertion delay, which is also the reference of the port
budgets below.

Port timing
===========

The budgets below split each cycle between the SoC and the block. Every port
is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The uncertainty is
27 ps for setup and 8 ps for hold. The block is timed at SS (0.63 V, 100 C),
TT and FF for setup and hold, with derates of 5% on cells and wires and of
10% on the macros, whose views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Ports
     - Clock and period
     - SoC share
     - Block share
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,
       ``s_axis_tlast`` (in)
     - ``clk``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - ``s_axis_tready`` (out)
     - ``clk``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast`` (out)
     - ``clk``, 904.2 ps
     - 405 ps
     - 499.2 ps
   * - ``m_axis_tready`` (in)
     - ``clk``, 904.2 ps
     - 405 ps
     - 499.2 ps
   * - ``ring_in_*`` and ``ring_out_*``
     - ``ring_clk``, 10 ns
     - 4.5 ns
     - 5.5 ns
   * - ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` in functional
       mode
     - ``clk``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - ``scan_in[8]`` and ``scan_out[8]`` in functional mode
     - ``ring_clk``, 10 ns
     - 360 ps
     - 9.64 ns
   * - Every port in shift mode
     - 10 ns
     - 4.5 ns
     - 5.5 ns

The SoC's share is counted from the clock edge at the register of the block
whose clock arrival is nearest the mean, so the SoC sees the mean insertion
delay of the table above. The block's share includes the clock uncertainty.
The registers on the stream ports sit on ungated leaves of the clock tree
within 45 ps of the mean arrival. The paths from the reset pins to their
synchronizers are bounded by a maximum delay of one core period (904.2 ps)
in both modes and have no hold check.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins, and each is synchronized inside the
block by two flip-flops of its own clock, on assertion as well as on release.
A reset therefore acts at the edges from the third after the pin falls through
the second after it rises, so the stream and ring ports can still transfer at
the first edges after the pin falls. The flip-flops reset synchronously, so the
clock must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Reset
     - Clock
     - Low for at least
     - Ready after release
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` edges
     - ``s_axis_tready`` rises once the core has taken its first
       configuration snapshot, which needs the ring domain out of reset.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` edges
     - ``ring_in_ready`` rises no earlier than the third ``ring_clk`` edge
       after ``ring_rst_n`` rises.

The four edges are two for the synchronizer, one for the synchronous reset
and one for a late capture. For ``ring_rst_n`` this clears the snapshot
acknowledge in the ring domain before the core's copy of the pin ends.

At power-up both resets must be low while both clocks run, because the
synchronizers themselves start unknown. The two resets can be released in
either order. ``ring_rst_n`` is also synchronized to ``clk`` by a third pair
of flip-flops. The core takes no snapshot while it sees that pin low, because
the ring registers are unknown at power-up until their own reset arrives, two
or three ``ring_clk`` edges after the pin falls. A core released long before
the ring therefore still waits for the ring's defaults.

Either reset can also be applied alone in operation. A core reset drops the
PRBs in flight and cuts the LLR packet in progress, and the LDPC decoder
resynchronizes on the first-beat flag ``m_axis_tuser[4]``. A ring reset
restores the register defaults and loses the frame held in the node. The
interface document gives the full behaviour and the first cycles after each
reset.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. It enters each instance on
the west edge and leaves on the east edge. The ring controller of the SoC
drives the first instance, and the second instance follows it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - Controller's frame output
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data`` of instance 0
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data`` of
       instance 0
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data`` of instance 1
   * - ``ring_in_ready`` of instance 1
     - ``ring_out_ready`` of instance 0
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data`` of
       instance 1
     - Controller's frame input

A frame with hop count 0 addresses the first node it reaches, and each node
that passes a frame on decreases its hop count. With the two instances as the
only nodes, hop 0 addresses instance 0 and hop 1 instance 1. A frame returns
with its acknowledge set when it reached its target. After a ring reset the
controller repeats any frame that did not return.

``ring_out_*`` and ``ring_in_ready`` are driven by registers. The ring
registers sit at the west end of the strip, so ``ring_out_*`` and
``ring_out_ready`` cross the block's full width inside the block's share of
the budget. A direct connection between the two instances is timed at the
SoC level with the block's timing models, and needs ``ring_clk`` balanced
between the instances.

Scan
====

The block has nine scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode ``scan_en`` is high and both clocks run at 100 MHz. In
functional mode ``scan_en`` must be low, and ``scan_out`` is then low. The
chains hold 19,281 flip-flops, every register of the block. The lengths below
are from the scan shift check on final-12, which shifted every chain of its
netlist end to end.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Pins
     - Flip-flops
   * - 0, 2, 5
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 2,394 each
   * - 1, 3, 4, 6, 7
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 2,395 each
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 124

A full load or unload takes 2,395 shift cycles, 23.95 us at 100 MHz.

Power
=====

The supply pins are the block's M9 straps. The final database (final-12) has
these shapes on the two upper layers, all 1.6 um wide:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 28 40

   * - Net
     - Layer
     - Count
     - Run
     - Centres (um)
   * - ``VSS``
     - M9
     - 23 pins
     - north to south, y = 1.071 to 99.369 um
     - x = 5.08 to 480.28, every 21.6
   * - ``VDD``
     - M9
     - 23 pins
     - north to south, y = 1.071 to 99.369 um
     - x = 7.48 to 482.68, every 21.6
   * - ``VSS``
     - M8
     - 9 straps
     - east to west, x = 2.808 to 500.152 um
     - y = 3.08 to 89.48, every 10.8
   * - ``VDD``
     - M8
     - 9 straps
     - east to west, x = 3.544 to 500.888 um
     - y = 5.48 to 91.88, every 10.8

In the database the M8 straps are not pins, and the abstract LEF adds them
to the supply pins so that the SoC grid can also connect to them. The SoC
connects to the 23 M9 pins of each net. The last M9 pair is at x = 482.7 um,
so the east end of the strip is fed over the M8 straps.

The static IR drop of the block is limited to 3% on each rail, measured from
its M9 pins to the cell rails with 3 mW assumed for each macro. The sign-off
run on final-12 (signoff-8) measured 1.04% (7.29 mV) on ``VDD`` and 1.01%
(7.09 mV) on ``VSS``, with the supplies held ideal at the pins. The drop of the SoC grid down to the pins adds to it, so the SoC
must budget its own grid within the chip limit less the block's 3%.

Hand-off views
==============

``make views`` builds the hand-off views from the final database
(``build/flow/final/mud.odb``), its netlist and its extraction into
``build/flow/views``, and runs the checks of the abstract and of the timing
models. ``make signoff`` builds the views before the sign-off run. The
views are delivered from the final database of the run that is signed off,
or of the best routed run, and the run records name it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - File
     - How it is made
   * - GDS
     - ``mud.gds``
     - The final DEF streamed by KLayout with the kit's cell layouts
       (``make gds``).
   * - Abstract LEF
     - ``mud.lef``
     - ``write_abstract_lef`` on the final database (``flow/views.tcl``).
       The outline is 502.20 x 100.44 um and the signal pins keep their
       edges and layers (M4 on the west and east edges, M5 on the north and
       south edges). Each supply pin holds its 23 M9 straps and its 9 M8
       straps. M1 to M7 and the threshold-voltage implant layers are
       obstructed over the whole outline. M8 and M9 hold only the supply
       straps and carry no obstruction.
   * - Netlist
     - ``mud.v``
     - The final stage's scan-inserted Verilog, without the physical-only
       cells. Each net that shares its name with an instance is renamed with
       the suffix ``_net`` before it is written, and the views stage fails
       if the final database still holds such a name.
   * - SPEF
     - ``mud.spef``
     - The final stage's extraction (``extract_parasitics``). The kit has
       one set of extraction rules, so one file serves every corner.
   * - SDC
     - ``mud_func.sdc``, ``mud_shift.sdc``
     - The constraints of each mode with the register that the port delays
       count from named by ``-reference_pin`` (``flow/views_sdc.tcl``). It is
       the register nearest the mean clock arrival at SS, and a comment
       gives its arrival and the mean. The views source nothing, and each is
       read back alone in a session of its own.
   * - Liberty
     - ``mud_SS.lib``, ``mud_TT.lib``, ``mud_FF.lib``, each with an
       ``_early`` library
     - ``write_timing_model`` at one corner a session
       (``flow/views_liberty.tcl``), as described below.

Timing models
-------------

Each model holds a setup and a hold arc of every input against ``clk`` or
``ring_clk``, a clock-to-output arc of every output that switches, the
combinational arcs from ``scan_en`` to ``scan_out``, the insertion delay of
both clock trees (``min_clock_tree_path`` and ``max_clock_tree_path`` on the
clock pins), the capacitance of every pin, and ``VDD`` and ``VSS`` as supply
pins. Its area is the outline's (50,440.968 um2) rather than the cells'.

A model is written from ``mud_func.sdc`` without its driving cells, because
``write_timing_model`` counts the driver of the clock port into every arc.
``scan_en`` is left free, so one model serves both modes. The arcs are
nominal, as ``write_timing_model`` sets the derates aside, and the SoC
applies its own.

``write_timing_model`` gives each output arc from the late arrival only,
and spreads it along the load axis with the driving cell's table, which
leaves out the resistance of the wire to the pin. Each output table is
therefore shifted to the block's own arrival at the pin's capacitance plus
the 5 fF of the constraints, the late arrival in ``mud_SS.lib`` and the
early one in ``mud_SS_early.lib`` (and likewise at TT and FF). The input
arcs are the same in both. A timing run at one corner reads the pair
together, for example ``read_liberty -max mud_FF.lib -min mud_FF_early.lib``.

The port delays of the constraints count from the clock pin of a register
inside the block. The comment of each model names that register and gives
its arrival after the clock pin at that corner, so that the budgets can be
moved to the block's clock pin.

A model arc whose worst path ends or starts at an SRAM macro rests on the
macros' typical-only view, and the model marks the pin with a comment that
calls it an estimate. On views-6, the views of final-12, no port arc rests on
a macro at any corner.

The setup, hold and insertion-delay arcs are single values, counted from an
ideal edge at the pin. A slower edge from a real driver delays the block's
first buffers, and the model does not show it. On views-6, with the
``BUFx4_ASAP7_75t_L`` of the constraints on every input, a port's slack from
the model differs from the block's by at most 8.6 ps at SS (setup of
``s_axis_tdata[47]``; 7.8 ps on the hold of ``s_axis_tuser``), 5.9 ps at TT
and 4.1 ps at FF, inside the check's 10 ps tolerance.

Checks of the views
-------------------

``checks/liberty_model.tcl`` places each model in a wrapper of one instance,
times every port with the port constraints of ``mud_func.sdc`` (drivers and
loads included, the reference register's arrival at that corner added to
each port delay), and compares the worst setup and hold slack of each port
with those of the routed, extracted block at the same corner. Derates are
off on both sides. The tolerance is 10 ps, and the check also fails on a
missing arc, pin capacitance, area or supply pin. The reset inputs, and the
paths that cross between ``clk`` and ``ring_clk`` (from ``scan_en`` to
``scan_out[8]``), are bounded by ``set_max_delay -ignore_clock_latency``,
which leaves out the clock arrival that the model's arcs contain. They are
listed with the block's slack and not compared, and the SoC keeps the
bounds of the constraints on them. ``make views`` also runs the
check on a copy of the SS model without the setup arc of
``s_axis_tdata[5]``, on which it must fail.

``checks/lef_readback.tcl`` reads the abstract with the kit's technology
LEF into an empty session, places one instance in a floorplan of its own,
and finds every port of the final database as a pin at the same place,
layer and edge, with no supply pin under an obstruction. ``make views`` also
runs it on a copy of the abstract without ``m_axis_tdata[5]``, on which it
must fail.

What the views leave out
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Not contained
   * - GDS
     - The SRAM macros' layouts. The kit has none, so their cells are empty.
   * - Abstract LEF
     - Antenna data, and any shape inside the block on M1 to M7.
   * - Netlist
     - Taps, fillers and decaps, and the supply connections.
   * - SPEF
     - Corner-specific extraction, since the kit has one set of rules.
   * - SDC
     - A reference register chosen at each corner. The sign-off run chooses
       it again at TT and FF, where it can differ.
   * - Liberty
     - Power, noise and derates, and any dependence of the setup, hold and
       insertion-delay arcs on the transition at the pin.

Source of the views
===================

The views of views-6 were built by ``make views`` from final-12, the eighth
build's detailed route (route-13) after the flavour-swap ECO, with its
extraction, in a clean clone of commit fc5bc8c (layout from the flow of
9b9817d, ``runs/route_13.rst``). That database is not signed off: three
pins break the 320 ps slew limit at SS by up to 15.9 ps, inside the block on
long two-pin nets, which the models do not show. Setup (+0.2 ps at SS), hold
(+1.6 ps at FF) and the port window (42.1 ps of 45.2 ps at SS) are met in
the sign-off run on it (signoff-8). The README lists the open sign-off items
and the runs that measured them.
