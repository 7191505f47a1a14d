Verification of csc_reduction
=============================

The block is verified at its ports by one self-checking testbench, ``tb/csc_reduction_tb.sv``, which drives all four
clocks and resets, the six sample lanes, the timing inputs, the link and the register ring. Every link word is compared
with the words that a reference model computed from the same samples and settings. The model and the bench were
written from *Interface of csc_reduction* alone, without reading the RTL, so that a misreading of the specification
in the RTL shows up as a mismatch.

Reference model
---------------

``model/csc_model.py`` is plain Python 3 with no other packages. Given ``STRIPS``, the settings (slopes, window,
minimum layer count, thresholds and pedestals) and an event's samples and valid bits, it returns the exact link words
of that event: the two event header words, the segment headers, the strip runs with their data words, and the
trailer. It follows *Interface of csc_reduction*, sections *Charges and clusters*, *Segments* and *Link*, including the
centroid formula with charges clamped at zero, the choice of the best road, and the clipping of strip windows at the
layer edges. A cut event gives its two header words and a trailer of status 1.

Some fields are the block's choice or are fixed by the specification rather than by the data, so the model gives a
mask with them cleared and the bench checks them itself:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Word
     - Field not compared
     - Checked instead
   * - event header, word 0
     - slot (bits 25:24)
     - equal to the trailer's slot, and not in use by an overlapping event
   * - event header, word 0
     - overflow (bit 26), cut events only
     - not defined for a cut event
   * - event header, word 1
     - association time (bits 16:12)
     - exactly 11 for a whole event and 0 for a cut event
   * - trailer
     - slot (bits 25:24)
     - as for header word 0

``model/make_cases.py`` builds the stimulus of every run from fixed seeds, runs the model on it, and writes four files
per run into ``tests/cases/stripsN/``. Each file starts with a comment line that names the command that wrote it.
The bench reads them with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``RUN.settings.hex``
     - ``STRIPS``, the block count, then settings blocks of 9 + 6 ``STRIPS`` words: SLOPE, WINDOW, MIN_LAYERS,
       THRESHOLD 0 to 5, PEDESTAL by layer and strip. Block 0 holds the reset values.
   * - ``RUN.events.hex``
     - ``STRIPS``, the event count, then eight words per event: trigger number, bunch tag, settings block, idle cycles
       before the start, lane cycles sent, flags (1 pulse ``rst_smp_n`` after the event, 2 expect a drop, 4 start even
       while ``ttc_busy`` is high, 8 start in the phase class held in bits 15:8, 16 start in the first cycle after
       ``ttc_busy`` falls, 32 part of a stream, 128 sent by a reset sweep of the run), offset into the lanes file,
       offset into the expect file. With flag 1, bits 27:16 can hold the fall of ``rst_smp_n`` in hundredths of a
       ``clk_smp`` cycle after the start.
   * - ``RUN.lanes.hex``
     - One line per lane cycle: valid bits 77:72, samples 71:0. A missing sample carries noise, which the block must
       store as 0.
   * - ``RUN.expect.hex``
     - ``STRIPS``, the count of expected events, then per event: trigger number, word count, the three masks, and the
       words. A stream start is written as a whole event, followed by a second entry with its words as a cut event.

To write the cases for another strip count, run this from the project root and commit the new folder::

    python3 model/make_cases.py --strips 24 --out tests/cases

The bench takes ``STRIPS`` from ``csc_pkg`` and reads ``tests/cases/stripsN``. If that folder is missing, every run
stops with BENCH FAIL and prints the command above. The generator accepts 24 to 40 and prints one line per event,
with its segments, roads and word count.

Testbench
---------

The bench acts as the digitizer, the timing receiver, the link serializer and the ring master. It drives ``clk_core`` at
the period given by ``+period_ns`` (13.333 ns by default), ``clk_smp`` at 24.950 ns, ``clk_lnk`` at 12.475 ns rising
with every ``clk_smp`` edge and halfway between, and ``clk_ring`` at 50 ns. ``test_mode`` and ``scan_en`` stay at 0
except in the last part of the ``registers`` and ``reset_ring`` runs. Like a trigger source, the bench sends no
``lane_start`` while ``ttc_busy`` is high, except where a run means to. Settings are written over the ring before the
events that use them, and only after every earlier event has left the link. Between events the lanes carry noise with
random valid bits, and the timing inputs change every cycle, so that only the ``lane_start`` cycle may be sampled.

