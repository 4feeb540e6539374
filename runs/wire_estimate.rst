Wire estimates before routing
=============================

Placement, the clock tree step and global route time the design on
estimated wires, and their repairs size and pad it on those figures. We
compared each estimate with the extraction of the routed design, found
where they part, and fitted new wire values to the extraction. The values
are in ``flow/wire_rc.tcl``, which ``make wire-rc`` writes from a routed
database, and the flow reads them through ``LAYER_PARASITICS_FILE``.

Two runs are compared below:

- ``wire-platform`` is the layout of ``d3dee5b`` with the platform's values
  (``setRC.tcl`` and, in the tree step, the clock value of M5).
- ``wire-fitted`` is the layout rebuilt from the floorplan with the values
  fitted to ``wire-platform`` (commit ``e33e49d``).

The figures come from ``make wire-rc`` and ``make wire-estimate`` on each
run's databases. For ``wire-platform`` both were given the platform's
values (``WIRE_RC`` of the measurement and ``ESTIMATE_RC`` pointing at
``setRC.tcl``), and its stage databases were kept from its own build.

Cause
-----

The routed length of a net is close to its estimated tree. Over 57,868
signal nets of ``wire-platform`` the routed wire was 1.005 times the tree,
and 1.01 times on nets over 20 um. The task slots' write-data net of
``wd_in[99]`` has one ``INVx5`` at (118, 5) um and its four macro pins at
y = 70 um, from x = 76 to 157 um. Its tree is 146.4 um long and the router
used 149.0 um, 81 um on M6 and 65 um on M7. The topology is therefore not
the cause.

The resistance per um is. The placement estimate gives every net the same
32.3 ohm/um, close to M2 and M3. Long nets, which carry the wire delay, are
routed mostly on M4 to M7 at 12 to 19 ohm/um. Per um of tree, the extraction
gives:

==============  ======  ==========  ===========
Tree (um)       Nets    R (ohm/um)  C (fF/um)
==============  ======  ==========  ===========
0 to 5          38,489  82.2        0.169
5 to 10         5,589   51.1        0.166
10 to 20        4,647   40.2        0.168
20 to 40        4,616   34.1        0.168
40 to 80        3,377   29.0        0.166
80 to 160       1,111   21.7        0.164
160 and more    39      19.4        0.152
==============  ======  ==========  ===========

Short nets have more resistance per um because vias and pin access weigh
more. Their wire delay is a fraction of a ps.

The global-route estimate takes each layer's values on the guides. The
platform's resistance of M2, M3 and M4 is 56%, 16% and 13% above the
extraction's, which matters where the guides put a net on low layers and
the router does not. The worst hold endpoint of ``wire-platform``
(``u_elig.g_group[10].g_kept.pend[15][2]$_SDFF_PP0_/SI``) is fed from
``scan_in[5]`` through a buffer 69 um from the pin. The guides put 56 um of
that net on M2, and the router used M4. Its input slew at the buffer read
35 ps on the global routes and 26 ps extracted, and the buffer's delay
46.8 ps against 33.9 ps. The endpoint read +19.6 ps of hold at global
route and +8.8 ps extracted.

=====================  ==============  =================  ==================
Net (wire-platform)    Source          R (ohm)            C (fF)
=====================  ==============  =================  ==================
write data wd_in[99]   placement       4,796              25.4
                       global route    2,185              24.5
                       extraction      2,081              26.3
scan_in[5]             placement       2,262              12.0
                       global route    2,998              11.4
                       extraction      1,335              7.8
=====================  ==============  =================  ==================

At the late arrival the wire to slot 2's ``wd_in[99]`` read 89.2 ps at
placement, 41.0 ps at global route and 41.2 ps extracted. On this layout
the global-route estimate of the net is close to the extraction, unlike the
one in the ECO record, but the placement estimate is still over twice the
extraction.

Clock nets follow the layer values, because the router prices them by the
layers that they will be routed on. Clock latency at the 10,836 register
and macro clock pins read 8.8 ps later than extracted on the placement
estimate and 13.1 ps later on the global routes (means, with a standard
deviation of 2.4 and 2.3 ps).

Values
------

The resistance of the extraction is linear in the routed length of each
layer and the vias of each cut layer. A least-squares fit over the 57,921
signal nets of ``wire-platform`` reproduces it within 0.4% for 90% of the
nets, and gives the rules' resistance. Capacitance depends on the
neighbours as well: the per-layer fit has a median error of -4% and 90% of
the nets fall within -35% to +33%.

