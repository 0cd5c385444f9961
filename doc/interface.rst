..
   ===========================================================================
   interface.rst   Ports and registers of Shehnai-ROB
   ===========================================================================

========================================
Shehnai-ROB ports and registers
========================================

.. sectnum::
   :suffix: .

Conventions
===========

Every signal is active high unless its name ends in ``_n``. A cycle is a
cycle of ``core_clk`` unless a port is on ``ctl_clk``. A transfer takes place
at the rising edge that ends the cycle in which its qualifying signals are
high. Per-item fields are packed flat, item ``k`` at bits
``[W*k + W-1 : W*k]`` for a field of width ``W``. A ROB index is
``{row[5:0], slot[2:0]}``.

The budget of a port is its input or output delay outside the block, counted
from the mean clock arrival at the registers, at an abutting receiver. Every
output is driven from a register or from a gate of registers, and no path
runs from an input to an output without passing a register. The reset pins
are the one exception, since they also gate their domain's handshake
outputs (`Resets`_).

Clocks and resets
=================

The clock and reset ports are on the west edge and are listed below.

==============  ===  ====  =======================================================
Port            Dir  Bits  Meaning
==============  ===  ====  =======================================================
``core_clk``    in   1     Core clock, 833.333 ps
``ctl_clk``     in   1     AXI4-Lite clock, 1,666.667 ps, divided from
                           ``core_clk`` by the chip with its rising edges on
                           ``core_clk`` rising edges
``core_rst_n``  in   1     Core reset, active low and asynchronous at the pin,
                           asserted and released on ``core_clk`` through a
                           two-stage synchronizer
``ctl_rst_n``   in   1     Control reset, active low and asynchronous at the
                           pin, asserted and released on ``ctl_clk`` through
                           a two-stage synchronizer
==============  ===  ====  =======================================================

In scan shift both clocks run at 10 ns. The effect of each reset is given in
`Resets`_.

Dispatch
========

Rename sends a group of up to eight micro-ops over a valid/ready link on the
north edge. The ports are on ``core_clk`` with a budget of 330 ps and are
listed below.

======================  ===  ====  ===================================================
Port                    Dir  Bits  Meaning
======================  ===  ====  ===================================================
``disp_valid``          in   1     A group is offered
``disp_ready``          out  1     The block accepts a group this cycle
``disp_pc``             in   48    Group PC
``disp_uop_valid``      in   8     Valid micro-ops, contiguous from bit 0
``disp_dst_tag``        in   64    Destination tag, 8 bits a slot
``disp_prev_tag``       in   64    Previous destination tag, 8 bits a slot
``disp_arch_dst``       in   48    Architectural destination, 6 bits a slot
``disp_has_dst``        in   8     Micro-op writes a destination
``disp_next_offset``    in   96    Offset of the next micro-op from the group PC,
                                   12 bits a slot
``disp_exc_code``       in   40    Exception found before dispatch, 5 bits a slot
                                   (nonzero: allocated complete with that exception)
``disp_is_load``        in   8     Micro-op takes an LQ entry
``disp_is_store``       in   8     Micro-op takes an SQ entry
``disp_rob_idx``        out  72    ROB index that the k-th micro-op of the next
                                   group takes, 9 bits a slot
``disp_lq_idx``         out  56    LQ index that the k-th load of the next group
                                   takes, 7 bits a load
``disp_sq_idx``         out  48    SQ index that the k-th store of the next group
                                   takes, 6 bits a store
======================  ===  ====  ===================================================

A group is accepted at an edge where ``disp_valid`` and ``disp_ready`` are
both high. While ``disp_valid`` is high and ``disp_ready`` low, rename holds
the group unchanged. The offered indices are driven from registers and are
valid in every cycle in which ``disp_ready`` is high. They belong to the
group accepted in that cycle, and the indices of the following group appear
in the next cycle in which ``disp_ready`` is high. A micro-op that is neither
a load nor a store ignores its LQ and SQ indices, and the k-th load takes
``disp_lq_idx`` slot k whatever its position in the group.

