Receive store mends, port register balance and decap fill
=========================================================

Two faults in the receive store of the RTL of commit 7c4a843 were mended,
and the layout was built again with five flow changes: a buffer ahead of
each clock leaf whose port registers arrive early, a second routing of the
nets at the router's last markers, decap cells first in the fill, macro
clock feeds within the row and tap fanouts, and the outline held at the
rows of the RTL freeze. The layout has not yet had its whole sign-off.

Receive store
-------------

A TLP whose Length gave more payload than it carried left fewer data units
in its region than the fclk side reads for it, so every later TLP of its
class was read off by the missing units. The store now moves its pointers
over the units that no dword reached, so a committed TLP leaves exactly
ceil(Length / 4) units. A Length above 124 dwords, which the fclk side
cannot count, now never fits.

A new TLP right behind a duplicate, within the partner's data credits, was
Nak'd as if its LCRC had failed, because the room check counted the
duplicate's units against it. The room check now counts only TLPs whose
sequence number can be accepted, and the sequence check ignores the room
verdict of the others.

Each fault has phases in the testbench (the rx_data and errors runs) that
fail on the RTL of 7c4a843 and pass on the mended RTL. In the run of
``.ci/run`` on a clean clone of commit f74f9cf the sign-off command's bench
check passed 17 of 17 runs, and its coverage check read 99.7% of lines and
99.0% of branches, but its mutants check failed::

  FAIL  mutants      1 of 2 items passed, 758 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
        note: survivor 18 (all): rtl/dll_rx_seq.sv:123: '!tlp_fits[s]' stuck
        at 0 in 'match && !tlp_fits[s]', in the logic of u_receive.u_seq.accept

The new room verdict in the sequence check had no test: no phase sent a TLP
with the expected sequence number that found no room. Phases in the errors
run now send one beyond the data credits, one with a Length above 124
dwords, and a 1-dword TLP that finds no room as the second end of a block
behind a read. The mutant acts on the second slot alone, so only the last
phase catches it. In ``.ci/run`` on a clean clone of commit 2431d93 the
mutants check passed at 26 of 30 (86.7%) and 100% in control; survivors 3,
15, 22 and 23 remain as before.

``make rates`` on the mended RTL gave the same figures as on the RTL of
7c4a843 at MAX_STARTS 2 and 3: 1.120 dwords per cycle for minimum reads
alone, 7.294 for two classes, 8.000 for three classes and for two classes
against a faster partner, and 6.990 for 16-byte posted writes.

Port register balance
---------------------

On the layout of 7c4a843 the sign-off command's clocks check had failed on
the fclk port registers: the earliest, a transmit ingress register, stood
47.1 ps ahead of their mean at SS against 5% of the period (41.65 ps). It
hung on the only gate copy of tap column 11, with 12 registers, whose light
load gives an early edge. The first leaf of fclk tap 2_0_0 (9 fabric header
registers) was nearly as early. The clock tree stage now finds each
domain's port registers, and round by round puts a buffer ahead of every
leaf or gate copy whose port registers lead their mean by more than 2.5% of
the period at SS in its estimate.

On the mended RTL, at commit 6bb2916, the stage put five buffers in, all in
the first round::

  cts: lclk_tap_1_0_0_leaf_0 leads the lclk port registers' mean by 25.5 ps
  cts: u_transmit_u_ingress_u_data_gate_u_icg_fclk_tap_11_1_0_0 leads the fclk port registers' mean by 34.3 ps
  cts: u_transmit_u_ingress_u_data_gate_u_icg_fclk_tap_11_1_0_1 leads the fclk port registers' mean by 34.8 ps
  cts: fclk_tap_2_0_0_leaf_2 leads the fclk port registers' mean by 23.1 ps
  cts: fclk_tap_2_0_1_leaf_3 leads the fclk port registers' mean by 25.1 ps
  cts: fclk port registers 802, mean 320.0 ps, earliest 19.4 ps ahead, 0 leaves early by over 20.8 ps

The sign-off command's clocks check, which judges this skew, did not end
on the mended layout (see Partial sign-off).

Route rework
------------

With the port register buffers on the placement of 7c4a843, the detailed
route left two markers, an M2 end-of-line keep-out at a deframer header
register and a width fault on the west lclk trunk net, and the flow stopped
there. The route and ECO stages now take out the wires of the nets at the
router's last markers and route them again, up to two rounds. One round
left none on that layout. On the mended layout the detailed route left no
marker, so the rework did not run.

Decap fill
----------

The sign-off command estimates the memory of each OpenROAD session from the
size of the database that it exports, 22 times that size for a session and
60 times for itself, and runs sessions side by side only while the sum fits
80% of the machine's memory. With 1.02 million one-site fillers the
database was 467 MB, so only one timing session ran at a time, and the nine
timing sessions and three audits, one at a time, took most of the six
hours of the earlier whole run. The fill now takes decap cells first, up
to 11 sites wide: about 255,000 fill instances, a database of 295 MB, and
three timing sessions side by side, as seen in the partial run below.

============================  ===================  ===================
figure                        layout of 7c4a843    mended layout
============================  ===================  ===================
instances in the DEF          about 1.2 million    453,041
database that sign-off reads  467 MB               295 MB
timing sessions side by side  1                    3
slack and electrical checks   6,826 s              3,368 s
============================  ===================  ===================

Partial sign-off
----------------

