Project checks
==============

The sign-off command judges timing, electrical rules, the power grid, DRC,
LVS and the testbench. A few targets of the specification lie outside what it
measures, and the project checks them with its own short scripts. They run on
the final layout in ``build/flow`` beside the sign-off command when you run
``make signoff``, and you can run them alone with::

    make checks

``checks`` runs every check below, goes on after a failure, and fails at the
end if any check failed. Each script prints its figures as it runs and ends
with a ``PASS`` or ``FAIL`` line. A missing input, tool or report section, or
a line that cannot be parsed, is a failure, never a pass.

Checks
------

==================  ================================  ============================================  ======================
Target              Script                            Checks                                        Limit
==================  ================================  ============================================  ======================
check-scan          scripts/check_scan_chains.py      shift through all 16 chains in simulation     every bit, exact latency
check-clock-skew    scripts/check_clock_tree.tcl,     clock arrival at the registers, per domain,   skew 80 ps, insertion
                    scripts/check_clock_skew.py       mode and corner                               delay 350 ps
check-clock-slew    scripts/check_clock_tree.tcl,     slew at every pin of the clock trees          the SDC's clock path
                    scripts/check_clock_slew.py                                                     limit
check-vt-share      scripts/check_vt_share.py         SLVT cells among the standard cells           35%
check-outline       scripts/check_outline.py          die, core, length against height, starting    4.5 within 2%, 52%
                                                      utilization                                   within 2 points
occ-sim             (simulator rules)                 clock controllers: pulse count, spacing and   exact
                                                      no runt pulse
xprop-sim           (simulator rules)                 four-state run of the RTL from unknown state  no unknown output
check-xprop-final   tests/xprop/dll_xprop_tb.sv       the same bench on the final netlist           no unknown output
check-views         scripts/check_views.py            hand-off views against each other and the     every pin, chain and
                                                      committed pin orders and scan description     corner agrees
==================  ================================  ============================================  ======================

Inputs
------

The inputs are make variables, so you can point a check at another stage.

================  ===============================  ==========================================
Variable          Default                          Used by
================  ===============================  ==========================================
FINAL_V           build/flow/6_final.v             scan, SLVT share, four-state run
FINAL_DEF         build/flow/6_final.def           clock checks, outline
HAND_OFF_SPEF     build/checks/hand_off.spef       clock checks: FINAL_DEF's wires, extracted
CLOCK_PARASITICS  ``$(HAND_OFF_SPEF)``             clock checks; ``placement`` estimates wires
FLOORPLAN_DEF     build/flow/2_floorplan.def       outline (starting utilization)
FLOW_SETTINGS     flow/settings.tcl                outline, clock checks
CHECK_JOBS        3                                parallel timing sessions, simulator threads
VIEW_DIR          build/flow/views                 views check (GDS, LEF, Liberty, netlist)
VIEW_DOC_DIR      doc                              views check (pin orders, scan description)
================  ===============================  ==========================================

Work files go to ``build/checks``. For example, to check the chains of the
placed netlist, or the clock trees before routing::

    make check-scan FINAL_V=build/flow/3_place.v
    make check-clock-skew FINAL_DEF=build/flow/4_cts.def CLOCK_PARASITICS=placement

Scan shift
----------

The script traces each chain in the netlist from ``scan_in[i]`` to
``scan_out[i]``, through the SI pin and the QN or Q output of each flip-flop
and through any buffers and inverters between them. It counts the flip-flops
and the inversions. ASAP7's scan flip-flop has only QN, so a chain with an odd
number of flip-flops inverts. A chain that forks, ends at the wrong port or
passes a flip-flop twice fails, and so does a scan flip-flop that lies on no
chain.

It then writes a bench that resets the clock controllers in functional mode,
holds ``test_mode`` and ``scan_en`` high, and clocks ``tclk`` at 100 MHz
while the fast clocks run. Each chain gets a walking one, a walking zero and
random bits for its length plus 256 cycles. The bench records ``scan_out``
before each rising edge, and the script compares every bit after the chain's
latency with the input, inverted where the chain inverts. The simulation is
four-state, so an unknown bit is a mismatch.

The bench uses the kit's RVT cell models, renamed for the LVT and SLVT
cells, with a 10 ps delay on every flip-flop output. The clock trees are
zero-delay in this simulation, and without that delay a flip-flop on a deeper
branch would take the value its neighbour has just launched. The simulation
therefore checks connection and logic, not timing, which the shift mode's
timing covers.

Clock arrival and skew
----------------------

One timing session for each mode (``func``, ``shift``, ``capture``) and corner
(SS, TT and FF) reads the layout, one corner's Liberty, the mode's SDC and the
extracted parasitics, and propagates the clocks.

