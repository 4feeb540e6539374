Choiseul-PDS plan
=================

Choiseul-PDS schedules iSCSI Data-In PDUs for one 100GbE port of the storage
array's front-end offload ASIC. It holds read tasks for 256 sessions, one TCP
connection each, and gives deficit weighted round-robin turns to the sessions
whose TCP window admits their next segment. It reads the payload from host
memory, frames each PDU with CRC32C header and data digests, and hands TCP
segments to the transmit engine. The block is ``choiseul_pds``, flat, in ASAP7
at 900 MHz, with 16 SRAM macros and about 48,000 cells.

What is seen at the ports and registers, with every rule that a testbench
needs, is in the interface note (Choiseul-PDS interface). The interfaces
between units are in the units note (Choiseul-PDS units). This plan gives the
design behind both, with its sizes, floorplan and clocking, for release 1.2
(section Release 1.2) and for release 3.0, which carries the command window
in every PDU (section Release 3.0). Where the design has moved on from the reviewed plan,
the reason is given here, and the design review (Choiseul-PDS design review)
holds the failing case.

Data flow
---------

In normal operation a task goes through these steps:

* The command processor sends a read task on the south port.
  ``pds_task_in`` writes it into the session's next free slot of the task
  SRAMs, and ``pds_elig`` counts it.
* A session is eligible when it is enabled, has a task with data left to
  cut, has its window bit set and is not in a turn. ``pds_sched`` picks
  eligible sessions in rotating order and gives each a deficit round-robin
  turn.
* During the turn ``pds_segmenter`` cuts the head task into segments, on a
  grid of 8 cycles. Each segment carries exactly one Data-In PDU.
  Every new segment is a send command through the TCP state pipeline, which
  checks it against the window and assigns its sequence number in the same
  read-modify-write.
* A granted segment gets a retransmit descriptor at the tail of its
  session's in-flight list, and one DMA read goes out on the north port.
* Read data returns on the credit port into the staging SRAMs.
  ``pds_framer`` builds the 48-byte BHS, computes the digests and streams
  header, data, padding and digests east in 32-byte beats, with ``tx_desc``
  on the first beat.
* Acknowledgments from the west update the session's TCP state, and the new
  window bit reaches ``pds_elig`` six cycles after capture. When
  ``snd_una`` advances, the free walker frees the acknowledged descriptors.
  When the last descriptor of a task is freed, its slot is released and
  ``task_done`` reports it.

Less frequent cases:

* A retransmit request from the west names a descriptor and its sequence
  number. The retransmit store checks both, reads the task slot, and the
  segment goes through the DMA request unit and the framer again. It is sent
  equal byte for byte to the original and is not gated by the window.
* A fifth task for one session, a task of length zero or one for a session
  number out of range is accepted, dropped and counted, so one session never
  blocks the task port for the others.
* Configuration comes through the control port on ``clk_ctl``. Per-session
  rows are written indirectly, through the TCP state pipeline and the
  scheduler's settings macro.

The PDU data length is the smallest of the session's
MaxRecvDataSegmentLength, the MSS less header, digests and padding, the
bytes left in the task and the bytes to the next sequence boundary (the
interface note, section Segments). MaxRecvDataSegmentLength, the MSS and
MaxBurstLength then all hold, and a digest never spans two segments.

In releases 1.1 to 2.1, ExpCmdSN and MaxCmdSN are the constant pair
0x00000002 and 0x00000000 in every PDU. The reviewed plan took the pair when
a PDU was framed, so a retransmit could carry other bytes under the same
sequence numbers than the original (second review, case 6), and the
constant pair avoided that. RFC 7143 (section 4.2.2.1) forbids a target to
send a MaxCmdSN below ExpCmdSN - 1, however, and an initiator that checks
the rule rejects such PDUs. Release 3.0 therefore takes the pair from the
task (section Release 3.0).

Units
-----

One module per file. The units note gives each unit's interfaces and the
rules it keeps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Clocks and resets
     - ``pds_clk_rst``
     - divide-by-two with test bypass, ``axi_clk`` forwarding, reset
       synchronizers, ``core_ready``
   * - Control port
     - ``pds_axi_ctl``
     - AXI4-Lite slave on ``clk_ctl``, registers and counters, indirect
       access to per-session rows
   * - Task intake
     - ``pds_task_in``
     - task SRAMs, intake and drops, slot reads, task release and
       ``task_done``
   * - Eligibility
     - ``pds_elig``
     - per-session occupancy counters, window and enable bits, rotating
       find-next-eligible
   * - Scheduler
     - ``pds_sched``
     - deficit round-robin turns, session state macros
   * - Segmenter
     - ``pds_segmenter``
     - cuts segments during a turn, allocates descriptors, sends records
       to the DMA request unit
   * - TCP state engine
     - ``pds_tcp_state``
     - one read-modify-write pipeline for every change to a TCP row,
       window arithmetic, window bits
   * - Retransmit store
     - ``pds_rtx_store``
     - descriptor SRAMs, free bitmap, in-flight lists, free walker,
       retransmit lookup, outstanding retransmits, task releases
   * - DMA request
     - ``pds_dma_req``
     - merges new and retransmit reads onto ``dmareq_``, record queue to
       the framer
   * - Staging buffer
     - ``pds_staging``
     - staging SRAMs, credits, beats in order to the framer
   * - Framer
     - ``pds_framer``
     - BHS, digests, padding, 256-bit ``tx_`` output
   * - CRC32C
     - ``pds_crc32c``
     - 16 bytes a cycle in two stages
   * - Wrappers
     - ``pds_sram_256x128``, ``pds_sram_256x64``, ``pds_icg``,
       ``pds_clk_mux``, ``pds_sync``, ``pds_rst_sync``
     - the only modules that name kit cells or macros

Memories
--------

All 16 macros (17 in release 3.0) are the kit's ``fakeram_256x128`` (16.72 x 84 um) and
``fakeram_256x64`` (16.72 x 42 um). Each is single-port, with one write
enable for the whole word and all pins on one long edge. A field that two
units change lives in different macros or goes through one owner's
pipeline.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Owner (only writer)
   * - TCP state
     - 2 x 256x128 (``u_ram_lo``, ``u_ram_hi``)
     - one 256-bit row a session across both, with sequence and window
       state, congestion state, next segment length, MSS, list head and tail,
       walk bit (245 bits used)
     - ``pds_tcp_state``
   * - Session state
     - 2 x 256x64 (``u_ram_a``, ``u_ram_b``)
     - A: progress word (deficit, offset and DataSN of the head task, all
       64 bits). B: settings word (weight, MaxRecvDataSegmentLength, MSS,
       digest enables, enable, burst exponent, 44 bits used)
     - ``pds_sched``, B written for the control port
   * - Tasks
     - 4 x 256x128 (``u_ram_slot0`` to ``u_ram_slot3``)
     - macro k holds slot k of every session. A task stays in its slot
       until its last descriptor is freed
     - ``pds_task_in``
   * - Command window (release 3.0)
     - 1 x 256x128 (``u_ram_window``)
     - one row a session, the ``E`` of slot k in bits [32k+31:32k]
     - ``pds_task_in``
   * - Retransmit descriptors
     - 4 x 256x64 (``u_ram0`` to ``u_ram3``)
     - two banks of 256 descriptors, 128 bits each, low word and high word
       in two macros (114 bits used)
     - ``pds_rtx_store``
   * - Payload staging
     - 4 x 256x128 (``u_ram0`` to ``u_ram3``)
     - 1,024 slots of 16 bytes, slot k in macro k mod 4
     - ``pds_staging``

