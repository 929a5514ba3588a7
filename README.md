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

![Layout of release 1.5: placed cells with registers coloured by unit, the slice registers and the SAD array at the notch's corner, the clock trunk from the clk pin to its five taps in yellow, SRAM macros, pins and M7 straps](doc/layout.png)

The picture shows release 1.5's routed layout, with registers coloured by
unit along the data flow from the west edge to the east, and the clock
trunk drawn as straight lines from the `clk` pin on the south edge through
each branch's cells to its tap (Bluebottle-MCF specification, section 6.2).

## Status: release 1.5 (commit 2e988bc, sign-off 10), sources at 66d5769 (sign-off 11)

Release 1.5 takes release 1.4's function as the design of record on new base
layers whose clock distribution is planned from the floorplan, with a close
stage on the routed design that mends input hold, takes out the input hold
cells that sign-off's hold spares and moves logic with setup slack to a
slower threshold voltage (close 01 record). Its layout was built from an
empty `build/` in a fresh clone of 46599e2, whose views and base checksums
make commits 4af7e36 and 2e988bc, and `make signoff` there gave **SIGNOFF
PASS** under both grades' configurations with every own check (sign-off
10). `make release` on the same build gave SIGNOFF PASS under both
configurations, and a CI dry run of 2e988bc with an empty `HOME` passed 24
of 24 steps. The figures below come from that build of 2e988bc. Commits
up to f465e81 changed only documents, records and the scan link tables'
reader. The first build of release 1.5 (6b418fc, without the close stage) passed
`make signoff` (sign-off 09) and `make release`.

Commit 66d5769 keeps release 1.5's layout. Its RTL's assertions stand down
in scan shift until the next reset (bench 06 record), and its documents
give the search time, the request timing and the cache latency as measured
at the ports (bench 07 record). The assertions stand under
`ifndef SYNTHESIS`, so synthesis gives release 1.5's netlist byte for byte,
and a fresh clone of 66d5769 rebuilt release 1.5's finished DEF and GDS
(`make base-check`). `make signoff` there gave **SIGNOFF PASS** under both
configurations with every own check (sign-off 11), with the figures of
sign-off 10 below, and a CI dry run of 66d5769 with an empty `HOME` passed
24 of 24 steps. Later commits change only documents, records and a bench
of the block interval over long streams (`make latency-stream`, bench 08
record), which neither the layout nor sign-off reads; a CI dry run of
1fcd61b, whose test inputs equal the head's, passed 24 of 24 steps with an
empty `HOME`.

| Target | Limit | 1.475 GHz | 1.6 GHz | Run |
|---|---|---|---|---|
| Setup, func, SS, 5% OCV | +34.5 and +4.2 ps | +41.6 ps | +8.7 ps | sign-off 10 |
| Hold, FF and SS | +9.7 ps | +9.9 ps | +9.9 ps | sign-off 10 |
| Mean register clock arrival, SS | 360 ps (release 1.4: 418.7 ps) | 353.1 ps | one layout | sign-off 10 |
| Port registers from the mean, SS and FF | 5 ps | up to 9.9 ps; 391 of 968 beyond 5 ps on the flow's extraction | one layout | sign-off 10, clock check |
| Trunk taps, SS and FF | equal | within 3.2 and 2.3 ps on the flow's extraction | one layout | clock check, sign-off 10 |
| Densities 0.60 and 0.62: mean, port registers, input setup | 3, 3 and 10 ps | 1.9 ps; 54% of port registers within 3 ps, up to 10.3 ps; 4.9 and 8.4 ps, preq 10.6 ps, result 16.2 ps | | ports 03 (first build) |
| Input hold cells, scan link delay cells not needed | none | no input hold cell, no scan link cell | | close 01, sign-off 10 |
| Power at the workload | 149.2 and 161.4 mW | 148.99 mW | 161.19 mW | sign-off 10 |
| Clock tree and gates group | 9.6 and 10.4 mW | 11.33 mW | 12.26 mW | sign-off 10 |
| Static IR drop, VDD, VSS | 3% | 1.44%, 1.37% | 1.56%, 1.48% | sign-off 10, release runs |
| SLVT share | 35% | 11.4% | one layout | sign-off 10 |
| Refine turn-around | 10 cycles | 8 cycles | 8 cycles | sign-off 10 |
| Throughput, X L | 256 | 256 | 256 | sign-off 10 |
| Cells | about 80,000 | 78,255, 18 macros | one layout | sign-off 10 |
| Router and DRC | no violation | 0, 0 | 0, 0 | sign-off 10 |
| Scan | 16 balanced chains | 16 chains | one layout | sign-off 10 |

