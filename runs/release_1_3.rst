Release run of release 1.3
==========================

Release 1.3 is commit aadb3c4. Its RTL, testbench and constraints are
release 1.2's; the clock distribution and the project's clock checks
changed:

- The clock tree stage buffers the trunk at its four-column nodes as well
  as at the root and the eight-column nodes, and puts a repeater on every
  buffered half longer than 100 um (commit 0cce2b1). Each root half, about
  190 um from the controller to its eight-column node, now runs in two
  pieces of about 96 um, and each row buffer is fed from at most about
  52 um.
- The project's clock checks time the trees at SS, TT and FF on the final
  DEF's wires, extracted by OpenROAD 26Q2 with the kit's rules and each cut
  layer given the kit's via resistance (commits 0e609a3 and aadb3c4), in
  place of the flow's own extraction.

The run was one command, ``make signoff THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record``, in a clean clone of commit aadb3c4 with an empty
build folder and the locked limits beside it. It built the block from
synthesis to GDS at four threads (14 min 16 s), wrote the hand-off views
(3 min), ran the whole sign-off command (``signoff run
signoff/sokolov_dll.toml -j 8 --record``, 2 h 11 min) and then ``make
checks`` (15 min), 2 h 43 min in all. Verdict::

  SIGNOFF PASS sokolov_dll: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``make checks`` then failed on one check, the clock skew check's insertion
delay, now in func (lclk) and capture at SS as well as in shift, so the
command as a whole exited with an error (status 2), as the Makefile
intends when either part fails. The misses stand in the pending list (row
``clock_insertion``), and release 1.3 is not signed off. The clock slew
check passed in every mode at SS, TT and FF. The lock check passed 3 of 3 items. The run wrote
``runs/signoff.csv`` (16 figures), which the record check of later whole
runs compares with. ``make hold-buffers`` in the clone after the run
counted 3,127 hold buffers in the final layout (2,476 on release 1.2).

A ``make final`` at four threads in the working checkout, run before and
beside the release run, gave the same synthesized netlist, final netlist,
final DEF and GDS byte for byte. ``.ci/run`` passed on a clean clone of
commit 06d59ac (a later commit that changes documents, comments, the
pending list and an unused make variable) with an empty home folder while
the release run went on (``make ci`` 1,999 s), and again on a clean clone
of commit c0335db, alone on the machine (``make ci`` 2,369 s).

Commit 314ecbf changes the documents and these records alone: it says that
no release so far is signed off, since each release run's ``make checks``
failed on the insertion delay. On it, ``signoff run
signoff/sokolov_dll.toml --only design,lock`` with its own output folder
passed 14 of 14 and 3 of 3 items (sign-off command version 1.6d), and
``.ci/run`` passed on a clean clone with an empty home folder (``make ci``
2,255 s). No layout run and no ``make signoff`` ran on it; its layout is
that of commit aadb3c4.

Clock slew on the DEF's wires
-----------------------------

