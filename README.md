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

The RTL is frozen again at commit 36ee4bd with `LQ_DEPTH` 51
([runs/freeze.rst](runs/freeze.rst), section 4). Both levels are routed to
GDS from it by make in the outline that 62% starting utilization gives, and
neither is signed off: both sign-off runs end OPEN. The figures below come
from the build of commit e89fe47 on eight threads (the partition's layout
UR33 and the top's SR39), from the full sign-off runs rob_upper_11 and
shehnai_rob_7 on them (`runs/signoff_*.rst`), and from the project's own
checks on the same build. A clean clone of e89fe47 through `.ci/run`
rebuilt both GDS files byte for byte. Every miss is listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rob_upper` | SIGNOFF PASS | OPEN on the static drop alone (two `tool:` rows); 26 checks pass | rob_upper_11 |
| Sign-off, top | SIGNOFF PASS | OPEN on ir (two `tool:` rows) and levels (the partition is OPEN); 27 checks pass, goals, lvs, routing, drc and the timing audit among them | shehnai_rob_7 |
| Sustained commit rate | 8.0 a cycle | 8.0 at `LQ_DEPTH` 51 | shehnai_rob_7 (goal item) |
| Setup at SS, `rob_upper` | slack not negative, 5% OCV | +21.0 ps (flow +13.2 ps) | rob_upper_11 |
| Hold at FF, `rob_upper` | slack not negative | +11.3 ps | rob_upper_11 |
| Setup at SS, top, every mode | slack not negative, 5% OCV | +0.6 ps (flow +0.1 ps) | shehnai_rob_7 |
| Hold at FF, top, every mode | slack not negative | +6.0 ps (flow +6.3 ps) | shehnai_rob_7 |
| Flat timing of both levels | slack not negative in every mode at SS and FF | setup +0.6 ps in the full window, -0.05 ps on two endpoints in the half window (listed); hold +5.0 ps | `make check-flat-timing` on SR39 |
| Outline | L, 1.6:1, 62% starting utilization | 262.656 x 159.840 um die, 62.5% at the start | `make check-floorplan` on SR39 |
| Router markers, antennas | none | 0 and 0 at both levels after the ECO; 324 before the top's ECO, 0 in the partition | UR33, SR39 |
| DRC, LVS | no violation | pass at both levels | rob_upper_11, shehnai_rob_7 |
| Cells, top | planned size 100,000 at `LQ_DEPTH` 51 (corrected from about 85,000 placed for both levels), and 1.5 times that synthesized at most | 99,920 synthesized (sign-off's count), 126,664 placed without taps, of them 97,269 synthesized logic, flops and clock gates and 28,475 buffers and remapped logic of layout | shehnai_rob_7, SR39 (`make report-cells`) |
| Cells, `rob_upper` | planned size 12,000, and 1.5 times that synthesized at most | 7,946 synthesized, 11,116 placed without taps, of them 7,640 synthesized and 3,108 of layout | rob_upper_11, UR33 (`make report-cells`) |
| SLVT share | at most 35% of cells | 15.8% top, 14.0% `rob_upper` | `make check-slvt` on SR39 |
| Static IR drop, `rob_upper` | 0.5% at peak | 0.80% VDD_SW, 0.92% VSS by sign-off at 7.56 mW a register file (`tool:` rows); 0.13% on both by `make check-ir-estimate` at the specification's power | rob_upper_11 |
| Static IR drop, top | 1.9% of each rail at peak | VDD_SW 1.02% (pass); VDD 5.71% and VSS 8.36% by sign-off's count of the register files (`tool:` rows); VDD 1.38%, VSS 1.47% and VDD_SW 0.27% by `make check-ir-estimate` at the specification's power | shehnai_rob_7 |
| Summed drop of both levels at 1.25 times the workload | under 3% a rail | VDD_SW 2.28% (pass); VDD 7.14% and VSS 11.60% from sign-off's counts (listed); 1.73%, 0.50% and 2.00% (VDD, VDD_SW, VSS) from the estimates | `make check-ir-sum`, `make check-ir-sum-estimate` |
| Bench | every run passes at both levels | 16 of 16 (top) and 13 of 13 (partition) items | shehnai_rob_7, rob_upper_11 |
| Coverage | 90% of lines and branches | 99.3% and 98.9% (top), 100% and 100% (`rob_upper`) | shehnai_rob_7, rob_upper_11 |
| Mutants | both bars at each level | top 96.7% and 95%, `rob_upper` 96.7% and 90%; survivors listed under Open items | shehnai_rob_7, rob_upper_11 |
| Equivalence, synthesized and routed netlists | proved at each level | proved at both levels (`make eq` on UR33 and SR39) | `make eq`, tools/README.rst |
| Own checks | pass | `make check-gate`, `make check-selftest`, `make check-floorplan`, `make check-early`, clamps, SLVT, utilization and layout pass on SR39 | this build |
| LSQ protocol | model-checked | no error in the four runs of `make model` (pipeline model 21.9 million states) at the drain timing of 51 | runs/lq_depth.rst |

## Outline

At the freeze of 36ee4bd the synthesized cells and macros of both levels
measure 18,639 um2 (`make check-outline`), and both levels are laid out in
exactly the outline that 62% starting utilization gives for them, which
`make check-floorplan` holds the placed top to. The derivation is in
[runs/freeze.rst](runs/freeze.rst), section 4.

| Item | Size |
|---|---|
| Die (bounding box) | 262.656 x 159.840 um (1.643:1), an L |
| Core box | 255.744 x 155.520 um |
| Notch | east of x = 127.872 um and north of y = 77.760 um, in core coordinates |
| Core area | 29,830 um2 (62.5% starting utilization) |
| `rob_upper` | 27.648 x 120.960 um at the west end, on the control region |

Placement, scan and the clock trees bring the rows to 77.9% at routing
(SR39). The partition's rectangle is set by its routing and its three
VDD_SW bumps (`runs/rob_upper_route.rst`, section 12), and the control
region sits at the south-west corner under it (`doc/plan.rst`, Floorplan).

## Open items

Every known miss is listed in `signoff/pending` with its figure. The main
ones are below.

- The sign-off command counts each register file at the kit Liberty's
  6.56 mW of clock-pin energy plus the specification's figure, and no key
  replaces the Liberty figure. The drop rows of both levels are therefore
  `tool:` rows, and the project's estimate at the specification's power
  (`make check-ir-estimate`) stands in for them. The levels check of the
  top stays open while the partition's run is OPEN on these rows. So
  counted, the partition reads 0.80% and 0.92% against 0.5% (rob_upper_11),
  its worst point now a port buffer by its east edge, where its M5 straps
  stop at the fifth pair; the estimate reads 0.13% on both rails. The rows
  were tried again in rob_upper_11 and shehnai_rob_7 and read as before.
- The summed drop of both levels (`make check-ir-sum`) fails on sign-off's
  figures, which count the register files as in the `tool:` rows. The same
  sum over the estimates at the specification's power is `make
  check-ir-sum-estimate`, which passes with 2.00% on VSS at most.
- The router leaves 324 markers on the top before its ECO (SR39, as
  SR36), by the first store-data trio, where the macros' read data and
  load queue logic cross them on M6, and by the payload row, none at the
  partition. The ECO clears them in about two minutes. Routability-driven
  placement changed nothing, and a cut of M6 capacity over the store-data
  macros overflowed the global route (runs/shehnai_rob_route.rst,
  section 17). Few enough for routing alone has not been reached.
- The top's ECO aims at +5 ps of setup and ends at +0.1 ps on SR39; flat
  timing reads -0.05 ps on two endpoints in the half window (the SQ free
  counter and a drain address register, both from `st_drain_ready`),
  listed as pending after three attempts, while sign-off's slack item
  passes in every mode.
- The layout tool's own check counts the two reset synchronizers' first
  stages as untimed, since the reset pins enter them as data and have no
  input delay; the constraints bound those paths, and sign-off times them
  (listed as pending). A zero input delay on the pins made synthesis and
  placement time the pins' masks across the die and cost 22 ps of setup
  (SR37), so it was taken out.
- Of the top's mutant survivors after the RTL change, 24 and 29 now fail
  the bench's store-beside and room-walk checks (shehnai_rob_7), and 30 and
  94 survive and are argued equivalent in the bench record, section 3. The
  argument for 94 rests on the SQ never offering an occupied entry, which
  the bench checks but no proof covers.
- At `LQ_DEPTH` 51 the SQ has no entry to spare: one disabled SQ entry
  takes the sustained rate to 7.4, and a cache that holds a drain port
  costs a group (runs/lq_depth.rst). Fewer than eight enabled SQ or LQ
  entries stop dispatch, as the specification states (review case RV-7,
  now tested by the disable run's seven-entry case), and the Murphi models
  leave the free counters out (RV-8); the bench's room walk checks them at the ports.
- Mutant survivors: top 18 (`test_mode` inverted in the scan clamp's
  enable) is caught by the four-state check of the partition's scan outputs
  but by no sign-off run, since the sign-off bench cannot drive the
  partition's tied scan outputs; partition 25, 106 and 108 have the reasons
  in runs/bench.rst, section 3.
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
clone of e89fe47 through `.ci/run` on eight threads rebuilt both GDS files
byte for byte equal to SR39's and UR33's, in 35 minutes
(runs/shehnai_rob_route.rst, section 17). The top took 25 s of placement,
154 s of clock tree, about 4 minutes of routing and 131 s of ECO in SR36,
which SR39 repeats through routing. On SR39 and UR33 `make eq`, `make
check-gate`, `make check-selftest`, `make check-early`, `make
check-floorplan` and the routed-level checks pass, the last two with the
rows that `signoff/pending` lists. `make check-ir-estimate` passes (top
VDD 1.38%, VSS 1.47% and VDD_SW 0.27%, `rob_upper` 0.13% on both rails),
and `make check-ir-sum` fails on sign-off's counts, as listed.

| Target | What it does |
|---|---|
| `make signoff` | Both levels to GDS with their views, the full sign-off run of each level (partition first) and every own check |
| `make flow` | Synthesis, floorplan, macros, grid, pins, scan swap, placement and placed timing of both levels |
| `make flow-routed` | Clock tree, routing, ECO, fill, GDS, skew report and picture of both levels, partition first |
| `make flow-handoff` | The hand-off views of both levels (LEF, Liberty per corner, SPEF, SDC, and at the top GDS, netlist and UPF), listed by file in the integration notes |
| `make checks` | The project's own checks: clamps on every partition output, SLVT share, estimated IR drop and the summed drop of both levels from sign-off's figures and from the estimates, placed utilization of the L-shaped core, flat timing, layout gate, outline |
| `make check-gate` | Four-state simulations with VDD_SW off and from reset, MBIST of all 24 register files and scan shift through every chain, on the RTL and the final netlists |
| `make eq` | Equivalence of each level's synthesized and routed netlist with the RTL |
| `make check-selftest` | Each own check on its planted faults, which it must catch |
| `make report-cells` | Placed cells of both routed levels by kind, from the final DEF (table in the integration notes) |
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
| `runs/` | The table of every run (`runs.csv`), run records, sign-off excerpts and figures (`signoff.csv`), layout pictures and the RTL freeze record |
| `tests/cases/` | Test inputs written by the project, with their generators |
