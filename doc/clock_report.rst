Clock report
============

.. Written by checks/clock_report.tcl (make clock-report). Change the script, not this file.

Release 1.1 at 900 MHz
----------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/final/choiseul_pds.odb`` on the checkout at commit 5a534f2, with clocks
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
``clk`` insertion, largest               350 ps  302.1  met
``clk`` skew at core flops               80 ps   34.8   met
``clk_ctl`` insertion, largest           420 ps  279.9  met
``axi_clk`` from the AXI port registers  30 ps   +3.6   met
=======================================  ======  =====  ======

Core clock by macro group
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10736  30.5    282.8    302.1   271.6    32.0     297.0     317.2    285.2     17.9    186.2    206.0   188.1
TCP state               2      276.8   278.1    279.3   2.5      290.7    292.0     293.3    2.7       175.2   176.2    177.1   1.9
session state           2      285.2   285.8    286.4   1.2      299.5    300.1     300.7    1.2       183.8   184.4    184.9   1.1
tasks                   4      273.2   278.1    284.1   10.9     286.9    292.0     298.3    11.5      175.5   178.8    185.8   10.3
retransmit descriptors  4      269.8   275.7    279.9   10.1     283.3    289.4     293.9    10.6      170.8   175.5    178.7   7.9
staging                 4      284.7   287.5    290.1   5.4      298.9    301.9     304.7    5.7       187.6   190.5    193.4   5.8
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10719  267.2   282.8    302.1   34.8     280.6    297.0     317.2    36.6      172.4   186.2    206.0   33.6
within 215 um of the clk pin  5358   267.2   279.2    289.9   22.7     280.6    293.2     304.4    23.8      172.4   181.9    194.4   22.0
beyond 215 um                 5361   272.7   286.4    302.1   29.4     286.3    300.8     317.2    30.8      175.4   190.5    206.0   30.6
u_axi_ctl                     463    267.2   275.0    288.1   20.9     280.6    288.8     302.6    22.0      172.4   178.1    190.8   18.4
u_clk_rst                     9      274.5   277.0    284.3   9.8      288.3    290.8     298.5    10.3      178.6   180.6    186.9   8.4
u_dma_req                     1581   271.1   283.7    292.7   21.6     284.6    297.9     307.3    22.7      175.8   186.7    192.8   17.0
u_elig                        2599   269.8   278.9    286.4   16.6     283.3    292.9     300.7    17.4      173.9   180.6    188.0   14.1
u_framer                      1905   273.0   288.3    299.8   26.8     286.6    302.7     314.8    28.1      177.3   194.9    205.8   28.5
u_rtx_store                   1407   272.5   280.5    290.9   18.3     286.1    294.5     305.4    19.3      176.4   182.2    194.4   18.1
u_sched                       141    276.7   283.7    289.7   13.0     290.5    297.9     304.2    13.7      179.3   187.1    192.8   13.6
u_segmenter                   911    270.6   282.5    291.7   21.0     284.2    296.6     306.3    22.1      175.3   186.6    194.3   19.0
u_staging                     971    283.4   292.7    302.1   18.7     297.6    307.3     317.2    19.6      188.2   197.0    206.0   17.9
u_task_in                     196    270.7   277.9    288.2   17.5     284.3    291.8     302.6    18.4      176.4   181.6    190.9   14.5
u_tcp_state                   536    272.9   277.1    281.8   8.8      286.6    290.9     295.9    9.3       176.2   179.8    183.2   6.9
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
~~~~~~~~~~~~~

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    278.2   279.3    279.9   1.6      292.1    293.3     293.9    1.7       144.4   145.1    145.7   1.3
flops                        100    278.2   279.3    279.9   1.6      292.1    293.3     293.9    1.7       144.4   145.1    145.7   1.3
within 29 um of the clk pin  49     278.2   279.2    279.8   1.5      292.1    293.1     293.8    1.6       144.4   145.1    145.6   1.2
beyond 29 um                 51     278.9   279.5    279.9   1.0      292.8    293.5     293.9    1.0       144.4   145.2    145.7   1.3
u_axi_ctl                    98     278.2   279.3    279.9   1.6      292.1    293.3     293.9    1.7       144.4   145.1    145.7   1.3
u_clk_rst                    2      278.8   278.8    278.8   0.0      292.7    292.7     292.7    0.0       145.0   145.0    145.0   0.0
AXI port registers           98     278.2   279.3    279.9   1.6      292.1    293.3     293.9    1.7       144.4   145.1    145.7   1.3
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
~~~~~~~~~~~~~~~

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      283.0        279.3          +3.6
SS +5%  297.1        293.3          +3.8
FF      139.8        145.1          -5.3
======  ===========  =============  ======

