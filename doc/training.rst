========
Training
========

Training brings the link from reset to data mode. The sequencer (``tte_sequencer``) steps through the training phases, talks to the far end through the tap transfer, and drives the lanes, the elastic buffers, the deskew, the windows, the correlator and the snapshot store. The correlator (``tte_correlator``) finds the frame start in each lane's training window and checks frame starts on the live lane outputs before data mode. The snapshot store (``tte_snapshot``) copies the coefficient records of the four lanes into the snapshot memory at the end of each phase and loads them back for a fallback. All three run on ``clk_core`` and are reset by the core reset.

Training frames
===============

The far end sends training frames of P symbols, where P is ``FRAME_PERIOD``, built from PRBS-15 as the chapter Interface specifies under Training frames. Because the PRBS restarts at every frame start, a short frame is dominated by the run of zeros that follows the all-ones seed, and blind adaptation on it needs a longer BLIND phase. The lower limit of ``BLIND_LEN`` for short frames is given in the chapter Interface under Fields.

The correlator's reference is the first 16 symbols of a PAM-16 training frame. As indices, symbol 0 first, it is 0, 0, 0, 2, 0, 0, 0, 12, 0, 0, 2, 8, 0, 0, 15, 0. For every P from 41 to 496 the reference occurs in a repeating PAM-16 frame only at the frame start, and never in a repeating marked frame. The generator ``model/tte_model/prbs.py`` checks this for every P and writes the frames of ``tests/cases/prbs_frame.txt``. The RTL derives the reference from the same PRBS definition.

Training sequence
=================

The sequencer holds the state that ``STATUS.state`` shows. The normal order is IDLE, REQ_PAM2, BLIND, REQ_PAM16, TRAIN, RECENTER, CAPTURE, CORRELATE, DESKEW, CAPTURE, VERIFY, TAPS, REQ_DATA, WATCH and DATA. A pop is a strobe in which all four buffers are read. Pops are counted for BLIND_LEN, TRAIN_LEN and SETTLE.

.. list-table::
   :header-rows: 1
   :widths: 6 13 43 38

   * - Code
     - State
     - Activity
     - Exit
   * - 0
     - IDLE
     - Waits for ``CONTROL.enable``. The strobe runs at the rate of the slowest lane, so a faster lane can overflow in IDLE and ``STATUS`` shows its overflow bit. REQ_PAM2 flushes every buffer.
     - enable set, to REQ_PAM2
   * - 1
     - REQ_PAM2
     - Takes P for the attempt. Waits until no lane is down, flushing all buffers whenever an overflow flag is set meanwhile, then flushes all buffers and waits until no overflow flag is set. It then sends ``TRAIN_REQ`` for PAM-2 training, or in a fallback attempt restores slot 3 instead.
     - ACK, to BLIND. Restore done, to REQ_PAM16.
   * - 2
     - BLIND
     - Clears the lanes on entry, then counts BLIND_LEN pops with blind adaptation. Stores slot 0.
     - store done, to REQ_PAM16
   * - 3
     - REQ_PAM16
     - Sends ``TRAIN_REQ`` for PAM-16 training.
     - ACK, to TRAIN
   * - 4
     - TRAIN
     - Counts TRAIN_LEN pops with decision-directed adaptation. Stores slot 1.
     - store done, to RECENTER
   * - 5
     - RECENTER
     - Recenters all buffers, then counts SETTLE pops.
     - to CAPTURE
   * - 6
     - CAPTURE
     - Arms the four windows and marks the next pop, at which all four captures start. Waits for ``capture_done`` of every window.
     - first capture to CORRELATE, second capture to VERIFY
   * - 7
     - CORRELATE
     - Runs the correlator and computes the withhold counts.
     - counts within 0 to 20, to DESKEW
   * - 8
     - DESKEW
     - Applies the withhold counts, waits until the deskew is no longer busy, counts SETTLE pops and stores slot 2.
     - store done, to CAPTURE
   * - 9
     - VERIFY
     - Runs the correlator again and takes the common frame start.
     - all four found at the same index, to TAPS
   * - 10
     - TAPS
     - Sends one ``TAPS`` message for each lane, lanes 0 to 3.
     - fourth ACK, to REQ_DATA
   * - 11
     - REQ_DATA
     - Sends ``DATA_REQ`` and starts the frame checks.
     - ACK or a marked frame, to WATCH
   * - 12
     - WATCH
     - Checks every frame start.
     - frame start after the marked frame, to DATA
   * - 13
     - DATA
     - Enables the east port from the first data symbol and stores slot 3.
     - none

