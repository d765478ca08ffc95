============
Back channel
============

The back channel carries requests from the receiver to the far-end transmitter and brings back one answer for each. The tap transfer (``tte_tap_transfer``) builds every message in the message memory, sends it word by word on ``bc_tx`` and waits for the matching response on ``bc_rx``. One message is outstanding at a time. A message is resent from the memory after a NACK or a time-out, and it fails when its resends are used up. The CRC is computed by ``tte_crc16`` while the message is written, and every response carries a check field of its own that the unit verifies before it takes the response. The sequencer decides which message is sent and when, and it is the only user of the ``send`` input. The unit runs on ``clk_core`` and is reset by the core reset.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``send``
     - in
     - 1
     - One-cycle request to build and send a message. It is taken only while ``busy`` is low and ignored otherwise.
   * - ``msg_type``, ``msg_lane``, ``msg_arg``
     - in
     - 4, 2, 8
     - Type, lane and argument of the header, sampled with ``send``.
   * - ``taps_q``
     - in
     - 64
     - Quantized DFE taps of the lane, q1 in [63:56] to q8 in [7:0], sampled with ``send`` and used for ``TAPS`` only.
   * - ``busy``
     - out
     - 1
     - High from the cycle after ``send`` until the cycle in which ``done`` is high.
   * - ``done``, ``ok``
     - out
     - 1, 1
     - ``done`` is a one-cycle pulse at the end of a message. ``ok`` is 1 for an ACK and 0 when the resends were used up, and it holds until the next ``done``.
   * - ``timeout``, ``max_retry``
     - in
     - 16, 4
     - ``MSG_CONTROL`` fields. They are read while a message runs, so a change acts on the next decision.
   * - ``check_disable``
     - in
     - 1
     - ``MSG_CONTROL`` [24]. With 1 the check field of a response is ignored.
   * - ``bc_tx_data``, ``bc_tx_valid``, ``bc_tx_ready``
     - out, out, in
     - 32, 1, 1
     - Messages to the far end.
   * - ``bc_rx_data``, ``bc_rx_valid``, ``bc_rx_ready``
     - in, in, out
     - 32, 1, 1
     - Responses from the far end.
   * - ``msg_status``
     - out
     - 32
     - Saturating counters, shown as ``MSG_STATUS``.
   * - ``check_failures``
     - out
     - 8
     - Saturating count of responses that failed the check, shown as ``MSG_CHECK``.
   * - ``host_req``, ``host_addr``, ``host_ack``, ``host_rdata``
     - in, in, out, out
     - 1, 8, 1, 32
     - Host read of the message memory. The request is held until ``host_ack``, which is high for one cycle with the data.

Messages
========

The header, payload, CRC and response words, and the sequence numbers, are specified in the chapter Interface under Back channel. The unit writes the payload-length field as 2 for ``TAPS`` and 0 for the other types. The CRC-16/CCITT-FALSE check value of the ASCII string ``123456789`` is 0x29B1.

The reference model ``model/tte_model/crc16.py`` computes the CRC and complete messages. It writes the vectors ``tests/cases/crc16_words.txt`` (CRC over 1 to 3 words) and ``tests/cases/crc16_messages.txt`` (messages of every type), which the unit testbench reads.

The sequence number moves on at the end of every message, whether it was acknowledged or failed, so a resend carries the same number and the same words as the first copy.

Stop and wait
=============

Normal operation
----------------

The ``send`` cycle is cycle 0. In cycles 1 to 4 the unit writes the header, the two payload words (zero for a message without payload) and the CRC word into the message memory, and the CRC is taken over the header and the real payload words as they are written. It then reads each word that belongs on the wire and loads it into the ``bc_tx_data`` register two cycles after the read. The header is offered in cycle 8, and every further word is offered four cycles after the previous one has moved. With ``bc_tx_ready`` high, the CRC word of a 2-word message moves at the end of cycle 12 and that of a 4-word message at the end of cycle 20.

A response is registered at the port and checked and compared in the cycle after it moves. It matches the message when its check field is correct, the code is 8 or 9, and its lane, sequence number and type are those of the message. A matching ACK ends the message: ``done`` is high in the second cycle after the ACK moved, with ``ok`` set.

Resend, time-out and failure
----------------------------

