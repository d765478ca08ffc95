=========
Interface
=========

The block ``tte`` has four groups of functional ports and one group for test. The west ports carry four lanes of ADC samples in, each on its own lane clock, and four rotator codes out on the core clock. The east ports deliver four aligned lanes of equalized values and decisions on the core clock. The north ports are the back channel to the far-end transmitter, and the south ports are the register port on the register clock. This chapter states everything that can be observed at these ports and in the register map, and it is the reference for the testbench.

Ports
=====

A port named with N exists once for each lane N = 0 to 3 (``afe_sample2``, ``rst_lane2_n``). Buses are packed vectors with bit 0 as the least significant bit. Every budget is the external delay allowed to the chip, counted from the mean arrival of the clock at the block's port registers. The minimum external delay is 0 ns on every port, and the same budgets hold in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (``func``) and use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.000 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_laneN``
     - in
     - 1
     -
     - lane N clock from the AFE phase rotator, 10 ns +/-200 ppm
   * - ``rst_laneN_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``afe_sampleN``
     - in
     - 8
     - ``clk_laneN``
     - input 4.0 ns, ADC sample (two's complement)
   * - ``afe_rotN``
     - out
     - 6
     - ``clk_core``
     - output 3.2 ns, rotator code
   * - ``dec_value``
     - out
     - 48
     - ``clk_core``
     - output 3.6 ns, lane N at [12N+11:12N]
   * - ``dec_symbol``
     - out
     - 16
     - ``clk_core``
     - output 3.6 ns, lane N at [4N+3:4N]
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - output 3.6 ns
   * - ``bc_tx_data``, ``bc_tx_valid``
     - out
     - 32, 1
     - ``clk_core``
     - output 4.0 ns, messages to the far end
   * - ``bc_tx_ready``
     - in
     - 1
     - ``clk_core``
     - input 4.0 ns
   * - ``bc_rx_data``, ``bc_rx_valid``
     - in
     - 32, 1
     - ``clk_core``
     - input 4.0 ns, responses from the far end
   * - ``bc_rx_ready``
     - out
     - 1
     - ``clk_core``
     - output 4.0 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 20.0 ns
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``clk_reg``
     - input 9.0 ns
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - input 9.0 ns, word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - input 9.0 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - output 9.0 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - output 9.0 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chain's own clock
     - input and output 4.0 ns, bit k belongs to chain k (0 to 10 ``clk_core``, 11 to 14 ``clk_lane0`` to ``clk_lane3``, 15 ``clk_reg``), ``scan_out`` is 0 in the RTL

Every input is driven by ``sg13g2_buf_4`` (clock ports by ``sg13g2_buf_8``) and every output drives 20 fF. The reset ports need no timing relation to any clock, because each domain synchronizes the release itself.

Clocks and modes
================

The six clocks are mutually asynchronous. No output changes except on a rising edge of its own clock or, for an asynchronous reset, when the reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``clk_core``
     - 8.000 ns
     - 40 ns
     - core
   * - ``clk_lane0`` to ``clk_lane3``
     - 10 ns +/-200 ppm
     - 40 ns
     - lane N
   * - ``clk_reg``
     - 20.0 ns
     - 40 ns
     - register

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and every clock port runs at 25 MHz. With ``test_mode`` at 1 every reset port acts on its flops directly, without its synchronizer.

Each reset port is asserted asynchronously. Its domain leaves reset on the second rising edge of the domain's own clock after the port is released, so that clock must run. In this chapter a domain is "in reset" from the assertion of its port until that edge.

West port
=========

Samples
-------

The AFE takes one sample of lane N at every rising edge of ``clk_laneN`` and drives it on ``afe_sampleN`` within 4.0 ns of that edge. The block captures ``afe_sampleN`` at every rising edge of ``clk_laneN``, so the value captured at lane edge k + 1 is the sample taken at lane edge k. Every captured sample is used. There is no valid signal and no back-pressure.

Samples are ignored while lane N or the core is in reset.

Rotator codes
-------------

``afe_rotN`` sets the phase of ``clk_laneN``. Outside a core reset it changes only at a rising edge of ``clk_core``, by +1 or -1 modulo 64. The AFE applies a new code at the first rising edge of ``clk_laneN`` that comes at least 12.0 ns after that ``clk_core`` edge, and the sample taken at that lane edge is the first at the new phase. A step of +1 delays that lane edge, and every later one, by 1/64 UI (156.25 ps at 100 MBd). A step of -1 advances it by the same amount. The code wraps from 63 to 0 and from 0 to 63 with the same step, so the phase is continuous.

The lane datapath takes the step out of its interpolator phase when the first sample at the new code leaves the buffer. It relies on the 12.0 ns latency and on the buffer occupancy set by ``ROTATOR.rot_latency``. An AFE or a testbench model that applies a code at any other lane edge breaks this relation.

Between two steps of one lane lie at least ``ROTATOR.rot_rate`` valid symbols, so the steps are at least ``rot_rate`` + 1 valid symbols apart (33 at the reset value). The code is 0 in and after a core reset and moves only while timing recovery runs, except for the one step back in IDLE that the chapter Training describes under Training sequence.

East port
=========

``dec_valid`` marks one symbol on all four lanes. In that cycle ``dec_value`` and ``dec_symbol`` of every lane carry symbols that the far end sent at the same symbol time, so the lanes are aligned to within the deskew range and the line skew of each pair is removed. Between valid cycles the two buses hold no meaning. The decoder has no back-pressure, and at most one symbol per core cycle is delivered. With every lane clock at 10.0 ns the long-run rate is 100 MSym/s per lane, 400 MSym/s over the four lanes.

``dec_valid`` is high only in data mode (``STATUS.state`` = 13). The first valid cycle after the link enters data mode carries, on every lane, the first symbol of the frame that follows the marked frame, which is the first precoded symbol (see Far end below). Every later valid cycle carries the next symbol in order. No symbol is skipped or repeated while the link stays in data mode.

``dec_symbol`` is the decision index in data mode, reduced modulo 32. With v the 12-bit equalized value of the lane,

   vr = ((v + 256) mod 512) - 256,   ``dec_symbol`` = (vr >>> 5) + 8.

For the transmitted level a (odd, -15 to +15) the correct decision is ``dec_symbol`` = (a + 15) / 2.

``dec_value`` is v itself, a 12-bit two's complement number in units of 1/16 of a level step. It is not reduced. With the far-end precoder described below, the ideal value of symbol n is 16 (a_n - 32 r_n), where r_n is the precoder's modulo term for that symbol.

Back channel
============

Transfers
---------

Both directions use a valid/ready handshake on ``clk_core``. A word moves at a rising edge at which valid and ready are both high. Once ``bc_tx_valid`` is high, it stays high with ``bc_tx_data`` unchanged until the word moves, except when a core reset is asserted. ``bc_rx_ready`` is high whenever the core is out of reset, apart from the first cycle after a core reset (see Resets), so the block never holds back a response. The far end must hold ``bc_rx_valid`` and ``bc_rx_data`` until the word moves.

Messages to the far end
-----------------------

A message is a header word, its payload words and a CRC word, sent in that order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [31:28]
     - type
   * - [27:24]
     - lane (0 to 3)
   * - [23:16]
     - sequence number
   * - [15:8]
     - number of payload words
   * - [7:0]
     - argument

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 52

   * - Type
     - Name
     - Lane
     - Payload
     - Meaning
   * - 1
     - ``TRAIN_REQ``
     - 0
     - none
     - Change to PAM-2 training (argument 0) or PAM-16 training (argument 1).
   * - 2
     - ``TAPS``
     - N
     - 2 words
     - Precoder taps of lane N. Word 0 is {q1, q2, q3, q4} with q1 in [31:24], word 1 is {q5, q6, q7, q8}. Argument 0.
   * - 3
     - ``DATA_REQ``
     - 0
     - none
     - Send the marked frame and then precoded data. Argument 0.

Each q_k is an 8-bit two's complement tap in units of 1/128 of the main cursor, within -127 to +127. The CRC word carries zero in [31:16] and, in [15:0], CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over the header and payload words, each word taken most significant byte first. For example, a ``TRAIN_REQ`` for PAM-2 training with sequence number 0 is the header 0x10000000 followed by its CRC word 0x00009F67.

The sequence number starts at 0 after a core reset and goes up by one, modulo 256, for every new message of any type. A resend carries the same sequence number and the same words. Between two words of one message ``bc_tx_valid`` is low for at most 3 core cycles.

Responses from the far end
--------------------------

A response is one word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:28]
     - 8 for ACK, 9 for NACK
   * - [27:24]
     - lane of the message
   * - [23:16]
     - sequence number of the message
   * - [15:12]
     - type of the message
   * - [11:0]
     - check

