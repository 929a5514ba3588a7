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
adds the 1.6 GHz grade on the same outline, pins and macro places. Release
1.3 places 113 clusters of spare cells through the rows, so that a later
change can be made in the metal layers alone, and closes release 1.2's open
port path findings at their causes. Release 1.4 changes the FRAME
register's reset to the SoC's default stream, 3840x2160, in the metal and
via layers of release 1.3 alone, through 14 of those spares.

![Layout of release 1.4: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, the spare clusters with the 14 spares in use drawn white, SRAM macros, pins and M7 straps](doc/layout.png)

The picture is drawn by `make picture` from the routed DEF of release 1.4
(flow J12 with the change of ECO 01). Registers are coloured by unit along the data flow: from the
hint pins on the west edge, through clustering and the luma queue, to the
SAD array at the notch's inner corner, then through search to the result
pins on the east edge. The patch store's read-data and alignment slice
registers (brown) stand beside their banks' data pins. The SAD lane-input
and partial-sum slice registers (magenta) form four tiers below the notch's
corner, among the adder tree's registers (pink). The spare clusters (black)
stand on a 15 um grid over the rows, clear of the slice columns, the SAD
tiers and the macro halos, and are drawn a micron larger than they are; the
spares that release 1.4 connects are white, beside the hint unit's
configuration registers west of the SAD array.
Logic, buffers and hold cells are grey, and filler, decap and tap cells are
not drawn. The notch is left empty for the reference cache.

## Status

Release 1.4 is **signed off** at both grades: one `make signoff` of commit
8a0792a, on a build made from an empty `build/`, rebuilt release 1.3's
layout, held it to release 1.3's checksums, made the change and gave
**SIGNOFF PASS** under `signoff/bluebottle_mcf.toml` (30 checks passed,
none failed, 4 not applicable) and under `signoff/bluebottle_mcf_1600.toml`
(30 checks passed, none failed, 4 not applicable), with the frozen check of the base layers and every own check
passing at both grades (sign-off 08, `runs/signoff08_release14.rst`). The
lock check had no locked copy to compare in that clone, and `signoff lock`
passes on the working checkout. `make release` then gave SIGNOFF PASS under the release bars for both (31 checks passed and 3 not applicable, each). The table gives the targets of
both grades against sign-off 08.

| Target (specification) | 1.475 GHz limit | 1.475 GHz measured | 1.6 GHz limit | 1.6 GHz measured | Source |
|---|---|---|---|---|---|
| Clock, func, SS with 5% OCV | 678 ps, release 1.3's +34.5 ps kept | +37.6 ps | 625 ps, release 1.3's +3.3 ps kept | +3.3 ps | sign-off slack |
| Hold, func and shift, FF and SS | release 1.3's +9.7 ps kept | +9.7 ps | the same | +9.7 ps | sign-off slack |
| Other endpoints | within 0.1 ps of release 1.3, or named with the wire that moved them | 2,608 setup and hold checks moved, each named by cause (record ECO 01) | the same | 2,608 moved, each named by cause | `make eco-endpoints` |
| Base layers | no cell added, removed, moved or resized, fill kept | 0, 0, 0, 0 (28 nets rerouted) | the same | the same | sign-off frozen |
| Masks | no layer above M3 changed; no new DRC marker in a changed window | M1, V1, M2, V2, M3 in 6 windows; no new marker in 22 windows | | | sign-off frozen, `make check-masks` |
| Port register skew, SS | <= 33.9 ps, 5 ps inside | 24.4 ps (9.5 ps inside) | <= 31.3 ps, 5 ps inside | 24.4 ps (6.9 ps inside) | sign-off clocks |
| Power at the workload | release 1.3's 149.2 mW within 0.1 mW | 149.18 mW | release 1.3's 161.4 mW within 0.1 mW | 161.39 mW | sign-off power |
| Static IR drop per rail, at the grade's power | <= 3% | 1.45% VDD, 1.39% VSS | <= 3% | 1.57% VDD, 1.50% VSS | sign-off ir |
| SLVT share | <= 35% of cells | 20.0% of 81,784 (1,611 spares, LVT) | the same | the same | `make check-slvt` |
| Spare cells | checks with the used list | 14 of 1,611 used, all others tied | | | `make check-spares` |
| Hand-off views | abstract as release 1.0 | pass | the grade's constraints | pass | `make check-views` (`GRADE=1600`), sign-off rebuilt |
| Refine turn-around | <= 10 cycles | 8 cycles | the same | 8 cycles | `make check-turn-around` |
| Throughput, X L | <= 256 | 64 x 4 = 256 | <= 256 | 64 x 4 = 256 | workload run |
| Cells | about 80,000 placed | 61,699 synthesized from the changed RTL, 81,784 placed, 18 macros | | | sign-off size, `make check-slvt` |
| Router and DRC | no violation | 0 and 0 | | | sign-off routing, drc |
| Scan | 16 chains, balanced | 16 chains of 1,037 to 1,038 flops, shift simulation passes | | | `make check-scan` |

