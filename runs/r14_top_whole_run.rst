r14: make signoff on commit 3853b57, the top's first whole run to its end
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
3853b57 (whose layouts are those of 8c7b104) from 15:33. Both levels were
rebuilt to GDS in 11 minutes, and the top's DEF came out byte for byte equal
to the one in the working tree. The partition gave SIGNOFF PASS again (28
checks; setup +44.7 ps, hold +8.6 ps). The top's whole run took 4 h 35 min
and ended in SIGNOFF FAIL, on the record check alone:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row csp_top:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL csp_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The row ``csp_top:record`` stood in ``signoff/pending`` because the top had
no rows in ``runs/signoff.csv``. This run wrote them, so the row no longer
covers a miss and the check fails on the stale row. The row is now removed,
and ``signoff/pending`` is empty. The top is not signed off until a whole run
gives SIGNOFF PASS, and the next whole run on this layout is expected to.
Every other check passed:

==============================================  ==============================
checks                                          result
==============================================  ==============================
lock, size, design, structure, equiv, bench,    pass
coverage, rtl, gatesim (24 of 24), mutants,
crossings (7 of 7), placement, lvs, macros,
power, grid, electrical, parasitics, corners
slack                                           36 of 36; setup +64.4 ps (func,
                                                SS), hold +8.3 ps (FF)
drc                                             no judged marker
ir                                              0.49% worst (VSS) against 1.7%
clocks, sdc, constrained, exceptions            pass (16, 23, 19 and 3 items)
routing                                         6 of 6; no open, short or
                                                router violation
levels, goals                                   pass
record                                          fail: stale pending row, now
                                                removed
frozen, antenna, rebuilt, faults                n/a
==============================================  ==============================

Sign-off figures of the top from this run (``report.json``):

========================  ==============
figure                    value
========================  ==============
setup, func SS            +64.4 ps
setup, shift SS           +90.0 ps
hold, FF (both modes)     +8.3 ps
clock skew                33.4 ps
clock slew (TT)           33.4 ps
port skew                 15.7 ps
power (workload)          565.4 mW
IR drop, worst rail       0.49% (3.4 mV)
placed cells              84,172
utilisation               72.9%
wire length               786,763 um
die                       741.312 x 371.52 um
========================  ==============

The setup slack is 9.7 ps better than the flow's own +54.7 ps, and hold is
1.5 ps better than the flow's +6.8 ps. Beside the top's run, the own checks
on the layouts passed (four-state reset check, reserved M7 tracks, scan shift
at both levels with their planted faults failing, floorplan, Vt mix with SLVT
3.4%, trunk share 94.0% at the top), and the hand-off views of both levels
were written, the top's abstract included.

The routing check was most of the run's length: it routes tiles one at a
time on four threads, and its tiles took from 16:37 to 20:35.
Mutant survivors at the top
---------------------------

The top's mutant check passes its bars (29 of 30 over all modules, 19 of 20
in control logic) with two survivors, 11 and 95. Both were analysed after this
run and both are equivalent in functional mode, so no test from the
specification can catch them. The bench is unchanged.

Survivor 95 sets partition 4's command valid stage during core reset. The
same ``core_rst`` drives the partition's reset stage, and the partition
registers its command pins once more, so a command that the stage passes
reaches the partition's framer only in a cycle where the framer's own reset
is high. Every framer register that a command can load either resets then or
is read only under a valid that resets. This holds for any reset waveform,
test mode included.

Survivor 11 inverts the test pin of the clock gate on lane b's imaginary
correlation register in partition 5, so the gate passes every clock. The
register's only reader loads one cycle after the register's own enable, from
the same frame counter, so both designs present the same value whenever it is
read. With ``scan_en`` or ``test_mode`` high every gate passes anyway, and
the specification defines no datapath result in test mode.

These conclusions rest on the reasoning above and on scratch runs that are
not part of the repository: a sequential miter of each mutated module
against the original, proved by property-directed reachability from a zero
start (and seen to fail when the reset or valid masking was left out), a
simulation of both mutants beside the design in every bench run with no
output difference, and a control in which the correlation register never
loads, which the bench fails in 7 of its 12 runs. The sign-off's own
equivalence proofs for both mutants ended undecided.

Own timing checks
-----------------

The flat timing and clock slew checks read this run's sign-off outputs and
passed, their planted cases failing as they should. ``make signoff`` ended in
``make signoff: FAIL``, from the top's record check alone.

::

    mode   corner check    worst failing      top  top own   change partition      own   change
    func   SS     setup    +44.7       0    +64.4    +64.4     +0.0    +44.7    +44.7     +0.0
    func   FF     hold      +8.3       0     +8.3     +8.3     +0.0     +8.6     +8.6     +0.0
    shift  SS     setup    +90.0       0    +90.0    +90.0     +0.0  +8868.7  +3252.6  +5616.1
    shift  FF     hold      +8.3       0     +8.3     +8.3     +0.0     +8.6     +8.6     +0.0
    flat timing PASS

Flat timing equals each level's own sign-off at every endpoint that binds, so
the partitions' timing views (one corner a session) hide no hold miss at the
top. The worst flat paths are the partition's correlation adder
(``u_ant0/u_update.u_lane_b.corr_imag[28]``, +44.7 ps at SS) and the top's
report stage into partition 7 (``g_part[7].report_data_stage[0][9]``, +8.3 ps
hold at FF).

::

    level    corner  worst ps   over  clocked  worst pin
    csp_ant  SS          58.2      0     4006  clkbuf_bank_2_leaf/Y
    csp_top  SS          53.8      0    19476  clkbuf_leaf_0__020422_/A
    flat     SS          58.2      0    51516  u_ant1/clkbuf_bank_2_leaf/Y
    clock slew PASS

Clock slew is under 60 ps at SS, TT and FF at every level. The worst pin is
still the partition's leaf to bank 2, 1.8 ps under the limit at SS; the
top's worst went from 53.0 to 53.8 ps with the new grid.