These checks run in every run, from the end of the first reset:

* Every event on the link starts with a header, has the word count of its header, and ends with its trailer. Its words
  match the model under the masks above. It belongs to an event that was sent, and events leave in the order in which
  they started.
* ``link_data`` holds and ``link_valid`` stays high while ``link_ready`` is low. ``link_valid`` is low during
  ``rst_lnk_n``.
* ``link_valid``, ``link_data``, ``ttc_busy``, ``ring_out_frame`` and ``ring_out_data`` change only at a rising edge of
  their own clock, or at the moment their own reset is asserted. ``scan_out`` is 0 in functional mode.
* ``ttc_busy`` matches the slots in use (high with fewer than two free) once the count has been steady for 7
  ``clk_smp`` cycles. A slot is counted from the edge that samples ``lane_start`` to the edge on which the event's
  trailer moves. ``ttc_busy`` is high at every edge during ``rst_smp_n`` and from the third edge of ``rst_core_n``.
* Every ring frame leaves exactly 16 ``clk_ring`` cycles after it arrived, counted from the edge that samples its
  first byte on ``ring_in`` to the edge that samples it on ``ring_out``. Frames for other nodes leave with one hop
  less and no other change. An addressed frame keeps its command bit, reserved bits and address.
* ``STATUS`` read at the end of a run shows four free slots. In runs without a core or link reset, ``EVENTS`` equals
  the number of trailers received.

A frame of a back-to-back batch that is answered not ready is sent again on its own, as the interface allows. A
single frame must be answered normally unless ``rst_core_n`` is asserted.

In test mode (``test_mode`` high, ``scan_en`` low) the bench stops ``clk_smp``, ``clk_lnk`` and ``clk_ring`` at 0 and
drives and samples the lanes, the link and the ring on ``clk_core``, since the block then runs every domain from it.
All the checks above apply, counted in ``clk_core`` cycles, with three differences:

* The ring runs at the core rate, so a write finishes only after its frame has left, and the frame comes back not
  ready, as the interface allows. The bench checks such a write by reading the register back. A read answered not
  ready is sent again, up to four times in all.
* ``ttc_busy`` may take 16 ``clk_core`` cycles to follow the slots. The 6 ``clk_smp`` cycles of the specification
  hold at the functional clock ratio, where the core runs 1.9 times faster than the lanes. The block takes 14.
* ``scan_out`` is not checked.

Runs
----

Choose a run with ``+test=NAME``. Each run starts with all four resets asserted for 600 ns.

