Spare cell islands (release 2.1)
================================

Release 2.1 is release 2.0 with islands of unused spare cells in free sites
of its routed layout, so that a later small fix can be made in the metal
layers alone. ``make spare`` builds it under ``build/spare`` from release
2.0's final database: ``flow/spare_table.py`` writes the island table
(``flow/spare_islands.csv``) and the registers and ungated clock leaves it
is measured against (``flow/spare_targets.csv``) from release 2.0's final
DEF, both are committed and written again before the stage uses them, and
``flow/spare.tcl`` removes the fill under each spare, places the spares,
ties every input low and routes only the tie nets. This record gives the
runs that decided the table, the stage, the checks, sign-off, the trial
metal-only edit and what was not done.

Island table
------------

The generator reads release 2.0's final DEF and the kit's cell LEFs:

* Registers: 10,920 flops. The critical classes are the speed grade's
  path classes: ``u_framer.u_crc`` (CRC32C, 102), all of ``u_tcp_state``
  (TCP state row merge, 536), ``u_rtx_store.used``, ``group_free`` and
  ``offer_*`` (free-descriptor search, 530), all of ``u_segmenter``
  (segmenter boundary arithmetic, 996) and the framer registers that
  ``tx_ready`` reaches through logic (361).
* Ungated leaves: each clock traced from its root (the ``clk`` pin, the
  control clock's multiplexer) through buffers and inverters only. Of the
  538 cells that drive register clock pins, 192 are ungated leaves of
  ``clk`` and 4 of ``clk_ctl``; the other 342 lie behind a clock gate.
* Free sites: runs of fill (18,626 um2), less the power straps' via stacks,
  each macro's halo and a 2 um band in front of its pin edge. A spare is
  placed only where no signal wire or via of release 2.0 on M2 lies on its
  own M2 shapes (``SDFHx1``, ``XOR2x1``, ``XNOR2x1``), no via onto M1 lies
  under it, and one M2 track across it stays free for its tie net. No
  spare lies within 3 um of the places listed in ``flow/spare_avoid.csv``:
  the 9 places where the tie wires of table 3 reshaped a release 2.0 net
  (section Sign-off), written by ``flow/route_changes.py`` from that
  stage's DEF.
* Islands: one by each unit's register cluster (at its registers' median)
  and one by each edge's port registers, found through the port buffers;
  the rest by greedy cover on a 3 um grid of centres, a critical register
  counting ten times. Cells go largest first into the nearest fitting
  sites within 10 um of the centre, spare flops only within 14.5 um of an
  ungated leaf of every clock the island serves.

Result (table 4 below, the committed one): 65 islands (8 by units, 4 by
edges, 53 by cover), 1,516 cells, 148 spare flops, 204.8 um2 of cells
(0.46% of the core). The generator's own estimate, which keeps 2 um inside
each reach, leaves one segmenter register (``current_lun[9]``, 42.4 um from
its nearest ungated leaf) uncovered; the island check, which measures the
reach itself, finds it within its widened reach.

The island check (``make spare-island-check``) on the committed table:

.. code-block:: text

   rule                                             measured  limit um widened  worst um  set by
   register to spare flop                              10920        30    1265     49.68  u_dma_req.g_entry[6].entry_word[115]$_SDFF_PP0_ to spare_i30_flop_0
   tx_ready into the framer register to island           361        15       0     12.74  u_framer.tx_desc[27]$_SDFFE_PP0P_ to i29 (spare_i29_buf_1)
   CRC32C register to island                             102        15       0     13.07  u_framer.u_crc.stage_contribution[29]$_SDFFE_PP0P_ to i18 (spare_i18_flop_1)
   TCP state row merge register to island                536        15       0     14.47  u_tcp_state.mid_row[27]$_SDFFE_PP0P_ to i20 (spare_i20_flop_1)
   free-descriptor search register to island             530        15       0     13.34  u_rtx_store.used[504]$_SDFF_PP0_ to i14 (spare_i14_tiehi_0)
   segmenter boundary arithmetic register to island      996        15     112     37.31  u_segmenter.record_itt[10]$_SDFF_PP0_ to i30 (spare_i30_tielo_0)
   spare flop to clk leaf                                148        15       0     14.50  spare_i49_flop_1 (i49) to clkbuf_leaf_70_clock_trunk_2_net
   u_axi_ctl spare flop to clk_ctl leaf                    2        15       0      5.26  spare_i07_flop_0 (i07) to clkbuf_leaf_1_net620
   PASS spare islands: 65 islands, 1516 cells, 148 spare flops, 204.76 um2

