Channel sounding processor: design plan
=======================================

The channel sounding processor (CSP) keeps the channel estimates of
neighbour-BSS station-streams for the beamforming weight engine. During
coordinated sounding the PHY hands us the NDP replies on eight lanes, one per
receive antenna. Each antenna partition de-rotates the tones by the station's
predicted phase and delay, averages them in groups of eight, and moves its
stored estimate toward the new measurement. The partitions also correlate the
old estimate against the new measurement, and the top turns those sums into
the next prediction. The weight engine reads an estimate back by
station-stream.

This document is the specification of the block. The ports, packets and
observable behaviour are in the companion document *Channel sounding
processor: interface*; this one gives the structure, the number formats and
the arithmetic, which the reference model follows bit for bit.

.. contents::
   :local:
   :depth: 1

Levels and parameters
---------------------

=========  ===========  =========================  =============  =====================
level      module       instances                  planned cells  first synthesis (r01)
=========  ===========  =========================  =============  =====================
top        ``csp_top``  1                          16,000         44,754 after rework
partition  ``csp_ant``  8 (``u_ant0``-``u_ant7``)  26,000 each    20,849 each
=========  ===========  =========================  =============  =====================

The partition is hardened once and placed eight times. Lane ``i`` feeds
``u_ant<i>``. ``STREAMS`` is the number of tracked station-streams, and so of
entries in the top's table and of banks in each partition. It is a parameter
of ``csp_top`` (default 12, range 6 to 12) and of ``csp_ant`` with the same
default. The top instantiates the partitions without an override.
A slot number is 4 bits wide at every boundary. The first synthesis decides
``STREAMS``; see `Sizing`_.

Clocks, modes and corners
-------------------------

============  ===================  ==================  ===============================
clock         period               setup / hold unc.   domain
============  ===================  ==================  ===============================
``clk_core``  1.176 ns (850 MHz)   35 / 10 ps          everything but the ingress write side
``clk_phy``   1.5625 ns (640 MHz)  45 / 10 ps          ingress write side only
============  ===================  ==================  ===============================

The two clocks are asynchronous. In mode ``func`` both run at speed with
``scan_en`` and ``test_mode`` low. In mode ``shift`` both run at 10 ns with
``test_mode`` high. The partition leaves ``scan_en`` live there at its port
budget, so its tree is timed to every scan-enable pin at the shift period.
The top holds it high, because its tree into the ``clk_phy`` flops cannot
meet the crossings' 1176 ps bound from its ``clk_core`` budget. Corners are the kit's SS (setup and hold),
FF (hold) and TT (power and clock slew).

The industrial grade is applied by a script that reads the installed kit when
the build starts and only tightens it:

==========================  ===========  ===========  ===========
item                        SS           FF           TT
==========================  ===========  ===========  ===========
cell late derate            1.113        1.05         1.05
cell early derate           0.95         0.95         0.95
bank late derate            1.166        1.10         1.10
bank early derate           0.90         0.90         0.90
net derates                 1.05 / 0.95  1.05 / 0.95  1.05 / 0.95
max transition, data        100 ps       100 ps       100 ps
max transition, clock       60 ps        60 ps        60 ps
hold capture clock          aged         fresh        fresh
==========================  ===========  ===========  ===========

The SS late factor is 1.05 for on-chip variation times 1.06 for end of life.
The banks have only a typical view, so they carry 10% on each side, with the
end-of-life factor on top at SS (1.10 x 1.06 = 1.166).

The specification checks hold fresh at SS, but we check it aged there. One
timing session covers setup and hold of a mode and corner, and a late derate
on the clock cannot tell the launch clock of a setup check from the capture
clock of a hold check. Taking the end-of-life factor off the clock would
loosen setup, so the capture clock of SS hold checks keeps it. That makes SS
hold stricter than asked, by 6% of the capture clock's latency below the
common point (a few picoseconds between neighbouring registers, and about
20 ps on a path from an input port, whose whole capture latency counts). The
FF corner, where hold is tightest, carries no end-of-life factor.

Resets
------

``rst_core_n`` and ``rst_phy_n`` are active low and may be asserted at any
time with respect to either clock. Both clocks must run while a reset is low.
Each pin must stay low for at least **64 ``clk_phy`` cycles (100 ns)**. That
covers the two synchronisers, the hand-shake between the FIFO sides below
(about 4 ``clk_core`` plus 3 ``clk_phy`` cycles) and the partition reset
pipeline (3 cycles), with a wide margin.

Every register uses a synchronous reset, because the kit's scan flops have no
asynchronous reset. The pins are sampled by two-flop synchronisers, so both
the assertion and the release are synchronous inside each domain, and no
control output of a running domain changes between its clock edges. In ``test_mode`` the synchronisers are bypassed and the pins act directly as the
internal resets, so that the tester controls them: the write side runs while
both pins are high, the read side and the write pointers are reset while
either is low, and the core logic while ``rst_core_n`` is low.

One reset controller serves all eight lanes:

* ``core_req`` is ``!rst_core_n`` through a two-flop synchroniser on
  ``clk_core``; ``phy_req`` is ``!rst_phy_n`` through one on ``clk_phy``.
  ``!rst_core_n`` also has a synchroniser of its own on ``clk_phy``, so that
  ``ing_ready`` falls within 5 ``clk_phy`` cycles of either pin.
