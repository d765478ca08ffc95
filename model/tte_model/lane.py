"""Bit-exact, cycle-level model of the lane datapath (tte_lane).

Every register of the RTL has a counterpart here.  outputs() returns what the
ports show during the current cycle, clock() applies one rising edge.
"""

MODE_BLIND = 0
MODE_TRAIN = 1
MODE_DATA = 2

LOOP_CYCLES = 11
KP_POSITION = 12
KI_POSITION = 4
PHASE_STEP = 4 << 16
CENTRE_LIMIT = 3
TAG_LIMIT = 64
FINE_SHIFT = 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def interpolator_weights(u):
    """Cubic Lagrange weights at mu = u/256 on positions -1, 0, +1, +2.

    Returns the magnitudes (A, B, C, D): the weights are -A, B, C, -D.  B is
    taken from the other three so that every row sums to exactly 256.
    """
    unit = 256
    a = round_div(u * (unit - u) * (2 * unit - u), 6 * unit * unit)
    c = round_div((u + unit) * u * (2 * unit - u), 2 * unit * unit)
    d = round_div((u + unit) * u * (unit - u), 6 * unit * unit)
    return a, unit + a + d - c, c, d


WEIGHTS = [interpolator_weights(u) for u in range(256)]


def level(index):
    return 2 * index - 15


def quantize_tap(h):
    return max(-127, min(127, (h + 16) >> 5))


def lms_step(shift, fine=False):
    return 16384 >> (shift + (FINE_SHIFT if fine else 0))


def slice_value(v, mode):
    """Return (index, level) for the slicer output of value v."""
    if mode == MODE_BLIND:
        return (15, 15) if v >= 0 else (0, -15)
    if mode == MODE_TRAIN:
        index = min(15, max(0, (v >> 5) + 8))
        return index, level(index)
    coarse = v >> 5
    return (coarse + 8) & 15, 2 * coarse + 1


