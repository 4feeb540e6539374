Clock report
============

.. Written by checks/clock_report.tcl (make clock-report). Change the script, not this file.

Release 1.1 at 900 MHz
----------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/final/choiseul_pds.odb`` on the checkout at commit a9d1c4f, with clocks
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
~~~~~~~

The limits hold at SS after routing, without derate.

=======================================  ======  =====  ======
target                                   limit   SS     result
=======================================  ======  =====  ======
``clk`` insertion, largest               350 ps  292.9  met
``clk`` skew at core flops               80 ps   30.1   met
``clk_ctl`` insertion, largest           420 ps  282.2  met
``axi_clk`` from the AXI port registers  30 ps   +3.6   met
=======================================  ======  =====  ======

Core clock by macro group
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10804  31.4    278.5    292.9   261.5    33.0     292.4     307.6    274.6     18.8    182.1    201.4   182.6
TCP state               2      268.7   272.4    276.1   7.4      282.2    286.1     289.9    7.8       164.7   169.1    173.5   8.9
session state           2      277.0   279.4    281.9   4.9      290.8    293.4     296.0    5.2       179.3   181.7    184.2   4.9
tasks                   4      272.7   275.1    276.8   4.1      286.3    288.8     290.7    4.3       173.1   176.3    178.8   5.6
retransmit descriptors  4      276.7   277.2    277.5   0.8      290.5    291.0     291.4    0.8       175.1   175.5    175.7   0.6
staging                 4      281.9   284.0    288.6   6.7      295.9    298.2     303.0    7.1       184.7   186.8    191.0   6.3
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10787  262.8   278.5    292.9   30.1     275.9    292.4     307.6    31.6      165.3   182.1    201.4   36.1
within 216 um of the clk pin  5393   262.8   274.6    288.3   25.5     275.9    288.3     302.7    26.8      165.3   177.0    189.9   24.6
beyond 216 um                 5394   271.2   282.4    292.9   21.7     284.8    296.5     307.6    22.8      175.3   187.1    201.4   26.0
u_axi_ctl                     463    262.8   267.7    285.2   22.4     275.9    281.1     299.4    23.5      165.3   168.1    185.4   20.2
u_clk_rst                     9      265.7   268.6    282.5   16.8     279.0    282.0     296.6    17.6      166.4   169.8    185.6   19.2
u_dma_req                     1581   269.3   279.8    286.7   17.4     282.7    293.8     301.0    18.3      174.3   183.8    188.4   14.1
u_elig                        2599   265.4   274.2    287.4   22.0     278.7    287.9     301.8    23.1      165.8   176.5    187.6   21.7
u_framer                      1905   269.9   285.0    292.9   23.1     283.4    299.2     307.6    24.2      168.8   192.2    201.4   32.6
u_rtx_store                   1467   267.7   277.4    286.3   18.6     281.1    291.3     300.6    19.5      172.5   179.3    188.3   15.8
u_sched                       146    269.1   280.8    287.8   18.7     282.6    294.8     302.2    19.7      174.7   184.4    189.9   15.3
u_segmenter                   914    268.8   278.3    288.0   19.2     282.3    292.3     302.4    20.1      169.2   182.0    189.3   20.1
u_staging                     971    278.1   286.3    290.8   12.7     292.0    300.6     305.4    13.3      182.3   191.2    198.5   16.2
u_task_in                     196    267.8   278.9    288.3   20.6     281.1    292.9     302.7    21.6      173.3   181.8    187.3   14.0
u_tcp_state                   536    262.9   270.3    280.1   17.1     276.1    283.8     294.1    18.0      166.6   171.3    182.6   16.0
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
~~~~~~~~~~~~~

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    280.3   281.6    282.2   2.0      294.3    295.7     296.4    2.1       143.8   144.6    145.2   1.4
flops                        100    280.3   281.6    282.2   2.0      294.3    295.7     296.4    2.1       143.8   144.6    145.2   1.4
within 29 um of the clk pin  50     280.3   281.4    282.2   2.0      294.3    295.4     296.3    2.1       143.8   144.5    145.2   1.4
beyond 29 um                 50     281.2   281.8    282.2   1.1      295.2    295.9     296.4    1.1       144.2   144.7    145.2   1.0
u_axi_ctl                    98     280.3   281.6    282.2   2.0      294.3    295.7     296.4    2.1       143.8   144.6    145.2   1.4
u_clk_rst                    2      280.6   280.6    280.6   0.0      294.6    294.6     294.6    0.0       144.1   144.1    144.2   0.0
AXI port registers           98     280.3   281.6    282.2   2.0      294.3    295.7     296.4    2.1       143.8   144.6    145.2   1.4
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
~~~~~~~~~~~~~~~

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      285.2        281.6          +3.6
SS +5%  299.4        295.7          +3.8
FF      139.3        144.6          -5.3
======  ===========  =============  ======

