Power recovery (release 1.3)
============================

Release 1.3 recovers standard cell power on the routed database of release
1.2 as a power ECO (``make power``): dead logic removed, thresholds raised
where setup allows, and the leaf buffers of the burst ECO's registers made
stronger in place. Function, pins, outline and placement are release 1.2's.
This record gives the baseline, the plan with its estimate, and the result.

Figures of release 1.2 come from a rebuild of its chain and a whole sign-off
run of ``signoff/choiseul_pds_burst.toml`` on it (run A below), on the
workload of the recorded run: k = 18, MSS 1460, 74,269 cycles of ``clk``.
Every macro figure rests on the typical-only views of the fakeram macros
and is an estimate.

Runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - What
     - Output
   * - A
     - release 1.2 rebuilt by ``make burst-signoff`` at commit 760bad8 (the
       chain's sources equal those of bbfb41a) and its whole sign-off run,
       SIGNOFF PASS
     - ``build/signoff/choiseul_pds_burst``
   * - B
     - ``make power-report POWER_REPORT_DIR=build/power_report/release_1.2``
       on run A
     - ``build/power_report/release_1.2``
   * - C
     - ``make glitch GLITCH_DIR=build/glitch/release_1.2`` on release 1.2's
       final database
     - ``build/glitch/release_1.2``
   * - D
     - ``make power-judge``: the ECO stage judged at global route, with
       thresholds assigned on global route parasitics
     - ``build/power/judge``
   * - E
     - ``make power-estimate``: the changes of run D priced on run A's
       activity
     - ``build/power/judge/estimate.log``
   * - F1, F2
     - first routed run of the stage and two sign-off runs of it in the
       working build (guard 31.9 ps from the worst paths' offset)
     - ``build/power``, ``build/signoff/choiseul_pds_power``
   * - D2, E2, F3
     - the stage with the port paths kept, judged, priced, routed and
       signed off in the working build
     - as above
   * - D3, E3
     - the stage with the guard from the endpoint offsets, judged and priced
     - ``build/power/judge``
   * - G
     - the release build: a clone of 86c7ac8 whose ``make signoff`` rebuilt
       and passed releases 1.1 and 1.2, fast-forwarded to e66861f, then
       ``make power``, the whole sign-off run with ``--record`` (run
       ``signoff-power-e66861f``), both proofs, ``make power-checks``,
       ``make power-handoff``, ``make glitch`` and ``make power-report`` on
       the ECO's database
     - ``build/power``, ``build/signoff/choiseul_pds_power``,
       ``build/power/report``, ``build/power/glitch``

1. Where the power goes
-----------------------

Sign-off's figures
~~~~~~~~~~~~~~~~~~

Run A gives ``power_mw`` 122.120 mW at the typical corner: internal 46.772,
switching 5.263, leakage 2.085; by group, clock 4.293, sequential 5.745,
combinational 3.032 and macros 109.050 mW. Sign-off's instance table splits
it as follows (run B, ``power_parts.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 12 10 10

   * - Part
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
     - Share
   * - u_framer
     - 1,938
     - 1.494
     - 0.134
     - 0.001
     - 1.628
     - 1.3%
   * - u_rtx_store
     - 1,416
     - 1.333
     - 0.001
     - 0.000
     - 1.335
     - 1.1%
   * - u_staging
     - 987
     - 0.988
     - 0.169
     - 0.000
     - 1.157
     - 0.9%
   * - u_tcp_state
     - 547
     - 0.571
     - 0.002
     - 0.000
     - 0.573
     - 0.5%
   * - u_segmenter
     - 1,016
     - 0.514
     - 0.002
     - 0.001
     - 0.517
     - 0.4%
   * - u_axi_ctl, u_dma_req, u_elig, u_sched, u_task_in, u_clk_rst
     - 5,362
     - 0.763
     - 0.003
     - 0.002
     - 0.769
     - 0.6%
   * - burst length ECO's cells
     - 1,360
     - 0.066
     - 0.103
     - 0.001
     - 0.170
     - 0.1%
   * - synthesized logic without a unit name
     - 33,909
     - 0.631
     - 1.196
     - 0.006
     - 1.834
     - 1.5%
   * - clock tree
     - 529
     - 1.446
     - 2.606
     - 0.007
     - 4.059
     - 3.3%
   * - hold buffers
     - 3,648
     - 0.071
     - 0.078
     - 0.000
     - 0.149
     - 0.1%
   * - other repair and port cells
     - 6,975
     - 0.138
     - 0.739
     - 0.003
     - 0.880
     - 0.7%
   * - macros, their views
     - 16
     - 38.757
     - 0.231
     - 2.062
     - 41.050
     - 33.6%
   * - macros, IR budgets of the configuration
     - 16
     -
     -
     -
     - 68.000
     - 55.7%
   * - total
     -
     - 46.772
     - 5.263
     - 2.085
     - 122.120
     - 100%

The standard cells draw 13.07 mW of it. Units' registers are counted with
their unit; the clock tree row holds the tree's buffers, and the clock gates
are with their units.

Leakage of the standard cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gives only the typical corner's sum. From the Liberty's cell
leakage (state-independent values), run B (``power_leakage.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Class
     - Cells
     - TT (25 C) uW
     - SS (100 C) uW
     - Share at SS
   * - logic
     - 42,282
     - 12.395
     - 138.050
     - 47.9%
   * - registers
     - 10,920
     - 3.440
     - 45.324
     - 15.7%
   * - clock gates
     - 308
     - 1.977
     - 19.859
     - 6.9%
   * - clock tree
     - 529
     - 12.956
     - 82.295
     - 28.6%
   * - hold buffers
     - 3,648
     - 0.178
     - 2.452
     - 0.9%
   * - standard cells
     - 57,687
     - 30.947
     - 287.980
     - 100%

By flavour, at SS: RVT 103.5 uW (50,755 cells), LVT 113.3 uW (6,698), SLVT
71.1 uW (234). The macros' 2.062 mW is the fakeram views' leakage at TT and
25 C only; it is fixed by the views and is an estimate (review P5). The
timing tool's state-dependent sum over the same cells (run E, start) is
22.8 uW at TT and 224.4 uW at SS, which is what sign-off's leakage figure
holds for the cells.

Glitch power
~~~~~~~~~~~~

Run C simulates the routed netlist of release 1.2 under the workload bench
twice over cycles 10,000 to 30,000 (20,000 cycles): without delays, and with
the SDF that the timing tool writes from the extracted parasitics at the
typical corner. Each net's toggles are counted in both dumps and both
activities priced at TT:

- toggles: zero-delay 90,533,624, timed 116,354,563; glitches 25,820,939,
  22.2% of the timed count;
- standard cell power: zero-delay 13.273 mW, timed 14.198 mW; glitch power
  0.924 mW (internal 0.442, switching 0.483), 6.5% of the timed standard
  cell power and 0.76% of ``power_mw``;
- by unit: synthesized logic without a unit name 0.684 mW, repair buffers
  0.133, u_framer 0.063, the burst ECO's cells 0.032, the rest under
  0.01 mW each; the clock tree none;
- the nets with most glitch toggles are XOR, XNOR and full adder outputs
  (up to 3.2 glitches a cycle on one net); the cells carry no unit name,
  and their kinds point to the CRC's XOR trees; the
  drivers with most glitch power are the rebuffer chains that repair put on
  those trees' outputs (up to 6.2 uW each).

What the timed run leaves out: the macros are timed only at their pins,
from typical-only views; the simulator's SDF delays are inertial, so a pulse
shorter than a cell's delay is filtered and the count is a lower bound; the
SDF writer leaves out 16,786 arcs between output pins (full adders' carry
to sum), which it cannot express. The count refuses a dump of another
netlist, a bus it cannot map, an unparsed line, an empty dump and a window
that the dumps do not hold (``make glitch-fails``).

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

Run B (``power_vt_mix.txt``), as shares of each class:

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Class
     - Measure
     - RVT
     - LVT
     - SLVT
     - SRAM
   * - logic
     - cells / area
     - 85.8 / 85.6%
     - 14.2 / 14.4%
     - 0 / 0%
     - 0 / 0%
   * - logic
     - leakage TT / SS
     - 35.0 / 43.4%
     - 65.0 / 56.6%
     - 0 / 0%
     - 0 / 0%
   * - registers
     - cells / area
     - 98.7 / 98.7%
     - 1.3 / 1.3%
     - 0 / 0%
     - 0 / 0%
   * - registers
     - leakage TT / SS
     - 86.3 / 89.9%
     - 13.7 / 10.1%
     - 0 / 0%
     - 0 / 0%
   * - clock tree
     - cells / area
     - 1.1 / 0.6%
     - 54.6 / 50.9%
     - 44.2 / 48.5%
     - 0 / 0%
   * - clock tree
     - leakage TT / SS
     - 0 / 0%
     - 9.0 / 13.6%
     - 91.0 / 86.4%
     - 0 / 0%
   * - hold buffers
     - cells / area / leakage
     - 100%
     - 0%
     - 0%
     - 0%
   * - all cells
     - cells / area
     - 88.0 / 89.8%
     - 11.6 / 9.7%
     - 0.4 / 0.5%
     - 0 / 0%
   * - all cells
     - leakage TT / SS
     - 24.3 / 36.0%
     - 37.6 / 39.4%
     - 38.1 / 24.7%
     - 0 / 0%

Clock gates are 90% LVT by count. The 14% of logic in LVT gives 57% of the
logic's leakage at SS.

Clock gating
~~~~~~~~~~~~

Run B (``power_clock_gating.txt``): 6,670 of the 10,920 registers (61.1%)
sit behind one of 76 gates (308 copies after the tree). No gate passes more
than a quarter of the clock's edges at the workload: the staging buffers'
gates 24.5%, the framer's entry gates 15.6 to 16.7%, the record gates
1.1%, and u_axi_ctl's data gates 0.03 to 0.04%.
Of the 4,250 ungated registers, 3,579 change in fewer than 5% of cycles
(3.80 mW of internal power, most of it their clock pins) and 3,110 in fewer
than 1% (3.31 mW); 2,052 never change. u_rtx_store (1,224 ungated, 1.33 mW)
and u_framer (930, 0.58 mW) hold most. Gating them is an RTL change and is
not part of this ECO, which may not change the function or the clock tree.

The macros
~~~~~~~~~~

The fakeram views charge clock energy on every edge of ``clk``, whatever
the chip enable: 2.419 mW a macro, 38.7 mW for the 16, at 1.345 pJ an
edge. Their share of ``power_mw`` (109.1 mW with the 68 mW of IR budgets
that the configuration adds) is a property of the views. A compiled memory
that gates its own clock when deselected would draw far less. From the
workload's access counts (run B, ``power_macros.txt``), gating each macro's
clock when it is not accessed would save 33.4 mW (estimate, typical-only
views): the staging RAMs are busy 48.9% of cycles and would save 1.24 mW
each, the other twelve are busy under 6% and would save 2.28 to 2.42 mW each;
u_rtx_store.u_ram2 and u_ram3 and three of the four task slots are never
accessed. This is an estimate for a later derivative: a gate in front of the
macro clocks changes the clock structure at the macros, whose insertion
against the flops is the specification's main hold risk, so this ECO leaves
them as they are.

2. Plan and estimate
--------------------

What can be recovered is the standard cells' 13 mW; the macros' 109 mW is
fixed by the views and the configuration. The plan's changes, in the
stage's order, with run E's estimate of each (typical workload power at TT
on run A's zero-delay activity and extracted wires, and the cells' leakage
at SS, from the timing tool's state-dependent tables):

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Change
     - Cells
     - Workload power
     - SS leakage
     - Setup spent
   * - dead logic removed
     - 507 removed, 575 nets gone
     - -0.016 mW
     - -1.9 uW
     - none (only loads go)
   * - leaf buffers of the burst ECO's registers
     - 11 resized in place: 2 to a larger size, 2 to a larger size and
       SLVT, 7 to SLVT of their size
     - +0.010 mW
     - +1.0 uW
     - none planned; the leaves' registers clock earlier by what the
       stronger buffer gains, judged with the rest
   * - thresholds by slack
     - 48,022 swapped (run D): RVT to SRAM 44,857, LVT to SRAM 1,617,
       LVT to RVT 1,548
     - -0.285 mW
     - -96.7 uW (-43%)
     - down to the guard: worst setup at SS on extracted wires from 36.3 ps
       to no less than 31.9 ps in the stage (+45 ps or more at sign-off)
   * - glitch reduction
     - none
     - 0
     - 0
     - none
   * - total
     - 507 removed, 48,033 resized, none added or moved
     - -0.290 mW (122.120 to 121.830 mW)
     - -97.6 uW (224.4 to 126.8 uW)
     -

The saving is 0.24% of ``power_mw``: the cells' share of the total is
small, most of their power is dynamic, and a higher threshold lowers mainly
leakage, which at TT is 23 uW of the cells' 13 mW. At SS, where leakage is
about ten times higher, the cells' leakage falls by 43%.

Dead logic
~~~~~~~~~~

Live are the registers, macros, hold buffers and output ports, and every
cell that drives a live cell; everything else is dead. In release 1.2 these
are the old cones of the pins that the burst ECO rewired and the logic that
fed only them: 507 cells. A register is never removed: every register is
in a scan chain, so its removal would cut the chain. No register of
release 1.2 is read only by its chain (the stage lists any it finds).
Hold buffers stay, whatever they drive (review P1). Each removed cell is
named in the frozen table's ``except``.

Thresholds
~~~~~~~~~~

After the dual-threshold method (high threshold off the critical paths,
low threshold kept where the critical delay needs it): every logic cell,
register and hold buffer takes the highest threshold of SRAM, RVT and LVT
that keeps setup through all its pins at SS on extracted wires above a
guard band, swapped in place on its footprint. Cells are taken in order of
falling slack in batches of 2,000, swapped to the SRAM threshold, and a
batch's cells that fall under the guard step back one threshold at a time
towards their own; clean-up passes then step back any cell under the guard
through a changed load. A weaker driver that breaks a slew or capacitance
limit steps back too. Hold is checked at SS, TT and FF after the swaps: a
higher threshold slows data paths, which helps hold, but a register's hold
time and its clock pin load change with its threshold; no hold buffer may
be added, so a hold miss at any corner stops the stage.

The guard is derived from the stage's correlation with sign-off on the
start database: sign-off gives +52.4 ps of setup at SS on release 1.2, the
stage's extraction +36.3 ps, an offset of 16.1 ps. For sign-off to keep
+45 ps, the stage keeps 45 - 16.1 = 28.9 ps, plus 3 ps of margin: a guard of
31.9 ps. The cells near the worst paths leak little, so no more margin is
spent.

Kept as they are: the 4,816 cells of the paths from data inputs and to
data outputs, with their registers (added after the first routed run, see
section Result), the 839 cells of the clock network (tree buffers, clock
gates and the clock muxes, found by walking back from every register, gate
and macro clock pin), the clock divider's register
``u_clk_rst.div_q``, which sources ``clk_ctl`` (review P3), the port
buffers that the tree step holds with dont_touch, tie cells, the macros,
and the six registers of the three synchronizers (``*.u_sync.*``), since a
higher threshold slows a metastable stage's resolution.

Leaf buffers
~~~~~~~~~~~~

The burst ECO hung its registers on eleven leaves of the tree, up to 30
loads each; sign-off's clock slew at TT is 55.4 ps against 60 ps (release
1.1: 32.6 ps). The target is the worst slew at a register's clock pin on any
other leaf, 44.6 ps at SS. Each of the eleven buffers whose leaf is over
it takes the smallest larger size of its threshold that fits the free sites
to its right at the same origin, and where none fits or the slew is still
over, the SLVT cell of its size on the same footprint. Run D: leaf 97 (the
55.4 ps of sign-off) goes from BUFx4f to BUFx10, 74.7 to 40.3 ps at SS;
leaf 91, with no room, stays at 56.0 ps at SS as BUFx6f in SLVT. A split
of a leaf would re-hang registers, which the frozen clock tree rejects, so
it is not done (review P2). These eleven buffers are the only clock tree
cells that change, and the clock_tree ``except`` names them.

Glitch power
~~~~~~~~~~~~

Worth recovering is glitch power above 1% of ``power_mw`` (1.2 mW), the
scale of the other changes together with their cost. Release 1.2 has
0.924 mW (0.76%), so the stage does nothing for it. Most of it is on XOR
trees that point to the CRC, whose paths are among the slowest of the
design (``u_framer.u_crc`` at 32 ps in run D): delay at their early inputs
would spend the setup that the guard keeps, and the balancing cells' own
load and leakage would be charged by sign-off's zero-delay activity (review
P4). The timed run is repeated on the ECO's database, where the higher
thresholds change every delay; the plan expects glitch power within 10% of
release 1.2's.

Goals of the sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Set from runs D and E before the stage's first routed run:

- ``cells_removed`` 507 (the dead cells), ``cells_added`` 0,
  ``cells_moved`` 0;
- ``cells_resized`` at least 45,000 (48,033 in run D);
- ``nets_rerouted`` at most 700 (593 touched nets in run D);
- ``power_mw`` at most 121.860 mW: run A's 122.120 less the estimate's
  zero-delay saving of 0.290 mW, with 0.030 mW for the parasitics of the
  rerouted nets (review P4);
- ``leakage_power_mw`` at most 2.078 mW: the macros' fixed 2.062 mW plus the
  cells' estimate of 14.7 uW at TT, rounded up (review P5).

The glitch power is held by the project's own timed run (``make glitch`` on
the ECO's database), not by a goal, since sign-off's activity has no
delays.

The first routed run missed the setup floor at sign-off (section Result),
so the stage was changed and judged again (runs D2 and E2) before its
second routed run, and three goals were set again from those runs:

- ``cells_resized`` at least 42,000 (44,377 in run D2);
- ``nets_rerouted`` at most 1,800: the first run rerouted 1,726 nets at
  sign-off, where the plan had counted only the 593 touched nets, since
  the detailed router also rips up neighbours of the changed pins, and the
  routing step is the same in the second run;
- ``power_mw`` at most 121.910 mW: run E2's saving of 0.246 mW, scaled by
  0.945 as the first run's sign-off saving (0.274 mW) was against its
  estimate (0.290 mW), and 0.020 mW of margin;
- ``leakage_power_mw`` at most 2.079 mW: 2.062 mW and run E2's 15.1 uW.

3. Result
---------

The stage took three attempts to keep sign-off's setup at SS above 45 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 24

   * - Run
     - Guard and kept cells
     - Stage setup, SS
     - Sign-off setup, SS
     - Outcome
   * - F1, F2
     - 31.9 ps, from the difference of the two worst paths on release 1.2
       (52.4 at sign-off against 36.3 ps in the stage)
     - +32.1 ps
     - +24.6 ps
     - missed the floor at ``tx_ready`` to ``u_framer.ev_segment``; F1's
       GDS lost every RVT cell and macro (LEF list on the command line),
       and one pin read 330 ps of slew against 320 ps
   * - F3
     - 31.9 ps; the 4,816 cells of paths from data inputs and to data
       outputs, with their registers, keep their threshold
     - +32.0 ps
     - +38.4 ps
     - missed the floor at ``u_tcp_state.mid_half_flight[14]`` (launched by
       a macro)
   * - G
     - 42.0 ps: 45 ps less 6.0 ps, the smallest offset between sign-off's
       and the stage's slack over the 402 endpoints under 45 ps in the
       stage on F3, plus 3 ps; port paths kept
     - +40.1 ps
     - +50.3 ps
     - SIGNOFF PASS, every goal met

Two causes. The port budgets count from the mean clock arrival at the
interface registers, which sign-off finds at one corner and the stage, with
three corners loaded, finds at another register, so port paths read 9 ps
optimistic in the stage where register paths read 16 ps pessimistic. And
the worst paths of the stage and of sign-off are not one path: endpoint by
endpoint on F3 the offset ran from 6.0 ps (median 17.8 ps), not 16.1 ps.
The guard now comes from that endpoint comparison, and the configuration
holds setup at SS to 45 ps as a goal. The SLVT leaf buffers and the
dead-logic removal took the stage's hold at FF from 10.2 to 6.8 ps before
the swaps; the swaps brought it back to 10.6 ps.

Sign-off's summary of run G::

  PASS  frozen       8 of 8 items passed
          note: placement: frozen.except allows 507 changes
          note: clock_tree: frozen.except allows 11 changes
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  goals        14 of 14 items passed
  SIGNOFF PASS choiseul_pds_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Estimate against result
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Change
     - Estimate (E3)
     - Result (G)
     - Cells planned
     - Cells changed
   * - dead logic
     - -0.016 mW, -1.9 uW at SS
     - included below
     - 507
     - 507 removed
   * - leaf buffers
     - +0.010 mW, +1.0 uW
     - included below
     - 11
     - 11 (clock slew 55.4 to 38.0 ps)
   * - thresholds
     - -0.239 mW, -90.3 uW
     - included below
     - 44,074
     - 44,075
   * - all, ``power_mw``
     - -0.244 mW (-0.231 mW scaled to sign-off)
     - -0.230 mW (122.120 to 121.890 mW)
     - goal at most 121.910 mW
     - met
   * - all, ``leakage_power_mw``
     - 2.0776 mW
     - 2.0776 mW
     - goal at most 2.079 mW
     - met
   * - glitch power
     - none planned
     - -0.103 mW (0.924 to 0.821 mW)
     - none
     - none

The estimate's start lies 4.4% above sign-off's cell power (its parasitics
were extracted after the removal and read onto the unchanged database);
scaled by the first run's ratio, it came within 1 uW of the result. The
glitch power fell because higher thresholds slow the cells, and the
simulator's inertial delays then filter more of the short pulses; part of
that is a property of the measurement.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 from runs A to C, release 1.3 from run G (power at TT on the
workload, leakage from the Liberty's cell values):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - ``power_mw``
     - 122.120 mW
     - 121.890 mW
     - -0.230 mW
   * - internal / switching / leakage
     - 46.772 / 5.263 / 2.085 mW
     - 46.644 / 5.169 / 2.078 mW
     - -0.128 / -0.094 / -0.008
   * - clock / sequential / combinational
     - 4.293 / 5.745 / 3.032 mW
     - 4.271 / 5.643 / 2.927 mW
     - -0.022 / -0.102 / -0.105
   * - standard cells (instance table)
     - 13.070 mW
     - 12.841 mW
     - -1.8%
   * - u_framer / u_rtx_store / u_staging
     - 1.628 / 1.335 / 1.157 mW
     - 1.595 / 1.311 / 1.129 mW
     - -2% each
   * - synthesized logic without a unit name
     - 1.834 mW
     - 1.757 mW
     - -0.077 mW
   * - clock tree
     - 4.059 mW
     - 4.039 mW
     - -0.020 mW
   * - glitch power (timed run, same window)
     - 0.924 mW
     - 0.821 mW
     - -11%
   * - cell leakage, TT
     - 30.9 uW
     - 22.7 uW
     - -27%
   * - cell leakage, SS
     - 288.0 uW
     - 186.8 uW
     - -35%
   * - logic leakage, SS
     - 138.1 uW
     - 62.4 uW
     - -55%
   * - register leakage, SS
     - 45.3 uW
     - 19.2 uW
     - -58%
   * - clock tree leakage, SS
     - 82.3 uW
     - 84.2 uW
     - +2% (the SLVT leaves)
   * - Vt mix, cells (RVT / LVT / SLVT / SRAM)
     - 88.0 / 11.6 / 0.4 / 0%
     - 18.7 / 6.3 / 0.4 / 74.6%
     -
   * - Vt mix, area
     - 89.8 / 9.7 / 0.5 / 0%
     - 19.2 / 6.2 / 0.5 / 74.1%
     -
   * - cells resized / removed / added / moved
     -
     - 44,086 / 507 / 0 / 0
     -
   * - nets rerouted
     -
     - 1,726
     -
   * - setup, func, SS / TT / FF
     - +52.4 / +241.8 / +304.7 ps
     - +50.3 / +236.8 / +299.6 ps
     - -2.1 ps at SS
   * - setup, shift, SS
     - +6,421.9 ps
     - +6,354.5 ps
     -
   * - hold, func, SS / TT / FF
     - +27.8 / +21.2 / +9.7 ps
     - +30.9 / +18.1 / +10.3 ps
     -
   * - clock slew, TT
     - 55.4 ps
     - 38.0 ps
     -
   * - clk insertion / skew at core flops, SS
     - 308.0 / 40.6 ps
     - 302.2 / 35.2 ps
     -
   * - clk_ctl insertion, mean and max, SS
     - 279.3 / 279.9 ps
     - 278.5 / 279.1 ps
     - -0.8 ps
   * - hold buffers, share of cell area
     - 2.60%
     - 2.62%
     - all 3,648 kept
   * - IR drop
     - 0.83% (estimate)
     - 0.83% (estimate)
     -

The divider's register and the clock tree outside the eleven leaves keep
their cells, and ``clk_ctl`` moves by 0.8 ps, from the trunk's lighter
load. Of the leaves, nine of eleven are still over the 44.6 ps target at
SS (45.3 to 56.0 ps); sign-off's worst clock slew at TT is now 38.0 ps.

What was not done or failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The guard rests on the endpoint offsets of one earlier run (F3). The
  stage does not compare itself with sign-off endpoint by endpoint in the
  same run, and it checks hold in functional mode only (review V2, V3);
  sign-off judged both modes.
- The stage follows one driver a net in its liveness walk and does not
  refuse a dont_touch dead cell (review V4), and its scan-only count does
  not look through buffers (V5). Neither matters for release 1.2.
- No glitch reduction was made. The measurement is a lower bound, its
  window represents the XOR trees but not the task and TCP state phases
  (V6), and no check holds a bound on it (V7).
- Twelve pins stay between 290 and 320 ps of slew at SS, under the
  library's limit, on drivers that the stage did not change.
- ``nets_rerouted`` had a goal of 700 from the touched nets alone and was
  1,726 in F2; the goal was set again from F2 before run G.
