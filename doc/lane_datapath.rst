Lane datapath
=============

Each lane has one ``tte_lane`` on ``clk_core``. It takes the samples popped from
its elastic buffer, recovers the symbol timing with an interpolator and a
baud-rate Mueller-Muller loop, equalizes with an FFE and an 8-tap DFE, and
slices. It drives the lane's rotator code ``afe_rotN`` and hands the equalized
value, the decision, the raw sample and the phase of every symbol to the window
and to the east port.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - ADC sample
     - 8-bit two's complement code
   * - Interpolated sample
     - 11-bit two's complement, quarter ADC codes
   * - Equalized value
     - 12-bit two's complement, 16 LSB per level unit (level L ideally at 16 L)
   * - Level, index
     - odd L from -15 to +15, index i = (L + 15) / 2
   * - Phase
     - 8-bit two's complement, 1/256 UI per LSB, -128 to +127
   * - NCO accumulator
     - 24 bits, phase in bits [23:16], 2^-24 UI per LSB
   * - Integrator (``freq``)
     - 16-bit two's complement, 2^-24 UI per symbol per LSB (1 LSB is 0.06 ppm)
   * - FFE tap
     - 16-bit two's complement, 1.0 = 4096; the multipliers use bits [15:4]
   * - DFE tap h\ :sub:`k`
     - 16-bit two's complement, fraction of the main cursor, 1.0 = 4096
   * - Quantized tap q\ :sub:`k`
     - 8-bit, saturate((h\ :sub:`k` + 16) >>> 5, -127, +127), units of 1/128
   * - DFE sums
     - q\ :sub:`k` L in 1/8 LSB of the equalized value

Pipeline and loop budget
------------------------

Pipeline registers load in every cycle and carry a valid bit beside the data.
Only state registers advance on a valid sample: the interpolator window and
rotator tag, the FFE delay line, the decision history, the detector's previous
sample, the integrator, the NCO and the LMS taps. Mode and mark travel with the
sample. A sample popped in cycle 0 therefore loads the NCO phase at the end of
cycle 10, and a sample popped in cycle 11 is the first to be interpolated with it,
whatever the strobe pattern.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - Stage
     - Module
     - Cycles
     - Work per cycle
   * - Interpolator
     - ``tte_interp``
     - 3
     - weight lookup from the phase; four products; sum and rounding
   * - FFE
     - ``tte_ffe``
     - 2
     - tap products (with DFE taps 3 and 4 in ``tte_dfe``); sum, less DFE taps 2 to 8
   * - DFE tap 1 and slicer
     - ``tte_dfe``
     - 1
     - table entry of tap 1, saturation, decision
   * - Slicer error
     - ``tte_dfe``
     - 1
     - err = saturate(v - 16 L), signs of the eight earlier decisions, lane outputs
   * - Detector
     - ``tte_ted``
     - 1
     - e(n) = err(n) L(n-1) - err(n-1) L(n)
   * - Loop filter
     - ``tte_loop_filter``
     - 2
     - proportional shift and integrator; sum of both
   * - NCO
     - ``tte_nco``
     - 1
     - phase, step counter and rotator code
   * - Total
     -
     - 11
     - the specification's limit is 12

The assertion ``loop_latency`` in ``tte_lane`` checks in every cycle that the
NCO loads exactly when a sample was popped 10 cycles earlier, so it holds under
the 4-in-5 strobe and during deskew withholding. A second assertion,
``loop_limit``, keeps the latency at or below 12.

The slicer error has its own stage because only the decision is needed in the
tap-1 loop. Placing the error saturation behind the slicer register takes it off
that path at the cost of one loop cycle.

