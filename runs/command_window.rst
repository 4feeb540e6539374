Command window in Data-In PDUs (release 3.0)
============================================

Release 3.0 is the 1 GHz block with a second task beat and the command window
memory ``u_ram_window``, implemented again from synthesis with 17 macros
behind release 2.0's pins and outline (plan, section Release 3.0). Every run
below used the committed patches (``window/rtl.patch`` of 155e781, the model
and bench patches of 4584391) and ``NUM_CORES`` 4. The flow files are those
committed at dd67ea5; the runs before that commit used the same files from
the working tree.

Synthesis
---------

Synthesis at 1.000 ns gives 50,295 cells with the 17 macros, 12,045
registers and 26,901.4 um2, with an estimated slack of +1 ps (the latest
path from ``u_tcp_state.mid_session`` to ``mid_row``, which the change does
not touch). Buffers and ties aside, that is 50,132 logic cells against
release 2.0's 46,866, 7.0% more. Release 2.0's synthesis was rebuilt first
and gave 46,866 again. ``make window-cells`` splits the growth by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cause
   * - ``u_task_in``
     - +1,004
     - +325
     - beat 1 word, commit word, ``E`` held while the commit stage is busy,
       the held row and the merge multiplexer
   * - ``u_framer``
     - +872
     - +64
     - ExpCmdSN and MaxCmdSN in the record, header digest over eight more
       variable bytes
   * - ``u_dma_req``
     - +649
     - +512
     - 64 more bits in each of the 8 record queue entries
   * - ``u_segmenter``
     - +425
     - +160
     - ``E`` on the standby, next and current paths, record fields, the
       decrement
   * - ``u_rtx_store``
     - +188
     - +64
     - the retransmit copy of ``E`` and its decrement
   * - ``u_tcp_state``
     - +118
     - 0
     - no RTL change, a different choice of the synthesis
   * - others
     - within 35
     - 0
     -

Sign-off's size check on this synthesis read 50,132 logic cells, and the
configuration's ``logic_cells`` goal keeps later syntheses within 2% of it.
Carrying MaxCmdSN ready-made costs the 512 queue flops; subtracting in the
framer would save about 600 cells but put the subtraction on the header
digest's path.

Floorplan and placement
-----------------------

The first candidate was review W4's, and it was kept. The session stack
moves 16.72 um east and ``u_ram_window`` stands back to back with task slot
1, pins east. The outline, the pin table, the power grid script (which finds
the 17th macro by its cell type) and the feed points are release 2.x's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_task_in.u_ram_slot2``, ``slot3``, ``slot0``
     - MY
     - 58.880, 89.600, 120.320 (each 16.72 wide)
     - 2.160 to 86.160
   * - ``u_task_in.u_ram_slot1``
     - R0
     - 157.040 to 173.760
     - 2.160 to 86.160
   * - ``u_task_in.u_ram_window``
     - MY
     - 173.760 to 190.480
     - 2.160 to 86.160
   * - ``u_sched.u_ram_b``, ``u_ram_a``
     - R0
     - 214.480 to 231.200
     - 2.160 to 44.160, 44.640 to 86.640

The window macro's pins face the session macros' across 24.0 um, the
session stack leaves 20.9 um to the core's east edge, and the window
macro's top lies 24.2 um below staging macro 1. The other ten macros keep
their places. Utilization is 59.25% at placement and 60.48% on the final
database, against about 59% planned.

We judged the move by the path classes at placement (``make
window-path-classes``), against release 2.0's placement rebuilt with the
same thread count:

.. list-table::
   :header-rows: 1

   * - Class, worst setup at SS (ps)
     - 2.0 placed
     - 3.0 placed
     - 3.0 global route
     - 3.0 routed
   * - task read multiplexer
     - +47.5
     - +92.0
     - +82.6
     - +98.3
   * - session macros
     - +64.2
     - +74.6
     - +52.6
     - +64.9
   * - header digest
     - +49.1
     - +48.7
     - +45.9
     - +73.8
   * - window merge in intake
     -
     - +209.5
     - +161.6
     - +157.6
   * - decrement ``E`` - 1
     -
     - +80.1
     - +66.9
     - +79.0
   * - tx_ready into the framer
     - +118.0
     - +78.6
     - +54.8
     - +57.7
   * - TCP state
     - +40.0
     - +48.3
     - +46.1
     - +52.5
   * - segmenter
     - +47.5
     - +29.9
     - +47.9
     - +53.1
   * - other paths at ports
     - +118.5
     - +73.8
     - +39.8
     - +44.0

Both classes that the move was for improve on release 2.0, and the new
paths have room: no endpoint's worst path goes through the window macro's
read data, whose worst path (into ``u_rtx_store.record_exp_cmdsn``) has
+499.6 ps at placement. The header digest over the now variable bytes holds
release 2.0's slack. Placement reads +29.9 ps overall, at
``u_segmenter.standby_rest[23]``, a 23-level path of cell delay only. The
floorplan check with its failing case, the placement checks in both modes,
the proof of the placed netlist against the patched RTL (EQUIVALENT, 33 s)
and early sign-off passed on this placement.

