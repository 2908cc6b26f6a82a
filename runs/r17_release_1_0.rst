r17: make signoff on commit 1325202, SIGNOFF PASS at both levels, release 1.0
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1325202 from 03:48 to 09:06 (5 h 18 min). It rebuilt both levels from their
sources to GDS (with the post-route ECO stage), the sign-off command gave
SIGNOFF PASS at the partition and at the top, every own check passed, and
the run ended in ``make signoff: PASS``:

::

    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: PASS

The partition's sign-off took 15 minutes (03:57 to 04:12) and the top's
4 h 22 min (04:12 to 08:34; its routing check, tile by tile, ended last). Both DEFs came out byte for byte
equal to those of r16, so r16's checks were on these layouts. The record
check wrote ``runs/signoff.csv``, which is committed with this record.

This run is the release run of version 1.0: the release is commit 1325202,
and its hand-off views are the ones that this run built. The release is named
by that commit; the repository carries no tag for it.

What was run and what was not
-----------------------------

Inside the run: both levels' flows and sign-off, the hand-off views, and
every own check of that commit (layout checks beside the top's sign-off;
flat timing, its planted cases, clock slew, scan-enable comparison, view
check and its planted view after it). The clock slew, scan-enable comparison
and view check were also run on the same outputs in a folder of their own
while the run went on, and gave the same reports. Two checks come from a
commit after 1325202 and so were not part of the run: the scan-enable tree
(``make scan-enable-tree``) and the flat timing's planted live enable. The
first was run on r17's outputs, the second on r15's. The commits after
1325202 change ``Makefile`` (the own checks' order and the figures' target),
``scripts/sta.mk``, ``scripts/integration_figures.py``, two SDC files under
``tests/``, the documents, the pictures and this record, and
``runs/signoff.csv`` as this run wrote it: nothing that the layouts or the
sign-off read.

Sign-off at the top
-------------------

==============================================  ==============================
checks at the top                               result
==============================================  ==============================
lock, size, structure, design, equiv, bench,    pass
rtl, coverage, gatesim (24 of 24), mutants,
power, grid, crossings (7 of 7), placement,
electrical, parasitics, corners, macros, lvs
slack                                           36 of 36; setup +84.2 ps (func,
                                                SS), hold +9.2 ps (FF)
drc                                             no judged marker
ir                                              0.49% worst rail
exceptions, constrained, clocks, sdc            pass (3, 19, 16 and 23 items)
routing                                         6 of 6
levels, goals                                   pass; die area 275,412 um2
                                                against at most 275,413
record                                          figures written
frozen, antenna, rebuilt, faults                n/a
==============================================  ==============================

========================  ==============
figure (``report.json``)  value
========================  ==============
setup, func SS            +84.2 ps
setup, shift SS           +289.9 ps
hold, FF (both modes)     +9.2 ps
clock skew                31.5 ps
clock slew (TT)           33.3 ps
port skew                 17.2 ps
power (workload, TT)      565.4 mW, of which 550.7 mW in the partitions
IR drop, worst rail       0.49% (3.4 mV)
placed cells              83,629
utilisation               72.9%
wire length               793,535 um
die                       741.312 x 371.52 um
========================  ==============

The partition gave setup +44.7 ps, hold +9.0 ps (FF), IR drop 0.158%,
68.8 mW of which 65.0 mW in its twelve banks, and 21,964 timed endpoints,
its 3,994 scan-enable pins included (the enable is live in its ``shift``).
Against r15 the top's setup rose from +64.4 ps and its hold from +8.3 ps;
the layouts differ by the ECO stage and the flow changes since r15's commit.

ECO stage
---------

Stage ``5_3_eco`` in this run's logs:

