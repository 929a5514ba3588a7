# Bluebottle-MCF

Bluebottle-MCF is the render-hint motion candidate fuser of a cloud-gaming
encoder SoC, one instance per encoder core. For every 16x16 block it clusters
the renderer's per-pixel motion hints into four candidate vectors, fetches a
reference patch for each candidate and for the zero vector, scores the five
by SAD, refines the best over its eight integer neighbors and returns two
128-bit result beats. It is an ASAP7 hard macro with 18 SRAM macros, built at
four pixel lanes (one block every 64 cycles), and one layout is signed off in
two speed grades: 1.475 GHz (678 ps) under the locked limits and 1.6 GHz
(625 ps) under a configuration of its own. Release 1.1 gated every SRAM clock
pin and lowered the workload power from 200.6 mW to 145.2 mW. Release 1.2
adds the 1.6 GHz grade on the same outline, pins and macro places.

![Layout of flow H: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, SRAM macros, pins and M7 straps](doc/layout.png)

The picture is drawn by `make picture` from the routed DEF of flow H (release 1.2).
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

Release 1.2 is **signed off** at both grades: one `make signoff` of commit
317e69c, on a build made from an empty `build/` (flow H), gave **SIGNOFF
PASS** under `signoff/bluebottle_mcf.toml` (30 checks passed, none failed, 4
not applicable) and under `signoff/bluebottle_mcf_1600.toml` (30 checks
passed, none failed, 4 not applicable), and every own check passed at both
grades (sign-off 06, `runs/signoff06_release12.rst`). `make release` then
gave SIGNOFF PASS under the release bars for both (31 checks passed, 3 not
applicable, each). The block is one level, so no flat timing across a
hierarchy is needed. The table gives the targets of both grades against
sign-off 06 and flow H.

| Target (specification) | 1.475 GHz limit | 1.475 GHz measured | 1.6 GHz limit | 1.6 GHz measured | Source |
|---|---|---|---|---|---|
| Clock, func, SS with 5% OCV | 678 ps, setup slack >= 0 | +30.2 ps | 625 ps, setup slack >= 0 | +4.2 ps | sign-off slack |
| Hold, func and shift, FF and SS | >= 0 | +8.1 ps | >= 0 | +8.1 ps | sign-off slack |
| Port register skew, SS | <= 33.9 ps | 30.2 ps | <= 31.3 ps | 30.2 ps | sign-off clocks |
| Uncertainty | 20 ps setup, 8 ps hold | as limited | the same | as limited | sign-off sdc |
| Port budgets | hints, results 270 ps; patches, requests 340 ps | met | 249 ps; 313 ps | met | sign-off sdc, slack |
| Throughput, X L | <= 256 | 64 x 4 = 256 | <= 256 | 64 x 4 = 256 | workload run |
| Power at the workload | <= 160 mW | 148.3 mW | <= 173 mW | 160.4 mW | sign-off power, goal |
| Static IR drop per rail, at the grade's power | <= 3% | 1.53% VDD, 1.38% VSS | <= 3% | 1.66% VDD, 1.50% VSS | sign-off ir |
| SLVT share | <= 35% of cells | 19.0% | the same | 19.0% | `make check-slvt` |
| Refine turn-around | <= 10 cycles | 8 cycles | the same | 8 cycles | `make check-turn-around` |
| Covered cache latency at L = 4 | 750 cycles (locked run) | 763 cycles keep 64 cycles a block | the same | the same | latency runs |
| Cells | about 80,000 placed | 61,507 synthesized, 82,425 placed, 18 macros | | | sign-off size, `make check-slvt` |
| Router and DRC | no violation | 0 and 0 | | | sign-off routing, drc |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 27 of 30 and 18 of 20 | | | sign-off coverage, mutants |
| Scan | 16 chains, balanced | 16 chains of 1,037 to 1,038 flops, shift simulation passes | | | `make check-scan` |
| SRAM clock lead at FF | 45 to 90 ps | 52.9 to 76.7 ps | the same | the same, enable setup at least 72.5 ps at SS | `make check-sram-clocks` (`GRADE=1600`) |
| Hand-off views | abstract, timing, constraints; pins, OVERLAP and SIZE as release 1.0 | pass | the grade's constraints | pass | `make check-views` (`GRADE=1600`), sign-off rebuilt |