A message that fails (ACK missing after the resends) and a failed correlation are training failures. A failed correlation is a lane without a frame start in CORRELATE or VERIFY, a withhold count above 20, frame starts that differ in VERIFY, and a failed frame check in WATCH. Each failure adds one to the failure count and starts a new attempt in REQ_PAM2. A lane that goes down, an overflow flag and ``CONTROL.restart`` also start a new attempt, but they are not failures. A ``DATA_REQ`` that fails after the link has left REQ_DATA is not a training failure and is not counted. Clearing ``CONTROL.enable`` returns the link to IDLE from any state.

The lane controls follow the state. The mode is sampled by the buffer with each pop and travels with the sample through the lane.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - States
     - ``in_mode``
     - ``timing_en``
     - ``adapt_ffe``
     - ``adapt_dfe``
     - ``watch_en``
   * - IDLE
     - 0
     - 0
     - 0
     - 0
     - 0
   * - REQ_PAM2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - BLIND
     - 0
     - 1
     - 1
     - 1
     - 0
   * - REQ_PAM16
     - 1
     - 0
     - 0
     - 0
     - 0
   * - TRAIN to VERIFY
     - 1
     - 1
     - 1
     - 1
     - 0
   * - TAPS
     - 1
     - 1
     - 1
     - 0
     - 0
   * - REQ_DATA, WATCH
     - 1
     - 1
     - 1
     - 0
     - 1 once ``DATA_REQ`` is sent
   * - DATA
     - 2
     - 1
     - 1
     - 0
     - 0

Adaptation and the timing loop are off in the request states because the far end may still send another kind of signal there, such as precoded data after a return from data mode. With ``timing_en`` low the NCO keeps turning at the held frequency, so a fallback attempt, which skips BLIND, starts PAM-16 training close to the old timing. The lanes are cleared when the link returns to IDLE, so that no held frequency keeps stepping the rotator there. The integrator then reads 0. The rotator code and the phase hold, with the phase at what the samples still in the pipeline at the return added, a few LSB. The exception is a rotator step whose first sample at the new code is still in the buffer at the return. That sample moves the phase by 4 LSB, the rotator steps back once, at least ``rot_rate`` valid symbols after the return, and the phase then returns to within a few LSB of 0. Both adaptation enables are also low from the end of a counted phase until its snapshot store is done, so that a snapshot is not taken from taps that move. The DFE taps are frozen from TAPS on, so the taps sent to the precoder are the ones the lane holds. The strobe enable of ``tte_deskew`` is low only in the cycle of a flush or recenter and in the cycle after it. The timing loop therefore gets samples in every state in which it runs.

Correlation
===========

The correlator reads all four windows in parallel, one index per core cycle from 0 to P + 14, through each window's correlator port with its fixed 2-cycle latency. Each lane shifts the decision index of every word into a 16-symbol history. When the history holds the 16 decisions from index j to j + 15 and they equal the reference, j is a candidate. The lane's ``frame_start`` is the first candidate in 0 to P - 1, and ``found`` is set for it. ``done`` is a one-cycle pulse P + 19 core cycles after ``start``. A new ``start`` abandons a pass in progress. The window holds 512 symbols, and P + 15 is at most 511, so every window contains a complete reference at each frame start below P.

The window index is the pop count from the marked pop at which the capture started, and that pop is the same on all four lanes. A lane with a larger frame start receives its frame later, so it is the late lane.

Deskew
======

Lane 0 is the reference. For each lane the sequencer computes

    d_N = f_N - f_0, taken modulo P into 0 to P - 1,

    s_N = d_N if 2 d_N < P, else d_N - P,

so that s_N lies in [-P/2, P/2). The latest lane has the largest s_N. Each lane is withheld w_N = max(s) - s_N strobes, and the latest lane is withheld 0. A count above 20 is a failed correlation. The range is 16 symbols of line skew plus 4 of tolerance. With P of at least 41 every offset from -20 to +20 gives a distinct s_N, so a lane late by 20 is never taken for a lane early by 21. The four counts are applied together (``apply`` of ``tte_deskew``), and a withheld lane loses one pop per strobe until its count is zero. The second capture then finds the same frame start on every lane, or training fails.

The arithmetic takes one lane every two core cycles, and DESKEW is entered 18 core cycles after the correlator's ``done``.

Example at a frame wrap. P is 127 and the capture starts 3 symbols before lane 0's frame start. Lane 1 is 5 symbols early, lane 2 is 10 symbols late and lane 3 is aligned with lane 0.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lane
     - 0
     - 1
     - 2
     - 3
   * - f_N
     - 3
     - 125
     - 13
     - 3
   * - d_N
     - 0
     - 122
     - 10
     - 0
   * - s_N
     - 0
     - -5
     - 10
     - 0
   * - w_N
     - 10
     - 15
     - 0
     - 10

Lane 1's frame start came 2 symbols before the capture began, so its window shows the next one at 125. Wrapping turns 122 into -5. Taking the latest frame start directly would have given lane 1 as the latest lane and withhold counts of up to 122.

