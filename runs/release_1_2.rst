Release run of release 1.2
==========================

Release 1.2 is commit 88ab0ac. Its layout is the mended RTL (frozen at
commit f8dba4b, merged by commit 9606db1) with the flow of record "Receive
store mends, port register balance and decap fill" and one change more:
each clock row buffer drives at most 9 taps (commit 88ab0ac), since at 10
one fclk tap read 80.1 ps of clock slew against the SDC's 80 ps. The
release run was one command, ``make signoff THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record``, in a clean clone of that commit with an empty
build folder and the locked limits beside it. It built the block from
synthesis to GDS at four threads (14 min 49 s), wrote the hand-off views
(3 min), ran the whole sign-off command (``signoff run
signoff/sokolov_dll.toml -j 8 --record``, 2 h 24 min) and then ``make
checks`` (10 min), 2 h 53 min in all. Verdict::

  SIGNOFF PASS sokolov_dll: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``make checks`` then failed on one figure, the insertion delay in shift
mode, as on release 1.1, so the command as a whole exited with an error,
as the Makefile intends when either part fails. The miss stands in the
pending list (row ``clock_insertion``), and release 1.2 is not signed off.

``make hold-buffers`` in the clone after the run counted 2,476 hold
buffers in the final layout. A ``make final`` at four threads in the working checkout of the same
commit, run beside the release run, gave the same synthesized netlist and
the same final DEF byte for byte. The lock check passed 3 of 3 items
against the locked limits, testbench and controller simulation. The run
wrote ``runs/signoff.csv`` (16 figures), which the record check of later
whole runs compares with.

The sign-off command took 2 h 24 min against 4 h 8 min for release 1.1:
with decap cells first in the fill, its database is small enough that it
ran three timing sessions side by side, and the three timing audits at SS
ran side by side for about an hour.

Checks
------

===========  ======  ==================================================================
check        result  figure or note
===========  ======  ==================================================================
lock         PASS    3 of 3
design       PASS    14 of 14
bench        PASS    17 of 17; 8.0 dwords per cycle transmit and receive
coverage     PASS    lines 99.7% (2,944 of 2,952), branches 99.1% (1,021 of 1,030)
mutants      PASS    86.7% of all (26 of 30), 100% of control (20 of 20); survivors 3,
                     15, 22 and 23
gatesim      PASS    24 of 24
size         PASS    171,519 cells without buffers and ties, against 495,000
equiv        PASS    6 of 6, compared with scan_en = 0
rtl          PASS    281 of 125,196 compare points rest on 20,000 random cycles
structure    PASS    7 of 7
crossings    PASS    14 of 14
placement    PASS    4 of 4; 199,077 cells, 29,030.5 um2
macros       PASS    15 of 15
grid         PASS    7 of 7
routing      PASS    5 of 5; 0 of 203,439 nets open, wire length 1.89 m
power        PASS    262.1 mW (workload run, TT), 188.4 mW of it in the macros, clock 28.0 mW
ir           PASS    VDD 2.432% (17.0 mV), VSS 2.344% (16.4 mV), against 3%
drc          PASS    GDS equals the database; the deck's rules outside the 15 that stock
                     blocks break, no marker; 149 of 741 windows
lvs          PASS    7 of 7
corners      PASS    14 of 14
parasitics   PASS    3 of 3
slack        PASS    54 of 54; setup +25.3 ps (shift at SS), hold +1.7 ps (shift at FF)
clocks       PASS    21 of 21; fclk port registers 21.2 ps from their mean at SS against
                     41.65, lclk 21.5 ps against 50; latency 426.0 ps, skew 312.1 ps,
                     slew 34.6 ps (TT)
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
func      +47.1 / +32.6    +213.5 / +20.6   +261.2 / +8.2
shift     +25.3 / +32.6    +342.7 / +20.6   +409.2 / +1.7
capture   +47.1 / +32.6    +211.2 / +20.6   +257.9 / +8.2
========  ===============  ===============  ===============

The worst setup path, shift at SS, runs from the port input ``scan_en``
to the first stage of the lclk controller's scan enable synchronizer
(``u_lclk_occ.u_scan_en_sync.first_stage``); in func and capture at SS the
worst is a receive queue read pointer into a macro's read address
(``u_receive.u_queue.data_read_pointer[3]`` to ``raddr_in[5]`` of
``g_half[0].g_macro[0]``). The worst hold path, shift at FF, is the port
input ``pipe_rx_data[117]`` into its lane register
``u_receive.u_lanes.lane_data[117]``, +1.7 ps (+3.7 ps on release 1.1).
Hold in func and capture at FF is +8.2 ps (+6.7 ps on release 1.1).

