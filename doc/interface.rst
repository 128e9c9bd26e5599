Sokolov-DLL interface
=====================

This page describes what you see at the ports and the configuration registers
of ``sokolov_dll``, fully enough to verify the block from them. The design
behind the ports is described in the specification.

Every synchronous port is sampled or launched on the rising edge of its
clock. The edge column gives the side of the block on which the pin is
placed. Lane k of a PIPE bus is bits 32k+31 to 32k of a data bus and bits
4k+3 to 4k of a datak bus.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==========  ===  =====  =====  ======  ===================================================
Name        Dir  Width  Clock  Edge    Meaning
==========  ===  =====  =====  ======  ===================================================
lclk        in   1             south   PIPE clock of the PHY, 1.0 GHz
lrst_n      in   1      async  south   reset of the lclk domain, active low
fclk        in   1             north   fabric clock, 1.2 GHz, asynchronous to lclk
frst_n      in   1      async  north   reset of the fclk domain, active low
tclk        in   1             west    test clock, 100 MHz, asynchronous to both
==========  ===  =====  =====  ======  ===================================================

PIPE
~~~~

==================  ===  =====  =====  ======  ==============================================
Name                Dir  Width  Clock  Edge    Meaning
==================  ===  =====  =====  ======  ==============================================
pipe_tx_data        out  256    lclk   south   transmit block, striped over the eight lanes
pipe_tx_datak       out  32     lclk   south   high where the byte is a control symbol
pipe_rx_data        in   256    lclk   south   receive block, striped over the eight lanes
pipe_rx_datak       in   32     lclk   south   high where the byte is a control symbol
pipe_rx_valid       in   8      lclk   south   bit k: lane k carries valid data this cycle
pipe_link_up        in   1      lclk   south   the PHY's link is up
pipe_link_down_req  out  1      lclk   south   asks the PHY to take the link down
pipe_retrain_req    out  1      lclk   south   one-cycle request to retrain the link
==================  ===  =====  =====  ======  ==============================================

Byte b of a 32-byte block is ``pipe_tx_data[32*(b%8) + 8*(b/8) +: 8]``, with
its control flag in datak bit 4*(b%8) + b/8, and bytes go on the link in
increasing b. The receive buses use the same mapping. A receive block with
any ``pipe_rx_valid`` bit low is ignored. The tokens, framing and CRCs are
given in the specification's link format.

Transmit stream
~~~~~~~~~~~~~~~

===============  ===  =====  =====  ======  ==================================================
Name             Dir  Width  Clock  Edge    Meaning
===============  ===  =====  =====  ======  ==================================================
fab_tx_valid     in   1      fclk   north   a beat is offered
fab_tx_ready     out  1      fclk   north   the block takes the offered beat
fab_tx_np_ready  out  1      fclk   north   a non-posted TLP may start in this cycle's beat
fab_tx_data      in   256    fclk   north   TLP dwords in their beat positions
fab_tx_sop       in   2      fclk   north   bit i: piece i starts a TLP
fab_tx_sop_dw    in   4      fclk   north   bits 2i+1 to 2i: start dword of piece i, divided by 2
fab_tx_eop       in   2      fclk   north   bit i: piece i ends a TLP
fab_tx_eop_dw    in   6      fclk   north   bits 3i+2 to 3i: last dword of piece i
===============  ===  =====  =====  ======  ==================================================

Receive stream
~~~~~~~~~~~~~~

=============  ===  =====  =====  ======  ==================================================
Name           Dir  Width  Clock  Edge    Meaning
=============  ===  =====  =====  ======  ==================================================
fab_rx_valid   out  1      fclk   north   a beat is on the port, and the fabric takes it
fab_rx_ready   in   3      fclk   north   advance permission per class (0 posted, 1 non-posted, 2 completion)
fab_rx_data    out  256    fclk   north   payload dwords
fab_rx_sop     out  2      fclk   north   bit i: a TLP starts in segment i
fab_rx_eop     out  2      fclk   north   bit i: a TLP ends in segment i
fab_rx_eop_dw  out  4      fclk   north   bits 2i+1 to 2i: last dword of the TLP within segment i
fab_rx_class   out  4      fclk   north   bits 2i+1 to 2i: class of the TLP starting in segment i
fab_rx_hdr     out  256    fclk   north   bits 128i+127 to 128i: header of the TLP starting in segment i
fab_dl_up      out  1      fclk   north   the link is in DL_Active
=============  ===  =====  =====  ======  ==================================================