class Lane:
    def __init__(self, ffe_taps=4, adapt_pre_tap=False):
        assert 3 <= ffe_taps <= 6
        self.taps = ffe_taps
        # study switch only: the RTL holds c-1 at ffe_pre_tap
        self.adapt_pre_tap = adapt_pre_tap
        self.reset()

    def reset(self):
        n = self.taps
        common = dict(valid=0, mode=0, mark=0, raw=0, phase=0)
        self.config = dict(kp_shift=0, ki_shift=0, mu_ffe_shift=0, mu_dfe_shift=0, rot_rate=0,
                           ffe_init_main=0, ffe_pre_tap=0)
        self.window = [0] * 5
        self.tag = 0
        self.tag_dir = 0
        self.last_phase = 0
        self.s1 = dict(common, weights=(0, 0, 0, 0), negative=0)
        self.s2 = dict(common, products=(0, 0, 0, 0))
        self.s3 = dict(common, z=0)

        self.coef = [0] * n
        self.delay = [0] * (n - 1)
        self.s4 = dict(common, products=[0] * n, signs=[0] * n)
        self.s5 = dict(common, sum=0, signs=[0] * n)

        self.dfe = [0] * 9
        self.quant = [0] * 9
        self.table = [0] * 8
        self.history = [0] * 8
        self.history_sign = 0
        self.far_count = 0
        self.near_count = 0
        self.far_entry = [0] * 4
        self.near_entry = [0] * 2
        self.near_fresh = 0
        self.far_sum = 0
        self.older_sum = 0
        self.older_data = 0
        self.s6 = dict(common, value=0, index=0, level=0, signs=[0] * n)
        self.s7 = dict(common, value=0, index=0, error=0, level=0, signs=[0] * n, dfe_signs=[0] * 9)

        self.previous_error = 0
        self.previous_level = 0
        self.s8 = dict(valid=0, error=0)

        self.integrator = 0
        self.s9 = dict(valid=0, proportional=0)
        self.s10 = dict(valid=0, delta=0)

        self.phase = 0
        self.rotator_count = 0
        self.step_pending = 0
        self.rot_code = 0
        self.rot_step = 0
        self.rot_dir = 0

    def coef_word(self, index):
        c = self.coef + [0] * (6 - self.taps)

        def pack(high, low):
            return ((high & 0xFFFF) << 16) | (low & 0xFFFF)

        if index == 0:
            return pack(c[1], self.config["ffe_pre_tap"])
        if index in (1, 2):
            return pack(c[2 * index + 1], c[2 * index])
        if index <= 6:
            k = 2 * (index - 3) + 1
            return pack(self.dfe[k + 1], self.dfe[k])
        return pack(self.integrator, ((self.rot_code & 63) << 8) | ((self.phase >> 16) & 0xFF))

    def outputs(self, coef_index=0):
        s7 = self.s7
        taps_q = 0
        for k in range(1, 9):
            taps_q = (taps_q << 8) | (self.quant[k] & 0xFF)
        return dict(
            out_valid=s7["valid"], out_mark=s7["mark"], out_value=s7["value"] & 0xFFF,
            out_symbol=s7["index"], out_raw=s7["raw"] & 0xFF, out_phase=s7["phase"] & 0xFF,
            dfe_taps_q=taps_q, rot_code=self.rot_code, rot_step=self.rot_step, rot_dir=self.rot_dir,
            freq=self.integrator & 0xFFFF, coef_rdata=self.coef_word(coef_index))

    def clock(self, i):
        """One rising edge; i holds every input port of tte_lane by name."""
        n = self.taps
        s1, s2, s3, s4, s5 = self.s1, self.s2, self.s3, self.s4, self.s5
        s6, s7, s8, s9, s10 = self.s6, self.s7, self.s8, self.s9, self.s10
        x = self.window
        h = self.history
        q = self.quant
        sample = wrap(i["in_sample"], 8)
        # settings registered once in the lane, one cycle late
        cfg = self.config
        config = {name: i[name] for name in cfg}

        # interpolator
        phase_used = (self.phase >> 16) & 0xFF
        n1 = dict(valid=i["in_valid"], mode=i["in_mode"], mark=i["in_mark"], raw=x[2],
                  phase=self.last_phase, weights=WEIGHTS[phase_used], negative=phase_used >> 7)

        a, b, c, d = s1["weights"]
        if s1["negative"]:
            minus, centre, plus, plus2 = x[4], x[3], x[2], x[1]
        else:
            minus, centre, plus, plus2 = x[3], x[2], x[1], x[0]
        n2 = {k: s1[k] for k in ("valid", "mode", "mark", "raw", "phase")}
        n2["products"] = (-a * minus, b * centre, c * plus, -d * plus2)

        n3 = {k: s2[k] for k in ("valid", "mode", "mark", "raw", "phase")}
        n3["z"] = (sum(s2["products"]) + 32) >> 6

        # ffe products
        taps = list(self.coef) if self.adapt_pre_tap else [wrap(cfg["ffe_pre_tap"], 16)] + self.coef[1:]
        data = [s3["z"]] + self.delay
        n4 = {k: s3[k] for k in ("valid", "mode", "mark", "raw", "phase")}
        n4["products"] = [(taps[k] >> 4) * data[k] for k in range(n)]
        n4["signs"] = [int(data[k] < 0) for k in range(n)]

        # dfe taps 3..8: entries picked one cycle before the products. far_count and
        # near_count are the samples ahead of stages 1 and 2 without a decision.
        far_count = s1["valid"] + s2["valid"] + s3["valid"] + s4["valid"]
        near_count = s2["valid"] + s3["valid"] + s4["valid"]
        far_entry = [h[k - 1 - self.far_count] for k in range(5, 9)]
        near_entry = [h[2 - self.near_count], h[3 - self.near_count]]
        near_fresh = int(self.near_count == 3)
        far_sum = sum(q[k] * level(self.far_entry[k - 5]) for k in range(5, 9)) - 4
        third = h[0] if self.near_fresh else self.near_entry[0]
        older_data = int(s3["mode"] >= MODE_DATA)
        older_sum = -4 if older_data else self.far_sum + q[3] * level(third) + q[4] * level(self.near_entry[1])

        # ffe sum, dfe tap 2 and the rounding
        feedback = self.older_sum + (0 if self.older_data else q[2] * level(h[1 - s5["valid"]]))
        n5 = {k: s4[k] for k in ("valid", "mode", "mark", "raw", "phase", "signs")}
        n5["sum"] = (sum(s4["products"]) >> 7) - feedback

        # dfe first tap, slicer
        previous = h[0]
        magnitude = previous & 7 if previous >> 3 else 7 - (previous & 7)
        first = self.table[magnitude] if previous >> 3 else -self.table[magnitude]
        if s5["mode"] >= MODE_DATA:
            first = 0
        value = saturate((s5["sum"] - first) >> 3, 12)
        index, lev = slice_value(value, min(s5["mode"], MODE_DATA))
        n6 = {k: s5[k] for k in ("valid", "mode", "mark", "raw", "phase", "signs")}
        n6.update(value=value, index=index, level=lev)

        # slicer error and outputs, with the signs of the eight decisions before this one
        n7 = {k: s6[k] for k in ("valid", "mode", "mark", "raw", "phase", "value", "index", "level", "signs")}
        n7["error"] = saturate(s6["value"] - 16 * s6["level"], 8)
        n7["dfe_signs"] = [0] + [h[k] >> 3 for k in range(1, 8)] + [self.history_sign]

        # detector
        error = s7["error"]
        n8 = dict(valid=s7["valid"],
                  error=error * self.previous_level - self.previous_error * s7["level"])

        # loop filter
        timing = i["timing_en"]
        n9 = dict(valid=s8["valid"],
                  proportional=(s8["error"] << KP_POSITION) >> cfg["kp_shift"] if timing else 0)
        integrator = self.integrator
        if s8["valid"] and timing:
            integrator = saturate(integrator + ((s8["error"] << KI_POSITION) >> cfg["ki_shift"]), 16)
        n10 = dict(valid=s9["valid"], delta=wrap(s9["proportional"] + self.integrator, 24))

        # nco, rotator
        phase = self.phase
        count = self.rotator_count
        rot_code, rot_step, rot_dir = self.rot_code, 0, self.rot_dir
        if s10["valid"]:
            phase += s10["delta"]
            step = 0
            if count >= cfg["rot_rate"] and (not self.step_pending or count >= TAG_LIMIT):
                centre = wrap(self.phase >> 16, 8)
                if centre >= CENTRE_LIMIT:
                    step = 1
                elif centre <= -CENTRE_LIMIT:
                    step = -1
            if step:
                count = 0
                rot_code = (rot_code + (1 if step > 0 else -1)) & 63
                rot_step, rot_dir = 1, int(step > 0)
            else:
                count = min(count + 1, 255)
        step_pending = self.step_pending
        if rot_step:
            step_pending = 1
        elif i["in_valid"] and self.tag:
            step_pending = 0
        if i["in_valid"] and self.tag:
            phase += -PHASE_STEP if self.tag_dir else PHASE_STEP
        phase &= 0xFFFFFF

        # lms
        coef = list(self.coef)
        dfe = list(self.dfe)
        error_sign = (error > 0) - (error < 0)
        write_ffe = i["coef_write"] and i["coef_index"] <= 2
        write_dfe = i["coef_write"] and 3 <= i["coef_index"] <= 6
        if s7["valid"] and error_sign and i["adapt_ffe"] and not write_ffe:
            step_size = lms_step(cfg["mu_ffe_shift"], s7["mode"] >= MODE_DATA)
            for k in range(0 if self.adapt_pre_tap else 1, n):
                same = (error_sign > 0) != bool(s7["signs"][k])
                updated = coef[k] - step_size if same else coef[k] + step_size
                if -32768 <= updated <= 32767:
                    coef[k] = updated
        if s7["valid"] and error_sign and i["adapt_dfe"] and s7["mode"] < MODE_DATA and not write_dfe:
            step_size = lms_step(cfg["mu_dfe_shift"], s7["mode"] == MODE_TRAIN)
            for k in range(1, 9):
                positive = s7["dfe_signs"][k]
                updated = dfe[k] + step_size if (error_sign > 0) == bool(positive) else dfe[k] - step_size
                if -32768 <= updated <= 32767:
                    dfe[k] = updated
        quant = [0] + [quantize_tap(self.dfe[k]) for k in range(1, 9)]
        table = [q[1] * (2 * m + 1) for m in range(8)]

        # coefficient write
        if i["coef_write"]:
            word = i["coef_wdata"]
            high, low = wrap(word >> 16, 16), wrap(word, 16)
            word_index = i["coef_index"]
            if word_index == 0:
                coef[1] = high
            elif word_index in (1, 2):
                for k, part in ((2 * word_index, low), (2 * word_index + 1, high)):
                    if k < n:
                        coef[k] = part
            elif word_index <= 6:
                k = 2 * (word_index - 3) + 1
                dfe[k], dfe[k + 1] = low, high
            else:
                integrator = high

        # state that advances on valid
        window, tag, tag_dir, last_phase = x, self.tag, self.tag_dir, self.last_phase
        if i["in_valid"]:
            window = [sample] + x[:4]
            tag, tag_dir, last_phase = i["in_rot_step"], i["in_rot_dir"], phase_used
        delay = [s3["z"]] + self.delay[:n - 2] if s3["valid"] else self.delay
        history, history_sign = h, self.history_sign
        if s5["valid"]:
            history, history_sign = [index] + h[:7], h[7] >> 3
        previous_error, previous_level = self.previous_error, self.previous_level
        if s7["valid"]:
            previous_error, previous_level = error, s7["level"]

        if i["clear"]:
            window, tag, tag_dir, last_phase = [0] * 5, 0, 0, 0
            delay = [0] * (n - 1)
            coef = [wrap(cfg["ffe_pre_tap"], 16), wrap(cfg["ffe_init_main"], 16)] + [0] * (n - 2)
            dfe = [0] * 9
            history, history_sign = [0] * 8, 0
            previous_error = previous_level = 0
            integrator, phase, count = 0, 0, 0

        self.window, self.tag, self.tag_dir, self.last_phase = window, tag, tag_dir, last_phase
        self.coef, self.delay = coef, delay
        self.config = config
        self.dfe, self.quant, self.table = dfe, quant, table
        self.far_count, self.near_count, self.near_fresh = far_count, near_count, near_fresh
        self.far_entry, self.near_entry = far_entry, near_entry
        self.far_sum, self.older_sum, self.older_data = far_sum, older_sum, older_data
        self.history, self.history_sign = history, history_sign
        self.previous_error, self.previous_level = previous_error, previous_level
        self.integrator, self.phase = integrator, phase
        self.rotator_count = count
        self.step_pending = step_pending
        self.rot_code, self.rot_step, self.rot_dir = rot_code, rot_step, rot_dir
        self.s1, self.s2, self.s3, self.s4, self.s5 = n1, n2, n3, n4, n5
        self.s6, self.s7, self.s8, self.s9, self.s10 = n6, n7, n8, n9, n10
