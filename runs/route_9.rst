Fifth build: a new machine, a finer clock tree and a guarded global route
=========================================================================

The build folder of the fourth build was lost with its machine again, so the
flow was run by ``make`` from an empty build folder on the RTL of e89e9ba and
the flow of b771158, on a new machine of the same size (15 cores, 47 GiB, no
swap; OpenROAD 26Q2, Yosys 0.69). Stage times and peak
memory come from ``build/flow/logs/stages.txt``.

Continuous integration (ci-10)
------------------------------

``.ci/run`` on a fresh clone of b771158 with an empty ``HOME`` passed in
10 min 29 s (628.7 s, peak 2.5 GB), while global placement ran beside it on
one busy core. The same run took 28 min 30 s on the previous machine (ci-9).
Synthesis in the CI part took 5 min 27 s, as in the build.

Global placement (place-13)
---------------------------

Global placement took 40 min 42 s at 8 threads (place-12: 63 min 26 s on the
previous machine). Thread 1 was sampled with ``gdb`` every 30 s through the
stage, 76 samples in all. 71 of them lie in ``Rebuffer::fullyRebuffer`` of the
timing-driven events, and inside it the time goes to bookkeeping that grows
with the number of pins on the nets being rebuffered, not to the buffering
decisions:

.. list-table::
   :header-rows: 1

   * - Function on the sampled stack
     - Samples
   * - ``Sta::delaysInvalidFromFanin`` (visits every pin connected to each changed pin)
     - 30
   * - ``Rebuffer::importBufferTree`` (counts the iterms of the net, ``dbNetITermItr::size``)
     - 16
   * - ``Search::findArrivals1``
     - 5
   * - other parts of ``fullyRebuffer``
     - 20
   * - Nesterov iterations and ``repair_design``
     - 5

Timestamps on the rebuffering table show the same tail as in place-12. The
first 117,900 of 131,683 drivers were done at 15:32:36, the last 13,100 took
until 15:42:48, and the whole second event took 3 min 20 s. In the tail two
samples show recursion tens of frames deep in ``ReduceToPiElmore`` and
``BufferedNet::maxLoadWireLength``, as a very large net would. The largest
signal net at this point is ``scan_en`` with 19,653 pins (the supply nets
aside).

A trial (place-13s) on a copy of the stitched database, at 2 threads beside
the detailed route, held the two signal nets of more than 1,000 pins
(``scan_en`` after its port buffer, and ``_110680_``) with ``setDoNotTouch``
through global placement. Its rebuffering reached 117,900 drivers at
19:41:50 and the last 13,100 took until 19:52:21, 10 min 31 s as in
place-13, with the same functions on the sampled stacks, so those two nets do
not make the tail. The stage took 42 min 25 s. The
drivers that do were not identified: the tool has no symbols for the
arguments, and the rebuffering prints no net names. The trial's script was
not taken into the flow.

Clock tree: structure trials on the tree alone (cts-10t)
--------------------------------------------------------

The skew report of cts-8 traced the branch differences to the top of the
tree. The builder stops splitting its H-tree once a region would hold fewer
than 15 sink clusters::

   [INFO CTS-0032] Stop criterion found. Max number of sinks is 15.

With clusters of ten registers within 40 um the strip has 208 clusters, so the
H-tree ends at 4 levels, and each of its 16 leaf nets feeds about 13 cluster
buffers over up to 146 um without a buffer of its own. At SS the leaf wires
took 3.2 to 31.2 ps and the cluster buffers 28.4 to 55.8 ps, and the clock
inputs of the clock gates spread over 61.3 ps.

