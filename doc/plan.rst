..
   ===========================================================================
   plan.rst   Shehnai-ROB specification
   ===========================================================================

=========================
Shehnai-ROB specification
=========================

.. sectnum::
   :suffix: .

Design
======

Shehnai-ROB is the reorder buffer (ROB) and load/store queue (LSQ) partition
of a 96-core server CPU. It is built in ASAP7 for 1.2 GHz at the SS corner
(0.63 V, 100 C). Rename dispatches up to eight micro-ops a cycle into it, six
writeback ports, three load pipes and two store pipes complete them, and
commit retires up to eight a cycle in program order. Eight a cycle is the
sustained rate.

The ROB holds 512 micro-ops in 64 rows of eight slots. Entry ``i`` sits in
row ``i[8:3]`` and slot ``i[2:0]``. The payload of each entry is kept in
sixteen 32x46 two-port macros, one per slot column and half. The valid,
complete and exception bits of every entry, and its disable bit, are kept in
flops. The load queue (LQ) holds ``LQ_DEPTH`` loads and the store queue (SQ)
holds ``SQ_DEPTH = 2 * LQ_DEPTH / 3`` stores, both in flops with physical
address and byte mask. Store data is kept in six 64x64 macros, one for each
pair of load pipe and store pipe.

A parity error in a ROB, LQ or SQ entry is classified as transient,
intermittent or permanent from a per-entry fault record, after
Reliability-Aware Exceptions (DATE 2014, sections IV.C and IV.D). The records
are held in two 128x64 macros. An intermittent or permanent fault disables
the entry, so that allocation no longer uses it, and commit raises a precise
exception that carries the record index, the ROB index, the class and the
restart PC. The per-entry sleep transistors of that paper are not used. A
disabled entry stays powered and is only skipped by allocation.

Entries 256 to 511, their payload macros, their status flops and their
completion decode sit on the switched rail VDD_SW, which the chip's power
controller cuts under light load. With VDD_SW off the ROB runs as a half
window of 256 entries. Everything else, the disable bits and fault records of
the upper entries included, stays on the always-on rail VDD.

The design is built at two levels. The top ``shehnai_rob`` is on VDD. The
hardened partition ``rob_upper`` (instance ``u_upper``) holds rows 32 to 63
and is the only logic on VDD_SW. The clamps, the power control, every
disable bit and the group PCs of all 64 rows are in the top.

Units
=====

The RTL is divided into the units below, one module per file. Cell counts are
estimates for the synthesized netlist at ``LQ_DEPTH = 72``. They are replaced
by the trial synthesis figures (see `Cells and load-queue depth`_).

======================  =====================================================  ==========  ======
Unit                    Function                                               Level       Cells
======================  =====================================================  ==========  ======
``rob_dispatch``        Accepts a group, packs it into enabled slots, writes   top         7,000
                        the payload, offers ROB, LQ and SQ indices
``rob_status``          Valid, complete and exception flops of rows 0 to 31,   top         8,500
                        decode of the fourteen set ports, exception location
                        register
``rob_row_pc``          Group PC of all 64 rows, disable bits of all 512       top         4,500
                        ROB entries
``rob_commit``          Head select, retire count, head advance, free mask,    top         6,000
                        payload read, parity check, restart PC, exceptions
``lsq_load_queue``      LQ entries, ordering search for two store pipes,       top         17,000
                        entry parity
``lsq_store_queue``     SQ entries, forwarding search and age select for       top         14,500
                        three load pipes, entry parity
``lsq_store_data``      Six store-data macros, forwarding read, drain          top         6,000
``fault_log``           Record clear, classification, disable requests,        top         2,500
                        periodic sweep, timestamp
``ctl_regs``            AXI4-Lite slave, registers, core-side access engine    top         2,500
``mbist``               March C- on all 24 macros                              top         5,000
``power_ctl``,          Power handshake, partition reset and clock gate,       top         1,500
``iso_clamp``           clamps on every partition output
``rob_upper``           Status and completion decode of entries 256 to 511,    rob_upper   7,500
                        eight payload macros
======================  =====================================================  ==========  ======

The macros, clock gates and synchronizers are reached only through the
wrappers ``ram_rob_payload``, ``ram_store_data``, ``ram_fault_log``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The sizes and field widths
are held in the package ``shehnai_pkg``.

Pipelines
=========

Dispatch and allocation
-----------------------

A group of up to eight micro-ops is accepted at a rising edge of ``core_clk``
where ``disp_valid`` and ``disp_ready`` are both high. Its valid micro-ops are
contiguous from slot 0 of the port. Every group starts a new row. The
micro-ops are packed in program order into the row's enabled slots (those
whose disable bit is clear), and the rest spill into the next row, so a row
never holds two groups and a group never spans more than two rows.

The offer for the next group is prepared ahead from registers. It names a
first row and the row after it, and it is valid only when both rows are free
and together hold eight or more enabled slots. Where the two rows hold fewer,
the first is allocated empty (all valid bits zero) and the offer moves on by
one row. The ROB, LQ and SQ indices that the next group will take are offered
on ``disp_rob_idx``, ``disp_lq_idx`` and ``disp_sq_idx``, and are valid while
``disp_ready`` is high. The ROB indices follow the packing, so they are not
contiguous where slots are disabled. LQ and SQ entries are allocated in index
order around each queue, and a disabled entry is skipped. The allocation
pointer rests past the entries that it skipped, so an entry enabled again is
used only on the next lap.

The status of both rows is written in the cycle after acceptance. Allocation
writes all eight valid bits of each row, one for each filled slot and zero
for each skipped or unused slot, and writes the complete and exception bits
of each filled slot from the dispatch exception code. Each slot column has
one macro with one write port, so the payload of the first row is written in
the cycle after acceptance and that of the spill row in the cycle after that.
Every column is written, an unused slot with a zero word. A group that spills
therefore holds ``disp_ready`` low for one cycle. A row may commit only once
its payload write has settled, so that commit never reads the previous
owner's payload.

``disp_ready`` is high only when all of the following hold:

* the core domain is out of reset and the fault log has finished clearing,
* the offer is valid (two free rows with eight enabled slots between them),
* the LQ and the SQ each keep eight or more free enabled entries after the
  group in flight,
* no flush is raised in this cycle and none is waiting for
  ``cmt_flush_done``,
* no spill write is pending, no disable bit changed in the last cycle, and
  no BIST run is starting or in progress.

Each queue counts its free enabled entries in a register, which adds the
entries freed in a cycle and takes off the group accepted in the cycle
before, and also registers a count of its free region a cycle late. The room
for the offered group holds when either count shows eight free entries
beyond the groups that it does not yet include. After a flush or a disable
change the counter is reloaded for four cycles from the second count and the
entries freed in the three cycles that the second count leaves out. An entry
enabled again inside the occupied region is left out of both until the next
reload, so the counter can fall short of the true number. It stops at zero
rather than wrapping, so a short counter never gives room. With fewer than
eight enabled entries in either queue no group is accepted. After a disable
change, and in the SQ after a flush, the offered entries are listed again
from the allocation pointer, one block of eight entries a cycle, and
``disp_ready`` stays low until eight enabled entries are listed. The
interface specification (Dispatch) gives only the earliest cycle at which it
rises.

The number of enabled entries freed in a cycle arrives late: from commit
in the LQ (0 to 8) and from the drain ports' ``st_drain_ready`` in the SQ
(0 to 2), whose budget leaves 418 ps of the 833 ps cycle. Each counter
therefore forms its next value for every such number, with the reload,
the subtraction of the accepted group and the stop at zero already
applied, and the freed count only selects among them. The next values
carry the ``keep`` attribute, so that synthesis keeps them as nets and the
select stays the last logic before the counter.

The disable bits are read by allocation alone. A change to a disable bit
affects later allocations and never an entry in flight, and it holds
``disp_ready`` low for one cycle while the offer is prepared again.

Completion
----------

Fourteen set ports write the complete and exception bits. Each carries a
9-bit ROB index. The ports are listed below.

