r19: make signoff on commit 86dd497, SIGNOFF PASS at both levels, release 1.1 not made
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
86dd497 from 19:57 to 01:06 (5 h 9 min). It rebuilt both levels from
their sources to GDS with the flow of run r18 (scan order by clock leaf,
delay cells in hold repair alone, the derived margins), ran the sign-off
command on the partition and then on the top, and ran every own check. The
sign-off command gave SIGNOFF PASS at both levels:

::

    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run ended in ``make signoff: FAIL`` on two own checks, so it is not a
release run and release 1.1 was not made:

* **The top's scan-enable tree misses hold.** ``make scan-enable-tree`` times
  the whole tree flat with ``scan_en`` live at its 470 ps budget, outside the
  sign-off (which holds the enable at the top, design review C3). Two top
  scan-enable pins miss hold at each corner: -7.9 ps at FF
  (``u_reset_ctrl.state[1]``, a ``clk_phy`` flop fed from the port through one
  buffer) and -16.4 ps at SS (``u_dispatch.stage_tag[123]``). 1.0's tree had
  +7.2 and +13.6 ps. No stage of the flow times mode ``shift`` with the enable
  live, so these pins were never repaired; which of the clock tree and the
  enable's buffers moved since 1.0 is not yet traced. This is a miss of the
  candidate's layouts, below.
* **A planted case stopped early.** The flat timing's planted late enable
  (``make sta-selftest``), which must fail on the scan-enable tree, stopped
  on the timing script's own count check before it reached the tree (below).

Every other own check passed. The record check wrote ``runs/signoff.csv`` in
the run's clone; that table is not committed, since the release did not
happen.

Both levels' DEFs, post-ECO DEFs and netlists came out byte for byte equal to
those of r18's final build, so r18's figures and own checks were on these
layouts. The GDS files have the same size and differ only in the date fields
of their structure records.

Release 1.0 still builds from its own commit: ``make layouts`` on a clean
clone of 1325202, run beside this one (20:26 to 20:38), gave DEFs, post-ECO
DEFs and netlists at both levels byte for byte equal to those of r17.

Sign-off at the top
-------------------

==============================================  ==============================
checks at the top                               result
==============================================  ==============================
lock, size, structure, design, equiv, bench,    pass
rtl, coverage, gatesim (24 of 24), mutants,
placement, grid, electrical, parasitics,
corners, macros, lvs, power
crossings                                       7 of 7
slack                                           36 of 36; setup +90.2 ps (func,
                                                SS), hold +10.1 ps (FF)
drc                                             no judged marker
ir                                              0.49% worst rail
exceptions, constrained, clocks, sdc            pass (3, 19, 16 and 23 items)
routing                                         6 of 6
levels, goals                                   pass; goals 4 of 4: die area
                                                275,412 um2, placed cells
                                                71,558 (at most 74,854), cell
                                                area 12,385.2 um2 (at most
                                                13,167.9), ingress stall 0
record                                          figures written
frozen, antenna, rebuilt, faults                n/a
==============================================  ==============================

The top's sign-off took 4 h 11 min (20:12 to 00:23); its routing check,
tile by tile, ended last.

========================  ==============  ==============
figure (``report.json``)  1.0 (r17)       r19           
========================  ==============  ==============
setup, func SS            +84.2 ps        +90.2 ps
setup, shift SS           +289.9 ps       +196.3 ps
hold, FF (both modes)     +9.2 ps         +10.1 ps
clock skew                31.5 ps         41.9 ps
clock slew (TT)           33.3 ps         36.5 ps
port skew                 17.2 ps         13.7 ps
power (workload, TT)      565.4 mW        565.0 mW, of which 550.3 mW
                                          in the partitions
IR drop, worst rail       0.49% (3.4 mV)  0.49% (3.4 mV)
placed cells              83,629          71,558
utilisation               72.9%           72.6%
wire length               793,535 um      795,675 um
die                       741.312 x       741.312 x
                          371.52 um       371.52 um
========================  ==============  ==============

The clock skew at the top rose by 10.4 ps and stays inside the clocks
check's limit. The worst setup in mode ``shift`` is, in both runs, a path of
the reset ``rst_core_n``, which the block bounds by a maximum delay of
1.176 ns that ignores clock latency (into ``u_entry_table.corr_floor[11]``
here, into ``u_dispatch.g_lane[2].dropping`` in 1.0). The setup repair
buffered the reset's tree differently in this build, which gave 93.6 ps
less slack on that path.

