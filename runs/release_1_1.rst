Release run of release 1.1
==========================

Release 1.1 is commit 7c69acf. Its layout is the designed clock
distribution of record "Designed clock distribution" on the RTL of commit
9469f1a. The release run was one command, ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, in a clean clone of that commit
with an empty build folder and the locked limits beside it. It built the
block from synthesis to GDS at the pinned four threads (8 min 28 s), wrote
the hand-off views (2 min), ran the whole sign-off command
(``signoff run signoff/sokolov_dll.toml -j 8 --record``, 4 h 8 min) and
then ``make checks`` (7 min), 4 h 25 min (15,924 s) in all. Verdict::

  SIGNOFF PASS sokolov_dll: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``make checks`` then failed on one figure, the insertion delay in shift
mode, so the command as a whole exited with an error, as the Makefile
intends when either part fails. The miss stands in the pending list (row
``clock_insertion``) with its floor and cause, and release 1.1 is not
signed off.

The clone's synthesized netlist, its placed, clock tree and routed DEFs,
and its final DEF, netlist, SPEF and GDS are byte-identical to those of the
two builds of commit 924e9ac in record "Designed clock distribution", so
``make final`` has now given the same layout three times at four threads.
The lock check ran in the clone against the locked limits, testbench and
controller simulation, and passed with 3 of 3 items (on release 1.0 it
found nothing beside the clone to compare). The run wrote
``runs/signoff.csv`` (16 figures), which the record check of later whole
runs compares with.

Checks
------

===========  ======  ==================================================================
check        result  figure or note
===========  ======  ==================================================================
lock         PASS    3 of 3
design       PASS    14 of 14
bench        PASS    17 of 17; 8.0 dwords per cycle transmit and receive
coverage     PASS    lines 99.7%, branches 99.2%
mutants      PASS    86.7% of all (26 of 30), 95.0% of control (19 of 20); survivors 3,
                     15, 22, 23 and 112
gatesim      PASS    24 of 24
size         PASS    169,120 cells without buffers and ties, against 495,000
equiv        PASS    6 of 6, compared with scan_en = 0
rtl          PASS    279 of 124,851 compare points rest on 20,000 random cycles
structure    PASS    7 of 7
crossings    PASS    14 of 14
placement    PASS    4 of 4; 196,862 cells, 28,872.6 um2
macros       PASS    15 of 15
grid         PASS    7 of 7
routing      PASS    5 of 5; 0 of 201,373 nets open, wire length 1.85 m
power        PASS    262.3 mW (workload run, TT), 188.4 mW of it in the macros, clock 28.0 mW
ir           PASS    VDD 2.451% (17.2 mV), VSS 2.405% (16.8 mV), against 3%
drc          PASS    the deck's rules outside the 14 that stock blocks break, no marker;
                     149 of 741 windows
lvs          PASS    7 of 7
corners      PASS    14 of 14
parasitics   PASS    3 of 3
slack        PASS    54 of 54; setup +48.9 ps (func and capture at SS), hold +3.7 ps
                     (shift at FF)
clocks       PASS    21 of 21; latency 427.5 ps, skew 320.8 ps, slew 36.0 ps (TT)
electrical   PASS    19 of 19
sdc          PASS    31 of 31
constrained  PASS    26 of 26
exceptions   PASS    3 of 3; 24 exceptions over 608 endpoints
goals        PASS    die 72,385 um2 against 72,386; transmit rate 8.0
===========  ======  ==================================================================

Worst slack in ps by the slack check, setup / hold:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +48.9 / +31.0    +179.6 / +20.1   +236.7 / +6.7
shift     +151.7 / +31.0   +299.2 / +20.1   +377.3 / +3.7
capture   +48.9 / +31.0    +176.3 / +20.1   +233.7 / +6.7
========  ===============  ===============  ===============

The worst setup and hold margins are above release 1.0's (+21.4 ps setup,
capture at SS, and +2.7 ps hold, shift at FF). Cell by cell, 12 of the 18
margins are smaller than release 1.0's: hold at SS and TT in every mode (by
0.4 and 1.6 ps), setup at FF in every mode (by 1.3 to 20.3 ps), shift setup
at TT (315.1 to 299.2 ps) and hold at FF in func and capture (14.0 to
6.7 ps). The six others grew. This stands open in the pending list (row
``slack_margins``).

