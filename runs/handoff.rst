Hand-off views and their checks
===============================

The final layout was built by ``make final`` from commit 6c916ff. After the
pin script and the flow settings were changed to name M4 on the west and
east edges (commit 2e918fd), ``make final NUM_CORES=4`` was run again from
synthesis. Its ECO database came out byte for byte the same as before, so
the final database, DEF and GDS were kept. The hand-off views were then
written from that database by ``make handoff`` (42 s on 4 threads), held to
the floorplan and to flat timing by ``make -k handoff-checks``, and each
check was shown to fail on a bad input by ``make handoff-checks-fails``.
Every figure below comes from these three runs, except in the last two
sections, which name their own runs. No view is committed.

Views
-----

The views are gathered in ``build/handoff/``. The GDS and the netlist are
copied from ``build/final/``, and every other view is written from
``build/final/choiseul_pds.odb`` by ``flow/handoff.tcl``, one session per
view.

========================================  ==========================================================
File                                      Content
========================================  ==========================================================
``choiseul_pds.gds``                      layout, as merged by ``make final``
``choiseul_pds.v``                        netlist without fill and tap cells, from ``make final``
``choiseul_pds.spef``                     parasitics of the one set of ASAP7 extraction rules
``choiseul_pds_func.sdc``                 functional constraints as the final layout reads them
``choiseul_pds_shift.sdc``                shift constraints as the final layout reads them
``choiseul_pds.lef``                      abstract, 254.286 x 196.560 um
``choiseul_pds_func_slow.lib``            timing model at SS, functional mode
``choiseul_pds_func_fast.lib``            timing model at FF, functional mode
``choiseul_pds_shift_slow.lib``           timing model at SS, shift mode
``choiseul_pds_shift_fast.lib``           timing model at FF, shift mode
``choiseul_pds_clocks_func_slow.sdc``     forwarded clock for the top's constraints at SS, functional mode
``choiseul_pds_clocks_func_fast.sdc``     forwarded clock for the top's constraints at FF, functional mode
========================================  ==========================================================

The views were first written without a mode in their names, for the
functional mode only. The names above, and the shift models, come from the
run handoff-modes described at the end.

The kit has one set of extraction rules, so one SPEF serves both corners.
Each timing model is written in a session that has read only its own
corner's libraries, from its mode's constraints without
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
  PASS layers
  PASS abstract

In the first run the layer rule failed for all 504 west and east pins
(``ack_valid is on M4, not M6``). The pin script placed them on M6, but the
flow's I/O placement after global placement placed them again on M4 inside
the same regions and order. The pin script now names M4, the layer of the
pin table in the plan, and every rule of the check passes.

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
times a port group that the other does not, and where a port that flat
timing times has no path in the model. All 1,025 ports that flat timing
times have paths in both models.

The reset pins are bounded in ``constraints/func.sdc`` by a
``set_max_delay -ignore_clock_latency`` of 1,111 ps (``rst_n``) and
2,222 ps (``axi_aresetn``). The model's setup arcs on these pins already
subtract the clock latency of the synchronizers' first flops, which a bound
in the wrapper cannot add back, so the first run read the model 283.3 ps
(SS) and 170.4 ps (FF) optimistic. The check now takes the bounds from
``constraints/func.sdc`` and times both sides with the same bounds but with
clock latency counted. The slack under the block's own bounds comes from
flat timing alone and is printed for the integrator.

Differences in ps, model minus flat:

=======================  ========  =======  =========  ========  ========  =======  =========  ========
Group                    SS in     SS in    SS out     SS out    FF in     FF in    FF out     FF out
                         setup     hold     setup      hold      setup     hold     setup      hold
=======================  ========  =======  =========  ========  ========  =======  =========  ========
``ack``                  -0.1      +1.4     -12.9      -13.1     -0.2      +1.5     -7.1       -7.1
``rtx``                  +0.1      +1.8     -24.5      -24.7     -0.1      +2.2     -15.3      -15.3
``dmareq``               -0.0      -0.0     -24.6      -24.6     +0.0      -0.1     -15.3      -15.3
``dmard``                -0.0      +0.9     -30.9      -31.1     +0.1      +0.9     -15.3      -15.2
``tx``                   -0.1      -0.0     -23.9      -30.9     +0.0      -0.1     -15.1      -15.3
``task``                 -0.1      +0.4     -18.4      -18.3     -0.2      +0.1     -11.0      -11.0
``axi``                  -0.1      +0.1     -47.3      -47.3     +0.0      +0.1     -23.3      -25.0
``axi`` on ``axi_clk``   -46.9     -47.0    -47.4      -47.1     -22.9     -23.1    -23.4      -23.0
test ports               -0.5      +0.0     -24.5      -12.9     -2.1      -0.0     -15.5      -3.3
``rst_n``                -0.1      -        -          -         -0.0      -        -          -
``axi_aresetn``          -0.1      -        -          -         +0.0      -        -          -
=======================  ========  =======  =========  ========  ========  =======  =========  ========

