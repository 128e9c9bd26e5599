# Sokolov-DLL

Sokolov-DLL is the data link layer of one coherent host port of a training
accelerator. It sits in a strip between an x8 PIPE PHY (south edge) and the
accelerator fabric (north edge), and moves eight dwords per lclk cycle in each
direction: sequence numbers, LCRC, framing and lane striping on transmit, a
16 KB replay buffer with Ack, Nak and replay, and on receive the deframer,
LCRC and sequence checks, sorting by class into header and data queues that
also carry the TLPs to the fabric clock. Flow control, configuration by
vendor-defined message, link state, two on-chip clock controllers and full
scan complete it. It is one flat ASAP7 block, `sokolov_dll`, with 24 SRAM
macros.

![Designed clock distribution, clock view](runs/designed_clock.png)

The picture is the layout of release 1.1, which `make final` builds at
commit 7c69acf, with the clock distribution that the flow's own script
designs (record "Designed clock distribution" in [runs](runs/README.rst)):
the standard
cells in grey, the 24 macros, both clock controllers at the middle of the
long edges and the clock nets, without the supply mesh and signal wires.
The widened trunk runs along the middle of the core. The receive queues
stand at the west end, the replay banks along the north edge at the east
end, and the lane pins along the south edge in lane order. Release 1.0's
layout is shown in the record "Clock distribution, scan order and hold
buffers".

## Status

