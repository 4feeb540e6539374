Choiseul-PDS interface
======================

Choiseul-PDS sends iSCSI Data-In PDUs for 256 sessions of one 100GbE port.
Tasks arrive from the command processor on the south edge, the payload is
read from host memory over the north edge, and finished TCP segments leave
on the east edge. Acknowledgments and retransmit requests come from the TCP
receive engine on the west edge. This note gives everything that is seen at
the ports and registers. Every rule a testbench needs is stated here once.
The note describes release 3.0. Releases 1.2 to 2.1 differ only at the task
port and in two BHS fields, and release 1.1 also in the sequence limit; the
note says where.

All ports except the control port are synchronous to ``clk`` (900 MHz). The
control port is synchronous to ``axi_clk``, which the block forwards from its
internal ``clk_ctl`` (``clk`` divided by two). A transfer on a valid/ready
pair happens at a rising clock edge where both are high. Every port is
registered at the edge: inputs are captured in a flop and outputs come
straight from a flop. The ready inputs of the two output streams
(``dmareq_ready`` and ``tx_ready``) are the exception: each one enables its
port's output register and skid register, as in a usual register slice, so
that a word is neither lost nor sent twice.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Protocol
     - Budget (func)
   * - ``clk``
     - in
     - 1
     - south, west end
     - core clock
     -
   * - ``rst_n``
     - in
     - 1
     - south, west end
     - core reset, active low, asynchronous
     -
   * - ``axi_aresetn``
     - in
     - 1
     - south, west end
     - control port reset, active low, asynchronous
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south, west end
     - low in functional operation
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south, west end
     - 16 scan chains
     - 400 ps
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - in, in, out
     - 96
     - west
     - valid/ready
     - 400 ps
   * - ``rtx_valid``, ``rtx_data``, ``rtx_ready``
     - in, in, out
     - 48
     - west
     - valid/ready
     - 400 ps
   * - ``dmareq_valid``, ``dmareq_data``, ``dmareq_ready``
     - out, out, in
     - 96
     - north
     - valid/ready
     - 550 ps
   * - ``dmard_valid``, ``dmard_data``, ``dmard_credit``
     - in, in, out
     - 128
     - north
     - credit
     - 610 ps
   * - ``tx_valid``, ``tx_data``, ``tx_keep``, ``tx_first``, ``tx_last``,
       ``tx_desc``, ``tx_ready``
     - out (``tx_ready`` in)
     - 256, 32, 1, 1, 64
     - east
     - valid/ready
     - 500 ps
   * - ``task_valid``, ``task_data``, ``task_ready``
     - in, in, out
     - 128
     - south
     - valid/ready
     - 500 ps
   * - ``task_done_valid``, ``task_done_data``
     - out
     - 48
     - south
     - pulse, no ready
     - 500 ps
   * - ``axi_clk``
     - out
     - 1
     - south, west end
     - forwarded ``clk_ctl``
     -
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - 12-bit address, 32-bit data
     - south, west end
     - AXI4-Lite slave on ``axi_clk``
     - 1100 ps

The budget is the external delay on each side, input and output alike,
counted from the mean clock arrival at the port registers. Minimum delays
are 0 ps. ``dmard_credit`` and ``task_done_valid`` are one-cycle pulses.
``scan_out`` is driven by the scan chains, which are stitched into the
netlist after placement; the RTL drives it low.

Task port
---------

A task is two 128-bit beats on ``task_data``, each one a valid/ready
transfer. Beat 0 carries the task's fields and beat 1 its command window
value ``E``. The block takes at most one beat a cycle and expects a beat 0
after a core reset and after every beat 1.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
     - Use
   * - [7:0]
     - session
     - session number, below ``NUM_SESSIONS``
   * - [39:8]
     - ITT
     - Initiator Task Tag, copied into every PDU of the task
   * - [55:40]
     - LUN
     - bytes 8 and 9 of the BHS LUN field (big-endian), bytes 10 to 15 are zero
   * - [79:56]
     - length
     - transfer length in bytes, 1 to 16,777,215
   * - [127:80]
     - address
     - host address of the first byte

.. list-table::
   :header-rows: 1

   * - Beat 1 bits
     - Field
     - Use
   * - [31:0]
     - ``E``
     - the session's ExpCmdSN as the target held it once the read command
       had been accepted (at least c + 1 for a non-immediate command with
       CmdSN c taken in order)
   * - [127:32]
     - reserved
     - sent as zero, ignored