``disp_ready`` can stay high in consecutive cycles, so a group can be accepted
every cycle. It is low in the cycle after a group that spilled into a second
row, for at least one cycle starting within two cycles after any disable bit of
the ROB, LQ or SQ changes, while BIST runs, and in the cycle in which
``cmt_exc_valid`` is high. It then stays low until ``cmt_flush_done`` has been
seen high, and can rise in the following cycle at the earliest. Its other
conditions are given in the specification (Pipelines, Dispatch and allocation).

The micro-ops of a group accepted in cycle ``N`` become valid in the ROB at
the end of cycle ``N + 1``. A set port may name them from cycle ``N + 1``
on. A set presented in cycle ``N`` itself lands on the same edge as the
allocation, which overwrites it, so it is lost.

After a flush, the ROB offers the row at which allocation stopped, the LQ
continues from its allocation pointer, and the SQ moves its allocation
pointer back to just after the youngest store kept (committed and not yet
drained), or to the drain position when none is kept. Where allocation
skipped entries after that store, the pointer stops past them, because the
drain position steps over them and the pointer goes back no further than
the drain position.

A micro-op with a nonzero ``disp_exc_code`` is allocated complete with its
exception bit set and carries its code to commit. ``disp_has_dst`` low means
that ``disp_dst_tag``, ``disp_prev_tag`` and ``disp_arch_dst`` of that slot
are passed to commit unchanged but are not used by the block.

Commit
======

Commit reports retired micro-ops and exceptions to rename on the north edge.
The ports are on ``core_clk`` with a budget of 330 ps, and every output is
driven from a register. They are listed below.

======================  ===  ====  ===================================================
Port                    Dir  Bits  Meaning
======================  ===  ====  ===================================================
``cmt_valid``           out  8     Slots of row ``cmt_row`` retired this cycle
``cmt_row``             out  6     Row of the retired slots
``cmt_dst_tag``         out  64    Destination tag of each retired slot
``cmt_prev_tag``        out  64    Previous destination tag, freed by rename
``cmt_arch_dst``        out  48    Architectural destination
``cmt_has_dst``         out  8     Retired micro-op writes a destination
``cmt_exc_valid``       out  1     One-cycle pulse: precise exception and flush
``cmt_exc_code``        out  5     Exception code (30 ordering, 31 entry fault,
                                   other values from dispatch or writeback)
``cmt_exc_rob_idx``     out  9     ROB index of the excepting micro-op
``cmt_exc_record``      out  10    Fault record index, zero unless the code is 31
``cmt_exc_class``       out  2     1 transient, 2 intermittent, 3 permanent, zero
                                   unless the code is 31
``cmt_restart_pc``      out  48    PC of the excepting micro-op
``cmt_uncorrectable``   out  1     A committed store had a parity error, held
                                   until core reset
``cmt_flush_done``      in   1     Every pipe has cancelled or finished the
                                   micro-ops removed by the last flush
======================  ===  ====  ===================================================

``cmt_valid`` holds one bit for each slot of ``cmt_row`` that retires in the
cycle. The bits may have gaps where slots were skipped by allocation. The
fields of a slot are meaningful only where its ``cmt_valid`` bit is high.
Up to eight micro-ops retire a cycle, all from one row, in slot order.

A micro-op accepted in cycle ``N`` appears on ``cmt_valid`` in cycle
``N + 5`` at the earliest, and a completion presented in cycle ``t`` lets it
appear in cycle ``t + 3`` at the earliest.

``cmt_exc_valid`` is high for one cycle, and the excepting micro-op and every
younger one are removed. The older slots of its row have been reported on
``cmt_valid`` in an earlier cycle, and ``cmt_valid`` is low from then until
the cycle after ``cmt_exc_valid``. The exception is raised three cycles after
commit stops at the micro-op, or, for code 31, two cycles after the fault log
has classified the fault. The exception fields are valid only in the cycle of
``cmt_exc_valid``. ``cmt_exc_code`` is 31 for a payload parity error, else
the code of the last exception set on the micro-op by a set port among the
sets that land before commit stops at it, else its dispatch code. A set that
lands at the end of that cycle or later does not change the code.

``cmt_flush_done`` is sampled from the cycle after ``cmt_exc_valid``, and a
high level in or before that cycle is ignored. Rename may hold it high for
one cycle or longer.

Writeback
=========

