Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Findings R1 to R12 come from the first review and S1 to S6 from the second,
which covered the changes that the first one caused. Every fix of these is
part of the specification, and each is covered by the testbench runs or other
checks named in the table. S7 is a later finding on the RTL as built, and its
fix changes the return of header credits.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back minimum TLPs put the end of one TLP and two starts into one
       block, which needs three receive LCRC computations, and with two engines
       the third TLP fails and is replayed forever.
     - serious
     - The receive side has ``MAX_STARTS`` + 1 LCRC engines. Transmit computes
       the LCRC before packing, in beat alignment, where two engines suffice.
     - workload, rx_stream
   * - R2
     - Posted writes with 9-dword payloads need 1.14 data queue writes per
       cycle against 1, and credits counted in beats cannot be returned
       exactly, so posted traffic stops.
     - serious
     - Payloads are stored in 4-dword units, one data credit each, in two
       independently addressed halves, with a short skid.
     - rx_data
   * - R3
     - A burst of 64 minimum reads at 1.6 per cycle overflows a four-entry
       header staging at the 11th read, and Naks repeat every ten reads.
     - serious
     - One staging pool for all three classes, reviewed at 24 headers
       (64 x 0.375) and built with 32 (see Changes after the review).
     - rx_stream
   * - R4
     - With the staging full, the store drops a TLP that the sequence check
       has already passed, so it is lost or a later TLP is delivered twice.
     - serious
     - The sequence check counts staging occupancy and treats a TLP that
       would overflow it like one with a bad LCRC.
     - errors
   * - R5
     - Configuration messages never reach the posted queue, so their credits
       never return, and after 64 of them the host can send no posted TLP.
     - serious
     - The configuration unit reports each message it takes, and its credits
       are returned then.
     - config
   * - R6
     - With the posted ready low, a completion reaches the fabric ahead of
       earlier posted writes, and the accelerator reads stale data.
     - serious
     - Non-posted TLPs and completions carry a stamp of the posted count and
       wait until the egress has sent that many posted TLPs.
     - rx_order
   * - R7
     - After a reset of one domain alone, the block restarts at sequence 0
       while the partner stays in DL_Active, and the link never recovers.
     - serious
     - ``pipe_link_down_req`` is high while either reset is active, and the
       link leaves DL_Inactive only after ``pipe_link_up`` has been low and
       then high.
     - reset_lclk, reset_fclk
   * - R8
     - One TLP start per receive beat limits the receive side to about 6
       dwords per cycle for mixed-class minimum TLPs.
     - moderate
     - The receive stream has two 4-dword segments per beat, each able to
       start a TLP with its own header.
     - rx_stream
   * - R9
     - A 48-entry region pointer wraps from 47 to 0 with three bits changing,
       so the synchronized pointer can take a wrong value.
     - moderate
     - Every pointer uses a Gray sequence that changes one bit at the wrap too.
     - unit Gray check
   * - R10
     - A 5-dword TLP fills dwords 0 to 4 of a transmit beat, and with starts
       only at dwords 0 and 4 transmit runs at 7 dwords per cycle.
     - moderate
     - A TLP may start at any even dword of a transmit beat.
     - workload, basic
   * - R11
     - The sequence map entry for an Ack was registered at the end of cycle
       5, so the gate saw freed space only in cycle 7.
     - moderate
     - The sequence map is addressed in cycle 3, while the DLLP's CRC
       syndrome is formed. The syndrome is tested in cycle 4.
     - turnaround assertion in every run, replay
   * - R12
     - The scan_en tree settles about 5.7 ns after tclk, and a capture pulse
       2 ns after its synchronized fall would meet registers still shifting.
     - moderate
     - Each clock controller gives its first pulse on the 8th raw clock edge
       after the synchronized fall, which is the written reason for leaving
       the fall untimed in capture.
     - clock-controller simulation, shift-mode timing
   * - S1
     - A data region's Gray pointer moves by two units per fclk cycle on read
       and by up to 16 at the commit of a 256-byte payload, so the other clock
       can read a false value.
     - serious
     - Each region has a pointer pair per half, and the published write
       pointer of a half advances one unit per cycle.
     - unit Gray check, rx_data
   * - S2
     - A non-posted request without credit at the queue head blocks the
       completions and posted requests behind it, which can deadlock the
       link.
     - serious
     - A non-posted park of 4 TLPs of up to 12 dwords, with
       ``fab_tx_np_ready`` reserving park room before a non-posted TLP enters
       the queue, by the rule of the interface description, section Transmit
       stream format.
     - credits
   * - S3
     - The posted count wraps while a non-posted request or completion waits
       with its ready low, and the comparison then holds it forever.
     - serious
     - Each waiting entry has a release bit, set when the count reaches its
       stamp and kept.
     - rx_order
   * - S4
     - The stamp leaves out posted requests still in the staging pool, so a
       read can pass earlier writes.
     - serious
     - The stamp counts fabric-bound posted TLPs accepted by the sequence
       check, including staged ones and earlier ones in the same block, and
       leaves out configuration messages.
     - rx_order
   * - S5
     - After a link loss without a reset, InitFC advertises receive space
       that committed TLPs still occupy, and the partner overruns it.
     - serious
     - Committed TLPs keep going to the fabric, and InitFC starts only when
       every receive queue is empty. The transmit queue is kept, the replay
       buffer's TLPs are lost with the link, and a partly received TLP is
       dropped.
     - errors
   * - S6
     - The receive stream does not say what happens to a beat whose class
       stops being ready, while ``fab_rx_valid`` has no backpressure.
     - moderate
     - Each class ready is advance permission for whole TLPs, with the rule
       of the interface description, section Receive stream format. The
       fabric takes every TLP that starts within two fclk cycles of its ready
       falling, and a start whose ready has fallen is held back.
     - rx_order
   * - S7
     - A sustained stream of short TLPs of one class, with the fabric
       draining and the credits returned promptly, fills the staging pool
       toward 64 minus the TLPs in the credit loop. A pool under about 64
       then overflows, so the block sends Naks and the partner replays again
       and again. Throughput is lost, not data, because the overflow is treated
       like a bad LCRC.
     - moderate
     - A freed header credit of a class is returned only while the class
       then holds at most 32 credits (the staging entries) beyond the headers
       in its queue, and every held credit is returned once the pool is
       empty. A class that keeps to its credits can then never stage more
       than 32 headers. A class streamed alone runs at one TLP per cycle only
       while its header credit loop is 32 cycles or shorter (specification,
       sections Credits and Staging pool).
     - rx_stream

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Change
     - Reason
     - Covered by
   * - The header staging pool has 32 entries, not 24 (R3).
     - A header moves from the staging pool to its queue about 5 cycles after
       its sequence check, so a burst of 64 minimum TLPs of one class peaks
       near 29 entries (29 in simulation). The 24 of the review would need a
       bypass that writes a header into its queue in the cycle of its
       sequence check, which is not built. The derivation is in the
       specification, section Staging pool.
     - rx_stream

