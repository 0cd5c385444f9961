.. ===========================================================================
.. handoff.rst   Hand-off views of UR33 and SR39 and their read-back
.. ===========================================================================

Hand-off views of UR33 and SR39
===============================

Each routed level has a hand-off folder, ``build/handoff/rob_upper`` for the
partition and ``build/handoff/shehnai_rob`` for the top, which
``make handoff-all`` builds from the routed layouts. The folders below were
built at commit a0d577d from the partition's layout UR33 and the top's
layout SR39, with ``HANDOFF_RUN_rob_upper=UR33 HANDOFF_RUN_shehnai_rob=SR39``
so that the manifests name them. No routed stage ran again. The Liberty of
the partition took 105 s in six sessions and that of the top 204 s in nine.
``make check-handoff`` then read both folders back, and both passed.

1. Contents
-----------

Each folder holds the files in the table and a ``MANIFEST.txt``, written by
``scripts/handoff_manifest.py``, which lists every file with its mode or
corner, its size and checksum, the commit and the layout's stage key.

=====================================  ==================================  ==================================
File                                   ``rob_upper``                       ``shehnai_rob``
=====================================  ==================================  ==================================
GDS                                    the finish stage's GDS              the finish stage's GDS
LEF abstract                           rectangle 27.648 by 120.96 um       L in a 262.656 by 159.84 um box
Netlist, and netlist with supplies     ``VDD_SW``, ``VSS``                 ``VDD``, ``VDD_SW``, ``VSS``
SPEF                                   one, every corner                   one, every corner
SDC                                    full_window, scan_shift             full_window, half_window,
                                                                           scan_shift
Liberty                                2 modes at SS, TT and FF            3 modes at SS, TT and FF
UPF                                    ``upf/rob_upper.upf``               ``upf/shehnai_rob.upf``
=====================================  ==================================  ==================================

The Liberty of a mode is written in a session of its own for each corner
(``flow/mode_views.tcl``), from that mode's constraints without the driving
cell, on a fresh extraction of the routed layout. The session that writes
the full window at SS also writes both netlists and the SPEF.

2. Corners, modes and derates
-----------------------------

The kit's extraction rules (``rcx_patterns.rules``) hold one model, with no
corners, and ``setRC.tcl`` one set of wire values. Each level therefore has
one SPEF, which serves SS, TT and FF. No scaled copies were made.

The register files carry a derate of 0.90 and 1.10, the cells 0.95 and 1.05.
The part above the cells' own is put into the register files' delays before
the views are written (``flow/derate_liberty.py``). The factors were read
from the stage logs and are given in the table below.

===============  =========================================  ==================  ==================
Level            Register files                             SS and TT (late)    FF (early)
===============  =========================================  ==================  ==================
``rob_upper``    ``fakeregfile_32x46``                      1.047619            0.947368
``shehnai_rob``  ``fakeregfile_32x46``, ``_64x64``,         1.047619            0.947368
                 ``_128x64``
===============  =========================================  ==================  ==================

Each view thus carries the register files' derate on one side only. The
slow view is meant for setup and late clock to output, and the fast view
for hold and early clock to output.

Every mode has its own Liberty. At the top the three modes differ (14,648
lines of the SS files differ between the full and the half window). The
partition's two modes differ in 16 lines of the SS files, a ``same_signal``
attribute on ``scan_out[2]`` and one value (683.52185 against 683.52246).
Either of the partition's files would serve. Under the top, the partition is
timed by its full-window Liberty in the full and half window and by its
scan-shift Liberty in shift.

3. Physical view
----------------

The technology LEF has no OVERLAP layer (its OVERLAP entry is commented
out), so the top's L cannot be given as an outline. ``flow/lef_outline.py``
cuts every obstruction of the abstract to the die (40 rectangles, two on
each of 20 layers) and adds a comment with the die's six corners. The notch
from (134.784, 82.08) to (262.656, 159.84) um carries no obstruction and no
pin, and the level above must keep its own cells out of it. The partition's
LEF is a rectangle and is left as written.

