Command window in Data-In PDUs (release 3.0)
============================================

Release 3.0 is the 1 GHz block with a second task beat and the command window
memory ``u_ram_window``, implemented again from synthesis with 17 macros
behind release 2.0's pins and outline (plan, section Release 3.0). Every run
in the sections Synthesis to Sign-off used the patches of the first layout
(``window/rtl.patch`` of 155e781, the model and bench patches of 4584391)
and ``NUM_CORES`` 4, with the flow files committed at dd67ea5; the runs
before that commit used the same files from the working tree. That layout
was replaced by the one of the mended RTL (``window/rtl.patch`` of ac0fcac,
bench patch of 1242d80), in the sections Mended RTL to Sign-off of the
mended layout, and that one by the layout of the RTL of c545193, which
drops the pick of a disabled session (bench patch of 7b1faf7), in the last
section, which is release 3.0's.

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

Mended RTL
----------

Four faults of the RTL below the command window, the same in release 1.1,
were mended in one change of ``window/rtl.patch`` (ac0fcac), each with a
case in ``window/bench.patch`` (1242d80) that fails on the RTL before the
change. The layout above was then built again from synthesis.

.. list-table::
   :header-rows: 1

   * - Fault and mend
     - Case (run)
     - Before
     - After
   * - A send that waits behind an acknowledgment or a list-head command
       loses its cycles for good. The segmenter no longer waits for the
       descriptor write, and the cycles a send waits after its spacing has
       run out are taken off the next spacing.
     - one acknowledgment for each segment at each of the eight phases of
       the send cadence (``small``)
     - 8.143, 8.400, 8.667 and 8.500 cycles a segment with the
       acknowledgment 5 to 8 cycles after the request, 8.000 at the others
     - 8.000 at every phase, in gaps of 6 and 10 cycles at some phases
   * - A turn whose deficit falls short renews while no next turn is offered,
       which holds for the first cycles of every turn. It now renews only
       after seven cycles of search without a pick and with no settings
       write during the turn, and a settings write withdraws a prefetched
       turn of its session.
     - DRR shares of weights 1 and 4, a disable and a settings write on a
       lone session's turn (``turns``, in the ack-rate run)
     - 72,000 and 18,000 bytes a weight unit in 9,000 cycles (the gap up to
       54,250); 18,960 data bytes after the disable, still sending; 14,000
       bytes cut with the old settings, no PDU of the new length
     - 28,000 and 28,750 (widest gap 2,250 against 2,762); 720 data bytes
       after the disable, then none; 720 bytes, then 175 PDUs of 64 bytes
   * - The divider is held while both resets are asserted, so ``clk_ctl``
       stops before the control port's synchronizer asserts. It now runs
       through every reset and restarts at 0 after a full reset.
     - both pins low for 24 cycles with a write and then a read response
       held (``full_reset_pending``, in the resets run)
     - ``axi_clk`` rose once in the reset, ``axi_bvalid`` high throughout
     - every ready and valid low from the third ``axi_clk`` edge
   * - A release held for its own retransmit holds every later release of
       every session. A held release now waits in one of four park records,
       one for each retransmit entry, with its session's later releases.
     - another session's acknowledgment while one session's copy waits for
       ``tx`` (``release_order``, in the retransmit run)
     - ``task_done`` 2,849 cycles after the acknowledgment
     - 16 cycles, as with nothing held

The first form of the sweep's figure, from the first to the last segment of
each 1,000-cycle window, read 8.016 to 8.032 at three phases on the mended
RTL: the gaps of 6 and 10 cycles left one end of the window a gap short. The
figure is now taken over whole repeats of each phase's gap pattern (2, 8 and
17 segments long at the phases that have one), and reads 8.000 at every
phase. Case A3 of the retransmit run held one session's release behind
another session's, which no longer happens; it now holds the release behind
the session's own retransmit and checks that the other session's release
goes ahead. The ack-rate run's abort figures moved from 2,484 to 2,588
cycles and from 17 to 18 cycles of the longest acknowledgment wait, and
the interface note gives the new ones.

The four-state check now looks from the cycle after the power-on release
with no settling time, and in the power-on reset, a later full reset and
each reset alone it wants every ready and valid of the reset's domain known
and low from the third edge of its clock, with ``axi_clk`` running. The
divider has no reset during a reset, so each run gives it one of its two
power-on values. On the RTL before the change it failed with::

  STOPPED axi_clk at 3.892 ns in the power-on reset
  UNKNOWN axi_bvalid at 9.452 ns after the power-on reset
  STOPPED axi_clk at 524.308 ns in the full reset
  UNCHECKED control port outputs in the full reset, at the release axi_awready=0 axi_wready=0 axi_bvalid=0 axi_arready=1 axi_rvalid=0

