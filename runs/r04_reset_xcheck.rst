r04: four-state check after reset
=================================

Commit f413930, ``make xcheck``: the top with all eight partitions in the
simulator's four-state mode, every register unknown at the start, every input
at a known idle value, both resets low for 100 ns.

::

    XCHECK PASS

No control output of the top (``ing_ready``, ``we_req_ready``,
``we_egr_valid``, and ``we_egr_stale`` and ``we_egr_last`` while valid) or of
a partition (``rd_resp_valid``, ``corr_valid``, ``corr_first``) is unknown
in the 50 cycles checked after 200 cycles of release. The same run with the
resets never asserted fails, as it should::

    ERROR: ... partition 7: rd_resp_valid 0, corr_valid x, corr_first x
    XCHECK FAIL: 8 unknown control outputs

Not covered: data outputs, which may stay unknown until written, and the scan
mode.