A task is judged once its beat 1 is taken. The abort's rule for tasks
(section Control port, the abort command) applies to the cycle in which
beat 1 is taken. The held count of its session includes every task
accepted before it, and a slot freed by a ``task_done`` within a few cycles
of beat 1 may or may not be free yet, which a command processor that keeps
the four-task rule below never sees. A task is
accepted and dropped, with the drop counter and the sticky drop bit of
``STATUS`` updated, when its session already holds four tasks, when its
session number is ``NUM_SESSIONS`` or more, when its length is 0, or when
its session is under abort. A dropped task has no further effect, and the
task port keeps serving other sessions.

Every PDU of an accepted task, retransmits included, carries ExpCmdSN =
``E`` and MaxCmdSN = ``E`` - 1, modulo 2^32 (section Segments). ``E`` stays
with the task until its ``task_done``, as its ITT, LUN and address do.

With no retransmit requests and no segments being cut, the block takes one
task every two cycles (beat 0 and beat 1 in consecutive cycles, then the
next beat 0 in the cycle after). ``task_ready`` is otherwise low while
intake waits for the command window memory, which it shares with the
segmenter's task reads and the retransmit lookups, and they go first. With
one task read and two retransmit lookups every 8 cycles the block would take
about one task every 3.2 cycles. The retransmit port accepts about one
request every 8 cycles even when it is saturated, so the heaviest load the
ports allow is one task read and one lookup every 8 cycles, under which the
block takes one task every 2.64 cycles. The workload needs far less, since
every task has at least one segment and no session sends more than n + 1
segments in any 8n cycles (section Scheduling).

Releases 1.1 to 2.1 take a task as beat 0 alone, judged in the cycle it is
taken, at one task every two cycles. Their PDUs carry the constant pair
ExpCmdSN 2 and MaxCmdSN 0. Release 3.0 is therefore not a drop-in for them
at the task port.

The command processor must keep at most four tasks a session between a task
and its ``task_done``. ``task_done_valid`` pulses once for each accepted task
after the last of its segments is fully acknowledged, and after every
accepted retransmit of that task has finished reading its payload from the
host. A session's tasks complete in the order they were accepted. A task
that waits for its own retransmit holds back only the later tasks of its
session, never another session's ``task_done``.

.. list-table::
   :header-rows: 1

   * - ``task_done_data`` bits
     - Field
   * - [7:0]
     - session
   * - [9:8]
     - task slot (0 to 3). A session's accepted tasks take its four slots
       in turn, from slot 0 after a core reset
   * - [41:10]
     - ITT
   * - [47:42]
     - zero

Tasks of one session are sent in arrival order and complete in that order.

Acknowledgment port
-------------------

.. list-table::
   :header-rows: 1

   * - ``ack_data`` bits
     - Field
   * - [7:0]
     - session
   * - [39:8]
     - acknowledgment number (SEG.ACK)
   * - [71:40]
     - sequence number of the acknowledging segment (SEG.SEQ)
   * - [94:72]
     - peer receive window in bytes, already scaled (SEG.WND)
   * - [95]
     - loss: the receive engine has detected a lost segment

The block accepts at most one acknowledgment every two cycles, and can hold
``ack_ready`` low while the free walker is behind. All comparisons below are
in 32-bit serial arithmetic.

* An acknowledgment with ``snd_una`` <= SEG.ACK <= ``snd_nxt`` is
  acceptable. Any other one, or one for a session number of ``NUM_SESSIONS``
  or more, is counted in ``ACK_STALE_COUNT`` and changes nothing.
* An acceptable acknowledgment sets ``snd_una`` to SEG.ACK.
* The peer window is taken only when SEG.SEQ >= ``snd_wl1`` (RFC 9293,
  section 3.10.7.4). Then ``snd_wl1`` = SEG.SEQ and the right edge becomes
  SEG.ACK + SEG.WND. The rule's second term (SND.WL2 =< SEG.ACK) always holds
  for an acceptable acknowledgment, so it is not stored.