=====================  =====  ==============================================
Set ports              Count  Effect
=====================  =====  ==============================================
Writeback (``wb_``)    6      Complete, and exception with a 5-bit code
Load completion        3      Complete
Store completion       2      Complete (internal, from the store pipes)
Ordering mark          2      Exception with code 30 (internal)
LQ and SQ fault        1      Exception with code 31 and a record index
                              (internal)
=====================  =====  ==============================================

Every set port is registered once in ``rob_status``, and the same registers
feed the lower rows and ``rob_upper``. A set is therefore applied at the edge
that ends the cycle after it is presented, with the same latency in both
halves. A set takes effect only on a valid entry. Allocation rewrites the
complete and exception bits of a row, so a set that lands on the edge of the
row's allocation write, or on an entry that is not valid, has no effect.

The exception location register keeps the ROB index, exception code and record
index of the oldest pending exception. Age is counted from the head row,
modulo 64 rows. A set for a micro-op that has already retired neither enters
nor holds the register. Such a micro-op is a retired slot of the head row, or
sits in the row that the head has just left, which is freed a cycle later. A
set to that row is dropped only in that cycle (row 31 in the half window with
the head in row 0), because one-row groups can fill 63 rows and a spilling
group all 64, and the youngest micro-op in flight can then sit in the row
just before the head. A set to an entry that is not valid, in either half,
never enters the register. Only an older exception overwrites the
register, except that a new exception on the entry that it already holds
replaces it. Among exceptions on one entry in one cycle, the lowest-numbered
writeback port wins, then store pipe 0's ordering mark, then store pipe 1's,
then the LQ or SQ fault. A location whose row has been freed is dropped, and a
flush clears the register. An exception from dispatch is not entered in the
register, and commit takes its code from the payload.

Commit loop
-----------

The commit loop closes in one cycle of ``core_clk``. The head row's valid,
complete and exception bits are selected from the lower half or, through the
clamps, from ``rob_upper``. Slots are counted from the oldest unretired slot
up to the first valid slot that is incomplete, carries an exception or
failed its payload parity check. A slot that is not valid counts as done, but
only in an allocated row, so the head never passes the tail. The head
advances when every slot of the row is done, and the freed row is registered
for allocation in the next cycle. Commit never spans two rows in one cycle.

The disable bits are not read by the loop. A slot that allocation skipped is
not valid and counts as done, and an entry disabled while in flight still
retires or faults by its own status.

The slots retired in a cycle are reported on ``cmt_valid`` and ``cmt_row`` in
the next cycle, with their destination tags, from registers. The head wraps
after row 63, or after row 31 when allocation last wrapped there. After a
flush the head moves to the row at which allocation resumes.

Payload read, parity and restart PC
-----------------------------------

The payload of the head row and of the row after it are read ahead into
registers, one slot column per macro, and only from rows whose payload write
has settled. The parity check is made on the word read and registered with
it, so the loop sees registered parity results. An entry accepted in cycle
``N`` can retire in cycle ``N + 4`` at the earliest and appears on
``cmt_valid`` in cycle ``N + 5``. A payload parity error stops commit at that
entry, whether it is complete or not, and the entry is handled as an entry
fault (see `Fault handling`_).

The restart PC is the PC of the oldest micro-op not yet committed, which is
the excepting one. When that micro-op starts a group, the restart PC is the
group PC of the row that holds it. Otherwise it is the group PC of its row
plus the next-offset field of the last micro-op retired before it. A spill
row holds its group's PC. After reset and after a flush the next micro-op
starts a group. The faulty entry's own payload is never used, as in
Reliability-Aware Exceptions (DATE 2014, section IV.D).

Exceptions and flush
--------------------

When commit stops at a valid slot with an exception or a parity error, the
older slots of the row have already retired in that cycle. The code is
chosen in the next cycle: 31 for a payload parity error, else the code held
in the exception location register if it names this entry, else the
dispatch code from the payload. An entry fault (code 31) is then classified
by the fault log (see `Fault handling`_), which answers ten cycles
later. Commit then raises ``cmt_exc_valid`` for one cycle with the code, the
ROB index, the record index, the class and the restart PC. For a code other
than 31 the class and the record index are zero. Without a classification,
``cmt_exc_valid`` follows the stop by three cycles.

The flush takes effect in the cycle of ``cmt_exc_valid``. It clears every ROB
valid bit and every allocated row, frees every LQ entry and every uncommitted
SQ entry, and clears the exception location register. Committed stores still
drain. The LQ continues allocating from where it stood, and the SQ moves its
allocation pointer back to just after the youngest store kept (past any entries
that allocation skipped after that store), or to the drain position when no
store is kept, so the queue keeps no holes. ``disp_ready`` then stays low until
``cmt_flush_done`` is seen high, which the core raises once every pipe has
cancelled or finished the micro-ops that the flush removed. Without this a late
completion from a flushed micro-op could complete the new owner of its ROB
index.

No micro-op of a flushed group may complete, mark or write an LQ or SQ entry
that a group dispatched after the flush owns. The LSQ's own stages can still
hold flushed loads for six cycles and flushed stores for three after
``cmt_exc_valid``, which the core cannot see. A load or store therefore
checks in its first stage after the port that its LQ or SQ entry is valid.
One that fails the check writes nothing, and a store that fails it takes no
later stage, so it neither searches, marks nor completes. Every ROB set is
made only at a valid entry. The first group after the flush is accepted no
earlier than the cycle after ``cmt_flush_done`` is seen, and its entries
become valid a cycle or more after that. A flushed micro-op issued before
``cmt_flush_done`` thus reaches its check while its entry is still free, and
is dropped there.

Forwarding
----------

A load address is forwarded in six cycles from ``ld_valid`` at the port to
the registered result. The stages are listed below, counted from the cycle in
which the load is at the port.

=====  =================================================================
Cycle  Stage
=====  =================================================================
0      Address, mask and LQ index at the port, captured in the address
       register
1      Compare against every SQ entry older than the load (address equal,
       masks overlapping). The address and mask are written into the LQ
       entry at the end of this cycle.
2      Age select of the youngest matching store older than the load. The
       load counts as executed from this cycle.
3      Coverage check and store-data read, arbitrated with the drain
4      Macro data from the store-data macro of this load pipe and the
       store's pipe
5      Data parity check and byte merge
6      ``ld_fwd_valid`` with hit, replay and data, from registers
=====  =================================================================

A hit needs the youngest older overlapping store to cover every byte of the
load's mask. The load returns a replay where that store covers only part of
the mask, where it was written again between the compare and the macro read,
where its entry or its data fails parity, or where a drain took the macro
that the load needed. A load with no overlapping older store returns neither
hit nor replay, and its data comes from the cache. A load issued for an LQ
entry that is not valid is not written into the LQ, and its result is still
returned but carries no meaning.

Ordering
--------

A store passes three stages after the port. In the first it writes its
address, mask and data into the SQ entry and into its store pipe's three
store-data macros. In the second it compares against every LQ entry, and in
the third it picks the oldest marked load. A younger load that has executed
on an overlapping address is marked, and the store pipe sets the exception
bit of the oldest marked load with code 30 through its ordering set port. The
store's own complete bit goes out from the same stage, through the same set
port registers, so both bits land at the same clock edge in whichever half
each entry sits. The store therefore cannot commit ahead of the mark, and the
marked load flushes and restarts when it reaches commit.

The store's completion leaves only if its SQ entry is still valid, executed
and free of parity errors. A load's address is in its LQ entry from its
second cycle, and a store's SQ write leads its LQ search by one cycle. A load
at the port in cycle ``t`` is therefore found by the search of every store
at the port in cycle ``t`` or later, and finds every store at the port in
cycle ``t - 1`` or earlier (see `Model checking`_).

Store drain
-----------

A committed store drains to the cache, two a cycle at most, over two
valid/ready ports. The drain reads the next two committed stores, a store
counting as committed from the cycle in which the SQ sees its commit. It
checks their data against its parity in the next cycle and loads them into
the ports as a pair, so port 0 holds the older store. A store committed in
cycle ``c`` on ``cmt_valid`` is therefore offered on a port in cycle
``c + 2`` at the earliest. A new pair is loaded only once both ports are free.
The address and mask of the checked pair carry the ``keep`` attribute, so that
``st_drain_ready`` only decides whether the port registers load them. A port
whose store is taken drops its valid, and the other keeps its store until
taken. While both ports are valid, port 1 transfers only in a cycle in which
port 0 also transfers, so two stores to one address reach the cache in
order, and the cache must not take port 1's store alone. A read that cannot
be loaded because the ports still hold a store is dropped, the read issued
behind it is cancelled, and the drain position returns to the dropped pair,
which is read again two cycles later. No read is issued in a cycle after one
in which a port held its store.