::

    csp_ant
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 9 cells added, 0 resized, 0 removed, 18 nets to route again
    drc violations 0
    eco: figure                 before      after
    eco: SS setup                 38.6       38.6
    eco: SS hold                  25.2       25.2
    eco: FF setup                261.6      261.6
    eco: FF hold                   7.0        8.1
    eco: limit violations            0          0

    csp_top
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 13 cells added, 0 resized, 0 removed, 26 nets to route again
    drc violations 0
    eco: figure                 before      after
    eco: SS setup                 73.8       73.8
    eco: SS hold                  24.7       24.7
    eco: FF setup                355.3      355.3
    eco: FF hold                   6.8        8.1
    eco: limit violations            0          0

Own checks
----------

===============================  =============================================
check                            result (inside r17 unless marked)
===============================  =============================================
four-state reset check           pass; fails without reset (inside the run)
reserved M7 tracks               pass on the GDS and the abstract; the planted
                                 cases fail (inside the run)
scan shift                       pass: 4 chains of 3,994 flops (partition),
                                 6 chains of 51,282 flops flat (top); the
                                 broken copies fail (inside the run)
floorplan, Vt mix                pass; routed SLVT 3.5% of 32,083 cells
                                 (partition) and 3.0% of 83,629 (top);
                                 partition utilisation 53.1% on the first
                                 scan netlist
trunk share                      98.7% on M5/M6 (partition), 95.9% on M6/M7
                                 (top), at least 90%
flat timing                      pass in func and shift at SS and FF; setup
                                 +44.7 ps (SS), hold +9.0 ps (FF); the planted
                                 tight clock fails
clock slew                       pass at SS, TT and FF at every level; worst
                                 58.2 ps (flat, SS), limit 60 ps
scan-enable comparison           pass at both levels and corners (below)
scan-enable tree                 pass at SS and FF (below; beside the run)
view check                       below
===============================  =============================================