Example at P = 41 with an offset of 20. Lane 0's frame start is at 30. When lane 1 is 20 symbols late, its frame start is at 50 - 41 = 9, so d_1 = 9 - 30 + 41 = 20 and 2 d_1 = 40 < 41, which gives s_1 = +20. Lanes 0, 2 and 3 are then withheld 20 strobes and lane 1 is withheld 0. When instead lane 2 is 20 symbols early, its frame start is at 10, d_2 = 21 and 2 d_2 = 42, which gives s_2 = -20. Lane 2 is then withheld 20 and the others 0. If both happen at once, lane 2's count would be 40, which is a failed correlation.

Switch to data mode
===================

After VERIFY the sequencer knows the common frame start f. It counts pops from the marked pop of the second capture modulo P, so every pop whose count equals f is a frame start. From the cycle in which ``DATA_REQ`` is sent, the sequencer marks every frame-start pop (``mark_in`` of the buffers) and raises ``watch_en``. For each marked symbol at the lane outputs the correlator compares that symbol and the 15 after it with the reference on all four lanes. It pulses ``frame_normal`` when all four lanes match the reference and ``frame_marked`` when all four match the inverted reference.

The far end sends the marked frame at its next frame start after it has acknowledged ``DATA_REQ``, so the marked frame can reach the lanes before the ACK reaches the block. The sequencer therefore takes either the ACK or ``frame_marked`` as the end of REQ_DATA. The frame start that follows the marked frame is the switch point. The sequencer presents mode 2 with that pop, so every lane pops its first precoded symbol in data mode, and it enters DATA in the same cycle. The switch pop is marked as well. ``output_enable`` of ``tte_deskew`` rises in the cycle in which that marked symbol leaves all four lanes, so the first ``dec_valid`` word is the first precoded symbol. It stays high while the link is in DATA and no lane is down or has an overflow flag set, and it falls in the same cycle as such a flag.

Every frame check must give its verdict before the next frame-start pop. A verdict follows the frame-start pop by the lane latency plus 16 symbols, and P is at least 41 pops, so the lane output must follow its pop by less than 25 core cycles. A frame start that is followed by the next frame-start pop without a verdict is a failed frame check, and so is the eighth frame start in WATCH without a marked frame.

Return to training
==================

A return to training is started by any lane down, any overflow flag, ``CONTROL.restart`` or a training failure. The east port is disabled in the core cycle in which a lane flag rises, a restart takes effect or a failure is seen. All buffers are flushed and the withhold counts cleared in the cycle after the event. A flush also makes each buffer clear its lane's overflow flag. In release 1.2 it also cancels a window capture that is armed or running, so that a cut capture cannot end a later one early with its ``capture_done``. The link then enters REQ_PAM2, which waits until no lane is down, flushes again and waits until no overflow flag is set. The second flush removes the samples that the other lanes gathered while a lane was down and the strobe was stopped. A running lane behind a stopped one fills its buffer within about 32 samples, and a full buffer's write pointer stops, so that lane reads as down too. Its overflow flag tells it apart, and the sequencer flushes on it while it waits, so the running lanes come up again and the wait ends as soon as the stopped lane is back. The ``TRAIN_REQ`` that follows switches the far end back to training from whatever it was sending, and it is acknowledged and resent like every message.

A message in flight is never aborted. The sequencer sends its next message once the tap transfer is idle, and it ignores the ``done`` of a message that it no longer waits for. A snapshot store or restore that a return interrupts also runs to its end, and the next attempt sends its first ``TRAIN_REQ`` or starts its restore only after that. The ``done`` of an interrupted store into slot 3 still counts (Failures and fallback). On a return to IDLE the lanes are cleared again at the ``done`` of an interrupted restore, because the restore goes on writing them until then.

Failures and fallback
=====================

The failure count (``STATUS`` [23:16]) counts consecutive failures, saturates at 255 and clears on entering DATA. An attempt starts as a fallback when ``MSG_CONTROL.fail_limit`` is not 0, the failure count has reached it, slot 3 has been written since the core reset, and the last failure did not end a fallback attempt. Slot 3 counts as written by the sequencer's store on entering DATA, once that store is done, even if the link has returned to training meanwhile. A host write into slot 3 does not count, and neither does a store during which the lanes were cleared by a return to IDLE. After a failed fallback attempt the attempts are normal until one of them fails, so fallback and normal attempts alternate while the failures go on, and a link whose channel has changed since slot 3 was stored trains again from BLIND. A fallback attempt restores slot 3 into all four lanes at the end of REQ_PAM2, skips BLIND and continues with REQ_PAM16. ``STATUS`` [24] is set at the start of a fallback attempt and cleared at the start of a normal one. Without a good snapshot every attempt is normal, and a fail_limit of 0 disables the fallback.