and on the mended RTL it passes from both divider values (3,269 edges
checked, none with a fault). Releases 1.1 to 2.1 keep the held divider, so
their steps expect the failure on the stopped ``axi_clk`` in the full reset
and still fail on any fault of a core output.

Sign-off's function checks of the mended copy passed: bench 15 of 15
items, coverage 3 of 3, mutants 2 of 2 with the known survivor
(``link_head_reserved``, design review record, section Surviving mutants).

Layout of the mended RTL
------------------------

The mended RTL went through the same flow files, floorplan and repair
settings as the first layout; no ECO and no metal change is part of it.
Synthesis gave 50,782 logic cells, 650 more than the first (the park
records of ``u_rtx_store``), within the ``logic_cells`` goal of 51,135, and
12,113 registers. Setup at SS by path class in the stage's own timing
(``make window-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Routed
   * - window merge in intake
     - +209.5
     - +104.3
     - +124.8
   * - decrement E - 1
     - +149.7
     - +91.6
     - +107.0
   * - header digest
     - +22.2
     - +57.5
     - +81.0
   * - task read multiplexer
     - +119.9
     - +85.5
     - +96.8
   * - session macros
     - +72.4
     - +66.3
     - +77.1
   * - tx_ready into the framer
     - +94.8
     - +39.3
     - +57.3
   * - TCP state read and window arithmetic
     - +22.0
     - +55.9
     - +66.2
   * - retransmit store free-descriptor search
     - +46.9
     - +43.9
     - +62.3
   * - segmenter boundary arithmetic
     - +27.4
     - +54.5
     - +74.2
   * - other paths at ports
     - +69.2
     - +35.0
     - +34.9
   * - worst
     - +22.0
     - +35.0
     - +34.9

Global route left one track of overflow on one gcell edge, which detailed
routing cleared with no violation; the routed ECO added 18 cells. Sign-off's
slack, electrical, corners and clocks checks on the routed database passed
with setup +46.0 ps at SS (``dmard_data`` into ``u_staging.in_data``) and
hold +9.1 ps.

The threshold guard was measured again on this database (``make
window-offsets``): over 591 endpoints under 100 ps, sign-off read from 1.1
ps less (``u_tcp_state.mid_row``) to 23.6 ps more than the stage, and at
least 5.9 ps more on port paths, so the floor is 36.0 ps and the guard 40.1
ps. The first stage run stopped with::

  Error: threshold.tcl, 450 setup at SS ends at 33.8 ps, under 37.1 ps

because the stage's own worst path, a kept port path from ``dmard_data``,
started at +34.5 ps, under the bar, which the global end check did not
allow for. The check is now made endpoint by endpoint, with an endpoint that
starts under the bar allowed 1 ps of load effects; release 2.0's stage run
again with it gave the same final DEF and netlist. The stage then kept 4,817
cells on port paths and the 1,034 clock network cells, moved 43,167 cells
from RVT and 2,241 from LVT to the SRAM threshold and 1,762 from LVT to RVT,
and ended at +33.8 ps in its own timing with hold +10.1 ps at FF.

The island table was generated from that layout. The first stage run on it
reshaped 15 release nets beside new tie wires, and four more runs, each
avoiding the places of all earlier ones, ended with none changed: 59
islands, 1,378 cells, 136 spare flops and 121 tie nets. The island check
failed on that table: 36 registers of the segmenter's task fields
(``current_itt``, ``record_lun`` and others), in the channel between task
slots 0 and 1, lay 35.5 to 39.5 um from the nearest island cell against
their widened limits of 32.6 to 36.8 um, while the generator reported them
covered. A table generated with no place avoided failed the same way. The
generator scored an island by its centre with a margin and looked only at
registers within 60 um, and the channel has no ungated clock leaf for an
island's flops. It now measures every register as the check does, names
those short of reach, and adds islands whose cells are drawn towards them;
its output on release 2.0's layout is unchanged byte for byte. Its first
table (61 islands) met the check, but the stage's tie wires reshaped one
release net beside the new island at the west side of slot 0, and with that
place avoided the committed table has 60 islands, 1,401 cells, 138 spare
flops and 123 tie nets, the route check reads 0 of 67,956 release nets
changed, and the island check misses two registers::

  FAIL segmenter boundary arithmetic register to island: u_segmenter.standby_itt[1]$_SDFF_PP0_ is 28.40 um from i34 (spare_i34_tielo_0), its limit 24.46 um, the limit is 15 um
  FAIL segmenter boundary arithmetic register to island: u_segmenter.next_itt[1]$_SDFF_PP0_ is 27.70 um from i34 (spare_i34_tielo_0), its limit 23.75 um, the limit is 15 um

The generator found no other island within their reach. Release 3.0's
steps and CI take exactly these two misses as the check's result (``make
window-island-misses``), and fail on any other fault.

