First full synthesis
====================

The first synthesis of the complete RTL (commit 45061fa, ``NUM_ENGINES`` = 7)
took three attempts. Each ran the ORFS synthesis step at the slow corner with
``make synth``.

The first attempt stopped in the final check::

   Not mapping memory \store6_y_q in module \mud_qr_schedule (write clock 1 is incompatible with other clocks).
   ERROR: Found 14 problems in 'check -assert'.

The working store of the rotation array is an unpacked array whose words are
written in separate processes, each behind its own clock gate. The SystemVerilog
front end collects such an array into one memory with a write port per word,
and the memory mapper refuses write ports on different clocks. The SRAMs of the
block are its six macros, and every other array is meant as registers, so the
front end now runs with ``--no-implicit-memories`` (``SYNTH_SLANG_ARGS``).

The second attempt stopped in the memory report::

   64 |   312 |      0 | mud
   - Largest single memory instance: 19968 bits (module mud)
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

These are the schedule tables, case statements that Yosys reads as ROMs and
maps to logic. ``SYNTH_MEMORY_MAX_BITS`` is 32768 so that the check passes
them.

The third attempt completed in 9 min 38 s, 440 s of it in ABC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First synthesis
   * - Standard cells
     - 48,000
     - 129,028
   * - Buffers and ties
     -
     - 8,386
   * - Flip-flops
     - about 16,000
     - 19,459
   * - Clock gates
     -
     - 573
   * - Standard-cell area
     - 7,700 um2
     - 17,382 um2
   * - SLVT cells
     - at most 32%
     - 16.2%
   * - Die (5:1, 54% utilization)
     - 383.4 x 76.7 um
     - 488.7 x 97.7 um

Flip-flops by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
   * - ``u_array``
     - 13,570
     - 433
   * - ``u_backsub``
     - 2,404
     - 80
   * - ``u_ingest``
     - 1,364
     - 28
   * - ``u_demapper``
     - 834
     - 17
   * - ``u_output``
     - 543
     - 5
   * - ``u_input_bank``
     - 515
     - 6
   * - others
     - 229
     - 4

The cell count is 2.7 times the plan and within the limit of 144,000 logic
cells, and the rotation array holds 70% of the flip-flops. The outline follows
from this netlist.

The same RTL was synthesized at ``NUM_ENGINES`` = 8 from the schedule
generator's 8-engine tables, in a build copy with the parameter's default
changed (13 min 25 s). The generator reports 2,531 cycles for the 4, 4, 4, 1
slot at eight engines, over the 2,025 budget, so that run is a size figure
only.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Cells
     - Buffers and ties
     - Flip-flops
     - Cell area
     - SLVT
   * - 7
     - 129,028
     - 8,386
     - 19,459
     - 17,382 um2
     - 16.2%
   * - 8
     - 162,146
     - 13,202
     - 21,932
     - 21,240 um2
     - 17.6%

At eight engines the logic cells (148,944) exceeded the limit of 144,000.
The schedule was then packed again, and from commit a16d27e the array runs
eight engines, because the generator finds no table set that meets both the
S = 4 period and the 4, 4, 4, 1 slot at seven. That netlist (synth-4) has
112,105 cells, 6,368 of them buffers and ties, 18,812 flip-flops, 15,690 um2 of
cells and 17.9% SLVT, in 11 min 31 s. A seven-engine synthesis of the same RTL
was not run, since the generator writes no seven-engine tables for it.
