Channel sounding processor: integration notes
=============================================

This note is for the SoC team that places the channel sounding processor.
The SoC carries two copies, one on each of its 6 GHz and 5 GHz radios, and
each copy is the same hard block ``csp_top``. The ports, packets and
behaviour are in *Channel sounding processor: interface*, and the structure
in *Channel sounding processor: design plan*.

Hand-off views
--------------

``make LEVEL=csp_top handoff`` (and ``LEVEL=csp_ant`` for the partition)
builds the views from a clean checkout into ``build/handoff/<level>/``. None
are committed.

=====================  ========================================================
view                   file
=====================  ========================================================
GDS                    ``csp_top.gds``, with the partition's GDS merged
LEF abstract           ``csp_top.lef``, M1 to M6, M8 and M9 blocked whole, M7
                       blocked between the reserved tracks
Liberty, SS, TT, FF    ``csp_top_{SS,TT,FF}.lib``, one corner a session, from the
                       SDC without its driving cell
netlist                ``csp_top.v``, without fill and tap cells
SPEF                   ``csp_top.spef``, from the kit's one set of RC rules
SDC                    ``csp_top_func.sdc`` and ``csp_top_shift.sdc``, written
                       by the timer with every clock arrival resolved to numbers
pin orders             ``csp_top.west.pins``, ``csp_top.east.pins``
=====================  ========================================================

The source constraints are ``constraints/csp_top.sdc`` with
``constraints/grade.tcl``, which read the mode from ``SIGNOFF_MODE``. The
views of release 1.2 come from its signed-off whole run, r24 (see the README
and the run's record, which lists each file with its size).

What the views carry, and what they leave out:

* The Liberty views are written in mode ``func``, where ``scan_en`` and
  ``test_mode`` are held low, so they have no arcs on the scan and test
  ports. Scan timing is signed off inside the block (mode ``shift`` at both
  levels and flat), and the SoC times only the scan ports' wires to the
  block's pins at the budget below.
* Delays and the SPEF come from the kit's one set of RC rules, used for the
  slow and the fast corner alike.
* The SRAM banks have only a typical timing view in the kit. The block's
  paths through them carry the grade's 10% on each side, with the end-of-life
  factor at SS, and their figures are an estimate.
* The views' setup and hold arcs carry the grade's derates, but the
  clock-to-output arcs are written at nominal delay. Time the block's
  instance with the grade's cell derates of the corner (late 1.113 at SS and
  1.05 at FF and TT, early 0.95), as ``make view-check`` does, or the outputs
  read about 100 ps kinder at SS than the routed block.
* The reset pins are bounded inside the block by a maximum delay of 1176 ps
  that ignores clock latency, which no Liberty arc can carry. Their arcs in
  the views count the capture clock's latency, so they read up to about
  200 ps kinder than the block's own bound. Time the reset wires to the block
  against that bound, not against the views.
* ``make view-check`` times the top's SS and FF views under the port budgets
  and compares each port group with the routed top's own paths; the release
  record has the table.

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz and ``clk_phy`` at 640 MHz, asynchronous to each
other. The block's setup budget includes 35 ps (``clk_core``) and 45 ps
(``clk_phy``) of uncertainty and the grade's derates, so the SoC's clock
sources should stay within those figures of jitter. Both clocks must run
while either reset is low. Each reset pin may be asserted at any time and
must stay low for at least 100 ns. The block needs no reset sequence between
the two pins.

The clocks' insertion delay inside the block (Figures, below) sets the SoC's
clock balancing. The port budgets count from the mean arrival at the block's
registers, so the SoC balances its own registers at the far end of each port
to that mean.

Port timing
-----------

The ingress ports on the west edge take 700 ps of the ``clk_phy`` period
outside the block, both ways, because the PHY sits across the radio's
channel. The weight-engine ports on the east edge take 470 ps of the
``clk_core`` period outside, both ways, because the weight engine abuts. Every
input is timed as driven by ``BUFx4_ASAP7_75t_R``. Outputs are timed into
4 fF, and ``ing_ready`` into 8 fF. The scan and test ports take the weight
engine's budget.

The MAC's side of the protocol
------------------------------

* Leave at least 64 ``clk_phy`` cycles between a configuration packet that
  changes the table or the predictions (OPEN, CLOSE, TICK) and the first beat
  of a reply that must see the change, and between a packet and a readout
  request that must see it.