The DFE sums run ahead of the slicer in the cycles of the interpolator and the
FFE. For the sample popped in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Interpolator and FFE
     - DFE
   * - 1
     - weight products
     - history entries for taps 5 to 8 picked
   * - 2
     - sum and rounding
     - products of taps 5 to 8 summed; entries for taps 3 and 4 picked
   * - 3
     - FFE tap products
     - products of taps 3 and 4 added
   * - 4
     - FFE sum, less taps 2 to 8
     - tap 2 product
   * - 5
     -
     - tap 1, slicer
   * - 6
     -
     - slicer error, lane outputs

The lane outputs are loaded from the slicer registers in the error stage and
leave the lane 7 cycles after the pop. Their flops are placed near the window
and the east port, far from the slicer, so they load from a register and not
from the tap-1 arithmetic.

``clear`` sets every state register to its initial value (c0 to
``ffe_init_main``, every other tap, the loop state and the delay lines to zero)
but leaves the samples already in the pipeline to finish, so the latency stays
exact across a clear. The rotator code does not move on ``clear``. A reset sets
all taps to zero, so a lane must be cleared before use.

The settings ``kp_shift``, ``ki_shift``, ``mu_ffe_shift``, ``mu_dfe_shift``,
``rot_rate``, ``ffe_init_main`` and ``ffe_pre_tap`` are registered once at the
lane input and take effect one cycle after they change at the port. The
register file is placed across the die from the lanes, and the register keeps
that distance out of the multipliers and shifters.

Interpolator
------------

A window of five samples is kept. The output for the sample popped in cycle 0
is centred on the sample popped two valid samples earlier (position 0). A phase
p in 0 to 127 interpolates at 0 + p/256 UI from positions -1, 0, +1 and +2. A
phase p in -128 to -1 uses the window one sample earlier, positions -2 to +1, at
mu = 1 + p/256 from position -1. Both cases use one 256-entry table of cubic
Lagrange weights indexed by the phase as an unsigned byte, so the range is the
full -0.5 to +0.5 UI with no seam at zero. The weights a, c and d are rounded,
and b is taken from them so that every row sums to exactly 256. Rounded
independently, 68 of the 256 rows summed to 255 or 257, which is a gain error
of 1 LSB at level 15 that changes with the phase.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Weight
     - Value at u = phase mod 256 (rounded half up)
     - Range
   * - -a, position -1
     - u (256 - u)(512 - u) / 393216
     - 0 to 16
   * - b, position 0
     - 256 + a + d - c
     - 1 to 256
   * - c, position +1
     - (u + 256) u (512 - u) / 131072
     - 0 to 255
   * - -d, position +2
     - (u + 256) u (256 - u) / 393216
     - 0 to 16

The sum is rounded to quarter codes, (sum + 32) >>> 6. Half codes would add
0.6 LSB rms of rounding noise to the equalized value, against 0.3 LSB now.

The samples are taken at the baud rate from a signal with 50% excess bandwidth,
so the interpolator is a good fractional delay only near phase 0. At the lock
point of the reference channel its error grows by about 0.75 LSB rms of the
equalized value per 1/256 UI of phase, which is 6 LSB rms at 1/32 UI and barely
less than taking the nearest sample. At 1/4 UI it leaves about 3% of the main
cursor as first pre-cursor, which is more than PAM-16 can take. The rotator
therefore steps where the phase reaches +/-3 (see below), and within +/-3 the
error is 1.2 LSB rms or less.

FFE
---

The FFE has ``FFE_TAPS`` taps (3 to 6): the pre-cursor c-1, the main tap c0
and ``FFE_TAPS`` - 2 post-cursor taps. c-1 multiplies the newest interpolated
sample and is the lane's registered copy of ``ffe_pre_tap``. It never adapts.
c0 and the post-cursor taps adapt by sign-sign LMS: c\ :sub:`k` moves by
16384 >> ``mu_ffe_shift`` against sign(err) sign(x\ :sub:`k`), where x\ :sub:`k`
is the interpolated sample that the tap multiplied. In data mode the step is
16384 >> (``mu_ffe_shift`` + 2), a quarter of it, because the FFE then only
tracks. Its sign travels with the sample to the slicer error stage. A zero
error makes no update, and an update that would overflow 16 bits is dropped.
The multipliers take bits [15:4] of each tap and the 11-bit interpolated
sample. The products are summed in the second cycle and shifted to 1/8 LSB
(>>> 7). DFE taps 2 to 8 are subtracted there. The +4 that rounds the final
shift is carried in the sum of DFE taps 5 to 8, and alone in data mode.