Each trial below built the tree on a copy of this build's clock-gate
database with ``cts.tcl`` up to the tree database (tree, port alignment
buffers, legalization), then ran ``flow/skew_report.tcl`` at SS with
placement parasitics, before any timing repair. Every trial took 4 to 5
minutes and 3.3 GB at 2 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Options changed
     - Global skew
     - Worst-100 pair skew, max / mean
     - ``direction`` worst, slack / pair skew
     - ``advance`` worst, slack / pair skew
     - Setup worst / total
     - Hold worst
   * - base
     - none (clusters of 10 within 40 um)
     - 104.2 ps
     - 116.2 / 66.0 ps
     - -100.3 / 70.7 ps
     - -142.9 / 53.3 ps
     - -217.1 ps / -69.4 ns
     - -82.5 ps
   * - b1
     - ``-wire_unit 2``
     - 102.1 ps
     - 132.4 / 77.4 ps
     - -107.2 / 77.2 ps
     - -147.6 / 58.0 ps
     - -235.9 ps / -87.1 ns
     - -94.2 ps
   * - b2
     - ``-distance_between_buffers 80``
     - 103.6 ps
     - 119.6 / 73.7 ps
     - -110.5 / 77.1 ps
     - -142.9 / 53.3 ps
     - -230.3 ps / -72.5 ns
     - -81.7 ps
   * - d
     - clusters of 8 within 25 um
     - 115.8 ps
     - 119.7 / 64.4 ps
     - -98.3 / 62.3 ps
     - -144.4 / 54.2 ps
     - -227.9 ps / -63.9 ns
     - -60.8 ps
   * - e3
     - clusters of 5 within 15 um
     - 104.7 ps
     - 104.9 / 74.3 ps
     - -111.2 / 81.1 ps
     - -139.5 / 49.5 ps
     - -205.2 ps / -73.0 ns
     - -61.3 ps
   * - e4
     - e3 with ``-sink_clustering_levels 2``
     - 89.8 ps
     - 94.7 / 63.9 ps
     - -97.8 / 64.3 ps
     - -143.5 / 53.5 ps
     - -195.8 ps / -61.2 ns
     - -56.3 ps
   * - f
     - e4, advance register on one alignment buffer
     - 89.8 ps
     - 94.7 / 61.2 ps
     - -97.8 / 64.3 ps
     - -120.1 / 31.7 ps
     - -195.8 ps / -58.5 ns
     - -56.3 ps

``-sink_clustering_levels 2`` alone changed nothing at 208 clusters, since the
builder adds its second clustering level only above 400 clusters, and
``-balance_levels`` is ignored by this release (CTS-0132, obsolete). Neither
the wire unit nor the buffer distance reaches the leaf nets. Clusters of five
within 15 um give 419 clusters, which the second level groups into 140, and
its buffers split the long leaf nets (0.8 to 6.4 ps of leaf wire, cluster
buffers of 17.9 to 33.9 ps, clock-gate inputs spread over 41.8 ps). The
clock-gate input slew fell from 111 to 43 ps at SS. The tree has 351 more
BUFx12f buffers, and the clock group of ``report_power`` at TT with default
activity rose from 11.6 to 14.6 mW.

On one buffer instead of two, the advance register of the LLR output takes
its clock 21.8 ps earlier, which takes its pair skew to the clock-gate
enables from 57.0 to 35.2 ps and gains 23.4 ps on the ``advance`` group.
The port-arrival check still passes on the tree, but that register then sits
39.1 ps before the mean at SS against a bound of 45.2 ps, with placement
estimates. The routed database must confirm it.

Trial f went into ``flow/cts.tcl``. A trunk built by script (cts-8t) and a
split of the gate loads were the two earlier attempts on the skew class.

Global route: GRT-0183 again (grt-9), and its guard
---------------------------------------------------

On cts-9 (the tree of the fourth build's options, -52.0 ps, -5.80 ns, hold
+7.1 ps) the global route itself ended with no overflow and -72.2 ps, but
the repair after it stopped in the router's incremental maze search after
10 min 32 s::

   [ERROR GRT-0183] Net net36076: heap underflow during 3D maze routing.
   Error: global_route.tcl, 45 GRT-0183

This time no slew margin was set. ``net36076`` is a write-data bit of the
factor banks: a BUFx2 at x = 186.8 um drives ``wd_in[26]`` of both macros, on
the pin edges that face each other across the 26 um channel between them.
Three variants ran beside each other from the same tree database, at 4
threads, each changing only what comes before ``repair_design``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - slew margin 20%, resistance-aware routing off for the repair
     - GRT-0183 on net36076
   * - no extra congestion rounds in the incremental routes
     - GRT-0183 on net36076
   * - infinite capacity in the incremental routes
     - GRT-0183 on net36076
   * - ``dont_touch`` on every net with a macro pin (2,305)
     - repair passed (58 buffers in 37 nets); the setup repair then stopped on
       ODB-0372, since the supply nets also touch the macros and a removed
       buffer's VSS pin could not be disconnected