The drain position steps from the last SQ entry to entry 0, so the padding
of the index space to a whole number of blocks costs the drain no cycle. The
pair and the position after it step over one free disabled entry, so a
single disabled entry costs the drain no cycle either. A run of disabled
entries costs one cycle for each entry after the first. An entry that
allocation skipped while it was disabled, and that has been enabled again,
costs the drain up to one cycle. While the SQ holds no store the drain
position is the next position to be allocated.

The data is read from one of the three macros of the store's pipe. A drain
takes the lowest macro that no forwarding load of that store pipe needs in
that cycle. Where all three are needed, it takes the highest and that load
returns a replay, so a drain never waits for forwarding.

Memories
========

All 24 macros are the kit's two-port register files (one read port, one
write port) behind project wrappers with the project's own simulation models.
The kit ships typical timing only, so every figure that rests on them is an
estimate. The macros are listed below.

======================  =====  ==========================================  ===========
Macro                   Count  Use                                         Level
======================  =====  ==========================================  ===========
``fakeregfile_32x46``   8      ROB payload rows 0 to 31, one per slot      top
``fakeregfile_32x46``   8      ROB payload rows 32 to 63, one per slot     rob_upper
``fakeregfile_64x64``   6      Store data, one per load pipe and store     top
                               pipe pair
``fakeregfile_128x64``  2      Fault log, three records and a parity bit   top
                               per word
======================  =====  ==========================================  ===========

A read is synchronous. The address is sampled at the rising edge and the data
is valid 218 ps later (typical), held while the read enable is low. Writes
are masked bit by bit.

The payload word is laid out as below. Each parity bit is the XOR of its
field (even parity).

=======  ================================================
Bits     Field
=======  ================================================
7:0      Destination tag
15:8     Previous destination tag
21:16    Architectural destination
33:22    Offset of the next micro-op from the group PC
38:34    Exception code from dispatch
39       Last of group
40       Has destination
45:41    Parity of bits 7:0, 15:8, 23:16, 31:24, 40:32
=======  ================================================

A fault record holds a 5-bit count (bits 4:0), a 14-bit timestamp (bits 18:5)
and a 2-bit state (bits 20:19: 0 none, 1 transient, 2 intermittent,
3 permanent). A 64-bit word holds records at bits 20:0, 41:21 and 62:42, and
bit 63 is even parity over bits 62:0. Record ``r`` is in word ``r / 3`` at
position ``r % 3``. Words 0 to 127 are in the first macro and words 128 to
255 in the second. ROB entry ``i`` has record ``i``, LQ entry ``j`` has
record ``512 + j`` and SQ entry ``k`` has record ``608 + k``, so 768 records
in 256 words cover every entry at the largest depths.

A store's data is written to all three macros of its store pipe, at the SQ
index as address. The SQ entry records which store pipe wrote it, and a load
pipe reads the macro that it shares with that store pipe.

Fault handling
==============

Every LQ and SQ entry carries parity in flops over each byte of its address
and over its mask, checked in every cycle once the entry has executed. Store
data carries byte parity beside the entry, checked whenever the data is read
from its macro, by a forwarding load or by the drain. The ROB payload carries
the five parity bits above, checked when the word is read ahead of commit.

A parity error in an LQ or SQ entry whose micro-op has not committed marks
that micro-op through the fault set port, with code 31 and the entry's record
index. An SQ error is reported ahead of an LQ error, and each entry is
reported once. A payload parity error stops commit at that entry, with its
ROB index as record index. A store-data error found by a forwarding load
makes that load replay and marks the store's entry as faulty, so it is then
reported like an entry error.

When the faulting micro-op reaches the head, the fault log reads its record,
classifies the fault, writes the record back and, for an intermittent or
permanent fault, sets the entry's disable bit. Commit then raises the
exception. The rule follows Reliability-Aware Exceptions (DATE 2014,
section IV.C) with a fault at timestamp ``T`` and a record holding count
``C``, timestamp ``S`` and state ``Q``:

* If ``Q`` is 0 or ``(T - S) mod 2^14`` is at least ``TRANSIENT_WINDOW``, the
  fault is transient.
* Otherwise, if ``C`` is below ``INTERMITTENT_THRESHOLD``, it is
  intermittent.
* Otherwise it is permanent.

The record is written back with the count ``min(C + 1, 31)``, the timestamp
``T`` and the class as its state. The reset values of the thresholds (a
threshold of 15, counts cleared at every sweep) follow section V of that
paper, with the period scaled to the timestamp range.

The timestamp is a 14-bit counter that advances once every
``TICK_DIVIDER + 1`` core cycles. Every ``SWEEP_PERIOD`` ticks the periodic
sweep walks all 256 words. It clears every count, zeroes each record whose
age is at least ``TRANSIENT_WINDOW`` and whose state is not permanent, and
lifts the disable bit of each entry whose record is intermittent, setting
that record back to transient. An intermittent record that is also older
than the window is zeroed and its disable bit lifted. A permanent disable is
lifted only by a register write. The sweep never touches a word between a
classification's read and its write.

A record survives at most ``TRANSIENT_WINDOW + SWEEP_PERIOD`` ticks after its
last fault before the sweep retires it, so the sum must stay below 2^14 for
the modular age never to alias. The reset values (1,024 and 4,096 ticks of
1,024 cycles) give about 4.4 ms of the 14.0 ms range at 1.2 GHz.

After a core reset the fault log writes zero to all 256 words, 128 cycles
with both macros written together, before it accepts a fault. A zero state
means no record, so a first fault is always transient. Dispatch is held off
until the clear has finished. A word read with bad parity is taken as three
empty records and is written back with good parity, because its contents
cannot be trusted.

The record engine handles one word at a time. A classification reads the
word, tests the record's age against the window in two seven-bit halves,
classifies, builds the new word and writes it back, ten cycles from the
request, before the engine takes its next job. No cycle of the engine holds
a carry chain longer than 16 bits. A sweep step takes ten cycles a word, so
a whole sweep takes about 2,560 cycles. A fault from commit and a fault in a
committed store take turns when both wait, and either goes ahead of the
sweep, which resumes at its next word. The engine stops while BIST runs.

An LQ or SQ entry error that is found before the cycle in which its micro-op
retires is precise. Commit holds retirement while such an error is on its way
to the ROB status, so the micro-op cannot retire ahead of its exception. That
takes three cycles from the entry check for one error, and longer while
several wait their turn.

A parity error in a committed store cannot be made precise. The drain finds
it when the store reaches the drain point, either in the entry or in the data
that it reads. The error is logged and classified, the store is held there
and never drained, and ``cmt_uncorrectable`` is raised and held until core
reset. Later stores wait behind it, so the SQ fills and dispatch stops. The
chip is expected to reset the core. A store-data error that no forwarding
load has found before commit is found this way.

Faults can be injected for test through the ``INJECT`` register. An armed
injection flips one chosen bit in the chosen entry's next write of a micro-op,
a load address or a store, once or on every later write; the interface
specification (Registers) gives which writes take it. The bit numbers a payload
bit for a ROB entry (0 to 45), and for an LQ or SQ entry an address bit (0 to
36), a mask bit (37 to 44) or, for the SQ only, a data bit (45 and up, data bit
``b - 45``).

Clocks and resets
=================

The block has two clocks and a reset for each. The DDR5-4800 controller runs
at half its 2,400 MHz data clock, which equals the core clock, so no memory
clock enters the block. The clocks are listed below.

==============  ==========================  ===================================
Clock           Period                      Use
==============  ==========================  ===================================
``core_clk``    833.333 ps (10 ns in scan)  Everything but the AXI4-Lite slave
``ctl_clk``     1,666.667 ps (10 ns in      AXI4-Lite slave and registers,
                scan)                       divided from ``core_clk`` by the
                                            chip and edge-aligned to it
