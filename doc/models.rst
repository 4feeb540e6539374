Protocol models
===============

The TCP state engine, the retransmit store and task intake share three
things: the per-session in-flight lists, the retransmit descriptors and the
task slots. Their ordering and replay rules are the block's main job, so we
check them with two Murphi models run by rumur. ``model/messages.m`` treats
each unit as a process that takes whole messages. ``model/tcp_pipeline.m``
follows the TCP state pipeline cycle by cycle, with its forwarding, its
command queues and the descriptor store behind it. Both models include the
per-session abort (command 5). Each model has switches that put back a rule
we replaced, and each switch gives the counterexample that made us replace
it. For the abort, each switch takes out the fix of one finding of the
abort's review (A1 to A6). The counterexamples are written up as directed
testbench cases in *Model counterexamples*.

Running
-------

``make -C model`` generates C with rumur, compiles it with
``cc -O2 -mcx16`` and runs both verifiers. It fails when a verifier reports
an error, or when one runs past the time limit. ``make -C model variants``
builds one copy of a model for each switch, with the switch set, and fails
unless each copy stops on an error with the expected message. The traces are
left in the build folder.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BUILD``
     - ``build/model``
     - generated C, verifiers and logs
   * - ``THREADS``
     - 4
     - verifier threads (fixed when the C is generated)
   * - ``TIME_LIMIT``
     - 300
     - seconds for each verifier run

Rumur comes from the Debian package ``rumur``. We use stuck-state deadlock
detection and do not pack states, which cut the message model's run from
103 s to 81 s.

Message model
-------------

Every unit takes one message at a time and finishes with it before the next.
A message that a unit does not expect in its state stops the check.

.. list-table::
   :header-rows: 1

   * - Message or step
     - Rule in the model
   * - task
     - ``task``: written into the next slot, or dropped when both slots are
       held or the session is aborting
   * - pick and segment cut
     - ``pick and cut``: any enabled session with pending data and its
       window bit set; a descriptor is taken from the free pool. The cut
       starts from the session's progress word
   * - prefetched turn
     - ``prefetch turn``: another session is picked while a segment is on
       its way to the pipeline; ``cut prefetched turn`` cuts it once the
       segmenter is free
   * - sent segment
     - ``pipeline takes send``: the window gate, then grant (write the
       descriptor, queue the link for the old tail, write back the progress
       word, start the host read) or refusal (return the descriptor)
   * - host read
     - ``read requested``, ``read sent``: one read is due at a time, from
       the grant or the acceptance of a retransmit until its last beat on
       ``tx``
   * - ack, loss
     - ``ack``: the ack rule, loss halving, walk start; only for data that
       has left on ``tx``
   * - free
     - ``walker reads descriptor``: one descriptor a step, and the pass ends
       after it frees ``WALK_PASS`` descriptors
   * - list head
     - ``pipeline takes list head``: close and commit, hold and resume, set
       the head, or queue the walk again after a full pass
   * - link, commit
     - ``store applies``: link and commit writes in the order the pipeline
       sent them
   * - retransmit request
     - ``retransmit request``, ``store takes retransmit request`` (dropped
       for an aborting session)
   * - task release
     - ``task release``: the oldest queued release of each session is taken
       once no retransmit of its slot is due. A held release delays only
       the later releases of its own session. A release that finds the
       queue empty and its slot not being read is taken at once. An
       aborting session's release frees the slot without ``task_done``.
       Every release has this rule
   * - abort
     - ``abort starts`` (step 1), ``abort frees list`` (steps 2 to 4),
       ``abort completes`` (steps 5 and 6)

Sizes are two sessions, two slots a session and three descriptors. Sessions
and descriptors are scalarsets, so rumur reduces their symmetry. To keep the
state count down we made these cuts:

* MSS is one unit and tasks are one or two units long, so a task has one or
  two segments. Three tasks are offered in all, which is enough to reuse a
  slot and to drop a task. An abort counts as one of the three, so a run
  has either three tasks or two tasks and one abort. Two tasks are enough
  for every finding of the abort's review.
* One retransmit request is offered. It can be made at any time while its
  segment is in flight and can arrive at any later time.
* One host read is due at a time, so a grant or a retransmit waits until
  the previous read has left. A read is requested in one step, and its data
  and last beat leave in the next. A read that is due but not requested
  stands for the RTL's reads that wait in the segmenter or the request
  queue.
