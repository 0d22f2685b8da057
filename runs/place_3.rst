Global placement with the late direction select (place-3)
=========================================================

Run place-3 took the RTL of commit 8d0b1e9 through the same stages as place-2.
Against place-2 it carried three changes aimed at the worst paths: the CORDIC
engine formed both rotation senses side by side and selected by the direction
bit last (commit 46ff2e2), the demapper fold selected by the sign after the
adder, and back-substitution stored cancelled observations unsaturated.

Synthesis gave 130,846 cells in 24,745 um2, and the outline grew with it::

   cells 17299.0 um2, macros 7628.9 um2, core 485.19 x 95.31 um (353 rows), die 487.35 x 97.47 um, utilization 53.91%

Timing-driven global placement ended much worse than place-2::

   worst slack max -291.57
   tns max -1094723.38

.. list-table::
   :header-rows: 1

   * - Figure at global placement
     - place-2 (16532ad)
     - place-3 (8d0b1e9)
   * - Setup worst slack
     - -147.6 ps
     - -291.6 ps
   * - Setup total slack
     - -797.6 ns
     - -1,094.7 ns
   * - ``advance`` group
     - +47.1 ps
     - +124.6 ps
   * - ``direction`` group
     - -106.0 ps
     - -48.2 ps

The ``direction`` group gained 58 ps, as intended, but every micro-rotation
add became a ripple chain. The worst path runs from stage 13 to stage 14 of
engine 0 through six ``MAJx2_ASAP7_75t_R`` carry cells in series, 1,135 ps in
all::

   _153650_/Y (MAJx2_ASAP7_75t_R)   87.3   266.2
   _153651_/Y (MAJx2_ASAP7_75t_R)  124.2   390.5
   _153652_/Y (MAJx2_ASAP7_75t_R)   98.6   489.1
   ...
   u_array.g_engine[0].u_engine.g_micro[14].x_q[18]$_DFF_P_/D    1135.3

The select was written as and-or logic so that synthesis would keep both
adders, and the mapping then built each adder from majority cells instead of a
fast carry structure. The engine change was reverted (commit 8c3dd1b). The
demapper and back-substitution changes stay: before placement they improved
their own endpoints (back-substitution from -125.2 to -93.5 ps, the demapper
fold from -121.9 to -83.3 ps, both measured with the engine change present).
The repair and detailed placement of place-3 were stopped, since the run no
longer represents the RTL.

Next: place the reverted engine with the kept changes, then give the
direction select an adder structure that synthesis keeps fast (for example a
carry-select adder written as two explicit sums per half word).
