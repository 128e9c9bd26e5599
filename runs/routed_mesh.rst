Routed layout with the 5.4 um M8 mesh
=====================================

Three changes to the flow after the whole run on the frozen layout, each
built from the frozen RTL on the layout of the change before, and judged on
its own layout:

1. Commit a6be759 halves the M8 mesh pitch to 5.4 um, so that each
   crossing with M5 has twice the five-row stacks.
2. Commit 3c6e516 stands the first repeater of each macro clock feed at its
   tree buffer, so that the tree's own net carries no feed wire.
3. Commits 971f7c6 and e5a8b0b change the timing ECO: a shift round at the
   fast corner alone, which keeps the port buffers as they are, a last round
   in capture mode, and 10 ps of setup margin in every round. This is the
   flow of commit 7d6e713, and the layout in the picture.

The layouts were built in steps, floorplan to placement at four threads,
clock trees and routing at six, and the ECO rounds and the final stage at
four. The router repeats a run exactly only at a fixed thread count, so
``make final`` at one count may give a layout that differs in detail.

The sign-off command ran whole on the layout of step 2 (commit 0cb9dbe);
its result is at the end. On the layout of step 3 its slack check ran alone
(``--only slack -D flow=...``), and then its power, IR and DRC checks
together, beside the router's extraction and the project's checks: all
pass, power 259 mW, VDD 1.79% and VSS 1.76%, and the deck (149 of 741
windows) breaks no judged rule.

IR drop and the deck
--------------------

Power and IR drop alone on the layout of step 1 (``signoff run`` with
``--only power,ir``), 258.6 mW::

  PASS  ir  drop/VDD: 1.7959 % (at most 3), 12.6 mV at macro_clock_buffer_28_4
            drop/VSS: 1.8456 % (at most 3), 12.9 mV at clkbuf_leaf_30__041913_

The frozen layout's 3.37% came from the receive header queue's macro, whose
supply pins now see twice the stacks. The DRC deck (``--only drc``) found
nothing on the same layout, and the electrical check nothing but its stale
pending row. Steps 2 and 3 leave the grid as it is.

Clock slew
----------

On the layout of step 1 four pins of the lclk tree reached 82.2 ps at SS
against the SDC's 80 ps: clkbuf_5_10__f__041914_ drove a tree net that also
carried the wires to five macro clock feeds. With the first repeater at the
tree buffer the worst pin is 71.1 ps (clkbuf_leaf_20__041914_/A), and the
project's slew check passes in every mode at both corners.

Timing
------

Timing each corner in a router session of its own showed that a session
with both corners loaded gives its fast view the slow delays. On the layout
of step 1 the fast corner alone read -16.7 ps of hold in shift, where the
sign-off command read -17.1 ps (``--only slack``, scan_en into the scan
enable pins of 90 flops), and the session with both corners +5.5 ps. The
ECO had repaired hold at FF against those figures.

Worst slack in ps on the router's extraction, each mode and corner in a
session of its own (``make final-timing``):

========  ======  =================  =================
mode      corner  step 2             step 3
========  ======  =================  =================
func      SS      +2.8 / +22.6       +17.2 / +31.7
func      FF      +210.2 / +7.1      +221.3 / +14.1
capture   SS      -8.9 / +22.6       +3.7 / +31.7
capture   FF      +208.7 / +7.1      +219.8 / +14.1
shift     SS      +198.8 / +22.6     +27.6 / +31.7
shift     FF      +440.6 / -7.8      +440.5 / +9.0
========  ======  =================  =================

Each cell gives setup / hold. On the layout of step 2 capture at SS misses
on fab_tx_valid into u_transmit.u_ingress.queue_sop[1], whose register sits
on an early branch of the fclk tree (286 ps against the reference's 362 ps)
behind six hold buffers that the shift round laid for its other loads;
shift at FF misses on fab_rx_ready[0] into u_receive.u_egress.ready_sampled[0].

The sign-off command's slack check alone on the layout of step 3 passes
all 54 items, in every mode at SS, TT and FF (5,811 s at two jobs). Worst
slack in ps, setup / hold:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +12.6 / +31.6    +146.8 / +20.0   +217.6 / +12.5
shift     +46.9 / +31.6    +340.2 / +20.0   +421.1 / +12.5
capture   +6.8 / +31.6     +142.9 / +20.0   +215.3 / +12.5
========  ===============  ===============  ===============

The worst setup path is fab_tx_data[40] into
u_transmit.u_ingress.queue_data[40] (capture and func at SS), and the worst
hold path ends at a write data pin of a transmit queue macro
(u_transmit.u_queue.g_bank[1].u_ram.u_macro/wdata_in[43]), whose timing
view is typical only. The only failing item was the pending row for slack,
which this run showed to be stale; the row is gone.

Two tries came before step 3. With the fast shift round alone (hold margin
5 ps) shift at FF read -0.8 ps and capture at SS -10.4 ps. Adding the
capture round and a 12 ps hold margin left shift at -0.8 ps: the fast round
had mended fab_rx_ready[0] by slowing its port buffer, and the functional
round, which sees no true fast corner, sized that buffer up again for its
other loads. Keeping the port buffers in the fast round moves the repair to
the loads, and the last try's capture at SS (+1.9 ps in the round, -5.2 ps
after fill and the final extraction) set the 10 ps setup margin.

