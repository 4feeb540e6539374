Global route
============

Detailed routing starts only from a global route that the judge in
``flow/global_route_judge.tcl`` accepts: no edge short of tracks (the router
stops on such an edge by itself), setup no worse than -10 ps and hold no
worse than -5 ps on the global routes' estimates, after the flow's repair at
that stage. The judge also counts the tracks that the routes take from the
router's reserve, which the platform sets at a quarter of each layer.

With the platform's reserve, 34 gcell edges ended one or two tracks into it,
all in one column at x = 132.2 um, from the pin strip below the task macros
(y = 0 to 2.3 um) up the pin column of task slot 2, whose pins face east
there. The router put the tightest area at (130.0, 0.0) to (132.2, 2.3) um,
at 98% of what detailed routing can fill (the messages are in
``tools/README.rst``, Log excerpts).

===========================  =================  ============  ===========
Reserve on M2 to M7          edges in reserve   setup (ps)    hold (ps)
===========================  =================  ============  ===========
25% (platform)               34                 +22.5         +10.4
20%                          6                  +22.4         +10.1
15%                          7                  +22.5         +10.1
===========================  =================  ============  ===========

We keep 20% (``flow/global_route.tcl``). Usage is 19% of the derated tracks
over the die, so the rest of the block is far from the limit, and detailed
routing finished these columns without a marker in every run since.
