Hand-off views and their checks
===============================

The final layout was rebuilt by ``make final`` from commit 6c916ff, and the
hand-off views were then written from its database by ``make handoff``
(31 s on 4 threads). The views were held to the floorplan and to flat
timing by ``make -k handoff-checks``, and each check was shown to fail on a
bad input by ``make handoff-checks-fails``. No view is committed.

Views
-----

The views are gathered in ``build/handoff/``. The GDS and the netlist are
copied from ``build/final/``, and every other view is written from
``build/final/choiseul_pds.odb`` by ``flow/handoff.tcl``, one session per
view.

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``choiseul_pds.gds``               layout, as merged by ``make final``
``choiseul_pds.v``                 netlist without fill and tap cells, from ``make final``
``choiseul_pds.spef``              parasitics of the one set of ASAP7 extraction rules
``choiseul_pds_func.sdc``          functional constraints as the final layout reads them
``choiseul_pds_shift.sdc``         shift constraints as the final layout reads them
``choiseul_pds.lef``               abstract, 254.286 x 196.560 um
``choiseul_pds_slow.lib``          timing model at SS, functional mode
``choiseul_pds_fast.lib``          timing model at FF, functional mode
=================================  ==========================================================

The kit has one set of extraction rules, so one SPEF serves both corners.
Each timing model is written in a session that has read only its own
corner's libraries, from ``constraints/func.sdc`` without
``set_driving_cell``. The fast model is fast (``tx_valid`` clock to output
304 ps late against 531 ps in the slow one), so it does not carry the slow
corner's arcs. A fast model written once with the driving cell set again,
by an edit script, came out byte for byte the same, so the driver is not
counted into the arcs here.

Abstract
--------

The first abstract blocked M1 to M9 over the whole die, the pins and the
M9 power straps included, so the top could reach none of them. The abstract
check found it at once::

  FAIL power: feed point (9.76, 16.3) of VDD is under an obstruction
  FAIL power: 475 more
  FAIL obstructions: the obstruction on M4 covers pin ack_data[0]
  FAIL obstructions: 1050 more

``flow/handoff.tcl`` now cuts each routing layer's block back to two tracks
around the pin shapes on that layer. The check on the new abstract::

  pins 1055 signal, 1055 ports, 1055 in 8 groups
  power VDD: 240 feed points, 12 shapes, 0 missed
  power VSS: 240 feed points, 12 shapes, 0 missed
  obstructions M4: 504 pin shapes, 0.000 um2 open away from them
  obstructions M5: 551 pin shapes, 0.000 um2 open away from them
  FAIL layers: ack_valid is on M4, not M6
  FAIL layers: 499 more

The outline, names, sides, positions, order, power pins and obstructions
pass. The layer rule fails for all 504 west and east pins. ``flow/pins.tcl``
places them on M6, but the flow's I/O placement after global placement
places them again on its default horizontal layer, M4, inside the same
regions and order. M4 is the layer of the pin table in the plan, so either
the pin script or the flow's layer setting has to change. That is a
floorplan decision and is left open here.

The failing case (``tests/cases/abstract_faults.sed``) moves ``ack_valid``
to the north edge, opens M3 over the north of the block and narrows the
first VDD strap off its feed points::

  FAIL sides: ack_valid is on the top edge, not left
  FAIL power: feed point (9.76, 16.3) of VDD is on no M9 shape of VDD
  FAIL obstructions: M3 is open over 11839.556 um2 away from its pins, first at (0.000, 150.000) to (254.286, 196.560)

Timing model
------------

``checks/model_timing.tcl`` times the routed block flat at one corner, with
the hand-off SPEF and ``constraints/func.sdc``, and then the same corner's
model inside a thin wrapper with the neighbours' budgets: 400 ps on
``ack_``, ``rtx_`` and the test ports, 550 ps on ``dmareq_``, 610 ps on
``dmard_``, 500 ps on ``tx_`` and ``task_``, and 1,100 ps on ``axi_``.
Each port delay in the wrapper adds the clock arrival at the register that
flat timing counts it from. The wrapper applies the 5% derates itself,
because the model's delay arcs carry none. The check fails where the model
reads more than 5 ps more slack than flat timing, where one of the two
times a port group that the other does not, where a port that flat timing
times has no path in the model, and where a forwarded clock has no arc from
``clk``. All 1,025 ports that flat timing times have paths in both models.

