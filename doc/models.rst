Protocol models
===============

The Ack, Nak and replay rules of the block are checked in two Murphi models
before the RTL of the replay and sequence units is written. The first model
holds the messages between two link ends. The second holds the replay unit of
one end, cycle by cycle, with its tables. A Python reference model of the
whole block, at transaction level, stands beside them and gives the figures
and cases that the testbench checks.

You run the Murphi models with ``make model``. It generates each verifier
with Rumur (Debian package ``rumur``) on one thread, compiles it with
``-O2 -mcx16`` in ``build/model/`` and fails if a verifier reports an error,
crashes or runs past 300 seconds. The target installs nothing and does not
run in CI. You run the Python checks with
``python3 -m pytest tests/model``, which takes under a second.

Link protocol model
-------------------

``model/murphi/dll_link_protocol.m`` holds a transmitter and a receiver
joined by one ordered link in each direction. The transmitter keeps
NEXT_TRANSMIT_SEQ, ACKD_SEQ, the replay buffer, REPLAY_NUM and a replay
state. The receiver keeps NEXT_RCV_SEQ, the Nak-scheduled flag and a pending
Ack for coalescing. The link can drop any TLP or DLLP in flight and can
corrupt any TLP, which the receiver then sees with a bad LCRC. The replay
timer and the Ack coalescing timer expire at any time that their state
allows, and a TLP with the expected sequence number may find the header
staging full, as described in the design review, finding R4.

================================  =====================  ==================
Size                              model                  block
================================  =====================  ==================
sequence number                   3 bits                 12 bits
outstanding TLPs (replay buffer)  3                      256
packets in flight per direction   2                      not bounded
TLP contents                      a 2-bit counter        the TLP
================================  =====================  ==================

Each TLP carries the next value of a 2-bit counter, which is enough to see a
TLP delivered twice, lost or out of order while at most three are
outstanding. The model checks the following:

* Data: every TLP is delivered exactly once and in order.
* Ownership: an entry leaves the replay buffer only after the receiver has
  taken its TLP, and the replay pointer stays inside the outstanding TLPs.
* Order and unexpected messages: an Ack or Nak that names a TLP never sent,
  or one older than ACKD_SEQ, is an error.
* Deadlock: some rule is always enabled, and from every reachable state the
  link can reach a state in which nothing is outstanding or in flight.

With a link depth of 3 the verifier ran past five minutes, so the depth is 2.
The model leaves out flow control, link down and reset, the real timer
values, DLLP framing and the packing of packets into blocks.

Replay pipeline model
---------------------

``model/murphi/dll_replay_pipeline.m`` has one rule, a clock cycle, whose
inputs are an Ack or Nak located in cycle 3 of the turnaround, up to two TLPs
offered to the credit gate and a replay timer expiry. It holds the gate's
grant pointer, one framer stage between the gate and the replay write, the
write, free and read pointers, the seq map split into an even and an odd
table, the buffer words with their banks, and the Ack path of the
specification, section Ack and UpdateFC turnaround:

=====  =======================================================================
Cycle  Step in the model
=====  =======================================================================
3      seq map addressed with the located sequence number
4      entry registered with the Ack or Nak (a read of a row written in the same cycle gives an unknown entry)
5      free pointer and ACKD_SEQ updated when the Ack makes progress
6      gate decides against the registered free pointer and ACKD_SEQ
=====  =======================================================================

A Nak or a timer expiry raises replay_active, which stops the gate from the
next cycle. The replay reads two words per cycle from the free pointer up to
the write pointer. A word is written only in a bank that is not read in the
same cycle. The partner acknowledges in order, and only TLPs that were
written.

================================  =====================  ==================
Size                              model                  block
================================  =====================  ==================
sequence number                   3 bits                 12 bits
seq map                           2 tables of 2 rows     2 tables of 128
outstanding TLPs                  4                      256
replay buffer                     4 words in 2 banks     2,048 words in 8 banks
TLP length                        1 or 2 words           3 to 35 words
writes per cycle                  2 TLPs, 2 words        2 TLPs, one beat
framer stages                     1                      4
================================  =====================  ==================

The model checks that no unacknowledged word is overwritten or freed, that
every replayed word is live and equals the word written (ownership and data),
that the replay starts at ACKD_SEQ + 1 and runs in sequence order (order), and
that from every state all TLPs can be acknowledged and the replay can end
(deadlock). It leaves out REPLAY_NUM and the retrain request, the link and
the packer, the LCRC, the read registers and realignment stage, more than one
framer stage, more than one Ack per block and DLLP CRC failures, which only
remove an input.

Results
-------

======================  ===========  ============  ======  ======
Model                   states       rules fired   time    result
======================  ===========  ============  ======  ======
link protocol           760,584      5,156,936     14 s    pass
replay pipeline         144,043      3,570,292     71 s    pass
======================  ===========  ============  ======  ======

The first pipeline model started the replay read as soon as the framer stage
was empty. It failed with a bank conflict in four cycles:

1. The gate grants TLP 0 (one word).
2. TLP 0 is written at word 0.
3. The gate grants TLP 1 (two words) and the replay timer expires in the same
   cycle, because the gate sees replay_active only from its register.
4. The replay reads word 0 while TLP 1 is written at words 1 and 2.

Every other rule below was chosen by running the model with the other choice
and reading its counterexample. Each counterexample calls for a directed test,
listed under Directed tests from the counterexamples.

Rules for the specification
---------------------------

The models pass only with these rules, which the specification must state.

#. A replay read starts only after replay_active has stopped the gate for a
   full cycle and the TLPs already granted have been written. Those TLPs are
   not sent by the packer on their own, and the replay sends them in order
   after the older ones.
