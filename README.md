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

![Placed layout](runs/placement_integrated.png)

The picture is the cell density of run "placement, integrated RTL" (see
[runs](runs/README.rst)): the register-file stacks and the replay banks along
the north edge, the lane pins along the south edge in lane order, and the test
pins at the west end.

## Status

Not signed off. The design has been taken through global placement only; no
clock tree, routing, GDS or whole sign-off run exists yet. The figures below
come from the RTL of the commit that adds this table (run "placement,
integrated RTL", recorded in runs/placement_integrated.rst) and from the
bench on the same RTL. The design is one level, so its flat timing is the
sign-off command's own.

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 | bench run `workload` |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 | bench run `workload` |
| lclk setup at SS, placed, ideal clock | within 5% (-50 ps) now, 0 at sign-off | -3.7 ps (1 end) | placement, integrated RTL |
| fclk setup at SS, placed, ideal clock | within 5% (-42 ps) now, 0 at sign-off | +31.5 ps | placement, integrated RTL |
| cells | about 50,000 planned, 100,000 ceiling | 169,184 synthesized, 196,309 placed (open) | placement, integrated RTL |
| SLVT share | at most 35% | 7.5% | placement, integrated RTL |
| core outline | 4.5:1, 52% starting utilization | 558.9 x 124.2 um, 51.7% start, 53.5% placed | placement, integrated RTL |
| equivalence, placed netlist to RTL | proved | proved on a frozen copy of earlier RTL; CI proves each landing | runs/equivalence.rst |
| skew, insertion delay, IR drop, DRC, LVS | see the specification | not measured | |

What is closed: the specification, the interface description, the review
table, the two Murphi models and the Python reference model; the RTL of every
unit; the clock-controller simulation and the four-state simulation; the
constraints of the three modes; the flow through global placement with the
floorplan, grid, scan swap and stitching; equivalence of the placed netlist.

What is open: the cell count, about 3.4 times the planned 50,000 and over
the sign-off allowance (`signoff/pending`); the mutant check, whose reading
of the RTL gives a different LCRC (`signoff/pending`, a tool row); coverage;
everything after placement (clock trees, routing, GDS, the whole sign-off
run, IR drop, the scan shift simulation); a sustained one-class stream of
short TLPs that can fill the staging pool (review row S7); and the link
restart after a reset, which counts the reset itself as having seen
pipe_link_up low. The known limits are in the specification's Known limits
section.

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

It runs the sign-off command on the lock, design, testbench and mutant checks, the
flow through global placement, the floorplan and scan check, the equivalence
check of the placed netlist against the RTL, and the early sign-off run on the
placed layout. It takes about 20 minutes with six threads.

Other targets: `make place`, `make timing`, `make units MAX_STARTS=N` (cell
count per unit), `make occ-sim` (clock controllers), `make xprop-sim`
(four-state simulation after reset), `make model` (the Murphi models, outside
CI), `make picture`.

## Tools

The project needs the sign-off command `signoff`, the synthesis, placement,
simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD (pictures), Verilator, Python 3 with pytest, Rumur (for
`make model`) and the ASAP7 kit as installed under `$FLOW_HOME`.