Release 1.1 is commit 7c69acf. Its release run, one `make signoff
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of that commit,
ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge), every mode at SS, TT and
FF, in 4 h 25 min (record "Release run of release 1.1" in
[runs](runs/README.rst)). The project's own checks in the same run pass
except for one figure: the insertion delay in shift mode, 431.0 / 422.6 ps
at SS (lclk / fclk), is over the specification's 350 ps and stays open in
`signoff/pending` with its floor of about 375 ps.

Release 1.1 differs from release 1.0 (commit 2041d2c) in its clock
distribution, which the flow's own script now designs instead of the tree
builder (record "Designed clock distribution"), and in the scan order that
the new leaves give. The RTL is still that
of commit 9469f1a. Func and capture now meet the insertion limit (303.5 /
293.3 ps and 338.5 / 327.5 ps at SS, against 331.5 / 340.1 and 366.4 /
374.1 ps on release 1.0), setup at SS rose from +21.4 to +48.9 ps and the
worst hold from +2.7 to +3.7 ps. `make final` gave the released layout
byte for byte three times at the pinned four threads.

The design is one level, so its flat timing is the sign-off command's own.
Each row below names the run of its figure: "release 1.1 run" is the whole
`make signoff` of release 1.1 (the sign-off command, then `make checks`),
and each other row names the target that gave its figure.

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 | release 1.1 run (7c69acf), bench `workload` |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 | release 1.1 run (7c69acf), bench `workload` |
| receive rate with both PHYs' latency | 8 dwords per cycle | about 6.4 with 11 cycles for both PHYs (open) | review row T2, arithmetic on the header credit loop, RTL 9469f1a; no bench run |
| setup, func, capture and shift at SS, TT and FF | met | +48.9 ps (func and capture at SS), +151.7 ps shift; release 1.0: +21.4 ps (capture at SS) | release 1.1 run (7c69acf), slack |
| hold, every mode and corner | met | +3.7 ps (shift at FF), +6.7 ps func and capture at FF; release 1.0: +2.7 ps (shift at FF), +14.0 ps func and capture | release 1.1 run (7c69acf), slack |
| cells | about 165,000 planned, 330,000 ceiling, 495,000 allowed | 169,119 without buffers and ties; 196,862 standard cells placed and routed | release 1.1 run (7c69acf), size and placement |
| SLVT share | at most 35% | 7.1% | release 1.1 run (7c69acf), `make checks` |
| outline | 4.5:1, 52% starting utilization; die at most 72,386 um2 | core 558.9 x 124.2 um (4.500), 51.8% start; die 563.22 x 128.52 um, 72,385 um2 | release 1.1 run (7c69acf), `make checks` |
| skew | at most 80 ps per domain | at most 66.7 ps (lclk) and 51.5 ps (fclk), every mode and corner | release 1.1 run (7c69acf), `make checks` |
| insertion delay, pin to flop | at most 350 ps | func 303.5 / 293.3 ps, capture 338.5 / 327.5 ps; shift 431.0 / 422.6 ps at SS (open) | release 1.1 run (7c69acf), `make checks` |
| clock slew | the SDC's 80 ps | at most 72.7 ps | release 1.1 run (7c69acf), `make checks` |
| IR drop | at most 3% per rail | VDD 2.451%, VSS 2.405% at 262.3 mW (workload run, TT) | release 1.1 run (7c69acf), power and IR |
| DRC, LVS | none | no marker outside the 14 rules that stock blocks break; LVS passes | release 1.1 run (7c69acf), drc and lvs |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | release 1.1 run (7c69acf) |
| mutants | at least 85% of all, 70% in control | 86.7% of all (26 of 30), 95.0% of control (19 of 20) | release 1.1 run (7c69acf) |
| gate-level tests | every test | 24 of 24, synthesized and final netlist | release 1.1 run (7c69acf), gatesim |
| scan shift | every chain | 16 chains, every bit | release 1.1 run (7c69acf), `make checks` |
| hold buffers | (none set) | 2,829, against 3,725 on release 1.0 | `make hold-buffers` on the layout of 924e9ac, byte-identical to release 1.1's |

What is signed off: the sign-off command's whole run on release 1.1. The
hand-off views (GDS, LEF, Liberty at SS, TT and FF written one corner a
session, netlist, SPEF, flattened SDC of each mode, pin orders and the scan
description) build from the layout with `make views`, and their own check
passed in the release run. The integration notes give the chip team what
it needs to place the block twice, with the clock figures of release 1.1.

What is not signed off, or open (each miss a row in `signoff/pending` with its figure):

- the insertion delay in shift mode (row `clock_insertion`), 431.0 and
  422.6 ps at SS, about 56 ps above its floor (record "Designed clock
  distribution"). The specification's clock table gives tclk no insertion
  limit, while the project's clock check holds shift to 350 ps;
- the slack margins mode by mode (row `slack_margins`): the worst setup
  (+48.9 ps) and the worst hold (+3.7 ps) are above release 1.0's (+21.4
  and +2.7 ps), but 12 of the 18 mode and corner margins are smaller, most
  by under 2 ps. Hold in func and capture at FF fell from +14.0 to +6.7 ps,
  and shift setup from +315.1 to +299.2 ps at TT and from +397.6 to
  +377.3 ps at FF;
- review rows T2 and T3: the header credit window of 32 takes a mix of two
  classes to about 6.4 dwords per cycle once both PHYs add 11 cycles, and
  the held UpdateFC fields take a class streamed alone from about 0.82 to
  0.67 TLPs per cycle beside long transmit TLPs (rows `receive_rate_window`
  and `receive_rate_held_fc`);
- mutant 3 (dll_rx_queue skid region, row `mutant_3`) survives. It inverts the region hold
  for one lane alone, which no run reaches, and is argued unreachable
  without a proof. Mutants 15, 22, 23 and 112 survive as unreachable through
  the ports by any input that the specification allows, also without a
  proof. The mutants check passes with them, so they have no row.

The known limits are in the specification's Known limits section and in the
integration notes.

## RTL freeze

The RTL was frozen at commit 93ccd6d and is now frozen at commit 9469f1a,
the last change to `rtl/`. Each change after the first freeze has its own
commit and reason:

| commit | change | reason |
|---|---|---|
| 192a096 | a waiting UpdateFC keeps the totals of the cycle in which it is requested | the control unit bench saw the same non-posted UpdateFC sent twice after one free |
| 3e62a16 | freed header credits are held back while the staging pool is in use | review row S7: a one-class stream of minimum TLPs within the block's credits filled the pool and was Nak'd |
| 8d4dd0e | the link restarts after a reset only once pipe_link_up has fallen and risen again | the reset itself counted as a low sample, so the link restarted although the PHY never dropped it |
| 9469f1a | every array read of dll_tx_np_park and dll_tx_packer stays in range | the equivalence job needed unknown reference values taken as don't care |

From here on an RTL change needs a reason from a report, a review or a
failing test. At the fixed height, 52% starting utilization gives a core of
558.9 x 124.2 um and a die of 563.22 x 128.52 um, with 2.16 um margins.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `sokolov_dll` |
| `tb/` | self-checking testbench and the macro models |
| `tests/` | unit benches, controller and four-state simulations, model tests |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for func, shift and capture (ps, fF) |
| `flow/` | floorplan, grid, scan and placement scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutant checks, every unit bench, the flow through global placement, the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and the
early sign-off run on the placed layout. It takes about 20 to 30 minutes
with six threads (`make ci` took 1,452 s in `.ci/run` on a clean clone of
9b2eb35).

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included (508 s at the pinned four threads in release 1.1's run), writes
the hand-off views (2 minutes), runs the whole sign-off command at
SIGNOFF_THREADS jobs (4 h 8 min at eight in release 1.1's run, with up to
about 37 GB of memory in use) and then the project's own checks
(`make checks`, 7 minutes), and fails if either fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Only SIGNOFF PASS is a sign-off.

Other targets: `make place`, `make final` (the routed block), `make views`
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, flattened SDC of the
three modes), `make final-timing`, `make hold-buffers`, `make unit-tests`,
`make checks` and `make checks-selftest`
(see Project checks in the documentation), `make timing`, `make units MAX_STARTS=N` (cell count
per unit), `make occ-sim`, `make xprop-sim`, `make rates` (the rate bench at the ports,
outside CI and sign-off), `make model` (outside CI),
`make picture`, `make clock-budget` (the clock line's delay per 100 um and the
latest clock path level by level, `make clock-line` and `make clock-levels`
alone).

## Tools

The project needs the sign-off command `signoff`, the synthesis, placement,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD (pictures and the clock checks), Verilator, Python 3 with
pytest, Rumur (for `make model`), ImageMagick's `convert` (only to shrink a
picture for a run record) and the ASAP7 kit as installed under
`$FLOW_HOME`. Where the sign-off command cannot serve an item, a pending row
starting with 'tool:' says so; none stands at present.
