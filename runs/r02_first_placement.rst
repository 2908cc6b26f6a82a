r02: first placement of both levels
===================================

Commit d5e65ed, ``make LEVEL=csp_ant place-ci`` and ``make LEVEL=csp_top
place-ci``, with scan flops swapped in before placement and ideal clocks.

Partition
---------

The partition met the period after placement with room to spare:
``worst slack max 62.6``, ``tns max 0.0``, ``worst slack min 5.1``. The worst
path runs from the grouper's group register through the correlation's
carry-save adders (``u_grouper.group_b[25]`` to
``u_update.u_lane_b.u_corr_imag.sum[14]``). The floorplan check passed every
item but the scan chains, which are not stitched yet::

    PASS macros       8 fakeram_256x64 in their slots, rows R0 R0, west channels of 10.0 um clear
    PASS pins         250 pins on the south edge on M5 in file order, clk_core at the middle
    PASS vt-mix       SLVT 5.6% of 27229 cells (LVT 4889, RVT 20828), at most 25%
    PASS utilization  52.8% on the first scan netlist, target 48-58%
    SKIP chains       not stitched in this flow yet

``signoff run --early`` on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc.

Top
---

The top missed by 127 ps (``tns max -1924.2``). The failing paths start at the
weight engine's request port: ``we_req_tag`` has a 470 ps input budget and then
runs into the readout's tag compare with no register at the east pins. The fix
is in the RTL (a request register at the pins) and in the readout engine's
lookup depth, not in the flow. A region that kept the ingress FIFOs at the west
end cost 600 ps and was dropped; one for the egress registers at the east end
gained 6 ps.

Not run: clock tree, routing and everything after.
