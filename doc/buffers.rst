Elastic buffers, deskew and training windows
============================================

Each lane has an elastic buffer of 32 entries of 8 bits. The write side
(``tte_lane_capture``) runs on the lane clock and sits beside the lane's pins.
The read side (``tte_ebuf_read``) runs on ``clk_core``. All four buffers are read
on one common strobe from ``tte_deskew``, so the four lane pipelines carry valid
samples in the same cycles and reach the east port aligned.

Write side
----------

Every lane clock edge captures ``afe_sampleN`` in an input register. On the
next edge the sample is written into the entry addressed by the low five bits of
the 6-bit binary write pointer, and the pointer and its Gray copy ``wr_gray``
advance together. ``wr_gray`` and the 32 storage words are registers, so nothing
but flop outputs crosses to the core.

The read pointer arrives as ``rd_gray`` through a two-stage synchroniser. The
buffer is full when the write and synchronised read Gray pointers differ in
their two top bits and agree in the others. A sample that arrives while the
buffer is full is not written, and it sets the sticky flag ``overflow``. The
writer therefore never overwrites an entry that the reader can still pop.

Read side
---------

``wr_gray`` passes a two-stage synchroniser whose first stage is
``u_wr_sync.sync_stage1``. Its binary value is the synchronised write pointer,
and it is registered as ``wr_ptr`` before any use other than the ``has_data``
compare. The register keeps the Gray decode out of the read pointer update, and
``fill``, ``flush`` and ``recenter`` therefore act on the pointer one cycle
later. The storage words cross as a qualified crossing. They are selected by
the read pointer and loaded into ``out_sample`` only on a pop, and a pop is
only allowed while ``has_data`` is high, which follows from the synchronised
write pointer. An entry is written at least two core cycles before the reader
can see it.

.. list-table:: Read-side status
   :header-rows: 1

   * - signal
     - meaning
   * - ``fill``
     - ``wr_ptr`` minus read pointer, 0 to 32
   * - ``has_data``
     - register; high exactly when ``fill`` is non-zero and the lane is up
   * - ``down``
     - register; set from the second core edge after a lane reset is asserted
       until the read side is released, or after the synchronised write pointer
       has not moved for 32 core cycles (asserted 33 cycles after the last move)
   * - ``overflow``
     - the lane's sticky flag after two core stages, masked while
       ``overflow_clear`` is high

``has_data`` is taken from a register so that the strobe, which spans the die
from the four lane clusters, starts at flops. It compares the decoded pointer
with the next read pointer, and the decoded pointer is the value that ``wr_ptr``
loads at the same edge. New data is announced one cycle after the synchroniser
presents it and never early.

A pop (``rd_en``) moves the read pointer by one. One cycle later ``out_valid``
is high and ``out_sample``, ``out_mode`` and ``out_mark`` hold the popped sample
and the mode and mark sampled with the pop. ``out_mark`` and ``out_rot_step``
are high only together with ``out_valid``. ``rd_en`` must not be asserted while
``has_data`` is low. An assertion in ``tte_ebuf_read`` checks this.

Depth
-----

The buffer depth covers the deskew, the crossing latency and a margin.

.. list-table:: Buffer depth
   :header-rows: 1

   * - part
     - entries
     - origin
   * - deskew
     - 20
     - a lane can be withheld for up to 20 strobes (16 symbols of line skew and
       4 of tolerance) and holds one extra entry for each
   * - synchroniser latency
     - 4
     - an entry is written one lane cycle after capture and becomes visible
       after the Gray register, two core stages and the ``has_data`` register,
       up to 32 ns or 3.2 samples
   * - margin
     - 8
     - recenter fill of 2, the writer's view of the read pointer lagging by up
       to 3 entries, and the strobe pattern varying by one entry
   * - total
     - 32
     -

The least-filled lane runs with 1 to 2 entries in the testbench. A withheld lane
adds its count to that.

Strobe and deskew
-----------------

The strobe is ``enable`` and the ``has_data`` of all four lanes. Each lane has a
withhold count of 5 bits, and ``rd_en[N]`` is the strobe while count N is zero.
``apply`` loads the four counts from ``withhold`` and ``clear`` sets them to
zero, with ``clear`` taking priority. A count decrements on each strobe in which
its lane is withheld, so a lane falls back by exactly its count relative to the
others. ``busy`` is high while any count is non-zero.

The lanes are written at 100 MHz and the strobe can run at 125 MHz, so in steady
state it is high about 4 cycles in 5. The testbench measures 0.8000 to 0.8003
with the lanes locked at 10.000 ns. The deskew range is 0 to 20 strobes.

