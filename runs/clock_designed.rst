Designed clock distribution
===========================

This record covers the clock distribution that ``flow/cts.tcl`` and
``flow/clock_tree.tcl`` build in place of the tree builder, on the frozen RTL
of commit 9469f1a, and the layout that ``make final`` builds with it from an
empty folder at four threads (flow of commit 924e9ac). Two builds from
empty folders gave the same synthesis netlist and the same DEF, netlist,
SPEF and GDS, byte for byte.

Budget and floor
----------------

The latest path of each mode at SS on the final layout, in ps, lclk / fclk,
from ``make clock-levels`` on its extraction, with the constraints' 5% late
derate. Each entry is the stage's delay, wire included.

=============================================  ===============  ===============  ===============
stage                                          func             capture          shift
=============================================  ===============  ===============  ===============
port to the first cell (not counted)           13.2 / 12.4      13.2 / 12.4      10.8 / 10.8
pin buffer (BUFx12f)                           26.6 / 24.6      26.6 / 24.6      --
tclk line, three BUFx24 over 331 um            --               --               120.3 / 120.1
controller: mode mux                           31.1 / 30.1      --               --
controller: pulse or shift gate, two muxes     --               66.1 / 64.3      65.0 / 63.8
level 1, root buffer (192 um wide net)         50.7 / 47.9      50.7 / 47.9      50.7 / 47.9
level 2, node of eight columns                 59.8 / 56.2      59.8 / 56.2      59.8 / 56.2
level 3, row buffer                            52.3 / 55.2      52.3 / 55.2      52.3 / 55.2
level 4, tap                                   40.8 / 42.8      40.8 / 42.8      40.8 / 42.8
level 5, leaf (a gate copy, ICGx5)             42.3 / 36.6      42.3 / 36.6      42.3 / 36.6
insertion delay                                303.5 / 293.3    338.5 / 327.5    431.0 / 422.6
=============================================  ===============  ===============  ===============

The latest register is the same in every mode:
u_receive.u_store.g_entry[11].stamp[7] for lclk, at the west end of the
receive store, and u_receive.u_egress.g_data_region[2].g_entry[7].unit[2]
for fclk. Below the controller the lclk tree takes 245.9 ps and the fclk
tree 238.7 ps. On the tclk line each 137 um of widened wire takes 8.7 ps,
and each BUFx24 31 to 34 ps of its own.

The test lines of the record "Clock budget figures" give the cost of
distance. On M6 with double spacing, BUFx24 repeaters every 140 um take
32.6 ps per 100 um and BUFx12f every 70 um 34.5 ps, at SS before the derate.
The release layout's tclk line, BUFx24 every 140 um on a wire without a
rule, took 33.7 and 38.5 ps per 100 um on its extraction.

The cost of fanout follows from the SS tables of the clock buffers. From
its input to its load, a BUFx12f or BUFx24 gains a factor of e for about
20 to 22 ps wherever it drives 4 to 16 loads of its own size with their
wires (BUFx12f: 26.0 ps into 20 fF and 33.9 ps into 40 fF; BUFx24: 35.9 ps
into 40 fF and 45.2 ps into 80 fF, at a 40 ps input edge). The lclk tree
must take the edge from one 2.3 fF buffer input to 32,620 register clock
pins and the leaves' wires, about 20 pF, a gain of about 9,000 or 9.1
e-folds, so at least about 190 ps. The trunk's 346 um from the controller
to the farthest tap adds about 30 ps of wire beyond the stages that the
fanout needs anyway. Below the controller's output the floor is therefore
about 220 ps, and the fclk tree (7,731 registers) is about 30 ps below it.

Ahead of the tree stand, at SS (see the table above): in func the pin
buffer and the mode mux (about 58 ps), in capture the pin buffer, the pulse
gate and both muxes (about 93 ps), and in shift the tclk line of 331 um from
the west pin to the shift gates and the shift gate and both muxes. At the
test lines' best, 27 ps per 100 um (M6, 140 um between repeaters), that line
takes at least about 90 ps. The floors of the lclk domain are therefore
about:

========  ===============  ======================================================
mode      floor at SS      made of
========  ===============  ======================================================
func      about 280 ps     pin buffer 27, mode mux 31, tree 220
capture   about 315 ps     pin buffer 27, controller 66, tree 220
shift     about 375 ps     tclk line 90, controller 65, tree 220
========  ===============  ======================================================

