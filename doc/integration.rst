Choiseul-PDS integration
========================

``choiseul_pds`` is one flat hard block for each 100GbE port. It abuts the
TCP receive engine on its west edge and the TCP transmit engine on its east
edge. The host interface lies across the die to the north and the command
processor to the south. The outline is a rectangle, 1.3 wide to 1 tall
(254.286 x 196.560 um), fixed at RTL freeze. The ports
and their behaviour are in the interface note, which these notes do not
repeat. Layout figures here come from the final layout of release 1.1,
judged by the sign-off run signoff-27d78f7, and from the hand-off checks on
it, and the abort's times from the testbench runs named beside them.

Clocks
------

* ``clk`` (900 MHz) enters at the pin nearest the southwest corner, where
  the port's clock spine ends. The block's tree is balanced from that pin,
  with at most 350 ps of insertion and 80 ps of skew at its flops. On the
  signed-off layout the core flops are clocked 263 to 293 ps after the pin
  at SS (mean 279 ps) and 165 to 201 ps at FF (mean 182 ps), without
  derate. The port's clock spine should be balanced to the mean, and the
  clock report gives every group and region.
* ``axi_clk`` is the block's internal ``clk_ctl`` (``clk`` divided by two,
  450 MHz) forwarded to an output pin. The AXI master must run on
  ``axi_clk`` and time its transfers against it. The pin edge lies within
  30 ps of the mean ``clk_ctl`` arrival at the block's AXI port registers
  (282 ps after the ``clk`` edge at SS, 145 ps at FF; the pin is 4 ps later
  at SS and 5 ps earlier at FF). The delay of the master's own clock tree from the ``axi_clk`` pin
  counts against its budget. The functional timing models carry no arc for
  this clock, so the hand-off adds a constraint fragment for each corner
  that defines it at the block instance with its measured latency.
* In the shift mode ``clk`` runs at 100 MHz with ``scan_en`` and
  ``test_mode`` high, and ``clk_ctl`` and ``axi_clk`` follow ``clk``
  undivided. The shift timing models carry ``axi_clk`` as an arc from
  ``clk``, so that mode needs no fragment.

Resets
------

* ``rst_n`` resets the core and ``axi_aresetn`` the control port. Both are
  active low and asynchronous, and may assert at any time. Assertion and
  release are synchronized inside the block.
* ``clk`` must run while a reset is asserted, because every flop is reset
  synchronously. At power-on both resets must be low together for at least
  eight ``clk`` cycles, so that the divider and both synchronizers settle.
* ``axi_clk`` keeps running through every reset, a full one included, so
  an AXI master clocked by it can be reset with the block. In the first
  ``clk`` cycle after a full reset the divider restarts at 0, which can
  stretch one low phase of ``axi_clk`` by one ``clk`` cycle.
* Ready and valid outputs fall within three cycles of their reset pin
  falling. A transfer completed before that edge was accepted.
* A reset alone must be held low for at least three periods of the clock
  it is taken into: three ``clk`` cycles for ``rst_n`` and three
  ``axi_clk`` cycles for ``axi_aresetn``. A shorter pulse may be missed.
* After ``rst_n`` rises, the block sweeps its SRAMs for about 260 cycles.
  No core port accepts a transfer until the sweep ends and ``STATUS`` bit 0
  rises.
* The host read channel must be reset with the core. Outstanding reads are
  dropped, no beat may arrive for a request made before the reset, and the
  host's credits return to 1,024.
* A control reset alone leaves the core and its traffic running. An AXI
  transaction in progress is dropped, so the master should be reset with
  ``axi_aresetn``.

What each reset does alone is in the interface note, section Resets.

Tasks and configuration
-----------------------

The command processor must keep at most four tasks a session outstanding
between a task and its ``task_done``. A fifth task is accepted, dropped and
counted in ``TASK_DROP_COUNT`` and ``STATUS`` bit 1. ``task_done_valid`` has
no ready and must be taken in every cycle in which it is high.

A session is configured while it is disabled, before its first task:

#. After a core reset, wait until ``STATUS`` bit 0 is set.
#. Write the session's settings (command 4) with the enable bit clear.
#. Write its TCP row (command 2) with the initial sequence number,
   ``snd_wl1``, the right edge, ``cwnd`` and ``ssthresh``.