The model never reads more than 2.2 ps more slack than flat timing, at the
``rtx_`` inputs' hold at FF. The largest difference at the data ports is
-47.4 ps at SS (``axi_`` outputs against ``axi_clk``, setup) and -25.0 ps
at FF (``axi_`` outputs, hold), both pessimistic. At the outputs flat
timing credits the clock path that the launching register shares with the
reference register of the port delay, which the model cannot. On
``ack_ready`` at SS that credit is 12.6 ps against a difference of 12.9 ps.
Against ``axi_clk`` the shared path runs from ``clk`` to the control clock's
tree, and flat timing credits 47.0 ps of it on the worst ``axi_`` input at
SS, which is the whole difference there. The other groups were not traced.

The reset pins' figures under the block's own bounds, from flat timing:

===============  =============  ===========  ===========
Pin              Bound          SS slack     FF slack
===============  =============  ===========  ===========
``rst_n``        1,111 ps       293.9 ps     468.5 ps
``axi_aresetn``  2,222 ps       696.4 ps     902.8 ps
===============  =============  ===========  ===========

An integrator who times a reset pin against the model with
``-ignore_clock_latency`` will read it about 280 ps (SS) and 155 to 170 ps
(FF) too optimistic,
because the synchronizer's latency is inside the arc. The bound is then
taken from the table above, or the pin is timed with latency counted, as
the check does.

Forwarded clock
---------------

The model gives ``axi_clk`` no arc from ``clk``, so ``make handoff`` writes
the clock as an SDC fragment for each corner, from flat timing of the final
layout with ``constraints/func.sdc``. The fragment defines ``axi_clk`` on
the instance's ``axi_clk`` pin, divided by two from its ``clk`` pin, with a
source latency for each edge, early and late. A source latency on a
generated clock replaces the latency that it would take from its master,
so the fragment adds the top's own latency at the ``clk`` pin, which the
integrator sets in ``block_clk_latency`` together with ``block_instance``.
The latencies, from the ``clk`` pin, with the block's derates:

========  ==========  =========  ==========  =========
Corner    rise early  rise late  fall early  fall late
========  ==========  =========  ==========  =========
SS        296.62      345.62     304.18      361.82
FF        157.06      181.72     158.29      187.18
========  ==========  =========  ==========  =========

The arrival at the ``clk`` pin is read at the buffer that the pin drives,
so the short wire from the pin to that buffer is counted on the top's side.
The fragment covers the functional mode only. In the shift mode
``test_mode`` selects ``clk``, ``axi_clk`` follows both of its edges
undivided, and the shift models carry it as an arc (section Shift mode).

The check reads the corner's fragment into the wrapper, with the wrapper's
latency at ``u_block/clk`` as the top's, and compares the ``axi_clk``
arrival at the pin with flat timing. Within 5 ps either way passes. It then
counts the ``axi_`` port delays from ``axi_clk`` on both sides and compares
their setup and hold under the same rule as the other groups (row ``axi``
on ``axi_clk`` above). Arrival in ps from the ideal edge:

========  ======  =====  ======  =====  ==========
Corner    Edge    Delay  Flat    Model  Difference
========  ======  =====  ======  =====  ==========
SS        rise    early  303.4   303.3  -0.1
SS        rise    late   355.5   355.3  -0.2
SS        fall    early  311.0   310.8  -0.1
SS        fall    late   371.7   371.5  -0.2
FF        rise    early  160.8   160.7  -0.2
FF        rise    late   187.0   186.7  -0.2
FF        fall    early  162.1   161.9  -0.2
FF        fall    late   192.4   192.2  -0.2
========  ======  =====  ======  =====  ==========

Both corners pass::

  PASS model and forwarded clocks within 5.0 ps of flat timing at SS
  PASS model and forwarded clocks within 5.0 ps of flat timing at FF

The top's clock uncertainty must also be applied to ``axi_clk``. In the
first wrapper it was set before the fragment was read, and the ``axi_``
outputs read 35 ps of setup and 10 ps of hold too much slack.

Failing case
------------

