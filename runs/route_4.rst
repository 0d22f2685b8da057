Full rebuild with sized clock gates and resistance-aware global route (place-9, cts-5, grt-4)
===========================================================================================

The build machine was replaced between sessions, so every stage was run
again from the committed files, RTL of c6cc346. Synthesis gave the same
area (26,319.7 um2). Three changes went in ahead of the stages that read
them (5a1d3da):

- Clock gates are sized by their estimated load (clock pins and the
  group's wire) to x2, x4, x5 or x8DC, for about 40 ps of rise transition
  at TT by the Liberty tables. Sized by register count, signoff-1 read up
  to 119 ps of clock-pin slew at TT on 1,147 pins against 60 ps.
- Global route takes the worst tenth of the nets by slack as critical and
  routes them with ``-resistance_aware``, in the first route and in the
  incremental routes after repair and in the ECO.
- The final stage names the flip-flops of the RTL memories by element
  (db8d312), see the rtl check below.

Placement (place-9)
-------------------

Global placement took 67 minutes at eight threads (place-8: 53). Both of
its timing-driven rounds now keep the resizer's changes, 4,409 and 2,361
buffers, which the final legalised design carries::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-1013] Total timing-driven delta area: 1532.00 (+5.81%)
   worst slack max -155.97

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - place-8
     - place-9
   * - After repair and legalization
     - -32.0 ps, -0.72 ns
     - -9.6 ps, -0.097 ns
   * - ``advance`` / ``direction`` groups
     - 
     - +57.6 / -9.6 ps
   * - Hold before repair
     - 
     - -12.7 ps
   * - Standard cells, SLVT share
     - 
     - 150,426, 13.0%

Clock tree (cts-5)
------------------

The gate split gave 1,339 copies of 517 gates, and the 1,856 gates were
sized x2 (882), x4 (700), x5 (223) and x8DC (51). The stage took 50
minutes at eight threads with 12,948 hold buffers.

Before repair the tree put the ``advance`` group at -592.5 ps (database
4_0_tree.odb, placement parasitics). The split copies of a gate share its
enable net, so the enable's driver, sized for one gate, now drives all of
them: an INVx1 drives 18 copies of ``u_ingest.u_present_gate`` (40.4 fF,
634 ps of slew) and a BUFx2 83 loads in the rotation array (900 ps). The
gates' setup time follows that slew (136 and 172 ps)::

   place29475/Y (BUFx2_ASAP7_75t_L)   83 loads  137.7 fF  slew 900.5  1446.1
   u_array.u_control_gate.u_icg_split12/ENA                slew 1083.7 1669.4
   library setup time                                     -171.8
   slack (VIOLATED)                                        -592.5

Repair took the design to -41.3 ps and legalization to -39.2 ps:

.. list-table::
   :header-rows: 1

   * - Figure after the tree and repair (SS, placement parasitics)
     - cts-4
     - cts-5
   * - Setup worst / total slack
     - -34.7 ps, -2.38 ns
     - -39.2 ps, -4.03 ns
   * - ``advance`` / ``direction`` groups
     - -17.2 / -34.7 ps
     - -6.8 / -39.2 ps
   * - Hold worst slack, hold buffers
     - +9.0 ps, 11,726
     - -9.6 ps, 12,948

Hold repair reached +11.9 ps, and legalization with mirroring moved the
buffers to -9.6 ps, which global route repairs.

Global route (grt-4)
--------------------

With the critical nets routed resistance-aware, global route ended with no
overflow after 9 rounds, in 22 minutes (grt-3: 14 rounds, 6 minutes). M7
carries 3.4% of its tracks (grt-3: 0.9%)::

   M2             1222037        613226           50.18%             0 /  0 /  0
   M4             1270873        644093           50.68%             0 /  0 /  0
   M5             1439121        107028            7.44%             0 /  0 /  0
   M6             1057740        589142           55.70%             0 /  0 /  0
   M7             1145472         38475            3.36%             0 /  0 /  0
   Total          7743438       2487573           32.12%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure (SS, global-route parasitics)
     - grt-3
     - grt-4
   * - Setup before repair
     - -306.1 ps
     - -49.4 ps
   * - Setup after repair
     - -68.2 ps, -5.73 ns
     - -43.3 ps, -1.24 ns (294 endpoints)
   * - After the incremental route of the repaired nets
     - -290.0 ps, -68.6 ns
     - -43.0 ps, -4.02 ns
   * - ``advance`` / ``direction`` groups
     - -290.0 / 
     - +36.0 / -41.9 ps
   * - Hold
     - -35.1 ps
     - +2.0 ps (154 hold buffers)