A matching NACK, or no matching response in time, makes the unit send the message again from the memory. The copy times out ``timeout`` + 1 cycles after its CRC word moved, and the resend then takes the read pipeline of the memory like a first copy. The port timing of a resend is given in the chapter Interface under Responses from the far end. With a timeout of 0 no response is in time and every copy times out.

After ``max_retry`` resends, the next NACK or time-out ends the message with ``done`` and ``ok`` low, so a message is sent at most ``max_retry`` + 1 times. The sequencer counts this as a training failure.

A copy that has started is always sent to its CRC word. A matching ACK that arrives while a copy is being built or sent answers an earlier copy. It completes the message once the copy's CRC word has moved. A matching NACK in that phase is counted but starts no further resend, because the copy being sent already is the resend.

Dropped responses
-----------------

A response that does not match the outstanding message, a response with a code other than 8 or 9, a response whose check field is wrong, and a response that arrives with no message outstanding are dropped and counted in ``MSG_STATUS`` [31:24]. A response whose check field is wrong is also counted in ``MSG_CHECK``, in whatever state the unit is. Both counters saturate at 255 on their own. A dropped response leaves the time-out running, so the copy is resent when no matching response follows in time. The counters are listed in the chapter Interface under Register map.

Stale responses
---------------

A response to an earlier message is dropped as long as its sequence number differs from the current one. Because the links deliver in order, a response that is still in flight when a new message starts can only belong to a message that failed, or to an extra copy of one that was acknowledged early. Such a response is taken for the current message only after every message in between has failed, 255 of them in a row, while it stays in flight. Each failed message lasts at least (``max_retry`` + 1) x (``timeout`` + 2) core cycles, so the response would have to be late by 255 times that (16.3 ms with the reset values). The time-out must be set above the round trip of a message and its response, so that a time-out always means a loss and no response is late at all. The sequence number is the second line of defence.

Resets
------

A core reset clears the unit at once. ``bc_tx_valid`` falls even in the middle of a message, the counters clear, and the next message after the reset carries sequence number 0. A ``send`` in the first cycle after the reset is taken. ``bc_rx_ready`` is a register that is cleared by the reset and set at the end of the first core cycle after it, so that the north output is driven from a flop and not from the reset tree. Its timing at the port is given in the chapter Interface under Resets.

Response check
==============

The far end computes the check field of every response over its bits [31:12], and the unit computes it again over the registered bits and compares the two. The definition and an example are given in the chapter Interface under Responses from the far end. The check and the compare are made in the same cycle as the match of code, lane, sequence number and type, so the check adds no cycle and ``done`` still comes two cycles after the ACK moved. A response that fails the check matches nothing. It is dropped, and the copy times out and is resent as after a lost response.

Choice of the code
------------------

The polynomial and the initial value are chosen together for two properties:

* Any two valid response words differ in at least 4 bits, so no error of up to three bits turns one response into another.
* No valid response word of release 1.1 passes the check. These are the 6,144 words with code 8 or 9, lane 0 to 3, sequence number 0 to 255, type 1 to 3 and zeros in [11:0].

Both are shown by enumerating all 2^20 payloads. The check is affine in the payload. It is the XOR of a term set by the initial value alone and a linear function of the payload, the check that the payload gives with initial value 0. The difference of two response words is therefore the word that the difference of their payloads gives with initial value 0, and the minimum distance is the least weight of such a word over the nonzero payloads. A release 1.1 word passes when its check is zero, which is when the linear part for its payload equals the term of the initial value.

With the polynomial 0x391 and the initial value 0xFFF the minimum distance is 6, so every error of up to five bits is detected, and no release 1.1 word passes. Under 0x391 the linear part takes 1,024 values over the 6,144 payloads of release 1.1, which leaves 3,072 initial values that reject every such word, 0xFFF among them. The standard CRC-12 polynomial 0x80F reaches distance 4, but its linear part takes all 4,096 values over those payloads, so some release 1.1 word passes with every initial value. With 0xFFF these are 0x80403000 and 0x82C12000.

Response-code check
-------------------

``model/tte_model/response_check.py`` computes the check of every payload with NumPy, building the table from the serial CRC of each single payload bit, and compares 4,119 payloads of the table with the serial CRC. It prints the example, the minimum distance and the number of release 1.1 words that pass. It exits with 1 when the distance is below 4, when a release 1.1 word passes, when the table differs from the serial CRC, or when the specified code gives another example word than 0x80001767. The options ``--poly`` and ``--init`` choose another code. A run takes about one second.

