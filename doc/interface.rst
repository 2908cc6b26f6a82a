Channel sounding processor: interface
=====================================

This document specifies what is seen at the ports of ``csp_top`` and of the
hardened partition ``csp_ant``, fully enough to verify both from. The
structure and arithmetic behind it are in *Channel sounding processor: design
plan*, whose formulas are part of this specification.

Top ports
---------

Ingress, west edge, on ``clk_phy``. Lane ``i`` uses bit ``i`` of the one-bit
signals and the ``i``-th field of the wide ones.

=================  =====  ===  ===========================================================
port               width  dir  meaning
=================  =====  ===  ===========================================================
``ing_valid``      8      in   lane ``i`` presents a beat
``ing_ready``      8      out  lane ``i`` accepts the beat
``ing_data``       256    in   lane ``i`` is ``[32i+31:32i]``: I in the upper 16 bits, Q in the lower, signed
``ing_tone``       96     in   lane ``i`` is ``[12i+11:12i]``: signed tone index
``ing_tag``        128    in   lane ``i`` is ``[16i+15:16i]``: station-stream tag; ``0xFFFF`` on lane 0 marks configuration
``ing_last``       8      in   last beat of a reply or of a configuration packet
=================  =====  ===  ===========================================================

Weight engine, east edge, on ``clk_core``.

=================  =====  ===  ===========================================================
port               width  dir  meaning
=================  =====  ===  ===========================================================
``we_req_valid``   1      in   a readout request
``we_req_ready``   1      out  the request is accepted
``we_req_tag``     16     in   the station-stream to read
``we_egr_valid``   1      out  an egress beat
``we_egr_ready``   1      in   the beat is taken
``we_egr_data``    224    out  lane ``i`` is ``[28i+27:28i]``: 14-bit I in the upper half, 14-bit Q in the lower
``we_egr_stale``   1      out  the beat's data is not a current estimate
``we_egr_last``    1      out  last beat of the response
=================  =====  ===  ===========================================================

Clocks, resets and test, west edge.

=================  =====  ===  ===========================================================
port               width  dir  meaning
=================  =====  ===  ===========================================================
``clk_core``       1      in   850 MHz core clock
``clk_phy``        1      in   640 MHz ingress clock, asynchronous to ``clk_core``
``rst_core_n``     1      in   core domain reset, active low, asynchronous
``rst_phy_n``      1      in   ingress domain reset, active low, asynchronous
``scan_en``        1      in   scan shift enable; low in functional mode
``test_mode``      1      in   bypasses the reset synchronisers; low in functional mode
``scan_in``        6      in   chains 0-3 on ``clk_core``, 4-5 on ``clk_phy``
``scan_out``       6      out  chain outputs
=================  =====  ===  ===========================================================

Transfers
---------

Every valid/ready pair transfers on a rising edge of its clock at which both
are high. A source holds valid and its data until the transfer. ``ing_ready``
and ``we_req_ready`` may change at any edge and do not wait for valid.

Ingress
~~~~~~~

A reply is a run of beats on one lane with one tag and rising tone indices,
closed by a beat with ``ing_last``. Lanes are independent and need not start
or end together. Each lane accepts up to one beat per ``clk_phy`` cycle, and ``ing_ready`` stays
high in sustained traffic. It is low only during and just after a reset (see `Resets`_), and on lane 0
while the configuration decoder is full. The decoder buffers eight words and
hands each packet to the table as a command. The table takes a command in 3
``clk_core`` cycles, and an OPEN that waits for a draining slot in up to 80
cycles. A TICK takes 3 + ``STREAMS`` cycles once the tracker has decided the
entries of the round before it. These are the entries whose reports have
reached the tracker when the TICK reaches the table, or reach it until 24
``clk_core`` cycles after the last end of an open entry's reply that dispatch
saw before then, which covers every such reply whose last beat came before the
TICK's word (a reply of a tag that is not open brings no report). The
TICK waits at least until that window closes. A reply that ends after the
TICK's word may be decided before or after it. Reports that arrive later
belong to the round that the TICK starts and do not hold it. The tracker decides one entry every 18
``clk_core`` cycles, and the last of a round's ``N`` entries at most about 18
``N`` + 50 cycles after their reports are in, so a TICK waits at most about
18 ``N`` + 75 cycles. A TICK that comes at least 256 ``clk_phy`` cycles after the last
reply of the previous round closed on every lane finds every decision made
and does not wait. While a command waits, the decoder keeps taking words. Lane 0's
FIFO stops draining only once six or more configuration words are queued
behind the waiting command, and ``ing_ready[0]`` falls when that FIFO is full.
No command waits as long as two packet spacings of 160 ``clk_phy`` cycles, so
only one packet of at most three words can queue behind it. A single packet
therefore never holds lane 0, and neither do packets whose headers are at
least 160 ``clk_phy`` cycles apart. The MAC spaces its packets that far during
sounding.

