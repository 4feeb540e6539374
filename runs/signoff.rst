Whole sign-off runs
===================

Release 1.1 layout (signoff-35fc76e)
------------------------------------

Commit 35fc76e holds the fixed pins, the fanout limit of 32, the wire
values fitted to the extraction, the abort start made exact in the task
intake and the segmenter, the kept port buffers and the clock divider off
the scan port. A clean clone of it, with ``build/`` linked to an empty
folder, was built by ``make final`` (``NUM_CORES`` 4, 2 minutes) and judged
by ``signoff run signoff/choiseul_pds.toml --record -j 8`` in 19 minutes.
``make checks``, ``make handoff`` and ``make -k handoff-checks`` then passed
on the same build. The figures are in ``runs/signoff.csv``::

  PASS  electrical   19 of 19 items passed, 373 s
  PASS  slack        36 of 36 items passed, 374 s
  PASS  clocks       16 of 16 items passed, 920 s
  PASS  drc          3 of 3 items passed, 1061 s
  PASS  mutants      2 of 2 items passed, 1112 s
  SIGNOFF PASS choiseul_pds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==========  ==========  ==========
Figure              SS          TT          FF
==================  ==========  ==========  ==========
setup, func (ps)    +84.4       +237.9      +301.6
hold, func (ps)     +27.7       +21.2       +9.7
setup, shift (ps)   +6423.1     +6604.0     +6697.3
hold, shift (ps)    +26.7       +21.2       +9.7
==================  ==========  ==========  ==========

The worst setup path at SS runs from the TCP state macro ``u_ram_lo`` to
``u_tcp_state.mid_row[198]``. The electrical check finds no pin over the
fanout limit in either mode. Against release 1.0 (run release-1.0, the
same figures as signoff-b2cd740), with the own checks on each final
database:

=============================  ===================  ===================
Figure                         release-1.0          signoff-35fc76e
=============================  ===================  ===================
setup, SS func                 +66.6 ps             +84.4 ps
hold, worst (FF)               +9.6 ps              +9.7 ps
clk insertion, core flops      297.7 ps             302.1 ps
clk skew, core flops           38.0 ps              34.8 ps
clk_ctl insertion              283.3 ps             279.9 ps
axi_clk from AXI registers     +2.6 ps              +3.6 ps
hold buffers, share of area    2.76%                2.68% (3,646 cells)
SLVT cells                     0.31% (174)          0.42% (234)
cells at synthesis             45,608               45,849
standard cell area             8,479.3 um2          8,522.0 um2
utilization                    55.64%               55.73%
static drop, worse rail        0.83%                0.83% (5.8 mV)
power, workload                121.3 mW             121.7 mW
wire length                    634,697 um           634,960 um
largest fanout                 64                   32
=============================  ===================  ===================

Drop and power are estimates, as the SRAMs have typical views only. The
layout picture ``runs/layout.png`` and ``doc/clock_report.rst`` were made
from the same build. With ``--record`` the record check wrote its 19
figures to ``runs/signoff.csv`` and compared none.

One earlier whole run of this release failed and was not recorded. On
commit 7b58bb3 the electrical check found ``scan_in[0]`` without a port
buffer, because the repair after the tree had removed its hold buffer, and
the clocks check found the clock divider 246 ps from the mean arrival among
the port registers, because it had become the first flop of scan chain 0.
The tree step now keeps every port buffer, the stitch puts the divider
second in its chain, and the floorplan check fails a chain that begins at
it. That layout and the next one read only +36 and +27 ps of setup after
routing, both at the task port register: the first version of the task
intake's abort check put hold buffers on ``task_valid``, which slowed the
capture enable of the 128 task bits (design review, section Misses of the
B3 sweep).

Abort RTL, new floorplan and targeted repair (signoff-b2cd740)
--------------------------------------------------------------

The final layout was rebuilt by ``make final`` (``NUM_CORES`` 4) from commit
b2cd740, which holds the per-session abort, the northwest region with the
descriptor stacks facing each other, the new task-slot row, the SLVT clock
tree and the post-route repair that touches only failing endpoints. It was
judged by ``signoff run signoff/choiseul_pds.toml --record`` in 19 minutes
(``-j 8``). The figures are in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 401 s
  PASS  ir           2 of 2 items passed, 884 s
  PASS  drc          3 of 3 items passed, 1137 s
  PASS  mutants      2 of 2 items passed, 1176 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS choiseul_pds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==========  ==========  ==========