The worst hold path, shift at FF, runs from ``scan_en`` through two
inverters and a buffer of its fanout tree to the scan enable of a receive
egress register. Its
launch is taken at the transmit framer register that the input budget
counts from (291.3 ps), and its capture clock comes through the fclk tree
and a gate copy (349.1 ps)::

  Startpoint: scan_en (input port clocked by tclk)
  Endpoint: u_receive.u_egress.g_data_region[2].g_entry[2].unit[52]$_DFF_P_
    0.3675   data arrival time
    0.3638   data required time
    0.0037   slack (MET)

The command's clock figures are read as record "Clock figures of the
sign-off command" explains: its latency, 427.5 ps, is the mean arrival of
tclk over both trees in shift at SS (441 ps on release 1.0), and its skew,
320.8 ps, spans a controller register on the raw fclk to the latest fclk
tree register in capture.

The project's checks
--------------------

=================  ======  =====================================================
check              result  figure
=================  ======  =====================================================
outline            PASS    die 563.220 x 128.520 um, core 558.900 x 124.200 um
SLVT share         PASS    7.1% (at most 35%)
scan shift         PASS    16 chains, every bit
clock skew         FAIL    skew at most 66.7 ps; insertion over 350 ps in shift
                           at SS (431.0 / 422.6 ps)
clock slew         PASS    within the SDC's 80 ps in every mode at both corners
controller sims    PASS    pulse counts, spacing, no runt
four-state runs    PASS    RTL and final netlist
views              PASS    LEF, GDS labels, pin orders, scan description, Liberty
=================  ======  =====================================================

Against release 1.0
-------------------

Both columns come from the release runs (the sign-off command and
``make checks`` in the same clone). Insertion delay is lclk / fclk at SS.

=============================  =========================  =========================
figure                         release 1.0 (2041d2c)      release 1.1 (7c69acf)
=============================  =========================  =========================
insertion delay, func          331.5 / 340.1 ps           303.5 / 293.3 ps
insertion delay, capture       366.4 / 374.1 ps           338.5 / 327.5 ps
insertion delay, shift         479.2 / 489.8 ps           431.0 / 422.6 ps
insertion at FF, func          222.1 / 231.1 ps           208.1 / 205.4 ps
insertion at FF, capture       244.5 / 253.0 ps           230.5 / 227.3 ps
insertion at FF, shift         332.5 / 343.0 ps           293.3 / 291.9 ps
skew, worst                    51.5 ps                    66.7 ps
setup, worst                   +21.4 ps (capture, SS)     +48.9 ps (func and capture, SS)
hold, worst                    +2.7 ps (shift, FF)        +3.7 ps (shift, FF)
hold, func and capture at FF   +14.0 ps                   +6.7 ps
power (workload run, TT)       254.1 mW                   262.3 mW
IR drop, VDD / VSS             1.871% / 1.985%            2.451% / 2.405%
standard cells, placed         197,062                    196,862
cell area                      28,702.7 um2               28,872.6 um2
hold buffers                   3,725                      2,829
wire length                    1.87 m                     1.85 m
sign-off command's time        4 h 36 min                 4 h 8 min
views and checks               separate steps             in the same command
=============================  =========================  =========================

After this record and the README landed, ``.ci/run`` passed on a clean
clone of commit 9b2eb35 with an empty home folder (``make ci`` 1,452 s).

What went unchecked
-------------------

- The DRC deck ran on 149 of the die's 741 windows, as it does by default.
- The routing check held the nets with a non-default rule (the clock trunk
  and the tclk line) to the LEF's spacing, not to that rule's wider one, as
  its note says.
- The IR check is static, with ideal supplies at the 26 pin shapes of each
  rail on M9.
- Macro timing and power rest on typical-only views, so every figure that
  involves the macros is an estimate.
- The insertion delay in shift mode stays over 350 ps, about 56 ps above
  its floor of about 375 ps.

The layout picture of the release is the clock view ``designed_clock.png``
of record "Designed clock distribution", whose layout this run rebuilt byte
for byte.
