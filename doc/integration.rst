Integration notes
=================

``sokolov_dll`` is a hard block of 563.22 um by 128.52 um that fills its
place in the strip between the x8 PIPE PHY (south) and the accelerator fabric
(north). It abuts both neighbours, so every pin lies on the edge that faces
the neighbour it talks to, and every ``pipe_`` and ``fab_`` port is registered
beside its pin. The block serves one host port. The second host port places
the same layout a second time.

The ports and their behaviour are given in the interface description, and
the design in the specification. Unless a figure says otherwise, it comes
from the final layout, which is the layout of the hand-off views. It is the
RTL of commit 9469f1a built from an empty folder, up to routing with the
flow of commit e1967b1 and through the ECO rounds and the final stage with
that of commit a304477.

Placing the block
-----------------

The core is 558.9 um by 124.2 um, with a margin of 2.16 um to the outline on
every side. The height is fixed by the strip. Place the block so that the
PHY abuts its south edge and the fabric its north edge, with no channel
between them. Every signal pin is a shape 24 nm wide and 84 nm deep on the
outline, so the neighbour's matching pin must stand at the same position
along the edge.

The abstract obstructs M1 to M9 over the whole block, so the top routes no
wire across it. Signals inside the block use M1 to M7, and M8 and M9 carry
its supply mesh.

The hand-off files ``pins_phy.csv``, ``pins_fabric.csv`` and
``pins_test.csv`` give every pin with its position, layer and direction, in
order along its edge, as written from the final layout. They are the
reference for the neighbours, and the tables below only summarize them.
Positions are in um from the block's lower left corner, in its own
orientation.

South edge, facing the PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run in the PHY's lane order, from lane 0 at the west end to lane 7
at the east end. Each lane is one group of 73 pins on M5 at a pitch of
0.144 um, and the groups start 69.888 um and 69.840 um apart in turn. The
lclk pin and the PHY control pins stand between lanes 3 and 4, beside the
lclk clock controller.

=======  ===================  ===================================================================================
Group    x (um)               Pins, west to east
=======  ===================  ===================================================================================
lane k   from x(k)            ``pipe_tx_data[32k]`` to ``[32k+31]``, ``pipe_tx_datak[4k]`` to ``[4k+3]``,
                              ``pipe_rx_data[32k]`` to ``[32k+31]``, ``pipe_rx_datak[4k]`` to ``[4k+3]``,
                              ``pipe_rx_valid[k]``
centre   281.340 to 281.916   ``pipe_link_up``, ``pipe_link_down_req``, ``pipe_retrain_req``, ``lrst_n``, ``lclk``
=======  ===================  ===================================================================================

The first pin of lane k stands at x(k) = 31.884, 101.772, 171.612, 241.500,
311.340, 381.228, 451.068 and 520.956 um for k = 0 to 7.

North edge, facing the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric's pins are on M5 at a pitch of 0.144 um, in the fabric's order.
The receive stream lies over the receive queues at the west end and the
transmit stream over the transmit queue. The fclk pin stands at the middle of
the edge, beside the fclk clock controller. East of the transmit stream, over
the replay banks, the edge has no pins.

=================  ==================  =============================================================================
Group              x (um)              Pins, west to east
=================  ==================  =============================================================================
receive stream     11.100 to 86.988    ``fab_rx_valid``, ``fab_rx_ready[0..2]``, ``fab_rx_sop[0..1]``,
                                       ``fab_rx_eop[0..1]``, ``fab_rx_eop_dw[0..3]``, ``fab_rx_class[0..3]``,
                                       ``fab_rx_data[0..255]``, ``fab_rx_hdr[0..255]``
link status        87.132              ``fab_dl_up``
clock and reset    281.532, 281.676    ``frst_n``, ``fclk``
transmit stream    348.876 to 388.044  ``fab_tx_valid``, ``fab_tx_ready``, ``fab_tx_np_ready``, ``fab_tx_sop[0..1]``,
                                       ``fab_tx_sop_dw[0..3]``, ``fab_tx_eop[0..1]``, ``fab_tx_eop_dw[0..5]``,
                                       ``fab_tx_data[0..255]``
