Routed layout of the frozen RTL
===============================

This run builds the frozen RTL (commit 93ccd6d) with the fixes that the
first whole sign-off run called for (see the record of that run): the new
bounds on scan_en and the pulse counts, repeaters on the macro clock feeds,
five-row grid stacks, a buffer at every port, slew margin at routing, and
the two ECO rounds, shift first and the functional mode last. It is the
layout that ``make final views`` builds from commit 9521a2d (eight threads,
about seven minutes from the synthesized netlist). Its timing comes from the
router's extraction, read by ``make final-timing`` in one session a mode
with both corners loaded, and the project's own checks ran on it
(``make checks``). The sign-off command ran whole on this layout later; the
record "Whole sign-off run on the frozen layout" gives its results. A run of its DRC and routing checks alone
(``signoff run`` with ``--only drc,routing`` and ``-D flow`` naming its folder)
was stopped unfinished, since together with the whole run on the first
layout it took the machine's memory to its limit. Power and IR drop ran
alone to the end (see below).

Timing on the router's extraction, worst slack in ps:

========  ======  ========  ========
mode      corner  setup     hold
========  ======  ========  ========
func      SS      +57.4     +22.8
func      FF      +243.2    +7.1
capture   SS      +57.4     +22.8
capture   FF      +240.1    +7.1
shift     SS      +173.8    +22.8
shift     FF      +405.8    +7.1
========  ======  ========  ========

The shift round first read 95 hold misses (worst -52 ps, at the first flops
of the chains) and -118 ps of setup, and mended both with 2,346 hold buffers
and some sizing. The functional round then read +57 ps of
setup and +7 ps of hold and had nothing left to repair. In the run before
this one the rounds went the other way, and the shift round's padding of
the fabric inputs cost fab_tx_valid 219 ps of functional setup.

============================  ===========================  ============================
figure                        first routed run             this run
============================  ===========================  ============================
standard cells (no fill)      203,835                      204,971
hold buffers, all stages      about 11,000                 11,241
wire length, vias             1.75 m, 2.35 million         1.76 m, 2.34 million
detailed route markers        0                            0
worst clock tree pin slew SS  181.5 ps                     66.1 ps
skew, flops of one domain     47.3 ps                      55.2 ps
============================  ===========================  ============================

Project checks
--------------

==================  ========  ===============================================
check               result    figure
==================  ========  ===============================================
scan shift          PASS      16 chains, every bit
SLVT share          PASS      5.9%
outline             PASS      core 558.9 x 124.2 um (4.500), 51.8% start
clock skew          PASS      at most 55.2 ps
insertion delay     FAIL      see below
clock slew          PASS      at most 66.1 ps against the SDC's 80 ps
occ-sim, xprop-sim  PASS
four-state, final   PASS
==================  ========  ===============================================

Insertion delay from the clock pin to the flops, in ps, against 350:

========  ======  ========  ========
mode      corner  lclk      fclk
========  ======  ========  ========
func      SS      313.8     331.4
capture   SS      348.2     365.5
shift     SS      542.1     532.8
shift     FF      351.6     350.8
========  ======  ========  ========

In capture the pulse gate and the test mux stand ahead of the mode mux, so
the fclk tree misses by 15.5 ps. In shift tclk enters at the west end and
crosses about 280 um to the controllers before their trees start. Three
attempts went into the trees (low-threshold muxes and gates in the
controllers, one buffer at each clock pin in place of three levels, gates
copied out to the leaves), which took the functional insertion from about
415 ps to 314 to 331 ps. The shift and capture misses stay listed.

The via definitions of this layout's grid show M6 landings of 0.51 um
(five rows of cuts), within the deck's 0.64 um, but the deck itself has not
run on it. Power and IR drop were run alone on this layout
(``--only power,ir``): 259 mW, and VSS drops 2.39%, but VDD drops 3.37%
against 3%, at the receive header queue's macro::

  FAIL  ir  1 of 2 items passed
        fail drop/VDD: 3.3709 % (at most 3), 23.6 mV at
        u_receive.u_queue.g_hdr[2].g_macro[0].u_sram.u_macro (72.94, 112.224)

The first run's stacks of 14 rows gave 2.30%. The fix of the M6 rule thus
cost the IR target, and the stacks need more cuts in parallel (a denser M8
mesh, or several five-row stacks a crossing) before both hold. That change
is not made or tried.

.. image:: routed_frozen.png
   :width: 100%

The picture shows the routed block without the supply nets and fill.