``make check-response-code`` runs the script on the specified code. ``make check-response-code-faults`` runs ``model/tte_model/response_check_faults.py`` on the weak codes of ``tests/cases/response_check_faults.txt``. It passes only when the specified code passes, the polynomial 0x009 fails on its distance, and 0x80F fails on release 1.1 words and names 0x80403000 and 0x82C12000. A run that does not end within 60 s counts as failed.

The results below are those of both targets at commit 8ed89ef, with the initial value 0xFFF throughout. In the specified code every word has 487 others at distance 6.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - Polynomial
     - Minimum distance
     - Release 1.1 words passing
     - Result
   * - 0x391
     - 6
     - 0 of 6,144
     - pass, example word 0x80001767
   * - 0x009
     - 3
     - 0
     - fail on the distance
   * - 0x80F
     - 4
     - 2 (0x80403000, 0x82C12000)
     - fail on release 1.1 words

Message memory
==============

The message memory (``u_sram``, a ``tte_sram_1p256x32`` with the 256 x 32 single-port macro) keeps the last 64 messages. The message with sequence number s occupies words 4 (s mod 64) to 4 (s mod 64) + 3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 4 (s mod 64)
     - header
   * - 4 (s mod 64) + 1
     - payload word 0, or 0 for a message without payload
   * - 4 (s mod 64) + 2
     - payload word 1, or 0
   * - 4 (s mod 64) + 3
     - CRC word

The host reads the memory at register addresses 0x200 to 0x2FF. The function has priority, and a host read takes any cycle in which the function does not use the memory. ``host_ack`` follows the read by two cycles. The function uses the memory in the four build cycles and in one read cycle for each word sent, and the longest run is the four build writes followed by the first read. The longest wait that follows is given in the chapter Interface under Waits and collisions. A read of the slot that is being built returns the old or the new word.

Far end
=======

The block depends on the far end behaving as the chapter Interface specifies under Far end, and the testbench's far-end model follows that table. The duplicate rule needs care. A far end that compares only the sequence number, or the type, lane and sequence number, takes a new request for a resend after 255 failed messages and ignores it. For example, a ``TRAIN_REQ`` for PAM-16 training is accepted but its ACKs are lost, and the link is then down for 255 retrain requests. The next ``TRAIN_REQ`` for PAM-2 training has the same type, lane and number, so such a far end stays in PAM-16 training while the receiver runs BLIND. The far end must therefore compare the whole message, word for word, with the last one it accepted.

Use by the sequencer
====================

Every attempt at training opens with a ``TRAIN_REQ`` that the far end acknowledges (chapter Design review, finding S2). A return to training therefore brings the far end out of data mode or PAM-16 training before BLIND. A message in progress is never cut. After a return to training the sequencer waits for ``done`` of that message and then sends the ``TRAIN_REQ`` with the next sequence number.

The switch to data mode has one point for all four lanes, and only ``DATA_REQ`` starts it (chapter Design review, finding S3). The far end can send its marked frame before its ACK reaches the block, so the receiver watches for the marked frame from the cycle in which ``DATA_REQ`` is sent and not from its ACK. It switches at the frame start after the marked frame, also while the message is still outstanding. A marked frame shows that the far end has taken ``DATA_REQ``, so a later failure of that message does not return the link to training. The chapter Training gives the cycle-level rules.

Protocol model
==============

The protocol was model-checked in Murphi before the RTL was written. ``model/tap_transfer.m`` describes the sender with its stop-and-wait rules, the sequencer's phases as far as they send messages or watch frames, the far end, and one link in each direction. ``model/run.sh`` (``make model``) builds it with rumur and runs the checks below. It fails on any error and on a run that does not finish within its time limit.

