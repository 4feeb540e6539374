Northwest floorplan
===================

The floorplan check's orientation rule failed on ``u_rtx_store.u_ram1``,
the high word of descriptor bank 0, in every placed design, and the item was
listed as open::

  OPEN orientation: two thirds of the cells that read u_rtx_store.u_ram1.u_macro lie behind its pins (106 against 28) (listed in signoff/pending)

Both descriptor stacks faced west. The first stack (``u_ram0`` over
``u_ram1``) faced the TCP channel, and the second faced a 24 um channel of
its own, which lay behind the first stack. The banks are read together, so
placement split the retransmit store between the two channels, and most
readers of the first stack's high word sat behind it. Every wire between the
two halves crossed the first stack on M5 or above.

Runs
----

Every run starts from the same synthesized netlist and goes through
placement and global route with ``NUM_CORES=4``. The flow is deterministic.
Built twice, the previous floorplan gave the same figures to the last digit,
so the differences below come from the floorplan alone. Placement figures
are slow-corner setup and hold on estimated wires with ideal clocks
(``make place-timing``). Global route figures come from the judge, after the
flow's repair at that stage.

* A: the first stack turned east, with nothing moved. Nearly all its readers
  then lay in front of its pins (127 of 136 for ``u_ram1``), but the store's
  logic did not fit between the stacks. At the placement density of 0.47,
  with a site of padding on each side of a cell, the 24 um channel holds
  about 740 um2 of cells, and the store has about 1,100 um2 (counted on the
  placed design: its 1,356 registers by name, 494 um2, and every other cell
  by the unit that most of its neighbours belong to). The remainder
  stayed in the TCP channel, now behind the first stack. The router's
  tightest area moved onto that stack (105% at (66.1, 145.9) um), and setup
  at global route fell to +19.7 ps on the free descriptor search
  (``group_free`` to ``offer_desc``).
* B: as A, with the channel between the stacks widened to 36 um and the TCP
  channel narrowed to 28 um. The second stack stays where it was. The 36 um
  are the 33 um that the store needs at that density over the stacks' 84.5 um
  height, plus the 1.08 um row halo on each side. The store now lies between
  the stacks. Wire length fell, but the check then failed on task slot 1
  (100 cells behind, 29 ahead). The slot had passed on the previous
  floorplan only narrowly (80 against 49).
* C: as B, with the task pairs exchanged so that slots 2 and 3 form the west
  pair and slots 0 and 1 the east pair.

The task slots are read through one 128-bit four-way multiplexer. Synthesis
builds about 85 of its bits as a first stage that joins slots 2 and 3 and a
last stage that adds slots 0 and 1. The other bits join slots 0 and 1 first.
The last stage sits in front of the east pair, with the consumers. With slots
0 and 1 in the west pair, the last-stage cells that read slot 1 had two
inputs to the west and one input and their output to the east. Placement
could put them on either side, and the count moved with every change
elsewhere. With slots 2 and 3 in the west pair, the first stage of most bits
reads only the west pair and stays in its channel, and the last stage reads
the east pair from the front.

Readers ahead of and behind the pins, as the check counts them (the limit
is twice as many behind as ahead):

===========================  ==========================  ====================
Macro                        previous (ahead / behind)   C (ahead / behind)
===========================  ==========================  ====================
``u_rtx_store.u_ram0``       58 / 56                     114 / 0
``u_rtx_store.u_ram1``       28 / 106 (open)             136 / 0
``u_rtx_store.u_ram2``       119 / 0                     119 / 0
``u_rtx_store.u_ram3``       144 / 0                     144 / 0
``u_task_in.u_ram_slot1``    49 / 80                     129 / 0
``u_task_in.u_ram_slot3``    211 / 0                     171 / 40
===========================  ==========================  ====================

Every other macro has all its readers ahead in both floorplans.

=====================================  ============  ============  ============  ============
Figure                                 previous      A             B             C
=====================================  ============  ============  ============  ============
placement setup WNS / TNS (ps)         +34.6 / 0     +31.2 / 0     +70.0 / 0     +40.2 / 0
placement hold WNS (ps)                +16.9         +23.5         +22.3         +26.6
placement HPWL (um)                    551,672       555,851       549,980       535,300
floorplan check                        open item     fails         fails         passes
global route setup WNS / TNS (ps)      +40.6 / 0     +19.7 / 0     +47.1 / 0     +47.1 / 0
global route hold WNS (ps)             +10.0         +10.0         +10.0         +10.0
global route wire length (um)          745,269       750,462       731,054       725,794
edges short of tracks                  0             0             0             0
tracks taken from the reserve          5             10            11            5
tightest area (% of what fits)         104           105           104           104
die above 100% of what fits            0.1%          0.4%          0.1%          0.2%
=====================================  ============  ============  ============  ============

The worst setup paths at placement run inside the retransmit store (the free
descriptor search) and the TCP state pipeline (``mid_row``), and they are set
by logic depth. The 30 ps between B and C, which have the same northwest
region, show how far placement alone moves them. At global route the worst
path of B and C is ``mid_row`` to ``mid_row`` (+47.1 ps), against
``u_sched`` to ``u_elig`` (+40.6 ps) on the previous floorplan. The tightest
area stays over the inner west task macro near the south edge, in both the
previous floorplan and C. The global router put it at 104% of what
detailed routing can fill, at (125.4, 18.2) um with 0.1% of the die above
100% on the previous floorplan, and at (103.7, 6.8) um with 0.2% above 100%
on C (log lines in ``tools/README.rst``, Log excerpts).