* Without loss, the congestion window grows. Below ``ssthresh`` (slow start)
  it grows by the smaller of the acknowledged bytes and the MSS. At or above
  it (congestion avoidance) acknowledged bytes are counted, and once the count
  reaches ``cwnd`` it is reduced by ``cwnd`` and ``cwnd`` grows by one MSS.
  ``cwnd`` grows this way at most once for each acknowledgment.
* With the loss bit set, ``ssthresh`` becomes the larger of half the bytes in
  flight (``snd_nxt`` - ``snd_una``, after this acknowledgment), rounded
  down, and two MSS, ``cwnd`` becomes ``ssthresh``, and the count is
  cleared. Two MSS is the lower limit, so a session always keeps room for a
  full segment with nothing in flight.
* ``cwnd`` saturates at 2^23 - 1.

Window rule
-----------

A segment of L bytes (TCP payload: header, digests, data and padding) is sent
only if

``snd_nxt + L <= min(right edge, snd_una + cwnd)``

with the values of the session's state at the moment the segment is granted.
The check is made for every new segment, so a segment never ends past the
peer's last advertised right edge or the congestion window. Retransmitted
segments are not checked against the window, because their bytes are already
counted in flight.

A session is selectable within seven cycles of an acknowledgment that opens
its window, when no other command contends for its state.

Segments
--------

Each segment carries exactly one Data-In PDU. For a session with header
digest ``HD`` and data digest ``DD`` enabled (1 or 0), MSS ``M`` and
MaxRecvDataSegmentLength ``R``:

* overhead = 48 + 4 HD + 4 DD
* data = min(R, (M - overhead) rounded down to a multiple of 4, bytes left in
  the task, bytes to the next sequence boundary)
* padding = 0 to 3 zero bytes that make data + padding a multiple of 4
* segment length = overhead + data + padding

The segment's bytes in order are the 48-byte BHS, the header digest (if
enabled), the data, the padding, and the data digest (if enabled). They are
packed into 32-byte beats on ``tx_data``, byte 0 of a beat in bits [7:0].
``tx_first`` marks the first beat and ``tx_last`` the last, whose valid bytes
are marked by ``tx_keep`` (bit i for byte i, always a run from byte 0). Every
other beat has ``tx_keep`` all ones. Segments start on a beat boundary. A
beat is held, with all outputs steady, while ``tx_valid`` is high and
``tx_ready`` is low.

.. list-table::
   :header-rows: 1

   * - ``tx_desc`` bits, valid with ``tx_first``
     - Field
   * - [7:0]
     - session
   * - [39:8]
     - sequence number of the segment's first byte
   * - [53:40]
     - segment length in bytes
   * - [62:54]
     - retransmit descriptor index
   * - [63]
     - retransmitted segment

The BHS, big-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Source
   * - 0
     - opcode
     - 0x25 (SCSI Data-In)
   * - 1
     - flags
     - F (0x80) on the last PDU of each sequence (section Sequences). A, O,
       U and S are 0
   * - 2, 3
     - reserved, status
     - 0
   * - 4
     - TotalAHSLength
     - 0
   * - 5 to 7
     - DataSegmentLength
     - data bytes, without padding
   * - 8 to 15
     - LUN
     - task LUN in bytes 8 and 9, then zeros
   * - 16 to 19
     - Initiator Task Tag
     - task ITT
   * - 20 to 23
     - Target Transfer Tag
     - 0xFFFFFFFF
   * - 24 to 27
     - StatSN
     - 0 (no status is sent)
   * - 28 to 31
     - ExpCmdSN
     - the task's ``E``
   * - 32 to 35
     - MaxCmdSN
     - the task's ``E`` - 1, modulo 2^32
   * - 36 to 39
     - DataSN
     - PDU number within the task, from 0, counted through all its sequences
   * - 40 to 43
     - Buffer Offset
     - offset of the PDU's first data byte within the task
   * - 44 to 47
     - Residual Count
     - 0

The pair ExpCmdSN = ``E``, MaxCmdSN = ``E`` - 1 is a closed command window,
which RFC 7143 (section 4.2.2.1) allows a target to send. It never moves
the initiator's window. The initiator sent CmdSN ``E`` - 1 within its own
window, so its MaxCmdSN is already at least ``E`` - 1 and it ignores ours.
It takes ExpCmdSN only when it has not yet seen that value, which is then
true. The command processor's own PDUs advance the window as before. A
task lives far fewer than 2^31 commands, so both values stay within the
range of serial comparison, and since the pair belongs to the task, every
retransmitted segment is exactly equal to the original, as TCP requires.

