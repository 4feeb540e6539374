Choiseul-PDS units
==================

This note gives the interfaces between the units of ``choiseul_pds`` and
the rules each unit keeps. The ports of the block are in the interface
note, and the field positions of every word named here are in
``rtl/pds_pkg.sv``. Every unit runs on ``clk`` with the synchronous
active-high ``core_rst``, except ``pds_axi_ctl``, whose AXI side runs on
``clk_ctl`` with ``ctl_rst``.

Conventions
-----------

* A ``*_valid``/``*_ready`` pair is a stream: the word is taken at an edge
  where both are high, and valid and the word hold until then.
* A ``*_valid`` without ``*_ready`` is a one-cycle event that the receiver
  must take in that cycle.
* ``*_req``/``*_ack`` is a read request held until ``*_ack``; the data
  follows as a ``*_valid`` event a fixed number of cycles later, in request
  order.
* ``core_ready`` rises when the initialization sweep ends. Port units keep
  their readies low and their valids low until then.
* ``scan_en`` only drives the test enable of ``pds_icg`` clock gates.
* Sessions are 8 bits wide everywhere. ``NUM_SESSIONS`` (192 to 256) sets
  the number of sessions that are kept. A session number at or above it is
  treated as the interface note says.

Clocks and resets (``pds_clk_rst``)
-----------------------------------

* ``clk_ctl`` is a divide-by-two of ``clk``: the divider flop toggles on
  every ``clk`` edge and is reset only while both synchronized resets are
  asserted. ``pds_clk_mux`` selects ``clk`` in place of the divided clock
  while ``test_mode`` is high. ``axi_clk`` is ``clk_ctl`` through a buffer
  cell.
* ``rst_n`` is synchronized into ``clk`` (``core_rst``). ``axi_aresetn`` is
  synchronized into ``clk_ctl`` (``ctl_rst``) and also into ``clk`` for the
  divider. Both assertion and release pass through the two-flop
  synchronizer ``pds_rst_sync`` (flops ``meta_q`` and ``sync_q``).
* ``core_ready`` is a flop: cleared by ``core_rst``, set when both
  ``tcp_sweep_done`` and ``sched_sweep_done`` are high.

Control port (``pds_axi_ctl``)
------------------------------

The AXI side decodes the register map of the interface note. Commands are
passed to its core side, a ``clk`` domain part of the same module that also
holds the event counters. The two clocks are synchronous, so words cross
between them as ordinary registers; a request crosses as a toggle and its
completion comes back the same way.

* ``cfg_*`` (to ``pds_tcp_state``): stream with ``cfg_op``
  (``CFG_READ_ROW``, ``CFG_INIT_ROW``, ``CFG_SESSION_PARAMS``,
  ``CFG_FREE_LIST``), ``cfg_session`` and ``cfg_wdata``. ``cfg_done`` is an event when the
  command has been written back (or read), with ``cfg_rdata`` the row for a
  read.
* ``set_*`` (to ``pds_sched``, which holds session state macro B): stream
  with ``set_write``, ``set_disable``, ``set_session`` and ``set_wdata``
  (the settings word). ``set_done`` is an event, with ``set_rdata`` for a
  read. A disable clears the enable bit of the stored word and keeps the
  other fields.
* A settings write sends, in this order: the ``set_*`` write, then a
  ``cfg_*`` ``CFG_SESSION_PARAMS`` command with the MSS, then an
  ``en_*`` event to ``pds_elig`` with the enable bit. The command is
  finished when all three are done.
* An abort (command 5) is run by the abort sequencer of the core side, as
  described under Per-session abort below. An abort of a session number at
  or above ``NUM_SESSIONS`` finishes in the cycle after it starts.
* ``ev_*`` are one-cycle events in ``clk``. Counters saturate or wrap as
  the interface note says.

Task intake (``pds_task_in``)
-----------------------------

* Owns the four task macros ``u_ram_slot0`` to ``u_ram_slot3``; macro k
  holds slot k of every session at the session's address.
* Accepts a task at most every two cycles. It looks up the session's held
  count and release pointer (``lookup_*``, combinational from
  ``pds_elig``), drops a fifth task, writes the task word into slot
  (release pointer + held) mod 4, and sends ``intake_valid``.
* Serves slot reads for the segmenter (``seg_task_*``) and the retransmit
  lookup (``rtx_task_*``). Each returns the 128-bit task word.
