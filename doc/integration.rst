..
   ===========================================================================
   integration.rst   Chip integration notes for Shehnai-ROB
   ===========================================================================

===================================
Shehnai-ROB integration notes
===================================

.. sectnum::
   :suffix: .

Block
=====

Shehnai-ROB is delivered as one hardened block, ``shehnai_rob``, which
contains one hardened partition, ``rob_upper`` (instance ``u_upper``). The
top sits on the always-on rail VDD and the partition on the switched rail
VDD_SW. The chip supplies both rails, the two clocks, the two resets and the
power handshake, and abuts rename, the physical register file and the cache
on three sides of the block's L-shaped outline.

Every figure in these notes names the build or run that produced it. The
final build is the release run of commit 9d8d5e4 (RTL frozen at b03f1f4,
``LQ_DEPTH`` 51), with the partition's layout UR35 and the top's layout
SR50, judged by the sign-off runs rob_upper_12 and shehnai_rob_8. Release
1.0 adds the ECO of c11ed67, which moves one gate of the top behind the
port buffer of ``disp_valid``. Every figure that rests on the
register files' timing or power is an estimate, because the kit gives the
macros typical timing only, and their power is counted at the
specification's figures or at the kit Liberty's clock-pin energy.

Hand-off views
==============

The views are written by make from a clean checkout. ``make flow-routed``
takes both levels through routing and finish, and ``make handoff-all``
writes one folder for each level, ``build/handoff/rob_upper`` and
``build/handoff/shehnai_rob``, from the routed databases. Each Liberty file
is written in a session of its own corner and mode, from constraints
without the driving cell, and carries the register files' derate: late at
SS and TT (factor 1.047619) and early at FF (0.947368). Each folder holds a
generated ``MANIFEST.txt`` that lists every file with its corner or mode
and the commit and build that made it. The files of a level are listed
below, with ``L`` for the level's name.

=======================  =========================================================
View                     File in ``build/handoff/L``
=======================  =========================================================
GDS                      ``L.gds``, with the partition's layout inside the top's
LEF abstract             ``L.lef``
Liberty                  ``L_MODE_slow.lib``, ``L_MODE_typical.lib``,
                         ``L_MODE_fast.lib`` for each mode
Netlist                  ``L.v``, and ``L_power.v`` with supply pins
SPEF                     ``L.spef``
SDC                      ``L_MODE.sdc`` for each mode
UPF                      ``L.upf``
Manifest                 ``MANIFEST.txt``
=======================  =========================================================

The top has three modes (``full_window``, ``half_window``, ``scan_shift``),
whose timing differs, so each has its own Liberty files. The partition has
two (``full_window``, ``scan_shift``); their Liberty files differ in 16
lines and either one serves, and both are written. The kit has one set of
extraction rules with no corners, so one SPEF serves SS, TT and FF. The
technology LEF has no overlap layer, so the top's LEF gives its L by
obstructions cut to the die, with the notch from (134.784, 82.080) to
(262.656, 159.840) um left free, and a comment that says so. The register
files have no layout in the kit and stay as empty cells in both GDS files.

``make check-handoff`` reads the views back as the chip will. It checks that
each level's LEF, Liberty files and netlists name the same pins, then loads
the Liberty at SS and FF under the level's SDC of each mode and compares each
port group's worst slack with the level's own timing of its netlist and
SPEF, within 5 ps (setup and late clock to output at SS, hold and early
clock to output at FF). Its figures and the views' limits are in the
hand-off record (``runs/handoff.rst``). A Liberty model carries no path
exception, so the chip must take the bounds of ``core_rst_n``,
``ctl_rst_n``, ``pwr_sw_req`` and ``pwr_sw_ack`` from the top's SDC.

Outline, pins and layers
========================

The die is an L of 262.656 by 159.840 um (bounding box), with the
north-east quarter notched for the physical register file north of
y = 82.080 um and east of x = 134.784 um, in die coordinates. The core lies
3.456 um inside the die at east and west and 2.160 um at north and south,
the notch's edges included. The outline was derived at the RTL freeze from
62% starting utilization (specification, Floorplan).

