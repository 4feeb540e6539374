Clock report
============

.. Written by checks/clock_report.tcl (make clock-report). Change the script, not this file.

These are the clock arrivals of ``choiseul_pds`` at the clock pins of its flops
and SRAM macros, counted from the edge at the ``clk`` pin. They were generated
by ``checks/clock_report.tcl`` (``make clock-report``) from the database
``build/final/choiseul_pds.odb`` on the checkout at commit 7e2bbc9, with clocks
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
``clk`` insertion, largest               350 ps  343.4  met
``clk`` skew at core flops               80 ps   33.8   met
``clk_ctl`` insertion, largest           420 ps  334.7  met
``axi_clk`` from the AXI port registers  30 ps   +4.6   met
=======================================  ======  =====  ======

Core clock by macro group
-------------------------

The SRAM clock pins of each group of macros, after the row of every sink of
``clk``.

======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                   count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks               10638  34.0    325.7    343.4   309.5    35.7     342.0     360.6    324.9     19.1    199.3    220.4   201.3
TCP state               2      314.8   320.9    327.1   12.3     330.5    337.0     343.5    12.9      181.3   183.8    186.4   5.1
session state           2      313.6   325.1    336.6   23.0     329.3    341.4     353.4    24.2      189.8   202.5    215.2   25.4
tasks                   4      319.0   324.4    329.7   10.7     334.9    340.6     346.2    11.3      192.7   193.7    194.8   2.1
retransmit descriptors  4      318.1   323.0    328.4   10.3     334.0    339.2     344.8    10.8      187.6   191.4    194.8   7.3
staging                 4      324.9   327.0    330.7   5.9      341.1    343.3     347.3    6.2       201.9   202.7    204.0   2.1
======================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Core clock by flop region
-------------------------

Flops are split at the median of their Manhattan distance from the ``clk`` pin,
then listed by the unit that holds them.

============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                         count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
flops                         10621  309.7   325.7    343.4   33.8     325.1    342.0     360.6    35.5      181.8   199.3    220.4   38.7
within 213 um of the clk pin  5310   311.9   325.3    343.4   31.5     327.5    341.6     360.6    33.1      181.8   194.3    207.6   25.8
beyond 213 um                 5311   309.7   326.1    340.1   30.4     325.1    342.4     357.1    32.0      190.9   204.4    220.4   29.5
u_axi_ctl                     441    314.5   320.9    339.6   25.1     330.2    337.0     356.5    26.3      181.8   186.1    204.1   22.3
u_clk_rst                     9      323.1   325.3    332.7   9.6      339.2    341.5     349.3    10.1      191.6   194.1    205.2   13.6
u_dma_req                     1573   311.5   320.8    336.7   25.2     327.1    336.9     353.6    26.5      193.8   199.4    206.7   12.8
u_elig                        2599   311.9   324.1    340.8   28.9     327.5    340.3     357.8    30.3      185.7   194.5    205.9   20.1
u_framer                      1904   315.8   329.9    340.1   24.3     331.6    346.4     357.1    25.5      196.4   211.7    220.4   24.1
u_rtx_store                   1354   314.0   330.0    343.4   29.4     329.7    346.5     360.6    30.9      189.0   196.0    206.2   17.2
u_sched                       138    313.1   325.7    340.4   27.3     328.7    342.0     357.4    28.7      189.2   197.7    205.6   16.5
u_segmenter                   911    309.7   324.5    336.8   27.2     325.1    340.7     353.7    28.5      185.7   198.4    207.6   21.9
u_staging                     971    317.0   326.0    334.9   17.8     332.9    342.3     351.6    18.7      196.5   204.8    213.7   17.2
u_task_in                     188    316.8   324.4    336.2   19.4     332.7    340.6     353.0    20.4      192.0   195.3    205.8   13.8
u_tcp_state                   533    315.5   328.2    343.4   28.0     331.3    344.6     360.6    29.4      185.5   192.1    197.1   11.6
============================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Control clock
-------------

``clk_ctl`` is ``clk`` divided by two, defined at the output of the test bypass
mux.

===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
sinks                        count  SS min  SS mean  SS max  SS skew  +5% min  +5% mean  +5% max  +5% skew  FF min  FF mean  FF max  FF skew
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======
all sinks                    100    333.1   334.0    334.7   1.6      349.7    350.7     351.4    1.7       175.2   176.5    177.3   2.1
flops                        100    333.1   334.0    334.7   1.6      349.7    350.7     351.4    1.7       175.2   176.5    177.3   2.1
within 31 um of the clk pin  50     333.1   333.9    334.7   1.6      349.7    350.6     351.4    1.7       176.0   176.6    177.3   1.3
beyond 31 um                 50     333.2   334.1    334.6   1.4      349.9    350.8     351.4    1.5       175.2   176.4    177.1   1.8
u_axi_ctl                    98     333.1   334.0    334.7   1.6      349.7    350.7     351.4    1.7       175.2   176.5    177.3   2.1
u_clk_rst                    2      333.4   334.0    334.6   1.2      350.1    350.7     351.4    1.3       176.5   176.9    177.3   0.8
AXI port registers           98     333.1   334.0    334.7   1.6      349.7    350.7     351.4    1.7       175.2   176.5    177.3   2.1
===========================  =====  ======  =======  ======  =======  =======  ========  =======  ========  ======  =======  ======  =======

Forwarded clock
---------------

``axi_clk`` at its pin, against the mean ``clk_ctl`` arrival at the 98 AXI port
registers that drive or take an ``axi_`` port.

======  ===========  =============  ======
corner  axi_clk pin  register mean  offset
======  ===========  =============  ======
SS      338.6        334.0          +4.6
SS +5%  355.5        350.7          +4.8
FF      178.1        176.5          +1.6
======  ===========  =============  ======