Six writeback ports complete micro-ops, optionally with an exception. They
sit on the notch edges, on ``core_clk`` with a budget of 375 ps, and are
listed below. Port ``p`` uses bit ``p`` and slot ``p`` of each vector.

=================  ===  ====  ===========================================
Port               Dir  Bits  Meaning
=================  ===  ====  ===========================================
``wb_valid``       in   6     Port carries a completion
``wb_rob_idx``     in   54    ROB index, 9 bits a port
``wb_exc``         in   6     Micro-op raised an exception
``wb_exc_code``    in   30    Exception code, 5 bits a port (valid with
                              ``wb_exc``)
=================  ===  ====  ===========================================

A completion is taken in every cycle in which ``wb_valid`` is high. There is
no ready. A completion to an entry that is not valid has no effect. Each
micro-op must be completed exactly once over all writeback and load
completion ports. A micro-op with a nonzero ``disp_exc_code`` is allocated
complete and needs no completion. A completion presented in cycle ``t`` is
applied at the edge ending cycle ``t + 1`` in either half, and the entry can
retire in cycle ``t + 2`` at the earliest. The earliest completion for a
micro-op is in the cycle after its group was accepted.

A writeback exception code must be nonzero and must not be 30 or 31, which
the block raises itself.

Load pipes
==========

Three load pipes issue loads for forwarding and complete them. The ports are
on the south edge, on ``core_clk`` with a budget of 415 ps, and are listed
below. Pipe ``l`` uses bit ``l`` and slot ``l``.

=====================  ===  ====  ================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ================================================
``ld_valid``           in   3     A load issues on the pipe
``ld_lq_idx``          in   21    LQ index of the load, 7 bits a pipe
``ld_addr``            in   111   Physical address bits 39:3, 37 bits a pipe
``ld_mask``            in   24    Byte mask within the 8-byte granule, 8 bits a
                                  pipe
``ld_fwd_valid``       out  3     Forwarding result of the load issued six cycles
                                  earlier
``ld_fwd_hit``         out  3     One older store covers every byte of the mask,
                                  and ``ld_fwd_data`` holds its bytes
``ld_fwd_replay``      out  3     Partial overlap with an older store, or the
                                  store-data macro was taken by a drain
``ld_fwd_data``        out  192   Forwarded data, 64 bits a pipe
``ld_done_valid``      in   3     Load completion
``ld_done_rob_idx``    in   27    ROB index of the completed load, 9 bits a pipe
=====================  ===  ====  ================================================

A load issued in cycle ``t`` returns ``ld_fwd_valid`` in cycle ``t + 6``.
Exactly one of hit, replay or neither is reported. A hit means that the
youngest older store overlapping the load covers every byte of its mask.
With neither, no older store overlaps the load and its data comes from the
cache. A replay is returned where the youngest older overlapping store
covers only part of the mask, where it was written again while the load read
it, where its entry or data fails parity, or where a drain took the macro.
``ld_fwd_data`` is zero outside the mask, and wholly zero unless the load
hits. A load that receives a replay is issued again by its pipe.

A load's address is in its LQ entry from cycle ``t + 2``, whatever the
result, and a store search can mark it from then on. A pipe issues at most
one load a cycle. A load issued for an LQ entry that is not valid, such as a
load of a flushed group issued before ``cmt_flush_done``, is not written into
the LQ and is never marked. Its result is still returned six cycles later,
but its hit, replay and data carry no meaning and must be ignored. A load or
store at its port in the cycle before ``cmt_exc_valid`` writes no LQ or SQ
entry either.

Between ``cmt_exc_valid`` and ``cmt_flush_done`` the pipes may still issue
and complete micro-ops of the flushed groups on any port. From the cycle in
which ``cmt_flush_done`` is high they must not, and such a micro-op then
never reaches an entry of a group dispatched after the flush.

``ld_done_valid`` completes a load in the same way as a writeback port
without an exception.

Store pipes and drain
=====================

Two store pipes write the address, mask and data of stores, and two drain
ports send committed stores to the cache. The ports are on the south edge,
on ``core_clk`` with a budget of 415 ps, and are listed below. Pipe ``s``
uses bit ``s`` and slot ``s``.

