r09: hold repair of the top with the kit's delay cells
======================================================

The top's hold repair inserted about 24,000 buffers, a quarter of its cells.
Following each one to the pin that it feeds shows where they go::

    SI of SDFHx1..x4   11,873    scan shift paths, flop to flop
    D of SDFHx1..x2     1,907    readout and partition response registers
    other                 ~400    buffers in front of those

A shift path is one flop's output straight into the next flop's scan input.
At FF its clock-to-output barely covers the 10 ps hold uncertainty and the
flow's 8 ps margin, so nearly every link of the 19,330-flop chains needs one
or two cells. The chains are already stitched by location, so the cure is not
a shorter path but a cheaper delay. The kit's HB delay cells are barred along
with the other weak cells of the platform, so the repair had only BUFx2 and
BUFx4 at RVT.

We freed HB1xp67 to HB4xp67 (RVT) for hold repair at the top only
(``HOLD_CELLS``, commit 681b8af). Both runs below start from the same
synthesis of the current RTL.

=============================  ===================  ===================
top, flow figures              BUFx2 and BUFx4      with HB cells
=============================  ===================  ===================
hold cells                     24,007               17,680
their area                     1,981 um2            1,134 um2
cells in all                   90,489               84,250
setup, SS, routed              +60.8 ps             +52.6 ps
hold, FF, routed               +7.0 ps              +5.6 ps
DRC markers                    0                    0
=============================  ===================  ===================

HB1xp67 took 13,160 of the links. The partition keeps its buffers (2,663 for
3,994 flops), since it is signed off as it stands and the saving there would
be about 170 um2.
