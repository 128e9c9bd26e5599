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
counts must be stable before scan_en falls and until it rises again. In
capture, each clock controller gives its first pulse on the 10th edge of its
raw clock after the fall of scan_en at the pin, and the pulses are one
functional period apart. scan_en must then stay low for at least 2 tclk
periods (20 ns) so that the pulses finish. A rise of scan_en before the 7th
raw clock edge after its fall cancels the capture. A later rise, until the
pulses have ended, must not happen.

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
* A non-posted TLP must not be longer than 12 dwords, header included.
* ``fab_tx_np_ready`` is a register. It is high in a cycle when, in the cycle
  before, outstanding + 2 was at most 4, or outstanding + 4 if a beat was
  accepted in that cycle. Outstanding is the number of non-posted starts
  accepted at the ingress minus the number of non-posted TLPs granted, as
  seen in fclk.
* ``fab_tx_ready`` falls when the beats in the transmit queue (as seen through
  the synchronized read pointer), the beat in the ingress register and the
  beat accepted in this cycle reach 64. The framer reads up to 5 beats ahead
  of the gate, so while no TLP is granted the fabric can transfer 69 beats.
* ``fab_tx_ready`` is low while either domain is in reset.

The TLP header fields that the block reads are those of the PCI Express
format. The class follows from Fmt and Type. Posted TLPs are memory writes and
every message. Non-posted TLPs are memory read requests, locked ones
included (Type 00000 or 00001 without data), I/O and configuration requests
and atomics. Completions are Type 01010 and 01011. The maximum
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
  segment 1 and then the following beats from dword 0. It is exactly Length
  dwords long. A TLP that carried fewer payload dwords than Length on the
  link is delivered with Length dwords, those it did not carry undefined.
  What a TLP with data and a Length field of 0 (1024 dwords) delivers is
  undefined, and it takes no payload space.
  A TLP with TD set is delivered without its digest, and its
  header keeps TD as sent. The block does not check the ECRC.
* ``fab_rx_eop[i]`` means that a TLP ends in segment i, at dword
  ``fab_rx_eop_dw[2i+1:2i]`` of the segment. The dwords after it in the
  segment are undefined. For a TLP without payload,
  ``fab_rx_eop[i]`` is set with ``fab_rx_sop[i]`` and its dword is 0.
* At most one TLP of a class starts in a beat, so segment 1 starts only a
  class different from that of segment 0. Segment 0 is earlier than
  segment 1.
* ``fab_rx_valid`` may be low between the beats of one TLP, and gaps of up
  to 4 cycles have been seen in simulation. The fabric must accept a TLP's
  beats with gaps.
* Posted TLPs may pass non-posted TLPs and completions. Non-posted TLPs and
  completions never pass an earlier posted TLP. Order within each class is
  kept. The order between a non-posted TLP and a completion is free.
* ``fab_rx_ready[c]`` is advance permission for whole TLPs of class c. The
  block starts a TLP of class c in the beat of cycle n only if
  ``fab_rx_ready[c]`` was high in cycle n - 2, and sends the rest of a
  started TLP without regard to the ready. A start whose ready has fallen is
  held back, and while it is held no TLP of another class starts.
* ``fab_dl_up`` is the link's DL_Active state, synchronized into fclk.

Configuration registers
-----------------------

The registers are read and written by vendor-defined messages, as the
specification describes in section Configuration. Every register is 32 bits
wide, and bits not listed read 0 and ignore writes. A read of an unmapped
address returns 0, and a write to a read-only or unmapped address has no
effect. Every register returns to its reset value on either reset.