=================  ==================  =============================================================================

The order within each group is set in the floorplan script. If the fabric's
order changes, the block needs a new layout, and the fabric's hand-off file
is written again from it.

West end, facing the test controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test pins are on M4 at a pitch of 0.192 um, from y = 60.636 um
northwards: ``tclk``, ``test_mode``, ``scan_en``, ``test_lclk_pulses[0..1]``,
``test_fclk_pulses[0..1]``, and then ``scan_in[k]`` followed by
``scan_out[k]`` for each chain k from 0 to 15, ending at y = 67.932 um. The
east end has no pins.

Supplies
--------

VDD and VSS are pins on M9, each 26 vertical straps 1.6 um wide that start at
y = 2.151 um and end at y = 127.160 um (VDD) or 126.369 um (VSS). The straps
of one rail are 21.6 um apart, and the two rails alternate 10.8 um apart.

======  ================================  ======
Rail    Strap centres (um)                Straps
======  ================================  ======
VDD     18.36 + 21.6 k, k = 0 to 25       26
VSS     7.56 + 21.6 k, k = 0 to 25        26
======  ================================  ======

Connect the top's grid to these straps on M9. Because M9 is obstructed
between the straps, the top's M9 stripes over the block must lie on the same
positions.

The block meets the specification's IR drop limit of 3% of 0.7 V (21 mV) per
rail on its own, with its supply pins taken as ideal. The drop of the chip's
grid up to those pins adds to it, so the block's drop must be taken out of
the chip's budget.

=====  =================  =====================================
Rail   Drop in the block  Left to the top, of 3% at the cells
=====  =================  =====================================
VDD    2.261% (15.8 mV)   0.739% (5.2 mV)
VSS    2.539% (17.8 mV)   0.461% (3.2 mV)
=====  =================  =====================================

These figures come from the static IR drop check of the sign-off command in
the release run of release 1.3 (commit aadb3c4), at 262.2 mW (activity of
the workload run, TT), which is about 374 mA per rail. The power is an
estimate, because it takes the macros at the specification's full-rate
figures and their views are typical-only. Two instances draw about 524 mW.

Clocks
------

=====  ==========  =====================================  =======================================
Clock  Frequency   Source                                 Pin
=====  ==========  =====================================  =======================================
lclk   1.0 GHz     PIPE clock of the PHY                  south edge, x = 281.916 um, M5
fclk   1.2 GHz     fabric PLL, asynchronous to lclk       north edge, x = 281.676 um, M5
tclk   100 MHz     test controller, asynchronous to both  west end, y = 60.636 um, M4
=====  ==========  =====================================  =======================================

lclk and fclk each pass through their clock controller beside the pin and
then through a distribution of their own that reaches the whole length of
the block: root buffers beside the controller, a repeater at the middle of
each root half, a balanced trunk over 16 columns with buffers at its
eight-column and four-column nodes, row buffers, taps and leaves (see the
specification, Clock distribution). In shift, tclk runs from the west pin to
both controllers on one repeated line and then through the same
distributions. No path inside the block is timed between the three clocks,
so their phases are free. Both fast clocks must run while either reset pin
is low, in both test modes and whenever you expect the link to come up.
tclk may stop in func.

The trunk's widest wires are drawn on M6 and M7 at 0.16 um under a
non-default rule that the DEF carries. OpenROAD 26Q2 extracts them from the
DEF with the default width's resistance, about three times the drawn
width's, and the sign-off command's parasitics are that same extraction.
Every clock figure below is timed on it: the final DEF's wires extracted by
OpenROAD 26Q2 with the kit's rules and via resistances.

The insertion delay below is taken from the clock pin to the latest register
or macro clock pin of each domain, in the clock reports of the layout that
``make final`` builds for release 1.3 (commit aadb3c4), read by the
project's clock check. Skew within a domain is at most 64.3 ps (lclk) and
41.9 ps (fclk) at SS and 49.0 ps and 34.7 ps at FF. The clock slew is at
most 68.0 ps at any clock tree pin, in every mode at SS, TT and FF, against
the SDC's 80 ps.

