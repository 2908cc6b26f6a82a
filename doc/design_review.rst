Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was shown with
a failing case, and the plan was changed before any RTL was written. A second
reading of the plan added findings R1 to R6. The last column names the bench
run that covers the finding; a finding whose test does not pass yet is marked
open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An OPEN ends on lane 0 one ``clk_phy`` cycle before its reply starts on
       every lane. The lane synchronisers resolve up to two core cycles
       apart, so lanes 1 to 7 look the tag up before the decoder commits it
       and drop the reply, and the round never closes.
     - high
     - A table change applies to replies that start at least 64 ``clk_phy``
       cycles after the packet. Inside the gap the match is free lane by
       lane, and the round check and the per-slot fresh flags keep the
       estimates safe.
     - top bench, ``test=table_gap``
   * - DR2
     - ``rst_core_n`` alone with a two-flop reset request leaves
       ``ing_ready`` high for about 4.7 ns and flushes 24 accepted beats.
       ``rst_phy_n`` alone makes the write pointer jump from Gray 0111 to
       0000 while the read side samples it.
     - high
     - The write side stops first, the read side resets only after that has
       crossed, the write pointers return to zero only after the read side's
       reset has crossed back, and ``ing_ready`` rises only after the read
       side's release has crossed back.
     - top bench, ``test=reset_traffic`` and ``test=reset_min``
   * - DR3
     - "Close E, open F" right after E's reply gives E's slot to F while E's
       closes and write-backs are still in flight, and a readout of E held
       by back-pressure runs into F's data.
     - high
     - A closed entry drains for 64 ``clk_core`` cycles. CLOSE aborts the
       slot's replies in every partition and ends a readout of it with a
       zero, stale, last beat. A held tag can't be opened again until the
       drain ends.
     - top bench, ``test=close_reopen``
   * - DR4
     - Lane 3 ends an entry's first reply at tone 2,000 while the other lanes
       write 249 words. With one extent per entry, lane 3 later reads 124
       never-written words.
     - high
     - Fresh flag and extent per slot in each partition. Readout runs to the
       longest extent and marks a lane's beats beyond its own extent stale,
       with zero data.
     - top bench, ``test=short_lane``
   * - DR5
     - The bank has only a typical Liberty view, which sign-off holds to 10%
       derates. With 5% the constraints fail at SS and FF.
     - high
     - The grade set-up gives the banks 1.166 and 0.90 at SS, and 1.10 and
       0.90 at FF and TT.
     - ``signoff run --early`` on the placed partition (r02), sdc check
   * - DR6
     - At about 1.5 W/mm2 over a partition, one feed point per bump at a
       50 um pitch gives 2.5% of drop against a 1.5% top share.
     - high
     - Bumps are fed over their 16 um footprints, the split is 0.3% in the
       partition and 1.7% at the top, and the M8 and M9 straps are sized
       from the top share.
     - sign-off ``ir``: the partition passes at 0.158% (r10). The top with the
       bump feed points fails at 7.05% (VDD) and 7.23% (VSS) with the
       partitions' load (r10); without that load its own cells drop 0.31%
       and 0.50%. The top had no M8 over the partitions, and the solver took
       each partition's load at the middles of its whole pin straps. With M8
       over the partitions, M9 at half the pitch and the abstract's pins in
       5 um pieces (8c7b104), the solvers outside a whole run read 0.44% and
       0.49% (sign-off's) and 1.45% and 1.27% (the router's), r12, and the
       whole runs of this layout pass ``ir`` at 0.44% and 0.49% (r13,
       r14)
   * - DR7
     - On a fresh round every partition's sums are zero, and a vectoring
       CORDIC on (0, 0) returns about 1.74 rad, which the loop would take as
       an error.
     - medium
     - The first complete round after OPEN keeps the loop at zero, and a
       round at or below the correlation floor leaves the loop alone.
     - top bench, ``test=second_reply``
   * - DR8
     - At 1.5 rad a round, a missed round leaves a 1.5 rad residual, and two
       missed rounds at 2 rad slip a cycle.
     - medium
     - Every tick advances each entry's phase and slope by their rates.
     - top bench, ``test=missed_rounds``
   * - DR9
     - A request for an entry that is open but not yet written has extent 0,
       so no beat and no ``we_egr_last`` would come.
     - medium
     - Such a request is answered like an unknown tag: one beat, zero,
       stale and last.
     - top bench, ``test=egress_edges``
   * - DR10
     - Two flips in one group give a syndrome that can't say which group
       they are in, and updating the other group would re-encode bad data as
       a valid word.
     - medium
     - A double error makes both groups of the word fresh for the update and
       both readout beats stale with zero data.
     - partition bench, ``test=inject``; top bench, ``test=inject``
   * - DR11
     - A reply cut without ``last`` and followed by another tag's reply would
       continue the first one and overrun its bank.
     - medium
     - A tag change or a tone index that does not rise closes the reply as
       cut, and beat 4,096 closes an over-long reply as cut.
     - partition bench, ``test=framing``; top bench, ``test=framing``
   * - DR12
     - A table lookup at the spine's centre pauses dispatch for three cycles,
       which overflows an 8-deep FIFO with a 5.3-cycle round trip.
     - medium
     - Each partition holds a copy of every entry's context, the tag match
       is a fixed two-cycle pipeline that never stalls, and the FIFO holds
       the round trip plus two entries.
     - top bench, ``test=workload`` (``ingress_stall_cycles`` 0)
   * - R1
     - One weak complete reply made the plan zero the loop while the banks
       kept estimates in the old phase reference. The next reply then
       arrived rotated by 180 degrees and the update cancelled the estimate.
     - high
     - Only the first complete round after OPEN keeps the loop at zero. A
       weak round skips the loop update and the prediction stays on its
       trajectory.
     - top bench, ``test=second_reply``
   * - R2
     - In a full table, "close A, open B" during a back-pressured readout of A
       refused B, and B's replies were dropped as unknown.
     - high
     - CLOSE ends the readout at once, the drain is a fixed 64 cycles, and an
       OPEN that finds a draining slot waits for it, well within the MAC's
       64-cycle gap.
     - top bench, ``test=close_reopen``
   * - R3
     - Resetting one domain changed ``ing_ready`` or the read enable
       between the other domain's clock edges.
     - high
     - Both the assertion and the release of each reset pin are synchronised
       in each domain, and the hand-shake above orders the two sides.
     - top bench, ``test=reset_traffic`` for the order of the two sides;
       the synchronised assertion itself by the sign-off ``crossings``
       check on the top's final netlist, which passes (r10)
   * - R4
     - A ``rst_phy_n`` pulse in mid-reply removed beats, yet the reply
       closed as complete with every later group shifted.
     - high
     - On a FIFO flush with the core running, dispatch cuts each lane's open
       reply and drops its remainder up to the reply's end.
     - top bench, ``test=reset_traffic``
   * - R5
     - The plan never said what an entry's lifetime does, so the MAC could
       not know whether an expired entry still holds its slot.
     - medium
     - An entry past its lifetime stays open, and its beats are stale until
       its next complete round. Only CLOSE frees a slot.
     - top bench, ``test=egress_edges``
   * - R6
     - The round check ran after the banks were written, so lanes that used
       different predictions left a mixed estimate marked current.
     - medium
     - When the lanes report one round with different round numbers, every
       lane's copy of the slot is made fresh.
     - top bench, ``test=missed_rounds``

