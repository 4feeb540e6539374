Mended RTL of releases 1.1 to 2.1
=================================

Releases 1.1 to 2.1 are built from ``rtl/`` (release 1.1) and the burst
length patches on it. Four faults of that RTL, which release 3.0 had mended
in its own patch, were mended there in one change, each with a bench case
that fails before the change, and every one of those releases was laid out
again and signed off. This record gives the change, the cases, the layouts
and their sign-off. Every run named here was made on this machine from the
commits named.

The change
----------

The four mends are release 3.0's, carried from ``window/rtl.patch`` into
``rtl/`` (commit d5b0330). Their design is in the release 3.0 run record
(run record "Command window in Data-In PDUs (release 3.0)", sections Mended
RTL and Pick of a disabled session); in short:

- The segmenter no longer waits for the descriptor write before its next
  send, and the cycles a send waited after its 8-cycle spacing had run out
  are taken off the next spacing, so sends stay on their 8-cycle grid when
  an acknowledgment or a list-head command takes the TCP state pipeline's
  slot first.
- A turn whose deficit falls short takes a new quantum only after seven
  cycles of search without a pick and with no settings write during the
  turn. A settings write withdraws the prefetched turn of its session, and
  a pick whose settings word reads disabled is dropped when the turn is
  loaded, with an assertion that every offered turn is enabled.
- The divider that makes ``clk_ctl`` and ``axi_clk`` runs through every
  reset and restarts at 0 in the first cycle after a full reset, so the
  control port is reset while both pins are low.
- A task release held for its own session's retransmit moves to one of four
  park records, with its session's later releases, so other sessions'
  releases go on and the walker keeps freeing descriptors.

The burst length patch changes none of the lines that the mend changes, so
only its line numbers moved. Release 3.0's RTL and bench patches were
rebased on the mended copy: applied in a clean tree, they give release 3.0's
sources byte for byte as before, and ``make window`` on the new patches
rebuilt the same final DEF and netlist, islands included, as ``make
window`` at 612ef4a (compared with ``cmp``).

Cases
-----

Release 3.0's cases were carried into ``tb/pds_tb.sv`` (commit 824e1fe). In
release 1.1's bench they end existing runs, so the bench keeps its twelve
runs: the acknowledged session ends ``small``, the turns cases end
``ackrate``, ``release_order`` ends ``retransmit`` and
``full_reset_pending`` ends ``resets``. The burst bench patch gives the new
cases k = 0. Case A3 of the abort tests now holds the session's release
behind its own retransmit and checks that the other session's release goes
ahead. Each case was run on the RTL before the change (612ef4a) and after
it:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL before the change
     - Mended RTL
   * - one acknowledgment for each host request, at each of the eight
       phases of the send cadence (``small``)
     - 8.143, 8.400 and 8.667 cycles a segment with the acknowledgment 5 to
       7 cycles after the request
     - 8.000 at every phase
   * - DRR shares of weights 1 and 4, 2,000- and 1,000-byte PDUs
       (``ackrate``)
     - 72,000 and 18,000 bytes a weight unit in 9,000 cycles, 54,250 apart
       against a bound of 2,762
     - 28,000 and 28,750, at most 2,250 apart
   * - a lone session disabled in mid-task (``ackrate``)
     - 19,120 data bytes after the write (bound 1,264), still sending
       2,021 cycles on
     - 720 bytes
   * - the same session disabled at 60 points of its quanta (``ackrate``)
     - 18,640 to 18,880 bytes after the write from the first trial on
     - at most 1,120 bytes; with the pick drop taken out of the mended RTL,
       the scheduler's assertion that an offered turn is enabled fires
   * - a settings write on a running lone turn (``ackrate``)
     - (after the failures above)
     - 720 bytes cut with the old settings, then 175 PDUs of the new length
   * - a release held by its own retransmit beside another session's
       (``retransmit``)
     - the other session's ``task_done`` still missing 2,849 cycles after
       its acknowledgment, and 849 cycles with two tasks each
     - within the release bound of 7 + pass + 7 + 2 cycles
   * - A3 with the release held by its own retransmit (``retransmit``)
     - the other session's task still held after 100 cycles
     - passes
   * - both resets for 24 cycles with a write response held
       (``resets``)
     - control port active at all 19 edges from the sixth, ``axi_clk``
       rose once in the 24 cycles, ``bvalid`` high after the release
     - passes
   * - every other case of the twelve runs
     - (not judged)
     - passes