Releases 1.1 to 2.1 send ExpCmdSN 2 and MaxCmdSN 0 in every PDU. RFC 7143
forbids a target to send a MaxCmdSN below ExpCmdSN - 1, and an initiator
that checks this rule on receipt rejects those PDUs.

Digests are CRC32C (Castagnoli, reflected, initial value and final XOR
0xFFFFFFFF). The header digest covers the 48 BHS bytes, the data digest the
data and its padding. Each digest is sent least significant byte first. For
example the digest of 32 zero bytes is sent as the bytes 0xAA, 0x36, 0x91,
0x8A.

Sequences
---------

The PDUs of a task form one or more Data-In sequences. A sequence ends with
a PDU whose F bit is set, and the session's MaxBurstLength bounds the data
bytes of one sequence (RFC 7143). The burst exponent k of the session's
settings word (section Control port) sets the sequence length L:

.. list-table::
   :header-rows: 1

   * - k
     - L in bytes
   * - 0
     - no limit, one sequence a task
   * - 1 to 8
     - 512, as for k = 9
   * - 9 to 23
     - 2^k
   * - 24 to 31
     - 8,388,608, as for k = 23

Sequence boundaries fall at every multiple of L of the buffer offset, where
offset 0 is the task's first data byte. From offset o the next boundary lies
L - (o mod L) bytes ahead, 1 to L, and no PDU crosses it (section Segments).
While k stays the same, every sequence of a task but the last thus carries
exactly L data bytes, and the last carries 1 to L. With k = 0 there is no
boundary.

* F is set on a PDU that ends at a boundary and on the last PDU of the task.
  When the task ends at a boundary, its last PDU carries F once.
* DataSN and Buffer Offset count through the whole task across its
  sequences, as in release 1.1, and start again at 0 only for the next task.
* The end of a sequence is not the end of a task. The task's slot is
  released, and its ``task_done`` sent, only after its last PDU is
  acknowledged.
* A PDU cut short at a boundary is an ordinary segment for the window rule,
  the deficit and the rate of one segment every 8 cycles.
* A retransmitted PDU carries the F bit of the original (section Retransmit
  requests).

Release 1.1 has no sequence limit. It sends every task as one sequence,
whatever is written to k, with F on the last PDU of the task only.

DMA read requests
-----------------

One request is made for the data of each segment, new or retransmitted.

.. list-table::
   :header-rows: 1

   * - ``dmareq_data`` bits
     - Field
   * - [47:0]
     - host address
   * - [61:48]
     - length in bytes (1 to 16,383)
   * - [69:62]
     - session
   * - [78:70]
     - retransmit descriptor index
   * - [79]
     - retransmit
   * - [95:80]
     - zero

The host answers every request with ceil(length / 16) beats on
``dmard_data``, in request order, byte 0 at the request's address in bits
[7:0]. Bytes past the length in the last beat are ignored. The host sends a
beat (``dmard_valid`` high for one cycle) only while it holds a credit. It
starts with 1,024 credits after a core reset, spends one for each beat, and
gets one back for each cycle in which ``dmard_credit`` is high. When the
block is idle all 1,024 credits are back with the host.

A request is made when its segment's record enters the request queue, and
the record leaves the queue for the framer only when the segment before it
starts on ``tx``. The block therefore makes at most nine requests ahead
of the segment that it is sending: the eight records of the queue and the
one that the framer holds. With the host answering every request after a
fixed latency (request to first beat), one segment every 8 cycles and 16
bytes a cycle hold while that latency is shorter than nine segments at
that rate, less about 10 to 15 cycles inside the block. Above that limit
the block sends nine segments in each span of the latency plus those
cycles. The 1,024 credits do not lower the limit,
because the host spends a credit only when it sends a beat, so the
requests that it still has to answer need none. One segment every 8
cycles thus holds up to about 60 cycles of host latency, and 16 bytes a
cycle with the workload's 1,408-byte PDUs up to about 600 cycles:

.. list-table::
   :header-rows: 1

   * - Segments
     - Limit from nine segments
     - Measured
   * - 128 bytes (MSS 128, both digests), one session, one every 8 cycles
     - 9 x 8 - 10, about 60 cycles
     - 8.0 cycles a segment at 60 cycles of latency, 8.1 at 64, 12.2 at
       100, 111 at 1,000
   * - workload, 1,408-byte PDUs (88 beats), 16 bytes a cycle
     - 9 x 88 - 15, about 780 cycles, or about 700 while a PDU cut short
       at a sequence boundary (16 beats) waits in the queue
     - 16.0 bytes a cycle up to 600 cycles, 15.97 at 700, 15.6 at 800,
       12.5 at 1,000
   * - 8,192-byte PDUs (512 beats, MSS 8960, both digests, k = 0), 16 bytes
       a cycle
     - 9 x 512 - 15, about 4,590 cycles
     - 16.0 bytes a cycle at 1,000 and at 4,500 cycles, 14.7 at 5,000

The figures come from directed runs of release 3.0's RTL, the
small-segment and workload loads with the host latency raised from its
usual 24 cycles. They are not among the testbench's runs.

Retransmit requests
-------------------

.. list-table::
   :header-rows: 1

   * - ``rtx_data`` bits
     - Field
   * - [8:0]
     - descriptor index, from ``tx_desc``
   * - [40:9]
     - sequence number, from ``tx_desc``
   * - [47:41]
     - ignored

A request is dropped, and counted in ``RTX_DROP_COUNT``, when the descriptor
is free, has been taken for a segment that is not yet granted, or holds
another sequence number. The request carries no session, so a late request
for a freed segment can match the same descriptor now holding another
session's segment with the same sequence number. That segment is then sent
again. This is harmless, because the segment is in flight and the peer
drops the copy. An accepted request reads the
segment's data again and sends a segment equal byte for byte to the
original, with ``tx_desc`` bit 63 set. It is not gated by the window. At most
four accepted retransmits can be reading their data at one time, and
``rtx_ready`` is low while four are.

A PDU that ended a sequence before the end of its task is sent again with F
set, so its header digest is also that of the original. The task's
``task_done`` still waits for the acknowledgment of the task's last PDU and
for the retransmit's read, as for any other retransmit. In release 1.1 only
the last PDU of a task carries F.

Scheduling
----------

A session is eligible when it is enabled, has a task with data still to
send, its window bit is set and it is not in a turn. The scheduler picks
eligible sessions in rotating order and gives each a deficit round-robin
turn. Each pick looks upward from the session after the last one picked and
wraps after the last session. After a core reset every deficit is 0 and the
first pick looks from session 0.
A turn adds weight x 512 bytes to the session's deficit and sends
segments while the deficit covers the next segment's data bytes and the
window admits it. The deficit is charged with data bytes. A session whose
queue becomes empty keeps no deficit.

Sends keep to a grid of 8 cycles. A send that waits behind an
acknowledgment or a list-head command in the TCP state pipeline leaves up
to a few cycles late and the next one correspondingly early, so two
segments can be 6 cycles apart, but no session sends more than n + 1
segments in any 8n cycles and the rate stays one segment every 8 cycles
with one acknowledgment accepted every 8 cycles at any phase to the sends
(testbench, small-segment run).

A turn whose deficit no longer covers the next segment ends, unless the
scheduler has found no other eligible session for seven cycles and no
settings write, of any session, has been made since the turn began. Then
the turn continues with a new quantum without a gap. A settings write thus
takes effect on a running turn at the latest with its next quantum, and a
session disabled during its turn stops within the quantum running at the
write. A settings write also withdraws a turn of its session that is
picked but not yet started, and the session is picked again with the new
settings. Per weight unit, sessions that stay eligible send the same bytes
within one segment of each and one quantum over any interval.

The window bit is a hint: a session whose bit is set but whose window
does not admit its next segment is refused by the window rule, sends
nothing, and its bit is cleared until an acknowledgment opens the window.

Control port
------------