Review of the header credit hold-back
-------------------------------------

This review took the requirements and the changed plan for the header credit
hold-back only, without the specification or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A configuration message takes a posted header credit, and the
       configuration unit returns it (R5), but the message is never written
       into the posted queue. The hold-back compares the posted credits
       returned with the posted queue writes, so every configuration message
       since link up stays counted as a held credit. After 32 of them the
       32-credit rule can return no posted credit, and posted credits come
       back only when the staging pool is empty. A posted stream of minimum
       TLPs then runs in bursts of 64 with a gap of about 63 cycles, well
       under the 0.78 TLPs per cycle of a class streamed alone. Completions
       with relaxed ordering may pass the waiting posted writes, and a stream
       of them at 0.5 per cycle keeps the pool from emptying, so no posted
       credit is returned for as long as it lasts.
     - serious
     - Not a fault of the RTL as built, so nothing was changed. The rule in
       ``dll_rx_queue`` never compares returns with writes. It holds at most
       32 minus the class's queue occupancy, taken from the freed headers
       alone, and ``dll_credit`` returns the credits of a configuration
       message on a count of its own. A configuration message is never
       staged, and every other accepted TLP is written into its queue. After
       40 configuration writes a stream of posted writes and completions kept
       its posted rate of 0.720 TLPs per cycle, with at most 28 posted
       credits held. The same check fails (0.484 per cycle) on a copy of the
       RTL that counts configuration messages as held.
     - directed check, not in the bench
   * - T2
     - The window of 32 keeps r TLPs per cycle in a class only while r times
       the header credit loop is at most 32. A mix of two classes of minimum
       TLPs needs 0.8 per cycle in each, so a loop of at most 40 cycles. The
       plan's loop adds up to 39 cycles before both PHYs, but the rate bench
       measures about 44 against a partner built like this block (16 cycles
       from an UpdateFC's last symbol to the TLP that uses it), so the mix
       runs at 7.29 dwords per cycle with no PHY latency, and lower with it.
       A class streamed alone with 16-byte posted writes (9 dwords on the
       link) needs 0.89 TLPs per cycle for 8 dwords per cycle, and runs at
       6.99 dwords per cycle in the same bench although its queue takes one
       header per cycle.
     - moderate
     - Open. A window of about 48 credits would cover a loop of 50 cycles
       at 0.89 TLPs per cycle, and it needs a pool of 48 entries (about
       2,500 more flip-flops) or a new proof that the pool cannot overflow.
     - rate bench (``make rates``), runs rx_two_classes and
       rx_posted_writes
   * - T3
     - An UpdateFC now keeps the fields it had at its request until
       ``fc_taken``. While transmit sends TLPs with 256-byte payloads back to
       back (about 9 cycles each), a request can wait about 9 cycles for
       ``fc_taken``, because a DLLP goes out only between two TLPs. A header
       credit freed just after the request then goes out with the next
       UpdateFC, up to about 18 cycles later instead of 9. On average this
       adds one wait of about 9 cycles to the header credit loop. The rate
       bench measures that loop at about 41 cycles for a class streamed
       alone (16-byte posted writes at 0.777 TLPs per cycle), so it becomes
       about 50, and with the window of 32 such a class falls from about
       0.78 to 0.64 TLPs per cycle.
     - moderate
     - Open. Refreshing the waiting fields and recording as sent those of
       the load cycle, one cycle before ``fc_taken``, costs about 20
       flip-flops and raised a posted stream beside back-to-back 256-byte
       transmit TLPs from 0.52 to 0.72 TLPs per cycle.
     - no test yet