The top's signal pins lie as in the table below, which is taken from its
manifest. The notch rows are the writeback pins on the notch's two edges.

========  =====  =====
Edge      Layer  Pins
========  =====  =====
north     M5     482
north     M7     363
south     M5     479
south     M7     365
west      M4     111
west      M6      83
notch     M4      24
notch     M5      38
notch     M6      12
notch     M7      22
========  =====  =====

The partition's 1,035 signal pins stand on its east edge, 630 on M4 and 405
on M6. Supply pins are on M9 at the top (``VDD``, ``VSS``, ``VDD_SW``) and on
M6 and M7 at the partition.

The top's routed layout has no pin for ``VDD_SW``, which reaches the
partition over the M8 and M9 grid only. The abstract LEF gives it a pin on
M9, but the flow's netlist with supplies and the earlier Liberty of the top
had only ``VDD`` and ``VSS``. The read-back's pin check found this on the
earlier views. The
hand-off sessions add a supply port for every supply net without one, so
the folder's Liberty and netlist now name ``VDD_SW``. The GDS is copied
unchanged, and a read of its text labels found ``VDD`` and ``VSS`` on 90/2
and no ``VDD_SW``.

4. Read-back
------------

For each level, mode and corner (SS and FF), two sessions time the same
committed SDC of that mode. One reads the folder's netlist and SPEF, the
other a netlist that holds one instance of the folder's Liberty. Both count
the port budgets from the clock pin, since a model has no registers to take
the mean arrival from. The slack figures are therefore not sign-off figures,
and only their difference is read. A port's max and min slack give its
setup and hold for an input and its late and early clock to output for an
output. The check (``scripts/check_handoff.py``) compares each port group's
worst figure and fails beyond 5 ps. SS is judged on the max side and FF on
the min side. The other side is printed only. A missing file, a failed
session, an unread report line or a listed group without a constrained port
fails the check. The LEF's pins, every Liberty file's pins and the netlists'
ports must also be the same set, supplies included.

The results are summed up in the table below.

===============  ===========  ======================  ==============================  ==================================
Level            Pairs timed  Pins                    Worst group difference          Worst port difference (judged)
===============  ===========  ======================  ==============================  ==================================
``rob_upper``    4            1,035 signal, 2 supply  1.1 ps (``pl_`` out max, SS)    3.3 ps (``set_wb_exc[0]``, SS)
``shehnai_rob``  6            1,979 signal, 3 supply  2.6 ps (``st_`` setup, SS)      13.4 ps (``disp_is_load[6]``, SS)
===============  ===========  ======================  ==============================  ==================================

The full window of the top at SS reads as follows (check report, excerpt).

.. code-block:: text

    group        figure   ports    routed     model    diff port diff  worst port
    axi_         setup       65     667.2     667.2    -0.1       0.4  axi_arvalid  PASS
    cmt_         out max    274    -292.6    -293.0    -0.3       1.0  cmt_restart_pc[37]  PASS
    disp_        setup      393     360.9     361.0     0.1      13.4  disp_is_load[6]  PASS
    st_          setup      234     346.8     344.2    -2.6       2.6  st_drain_ready[0]  PASS
    wb_          setup       96     438.8     438.6    -0.3       2.8  wb_rob_idx[28]  PASS
    PASS  shehnai_rob: every port group within 5 ps in 6 pairs of mode and corner

``make check-selftest`` plants two faults on copies of the partition's
folder. A fast Liberty in place of the slow one failed the check (the
``alloc_`` setup read 380.4 ps against 225.1 ps), and a LEF without the pin
``alloc_a_exc[0]`` failed its pin check. The whole ``make check-selftest``
passed at a0d577d, every planted fault caught. A missing Liberty file and a
listed group of no port were each seen to fail by hand.

5. Read-back of the release run
-------------------------------