======  ==================  ==================  =================  =================  ===========
Layer   Platform (ohm/um)   Fitted (ohm/um)     Platform (fF/um)   Fitted (fF/um)     Routed
======  ==================  ==================  =================  =================  ===========
M2      46.2                29.7                0.185              0.199              11.0%
M3      36.3                31.3                0.154              0.156              22.2%
M4      20.3                18.0                0.189              0.170              18.1%
M5      19.3                19.0                0.172              0.157              20.3%
M6      11.9                11.9                0.176              0.162              18.9%
M7      12.5                12.5                0.147              0.161              9.5%
======  ==================  ==================  =================  =================  ===========

The fitted vias are 17.0 to 17.1 ohm on V1 to V3, 11.6 and 11.4 ohm on V4
and V5, and 8.0 ohm on V6, each within 4% of the platform's. M1, V7 and V8
carry no routing and keep the platform's values.

For the placement estimate we took the resistance and capacitance per um of
tree through the origin over the 9,143 signal nets of 20 um or more:
25.6 ohm/um and 0.165 fF/um. Shorter nets read too little resistance at
this value, but their wire delay is small. The clock value, 38.9 ohm/um and
0.148 fF/um over 502 clock nets, is kept for tools that read it. The
router ignores it.

The trunk rule's double spacing gives clock wires on M4 to M7 11% to 21%
less capacitance per um than signal wires. A layer value serves every net,
so the clock latency estimate stays late (below).

The flow reads the file through ``LAYER_PARASITICS_FILE``, which the
flow's loading step sources before every stage script. ``SET_RC_TCL`` is
set by the platform but read by none of the flow's scripts. The flow's
detailed placement step sources the platform's ``setRC.tcl`` by itself,
but it only reports there and repairs nothing. The placement report, the
ECO stage and the clock report source ``flow/wire_rc.tcl`` as well. The ECO
stage times on the extraction, so its estimates touch only the nets that a
repair round changes.

Before and after
----------------

The fit on ``wire-fitted`` gives the values in use again within 6%
(``make check-wire-rc``). Its largest step is the clock resistance (-5.8%),
and every layer resistance is within 0.1%. The check fails when the
platform's M2 resistance is put back (``make check-wire-rc-fails``).

Wire delay to every load of a signal net with 10 um or more of routed wire,
on each run's routed netlist, estimate less extraction at the late arrival
(ps, mean and rms):

=============  =====================  =====================  =====================  =====================
Routed (um)    Placement, platform    Placement, fitted      Global route, plat.    Global route, fitted
=============  =====================  =====================  =====================  =====================
10 to 20       -0.27 (0.62)           -0.52 (0.84)           +0.14 (0.51)           +0.01 (0.47)
20 to 40       -0.65 (1.88)           -1.22 (2.04)           +0.92 (2.30)           +0.26 (1.64)
40 to 80       +0.71 (3.56)           -1.23 (3.57)           +1.25 (3.59)           +0.50 (3.57)
80 to 160      +5.20 (10.74)          +1.08 (5.80)           +2.18 (5.09)           +0.97 (4.58)
160 and more   +34.80 (52.81)         +12.94 (27.55)         -4.58 (14.11)          -2.70 (11.74)
All            +0.47 (4.63)           -0.75 (3.44)           +0.96 (2.99)           +0.35 (2.80)
=============  =====================  =====================  =====================  =====================

The placement estimate now reads nets of 20 to 80 um about 1.2 ps fast on
average, which is on the safe side for hold and costs setup. The write-data
net of ``wd_in[99]`` reads 3,872 ohm at placement, 2,767 ohm at global
route and 2,580 ohm extracted. The wire to slot 2 reads 64.2, 50.8 and
44.6 ps. Slot 0 is now fed through a hold buffer.

The twenty worst endpoints of each run on extracted wires, estimate less
extraction (ps). The stage rows time the stage's own database with the
endpoints of the routed design. Hold at placement is timed with ideal
clocks, as its repair saw it.

=====================  ================  ================  ================  ================
Hold endpoints         Slack, platform   Slack, fitted     Wire, platform    Wire, fitted
=====================  ================  ================  ================  ================
Extracted worst        +8.8              +8.5
Placement              +14.3 (+52.7)     +11.9 (+20.2)     +0.7 (+12.8)      +0.0 (+0.6)
After the tree         +2.6 (+23.0)      +1.6 (+3.5)       +0.7 (+13.2)      +0.0 (+0.6)
Global route           +2.2 (+10.8)      +1.4 (+5.6)       +0.5 (+7.7)       +0.0 (+0.3)
=====================  ================  ================  ================  ================