The model is taken at the smallest size at which messages collide: two lanes, a sequence number of one bit, one resend, and two messages in flight in each direction. Each link keeps order and may delay or lose a word. A message to the far end may also be corrupted, so that the far end sees a bad CRC. A time-out may happen whenever the block waits, because the copy or its answer is then either lost or late. Every new message marks everything still in flight as stale, and a bound (``LIFETIME``) states how many failed messages a word in flight may outlive. Frame starts happen at any time and are seen by the far end and the receiver together. A training phase may end and a return to training may start at any time, and an attempt may open as a fallback.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - Check
   * - delivery
     - When the block takes an ACK, the far end holds what the message asked for (training mode, taps of that lane, data request).
   * - order
     - The far end never takes a stale message after a copy of the current one.
   * - stale response
     - The block never takes a stale response for the current message.
   * - expected messages
     - The far end gets ``TAPS`` and ``DATA_REQ`` only in PAM-16 training.
   * - training phase
     - In BLIND the far end has been asked for PAM-2 training, in TRAIN and TAPS for PAM-16 training, and in WATCH for data.
   * - switch point
     - All lanes of the far end are always in the same kind of frame. While watching, the receiver sees only PAM-16 frames or the marked frame, and at its switch point the far end sends precoded data. In data mode the far end has taken ``DATA_REQ``, holds the taps of every lane that the block sent, and keeps sending precoded data.
   * - deadlock
     - From every state, data mode can be reached (liveness), and no state is stuck.

The model leaves out reordering on a link, the word-level framing of a message (including a message cut by a core reset), cycle timing, the counters and the message memory. These are covered by the unit testbench. The model has no corrupted response either. A response with up to five bit errors fails its check and is dropped, so it is a lost response, which the model's links already produce. Release 1.1 had no check field, and the model then rested on the assumption that a response arrives intact or not at all. The model did not change with the check field.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - Configuration
     - Result
   * - ``tap_transfer``
     - as specified, 1-bit numbers, LIFETIME 0
     - no error, 156,014 states, 2 s
   * - ``wrap_2bit``
     - 2-bit numbers, LIFETIME 2, without the liveness property
     - no error, 7,888,756 states, 10 s
   * - ``stale_1bit``
     - LIFETIME 1
     - stale response taken
   * - ``stale_2bit``
     - 2-bit numbers, LIFETIME 3
     - stale response taken
   * - ``duplicate_by_sequence``
     - far end recognises duplicates by type, lane and number
     - ACKed request not held by the far end
   * - ``watch_after_ack``
     - receiver watches only after the ACK of ``DATA_REQ``
     - unexpected frame while watching
   * - ``silent_retrain``
     - return to training without ``TRAIN_REQ``
     - far end does not follow the training phase
   * - ``per_lane_switch``
     - far end switches a lane when its taps arrive
     - lanes switch at different frames

The last six runs are the rules that were rejected, and each must reproduce its counterexample. The two runs with sequence numbers of one and two bits show that a stale response is taken exactly when it can outlive 2^W - 1 failed messages, where W is the width of the number. For the 8-bit field this is the limit of 255 given under Stale responses. The whole script takes about 50 s.

The counterexamples are short. In ``stale_1bit`` the first ``TRAIN_REQ`` times out while its first copy is only slow, so a second copy follows, and the first copy's ACK completes the message. The ``TRAIN_REQ`` for PAM-16 training then fails, and the retrain request wraps to the first number. The far end now takes the old second copy and answers with that number, which the block takes for the new message while the PAM-16 request is still queued behind it. In ``duplicate_by_sequence`` the ACK of the first ``TRAIN_REQ`` is lost, the PAM-16 request fails on corrupted copies, and the fallback request that wraps to the first number is ignored as a duplicate. In ``watch_after_ack`` the far end's marked frame passes before its ACK arrives, so the receiver next sees precoded data. In ``silent_retrain`` a lane goes down in TRAIN, and the receiver enters BLIND while the far end stays in PAM-16 training. In ``per_lane_switch`` lane 0 sends its marked frame while lane 1 still sends training frames.

Unit testbench
==============