The sign-off figures come from sign-off 08 (`runs/signoff.csv`, under the
names `bluebottle_mcf` and `bluebottle_mcf_1600`), the change's figures
from the ECO stage of the same build (ECO 01 record). Every figure that
rests on the SRAM macros is an estimate, because their views are typical
only.

Sign-off's DRC on this kit runs the flow's KLayout deck on a sample of 103
of the die's 512 windows of 10 um, which may hold none of the change. The
mask check (`make check-masks`) therefore runs the same deck on each of the
six changed windows and their neighbours, 22 windows, in the GDS of both
releases, and finds no marker in release 1.4 that release 1.3 did not hold
there. The deck flags M2 and M3 spacing only corner to corner, so the
parallel spacing of the new wires rests on the router's check and sign-off's
routing and DRC checks.

Open and weak: the items that need new base layers cannot change in a
metal-only release and stay open at release 1.3's figures: the input port
paths' setup moves by 15 to 41 ps between two runs that differ only in the
placement density, the port registers stand up to 24.4 ps from the mean at
SS (the plan asked for 5 ps), 89 input hold cells and perhaps some of the
53 scan link delay cells are not needed, the setup margin at 625 ps is
+3.3 ps against release 1.2's +4.2 ps, and the clock insertion is about
419 ps at SS. The change gave back no margin at either grade, but 2,608
of the 74,202 setup and hold checks moved by more than 0.1 ps at 678 ps:
the 14 of the seven changed cones, six through the reset taps' loads, 2,063
port paths by about 3 ps
because the register nearest the mean clock arrival, from which sign-off
times the ports, changed when the mean moved by 0.4 fs, and 525 by the
coupling of the new wires, up to 4.8 ps; each is named with its wire in the
ECO 01 record. The spares' cluster of ``frame_last_y[0]`` and
``frame_last_y[2]`` stands 15 um away, and bit 7 of ``frame_last_x`` keeps
an inverter with an open output. Nothing is listed in `signoff/pending`.
The CI script passed in a fresh clone of 31c02e1 with an empty HOME (28
passed, 0 failed, 2,544 s); the commits after it change documents only.

## Release 1.4: FRAME reset by a metal-only change

Release 1.4 resets the frame to 240 by 135 blocks (specification, section
14). Every cell of release 1.3, its place and the fill, the ports, pins and
abstract, outline, macro places, scan chains, clock tree and both grades'
limits stay as released:

- rtl/, tb/ and model/ stay as release 1.3 left them, so that make rebuilds
  the base layers from them; the change is the patches in `eco/`, which make
  applies to a copy of the sources that every check of the function reads;
- `make base-check` holds the rebuilt base to release 1.3's DEF checksum and
  GDS layer checksums (`eco/`), and stops the change on a base that
  differs;
- `make eco` finds the seven registers whose reset changes by their names in
  the changed RTL's synthesis, chooses each bit's gate form from sign-off's
  SS extraction of the base at both grades, connects 14 spares of four
  clusters, holds every other net as special wiring while the 24 changed
  nets are routed on M2 and M3, and writes the changed layout with its own
  extraction and timing (`flow/eco_*.tcl`, `scripts/eco_def.py`);
- both grades' configurations keep the base layers, pins, ports, outline,
  clock tree and every wire and via above M3 in a `[frozen]` table whose
  start is the rebuilt base;
- `make check-masks` lists the changed layers and windows and runs the
  deck on them in both GDS; `make eco-endpoints` names the cause of every
  endpoint that moved.