* Takes task releases from ``pds_rtx_store`` (``release_*`` stream, in
  release order), reads the slot for its ITT, pulses ``task_done`` and
  sends ``free_valid`` to ``pds_elig`` in the same cycle. A release of the
  session under abort sends ``free_valid`` without ``task_done``.
  ``release_busy`` is high while a taken release has not yet reached
  ``free_valid``.

Occupancy and eligibility (``pds_elig``)
----------------------------------------

Per session, in flops: pending count (tasks with data left to cut, 0 to 4),
held count (tasks in slots, 0 to 4), tail slot (2 bits; the release pointer
is the tail less the held count), window bit, enable bit. Sessions are kept
in groups of 16, each behind a clock gate that opens only when an event
names the group. Events that meet in one cycle apply together:

* ``intake_valid``: pending + 1, held + 1.
* ``cut_valid``: pending - 1 (the segmenter has cut the last segment of the
  session's head task).
* ``free_valid``: held - 1, release pointer + 1.
* ``win_valid``: window bit = ``win_bit``.
* ``en_valid``: enable bit = ``en_bit``.

A session is eligible when enabled, pending is not zero, the window bit is
set, and it is neither ``hold_a_session`` nor ``hold_b_session`` (when their
valids are high). On ``pick_req`` the unit finds the next eligible session
after the last one picked, in rotating order, and returns ``pick_valid``
with the session, its head slot (release pointer + held - pending, mod 4)
and its pending count. The search may take several cycles. It returns no
``pick_valid`` when no session is eligible, and the scheduler asks again.

Scheduler (``pds_sched``)
-------------------------

* Owns session state macros ``u_ram_a`` (progress word: deficit, offset and
  DataSN of the head task) and ``u_ram_b`` (settings word), and sweeps both
  at reset (``sweep_done``).
* Prefetches one turn: asks ``pds_elig`` for a pick, reads both words of the
  picked session, adds weight x 512 to the deficit (saturating at
  2^19 - 1), and offers the turn to the segmenter (``turn_*`` stream). An
  intake event (``intake_*``) for the session of the offered turn raises its
  ``turn_pend`` while the turn waits, so this one field of the stream can
  change before it is taken. It holds the session of the running
  turn and the session of the prefetched turn out of selection
  (``hold_a``, ``hold_b``) until the turn's progress word is written back.
* ``end_valid`` (from the segmenter) writes the progress word back to macro
  A and releases that hold.
* Settings reads and writes (``set_*``) share macro B's port.

Segmenter (``pds_segmenter``)
-----------------------------

* Takes a turn, reads the head task's slot (``seg_task_*``), and cuts
  segments by the size rule of the interface note.
* Counts intake events for the session of its running turn, so a task that
  arrives during a turn is cut in that turn without a new pick.
* For each segment: takes a free descriptor (``alloc_*``), sends a
  ``send_*`` command with the segment length, the length of the segment
  after it (``send_next_len``, the true length when known, otherwise the
  lower limit ``MIN_SEGMENT``) and the MSS, and waits for ``res_*``. At most
  one send is outstanding.
* On a grant (``res_grant``): writes the descriptor (``dwr_*``), emits the
  segment record (``nrec_*``) with the sequence number ``res_seq``, and
  charges the deficit. The next send goes 8 cycles after the previous one
  at the earliest.
* On a refusal: returns the descriptor (``dealloc_*``) and ends the turn.
* Ends the turn when the deficit does not cover the next segment's data,
  when ``res_more`` is low, or when the session has no more data. When the
  deficit is spent and no other turn is waiting (``turn_valid`` low), it
  adds a quantum and goes on. When the last segment of a task is cut it
  sends ``cut_valid``; if another task is pending it reads that task's slot
  and continues in the same turn. The 8-cycle spacing counts from the first
  cycle a send is offered, since the TCP state engine raises ``send_ready``
  two cycles after it takes the command.
* The turn end (``end_*``) carries the progress word. A session whose
  pending count reaches zero ends with deficit zero.
* Release 1.2: each segment is also cut at the next sequence boundary of
  the turn's limit L = 2^k. The standby path takes k, L and the bytes to the
  next boundary from the offered turn's settings and offset, and the
  running turn takes them from it. A segment that ends at a boundary
  carries a sequence-end bit through the segment queue into the record
  (bit 223) and the descriptor (bit 127), beside the task-end bit, which
  alone drives ``cut_valid`` and the task release.
* A turn of the session under abort ends as soon as no send is offered or
  outstanding. The check compares the running session with the abort in
  the same cycle, so no send is offered from the first cycle of the abort
  on. The standby state goes
  back to idle whenever ``turn_valid`` is low, which is how a withdrawn
  turn is dropped.

TCP state engine (``pds_tcp_state``)
------------------------------------

* Owns ``u_ram_lo`` and ``u_ram_hi`` (one 256-bit row a session) and sweeps
  them at reset: every field zero, next length ``MIN_SEGMENT``
  (``sweep_done``).
* One command enters every two cycles, chosen in the order ack, list-head,
  send, configuration. Counting from the cycle E in which a command is
  selected (cycle 0 for an uncontended ack): the row is read at E+1; at E+2
  the read data arrives, the write-back stage forwards into it, and the ack
  check, window update and send grant are made; congestion control runs at
  E+3; the row is written back at E+4; ``res_*`` follows at E+5 and the
  window bit (``win_*``) at E+6. The write-back sits at E+4, not E+5,
  because a single-port macro that reads every other cycle would otherwise
  write in the cycle of the next-but-one command's read. Two acks never take
  back-to-back command slots.
* Ack: as the interface note. When ``snd_una`` advanced, the list is not
  empty and no walk is active, it sends ``walk_*`` (session, head, new
  ``snd_una``) and sets the walk bit. Every accepted ack sends ``una_*``.
  ``ack_ready`` is low unless ``walk_room`` is high and an ack slot is free.
  An RTL assertion checks that an ack met by no other command sets its
  session's window bit at cycle 6 after it was captured.
* Send: granted if the window rule holds. On a grant, ``res_seq`` =
  ``snd_nxt``, ``snd_nxt`` += length, the descriptor is linked at the tail
  (``link_*`` from the old tail, or head = tail = descriptor for an empty
  list), next length = ``send_next_len``, MSS = ``send_mss``, and
  ``res_more`` is the new window bit. A refusal stores next length = the
  refused length and clears the window bit. Sends are taken only while
  ``link_room`` is high.
* List-head (from the free walker), with ``X`` = ``lhead_desc``:

  - ``lhead_empty`` = 1 and tail = X: the list is closed (head invalid) and
    ``commit_*`` tells the store to free X, with X's task release if
    ``lhead_final``. The walk bit is cleared.
  - ``lhead_empty`` = 1 and tail != X: head = X, and the walk resumes from
    X with the newest ``snd_una`` (``walk_*``).
  - ``lhead_empty`` = 0: head = X. If ``snd_una`` differs from
    ``lhead_una`` the walk resumes from X, otherwise the walk bit is
    cleared.
  - ``lhead_more`` = 1 (the pass limit was reached, ``lhead_empty`` = 0):
    head = X, the walk bit stays set and the walk resumes from X with the
    newest ``snd_una``. It goes to the back of the walk queue.
* Configuration: reads, row writes and session parameters (MSS, and next
  length = ``MIN_SEGMENT``, which is a lower limit whatever the new
  settings); the window bit is computed again.
* List free (``CFG_FREE_LIST``, from the abort): ``snd_una`` = ``snd_nxt``
  and ``una_*`` is sent, as for an accepted ack but without congestion
  control. If the list is not empty and no walk is active it sets the walk
  bit and sends ``walk_*``; a walk already queued or running resumes at its
  list head with the new ``snd_una``. The command enters only while
  ``walk_room`` is high. ``cfg_rdata`` is the new row.
* An ack taken at the port while its session is under abort is dropped and
  counted as stale, like one of a session that is not kept.
* Acks go first, but a waiting send or list-head command is taken in at
  least one of every four command slots, so back-to-back acks cannot starve
  segments or walks.

Retransmit store (``pds_rtx_store``)
------------------------------------

* Owns ``u_ram0`` to ``u_ram3``: bank 0 (descriptors 0 to 255) in
  ``u_ram0`` (low word) and ``u_ram1`` (high word), bank 1 in ``u_ram2`` and
  ``u_ram3``. The link field is in the high word.
* Free bitmap of 512 bits in eight groups of 64; ``alloc_*`` offers a free
  descriptor when one exists, except for two cycles after each take and
  while two taken descriptors are not yet written. ``dealloc_*`` and frees
  clear it back. Each descriptor's segment length is computed when it is
  written and kept in spare bits of its high word, so the walker does not
  add it up again.
* Writes descriptors (``dwr_*``, with link invalid) and links (``link_*``:
  read-modify-write of the high word of ``link_from``). A link waits until
  the descriptor it is written into has had its own write, or that write
  would clear it.
* Free walker: one walk at a time from a queue of seven ``walk_*``
  requests (``walk_room`` is low when fewer than four entries are free;
  list-head
  commands do not wait for it, or the walker and a full queue would wait
  for each other). It keeps the
  newest ``snd_una`` of the walked session from ``una_*``. It frees every
  fully acknowledged descriptor that has a link, sending a task release for
  each whose final bit is set, and ends with ``lhead_*`` as the TCP state
  engine expects. ``commit_*`` frees a kept descriptor.
* A walk frees at most eight descriptors in one pass. After the eighth it
  ends with ``lhead_more``, and the TCP state engine queues it again behind
  the walks already waiting. Each session still has at most one walk
  queued or running, so the queue cannot overflow. The seventh entry is
  for a long walk that queues again: with six, a walk that stayed queued
  for the whole abort left three entries to the other sessions, and under
  back-to-back acknowledgments one ack waited 28 cycles (25 more than
  without the abort).
* Task releases go out in order (``release_*``). A release waits while an
  accepted retransmit of the same session and slot is still reading.
* Retransmit requests: reads the descriptor, checks that it has been
  written by a grant since it was allocated and holds the sequence number, reads its task slot (``rtx_task_*``), and
  emits a segment record (``rrec_*``) with the retransmit bit, the tag
  of one of four outstanding-retransmit entries and, in release 1.2, the
  sequence-end bit from descriptor bit 127, which the link write keeps. ``rtx_done_*`` from the
  framer frees the entry. A request whose descriptor belongs to the session
  under abort is dropped and counted.

DMA requests (``pds_dma_req``)
------------------------------

* Merges new records (``nrec_*``) and retransmit records (``rrec_*``),
  alternating when both wait. For each it sends the request on
  ``dmareq_*`` and pushes the record into an 8-entry queue towards the
  framer (``frec_*``) in the same order. It stops taking records while the
  queue is full. The queue does not keep the host address, which only the
  request needs, so ``frec_data`` bits [47:0] are zero.

Staging buffer (``pds_staging``)
--------------------------------

* Owns ``u_ram0`` to ``u_ram3``: 1,024 slots of 16 bytes, slot k in macro
  k mod 4 at address k / 4. Each arriving beat is written into the next
  slot through a one-beat write buffer in front of its macro. Beats are
  offered to the framer in order (``stg_*``), and each beat taken returns
  one credit on ``dmard_credit``. An RTL assertion checks that no slot is
  written before it has been read.

Framer (``pds_framer``)
-----------------------

* Takes a record (``frec_*``), builds the BHS (F from the task-end bit, and
  in release 1.2 also from the sequence-end bit), computes its header digest
  while the previous segment streams, and packs header, data from ``stg_*``
  (ceil(data / 16) beats), padding and data digest into 32-byte beats on
  ``tx_*``. A new segment starts on the cycle after the last beat of the
  previous one.
* Data digest: ``pds_crc32c``, 16 bytes a cycle in two stages; the last
  beat is folded by its byte count (4, 8, 12 or 16).
* After the last beat of a retransmitted segment it sends ``rtx_done_*``
  with the record's tag, and after every segment ``ev_segment``.

Per-session abort
-----------------

The abort sequencer sits in the core side of ``pds_axi_ctl``, next to the
other multi-step commands. From the start of command 5 until its last step
it holds ``abort_active`` high and drives ``abort_session`` from
``SESSION``, which cannot change while the command is busy. Every unit that
must treat the session differently compares its own registers with
``abort_session``. No unit searches all sessions for it.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``abort_active``, ``abort_session``
     - ``pds_axi_ctl`` to ``pds_task_in``, ``pds_sched``,
       ``pds_segmenter``, ``pds_tcp_state``, ``pds_rtx_store``,
       ``pds_dma_req``, ``pds_framer``
     - the session under abort (``pds_dma_req`` and ``pds_framer`` take
       only the session)
   * - ``set_disable``
     - ``pds_axi_ctl`` to ``pds_sched``
     - with ``set_valid``: clear the enable bit of the settings word and
       keep its other stored bits ([43:0] in release 1.2)
   * - ``abort_hold``
     - ``pds_sched`` to ``pds_axi_ctl``
     - ``hold_a`` or ``hold_b`` is the session
   * - ``progress_zero_valid``, ``progress_zero_done``
     - ``pds_axi_ctl`` and ``pds_sched``
     - write the session's progress word to zero, and its completion
   * - ``abort_record``
     - ``pds_segmenter`` to ``pds_axi_ctl``
     - a granted record of the session waits for the DMA request queue
   * - ``abort_queued``
     - ``pds_dma_req`` to ``pds_axi_ctl``
     - a queue entry holds a record of the session
   * - ``abort_framed``
     - ``pds_framer`` to ``pds_axi_ctl``
     - the record register, the first beat in the skid register, or the
       segment on ``tx`` belongs to the session
   * - ``abort_rtx_wait``
     - ``pds_rtx_store`` to ``pds_axi_ctl``
     - an outstanding-retransmit entry belongs to the session
   * - ``abort_release_wait``, ``release_busy``
     - ``pds_rtx_store``, ``pds_task_in`` to ``pds_axi_ctl``
     - a release of the session is queued, or any release is between its
       slot read and ``free_valid``
   * - ``commit_valid``, ``commit_session``
     - ``pds_tcp_state`` to ``pds_axi_ctl``
     - the commit that closes a list
   * - ``abort_lookup``, ``abort_held_valid``, ``abort_held``
     - ``pds_axi_ctl`` and ``pds_task_in``
     - read the session's held count through the intake lookup
   * - ``free_drop_req``, ``free_drop``
     - ``pds_axi_ctl`` and ``pds_task_in``
     - a ``free_valid`` for the session without a slot read, taken in a
       cycle without a release
   * - ``cut_drop_req``, ``cut_drop``
     - ``pds_axi_ctl`` and ``pds_segmenter``
     - a ``cut_valid`` for the session, taken in a cycle without a grant

The sequencer goes through these steps. Each waits only on flags of the
session, so the other sessions keep running throughout.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Waits for
   * - disable
     - ``en_*`` with the enable bit clear; ``set_*`` disable
     - ``set_done``
   * - turn
     - ``pds_sched`` drops a pick of the session and withdraws its
       prefetched turn unless the segmenter takes it in that cycle; the
       segmenter ends a running turn of it
     - ``abort_hold`` low, so the last write-back of its progress word
       is done
   * - progress
     - ``progress_zero_valid``; macro A is written in a cycle without
       ``end_valid``
     - ``progress_zero_done``
   * - drain
     - none; no record of the session can be made any more
     - ``abort_record``, ``abort_queued``, ``abort_framed`` and
       ``abort_rtx_wait`` all low (taken through a register)
   * - free
     - ``cfg_*`` ``CFG_FREE_LIST``
     - ``cfg_done``; if the new row has a list, on to close
   * - close
     - none; the walker frees the list in passes
     - ``commit_valid`` for the session
   * - release
     - none
     - ``abort_release_wait`` and ``release_busy`` low
   * - lookup
     - ``abort_lookup``: ``task_ready`` low, then the session goes into
       the intake port register
     - ``abort_held_valid`` with the held count h
   * - drop
     - h ``free_drop`` and h ``cut_drop`` events
     - both counts at zero; ``abort_active`` falls
   * - done
     - ``COMMAND_STATUS`` clears
     -

The drop step relies on the pending count equalling the held count by
then. Every task whose last segment was cut has its final descriptor on
the list, the list has been freed, and every release has been applied, so
only tasks with data left still hold a slot. The assertions on ``free_valid``
and ``cut_valid`` in ``pds_elig`` check this.

Tasks of the session are dropped at the intake lookup while
``abort_active`` is high, and a task already past the lookup when the
abort starts is counted in the held count and let go in the drop step.
Releases taken while ``abort_active`` is high give no ``task_done``.
The sequencer works from its own copy of ``SESSION`` taken when the command
starts, so ``SESSION`` and ``DATA`` writes are applied while an abort runs,
where the other commands hold them until they finish. A core reset clears
the sequencer with everything else. A control reset
leaves it running, since it is on ``clk`` and ``core_rst``.

The waits have these bounds, from the design. They are estimates and are
not measured by a committed run.

* Drain: the records ahead of the session's last read, at most the
  segmenter's record, eight queue entries, the framer's record and the
  segment on ``tx``. With the host at 16 bytes a cycle and ``tx_ready``
  high, that is about 11 x MSS / 16 cycles (6,200 cycles at an MSS of
  8,960). An idle session drains in one cycle.
* Free: a pass frees eight descriptors at two cycles each and is queued
  again through the list head, about 24 cycles uncontended, so 512
  descriptors take about 1,500 cycles in 64 passes.
* Acknowledgment stall: an ack waits for ``walk_room``. Under
  back-to-back acknowledgments of other sessions, whose own walks take
  about nine cycles each, the ack-rate run measures a longest wait of 17
  cycles during the abort of a session holding 480 descriptors, against 3
  before it, and 2,484 cycles for the whole abort.