Shift cannot meet 350 ps while tclk enters at the west end and both
controllers stand at the middle of the long edges. The clock then crosses
about 560 um from the pin to the east end, and the tree's fanout costs the
same as in the other modes. One level fewer in the controller, the test and
mode muxes as one AO222x2, would take about 12 ps from capture and shift
(the SS table gives 36.7 ps into 5 fF for the AO222x2, against about 48 ps
for the two AO22x2), which leaves shift above 350 ps.

The distribution
----------------

Each domain's distribution is written out by the script, which finds its
sinks from the controller's output net and places every cell:

* The core is cut into 16 columns of 34.9 um and two rows of 62.1 um. The
  sinks of a column that holds fewer than 12 of them join the nearest full
  column (lclk column 1 with 2 registers, fclk columns 4, 6, 7 and 11).
* Two root buffers (BUFx24) stand beside the controller's mode mux, one for
  each half of the core. At the node of each eight columns a BUFx24 drives
  each half of the span. These nets run 190 and 210 um and are routed on M6
  and M7 at the kit's second width, 0.16 um, with 0.072 um spacing.
* At each column's node row buffers (BUFx24, at most 10 taps each) feed the
  taps of each row. Each tap (BUFx24) drives at most 14 leaves.
* A leaf is a BUFx12f for up to 24 free registers or a copy of a clock gate
  (ICGx5) for up to 12 registers of that gate. The RTL's 66 lclk and 37
  fclk gates become 1,255 and 479 copies, so that gated and free registers stand
  at the same depth.
* Each macro clock pin gets a BUFx16f beside it, fed from the trunk node,
  row buffer or tap whose edge comes closest to the mean register arrival
  less the pin's lead. Every pin starts at 40 ps of lead, and the lead then
  moves by what the worst hold slack of the inputs that the pin clocks
  lacks of 15 ps, within their setup slack less 60 ps and at most 90 ps.
  33 of the 40 pins were fed again so.
* tclk runs from the west pin on BUFx24 repeaters every 140 um on the same
  wide wires to a split midway between both controllers' shift gates, so
  that both branches are equally long.

Every cell and net of the distribution is kept from later repair.

Trials at the tree stage
------------------------

Each trial built the tree on the same placed design, was routed globally,
and was timed in capture at SS on the global routes' estimate. Where the
project's clock check ran on the same estimate, it gives the insertion
delay and skew of capture and the insertion delay of shift, lclk / fclk.

=====  ====================================================  ===============  ====================  ===============  ===============
trial  change                                                latest register  capture insertion     capture skew     shift insertion
=====  ====================================================  ===============  ====================  ===============  ===============
1      first script: spans of 16, 4 and 2 buffered, one tap  437.4 (stage     --                    --               --
       for each column and row, gates copied once a tap      estimate)
2      root buffer at the controller, nodes of 8 and 2,      458.6 / 437.4    --                    --               --
       a gate copy for each cluster, taps of 16
3      trunk widened to 0.16 um on M6 and M7                 422.6 / 425.2    --                    --               --
4      two rows become four (not routed globally)            mean 355.8 /     --                    --               --
                                                             352.2 (stage)
5      buffered column nodes, narrow short nets              422.5 / 425.8    379.5 / 366.1         79.1 / 77.4      476.5 / 466.1
                                                                              (routed)
6      ICGx8DC copies of 20, BUFx16f taps of 12              414.7 / 416.7    --                    --               --
7      nodes of 8 and 1 only                                 397.9 / 399.2    --                    --               --
8      nodes of 8 and 2 only                                 422.4 / 414.4    --                    --               --
9      a buffer for each half at every node, row buffers     367.3 / 359.7    353.6 / 346.2         74.1 / 89.0      462.4 / 456.3
10     row nets on M6 and M7, tclk repeaters every 70 um     366.5 / 378.0    352.9 / 364.5         72.6 / 89.7      494.1 / 507.3
11     ICGx8DC copies, weighted 2.5 at the taps              389.3 / 371.0    375.6 / 357.5         105.1 / 100.9    489.6 / 473.3
12     ICGx5 copies of at most 12 registers                  366.1 / 356.8    352.6 / 343.2         64.9 / 86.1      449.1 / 440.9
13     sparse columns joined (under 40), macro leads         375.4 / 346.2    361.8 / 332.7         81.7 / 51.7      460.1 / 432.3
14     row buffers at their taps' centre                     369.1 / 406.3    355.5 / 392.9         72.0 / 107.2     455.7 / 493.9
15     sparse columns under 12 joined                        375.1 / 363.6    361.4 / 350.0         76.8 / 69.2      457.4 / 447.3
16     joined columns fed through row buffers of their       375.5 / 368.0    361.9 / 354.5         75.3 / 86.8      466.8 / 461.1
       own