Pre-cursor tap rule
~~~~~~~~~~~~~~~~~~~

Only the timing loop may remove the first pre-cursor. The Mueller-Muller
detector after the DFE drives the first pre-cursor of the equalized response to
zero, and an adapting c-1 would do the same, so together they have no unique
solution. A constant detector offset then walks the phase without limit while
c-1 follows it. The model shows this over 40,000 symbols at the reference
channel (``python3 -m tte_model.precursor 40000 24`` in ``model/``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - c-1
     - Offset on e
     - Phase over the last 37,000 symbols (1/256 UI)
     - PAM-16 errors in 1000
   * - held
     - 0
     - -48 to -46
     - 0
   * - held
     - +24 / -24
     - -42 to -40 / -56 to -54
     - 0
   * - adapting
     - 0
     - -12 to -10
     - 0
   * - adapting
     - +24 / -24
     - walks to +75 / -1032 (4 UI) and does not stop
     - 120 to 600 / 780 to 920

DFE and slicer
--------------

The DFE has eight taps h1 to h8. It uses the quantized taps q\ :sub:`k`, so that
the receiver subtracts exactly what the far-end precoder will subtract in data
mode. The q registers follow the h registers one cycle later, and the tap-1
table follows q1 one cycle later again.

Tap 1 closes in one cycle. The products q1 x m for the magnitudes m = 1, 3, ...
15 are kept in eight registers, together a 16-entry table of q1 x L once the
sign is applied. The decision made for the previous symbol, which is the newest
entry of the history, selects the entry and its sign, and the slicer subtracts
it from the sum of the FFE stage.

Taps 2 to 8 are summed ahead of the slicer (see the cycle table above). Up to
four of the preceding symbols may still be in the pipeline without a decision
when an entry is picked, depending on the strobe. The count of those samples
is registered from the pipeline valids one stage earlier, and it selects the
history entry of each tap into a register, so no variable index sits in front
of a multiplier. The decisions for taps 5 to 8 are always made before cycle 1,
when their entries are picked. The entry of tap 3 can be the decision made in cycle 2
itself, when the three samples ahead arrived back to back. A flag registered
with the entries then takes it from the newest history entry in cycle 3. Tap 2
takes the newest entry, or the one before it when the slicer stage holds a
valid sample. Taps 5 to 8 use the q registers of cycle 2 and the other taps
those of their own cycle.

The value is (sum >>> 3) saturated to 12 bits. The slicer splits the
subtraction of the tap-1 entry at bit 8, because the entry reaches only bit 11.
The low byte gives a carry, the high part is formed for both carries, and the
high byte of the FFE sum is clipped to 8 bits, which changes no decision and no
saturation. A formal comparison with the plain 21-bit subtraction holds for
every input. The slicer then works by mode:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - ``in_mode``
     - Decision (``out_symbol``)
     - Level for detector and LMS
   * - 0, blind
     - 15 if v >= 0, else 0
     - +15 or -15
   * - 1, training
     - clamp((v >>> 5) + 8, 0, 15)
     - 2 i - 15
   * - 2 or 3, data
     - ((v >>> 5) + 8) mod 16
     - 2 (v >>> 5) + 1, no modulo

The slicer error err = saturate(v - 16 L, -128, +127) is formed one cycle after
the decision from the registered value and level. The detector and the LMS of
both equalizers take it from that register. The DFE taps adapt by sign-sign
LMS, h\ :sub:`k` moving by 16384 >> ``mu_dfe_shift`` with
sign(err) sign(L\ :sub:`n-k`) in blind mode and by a quarter of that,
16384 >> (``mu_dfe_shift`` + 2), in training. They do not adapt in data mode.
The coarse step acquires the taps on PAM-2. With it the q taps dither by up to
+/-2 units of 1/128 in PAM-16 training, and the taps sent to the precoder are a
sample of that dither. The training step keeps the dither within one unit. The history can shift once
more before the error is ready, so the signs of L\ :sub:`n-1` to L\ :sub:`n-8`
are registered in the error stage together with err.

Data mode and the extended decision
-----------------------------------

In data mode the far end precodes with the q taps and the lane turns its DFE
feedback off, for tap 1 in the slicer and for taps 2 to 8 in the FFE sum. The
equalized value is then the precoder output a + 32 m. ``out_value`` carries it
unreduced, and ``out_symbol`` is the index of a, reduced modulo 32 in value
units. The detector and the LMS use the extended decision, the nearest odd
level without the modulo (up to +/-127), so their error stays within -16 to
+15. The DFE taps hold, and the FFE keeps adapting.

Timing loop
-----------

The detector output e (17 bits) feeds both paths of the loop filter. The
proportional term (e << 12) >>> ``kp_shift`` and the integrator are added to the
NCO in 2^-24 UI. The integrator moves by (e << 4) >>> ``ki_shift`` per symbol
and saturates at 16 bits. ``timing_en`` low stops both updates, and the NCO then
keeps turning at the held frequency. A coefficient write of word 7 loads the
integrator only.

Rotator hand-over
~~~~~~~~~~~~~~~~~

The rotator follows the interpolator phase. While the phase is at or beyond +3
the code steps up, and while it is at or below -3 the code steps down, which
moves the phase by 4 LSB (1/64 UI) toward zero. Steps are taken only on a valid
symbol, with at least ``rot_rate`` valid symbols between two steps and none
while the previous step is pending (below). Code +1 delays the lane clock by
1/64 UI, and ``rot_step`` and ``rot_dir`` pulse for one cycle with the change.
The frequency needs no path of its own, because the integrator ramps the phase
and each step takes one ramp of 4 LSB back out. At 200 ppm that is one step in
78 symbols, and the steps are allowed up to one in 33 symbols at the reset
``rot_rate``. The limit of 3 is the smallest above half a step, so a step never
lands on the opposite limit.

The AFE applies the code to a later lane clock edge. The elastic buffer tags
the first sample taken at the new code with ``in_rot_step`` and ``in_rot_dir``.
When the next sample is popped, the interpolator window has that sample one
position after its centre, and 4 LSB (1/64 UI) are taken out of the NCO phase
(added for a step down). The window of the following sample is then centred on
the tagged sample and is interpolated at the same instant as before the step.
The rotator path is thus outside the 11-cycle loop. The only disturbance is the
uneven sample spacing in the window for three samples, below 1/64 UI.

The buffer keeps one tag, so a step is pending from its ``rot_step`` until its 4
LSB have left the phase, and no other step is taken meanwhile. The phase goes on
moving for at most fill + ``rot_latency`` + 14 valid symbols after the step (the
pop before the tag is recorded, the tagged sample and the one after it, and 11
samples in the loop pipeline). That is 61 with a full buffer, and 41 in data
mode, where the fill plus ``rot_latency`` is at most 27 with 20 strobes of
deskew. The rotator can thus follow one step in 62 symbols (about 250 ppm) in
every state of the link, also with the frequency held and the buffer full in
REQ_PAM2 and REQ_PAM16. A ``clear`` keeps the pending step, because its tag can
still be in the buffer. A tag that a lane reset or a ``clear`` drops is given up
64 valid symbols after its step, or after the ``clear``.

The rule moves the sampling phase of the AFE to the lock point over the first
few hundred symbols, at up to 4 LSB per ``rot_rate`` symbols (fewer while
steps wait for their tags). After that +/-3 is where the rotator steps, and
the phase runs on while the step is pending, by the ramp of the lane's offset
(0.051 LSB per symbol at 200 ppm, 2.1 LSB over 41 symbols) and by the
proportional term. A reading of +3 is a phase of 3.0 or more and a reading of
-3 one below -2.0, so with lanes within +/-200 ppm ``LANE_STATUS`` [15:8] reads
-5 to +5 in data mode. The closed-loop model gives the same range over the 48
cases of the next section with 20,000 data symbols each. This keeps the
interpolator near phase 0, where it is accurate, and clear of the +/-0.5 UI
wrap, which would slip one symbol.

An earlier rule stepped on a separate accumulator of the integrator and walked
the phase back only beyond +/-8. The phase then sat anywhere in that range,
with the interpolation error of the previous section, and the FFE and the
timing loop adapted to a response that changed with the phase. In data mode c0
and c1 and the sampling instant then drifted together by up to 4% and
0.04 UI, and the residual grew from 3 to 5.5 LSB rms over 40,000 symbols. With
two step rules the accumulator also fired steps that the phase rule had
already taken, so the code dithered.

Gains
-----

The gains were chosen with the closed-loop model (``model/tte_model/system.py``)
on the reference channel of the specification: pulse p(t) of raised-cosine
shape with beta 0.5 and cursors 0.10, 1.00, 0.40, 0.20, -0.10, 0.05, 3.5 ADC
codes per level unit, lane clocks at -200 to +200 ppm, line delays with
fractions 0 to 0.875 UI, 0 or 20 entries held in the buffer (deskew), and the
common strobe of a 100 MHz lane read at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Reset
     - Effect
   * - ``LOOP_GAIN.kp_shift``
     - 6
     - phase step e / 1024 in 1/256 UI per symbol
   * - ``LOOP_GAIN.ki_shift``
     - 5
     - integrator step e / 2 in 2^-24 UI per symbol
   * - ``LMS_STEP.mu_ffe_shift``
     - 12
     - 4 LSB (1/1024 of 1.0) per update, 1 LSB in data mode
   * - ``LMS_STEP.mu_dfe_shift``
     - 12
     - 4 LSB per update in blind mode, 1 LSB in training
   * - ``ROTATOR.rot_rate``
     - 32
     - at most one step per 33 symbols, 0.12 LSB per symbol, above the 0.05 of 200 ppm
   * - ``FFE_INIT`` main
     - 18725
     - 16 / 3.5 x 4096

After the DFE the detector sees only the first pre-cursor f\ :sub:`-1`:
E[e] = -16 var(L) f\ :sub:`-1`, with var(L) = 85 for PAM-16 and 225 for
PAM-2. On the reference channel f\ :sub:`-1` changes by about 0.45 per UI near
the lock point, so the detector gain is about 2.4 per 1/256 UI in training and
6.3 in blind mode. With ``kp_shift`` = 6 the proportional loop gain is 2.4 / 1024
= 0.0023 per symbol in training (0.006 in blind mode), far below the limit of
about 0.1 set by a loop delay of 9 symbols. With ``ki_shift`` = 5 the integral
gain is 2.4 / 2 / 65536 = 1.8e-5 per symbol squared, and the damping factor is
0.27 in training and 0.43 in blind mode. 200 ppm is 3355 integrator LSB, well
inside the 16-bit range. With the earlier rotator rule and LMS steps, smaller
loop gains (shifts 7/7 and 8/8) failed training in some of the cases below, and
a DFE step of 8 LSB in PAM-16 failed through error propagation. These were not
repeated with the present rules.

.. list-table:: Closed-loop model results at the reset gains, 48 cases (-200, 0 and +200 ppm, fractions 0 to 7/8 UI, 0 or 20 entries held)
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - PAM-2 decisions error free after
     - at most 489 symbols
   * - BLIND length needed before PAM-16
     - 2500 pops (2000 gives isolated training errors in 3 of 48 cases)
   * - PAM-16 training, 3000 symbols
     - error free from its start
   * - rms slicer error in training
     - 3.0 to 3.4 LSB (16 LSB to the decision threshold)
   * - Precoded data, 2000 symbols
     - no errors

Margin in data mode
-------------------

The reference channel has no noise, so every data-mode error comes from the
receiver. The residual r = v - 16 (a - 32 m) of the equalized value was split
into its causes in the model, over 20,000 to 40,000 data symbols per lane at
+/-200 ppm. A decision is wrong when \|r\| reaches 16.

.. list-table:: Residual per cause, rms in LSB of the equalized value (FFE_TAPS 3, lanes at +200 and -60 ppm)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cause
     - Earlier rules
     - Present
     - Floor
   * - ADC quantization (G = 3.5)
     - 1.46
     - 1.43
     - 1.43
   * - Interpolation error, phase within +/-8 / +/-3
     - 2.99
     - 0.56 to 0.87
     - 0
   * - Interpolator rounding, half / quarter codes
     - 0.71
     - 0.31
     - 0.3
   * - FFE rounding and tap truncation
     - 0.3
     - 0.3
     - 0.3
   * - Static ISI: second pre-cursor (lag -2), c-1 held at 0
     - 1.6
     - 1.6
     - 1.5
   * - Static ISI: precoder taps off by 1 to 2 units of 1/128, and drift
     - 1.0 to 4.4
     - 1.0 to 2.3
     - 0.3 per tap
   * - LMS and loop jitter
     - 0.8 to 1.1
     - 0.4 to 0.5
     -

The floor column is what the structure allows with exact adaptation: the
second pre-cursor can only be removed by c-1, which the design holds at
``FFE_INIT`` [31:16], and the precoder taps are rounded to 1/128. The largest
term that is left and varies from lane to lane is the error of the precoder
taps. Taps trained on the periodic PRBS frames of the specification are biased
by up to two units, because the frame is far from random (at P = 127 it holds
39 symbols of level -15 and has a mean of -3) and the uncancelled pre-cursor
leaks into the DFE taps through its correlations. The same lane trained on a
non-repeating PRBS sequence reaches 2.6 LSB rms and a peak of 9 where the
127-symbol frame gives 3.2 LSB and 13.

.. list-table:: 40,000 precoded data symbols per lane after a marked frame, 12 lanes (P 127: skews 0.3, 3.55, 11.8, 7.125 at +150, -200, +200, -60 ppm, and four lanes at 3.3 and +200 ppm; P 277: skews 2.538, 3.889, 13.217, 7.659 at -127, +119, +145, +63 ppm)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - ``FFE_TAPS``
     - Errors, earlier rules
     - rms, earlier rules
     - Peak \|r\|, earlier rules
     - Errors
     - rms
     - Peak \|r\|
   * - 3
     - 22
     - 2.96 to 4.21
     - 20
     - 0
     - 2.44 to 3.03
     - 11
   * - 4
     - 1
     - 2.69 to 3.76
     - 18
     - 0
     - 2.47 to 3.18
     - 13
   * - 5
     - 1
     - 2.69 to 3.38
     - 18
     - 0
     - 2.49 to 2.77
     - 10
   * - 6
     - 1
     - 2.55 to 3.09
     - 17
     - 0
     - 2.33 to 2.89
     - 12

The table was taken before the settings were registered in the lane and taps
5 to 8 moved a cycle ahead. With the present pipeline the 12 lanes at
``FFE_TAPS`` = 3 give 0 errors, 2.45 to 3.11 LSB rms and a peak of 11.

The precoder starts from the levels of the marked frame, as the interface
chapter states, and the first eight data symbols are as good as the rest. The
earlier rules were run without the marked frame. A larger FFE does not give a
steadily larger margin, because the spread between lanes comes from the
precoder taps and not from the FFE length.

Training frame period
---------------------

PRBS-15 seeded with all ones starts with 14 zeros, 1, 13 zeros, 11, and
stays sparse for about 150 bits. A PAM-2 frame of 41 symbols therefore holds
only three symbols of +15, and a PAM-16 frame of 41 symbols holds only six of
the sixteen levels, 20 of them at -15. Blind adaptation on such a frame sees
mostly a constant and learns the individual taps from the few transitions, so
it needs far more symbols. PAM-16 training that starts from badly converged
blind taps settles on a wrong decision-directed solution, with the upper levels
one decision low (level +15 at 215 instead of 240), and stays there. At
0 ppm and 3000 blind symbols, training at P = 41 after blind adaptation on
127-symbol frames is error free, while training on 127-symbol frames after
blind adaptation on 41-symbol frames makes 340 errors in 1000. Short frames
therefore fail in the blind phase.

.. list-table:: PAM-16 training errors in 1000 symbols after 3000 blind symbols, worst of 12 cases (-200, -151, 0, +200 ppm, skews 0.3, 7.8, 14.4)
   :header-rows: 1
   :widths: 20 40 40

   * - P
     - Earlier rules
     - Present
   * - 41, 42
     - 402, 334 (every case)
     - 380, 383 (every case)
   * - 43, 44
     - 281, 269
     - 2, 3
   * - 45 to 48
     - 0 to 9
     - 0
   * - 49, 50
     - 22, 19
     - 2, 4
   * - 67
     - 63
     - 6
   * - 127, 496
     - 0
     - 0

With the reset ``BLIND_LEN`` of 4096 the worst case at P = 41 falls from 101
to 5 errors in 1000 and at P = 42 from 29 to 2, and with 8192 it is 0 and 1.
The remaining errors below P = 50 are a property of the frame, not of the
lane. Below P = 50 the taps trained on such frames can also leave
rare wrong decisions in data mode.

Coefficient record
------------------

``coef_rdata`` is a combinational read of word ``coef_index`` of the record in
the specification's interface chapter. Word 0 returns the registered copy of ``ffe_pre_tap`` in its low
half, and absent FFE taps read zero. ``coef_write`` loads the addressed word at
the next edge. Writes to word 0 low half are ignored, and a write to word 7 loads
only the integrator. A write to any FFE word holds the LMS update of every FFE
tap in that cycle, and a write to a DFE word does the same for the DFE taps.
``clear`` wins over a write. The LMS registers are clocked through
``tte_clock_gate``, enabled by ``clear``, a write or an update, with
``scan_en`` as the test enable.

Logic timing and size
---------------------

The lane is synthesized on its own with the steps of the flow's synthesis
script (Kogge-Stone adder map, inferred clock gates, ABC area script with a
target of 8 ns) and timed with OpenSTA on the slow library (1.08 V, 125 C). The
clock is ideal and wires are not modelled. The setup uncertainty is 0.25 ns and
a late derate of 5% is applied.

Placement of the whole design costs about 2 ns on a lane path of 40 to 50
stages: scan flops are slower than the plain ones, the decision history and the
FFE sum drive nets that span the lane, and the repair buffers add stages. Every
register-to-register path must therefore keep at least 2.0 ns of slack at this
point.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 32 20

   * - ``FFE_TAPS``
     - Cells
     - Flops
     - Area (um2)
     - Worst path, slack (ns)
     - Tap-1 loop slack (ns)
   * - 3
     - 14595
     - 1045
     - 179888
     - tap 2 into ``out_sum``, 2.41
     - 2.72
   * - 4
     - 15964
     - 1100
     - 194692
     - taps 3 and 4 into ``older_sum``, 2.21
     - 2.74
   * - 5
     - 16847
     - 1154
     - 205636
     - tap 2 into ``out_sum``, 2.16
     - 2.71
   * - 6
     - 18079
     - 1208
     - 218844
     - tap 2 into ``out_sum``, 2.14
     - 2.59

The run-to-run spread of ABC on the same logic is about 0.3 ns. The registered
settings, the second output register and the picked DFE entries add about 145
flops a lane.

The whole design at ``FFE_TAPS`` = 3 after placement and one round of timing
repair (``make place``, slow corner, ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Earlier RTL
     - Present RTL
     - Stages
   * - ``history`` to the slicer value (earlier: to ``out_value``)
     - -0.794
     - 0.664
     - 30
   * - DFE taps 3 and 4 into ``older_sum`` (earlier: taps 3 to 8)
     - -0.299
     - 0.601
     - 32
   * - DFE taps 5 to 8 into ``far_sum``
     -
     - 0.444
     - 22
   * - Tap-1 loop
     - -0.087
     - 0.308
     - 32
   * - FFE products into ``out_sum``
     - -0.024
     - 0.978
     - 25
   * - ``ffe_pre_tap`` into the tap multipliers
     - -0.021
     - 0.635
     - 31
   * - ``clk_core`` WNS / TNS
     - -0.794 / -1.955
     - 0.184 / 0
     -

Slacks are in ns. The worst core path is then outside the lanes. A placement
with the same RTL but without the ``keep`` attributes gave the tap-1 loop 0.554
ns, so placement varies by about 0.25 ns on this loop.

Model and RTL comparison
------------------------

``model/tte_model/lane.py`` is a cycle-level model of ``tte_lane`` with one
variable for every register. ``model/gen_lane_vectors.py`` runs it in the closed
loop of ``system.py``, so the valid pattern, the rotator tags and the mode
changes come from the channel and the buffer model, and it writes one line per
cycle of every input and every output to ``tests/cases/lane_*.txt``. The
testbench ``tests/lane/tte_lane_check.sv`` drives the inputs and compares every
output in every cycle, except the symbol outputs while ``out_valid`` is low.
``tests/lane/run.sh`` builds it with Verilator for the ``FFE_TAPS`` given in
each file and runs all files. It then flips one bit of one expected
``out_value`` in a copy and requires that the run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Case
     - FFE_TAPS
     - Cycles
     - Content
   * - ``lane_link``
     - 4
     - 6711
     - blind, training and precoded data at +150 ppm, marks, mode 3 during blind
   * - ``lane_controls``
     - 4
     - 5090
     - -200 ppm, stalls in bursts, adaptation and timing frozen, other gains, ``clear`` and a restore of all eight words
   * - ``lane_rotator``
     - 4
     - 2236
     - -200 ppm with 20 entries held and ``rot_rate`` 8: many rotator steps
   * - ``lane_taps3``, ``lane_taps6``
     - 3, 6
     - 6711, 5090
     - the first two cases at the other FFE lengths

Every case matches in every cycle. The comparison does not cover scan, the
clock gate's test enable, or the four-state behaviour after reset.

``tests/lane/run.sh`` then runs two testbenches of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``tb_lane_reset`` ``short``, ``stopped``
     - ``tte_lane`` behind a core reset synchronizer with the 4-in-5 strobe.
       Resets of 6.1 ns at 16 points of the core cycle, of 1 to 12 edges, and
       held while ``clk_core`` is stopped and released 1 to 6 cycles after it
       starts. Every NCO load comes from a pop after the reset, and
       ``loop_latency`` holds.
   * - ``tb_rotator_hold`` ``hold``, ``lane_reset``
     - Lane capture, read side and ``tte_lane`` with timing and adaptation off,
       the integrator at +/-3355 or +/-7000 and the buffer kept at 28 to 32
       entries. At most one step is pending in every cycle, every step leaves
       the phase once with its own tagged sample, and after a lane reset that
       drops a pending tag the rotator goes on stepping.
