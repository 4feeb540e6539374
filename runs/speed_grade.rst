Speed grade at 1 GHz (release 2.0)
==================================

Release 2.0 is release 1.2's function implemented again for a 1 GHz core
clock (``clk`` 1.000 ns, ``clk_ctl`` and ``axi_clk`` 2.000 ns, scan shift
10 ns) behind release 1.3's ports, pins and outline (``make fast``, under
``build/fast``). Synthesis reads the patched copy of the burst length
change; the floorplan, macro placement, pin table, power grid, clock
structure, repair and ECO stages are release 1.x's scripts with the 1 GHz
constraints (``constraints/func_1ghz.sdc``); a last stage raises thresholds
for leakage (``flow/threshold.tcl``). This record gives the runs that
decided something, the paths by class at each stage, the threshold stage
and its guard, and the figures of the release.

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
     - release 1.1's placed, globally routed and routed databases (a clean
       clone of 0819d50, ``make power``) timed at 1 GHz by
       ``flow/path_classes.tcl`` with the 1 GHz constraints: the starting
       point
     - ``build/checks/path_classes`` (outside the build of release 2.0)
   * - B
     - first 1 GHz synthesis, floorplan, placement, tree, global and
       detailed routing, ECO and final database at commit 72ba385
       (``make fast-place``, ``make fast-final``), then the path classes
       at placement, global route and on the routed database
     - ``build/fast/synth`` to ``build/fast/final``
   * - C
     - sign-off timing of run B's routed database
       (``signoff run --only slack,electrical,clocks,corners``) and the
       stage's own endpoint slacks on it (``make fast-threshold-measure``),
       compared endpoint by endpoint (``make fast-offsets``)
     - ``build/fast/vt/measure``, a sign-off folder of its own
   * - D
     - the whole sign-off run of run B's routed database, by a copy of the
       2.0 configuration whose ``def`` and ``gds`` name it (SIGNOFF PASS)
     - a sign-off folder of its own
   * - E1, E2
     - the threshold stage at commits a1fe1e8 and 3013759: both stopped on
       one hold endpoint in shift mode at FF
     - ``build/fast/vt/stage``
   * - E3
     - the threshold stage at commit 9d754d1 and its final database
       (``make fast-vt-final``)
     - ``build/fast/vt``
   * - F
     - the whole sign-off run of the 2.0 configuration with ``--record``
       (run ``signoff-1ghz-9d754d1``), then ``make fast-checks``,
       ``make fast-handoff``, ``make fast-equiv-final``,
       ``make fast-glitch`` and ``make fast-power-report`` on the final
       database
     - ``build/signoff/choiseul_pds_1ghz``, ``build/fast/checks``,
       ``build/fast/handoff``, ``build/fast/glitch``, ``build/fast/report``
   * - G
     - ``signoff run signoff/choiseul_pds_1ghz.toml --release`` at commit
       971ad93 (SIGNOFF PASS, the record check holding all 21 figures)
       and ``make fast-checks-fails``, ``make fast-offsets-fails`` and
       ``make power-report-fails`` on the final database, each failing case
       seen to fail
     - a sign-off folder of its own
   * - H
     - the proof chain of the final netlist: the placed netlist against the
       patched RTL (``make fast-equiv``) and the final netlist of run E3
       against the placed one (``make fast-equiv-final-placed``), both
       EQUIVALENT; ``make fast-equiv-final-placed-fails``, seen to fail; the
       direct proof again with cloned clock gates allowed, and with the
       clock gate copies folded into their originals in a copy of the
       netlist; the placed proof on a copy with spare cells added
     - a scratch folder

1. Synthesis
------------

The synthesis script is release 1.x's (``tools/synth.tcl``, RVT and LVT
cells, registers kept by name) with the 1 GHz constraints; nothing else
changed. Its own estimate of the layout met 1 ns with 13 ps to spare
(FLOW-040), against 36 ps at 1.111 ns for the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (1.111 ns)
     - Release 2.0 (1.000 ns)
     - Growth
   * - Cells (``synth_cells``)
     - 46,246
     - 47,030
     - +1.7%
   * - Cells without buffers and ties (``logic_cells``)
     - 46,137
     - 46,866
     - +1.6%
   * - Registers
     - 10,920
     - 10,920
     - 0
   * - Area
     - 24,917.2 um2
     - 24,978.6 um2
     - +0.2%

The release 1.2 figures are the size check of its configuration on the
patched synthesis (same clone). The configuration of release 2.0 holds
``logic_cells`` to 50,750, 10% over release 1.2's (review G4); it uses
1.6%.

2. Paths by class
-----------------