#. Write the settings again with the enable bit set.
#. Send tasks.

Each command is given by writing ``SESSION`` and ``DATA0`` to ``DATA7``, then
``COMMAND``, and is finished when ``COMMAND_STATUS`` reads 0. A session number
is reused for a new connection only after every task of the old one has had
its ``task_done``, or after an abort.

Aborting a connection
---------------------

A connection whose peer is gone keeps its descriptors and task slots until
it is aborted. Software aborts it as follows:

#. Write the session to ``SESSION`` and 5 to ``COMMAND``.
#. Poll ``COMMAND_STATUS`` until it reads 0. Tasks, acknowledgments and
   retransmit requests for the session that arrive meanwhile are dropped
   and counted, and no ``task_done`` of the session follows the write by
   more than three cycles.
#. Treat every task of the session that has had no ``task_done`` as ended.
   Its host buffers are no longer read.
#. Set up the new connection as above: settings with the enable bit clear,
   TCP row, settings with the enable bit set, then tasks.

The abort waits until the session's segments already granted have left on
``tx``, so its time depends on the east port. With ``tx_ready`` high it took
at most 380 cycles for a dead session with 64 segments of 128 bytes in
flight, and 2,588
cycles for one holding 480 descriptors under back-to-back acknowledgments
of other sessions (testbench, congestion and ack-rate runs). Its bound with
``tx_ready`` high is about 11 segments of the largest MSS, 11 x MSS / 16
cycles, plus about three cycles a descriptor freed (about 1,450 cycles for
512 descriptors). Other sessions keep their throughput and acknowledgment
rate meanwhile. ``SESSION`` and ``DATA`` may be written while an abort
runs, and any other command written then is answered with SLVERR.

Port budgets
------------

The budget is the external delay in each direction, input and output alike,
counted from the mean clock arrival at the interface's port registers. The
clock report gives that arrival for each interface. The neighbour's clock
should be aligned to it, or the difference taken from the budget. Minimum
delays are 0 ps. The last column is what is left inside the block after the
budget and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget, in and out
     - Left in the block
   * - ``ack_``
     - west
     - ``clk``, 1,111 ps
     - 400 ps
     - 676 ps
   * - ``rtx_``
     - west
     - ``clk``
     - 400 ps
     - 676 ps
   * - ``dmareq_``
     - north
     - ``clk``
     - 550 ps
     - 526 ps
   * - ``dmard_``
     - north
     - ``clk``
     - 610 ps
     - 466 ps
   * - ``tx_``
     - east
     - ``clk``
     - 500 ps
     - 576 ps
   * - ``task_``, ``task_done_``
     - south
     - ``clk``
     - 500 ps
     - 576 ps
   * - ``axi_``
     - south, west end
     - ``clk_ctl``, 2,222 ps
     - 1,100 ps
     - 1,087 ps
   * - ``scan_en``, ``test_mode``, ``scan_out`` (func)
     - south, west end
     - ``clk``
     - 400 ps
     - 676 ps
   * - all ports (shift)
     - all
     - ``clk``, 10,000 ps
     - 3,000 ps
     - 6,965 ps

Reset pins have no budget. They reach only the first flops of their
synchronizers, and no reset pin has a path to an output.

Pin edges
---------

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
     - the north end, above the TCP state macros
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
     - west of the task macros
     - M5
   * - South, west end
     - ``clk``, ``rst_n``, ``axi_aresetn``, ``scan_*``, ``test_mode``,
       ``axi_*``, ``axi_clk``
     - 144
     - nearest the southwest corner, ``clk`` first
     - M5

The exact pin positions are in the LEF abstract. Signals use M1 to M7, and
M8 and M9 carry the block's power mesh.

Pins moved within their edge groups after RTL freeze, because the flow
placed them again after each first global placement. Up to release 1.0 each
group slid along its edge, by up to 21.6 um (the task group), with no change
of edge, layer or order. From release 1.1 on, every pin stands exactly where
the release 1.0 LEF has it, in layer, position and size, so routing at the
top that reaches the 1.0 abstract reaches every later one.

Power
-----