The check is a CRC-12 over bits [31:12] with the polynomial 0x391 (x^12 + x^9 + x^8 + x^7 + x^4 + 1) and the initial value 0xFFF, taken most significant bit first, with no reflection and no final XOR. For example, the ACK of a ``TRAIN_REQ`` on lane 0 with sequence number 0 is 0x80001767, because the check of the 20 bits 0x80001 is 0x767.

The block keeps one message outstanding (stop and wait). A response matches the outstanding message when its check is correct, its code is 8 or 9, and its type, lane and sequence number are equal to the message's. A matching ACK completes the message. A matching NACK, or no matching response in time, makes the block send the message again. A response is in time when it moves at most ``MSG_CONTROL.timeout`` core cycles after the CRC word of the copy moved. Otherwise the copy times out, and the header of the resend is offered ``MSG_CONTROL.timeout`` + 5 cycles after the CRC word moved. After ``MSG_CONTROL.max_retry`` resends, the next NACK or time-out makes the message fail, which counts as one training failure. A message is thus sent at most ``max_retry`` + 1 times.

A copy that has started is always sent up to its CRC word. A matching ACK that arrives while a copy is being sent completes the message after that copy's CRC word has moved. A matching NACK in that phase is counted but starts no further resend. A response that matches nothing, or arrives with no message outstanding, is dropped and counted in ``MSG_STATUS`` [31:24]. A response whose check is wrong is dropped in the same way, whatever its other fields hold, and is also counted in ``MSG_CHECK``. A dropped response does not stop the time-out, so the copy is resent unless a matching response follows in time.

