LANE_CTRL = 0x00
TR_GAIN = 0x04
LEVEL = 0x08
LOOP_SHIFT = 0x0C
GAIN_CODE = 0x10
OFFSET_CODE = 0x14
PHASE = 0x18
FREQ = 0x1C
LANE_STATUS = 0x20
XT_SLIPS = 0x24
TR_EVENTS = 0x28
DET_COUNT = 0x2C
XT_COEF_N = 0x30
XT_COEF_S = 0x34
EQ_COEF = 0x40

SHIFT_FIELDS = 0x0F0F
COUNT_16 = 0xFFFF
COUNT_32 = 0xFFFFFFFF


def count(value, event, limit):
    if event and value < limit:
        return value + 1
    return value


# REGISTER BLOCK
# An access passes the port registers, an access stage and the output registers, so rb_ack
# follows rb_req by three cycles. Writes land at the end of the access stage, which is the
# edge that raises rb_ack.

class LaneRegs:
    def __init__(self, eq_taps=7, tr_gain_reset=0x00000100, loop_shift_reset=0x00000605):
        self.eq_taps = eq_taps
        self.tr_gain_reset = tr_gain_reset & SHIFT_FIELDS
        self.loop_shift_reset = loop_shift_reset & SHIFT_FIELDS
        self.reset()

    def reset(self):
        self.port = (0, 0, 0, 0)
        self.access = (0, 0, 0, 0)
        self.rb_rdata = 0
        self.rb_ack = 0
        self.lane_ctrl = 0x01
        self.tr_gain = self.tr_gain_reset
        self.level = 0x50
        self.loop_shift = self.loop_shift_reset
        self.xt_coef_n = 0
        self.xt_coef_s = 0
        self.eq_coef = [0] * self.eq_taps
        self.eq_coef[(self.eq_taps - 1) // 2] = 256
        self.phase_clamp = 0
        self.slips_north = 0
        self.slips_south = 0
        self.skips = 0
        self.stuffs = 0
        self.det_count = 0

    # OUTPUTS

    def write_strobe(self, offset):
        request, write, address, _ = self.access
        return 1 if request and write and address == offset else 0

    def outputs(self):
        eq_packed = 0
        for tap, value in enumerate(self.eq_coef):
            eq_packed |= value << (10 * tap)
        wdata = self.access[3]
        return {
            "rb_rdata": self.rb_rdata,
            "rb_ack": self.rb_ack,
            "tr_en": self.lane_ctrl & 1,
            "agc_en": (self.lane_ctrl >> 1) & 1,
            "ofs_en": (self.lane_ctrl >> 2) & 1,
            "xt_en_n": (self.lane_ctrl >> 3) & 1,
            "xt_en_s": (self.lane_ctrl >> 4) & 1,
            "tr_kp": self.tr_gain & 0xF,
            "tr_ki": (self.tr_gain >> 8) & 0xF,
            "agc_shift": self.loop_shift & 0xF,
            "ofs_shift": (self.loop_shift >> 8) & 0xF,
            "level": self.level,
            "eq_coef": eq_packed,
            "xt_coef_n": self.xt_coef_n,
            "xt_coef_s": self.xt_coef_s,
            "gain_load": self.write_strobe(GAIN_CODE),
            "gain_value": wdata & 0xFFF,
            "offset_load": self.write_strobe(OFFSET_CODE),
            "offset_value": wdata & 0xFFF,
        }

    # READ MAP

    def read_value(self, offset, status):
        if offset == LANE_CTRL:
            return self.lane_ctrl
        if offset == TR_GAIN:
            return self.tr_gain
        if offset == LEVEL:
            return self.level
        if offset == LOOP_SHIFT:
            return self.loop_shift
        if offset == GAIN_CODE:
            return status["gain_code"] & 0xFFF
        if offset == OFFSET_CODE:
            return status["offset_code"] & 0xFFF
        if offset == PHASE:
            return ((status["phase_b"] & 1) << 16) | (status["phase_mu"] & 0xFFFF)
        if offset == FREQ:
            return status["freq"] & 0xFFFF
        if offset == LANE_STATUS:
            return self.phase_clamp
        if offset == XT_SLIPS:
            return (self.slips_south << 16) | self.slips_north
        if offset == TR_EVENTS:
            return (self.stuffs << 16) | self.skips
        if offset == DET_COUNT:
            return self.det_count
        if offset == XT_COEF_N:
            return self.xt_coef_n
        if offset == XT_COEF_S:
            return self.xt_coef_s
        tap = (offset - EQ_COEF) >> 2
        if offset >= EQ_COEF and tap < self.eq_taps:
            return self.eq_coef[tap]
        return 0

    def step(self, rb_req=0, rb_write=0, rb_addr=0, rb_wdata=0, gain_code=0x800, offset_code=0x800,
             phase_mu=0, phase_b=0, freq=0, phase_clamp=0, skip=0, stuff=0, slip_n=0, slip_s=0, det_valid=0):
        """One clock edge with the inputs of the current cycle."""
        status = {"gain_code": gain_code, "offset_code": offset_code, "phase_mu": phase_mu,
                  "phase_b": phase_b, "freq": freq}
        request, write, offset, wdata = self.access

        # OUTPUT REGISTERS
        self.rb_ack = request
        self.rb_rdata = self.read_value(offset, status) if request and not write else 0

        # WRITES
        strobe = self.write_strobe
        if strobe(LANE_CTRL):
            self.lane_ctrl = wdata & 0x1F
        if strobe(TR_GAIN):
            self.tr_gain = wdata & SHIFT_FIELDS
        if strobe(LEVEL):
            self.level = wdata & 0x3FF
        if strobe(LOOP_SHIFT):
            self.loop_shift = wdata & SHIFT_FIELDS
        if strobe(XT_COEF_N):
            self.xt_coef_n = wdata & 0xFFFFFF
        if strobe(XT_COEF_S):
            self.xt_coef_s = wdata & 0xFFFFFF
        for tap in range(self.eq_taps):
            if strobe(EQ_COEF + 4 * tap):
                self.eq_coef[tap] = wdata & 0x3FF

        # STICKY STATUS
        # A hardware set in the cycle of a clearing write leaves the bit set.
        cleared = self.phase_clamp & ~(wdata & 1) if strobe(LANE_STATUS) else self.phase_clamp
        self.phase_clamp = cleared | (phase_clamp & 1)

        # COUNTERS
        # A write clears the register, and an event in the cycle of that write is lost.
        if strobe(XT_SLIPS):
            self.slips_north = 0
            self.slips_south = 0
        else:
            self.slips_north = count(self.slips_north, slip_n, COUNT_16)
            self.slips_south = count(self.slips_south, slip_s, COUNT_16)
        if strobe(TR_EVENTS):
            self.skips = 0
            self.stuffs = 0
        else:
            self.skips = count(self.skips, skip, COUNT_16)
            self.stuffs = count(self.stuffs, stuff, COUNT_16)
        if strobe(DET_COUNT):
            self.det_count = 0
        else:
            self.det_count = count(self.det_count, det_valid, COUNT_32)

        # PIPELINE
        self.access = self.port
        self.port = (rb_req & 1, rb_write & 1, rb_addr & 0xFC, rb_wdata & 0xFFFFFFFF)