Queue occupancy is kept in flops in ``pds_elig``, because intake, the
segmenter and the free walker all change it. Each session has a pending
count (tasks with data left to cut), a held count (tasks in slots, full at
four) and a release pointer. Changes that meet in one cycle apply together.

Each staging beat is written into its own slot through a one-beat write
buffer in front of its macro, so that writes step around reads. Every
segment's data starts in a new slot, slots are read in order, and one credit
goes back for each slot read. At 16 bytes a cycle each way each macro sees
one write and one read every 4 cycles, half of its port.

The SRAMs are not cleared at reset. An initialization sweep writes every
session's TCP row and progress word (about 260 cycles), and no port accepts
a transfer until it ends.

The main sizes follow from the rates:

* 512 descriptors hold 512 segments in flight. At the small-segment rate
  (one segment every 8 cycles) they cover a round trip of 4,096 cycles
  (4.6 us). With the workload's 8,192-byte PDUs at 16 bytes a cycle they
  cover 262,144 cycles (291 us).
* 1,024 staging slots hold the data of two workload segments, and let the
  east side stall for up to 1,024 cycles before the north port stops.
* 1,024 tasks are four a session at 256 sessions.

``NUM_SESSIONS`` sets the eligibility vector, the occupancy counters, the
find-next-eligible tree and the rows used. With this memory set it can range
from 192 to 256. A count above 256 needs deeper macros, because 256 rows a
macro and four slots a session fix the top of the range.

TCP state engine and the acknowledgment loop
--------------------------------------------

Every change to a TCP row is a command through one pipeline in
``pds_tcp_state``. The commands are:

* ack, with its loss flag
* send, one for each new segment, granted or refused by the window rule
* list-head, from the free walker at the end of a walk
* configuration (row read, row write and session parameters)

When several wait, one is taken in the order ack, list-head, send,
configuration. One command enters every two cycles. It reads its row in
cycle 1, takes the read data in cycle 2 with forwarding from every later
stage that holds the same session, computes in cycles 3 and 4 and writes
back in cycle 5.

In every 8 cycles the pipeline has four command slots. The stated load of
one acknowledgment and one segment every 8 cycles, with one list-head for
each walk, takes three of them. The fourth is left for configuration and for
walks that resume.

The reviewed plan had a fifth command, queue, to store the first segment
length of a task that entered an empty queue. We dropped it. The send
command is the gate, so the stored next length only decides eligibility.
It is either exact or a lower limit, and after a queue empties it is the
lower limit ``MIN_SEGMENT`` (52 bytes, the BHS and one padded data word).
A session whose window bit is set on a lower limit but whose window does
not admit the real segment is refused once. The refusal stores the exact
length and clears the bit, and the next acknowledgment that opens the window
sets it again.

An acknowledgment that meets no other command makes its session selectable
within seven cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``ack_data`` captured in the west port register
   * - 1
     - TCP state read sent to the macros
   * - 2
     - read data, and forwarding from any write still in the pipeline for
       that session
   * - 3
     - acceptance check, new ``snd_una``, then slow start, congestion
       avoidance or halving
   * - 4
     - bytes in flight, and the smaller of the right edge and
       ``snd_una`` + ``cwnd``
   * - 5
     - usable window against the stored next length, and write-back sent
   * - 6
     - window bit written into the eligibility vector
   * - 7
     - the scheduler can select the session

An RTL assertion checks cycle 6 for every acknowledgment that met no other
command.

The acknowledgment rules are in the interface note, section Acknowledgment
port. Two decisions differ from the reviewed plan:

* SND.WL2 is not stored. For an acceptable acknowledgment SND.WL2 =< SEG.ACK
  always holds, so the window update rule of RFC 9293, section 3.10.7.4,
  reduces to SEG.SEQ >= ``snd_wl1``. The row stores the right edge (SEG.ACK
  + SEG.WND at the last update) instead of the window, and the window rule
  compares against it directly.
* After a loss, ``ssthresh`` is the larger of half the bytes in flight and
  two MSS, and ``cwnd`` is set to it. Without the lower limit, repeated
  losses with little in flight could leave ``cwnd`` below one segment with
  nothing in flight, and no acknowledgment would ever come to grow it
  (second review, case 3). The reference model has the same limit.

Congestion avoidance counts acknowledged bytes and adds one MSS when a full
``cwnd`` has been acknowledged, so no divider sits in the loop.

Scheduling turns
----------------

A pick gives one session a deficit round-robin turn. The scheduler
prefetches the next turn, reading both session words of the picked session
and adding weight x 512 bytes to its deficit. During the turn the segmenter
keeps deficit and task progress in registers and sends the next segment
8 cycles after the last, as long as the deficit covers its data bytes and
the previous send was granted with the window still open (``res_more``).
The 8 cycles are counted from where the last send should have entered the
TCP state pipeline, so a send that waits behind an acknowledgment or a
list-head command does not delay the ones after it. The next send does not
wait for the last one's descriptor write, which the retransmit store takes
within two cycles of the grant. The
turn ends with one write of the progress word into macro A. The running and
the prefetched session are held out of selection until their progress words
are written.

A single session can thus send a 128-byte segment every 8 cycles, and
weights are met within one quantum a round. A session whose queue empties
ends its turn with a deficit of zero. A turn goes on with a new quantum and
no gap only when the search has found no other eligible session for seven
cycles, which is longer than it takes to find one, and no settings write has
been made during the turn. A settings write also withdraws the prefetched
turn of its session.

Retransmit descriptors
----------------------

A descriptor is allocated from a 512-bit free bitmap when a segment is cut,
and given back if the send is refused. A granted one is written with the
segment's own fields and linked at the tail of its session's in-flight
list. It holds the sequence number, buffer offset, session, DataSN, data
length, task-end bit (bit 98), task slot, digest enables, the link and the
sequence-end bit (bit 127), 114 bits in all. ITT, LUN and the buffer's base
address come from the task slot, which is kept until the task's last
descriptor is freed.

Descriptors are freed by the walk, commit and resume rule:

* An acknowledgment that advances ``snd_una`` on a session with a non-empty
  list and no active walk sets the session's walk bit and starts a walk from
  the list head. One walk runs per session at a time, and the walker keeps
  the newest ``snd_una`` of the walked session.
