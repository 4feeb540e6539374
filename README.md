# Choiseul-PDS

Choiseul-PDS is the iSCSI Data-In PDU scheduler of one 100GbE port. It queues
read tasks for 256 sessions, picks sessions by deficit weighted round-robin
where the TCP window allows, cuts each task into one-PDU segments, reads the
payload from host memory, and streams segments out with their 48-byte header,
CRC32C digests and a descriptor. Acknowledgments and loss events update each
session's TCP state and free the retransmit descriptors, and a retransmit
request reads the host buffer again. It is one flat ASAP7 block,
`choiseul_pds`, clocked at 900 MHz, with 16 SRAM macros.

![Layout](runs/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

## Status

The whole sign-off run on the final layout, rebuilt by `make final` from
commit e1efed6, gave
SIGNOFF PASS in both modes at every corner. It is recorded in
`runs/signoff.csv` and described in `runs/signoff.rst`. The project's own
checks (`make checks`) pass on the same layout. One rule of the floorplan
check is open and listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput | 16 bytes a cycle | 16.000 | bench `workload` |
| Segment rate | one every 8 cycles | 8.000 cycles | bench `small` |
| Acknowledgment rate | one every 8 cycles | 4.000 cycles | bench `ackrate` |
| Setup, SS, 5% OCV, func | 0 ps | +72.5 ps | whole sign-off run |
| Hold, SS, TT and FF, func and shift | 0 ps | +4.8 ps (FF) | whole sign-off run |
| clk insertion at core flops | 350 ps | 343.4 ps | clock report, final layout |
| clk skew at core flops | 80 ps | 33.8 ps | clock report, final layout |
| clk_ctl insertion | 420 ps | 334.7 ps | clock report, final layout |
| axi_clk against mean clk_ctl at AXI registers | 30 ps | +4.6 ps | clock report, final layout |
| Hold buffers | under 10% of cell area | 4.17% | hold-share check, final layout |
| SLVT cells | at most 25% | 0% | SLVT check, final layout |
| Static IR drop, each rail | 2% | 1.04% (estimate) | whole sign-off run |
| Power, workload | | 121 mW (estimate) | whole sign-off run |
| Signal layers | M1 to M7 | M1 to M7 | whole sign-off run, routing |
| Outline | 1.3:1 at 54% | core 1.300:1, 55.6% | utilization check, final layout |
| Line and branch coverage | 90% | 99.9% lines, 99.1% branches | whole sign-off run |

Power and IR drop rest on the typical-only SRAM views and the budgets of
3 mW per 256x64 and 5 mW per 256x128 macro, so they are estimates, as are
paths that touch the macros.

Closed: the full RTL with scan and clock gating, the testbench and reference
model, the two protocol models, constraints for `func` and `shift`, and the
flow from synthesis to GDS and the hand-off views, with the whole sign-off
run on the routed, streamed layout in both modes at both corners.

Open, in `signoff/pending`: the orientation of descriptor bank 1
(`u_rtx_store.u_ram1`), whose readers lie behind its pins on the placed
design. Open outside the pending list: the five surviving mutants of
`signoff run --only mutants` (listed in `doc/design_review.rst`), and the
per-session abort command for dead connections, which is specified but not
built.

## RTL freeze

RTL freeze is declared at the commit that adds this section. The RTL is that
of commit fac8e5f. Synthesis of the frozen RTL measures 44,846 cells
including the 16 macros, with `NUM_SESSIONS` = 256. The specification
accepts 192 to 384 sessions, but the fixed memory set (256 rows a macro, four
tasks a session) caps the setting at 256, which is also the setting nearest
the planned 48,000 cells. The measured count is the planned size from here
on, with no padding or cut of function.

The outline that 54% utilization of the measured cells and macros gives at
1.3:1 is fixed from here on:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 254.286 | 196.560 | 49,982.5 |
| Core | 249.966 | 192.240 | 48,053.5 |

Pins are fixed by edge (`flow/pins.tcl`): clock, resets, test and the
AXI4-Lite port at the west end of the south edge; tasks and `task_done`
along the south edge; acknowledgments and retransmit requests on the west
edge; DMA requests and read data on the north edge; segments on the east
edge. A later RTL change needs a reason from a report, a review or a failing
test.

## Tools

The project needs the installed sign-off command `signoff`. Only its
SIGNOFF PASS signs the design off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and steps. Verilator, OpenROAD, KLayout and Murphi's `rumur`
(for `make model`) are also used.

## Use

```
make final          # synthesis to GDS, each stage restarted when its inputs change
make signoff        # the whole sign-off run and the project's own checks
make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC
make -C tb          # the testbench, twelve runs
make model          # the protocol models (outside CI)
```

Make `build/` a link to a folder outside the checkout before building.

## Test

CI runs `bash .ci/run`: sign-off of the sources, bench and mutants, the flow
through placement with its checks, equivalence of the placed netlist, early
sign-off of the placed design, and the floorplan check and its failing case.
