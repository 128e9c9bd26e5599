Scan ports and controller select pins
=====================================

The first placement of the full design met its own checks, but its timing
report showed every chain port as the worst path of its clock::

  tclk u_receive.u_egress.fab_rx_data[36]$_DFF_P_/QN -> scan_out[15]       -4356.6
  fclk scan_in[15] -> u_receive.u_egress...unit[56]$_DFF_P_/SI              -3616.0
  lclk scan_in[0]  -> u_receive.u_deframer.u_lcrc.carry[20]$_DFFE_PP_/SI    -3054.1

The scan ports carry the 4 ns tclk budget in every mode, and the timer keeps
the SI setup check of a scan flop even with scan_en held low. In the
functional and capture modes this timed a tclk port against an lclk or fclk
register. The chain ports carry data only in shift, so in the other two modes
they are now bounded by ``set_max_delay -ignore_clock_latency`` of 4.8 ns
(the 4 ns outside plus the path inside) with their hold left to the shift
mode, where they are timed against tclk.

The early sign-off run on the same layout then failed on the shift and
capture constraints::

  fail read/shift: constraints/shift.sdc:10: pin 'u_lclk_occ.u_test_mux.u_select/Y' not found

Timing-driven global placement removes buffers that it finds inside the
logic, and it took the select buffers of both controllers' clock muxes, whose
output pins carry the case analysis of the test modes. The placement script
now sets ``set_dont_touch`` on the mux cells of both controllers before it
places anything.

The next run showed a hold miss of 395 ps at the clock gating check of the
fclk controller's test mux, from its pulse_select register, in the functional
mode. The controller holds its registers in reset while test_mode is low, so
the functional constraints now hold the test mux select at 0 by case
analysis as well, as the shift mode does.

The later run also carries newer RTL from the unit owners, so its setup
figures show both changes.

==================================  ===========  ===========
figure                              before       after
==================================  ===========  ===========
worst lclk setup, functional (ps)   -3054        -251
worst fclk setup, functional (ps)   -3616        -369
worst hold before repair (ps)       -426         -7
early sign-off, sdc check           2 failures   see the table in the README
==================================  ===========  ===========
