Interface of csc_reduction
==========================

This page gives everything that can be seen at the block's ports and registers. You can verify the block from it
alone. Sizes that depend on ``STRIPS`` (strips per layer, set in ``csc_pkg``) are written with it. Bit numbers
count from 0 at the least significant bit.

Ports
-----

========================  =====  ===  =========  ===============================================================
Port                      Width  Dir  Clock      Function
========================  =====  ===  =========  ===============================================================
``lane_data``             72     in   clk_smp    sample of layer l at bits 12l+11 to 12l, unsigned
``lane_valid``            6      in   clk_smp    bit l qualifies the sample of layer l
``lane_start``            1      in   clk_smp    first sample of an event, on all six lanes at once
``ttc_trigger_number``    24     in   clk_smp    sampled in the cycle with ``lane_start`` high
``ttc_bunch_tag``         12     in   clk_smp    sampled in the cycle with ``lane_start`` high
``ttc_busy``              1      out  clk_smp    fewer than two event slots free, or a reset in progress
``link_data``             32     out  clk_lnk    link word
``link_valid``            1      out  clk_lnk    ``link_data`` holds a word
``link_ready``            1      in   clk_lnk    the link serializer takes the word
``ring_in_data``          8      in   clk_ring   register ring, from the previous node
``ring_in_frame``         1      in   clk_ring   high for each byte of a frame
``ring_out_data``         8      out  clk_ring   register ring, to the next node
``ring_out_frame``        1      out  clk_ring   high for each byte of a frame
``clk_core``              1      in              75 MHz core clock, and the scan clock in shift mode
``clk_smp``               1      in              40.08 MHz sample clock
``clk_lnk``               1      in              80.16 MHz link clock
``clk_ring``              1      in              20 MHz ring clock
``rst_core_n``            1      in   async      reset of the clk_core logic, active low
``rst_smp_n``             1      in   async      reset of the clk_smp logic, active low
``rst_lnk_n``             1      in   async      reset of the clk_lnk logic, active low
``rst_ring_n``            1      in   async      reset of the clk_ring logic, active low
``test_mode``             1      in   static     0 in functional mode
``scan_en``               1      in   static     0 in functional mode, 1 in scan shift
``scan_in``               8      in   clk_core   scan chain inputs (shift mode)
``scan_out``              8      out  clk_core   scan chain outputs (shift mode)
========================  =====  ===  =========  ===============================================================

Every input is sampled on the rising edge of its clock, and every output changes only just after the rising edge of
its clock. In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``scan_out`` is 0.

Sample lanes
------------

An event is ``STRIPS`` x 8 clk_smp cycles long. It is sent time-major: all strips at time sample 0 in strip order,
then all strips at time sample 1, up to time sample 7. ``lane_start`` is high in the first cycle of an event. The
block frames the event by position. Cycle n after the start (n = 0 to ``STRIPS`` x 8 - 1) carries strip
n mod ``STRIPS`` at time sample n div ``STRIPS`` on every lane, whatever ``lane_valid`` says.

* A cycle whose ``lane_valid`` bit is low is a missing sample of that layer. It is stored as 0 and adds nothing to the
  strip's charge.
* ``lane_start`` high in any cycle up to and including the event's last cycle (n = 8 x ``STRIPS`` - 1) ends that
  event early as a cut event, and starts the next one.
* Cycles after the last one and before the next ``lane_start`` are ignored.
* ``ttc_trigger_number`` and ``ttc_bunch_tag`` are taken in the ``lane_start`` cycle and belong to that event.

The block holds four event slots. An event takes a slot when it starts, and gives it back when the link has taken the
last word of that event. An event that starts while no slot is free is dropped whole and counted in ``DROPPED``. The
block sustains one event every ``STRIPS`` x 8 clk_smp cycles, back to back, with up to two segments an event, while
``link_ready`` stays high. Events with more segments can fill the slots at any ``STRIPS``, and ``ttc_busy`` then
rises.