Setup at SS in functional mode, by the known classes at 1 GHz
(``checks/path_classes.py``): worst slack in ps, and the endpoints under 0.
Run A is release 1.1's layout timed at 1 GHz, which is what release 2.0
would be without new implementation. Placement times ideal clocks on
placement estimates; global route and routed figures are timed with the
tree. The sign-off column is run F's sign-off timing after the threshold
stage.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - A, routed
     - B, placed
     - B, global route
     - B, routed
     - C, sign-off, routed
     - F, sign-off, final
   * - ``tx_ready`` into the framer
     - -42.1 (56)
     - +118.0
     - +47.3
     - +45.1
     - +37.9
     - +37.4
   * - CRC32C
     - +43.8
     - +41.8
     - +20.9
     - +44.6
     - +59.2
     - +51.3
   * - TCP state read and window arithmetic
     - -31.0 (58)
     - +40.0
     - +32.3
     - +42.0
     - +46.7
     - +46.5
   * - Retransmit store free-descriptor search
     - -7.2 (1)
     - +43.6
     - +38.3
     - +47.1
     - +55.8
     - +46.9
   * - Segmenter boundary arithmetic
     - -30.7 (3)
     - +47.5
     - +20.5
     - +40.8
     - +51.7
     - +48.1
   * - Other paths at ports
     - -37.6 (82)
     - +118.5
     - +42.1
     - +45.9
     - +38.9
     - +38.6
   * - Other paths between registers
     - -5.8 (2)
     - +49.1
     - +25.1
     - +51.4
     - +63.6
     - +41.2

Release 1.1's layout misses 1 GHz by 42.1 ps at SS, on 202 endpoints, most
of them on ``tx_ready`` into the framer (the segment accept: ``tx_data``,
``tx_first`` and ``tx_desc`` registers), the task port and the TCP state
engine's row merge. The cause is the clock that synthesis and repair were
given, not the floorplan: synthesized and repaired for 1 ns, the same RTL
on the same floorplan places with +40.0 ps, and every class keeps 20 ps or
more at global route. Every class closed in synthesis for 1 ns and the
flow's own repair (sizing, LVT cells, buffering), with no change of
floorplan, macro placement, clock structure or RTL and no SLVT cell in the
logic. This record did not split the gain on each class between synthesis
and repair. After the threshold stage, at sign-off:

- ``tx_ready`` into the framer is still the worst class
  (``tx_ready`` to ``u_framer.tx_first``, +37.4 ps), with the other port
  paths next (+38.6 ps, ``task_valid`` to ``u_task_in.task_word``), since
  each edge's budget inside the block lost 111 ps.
- TCP state: the row merge from ``u_tcp_state.u_ram_lo`` to ``mid_row``,
  +46.5 ps. The seven-cycle acknowledgment loop is the RTL's, unchanged;
  the bench's ``ackrate`` run measures one acknowledgment every 4 cycles at
  1 GHz.
- Retransmit store: +46.9 ps (``record_offset`` to ``record_address``;
  the free-descriptor search from ``group_free`` to ``offer_desc`` had
  +55.8 ps before the stage).
- Segmenter: ``run_max`` to ``gen_bound``, +48.1 ps.
- CRC32C: +51.3 ps.

No macro or region was moved: the path reports at placement (run B)
showed no class under +40 ps, so no move could pay.

3. Layout
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 2.0 (run B)
     - Note
   * - Placement, setup SS, ideal clocks
     - +40.0 ps
     - release 1.1's layout at 1 GHz: -63.5 ps
   * - Global route: setup, hold, overflow
     - +24.3 ps, +10.0 ps, 0
     - judged by ``flow/global_route_judge.tcl``
   * - Detailed route
     - 0 violations
     -
   * - ECO on extracted wires
     - setup 36.8 to 36.9 ps, hold 6.8 to 10.1 ps
     - 8 hold buffers added in one round
   * - Sign-off of the routed database (run C, D)
     - setup +37.9 ps at SS
     - run D: SIGNOFF PASS, every check

The clock tree keeps its trunk from the southwest pin (flow/cts.tcl, as in
release 1.x).

4. Threshold stage
------------------

The last stage raises each cell's threshold (SRAM, then RVT, then LVT)
where setup at SS keeps a guard, after release 1.3's method, with the
review's changes (design review, section Review of the 1 GHz speed grade):

- The clock network (834 cells), the divider ``u_clk_rst.div_q``, the
  synchronizers, the port buffers and the 4,688 cells of the paths from
  data inputs and to data outputs with their registers keep their
  threshold (G1).