Spare flops by unit island: ``u_sched`` 8, ``u_segmenter`` 8, ``u_framer``
8, every other 2. The check is seen to fail on a damaged table
(``make spare-island-check-fails``: one NAND2 of the scheduler's island
dropped and its first flop moved 40 um).

Reach of registers far from an ungated leaf
-------------------------------------------

The plan asks for every register within 30 um of a spare flop and every
spare flop within 15 um of an ungated leaf. Release 2.0's tree leaves 142
registers more than 45 um from their nearest ungated ``clk`` leaf (up to
56.8 um), for which no site meets both, and many more whose nearest leaf
has no free site on its side. The table and the check therefore widen the
reach of such a register with its leaf distance ``L``: a spare flop within
``max(30, L + 5)`` um, and an island of a critical register within
``max(15, L - 5)`` um. 1,265 registers get the wider flop reach (worst
49.7 um), and 112 segmenter registers the wider island reach (worst
37.3 um); every other register meets the plan's figures. This is a target
of the plan missed, listed in the README: three tables (below) came closer
each time, and what limits it is the clock tree's 192 ungated leaves.

Tables that decided something
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Table
     - Rule
     - Result
   * - 1
     - no signal shape on M2 over the whole footprint; 10 um keep-out
       round every macro; plan reach only
     - 3,776 um2 of free fill; the task intake's island had no site (its
       registers' nearest ungated leaf is 31 um away, in the channel
       between the task slot memories); 2,436 registers and 648 critical
       ones left out of reach
   * - 2
     - M2 by track (the spare's own M2 shapes and one free track); halo
       and a 5 um pin band
     - 13,768 um2 free; 535 registers and 110 critical ones left, among
       them the eligibility registers in the task slot channel
   * - 3
     - 2 um pin band; reach widened with the leaf distance
     - 15,790 um2 free; all covered, 65 islands
   * - 3, first cut
     - as 3, with a fault in the generator: a register served by a spare
       flop was also taken as served by an island
     - the island check failed 300 critical registers; fixed before the
       table was committed
   * - 4
     - as 3, and no spare within 3 um of the 9 places where table 3's tie
       wires reshaped release 2.0 nets (``flow/spare_avoid.csv``)
     - 15,610 um2 free; all covered, 65 islands; 810 of the table's 1,518
       lines changed, since cells go to the nearest fitting site; its tie
       nets reshape no release net (section Stage)

The plan's estimate was about 25 islands and 650 cells. The 15 um reach of
the critical classes decides the count here: those classes take whole
units (``u_segmenter`` and ``u_tcp_state``), and each island covers a
diamond of about 450 um2 around it.

Stage
-----

``flow/spare.tcl`` on release 2.0's final database:

.. code-block:: text

   SPARE cells: 1516 in 65 islands, fill removed: 7623, tie nets: 133
   SPARE detailed route: 0 violations
   PASS release nets changed: 0 of 62061

The tie nets were routed in 7 s and ``make spare`` took about 3 minutes
with its table (commit 8b02b51). ``flow/route_changes.py`` compares the
route of every release 2.0 net in the 2.1 DEF with release 2.0's final
DEF, leaving out the tie nets, and ``make spare`` stops when one differs;
``make spare-route-check`` runs it in the own checks, and
``make spare-route-check-fails`` sees it fail on a DEF with one net's
route moved (``tests/cases/route_changes_damage.sed``). On table 3's stage
it named the 9 nets that the sign-off run had found. Every
cell of release 2.0 keeps its place (the stage stops otherwise), and the
fill cells under the spares and those cut by them were removed and the gaps
filled again. The island check on the placed DEF finds every spare where
the table puts it, 3,192 inputs on the 133 tie nets (at most 24 a net) and
no output loaded.

Own checks on the 2.1 database
------------------------------

``make spare-checks`` (release 2.0's checks in its own make) passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 2.0
     - Release 2.1
   * - scan shift
     - 16 chains, 10,917 flops
     - the same; 148 spare flops listed outside the chains
   * - four-state simulation
     - pass
     - pass
   * - hold buffers
     - 2.66% of cell area
     - 2.60% (3,723 buffers, 231.1 of 8,886.5 um2)
   * - SLVT
     - 0.41%
     - 0.40%
   * - utilization
     - 56.06%
     - 56.49%
   * - clock targets
     - clk 293.2 ps, skew 36.2 ps, clk_ctl 336.3 ps, axi_clk +3.7 ps
     - the same
   * - island check on the placed DEF
     - no spares
     - pass

Hand-off views
--------------

``make spare-handoff`` wrote GDS, LEF, Liberty of both modes at SS and FF,
clock fragments, netlist, SPEF and SDC; the abstract holds the pin table and
the models lie within 5 ps of flat timing in both modes at both corners.
Against release 2.0's models (``make spare-model-diff``), in functional mode
at SS: clock-to-output rises by up to 2.72 ps (``tx_data[145]``; ``tx_desc``
1.70 ps, ``task_done_data`` 2.43 ps, ``dmareq_data`` 0.82 ps, every other
group under 0.6 ps), setup changes by -0.05 to +0.74 ps (``ack_data``),
hold by -0.59 to +0.04 ps, and the minimum period by +0.46 ps; at FF by at
most 1.15 ps. The largest entries lie at the tables' far slews and loads.

Sign-off
--------

The first whole run of ``signoff/choiseul_pds_spare.toml`` with ``--record``
on the 2.1 layout of table 3 (built at 3ccad56; the same DEF and netlist, byte for byte,
as ``make spare`` in the release clone at edc606a) gave SIGNOFF FAIL on one
goal:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 370 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 142 (at most 133)
   SIGNOFF FAIL choiseul_pds_spare (not signed off): 28 passed; failed: goals

Every other check passed in both modes at SS, TT and FF: setup +37.3 ps
at SS (goal +35.4 ps, release 2.0 +37.4 ps), hold +10.0 ps, no cell of
release 2.0 moved, removed or resized, ports, pins, pin order, outline,
placement, clock tree and logic unchanged, workload power 135.81 mW
(estimate; release 2.0 135.80 mW). Its figures were not added to
``runs/signoff.csv``, since the run failed.

Beside the 133 tie nets, the router reshaped 9 nets of release 2.0 next to
new tie wires: patches added on two (``_003208_``, ``net9851``) and short
stretches of M2 to M5 moved on seven (``_000459_``, ``_011539_``,
``_036735_``, ``_037572_``, ``net1369``, ``net14297``, ``net2999``). This is
the case of review item H2 that the goal exists to catch. One fix was
tried and did not serve: holding every release 2.0 net as special while the
tie nets are routed, so that the router takes their wires as fixed, with a
table rule giving every spare input a free track over its own M1 shape.
The router then left 12 violations, and the stage stopped. Both changes
were withdrawn.

The second fix keeps the spares away from the places where the tie wires
had met release 2.0's wires (table 4): ``flow/route_changes.py`` wrote the
9 reshaped nets with the first changed point of each from that stage's DEF
(``flow/spare_avoid.csv``), and the generator takes no site within 3 um of
them. All 9 places lie within 1.8 um of a spare cell of table
3. With table 4 the stage's tie nets reshape no release 2.0 net (0 of
62,061 changed), with 0 router violations, and ``make spare`` now stops on
any such change. The stage is otherwise unchanged.

The whole run with ``--record`` on the layout of table 4 (working clone at
f3fab94; the same final DEF, byte for byte, as ``make spare`` in the
release clone at 8b02b51) gave SIGNOFF PASS (run ``signoff-spare-f3fab94``,
56 minutes at -j 6, recorded at fed3a51):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 542 s
   PASS  drc          3 of 3 items passed, 3304 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS choiseul_pds_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: nets rerouted 133 (the tie nets), cells moved 0, removed 0,
resized 0; setup at SS +37.0 ps (goal +35.4 ps, release 2.0 +37.4 ps),
hold +10.0 ps at FF, clock slew 33.8 ps at TT, static drop 0.96% (estimate),
router and DRC violations 0, workload power 135.807 mW (estimate; release
2.0 135.804 mW).

Trial metal-only edit
---------------------

``make spare-trial`` wires ``spare_i04_nand2_2`` and ``spare_i04_flop_5``
of the segmenter's island into the D path of
``u_segmenter.standby_bound[3]``, 3.4 um from the island's centre (NAND2 A
from the old D net, B from the spare flop's QN, the register's D from the
NAND2; the flop's D from the old D net, its CLK from
``clknet_leaf_64_clock_trunk_2_net``, an ungated leaf 2.8 um away). No cell
is added, moved, resized or removed. ``signoff/choiseul_pds_spare_trial.toml``
judges it with ``frozen`` keeping the base layers against the 2.1 layout.
The stage and its sign-off runs were made on the committed layout of table
4, in the clean clone of release 2.1 (fed3a51, whose trial files are those
of the later commits): the stage printed 5 nets rerouted, 0 router
violations, setup at SS +36.5 ps worst and +200.6 ps at the register, hold
at FF +10.2 ps in its own timing. Two ``--only`` runs at -j 2 beside the
``make signoff`` call gave ``slack``, ``electrical``, ``clocks``,
``routing`` and ``drc`` (all pass, 96 minutes) and ``frozen`` (pass, 5
minutes). Every figure equals the one that the first table's layout gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Trial
     - Limit
   * - nets rerouted (frozen)
     - 5
     -
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 0
   * - routing check, DRC deck
     - pass, pass
     -
   * - setup at SS, worst
     - +36.96 ps
     - +10 ps
   * - setup at SS, the edited register
     - +217.4 ps
     -
   * - hold at FF, worst; the edited register
     - +10.0 ps; +19.1 ps
     - 0 ps
   * - clock slew at the spare flop, SS, TT, FF
     - 34.7, 24.8, 19.8 ps
     - 60 ps

