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

![Placed top level](runs/shehnai_rob_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The figures below come from commit ef4ece5
(bench, mutants, synthesis and placement in a clean clone as CI runs them)
unless the run column names another run of the tables in `runs/`. Placement
timing is at SS with scan flops, clock gates, 5% OCV, 25 ps setup
uncertainty, ideal clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at placement, top | WNS no worse than -42 ps (5% of 833.333 ps) | +31.9 ps, TNS 0 | CI flow, ef4ece5 |
| Setup at placement, `rob_upper` | WNS no worse than -42 ps | +38.2 ps, TNS 0 | CI flow, ef4ece5 |
| Setup after routing, `rob_upper` | slack not negative at SS | +14.1 ps (hold +13.1 ps at FF) | UR7, runs/rob_upper_route.rst |
| Setup after routing, top (trial) | slack not negative at SS | -37.5 ps, TNS -79 ps, 794 router markers | SR9, runs/shehnai_rob_route.rst |
| Sustained commit rate | 8.0 a cycle | 4.8 at `LQ_DEPTH` 36 (8.0 at 72, RTL a0788e1) | workload run, runs/bench.rst |
| Cells, top | 100,000 in the limits, 1.5 times that synthesized at most | 82,775 synthesized, 93,476 placed | CI flow, ef4ece5 |
| Cells, `rob_upper` | 12,000 in the limits, 1.5 times that synthesized at most | 7,975 synthesized, 9,967 placed | CI flow, ef4ece5 |
| Both levels placed | about 85,000 | 103,443 | CI flow, ef4ece5 |
| SLVT share | at most 35% of cells | 10.4% top, 9.0% `rob_upper` | CI flow, ef4ece5 |
| Utilization of the core | 62% at the start | 68.5% of the L-shaped core placed (top), 61.6% (`rob_upper`), cells and macros | floorplan check, CI flow, ef4ece5 |
| Static IR drop, top VDD | 1.9% at peak | 2.66% (the project's own estimate, `scripts/ir_estimate.py`) | placed top of 15:43, doc/plan.rst section Static IR drop |
| Static IR drop, `rob_upper` VDD_SW | 0.5% at peak | 3.79% by sign-off on the routed partition, with the kit's clock energy of the register files; 0.70% estimated at the specification's 1.0 mW | signoff/pending |
| Bench | every run passes at both levels | 10 of 10 at both levels | runs/bench.rst |
| Mutants | 26 of 30 and 14 of 20 caught | both bars passed, 6 survivors | runs/bench.rst |
| LSQ protocol | model-checked | no error in 10.6 and 24.1 million states | `make model`, doc/plan.rst |


## Open items

Every known miss is listed in `signoff/pending` with its figure. The main
ones are below.

- The sustained workload commits 4.8 a cycle at `LQ_DEPTH` 36, the depth
  chosen from the trial synthesis, against 8.0. A load-queue entry lives
  about 16 cycles, where the plan assumed ten, so only 72 entries reach 8.0
  today, and the top then synthesizes to about 118,000 cells. Shorter entry
  lifetimes or smaller entries are needed (runs/lq_depth.rst).
- Neither level has been through a full sign-off run. The partition is
  routed to GDS with timing met; the top is routed only as a trial, with
  setup 37.5 ps short and 794 router markers.
- Static IR drop misses its share on the top's VDD (estimate) and on the
  partition (sign-off), and the basis for the register files' power (the
  specification's figure alone, or added to the kit's clock energy) is
  still open.
- CI stops the flow at placement. The top's early check there runs
  without the partition's Liberty, which only the routed hand-off
  (`make handoff`) builds, so paths into `rob_upper` are judged only by the
  flow's own timing.
- Six mutants survive, and the clamp enable's path into commit
  (-53.5 ps at one placement) has no written exception yet.


## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command on the bench and the locked limits at both
levels, synthesis and placement of both levels at full size, the early
constraint check of each placed level, and the floorplan check. Other
targets:

| Target | What it does |
|---|---|
| `make flow` | Synthesis, floorplan, macros, grid, pins, scan swap, placement and placed timing of both levels |
| `make flow-routed` | Clock tree, routing, fill and GDS of both levels, partition first |
| `make handoff` | The partition's LEF, Liberty per corner, netlist and SPEF |
| `make model` | The Murphi models of the LSQ (outside CI; needs the `rumur` package) |
| `make model-test` | Self-test of the Python reference model |

Every stage keeps its result under `build/flow/LEVEL/STAGE` with a key made
from the content of its inputs, so a change restarts the flow at the first
stage that reads it.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst). OpenROAD
draws the layout pictures, and KLayout merges the GDS. The PDK is ASAP7 from
the OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the register files' simulation models |
| `tb/` | Self-checking testbench of the top |
| `model/` | Python reference model and the Murphi models of the LSQ |
| `doc/` | Specification, interface, integration notes, review table |
| `constraints/`, `upf/` | SDC per level and mode, power intent |
| `flow/` | Layout stages in OpenROAD Tcl and their settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Test inputs written by the project, with their generators |
