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

![Release 1.3, clock view](runs/release_1_3_clock.png)

The picture is the layout of release 1.3, which `make final` builds at
commit aadb3c4, with its clock nets alone (record "Release run of release
1.3" in [runs](runs/README.rst)): the standard cells in grey, the 24
macros, both clock controllers at the middle of the long edges and the
clock nets, without the supply mesh and signal wires. The trunk runs along
the middle of the core. The receive queues stand at the west end, the
replay banks along the north edge at the east end, and the lane pins along
the south edge in lane order. The layouts of earlier releases are shown in
records "Release run of release 1.2", "Designed clock distribution"
(release 1.1) and "Clock distribution, scan order and hold buffers"
(release 1.0).

## Status

Release 1.3 is commit aadb3c4. **It is not signed off.** Its release run,
one `make signoff THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record` in a
clean clone of that commit with the locked limits beside it, took 2 h 43
min (record "Release run of release 1.3" in [runs](runs/README.rst)). In
it the sign-off command ended SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), every
mode at SS, TT and FF, but the project's clock check failed on the
insertion delay, which misses in func (lclk) and capture at SS as well as
in shift (row `clock_insertion`), so `make signoff` as a whole failed.
The rates and the other misses listed below stand open as well.

Release 1.3 changes the clock distribution alone; the RTL (frozen at
commit f8dba4b, merged by commit 9606db1; section RTL freeze), testbench
and constraints are release 1.2's. Timed on the final DEF's wires as OpenROAD
26Q2 and the sign-off command extract them, the widened trunk wires take
the default width's resistance, and release 1.2's layout had 34 clock tree
pins over the SDC's 80 ps clock path slew in func at SS (up to 120.4 ps;
124.3 ps at FF; the project's slew check of commit aadb3c4 run on release
1.2's final DEF, record "Release run of release 1.3"), at the ends of the two 190 um root halves and at row
buffers up to 120 um from their node, in every mode and at every corner.
The clock tree stage now puts a repeater at the middle of each root half
and a buffer at each four-column node, which brings the worst clock slew to
68.0 ps on that extraction, in every mode at SS, TT and FF (release 1.3
run, `make checks`). The extra depth
costs 21 to 27 ps of insertion delay. The project's clock checks now time
the trees on that extraction, with the kit's via resistances, at SS, TT and
FF; in release 1.2's release run they gave at most 69.5 ps of clock slew
on the flow's own extraction, which gives the widened wires their drawn
width.

Release 1.2 (commit 88ab0ac) stays buildable with `make final` at that
commit. It is not signed off either: in its release run the sign-off
command ended SIGNOFF PASS, but the project's clock check failed on the
insertion delay in shift (record "Release run of release 1.2"). Commit
1dbf673, which changed the documents alone, gave the same layout and
figures (record "Whole sign-off of commit 1dbf673").