So the search fails on that net whenever the repair changes it, whatever the
routing options. The stage now holds the signal and clock nets on macro pins
(2,309 in grt-10) with ``setDoNotTouch`` through its repair and releases them
before the incremental route. Those nets keep the buffering that placement
and the tree stage gave them, and the buffered ECO on the extraction can
still repair them. The same error stopped grt-7 on an ordinary engine net, so
this guard does not cover every case.

Detailed routing: memory held per parity class (route-8, route-9)
-----------------------------------------------------------------

The router groups its windows into four parity classes and runs each class as
one batch (``FlexDR::optimizationFlow``, ``getBatchInfo`` returns 2 x 2), up
to 1024 windows a batch (``BATCHSIZE`` in the router's configuration, which
no command sets). Every window of the batch keeps its data until the batch
ends (``FlexDRWorker::cleanup`` does not free its fixed objects), and each
window is the 7 x 7 gcells of the pass plus a 2 um margin on every side
(``MTSAFEDIST``, 2000 database units at 1000 per um). On the global router's
0.57 um gcells the strip has 881 x 176 gcells and 819 windows per class.

Trials on a copy of this build's placed database, globally routed without
the tree, at 4 threads on jemalloc:

.. list-table::
   :header-rows: 1

   * - Gcells
     - Windows per class
     - Peak, first two classes
     - Violations after the first class
     - Time to 50% of pass 0
   * - 0.57 um (as routed)
     - 819
     - 15.58 and 17.09 GB
     - 12,385
     - 13 min 1 s
   * - 0.285 um
     - 3,276 (4 batches)
     - 13.38 and 15.00 GB
     - 77,868
     - 16 min 34 s
   * - 1.14 um
     - about 224
     - 5.26 GB at 10% against 7.67 GB
     - not reached
     - stopped

The thread count does not change the peak (7.47 GB at 2 threads against
7.67 GB at 4, at 10% of the pass), since the memory is held by finished
windows. Halving the gcells lowers the memory held per window only to 0.54
of its native size, because the fixed margin dominates a 2 um window, and it
multiplies the violations, so it was dropped. The memory held per class goes
as the window count times the square of the window size plus the margin, so
larger windows hold less in all.

Route-8 ran ``make`` on grt-10 as committed (12 threads, 0.57 um gcells).
Pin access took 3 min 11 s, pass 0 took 15 min 23 s with 52,547 violations
and a peak of 46.6 GB, and each class rose at about 12 GB a minute and fell
to 8 to 9 GB at its end. In pass 1 the memory watch of this run stopped the
router at 47.4 GB, at 90% of the pass with 17,185 violations, to keep the
kernel from choosing other processes. Route-9 runs on gcells of 1.14 um,
set in ``flow/gcells.tcl`` before each detailed route, since the global
router writes its own grid again in the ECO stages.

Route-9 on gcells of 1.14 um (224 windows or fewer per class):

.. list-table::
   :header-rows: 1

   * - Pass
     - Wall time
     - Violations after it
     - Peak memory
   * - pin access and track assignment
     - 3 min 11 s and 47 s
     -
     - 4.7 GB
   * - 0
     - 32 min 25 s
     - 70,223
     - 25.7 GB
   * - 1
     - 20 min 35 s
     - 9,942
     - 26.4 GB
   * - 2
     - 18 min 53 s
     - 8,880
     -
   * - 3 to 5
     - about 6 min
     - 250, 13, 0
     -

The first pass takes twice as long as on the finer grid and leaves a third
more violations, but the second pass leaves fewer than route-8 had at 90% of
its second pass (17,185). The route ended clean after six passes, with
1,483,599 um of wire, 1,918,929 vias and no antenna violation. Detailed
routing took 1 h 18 min 43 s and the stage 1 h 23 min 30 s, with a peak of
27.0 GB, so it now fits the machine without a swap file. Fill and the
extraction for the buffered ECO followed (17 s and 1 min 36 s); the ECO was
still running when this record was written. No timing of the routed
database is given here.
