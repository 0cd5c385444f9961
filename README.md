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

## Status

The figures below come from the steps of `make signoff` at commit 6c64afd,
run in place on eight threads with sign-off at `-j 4`, unless a row names
another run. Every flow stage of both levels was kept by its content key
from the build of d0f14b8, so the layouts are SR52 (top) and UR35
(partition); only the top's hand-off folder was written again, for its
UPF. The full sign-off runs rob_upper_14 and shehnai_rob_10 ran one after
the other (`runs/signoff_*.rst`), and the own checks ran beside them. The RTL of 2f9e301
mends three defects of the RTL frozen at b03f1f4 (the exception code of a
micro-op 63 rows from the head, exception sets to entries that are not
valid, and the SQ pointer after a flush that meets a disable change), and
the power intent names the clamps' own enables (`clamp_open`,
`scan_clamp_open`). Both levels keep the frozen outline and `LQ_DEPTH` 51
([runs/freeze.rst](runs/freeze.rst), section 5); the partition's RTL and
layout are unchanged. The top was laid out again (route record of the top,
section 21). Neither level is signed off: both runs end OPEN on rows that
`signoff/pending` lists. Release 1.0 (tag v1.0) rests on the earlier
release run of 9d8d5e4 (SR50).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rob_upper` | SIGNOFF PASS | OPEN on the static drop alone (two `tool:` rows); 26 checks pass | rob_upper_14 |
| Sign-off, top | SIGNOFF PASS | OPEN on ir (two `tool:` rows) and levels (the partition is OPEN); 27 checks pass, goals, electrical, lvs, routing, drc and slack among them | shehnai_rob_10 |
| Sustained commit rate | 8.0 a cycle | 8.0 at `LQ_DEPTH` 51 | shehnai_rob_10 (goal item) |
| Outline | L, 1.6:1, 62% starting utilization; die area at most 41,983 um2 | 262.656 x 159.840 um bounding box, die area 41,983 um2 (pass); 64.1% at the start, since the mends of 2f9e301 add 592.7 um2 to the frozen outline's 62.1% (listed) | `make check-floorplan`, shehnai_rob_10 (goal item) |
| Setup at SS, `rob_upper` | slack not negative, 5% OCV | +32.5 ps (flow +9.7 ps) | rob_upper_14 |
| Hold at FF, `rob_upper` | slack not negative | +11.4 ps | rob_upper_14 |
| Setup at SS, top, every mode | slack not negative, 5% OCV | +12.8 ps (flow +6.5 ps after the second ECO pass) | shehnai_rob_10 |
| Hold at FF, top, every mode | slack not negative | +5.6 ps (flow +4.6 ps) | shehnai_rob_10 |
| Flat timing of both levels | slack not negative in every mode at SS and FF | setup +7.9 ps and +7.6 ps at SS in the full and half windows and +477 ps in scan shift, hold +4.5 ps at FF, no boundary path | `make check-flat-timing` |
| Router markers, antennas | none | 0 router markers at both levels after the last ECO pass (the top's route left 478, which the first pass cleared); antennas not applicable, as sign-off reports them, since the kit's technology LEF has no antenna rules | UR35, SR52, rob_upper_14, shehnai_rob_10 |
| DRC, LVS | no violation | pass at both levels | rob_upper_14, shehnai_rob_10 |
| Cells, top | planned size 100,000 at `LQ_DEPTH` 51 (corrected from about 85,000 placed for both levels), and 1.5 times that synthesized at most | 101,581 synthesized (sign-off's count), 128,767 placed without taps | shehnai_rob_10, SR52 |
| Cells, `rob_upper` | planned size 12,000, and 1.5 times that synthesized at most | 7,946 synthesized, 11,110 placed without taps | rob_upper_14, UR35 |
| SLVT share | at most 35% of cells | 17.0% top, 13.0% `rob_upper` | `make check-slvt` |
| Static IR drop, `rob_upper` | 0.5% at peak | 0.72% VDD_SW, 0.75% VSS by sign-off at 7.56 mW a register file (`tool:` rows); 0.12% VDD_SW and 0.13% VSS by `make check-ir-estimate` at the specification's power | rob_upper_14 |
| Static IR drop, top | 1.9% of each rail at peak | VDD_SW 1.02% (pass); VDD 5.71% and VSS 8.38% by sign-off's count of the register files (`tool:` rows); VDD 1.44%, VSS 1.48% and VDD_SW 0.27% by `make check-ir-estimate` at the specification's power | shehnai_rob_10 |
| Summed drop of both levels at 1.25 times the workload | under 3% a rail | VDD_SW 2.19% (pass); VDD 7.13% and VSS 11.41% from sign-off's counts (listed); the sum of the estimates passes | `make check-ir-sum`, `make check-ir-sum-estimate` |
| Bench | every run passes at both levels | 16 of 16 (top, with the run `exception_rollback`, which fails on the RTL of b03f1f4) and 13 of 13 (partition) items | shehnai_rob_10, rob_upper_14 |
| Coverage | 90% of lines and branches | pass at both levels | shehnai_rob_10, rob_upper_14 |
| Mutants | both bars at each level | top 96.7% and 95%, `rob_upper` 96.7% and 90%; survivors listed under Open items | shehnai_rob_10, rob_upper_14 |
| Equivalence, synthesized and routed netlists | proved at each level | every job EQUIVALENT in both modes at both levels, the netlists from the finish stage's DEF too (tools/README.rst, section 5.3); sign-off's equiv and rtl items pass at both levels | `make eq`, shehnai_rob_10, rob_upper_14 |
| Hand-off views read back | boundary timing within a few ps of the block's own | the partition within 5 ps in its 4 pairs of mode and corner; the top's `disp_` outputs at FF lie 23.4 ps apart (minimum output delay at `disp_sq_idx[21]`, listed), the rest within 5 ps | `make check-handoff` |
| Gate-level and four-state simulation | VDD_SW off keeps committing with no unknown at an always-on flop or output; BIST shown on the final netlist | `make check-gate` passes on the RTL and the final netlists of SR52 and UR35: five cuts of VDD_SW in the power run with 10,115 micro-ops committed while off, resets from an unknown start, BIST of all 24 register files (27 runs), scan shift through all 40 chains (17,434 flops), and its 10 bad inputs fail (tb/gate/README.rst) | `make check-gate` |
| Own checks | pass | clamps (with the power intent's isolation signals), SLVT, flat timing, layout, outline, the routed-level gates, early constraint checks of both placed levels, and every planted fault of `make check-selftest` caught; `make check-ir-estimate` and `make check-ir-sum-estimate` pass; `make check-ir-sum` fails on sign-off's counts (listed); region utilization (77.9% of the core, control 77.0%, lsq 77.1%, against 77%) and the start utilization of `make check-floorplan` (64.1%) read OPEN on their pending rows; `make check-handoff` fails on the top's `disp_` outputs at FF (listed) | the own checks of this run |
| LSQ protocol | model-checked | no error in the four runs of `make model` (pipeline model 21.9 million states) at the drain timing of 51 | runs/lq_depth.rst |

## Release 1.0

Release 1.0 delivers the RTL, testbench and constraints of both levels, the
flow that takes them to GDS, and one hand-off folder for each level, which
`make flow-routed handoff-all` writes under `build/handoff/`: GDS, LEF
abstract (the top's cut to its L), Liberty for each mode at SS, TT and FF
with the register files' derate, the routed netlist with and without supply
pins, SPEF, SDC for each mode, UPF and a manifest that names each file's
corner, mode and build. The integration notes
([doc/integration.rst](doc/integration.rst)) list the pins, supplies,
bumps, clocks, resets, scan and MBIST.

The checks that pass are listed in the table above. The block is not signed
off, for these reasons, each listed in `signoff/pending`:

- The static drop of both levels fails in sign-off, which counts each
  register file at the kit Liberty's clock-pin energy (6.56 mW) plus the
  specification's figure, and no key replaces it. These are `tool:` rows.
  The figures are in the table above. The project's estimate at the
  specification's power stands in (`make check-ir-estimate`), and passes.
  The summed drop from sign-off's figures fails for the same reason
  (`make check-ir-sum`), and the same sum over the estimates passes.
- The top's levels item stays open while the partition's run is OPEN on
  these rows.
- The layout tool's own check counts the two reset synchronizers' first
  stages as untimed (two rows); sign-off times them under the constraints'
  bounds.
- Three own checks miss on listed rows: the start utilization (64.1%), the
  placed utilization (77.9%) and the top's hand-off views at FF (23.4 ps),
  as described under Open items.

## Outline

The outline was frozen at b03f1f4, where the synthesized cells and macros of
both levels measured 18,517.7 um2 and 62% starting utilization gave the
core below; its die sits at the die-area goal's bound. The mends of 2f9e301
add 592.7 um2, so at the RTL of 2f9e301 the cells and macros measure
19,110.4 um2 and the same core starts at 64.1% (`make check-outline`,
`make check-floorplan`; listed in `signoff/pending`). The derivation is in
[runs/freeze.rst](runs/freeze.rst), sections 4 to 6.

| Item | Size |
|---|---|
| Die (bounding box) | 262.656 x 159.840 um (1.643:1), an L |
| Core box | 255.744 x 155.520 um |
| Notch | east of x = 127.872 um and north of y = 77.760 um, in core coordinates |
| Core area | 29,830 um2 (64.1% starting utilization at the RTL of 2f9e301) |
| `rob_upper` | 27.648 x 120.960 um at the west end, on the control region |

Placement, scan and the clock trees bring the rows to 80.7% at routing
(SR52). The partition's rectangle is set by its routing and its three
VDD_SW bumps (`runs/rob_upper_route.rst`, section 12), and the control
region sits at the south-west corner under it (`doc/plan.rst`, Floorplan).

## Open items

Every known miss is listed in `signoff/pending` with its figure. The main
ones are below.

- The mends of 2f9e301 add 592.7 um2 to the frozen outline, whose die sits
  at the die-area goal's bound, so the start utilization reads 64.1%
  against 62% and the placed top 77.9% against 77% (two listed rows), and
  the routed rows reach 80.7%.
- The check of 2f9e301 that drops a late set to the row that the head has
  just left is reached by no bench case (bench record, section 5).

- The drop rows of both levels and the summed drop are `tool:` rows, as
  described under Release 1.0.
- The top closes with little margin: +6.5 ps of setup at SS in the flow
  after the second ECO pass, +7.6 ps in flat timing and +4.5 ps of hold at
  FF. Builds near SR50 that differed in the RTL's kept nets, a setting of
  the repair or the partition below the top missed by 4 to 65 ps (route
  record of the top, section 18), and SR52's first ECO pass left -0.6 ps
  (section 21), so a change to the RTL or the floorplan needs a new
  closure.
- The top's routed layout carries no VDD_SW pin or label; the hand-off
  Liberty and netlists add the port, and the GDS is copied unchanged
  (integration notes, Open items for the chip).
- The top's route in SR52 left 478 markers, nearly all over the payload
  row's channel (x = 60 to 80 and 100 to 120 um, y = 120 to 160 um), which
  the first ECO pass cleared by routing 322 nets again. The channel crowds
  at 80.7% row utilization; a padding of the 8-input cells that cleared
  such markers in SR44 cost 12 ps of setup (route record of the top,
  sections 19 and 21).
- Of the top's mutant survivors, 30 and 94 are argued equivalent in the bench record, section 3. The argument for 94 rests on the SQ never offering an occupied entry, which the bench checks but no proof covers.
- At `LQ_DEPTH` 51 the SQ has no entry to spare: one disabled SQ entry
  takes the sustained rate to 7.4, and a cache that holds a drain port
  costs a group (runs/lq_depth.rst). Fewer than eight enabled SQ or LQ
  entries stop dispatch, as the specification states (review case RV-7),
  and the Murphi models leave the free counters out (RV-8); the bench's
  room walk checks them at the ports.
- Mutant survivors of the partition, 25, 106 and 108, have their reasons
  in runs/bench.rst, section 3.
- The top's equivalence proof accepts any netlist value where the RTL
  reads past the end of an array in the store data and the fault log. No
  such read happens after a reset, as proofs by induction outside the
  make targets show (tools/README.rst, section 5.4).
- `make check-handoff` fails on the top's `disp_` outputs at FF in the
  full and half windows: the group's worst minimum output delay reads
  257.8 ps in the Liberty model against 269.5 ps in the routed netlist,
  and the two lie 23.4 ps apart at `disp_sq_idx[21]`. Every other group of
  both levels agrees within 5 ps. The cause was not traced.
- The hand-off Liberty carries no path exception, and each view carries the
  register files' derate on one side only, so reset and power handshake
  bounds, hold at SS and setup at FF come from the routed netlist and the
  SDC (runs/handoff.rst).

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's bench, coverage and mutant checks with the
locked limits at both levels, beside synthesis, placement, clock trees,
routing and ECO of both levels at full size, then the routed-level checks,
equivalence of each level's synthesized and routed netlists, the gate-level
and four-state simulations, the hand-off folders, the planted-fault runs of
the project's own checks, the early constraint checks of the placed levels
and the floorplan check. The bench checks took 572 s alone on a loaded
machine, and now run on the cores that the layout's eight threads leave
free; the layout chain stays serial on eight threads, whose router result
repeats. `make signoff` rebuilds both levels from a clean checkout, runs
both full sign-off runs with `--record` and every own check. At 6c64afd
its steps were run in place, with the layout kept from the build of
d0f14b8 and the own checks beside the sign-off runs: they took 3 h 41 min
(13,238 s) of wall time, the sign-off runs 23 min for the partition and
3 h 16 min for the top, and the steps that failed were `make check-ir-sum`
and `make check-handoff`, both on listed rows, so the target fails.

| Target | What it does |
|---|---|
| `make signoff` | Both levels to GDS with their views and hand-off folders, the full sign-off run of each level (partition first, with `--record`) and every own check |
| `make flow` | Synthesis, floorplan, macros, grid, pins, scan swap, placement and placed timing of both levels |
| `make flow-routed` | Clock tree, routing, ECO, fill, GDS, skew report and picture of both levels, partition first |
| `make handoff-all` | One hand-off folder for each level under `build/handoff/`, with its manifest |
| `make check-handoff` | The hand-off views read back at SS and FF against each level's own netlist and SPEF, within 5 ps a port group |
| `make checks` | The project's own checks: clamps on every partition output, SLVT share, estimated IR drop and the summed drop of both levels from sign-off's figures and from the estimates, placed utilization of the L-shaped core, flat timing, layout gate, outline, hand-off read-back |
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
