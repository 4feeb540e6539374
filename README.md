# Choiseul-PDS

Choiseul-PDS is the iSCSI Data-In PDU scheduler of one 100GbE port. It queues
read tasks for 256 sessions, picks sessions by deficit weighted round-robin
where the TCP window allows, cuts each task into one-PDU segments, reads the
payload from host memory, and streams segments out with their 48-byte header,
CRC32C digests and a descriptor. Acknowledgments and loss events update each
session's TCP state and free the retransmit descriptors, a retransmit
request reads the host buffer again, and a per-session abort frees a dead
connection's descriptors and task slots. It is one flat ASAP7 block,
`choiseul_pds`, with 16 SRAM macros, clocked at 900 MHz in releases 1.x
and at 1 GHz in releases 2.0 and 2.1. Release 3.0, under way, is the
1 GHz block with a 17th macro that keeps each task's command window, so
that every Data-In PDU carries a legal ExpCmdSN and MaxCmdSN.

![Layout](runs/layout.png)

The picture shows the final layout of release 1.3 without the power grid:
cells coloured by unit (red TCP state, orange retransmit store, yellow task
intake, green scheduler and eligibility, cyan segmenter, blue DMA requests
and staging, purple framer, magenta control port and clocks, grey clock and
repair buffers, olive the cells that the burst length ECO copied in), the
macros by name, and the nets of the clock trunk in black.

![Layout of release 2.0](runs/layout_1ghz.png)

The second picture is release 2.0's final layout (`make fast-layout-image`),
drawn the same way: the same floorplan, macros and pins, with the logic
placed again for 1 GHz.

![Layout of release 3.0](runs/layout_window.png)

