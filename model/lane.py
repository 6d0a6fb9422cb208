from model.channel import afe_sample
from model.dsp import Front
from model.viterbi import Viterbi

LINK_REGISTERS = 3               # slicer register, own edge register, neighbor's edge register
SAMPLE_REGISTERS = 2             # testbench analog register, top capture register
CODE_REGISTERS = 2               # lane output register, top launch register


class Lane:
    """Front end and Viterbi detector of one lane, stepped once a clock edge."""

    def __init__(self, eq_taps=7, gain_code=None, offset_code=None, **config):
        self.front = Front(eq_taps, **config)
        self.code_writes = {"gain": gain_code, "offset": offset_code}
        self.viterbi = Viterbi()
        self.front_out = self.front.outputs()
        self.bits = []
        self.stream = []
        self.skips = 0
        self.stuffs = 0
        self.clamps = 0
        self.slips_north = 0
        self.slips_south = 0

    def step(self, sample, north=(0, 0), south=(0, 0)):
        canceller = self.front_out
        gain, offset = self.code_writes["gain"], self.code_writes["offset"]
        self.code_writes = {"gain": None, "offset": None}
        out = self.front.step(sample, dec_n=north[0], stb_n=north[1], dec_s=south[0], stb_s=south[1],
                              gain_load=int(gain is not None), gain_value=gain or 2048,
                              offset_load=int(offset is not None), offset_value=offset or 2048)
        self.front_out = out
        self.viterbi.step(canceller["xt_sample"], canceller["xt_valid"], self.front.config["level"])

        self.skips += out["skip"]
        self.stuffs += out["stuff"]
        self.clamps += out["phase_clamp"]
        self.slips_north += out["slip_n"]
        self.slips_south += out["slip_s"]
        detected = self.viterbi.outputs()
        if detected["det_valid"]:
            self.bits.append(detected["det_bit"])
            self.stream.append(detected["det_bit"])
        else:
            self.stream.append(None)
        return out

    def counters(self):
        front = self.front
        return {"skips": self.skips, "stuffs": self.stuffs, "slips_north": self.slips_north,
                "slips_south": self.slips_south, "clamp": int(self.clamps > 0), "clamps": self.clamps,
                "freq": front.integ >> 8,
                "bits": len(self.bits)}


def run_lanes(analog, configs, quiet=64, eq_taps=7, trace=None, port_codes=None):
    """Step all lanes over the analog stream (lanes x cycles, 1/16 LSB) after a quiet start.

    The quiet cycles stand for the bench's idle time after reset, in which every sample is zero
    and each lane settles to the same state whatever its length. The AFE codes reach the sample
    through the lane's output register, the top's launch register and the AFE, and the sample
    reaches the lane through the bench's analog register and the top's capture register.
    With port_codes given, the codes that each lane's AFE applies to analog value i are appended
    to it as one list of (gain, offset) pairs per value.
    """
    lanes = [Lane(eq_taps, **config) for config in configs]
    count = len(lanes)
    total = len(analog[0])
    link = [[(0, 0)] * LINK_REGISTERS for _ in range(count)]
    codes = [[(2048, 2048)] * CODE_REGISTERS for _ in range(count)]
    samples = [[0] * SAMPLE_REGISTERS for _ in range(count)]

    for cycle in range(quiet + total + SAMPLE_REGISTERS):
        index = cycle - quiet
        outputs = []
        for number, lane in enumerate(lanes):
            north = link[number - 1][0] if number > 0 else (0, 0)
            south = link[number + 1][0] if number < count - 1 else (0, 0)
            outputs.append(lane.step(samples[number][0], north, south))

        applied = []
        for number, out in enumerate(outputs):
            link[number] = link[number][1:] + [(out["dec_out"], out["stb_out"])]

            # AFE sees the codes that stood at the port when the analog register took this value
            gain, offset = codes[number][0]
            codes[number] = codes[number][1:] + [(out["gain_code"], out["offset_code"])]
            value = int(analog[number][index]) if 0 <= index < total else 0
            samples[number] = samples[number][1:] + [afe_sample(value, gain, offset)]
            applied.append((gain, offset))
        if port_codes is not None and 0 <= index < total:
            port_codes.append(applied)

        if trace is not None:
            trace(cycle, lanes, outputs)
    return lanes
