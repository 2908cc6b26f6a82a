r16: post-route ECO stage, live scan enable, CI and the hand-off views
======================================================================

These runs check the changes that came after r15's commit, on layouts built
in the working tree. None of them is a whole sign-off run: the sign-off
command ran with ``--only`` on its timing checks, and the own checks read
those outputs. The design is signed off only by the next whole run.

ECO stage
---------

Stage ``5_3_eco`` now sits between detailed routing and fill at both levels
(``flow/eco.tcl``). It extracts the routed wires, repairs slew, capacitance,
setup and hold at SS and FF with the flow's margins (10 ps setup, 8 ps hold),
legalises only the new and resized cells, reroutes the nets that they touch,
and checks antennas and DRC. With the router's default hold repair the top
took 3,827 buffers for 14 registers short of the margin, because that repair
also pads registers that meet it narrowly. With only missing registers
repaired and no cell moved, the stage added:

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

The slack in the table is the flow's own, on its extraction. The partition's
sign-off hold at FF rose from +8.6 ps (r15) to +9.0 ps on the ECO layout.

Scan enable in shift mode
-------------------------

``scan_en`` is now live in mode ``shift`` at its port budget. The partition's
timing checks passed at once, with 3,994 more endpoints timed (the scan-enable
pins):

::

    PASS  slack        36 of 36 items passed, 242 s
    PASS  exceptions   3 of 3 items passed, 372 s
    PASS  constrained  19 of 19 items passed, 373 s
    PASS  clocks       10 of 10 items passed, 373 s
    PASS  sdc          22 of 22 items passed, 373 s
    figures: period_ns=1.176 setup_slack_ns=0.044655 hold_slack_ns=0.009043 timed_endpoints=21964

At the top, the first try failed setup in shift mode by 712 ps at SS. The
enable was timed on ``clk_core`` alone, so its paths into the ``clk_phy``
flops of the ingress FIFOs fell under the crossings' 1176 ps bound:

::

    fail setup/shift/SS: -0.71217 ns (at least 0), scan_en to g_lane[1].u_fifo.g_entry[2].stored[20]$_DFF_P_/SE;
         4044 of 59642 endpoints miss, by 1594 ns in all

The tester runs both clocks at the shift period, so the enable now takes its
budget on ``clk_phy`` as well. The second try bounded the enable's paths by a
maximum delay of the shift period from the port. It passed slack in every
mode and corner (36 of 36), but the sdc check refuses any maximum delay over
one ``clk_core`` period:

::

    FAIL  sdc          22 of 23 items passed, 8168 s
            fail limits/shift: set_max_delay: 10 (at most 1.176)

The third form times each clock's flops against the enable's arrival on
their own clock, and takes the other clock's arrival off by a false setup
path through the port, in each direction. Hold across the clocks was already
false under the crossings. Timed on the second try's outputs, the flop that
had failed now has +8,624 ps of setup and +544.6 ps of hold, and the worst
enable hold is +17.1 ps at SS (``u_reset_ctrl.state[1]``, on ``clk_phy``).
CI's early run of the top then refused this form:

::

    FAIL  exceptions   2 of 3 items passed, 105 s
            fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/csp_top.sdc:86, ...
    FAIL  constrained  18 of 19 items passed, 105 s
            fail crossings/shift: clk_core to clk_phy: no bound on the paths to g_lane[0].u_fifo.g_entry[0].u_gate.u_icg/SE, ...
            note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

A crossing must keep a bound of at most 1176 ps, and the enable's tree into
the ``clk_phy`` flops cannot meet it: the enable arrives 1.08 ns after the
``clk_core`` edge (the mean clock arrival of 0.61 ns plus its 470 ps budget)
and takes 0.76 ns more to the FIFO flops at SS. So the top holds ``scan_en``
in ``shift`` again, as in r15, and finding C3 stays open at the top. The
partition keeps its enable live. The top's partial run on the third form was
stopped once CI had shown this; it had passed slack in every mode.

``make scan-enable-compare`` times shift mode on the sign-off outputs twice,
with the enable live and held, and fails if any endpoint other than a
scan-enable pin gains slack:

