Sokolov-DLL specification
=========================

Sokolov-DLL is the data link layer of one coherent host port of the training
accelerator. It takes transaction layer packets (TLPs) from the fabric, gives
them sequence numbers and LCRCs, frames them and stripes them over an x8 PIPE
interface at 32 GT/s, and keeps a copy of each until the partner acknowledges
it. In the other direction it destripes the lanes, checks every TLP, sorts the
good ones by class and hands them to the fabric in an order that the PCI
Express ordering rules allow. Flow control, Ack and Nak, replay and link state
follow the PCI Express Base Specification, Data Link Layer chapter, with the
additions written here. Each direction moves eight dwords (32 bytes) per lclk
cycle, which is 256 Gb/s.

The block is one flat ASAP7 block, ``sokolov_dll``, of about 170,000 standard
cells from synthesis (169,673 for the final RTL, see Area) and 24 SRAM
macros. The accelerator has two host ports, and the second port uses the
same layout, so nothing in the block depends on which port it serves.

The ports, registers and the outcome of every request that can meet another
on one resource are given in the interface description. This page gives the
design, its sizes and margins, the floorplan and the plan for verification.

The block in its strip
----------------------

The block sits in a strip between the PHY row and the fabric. The PHY abuts
the south edge and the fabric the north edge, so the height of the block is
fixed by the strip and only its length is free. The length is set at RTL
freeze.

=========  =====================================================================
Edge       What is placed there
=========  =====================================================================
south      PIPE lanes 0 (west) to 7 (east), lclk, lrst_n and the PHY control pins between lanes 3 and 4
north      receive stream over the receive queues, then fclk and frst_n, then the transmit stream over the transmit queue
west       tclk, test control, scan inputs and outputs
east       no pins
=========  =====================================================================

Clocks and modes
----------------

Clocks
~~~~~~

=====  ===========  =======================================  ===================================
Clock  Period       Source                                   Pin
=====  ===========  =======================================  ===================================
lclk   1.000 ns     PIPE clock of the PHY                    south edge, between lanes 3 and 4
fclk   0.833 ns     fabric PLL, asynchronous to lclk         north edge, between the two streams
tclk   10.0 ns      test controller, asynchronous to both    west end
=====  ===========  =======================================  ===================================

Every constraint file creates exactly these three clocks on their ports and no
generated clock. Setup is checked at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner, both with 5% on-chip variation.

=====  =================  ================  ==================  ===============
Clock  Setup uncertainty  Hold uncertainty  Skew in the domain  Insertion delay
=====  =================  ================  ==================  ===============
lclk   30 ps              10 ps             80 ps or less       350 ps or less
fclk   25 ps              10 ps             80 ps or less       350 ps or less
tclk   300 ps             10 ps             as lclk and fclk    not limited
=====  =================  ================  ==================  ===============

Insertion delay is measured from the clock pin to the register clock pin,
through the clock controller. In shift, tclk reaches the registers through
the controllers and the same trees as the fast clocks.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has its own clock controller (``dll_occ``), placed beside its
clock pin. The controller's output, ``lclk_core`` or ``fclk_core``, clocks
every register of its domain. In functional mode it passes its fast clock. In
shift it passes tclk. In capture it gives exactly the number of pulses on its
pulse-count input (``test_lclk_pulses`` or ``test_fclk_pulses``, 0, 1 or 2),
one functional period apart.

The capture sequence in one controller is:

1. scan_en falls. The controller synchronizes the fall into its own domain
   with two flip-flops on its raw fast clock.
2. It waits. The first pulse comes on the 8th raw clock edge after the
   synchronizer output falls.
3. It selects the pulse gate, opens it for the requested number of pulses,
   closes it and selects the tclk gate again.
4. When scan_en rises, the tclk gate opens and shifting resumes.

A rise of scan_en before the 7th raw clock edge after its fall cancels the
capture. A later rise, until the pulses have ended, must not happen, because
the controller has committed to the pulses behind its synchronizer and would
open the tclk gate under them. The switch between
tclk and the pulse gate takes place only while both gates are closed, so
neither mode change produces a runt pulse. Every register of the controller
runs on the raw fast clock and stays off the scan chains, because the
controller must keep running while the chains shift.

Modes
~~~~~

=======  =========  ==========================  ===============================================
Mode     test_mode  scan_en                     lclk and fclk registers are clocked by
=======  =========  ==========================  ===============================================
func     0          0                           lclk and fclk
shift    1          free, timed against tclk    tclk, through each controller
capture  1          0                           lclk and fclk through the pulse gate, at full rate
=======  =========  ==========================  ===============================================

Case analysis holds each controller's select at the pins
``u_lclk_occ.u_test_mux.u_select/Y`` and ``u_fclk_occ.u_test_mux.u_select/Y``,
at 0 in func and shift and at 1 in capture. In shift, scan_en is left free so
that its buffer tree and every shift path are timed against tclk. Every port
has a 4 ns budget against tclk in shift.

Capture is timed at full frequency in each domain, to the same targets as
func, with the controller in the clock path.

What is left untimed
~~~~~~~~~~~~~~~~~~~~

Each exception below is written into the constraint files with its reason.

* Paths between lclk, fclk and tclk are asynchronous in every mode. Every
  crossing is a Gray-coded pointer through a two-flop synchronizer
  (``dll_sync``), a queue word read only under such a pointer, a level
  through a ``dll_sync`` (``fab_dl_up`` and the cross-domain resets), or a
  static test input. The Gray-coded pointer bits and the queue words are held
  to a maximum data-path delay of 800 ps, within one fclk period, so that the
  receiving side sees at most one step of a pointer in flight.
* The fall of scan_en in capture. The controller waits before its first
  pulse (see Clock controllers), and shift mode times the scan_en tree
  against tclk, so the tree has settled before any register captures. The
  bound on scan_en into the controllers' synchronizers is 6.0 ns in shift,
  not the 4 ns of the other test ports. The port budget starts at the
  reference register's clock arrival, about 0.5 ns behind the pin, and the
  controllers stand beside their clock pins, so the scan_en tree gets 1.5 ns
  to reach them from the west end. The pulse-count inputs are bounded at
  5.3 ns for the same reasons.
* test_mode is static in each mode and is set by case analysis.
* lrst_n and frst_n are asynchronous at the pins and enter only the
  synchronizers of ``dll_reset``. They carry the test ports' 4 ns budget, and
  their way into the synchronizers is bounded at 4.8 ns with its hold left
  untimed.
* In func and capture the chain ports carry no data. Paths from ``scan_in``
  and to ``scan_out`` are bounded at 4.8 ns there, and their hold is left to
  shift mode, which times them against tclk.

Link format
-----------

Byte order
~~~~~~~~~~