The SDC limits the slew on clock paths to 80 ps (``set_max_transition
-clock_path``). Release 1.2's own run judged it on the flow's extraction,
which gives the trunk's widened M6 and M7 wires their drawn width (0.16 um)
and the vias no resistance, and read at most 69.5 ps. Extracted from the
final DEF by OpenROAD 26Q2, as the sign-off command's parasitics are, those
wires take the default width's resistance: the net from the west lclk root
buffer to its eight-column node read 2,708 ohm in the sign-off command's
parasitics of release 1.2's layout, its vias included, against 802 ohm
on the flow's extraction. Timed so, with the kit's via resistances, the layout of
release 1.2 has clock tree pins over the limit in every mode at every
corner. The table gives, for each mode and corner, the worst clock tree pin
and the number of pins over 80 ps, read by the project's slew check after
its change (``make check-clock-slew`` with ``FINAL_DEF`` pointed at release
1.2's final DEF), beside the same figures for release 1.3.

========  ======  ================================  ====  =====================  ====
mode      corner  release 1.2 (88ab0ac), worst      over  release 1.3, worst     over
========  ======  ================================  ====  =====================  ====
func      SS      120.4 ps lclk_trunk_0_7_west/A    34    68.0 ps fclk_tap_2_1_7  0
func      TT      119.7 ps lclk_trunk_0_7_west/A    31    65.9 ps fclk_tap_2_1_7  0
func      FF      124.3 ps fclk_row_0_1_0/A         32    67.7 ps fclk_tap_2_1_7  0
shift     SS      120.4 ps lclk_trunk_0_7_west/A    34    68.0 ps fclk_tap_2_1_7  0
shift     TT      119.7 ps lclk_trunk_0_7_west/A    31    65.9 ps fclk_tap_2_1_7  0
shift     FF      124.3 ps fclk_row_0_1_0/A         32    67.7 ps fclk_tap_2_1_7  0
capture   SS      120.4 ps lclk_trunk_0_7_west/A    34    68.0 ps fclk_tap_2_1_7  0
capture   TT      119.7 ps lclk_trunk_0_7_west/A    31    65.9 ps fclk_tap_2_1_7  0
capture   FF      124.3 ps fclk_row_0_1_0/A         32    67.7 ps fclk_tap_2_1_7  0
========  ======  ================================  ====  =====================  ====

On release 1.2 the pins over the limit were the inputs of the eight-column
node buffers at the end of each root half and the row buffers farthest
from their node, up to 120 um away; its tclk line's repeaters read at most
65.2 ps. On release 1.3 the worst pin is an fclk tap fed by a row buffer
with 9 taps. The check fails on release 1.2's DEF, as it must, and passes
on release 1.3's. Without the via resistances, the same extraction read
111.8 ps on release 1.2 and 61.6 ps on release 1.3.

The sign-off command's electrical check passed 19 of 19 items on both
layouts; its parasitics of release 1.3 equal the project's extraction but
for the date line.

Insertion delay
---------------

Insertion delay in ps, lclk / fclk, from the clock pin to the latest
register or macro clock pin, by the project's clock check on the DEF's
wires; release 1.2's layout read by the same check:

========  ======  ====================  ====================
mode      corner  release 1.2           release 1.3
========  ======  ====================  ====================
func      SS      328.6 / 316.6         355.4 / 337.8
func      TT      271.9 / 262.4         289.0 / 274.1
func      FF      243.9 / 235.3         255.2 / 241.4
capture   SS      362.8 / 351.2         389.7 / 372.4
capture   TT      298.2 / 288.9         315.2 / 300.6
capture   FF      265.9 / 257.5         277.2 / 263.6
shift     SS      478.0 / 466.5         504.2 / 487.6
shift     TT      397.1 / 387.8         413.5 / 399.3
shift     FF      356.1 / 347.6         366.8 / 353.5
========  ======  ====================  ====================

The specification's limit is 350 ps. On the DEF's wires release 1.2's
layout already missed it in capture at SS (362.8 / 351.2 ps), where its
release run had read 327.6 / 323.2 ps on the flow's extraction. The
repeater and the four-column buffers add 21 to 27 ps at SS, so release 1.3
misses in func at SS in lclk by 5.4 ps and in capture at SS by 39.7 and
22.4 ps, beside shift. The worst func path at SS, to a packer register
behind a clock gate copy, passes the pin buffer and the controller's mode
mux (69.6 ps), the root buffer and its repeater (67.2 ps), the eight- and
four-column nodes (92.4 ps), a row buffer (46.2 ps), a tap (49.9 ps) and
the gate copy (41.5 ps). All misses stand in row ``clock_insertion``.
Skew at SS is at most 64.3 ps (lclk) and 41.9 ps (fclk), against 61.7 and
62.1 ps for release 1.2 on the same extraction.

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
size         PASS    171,519 cells without buffers and ties (171,978 synthesized)
equiv        PASS    6 of 6, compared with scan_en = 0
rtl          PASS    7 of 7; 283 of 125,196 compare points rest on 20,000 random cycles
structure    PASS    7 of 7
crossings    PASS    14 of 14
placement    PASS    4 of 4; 199,483 cells, 29,113.0 um2
macros       PASS    15 of 15
grid         PASS    7 of 7
routing      PASS    5 of 5; 0 of 203,857 nets open, wire length 1.90 m
power        PASS    262.2 mW (workload run, TT), 188.4 mW of it in the macros, clock 28.0 mW
ir           PASS    VDD 2.261% (15.8 mV), VSS 2.539% (17.8 mV), against 3%
drc          PASS    GDS equals the database; the deck's rules outside the 14 that stock
                     blocks break, no marker; 149 of 741 windows
lvs          PASS    7 of 7
corners      PASS    14 of 14
parasitics   PASS    3 of 3
slack        PASS    54 of 54; setup +21.5 ps (capture at SS), hold +6.3 ps (shift at FF)
clocks       PASS    21 of 21; fclk port registers 16.8 ps from their mean at SS against
                     41.65, lclk 21.3 ps against 50; latency 449.4 ps, skew 338.4 ps,
                     slew 33.6 ps (TT)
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
func      +26.1 / +32.8    +156.7 / +20.9   +217.1 / +13.8
shift     +185.3 / +32.8   +325.0 / +20.9   +397.7 / +6.3
capture   +21.5 / +32.8    +153.3 / +20.9   +213.8 / +13.8
========  ===============  ===============  ===============

The worst setup path, capture at SS (+26.1 ps in func), runs from the
fabric port input ``fab_tx_data[164]`` into
``u_transmit.u_ingress.queue_data[164]``; in shift at SS the worst is now
``lrst_n`` into the first stage of the lclk reset synchronizer (+185.3 ps,
against +25.3 ps on release 1.2 on ``scan_en``). The worst hold path,
shift at FF, is the port input ``pipe_rx_data[239]`` into its lane
register ``u_receive.u_lanes.lane_data[239]``, +6.3 ps (+1.7 ps on
release 1.2). The cause of these moves was not looked into beyond the
paths named.

The project's checks
--------------------

=================  ======  =====================================================
check              result  figure
=================  ======  =====================================================
outline            PASS    die 563.220 x 128.520 um, core 558.900 x 124.200 um,
                           52.2% start
SLVT share         PASS    7.4% (at most 35%)
scan shift         PASS    16 chains, every bit
clock skew         FAIL    skew at most 64.3 ps; insertion over 350 ps at SS in
                           func (lclk 355.4 ps), capture (389.7 / 372.4 ps) and
                           shift (504.2 / 487.6 ps), and in shift at TT and FF
clock slew         PASS    at most 68.0 ps against the SDC's 80 ps, every mode
                           at SS, TT and FF
controller sims    PASS    pulse counts, spacing, no runt
four-state runs    PASS    RTL and final netlist
views              PASS    LEF, GDS labels, pin orders, scan description, Liberty
=================  ======  =====================================================

.. image:: release_1_3_clock.png
   :width: 100%

The picture shows the layout of release 1.3 with its clock nets alone,
drawn from the release run's final DEF by the clock view of
``flow/picture.tcl`` (the recipe of ``make picture``) and shrunk to 64
colours.

What went unchecked
-------------------

- The design was not changed to win back the insertion delay that the
  repeaters cost; no other distribution was laid out.
- The flow's own timing stages still extract the trunk at its drawn width
  and without via resistance; only the project's clock checks and the
  sign-off command time the DEF's wires.
- The DRC deck ran on 149 of the die's 741 windows, as it does by default.
  Its markers fall in 14 rules that stock blocks break (71,846 markers).
  GATE.S.1, whose 11 markers on release 1.2 lay on one filler cell, has
  none here; the other 14 rules are those of release 1.2.
- The routing check held the nets with a non-default rule to the LEF's
  spacing, not to that rule's wider one, as its note says.
- The IR check is static, with ideal supplies at the 26 pin shapes of each
  rail on M9.
- Macro timing and power rest on typical-only views, so every figure that
  involves the macros is an estimate.
- The rate bench was not run on this commit; its RTL is the one that
  ``make rates`` measured in record "Receive store mends, port register
  balance and decap fill".
