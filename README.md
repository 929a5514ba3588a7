# Bluebottle-MCF

Bluebottle-MCF is the render-hint motion candidate fuser of a cloud-gaming
encoder SoC, one instance per encoder core. For every 16x16 block it clusters
the renderer's per-pixel motion hints into four candidate vectors, fetches a
reference patch for each candidate and for the zero vector, scores the five
by SAD, refines the best over its eight integer neighbors and returns two
128-bit result beats. It is an ASAP7 hard macro at 1.475 GHz (678 ps) with
18 SRAM macros, built at four pixel lanes (one block every 64 cycles).

![Layout: macros, pins, M7 supply straps and the empty north-east notch](doc/layout.png)

The picture is made by `make picture` from the routed layout (macros, pins,
the M7 supply straps and the notch; standard cells are not drawn).

## Status

The installed sign-off command gives **SIGNOFF PASS** (29 checks passed, none
failed) on the layout built from commit 78f2411; the RTL, constraints and
flow are unchanged since, later commits touch documents and the pending list
only. The design is **not yet signed off as a whole**, because one of the
project's own checks stays open (listed below). The block is one level, so no
flat timing across a hierarchy is needed. The RTL is frozen with the outline
of section 8 of the design specification.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS with 5% OCV | 678 ps, setup slack >= 0 | +13.7 ps | sign-off slack |
| Hold, func and shift, FF | >= 0 | +8.4 ps | sign-off slack |
| Scan shift, SS | 10 ns | +5.61 ns | sign-off slack |
| Uncertainty | 20 ps setup, 8 ps hold | as limited | sign-off sdc |
| Port budgets | hints 270, patches 340, requests 340, results 270 ps | met | sign-off sdc, slack |
| Throughput, X L | <= 256 | 64.00 x 4 = 256 | workload run |
| Static IR drop per rail | <= 3% | 2.71% VDD, 2.61% VSS (estimate, fakeram views) | sign-off ir |
| Signal layers | M1 to M7, pins on M4 and M5 | met | sign-off routing, own floorplan check |
| SLVT share | <= 35% of cells | 15.3% | `make check-slvt` |
| Utilization at start | 63% of the L shape | 63% at floorplan, 69.5% routed | `make check-floorplan` |
| Refine turn-around | <= 10 cycles | 8 cycles in all 48 searches of the workload run | `make check-turn-around`, assertion in every bench run |
| Cells | about 80,000 placed | 59,633 synthesized, 80,756 placed, 18 macros | sign-off size, placement |
| Router and DRC | no violation | 0 and 0 | sign-off routing, drc |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 28 of 30, 19 of 20 | sign-off coverage, mutants |
| Bit slices | in span and unchanged in the routed database | 3,248 registers pass | `make check-slices` |
| Scan | 16 chains, balanced | 16 chains of 997 to 998 flops, shift simulation passes | `make check-scan` |
| Pin edges | hints west, patches and requests on the notch, results east | met, but notch pins stand 0.048 to 0.096 um inside the notch edges | `make check-floorplan` (open) |

Power at the workload is 198.6 mW at the typical corner, of which 141 mW is
the SRAM macros' estimate. Every figure that rests on the SRAM macros is an
estimate, because their views are typical only. The figures come from the
sign-off run recorded in `runs/signoff.csv` and the flow run flow 14 in
`runs/table.csv`.

Open items stand in `signoff/pending`, each with its figure and reason:

- `check_floorplan`: the 589 `preq_*` and `patch_*` pins stand 0.048 to 0.096 um
  inside the notch edges. Pins flush with the edges gave 1,178 router
  violations against the router's notch obstruction (flow 12 record).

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
| `make` | the flow from synthesis to GDS and every hand-off view (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/flow/final/` |
| `make signoff` | the layout, the whole sign-off run and the own checks |
| `make eco` | a repair round on the routed database, with any `eco/*.tcl` edits |

Each flow stage is redone only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: design specification (sizes, schedule, memories, clocks, timing budget, floorplan, power, scan)
- `doc/interface.rst`: ports, registers, requests, patches and results, fully enough to verify from
- `doc/integration.rst`: notes for the SoC integration
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: plan review findings and the runs that cover them
