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

![Routed layout](runs/routed_first.png)

The picture is the routed block of run "first routed run" (see
[runs](runs/README.rst)), without the supply nets and fill: the receive
queues at the west end, the replay banks along the north edge at the east
end, and the lane pins along the south edge in lane order.

## Status

Not signed off. The RTL is frozen (see below) and the block has been taken
to GDS and the hand-off views. A whole run of the sign-off command on the
first routed layout ran for 3.5 hours and had not finished its audits of
the constraints when these figures were written; its misses so far are
listed in `signoff/pending`. The
design is one level, so its flat timing is the sign-off command's own.

Two runs give the figures. Run "first routed run" (runs/routed_first.rst) is
the layout of commit 5816227 with the whole sign-off run on it. Run "routed,
frozen RTL" (runs/routed_frozen.rst) is the layout that `make signoff`
builds from commit 9521a2d, the frozen RTL with the fixes that
the first run called for; its timing comes from the router's extraction
and the project checks, and the sign-off command has not yet been run whole
on it.

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 | bench run `workload` |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 | bench run `workload` |
| setup, func, capture and shift at SS and FF | met | +57.4 ps (func and capture, SS); first routed run -287.8 ps in shift | routed, frozen RTL (router's extraction); first routed run (sign-off) |
| hold, every mode and corner | met | +7.1 ps (FF); first routed run -96.5 ps in shift | routed, frozen RTL (router's extraction); first routed run (sign-off) |
| cells | about 50,000 planned, 100,000 ceiling, 150,000 allowed | 168,760 synthesized (open), 204,971 standard cells placed and routed | first routed run; routed, frozen RTL |
| SLVT share | at most 35% | 5.9% | routed, frozen RTL |
| outline | 4.5:1, 52% starting utilization | core 558.9 x 124.2 um (4.500), 51.8% start, 56.7% final | routed, frozen RTL |
| skew | at most 80 ps per domain | at most 55.2 ps (flops of one domain, every mode and corner) | routed, frozen RTL |
| insertion delay, pin to flop | at most 350 ps | 314 to 331 ps in func, 348 and 366 ps in capture, 533 and 542 ps in shift, at SS (open) | routed, frozen RTL |
| IR drop | at most 3% per rail | VDD 3.37% (open), VSS 2.39%, at 259 mW; first run VDD 2.30%, VSS 1.97% | routed, frozen RTL (power and IR run alone); first routed run |
| DRC, LVS | none | router: no marker in either run; deck: 332 markers of M6.W.2 in the first run, since mended in the flow and not yet run again; LVS passes | first routed run; routed, frozen RTL |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutant check |
| scan shift | every chain | 16 chains, 40,201 flops, every bit | routed, frozen RTL |

What is closed: the specification, the interface description, the review
table, the Murphi and Python models; the RTL of every unit, frozen; the
testbench with coverage and mutants passing; the constraints of the three
modes; the flow from synthesis to GDS with scan, clock trees, grid, routing,
two timing ECO rounds, fill and the hand-off views; equivalence of the final
netlist with the RTL (sign-off equiv and rtl checks); the crossings, LVS and
the gate-level simulations.

What is open: the cell count, 168,760 against the 150,000 that sign-off
allows (1.5 times the specification's 100,000); the insertion delay in
capture and shift mode; the VDD drop of the frozen layout, 3.37%, which
the fewer cuts of the grid stacks that mend the M6 rule raised from 2.30%
(`signoff/pending`); a whole sign-off run on the
frozen layout, so the DRC, slack and electrical misses of the first run stand in `signoff/pending` until one confirms their fixes; the control unit bench (tests/unit/control/control_tb.sv), which fails on
the frozen RTL (built by hand with Verilator, as no make target runs it):
after one free the credit unit sends the same non-posted UpdateFC (65
headers, 35 data credits) twice, where the specification sends one when the
total has changed; the copy costs a DLLP slot and changes no credit state,
and the RTL is not yet mended; a sustained one-class stream of short TLPs
that can fill the staging pool (review row S7); and the link restart after
a reset, which counts the reset itself as having seen pipe_link_up low. The
known limits are in the specification's Known limits section.

## RTL freeze

The RTL is frozen at commit 93ccd6d, the last change to `rtl/` (a rewrite of
the LCRC engine's first-dword write that the mutant flow reads correctly,
with the same function). From here on an RTL change needs a reason from a
report, a review or a failing test. At this freeze and the fixed height, 52%
starting utilization gives a core of 558.9 x 124.2 um (51.8% at the start of
placement) and a die of 563.22 x 128.52 um, with 2.16 um margins.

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
mutant checks, the flow through global placement, the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and the
early sign-off run on the placed layout. It takes about 20 to 30 minutes
with six threads.

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included (about ten minutes with eight threads), writes the hand-off views,
runs the whole sign-off command (about 2.5 hours at four threads, 34 GB)
and then the project's own checks (`make checks`, about 20 minutes), and
fails if either fails. Only SIGNOFF PASS is a sign-off.

Other targets: `make place`, `make final` (the routed block), `make views`
(GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of the three modes,
pin orders), `make final-timing`, `make checks` and `make checks-selftest`
(see doc/checks.rst), `make timing`, `make units MAX_STARTS=N` (cell count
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