* A walk frees one descriptor a pass (eight in the RTL). With three
  descriptors this is the only pass size at which another session's walk
  can wait behind a list longer than one pass.
* Acks arrive in order, with a window of three units. The congestion window
  runs from two to three units and is halved on loss. ``ssthresh``, the
  count of congestion avoidance and stale or reordered acks are left to the
  pipeline model.
* A turn is one segment: any eligible session may be picked for each
  segment. Deficits are not modelled.
* A task release is taken in the step that frees its last descriptor,
  unless a retransmit holds it or another release is queued.
* The RTL moves a held release into one of four park records (one for each
  retransmit entry), and later releases of its session follow it there.
  The model has no park records. Its one queue keeps the arrival order,
  and the rule takes the oldest release of a session. With two sessions
  at most two records are in use, so the wait for a free record is left
  out.
* The abort's six steps are three rules. The progress write waits for the
  reads and is taken with the ack of ``snd_nxt``, because nothing uses the
  progress word of a disabled session in between. The held slots are
  released in the step that completes the abort, once the list is closed
  and no release of the session is queued.

Pipeline model
--------------

One rule is one clock cycle. A command enters in every second cycle, an ack
first, then a waiting list head, then the send or the configuration write
offered in that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step in the model
   * - 1
     - row read from the single-port row memory
   * - 2
     - read data, replaced by the row of the youngest command of the same
       session in cycles 3 and 4; the model computes the whole command at
       the end of this cycle
   * - 3
     - result held
   * - 4
     - row written back; walk, link, commit, ``snd_una`` broadcast, send
       result and window bit sent
   * - each cycle
     - the store applies one queued write, or else the free walker reads one
       descriptor with the newest broadcast ``snd_una``

The row holds ``snd_una``, ``snd_nxt``, right edge, ``snd_wl1``, ``cwnd``,
``ssthresh``, the congestion avoidance count, head, tail, next segment
length and the walk bit. The model also keeps the window bits, the
descriptor table with its free pool, the store's write queue, the walk queue
and the list-head queue.