A reply ends as *cut* rather than complete when the next beat on its lane has
a different tag or a tone index that does not rise, when a configuration beat
follows it on lane 0, when it passes 512 tone groups (4,096 beats), when its
entry is closed, or when a reset flushes its lane. The beats of a cut reply up
to the cut are stored as usual, and later beats of it are not.

A reply whose tag is not in the table is consumed at full rate and stored
nowhere. So is tag ``0xFFFF`` on lanes 1 to 7.

Egress
~~~~~~

The weight engine requests a tag. The request is accepted when no other
response is in progress. The response is a run of beats ending with
``we_egr_last``:

* Tag not open, or the entry has nothing written yet (its longest extent is
  0): exactly one beat, data zero, stale, last.
* Otherwise ``2E`` beats, where ``E`` is the entry's longest written extent in
  words over the eight lanes, taken when the request is accepted. Beat ``g``
  carries tone group ``g`` of every lane. A lane whose own extent is shorter
  gives zero data beyond it.

A beat is stale when any lane's group is stale or when the entry's age is
greater than its lifetime when the request is accepted. A lane's group is
stale when it lies beyond that lane's extent, when its word has a double
error, when the lane's copy of the slot is fresh, or when a reply on that lane
is updating the slot. Data beyond a lane's extent or with a double error reads
as zero. While ``we_egr_ready`` stays high the response runs at one beat per
cycle.

An entry past its lifetime stays open, and all its beats are stale until its
next complete round. Only CLOSE frees a slot.

Configuration packets
---------------------

A configuration packet is a run of lane 0 beats with tag ``0xFFFF``. The
configuration word is ``ing_data[31:0]``; ``ing_tone[11:0]`` is ignored. The
first word is the header, ``N`` argument words follow, and the last word of
the packet carries ``ing_last``.

======  ========  ===  ==================  ================================================
code    name      N    header ``[15:0]``   arguments
======  ========  ===  ==================  ================================================
0x01    OPEN      1    tag                 ``[7:0]`` lifetime in rounds
0x02    CLOSE     0    tag
0x03    TICK      0    ignored
0x04    GAINS     2    ignored             word 1 bytes ``g3 g2 g1 g0``, word 2 ``g7 g6 g5 g4``
                                           (``g0`` in ``[7:0]``); gain for age 0 to 7
0x05    LOOP      2    ignored             word 1: ``[4:0]`` kp_phase, ``[12:8]`` ki_phase,
                                           ``[20:16]`` kp_slope, ``[28:24]`` ki_slope;
                                           word 2: ``[15:0]`` correlation floor
0x06    INJECT    1    tag                 ``[7:0]`` word, ``[13:8]`` bit p0, ``[14]`` enable p0,
                                           ``[21:16]`` bit p1, ``[22]`` enable p1,
                                           ``[31:24]`` lane mask
======  ========  ===  ==================  ================================================

The header's ``[31:24]`` is the code and ``[23:16]`` is ``N``. Argument bits
that the table does not name are ignored. The packet's
final word (the header when ``N`` is 0, else argument ``N``) must carry
``ing_last``. A packet is malformed when its code is unknown, when ``N`` differs from the table, when
``ing_last`` comes before the header and ``N`` words, or when the word after
the last argument lacks ``ing_last``. It is cut when a beat with another tag
arrives on lane 0 before its end, or when ``rst_phy_n`` alone flushes lane 0. A packet is well formed only with exactly ``1 + N`` words and ``ing_last`` on
its final word alone. A malformed or cut packet has no effect at all. The decoder then ignores words up to and
including the next one with ``ing_last`` (when the faulty word carries it,
the packet ends there). A core reset is not a cut. It restarts the decoder,
as described under `Resets`_. An INJECT whose lane mask is zero does nothing. Packet words need not be back to
back.

After a core reset the table is empty, the gains for ages 0 to 7 are 32, 64,
96, 128, 160, 192, 224 and 255, and the loop settings are kp_phase 1,
ki_phase 4, kp_slope 12, ki_slope 15 and floor 1.