==============  ==========================  ===================================

Paths between the two clocks are synchronous and are timed at the core
period. No synchronizer sits between them. A request from the ``ctl_clk``
domain into the ``core_clk`` domain is a level held until the core domain
answers with a level, so each request is acted on once whatever the phase of
the two clocks.

``core_rst_n`` and ``ctl_rst_n`` are asynchronous at the pins. Each is the
data input of a two-stage ``reset_sync`` in its own domain, so its
synchronized reset is asserted and released two edges after the pin and
changes only just after an edge of its clock. Every functional flop takes the
synchronized reset of its domain as a synchronous reset, so every flop has a
scan twin, and the whole domain takes the reset at one edge over paths timed
like any other. The synchronizer stages are the kit's flop with set and reset
tied off, which the scan swap leaves out of the chains. Only the
power-request synchronizer uses an asynchronous reset, taken from the
synchronized core reset. In test the pins bypass their synchronizers.

The registers take the reset at the third edge after the pin's assertion, so
the pin holds its domain's handshakes in the meantime. Each pin, together
with its synchronized reset, masks the valid inputs and the handshake
outputs of its own domain from its assertion until that reset ends. The core
pin also closes the partition's clamps and raises ``pwr_sw_ack``, and reaches
the AXI4-Lite readies through one ``ctl_clk`` register. A transfer torn at the
edge of the pin's assertion is seen only by its own domain and by a partner
that shares its reset, and every register that took it is reset two edges
later. The other domain sees a reset only through the synchronized reset, on
a timed path, so a request between the domains is whole whenever it is seen.
Each reset acts on its own domain alone, and no port accepts a transfer
while the logic behind it is in reset. The observable effect of each reset,
edge by edge, is given in the interface specification (Resets).

The partition clock is ``core_clk`` through a ``clock_gate`` in the top,
enabled by ``power_ctl``. The partition reset is a synchronous reset driven by
``power_ctl`` and held during power-up.

Power intent and modes
======================

The UPF has two power domains. ``PD_AON`` is the top on VDD and ``PD_SW`` is
the ``u_upper`` instance on VDD_SW. Both share VSS. Both rails run at the
same voltage, so no level shifters are needed.