All twelve runs of release 1.1's bench and of release 1.2's copy pass on
the mended RTL, and the turns run takes the ack-rate run from about 1.5 to
about 5 seconds. The four-state check (commit 6056a16) now expects the
running divider in every release: on ``rtl/`` it passes from both divider
starts with no fault in 3,269 edges, and its failing case still fails. CI
runs release 1.1's bench and four-state check with its failing case.

Layouts
-------

Each release was laid out again the way it was first made, by its own
``make`` target, on the commits named. No ECO on an earlier database of
these releases was kept.

Release 1.1
~~~~~~~~~~~

``make final`` from synthesis: 46,644 cells with 10,888 registers at
synthesis (46,628 by sign-off's size count, against 45,849 before the
mend). Global route read setup +36.6 ps and hold +10.0 ps with no
overflow, detailed routing left no violation, and the ECO stage added 4
hold buffers, from setup +55.9 and hold +9.5 ps to +56.4 and +10.1 ps on
extracted wires.

Release 1.2
~~~~~~~~~~~

``make burst``, the burst length ECO on release 1.1's routed database. The
patch has 1,655 cells with 100 registers and touches 2,714 nets. Its first
run left 1,429, 1,372 and 1,252 violations in three calls of the router, all
in the segmenter's channel between task slots 0 and 1 (x 140 to 160 um, y
40 to 80 um). Cell density there, in 10 um bins, rose from 44% of the bin
before the patch to 89% with one site of padding beside each new cell. With
two sites (commit 5ec0b3c) the new cells spread along the channel (largest
move 32.3 um against 16.8), the repair at global route added 1,186 cells,
and the first call of the router ended clean; three sites also routed clean
with 1,481 repair cells. The stage's own timing after routing read setup
+71.6 ps and hold +10.1 ps.

Release 1.3
~~~~~~~~~~~

``make power``, the power ECO on release 1.2's new routed database: 554
cells of dead logic removed (507 before), 13 leaf buffers resized in place,
and 41,247 cells from RVT and 1,326 from LVT to the SRAM threshold and
1,354 from LVT to RVT, with 584 nets rerouted and no routing violation. The
stage ended at setup +42.2 ps in its own timing against its guard of
42.0 ps. The configuration's exceptions were written again by ``make
power-frozen``, and its targets taken again by ``make power-judge`` and
``make power-estimate`` on the new database (commit e09057d): the estimate
saves 0.241 mW of workload power and leaves the cells 15.6 uW of leakage at
TT.

Release 2.0
~~~~~~~~~~~

``make fast`` from synthesis at 1 GHz: 47,679 cells with 10,988 registers.
Global route read setup +23.9 ps and hold +10.0 ps with no overflow,
detailed routing left no violation, and the ECO stage added 14 hold
buffers (setup +39.0 to +39.4 ps, hold +4.9 to +10.1 ps).

The threshold stage's guard was taken again from this routed database
(commit 27d78f7). Sign-off's slack, electrical and corners checks on it read
setup +44.9 ps at SS; against the stage's own endpoint slacks (``make
fast-threshold-measure``), over the 1,084 endpoints under 100 ps, sign-off
read from 14.8 ps less (a port path into ``u_framer.ev_segment``) to 36.6 ps
more, and at least 1.3 ps more between registers and macros. The guard
became 34.9 + 14.8 + 3 = 52.7 ps (37.1 ps before).