Effects:

* **OPEN** gives the tag the lowest free slot, with age 0, round 0, the
  lifetime given and a zero prediction. It is refused, and dropped, when the
  tag is ``0xFFFF``, when the tag is already open or draining, or when all
  slots are open. When every slot is taken but one is draining, the OPEN waits
  for that slot, at most 80 ``clk_core`` cycles.
* **CLOSE** ends the entry. Its replies in progress are cut and not
  reported, and its slot is free 64 ``clk_core`` cycles later. A response for
  it in progress delivers the beats of every word that was read from the
  banks before the CLOSE, as they were read, and then ends with one more beat
  (data zero, stale, last). Words are read ahead into the egress FIFO, which
  holds up to 16 beats. A response whose every word had been read before the
  CLOSE ends as usual, with no extra beat. A CLOSE of a tag that is not open
  does nothing.
* **TICK** starts a sounding round: every open entry ages by one round and
  its prediction advances by its rates.
* **GAINS** and **LOOP** apply from the next prediction written, that is the
  next TICK or round update.
* **INJECT** arms, in each lane of the mask, a one-shot error for the next
  write of the given word of the tag's slot: the stored code word has bit p0
  and/or bit p1 (0 to 63, bit 0 being the overall parity) inverted. A single
  error is corrected on every later read; a double error makes the word's
  two groups fresh for the next update (gain 1.0, no correlation) and stale
  with zero data on readout. An INJECT for a tag that is not open does nothing.
  The injection belongs to the slot and word. It stays armed across CLOSE and
  OPEN until that word's next write, a new INJECT for that lane, or a core
  reset.

Where requests meet
-------------------

======================================  ================================================================
case                                    outcome
======================================  ================================================================
table change against replies            A packet that changes the table or the predictions (OPEN,
                                        CLOSE, TICK) is in force for every reply whose first beat
                                        arrives at least 64 ``clk_phy`` cycles after the packet's last
                                        word. The MAC leaves that gap. A reply that starts inside it is matched
                                        against the old or the new state, lane by lane. A TICK also waits for the
                                        round decisions of the previous round (see `Ingress`_). It is in force, with
                                        every one of them in the prediction, for replies that also start at least
                                        256 ``clk_phy`` cycles after the last reply of the previous round closed on
                                        every lane.
                                        A reply whose tag is opened while it arrives is matched beat by
                                        beat. Its beats after the change are dropped, or stored as a
                                        reply of their own that starts with the first of them. The MAC
                                        therefore opens a tag only while no reply of it is arriving.
lanes in different rounds               When the eight lanes report one round of an entry with different
                                        round numbers, every lane's copy of the slot is made fresh, so
                                        its beats are stale until a reply rewrites it. The prediction is
                                        not updated.
round update                            An entry's prediction is updated only when all eight lanes have
                                        closed the same round of it completely, with the same round
                                        number. Any other round is skipped.
fresh or weak round                     The first complete round after OPEN leaves the prediction at
                                        zero. A complete round whose summed correlation is at or below
                                        the floor leaves the prediction on its trajectory.
two lanes starting one round            Independent. Their order is free.
readout against an update of the slot   The readout is served between the update's bank accesses and
                                        never waits for the reply. Beats read while a reply on that lane
                                        is updating the slot are stale; whether a word is read before or
                                        after its write-back is free.
close during a reply                    The reply is cut on every lane and nothing of it is reported.
close during a readout                  As under CLOSE above.
reopen of a closed tag                  Refused while the old entry drains (64 ``clk_core`` cycles), then
                                        a new entry with fresh banks.
request for an unknown tag              One beat, zero, stale, last.
request for an entry not yet written    One beat, zero, stale, last.
request for a fresh entry               ``2E`` beats, all stale.
request while a response runs           ``we_req_ready`` is low until the response's last beat is taken.
======================================  ================================================================

Resets
------

Each reset pin must be held low for at least 64 ``clk_phy`` cycles (100 ns),
with both clocks running.

**rst_phy_n alone.** Every lane's ``ing_ready`` falls within 5 ``clk_phy`` cycles
of the pin, and beats accepted before that, the one accepted at the edge where
``ing_ready`` falls included, but not yet taken by dispatch are discarded. Every lane's reply in progress is cut, and the rest of
it is dropped up to its end (a beat with ``last``, a new tag or a tone index
that does not rise). A configuration packet in progress on lane 0 is cut (see
`Configuration packets`_).
The table, the predictions, the banks and any response in progress are kept.

