Clock report
============

.. Written by checks/clock_report.tcl (make clock-report). Change the script, not this file.

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/final/choiseul_pds.odb`` on the checkout at commit be01601, with clocks
propagated and the functional constraints (``constraints/func.sdc``). The
parasitics were read from ``build/clock_report/choiseul_pds.spef``, extracted
from the same database. ASAP7 has one set of extraction rules, so both corners
read the same parasitics. Each corner was timed in a session of its own, SS with
the slow libraries and FF with the fast ones.

The figures carry no OCV derate. Beside the SS figures, the columns headed +5%
give the same arrivals with the 5% late derate on cells and wires that sign-off
timing applies. The SRAMs have a typical view only, which both corners read, so
the macro rows are estimates. Times are in ps. The divider ``u_clk_rst.div_q``
is left out of every flop row of ``clk``, because it launches only ``clk_ctl``
and its own toggle.

Targets
-------

The limits hold at SS after routing, without derate.

=======================================  ======  =====  ======
target                                   limit   SS     result
=======================================  ======  =====  ======
``clk`` insertion, largest               350 ps  301.2  met
``clk`` skew at core flops               80 ps   37.8   met
``clk_ctl`` insertion, largest           420 ps  285.5  met
``axi_clk`` from the AXI port registers  30 ps   +3.0   met
=======================================  ======  =====  ======

Core clock by macro group
-------------------------

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10736  31.1    280.9    301.2   270.0    32.7     295.0     316.2    283.5     18.6    183.2    204.9   186.3
TCP state               2      268.3   271.8    275.4   7.1      281.7    285.4     289.1    7.4       164.4   167.1    169.8   5.4
session state           2      276.3   277.0    277.8   1.5      290.1    290.9     291.7    1.6       181.0   181.5    182.1   1.1
tasks                   4      274.6   278.5    282.7   8.1      288.3    292.5     296.8    8.5       173.0   177.7    182.4   9.5
retransmit descriptors  4      274.3   275.2    276.1   1.8      288.0    289.0     289.9    1.9       174.3   175.3    176.2   1.9
staging                 4      282.5   284.3    287.0   4.5      296.6    298.5     301.3    4.7       181.3   184.5    188.3   7.0
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
-------------------------

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10719  263.3   281.0    301.2   37.8     276.5    295.0     316.2    39.7      164.8   183.2    204.9   40.1
within 214 um of the clk pin  5359   263.3   276.8    291.7   28.4     276.5    290.7     306.3    29.8      164.8   177.1    190.4   25.6
beyond 214 um                 5360   272.3   285.1    301.2   28.8     286.0    299.3     316.2    30.3      173.5   189.3    204.9   31.4
u_axi_ctl                     463    263.5   269.2    285.2   21.7     276.7    282.6     299.5    22.8      164.8   168.3    188.3   23.5
u_clk_rst                     9      263.9   268.4    282.1   18.1     277.1    281.8     296.2    19.0      166.3   170.2    187.5   21.2
u_dma_req                     1581   272.0   279.6    291.2   19.2     285.6    293.6     305.8    20.1      173.7   184.4    192.5   18.7
u_elig                        2599   272.5   278.9    291.7   19.3     286.1    292.8     306.3    20.2      170.9   178.6    189.9   19.0
u_framer                      1905   274.5   291.2    301.2   26.7     288.2    305.7     316.2    28.0      182.2   196.7    204.9   22.7
u_rtx_store                   1407   267.6   277.8    287.4   19.7     281.0    291.7     301.7    20.7      167.7   178.9    189.5   21.8
u_sched                       141    273.0   280.5    286.2   13.2     286.6    294.6     300.5    13.9      175.8   185.2    190.3   14.5
u_segmenter                   912    269.0   279.4    289.8   20.8     282.4    293.4     304.3    21.9      168.1   181.2    190.4   22.3
u_staging                     971    278.6   285.8    292.5   13.8     292.6    300.1     307.1    14.5      184.9   190.1    199.7   14.8
u_task_in                     195    263.3   277.3    285.4   22.1     276.5    291.2     299.7    23.2      166.4   178.6    188.0   21.6
u_tcp_state                   536    267.5   272.8    279.2   11.8     280.8    286.4     293.2    12.4      167.6   170.5    181.4   13.8
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
-------------

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    281.8   284.9    285.5   3.8      295.9    299.1     299.8    3.9       146.0   147.3    147.9   1.9
flops                        100    281.8   284.9    285.5   3.8      295.9    299.1     299.8    3.9       146.0   147.3    147.9   1.9
within 40 um of the clk pin  50     281.8   284.9    285.5   3.7      295.9    299.2     299.8    3.9       146.0   147.4    147.9   1.9
beyond 40 um                 50     284.3   284.8    285.5   1.3      298.5    299.0     299.8    1.3       146.7   147.2    147.7   1.0
u_axi_ctl                    98     281.8   284.8    285.5   3.8      295.9    299.1     299.8    3.9       146.0   147.3    147.9   1.9
u_clk_rst                    2      285.2   285.2    285.3   0.1      299.5    299.5     299.6    0.1       147.8   147.9    147.9   0.1
AXI port registers           98     281.8   284.8    285.5   3.8      295.9    299.1     299.8    3.9       146.0   147.3    147.9   1.9
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
---------------

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      287.8        284.8          +3.0
SS +5%  302.2        299.1          +3.1
FF      142.4        147.3          -4.9
======  ===========  =============  ======