The fast round lays 4,268 hold buffers. Shift setup at SS falls from
+198.8 ps to +27.6 ps; the worst path of step 3 is scan_en into the fclk
controller's synchronizer under its 6,000 ps bound (1,420 ps from the port),
whose way shares the scan_en tree that the fast round padded for hold at the
scan enable pins. The path of step 2 was not read.

============================  ===========================  ============================
figure                        step 2                       step 3
============================  ===========================  ============================
standard cells (no fill)      205,280                      209,304
cell area                     29,323 um2                   29,559 um2
hold buffers, all stages      11,759                       15,783
wire length                   1.75 m                       1.75 m
detailed route markers        0                            0
============================  ===========================  ============================

Project checks on the layout of step 3
--------------------------------------

``make checks`` on the layout of step 3:

==================  ========  ===============================================
check               result    figure
==================  ========  ===============================================
outline             PASS      core 558.9 x 124.2 um (4.500), 51.8% start
SLVT share          PASS      6.5%
scan shift          PASS      16 chains, every bit
clock skew          PASS      at most 63.3 ps
insertion delay     FAIL      see below
clock slew          PASS      at most 71.1 ps against the SDC's 80 ps
occ-sim, xprop-sim  PASS
four-state, final   PASS
==================  ========  ===============================================

Insertion delay from the clock pin to the flops, in ps, against 350:

========  ======  ========  ========
mode      corner  lclk      fclk
========  ======  ========  ========
func      SS      333.8     331.8
capture   SS      368.6     365.9
shift     SS      531.6     530.5
shift     FF      345.7     350.7
========  ======  ========  ========

The misses are those of the frozen layout, for the same reasons: the pulse
gate and the test mux ahead of the tree in capture, and tclk's way from the
west end to the controllers in shift.

.. image:: routed_mesh.png
   :width: 100%

The picture shows the routed block of step 3 without the supply nets and
fill.

Whole sign-off run on the layout of step 2
------------------------------------------

``signoff run signoff/sokolov_dll.toml -j 8 --record`` on the layout of
step 2, from a checkout of commit 0cb9dbe, with the pending rows of that
commit, ran every check in func, shift and capture at SS, TT and FF and
came to its end after 5 h 1 min. Verdict::

  SIGNOFF OPEN sokolov_dll (not signed off): 25 passed; open: gatesim,
  size, slack; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

Every check that failed stood in the pending list.

==========  =======  ====================================================
check       result   figure or cause
==========  =======  ====================================================
lock        PASS
size        OPEN     168,410 cells, buffers and ties aside (pending)
design      PASS
structure   PASS
bench       PASS
coverage    PASS     lines 99.7%, branches 99.2%
equiv       PASS
mutants     PASS
gatesim     OPEN     reset_lclk at every seed (pending)
drc         PASS     149 of 741 windows, no judged rule broken
rtl         PASS
placement   PASS
power       PASS     258.9 mW
grid        PASS
electrical  PASS     19 of 19
parasitics  PASS
slack       OPEN     hold in shift at FF -2.0 ps (12 endpoints), setup in
                     capture at SS -4.5 ps (2 endpoints) (pending)
corners     PASS
ir          PASS     VDD 1.79%, VSS 1.76%
lvs         PASS
macros      PASS
crossings   PASS
exceptions  PASS
constrained PASS
clocks      PASS
sdc         PASS
routing     PASS
==========  =======  ====================================================

Worst slack in ps, setup / hold:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +0.2 / +22.1     +132.9 / +12.2   +207.0 / +6.9
shift     +195.0 / +22.1   +340.2 / +12.2   +420.6 / -2.0
capture   -4.5 / +22.1     +128.7 / +12.2   +204.4 / +6.9
========  ===============  ===============  ===============

The two slack misses are those that the router's single-corner extraction
read on this layout (-7.8 ps and -8.9 ps there): hold at FF on
fab_tx_data[81] into u_transmit.u_ingress.queue_data[81], and setup on
fab_tx_valid into u_transmit.u_ingress.queue_sop[1]. Step 3 mends both, as
the slack check alone shows above. The pending row for slack named only the
hold miss; since a row covers its whole check, the command listed the setup
miss under it too.

The figures that ``--record`` wrote (runs/signoff.csv) are not committed:
the record check holds a later run within 2% of them, and the layout of
step 3 already differs by more than that in setup slack.