.. list-table::
   :header-rows: 1
   :widths: 13 77 10

   * - Run
     - What it covers
     - Sim time
   * - ``workload``
     - 40 events back to back at the lane rate, ``link_ready`` high, pedestals on every strip. Every event has two
       segments and 197 words, the largest two-segment event, so that each needs the same packer and link time.
       The rate is taken over a window that starts at the first event that reuses a slot, once all four have been
       taken, and ends at the last event but one, since the last event is packed while the lanes are idle and leaves
       about 24 cycles early. ``FIGURE event_cycles`` is the mean number of ``clk_core`` cycles between trailers in
       the window. The run also prints ``FIGURE strips`` and ``FIGURE association_cycles`` (the largest association
       time in the event headers). It fails when a start has to wait for ``ttc_busy``, when the window holds fewer
       than 16 events, or when the latency from an event's last lane sample to its trailer moves by more than 8
       cycles, up or down, from that of the window's first event. A drifting latency means that the trailers do not
       leave at the rate at which the events arrive. At 24 strips the trailers leave 359.26 cycles apart (14.97 a
       strip, the lanes' own rate), and the latency stays within 1.9 cycles of 471.6. With ``+period_ns=15.9`` the
       block falls behind the lanes, and the latency grows by 49.4 cycles and fails the run, while at 15.8 ns it
       still passes.
     - 361 us
   * - ``reset_smp``
     - ``rst_smp_n`` in time sample 2 and in the last time sample of an event. Each cut event must leave as a cut
       event, ``ttc_busy`` must stay high until the block takes events again (at most 10 ``clk_smp`` cycles after
       the pin rises), a ``lane_start`` sampled on the first ``clk_smp`` edge after ``ttc_busy`` falls must start
       an event, and samples after the reset and before the next start are ignored. The first version of this run
       started the event in the first cycle after the pin rose. The block ignored it, since its lanes leave reset
       through a synchronizer, and the specification was settled on the fall of ``ttc_busy`` as the end of the
       reset for the lanes.

       Then 26 groups of starts, each followed by ``rst_smp_n`` low for 2 ``clk_smp`` cycles: a single start from
       idle lanes with the fall 0.1 to 2.4 cycles after it, a start that cuts an event in progress with the fall 0.1
       to 1.7 cycles after it, and three starts one cycle apart with the fall 0.1 to 3.25 cycles after the third.
       The groups begin in different phase classes (see ``triggers``). Every start taken before the reset must leave
       as a cut event (three words, header bit 27, trailer status 1) within 400 ``clk_smp`` cycles, or be counted in
       ``DROPPED``.
     - 483 us
   * - ``reset_core``
     - ``rst_core_n`` asserted 0.3 ns before a ``clk_lnk`` edge while the link is in mid-event, with ``link_ready``
       at 30% so that events queue. The event on the link must be finished with zeros and a trailer of status 2. The
       other events held before the reset are lost, and none of them may start on the link more than 4 ``clk_lnk``
       cycles after the reset. The reset also cuts an event on the lanes and is held until the lanes have sent it
       whole, and that event must not reach the link. A ring read during the reset is answered not ready, a read
       that starts in the first ``clk_ring`` cycle after it is answered, and the next read must be answered. A
       ``lane_start`` sampled on the first ``clk_smp`` edge after ``ttc_busy`` falls must start an event with the
       reset settings, then the settings are written again.

       Then three sweeps of short core resets. Reads of ``ID`` and ``WINDOW`` (written to 9 before each read) meet
       ``rst_core_n`` low for 5, 40 or 200 ns, falling 3.05 to 4.4 and 12.05 to 13.4 ``clk_ring`` cycles after the
       edge that samples byte 0, and once at 2.5 and at 15. Each must come back with byte 1 at 0x60 and data 0, or
       at 0x40 with a value that the register held before or after the reset. In six flush rounds the trailer of an
       event is held on ``link_data`` by ``link_ready`` low, with a one-segment event in the output FIFO behind it,
       and ``rst_core_n`` is low for 10 to 150 ns, with ``link_ready`` rising 0 to 5 us after the release. The
       trailer must move, and the event behind it must not start on the link more than 4 ``clk_lnk`` cycles after
       the reset. In 36 pulse rounds an event meets ``rst_core_n`` low for 0.3 to 60 ``clk_core`` cycles, falling
       at a point that steps by 5 ``clk_smp`` cycles through the lanes, so that the points meet every lane cycle
       modulo 32, and four more while it is packed and sent. The next event must come out whole, and no assertion
       of the RTL may fire.

       Then 450 pulses of ``rst_core_n`` on an idle block with every slot free and ``link_ready`` high, 400 of 2 to
       15 ns and 50 of 20 to 200 ns, falling at 25 phases of ``clk_smp`` and 8 phases of ``clk_core``. ``ttc_busy``
       must rise by the third ``clk_smp`` edge after the fall and fall within 10 ``clk_smp`` cycles (249.5 ns) of the
       release. After every 30th pulse a ``lane_start`` in the first cycle after that fall must start an event that
       leaves the link whole. The run prints the latest fall in ``clk_smp`` cycles.
     - 1,557 us
   * - ``reset_link``
     - Four events waiting behind ``link_ready`` low, one of them partly sent, then ``rst_lnk_n`` with ``link_ready``
       high at the release. Then resets three cycles after a trailer and in mid-event while events flow. No event
       may be lost, and an event may repeat only if its trailer left in the last 8 ``clk_lnk`` cycles before the
       reset.
     - 232 us
   * - ``reset_ring``
     - ``rst_ring_n`` in the middle of a frame, with three frames inside the node and events flowing.
       ``ring_out_frame`` is low during the reset, a frame that starts in the first cycle after it is answered, and
       the registers keep their values.

       Then ``test_mode`` is set with ``scan_en`` low, and 112 resets of the four pins together meet a read of ``ID``
       just after the edge that samples its byte 0. They fall 1.7 to 11.6 ns after that edge and last 0.3 to 3
       ``clk_core`` cycles, so that none to three edges fall inside. The upstream sends nothing more of the frame,
       or in 24 of them sends its other seven bytes on through the reset and after it. No byte of that frame may
       leave. A read of ``ID`` that starts in the first cycle after the pins rise must be forwarded, and answered or
       refused as not ready. When no edge fell inside, it starts one cycle later, since the ring needs an idle
       cycle between frames. A read that starts after the tail or 20 cycles after the reset, and a second read, must
       be answered.
     - 283 us
   * - ``lanes``
     - Single missing samples (the first and last cycle of an event, a pulse peak), a lane silent for a whole time
       sample, ``lane_start`` in the middle and two cycles before the end of an event, and noise between events.
       ``lane_start`` comes twice in a row four times, so that the second start falls on every count of starts
       modulo 4, since trigger records queue behind pointers that wrap. Four whole events fill the slots first, so
       that the faulty events reuse slots that hold older samples, and a missing sample must come out as 0, not as
       an older event's sample. ``link_ready`` is high 70% of the time.
     - 261 us
   * - ``roads``
     - Steep slopes (-8 and 7) with windows partly and wholly outside the layer at both edges, ties between roads, a
       key cluster under ``MIN_LAYERS``, four segments with merged runs, no key cluster, and a window of 0 with
       ``MIN_LAYERS`` at 6. Four segments whose windows are clipped at strip 0, in every position of their order on
       the layer, and four clipped at the last strip. For each road, clusters one half-strip outside its window on
       every layer, above it for one key cluster and below it for another, with slopes of -6, -3, 0, 3 and 6 so
       that no other road passes through them.
     - 291 us
   * - ``clusters``
     - Exact charges: negative neighbours around a maximum, centroid rounding at its boundaries and at offsets of 4,
       equal neighbours, charge equal to the threshold, maxima on the edge strips, charges at the 16-bit limits,
       thresholds of 0 and 32767, and more than four maxima on the key layer and on layer 4. Then probes on every
       layer with a window of 0 and ``MIN_LAYERS`` at 1: each maximum gets a key cluster placed so that exactly one
       road passes through it, so that its half-strip shows in a segment header. The probes are a maximum one count
       above its left neighbour, a plateau before a maximum, lone strips with empty neighbours, and centroids on a
       rounding boundary and one count below it, with maxima from 70 to 30,000. ``link_ready`` is high 80% of the
       time.
     - 418 us
   * - ``idle``
     - Isolated events after 10 us of idle lanes, each associated in exactly 11 cycles. Pedestal writes to a layer
       whose region is idle, each read back, and an event that only matches the model when they landed.
     - 378 us
   * - ``busy``
     - Four slots filled behind ``link_ready`` low, then two more events dropped, with ``DROPPED`` read after each
       drop (1, then 2) and ``STATUS`` read while full. Then the release, a write that clears ``DROPPED``, and a
       clean event.
     - 216 us
   * - ``registers``
     - Reset value, width and read-only behaviour of every register, unmapped addresses, frames for other nodes (hop
       counts 1, 7 and 255, and an answered frame), reserved command bits, back-to-back frames, then one event with
       the reset settings. Then all four resets are asserted, ``test_mode`` is set with ``scan_en`` low and the
       other three clocks stop. Reads right after unmapped addresses and the reverse are answered, the pedestals of
       two layers are written, and four events, one of them cut, must pass from the lanes to the link on
       ``clk_core`` alone.
     - 186 us
   * - ``triggers``
     - Bursts of three ``lane_start`` pulses, each a new event that cuts the one before, with the two spacings
       taking every value from 1 to 4 ``clk_smp`` cycles. The first 16 ``clk_smp`` edges of a burst meet the
       ``clk_core`` edges in one of 16 orders (phase classes, each at least 0.39 ns wide), and the bench lengthens
       the event or the idle time before a burst until its first start falls in the class it wants. Each pair of
       spacings is sent in every class twice: in mid-event, with the third event cut by the next burst, and from
       idle lanes with the layer clock gates closed, with the third event whole. Every start is sent with
       ``ttc_busy`` low, and the trigger number and bunch tag of all 1,537 events are compared on the link. It
       failed on the first frozen RTL, whose record queue held two entries, and passes with eight (see *Interface
       of csc_reduction*, *Sample lanes*).

       Then 32 streams, one from idle lanes and one in mid-event (cutting a 24-cycle lead-in event) in each phase
       class, with a start in every ``clk_smp`` cycle until the bench sees ``ttc_busy`` high. The last event of a
       stream runs whole, though in this run its start is always dropped. Eight cycles after the last start the bench
       reads ``DROPPED``, waits for every granted event, and takes the starts still missing as dropped. Their number
       must equal the rise of ``DROPPED``, and each of them must have found all four slots held, counting a slot until
       6 ``clk_smp`` cycles after its trailer. The ``ttc_busy`` check pauses from the first start until then. A stream
       must send at least 5 starts from idle lanes (4 in mid-event), since ``ttc_busy`` cannot rise before the third
       grant (the second in mid-event) and a grant takes at least 2 cycles, and at most 13 (12), from the longest
       grant and the 7 cycles of the ``ttc_busy`` check. The run prints each stream's starts and drops: 9 starts and 5
       drops from idle lanes, 6 or 7 starts and 3 or 4 drops in mid-event, 136 drops in all. The headers and trailers
       of the 128 events granted in this part are compared with the model. With a queue of four records, in a trial
       outside the repository, the bursts passed and the first stream failed: its third and fourth events carried
       the trigger numbers of its seventh and eighth starts.
     - 2,511 us

The sim times are those at 24 strips. The first eleven runs together take 5 to 8 s of wall time in Verilator,
depending on the load of the machine, and ``triggers`` 5 to 6 s in the sign-off command's build.

Resets
------

Every reset pin is tested alone, with the other three domains running, in mid-traffic, and with an access in the
first cycle after the reset ends, as *Interface of csc_reduction*, *Resets*, defines that end for each port. The
``registers`` run also asserts all four together before test mode, and the ``reset_ring`` run pulses all four
together in capture mode.

.. list-table::
   :header-rows: 1
   :widths: 13 12 35 40

   * - Reset
     - Run
     - In mid-traffic
     - First access after the end
   * - ``rst_smp_n``
     - ``reset_smp``
     - in time sample 2 and in the last time sample of an event, each while the event before it is still in the
       block, and 0.1 to 3.25 cycles after a start, from idle lanes, in mid-event and behind two more starts
     - ``lane_start`` sampled on the first ``clk_smp`` edge after ``ttc_busy`` falls starts an event
   * - ``rst_core_n``
     - ``reset_core``
     - with the link in mid-event, a further event waiting with ``link_ready`` at 30%, and an event on the lanes.
       Then 0.3 to 60 ``clk_core`` cycles long at many points of an event, during ring reads, and with a trailer held
       on the link and an event behind it. Then 2 to 200 ns long on an idle block, at many phases of both clocks
     - ``lane_start`` sampled on the first ``clk_smp`` edge after ``ttc_busy`` falls starts an event.
       ``ttc_busy`` falls within 10 ``clk_smp`` cycles of the release. A ring read
       that starts in the first ``clk_ring`` cycle after the release is answered, and the next read must be
       answered.
   * - ``rst_lnk_n``
     - ``reset_link``
     - in mid-event, three cycles after a trailer, and with four events waiting behind ``link_ready`` low
     - ``link_ready`` is high at the release, so the first word offered is taken in its first cycle, and it must be
       the first word of an event
   * - ``rst_ring_n``
     - ``reset_ring``
     - in the middle of a frame, with three frames inside the node and an event in the block. In capture mode,
       with the other three pins, 0.3 to 3 cycles long just after byte 0 of a frame
     - a read that starts in the first ``clk_ring`` cycle after the release is answered. In capture mode no byte of
       the frame leaves, and a read in the first cycle after the pins rise is forwarded

Running it
----------

The sign-off command builds the bench with Verilator and runs every plusargs entry of ``design.json``::

    signoff run signoff/csc_reduction.toml -j 4 --only design,bench

Each run's log is in ``build/signoff/csc_reduction/bench/run.test=NAME.log``, with a ``.cmd`` file beside it that
repeats the run. To run one case by hand after such a build, call the program from the project root::

    build/signoff/csc_reduction/bench/obj/bench +test=lanes +period_ns=13.333

A run prints one line per event sent and received, the settings it writes, each reset, and on failure the first
differing words with the model's value and mask. The last line is BENCH PASS or BENCH FAIL. A watchdog stops a run
after 3 ms of simulated time, and a run stops after 60 errors.

The bench also builds in Icarus 13 with ``-g2012``, but the kit's SRAM models declare their memory after its first use,
which Icarus does not accept. With a copy of the models that declares it first, the runs take 14 to 54 s each in
Icarus and give the same results as in Verilator.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. Each inverts or sticks one
bit of the RTL or drops a reset, and it is caught when some run fails or hangs. You run it with::

    signoff run signoff/csc_reduction.toml --only bench,mutants --out build/signoff/mut -j 4

The verdict of each mutant, and a ``.cmd`` file that repeats its last run, are under ``mutants/`` in the output
folder. The cases added for mutants that had survived were aimed with the mutated line in view, but every value that
they check comes from the specification. The mutant check takes about 7 minutes with four threads, after 2 to 3
minutes for the bench. The figures below are from the run at commit e0b4f25:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Needed
     - Caught
     - Proved equivalent and replaced
   * - all modules
     - 26 of 30
     - 28 of 30
     - 1
   * - control logic
     - 14 of 20
     - 16 of 20
     - 1

The check simulates the RTL as Yosys reads it, which drops the RTL's assertions, so only a run of the bench can
catch a mutant, and the bench sees only the ports. Mutant 95 (bit 27 of the ``DROPPED`` increment inverted) shows
why the ``busy`` run reads ``DROPPED`` after each drop. The count then reads 0x0800_0001 after one drop and 2 after
two, so a read after the second drop alone misses it.

The six mutants that survive change no output of the block in any run, for the reasons below. The check's
equivalence proof did not decide them within its time limit, so they stay counted as survivors. Each reason is an
argument, not a proof. Mutants 3 and 23 are new in the draw, since the RTL changes that repaired the resets at the
crossings changed the text of both lines.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Place
     - Change
     - Why no output changes
   * - 3, ``output_fifo.sv``, ``write_pointer_lnk``
     - bit 8 of the value held while ``core_steady`` is low inverted, so the link side holds 256 instead of 0 while
       it waits after a reset of the link crossing
     - The pointer is read only by the fetch test, which runs in normal mode while ``core_alive`` (``far_open`` of the
       link crossing) is high. The first edge that sees ``core_alive`` low puts the framer in flush mode, and flush mode
       ends only on an edge on which ``core_steady`` is high. That same edge loads the pointer from its synchronizer.
       From then on ``core_steady`` equals ``core_alive``, because its count of six edges since the link side's own
       reset stays full until the next ``rst_lnk_n``, which resets the framer too, so every edge in normal mode loads
       the pointer from the synchronizer again. The edge that sees
       ``core_alive`` low loads the held value, but it also starts flush mode. So the held value is never read, and
       since the pointer's next value never depends on its own, no other register sees it. After ``rst_lnk_n`` the
       framer leaves reset in normal mode with ``core_alive`` low, so it enters flush mode before it can fetch, and in
       test mode ``core_steady`` is held high. In a trial outside the repository, a Yosys induction over ``output_fifo``
       with the top's link crossing logic, free inputs and both clocks joined into one showed that the pointer is never
       read without such a load on the edge before. That covers the link side alone, so the row stays an argument.
   * - 23, ``event_controller.sv``, ``layer_enable``
     - the event, lane and packer terms of every layer enable stuck at 1, so the six layer gates stay open from the
       first ``clk_core`` edge after reset
     - The enables drive only the six layer gates and the register file's pedestal strobe. The gate rules
       (*Units and their connections*, *Controller and gates*) keep a region's clock running whenever its lane
       crossing holds an entry, from an event's start until the linker has its list, while the packer reads, while
       a pedestal write waits and while the lane crossing is closed. The extra edges fall outside those cycles,
       where the region's flops hold their values or copy values that nothing reads before the next start has
       opened the gate again. A pending pedestal write reaches its layer one cycle sooner. Its ring answer does
       not wait for it, the next frame cannot bring another write to the register file that soon, and the
       interface leaves free between which two samples of an event such a write lands. What changes is the power
       of an idle block. A bench check of the enables would have to read them inside the design, and the
       sign-off's design check fails a bench that reaches into ``dut``, so the enables are not checked.
   * - 98, ``lane_capture.sv``, ``position`` (layer 1)
     - bit 2 of the next lane position inverted while the lane receives (and toggling while it is idle)
     - From 1 at the start the position runs 1, 6, 3, 0, 5, 2, 7, then 12, 9, 14, 11, 8, 13, 10, 15, and so on. So
       each group of eight values is visited in another order, but every value 8k + 7 is still reached in cycle
       8k + 7 after the start. The last position, ``STRIPS`` x 8 - 1, is such a value for every ``STRIPS``. The
       position is read only to end the event, and ``lane_start`` loads it with 1, so the idle toggling is lost.
   * - 101, ``ring_node.sv``, ``parse_clean``
     - the next value of the flag inverted, so it takes the inverse of the idle state at byte 1 and toggles in
       every later cycle
     - The flag is read only in the test that issues the request, at byte 3 of a read or byte 7 of a write.
       The byte index counts only consecutive frame bytes and restarts at 0 after a gap, so these bytes always come
       2 and 6 cycles after the byte 1 that loaded the flag, when it holds the right value again.
   * - 102, ``readout_packer.sv``, ``issue_step`` (reader 1)
     - also loaded in walk cycles without a read
     - The extra loads write the current step, which is the step of every read of that walk. The step changes only
       after the walk ends, through the request and the five stages of the run calculation, by which time every
       read of the walk has passed into the return pipeline with its own step.
   * - 104, ``output_fifo.sv``, ``mode``
     - flush mode ends with a read in flight
     - Flush mode starts on the first ``clk_lnk`` edge that sees the crossing reset, and issues no read after that
       except the second header word of a broken event, which waits for an empty pipeline and lands before
       padding can bring the position back to 0. Reads from before the flush have landed by the third edge. A
       core reset holds the crossing reset until the core has seen the link side in reset and released its
       request, which takes at least two more ``clk_lnk`` edges, so the core is seen again no earlier than the
       fourth edge of the flush, at any clock ratio. A ``rst_lnk_n`` clears the read pipeline together with the
       mode, and in test mode a core reset does not reach the link side.

What is not covered
-------------------

* Scan shift is left to the project's scan simulation. Test mode is run only with ``scan_en`` low, in the
  ``registers`` and ``reset_ring`` runs. Its resets meet ring frames, but never lane or link traffic.
* The block's choice of slot and the overflow bit of a cut event are not compared with the model.
* ``DROPPED`` saturation and the wrap of ``EVENTS`` need more events than a run can hold.
* The fill level of the trigger record queue is not seen at the ports. The streams show that no record is lost or
  given to another event in up to 9 starts in a row, with ``link_ready`` high, but not how many records were
  waiting. A source that stops later than in the first cycle of ``ttc_busy`` high is not run.
* A ``DROPPED`` write in the cycle of a drop, and a register written while an event uses it, are not exercised,
  because their order is free.
* ``EVENTS`` is not compared in runs with a link reset. In runs with a core reset the bench takes the count after
  the reset with or without the events held at the reset whose trailer left after it, so it does not hold ``EVENTS``
  to the count of the interface's register table there.
* A ring read in the first ``clk_ring`` cycle after ``rst_core_n`` is not held to a normal answer.
* An event that a core reset cuts on the lanes, or that the reset catches before it reaches the link, is only
  required not to reach the link.
* The flush rounds allow the event behind the held trailer to start on the link within 4 ``clk_lnk`` cycles of the
  reset, as for every event held at a core reset, since the link side sees the reset through a synchronizer.
* The regional gate enables are not checked, since the bench reads only the ports. With every layer gate held
  open (mutant 23) the runs pass unchanged.
* Each run uses one ``clk_core`` period. Clock phases are fixed, so some edge orderings between domains never occur.

Release 1.1: strip mask
-----------------------

The strip mask of release 1.1 is verified on the patched copy that ``make mask-source`` builds: the patch in ``eco/``
changes the model, the testbench and the RTL, and the copy's cases are written by the patched generator. The model
takes a masked strip's charge as 0 before every maximum test and before S and D, and its packer still reads the
strip's raw samples. Settings blocks hold 15 + 6 ``STRIPS`` words, with ``STRIP_MASK`` 0 to 5 after ``THRESHOLD``. A
case flag (64) tells the bench to write the next case's masks while this case is on the lanes, from the lane cycle in
bits 31:16 of the flags, and the event's words must then match either the settings before the write or those after
it, never a mixture. The bench takes its case folder from ``+cases``, so that the copy's bench reads the copy's cases.

The new checks are folded into four of the twelve runs, since the sign-off command allows no more:

============  ==============================================================================================
Run           Strip mask checks
============  ==============================================================================================
clusters      masked noisy strips beside real maxima (on either side, two strips away, on a plateau, on the
              key layer and on layer 5); masked strips 0 and 23 and strips 1 and 22, each followed by the same
              charges unmasked; every strip of the key layer masked at threshold 0, then every strip of the other
              five layers; the first sample of the last time sample missing while the mask changes; writes during
              an event in 22 key-layer cases and 4 for each other layer, of which a write answered before the lanes
              send the last time sample must reach the event
registers     reset value 0 of all six masks, all ones read back as 0x00FF_FFFF, a different value a layer
              covering every bit, thresholds untouched by mask writes, unmapped neighbours (0x0017, 0x001E,
              0x001F, 0x0008, 0x0038), and a mask write and read in test mode
reset_core    masks set before a core reset do not act on the two events after it and read 0; a mask write that
              starts in the first clk_ring cycle after ``rst_core_n`` rises is answered, or refused and sent
              again, and reads back
reset_ring    a mask write cut by ``rst_ring_n`` after byte 5 leaves the register as it was; a mask write in the
              first clk_ring cycle after the release is answered with status 0xC0 and reads back; a whole
              ``STRIP_MASK[2]`` write followed by ``rst_ring_n`` 0 to 3 clk_ring cycles after its last byte is
              never answered and reads back as its old or its new value, and the other masks keep theirs
============  ==============================================================================================

All twelve runs pass on the patched RTL in 6.5 s of simulation together, and the four-state simulation passes on
it unchanged. The sign-off mutants of the patched configuration catch 30 of 30 in all modules and 15 of 20 in the
control logic. Two of the drawn mutants fall in the new logic (``sample_valid`` stuck at 0 in the mask sampling, and
the sampling stuck at 1 on layer 4), and both are caught. The five control survivors are those of release 1.0 under new
numbers. Eight further mutants of the new logic were run by hand on a scratch copy, outside the sign-off command. Six
were caught. Two survive and are equivalent at the ports: a masked strip that leaks bit 15 of its charge holds 0 or
-32768, and -32768 is never a maximum, passes every neighbour test as 0 does and is clamped to 0 in the sums; and the
reset of the sampled mask copy can be dropped, because the copy is read only for final-sample charges, which always
follow its load at strip 0 of the event's last time sample.

Not covered: masks wider than 24 strips, which the ring cannot write (the register covers ``STRIPS`` of 24 at most,
the built size), and a reset pulse shorter than three clk_ring cycles (review row E2).