Sign-off of the mended layout
-----------------------------

A first whole run with ``--record`` on the layout with the 59 islands of
the first table (58681aa) passed with setup +40.5 ps at SS and hold +10.3
ps. The whole run with ``--record`` on the final layout with the committed
table's 60 islands (run ``signoff-window-d05cc55``, 1,830 s at -j 4, with
other checks running beside it) gave::

  SIGNOFF PASS choiseul_pds_window: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (dd67ea5)
     - Mended layout (d05cc55)
   * - setup at SS
     - +49.2 ps
     - +40.5 ps
   * - hold (FF)
     - +10.6 ps
     - +10.3 ps
   * - clock slew at TT
     - 30.8 ps
     - 31.7 ps
   * - static drop (estimate)
     - 1.02%
     - 1.02%
   * - workload power (estimate)
     - 144.65 mW
     - 144.79 mW
   * - logic cells
     - 50,132
     - 50,782
   * - utilization (sign-off)
     - 60.48%
     - 61.55%
   * - segment rate
     - 8.000 (no acknowledgment meets a send)
     - 8.000 (one acknowledgment a segment, every phase)
   * - mutants, coverage
     - 29 of 30, 20 of 20; 99.9% lines, 99.6% branches
     - 29 of 30, 20 of 20; 99.6% lines, 99.2% branches

Setup fell 5.5 ps from the routed database's +46.0 ps, within the 10 ps that
the stage may give away. On the same final database the final netlist is
proved EQUIVALENT to the placed netlist (14 s; its failing case, an inverter
made a buffer, ends INCONCLUSIVE rather than NOT-EQUIVALENT, and the case
takes either as the failure), the own checks pass (scan shift through all 16
chains of 756 to 757 flops, the four-state check from both divider values,
hold buffers 3.23% of cell area, SLVT 0.40%, utilization 61.07%, clock
targets with ``clk`` at core flops 259.3 to 301.2 ps and a skew of 41.9 ps)
and their failing cases fail, the route check holds, and the island check
gives exactly its two known misses. Cell leakage at SS is 231.5 uW (release
2.0: 184.4 uW), of which the 258 SLVT cells give 34% and the 6,163 LVT
cells, the spares among them, 47%. The hand-off views were written and passed their checks,
and ``make window-model-diff`` compares their timing models with release
2.1's by port group. In functional mode at SS the clock-to-output arcs
moved by -181 to +214 ps (``tx_data`` and ``tx_desc``; ``tx_first`` +157 to
+204 ps, ``dmareq_valid`` +102 to +148 ps), the setup and hold arcs of the
data inputs by -93 to +102 ps (``ack_data``, ``rtx_data``), those of the
valid and ready inputs by -74 to +85 ps, and the scan inputs' by up to 242
ps, as a new placement gives. The integrator times the top again with these
models. In a clean clone, ``make window`` rebuilt the same
final DEF byte for byte.

Pick of a disabled session
--------------------------

The mend of the turn renewal left one case open. A settings write that
clears the enable bit reaches the settings macro 11 cycles before the
eligibility vector, which takes the enable bit only once the session
parameters have passed the TCP state pipeline (``cfg_done``). A search
that picked the session in between read the new word, enable bit clear,
into a turn that started with the note of the settings write cleared, so
with no other session eligible the renewal kept that turn going for ever.
The scheduler now drops a pick whose settings word reads disabled when the
turn is loaded (``pick_drop`` in ``pds_sched``): no turn is offered, the
hold is released and the search picks again until the enable bit clears.
An assertion holds every offered turn to a settings word with the enable
bit set. An abort clears the enable bit at the start of the command, so
only the settings write had the gap.

The case is a sweep in the turns run (``turns, disable sweep``): a lone
session of weight 2 with 80-byte PDUs and delayed acknowledgments is
disabled 60 times, each write 600 + 2k cycles after the previous enable, so
that the write falls at a different point of its quanta each time.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ac0fcac (as laid out before)
     - RTL of c545193
   * - ``ackrate,turns``
     - FAIL: 19,600 to 19,760 data bytes after the write in trials 40 and
       43 to 46, still sending 2,000 cycles on (the run stops at 10 errors)
     - pass: at most 1,040 data bytes after a write (trial 45), bound
       1,264, 209,404 cycles
   * - ``turns`` alone
     - FAIL in trials 42 and 44
     - pass
   * - every other bench run
     - pass
     - pass

Layout of the second mend
-------------------------