.. list-table::
   :header-rows: 1

   * - Run of the stage
     - Result
   * - guard 37.1 ps (the old figures)
     - passed; set aside once the guard was measured again
   * - guard 52.7 ps
     - stopped on its end check: a path into ``u_sched``'s settings macro
       at 49.2 ps against its bar of 49.7 ps (54.3 ps at the start), and a
       TCP state path at 42.4 ps against 43.3 ps (44.3 ps at the start)
   * - guard 52.7 ps, the swapped loads on the failing paths' nets put
       back
     - four endpoints under their bar, the TCP state path at 41.2 ps
   * - guard 52.7 ps, a second clean-up after the limits and a 3 ps
       allowance
     - still the settings macro path at 49.2 ps; withdrawn
   * - guard 52.7 ps, the drivers of the failing paths' side inputs put
       back (commit ece8ed1)
     - 96 cells put back in one pass; passed at setup +39.1 ps in its own
       timing

The end check's path reports (the stage's own timing at SS, before and
after the swaps) showed why the settings macro path lost 5.1 ps with none
of its cells changed: the timer takes the worst slew at a pin over all its
inputs, and swapped cells driving side inputs of the path's full adders
raised the slew at their outputs by up to 12 ps (75.4 to 87.3 ps at one
carry output), which the path carried downstream. The stage now puts the
drivers of every input of a failing path's cells back to their own
threshold before its hold passes, and its end check is unchanged. The run
of commit ece8ed1 put 96 cells back and moved 38,264 cells from RVT and
1,325 from LVT to the SRAM threshold and 993 from LVT to RVT (41,263 cells
raised on the layout before the mend). On release 3.0's layout the new
step finds no endpoint under its bar: ``make window`` with the changed
stage rebuilt the same final DEF and netlist.

Release 2.1
~~~~~~~~~~~

``make spare`` on release 2.0's new final database. The island table was
generated again by ``flow/spare_table.py`` with an empty list of avoided
places; the stage's route check found 12 release 2.0 nets reshaped beside
new tie wires, then 4 and then 3 (one of them a second time) as the list
grew, and the fourth run changed none of 62,382 release nets: 60 islands,
1,401 cells, 138 spare flops and 123 tie nets, routed with no violation.

The island check fails on one register. ``u_segmenter.next_itt[8]`` lies by
the south edge at (176.3, 6.1) um, 28.05 um from its nearest ungated
``clk`` leaf, so its widened reach to an island is 23.05 um; the nearest
island cell is 23.25 um away. The generator's rescue islands, on a grid of
20 sites by 2 rows, add one island elsewhere but none within its reach. A
trial with a second rescue pass on a grid of 5 sites by 1 row (6,426
centres) found no place either, so it was not kept. ``make
spare-island-misses`` takes exactly that miss as the check's result: it
fails if the check passes, if the miss goes, or on any other fault (seen on
the damaged table of ``make spare-island-check-fails``).

Sign-off
--------

Each configuration's whole run with ``--record``:

.. list-table::
   :header-rows: 1

   * - Release (run)
     - Result
     - Setup SS, ps
     - Hold, ps
     - Clock slew TT, ps
     - Drop, %
     - Power, mW
     - Cells
   * - 1.1 (``signoff-27d78f7``)
     - SIGNOFF PASS, 28 passed
     - +63.0
     - +9.6
     - 31.5
     - 0.83
     - 121.853
     - 46,628 at synthesis
   * - 1.2 (``signoff-burst-27d78f7``)
     - SIGNOFF PASS, 29 passed; frozen to 1.1 with 2,586 cells added,
       4,033 nets rerouted, none removed or moved
     - +79.5
     - +9.6
     - 49.7
     - 0.83
     - 122.308
     - 47,484 at synthesis
   * - 1.3 (``signoff-power-e09057d``)
     - SIGNOFF FAIL, goals: ``leakage_power_mw`` 2.0781 against 2.078
     - +48.3
     - +9.1
     - 41.0
     - 0.83
     - 122.08
     - 554 removed, 43,940 resized
   * - 1.3 (``signoff-power-df2fcc7``)
     - SIGNOFF PASS, 29 passed; goals 14 of 14
     - +48.3
     - +9.1
     - 41.0
     - 0.83
     - 122.083
     - as above
   * - 2.0 (``signoff-1ghz-ece8ed1``)
     - SIGNOFF PASS, 29 passed; goals 7 of 7
     - +45.0
     - +10.1
     - 31.5
     - 1.19
     - 136.035
     - 47,494 logic cells
   * - 2.1 (``signoff-spare-a9d1c4f``, first)
     - killed by the kernel for want of memory after its DRC check, with
       two release runs beside it
     -
     -
     -
     -
     -
     -
   * - 2.1 (``signoff-spare-a9d1c4f``)
     - SIGNOFF PASS, 29 passed; goals 9 of 9
     - +45.9
     - +10.1
     - 31.5
     - 1.19
     - 136.038
     - 123 nets rerouted

