Releases
========

Release 1.1
-----------

Release 1.1 of Choiseul-PDS is commit cc1d13c. It fixes the pins where the
abstract of release 1.0 has them, adds the timing views of the shift mode,
sets a fanout limit of 32, fits the wire values before routing to the
extraction, and makes the abort's start exact in the task intake and the
segmenter, the one RTL change, from the two misses of the review item B3
sweep. A clean clone of the commit, beside the locked limits and with
``build/`` linked to an empty folder, was built and judged in two steps:

#. ``make signoff`` (``NUM_CORES`` 4) rebuilt the design from synthesis to
   GDS, ran the whole sign-off run, the own checks, the hand-off views of
   both modes and their checks. It took 43 minutes.
#. ``signoff run signoff/choiseul_pds.toml --release -j 8`` then judged the
   same build with the release bars, with nothing open. It took 23 minutes.

Both gave SIGNOFF PASS::

  make signoff:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout gave the same figures as run signoff-35fc76e, which
``record`` compared within its 2% (21 of 21 items): setup +84.4 ps at SS,
hold +9.7 ps at FF, 45,849 cells at synthesis, a die of 49,982.5 um2,
121.7 mW under the workload (estimate) and 634,960 um of wire. The own
checks passed on it (scan shift through 16 chains of 676 to 677 flops, the
four-state simulation, hold buffers 2.68%, SLVT 0.42%, utilization 55.73%
and the clock targets), and so did the abstract check with the pin table
and the timing-model checks of both modes at SS and FF.

Commit 35fc76e, on which run signoff-35fc76e was made, differs from
cc1d13c only in documents, run records and the tools notes, none of which
is an input of the layout.

Release 1.0
-----------

Release 1.0 of Choiseul-PDS is commit bda818e. A clean clone of that commit,
beside the locked limits and with ``build/`` linked to an empty folder, was
built and judged in two steps:

#. ``make signoff`` (``NUM_CORES`` 4) rebuilt the design from synthesis to
   GDS in the flow's default thread count, ran the whole sign-off run, the
   own checks, the hand-off views and their checks. It took 38 minutes.
#. ``signoff run signoff/choiseul_pds.toml --release -j 8`` then judged the
   same build with the release bars, with nothing open. It took 19 minutes.

Both gave SIGNOFF PASS::

  make signoff:  SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release:     SIGNOFF PASS choiseul_pds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout gave the same figures as run signoff-b2cd740, which
``record`` compared within its 2% (21 of 21 items): setup +66.6 ps at SS,
hold +9.6 ps at FF, 45,608 cells at synthesis, a die of 49,982.5 um2,
121.3 mW under the workload (estimate) and 634,700 um of wire. The own
checks passed on it (scan shift through 16 chains of 676 to 677 flops, the
four-state simulation, hold buffers 2.76%, SLVT 0.31%, utilization 55.64%
and the clock targets), and so did the abstract and timing-model checks of
the hand-off views at SS and FF.

The commits after bda818e change documents, run records, the testbench
(four more abort cases, B1, B2, B4 and B8 of the design review) and the
failing case of the SLVT check. None of them is an input of the layout, so
the released design is rebuilt from bda818e as above, and the later commits
of main up to the changes of release 1.1 rebuild the same layout with the
same thread count.