With ``MSG_CONTROL.check_disable`` at 1, bits [11:0] are ignored, every response is taken as having a correct check, and ``MSG_CHECK`` does not count.

Far end
-------

The testbench models the far end with the behaviour below, and the block depends on it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Far-end action
   * - any response that it sends
     - Carries the check of bits [31:12] in bits [11:0].
   * - its own reset
     - Sends PAM-2 training frames from then on.
   * - ``TRAIN_REQ``, good CRC
     - ACK. Changes to the requested training at its next frame start.
   * - ``TAPS``, good CRC
     - ACK. Keeps q1 to q8 for the precoder of that lane.
   * - ``DATA_REQ``, good CRC
     - ACK. Sends one marked frame at its next frame start, and precoded data from the frame start after that.
   * - any message with a bad CRC
     - NACK with the lane, sequence number and type of the received header.
   * - a message equal word for word to the last message it accepted
     - ACK again and changes nothing, because this is a resend whose ACK was lost or late.
   * - ``bc_tx_valid`` low for 16 core cycles in the middle of a message
     - Discards the words received of that message and sends no response.

The far end reads the payload length from the header. A duplicate must be recognised by the whole message, because a comparison of the sequence number alone would take a new request for a resend after 255 failed messages. The 16-cycle rule ends a message that a core reset has cut. The block never pauses that long inside a message, and after a core reset it sends nothing for at least 16 cycles.

The block does not watch the line in data mode. After a far-end reset its PAM-2 frames reach the east port as data until the host writes ``CONTROL.restart``.

Training frames
---------------

The far end sends the same frame on all four lanes, starting at the same symbol time. A frame is P symbols long, where P is the value in ``FRAME_PERIOD``, and frames follow each other without a gap. The host sets the same P at the far end.

The symbols come from PRBS-15 in Fibonacci form. The register s[14:0] is set to all ones at every frame start, and each bit is produced as new = s[14] XOR s[13], s = {s[13:0], new}, with the output bit equal to new.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Frame
     - Symbol
   * - PAM-2 training
     - One bit per symbol. Bit 1 sends level +15 (index 15), bit 0 level -15 (index 0).
   * - PAM-16 training
     - Four bits per symbol. The first bit is the most significant bit of the index i, and the level is 2i - 15.
   * - marked
     - A PAM-16 training frame with every index i replaced by 15 - i.
   * - data
     - Precoded data symbols, from the first symbol of the frame that follows the marked frame.

The first 16 symbols of a PAM-16 frame are the correlator's reference. A frame start is the symbol time at which the PRBS is seeded.

Precoder
--------

In data mode the far end precodes each lane with the Tomlinson-Harashima precoder and the taps of that lane's last accepted ``TAPS`` message (all zero if none). For data level a_n,

   v_n = a_n - sum over k = 1..8 of (q_k / 128) x_(n-k),
   r_n = floor(v_n / 32 + 1/2),
   x_n = v_n - 32 r_n,

