r23: every port keeps its buffer
================================

r22's top failed sign-off on one electrical item: the input port
``ing_valid[5]`` drove an AND gate with no buffer between. Placement's port
buffering had put a buffer there, and the tree stage's setup repair took it
out. The flow did nothing to keep port buffers,
so any layout could lose one.

Fix
---

Commit 3f183be adds ``keep_port_buffers`` to the flow's common procedures
and calls it in the placement stage right after ``buffer_ports`` and
``repair_design``. It marks every port net that meets only buffers as
do-not-touch, so no later repair can put logic on it or take its buffer out.
Clock ports still meet their registers and clock gates at that point, so
they stay free for the tree. It kept 766 port nets at the top and 249 in the
partition.

The layout tool refuses to take a port off a do-not-touch net, and the
equivalence step's netlist script takes the scan outputs off: CI's partition
equivalence stopped there, on ``scan_out[0]``. Commit 2a8ecd8
clears the mark on those nets first, and the partition's placed netlist is
again equivalent to its RTL.

Layouts
-------

Both levels rebuilt from the RTL of 9155702 (the same as now) by the flow of 3f183be (in the
build of this working copy, not a clean clone):

=================================  ===================  ===================
figure, flow after the ECO stage   r22                  r23
=================================  ===================  ===================
top setup, SS                      +77.6 ps             +52.0 ps
top hold, FF                       +8.3 ps              +8.0 ps
top hold cells                     5,214, 351.63 um2    5,012, 330.53 um2
top standard cells                 74,312, 12,742.86    74,097, 12,707.59
                                   um2                  um2
top leakage at SS                  1.0401 mW            0.9756 mW
top SLVT share                     5.4%                 4.1%
partition setup, SS                +40.9 ps             +40.7 ps
partition hold, FF                 +8.0 ps              +8.0 ps
partition hold cells               1,111                1,111
routing violations                 0                    0
=================================  ===================  ===================

The top's worst setup path now runs inside the CORDIC's second stage
(``u_tracker.u_cordic``), far from any port; the change of 25 ps is the
spread of a new tree and repair, not a port path. Global routing ended with
no overflow at the top and 1 track on 1 gcell edge in the partition, as in
r22.

.. image:: r23_csp_top_final.png
   :width: 480
   :alt: routed top of r23

Sign-off
--------

The sign-off command ran on these layouts, with its own output folders:

::

    SIGNOFF PASS csp_ant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_reply_cycles=4003 synth_cells=20837 die_area_um2=23169 core_area_um2=22514 cell_area_um2=4110.1
      wire_length_um=1.7782e+05 power_mw=68.787 period_ns=1.176 setup_slack_ns=0.045374 hold_slack_ns=0.008802
      timed_endpoints=21964 exceptions=3 excepted_endpoints=0

    csp_top, --only electrical:
    PASS  electrical   13 of 13 items passed, 2000 s

    csp_top, --only parasitics,slack,corners:
    PASS  parasitics   3 of 3 items passed, 2071 s
    PASS  slack        36 of 36 items passed, 2074 s
    PASS  corners      11 of 11 items passed, 2074 s
    figures: period_ns=1.176 setup_slack_ns=0.059802 hold_slack_ns=0.009088

At sign-off the top's setup slack is +59.8 ps and its hold slack +9.1 ps
(r22: +82.7 and +9.7). The partition's are +45.4 and +8.8 ps.

::

    csp_top, --only placement,routing,grid,macros,lvs,drc:
    PASS  placement    4 of 4 items passed, 559 s
    PASS  grid         7 of 7 items passed, 820 s
    PASS  macros       7 of 7 items passed, 1142 s
    PASS  lvs          7 of 7 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 2694 s

The DRC check of that run had not ended after 66 minutes and was stopped, so
the top's DRC on this layout is not known.

``make scan-check`` passed on both routed netlists (every chain shifts
intact, and the broken copy fails), and ``make check-final`` passed the Vt
mix at both levels.

CI on a clean clone of 2a8ecd8 with an empty home passed in 958 s.

Not run: the top's whole sign-off (its DRC, IR, power, function, timing
exceptions and other checks on this layout), the own timing checks and a
whole run from a clean clone. These layouts are therefore not signed off, and the
main branch is not a release.
