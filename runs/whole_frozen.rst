Whole sign-off run on the frozen layout
=======================================

The sign-off command ran whole (``signoff run signoff/sokolov_dll.toml -j 8
--record``) on the layout of the frozen RTL that the record "Routed layout of
the frozen RTL" describes: the flow of commit 9521a2d, judged from a
checkout of commit 12ce098, whose pending rows it compared. It ran every
check in func, shift and capture at SS, TT and FF and came to its end after
4 h 41 min (most of it in the static timing sessions, which the command
runs one at a time). Verdict::

  SIGNOFF FAIL sokolov_dll (not signed off): 22 passed; failed: gatesim,
  drc, electrical; open: size, ir, slack; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

==========  =======  ====================================================
check       result   figure or cause
==========  =======  ====================================================
lock        PASS
size        OPEN     168,410 cells (buffers and ties aside) against 150,000
design      PASS     14 of 14 items
structure   PASS     7 of 7
bench       PASS     17 of 17
coverage    PASS     lines 99.7%, branches 99.2%
equiv       PASS     compared with scan_en = 0
placement   PASS
gatesim     FAIL     23 of 24: final/test=reset_lclk, every seed
mutants     PASS     86.7% (all), 90.0% (control)
rtl         PASS     265 of 124,848 points on random cycles, not proved
crossings   PASS     14 of 14
power       PASS     259.0 mW
electrical  FAIL     19 of 20: only the stale pending row
parasitics  PASS
slack       OPEN     53 of 54: hold in shift at FF, -3.0 ps
corners     PASS     14 of 14
grid        PASS     7 of 7
drc         FAIL     3 of 4: only the stale pending row (no rule broken)
lvs         PASS     metal and vias traced to the cells' pins
ir          OPEN     VDD 3.37% against 3% (VSS within)
macros      PASS     15 of 15
exceptions  PASS
constrained PASS     26 of 26
clocks      PASS     21 of 21
sdc         PASS     31 of 31
routing     PASS     5 of 5
==========  =======  ====================================================

The DRC and electrical checks found nothing; they fail because the rows that
the first routed run had called for were still pending, and the command
asks for a row to go once nothing fails under it. The deck ran on 149 of
the die's 741 windows, as it does by default.

Worst slack in ps, as the command read it:

========  ========  ========  ========  ========  ========  ========
mode      SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
========  ========  ========  ========  ========  ========  ========
func      +67.4     +22.5     +199.8    +13.2     +253.8    +6.9
shift     +176.7    +22.5     +328.5    +9.2      +408.1    -3.0
capture   +67.4     +22.5     +196.2    +13.2     +250.7    +6.9
========  ========  ========  ========  ========  ========  ========

Misses and their causes
-----------------------

Hold in shift at FF: three endpoints miss by 5.0 ps in all, the worst::

  fail hold/shift/FF: -0.003009 ns (at least 0), fab_tx_data[16] to
  u_transmit.u_ingress.queue_data[16]$_DFF_P_/D; 3 of 124300 endpoints miss

The timing ECO runs each mode in one router session with both corners
loaded. Timing the next layout's final database in sessions of one corner
each showed that with both corners loaded the router's fast view reads hold
in shift as +5.5 ps where the fast corner alone reads -7.8 ps; on the layout
after that the fast corner alone read -16.7 ps against the command's
-17.1 ps. The ECO therefore repaired hold at FF against figures that were
too kind. The flow now adds a shift round at the fast corner alone (see the
record "Routed layout with the 5.4 um M8 mesh").

Gate-level simulation: the test reset_lclk fails at every seed on the final
netlist::

  BENCH FAIL lclk cycle 2225, fclk cycle 2671: reset_lclk: first symbol on
  pipe_tx after 1 shift edges, expected 3 to 40

The test counts, in shift edges with scan_en high, how long the link takes
from pipe_link_up to its first symbol, and then checks that a capture of
two lclk pulses brings that symbol. In shift the scan flops of the final
netlist take their scan inputs, so the outputs show chain data after one
edge; the RTL and the synthesized netlist have no scan flops and count 9
edges. The test stays in and stands as a listed miss; its count needs to
move out of shift.

IR drop (VDD 3.37%) and size are as the record of the frozen layout says;
the 5.4 um M8 mesh of the next layout takes the drop to 1.80%.

What follows: the misses that the next layout still has stand in the
pending list, and the command runs whole on that layout.

The layout picture is the one of the record "Routed layout of the frozen
RTL". The figures that ``--record`` wrote are those of the command's
figures line: setup slack 67.4 ps, hold slack -3.0 ps, power 259.0 mW,
wire length 1.76 m, 293,060 timed endpoints.