=======  ===================  ======  ===========  ====================================================
Address  Name                 Access  Reset value  Meaning
=======  ===================  ======  ===========  ====================================================
0x00     identity             RO      0xFFFE000M   bits 31:16 vendor ID (16'hFFFE), bits 15:4 zero, bits 3:0 MAX_STARTS (M, 2 as built)
0x01     link status          RO      0x00000000   bits 1:0 link state (0 DL_Inactive, 1 DL_Init, 2 DL_Active), bit 2 replay in progress, bits 4:3 REPLAY_NUM
0x02     Ack timer            RW      0x00000020   bits 9:0 Ack coalescing timer in lclk cycles
0x03     replay timer         RW      0x00000400   bits 11:0 replay timer in lclk cycles
0x04     bad LCRC             RO      0x00000000   TLPs discarded for a bad LCRC or an EDB end
0x05     bad sequence         RO      0x00000000   TLPs discarded for a sequence number ahead of NEXT_RCV_SEQ
0x06     staging overflow     RO      0x00000000   TLPs refused because the staging pool or the configuration buffer had no room
0x07     replays              RO      0x00000000   replays started, by Nak or by the replay timer
0x08     framing errors       RO      0x00000000   receive blocks with a framing error
0x09     DLLP CRC errors      RO      0x00000000   DLLPs discarded for a bad CRC
0x0A     REPLAY_NUM rollover  RO      0x00000000   replays started with REPLAY_NUM at 3, each with a ``pipe_retrain_req`` pulse
=======  ===================  ======  ===========  ====================================================

The counters at 0x04 to 0x0A are 16 bits wide in bits 15:0, saturate at
0xFFFF and clear only on reset. Duplicate TLPs, which the partner sends
during a replay, are not counted at 0x05. Because the registers are reached
over the link, a read of the link status always shows DL_Active.

Receive errors
--------------

A TLP is committed only when its LCRC and sequence number pass and it finds
room. No TLP, whatever its framing, writes into data units that hold a
committed TLP not yet read, and a TLP writes at most the units that its
Length gives. A committed TLP takes exactly those units, however many
payload dwords it carried, so the TLPs of its class behind it reach the
fabric unchanged. A duplicate or a TLP ahead of NEXT_RCV_SEQ takes no room,
so it never refuses a TLP within the partner's credits behind it. The table
gives the outcome of every other case. Several errors of one
kind in one block count once. A TLP counts in the block that holds the dword
two before its END.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Received
     - Outcome
     - Counter
   * - TLP with a bad LCRC, or ending in EDB
     - discarded, Nak
     - 0x04
   * - TLP with a sequence number ahead of NEXT_RCV_SEQ
     - discarded, Nak
     - 0x05
   * - duplicate TLP (sequence number behind NEXT_RCV_SEQ)
     - discarded, Ack scheduled in the next cycle, and the Ack coalescing
       timer starts, so a second Ack of the same number follows when it
       expires
     - none
   * - TLP that finds no room in the staging pool, which happens only if the
       partner exceeds its header credits
     - treated as a bad LCRC, Nak
     - 0x06
   * - TLP whose payload finds no room in its data region, which happens only
       if the partner exceeds its data credits or Length is damaged (where
       a damaged Length is refused: specification, section Known limits)
     - treated as a bad LCRC, Nak
     - 0x04
   * - configuration message that arrives before the configuration unit has
       taken the one ahead of it
     - treated as a staging overflow, Nak
     - 0x06
   * - block with any ``pipe_rx_valid`` bit low inside a TLP, a TLP with no
       END in the 10 blocks after its STP's block (the 11th block is
       dropped), an STP inside a TLP, or more than ``MAX_STARTS`` starts in a
       block
     - framing error, the block's TLPs dropped, Nak
     - 0x08
   * - SDP inside a TLP
     - taken as a DLLP, and the TLP ends at the DLLP's END, so it fails its
       LCRC: discarded, Nak
     - 0x04
   * - block with any ``pipe_rx_valid`` bit low between packets
     - taken as idle
     - none
   * - DLLP with a bad CRC
     - dropped
     - 0x09
   * - TLP received in DL_Inactive
     - dropped without Ack or Nak
     - none

The first ``MAX_STARTS`` DLLPs of a block with a framing error are still
checked (0x09) and used, unless a ``pipe_rx_valid`` bit is low. DLLPs are
found by their SDP and END alone.

Each Nak leads to a replay by the partner, so an overflow costs throughput,
not data.

The receiver reads the control flag of the first and the last byte of each
dword only, where STP, SDP, END and EDB can stand. The flags of the two middle
bytes (lanes 1, 2, 5 and 6, ``pipe_rx_datak`` bits 4 to 11 and 20 to 27) are
not read, so a control symbol there is taken as data, and the LCRC or the
DLLP CRC rejects the packet.

Resets at the ports
-------------------

While either reset is active, no port accepts a transfer and the outputs
follow the table below. Each reset pin must be held low for at least 24 lclk
cycles (24 ns, about 29 fclk cycles), with both clocks running. The bounds
are counted from the pin edges, with both clocks running.

========================  ===================================================================
Output                    During reset, and afterwards
========================  ===================================================================
pipe_tx_data, datak       idle (all 0) within 11 lclk cycles after either pin falls, and idle in DL_Inactive
pipe_link_down_req        high within 11 lclk cycles after either pin falls, low within 12 lclk cycles after both pins are high
pipe_retrain_req          low
fab_tx_ready              low within 9 fclk cycles after either pin falls, high again no earlier than 3 fclk cycles after both pins are high
fab_tx_np_ready           low within 9 fclk cycles after either pin falls, high again no earlier than 3 fclk cycles after both pins are high
fab_rx_valid              low within 9 fclk cycles after either pin falls, and low until a TLP is committed
fab_rx_sop, fab_rx_eop    low while ``fab_rx_valid`` is low
other receive outputs     don't-care while ``fab_rx_valid`` is low
fab_dl_up                 low within 9 fclk cycles after either pin falls, and low until the link is in DL_Active again
scan_out                  not affected by the resets
========================  ===================================================================