The failing case (``tests/cases/model_faults.tcl``) writes the fast model
with ideal clocks, so its arcs lose the tree's latency, with ``ack_valid``
held at 0, which takes the paths of the whole ``ack_`` input group out of
the model, and with 800 ps of clock latency at the first flops of the reset
synchronizers. Its fragment is the fast one without the latency lines
(``tests/cases/clocks_faults.sed``). Every fault is caught::

  FAIL ack in setup: flat timing reads 418.1 ps, the model times no path
  FAIL ack out setup: the model reads +194.5 ps more slack than flat timing (limit 5)
  FAIL rst_n in setup: the model reads +619.7 ps more slack than flat timing (limit 5)
  FAIL axi_aresetn in setup: the model reads +638.0 ps more slack than flat timing (limit 5)
  FAIL 97 ports that flat timing times have no path in the model, first ack_valid
  FAIL axi_clk rise late arrival: the fragment gives -187.0 ps against flat timing (limit 5)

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
* Neither mode times a change of ``scan_en`` or ``test_mode``, since each
  holds them constant, so no model has an arc on those pins.
* The fragment and the shift models' ``axi_clk`` arc were read only by the
  wrapper's timing, not into a real top.
* M8 stays blocked whole, and M9 is blocked between the power straps. The
  check covers M1 to M7 and the feed points on M9.

On the final layout of signoff-b2cd740
--------------------------------------

The views were written again from the final database of the signed-off run
(``make handoff``, ``make -k handoff-checks``, ``make -k
handoff-checks-fails``). The clock tree's upper levels are SLVT cells on this
layout, so the view sessions and the model check now read the SLVT
libraries as well. Without them the tree had no timing, and the check
stopped at once::

  FAIL no reference register for clk

With them every check passes:

===========================================  ==========  ==========
Check                                        SS          FF
===========================================  ==========  ==========
abstract (outline, pins, layers, power)      pass        pass
largest model minus flat, data ports         -42.2 ps    -22.1 ps
largest model minus flat, optimistic side    +2.9 ps     +1.6 ps
reset pins, model minus flat                 -0.2 ps     -0.1 ps
``axi_clk`` at its pin, fragment minus flat  -0.2 ps     -0.2 ps
===========================================  ==========  ==========

The abstract's layer rule passes too, since the pin script now names the
layers on which the flow's pin placer puts the pins (M4 west and east, M5
north and south). Each failing case was still caught.

Shift mode
----------

Run handoff-modes added timing models of the shift mode and named every
timing view by its mode. It was made on the current final layout, whose
stage stamps in the build folder match the sources of this change (the
layout inputs of release 1.0, final DEF with SHA-256 f082ee8c2458...). On
4 threads ``make handoff`` took 75 s, ``make -k handoff-checks`` 16 s and
``make -k handoff-checks-fails`` 29 s.

Each shift model is written like a functional one, in a session of its own
from ``constraints/shift.sdc`` without ``set_driving_cell``. The functional
models and fragments came out byte for byte as those that the build folder
held before the run, apart from the library name in their first lines.

With ``test_mode`` at 1 the clock mux passes ``clk``, so the shift models
carry ``axi_clk`` as a combinational arc from ``clk``, positive unate, with
early and late tables. No fragment is written for the shift mode.
``scan_en`` and ``test_mode`` have no arcs, since the shift constraints
hold them at 1, just as the functional ones hold them at 0. The 16 scan
inputs have setup and hold arcs and the 16 scan outputs clock-to-output
arcs.

The model check now takes the mode. In the shift mode both sides read
``constraints/shift.sdc``, every port group has its 3,000 ps budget, the
wrapper's clock has a period of 10,000 ps with ``scan_en`` and
``test_mode`` at 1, and the control port needs no multicycle path, because
``clk_ctl`` is ``clk`` there. Without a fragment the wrapper defines
``axi_clk`` on the block's pin as a clock generated from ``clk`` through
the model's arc, and its arrival is held to flat timing within 5 ps either
way. All 1,025 ports that flat timing times in the shift mode have paths in
both shift models.

Differences in ps, shift model minus flat:

=======================  ========  =======  =========  ========  ========  =======  =========  ========
Group                    SS in     SS in    SS out     SS out    FF in     FF in    FF out     FF out
                         setup     hold     setup      hold      setup     hold     setup      hold
