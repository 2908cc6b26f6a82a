r05: first full sign-off of the partition
=========================================

The partition at ``STREAMS`` = 12 went through the whole flow: synthesis,
floorplan with two rows of six banks (165.0 x 140.4 um), grid, scan swap and
stitching of four chains, placement, clock tree with its trunks on M5 and M6,
setup and hold repair at SS and FF, global and detailed routing, fill and the
GDS merge. ``signoff run signoff/csp_ant.toml --record`` then ran every check
on ``build/csp_ant/6_final.def`` and ``6_final.gds``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ===================
figure                      limit                       measured
==========================  ==========================  ===================
setup slack, func, SS       >= 0                        +42.5 ps
hold slack, func, FF        >= 0                        +8.7 ps
clock slew at TT            <= 60 ps                    34.4 ps
clock skew                                              58.9 ps
port register skew          <= 58.8 ps (5%)             20.1 ps
static IR drop              <= 0.3%                     0.155% (1.08 mV)
power (workload)                                        68.8 mW, 65.0 in banks
reply time                  <= 4,100 cycles             4,003
cells at synthesis          52,000 planned              20,837
utilisation                                             57.0% placed
trunk share on M5-M6        >= 90%                      98.7% of 2,814 um
==========================  ==========================  ===================

The first run failed only ``record``, because ``runs/signoff.csv`` did not
exist yet; the second run wrote it. Notes that stay true of this result: the
bank paths rest on a typical-only view, so they are estimates; the IR drop
feeds the grid at its 32 M6 pin shapes, so the top's share is separate; the
DRC deck ran on 51 of the die's 255 windows; one mutant survives (a clock
gate's test enable, which shows only in scan mode, where the bench does not
run); 60 of 12,982 compare points of the RTL check rest on 20,000 random
cycles rather than a proof.

The layout scripts of this run are those of commit 475257f, which committed
them after the run; the database was not rebuilt from that commit before the
run.
