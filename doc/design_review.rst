Choiseul-PDS design review
==========================

The plan of Choiseul-PDS was reviewed twice before its RTL. The first review
took the requirements and the first plan, and gave findings R1 to R12. The
second review took the revised plan and gave cases 1 to 6. Every finding came
with a worked case that fails, and no fix eases a requirement. The table
gives the fix as the design now stands, which for some first-review findings
differs from the first fix. The plan gives the reasons.

Severity is serious where the case gives wrong data, a hang or a missed
target in normal use, and moderate where it is rare and recoverable. Every
first-review finding is serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The window bit was computed against the length stored by the last
       send. A task entering an empty queue was judged by a stale length. A
       stored 0 let an 8,960-byte segment run 4,865 bytes past the peer's
       edge, and a stored full segment kept a 512-byte task out of a
       4,096-byte window for good. A MaxRecvDataSegmentLength write did the
       same.
     - serious
     - Every new segment is a send command, checked against the window in
       the read-modify-write that assigns its sequence number. The stored
       length only steers eligibility, as an exact value or the lower limit
       ``MIN_SEGMENT``. This replaced the first fix, a queue command.
     - window run, window assertion at every ``tx_desc`` in every run
   * - R2
     - A 128-bit descriptor could not hold all BHS fields, and a task's slot
       was reused before its last segment was acknowledged. A retransmit of
       the last segment of T1 framed the ITT and data of T5 under T1's
       sequence number.
     - serious
     - Descriptors hold only per-segment fields (113 bits, 114 from release
       1.2). ITT, LUN and base address come from the slot, which is kept
       until the task's last descriptor is freed.
     - retransmit run
   * - R3
     - An acknowledgment behind ``snd_una`` set the peer window. A reordered
       old acknowledgment reopened a closed window, or closed an open one
       for a session with nothing in flight, which then stalled.
     - serious
     - Only acknowledgments from ``snd_una`` to ``snd_nxt`` are taken, and
       the others are counted. The window follows RFC 9293, section
       3.10.7.4, with the right edge stored.
     - window run
   * - R4
     - Queue head and tail had different owners. A task written just after
       its session was picked was left waiting when the new head equalled a
       stale tail.
     - serious
     - Occupancy counters in flops in ``pds_elig``, where changes from
       intake, segmenter and walker apply in the same cycle.
     - race run, message model
   * - R5
     - A session was held from pick to write-back, 9 to 12 cycles. One
       session got at most one segment in 12 cycles, and weights 6:1:1 gave
       the first session 50% of the slots instead of 75%.
     - serious
     - A pick is a deficit round-robin turn, with a segment every 8 cycles
       while the deficit and the window admit it.
     - small-segment run (``segment_cycles``)
   * - R6
     - Staging wrote whole rows of four beats. The last three beats of a
       lone 1,000-byte read waited for a fourth that never came, and with
       each segment starting a row the host's 1,024 credits overran the
       buffer.
     - serious
     - Each beat goes into its own slot through a one-beat write buffer in
       front of each macro, and one credit is returned for each slot read.
     - staging run, RTL assertion on slot overwrite
   * - R7
     - The throughput figure counted framing bytes, and a 128-bit east side
       needs 516 beats for a 512-beat PDU, so host data could not reach 16
       bytes a cycle.
     - serious
     - Throughput counts host bytes, the east side is 256 bits wide, and the
       workload uses MaxRecvDataSegmentLength 8192.
     - workload run (``payload_bytes_per_cycle``)
   * - R8
     - A fifth task for a session with a zero window held ``task_ready``
       low, and all other sessions drained. No port reported a freed slot.
     - serious
     - ``task_done`` reports each finished task. A fifth task is accepted,
       dropped and counted.
     - intake run
   * - R9
     - A core reset alone stopped ``axi_clk`` with a response owed, let a
       ready still high accept a task into logic in reset, and lost staged
       data and the host's credits.
     - serious
     - The divider is reset only under both resets. The control port holds
       its readies low through a core reset and the sweep and answers an
       accepted transfer with SLVERR. The host read channel is reset with
       the core. Readies and valids come from port flops under the
       synchronized reset, which replaced the first fix's gating by the raw
       reset (case 5).
     - core reset run, control reset run
   * - R10
     - A tree balanced from the centre of the sinks, 245 um from the pin,
       reached 377 to 457 ps of insertion at SS, over 350 ps.
     - serious
     - A trunk from the pin toward the northeast on M6 and M7 with double
       spacing, sinks near the root padded. Estimate 285 to 315 ps. Double
       width was tried and dropped, because the kit allows no wire of twice
       the least width and the router wrote it as taper (trunk rule run).
     - clock report after routing at SS
   * - R11
     - A divider clocked with the core flops gave the AXI registers 485 to
       520 ps, over 420 ps, and 170 to 200 ps behind the core flops.
     - serious
     - The divider is fed from the first buffer, outside the core skew
       group, and the ``clk_ctl`` sinks are balanced to the core's mean
       arrival.
     - clock report, timing between the clocks at SS and FF, hold-buffer
       script
   * - R12
     - Gating the AXI outputs with ``axi_aresetn`` made a pin-to-pin path
       with 1.1 ns of input and 1.1 ns of output delay on a 2,222 ps clock,
       at -75 to -115 ps of slack.
     - serious
     - No reset pin reaches an output (case 5), so the path and the
       ``set_max_delay`` exception of the first fix are gone.
     - sign-off timing in both modes, control reset run
   * - 1
     - A walk ended with the last descriptor freed and an empty list
       reported. A send for the same session in between linked a new
       descriptor behind the freed one, and the list-head command then
       emptied the list. The segment was never freed, its task never
       completed, and the link could land in another session's list.
     - serious
     - The walker keeps the last walked descriptor allocated. The TCP state
       pipeline closes the list and frees it only if the row's tail is still
       that descriptor, and otherwise resumes the walk from it.
     - pipeline model, race run
   * - 2
     - Sessions whose peers are gone never free their descriptors or task
       slots. Eight of them with 64 segments in flight each hold all 512
       descriptors, and every session stops until a core reset.
     - serious
     - Fixed. The per-session abort (command 5) stops new cuts, waits for
       the session's due reads, frees its descriptors and task slots, and
       reports completion before the row is reused. Its own review follows.
     - loss and congestion run, eight dead sessions aborted
   * - 3
     - Two losses halved ``cwnd`` to 730 bytes with only a 512-byte segment
       in flight. Once that was acknowledged, a 1,460-byte segment never fit,
       nothing was in flight to bring an acknowledgment, and the session
       hung.
     - serious
     - After a loss ``cwnd`` and ``ssthresh`` are at least two MSS, in the
       RTL and in the reference model.
     - loss and congestion run
   * - 4
     - An accepted retransmit was still to read its host buffer when a
       delayed acknowledgment freed the task and ``task_done`` pulsed. The
       command processor could reuse the buffer, and another client's data
       would go out with valid digests.
     - serious
     - A four-entry outstanding-retransmit table holds the slot's release
       and ``task_done`` until the retransmitted segment has been framed.
     - retransmit run
   * - 5
     - Ready and valid outputs gated by the raw reset could fall just before
       an edge, so the two sides of a port disagreed about a transfer and a
       flop could go metastable. The AXI bus could hang on a core reset
       alone.
     - serious
     - Reset assertion is synchronized too, and every ready and valid comes
       from a port flop, so no reset pin reaches an output.
     - core reset run, control reset run, sign-off timing (no reset to
       output path)
   * - 6
     - ExpCmdSN and MaxCmdSN were taken at framing. A retransmit after a
       partial acknowledgment carried other values and another header
       digest under the same sequence numbers, and the peer's digest check
       failed.
     - moderate (needs a split segment and a partial acknowledgment, and
       the session recovers)
     - ExpCmdSN and MaxCmdSN are the constant pair 0x00000002 and
       0x00000000, which the initiator ignores (RFC 7143, section
       4.2.2.1), so a retransmit is identical.
     - retransmit run, byte comparison with the original