=====  ====================================================  ===============  ====================  ===============  ===============

What each trial showed:

* Trial 1: repair put a HB1xp67 and a BUFx3 on the 53 um wire from the mode
  mux to the root, and a gate copy with 14 leaves behind it drove them with
  a 131 ps edge. The root then moved beside the controller, every cluster
  got its own gate copy, and the tree's nets were kept from repair.
* Trial 2: the 193 um net from the root to the node of eight columns took
  120 ps with its buffer, on a wire of minimum width. Widening it (trial 3)
  took that stage to 82 ps.
* Trials 5 to 9: a stage loaded with more than about 60 fF or fed a slow
  edge cost 60 to 105 ps. A buffer for each half at every node, and row
  buffers at each column, held the loads of the upper stages to about 50 fF
  and their edges to about 40 ps, which took 31 ps from trial 7.
* Trial 4 (four rows of taps) moved the mean register arrival from 352.4 to
  355.8 ps at the stage's estimate and was taken back without a global
  route. Trial 6 (ICGx8DC copies, BUFx16f taps) gained 8 ps on trial 5. Of the
  trunk's levels, nodes of eight columns and columns (trial 7) were faster
  than nodes of eight and two columns (trial 8) and than all three
  (trial 5).
* Trial 16 fed the joined columns' sinks through row buffers of their own
  instead of their neighbour's, and left fclk's skew at 86.8 ps, so trial
  15 stands.
* Trials 10, 11 and 14 were worse and were taken back: repeaters every
  70 um add a BUFx24's 32 ps more often than they save wire; the ICGx8DC's
  5.9 fF clock pin loaded the taps more than its faster edge saved; and
  row buffers moved off the trunk's line lengthened the trunk's widened net
  to some columns.
* Trials 9 and 12 left fclk's skew at 86 to 90 ps, set by three reset
  synchronizer registers alone in fclk columns 4, 6 and 7, which sat on
  branches with one leaf. Joining such columns to their neighbours took the
  fclk skew to 52 to 69 ps. Joining lclk column 0 (15 registers) as well
  made its registers late (trial 13), so only columns under 12 registers
  join (trial 15).

Routed layouts
--------------

The first routed build of trial 15 read, in the project's clock check,
func 300.6 / 298.7 ps, capture 335.6 / 332.9 ps and shift 432.5 / 431.8 ps,
skew at most 56.2 ps, and the clock slew at two tap inputs of one row
buffer with 12 taps at 80.4 ps against the SDC's 80. Row buffers now take
at most 10 taps. On the router's extraction (``make final-timing``) that
first build read setup +17.0 ps at SS in func and capture and hold +14.3 ps
at FF, with 3,234 hold buffers. The second build then read a worst setup slack of
+12.4 ps at SS (func and capture) on the router's extraction, on an fclk
path into a receive queue's read address that carries 190 ps of hold
buffers, against +14.9 ps on release 1.0's layout. The timing ECO now aims
at 20 ps of setup instead of 10, which read +34.3 ps on the same routed
database.

A build with the ECO's 20 ps named the gate copies after their gates with
the brackets turned into underscores but their escapes kept
(``g_delay\_0\_``). The flow's SPEF then held names that the timer could not
read (``STA-1670`` syntax error), in the project's clock check and in the
sign-off command's timing checks, which both stopped. The copies are now
named without escapes (commit 924e9ac), and the layout was built again.

The final layout
----------------

The judged layout is the second build with rows of at most 10 taps and the
ECO's 20 ps, with the gate copies named without escapes (commit 924e9ac).
Its figures against release 1.0's layout (``make checks`` on each, clock
reports at SS, lclk / fclk):