The figures stand in `runs/signoff.csv`, the sign-off 10 record and the
close 01, clock 02 and ports 03 records. Figures that rest on the SRAM
macros are estimates, because their views are typical only.

Closed: SIGNOFF PASS at both grades with every own check and under the
release bars, setup at both grades, hold, the mean clock arrival (353.1 ps
at SS, from 418.7 ps), equal trunk taps, the mean's move between densities
(1.9 ps), no unneeded input hold cell or scan link delay cell, power at
both grades, and every target of release 1.4 that the table does not list.

Open, each released at the figure shown with its cause in the clock 02,
ports 03 and close 01 records. Clock targets, each missed by three or more
attempts: port registers up to 9.9 ps from the mean against
5 ps (a leaf can be trimmed only by size on the routed layout), the port
registers' moves between densities and the clock group at 11.33 mW
and 12.26 mW against 9.6 and 10.4 mW, since the new tree's LVT and
SLVT cells take more internal power than release 1.4's RVT tree. The
single inputs `preq_ready` and `result_tready` move by 10.6 and 16.2 ps
of setup between densities against 10 ps. The density pair was built
before the close stage and not run again. The list of spared hold cells
(`flow/hold_spare.txt`) is written from sign-off's extraction of a build
and holds for that build's flow: a change ahead of the close stage needs
the list written again (`make hold-spare`). The top's own assertion flags
stand down in shift by the same rule as the units', but no bench drives
`scan_en` at the top, since the locked testbench ties it low. The hint
input unit bench fails 3 of 200 seeds other than its default at L = 4 (bench
06 record). At L = 4 a cache latency of 769 to 786 cycles costs up to 3
cycles in 16 blocks more than the integration notes' rule, since a block's
final division then waits for the next block's seed division on the shared
dividers (bench 08 record); the notes state it. Nothing stands in
`signoff/pending`.

Each release's changes and figures stand in `doc/releases.rst`.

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
| `make port-paths GRADE=1600`, `make hold-spare HOLD_SPARE_SOURCE=...` | port path tables on sign-off's extraction (in `build/signoff/`), and from them the list of input hold cells that the close stage takes out |
| `make port-timing` (`LANES=2`) | cycle figures at the ports from traced bench runs: request timing, cache latency, search starts, outstanding requests, result packets (bench 07 record) |
| `make latency-stream` (`LANES=2`) | block interval against the cache latency over long streams, one run a latency up to 420 cycles beyond the full-rate figure, checked against the integration notes, section 6 (bench 08 record) |
| `make check-clock` (`GRADE=1600`) | every register's clock arrival at SS and FF on the flow's extraction of the finished layout (or sign-off's, `CLOCK_SPEF=` and `CLOCK_SPEF_DIR`), split by tree part, clock region and gate, SRAM clock pins apart; the trunk taps within 5 ps and each port register within 25 ps of the mean, with the count beyond the plan's 5 ps (`runs/clock02_closure.rst`) |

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
| Commit | 2e988bc | 8a0792a | 5b76a1d | 317e69c | 3c01f06 | 4b0b8c0 |
| Sign-off | 10 | 08 | 07 | 06 | 05 | 04 |

The views stand in `build/flow/final/` after the rebuild, and release 1.4's
in `build/eco/final/`.

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file (`mcf_pkg.sv` holds `PIXEL_LANES`), SRAM models |
| `tb/`, `model/`, `tests/` | testbench, reference model, unit benches |
| `constraints/` | both grades' func and shift constraints, the flow's repair constraints, the synthesis margin |
| `flow/` | floorplan, grid, placement, spares, scan, slices, clock tree, port leaves, gate balance, routing, hold trim, close stage, repair, metal-only change, views |
| `eco/` | a metal-only change's patches and base checksums |
| `tools/` | tool names, options and steps |
| `mk/`, `scripts/` | own checks, CI gate, test and sign-off targets |
| `signoff/` | both grades' sign-off configurations and limits, feed points, open items |
| `views/` | hand-off abstract, timing views and constraints (`make views`, `make update-views`) |
| `doc/` | specification, interface, integration notes, verification, review table, release history |
| `runs/` | run table, records of decisive runs, recorded sign-off figures |
