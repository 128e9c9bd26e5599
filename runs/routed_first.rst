First routed run and whole sign-off
===================================

This run took the RTL of the previous record through the clock trees,
routing, the timing ECO, fill and the GDS merge (``make final views``, eight
threads, flow of commit 5816227), and then through a whole run of the
sign-off command (``signoff run signoff/sokolov_dll.toml -j 4``, 34 GB at
its peak). That run had not finished when this record was written: after
3.5 hours it was in the audits of the constraints, which took about 50
minutes a mode and corner, and the checks below it names as not yet
reported had no verdict. The project's own checks ran on the same layout.

The flow from the synthesized netlist to the GDS and views takes about nine
minutes. The detailed route first left 531 markers, all on M4 at the pins
of the two 128-word register files on the west edge of their channel. The
router reached those pins through the macros' supply stripes, which start
48 nm inside the macro. Mirroring them alone moved the markers to their
east edge, and only once the columns stood on a 2.88 um lattice of the
track pitches, counted from the first column whose pins route clean, did the
route close with no marker.

Sign-off
--------

==============  ========  ==========================================================
check           result    figure or cause
==============  ========  ==========================================================
lock, design    PASS
bench           PASS      17 runs (12 of the bench, 2 of the capture bench)
coverage        PASS      99.8% of lines, 99.3% of branches
mutants         OPEN      the tool row of that time; the rewrite that followed passes
size            OPEN      168,760 cells (buffers and ties aside) against 150,000
structure       PASS      16 unread datak inputs listed with their reason
equiv, rtl      PASS      278 of 124,848 points of rtl rest on random cycles
crossings       PASS
gatesim         PASS      24 runs on both netlists
placement       PASS
macros, grid    PASS
lvs             PASS      metal and vias traced to every pin
drc             FAIL      332 markers of M6.W.2 (M6 wider than 0.64 um vertically)
antenna         N/A       the kit has no antenna rules
power           PASS      estimate: the macros' power is what their Liberty states
ir              PASS      VDD 2.30%, VSS 1.97% (at most 3%)
parasitics      PASS
corners         PASS      one set of RC rules serves the slow and the fast corner
slack           FAIL      shift mode only, see below
electrical      FAIL      29 pins over the slew limit at SS, 31 ports without a buffer
clocks, sdc     --        not yet reported
constrained     --        not yet reported
exceptions      --        not yet reported
routing         --        not yet reported
goals, faults   --        not yet reported
==============  ========  ==========================================================

Timing as the sign-off command reads it, worst slack in ps:

========  ======  =======  =======  =================================
mode      corner  setup    hold     slew limit
========  ======  =======  =======  =================================
func      SS      +70.2    +22.2    30 pins over 320 ps (349 worst)
func      TT      +214.6   +12.1    met
capture   SS      +70.2    +22.2    30 pins over 320 ps
shift     SS      -287.8   -96.5    30 pins over 320 ps
shift     TT      +152.0   -78.6    met
shift     FF      +443.1   -71.6    met
========  ======  =======  =======  =================================

The shift-mode setup misses are the bounds on scan_en and the pulse counts
into the clock controllers: the port budget counts from the reference
register's clock arrival, about 500 ps behind the pin, so the scan_en tree
had 1.0 ns instead of the planned 1.5 ns::

  Startpoint: scan_en (input port clocked by tclk)
  Endpoint: u_lclk_occ.u_scan_en_sync.first_stage$_SDFF_PP0_
    4.0000    4.4948 ^ input external delay
    ...       5.7511   data arrival time (12 stages of the scan_en tree)
    5.5000    5.5000   max_delay
                      -0.2878   slack (VIOLATED)

The shift-mode hold misses are the paths from scan_in to the first flop of
each chain, which the functional constraints of the flow leave untimed, so
no step repaired them. The slew misses are one repair net at the slow
corner, which the router's own extraction read under the limit. The 31 ports
without a buffer are those that no repair had buffered, since the flow put
no buffer at the ports.

The DRC markers lie at the stacks of vias from the M5 straps to the M8
mesh. Each stack took 14 rows of cuts across the 1.6 um strap, and its M6
landing was 1.5 um tall against the deck's 0.64 um.

Project checks
--------------

==================  ========  ===============================================
check               result    figure
==================  ========  ===============================================
scan shift          PASS      16 chains, 40,201 flops, every bit
SLVT share          PASS      5.7% (11,658 of 203,835 cells)
outline             PASS      core 558.9 x 124.2 um (4.500), 51.8% start
clock skew          PASS      at most 47.3 ps over the flops of a domain
insertion delay     FAIL      490 ps in shift (tclk) and 350.6 ps in capture, SS
clock slew          FAIL      181.5 ps at the macro clock buffers' inputs
occ-sim, xprop-sim  PASS
four-state, final   PASS      no control output unknown after reset
==================  ========  ===============================================

What followed
-------------

* The bounds on scan_en and the pulse counts now count the reference
  arrival: 6.0 ns and 5.3 ns, well inside the controllers' eight-cycle wait.
* A second timing ECO runs in shift mode after the functional one.
* Routing repairs slew with 15% in hand, and every port gets a buffer at
  placement.
* The M5 to M8 stacks keep to five rows of cuts (0.51 um landings).
* Each macro clock pin is fed through repeaters every 40 um, which brings
  every clock tree pin under 70 ps at the slow corner.
* The controllers' gates are ICGx2 in SLVT.
* The mutant check runs since the LCRC engine's first-dword write was
  rewritten (the mutant flow's Verilog misread a part-select write with a
  variable base), and the tests added for its survivors catch 26 of 30.

The insertion delay in shift mode stays over the target, because tclk
enters at the west end, about 280 um from the controllers.

.. image:: routed_first.png
   :width: 100%

The picture shows the routed block without the supply nets and fill: the
receive queues at the west end under their routing, the replay banks along
the north edge at the east end, and the lane pins along the south edge.
