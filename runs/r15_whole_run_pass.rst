r15: make signoff on commit a3e87d0, SIGNOFF PASS at both levels
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
a3e87d0 from 21:57 to 02:40 (4 h 43 min). That commit has the layouts of r14
(3853b57, whose layouts are those of 8c7b104) with the outline goals added to
the limits and an empty ``signoff/pending``. Both levels gave SIGNOFF PASS,
every own check passed, and the run ended in ``make signoff: PASS``. It is
the first whole run that signs off the block.

::

    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: PASS

The record check wrote both levels' rows of ``runs/signoff.csv`` and came
out equal to the rows that r14 wrote from the same layouts. The partition's
run took 13 minutes and the top's 4 h 25 min, of which the routing check
took about four hours tile by tile.

Commits after a3e87d0 change the flow (the ECO stage), the constraints of
mode ``shift`` (``scan_en`` live) and the hand-off views, so the layouts of
later commits are not the ones signed off here. r16 has the checks of those
changes; the next whole run covers them.

==============================================  ==============================
checks at the top                               result
==============================================  ==============================
lock, size, structure, design, equiv, bench,    pass
rtl, coverage, gatesim (24 of 24), mutants,
power, grid, crossings (7 of 7), placement,
electrical, parasitics, corners, macros, lvs
slack                                           36 of 36; setup +64.4 ps (func,
                                                SS), hold +8.3 ps (FF)
drc                                             no judged marker
ir                                              0.49% worst rail against 1.7%
exceptions, constrained, clocks, sdc            pass (3, 19, 16 and 23 items)
routing                                         6 of 6
levels, goals                                   pass; die area 275,412 um2
                                                against at most 275,413
record                                          figures written, not compared
frozen, antenna, rebuilt, faults                n/a
==============================================  ==============================

Sign-off figures of the top (``report.json``):

========================  ==============
figure                    value
========================  ==============
setup, func SS            +64.4 ps
setup, shift SS           +90.0 ps
hold, FF (both modes)     +8.3 ps
clock skew                33.4 ps
clock slew (TT)           33.4 ps
port skew                 15.7 ps
power (workload)          565.4 mW, of which 550.7 mW in the partitions
IR drop, worst rail       0.49% (3.4 mV)
placed cells              84,172
utilisation               72.9%
wire length               786,763 um
die                       741.312 x 371.52 um
========================  ==============

The partition's run gave setup +44.7 ps, hold +8.6 ps, IR drop 0.158% and
68.8 mW, of which 65.0 mW in its twelve banks.

Own checks
----------

The four-state reset check, the reserved M7 tracks in the GDS, scan shift at
both levels, the floorplan and Vt mix, and the trunk share (98.7% and 94.0%)
passed beside the top's run, each with its planted fault failing. The flat
timing and the clock slew passed after it:

::

    mode   corner check    worst failing      top  top own   change partition      own   change
    func   SS     setup    +44.7       0    +64.4    +64.4     +0.0    +44.7    +44.7     +0.0
    func   FF     hold      +8.3       0     +8.3     +8.3     +0.0     +8.6     +8.6     +0.0
    shift  SS     setup    +90.0       0    +90.0    +90.0     +0.0  +8868.7  +3252.6  +5616.1
    shift  FF     hold      +8.3       0     +8.3     +8.3     +0.0     +8.6     +8.6     +0.0
    flat timing PASS
    clock slew PASS

The hand-off views of both levels were written in this run. A later view
check on them (r16) found the top's FF and TT views written with the
partition's SS view and on the router's extraction; both are fixed in later
commits, so these views are not the ones to hand off.

What this run does not cover: the checks that later commits added (the ECO
stage, the live scan enable, the abstract's M7 openings, the view check and
the scan-enable comparison), which r16 ran outside a whole run.