The change is recorded in `runs/eco01_frame_reset.rst`, its sign-off in
`runs/signoff08_release14.rst`.

## Release 1.3: spare cells and port paths

Release 1.3 keeps release 1.2's RTL, function, ports, pins, abstract,
outline, macro places, scan chain count, both grades' limits and every
target, and re-closes the layout with spare cells (specification, section
13):

- 113 clusters of LVT spare cells (two inverters, NAND2 and NOR2, one AOI22,
  OAI22, XOR2, x4 buffer, two flops of the design's register cell, TIEHI
  and TIELO, and a clock gate in every fourth cluster) stand on a 15 um grid
  over the rows, tied low through their own TIELO, fixed from the placement
  on, in no chain and on no clock net (`flow/spares.tcl`, `make
  check-spares`); the integration notes, section 9, give the metal-only
  procedure, and the specification gives each unit's share of endpoints
  with 35 ps of setup slack at both grades;
- port registers stand on clock leaves of their own, gated branches are
  balanced after the tree and on each routed extraction, the routed rounds
  time the ports from sign-off's reference registers, and each input's
  delay cells are stepped down to what hold needs and put on SLVT delay
  cells (`flow/port_clocks.tcl`, `gate_balance.tcl`, `port_reference.tcl`,
  `hold_trim.tcl`);
- each chain ends on a flop within 10 ps of the mean at both corners, never
  on an SRAM gate's enable register or a synchronizer;
- every arc of the timing views holds both derates, so the top leaves the
  block's arcs out of its own derate (`runs/views02_derates.rst`).

The closure is recorded in `runs/spares01_clusters.rst` (the spares on
release 1.2's flow) and `runs/ports02_closure.rst` (flows J1 to J12 and the
two density runs).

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

Release 1.4 is commit 8a0792a. A build of it made from an empty `build/`
gave SIGNOFF PASS under both configurations in `make signoff`, with the
frozen check and every own check passing at both grades (sign-off 08), and
`make release` then ran each configuration with `--release` on the same
checkout; the verdict lines stand in `runs/signoff08_release14.rst`. The
build's patched DEF equals the working build's byte for byte, and its
rebuilt base equals release 1.3's DEF byte for byte and its GDS layer by
layer. Later commits add documents, recorded figures, the endpoint
comparison (`make eco-endpoints`) and the picture's drawing of the spares
in use, none of which the layout or sign-off reads. To rebuild release 1.4,
check out 8a0792a, make `build/` empty and run `make signoff` and then
`make release`. The hand-off views are in `views/` and, with the GDS,
netlist and SPEF, in `build/eco/final/` after `make views`; the GDS of the
base is `build/flow/final/final.gds`.