The parasitics are extracted from the final DEF by OpenROAD
(``scripts/extract_def.tcl``), with the kit's extraction rules and with each
cut layer given the kit's via resistance, read from the kit's
``set_layer_rc -via`` lines, since the technology LEF gives none. Read from
the DEF, the widened trunk wires take the default width's resistance, so
these are the wires that a reader of the hand-off DEF times. On the layout
of release 1.3 this extraction equals the sign-off command's parasitics but
for the date line. The flow's own extraction (``build/flow/6_final.spef``)
gives the widened wires their drawn width and the vias no resistance: on
release 1.2's layout it read the clock slew at most 69.5 ps, where this
extraction reads 124.3 ps. The session walks each
clock from its port through buffers, clock gates and muxes to the register
clock pins, and writes the arrival (late and early, rising edge) at each
register and the slew at each pin of the walk to ``build/checks/clock``.
Register clock pins that no walk reaches are added, so every register of the
layout is in the report.

Each register falls into one class, by where its clock pin lies:

==========  ==========================================  ===========================================
Class       Registers                                   Held to
==========  ==========================================  ===========================================
tree        flip-flops and macro clock pins below the   the mode's clock, skew 80 ps over the
            controller's output mux                     flip-flops, insertion delay 350 ps over
            (``u_lclk_occ.u_mode_mux.u_mux/Y``)         flip-flops and macro clock pins
controller  flip-flops inside ``u_lclk_occ`` or         the raw fast clock in every mode, skew
            ``u_fclk_occ`` that are not below its       80 ps among themselves, insertion delay
            output                                      350 ps
outside     every other register clock pin              none may exist
==========  ==========================================  ===========================================

In the specification (section Clock controllers) the controller's output
clocks every register of its domain, so the tree class is the domain that
the skew limit names. It holds the scan flip-flops and the first stage of each synchronizer
(the non-scan column), which launches into its second stage in the same
tree. Skew counts flip-flops only, because the macros are clocked from an
early branch on purpose to cover their hold time.

Each controller has 13 registers of its own: the scan_en synchronizer, the
state, the wait counter and the pulse registers. They run on the raw fast
clock and stay off the scan chains, because the controller must keep running
while the chains shift, and they must be ahead of the tree, because they
open the gate that clocks it. They exchange data among themselves, and on
the tree's side they drive only the pulse gate's enable and the test mux's
select at its root. The enable is timed by the pulse gate's own clock gating
check, and case analysis holds the select in every mode. The skew limit
therefore binds them among themselves and not against the tree. The
check prints how far they lead the tree (span) in func and capture, where
both run on the same clock.

A register outside both controllers is clocked around them, and so
gets no capture pulses, or gets no clock at all. Either fails the check.

==================  =========================================================
Figure              Meaning
==================  =========================================================
insertion delay     largest arrival in the class, less the arrival at the
                    first cell behind the clock port
skew                largest minus smallest arrival over the class's
                    flip-flops
non-scan            flip-flops of the class without scan
macros              count and arrival range of the macro clock pins
span                latest tree flip-flop less the earliest controller
                    register, printed and not limited
==================  =========================================================

The arrival at the first cell behind the port is taken off because the SDC
puts the neighbour's driver on every input, and its delay lies outside the
block. In shift mode, tclk reaches both trees, each tree is judged on its
own, and the controllers still run on lclk and fclk. A register that gets no
clock, or a clock other than the one its class expects, fails the check.

The sign-off command's clock figures are defined in another way (the mean
arrival per clock from the port's edge, over the registers of every class
but the macros, together in shift). The record "Clock figures of the sign-off
command" in ``runs`` compares the two on release 1.0.

Clock slew
----------

The same reports give the slew, the worse of rise and fall, at every pin that
a clock reaches in that mode: buffer and gate pins, the controllers' muxes
and the register clock pins. The limit is the one the SDC sets with
``set_max_transition -clock_path``, recorded as the SDC is read, sourced files
included. If the SDC sets none, the check fails and says so.

SLVT share and outline
----------------------

The SLVT share counts instances of the final netlist by their threshold
flavour. Tap, fill and decap cells are left out, and so are the macros. Tie
cells count as standard cells.

The outline check reads the die and the rows of the final DEF and the flow
settings. The core is the bounding box of the rows. It checks that the core's
length is 4.5 times its height within 2%, that the margin around the core is
the settings' margin on every side, and that the die and core equal those of
the floorplan. It reports the starting utilization of the floorplan (cells,
taps and macros over the core) against 52% within 2 points, and prints the
die's own ratio and the final utilization.