Release 2.0 at 1 GHz
--------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/fast/vt/final/choiseul_pds.odb`` on the checkout at commit a9d1c4f, with
clocks propagated and the functional constraints
(``constraints/func_1ghz.sdc``). The parasitics were read from
``build/clock_report/fast/choiseul_pds.spef``, extracted from the same database.
ASAP7 has one set of extraction rules, so both corners read the same parasitics.
Each corner was timed in a session of its own, SS with the slow libraries and FF
with the fast ones.

The figures carry no OCV derate. Beside the SS figures, the columns headed +5%
give the same arrivals with the 5% late derate on cells and wires that sign-off
timing applies. The SRAMs have a typical view only, which both corners read, so
the macro rows are estimates. Times are in ps. The divider ``u_clk_rst.div_q``
is left out of every flop row of ``clk``, because it launches only ``clk_ctl``
and its own toggle.

Targets
~~~~~~~

The limits hold at SS after routing, without derate.

=======================================  ======  =====  ======
target                                   limit   SS     result
=======================================  ======  =====  ======
``clk`` insertion, largest               350 ps  289.6  met
``clk`` skew at core flops               80 ps   39.4   met
``clk_ctl`` insertion, largest           420 ps  270.9  met
``axi_clk`` from the AXI port registers  30 ps   -0.5   met
=======================================  ======  =====  ======

