r21: round decisions every 18 cycles, and a TICK that waits only for the round before it
========================================================================================

The top's drift tracker held a TICK until it was idle. A loop-updating
decision ran the iterative CORDIC three times, 52 cycles each, and decisions
ran one entry at a time, so 12 entries that ended a round together kept the
TICK waiting for about 2,000 ``clk_core`` cycles, and the next round's own
reports kept it waiting longer. The next round was de-rotated with the old
prediction, packets behind the TICK acted late, and lane 0 stalled with
packets 160 ``clk_phy`` cycles apart. Release 1.0 has this fault.

Fix
---

Commit e1b9f84 changes three top units and no partition:

* ``csp_cordic`` is a pipeline paced by slots of six cycles: the normalising
  shift in the first slot, then four stages of six iterations at one
  iteration a cycle, each stage with its shifts fixed. Its angles are the
  iterative CORDIC's bit for bit (a scratch bench compared 256 vectors,
  among them zero, the extremes and every shift range, with the reference
  model, and caught a planted one-bit shift error in 158 of them).
* ``csp_tracker`` issues the sum, lower and upper vectors of a decision in
  three consecutive slots and the next decision in the slot after, so
  decisions leave every 18 cycles. A TICK that reaches the sequencer waits
  only for the entries whose reports are in, plus those whose reports come
  until 24 cycles after the last reply end that dispatch saw (a report takes
  exactly 20 cycles from dispatch, in every test). Those entries are issued
  first.
* ``csp_entry_table`` shows the tracker a TICK once, as it arrives, and goes
  ahead in the same cycle when nothing is owed, so a TICK alone still takes
  3 + ``STREAMS`` cycles.

The first form had three stages of eight iterations (a decision every 24
cycles) and no report window. A review of that form against the requirements
and the plan alone (design review, rows T1 to T6) showed that the interface
allows a TICK earlier than 256 ``clk_phy`` cycles after the round: with 12
entries the twelfth decision then came about 10 cycles after the next replies
reached the partitions, and a TICK right after the round missed the entries
whose reports were still coming. Four stages of six iterations and the
window answer both. Six stages of four (a decision every 12 cycles) were
tried and dropped: synthesis gave 47,657 top cells against the bar of 48,000.

Tests
-----

The top bench gained ``tick_round`` (the TICK 257, 1 and 192 ``clk_phy``
cycles after a round of 12 entries), ``open_behind_tick`` (an OPEN 160 cycles
behind a TICK, six trials) and ``packet_spacing`` (OPENs and TICKs 160 cycles
apart, then sustained traffic), and its timing model now holds the table to
the interface's new figures. Runs of the simulator on the RTL before and
after the fix (commits 1cc1dcf and 5c502d0):

===============================  ================================  ==========================
check                            before (1cc1dcf)                  after (5c502d0)
===============================  ================================  ==========================
tick_round, TICK at 257          12 of 12 entries off, all lanes   0 of 12; TICK taken 20.5
                                                                   cycles after its word
tick_round, TICK at 1            12 of 12 off; TICK taken about    0 of 12; 224 cycles
                                 1,950 cycles after its word       (bound 248)
tick_round, TICK at 192          12 of 12 off; about 1,700 cycles  0 of 12; no wait
open_behind_tick                 4 of 6 new tags stored nowhere;   0 of 6; 0 of 66
                                 30 of 66 entries off
packet_spacing                   lane 0 held 440 ``clk_phy``       0 cycles
                                 cycles
every other top test             pass                              pass
===============================  ================================  ==========================

The three tests passed over seeds 1 to 7, ``clk_phy`` phases of 0 to 1400 ps
and core periods of 1.1, 1.176 and 1.3 ns. With the TICK's wait tied off in a
scratch copy of the fixed RTL, the TICK at 1 left 11 of 12 entries off. The
sign-off allows twelve bench runs, so six older tests now share three runs.