A 256-bit word holds 32 bytes, and byte b is bits 8b+7 to 8b. Bytes go on the
link in increasing b. Dword k is bits 32k+31 to 32k, and dword 0 goes first.

Lane k carries bits 32k+31 to 32k of ``pipe_tx_data`` and ``pipe_rx_data``,
and bits 4k+3 to 4k of the datak buses. Byte b of a 32-byte block travels on
lane b mod 8 as byte b div 8 of that lane's word. In other words,
``pipe_tx_data[32*(b%8) + 8*(b/8) +: 8]`` is block byte b, and datak bit
4*(b%8) + b/8 marks it as a control symbol.

Tokens
~~~~~~

=======  ======  ============================================================
Symbol   Value   Use
=======  ======  ============================================================
STP      8'hFB   start of a TLP
SDP      8'h5C   start of a DLLP
END      8'hFD   end of a packet
EDB      8'hFE   end of a nullified TLP (never sent by the block)
idle     8'h00   data byte with datak low
=======  ======  ============================================================

Control symbols have their datak bit high. Every packet starts on a dword
boundary of the 32-byte block. The receiver's handling of invalid blocks, EDB
and framing errors is given in the interface description, section Receive
errors.

Framing
~~~~~~~

A TLP on the link is STP, a two-byte sequence field, the TLP bytes (a
multiple of 4), the 4-byte LCRC and END, so it takes its own length plus 8
bytes. A minimum TLP (3-dword header, no data) therefore takes 20 bytes, or 5
dwords. The sequence field is ``{4'b0000, seq[11:8]}`` followed by
``seq[7:0]``.

A DLLP is SDP, 4 content bytes, 2 CRC bytes and END, or 2 dwords.

=========  ==============================================================
DLLP       Content bytes 0 to 3
=========  ==============================================================
Ack        8'h00, 8'h00, ``{4'b0, seq[11:8]}``, ``seq[7:0]``
Nak        8'h10, 8'h00, ``{4'b0, seq[11:8]}``, ``seq[7:0]``
InitFC1    8'h40 + class, then the credit fields
InitFC2    8'hC0 + class, then the credit fields
UpdateFC   8'h80 + class, then the credit fields
=========  ==============================================================

The class code is 8'h00 for posted, 8'h10 for non-posted and 8'h20 for
completion. The credit fields are byte 1 ``{2'b00, hdr[7:2]}``, byte 2
``{hdr[1:0], 2'b00, data[11:8]}`` and byte 3 ``data[7:0]``, with an 8-bit
header field and a 12-bit data field. One data credit is 16 bytes (4 dwords).
A field of 0 in an InitFC means an infinite number of credits.

CRCs
~~~~

The LCRC is the CRC-32 that Python's ``zlib.crc32`` computes, taken over the
two sequence field bytes and then the TLP bytes, in link order. The 32-bit
result r is sent as 4 bytes, r[7:0] first. The DLLP CRC is a CRC-16 with
polynomial 16'h100B, processed in reflected order, initial value 16'hFFFF and
a final complement, over the 4 content bytes, sent low byte first. The
functions ``lcrc()`` and ``dllp_crc()`` of the reference model
(``model/dll_crc.py``) are the golden definitions, and receivers check with
the same functions. The polynomials are those of the Data Link Layer chapter.

Packet starts per block
~~~~~~~~~~~~~~~~~~~~~~~

``MAX_STARTS``, a parameter of the top, is the number of packet starts in one
32-byte block, on both sides. It can be set from 1 to 3 and is 2.

At 2, back-to-back minimum TLPs fill the link, because they need 8 / 5 = 1.6
starts per block on average. At 1 they fill 5 dwords of every 8 (5.0 dwords
per cycle in the reference model), so 2 is the smallest value that meets the transmit
rate.

Transmit
--------

Transmit queue
~~~~~~~~~~~~~~

``dll_tx_ingress`` registers each fabric beat and writes it into
``dll_tx_queue``, which holds 64 beats of 256 bits in four 64x64 register
files, written on fclk and read on lclk. The start and end markers of each
beat ride in a small register array beside the macros under the same
Gray-coded pointers. The queue keeps the fabric's order.

Decode and credit gate
~~~~~~~~~~~~~~~~~~~~~~

The framer reads one beat per lclk cycle. One stage ahead of the gate it
decodes the class, the data credits and the replay space of the next two
TLPs and registers them. ``dll_credit`` then decides up to two TLPs in one
cycle against registered counts of the partner's available credit and of the
free replay space, and updates its counters in the same cycle. The second TLP
is granted only if the first is. A TLP needs one header credit and
ceil(payload dwords / 4) data credits of its class, and
8 * ceil((TLP bytes + 6) / 8) bytes of replay space. The gate never lets the
replay buffer hold more than 16,384 bytes or 256 TLPs.

A posted TLP or completion that lacks credit holds the TLPs behind it. A
non-posted TLP that the gate does not grant, for want of credit or replay
space or because a replay runs, moves from the head of the queue into the
non-posted park, which holds 4 TLPs of up to 12 dwords each, packed. The
largest legal non-posted TLP is a 4-dword header with 8 dwords of AtomicOp
data, so 12 dwords is enough. Posted TLPs and completions then pass it, as
the ordering rules allow. Parked TLPs are offered to the gate again when
non-posted credit returns, in their own order and ahead of any non-posted TLP
still in the queue. While the park holds TLPs, a
non-posted TLP at the queue head joins the park behind them, so non-posted
TLPs keep their order.

A non-posted TLP is accepted from the fabric only when the park has room
reserved for it (``fab_tx_np_ready``, whose rule is given in the interface
description, section Transmit stream format), so every non-posted TLP in the
queue has a place in the park. Without that reservation a non-posted TLP could
wait at the queue head with the park full, and hold back the completions that
the partner needs before it returns non-posted credit. The ingress counts the
non-posted starts it has accepted and subtracts the non-posted TLPs granted,
which cross from lclk as a 3-bit Gray count.

The reservation also bounds the rate of non-posted TLPs. At most 4 are
between the fabric and the gate, and a slot is free again only after its TLP
is granted and the count has crossed back into fclk. A stream of minimum
reads alone therefore runs at about one every 4.5 cycles (0.224 reads, 1.12
framed dwords per cycle in the rate bench), far below the 8 dwords per cycle
that the requirements ask for back-to-back minimum TLPs. Read requests for
DMA at the full completion rate need about one every 8 cycles, so this
serves them.

Sequence numbers and LCRC
~~~~~~~~~~~~~~~~~~~~~~~~~

A granted TLP's sequence number is the count of TLPs granted since the link
last entered DL_Inactive, modulo 4096. The framer computes the LCRC in three
stages, still in the queue's beat alignment, before packing. A beat holds at
most two TLP pieces, so two transmit LCRC engines are enough.

Packer and lanes
~~~~~~~~~~~~~~~~

The packer places TLPs, DLLPs from ``dll_tx_dllp``, replayed TLPs and
configuration replies into the dword slots of each 32-byte block, with at
most ``MAX_STARTS`` starts. ``dll_tx_dllp`` offers Ack and Nak ahead of flow
control DLLPs, and a Nak replaces a pending Ack. A DLLP cannot enter a TLP,
so a waiting DLLP is placed right after the end of the TLP being sent, and
the TLP start that would share that block waits one cycle for each DLLP
placed ahead of it, two at most. Behind back-to-back TLPs a DLLP therefore
waits at most for the rest of one TLP (9 cycles at 256-byte payloads) and
one DLLP ahead of it. ``dll_tx_lanes`` stripes
the block into lane output registers at the pins. When nothing is due, the
lanes carry idle.

Replay
------

The replay buffer is eight 256x64 single-port macros taken as the banks of a
64-byte row, 16 KB in all. ``dll_replay`` writes every transmitted TLP as it
is sent (sequence field, TLP and LCRC) from an 8-byte aligned byte pointer.
The last 8-byte word of a TLP is padded because the macros have no write
mask. Two 128x64 register files, one for even and one for odd sequence
numbers, map each sequence number to its start pointer and length. The
parity split gives the two writes per cycle that two grants need.

An Ack reads the sequence map entry of the sequence number that it
acknowledges and frees the buffer up to that TLP's end. A Nak first does the
same, and then the block replays from the new ACKD_SEQ + 1, which the free
pointer already marks. The replay timer (default 1024 lclk cycles) starts a
replay in the same way. Ack, Nak, timer and REPLAY_NUM follow the rules of the
interface description, section Replay against new TLPs, which replace the
Data Link Layer chapter where they differ.

A replay raises replay_active, which stops the gate. The replay read waits
until every granted TLP has left the framer, because a read that starts
earlier can meet the write of a just granted TLP in one bank, as the replay
pipeline model showed. The TLPs granted just before the replay are resent by
the replay itself, so the packer discards every fresh TLP that has not
started while replay_active is high.

Each bank has its own row address and a read register beside it, and a
realignment stage follows before the packer.

Receive
-------

Deframer and LCRC check
~~~~~~~~~~~~~~~~~~~~~~~

``dll_rx_lanes`` registers each lane at its pins and destripes the block. The
deframer finds the tokens and splits up to ``MAX_STARTS`` packets per block.
A block can end one TLP and start ``MAX_STARTS`` more, so the receive side has
``MAX_STARTS`` + 1 LCRC engines. DLLPs go to ``dll_rx_dllp``, which checks
their CRC and passes Ack and Nak to the replay unit and InitFC and UpdateFC to
the credit unit.

Sequence check
~~~~~~~~~~~~~~

The sequence check in ``dll_rx_seq`` decides the fate of every TLP. It follows
the receive rules of the Data Link Layer chapter (NEXT_RCV_SEQ, duplicates
acknowledged and discarded, one Nak until a good TLP arrives). The TLPs of
one receive block are judged in link order. A bad TLP draws a Nak if
NAK_SCHEDULED is clear or an earlier TLP of the block was accepted, and is
discarded silently otherwise. NAK_SCHEDULED after the block follows its last
bad or accepted TLP, and a block gives at most one Nak. The check makes one
addition to the chapter's rules. It tracks the occupancy of the header
staging pool, counting TLPs that it has passed but that have not yet reached
the pool, and treats a TLP
that would find no staging space like one with a bad LCRC. NEXT_RCV_SEQ then
does not advance and a Nak follows, so no TLP is lost or delivered twice, and
the overflow counter records it. Because header credits are held back while
the pool is in use (see Credits), an overflow follows only when the partner
exceeds its header credits.

A TLP is committed only after its LCRC and its sequence number pass. Acks are
coalesced. The block requests an Ack for NEXT_RCV_SEQ - 1 at the latest when
the Ack coalescing timer (default 32 lclk cycles) expires after the first
unacknowledged good TLP. The Ack leaves the pins within 18 lclk cycles plus
the timer of that TLP's last symbol on an idle link, and within 28 plus the
timer behind back-to-back TLPs (interface description, section Latencies).

Staging pool and header queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dll_rx_store`` sorts good TLPs by class. Each class's header queue is two
64x64 register files side by side, 128 bits by 64 entries, written at most
once per cycle. One staging pool of 32 headers, used by all three classes,
stands in front of the header queues (see Staging pool for its size). The
credits that the block returns keep every class within the pool (see Credits).
Vendor-defined messages addressed to the block go to ``dll_config`` and never
to a queue.

Data queue and regions
~~~~~~~~~~~~~~~~~~~~~~

Payloads are stored in 4-dword units, one data credit each, in the data
queue. Its four 128x64 register files form two 128-bit halves with their own
addresses, 256 units (4 KB) in all. The queue is split into three regions.

==========  =====  ===============
Region      Units  Units per half
==========  =====  ===============
posted      96     48
non-posted  32     16
completion  128    64
==========  =====  ===============

Consecutive units of a region alternate between the halves, so two units can
be written in one cycle, and a skid of 4 entries per half absorbs two regions
that want the same half in one cycle. The simulations have filled at most 2
of them. The fclk side reads two units per cycle, one from each half, and
aligns them to its segments.

A committed TLP takes ceil(Length / 4) units of its region, the number that
the fclk side reads for it, whatever the link carried. Units that no dword
reached are skipped unwritten, and a digest or the blocks after a lost END
are never written. The room check at a TLP's first piece counts only TLPs
whose sequence number can be accepted, because the partner spends no credit
on a duplicate or on a TLP ahead of NEXT_RCV_SEQ. A Length above 124 dwords,
which the fclk side cannot count, never fits. A Length field of 0, which
means 1024 dwords in a TLP with data, counts as no payload on both sides:
such a TLP takes no unit and the fclk side reads none for it.

Gray pointers
~~~~~~~~~~~~~

Every region has a write pointer and a read pointer per half, and every header
queue has one pair. Each pointer moves by at most one step per cycle of its
own clock, so the synchronized copy in the other domain is always either the
old value or the new one. The fclk side reads at most one unit per half per
cycle. The lclk side commits a whole payload at once, so it publishes its
write pointer of each half one unit per cycle behind the commit. A 256-byte
payload (16 units) is therefore published over 8 cycles.

Each pointer counts to twice the depth it covers, so that a full half can be
told from an empty one.

====================================  =====================  ======================================
Pointer                               States                 Code of pointer value v
====================================  =====================  ======================================
header queue (64 entries)             128                    G(v), 7 bits
completion half (64 units)            128                    G(v), 7 bits
non-posted half (16 units)            32                     G(v), 5 bits
posted half (48 units)                96                     G(v + 16) XOR 7'b0011000
====================================  =====================  ======================================

G is the reflected Gray code. The posted code is the symmetric cut 16 to 111
of the 7-bit code, so the wrap from 95 to 0 changes one bit as well, and the
XOR makes pointer 0 code 0, which is the reset value on both sides.

Egress and ordering
~~~~~~~~~~~~~~~~~~~

``dll_rx_egress`` reads headers and units on fclk and sends up to two TLP
starts per beat on ``fab_rx_*``. Posted TLPs may pass non-posted TLPs and
completions. Non-posted TLPs and completions never pass an earlier posted
TLP. Order is kept within each class.

The ordering rule is kept with stamps. When the sequence check accepts a
non-posted TLP or a completion, it stamps it with the count of fabric-bound
posted TLPs accepted so far. The count includes posted TLPs still in the
staging pool and earlier ones in the same block, and leaves out configuration
messages, which never reach the fabric. The egress counts the posted TLPs it
has started on the port. It may start a waiting non-posted TLP or completion
once that count has reached the stamp. Each waiting entry has a release bit,
set when the count reaches its stamp and kept until the entry leaves, because
the count can wrap while the entry waits (its class ready low, posted traffic
flowing), and a plain comparison would then hold it forever.

Class readies
~~~~~~~~~~~~~

``fab_rx_ready`` gives one bit per class, and each bit is advance permission
for whole TLPs. The egress registers the readies and chooses the next starts
two cycles ahead of the beat, which is why the rule of the interface
description, section Receive stream format, looks back two cycles. A start
whose ready has fallen by the time of its beat is held back, and the other
classes wait behind it.

Credits
-------

The block advertises the sizes of its receive queues, so a partner that keeps
to its credits never overruns them.

==========  ==============  =================
Class       Header credits  Data credits
==========  ==============  =================
posted      64              96 (1,536 bytes)
non-posted  64              32 (512 bytes)
completion  64              128 (2,048 bytes)
==========  ==============  =================

Completions get the largest region because reads issued by the accelerator
return data at up to the link rate. The posted region holds six writes of the
maximum payload of 256 bytes. Non-posted TLPs with data are atomics, I/O and
configuration writes, of at most 32 bytes each.

In DL_Init the credit unit sends InitFC1 and then InitFC2 for each class with
these values and collects the partner's values, as the Data Link Layer chapter
describes. It raises ``fc_init_done`` when the exchange is complete, and the
link enters DL_Active. The gate checks each TLP against the partner's limits
with the modular arithmetic of the specification, and a partner's field of 0
never limits.

Credits return as the fabric side frees headers and units, which the lclk side
sees through the synchronized read pointers. A freed header credit can be held
back for a while, as described below, and data credits never are.
``dll_credit`` sends an UpdateFC for a class when that class's total of
allocated credits has changed, taking the classes in round robin. An UpdateFC
carries the total of the cycle in which it is requested and keeps it until the
DLLP builder takes it (``fc_taken``), and exactly that total is recorded as
sent. A total that changes while it waits goes out in the next UpdateFC. One
UpdateFC waits at a time, and they are not rate-limited. A class also gets
an UpdateFC with its current totals when none has been sent for it for 16
periods of 2,048 lclk cycles (30,720 to 32,768 cycles), so that an UpdateFC
lost on the link is made good within the 30 us (-0% / +50%) of the flow
control rules. It waits while another class's total has changed, but after
20 periods (40,960 cycles) it takes its turn in the round robin.
``dll_config``
reports each configuration message when it takes the message, and its credits
(one posted header, and one posted data credit if it carried data) are
returned then.
Configuration messages do not count in the ordering stamp. The egress reads
up to 4 headers and 8 data units of each class ahead of their starts on
``fab_rx``, whatever the readies, and their credits are returned then.

The receive side returns a freed header credit of a class only while that class
then holds at most 32 header credits, the number of staging entries, beyond the
headers already written into its queue. A credit beyond that is held. Every
held credit is returned as soon as the sequence check counts the staging pool
empty, so on an idle link the partner always sees the full 64 header credits of
every class. The sizes behind this rule are derived under Staging pool.

A class is sustained at the link rate only while its credit loop is shorter
than the time its data credits cover at 32 bytes per cycle. That is 48 cycles
for posted, 16 for non-posted and 64 for completion data. The loop includes
the pointer crossing, 6 cycles from the UpdateFC request to its SDP at the
pins, both PHYs and the partner's receive path up to its credit gate. The
loop has not been measured with a PHY model.

Configuration
-------------

The block is configured by posted vendor-defined messages routed by ID. A
message goes to ``dll_config`` when its Fmt/Type is 8'h72 with Length 1 or
8'h32, byte 7 holds message code 8'h7F and bytes 10 and 11 hold the block's
vendor ID (16'hFFFE, byte 10 the high byte). Byte 12 holds the opcode, byte 13
the register address (a dword index) and byte 6 the tag.

======  ===================  ======  =====================================
Access  Fmt/Type             Opcode  Reply
======  ===================  ======  =====================================
read    8'h32 or 8'h72       0       opcode 2, data dword = register value
write   8'h72                1       opcode 3, data dword = 0
======  ===================  ======  =====================================

The data dword of a read request is ignored.

The reply is a message of Fmt/Type 8'h72 with Length 1, the same tag and the
requester and target IDs swapped, 5 dwords in all. It waits in a one-TLP
buffer, needs posted credit like any TLP and gets a sequence number. The
framer takes it between two queue TLPs. A received configuration message
waits in a one-message buffer until ``dll_config`` takes it, which it does
only when its reply buffer is free, so accesses are answered one at a time, in
arrival order. A write without data or an unknown opcode is consumed without
effect and without reply, and its credits are returned. What happens to a
second message that finds the buffer full, and the registers, are given in
the interface description.

Link state
----------

``dll_link`` keeps the state of the Data Link Layer chapter.

=============  ==========================================================================
State          Entered when
=============  ==========================================================================
DL_Inactive    reset, or ``pipe_link_up`` falls in any state
DL_Init        ``pipe_link_up`` has been seen low and then high since the last entry to DL_Inactive, at least 32 lclk cycles have passed since that entry, and the receive side is empty (see Link loss without a reset)
DL_Active      the InitFC exchange of every class is complete
=============  ==========================================================================

After a reset, only a low level of ``pipe_link_up`` sampled once the reset
has ended counts, and the reset itself does not. If the PHY keeps the link
up through a reset, the link therefore stays in DL_Inactive until
``pipe_link_up`` falls and rises again. A PHY that holds ``pipe_link_up`` low
while ``pipe_link_down_req`` is high always gives that low sample, because
``pipe_link_down_req`` falls one lclk cycle after the reset ends.

The link stays in DL_Inactive for at least 32 lclk cycles, counted from its
entry or, after a reset, from the end of the reset, however short the low
level of ``pipe_link_up``. The deepest flush within it is that of the
framer, 21 cycles for a granted TLP of maximum payload behind the packer's
reserved beats, so the framer, the replay buffer, waiting Acks and Naks and
the receive pipeline of the old session are cleared before DL_Init.

On entry to DL_Inactive the sequence numbers return to the values given in
the interface description, section Resets at the ports, the replay buffer is
emptied and its TLPs are lost, and the partner's credits are cleared.
``fab_dl_up`` follows DL_Active through a register in lclk and a two-flop
synchronizer in fclk.

Link loss without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

When ``pipe_link_up`` falls with neither reset active, the block keeps what it
can deliver.

* TLPs waiting in the transmit queue and the non-posted park stay there and
  are sent after DL_Active, with new sequence numbers.
* Granted TLPs still in the framer are flushed, and they are lost with the
  TLPs in the replay buffer.
* The receive queues keep delivering committed TLPs to the fabric.
* A received TLP that is not yet committed is dropped. It counts once at
  0x08 or at 0x04, or not at all, and which of these is free.
* The link stays in DL_Inactive until every receive queue and the staging
  pool are empty and no TLP is open in the deframer, so that InitFC
  advertises only free space. The configuration message buffer is not part
  of this condition.

If the fabric holds a class ready low, the link waits for the receive
queues. TLPs that the egress has read may still wait for their ready, so the
link can come back before the fabric has taken them.

Resets
------

lrst_n and frst_n are active low and asynchronous at the pins. The scan
flip-flops have no asynchronous reset, so ``dll_reset`` synchronizes each
reset pin with two flip-flops, and every register resets synchronously. The
fclk side takes frst_n directly and lrst_n from a second synchronizer behind
the lclk one. The lclk side takes frst_n from a synchronizer behind the fclk
one, but takes lrst_n only after the fclk side has seen it. lrst_n is
synchronized into lclk, then into fclk, then back into lclk, so that
``fab_tx_ready`` is low before the read side of the transmit queue resets. Each
domain registers its combined reset before the reset tree.

A reset of either pin alone therefore resets both domains. It empties both
queues between the domains, loses every TLP in them and in the replay buffer,
returns the registers to their reset values, clears the link to DL_Inactive
and requests link down on ``pipe_link_down_req``, so that the partner
restarts too. No port accepts a transfer while the logic behind it is in
reset. The bounds on the outputs are given in the interface description,
section Resets at the ports.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low long enough for its fall to reach both domains and
for each domain then to clear its deepest pipeline. The slowest route is that
of lrst_n back into lclk:

* up to 3 cycles through the synchronizer into lclk,
* up to 3 fclk cycles through the synchronizer into fclk,
* up to 3 cycles through the return synchronizer into lclk,
* 1 cycle through the register that combines the resets,
* 8 cycles for the deepest chain of registers that clear from the stage
  before them.

The minimum length of each pin, 24 lclk cycles, covers this route with
margin. The rule is given with its conditions in the interface description,
section Resets at the ports. The testbench checks the length with each reset alone and both together, from a
random start state and at each cycle of a transfer between the clocks.

Because every reset pin reaches both domains and is held for this length,
both sides of every crossing are in reset together before either side moves
again. A side that leaves reset first sees the other side's pointer at its
reset value.

Known limits
------------

The block has these limits as built.

* A sustained stream of minimum TLPs of one class alone runs at one TLP per
  cycle only while its header credit loop is 32 cycles or shorter, because
  header credits are held back to protect the staging pool. Against a partner
  built like this block and with no PHY latency the loop of a class alone is
  about 41 cycles, so such a stream runs at about 0.78 TLPs per cycle (0.777
  for 16-byte posted writes in the rate bench), and both PHYs lower it
  further. It is never Nak'd (see Staging pool).
* Receive misses 8 dwords per cycle for a mix of two classes of minimum TLPs
  (7.29) and for 16-byte posted writes alone (6.99), with a partner built
  like this block and no PHY latency (rate bench, ``make rates``, on the RTL
  of commit 9606db1), and falls further as the
  PHYs lengthen the header credit loop. A mix of three classes keeps 8.0.
* If the partner ignores its data credits, the TLPs beyond them are Nak'd
  as if their LCRC had failed. Committed data is never overwritten.
* Transmit misses 8 dwords per cycle for minimum reads alone, which run at
  1.12 framed dwords per cycle in the same rate bench (see Decode and credit
  gate). Back-to-back
  minimum completions and posted TLPs keep 8.0.
* A non-posted start held back by its ready can hold back posted traffic
  until that ready returns (see Class readies).
* A DLLP whose SDP is in dword 7 is passed on in the next block's cycle 3.
  If it and ``MAX_STARTS`` new DLLPs all end in that block, the last one is
  lost.
* A TLP whose Length gives more payload than it carries, which the PCI
  Express format makes malformed, is committed or refused by where its last
  header or payload dword starts, wherever its LCRC and END stand. One whose
  last header or payload dword starts in the block of its STP (STP at dword
  d of the block and n header and payload dwords carried, d + n <= 8) with a
  Length above 8 dwords, or any with a Length above 124, finds no room and
  is Nak'd. One with d + n > 8 and a Length of 124 or less is judged like
  any TLP, and committed if its region has room for that Length. A replay at
  a refused position is Nak'd again, until REPLAY_NUM rolls over and
  ``pipe_retrain_req`` pulses. The condition follows from the deframer,
  which ends a TLP's last piece at the dword before its LCRC, and from the
  store, which gives a TLP whose first piece is also its last only the short
  room check of up to 8 dwords. A Length field of 0 is the next item. The
  testbench sends such TLPs at some alignments only.
* A TLP with data and a Length field of 0 is not Nak'd. It takes no payload
  space and reaches the fabric with ``fab_rx_eop_dw`` 3; what it delivers
  is undefined. No test checks the TLPs of its class behind it.
* The payload dwords that a short TLP did not carry may read unknown (X)
  on ``fab_rx_data`` in four-state simulation.

Sizes and margins
-----------------

Replay buffer
~~~~~~~~~~~~~

The replay buffer must hold everything sent during the Ack round trip, which
is both pipelines, both PHYs and the partner's Ack coalescing delay. At 32
bytes per cycle, 16 KB covers 512 cycles of TLPs of the maximum payload. A
minimum TLP takes 24 bytes of replay space, and 256 entries cover 160 cycles
of back-to-back minimum TLPs at 1.6 per cycle. The block's own share of the
round trip is 10 cycles from a grant to the STP at the pins and 5 cycles from
an Ack's last symbol to the freed space, so about 145 cycles remain for the
PHYs and the partner's Ack delay.

Credits and queues
~~~~~~~~~~~~~~~~~~

The data queue holds 4 x 128 x 64 bits, 4 KB, or 256 units of 16 bytes, which
are the 96 + 32 + 128 data credits. The header queues hold 64 entries each,
one per header credit.

Staging pool
~~~~~~~~~~~~

Back-to-back minimum TLPs arrive at 1.6 per cycle, and a header queue takes
one per cycle. A burst of the 64 TLPs that one class's credits allow arrives
in 40 cycles. A header moves from the staging pool to its class's queue about
5 cycles after its sequence check, so the queue takes one per cycle from cycle
5 and has taken about 35 by the end of the burst. The pool therefore peaks
near 64 - 35 = 29 headers, and 29 were seen in simulation.
The pool has 32 entries, which leaves a margin of 3.

While two classes have staged headers, two queues are written each cycle,
which is more than the arrival rate, so the pool grows only while a single
class has staged headers. The pool is common to the classes because only one
class at a time can fill it. A smaller pool of 24 would need a bypass that
writes a header into its queue in the cycle in which it passes the sequence
check, and that bypass is not built.

The bound holds for one burst of a full window. In a sustained stream the
fabric frees headers as fast as they are written, so the 64 credits of a class
would be split between the credit loop and the pool, and the pool would hold
about 64 minus the loop in cycles. Every loop shorter than about 32 cycles
would overflow it. The header credits that are held back (see Credits) keep
the credits of a class beyond its queue at 32 or fewer. A header counts in the
pool from its sequence check until it leaves for its queue, which is before its
queue write, so the sequence check never counts more than 32 headers of a class
that kept to its credits. A return of every held credit takes place only with
the pool empty, and it gives the partner at most one full window, which is the
burst above. A simulation that streamed minimum TLPs of each class alone for
2,000 cycles counted at most 28 entries, against 31 and repeated Naks without
the hold-back.

The hold-back costs rate only when one class streams alone. That class keeps
one TLP per cycle while its loop, from the write of a header into its queue to
the write of the header that the returned credit allows, is 32 cycles or
shorter.

======================================================  ===========
Part of the header credit loop                          lclk cycles
======================================================  ===========
header written into its queue to ``fc_request``         2
``fc_request`` to SDP at the ``pipe_tx`` pins           6
partner built like this block, UpdateFC to its gate     6
partner, grant to the last symbol at its pins           about 11
last symbol at the ``pipe_rx`` pins to the queue write  14
total, without the two PHYs                             about 39
======================================================  ===========

The rows add up to about 39 cycles, but the rate bench measures a longer
loop. Against a partner that starts a TLP with an UpdateFC's credits 16
cycles after that UpdateFC's last symbol at the ``pipe_tx`` pins, a mix of
two classes of minimum TLPs runs at 0.729 TLPs per cycle in each, so its loop
is about 44 cycles and the block's own share about 27, about 5 more than the
sum of its rows above. Where those cycles go has not been measured. With that
loop a mix of three classes needs about 23 credits of each and keeps the full
receive rate (8.0 dwords per cycle). A mix of two needs about 35 of each, so
the window of 32 holds it to 1.46 TLPs (7.29 dwords) per cycle, and 16-byte
posted writes alone run at 0.78 TLPs (6.99 dwords) per cycle. Both are
misses of the 8 dwords per cycle that the requirements ask for, and both
PHYs lengthen the loop further. The 14 cycles were measured in simulation
for a minimum read on an idle link. The testbench partner answers faster,
and a class alone ran at one TLP per cycle there.

Ack and UpdateFC turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An Ack or UpdateFC must reach the credit gate within 7 lclk cycles of its
last symbol at the pins, because the partner sizes its buffers on that
turnaround.

=====  =========================================================================================
Cycle  Where the DLLP is
=====  =========================================================================================
0      last symbol at the ``pipe_rx`` pins
1      lane input registers
2      destriped block, with the SDP positions found and registered as one-hot selects
3      DLLP selected, its CRC syndrome formed and registered, and the sequence map addressed from its sequence field
4      syndrome tested (a bad DLLP is dropped), DLLP decoded, sequence map entry registered
5      available credit or replay space updated, and the DLLP CRC error pulse sent to its counter
6      the gate decides with it
=====  =========================================================================================

The gate keeps registered per-class summaries, computed a cycle ahead for
every grant outcome, so its grant settles about 266 ps after the clock edge
(a synthesis estimate). The measured latencies of the block are given in the
interface description, section Latencies.

Timing budget
~~~~~~~~~~~~~

At 1 ns, 30 ps of uncertainty and 5% derate leave about 920 ps per lclk
cycle for logic, wire and setup. A macro's clock-to-output delay is 218 ps in
its typical-only view, which is taken as 240 ps with 10% added, so every
macro output is registered beside its macro. The wires between the lane
registers and the framer or deframer run up to 300 um and get a cycle of their
own. The LCRC takes three stages.

The ports leave 620 ps after the 350 ps input delay on the ``pipe_`` ports and
433 ps after the 375 ps on the ``fab_`` ports, so both sides are registered at
their pins.

Area
~~~~

The figures below are estimates from synthesis and placement with ideal
clocks and the macros' typical-only views. Synthesis with every module kept
apart gives the following cell counts.

==========  ========
MAX_STARTS  Cells
==========  ========
1           165,060
2           174,163
3           189,140
==========  ========

Keeping the modules apart costs cells, and a flat synthesis at MAX_STARTS 2
gives about 164,000, so the block is planned at about 165,000 cells. The
synthesis of the final RTL gives 169,673 cells. The specification's ceiling
is twice the plan, 330,000 cells, and sign-off allows 1.5 times the ceiling.
The largest units are the receive store (about 31,000 cells), the packer
(about 24,600), the receive egress (about 22,000), the five LCRC engines
(about 21,000) and the receive queue (about 17,600).

==================  =====  ===============  ==========
Macro               Count  Size (um)        Area (um2)
==================  =====  ===============  ==========
fakeregfile_64x64   10     8.36 x 28.0      2,341
fakeregfile_128x64  6      8.36 x 33.6      1,685
fakeram_256x64      8      16.72 x 42.0     5,618
total               24                      about 9,645
==================  =====  ===============  ==========

The core is 558.9 um long and 124.2 um high (460 rows), 4.5 times as long as
high. The cells, taps and macros of the MAX_STARTS 2 synthesis fill 51.8% of
it at the start of placement, and 53.7% after placement. The earlier plan of
414 um by 92 um assumed about 70,000 cells. This synthesis fixes the height,
and the length stays until RTL freeze sets it. SLVT cells are 8.9% of the
placed cells in this estimate. The final layout holds 197,062 standard cells
(28,703 um2), 6.3% of them SLVT.

Power and IR drop
~~~~~~~~~~~~~~~~~

The IR drop limit is 3% of 0.7 V, or 21 mV per rail. At full rate the macros
draw 70 mW (8 at 4 mW, 6 at 3 mW and 10 at 2 mW), and with the logic the block
should draw about 150 mW, about 210 mA per rail. The supplies therefore use a
mesh on M8 and M9 above the signal layers, M5 straps over the macros' M4
supply pins, and supply pins on M9. With the activity of the workload run at
TT, the layout of release 1.3 draws 262.2 mW, and its static drop is 2.261%
on VDD and 2.539% on VSS (its release run). The macro figures rest on their typical-only views, so the
power and the drop are estimates.

Floorplan
---------

::

   north   fab_rx_* pins ............ fclk   fab_tx_* pins
   +------------------------------------------------------------------------+
   |T| receive queues  | fclk   | transmit queue | replay banks 0 to 7      |
   |E| (5 columns)     | logic  | and seq map    | (one tier, 42 um)        |
   |S|                 |        | (3 columns)    |                          |
   |T|  receive store, deframer, LCRC check | framer, LCRC, credit, replay |
   | |  lane registers along the south edge, lane 0 west to lane 7 east    |
   +------------------------------------------------------------------------+
   south   lane 0  lane 1  lane 2  lane 3  lclk  lane 4  lane 5  lane 6  lane 7

The macros form a row along the north edge. The register files stand in two
tiers (56 um for the 64x64 and 67 um for the 128x64) and the replay banks in
one tier of 42 um. Every macro has its pins on its west edge, so macros face
each other in pairs, one of each pair mirrored, across a common channel of
about 6 um that holds their registers and hold buffers. The 128x64 register
files are the exception. Each of them stands mirrored, with its pins to the
east and a channel of its own, because the router reaches their pins on a
west edge only through the supply stripes that start inside the macro.

* The receive queues (six header and four data register files) sit under the
  ``fab_rx_`` pins at the west end, next to the test ports.
* The fclk logic (ingress and egress) sits between the receive and transmit
  queues around the fclk pin and its clock controller.
* The transmit queue and the sequence map sit under the ``fab_tx_`` pins.
* The replay banks take the east part of the row, in one tier, so that the
  replay read and realignment stay on the transmit side.
* Below the macros, the receive datapaths sit under the receive queues and the
  transmit datapaths under the replay banks.
* Lane registers run along the south edge in lane order, and the lclk clock
  controller stands beside the lclk pin between lanes 3 and 4.
* The west end holds the test ports and the root of the scan_en tree.

Signals use M1 to M7, and supplies the layers above. At most 35% of the
cells are SLVT.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each fast domain has a distribution of its own below its controller's output
(``u_lclk_occ.u_mode_mux.u_mux/Y`` and ``u_fclk_occ.u_mode_mux.u_mux/Y``),
built by the clock tree stage's script and not by a tree builder:

* The core is cut into 16 columns of 34.9 um and two rows of 62.1 um. The
  sinks of a column that holds fewer than 12 of them join the nearest full
  column.
* A balanced binary trunk runs from the controller to the middle of every
  column along the core's middle line, so that every column is reached over
  the same length. Two root buffers stand beside the controller, one for
  each half of the core, and each node that spans eight or four columns
  drives each of its halves through a buffer of its own. A buffered half
  longer than 100 um gets repeaters along it, so that no piece is longer:
  each root half, about 190 um from the controller to its eight-column
  node, has one repeater at its middle. The nets of the root halves and of
  the eight-column nodes run on M6 and M7, drawn in the kit's second width
  (0.16 um, spaced 0.072 um). Extracted from the DEF, as the sign-off
  command and the project's clock checks extract them, these wires take the
  default width's resistance, and the clock slew is held within the SDC's
  80 ps on that extraction.
* Each buffer of a four-column node feeds the row buffers of its two
  columns, at most about 52 um away, and the row buffers at each column's node feed each
  row's taps, at most 9 taps each. A tap drives at most 14 leaf buffers or
  gate copies, a leaf buffer at most 24 registers.
* Each clock gate is copied into every tap that holds its registers, one copy
  for every 12 of them, and the copy is then the leaf of those registers.
  Gated and free registers therefore sit at the same depth: controller,
  root, root repeater, eight-column node, four-column node, row buffer,
  tap, leaf.
* A domain's port registers, those on paths from or to its ports (PIPE for
  lclk, fabric for fclk), must each stand within 5% of the period of their
  mean arrival. A leaf whose port registers lead that mean by more than
  2.5% of the period at SS, in the tree stage's estimate, gets a buffer
  ahead of it, round by round up to three. Such a leaf is a lightly loaded
  one, whose edge comes early.
* Each macro clock pin has a buffer beside it, fed from the trunk node, row
  buffer or tap whose edge comes closest to the mean register arrival less
  the pin's lead, among those with room for one more load within their
  fanout. Every pin starts at a lead of 40 ps. The lead then moves
  by what the worst hold slack of the inputs that the pin clocks lacks of
  15 ps, within their setup slack and at most 90 ps.
* tclk runs from its west pin on one line of repeaters, 140 um apart, on
  the same wide M6 and M7 wires, to a split midway between both
  controllers' shift gates, so that both branches are equally long.

All buffers of the distribution are SLVT. The tree stage and every later
stage keep these cells and nets as built.

Lanes 0 and 7 land at opposite ends of the strip, while every LCRC bit and
every framing shifter output draws on the whole 256-bit word. These trees
span the length of the block, which is why the lane registers get a wire
cycle of their own.

Test
----

Every register is a scan flip-flop except 175 that stay plain flip-flops:
every register of the two clock controllers and the first stage of every
synchronizer. The controllers make the clock that shifts and captures, so
they must keep running while the chains shift. The first stage of a
synchronizer can capture a metastable value in capture mode, which no pattern
can predict, so a chain must not end on one.

There are 16 chains, 13 in lclk and 3 in fclk. Each chain stays within one
clock domain, so no lockup latch is needed. The chains are stitched by
location after a first global placement. Each one runs east along its band of
the core and back west, so that it ends at the west end beside the scan pins.
After the clock tree, each chain keeps its flip-flops but is stitched again,
grouped by the branch above each leaf of the tree and then by leaf, so that
few links join two leaves and need hold buffers in shift.
The scan flip-flop (SDFH) has only an inverted output, so the chains invert
at every stage, and a bit that passes an odd number of flip-flops arrives at
``scan_out`` inverted. The clock gates' test enable is scan_en.

Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking top-level testbench is written from this specification by
an engineer other than the RTL's author, and checks the block against the
Python reference model.

==========  ===============================================================================
Run         What it checks
==========  ===============================================================================
workload    sustained back-to-back minimum TLPs, prints ``FIGURE tx_dwords_per_cycle`` and gives the activity for power
basic       TLPs of every class and size both ways, with Acks and UpdateFCs
rx_order    ordering at the fabric with class readies held low and released
rx_stream   a burst of 64 minimum TLPs of one class with the fabric stalled and released, a partner beyond its posted header credit (Nak, overflow counter, every TLP delivered once), then 2,000 cycles of minimum TLPs of each class in turn and mixed with no Nak and no replay
rx_data     payload streams at the link rate, exact data credit return, 32 bursts with lclk stepped one cycle at a time while fclk runs ahead on capture pulses, so that no unit is read before it is written, and TLPs that carry fewer payload dwords than their Length
errors      bad LCRC, bad sequence, EDB, framing and DLLP CRC errors, staging overflow, link loss without reset, a new TLP right behind a duplicate at full data credits, TLPs beyond the data credits or with a Length above 124 dwords, one that finds no room as the second end of a block, and the counters
replay      Nak, replay timer, REPLAY_NUM rollover and ``pipe_retrain_req``, Ack and UpdateFC delay beside back-to-back 64-dword writes, TLPs granted as a Nak rewinds, and Naks at the end of a replay read
config      configuration reads and writes during traffic, and credit return
credits     credit gating, infinite credits, the non-posted park and ``fab_tx_np_ready``, and UpdateFCs lost on the link, which the periodic UpdateFC must make good within 45 us
reset_lclk  lrst_n alone in mid-traffic, an access in the first cycle after it, progress counted in capture pulses, and a reset with the link held up
reset_fclk  frst_n alone in mid-traffic and an access in the first cycle after it
reset_both  both resets at the minimum length, from a random start state
==========  ===============================================================================

The workload figure is the number of framed dwords driven onto the lanes per
lclk cycle, averaged over 1,000 cycles of back-to-back minimum TLPs with the
partner acknowledging promptly, ample credit and no DLLP due from the block.
The target is 8.0. Because of the non-posted reservation, the run uses
minimum completions, not reads.

Mutants, coverage and other simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutants of the RTL are run against the testbench from its first passing
  version, and a surviving mutant leads to a better test where a port can
  show it. On the RTL of commit 9469f1a, the testbench of commit c5b0170
  catches 26 of 30 mutants (86.7%) and 19 of 20 in the control logic
  (95.0%). Mutant 3, in the receive data skid, survives. It is argued
  unreachable, without a proof (see the integration notes, section Known
  limits).
* Coverage is collected from RTL freeze. The same RTL and testbench reach
  99.7% of lines and 99.2% of branches.
* Each clock controller is simulated alone. The simulation shows the exact
  pulse count, a pulse spacing equal to the functional period and no runt
  pulse at either mode change.
* A short four-state simulation shows that no control output is unknown after
  reset.
* A scan shift simulation shifts a pattern through every chain of the
  netlist.
* A unit test steps every Gray pointer through two wraps and checks that one
  bit changes at each step.

Protocol models
~~~~~~~~~~~~~~~

The Ack, Nak and replay rules are model-checked in Murphi before the RTL of
the replay and sequence units. One model covers the messages between two link
ends over a link that drops and corrupts packets, and the other covers the
replay pipeline cycle by cycle. The models, what they leave out and what
their writer decided are described with them in this documentation, with
the directed test that each counterexample calls for and which of those
tests are written.

Sign-off
~~~~~~~~

The design is judged at the slow and fast corners in every mode with
extracted parasitics, together with equivalence, clock-domain crossings,
electrical rules, the power grid and IR drop, DRC and LVS. The area and
outline figures in the sections above are the estimates that fixed the
floorplan, from ideal clocks and the macros' typical-only views.

Release 1.3 is commit aadb3c4. Its layout is release 1.2's RTL (merge
9606db1) with the designed clock distribution, now with a repeater on each
root half and buffers at the four-column nodes (see Clock distribution),
the port register balance, the macro feeds within the row and tap fanouts,
decap cells first in the fill and the outline fixed at RTL freeze, built
from an empty folder. It is not signed off: in its release run the
sign-off command ended SIGNOFF PASS, but the project's clock check failed
on the insertion delay, so ``make signoff`` as a whole failed. The sign-off
command and the project's checks in that run give these figures, beside
those of release 1.2 (commit 88ab0ac). The clock figures of both are timed on the
final DEF's wires with the kit's via resistances, as the sign-off command
extracts them. Release 1.2's layout was read so after its release, by the
clock checks of commit aadb3c4 on its final DEF (record "Release run of
release 1.3" in the runs); its
release run had read them on the flow's own extraction (insertion at SS
func 293.2 / 288.5 ps, capture 327.6 / 323.2 ps, shift 423.5 / 419.8 ps,
clock slew at most 69.5 ps).

=======================  =====================================  =====================================
Figure                   Release 1.2                            Release 1.3
=======================  =====================================  =====================================
setup, worst             +25.3 ps (shift at SS)                 +21.5 ps (capture at SS)
setup, func and capture  +47.1 ps at SS                         +26.1 / +21.5 ps at SS
hold, worst              +1.7 ps (shift at FF)                  +6.3 ps (shift at FF)
hold, func and capture   +8.2 ps at FF                          +13.8 ps at FF
slack items              54 of 54                               54 of 54
electrical, gatesim      19 of 19, 24 of 24                     19 of 19, 24 of 24
power (workload, TT)     262.1 mW                               262.2 mW
IR drop, VDD / VSS       2.432% / 2.344%                        2.261% / 2.539%
DRC, LVS                 pass                                   pass
clock slew               up to 124.3 ps, over 80 in every mode  at most 68.0 ps
skew                     at most 62.1 ps                        at most 64.3 ps
fclk port register skew  21.2 ps at SS                          16.8 ps at SS
insertion, func (SS)     328.6 / 316.6 ps                       355.4 / 337.8 ps
insertion, capture (SS)  362.8 / 351.2 ps                       389.7 / 372.4 ps
insertion, shift (SS)    478.0 / 466.5 ps                       504.2 / 487.6 ps
cells placed             199,077, 2,476 hold buffers            199,483, 3,127 hold buffers
die, core                563.22 x 128.52 um, 558.9 x 124.2      the same
=======================  =====================================  =====================================

Insertion delay is given as lclk / fclk. The insertion delay limit of 350
ps, which the project's clock check judges, is missed at SS in func (lclk),
capture and shift, and the misses stand open with their cause in the
sign-off configuration's pending list, as do the setup margin (+21.5 ps,
capture at SS, the fabric port input fab_tx_data[164]) and the hold in
shift at FF (+6.3 ps, a PIPE port input).
