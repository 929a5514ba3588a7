# Bluebottle-MCF

Bluebottle-MCF is the render-hint motion candidate fuser of a cloud-gaming
encoder SoC, one instance per encoder core. For every 16x16 block it clusters
the renderer's per-pixel motion hints into four candidate vectors, fetches a
reference patch for each candidate and for the zero vector, scores the five
by SAD, refines the best over its eight integer neighbors and returns two
128-bit result beats. It is an ASAP7 hard macro at 1.475 GHz (678 ps) with
18 SRAM macros, built at four pixel lanes (one block every 64 cycles).
Release 1.1 gates every SRAM clock pin and six more register groups, which
lowers the workload power from 200.6 mW to 145.2 mW at the same targets.

![Layout of flow 26: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, SRAM macros, pins and M7 straps](doc/layout.png)

The picture is drawn by `make picture` from the routed DEF of flow 26.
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

Release 1.1 is **signed off**: one `make signoff` of commit 3c01f06, on a
build made from an empty `build/` (flow 26), gave **SIGNOFF PASS** (30
checks passed, none failed, 4 not applicable), and every own check passed
(sign-off 05, `runs/signoff05_release11.rst`). The block is one level, so no
flat timing across a hierarchy is needed. The table gives the targets
against sign-off 05 and flow 26.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Clock, func, SS with 5% OCV | 678 ps, setup slack >= 0 | +3.0 ps | sign-off slack |
| Hold, func and shift, FF | >= 0 | +7.8 ps (worst of FF and SS) | sign-off slack |
| Port register skew, SS | <= 33.9 ps (5% of the period) | 21.7 ps (25.1 ps at FF) | sign-off clocks |
| Uncertainty | 20 ps setup, 8 ps hold | as limited | sign-off sdc |
| Port budgets | hints 270, patches 340, requests 340, results 270 ps | met | sign-off sdc, slack |
| Throughput, X L | <= 256 | 64 x 4 = 256 | workload run |
| Power at the workload (release 1.1) | <= 160 mW | 145.2 mW (estimate, SRAM views typical only) | sign-off power, goal |
| Static IR drop per rail | <= 3% | 2.80% VDD, 2.49% VSS (estimate) | sign-off ir |
| Signal layers | M1 to M7, pins on M4 and M5 | met | sign-off routing, `make check-floorplan` |
| SLVT share | <= 35% of cells | 19.7% | `make check-slvt` |
| Utilization at start | 63% of the L shape | 63% at floorplan, 69.4% routed | `make check-floorplan` |
| Refine turn-around | <= 10 cycles | 8 cycles in all 48 searches of the workload run | `make check-turn-around`, assertion in every bench run |
| Cells | about 80,000 placed | 59,922 synthesized, 77,847 placed, 18 macros | sign-off size, `make check-slvt` |
| Router and DRC | no violation | 0 and 0 | sign-off routing, drc |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 27 of 30 and 18 of 20 | sign-off coverage, mutants |
| Bit slices | in span and unchanged in the routed database | 3,248 registers pass | `make check-slices` |
| Scan | 16 chains, balanced | 16 chains of 999 to 1,000 flops, shift simulation passes | `make check-scan` |
| SRAM clock lead at FF (plan) | 45 to 90 ps on every SRAM clock pin | 51.4 to 83.9 ps, slew at most 79.0 ps at SS | `make check-sram-clocks` |
| SRAM clock pulses | only in enabled cycles | 26 of 26 pins | `make sram-clock-activity` |
| Pin edges | hints west, patches and requests on the notch, results east | met, notch pins on the notch edges | `make check-floorplan`, `make check-views` |
| Hand-off views | abstract, timing, constraints as the SoC reads them; pins, OVERLAP and SIZE as release 1.0 | pass | `make check-views`, sign-off rebuilt, `make check-soc-place` |

The sign-off figures come from sign-off 05 (`runs/signoff.csv`), the flow
figures from flow 26 (flow 23 to 26 record). Every figure that rests on the
SRAM macros is an estimate, because their views are typical only. The setup
of the port paths moves by several ps between runs that differ in one
setting (flow 18 to 20 record, flow 23 to 26 record), so a change to the
flow can miss setup again.

Nothing is listed in `signoff/pending`. Five mutants of the release 1.1
draw survive in the sign-off count, which runs without the RTL's
assertions. Assertions catch four of them when planted by hand, and no test
can tell the fifth (`header_sequence[16]` stuck at 1) from the design
(verification record, section 4).

## Release 1.1: power

