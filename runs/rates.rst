Rates at the ports (RTL of 9469f1a)
===================================

The README's rate rows came from the workload run, which uses minimum
completions on transmit and a testbench partner that uses each UpdateFC in
the cycle in which it arrives. The rate bench (see Project checks, section
Rate bench) measures the rates on the traffic that the requirements name,
against a partner built like this block. ``make rates`` on the RTL of
commit 9469f1a gave the figures below, the same at ``MAX_STARTS`` 2 and 3.
The build of both benches took about 110 s at two threads each, and all ten
runs about 2 s.

===================  =====  ====================================  ======  =======
Run                  Delay  Figure                                Target  Verdict
===================  =====  ====================================  ======  =======
tx_reads             --     1.125 dwords (0.225 reads) per        8.0     miss
                            cycle, ``fab_tx_np_ready`` high in
                            225 of 1,201 fclk cycles
rx_two_classes       16     7.294 dwords (1.458 TLPs) per cycle   8.0     miss
rx_three_classes     16     8.000 dwords (1.500 TLPs) per cycle   8.0     met
rx_two_classes_fast  10     8.000 dwords (1.600 TLPs) per cycle   8.0     met
rx_posted_writes     16     6.990 dwords (0.777 TLPs) per cycle   7.4     miss
===================  =====  ====================================  ======  =======

No run saw a Nak, and every TLP reached the far side intact and in order
within its class.

Transmit
--------

Each read takes one cycle of ``fab_tx_np_ready``, and the register is high
about once in 5.3 fclk cycles, so reads alone run at one every 4.4 lclk
cycles. That is below the 8.0 of the requirements and below the
specification's own figure of one read every 3 cycles (about 1.7 dwords per
cycle). The non-posted reservation behind ``fab_tx_np_ready`` sets this rate,
and a larger ``MAX_STARTS`` does not change it.

Receive
-------

The hold-back of header credits leaves each class at most 32 credits beyond
its queue, so a class runs at 32 TLPs per header credit loop. At delay 16
each of two classes ran at 0.729 TLPs per cycle, which gives a loop of about
44 cycles. The specification's table gives 39 with a partner 17 cycles from
the UpdateFC to the last symbol of its TLP, so the block's own share is about
27 cycles, 5 more than the table's 22. The figure falls with the delay, at
both values of ``MAX_STARTS``:

=====  ==============  ================
Delay  rx_two_classes  rx_posted_writes
=====  ==============  ================
10     8.000           8.000
11     8.000           7.844
12     7.964           7.724
13     7.832           7.480
14     7.616           7.298
15     7.496           7.208
16     7.294           6.990
17     7.212           7.255
18     7.082           7.191
=====  ==============  ================

A warm-up of 300 to 1,500 cycles moves the two-class figure at delay 16
between 7.276 and 7.300, and a window of 5,000 cycles gives 7.293. The posted
writes give 6.984 to 7.055. The posted figure is not monotonic in the delay
(6.990 at 16, 7.255 at 17), and stays so over longer windows, so it depends
on how the partner's starts fall against the block's UpdateFC cadence.

What was not checked
--------------------

The bench does not check the order between classes on ``fab_rx``, only the
order within each class. It has no PHY delay and no replay timer in the
partner. The partner's delay is one number for every UpdateFC, while a block
like this one grants up to ``MAX_STARTS`` TLPs a cycle behind a registered
gate, so its real delay varies by a cycle.