The east output register loads ``dec_value`` and ``dec_symbol`` from the lanes
when ``output_enable`` is high and all four ``lane_valid`` are high, and
``dec_valid`` is that condition one cycle later. Otherwise ``dec_value`` and
``dec_symbol`` hold.

Flush and recenter
------------------

``flush`` sets the read pointer to ``wr_ptr``, which drops every entry that
``fill`` counts. ``recenter`` drops entries until the fill is
``RECENTER_FILL`` (2) and leaves a lower fill unchanged. Both act in one cycle
on the read side. A pop requested in the same cycle is ignored and gives no
``out_valid``.

Because a flush or recenter moves the read pointer by several entries at once,
``rd_gray`` is not taken from the read pointer directly. A second pointer follows
the read pointer by one entry per cycle and drives ``rd_gray``, so ``rd_gray``
only ever changes in one bit. The writer then sees a read pointer that is exact
or behind, which can only make the buffer look fuller. The published pointer
gains one entry in every cycle without a pop, so after a flush of a full buffer
it catches up within about 160 cycles at the 4-in-5 strobe.

A flush also raises ``overflow_clear``. It is held for at least 8 core cycles,
longer than the round trip through both synchronisers (about 46 ns), and then
until the synchronised flag reads 0. While it is high the lane's sticky flag is
held clear and ``overflow`` reads 0.

Resets
------

Every reset is asserted asynchronously and released through a two-flop
``tte_reset_sync`` of the domain that uses it. The lane reset is the exception
at the read side, which runs on ``clk_core`` and sees it through a
synchroniser, assertion included. In ``test_mode`` each reset synchroniser
passes its raw input.

.. list-table:: Reset behaviour at the buffers
   :header-rows: 1

   * - reset
     - lane side
     - core side
   * - core (``rst_core_n``)
     - ``u_core_ready`` (lane clock, input ``rst_core_n & rst_lane_n &
       read_ready``) holds the write pointer, ``wr_gray``, ``sample_valid``, the
       read-pointer synchroniser and ``overflow`` at zero until ``read_ready`` is
       high and that has been seen on the lane clock
     - all state cleared, ``read_ready`` low, ``down`` high, ``has_data`` and
       ``out_valid`` low
   * - lane N (``rst_laneN_n``)
     - ``u_lane_reset`` clears the input register, and ``u_core_ready`` holds
       the write side as above
     - ``read_ready`` falls at the second core edge after the assertion and rises
       at the fourth core edge after the release. While it is low, ``down`` is
       high, ``has_data`` and ``overflow`` are low, and from the next edge the
       pointers, ``rd_gray``, ``out_valid`` and the tag are held at zero
   * - register (``rst_reg_n``)
     - no effect
     - no effect

At the read side, ``u_lane_reset`` only stretches a lane reset to at least one
core cycle. Its output passes the two-stage ``u_lane_sync``, which is reset by
the core reset, and the result is ``read_ready``. Every read-side flop is reset
by the core reset alone and cleared synchronously while ``read_ready`` is low,
and ``down``, ``has_data`` and ``overflow`` are also gated by it. The sequencer,
the deskew, the other lanes and the lane datapath therefore see a lane reset
only at a core edge, two core cycles after it is asserted, or three when the
first stage resolves late. The reset lane's ``out_valid`` falls in the cycle in
which the common strobe stops, so it loses no symbol that the other lanes
deliver.

The write side is reset at once and its Gray pointer drops to zero in one step.
The write-pointer and overflow synchronisers are not reset by the lane reset,
so a half-changed pointer can only enter through their first stage and reaches
``wr_ptr`` and the ``has_data`` register two edges later. ``read_ready`` is low
by then, because the pointer changes only after the reset has reached
``u_lane_reset`` (bounded at 6.0 ns from the port), so ``u_lane_sync`` samples
the reset no later than one core edge after ``u_wr_sync`` samples the changed
pointer. ``has_data`` and ``down`` are then gated, and the clear removes the
value at the next edge. For up to two cycles after the assertion the core can
still pop entries below its synchronised pointer. The storage words have no
reset, so these entries keep the samples that were written before the reset.

``u_core_ready`` also waits for ``read_ready``. A lane reset that ends before
the read side has seen it is thereby repeated on the write side once
``read_ready`` falls, and the writer leaves reset only after ``rd_gray`` has been
cleared. The repeat reaches ``u_wr_sync`` within a core cycle of the fall of
``read_ready``, which stays low for at least two core cycles, so the read side
is still cleared when the pointer drops to zero. On release each
side starts from zero. The write side begins with the first sample captured
after its release, so no word from before the reset can be popped. The
testbench checks that the first sample after a lane or core reset was taken
after the reset was released.