* The write side (``clk_phy``) runs a four-state machine. **RUN**: normal.
  It leaves for **STOP** when ``phy_req`` or ``core_req`` (crossed into
  ``clk_phy``) is high. In STOP ``ing_ready`` is low on every lane and nothing
  is written; the ``stopped`` flag is high. Once the read side's reset has
  crossed back (``rd_rst`` seen on ``clk_phy``) it moves to **FLUSH**, where the
  write pointers return to zero. When both requests have gone it moves to
  **WAIT**, drops ``stopped``, and keeps ``ing_ready`` low until the read
  side's release has crossed back; then RUN. A new request in WAIT returns it
  to STOP.
* ``stopped`` rises one ``clk_phy`` cycle after ``ing_ready`` falls, on the
  edge after the FIFOs' ready registers have turned, so that a fast
  ``clk_core`` can't see the stop while ``ing_ready`` is still high.
* The read side's reset ``rd_rst`` is ``stopped`` crossed into ``clk_core``.
  While it is high the read pointers are zero and nothing is read, and its
  rising edge tells dispatch that every lane's FIFO was flushed.
* The core logic's reset is ``core_rst = core_req & rd_rst``. The core side is
  therefore reset only after the write side has stopped accepting, and no beat
  is accepted while the logic behind ``ing_ready`` is in reset. Beats accepted
  before ``ing_ready`` fell are flushed.
* Each partition's ``rst_core_n`` is ``!core_rst`` through a register next to
  that partition. The partition registers it again at its pin and resets
  everything on the following edge.

With this order no pointer changes on one side while the other side reads it,
and no Gray word is sampled across a reset jump. What each reset does, seen at
the ports, is in the interface document.

From the ``rst_core_n`` pin to the weight engine's ports, the core reset
passes two ``clk_phy`` synchroniser stages, the write side's state and
``stopped`` registers, two ``clk_core`` stages and the first register that
``core_rst`` clears. A synchroniser's first flop samples a change up to one
cycle after it, and the output follows one cycle later, or two when that flop
goes metastable. Each synchroniser therefore takes up to three cycles of its
clock, and the whole path up to 5 ``clk_phy`` plus 4 ``clk_core`` cycles
(7.81 + 4.70 = 12.5 ns, or 10.6 ``clk_core`` periods). ``we_req_ready`` and
``we_egr_valid`` are thus low from the 11th ``clk_core`` edge after the pin
at the latest, or the 9th when no sample is metastable.

Number formats
--------------

===========================  =========  ==========================================
quantity                     bits       format
===========================  =========  ==========================================
ingress sample I, Q          16 + 16    signed integers, I in ``[31:16]``
tone index                   12         signed, -2048 to 2047
phase                        24         unsigned turns, LSB 2^-24 turn
slope                        24         signed turns per tone, LSB 2^-24
de-rotated sample I, Q       18 + 18    signed
tone group I, Q              14 + 14    signed, saturated to -8192..8191
gain                         8          unsigned, value / 256 (1.0 only for a fresh word)
correlation sum              40         signed, wraps modulo 2^40
bank word                    64         (64,57) extended Hamming code word
loop phase, rates            24         wraps modulo 2^24
===========================  =========  ==========================================

``>>>`` below is an arithmetic right shift (floor division by a power of two),
and ``sat14(v)`` clamps ``v`` to ``[-8192, 8191]``.

Partition
---------

The partition works on one stream of beats from the top, the tone bus, which
carries tones already framed into replies and tagged with their slot, plus
commands that keep its copy of each slot's context. Its pins are registered on
both sides. The pipeline runs: pin register, rotator, grouper, update and
correlation, banks; readout and reports go back out through the south pins.

Slot state
~~~~~~~~~~

For each slot ``s`` the partition holds:

=============  ==========================================================
field          meaning
=============  ==========================================================
``fresh``      the bank holds no usable estimate; reset 1
``extent``     words written since the slot was opened, 0 to 256; reset 0
``phase``      predicted phase for the next reply (context)
``slope``      predicted delay slope (context)
``gain``       update gain for the slot's current age (context)
``round``      the entry's round number (context)
=============  ==========================================================

Reply framing
~~~~~~~~~~~~~

The top has already framed the beats. A beat with ``tone_first`` closes any
open reply as cut and opens a new one, which takes its slot and ``tone_known``
from this beat and latches the slot's context, its ``fresh`` flag and its
``extent`` at that moment. Later beats of the reply take nothing from
``tone_slot`` or ``tone_known``. A beat with ``tone_last`` is the reply's last
one, and the reply closes complete. ``tone_cut`` without a beat closes the
open reply as cut. When ``tone_cut``, a beat and a command arrive in one
cycle, they act in that order. A beat that arrives with no reply open and
without ``tone_first`` is dropped.

Beat ``b`` of a reply (counting from 0) belongs to tone group ``g = b / 8``,
and groups ``2w`` and ``2w+1`` make bank word ``w``. Only whole words are
stored: beats after the last complete word are dropped at the close. A reply
may write at most 256 words. Its beat 4096 closes it as cut and is dropped,
and so is every later beat until the next ``tone_first``. An unknown reply
(``tone_known`` low on its first beat) is consumed at full rate, writes
nothing and is not reported.