Core clock by macro group
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10904  30.7    267.5    289.6   258.9    32.2     280.9     304.1    271.9     18.2    174.2    197.8   179.6
TCP state               2      254.7   258.4    262.1   7.4      267.4    271.3     275.2    7.8       158.1   161.3    164.5   6.4
session state           2      266.5   275.0    283.4   16.9     279.9    288.7     297.5    17.7      170.6   180.0    189.3   18.7
tasks                   4      257.9   271.5    282.2   24.4     270.8    285.1     296.3    25.6      161.6   172.1    180.5   18.9
retransmit descriptors  4      265.0   267.2    268.7   3.7      278.3    280.5     282.1    3.9       164.9   166.5    167.9   3.0
staging                 4      271.2   274.3    276.9   5.7      284.8    288.0     290.8    6.0       177.3   180.3    182.8   5.4
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10887  250.2   267.5    289.6   39.4     262.7    280.9     304.1    41.4      157.2   174.3    197.8   40.7
within 213 um of the clk pin  5440   250.2   263.4    281.0   30.8     262.7    276.5     295.1    32.4      157.2   169.2    187.7   30.6
beyond 213 um                 5447   258.3   271.7    289.6   31.3     271.2    285.3     304.1    32.9      166.5   179.3    197.8   31.4
u_axi_ctl                     463    250.2   256.0    277.8   27.6     262.7    268.8     291.7    29.0      157.2   161.3    181.0   23.8
u_clk_rst                     9      253.7   258.1    279.7   26.1     266.4    271.0     293.7    27.4      160.2   163.9    182.0   21.8
u_dma_req                     1589   257.5   267.1    279.8   22.3     270.4    280.4     293.8    23.4      167.2   175.4    183.8   16.7
u_elig                        2599   251.5   264.0    273.5   22.0     264.1    277.2     287.1    23.1      157.5   169.1    175.3   17.8
u_framer                      1906   257.1   274.3    289.6   32.5     270.0    288.0     304.1    34.1      161.1   182.9    197.8   36.8
u_rtx_store                   1468   259.3   265.9    280.5   21.3     272.2    279.2     294.6    22.3      164.5   171.1    184.6   20.1
u_sched                       151    254.8   269.2    281.0   26.2     267.5    282.6     295.1    27.5      163.4   176.7    187.7   24.4
u_segmenter                   999    257.8   267.3    279.3   21.5     270.7    280.7     293.3    22.6      165.1   174.5    182.5   17.4
u_staging                     971    271.5   277.2    283.4   11.9     285.1    291.0     297.6    12.5      181.1   186.2    191.9   10.8
u_task_in                     196    255.2   262.2    280.7   25.5     267.9    275.3     294.8    26.8      159.3   165.6    183.0   23.7
u_tcp_state                   536    255.7   261.3    270.6   14.9     268.5    274.4     284.1    15.6      160.5   165.8    172.8   12.3
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
~~~~~~~~~~~~~

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    267.9   269.8    270.9   3.0      281.3    283.3     284.5    3.2       134.4   136.0    137.2   2.7
flops                        100    267.9   269.8    270.9   3.0      281.3    283.3     284.5    3.2       134.4   136.0    137.2   2.7
within 31 um of the clk pin  50     267.9   269.9    270.9   3.0      281.3    283.4     284.5    3.2       135.3   136.4    137.2   1.8
beyond 31 um                 50     268.4   269.6    270.6   2.2      281.8    283.1     284.1    2.3       134.4   135.7    136.7   2.2
u_axi_ctl                    98     267.9   269.8    270.9   3.0      281.3    283.3     284.5    3.2       134.4   136.0    137.2   2.7
u_clk_rst                    2      268.1   269.3    270.5   2.5      281.5    282.8     284.1    2.6       135.5   136.1    136.8   1.2
AXI port registers           98     267.9   269.8    270.9   3.0      281.3    283.3     284.5    3.2       134.4   136.0    137.2   2.7
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
~~~~~~~~~~~~~~~

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      269.3        269.8          -0.5
SS +5%  282.8        283.3          -0.5
FF      128.9        136.0          -7.1
======  ===========  =============  ======

Release 3.0 at 1 GHz
--------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/window/spare/final/choiseul_pds.odb`` on the checkout at commit a9d1c4f,
with clocks propagated and the functional constraints
(``constraints/func_1ghz.sdc``). The parasitics were read from
``build/clock_report/window/choiseul_pds.spef``, extracted from the same
database. ASAP7 has one set of extraction rules, so both corners read the same
parasitics. Each corner was timed in a session of its own, SS with the slow
libraries and FF with the fast ones.

The figures carry no OCV derate. Beside the SS figures, the columns headed +5%
give the same arrivals with the 5% late derate on cells and wires that sign-off
timing applies. The SRAMs have a typical view only, which both corners read, so
the macro rows are estimates. Times are in ps. The divider ``u_clk_rst.div_q``
is left out of every flop row of ``clk``, because it launches only ``clk_ctl``
and its own toggle.

At slow, 130 flops or macros have no single clock and are left out.

At fast, 130 flops or macros have no single clock and are left out.

Targets
~~~~~~~

The limits hold at SS after routing, without derate.

=======================================  ======  =====  ======
target                                   limit   SS     result
=======================================  ======  =====  ======
``clk`` insertion, largest               350 ps  301.8  met
``clk`` skew at core flops               80 ps   34.2   met
``clk_ctl`` insertion, largest           420 ps  295.0  met
``axi_clk`` from the AXI port registers  30 ps   +3.5   met
=======================================  ======  =====  ======

