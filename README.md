# Shehnai-ROB

Shehnai-ROB is the reorder buffer and load/store queue partition of a 96-core
server CPU, built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C). Rename
dispatches up to eight micro-ops a cycle into a 512-entry ROB (64 rows of
eight slots), six writeback ports, three load pipes and two store pipes
complete them, and commit retires up to eight a cycle. The load queue
(`LQ_DEPTH` entries) and store queue (two thirds of it) forward store data
and order loads against stores. A parity error in a ROB, LQ or SQ entry is
classified as transient, intermittent or permanent from a per-entry fault
record and raises a precise exception. Entries 256 to 511 sit in the
hardened partition `rob_upper` on the switched rail VDD_SW, whose outputs
pass clamps in the always-on top `shehnai_rob`. The block holds 24 register
file macros.

![Routed top level](runs/shehnai_rob_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 5d02b5d ([runs/freeze.rst](runs/freeze.rst)).
Both levels are routed to GDS from it. Neither level is signed off: the
sign-off command reads OPEN or FAIL on each, with every miss listed in
`signoff/pending`.

The layouts behind the sign-off figures are the partition's run UR22 (built
by make from dbabcea) and the top's run SR24 (built by make from 32f1b46
around UR22). The flow's ECO settings changed after UR22, so make builds a
slightly different partition, and with it a different top, from the last
commit. That build was made from a clean clone of bd80bd9, whose flow,
constraints and RTL are those of the last commit, as CI makes it; it is
called the clean CI build below. Sign-off figures come from the full runs
named in the last column, recorded in `runs/signoff_*.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rob_upper` | SIGNOFF PASS | OPEN on the static drop alone (a `tool:` row) | rob_upper_3 |
| Sign-off, top | SIGNOFF PASS | not signed off: electrical (port buffers) and ir fail; the run was stopped at 23:00 UTC before macros, routing, drc, gatesim, mutants, clocks, sdc, constrained, exceptions, levels, goals and record had ended | shehnai_rob_1, runs/signoff_shehnai_rob.rst |
| Setup at SS, `rob_upper` | slack not negative, 5% OCV | +21.6 ps (flow's own timing -0.9 ps) | rob_upper_3 |
| Hold at FF, `rob_upper` | slack not negative | +12.7 ps | rob_upper_3 |
| Setup at SS, top, every mode | slack not negative, 5% OCV | +3.5 ps (flow's own timing +1.5 ps) | shehnai_rob_1, SR24 |
| Hold at FF, top, every mode | slack not negative | +2.4 ps (flow's own timing +3.0 ps) | shehnai_rob_1, SR24 |
| Flat timing of both levels | slack not negative in every mode at SS and FF | SR24 with UR22: -0.1 ps in the half window at SS, every other mode and corner met; clean CI build of bd80bd9: every mode and corner met (setup +2.9 ps SS, hold +3.4 ps FF) | `make check-flat-timing` |
| Router markers, antennas | none | 0 and 0 at both levels | UR22, SR24 |
| Sustained commit rate | 8.0 a cycle | 4.8 at `LQ_DEPTH` 36 (listed miss) | workload run, runs/bench.rst |
| Cells, top | 100,000, and 1.5 times that synthesized at most | 82,547 synthesized, 103,303 routed | SR24 |
| Cells, `rob_upper` | 12,000, and 1.5 times that synthesized at most | 7,954 synthesized, 11,367 routed | UR22 |
| SLVT share | at most 35% of cells | 14.9% top, 16.9% `rob_upper` | SR24, UR22 |
| Static IR drop, `rob_upper` | 0.5% at peak | 1.40% VDD_SW, 1.26% VSS by sign-off at 7.56 mW a register file (`tool:` row); 0.26% and 0.21% by `make check-ir-estimate` at the specification's 1.0 mW | rob_upper_3 |
| Static IR drop, top | 1.9% of each rail at peak | 8.59% VDD, 6.09% VSS, 4.17% VDD_SW by sign-off, with each register file at the kit Liberty's 6.56 mW plus the specification's figure | shehnai_rob_1 |
| Bench | every run passes at both levels | 10 of 10 at both levels | runs/bench.rst |
| Coverage | 90% of lines and branches | lines 99.2% and branches 98.7% (top), 96.8% and 96.2% (`rob_upper`) | runs/bench.rst |
| Mutants | both bars at each level | passed at both levels, 3 survivors at the top and 6 in `rob_upper`, each argued | runs/bench.rst |
| Equivalence, synthesized and routed netlists | proved at each level | proved | tools/README.rst |
| LSQ protocol | model-checked | no error in 10.6 and 24.1 million states | `make model`, doc/plan.rst |

## Outline

At the freeze the synthesized cells and the macros of both levels measure
16,297 um2 (`make check-outline`). At 62% starting utilization that gives
an L-shaped outline with a die of 240.192 x 151.200 um (1.589:1), a core
box of 233.280 x 146.880 um and the notch east of x = 117.504 um and north
of y = 77.760 um in core coordinates, 26,262 um2 of core. The layout keeps
its larger core of 29,024 um2 (die 255.744 x 159.840 um), which the same
area fills to 56.2% at the start and to 67.4% of the rows at routing. The
derivation is in [runs/freeze.rst](runs/freeze.rst).

## Open items

Every known miss is listed in `signoff/pending` with its figure. The main
ones are below.

- The sustained workload commits 4.8 a cycle at `LQ_DEPTH` 36 against 8.0.
  A load-queue entry lives about 16 cycles, where the plan assumed ten, so
  only 72 entries reach 8.0, and the top then synthesizes to about 118,000
  cells, above its ceiling (runs/lq_depth.rst).
- The sign-off command counts each register file at the kit Liberty's
  6.56 mW of clock-pin energy plus the specification's figure, and no key
  replaces the Liberty figure. The partition's drop rows are therefore
  `tool:` rows, and the project's estimate at the specification's power
  (`make check-ir-estimate`) stands in for them.
- The top's drop as sign-off reads it (8.59% on VDD at the payload
  register files on the north edge) comes from the same count of the 24
  register files. The project's estimate at the plan's power read 1.56% on
  VDD on the previous routed top (SR23) with the committed M8 and M9 mesh,
  but has not been read on SR24.
- The six scan outputs of `rob_upper` leave the top through their clamps
  with no port buffer behind them (sign-off's electrical check). A buffer
  after each scan clamp needs a new layout from placement on.
- Flat timing misses by 0.1 ps in the half window at SS on SR24
  (`st_drain_ready[0]` into the store queue's drain registers), where the
  top's own timing reads +1.5 ps. The clean CI build meets it by 2.9 ps, so
  the margin on this path is a few picoseconds either way.
- The first stage of the synchronizer on `pwr_sw_req` is untimed in the
  layout's timer: the constraints bound the port by `set_max_delay` but
  give it no input delay, so the bound is never applied there. It is a
  constraint change after the freeze.
- The layouts that sign-off judged are not exactly what make builds from
  the last commit. The clean CI build routed both levels with no router
  marker and met the flow's own timing (top setup +2.9 ps, hold +4.8 ps;
  partition setup +0.3 ps), but sign-off has not judged it.
- The top's full sign-off run did not finish, so sign-off's own routing,
  DRC, gate simulation, mutant and clock checks have not judged the final
  top.
- The top's equivalence proof accepts any netlist value where the RTL reads
  past the end of an array in the store data and the fault log. Under the
  strict setting 16 register inputs differ there; they were not traced.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's bench, coverage and mutant checks with the
locked limits at both levels, synthesis, placement, clock trees, routing and
ECO of both levels at full size, the routed-level checks, equivalence of each
level's synthesized and routed netlists, the gate-level and four-state
simulations, the planted-fault runs of the project's own checks, the early
constraint checks of the placed levels and the floorplan check. A clean run
takes about an hour on eight threads (36 minutes to the routed checks and 26 for the rest, measured on a clean clone of bd80bd9, whose later commits to 46cda87 change only checks and records, beside other runs).

| Target | What it does |
|---|---|
| `make signoff` | Both levels to GDS with their views, the full sign-off run of each level (partition first) and every own check |
| `make flow` | Synthesis, floorplan, macros, grid, pins, scan swap, placement and placed timing of both levels |
| `make flow-routed` | Clock tree, routing, ECO, fill, GDS, skew report and picture of both levels, partition first |
| `make flow-handoff` | The hand-off views of both levels (LEF, Liberty per corner, netlist, SPEF, SDC per mode, GDS, UPF) |
| `make checks` | The project's own checks: clamps on every partition output, SLVT share, summed and estimated IR drop, placed utilization of the L-shaped core, flat timing, layout gate, outline |
| `make check-gate` | Four-state simulations with VDD_SW off and from reset, MBIST of all 24 register files and scan shift through every chain, on the RTL and the final netlists |
| `make eq` | Equivalence of each level's synthesized and routed netlist with the RTL |
| `make check-selftest` | Each own check on its planted faults, which it must catch |
| `make model` | The Murphi models of the LSQ (outside CI; needs the `rumur` package) |

Every stage keeps its result under `build/flow/LEVEL/STAGE` with a key made
from the content of its inputs, so a change restarts the flow at the first
stage that reads it.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst). OpenROAD
draws the layout pictures and writes views that the layout tool does not,
and KLayout merges the GDS. The PDK is ASAP7 from the OpenROAD flow
scripts' platform folder (`$FLOW_HOME/platforms/asap7`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the register files' simulation models |
| `tb/` | Self-checking testbench of the top, and the gate-level and four-state benches in `tb/gate/` |
| `model/` | Python reference model and the Murphi models of the LSQ |
| `doc/` | Specification, interface, integration notes, review table |
| `constraints/`, `upf/` | SDC per level and mode, power intent |
| `flow/` | Layout stages in OpenROAD Tcl and their settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Run tables, run records, sign-off excerpts, layout pictures and the RTL freeze record |
| `tests/cases/` | Test inputs written by the project, with their generators |