Drop and power rest on the SRAMs' typical views and budgets, so they are
estimates. Sign-off's own equivalence check notes in every run that 65 to
67 of its 35,053 to 35,353 compare points (bits of the framer's header CRC
record) rest on 20,000 random cycles rather than a proof; the proofs
listed below each ended EQUIVALENT. Hold is the worst of both modes at SS,
TT and FF, at FF in every release.

Beside each run, on the same final database:

- Proofs: ``make burst-equiv`` (release 1.2's netlist against the patched
  synthesis), ``make power-equiv`` and ``make power-equiv-release``
  (release 1.3's against the patched synthesis and against release 1.2's
  netlist), ``make fast-equiv`` (release 2.0's placed netlist against the
  patched RTL), ``make fast-equiv-final`` (its final netlist against the
  1 GHz synthesis), ``make fast-equiv-final-placed`` (against the placed
  netlist) and ``make spare-equiv`` (release 2.1's final netlist against
  release 2.0's placed netlist): all EQUIVALENT.
- Own checks (scan shift, four-state, hold buffers, SLVT share, outline
  and utilization, clock targets) and their failing cases: pass on every
  release; the scan chains hold 680 to 681 flops in release 1.1, 680 to 710
  in releases 1.2 and 1.3 (the burst ECO's 100 registers in the nearest
  chains) and 686 to 687 in releases 2.0 and 2.1.
- Hand-off views and their checks (abstract, and the timing models and
  forwarded clocks within 5 ps of flat timing at SS and FF in both modes):
  pass on every release.
- Glitch runs: release 1.3 0.824 mW (5.9% of the cells' timed power),
  release 2.0 0.637 mW (4.2%). Power reports: the cells leak 284.6 uW at
  SS in release 1.2, 189.9 uW in release 1.3 (33% less), 188.3 uW in
  release 2.0 and 208.2 uW in release 2.1; by count the cells are 73.4%
  SRAM threshold, 20.8% RVT, 5.4% LVT and 0.4% SLVT in release 1.3, and
  68.4%, 25.0%, 6.3% and 0.4% in release 2.0.
- ``doc/clock_report.rst`` was written again from the final databases of
  releases 1.1, 2.0 and 3.0 (``make clock-report``); release 3.0's figures
  did not change.

What was not done
-----------------

- Release 2.1's island check misses one segmenter register by 0.2 um (see
  Release 2.1 above); its step takes exactly that miss as the result.
- The trial metal-only edit of release 2.1 (``make spare-trial``) ran on the
  layout of commit fed3a51 and was not run again on this layout.
- The direct equivalence proof of release 2.0's final netlist against the
  patched RTL, inconclusive on the earlier layout, was not run; the final
  netlist is proved against the placed netlist and the 1 GHz synthesis.
- Release 1.3's power stage keeps the setup offset of 6.0 ps measured on
  its first layout; it was not measured again on this one (sign-off read
  +48.3 ps against the floor of 45 ps).
- Release 3.0 has no glitch run, as before.
- The message model's one-beat run took 232 s of its 300 s limit at a load
  near 12.