=============================  =========================  =========================
figure                         release 1.0                designed distribution
=============================  =========================  =========================
insertion delay, func          331.5 / 340.1 ps           303.5 / 293.3 ps
insertion delay, capture       366.4 / 374.1 ps           338.5 / 327.5 ps
insertion delay, shift         479.2 / 489.8 ps           431.0 / 422.6 ps
skew, SS / FF                  51.5 / 37.1 ps             66.7 / 46.0 ps
clock slew, worst              77.7 ps                    72.7 ps
hold buffers                   3,725                      2,829
standard cells, placed         197,062                    196,862
SLVT share                     6.3%                       7.1%
=============================  =========================  =========================

The hold buffers by class (``make hold-buffers``): register to register
837 (1,488 on release 1.0), macro input pins 684 (530), PIPE inputs 502,
fabric inputs 346, scan chain links 440 (420), other 20.

Worst slack in ps on the router's extraction, each mode and corner in a
session of its own (``make final-timing``), setup / hold:

========  ======  ================  ================
mode      corner  release 1.0       designed
========  ======  ================  ================
func      SS      +20.2 / +31.2     +34.3 / +31.2
func      FF      +234.2 / +14.4    +246.5 / +14.0
capture   SS      +14.9 / +31.2     +34.3 / +31.2
capture   FF      +232.0 / +14.4    +243.6 / +14.0
shift     SS      +69.0 / +31.2     +192.0 / +31.2
shift     FF      +404.5 / +10.6    +434.9 / +13.0
========  ======  ================  ================

The sign-off command's checks ran on this layout group by group, each with
``--only`` and a folder of its own (``-D flow=`` naming the build folder),
not as one whole run::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    14 of 14 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  placement    4 of 4 items passed      196,862 cells, 28,872.6 um2
  PASS  power        5 of 5 items passed      262.3 mW (workload, TT), clock 28.0 mW
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD: 2.451 % (at most 3), 17.2 mV at macro_clock_buffer_16_1
          drop/VSS: 2.4053 % (at most 3), 16.8 mV at fclk_tap_0_1_1
  PASS  macros       15 of 15 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed      no marker outside the 14 rules that stock blocks break
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  corners      14 of 14 items passed

The same run's sdc, constrained, exceptions and clocks checks had not ended
when this record was written, so they are not judged here; they passed on
release 1.0 with the same constraints. The whole run of release 1.1
(record "Release run of release 1.1") later judged all four on the same
layout, and they passed.

Worst slack in ps by the slack check, setup / hold:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +48.9 / +31.0    +179.6 / +20.1   +236.7 / +6.7
shift     +151.7 / +31.0   +299.2 / +20.1   +377.3 / +3.7
capture   +48.9 / +31.0    +176.3 / +20.1   +233.7 / +6.7
========  ===============  ===============  ===============

Setup at SS gained 19.9 ps in func and 27.5 ps in capture over release 1.0
(+29.0 and +21.4 ps), and the worst hold, shift at FF, is +3.7 ps against
+2.7 ps. Hold in func and capture at FF fell from +14.0 to +6.7 ps. The IR
drop rose from 1.871% and 1.985% to 2.451% and 2.405%, with the worst
points at clock buffers of the west end, and the clock's power from 20.1 to
28.0 mW. The widened trunk, the BUFx24 taps and the 1,734 gate copies in
place of 103 gates all add to it; the share of each was not measured.



What was not done
-----------------

* Shift stays above 350 ps, about 56 ps above the floor above. The item
  stays open in ``signoff/pending`` with these figures.
* The tclk line keeps a BUFx24 every 140 um. On the widened wire each
  137 um takes 8.7 ps against a repeater's 31 to 34 ps, so repeaters only at
  the pin and at the split would take about 30 ps from shift. This was seen
  on the final layout's levels report and not tried; trial 10 showed the
  opposite change, repeaters every 70 um, costing 32 ps.
* The controller's test and mode muxes were not merged into one cell. The
  RTL stays as frozen, since capture meets without it and shift would not.
* The macro leads are judged in the tree stage's session, which loads both
  corners, so the router's fast view of hold at the macro inputs is an
  estimate. The macro input pins still take 684 hold buffers, against 530 on release
  1.0's layout.
* The trials were timed on global-route estimates, which read 15 to 25 ps
  later than the routed extraction at the latest register (trial 5: 422.5
  against 392.7 ps at the latest lclk register).
