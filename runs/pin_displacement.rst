Pin displacement from RTL freeze to release 1.0
===============================================

The block's 1,055 signal pins are placed in eight edge groups by
``flow/pins.tcl``. After the first global placement the flow's pin placer
places them again within their groups, near the cells they connect to, so a
pin can move whenever the netlist or the floorplan changes. We measured how
far every group moved between the layout at RTL freeze and the layout of
release 1.0, which is what the top sees of the change.

Inputs
------

* Freeze layout: commit e1efed6, the layout of run release-e1efed6. Its RTL
  is that of fac8e5f, where the freeze was declared. We checked it out into a
  clean worktree with an empty build folder and ran ``make place``
  (``NUM_CORES`` 4), which rebuilt it from synthesis through placement. Its
  placed DEF (``build/place/choiseul_pds.def``) was compared.
* Release layout: the hand-off LEF of release 1.0 (commit bda818e), written
  by ``make handoff`` in a clean clone of that commit.

The comparison is ``make pin-displacement FREEZE_DEF=... RELEASE_LEF=...``,
which runs ``checks/pin_displacement.py``. The script reads the signal pins
of both files, sorts them into the groups of ``flow/pins.tcl`` by the same
port patterns, and measures the move of each pin's centre. Power pins are
left out. It fails on a pin found in one file only, a pin in no group or in
two, and any PINS line that it cannot read. ``make pin-displacement-fails``
shows it failing on three bad inputs: the LEF without ``ack_valid``, the DEF
with an unreadable placement line for ``ack_valid``, and a pin script
without the ``rtx`` group. All three were caught.

Result
------

Run pins-e1efed6-bda818e. Both layouts have the same die, 254.286 x
196.560 um, and the script ended with::

  PIN DISPLACEMENT: 1055 signal pins matched in 8 groups, 869 moved

The mean is taken over every pin of the group, and the shift is the signed
move along the edge (east or north positive).

================================  =====  =====  =====  ============  =========  ==========  =====
Group                             Edge   Pins   Moved  Largest (um)  Mean (um)  Shift (um)  Layer
================================  =====  =====  =====  ============  =========  ==========  =====
clock, resets and test (``clk``)  south  38     0      0.000         0.000      +0.000      M5
control port (``axi``)            south  106    106    4.512         4.512      +4.512      M5
tasks (``task``)                  south  179    179    21.600        21.600     -21.600     M5
acknowledgments (``ack``)         west   98     98     4.992         4.992      -4.992      M4
retransmit requests (``rtx``)     west   50     0      0.000         0.000      +0.000      M4
DMA requests (``dmareq``)         north  98     0      0.000         0.000      +0.000      M5
DMA read data (``dmard``)         north  130    130    14.784        14.784     -14.784     M5
segments (``tx``)                 east   356    356    2.880         2.880      +2.880      M4
all                                      1,055  869    21.600        7.375
================================  =====  =====  =====  ============  =========  ==========  =====

No pin changed edge or layer. In every group that moved, the largest move
equals the mean and the signed shift, so the whole group slid along its edge
with its order and pitch kept. The task group moved furthest, 21.6 um west,
followed by the DMA read data group, 14.8 um west. The clock, retransmit and
DMA request groups did not move.

Between the two commits the abort was added to the RTL (45,608 cells at
synthesis in run signoff-b2cd740 against 44,846 in run release-e1efed6) and
the floorplan changed: the TCP channel was narrowed from 40 to 28 um, the
descriptor stacks were turned to face each other across 36 um, and the task
slots were reordered with 14 um gaps. The pin placer follows the cells that
each group connects to, so these changes are the likely cause of the moves.
We did not trace each shift to a single change.

At e1efed6 the flow settings expected the pin script to keep the flow's pin
placer from moving the pins, and the pin script named M6 for the west and
east pins. The placement log of the rebuild shows the pin placer placing all
1,055 pins again on M4 and M5 after the first global placement, so the
freeze layout already had its west and east pins on M4.

Not checked
-----------

* The freeze layout was rebuilt through placement only. At bda818e the pins
  do not move after placement (the release build's placed database, written
  as DEF, against the release LEF: 0 of 1,055 pins moved), but this was not
  checked at e1efed6.
* The rebuilt freeze layout was not compared with the layout of run
  release-e1efed6 itself, only rebuilt from the same commit.
* Only the pin centre, edge and layer are compared. The size of each pin
  shape, and whether each pin stays within its group's stretch of the edge,
  were not checked.