=======================  ========  =======  =========  ========  ========  =======  =========  ========
``ack``                  -0.2      +1.3     -11.2      -11.0     -0.2      +1.1     -6.5       -6.4
``rtx``                  -0.3      +2.9     -16.1      -16.0     -0.2      +0.5     -13.6      -13.6
``dmareq``               -0.0      -0.0     -15.9      -21.2     +0.0      -0.1     -10.3      -10.3
``dmard``                -0.6      +0.1     -21.4      -21.2     -2.0      +0.1     -10.4      -10.3
``tx``                   -0.2      +0.2     -21.4      -21.3     -0.3      +0.2     -10.4      -10.3
``task``                 -0.1      +0.1     -16.1      -16.1     +0.0      +0.1     -10.4      -10.4
``axi``                  -0.1      +0.0     -37.7      -37.7     -0.0      -0.0     -20.8      -18.9
``axi`` on ``axi_clk``   -33.5     -33.2    -33.5      -33.6     -16.7     -16.4    -16.6      -16.9
test ports               -0.1      +0.0     -19.6      -16.2     -0.1      +1.6     -10.6      -10.5
``rst_n``                -0.1      -        -          -         -0.0      -        -          -
``axi_aresetn``          -0.2      -        -          -         -0.1      -        -          -
=======================  ========  =======  =========  ========  ========  =======  =========  ========

The shift models read at most 2.9 ps more slack than flat timing (``rtx_``
inputs' hold at SS) and at most 37.7 ps less (``axi_`` outputs at SS),
against 42.2 ps in the functional model at SS. The ``axi_clk`` arrival at
the pin, in ps from the ideal edge of ``clk``:

========  ======  =====  ======  =====  ==========
Corner    Edge    Delay  Flat    Model  Difference
========  ======  =====  ======  =====  ==========
SS        rise    early  257.6   257.5  -0.1
SS        rise    late   297.3   297.5  +0.2
SS        fall    early  273.1   273.0  -0.1
SS        fall    late   320.4   320.7  +0.3
FF        rise    early  134.1   134.2  +0.1
FF        rise    late   153.7   154.0  +0.3
FF        fall    early  135.4   135.5  +0.0
FF        fall    late   158.4   158.7  +0.2
========  ======  =====  ======  =====  ==========

Every model check passes, the functional ones with the same figures as on
the layout of signoff-b2cd740 above::

  PASS model and forwarded clocks within 5.0 ps of flat timing at SS in func mode
  PASS model and forwarded clocks within 5.0 ps of flat timing at FF in func mode
  PASS model and forwarded clocks within 5.0 ps of flat timing at SS in shift mode
  PASS model and forwarded clocks within 5.0 ps of flat timing at FF in shift mode

The failing case now writes a slow shift model too
(``tests/cases/shift_model_faults.tcl``), with ``test_mode`` at 0, as in the
functional mode, and with ``scan_in[0]`` held at 0. The clock mux then
selects the divider, which the shift constraints do not clock, so the model
loses its arc to ``axi_clk`` and the control clock's tree latency. Both
faults are caught, among others::

  FAIL axi in hold: the model reads +178.8 ps more slack than flat timing (limit 5)
  FAIL 1 ports that flat timing times have no path in the model, first scan_in[0]
  FAIL axi_clk rise late arrival: the wrapper reads -297.3 ps against flat timing (limit 5)

The functional failing case and the abstract's were caught as before.

Release 1.1 (signoff-35fc76e)
-----------------------------

The views of release 1.1 were written by ``make handoff`` from a clean
clone of commit 35fc76e, after the whole sign-off run on the same build,
and held to the pin table, the floorplan and flat timing by ``make -k
handoff-checks`` (run handoff-35fc76e). The abstract check now holds every
signal pin to ``flow/pins.csv``, the table taken from the release 1.0
abstract::

  table 1055 of 1055 signal pins as in flow/pins.csv
  PASS table

==========================================  ==========  ==========  ==========  ==========
Check                                       func SS     func FF     shift SS    shift FF
==========================================  ==========  ==========  ==========  ==========
largest model minus flat, data ports        -46.5 ps    -23.0 ps    -42.1 ps    -21.7 ps
largest model minus flat, optimistic side   +1.4 ps     +0.9 ps     +1.4 ps     +0.9 ps
reset pins, model minus flat                -0.1 ps     +0.0 ps     -0.1 ps     +0.0 ps
``axi_clk`` arrival, view minus flat        -0.2 ps     -0.2 ps     +0.3 ps     +0.2 ps
==========================================  ==========  ==========  ==========  ==========

The largest differences are again at the ``axi_`` outputs, on the
pessimistic side. ``make -k handoff-checks-fails``, run on the same layout
in the main checkout, caught every fault, the moved ``ack_valid`` also by
the pin table::

  FAIL table: ack_valid is on M4 at (100.000 196.476 100.024 196.560), not on M4 at (0 97.536 0.084 97.56)