Rotator step tag
----------------

``afe_rotN`` changes at a rising edge of ``clk_core`` (edge C0), and ``rot_step``
is high in the following cycle. The AFE applies the new code at the first lane
edge that comes at least 12.0 ns after C0. When ``rot_step`` is seen, the read
side records the entry (``wr_ptr`` + ``rot_latency``) one cycle later. The
sample popped from that entry comes out with ``out_rot_step`` high and
``out_rot_dir`` set to the step's direction. If a flush or recenter drops the
tagged entry, the tag moves to the next popped sample.

The record is made at edge C0 + 16 ns, where ``wr_ptr`` holds the
synchronised write pointer of the cycle after C0. That pointer was sampled at
edge C0 - 8 ns. The first sample at the new code is taken at lane edge E with
12 ns <= E - C0 < 22 ns, captured at E + 10 ns and written at E + 20 ns. The
lane edges E - 20 ns and E - 10 ns fall between C0 - 8 ns and E, so after the
sampled pointer four entries are written (at E - 20 ns, E - 10 ns, E and
E + 10 ns) before the first sample at the new code. That sample is therefore 4
entries beyond the synchronised pointer, and the reset value of
``ROTATOR.rot_latency`` is 4. The value assumes that ``rot_step`` rises with the
new ``afe_rotN`` code, and it must be reprogrammed if the step is flagged later.

The sampling instant must lie a whole number of lane periods before C0 + 12 ns
for the count to be exact. A record made at ``rot_step`` itself would see a
pointer sampled at C0 - 16 ns, and the first sample at the new code would then
be 4 or 5 entries beyond it depending on the lane phase. The record is
therefore delayed by one cycle and not compensated in ``rot_latency``.

When a lane edge falls within the sampling window of the first synchroniser
stage (clock-to-output plus setup, about 0.5 ns of the 10 ns period), the
synchronised pointer can be one entry behind and the tag lands one sample early.
The phase error is then one sample of 1/64 UI. The testbench has no flop
delays, and there every step at +/-200 ppm is tagged on the exact sample except
where a lane edge and a core edge coincide (one of 666 steps in one run).

Only one step can be pending. The NCO takes no step until the previous step
has left the interpolator phase, in every state of the link (chapter Lane
datapath, Rotator hand-over). The fill is at most 32 and ``rot_latency`` at most
15, so a tagged sample is popped at most 48 pops after its record. An assertion
in ``tte_ebuf_read`` checks that no step is recorded while a tag is pending.

Training windows
----------------

``tte_window`` holds one two-port 512x32 macro per lane. Port A writes and port B
reads, both on ``clk_core``. Each word holds one symbol.

.. list-table:: Window word
   :header-rows: 1

   * - bits
     - content
   * - [31:24]
     - raw sample
   * - [23:12]
     - equalized value
   * - [11:8]
     - decision index
   * - [7:0]
     - phase

``capture_arm`` starts a capture at the first valid marked symbol in or after the
arm cycle. That symbol is written at address 0 and the following valid symbols
at the next addresses, 512 in all. The write passes a register next to the
macro. ``capture_busy`` is high from the cycle after the arm until the last word
is written, and ``capture_done`` pulses in the next cycle. An arm during a
capture restarts it, so every word of a finished capture belongs to that
capture.

``capture_cancel`` ends a capture that is armed or running. It is the
sequencer's buffer flush, which pulses at every return to training and when a
clear of ``CONTROL.enable`` returns the link to IDLE. In the cancel cycle no
symbol is taken, and at its end the window is idle, so ``capture_busy`` is low
from the next cycle and no ``capture_done`` follows. A capture whose last symbol
was taken before the cancel cycle finishes as usual. The sequencer leaves
CAPTURE only on the done pulses or by one of those returns, so a capture never
meets a flush in normal operation. The cancel keeps a cut capture from running
on into the next attempt, where its done pulse could end the next capture early,
and from staying armed when the return falls in its arm cycle. Release 1.1 has
no cancel.

After a cancel the window holds the symbols of the cut capture from address 0 up
to the last one taken, and its words above that address are left from earlier
captures. Every window takes the symbols of the common strobe, so the cut falls
at the same address in all four.