Bad inputs
----------

``make checks-selftest`` runs each check on an input that it must reject, and
fails if any check passes. The bad inputs are derived from the current final
files in ``build/checks/selftest``.

==========================  ===================================================
Case                        Bad input
==========================  ===================================================
selftest-scan-cut           SI of the middle flip-flop of chain 5 tied low
selftest-scan-enable        SE of the middle flip-flop of chain 3 tied low, which
                            only the simulation sees
selftest-outline            die 5% longer than the floorplan's
selftest-vt-share           every RVT cell turned SLVT
selftest-missing-netlist    a netlist that does not exist
selftest-clock-skew         one report with every register at 200 ps, which must
                            pass, then one lclk flip-flop at 300 ps
selftest-clock-controller   the same report with one register of the lclk
                            controller at 300 ps
selftest-clock-outside      the same report with one lclk flip-flop in the
                            outside class
selftest-clock-slew         the same report with a 60 ps limit and every tree pin
                            at 20 ps, which must pass, then one lclk pin at 75 ps
selftest-xprop-final        ``fab_tx_ready`` left undriven
selftest-views-lanes        two pins of lanes 0 and 7 swapped in the PHY pin order
selftest-views-obstruction  the abstract's obstruction on M7 dropped
==========================  ===================================================

Limits of the checks
--------------------

The scan simulation does not check shift timing or hold on the chains. The
four-state run on the final netlist can report unknowns that the RTL does
not have, because gate-level models are more pessimistic. The clock walk
follows every output of a gate or mux that a clock enters, and stops at
registers and macros. Arrivals carry the SDC's late derate of 5%, so skew
and insertion delay read 5% above the nominal tree. Skew is the spread of
late arrivals, not late against early.

Rate bench
----------

The rate targets are measured at the block's ports by a bench of their own,
``tests/bench/sokolov_dll_rates_tb.sv``, which is not one of the sign-off
command's bench runs. It holds its own link partner and fabric, and checks
every TLP for content, order within its class and LCRC on the far side.
Build and run it with::

    make rates

The target builds the bench at each ``MAX_STARTS`` of ``RATES_STARTS`` (2
and 3) and runs each entry of ``RATES_RUNS`` once. Each run brings the link
up, sends its traffic for 500 lclk cycles of warm-up and counts 1,000 more.
It prints ``FIGURE`` lines and ends with ``RATES PASS`` or ``RATES MISS``,
the figure, its target and the measured value. A figure meets its target
when it reaches it at the target's one decimal. A miss does not fail the
target, because misses are listed in the pending list. A crash, a hang, a
bench error or a log without an agreeing figure and verdict fails it. Logs
go to ``build/rates/logs``.

====================  ==========================================================  ===========  ======
Run                   Traffic                                                     Delay        Target
====================  ==========================================================  ===========  ======
tx_reads              minimum reads on ``fab_tx``, one in every beat in which     --           8.0
                      ``fab_tx_np_ready`` is high
rx_two_classes        minimum reads and completions without data, alternating     16           8.0
rx_three_classes      1-dword posted writes, minimum reads and completions        16           8.0
rx_two_classes_fast   as rx_two_classes                                           10           8.0
rx_posted_writes      posted writes of 4 payload dwords (3-dword header)          16           8.0
====================  ==========================================================  ===========  ======

Transmit is counted in framed TLP dwords (STP to END) at the ``pipe_tx``
pins. The tx_reads run also prints the reads per cycle and the share of fclk
cycles in which ``fab_tx_np_ready`` is high. The partner advertises infinite
credit and acknowledges every TLP in the cycle in which its END arrives. Receive is
counted in framed TLP dwords at the ``pipe_rx`` pins, with ``fab_rx_ready``
always high and no PHY delay. Every target is the 8 dwords per cycle that
the requirements ask for in each direction.

On receive, the partner is built like this block. It packs at most
``MAX_STARTS`` packet starts into a block, keeps at most 256 TLPs for replay
and replays on a Nak. A non-posted TLP without credit waits in a park of 4
while later TLPs pass it, and a posted TLP or completion without credit holds
everything behind it. The delay is the number of lclk cycles from the cycle
in which an UpdateFC's END is on the ``pipe_tx`` pins to the first cycle in
which a TLP that needs its credits can start on the ``pipe_rx`` pins. Both
are counted as the cycle before the edge that registers the value, so a
partner like this block, with 6 cycles from the END to its gate and 10 from
its grant to its STP, has a delay of 16. You can set other runs on the
command line, for example::

    make rates RATES_STARTS=2 RATES_RUNS=rx_two_classes:two_classes:15:8.0
