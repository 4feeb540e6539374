ECO on the routed design
========================

``make eco`` times the routed design on extracted wires at both corners,
with the functional constraints and ``scan_en`` left free as in the rest of
layout, and runs one repair round where setup or hold misses. The repair of
the earlier stages works on estimated wires, and the estimates were off in
the early direction on the shortest paths. On the copy with the spaced
macros (``runs/stacked_macros.rst``) the routed design missed hold::

  ECO routed design: setup 96.0 ps (TNS 0.0), hold -43.9 ps (TNS -2024.8)

The worst endpoints were scan inputs and scan enables of the control port's
registers, scan inputs in the core, and write data pins of the retransmit
descriptor macros::

  u_axi_ctl.write_addr_q[7]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  327.16  283.30  -43.86 (VIOLATED)
  u_axi_ctl.write_addr_q[5]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_R)  325.44  292.30  -33.14 (VIOLATED)
  u_tcp_state.mid_row[150]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  273.83  247.59  -26.25 (VIOLATED)
  u_rtx_store.u_ram0.u_macro/wd_in[2] (fakeram_256x64)  179.97  160.97  -19.00 (VIOLATED)

The round takes the fillers out, repairs between the start and end of an
incremental global route, routes the changed nets in detail and fills the
rows again. The router's repair sizes every cell at once before detailed
routing, so the round changed far more than the failing paths (186 buffers
added, 340 removed, 21,198 cells resized), and gave back setup slack:

===========================  ===========  ===========  =================
Design                       setup (ps)   hold (ps)    router markers
===========================  ===========  ===========  =================
Routed                       +96.0        -43.9        0
After the ECO round          +34.2        +8.0         0
===========================  ===========  ===========  =================

The round took under a minute. On the floorplan with abutting macros the
stage stops at the extraction of the routed design, since the
route has two shorts there.
