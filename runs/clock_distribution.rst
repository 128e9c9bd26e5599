Clock distribution, scan order and hold buffers
===============================================

This record covers the flow changes of commits 95e37ae to a304477 and the
layout that they give on the RTL of commit 9469f1a, built from an empty
folder at four threads (``make final``, flow and RTL of commit e1967b1 to the
routed stage, and the ECO rounds and final stage of commit a304477).
The layout of commit 7d6e713 (record "Routed layout with the 5.4 um M8
mesh") is the starting point.

Where the insertion delay went
------------------------------

On the layout of 7d6e713 a capture clock reached the latest lclk register at
SS through the pin buffer (22 ps), the pulse gate (15 ps), the test mux
(19 ps) and the mode mux (25 ps), and then through nine tree buffers, five of
them with a fanout of one to four, to a BUFx8 leaf that drove 40 registers
in 42 ps::

  97.3 ^ u_lclk_occ.u_mode_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
 122.6 ^ clkbuf_0__041914_/Y (BUFx24_ASAP7_75t_SL)           fanout 1
 ...
 335.4 ^ clkbuf_8_2__f__041914_/Y (BUFx12f_ASAP7_75t_SL)     fanout 9
 384.1 ^ clkbuf_leaf_263__041914_/Y (BUFx8_ASAP7_75t_SL)     fanout 40
 386.4 ^ u_receive.u_store.held_unit_data[375]$_DFF_P_/CLK

In shift tclk came from the west pin through three tree buffers and two weak
RVT buffers that repair had added against slew (load_slew38488, 45.5 ps),
and reached the controllers' shift gates at 198.7 ps.

Three attempts at the distribution
----------------------------------

Each attempt was judged at the tree stage on the same placed design (frozen
RTL), with the arrivals estimated from the placement, and the third also on
the routed layout.

1. A spine of BUFx24 buffers from each controller along the length of the
   core to eight slice taps, with the tree builder given the tap nets and
   the clock gates' output nets to build (a scratch script, not committed).
   The builder builds every listed net as a tree of its own, so a gated
   register sat behind a full tap tree, its gate and a second full tree.
   The lclk registers arrived at 460 ps on average, against 317 ps for the
   builder's own tree.
2. The same spine with a tap buffer for the free registers of each slice
   and a copy of each clock gate in every slice that holds its registers,
   both driven from the spine's last level (commit 95e37ae, option
   ``clock_spine_levels`` at 3). The lclk registers arrived at 440 ps on
   average: the builder made a five-level tree under every tap
   (clkbuf_0 to clkbuf_leaf, fanouts 9, 3, 2, 9, 40), and repair put a
   BUFx5 (42.5 ps) on the 55 um wire from the mode mux to the spine root.
   Commit b068c49 removed the option.
3. The builder's own tree, with leaves that aim at 62 ps and up to 40
   registers, no BUFx8, and a skew limit of 55 ps, since the builder keeps
   about 50 ps back for routing inside its limit; tclk on one repeated line
   of BUFx24 every 140 um to a split point midway between both shift gates,
   kept from repair; the macro clock feeds with a repeater every 80 um
   instead of 40. tclk now reaches the shift gates at about 150 ps.

Insertion delay in ps at SS, pin to the latest register or macro clock pin
(``make checks``, clock reports), lclk / fclk:

=====================================  ==============  ==============  ==============
layout                                 func            capture         shift
=====================================  ==============  ==============  ==============
7d6e713                                333.8 / 331.8   368.6 / 365.9   531.6 / 530.5
attempt 3, frozen RTL                  309.2 / 303.8   344.0 / 337.9   454.2 / 449.3
attempt 3, final RTL, from empty       331.5 / 340.1   366.4 / 374.1   479.2 / 489.8
=====================================  ==============  ==============  ==============

The frozen-RTL row comes from a layout built from the frozen RTL's netlist
(synthesized and placed at six threads) with the flow of commit 2806286.
The final row is the layout that is judged. The builder gave the new
netlist a slower tree: at the tree stage the lclk registers arrived at
317.3 ps on average and the fclk registers at 334.8 ps, against 295.9 ps and
306.1 ps on the frozen RTL's netlist. The latest fclk register at SS in
capture is u_receive.u_egress.g_hdr_class[1].g_entry[1].hdr[41] at the west
end, 260 um from the fclk controller, behind eight tree buffers and a copy
of its clock gate (ICGx4, 33.5 ps). Func meets 350 ps; capture misses by
16.4 and 24.1 ps and shift by 129.2 and 139.8 ps. In shift about 150 ps go
to the 280 um from the west pin to the controllers, and the tree itself
takes about 260 ps in every mode. Skew is at most 51.5 ps and clock slew at
most 77.7 ps in every mode at both corners.

Hold buffers
------------

``make hold-buffers`` sorts the hold buffers of a layout by the pins that
they serve. A chain of them counts once for each buffer, under the class of
its loads.

=================================  ===========  ===============  ===============
class                              7d6e713      frozen RTL, 3    final
=================================  ===========  ===============  ===============
scan chain links                   12,194       495              420
register to register, one domain   1,098        1,708            1,488
port inputs (PIPE, fabric, other)  1,452        1,490            1,278
macro input pins                   947          891              530
scan enable pins, scan_en tree     3            6                9
output ports, mixed                89           3                0
total                              15,783       4,593            3,725
=================================  ===========  ===============  ===============