When a known reply closes, its slot's ``extent`` becomes the larger of the
old extent and the words it wrote. A word that the reply wrote beyond the old
extent counts as written only once its write-back is done, so a readout in
between reads it as beyond the extent. A complete close also clears the slot's
``fresh`` flag, unless an OPEN, ABORT or REFRESH command for that slot arrived
after the reply's first beat. A cut close leaves ``fresh`` as it was. A complete reply of fewer than 16
beats writes no word and still clears ``fresh``. An OPEN or ABORT that meets
an open reply stops it at once, but words that were already complete still
go through the update and are written back.

Rotator
~~~~~~~

For a beat with tone index ``k`` and sample ``(xI, xQ)`` the rotator uses the
phase and slope latched at the reply's first beat::

    theta = (phase + slope * k) mod 2^24
    n     = theta[23:14]                         (10-bit table index)
    S(n)  = round(8191 * sin(2 * pi * n / 1024))
    C(n)  = S((n + 256) mod 1024)
    yI    = (xI * C(n) + xQ * S(n) + 4096) >>> 13
    yQ    = (xQ * C(n) - xI * S(n) + 4096) >>> 13

This multiplies the sample by ``exp(-j 2 pi theta)``. The results fit in 18
signed bits. The RTL keeps ``theta`` in a phase accumulator that starts at
``phase + slope * k0`` on the first beat and advances by ``slope`` times the
step in tone index on each later beat, so that the null and DC gaps keep the
right phase. Modulo 2^24 that is exactly the formula above. The table holds
the quarter wave, 257 values of ``S(n)`` for ``n`` from 0 to 256, and the
other quadrants come from its symmetry. The four products use the radix-4
Booth multiplier ``csp_booth_mul``.

Tone grouper
~~~~~~~~~~~~

Each group of eight de-rotated beats becomes one 14-bit I/Q pair::

    gI = sat14((yI[8g] + ... + yI[8g+7] + 16) >>> 5)
    gQ = sat14((yQ[8g] + ... + yQ[8g+7] + 16) >>> 5)

That is the mean of the eight values divided by four and rounded. A group is
in the lower band when the tone index of its first beat is negative, and in
the upper band otherwise.

Bank word and SEC-DED
~~~~~~~~~~~~~~~~~~~~~

A bank word holds two groups. The 57 data bits are::

    d[13:0]  = group 2w,   Q        d[41:28] = group 2w+1, Q
    d[27:14] = group 2w,   I        d[55:42] = group 2w+1, I
    d[56]    = 0 (spare)

They are stored as a (64,57) extended Hamming code word ``c[63:0]``. Bit
positions 1 to 63 form a Hamming code: positions 1, 2, 4, 8, 16 and 32 hold
check bits, and the data bits ``d[0]`` to ``d[56]`` go to the other positions
in ascending order (``d[0]`` at 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7,
``d[4]`` at 9, and so on up to ``d[56]`` at 63). The check bit at position
``2^i`` makes the XOR over all positions whose index has bit ``i`` set equal to
zero. ``c[0]`` makes the XOR of all 64 bits zero.

On a read the decoder forms the syndrome ``S`` (bit ``i`` is the XOR of all
stored bits at positions with bit ``i`` set) and the overall parity ``P``:

=========  =========  ==========================================
``S``      ``P``      result
=========  =========  ==========================================
0          0          no error
any        1          single error at position ``S`` (0 means ``c[0]``); corrected
not 0      0          double error; nothing is corrected
=========  =========  ==========================================

Update and the bank frame
~~~~~~~~~~~~~~~~~~~~~~~~~

For word ``w`` of a reply on slot ``s``, with the measured groups ``mA``
(group ``2w``) and ``mB`` (group ``2w+1``), the update works in one of two
ways.

*Fresh word.* The slot was fresh when the reply opened, or ``w`` is at or
beyond the extent latched then, or the read word has a double error. The new
groups are the measurements, ``hA' = mA`` and ``hB' = mB`` (gain 1.0), and
the word adds nothing to the correlation.

*Tracking word.* Otherwise the bank is read and corrected, giving ``hA`` and
``hB``. For each group, componentwise, with the gain ``G`` latched at the
reply's first beat::

    d  = m - h                                   (15-bit signed)
    h' = sat14(h + ((d * G + 128) >>> 8))

and the correlation adds ``conj(h) * m``::

    cR = hI * mI + hQ * mQ
    cI = hI * mQ - hQ * mI

to the lower or upper sums, by the group's band.

The new word is encoded and written back to the same address. The
configuration's error injection acts here: when an injection is armed for this
slot and word, the code word is XORed with a one in each enabled bit position
before it is written, and the injection is disarmed. A partition holds one
armed injection, and a new INJECT replaces it. When both positions name the
same bit, that bit is inverted once.

Each bank is single-ported, so the partition runs a 16-cycle frame for each
word of a reply, which at one tone a cycle is exactly the time the word takes
to arrive. The update uses two cycles of the frame: the read, issued in the
cycle after the word's second group is complete, and the write-back, exactly
8 cycles after the read. Between them the word goes through::

    0 read address     3 subtract          6 add and saturate
    1 register data    4 multiply          7 encode
    2 decode, correct  5 final add         8 write address

