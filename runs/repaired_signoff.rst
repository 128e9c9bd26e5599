Whole sign-off of the repaired layout
=====================================

One ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean
clone of commit 7e0b2c9 (the repaired RTL of commit 7c4a843 with the flow
of release 1.1) with an empty build folder and the locked limits beside
it. The flow took 14 min 47 s at the pinned four threads, and its
synthesized netlist, placed, clock tree, routed and final DEFs, GDS and
final netlist are byte-identical to the repaired layout of record "RTL
repairs after release 1.1". The hand-off views took about 3 minutes.

The sign-off command had not ended when this record was written, 5 h 31 min
after it started, and the session ended that run, so it gave no verdict and
wrote no ``runs/signoff.csv``. The checks that had ended::

  PASS  lock         3 of 3      PASS  gatesim      24 of 24
  PASS  size         2 of 2      PASS  drc          3 of 3
  PASS  design       14 of 14    PASS  placement    4 of 4
  PASS  structure    7 of 7      PASS  parasitics   3 of 3
  PASS  bench        17 of 17    PASS  electrical   19 of 19
  PASS  coverage     3 of 3      PASS  slack        54 of 54
  PASS  equiv        6 of 6      PASS  corners      14 of 14
  PASS  rtl          7 of 7      PASS  lvs          7 of 7
  PASS  mutants      2 of 2      PASS  crossings    14 of 14
  PASS  power        5 of 5      PASS  exceptions   3 of 3
  PASS  constrained  26 of 26    PASS  sdc          31 of 31
  PASS  grid         7 of 7      PASS  macros       15 of 15
  FAIL  clocks       15 of 21

The clocks check fails on the skew of the fclk port registers in func and
capture::

  fail port_skew/func/SS/fclk: 0.047083 ns (at most 0.04165),
    u_transmit.u_ingress.queue_data[252]$_DFF_P_/CLK at 0.246, mean 0.2931;
    12 of 802 port registers over
  fail port_skew/func/FF/fclk: 0.04191 ns (at most 0.04165), ...;
    1 of 802 port registers over

The same item fails at TT and in capture at every corner (47.0, 43.2 and
41.9 ps). The limit is 5% of the fclk period. An early transmit ingress
register on the fclk tree, 47 ps ahead of the mean of the 802 port
registers at SS, sets the figure. Release 1.1 passed this item on the old
placement. The cause in the clock tree has not been read yet, and no fix
was tried. The layout is therefore not signed off whatever the checks that
had not ended (routing, ir, goals, record) would have given, and
``make checks`` did not run in this clone.

Slack by mode and corner, read from the slack check's path reports of this
run, equals the partial run of record "RTL repairs after release 1.1"
(setup +94.5 / +51.3 / +92.2 ps at SS in func, shift and capture, hold
+0.9 ps in shift at FF and +5.0 ps in func and capture at FF).

The audits behind the sdc, constrained, exceptions and clocks checks took
56 to 66 minutes per mode at SS, one at a time, so the whole run takes
about 6 hours on this layout against release 1.1's 4 h 8 min.
