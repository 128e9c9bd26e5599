Integration notes
=================

``sokolov_dll`` is a hard block that fills its place in the strip between the
x8 PIPE PHY (south) and the accelerator fabric (north). It abuts both
neighbours, so every pin lies on the edge that faces the neighbour it talks
to, and each port is registered beside its pin. The block serves one host
port, and the second host port uses the same layout.

The ports, their timing and their behaviour are given in the interface
description, and the design in the specification. This page tells you what
you need to place, clock, reset and test the block in the chip.

Pins
----

The pin order files written with the hand-off views are the reference. The
planned order is given below.

South edge, facing the PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run from lane 0 at the west end to lane 7 at the east end, in the
PHY's lane order. Each lane's pins form one group.

======================  ==========================================================
Group, west to east     Pins, west to east
======================  ==========================================================
lanes 0 to 3            per lane k: ``pipe_tx_data[32k..32k+31]``, ``pipe_tx_datak[4k..4k+3]``, ``pipe_rx_data[32k..32k+31]``, ``pipe_rx_datak[4k..4k+3]``, ``pipe_rx_valid[k]``
centre                  ``pipe_link_up``, ``pipe_link_down_req``, ``pipe_retrain_req``, ``lrst_n``, ``lclk``
lanes 4 to 7            as lanes 0 to 3
======================  ==========================================================

North edge, facing the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive stream lies over the receive queues at the west part of the edge
and the transmit stream over the transmit queue. The fclk pin and frst_n lie
between the two groups, beside the fclk clock controller.

======================  ==========================================================
Group, west to east     Pins, west to east
======================  ==========================================================
receive stream          ``fab_rx_ready``, ``fab_rx_valid``, ``fab_rx_sop``, ``fab_rx_eop``, ``fab_rx_eop_dw``, ``fab_rx_class``, ``fab_rx_hdr``, ``fab_rx_data``
clock and status        ``fab_dl_up``, ``frst_n``, ``fclk``
transmit stream         ``fab_tx_valid``, ``fab_tx_ready``, ``fab_tx_np_ready``, ``fab_tx_sop``, ``fab_tx_sop_dw``, ``fab_tx_eop``, ``fab_tx_eop_dw``, ``fab_tx_data``
======================  ==========================================================

Every bus runs in increasing bit order from west to east. The fabric's own
pin order decides the final order within each group, and the pin order file
is regenerated when it changes.

West end, facing the test controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From south to north: ``tclk``, ``test_mode``, ``scan_en``,
``test_lclk_pulses``, ``test_fclk_pulses``, ``scan_in[0..15]`` and
``scan_out[0..15]``. The east end has no pins.

Supplies
~~~~~~~~

VDD and VSS are pins on M9, over a mesh on M8 and M9. Signals use M1 to M7,
so you can route over the block on M8 and M9 only between its supply stripes.
The block is analysed with its supply pins taken as ideal and meets an IR
drop of 3% of 0.7 V (21 mV) per rail on its own. The drop of the chip's grid
up to those pins adds to it, so the chip's share must come out of the chip's
own budget. The block draws about 150 mW at full rate, 70 mW of it in the
macros, which is an estimate from the macros' typical-only views.

Clocks
------

=====  ==========  ==========================================  =====================
Clock  Frequency   Source                                      Pin
=====  ==========  ==========================================  =====================
lclk   1.0 GHz     PIPE clock of the PHY                       south, between lanes 3 and 4
fclk   1.2 GHz     fabric PLL, asynchronous to lclk            north, between the stream groups
tclk   100 MHz     test controller, asynchronous to both       west
=====  ==========  ==========================================  =====================

The port budgets (350 ps on ``pipe_`` ports, 375 ps on ``fab_`` ports, 4 ns on
test ports) are taken at the block's clock pins. The block's own insertion
delay, up to 350 ps through its clock controller, is inside the block's
timing, and the latency of the chip's clock to the pin is yours. No path
inside the block is timed between the three clocks, so their phases are free.

Both fast clocks must run while either reset pin is low, and lclk must run
whenever you expect the block to bring the link up. tclk may stop in func.

Modes
-----

=======  =========  ========  =================================================================
Mode     test_mode  scan_en   How to enter and use it
=======  =========  ========  =================================================================
func     0          0         hold both test inputs low; tclk may stop
shift    1          1         set the pulse counts, raise scan_en, clock tclk at up to 100 MHz
capture  1          0         stop tclk low, lower scan_en, keep it low for the capture time, then raise it and resume shifting
=======  =========  ========  =================================================================

