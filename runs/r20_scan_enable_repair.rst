r20: the top's live scan-enable tree repaired in the ECO, the flat timing's count check mended
==============================================================================================

Run r19 (``runs/r19_release_1_1.rst``) ended in ``make signoff: FAIL`` on two
own checks. This run finds the cause of each, mends it (commits b3a5ceb,
1ad20a2, 2d16648), rebuilds the layouts and reruns the two checks and the
others that read the top's routed layout. It is a verification run, not a
sign-off: the sign-off command ran on the top only in part, first its
``parasitics`` check (``--only parasitics``) for the routed netlist and the
SPEF that the own timing checks read, then four more checks (below); a
partial run is no sign-off. Release 1.1 still needs a whole run.

Build: a copy of r19's build folder, rebuilt with ``make layouts`` at each
step. The partition's DEF, netlist, abstract and timing views came out byte
for byte equal to r19's. The top was rebuilt from its floorplan, since its
settings file changed; its routed layout before the ECO is byte for byte
r19's, and the final rebuild at 7fc2db7 gave the same ECO DEF, final DEF and
netlist as the first rebuild with the repair.

Count check of the flat timing
------------------------------

The planted late enable (``tests/cases/flat_live_enable.sdc``) stopped with
"hold: 10257 failing endpoints in all, 10258 by level". A session on r19's
outputs listed every endpoint with a negative hold slack three ways: by its
slack property (10,258), by the timer's path search with a zero slack bound
(10,258, the same pins) and by the timer's violation count (10,257). The odd
one out was ``u_readout.g_entry[0].stored[372]/SE`` at -0.944 fs: the timer
counts an endpoint as failing only when its slack is below zero by more than
its 1 fs tolerance, and the script counted any slack below zero. The script
now counts as the timer does. On r19's outputs the planted case then reached
the tree and failed it (``Scan-enable tree: 51282 pins ... hold -511.7 ps``,
"scan-enable tree slack below zero"), and on r20's outputs ``make
sta-selftest`` passed, with all four planted cases failing as they should.

The top's scan-enable tree
--------------------------

No flow stage timed the enable's tree: ``func`` holds ``scan_en`` at 0 and the
top's ``shift`` mode holds it at 1. The ECO stage now adds a ``shift`` scene
at each corner with the enable live in the form of
``tests/shift/top_live_enable.sdc`` and repairs hold there with the flow's
margin. A first rebuild with that alone added one delay cell, on
``u_reset_ctrl.state[1]``'s branch, and the flow then read +11.5 ps at SS,
but the flat timing would still have failed ``u_dispatch.stage_tag[123]``:
the flow put that pin at +13.5 ps at SS where the flat timing has -16.4 ps.

The gap is the port budget's reference. The budget counts from the mean
``clk_core`` arrival, and the flat timing takes the mean over all of the
block's registers while the flow, which sees the partitions as hard macros,
takes it over the top's alone. The flat tree now writes both means:

=======  ==================  ==================  =====================
corner   all registers       top's registers     flat mean earlier by
=======  ==================  ==================  =====================
SS       544.5 ps (47,466)   573.5 ps (15,418)   28.9 ps
FF       312.9 ps (47,466)   327.6 ps (15,418)   14.6 ps
=======  ==================  ==================  =====================

``clk_phy`` reaches no partition, and its two means are equal (239.1 ps SS,
134.6 ps FF). The ECO's scenes therefore move the enable's early arrival on
``clk_core`` earlier by 31 ps at SS and 19 ps at FF
(``flow/csp_top_scan_enable_early.sdc``, ``SCAN_ENABLE_EARLY``). The values
came from scratch sessions on r19's layouts, pin by pin: the flow was up to
30.3 ps (SS) and 18.6 ps (FF) kinder than the flat timing over the pins under
60 ps of flat slack. ``make scan-enable-correlation`` now makes that
comparison from committed files and fails if the gap with the correction
exceeds the flow's 8 ps hold margin. On r20's layouts:

::

    SS: 51282 pins with a flat hold slack, worst +11.3 ps
      early 0: 17 pins under 60 ps, gap +1.2 to +30.5 ps (median +29.9), worst at u_dispatch.stage_tag[118]$_DFF_P_/SE (flat +11.3 ps)
      early 1: 17 pins under 60 ps, gap -1.4 to +1.2 ps (median -1.1), worst at u_reset_ctrl.state[1]$_DFF_P_/SE (flat +38.9 ps)
    FF: 51282 pins with a flat hold slack, worst +11.9 ps
      early 0: 98 pins under 60 ps, gap -0.3 to +18.7 ps (median +17.9), worst at u_dispatch.stage_tag[72]$_DFF_P_/SE (flat +50.6 ps)
      early 1: 98 pins under 60 ps, gap -1.4 to +0.6 ps (median -1.1), worst at u_reset_ctrl.stopped$_DFF_P_/SE (flat +55.5 ps)
    scan-enable correlation PASS