The other 14 cycles are free for readout. A readout of the bank that falls on
an update cycle waits one cycle, and the readout pipeline absorbs that cycle,
so its latency is fixed. Only a reply on the same slot competes with a
readout, since every slot has its own bank.

Correlation and reports
~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps four sums for the open reply: lower real, lower
imaginary, upper real and upper imaginary, each 40 bits wide and wrapping.
They start at zero at each reply's first beat. When a known reply closes,
after its last word has been accumulated, the partition queues a report:

===========  ===============================================
field        content
===========  ===============================================
slot         the reply's slot
round        the round number latched at its first beat
complete     1 when it closed with ``tone_last``
extent       the slot's extent after the close
sums         lower R, lower I, upper R, upper I
===========  ===============================================

A report leaves on the ``corr_`` pins as five beats in consecutive cycles,
with at least three idle cycles before the next report. A close is recorded when it happens, and its report is queued once the last
word's correlation is in, 13 cycles later, in the order of the closes. The
queue holds two reports. A report that finds the queue full is dropped; that
needs more than two closes within 16 cycles, which only replies shorter than
8 beats can cause. OPEN and ABORT commands remove the waiting and queued
reports of their slot, but not one that has started to leave.

Readout
~~~~~~~

A request names a slot and a word. The response comes exactly
``RD_LATENCY = 7`` cycles after the request is on the partition's input pins,
and carries both groups of the word, corrected, with one stale flag. The
state is sampled when the bank is read:

* beyond the extent (``w >= extent``): data zero, stale;
* double error: data zero, stale;
* the slot is fresh, or a reply is open on the slot (from its first beat
  until its last write-back): data as corrected, stale;
* otherwise: data as corrected, not stale.

The top sends at most one request every two cycles.

Commands
~~~~~~~~

The top keeps each partition's context copy with commands on the
``tone_cmd_`` pins. Their data layout is in the interface document. A
partition reset clears every slot's context to zero, sets ``fresh``, clears
``extent``, the open reply, the report queue and the armed injection, and
leaves the bank contents as they are.

===========  ======================================================================
command      action on slot ``s``
===========  ======================================================================
CONTEXT      load phase, slope, gain and round; an open reply keeps its latched copy
OPEN         load the context, set ``fresh``, clear ``extent``, abort an open reply
             on ``s`` without a report, remove queued reports of ``s``
ABORT        abort an open reply on ``s`` without a report (its later beats are
             dropped up to the next ``tone_first``), remove queued reports of ``s``
REFRESH      set ``fresh``
INJECT       arm the error injection for one word of ``s`` (replaces an armed one)
===========  ======================================================================

Top
---

The top's units sit along the spine from west to east: ingress, configuration
decoder and dispatch at the west end, the per-partition registers along the
spine, the entry table and drift tracker at its centre, and readout and egress
at the east end.

Ingress
~~~~~~~

Each lane has an asynchronous FIFO of 8 entries of 61 bits (data, tone index,
tag, last). The write side runs on ``clk_phy``, the read side on ``clk_core``,
and the pointers cross as 4-bit Gray counts through two-flop synchronisers.
The storage is written on ``clk_phy`` and read through a multiplexer on
``clk_core``, qualified by the synchronised write pointer.

The depth comes from the pointer round trip. A write is seen by the read side
after at most 3 ``clk_core`` cycles (2 synchroniser stages plus the phase),
the read is taken in the next cycle, and the freed entry is seen by the write
side after at most 3 ``clk_phy`` cycles. That is about 5.3 ``clk_phy`` cycles at
the worst phase, in which the PHY can send 6 beats. Two spare entries make 8.
The read side pops every cycle in which the FIFO is not empty, and drains at
850 MHz what arrives at 640 MHz at most, so ``ing_ready`` never falls in
sustained traffic.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

Lane 0 beats whose tag is ``0xFFFF`` are configuration words. The decoder
checks each packet's opcode and length and acts only on a whole, well-formed
packet (see the interface document). A command waits while the table is busy, and the decoder goes on taking
words into its eight-word buffer. A packet that ``rst_phy_n`` alone cuts
reaches the decoder as a cut mark on the next configuration word, and the
decoder drops the packet and skips up to and including the next word with
``last``. A core reset instead empties the buffer and returns the parser to
its idle state, so the next configuration word is taken as a header. Lane 0's read side is held once six
words wait in that buffer behind the command, and ``ing_ready`` falls when
the lane's FIFO fills behind it. The hold is registered, so the two words
still in dispatch's pipeline also fit. The longest wait is a TICK's right
after a round of 12 entries, at most about 18 x 12 + 75 = 291 ``clk_core``
cycles (see Drift tracker, Ticks), which is less than two packet spacings of
160 ``clk_phy`` cycles (about 425 ``clk_core`` cycles). Only one packet of at most
three words can then queue behind the command, so packets at that spacing
never hold the lane.

Dispatch
~~~~~~~~

