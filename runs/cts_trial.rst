Clock tree trial on the place-2 database (cts-trial)
====================================================

The clock-tree stage (``flow/cts.tcl`` as first written) was run on a copy of
the legalized place-2 database (RTL of commit 16532ad) at four threads, to
find what the tree does to timing before the real design reaches it. The
stage builds the trees with BUFx12f at the root, M5 wire estimates and sink
clustering, reads the constraints again with the tree built, repairs setup
and hold at both corners and legalizes.

The tree builder treats every clock gate as a sink with its own insertion
delay. It built one tree for the 518 gates and a second for the 273 free
registers, and delayed the second to match::

   [INFO CTS-0011]  Clock net "clk" for macros has 518 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 273 sinks.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0101]  Average sink wire length 456.60 um
   [INFO CTS-0102]  Path depth 7 - 7
   [INFO CTS-0036]  inserted 263 delay buffers

The registers' clock arrives between 282 ps (the SRAM clock, behind its own
gate with one sink) and 661 ps, and the clock gates' clock 300 to 440 ps::

   282.3   661.2 latency
           378.8 skew

Timing after the tree and its repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ideal clocks (place-2)
     - After the tree and repair
   * - Setup worst slack
     - -80.6 ps
     - -457.1 ps
   * - Setup total slack
     - -101.8 ns
     - -2,467.8 ns
   * - Hold worst slack
     - -12.4 ps
     - -54.0 ps after 12,085 hold buffers
   * - ``advance`` group
     - +48.8 ps
     - -270.8 ps

Three causes stand out in the worst paths:

- The ``advance`` register is a free register at 581 ps, and the gates that
  it enables take their clock at 296 to 440 ps. Every gating check loses the
  depth of the tree under the gate, about 285 ps, on top of the 85 ps setup
  of ICGx1 at the slow corner.
- The ``direction`` paths run between gated stages of different engines,
  whose arrivals differ by up to 130 ps (launch 582 ps, capture 453 ps).
- ``scan_en`` was timed at the core period with the flow's constraints, to
  ``scan_out[8]`` at -457.1 ps and into the ring-domain registers at
  -326 ps. It switches only in shift mode, whose period is 10 ns.

Fixes taken into the flow at once: the flow's constraints bound ``scan_en`` to
the shift period, and the tree builder balances levels across the gates.
Fixes that need more work: gates placed next to their registers with the
branch under each gate kept to one level (cloned gates where a gate has
hundreds of registers), and a ``advance`` fan-out that reaches the gates early
enough, for example by copies of the ``advance`` register near each group of
gates. This run changed nothing in the repository's results.

Second trial: split clock gates (cts-trial-2)
---------------------------------------------

The same database went through the new gate-split stage
(``flow/clock_gates.tcl``: 516 gates, 495 copies, at most 24 registers a
gate, placed at the centre of their group) and the clock-tree stage with
``-balance_levels`` and with ``scan_en`` bounded to the shift period::

   [INFO CTS-0011]  Clock net "clk" for macros has 1013 sinks.
   [INFO CTS-0036]  inserted 323 delay buffers
   [INFO RSZ-0032] Inserted 11925 hold buffers.
   worst slack max -133.9
   tns max -153820.0
   worst slack min -24.0

.. list-table::
   :header-rows: 1

   * - Figure after the tree and repair
     - cts-trial
     - cts-trial-2
   * - Setup worst slack
     - -457.1 ps
     - -133.9 ps
   * - Setup total slack
     - -2,467.8 ns
     - -153.8 ns
   * - Hold worst slack
     - -54.0 ps
     - -24.0 ps
   * - ``advance`` group
     - -270.8 ps
     - -57.4 ps
   * - ``direction`` group
     - -158.3 ps
     - -109.9 ps

The latency still runs from 292 ps (SRAM clock) to 664 ps, and the gates
still take their clock about 160 ps before the registers of the ``advance``
source (450 against 612 ps). Launch and capture of the worst ``direction``
path differ by 90 ps (619 and 529 ps). The tree's top level, which reaches the
gates, is seven buffers deep with 457 um of wire to the average sink on a
476 um strip, so the tree itself, not the gates' branches, now sets the
spread. The next step is a trunk along the strip's middle with taps for
each section, so that the gates and the free registers sit at the same depth.

The worst ``advance`` path of cts-trial-2, with the clock expanded, shows
where the latency comes from. The free registers' branch carries 17 delay
buffers of 18 ps each ahead of its own five levels, and the gate's branch
carries nine, both put in by the tree builder's latency balancing::

   0.0   55.8 ^ clk (in)
  30.3   86.2 ^ wire45321/Y (BUFx12f_ASAP7_75t_SL)
  25.1  111.3 ^ delaybuf_306_clk/Y (BUFx12f_ASAP7_75t_L)
   ...                                   (delaybuf_307 to delaybuf_322)
  17.6  414.6 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
  72.4  610.0 ^ clkbuf_leaf_9_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   1.7  611.7 ^ u_output.advance$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
   ...
        1354.2 ^ u_array.u_schedule.g_store4_y[6].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
 -91.1  1245.8   library setup time
        -57.4   slack (VIOLATED)

A sweep of 19,826 clock pins on this database gives the gates a mean arrival
of 534 ps (standard deviation 22 ps) and the registers 615 ps (45 ps). The
padding follows the deepest branch under any gate, so the gates' own branches
have to become shallow and alike before the trunk can be short.