``tests/tap_transfer/run.sh`` builds ``tests/tap_transfer/tap_transfer_tb.sv`` with Verilator (``--binary --timing``) together with the SRAM wrapper and the kit's functional model of the macro, and runs every test. It then builds the bench against a copy of the RTL that ignores the sequence number of a response and fails unless some test catches it. The bench's far end checks every copy word for word against the expected message, answers with a chosen delay, ACK, NACK, silence or a corrupted word, and holds each response until it moves. ``bc_tx_ready`` follows a random pattern, and a check at every cycle requires ``bc_tx_valid`` and ``bc_tx_data`` to hold until a word moves.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Content
   * - ``ack``
     - ``tte_crc16`` against the word vectors, the cycle of the CRC word (12 and 20) and of ``done`` (2 after the ACK), every message type with its memory slot read back, counters zero
   * - ``vectors``
     - the DUT's words against the generated message vectors
   * - ``nack``
     - resends after NACK, failure after max_retry NACKs, counters
   * - ``crc_error``
     - far end sees a bad CRC: NACK and resend, and a damaged header whose NACK matches nothing, so the copy times out
   * - ``timeout``
     - resend timing (``timeout`` + 5), a response exactly ``timeout`` cycles after the CRC word in time, one cycle later completing the message during the resend
   * - ``retry_exhaustion``
     - max_retry 0 to 3 without answers, mixed NACK and silence, all counters saturating at 255
   * - ``stale``
     - responses with the previous number, another lane, another type, a bad code and with no message outstanding dropped and counted, saturation of the drop counter
   * - ``unexpected``
     - matching NACK and ACK while a copy is held back by ``bc_tx_ready``
   * - ``backpressure``
     - 40 random messages with random ready, delays and answers
   * - ``host``
     - host reads during building and sending, data checked, longest wait exactly 7 cycles
   * - ``reset``
     - core reset in the middle of a copy, then ``send``, a host read and a response in the first cycle after it
   * - ``wrap``
     - a stale ACK dropped while the numbers differ, and taken 256 messages later (the stale-response limit)

All twelve tests pass, and the copy without the sequence check fails ``stale`` and ``wrap``.

Known limits
============

In release 1.1 a response carries no check field, and a single bit error in bit 28 turns a NACK into an ACK. The block then counts a rejected ``TAPS`` message as delivered, and that lane runs with the far end's previous precoder taps with no error reported. The check field of release 1.2 closes this. A response with up to five bit errors always fails the check and is dropped, so it is treated as a lost response. The copy times out and is resent, and ``MSG_CHECK`` counts the event. Six or more bit errors are detected with a probability of about 1 - 2^-12, and a corrupted word that passes the check is taken only if it also matches the outstanding message. With ``MSG_CONTROL.check_disable`` at 1 the weakness of release 1.1 returns.

Implementation
==============

``tte_crc16`` advances its 16-bit register by one 32-bit word per cycle. Each next-state bit is one XOR tree over the 48 bits of the old register and the word. The trees are computed at elaboration by running the 32 serial steps on bit masks, so that no chain of 32 steps is built. ``clear`` starts a new CRC from 0xFFFF, and with ``enable`` in the same cycle the word goes into the new CRC.

The check is a function of bits [31:12] that runs the 20 serial steps of the CRC at elaboration, so synthesis builds a fixed XOR for each check bit. Each check bit is the XOR of 7 to 13 payload bits, inverted where the initial value sets it. With the received bit each compare is an XOR tree of at most 14 inputs, four levels of XOR2, and the 12 results meet in one AND. The check is made on the word at ``bc_rx_data`` and its result is registered in one flop, ``rx_field_ok``, in the same edge that registers bits [31:12] in ``rx_data``, so that it always holds the result for the word in ``rx_data``; its reset value is 0, the result for a word of zeros. ``check_disable`` is ORed after that flop. The response match thus reads two registers and one gate more than in release 1.1. A check made on the registered word, tried first in the ECO, put eight levels of unsized check logic (3.5 ns at the slow corner) ahead of the 4.2 ns of the existing match and missed setup by 1.14 ns (run eco1b).

In release 1.1, synthesised with Yosys (``read_slang``, mapped by ABC to the slow-corner library), the tap transfer with the CRC and the wrapper's read-data register has 1,136 cells, of which 251 are flip-flops. The 64 flip-flops that keep the taps from the ``send`` cycle to the build are the largest item, because ``taps_q`` is only valid in that cycle. In release 1.1 bits [31:12] of a response and ``bc_tx_data`` are registered at the port, so the 4.0 ns budgets of the north ports see one register each and no logic, and bits [11:0] are not read. In release 1.2 the 32 inputs of ``bc_rx_data`` also feed the check logic ahead of ``rx_field_ok`` within their 4.0 ns budget.