=====================  ================  ================  ================  ================
Setup endpoints        Slack, platform   Slack, fitted     Wire, platform    Wire, fitted
=====================  ================  ================  ================  ================
Extracted worst        +58.5             +68.0
Placement              +16.2 (+64.5)     +16.8 (+89.2)     +9.1 (+16.1)      +2.8 (+9.9)
After the tree         -6.0 (-24.1)      -11.7 (-57.8)     +6.4 (+26.3)      -1.3 (-7.7)
Global route           -8.5 (-19.4)      -14.9 (-20.4)     +4.3 (+9.0)       +2.0 (+9.8)
Routed, placement      -6.6 (-13.6)      +1.6 (+14.8)      +7.0 (+13.1)      -0.8 (+9.0)
=====================  ================  ================  ================  ================

Each cell gives the mean over the twenty endpoints and, in brackets, the
largest difference. The routed netlist timed on the global routes gives
the same figures as the global-route stage, since detailed routing changes
no cell. For hold it also matches the tree stage on the placement
estimate. The worst hold endpoints of ``wire-fitted`` are scan and port
paths with less than 2 ps of wire, and they are off by their clocks rather
than by their wires. The setup rows after the tree include the repair at
global route, which resized 2,617 cells. On the routed netlist the
placement estimate's setup moved from 6.6 ps pessimistic to 1.6 ps
optimistic.

The global-route estimate still reads setup 14.9 ps worse than extracted
on average, though its wires are within 2.0 ps. On
``u_tcp_state.mid_row[50]$_SDFFE_PP0P_/D`` the wires account for 4.2 ps of
12.8 ps, and most of the rest is in the cells of the 950 ps path. Clock
latency at the clock pins still reads 8.2 ps late on the placement
estimate and 10.8 ps late on the global routes (standard deviation 2.7 and
1.6 ps).

Hold buffers that each stage added (``make wire-estimate``):

============  ==================  ==================
Stage         Platform            Fitted
============  ==================  ==================
Placement     479, 31.5 um2       519, 34.4 um2
Tree          1,572, 102.2 um2    1,610, 104.0 um2
Global route  1,703, 99.7 um2     1,512, 88.5 um2
ECO           10, 0.6 um2         10, 0.6 um2
Total         3,764, 234.0 um2    3,651, 227.5 um2
============  ==================  ==================

At global route, ``wire-platform`` entered with 22 setup misses (worst
-55.3 ps, at a clock gate's enable) and 207 hold misses under the 10 ps
target. ``wire-fitted`` entered with setup met (+21.5 ps) and 115 hold
misses, and so added 191 fewer hold buffers there.

Routed results (standard cell area 8,479.3 and 8,468.4 um2):

=========================================  ==============  ==============
Figure                                     Platform        Fitted
=========================================  ==============  ==============
Global route judge, setup / hold (ps)      +58.0 / +10.0   +57.8 / +10.1
Reserved tracks in use at global route     0               3
Routed setup / hold, extracted (ps)        +58.5 / +8.8    +68.0 / +8.5
After the ECO, setup / hold (ps)           +58.5 / +10.1   +67.9 / +10.3
Sign-off setup / hold (ps)                 +66.6 / +9.6    +75.2 / +9.5
=========================================  ==============  ==============

The platform's routed figures are from its ECO log, its sign-off figures
from the release record. The fitted run's sign-off figures come from
``signoff run --only slack,electrical`` on its final layout, which passed
both groups in 5 minutes 10 s.

The flow from the floorplan to GDS took 2 minutes 30 s on 4 threads with
the fitted values. The stage logs add up to 119 s with the platform's values
and 118 s with the fitted ones: placement 36 and 33 s, tree 33 and 36 s,
global route 20 and 19 s, detailed route 12 s in both.

Open points
-----------

- The routed design still starts 1.5 ps under the hold target of 10 ps,
  and the ECO adds 10 buffers as before. The hold estimate at the worst
  endpoints is now off by clock arrival, not by wire.
- Clock latency stays 8 to 11 ps late in both estimates, because the trunk
  rule's spacing is not in the layer values. It was not corrected.
- The hold buffers fell by 3% only. Most of them are added after the
  tree, where 1,225 endpoints missed the target with the fitted values and
  1,299 with the platform's, so they hardly depend on the wire values.
- No whole sign-off run was made on ``wire-fitted``, only the slack and
  electrical groups. The hand-off views and the own checks were not rebuilt
  on it.