The chip grid lands on the block's M9 mesh, whose straps run every 21.6 um.
Each strap is fed through 16 um pads at four heights, 48.6 um apart, and each
pad lands on five points along the strap (``make feed-points`` prints all
480 from the final layout, and the abstract check finds every one on a power
pin of its own supply). The block keeps its own static drop within 2% of the
supply on each rail, measured from those points. The sign-off run
signoff-27d78f7 measured 0.83% (5.8 mV) on the worse rail, an estimate
because the SRAMs' power comes from their typical views and budgets, so the
chip grid up to the pads may take up to 1.17% of the supply. Each 256x64
macro is budgeted 3 mW and each 256x128 macro 5 mW (68 mW in all), but the
sign-off power run gives the macros 109 mW from their views and 122 mW for
the block under the workload, and the grid is sized for that.

Hand-off views
--------------

``make handoff`` writes every view from the final database into
``build/handoff/``, each timing view in a session that has read only its
own corner's libraries and its own mode's constraints. ``make -k
handoff-checks`` holds them to the pin script, the outline and flat timing
of the routed block in each mode.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``choiseul_pds.gds``
     - the routed layout, for the chip merge
   * - ``choiseul_pds.lef``
     - the abstract: outline, pins, M9 power pins, and obstructions on M1
       to M7 except around the pins
   * - ``choiseul_pds_func_slow.lib``, ``choiseul_pds_func_fast.lib``
     - timing models of the functional mode at SS and FF
   * - ``choiseul_pds_shift_slow.lib``, ``choiseul_pds_shift_fast.lib``
     - timing models of the shift mode at SS and FF
   * - ``choiseul_pds_clocks_func_slow.sdc``,
       ``choiseul_pds_clocks_func_fast.sdc``
     - the forwarded ``axi_clk`` of the functional mode at each corner, for
       the top's constraints
   * - ``choiseul_pds.v``
     - the final netlist, with scan stitched
   * - ``choiseul_pds.spef``
     - the parasitics (the kit has one set of extraction rules, which serves
       both corners)
   * - ``choiseul_pds_func.sdc``, ``choiseul_pds_shift.sdc``
     - the constraints of each mode as the final layout reads them
   * - ``doc/clock_report.rst`` (committed)
     - insertion delay by macro group and flop region at SS and FF

Every model defines the cell ``choiseul_pds`` in a library named after its
file (``choiseul_pds_func_slow`` and so on), so the top reads one model in
each timing session, that of the session's mode and corner. The models'
delay arcs carry no derate, so the top applies its own 5% OCV.

In the functional mode the top reads the corner's clock fragment after its
own clocks. Before the fragment is read, the top sets ``block_instance`` to
the block's instance name and ``block_clk_latency`` to its own clock latency
at the block's ``clk`` pin, because a source latency on a generated clock
replaces the latency it would take from its master.

In the shift mode the top holds ``scan_en`` and ``test_mode`` at 1 by case
analysis, as the block's shift constraints do, and reads no fragment. The
shift model's arc from ``clk`` to ``axi_clk`` has early and late tables, so
``clk`` reaches the AXI master through the block with the right latency. A
top that names the clock defines it on the pin without a latency, as the
hand-off check does::

  create_generated_clock -name axi_clk -source [get_pins $block_instance/clk] -divide_by 1 \
    [get_pins $block_instance/axi_clk]

Neither mode times a change of ``scan_en`` or ``test_mode``, since each
holds them constant, so neither model has an arc on those pins.

Against flat timing of the routed block, the functional models read at
most 0.7 ps more slack at any port group, and up to 45.4 ps less at the
``axi_`` outputs, where flat timing credits the clock path that the
launching register shares with the reference register. The shift models
read at most 0.7 ps more and up to 43.0 ps less, again at the ``axi_``
outputs, and their ``axi_clk`` arrival is within 0.3 ps of flat timing. The
reset pins' arcs include the synchronizers' clock latency.

Hold margin at the ports
------------------------

Flat timing of the routed block at FF with the budgets above and minimum
external delays of 0 ps leaves this much hold slack at each input group
(outputs have 29 ps or more):