Figure              SS          TT          FF
==================  ==========  ==========  ==========
setup, func (ps)    +66.6       +240.7      +298.5
hold, func (ps)     +24.3       +18.3       +9.6
setup, shift (ps)   +6445.8     +6614.7     +6701.8
hold, shift (ps)    +25.2       +18.3       +9.6
==================  ==========  ==========  ==========

Against the release run on commit e1efed6, with the own checks (``make
checks``) on each final database:

=============================  ===================  ===================
Figure                         release-e1efed6      signoff-b2cd740
=============================  ===================  ===================
setup, SS func                 +72.5 ps             +66.6 ps
hold, worst (FF)               +4.8 ps              +9.6 ps
clk insertion, core flops      343.4 ps             297.7 ps
clk skew, core flops           33.8 ps              38.0 ps
clk_ctl insertion              334.7 ps             283.3 ps
hold buffers, share of area    4.17%                2.76%
SLVT cells                     0%                   0.31%
cells at synthesis             44,846               45,608
utilization (own check)        55.58%               55.64%
static drop, VDD (estimate)    1.04%                0.83% (5.8 mV)
power (estimate)               121 mW               121 mW
die area                       49,982.5 um2         49,982.5 um2
=============================  ===================  ===================

Margins left on the targets: setup 66.6 ps, hold 9.6 ps, insertion 52.3 ps
(350 ps), skew 42.0 ps (80 ps), ``clk_ctl`` 136.7 ps (420 ps), ``axi_clk``
27.4 ps (30 ps), hold buffers 7.2 points, SLVT 24.7 points and drop 1.17
points. The setup margin fell by 6 ps because the repair after routing no
longer resizes thousands of cells that already met timing (ECO record). The
own checks, the hand-off views and their checks (``make handoff``, ``make
-k handoff-checks``: the models within 2.9 ps of flat timing on the
optimistic side at every port group) and the floorplan check on the placed
design pass on the same layout. Power and drop rest on the typical-only SRAM
views and the macro budgets, so both are estimates.

Release run on commit e1efed6
-----------------------------

The final layout was rebuilt by ``make final`` from commit e1efed6 and
judged by ``signoff run signoff/choiseul_pds.toml --record``. The figures
are in ``runs/signoff.csv``.

Earlier whole runs on the same floorplan failed on the static drop (10.5% on
VDD, 9.2% on VSS, at ``u_sched.u_ram_b``), on one slew of 343 ps at a hold
buffer added by the ECO round, and, once the grid was made denser, on 2808
V6 spacing errors in the new macro straps' via arrays. The drop was found by
solving the same grid with the chip's feed points and then with whole M9
straps as sources: 10.5% and 4.1%. Most of it lay in the M7 and M8/M9 mesh,
which carried the macros' 109 mW (sign-off's power run, from their views) over up to 21.6 um of M7 and from
feed points 43.2 um apart. M5 and M6 straps now repeat every 5.4 um, M7 and
M8 every 10.8 um and M9 every 21.6 um, and the macros get M6 straps of their
own. The ECO round now repairs slews after its hold buffers, and the macro
grid's M6 to M7 vias use the core grid's cut pitch.

::

  PASS  slack        36 of 36 items passed, 402 s
  PASS  electrical   13 of 13 items passed, 398 s
  PASS  drc          3 of 3 items passed, 613 s
  PASS  routing      5 of 5 items passed, 638 s
  PASS  ir           2 of 2 items passed, 698 s
  PASS  clocks       16 of 16 items passed, 802 s
  SIGNOFF PASS choiseul_pds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==========  ==========  ==========
Figure              SS          TT          FF
==================  ==========  ==========  ==========
setup, func (ps)    +72.5       +232.6      +296.3
hold, func (ps)     +18.3       +14.2       +4.8
setup, shift (ps)   +6473.6     +6627.4     +6709.2
hold, shift (ps)    +14.9       +11.6       +4.8
==================  ==========  ==========  ==========

=================================  =====================  ==================
Figure                             Before (grid, ECO)     This run
=================================  =====================  ==================
static drop, VDD                   10.46%                 1.04% (7.3 mV)
worst slew                         343 ps                 within 320 ps
V6 spacing errors                  0 (old grid)           0
power (estimate)                   121 mW                 121 mW
=================================  =====================  ==================

Power and drop rest on the typical-only SRAM views and the macro budgets, so
both are estimates. The own checks on the same database (``make checks``):
scan shift through 16 chains of 669 to 670 flops, the four-state simulation,
hold buffers 4.17% of cell area, no SLVT cells, utilization 55.6%, and the
clock report (core flops 309.7 to 343.4 ps, skew 33.8 ps, ``clk_ctl`` 333.1
to 334.7 ps, ``axi_clk`` +4.6 ps from the mean at the AXI registers) all
pass.