``ttc_busy`` is high while fewer than two slots are free, and while the clk_smp or the clk_core logic is in reset. It
rises at once with ``rst_smp_n``, and at the second clk_smp edge after ``rst_core_n`` falls. It follows the slot state
within 6 clk_smp cycles. The trigger source should send no ``lane_start`` while it is high.

While ``ttc_busy`` is low, starts may come in any cycle, and every event must still carry the trigger number and
bunch tag of its own start. The block holds them in a queue of eight records until the start is granted a slot in the
clk_core domain, which takes between 2 and 3 clk_smp cycles while the lanes carry an event and between 3 and 4 from
idle lanes. Starts may therefore come in consecutive clk_smp cycles, and each event leaves the link with its own trigger
number and bunch tag. A queue of two records, as at the first RTL freeze, failed the testbench run ``triggers``: a
third start within 2 clk_smp cycles of the first (3 from idle lanes) overwrote the first record before it was taken.

That run sends bursts of three starts, each pair 1 to 4 cycles apart, and streams of one start in every clk_smp cycle
that stop in the first cycle in which ``ttc_busy`` is high. Both are sent at every phase of clk_smp against clk_core,
from idle lanes and in mid-event, and every header and trailer is compared with the model. Note that a stream loses
events although no start comes while ``ttc_busy`` is high. The busy level rises only after the grant that leaves fewer
than two slots free, so the starts behind it find every slot taken, and they are dropped and counted in ``DROPPED``:

=================  =============================  ===========================  ================
Stream             Starts before ``ttc_busy``     Granted                      Dropped
=================  =============================  ===========================  ================
from idle lanes    9                              the first 4                  the other 5
in mid-event       6 or 7                         the first 3 (the cut event   the other 3 or 4
                                                  holds the fourth slot)
=================  =============================  ===========================  ================

The depth of the queue cannot be seen at the ports, and the depth of eight rests on the grant latency above.

Charges and clusters
--------------------

For strip k of layer l the block forms the charge::

    Q[k] = sum over t of (sample[k][t] - PEDESTAL[l][k])    for every time sample t that arrived

as a 16-bit two's complement number (the sum cannot overflow: 8 x 4095 fits). A missing sample adds nothing.

A strip c is a local maximum when Q[c] > ``THRESHOLD[l]``, Q[c] > Q[c-1] and Q[c] >= Q[c+1]. A neighbour outside the
layer (c-1 < 0 or c+1 > ``STRIPS`` - 1) passes its test. The comparisons are signed.

The cluster of a maximum c is strips c-2 to c+2 that lie inside the layer. With q[i] = max(Q[i], 0) (a strip outside
the layer counts as 0)::

    S = q[c-2] + q[c-1] + q[c] + q[c+1] + q[c+2]
    D = -2 q[c-2] - q[c-1] + q[c+1] + 2 q[c+2]
    n = floor((4 D + S) / (2 S))          (n lies in -4 to 4, S > 0 since Q[c] > THRESHOLD >= 0)
    h = 2 c + n, limited to 0 to 2 STRIPS - 1

h is the cluster position in half-strips. The block keeps the first four maxima of a layer in strip order, and sets the
layer's overflow flag when there are more.

From release 1.1, a strip can be left out of cluster finding by setting its bit in ``STRIP_MASK[l]``. A masked strip
k is taken as Q[k] = 0 in every test and sum above: in its own maximum test, in its neighbours' tests and in the S and
D of every cluster that contains it. So a masked strip is never a maximum (0 > ``THRESHOLD[l]`` never holds), and it
cannot pull a neighbour's centroid. Strips 0 and ``STRIPS`` - 1 are masked in the same way, and the neighbour outside
the layer still passes its test. A layer with every strip masked has no cluster. The mask acts on cluster finding
alone: the samples of a masked strip are stored as before, and a strip run of the packer that covers the strip
carries them.

Segments
--------