Sign-off of the partition
-------------------------

From the partition's sign-off log, with the checks that passed every item
joined on one line:

::

    PASS  lock, size, structure, design, grid, placement, parasitics,
          electrical, equiv, corners, lvs, macros, power, exceptions,
          constrained, clocks, sdc, rtl, routing, ir, coverage, drc
    PASS  slack        36 of 36 items passed
    PASS  crossings    4 of 4 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +45.6 ps (``func``, SS; ``shift`` +2,621.0 ps), hold +9.7 ps at FF in
``func`` and +8.8 ps in ``shift``, IR drop 0.158% (1.10 mV), 68.79 mW of
which 65.00 mW in the twelve banks, 21,964 timed endpoints, clock skew
60.5 ps, no DRC marker, reply time 4,003 cycles, lines and branches 100%,
mutants 29 of 30 and control mutants 20 of 20. The goals check passed its
four items, the placed-cell and cell-area goals of this job among them
(30,605 cells against at most 30,788; 4,110.1 um2 against at most 4,260.3).

Before and after
----------------

1.0 is r17; "r19" is this run, the candidate for 1.1. Hold cells, their area, the standard cells and
their area and the leakage at SS come from ``make hold-figures`` on this
run's routed layouts (the same command gave 1.0's figures on r17's); the
others come from each run's sign-off report.

===============================  ==============  ==============  ==============  ==============
figure                           top, 1.0        top, r19        ant, 1.0        ant, r19
===============================  ==============  ==============  ==============  ==============
hold cells                       17,545          5,067           2,672           1,111
hold cell area (um2)             1,146.2         338.2           218.3           71.5
standard cells                   83,629          71,558          32,120          30,605
standard-cell area (um2)         13,167.9        12,385.2        4,260.3         4,110.1
leakage at SS, 100 C (mW)        0.9398          0.9493          1.7672          1.7706
of it in hold cells (mW)         0.0065          0.0024          0.0031          0.0004
leakage at TT, sign-off (mW)     0.1172          0.1200            1.5758          1.5773
workload power at TT (mW)        565.4           565.0            68.83           68.79
routed wire length (um)          793,535         795,675           182,230         177,855
worst setup at sign-off (ps)     +84.2           +90.2            +44.7           +45.6
worst hold at sign-off (ps)      +9.2            +10.1             +9.0            +8.8
===============================  ==============  ==============  ==============  ==============

The job's targets were at most 8,770 hold cells at the top and 1,340 in the
partition: both are met, at 29% and 42% of 1.0's. Leakage did not fall: the
hold cells leaked little (6.5 uW of 940 uW at the top in 1.0), and the setup
repair's threshold-voltage choices move the rest by about 1% from build to
build; SLVT is 4.2% of the cells at both levels, against 3.5% and 3.0% in
1.0 (limit 25%).

Own checks
----------

===============================  =============================================
check                            result (inside r19)
===============================  =============================================
four-state reset check           pass; fails without reset
reserved M7 tracks               pass on the GDS and the abstract; the planted
                                 cases fail
scan shift                       pass: 4 chains of 3,994 flops (partition),
                                 6 chains of 51,282 flops flat (top); the
                                 broken copies fail
floorplan, Vt mix                pass; routed SLVT 4.2% of 30,568 cells
                                 (partition) and 4.2% of 71,558 (top);
                                 partition utilisation 53.1% on the first
                                 scan netlist; top aspect 1.995
trunk share                      98.7% on M5/M6 (partition), 95.8% on M6/M7
                                 (top), at least 90%
flat timing                      pass in func and shift at SS and FF; setup
                                 +45.6 ps (func SS), hold +9.7 ps (FF)
flat timing, planted cases       the tightened clock fails as it should
                                 (setup -319.4 ps); the late live enable
                                 stopped on the count check (below): FAIL
clock slew                       pass at SS, TT and FF at every level; worst
                                 58.6 ps (top and flat, SS), limit 60 ps
scan-enable comparison           pass at both levels and corners (below)
scan-enable tree                 FAIL: hold -7.9 ps at FF, -16.4 ps at SS, two
                                 top SE pins each (below)
view check                       pass; the planted view fails as it
                                 should (+19.9 ps kinder)
===============================  =============================================

