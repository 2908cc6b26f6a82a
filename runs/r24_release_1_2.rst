r24: release 1.2, the lane-0 fix signed off at both levels
==========================================================

The whole run of the lane-0 fix (r22) failed the top's sign-off on one
electrical item, and the flow was mended to keep every port's buffer (r23).
This run is the whole sign-off of that state: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 6c38c9b (the decoder of
36a3fcf, the bench of caf40a2 and 5958a73, the flow of 3f183be and 2a8ecd8,
and the records up to r23), from 03:47 to 07:55 on 15 cores. It ended in
``make signoff: PASS``, and 6c38c9b is release 1.2.

Layouts
-------

The run rebuilt both levels from their sources. Both levels' DEF, the top's
routed netlist and its synthesis netlist are byte for byte those of r23, so
r23's flow figures and picture (``r23_port_buffers.rst``,
``r23_csp_top_final.png``) are this layout's: top setup +52.0 ps and hold
+8.0 ps after the ECO stage, 5,012 hold cells at the top and 1,111 in the
partition, SLVT 4.1% of 74,097 top cells, top leakage 0.9756 mW at SS. Global
routing left no overflow at the top and 1 track on 1 gcell edge in the
partition; detailed routing left no violation at either level.

Sign-off
--------

::

    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_reply_cycles=4003 synth_cells=20837 die_area_um2=23169 core_area_um2=22514 cell_area_um2=4110.1
      wire_length_um=1.7782e+05 power_mw=68.787 period_ns=1.176 setup_slack_ns=0.045374 hold_slack_ns=0.008802
      timed_endpoints=21964 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS csp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_ingress_stall_cycles=0 synth_cells=46926 die_area_um2=2.7541e+05 core_area_um2=2.7301e+05
      cell_area_um2=12708 wire_length_um=7.9752e+05 power_mw=565.47 period_ns=1.176 setup_slack_ns=0.059802
      hold_slack_ns=0.009088 timed_endpoints=82333 exceptions=10 excepted_endpoints=6294 max_delays_ns=1.176

    csp_top, the longest checks (seconds from the start of its run):
    PASS  mutants      2 of 2 items passed, 3299 s
    PASS  drc          3 of 3 items passed, 5437 s
    PASS  power        4 of 4 items passed, 7959 s
    PASS  lvs          7 of 7 items passed, 8190 s
    PASS  ir           2 of 2 items passed, 11166 s
    PASS  routing      6 of 6 items passed, 11678 s

The top's DRC, which r23 stopped unfinished, passed here (no judged marker).
The top's static drop is 0.488% on VSS and 0.435% on VDD, the partition's
0.156%. The clock slew at TT is 33.5 ps at the top and 34.5 ps in the
partition.