**rst_core_n alone.** ``ing_ready`` falls as above, the FIFOs are flushed, and
then the whole core domain resets: the table is empty, the loop settings and
gains return to their reset values, every bank is fresh with extent 0, and any
response in progress is abandoned without a last beat. ``we_req_ready`` and
``we_egr_valid`` are low from at most 11 ``clk_core`` cycles after the pin
until after the release. A request accepted before then is abandoned with its
response. A core reset also restarts the configuration decoder, which takes
the next lane-0 configuration word as a header. After a core reset the MAC
therefore starts with a new packet, and sends no remaining word of a packet
that the reset cut.

**Both.** As ``rst_core_n`` alone.

After release ``ing_ready`` rises within 16 ``clk_phy`` cycles and
``we_req_ready`` within 16 ``clk_core`` cycles, once the FIFOs are empty and
running again. The first beat or request accepted in the first cycle of
ready is handled like any other. No port accepts a transfer while the logic
behind it is in reset.

Partition ports
---------------

``csp_ant`` has its pins on its south edge. Every input is registered at its
pin, apart from the static ``scan_en`` and ``test_mode``, and every output
comes from a register. All pins are on ``clk_core``. After ``rst_core_n``
rises, the first cycle at the pins is still taken as reset, because of the pin
register; the partition accepts beats, commands and requests from the second
cycle on.

=====================  =====  ===  ================================================================
port                   width  dir  meaning
=====================  =====  ===  ================================================================
``clk_core``           1      in   core clock
``rst_core_n``         1      in   synchronous reset, active low, at least 4 cycles
``scan_en``            1      in   scan shift enable
``test_mode``          1      in   test mode
``scan_in``            4      in   four scan chains
``scan_out``           4      out  chain outputs
``tone_valid``         1      in   a tone beat
``tone_first``         1      in   the beat opens a reply
``tone_last``          1      in   the beat closes the reply complete
``tone_known``         1      in   the reply's tag is open (first beat only)
``tone_cut``           1      in   close the open reply as cut, without a beat
``tone_slot``          4      in   the reply's slot (first beat only)
``tone_index``         12     in   signed tone index
``tone_data``          32     in   sample, I in ``[31:16]``, Q in ``[15:0]``
``tone_cmd_valid``     1      in   a command
``tone_cmd_op``        3      in   0 CONTEXT, 1 OPEN, 2 ABORT, 3 REFRESH, 4 INJECT
``tone_cmd_slot``      4      in   the command's slot
``tone_cmd_data``      64     in   the command's data, below
``rd_req_valid``       1      in   a readout request, at most every other cycle
``rd_req_slot``        4      in   slot to read
``rd_req_word``        8      in   word to read
``rd_resp_valid``      1      out  response, exactly 7 cycles after the request
``rd_resp_data``       56     out  ``[27:0]`` group ``2w``, ``[55:28]`` group ``2w+1``; each ``{I, Q}``
``rd_resp_stale``      1      out  the word is stale
``corr_valid``         1      out  a report beat
``corr_first``         1      out  the report's first beat
``corr_data``          40     out  report beats, below
=====================  =====  ===  ================================================================

Command data: for CONTEXT and OPEN, ``[23:0]`` phase, ``[47:24]`` slope,
``[55:48]`` round, ``[63:56]`` gain. For INJECT, ``[7:0]`` word, ``[13:8]``
p0, ``[14]`` enable p0, ``[21:16]`` p1, ``[22]`` enable p1. ABORT and REFRESH
use no data. Codes 5 to 7 are ignored.

Report beats: the first carries ``[3:0]`` slot, ``[11:4]`` round, ``[12]``
complete and ``[21:13]`` extent, with the other bits zero; the next four carry
the lower real, lower imaginary, upper real and upper imaginary sums as 40-bit
two's complement values. The five beats are consecutive, and at least three
idle cycles separate two reports.

With ``STREAMS`` below 16, a slot number at or above ``STREAMS`` on any input
is ignored: a beat opens an unknown reply, a command does nothing, and a
readout returns zero data, stale.

Throughput: the partition takes one beat every cycle without a stall. For a
3,984-tone reply of back-to-back beats, the last report beat leaves within
4,100 cycles of the first beat's arrival at the pins.