Every output of ``rob_upper`` passes a clamp in ``iso_clamp``, one
``AND2x2_ASAP7_75t_R`` per signal, with the signal on input A and the
enable on input B. The clamps are ordinary cells placed in the always-on
region, so each partition output reads 0 (not valid) while its enable is
low. The functional outputs are enabled by ``clamp_open``, which is
``iso_open`` from ``power_ctl`` AND NOT the core reset (``core_rst_n`` low or
the core reset synchronizer's output high), so the core reset pin closes the
clamps at once. The partition's scan outputs are enabled by
``scan_clamp_open``, which is ``clamp_open`` OR ``test_mode`` and keeps them
open in test. The UPF names ``clamp_open`` as the isolation signal of the
functional outputs and ``scan_clamp_open`` as that of the scan outputs
(``u_upper/scan_out``), each with isolation sense low. Both nets keep their
names through synthesis and layout.

The power handshake with the chip is a four-phase pair. ``pwr_sw_req`` high
asks for VDD_SW to be cut and ``pwr_sw_ack`` high reports that the partition
is isolated. The request is synchronized in two stages and ``power_ctl`` acts
on its level.

Power-down runs when the synchronized request is high in the full window:

#. Allocation stops entering rows 32 to 63 and wraps after row 31.
#. Commit drains every valid upper entry.
#. If the allocation pointer lies in rows 32 to 63, both pointers move to
   row 0 once the ROB is empty and no flush waits for ``cmt_flush_done``.
#. Rows 32 to 63 are marked unavailable, the clamps close, the partition
   reset asserts and the partition clock stops.
#. ``pwr_sw_ack`` rises.

Power-up runs when the synchronized request is low in the half window. The
chip lowers ``pwr_sw_req`` only once VDD_SW is stable:

#. The partition clock starts, because the partition's scan flops have no
   asynchronous reset.
#. The partition reset is held for 16 partition clock cycles with the clamps
   closed.
#. The reset releases, the clamps open and rows 32 to 63 become available.
#. ``pwr_sw_ack`` falls.

Each step of ``power_ctl`` is one combination of its five output flops
(allocation allowed, clamps open, partition reset, partition clock enable and
``pwr_sw_ack``), so the outputs never glitch. The steps and their lengths
are listed below, counted in core cycles from the cycle ``c`` in which
``power_ctl`` first sees the synchronized request change, and for power-down
from the cycle ``u`` in which it sees the upper rows idle.

==============  ======================================  ===============================
Step            Outputs                                 Cycles
==============  ======================================  ===============================
Drain           Allocation of upper rows stopped        ``c + 1`` to ``u``, at least 4
Close           Clamps closed                           ``u + 1`` to ``u + 3``
Reset           Partition reset asserted                ``u + 4`` to ``u + 6``
Stop            Partition clock stopped                 ``u + 7`` to ``u + 9``
Isolated        ``pwr_sw_ack`` high                     from ``u + 10``
Clock           Partition clock running under reset     ``c + 1`` to ``c + 16``
Release         Reset released, clamps still closed     ``c + 17`` to ``c + 19``
Open            Clamps open                             ``c + 20``
Enable          Allocation of upper rows allowed        ``c + 21``
On              ``pwr_sw_ack`` low                      from ``c + 22``
==============  ======================================  ===============================

The clock gate passes its first edge a cycle after its enable rises, and the
edge that ends the clock step still sees the reset, so the partition gets
exactly 16 clock edges under reset. The request passes two synchronizer
stages before ``power_ctl`` sees it, so ``pwr_sw_ack`` falls about 25 cycles
after ``pwr_sw_req`` falls at the pin.

A change of the request during a sequence is acted on after the sequence
ends. No sequence starts while BIST is starting or running. ``power_ctl``
resets to the isolated state, with the clamps closed, the partition reset
asserted, its clock stopped, ``pwr_sw_ack`` high and the request
synchronizer reset high. Out of reset it acts on the synchronized
request level, so a core reset while VDD_SW is off leaves the partition
isolated, and a core reset with VDD_SW on is followed by a power-up.

``iso_open`` changes only in the close and open steps. In both the partition
holds no allocated row and the head lies in rows 0 to 31, so no partition
output that commit reads changes with it. A timing exception on the path
from ``iso_open`` through the clamps may rest on this, with a testbench
assertion as its proof. The core reset pin's path through the clamps is
bounded on its own, because the synchronized reset clears whatever commit
and BIST take from the partition meanwhile.

Allocation wraps after row 63 in the full window and after row 31 in the half
window. The offer is prepared a cycle ahead, so a group accepted into row 31
in cycle ``c + 21`` of a power-up is still followed by row 0. Allocation
registers the row after which it last wrapped, and the head wraps at that
same row, so the allocation order holds across a change of window.
The disable bits, fault records and pointers are always-on, so they survive
the rail being cut.

The design is signed off in the three modes below.

===============  ================================================  ==============
Mode             Case analysis                                     Clocks
===============  ================================================  ==============
``full_window``  Clamps open, ``scan_en`` = 0, ``test_mode`` = 0   833.333 ps,
                                                                   1,666.667 ps
``half_window``  Clamps closed, partition clock gated              833.333 ps,
                                                                   1,666.667 ps
``scan_shift``   ``scan_en`` = 1, ``test_mode`` = 1                10 ns both
===============  ================================================  ==============

Floorplan
=========

Outline
-------

The outline is an L whose bounding box is about 1.6 times as wide as it is
high, with the northeast quarter notched for the physical register file. The
core area follows from the cells and macros at 62% starting utilization.

The macro area is the sum of the kit's macro outlines, listed below.

======================  =====  ================  ==========
Macro                   Count  Size (um)         Area (um2)
======================  =====  ================  ==========
``fakeregfile_32x46``   16     6.080 x 16.800    1,634
``fakeregfile_64x64``   6      8.360 x 28.000    1,404
``fakeregfile_128x64``  2      8.360 x 33.600    562
Total                   24                       3,600
======================  =====  ================  ==========

With about 10,800 um2 of standard cells (82,500 cells at about 0.13 um2 on
average) the block was first estimated at about 14,400 um2. At 62% that
needed 23,200 um2 of core. An L of bounding box ``W = 1.6 H`` with a quarter
notched has an area of ``0.75 W H = 1.2 H^2``, which gave ``H`` = 140 um and
``W`` = 224 um.

The first synthesis and placement came out larger. The partition synthesized
to 7,245 cells, 20% fewer than estimated, but at 0.166 um2 a cell rather
than 0.13, because flops are 29% of its cells, and placement added 29% of
area for the scan twins of the flops (a quarter larger), port buffers and
taps. The first trial of the top, at ``LQ_DEPTH`` = 36, counts about 82,000
cells with scan twins and repair. Together they need a core of about
29,000 um2 to start near 62%, which gives ``H`` = 155.5 um and
``W`` = 248.8 um.

Every edge is snapped to the placement grid and to the routing tracks of M4
to M7, so that the partition's tracks coincide with the top's. The row is
0.270 um high and the site 0.054 um wide. The horizontal layers M4 and M6
have pitches of 0.048 and 0.064 um, and the vertical layers M5 and M7 the
same. A vertical edge therefore lies on a multiple of 1.728 um (the least
common multiple of 0.054, 0.048 and 0.064). A horizontal edge lies on a
multiple of 8.640 um, the least common multiple of 0.270, 0.048 and
0.064, which is 32 rows, so that it falls between two rows of the same
orientation and the partition's rails line up with the top's.

The outline is set by the rule above from the synthesized cells and macros
of both levels at the RTL freeze (``make check-outline``), and the layout is
built in exactly that outline. At ``LQ_DEPTH`` = 51 they measure 18,639 um2,
which gives the outline below. The die adds 3.456 um east and west and
2.160 um north and south, the notch's edges included, and is drawn as that
polygon.

=========================  ===============================================
Item                       Size
=========================  ===============================================
Die (bounding box)         262.656 x 159.840 um (1.643:1)
Core box                   255.744 x 155.520 um
Notch                      east of x = 127.872 um and north of
                           y = 77.760 um in core coordinates
Core area                  29,830 um2 (62.5% starting utilization)
=========================  ===============================================

Scan twins, port and repair buffers and the clock trees then raise the
rows' use to about 77% at routing.

Regions
-------

The regions are placed as below, in core coordinates. Only the clamps are
fenced, so that every partition output is clamped within a few microns of
its pin. The other regions guide placement, because a fence would close them
to every other cell.

=============  =====================================  ==============================================
Region         Place (um)                             Contents
=============  =====================================  ==============================================
``rob_upper``  x 0 to 27.648, y 34.560 to 155.520     Partition on VDD_SW with its own grid, about
                                                      8,000 cells at 54% of its core, and eight
                                                      payload macros
Control        x 0 to 27.648, y 0 to 34.560           ``ctl_regs``, ``power_ctl``, reset and
                                                      request synchronizers
Clamps         x 27.648 to 34.560,                    ``iso_clamp``, 406 clamps along the
(fenced)       y 77.760 to 155.520                    partition's pins
ROB            x 34.560 to 127.872,                   Dispatch, lower status, commit, row PC, fault
               y 77.760 to 155.520                    log, eight payload and two fault-log macros
LSQ            x 27.648 to 255.744, y 0 to 77.760     LQ and SQ, forwarding, store data, drain,
                                                      ``mbist``, six store-data macros
=============  =====================================  ==============================================

The partition is a narrow rectangle at the west end that reaches the north
edge, 120.96 um high, the least height on the grid that holds three VDD_SW
bump pads at the 50 um pitch and leaves the control region about 960 um2 at
the south-west corner below it. The control region's nets leave east into
the LSQ region. With the control region above the partition instead, every
net between it and the rest of the top passed under the payload row past
the partition's corner, and the router circled there (run SR32). Its width
is set by routing rather than by its cells: the strip between its east
macro column and its 1,035 pins overflowed at 24.192 and 25.92 um (runs
UR27 to UR29), and routed clean at 27.648 um (UR32). The boundary between
the ROB and LSQ regions west of the notch lies at the notch's height,
y = 77.760 um, where the LSQ's share of the cells at ``LQ_DEPTH`` = 51 fills
its part as the ROB's fills its own. Region
utilization is measured on the placed top by
``scripts/region_utilization.py``.

Macros face the channel where the logic on their pins is placed. The eight
lower payload macros stand in a row under the north edge of the ROB region,
between the dispatch and commit pins and the commit logic, every one facing
west, the first 2.2 um east of the clamps' fence. The two fault-log macros stand at the
south-east corner of the ROB region, next to the LSQ whose faults they also
log. The six store-data macros stand on the south edge under the notch,
next to the pins of the load and store pipes, in two trios that face the
forwarding and drain logic between them. Inside the partition the eight
upper payload macros stand in two columns of four at its west edge, with
their pins facing east. The LQ and SQ broadcast buses run east to west in
the south half, and the writeback and completion buses cross them
northward.

Pins
----

The top's pins are placed by interface on the die edges below, in die
coordinates. Each count follows from the port list in the interface
specification. The capacity counts places at two-track spacing on the two
routing layers that cross the edge (M5 and M7 on a horizontal edge, M4 and
M6 on a vertical one).

=============  ======================================  ===============================  =====  ========
Edge           Span (um)                               Ports                            Pins   Capacity
=============  ======================================  ===============================  =====  ========
North          x 38.016 to 131.328 at y 159.840        ``disp_``, ``cmt_``              845    1,701
Notch          y 117.300 to 155.520 at x 134.784, and  ``wb_``                          96     1,933
               x 139.104 to 206.912 at y 82.080
South          x 31.104 to 259.200 at y 0              ``ld_``, ``st_``                 844    4,158
West           y 2.160 to 36.720 at x 0                clocks, resets, ``axi_``,        194    630
                                                       ``pwr_``, ``scan_``, ``test_``
=============  ======================================  ===============================  =====  ========

The west edge and the north edge beside the partition and the clamps'
fence carry no top pins, and the south edge under the control region
carries none either. The writeback ports are split between the notch's west edge, above the
fault-log macros, and its south edge.

The partition has 1,035 pins, 629 inputs and 406 outputs. The outputs are
the 24 status bits of the head row, 368 payload bits, eight BIST fail bits
and six scan outputs, and each passes one clamp. All pins face east on
64.8 um of its east edge, from y 51.84 um in its own coordinates to 4.32 um
short of its north-east corner. The range
holds 1,180 pins at two-track spacing on M4 and M6, so the pins fill 88% of
it.

Power grid
----------

The grid uses M1 and M2 rails and straps on M5 to M9, with signals up to M7.
M8 and M9 carry power alone, and the top's M7 straps are narrow and 10.8 um
apart, to leave tracks. Each rail is fed from bumps at a 50 um pitch, with the VSS
bumps halfway between those of VDD. VDD_SW bumps take the VDD sites over
``rob_upper``, three of them at x = 9 um, and VDD bumps the sites over the
rest. Each bump's pad of 16 um lies over its rail's straps, so the lattice
puts three VDD_SW pads on the partition, the first 1 um inside its west and
south edges, and its
columns stand at x = 9 um for VDD and VDD_SW and x = 34 um for VSS, where
the pads clear the notch and a VDD column stands 24 um from the east edge. The top's M6 and M8 straps are offset by the partition's height
above the core's origin, so that they run on the partition's own lines.
The partition has its own grid up to M7 with pins there, joined by the top's
VDD_SW straps on M8 and M9. It has five pairs of M5 straps, the fifth at
x = 24.6 um, so that the port buffers by its east edge reach a strap within
3 um. A sixth pair by the pins broke routing there. Its M7 straps stand
4.752 um apart, half the
step of its two macro columns, so that a pair lies over the middle of each
register file, and M6 straps every 2.7 um over the register files join
their own M5 straps to them. The grid over the partition and the ROB region is
designed for their power density (see `Static IR drop`_).

Test
====

Scan chains are stitched by location after global placement, within one
clock and one supply, with at most 1,000 flops each. There are 40 chains,
listed below.

=========  ===============  ==========  ==================================
Chains     Clock            Supply      Flops
=========  ===============  ==========  ==================================
0 to 5     ``core_clk``     VDD_SW      ``rob_upper``
6 to 7     ``ctl_clk``      VDD         ``ctl_regs``
8 to 39    ``core_clk``     VDD         the rest of the top
=========  ===============  ==========  ==================================

Before stitching, ``scan_out`` is tied low in the RTL and the chain flops are
inserted by the flow. Clock gates take ``test_mode`` on their test enable.
The partition's chains pass clamps that are open in test.

``mbist`` runs a March C- test on every macro in parallel through the
wrappers' own ports, over 128 addresses. A wrapper ignores an address beyond
its macro's depth, so the smaller macros do not alias. A run is started and
read back over AXI4-Lite and is accepted only while the block is idle (ROB,
LQ and SQ empty and no drain pending, the fault log cleared and no power
sequence running). Dispatch, the fault-log engine and the power sequences
are held off while it runs. Each March element takes two cycles an address,
so a run takes about 1,550 cycles. The upper eight macros are reported as
not run while VDD_SW is off. BIST is shown in simulation on the final
netlist.

March C- writes every word, so a run leaves every fault record at zero. The
disable bits are kept, and an entry disabled as intermittent before the run
is then lifted only by a register write, because its record no longer says
intermittent.

Budgets
=======

The figures in this section are derived for the plan. Each is replaced by
its measured value in the run records as the flow reaches it.

Cells and load-queue depth
--------------------------

At ``LQ_DEPTH`` = 51 the top synthesizes to 96,708 cells (run record
"Load-queue depth from trial synthesis", section 6) and ``rob_upper`` to
about 8,200. Placement adds about 18%, which gives about 114,000 placed
cells at the top and 9,700 in ``rob_upper``. The unit estimates of the plan
added up to about 82,500 synthesized cells, 75,000 of them in the top, and
trial synthesis replaced them as described below.

The locked ``cells`` of each level (top 100,000, ``rob_upper`` 12,000) is
its planned size, and sign-off's size check holds the synthesized netlist to
1.5 times it. It is therefore not a ceiling of 100,000 synthesized cells.
The bound that binds the top is the 110,000 synthesized cells that sign-off
fits on one level on this machine.

Trial synthesis so far gives 8,196 cells for ``rob_upper`` and about 29,900
for the four ROB units of the top, against 7,500 and 26,000 estimated. The
partition placed at 9,230 cells while the group PCs of rows 32 to 63 were
still inside it. The first trial of the whole top, at ``LQ_DEPTH`` = 36,
counts about 82,000 cells with scan twins and repair buffers.

``LQ_DEPTH`` may lie between 30 and 96 and is planned at 72. The LQ and SQ
units scale with it at about 440 cells for each LQ entry and its two thirds
of an SQ entry, so the total ranges from about 64,000 cells at 30 to about
93,000 at 96. The depth is set after the first synthesis to come nearest
85,000 placed cells, within the range where the sustained run still commits
eight a cycle.

Trial synthesis by depth (run record "Load-queue depth from trial synthesis",
section 2) moves these figures. Each LQ entry with its two thirds of an SQ
entry costs about 1,000 synthesized cells, not 440, and placement adds about
18%. The top synthesizes to 75,873 cells at 30, 81,995 at 36 and 118,479 at
72, and ``rob_upper`` to about 8,200 at any depth. Every allowed depth
therefore lies above 85,000 placed cells, and the depth is the smallest at
which the sustained run reads 8.0.

``LQ_DEPTH`` is 51 and ``SQ_DEPTH`` 34, the smallest depth that sustains
eight a cycle (next section). The top synthesizes to 96,708 cells there,
within the 110,000 that sign-off fits on one level. The RTL's default depth
is 51.

The planned size is therefore corrected from about 85,000 placed cells to
100,000 synthesized cells at the top and 12,000 in ``rob_upper``, the
``cells`` of the locked limits. Synthesis may exceed it by half, and the
final build stays below it at both levels (99,920 and 7,946 cells by
sign-off's count, runs shehnai_rob_7 and rob_upper_11). The placed count is
not planned, because layout adds about 30% to the synthesized cells. The
final layouts SR50 and UR35 place the cells below, counted by kind by
``make report-cells``.

==========================================  ===========  ===========  ===========
Kind                                        Top          rob_upper    Both
==========================================  ===========  ===========  ===========
Logic, flops and clock gates of synthesis   94,462       7,681        102,143
Buffers and remapped logic of layout        23,845       3,061        26,906
Tie cells                                   920          368          1,288
Placed, without taps and fill               119,227      11,110       130,337
==========================================  ===========  ===========  ===========

The layout's share is mostly repair buffers and inverters (13,861 at both
levels), hold buffers (6,247), port buffers (2,973), logic remapped by
timing repair (2,370) and the clock trees (1,455).

Depth for eight a cycle
-----------------------

The sustained workload dispatches and commits eight micro-ops a cycle, three
of them loads and two stores, with the load and store pipes of the
testbench. An LQ entry is held from acceptance until its load commits, and
an SQ entry until its store has drained. The residence of each, from the
cycle in which its group is accepted to the first cycle in which the entry
can be accepted again, follows from the pipeline stages above with the
testbench's timing and the cache taking every drain at once. It is listed
below.

=====  ========================================  ========================================
Cycle  Load                                      Store
=====  ========================================  ========================================
0      Group accepted, entry taken               Group accepted, entry taken
1      Issued on ``ld_valid``                    Issued on ``st_valid``
6                                                Complete bit set at the end
7      Forwarding result
8      ``ld_done_valid``
9      Complete bit set at the end
10     Row retires                               Row retires with its loads
11     ``cmt_valid``, entry freed at the end     ``cmt_valid``, drain reads the data
12     Entry offered and taken again             Data checked, pair loaded at the end
13                                               Store taken by the cache, entry freed
                                                 at the end
14                                               Entry offered and taken again
=====  ========================================  ========================================

The LQ residence is therefore 12 cycles and the SQ residence 14. In a cycle
in which a group is offered, the entries of the groups accepted in the
residence less one cycles before it are held, and eight more must be free
for the offered group, which can hold eight loads or stores. A queue with
residence ``R`` that takes ``n`` entries a group thus needs
``n (R - 1) + 8`` entries. The LQ needs 3 x 11 + 8 = 41 and the SQ
2 x 13 + 8 = 34, so the SQ binds and ``LQ_DEPTH`` must be 51 or more
(``SQ_DEPTH = 2 * 51 / 3 = 34``). Load pipes one cycle faster would need 48,
and slower pipes outside the block need more.

The sustained run was built at several depths, with only the default depth
changed in a copy, at commit 10b01ab and at 6079ec5, after the drain and
free-count changes. The results are below (run record "Load-queue depth from
trial synthesis", section 6).

========  ========  ================  ================
LQ_DEPTH  SQ_DEPTH  commit_per_cycle  commit_per_cycle
                    at 10b01ab        at 6079ec5
========  ========  ================  ================
36        24        4.8               5.2
48        32        not run           7.4
50        33        not run           7.4
51        34        not run           8.0
54        36        6.5               8.0
60        40        8.0               8.0
64        42        6.2               8.0
68        45        6.9               not run
72        48        8.0               8.0
========  ========  ================  ================

At 10b01ab the drain walked the padding entries of an SQ whose depth is not
a whole number of blocks of eight, one cycle each at every lap, which made
the rate at 54, 64 and 68 fall below that at 60 and 72. At 51 the SQ has no
entry to spare, so a cycle in which a drain port is held in the steady state
costs a group.

A disabled SQ entry takes one entry from the 34 that the rate needs, so at
51 each disabled SQ entry costs the rate as one entry less of depth would.
The sustained run with SQ entries disabled before it starts gives the rates
below.

========  =========================  ================
LQ_DEPTH  SQ entries disabled        commit_per_cycle
========  =========================  ================
51        none                       8.0
51        5                          7.4
51        5 and 9                    7.4
51        5 and 6                    6.7
72        5                          8.0
72        5 and 9                    8.0
72        5 and 6                    7.7
========  =========================  ================

The ROB holds about eleven rows at this rate, and needs two more free for
the offer, well within the 32 rows of the half window.

Commit loop budget
------------------

A cycle of 833.3 ps leaves about 660 ps for logic and wire after the setup
uncertainty (25 ps), the clock-to-output delay (about 95 ps) and the setup
time (about 20 ps) of the kit's slow-corner flop, and a 5% OCV derate. The
commit loop is planned at 550 ps of logic and wire in three segments, which
set the partition's port budgets. They are listed below.

================================================================  =======  ==========
Segment                                                           Planned  Budget
================================================================  =======  ==========
Head register to the partition's row-select pins (fanout, 90 um)  130 ps   230 ps in
Row select of the head row's status in the partition, pin to pin  170 ps   223 ps
Status pins through the clamps and 90 um of wire, retire count,   250 ps   355 ps out
head advance and freed-row register
Total                                                             550 ps   808 ps
================================================================  =======  ==========

The budgets share the cycle less its uncertainty in proportion to the planned
segments, so each keeps the same part of the spare time. The loop keeps about
110 ps over the plan, about four gate delays at the slow corner (a fanout of
four is about 30 ps there). The first placement of the partition met its share
with 203 ps from pin to pin, 20 ps of slack, on ideal clocks. In the top's
placement S8 (run record "shehnai_rob placement"), with the clamps kept out of
timing repair, the whole loop through the partition misses by 5 ps, also on
ideal clocks. The loop is the design's first timing risk.

Forwarding search
-----------------

The six forwarding cycles carry the work listed under `Forwarding`_ in the
pipelines. The compare and the age select are each planned at about 600 ps,
which leaves about 60 ps of the 660 ps. The compare drives one 37-bit address
and one mask per load pipe to all ``SQ_DEPTH`` entries, about 100 um across
the LSQ region. The age select picks the youngest of up to 48 matches older
than the load. The macro read is 218 ps typical plus a 10% derate for the
missing slow timing, 240 ps, which leaves the rest of its cycle for wire to
the merge register. The first and last cycles hold the port budgets below.

Port budgets
------------

Each interface has an input and output delay counted from the mean clock
arrival at the registers, at an abutting receiver. The time left inside the
block is listed below, from the cycle less the setup uncertainty and the
flop's setup time or clock-to-output delay.

==============  ==========  ===========  ============  ============
Ports           Clock       Outside      Inside, in    Inside, out
==============  ==========  ===========  ============  ============
disp\_, cmt\_   core_clk    330 ps       458 ps        383 ps
wb\_            core_clk    375 ps       413 ps        338 ps
ld\_, st\_      core_clk    415 ps       373 ps        298 ps
axi\_           ctl_clk     750 ps       872 ps        797 ps
==============  ==========  ===========  ============  ============

Every input is registered at the port and every output comes from a register,
so these times hold only wire and buffering.

The AXI4-Lite figures hold only for ``ctl_clk`` registers. Because the two
clocks are timed as synchronous at the core period, a ``core_clk`` register
launching at a core edge between two ``ctl_clk`` edges leaves an AXI output
1,666.7 - 833.3 - 750 - 25 = 58 ps, less than a flop's own delay, and an AXI
input captured by a ``core_clk`` register has 38 ps. Every AXI4-Lite input
is therefore captured, and every AXI4-Lite output driven, by ``ctl_clk``
registers, with core-domain conditions such as the core reset brought
through a ``ctl_clk`` register first.

Static IR drop
--------------

The limit is a static drop under 3% of each rail at 1.25 times the peak
workload (full window, eight-wide dispatch and commit, three loads and two
stores a cycle). Drop scales with current, so each rail must stay under
2.4% at the peak workload itself, 15.1 mV at 0.63 V. The macros are counted
at 1.0 mW for each 32x46, 1.5 mW for each 64x64 and 2.0 mW for each 128x64,
29 mW in all, of which 8 mW is in ``rob_upper``.

The drops of the two levels add on VDD_SW, from the bumps through the top's
VDD_SW straps into the partition's own grid. The 2.4% is therefore split
between them as below.

===========  ====================  ===================  =============
Level        VDD                   VDD_SW               Limit
===========  ====================  ===================  =============
Top          1.9% (12.0 mV)        1.9% (12.0 mV)       1.9%
rob_upper    none                  0.5% (3.15 mV)       0.5%
Sum          1.9%                  2.4%                 2.4%
===========  ====================  ===================  =============

The block draws about 45 to 65 mW. ``rob_upper`` and the ROB region reach
about 3.7 W/mm2, about twice the density at which a stock-style grid in this
kit was seen to drop 1.3 to 2.7%, so the grid over them is designed for that
density from the first placed trial. The split may move after the first
placed IR analysis, and its sum stays 2.4%.

The project's own estimate (``scripts/ir_estimate.py``) solves a placed
grid as a resistor network, with cells drawing a share of the planned power
by area and the macros their stated figures. On the partition's trial
placement, fed at its M7 pins as the top joins it, it gives 0.22% on VDD_SW
and 0.24% on VSS against the partition's 0.5%. On the first placement of
the top, at the plan's 65 mW, it gives the results below. They are
estimates ahead of sign-off's analysis on the routed layout.

======  ==========  =========  ==========================================
Rail    Worst       Mean       Limit
======  ==========  =========  ==========================================
VDD     2.42%       0.88%      1.9% (top), 2.4% for the rail
VDD_SW  0.72%       0.44%      1.9% (top's part), 2.4% with the partition
VSS     1.69%       0.89%      1.9% (top)
======  ==========  =========  ==========================================

VDD misses the top's share, and also the whole rail's 2.4%, which has no
partition part to add. A later placement, with the register files drawn
through their own supply stripes, reads 2.66%. About 1.9 points of it lie in the spread over M8 and
M9 from the bumps to the north strip of the ROB region, where the nearest
VDD bumps sit 45 um below the north edge and the eight payload macros line
the edge. The M8 and M9 straps over the ROB region must be made denser or
wider there, as planned for its density. Moving the split between the levels
would not help VDD, since the partition draws only from VDD_SW.

Sign-off's own analysis of the routed partition reads 3.79% on VDD_SW and
3.82% on VSS against 0.5%. It takes each register file's clock-pin energy
from the kit's Liberty (about 5.6 mW each at the workload) and adds the
1.0 mW that the requirements count, so the eight macros draw 60.5 of the
partition's 64 mW. With 1.0 mW each, as this specification counts them,
the project's estimate reads 0.70%, also above 0.5%, worst on a macro's
own M4 supply stripes. Both stand as misses. On the final partition UR33,
whose register files have M6 straps of their own and a pair of M7 straps
over their middle, sign-off reads 0.80% on VDD_SW and 0.92% on VSS with the
same count (rob_upper_11), and the project's estimate at the
specification's power 0.13% on both. On the final top SR39 sign-off reads
5.71% on VDD, 8.36% on VSS and 1.02% on VDD_SW (shehnai_rob_7), and the
estimate 1.38%, 1.47% and 0.27%. Summed over both levels at 1.25 times the
workload the estimates give 1.73%, 0.50% and 2.00% on VDD, VDD_SW and VSS
against 3% (``make check-ir-sum-estimate``).

Other limits
------------

Setup is held at SS with 5% OCV and 25 ps uncertainty, and hold at SS and FF
with 8 ps. Signals route up to M7. SLVT cells stay at or below 35% of all
cells.

The first placement of the top, with ideal clocks, misses setup by 210 ps on
``core_clk`` in the SQ's search for the next offered entries (170 ps from a
netlist synthesized at high effort), and by 135 ps on ``ctl_clk`` on the
AXI4-Lite readies that ``core_clk`` registers launched, which the port
budgets above forbid. The readies have since moved to ``ctl_clk`` registers
and the fault log's age test to a stage of its own, and neither has been
timed again. The misses stand as known until a placement shows them closed.

Verification
============

The testbench is self-checking and is written from this specification. It
drives the top with the partition in place and checks every commit, every
forwarded load and every drain against the reference model. Its sustained
run drives eight micro-ops a cycle with three loads and two stores, and
prints ``commit_per_cycle`` over a fixed steady-state window, which must
read 8.0. The project's own scripts cover the clamp check on the top
netlist, a four-state simulation with VDD_SW off, scan shift through every
chain, flat timing across both levels, the utilization of the L-shaped core,
the SLVT share and the IR split.

Model checking
==============

The LSQ ordering, forwarding and drain rules were model-checked in Murphi
before the LSQ RTL was written, at the smallest size at which requests
collide. Two models exist. The message model (``lsq_messages.m``) treats each
load and store as a sequence of messages per entry that arrive in any order,
with a search atomic and an unexpected message counted as an error. The
pipeline model (``lsq_pipeline.m``) follows the forwarding, store and drain
pipelines cycle by cycle with the LQ and SQ tables, the store-data macros and
only the stalls and bypasses stated in this specification. Both check
ownership of entries, the data that each load returns, store order at the
cache, and deadlock. ``make model`` runs them outside CI, and a verifier that
reports an error, crashes or runs past five minutes fails. In the pipeline
model the drain reads its data in the cycle in which the LSQ sees the
commit, as the RTL does.

The runs are listed below. The message model's runs took four threads on
this machine, and found the same states again with two. The pipeline
model's runs, after the drain's read moved to the cycle in which the LSQ
sees the commit, took two threads and stayed within the five minutes.

=====================  =================================================  ===========  ==========  ==========================
Run                    Size                                               States       Time        Result
=====================  =================================================  ===========  ==========  ==========================
``lsq_messages``       2 LQ and 2 SQ entries, 4 live micro-ops            10,638,290   60 to 65 s  No error, no deadlock
``lsq_messages_live``  The same with 3 live micro-ops                     361,102      8 to 10 s   Queues can always empty
``lsq_pipeline``       2 LQ and 2 SQ entries, 2 load pipes, 1 store       21,854,492   215 s       No error, no deadlock
                       pipe, 2 drain ports, 4 live micro-ops
``lsq_pipeline_live``  The same with 3 live micro-ops                     1,027,460    46 s        Queues can always empty
=====================  =================================================  ===========  ==========  ==========================

The liveness property (from every reachable state the queues can be emptied)
runs past five minutes with four live micro-ops, so it is checked with three.
Eleven copies of the models, each with one deliberate fault, were all
refuted (``make model-seeded``), so the clean results are not vacuous, and
were all refuted again on the changed pipeline model.

Model findings
--------------

The models fixed the rules below, which this specification states in its
pipeline sections.

* A load at the port in cycle ``a`` and an older store at the port in cycle
  ``s`` on one address meet exactly once: the load sees the store when
  ``a >= s + 1`` and the store marks the load when ``a <= s``. This needs the
  SQ write one cycle ahead of the LQ compare and the LQ write at the end of
  the load's first cycle. A store compare in its SQ-write cycle, or an LQ
  write one cycle later, leaves a gap at ``a = s``.
* Forwarding selects the youngest older store whose mask overlaps the load,
  committed but undrained stores included. It hits only where that store
  covers every byte, and replays otherwise, with no merge of two stores or of
  store and cache data.
* A store marks only the oldest younger executed overlapping load, and its
  complete bit is set at the same edge as that mark. A replayed load stays
  executed and can be marked, which costs only a needless flush.
* A drain may take a macro that a forwarding load samples at the same edge,
  and the load must then replay rather than keep the word it reads.
* The forwarding macro read must follow the compare by no more than the
  present two cycles. A drained SQ entry can be reallocated and rewritten
  soon after, and one more stage would let a load read the new store's data.
  The RTL keeps two edges of margin here where the model's fastest
  allocation keeps one.
* The age select must use the load's own SQ position, recorded at
  allocation, and not the SQ head, which can move between compare and
  select when the selected store drains.
* No micro-op of a flushed group may complete, mark or write an entry that a
  group dispatched after the flush owns (see `Exceptions and flush`_).

The writer of the models had to decide three rules at the interface, which
this specification takes:

* While both drain ports are valid, port 1 transfers only in a cycle in which
  port 0 also transfers, so that two stores to one address reach the cache in
  order.
* A load that returns neither hit nor replay must read cache data that holds
  every store taken on a drain port in the cycle of the load's issue or
  earlier. A store taken later was still in the SQ at the load's compare.
* After a flush the LSQ's own stages may still hold micro-ops of the flushed
  groups, which the core cannot see. The model closes this by holding
  ``disp_ready`` low until those stages are empty. The RTL closes it by
  dropping every LQ and SQ write and every completion at an entry that is not
  valid, while no entry can be allocated before the second cycle after
  ``cmt_flush_done`` is seen. The specification requires the outcome, not
  either mechanism.

Counterexamples
---------------

Each fault that the models refuted left a counterexample, which becomes a
testbench case with the outcome stated below and a mutant that the bench
must kill. S is a store and L a load on one address, in program order as
written.

======  ==============================================================  ======================================
Case    Timing                                                          Correct outcome
======  ==============================================================  ======================================
P1, M1  S0 issues after the younger L0 has forwarded from an older S1,  S0 and L0's mark land at one edge, S0
        and S0's search marks L0                                        retires alone and L0 flushes
P2      S0 and the younger L0 issue in the same cycle                   L0 misses and is marked. With L0
                                                                        issued 1 or 2 cycles earlier it is
                                                                        marked, 1 or 2 cycles later it
                                                                        forwards
P3      L1 forwards from S1 while the younger S0 issues in L1's issue   S0 marks L1
        cycle
P4      A store and a load issue in the cycle of ``cmt_exc_valid`` and  No completion, mark or entry write
        the cycle before, and ``cmt_flush_done`` follows a cycle later  reaches a micro-op dispatched after
                                                                        the flush
P5      Two drains of store pipe 0 read while all three load pipes      Two loads replay, the third and both
        forward from store pipe 0                                       drains are correct
P6      L1 matches committed S0, S0 drains in that cycle, and its       L1 returns S0's data
        entry is reallocated to a new store at the earliest
M2      S is older than L1 and L2, both executed with stale data        Only L1 (the older) is marked
M3      A load result arrives after its LQ entry was flushed            The result is dropped
M4      Two committed stores to one address, port 0 held and port 1     No transfer on port 1
        ready
M5      L issues right after its older S commits, drain held off        L hits S
======  ==============================================================  ======================================

The testbench's ``forwarding`` test covers M1, P2 (a load from four cycles
before to four cycles after its older store), M5 (a hit on a committed store
while the drain is held) and the youngest-store rule, and carries P1, P3,
P4, P5 and M2 with the outcomes above. Its ``flush`` test sends late
completions after a flush as in M3. P6 and M4 are planned as bench cases.
Both tests passed once against commit a0788e1 at the default depth, with
seed 1 in a two-state build, and no run of them is in the run records yet.

What the models leave out
-------------------------

Both models leave out the third load pipe and the second store pipe (so
store pipes never interact and each store has one set of macros), disabled
entries, parity faults and the fault log, ROB rows and groups (commit takes
up to two micro-ops), the LQ and SQ age encoding (the models keep a
program-order list), real widths and more than two byte lanes, and a load
completion later than the earliest cycle. The message model has one 8-byte
granule, with disjoint masks standing for other addresses. The pipeline model
has full masks, so its replays come from drains alone, and allocates a freed
entry at the earliest cycle, which is the hardest case for reuse. Neither
model holds the free-entry counters, their reload or the drain's position
and lap, whose faults the testbench found over many seeds.

Risks
=====

The commit loop crosses the block and has the least margin of the one-cycle
paths. The SQ compare and age select for three pipes may not fit two stages.
The broadcast buses and the writeback buses compete for tracks next to the
notch. The partition's pin count sets the length of its east edge. The SQ
rather than the LQ sets the smallest depth that sustains eight a cycle, and
at that depth it has no entry to spare. The commit reaches the drain's
store-data read address in one cycle, across the block. Cells came out
larger than estimated, so the outline grew by a quarter.
