Runs
====

Each row is one run of the flow on the full design. Up to placement, timing
is read at the slow corner with ideal clocks and parasitics estimated from
the placement, with 5% derates (10% on the macros) and the setup
uncertainties of the constraints. WNS and TNS are then given as lclk / fclk
in the functional mode, and hold is the worst hold slack before any hold
repair. For the routed runs, WNS and TNS are the worst of both clocks in the
functional mode at the slow corner and hold the worst of all modes and
corners, from the sign-off command where it ran and from the router's
extraction otherwise, as the record says. Overflow is the final density
overflow of global placement, and 0 for a routed run whose global route
left none. DRC counts the router's markers, then the deck's. Area is the
area of the standard cells after legalization (scan flops and repair
buffers included, taps, fill and macros left out). The macros' timing comes
from their typical-only Liberty views, which makes every figure that
involves them an estimate.

=========================  ===================  ============  ===============  =========  ========  =======  ==========
run                        stage reached        WNS (ps)      TNS (ns)         hold (ps)  overflow  DRC      area (um2)
=========================  ===================  ============  ===============  =========  ========  =======  ==========
macro tiers (first try)    floorplan, stopped   --            --               --         --        --       --
first placement            global placement     -229 / -466   not recorded     -426       0.10      --       --
controller select pins     global placement     -488 / -717   -416.3 / -304.8  -395       0.10      --       27,500
placement, MAX_STARTS 2    global placement     -251 / -369   -34.7 / -31.3    -7         0.10      --       26,817
placement, later RTL       global placement     -228 / -253   -23.9 / -21.9    -7         0.10      --       26,990
placement, integrated RTL  global placement     -3.7 / +31.5  -0.004 / 0       --         0.096     --       --
controller regions         global placement     -7 / +1       -0.014 / 0       -7         0.10      --       27,283
first routed run           GDS, whole sign-off  +70.2         0                -96.5      0         0 / 332  29,330
routed, frozen RTL         GDS                  +57.4         0                +7.1       0         0 / --   29,424
whole run, frozen layout   whole sign-off       +67.4         0                -3.0       0         0 / 0    29,424
whole run, 0cb9dbe layout  whole sign-off       +0.2          0                -2.0       0         0 / 0    29,323
routed, 5.4 um M8 mesh     GDS, slack sign-off  +12.6         0                +12.5      0         0 / --   29,559
changes after freeze       bench, sign-off      --            --               --         --        --       --
final, clock distribution  GDS, slack sign-off  +29.0         0                +2.7       0         0 / 0    28,703
release 1.0 (2041d2c)      whole sign-off       +29.0         0                +2.7       0         0 / 0    28,703
rx_data stepped (06f03b8)  bench, sign-off      --            --               --         --        --       --
designed clocks, first     GDS                  +17.0         0                +14.3      0         0 / --   --
designed, escaped names    GDS, slack sign-off  --            --               --         0         0 / --   --
designed clocks (924e9ac)  GDS, sign-off parts  +48.9         0                +3.7       0         0 / 0    28,873
release 1.1 (7c69acf)      whole sign-off       +48.9         0                +3.7       0         0 / 0    28,873
rates (9469f1a)            rate bench           --            --               --         --        --       --
RTL repairs (7c4a843)      bench, sign-off      --            --               --         --        --       --
repaired layout (7c4a843)  GDS, sign-off parts  +94.5         0                +0.9       0         0 / --   --
repaired, whole sign-off   sign-off, not ended  +94.5         0                +0.9       0         0 / 0    --
mended layout (6bb2916)    GDS, sign-off parts  +25.4         0                +1.8       0         0 / --   --
mended layout (f42f053)    GDS, make checks     +23.4 (flow)  0                +13.7      0         0 / --   --
mended layout (0a9ea63)    GDS, make checks     +30.3 (flow)  0                +14.3      0         0 / --   --
release 1.2 (88ab0ac)      whole sign-off       +47.1         0                +1.7       0         0 / 0    29,031
documents (1dbf673)        whole sign-off       +47.1         0                +1.7       0         0 / 0    29,031
release 1.3 (aadb3c4)      whole sign-off       +26.1         0                +6.3       0         0 / 0    29,113
=========================  ===================  ============  ===============  =========  ========  =======  ==========

The records below say what each run decided. ``signoff.csv`` holds the
figures that release 1.3's run wrote with ``--record``; the sign-off
command generates it, and the record check of every later whole run
compares with it.

.. toctree::

   macro_tiers
   scan_ports
   max_starts
   placement_timing
   crossings
   controller_regions
   equivalence
   placement_integrated
   routed_first
   routed_frozen
   whole_frozen
   routed_mesh
   changes_after_freeze
   clock_distribution
   release
   mutant_skid
   clock_figures
   clock_budget
   clock_designed
   release_1_1
   rates
   rtl_repairs
   repaired_signoff
   mended_layout
   release_1_2
   signoff_1dbf673
   release_1_3
