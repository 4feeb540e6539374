Stacked macros
==============

Four pairs of macros stand stacked with no gap between them: the TCP state
macros on the west edge, the two stacks of retransmit descriptor macros and
the session state macros. Detailed routing left eight markers, all on M4 at
the foot of the upper macro of each pair::

  Violations left: 4 Metal Spacing on M4, 4 Short on M4.
    3 at ( 99.60 152.40 ) - ( 99.67 152.47 ): pins or wires hemmed in by obstructions or supply wires
    3 at ( 197.76 44.16 ) - ( 197.83 44.23 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 18.86 110.40 ) - ( 18.88 110.45 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 58.88 152.40 ) - ( 58.90 152.45 ): pins or wires hemmed in by obstructions or supply wires

Each marker is on the net of ``rd_out[0]`` of an upper macro. That pin is a
0.024 um square on M4, 0.048 um above the macro's lower edge and 0.024 um
west of the macro's own VSS bar. Below it lies the lower macro's
obstruction, so the wire into the pin has no room for its end, and on
``u_rtx_store.u_ram2`` and ``u_sched.u_ram_a`` it touches the VSS bar. Two
more rounds of detailed routing, with vias allowed inside pins on M4 and M5
and with wires off the tracks, left the same eight markers, and the router
advised giving the pins there room (``tools/README.rst``, Log excerpts).

The two shorts also stop extraction of the routed design, so on
this floorplan the ECO stage, the final database and everything after it
cannot be built.

Fix
---

A gap of 0.48 um (ten M4 tracks) between the macros of each stack, made by
moving the lower macro of each west and northwest stack down and the upper
session state macro up. The macros flush with the core's edges stay there,
and the keep-out and orientation rules of the floorplan check still hold.
This is ``stack_gap`` in ``flow/floorplan.tcl``.

=====================================  ================  ==========================
Floorplan                              router markers    extraction of the route
=====================================  ================  ==========================
Stacked macros abutting                8 (4 shorts)      refused
0.48 um between stacked macros         0                 clean
=====================================  ================  ==========================

