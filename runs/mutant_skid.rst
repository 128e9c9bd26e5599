Stepped lclk in the rx_data run (mutant 3)
==========================================

Mutant 3 of the mutants check survived the release run of release 1.0. It
inverts bit 1 of the region that the receive queue records with a unit in
its data skid (``rtl/dll_rx_queue.sv``, ``skid_region[h][position] <=
lane_region[u]``). The region holds back the publication of its write
pointer to fclk while the unit waits in the skid, so a lost hold lets fclk
read a unit before it is written.

At the specified clocks the skid never held more than two entries in any
run, and a unit published early leads its write by at most one lclk cycle,
well inside the 2.5 to 3.3 ns of the crossing. Functional clocks therefore
cannot show the fault. Commit 06f03b8 adds 32 bursts of short TLPs to the
rx_data run, in which lclk advances one cycle at a time and fclk gets four
capture pulses alone after each cycle, enough for a pointer to cross and its
unit to be read. The partner holds its lanes while lclk is stopped.

================================================  ======================================
build                                             rx_data
================================================  ======================================
RTL of 9469f1a                                    pass, 321 TLPs reached fab_rx with
                                                  lclk stopped
hold lost for every lane and skid entry           fail, stale dword 3 of a TLP at fab_rx
(a copy of the RTL)
mutant 3 of the mutated netlist, +signoff_mutant  pass (every run of the bench)
================================================  ======================================

The drawn mutant changes the write for lane 4 into half 0 alone. A counter
added to a copy of the RTL saw lane 4 valid in no cycle of any of the 12
runs at seed 1. The payload of a TLP in the second slot of a block starts at
dword 5 or later, behind the first TLP's LCRC, END, STP, sequence number and
header, so unit 1 of that slot is never cut. This is argued from the store's
cut code and the zero count, not proved.

The sign-off command's checks, each alone on commit 06f03b8 with the final
layout's netlists::

  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed      (99.7% lines, 99.2% branches)
  PASS  mutants      2 of 2 items passed      (26 of 30, 19 of 20; survivors 3, 15, 22, 23, 112)
  PASS  gatesim      24 of 24 items passed

Not run: a whole sign-off run on 06f03b8. The rx_data run now takes about
1.3 s of simulation against 0.43 s, once for every mutant that reaches it.
Mutant 3 stays open in the pending list.
