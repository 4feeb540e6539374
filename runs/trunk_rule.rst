Trunk rule
==========

The plan asks for a double-width, double-spacing rule on the trunk and on
every level of the tree above the leaf buffers. ASAP7's technology LEF
allows only listed widths on each layer, and none of them is twice the least
width::

  M6, M7:  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544
  M4, M5:  WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 ...

With ``create_ndr -width *2 -spacing *2`` the router wrote nearly all of the
ruled wire at the least width and without the rule's spacing: 8374 um of ruled wire was written as taper
(``tools/README.rst``, Log excerpts).

The clock tree's estimates had also counted on the wider wire: the mean
arrival at the core flops was 335 ps with the double-width rule and 351 ps
with the rule that is actually built, both on estimated wires.

The rule is now double spacing at the least width (``create_ndr -spacing
*2``). It holds everywhere but at the pins, where 43 um is written as taper.

==============================  =================  ======================
Rule                            taper wire (um)    nets under the rule
==============================  =================  ======================
double width, double spacing    8374               233
double spacing                  43                 233
==============================  =================  ======================

The next legal width on M6 and M7 is five times the least (0.16 um), with
0.072 um of spacing. We did not try it on the trunk, since the trunk's wire
delay is small next to its buffers' (about 5 of 27 ps a stage).