=====================  ===  ====  ================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ================================================
``st_valid``           in   2     A store executes on the pipe
``st_sq_idx``          in   12    SQ index of the store, 6 bits a pipe
``st_addr``            in   74    Physical address bits 39:3, 37 bits a pipe
``st_mask``            in   16    Byte mask, 8 bits a pipe
``st_data``            in   128   Store data, 64 bits a pipe, bytes outside the
                                  mask ignored
``st_drain_valid``     out  2     A committed store is offered to the cache
``st_drain_addr``      out  74    Its address, 37 bits a port
``st_drain_mask``      out  16    Its byte mask, 8 bits a port
``st_drain_data``      out  128   Its data, 64 bits a port
``st_drain_ready``     in   2     The cache takes the store this cycle
=====================  ===  ====  ================================================

A store is executed once, on either pipe. Its completion is internal. A
store presented in cycle ``t`` has its complete bit set at the end of cycle
``t + 5``, at the same edge as the exception bit of the oldest younger load
that its search marks, and never earlier. A store whose SQ entry is not
valid when it reaches its first stage, such as one of a flushed group, is
dropped there and takes no later stage. A store whose entry fails
parity is not completed and is reported as an entry fault.

The drain ports follow the valid/ready rule. Once ``st_drain_valid`` is high
on a port, the store and its fields stay unchanged until ``st_drain_ready``
is high on that port. The ports are loaded as a pair, port 0 with the oldest
committed store not yet drained and port 1 with the next one, and a new pair
is loaded only once neither port holds a store. Port 1 is therefore never
loaded without port 0, and a port whose store is taken stays low until the
next pair. While both ports are valid, a transfer on port 1 takes place only
in a cycle in which port 0 also transfers. ``st_drain_ready[1]`` high with
``st_drain_ready[0]`` low then moves nothing, and the cache must not take the
store on port 1. Where both stores are taken in one cycle and write the same
byte, port 1's store is the younger, and its byte must prevail. A store
committed in cycle ``c`` on ``cmt_valid`` is offered on a drain port in cycle
``c + 2`` at the earliest.

A load that returns neither hit nor replay must read cache data that holds
every store taken on a drain port in the cycle of the load's issue or
earlier. A store taken later was still in the SQ when the load compared.

Control port
============

The AXI4-Lite slave on the west edge gives access to the registers in
`Registers`_. It runs on ``ctl_clk`` with a budget of 750 ps, with a 12-bit
byte address and 32-bit data. Its ports are listed below.

==================  ===  ====  ==========================================
Port                Dir  Bits  Meaning
==================  ===  ====  ==========================================
``axi_awvalid``     in   1     Write address valid
``axi_awready``     out  1     Write address accepted
``axi_awaddr``      in   12    Write byte address
``axi_wvalid``      in   1     Write data valid
``axi_wready``      out  1     Write data accepted
``axi_wdata``       in   32    Write data
``axi_wstrb``       in   4     Byte strobes
``axi_bvalid``      out  1     Write response valid
``axi_bready``      in   1     Write response accepted
``axi_bresp``       out  2     Always 0 (OKAY)
``axi_arvalid``     in   1     Read address valid
``axi_arready``     out  1     Read address accepted
``axi_araddr``      in   12    Read byte address
``axi_rvalid``      out  1     Read data valid
``axi_rready``      in   1     Read data accepted
``axi_rdata``       out  32    Read data
``axi_rresp``       out  2     Always 0 (OKAY)
==================  ===  ====  ==========================================

The slave holds one write and one read at a time, and performs one access
at a time. When a write (address and data both held) and a read both wait,
they take turns, and the write goes first unless the last access was a
write. The write address and data may arrive in either order or together,
and each channel's ready stays low from acceptance until the response has
been taken. The response follows once the access has been performed. On an
idle port, an access to a register on ``ctl_clk`` is performed in the
``ctl_clk`` cycle after its acceptance and answered in the cycle after that.
``STATUS``, ``LAST_FAULT``, ``FAULT_COUNT``, ``TIMESTAMP``, the BIST results
and the disable words live on ``core_clk``, and an access to them, or a
write to ``CONTROL``, takes a level handshake with the core domain of a few
cycles, acting there exactly once. Address bits 1:0 are ignored. Only bytes
with their strobe high are written. A write to a read-only or unmapped
address is ignored and answered with OKAY, and a read of an unmapped address
returns zero.