Signal pins are placed by ``flow/pins.tcl`` in slots on every second
routing track, counted from the core's origin. Pins on the west edge and on
the notch's east-facing edge use M4 and M6, and pins on the north and south
edges and on the notch's north-facing edge use M5 and M7. Each pin is
0.4 um long, 0.024 um wide on M4 and M5 and 0.032 um on M6 and M7, so the
slot pitch is 0.096 um on M4 and M5 and 0.128 um on M6 and M7. Each
interface's pins are spread evenly over its range in name order, so the
bits of a bus stay side by side. Pins on the notch's edges stand 0.1 um
inside the die. The pins of the routed top (SR50, the same as SR39) are listed below by edge,
as read from its final DEF. Positions are pin centres in die coordinates.

===============  ======================  ============================  =====  ===============  ===================  ============
Edge             Neighbour               Ports                         Pins   Layers           Range (um)           Least step
===============  ======================  ============================  =====  ===============  ===================  ============
West, x = 0      Chip control            ``core_clk``, ``ctl_clk``,    194    M4 111, M6 83    y 2.416 to 36.336    0.128 um
                                         resets, ``axi_*``,
                                         ``pwr_*``, ``scan_*``,
                                         ``test_mode``
North,           Rename                  ``disp_*``, ``cmt_*``         845    M5 482, M7 363   x 38.272 to 130.944  0.096 um
y = 159.840
Notch, west      Physical register file  ``wb_*``                      36     M4 24, M6 12     y 117.552 to         0.960 um
edge,                                                                                          154.864
x = 134.784
Notch, south     Physical register file  ``wb_*``                      60     M5 38, M7 22     x 139.872 to         0.960 um
edge,                                                                                          205.728
y = 82.080
South, y = 0     Cache                   ``ld_*``, ``st_*``            844    M5 479, M7 365   x 31.360 to 258.720  0.192 um
===============  ======================  ============================  =====  ===============  ===================  ============

No signal pin lies on the east edge or over the partition on the north
edge, which the partition closes to the top's wires. The supply pins of the
top's LEF are its M9 straps of VDD, VSS and VDD_SW, and for VDD_SW also its
M8 straps over the partition.

The block routes signals on M1 to M7. M8 and M9 carry the power grid alone
(M8 straps 1.6 um wide every 5.4 um, M9 straps 2.0 um wide every 6.0 um).
The top's LEF obstructs every layer from M1 to M9 over the whole bounding
box, so the chip routes nothing over the block and reaches it by its pins
alone. Inside the block the register files keep a halo of 1.08 um in x and
0.54 um in y at the top and 0.756 um and 0.54 um in the partition. The
clamps are fenced in a strip 6.912 um wide east of the partition.

Clocks
======

The block takes two clocks on its west edge. ``core_clk`` runs at 1.2 GHz
(833.333 ps). ``ctl_clk`` runs at 600 MHz (1,666.667 ps) and is divided
from ``core_clk`` by the chip, in phase with it, so every rising edge of
``ctl_clk`` falls on a rising edge of ``core_clk`` at the block's pins. The
constraints create both clocks with their first rising edge at 0 and no
clock groups, so every path between them is timed at the core period with
the two trees' delays as built, and no synchronizer stands between them.
The clock uncertainty of the constraints (25 ps for setup, 8 ps for hold)
is all that the block's timing allows for jitter and for any misalignment
of the two pins' edges. In scan shift both clocks run at 10 ns.

The port budgets count from the mean clock arrival at the block's
registers, so an abutting register of the chip is assumed to be clocked at
that arrival. The chip's tree must therefore reach its port registers with
the block's insertion delay. The block's own trees, as the flow's skew stage
measured them on SR50 and UR35, are listed below (SS and FF, from each
clock pin to the registers).

=========================  ======  ===========  ===========  ==========  ======
Clock                      Corner  Registers    Mean (ps)    Range (ps)  Skew
=========================  ======  ===========  ===========  ==========  ======
``core_clk``, top          SS      16,215       322.5        313.4 to    22.3
                                                             335.7
``core_clk``, top          FF      16,215       189.2        181.2 to    17.6
                                                             198.8
``ctl_clk``, top           SS      169          118.9        117.7 to    2.2
                                                             119.9
``ctl_clk``, top           FF      169          73.2         72.0 to     2.3
                                                             74.3
``clk``, ``rob_upper``     SS      800          132.9        127.8 to    11.6
                                                             139.4
``clk``, ``rob_upper``     FF      800          76.6         73.7 to     7.0
                                                             80.7
=========================  ======  ===========  ===========  ==========  ======

The top reaches the partition's clock pin at 197.3 ps at SS, which puts the
partition's registers 7.7 ps after the top's mean. The register files'
clock pins lie within 9.1 ps of the mean at SS.