Scan-enable comparison (worst setup / hold in ps; the live run releases the
enable on ``clk_core`` alone, so at the top its paths into the ``clk_phy``
flops fall under the crossings' bound, which is why the top holds it):

=======  ======  ===============  ===============  ===========================
level    corner  live             held             other endpoints
=======  ======  ===============  ===============  ===========================
csp_ant  SS      +2621.2 / +20.4  +3244.3 / +27.3  76 stricter (up to 5.2 ps)
csp_ant  FF      +3047.1 / +8.8   +3365.2 / +9.7   82 stricter (up to 4.3 ps)
csp_top  SS      -698.7 / +8.7    +196.3 / +24.9   none changed
csp_top  FF      -11.6 / +10.1    +711.4 / +10.1   1 stricter (0.02 ps)
=======  ======  ===============  ===============  ===========================

No endpoint other than a scan-enable pin gains slack with the enable live.

Scan-enable tree, flat, with the enable live at its 470 ps budget on both
clocks (``make scan-enable-tree``, outside the sign-off):

==========  ======  =============  ============  ==========  =======  =======
corner      pins    latency min    latency max   worst slew  setup    hold
==========  ======  =============  ============  ==========  =======  =======
SS          51,282  40.3 ps        1,937.7 ps    83.4 ps     +7409.5  -16.4
FF          51,282  20.4 ps        954.4 ps      51.2 ps     +8483.8  -7.9
==========  ======  =============  ============  ==========  =======  =======

Both sessions failed with two failing hold endpoints each, both top
scan-enable pins. At FF the worst is ``u_reset_ctrl.state[1]`` on
``clk_phy``: the enable reaches its SE pin through one buffer at 145.2 ps,
and its capture clock arrives at 139.8 ps, so with the 10 ps uncertainty and
3.3 ps hold time it misses by 7.9 ps. At SS it is ``u_dispatch.stage_tag[123]``
on ``clk_core``. In 1.0 the same tree had +7.2 ps at FF and +13.6 ps at SS, and its worst end
at FF was ``u_dispatch.stage_tag[123]`` too (from the tree's report on r17's
outputs, which holds only the worst paths, so 1.0's slack at
``u_reset_ctrl.state[1]`` is not known).
Every partition endpoint meets hold in these sessions (worst +9.7 ps at FF,
+27.3 ps at SS).

The planted late enable
-----------------------

``make sta-selftest`` times the top flat in mode ``shift`` with the scan
enable released at 9,900 ps (``tests/cases/flat_live_enable.sdc``), and its
report must end in a failure of the scan-enable tree. On r19's outputs the
session timed setup (worst -9,501.6 ps, 49,542 failing endpoints) and then
stopped in the script's own cross-check of the hold count::

    flat timing FAIL: hold: 10257 failing endpoints in all, 10258 by level

The script counts failing endpoints per level from each endpoint's slack and
stops when the sum differs from the timer's own count; here it counted one
more by level than the timer did. A first guess was an end within the timer's
fuzzy tolerance of zero, which the timer counts as met. A version of the
script that counted ends within 1 fs of zero apart was run on r19's outputs
(``make sta-selftest`` with this run's sign-off outputs) and stopped the same
way with none such end::

    flat timing FAIL: hold: 10257 failing endpoints in all, 10258 by level (0 within 1 fs of zero)

So the guess is wrong and the change was not kept. The cause is open. On
r15's outputs the same case reached the tree and failed there as it should.
The session did fail, as a planted case must, but not on the tree, so this
run did not show that the tree check works, and ``make signoff`` counted it
as a failed own check. The real sessions of the flat timing and of the tree
did not hit the count check: their counts agreed.

Hand-off views
--------------

Built by this run from commit 86dd497 (``make handoff-all``), in
``build/handoff/``, sizes in bytes. They are the views of a candidate, not
of a release:

====================================  ============
file                                  size
====================================  ============
``csp_top/csp_top.gds``                348,125,566
``csp_top/csp_top.lef``                    319,130
``csp_top/csp_top_SS.lib``               1,946,719
``csp_top/csp_top_TT.lib``               1,913,759
``csp_top/csp_top_FF.lib``               1,924,107
``csp_top/csp_top.v``                    9,260,523
``csp_top/csp_top.spef``                96,183,204
``csp_top/csp_top_func.sdc``               359,666
``csp_top/csp_top_shift.sdc``              359,668
``csp_top/csp_top.west.pins``                  961
``csp_top/csp_top.east.pins``                  168
``csp_ant/csp_ant.gds``                 56,627,260
``csp_ant/csp_ant.lef``                    132,741
``csp_ant/csp_ant_SS.lib``                 621,009
``csp_ant/csp_ant_TT.lib``                 639,875
``csp_ant/csp_ant_FF.lib``                 649,491
``csp_ant/csp_ant.v``                    3,424,863
``csp_ant/csp_ant.spef``                27,171,931
``csp_ant/csp_ant_func.sdc``               114,437
``csp_ant/csp_ant_shift.sdc``              114,645
``csp_ant/csp_ant.pins``                       379
====================================  ============

``make view-check`` on these views, worst slack in ps of each port group,
mode ``func`` (from its report):

::

    group          corner check      view    routed  view-routed  status
    ing_inputs     SS     setup     408.8     409.4         -0.7  ok
    ing_inputs     SS     hold       26.1      25.8         +0.3  ok
    ing_outputs    SS     setup     505.5     507.7         -2.2  ok
    ing_outputs    SS     hold      169.5     169.5         +0.0  ok
    we_inputs      SS     setup      90.1      90.2         -0.1  ok
    we_inputs      SS     hold       63.0      63.2         -0.2  ok
    we_outputs     SS     setup     189.1     195.5         -6.4  ok
    we_outputs     SS     hold      175.4     175.7         -0.3  ok
    resets         SS     setup    1234.4    1032.4       +202.0  reported
    resets         SS     hold          -         -            -  none
    scan_inputs    SS     setup     280.2     280.9         -0.6  ok
    scan_inputs    SS     hold       52.5      52.8         -0.2  ok
    scan_outputs   SS     setup     367.9     373.0         -5.1  ok
    scan_outputs   SS     hold      138.3     138.3         +0.0  ok
    test_controls  SS     setup         -         -            -  none
    test_controls  SS     hold          -         -            -  none
    ing_inputs     FF     setup     612.9     613.0         -0.1  ok
    ing_inputs     FF     hold       13.6      13.2         +0.3  ok
    ing_outputs    FF     setup     674.3     674.5         -0.2  ok
    ing_outputs    FF     hold       77.5      77.5         -0.0  ok
    we_inputs      FF     setup     349.8     349.9         -0.0  ok
    we_inputs      FF     hold       65.0      65.1         -0.1  ok
    we_outputs     FF     setup     422.6     422.8         -0.2  ok
    we_outputs     FF     hold       87.8      87.8         -0.1  ok
    resets         FF     setup    1229.1    1110.6       +118.5  reported
    resets         FF     hold          -         -            -  none
    scan_inputs    FF     setup     490.3     490.7         -0.4  ok
    scan_inputs    FF     hold       24.8      24.9         -0.2  ok
    scan_outputs   FF     setup     531.9     532.1         -0.2  ok
    scan_outputs   FF     hold       65.4      65.3         +0.1  ok
    test_controls  FF     setup         -         -            -  none
    test_controls  FF     hold          -         -            -  none
    view check PASS

No judged group is more than 0.3 ps kinder in the view than in the routed
top, and no single port more than 1.6 ps (``ing_tone[66]``, hold at SS). The
resets are reported without a verdict, as in 1.0. The planted view, with the
weight engine's input setup arcs 20 ps smaller, failed as it should (+19.9 ps
kinder).

Open
----

* Release 1.1 needs a whole run that ends in ``make signoff: PASS``, on a
  commit with a repair of the top's scan-enable hold in mode ``shift`` and
  a mended count check in the flat timing.
* The flat timing's count of failing hold endpoints by level exceeds the
  timer's by one in the planted late-enable session on r19's outputs; the
  cause is not found (not an end near zero slack).
* The top's scan-enable tree misses hold at two SE pins with the enable live
  (-7.9 ps FF, -16.4 ps SS). The fix is a hold repair in mode ``shift`` with
  the enable live at its budget, on the scan-enable pins alone, at the clock
  tree and in the ECO stage, followed by the same check.
* No repair stage times mode ``shift``, so the partition's hold at its
  scan-enable pins in ``shift`` (+8.8 ps at FF) is what the enable's buffer
  tree gives; one build of r18 gave +5.1 ps.
* Leakage did not fall (above).
* The top's sign-off holds ``scan_en`` in ``shift`` (design review C3), as
  in 1.0.
