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

![Final layout, clock view](runs/final_clock.png)

The picture is the layout of release 1.0 (RTL of commit 9469f1a, built
from an empty folder; records "Clock distribution, scan order and hold
buffers" and "Release run of release 1.0" in [runs](runs/README.rst)): the standard cells in grey, the 24 macros, both
clock controllers at the middle of the long edges and the clock nets, without
the supply mesh and signal wires. The receive queues stand at the west end,
the replay banks along the north edge at the east end, and the lane pins
along the south edge in lane order.

## Status

Release 1.0 is commit 2041d2c. Its whole sign-off run, from a clean clone
of that commit, ended **SIGNOFF PASS** (27 checks passed; lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), every
mode at SS, TT and FF (record "Release run of release 1.0" in
[runs](runs/README.rst)). The project's own checks pass except one: the
insertion delay in capture and shift mode is over the specification's
350 ps, and that miss stands open in `signoff/pending` with its best figure
and cause after three attempts at the clock distribution.

The judged layout is the RTL of commit 9469f1a, built from an empty folder
at the pinned four threads. `make final` at the release commit rebuilds it
byte for byte (DEF, netlist, SPEF and GDS). The design is one level, so its
flat timing is the sign-off command's own.

Every figure below comes from the release run (the sign-off command, or
`make checks` in the same clone) unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 | release run (2041d2c), bench `workload` |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 | release run (2041d2c), bench `workload` |
| receive rate with both PHYs' latency | 8 dwords per cycle | about 6.4 with 11 cycles for both PHYs (open) | review row T2, arithmetic on the header credit loop, RTL 9469f1a; no bench run |
| setup, func, capture and shift at SS, TT and FF | met | +21.4 ps (capture at SS), +29.0 ps func, +84.8 ps shift | release run (2041d2c), slack |
| hold, every mode and corner | met | +2.7 ps (shift at FF), +14.0 ps func and capture at FF | release run (2041d2c), slack |
| cells | about 165,000 planned, 330,000 ceiling, 495,000 allowed | 169,120 without buffers and ties; 197,062 standard cells placed and routed | release run (2041d2c), size and placement |
| SLVT share | at most 35% | 6.3% | release run (2041d2c), `make checks` |
| outline | 4.5:1, 52% starting utilization; die at most 72,386 um2 | core 558.9 x 124.2 um (4.500), 51.8% start; die 563.22 x 128.52 um, 72,385 um2 | release run (2041d2c), goals and `make checks` |
| skew | at most 80 ps per domain | at most 51.5 ps (every mode and corner) | release run (2041d2c), `make checks` |
| insertion delay, pin to flop | at most 350 ps | func 331.5 / 340.1 ps; capture 366.4 / 374.1 ps and shift 479.2 / 489.8 ps at SS (open) | release run (2041d2c), `make checks` |
| clock slew | the SDC's 80 ps | at most 77.7 ps | release run (2041d2c), `make checks` |
| IR drop | at most 3% per rail | VDD 1.871%, VSS 1.985% at 254.1 mW (workload run, TT) | release run (2041d2c), power and IR |
| DRC, LVS | none | the deck's 258 rules: no marker; LVS passes | release run (2041d2c) |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | release run (2041d2c) |
| mutants | at least 85% of all, 70% in control | 86.7% of all (26 of 30), 95.0% of control (19 of 20) | release run (2041d2c) |
| gate-level tests | every test | 24 of 24, synthesized and final netlist | release run (2041d2c) |
| scan shift | every chain | 16 chains, every bit | release run (2041d2c), `make checks` |
| hold buffers | (none set) | 3,725, from 15,783 on the layout of 7d6e713 | `make hold-buffers` on the layout of release 1.0 (2041d2c builds it byte for byte) |

What is signed off: the sign-off command's whole run on release 1.0. The
hand-off views (GDS, LEF, Liberty at SS, TT and FF written one corner a
session, netlist, SPEF, flattened SDC of each mode, pin orders and the scan
description) build from the judged layout with `make views`, and their own
check passes. The integration notes give the chip team what it needs to
place the block twice.

What is not signed off, or open (each miss a row in `signoff/pending` with its figure):

- the insertion delay in capture and shift mode (row `clock_insertion` in
  `signoff/pending`), after three attempts at the distribution (record
  "Clock distribution, scan order and hold buffers");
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

After the release, commit 06f03b8 adds stepped-lclk bursts to the rx_data
run. It changes only the testbench, and the command's bench, coverage,
mutants and gatesim checks pass on it with the release figures.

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
with six threads.

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included (644 s at the pinned four threads for release 1.0), writes the
hand-off views, runs the whole sign-off command at SIGNOFF_THREADS jobs
(4 h 36 min at eight for the release run, with up to about 37 GB of memory
in use) and then the project's own checks (`make checks`, about 10
minutes), and fails if either fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Only SIGNOFF PASS is a sign-off.

Other targets: `make place`, `make final` (the routed block), `make views`
(GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, flattened SDC of the
three modes), `make final-timing`, `make hold-buffers`, `make unit-tests`,
`make checks` and `make checks-selftest`
(see Project checks in the documentation), `make timing`, `make units MAX_STARTS=N` (cell count
per unit), `make occ-sim`, `make xprop-sim`, `make model` (outside CI),
`make picture`.

## Tools

The project needs the sign-off command `signoff`, the synthesis, placement,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD (pictures and the clock checks), Verilator, Python 3 with
pytest, Rumur (for `make model`), ImageMagick's `convert` (only to shrink a
picture for a run record) and the ASAP7 kit as installed under
`$FLOW_HOME`. Where the sign-off command cannot serve an item, a pending row
starting with 'tool:' says so; none stands at present.