- Floor and guard. Run C read +37.9 ps at SS, so the floor is
  37.9 - 10 = 27.9 ps (never under 10 ps). Endpoint by endpoint over the
  949 endpoints under 100 ps in the stage, sign-off read from 6.2 ps less
  than the stage (port paths from ``dmard_data`` into
  ``u_staging.in_data``; 438 endpoints at ports, median +2.0 ps) to
  32.7 ps more; on paths between registers at least 1.2 ps more (511
  endpoints, median +10.6 ps). The guard is 27.9 + 6.2 + 3 = 37.1 ps, and
  the stage's own bar is the guard less its margin (34.1 ps), at which
  sign-off reads the floor.
- Hold in both modes at SS, TT and FF, six scenes in one session, with the
  flow's 10 ps margin as the bar, or an endpoint's start figure where that
  was lower (G2).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - E1
     - first run: an endpoint under the hold bar takes its register back a
       step
     - stopped: ``u_dma_req.g_entry[1].entry_word[17]/SI`` at 9.8 ps in
       shift mode at FF (start 10.0 ps). Its register is on a port path
       and keeps its threshold, so nothing went back
   * - E2
     - the registers on the endpoint's own clock leaf go back a step
     - stopped: the same endpoint at 9.4 ps. An SRAM threshold flop loads
       its clock pin less (SDFHx1 at FF: 0.489 fF against 0.520 fF for
       RVT), so stepping back the capture leaf delayed the capture edge
       and took hold further down. The cause was the launching side: the
       siblings of the launching register that took the SRAM threshold
       brought the launch edge earlier
   * - E3
     - the registers on the launching register's clock leaf go back a step
     - 21 registers back in one pass; every endpoint at or over its bar

The stage of run E3 moved 41,263 cells: 38,340 from RVT to the SRAM
threshold, 1,636 from LVT to the SRAM threshold and 1,287 from LVT to
RVT. Fifteen drivers went back for the stage's slew bar of 290 ps; five
pins stay between 290 and 320 ps on drivers that the stage does not
change. The stage's setup at SS went from +36.9 to +36.5 ps (the worst
path is the kept ``tx_ready`` port path, slowed by loads that changed),
and sign-off read +37.4 ps, 0.5 ps under the routed database's +37.9 ps.
The stage gave away less than the 10 ps it was allowed, because the
worst paths are port paths, whose cells it keeps.

5. Figures of the release
-------------------------

Run F's whole sign-off run (``signoff-1ghz-9d754d1``) gave SIGNOFF PASS in
both modes at SS, TT and FF, with the frozen check holding ports, pins, pin
order and outline to release 1.3's final layout (0 changes each) and both
goals met (``logic_cells`` 46,866 of at most 50,750; setup at SS +37.4 ps,
at least +10 ps). Release 1.3's figures are its recorded run
``signoff-power-e66861f`` and its record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (1 GHz)
     - Release 1.3 (900 MHz)
     - Source
   * - Setup, SS, 5% OCV, functional
     - +37.4 ps
     - +50.3 ps
     - sign-off
   * - Hold, worst of SS, TT, FF, both modes
     - +10.0 ps (FF)
     - +10.3 ps (FF)
     - sign-off
   * - ``clk`` insertion at core flops, SS
     - 293.2 ps
     - 302.2 ps
     - ``make fast-checks``, clock targets
   * - ``clk`` skew at core flops, SS
     - 36.2 ps
     - 35.2 ps
     - as above
   * - ``clk_ctl`` insertion, SS
     - 336.3 ps
     - 279.1 ps
     - as above
   * - ``axi_clk`` against mean ``clk_ctl`` at the AXI registers
     - +3.7 ps
     - +3.6 ps
     - as above
   * - Clock slew, TT
     - 33.8 ps
     - 38.0 ps
     - sign-off, clocks
   * - Hold buffers, share of cell area
     - 2.66% (3,723 cells, 231.1 um2)
     - 2.62%
     - hold-share check
   * - SLVT cells
     - 0.41%
     - 0.42%
     - SLVT check
   * - Utilization
     - 56.06%
     - 56.16%
     - utilization check
   * - Static IR drop, VDD and VSS
     - 0.96%, 0.92% (estimate)
     - 0.83% (estimate)
     - sign-off, ir
   * - Power, workload at 1 GHz (estimate)
     - 135.804 mW
     - 121.890 mW
     - sign-off, power
   * - Standard cells' power
     - 13.999 mW
     - 12.841 mW
     - ``make fast-power-report``
   * - Cell leakage at TT and SS
     - 22.2 and 184.4 uW
     - 22.7 and 186.8 uW
     - as above, Liberty
   * - Glitch power, cells, timed run
     - 0.651 mW (4.4% of timed cell power)
     - 0.821 mW
     - ``make fast-glitch``
   * - Vt mix by count: SRAM, RVT, LVT, SLVT
     - 69.4%, 23.8%, 6.4%, 0.4%
     - 74.6%, 18.7%, 6.3%, 0.4%
     - power report, Vt mix

