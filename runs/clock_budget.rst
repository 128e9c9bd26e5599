Clock budget figures
====================

The new distribution has to bring each fast clock from its controller to
every register within the specification's 350 ps at SS, pin to flop. This
record gives the delay of the parts that such a distribution is made of: a
repeated line on the upper signal layers, and the stages of the release
layout's latest clock path in each mode. Two scripts make the figures, and
``make clock-budget`` runs both (``make clock-line`` and ``make
clock-levels`` run one each). Their reports go to
``build/checks/clock_budget``.

Every figure below comes from one run of ``make clock-budget`` with the
scripts of this change on commit 08c525d. The routed figures are from the
release layout of release 1.0 (2041d2c) in ``build/flow`` (``6_final.def``
and ``6_final.spef``). The test lines stand in the placed layout that
``make place`` builds from the RTL of release 1.0, whose DEF is byte for
byte that of the release layout's placement. A line's figure depends only on its own cells and wires, so the
placement around it does not change it.

Repeated lines
--------------

``scripts/clock_line.tcl`` inserts, at the middle height of the core, a
line of up to six wires between seven repeaters (fewer where the spacing
leaves less room in the 559 um core) for every layer, wire rule, cell and
spacing, and one vertical line on M7. The first repeater takes an ideal
clock, and the last drives four register clock pins. The script writes each wire into a SPEF of its
own, as a ladder of 5 um segments with the via stack from M1 at each end,
and the timer reads it. Each figure is the mean over the stages after the
first, with the slew the worst at any repeater input.

The wire's resistance and capacitance come from the kit's extraction rules
(``rcx_patterns.rules``). A wire is taken over the metal below and under the
metal above, both full, with a neighbour on each side at the rule's spacing.
The via resistances are those of the platform's ``setRC.tcl``. The rules hold
one width for each layer, so the double-width wire is an estimate: its
resistance is halved, its coupling is read at twice the spacing, and its
ground term is doubled, which is an upper bound because only the plate part
grows with the width.

======  ======  ================================  ============  ==============
layer   rule    width / spacing                   ohm per um    fF per um
======  ======  ================================  ============  ==============
M6      single  32 / 32 nm                        11.88         0.217
M6      spaced  32 / 64 nm                        11.88         0.124
M6      double  64 / 64 nm                        5.94          0.175
M7      single  32 / 32 nm                        12.51         0.238
M7      spaced  32 / 64 nm                        12.51         0.136
M7      double  64 / 64 nm                        6.25          0.185
======  ======  ================================  ============  ==============

The spaced rule is the one that the tree builder gave the root nets of the
release layout (CTS_NDR_0).
Each entry below is ps per stage / ps per 100 um / slew in ps, at SS,
without the constraints' 5% late derate:

=====  ======  =======  ================  ================  ================  ================  ================
layer  rule    cell     35 um             50 um             70 um             100 um            140 um
=====  ======  =======  ================  ================  ================  ================  ================
M6     single  BUFx24   26.6 / 75.9 / 19  30.1 / 60.1 / 24  35.4 / 50.6 / 32  44.5 / 44.5 / 50  59.5 / 42.5 / 82
M6     single  BUFx16f  22.6 / 64.7 / 17  26.3 / 52.5 / 23  31.4 / 44.9 / 33  40.3 / 40.3 / 51  54.7 / 39.1 / 84
M6     single  BUFx12f  21.0 / 60.0 / 18  24.6 / 49.2 / 24  29.8 / 42.5 / 34  38.5 / 38.5 / 54  52.8 / 37.7 / 88
M6     spaced  BUFx24   24.5 / 70.0 / 16  26.8 / 53.5 / 19  30.2 / 43.2 / 24  36.2 / 36.2 / 34  45.6 / 32.6 / 53
M6     spaced  BUFx16f  20.2 / 57.8 / 14  22.6 / 45.3 / 17  26.1 / 37.3 / 23  31.9 / 31.9 / 34  41.0 / 29.3 / 54
M6     spaced  BUFx12f  18.3 / 52.3 / 14  20.8 / 41.5 / 18  24.1 / 34.5 / 24  29.9 / 29.9 / 36  38.8 / 27.7 / 56
M6     double  BUFx24   24.5 / 69.9 / 17  26.5 / 53.1 / 19  29.6 / 42.3 / 23  34.8 / 34.8 / 31  42.5 / 30.3 / 45
M6     double  BUFx16f  20.4 / 58.3 / 14  22.8 / 45.5 / 17  26.0 / 37.2 / 22  31.1 / 31.1 / 32  38.5 / 27.5 / 46
M6     double  BUFx12f  18.8 / 53.6 / 15  21.3 / 42.5 / 18  24.6 / 35.2 / 24  29.8 / 29.8 / 34  37.2 / 26.6 / 49
M7     single  BUFx24   27.3 / 78.0 / 20  31.2 / 62.4 / 25  37.2 / 53.2 / 35  47.4 / 47.4 / 56  64.1 / 45.8 / 93
M7     single  BUFx16f  23.4 / 67.0 / 18  27.4 / 54.7 / 25  33.2 / 47.4 / 36  43.1 / 43.1 / 57  59.2 / 42.3 / 96
M7     single  BUFx12f  21.8 / 62.4 / 19  25.7 / 51.5 / 26  31.6 / 45.1 / 38  41.4 / 41.4 / 60  57.3 / 41.0 / 99
M7     spaced  BUFx24   25.0 / 71.3 / 17  27.5 / 55.0 / 20  31.4 / 44.8 / 26  38.2 / 38.2 / 38  48.7 / 34.8 / 60
M7     spaced  BUFx16f  20.7 / 59.3 / 14  23.4 / 46.9 / 18  27.2 / 38.9 / 25  33.8 / 33.8 / 38  44.0 / 31.4 / 61
M7     spaced  BUFx12f  18.8 / 53.8 / 15  21.6 / 43.2 / 19  25.2 / 36.0 / 26  31.8 / 31.8 / 40  41.8 / 29.9 / 63
M7     double  BUFx24   24.8 / 70.9 / 17  27.1 / 54.1 / 19  30.4 / 43.4 / 24  36.0 / 36.0 / 33  44.2 / 31.6 / 49
M7     double  BUFx16f  20.8 / 59.5 / 14  23.3 / 46.7 / 18  26.8 / 38.3 / 24  32.3 / 32.3 / 34  40.3 / 28.8 / 50
M7     double  BUFx12f  19.2 / 54.8 / 15  21.8 / 43.7 / 19  25.4 / 36.3 / 25  31.0 / 31.0 / 36  39.0 / 27.8 / 53
=====  ======  =======  ================  ================  ================  ================  ================

M4 and M5, and the same lines at FF, are in the reports (``line_slow.txt``
and ``line_fast.txt``). M4 and M5 are 0.5 to 16 ps slower per stage than M6
at the same spacing, the most at 140 um. At FF every line takes 0.66 to 0.82 of its SS delay.
The vertical M7 line at 35 um gives 27.8 ps per stage against 27.3 ps for
the horizontal one, since its wires run 2 um longer. Note that every single
wire at 140 um, and M5 spaced at 140 um, is over the SDC's 80 ps clock slew
limit.

The smaller buffers are faster per stage because the next repeater's input
is part of every stage's load. At 70 um, BUFx12f on a spaced M6 wire takes
24.1 ps per stage against 30.2 ps for BUFx24. Double width gains little over
double spacing below 100 um, where the wire's capacitance rules the delay.

On the release layout
---------------------

The second mode of the script (``LINE_MODE=layout``) reads a routed layout
and its extraction, and takes every two-pin net between repeaters named
``tclk_route_*`` or ``macro_clock_*``. It reads each net's routed length and
main layer from the DEF and its delay from the extraction, and puts beside
it a copy of its driver and load joined by the estimate of a wire of the
same length on that layer. Both are timed in func mode with the 5% late
derate. None of these nets carries a rule, so each is compared with the
single wire.

=============  =======  ==========  =========  ==============  ===============  ==========
net            cell     length      layer      extracted       estimate         ratio
=============  =======  ==========  =========  ==============  ===============  ==========
tclk_route_0   BUFx24   138.1 um    M6 (98%)   46.5 ps, 21 fF  53.0 ps, 30 fF   0.88
tclk_route_1   BUFx24   138.7 um    M6 (97%)   53.3 ps, 20 fF  59.7 ps, 30 fF   0.89
=============  =======  ==========  =========  ==============  ===============  ==========

Each delay runs from the driver's input to the load's input, and the
capacitance is that of the wire. The tclk line runs at 33.7 and 38.5 ps per
100 um on the extraction, with the derate. Over all 73 nets (the two above
and 71 macro clock feeds of BUFx16f, 21 to 82 um, on M6 and M7) the
extracted stage delay is 0.86 to 0.99 of the estimate, 0.93 on average. The
extracted wire capacitance is only 0.47 to 0.94 of the estimate (0.69 on
average), most likely because a routed wire seldom has neighbours at
minimum spacing on both sides and full metal above and below. The line figures above are
therefore upper bounds for a wire routed without a rule.

Latest clock path of the release layout
---------------------------------------