The sign-off's mutant check on e1b9f84's bench (``--only mutants``) passed
with three survivors. Two are r14's (11 and 95 there, 12 and 95 here). The
new one, a skipped round that is never released
(``issue_slot == INDEX_BITS'(s)`` stuck at 0 in ``release_mask``), had no test
that follows a skipped round of an entry with a complete one.

Layouts
-------

Synthesis of the top: 46,343 cells and 19,725 registers (44,706 and 19,468
before the fix on this machine; bar 48,000). The partition is unchanged. The
top's layout from the same flow, on this RTL (flow figures, after the ECO):

=================================  ===================  ===================
figure                             r20 (1.0's RTL)      r21 (fixed RTL)
=================================  ===================  ===================
setup, SS                          +87.3 ps             +69.9 ps
hold, FF                           +8.6 ps              +8.2 ps
hold, shift, enable live, SS / FF  +10.8 / +8.6 ps      +22.4 / +8.2 ps
hold cells                         5,069, 338.34 um2    3,994, 254.87 um2
standard cells                     not recorded         72,597
standard-cell area                 12,385.33 um2        12,570.80 um2
leakage at SS                      0.9493 mW            0.9589 mW
SLVT share                         not recorded         3.9% of 72,597
=================================  ===================  ===================

.. image:: r21_csp_top_final.png
   :width: 480
   :alt: routed top of r21, the tracker's pipeline in the spine's centre

The routed top (``make picture LEVEL=csp_top PICTURE_STAGE=6_final``); its
DEF, netlist and synthesis netlist are byte for byte those of the whole run
below.

The worst setup paths at global routing run from the engine's slot register
through the collection select and the 40-bit sum into the CORDIC's vector
register (+52.9 ps), as the old engine's did, and the CORDIC's own stages
come next.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f4b44ba (the fix
and the first form of the three tests), from 16:09 to 20:01, ended in ``make
signoff: PASS``. It rebuilt both levels; the partition came out with r19's
figures and the top byte for byte as the layout above.

::

    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_ingress_stall_cycles=0 synth_cells=46335 die_area_um2=2.7541e+05 core_area_um2=2.7301e+05
      cell_area_um2=12571 wire_length_um=7.9766e+05 power_mw=565.69 period_ns=1.176 setup_slack_ns=0.077407
      hold_slack_ns=0.010034 timed_endpoints=81777 exceptions=10 excepted_endpoints=6282 max_delays_ns=1.176
    flat timing PASS          (func SS setup +45.6, FF hold +9.7; shift SS hold +25.8, FF hold +9.7)
    clock slew PASS           (worst 58.2 ps, flat at SS, in a partition's bank tree)
    Scan-enable tree: 51539 pins, latency 80.7 to 2050.3 ps, worst slew 85.3 ps, setup +7311.7 ps, hold +22.4 ps   (SS)
    Scan-enable tree: 51539 pins, latency 43.3 to 1020.2 ps, worst slew 56.9 ps, setup +8422.9 ps, hold +11.0 ps   (FF)
    scan-enable correlation PASS
    scan csp_ant: every chain shifts intact, and the broken copy fails as it should
    scan csp_top: every chain shifts intact, and the broken copy fails as it should
    view check PASS
    make signoff: PASS

Every planted case of the own checks failed as it should (four in the flat
timing's selftest, the broken scan copies, the M7 cases, the planted view and
the scan-enable correlation's table without its correction). The top's
mutant check on f4b44ba's bench caught 28 of 30 and 19 of 20; the third
survivor, in the drift tracker, was answered by the test of 06dfc26, which
CI's mutant check on that commit kills.

Before and after, at sign-off and for the top (the partition is unchanged):

=============================  ====================  ====================
figure                         r17 (release 1.0)     r21
=============================  ====================  ====================
setup, SS                      +84.2 ps              +77.4 ps
hold, FF                       +9.2 ps               +10.0 ps
synthesis cells                44,698                46,335
standard-cell area             13,167.9 um2          12,570.8 um2
hold cells (flow's count)      17,545                3,994
power, workload at TT          565.43 mW             565.69 mW
wire length                    not recorded          797,661 um
static IR drop, worst rail     0.49%                 0.49%
coverage, lines / branches     99.7 / 99.5% (all)    99.7 / 99.4% (top)
=============================  ====================  ====================

``runs/signoff.csv`` is the table that this run wrote. The hand-off views
(``make handoff-all``, inside the run) are these files:

=======================  ============  =======================  ============
``csp_ant``              bytes         ``csp_top``              bytes
=======================  ============  =======================  ============
csp_ant.gds              56,627,260    csp_top.gds              347,668,436
csp_ant.lef              132,741       csp_top.lef              319,130
csp_ant.pins             379           csp_top.west.pins        961
\                                      csp_top.east.pins        168
csp_ant.spef             27,171,931    csp_top.spef             95,851,175
csp_ant.v                3,424,863     csp_top.v                9,421,795
csp_ant_SS.lib           621,009       csp_top_SS.lib           1,967,123
csp_ant_TT.lib           639,875       csp_top_TT.lib           1,933,765
csp_ant_FF.lib           649,491       csp_top_FF.lib           1,952,980
csp_ant_func.sdc         114,437       csp_top_func.sdc         362,218
csp_ant_shift.sdc        114,645       csp_top_shift.sdc        362,220
=======================  ============  =======================  ============

The view check compared the top's views with the routed top at SS and FF
and passed. The integration notes' figures were written from this run
(``make integration-figures RUN=r21 COMMIT=f4b44ba``).

CI on a clean clone of 06dfc26 (the last bench change) with an empty home
passed in 16 min 40 s, beside the whole run; the top's mutant check left only
r14's two survivors. CI on a clean clone of 2f0df03 (the record's first
complete form) with an empty home passed in 14 min 34 s on a quiet machine.

Not run: the release 1.0 rebuild beside this run (r19 showed it byte-equal
to r17's), and a whole run of the commits after f4b44ba, which change the
bench and the documents only.