Review of the landed design
---------------------------

A later review read what had landed, the flow and the checks as well as the
plan, and added findings C1 to C4. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The CI script named the four team tools, which the project keeps to
       ``tools/``.
     - low
     - The presence check is ``make tools-check`` in ``tools/tools.mk``, and
       ``make ci`` runs it first, so ``.ci/run`` calls make alone.
     - ``.ci/run`` on a clean clone with an empty home passes as root in
       20 minutes. As a new user ``make tools-check`` stops it at once,
       because the sign-off command's interpreter can be read by root alone
       (r16)
   * - C2
     - The utilisation check of the floorplan check had never been seen to
       fail.
     - medium
     - ``make flow-selftest`` plants a core half again as wide (35.4%
       against 48 to 58%) and needs ``FAIL utilization``; CI runs the
       selftest.
     - ``make flow-selftest`` (r16)
   * - C3
     - ``scan_en`` was held in both modes, so its tree from the port to
       about 47,000 scan-enable pins was timed in no mode.
     - medium
     - Closed at the top by a check outside sign-off. The partition leaves ``scan_en`` live in ``shift``
       at its port budget and times its 3,994 pins a copy. At the top the
       enable's tree into the ``clk_phy`` flops takes 1.84 ns at SS from its
       ``clk_core`` budget, over the crossings' 1176 ps bound, and sign-off
       refused both other forms (a 10 ns maximum delay, and false setup paths
       across the clocks), so the top holds it. ``make scan-enable-tree``, an
       own check of ``make signoff``, times the whole tree flat with the
       enable live at its budget on both clocks (the third form) outside
       sign-off, and fails on any negative slack; on the signed-off layouts it
       reaches 51,282 pins in 76 to 1,901 ps at SS with +13.6 ps of hold
       (+7.2 ps at FF). The flat timing's tree code fails on its planted case
       in ``make sta-selftest``. These figures are in the integration notes.
       On the layouts of the 1.1 candidate (r19) the same check failed: two top
       scan-enable pins missed hold by 7.9 ps at FF and 16.4 ps at SS, since no
       flow stage repaired hold with the enable live; and the planted case
       stopped on the script's count check before the tree. Since r20 the ECO
       stage repairs hold in ``shift`` scenes with the enable live, its early
       arrival on ``clk_core`` moved by the measured gap between the flow's
       mean clock arrival (top registers only) and the flat one (plan, Repair
       margins), and ``make scan-enable-correlation`` checks that gap; the
       count check counts as the timer does (1 fs tolerance). On r20's layouts
       the tree passes with +11.3 ps of hold at SS and +11.9 ps at FF, and the
       planted case fails on the tree. Closed by the whole run r21, which
       passes with the tree at +22.4 ps of hold at SS and +11.0 ps at FF.
     - partition sign-off ``slack`` in ``shift`` and
       ``make scan-enable-compare``; the top's three forms (r16);
       ``make scan-enable-tree`` (r17, r19, r20);
       ``make scan-enable-correlation`` (r20, r21)
   * - C4
     - The aged late derate lands on the capture clock of SS hold checks,
       so SS hold is checked aged where the specification asks fresh.
     - low
     - Kept, because it is stricter and cannot be split from the aged
       launch clock of setup in one session; the grade table in the plan
       states it.
     - the plan's grade table
   * - F1
     - The README said that release 1.0 carries a tag, but the repository as
       it landed has none.
     - low
     - The README and the run records name a release by its commit (1.0 is
       1325202) and claim no tag.
     - README, Release 1.0
   * - F2
     - CI took 19 min 18 s on its last measured run, at the edge of the
       20-minute aim, so a slower machine would stop a landing.
     - medium
     - The top's mutant check, CI's critical path, runs in a sign-off run of
       its own from the start instead of waiting about five minutes behind the
       top's bench and coverage builds; the other parts take fewer jobs and
       threads. No check was dropped. Clean clone, empty home: 1,133 s before
       and 856 s after on a quiet machine, 1,279 s and 999 s beside a whole
       sign-off run, and 807 s on the commit that records r18.
     - ``make ci`` (r18)
   * - F3
     - The flow's repair margins (10 ps setup, 8 ps hold) were not derived
       anywhere.
     - medium
     - Derived from the gap between each repair stage's estimate and
       sign-off, endpoint by endpoint, on the routed layouts of release 1.0
       (plan, Repair margins). Both margins stay: 8 ps covers the worst hold
       gap of the endpoints that repair acts on (4.4 ps), and 10 ps covers
       the timer's own 5.3 ps on port paths, since every estimate is
       pessimistic on setup near the aim.
     - ``make margin-correlation`` and ``make margin-selftest`` (r18)

