import math

INTERP_TAPS = 6
INTERP_PHASES = 32
INTERP_SCALE = 64
PHASE_ONE = 1 << 16
BUFFER_ENTRIES = 8
NOMINAL_FILL = 4
SAMPLE_DELAY = 3                 # symbols on the canceller path, after the two-cycle link delay

# REGISTER DEFAULTS
# KP = 0 is the strongest proportional path. With KI = 1 a signal of 20 LSB per level step locks at
# offsets up to 0.5% in a few hundred symbols. AGC_SHIFT = 5 and OFS_SHIFT = 6 give loop time
# constants near 230 and 130 symbols.
DEFAULTS = {
    "tr_en": 1,
    "agc_en": 0,
    "ofs_en": 0,
    "xt_en_n": 0,
    "xt_en_s": 0,
    "kp": 0,
    "ki": 1,
    "agc_shift": 5,
    "ofs_shift": 6,
    "level": 80,
    "xt_coef_n": (0, 0, 0),
    "xt_coef_s": (0, 0, 0),
}


# ARITHMETIC

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


# INTERPOLATOR TABLE

def interp_weight(distance):
    if distance == 0:
        sinc = 1.0
    else:
        sinc = math.sin(math.pi * distance) / (math.pi * distance)
    return sinc * (0.5 + 0.5 * math.cos(math.pi * distance / 3))


def interp_table():
    table = []
    for phase in range(INTERP_PHASES):
        weights = [interp_weight(tap - 2 - phase / INTERP_PHASES) for tap in range(INTERP_TAPS)]
        total = sum(weights)
        row = []
        for weight in weights:
            scaled = INTERP_SCALE * weight / total
            # A value this close to a half would round differently in another language.
            if abs(abs(scaled - math.floor(scaled)) - 0.5) < 1e-6:
                raise ValueError("interpolator entry %r lies on a rounding tie" % scaled)
            row.append(round_half_away(scaled))
        table.append(row)
    return table


INTERP_TABLE = interp_table()


