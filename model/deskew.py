BUFFER_BITS = 16384
BUFFER_WORDS = 512
RESPONSE_CYCLES = 5
LOAD_CYCLES = 2


# BUFFER WORDS
# Word w lies in SRAM w & 1 at address w >> 1. A word that was never written is returned with
# its bits flagged as unknown, because the SRAM is not cleared by reset.

class DeskewBuffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.cycle = 0
        self.bit_count = 0
        self.packer = 0
        self.sram = [[None] * 256, [None] * 256]
        self.write_at = {}
        self.read_at = {}
        self.response_at = {}
        self.base = 0
        self.base_at = {}
        self.last_request = None
        self.dsk_data = 0
        self.dsk_unknown = 0
        self.dsk_valid = 0
        self.collisions = 0
        self.same_word_collisions = 0
        self.writes = 0
        self.reads = 0

    def outputs(self):
        return {"dsk_data": self.dsk_data, "dsk_valid": self.dsk_valid, "dsk_unknown": self.dsk_unknown}

    def word(self, index):
        return self.sram[index & 1][(index >> 1) & 255]

    def read(self, position):
        first = (position >> 5) % BUFFER_WORDS
        second = (first + 1) % BUFFER_WORDS
        value = 0
        unknown = 0
        for part, index in enumerate((first, second)):
            content = self.word(index)
            if content is None:
                unknown |= 0xFFFFFFFF << (32 * part)
            else:
                value |= content << (32 * part)
        offset = position & 31
        return (value >> offset) & 0xFFFFFFFF, (unknown >> offset) & 0xFFFFFFFF

    def step(self, det_bit=0, det_valid=0, mark_pos=0, mark_load=0, dsk_req=0, dsk_word=0):
        """One clock edge with the inputs of the current cycle at the lane ports."""
        now = self.cycle

        # OUTPUT REGISTERS
        if now + 1 in self.response_at:
            self.dsk_data, self.dsk_unknown = self.response_at.pop(now + 1)
            self.dsk_valid = 1
        else:
            self.dsk_valid = 0

        # SRAM CYCLE
        # A write takes the cycle first, and a read issued in the same cycle moves to the next one.
        write = self.write_at.pop(now, None)
        read = self.read_at.pop(now, None)
        if read is not None:
            if write is not None:
                self.collisions += 1
                first = (read[0] >> 5) % BUFFER_WORDS
                if write[0] in (first, (first + 1) % BUFFER_WORDS):
                    self.same_word_collisions += 1
                self.read_at[now + 1] = read
            else:
                self.reads += 1
                position, answer_cycle = read
                self.response_at[answer_cycle] = self.read(position)
        if write is not None:
            index, value = write
            self.sram[index & 1][index >> 1] = value
            self.writes += 1

        # PACKER
        if det_valid:
            self.packer |= (det_bit & 1) << (self.bit_count & 31)
            if self.bit_count & 31 == 31:
                self.write_at[now + 1] = (self.bit_count >> 5, self.packer)
                self.packer = 0
            self.bit_count = (self.bit_count + 1) % BUFFER_BITS

        # SECTOR BASE
        if now in self.base_at:
            self.base = self.base_at.pop(now)
        if mark_load:
            self.base_at[now + LOAD_CYCLES] = mark_pos & (BUFFER_BITS - 1)

        # REQUESTS
        if dsk_req:
            if self.last_request is not None and now - self.last_request < 2:
                raise ValueError("requests closer than every other cycle at cycle %d" % now)
            self.last_request = now
            position = (self.base + 32 * (dsk_word & 511)) % BUFFER_BITS
            if now + 1 in self.read_at:
                raise ValueError("read slot taken at cycle %d" % (now + 1))
            self.read_at[now + 1] = (position, now + RESPONSE_CYCLES)

        self.cycle = now + 1