* Start the replies of a new round at least 256 ``clk_phy`` cycles after the
  last reply of the previous round closed on every lane, so that its TICK is
  in force with every decision of that round. A TICK sent that far after the
  round does not wait; one sent earlier waits for the decisions
  (*Channel sounding processor: interface*, section Ingress).
* Space configuration packets at least 160 ``clk_phy`` cycles apart during
  sounding, so that lane 0 never holds ``ing_ready`` low.
* The block has no status port. A refused OPEN and a malformed packet are
  dropped silently, so the MAC must keep its own record of the table. Only
  CLOSE frees a slot; an entry past its lifetime stays open and reads stale.

Floorplan, layers and power
---------------------------

The block is about 2:1, long side horizontal, with the ingress pins on the
west edge and the weight-engine pins on the east edge. Signals route on M1 to
M7, and M8 and M9 carry only power. Every third M7 track over the whole
outline (tracks k = 0, 3, 6 and so on of the M7 grid, offset 0.016 um, pitch
0.064 um, counted from the block's west edge) is left empty for the SoC's
MAC-to-PHY buses. No shape of the block overlaps those tracks, via landings
included.

The abstract leaves those tracks open. Its M7 obstruction is a strip
0.096 um wide over the two free tracks between each pair of reserved tracks,
full height, where all of the block's own M7 wires lie. A min-width wire on
a reserved track then keeps the layer's 0.032 um spacing from the strips on
both sides. The strips carry ``DESIGNRULEWIDTH 0.032``, because without it
the kit's spacing table asks 0.072 um from M7 that wide, and a router finds
no reserved track free.

The SoC can check the tracks on its own side. No M7 shape of the block's GDS
may come within the layer's spacing of a min-width wire centred on a reserved
track, and the abstract's M7 obstruction must leave the same width free.
``make check-m7`` does both on the block (``scripts/check_m7_tracks.py``), and
the script takes any GDS or LEF with the same track settings.

The block's IR budget assumes the SoC feeds each rail from 16 um bumps every
50 um, offset by 25 um between VDD and VSS, each bump fed over its footprint on
the block's M9 straps. The 2% static drop per rail is split into 0.3% inside
each partition and 1.7% at the top. Each SRAM bank is taken at 3 mW at full
activity, which makes 288 mW of banks in the block. The sign-off's power on its
simulated workload at TT and the banks' share of it are under Figures, with
each level's worst static drop. That workload puts about 5.4 mW on each bank,
more than the 3 mW assumed above, and the drop figures are at that power.

The partition's abstract (``csp_ant.lef``) writes each M6 supply strap as
abutting pieces of about 5 um, whose union is the strap. An IR tool that
feeds a block's current through the middle of each pin rectangle then
spreads it along the straps, as the partition's cells draw it.

Scan and test
-------------

The block has six scan chains, four on ``clk_core`` through all eight
partitions and the spine, and two on ``clk_phy`` in the spine alone (lengths
under Figures). The chains shift on the rising edge of their own clock, at
the 10 ns shift period of mode ``shift``, with ``test_mode`` and ``scan_en``
high. ``SDFHx1`` has only an inverted output, so a chain of an odd number of
inversions gives its data back inverted. Each chain's ``scan_in`` and
``scan_out`` take the weight engine's 470 ps budget on either side, as do
``scan_en`` and ``test_mode``.

``scan_en`` fans out to every scan flop of both levels through a buffer tree.
The block's sign-off times the partitions' part of it in mode ``shift``. The
top's part is held there, since its tree into the ``clk_phy`` flops is
longer than the crossings' bound, so the figures below come from
``make scan-enable-tree``: the whole tree timed flat on the sign-off's
outputs with the enable live at its 470 ps budget on both clocks
(``tests/shift/top_live_enable.sdc``), outside the sign-off. The layout
flow's last repair times the top's part in the same form, so hold at its
scan-enable pins is repaired there (design plan, Repair margins).
After the last shift edge the tester must hold ``scan_en`` stable, then drop
it, and leave the tree's latency plus the flops' setup before the capture
edge. The tree's latency and slack at the shift period are under Figures; one
full shift period between the change of ``scan_en`` and the capture edge
covers them with margin.

Figures
-------

.. include:: integration_figures.rst