AXI4-Lite, 12-bit addresses, 32-bit registers, byte strobes honoured on
writes. Address bits [1:0] are ignored. ``axi_bresp`` and ``axi_rresp``
are OKAY (0) except as stated under resets, and DECERR (3) for an address
with no register. One read and one write are handled at a time.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x50445301
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 initialization done (RO); bit 1 task dropped; bit 2 stale
       acknowledgment; bit 3 retransmit dropped (sticky, write 1 to clear)
   * - 0x010
     - ``TASK_DROP_COUNT``
     - RO
     - tasks dropped at intake, saturating
   * - 0x014
     - ``ACK_STALE_COUNT``
     - RO
     - acknowledgments outside ``snd_una`` to ``snd_nxt``, saturating
   * - 0x018
     - ``RTX_DROP_COUNT``
     - RO
     - retransmit requests dropped, saturating
   * - 0x01C
     - ``SEGMENT_COUNT``
     - RO
     - segments sent east, wrapping
   * - 0x020
     - ``TASK_DONE_COUNT``
     - RO
     - ``task_done`` pulses, wrapping
   * - 0x040
     - ``SESSION``
     - RW
     - [7:0] session for indirect access, [31:8] read as 0
   * - 0x044
     - ``COMMAND``
     - WO, reads 0
     - [2:0]: 1 read TCP row, 2 write TCP row, 3 read settings, 4 write
       settings, 5 abort session
   * - 0x048
     - ``COMMAND_STATUS``
     - RO
     - bit 0 busy
   * - 0x080 to 0x09C
     - ``DATA0`` to ``DATA7``
     - RW
     - 256 bits of indirect data, ``DATA0`` holds bits [31:0]

The counters and ``STATUS`` bits 1 to 3 take an event a few cycles after
the transfer or pulse that causes it, and a read returns them as they stood
one ``clk`` cycle after its address was taken. A counter therefore never
runs ahead of the ports. During traffic it may miss the latest events, and
it is exact when the ports are idle.

A command is written while ``COMMAND_STATUS`` is 0 and is finished when it
reads 0 again. Only bits [2:0] of ``COMMAND`` are decoded. A command
written while busy, a value other than 1 to 5 there, or a write without
byte strobe 0 is ignored and answered with SLVERR (2).

Writing the TCP row (command 2) takes ``DATA`` bits [31:0] as the initial
sequence number (``snd_una`` and ``snd_nxt``), [63:32] as ``snd_wl1``,
[95:64] as the right edge, [118:96] as ``cwnd`` and [141:119] as
``ssthresh``. It clears the congestion avoidance count and keeps the
session's in-flight list. It is meant for a session that is disabled and
has nothing in flight. Reading the row (command 1) returns it in ``DATA``:
[31:0] ``snd_una``, [63:32] ``snd_nxt``, [95:64] ``snd_wl1``, [127:96] right
edge, [150:128] ``cwnd``, [173:151] ``ssthresh``, [196:174] congestion
avoidance count, [210:197] next segment length, [219:211] list head, [220]
head valid, [229:221] list tail, [243:230] MSS, [244] walk active, other bits
zero.

The settings word (commands 3 and 4) is ``DATA`` bits [63:0]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [7:0]
     - weight
     - 1 to 255
   * - [21:8]
     - MaxRecvDataSegmentLength
     - 64 to 16,383
   * - [35:22]
     - MSS
     - at least the overhead + 64, at most 16,383
   * - [36]
     - header digest
     - 1 enabled
   * - [37]
     - data digest
     - 1 enabled
   * - [38]
     - enable
     - 1 enabled
   * - [43:39]
     - burst exponent k
     - 0 for no sequence limit, 9 to 23 for sequences of 2^k bytes
       (section Sequences)
   * - [63:44]
     - not stored
     - written as 0, read as 0

Software writes the largest k for which 2^k is at most the session's
negotiated MaxBurstLength, that is floor(log2(MaxBurstLength)). Every value
that can be negotiated (512 to 16,777,215) gives k from 9 to 23, and then
these two conditions hold for every task sent with that k:

* no sequence carries more than MaxBurstLength data bytes
* every sequence but the task's last carries more than half of
  MaxBurstLength

Both follow from 2^k <= MaxBurstLength < 2^(k+1), because every sequence but
the last carries exactly L = 2^k bytes and the last at most L. A session
left at k = 0 sends a task longer than its MaxBurstLength as one sequence,
over the initiator's limit.

Every settings write must give bits [43:39], because ``DATA`` also carries
the TCP row and may hold other values there. Release 1.1 does not store
bits [43:39] and reads them back as 0, which is the case k = 0. Reading the
settings back after a write with k other than 0 thus tells the two releases
apart. A new connection's settings write carries its own k, so software
that enables a session again by reading its settings, setting the enable
bit and writing them back does so only for the same connection.