The first review also recomputed these and found them sound:

* the macro area against the core, and two stacked 84 um macros in the core
  height
* pin counts against edge lengths
* port budgets against clock-to-pin delays
* macro read paths with the 10% derate, and the CRC loop
* the staging and TCP state ports against their rates
* macro power within the 3 mW and 5 mW budgets
* macro input hold, met mostly by early macro clocks

Review of the abort
-------------------

The per-session abort was reviewed twice. The first review read the plan's
abort section against the RTL it had to fit into and gave A1 to A6. The
second took only the requirements and the plan as it now stands, and gave
the B items. Each A item has a switch in the message or pipeline model that
restores the naive rule, and the model then reaches an error (models note,
and the model counterexamples among the test cases).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The session's progress word stayed in session macro A, so a new
       connection's first task started at the old offset and DataSN and
       read far past its buffer.
     - serious
     - The abort writes the progress word to zero in a cycle without a
       turn-end write-back, after the scheduler has let the session go.
     - small run (abort after five of eight PDUs, new connection), message
       model
   * - A2
     - A turn of the session already picked and prefetched survived the
       abort and ran after completion.
     - serious
     - The scheduler withdraws a prefetched turn of the session, and the
       abort waits until neither hold names it.
     - small run (abort of the prefetched turn), message model
   * - A3
     - A release of the session held for its own retransmit was released
       again after the abort's own release, so ``task_done`` followed
       completion and the held count wrapped.
     - serious
     - The abort waits until no release of the session is queued or in
       progress, then releases only the slots still held. Releases during
       the abort give no ``task_done``.
     - retransmit run (release held by the session's own retransmit read),
       message model
   * - A4
     - A walk queued or running at the abort started later from a freed
       descriptor owned by another session.
     - serious
     - The free enters the TCP state pipeline as an acknowledgment of
       ``snd_nxt``, which continues a walk already queued or running, and
       the abort waits for the commit that closes the list.
     - races run (walk queued and running), both models
   * - A5
     - A send granted but not yet requested, or a retransmit accepted just
       before the abort, escaped the wait for outstanding reads.
     - serious
     - The abort waits until no record of the session sits in the
       segmenter, the DMA request queue, the framer or the retransmit
       table.
     - staging run (five variants with ``tx_ready`` held low), message
       model
   * - A6
     - Freeing 512 descriptors held the single walker for about 1,000
       cycles and stopped every session's acknowledgments.
     - moderate
     - Walks free at most eight descriptors a pass and queue again behind
       other walks, and the walk queue has a seventh entry for the walk
       that queues again. The ack-rate run measured a longest wait of 17
       cycles against 3 without the abort.
     - ack-rate run, message model (one-pass wait)
   * - B1
     - A dead session's last send was refused and stored its exact length.
       After the abort, a new connection with a 4,096-byte window never
       sent its 512-byte task, with nothing in flight to bring an
       acknowledgment.
     - serious
     - The new connection's settings write sets the stored length back to
       ``MIN_SEGMENT``, as every settings write does. The interface note
       now says so.
     - window run (settings write at a small window, R1, and an abort
       after a send refused at 8,248 bytes, then a 512-byte task in a
       4,096-byte window)
   * - B2
     - After a control reset during an abort, the state of
       ``COMMAND_STATUS`` and the fate of the next command were not stated.
     - serious
     - ``COMMAND_STATUS`` is kept in the core and reads 1 until the abort
       completes, and commands get SLVERR meanwhile (read from the RTL, now
       in the interface note).
     - resets run (abort completes after a control reset, status and a
       refused command read after a second one)
   * - B3
     - The start of the abort in the core, the sends still allowed and the
       reference edge of the late ``task_done`` were not defined.
     - moderate
     - The abort starts in the core a few cycles after the write. One send
       granted in those cycles can still go out, a ``task_done`` can
       follow the write by two cycles, and a task in intake is dropped with
       the held slots.
     - race run (task, acknowledgment and retransmit request at every
       cycle from 2 before to 10 after the write, sends of a running turn
       at every phase across it), every abort case; the sweep found two
       misses, fixed in the RTL (see below)
   * - B4
     - Whether the abort latches ``SESSION``, and what ``SESSION`` and
       ``DATA`` writes do while it runs, were not stated.
     - moderate
     - The session is taken at the write, and later writes are applied
       without changing the abort.
     - intake run (``SESSION`` and ``DATA`` written to another session
       during a held abort)
   * - B5
     - The eight-descriptor pass limit was stated only for the abort and
       the list-head rule had no row for a pass cut short.
     - moderate
     - The plan now states the limit for every walk, and the units note
       gives the list-head that queues the walk again.
     - ack-rate run (480 descriptors), races run (32-descriptor walk
       behind three others)
   * - B6
     - The TCP row and the slot of the first new task after completion
       were not stated.
     - minor
     - Stated in the interface note: the new connection writes the row,
       and its first task takes the slot after the last one used.
     - every abort case (row read back, ``task_done`` data against the
       reference model)
   * - B7
     - An in-range acknowledgment that the abort ignores was outside the
       definition of ``ACK_STALE_COUNT``.
     - minor
     - The interface note counts it there.
     - staging run (acknowledgment during the abort, counters against the
       reference model)
   * - B8
     - The enable bit after a core reset during an abort was not stated.
     - minor
     - The interface note now says the initialization sweep writes the
       settings words too, so every session is disabled after it.
     - resets run (core reset during the abort, settings read back after
       the sweep)
   * - B9
     - The stated durations ignored sessions that are disabled but still
       hold reads, other sessions' retransmits, and the MSS.
     - minor
     - The interface note restricts the short case to a session that holds
       nothing, adds accepted retransmits to the wait, and names the
       segment size of each measured case.
     - intake and congestion runs

The second review found the rest of its cases sound: turns, acknowledgments
and losses during the abort, a walk already queued or running, an accepted
retransmit and its held release, a second command, a core reset, host reads
and credits, the other sessions, and reuse of the session number.

Misses of the B3 sweep
----------------------

The B3 sweep takes the start of the abort from the command's crossing
(plan, section Verification plan): a write taken in cycle W starts the
command in the core in W+1, and the abort is in force from W+2. On the RTL
of release 1.0 the sweep passed at every point but these two:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Event
     - Seen
     - Expected
     - Cause
   * - task taken in W+1
     - dropped, ``TASK_DROP_COUNT`` + 1
     - kept, then let go with the held slots at completion, without
       ``task_done``
     - ``pds_task_in`` compared the session with ``abort_active`` in the
       lookup cycle after the capture, W+2, where it is already high. The
       acknowledgment port takes its flag at the capture, so an
       acknowledgment taken in W+1 is ordinary.
   * - send offered in W+2
     - granted in W+7, host request in W+9, sent
     - not offered
     - ``run_aborted`` in ``pds_segmenter`` was a register and trailed
       ``abort_active`` by a cycle, so a running turn started one more send
       in the first cycle of the abort.

Both misses were one cycle wide and left the session's state right at
completion, but each unit saw the abort start in a different cycle. Release
1.1 changes the RTL at both points, so that every event of the session is
judged against the same start:

* ``pds_task_in`` judges a task against the abort flag as it stood in the
  cycle the task was taken, as the acknowledgment port does, by a copy of
  the flag one cycle late that the lookup reads with the task's session.
  The abort reads the held count only once no task is in the lookup or
  write stage, so a task taken in W+1 is counted among the held slots and
  let go with them. A first version registered the check with the task at
  the capture, which put a short path from ``task_valid`` to a flop. Its
  hold buffers on ``task_valid`` slowed the capture enable of all 128 task
  bits, to 26 ps of setup on extracted wires.
* ``pds_segmenter`` compares the running session with ``abort_active``
  directly. The comparison lies on the path to ``send_valid``, and the
  routed layout of release 1.1 meets timing with it.

With both changes all twelve runs pass, the sweep included.

We also made each of these one-cycle changes in a copy of the RTL of
release 1.0, and the sweep failed at a further point each time:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Further failure
   * - ``pds_tcp_state`` takes the acknowledgment's flag from
       ``abort_active`` a cycle late
     - acknowledgment in W+2 ordinary, expected stale
   * - ``pds_tcp_state`` judges the acknowledgment in the port register
       instead of at the capture
     - acknowledgments in W-1 to W+1 stale, expected ordinary
   * - ``pds_rtx_store`` checks the abort a cycle late
     - retransmit request in W sent, expected dropped
   * - ``pds_segmenter`` sets ``run_aborted`` a cycle later
     - send offered in W+3 sent as well

Surviving mutants
-----------------

The mutants check of the sign-off command draws 50 mutants of the RTL and
runs the twelve testbench runs against each. On the testbench of commit
6c916ff it caught 27 of 30 over all modules and 18 of 20 in control logic,
and left the five survivors below. We added a case for each behaviour that
a survivor changes, written against the interface note, and saw each case
pass on the clean RTL and fail with its mutant on. Mutant 21 changes no
output and stays a listed survivor. With the new cases the check on the
testbench of commit 20d205f caught 29 of 30 over all modules and 20 of 20
in control logic, with the same draw. After the abort was added, the check
on the merged testbench caught 29 of 30 over all modules and 20 of 20 in
control logic. Its one survivor is the same change, now drawn as mutant 22
(``link_head_reserved`` stuck at 1 in ``link_read_request``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Mutant
     - Change
     - Case
     - Result with the mutant on
   * - 5
     - ``pds_elig``, group 8: the held count of session 131 (0x83) is
       never updated and stays 0, so its fifth task is not dropped. The
       first intake case fills only the sessions of odd parity, and 131 is
       even.
     - intake run, fifth task on the sessions of even parity: each of them
       holds four tasks behind a window that its peer has just closed, and
       a fifth task for each must be dropped
     - fails: the fifth task of session 131 is written over its oldest
       task, whose host request then names the wrong address
   * - 14
     - ``pds_clk_mux``: ``clk`` inverted at the input that ``test_mode``
       selects, so ``clk_ctl`` and ``axi_clk`` are the inverse of ``clk``
       in test mode. No run raised ``test_mode``.
     - resets run, clock bypass in test mode: ``axi_clk`` must be high in
       the first half of every ``clk`` period and low in the second, the
       control port must answer, and after ``test_mode`` falls ``axi_clk``
       must be ``clk`` divided by two
     - fails: ``axi_clk`` out of phase at 64 of 64 samples
   * - 21
     - ``pds_rtx_store``: a queued link is read and written even while its
       source descriptor is still reserved, that is allocated and not yet
       written
     - none (see below)
     - passes every run
   * - 90
     - ``pds_tcp_state``: the window bit and ``res_more`` ignore the right
       edge and follow ``cwnd`` alone. The send check still refuses every
       segment past the edge, but a session held by its peer's window keeps
       its bit and is picked and refused turn after turn.
     - window run, a session refused by its window takes no turns: session
       0x3C has four tasks behind a zero window while 0x3D, backlogged
       with 128-byte segments, must keep one segment every 8 cycles
     - fails: 10.81 cycles a segment
   * - 108
     - ``pds_segmenter``: the stale mark is set when the turn ends during a
       read for the offered turn instead of a read for the running turn's
       next task. That read then arrives in the next turn as its next task.
     - race run, next-task read in flight when the window ends a turn:
       session 0x48's turn ends at its second grant under a two-segment
       window while 0x49 waits with four tasks, and a second task of 0x48
       arrives 12 to 36 cycles after its first
     - fails: 0x49's next host requests carry the address of 0x48's task

Mutant 21 cannot be caught, because no input sequence makes
``link_head_reserved`` true while a link waits:

* Every link goes from the session's list tail, which is the session's
  last granted descriptor. A tail is never freed while its list is open
  (second review, case 1), so it cannot have been allocated again.
* The segmenter has one send outstanding at a time, and starts the next
  send only in the cycle in which the descriptor write of the previous
  grant is taken. The link of that next send enters the link queue at its
  write-back, at least four cycles later, when the source is written and
  no longer reserved.

We checked this in simulation with a probe in a scratch copy of the
testbench, which is not committed because the testbench must not reach
inside the design. Over the twelve runs and the random run with seeds 3 to
42, a link waited in the queue for 23,068 cycles, and in none of them was
its source reserved. This is evidence, not a proof. The proof step of the
mutants check did not decide the mutant within its time, so it is counted
as a survivor.

On the patched copy of release 1.2 the check drew survivor 17 as well: bit
2 of the PDU overhead stuck at 0 in the retransmit store, which keeps the
segment length of each descriptor for the free walker and the retransmit
lookup. It changes that length only for a session with one digest, by 4
bytes, and no run acknowledged or resent such a segment at its end. The
retransmit run of release 1.2 now ends with two such sessions (header
digest alone, data digest alone): an acknowledgment 4 bytes short of a
segment's end must leave its descriptor, so that a retransmit request for
it is served, and the full acknowledgment frees it. With the mutant on, the
run fails at cycle 41,439 ("the second PDU was not resent after an
acknowledgment 4 bytes short of its end"). The whole sign-off run of
release 1.2 then caught 29 of 30 over all modules and 20 of 20 in control
logic, with survivor 22 the only one left.

Review of the burst length change
---------------------------------

Release 1.2 bounds each Data-In sequence by the session's MaxBurstLength
(plan, section Sequences). The plan of the change was reviewed before its
RTL was written and gave E1 to E4. Severity is graded as for the reviews
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The sequence's F was to be stored in the segmenter's last bit and in
       descriptor bit 98, which also mark the end of the task for the free
       walker and the commit. At k = 18 a task of 1,048,576 bytes would
       then be released, with its ``task_done``, once its first 262,144
       bytes were acknowledged, while the rest was still to be cut from its
       slot.
     - serious
     - The task-end bit keeps its meaning and its users. The sequence end
       has its own bit through the segment queue, the record (bit 223) and
       the descriptor (bit 127), and the BHS F is the task end or the
       sequence end.
     - sequences run (tasks across several boundaries, one ``task_done``
       each), sequence retransmit run (no ``task_done`` before the task's
       last PDU)
   * - E2
     - The settings word and the F rule were to change only in the patches
       of release 1.2, while the interface note and the plan still
       described release 1.1. Firmware written from them would never set
       k, and every task longer than MaxBurstLength would still leave as
       one sequence.
     - serious
     - The interface note and the plan describe release 1.2 in place, and
       give with each rule what release 1.1 does instead. Release 1.1 does
       not store bits [43:39] and reads them back as 0, which is the case
       k = 0.
     - k = 0 comparison (the patched copy at k = 0 against the stream of
       release 1.1)
   * - E3
     - The abort's disable write kept bits [37:0] of the settings word, as
       in release 1.1, and so cleared k with the enable bit. A session
       enabled again by reading its settings, setting the enable bit and
       writing them back would run at k = 0, with every task as one
       sequence.
     - moderate
     - The disable write keeps bits [43:0] and clears only bit 38. The
       settings write and read paths of the control port are widened to
       [43:0].
     - sequence settings run (k read back after an abort), the abort cases
       of the existing runs
   * - E4
     - The planned tests showed no boundary inside a PDU. At k = 23 a task
       must exceed 8,388,608 bytes (about 524,000 cycles) to cross one
       boundary, beyond the testbench's time budget, and a workload at
       k = 18 with 8,192-byte PDUs meets boundaries only where full PDUs
       end, since 8,192 divides 262,144.
     - moderate
     - Boundaries are tested at k = 9 to 12 in tasks of the testbench's
       size, the workload runs at k = 18 with MSS 1460 so that boundaries
       cut PDUs short, and the k = 23 case runs once outside CI.
     - sequences run, workload run of release 1.2, long sequence case
       (``make burst-long``)

The second review took the requirements, the interface note of release 1.1 and
the plan of the change, and worked cases through it. Its findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At k = 0 the plan still took the bytes to the boundary into the data
       length and left L undefined. Decoded as 2^9, k = 0 would cut a
       65,536-byte task into 128 PDUs of 512 bytes; decoded as 2^23, a task
       over 8,388,608 bytes would get a short PDU at that offset.
     - serious
     - The bound enters the data length only through the sequence-end term,
       which k = 0 clears, so at k = 0 the data length is the smallest of the
       largest data length and the bytes left, as in release 1.1.
     - k = 0 comparison (seven runs, segment for segment against release
       1.1). No run at k = 0 has a task over 8,388,608 bytes.
   * - S2
     - A settings write between the standby sizing of a turn and its start
       could give the two paths different values of L, and a count loaded
       from one and decremented by the other wraps.
     - moderate
     - The standby path takes k, L and the first count from the same settings
       word as the other fields, and the running turn takes them from the
       standby path.
     - sequence settings run (writes of k during a turn, checked turn by turn
       against the model). The write is not swept cycle by cycle.
   * - S3
     - The count was not said to be loaded at a task start when the standby's
       segment or the generator moves to the next task, so a second task
       would inherit the first one's remaining count.
     - moderate
     - The generator loads the count with L whenever it starts a task. The
       standby sizes only the offered turn's head task.
     - sequences run (tasks ending on, one byte past and one byte before a
       boundary), and an altered RTL without the reload fails it
   * - S4
     - The count and the size logic as written add a zero detect, a
       multiplexer and an equality behind the subtraction, on a path that had
       no slack figure.
     - moderate
     - The flags come from parallel comparisons, the reload is selected by
       the sequence end, and L is decoded a cycle ahead. The ECO's timing by
       endpoint is in the run record of the change.
     - routed timing of the ECO at SS and FF (run record)
   * - S5
     - F formed as the task end or the sequence end puts a gate ahead of the
       header digest.
     - moderate
     - Kept: the record carries both bits and the framer forms F one gate
       ahead of the digest, because the release's digest registers had slack
       for it. The ECO's timing shows the digest endpoints.
     - routed timing of the ECO (run record)
   * - S6
     - With MSS 1460 each PDU's data takes whole and part beats on the north
       port, which holds the port under 16 bytes a cycle whatever the
       boundaries.
     - moderate
     - The workload of release 1.2 runs at MSS 1460 with one digest a
       session, so PDUs carry 1,408 bytes (88 full beats) and each boundary
       cuts one to 256 bytes.
     - workload run of release 1.2 (16.000 bytes a cycle)
   * - S7
     - The stored next segment length, on which an acknowledgment sets the
       window bit, was not said to include the cut at a boundary.
     - low
     - The next length sent with a grant is that of the queued segment, which
       the boundary has already cut.
     - sequences run (a window exactly the size of a cut PDU)
   * - S8
     - The width of the count was not given, and k = 23 and the clamped
       values were not run in CI.
     - low
     - The count has 24 bits. The sequence settings run reads back every k
       and checks that 1 and 8 act as 9; that 24 and 31 act as 23 shows only
       in the long case outside CI.
     - sequence settings run, long sequence case
   * - S9
     - A change of k while a task is under way leaves the open sequence
       longer than the new L, and the interface note said it was at most the
       larger L, which is wrong where k = 0 is one of the two.
     - low
     - The interface note gives both cases and that software changes k only
       with the session disabled, as MaxBurstLength is fixed for a
       connection.
     - sequence settings run (writes 0 to 9, 9 to 11 and 11 to 0)
   * - S10
     - The plan said the settings were not cleared at reset, against the
       interface note, which has the sweep write every settings word.
     - low
     - The sweep writes the whole word, so k reads 0 after a core reset, as
       the interface note says.
     - sequence settings run (settings read after a core reset)
   * - S11
     - Release 1.1 software was never asked to write zeros in bits [43:39],
       and ``DATA`` also carries the TCP row, so a partial write could set k.
     - low
     - The interface note asks every settings write to give bits [43:39].
     - none; the bench always writes the whole word
   * - S12
     - Re-enabling a session by reading its settings and writing them back
       carries the old connection's k into a new one.
     - low
     - The interface note says that a new connection's settings write carries
       its own k.
     - sequence settings run (re-enable of the same connection)
   * - S13
     - At k = 9 every PDU carries at most 512 bytes, so the descriptors cover
       less data in flight.
     - low
     - The plan gives the figure (262,144 bytes at k = 9).
     - none
   * - S14
     - The plan's retransmit test did not reach the link write or the reuse
       of a descriptor that last held a sequence-final PDU.
     - low
     - The link write rewrites the high word read from the macro, so bit 127
       is kept, and every descriptor write sets bit 127.
     - sequence retransmit run (copies after acknowledgments of later PDUs).
       Reuse of a descriptor is met in the runs but not checked on its own.

Review of the power recovery
----------------------------

Release 1.3 recovers standard cell power on the routed database of release
1.2 (power record, section Plan and estimate). A review of the plan, its
sign-off configuration, the constraints and the ECO stage, with the kit's
libraries and the sign-off command's frozen and power checks, gave P1 to
P5. High is a fault that fails sign-off or a target, medium one that makes
a goal meaningless.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Higher thresholds slow the data paths, so some hold buffers are no
       longer needed, but a removed hold buffer fails the frozen placement
       comparison, which names every start cell that is gone.
     - high
     - Hold buffers are live by name, like registers and macros, and stay
       whatever they drive. They may change threshold.
     - ``make power`` (no hold buffer among the 507 removed cells), the
       frozen check of the power configuration
   * - P2
     - Splitting a leaf's load to bring its slew back re-hangs registers on
       a new net, and the frozen clock tree reads each as changed.
     - high
     - The leaves are resized in place only: a larger size where the sites
       to the right are free, else the SLVT cell of the same footprint. The
       clock_tree ``except`` names the eleven buffers.
     - ``make power`` (leaf lines of the stage's log), the frozen and clocks
       checks of the power configuration
   * - P3
     - The clock divider's register has about 1 ns of slack, so a slack
       rule gives it the SRAM threshold. Its clock-to-output at SS rises
       from about 63 to 113 ps, every ``clk_ctl`` register clocks up to
       50 ps later, ``clk_ctl`` to ``clk`` paths lose that much setup, and
       ``clk`` to ``clk_ctl`` paths lose 10 to 18 ps of hold at FF against
       +9.7 ps. The frozen check cannot see it.
     - high
     - The stage finds the clock network by walking back from every
       register, gate and macro clock pin. Its cells, the divider's
       register (a register met on that walk) and any other generated
       clock source keep their threshold.
     - ``make power`` (the clock network line names ``u_clk_rst.div_q``),
       the clock report's ``clk_ctl`` insertion on the ECO's database
   * - P4
     - A ``power_mw`` goal that counts the glitch saving cannot be met,
       since sign-off's activity has no delays, and balancing cells add a
       load that it does charge.
     - medium
     - ``power_mw`` is set from the zero-delay part of the estimate. The
       glitch power is measured by the project's timed run on the ECO's
       database.
     - goals of the power configuration, ``make glitch`` on the ECO's
       database
   * - P5
     - The macros' 2.06 mW of leakage is fixed and given at 25 C only,
       while the cells leak about 0.02 mW at TT, so a leakage goal on the
       sum moves by a few percent at most and hides the cells' change.
     - medium
     - The cells' leakage is reported apart at TT and SS, the goal is the
       macros' fixed part plus the cells' estimate, and the swaps keep hold
       at SS too.
     - ``make power-report`` on both releases, goals of the power
       configuration

A second review took the requirements, the power record's baseline and the
plan, the stage and the configuration, and worked five cases through them:
a swapped cell near the guard, hold at FF after a swap, a removed cell that
something still reads, a scan chain through a removed register, and the
glitch measurement's window. It had no part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Nothing in the stage checked that setup ends at or above the guard.
       At global route (run D) the worst setup was 30.7 ps before any swap
       and 26.4 ps at the end, and the stage ended normally. Every cell of
       that path was at its own threshold, so the loss came through cells
       off the path, most likely the clock pin loads of swapped registers
       on the same leaves.
     - medium
     - The routed run stops if setup at SS ends under the guard. The judged
       run at global route is exempt, since those wires read under the
       guard from the start.
     - ``make power``: the routed run ends at 40.1 ps, above the 36.4 ps
       that the paths under the 42.0 ps guard had before the swaps
   * - V2
     - The 16.1 ps offset compares the two worst paths, which need not be
       one path. On the same start the stage is 16.1 ps pessimistic at SS
       but about 4 ps optimistic at TT and FF, and it leaves ``scan_en``
       free. A path with the TT offset would be held at 31.9 ps by the
       stage and read about 28 ps at sign-off.
     - medium
     - It was. The first routed run read +24.6 ps at sign-off. The guard
       now comes from the smallest offset endpoint by endpoint (6.0 ps on
       an earlier run), and a goal holds 45 ps. The stage does not compare
       endpoint by endpoint in the same run.
     - whole sign-off run of the power configuration: +50.3 ps at SS
   * - V3
     - The stage checks hold in functional mode only, with a bar of 0 ps.
       Shift-mode hold at FF is up to 6.8 ps worse on ``clk_ctl``
       endpoints, the stage reads 0.5 ps more hold at FF than sign-off, and
       an SRAM-threshold scan flop needs about 10 ps more hold at SI.
     - medium
     - Open. The stage's hold check stays functional. Sign-off judges both
       modes at SS, TT and FF.
     - whole sign-off run of the power configuration: +10.3 ps at FF in
       both modes
   * - V4
     - A removed cell that something still reads: none. A separate walk of
       release 1.2's netlist gives the same 507 cells. No net has two
       drivers, and no removed cell drives a live pin, a port, a clock gate
       enable or a macro input. The stage follows one driver a net and
       does not refuse a dont_touch cell.
     - none
     - None needed for release 1.2. The two gaps are listed.
     - equivalence proofs of the ECO's netlist against the patched
       synthesis and release 1.2's netlist
   * - V5
     - A chain through a removed register cannot occur, since every
       register is live. The scan-only count reads only SI pins on the
       register's own output net, so it would miss one that reaches its
       successor through a buffer. A walk through buffers finds no such
       register in release 1.2.
     - none
     - None needed. The gap is listed.
     - scan shift simulation through every chain on the ECO's database
       (``make power-checks``)
   * - V6
     - The window (cycles 10,000 to 30,000 of 74,269) is not typical for
       the task, TCP state and scheduler logic, whose registers toggle at
       19 to 30% of their whole-run rate there. The glitching nets do run
       at their whole-run rate (99 to 102%). Scaling each net's glitches
       by its whole-run rate gives 0.90 mW against the measured 0.92 mW.
     - none
     - The record says what the window represents, and the ECO's database
       is measured on the same window.
     - ``make glitch`` on both databases
   * - V7
     - The 1% bar for glitch recovery was taken against ``power_mw``,
       which holds 68 mW of IR budgets. The measured 0.92 mW is a lower
       bound and 3.2 times the ECO's whole saving, and the plan's "within
       10%" had no check.
     - low
     - The record weighs glitch power against the cells' power and the
       saving, and gives the ECO's measured glitch power against release
       1.2's. No check holds a bound.
     - ``make glitch`` on both databases
   * - V8
     - One clock gate's leaf (49.2 ps at SS, over the 44.6 ps target) is
       kept without a word, and eight of the eleven leaves are still over
       the target after their swap to SLVT.
     - low
     - The record lists the leaves still over the target. The SLVT swaps
       stay, since each lowers its leaf's slew by 6 to 16 ps.
     - sign-off's clock slew on the ECO
   * - V9
     - The estimate's start cell power is 4.4% over sign-off's, partly
       because its parasitics were extracted after the removal and read
       onto the unchanged database. Scaled to sign-off, the saving is
       0.278 mW, which leaves 0.018 mW of the goal's margin, not 0.030 mW.
     - medium
     - The goal of the last run was set from its estimate scaled by the
       first run's ratio to sign-off.
     - whole sign-off run of the power configuration: 121.890 mW against
       121.910 mW

Review of the 1 GHz speed grade
-------------------------------

Release 2.0 implements release 1.2's function again for a 1 GHz core clock
behind release 1.3's pins and outline (speed grade record). The review of
its plan, with the 1 GHz limits and the 900 MHz project's constraints, flow
settings and run records, gave G1 to G4. Serious is a fault that fails
sign-off, moderate one that makes a figure or a bar meaningless.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 1 GHz the ``tx_ready`` to ``u_framer.ev_segment`` path starts
       near -26 ps and repair closes it with little margin. Release 1.3's
       guard rule (floor less the smallest register offset plus 3 ps)
       gives -3 ps with a floor of 0, the stage slows those cells down to
       it, and sign-off, which counts port budgets from another reference
       register, reads about -12 ps.
     - serious
     - The threshold stage (``flow/threshold.tcl``) keeps the cells of
       every path from a data input or to a data output with their
       registers; its guard comes from the first routed 2.0 run compared
       with sign-off endpoint by endpoint, port paths included
       (``make fast-offsets``: from 6.2 ps under the stage on port paths
       to 32.7 ps over it); it gives away at most 10 ps of sign-off's
       closed slack and never goes under +10 ps, which a goal holds.
     - whole sign-off run of the 2.0 configuration with its
       ``setup_slack_ns`` goal; the endpoint comparison in the speed grade
       record
   * - G2
     - An AXI register on ``clk_ctl`` repaired to +10 ps of hold at FF in
       functional mode reads about 6.8 ps worse in shift. With about 1 ns
       of setup slack it goes to the SRAM threshold first, needs about
       10 ps more hold, and fails shift-mode hold at sign-off although a
       0 ps bar in functional mode accepts it.
     - moderate
     - The stage times both modes at SS, TT and FF as six scenes of one
       session; a register whose endpoint falls under the flow's 10 ps
       hold margin in any of them, or under its start figure where that
       was lower, goes back a step, and an endpoint still under the bar
       stops the stage.
     - the stage's log (hold lines in both modes), the whole sign-off run
       in both modes
   * - G3
     - The patched copy's design file states 1.111 ns and the bench takes
       its period from it, while sign-off's power check wants the workload
       clock within 1% of the constraints' 1.000 ns: the check fails, or
       power and IR are priced on 900 MHz activity.
     - moderate
     - ``make fast-design`` writes the 2.0 design file from the patched
       copy's with the clock at 1.000 ns, so the locked bench and its
       workload run at 1 GHz.
     - the bench, power and ir checks of the whole 2.0 run; CI's bench
       check of the 2.0 configuration
   * - G4
     - The locked ``cells`` is 96,000 and sign-off lets synthesis reach 1.5
       times that, so a 1 GHz synthesis of 100,000 cells would pass.
     - moderate
     - The 2.0 configuration holds ``logic_cells`` to 50,750, 10% over
       release 1.2's synthesis (46,137 by the same figure); the record
       gives the count against release 1.2's.
     - the goals check of the whole 2.0 run

Review of the spare-cell plan
-----------------------------

Release 2.1 places islands of tied-off spare cells in the free sites of
release 2.0's routed layout, so that later small changes can be made in the
metal layers alone (spare cell record). The review of its plan, with the
release 2.0 records, gave H1 to H5. Serious is a fault that fails sign-off or
makes a later metal-only change fail, moderate one that makes a figure or a
bar meaningless.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A spare ``NAND2xp5`` of RVT 30 um from the segmenter's
       ``gen_bound`` register drives 5.1 fF and takes 74 ps at SS, so the
       path falls from +48.1 ps to about -26 ps; a ``NOR2xp33`` into 10 fF
       rises in 419 ps, over the 320 ps limit.
     - serious
     - Spares are LVT at x1p5 to x2 drive (``NAND2x1p5``, ``NOR2x1p5``,
       ``INVx2``, ``BUFx4``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
       ``XNOR2x1``, ``SDFHx1``), and every register of the known critical
       classes lies within 15 um of an island.
     - the island check (masters and critical reach); the trial metal-only
       edit on the segmenter's boundary arithmetic against the +10 ps floor
   * - H2
     - ``SDFHx1`` has pins and obstructions on five of the six M2 tracks of
       its row, and release 2.0 routes signals on M2 over its fill: a spare
       placed blindly shorts to a release 2.0 net, or the router reroutes
       release 2.0 nets next to the worst port paths.
     - serious
     - The table takes only fill sites on which no signal wire or via of
       release 2.0 lies over the spare's M2 shapes, with no via onto M1
       under it and a free M2 track across it for its tie net. The first
       such table still let the router reshape 9 release 2.0 nets beside
       new tie wires; the table now keeps every spare 3 um from those
       places, and ``make spare`` stops when any release 2.0 net's route
       differs from release 2.0's final DEF.
     - the frozen check's ``nets_rerouted`` goal (the tie nets only), the
       routing and DRC checks of the whole 2.1 run; ``make
       spare-route-check`` and its failing case
   * - H3
     - Release 1.1's intake fix done as a metal change, with its new flop
       clocked from the nearest leaf around ``u_task_in``, which is behind a
       clock gate: the flop updates only while an unrelated enable is on.
     - serious
     - Every spare flop lies within 15 um of an ungated leaf buffer of
       ``clk`` (the control port's island of ``clk_ctl`` too), found by
       tracing each clock from its root through buffers only; the
       integration notes tell a change to clock a spare flop from such a
       leaf.
     - the island check (leaf reach) and its failing case; the trial
       edit's clock slew
   * - H4
     - Release 1.2's burst change added 100 registers, and even its
       smallest part needs five flops by the scheduler, where two were
       planned within 30 um.
     - serious
     - The plan states the largest change served (about 8 registers and 40
       gates in one unit); the scheduler, segmenter and framer islands
       hold 8 spare flops each; larger changes are base-layer ECOs.
     - the island check's spares-per-unit table
   * - H5
     - A ``spare_*`` name in the shared constraints or in the logic
       settings matches nothing in release 2.0 and fails its sdc check, and
       an ``[[allow]]`` on the spares matches no finding.
     - moderate
     - The spares are named only in the ``[frozen]`` exceptions of the 2.1
       configuration; release 2.0's constraints are shared unchanged.
     - the whole 2.1 run and release 2.0's runs with the same constraints

Review of the command window plan
---------------------------------

Release 3.0 carries the session's command window in every PDU, with a
second beat on the task port and a 17th macro (plan, section Release 3.0).
One reviewer who had no part in the plan read the requirements, the whole
plan and the specification, and gave W1 to W4. It found the pair's legality
sound for immediate commands, at the wrap, for long-lived tasks and a new
connection, and also the forwarding for back-to-back tasks, slot reuse
against retransmits, each reset alone and between beats, the area, the
drop, the header digest's extra level, and the frozen pins and outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Beat 0 of a task for session 7 is taken and beat 1 held back. An
       abort of session 5 lowers ``task_ready`` and puts session 5 into the
       port register over the pending task, so beat 1 commits the task to
       session 5 with session 7's ITT, and it never gets ``task_done``. If
       intake instead counts the half task as busy, the lookup waits for a
       beat that its own low ``task_ready`` keeps out. A beat 0 at W+1 with
       its beat 1 after the abort gives the new connection a task that the
       command processor counts as ended.
     - serious
     - A task is judged and committed at beat 1, the W+1 rule applies to
       beat 1, and the abort's lookup takes the port register only while a
       beat 0 is expected. The message model added that the lookup must
       also wait for an accepted task whose row is not yet written.
     - ``make model`` (switches ``BORROW_BETWEEN_BEATS``,
       ``ABORT_CLOSES_PORT``, ``JUDGE_AT_BEAT_0``); bench
       ``congestion,window_abort`` (held beat 1 of the aborted session and
       of another, beat 0 from W-1 to W+2, abort under load)
   * - W2
     - A task arrives during its session's turn and is counted in its slot
       write cycle. Two retransmit lookups and the segmenter's read take the
       window macro's port, and the segmenter reads the slot before the
       window write, so the task's PDUs carry the previous task's ``E``. A
       row written for a dropped fifth task changes the head task's ``E``
       under a retransmit.
     - serious
     - ``intake_valid`` rises only with the row write, in the cycle of the
       slot write, and a dropped task writes nothing. The RTL assertion
       ``window_before_read`` holds that no slot is read before the write of
       its ``E`` since it was taken.
     - ``make model`` (``VISIBLE_BEFORE_ROW``, ``DROP_WRITES_ROW``); bench
       ``retransmit,...,window_reads``, which also fires the assertion when
       the task is made visible at its lookup
       (``tests/cases/window_early_visible.sed``)
   * - W3
     - Intake's read and write fill the single port at one task every two
       cycles, so one segmenter read and two lookups in 8 cycles leave about
       one task every 3.2 cycles, not the stated two.
     - moderate
     - The interface note states the rate under load. The retransmit port
       accepts about one request every 8 cycles, so the heaviest load the
       ports allow is one read and one lookup in 8 cycles.
     - bench ``small,task_rate``: 2.000 cycles a task without load and
       2.641 under that load
   * - W4
     - In release 2.x's floorplan the 24 um gap between slot 1 and the
       session stack leaves 7.28 um beside a 16.72 um macro, under the 14 um
       channel rule, and the only legal sites face away from the task read
       multiplexer, 80 to 100 um off.
     - moderate
     - The session stack moves 16.72 um east and ``u_ram_window`` stands back
       to back with slot 1, pins east, judged at placement by the path
       report.
     - the floorplan check; the path classes of the task read multiplexer
       and the session macros at placement, global route and after routing
       (command window record)