=======  ===========  ======  ========  ========  ========
Mode     Clock (pin)  Domain  SS (ps)   TT (ps)   FF (ps)
=======  ===========  ======  ========  ========  ========
func     lclk         lclk    355.4     289.0     255.2
func     fclk         fclk    337.8     274.1     241.4
capture  lclk         lclk    389.7     315.2     277.2
capture  fclk         fclk    372.4     300.6     263.6
shift    tclk         lclk    504.2     413.5     366.8
shift    tclk         fclk    487.6     399.3     353.5
=======  ===========  ======  ========  ========  ========

The specification's limit is 350 ps. At SS, func misses it in lclk by
5.4 ps, capture by 39.7 ps and 22.4 ps, and shift by 154.2 ps and 137.6
ps, since tclk first crosses about 280 um from the west end to the
controllers. These misses are open on the sign-off pending list. The
repeaters and four-column buffers that hold the clock slew within 80 ps
on these wires cost 21 to 27 ps of it: on the same extraction (the clock
check of commit aadb3c4 on release 1.2's final DEF, record "Release run of
release 1.3" in the runs), the layout of release 1.2 reads func 328.6 / 316.6 ps and capture 362.8 / 351.2 ps at
SS, with up to 124.3 ps of clock slew.

Port timing
-----------

=====================================  ==============  =====  ==============  ==============
Ports                                  Modes           Clock  Input delay     Output delay
=====================================  ==============  =====  ==============  ==============
``pipe_*``                             func, capture   lclk   350 ps, min 0   350 ps, min 0
``fab_*``                              func, capture   fclk   375 ps, min 0   375 ps, min 0
test ports, ``lrst_n``, ``frst_n``     func, capture   tclk   4 ns, min 0     4 ns, min 0
every port                             shift           tclk   4 ns, min 0     4 ns, min 0
=====================================  ==============  =====  ==============  ==============

Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 4 fF.
The budgets count from the mean clock arrival at the block's registers of
that clock, not from the clock pin. The hand-off SDC of each mode names the
register nearest that mean, which is the reference that the block was timed
against.

The mean arrivals, from the pin to the registers of each domain, as the
sign-off command's clocks check read them in the release run of the same
layout, are these.

=======  ======  ===============  ===============
Mode     Corner  lclk (ps)        fclk (ps)
=======  ======  ===============  ===============
func     SS      287.6            284.9
func     FF      209.5            207.5
capture  SS      319.5            317.1
capture  FF      229.9            228.1
=======  ======  ===============  ===============

The neighbours must therefore meet these conditions, counted from an edge of
the clock as it reaches that reference register:

* An input must arrive at its pin no later than its input delay after the
  edge, and must not change before the edge.
* The block's outputs settle at their pins no later than one period less
  the output delay after the edge, so the neighbour has the output delay for
  its wire and its setup. They change no earlier than the edge, and the
  neighbour's hold must be met with that.

The Liberty views state the same conditions against the clock pins. Because
the clock tree lies inside the block, the arcs on the inputs carry its
insertion delay, and their hold requirements are large, about the mean
arrival above less the short path from the pin to its register. Clock the
neighbours' interface registers about one mean arrival after the block's
clock pin, or pad their outputs, so that hold is met. The Liberty views are
written from the func constraints. In capture the clocks reach the registers
about 32 ps (SS) and 20 ps (FF) later than in func, so time capture with the
hand-off SDC of that mode, or add that much to the input hold requirements.

Modes
-----

=======  =========  ========  ===============================================
Mode     test_mode  scan_en   Registers of lclk and fclk are clocked by
=======  =========  ========  ===============================================
func     0          0         lclk and fclk
shift    1          1         tclk, through each controller
capture  1          0         lclk and fclk pulses from each controller
=======  =========  ========  ===============================================

The block's constraints hold each controller's select by case analysis on
``u_lclk_occ.u_test_mux.u_select/Y`` and ``u_fclk_occ.u_test_mux.u_select/Y``
(0 in func and shift, 1 in capture). You need the same case analysis if you
time the block's netlist flat in the chip, and the hand-off SDC carries it.

The controllers' own registers reset synchronously while test_mode is low.
After power-up, keep test_mode low for at least two cycles of both fast
clocks before you raise it. Switch between func and the test modes only while
scan_en is low and the block is in reset or idle.

Resets
------

lrst_n and frst_n are active low and asynchronous. Either one alone resets
both clock domains. It empties both queues between them, loses the TLPs held
in them and in the replay buffer, clears the link to DL_Inactive and requests
link down. The block orders its internal resets itself, so the two pins can
be asserted and released in any order and at any time relative to each
other.

Bring the block up as follows:

1. Start lclk and fclk, and hold test_mode and scan_en low.
2. Hold both reset pins low for at least 24 lclk cycles (24 ns, about 29
   fclk cycles) with both clocks running. The same minimum holds for each
   pin asserted alone at any later time.
3. Release the pins. ``pipe_link_down_req`` falls within 12 lclk cycles
   after both pins are high, and ``fab_tx_ready`` rises no earlier than 3
   fclk cycles after.
4. The PHY lowers and then raises ``pipe_link_up`` when the link has
   trained. The block leaves DL_Inactive only after it has sampled
   ``pipe_link_up`` low and then high after the reset, so that the partner
   restarts with it, and no earlier than 32 lclk cycles after the reset
   ended. ``fab_dl_up`` rises when the InitFC exchange is
   complete.

The 24 cycles cover the slowest route, that of lrst_n into lclk, through
fclk and back into lclk, and then the deepest pipeline that clears from the
stage before it (specification, section Minimum reset length). The bounds on
every output during and after a reset are given in the interface
description, section Resets at the ports.

A fall of ``pipe_link_up`` without a reset keeps the transmit queue and the
non-posted park, loses the TLPs already granted, and delivers every
committed receive TLP. The link waits for the receive queues, so if the
fabric holds a class ready low, the link stays down. TLPs that the egress has
read may still wait for their ready, so the link can come back before the
fabric has taken them (specification, section Link loss without a reset).
The link stays in DL_Inactive for at least 32 lclk cycles however short the
loss, and ``pipe_tx`` is idle within 8 lclk cycles after the fall.

Hold both reset pins high in shift and capture. The second stages of the
reset synchronizers lie on the scan chains, so the patterns control the
internal resets.

Test
----

Scan chains
~~~~~~~~~~~

The block has 16 chains, each within one clock domain, so no lockup latch is
needed. Every chain ends at the west end beside its scan pins. The scan
flip-flop has only an inverted output, so each stage inverts and a chain
with an odd number of flip-flops inverts as a whole. The hand-off file
``scan_chains.csv``, written from the scan-inserted netlist, gives each
chain's first and last flip-flop.

=======  ======  ======  =======
Chains   Domain  Length  Inverts
=======  ======  ======  =======
0 to 11  lclk    2,504   no
12       lclk    2,499   yes
13, 14   fclk    2,552   no
15       fclk    2,551   yes
=======  ======  ======  =======

The registers of the two clock controllers and the first stage of every
synchronizer, 175 flip-flops in all, are not on the chains. A load takes
2,552 tclk cycles, or 25.5 us at 100 MHz.

Shift and capture
~~~~~~~~~~~~~~~~~

1. With both reset pins high and both fast clocks running at their
   functional rate, raise test_mode and set ``test_lclk_pulses`` and
   ``test_fclk_pulses`` to 0, 1 or 2 pulses. The value 3 is reserved.
2. Raise scan_en and clock tclk at up to 100 MHz for at least 2,552 cycles
   to load the chains. Every test input, scan_en included, must meet its
   4 ns budget against tclk.
3. Lower scan_en. The tclk gate in each controller closes at the next low
   phase of tclk, so tclk may keep running. Each controller synchronizes the
   fall into its raw clock with two flip-flops, waits 8 cycles of that clock
   and then gives the requested pulses one functional period apart. The first
   pulse comes on the 10th edge of the raw clock after the fall of scan_en at
   the pin.
4. Keep scan_en low for at least 2 tclk periods (20 ns), so that the pulses
   finish. A rise of scan_en before the 7th raw clock edge after its fall
   cancels the capture. A later rise, until the pulses have ended, must not
   happen.
5. Raise scan_en and shift the result out while the next pattern shifts in.

Keep test_mode and the pulse counts stable from before scan_en falls until it
rises again. The wait of 8 raw cycles is longer than the scan_en tree, which
shift mode times against tclk, and it is the written reason for leaving the
fall of scan_en untimed in capture. The bound on scan_en into the
controllers' synchronizers is 6.0 ns, and on the pulse counts 5.3 ns, both
counted with the 4 ns outside the block.

Obligations of the neighbours
-----------------------------

The fabric must:

* keep a class ready high only while it has room for the TLPs that can
  still start after the ready falls (interface description, section A class
  ready falling while a TLP of it may start), because ``fab_rx_valid`` has no
  backpressure,
* accept the beats of a received TLP with gaps between them,
* start a non-posted TLP only in a beat in which ``fab_tx_np_ready`` is high,
  at most one per beat, and no longer than 12 dwords with its header
  (interface description, section Transmit stream format),
* hold an offered beat until ``fab_tx_ready`` takes it.

The PHY must:

* take the link down while ``pipe_link_down_req`` is high,
* treat a ``pipe_retrain_req`` pulse as a request to retrain the link,
* supply lclk whenever either reset pin is low or the link is expected up.

The second host port
--------------------

The second port places the same GDS and uses the same views. Nothing in the
block depends on which port it serves. The configuration reply takes its IDs
from the request, and both instances have the same vendor ID and register
reset values.

* Place both instances in the orientation of the hand-off views (R0, or N
  in DEF). The pin files, the supply strap positions and every figure on
  this page hold for that orientation only. Mirroring about the vertical axis would put
  lane 0 at the east end, so it fits only a PHY whose lanes are mirrored too,
  and it would move the test end east and the VDD and VSS straps to
  4.86 + 21.6 k and 15.66 + 21.6 k. A mirrored instance has not been
  checked.
* If the top's M9 grid has one pitch over both instances, place their
  origins a whole multiple of 21.6 um apart in x, so that both sets of
  supply straps fall on it.
* Give each instance its own lclk from its own PHY, and its own fclk net to
  its north pin. Both fclk nets may come from the one fabric PLL, since
  nothing is timed between the instances.
* Give each instance its own lrst_n and frst_n. A reset of either pin takes
  that port's link down, so one reset pin for both instances would restart
  both links together.
* tclk, test_mode, scan_en and the two pulse counts can come from one test
  controller to both instances, since each instance times them only against
  tclk within its 4 ns budgets. The top must then carry tclk to both west
  ends within its own skew budget.
* Give each instance its own ``scan_in[0..15]`` and ``scan_out[0..15]``. If
  you join the chains of both instances at the top, count the inversion of
  chains 12 and 15 and put a lockup latch between the instances, whose tclk
  trees are separate.

Hand-off views
--------------

``make views`` builds every view from a clean checkout, from the final
layout.

===================  =================================================================
View                 Contents
===================  =================================================================
GDS                  the routed block, merged with the kit's cells and the macros
LEF                  outline, signal pins on M4 and M5, VDD and VSS straps on M9, and obstructions over the whole block on M1 to M9
Liberty              timing model of the block in func at the slow, typical and fast corner
netlist              the final scan-inserted netlist
SPEF                 extracted parasitics, one file per corner, identical because the kit has one set of extraction rules
SDC                  one flattened file per mode (func, shift, capture), with each exception's written reason and the reference register of each clock's port budgets
pin orders           ``pins_phy.csv``, ``pins_fabric.csv`` and ``pins_test.csv``
scan description     ``scan_chains.csv``
===================  =================================================================

The Liberty views leave out the exceptions that end inside the block, and
their constraints leave out the input driver, because the top times its own.
They are tighter than the block's own timing, never looser. They rest on the
macros' typical-only views, with 10% added to the macro delays, and are
estimates until the macros are characterized at every corner.

Known limits
------------

Release 1.3 (commit aadb3c4) is not signed off. In its release run the
sign-off command ended SIGNOFF PASS, but the project's clock check failed
on the insertion delay, so ``make signoff`` as a whole failed. It meets
setup (worst +21.5 ps, capture at SS; +26.1 ps in func) and hold (worst +6.3 ps, shift at FF) in every mode at SS, TT and FF,
its electrical, power, IR drop, DRC and LVS checks pass, and the gate-level
tests pass on the synthesized and the final netlist, every test at every
seed. The insertion delay misses the specification's limit at SS in func
(lclk), capture and shift, which the project's own clock check judges, and
stands open. The limits below apply to the block as built.

* The insertion delay at SS is over the specification's 350 ps in func in
  lclk (355.4 ps; fclk 337.8 ps meets), in capture (389.7 ps and 372.4 ps)
  and in shift (504.2 ps and 487.6 ps), timed on the DEF's wires (see
  Clocks). At TT and FF, func and capture meet it.