The hand-off Liberty models carry the trees as minimum and maximum clock
tree paths on each clock pin. Their values for a rising edge at an input
transition of 20 ps are listed below, from the full window's files of the
release build, with the minimum period that each model gives (``ctl_clk``
runs at 1,666.7 ps). The skew stage times the pins with the constraints' driving
cell and the models are written without it, which may account for the
difference from the table above. It was not traced.

=========================  ======  ===============  ===============  ================
Clock pin                  Corner  Min path (ps)    Max path (ps)    Minimum period
=========================  ======  ===============  ===============  ================
``core_clk``, top          SS      290.9            333.4            831.3 ps
``core_clk``, top          TT      214.3            247.6            667.0 ps
``core_clk``, top          FF      170.3            199.6            567.6 ps
``ctl_clk``, top           SS      109.5            117.3            841.3 ps
``ctl_clk``, top           TT      84.3             90.3             578.8 ps
``ctl_clk``, top           FF      69.5             74.6             432.6 ps
``clk``, ``rob_upper``     SS      106.3            127.2            668.5 ps
``clk``, ``rob_upper``     TT      78.3             94.5             532.3 ps
``clk``, ``rob_upper``     FF      61.7             77.5             436.1 ps
=========================  ======  ===============  ===============  ================

The partition's clock is ``core_clk`` through a clock gate in
the top, and the chip does not drive it.

The DDR5-4800 controller clock runs at half the 2,400 MHz data clock, which
equals the core clock, so no memory clock enters the block.

Resets and power sequence
=========================

``core_rst_n`` and ``ctl_rst_n`` are active low and may change at any time.
Each passes a two-stage synchronizer on its own clock and acts on its own
domain alone, and they may be asserted and released in any order. At
power-on both are asserted while the clocks start, and each is released once
its clock runs. The partition's clamps close and ``pwr_sw_ack`` rises from
the assertion of ``core_rst_n``, before any clock edge. A control reset
alone returns the registers on ``ctl_clk`` to their reset values, fault
thresholds included, while the core runs on.

The chip cuts VDD_SW through the pair ``pwr_sw_req`` and ``pwr_sw_ack``,
which are asynchronous to both clocks. The block stops allocating upper
rows, drains them, closes the clamps, resets the partition, stops its clock
and then raises ``pwr_sw_ack``. To power up, the chip restores VDD_SW, waits
until it is stable and lowers ``pwr_sw_req``. The block then starts the
partition's clock, holds its reset for 16 cycles, opens the clamps, returns
the upper rows to use and lowers ``pwr_sw_ack``. The block keeps committing
in the half window, at half the ROB capacity. The timing that the chip must
meet or can expect is listed below. Cycles are ``core_clk`` cycles unless
stated.

==================================  ==============================================
Item                                Timing
==================================  ==============================================
Reset pin low                       Three rising edges of its own clock at least
Reset pin path                      At most 833 ps of wire and buffering inside
                                    the block from ``core_rst_n``, 1,666 ps from
                                    ``ctl_rst_n`` (constraints)
Domain in reset                     From the pin's assertion to the second rising
                                    edge after its release
``disp_ready`` after core reset     128 cycles after release at the earliest,
                                    while the fault log clears its records
AXI4-Lite after core reset          Readies rise one ``ctl_clk`` edge after the
                                    core reset ends
``pwr_sw_req`` to ``pwr_sw_ack``    Ten cycles after the upper rows are idle, which
rising                              takes four cycles at least and as long as the
                                    oldest upper micro-op takes to commit
``pwr_sw_req`` to ``pwr_sw_ack``    About 25 cycles after the pin falls (22 after
falling                             the synchronized request)
Handshake pin paths                 At most 833 ps inside the block, in every mode
VDD_SW                              On while either handshake signal is low, and
                                    cut only while both are high
==================================  ==============================================

The chip must hold each change of ``pwr_sw_req`` until ``pwr_sw_ack`` has
followed it. The port behaviour in and after each reset is given in the
interface specification (Resets, Power handshake).

Power
=====

The block has two power domains, listed below.

=========  ==========  ===================  ===================================
Domain     Supply      Contents             Switched
=========  ==========  ===================  ===================================
PD_AON     VDD, VSS    The top              Never
PD_SW      VDD_SW,     ``u_upper``          By the chip's power controller,
           VSS                              outside the block
=========  ==========  ===================  ===================================