Snapshots
=========

The snapshot memory holds eight slots of 32 words. Word k of lane N is at 32 slot + 8 N + k, and a host address is 0x100 plus that word address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slot
     - Written
   * - 0
     - at the end of BLIND
   * - 1
     - at the end of TRAIN
   * - 2
     - at the end of DESKEW
   * - 3
     - on entering DATA, the last good snapshot that a fallback restores
   * - 4 to 7
     - never by the function

A store reads the coefficient records of all four lanes through ``coef_index`` and writes them in 32 consecutive cycles, ``done`` following the ``store`` pulse by 34 core cycles. A restore reads the slot in 32 consecutive cycles and writes every word into its lane through ``coef_write`` as it returns, ``done`` following the ``restore`` pulse by 35 core cycles. ``busy`` is high from the cycle after the pulse until ``done``, and a pulse is taken only while ``busy`` is low. Each lane decides which fields of a restored word it loads.

Host access to the snapshot memory
==================================

The host reaches the snapshot memory through ``tte_regs``, which holds ``host_req`` until ``host_ack``. The request is not sampled in the cycle after ``host_ack``, so a requester that drops it one cycle late causes no second access. A read returns its word with ``host_ack``, 2 core cycles after the request when the memory is free.

A function operation always wins. A host access taken before the ``store`` or ``restore`` pulse goes first. From the pulse cycle until the operation's last memory access the host waits, and its access then lands after the operation. A host read therefore returns the word as the store left it, and a host write into a slot that is being stored is kept until the next store into that slot. A host write into a slot that is being restored takes effect at the next restore. The longest wait is given in the chapter Interface under Waits and collisions.

Clock gating
============

The correlator's registers are clocked through ``tte_clock_gate``. The gate is open while a pass runs, while ``watch_en`` is high or a frame check is still open, in the cycle of ``start`` and while a pulse output is high, so every pulse falls after one cycle. Between passes the results stay in their registers without a clock. The test enable is ``scan_en``.

Unit verification
=================

``tests/training/run.sh`` builds three unit benches with Verilator (``--binary --timing``) against the RTL, the wrapper modules and the kit's cell and SRAM models, and runs them. A bench passes when its last line is ``BENCH PASS``. The variable ``RTL_DIR`` points the script at another copy of the three units.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bench
     - Cases
     - Result
   * - ``correlator_tb``
     - Frame starts at 0 and P - 1, captures 1 to 16 symbols before a frame start, at P = 41, 127 and 496. Offsets of 16 to 20 symbols in both directions at P = 41. A broken first frame start, a second copy of the reference, a restart during a pass, read count and ``done`` timing. Watch verdicts on normal, marked and broken frames with 4 valid cycles in 5. Gated clock idle after a pass and open with ``scan_en``. Frames are read from ``tests/cases/prbs_frame.txt``.
     - pass
   * - ``snapshot_tb``
     - Store and read back all eight slots, restore with each word loaded once, ``done`` timing. Host reads and writes of the slot in use, started at every cycle from one before the pulse to 38 after it, for stores and restores. Idle host latency and a request dropped one cycle late.
     - pass, longest host wait 36 cycles
   * - ``sequencer_tb``
     - Full training through every state with stub units, a lane-buffer model and a far end that marks and precodes frames. Deskew at P = 41 with lanes late and early by 16 to 20, at P = 496 and at P = 127. Out-of-range skew, lane not found, VERIFY mismatch, failed ``TAPS`` messages, fallback after two failed ``TRAIN_REQ``, lane down in TRAIN, overflow in DATA, a far end that never sends the marked frame, a frame with no verdict in WATCH, and enable cleared and set again. A failed fallback attempt followed by a normal one, and nine failed messages in alternating attempts. After a core reset, a restart 1, 16 and 33 cycles into the slot 3 store and a lane down 5 cycles after the first output, each followed by two failures and a fallback. Enable cleared during a restore. A lane return that reaches ``current`` and ``step`` but not ``output_on`` (forced). Each run checks the state order, messages, snapshot slots, withhold counts, the first data pop and the first enabled output, and every cycle checks that the output is enabled only in DATA and that no ``TRAIN_REQ`` goes out while a snapshot operation runs.
     - pass

Each bench was seen to fail on a copy of the RTL with one fault put in: the correlator's window index started one too late, and the inverted comparison replaced by the plain one; the snapshot store's host block after ``host_ack`` removed, the host allowed in the cycle of a function pulse, and the restore reads not treated as memory use; the sequencer's switch made without waiting for the frame start, the withhold count computed with the wrong sign, and the failure count not cleared in DATA. The benches model the neighbouring units, so the interplay with the real lanes, buffers, windows and tap transfer is left to the top-level testbench.
