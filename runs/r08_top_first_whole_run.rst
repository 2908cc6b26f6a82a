r08: first whole sign-off run of the top, on a stale netlist
=============================================================

The partition's whole run came first (commit ac67a4f, the database of r06)
and passed again::

    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS csp_ant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +44.7 ps (func, SS), hold +8.6 ps (func, FF), clock slew
34.4 ps at TT, port register skew 19.5 ps, IR drop 0.158%, 68.8 mW, lines
99.9% and branches 99.8% covered.

The top's whole run on the database of r06 then failed three function checks
in its first 22 minutes::

    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 19468 registers' next states differ from the RTL: u_config_decoder.cfg_hold
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: csp_top_tb.sv:817:
            Assertion failed ... ing_ready[0] low with fewer than two configuration words behind a waiting command
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed

The RTL bench passed, so the netlist and the RTL disagreed. The top had been
synthesised before commit 8daf5d6, which made the configuration decoder hold
lane 0 only when its skid buffer fills. The flow's make rules compared file
dates, and the RTL's date had not been seen as newer than the netlist's, so
the top was routed from the older decoder. The flow now redoes a stage when
the content of its sources changes (a hash file for each source, commit
91cc96a), and a fresh clone rebuilt both levels from their sources: the
partition came out byte for byte the same, and the top took the new decoder.

The run was stopped there, since every layout figure would have described the
old netlist. Before that, a clocks run on the same database showed that the
102.8 ps clk_core skew of the flow's report counts the partitions' insertion
delays: the top's own 15,418 clk_core registers arrive between 338.6 and
361.6 ps at FF (23 ps apart), and its 4,050 clk_phy registers between 134.7 and
145.1 ps. Sign-off counts only the top's registers, so the pending row on the
top's clocks check was taken back until a whole run says otherwise.