* The walker follows the links from the head. It frees every fully
  acknowledged descriptor that has a link, with a task release for each that
  carries the task-end bit. It stops at the first descriptor that is not fully
  acknowledged or has no link, keeps that descriptor X allocated, and ends
  with a list-head command naming X.
* The TCP state pipeline decides with the row as it stands then:

.. list-table::
   :header-rows: 1

   * - List-head command
     - Row
     - Result
   * - X fully acknowledged, no link seen
     - tail = X
     - list closed and X freed in the same command (commit), with its task
       release if it is final. Walk bit cleared
   * - X fully acknowledged, no link seen
     - tail != X
     - head = X, and the walk resumes from X with the newest ``snd_una``
   * - X not fully acknowledged
     - any
     - head = X. The walk resumes from X if ``snd_una`` has moved past the
       value the walker used, otherwise the walk bit is cleared

A send that links a new descriptor behind X while the walk ends is never
lost, because X is still allocated and the row's tail shows the link. In the
reviewed plan the walker freed X and reported an empty list, so a segment
sent in between was dropped from the list and its link could land in a
descriptor already reused by another session (second review, case 1).

A retransmit request reads its descriptor and is dropped and counted when
the descriptor is free or holds another sequence number. An accepted request
takes one of four outstanding-retransmit entries, reads the task slot and
sends its record to the DMA request unit. ``rtx_ready`` is low while all four
entries are taken. The release of a task slot, and with it ``task_done``,
waits while an entry of the same session and slot is taken. The framer
clears the entry after the last beat of the retransmitted segment. A held
release leaves the release queue for one of four park records, one for each
retransmit entry, and later releases of its session follow it there, so the
session's tasks complete in order and other sessions' releases go on. Without
this hold a delayed acknowledgment could free the task while its retransmit
still had to read the host buffer, which the command processor might already
have given to another session (second review, case 4).

These ordering and replay rules are the block's main job, so they are
model-checked in Murphi (see Verification plan).

Sequences
---------

Release 1.2 ends a Data-In sequence at every multiple of the session's
sequence length L of the buffer offset, with L = 2^k from the burst exponent
k of the settings word (interface note, section Sequences). Software sets k
from the negotiated MaxBurstLength, so no sequence is longer than it allows.

The segmenter keeps the bytes to the next boundary beside the bytes left in
the task. The count is loaded with L when a task starts, and with
L - (offset mod L) when a turn resumes a task at a non-zero offset. Each
segment takes its data length off the count, and a segment that ends a
sequence loads it with L again, so no zero detect follows the subtraction. The segment's data length is the smallest of the largest
data length, the bytes left and the bytes to the boundary. It ends the task
when it equals the bytes left, and it ends a sequence when k is not 0 and it
equals the bytes to the boundary. The framer sets F for either, once when
both hold. The standby path, which sizes the first two segments of the
offered turn, does the same from the turn's offset and k.

At 900 MHz the two new comparisons run beside the existing comparison of
the bytes left with the largest data length, not behind it, and the count
is updated by one subtraction and a reload. The standby path decodes k to L
and computes the first count while it reads the offered turn's task, from
the same settings word as the other fields, and the running turn takes both
from it when it starts. A whole turn thus uses one L, and the decode adds
nothing to the path that sizes a segment. The framer forms F as the task
end or the sequence end of the record, one gate ahead of the header digest.

A small L makes short segments: at k = 9 every PDU carries at most 512
bytes, so the 512 descriptors hold at most 262,144 bytes in flight across
all sessions, against 720,896 at 1,408 bytes a PDU. Sessions with a small
MaxBurstLength thus need a shorter round trip to keep the port full.

The sequence end has a bit of its own through the segment queue, the record
to the framer (bit 223) and the descriptor (bit 127). The task-end bit
(descriptor bit 98) keeps its meaning, because the free walker and the
commit release the task's slot on it. Stored there, the end of a sequence
would release a 1,048,576-byte task at k = 18 after its first 262,144 bytes
were acknowledged, and its ``task_done`` would reach the command processor
while three quarters of the task were still to be read from the host buffer
(design review, section Review of the burst length change, E1). The
retransmit lookup copies descriptor bit 127 into the record, so a copy
carries the F of its original. The link write, which rewrites the high word
of the previous tail, keeps bit 127.

Framer and digest path
----------------------

The framer builds the BHS of the next PDU while the current segment streams,
with its own header digest engine, so a new segment starts on the cycle after
the last beat of the previous one. Data starts 48 or 52 bytes into the
segment, depending on the header digest, so a byte shifter aligns the
16-byte staging beats to 16 or 20 bytes into a 32-byte beat.

The data digest engine (``pds_crc32c``) computes the contribution of 16
bytes in one stage and folds it into the 32-bit running CRC in the next.
Only the 32-bit state is in a loop, about 500 ps at SS. Data and padding are
a multiple of 4 bytes, so the last beat is folded by a byte count of 4, 8,
12 or 16.

Throughput
----------

Throughput counts host payload bytes, the PDU data read over ``dmard_``. The
north read port is 16 bytes wide, so the target of 16 bytes a cycle
(115 Gb/s at 900 MHz) means that it runs full in steady state.

The workload run uses MSS 8960, MaxRecvDataSegmentLength 8192 and both
digests:

* overhead = 48 + 4 + 4 = 56 bytes
* data = min(8192, 8904, bytes left) = 8,192 bytes, no padding
* segment = 8,248 bytes, which is 512 north beats of data and 258 east
  beats (257 full and one of 24 bytes)

The data digest takes 16 bytes a cycle, the rate of the north port, so data
leaves east as one 32-byte beat every two cycles. A new segment arrives every
512 cycles and needs 258 east beats, so the east side has 254 cycles a
segment for header and digest beats and for stalls. A 128-bit east
side would need 516 beats and hold the north port to 15.9 bytes a cycle
(first review, R7). With one segment every 512 cycles the north port gives
8,192 / 512 = 16.0 bytes a cycle.

The workload of release 1.2 runs at MSS 1460 and k = 18, so that sequence
boundaries cut PDUs short. The north port carries a PDU's data in
ceil(data / 16) beats, so 16.0 bytes a cycle needs data lengths that are
whole beats:

* header digest alone: data = 1460 - 52 = 1,408 bytes, 88 full beats.
  262,144 = 186 x 1,408 + 256, so every 187th PDU is cut to 256 bytes, which
  are 16 full beats
* both digests: data = 1,404 bytes in 88 beats, at most 15.95 bytes a cycle,
  and the PDU cut at a boundary carries 1,000 bytes in 63 beats