.. list-table::
   :header-rows: 1

   * - Group
     - Hold slack at FF, ps
   * - ``ack_``
     - 14.3
   * - ``rtx_``
     - 21.2
   * - ``dmareq_`` (``dmareq_ready``)
     - 22.8
   * - ``dmard_``
     - 22.7
   * - ``tx_`` (``tx_ready``)
     - 31.4
   * - ``task_``
     - 19.6
   * - ``axi_``
     - 10.6
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 22.7

In the shift mode flat timing at FF gives the same hold slack at every
input group but ``axi_``, which has 11.0 ps there,
since its registers take ``clk`` through the test mux instead of the
divider. A neighbour whose launching clock arrives later than the block's
mean by more than these figures must add delay on its side.

The SRAM macros have a typical timing view only. They are derated by 10%,
and every timing figure that rests on them is an estimate.

Release 1.2
-----------

Release 1.2 bounds each Data-In sequence by the session's MaxBurstLength.
The settings word carries the burst exponent k in bits [43:39] (interface
note, sections Sequences and Control port). In both settings writes of the
set-up above, software writes k = floor(log2(MaxBurstLength)) from the
MaxBurstLength negotiated for the connection, which gives 9 to 23. A
session written with k = 0 sends every task as one sequence, as release 1.1
does, and release 1.1 reads bits [43:39] back as 0. An abort keeps k with
the other settings.

Release 1.2 is made as a functional ECO on the routed layout of release
1.1, and nothing changes at the pins. The ports, pin positions and layers,
clocks, budgets and resets are those of release 1.1, and the hand-off writes
the same views. The layout figures in these notes are those of release 1.1.

The ECO changes some of the block's timing at its ports. Against release
1.1's models at SS, by the largest entry of each table, the clock-to-output
of ``tx_data`` is up to 50.7 ps later (``tx_data[15]``, the BHS F bit),
that of ``dmareq_data`` up to 15.7 ps, of ``scan_out`` up to 11.3 ps, of
``task_done_data`` up to 9.6 ps and of ``tx_desc`` and ``tx_keep`` up to
7.5 ps, and every other output is within 1.7 ps. Setup and hold at the data
inputs move by -5.0 to +4.6 ps, and at the scan inputs by up to 7.2 ps. At
FF no change exceeds 20.3 ps. Every port still meets its budget in the
block's own sign-off. ``make burst-model-diff`` gives the figures by arc
type (run record "Mended RTL of releases 1.1 to 2.1").

Release 1.3
-----------

Release 1.3 is a power ECO on the routed layout of release 1.2 and keeps
its function: 554 dead cells are removed, 13 clock leaf buffers are
resized in place, and 43,927 cells take a higher threshold on their own
footprint. Nothing changes at the pins: ports, pin shapes and layers,
outline, clocks, budgets and resets are release 1.2's, and the hand-off
writes the same views from the ECO's database (``make power-handoff``).

The cells now hold four thresholds. By count 73.4% are of the SRAM
threshold, 20.8% RVT, 5.4% LVT and 0.4% SLVT (the clock tree's upper
levels and leaf buffers). The clock tree, its gates, the clock divider and
the synchronizers keep their release 1.2 cells, as do the 4,751 cells on
paths from the data inputs and to the data outputs. The merged GDS holds
the SRAM threshold's cell layouts beside the others.

Against release 1.2's models at SS in functional mode, by the largest entry
of each table, the clock-to-output of the data outputs moves by -5.5 ps
(``tx_data``) to +7.9 ps (``task_ready``), and the setup and hold of the
data inputs by -3.1 to +3.9 ps (``axi_wdata``). The resets' setup rises by
up to 15.8 ps (``rst_n``), inside their set_max_delay budget. At FF the
data ports move by -2.5 to +6.1 ps. The scan ports move most, since their
paths took the higher threshold: ``scan_out`` clock-to-output up to 259 ps
later at SS and ``scan_in`` setup up to 101 ps longer, against shift-mode
budgets of 3 ns. Every port still meets its budget in the block's own
sign-off (``make power-model-diff`` gives the figures by arc type).

Release 2.0
-----------