On the layout of 7d6e713 three quarters of the hold buffers stood on scan
chain links. The chains were stitched by place before the tree, so almost
every link joined two leaves, and hold in shift at FF then saw the derates
of both branches below their common point. None of 3,000 padded links shared
a leaf, and their skew was 0 to 25 ps. The flow now stitches each chain again
after the tree, grouped by the branch above each leaf and then by leaf in the
chain's own place order: the links between leaves fell from 21,804 to
3,359 on the final layout. The lclk and fclk trees no longer meet in a chain, since each
chain stays in one domain.

The classes that remain, with their reasons:

* Registers of one domain: short paths between branches of the tree, whose
  hold at FF carries 10 ps of uncertainty, the derates and the flow's hold
  margins (5 ps, and 12 ps in the fast shift round).
* Port inputs: the input budgets start at the clock's mean register arrival
  and have a minimum delay of 0, so a port register on a late branch needs
  padding. Shift times every input against tclk.
* Macro input pins: the macro views are typical-only and ask for about
  50 ps of hold; each macro's clock leads the mean register arrival by 40 ps.
  A lead measured for each macro from its own hold is not built.
* Scan chain links: the links that still join two leaves.

scan_en into the controllers
----------------------------

Built with attempt 3 on the frozen RTL, shift setup at SS read -15.9 ps on
scan_en into both controllers' synchronizers, under their 6,000 ps bound.
The fast shift round, which sees no slow corner, had put a delay cell
(hold38010, HB1xp67, 215.9 ps at SS with a 426 ps slew) on the trunk of the
scan_en tree for a few scan enable pins at the west end. That round now
keeps the 18 nets on the way from the port to the two synchronizers, and
pads the branches instead (commit 2806286): shift setup at SS +230.0 ps, and
the worst hold at FF +12.0 ps, on scan enable pins in the receive egress.

Reference registers of the port budgets
---------------------------------------

The port budgets count from a reference register that the constraints pick,
at the clock's mean arrival, when they are read. The ECO rounds and the final
reports read them before the wires were extracted, and so counted from
another register than sign-off does. On the final layout as first built,
sign-off's slack check found hold at FF in shift 11.8 ps short on five fabric
inputs (fab_tx_data[55] into u_transmit.u_ingress.queue_data[55], which the
fclk tree clocks 62 ps after the reference, a register of the lclk tree),
where the router's report read +14.4 ps. Commit a304477 reads the
constraints after the extraction; the router then read -5.8 ps on that
layout, and the ECO rounds were run again on the routed layout.

Timing of the final layout
--------------------------

Worst slack in ps on the router's extraction, each mode and corner in a
session of its own (``make final-timing``), setup / hold:

========  ======  ================
mode      corner  final
========  ======  ================
func      SS      +20.2 / +31.2
func      FF      +234.2 / +14.4
capture   SS      +14.9 / +31.2
capture   FF      +232.0 / +14.4
shift     SS      +69.0 / +31.2
shift     FF      +404.5 / +10.6
========  ======  ================

The sign-off command's checks alone on the final layout, each in a folder of
its own::

  PASS  gatesim      24 of 24 items passed, 817 s
  PASS  power        5 of 5 items passed, 1102 s      254.1 mW (workload, TT)
  PASS  ir           2 of 2 items passed, 1735 s
          drop/VDD: 1.871 % (at most 3), 13.1 mV at macro_clock_buffer_19_1
          drop/VSS: 1.985 % (at most 3), 13.9 mV at clkbuf_leaf_295__041915_
  PASS  drc          3 of 3 items passed, 2848 s      the deck's 258 rules

The slack and electrical checks together (``--only slack,electrical``)::

  PASS  electrical   19 of 19 items passed, 6096 s
  PASS  slack        54 of 54 items passed, 6103 s
  figures: period_ns=1 setup_slack_ns=0.021403 hold_slack_ns=0.002707

Worst slack in ps by the slack check, setup / hold:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +29.0 / +31.4    +163.9 / +21.7   +238.6 / +14.0
shift     +84.8 / +31.4    +315.1 / +21.7   +397.6 / +2.7
capture   +21.4 / +31.4    +160.5 / +21.7   +235.0 / +14.0
========  ===============  ===============  ===============

The hold slack of shift at FF is thin: the router's own view of the same
layout reads +10.6 ps there, so its fast round aims 8 ps higher than
sign-off sees.

The final layout has 197,062 standard cells (28,703 um2) besides the 24
macros, against 209,304 on the layout of 7d6e713.

.. image:: final_clock.png

The picture (``make picture``, the clock view, reduced to 64 colours) shows
the final layout's standard cells in grey, the macros, both controllers at
the middle of the long edges and the clock nets, without the supply mesh and
signal wires. final_routed.png shows the same layout with its signal wires.

What was not done
-----------------

* The insertion delay in capture and shift is open, with the figures above.
  A distribution that beats the builder needs local trees of two levels
  under each tap, which the builder does not make, and a tree of that kind
  of the project's own is not built.
* The macro clock lead is one figure for all macros, not one measured from
  each macro's own hold.
* The attempts were judged on the frozen RTL's netlist; only attempt 3 was
  built on the final RTL.
