r06: both levels routed at STREAMS 12
=====================================

The flow of commit 475257f took both levels to GDS. The partition was
synthesised with 12 banks (20,849 cells), placed on its new floorplan of two
rows of six banks, stitched into four chains of about 998 flops, given its
clock tree and repaired at SS and FF, then routed.

=====================  ===========  ==================  ==================  =====
partition stage        run time     SS setup / hold     FF setup / hold     util
=====================  ===========  ==================  ==================  =====
placement              14 s         +30.2 / +5.0 ps     n/a                 55.9%
clock tree, repair     36 s         +31.3 / +21.1 ps    +252.7 / +8.0 ps    56.8%
global route           24 s         +33.4 / +26.8 ps    +248.7 / +8.1 ps    57.1%
detailed route         16 s         +38.6 / +25.2 ps    +261.6 / +7.0 ps    57.1%
=====================  ===========  ==================  ==================  =====

Global route had no overflow (the worst tile, 115%, at the mouth of bank 9's
channel). Detailed route left no DRC marker. The clock trunks put 98.7% of
their 2,814 um on M5 and M6. Each bank hangs on the register tree through a
two-buffer branch of its own: hung straight on the nearest leaf, a bank saw up
to 60 um of leaf wire and 135 ps of clock transition.

A first sign-off run of slack, electrical and clocks failed electrical on 30
``scan_en`` pins (up to 129 ps against 100 ps). Buffering and repair had left
the nets under case analysis alone, while sign-off holds the scan-enable tree
to the limit in both modes. The flow now releases ``scan_en`` and
``test_mode`` around buffering and repair and runs electrical repair after
timing repair; the check then passed, and the whole run of r05 followed.

The top (741.312 x 371.52 um) placed first at -851 ps, because the core scan
chains crossed the die between ``u_ant3`` and ``u_ant4`` and the scan swap had
dropped the egress region's members. With the south row running east to
west and the region removed (it cost 450 ps once it held its flops), placement
came to -34.2 ps and the clock tree and repair to +19.0 ps. Global route gave
+67.5 ps with no overflow, detailed route +77.5 ps and 0 DRC markers. Hold
repair took 24,500 buffers, and the cell area grew from 11.6k to 14.2k um2.
The top's trunks put 92.6% of 25,283 um on M6 and M7, and the check of every
M7 shape in the GDS found none on a reserved track (``make check-m7``)::

    M7 shapes: 13516 merged polygons on 1 datatypes
    reserved tracks: 3862 from x = 0.016 um, every 0.192 um
    overlaps: 0
    reserved M7 tracks PASS

Sign-off's slack and electrical checks passed on the top (func SS setup
+85.5 ps, FF hold +8.3 ps). Its clocks check did not finish in the time
given; the flow itself reports a clk_core skew of 102.8 ps over its limit,
partitions' insertion delays included, which stands in ``signoff/pending``.
Not run at the top: drc, lvs, routing, power, ir, equivalence and the
function checks on the netlist.