Because L is a multiple of 16, a run whose full PDUs carry whole beats also
cuts whole beats at the boundaries. The run must therefore use a data length
that is a multiple of 16, such as the 1,408 bytes of the header digest
alone. A 1,408-byte PDU takes 88 cycles of the north port and its
1,460-byte segment 46 east beats, well within one segment every 8 cycles
and one east beat a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Target
   * - ``payload_bytes_per_cycle``
     - workload only
     - host data bytes of whole segments sent east, over a window from one
       segment's first beat to a later one's, in steady state
     - at least 16.0
   * - ``segment_cycles``
     - small-segment only
     - mean cycles between segments, with 128-byte segments for one session
       and for several weighted sessions
     - at most 8.0
   * - ``ack_cycles``
     - ack-rate only
     - mean cycles between accepted acknowledgments, back to back while
       segments flow
     - at most 8.0

The testbench prints each figure from its own run only. In the workload run
the host side answers reads at full rate after a fixed latency and
``tx_ready`` stays high. A scoreboard assertion checks at every ``tx_desc``
that a new segment ends within the peer's last right edge and the congestion
window.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Sinks
   * - ``clk``
     - input pin at the southwest corner
     - 1,111 ps
     - every core flop and all 16 macros
   * - ``clk_ctl``
     - ``clk`` divided by two in ``pds_clk_rst``, or ``clk`` itself while
       ``test_mode`` is high
     - 2,222 ps
     - the AXI side of ``pds_axi_ctl``
   * - ``axi_clk``
     - ``clk_ctl`` through a buffer to an output pin
     - 2,222 ps
     - the AXI master outside

``clk`` and ``clk_ctl`` are synchronous. Every path between them is timed as
one core cycle, with no exception, and words cross as ordinary registers.
Setup uncertainty is 35 ps and hold uncertainty 10 ps. Sign-off is at SS,
0.63 V, 100 C with 5% OCV, and hold also at FF. Macros have a typical view
only, so they are derated by 10% and every figure that rests on them is an
estimate.

``rst_n`` resets the core and ``axi_aresetn`` the control port. Both are
asynchronous pins, and both assertion and release are synchronized
(``pds_rst_sync``, two flops). ``rst_n`` is taken into ``clk`` as
``core_rst``. ``axi_aresetn`` is taken into ``clk_ctl`` as ``ctl_rst`` and
into ``clk`` for the divider. Flops use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Every ready and valid output comes straight from a port flop, so it falls at
a clock edge within three cycles of its reset pin falling, and no reset pin
reaches an output.

The reviewed plan gated ready and valid outputs with the raw reset pins. The
two sides of a port could then see a ready differently at the edge where a
reset asserted, and a flop could go metastable (second review, case 5). The
same gating made the pin-to-pin path of the first review's R12. Both are
gone, and so is the timing exception that bounded those paths.

The divider has no reset of its own, so ``clk_ctl`` and ``axi_clk`` keep
running through every reset and the control port is reset while both pins
are low. It is restarted at 0 in the first cycle after a full reset, which
gives a simulation from an unknown state a known control clock, and the
control domain is held in reset for four ``clk`` cycles more, which covers
the first two edges of the restarted divider. What each reset does alone, and what the host read channel must do
with a core reset, is in the interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``clk_ctl``
     - Held
   * - ``func``
     - 1,111 ps
     - 2,222 ps, divided
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - 10,000 ps
     - equal to ``clk`` through the bypass
     - ``scan_en`` and ``test_mode`` high

Scan
----

Scan is full. Every flop is on one of 16 chains except the first stage
(``meta_q``) of each reset synchronizer, whose input is asynchronous. No
chain ends on a synchronizer stage. At about 10,000 flops a chain holds
about 625, so one load takes 6.3 us at 100 MHz. The chains are balanced by
length and run from ``scan_in`` to ``scan_out`` at the south edge's west end.
Release 1.2's ECO stitches each of its 100 new registers into the nearest
chain, so its chains hold 676 to 703 flops and a load takes 4% longer.
Clock gates are ``ICGx*`` cells behind ``pds_icg``, with their test enable
from ``scan_en``, and ``scan_en`` gets its own buffer tree.

Scan flops are swapped in by an odb script after the floorplan, and the
chains are stitched by location after a first global placement, because the
flow's own scan insertion does not work on this kit. The RTL drives
``scan_out`` low until then.

Floorplan
---------

The outline is a rectangle, 1.3 wide to 1 tall, at 54% utilization of cells
and macros. It is fixed at RTL freeze from the measured cell area. Until
then we use this first estimate:

* Cells: about 10,000 flops at 0.36 um2 (``SDFHx1``, scan included) and
  38,000 other cells at about 0.13 um2 on average, so 3,650 + 4,940, about
  8,600 um2. The flops are mostly the per-session counters and bits of
  ``pds_elig`` (2,560), the record queue towards the framer (1,800), the
  port registers (1,000) and the TCP state pipeline.
* Macros: 10 x (16.72 x 84) + 6 x (16.72 x 42) = 18,258 um2.
* Core area = (8,600 + 18,258) / 0.54 = 49,740 um2, and with a ratio of
  1.3 the core is 254 x 196 um.

The macros take 37% of the core. Cells fill about 27% of the area left, which
leaves room for the clock tree, hold buffers and the 128-bit buses. If the
measured cells come in 20% above the estimate, the core grows by 6%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - West edge
     - TCP state macros stacked (168 um), flush with the west and south
       edges, pins facing east. ``pds_tcp_state`` beside them, with the ack
       and retransmit port registers at its north end
     - acknowledgments enter at the west, and the ack loop must close in
       seven cycles
   * - Northwest
     - two descriptor stacks flush with the north edge, facing each other
       across a 36 um channel that holds ``pds_rtx_store``; ``pds_dma_req``
       east of them
     - retransmits come from the west and go out north
   * - Centre
     - session state macros back to back, ``pds_sched``, ``pds_elig``,
       ``pds_segmenter``
     - between tasks, TCP state and DMA
   * - South
     - task macros in back-to-back pairs, flush with the south edge,
       ``pds_task_in``
     - tasks enter at the south
   * - Southwest corner, east of the stack
     - ``pds_clk_rst``, ``pds_axi_ctl``
     - clock entry and AXI pins
   * - Northeast
     - staging macros in back-to-back pairs, flush with the north edge and
       at least 14 um from the east edge, ``pds_staging``
     - read data enters at the north
   * - East
     - ``pds_framer``, ``tx_`` port registers
     - segments leave at the east

Each macro sits flush with the core edge or at least 14 um from it, and a
gap between two macros is either zero (back to back) or at least 14 um,
because rows under 14 um beside a macro get no well taps. A 128-bit bus
needs about 6 um of M4 tracks at the 48 nm pitch, so a 14 um channel holds a
bus and the unit's first flops. Pins face the logic they serve. The clock,
address and enable pins sit at one end of each pin edge, and macros are
oriented so that this end faces their unit's control logic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Place on the edge
     - Layer
   * - West
     - ``ack_``, ``rtx_``
     - 148
     - the 28 um above the TCP state macros
     - M4
   * - North
     - ``dmareq_``, ``dmard_``
     - 228
     - between the descriptor and staging macros
     - M5
   * - East
     - ``tx_``
     - 356
     - the whole edge
     - M4
   * - South
     - ``task_``, ``task_done_``
     - 179
     - between the southwest corner and the task macros
     - M5
   * - South, west end
     - ``clk``, ``rst_n``, ``axi_aresetn``, ``scan_*``, ``test_mode``,
       ``axi_*``, ``axi_clk``
     - 144
     - east of the TCP state macros, ``clk`` nearest the corner
     - M5