Power handshake
===============

The chip's power controller cuts VDD_SW through a four-phase handshake on
the west edge. The two ports are asynchronous to both clocks and are listed
below.

===============  ===  ====  ========================================================
Port             Dir  Bits  Meaning
===============  ===  ====  ========================================================
``pwr_sw_req``   in   1     High asks for VDD_SW to be cut, low for it to be used.
                            Lowered only once VDD_SW is stable.
``pwr_sw_ack``   out  1     High once the partition is isolated and may lose power,
                            low once it is powered, reset and in use
===============  ===  ====  ========================================================

The power controller may cut VDD_SW only while both ``pwr_sw_req`` and
``pwr_sw_ack`` are high, and must keep it on while either is low. A change of
``pwr_sw_req`` must be held until ``pwr_sw_ack`` follows it. The request
passes a two-stage synchronizer. ``pwr_sw_ack`` rises ten cycles after the
upper rows are seen idle, which takes at least four cycles and lasts until
every upper micro-op has committed. While the allocation pointer lies in rows
32 to 63, they are seen idle only once the ROB is empty and no flush waits
for ``cmt_flush_done``. It falls 22 cycles after the controller sees the
request low, which is two to three cycles after the pin falls, so about 25
cycles after the pin. The steps are given in the specification (Power
intent and modes). ``pwr_sw_ack`` is driven from a register on ``core_clk``,
and ``core_rst_n`` holds it high from its assertion (`Resets`_).
Both paths are timed with a maximum delay.

Test
====

The test ports are on the west edge and are listed below.

==============  ===  ====  ==================================================
Port            Dir  Bits  Meaning
==============  ===  ====  ==================================================
``scan_en``     in   1     Scan shift
``test_mode``   in   1     Test mode: clock gates enabled, partition scan
                           outputs unclamped, resets taken from the pins
``scan_in``     in   40    Chain inputs
``scan_out``    out  40    Chain outputs
==============  ===  ====  ==================================================

Chains 0 to 5 lie in ``rob_upper`` on ``core_clk``, chains 6 and 7 on
``ctl_clk`` and chains 8 to 39 in the top on ``core_clk``. ``scan_en`` and
``test_mode`` are held low in functional operation.

Resets
======

Each reset acts on its own domain alone. While a domain is in reset, none of
its ports accepts a transfer and none of its outputs offers a new one. A
domain is in reset from the assertion of its reset pin until the second rising
edge of its clock after the pin is released.

Each pin is sampled by a two-stage synchronizer on its own clock, and the
domain's registers see only the synchronized reset, which changes just after
a rising edge. Counting the first rising edge that samples the pin low as
edge 1, the synchronized reset is high from edge 2 and the domain's
registers take their reset values at edge 3. Counting the first rising edge
that samples the pin high as edge 1, the synchronized reset falls after
edge 2, and edge 3 is the first at which the registers leave their reset
values. A pin that changes at a falling edge, as the testbench drives it, is
sampled at the next rising edge. A change within the setup and hold window
of the first stage may be sampled one edge later.

Through edges 1 to 3 of the assertion the pin itself holds its domain's
ports, so that the rule above holds from the pin's assertion. The pin and
the synchronized reset together hold the items listed below, from the
pin's assertion until the synchronized reset falls.

==============  ==================================================================
Pin             Held
==============  ==================================================================
``core_rst_n``  ``disp_valid``, ``wb_valid``, ``ld_valid``, ``ld_done_valid``
                and ``st_valid`` are ignored. ``disp_ready``, ``cmt_valid``,
                ``cmt_exc_valid``, ``cmt_uncorrectable``, ``ld_fwd_valid``,
                ``ld_fwd_hit``, ``ld_fwd_replay`` and ``st_drain_valid`` are
                low. ``pwr_sw_ack`` is high and the partition's clamps are
                closed.
``ctl_rst_n``   ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
                and ``axi_rvalid`` are low.
==============  ==================================================================

A pin must be sampled low at two rising edges at least, so that the
synchronized reset is high before the pin is released. An asynchronous
source holds it over three edges, because the first can miss it.