``signoff run signoff/sokolov_dll.toml -j 8 --only clocks,slack,electrical``
ran with its own output folder on the layout of commit 6bb2916, the mended
RTL with the flow before the macro feed change below::

  PASS  electrical   19 of 19 items passed, 3355 s
  PASS  slack        54 of 54 items passed, 3368 s
  ERROR clocks       0 of 1 items passed, 6956 s
        error run: openroad had not finished after 60 minutes (patience = 3
        triples every time-out); see .../timing/func/SS/audit.log
  figures: period_ns=1 setup_slack_ns=0.025377 hold_slack_ns=0.001838

The three timing audits at SS ran side by side while CI, a flow run and
testbench builds shared the machine, and each passed the 60 minutes that
the command allows, so the clocks check, and with it the port register
skew, was not judged. The configuration now triples every time-out
(``patience = 3``).

Slack by mode and corner, from the slack check's path reports:

=========  ==========  ==========  ==========  =========  =========  =========
mode       setup SS    setup TT    setup FF    hold SS    hold TT    hold FF
=========  ==========  ==========  ==========  =========  =========  =========
func       +29.6 ps    +152.6 ps   +217.6 ps   +32.7 ps   +20.9 ps   +5.6 ps
shift      +207.7 ps   +337.3 ps   +405.0 ps   +32.7 ps   +20.9 ps   +1.8 ps
capture    +25.4 ps    +149.1 ps   +214.6 ps   +32.7 ps   +20.9 ps   +5.6 ps
=========  ==========  ==========  ==========  =========  =========  =========

Setup at SS fell from +94.5 ps (func) and +92.2 ps (capture) on the layout
of 7c4a843 to +29.6 and +25.4 ps. The worst path is the port input
``fab_tx_valid`` into ``u_transmit.u_ingress.queue_sop[0]``, against the
port budget of 375 ps. Shift setup rose from +51.3 to +207.7 ps. Hold in
shift at FF is +1.8 ps (port input ``pipe_rx_data[127]`` into its lane
register), against +0.9 ps before.

Macro feeds and clock slew
--------------------------

On that layout the project's clock slew check failed: the fclk row buffer
of column 2, row 1 drove its 10 taps and two macro feed buffers, and its
taps and feeds read up to 88.0 ps against the SDC's 80 ps. A macro clock
pin is now fed only from a row buffer or tap with room for one more load
within its fanout (10 taps, 14 leaves). ``make final`` at commit f42f053
built the layout again from an empty folder, with the same synthesized
netlist and placement: 31 macro clock pins were fed again for their lead,
the route left no marker, the router's last report read +23.4 ps of setup
and +13.7 ps of hold, and ``make checks`` passed the clock slew check.

Outline
-------

``make checks`` on that layout failed the hand-off views: the PIPE pins
stood 0.19 um west of the committed pin orders. The floorplan derived the
core from the cell area at 52% starting utilization, and the mended RTL's
0.3% more cell area had grown it to 561.3 x 124.7 um, a die of 565.65 x
129.06 um (73,004 um2) against the die area goal of 72,386 um2. The
floorplan now holds the 460 rows that fixed the outline at RTL freeze: a
core of 558.9 x 124.2 um at 52.2% starting utilization. ``make final`` at
commit 0a9ea63 built that layout from an empty folder. Its clock tree
stage put in five buffers over two rounds, the gate copies of column 11
leading the fclk port registers' mean by 39.9 and then 24.2 ps and ending
16.3 ps ahead; the route left no marker, and the router's last report read
+30.3 ps of setup and +14.3 ps of hold. ``make checks`` on it, after the
scan chain description was generated again (``make hand-off-docs``)::

  outline: pass  starting utilization 52.2% (specification 52%, within 2 points)
  vt: PASS, SLVT share 6.5% (at most 35%)
  scan: PASS, every chain shifts its pattern
  skew: miss  shift slow lclk: insertion delay 424.4 ps over 350
  skew: miss  shift slow fclk: insertion delay 426.5 ps over 350
  slew: miss  func slow fclk: fclk_tap_2_1_7/A at 80.1 ps
  views: PASS

Skew is at most 49.6 ps (lclk) and 54.3 ps (fclk). The shift insertion
delay stays open as before. One fclk tap behind a row buffer with 10 taps
reads 80.1 ps of clock slew against 80, so the row fanout of 10 leaves no
margin. A trial ``make final`` with a row fanout of 9, not committed, read
at most 69.5 ps in func at SS and fast (the other modes were not run), with
+21.3 ps of setup and +12.6 ps of hold in the router's last report.

.. image:: mended_clock.png
   :width: 100%

The picture shows the layout of commit 0a9ea63 with its clock nets alone.

What went unchecked
-------------------

- The sign-off command's clocks check timed out, so the port register
  skew of the mended layout is not judged. A scratch reading on the
  flow's own parasitics (an uncommitted script that times the 802 fclk
  port registers) put the earliest 19.3 ps ahead of their mean at SS and
  the latest 12.8 ps behind it on the layout of commit 0a9ea63, against
  31.9 ps ahead on the layout of 7c4a843, where the sign-off command read
  47.1 ps.
- A first partial run of the routing, placement, grid, drc and lvs checks
  on the decap-filled layout passed placement (4 of 4) and grid (7 of 7),
  and then the kernel ended it for want of memory while testbench builds
  ran beside it, so drc, lvs and routing have not judged the decap fill.
- The layout of commit 6bb2916 that the partial run judged was built in
  two steps, ``make final`` with the flow of commit ac2c5e1 and then the
  final stage again from the same ``5_eco.odb`` with the fill list of
  commit ab0d355. The layouts of commits f42f053 and 0a9ea63 have had no
  sign-off check.
- No whole ``make signoff`` has run on the mended layout, so it is not
  signed off.

With the row fanout of 9 of commit 88ab0ac, the mended layout had its
whole sign-off in record "Release run of release 1.2".
