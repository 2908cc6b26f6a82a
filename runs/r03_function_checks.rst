r03: partition function checks
===============================

Commit 859a708, ``signoff run signoff/csp_ant.toml --only
lock,design,bench`` and then ``--only mutants,coverage``.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed, 47 s
    figures: bench_reply_cycles=4003
    PASS  coverage     3 of 3 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 165 s

The workload's 3,984-tone reply closes its last report beat 4,003 cycles after
its first tone reaches the pins, against the limit of 4,100. The bench's ten
runs took about 1.3 s together in the simulator; the rest of the 47 s is the
simulator's compile.

Three mutants survived and still need a better test: the report queue's purge
condition (``purge_valid & (head[3:0] == purge_slot)`` stuck at 0, twice) and
the readout's ``track_q[3]`` stuck at 1.