Review of the tracker's decision timing
---------------------------------------

A TICK used to wait until the tracker was idle, one decision taking about 165
cycles, so 12 entries that ended a round together held it for about 2,000
cycles. The rework (plan, Drift tracker: Ticks and Decision timing) was read
against the requirements and the plan alone, by a reviewer who had no part in
it, when decisions left every 24 cycles and the TICK waited only for the
entries complete on its arrival. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The interface lets the TICK come early, as long as the next replies
       start 256 ``clk_phy`` cycles after the round and 64 after the TICK.
       With a TICK at 192 cycles and 12 entries ending together, the twelfth
       decision was written at about 358 ``clk_core`` cycles, after the next
       replies reached the partitions at about 348.
     - high
     - Decisions leave every 18 cycles (four CORDIC stages of six
       iterations), so the twelfth is written at about 290 cycles.
     - top bench, ``test=tick_round``
   * - T2
     - A TICK right after the round's last beat reached the table before the
       last entries' reports, so it acted without their decisions.
     - high
     - The TICK also waits for the entries whose reports come within 24
       cycles of the last end of an open entry's reply that dispatch saw (a
       report takes 20).
     - top bench, ``test=tick_round``
   * - T3
     - An OPEN 160 ``clk_phy`` cycles behind such an early TICK acted after
       its own reply had started, so the reply was stored nowhere.
     - medium
     - The faster decisions bound the TICK's wait to about 18 ``N`` + 75
       cycles, inside the OPEN's 64-cycle gap. The decoder buffers eight
       words and holds lane 0 only at six, so a packet of up to three words
       behind such a TICK does not hold the lane.
     - top bench, ``test=open_behind_tick`` (TICK 1 cycle after the close)
       and ``test=early_tick`` (lane 0 with a packet 160 cycles behind it)
   * - T4
     - A second reply of one entry on one lane in one round waits in the
       partition's input register until the entry's decision, and a report of
       another entry from that partition meanwhile is dropped.
     - medium
     - Open, since it is older than this change and outside it. The wait is
       now at most about 55 cycles plus 18 for each decision ahead of it,
       against about 165 for each before.
     - none
   * - T5
     - That second reply can later complete a collection of its own, so one
       round is applied to the loop twice.
     - low
     - Open, as T4.
     - none
   * - T6
     - The interface held lane 0 once two words wait behind a command, the
       plan only once the decoder's buffer is full.
     - low
     - The plan follows the interface, which is what the decoder does. The
       hold now comes at six words of an eight-word buffer (see T3).
     - top bench lane-0 monitor, ``test=packet_spacing`` and
       ``test=early_tick``
