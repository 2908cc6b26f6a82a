r07: top function checks
========================

Commit 154d84e, ``signoff run signoff/csp_top.toml --only
lock,design,bench,mutants`` (the CI target ``bench-top``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed

All twelve runs pass, with about 13 s of simulation; the workload prints
``FIGURE ingress_stall_cycles 0`` with twelve entries and full-rate traffic on
every lane. The mutants caught 28 of 30 over all modules and 17 of 20 in
control logic. Five survivors still need a better test or a proof: the clock
gate's test pin held on (power only), a command-valid stage set during core
reset (its partition is in reset too), the partition readout's ``word_busy``
in the cycles after a close, a report that has started to leave being purged
by OPEN or ABORT, and the tracker clearing a collection twice in one decision.

Before the lane-0 rule was narrowed, the workload counted 22 stall cycles: the
configuration decoder held lane 0 whenever a command waited, so a TICK waiting
for the tracker stalled the lane's tones. The decoder now holds the lane only
when its four-word buffer fills (commit 8daf5d6).
