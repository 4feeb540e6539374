Fixed pins
==========

Up to release 1.0 the floorplan step placed the pins by edge group, and the
flow placed them again within their groups after the first global
placement, so any change of netlist or floorplan could move them. From
release 1.1 on, every signal pin is fixed in the floorplan step at the
layer, position and size that the release 1.0 abstract gives it.

How the pins are fixed
----------------------

``flow/pin_table.py`` read the LEF that ``make handoff`` wrote from a clean
clone of commit bda818e (release 1.0) and wrote ``flow/pins.csv``, one line
a pin with its layer and box in um, with the source named in its header.
``flow/pins.tcl`` still sets the edge groups, which placed the pins in the
first place, and then places each pin from the table. The pins are then no
longer free, so the flow's later pin placement finds none to place::

  Number of I/O             0

Two checks hold the table:

* the floorplan check (``make check-floorplan``, in CI) on the placed
  design: every signal pin has one shape, on the table's layer and at its
  box, and the table names no pin that the design lacks. Its failing case
  moves ``ack_valid`` to the north edge and is caught as
  ``pin table: ack_valid is on M4 at (127.143 196.476 127.167 196.560), not
  on M4 at (0.000 97.536 0.084 97.560)``.
* the abstract check of ``make handoff-checks`` on the LEF, with the same
  rule. Its failing case moves ``ack_valid`` in a copy of the LEF and is
  caught as ``FAIL table: ack_valid is on M4 at ...``.

Fixed pins against release 1.0
------------------------------

The pins of release 1.0 were placed by the flow after its first global
placement, and the table holds exactly those positions, so the fixed pins
change no pin. They change the order of the flow: the global placement now
starts from the final pins, where in 1.0 the pins were moved between the
first and the second placement. We rebuilt the layout with the fixed pins
alone (commit 9712346, run ``pins-fixed``) and judged it against the release
build with ``make port-timing`` (slow corner; placement on its estimates
with ideal clocks, global route on routes built again with the flow's
settings and the tree; both on the platform's wire values, which the script
read before the fitted values of the run record "Wire estimates before
routing" came in).

========================================  ===========  ==========
Figure                                    release 1.0  pins-fixed
========================================  ===========  ==========
Half-perimeter wire length, placed (um)   563,173      573,319
Global-route wire length (um)             758,677      760,216
Setup at global route, worst (ps)         +58.0        +42.0
Setup after routing, extracted (ps)       +58.5        +53.5
========================================  ===========  ==========

Worst setup at global route, by edge, at the port registers (ps), on
the paths from the registers that the inputs load and on those into the
registers that drive the outputs:

=====  ================  ==================  ===============  =================
Edge   From inputs, 1.0  From inputs, fixed  To outputs, 1.0  To outputs, fixed
=====  ================  ==================  ===============  =================
West   +56.0             +82.1               +83.9            +83.0
North  +183.8            +159.9              +92.6            +97.0
East   +150.5            +156.2              +76.4            +45.2
South  +56.0             +35.8               +155.7           +93.7
=====  ================  ==================  ===============  =================

The port paths themselves (input to register, register to output) keep
at least 45 ps at global route (``tx_ready`` into the east registers of
``pins-fixed``, 76 ps in release 1.0). The changes at the port
registers go both ways, up to 31 ps. The pins are the same, so they most
likely come from the placement of the logic behind them, which now starts
from the final pins. We did not trace them path by path. The routed design
of ``pins-fixed`` met setup by 53.5 ps and hold after the ECO round. The
release 1.1 layout is compared at the same points below.

Release 1.1 against release 1.0
-------------------------------

The layout of release 1.1 (commit 35fc76e, run signoff-35fc76e) has the
fixed pins, the fanout limit, the fitted wire values and the abort start
made exact. ``make port-timing`` compared it with the release 1.0 build,
both timed with the fitted wire values. Worst setup at global route at
the port registers, by edge, as above (ps):

=====  ================  ================  ===============  ===============
Edge   From inputs, 1.0  From inputs, 1.1  To outputs, 1.0  To outputs, 1.1
=====  ================  ================  ===============  ===============
West   +59.4             +121.9            +84.1            +121.9
North  +192.9            +184.3            +93.1            +108.3
East   +160.9            +197.3            +84.6            +85.2
South  +55.9             +60.6             +156.2           +189.8
=====  ================  ================  ===============  ===============

The paths from the input ports to their registers keep at least 84 ps at
global route in both (east, +84.6 and +85.2 ps). The
global-route wire length is 761,008 um for release 1.0 and 761,965 um for
release 1.1, and the half-perimeter wire length after placement 563,173
and 563,621 um.