Release 1.1 (commit 7c69acf) stays buildable with `make final` at that
commit. It is not signed off, for the same reason: its project checks
failed on the insertion delay in shift (record "Release run of release
1.1"). Release 1.0 (commit 2041d2c) is not signed off: its project checks
failed on the insertion delay in capture and shift (record "Release run
of release 1.0"). The layout of commit 7c4a843, whose whole `make signoff`
failed the clocks check on the skew of the fclk port registers (record
"Whole sign-off of the repaired layout"), is superseded.

The design is one level, so its flat timing is the sign-off command's own.
Each row below names the run of its figure: "release 1.3 run" is the whole
`make signoff` of release 1.3 (commit aadb3c4, the sign-off command and
`make checks` in the same clone), "rate bench" is `make rates` on the
mended RTL (merge 9606db1, the RTL of releases 1.2 and 1.3), and "release
1.2 run" is the whole `make signoff` of release 1.2 (commit 88ab0ac). The
clock rows of release 1.2 name the check that read them: its release run
read them on the flow's own extraction, and "release 1.2's layout read by
the same check" is the project's clock check of commit aadb3c4 run on
release 1.2's final DEF, on the DEF's wires (record "Release run of release
1.3").

| target | specification | measured | run |
|---|---|---|---|
| transmit rate, back-to-back minimum TLPs | at least 8.0 dwords per cycle | 8.0 with minimum completions and posted TLPs; 1.12 with minimum reads alone (miss) | release 1.3 run, bench `workload`; rate bench `tx_reads` |
| receive rate, mixed-class minimum TLPs | 8 dwords per cycle | 8.0 with three classes; 7.29 with two classes against a partner built like this block, no PHY latency (miss) | release 1.3 run, bench `workload`; rate bench `rx_three_classes`, `rx_two_classes` |
| receive rate, 16-byte posted writes alone | 8 dwords per cycle | 6.99 against a partner built like this block (miss) | rate bench `rx_posted_writes` |
| Ack beside back-to-back TLPs | within 28 lclk cycles plus the Ack coalescing timer of the TLP's last symbol (interface description, Latencies) | up to 28 plus the timer beside 64-dword writes (51 to 59 cycles over 10 probes, longest wait 60, with the timer at 32); 18 plus the timer on an idle link | bench `replay`, seed 1, built at commit bdd3662 (RTL 7c4a843) |
| setup, func, capture and shift at SS, TT and FF | met | +21.5 ps (capture at SS, port input `fab_tx_data[164]`), +26.1 ps func at SS, +185.3 ps shift at SS; release 1.2: +25.3 ps (shift at SS), +47.1 ps func and capture | release 1.3 run, slack; release 1.2 run |
| hold, every mode and corner | met | +6.3 ps (shift at FF, port input `pipe_rx_data[239]`), +13.8 ps func and capture at FF; release 1.2: +1.7 ps (shift at FF), +8.2 ps func and capture | release 1.3 run, slack; release 1.2 run |
| cells | about 165,000 planned, 330,000 ceiling, 495,000 allowed | 171,519 without buffers and ties (171,978 synthesized), as release 1.2 | release 1.3 run, size |
| SLVT share | at most 35% | 7.4% (release 1.2: 6.9%) | release 1.3 run, `make checks` |
| outline | 4.5:1, 52% starting utilization; die at most 72,386 um2 | core 558.9 x 124.2 um (4.500), 52.2% start; die 563.22 x 128.52 um, 72,385 um2 | release 1.3 run, `make checks` and goals |
| skew | at most 80 ps per domain | at most 64.3 ps (lclk) and 41.9 ps (fclk), every mode and corner, on the DEF's wires | release 1.3 run, `make checks` |
| insertion delay, pin to flop | at most 350 ps | at SS on the DEF's wires: func 355.4 / 337.8 ps (lclk misses by 5.4), capture 389.7 / 372.4 ps, shift 504.2 / 487.6 ps (open); release 1.2's layout on the same wires: func 328.6 / 316.6, capture 362.8 / 351.2, shift 478.0 / 466.5 ps | release 1.3 run, `make checks`; release 1.2's layout read by the same check |
| clock slew | the SDC's 80 ps | at most 68.0 ps on the DEF's wires, every mode at SS, TT and FF; release 1.2's layout on the same wires: up to 124.3 ps, 31 to 34 pins over in every mode and corner (its release run read 69.5 ps on the flow's extraction) | release 1.3 run, `make checks`; release 1.2's layout read by the same check |
| scan shift | every chain | 16 chains, every bit | release 1.3 run, `make checks` |
| fclk port register skew | at most 5% of the period (41.65 ps) | 16.8 ps at SS (lclk 21.3 ps against 50), every mode and corner | release 1.3 run, clocks |
| IR drop | at most 3% per rail | VDD 2.261%, VSS 2.539% at 262.2 mW (workload run, TT) | release 1.3 run, power and IR |
| DRC, LVS | none | no marker outside the 14 rules that stock blocks break; LVS passes | release 1.3 run, drc and lvs |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | release 1.3 run, coverage |
| mutants | at least 85% of all, 70% in control | 86.7% of all (26 of 30), 100% of control (20 of 20) | release 1.3 run, mutants |
| gate-level tests | every test | 24 of 24, synthesized and final netlist | release 1.3 run, gatesim |

What passed: the sign-off command's whole run on release 1.3 (SIGNOFF
PASS), and every check of `make checks` but the insertion delay. The
hand-off views (GDS, LEF, Liberty at SS, TT and FF written one corner a
session, netlist, SPEF, flattened SDC of each mode, pin orders and the scan
description) build from the layout with `make views`. The integration
notes give the chip team what it needs to place the block twice, with the
clock figures of release 1.3.

What is open, so that release 1.3 is not signed off (each miss a row in `signoff/pending` with its figure):

- the rates of the requirements, measured at the ports by the rate bench
  against a partner built like this block (method in record "Rates at the
  ports (RTL of 9469f1a)", figures of the mended RTL in record "Receive
  store mends, port register balance and decap fill"): minimum
  reads alone on transmit at 1.12 dwords per cycle (row
  `transmit_rate_reads`), a two-class mix at 7.29 and 16-byte posted writes
  at 6.99 on receive (rows `receive_rate_two_classes` and
  `receive_rate_posted_writes`), against 8. Both PHYs' latency lowers the
  receive figures further;
- review row T3 (row `receive_rate_held_fc`): the held UpdateFC fields take
  a class streamed alone from about 0.78 to about 0.64 TLPs per cycle beside
  long transmit TLPs, by the review's arithmetic on the loop that the rate
  bench measures; no bench run measures this rate;
- the insertion delay (row `clock_insertion`): on the DEF's wires at SS
  (release 1.3 run, `make checks`), func 355.4 ps in lclk (fclk 337.8 ps
  meets), capture 389.7 and 372.4 ps and shift 504.2 and 487.6 ps, against
  350. Release 1.2's layout read on the same wires by the same check already
  missed in capture (362.8 / 351.2 ps) and shift; the
  repeaters and four-column buffers that hold the clock slew within 80 ps
  add 21 to 27 ps. The specification's clock table gives tclk no insertion
  limit, while the project's clock check holds shift to 350 ps;
- the slack margins (row `slack_margins`, release 1.3 run, slack): hold in
  shift at FF is +6.3 ps at a port input, at the edge of the 4 to 6 ps by which flat timing at a
  top can read hold inside a block worse than the block alone, and the
  worst setup is +21.5 ps (capture at SS, a fabric port input);
- mutant 3 (dll_rx_queue skid region, row `mutant_3`) survives. It inverts
  the region hold for one lane alone, which no run reaches, and is argued
  unreachable without a proof. Mutants 15, 22 and 23 survive as
  unreachable through the ports by any input that the specification
  allows, also without a proof. The mutants check passes with them, so they
  have no row;
- the testbench's own weaknesses, none of them a miss of a figure: the
  TLP behind a duplicate is sent at one block position and in the posted
  class only; the Ack check after it asks for at least one Ack, not a
  count; the beyond-credits phase assumes that the egress reads exactly 8
  units ahead, and holds the partner's replay; a TLP refused at the third
  end of a block is not sent; and no test sends TLPs of a class behind a
  TLP with data and a Length field of 0. The receive behaviours that these
  leave open are in the specification's Known limits;
- the Ack figure in the targets table comes from a bench built on RTL
  7c4a843; the replay run of release 1.3's bench check passed, but the
  probe that measured 51 to 59 cycles was not run again on the mended RTL.

The known limits are in the specification's Known limits section and in the
integration notes.

## RTL freeze

The RTL was frozen at commit 93ccd6d, then at commit 9469f1a (releases 1.0
and 1.1), then at commit 7c4a843, and is now frozen at commit f8dba4b, the
last change to `rtl/` (merged into main by commit 9606db1).
Each change after the first freeze has its own commit and reason:

| commit | change | reason |
|---|---|---|
| 192a096 | a waiting UpdateFC keeps the totals of the cycle in which it is requested | the control unit bench saw the same non-posted UpdateFC sent twice after one free |
| 3e62a16 | freed header credits are held back while the staging pool is in use | review row S7: a one-class stream of minimum TLPs within the block's credits filled the pool and was Nak'd |
| 8d4dd0e | the link restarts after a reset only once pipe_link_up has fallen and risen again | the reset itself counted as a low sample, so the link restarted although the PHY never dropped it |
| 9469f1a | every array read of dll_tx_np_park and dll_tx_packer stays in range | the equivalence job needed unknown reference values taken as don't care |
| 3b3ff2f | the receive store keeps exactly Length dwords of payload | a TLP with a digest shifted the next TLP of its class by one unit, and returned one data credit too many |
| 29e375b | every receive unit write is bounded by its region's free units | a TLP whose END was lost wrote idle blocks over committed data |
| 074c6b7 | DL_Inactive is held for 32 cycles from its entry | a short link loss restarted the link before the framer, replay buffer and receive side had flushed, and hung the replay |
| 9147b6c | every class gets an UpdateFC at least every 32,768 cycles | UpdateFCs lost on the link were never sent again |
| e32df68 | a waiting DLLP goes right after the next TLP end | Acks and UpdateFCs waited behind TLPs packed into shared blocks |
| 53008dc | replay_active rises in a Nak's rewind cycle | the TLP granted in that cycle was neither sent nor replayed |
| 9be5ca8 | a Nak in the last cycle of a replay read starts the next replay | that Nak was lost |
| 09b1037 | a receive block's Nak and NAK_SCHEDULED follow link order | a TLP ahead followed by the expected TLP in one block drew a second Nak |
| 3e9decd, 7c4a843 | a locked read is non-posted in both decodes and in the ingress count | MRdLk went as posted and took posted credit |
| d153716 | a committed TLP takes every data unit of its Length, whatever it carried | a TLP that carried fewer payload dwords than its Length shifted every later TLP of its class |
| f8dba4b | a TLP whose sequence number cannot be accepted takes no data region room | a new TLP within credits right behind a duplicate was Nak'd as if its LCRC had failed |

From here on an RTL change needs a reason from a report, a review or a
failing test. At the fixed height, 52% starting utilization gave a core of
558.9 x 124.2 um (460 rows) and a die of 563.22 x 128.52 um, with 2.16 um
margins. The floorplan holds those 460 rows since, so the mended RTL starts
at 52.2%.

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
early sign-off run on the placed layout. It takes about 25 to 40 minutes
with six threads (`make ci` took 1,326 s in `.ci/run` on a clean clone of
90fa03a with an empty home folder, and 1,999 s on a clean clone of 06d59ac
while a whole `make signoff` ran beside it).

`make signoff` rebuilds the block from a clean checkout to GDS, ECO rounds
included (14 min 16 s at the pinned four threads in release 1.3's run),
writes the hand-off views (3 minutes), runs the whole sign-off command at
SIGNOFF_THREADS jobs (2 h 11 min at eight in release 1.3's run) and then
the project's own checks (`make checks`, 15 minutes), and fails if either
fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The block is signed off only when one `make signoff`
passes as a whole: the sign-off command ends SIGNOFF PASS and every
project check passes.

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