The ``advance`` tree no longer loses its slack at global route. The worst
paths are now the direction broadcast in the engines and one LLR output
port (``m_axis_tdata[35]``).

The rtl check and memory names (rtl-probe-2)
--------------------------------------------

The rtl check reads the RTL with read_slang and names by word and bit only
the unpacked arrays that read_slang turns into memories (``rounded_q[0][18]``,
``valid_q[3]``). Synthesis flattens those with word 0 in the top bits. Arrays
assigned whole keep synthesis's flat names in the check as well, and
renaming all 87 arrays (3,473 flip-flops) raised the differing registers to
4,858. ``flow/array_names.py`` therefore maps only the 1,493 flip-flops of
the 49 memories, and the final stage applies the map (``flow/array_names.tcl``,
which stops on an entry that names no instance, as a bad map showed). The
element order was compared with read_slang's own per-element cells for 3,943
bits of 91 arrays, with no difference. ``signoff run --only rtl`` on copies
of this rebuild's databases:

.. list-table::
   :header-rows: 1

   * - Database copy
     - Registers that differ, as synthesized
     - With the memory flip-flops renamed
   * - 2_3_scan_swap.odb
     - 13,073 of 19,095
     - 4,334 of 19,513
   * - 3_2_place_gp.odb
     - 13,063 of 19,102
     - 4,334 of 19,513

The renamed run pairs every macro input, and 125 RTL registers are left
without a partner, all flip-flops that synthesis removed: 45 schedule ROM
columns equal to kept ones (``unit4_row_q``), 16 top bits of ``first_q``
that the compressor tree holds at 1 in every engine (a SAT check), 17 bits
of engine 3's ``source_q[0]``, 8 schedule age bits (``unit4_*_q[8]``), 32 in
back-substitution and 7 in the demapper. Traced structurally (not proved)
through the netlist, the 4,334 differing registers follow from those: 2,770
from the ``first_q`` top bit, 706 from it and the ROM or ``source_q``
together, 36 from the ROM or ``source_q`` alone, 808 in back-substitution,
13 in the demapper and one (``u_ring_node.ring_in_ready``) with no cause
found. The check starts an RTL register that has no partner at a free
value, so a constant flip-flop that synthesis removed makes its fan-out
differ. The check stays open.

The rtl check with the removed registers listed (rtl-probe-3)
-------------------------------------------------------------

The sign-off manual (section "equiv, rtl") has a ``[[retimed]]`` entry for
registers that synthesis moved, whose fan-out then rests on the check's
random runs. The 125 RTL flip-flops that the check leaves without a partner
were listed under one such entry by their names in ``points.txt``: the top
bit of both ``first_q`` words in the eight engines, 45 ``unit4_row_q``
columns, 17 bits of engine 3's ``source_q[0]``, the 8 schedule bits of age
8, 32 in back-substitution and 7 in the demapper. The runs read copies of
the synthesized netlist and the scan-swap database of the current rebuild
(same RTL), renamed outside the build folder with ``flow/array_names.py``
and ``flow/array_names.tcl``. ``signoff run --only rtl`` was run without the
entry, with it and with it written as 97 names (three with a wildcard, such
as ``u_array.g_engine[*].u_engine.first_q[37]``). Every name matched, and
the check finds all but one differing register behind the listed ones::

    note: no register of [[retimed]] reaches these, so they must be proved: u_ring_node.ring_in_ready
    fail registers: 4334 of 19513 registers' next states differ from the RTL: u_backsub.f0_first, u_backsub.f0_last, ...
    note: 125 registers of the RTL have no partner: u_backsub.g_lane[0].entry_scale[10], ...