For each lane, dispatch takes one beat a cycle from the FIFO and never pauses.
It compares the tag with every open entry in a fixed two-cycle pipeline, and
frames the replies: a beat opens a new reply (``tone_first``) when no reply is
open on the lane, after a beat with ``last``, or when its tag, its match
result (known, slot) differ from the previous beat's or its tone index does not
rise. ``tone_last`` follows ``ing_last``. A lane-0 configuration beat sends
``tone_cut`` to partition 0 when a reply is open there.

When a read-side reset flushes the FIFOs with the core running (``rst_phy_n``
alone), dispatch sends ``tone_cut`` on every lane with an open reply and then
drops that lane's beats until the reply's end shows: a beat with ``last``
(dropped), or a beat whose tag differs or whose tone index does not rise
(which opens a new reply as usual), or a configuration beat on lane 0. The reply is thus reported as cut and its
remainder is not stored. A configuration packet open on lane 0 gets a cut
mark for the decoder in the same way. A core reset clears the framing state
and marks nothing, so after it the remainder of a reply is framed as a new
reply.

Each partition's tone bus passes two registers in the top, the second next to
the partition, and the same number on every lane, so that a command reaches
all partitions in the same cycle. A command is placed on the bus behind every
beat that was matched against the table before the command's change.

An OPEN that acts while a reply of its tag arrives splits the reply where the
match result changes. The beats before the change are unknown and stored
nowhere. The first beat after it opens a known reply, and it reaches the
partition one cycle ahead of the OPEN command, or with it when one empty
cycle precedes it on the lane. The command then aborts that reply, and its
later beats are dropped. Only when the lane has two or more empty cycles at
the change does the command arrive first, and the later beats are then stored
as a reply of their own. Which of the two happens depends on timing, so the
MAC opens a tag only while no reply of it is arriving.

Entry table
~~~~~~~~~~~

``STREAMS`` entries, entry ``s`` using slot ``s`` in every partition:

===============  ======  =====================================================
field            bits    meaning
===============  ======  =====================================================
state            2       free, open, draining
tag              16      station-stream tag
lifetime         8       rounds after which readouts are stale
age              8       rounds since the last complete reply, saturating at 255
round            8       round number, counts ticks, wraps
extent_max       9       longest extent reported by any partition since OPEN
loop_fresh       1       no complete round since OPEN
phase, slope     24, 24  prediction for the next reply
phase_rate,      24, 24  advance per round
slope_rate
===============  ======  =====================================================

OPEN takes the lowest free slot, and sends OPEN to every partition with
phase, slope and round zero and the gain for age 0. When no slot is free but
one is draining, the OPEN waits and then takes the first slot to come free.
CLOSE turns the entry to draining: its tag
stops matching at once, ABORT goes to every partition, a readout of it ends,
tracker work on it is dropped, and reports for it are ignored. The slot is
free again 64 ``clk_core`` cycles later, which covers every report and
write-back still in flight.

Drift tracker
~~~~~~~~~~~~~

The tracker collects the partitions' reports per entry: which partitions have
reported, the round of the first report, whether any round differed, whether
any report was cut, whether a partition reported twice, and the four sums
added over the partitions (40 bits, wrapping). A report also raises the
entry's ``extent_max``. When all eight partitions have reported, the tracker
decides:

1. A round differed: REFRESH goes to every partition for the slot, because
   the lanes wrote with different predictions. The loop is left alone.
2. Otherwise, a cut report or a repeated partition: the round is skipped.
3. Otherwise the round is complete: ``age`` returns to 0, and

   a. when ``loop_fresh`` is set, the loop state stays zero and
      ``loop_fresh`` clears (the banks were fresh, the sums are zero);
   b. else when ``max(|LR+UR|, |LI+UI|) <= floor * 2^16``, the loop update is
      skipped and the prediction stays on its trajectory;
   c. else the loop is updated as below.

   CONTEXT then goes to every partition with the new gain.

The collection then starts empty. Only a decision, an OPEN or CLOSE of the
entry and a core reset empty it; a tick does not, so a round that some lanes
missed usually ends as "a round differed". A round update sends CONTEXT with
the gain for age 0. Every report of an open entry raises its
``extent_max``, whether the round is used or not. Decisions are issued one entry at a
time, lowest slot first, one every 18 cycles (below). A report that arrives for an entry whose round is complete but not yet
decided waits in the partition's input register and counts towards the next
round. A further report from that partition while one waits is dropped, which
needs two closes on one lane within one decision.

**Ticks.** A TICK must act on predictions that hold every decision of the
round before it, yet must not wait for the reports of the round that it
starts. When a TICK reaches the sequencer, the tracker notes the entries that
are complete, whose sums are being added or whose reports wait in the input
registers. Dispatch marks the end of each reply of an open entry on a lane,
and a partition's report reaches the tracker exactly 20 cycles after its
reply's last beat leaves dispatch, so for 24 cycles after the last such mark the tracker goes on
adding entries whose reports come in. The TICK then waits until each noted
entry is decided, closed or dropped, and those entries are issued ahead of
any others. Reports of the next round cannot come in that window, because its
replies start at least 64 ``clk_phy`` (85 ``clk_core``) cycles after the
TICK's word.