so that x_n lies in [-16, 16). The far end transmits x_n. For the first eight data symbols, x_(n-k) before the first data symbol is the level that the far end transmitted at that time, the tail of the marked frame, so that the channel's echo of the marked frame is cancelled at the far end as well. The receiver's DFE feedback is off from the first data symbol on.

Register port
=============

Transfer
--------

A requester starts a transfer by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and it holds all four unchanged until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one ``clk_reg`` cycle. For a read, ``reg_rdata`` holds the data in that cycle. For a write, ``reg_rdata`` is 0 in that cycle. The requester may keep ``reg_req`` high to start the next transfer, with new values driven from the cycle after ``reg_ack``.

The bridge starts a transfer at a rising edge of ``clk_reg`` at which ``reg_req`` is high and the bridge is ready, and it samples ``reg_write``, ``reg_addr`` and ``reg_wdata`` at that edge. It is ready when it has no transfer in progress, when the edge does not end a ``reg_ack`` cycle, when the previous transfer's acknowledge has returned low, and when it sees the core out of reset. It sees a core reset of any length from the assertion on, and sees the core out of reset again at the edge that Timing gives for the first start after ``rst_core_n`` rises, so no transfer starts while the core is in reset. The request then crosses to the core clock, the core performs the access, and the acknowledge crosses back.

The core performs exactly one access for each transfer, except where a reset intervenes (see Resets). Transfers are performed in the order in which they start, and one transfer never overlaps the next.

Timing
------

Cycle counts are ``clk_reg`` rising edges, with edge 0 the edge at which the transfer starts. They hold with the ``func`` clock periods and with the core out of reset. The smaller figure is the normal case, and each synchronizer that resolves late adds one edge. ``reg_ack`` and ``reg_rdata`` are loaded at one edge and are first sampled high by the requester at the next, and the table counts the edge at which the requester samples them. In the normal case of a register access the bridge loads ``reg_ack`` at edge 4, so the requester first samples it high at edge 5.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge
   * - requester first samples ``reg_ack`` high with ``reg_rdata``, register, reserved address or write to a read-only memory
     - 5 to 7
   * - requester first samples ``reg_ack`` high with ``reg_rdata``, memory access
     - 5 to 7, plus at most 2n/5 rounded up
   * - earliest start of the next transfer, ``reg_req`` held high
     - 2 to 4 edges after the requester first samples ``reg_ack`` high
   * - first start after ``rst_reg_n`` rises, ``reg_req`` already high
     - 5th or 6th edge after the rise
   * - first start after ``rst_core_n`` rises, ``reg_req`` already high
     - 5th to 7th edge after the rise

n is the number of core cycles from the rise of the memory request to the memory's acknowledge. It is 2 for a memory that the function leaves free, and Waits and collisions gives its largest value for each memory.

A write has taken effect in the core before ``reg_ack`` is loaded, and a read sees every earlier write.

Register map
============

Addresses are 12-bit word addresses. Reserved addresses, and reserved bits of a defined register, read 0 and ignore writes. A write to a read-only register or memory is acknowledged and has no effect. Configuration registers act from the core cycle after the write, and reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 44 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x54544501
   * - 0x001
     - ``CONTROL``
     - RW
     - [0] enable, [1] restart
     - 0x00000000
   * - 0x002
     - ``STATUS``
     - RO
     - [3:0] state, [4] data mode, [11:8] lane down, [15:12] overflow, [23:16] training failures, [24] fallback used
     - function
   * - 0x003
     - ``FRAME_PERIOD``
     - RW
     - [8:0] P, 41 to 496
     - 0x0000007F (127)
   * - 0x004
     - ``BLIND_LEN``
     - RW
     - [15:0] pops in BLIND
     - 0x00001000 (4096)
   * - 0x005
     - ``TRAIN_LEN``
     - RW
     - [15:0] pops in TRAIN
     - 0x00001000 (4096)
   * - 0x006
     - ``LOOP_GAIN``
     - RW
     - [3:0] kp_shift, [7:4] ki_shift
     - 0x00000056
   * - 0x007
     - ``LMS_STEP``
     - RW
     - [3:0] mu_ffe_shift, [7:4] mu_dfe_shift
     - 0x000000CC
   * - 0x008
     - ``ROTATOR``
     - RW
     - [7:0] rot_rate, [11:8] rot_latency
     - 0x00000420
   * - 0x009
     - ``MSG_CONTROL``
     - RW
     - [15:0] timeout, [19:16] max_retry, [23:20] fail_limit, [24] check_disable
     - 0x002307D0
   * - 0x00A
     - ``FFE_INIT``
     - RW
     - [15:0] main tap initial value, [31:16] pre-cursor tap
     - 0x00004925
   * - 0x00B
     - ``DESKEW``
     - RO
     - lane N withhold count at [8N+4:8N]
     - 0x00000000
   * - 0x00C
     - ``FRAME_START01``
     - RO
     - [8:0] lane 0, [24:16] lane 1
     - 0x00000000
   * - 0x00D
     - ``FRAME_START23``
     - RO
     - [8:0] lane 2, [24:16] lane 3
     - 0x00000000
   * - 0x00E
     - ``MSG_STATUS``
     - RO
     - [7:0] resends, [15:8] NACKs, [23:16] time-outs, [31:24] dropped responses
     - 0x00000000
   * - 0x00F
     - ``SETTLE``
     - RW
     - [7:0] pops waited after re-centring and after deskew
     - 0x00000040 (64)
   * - 0x010 + N
     - ``LANE_STATUS`` N
     - RO
     - [5:0] rotator code, [15:8] phase, [31:16] integrator
     - 0x00000000
   * - 0x014
     - ``MSG_CHECK``
     - RO
     - [7:0] responses that failed the check
     - 0x00000000
   * - 0x015 to 0x0FF
     - reserved
     -
     -
     - 0x00000000