The abort starts at any time (``abort starts``), and from then on no send or
ack of the session is offered. Once the session's last send has had its
result, the abort's ack of ``snd_nxt`` enters the pipeline like a send,
behind waiting list heads (``cycle with the abort's ack``). It moves
``snd_una`` to ``snd_nxt``, broadcasts it and starts a walk unless the walk
bit is set. A walk already queued or running is continued, because its list
head compares ``snd_una`` again. A walk frees one descriptor a pass and then
sends a list head marked "more", which makes the descriptor it names the
head and queues the walk again. The abort completes (``abort completes``)
when no command, walk, list head or store write of the session is left and
the row shows an empty list with the walk bit clear.

Sizes are two sessions and two descriptors, MSS two units, segments of one
or two units and two units sent per session in all. The following are left
out or cut down:

* Acks that cover everything sent, with a full window and no loss, can come
  in any command slot. One other ack (stale, partial, zero window, loss or a
  newer SEG.SEQ) is offered in all, and one configuration write.
* The segmenter sends whenever it has no send outstanding, whatever the
  window bit says, so refusals are frequent. The length after a segment is
  taken as that segment's length.
* Task slots, retransmits and the eligibility logic are not in this model.
  The send result and the window bit leave in cycle 4, one and two cycles
  earlier than in the RTL.
* The abort's waits for turns, host reads and task releases are left to the
  message model. One abort is offered, and acks of an aborting session,
  which would be counted as stale, are not offered.
* With two descriptors no walk can wait behind a list longer than one
  pass, so the pass bound is checked in the message model only.
* The store's port arbitration (writes first, one access a cycle) is ours.
  The RTL arbitrates per bank.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages
     - Pipeline
   * - every descriptor in flight is in exactly its own session's list,
       reachable from where the next walk starts, and no free descriptor is
       in a list
     - yes
     - yes
   * - a list runs in sequence order without gaps and ends at ``snd_nxt``;
       an empty list means ``snd_una`` = ``snd_nxt``
     - yes
     - yes
   * - no link or commit lands in a descriptor that is free, reserved,
       linked or of another session
     - yes
     - yes
   * - a granted segment ends within the right edge and ``snd_una`` +
       ``cwnd``
     - yes
     - yes, against the rows with every earlier command applied
   * - a command reads, after forwarding, the row that all earlier commands
       of its session left
     -
     - yes
   * - the row memory never sees a read and a write in one cycle
     -
     - yes
   * - ``cwnd`` (and ``ssthresh``) never below two MSS
     - yes
     - yes
   * - a task's slot is held while any of its descriptors is in flight;
       each session's slots are released in order; a segment read or a
       retransmit reads only a slot that its task still holds
     - yes
     -
   * - no descriptor is freed twice or freed from another session's list
     - yes
     - yes
   * - no slot is released twice, and no ``task_done`` of a session goes out
       after its abort started
     - yes
     -
   * - no host read of a connection is due, requested or sent after its
       abort completed
     - yes
     -
   * - after an abort completes, and until the session takes a new task
       (messages) or sends again (pipeline), the session has no slot, turn,
       segment, descriptor, walk or list head, ``snd_una`` equals
       ``snd_nxt`` and its progress word is zero
     - yes
     - yes, without slots, turns and progress
   * - a walk waiting in the queue waits for at most one pass of another
       walk
     - yes
     -
   * - no state without a successor (stuck-state deadlock detection)
     - yes
     - yes
   * - from every state the system can reach a state with no task held
       (messages) or nothing in flight (pipeline) and no abort running
     - yes
     - yes

Results
-------

Measured by ``make model`` on the shared build machine (15 cores) with 4
threads, in two runs at a load average of 1 to 7 from other jobs:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``, release 3.0 intake
     - 1,477,267
     - 8,401,823
     - 82 s
     - pass
   * - ``messages.m`` with ``ONE_BEAT`` (release 2.x intake)
     - 2,886,095
     - 23,298,752
     - 232 s at a load near 12
     - pass
   * - ``tcp_pipeline.m``
     - 2,545,540
     - 5,492,403
     - 71 to 73 s
     - pass

With a sign-off run beside them (load average 10 to 22) the one-beat run
took 247 to 274 s and the pipeline model 104 to 121 s, so the one-beat run
comes close to the time limit under such load. Before release 3.0 the message model took 165 s and the pipeline
model 64 s at a load near 8, and a second run 168 s and 67 s; the one-beat
run then took the head of the release queue alone, whatever its session,
and had 2,885,759 states. Before the abort the models had 959,266
and 282,949 states and took 72 s and 9 s on the same machine. The liveness proof runs on one thread.
Generating and compiling the C adds about 35 s.

Offering the abort on top of three tasks took the message model to 16
million states and 335 s before the liveness proof started, and that proof
did not finish, so an abort now takes the place of a task. Without loss the
message model has 901,627 states and takes 37 s, but loss stays in. With
three units sent per session the pipeline model (before the abort) took 1.7
million states and two minutes, and a second odd ack took it past five
minutes, so we kept the smaller sizes. An earlier, larger form of the
message model (three tasks for each session, reordered acks, zero windows)
passed 20 million states without an error before we stopped it at ten
minutes.

``make -C model variants`` runs nineteen switched copies. Every one stops on
its own error within a few seconds, except ``ABORT_CLOSES_PORT``, whose
liveness error is found after the whole state space (about 80 s). We also
made each new abort check fail once by hand on a copy of the model with a
fault put in (a completion that keeps the slots, one that does not wait for
the list, a free called twice, the naive release with the earlier checks
taken out). The release order was checked the same way. A copy that asserts
that no release is taken while an older release of the other session
waits for its retransmit stops on that assertion, which shows that the
model reaches the pass. A copy whose releases do not wait for the
retransmit stops on the invariant that a retransmit reads from a slot its
task still holds. These copies are not kept.

What the models found
---------------------

Each item is a rule in the plan as it stood, the case that breaks it, and
what we decided. The switch puts the old rule back.

* Walk end (``NAIVE_WALK_END``, both models). A walker that frees the last
  covered descriptor of a list and reports the list empty loses a segment
  that a send linked behind it in the meantime, and the link is then written
  into a free descriptor. The message model found a second form: the send
  was granted before the walk, but its link had not reached the store when
  the walker read the descriptor. Decided: the walker keeps that descriptor
  and reports it. The list-head command closes the list and commits the free
  only when the tail is still that descriptor, and otherwise makes it the
  head and resumes the walk from it.
* Row write-back in cycle 5 (``WRITE_BACK_CYCLE_5``). The TCP state macros
  are single-port, and with one command every two cycles a write in cycle 5
  meets the read of the command two slots behind. Decided: write back in
  cycle 4, with the walk, link, commit and broadcast, and forward from cycle
  4 only. The model never forwards from cycle 3. The window bit still
  reaches the eligibility flops in cycle 6.
* Retransmit lookup (``RTX_ACCEPTS_ALLOCATED``). A descriptor taken from the
  free bitmap for a new segment is not written until the grant and still
  holds the previous segment. A late request for that segment matched its
  sequence number and read the buffer of a task whose ``task_done`` had
  gone out. Decided: a request is accepted only for a descriptor written by
  a grant since it was taken. A reserved descriptor counts as free.
* Descriptor write and link (``WRITE_AFTER_LINK``). When the new
  descriptor's own write comes from another source than the link into the
  old tail, the link can land first, in a descriptor that still holds an old
  segment. Its own write then clears the link. Decided: a link waits until
  the descriptor it is written into has been written.
* Retransmit aliasing (``RTX_SAME_SESSION``). A request carries no session
  (descriptor index, sequence number and session would need 49 bits of the
  48 in ``rtx_data``). A request for a freed segment of one session can
  match the same descriptor holding another session's segment at the same
  sequence number, and that segment is sent again. It is in flight, so we
  accept this, and the testbench must expect it.

The abort's review found six faults in the abort as first planned. Each
switch takes out one fix, and each copy reaches an error that the specified
abort does not:

* Progress word (A1, ``NAIVE_ABORT_PROGRESS``). The abort of a session
  after the first of its task's two segments was granted leaves the
  progress word at one unit, and the next connection's first task would
  start there. Decided: once the segment being sent has had its result,
  the abort writes the progress word to zero.
* Prefetched turn (A2, ``NAIVE_ABORT_TURN``). While R's segment is on its
  way to the pipeline, S is picked as the next turn. The abort of S sees no
  segment of S, no read and an empty list, and completes with S's turn
  still waiting to cut from a released slot. Decided: the abort ends a
  prefetched turn of the session without a cut and waits until no turn of
  it is running or waiting.
* Queued release (A3, ``NAIVE_ABORT_RELEASE``). An accepted retransmit of
  S's last segment holds S's task release in the queue after the commit
  freed the descriptor, and the abort starts before that release is taken.
  An abort that releases the held slots at once leaves the queued release
  behind, and it would release the slot a second time.
  Decided: the abort waits until no release of the session is queued, and
  releases of an aborting session free their slot without ``task_done``.
* Walk at the abort (A4, ``NAIVE_ABORT_FREE``, both models). The abort
  frees the list itself and closes it while a walk of the session is queued
  (messages) or its list head is waiting (pipeline). The walk then starts
  at, or would commit, a descriptor that is already free. Decided: the
  abort's free is an ack of ``snd_nxt`` through the pipeline, and the
  ordinary walk does the rest.
* Granted read (A5, ``NAIVE_ABORT_READS``). The abort waits only for reads
  already requested from the host. S's segment is granted and its read not
  yet requested, so the abort frees its descriptor and releases its slot
  while the read is still due. Decided: a read counts from the grant (or
  the acceptance of the retransmit) until its last beat on ``tx``.
* Walk pass (A6, ``NAIVE_WALK_PASS``). A walk that frees its whole list in
  one pass keeps the walker while another session's walk waits. The model
  shows it with two reads, and in the RTL a 512-descriptor abort would hold
  the walker for about 1,024 cycles. Decided: a walk frees at most
  ``WALK_PASS`` descriptors (eight in the RTL) and then queues again behind
  the other walks.

With every switch cleared the specified abort passes both models. The
models found no fault in it.

These were decided while writing the models and hold in both:

* ``ssthresh`` on loss is taken from the bytes in flight after the ack.
* The new descriptor's fields and the link into the old tail go to the
  store in one ordered queue, the descriptor first.
* The free walker compares against the newest broadcast ``snd_una``. A
  list head whose ``snd_una`` differs from the row's resumes the walk, so a
  broadcast that arrives after the walker's last read is never lost.
* A refused send returns its descriptor, stores the refused length as the
  next length and clears the window bit. A lower bound for an unknown next
  length is enough: the window bit can be too hopeful but never too
  cautious, and the liveness check finds no session left waiting.

Release 3.0 intake
------------------

Release 3.0 takes a task as two beats and keeps the command window value
``E`` of every task slot in a row of the command window memory (plan,
section Release 3.0). The message model now has that intake, and
``make model`` runs it twice: as release 3.0, and as ``messages_one_beat``,
a copy with ``ONE_BEAT`` set, which is release 2.x's intake, with the
task release rule that every release now has.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule in the model
   * - both beats
     - ``task beats 0 and 1``: judged at beat 1 by the abort's rule, the
       held count and the drop rules. An accepted task writes its slot and
       queues its row merge, forwarded from the newest queued row write of
       its session. A dropped task writes nothing
   * - beat 0, then an abort
     - ``abort starts between beats``, then ``task beat 1``
   * - row write
     - ``intake writes window row``: the row is written, and only then is
       the task visible to the scheduler
   * - abort lookup
     - ``abort looks up held count``: only while a beat 0 is expected and no
       row write is queued

``E`` takes values 0 to 2. A new task gets a value that differs from every
task its session holds and from the old field of its slot, so that a
stale read shows. A released slot's field is undefined, as a freed
descriptor is. The segmenter's cut and the retransmit read ``E`` from the
row, and ``E`` travels in the send record to the PDU. The invariant is that
every PDU, first or retransmitted, carries its own task's ``E``, with
assertions that no slot is read before its ``E`` is written, that a row
write never changes another task's ``E``, that no task becomes visible after
its slot was released, and that a task is judged for the session its beat 0
named.

The model allows any number of cycles between a task's slot write and its
row write, and up to two queued row writes. The RTL is stricter: a task's
row is read only after the previous task's row is written, so it never
needs the forwarding. A model that passes with the queue covers that
order too.

Cuts. With the two beats as separate steps the release 3.0 run took 930 s
and 9.8 million states. The beats are now one step unless an abort starts
between them, since only beat 1 and the lookup read the port register, and
loss (the halving of the congestion window) is left out of the release 3.0
run, since it only changes when a session's window bit is set. Loss stays
in the one-beat run. The window memory's port sharing is not modelled, so
the rate under load is not checked here (the testbench measures it), and
the model has no resets, so a core reset between the beats is left to the
testbench.

Each switch puts back one rule of the design review of the command window
plan (Choiseul-PDS design review, W1 and W2), and each copy stops on its
own error:

.. list-table::
   :header-rows: 1

   * - Switch
     - Error
     - Trace
   * - ``BORROW_BETWEEN_BEATS``
     - a task judged for a session its beat 0 did not name
     - beat 0 of session 0, an abort of session 1 starts, its lookup takes
       the port register, and beat 1 is judged for session 1
   * - ``ABORT_CLOSES_PORT``
     - the liveness property that every task completes and every abort ends
     - beat 0, an abort starts, and beat 1 is held out while the lookup
       waits for a beat 0
   * - ``JUDGE_AT_BEAT_0``
     - a task visible after its slot was released
     - beat 0 of session 1 is judged ordinary, the abort of session 1 runs to
       completion, and the late beat 1's row write makes the task visible in
       the new connection
   * - ``VISIBLE_BEFORE_ROW``
     - a slot read before its task's ``E`` is written
     - a task visible once its slot is written is cut before its row write
   * - ``DROP_WRITES_ROW``
     - a PDU that does not carry its own task's ``E``
     - tasks A (``E`` 0) and B (``E`` 1) are accepted and a third task (``E``
       2) is dropped for a full session, but writes its row; A's segment, or
       a retransmit of it, carries 2
   * - ``NO_ROW_FORWARD``
     - a row write that changes another task's ``E``
     - A's row write waits, B merges from the stored row without A's field,
       and B's write puts back the slot's old field after A's

The correct model found one more fault, in the lookup as first written,
which waited only for a beat 0. Task A of session 1 takes both beats and is
accepted while its row write waits, task B of session 0 takes both beats,
and the abort of session 1 then looks up, frees the list and completes,
releasing A's slot. A's row write then lands and A becomes visible in the
new connection. Decided: the lookup also waits until no accepted task's row
is unwritten, as release 2.x's lookup waits for the lookup and write
stages. The RTL's lookup waits for an empty commit stage, which includes
that. The interface note states the rule (section Control port, the abort
command), and each trace is a testbench case.