With 12 entries whose replies all end together, the reports reach the
tracker about 25 cycles after the last beat at the pins (about 5 to dispatch
and 20 from there). The first pick follows at most about 13 cycles later, its
sum enters the CORDIC within 7 more, its context is written 46 cycles after
that, and each further decision 18 cycles later, so the twelfth is written at
most about 18 x 12 + 50 = 266 cycles after the reports, at about 290 cycles.
The MAC's 256 ``clk_phy`` cycles (340 ``clk_core`` cycles) to the TICK
therefore find every decision made, and a TICK that comes right after the
round still acts by about 305 cycles, before replies 256 ``clk_phy`` cycles
after the round can start. The top bench measures 224 cycles from such a
TICK's word to its table change with 12 entries (r21). Such an early TICK waits as long as the
interface gives (section Ingress), and the packets behind it wait with it in
the decoder's buffer without holding lane 0. An OPEN 160 ``clk_phy`` cycles
behind it still acts before its own 64-cycle gap ends. Decisions keep up with replies of 14 beats
or more on every lane (18 ``clk_core`` cycles each), so in sustained traffic
a TICK waits only for the window and one or two decisions.

**Errors.** ``L = (LR, LI)``, ``U = (UR, UI)``, and ``L + U`` is summed
modulo 2^40, for the floor test as well::

    e_phase = angle(L + U)
    e_slope = angle(U) - angle(L)      (0 when L or U is zero)

as signed 24-bit turns, from one pipelined CORDIC used three times.

**Decision timing.** The CORDIC works in slots of six cycles. A vector is
normalised in its first slot, and four stages of six iterations, one
iteration a cycle, follow in the next four, so an angle comes out 30 cycles
after its vector was loaded and a new vector can enter every slot. A decision
loads the sum, the lower and the upper vector in three consecutive slots, and
the next decision's sum follows in the slot after, so decisions leave every
18 cycles and two are in the CORDIC at once. The loop arithmetic takes two
more cycles, and the sequencer takes the result within 4 + ``STREAMS``
cycles, before the next result can come, so one result register is enough.
An OPEN that waits for a draining slot returns to the idle state after each
try, where a round result goes first. The sequencer reads the entry's context
when it takes the result, so a TICK's advance made in the meantime is kept.
From the pick to the context write a decision takes at most about 55 cycles.
A decision for an entry that closes on the way is dropped at the end. A slot
closed and opened again cannot be in flight once more by then, because its
new round needs a reply that starts at least 64 ``clk_phy`` cycles after the
OPEN.

**CORDIC.** For a vector ``(X, Y)`` of 40-bit values:

1. Normalise: take the smallest ``n >= 0`` for which both ``X >>> n`` and
   ``Y >>> n`` lie in ``[-2^22, 2^22 - 1]``; ``x0 = X >>> n``, ``y0 = Y >>> n``.
2. Pre-rotate: when ``x0 < 0``, ``x = -x0``, ``y = -y0``, ``z = 2^23``;
   otherwise ``x = x0``, ``y = y0``, ``z = 0``.
3. For ``i`` from 0 to 23, all at once: when ``y >= 0``,
   ``x += y >>> i``, ``y -= x >>> i``, ``z += A[i]``; otherwise
   ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``. ``z`` wraps modulo
   2^24; ``x`` and ``y`` need 26 bits.
4. The angle is ``z``. ``A[i] = round(atan(2^-i) / (2 pi) * 2^24)``.

The errors are signed 24-bit values, so a shift of 24 to 31 leaves only
their sign. The normalisation only scales down, so a vector below 2^22 keeps
its own precision: (1, 0) gives an angle about 0.027 turn off. The floor
keeps such small sums out of the loop.

**Loop.** With the shifts from the LOOP packet, modulo 2^24::

    phase      += e_phase >>> kp_phase
    phase_rate += e_phase >>> ki_phase
    slope      += e_slope >>> kp_slope
    slope_rate += e_slope >>> ki_slope

**Tick.** At each sounding-round tick every open entry, in slot order, takes
``age = min(age + 1, 255)``, ``round += 1``, ``phase += phase_rate`` and
``slope += slope_rate``, and CONTEXT goes to every partition with
``gain = gains[min(age, 7)]``. A missed round therefore still advances the
prediction along its rates.

The partition keeps ``e_slope`` in turns across the two band centres, about
2,000 tones apart for a full reply, so the slope gains include a factor of
about 2^-11; the reset value of ``kp_slope`` is 12.

Readout and egress
~~~~~~~~~~~~~~~~~~

The readout engine serves one request at a time. It reads word ``w`` of the
entry's slot in all eight partitions at once, at most every other cycle, and
gets the eight responses back in the same cycle after a fixed round trip. Each
word gives two egress beats. An egress FIFO of 16 beats, with credits for the
reads in flight, keeps one beat a cycle going while ``we_egr_ready`` is high.

Sizing
------

The partition's cell count is dominated by the seventeen multipliers (four in
the rotator, four in the two update datapaths, eight in the correlation and
the slope product) and by the context copy, and barely moves with
``STREAMS``, which adds a bank and 64 context bits per slot. The top grows
with ``STREAMS`` through the entry table and the tracker's collections.