.. list-table::
   :header-rows: 1

   * - Configuration
     - Registers that differ
     - Time of the check
   * - Without ``[[retimed]]``
     - 4,334 of 19,513
     - 913 s
   * - 125 names
     - 4,334 of 19,513
     - 854 s
   * - 97 names with wildcards
     - 4,334 of 19,513
     - 853 s

Apart from that note the three reports are the same, and ``points.txt`` is
identical byte for byte (476 registers marked ``differs``, 3,858
``unmatched``, 5 ``undecided`` in the demapper). No run printed a note
about random runs, so the reports do not show whether the random runs moved
the fan-out of the listed flip-flops. The entry hands the random runs what
the proof leaves undecided, and these registers are not undecided. A free
start value of a removed flip-flop is a real difference as long as it
lasts: ``first_q``, for example, has no reset and loads only on its gated
clock, so its top bit may stay at 0 for many cycles, where the netlist has
a constant 1. No other setting of the manual applies, because
``[[inserted]]`` holds pins of logic that the RTL lacks and ``[[allow]]``
serves the structure check. The entry was therefore not added to
``signoff/mud.toml``. The check closes only if synthesis keeps these
flip-flops or the RTL gives them a known value, a change to the flow or
the design that was not tried here.

The placed database (``3_2_place_gp.odb``, still being written) and the
final database were not run, nor the cause of the difference at
``u_ring_node.ring_in_ready``.

Detailed route (route-4, running)
---------------------------------

Detailed routing started on grt-4 at 12 threads. Pin access and the first
pass took 48 minutes, the second 63, with the machine's memory full from
the first pass's last fifth on (47.8 GB peak, 11 GB in swap)::

   [INFO DRT-0199]   Number of violations = 52122.
   [INFO DRT-0199]   Number of violations = 8944.
   [INFO DRT-0267] cpu time = 10:06:54, elapsed time = 01:02:51, memory = 46121.07 (MB), peak = 47783.09 (MB)
   [INFO DRT-0199]   Number of violations = 6886.
   [INFO DRT-0267] cpu time = 06:21:40, elapsed time = 00:37:52, memory = 43161.18 (MB), peak = 47783.09 (MB)

route-3 had 62,396 and 12,411 violations after its first two passes and
795 after its fourth. Here the passes left these, with the machine's memory
full and swapping through the second and third:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 52,122
     - 8,944
     - 6,886
     - 522
     - 100
     - 55
   * - Minutes
     - 48
     - 63
     - 38
     - 16
     - 4
     - 11

The later passes, each under a minute to eleven, brought the count to 3
after the 13th pass, at 3 h 55 min, when this record was last written.
After the sixth pass the wires used 1,466 mm: M2 197, M3 217, M4 416, M5
80, M6 453 and M7 104 mm (route-3: 1,499 mm, 8 mm of it on M7), so the
critical nets that global route gave the upper layers kept them. The run
had not ended when this record was written, so there is no routed figure,
ECO, final view or sign-off run of this rebuild yet.

Keeping the removed flip-flops (rtl-probe-4)
--------------------------------------------

