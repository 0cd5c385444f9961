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

Hand-off views
==============

The views below are built from a clean checkout by the Makefile. Each view
is built at both levels, so that the partition can be checked inside the top
or reused on its own.

==============  ===================================================  ==================
View            Content                                              Levels
==============  ===================================================  ==================
GDS             Merged layout with the kit's cells and macros        top, partition
LEF             Abstract: outline polygon, pins, obstructions,       top, partition
                supply pins on the top supply layer
Liberty         Timing at SS (0.63 V, 100 C), TT and FF, one file    top, partition
                for each corner
Netlist         Verilog of the routed design, with scan chains,      top, partition
                clamps and power pins as in the UPF
SPEF            Extracted parasitics for each corner                 top, partition
SDC             One file for each mode: ``full_window``,             top, and partition in
                ``half_window``, ``scan_shift``                      full window and
                                                                     scan shift
UPF             Both power domains, their supplies and the clamps    top
==============  ===================================================  ==================

Every figure that rests on the macros' timing is an estimate, because the
kit gives the macros typical timing only.

The stages after placement build the views. ``make flow-routed`` takes both
levels through the clock tree, routing and finish, which fills the rows and
writes the final DEF, the netlist and the merged GDS with the register files
as black boxes. ``make handoff`` writes the routed partition's LEF and its
slow, typical and fast Liberty views from its routed database, one corner a
session, from constraints without the driving cell. At the time of writing
the partition routes and the top has not yet been routed, and no target yet
writes the SPEF, SDC and UPF set that the table lists as one delivery.

Clocks
======

The block takes two clocks on its west edge. ``core_clk`` runs at 1.2 GHz
(833.333 ps). ``ctl_clk`` runs at 600 MHz and is divided from ``core_clk``
by the chip, with each rising edge of ``ctl_clk`` on a rising edge of
``core_clk``. The block times every path between the two as synchronous at
the core period, with no synchronizer, so the chip must deliver both clocks
to the block's pins from one source with their insertion delays balanced.
The AXI4-Lite ports are timed to ``ctl_clk`` at the boundary. In scan shift
both clocks run at 10 ns.

The partition's clock is ``core_clk`` through a clock gate in the top. The
chip does not drive it.

The DDR5-4800 controller clock runs at half the 2,400 MHz data clock, which
equals the core clock, so no memory clock enters the block.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may change at any time.
Inside the block each is asserted and released through a synchronizer on its
own clock, and the pin masks its domain's handshakes until the synchronized
reset has acted, so each pin must be held low over three rising edges of its
clock at least. Each acts on its own clock domain alone, and they may be
asserted and released in any order. At power-on both are asserted while the
clocks start, and each is released once its clock runs. The partition's
clamps are closed and ``pwr_sw_ack`` is high from the assertion of
``core_rst_n``, before any clock edge.

After ``core_rst_n`` is released the fault log writes zero to its records
for 128 cycles, and ``disp_ready`` rises only once this is done. The
AXI4-Lite port answers only while both resets are released. A core reset
leaves the partition isolated with ``pwr_sw_ack`` high, and the block then
acts on the level of ``pwr_sw_req``. A control reset alone returns the
registers on ``ctl_clk`` to their reset values, fault thresholds included,
while the core runs on.

The port behaviour in and after each reset is given in the interface
specification (Resets).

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

Both rails run at the same voltage, so there are no level shifters. The block
contains no power switch. VDD_SW is switched outside the block and reaches the
partition through its own bumps and grid.

The UPF (``upf/shehnai_rob.upf``) creates both domains, their supply ports
and nets, the supply states (0.63, 0.70 and 0.77 V at the slow, typical and
fast corners, and VDD_SW off) and a power state table with the two states
``full_window`` and ``half_window``. It describes the isolation of every
output of ``u_upper`` as a strategy in the parent, clamping to 0 while
``iso_open`` is low, with ``AND2x2_ASAP7_75t_R`` cells powered by VDD. No
tool inserts these cells. They are the clamp instances of ``iso_clamp`` in
the RTL, which the strategy describes. The level-shifter strategy states
that no shift is needed.