Its planted case, the table without the correction checked against the
margin, failed as it should (30.5 ps over at SS, 18.7 ps at FF). A first try
of the target also failed on a real fault: the early-arrival SDC set a global
variable that overwrote the session's own, and the join refused the table's
header; the SDC now sets none.

The ECO at the top:

::

    eco: 4 cells added, 0 resized, 0 removed, 8 nets to route again
    eco: FF hold                   7.7        8.6
    eco: shift_SS hold           -17.5       10.8
    eco: shift_FF hold            -8.1        8.6

Two of the four cells are r19's two (HB1, on ``func`` hold at FF); the other
two are HB2 cells, one on the enable's branch to each of the pins that failed
in r19 (``u_dispatch.stage_tag[123]/SE`` and ``u_reset_ctrl.state[1]/SE``).
The flat tree (``make scan-enable-tree`` on the sign-off's parasitics of this
layout) passed at both corners:

=======  ============  ============  ===================  =================
corner   hold r19      hold r20      latency r20          worst slew r20
=======  ============  ============  ===================  =================
SS       -16.4 ps      +11.3 ps      86.4 to 1,934.7 ps   83.4 ps
FF       -7.9 ps       +11.9 ps      43.0 to 952.5 ps     51.2 ps
=======  ============  ============  ===================  =================

``make hold-figures`` on the top gives 5,069 hold cells of 338.34 um2 (r19:
5,067 of 338.20 um2; target at most 8,770), 71,560 standard cells of
12,385.33 um2 (r19: 71,558, 12,385.19 um2) and 0.9493 mW of leakage at SS,
as in r19.

The worst SS pin is now ``u_dispatch.stage_tag[118]/SE``. Release 1.0 had
+13.6 ps (SS) and +7.2 ps (FF) with no repair of these pins; its margin was
not designed, and r19's clock tree and enable buffers simply left two pins
below zero.

Other own checks on r20's layouts
---------------------------------

Run on r20's layouts and the top's sign-off outputs of this run (the
partition's are r19's, whose layout is the same):

* ``make own-checks-layout``: the reset check, the reserved M7 tracks (top
  GDS and abstract, with their planted cases), scan shift through every
  chain (4 in the partition, 6 at the top over 51,282 flops, and each broken
  copy failing), floorplan and final checks at both levels (top SLVT 4.2%),
  trunk share (top 95.8%): all passed.
* ``make flat-timing``: all four sessions passed, with worst setup and hold
  of +45.6 and +24.9 ps (``func`` SS), +364.4 and +9.7 ps (``func`` FF),
  +196.3 and +24.9 ps (``shift`` SS), +711.4 and +9.7 ps (``shift`` FF). Its
  summary failed, as it must on a partial run: it compares the flat figures
  with the top sign-off's, and this run has no sign-off timing figures.
* ``make sta-selftest``: the four planted cases failed as they should.
* ``make scan-enable-compare``: passed at both levels and corners.
* ``make clock-slew``: passed; worst 58.6 ps at SS (limit 60 ps).
* ``make scan-enable-tree`` and ``make scan-enable-correlation``: above.

Partial sign-off of the top
---------------------------

``signoff run signoff/csp_top.toml --only slack,electrical,drc,lvs`` on r20's
top (a partial run, so no sign-off):

::

    PASS  electrical   13 of 13 items passed, 3447 s
    PASS  slack        36 of 36 items passed, 3456 s
    PASS  lvs          7 of 7 items passed, 3797 s
    PASS  drc          3 of 3 items passed, 5788 s
    figures: period_ns=1.176 setup_slack_ns=0.090215 hold_slack_ns=0.010077

Setup +90.2 ps (``func`` SS) and hold +10.1 ps (FF) are r19's figures; the
two delay cells on the enable's branches, which ``shift`` holds constant at
sign-off, change no timed path. The drc check ran on 570 of the die's 2,850
windows, as in r19.

CI
--

``.ci/run`` on a clean clone of 7fc2db7 with an empty home passed in
13 min 22 s (83 min of processor time), with the machine otherwise idle for
all but its first few minutes.

Not run
-------

* The sign-off command's other checks on the top (beyond ``parasitics``,
  ``slack``, ``electrical``, ``drc`` and ``lvs``), and the command on the
  partition, whose layout is r19's. The whole run ``make signoff
  SIGNOFF_FLAGS=--record`` of a clean clone of the release commit is next; it
  takes about 5.2 hours and did not fit the rest of this session.
* The hand-off views and ``make view-check``, which need the whole run.
