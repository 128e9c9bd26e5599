Release run of release 1.0
==========================

Release 1.0 is commit 2041d2c. The release run judged its layout from a
clean clone of that commit. The sign-off command ran whole with the command
line of ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
(``signoff run signoff/sokolov_dll.toml -j 8 --record``) and took 4 h 36 min
(16,577 s). ``make views`` and ``make checks`` ran in the same clone while it
ran, and took 619 s. Verdict::

  SIGNOFF PASS sokolov_dll: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

The project's checks pass except the clock check, which fails on the
insertion delay of capture and shift mode alone. That miss stands in the
pending list with its best figure and cause, and release 1.0 is not signed
off.

The build folder of the clone held a copy of the final layout, which
``make final`` had built from an empty folder with the same layout scripts
(record "Clock distribution, scan order and hold buffers"). To show that it
is the layout that the release commit builds, ``make final`` ran again from
an empty folder in a second clone of 2041d2c at the pinned four threads and
took 644 s. Its synthesized netlist, its placed, clock tree and routed DEFs,
and its final DEF, netlist, SPEF and GDS are byte-identical to the judged
ones.

The lock check found no locked limits beside the clone to compare, so it had
nothing to judge there. It ran alone in the working checkout, whose sign-off
configuration and limits equal those of the release commit, and passed with
2 of 2 items. The run wrote ``runs/signoff.csv`` (16 figures), which the
record check compares with later whole runs.

Checks
------

===========  ======  ==================================================================
check        result  figure or note
===========  ======  ==================================================================
design       PASS    14 of 14
bench        PASS    17 of 17; 8.0 dwords per cycle transmit and receive
coverage     PASS    lines 99.7%, branches 99.2%
mutants      PASS    86.7% of all (26 of 30), 95.0% of control (19 of 20); survivors 3,
                     15, 22, 23 and 112
gatesim      PASS    24 of 24, every test at every seed, synthesized and final netlist
size         PASS    169,120 cells without buffers and ties, against 495,000
equiv        PASS    compared with scan_en = 0
rtl          PASS    275 of 124,851 compare points rest on 20,000 random cycles
structure    PASS    7 of 7
crossings    PASS    14 of 14
placement    PASS    4 of 4
macros       PASS    15 of 15
grid         PASS    7 of 7
routing      PASS    5 of 5; wire length 1.87 m
power        PASS    254.1 mW (workload run, TT), 188.4 mW of it in the macros
ir           PASS    VDD 1.871% (13.1 mV), VSS 1.985% (13.9 mV), against 3%
drc          PASS    the deck's 258 rules, no marker; 149 of 741 windows
lvs          PASS    7 of 7
corners      PASS    14 of 14
parasitics   PASS    3 of 3
slack        PASS    54 of 54; setup +21.4 ps (capture at SS), hold +2.7 ps (shift at FF)
clocks       PASS    21 of 21
electrical   PASS    19 of 19
sdc          PASS    31 of 31
constrained  PASS    26 of 26
exceptions   PASS    3 of 3; 24 exceptions over 608 endpoints
goals        PASS    die 72,385 um2 against 72,386; transmit rate 8.0
===========  ======  ==================================================================

Worst slack in ps, as the command read it:

========  ========  ========  ========  ========  ========  ========
mode      SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
========  ========  ========  ========  ========  ========  ========
func      +29.0     +31.4     +163.9    +21.7     +238.6    +14.0
shift     +84.8     +31.4     +315.1    +21.7     +397.6    +2.7
capture   +21.4     +31.4     +160.5    +21.7     +235.0    +14.0
========  ========  ========  ========  ========  ========  ========

The worst hold path, shift at FF, runs from the input ``fab_tx_data[120]``
through its port buffer and two hold buffers into the transmit ingress
queue::

  Startpoint: fab_tx_data[120] (input port clocked by tclk)
  Endpoint: u_transmit.u_ingress.queue_data[120]$_DFF_P_
    0.3650   data arrival time
    0.3623   data required time
    0.0027   slack (MET)

The project's checks
--------------------

=================  ======  =====================================================
check              result  figure
=================  ======  =====================================================
outline            PASS    die 563.220 x 128.520 um, core 558.900 x 124.200 um
SLVT share         PASS    6.3% (at most 35%)
scan shift         PASS    16 chains, every bit
clock skew         FAIL    skew at most 51.5 ps; insertion over 350 ps in capture
                           and shift at SS
clock slew         PASS    at most 77.7 ps, within the SDC's 80 ps
controller sims    PASS    pulse counts, spacing, no runt
four-state runs    PASS    RTL and final netlist
views              PASS    LEF, GDS labels, pin orders, scan description, Liberty
=================  ======  =====================================================

Insertion delay at SS, pin to the latest register or macro clock pin, in ps
(lclk / fclk): func 331.5 / 340.1, capture 366.4 / 374.1, shift 479.2 /
489.8. At FF: func 222.1 / 231.1, capture 244.5 / 253.0, shift 332.5 /
343.0. The command's own clock figures (latency 441 ps, skew 326 ps, slew
40.6 ps) use its own definitions and were not compared with these.

What went unchecked
-------------------

- The lock was not compared in the clone itself (see above).
- ``make signoff`` did not run as one command: the sign-off command and the
  views and checks ran as separate steps of the same clone.
- The DRC deck ran on 149 of the die's 741 windows, as it does by default.
- Macro timing and power rest on typical-only views, so every figure that
  involves the macros is an estimate.
- The one testbench change after the release (commit 06f03b8, the rx_data
  run's stepped lclk bursts) was judged by the command's bench, coverage,
  mutants and gatesim checks alone, not by a whole run. They passed with the
  same figures (17 of 17, 99.7% and 99.2%, 26 of 30 and 19 of 20, 24 of 24).

The layout pictures of the release are those of the final layout,
``final_clock.png`` and ``final_routed.png``.