The third picture is release 3.0's final layout (`make window-layout-image`):
the session stack moved 16.72 um east and the command window macro back to
back with task slot 1.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst` and
the clock report is `doc/clock_report.rst`.

## Status

Release 3.0 carries the session's command window in every Data-In PDU
(run record "Command window in Data-In PDUs (release 3.0)"): the command
processor sends each task with a second beat holding `E`, the block keeps
`E` per task slot in a 17th macro (`u_ram_window`), and every PDU of the
task, retransmits included, carries ExpCmdSN = `E` and MaxCmdSN = `E` - 1.
It is release 2.0's 1 GHz block behind the same pins and outline, but not a
drop-in at the task port (integration notes, section Release 3.0). The
model, RTL and bench changes are patches in `window/`; `make window` builds
it under `build/window`. In a clean clone at dd67ea5 its whole sign-off run
with `--record` (run `signoff-window-dd67ea5`) gave SIGNOFF PASS in both
modes at SS, TT and FF, with the frozen check holding release 2.0's ports,
pins, pin order and outline: setup +49.2 ps at SS, hold +10.6 ps, clock
slew 30.8 ps, static drop 1.02% (estimate), workload power 144.65 mW
(estimate), 50,132 logic cells. Its own checks, hand-off views and their
checks pass on the same database. Release 3.0 is not yet released: its
spare islands, its steps in `make signoff`, the timing models compared with
release 2.1's by port group and `signoff run --release` are still to come.

Release 2.1 is release 2.0 with 65 islands of unused spare cells (1,516
LVT cells, 148 of them scan flops, every input tied low) in free sites of
its routed layout, so that a later small fix can be made in the metal
layers alone (run record "Spare cell islands (release 2.1)"). `make spare`
builds it under `build/spare` from release 2.0's final database: the island
table (`flow/spare_islands.csv`) is generated from that layout's registers,
ungated clock leaves and routed M2 shapes by `flow/spare_table.py` and
checked by `make spare-island-check`; the stage removes the fill under each
spare, places and ties the spares, routes only their 133 tie nets, and
stops if any release 2.0 net's route differs from release 2.0's final DEF.
Its whole sign-off run with `--record` (commit f3fab94, recorded at
fed3a51) gave SIGNOFF PASS in both modes at SS, TT and FF, with the frozen
check holding release 2.0's ports, pins, pin order, outline, placement,
clock tree and logic, no cell moved or removed and 133 nets rerouted (the
tie nets): setup at SS +37.0 ps, hold +10.0 ps. A first table failed that
goal (the router reshaped 9 release 2.0 nets beside new tie wires); the
committed table keeps the spares 3 um from those places. The final
netlist is proved EQUIVALENT to release 2.0's placed netlist. The island
check holds the table, but the plan's 30 um reach is widened for 1,265
registers whose nearest ungated clock leaf is far, 112 segmenter registers
lie up to 37.3 um from an island against the plan's 15 um, and 65 islands
are needed where the plan estimated 25. A trial metal-only edit on a copy
(a spare NAND2 and a spare flop in a segmenter register's D path) rerouted
5 nets with the base layers unchanged and kept setup at +36.96 ps, on the
committed layout of table 4.
In a clean clone at fed3a51, `signoff run --release` of the 2.1
configuration gave SIGNOFF PASS with the record check holding all 21
figures (release record, section Release 2.1); release 2.1 is commit
fed3a51.

Release 2.0 is the 1 GHz speed grade: release 1.2's function implemented
again for a 1.000 ns core clock (`clk_ctl` and `axi_clk` at 2.000 ns),
behind release 1.3's ports, pins and outline, so that it drops in where
release 1.3 stands (run record "Speed grade at 1 GHz (release 2.0)").
`make fast` builds it under `build/fast` from the patched copy's sources
with the 1 GHz constraints (`constraints/func_1ghz.sdc`), through release
1.x's floorplan, pin table, grid, clock structure, repair and ECO stages,
and a last stage that raises thresholds for leakage with hold kept in both
modes at SS, TT and FF. Setup at SS closes at +37.4 ps, hold at +10.0 ps;
the cells leak as release 1.3's (184.4 uW at SS), and workload power at
1 GHz is 135.8 mW (estimate). Its figures below come from the whole
sign-off run of `signoff/choiseul_pds_1ghz.toml` with `--record` (run
`signoff-1ghz-9d754d1`, commit 9d754d1): SIGNOFF PASS in both modes at SS,
TT and FF, with the frozen check holding ports, pins, pin order and
outline to release 1.3's final layout. The locked testbench passes
unchanged at 1 GHz. The equivalence checker proves the placed netlist equal
to the patched RTL and the final netlist equal to the placed netlist
(`make fast-equiv-final-placed`) and to the 1 GHz synthesis; the direct
proof of the final netlist against the RTL ended inconclusive and is
listed below.

Each configuration builds and judges one release:

| Configuration | Release | Build | Layout |
|---|---|---|---|
| `signoff/choiseul_pds.toml` | 1.1 | `make final` | `build/final` |
| `signoff/choiseul_pds_burst.toml` | 1.2 | `make burst` | `build/burst/final` |
| `signoff/choiseul_pds_power.toml` | 1.3 | `make power` | `build/power/final` |
| `signoff/choiseul_pds_1ghz.toml` | 2.0 | `make fast` | `build/fast/vt/final` |
| `signoff/choiseul_pds_spare.toml` | 2.1 | `make spare` | `build/spare/final` |
| `signoff/choiseul_pds_window.toml` | 3.0 (not released) | `make window` | `build/window/vt/final` |

`make signoff` rebuilds releases 1.1 to 2.1 and runs each configuration,
the own checks and the hand-off views and their checks. One call from a
clean clone at 36f43a3 passed all five releases in 4 h 36 min, its
processes holding at most 41.4 GB (release record, section Release 2.1,
completed record); release 3.0's build, whole run, checks and views are not
yet among its steps. `signoff run --release` gave SIGNOFF PASS for release
2.1 at fed3a51, for releases 1.1 and 2.0 after the call at e7af83f, and for
releases 1.2 and 1.3 at earlier commits (release record). CI took about 13
minutes on a clean clone at cb53b17 with a whole sign-off run beside it.

Release 1.3 recovers standard cell power as a power ECO on the routed
database of release 1.2, with no change of function, pins, outline or
placement (run record "Power recovery (release 1.3)"): workload power
falls from 122.120 to 121.890 mW and the cells' leakage at SS by 35%, in
its recorded run `signoff-power-e66861f`. Release 1.2 ends a Data-In
sequence at every multiple of 2^k bytes of a task's buffer offset, with k
from settings bits [43:39] (interface note, section Sequences), as a
functional ECO on the routed database of release 1.1: `rtl/` and `tb/`
stay release 1.1, the RTL, model and bench changes are patches in
`eco/burst`, and `make burst` applies them (run record "Burst length
ECO"). Releases 1.3 and 2.0 keep that function. `signoff/pending` is
empty.

Release records are in `runs/release.rst`. Release 2.1 is commit fed3a51
(release 2.0's release run passed at 971ad93), release 1.3 is commit b315e49,
release 1.2 is commit bbfb41a, release 1.1 is commit cc1d13c and release
1.0 is commit bda818e.

Release 2.1's figures come from run `signoff-spare-f3fab94` (commit
f3fab94, recorded at fed3a51) and the own checks on its final database at
8b02b51 and later (same layout); release 2.0's from run `signoff-1ghz-9d754d1` (commit 9d754d1)
and the own checks, hand-off checks, glitch run and power reports on its
final database; release 1.3's from run `signoff-power-e66861f` (commit
e66861f, released as b315e49) and the same checks on its database.

| Target | Limit | Release 2.1 (1 GHz) | Release 2.0 (1 GHz) | Release 1.3 (900 MHz) | Run |
|---|---|---|---|---|---|
| Payload throughput | 16 bytes a cycle | 16.000, 128 Gb/s | 16.000 (k = 18, MSS 1460), 128 Gb/s | 16.000, 115 Gb/s | bench `workload` |
| Segment rate | one every 8 cycles | 8.000 cycles | 8.000 cycles | 8.000 cycles | bench `small` |
| Acknowledgment rate | one every 8 cycles | 4.000 cycles | 4.000 cycles | 4.000 cycles | bench `ackrate` |
| Sequences within MaxBurstLength | RFC 7143 | every sequence at most 2^k bytes | every sequence at most 2^k bytes | every sequence at most 2^k bytes | bench `staging,sequences` |
| Setup, SS, 5% OCV, func | 0 ps (2.0 and 2.1: 10 ps; 1.3: 45 ps) | +37.0 ps | +37.4 ps | +50.3 ps | whole sign-off run |
| Hold, SS, TT and FF, func and shift | 0 ps | +10.0 ps (FF) | +10.0 ps (FF) | +10.3 ps (FF) | whole sign-off run |
| clk insertion at core flops | 350 ps | 293.2 ps | 293.2 ps | 302.2 ps | clock report, final layout |
| clk skew at core flops | 80 ps | 36.2 ps | 36.2 ps | 35.2 ps | clock report, final layout |
| clk_ctl insertion | 420 ps | 336.3 ps | 336.3 ps | 279.1 ps | clock report, final layout |
| axi_clk against mean clk_ctl at AXI registers | 30 ps | +3.7 ps | +3.7 ps | +3.6 ps | clock report, final layout |
| Clock slew, TT | 60 ps | 33.8 ps | 33.8 ps | 38.0 ps | whole sign-off run, clocks |
| Hold buffers | under 10% of cell area | 2.60% | 2.66% | 2.62% | hold-share check, final layout |
| SLVT cells | at most 25% | 0.40% | 0.41% | 0.42% | SLVT check, final layout |
| Static IR drop, each rail | 2% | 0.96% (estimate) | 0.96% (estimate) | 0.83% (estimate) | whole sign-off run |
| Power, workload | | 135.804 mW at 1 GHz (estimate) | 121.890 mW at 900 MHz (estimate) | whole sign-off run |
| Leakage, cells at SS | | 184.4 uW | 186.8 uW | power report, final layout |
| Glitch power, cells, timed run | | 0.651 mW | 0.821 mW | `make fast-glitch`, `make glitch` |
| Vt mix by count (SRAM, RVT, LVT, SLVT) | | 69.4%, 23.8%, 6.4%, 0.4% | 74.6%, 18.7%, 6.3%, 0.4% | power report, final layout |
| Synthesis, cells without buffers and ties | 2.0: 50,750 | 46,866 (release 2.0's) | 46,866 | 46,137 (release 1.2's synthesis) | whole sign-off run, size |
| Fanout | 32, set in the constraints | 32 | 32 | 32 | whole sign-off run, electrical |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | whole sign-off run, routing |
| Pins | as in the release 1.0 abstract | 1,055 of 1,055, release 2.0's | 1,055 of 1,055, release 1.3's | 1,055 of 1,055 | frozen, floorplan and abstract checks |
| Outline | 1.3:1 at 54%, frozen | die 49,982.5 um2, core 1.300:1, 56.5% | die 49,982.5 um2, core 1.300:1, 56.1% | die 49,982.5 um2, core 1.300:1, 56.2% | sign-off goal, utilization check |
| Line and branch coverage | 90% | 99.9% lines, 99.2% branches | 99.9% lines, 99.2% branches | 99.9% lines, 99.2% branches | whole sign-off run |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | whole sign-off run |

Power and IR drop rest on the typical-only SRAM views and the budgets of
3 mW per 256x64 and 5 mW per 256x128 macro at 900 MHz (3.4 and 5.6 mW at
1 GHz), so they are estimates, as are paths that touch the macros.

Closed: the full RTL with scan, clock gating and the per-session abort, the
testbench and reference model, the two protocol models, constraints for
`func` and `shift` with a fanout limit, the flow from synthesis to GDS with
pins fixed from a table, wire values fitted to the extraction and a
post-route repair that touches only failing endpoints, the hand-off views
of both modes and their checks, the whole sign-off run on the routed,
streamed layout, release 1.2's sequences as a functional ECO with its
own sign-off configuration, and release 1.3's power recovery as a power ECO
on that layout with its own configuration, power reports and glitch
measurement, and release 2.0 at 1 GHz: its constraints, configuration,
build, threshold stage with hold in both modes, proofs, own checks,
hand-off views, power reports with power by unit by fan-out, glitch run,
clock report and CI steps, and release 2.1's spare islands: the generated
island table and its check, the stage with its route check, the whole
sign-off run, the proof, own checks, hand-off views, power report and the
trial metal-only edit.

Open: one mutant of the mutants check (a stuck `link_head_reserved` in
`pds_rtx_store`) survives because it changes no output. It is listed with
its reason in the design review record (Choiseul-PDS design review, section
Surviving mutants). Clock latency before routing still reads 8 to 13 ps
later than extracted (run record "Wire estimates before routing"). The
burst length ECO leaves the gates that its patch no longer reads in place,
so that no cell of release 1.1 is removed (release 1.3 removes them), and
its scan chains hold 676 to 703 flops.
No bench run at k = 0 has a task over 8,388,608 bytes, and the k = 23 case
runs only outside CI (`make burst-long`).

Open in the power ECO (power record, section What was not done or failed):
the stage's setup guard rests on endpoint offsets measured on an earlier
run, its own hold check covers functional mode only (sign-off judges both),
and no glitch reduction was made; the timed run's glitch figure is a lower
bound.

Open in release 2.0 (speed grade record, section What was not done or
stays open): the direct equivalence proof of the final netlist against the
patched RTL ended without an answer (inconclusive: 806 registers of the
reference without a partner, on the clock gate copies of the tree step), so
the netlist is proved against the placed netlist, which is proved against
the RTL;
the threshold stage's guard rests on the endpoint offsets of the first
routed run; the worst paths are the port paths that the stage keeps
(+37.4 ps); no glitch reduction was made (0.651 mW).

Open in release 2.1 (spare cell record, section What was not done): 65
islands where the plan estimated 25; the plan's reach is widened for
registers far from an ungated clock leaf (1,265 registers within 49.7 um
of a spare flop against 30 um, 112 segmenter registers within 37.3 um of
an island against 15 um), since release 2.0's tree has 192 ungated leaves
of `clk`.

## RTL freeze

RTL freeze was declared on commit fac8e5f. Synthesis of the frozen RTL
measured 44,846 cells including the 16 macros, with `NUM_SESSIONS` = 256.
The specification accepts 192 to 384 sessions, but the fixed memory set (256
rows a macro, four tasks a session) caps the setting at 256, which is also
the setting nearest the planned 48,000 cells. The measured count is the
planned size from here on, with no padding or cut of function.

The outline that 54% utilization of the measured cells and macros gave at
1.3:1 is fixed in `flow/config.mk` and held by a sign-off goal on the die
area:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 254.286 | 196.560 | 49,982.5 |
| Core | 249.966 | 192.240 | 48,053.5 |

Pins are grouped by edge in `flow/pins.tcl`: clock, resets, test and the
AXI4-Lite port at the west end of the south edge; tasks and `task_done`
along the south edge; acknowledgments and retransmit requests on the west
edge; DMA requests and read data on the north edge; segments on the east
edge. West and east pins are on M4, north and south pins on M5.

Up to release 1.0 the flow's pin placer placed the pins again within their
groups after the first global placement, so pins moved within their edge
groups after freeze. Between the freeze layout (e1efed6, rebuilt through
placement) and release 1.0, 869 of the 1,055 signal pins moved, 7.4 um on
average and 21.6 um at most (the task group), each group sliding whole
along its edge with no change of edge, layer or order (run record "Pin
displacement from RTL freeze to release 1.0"). From release 1.1 on, every
pin stands exactly where the release 1.0 LEF has it. The pin table
`flow/pins.csv`, generated from that LEF by `flow/pin_table.py`, fixes the
pins in the floorplan step, and the floorplan check in CI and the abstract
check of the hand-off views hold the placed design and the LEF to it.

Two RTL changes followed the freeze. The first was the per-session abort
(command 5), for the second plan review's case 2, in which dead connections
held every descriptor until a core reset. It added 762 cells (45,608 at
synthesis) and filled the frozen core, whose outline did not change. The
second, in release 1.1, makes the task intake and the segmenter see the
abort start in the same cycle as the other units. The testbench's sweep
across the abort's first cycles had found a task dropped one cycle early
and a send offered one cycle late (design review record, section Misses of
the B3 sweep).

## Tools

The project needs the installed sign-off command `signoff`. Only its
SIGNOFF PASS signs the design off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and steps. Verilator, OpenROAD, KLayout (the layout picture
uses its Python module, `PYTHON_EXE`) and Murphi's `rumur` (for `make
model`, from Debian's `rumur` package) are also used.

## Use

```
make final          # synthesis to GDS, each stage restarted when its inputs change
make signoff        # the whole sign-off run, the own checks, the hand-off views and their checks
make handoff        # GDS, LEF, Liberty of each mode at SS and FF, clock fragments, netlist, SPEF and SDC
make handoff-checks # the abstract and the timing models against the pin table and flat timing
make clock-report   # doc/clock_report.rst from the final database
make checks CHECK_DB=build/final/choiseul_pds.odb   # scan, four-state, hold, SLVT, outline, clocks
make -C tb          # the testbench, twelve runs
make model          # the protocol models (outside CI)
make layout-image   # runs/layout.png from the final DEF
make wire-rc        # wire values fitted to the routed design's extraction, beside flow/wire_rc.tcl
make check-wire-rc  # the wire values in use within 10 % of that fit
make wire-estimate  # estimates at placement, tree and global route against the extraction
make port-timing    # setup and hold at each edge's port registers, at placement and global route
make pin-table PIN_LEF=... PIN_SOURCE=...   # flow/pins.csv from a release's abstract
make burst-copy     # release 1.2's patched copy of the sources and bench (eco/burst)
make burst-bench    # the patched copy's bench
make burst          # the burst length ECO on the routed database of release 1.1
make burst-judge    # the ECO's patch, placed and routed globally, with its timing, and no further
make burst-signoff  # the ECO's sign-off run, equivalence proof, own checks and hand-off views
make burst-stream   # the patched copy at k = 0 against release 1.1, segment by segment
make burst-long     # one task across a 2^23-byte boundary (outside CI)
make power-report   # power by unit, leakage, threshold voltage mix, clock gating and SRAM access
make power-report-fails  # the power reports on damaged inputs from tests/cases
make glitch         # glitch power of release 1.2: workload toggles with and without delays, priced at TT
make power          # release 1.3: the power ECO on the routed database of release 1.2
make power-judge    # the power ECO judged at global route, no detailed routing
make power-estimate # the judged changes priced on release 1.2's workload activity
make power-frozen   # the power configuration's exceptions, from the stage's changes
make power-signoff  # the power ECO's sign-off run, both proofs, own checks, glitch run and views
make glitch-fails   # the glitch counting refusing spoiled dumps of the last glitch run
make fast           # release 2.0 at 1 GHz: synthesis to GDS under build/fast, the threshold stage last
make fast-STAGE     # one stage of the main flow for release 2.0 (fast-synth, fast-place, fast-route, ...)
make fast-threshold-measure  # the threshold stage's own endpoint slacks on the routed database
make fast-offsets   # those against sign-off's, endpoint by endpoint (and fast-offsets-fails)
make fast-path-classes  # setup by the known path classes at placement, global route and routed
make fast-signoff   # release 2.0's sign-off run, proofs, own checks, views, glitch run and power reports
make fast-handoff   # release 2.0's hand-off views and their checks
make fast-model-diff  # release 2.0's timing models against release 1.3's
```

The power reports read a routed database (`POWER_REPORT_DB`, release 1.2's
by default) and sign-off's output folder of a whole run on it
(`POWER_REPORT_SIGNOFF`), and write a report and a JSON summary of each
to `build/power_report`. They rebuild nothing.

Make `build/` a link to a folder outside the checkout before building. The
layout's stages are stamped with `NUM_CORES` (4 by default), so a different
thread count rebuilds them.

## Test

CI runs `bash .ci/run`. For release 3.0, the newest, it runs the full set:
the patched copy, sign-off of its lock, design, bench, mutants and
coverage, the W2 assertion's failing case, the flow through placement at
1 GHz with its checks, equivalence of the placed netlist, early sign-off of
the placed design, and the floorplan check with its failing case. For
releases 1.1 to 2.1 it runs only the lock and design checks of each
configuration, with release 2.1's island check and its failing case: their
benches, mutants, coverage and placement flows ran in CI while each was the
newest release, and all of them together would take CI well past its 20
minutes. `make signoff` runs every release's whole set; the builds after
placement, the whole sign-off runs and the release runs are not part of
CI.