The sign-off figures come from sign-off 06 (`runs/signoff.csv`, under the
names `bluebottle_mcf` and `bluebottle_mcf_1600`), the flow figures from
flow H (grade 02 record). Every figure that rests on the SRAM macros is an
estimate, because their views are typical only. The setup of the input port
paths still moves by 8 to 43 ps between two runs that differ in one setting
(grade 02 record, section 7), though every input path meets both grades in
the four runs compared there; the cause is named there and is not removed. The
port register skew of 30.2 ps leaves 1.1 ps of the 1.6 GHz grade's
31.3 ps, set by a scan chain's last flop ahead of `scan_out`.

Nothing is listed in `signoff/pending`. Five mutants of the first draw and
three of the second survive in the sign-off count, which runs without the
RTL's assertions. Assertions catch seven of them when planted by hand, and
no test can tell the eighth (`header_sequence[16]` stuck at 1) from the
design (verification record, section 4).

## Release 1.2: the 1.6 GHz grade

Release 1.2 signs off the same layout at 625 ps with the grade's own
constraints (`constraints/func_1600.sdc`, `shift_1600.sdc`) and limits
(`signoff/bluebottle_mcf_1600.limits.toml`, written from the specification's
section 12), while the 1.475 GHz grade keeps the locked limits and every
target. The flow closes the 625 ps constraints. Timed at 625 ps, release
1.1's layout failed 820 endpoints by up to 35.1 ps (`runs/grade01_release11_625.rst`).
The fixes went to each family's cause, and no pipeline stage was added
(`runs/grade02_closure.rst`):

- synthesis takes 50 ps of setup margin of its own, since its estimate of the
  layout was 40 to 60 ps optimistic and it mapped the adder trees slowly;
- the clustering engine compares all pairs of seeds at once and decodes the
  dividers' selects a cycle early; the scheduler keeps `preq_ready` out of its
  stage registers with a skid register; search keeps the refine step in
  registers; every new register has an assertion;
- port registers are held near the mean clock arrival after the tree and on
  the routed extraction, and hold cells are trimmed on paths short of setup;
- the M5 straps stand 2.7 um apart, which halved the static drop per mW
  (3.08% on VDD at 159.4 mW on the grade's first routed layout, 1.53% at
  148.3 mW on the release).

The refine turn-around stays at 8 cycles, the seed latency at 10 cycles, and
a cache latency of up to 763 cycles keeps the full rate. The power by group
at both grades is given in the specification, section 9.2.

| Figure | Release 1.1 (sign-off 05) | Release 1.2, 678 ps (sign-off 06) | Release 1.2, 625 ps (sign-off 06) |
|---|---|---|---|
| Setup slack, func, SS | +3.0 ps | +30.2 ps | +4.2 ps |
| Hold slack | +7.8 ps | +8.1 ps | +8.1 ps |
| Power at the workload | 145.2 mW | 148.3 mW | 160.4 mW |
| Static drop VDD / VSS | 2.80% / 2.49% | 1.53% / 1.38% | 1.66% VDD, 1.50% VSS |
| Registers, placed cells | 15,992, 77,847 | 16,609, 82,425 | the same layout |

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

Release 1.2 is commit 317e69c. A build of it made from an empty `build/`
(flow H) gave SIGNOFF PASS under both configurations in `make signoff`, with
every own check passing at both grades (sign-off 06), and `make release`
then ran each configuration with `--release` on the same checkout, and both
gave SIGNOFF PASS (31 checks passed, 3 not applicable, each).
The verdict lines of all four runs stand in `runs/signoff06_release12.rst`.
Commit 317e69c adds only the hand-off views and the picture to 40b66b0, from
which the build was made; later commits change documents, the recorded
figures and the CI steps only. To rebuild release 1.2, check out 317e69c,
make `build/` empty and run `make signoff` and then `make release`. The CI
script passed in a fresh clone with an empty HOME on d2940be, whose flow
inputs equal 317e69c's (23 passed, 0 failed).

