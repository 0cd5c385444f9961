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
Both levels are routed to GDS from it by make, and neither is signed off:
both sign-off runs end OPEN. The figures below come from the working tree
of 601ecd8 on a new machine, which built the partition's layout UR24 and
the top's SR26 on eight threads, from the sign-off runs rob_upper_5 and
shehnai_rob_3 on them, and from the drop run shehnai_rob_ir on 7ed49cc
(`runs/signoff_*.rst`). The project's own checks below were run on the
same build. CI's full run from a clean clone was not completed on this
commit (see Building and testing). Every miss is listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rob_upper` | SIGNOFF PASS | OPEN on the static drop alone (two `tool:` rows) | rob_upper_5 |
| Sign-off, top | SIGNOFF PASS | OPEN on ir (three `tool:` rows), levels (the partition is OPEN) and goals (commit rate); lvs, routing, drc and the timing audit pass. The full run's drop items stopped on feed points of the old grid and were counted open under their rows; the drop was measured by a separate run | shehnai_rob_3, shehnai_rob_ir |
| Setup at SS, `rob_upper` | slack not negative, 5% OCV | +22.7 ps (flow +0.2 ps) | rob_upper_5 |
| Hold at FF, `rob_upper` | slack not negative | +12.7 ps | rob_upper_5 |
| Setup at SS, top, every mode | slack not negative, 5% OCV | +8.5 ps (flow +9.4 ps) | shehnai_rob_3 |
| Hold at FF, top, every mode | slack not negative | +6.4 ps (flow +6.6 ps) | shehnai_rob_3 |
| Summed drop of both levels at 1.25 times the workload | under 3% a rail | FAIL: 11.06% VDD, 7.31% VDD_SW, 9.12% VSS from sign-off's figures (counted as in the `tool:` rows) | `make check-ir-sum` on shehnai_rob_ir and rob_upper_5 |
| Flat timing of both levels | slack not negative in every mode at SS and FF | setup +7.7 ps (full window, SS), hold +4.8 ps (FF), every mode met | `make check-flat-timing` on SR26 |
| Router markers, antennas | none | 0 and 0 at both levels after the ECO | UR24, SR26 |
| DRC, LVS | no violation | pass at both levels | rob_upper_5, shehnai_rob_3 |
| Sustained commit rate | 8.0 a cycle | 4.8 at `LQ_DEPTH` 36 (listed miss) | workload run, runs/bench.rst |
| Cells, top | 100,000, and 1.5 times that synthesized at most | 80,704 synthesized (sign-off's count), 102,230 routed | SR26 |
| Cells, `rob_upper` | 12,000, and 1.5 times that synthesized at most | 7,946 synthesized, 11,367 routed | UR24 |
| SLVT share | at most 35% of cells | 14.3% top, 16.9% `rob_upper` | `make check-slvt` on SR26 |
| Static IR drop, `rob_upper` | 0.5% at peak | 1.40% VDD_SW, 1.26% VSS by sign-off at 7.56 mW a register file (`tool:` rows); 0.26% and 0.21% by `make check-ir-estimate` at the specification's 1.0 mW | rob_upper_5 |
| Static IR drop, top | 1.9% of each rail at peak | 8.84% VDD, 6.04% VSS, 4.44% VDD_SW by sign-off, with each register file at the kit Liberty's 6.56 mW plus the specification's figure (`tool:` rows); 1.53% VDD, 1.18% VSS, 0.24% VDD_SW by `make check-ir-estimate` at the specification's power | shehnai_rob_ir |
| Bench | every run passes at both levels | 13 of 13 (partition) and 14 of 14 (top) items | rob_upper_5, shehnai_rob_3 |
| Coverage | 90% of lines and branches | lines 99.2% and branches 98.7% (top), 96.8% and 96.2% (`rob_upper`) | rob_upper_5, shehnai_rob_3 |
| Mutants | both bars at each level | passed at both levels (top: all 90.0%, control 100%; `rob_upper`: all 96.7%, control 75%), with survivors listed under Open items | rob_upper_5, shehnai_rob_3 |
| Equivalence, synthesized and routed netlists | proved at each level | proved at both levels (`make eq` on UR24 and SR26; sign-off's equiv and rtl checks pass) | `make eq`, shehnai_rob_3, tools/README.rst |
| LSQ protocol | model-checked | no error in 10.6 and 24.1 million states | `make model`, doc/plan.rst |

## Outline

At the freeze the synthesized cells and the macros of both levels measure
16,297 um2 (`make check-outline`). At 62% starting utilization that gives
an L-shaped outline with a die of 240.192 x 151.200 um (1.589:1), a core
box of 233.280 x 146.880 um and the notch east of x = 117.504 um and north
of y = 77.760 um in core coordinates, 26,262 um2 of core. The layout keeps
its larger core of 29,024 um2 (die 255.744 x 159.840 um), which the same
area fills to 56.2% at the start and to 67.4% of the rows at routing. The
derivation is in [runs/freeze.rst](runs/freeze.rst). The input delay that
was later given to `pwr_sw_req` changed the top's synthesis, and both
levels then measured 16,245 um2, which gives the same outline.

## Open items

Every known miss is listed in `signoff/pending` with its figure. The main
ones are below.

- The sustained workload commits 4.8 a cycle at `LQ_DEPTH` 36 against 8.0.
  A load-queue entry lives about 16 cycles, where the plan assumed ten, so
  only 72 entries reach 8.0, and the top then synthesizes to about 118,000
  cells, above its ceiling (runs/lq_depth.rst).
- The sign-off command counts each register file at the kit Liberty's
  6.56 mW of clock-pin energy plus the specification's figure, and no key
  replaces the Liberty figure. The drop rows of both levels are therefore
  `tool:` rows, and the project's estimate at the specification's power
  (`make check-ir-estimate`) stands in for them. The levels check of the
  top stays open while the partition's run is OPEN on these rows.
- The top's full run shehnai_rob_3 read its drop items against feed points
  of the old grid, which lay on no wire, and counted those errors as open
  under the `tool:` rows. The feed points were regenerated and the drop
  measured in a run of its own; no full run has used the new feed points.
- The router leaves about 320 markers at the top's routing, 204 of the 274
  places in its report within 12 um of the partition's north-east corner,
  where the clamps' outputs leave their fence northwards and the control
  region's nets turn east. The ECO clears them, on SR26 in 12 minutes of
  its 20-minute bound, so a build under more load can stop at the bound
  with markers left (runs/shehnai_rob_route.rst, sections 11 and 12). A
  floorplan that gives those nets more room is not made yet.
- The mutant runs print survivors at both levels, among them a clamp
  enable stuck at 0 and `test_mode` inverted in the scan clamp's enable at
  the top, and `'rst || flush'` stuck at 0 in `valid_q` and the BIST read
  range of the payload register files in the partition. The bars are met;
  no better test for these survivors has been written.
- The top's equivalence proof accepts any netlist value where the RTL
  reads past the end of an array in the store data and the fault log. No
  such read happens after a reset, as proofs by induction outside the
  make targets show (tools/README.rst, section 5.4).

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's bench, coverage and mutant checks with the
locked limits at both levels, synthesis, placement, clock trees, routing and
ECO of both levels at full size, the routed-level checks, equivalence of each
level's synthesized and routed netlists, the gate-level and four-state
simulations, the planted-fault runs of the project's own checks, the early
constraint checks of the placed levels and the floorplan check. A clean
run takes about 80 minutes on eight threads, added up from its parts on
one clone, which was pulled from 2431e73 to 73d61ee between them (the RTL
and bench did not change): 12 minutes of bench, coverage and mutants, 18 of
synthesis, placement and routing of both levels, 24 of the top's ECO, which
stops its route at 20 minutes, and 26 of the routed-level checks,
equivalence, gate-level simulations, self-tests and early checks. On the
machine that built SR26, the top took 41 s of synthesis, 21 s of
placement, 76 s of clock tree, 103 s of routing and 849 s of ECO, and the
partition under five minutes to its views. On that build, `make eq`,
`make check-gate`, `make check-selftest`, `make check-early`,
`make check-floorplan`, both routed-level checks of `flow-routed-ci` and
the own checks of `make checks` but one passed in the working tree, with
the drop run's report given to the drop checks. `make check-ir-sum` fails:
it sums sign-off's drop figures of both levels at 1.25 times the workload
and reads 11.06% VDD, 7.31% VDD_SW and 9.12% VSS against 3%, since those
figures count the register files at the kit Liberty's power (the `tool:`
rows). A `.ci/run` from a clean
clone of ee04169, started at 18:07 UTC beside other runs, passed bench,
coverage and mutants, both levels' layout with the same figures as SR26
(no marker, setup +9.4 ps, hold +6.6 ps), equivalence, the gate-level
simulations and the self-tests, and was in its early checks at 18:54 UTC
when these figures were written; it had not ended, so no full CI run of
this commit was seen to pass. Its top ECO took 1,145 s of the router's
1,200-second bound, so a slower machine can stop it with markers left.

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