Fields
------

``CONTROL.enable``
   Training runs while it is 1. While it is 0 the sequencer stays in, or returns to, IDLE and ``dec_valid`` is low. It is 0 after a core reset, so the link stays idle until the host sets it.

``CONTROL.restart``
   Writing 1 makes the link return to training from any state, with the same effect as a lane going down. The bit always reads 0. The return starts in the core cycle after the write and takes place once, even if a lane error causes a return in the same cycle.

``STATUS.state``
   The sequencer state: 0 IDLE, 1 REQ_PAM2, 2 BLIND, 3 REQ_PAM16, 4 TRAIN, 5 RECENTER, 6 CAPTURE, 7 CORRELATE, 8 DESKEW, 9 VERIFY, 10 TAPS, 11 REQ_DATA, 12 WATCH, 13 DATA. ``STATUS`` [4] is 1 while the state is DATA. The lane down and overflow bits show lane N at bit N of their field. The training failures field counts consecutive failed attempts, saturates at 255 and clears on entering DATA. The fallback bit is set at the start of a fallback attempt and cleared at the start of a normal one. An attempt is a fallback once the failure count has reached ``MSG_CONTROL.fail_limit`` and slot 3 holds a good snapshot, except that after a failed fallback attempt the attempts are normal until one of them fails (chapter Training, Failures and fallback).

``FRAME_PERIOD``
   The written word is taken as an unsigned 32-bit number. A value below 41 is stored as 41, a value above 496 as 496, and the register reads back the stored value. The sequencer takes P at the start of each attempt.

``BLIND_LEN``, ``TRAIN_LEN``, ``SETTLE``
   Lengths in pops of the common read strobe, which come at the symbol rate. BLIND_LEN must be at least 4096 (its reset value) when P is below 48. A short frame restarts the PRBS so often that its first bits, a run of 14 zeros after the all-ones seed, make up much of it (a PAM-2 frame of 41 symbols holds only three symbols at +15), and blind adaptation on it needs about 4096 pops. The chapter Lane datapath gives the training error rates per frame period.

``LOOP_GAIN``, ``LMS_STEP``
   Right shifts that set the proportional and integral gains of the timing loop and the LMS step sizes. Their use is specified in the chapter Lane datapath.

``ROTATOR``
   rot_rate is the least number of valid symbols between two rotator steps of one lane. rot_latency is the number of buffer entries between the synchronized write pointer and the first sample taken at a new code, as derived in the chapter Elastic buffers, deskew and training windows, under Rotator step tag.

``MSG_CONTROL``
   timeout in core cycles, max_retry resends of one message, and fail_limit consecutive training failures after which the next attempt restores the last good snapshot and skips BLIND (after a failed fallback attempt the next attempt is a normal one, see ``STATUS``). A fail_limit of 0 disables the fallback. check_disable turns the response check off when it is 1 (see Responses from the far end). Its reset value is 0, and a write that leaves [31:24] at 0 keeps the check on.

``FFE_INIT``
   The main tap c0 loaded at the start of BLIND, and the pre-cursor tap c-1, which is held at this value during all adaptation. Both are 16-bit two's complement with 1.0 = 4096. The reset value 18725 suits a channel gain of 3.5 ADC codes per level unit.

