r11: the project's own checks on the routed levels
==================================================

These checks stand beside sign-off for what it does not measure. Each one
but the utilisation check also ran on a planted fault and failed there
(``make flow-selftest``, ``scan-check``, ``sta-selftest``, ``xcheck`` and
``check-m7``). Flat timing and clock slew read
the sign-off outputs of r10 (commit 4d1fa4c); the rest read the top rebuilt
with the wider via pitch (commit a140c8d) and the partition, which is the
same in both.

=================================  =======================================  ========================
check                              result                                   planted fault
=================================  =======================================  ========================
scan shift, partition              4 chains (998, 999, 998, 999) intact     two flops skipped: FAIL
scan shift, top, flat              6 chains (11,821, 11,830, 11,821,        one SI tied low: FAIL
                                   11,830, 1,990, 1,990) intact
four-state after reset (top)       no control output unknown                no reset: FAIL
flat timing, 4 mode-corner runs    no failing endpoint, check_setup clean   400 ps of uncertainty: FAIL
clock slew, 9 level-corner runs    worst 58.2 ps (limit 60)                 weak leaf buffer: FAIL
reserved M7 tracks (top GDS)       13,004 M7 polygons, no overlap           planted wire: FAIL
trunk share                        98.7% of 2,810 um (ant), 94.2% of        a DEF at 4.8%: FAIL
                                   21,896 um (top), limit 90%
SLVT share, routed                 3.5% (ant), 4.4% (top), limit 25%        half the cells SLVT: FAIL
partition starting utilisation     53.1% on the first scan netlist          not planted
top aspect, channels               1.995, channels 11.23 um (limit 12)      die 1.5 times wider, a
                                                                            bank moved: FAIL
=================================  =======================================  ========================

Flat timing
-----------

Both netlists are linked as one design of 341,234 cells, with the top's SPEF
and the partition's SPEF read once for each copy by path. Every driver with a
load is annotated (1,071 dangling outputs, such as unused carries, are not).

==========  ============  ===========  ===========  ============  ===========  ===========
run         setup worst   top          partitions   hold worst    top          partitions
==========  ============  ===========  ===========  ============  ===========  ===========
func, SS    +44.7 ps      +56.6        +44.7        +18.5 ps      +18.5        +25.8
func, FF    +377.2 ps     +377.2       +521.4       +7.1 ps       +7.1         +8.6
shift, SS   +74.9 ps      +74.9        +8,868.7     +18.5 ps      +18.5        +25.8
shift, FF   +650.6 ps     +650.6       +9,345.4     +7.1 ps       +7.1         +8.6
==========  ============  ===========  ===========  ============  ===========  ===========

The summary step compares each figure with the level's own sign-off run and
ends in ``flat timing PASS``. Inside the partitions flat timing equals the partition's own sign-off at SS
setup (+44.7 ps) and FF hold (+8.6 ps), and the top's own endpoints equal the
top's sign-off figures (+56.6 and +7.1 ps). The worst paths::

    func SS setup  u_ant0/u_update.u_lane_b.u_corr_imag.carry[0] -> u_ant0/u_update.u_lane_b.corr_imag[28]   +44.655
    func FF setup  we_egr_ready (input port) -> u_readout.used[3]                                           +377.227
    func FF hold   u_dispatch.stage_tag[69] -> u_dispatch.stage_data[151]                                    +7.089

The kit's clock-gate cells lose their clock arc in OpenSTA once ``SE`` is held
at 1, which leaves every register behind a gate unclocked in shift mode
(49,124 endpoints flat). The script therefore times run-time copies of the
sequential libraries without those arc conditions, 30 of them at each corner.

Clock slew
----------

=======  ========  ========  ========  =====================
level    SS        TT        FF        clock pins
=======  ========  ========  ========  =====================
csp_ant  58.2 ps   44.4 ps   42.3 ps   4,006
csp_top  53.0 ps   43.7 ps   41.5 ps   19,476 (partitions as views)
flat     58.2 ps   44.4 ps   42.3 ps   51,516
=======  ========  ========  ========  =====================

The worst pin at every level is the partition's branch to bank 2
(``clkbuf_bank_2_leaf``), 1.8 ps under the limit at SS. Sign-off checks the
clock slew at TT only, where the partition reads 34.4 ps at its registers.
The slew runs time the func mode only.
