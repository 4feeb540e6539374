Fanout limit
============

Sign-off of release 1.0 noted that neither Liberty nor the constraints
limit fanout, and its second worst setup path at SS passed an OR2x6 that
drove 45 loads. Both modes' constraints now set a fanout limit of 32
(``set_max_fanout 32``), the sign-off configuration requires it, and the
electrical check holds every net to it.

Where the limit is met
----------------------

The first build read the limit from synthesis on (commit 396e43a, run
``fanout-synthesis``). Synthesis then built its own buffer trees, without
placement, and grew from 45,608 to 46,525 cells. The tree builder also
takes the limit, so its leaves drove at most 32 pins where they drove up to
64 before, and the tree step now copies each clock gate to groups of at most
32 registers (233 copies, against 169 with groups of 40). Setup at global
route fell from +58.0 to +22.4 ps. Its worst path ran through the framer's
CRC, from ``u_framer.pull_keep[1]`` to
``u_framer.u_crc.stage_contribution[24]``, launched 63 ps later than it was
captured.

We then gave synthesis the constraints without the fanout limit (commit
32c5465, run ``fanout-layout``), and left the limit to the layout's repair,
which buffers each net by the placement of its loads. Synthesis gave
45,624 cells, with 356 nets over 32 loads (``scan_en``, ``clk`` and the
wide selects among them). Placement's repair brought those to the limit,
and none was over it after the tree, global route and the ECO round::

  ECO electrical: 0 slew, 0 capacitance and 0 fanout violations

=====================================  ===========  ==========  ================  =============
Figure                                 release 1.0  pins-fixed  fanout-synthesis  fanout-layout
=====================================  ===========  ==========  ================  =============
Cells at synthesis                     45,608       45,608      46,525            45,624
Clock gate copies                      169          169         233               233
Setup at global route (ps)             +58.0        +42.0       +22.4             +57.3
Hold at global route (ps)              +10.0        +10.0       +10.0             +10.1
Setup after routing, extracted (ps)    +58.5        +53.5       +40.8             +73.3
Hold after routing, extracted (ps)     +8.8         +8.7        +4.2              +5.8
ECO hold cells added                   10           10          10                18
Global-route wire length (um)          758,677      760,216                       758,276
=====================================  ===========  ==========  ================  =============

Sign-off's slack, electrical and sdc checks on the ``fanout-layout``
layout passed in both modes at SS, TT and FF, with setup +72.4 ps and hold
+9.2 ps, and found no pin over the limit::

  electrical: fanout/func/SS  0 pins over; worst _056364_/Y 32 (at most 32)

Every build carries the fixed pins but release 1.0. The wire length of
``fanout-synthesis`` was not recorded. The release 1.1 figures after
sign-off are in the run record "Whole sign-off runs", section Release 1.1
layout.

Not checked
-----------

* Synthesis with a higher limit than layout (for example 64) was not tried.
* The limit also binds the clock nets, which the sign-off check times with
  the rest. The effect of the 32-pin leaves on skew was measured on the
  ``fanout-synthesis`` layout only: 36.6 ps at the core flops, against 38.9
  ps for ``pins-fixed``.
