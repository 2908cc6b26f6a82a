r18: hold-cell recovery, diagnosis, scan order by clock leaf and derived margins
=================================================================================

Release 1.0 (commit 1325202, run r17) spent 17,545 hold cells at the top and
2,672 in each partition, 39,000 in all. Nearly all of them sat on scan shift
links. This run finds why, moves the scan order to where the cause is, puts
the kit's delay cells into the partition's hold repair (and keeps them out of
every other repair), and derives the flow's setup and hold margins from a
correlation with sign-off. The new layouts were built from the flow of commit
1cfea55 and meet the job's targets: 1,111 hold cells in the partition and 5,067
at the top. The partition's sign-off passed every check but the record check,
whose table still holds 1.0's figures, and the top was signed off in part
(below). The release run of these layouts has not been made.

Diagnosis
---------

``make hold-diagnosis`` rebuilt each level's clock-tree stage from r17's
placement with hold repair left out (``FLOW_HOLD_REPAIR=0``) and with 1.0's
scan order (``HOLD_SCAN_ORDER=0``), in a folder of its own, and timed the worst
hold path of every endpoint on the placement estimate, at FF and at SS, in
mode ``func``. Commands (THREADS=4):

::

    make hold-diagnosis LEVEL=csp_ant BUILD=<r17 build> HOLD_DIAG=<folder>/before HOLD_SCAN_ORDER=0
    make hold-diagnosis LEVEL=csp_top BUILD=<r17 build> HOLD_DIAG=<folder>/before HOLD_SCAN_ORDER=0

Each failing scan link has the same make-up: the launch flop's
clock-to-output of about 31 ps at FF, a wire of well under a picosecond, a
hold time of 5 to 7 ps and the 10 ps uncertainty. A link between two flops
of one clock leaf therefore has about 15 ps of slack at FF. Every link below
the 8 ps flow margin had its capture clock later than its launch clock, by
37 ps on average at the top and 20 ps in the partition at FF (105 and 53 ps
at SS). The placement's stitch walks by location alone, so half of the
partition's links and two thirds of the top's join flops on different
leaves.

=========================================  ============  ============  ============  ============
scan links, clock-tree stage, no repair    top FF        top SS        ant FF        ant SS
=========================================  ============  ============  ============  ============
links                                      19,330        19,330        3,994         3,994
below the 8 ps margin                      8,940         4,272         986           228
mean slack of those (ps)                   +0.4          -9.1          +2.7          +3.2
capture later than launch, mean (ps)       37.0          104.7         19.5          53.0
no cell needed with a 4 ps margin          13,912        15,641        3,445         3,889
no cell needed with a 0 ps margin          15,857        16,491        3,774         3,949
no cell needed, capture no later           19,330        19,330        3,992         3,994
ends taking two or more HB1 cells          676           67            0             0
=========================================  ============  ============  ============  ============

The last row counts the links whose deficit one larger delay cell covers
where the smallest would be needed twice or more. All of them do: one cell
of the right size always suffices, so strings of small cells are not where
the cells went. At the top a 4 ps margin would spare 3,522 of the 8,940 links
and a 0 ps margin 5,467, while capture no later than launch spares every one. Hold slack of the
top's links at FF, in ps (counts per band):

==========  ======  ======  ======  ======  ======  ======  ======  ======  =======
order       -30     -15     -10     -5      0       4       8       12      20 up
==========  ======  ======  ======  ======  ======  ======  ======  ======  =======
placement   49      601     1,398   1,425   1,945   3,522   2,597   6,852   941
by leaf     23      36      127     254     302     481     544     15,185  2,378
==========  ======  ======  ======  ======  ======  ======  ======  ======  =======

Each column counts the links from its own bound up to the next one (the
first from -30 to -15 ps, the second from -15 to -10 ps). The non-scan hold
endpoints behave differently. At the top 577 of 19,468 D pins were below the
margin at FF, 409 at SS: partition outputs into the report and response
registers, whose capture clock is 100 ps later on average, and the ingress
FIFO's inputs from the ports, whose budget starts at the mean clock arrival.
The partition had 159 D pins below the margin, most of them from its input
ports, and 194 bank inputs, whose hold time is 50 ps. Those ends do need cells, and the
scan order does not change them.

Fixes
-----