The release run (``make signoff`` from a clean checkout of 9d8d5e4, layouts
UR35 and SR50) wrote both folders again and ran the read-back. The pins of
both levels agree as before (1,035 signal and 2 supply ports in the
partition, 1,979 and 3 in the top), and the partition agrees within 5 ps in
its 4 pairs of mode and corner. The top fails in scan shift at SS, where
the model gives the ``axi_`` outputs and ``ctl_rst_n`` a worst slack of
5,865.8 ps against 5,875.9 ps on the routed netlist, 10.1 ps apart at
``axi_bvalid``. Every other group of the top agrees within 5 ps. SR39's
scan shift views had agreed within the bound, and the cause was not traced.
The miss was listed in ``signoff/pending`` while SR50 was the top.

6. Read-back of SR52
--------------------

``make check-handoff`` at 6c64afd (layouts UR35 and SR52, the hand-off
folders of that commit) found the pins of both levels as in section 5 and
the partition within 5 ps in its 4 pairs of mode and corner. The top's scan
shift views at SS now agree within the bound. The top fails at FF in the
full and half windows, on the ``disp_`` outputs' minimum output delay:

.. code-block:: text

    group        figure   ports    routed     model    diff port diff  worst port
    disp_        out min    177     269.5     257.8   -11.7      23.4  disp_sq_idx[21]  FAIL
    FAIL  shehnai_rob full_window_FF disp_ out min: model 257.8 ps, routed level 269.5 ps, 23.4 ps apart at disp_sq_idx[21]
    FAIL  shehnai_rob half_window_FF disp_ out min: model 257.8 ps, routed level 269.5 ps, 23.4 ps apart at disp_sq_idx[21]

Every other group of the top agrees within 5 ps. The views were written
one corner a session, from an SDC without ``set_driving_cell``. The cause
was not traced. The miss is listed in ``signoff/pending``.

7. Limits of the views
----------------------

A Liberty model carries no path exception. Four top ports lie under one in
the SDC and are printed but not judged. The table gives the full window at
SS.

================  ===========================================  ==========  ==========
Port              Exception                                    Routed      Model
================  ===========================================  ==========  ==========
``core_rst_n``    two periods through the clamps               37.0 ps     -20.7 ps
``ctl_rst_n``     bound of two core periods                    598.2 ps    597.4 ps
``pwr_sw_req``    bound of 833 ps without clock latency        712.5 ps    1004.6 ps
``pwr_sw_ack``    bound of 833 ps without clock latency        300.7 ps    -38.5 ps
================  ===========================================  ==========  ==========

The chip must therefore take these four ports' bounds from the top's SDC,
not from its Liberty.

Each port group is judged on its worst port. Single ports with more slack
than their group's worst were found up to 13.4 ps apart on the judged side.
At ``disp_is_load[6]`` (setup at SS) the model is optimistic, with 441.3 ps
of slack against 427.9 ps. At ``cmt_exc_valid`` (early clock to output at FF
in shift) it is pessimistic by 12.9 ps, with 162.0 ps against 174.9 ps.
While writing the top's views, the layout tool warned that a model cannot
know that some partition pins (``alloc_a_row``, ``pl_wr_row``) switch as
one, which may be the cause. This was not followed further.

On the unjudged side, the partition's register-file outputs differ by 21.1
ps (``pl_rd_data`` early clock to output at SS) and 22.1 ps (late clock to
output at FF), the model being optimistic both times, since each view
carries the register files' derate on its own side alone. Hold at SS and
setup at FF must therefore be timed from the routed netlist, not from these
views. At the top, the unjudged groups agree within 3.3 ps, with single
ports up to 27.3 ps apart (``cmt_exc_valid``, early clock to output at SS in
shift, where the model is pessimistic).

8. Not checked
--------------

The items below were not run or not compared.

- The TT Liberty of either level was written but not read back.
- The GDS was copied and not read back, except for its text labels. The LEF's
  obstructions were not compared with the GDS.
- No tool read either UPF. ``upf/rob_upper.upf`` is new, and is the only
  change to ``upf/`` since the RTL freeze.
- The top's folder was not used in a chip-level run, and the read-back times
  each level with its own SDC, not with a chip's.
- The earlier hand-off Liberty of the top under ``build/flow/shehnai_rob/handoff``
  has no register-file derate and was not read back. The folder's Liberty
  replaces it for hand-off.
