Global-route trials on the place-2 database (grt-trial-1, grt-trial-2)
======================================================================

Two global routes of the legalized place-2 database (floorplan of commit
16532ad), signal layers M2 to M7, with the overflow report kept, measured
how much routing the floorplan leaves before the clock tree adds to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustment
     - Extra iterations
     - Overflow
     - Run time
   * - grt-trial-1
     - 0.25 (the platform's)
     - 10
     - 9,169
     - 13 min
   * - grt-trial-2
     - 0.10
     - 30
     - 553
     - 62 min

grt-trial-1::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              914868        513218           56.10%             5 /  0 / 663
   M4              988924        397851           40.23%             7 /  1 / 2870
   M6              730990        222400           30.42%             8 /  1 / 4569
   M7              778734         49980            6.42%             1 /  4 / 276
   Total          5717906       1905877           33.33%            22 / 16 / 9169

The whole design uses a third of the tracks, and M5 and M7 stay nearly empty,
so the overflow is local. Summed by x, nearly all of it is horizontal and lies
at x = 40 to 60 um and 100 to 140 um (the pin channels of the two input-bank
pairs, 13.5 um wide, each with 1,046 macro pins on its two edges) and at
x = 160 to 180 um. There the east input-bank macro and the west factor-bank
macro meet, and since both block M1 to M4 every horizontal wire from the west
half of the strip must pass on M6. With less derating the channels cleared but
the column at 170 um kept 390 of the 553, and the route took an hour.

Fix (commit b7b8ba1): the input section spans 10 to 200 um with 28.5 um pair
channels, a column from 200 to 210 um holds no macro, and the factor-bank
macros move to 210 to 270 um. The new floorplan is judged at global route of
the next run.