The key layer is layer 2. There are five roads r = 0 to 4, each with a slope ``SLOPE[r]`` in half-strips per layer
(4-bit two's complement). For a key cluster at half-strip h2 the road's predicted position in layer l is::

    p[r][l] = h2 + SLOPE[r] x (l - 2)

Layer l (not the key layer) is hit on road r when it has a cluster whose h satisfies \|h - p[r][l]\| <= ``WINDOW``. The
key layer is always hit. The count of road r is the number of hit layers, 1 to 6. For each key cluster the block takes
the road with the highest count, then the smallest \|``SLOPE``\|, then the lowest r. The key cluster gives a segment when
that count is at least ``MIN_LAYERS``. Key clusters are taken in strip order, so segments are in key strip order. At most
four segments exist, since the key layer keeps at most four clusters.

The road association time of an event is the number of clk_core cycles from the write of its last sample into the
layer memories to the write of its segment list. It is 11 cycles for every whole event, against the limit of 14, and
the event header carries it. A cut event is not linked and carries 0.

Link
----

A word moves on a rising clk_lnk edge with ``link_valid`` and ``link_ready`` both high. ``link_valid`` never falls
before its word has moved, and ``link_data`` holds still while ``link_valid`` is high and ``link_ready`` low. An event
is sent as one contiguous block of words:

1. the event header, two words,
2. one segment header for each segment,
3. for each layer 0 to 5, its strip runs in rising strip order, each as a run header followed by three data words for
   each strip of the run,
4. the trailer, one word.

Strip runs: for each segment s and each layer l, the strips from floor(p[s][l] / 2) - 2 to floor(p[s][l] / 2) + 2
(floor rounds towards minus infinity) are selected, where p[s][l] is the segment's predicted position on layer l,
including the key layer. The selection is limited to strips 0 to ``STRIPS`` - 1, so a window wholly outside the layer
selects nothing. The selections of all segments on one layer are joined, and each maximal range of consecutive selected
strips is one run. Runs do not depend on which layers were hit.

A cut event carries no segment headers and no strip runs: it is the two header words and the trailer.

The word count of an event is 2 + segments + runs + 3 x strips + 1, at most 391 (four segments on disjoint windows).

Event header, word 0:

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:28      0xA
27         cut: the event was cut at the lanes (early start or reset)
26         cluster overflow on some layer
25:24      slot, 0 to 3
23:0       trigger number
=========  ==========================================================

Event header, word 1:

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:20      bunch tag
19:17      number of segments, 0 to 4
16:12      road association time in clk_core cycles, 31 if larger
11:9       0
8:0        word count of the event, headers and trailer included
=========  ==========================================================

Segment header:

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:28      0xB
27:25      0
24:22      road r
21:18      slope of the road, as used
17:12      hit layers, bit l for layer l
11:10      0
9:7        number of hit layers less one
6:0        key half-strip h2
=========  ==========================================================

Strip run header:

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:28      0xC
27:25      layer
24:12      0
11:6       number of strips in the run
5:0        first strip
=========  ==========================================================

Strip data: three words for each strip, word 0 first. Together they hold the 96-bit record R = {word 2, word 1, word 0}
whose bits 12t+11 to 12t are the strip's sample at time t, exactly as it arrived (0 if missing).

Trailer:

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:28      0xF
27:26      status: 0 complete, 1 cut at the lanes, 2 cut on the link
25:24      slot
23:0       trigger number
=========  ==========================================================

Status 2 is written by the link side alone, for an event that had begun on the link when a clk_core reset lost some of
its words (see Resets, ``rst_core_n``). Such an event keeps the word count of its header. A receiver must take every
event with status 2 as damaged, whatever its other words hold.

Register ring
-------------

The ring carries frames of exactly eight bytes, one per clk_ring cycle with ``ring_in_frame`` high, and at least one
idle cycle (frame low) between frames.

=====  ===================================================================
Byte   Content
=====  ===================================================================
0      hop count
1      command and status: bit 7 write, bit 6 answered, bit 5 not ready,
       bit 4 bad address, bits 3:0 reserved (forwarded unchanged)
2      register address, bits 15:8
3      register address, bits 7:0
4      data bits 31:24
5      data bits 23:16
6      data bits 15:8
7      data bits 7:0
=====  ===================================================================

A request leaves the master with bits 6 to 4 clear.

Every frame leaves on ``ring_out_*`` exactly 16 clk_ring cycles after it arrived, byte for byte, with these changes:

* A frame with hop count 0 and bit 6 low is addressed to this node. It leaves with bit 6 set. A read returns the
  register in bytes 4 to 7. A write takes bytes 4 to 7 and leaves them unchanged.
* Every other frame leaves with its hop count less one (modulo 256) and no other change.
* If the clk_core logic is in reset, or the access has not finished in time, an addressed frame leaves with bits 6
  and 5 set, and a read returns 0. A write answered not ready may still take effect later. While the clk_core logic
  is in reset no address is decoded, so bit 4 stays clear.
* An address that is not in the map sets bits 6 and 4; a write to it does nothing, a read returns 0.
* While clk_ring logic is in reset, ``ring_out_frame`` is low. Frames that were inside the node when the reset began
  are lost.

Registers
---------

All registers are 32 bits. Unused bits read 0, and writes to them and to read-only registers are ignored (such an
access is answered, not flagged). Values after a clk_core reset are given.

=============  ===========  ====  ============  ===================================================================
Address        Name         Type  Reset         Content
=============  ===========  ====  ============  ===================================================================
0x0000         ID           RO    0xC5C0_00ss   ss is ``STRIPS`` as a binary byte (0x18 at 24 strips)
0x0001         SLOPE        RW    0x0002_10FE   SLOPE[r] at bits 4r+3 to 4r, two's complement (-2, -1, 0, 1, 2)
0x0002         WINDOW       RW    2             bits 3:0, road window in half-strips
0x0003         MIN_LAYERS   RW    4             bits 2:0, fewest hit layers for a segment (1 to 6)
0x0004         STATUS       RO                  bits 3:0 slot in use (bit s for slot s), bits 6:4 free slots
0x0005         DROPPED      RW    0             events dropped for want of a slot, saturates at 0xFFFF_FFFF;
                                                any write clears it; a drop is counted within 10 clk_smp
                                                cycles of its start
0x0006         EVENTS       RO    0             events whose trailer has left on the link, wraps; each event
                                                once, also when it is sent again after ``rst_lnk_n``; an
                                                event sent again after ``rst_lnk_n`` is counted when the
                                                trailer of its repeat leaves; a trailer that leaves after
                                                ``rst_core_n`` is not counted
0x0010+l       THRESHOLD    RW    40            bits 14:0, cluster threshold of layer l (l = 0 to 5)
0x0018+l       STRIP_MASK   RW    0             bits ``STRIPS``-1:0, bit k leaves strip k of layer l out of cluster
                                                finding; ``STRIPS`` of 24 at most (release 1.1; in release 1.0 the
                                                addresses are not in the map)
0x0100+64l+k   PEDESTAL     RW    0             bits 11:0, pedestal of strip k of layer l (k < ``STRIPS``)
=============  ===========  ====  ============  ===================================================================

Settings take effect as follows. ``THRESHOLD[l]`` and ``STRIP_MASK[l]`` are sampled when layer l starts the last
time sample of an event.
``SLOPE``, ``WINDOW`` and ``MIN_LAYERS`` are sampled when the linker starts an event. So a write while an event is in
progress takes effect from the next event at the latest, and which of the two events it reaches first is free. Writes
to ``THRESHOLD`` and ``STRIP_MASK`` land whether or not the layer is working on an event. A
``PEDESTAL`` write lands between two samples of an event; samples of that strip after it use the new value. To get
consistent charges, write pedestals while no event is in progress.

Where requests meet
-------------------

* Port 0 of a layer memory: the capture's write of a sample always wins. The packer reads only in cycles that the
  capture leaves free, so the link's content does not depend on the timing of the two.
* Slots: a slot is taken only when free, and freed only after its event's trailer has left the link. Events leave the
  link in the order in which they started.
* Output FIFO: the packer places a whole event into the FIFO before the link side may read any of it, so the link sees
  only whole events.
* A register written from the ring while it is in use: as given under Registers.
* Two ring frames addressed to this node back to back: each is answered. If the earlier access has not finished when
  the later one arrives, the later one is answered not ready and is not carried out. An addressed frame that starts
  9 clk_ring cycles (one idle cycle) after an addressed write that was not answered not ready is itself answered
  not ready and is not carried out. After a read, after an access answered not ready, or 10 cycles or more after a
  write, the later frame is served.
* ``DROPPED`` written in the cycle in which an event is dropped: the order is free; the count is 0 or 1 afterwards.

Resets
------

Each reset pin acts on its own clock's logic, asserted at once and released on that clock. No port accepts a transfer
while the logic behind it is in reset. Outputs change only at their own clock's edges, also while another domain
enters or leaves reset.

=============  =================================================================================================
Reset          What it does
=============  =================================================================================================
rst_smp_n      The event being received is cut: it leaves the link as a cut event. Samples are ignored until the
               first ``lane_start`` after the reset ends. ``ttc_busy`` is high during the reset.
rst_core_n     Every event held in the block is lost: slots, settings and counters return to their reset values.
               ``ttc_busy`` is high during the reset. The link side sees the reset within 3 clk_lnk cycles. It
               finishes the event whose header it was offering or sending then: words that had reached it leave
               as they are, the others are replaced by 0x00000000, and the trailer has status 2 unless no word
               was lost. Events behind it are lost without trace. Ring accesses are answered not ready.
rst_lnk_n      ``link_valid`` is low during the reset. The event being sent is abandoned. After the reset the
               link sends, from its first word, every event whose trailer had not left before the reset, oldest
               first. An event whose trailer left in the last 8 clk_lnk cycles before the reset can be sent
               again, also after each later ``rst_lnk_n`` that comes before another trailer has left. An event
               that the link side is finishing after ``rst_core_n`` is not sent again. The receiver must restart
               its framing with this reset and drop a repeated trigger number.
rst_ring_n     Frames inside the node are lost; ``ring_out_frame`` is low during the reset. Registers keep their
               values. A write whose frame had arrived whole before the reset can still take effect, although its
               answer is lost with the frame. Bytes of a frame that began before ``rst_ring_n`` rose are dropped.
=============  =================================================================================================

A reset ends for a port when the port shows that it accepts again, and the first access after that is served
normally. For the lanes this is the fall of ``ttc_busy``: after ``rst_smp_n`` or ``rst_core_n`` rises, ``ttc_busy``
stays high until the clk_smp and clk_core logic have both left reset, which takes up to 10 clk_smp cycles, and a
``lane_start`` in the first clk_smp cycle after ``ttc_busy`` falls starts an event. The link offers words again with
``link_valid``, and a word taken in the first clk_lnk cycle in which it is offered after ``rst_lnk_n`` rises is the
first word of an event. A frame that starts in the first clk_ring cycle after ``rst_ring_n`` rises is forwarded. A
frame that starts in the first clk_ring cycle after ``rst_core_n`` rises is served normally.

Test mode
---------

With ``test_mode`` high, clk_smp, clk_lnk and clk_ring are replaced by ``clk_core``, every reset synchronizer is
bypassed by its pin, and the regional clock gates are forced open while ``scan_en`` is high. With ``scan_en`` high the
eight chains shift from ``scan_in[i]`` to ``scan_out[i]`` on rising ``clk_core`` edges.

With ``test_mode`` high and ``scan_en`` low the block works as in functional mode, with every domain on ``clk_core``.
In capture mode each reset pin clears its own domain directly, and the crossings get no reset of their own, so assert
and release the four reset pins together.
The ring then runs at the core rate, so its 16-cycle latency and time-out count ``clk_core`` cycles: a read is
answered normally, and a write can come back answered not ready although it takes effect. ``ttc_busy`` follows the
slot state within 16 ``clk_core`` cycles.
