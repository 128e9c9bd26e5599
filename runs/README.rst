Runs
====

Each row is one run of the flow on the full design. Timing is read at the
slow corner with ideal clocks and parasitics estimated from the placement,
with 5% derates (10% on the macros) and the setup uncertainties of the
constraints, so the figures are estimates until the clock tree is built and
the wires are extracted. The macros' timing comes from their typical-only
Liberty views, which also makes every figure that involves them an estimate.
WNS and TNS are given as lclk / fclk in the functional mode, and capture mode
reads the same at this stage. Hold is the worst hold slack before any hold
repair. Overflow is the final density overflow of global placement. Area is
the area of the movable cells after legalization (scan flops and repair buffers included, taps and macros left out).

=========================  ==================  ===============  =====================  ========  ========  =====  ==========
run                        stage reached       WNS (ps)         TNS (ns)               hold (ps) overflow  DRC    area (um2)
=========================  ==================  ===============  =====================  ========  ========  =====  ==========
macro tiers (first try)    floorplan, stopped  --               --                     --        --        --     --
first placement            global placement    -229 / -466      not recorded           -426      0.10      --     --
controller select pins     global placement    -488 / -717      -416.3 / -304.8        -395      0.10      --     27,500
placement, MAX_STARTS 2    global placement    -251 / -369      -34.7 / -31.3          -7        0.10      --     26,817
placement, later RTL       global placement    -228 / -253      -23.9 / -21.9          -7        0.10      --     26,990
placement, integrated RTL  global placement    -3.7 / +31.5     -0.004 / 0             --        0.096     --     --
controller regions         global placement    -7 / +1          -0.014 / 0             -7        0.10      --     27,283
=========================  ==================  ===============  =====================  ========  ========  =====  ==========

No run has reached the clock tree or routing yet, so there is no DRC count.
The records below say what each run decided.

.. toctree::

   macro_tiers
   scan_ports
   max_starts
   placement_timing
   crossings
   controller_regions
   equivalence
   placement_integrated
