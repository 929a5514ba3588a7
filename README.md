# Bluebottle-MCF

Bluebottle-MCF is the render-hint motion candidate fuser of a cloud-gaming
encoder SoC, one instance per encoder core. For every 16x16 block it clusters
the renderer's per-pixel motion hints into four candidate vectors, fetches a
reference patch for each candidate and for the zero vector, scores the five
by SAD, refines the best over its eight integer neighbors and returns two
128-bit result beats. It is an ASAP7 hard macro with 18 SRAM macros, built at
four pixel lanes (one block every 64 cycles), and one layout is signed off in
two speed grades: 1.475 GHz (678 ps) under the locked limits and 1.6 GHz
(625 ps) under a configuration of its own. The frame resets to the SoC's
default stream, 3840x2160.

![Layout of release 1.4: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, the spare clusters with the 14 spares in use drawn white, SRAM macros, pins and M7 straps](doc/layout.png)

The picture shows release 1.4's routed layout, with registers coloured by
unit along the data flow from the west edge to the east (Bluebottle-MCF
releases, section 6.5).

## Status: release 1.4 (commit 8a0792a, sign-off 08)

The figures below are those of **release 1.4**, commit 8a0792a, which
sign-off 08 gave **SIGNOFF PASS** at both grades before its release. Release
1.5 is in progress on main: release 1.4's function folded into the sources,
on new base layers with a clock distribution planned from the floorplan.
It is not signed off yet, and its results will replace these figures.

| Target | Limit | 1.475 GHz | 1.6 GHz | Run |
|---|---|---|---|---|
| Setup, func, SS, 5% OCV | +34.5 and +3.3 ps kept | +37.6 ps | +3.3 ps | sign-off 08 |
| Hold, FF and SS | +9.7 ps kept | +9.7 ps | +9.7 ps | sign-off 08 |
| Other endpoints | within 0.1 ps, or named by cause | 2,608 moved, each named | the same | ECO 01 |
| Base layers | no cell changed | none changed | the same | sign-off 08 |
| Masks | none above M3, no new DRC marker | M1, V1, M2, V2, M3; none new | one layout | ECO 01 |
| Port register skew, SS | 33.9 and 31.3 ps, 5 ps inside | 24.4 ps | 24.4 ps | sign-off 08 |
| Power at the workload | 149.2 and 161.4 mW, 0.1 mW | 149.18 mW | 161.39 mW | sign-off 08 |
| Static IR drop, VDD, VSS | 3% | 1.45%, 1.39% | 1.57%, 1.50% | sign-off 08 |
| SLVT share | 35% | 20.0% | the same | sign-off 08 |
| Spare cells | tied unless used | 14 of 1,611 used | one layout | sign-off 08 |
| Hand-off views | as release 1.0 | pass | pass | sign-off 08 |
| Refine turn-around | 10 cycles | 8 cycles | 8 cycles | sign-off 08 |
| Throughput, X L | 256 | 256 | 256 | sign-off 08 |
| Cells | about 80,000 | 81,784, 18 macros | one layout | sign-off 08 |
| Router and DRC | no violation | 0, 0 | 0, 0 | sign-off 08 |
| Scan | 16 balanced chains | 1,037 to 1,038 flops | one layout | sign-off 08 |

The figures stand in `runs/signoff.csv` and the sign-off 08 and ECO 01
records. Figures that rest on the SRAM macros are estimates, because their
views are typical only. Sign-off's DRC samples 103 of the die's 512 windows
of 10 um, so `make check-masks` ran the deck on the 22 windows around the
change in both releases' GDS.

Closed: every target of both grades, with nothing in `signoff/pending`.
Open: the items that need new base layers stayed at release 1.3's figures.
Input setup moves by 15 to 41 ps between two runs that differ only in the
placement density, port registers stand up to 24.4 ps from the mean clock
arrival at SS (the specification asks for 5 ps), 89 input hold cells and
perhaps some of the 53 scan link delay cells are not needed, the 625 ps
margin is +3.3 ps against release 1.2's +4.2 ps, and the clock insertion is
about 419 ps at SS. Release 1.5 addresses them. Each release's changes and
figures stand in `doc/releases.rst`.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Verilator, the synthesis, place-and-route,
simulation and equivalence tools, and the installed sign-off command
`signoff`. The tools, their versions and their steps are given in
`tools/README.rst`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | what CI runs: unit benches, the bench at 4 and 2 lanes and in four states, sign-off's function checks, the flow and its gate, equivalence of both netlists with the RTL, early sign-off, own checks |
| `make` | the flow from synthesis to GDS, the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the picture |
| `make signoff` | each grade's power check, each grade's whole sign-off run (recorded in `runs/signoff.csv`) and the own checks of both grades |
| `make release` | each grade's whole run under the release bars |
| `make <check> GRADE=1600` | an own check under the 1.6 GHz grade |
| `make update-views` | copies the small hand-off views into `views/` |
| `make repair-round`, `register-load`, `repair-breakdown` | a repair round on the routed layout, register load shares, repair buffers by stage and unit |
| `make check-clock` (`GRADE=1600`) | every register's clock arrival at SS and FF on sign-off's extraction of the grade, split by tree part, clock region and gate, SRAM clock pins apart, and each port register's offset from the mean, which must be 5 ps or less at both corners (`CLOCK_DEF`, `CLOCK_SPEF_DIR`; `runs/clock01_analysis.rst`) |

The own checks are listed in Bluebottle-MCF verification, section 5, and
the metal-only stage (`make eco`, outside `make signoff` and CI) in the
integration notes, section 9. A flow stage is redone only when its inputs
change, and every sign-off figure comes from an empty `build/`.

## Rebuilding a release

Each release is rebuilt with an empty `build/` in a fresh clone of its own
commit, away from the locked copies beside the working checkout. These hold
release 1.4's bench and model as folded for release 1.5, so an older commit
checked out in the working tree fails the lock check (review finding H7).
In the clone:

    git clone <repository> rel && cd rel && git checkout <commit>
    make signoff && make release

Releases 1.1 and 1.0 run `signoff run signoff/bluebottle_mcf.toml --release`
in place of `make release`.

| Release | 1.5 | 1.4 | 1.3 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|
| Commit | to come | 8a0792a | 5b76a1d | 317e69c | 3c01f06 | 4b0b8c0 |
| Sign-off | to come | 08 | 07 | 06 | 05 | 04 |

The views stand in `build/flow/final/` after the rebuild, and release 1.4's
in `build/eco/final/`.

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file (`mcf_pkg.sv` holds `PIXEL_LANES`), SRAM models |
| `tb/`, `model/`, `tests/` | testbench, reference model, unit benches |
| `constraints/` | both grades' func and shift constraints, the flow's repair constraints, the synthesis margin |
| `flow/` | floorplan, grid, placement, spares, scan, slices, clock tree, port leaves, gate balance, routing, hold trim, repair, metal-only change, views |
| `eco/` | a metal-only change's patches and base checksums |
| `tools/` | tool names, options and steps |
| `mk/`, `scripts/` | own checks, CI gate, test and sign-off targets |
| `signoff/` | both grades' sign-off configurations and limits, feed points, open items |
| `views/` | hand-off abstract, timing views and constraints (`make views`, `make update-views`) |
| `doc/` | specification, interface, integration notes, verification, review table, release history |
| `runs/` | run table, records of decisive runs, recorded sign-off figures |