A reset of either pin alone empties both queues between the clock domains,
clears the link to DL_Inactive and requests link down. On DL_Inactive,
NEXT_TRANSMIT_SEQ is 0, ACKD_SEQ is 4095 and NEXT_RCV_SEQ is 0.

The link leaves DL_Inactive only after ``pipe_link_up`` has been sampled low
and then high, and no earlier than 32 lclk cycles after it entered
DL_Inactive (after a reset, after the reset ended). A fall of
``pipe_link_up`` without a reset takes ``pipe_tx`` to idle within 8 lclk
cycles, and no TLP, Ack or Nak of the old session follows. After a reset, only a low sample taken once the reset has ended
counts, and the reset itself does not. If the PHY keeps ``pipe_link_up`` high
through a reset, the link stays in DL_Inactive until ``pipe_link_up`` falls
and rises again. A PHY that holds ``pipe_link_up`` low for as long as
``pipe_link_down_req`` is high always gives the low sample, because
``pipe_link_down_req`` falls one lclk cycle after the reset ends inside the
block.

The block ignores ``pipe_rx_*`` and ``fab_tx_*`` during reset and samples
``fab_rx_ready`` without effect. In func, test_mode and scan_en must be low.

Latencies
---------

These latencies were measured in simulation on an idle link. While TLPs are
sent back to back, an Ack, Nak or UpdateFC also waits for the end of the TLP
being sent, up to 10 lclk cycles more behind TLPs of 256-byte payloads, so
an Ack can leave up to 28 lclk cycles plus the Ack coalescing timer after
the last symbol of the TLP that it acknowledges. The request
signals are the internal requests of the sequence check (``ack_request``,
``nak_request``) and of the credit unit (``fc_request``).

======================================================  =====================================================  ============================================
From                                                    To                                                     Latency
======================================================  =====================================================  ============================================
credit grant                                            STP at the ``pipe_tx`` pins                            10 lclk cycles
``ack_request`` or ``nak_request``                      SDP at the ``pipe_tx`` pins                            7 lclk cycles
``fc_request``                                          SDP at the ``pipe_tx`` pins                            6 lclk cycles
last symbol of a TLP at the ``pipe_rx`` pins            ``ack_request``                                        11 lclk cycles plus the Ack coalescing timer
last symbol of a minimum read at the ``pipe_rx`` pins   its start on ``fab_rx_*``                              about 21.3 ns
last symbol of a Nak at the ``pipe_rx`` pins            STP of the first replayed TLP at the ``pipe_tx`` pins  17 lclk cycles
last symbol of an Ack or UpdateFC at the pins           credit gate decides with it                            6 lclk cycles
last symbol of an UpdateFC that releases a waiting TLP  STP of that TLP at the pins                            at most 16 lclk cycles
======================================================  =====================================================  ============================================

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
or reordered. A staging overflow, and the Nak that follows it, can occur only
if the partner exceeds its header credits (see Receive errors).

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

An Ack or Nak is used only if its sequence number minus ACKD_SEQ (modulo
4096) lies between 0 and the same difference for the newest sequence map
entry written before its lookup. Otherwise it is discarded. An Ack frees
replay space only if the difference is at least 1, so a sequence map entry
that a new grant writes in the cycle of the lookup is never used.

In a block with several Acks or Naks, only the last one is acted on. In a
block with several flow control DLLPs of one class, the last one is used.

Replay against new TLPs
~~~~~~~~~~~~~~~~~~~~~~~

A replay is started by a Nak or by the replay timer, and runs as follows.

* A Nak first purges the TLPs that it acknowledges and then replays from the
  new ACKD_SEQ + 1. A Nak that leaves nothing outstanding starts no replay
  and is not counted.
* When the timer expires in the cycle of an Ack that makes progress, the Ack
  wins and no replay starts. When it expires in the cycle of a Nak, one
  replay starts.
* While the replay runs, ``replay_active`` (link status bit 2) is high and
  no new TLP is granted. A Nak raises it already in the cycle in which it
  rewinds, so nothing is granted there. A TLP granted in the cycle in which
  the replay timer expires is sent in that replay. The replay waits until
  every granted TLP has left the framer, and then resends every TLP from ACKD_SEQ + 1 to the last
  granted one, in order, at one beat per cycle. New TLPs follow it with the
  next sequence numbers, so the sequence numbers on the link have no gap.