Release 1.1 is commit 3c01f06 (sign-off 05, `runs/signoff05_release11.rst`):
check out that commit, make `build/` empty and run `make signoff` and then
`signoff run signoff/bluebottle_mcf.toml --release`. Release 1.0 is commit
4b0b8c0 (sign-off 04, `runs/signoff04_release.rst`), rebuilt the same way.
The hand-off views are in `views/` and, with the GDS, netlist and SPEF, in
`build/flow/final/` after `make views`. The abstract's pins, OVERLAP and SIZE
equal release 1.0's, so the SoC floorplan is unchanged, and the timing views
carry the new clock latency (integration notes, section 4). The views serve
both grades; only the constraints differ (`views/bluebottle_mcf.sdc` and
`views/bluebottle_mcf_1600.sdc`).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mcf_pkg.sv` holds `PIXEL_LANES` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model of the specification, a SystemVerilog package |
| `tests/` | unit benches, bench run scripts, trace modules of the workload run |
| `constraints/` | `func.sdc`, `shift.sdc`, the 1.6 GHz grade's `func_1600.sdc` and `shift_1600.sdc`, the flow's repair constraints and the synthesis margin |
| `flow/` | floorplan, grid, placement, scan, slices, clock tree, routing, ECO and view scripts |
| `tools/` | tool names and options, the synthesis script, and which tool runs each step (`tools/README.rst`) |
| `mk/`, `scripts/` | own checks, the CI gate and the test and sign-off targets |
| `signoff/` | sign-off configurations of both grades, locked limits, the 1.6 GHz grade's limits, feed points and open items |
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
| `make signoff` | the layout, each grade's power check alone (for its planted faults), each grade's whole sign-off run with its figures recorded in `runs/signoff.csv`, every own check under the 1.475 GHz grade (floorplan, slices, SLVT share, scan shift, views, turn-around, SoC placement trial, SRAM clocks, power breakdown, SRAM clock pulses, SRAM enable duty, four-state and random-start reset runs) and again those that read the period or the constraints under the 1.6 GHz grade |
| `make release` | each grade's whole run again under the release bars |
| `make <check> GRADE=1600` | an own check under the 1.6 GHz grade's constraints, period and power folder |
| `make update-views` | copies the small hand-off views into `views/` |
| `make eco` | a repair round on the routed database, with any `eco/*.tcl` edits |
| `make check-sram-clocks` | lead, pin slew, gate enable setup and macro hold of every SRAM clock pin (`SRAM_CLOCK_STAGE=3_cts` after the clock tree) |
| `make power-breakdown`, `make sram-clock-activity` | sign-off's power figure by group, and each SRAM clock pin's pulses against its enable, from the copy of the power check's files in `build/power/run` (`run_1600` for the 1.6 GHz grade) |
| `make sram-duty`, `make register-load`, `make repair-breakdown` | SRAM enable shares and register load shares of the workload run, setup-repair buffers by stage, unit and tree |
| `make port-paths`, `make port-paths-compare RUN_A=... RUN_B=...` | every data port's setup at SS and hold at FF on sign-off's extraction (`PORT_LAYOUT`, `PORT_SPEF_DIR`), the hold cells on each input and whether each is needed, and the port registers' clock arrival; two such runs compared by interface (`runs/ports01_input_paths.rst`) |

Each flow stage is redone only when the content of its inputs changes. The
clock tree stage reads the scan chains from the placement stage's own file,
so a second run of it on a used build writes the same DEF as the first
(flow 23 to 26 record, section 5), and flow H built from an empty `build/`
gave the same DEF and views as on a used one. The sign-off figures come
from an empty `build/`. `scripts/timing_families.py` reads sign-off's
endpoint table by unit and register family, and `scripts/ir_map.py` its
static drop by place.

## Documents

- `doc/spec.rst`: design specification (sizes, schedule, memories, clocks, timing budget, floorplan, power, scan)
- `doc/interface.rst`: ports, registers, requests, patches and results, fully enough to verify from
- `doc/integration.rst`: notes for the SoC integration
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: plan review findings and the runs that cover them