``scripts/clock_levels.tcl`` times one mode at SS on the layout and its
extraction, with clocks propagated and the constraints' derates. It expands
the clock path of the latest register or macro clock pin of each domain as
the timer sees it, and prints each cell with its fanout, load, driven wire
length and delay. It then walks each tree from the controller's output mux
and gives, for every level, its cells and their least and greatest stage
delay, and in shift the tclk line from the port to each controller.
It stops with an error ("no net ... in the layout") where a clock net's name
holds escaped characters, since it looks the net up in the database by the
timer's name. The flow names its clock nets without escapes, so the layouts
in these records were read in full, but the script was not mended.

The latest register is the same in every mode:
u_receive.u_store.g_entry[29].hdr[126] for lclk and
u_receive.u_egress.g_hdr_class[1].g_entry[1].hdr[41] for fclk. Its path,
in ps, lclk / fclk, counted from the first cell behind the clock port:

=====================================  ===============  ===============  ===============
stage                                  func             capture          shift
=====================================  ===============  ===============  ===============
tclk line, three BUFx24 from the pin   --               --               141.0 / 140.9
pin buffer (BUFx12f, fanout 15)        26.9 / 24.7      26.9 / 24.7      --
controller: pulse or shift gate        --               15.2 / 14.4      15.6 / 15.4
controller: test mux                   --               19.3 / 19.0      17.6 / 17.4
controller: mode mux                   25.2 / 24.2      25.6 / 24.9      25.6 / 24.9
tree, eight levels                     279.4 / 291.2    279.4 / 291.2    279.4 / 291.2
insertion delay                        331.5 / 340.0    366.4 / 374.1    479.2 / 489.8
=====================================  ===============  ===============  ===============

These are the release figures of the clock check (331.5 / 340.1, 366.4 /
374.1 and 479.2 / 489.8 ps), to the rounding of the last digit. The tree
below the controller, stage by stage (cell and wire to the next cell on the
path), in ps:

=====  ==============================  =======  ==============================  =======
level  lclk                            ps       fclk                            ps
=====  ==============================  =======  ==============================  =======
1      BUFx24, fanout 1, 66 um         31.6     BUFx24, fanout 1, 104 um        38.6
2      BUFx12f, fanout 2, 57 um        22.4     BUFx12f, fanout 1, 78 um        32.0
3      BUFx12f, fanout 2, 99 um        32.6     BUFx16f, fanout 4, 205 um       42.5
4      BUFx12f, fanout 12, 164 um      44.3     BUFx12f, fanout 1, 89 um        34.3
5      BUFx16f leaf, fanout 9, 80 um   38.2     BUFx12f, fanout 11, 48 um       36.3
6      BUFx12f, fanout 3, 53 um        28.3     BUFx12f leaf, fanout 5, 82 um   37.8
7      BUFx12f leaf, fanout 13, 71 um  39.6     BUFx12f leaf, fanout 9, 30 um   31.5
8      ICGx3 gate copy, fanout 11      42.3     ICGx4 gate copy, fanout 9       38.2
=====  ==============================  =======  ==============================  =======

Each level of the tree costs 22 to 44 ps on this path, and the wires of the
driven nets run up to 205 um. Both paths pass two leaf buffers, because a
leaf of the upper tree drives a second, smaller tree that ends at the gate
copy. The whole lclk tree has 9 levels (1, 1, 2, 3, 25, 69, 485, 825 and 23
cells) and the fclk tree 8 (1, 1, 1, 4, 6, 24, 78 and 416 cells), with
stage delays of about 18 to 57 ps at every level below the fourth
(``levels_func.txt``).

Compared with the line figures, the lclk tree's 279 ps would carry a clock
about 620 um on a spaced M6 line of BUFx24 every 70 um (43.2 ps per 100 um,
45.4 ps with the derate), which is more than the distance from either
controller to the far end of the core.

Bad inputs
----------

Each script was run once on an input that it must reject, and each failed
with a non-zero exit. The make rules of a line report and of a levels
report were given a DEF that does not exist (``line: no DEF``, ``levels: no
DEF``), the routed line rule a missing SPEF (``line: no SPEF``), and the
line script the cell BUFx99_ASAP7_75t_SL (``line: no cell``) and the layer
M12 (``line: no routing layer M12``).

What was not done
-----------------

* The line figures are estimates from the rules' densest pattern, and the
  double-width rule rests on the upper bound above. Coupling is taken as
  ground capacitance, with quiet neighbours.
* The routed comparison covers single wires on M6 and M7 only. The release
  layout has no spaced or double-width wire between two repeaters, so those
  rules are not compared with an extraction.
* The levels were run at SS only, on the release layout. With placement
  estimates (``LEVELS_PARASITICS=placement``) only an earlier version of the
  script was run, once, on the tree stage of the same flow
  (``build/flow/4_cts.def``, shift mode).
* Only rising edges are timed.