Test
~~~~

================  ===  =====  ======  ======  ===============================================
Name              Dir  Width  Clock   Edge    Meaning
================  ===  =====  ======  ======  ===============================================
test_mode         in   1      static  west    0 in func, 1 in shift and capture
scan_en           in   1      tclk    west    1 shifts the chains, its fall starts a capture
test_lclk_pulses  in   2      static  west    capture pulses of lclk (0, 1 or 2)
test_fclk_pulses  in   2      static  west    capture pulses of fclk (0, 1 or 2)
scan_in           in   16     tclk    west    chain inputs
scan_out          out  16     tclk    west    chain outputs
================  ===  =====  ======  ======  ===============================================

A pulse count of 3 is reserved and must not be used. test_mode and the pulse
counts must be stable before scan_en falls and until it rises again.

Port timing
-----------

=====================  ================  ===============  ===============  =========
Ports                  Modes             Input delay      Output delay     Clock
=====================  ================  ===============  ===============  =========
``pipe_*``             func, capture     350 ps           350 ps           lclk
``fab_*``              func, capture     375 ps           375 ps           fclk
test ports and resets  func, capture     4 ns             4 ns             tclk
every port             shift             4 ns             4 ns             tclk
=====================  ================  ===============  ===============  =========

Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 4 fF,
because both neighbours abut the block. Every ``pipe_`` and ``fab_`` port
goes straight to or from a register beside its pin.

Transmit stream format
----------------------

* A beat transfers when ``fab_tx_valid`` and ``fab_tx_ready`` are both high.
  A beat holds at most two pieces of TLPs. Piece 0 is the lower one, and
  piece 1 exists only if it starts a TLP.
* ``fab_tx_sop[i]`` means that piece i starts a TLP at dword
  2 * ``fab_tx_sop_dw[2i+1:2i]``, so a TLP starts at an even dword.
* ``fab_tx_eop[i]`` means that piece i ends a TLP at dword
  ``fab_tx_eop_dw[3i+2:3i]``.
* Piece 0 with ``fab_tx_sop[0]`` low continues the TLP of the previous beat
  from dword 0.
* Dwords outside the pieces are don't-care.
* A transferred beat may carry a non-posted TLP start only if
  ``fab_tx_np_ready`` is high in that cycle, and it carries at most one.
  Posted TLPs and completions do not depend on ``fab_tx_np_ready``.
* ``fab_tx_ready`` is low while either domain is in reset.

The TLP header fields that the block reads are those of the PCI Express
format. The class follows from Fmt and Type. Posted TLPs are memory writes and
every message. Non-posted TLPs are memory reads, I/O and configuration
requests and atomics. Completions are Type 01010 and 01011. The maximum
payload is 256 bytes.

Receive stream format
---------------------

* ``fab_rx_valid`` high means a beat is on the port. There is no per-beat
  backpressure, and the fabric takes every beat with ``fab_rx_valid`` high.
* A beat has two segments of 4 dwords. Segment 0 is dwords 0 to 3 and segment
  1 is dwords 4 to 7.
* ``fab_rx_sop[i]`` means that a TLP starts in segment i. Its header is on
  ``fab_rx_hdr[128i+127:128i]`` (4 dwords, and a 3-dword header is padded with
  a zero dword 3), its class on ``fab_rx_class[2i+1:2i]`` (0 posted, 1
  non-posted, 2 completion), and its payload, if it has one, starts at dword
  0 of segment i on ``fab_rx_data``. The payload continues contiguously into
  segment 1 and then the following beats from dword 0.
* ``fab_rx_eop[i]`` means that a TLP ends in segment i, at dword
  ``fab_rx_eop_dw[2i+1:2i]`` of the segment. For a TLP without payload,
  ``fab_rx_eop[i]`` is set with ``fab_rx_sop[i]`` and its dword is 0.