Keep-outs:

* No pin lies in front of a macro, because macros block M1 to M4.
* Gaps under 14 um beside a macro are blocked for placement.
* Signals route on M1 to M7 only. M8 and M9 carry power.
* Routing over macros is free on M5 to M7.
* The clock trunk has its own double-width, double-spacing rule on M6 and
  M7 (see Clock structure).

The power grid has M1 and M2 rails along the rows (0.54 um pitch), M5
vertical and M6 horizontal straps over the core, and an M8/M9 mesh. At a
strap pitch of 5.4 um about three M5 strap pairs cross each macro and reach
its M4 power pins. Feed points for IR analysis are points on M9 where the
chip grid lands, not whole straps. Static IR drop must stay within 2% of the
supply on each rail. Each 256x64 macro is budgeted 3 mW and each 256x128
macro 5 mW, 68 mW for the 16 macros.

Clock structure
---------------

The farthest sinks (staging and framer, northeast) lie about 425 um of
Manhattan wire from the pin, so the tree is balanced from the pin and not
from the centre of the sinks. A trunk runs from the southwest pin toward the
northeast on M6 and M7 with double spacing, and every level
above the leaf buffers uses that rule. At about 0.4 ps/um the trunk takes
170 ps, and the clock gate, leaf buffer and leaf wires add 115 to 145 ps. The
common arrival is thus 285 to 315 ps, 35 to 65 ps under the 350 ps limit.
Sinks near the root are tapped off the trunk and padded to the common
arrival. A tree balanced from the centre of the sinks would reach 377 to
457 ps (first review, R10).

SRAM clock pins are tapped earlier than the flops that drive them, by 20 to
40 ps, so that the macros' 50 ps hold is met mostly by arrival and not by
hold buffers. This costs the same time on the setup of register-to-macro
paths, which are short. Paths out of a macro start with a 218 ps read
(240 ps with the derate) and have no hold problem.

The divider flop is fed from the first buffer after the pin and is left out
of the core skew group, because it launches only ``clk_ctl`` and its own
toggle. The ``clk_ctl`` sinks are balanced to the core's mean arrival (about
300 ps, 120 ps under the 420 ps limit), so paths between the two clocks see
no more skew than paths within one. ``axi_clk`` must reach its pin within
30 ps of the mean ``clk_ctl`` arrival at the AXI port registers, and the
clock report measures it.

Per-session abort
-----------------

A session whose peer is gone keeps its descriptors and task slots, because
only an acknowledgment frees them. Eight such sessions with 64 segments each
in flight hold all 512 descriptors, and every session stops until a core
reset (second review, case 2). The abort command (``COMMAND`` value 5, the
session in ``SESSION``) takes one session back to the state of a session
that never had a connection, and leaves the others running at full rate.
``COMMAND_STATUS`` stays busy until it completes, in these steps:

#. The session is disabled. Its settings word reads back with the enable
   bit clear and every other field, k included, as it was, because the
   disable write keeps bits [43:0] and clears only bit 38 (design review,
   E3). The session is no longer picked, a running turn ends after the
   segment being sent, and a turn already picked and waiting (the
   prefetched turn) ends without cutting a segment. Until completion, tasks
   for the session are dropped and counted, acknowledgments for it are
   counted as stale and change nothing, and retransmit requests for its
   descriptors are dropped and counted.
#. The abort waits until no turn of the session is running or waiting and
   its progress word has been written back, and then writes that word to
   zero (offset 0, DataSN 0, no deficit).
#. It waits until every segment of the session that was granted, and every
   retransmit of it that was accepted, has left on ``tx`` with its last
   beat. A read is counted from the grant of its send, or the acceptance of
   its retransmit, not from its DMA request, so a segment waiting for room
   in the request queue is waited for too. No host read and no beat of the
   session follows completion.
#. Every descriptor on the session's list is freed, whatever ``snd_una``
   is, and the list is closed. The free goes through the TCP state pipeline
   as an acknowledgment of ``snd_nxt`` made by the block itself, and the
   ordinary free walk does the rest, so a walk of the session already queued
   or running is simply continued. Every walk, not only the abort's, frees
   at most eight descriptors in one pass. It then ends with a list-head
   command marked as cut short, which sets the head to the next descriptor
   and queues the walk again behind the walks of other sessions, so a long
   list does not hold the walker for long.
#. The abort waits until no task release of the session is queued or in
   progress. Releases of the session during the abort free their slot
   without ``task_done``. The slots still held are then released, and the
   pending and held counts go to zero.
#. Busy clears. The session has four free slots, an empty list, no walk,
   ``snd_una`` equal to ``snd_nxt`` and a zero progress word. The completion
   ends every task of the session for the command processor's count. The
   TCP row and the settings are then written for a new connection.

An abort of a session that is idle or already disabled runs the same steps,
which then take a few tens of cycles. An abort of a session number at or
above ``NUM_SESSIONS`` completes with no effect. A command written while
the abort is busy is answered with SLVERR and ignored, as for every
command.

With ``tx_ready`` high and the host at full rate, the wait of step 3 is
bounded by the records already queued ahead of the session's last segment:
the segmenter's granted send, eight records in the DMA request queue and the
segment on ``tx``, each at most ``ceil((MSS - 48) / 16) + 2`` beats. The
free of step 4 takes about three cycles a descriptor. Each free takes two,
and every pass of eight ends with a list-head command and a requeue, so a
pass takes about 22 cycles and 512 descriptors take about 1,450 cycles over
64 passes. The testbench measures both and the acknowledgment stall, and
the interface note gives the figures. The acknowledgment rate of one every
8 cycles holds during the abort, and one acknowledgment may wait up to
about 20 cycles while the walk queue drains.

A core reset during an abort ends it with everything else, and
``COMMAND_STATUS`` reads 0 when the initialization sweep ends. A control
reset alone does not stop it: the abort completes in the core and its
completion is not reported.

Targets and own checks
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checked by
   * - setup and hold at SS with 5% OCV, hold at FF, both modes
     - sign-off timing
   * - skew at most 80 ps at core flops, insertion at most 350 ps, 420 ps on
       ``clk_ctl``
     - own clock report after routing at SS, by macro group and flop region
   * - ``axi_clk`` within 30 ps of the mean ``clk_ctl`` arrival at the AXI
       port registers
     - own clock report
   * - hold buffers under 10% of cell area
     - own script on the final netlist
   * - SLVT at most 25% of cells, LVT unrestricted
     - own script on the final netlist
   * - static IR drop at most 2% a rail
     - sign-off power grid check
   * - utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers
     - own floorplan check in CI
   * - scan shift through every chain
     - own shift simulation
   * - no control output unknown after reset
     - own four-state simulation
   * - acknowledgment loop within seven cycles
     - RTL assertion and the window run
   * - throughput figures
     - the workload, small-segment and ack-rate runs