Power and IR drop are priced on the workload at 1 GHz (the bench and its
activity run at 1.000 ns, review G3) with the macro budgets of 3.4 and
5.6 mW; the macros take 121.8 mW of the 135.8 mW, all of it from their
typical views and budgets, so both are estimates.

The Vt mix and its cost in leakage. On the routed database before the
stage, 88.1% of the cells were RVT, 11.5% LVT and 0.4% SLVT (the clock
tree's upper levels), leaking 30.2 uW at TT and 279.4 uW at SS (the
leakage report on run D's instance table). The stage took them to the mix
above and the leakage to 22.2 and 184.4 uW, 34% less at SS, which puts
release 2.0 at release 1.3's cell leakage (186.8 uW at SS) despite the
faster clock. LVT and SLVT cells are 6.8% of the cells but 75.5% of the
leakage at SS: the clock tree alone leaks 82.8 uW there. Power by unit now
attributes synthesized logic by the registers it feeds: the share left
outside the units falls from 60.3% of the cells (1.912 mW) to 3.4%
(0.067 mW).

Hold buffers against release 1.3: 3,723 in 2.0 (2.66% of cell area)
against 2.62% in release 1.3, whose hold buffers came from release 1.1's
flow. Both come from the same hold repair, at both corners with the flow's
10 ps margin.

6. What was not done or stays open
----------------------------------

- The direct equivalence proof of the final netlist against the patched
  RTL (``make fast-equiv-final-rtl``, the equivalence checker with the
  1 GHz synthesis stages as hints) ended without an answer: 806 registers
  of the reference found no partner. A second try without the hints was
  stopped unfinished after 10 minutes to free the machine for the release
  runs. The target stays in the make file as a listed miss. The chain
  from the RTL is closed in two proofs instead (run H): the placed netlist
  equals the patched RTL (``make fast-equiv``, EQUIVALENT in 32 s, also in
  CI), and the final netlist equals the placed netlist
  (``make fast-equiv-final-placed``, EQUIVALENT in 29 s). The final
  netlist also equals the 1 GHz synthesis (``make fast-equiv-final``),
  which sign-off's rtl check compares with the patched RTL.
- The cause of the direct proof's miss is the tree step's 233 copies of
  clock gates (``u_cell_copyN``), which neither the reference nor the
  synthesis stages hold. 5,363 of the 10,920 registers are clocked through
  a copy. The hints run out of budget on them, and the checker's own
  pairing then leaves 806 registers without a partner. The run with
  cloned clock gates allowed ended the same (806, 14 minutes). With the
  copies folded into their originals in a copy of the final netlist, the
  same direct proof ended EQUIVALENT in 33 s. That copy is no proof of the
  netlist itself, since the fold is unproved. The threshold stage only
  swaps thresholds (41,263 cells of the same function, with no name or
  pin changed), so it takes no part in the miss. The quoted lines are in
  ``tools/README.rst``.
- A later netlist of the same layout with spare cells (tied inputs, open
  outputs) takes the same proof with ``FAST_EQUIV_NETLIST`` and
  ``FAST_EQUIV_DIR``. A copy of the final netlist with five spare cells
  (two of them flops), tied by tie cells or by constants, was proved
  EQUIVALENT unchanged, and the failing case fails on it too.
- The threshold stage's guard rests on the endpoint offsets of the first
  routed run (run C); the stage does not compare itself with sign-off in
  the run that uses the guard. Its hold fix-up in run E3 stepped back 21
  registers on one launching leaf, chosen from the worst hold path of one
  endpoint; a miss with several launching leaves would need several
  passes.
- The stage keeps five pins between 290 and 320 ps of slew at SS on
  drivers that it does not change (the library's limit is 320 ps; sign-off
  passed them).
- The worst paths are still the port paths (``tx_ready`` into the framer,
  ``task_valid`` into the task port), with 37.4 ps at SS. The stage keeps
  their cells, so that margin is the routed layout's.
- Run D's whole sign-off of the routed database ran under a copy of the
  configuration with another name, so its record check had no figures to
  compare and failed; every other check passed.
- No glitch reduction was made: 0.651 mW, 4.4% of the cells' timed power,
  as measured on one window of the workload.
