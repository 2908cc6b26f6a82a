Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack figures are in picoseconds at SS with the grade, from the
flow's own timing unless the row says sign-off. Clocks are ideal before the
clock tree. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - a96d80f
     - both
     - synthesis
     - -32 (ant), -34 (top), estimates
     - -235, -700
     - n/a
     - n/a
     - n/a
     - 8,435 (ant, banks included), 8,183 (top)
   * - `r02 <r02_first_placement.rst>`_
     - d5e65ed
     - csp_ant
     - placement
     - +62.6
     - 0
     - +5.1
     - not routed
     - not routed
     - 8,435 cells and banks at synthesis; 52.8% of the core on the scan netlist
   * - `r02 <r02_first_placement.rst>`_
     - d5e65ed
     - csp_top
     - placement
     - -127.2
     - -1,924
     - +12.7
     - not routed
     - not routed
     - 75.1% of the spine's free area placed
   * - `r03 <r03_function_checks.rst>`_
     - 859a708
     - csp_ant
     - sign-off lock, design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r05 <r05_partition_signoff.rst>`_
     - 475257f
     - csp_ant
     - GDS, whole sign-off: SIGNOFF PASS
     - +42.5 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 23,169 die; 4,258 cells and 8,427 banks
   * - `r06 <r06_routing.rst>`_
     - 475257f
     - csp_top
     - GDS; sign-off slack and electrical only
     - +77.5 (flow), +85.5 (sign-off)
     - 0
     - +6.6 (flow), +8.3 (sign-off, FF)
     - 0
     - 0
     - 275,409 die; 14,200 cells, 73% placed
   * - `r07 <r07_top_function_checks.rst>`_
     - 154d84e
     - csp_top
     - sign-off lock, design, bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r08 <r08_top_first_whole_run.rst>`_
     - ac67a4f
     - both
     - partition SIGNOFF PASS again; top stopped after rtl and gatesim failed on a stale netlist
     - +44.7 (ant, sign-off)
     - 0
     - +8.6 (ant, sign-off, FF)
     - 0
     - 0
     - 23,169 die (ant)
   * - `r09 <r09_top_hold_cells.rst>`_
     - 681b8af
     - csp_top
     - GDS, flow figures
     - +52.6 (flow)
     - 0
     - +5.6 (flow, FF)
     - 0
     - 0
     - 84,250 cells, 17,680 of them hold cells
   * - `r10 <r10_make_signoff.rst>`_
     - 681b8af, 4d1fa4c
     - both
     - clean rebuild to GDS; partition SIGNOFF PASS; top FAIL on crossings and drc, both mended (d0e22ce, a140c8d), and on ir (7.2%), open
     - +44.7 (ant), +56.6 (top), sign-off
     - 0
     - +8.6 (ant), +7.1 (top), sign-off, FF
     - 0
     - 0 (ant); 4,210 V6 markers (top), 0 after a140c8d
     - 23,169 (ant), 275,412 (top) die
   * - `r11 <r11_own_checks.rst>`_
     - 7324364, 35240f3
     - both
     - own checks: scan shift, flat timing, clock slew, M7 tracks, trunks, Vt mix, floorplan
     - +44.7 (flat)
     - 0
     - +7.1 (flat, FF)
     - n/a
     - n/a
     - n/a
   * - `r12 <r12_top_grid_ir.rst>`_
     - 8c7b104
     - csp_top
     - GDS on the new grid (M8 over the partitions, M9 at half the pitch, abstract pins in pieces); IR by the solvers outside sign-off: 0.44% / 0.49% (sign-off's), 1.45% / 1.27% (router's)
     - +54.7 (flow)
     - 0
     - +6.8 (flow, FF)
     - 3 tracks (global), 0 after detailed route
     - 0 (router); 645 markers of rules not judged in the upper layers
     - 275,412 die
   * - `r13 <r13_top_whole_run.rst>`_
     - 8c7b104
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS; top run stopped at the session's end after 22 checks, all passing, ir 0.44% / 0.49%, drc clean
     - +44.7 (ant), sign-off; top slack check passes (36 of 36)
     - 0
     - +8.6 (ant), sign-off
     - 0
     - 0 (ant, top in 570 windows)
     - 23,169 (ant), 275,412 (top) die
   * - `r14 <r14_top_whole_run.rst>`_
     - 3853b57
     - both
     - make signoff from a clean clone: partition SIGNOFF PASS; top's whole run to its end, 29 checks passing, SIGNOFF FAIL on the stale pending row of record alone (removed)
     - +44.7 (ant), +64.4 (top), sign-off
     - 0
     - +8.6 (ant), +8.3 (top), sign-off, FF
     - 0
     - 0 (ant, top)
     - 23,169 (ant), 275,412 (top) die
   * - `r15 <r15_whole_run_pass.rst>`_
     - a3e87d0
     - both
     - make signoff from a clean clone: SIGNOFF PASS at both levels, every own check passing, make signoff: PASS
     - +44.7 (ant), +64.4 (top), sign-off
     - 0
     - +8.6 (ant), +8.3 (top), sign-off, FF
     - 0
     - 0 (ant, top)
     - 23,169 (ant), 275,412 (top) die
   * - `r16 <r16_eco_scan_enable.rst>`_
     - 59e1dec to 1365817
     - both
     - ECO stage at both levels (9 and 13 hold buffers); sign-off's timing checks with scan_en live in shift pass at the partition, and at the top each form tried was refused, so the top holds it (C3); own checks and the view check pass on the ECO layouts
     - +44.7 (ant), sign-off; +44.7 flat
     - 0
     - +9.0 (ant), sign-off, FF; +9.0 flat
     - 0
     - 0 (router, both)
     - 23,169 (ant), 275,412 (top) die
   * - `r17 <r17_release_1_0.rst>`_
     - 1325202
     - both
     - whole run from a clean clone: SIGNOFF PASS at both levels (28 and 29 checks), every own check passed, make signoff: PASS; release 1.0
     - +84.2 (top), +44.7 (ant), sign-off
     - 0
     - +9.2 (top), +9.0 (ant), sign-off, FF
     - 0
     - 0 (router, both); no judged DRC marker
     - 23,169 (ant), 275,412 (top) die
   * - `r18 <r18_hold_recovery.rst>`_
     - 52ae644 to d4109e9
     - both
     - hold diagnosis of 1.0, scan order by clock leaf, delay cells in hold repair alone at both levels, margins derived; layouts through ECO with 982 and 4,704 hold cells when delay cells served every repair, 1,111 and 5,067 in the final build (1.0: 2,672 and 17,545); partition sign-off passes all but record, top's in part; not a release run
     - +45.6 (ant), +90.2 (top), sign-off
     - 0
     - +8.8 (ant, shift), +10.1 (top), sign-off, FF
     - 0
     - 0 (router, both); no judged DRC marker (top)
     - 23,169 (ant), 275,412 (top) die
   * - `r19 <r19_release_1_1.rst>`_
     - 86dd497
     - both
     - whole run from a clean clone: SIGNOFF PASS at both levels (28 and 29 checks), make signoff: FAIL on the top's scan-enable tree with the enable live (hold -7.9 ps FF, -16.4 ps SS at two SE pins) and on the flat timing's planted late enable, which stopped on the script's count check; release 1.1 not made; layouts byte-equal to r18's final build; release 1.0 rebuilt from 1325202 beside it, byte-equal to r17's
     - +90.2 (top), +45.6 (ant), sign-off
     - 0
     - +10.1 (top), +8.8 (ant, shift), sign-off, FF
     - 0
     - 0 (router, both); no judged DRC marker
     - 23,169 (ant), 275,412 (top) die
   * - `r20 <r20_scan_enable_repair.rst>`_
     - b3a5ceb to 7fc2db7
     - top (partition as r19)
     - top rebuilt through ECO with hold repair at the scan-enable pins in live-enable shift scenes (4 ECO cells, 2 of them on the two pins that failed in r19); sign-off command on the top only as far as parasitics; the flat scan-enable tree passes (+11.3 SS, +11.9 FF), the planted late enable fails on the tree, make scan-enable-correlation passes; not a release run
     - +87.3 (top), flow after ECO
     - 0
     - +8.6 (top), flow after ECO, FF; +11.3 / +11.9 scan-enable tree, flat
     - 0
     - 0 (router)
     - 275,412 (top) die
   * - `r21 <r21_tick_decisions.rst>`_
     - e1b9f84 to 06dfc26; whole run on f4b44ba
     - both
     - TICK fix (18-cycle decisions through a pipelined CORDIC, a TICK waits only for the round before it); top rebuilt; whole run from a clean clone: SIGNOFF PASS at both levels (28 and 29 checks), make signoff: PASS; release 1.1
     - +77.4 (top), +45.6 (ant), sign-off
     - 0
     - +10.0 (top), +8.8 (ant, shift), sign-off, FF
     - 1 track on 1 gcell edge after global route (each level); 0 after detailed routing
     - 0 (router, both); no judged DRC marker
     - 23,169 (ant), 275,412 (top) die
   * - `r22 <r22_lane0_hold.rst>`_
     - 36a3fcf to c065c8b; whole run on 9155702
     - both
     - lane-0 fix (eight-word decoder buffer, hold at six words); top rebuilt; whole run from a clean clone: SIGNOFF PASS at the partition (28 checks), SIGNOFF FAIL at the top on electrical (port ing_valid[5] without its buffer), every own check passed, make signoff: FAIL; not a release
     - +82.7 (top), +45.6 (ant), sign-off
     - 0
     - +9.7 (top), +8.8 (ant, shift), sign-off, FF
     - 0 after global route at the top, 1 track on 1 gcell edge in the partition; 0 after detailed routing
     - 0 (router, both); no judged DRC marker
     - 23,169 (ant), 275,412 (top) die
   * - `r23 <r23_port_buffers.rst>`_
     - 3f183be, 2a8ecd8
     - both
     - every port net that meets only buffers is kept from placement on; both levels rebuilt in the working build; partition sign-off SIGNOFF PASS (29 checks); top sign-off only for electrical (13 of 13), parasitics, slack, corners, placement, grid, macros, LVS and routing, all passed; its DRC stopped unfinished; not a whole run, not a release
     - +59.8 (top), +45.4 (ant), sign-off
     - 0
     - +9.1 (top), +8.8 (ant), sign-off, FF
     - 0 after global route at the top, 1 track on 1 gcell edge in the partition; 0 after detailed routing
     - 0 (router, both); top DRC not known
     - 23,169 (ant), 275,412 (top) die
   * - `r24 <r24_release_1_2.rst>`_
     - whole run on 6c38c9b
     - both
     - whole run from a clean clone of the lane-0 fix with every port buffer kept; layouts byte for byte r23's; SIGNOFF PASS at both levels (28 and 29 checks), every own check passed, make signoff: PASS; release 1.2
     - +59.8 (top), +45.4 (ant), sign-off
     - 0
     - +9.1 (top), +8.8 (ant), sign-off, FF
     - 0 after global route at the top, 1 track on 1 gcell edge in the partition; 0 after detailed routing
     - 0 (router, both); no judged DRC marker
     - 23,169 (ant), 275,412 (top) die
