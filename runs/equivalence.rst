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
  scan_en=0, test_mode=0; ...

These runs let an unknown value of the reference take any value, because
synthesis reported three array reads that can pass the end of their array
(SV-276), which the reference writes as x. With one NAND2 of the placed
netlist changed to a NOR2, the same job ended after 16 minutes without a
proof (exit 2), which the flow counts as a failure. The proof covers the functional mode only; the
shift and capture behaviour of the chains and the clock controllers is left
to the scan shift simulation and the controller simulation.

Unknown values taken as differences
-----------------------------------

Two of the three reads were mended in the transmit group, so that the job
now treats an unknown value of the reference as a difference:

=========================  ====================================================================
read                       change
=========================  ====================================================================
non-posted park, line 72   the source dword of each position is a 3-bit sum, which wraps as
                           the signed ``% 8`` did but can never leave the beat
packer, lines 337 and 339  the framed slots of a piece grow from 10 to 16 entries, the empty
                           ones zero, so that every 4-bit slot index reads a defined value
=========================  ====================================================================

The third, ``position_third[2 - int'(open_hdr_count)]`` in the receive
deframer, is reached only while the count is below 3, so it stays in range
in every state and the synthesis warning remains. With both changes the
synthesis log lists only that read, and the same job without the option
proves the placed netlist in about a minute::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled,
  with registers free (not paired one to one), assuming inputs held at constants:
  scan_en=0, test_mode=0; control_rule: off ...

==========================================  =========  ==========================
job                                         time       verdict
==========================================  =========  ==========================
settled, unknowns free, mended RTL          1 min      equivalent
settled, unknowns as differences, mended    1 min      equivalent
settled, unknowns as differences, frozen    12 min     stopped, no verdict
==========================================  =========  ==========================

The wider slots put zeros where the reference had x, so the packer's slot
multiplexer changes. At placement, before the clock tree and the ECO rounds,
the functional timing reads:

==============  ===================  ===================
RTL             lclk WNS, endpoints  fclk WNS, endpoints
==============  ===================  ===================
frozen          -32.2 ps, 6          -30.1 ps, 5
mended          -39.3 ps, 16         -22.9 ps, 1
==============  ===================  ===================

The worst lclk path of the mended RTL runs from ``chunk_length_hot`` to
``shift_hot`` in the packer's emit decision, which the change does not
touch, and the next from ``emit`` into the replay read. Timing after routing
and the ECO rounds had not been run on the mended RTL at the time. The
final layout is built from it, and the record of the release run gives its
timing.
