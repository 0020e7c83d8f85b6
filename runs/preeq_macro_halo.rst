Partition rows lost west of the macro column
============================================

The second D=3 run added ``repair_timing``, which brought the slow-corner
setup WNS from -438 ps to -5.0 ps (TNS -62.3 ps) with 906 Vt swaps, 165
upsized cells and 23 buffers, at 13.5% LVT and 2.3% SLVT. Repair took 613 s
of a 17-minute run.

The placed picture showed no cell west of x = 17.9 um over the whole height
of the block, although the macro column covers only 40 um of it. The tap
stage had already cut every row there::

  [INFO ODB-0303] The initial 498 rows (563736 sites) were cut with 5 shapes
  for a total of 498 rows (418818 sites).

The halo had been created with the macro's absolute outline grown by the
halo, while the database, like DEF, holds a halo as distances from the
macro's edges. The row cutter therefore saw halos tens of micrometres tall.
The floorplan now writes the distances, and the macro checks read them that
way. With the fix, the tap stage cuts only the rows beside the macros::

  [INFO ODB-0303] The initial 446 rows (452690 sites) were cut with 4 shapes
  for a total of 446 rows (415151 sites).

The placed utilization of this run (57.4%) was taken over a core that had
lost 15.7 um of every row, so its timing is not comparable with later runs.