Release 1.2
-----------

Release 1.2 adds the sequence limit (section Sequences) and changes nothing
else at the ports and registers. It is made as a functional ECO on the
routed database of release 1.1, so the RTL change is small and stays at
register boundaries. Every register of release 1.1 keeps its name, width and
meaning, and the new registers have names of their own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``pds_pkg``
     - ``SET_BURST_LSB`` = 39 (settings bits [43:39]), ``REC_SEQ_END_BIT`` =
       223 with ``REC_BITS`` = 224, ``DSC_SEQ_END_BIT`` = 127
   * - ``pds_axi_ctl``
     - settings write data and read result widened from [38:0] to [43:0]
   * - ``pds_sched``
     - the abort's disable write keeps bits [43:0] and clears only the
       enable bit
   * - ``pds_segmenter``
     - bytes to the next boundary beside ``gen_rest``, the sequence end in
       the segment queue entry, ``record_seq_end`` beside ``record_final``,
       the same on the standby path
   * - ``pds_rtx_store``
     - descriptor bit 127 copied into a retransmit's record and kept by the
       link write
   * - ``pds_dma_req``, ``pds_framer``
     - the record one bit wider, BHS F from the task end or the sequence end

The rtl/ and tb/ folders of the repository stay release 1.1, and the flow
still builds release 1.1 from them. The changes of release 1.2 to the
reference model, the RTL and the testbench are patches in eco/burst/.
``make burst-copy`` applies them, in that order, to a copy under the build
folder, and ``make burst-bench`` runs the copy's testbench. The ECO stage and
its sign-off are described in the run record of the change.

Release 3.0
-----------

Release 3.0 is the 1 GHz block of release 2.0, with release 1.2's function,
behind the same pins and outline, in which every PDU carries the session's
real command window. The command processor gives each task a value ``E``,
the session's ExpCmdSN once the read command was accepted, in a second beat
on the task port. Every PDU of the task carries ExpCmdSN = ``E`` and
MaxCmdSN = ``E`` - 1. This is a closed window, which is legal, and it never
moves the initiator's window, because the initiator sent CmdSN ``E`` - 1
within its window and so already holds a MaxCmdSN of at least ``E`` - 1.
``E`` stays with the task, so a retransmitted PDU is byte for byte the
original. The interface note gives the port rules (section Task port).

The change is a new implementation with a 17th macro, not an ECO. It keeps
every other unit, memory and pipeline of release 2.x.

Intake
~~~~~~

A task is judged and committed when its beat 1 is taken. Judging at beat 0
would let an abort that starts between the beats meet a half task. The
abort reads its held count through intake's port register, so with a beat 0
held there it would either overwrite the pending task with its own session,
or wait for a beat 1 that its own low ``task_ready`` keeps out (design
review, W1). The abort's lookup therefore takes the port register only while
intake expects a beat 0, and the W+1 rule applies at beat 1. A dropped task
takes both beats and writes nothing. A core reset between the beats drops
the half task, and the command processor starts again at a beat 0, as the
integration notes state.

Command window memory
~~~~~~~~~~~~~~~~~~~~~

``E`` is kept per task slot in one more ``fakeram_256x128``,
``u_ram_window``, owned by ``pds_task_in``: one row a session, the ``E`` of
slot k in bits [32k+31:32k]. The macro has one write enable for the whole
row, so intake reads the session's row and writes it back with the slot's
field merged, for an accepted task only. A task's row is read only after
the task before it has written its row, in the cycle after that write at
the earliest, so no write is ever pending when a row is read and
back-to-back tasks of one session keep each other's ``E`` without a
forwarding path. The row is read in the lookup cycle, before the task is
judged, and a dropped task's row is not written back. When a segmenter or
retransmit read takes the cycle after intake's read, the row waits in a
register until the write gets a cycle, which keeps the rate under load.

The row is read wherever a task slot is read for its ITT, LUN and address,
at the same session address and in the same cycle: the segmenter's task
fetch and the retransmit lookup. ``E`` travels with those fields in the
segmenter's send record and in the retransmit pipeline's own copy. MaxCmdSN
is computed as ``E`` - 1 before the framer, which takes BHS bytes 28 to 35
from the record, so the header digest covers eight bytes that are no longer
constant.

The macro's single port is shared. Reads for the segmenter and the
retransmit lookup go first, and intake holds ``task_ready`` low while its
read or write waits. Intake makes the task visible to ``pds_elig`` and to a
running turn of its session (``intake_valid``) only after both the task
word and the row are written. Without that, a task arriving during its
session's turn could be read between the two writes and carry the slot's
previous ``E`` (design review, W2). An RTL assertion holds that no slot is
read before the write of its ``E`` since the slot was taken. The
initialization sweep does not write the macro, for the same reason.

Intake uses two port cycles per accepted task. With no other reads it takes
one task every two cycles, as before. Under one task read and two retransmit
lookups every 8 cycles it would take about one task every 3.2 cycles
(design review, W3), but the retransmit port accepts only about one request
every 8 cycles, and under the heaviest load the ports allow the testbench
measures one task every 2.64 cycles. The workload needs at most one task every 8 cycles,
since every task has at least one segment.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

Release 2.x's floorplan has no legal site for a 17th macro facing the task
intake: the 24 um gap between slot 1 and the session stack would leave 7.28
um beside a 16.72 um macro, under the 14 um channel rule (design review,
W4). The session stack moves 16.72 um east, which leaves 20.9 um to the east
edge, and ``u_ram_window`` stands back to back with slot 1, pins east into
the channel. The macro area grows by 1,404 um2 (2.9% of the core), so
utilization rises from 56% to about 59%. The macro's clock is tapped with
the task macros' group, and hold at its read data is the known class of
SRAM read data into registers.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``pds_pkg``
     - ``TASK_EXP_CMDSN_LSB`` (beat 1 bits [31:0]), record fields
       ``REC_EXP_CMDSN_LSB`` = 224 and ``REC_MAX_CMDSN_LSB`` = 256, with
       ``REC_BITS`` = 288
   * - ``pds_task_in``
     - beat 0 held in ``task_word``, beat 1 taking the task into a commit
       stage (or into ``task_exp_cmdsn`` while that stage is busy), lookup and
       row read in one cycle, slot write, row write and ``intake_valid`` in
       one later cycle, ``commit_row`` holding a row read whose write had to
       wait, ``u_ram_window``, and ``seg_task_exp_cmdsn`` and
       ``rtx_task_exp_cmdsn`` beside the slot read data. The abort's lookup
       waits for an empty commit stage and no task between its beats
   * - ``pds_segmenter``
     - ``E`` registered with ITT, LUN and address on the standby, next and
       current paths, and ExpCmdSN and MaxCmdSN (``E`` - 1, from a register
       into a register) in the send record
   * - ``pds_rtx_store``
     - ``E`` taken with the task word, MaxCmdSN computed in the cycle that
       adds the address
   * - ``pds_dma_req``, ``pds_framer``
     - the record 64 bits wider. The framer builds BHS bytes 28 to 35 from it,
       and the packer's carry word, which holds bytes 32 to 35 when the
       header digest is on, loads MaxCmdSN instead of a constant zero