#. A replay starts from the free pointer after the purge of the Nak that
   caused it. With the pointer from before the purge, an Ack that frees
   TLP 0 in the cycle of a timer expiry lets the replay send TLP 0 again after
   it was freed.
#. An Ack or Nak processed during a replay moves the read pointer up to the
   new free pointer when the free pointer passes it, so the replay never
   sends a freed TLP.
#. Cycle 5 frees replay space only when the Ack or Nak makes progress, that is
   when its sequence number minus ACKD_SEQ is between 1 and the number of
   outstanding TLPs (modulo 4096). Otherwise its seq-map entry is never used,
   because the row may belong to a newer TLP or be written in the same cycle.
   An Ack of 4095 right after link up is such a case.
#. A Nak that acknowledges every outstanding TLP, or arrives with none
   outstanding, starts no replay and does not count in REPLAY_NUM.
#. The receiver schedules an Ack of NEXT_RCV_SEQ - 1 for every duplicate TLP.
   Without it, three delivered TLPs whose Acks were lost are replayed for
   ever.
#. A TLP that finds no staging entry is treated like one with a bad LCRC,
   before NEXT_RCV_SEQ advances (design review, finding R4). Dropping it after
   the advance delivers the next TLP in its place.
#. Two TLPs written in one cycle have consecutive sequence numbers, so each
   seq-map table is written at most once per cycle. The model asserts this.

Directed tests from the counterexamples
---------------------------------------

Each test is meant to run at the ports of the block against a partner model
on the PIPE lanes. The testbench covers rules 6 and 7 (runs errors and
rx_stream). The replay unit bench covers rules 1, 3 and 4 with other stimuli:
a Nak while granted TLPs are still in the framer, an Ack during a replay,
and a stale Ack. The tests of rules 2 and 5, the timer sweep of rule 1 and
the Acks of 4095 of rule 4 are not written.

=====  ======================================================  ===========================================================
Rule   Stimulus                                                Expected outcome
=====  ======================================================  ===========================================================
1      Replay timer (register 0x03) set to 16, then to each    The replay sends every TLP from ACKD_SEQ + 1 to the last
       value up to 24, back-to-back TLPs from the fabric and   granted one, in order and with correct LCRCs. No TLP is
       no Ack from the partner                                 missing, none is sent twice in one replay, and new TLPs
                                                               follow the replay with the next sequence number.
2      One TLP outstanding, its Ack sent so that it reaches    After the Ack's cycle 5 the TLP never appears on
       cycle 5 from 4 cycles before to 4 cycles after the      pipe_tx_data again, and its replay space is returned.
       replay timer expires
3      Four TLPs outstanding, timer expiry, then an Ack of     TLPs up to the acknowledged one are not sent after the
       the second TLP while the replay is sending              Ack's cycle 5, and the others follow in order.
4      Ack 4095 and Nak 4095 after DL_Active, before any TLP,  No TLP is sent, no replay starts, and 256 TLPs can still
       and later a repeat of the Ack of TLP s after TLP        be outstanding afterwards.
       s + 256 was granted
5      One TLP outstanding, then a Nak naming it               No TLP follows on the lanes, the replay counter (register
                                                               0x07) is unchanged and the replay space is returned.
6      TLPs 0 to 2, then TLPs 1 and 2 again                    An Ack of 2 within the Ack coalescing time and no Nak.
                                                               The fabric receives TLPs 0 to 2 exactly once.
7      The partner sends more headers than its credit allows   A Nak of NEXT_RCV_SEQ - 1, the staging overflow counter
                                                               (register 0x06) counts, and every TLP reaches the fabric
                                                               exactly once after the replay.
=====  ======================================================  ===========================================================

Reference model
---------------

``model/sokolov_dll_model.py`` uses only the Python standard library and the
link CRCs of ``model/dll_crc.py``. It contains the classification and credit
need of a TLP, the framing and the packer with at most MAX_STARTS starts in a
32-byte block, lane striping, the receiver with its deframer, sequence check,
common header staging, class queues and ordering stamps, the credit gate, the
UpdateFC values with the header credit hold-back and the UpdateFC that keeps
its totals until it is taken, the transmit replay buffer with the rules above,
and Gray sequences for the data regions. The model has no link state, so it
leaves out the restart rule for ``pipe_link_up``.

The hold-back tests run a partner that sends minimum TLPs of one class as fast
as its credits allow, a fabric that takes one header per class and cycle, and
a fixed delay from an UpdateFC request to the partner's gate. That delay
stands for the whole credit loop, because the model spends no cycles between
the pins and the header queue. ``tests/model/test_model.py`` checks the
following figures:

==========================================================  ===============================================
Check                                                       result
==========================================================  ===============================================
dwords per cycle, back-to-back minimum TLPs, MAX_STARTS 1    5.0
dwords per cycle, MAX_STARTS 2 and 3                         8.0
peak staging, 64 minimum reads of one class at 1.6 a cycle   24, none lost
the same burst with 23 staging entries                       overflow and Nak
one class streamed for 2,000 cycles, loop 4, 10 or 30        1.0 TLP a cycle, peak staging 28 or less, no Nak
the same stream with every freed header credit returned      overflow and Nak
the same stream with a loop of 40                            0.93 TLP a cycle, no Nak
a partner that ignores its header credits                    overflow and Nak
Gray step, 48, 16 and 64 entries over two wraps              one bit
==========================================================  ===============================================

Note that the staging figure of 24 holds only if a header can be written into
its class queue in the cycle in which it passes the sequence check. If every
header spends a cycle in the staging first, the same burst needs 25 entries.
The block has no such bypass, so its pool has 32 entries, which is also the
model's default and the hold-back limit of both.