A keep attribute cannot hold these flip-flops. On a small module read with
read_slang and taken through the flow's synthesis commands, ``(* keep *)``
on the register or on its always block (which read_slang copies onto the
flip-flop cell) left a flip-flop with a constant input removed, because
``opt_dff`` replaces such a flip-flop by its constant whatever its
attributes. A keep set on the cells with ``setattr`` stopped the merging of
equal flip-flops but not the constant case, and it would need a change to
the stock synthesis script. The RTL was therefore changed on the branch
``rtl-removed-flops`` (e6d9622) so that it holds only the flip-flops that
synthesis keeps, each bit it drops being tied or taken from the flip-flop
it equals:

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Change
     - Why the function is unchanged
   * - ``first_q`` top bits (16)
     - 37 bits stored, bit 37 tied to 1 at the rounding adder
     - Bit 37 of the gain tree's first row is 1 for every input (Yosys
       ``sat -prove`` on the tree, which fails for 0)
   * - ``unit4_row_q`` columns (45)
     - ``model/qr_schedule.py`` stores one flip-flop per distinct column
       (``unit4_column_q``, 249 of 342 bits)
     - Equal columns load equal values and share the reset
   * - Engine 3 ``source_q[0]`` (17)
     - Parameter ``SOURCE_PAIRED`` carries bit 1 only
     - Engine 3 follows engines 0, 3 and 4 only; an assertion stops a
       simulation that issues another source
   * - Back-substitution (32)
     - ``entry_scale`` keeps 12 of 16 bits, ``slice0_t24``, ``slice1_t6``,
       the remainders and the levels leave out their known low bits, two
       products take bit 0 from the other two, ``f0``-``f2_perm`` keep only
       the fields still to come
     - Bits equal in all four scales, 24u and 6u have bit 0 of u there,
       every subtrahend is even, every level is odd
   * - Demapper (7)
     - ``scaled0`` stores 38 bits, ``operand_im`` 18
     - The dropped bits are sign copies

The flow was run in a worktree with its own build folder: synthesis,
floorplan, grid and scan swap, then ``flow/array_names.py`` and
``flow/array_names.tcl`` on copies, and ``signoff run --only rtl`` on the
renamed scan-swap database::

    fail registers: 477 of 19426 registers' next states differ from the RTL: u_backsub.f0_first, u_backsub.f0_last, u_backsub.f0_parity, u_backsub.f0_perm[0], u_backsub.f0_perm[1] and 472 more
    note: 8 registers of the RTL have no partner: u_array.u_schedule.unit4_sequence_q[8][0], ...

.. list-table::
   :header-rows: 1

   * - RTL
     - Registers that differ
     - RTL registers without partner
     - ``points.txt``: differs, unmatched, undecided
   * - c6cc346 (rtl-probe-3)
     - 4,334 of 19,513
     - 125
     - 476, 3,858, 5
   * - e6d9622 without the engine 3 change
     - 1,183 of 19,426
     - 25
     - 476, 707, 9
   * - e6d9622
     - 477 of 19,426
     - 8
     - 476, 1, 6

The 706 unmatched registers of the middle run were all in engine 3. The
rest is not caused by the removed flip-flops. The 476 back-substitution
registers that differ are the same set before and after, so the
back-substitution changes removed the flip-flops without a partner but not
these differences. They all depend on the step shift registers
(``step_active``, ``step_token``, ``step_position``), and synthesis merges
element 1 of ``step_active`` into ``ls_valid``, which holds the same value.
A run with ``ls_valid`` taken from ``step_active[1]`` was stopped at 3.2 GB
before its end, since the router then needed the memory, so that cause
stays unconfirmed. The one unmatched register is ``u_ring_node.ring_in_ready``
as before. The age-8 schedule bits are left as they were, since they cause
no difference. The final run's configuration copy had another file name,
so the ``mud:rtl`` row of ``signoff/pending`` did not apply and the check
printed FAIL rather than OPEN. That row's figures date from rtl-probe-1.

Synthesis kept 19,127 flip-flops, as before, with 141,860 cells and
26,066.0 um2 (c6cc346: 144,008 and 26,319.7 um2). The logic moves with
ABC's mapping: the untried variant above gave 26,213.6 um2. The bench
passed 14 of 14 items with unchanged figures (11.981 cycles per RE, 1,919.6
per PRB), and again with the assertion, while a copy that marks engine 2 as
paired failed every test at the assertion. The design, coverage and mutants
checks passed on e6d9622 without the engine 3 change, mutants with the two
known survivors. The four-state reset check passed on the RTL of e6d9622
and on the netlist of the middle run. Timing of the new netlist, placement
and later stages, the equiv check and the mutants check of e6d9622 were not
run. The branch is not merged.

Since the branch is not merged, its RTL commit is also kept as
``runs/rtl_removed_flops.patch``, written by ``git format-patch -1 e6d9622``,
for the next full pass (``git am runs/rtl_removed_flops.patch``).
