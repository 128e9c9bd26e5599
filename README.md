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

The picture is the final layout (RTL of commit 9469f1a, built from an empty
folder up to routing with the flow of commit e1967b1, and through the ECO
rounds and the final stage with that of commit a304477; record "Clock distribution, scan order and hold buffers" in
[runs](runs/README.rst)): the standard cells in grey, the 24 macros, both
clock controllers at the middle of the long edges and the clock nets, without
the supply mesh and signal wires. The receive queues stand at the west end,
the replay banks along the north edge at the east end, and the lane pins
along the south edge in lane order.

## Status

Not signed off. The RTL is frozen again after four changes with reasons (see
below), and the block has been taken to GDS and the hand-off views from an
empty build folder at a pinned thread count. The design is one level, so its
flat timing is the sign-off command's own.

The final layout is the RTL of commit 9469f1a built from an empty folder,
up to routing with the flow of commit e1967b1 and through the ECO rounds and
the final stage with that of commit a304477 (the later commits change no
layout script). The sign-off command has not yet run whole on it. On it, these
checks ran alone (`--only`, each in a folder of its own): gatesim passes every
test at every seed on the synthesized and the final netlist; power, IR drop
and DRC pass; and the slack (54 items, every mode at SS, TT and FF) and
electrical checks pass.
The last whole run, on the layout of commit 0cb9dbe (record "Routed layout
with the 5.4 um M8 mesh"), ended SIGNOFF OPEN with 25 checks passed and every
miss in the pending list. The project's checks (`make checks`) ran on the
final layout: outline, SLVT share, scan shift, clock slew, both controller
simulations, the four-state runs and the views check pass, and the clock
check fails on the insertion delay of capture and shift mode alone.

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 | bench run `workload`, sign-off bench check alone, RTL 9469f1a and bench c5b0170 |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 | bench run `workload`, sign-off bench check alone, RTL 9469f1a and bench c5b0170 |
| setup, func, capture and shift at SS, TT and FF | met | +21.4 ps (capture at SS), +29.0 ps func, +84.8 ps shift | final layout (RTL 9469f1a, flow a304477), sign-off slack check alone |
| hold, every mode and corner | met | +2.7 ps (shift at FF), +14.0 ps func and capture at FF | final layout (RTL 9469f1a, flow a304477), sign-off slack check alone |
| cells | about 165,000 planned, 330,000 ceiling, 495,000 allowed | 169,673 synthesized; 197,062 standard cells placed and routed | synthesis, RTL 9469f1a; final layout (RTL 9469f1a, flow a304477) |
| SLVT share | at most 35% | 6.3% | final layout (RTL 9469f1a, flow a304477), `make checks` |
| outline | 4.5:1, 52% starting utilization; die at most 72,386 um2 | core 558.9 x 124.2 um (4.500), 51.8% start; die 563.22 x 128.52 um, 72,385 um2 | final layout (RTL 9469f1a, flow a304477) |
| skew | at most 80 ps per domain | at most 51.5 ps (every mode and corner) | final layout (RTL 9469f1a, flow a304477), `make checks` |
| insertion delay, pin to flop | at most 350 ps | func 331.5 / 340.1 ps; capture 366.4 / 374.1 ps and shift 479.2 / 489.8 ps at SS (open) | final layout (RTL 9469f1a, flow a304477), `make checks` |
| clock slew | the SDC's 80 ps | at most 77.7 ps | final layout (RTL 9469f1a, flow a304477), `make checks` |
| IR drop | at most 3% per rail | VDD 1.871%, VSS 1.985% at 254.1 mW (workload run, TT) | final layout (RTL 9469f1a, flow a304477), sign-off power and IR checks alone |
| DRC, LVS | none | router: no marker; the deck's 258 rules: none; LVS not run on the final layout | final layout (RTL 9469f1a, flow a304477), sign-off DRC check alone; LVS passed in the whole run on the layout of 0cb9dbe |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off coverage check alone, RTL 9469f1a and bench c5b0170 |
| mutants | at least 85% of all, 70% in control | 86.7% of all (26 of 30), 95.0% of control (19 of 20); mutant 3 survives | sign-off mutants check alone, RTL 9469f1a and bench c5b0170 (record "Changes after the first freeze") |
| scan shift | every chain | 16 chains, every bit | final layout (RTL 9469f1a, flow a304477), `make checks` |
| hold buffers | (none set) | 3,725, from 15,783 on the layout of 7d6e713 | final layout (RTL 9469f1a, flow a304477), `make hold-buffers` |

What is closed: the specification, the interface description, the review
table with the fresh review of the header credit hold-back, the Python and
Murphi models; the RTL of every unit, frozen at 9469f1a; the testbench with
coverage and mutants passing, and every unit bench in CI; the constraints of
the three modes; the flow from synthesis to GDS with scan, chains ordered by
clock leaf, clock trees, grid, routing, four timing ECO rounds, fill and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, flattened
SDC of each mode, pin orders and the scan description) with their own check;
equivalence of the netlist with the RTL without unknowns taken as don't care;
the gate-level tests on the final netlist.

What is open (each in `signoff/pending`, or below where it has no row):

- the insertion delay in capture and shift mode, after three attempts at the
  distribution (record "Clock distribution, scan order and hold buffers");
- a whole sign-off run on the final layout from a clean checkout, with
  `runs/signoff.csv` from its `--record`;
- review rows T2 and T3 (the header credit window of 32 and the held UpdateFC
  fields cost rate when one class streams alone against a slow partner);
- mutant 3 of the last mutant run (dll_rx_queue skid region) survives, and
  mutants 15, 22, 23 and 112 survive as unreachable through the ports by any
  input that the specification allows;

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
included (about 15 minutes at the pinned four threads for the final
layout), writes the hand-off views,
runs the whole sign-off command at SIGNOFF_THREADS jobs (4 h 41 min at
eight on the frozen layout, with up to about 37 GB of memory in use)
and then the project's own checks (`make checks`, about 20 minutes), and
fails if either fails. Only SIGNOFF PASS is a sign-off.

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