* The two starts of one beat may be of one class or of two. Segment 0 is
  earlier than segment 1.
* Posted TLPs may pass non-posted TLPs and completions. Non-posted TLPs and
  completions never pass an earlier posted TLP. Order within each class is
  kept. The order between a non-posted TLP and a completion is free.
* ``fab_rx_ready[c]`` is advance permission for whole TLPs of class c. The
  block starts a TLP of class c in the beat of cycle n only if
  ``fab_rx_ready[c]`` was high in cycle n - 2, and sends the rest of a
  started TLP without regard to the ready.
* ``fab_dl_up`` is the link's DL_Active state, synchronized into fclk.

Configuration registers
-----------------------

The registers are read and written by vendor-defined messages, as the
specification's configuration section describes. Every register is 32 bits
wide, and bits not listed read 0 and ignore writes. A read of an unmapped
address returns 0, and a write to a read-only or unmapped address has no
effect. Every register returns to its reset value on either reset.

=======  ===================  ======  ===========  ====================================================
Address  Name                 Access  Reset value  Meaning
=======  ===================  ======  ===========  ====================================================
0x00     identity             RO      0xFFFE000M   bits 31:16 vendor ID (16'hFFFE), bits 3:0 MAX_STARTS (M, 2 as planned)
0x01     link status          RO      0x00000000   bits 1:0 link state (0 DL_Inactive, 1 DL_Init, 2 DL_Active), bit 2 replay in progress, bits 4:3 REPLAY_NUM
0x02     Ack timer            RW      0x00000020   bits 9:0 Ack coalescing timer in lclk cycles
0x03     replay timer         RW      0x00000400   bits 11:0 replay timer in lclk cycles
0x04     bad LCRC             RO      0x00000000   TLPs discarded for a bad LCRC or an EDB end
0x05     bad sequence         RO      0x00000000   TLPs discarded for a sequence number ahead of NEXT_RCV_SEQ
0x06     staging overflow     RO      0x00000000   TLPs refused because the staging pool had no room
0x07     replays              RO      0x00000000   replays started, by Nak or by the replay timer
0x08     framing errors       RO      0x00000000   receive blocks dropped for a framing error
0x09     DLLP CRC errors      RO      0x00000000   DLLPs discarded for a bad CRC
0x0A     REPLAY_NUM rollover  RO      0x00000000   fourth replays of one TLP, each with a ``pipe_retrain_req`` pulse
=======  ===================  ======  ===========  ====================================================

The counters at 0x04 to 0x0A are 16 bits wide in bits 15:0, saturate at
0xFFFF and clear only on reset. Duplicate TLPs, which the partner sends
during a replay, are not counted at 0x05. Because the registers are reached
over the link, a read of the link status always shows DL_Active.

Resets at the ports
-------------------

While either reset is active, no port accepts a transfer and the outputs hold
the values below. Each reset pin must be held low for at least 11 lclk cycles
and 11 fclk cycles, with both clocks running.

========================  ===================================================================
Output                    During reset, and afterwards
========================  ===================================================================
pipe_tx_data, datak       idle (all 0) during reset and in DL_Inactive
pipe_link_down_req        high from at most 4 lclk cycles after either pin falls until 2 to 4 lclk cycles after both pins are high
pipe_retrain_req          low
fab_tx_ready              low, and high again no earlier than 3 fclk cycles after both pins are high
fab_tx_np_ready           low, and high again no earlier than 3 fclk cycles after both pins are high
fab_rx_valid              low, and stays low until a TLP is committed in DL_Active
fab_rx_sop, fab_rx_eop    low while ``fab_rx_valid`` is low
other receive outputs     don't-care while ``fab_rx_valid`` is low
fab_dl_up                 low until the link is in DL_Active again
scan_out                  not affected by the resets
========================  ===================================================================

The block ignores ``pipe_rx_*`` and ``fab_tx_*`` during reset and samples
``fab_rx_ready`` without effect. In func, test_mode and scan_en must be low.

Requests that meet
------------------

The cases below are those in which two requests can meet on one address or
resource. Each gives the outcome, or states that the order is free.

Two TLP ends of one class in a block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On receive, a block can end two TLPs of one class. Both are committed in the
cycle in which their checks pass, in link order. The header queue takes one
header per cycle, so the second waits in the staging pool, and both reach the
fabric in link order. Their payload units alternate between the two data
halves, and a unit that finds its half busy waits in the skid. No TLP is lost
or reordered, and no Nak is sent while the partner keeps to its credits.

On transmit, the gate can see two TLPs of one class in one cycle. It grants
the second only if the class's credit and the replay space cover both. If the
credit covers only the first, the second waits (or, if it is non-posted,
moves to the park).

Ack purge against a new write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An Ack can free replay space in the cycle in which a new TLP is written into
the replay buffer. Both take effect. The write uses the head pointer and the
purge moves the free pointer, so they never touch the same bytes. The gate
sees the freed space one cycle after the purge (cycle 6 of the turnaround).
The sequence map can be read for an Ack at the entry that a new grant writes
only when the Ack repeats ACKD_SEQ, which frees nothing, so the value read is
never used.

In a block with several Acks or Naks, only the last one is acted on. In a
block with several flow control DLLPs of one class, the last one is used.

Replay against new TLPs
~~~~~~~~~~~~~~~~~~~~~~~

A replay takes precedence over new TLPs. While it is in progress the block
sends only replayed TLPs and DLLPs, and new TLPs follow the last replayed
TLP, so the sequence numbers on the link have no gap. Whether a replay still
sends a TLP that an Ack received during the replay has acknowledged is free,
because the partner discards it as a duplicate. After a Nak received during a
replay, the block sends again every TLP the Nak leaves unacknowledged, in
order from the oldest, and whether it first finishes the replay in progress
is free.

A configuration access during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration message is taken in link order with the other posted TLPs,
but it never reaches the fabric and never delays a fabric-bound TLP's order.
Accesses are answered one at a time in arrival order. Where the reply goes
between the TLPs of the transmit queue is free. A counter read in the cycle
of one of its events returns the count before or after that event (free). A
timer write takes effect from the next start of that timer, and whether a
running timer finishes with the old or the new value is free.

The first access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A beat offered on ``fab_tx_*`` in the first cycle after a reset ends is not
  taken, because ``fab_tx_ready`` is still low, and the fabric must hold it.
  The first beat taken stays in the transmit queue until DL_Active, and its
  TLP is sent with sequence number 0.
* A block on ``pipe_rx_*`` in the first cycle after a reset ends is ignored,
  because the link is in DL_Inactive. InitFC DLLPs are used from DL_Init on.
  A TLP that arrives before DL_Active is discarded without an Ack or a Nak,
  and the partner sends it again after a Nak for its next TLP or on its
  replay timer.
* The first configuration access after a reset sees the reset values.
* The first beat on ``fab_rx_*`` comes only after DL_Active and the commit of
  a TLP.

A class ready falling while a TLP of it may start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the fabric lowers ``fab_rx_ready[c]`` in cycle k, TLPs of class c can
still start in the beats of cycles k and k + 1, and the fabric must take each
of them whole. Together they can carry up to four headers and 76 payload
dwords, which the fabric must have room for when it lowers the ready. A TLP
of class c that started earlier continues to its end. From cycle k + 2, a
TLP of class c starts again only two cycles after the ready is high again.

``fab_tx_np_ready``
~~~~~~~~~~~~~~~~~~~

``fab_tx_np_ready`` is high only when the block has reserved room in its
non-posted park (4 TLPs of up to 16 dwords) for one more non-posted TLP,
counting those already in the transmit queue. A non-posted TLP that lacks
credit at the head of the queue moves into the park, and posted TLPs and
completions pass it. So a non-posted request without credit never blocks
completions or posted requests. If the fabric starts a non-posted TLP in a
beat while ``fab_tx_np_ready`` is low, the outcome is undefined. The fabric
can hold a non-posted TLP back and offer other TLPs meanwhile, and the block
keeps the order in which it takes them, except that parked TLPs are passed.
The port is an addition to the ports of the Sokolov-DLL architecture (section
Ports) and settles review finding S2.