The intake slot write now waits for the segmenter's and the retransmit
lookup's reads as well, so that the slot word and the row are written in
the same cycle.

Build
~~~~~

The rtl/ and tb/ folders and eco/burst/ stay as they are, so releases 1.1 to
2.1 keep building. The changes of release 3.0 to the reference model, the
RTL and the testbench are patches in window/, which ``make window-copy``
applies after release 1.2's patches to a copy under the build folder.
``make window-bench`` runs the copy's testbench. The layout is built from
synthesis at 1.000 ns with the flow of release 2.0 and the floorplan of this
section, and has its own sign-off configuration.

Verification plan
-----------------

The reference model follows this plan and the interface note, the two-MSS
limit included. The self-checking top-level testbench is written from the
specification by someone other than the RTL's author. Its scoreboard
compares every beat and ``tx_desc``, every DMA request, every ``task_done``
and the counters with the reference model. These checks hold in every run:

* the window assertion at every ``tx_desc``
* AXI4-Lite and credit protocol checkers
* the RTL assertions (the seven-cycle loop, no staging slot written before
  it was read)

The testbench of release 1.1 has twelve runs, which must finish within 40 s
together. The run names are settled in the testbench. The patched testbench
of release 1.2 adds three runs and changes the workload (rows marked 1.2).
Every case that is new in release 1.2 must fail on the RTL of release 1.1
where the two differ, and the abort and reset runs must pass unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Covers
   * - workload
     - MSS 8960, MaxRecvDataSegmentLength 8192, both digests, host at full
       rate, ``tx_ready`` high
     - ``payload_bytes_per_cycle``, the activity for power, R7
   * - small-segment
     - 128-byte segments, one session, then weights 6:1:1
     - ``segment_cycles``, shares within one quantum a round, R5
   * - ack-rate
     - back-to-back acknowledgments while segments flow
     - ``ack_cycles``
   * - window
     - a task entering an empty queue with 61,440 bytes in flight under a
       65,535-byte window, a 512-byte task under a 4,096-byte window, a
       MaxRecvDataSegmentLength write at a 1,100-byte window, reordered
       acknowledgment pairs, recovery after a late zero-window
       acknowledgment, a session with tasks behind a zero window beside a
       backlogged session of 128-byte segments
     - R1, R3, the seven-cycle loop, a refused session's window bit
       staying clear (8 cycles a segment for the backlogged session)
   * - retransmit
     - a task's last segment resent after new tasks took other slots, a
       delayed acknowledgment while a retransmit waits for its data, a
       retransmit after a partial acknowledgment, drops for a free
       descriptor and a wrong sequence number
     - R2, cases 4 and 6, byte-for-byte equality with the original
   * - race
     - a second task's arrival swept from 4 cycles before to 12 after the
       pick, a send swept across the end of a free walk, a task's arrival
       swept across the end of a turn that the window closes while another
       session waits, the abort's command write swept across the aborted
       session's events
     - R4, case 1, a slot read in flight at the end of a turn, B3
   * - staging
     - a lone 1,000-byte task, ``tx_ready`` held low and released
     - R6, credits back to 1,024 when idle
   * - intake
     - four tasks and a fifth on every session behind a zero window, in two
       halves by the parity of the session number, then four tasks on a
       session with a zero window, a fifth, and tasks for sessions 8 to 15
     - R8, drop counter reads 1
   * - loss and congestion
     - slow start, congestion avoidance and losses, the case of an MSS of
       1,460 with a 512-byte last segment lost twice
     - case 3, ``cwnd`` and ``ssthresh`` never below two MSS after a loss
   * - core reset
     - ``rst_n`` alone in mid-traffic with an AXI write accepted and reads
       outstanding, a task offered in the first cycle after the sweep
     - R9 and case 5. ``axi_clk`` keeps running, the accepted write is
       answered, no core ready is high from the third edge after the pin
       falls, credits return to 1,024, and full rate returns with correct
       digests
   * - control reset
     - ``axi_aresetn`` alone in mid-transaction, an AXI access in the first
       cycle after release, then ``test_mode`` raised and lowered
     - R9, R12 and case 5. Traffic continues, and no AXI ready or valid
       is high from the third edge after the pin falls. With ``test_mode``
       high ``axi_clk`` is in phase with ``clk`` and the control port
       answers
   * - random
     - random tasks, reordered and lossy acknowledgments, retransmit
       requests, host and east stalls, configuration reads
     - the scoreboard over a broad mix
   * - sequences (1.2)
     - tasks that cross several boundaries at k = 9 to 12, a boundary where
       a full PDU ends, one that cuts a PDU short, and a task that ends on
       a boundary. Sessions at k = 9 to 12 also run in the random runs
     - F, data lengths, DataSN and offsets against the model, one F and
       one ``task_done`` for the task that ends on a boundary
   * - sequence settings (1.2)
     - a settings write of k during a turn of its session, an abort of a
       session with k set
     - the new k used from the next turn on, k read back unchanged after
       the abort
   * - sequence retransmit (1.2)
     - a retransmit of a PDU that ends a sequence but not its task, after
       an earlier acknowledgment
     - F, header digest and data equal to the original, no ``task_done``
       before the task's last PDU is acknowledged
   * - workload (1.2)
     - MSS 1460, k = 18, a data length that is a multiple of 16 (header
       digest alone), host at full rate, ``tx_ready`` high
     - ``payload_bytes_per_cycle`` with PDUs cut short at boundaries, with
       the segment and acknowledgment rates
   * - k = 0 comparison (1.2, a make target in eco/burst/)
     - one deterministic run on release 1.1 with its own testbench, and on
       the patched copy at k = 0
     - a hash of every ``tx`` beat and ``tx_desc`` equal in both. The
       comparison must fail when the patched run sets k = 9
   * - long sequence (1.2, ``make burst-long``, outside CI)
     - one task of more than 8,388,608 bytes at k = 23, about 524,000
       cycles, too long for the testbench's time budget
     - F at the 8,388,608-byte boundary and at the task's end, against the
       model

