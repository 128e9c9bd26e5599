Placement of the integrated RTL
===============================

This run placed the RTL after the fixes of the receive paths, the credit
gate, the LCRC engine, the replay stream, the UpdateFC record and the reset
order (``make place timing check-floorplan``, six threads, MAX_STARTS 2). All
twelve bench runs pass on the same RTL. Timing is read at the slow corner with
ideal clocks, 5% derates (10% on the macros), the uncertainties and the port
budgets.

======== ======= ========== ========= ==============
mode     clock   WNS (ps)   TNS (ps)  failing ends
======== ======= ========== ========= ==============
func     lclk    -3.7       -3.7      1
func     fclk    +31.5      0         0
capture  lclk    -3.7       -3.7      1
capture  fclk    +31.5      0         0
======== ======= ========== ========= ==============

The one failing end lies inside the receive LCRC engine::

  lclk u_receive.u_deframer -> u_receive.u_deframer   -3.7 ps   1 endpoints
      from u_receive.u_deframer.u_lcrc.stage1_window[0][72]
      to   u_receive.u_deframer.u_lcrc.stage2_part[0][12]

Both clocks are within the placement target (lclk at least -50 ps, fclk at
least -42 ps). Against the earlier run on older RTL (-228 ps and -253 ps),
the receive store, queue and egress paths and the DLLP decode no longer
appear among the failing ends.

========================  ==================  ==================
figure                    earlier RTL         this run
========================  ==================  ==================
lclk WNS / TNS            -228 ps / -23.9 ns  -3.7 ps / -3.7 ps
fclk WNS / TNS            -253 ps / -21.9 ns  +31.5 ps / 0
synthesized cells         about 174,000       169,184
placed cells              not recorded        196,309
core                      558.9 x 124.2 um    558.9 x 124.2 um
start / placed use        51.8% / 53.7%       51.7% / 53.5%
SLVT share of cells       8.9%                7.5%
final overflow            0.10                0.096
========================  ==================  ==================

The floorplan and scan check passes: 24 macros in their tiers, facing pairs
across 6 um channels, pins on their edges in lane order, 16 chains each in
one clock domain, 175 plain flip-flops (controller registers and synchronizer
first stages). Not checked by this run: hold (no tree), clock tree, routing,
IR drop. The synthesized size is over the ceiling and stays open.

.. image:: placement_integrated.png
   :width: 100%

The picture shows the cell density of the placement, with the macro rows
along the north edge and the pins on the long edges.