def eq_reset_coefficients(taps):
    coefficients = [0] * taps
    coefficients[(taps - 1) // 2] = 256
    return coefficients


def slice_level(z, level):
    return -4 + sum(1 for n in range(-4, 4) if 2 * z >= (2 * n + 1) * level)


def pack_coefficients(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


# FRONT END
# One call of step() is one rising clock edge with the given inputs. It returns the outputs as they
# stand after that edge. Every output is a register, so none depends on the inputs of the same call.

class Front:
    def __init__(self, eq_taps=7, **config):
        self.eq_taps = eq_taps
        self.eq_half = (eq_taps + 1) // 2
        self.config = dict(DEFAULTS)
        self.config["eq_coef"] = eq_reset_coefficients(eq_taps)
        self.configure(**config)
        self.reset()

    def configure(self, **config):
        for name, value in config.items():
            if name not in self.config:
                raise KeyError(name)
            if name == "eq_coef" and len(value) != self.eq_taps:
                raise ValueError("eq_coef needs %d taps" % self.eq_taps)
            self.config[name] = list(value) if isinstance(value, (list, tuple)) else value

    def reset(self):
        taps = self.eq_taps

        # sample history, x[0] is the input register
        self.x = [0] * 7

        # phase accumulator
        self.mu = 0
        self.b = 0
        self.skip_pending = 0
        self.skip = 0
        self.stuff = 0
        self.clamp = 0

        # interpolator
        self.i1_valid = 0
        self.i1_phase = 0
        self.i1_x = [0] * INTERP_TAPS
        self.i2_valid = 0
        self.i2_product = [0] * INTERP_TAPS
        self.s_valid = 0
        self.s = 0

        # equalizer
        self.delay = [0] * (taps - 1)
        self.e1_valid = 0
        self.e1_product = [0] * taps
        self.e2_valid = 0
        self.e2_low = 0
        self.e2_high = 0
        self.z_valid = 0
        self.z = 0

        # slicer, with LEVEL and its odd multiples registered
        self.level_q = 0
        self.sl_valid = 0
        self.sl_m = 0
        self.sl_z = 0

        # timing-error detector and loop filter
        self.ted_valid = 0
        self.ted_e = 0
        self.last_z = 0
        self.last_m = 0
        self.integ = 0
        self.prop = 0
        self.w = 0

        # gain and offset loops
        self.a1_valid = 0
        self.a1_err = 0
        self.a1_m = 0
        self.a2_valid = 0
        self.a2_product = 0
        self.a2_err = 0
        self.gacc = 0
        self.oacc = 0
        self.gain_q = 0
        self.offset_q = 0

        # canceller
        self.cd1_valid = 0
        self.cd1_z = 0
        self.cd2_valid = 0
        self.cd2_z = 0
        self.zline = [0] * SAMPLE_DELAY
        self.buffer = {"n": [0] * BUFFER_ENTRIES, "s": [0] * BUFFER_ENTRIES}
        self.write_ptr = {"n": 0, "s": 0}
        self.read_ptr = {"n": NOMINAL_FILL, "s": NOMINAL_FILL}
        self.slip = {"n": 0, "s": 0}
        self.c1_valid = 0
        self.c1_z = 0
        self.c1_levels = {"n": [0, 0, 0], "s": [0, 0, 0]}
        self.c2_valid = 0
        self.c2_z = 0
        self.c2_terms = {"n": [0, 0, 0], "s": [0, 0, 0]}
        self.xt_valid = 0
        self.xt_sample = 0

    # OUTPUTS

    def outputs(self):
        return {
            "gain_code": self.gain_q + 2048,
            "offset_code": self.offset_q + 2048,
            "phase_mu": self.mu,
            "phase_b": self.b,
            "freq": self.integ >> 8,
            "phase_clamp": self.clamp,
            "skip": self.skip,
            "stuff": self.stuff,
            "slip_n": self.slip["n"],
            "slip_s": self.slip["s"],
            "dec_out": self.sl_m,
            "stb_out": self.sl_valid,
            "xt_sample": self.xt_sample,
            "xt_valid": self.xt_valid,
        }

    # CLOCK EDGE

    def step(self, sample, dec_n=0, stb_n=0, dec_s=0, stb_s=0,
             gain_load=0, gain_value=2048, offset_load=0, offset_value=2048):
        cfg = self.config
        taps = self.eq_taps
        level = cfg["level"]

        # phase accumulator
        symbol = not self.skip_pending
        mu, b, skip_pending = self.mu, self.b, 0
        skip = stuff = clamp = 0
        if symbol:
            total = self.mu + self.w
            mu = total & 0xFFFF
            if total < 0:
                if self.b == 0:
                    b = 1
                    stuff = 1
                else:
                    mu = 0
                    clamp = 1
            elif total >= PHASE_ONE:
                if self.b == 1:
                    b = 0
                else:
                    skip_pending = 1
                    skip = 1

        # interpolator
        i1_phase, i1_x = self.i1_phase, self.i1_x
        if symbol:
            i1_phase = self.mu >> 11
            i1_x = [self.x[self.b + 5 - tap] for tap in range(INTERP_TAPS)]
        i2_product = self.i2_product
        if self.i1_valid:
            row = INTERP_TABLE[self.i1_phase]
            i2_product = [row[tap] * self.i1_x[tap] for tap in range(INTERP_TAPS)]
        s = self.s
        if self.i2_valid:
            s = sat((sum(self.i2_product) + 8) >> 4, 10)

        # equalizer
        delay, e1_product = self.delay, self.e1_product
        if self.s_valid:
            delay = [self.s] + self.delay[:-1]
            window = [self.s] + self.delay
            e1_product = [cfg["eq_coef"][j] * window[j] for j in range(taps)]
        e2_low, e2_high = self.e2_low, self.e2_high
        if self.e1_valid:
            e2_low = sum(self.e1_product[:self.eq_half])
            e2_high = sum(self.e1_product[self.eq_half:])
        z = self.z
        if self.e2_valid:
            z = sat((self.e2_low + self.e2_high + 128) >> 8, 10)

        # slicer
        sl_m, sl_z = self.sl_m, self.sl_z
        if self.z_valid:
            sl_m = slice_level(self.z, self.level_q)
            sl_z = self.z

        # timing-error detector
        ted_e, last_z, last_m = self.ted_e, self.last_z, self.last_m
        if self.sl_valid:
            ted_e = self.sl_z * self.last_m - self.last_z * self.sl_m
            last_z = self.sl_z
            last_m = self.sl_m

        # loop filter
        integ, prop = self.integ, self.prop
        if self.ted_valid:
            if cfg["tr_en"]:
                integ = sat(self.integ + ((self.ted_e << 4) >> cfg["ki"]), 24)
            prop = (self.ted_e << 4) >> cfg["kp"]
        w = sat((self.integ >> 8) + (self.prop if cfg["tr_en"] else 0), 16)

        # gain and offset loops
        a1_err, a1_m = self.a1_err, self.a1_m
        if self.sl_valid:
            a1_err = self.sl_z - self.sl_m * self.level_q
            a1_m = self.sl_m
        a2_product, a2_err = self.a2_product, self.a2_err
        if self.a1_valid:
            a2_product = self.a1_err * self.a1_m
            a2_err = self.a1_err
        gacc, oacc = self.gacc, self.oacc
        if gain_load:
            gacc = sat((gain_value - 2048) << cfg["agc_shift"], 24)
        elif self.a2_valid and cfg["agc_en"]:
            gacc = sat(self.gacc - self.a2_product, 24)
        if offset_load:
            oacc = sat((offset_value - 2048) << cfg["ofs_shift"], 24)
        elif self.a2_valid and cfg["ofs_en"]:
            oacc = sat(self.oacc + self.a2_err, 24)
        gain_q = sat(self.gacc >> cfg["agc_shift"], 12)
        offset_q = sat(self.oacc >> cfg["ofs_shift"], 12)

        # canceller, link-matching delay and sample line
        cd1_z = self.sl_z if self.sl_valid else self.cd1_z
        cd2_z = self.cd1_z if self.cd1_valid else self.cd2_z
        read = self.cd2_valid
        zline = self.zline
        if read:
            zline = [self.cd2_z] + self.zline[:-1]

        # canceller, neighbor buffers
        sides = {"n": (signed(dec_n, 4), stb_n, cfg["xt_en_n"]), "s": (signed(dec_s, 4), stb_s, cfg["xt_en_s"])}
        buffer, write_ptr, read_ptr, slip = {}, {}, {}, {}
        c1_levels = dict(self.c1_levels)
        for side, (dec, stb, enable) in sides.items():
            entries = list(self.buffer[side])
            wp = self.write_ptr[side]
            rp = self.read_ptr[side]
            slip[side] = 0
            if read:
                fill = (wp - rp) % BUFFER_ENTRIES
                if enable and abs(fill - NOMINAL_FILL) > 1:
                    rp = (wp - NOMINAL_FILL) % BUFFER_ENTRIES
                    slip[side] = 1
                levels = [self.buffer[side][(rp + j) % BUFFER_ENTRIES] for j in range(3)]
                c1_levels[side] = levels if enable else [0, 0, 0]
                rp = (rp + 1) % BUFFER_ENTRIES
            if stb:
                entries[wp] = dec
                wp = (wp + 1) % BUFFER_ENTRIES
            buffer[side], write_ptr[side], read_ptr[side] = entries, wp, rp
        c1_z = self.zline[-1] if read else self.c1_z

        # canceller, products and sum
        coefficients = {"n": cfg["xt_coef_n"], "s": cfg["xt_coef_s"]}
        c2_z, c2_terms = self.c2_z, self.c2_terms
        if self.c1_valid:
            c2_z = self.c1_z
            c2_terms = {side: [coefficients[side][j] * self.c1_levels[side][j] for j in range(3)]
                        for side in ("n", "s")}
        xt_sample = self.xt_sample
        if self.c2_valid:
            xt_sample = sat(self.c2_z - sum(self.c2_terms["n"]) - sum(self.c2_terms["s"]), 10)

        # COMMIT
        # Every valid bit moves one stage, so the old values are taken before any is written.
        valid = (int(symbol), self.i1_valid, self.i2_valid, self.s_valid, self.e1_valid,
                 self.e2_valid, self.z_valid, self.sl_valid, self.a1_valid, self.cd1_valid,
                 self.cd2_valid, self.c1_valid, self.c2_valid)
        (self.i1_valid, self.i2_valid, self.s_valid, self.e1_valid, self.e2_valid,
         self.z_valid, self.sl_valid, self.ted_valid, self.a2_valid, self.cd2_valid,
         self.c1_valid, self.c2_valid, self.xt_valid) = valid
        self.a1_valid = valid[7]
        self.cd1_valid = valid[7]

        self.x = [sample] + self.x[:-1]
        self.mu, self.b, self.skip_pending = mu, b, skip_pending
        self.skip, self.stuff, self.clamp = skip, stuff, clamp
        self.i1_phase, self.i1_x = i1_phase, i1_x
        self.i2_product = i2_product
        self.s = s
        self.delay, self.e1_product = delay, e1_product
        self.e2_low, self.e2_high = e2_low, e2_high
        self.z = z
        self.sl_m, self.sl_z = sl_m, sl_z
        self.level_q = level
        self.ted_e, self.last_z, self.last_m = ted_e, last_z, last_m
        self.integ, self.prop, self.w = integ, prop, w
        self.a1_err, self.a1_m = a1_err, a1_m
        self.a2_product, self.a2_err = a2_product, a2_err
        self.gacc, self.oacc, self.gain_q, self.offset_q = gacc, oacc, gain_q, offset_q
        self.cd1_z, self.cd2_z = cd1_z, cd2_z
        self.zline = zline
        self.buffer, self.write_ptr, self.read_ptr, self.slip = buffer, write_ptr, read_ptr, slip
        self.c1_z, self.c1_levels = c1_z, c1_levels
        self.c2_z, self.c2_terms = c2_z, c2_terms
        self.xt_sample = xt_sample
        return self.outputs()
