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

SLVT above the leaves
---------------------

The release's clock report left little room, with core flops from 309.7 to
343.4 ps against the 350 ps limit. SLVT buffers are faster than LVT, and the
tree holds few cells above its leaves, so we tried them there first. On the release's tree
database (estimated wires, as judged at the tree step), swapping the tree's
cells to SLVT gave:

==========================================  =======  ========  ======
Cells made SLVT (run ``cts-slvt-trial``)    cells    clk max   skew
==========================================  =======  ========  ======
None, as built                              0        351.0     32.2
Buffers above the leaves, trunk included    148      312.5     34.7
Those and the clock gates                   392      307.4     42.6
Every clock cell                            925      298.9     41.3
==========================================  =======  ========  ======

The gates add little for 244 more cells and 8 ps of skew, and the leaf
buffers less still, so only the buffers above the leaves are SLVT. The root
and the trunk are placed as SLVT cells, and the tree builder still builds
with the LVT list. After the builder, every tree buffer that drives no
register takes the SLVT cell of its size.

In the first build the SLVT views were read from the floorplan on.
Placement's last timing repair applies no list of barred cells, and it
swapped 1,266 logic cells to SLVT. The views are now read from the tree
step on, and the later repairs bar SLVT, so the layout holds only the tree's
187 SLVT cells. The control clock needed one padding buffer after the mux
instead of five, since the divider's branch got faster along with the core.

The rebuilt layout then failed sign-off's electrical check at one port,
``rtx_data[22]``, whose input buffer was removed during placement. The
release's placement had kept it, but the SLVT layouts and the longer list of
barred cells are new inputs to placement, whose repairs then came out
slightly differently. After the tree, every input port
that drives logic without a buffer now gets one again, kept from later
repairs. In this layout that was ``rtx_data[22]``, five ``scan_in`` ports and
``test_mode``. The buffers of the test bypass and of the control clock's
padding are now kept from the repairs as well. Their ``set_dont_touch`` had
matched nothing, since the buffer insertion appends a number to the given
name. The figures of the stages came out the same.

We did not try moving the clock gates to their trunk nodes, since the SLVT
tree alone met the targets with room.

Margins on the final layout of run ``eco-targeted`` (own clock report,
slow corner, extracted wires, derates off; hold from sign-off with
``--only slack,electrical``, which passed):

===================================  ===========  ===========  ===========
Target                               Release      This branch  Margin left
===================================  ===========  ===========  ===========
``clk`` insertion, at most 350 ps    343.4        289.7        60.3 ps
Skew at core flops, at most 80 ps    33.8         29.8         50.2 ps
``clk_ctl`` insertion, at most 420   334.7        271.1        148.9 ps
``axi_clk`` from the AXI registers   +4.6         -0.4         29.6 ps
Hold buffers, under 10% of area      4.17%        2.80%        7.20 points
SLVT cells, at most 25%              0%           0.35%        24.65 points
Hold at sign-off, FF                 +4.8         +8.4         8.4 ps
Setup at sign-off, func SS           +72.5        +63.0        63.0 ps
===================================  ===========  ===========  ===========

Core flops now lie between 259.9 and 289.7 ps, and the 187 SLVT cells are
the root, four trunk buffers and 182 tree buffers. The figures of the first
sign-off run on the SLVT tree, before the port buffer was restored, were
setup +74.7 ps and hold +9.0 ps (run ``slvt-signoff-1``).