* **Scan order by clock leaf.** After the clock tree, each chain keeps its
  flops, its head and scan output and its first and last flop, and the rest
  are taken one leaf at a time, nearest first, with the leaves walked in
  lanes of 10.8 um across the chain's strip (``flow/scan_order.tcl``, plan
  section Scan chains). Chain lengths, chain clocks and ports stay as they
  were. Inside a leaf the walk goes by location, since the arrival there
  differs by 1 or 2 ps (90% of the top's leaves within 1.5 ps). Ordering a
  leaf by falling arrival was tried on a model of the links and saved no cell
  for 50% more scan wire. A first version joined the leaves nearest first
  with later leaves priced as distance; its last flop ended far from the scan
  output and cost 1.5 ns of setup at a scan output in mode ``func``, so the
  lane walk replaced it.
* **Delay cells.** The partition's hold repair now uses ``HB1xp67`` to
  ``HB4xp67`` as the top's does. The router picks one cell per end; the
  diagnosis shows that no end needs a string. A first build allowed the delay
  cells in every repair, as 1.0's top did, and placement took them as port
  and slew buffers (2,303 in the partition, 1,010 at the top), which cost the
  partition 13.6 ps of setup at sign-off (+31.1 ps against 1.0's +44.7 ps).
  ``repair_hold`` now allows them in hold repair alone, and the partition's
  placement came out byte-equal to 1.0's.
* **Margins.** Kept at 10 ps setup and 8 ps hold, now derived (below and plan
  section Repair margins).

With the new order, the clock-tree stage without hold repair has 1,223 top
links and 80 partition links below the margin at FF (577 and 18 at SS). The
remaining ones join two leaves: 2,183 of the top's links and 247 of the
partition's still change leaf (from 13,194 and 2,045 on the same tree), and 943
and 136 of them go into a later clock by more than 1 ps (from 5,103 and 889).
The D pins below the margin did not fall (901 at the top and 164 in the
partition at FF, against 577 and 159): they are not on the chains, and their
count moves with the setup repair of each build. The "after" diagnosis is the
same command on this run's placement without ``HOLD_SCAN_ORDER=0``.

Margins
-------

``make margin-correlation`` timed r17's routed layouts under each estimate
that the flow repairs with and joined every endpoint with the sign-off's own
slack (8,985 partition and 40,300 top hold endpoints, all joined). Worst hold
gap at FF by the estimate's own slack, top / partition, in ps (positive: the
estimate is kinder than sign-off):

================  ===========  ===========  ===========  ===========  ===========
estimate          8-10 ps      10-12 ps     12-15 ps     15-20 ps     20-30 ps
================  ===========  ===========  ===========  ===========  ===========
placement         0.3 / 0.1    2.0 / 1.6    3.9 / 3.9    5.8 / 3.8    13.0 / 11.7
global routes     0.7 / 0.9    2.2 / 1.6    4.4 / 3.4    7.0 / 3.8    11.0 / 10.3
extraction        0.5 / 0.8    1.5 / 1.2    1.7 / 1.5    3.8 / 2.8    4.3 / 4.9
================  ===========  ===========  ===========  ===========  ===========

The repair pads ends to its margin, and below 15 ps no estimate is more than
4.4 ps kind, so 8 ps holds at every stage. The larger gaps are at ends 20 ps
or more above the aim, on long wires from ports and partition outputs. Setup
gaps within 100 ps of the aim are all pessimistic; the router's timer alone is
up to 5.3 ps kinder than sign-off on port paths, which the 10 ps setup margin
covers. Per-endpoint
figures by stage and startpoint kind are in the correlation's report; the
tables above come from it.

A trial with hold repair moved from the clock-tree stage to the global routes
at 12 ps (to cover the 11 ps of the 20 to 30 ps band as well) padded the
links that a leaf gives 11 to 14 ps, and the partition took 1,477 hold cells,
over its target. The bands show that this was not needed.

Layouts
-------

Both levels were rebuilt from their sources in one build folder. Hold cells
added by stage (the setup repair's own hold buffers included):

=============  ==============  ==============  ==============
stage          clock tree      global route    ECO
=============  ==============  ==============  ==============
top, 1.0       11,918          5,613           13
top, new       2,793           2,272           2
ant, 1.0       1,997           676             9
ant, new       684             427             0
=============  ==============  ==============  ==============

The detailed router finished with no violation at both levels. The flow's own
final slack at SS setup is +40.9 ps in the partition and +87.3 ps at the top
(1.0: +38.6 and +73.8), and FF hold +8.0 and +8.6 ps.

Before and after
----------------

``make hold-figures`` (hold cells, cell area, leakage at SS) and the sign-off
figures. 1.0 is r17; "new" is this run's layouts (sign-off figures of the top
from the partial run below, where shown).

===============================  ==============  ==============  ==============  ==============
figure                           top, 1.0        top, new        ant, 1.0        ant, new
===============================  ==============  ==============  ==============  ==============
hold cells                       17,545          5,067           2,672           1,111
hold cell area (um2)             1,146.2         338.2           218.3           71.5
standard cells                   83,629          71,558          32,120          30,605
standard-cell area (um2)         13,167.9        12,385.2        4,260.3         4,110.1
leakage at SS, 100 C (mW)        0.9398          0.9493          1.7672          1.7706
of it in hold cells (mW)         0.0065          0.0024          0.0031          0.0004
leakage at TT, sign-off (mW)     0.1172          0.1200 (2)      1.5758          1.5773
workload power at TT (mW)        565.4           565.0 (2)       68.83           68.79
routed wire length (um)          793,535         796,365 (1)     182,230         177,855
worst setup at sign-off (ps)     +84.2           +90.2           +44.7           +45.6
worst hold at sign-off (ps)      +9.2            +10.1           +9.0            +8.8
===============================  ==============  ==============  ==============  ==============

(1) The top's partial sign-off leaves out the routing check, which gives the
wire length, so this figure sums the routed wires of the database; the same sum
on 1.0's top gives 794,249 um against the sign-off's 793,535 um.

(2) Summed from the power check's table by instance before the partial run
had written its report, and equal to its figures (564.96 and 0.1200 mW): the
top's own cells (14.66 mW, 1.0 14.77 mW) and eight
partitions at their own run's 68.79 mW. The same sums on 1.0's table give its
reported 565.4 mW and 0.1172 mW.

The top's leakage counts its own cells; the partitions' timing views carry
none. The partition's leakage is mostly its twelve banks. The hold cells were
never a large part of it: the kit's delay cells and small buffers leak about
1 to 2 nW each at SS, so 1.0's 17,545 top cells came to 6.5 uW of 940 uW. The
fall in hold cells is offset by the setup repair's threshold-voltage choices,
which move from build to build by about 1%, so leakage is flat (+1.0% at the
top, +0.2% in the partition at SS).

Both levels meet the targets: at most 8,770 hold cells at the top and 1,340
in the partition. The sign-off configuration now holds them as goals on
placed cells (74,854 and 30,788) and on cell area (no more than 1.0's).

Sign-off of these layouts
-------------------------

Partition, whole run (``signoff run signoff/csp_ant.toml`` on commit
d4109e9, with the new goals):

::

    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       13 of 15 items passed, 0 s
            fail cell_area_um2: 4110.1, recorded as 4260.3 (within 85.2)
            fail wire_length_um: 1.7786e+05, recorded as 1.8223e+05 (within 3.64e+03)
    SIGNOFF FAIL csp_ant (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except record, which compares the run with
``runs/signoff.csv`` and fails here because cell area and wire length fell by
more than 2%. A run with ``--record`` renews that table; the release run will
be one. Setup is +45.6 ps (``func``, SS), hold +9.7 ps at FF in ``func`` and
+8.8 ps in ``shift``, IR drop 0.158%.

In mode ``shift`` the partition times ``scan_en`` live at its port budget. The
flow repairs in mode ``func`` alone, where the enable is held, so the hold of
the enable's paths to the SE pins is never padded. On the first build of this
run, with delay cells as port buffers, it came to +5.1 ps at FF; here it is
+8.8 ps.

Top, in part (``signoff run signoff/csp_top.toml --only`` with every check
but the bench-level ones, which CI runs and which this job does not touch,
and routing, levels, ir and record):

::

    PASS  lock, size, structure, equiv, rtl
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions, constrained, clocks (16 of 16), sdc (23 of 23), macros
    ERROR goals        3 of 4 items passed
            error bench_ingress_stall_cycles: this run measured no figure bench_ingress_stall_cycles; ...
    SIGNOFF FAIL csp_top (not signed off): 21 passed; failed: goals; not run: design, bench, coverage, mutants, frozen, routing, antenna, ir, rebuilt, levels, faults, record

Worst slack from its timing tables: setup +90.2 ps (func, SS; shift +196.3 ps),
hold +10.1 ps (FF, both modes). The goals check failed only on the ingress
stall goal, a figure of the bench check that this run left out (CI's bench
check measures it, 0 cycles); the other three, the new placed-cell and
cell-area goals among them, passed (71,558 cells, 12,385.2 um2). Not run:
routing (about four hours on the top), ir and levels, left for the release run,
and record. Power 564.96 mW, leakage 0.1200 mW, as the table above has them.

Own checks on the new layouts (``make own-checks-layout``), all passed: the
four-state reset check, the M7 check with its planted cases, the scan shift
simulation of both routed netlists (4 chains of 998 and 999 flops in the
partition and 6 of 11,821 to 11,830 and 1,990 at the top shift intact, and each
broken copy fails), the floorplan checks, the Vt mix (SLVT 4.2% at both levels;
1.0 had 3.5% and 3.0%) and the trunk share (98.7% and 95.8%; 1.0 had 98.7% and
95.9%). On the sign-off outputs, the four flat timing sessions passed (func SS
setup +45.6 ps, FF hold +9.7 ps; shift SS +196.3 ps setup) and the clock slew
passed at every corner, worst 58.6 ps at the top's SS (limit 60 ps; 1.0 had
58.2 ps). The flat timing's first summary stopped with "no sign-off report"
while the top's run was still going; run again after it, ``make flat-timing``
passed. The scan-enable checks and the view check were not run.

Open
----

* The release run of these layouts (``make signoff SIGNOFF_FLAGS=--record``
  on a clean clone) has not been made, so release 1.1 does not exist yet.
* No repair stage times mode ``shift``, so the partition's SE-pin hold there
  (+8.8 ps) is whatever the enable's buffer tree gives; one build gave 5.1 ps.
* Leakage did not fall: the hold cells leaked little, and the rest moves with
  the setup repair.
* The margins are derived from 1.0's layouts. Repeated on this run's layouts
  (with the timing tables of the sign-off runs above), the correlation gives
  the same picture: the worst hold gap up to 15 ps of own slack is 3.0 ps in
  the partition and 3.1 ps at the top, and 7.4 and 11.8 ps at 20 to 30 ps;
  setup is pessimistic within 100 ps of the aim at both levels.