``DESKEW``, ``FRAME_START01``, ``FRAME_START23``
   The withhold counts (0 to 20) applied by the last deskew, and each lane's frame start (0 to P - 1) found by the last correlation, as an index into that lane's window.

   ``DESKEW`` reads 0 from a return to training or to IDLE until the sequencer writes the next counts, lane by lane in the last 8 core cycles of CORRELATE. A count above 20 reads modulo 32 for at most 7 core cycles, until the training failure that it causes clears it. ``FRAME_START01`` and ``FRAME_START23`` read 0 from the start of a correlator pass until the lane's frame start is found, and 0 for a lane without one.

``MSG_STATUS``, ``MSG_CHECK``
   Counters of the back channel. Each saturates at 255 and clears only at a core reset. ``MSG_CHECK`` counts every response whose check is wrong, also one that arrives with no message outstanding, and each of these is counted in the dropped responses of ``MSG_STATUS`` as well.

``LANE_STATUS`` N
   The rotator code on ``afe_rotN``, the interpolator phase (two's complement, 1/256 UI per LSB) and the loop integrator of lane N.

Every field of one register is sampled in the same core cycle, so the fields of a read are consistent with each other.

Memory map
==========

The host reads every memory through the register port. Each access moves one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 36

   * - Address
     - Memory
     - Access
     - Word
   * - 0x100 to 0x1FF
     - coefficient snapshots
     - RW
     - 32 slot + 8 N + k for word k of lane N in slot 0 to 7
   * - 0x200 to 0x2FF
     - message memory
     - RO
     - as kept by the tap transfer
   * - 0x300 to 0x7FF
     - reserved
     -
     - reads 0
   * - 0x800 + 0x200 N to 0x9FF + 0x200 N
     - training window of lane N
     - RO
     - window index 0 to 511

Snapshots
---------

A snapshot holds the coefficient record of every lane, eight words a lane.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Word k
     - [31:16]
     - [15:0]
   * - 0
     - FFE c0 (main)
     - FFE c-1 (pre-cursor)
   * - 1
     - c2 (0 if absent)
     - c1
   * - 2
     - c4 (0 if absent)
     - c3 (0 if absent)
   * - 3
     - h2
     - h1
   * - 4
     - h4
     - h3
   * - 5
     - h6
     - h5
   * - 6
     - h8
     - h7
   * - 7
     - loop integrator
     - [13:8] rotator code, [7:0] phase

FFE taps are 16-bit two's complement with 1.0 = 4096, and DFE taps h_k are fractions of the main cursor with 1.0 = 4096. The sequencer writes slot 0 at the end of BLIND, slot 1 at the end of TRAIN, slot 2 at the end of DESKEW and slot 3 on entering DATA. Slot 3 is the last good snapshot that a fallback restores. Slots 4 to 7 are never written by the function and belong to the host. A restore loads every word except c-1 (which is ``FFE_INIT`` [31:16]) and, in word 7, the rotator code and the phase.

Message memory
--------------

The message memory holds the messages that the tap transfer builds and keeps for a resend. Its layout is specified in the chapter Back channel, under Message memory. Writes are acknowledged and ignored.

Training windows
----------------

Window index k of lane N holds the k-th symbol of that lane counted from the marked pop at which the last capture started. Every lane's capture starts on the same pop, so after deskew the same index holds the same symbol time on all four lanes. Writes are acknowledged and ignored.

A return to training, or to IDLE when ``CONTROL.enable`` is cleared, ends a capture that is armed or running. The windows then hold the symbols of the cut capture only below the index at which it was cut, and the words from that index on keep their earlier content. The index is the same in all four windows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:24]
     - raw sample, the ADC sample at the symbol's centre tap
   * - [23:12]
     - equalized value, 12-bit two's complement
   * - [11:8]
     - decision index, modulo-reduced in data mode
   * - [7:0]
     - phase, 1/256 UI per LSB

Waits and collisions
====================

Function accesses to a memory always win, and a host access waits until the memory is free. A wait never loses or repeats the host access. The table gives the largest n for each resource, in core cycles unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Resource
     - Host waits while
     - Largest n
   * - registers
     - never, except for the first transfer after a register reset, which waits for a memory access that the reset dropped (see Resets)
     - no memory request
   * - snapshot memory
     - a store or restore runs
     - 36
   * - message memory
     - the tap transfer writes or reads the memory
     - 7
   * - window of lane N
     - a capture on that window is armed or runs, until it finishes or the link returns to training or to IDLE, or the correlator reads the windows
     - (P + 532) symbol periods plus 2 core cycles, which is 1.25 (P + 532) + 2 core cycles with the lane clocks at 10 ns (1,287 core cycles or 10.3 us at P = 496)