In capture each clock controller synchronizes the fall of scan_en and gives
the number of pulses set on ``test_lclk_pulses`` or ``test_fclk_pulses``
(0, 1 or 2), one functional period apart. The wait before the first pulse,
the time that scan_en must stay low and what a rise of scan_en does are given
in the interface description, section Test. Set test_mode and the pulse
counts during shift and keep them stable through the capture. Switch between
func and test modes only while scan_en is low and the block is in reset or
idle. The controllers' own registers are reset only while test_mode is low,
so after power-up keep test_mode low for a few cycles of both fast clocks
before you enter a test mode. The block's constraints hold each controller's select by case analysis
on the pins named in the specification, section Modes, and you need the same
case analysis if you time the block's netlist flat in the chip.

There are 16 chains, 13 in lclk and 3 in fclk, and every chain ends at the
west end beside the scan pins. The chains invert at every stage (the scan
flip-flop has only an inverted output), and the pattern files take that into
account. The registers of the clock controllers and the first stages of the
synchronizers are not on the chains. Hold both reset pins high in shift and
capture. The second stages of the reset synchronizers are on the chains, so
the patterns control the internal resets.

Resets
------

lrst_n and frst_n are active low and asynchronous. Either one alone resets
both clock domains, empties both queues between them, loses the TLPs held in
them and in the replay buffer, clears the link to DL_Inactive and requests
link down. Hold each pin low for the minimum length given in the interface
description, section Resets at the ports, with both clocks running. The two
pins can be asserted and released in any order and at any time relative to
each other.

The block orders its internal resets itself. The lclk side takes lrst_n only
after the fclk side has seen it (lrst_n passes into lclk, into fclk and back
into lclk), so ``fab_tx_ready`` is low before the read side of the transmit
queue resets. You do not need to sequence the pins.

While either reset is active, ``pipe_link_down_req`` asks the PHY to take the
link down. The PHY must then lower ``pipe_link_up``, and raise it again when
the link has retrained. The block restarts the link only after it has seen
``pipe_link_up`` low and then high, so that the partner restarts with it. The
fabric sees ``fab_dl_up`` fall and must treat every TLP it handed over and did
not see answered as lost. When the outputs fall and return is given in the
interface description, section Resets at the ports.

A link loss without a reset (``pipe_link_up`` falling) keeps the transmit
queue and the non-posted park, loses the TLPs already granted, and delivers
every committed receive TLP. The link comes back only after the fabric has
taken them, so if the fabric holds a class ready low, the link stays down.
The specification, section Link loss without a reset, gives the details.

Obligations of the neighbours
-----------------------------

The fabric must:

* keep a class ready high only while it has room for the TLPs that can
  still start after the ready falls (interface description, section A class
  ready falling while a TLP of it may start), because ``fab_rx_valid`` has no
  backpressure,
* accept the beats of a received TLP with gaps between them,
* start a non-posted TLP only in a beat in which ``fab_tx_np_ready`` is high,
  at most one per beat, and never send one longer than the park takes
  (interface description, section Transmit stream format),
* hold an offered beat until ``fab_tx_ready`` takes it.

The PHY must:

* take the link down while ``pipe_link_down_req`` is high,
* treat a ``pipe_retrain_req`` pulse as a request to retrain the link.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

===================  =================================================================
View                 Contents
===================  =================================================================
GDS                  the routed block, merged with the kit's cells and the macros
LEF                  outline, pins on their layers, obstructions and the M9 supply pins
Liberty              timing model of the block at the slow and the fast corner
netlist              the final scan-inserted netlist
SPEF                 extracted parasitics (the kit has one set of wire rules for both corners)
SDC                  one file per mode (func, shift, capture)
pin orders           one file each for the PHY edge, the fabric edge and the test end
===================  =================================================================

The Liberty models rest on the macros' typical-only views, with 10% added to
their clock-to-output delay, and are estimates until the macros are
characterized at both corners.

The second host port
--------------------

The second port places the same GDS. Nothing in the block depends on which
port it serves. The configuration reply takes its IDs from the request, and
both instances have the same vendor ID and register contents. Place the
second instance unmirrored, as the first. Mirroring it about the vertical
axis would reverse the lane order and move the test end to the east. Each
instance has its own clocks, resets, test ports and scan chains, and the two
share nothing.

Status
------

The block is not signed off. Its RTL is frozen, and the flow takes it to GDS
and the hand-off views. The outline is 563.22 um by 128.52 um (core 558.9 um
by 124.2 um), with the height fixed. The cell count, about 169,000 after
synthesis and 205,000 standard cells after routing, is over the
specification's ceiling (see the specification, section Area). The clock
insertion delay in capture and shift mode is over the specification's
350 ps. The power and the timing views rest on the macros' typical-only
views and are estimates. The pin order within each group may change with
the fabric's order.
