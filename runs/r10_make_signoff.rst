r10: both levels rebuilt from a clean clone and signed off in turn
==================================================================

A fresh clone of commit 681b8af rebuilt both levels from their sources with
``make layouts`` (synthesis to GDS, 8 minutes for both), and ``make
signoff-ant`` and ``make signoff-top`` then ran the sign-off command on each
level, the top at commit 4d1fa4c, whose changes since 681b8af are records
only. These are the steps of ``make signoff`` before its own checks, which
were added and run on the same outputs afterwards (r11). The partition came
out byte for byte as before (r08); the top took the current decoder and the
delay cells of r09.

Partition
---------

::

    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS csp_ant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========================  ===================
figure                      limit                       measured
==========================  ==========================  ===================
setup slack, func, SS       >= 0                        +44.7 ps
hold slack, func, FF        >= 0                        +8.6 ps
clock slew at TT            <= 60 ps                    34.4 ps
port register skew          <= 58.8 ps (5%)             19.5 ps
static IR drop              <= 0.3%                     0.158%
power (workload)                                        68.8 mW, 65.0 in banks
lines, branches covered     >= 90%                      100%, 100%
mutants caught              26 of 30, 14 of 20          29 of 30, 20 of 20
cells at synthesis          52,000 planned              20,837
==========================  ==========================  ===================

Top
---

The top's whole run took the current decoder (``rtl`` and ``gatesim`` now
pass) and failed two checks::

    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 3973 crossings with no [[crossing]] entry: g_lane[0].u_fifo.g_entry[7].stored[41]
            (clk_phy) to u_dispatch.stage_tone[9] (clk_core), g_lane[7].u_fifo.rd_gray[3] (clk_core) to ...
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 4210 of 'Min. spacing between V6 : 45nm' at (174.03, 178.65) in csp_top ...
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.0457 % (at most 1.7), 49.3 mV at u_ant3 (635.04, 299.352)
            fail drop/VSS: 7.2324 % (at most 1.7), 50.6 mV at u_ant3 (635.04, 298.968)

    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for csp_top: run once with --record, and commit it
    SIGNOFF FAIL csp_top (not signed off): 26 passed; failed: crossings, ir, drc, record

The run took 4 hours 12 minutes, most of it in the timing audits of each mode
at SS (45 minutes each) and in the windowed DRC. The record check fails only
because no top figures were ever recorded, and the next whole run writes them.

===========================  ====================  ========================================
figure                       limit                 measured
===========================  ====================  ========================================
setup slack, func, SS        >= 0                  +56.6 ps (shift +74.9)
hold slack, func, FF         >= 0                  +7.1 ps
clock slew at TT             <= 60 ps              33.5 ps
port register skew           <= 58.8 ps (5%)       15.8 ps
static IR drop               <= 1.7%               7.23% (VSS), 7.05% (VDD)
power (workload)                                   565.4 mW, partitions included
cells, all levels                                  211,343
cells at synthesis           48,000                44,698
lines, branches (all RTL)    >= 90%                99.7%, 99.5%
mutants caught               26 of 30, 14 of 20    29 of 30, 19 of 20 (bench of 3c34861)
===========================  ====================  ========================================

The crossings check had nothing to judge against: the configuration listed
no crossing. The draft that the check wrote names the schemes of the plan, so
the entries follow it with their reasons (commit d0e22ce): the Gray pointers
and the reset hand-shake's two levels into synchronisers, both reset pins
into their request synchronisers, and the FIFO words as qualified by the
synchronised write pointer. A run of ``--only crossings`` on the same layout
then gave ``PASS crossings 7 of 7 items passed``.

The DRC markers sat in every via stack of the grid between M6 and M8. pdngen
had put four V6 cuts 66 nm apart on each one-track M7 landing, 34 nm of
space where the deck wants 45. With ``-cut_pitch {0.08 0.08}`` on both stack
connections each landing holds three cuts 80 nm apart (commit a140c8d). The
top was routed again from its grid stage in 7 minutes: 0 DRC markers in the
router, setup +89.1 ps at SS and hold +5.4 ps at FF in the flow. On that
layout, ``--only drc,grid,ir`` gave::

    PASS  grid         7 of 7 items passed

and its DRC had read 242 of its 570 windows, with no V6.S.1-2-3 marker among
them (the same windows of r10 held them throughout). That run had not
finished either, so the top's DRC on the new layout is not yet a result. Its
``ir`` item passed only because the partitions' power was missing from that
folder, so it is not counted.

The bench of commit 3c34861, which reaches more branches and kills three more
mutants, ran on this layout's netlists with ``--only
lock,design,bench,coverage,mutants,gatesim,crossings``: all seven checks pass,
with gatesim 24 of 24.

The IR drop is open. The solver reports each partition's load at one node at
the partition's centre, 49.3 mV down at u_ant3, and the top's own cells reach
2.3% at the north edge of the spine. Without the partitions' load, the same
top cells drop 0.31% (VDD) and 0.50% (VSS), so nearly all of the drop is the
partitions' current of about 100 mA each on its way from the bumps to their
M6 pins. The grid above the partitions (M8 and M9 straps, one-track via
stacks down to M6) was sized from the top's own power alone, and is to be
sized again for the whole load. Whether a point load at the centre is the
solver's model of a hard block, and so pessimistic, is to be found out first.

Not run on the rebuilt top: the other checks of a whole run, which is the
next one to make.