Release 2.0 is a faster bin: the core clock at 1 GHz, so that 16 bytes a
cycle carry 128 Gb/s. It is a drop-in for release 1.3 at the port
integrator. The function is release 1.2's, and the ports, pin shapes,
layers and order, outline, macro set and power feed points are release
1.3's: the sign-off run of release 2.0 compares its layout with release
1.3's final layout and finds no change to ports, pins, pin order or
outline. Everything behind the pins is implemented again for the new clock
(speed grade record), and the hand-off writes the same set of views from
its database (``make fast-handoff``).

What the port integrator sees differently:

* ``clk`` runs at 1.000 ns. ``clk_ctl``, and with it ``axi_clk`` and the
  AXI4-Lite port, run at 2.000 ns (500 MHz). Scan shift stays at 10 ns.
* The external delays of every edge are the neighbours' and unchanged, so
  the block's own budgets are 111 ps shorter than at 900 MHz (west 600 ps,
  north requests 450 ps, north read data 390 ps, east 500 ps, south tasks
  500 ps, AXI 0.9 ns); the block meets them at SS with at least 45.0 ps
  (``tx_ready`` into the framer) in its own sign-off.
* The core flops are clocked 250.2 to 289.6 ps after the ``clk`` pin at SS
  (mean 267.5 ps, skew 39.4 ps), against 263 to 293 ps in release 1.1;
  ``clk_ctl`` reaches its flops at 267.9 to 270.9 ps, and the ``axi_clk``
  pin lies 0.5 ps before their mean at SS. The clock report gives both
  corners and every group.
* The reset bounds follow the period: ``rst_n`` within 1.000 ns and
  ``axi_aresetn`` within 2.000 ns of their port budgets.
* Power on the workload at 1 GHz is 136.0 mW (estimate: the macros' 121.8
  mW rests on their typical views and the budgets of 3.4 mW per 256x64 and
  5.6 mW per 256x128 macro); static IR drop is 0.99% on VDD and 1.19% on
  VSS.