The abort command has cases in the existing runs. The main one: eight
sessions with 64 segments in flight each stop acknowledging, the other
sessions stop for lack of descriptors, and each dead session is aborted. The
other sessions must then resume at full rate, and a new connection on an
aborted session number must start with four free slots, a fresh TCP row and
a zero progress word. The second review of the abort (A1 to A6 in the design
review record) adds a case for each of its findings. Every case ends with a
new connection on the aborted number, whose fifth task must be the only one
dropped and whose first PDU must carry offset 0 and DataSN 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Abort case
     - Checks
   * - small-segment
     - A1, abort after five PDUs of a 65,536-byte task with weight 255; A2,
       abort of the prefetched turn behind a 15-segment turn
     - offsets, DataSN and host addresses of the new connection, its first
       turns beside a backlogged session of equal weight (no old deficit),
       no segment of the prefetched session, and that abort within 200
       cycles, since the session has no segment in flight
   * - ack-rate
     - A6, abort of a session holding 480 descriptors under back-to-back
       acknowledgments, with short segments of four other sessions and a
       probe session that gets one segment of window at a time
     - ``abort_cycles``, ``abort_ack_stall_cycles`` and
       ``abort_loop_cycles``. At most 8 cycles an acknowledgment during the
       abort, and the longest acknowledgment wait and the loop at most one
       pass (24 cycles) above the same load before the abort
   * - window
     - B1, the session's last send refused with its exact length of 8,248
       bytes, then a new connection in a 4,096-byte window
     - stored length 8,248 before the abort and ``MIN_SEGMENT`` after the
       new settings write, the new connection's 512-byte task sent and done
   * - retransmit
     - A3, release held by its own session's retransmit read
     - no ``task_done`` for the session, the held release still done
   * - race
     - A4, abort 7 to 103 cycles after the acknowledgment that starts a
       32-descriptor walk, alone and behind three other walks; B3, a task,
       an acknowledgment and a retransmit request of the session each taken
       2 cycles before to 10 after the command write, and the sends of its
       running turn at each of the eight phases of their cadence across the
       write
     - retransmits of the other sessions still sent, their tasks done. For
       B3, each event's outcome, offset and counters against the model, and
       the host requests of the turn's sends (see below)
   * - staging
     - A5 with ``tx_ready`` held low, five times: the session's granted send
       waiting in the segmenter, or its last sends queued, each with and
       without an accepted retransmit, and the retransmit alone waiting for
       room in the queue; a task, an acknowledgment, a loss and a retransmit
       request of the session during the abort; two commands while busy
     - busy while the port is held, the retransmit sent before completion,
       drops and stale counts, SLVERR and an unchanged ``DATA``
   * - intake
     - aborts of an idle and of a disabled session, and of an idle session
       while another one fills the request queue; B4, ``SESSION`` and a
       ``DATA`` word written to another session with segments in flight
       while the abort is held by ``tx_ready``
     - completion within 200 cycles, enable bit clear, other settings kept.
       For B4, one task dropped and one acknowledgment counted stale (the
       aborted session's), the other session's tasks done and its settings
       unchanged, ``SESSION`` and ``DATA`` read back as written
   * - core reset, control reset
     - each reset alone during a held abort, with an access in the first
       cycle after it; B2, a second control reset during a held abort, with
       a command written after the release
     - ``COMMAND_STATUS`` 0 after the sweep, and the aborted session's
       settings word equal to that of a session never written, enable bit
       clear (B8). After a control reset the abort completes in the core,
       ``COMMAND_STATUS`` reads 1 and a command gets SLVERR with ``DATA``
       unchanged until it does, then 0 (B2)
   * - loss and congestion
     - eight dead sessions with 64 segments each, aborted one by one
     - the other sessions stall, then resume at their earlier rate, and
       each abort stays within the wait for queued records

The bench's build has 256 sessions, so an abort of a session number at or
above ``NUM_SESSIONS`` cannot be written and is not run.

The B3 sweep needs the abort's start to the cycle. The interface note
(section Control port) gives the rules from the cycle W in which the
control port takes the write. The core side takes the write in W+1, where
the command starts, and the abort is in force from W+2. The model follows
those rules for tasks, acknowledgments and retransmit requests. Of the
turn's sends, the segment being sent at the start still goes out, which is
every send offered up to W+1, and no send is offered from W+2 on. With the
TCP state pipeline free, the request queue empty and the host ready, a
send's host request is offered 7 cycles after the send (five to the
pipeline's result and two to the port), so the bench reads the send's cycle
from its request.

The events are swept from W-2 to W+10, and the turn's sends, one every 8
cycles, fall at every cycle from W-8 to W+15. This covers the start, the
grant of the last send allowed (W+6) and that of the first send not
allowed (W+7). The bench posts each write between two
``axi_clk`` edges, where it is taken 5 cycles later, and checks the offset
of every event.

On the RTL of release 1.0 two points failed: a task taken in W+1 was
dropped and counted, and a send offered in W+2 still went out. Release 1.1
changes the RTL at both (design review, section Misses of the B3 sweep), and
the whole sweep passes.

Two Murphi models check the ordering and replay rules at the smallest size
where requests collide (``make model``, outside CI):

* The message model covers task, pick, send, acknowledgment, loss,
  retransmit request, list-head and commit, free and task release, with two
  sessions, two slots and three descriptors. A message that a state does not
  expect is an error.
* The pipeline model follows the TCP state pipeline cycle by cycle, with its
  forwarding, command queues, the walk bit and the kept descriptor, and no
  other holds.

Both check descriptor and slot ownership, sequence order, list integrity
and deadlock. The free-walk race of case 1 is the pipeline model's target.
Without the tail check it must reach a lost segment, and it is a case of
the race run. Each counterexample that the models find becomes a testbench
case. A model must finish within five minutes, and one that is cut down to
do so is listed here with what it leaves out.

From RTL freeze on, the runs must cover 90% of RTL lines and branches.
Mutants are run from the first landing whose testbench passes. The runs must
catch 85% of 30 mutants over all modules and 70% of 20 more in control
logic, and a survivor gets a better test. The testbench also runs on the synthesized and the final
netlist. Our own scripts add a scan shift simulation through every chain and
a short four-state simulation in which no control output is unknown after
reset.

The mutants check on the testbench of commit 6c916ff left five survivors.
Four are now caught by these cases:

* mutant 5, the held count of session 131 never updated: the intake run,
  a fifth task on every session of even parity
* mutant 14, ``clk`` inverted at the test input of the control clock mux:
  the resets run, ``axi_clk`` in phase with ``clk`` while ``test_mode`` is
  high
* mutant 90, a window bit that ignores the right edge: the window run, a
  backlogged session beside a session held by a zero window keeps one
  segment every 8 cycles
* mutant 108, the stale mark set on the wrong slot read: the race run, a
  next-task read in flight when the window ends a turn

Mutant 21 cannot change an output and stays a listed survivor. The design
review (Choiseul-PDS design review, section Surviving mutants) gives each
change, the reason for mutant 21 and the results.
