STATES = 16
DEPTH = 32
METRIC_BITS = 12
METRIC_MASK = (1 << METRIC_BITS) - 1
SURVIVOR_MASK = (1 << DEPTH) - 1


# TRELLIS
# State bit 3 holds the newest symbol and bit 0 the oldest. A new state s is reached from
# predecessor ((s << 1) & 15) | x, where x is the predecessor's oldest symbol. Survivor bit 0 is
# the newest decision, so bits 3:0 of a survivor always equal the state in reverse order and
# only bits 31:4 are stored in the RTL.

def predecessor(state, oldest):
    return ((state << 1) & 15) | oldest


def reverse_state(state):
    return ((state & 1) << 3) | ((state & 2) << 1) | ((state & 4) >> 1) | ((state & 8) >> 3)


def branch_level(state, oldest):
    newest = (state >> 3) & 1
    middle = ((state >> 2) & 1) + ((state >> 1) & 1) + (state & 1)
    return newest + 2 * middle + oldest - 4


def pr_level(bits):
    """Level m[k] = y[k] / 2 of PR(1,2,2,2,1) for bits b[k-4] .. b[k], oldest first."""
    symbols = [2 * b - 1 for b in bits]
    y = symbols[0] + 2 * symbols[1] + 2 * symbols[2] + 2 * symbols[3] + symbols[4]
    return y // 2


# BRANCH METRIC

def branch_metric(sample, level, m):
    distance = min(abs(sample - m * level), 127) >> 3
    return distance * distance


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# DETECTOR
# The pipeline matches the RTL: branch metrics are registered one cycle after the sample
# strobe, path metrics and survivors one cycle later, and the detected bit one cycle after
# that, so det_valid follows the sample strobe by three cycles.

class Viterbi:
    def __init__(self):
        self.reset()

    def reset(self):
        self.metrics_branch = [0] * 9
        self.branch_valid = 0
        self.metrics_path = [0] * STATES
        self.survivors = [reverse_state(s) for s in range(STATES)]
        self.survivor_valid = 0
        self.det_bit = 0
        self.det_valid = 0

    def outputs(self):
        return {"det_bit": self.det_bit, "det_valid": self.det_valid}

    def step(self, sample, sample_valid, level):
        """One clock edge. sample is the 10-bit canceller output (signed), level the LEVEL register."""
        sample = signed(sample, 10)
        level &= 0x3FF

        # OUTPUT REGISTER
        next_det_bit = self.det_bit
        if self.survivor_valid:
            next_det_bit = (self.survivors[0] >> (DEPTH - 1)) & 1
        next_det_valid = self.survivor_valid

        # ADD COMPARE SELECT
        next_path = list(self.metrics_path)
        next_survivors = list(self.survivors)
        if self.branch_valid:
            for state in range(STATES):
                from_zero = predecessor(state, 0)
                from_one = predecessor(state, 1)
                sum_zero = (self.metrics_path[from_zero] + self.metrics_branch[branch_level(state, 0) + 4]) & METRIC_MASK
                sum_one = (self.metrics_path[from_one] + self.metrics_branch[branch_level(state, 1) + 4]) & METRIC_MASK
                difference = (sum_one - sum_zero) & METRIC_MASK
                take_one = (difference >> (METRIC_BITS - 1)) & 1
                chosen = from_one if take_one else from_zero
                next_path[state] = sum_one if take_one else sum_zero
                next_survivors[state] = ((self.survivors[chosen] << 1) & SURVIVOR_MASK) | ((state >> 3) & 1)
        next_survivor_valid = self.branch_valid

        # BRANCH METRICS
        next_branch = self.metrics_branch
        if sample_valid:
            next_branch = [branch_metric(sample, level, m) for m in range(-4, 5)]
        next_branch_valid = 1 if sample_valid else 0

        self.det_bit = next_det_bit
        self.det_valid = next_det_valid
        self.metrics_path = next_path
        self.survivors = next_survivors
        self.survivor_valid = next_survivor_valid
        self.metrics_branch = next_branch
        self.branch_valid = next_branch_valid
