Equivalence of the placed netlist
=================================

The check proves the placed, scan-stitched netlist equal to the RTL with
scan_en and test_mode held at 0 (``make equivalence``). The first three runs
did not end in a proof:

====================================  =========  ==========================================
job                                   time       verdict
====================================  =========  ==========================================
replace, unknowns taken as values     18 min     inconclusive, 11 points differ
reset on both pins, unknowns free     25 min     inconclusive, budget exhausted
settled, unknowns free                15 min     inconclusive, the same 11 points differ
settled, on a frozen copy of the RTL  1 min      equivalent
====================================  =========  ==========================================

The points that differed were all in the receive queue's output word::

  diagnosis: suspect: u_receive.u_queue.data_out[104]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net at its data

The unit owners were editing that file while these runs went on, and the
reference was written from the RTL a minute after synthesis had read it, so
the two described different RTL. Run on a frozen copy, so that synthesis, the
layout and the reference all read the same files, the same job proved the
design in about a minute::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled,
  with registers free (not paired one to one), assuming inputs held at constants:
  scan_en=0, test_mode=0; golden_x: dont_care ...

The job keeps ``golden_x: dont_care`` because several units read past the
end of small arrays (the synthesis log lists them as SV-276), which the
reference writes as x. With one NAND2 of the placed netlist changed to a
NOR2, the same job ended after 16 minutes without a proof (exit 2), which
the flow counts as a failure. The proof covers the functional mode only; the
shift and capture behaviour of the chains and the clock controllers is left
to the scan shift simulation and the controller simulation.