Fix
---

Floorplan C, in ``flow/floorplan.tcl``:

* TCP state macros on the west edge, stacked, pins east, unchanged.
* First descriptor stack (``u_ram0`` over ``u_ram1``) at x = 44.72 um, pins
  east. It faces the second stack (``u_ram2`` over ``u_ram3``, x = 97.44 um,
  pins west) across a 36 um channel that holds the retransmit store. The TCP
  channel west of it is 28 um wide and holds the TCP state pipeline and the
  west port registers. The 0.48 um stack gap is kept.
* Task slots 2 (pins east) and 3 (pins west) face each other in the west
  pair, slots 0 (pins east) and 1 (pins west) in the east pair, at the
  positions the pairs had before.
* Staging and session state macros unchanged.

The orientation item is removed from ``signoff/pending``, which is now empty.

Routed design
-------------

Both floorplans were taken to the ECO stage with the same flow, and C to the
final layout, which ``signoff run --only`` then judged on slack, electrical,
drc, routing and ir, one group at a time. The previous floorplan's sign-off
figures are the release's, from the whole sign-off run (the record Whole
sign-off run).

=====================================  ====================  ====================
Figure                                 previous floorplan    C
=====================================  ====================  ====================
routed, setup / hold (ps)              +96.5 / -57.6         +106.9 / -64.5
after the ECO round, setup / hold      +61.1 / +9.3          +69.8 / +6.5
router markers                         0                     0
sign-off setup, func, SS (ps)          +72.5                 +64.6
sign-off hold, worst corner (ps)       +4.8 (FF)             +5.4 (FF)
sign-off electrical                    pass                  pass, 13 of 13
routed wire length (um)                625,560               607,661
static drop, VDD (estimate)            1.04%                 0.92%
sign-off drc and routing               pass                  pass
=====================================  ====================  ====================

Before the ECO round the worst hold misses are the same in both layouts: scan
inputs of the control port's registers and write data pins of the task
macros. Setup at sign-off is 7.9 ps below the release's, although it is
higher on C at global route and after the ECO round. The worst path on C
runs inside the DMA request queue (``u_dma_req.count`` to ``out_word``), east
of the second stack, where the floorplan did not change. The release's worst
path was not kept. Paths that touch the macros rest on their typical-only
views, and the static drop on the macros' power budgets, so these figures
are estimates.

::

  PASS  electrical   13 of 13 items passed, 298 s
  PASS  slack        36 of 36 items passed, 299 s
  figures: period_ns=1.111 setup_slack_ns=0.064572 hold_slack_ns=0.005441
  PASS  routing      5 of 5 items passed, 500 s
  PASS  ir           2 of 2 items passed, 763 s
  PASS  drc          3 of 3 items passed, 1119 s
  figures: wire_length_um=6.0766e+05

The project's own checks (``make checks`` on the final database) pass as
well: scan shift through 16 chains of 669 to 670 flops, the four-state
simulation, hold buffers 3.82% of cell area, no SLVT cells, utilization
55.29%, and the clock report (core flops 314.6 to 337.7 ps, ``clk_ctl``
339.2 to 341.4 ps, ``axi_clk`` +5.9 ps from the mean at the AXI registers).

Not checked
-----------

* The floorplan check passes on the placed design of C with an empty
  pending list, and still finds the faults of its failing case. On the final
  database it cannot run as written: its utilization counts the filler cells
  (95.7%), and its routing-layer section stops on ``odb::getWireShapes``,
  which the router's Tcl shell lacks. Its orientation and scan sections
  printed no failure there.
* Sign-off ran only the five groups above on the new layout, and its DRC
  deck only on the windows it draws by default (104 of 520). The whole run,
  with LVS, antenna, clocks and the rest, has not been repeated since the
  release.

Task slots after the abort
--------------------------

With the abort in the RTL, the floorplan check failed on the placed design
at task slot 3, on the floorplan above and in CI alike::

  FAIL orientation: two thirds of the cells that read u_task_in.u_ram_slot3.u_macro lie behind its pins (120 against 8)

Counting the readers of each slot by position showed why. Synthesis of the
new netlist joins the words of all four slots in one read multiplexer, and
placement puts it in the channel between slots 0 and 1 (x = 130 to 140 um),
east of slot 3, which faced west. The first stage for slots 2 and 3 in their
own channel, which the swap of the pairs had relied on, is gone.

The new row keeps the same span and the session state macros where they
were. Slots 2, 3 and 0 face east across 14 um gaps, wide enough for tap
cells and the macros' write drivers, and slot 1 faces west into the
multiplexer's channel, which narrows from 24 to 20 um. Every reader of
every slot then lies in front of its pins, and routing improved as well:

============================  ================  ================
Figure (abort RTL)            pairs (C)         new task row
============================  ================  ================
floorplan check               fails at slot 3   passes
global route setup / hold     +17.7 / +10.1 ps  +58.0 / +10.0 ps
tracks taken from reserve     2                 0
routed setup / hold, pre-ECO  +32.4 / +6.5 ps   +58.5 / +8.8 ps
ECO round                     8 cells added     10 cells added
sign-off setup / hold         +41.1 / +8.6 ps   see the sign-off record
============================  ================  ================

The sign-off figures of the pairs come from a whole run on that layout,
which passed but was not recorded.