Scan-enable comparison (worst setup / hold in ps; the live run releases the
enable on ``clk_core`` alone, so at the top its paths into the ``clk_phy``
flops fall under the crossings' bound, which is why the top holds it):

=======  ======  ===============  ===============  ===========================
level    corner  live             held             other endpoints
=======  ======  ===============  ===============  ===========================
csp_ant  SS      +2624.0 / +23.9  +3252.8 / +25.8  74 stricter (up to 4.2 ps)
csp_ant  FF      +3048.7 / +9.0   +3363.1 / +9.0   77 stricter (up to 4.1 ps)
csp_top  SS      -709.8 / +24.5   +289.9 / +24.5   none changed
csp_top  FF      -44.9 / +9.2     +709.1 / +9.2    4 stricter (up to 0.02 ps)
=======  ======  ===============  ===============  ===========================

No endpoint other than a scan-enable pin gains slack with the enable live.

Scan-enable tree, flat, with the enable live at its 470 ps budget on both
clocks (``make scan-enable-tree``, outside the sign-off):

==========  ======  =============  ============  ==========  =======  =======
corner      pins    latency min    latency max   worst slew  setup    hold
==========  ======  =============  ============  ==========  =======  =======
SS          51,282  75.8 ps        1,901.1 ps    82.8 ps     +7452.9  +13.6
FF          51,282  40.3 ps        954.7 ps      43.0 ps     +8479.1  +7.2
==========  ======  =============  ============  ==========  =======  =======

Both corners passed (worst setup and hold of every endpoint in those
sessions: +289.9 / +13.6 ps at SS, +709.1 / +7.2 ps at FF). The flat
timing's planted live enable (``tests/cases/flat_live_enable.sdc``), run on
r15's outputs, failed as it should: setup -9537.5 ps, scan-enable tree slack
below zero.

Hand-off views
--------------

Built by this run from commit 1325202 (``make handoff-all``), in
``build/handoff/``, sizes in bytes:

====================================  ============
file                                  size
====================================  ============
``csp_top/csp_top.gds``               351,235,378
``csp_top/csp_top.lef``               319,130
``csp_top/csp_top_SS.lib``            1,947,514
``csp_top/csp_top_TT.lib``            1,915,497
``csp_top/csp_top_FF.lib``            1,918,970
``csp_top/csp_top.v``                 10,243,048
``csp_top/csp_top.spef``              98,290,091
``csp_top/csp_top_func.sdc``          358,634
``csp_top/csp_top_shift.sdc``         358,636
``csp_top/csp_top.west.pins``         961
``csp_top/csp_top.east.pins``         168
``csp_ant/csp_ant.gds``               57,355,086
``csp_ant/csp_ant.lef``               132,741
``csp_ant/csp_ant_SS.lib``            614,537
``csp_ant/csp_ant_TT.lib``            630,792
``csp_ant/csp_ant_FF.lib``            639,442
``csp_ant/csp_ant.v``                 3,543,359
``csp_ant/csp_ant.spef``              28,218,701
``csp_ant/csp_ant_func.sdc``          114,437
``csp_ant/csp_ant_shift.sdc``         114,645
``csp_ant/csp_ant.pins``              379
====================================  ============

The top's abstract is a hand-off view only: the sign-off reads the top's
DEF and GDS (``[files]`` of its configuration) and the partition's
abstract, never ``csp_top.lef``.

View check
----------

``make view-check`` on these views, worst slack in ps of each port group,
mode ``func``:

::

    group          corner check      view    routed  view-routed  status
    ing_inputs     SS     setup     419.0     419.2         -0.2  ok
    ing_inputs     SS     hold       28.3      27.9         +0.4  ok
    ing_outputs    SS     setup     502.6     505.1         -2.5  ok
    ing_outputs    SS     hold      171.8     171.9         -0.1  ok
    we_inputs      SS     setup     106.7     106.8         -0.1  ok
    we_inputs      SS     hold       61.4      61.1         +0.2  ok
    we_outputs     SS     setup     223.1     231.2         -8.2  ok
    we_outputs     SS     hold      156.4     156.6         -0.1  ok
    resets         SS     setup    1246.5    1041.7       +204.8  reported
    resets         SS     hold          -         -            -  none
    scan_inputs    SS     setup     329.9     330.8         -1.0  ok
    scan_inputs    SS     hold       37.9      38.1         -0.1  ok
    scan_outputs   SS     setup     329.2     335.2         -5.9  ok
    scan_outputs   SS     hold      138.3     138.3         -0.0  ok
    test_controls  SS     setup         -         -            -  none
    test_controls  SS     hold          -         -            -  none
    ing_inputs     FF     setup     615.8     615.9         -0.1  ok
    ing_inputs     FF     hold       14.5      14.1         +0.5  ok
    ing_outputs    FF     setup     676.3     676.5         -0.2  ok
    ing_outputs    FF     hold       80.2      80.2         -0.0  ok
    we_inputs      FF     setup     365.6     365.7         -0.1  ok
    we_inputs      FF     hold       54.7      54.4         +0.3  ok
    we_outputs     FF     setup     426.4     426.6         -0.2  ok
    we_outputs     FF     hold       64.2      64.3         -0.1  ok
    resets         FF     setup    1235.4    1114.7       +120.7  reported
    resets         FF     hold          -         -            -  none
    scan_inputs    FF     setup     514.8     515.5         -0.8  ok
    scan_inputs    FF     hold       15.6      15.7         -0.1  ok
    scan_outputs   FF     setup     507.6     507.8         -0.2  ok
    scan_outputs   FF     hold       68.1      68.1         +0.0  ok
    test_controls  FF     setup         -         -            -  none
    test_controls  FF     hold          -         -            -  none
    view check PASS

No judged group is more than 0.5 ps kinder in the view than in the routed
top (ing_inputs hold at FF), and no single port more than 1.3 ps
(``ing_data[32]``, hold). The views' setup is up to 8.2 ps harsher
(weight-engine outputs at SS). The resets are reported without a verdict:
the block bounds them by a maximum delay that ignores clock latency, which a
Liberty arc cannot carry. The planted view, with the weight engine's input
setup arcs 20 ps smaller, failed as it should (+19.9 ps kinder).