A settings write changes the session's segments from its next turn on
(section Scheduling), and its window bit is computed again in the same
command.

The abort (command 5) ends the connection of the session in ``SESSION``
and frees everything it holds, while the other sessions keep running. It
takes the session number at the write, and later writes of ``SESSION`` and
``DATA`` are applied without changing it. The abort starts in the core a
few cycles after the write, as every command does. If the control port
takes the write (its AXI handshake) in core cycle W, tasks and
acknowledgments of the session taken up to W+1 are ordinary, and from W+2
on the abort is in force and no send of the session is offered. For a task,
taken means its beat 1 taken. A retransmit request for one of the session's
descriptors taken before W is checked and sent as usual, and one taken from
W on is dropped and counted. A request taken just before W can still be
dropped when descriptor writes delay its lookup. A ``task_done`` of a
release already under way can come up to W+3. The abort reads its session's
held count through intake only while intake expects a beat 0 and holds no
accepted task whose writes are still to come, so a beat 1 that is due is
still taken, and the abort waits for it and for that task's writes, for as
long as the command processor holds the beat 1 back. One send of the
session granted in those cycles can still be sent. From that start until
``COMMAND_STATUS`` reads 0:

.. list-table::
   :header-rows: 1

   * - Port or register
     - For the aborted session
   * - ``task_*``
     - accepted, dropped and counted in ``TASK_DROP_COUNT``
   * - ``ack_*``
     - accepted, counted in ``ACK_STALE_COUNT`` even when in range, no
       effect
   * - ``rtx_*``
     - a request for one of its descriptors is accepted, dropped and counted
       in ``RTX_DROP_COUNT``
   * - ``dmareq_*``, ``tx_*``
     - only segments granted, and retransmits accepted, before the command
   * - ``task_done``
     - none
   * - settings word
     - enable bit cleared at the start, every other field kept, k included.
       Release 1.1 keeps bits [37:0], which are all its other fields

At completion the session holds no task, no descriptor and no read. Its list
is empty, ``snd_una`` equals ``snd_nxt``, and its next task starts at offset
0 with DataSN 0 and no deficit, in the slot after the last one it used. The
other fields of the TCP row are left as the abort's own acknowledgment of
``snd_nxt`` set them, and the new connection writes them all (command 2).
Its settings write (command 4) also sets the stored length of the next
segment back to its lower limit, ``MIN_SEGMENT``, so a length refused
before the abort cannot keep the new connection's first task out of a small
window. Every task that had not had its
``task_done`` is ended by the completion. Software then writes the TCP row
and the settings of the new connection, enable last. The command takes a few
tens of cycles for a session that holds no segment, descriptor or read. For
one with segments in flight it waits until the segments already granted,
and retransmits already accepted, have left on ``tx``, so it lasts as long
as ``tx_ready`` is held low. An abort of a session number at or above
``NUM_SESSIONS`` completes with no effect. Other sessions keep their rates
meanwhile.