Differences in ps, model minus flat:

===============  ========  =======  =========  ========  ========  =======  =========  ========
Group            SS in     SS in    SS out     SS out    FF in     FF in    FF out     FF out
                 setup     hold     setup      hold      setup     hold     setup      hold
===============  ========  =======  =========  ========  ========  =======  =========  ========
``ack``          -0.1      +1.4     -12.9      -13.1     -0.2      +1.5     -7.1       -7.1
``rtx``          +0.1      +1.8     -24.5      -24.7     -0.1      +2.2     -15.3      -15.3
``dmareq``       -0.0      -0.0     -24.6      -24.6     +0.0      -0.1     -15.3      -15.3
``dmard``        -0.0      +0.9     -30.9      -31.1     +0.1      +0.9     -15.3      -15.2
``tx``           -0.1      -0.0     -23.9      -30.9     +0.0      -0.1     -15.1      -15.3
``task``         -0.1      +0.4     -18.4      -18.3     -0.2      +0.1     -11.0      -11.0
``axi``          -0.1      +0.1     -47.3      -47.3     +0.0      +0.1     -23.3      -25.0
test ports       -0.5      +0.0     -24.5      -12.9     -2.1      -0.0     -15.5      -3.3
``rst_n``        +283.3    -        -          -         +170.4    -        -          -
``axi_aresetn``  +284.3    -        -          -         +155.2    -        -          -
===============  ========  =======  =========  ========  ========  =======  =========  ========

At the data ports the largest difference is -47.3 ps at SS and -25.0 ps
at FF, both at the ``axi_`` outputs, where the model is pessimistic. The
model reads at most 1.8 ps (SS) and 2.2 ps (FF) more slack than flat timing,
at the ``rtx_`` inputs' hold. At the outputs flat timing credits the clock
path that the launching register shares with the reference register of the
port delay, which the model cannot. On ``ack_ready`` at SS that credit is
12.6 ps against a difference of 12.9 ps. The other groups were not traced.

The reset pins fail the check, with the model 283.3 ps (SS) and 170.4 ps
(FF) optimistic. Their bound in ``constraints/func.sdc`` is a
``set_max_delay -ignore_clock_latency``, while the model's setup arc on
``rst_n`` and   ``axi_aresetn`` already subtracts the synchronizer's clock
latency, which the bound then cannot ignore. An integrator must take the
reset pins' bound from flat timing, not from the model. This stays open.

The model also gives ``axi_clk`` no arc, so the forwarded clock cannot be
timed at the top from the model alone, and the check fails on it at both
corners. Reading the model warns::

  [WARNING STA-9716] build/handoff/choiseul_pds_slow.lib line 13060, pin axi_clk of choiseul_pds has no timing
  group, so no path passes it. The same holds in 16 more place(s).
  ...
  FAIL the forwarded clock axi_clk has no arc from clk in the model

The clock report gives the ``axi_clk`` arrival for the integrator until
the model carries it. This stays open.

The failing case (``tests/cases/model_faults.tcl``) writes the fast model
with ideal clocks, so its arcs lose the tree's latency, and with
``ack_valid`` held at 0, which takes the paths of the whole ``ack_`` input
group out of the model::

  FAIL ack in setup: flat timing reads 418.1 ps, the model times no path
  FAIL ack out setup: the model reads +194.5 ps more slack than flat timing (limit 5)
  FAIL 97 ports that flat timing times have no path in the model, first ack_valid

Clock report
------------

``make clock-report`` wrote the clock report document from the same
database. Every target is met at SS: ``clk`` at most 343.4 ps (limit 350),
33.8 ps of skew at the core flops (limit 80), ``clk_ctl`` at most 334.7 ps
(limit 420) and ``axi_clk`` 4.6 ps after the mean arrival at the AXI port
registers (limit 30). With the 5% late derate ``clk`` reaches 360.6 ps, and
at FF 220.4 ps. The SRAM rows rest on typical-only views and are estimates.

Not checked
-----------

* The GDS, netlist and SDC views have no check of their own here. Sign-off
  judges the GDS and the constraints, and the views are copies of what it
  reads.
* No model is written for the shift mode.
* M8 stays blocked whole, and M9 is blocked between the power straps. The
  check covers M1 to M7 and the feed points on M9.