* The cells hold four thresholds: by count 68.4% of the SRAM threshold,
  25.0% RVT, 6.3% LVT and 0.4% SLVT (the clock tree's upper levels). The
  clock tree, its gates, the divider, the synchronizers and the cells on
  paths from the data inputs and to the data outputs keep the thresholds
  that repair gave them. The cells leak 188.3 uW at SS (release 1.3:
  189.9 uW).

Against release 1.3's models, by the largest entry of each table
(``make fast-model-diff``, and the same comparison by port group), in
functional mode at SS: the clock-to-output of the data outputs moves by
-232.4 ps (``dmareq_data``) to +117.7 ps (``tx_desc``), the setup of the
data inputs by -98.2 to +85.0 ps (both at ``rtx_data``), and their hold
requirement by -62.7 ps (``axi_arvalid``) to +87.0 ps (``rtx_data``); at
FF by -205.8 to +81.8 ps, -39.5 to +41.7 ps and -33.2 to +30.2 ps. The
resets' setup moves by -6.2 to +7.6 ps at SS, inside their bounds. The
models' minimum period falls by 107.9 ps at SS. The scan ports move by up
to 212 ps against shift-mode budgets of 3 ns. The largest entries lie at
the tables' far slews and loads, so a top should time with the models
rather than take these figures as shifts at its operating point; in the
block's own sign-off every port meets its 1 GHz budget with the
constraints' driver and load. The hold requirements that grew need the neighbours' minimum
delays to be checked at the top with the release 2.0 models.

Release 2.1
-----------

Release 2.1 is release 2.0 with 60 islands of unused spare cells in free
sites of its routed layout, so that a later small fix can be made in the
metal layers alone. The function, ports, pin shapes, layers and order,
outline, macros, power feed points, the place of every release 2.0 cell,
the clock tree and the constraints are release 2.0's: the 2.1 sign-off run
compares its layout with release 2.0's final layout and finds no change to
ports, pins, pin order, outline, placement, clock tree or logic, and only
the spares' tie nets routed. It drops in where release 2.0 stands, and the
hand-off writes the same set of views (``make spare-handoff``).

What the port integrator sees differently: nothing at the pins. The spares
load no timed net, so the timing models and the clock report match release
2.0's within the figures below, and the cells leak more by the spares' own
leakage. The spares' names and places are in ``flow/spare_islands.csv``,
which serves as the aid for a later ECO.

Each island holds 23 to 30 LVT cells, every input tied low by the island's
own tie-low cells and every output open:

=====================  ===========  ======================================
Cell                   Each island  Use in a change
=====================  ===========  ======================================
``NAND2x1p5``          4            any two-input function, with inverters
``NOR2x1p5``           4            as above
``INVx2``              2            polarity
``BUFx4``              2            drive over the island's distance
``AOI22x1``            2            a multiplexer or a masked term
``OAI22x1``            2            as above
``XOR2x1``             1            a compare or a parity bit
``XNOR2x1``            1            as above
``SDFHx1``             2 (8)        a register, scan-capable
``TIELOx1``            2 (3)        ties, at most 32 inputs each
``TIEHIx1``            1            a constant one for a change
=====================  ===========  ======================================

The islands by the scheduler and eligibility, segmenter and framer
registers hold 8 spare flops (and 3 tie-low cells). A spare's name gives
its island and kind (``spare_i07_nand2_0``), and its tie net is
``spare_iNN_tie_K``.

A metal-only change uses the islands as follows:

* Disconnect the spare's inputs from the tie net and connect them to the
  change's nets, then route only the nets touched. No cell moves, so base
  layers stay release 2.1's; the trial edit of the spare cell record shows
  what such a change costs.
* Clock a spare flop only from an ungated leaf buffer of its clock, never
  from the nearest leaf whatever its gate: most leaves of this block are
  behind clock gates. ``flow/spare_targets.csv`` lists the ungated leaves
  (193 of ``clk``, 10 of ``clk_ctl``), and every spare flop lies within
  15 um of one; the control port's island (``u_axi_ctl``) is also within
  15 um of a ``clk_ctl`` leaf.
* Every register of the known critical classes (``tx_ready`` into the
  framer, CRC32C, TCP state, the free-descriptor search, the segmenter)
  lies within 15 um of an island, so a spare gate added to such a path
  drives at most about 15 um of wire, except 68 segmenter registers
  whose nearest ungated ``clk`` leaf is far: they lie within 29.6 um of
  an island, and one of them, ``u_segmenter.next_itt[8]`` by the south
  edge, 23.25 um from one against the 23.05 um that its leaf's distance
  allows (run record "Mended RTL of releases 1.1 to 2.1", section Release
  2.1). The largest change the islands serve
  is about 8 registers and 40 gates in one unit; a larger one is a
  base-layer ECO.
* Keep the spare flop out of the scan chains unless the change stitches
  it in; the scan check lists spare flops apart from the chains.

Release 3.0
-----------

Release 3.0 is the 1 GHz block with the session's command window in every
Data-In PDU. It keeps release 2.0's ports, pin shapes, layers and order and
outline, so it drops in where release 2.x stands at the pins, but it is not
a drop-in at the task port: the command processor must send every task as
two beats (interface note, section Task port).

* Beat 0 is release 2.x's task word. Beat 1 carries ``E`` in bits [31:0],
  the session's ExpCmdSN as the target held it once the read command had
  been accepted, and zeros above. Every PDU of the task carries ExpCmdSN =
  ``E`` and MaxCmdSN = ``E`` - 1, retransmits included.
* The block takes at most one beat a cycle: one task every two cycles with
  no other use of the task memories, and one every 2.64 cycles measured
  under the heaviest load that the retransmit and segment paths allow
  (bench ``small,task_rate``). The workload needs at most one task every 8
  cycles.
* Beat 1 may follow beat 0 after any number of cycles. An abort of any
  session waits for a due beat 1, so a command processor that holds beat 1
  back delays every abort by as long.
* After a core reset the block expects a beat 0. The command processor
  starts again at a beat 0 when ``task_ready`` falls for a core reset, and
  sends again whole any task whose beat 1 it had not sent; the block drops
  such a half task without counting it. This rule stands beside the host
  read channel's reset rule.

Inside the pins the layout is implemented again with a 17th macro
(``u_ram_window``, a ``fakeram_256x128`` beside task slot 1), so the cell
placement, clock tree and timing models differ from release 2.x's. The
clock report puts ``u_ram_window`` in the task macros' group. Release 3.0
has 56 islands of spare cells (1,309 cells, 130 of them scan flops, every
input tied low), placed and tied as release 2.1's, for metal-only fixes.