The first synthesis (run r01) counted the partition at 19,555, 19,953 and
20,849 cells for ``STREAMS`` of 6, 8 and 12, and the top at 45,020 and 49,343
cells for 8 and 12. We set ``STREAMS`` to **12**, because it comes nearest
both 26,000 cells a partition and 224,000 in all (216,000). That puts 12
banks in each partition and 96 in the block. At 12 the first top was over its
sign-off bar of 48,000 cells, so the top's report buffers and broadcast
stages were reworked first, which brought it to 44,754. Neither level was
padded or cut to reach a count. Both stay well away from the plan's
estimates: the partition's datapaths are narrow, and the top holds more
storage (ingress and egress FIFOs, report registers, collections) than the
estimate allowed for.

Floorplan
---------

The partition is 165.024 x 140.4 um (die; run r06). The twelve banks (12 x
702.2 um2) and the first scan netlist's cells and taps (3,530 um2) make
11,957 um2, so 53% starting utilisation needs 22,560 um2 of core, and six bank
columns set the width. Its pins sit on its south edge with the clock pin in
the middle. The banks stand in two rows of six across the north part, each R0, each with a pin channel of about 10 um on its
west side for its control and hold buffers. The update and correlation
datapath sits directly south of the banks, and the rotator and grouper next
to the south pins, so data runs pins, rotator, grouper, update, banks and
back. The partition routes on M1 to M6, with its supply pins on M6.