The effect of a core reset alone (``core_rst_n`` low, ``ctl_rst_n`` high) is
listed below. Edges are ``core_clk`` edges counted as above.

========================  ====================================================
Item                      State during and after core reset
========================  ====================================================
ROB, LQ, SQ               Empty from edge 3. Committed stores not yet drained
                          are lost.
``disp_ready``            Low until the fault log has written zero to all
                          256 words, 128 cycles after release
``cmt_*`` outputs         ``cmt_valid`` and ``cmt_exc_valid`` low,
                          ``cmt_uncorrectable`` low
``ld_fwd_valid``          Low. Loads issued in reset are dropped.
``st_drain_valid``        Low. Stores executed in reset are dropped.
Set ports                 Ignored
Fault records             Written to zero after release
Disable bits              Cleared at edge 3
Timestamp, LAST_FAULT,    Zero from edge 3
FAULT_COUNT
BIST results              Cleared and BIST stopped at edge 3
Power control             Isolated: the clamps close and ``pwr_sw_ack`` rises
                          at the pin's assertion. At edge 3 the partition
                          reset asserts and its clock stops, with the clamps
                          and ``pwr_sw_ack`` kept so. After release a low
                          request starts a power-up.
AXI4-Lite                 The readies fall at the first ``ctl_clk`` edge after
                          the pin asserts, because the pin reaches them
                          through a ``ctl_clk`` register. At later edges no
                          access starts and no new response is raised. A
                          transfer taken at that edge is held and performed
                          after the reset ends. A response already offered
                          stays until it is taken, as AXI requires. An
                          access that has not yet acted on the core domain
                          waits. One that has acted, at the latest at edge
                          2, acted there once and is answered, at the latest
                          after the reset ends. A disable write that acts at
                          edge 3 is overridden by the reset.
Registers on ctl_clk      Kept, injection included
========================  ====================================================

The effect of a control reset alone (``ctl_rst_n`` low, ``core_rst_n`` high)
is listed below. Edges are ``ctl_clk`` edges counted as above.

========================  ====================================================
Item                      State during and after control reset
========================  ====================================================
AXI4-Lite                 Idle. A transfer in progress is dropped without a
                          response, and the level handshake with the core
                          domain returns to idle. No ready or valid output is
                          high from the pin's assertion. An access whose
                          request to the core domain was raised at edge 1 or
                          earlier acts there exactly once, with its whole
                          address and data. On an idle port that is a write
                          whose address and data were both accepted before
                          edge 1. A later access never acts on the core
                          domain.
Registers on ctl_clk      Reset values at edge 3 (thresholds, sweep period,
                          tick divider, injection disarmed)
Core domain               Runs on, using the reset values of the thresholds
                          from edge 3. Disable bits, fault records and BIST
                          results are kept.
========================  ====================================================

After either reset ends, a transfer can be accepted in the first cycle in
which its ready is high. A group offered with ``disp_valid`` high during
reset is accepted only once ``disp_ready`` rises, 128 cycles or more after
the core reset ends. The AXI4-Lite readies rise at the first ``ctl_clk``
edge at which the control domain is out of reset and the registered core
reset has fallen, one ``ctl_clk`` edge after the core reset ends.

Collisions
==========

The outcome of every case in which two requests meet on one address or
resource in one cycle is listed below. Where the order is free, either
outcome is correct and a test must accept both.

