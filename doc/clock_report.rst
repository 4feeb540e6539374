Clock report
============

.. Written by checks/clock_report.tcl (make clock-report). Change the script, not this file.

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/final/choiseul_pds.odb`` on the checkout at commit b2cd740, with clocks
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
``clk`` insertion, largest               350 ps  297.7  met
``clk`` skew at core flops               80 ps   38.0   met
``clk_ctl`` insertion, largest           420 ps  283.3  met
``axi_clk`` from the AXI port registers  30 ps   +2.6   met
=======================================  ======  =====  ======

Core clock by macro group
-------------------------

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10736  30.9    277.0    297.7   266.8    32.5     290.9     312.6    280.2     18.4    182.4    205.4   187.0
TCP state               2      266.5   270.4    274.3   7.8      279.8    283.9     288.0    8.2       173.8   175.8    177.7   3.9
session state           2      281.0   282.3    283.6   2.6      295.0    296.4     297.8    2.8       183.4   184.5    185.6   2.3
tasks                   4      253.8   262.4    267.9   14.0     266.5    275.6     281.2    14.7      156.3   166.2    171.8   15.4
retransmit descriptors  4      266.1   270.3    273.1   7.0      279.4    283.8     286.7    7.3       170.2   172.9    174.0   3.8
staging                 4      269.8   277.3    282.7   12.9     283.3    291.1     296.8    13.5      177.4   183.5    188.4   11.0
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
-------------------------

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10719  259.7   277.0    297.7   38.0     272.7    290.9     312.6    39.9      162.8   182.4    205.4   42.6
within 215 um of the clk pin  5359   259.7   272.9    288.7   29.0     272.7    286.5     303.1    30.4      163.5   177.4    192.6   29.1
beyond 215 um                 5360   261.0   281.2    297.7   36.8     274.0    295.3     312.6    38.6      162.8   187.5    205.4   42.6
u_axi_ctl                     463    259.7   266.3    279.6   19.9     272.7    279.7     293.6    20.9      169.4   173.3    179.9   10.5
u_clk_rst                     9      263.1   264.8    273.5   10.4     276.3    278.0     287.2    10.9      172.0   173.3    180.7   8.7
u_dma_req                     1581   265.4   277.3    286.9   21.6     278.6    291.1     301.3    22.7      168.7   182.2    193.3   24.5
u_elig                        2599   261.3   272.6    284.7   23.5     274.3    286.2     299.0    24.7      163.5   175.2    185.6   22.1
u_framer                      1905   266.8   286.8    297.7   30.9     280.2    301.2     312.6    32.5      173.2   196.1    205.4   32.3
u_rtx_store                   1407   261.4   274.6    284.5   23.1     274.5    288.3     298.8    24.3      167.2   180.1    190.4   23.2
u_sched                       141    268.4   280.3    288.7   20.3     281.8    294.4     303.1    21.3      174.5   185.7    192.3   17.8
u_segmenter                   912    261.0   274.7    285.7   24.8     274.0    288.4     300.0    26.0      162.8   178.0    191.5   28.7
u_staging                     971    271.8   285.1    292.0   20.3     285.4    299.4     306.7    21.3      182.1   191.6    198.8   16.7
u_task_in                     195    266.3   272.1    277.4   11.1     279.6    285.7     291.3    11.7      170.3   173.6    179.7   9.4
u_tcp_state                   536    264.1   269.4    284.1   20.0     277.3    282.8     298.3    21.0      172.2   177.5    185.2   13.0
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
-------------

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    279.7   282.0    283.3   3.7      293.7    296.1     297.5    3.9       145.0   146.1    147.4   2.4
flops                        100    279.7   282.0    283.3   3.7      293.7    296.1     297.5    3.9       145.0   146.1    147.4   2.4
within 37 um of the clk pin  50     279.7   281.7    282.6   3.0      293.7    295.8     296.7    3.1       145.0   146.0    146.7   1.8
beyond 37 um                 50     281.7   282.3    283.3   1.7      295.7    296.4     297.5    1.8       145.4   146.3    147.4   1.9
u_axi_ctl                    98     279.7   282.0    283.3   3.7      293.7    296.1     297.5    3.9       145.0   146.1    147.4   2.4
u_clk_rst                    2      281.8   281.9    281.9   0.1      295.9    296.0     296.0    0.1       146.0   146.0    146.1   0.1
AXI port registers           98     279.7   282.0    283.3   3.7      293.7    296.1     297.5    3.9       145.0   146.1    147.4   2.4
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
---------------

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      284.6        282.0          +2.6
SS +5%  298.8        296.1          +2.7
FF      140.9        146.1          -5.2
======  ===========  =============  ======