* The clock slew is at most 68.0 ps on the DEF's wires, against the SDC's
  80 ps, with OpenROAD 26Q2 giving the trunk's widened wires the default
  width's resistance as it reads the DEF (see Clocks).
* Hold inside the block is +6.3 ps in shift at FF, at the port input
  ``pipe_rx_data[239]``, and +13.8 ps in func and capture. Flat timing at
  the top can read hold inside a block a few ps worse than the block alone,
  because the parasitics at the block edge and the top's clock arrival
  differ. Time shift hold at FF flat, with the block's netlist and SPEF,
  before tape-out.
* The macros have typical-only views, so the Liberty views, the power and
  every macro timing figure are estimates.
* A sustained stream of minimum TLPs of one class alone runs at about 0.78
  TLPs per cycle against a partner built like this block with no PHY
  latency, because freed header credits are held back while the staging pool
  is in use. Both PHYs' latency lowers it further.
* Review row T2 is open. Against a partner built like this block and with no
  PHY latency (rate bench, ``make rates``, on the RTL of commit 9606db1), a
  mix of two classes of minimum TLPs runs at 7.29 dwords per
  cycle and a class of 16-byte posted writes alone at 6.99, against 8. Both
  PHYs' latency lowers both figures further. A mix of three classes keeps
  8.0.
