# Bluebottle-MCF

Bluebottle-MCF is the render-hint motion candidate fuser of a cloud-gaming
encoder SoC, one instance per encoder core. For every 16x16 block it clusters
the renderer's per-pixel motion hints into four candidate vectors, fetches a
reference patch for each candidate and for the zero vector, scores the five
by SAD, refines the best over its eight integer neighbors and returns two
128-bit result beats. It is an ASAP7 hard macro at 1.475 GHz (678 ps) with
18 SRAM macros, built at four pixel lanes (one block every 64 cycles).

![Layout of flow 22: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, SRAM macros, pins and M7 straps](doc/layout.png)

The picture is drawn by `make picture` from the routed DEF of flow 22.
Registers are coloured by unit along the data flow: from the hint pins on the
west edge, through clustering and the luma queue, to the SAD array at the
notch's inner corner, then through search to the result pins on the east
edge. The patch store's read-data and alignment slice registers (brown) stand
beside their banks' data pins. The SAD lane-input and partial-sum slice
registers (magenta) form four tiers below the notch's corner, among the adder
tree's registers (pink). Logic, buffers and hold cells are grey, and filler,
decap and tap cells are not drawn. The notch is left empty for the reference
cache.

## Status

The design is **signed off**: one `make signoff` from a clean checkout of
commit 4b0b8c0, with an empty `build/`, rebuilt it from synthesis to GDS
(flow 22) and gave **SIGNOFF PASS** (30 checks passed, none failed, 4 not
applicable), and every own check passed (sign-off 04, `runs/signoff04_release.rst`).
Later commits change documents only. The block is one level, so no flat timing
across a hierarchy is needed. The RTL is frozen with the outline of section 8
of the design specification. The table gives the targets against sign-off 04
and flow 22.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS with 5% OCV | 678 ps, setup slack >= 0 | +5.5 ps | sign-off slack |
| Hold, func and shift, FF | >= 0 | +8.1 ps (FF), +15.2 ps (SS) | sign-off slack |
| Port register skew, SS | <= 33.9 ps (5% of the period) | 28.3 ps | sign-off clocks |
| Uncertainty | 20 ps setup, 8 ps hold | as limited | sign-off sdc |
| Port budgets | hints 270, patches 340, requests 340, results 270 ps | met | sign-off sdc, slack |
| Throughput, X L | <= 256 | 64 x 4 = 256 | workload run |
| Static IR drop per rail | <= 3% | 2.72% VDD, 2.62% VSS (estimate, SRAM views typical only) | sign-off ir |
| Signal layers | M1 to M7, pins on M4 and M5 | met | sign-off routing, `make check-floorplan` |
| SLVT share | <= 35% of cells | 29.7% | `make check-slvt` |
| Utilization at start | 63% of the L shape | 63% at floorplan, 69.9% routed | `make check-floorplan` |
| Refine turn-around | <= 10 cycles | 8 cycles in all 48 searches of the workload run | `make check-turn-around`, assertion in every bench run |
| Cells | about 80,000 placed | 59,633 synthesized, 80,217 placed, 18 macros | sign-off size, `make check-slvt` |
| Router and DRC | no violation | 0 and 0 | sign-off routing, drc |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 28 of 30 and 19 of 20 | sign-off coverage, mutants |
| Bit slices | in span and unchanged in the routed database | 3,248 registers pass | `make check-slices` |
| Scan | 16 chains, balanced | 16 chains of 997 to 998 flops, shift simulation passes | `make check-scan` |
| Pin edges | hints west, patches and requests on the notch, results east | met, notch pins on the notch edges | `make check-floorplan`, `make check-views` |
| Hand-off views | abstract, timing, constraints as the SoC reads them | pass | `make check-views`, sign-off rebuilt, `make check-soc-place` |