.. list-table:: Collision outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two completions to one ROB entry
     - The complete bit is set once. A sender must not complete one micro-op
       twice.
   * - Two exceptions to one ROB entry
     - The exception bit is set. The code reported is that of the
       lowest-numbered writeback port, then store pipe 0's ordering mark,
       then store pipe 1's, then the LQ or SQ fault. A later exception on
       the same entry replaces an earlier one.
   * - A completion and the allocation of its entry
     - The allocation wins and the completion is lost. This happens only
       for a completion presented in the cycle of acceptance.
   * - A completion and a flush
     - The flush wins, and the completion has no effect. A completion for a
       flushed micro-op arriving later has no effect, because no row is
       allocated until ``cmt_flush_done``.
   * - A completion and the ordering mark on one load
     - Both bits are set, and the load raises code 30 at commit.
   * - An ordering mark and an LQ or SQ entry fault on one load
     - The order is free, and the load raises code 30 or code 31 at commit.
       When the fault set lands is not visible at the ports.
   * - Two store pipes mark loads in one cycle
     - Each sets the exception bit of its own oldest marked load. The oldest
       of all exceptions is kept in the exception location register.
   * - A store's completion and its ordering mark
     - Both land at the same edge, in either half.
   * - A mark or an LQ or SQ fault and a flush
     - The flush wins and the mark has no effect.
   * - A load's issue and a store's search on one address
     - A load at the port in cycle ``t`` is found by every store search of a
       store at the port in cycle ``t`` or later, and forwards from every
       store at the port in cycle ``t - 1`` or earlier.
   * - A drain and a forwarding read on one store-data macro
     - The drain takes the macro, and the load returns a replay.
   * - Two drains to one byte in one cycle
     - Port 1 holds the younger store, whose byte prevails.
   * - A fault classification and the sweep on one record word
     - They never overlap. The record engine finishes one word before it
       takes the next job. A waiting fault goes ahead of the sweep, which
       resumes at its next word.
   * - A fault from commit and a fault in a committed store
     - They are classified one after the other. When both wait they take
       turns.
   * - A register write and a classification on one disable bit
     - The classification wins, and the bit ends set. The other bits of the
       word take the written value.
   * - A register write and the sweep on one disable bit
     - The register write wins.
   * - A disable write and the allocation of that entry
     - The allocation uses the value before the write. The order is free.
   * - A group offered and a flush
     - ``disp_ready`` is low in the cycle of ``cmt_exc_valid``, so no group
       is accepted with a flush. A group accepted in the cycle before is
       removed by the flush.
   * - An injection and the write of its entry
     - An armed injection corrupts the first write of the entry that the core
       domain sees after the arm. A one-shot injection is applied once. A
       write of ``INJECT`` that arms again in the cycle in which a one-shot
       injection completes leaves it armed.
   * - A BIST start and traffic
     - The start is ignored unless the block is idle (ROB, LQ and SQ empty,
       no drain pending, fault log cleared, no power sequence running).
   * - A BIST run and a power request
     - No power sequence starts while BIST is starting or running. It starts
       when the run ends.
   * - A power request change during a sequence
     - The sequence ends first, then the synchronized level is acted on.
   * - An AXI read and write waiting together
     - They are performed one after the other. The write goes first unless
       the last access was a write. The read returns the value after any
       write performed before it.

Registers
=========

The registers are 32 bits wide at the byte addresses below. Bits not listed
read zero and ignore writes. A register on ``ctl_clk`` takes its reset value
at a control reset and keeps it through a core reset. A register on
``core_clk`` takes its reset value at a core reset and keeps it through a
control reset. ``CONTROL`` reads zero.

========  ==========================  ======  =====  ==========  =================================
Address   Name                        Access  Clock  Reset       Meaning
========  ==========================  ======  =====  ==========  =================================
0x000     ``ID``                      RO             0x53524F42  Block identifier
0x004     ``CONTROL``                 WO      core               BIST start, injection arm
0x008     ``STATUS``                  RO      core               Block state
0x010     ``TRANSIENT_WINDOW``        RW      ctl    0x0400      Window in ticks, bits 13:0
0x014     ``INTERMITTENT_THRESHOLD``  RW      ctl    15          Threshold, bits 4:0
0x018     ``SWEEP_PERIOD``            RW      ctl    0x1000      Sweep period in ticks, bits 13:0
0x01C     ``TICK_DIVIDER``            RW      ctl    0x03FF      Core cycles a tick minus one,
                                                                 bits 15:0
0x020     ``LAST_FAULT``              RO      core   0           Last classification
0x024     ``FAULT_COUNT``             RO      core   0           Classifications since core reset,
                                                                 wrapping at 2^32