The edited path loses 53 ps in the stage's own timing (the NAND2 21.6 ps,
the extra load on the AO332 19.3 ps, and 12.1 ps of setup for the other
edge). Its ``goals`` group cannot pass under ``--only`` (the locked goals
need the bench's figures), and its proofs fail by design, since the
function changed; neither is claimed.

Power
-----

``make spare-power-report`` on the 2.1 database (70bad8e; the power report
by unit now takes the spare cells as a row of their own, where it had
stopped on the first spare flop without a unit name): the spare cells draw
0.002 mW of the workload's 135.807 mW, since nothing switches them. The
standard cells leak 205.95 uW at SS (24.44 uW at TT) against release 2.0's
184.4 uW, so the 1,516 spares add 21.6 uW at SS, 10.5% of the cells'
leakage, all LVT; by count the cells are 23.2% RVT, 8.8% LVT, 0.4% SLVT
and 67.6% SRAM (release 2.0: 23.8%, 6.4%, 0.4%, 69.4%). Static drop in the
whole run is 0.96% (estimate), as release 2.0's. The macros' leakage
rests on typical-only views, so these are estimates.

What was not done
-----------------

* ``make signoff`` with release 2.1's steps was not run from a clean
  checkout (release record, section Release 2.1); its steps ran as their
  own targets.
* No glitch run of release 2.1 (nothing in the spares switches).
* The plan's count (about 25 islands and 650 cells), its 30 um reach for
  1,265 registers and its 15 um island reach for 112 segmenter registers
  are not met, for the reasons given above.