Power at the workload is 200.6 mW, of which 141.5 mW is the SRAM macros' estimate at the typical corner. Every figure that
rests on the SRAM macros is an estimate, because their views are typical
only. The sign-off figures come from sign-off 04 (`runs/signoff.csv`), the
flow figures from flow 22 and the hold cells from the flow 15 and flow 18 to
20 records in `runs/`. The setup of the port paths moves by 10 to 40 ps
between runs that differ in one setting (flow 18 to 20 record), so a change
to the flow can miss setup again.

Nothing is listed in `signoff/pending`. Three mutants of the recorded draw
survive in the sign-off count. Assertions written from the specification
catch two of them when planted by hand, but the sign-off bench runs without
the RTL's assertions, and no test can tell the third (`header_sequence[16]`
stuck at 1) from the design (verification record, section 4). The CI
script passed in a fresh clone with an empty HOME on commit e800fd9, whose
flow and checks equal those of the signed-off commit (20 passed, 0 failed,
1,180 s while a sign-off run shared the machine).

## Release

Release 1.0 is commit 4b0b8c0. From a clean checkout of it with an empty
`build/`, `make signoff` rebuilt the layout (flow 22) and gave SIGNOFF PASS
with every own check passing (sign-off 04), and
`signoff run signoff/bluebottle_mcf.toml --release` on the same checkout then
gave SIGNOFF PASS under the release bars (31 checks passed, 3 not
applicable). The figures of the status table come from sign-off 04, and the
verdict lines of both runs stand in `runs/signoff04_release.rst`. Nothing is
open in `signoff/pending`; the three surviving mutants and the weaknesses
above are listed in the records. To rebuild the release, check out 4b0b8c0,
make `build/` empty and run `make signoff` and then the release command above.
The hand-off views are in `views/` and, with the GDS, netlist and SPEF, in
`build/flow/final/` after `make views`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mcf_pkg.sv` holds `PIXEL_LANES` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model of the specification, a SystemVerilog package |
| `tests/` | unit benches, bench run scripts, test inputs |
| `constraints/` | `func.sdc`, `shift.sdc` and the flow's repair constraints |
| `flow/` | floorplan, grid, placement, scan, slices, clock tree, routing, ECO and view scripts |
| `tools/` | tool names and options, the synthesis script, and which tool runs each step (`tools/README.rst`) |
| `mk/`, `scripts/` | own checks, the CI gate and the test and sign-off targets |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `views/` | hand-off abstract, timing views and constraints, generated by `make views` and `make update-views` |
| `doc/` | specification, interface, integration notes, verification, review table |
| `runs/` | table of flow runs, records of decisive runs, recorded sign-off figures |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
KLayout, Verilator, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, and the installed sign-off
command `signoff`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | what CI runs: unit benches, the top-level bench at 4 and 2 lanes and in four states, sign-off of lock, design, bench, coverage and mutants, the flow to the routed and finished layout, the routed-layout gate in both modes, equivalence of the synthesized and routed netlists with the RTL, the early sign-off on the placed layout, and the own checks |
| `make` | the flow from synthesis to GDS, every hand-off view (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/flow/final/`, and the layout picture |
| `make signoff` | the layout, the whole sign-off run with its figures recorded in `runs/signoff.csv`, and every own check (floorplan, slices, SLVT share, scan shift, views, turn-around, SoC placement trial, four-state and random-start reset runs) |
| `signoff run signoff/bluebottle_mcf.toml --release` | the whole run again under the release bars |
| `make update-views` | copies the small hand-off views into `views/` |
| `make eco` | a repair round on the routed database, with any `eco/*.tcl` edits |

Each flow stage is redone only when the content of its inputs changes. Every
figure in the documents comes from an empty `build/`, since the clock tree
stage reads the chain order that it wrote itself when it runs again on a
used build (flow 18 to 20 record, section 6).

## Documents

- `doc/spec.rst`: design specification (sizes, schedule, memories, clocks, timing budget, floorplan, power, scan)
- `doc/interface.rst`: ports, registers, requests, patches and results, fully enough to verify from
- `doc/integration.rst`: notes for the SoC integration
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: plan review findings and the runs that cover them