Both rails run at the same voltage, so there are no level shifters. The
block contains no power switch. The UPF creates both domains, their supply
ports and nets, the supply states (0.63, 0.70 and 0.77 V at the slow,
typical and fast corners, and VDD_SW off) and a power state table with the
states ``full_window`` and ``half_window``. It describes the isolation of
every output of ``u_upper`` as a strategy in the parent, clamping to 0 with
``AND2x2_ASAP7_75t_R`` cells on VDD. The functional outputs are clamped while
``clamp_open`` is low and the scan outputs (``u_upper/scan_out``) while
``scan_clamp_open`` is low. Both nets are defined in the specification (Power
intent and modes) and keep their names through synthesis and layout. No tool
inserts these cells. They are the clamp instances of the RTL, which the
strategy describes.

Bumps
-----

Each rail is fed from bumps at a 50 um pitch, with 16 um pads over the
rail's M9 straps. VSS bumps stand halfway between the VDD sites, and VDD_SW
takes the VDD sites over the partition. The flow places them
(``flow/pdn.tcl``) and writes their map, and ``scripts/bump_sources.py``
turns the map into the feed points of sign-off's drop analysis
(``signoff/shehnai_rob.bumps.toml``). The bump centres of SR50 are listed
below in die coordinates.

=======  =====  ==============================================================
Rail     Bumps  Centres (um)
=======  =====  ==============================================================
VDD      8      x 62.456 and 112.456 at y 45.720, 95.720 and 145.720, and
                x 162.456 and 212.456 at y 45.720
VSS      12     x 37.456 to 237.456 every 50 um at y 20.720 and 70.720, and
                x 37.456 and 87.456 at y 120.720
VDD_SW   3      x 12.456 at y 45.720, 95.720 and 145.720
=======  =====  ==============================================================

Static drop
-----------

The limit is a drop under 3% of each rail at 1.25 times the peak workload,
counted from the bumps, which is 2.4% at the peak itself. The block takes
the drops below at the peak workload, from the project's estimate at the
specification's power (``make check-ir-estimate`` and ``make
check-ir-sum-estimate`` on SR50 and UR35). The drops of the two levels add
on VDD_SW and VSS. The last column is what the block leaves of the 2.4%.

=======  ===============  ===================  =========  ==========
Rail     Top (SR50)       ``rob_upper``        Block      Left
                          (UR35)
=======  ===============  ===================  =========  ==========
VDD      1.38%            none                 1.38%      1.02%
VDD_SW   0.27%            0.12%                0.39%      2.01%
VSS      1.45%            0.13%                1.58%      0.82%
=======  ===============  ===================  =========  ==========

Sign-off's own analysis counts each register file at the kit Liberty's
6.56 mW of clock-pin energy plus the specification's figure, and reads far
more. So counted, the top reads 5.71% on VDD, 8.34% on VSS and 1.02% on
VDD_SW (shehnai_rob_8), and the partition 0.72% on VDD_SW and 0.75% on VSS
(rob_upper_12). On that count the block leaves 0.65% of VDD_SW and exceeds
the limit on VDD and VSS. Both sets of figures are estimates.

Clamps
------

Every output of ``u_upper`` (406 signals) passes one ``AND2x2_ASAP7_75t_R``
with the signal on input A and the clamp enable on input B. The clamps are
placed in the fenced strip along the partition's east edge, in the
always-on region. While the enable is low every partition output reads 0,
which each receiver takes as not valid. ``make check-clamps`` shows on the
final netlists that every signal leaving VDD_SW passes a clamp on VDD. The
partition's six scan outputs pass clamps of their own, which also open while
``test_mode`` is high, and a buffer between each of these clamps and its
port. Scan through the partition therefore needs VDD_SW on.

Scan and test
=============

The block has 40 scan chains, with their ``scan_in`` and ``scan_out`` ports
on the west edge, stitched by location within one clock and one supply.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains of the final
build (UR35 and SR50, from the scan stage) are listed below.

=========  ===========  ==========  ===================  =================================
Chains     Clock        Supply      Flops a chain        Logic
=========  ===========  ==========  ===================  =================================
0 to 5     core_clk     VDD_SW      134, chain 5 130     ``u_upper``, 800 flops
6 and 7    ctl_clk      VDD         84 and 83            AXI4-Lite slave and registers
8 to 39    core_clk     VDD         507, chain 39 494    Rest of the top, 16,211 flops
=========  ===========  ==========  ===================  =================================