The clocks check judged the port register skew that had failed on the
layout of commit 7c4a843 (47.1 ps at SS against 41.65 ps): the earliest
fclk port register, ``u_transmit.u_ingress.queue_sop[1]``, now stands
21.2 ps ahead of their mean at SS, within limit in every mode and corner.
The clock tree stage had put in five buffers over two rounds for it (a
third found no leaf to move), the gate copies of column 11 first leading
the fclk port registers' mean by 40.2 ps, then 24.6 ps, and at the end
16.5 ps in its own estimate.

The project's checks
--------------------

=================  ======  =====================================================
check              result  figure
=================  ======  =====================================================
outline            PASS    die 563.220 x 128.520 um, core 558.900 x 124.200 um,
                           52.2% start
SLVT share         PASS    6.9% (at most 35%)
scan shift         PASS    16 chains, every bit
clock skew         FAIL    skew at most 56.2 ps; insertion over 350 ps in shift
                           at SS (423.5 / 419.8 ps)
clock slew         PASS    at most 69.5 ps against the SDC's 80 ps, every mode
                           at both corners
controller sims    PASS    pulse counts, spacing, no runt
four-state runs    PASS    RTL and final netlist
views              PASS    LEF, GDS labels, pin orders, scan description, Liberty
=================  ======  =====================================================

After this record, the README and the documents landed, ``.ci/run``
passed on a clean clone of commit af596a7 with an empty home folder
(``make ci`` 2,178 s).

Against release 1.1
-------------------

Both columns come from the release runs (the sign-off command and
``make checks`` in the same clone). Insertion delay is lclk / fclk at SS.

=============================  =================================  =========================
figure                         release 1.1 (7c69acf)              release 1.2 (88ab0ac)
=============================  =================================  =========================
insertion delay, func          303.5 / 293.3 ps                   293.2 / 288.5 ps
insertion delay, capture       338.5 / 327.5 ps                   327.6 / 323.2 ps
insertion delay, shift         431.0 / 422.6 ps                   423.5 / 419.8 ps
insertion at FF, func          208.1 / 205.4 ps                   202.1 / 199.9 ps
skew, worst                    66.7 ps                            56.2 ps
clock slew, worst              within 80 ps                       69.5 ps
setup, worst                   +48.9 ps (func and capture, SS)    +25.3 ps (shift, SS)
setup, func and capture at SS  +48.9 ps                           +47.1 ps
hold, worst                    +3.7 ps (shift, FF)                +1.7 ps (shift, FF)
hold, func and capture at FF   +6.7 ps                            +8.2 ps
power (workload run, TT)       262.3 mW                           262.1 mW
IR drop, VDD / VSS             2.451% / 2.405%                    2.432% / 2.344%
synthesized cells              169,649                            171,978
standard cells, placed         196,862                            199,077
cell area                      28,872.6 um2                       29,030.5 um2
hold buffers                   2,829                              2,476
wire length                    1.85 m                             1.89 m
sign-off command's time        4 h 8 min                          2 h 24 min
=============================  =================================  =========================

.. image:: release_1_2_clock.png
   :width: 100%

The picture shows the layout of release 1.2 with its clock nets alone,
drawn from the release run's final DEF by the clock view of
``flow/picture.tcl`` (the recipe of ``make picture``) and shrunk to 64
colours.

What went unchecked
-------------------

- The DRC deck ran on 149 of the die's 741 windows, as it does by default.
  Its markers fall in 15 rules that stock blocks break, against 14 on
  release 1.1; which rule is new was not looked into.
- The routing check held the nets with a non-default rule to the LEF's
  spacing, not to that rule's wider one, as its note says.
- The IR check is static, with ideal supplies at the 26 pin shapes of each
  rail on M9.
- Macro timing and power rest on typical-only views, so every figure that
  involves the macros is an estimate.
- The insertion delay in shift mode stays over 350 ps (row
  ``clock_insertion``).
- Hold in shift at FF is +1.7 ps at a port input, below the 4 to 6 ps by
  which flat timing at the top can read hold inside a block worse than the
  block alone; the integration notes ask the top to time it flat.
- The rate bench was not run on this commit; its RTL is the one that
  ``make rates`` measured in record "Receive store mends, port register
  balance and decap fill".
