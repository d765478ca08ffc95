=============
Design review
=============

The architecture plan was reviewed before design work by readers who had only the requirements and the plan. Every finding is a fault shown with a concrete case. Findings R1 to R8 come from the first review and S1 to S4 from a second one. Findings E1 to E4 come from the review of ECO 1, and E5 and E6 from the open item of survivor 26 (see Status) and the bench cases written for it. All six are given under ECO 1. The fix column gives the design as built, which in R1, R2 and R7 differs from the fix first written into the plan.

Bench runs are named by their ``+test=`` list. The deskew runs differ in frame period P, so P is given with them. Unit benches are named by their script, and the flow's checks by their script.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 33 28

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - The interpolator covered only the fraction below one rotator step, so larger corrections went through the AFE. A lane at +200 ppm crosses a step every 78 symbols, and the samples at the new code came back 8 to 30 core cycles later. The coarse loop then ran at 18 to 40 cycles against the bound of 12 and could dither across a step.
     - high
     - The interpolator covers +/-0.5 UI and closes the whole proportional path. The rotator moves one step of 1/64 UI at a time, with at least ``ROTATOR.rot_rate`` valid symbols between steps, whenever the interpolator phase reaches +3/256 or -3/256 UI. The frequency reaches it through the integrator's ramp of the phase. The plan drove the rotator only from the integrator, but that leaves the phase where acquisition put it, and the 4-tap interpolator on baud-rate samples is accurate only near phase 0, so PAM-16 training failed off centre. Each step is taken out of the interpolator phase when the first sample at the new code leaves the buffer.
     - ``tests/laneclock/run.sh`` (lanes from -200 to +200 ppm, a 1/16 UI phase step on one lane, phase error around every rotator step), ``tests/buffers/run.sh`` (rotator tag on the first sample at the new code), the ``lane_rotator`` vectors of ``tests/lane/run.sh``, and ``test=training`` (rotator steps against each lane's offset)
   * - R2
     - With the strobe high 4 cycles in 5 and every stage advancing on valid, 10 stages took 10 strobes, which is 12.5 core cycles on average and more during deskew withholding.
     - high
     - Loop pipeline registers load every cycle with a valid bit, and only state registers advance on valid. The slicer error later got a stage of its own, so the latency is a fixed 11 cycles against the bound of 12.
     - assertions ``loop_latency`` (exactly 11) and ``loop_limit`` (at most 12) in ``tte_lane``, run with bursty stalls and 20 entries held in ``tests/lane/run.sh`` and with withholding of up to 16 strobes in ``tests/laneclock/run.sh``, and the same RTL under ``test=workload`` and ``test=deskew``
   * - R3
     - In data mode a symbol +13 received as -19 was sliced correctly to +13, but the detector term came out -285 instead of +195 and the sign-sign error had a fixed wrong sign. Timing and FFE walked off.
     - high
     - The detector and the LMS error use the extended decision, the nearest odd level without the modulo. Only ``dec_symbol`` is reduced modulo 32.
     - every bench run that reaches data mode, whose far end precodes and whose east monitor checks every ``dec_valid`` word against the transmitted symbol (``test=workload`` over 22,000 core cycles), the precoded ``lane_link`` vectors of ``tests/lane/run.sh``, and ``tests/laneclock/run.sh``
   * - R4
     - A capture within 16 symbols before a frame start wrapped one lane's start, so lane 2 late by 10 gave a deskew of 245. Before lock, 400 ppm of drift added to the skew could exceed a range of 16.
     - high
     - Starts are taken modulo P relative to lane 0 and wrapped into [-P/2, P/2). Buffers are re-centred before capture, the range is 0 to 20 strobes, and a second capture must confirm the alignment or training restarts.
     - ``test=deskew`` at P = 127 twice, with the capture steered 1 to 16 symbols before the late lane's frame start, 16 symbols of skew and opposite +/-200 ppm offsets before lock, ``test=deskew`` at P = 41, ``correlator_tb`` and ``sequencer_tb`` of ``tests/training/run.sh``
   * - R5
     - A lane reset took the Gray write pointer to zero in one step, which the core could sample half-changed, and the core then read up to 24 stale words. A lane clock stopped in data mode stopped the strobe, and lanes holding skew overflowed within 120 ns.
     - high
     - The core sees a lane reset only through a two-stage synchronizer on ``clk_core``, assertion included, whose output clears that lane's read side synchronously and holds it at zero. The sequencer, the deskew, the other lanes and the lane datapath see the lane down two core cycles after the assertion and only at a core edge, and the write side leaves reset only after the read side has been cleared. A writer stops at full and sets a sticky overflow flag. A lane that is down or any overflow drops ``dec_valid``, flushes the buffers and returns the link to training. While it waits for a stopped lane, the sequencer flushes the running lanes whenever they overflow, so the link cannot stall in REQ_PAM2.
     - ``test=lane_resets,lane_stop,capture_lane_reset,correlate_restart`` (each lane reset alone in data mode, lane 2's clock stopped for 1 us, and lane 1 reset in the middle of the first and of the verify capture, each checking that no late word reaches the east port and that the link returns to data mode aligned), ``tests/buffers/run.sh`` (resets in mid-traffic, lane resets at 24 offsets in the core cycle with ``down`` checked at the second core edge and every read-side output changing only at core edges, stopped lane clock), the ``overflow`` case of the two deskew runs with 16 and 18 symbols of withholding (the unwithheld lane's clock stopped short of the down time, so only the most-withheld buffer overflows), and the stopped-lane case of ``sequencer_tb``
   * - R6
     - A core reset during a read gave ``reg_ack`` with cleared data while the core was in reset. A register reset after the core had written a register dropped a request whose write had already taken effect.
     - medium
     - The register side sees the core's reset state through its own synchronizer and never acknowledges while it sees the core in reset. It withdraws a request during a core reset and raises it again afterwards. Its reset synchronizer holds a core reset of any length from the assertion until the second ``clk_reg`` edge after the core leaves reset. No transfer starts while it holds the reset or while the synchronized state still shows the core in reset, so the core never takes a request that is then withdrawn and raised a second time. The outcome of a reset of either side at every phase of a read and a write is specified in the chapter Interface under Resets.
     - ``test=core_reset_phases,register_reset_phases,core_reset,core_reset_message,stopped_resets`` (each reset at each phase of a read and a write, an access in the first cycle after each reset ends, a core reset in data mode and in the middle of a message, and core and lane resets with the lane clocks stopped), and ``tests/regs/run.sh`` (the register bench, with the first start after each reset checked against Timing, and the bridge bench, with core resets of 1.0 to 22.5 ns, the shorter ones ending just before a ``clk_reg`` edge with no ``clk_core`` edge inside, each checked for one access and one ``reg_ack`` per transfer, no start while the core is in reset and the first start at the 5th to 7th edge after the rise)
   * - R7
     - Sizing the outline before scan replacement missed 14.5 um2 a flop, 72,600 um2 for 5,000 flops, and the placed design would have sat near 56%.
     - medium
     - Utilization counts the cell area after scan replacement, and the floorplan script derives the outline from the measured area of each run. The plan's die of about 2,030 x 1,353 um became 2,234.40 x 1,489.32 um at 53.0% in run ci1, because the design is larger than planned.
     - ``scripts/check_floorplan.tcl`` on the placed design (run ci1: no rule failed, and every planted fault was reported)
   * - R8
     - The clock budget assumed 2.4 mm of routing, but ``bc_`` registers in the northeast corner were 3.1 mm from the southwest pin. That costs about 0.35 ns more at the slow corner and leaves about 0.1 ns of the 2.7 ns budget.
     - medium
     - The ``bc_`` pins and the tap transfer moved to a channel at the centre of the north edge. The core clock runs on a buffered trunk to the centre of its sinks. The latest registers turned out to lie south of the centre behind clock gates, so no blockage was placed in the northeast corner. Each clock gate is moved to the centre of its sinks before the tree is built.
     - ``scripts/clock_latency.tcl`` at both corners on the trial tree (run r3: 2.531 ns and 0.331 ns of skew at the slow corner, run r7 after setup and hold repair: 2.503 ns and 0.333 ns; run r2 had missed with 2.861 ns). On the routed tree of run route3, with extracted wires: 2.597 ns and 0.522 ns of skew at the slow corner.
   * - S1
     - With P = 33, a lane 17 symbols late wraps to -16 and is withheld 16 strobes, which puts it 33 symbols late. The second capture still matches because the frame repeats every 33 symbols, and every ``dec_valid`` word mixes symbols sent 33 apart.
     - high
     - The minimum frame period is 41, so every offset from -20 to +20 is distinct after wrapping, and a write to ``FRAME_PERIOD`` is saturated into 41 to 496. Short frames are nearly constant after the all-ones seed, so training at P = 41 to 47 needs ``BLIND_LEN`` of at least 4096, its reset value.
     - offsets of 16 to 20 in both directions at P = 41 in ``sequencer_tb`` and ``correlator_tb`` of ``tests/training/run.sh``, ``test=deskew`` and ``test=deskew,data_request`` at P = 41 with line skews of about 18 symbols (the top-level bench does not reach 20), and ``tests/regs/run.sh`` for the saturation
   * - S2
     - After a lane reset or an overflow in data mode the link returned to training, but the far end kept sending precoded data. No PAM-2 frames came, the correlator found no frame start, and training restarted without end.
     - high
     - Every attempt opens with a ``TRAIN_REQ`` (PAM-2, or PAM-16 in a fallback attempt) that the far end must acknowledge, resent on NACK or time-out, and the link waits in REQ_PAM2 until the ACK. A message in progress is finished first. The bench far end changes its transmit mode only on a received request.
     - ``test=sequence_wrap,lane_reset_training`` (lane resets in TRAIN and in TAPS with the ACK held for 1,000 cycles, and 255 lost retrain requests that wrap the sequence number), ``test=lane_resets,lane_stop,capture_lane_reset,correlate_restart``, ``test=protocol,fallback,stale_ack,marked_lane,watch_timeout``, and the Murphi runs ``silent_retrain`` and ``duplicate_by_sequence`` of ``model/run.sh``
   * - S3
     - The symbol at which the far end starts precoding and the receiver stops its DFE was undefined. A lane precoded while its DFE was still on had its ISI removed twice, and an ACK arriving 50 symbols before the first precoded symbol let 50 wrong words out with ``dec_valid`` high.
     - high
     - After all four tap messages are acknowledged, the block sends ``DATA_REQ``. The far end sends one marked frame at its next frame start and precodes from the frame start after it, with the levels of the marked frame as the precoder's history. At that symbol every lane turns DFE feedback off and slices modulo 32, and ``dec_valid`` is enabled. The receiver watches for the marked frame from the cycle in which ``DATA_REQ`` is sent, and a later failure of that message does not end data mode.
     - every bench run that reaches data mode (the first ``dec_valid`` word must be the first precoded symbol), ``test=deskew,data_request`` at P = 41 (ACK delayed by two frame periods, and both ACKs lost after the switch), the ``marked_lane`` and ``watch_timeout`` cases of the protocol run (a marked frame with one lane left normal, and a far end that acknowledges but never marks, must both return the link to training), and the Murphi runs ``per_lane_switch`` and ``watch_after_ack``
   * - S4
     - The LMS updates cancel the detector's error at any phase that the FFE can correct, so no phase is preferred. A small constant detector offset could walk the phase and the rotator without limit until the main cursor left the FFE, which takes longer than any bench run.
     - medium
     - The pre-cursor tap c-1 has no register. It is ``FFE_INIT`` [31:16] during all adaptation, so only timing recovery can remove the first pre-cursor.
     - ``python3 -m tte_model.precursor`` in ``model/`` over 40,000 symbols with a detector offset of +/-24, and ``tests/lane/run.sh``. The top-level bench does not check c-1.

Status
======

Every bench run, unit bench and simulation named in the tables passes on the RTL of commit 737188d, the RTL of release 1.2, which has not changed since. The bench runs, the unit benches and the lane-clock and four-state simulations run in CI. Run clean5 built the routed database of release 1.2 with the flow of commit 7ecb8f2, and its sign-off run signoff15 passed every check of the sign-off command, the bench, the gate-level runs, equivalence, the RTL match, timing and every layout check among them (SIGNOFF PASS, 29 checks). Run clean6 laid out the same RTL again as release 1.3, with clock legs that keep the SRAM clocks within the core skew target, and its sign-off run signoff17 passed in the same way. The Murphi runs were last made on commit fa42d48. The model has no check field: a response that fails the check is dropped, which the model's rule for a lost response covers.

Sign-off's mutants check on the bench of release 1.2 catches 28 of the 30 mutants of the all-modules draw, with mutants 11 and 27 surviving, in the CI runs on commits 819c148 and 0fe4b5e. In the control draw the run on 819c148 caught 19 of 20, with mutant 105 surviving; the run on 0fe4b5e, whose RTL and top-level bench are the same, set mutant 105 aside by the command's rule for changes of unused reads only and caught 20 of 20. Sign-off run signoff15 on the database of release 1.2 (commit 620ea4d, the same RTL and bench) caught 28 of 30 with the same survivors and, with mutant 105 set aside and redrawn, 20 of 20 in the control draw. The draw follows the RTL, so the numbers differ from those of release 1.1, where the same two mutants of the all-modules draw were 12 and 26.

Survivor 11 inverts bit 3 of the value that the sequencer loads into ``latest`` in CORRELATE, so that the bit toggles in every cycle of the state. The pass clears ``latest`` in the cycle in which it takes the correlator's ``done``, and it reads ``latest`` only in every second cycle after that, when ``half`` is 1, first for the lane comparison and then for the withhold counts and the range check. In exactly those cycles the bit has toggled back to its true value, and a return to training leaves CORRELATE without another read. By this argument no input reaches a read of the altered value. It has not been proved, since sign-off's proof does not settle the mutant in its time.

Survivor 27 inverts lane 1's ``capture_done``. The sequencer then takes lane 1's capture as finished from the second cycle of CAPTURE and leaves the state on the done pulses of lanes 0, 2 and 3. Every window takes the symbols of one common strobe from the same marked pop, so the four pulses come in the same cycle. A lane reset reaches the windows only through its synchronized copy, which stops the common strobe of all four lanes at one core edge and returns the link to training, and the buffer flush of that return cancels every capture that is still armed or running. No window therefore ends short of the others, and no ``capture_done`` comes later than the cycle after the flush, long before the next arm. By this argument no input makes the mutant visible at the ports; it has not been proved.

Survivor 105 holds the condition ``host_pipe == 2'b00`` of the tap transfer's ``host_issue`` at 1, so a host read of the message memory is issued again in each cycle while one is in flight and the request is held, and ``host_ack`` stays high for three cycles instead of one. The register side clears ``message_req`` at the first acknowledge, and the next memory request reaches the core only after a round trip through the bridge's synchronizers on ``clk_reg``, many core cycles later, so the late acknowledges meet no request and the repeated reads return the same word. By this argument no port shows the mutant. The unit bench of the tap transfer catches it: its host case requires one single-cycle acknowledge for each held request, and ``tests/tap_transfer/run.sh`` runs that case on a copy of the RTL with this change, which must fail.

Two cases were added to the lane reset run for survivors 11 and 27. ``capture_lane_reset`` resets lane 1 for 1 us in the middle of the first and then of the verify capture, and ``correlate_restart`` restarts the link during CORRELATE. Each checks that the return counts no training failure and clears ``DESKEW``, that the next attempt opens with a ``TRAIN_REQ`` for PAM-2 and finds withhold counts that match its frame starts, and that the link reaches data mode aligned. Both cases fail on a copy of the sequencer that counts a lane error as a failure and keeps the withhold counts on a return, and on a copy that starts every return as a fallback attempt. Both pass with either survivor in place.

Open items
----------

R8 is met on the routed trees of runs clean5 and clean6 (2.341 and 2.331 ns against 2.7 ns). For S1 the top-level bench reaches line skews of about 18 symbols, so the deskew of offsets up to 20 at P = 41 is covered only by the sequencer and correlator unit benches. Training at P = 41 to 47 depends on ``BLIND_LEN`` being at least 4096, which the register does not enforce.

The repeat of a short lane reset on the write side (chapter Elastic buffers, deskew and training windows, Resets) must reach ``u_wr_sync`` within a core cycle of the fall of ``read_ready``. The path runs from ``read_ready`` through the asynchronous clear of the write side, whose arcs static timing does not follow, so its delay is not timed. At the slow corner it is a few cells and one lane-local net, about 3 ns by estimate, against 8 ns.

The sign-off command's bench builds the RTL without the design's assertions (``loop_latency``, ``loop_limit`` and the others), so only the unit benches and the lane-clock simulation, which compile them, check them.

The database is not rebuilt bit for bit in every run. The scan stitching removes the old scan buffers in the order of a sort of OpenROAD object handles, which are memory addresses, so the order of the database's objects, and the results of every later stage, can change from run to run. Of release 1.1, runs clean1 and clean2 built the same routed database and run clean3 built a different one from the same commit, from scan stitching on; it passed every check of the sign-off command except the record check (14,742 excepted endpoints against 14,744 recorded). Of release 1.2, runs clean4 and clean5 gave the same slack at the start of every ECO round that both ran. The flow keeps the sort.

Release 1.2
===========

Release 1.2 adds a check field to back-channel responses (chapter Back channel, Response check). It changes the architecture, so its plan was reviewed in the same way before the change was made, by a reader who had only the requirements and the plan. That review gave E1 to E4, for a change planned as an ECO on the routed database of release 1.1. Release 1.2 is laid out from its sources instead, and the ECO's scripts run at commit 826c6d4. Release 1.2 also carries a fix of the window capture (chapter Elastic buffers, deskew and training windows, under Training windows), which closes E5 and E6. The fix column gives the design of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Synthesis gates every group of eight or more flops that share an enable, and the sequence number, ``ok`` and the back-channel counters are clocked through such gates. A cone copy that stops at D pins leaves the gate enables on the old logic. A NACK with bit 28 flipped then fails the check at the D pins while the gate still opens on the old ACK match, so the sequence number moves without ``done``, the resend reads the wrong message slot with a good CRC, nothing is counted, and equivalence fails. A new counter behind a gate of its own would also change the frozen clock tree, whose core skew of 0.520 ns lies 0.08 ns inside its limit.
     - high
     - Release 1.2 is synthesised and laid out from its sources, so every gate's enable is built from the RTL with the rest of the logic.
     - bench case ``nack_bit28`` in the top-level bench and in the unit bench of the tap transfer, and sign-off's equivalence and RTL checks on the database of release 1.2
   * - E2
     - The plan first made ``MSG_CONTROL`` [24] an enable of the check with reset value 1. Bits [31:24] are reserved in release 1.1, so software of release 1.1 writes 0 there (0x00231388, for example) and turns the check off without notice, and the reset value of the register changes.
     - medium
     - Bit 24 is check_disable with reset value 0. The reset value stays 0x002307D0, and a write in the layout of release 1.1 keeps the check on.
     - bench case ``check_layout`` of the collisions run (a write of a release 1.1 value leaves the check on, and bit 24 reads back)
   * - E3
     - Release 1.1 registers only bits [31:12] of a response at the port. The plan took bits [11:0] as registered already and counted 9 new flops. The 12 pins gain a load and setup and hold arcs that the chip top has never timed, and a top that ties them off, as release 1.1 allowed, fails every response.
     - medium
     - The check is made on the word at the port and its result registered in one flop, ``rx_field_ok``, beside the response register (chapter Back channel, Implementation). The sign-off configuration no longer allows ``bc_rx_data[11:0]`` to be unread. The 12 port flops of the plan, tried first, put the check logic ahead of the response match, which then missed setup (run eco1b). New views go with the release, and the chapter Integration notes states that the top must drive the 12 pins and that all 32 inputs now see the check logic.
     - sign-off's structure check, which finds no unread input, the model check on the views of release 1.2, and the top-level bench, whose far end sends the check field
   * - E4
     - The check is affine in the payload, so an initial value other than zero does not by itself reject the format of release 1.1. With the standard polynomial 0x80F and the initial value 0xFFF, the release 1.1 words 0x80403000 and 0x82C12000 carry a correct check of zero. With 0x80F every initial value lets some release 1.1 word pass.
     - low
     - The polynomial 0x391 and the initial value 0xFFF, chosen together. The minimum distance is 6, and none of the 6,144 valid words of release 1.1 passes.
     - the response-code script over all 2^20 payloads (``make check-response-code``, and ``make check-response-code-faults`` with 0x80F among the weak codes), and bench case ``old_format`` of the protocol run (a far end of the release 1.1 format is refused on every response)
   * - E5
     - A capture cut short by a lane reset ran on in its windows, and its late ``capture_done`` could end the next capture early. At P = 48, the least frame period at which ``BLIND_LEN`` may be below 4096, with ``BLIND_LEN``, ``TRAIN_LEN`` and ``SETTLE`` at 0, a far end that answers 5 cycles after a message and lanes at +200, -200, 0 and +100 ppm, lane 1 was reset 523 core cycles (418 pops) after a capture was armed. The next attempt armed its capture 150 cycles (99 pops) after the cut. The cut capture's done pulses came in that arm cycle (windows 0, 2 and 3) and one cycle later (window 1), and the sequencer entered CORRELATE 3 cycles after the arm instead of after 512 pops. From a cut to the next arm there are about BLIND_LEN + TRAIN_LEN + SETTLE + 100 pops, with no BLIND_LEN in a fallback attempt. The 100 pops cover the flush, two back-channel exchanges, two snapshot stores and the re-centring. The hazard needs fewer pops than the rest of the cut capture, which is at most 512. The reset values (4096 + 4096 + 64) exclude it, and short lengths allow it from P = 48 on, or at any P in a fallback attempt.
     - medium
     - The sequencer's buffer flush, which pulses at every return to training, drives ``capture_cancel`` of every window and cancels a capture that is armed or running. A capture never meets a flush in normal operation. A host window read after a cut capture returns the partly written window.
     - bench case ``capture_cut`` of the lane reset run (the settings above, with lane 1 reset 540 to 579 core cycles after the ACK of the PAM-16 ``TRAIN_REQ``), and case ``cancel`` of the window bench in ``tests/buffers/run.sh``
   * - E6
     - A return to training that took effect in the cycle that armed a capture, with no pop in that cycle, left all four windows armed with no marked pop to come. A lane reset, a ``CONTROL.restart`` write or a clear of ``CONTROL.enable`` could cause it at any settings. Every host window read then waited for the next capture, and without end while the link was disabled. The read held the register port and broke the specification's wait bound of (P + 532) symbol periods for a window read.
     - high
     - The cancel of E5 also ends an armed capture, so no window stays armed after a return.
     - bench case ``arm_reset`` of the lane reset run (the settings of E5, lane 1 reset 32 to 47 core cycles after the PAM-16 ACK, then the link disabled and a read of one window required within 400 ``clk_reg`` cycles), and case ``cancel`` of the window bench

The review also corrected two estimates of the plan. The check adds an XOR tree and a 12-input compare of about 2 ns at the slow corner ahead of the match. The tap transfer's logic, beside which the new cells go, lies near the die centre and not at the north edge.

The response-code script passes on the specified code and fails on both weak codes at commit 8ed89ef. The bench cases ``nack_bit28``, ``old_format``, ``check_disabled``, ``check_layout`` and ``check_reset`` pass on the patched RTL and, except ``check_disabled``, fail on the RTL of release 1.1. The equivalence proof of the patched database before routing and the frozen check, with the added registers among its exceptions, passed in runs eco1 (21 registers) and eco1c (10 registers, the check registered at the port). The model and abstract checks of the views of release 1.2 passed in runs clean4 and clean5.

At commit 1842478 the bench cases ``capture_cut`` and ``arm_reset`` and the window bench's ``cancel`` fail on the RTL of release 1.1 and pass on the patched RTL of release 1.2. On release 1.1 ``capture_cut`` first hits with the cut 565 cycles after the ACK, and ``arm_reset`` stops with no ``reg_ack`` within 400 ``clk_reg`` cycles for the read of 0x807. ``scripts/eco1_frozen_cases.sh``, which requires these failures on release 1.1, runs with the ECO's scripts at commit 826c6d4 and is not part of the build or CI.