=======  ======  ===============  ===============  ===========================
level    corner  live             held             other endpoints
=======  ======  ===============  ===============  ===========================
csp_ant  SS      +2624.0 / +23.9  +3252.8 / +25.8  74 stricter (up to 4.2 ps)
csp_ant  FF      +3048.7 / +9.0   +3363.1 / +9.0   154 stricter (up to 4.1 ps)
csp_top  SS      +289.9 / +17.1   +289.9 / +24.5   none changed
csp_top  FF      +709.1 / +9.2    +709.1 / +9.2    4 stricter (up to 0.02 ps)
=======  ======  ===============  ===============  ===========================

The figures are worst setup and hold in ps. The endpoints that change are SI
and D pins whose library constraints are conditioned on SE. With SE live,
the timer takes the worse of the two conditions, so the change is always
stricter. The planted case, which drops the hold uncertainty for the live
run, fails as it should.

CI
--

``.ci/run`` ran on a clean clone with an empty home. As a new user it
stopped in the sign-off command, whose interpreter lies in a folder that only
root can read. ``make tools-check`` now runs every tool once, so that this
stops CI at once with the reason. As root it passed in 1,201 s, with the
function checks of both levels and the layout checks side by side. On
2fe408e, with the top's enable held again, it passed in 1,077 s, and a flat
timing session in shift mode at FF wrote the held enable down and passed.

Own checks on the ECO layouts
-----------------------------

The layouts were built again in a folder of their own, and both DEFs and the
partition's three timing views came out byte for byte equal to the ones that
the sign-off runs above had read. On them, and on those runs' outputs:

===============================  =============================================
check                            result
===============================  =============================================
four-state reset check           pass, and fails without reset
reserved M7 tracks               pass on the GDS (18,787 M7 shapes) and on the
                                 abstract (3,861 strips, none too close, every
                                 M7 shape covered); the three planted cases fail
scan shift                       pass at both levels, 6 chains of 51,282 flops
                                 flat; the broken copies fail
floorplan, Vt mix, trunk share   pass; SLVT 3.5% (partition) and 3.0% (top);
                                 trunks 98.7% and 95.9% on their layers
flat timing                      pass at every mode and corner; setup +44.7 ps
                                 (SS), hold +9.0 ps (FF)
clock slew                       pass at SS, TT and FF at every level
scan-enable comparison           pass at both levels and corners (above)
view check                       pass (below)
===============================  =============================================

The flat timing's summary against each level's own figures could not be
written until the top's partial run had written its ``report.json``; the
four sessions themselves passed. They ran with the second form, in which the
enable is live at the top too, so they timed the whole scan-enable tree flat
in shift mode:

==========  ======  =============  ============  ==========  =======  =======
corner      pins    latency min    latency max   worst slew  setup    hold
==========  ======  =============  ============  ==========  =======  =======
SS          51,282  75.8 ps        1,901.1 ps    82.8 ps     +7003.1  +13.6
FF          51,282  40.3 ps        954.7 ps      43.0 ps     +8220.2  +7.2
==========  ======  =============  ============  ==========  =======  =======

Hand-off views
--------------

The top's views of r15's commit had been written on the router's extraction
and, at FF and TT, with the partition's SS view, because make names that
view once for the default corner. A view check on them failed: the
weight-engine outputs read 5.7 ps kinder in the view than in the routed top
for hold at SS, and ports spread by up to 23 ps either way. The top's views
now take the sign-off's parasitics and the partition's view of their own
corner. ``make view-check`` on them:

::

    group          corner check      view    routed  view-routed  status
    ing_inputs     SS     setup     419.0     419.2         -0.2  ok
    ing_inputs     SS     hold       28.3      27.9         +0.4  ok
    we_inputs      SS     setup     106.7     106.8         -0.1  ok
    we_outputs     SS     setup     223.1     231.2         -8.2  ok
    we_outputs     SS     hold      156.4     156.6         -0.1  ok
    resets         SS     setup    1246.5    1041.7       +204.8  reported
    scan_inputs    FF     hold       15.6      15.7         -0.1  ok
    we_inputs      FF     hold       54.7      54.4         +0.3  ok
    view check PASS

Every judged group is within 0.5 ps on the kind side. The resets are
reported without a verdict, since the block bounds them by a maximum delay
that ignores clock latency, which a Liberty arc cannot carry; the
integration notes tell the SoC to time them against that bound. The planted
view, with the weight engine's input setup arcs 20 ps smaller, fails as it
should.