Routing
-------

With release 2.0's settings the first route closed at +15.5 ps after the
ECO, 21 ps under release 2.0's +36.8 at the same point. The worst classes
were the writes into the moved session macros (+15.5 ps, from
``u_segmenter.datasn[1]`` into ``u_sched.u_ram_a``) and tx_ready into the
framer (+18.5 ps), where the tree step's hold buffers had taken the slack
that placement left. A second run aimed the repairs after the tree and at
global route at 30 ps of setup. It reached +45.1 ps at global route with
one reserved track in use and no overflow, and +58.4 ps after the ECO, for
0.7% more cell area, so we kept it. Set for every stage, the margin also
made the floorplan's repair size the unplaced netlist, and placement fell to
-18.5 ps on the header digest, so ``window/config.mk`` sets it for the tree
and routing steps only. Placement was then identical to the first one.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - After the ECO
     - Hold
     - Note
   * - margin 0 ps
     - +10.9 ps, 0 overflow
     - +15.5 ps
     - +10.1 ps
     - session macro writes and tx_ready worst
   * - margin 30 ps, every stage
     - +45.1 ps
     - +58.4 ps
     - +10.1 ps
     - placement -18.5 ps
   * - margin 30 ps, tree and routing (kept)
     - +47.4 ps, 0 overflow
     - +42.2 ps
     - +10.1 ps
     - 0 DRC violations, 13 ECO cells

Sign-off's slack, electrical, corners and clocks checks on that routed
database passed, with setup +53.5 ps at SS (``dmard_data[109]`` into
``u_staging.in_data``) and hold +9.4 ps at FF in both modes.

Threshold stage
---------------

The guard comes from that routed database, as release 2.0's did: over the
745 endpoints under 100 ps in the stage, sign-off read from 2.1 ps more
(``u_tcp_state.mid_row[124]``) to 28.8 ps more than the stage, and at least
6.6 ps more on port paths (``make window-offsets``). With sign-off's +53.5
ps the floor is 43.5 ps and the guard 43.5 - 2.1 + 3 = 44.4 ps. The stage
started at +42.2 ps in its own timing, kept 4,809 cells on port paths and
the 1,000 clock network cells, and moved 41,552 cells from RVT to the SRAM
threshold, 1,573 from LVT to RVT and 2,026 from LVT to the SRAM threshold.
It ended at +42.5 ps at SS, hold +10.0 ps at FF, with 10 pins over its own
slew bar (release 2.0's left 5, and sign-off's electrical check judges
them). Sign-off's slack check on the final database then read setup +49.2
ps at SS (``u_tcp_state.u_ram_lo`` into ``mid_row[244]``) and hold +10.6
ps, so the stage gave away 4.3 ps and kept the +10 ps goal.

Own checks on the final database: hold buffers 3.31% of cell area, SLVT
0.40% of cells (SRAM threshold 70.54%, RVT 22.14%, LVT 6.91%), utilization
60.48%, and clock targets: ``clk`` at core flops 273.7 to 310.8 ps (skew
37.1 ps), the task macros' group, ``u_ram_window`` included, 279.0 to 290.3
ps, ``clk_ctl`` mean 296.5 ps, ``axi_clk`` +3.3 ps. ``u_ram_window`` is fed
from trunk node 3, as slot 1 is; the clock scripts needed no change.

Sign-off
--------

In a clean clone of main at dd67ea5, with ``build/`` linked to an empty
folder (release 2.0's final DEF taken from the ``make signoff`` clone of
the same session for the frozen check), ``make window`` rebuilt the layout
from synthesis in 22 minutes, and its final DEF was byte for byte the one
above. The whole run with ``--record`` (run ``signoff-window-dd67ea5``,
4,600 s at -j 4) gave::

  SIGNOFF PASS choiseul_pds_window: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +49.2 ps at SS, hold +10.6 ps, clock slew 30.8 ps, static drop
1.02% and workload power 144.65 mW at 1 GHz (estimates, typical-only SRAM
views), the bench's 16.000 bytes a cycle, 8.000 and 4.000 cycles, and
50,132 logic cells. In the same clone the own checks on the final database
(scan shift through all 16 chains of 752 to 753 flops, four-state on the
patched RTL, hold buffers, SLVT, utilization, clock targets) passed and
their failing cases failed, and the hand-off views (GDS, LEF, Liberty of
both modes at SS and FF, clock fragments, netlist, SPEF, SDC) were written
and passed their checks.

Not done yet: the final netlist's proof against the placed netlist, spare
islands on this layout, the timing models compared with release 2.1's by
port group (an arc-by-arc comparison shows changes of up to about 215 ps,
as a new placement gives), the clock report document, release 3.0's steps
in ``make signoff``, and ``signoff run --release``.