Core clock by macro group
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               12030  31.3    285.5    301.8   270.5    32.9     299.8     316.8    284.0     18.6    186.7    206.8   188.2
TCP state               2      281.6   282.2    282.8   1.2      295.6    296.3     296.9    1.3       176.6   177.0    177.4   0.8
session state           2      297.2   297.9    298.5   1.3      312.1    312.8     313.5    1.4       198.2   199.4    200.7   2.5
tasks                   5      271.7   281.5    286.8   15.0     285.3    295.5     301.1    15.8      175.0   181.1    187.9   12.9
retransmit descriptors  4      271.8   283.4    287.8   16.0     285.4    297.5     302.2    16.8      172.3   178.9    181.8   9.5
staging                 4      282.1   291.3    296.2   14.2     296.2    305.9     311.1    14.9      183.7   191.6    195.9   12.2
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         12012  267.5   285.5    301.8   34.2     280.9    299.8     316.8    35.9      170.3   186.7    206.8   36.5
within 217 um of the clk pin  6006   267.5   280.6    298.5   31.0     280.9    294.7     313.4    32.5      170.3   180.8    195.0   24.7
beyond 217 um                 6006   276.2   290.4    301.8   25.5     290.1    304.9     316.8    26.8      178.7   192.6    206.8   28.1
u_axi_ctl                     463    269.7   275.1    284.9   15.2     283.2    288.9     299.1    16.0      171.6   174.8    188.1   16.5
u_clk_rst                     9      275.9   278.1    284.1   8.2      289.7    292.0     298.3    8.6       174.6   177.3    187.4   12.8
u_dma_req                     2101   276.3   289.8    299.7   23.5     290.1    304.3     314.7    24.6      180.6   190.3    198.3   17.7
u_elig                        2599   271.0   279.9    290.2   19.3     284.5    293.9     304.8    20.3      170.3   180.1    187.8   17.5
u_framer                      1970   279.7   292.3    301.8   22.1     293.7    306.9     316.8    23.2      184.7   196.6    206.8   22.1
u_rtx_store                   1532   275.9   285.0    295.0   19.2     289.7    299.2     309.8    20.1      175.6   184.2    195.0   19.4
u_sched                       151    273.0   281.2    286.2   13.2     286.6    295.3     300.5    13.9      177.2   182.7    188.1   10.9
u_segmenter                   1159   271.2   282.8    299.0   27.7     284.8    296.9     313.9    29.1      173.6   184.4    205.1   31.4
u_staging                     971    285.0   293.0    301.6   16.7     299.2    307.7     316.7    17.5      190.0   196.3    203.2   13.2
u_task_in                     521    267.5   280.9    289.8   22.3     280.9    294.9     304.3    23.4      171.4   183.6    195.0   23.6
u_tcp_state                   536    273.9   280.0    288.1   14.2     287.6    294.0     302.5    14.9      172.5   177.9    186.0   13.5
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
~~~~~~~~~~~~~

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    291.5   294.0    295.0   3.5      306.0    308.7     309.7    3.7       149.7   150.8    151.8   2.1
flops                        100    291.5   294.0    295.0   3.5      306.0    308.7     309.7    3.7       149.7   150.8    151.8   2.1
within 37 um of the clk pin  50     291.5   293.9    294.8   3.3      306.0    308.6     309.5    3.5       149.7   150.9    151.4   1.7
beyond 37 um                 50     293.3   294.1    295.0   1.7      307.9    308.8     309.7    1.8       150.2   150.8    151.8   1.6
u_axi_ctl                    98     291.5   294.0    295.0   3.5      306.0    308.7     309.7    3.7       149.7   150.8    151.8   2.1
u_clk_rst                    2      294.3   294.3    294.3   0.0      309.0    309.1     309.1    0.0       151.2   151.2    151.2   0.0
AXI port registers           98     291.5   294.0    295.0   3.5      306.0    308.7     309.7    3.7       149.7   150.8    151.8   2.1
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
~~~~~~~~~~~~~~~

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      297.5        294.0          +3.5
SS +5%  312.4        308.7          +3.6
FF      146.5        150.8          -4.3
======  ===========  =============  ======