The window wait covers a capture that waits up to P symbols for its marked pop, then writes 512 symbols, with up to 20 strobes of withholding, and the 2 cycles of the read itself. A return to training or to IDLE ends the capture part of the wait, and the read is then taken before the next capture is armed. The snapshot wait is a request that rises in the cycle of a store pulse. It is taken after the last of the 32 writes, 34 cycles later, and acknowledged 2 cycles after that. The message-memory wait is a request that rises with the first of the four build writes, which the first read of the message follows. A correlator pass reads P + 15 words per window and is shorter than a capture. Between a capture and the correlator pass that follows it the window is free for at least one core cycle, in which a waiting host read is taken.

The outcomes where a host access meets the function on the same resource are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Collision
     - Outcome
   * - window read meets a capture on that window
     - The read waits until the capture has finished and returns the word of the new capture. A read taken before the capture is armed returns the old word. If the link returns to training or to IDLE while the capture is armed or runs, the wait ends with the return, and the read returns the word that the cut window holds (see Training windows).
   * - window read meets a correlator pass
     - The read waits. The window does not change during the pass, so the word is the same either way.
   * - snapshot read meets a store or restore
     - The read waits and returns the word as it is after the store or restore.
   * - snapshot write meets a store into the same slot
     - The write waits and lands after the store, so the host's word stays until the next store into that slot.
   * - snapshot write meets a restore from the same slot
     - The write waits and lands after the restore, so it takes effect at the next restore.
   * - message memory read meets the tap transfer
     - The read waits. A read of the slot being built returns the old or the new word.
   * - register write meets a function update
     - No function writes a RW register, and a host write to a RO register has no effect, so they never meet. ``CONTROL.restart`` meeting a lane error gives one return to training.
   * - configuration write while training runs
     - The new value acts from the next core cycle. ``FRAME_PERIOD`` is used from the next attempt.
   * - two transfers on one register or word
     - Never concurrent, because the port carries one transfer at a time. They act in the order the requester issues them.

Resets
======

The table gives the effect of each reset at the ports while it is asserted and after it ends. No port accepts a transfer while the logic behind it is in reset. ``bc_rx_ready`` is low while the core is in reset and in the first core cycle after the reset ends, so it is high from the third rising edge of ``clk_core`` after ``rst_core_n`` rises and a response can move at the fourth at the earliest. ``reg_ack`` is never raised while the bridge sees the core in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After it ends
   * - core
     - ``dec_valid``, ``bc_tx_valid`` and ``bc_rx_ready`` are 0 and ``afe_rotN`` is 0. Samples are ignored. A register transfer waits. Register-domain state is kept.
     - Every register has its reset value and ``CONTROL.enable`` is 0, so the link stays in IDLE and sends nothing until the host sets it. ``bc_rx_ready`` stays 0 for one more core cycle. A waiting register transfer completes.
   * - lane N
     - Samples of lane N are ignored and lane N is down. If the link is training or in data mode, ``dec_valid`` falls within 16 core cycles and the link returns to REQ_PAM2. No symbol that reaches the east port afterwards was sampled after the reset was asserted.
     - Lane N comes up when its samples arrive again. Training restarts once no lane is down, beginning with a ``TRAIN_REQ`` for PAM-2 training, or for PAM-16 training in a fallback attempt.
   * - register
     - ``reg_ack`` and ``reg_rdata`` are 0. The core and every register keep their state.
     - The next transfer starts as given under Timing. A memory access that the reset drops still completes in the core, so the next transfer's ``reg_ack`` can come up to that memory's largest n (Waits and collisions) later than under Timing.

Register transfer
-----------------

