ECO on the routed design
========================

``make eco`` times the routed design on extracted wires at both corners,
with the functional constraints and ``scan_en`` left free as in the rest of
layout. Where endpoints miss setup or the hold target of 10 ps, or nets
break a slew or capacitance limit, a repair round works on those and on
nothing else. At most two rounds are run, and each prints how many cells it
touched.

Cause of the hold gap
---------------------

The first version of the stage reported the routed design 44 to 58 ps short
of hold, at scan inputs and scan enables of the control port's registers and
at write data pins of the descriptor and task macros, and its repair round
resized thousands of cells. We rebuilt the layout of commit 8091dfc and timed
the same routed database three ways:

=========================================================  ==========  =========
Timing of the routed design (run ``eco-nowire``)           setup (ps)  hold (ps)
=========================================================  ==========  =========
Global-route estimate, after the repair at global route    +37.0       +10.0
Extraction as the old stage read it                        +96.5       -57.6
Extraction written to SPEF and read for each corner        +45.0       +5.6
=========================================================  ==========  =========

Most of the gap was not in the wires. The router's extraction keeps its
result for ``write_spef``, so the old stage timed a design with no wire
parasitics at all, and the timer said so once in the stage's log (quoted
in ``tools/README.rst``, Log excerpts).

Without wire delay the tree's branches shift against each other. The worst
path, from ``u_clk_rst.u_div_sync.u_sync.sync_q`` to
``u_axi_ctl.write_data_q[24]/SI``, read -57.6 ps at the slow corner, where the
capture clock reached its register at 310 ps. With the wires read it is
+14.8 ps, at the fast corner. The stage
also globbed a second release of the fast RVT library of simple gates
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``), whose delays replaced those
that the flow uses. The stage now reads the flow's own library files and
reads the SPEF once for each corner.

With the wires read, the step from the global-route estimate to the
extraction costs 4.4 ps of hold. Scan input paths move by 2 ps at most,
mostly in the capture clock. The large part is at the task macros' write
data: one ``INVx5`` drives the same bit into the four slot macros (42 fF),
and the estimate puts 49.1 ps of wire on the way to slot 2 where the
extraction finds 22.2 ps, at the fast corner::

  u_task_in.u_ram_slot2.u_macro/wd_in[99]   estimate +24.4 ps   extracted +6.9 ps

The hold margin of 10 ps at the tree and global route covers that step at
the worst endpoint, so the routed design meets hold before any repair.

The old round, run on the same database, resized 5,320 cells and added no
buffer. Read with wires, it moved setup from +45.0 to +58.5 ps and left the
worst hold at +5.6 ps, because the endpoints that it mended had missed only
without wires.

Repair of failing endpoints
---------------------------

The router's plain ``repair_timing -hold`` sizes cells across the design
and pads hold ends that already meet the margin. We ran it in a separate
session on the routed database of ``eco-nowire``, with the fillers removed
and 11 endpoints under 10 ps. It added 1,857 hold buffers and resized 550
cells. With the router's options that keep it to the failing paths
(``ECO_TOOL_ARGS``, see the tool notes), the same call added 8 buffers and
resized 3 cells, and the stage built on it lifted hold to +10.1 ps (run
``eco-few-cells``). Cells that the round leaves alone are locked while the
new ones are legalized, and only the changed nets are routed again.

On the final layout of this branch, with the SLVT tree, the stage printed
(run ``eco-targeted``)::

  ECO routed design: setup 49.3 ps (TNS 0.0), hold 7.0 ps (TNS 0.0)
  ECO round 1: 0 endpoints miss setup, 23 miss the hold target of 10 ps, 0 nets break a limit
  ECO round 1: 27 cells added, 0 resized, 0 removed
  ECO after round 1: setup 49.4 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
  ECO round 2: 0 endpoints miss setup, 0 miss the hold target of 10 ps, 0 nets break a limit

The round left no slew or capacitance violation, and with its detailed
routing it takes about a minute. The repair of broken limits is in the
round but was not needed in any run, so it is untested.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     Old stage       This branch
=========================================  ==============  ==============
Routed setup, as the stage reads it (ps)   +96.5           +49.3
Routed hold, as the stage reads it (ps)    -57.6           +7.0
Routed setup, wires read (ps)              +45.0           +49.3
Routed hold, wires read (ps)               +5.6            +7.0
Setup after the ECO, wires read (ps)       +58.5           +49.4
Hold after the ECO, wires read (ps)        +5.6            +10.1
Cells resized by the ECO                   5,320           0
Buffers added by the ECO                   0               27
Sign-off setup, func SS (ps)               +72.5           +63.0
Sign-off hold, FF (ps)                     +4.8            +8.4
=========================================  ==============  ==============

The old stage's layout figures come from the layout of commit 8091dfc (run
``eco-nowire``), its sign-off figures from the release record. The new ones
come from the SLVT tree of this branch (run ``eco-targeted``, sign-off with
``--only slack,electrical``), so the routed figures differ by the tree as
well. The setup that the old round won came from resizing paths that met,
which a repair after routing must not do.

Open points
-----------

- The estimate of the task macros' write data nets was about twice the
  extracted wire delay. The wire values before routing are now fitted to
  the extraction (run record "Wire estimates before routing"). On the
  rebuilt layout the wire to slot 2 reads 64.2 ps at placement, 50.8 ps at
  global route and 44.6 ps extracted, where the platform's values gave 89.2,
  41.0 and 41.2 ps on the layout of release 1.0.
- Two rounds are the limit. A round that leaves endpoints under the target
  is reported, but the stage does not stop on it.