The six flops of the three reset and request synchronizers are left out of
scan. ``scan_en`` selects shift. ``test_mode`` enables every clock gate,
opens the clamps of the partition's scan outputs and takes each reset
straight from its pin. Both clocks shift at 10 ns, and the scan ports'
budgets are 30% of that period on each side. ``scan_en`` and ``test_mode``
must be held low in functional operation.

Memory BIST
===========

Memory BIST runs a March C- test on all 24 register files and is controlled
over the AXI4-Lite port. Writing 1 to bit 0 of ``CONTROL`` (0x004) starts a
run if the block is idle, ``STATUS`` bits 2 and 3 give busy and done, and
``BIST_FAIL`` (0x030) and ``BIST_NOT_RUN`` (0x034) hold one bit for each
macro once done is set. The upper eight macros are tested only while VDD_SW
is on, and read as not run otherwise. A run overwrites every macro, the
fault log included, and dispatch is held while it runs. The bit order is
given in the interface specification (Registers).

Partition abstract
==================

``rob_upper`` is a rectangle of 27.648 by 120.960 um at the west end of the
block, placed in orientation R0 with its origin at (3.456, 36.720) um in the
top's die. Its 1,035 signal pins lie on its east edge between y = 52.1 and
116.4 um, 630 on M4 and 405 on M6 (UR35, as UR33), facing the clamps and the ROB logic. Its
own grid ends in VDD_SW and VSS pins on M7, which the top's M8 and M9
straps of the same rails join. The LEF also lists the grid's M1, M2 and M6
shapes in those pins. The partition is built and checked on its own,
placed in the top through its hand-off views, and its timing across both
levels is also checked flat (``make check-flat-timing``).

Placed cells
============

The placed cells of both levels are counted by kind from the final DEF of
each level by ``make report-cells`` (``scripts/cell_kinds.py``). Cells that
the layout tool adds are told apart by the names it gives them, and the
script fails on an added cell under a name it does not know. The counts of
UR35 and SR50 are listed below. The top's column excludes the partition's
cells, which are the partition's column.

===============================  =========  ===========
Kind                             rob_upper  shehnai_rob
===============================  =========  ===========
Logic from synthesis                 6,881       77,843
Logic remapped by timing repair        279        2,091
Flops                                  800       16,384
Clock gates                              0          235
Clock tree buffers                      66        1,389
Hold buffers                           947        5,300
Port buffers                         1,026        1,947
Repair buffers and inverters           743       13,118
Tie cells                              368          920
Standard cells without taps         11,110      119,227
Taps and end caps                    1,529        4,959
Register files and partition             8           17
Fill (left out of the totals)       32,895      199,149
===============================  =========  ===========

Both levels together place 130,337 standard cells without taps. The top's
logic includes the 406 clamps, and its flops the six synchronizer flops
outside scan.

Open items for the chip
=======================

The items below are open in the final build and pass to the chip. Each is
listed with its figure in ``signoff/pending`` or the README.

- Neither level is signed off. rob_upper_12 ends OPEN on its two drop rows,
  and shehnai_rob_8 FAIL on the port buffer of ``disp_valid`` (mended by the
  ECO of c11ed67) and OPEN on the drop and on the levels check, which waits for the
  partition. The drop rows count the register files at the kit Liberty's
  power, and the project's estimate at the specification's power stands in
  for them (section Static drop).
- The top's setup margin is small (+7.6 ps at SS in the flow and in flat
  timing of SR50), so the cache must keep ``st_drain_ready`` and the other
  pipe inputs within their 415 ps budget. Draws of synthesis and placement
  near this build missed by up to 65 ps at global route (route record of
  the top, section 18), so any change to the RTL or the floorplan needs a
  new closure.
- The layout tool counts the two reset synchronizers' first stages as
  untimed, since the reset pins have no input delay. The constraints bound
  those paths and sign-off times them.
- The top's routed layout has no VDD_SW pin: the VDD_SW straps reach the
  bumps on M9, but the DEF and GDS carry pins and labels for VDD and VSS
  alone. The hand-off sessions add the port to the Liberty and netlists, so
  that they match the LEF's supply pins, and the GDS is copied unchanged.
  Chip-level LVS needs a VDD_SW label on the top's M9 straps.
- The register files are modelled with the kit's typical-only timing and
  have no layout, so every path through them and their share of the drop
  are estimates, and the chip's GDS must supply their layout.
- The SPEF of each level comes from the kit's one set of extraction rules
  and serves every corner.
- The router's result depends on the thread count, so the build keeps
  eight threads. SR50 left no marker before its ECO, where SR39 left 324 by
  the store-data macros and the payload row's channel.