* An Ack received during a replay purges at once, and the replay skips each
  acknowledged TLP when it reaches its start.
* A Nak received while a replay waits for the framer to drain is served by
  that replay, which reads from the new ACKD_SEQ + 1. A Nak received during
  the replay's read, up to and including its last cycle, marks another
  replay, which starts when the current one ends.
* The replay timer counts only while no replay runs and a sent TLP is
  unacknowledged, and it restarts on every Ack or Nak that makes progress.
* REPLAY_NUM returns to 0 on progress and counts each replay start. The
  start with REPLAY_NUM at 3 pulses ``pipe_retrain_req`` for one cycle and
  takes REPLAY_NUM back to 0, and that replay still runs.
* DL_Inactive clears the replay buffer.

A configuration access during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration message is taken in link order with the other posted TLPs,
but it never reaches the fabric and never delays a fabric-bound TLP's order.
Accesses are answered one at a time in arrival order. A second configuration
message that arrives before the configuration unit has taken the first is
refused like a staging overflow (see Receive errors), so the partner replays
it. Where the reply goes between the TLPs of the transmit queue is free. A
counter read in the cycle of one of its events returns the count before or
after that event (free). A timer write takes effect from the next start of
that timer, and whether a running timer finishes with the old or the new
value is free.

The first access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A beat offered on ``fab_tx_*`` in the first cycle after a reset ends is not
  taken, because ``fab_tx_ready`` is still low, and the fabric must hold it.
  The first beat taken stays in the transmit queue until DL_Active, and its
  TLP is sent with sequence number 0.
* A block on ``pipe_rx_*`` in the first cycle after a reset ends is ignored,
  because the link is in DL_Inactive. InitFC DLLPs are used from DL_Init on.
  A TLP that arrives in DL_Inactive is discarded without an Ack or a Nak,
  and the partner sends it again after a Nak for its next TLP or on its
  replay timer.
* The first configuration access after a reset sees the reset values.
* The first beat on ``fab_rx_*`` comes only after the commit of a TLP.

Freed header credits and a waiting UpdateFC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric frees headers and data units while the staging pool holds headers
of the same class. Data credits are returned as they are freed. A freed header
credit of a class is returned only while that class then holds at most 32
header credits (the staging entries) beyond the headers already written into
its queue, and a credit beyond that is held. Every held credit is returned as
soon as the staging pool is empty. On an idle link the UpdateFC header total
of each class therefore reaches 64 plus every header freed, and a partner that
keeps to its credits never causes a staging overflow.

An UpdateFC is requested for a class whose total has changed, and the classes
take turns in round robin from the one after the last class requested. It
carries the totals of the cycle in which it is requested and keeps them until
the DLLP is built, even if credits are freed while it waits. Credits freed in
that time go out in the next UpdateFC of the class. One UpdateFC waits at a
time.

A class ready falling while a TLP of it may start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the fabric lowers ``fab_rx_ready[c]`` in cycle k, TLPs of class c can
still start in the beats of cycles k and k + 1, and the fabric must take each
of them whole, with gaps between their beats. Because at most one TLP of a
class starts per beat, together they carry up to two headers and 76 payload
dwords (a TLP of 12 payload dwords, then one of 64), which the fabric must
have room for when it lowers the ready. A TLP of class c that started earlier
continues to its end. From cycle k + 2, a TLP of class c starts again only
two cycles after the ready is high again. A start held back by its ready
also holds back the other classes (see Receive stream format), so a held
non-posted TLP can hold back posted TLPs until its ready returns.

``fab_tx_np_ready``
~~~~~~~~~~~~~~~~~~~

``fab_tx_np_ready`` is high only when the block has reserved room in its
non-posted park (4 TLPs of up to 12 dwords) for one more non-posted TLP,
counting those already in the transmit queue (see Transmit stream format for
the rule). A non-posted TLP that the gate does not grant at the head of the
queue, for want of credit or replay space or because a replay runs, moves
into the park, and posted TLPs and completions pass it. So a non-posted
request without credit never blocks completions or posted requests. If the
fabric starts a non-posted TLP in a
beat while ``fab_tx_np_ready`` is low, the outcome is undefined. The fabric
can hold a non-posted TLP back and offer other TLPs meanwhile, and the block
keeps the order in which it takes them, except that parked TLPs are passed.
The port is an addition to the ports of the Sokolov-DLL architecture (section
Ports) and settles review finding S2.