Release 1.3 is commit 5b76a1d (sign-off 07, `runs/signoff07_release13.rst`),
release 1.2 is commit 317e69c (sign-off 06, `runs/signoff06_release12.rst`),
release 1.1 is commit 3c01f06 (sign-off 05, `runs/signoff05_release11.rst`)
and release 1.0 is commit 4b0b8c0 (sign-off 04, `runs/signoff04_release.rst`).
Each is rebuilt by checking out its commit, making `build/` empty and
running `make signoff` and then `make release` (releases 1.3 and 1.2) or
`signoff run signoff/bluebottle_mcf.toml --release` (releases 1.1 and 1.0);
their views are in `build/flow/final/`. The abstract's pins, OVERLAP and
SIZE equal release 1.0's in every release, so the SoC floorplan is
unchanged; release 1.4's abstract adds the obstructions of the new wires on
M1 to M3, and its timing views differ from release 1.3's by at most
0.12 ps (integration notes, section 9). The views serve both grades; only
the constraints differ (`views/bluebottle_mcf.sdc` and
`views/bluebottle_mcf_1600.sdc`).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as release 1.3 left it; `mcf_pkg.sv` holds `PIXEL_LANES` |
| `eco/` | release 1.4's change as patches to a copy of the RTL, model and benches, and release 1.3's base checksums |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model of the specification, a SystemVerilog package |
| `tests/` | unit benches, bench run scripts, trace modules of the workload run |
| `constraints/` | `func.sdc`, `shift.sdc`, the 1.6 GHz grade's `func_1600.sdc` and `shift_1600.sdc`, the flow's repair constraints and the synthesis margin |
| `flow/` | floorplan, grid, placement, spare cells, scan, slices, clock tree, port leaves and gate balance, routing, hold trim, repair round, metal-only ECO (`eco_*.tcl`) and view scripts |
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
| `make test` | what CI runs: unit benches, the top-level bench at 4 and 2 lanes and in four states, sign-off of lock, design, bench, coverage and mutants, the base flow to the routed and finished layout, the routed-layout gate in both modes, equivalence of the base's synthesized netlist with release 1.3's RTL, the ECO stage, the base check, the masks check, equivalence of the changed netlist with the changed RTL (in two proofs, through the changed RTL's synthesis), the early sign-off on the placed layout, and the own checks |
| `make` | the base flow from synthesis to GDS, the ECO stage, every hand-off view of the changed layout (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/eco/final/`, and the layout picture |
| `make eco` | the metal-only change on the rebuilt base: the changed RTL's synthesis, the base check, sign-off's extraction of the base, cut points and slack at both grades, spares, routing with every other net held, and the changed layout in `build/eco/` |
| `make base-check`, `make base-checksums` | the rebuilt base against release 1.3's DEF and GDS layer checksums in `eco/`; the checksums written anew from a base |
| `make check-masks` | changed layers and 10 um windows between the GDS of the base and of the change, and the KLayout deck on every changed window and its neighbours in both |
| `make eco-endpoints` (`GRADE=1600`) | every endpoint of sign-off's last whole run against sign-off's timing of the base, each move of over 0.1 ps with its cause and wire |
| `make eco-sources` | the patched copy of the sources in `build/eco/src`, which every check of the function reads |
| `make signoff` | the base layout and the change, each grade's power check alone (for its planted faults), each grade's whole sign-off run with its figures recorded in `runs/signoff.csv`, every own check under the 1.475 GHz grade (base check, floorplan, slices, SLVT share, scan shift, views, turn-around, SoC placement trial, SRAM clocks, spare cells, masks, power breakdown, SRAM clock pulses, SRAM enable duty, four-state and random-start reset runs) and again those that read the period or the constraints under the 1.6 GHz grade |
| `make release` | each grade's whole run again under the release bars |
| `make <check> GRADE=1600` | an own check under the 1.6 GHz grade's constraints, period and power folder |
| `make update-views` | copies the small hand-off views into `views/` |
| `make repair-round` | a timing repair round on the routed base |
| `make check-sram-clocks` | lead, pin slew, gate enable setup and macro hold of every SRAM clock pin (`SRAM_CLOCK_STAGE=3_cts` after the clock tree) |
| `make power-breakdown`, `make sram-clock-activity` | sign-off's power figure by group, and each SRAM clock pin's pulses against its enable, from the copy of the power check's files in `build/power/run` (`run_1600` for the 1.6 GHz grade) |
| `make sram-duty`, `make register-load`, `make repair-breakdown` | SRAM enable shares and register load shares of the workload run, setup-repair buffers by stage, unit and tree |
| `make check-spares` | spare count by kind and cluster, each cell's reach, cell types, ties, open outputs, chains, clock nets and places against the placement stage (`flow/spares_used.txt` lists spares that a change uses) |
| `make setup-reach` | each unit's share of setup endpoints with 25, 35 and 50 ps of slack at SS on sign-off's extraction (`REACH_SPEF`, `GRADE=1600`) |
| `make port-paths`, `make port-paths-compare RUN_A=... RUN_B=...` | every data port's setup at SS and hold at FF on sign-off's extraction (`PORT_LAYOUT`, `PORT_SPEF_DIR`), the hold cells on each input and whether each is needed, and the port registers' clock arrival; two such runs compared by interface (`runs/ports01_input_paths.rst`) |
| `make check-clock` (`GRADE=1600`) | every register's clock arrival at SS and FF on sign-off's extraction of the grade, split by tree part, clock region and gate, SRAM clock pins apart, and each port register's offset from the mean, which must be 5 ps or less at both corners (`CLOCK_DEF`, `CLOCK_SPEF_DIR`; `runs/clock01_analysis.rst`) |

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