Own checks of the run (``build/sta`` and the run's log):

::

    flat timing PASS          (func SS setup +45.4, FF hold +9.1; shift SS hold +26.4, FF hold +9.1)
    clock slew PASS           (worst 58.1 ps, flat at SS, in a partition's bank tree)
    Scan-enable tree: 51678 pins, latency 86.3 to 2031.9 ps, worst slew 82.4 ps, setup +7320.4 ps, hold +23.6 ps   (SS)
    Scan-enable tree: 51678 pins, latency 45.3 to 991.8 ps, worst slew 51.7 ps, setup +8442.4 ps, hold +11.6 ps    (FF)
    scan-enable correlation PASS
    scan csp_ant: every chain shifts intact, and the broken copy fails as it should
    scan csp_top: every chain shifts intact, and the broken copy fails as it should
    reserved M7 tracks PASS   (GDS and abstract)
    xcheck: no control output unknown after reset
    trunk share PASS          (98.7% on M5/M6 in the partition, 95.2% on M6/M7 at the top)
    view check PASS
    make signoff: PASS

Every planted case of the own checks failed as it should (four in the flat
timing's selftest, the broken scan copies, the M7 cases, the planted view,
the four-state check without reset and the scan-enable correlation's table
without its correction). The mutant checks caught 29 of 30 and 20 of 20 in the partition and 29 of
30 and 19 of 20 at the top. The survivors are known from earlier runs: the
partition's 7 (a clock gate's test enable stuck at 0, seen only with
``test_mode`` high, where the bench does not run; r05 and every whole run
since) still has no test, and the top's 12 and 95 are r14's, equivalent in
functional mode.

Before and after, at sign-off:

=============================  ====================  ====================
figure                         r21 (release 1.1)     r24 (release 1.2)
=============================  ====================  ====================
top setup, SS                  +77.4 ps              +59.8 ps
top hold, FF                   +10.0 ps              +9.1 ps
partition setup, SS            +45.6 ps              +45.4 ps
partition hold, FF             +8.8 ps               +8.8 ps
top synthesis cells            46,335                46,926
top standard-cell area         12,570.8 um2          12,707.6 um2
top hold cells (flow's count)  3,994                 5,012
power, workload at TT          565.69 mW             565.47 mW
top wire length                797,661 um            797,523 um
static IR drop, worst rail     0.49%                 0.49%
flat scan-enable hold, SS/FF   +22.4 / +11.0 ps      +23.6 / +11.6 ps
=============================  ====================  ====================

``runs/signoff.csv`` is the table that this run wrote. The hand-off views
(``make handoff-all``, inside the run) are these files:

=======================  ============  =======================  ============
``csp_ant``              bytes         ``csp_top``              bytes
=======================  ============  =======================  ============
csp_ant.gds              56,598,874    csp_top.gds              348,648,430
csp_ant.lef              132,741       csp_top.lef              319,130
csp_ant.pins             379           csp_top.west.pins        961
\                                      csp_top.east.pins        168
csp_ant.spef             27,191,274    csp_top.spef             96,015,045
csp_ant.v                3,424,863     csp_top.v                9,580,522
csp_ant_SS.lib           621,122       csp_top_SS.lib           2,005,857
csp_ant_TT.lib           639,688       csp_top_TT.lib           1,992,950
csp_ant_FF.lib           649,901       csp_top_FF.lib           1,997,811
csp_ant_func.sdc         114,437       csp_top_func.sdc         359,154
csp_ant_shift.sdc        114,645       csp_top_shift.sdc        359,156
=======================  ============  =======================  ============

The view check compared the top's views with the routed top at SS and FF and
passed; port by port, the resets (reported only) aside, the views were at most 1.7 ps kinder than the routed
top (hold of ``we_req_tag[6]`` at SS) and at most 8.7 ps stricter (setup of
``we_egr_data[13]`` at SS), against the check's bound of 5 ps kinder. The integration notes' figures were written
from this run (``make integration-figures RUN=r24 COMMIT=6c38c9b``). The
top's clock-core chains 1 and 3 now give their data back inverted and 0 and
2 true (r21: chain 0 inverted), since the chains were ordered again on the
new tree; the integration notes' figures list each chain's polarity.

Hold cells at the partitions' outputs
-------------------------------------

The top's hold cells rose from r21's 3,994 to 5,012. Counted by the
registers that each chain of hold cells drives in the routed netlist, 1,302
of them feed the D pins of ``g_part[].resp_data`` (836) and
``g_part[].report_data_stage`` (466), against 954 in r21; the readout's
stored entries (510 D, 542 scan links) and the other scan links take most of
the rest. ``make LEVEL=csp_top hold-diagnosis`` (the tree stage built
again without hold repair, every hold path split into its parts) on r23's
placed layout, the same as this run's,
and on r21's shows where: at FF, 812 register D pins lie below the flow's
8 ps margin (r21: 482). All of them capture later than they launch, by 94 ps
on average, and the worst are the registers that take the partitions'
reports and read responses (``g_part[].report_data_stage``,
``g_part[].resp_data``): the partition's clock pin is reached at about 200
ps, its view gives about 137 ps from that pin to the output, and the top's
capturing register is clocked at about 364 ps (r21: 198, 137 and 356 ps).
The hold cells there make up the top's tree placing those registers later
than the partitions' clock pins; a tree that clocked them about 25 ps
earlier, or the partitions' pins later, should need fewer of them (not
tried). This was
not changed in 1.2: it costs cells and leakage, not timing.

CI on a clean clone of 33c382a (6c38c9b and one documents commit) with an
empty home passed in 961 s, beside this run.

Not run: a whole run of the commits after 6c38c9b, which change documents
and run records only.
