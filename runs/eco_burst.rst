Burst length ECO (release 1.2)
==============================

Release 1.1 sets F only on the last Data-In PDU of a task, so a read
longer than the session's MaxBurstLength leaves as one sequence, which RFC
7143 does not allow. Release 1.2 ends a sequence at every multiple of 2^k
bytes of the buffer offset, with k from settings bits [43:39] (interface
note, section Sequences). The change is made as a functional ECO on the
routed database of release 1.1: ``make burst`` applies the patches of
``eco/burst`` to a copy of the sources, synthesizes it, patches the routed
database and writes the ECO's own database, DEF, GDS and netlist.

The change
----------

The RTL patch adds 100 registers and renames none. The segmenter keeps the
bytes to the next boundary and the decoded limit on its standby and running
paths (78 flops), and a sequence-end bit in its segment queue and record.
The record to the framer and the descriptor carry that bit (bit 223 and
bit 127), and the DMA request entries and the framer's and retransmit
store's record registers gain one flop each. The scheduler's turn register
keeps settings bits [43:39], which synthesis had dropped as unread in
release 1.1. The synthesis of the patched copy has 46,246 cells against
45,849.

How the stage works
-------------------

No tool computes a functional patch here, so ``flow/functional_patch.py``
finds one from the patched synthesis and the routed database:

#. Both netlists are simulated on the same 3,072 patterns of their
   registers, macro outputs and input ports. An endpoint (a register,
   clock gate or macro input, or an output port) whose values differ, or
   that ``eco/burst/force.txt`` names, changes.
#. For each changed endpoint the patched synthesis's logic cone is walked
   back. A net whose values the routed design already carries (or carries
   inverted) is taken from there, the other cells are copied, and new
   registers are created as scan flops. The endpoint's pin is then moved to
   the new net.
#. ``flow/functional_eco.tcl`` runs the patch on the routed database, places
   each new cell at the mean place of the cells it connects to, hangs each
   new register on the nearest leaf of its own clock or clock gate and puts
   it into that leaf's scan chain, legalizes only new cells, routes the
   touched nets again, and repairs setup, hold, slew, capacitance and fanout
   at global route and on extracted wires. Every cell of the release stays
   locked and held by dont_touch throughout, and the stage fails if one of
   them moved.

Equal values on random patterns are no proof. The equivalence check of
sign-off compares the ECO's netlist with the patched synthesis register by
register, and ``make burst-equiv`` proves the same with the equivalence
checker (tools/README.rst).

Plan and estimate
-----------------

Before the recorded run the patch stage (``make burst-patch``) gave 387
changed endpoints, 1,682 cells to add (100 of them registers), none to
remove, and 2,677 nets to connect or reconnect. A trial of the stage on the
same patch added about 1,080 cells in its repair, mostly buffers on the
copied cones' high-fanout nets, which synthesis leaves to layout. The
configuration's targets come from that: at most 3,000 cells added, none
removed or moved, and at most 4,500 nets rerouted.

The change was judged at global route before each detailed route. In the
recorded build the patch read -434.3 ps of setup on global routes before
repair and +60.4 ps after it, with hold at +10.1 ps and no limit broken.

What failed on the way
----------------------

We first tried the stage on a one-line change of the framer (F or'ed with
the two digest bits). Its patch of 146 cells was proved equal to that
change's synthesis, and on that trial two faults of the stage showed.
The repair legalizes the cells it resizes, and it moved 127 cells of the
release by a site or two although they were held by dont_touch, which the
frozen check reported. The cells of the release are now locked before every
repair and legalization. The router's option that keeps the release's own
repair to few cells also kept this repair from sizing the copied cones: the
routed setup was +4.9 ps with it and +64.7 ps without it, so the stage's
repair leaves it out (tools/tools.mk).

The recorded build is the fifth run of the stage on the burst change:

#. The first patch found changed endpoints and reusable nets by values on
   fair random bits: 251 endpoints, 795 cells. The whole sign-off run
   failed. The equivalence and RTL checks found 210 registers whose next
   state differed from the patched synthesis, and the bench failed on the
   routed netlist at the first PDU cut at a boundary (cycle 65,420 of the
   workload). A count of 24 bits is at most a length of 14 bits on almost
   no fair random pattern, so 134 of those endpoints never differed in
   simulation, and 76 copied cones took nets from the release that agreed
   with the new logic except where a sequence ends. The clock check also
   failed, at 91.0 ps of slew at 32 new registers (limit 60 ps), which had
   been put on leaves up to 44 um from their buffer and up to 32 loads.
#. Copying the whole cone of the 210 registers (2,289 cells, with 1,026
   more from the repair) overfilled the segmenter's corner. Detailed routing
   stopped with 2,718 violations and the run was abandoned.
#. Word patterns (small counts, words of all zeros or ones, sparse and
   dense bits) found all 208 differing endpoints, and no false net was
   reused: the equivalence, RTL and gate-level bench checks passed on that
   build (checks run alone). Two digest registers that the equivalence
   check had left undecided get their own cone (``eco/burst/force.txt``).
   Setup ended at -7.9 ps in the stage's own extraction, with the repair at
   global route aimed at 20 ps and the routed design 48 ps worse than the
   global routes. The clock check still failed, at 64.3 ps at 8 registers
   that sat up to 78 um from their leaf buffer. Aiming the repair at 60 ps
   gave +24.6 ps.
#. Moving each new register to within 15 um of its leaf buffer packed cells
   into the segmenter's corner, and detailed routing left 1,352 violations
   there (140 to 160 um by 40 to 60 um).
#. With a site of padding beside each new cell and a second call of the
   router where one stops short, the route closed with no violation.

The own scan check then failed on that build: new registers stitched into
the nearest chain left the chains at 676 to 703 flops, where the plan has
them balanced. The patch now walks the chains, and each new register goes
into the nearest chain of its leaf or clock that may still grow, so that
the chains end within one flop of each other.

RESULTS