The flow ran again from synthesis with the same flow files, floorplan and
settings, and ``NUM_CORES`` 4. Sign-off's size check read 50,794 logic
cells, 12 more than before. Setup at SS by path class in the stage's own
timing (``make window-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Routed
   * - window merge in intake
     - +176.8
     - +159.5
     - +175.3
   * - decrement E - 1
     - +131.1
     - +81.4
     - +90.3
   * - header digest
     - +62.2
     - +67.2
     - +91.3
   * - task read multiplexer
     - +63.1
     - +76.1
     - +123.0
   * - session macros
     - +48.4
     - +70.2
     - +80.7
   * - tx_ready into the framer
     - +90.5
     - +79.0
     - +79.8
   * - TCP state read and window arithmetic
     - +39.3
     - +65.3
     - +71.8
   * - retransmit store free-descriptor search
     - +28.2
     - +81.1
     - +95.3
   * - segmenter boundary arithmetic
     - +51.9
     - +67.1
     - +75.7
   * - other paths at ports
     - +79.7
     - +62.9
     - +62.1
   * - worst
     - +28.2
     - +62.9
     - +62.1

Global route ended with 8 tracks over the adjusted capacity on 8 gcell
edges, all with free tracks, and detailed routing finished with no
violation; the routed ECO added 15 cells. Sign-off's slack, electrical,
corners and clocks checks on the routed database (a copy of the 3.0
configuration naming it, run of its own) passed with setup +56.9 ps at SS
(``dmard_data[56]`` into ``u_staging.in_data[56]``) and hold +9.2 ps.

The threshold guard was measured on this database (``make
window-offsets`` with ``WINDOW_OFFSET_SIGNOFF`` naming that run's folder):
over 307 endpoints under 100 ps, sign-off read from 7.9
ps less (``dmard_data`` into ``u_staging.in_data``) to 42.2 ps more than the
stage, so the floor is 46.9 ps and the guard 57.8 ps. The stage kept 4,884
cells on port paths and the 1,041 clock network cells, moved 41,994 cells
from RVT and 2,256 from LVT to the SRAM threshold and 1,923 from LVT to
RVT, and ended at +57.8 ps in its own timing with hold +10.2 ps at FF. The
higher guard leaves fewer cells at a raised threshold than before, and cell
leakage at SS is 237.5 uW against 231.5 uW.

The island table was generated from that layout with no place avoided (56
islands, 1,309 cells, 130 spare flops, no register short of reach). The
tie wires of the first stage run reshaped 11 release nets and those of the
second 3; with those 14 places avoided the third run changed none of
67,502 release nets, with the same table size, and 115 tie nets. The
island check passes, so release 3.0's steps and CI run it plainly in
place of the two known misses of the previous layout.

Sign-off of the second mend
---------------------------

The whole run with ``--record`` on the final layout (run
``signoff-window-5a534f2``, 2,284 s at -j 4, with the own checks running
beside it) gave::

  SIGNOFF PASS choiseul_pds_window: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Mended layout (d05cc55)
     - Second mend (5a534f2)
   * - setup at SS
     - +40.5 ps
     - +57.1 ps
   * - hold (FF)
     - +10.3 ps
     - +9.9 ps
   * - clock slew at TT
     - 31.7 ps
     - 32.8 ps
   * - static drop (estimate)
     - 1.02%
     - 1.02%
   * - workload power (estimate)
     - 144.79 mW
     - 144.66 mW
   * - logic cells
     - 50,782
     - 50,794
   * - utilization (sign-off)
     - 61.55%
     - 61.47%
   * - spare islands
     - 60, 1,401 cells, two registers missed
     - 56, 1,309 cells, none missed
   * - mutants, coverage
     - 29 of 30, 20 of 20; 99.6% lines, 99.2% branches
     - 29 of 30, 20 of 20; 99.6% lines, 99.2% branches

Setup rose 0.2 ps from the routed database's +56.9 ps. On the same final
database the final netlist is proved EQUIVALENT to the placed netlist, and
the placed netlist to the patched RTL (``make window-equiv``). The own
checks pass (scan shift through all 16 chains of 756 to 757 flops, the
four-state check from both divider values, hold buffers 3.13% of cell
area, SLVT 0.37%, utilization 60.99%, clock targets with ``clk`` at core
flops 267.5 to 301.8 ps and a skew of 34.2 ps, ``clk_ctl`` up to 295.0 ps
and ``axi_clk`` +3.5 ps) and their failing cases fail, the route check
holds and the island check passes. The Vt mix by count is 68.95% SRAM
threshold, 20.21% RVT, 10.47% LVT and 0.37% SLVT. The hand-off views were
written and passed their checks. Against release 2.1's models in
functional mode at SS, the clock-to-output arcs moved by -174 to +169 ps
(``tx_data`` -124 to +169 ps, ``tx_desc`` -147 to +165 ps, ``tx_first`` +53
ps, ``dmareq_valid`` -6 to +5 ps), the setup and hold arcs of the data
inputs by -127 to +155 ps (``rtx_data``), those of the valid and ready
inputs by -71 to +97 ps, and the scan inputs' by up to 298 ps. No glitch
run was made.