Release 2.0 at 1 GHz
--------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/fast/vt/final/choiseul_pds.odb`` on the checkout at commit 5a534f2, with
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
``clk`` insertion, largest               350 ps  293.2  met
``clk`` skew at core flops               80 ps   36.2   met
``clk_ctl`` insertion, largest           420 ps  336.3  met
``axi_clk`` from the AXI port registers  30 ps   +3.7   met
=======================================  ======  =====  ======

Core clock by macro group
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10836  30.8    276.3    293.2   262.4    32.4     290.1     307.8    275.5     18.3    180.3    202.7   184.3
TCP state               2      266.0   268.9    271.7   5.7      279.4    282.3     285.3    6.0       167.1   169.7    172.3   5.3
session state           2      279.0   280.2    281.4   2.4      292.9    294.2     295.5    2.6       177.8   178.7    179.6   1.8
tasks                   4      259.6   270.7    281.8   22.2     272.6    284.3     295.9    23.3      162.0   170.0    181.1   19.0
retransmit descriptors  4      261.1   275.0    280.1   19.0     274.2    288.8     294.1    19.9      165.7   175.4    179.0   13.4
staging                 4      276.2   281.7    287.1   10.9     290.0    295.8     301.5    11.5      179.9   184.5    188.9   9.0
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10819  256.9   276.3    293.2   36.2     269.8    290.1     307.8    38.1      163.3   180.3    202.7   39.4
within 214 um of the clk pin  5408   256.9   271.8    285.3   28.4     269.8    285.4     299.6    29.8      163.3   174.2    189.7   26.4
beyond 214 um                 5411   265.6   280.8    293.2   27.6     278.9    294.9     307.8    28.9      169.0   186.4    202.7   33.7
u_axi_ctl                     463    256.9   267.3    280.9   24.0     269.8    280.7     295.0    25.2      163.3   170.0    180.6   17.3
u_clk_rst                     9      259.3   263.8    279.4   20.1     272.3    277.0     293.4    21.1      165.3   169.1    184.8   19.5
u_dma_req                     1589   269.8   277.2    287.0   17.2     283.3    291.1     301.4    18.0      176.1   181.1    186.6   10.5
u_elig                        2599   258.3   272.0    282.3   24.0     271.2    285.6     296.4    25.2      164.3   173.5    186.2   21.9
u_framer                      1906   268.7   284.4    293.2   24.5     282.1    298.6     307.8    25.7      175.8   193.3    202.7   26.9
u_rtx_store                   1408   265.1   274.7    284.7   19.6     278.4    288.4     299.0    20.6      170.4   177.7    184.7   14.3
u_sched                       146    265.7   271.7    280.4   14.7     279.0    285.3     294.5    15.5      169.0   172.9    183.1   14.1
u_segmenter                   996    265.7   275.4    287.0   21.3     278.9    289.2     301.4    22.4      168.5   178.1    189.7   21.2
u_staging                     971    272.3   283.6    291.8   19.5     285.9    297.8     306.4    20.5      178.1   189.3    195.9   17.8
u_task_in                     196    261.3   268.3    280.8   19.5     274.3    281.8     294.8    20.5      167.9   171.2    180.4   12.5
u_tcp_state                   536    265.2   270.8    278.4   13.2     278.5    284.3     292.3    13.8      168.1   173.5    179.9   11.8
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
~~~~~~~~~~~~~

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    332.5   334.7    336.3   3.7      349.2    351.5     353.1    3.9       160.4   162.2    163.6   3.1
flops                        100    332.5   334.7    336.3   3.7      349.2    351.5     353.1    3.9       160.4   162.2    163.6   3.1
within 38 um of the clk pin  50     332.5   334.4    336.2   3.6      349.2    351.2     353.0    3.8       160.4   161.9    163.5   3.0
beyond 38 um                 50     334.1   335.0    336.3   2.1      350.9    351.8     353.1    2.2       161.3   162.5    163.6   2.2
u_axi_ctl                    98     332.5   334.8    336.3   3.7      349.2    351.5     353.1    3.9       160.4   162.2    163.6   3.1
u_clk_rst                    2      332.8   332.8    332.8   0.1      349.4    349.4     349.5    0.1       160.7   160.7    160.8   0.1
AXI port registers           98     332.5   334.8    336.3   3.7      349.2    351.5     353.1    3.9       160.4   162.2    163.6   3.1
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
~~~~~~~~~~~~~~~

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      338.5        334.8          +3.7
SS +5%  355.4        351.5          +3.9
FF      157.3        162.2          -4.9
======  ===========  =============  ======

Release 3.0 at 1 GHz
--------------------

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/window/spare/final/choiseul_pds.odb`` on the checkout at commit 5a534f2,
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
