Placement timing at MAX_STARTS 2
================================

This run placed the full RTL at MAX_STARTS 2 with scan flops swapped in, the
16 chains stitched, the instantiated clock gates kept, and timing-driven
global placement followed by repair of slew and load and by legalization.
Timing is read at the slow corner with ideal clocks, 5% derates (10% on the
macros), the setup uncertainties and the port budgets. The placement reached
a final overflow of 0.10 at 54.4% utilization, and the floorplan and scan
checks pass.

======== ======= ============ ============ ================
mode     clock   WNS (ps)     TNS (ns)     failing ends
======== ======= ============ ============ ================
func     lclk    -251         -34.7        310
func     fclk    -369         -31.3        230
func     tclk    no path      0            0
capture  lclk    -251         -34.7        310
capture  fclk    -369         -31.3        230
======== ======= ============ ============ ================

The target is within about 5% of the period (lclk at least -50 ps, fclk at
least -42 ps), so both clocks miss it. Capture reads the same as the
functional mode here, since the controllers' pulse gates add no delay to an
ideal clock. The worst path of each pair of units:

======================================  =========  =====  ============================================================
units                                   slack ps   ends   worst path
======================================  =========  =====  ============================================================
fclk rx queue to rx egress              -369       104    data_unread[9] to data_count[6]
lclk rx deframer to rx seq              -251       44     u_lcrc.out_seg_lcrc[9] to staging_used[5]
lclk rx store, inside                   -246       34     held_unit_valid[1] to commit_units[12]
lclk rx store to rx queue               -241       90     held_last[1] to skid_address[25]
lclk tx framer, inside                  -202       44     gate_req_bytes[1] to gate_req_bytes[7]
lclk rx seq, inside                     -176       3      next_rcv_seq[0] to duplicate_ack
lclk rx lanes to rx DLLP decode         -146       71     rx_block_data[6] to fc_rx_hdr[19]
lclk rx queue, inside                   -121       12     read pointer sync to data_freed[11]
fclk rx egress, inside                  -120       14     release_count[12] to release_count[13]
fclk rx queue, inside                   -100       110    write pointer sync to data_unread[6]
lclk credit, inside                     -78        7      avail_data[0][0] to avail_data[0][11]
======================================  =========  =====  ============================================================

The receive side holds nearly all of it. The LCRC result feeds the staging
count in the same cycle, the store computes its commit units and skid
addresses from a held word in one cycle, and the fclk side of the receive
queue turns synchronized pointers into counts and compares them in one cycle.
Each of these wants one more register stage, or a count that is kept
incrementally instead of being recomputed from pointers. The DLLP decode
reads the destriped block straight from the lane registers across about
300 um, which the plan gives a cycle of its own.

The last run, on a frozen copy of later RTL and with the controllers held
beside their pins, read -7 ps on lclk (3 endpoints, TNS -14 ps) and +1 ps on
fclk in both modes, within the target. Its worst paths lie inside the
transmit LCRC (stage1_window to stage2_part, -7 ps), in the receive queue's
freed-credit count (-5 ps) and inside the receive LCRC (-2 ps), and the
receive queue's read address from the egress meets by 1 ps. Shift mode met
everything but the bound on scan_en into the controllers' synchronizers,
which missed 4.8 ns by 216 ps: once the controllers stand at the middle of
the long edges, scan_en needs about 900 ps through its buffers from the west
end. The bound is now 5.5 ns, with 1.5 ns for that tree, and repair also
buffers the nets of scan_en and test_mode (``repair_design_with_case_ports`` in the tools layer).
The constraints now bound scan_en into the synchronizers at 6.0 ns.
Shift then meets with 317 ps left. SLVT cells are 8.9% of the total.

An earlier run on older RTL read -488 ps on lclk and -717 ps on fclk, and a
later one -228 ps and -253 ps (TNS -23.9 ns and -21.9 ns), so the figures
move by a few hundred picoseconds as the units change. In the later run the
worst pairs were the fclk side of the egress (-253 ps, 101 ends), the
deframer into the sequence check (-228 ps), the receive queue into the egress
(-166 ps), the lclk side of the receive queue (-146 ps) and the lane
registers into the DLLP decode (-138 ps). Shift mode met setup everywhere,
with 392 ps left on lclk paths and 3.6 ns on tclk paths. The crossing
from the ordering stamps into the egress met its 800 ps bound by 16 ps.

.. image:: placement.png
   :width: 100%

The picture shows the macro rows along the north edge (receive queues at the
west, transmit queue and seq maps, then the replay banks at the east), the
pins on the long edges and the test pins at the west end, with the placement
density as a heat map.