* Review row T3 is open. While the block transmits TLPs of 256-byte
  payloads back to back, an UpdateFC can wait about 9 cycles, and a class
  streamed alone then falls from about 0.78 to about 0.64 TLPs per cycle
  (arithmetic in the review table, not a bench run).
* A stream of minimum reads alone runs at 1.12 framed dwords per cycle
  (about one read every 4.5 cycles, same rate bench), against the 8 that back-to-back minimum
  TLPs are to keep, because of the non-posted reservation behind
  ``fab_tx_np_ready``. A non-posted start held back by its ready holds back
  posted traffic until the ready returns.
* If the partner ignores its data credits, the TLPs beyond them are Nak'd
  as if their LCRC had failed. Committed data is never overwritten.
* A DLLP whose SDP is in dword 7 is handled with the next block. If it and
  ``MAX_STARTS`` new DLLPs all end in that block, the last one is lost.
* In the last mutant run the testbench caught 26 of 30 mutants, and 19 of 20
  in the control logic. Mutant 3, which inverts a bit of the region recorded
  with a unit in the receive data skid, survives. That region holds back the
  publication of its region's write pointer while the unit waits in the
  skid. The rx_data run steps lclk one cycle at a time while fclk runs
  ahead on capture pulses, and fails when the hold is lost for every lane,
  but the mutant inverts the bit for one lane alone (lane 4 into half 0),
  and no run puts a unit there. The payload of a TLP in the second slot of a
  block starts at dword 5 or later, behind the first TLP's LCRC, END, STP,
  sequence number and header, so the mutant is taken as unreachable. That
  argument has not been proved. Mutants 15, 22
  and 23 survive as well. Mutant 15 changes a bound in the non-posted park,
  whose reachable cases a sweep in the credits run covers, and 22 and 23
  change clock structures (the lclk controller's test mux and the write
  clock of a sequence map macro). In the control logic, mutant 112 survives.
  It changes the deframer's split of a third TLP end in one block, which
  only zero-length TLPs can give.
