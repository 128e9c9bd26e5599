Clock controllers beside their pins
===================================

The floorplan check found both clock controllers far from their clock pins
in the placement of the later RTL::

  FAIL  23 cells of the lclk controller within 15 um of its pin (23 are not)
  FAIL  23 cells of the fclk controller within 15 um of its pin (23 are not)

Nothing held them there, and the placer put them among their loads. The
placement script now gives each controller a region of 12 um by 8.1 um
against the core edge at its clock pin, which other cells may share.

The first try put only the controller's named cells (registers, clock gates
and mux cells) into the region. Synthesis renames the controller's gates, so
they stayed behind, and capture mode showed the long wires between them::

  fclk u_fclk_occ -> u_fclk_occ    -1805.1 ps    4 endpoints
  lclk u_lclk_occ -> u_lclk_occ    -1113.9 ps    3 endpoints

The region now also takes every gate whose output feeds only the controller,
found by walking back from its cells, which brings 66 cells into each region
instead of 21. The controller paths then met timing, and the floorplan check
passes.

=================================  ==============  ==============  ==============
figure                             no region       named cells     fan-in cones
=================================  ==============  ==============  ==============
cells in each region               --              21              66
controller within 15 um of pin     no              yes             yes
worst capture slack, fclk (ps)     -253            -1805           +1
worst capture slack, lclk (ps)     -228            -1114           -7
=================================  ==============  ==============  ==============

The first column comes from an older RTL, so its slack is shown only to
place the capture figures; the last two columns share one frozen copy of the
RTL.
