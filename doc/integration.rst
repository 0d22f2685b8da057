=========================
Rodingite-MUD integration
=========================

The SoC carries two identical instances of ``mud``, one for each 100 MHz
carrier of the 4T4R radio. Nothing in the block differs between the
instances. An instance is addressed on the register ring by its position, so
one set of views serves both.

Each instance is a strip with an outline of exactly 5:1, placed between the
channel estimator to the north and the LDPC decoder to the south. The outline
is fixed at RTL freeze and is derived in the specification. The input stream
pins are on the north edge, the LLR stream pins on the south edge, the clocks,
resets, scan pins and ring input on the west edge, and the ring output on the
east edge.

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

In shift mode both clocks run at 100 MHz with ``scan_en`` high. ``scan_en``
must be low in functional mode.

The clock tree of the block has a single root near x = 190 um, reached from
the west pin by an unloaded route. The SoC balances ``clk`` to the pin with the
insertion delay given in the block's timing models.

Port timing
===========

The budgets below split each cycle between the SoC and the block. Every port
is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The uncertainty is
27 ps for setup and 8 ps for hold, and the block is signed off at SS
(0.63 V, 100 C) for setup and hold and at FF for hold, with 5% OCV.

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
   * - ``scan_en``, ``scan_in`` and ``scan_out`` in functional mode
     - ``clk``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - Every port in shift mode
     - 10 ns
     - 4.5 ns
     - 5.5 ns

The block's share includes the clock uncertainty. The registers on the stream
ports sit on ungated leaves of the clock tree within 45 ps of the mean arrival.
The paths from the asynchronous reset inputs to their synchronizers are
bounded by a maximum delay of one core period and have no hold check.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins, and each is synchronized inside the
block by two flip-flops of its own clock. The flip-flops reset synchronously,
so the clock must run while a reset is low. Each reset must stay low for at
least four edges of its own clock: two for the synchronizer, one for the
synchronous reset and one for a late capture.

At power-up both resets must be low while both clocks run, because the
synchronizers themselves start unknown. The two resets can be released in
either order. Until the ring domain is out of reset the core cannot take its
first configuration snapshot, so ``s_axis_tready`` stays low until then.

``ring_rst_n`` is also synchronized to ``clk`` by a third pair of flip-flops.
The core takes no snapshot while it sees that pin low, because the ring
registers are unknown at power-up until their own reset arrives, two or three
``ring_clk`` edges after the pin falls. A core released long before the ring
therefore still waits for the ring's defaults.

Either reset can also be applied alone in operation. A core reset drops the
PRBs in flight and cuts the LLR packet in progress, and the LDPC decoder
resynchronizes on the first-beat flag ``m_axis_tuser[4]``. A ring reset
restores the register defaults and loses the frame held in the node. The
interface document gives the full behaviour and the first cycles after each
reset.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. It enters each instance on
the west edge (``ring_in_*``) and leaves on the east edge (``ring_out_*``), so
the ``ring_out_*`` ports of the first instance connect to the ``ring_in_*``
ports of the second. The ring controller of the SoC sends frames into the
first node and receives them back from the last one.

A frame with hop count 0 addresses the first node it reaches, and each node
that passes a frame on decreases its hop count. With the two instances as the
only nodes, hop 0 addresses the first instance and hop 1 the second. A frame
returns with its acknowledge set when it reached its target. After a ring
reset the controller repeats any frame that did not return.

``ring_out_*`` and ``ring_in_ready`` are driven by registers. A direct
connection between the two instances is timed at the SoC level with the
block's timing models.

Power
=====

The supply pins are the block's M9 straps (``VDD`` and ``VSS``). M8 and M9
carry power only, and signals use M1 to M7. The block's grid has rails on M1
and M2 and straps on M5, M6, M8 and M9.

The static IR drop of the block is limited to 3% on each rail, measured from
its M9 straps to the cell rails with 3 mW assumed for each macro. The drop of
the SoC grid down to those straps adds to it, so the SoC must budget its own
grid within the chip limit less the block's 3%.

Hand-off views
==============

``make gds`` builds these views from the final routed database, in
``build/flow/final``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of the block (``mud.gds``), streamed by KLayout with the platform's technology file
   * - DEF and database
     - Placed and routed block (``mud.def``, ``mud.odb``)
   * - Netlist
     - Scan-inserted gate-level netlist without the physical-only cells (``mud.v``)
   * - SPEF
     - Extracted parasitics of the routed block (``mud.spef``). The kit has
       one set of extraction rules, so one extraction serves both corners
       and is read once for each.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes (``constraints/``)

The scan interface has nine chains. Chains 0 to 7 are clocked by ``clk`` and
chain 8 by ``ring_clk``, and the chain lengths are reported by the scan
insertion. In the CI flow run ci-1 (commit a16d27e) chains 0 to 7 hold 2,336
flip-flops each, and 18,812 scan flip-flops are on chains in all.

Not yet delivered
=================

The abstract LEF (outline, pins, obstructions and the M9 supply straps) and
the Liberty timing models at SS and FF are not built yet. The block is not
signed off: the README lists the open sign-off items and the runs that
measured them.
