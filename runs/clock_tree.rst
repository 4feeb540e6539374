Clock tree
==========

The core clock enters at the southwest corner and its farthest sinks, the
staging macros and the framer, lie about 425 um of Manhattan wire away in the
northeast. We built the tree in a series of runs on the same placement, each
judged by the own clock report (slow corner, derates off, wires estimated
from the placement) before any routing. All figures are in ps.

Stock tree
----------

The router's own tree builder, from the clk pin with no settings of ours,
balanced 10,722 sinks well but late, and put the divider on a leaf like any
register, so the control clock started after a full core insertion delay.
It reported a latency of 384.0 to 405.4 ps, a skew of 21.5 ps and a largest
slew of 45.0 ps at a register.

Trunk with its own trees
------------------------

A trunk of five buffers from the pin toward the northeast corner, with a tap
buffer at each node and the sinks moved to the nearest tap, and the tree
builder given the tap nets and the clock gates' output nets as separate
trees. Each tree came out balanced in itself (2 to 6 ps), but the builder
does not balance separate trees against each other, nor a gate's tree
against the tree that feeds the gate. Skew at the core flops was 283 ps.

Trunk in one balanced tree
--------------------------

The trunk buffers were kept fixed and the builder ran on the whole clock. It
then grows a tree under every trunk node and balances all of them from the
pin, the trunk's delay included. The divider was still treated as a
register, so the control clock came out at 617 ps.

We then took the divider and the mux's test input off the clock while the
tree is built and put them back on the output of the first buffer after the
pin, dropped the tap buffers (the trunk nets feed their trees directly) and
went from five trunk nodes to four. The latest registers were now those
behind large clock gates: the worst path ran through an ``ICGx1`` with 208
flops behind it (35 ps in the gate, 75 ps in its tree). Gates with more than
17 registers were made ``ICGx4`` (LVT), and the root buffer ``BUFx12f``,
whose smaller input the port's driver reaches faster.

======================================  ========  ========  ======  ==========
Run                                     clk min   clk max   skew    clk_ctl
======================================  ========  ========  ======  ==========
Stock tree                              380.3     404.6     24.3    655
Trunk, taps as separate trees           212.2     495.3     283.1   269
Trunk fixed, one balanced tree          329.6     365.4     35.9    617
Divider off, no taps, four nodes        324.1     357.8     33.7    (off)
Large gates ``ICGx4``                   307.4     343.3     35.9    (off)
Root ``BUFx12f``                        301.9     337.4     35.5    (off)
======================================  ========  ========  ======  ==========

SRAMs, divider and control clock
--------------------------------

The first version hung each SRAM's clock pin on the net that feeds its
nearest leaf buffer. Some of those nets lay behind clock gates, which would
have gated the macros (``u_task_in`` slots 1 and 2 and ``u_staging.u_ram0``
were hung so), and the 25 fF pins slowed the nets they joined: skew rose to
105 ps and the latest flop to 411 ps. The control clock's tree had also
been delayed by 184 ps by the builder, which had judged it early
while the divider was off the clock. Now each macro gets a buffer of its own,
fed two levels above the nearest ungated leaf buffer, the builder is told not
to delay a tree for hold against another, and buffers after the control clock
mux pad that tree to the core's mean arrival.

Hold then failed by 247 ps at one endpoint, ``u_clk_rst.restart_q[0]/SI``,
the next flop of the divider's scan chain, clocked about 300 ps after the
divider. The timing repair does not pad a net that also carries a clock, so
that load now gets a buffer of its own first, and the repair pads it.

=============================================  =======  ======  ======  =======  ========
Run (after the tree and its timing repair)     clk max  skew    hold    setup    axi_clk
=============================================  =======  ======  ======  =======  ========
SRAMs on leaf parents, gated ones too          410.8    104.6   -245.1  +27.8    +4.7
SRAMs on own ungated buffers, clk_ctl padded   341.8    33.6    -246.7  +27.1    +4.5
Divider's scan load on its own buffer          341.8    33.6    +9.9    +37.3    +4.5
=============================================  =======  ======  ======  =======  ========

The macros now see their clock 10 to 35 ps ahead of the flops around them,
and ``clk_ctl`` lands within 10 ps of the core's mean arrival with four
``BUFx4f`` after the mux.

Test bypass
-----------

The first whole sign-off run missed hold in scan shift only, by 12 ps at the
typical corner and 28 ps at the fast one, on paths from ``clk_ctl``
registers of the control port to ``clk`` registers::

  hold/shift/FF fail -0.027915 ns (at least 0), u_axi_ctl.rresp_q[0]$_SDFFE_PP0P_/QN
    to u_axi_ctl.write_resp_q[1]$_SDFFE_PP0P_/SI; 34 of 23300 endpoints miss, by 0.2975 ns in all

In shift mode the control clock mux passes ``clk`` from its bypass input,
which sat on the root, so the control clock skipped the divider's
clock-to-output and reached its registers about 110 ps before the core's at
the slow corner (209 against 320 ps). The flow never sees this, since it
times the functional mode alone. The bypass input now hangs on a chain of
``BUFx2`` from the root that matches the divider's delay at the mux (five
buffers, within 1 ps). A first try put it on the nearest net of the tree by
arrival, a trunk net 150 um away: the trunk carried the extra wire and the
latest core flop moved from 339.6 to 353.7 ps.