Power handshake
---------------

The chip cuts VDD_SW through the pair ``pwr_sw_req`` and ``pwr_sw_ack``,
which are asynchronous to both clocks. The sequence is below.

#. The chip raises ``pwr_sw_req``.
#. The block stops allocating upper rows, drains the upper entries, closes
   the clamps, resets the partition, stops its clock and raises
   ``pwr_sw_ack``.
#. The chip may now cut VDD_SW.
#. To power up, the chip restores VDD_SW, waits until it is stable and then
   lowers ``pwr_sw_req``.
#. The block starts the partition clock, holds the partition reset for 16
   cycles, opens the clamps, returns the upper rows to use and lowers
   ``pwr_sw_ack``.

The chip must keep VDD_SW on while either signal is low, and must hold each
change of ``pwr_sw_req`` until ``pwr_sw_ack`` has followed it. The drain in
step 2 lasts as long as the oldest upper micro-op takes to commit, so the
chip must allow for a long wait. The block keeps committing in the half
window, at half the ROB capacity.

Clamps
------

Every output of ``u_upper`` (406 signals) passes one ``AND2x2_ASAP7_75t_R``
in ``iso_clamp``, with the signal on input A and the clamp enable on input B.
The clamps are placed in the always-on region along the partition's east
edge. While the enable is low every partition output reads 0, which each
receiver takes as not valid. A netlist check shows that every signal leaving
VDD_SW passes a clamp. The partition's six scan outputs pass clamps of their
own, which also open while ``test_mode`` is high, so scan through the
partition needs VDD_SW on.

Scan
====

The block has 40 scan chains on its west edge, each with at most 1,000
flops, stitched by location within one clock and one supply. Their split is
below.

=========  ===========  ==========  ================================
Chains     Clock        Supply      Logic
=========  ===========  ==========  ================================
0 to 5     core_clk     VDD_SW      ``u_upper``
6 to 7     ctl_clk      VDD         AXI4-Lite slave and registers
8 to 39    core_clk     VDD         Rest of the top
=========  ===========  ==========  ================================

``scan_en`` selects shift. ``test_mode`` enables every clock gate, opens the
clamps of the partition's scan outputs and takes each reset straight from
its pin. Both clocks shift at 10 ns. Memory BIST is started and
read over AXI4-Lite, and covers all 24 macros, the upper eight only while
VDD_SW is on.

Partition abstract
==================

``rob_upper`` is a rectangle at the west end of the block, at the block's
origin in orientation R0, 25.92 um wide and 129.6 um high. Its abstract
carries its 1,035 pins on its east edge, facing the ROB logic. Its own power
grid ends in pins on M7, which the top's VDD_SW straps on M8 and M9 join. Its
timing views are made for each corner from its own constraints. The partition
is built and checked on its own and then placed as a macro in the top, and
timing across both levels is also checked flat.

Floorplan and abutment
======================

The block's die is an L of 255.744 by 159.840 um, 1.6:1 overall, with the
northeast quarter notched for the physical register file above y = 82.080 um
and east of x = 131.328 um. The outline is set again when ``LQ_DEPTH`` is
chosen. The edges and their neighbours are listed below.

==============  ======================  ==========================================
Edge            Neighbour               Ports
==============  ======================  ==========================================
North           Rename                  Dispatch and commit
Notch (west     Physical register file  Writeback
and south)
South           Cache                   Load pipes, store pipes, drain
West            Chip control            Clocks, resets, AXI4-Lite, power
                                        handshake, scan and test
==============  ======================  ==========================================

The port budgets assume an abutting receiver with its registers near the
pins. The budgets and pin counts are in the specification (Floorplan and
Budgets).

Routing inside the block uses M1 to M7 for signals. M8 and M9 carry power
alone. Each rail is fed from bumps at a 50 um pitch, with the VDD_SW bumps
over the partition only. The block's static IR limit is 1.9% for the top and
0.5% for the partition, out of 2.4% at the peak workload, counted from the
bumps. Drop outside the block is the chip's own.
