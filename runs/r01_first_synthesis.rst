r01: first synthesis and the choice of STREAMS
==============================================

Both levels were synthesised from the first complete RTL at SS with the
grade (commit a96d80f, ``make LEVEL=csp_ant synth`` and ``make LEVEL=csp_top
synth``), and the partition and the top again with ``STREAMS`` overridden to 6
and 12 through the same script. The top counts its own cells only; the
partitions are black boxes there.

=======  ===============  ===============  ====================
STREAMS  csp_ant cells    csp_top cells    in all (top + 8 x ant)
=======  ===============  ===============  ====================
6        19,555           not run          
8        19,953           45,020           204,644
12       20,849           49,343           216,135
=======  ===============  ===============  ====================

The partition moves little with ``STREAMS``, as the plan expected: a slot adds
a bank, 64 bits of context and a little bank control. The partition comes out
well below the 26,000 of the plan because the rotator, update and correlation
products are narrow (17 Booth products of at most 24 x 13 bits). The top comes
out far above its 16,000. Storage fixed by the plan takes most of it: eight
ingress FIFOs of 8 x 61 bits, the egress FIFO, and the tracker's report
buffers and collections.

The rule of the plan picks ``STREAMS`` = 12, which comes nearest both 26,000
cells a partition and 224,000 in all. At 12 the top's 49,343 cells were over
the sign-off bar of 48,000 (1.5 times the planned 32,000). The top was then
reworked (commit ecf44e9): one report register set per partition in the
tracker instead of an assembly register and a buffer, a shared first stage for
the broadcast buses, and a shared context adder in the entry table.

=================  =================  =================
top, same script   STREAMS 8          STREAMS 12
=================  =================  =================
before the rework  45,079 cells       49,363 cells
after the rework   40,859 cells       44,754 cells
=================  =================  =================

``STREAMS`` is 12 from commit 48ca288 on: 12 banks a partition, 96 in all,
and about 211,500 cells in all at synthesis.

Synthesis's estimated worst slack was -32 ps on the partition and -34 ps on
the top, with 6% of the period added to the uncertainty for synthesis only
(see tools/README.rst). Placement then decided (r02).
