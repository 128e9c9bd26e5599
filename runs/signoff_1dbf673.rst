Whole sign-off of commit 1dbf673
================================

Commit 1dbf673 changes the documents alone: the specification's Known
limits now give where a TLP whose Length exceeds its payload is refused (by
where its last header or payload dword starts, not by where it ends), and
the interface's receive error table points there. The RTL, testbench,
constraints and flow are those of release 1.2 (commit 88ab0ac).

The run was one command, ``make signoff THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record``, in a clean clone of commit 1dbf673 with an empty
build folder. It built the block from synthesis to GDS at four threads
(14 min 21 s), wrote the hand-off views (3 min), ran the whole sign-off
command (``signoff run signoff/sokolov_dll.toml -j 8 --record``, 1 h 57
min) and then ``make checks`` (7 min), 2 h 22 min in all. For its first 35
minutes ``.ci/run`` ran beside it in another clean clone of the same
commit (it passed, ``make ci`` 2,068 s). Verdict::

  SIGNOFF PASS sokolov_dll: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so the whole run's lock check
had nothing to compare and read not applicable. Once they were placed
beside the clone, ``signoff run signoff/sokolov_dll.toml --only lock``
with its own output folder passed 3 of 3 items in the same clone, during
the run. ``make checks`` failed on the insertion delay in shift mode
alone, as on release 1.2 (row ``clock_insertion``), so ``make signoff`` as
a whole exited with an error (status 2), as the Makefile intends when
either part fails.

The run gave the same synthesized netlist, final DEF and GDS as the
release run of release 1.2, byte for byte (compared by checksum), and
``--record`` wrote ``runs/signoff.csv`` unchanged: its 16 figures equal
that run's. The picture of record "Release run of release 1.2" therefore
shows this layout too.

Checks
------

===========  ======  ==================================================================
check        result  figure or note
===========  ======  ==================================================================
lock         N/A     no locked limits beside the clone; 3 of 3 in a separate run
design       PASS    14 of 14
bench        PASS    17 of 17; 8.0 dwords per cycle transmit and receive
coverage     PASS    lines 99.7%, branches 99.1%
mutants      PASS    86.7% of all (26 of 30), 100% of control (20 of 20)
gatesim      PASS    24 of 24
size         PASS    171,519 cells without buffers and ties (171,978 synthesized)
equiv        PASS    6 of 6, compared with scan_en = 0
rtl          PASS    7 of 7
structure    PASS    7 of 7
crossings    PASS    14 of 14
placement    PASS    4 of 4; 199,077 cells, 29,030.5 um2
macros       PASS    15 of 15
grid         PASS    7 of 7
routing      PASS    5 of 5; wire length 1.89 m
power        PASS    262.1 mW (workload run, TT), 188.4 mW of it in the macros, clock 28.0 mW
ir           PASS    VDD 2.432% (17.0 mV)
drc          PASS    GDS equals the database; the deck's rules outside the 15 that stock
                     blocks break, no marker; 149 of 741 windows
lvs          PASS    7 of 7
corners      PASS    14 of 14
parasitics   PASS    3 of 3
slack        PASS    54 of 54; setup +25.3 ps (shift at SS), hold +1.7 ps (shift at FF)
clocks       PASS    21 of 21; fclk port registers 21.2 ps from their mean at SS against
                     41.65, lclk 21.5 ps against 50
electrical   PASS    19 of 19
sdc          PASS    31 of 31
constrained  PASS    26 of 26
exceptions   PASS    3 of 3
goals        PASS    2 of 2
===========  ======  ==================================================================

Worst slack in ps by the slack check, setup / hold, the same as release
1.2's:

========  ===============  ===============  ===============
mode      SS               TT               FF
========  ===============  ===============  ===============
func      +47.1 / +32.6    +213.5 / +20.6   +261.2 / +8.2
shift     +25.3 / +32.6    +342.7 / +20.6   +409.2 / +1.7
capture   +47.1 / +32.6    +211.2 / +20.6   +257.9 / +8.2
========  ===============  ===============  ===============

``make checks``: outline, SLVT share (6.9%), scan shift, clock slew (at
most 69.5 ps), controller simulations, four-state runs and views passed;
clock skew failed on the shift insertion delay at SS, 423.5 ps (lclk) and
419.8 ps (fclk) against 350, with skew at most 56.2 ps.

What went unchecked
-------------------

- The DRC deck ran on 149 of the die's 741 windows, as it does by default.
  Its 71,082 stock-rule markers fall in 15 rules: V5.M6.AUX.2, V4.M5.AUX.2,
  M1.S.2, LIG.S.4-5, M4.S.5, V2.M3.AUX.2, V7.M8.AUX.2, M5.S.5, V0.S.1,
  LIG.LISD.S.7, V1.S.4, V6.M7.AUX.2, M4.S.3, M4.S.4 and GATE.S.1. Release
  1.1's record gives only their number (14), so which rule is new was not
  found. The 11 GATE.S.1 markers all lie on one FILLERxp5 cell between an
  AOI32xp33 and an INVxp33 at about (383.1, 57.4) um; that is where the
  rule was read, not proof that it is the new one.
- The rate bench was not run; the RTL is unchanged since the rates of
  record "Receive store mends, port register balance and decap fill".
- The open items of release 1.2's record stand unchanged: the shift
  insertion delay, hold of +1.7 ps in shift at FF, the typical-only macro
  views and the static IR check.