0x028     ``TIMESTAMP``               RO      core   0           Current timestamp, bits 13:0
0x030     ``BIST_FAIL``               RO      core   0           Failing macros, bits 23:0
0x034     ``BIST_NOT_RUN``            RO      core   0x00FFFFFF  Macros not tested, bits 23:0
0x040     ``INJECT``                  RW      ctl    0           Fault injection
0x100 to  ``ROB_DISABLE[0..15]``      RW      core   0           Bit b of word w disables ROB
0x13C                                                            entry 32w + b
0x140 to  ``LQ_DISABLE[0..2]``        RW      core   0           LQ entries 0 to 95
0x148
0x150 to  ``SQ_DISABLE[0..1]``        RW      core   0           SQ entries 0 to 63
0x154
========  ==========================  ======  =====  ==========  =================================

The fields of ``CONTROL`` are listed below.

=====  ==============  =============================================================
Bit    Field           Behaviour
=====  ==============  =============================================================
0      bist_start      Writing 1 starts a BIST run if the block is idle. Reads 0.
1      inject_arm      Writing 1 arms the injection held in ``INJECT`` (sets its
                       bit 31). Reads 0.
=====  ==============  =============================================================

The fields of ``STATUS`` are listed below.

=====  ==================  ======================================================
Bit    Field               Meaning
=====  ==================  ======================================================
0      ready               Core out of reset and fault log cleared
1      full_window         VDD_SW on and clamps open
2      bist_busy           BIST run in progress
3      bist_done           The last BIST run has finished (cleared at start)
4      uncorrectable       ``cmt_uncorrectable`` is high
5      power_busy          A power sequence is in progress
=====  ==================  ======================================================

The fields of ``LAST_FAULT`` are listed below. The register is written by
every classification.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
9:0      record    Record index of the entry
17:16    class     1 transient, 2 intermittent, 3 permanent
31       valid     A classification has taken place since core reset
=======  ========  =====================================================

``FAULT_COUNT`` counts classifications since core reset, the committed-store
faults included. ``TIMESTAMP`` advances once every ``TICK_DIVIDER + 1`` core
cycles and wraps at 2^14.

``TRANSIENT_WINDOW + SWEEP_PERIOD`` must stay below 2^14, or a record can
alias into the window. The block does not check the sum. A new value of
``TRANSIENT_WINDOW``, ``INTERMITTENT_THRESHOLD``, ``SWEEP_PERIOD`` or
``TICK_DIVIDER`` applies from the next classification, sweep or tick.

``BIST_FAIL`` and ``BIST_NOT_RUN`` hold one bit for each macro, in the order
below. They are valid once ``bist_done`` is set. Before the first run after
core reset every macro reads as not run, and after a run the upper eight read
as not run if VDD_SW was off when it started. A run overwrites every macro,
the fault log included, so every fault record is zero after it.

=========  ================================================
Bits       Macro
=========  ================================================
7:0        ROB payload rows 0 to 31, slot columns 0 to 7
15:8       ROB payload rows 32 to 63, slot columns 0 to 7
21:16      Store data, bit ``16 + 3s + l`` for store pipe
           ``s`` and load pipe ``l``
23:22      Fault log, words 0 to 127 and 128 to 255
=========  ================================================

The fields of ``INJECT`` are listed below.

=======  ========  ============================================================
Bits     Field     Behaviour
=======  ========  ============================================================
9:0      record    Record index of the target entry
15:10    bit       Bit to flip: payload bit 0 to 45 of a ROB entry, or for
                   an LQ or SQ entry address bit 0 to 36, mask bit 37 to 44,
                   and for the SQ data bit ``b - 45`` from 45 up
16       sticky    Every later write of the entry is corrupted while armed
31       armed     The injection is armed. A one-shot injection corrupts the
                   next write of the entry and then clears this bit.
=======  ========  ============================================================

An injection reaches the entry's next write (a payload write that places a
micro-op in the ROB entry, an LQ entry's address write or an SQ entry's store
write) and corrupts the stored word without changing its parity, so the error
is found when the word is next checked. The zero word written to an unused
ROB slot does not spend it. A bit number outside the ranges above is not a
valid injection.

A write to a disable register sets or clears the disable bits of the entries
that it covers. The bits are read by allocation alone. Bits beyond the
configured ``LQ_DEPTH`` or ``SQ_DEPTH`` read zero and ignore writes. A
classification that disables an entry sets its bit, and the sweep clears the
bit of an entry whose record is intermittent.