The top is 741.312 x 371.52 um (2:1; run r06). ``u_ant0`` to ``u_ant3`` (R0)
form the north row from west to east, and ``u_ant4`` to ``u_ant7`` (MX) the
south row from east to west, so every pin edge faces the spine and the core
scan chains pass from one partition to the next without crossing the die. The
channels between partitions are 11.23 um. The ingress pins are on the west
edge and the egress pins on the east edge, in the orders of the pin files. The
top routes signals on M1 to M7 and keeps every third M7 track (k = 0, 3, 6 and
so on, offset 0.016 um, pitch 0.064 um, from the die's west edge) empty for
the SoC's MAC-to-PHY buses. M8 and M9 carry only power.

Clock trunks run on M5 and M6 in the partition and on M6 and M7 at the top,
at least 90% of their length. The top's tree takes each partition clock pin
as a sink with the partition's insertion delay.

Scan chains
-----------

Every register except the synchronisers' flops is a scan flop. The partition
has four chains on ``clk_core``, cut into equal columns from the west. The
top has six: four on ``clk_core`` that come out of ``u_ant7`` and end on top
flops, and two on ``clk_phy``, cut into equal rows from the west edge. The
chains are first stitched by location after global placement, so that the
placer sees their wires.

Once the clock tree exists, each chain is ordered again by clock leaf. It
keeps its flops, its head and scan output, and its first and last flop, so the
paths from the head and to the scan output keep their timing. The other flops
are taken one leaf at a time, nearest first, and the leaves are walked in
lanes of 10.8 um across the chain's strip. The clock reaches the flops of one
leaf within 1 or 2 ps of each other, so a link inside a leaf meets hold at FF
by about 15 ps without a cell (clock-to-output of about 31 ps against a 6 ps
hold time and the 10 ps uncertainty). A link into another leaf can see the
capture clock 30 to 100 ps later. In the placement's order half of the
partition's links and two thirds of the top's change leaf, and most of those
needed a hold cell. Ordered by leaf, one link in ten changes leaf (run r18).

RTL freeze and outlines
-----------------------

The RTL of both levels is frozen as of commit 48ca288, the last one that
changed it. From there on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message, and CI measures
coverage with every landing (lines and branches, at least 90% at each level).
At freeze the benches cover 100% of the partition's lines and branches and
99.7% of the lines and 99.5% of the branches of the whole design. The outlines below come from the frozen
floorplan scripts (the die and core areas of ``flow/csp_ant.vars.tcl`` and
``flow/csp_top.vars.tcl``), and the floorplan check read them back from the
routed layouts (runs r10 and r11). They can now be locked.

=========  =====================  ============  ======================  ============
level      die (um)               die area      core (um)               core area
=========  =====================  ============  ======================  ============
csp_ant    165.024 x 140.4        23,169 um2    162.864 x 138.24        22,514 um2
csp_top    741.312 x 371.52       275,412 um2   739.152 x 369.36        273,013 um2
=========  =====================  ============  ======================  ============

The core is inset by 1.08 um on every side at both levels. The top's die
holds the eight partitions at a column step of 176.256 um, with 11.23 um
channels between them and an 86.4 um spine between the rows, and its aspect
is 1.995.

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps and a macro grid
over the banks, with the M6 straps symmetric about the horizontal centre line
so that R0 and MX copies present the same strap positions. The top adds M8
horizontal and M9 vertical straps and reaches the partitions' M6 pins through
via stacks whose M7 landings sit on unreserved tracks only. M9 comes in pairs
every 5.376 um, so that two or three straps of each rail lie under every
bump, and M8 runs over the partitions too, one 1.6 um strap in each gap
between two of the partition's pin pairs, so that current from a bump spreads
to the M9 straps that no bump feeds. The partition's abstract writes each
supply strap as abutting 5 um pieces, since the IR solver feeds a block's
current through the middle of each pin rectangle. The SoC feeds each
rail from 16 um bumps every 50 um, offset by 25 um between VDD and VSS. Each
bank is taken at 3 mW. The 2% static IR budget per rail is split into 0.3% in
the partition and 1.7% at the top, since the two drops add.

Repair margins
--------------

Setup and hold are repaired three times: after the clock tree on the
placement estimate, after global routing on the routes' estimate, and after
detailed routing on the router's own extraction (the ECO stage). Each repair
aims for 10 ps of setup slack and 8 ps of hold slack on top of the
specification's uncertainty. The margins are there for the error of each
estimate against sign-off, and we set them from a measurement (run r18): each
estimate was applied to the routed layouts of release 1.0, and every
endpoint's slack was compared with the sign-off's slack of the same endpoint
(``make margin-correlation``). A positive gap means that the estimate is
kinder than sign-off.

An endpoint keeps a positive sign-off slack as long as its gap is smaller than
its own slack under the estimate. The table gives the worst hold gap at FF by
that slack, for the top and the partition.

================  ===========  ===========  ===========  ===========  ===========
estimate          8-10 ps      10-12 ps     12-15 ps     15-20 ps     20-30 ps
================  ===========  ===========  ===========  ===========  ===========
placement         0.3 / 0.1    2.0 / 1.6    3.9 / 3.9    5.8 / 3.8    13.0 / 11.7
global routes     0.7 / 0.9    2.2 / 1.6    4.4 / 3.4    7.0 / 3.8    11.0 / 10.3
extraction        0.5 / 0.8    1.5 / 1.2    1.7 / 1.5    3.8 / 2.8    4.3 / 4.9
================  ===========  ===========  ===========  ===========  ===========

In every band the worst gap stays below the band's lower edge, so no estimate
passes an endpoint that sign-off fails. A repair leaves the endpoints that it
pads at its margin, and up to 15 ps the worst gap of any estimate is 4.4 ps, so
8 ps covers all three stages with 3.6 ps in hand. The larger gaps, up to 13 ps,
are on endpoints that the estimate puts 20 ps or more above its aim, on long
wires from input ports and partition outputs where the estimates load the wire
about 30% more than extraction does. Repair does not act on those. After
repair no endpoint lies below 8 ps, so this layout cannot show the gap there,
and the margin is not taken lower.

For setup every estimate is pessimistic on the endpoints within 100 ps of the
aim, by 4 to 82 ps at the worst endpoint of each band. Kinder gaps, up to
+8.5 ps, appear only 100 ps or more above the aim, where they cost nothing.
What does reach the aim is the router's timer itself: with the sign-off's own
parasitics it is up to 5.3 ps kinder than sign-off on paths from input ports.
The 10 ps setup margin covers that and leaves 4.7 ps for what changes after a
stage, which a measurement on the final layout cannot show.

The scan enable's tree into the scan-enable pins is timed in none of these
repairs' scenes, since mode ``func`` holds ``scan_en`` at 0 and the top's
sign-off holds it at 1 in ``shift`` (design review C3); ``make
scan-enable-tree`` times it flat with the enable live at its port budget. The
ECO stage therefore adds a scene of mode ``shift`` at each corner with the
enable live in the same form, so that hold at those pins is repaired with the
same 8 ps margin. Its one correction is for the flow's view of the
partitions, which it sees as hard macros: the port budget counts from the mean
``clk_core`` arrival, which the flow takes over the top's 15,418 registers and
the flat timing over all 47,466, and the clock reaches the partitions'
registers earlier. On the routed layouts of run r20 the flat mean comes
28.9 ps earlier at SS (544.5 against 573.5 ps) and 14.6 ps earlier at FF
(``clk_phy`` reaches no partition, so its mean is the same in both).
``make scan-enable-correlation`` compares the two, pin by pin: without a
correction the flow's hold slack at a scan-enable pin exceeds the flat
timing's by up to 30.5 ps at SS (17 pins under 60 ps of flat slack) and
18.7 ps at FF (98 pins). The ECO's scenes therefore move the enable's early
arrival on ``clk_core`` 31 ps earlier at SS and 19 ps at FF
(``SCAN_ENABLE_EARLY``, first taken from the same comparison on r19's layouts,
30.3 and 18.6 ps), and with it the gap lies between -1.4 and +1.2 ps at SS
and -1.4 and +0.6 ps at FF; the check fails if it exceeds the 8 ps margin.
The figures hold for this clock tree; a new tree needs the measurement
again, and ``make scan-enable-tree`` fails in any case if the repair falls
short.

Budgets
-------

==========================  ===================================================
item                        budget
==========================  ===================================================
logic per stage             about 18 levels of LVT cells at SS with the grade
update loop                 8 cycles from read to write-back, stage split above
partition port timing       35% of the period inside the partition, 65% in the top
SLVT                        at most 25% of cells at each level
ingress FIFO                8 entries: round trip of 6 beats plus 2 spare
readout latency             ``RD_LATENCY`` = 7 cycles at the partition pins
reply time                  a 3,984-tone reply, first tone in to last report
                            beat out, within 4,100 cycles (about 3,984 plus
                            the pipeline and the five report beats)
hold into banks             about 50 ps at every corner, room for five buffers
                            an input in each pin channel
==========================  ===================================================