Release 1.1 drives each SRAM clock pin from a clock gate of its own, enabled
from a register loaded one cycle ahead, and puts six more register groups
behind clock gates. Function, ports, pins, outline, macro places, scan chain
count and every target are those of release 1.0, and the locked testbench
passes unchanged. The power at the workload run (`test=workload`,
`seed=2`, TT, mode func) is given by group in the table below, from
`make power-breakdown` on sign-off's power folder.

| Group | Release 1.0 (sign-off 04, flow 22) | Release 1.1 (sign-off 05, flow 26) |
|---|---|---|
| SRAM macros, views | 106.9 mW | 54.2 mW |
| SRAM macros, fixed power of the limits | 34.6 mW | 34.6 mW |
| Registers | 24.5 mW | 23.0 mW |
| Clock tree and gates | 9.2 mW | 8.4 mW |
| Setup-repair buffers and inverters | 10.7 mW | 11.0 mW |
| Hold cells | 0.8 mW | 0.9 mW |
| Other combinational | 13.7 mW | 13.1 mW |
| Total | 200.6 mW | 145.2 mW |

The SRAM figures rest on the macros' typical views, which charge the same
energy to every clock edge whatever the enables. The gates remove the edges
of the idle cycles (luma read 73%, luma write 11%, patch banks 51 to 54%
and hint tiles 90% enabled in the run), so a compiled SRAM that draws
little with its enable low would gain less from them. The run includes the
fill and drain of its 48 blocks, so its enable shares are about 0.9 of the
steady state's. The records are `runs/power01_release10.rst` (baseline),
`runs/power02_register_gating.rst`, `runs/repair01_buffers.rst` (repair
buffers, two trials not kept) and `runs/flow23_sram_gates.rst`.

## Release

Release 1.1 is commit 3c01f06. A build of it made from an empty `build/`
(flow 26) gave SIGNOFF PASS in `make signoff` with every own check passing
(sign-off 05), and `signoff run signoff/bluebottle_mcf.toml --release` on
the same checkout then gave SIGNOFF PASS under the release bars (31 checks
passed, 3 not applicable). The figures of the status table come from
sign-off 05, and the verdict lines of both runs stand in
`runs/signoff05_release11.rst`. Later commits change documents and the
recorded figures only. To rebuild release 1.1, check out 3c01f06, make
`build/` empty and run `make signoff` and then the release command above.
The CI script passed in a fresh clone of 3c01f06 with an empty HOME
(21 passed, 0 failed, about 32 minutes while a sign-off run shared the
machine).

Release 1.0 is commit 4b0b8c0 (sign-off 04, `runs/signoff04_release.rst`),
rebuilt the same way from a checkout of that commit. The hand-off views are
in `views/` and, with the GDS, netlist and SPEF, in `build/flow/final/`
after `make views`. The abstract's pins, OVERLAP and SIZE equal release
1.0's, so the SoC floorplan is unchanged, and the timing views carry the
new clock latency (integration notes, section 4).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mcf_pkg.sv` holds `PIXEL_LANES` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model of the specification, a SystemVerilog package |
| `tests/` | unit benches, bench run scripts, trace modules of the workload run |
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
| `make signoff` | the layout, sign-off's power check alone (for its planted faults), the whole sign-off run with its figures recorded in `runs/signoff.csv`, and every own check (floorplan, slices, SLVT share, scan shift, views, turn-around, SoC placement trial, SRAM clocks, power breakdown, SRAM clock pulses, SRAM enable duty, four-state and random-start reset runs) |
| `signoff run signoff/bluebottle_mcf.toml --release` | the whole run again under the release bars |
| `make update-views` | copies the small hand-off views into `views/` |
| `make eco` | a repair round on the routed database, with any `eco/*.tcl` edits |
| `make check-sram-clocks` | lead, pin slew, gate enable setup and macro hold of every SRAM clock pin (`SRAM_CLOCK_STAGE=3_cts` after the clock tree) |
| `make power-breakdown`, `make sram-clock-activity` | sign-off's power figure by group, and each SRAM clock pin's pulses against its enable, from the copy of the power check's files in `build/power/run` |
| `make sram-duty`, `make register-load`, `make repair-breakdown` | SRAM enable shares and register load shares of the workload run, setup-repair buffers by stage, unit and tree |

Each flow stage is redone only when the content of its inputs changes. The
clock tree stage reads the scan chains from the placement stage's own file,
so a second run of it on a used build writes the same DEF as the first
(flow 23 to 26 record, section 5). The sign-off figures come from an empty
`build/`.

## Documents

- `doc/spec.rst`: design specification (sizes, schedule, memories, clocks, timing budget, floorplan, power, scan)
- `doc/interface.rst`: ports, registers, requests, patches and results, fully enough to verify from
- `doc/integration.rst`: notes for the SoC integration
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: plan review findings and the runs that cover them
