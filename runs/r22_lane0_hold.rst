r22: lane 0 flows behind a TICK that waits
==========================================

A TICK sent right after a round of 12 entries waits up to about 18 x 12 +
75 = 291 ``clk_core`` cycles for the round's decisions. A packet whose header
came 160 ``clk_phy`` cycles after the TICK's (about 213 ``clk_core`` cycles)
then queued in the configuration decoder, whose four-word buffer held lane 0
once two words waited behind the command. The reply beats behind that packet
filled lane 0's FIFO, and ``ing_ready[0]`` fell for 1 to 4 ``clk_phy``
cycles until the TICK acted. Release 1.1 has this fault. Its documents had
narrowed the lane-0 rule to TICKs sent 256 ``clk_phy`` cycles after the
round instead.

Fix
---

Commit 36a3fcf changes one top unit and no partition. ``csp_config_decoder``
buffers eight words and holds lane 0 once six are queued. The hold is
registered, so the two words still in dispatch's pipeline when it rises
also fit. No command waits as long as two packet spacings (about 425
``clk_core`` cycles), so at most one packet of three words can queue behind
a waiting TICK, and the hold is never reached at 160 ``clk_phy`` spacing.
The TICK's wait, the decision time and the 64-cycle gap are unchanged.
Commit 9155702 gives the interface's lane-0 rule back without its condition
on the TICK, and the plan and the integration notes follow.

Tests
-----

The top bench gained ``early_tick`` (commit caf40a2): 12 trials in which 12
entries end a round of 16-beat replies together, the TICK follows 1 to 4
``clk_phy`` cycles after the last close, a GAINS, LOOP or OPEN has its header
160 cycles behind the TICK, and a 200-beat reply of an unknown tag follows it
on lane 0. It checks that lane 0 never stalls, that the next round reads back
as the model gives it, and that an opened tag is in force 64 cycles after its
packet. It shares run 12 with ``packet_spacing``, since the sign-off takes
twelve runs. Commit 5958a73 brings the bench's lane-0 monitor to the six
words of the interface.

=====================================  =====================  ==================
check, in the simulator                before (381de97)       after
=====================================  =====================  ==================
early_tick, seed 1                     lane 0 held in 9 of    0 of 12; 0 of 144
                                       12 trials, 1 to 4      readouts differ
                                       cycles
early_tick, seeds 2 and 3, phases      9, 9, 7 and 7 of 12    0 of 12 in each
400 and 900 ps                         held
lane-0 monitor, run 12                 fails (trials 1 to     passes
                                       10)
decoder with its hold at three words   2 of 12 trials held,   not applicable
(scratch copy)                         monitor fails
every other top test                   pass                   pass
=====================================  =====================  ==================

On 381de97's decoder every readout still matched the model, so only the
lane-0 checks see the fault. A scratch entry table whose TICK does not wait
for its decisions put every entry off, so the readout check works.

Layouts
-------

Synthesis of the top: 46,934 cells and 19,864 registers (46,343 and 19,725
in r21; bar 48,000). The partition is unchanged, and its routed DEF is byte
for byte r21's. The top's layout from the same flow (flow figures, after the
ECO stage):

=================================  ===================  ===================
figure                             r21                  r22
=================================  ===================  ===================
setup, SS                          +69.9 ps             +77.6 ps
hold, FF                           +8.2 ps              +8.3 ps
overflow after global route        1 track, 1 edge      0
hold cells                         3,994, 254.87 um2    5,214, 351.63 um2
standard cells                     72,597               74,312
standard-cell area                 12,570.80 um2        12,742.86 um2
leakage at SS                      0.9589 mW            1.0401 mW
=================================  ===================  ===================

The hold cells rose by 1,220, almost all of them on the D pins of the
registers that take the partitions' responses and reports
(``g_part[].resp_data``, 557 to 1,094, and ``report_data_stage``, 397 to 615),
not near the decoder. Those paths start inside the partitions, whose views
are unchanged, so the top's placement and clock tree moved their capture
clocks later. The hold cells' own leakage is 0.0025 mW, so they do not
explain the rise in leakage. Neither was looked into further.

.. image:: r22_csp_top_final.png
   :width: 480
   :alt: routed top of r22

The routed top (``make picture LEVEL=csp_top PICTURE_STAGE=6_final``); its
DEF and synthesis netlist are byte for byte those of the whole run below.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 9155702 (the fix
and its documents, before the new test), from 22:03 to 01:13, ended in
``make signoff: FAIL``. The partition passed with r21's figures and the same
routed DEF. The top failed one item of its electrical check:

::

    FAIL  electrical   12 of 13 items passed, 4917 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid[5]
    SIGNOFF PASS csp_ant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL csp_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_ingress_stall_cycles=0 synth_cells=46926 die_area_um2=2.7541e+05 core_area_um2=2.7301e+05
      cell_area_um2=12743 wire_length_um=7.9695e+05 power_mw=565.79 period_ns=1.176 setup_slack_ns=0.082713
      hold_slack_ns=0.009658 timed_endpoints=82333 exceptions=10 excepted_endpoints=6294 max_delays_ns=1.176
    flat timing PASS          (func SS setup +45.6, FF hold +9.7; shift SS hold +23.1, FF hold +9.7)
    clock slew PASS           (worst 58.2 ps, in a partition's bank tree at SS)
    Scan-enable tree: 51678 pins, latency 89.9 to 1989.0 ps, worst slew 82.2 ps, setup +7372.5 ps, hold +30.1 ps   (SS)
    Scan-enable tree: 51678 pins, latency 47.8 to 973.8 ps, worst slew 51.2 ps, setup +8467.9 ps, hold +14.5 ps   (FF)
    scan-enable correlation PASS
    scan csp_ant: every chain shifts intact, and the broken copy fails as it should
    scan csp_top: every chain shifts intact, and the broken copy fails as it should
    view check PASS
    make signoff: FAIL

Every own check passed, and each planted case failed as it should. The
top's mutant check left r14's two survivors (12 and 95); the bench check
passed 16 of 16 on the bench of 9155702, which does not hold ``early_tick``
yet. That test and the tighter lane-0 monitor passed the sign-off's bench
check on their own commits (lock, design and bench only) and in CI.

Cause of the miss: placement put a buffer on every data port, and the tree
stage's setup repair took the one on ``ing_valid[5]`` out, so the port drove
an AND gate straight from the tree stage on. In r21 the same repair happened
to keep it. Nothing in the flow held the port buffers, and nothing before
the sign-off looked for them. Commit 3f183be marks every port net that meets
only buffers as do-not-touch right after placement's port buffering (run
r23).

Not run: a whole run of the commits after 9155702. This run is not a
release: release 1.1 (r21) stays the signed-off state.