.. list-table::
   :header-rows: 1

   * - Case (testbench run)
     - Abort time, cycles
   * - idle or disabled session (intake)
     - 28
   * - dead session with 64 segments of 128 bytes in flight, ``tx_ready``
       high (congestion)
     - at most 380
   * - session holding 480 descriptors of 128-byte segments, nothing else
       running (a directed run, not among the testbench's runs)
     - about 1,350
   * - session holding 480 descriptors under back-to-back acknowledgments
       (ack-rate)
     - 2,588
   * - ``tx_ready`` held low for 1,500 cycles with reads of the session due
       (staging)
     - 2,604 to 7,724

During the 480-descriptor abort the longest wait of another session's
acknowledgment was 18 cycles, against 3 without the abort, and
acknowledgments kept one every 5.5 cycles. The figures are read by polling
``COMMAND_STATUS`` and may be up to 8 cycles long.

Requests that meet
------------------

* Acknowledgments, sent segments, free walks and configuration writes of
  one session are applied in one pipeline in the order they reach it. An
  acknowledgment always sees every earlier change to its session.
* A send and an acknowledgment of one session in the same cycle: the
  acknowledgment goes first.
* A free walk that meets a new segment of its session: a descriptor is
  freed only when its session's list no longer ends at it, or when the
  list is closed in the same command that frees it. No segment is ever lost
  from a list, and a descriptor is never linked after it was freed.
* A retransmit request that meets the free of its descriptor: if the
  request is accepted first, its copy is sent and the task's
  ``task_done`` waits for it; if the free comes first, the request is
  dropped and counted.
* A task that meets its session's last cut: the new task is sent after the
  current one, whatever the cycle it arrives in.
* A task that arrives during its session's turn, or while one of its
  session's segments is retransmitted: it can be read for a segment only
  after both its task word and its ``E`` are written, and every PDU of it
  carries its own ``E``. Tasks of one session taken back to back each get
  their own ``E``, whatever the order of the memory's cycles. A dropped task
  writes nothing, so it never changes the ``E`` of a task the session still
  holds, even while that task's segments are retransmitted.
* An abort written while intake waits for a beat 1: the beat 1 is taken
  first and the task is judged by the abort's rule at that cycle. A beat 1
  taken after the abort is in force is dropped, whatever cycle its beat 0
  was taken in.
* A settings write that meets a turn of its session takes effect at the
  session's next turn, for k as for the other fields. Every PDU of one turn
  uses the same L. A turn that resumes a task takes its next boundary from
  the task's offset and the L of that turn. A sequence that spans a change
  between two non-zero values of k thus carries at most the larger of the
  two lengths. One that spans a change from or to k = 0 stays open until the
  next boundary of the new L or the task's end. MaxBurstLength is fixed for
  a connection, so software changes k only with the session disabled. In
  release 1.1 the rule is the same for the fields it stores.
* Staging slots are written in arrival order and read in the same order.
  A slot is never written before it has been read.

Resets
------

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and are taken into
their clock domains through synchronizers, for assertion and release alike.
Each port's ready and valid outputs come from flops, so they fall at a clock
edge, within three cycles of the reset input falling. A transfer completed
before that edge was accepted. Each reset alone must be held low for at
least three periods of the clock it is taken into (three ``clk`` cycles for
``rst_n``, three ``clk_ctl`` cycles for ``axi_aresetn``). A shorter pulse
may be missed.

* Core reset (``rst_n``) alone: all core state is lost, and segments in
  flight are dropped without ``task_done``. After the release the block
  writes every session's rows (the initialization sweep, about 260 cycles),
  settings words included, so every session is disabled, with k = 0, after
  it. A task whose beat 0 was taken and whose beat 1 was not is dropped
  without being counted, and intake expects a beat 0 after the sweep. The
  sweep does not write the command window memory, because a task's ``E``
  is written before the task can be read.
  No core port accepts a transfer until the sweep ends, and ``STATUS`` bit 0
  then rises. The host read channel must be reset with the core: outstanding
  reads are dropped and the host's credits return to 1,024. The control port
  keeps running during a core reset. It holds its ready outputs low during
  the reset and the sweep, and answers a transfer that it had already
  accepted with SLVERR. The core reset clears the five counters, ``STATUS``
  bits 1 to 3, ``SESSION`` and ``DATA0`` to ``DATA7``.
* Control reset (``axi_aresetn``) alone: the core and its traffic continue.
  ``COMMAND_STATUS`` is kept in the core, so it still reads 1 after the
  release while a command such as an abort is running, and a command
  written then is answered with SLVERR. The counters, ``STATUS`` bits 1 to
  3, ``SESSION`` and ``DATA0`` to ``DATA7`` are kept too.
  An AXI transaction in progress is dropped. A command already passed to the
  core completes there, and its result is not reported. ``clk_ctl`` and
  ``axi_clk`` keep running.
* Both resets together: ``clk_ctl`` and ``axi_clk`` keep running through the
  reset, so the control port is reset while both pins are low and a master
  on ``axi_clk`` gets clock edges to reset on. In the first ``clk`` cycle
  after the release of a full reset the divider restarts at 0, which can
  stretch one low phase of ``axi_clk`` by one ``clk`` cycle, and the control
  port is held in reset for four ``clk`` cycles more. At power-on both
  resets must be held together for at least eight ``clk`` cycles with
  ``clk`` running.

Integration rules
-----------------

* The host read channel is reset together with the core.
* The command processor starts again at a beat 0 when ``task_ready`` falls
  for a core reset. A task whose beat 1 it had not sent is lost and must be
  sent again whole.
* The command processor keeps at most four tasks a session outstanding.
* A session's settings and TCP row are written while it is disabled, before
  its first task.