A register transfer passes through the phases below. The outcome of a reset of either domain alone in each phase is given for a read and for a write. For a register access, counted from the start edge, the request is waiting to be taken for about one ``clk_reg`` cycle, the access is taken for two core cycles, and the acknowledge is in flight for the two or three ``clk_reg`` cycles before ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase
     - Core reset
     - Register reset
   * - waiting: ``reg_req`` high, transfer not started
     - The transfer starts after the core leaves reset.
     - Nothing has happened. A request that is still high after the reset starts then.
   * - requested: started, not yet taken by the core
     - The request is withdrawn and raised again when the core leaves reset. The access is performed once, on the state after the reset, and ``reg_ack`` follows.
     - The request is dropped and never acknowledged. A write takes effect once or not at all, and a read has no effect.
   * - taken: the core has made the access, its acknowledge is not up
     - A write has taken effect and the reset clears it. The request is raised again and the access is performed again after the reset, so a write has taken effect once or twice with the same value, and a read returns the value after the reset.
     - The write stays in effect. No ``reg_ack`` is given.
   * - acknowledge in flight: the core's acknowledge is up, ``reg_ack`` not yet high
     - Either ``reg_ack`` is given with the data read before the reset, and the reset then clears a written register, or the transfer is repeated as in the phase before.
     - The write stays in effect. No ``reg_ack`` is given.
   * - acknowledged: ``reg_ack`` high
     - The transfer is complete. A written register is then cleared by the reset like any other.
     - ``reg_ack`` falls at once and may be missed by the requester. The write stays in effect.
   * - returning: after ``reg_ack``, acknowledge not yet low
     - No effect on the transfer. The next one waits for the core.
     - No effect on the transfer.

The read data is never cleared by a core reset, so ``reg_rdata`` with ``reg_ack`` always carries data that the core read while it was out of reset. A lane reset has no effect on a register transfer.

An access that starts in the first cycle after a reset ends behaves as any other transfer, with the start delays given under Timing.

Message transfer
----------------

A message passes through building, sending, waiting for its response and, after a NACK or a time-out, resending.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome in every phase of a message
   * - core
     - The message is abandoned. ``bc_tx_valid`` falls at once, also in the middle of a message, and ``bc_rx_ready`` rises as given above. The far end holds a response that it offers during the reset, and the block drops it and counts it after the reset. The far end discards a cut message after 16 cycles without a word, so the first message after the reset, with sequence number 0, is taken as usual.
   * - lane N
     - The message runs to its end, either ACK or failure, because a message is never aborted. The sequencer then returns to training, and the next message is a ``TRAIN_REQ`` for PAM-2 training, or for PAM-16 training in a fallback attempt.
   * - register
     - No effect.

A message in progress also runs to its end after a ``CONTROL.restart`` write or when ``CONTROL.enable`` is cleared.

Release 1.1
===========

This chapter specifies release 1.2, which differs from release 1.1 in the response check, in the end of a window capture at a return to training, and in the corrections listed at the end of this section. In release 1.1 bits [11:0] of a response are zero and are not read, ``MSG_CONTROL`` [31:24] is reserved, and address 0x014 is reserved. With ``MSG_CONTROL.check_disable`` at 1, release 1.2 behaves at the back-channel ports exactly as release 1.1. Its registers then differ only in that ``MSG_CONTROL`` [24] reads 1 and ``MSG_CHECK`` keeps the count that it had reached.

A far end of the release 1.1 format sends zeros in bits [11:0], and no valid response of that format has a correct check. With the check on, every response of such a far end is dropped and counted in ``MSG_CHECK``, every message fails after ``MSG_CONTROL.max_retry`` resends, and the link never reaches data mode. Software written for release 1.1 leaves ``MSG_CONTROL`` [31:24] at 0 and therefore runs release 1.2 with the check on.

In release 1.1 a return to training does not end a window capture. A capture that runs goes on with the symbols of the next attempt until it has 512, and a window read waits for it. The end of such a capture can fall in the cycle that arms the next capture and then ends that one early (chapter Design review, finding E5). A return in the cycle that arms a capture, with no pop in that cycle, leaves all four windows armed until the next capture is armed. Every window read then waits until that arm, and without end while ``CONTROL.enable`` is 0, so the wait bound under Waits and collisions does not hold. The register port carries one transfer at a time, so every later transfer waits as well.

Release 1.2 also corrects the following behaviour of release 1.1.

* A lane reset reaches the core only through a synchronizer. In release 1.1 it could leave ``dec_valid`` high through a retraining.
* After a failed fallback attempt the next attempt is a normal one. In release 1.1 every attempt after ``fail_limit`` failures was a fallback, so a stale slot 3 kept the link down.
* Slot 3 counts as written once its store ends, also when a return interrupts it.
* The rotator takes no step while the tag of the previous step is pending.
* The register bridge starts no transfer while the core is in reset. In release 1.1 a write could be performed twice after a short core reset.

``ID`` reads 0x54544501 in both releases. Software can tell them apart by writing 1 to ``MSG_CONTROL`` [24] and reading it back, because release 1.1 reads 0 there.