Port B serves the correlator first. A correlator read (``corr_rd``) always
issues, and ``corr_data_valid`` follows exactly two cycles later with
``corr_data``. A host read issues in the first cycle in which ``host_req`` is
high and ``corr_rd``, ``capture_busy`` and ``capture_arm`` are all low, and
``host_ack`` follows two cycles later with ``host_rdata``. ``corr_data`` and
``host_rdata`` are valid only with their strobes. A host read that is raised
before or during a capture, or in the arm cycle, therefore returns the new
content, and port B never reads an address that port A writes in the same
cycle. After a cancel the read returns the partly written window. The
correlator must not read the address that is being written. An assertion in
``tte_window`` checks it.

A host read waits while the correlator reads and while a capture runs. The
capture part of the wait lasts from the arm to the marked symbol and then for 512
valid symbols of the lane, which a withheld lane delivers later, and a cancel
ends it early. The longest wait is given in the chapter Interface under Waits
and collisions.

Memory wrappers
---------------

``tte_sram_2p512x32`` and ``tte_sram_1p256x32`` tie the BIST inputs inactive,
the bit masks to all ones and ``A_DLY`` and ``B_DLY`` to 1. The read data passes
a flop that loads every cycle, with no reset and no logic between the macro pin
and the flop. The macro holds its output between reads, so ``rd_data`` is valid
exactly two cycles after the read cycle and holds until the next read lands.

The read path of the two-port macro is the tightest register-to-register path
of the core. Its margin at the slow corner, and the early macro clocks that
widen it, are derived in the Jatropha-TTE specification under SRAM read margin.

Verification
------------

The unit testbenches in ``tests/buffers`` are built with Verilator
(``--binary --timing``) and run by ``tests/buffers/run.sh``. Lane samples carry
their own index, so the checks compare every popped sample with the next index.

.. list-table:: Unit tests
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``tb_ebuf`` traffic at +200 and -200 ppm, pops at 100, 90 and 85%, rotator
       steps of 1/64 UI and phase steps of +4 and -3 ns
     - every sample popped once and in order, no overflow, ``wr_gray`` and
       ``rd_gray`` change in one bit, synchronised copies never run backwards,
       ``has_data`` equal to a non-zero ``fill`` while the lane is up
     - about 32,000 samples per run, no error
   * - ``tb_ebuf`` lane reset and core reset, six each in mid-traffic, with a
       flush or recenter in the first cycle after
     - read side held while the lane is in reset, write side held during the
       core reset, first sample after release taken after the release
     - pass
   * - ``tb_ebuf`` reset edges, two runs of 24 lane resets at 0.3 to 7.2 ns into
       the core cycle, every other one shorter than a core cycle
     - ``down`` high from exactly the second core edge after the assertion, write
       side held while the read side is cleared, samples in order before the
       clear and from after the release. In every run, each output toward the
       core changes only at a core edge
     - pass
   * - ``tb_ebuf`` flush and recenter
     - dropped counts, fill after, overflow on a full buffer, overflow cleared
       by a flush
     - pass
   * - ``tb_ebuf`` rotator at +200 and -200 ppm
     - tag on the first sample taken at the new code, dropped tags on the next
       sample
     - 1332 of 1332 tags exact
   * - ``tb_ebuf`` stopped lane clock
     - ``down`` after 32 idle cycles and not before, back up when the clock
       returns
     - pass
   * - ``tb_deskew`` two seeds, four lanes with skews up to 16 symbols
     - withhold counts against a model, alignment of every popped symbol, strobe
       ratio, full range of 20, clear, east output register
     - about 7,600 aligned words per run
   * - ``tb_window``
     - capture from the mark, correlator reads, host reads behind a capture, a
       correlator burst and an arm, restart by an arm, and in release 1.2 the
       cancel of an armed and of a running capture with a host read after each
     - 1224 correlator and 23 host reads checked, 25 in release 1.2
   * - ``tb_wrappers``
     - synchroniser delay, reset synchroniser, clock gate, both memories with the
       kit's models
     - 7508 reads checked

Each run was seen to fail on a copy of the RTL with one fault put in, for
example a writer that ignores full, a binary ``wr_gray``, a ``rd_gray`` taken
straight from the read pointer, a lane reset not seen by the read side, a
read side cleared by the lane reset asynchronously, a ``rot_latency`` one too
high, a rotator step recorded in the ``rot_step`` cycle, ``has_data`` compared with the current read pointer, a host read not
held back by a capture, or a memory read register that does not load. The
cancel case of release 1.2 fails on the window of release 1.1 with the input
added and left unused, where ``capture_busy`` stays high after a cancel. The testbenches use a behavioural
model of ``sg13g2_slgcp_1`` and the kit's SRAM models with ``FUNCTIONAL``
defined. The crossing itself is judged by the sign-off crossing check, and the
timing of the Gray buses by the per-bus report.
