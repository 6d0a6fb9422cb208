from collections import deque

# CONSTANTS
SYNC_PATTERN = 0x1ACFFC1D
IDENTIFIER = 0x52444301
WINDOW_BITS = 15360
BUFFER_BITS = 16384
FIFO_WORDS = 16
ANSWER_LATENCY = 5       # dsk_req to dsk_valid at the lane's ports
COUNT_MASK = 0x7FFF      # detected-bit counts and read positions are 15 bits
WORD_MASK = 0xFFFFFFFF
OVERFLOW_BITS = 32 * 513 - 3   # 32 * (floor(R / 32) + 513) - 3

REGISTER_NAMES = {
    0x00: "ID", 0x04: "CTRL", 0x08: "SECTOR_WORDS", 0x0C: "SYNC_PATTERN", 0x10: "ERR",
    0x14: "MISSING_COUNT", 0x18: "OVERFLOW_COUNT", 0x1C: "SECTOR_COUNT",
    0x20: "SKEW_0", 0x24: "SKEW_1", 0x28: "SKEW_2", 0x2C: "SKEW_3", 0x30: "WORD_COUNT",
}


def lowest(mask):
    for lane in range(4):
        if mask >> lane & 1:
            return lane
    return 0


def next_lane(mask, lane):
    for other in range(lane + 1, 4):
        if mask >> other & 1:
            return other
    return None


def popcount(mask):
    return bin(mask).count("1")


def decode(address):
    """Map an APB byte address to ("top", offset), ("lane", k, offset), or None for an error."""
    if address & 3:
        return None
    if address < 0x80:
        return ("top", address)
    if 0x400 <= address < 0x800 and (address & 0xFF) < 0x80:
        return ("lane", (address >> 8) & 3, address & 0xFF)
    return None


# LANE PORTS
class LaneBuffer:
    """The lane as the top sees it at its east edge.

    A request in cycle r reads the buffer with every word whose 32nd bit left det_valid in cycle r or
    before, and answers in cycle r + 5. Only overwritten words depend on this timing."""

    def __init__(self, keep_data=True):
        self.keep_data = keep_data
        self.memory = [0] * (BUFFER_BITS // 32)
        self.bits = 0
        self.packing = 0
        self.mark_register = 0
        self.mark_in_use = 0
        self.answers = deque()

    def step(self, cycle, bit, request, word, mark_load, mark_position):
        answer = None
        if self.answers and self.answers[0][0] == cycle:
            answer = self.answers.popleft()[1]

        if bit is not None:
            if self.keep_data:
                self.packing |= bit << (self.bits & 31)
                if self.bits & 31 == 31:
                    self.memory[(self.bits >> 5) & 511] = self.packing
                    self.packing = 0
            self.bits += 1

        if request:
            start = (self.mark_in_use + 32 * word) % BUFFER_BITS
            low = self.memory[(start >> 5) & 511]
            high = self.memory[((start >> 5) + 1) & 511]
            data = ((high << 32 | low) >> (start & 31)) & WORD_MASK
            self.answers.append((cycle + ANSWER_LATENCY, data))

        self.mark_in_use = self.mark_register
        if mark_load:
            self.mark_register = mark_position
        return answer


# TOP REGISTERS
class Registers:
    def __init__(self, sector_words=512, lane_en=0xF, sync_pattern=SYNC_PATTERN):
        self.lane_en = lane_en & 0xF
        self.sector_words = sector_words & 0x3FF
        self.sync_pattern = sync_pattern & WORD_MASK
        self.err = 0
        self.missing_count = 0
        self.overflow_count = 0
        self.sector_count = 0
        self.word_count = 0
        self.skew = [0, 0, 0, 0]

    def read(self, offset):
        values = {
            0x00: IDENTIFIER, 0x04: self.lane_en, 0x08: self.sector_words, 0x0C: self.sync_pattern,
            0x10: self.err, 0x14: self.missing_count, 0x18: self.overflow_count, 0x1C: self.sector_count,
            0x20: self.skew[0], 0x24: self.skew[1], 0x28: self.skew[2], 0x2C: self.skew[3],
            0x30: self.word_count,
        }
        return values.get(offset, 0)

    def write(self, offset, data):
        if offset == 0x04:
            self.lane_en = data & 0xF
        elif offset == 0x08:
            self.sector_words = data & 0x3FF
        elif offset == 0x0C:
            self.sync_pattern = data & WORD_MASK
        elif offset == 0x10:
            self.err &= ~data & 0xFF
        elif offset == 0x14:
            self.missing_count = 0
        elif offset == 0x18:
            self.overflow_count = 0
        elif offset == 0x1C:
            self.sector_count = 0
        elif offset == 0x30:
            self.word_count = 0

    def events(self, overflow, missing, sector_done, transfer):
        self.err |= (overflow & 0xF) | (missing & 0xF) << 4
        self.overflow_count = min(0xFFFF, self.overflow_count + popcount(overflow))
        self.missing_count = min(0xFFFF, self.missing_count + popcount(missing))
        self.sector_count = min(0xFFFF, self.sector_count + sector_done)
        self.word_count = min(WORD_MASK, self.word_count + transfer)


# TOP LEVEL
class Top:
    """Cycle model of rdc_top with four lanes at their ports.

    Cycle 0 is the first clk cycle after the core reset synchronizer releases. A lane's bit in cycle t is
    the value of det_bit while det_valid is high in that cycle, and fmt_ready is the value in that cycle."""

    def __init__(self, sector_words=512, lane_en=0xF, sync_pattern=SYNC_PATTERN, keep_data=True):
        self.registers = Registers(sector_words, lane_en, sync_pattern)
        self.lanes = [LaneBuffer(keep_data) for _ in range(4)]
        self.cycle = 0

        # sync detection
        self.input_valid = [0] * 4
        self.input_bit = [0] * 4
        self.shift = [0] * 4
        self.count = [0] * 4
        self.rest = [0] * 4
        self.mark = [0] * 4
        self.mark_position = [0] * 4
        self.valid_delayed = [0] * 4

        # sector windows
        self.window_open = False
        self.first = 0
        self.window_count = 0
        self.marked = 0
        self.window_position = [0] * 4
        self.queue = deque()
        self.closed_entry = None
        self.missing_event = 0

        # merge
        self.active = False
        self.loading = False
        self.present = 0
        self.current = 0
        self.word = 0
        self.last_word = 0
        self.read_position = [0] * 4
        self.open_lanes = 0
        self.eligible = [False] * 4
        self.credits = FIFO_WORDS
        self.request = 0
        self.request_word = 0
        self.mark_load = 0
        self.mark_out = [0] * 4
        self.overflow_event = 0
        self.sector_done = 0

        # output FIFO and formatter port
        self.answer_valid = 0
        self.answer_data = [0] * 4
        self.fifo = deque()
        self.out_valid = False
        self.out_lane = 0
        self.out_data = 0
        self.skid_valid = False
        self.skid_lane = 0
        self.skid_data = 0
        self.transfer_event = 0

        # records
        self.transfers = []
        self.sectors = []
        self.overflows = []
        self.missing = []
        self.progress = 0

    def step(self, bits, ready):
        """Advance one clk cycle. bits holds each lane's detected bit (0, 1 or None) for this cycle."""
        cycle = self.cycle
        registers = self.registers
        lane_en = registers.lane_en

        # LANES
        answers = 0
        answer_data = [0] * 4
        for lane in range(4):
            data = self.lanes[lane].step(cycle, bits[lane], self.request >> lane & 1, self.request_word,
                                         self.mark_load >> lane & 1, self.mark_out[lane])
            if data is not None:
                answers |= 1 << lane
                answer_data[lane] = data

        # FORMATTER PORT
        transfer = self.out_valid and ready
        if transfer:
            self.transfers.append((cycle, self.out_lane, self.out_data))
        pop = bool(self.fifo) and not self.skid_valid
        head = self.fifo[0] if pop else None

        # MERGE ISSUE
        load = not self.active and bool(self.queue)
        issue = (self.active and not self.loading and self.eligible[self.current] and self.credits > 0
                 and not self.request >> self.current & 1)

        # SECTOR WINDOW
        take = 0
        for lane in range(4):
            if self.mark[lane] and lane_en >> lane & 1 and not (self.window_open and self.marked >> lane & 1):
                take |= 1 << lane
        opening = not self.window_open and take != 0
        if self.window_open:
            closing = self.valid_delayed[self.first] == 1 and self.window_count == WINDOW_BITS - 1
            marked_next = self.marked | take
            first_next = self.first
        else:
            closing = False
            marked_next = take
            first_next = lowest(take) if take else self.first
        position_next = list(self.window_position)
        for lane in range(4):
            if take >> lane & 1:
                position_next[lane] = self.mark_position[lane]
        live = self.window_open or opening
        all_in = (marked_next | ~lane_en) & 0xF == 0xF
        close = live and (closing or all_in)
        if opening:
            window_count_next = 0
        elif self.window_open:
            window_count_next = self.window_count + self.valid_delayed[self.first]
        else:
            window_count_next = self.window_count

        # OVERFLOW RULE AND REQUEST RULE
        # The overflow rule fires three bits before the overwrite, which covers the cycles from a request
        # to the lane's buffer read. A lane with no word left to request in the current sector is held to
        # its queued sector's mark.
        overflow_next = 0
        eligible_next = [False] * 4
        for lane in range(4):
            count = self.count[lane]
            position = self.read_position[lane]
            eligible_next[lane] = (count - position) & COUNT_MASK >= 64
            checked = self.open_lanes >> lane & 1
            if not checked and self.queue and self.queue[0][0] >> lane & 1:
                position = self.queue[0][1][lane]
                checked = 1
            if checked and self.valid_delayed[lane] and (count - (position & ~31)) & COUNT_MASK == OVERFLOW_BITS:
                overflow_next |= 1 << lane

        # REGISTER EVENTS
        registers.events(self.overflow_event, self.missing_event, self.sector_done, self.transfer_event)
        if self.overflow_event:
            self.overflows.append((cycle, self.overflow_event))

        # UPDATE: formatter port
        if not self.out_valid or ready:
            if self.skid_valid:
                self.out_valid, self.out_lane, self.out_data = True, self.skid_lane, self.skid_data
                self.skid_valid = False
            elif pop:
                self.out_valid, self.out_lane, self.out_data = True, head[0], head[1]
            else:
                self.out_valid = False
        elif pop:
            self.skid_valid, self.skid_lane, self.skid_data = True, head[0], head[1]
        self.transfer_event = 1 if transfer else 0

        # UPDATE: output FIFO
        if pop:
            self.fifo.popleft()
        if self.answer_valid:
            lane = lowest(self.answer_valid)
            self.fifo.append((lane, self.answer_data[lane]))
        self.answer_valid = answers
        self.answer_data = answer_data
        self.credits += (1 if pop else 0) - (1 if issue else 0)

        # UPDATE: merge
        self.sector_done = 0
        if load:
            present, positions = self.queue.popleft()
            self.active = True
            self.loading = True
            self.present = present
            self.open_lanes = present
            self.current = lowest(present)
            self.word = 0
            self.last_word = (registers.sector_words - 1) & 0x3FF
            for lane in range(4):
                if present >> lane & 1:
                    self.read_position[lane] = positions[lane]
                    self.mark_out[lane] = positions[lane] & (BUFFER_BITS - 1)
            self.mark_load = present
        else:
            self.loading = False
            self.mark_load = 0
        if issue:
            lane = self.current
            self.request = 1 << lane
            self.request_word = self.word & 0x1FF
            self.read_position[lane] = (self.read_position[lane] + 32) & COUNT_MASK
            if self.word == self.last_word:
                self.open_lanes &= ~(1 << lane)
            following = next_lane(self.present, lane)
            if following is not None:
                self.current = following
            elif self.word == self.last_word:
                self.active = False
                self.sector_done = 1
            else:
                self.word += 1
                self.current = lowest(self.present)
        else:
            self.request = 0
        self.eligible = eligible_next
        self.overflow_event = overflow_next

        # UPDATE: sector window and mark queue
        # A sector enters the queue in the cycle after its window closes.
        if self.closed_entry is not None:
            record = self.closed_entry
            record["queued"] = len(self.queue) < 2
            if record["queued"]:
                self.queue.append((record["present"], record["positions"]))
            self.closed_entry = None
        self.missing_event = 0
        if close:
            missing = lane_en & ~marked_next & 0xF
            self.missing_event = missing
            for lane in range(4):
                if marked_next >> lane & 1:
                    registers.skew[lane] = (position_next[lane] - position_next[first_next]) & (BUFFER_BITS - 1)
                else:
                    registers.skew[lane] = 0
            record = {"cycle": cycle, "first": first_next, "present": marked_next,
                      "positions": tuple(position_next), "missing": missing, "queued": False}
            self.sectors.append(record)
            self.closed_entry = record
            if missing:
                self.missing.append((cycle, missing))
        self.window_open = live and not close
        self.first = first_next
        self.marked = marked_next if live and not close else 0
        self.window_position = position_next
        self.window_count = window_count_next

        # UPDATE: sync detection
        pattern = registers.sync_pattern
        rest_load = (registers.sector_words & 0x3FF) << 5
        for lane in range(4):
            valid = self.input_valid[lane]
            hit = False
            if valid:
                shifted = ((self.shift[lane] << 1) | self.input_bit[lane]) & WORD_MASK
                hit = self.rest[lane] == 0 and shifted == pattern
                self.shift[lane] = shifted
            if hit:
                self.mark_position[lane] = (self.count[lane] + 1) & COUNT_MASK
                self.rest[lane] = rest_load
            elif valid and self.rest[lane]:
                self.rest[lane] -= 1
            self.mark[lane] = 1 if hit else 0
            self.valid_delayed[lane] = valid
            if valid:
                self.count[lane] = (self.count[lane] + 1) & COUNT_MASK
            bit = bits[lane]
            self.input_valid[lane] = 0 if bit is None else 1
            self.input_bit[lane] = 0 if bit is None else bit

        if transfer or issue or pop or answers or load:
            self.progress = cycle
        self.cycle += 1
        return transfer

    def idle(self):
        return (not self.active and not self.queue and self.closed_entry is None and not self.fifo
                and not self.out_valid and not self.skid_valid and self.answer_valid == 0
                and self.credits == FIFO_WORDS and not self.transfer_event and not self.sector_done
                and not self.overflow_event and not self.missing_event)


def ready_at(fmt_ready, cycle):
    if fmt_ready is None:
        return True
    if callable(fmt_ready):
        return bool(fmt_ready(cycle))
    return bool(fmt_ready[cycle]) if cycle < len(fmt_ready) else True


def run(bit_streams_per_lane, sector_words=512, lane_en=0xF, sync_pattern=SYNC_PATTERN, fmt_ready=None,
        settle=256, keep_data=True):
    """Run the model over the given streams and return the Top instance after it settles."""
    top = Top(sector_words, lane_en, sync_pattern, keep_data)
    streams = [list(stream) for stream in bit_streams_per_lane]
    while len(streams) < 4:
        streams.append([])
    length = max(len(stream) for stream in streams)
    if fmt_ready is not None and not callable(fmt_ready):
        length = max(length, len(fmt_ready))
    cycle = 0
    while True:
        bits = [stream[cycle] if cycle < len(stream) else None for stream in streams]
        top.step(bits, ready_at(fmt_ready, cycle))
        cycle += 1
        if cycle >= length and (top.idle() or cycle - top.progress > settle):
            break
    return top


def expected_words(bit_streams_per_lane, sector_words=512, lane_en=0xF, sync_pattern=SYNC_PATTERN,
                   fmt_ready=None, detail=False):
    """Words at the formatter port, in order, as a list of (lane, data).

    bit_streams_per_lane holds four sequences with one entry per clk cycle: 0 or 1 for a cycle in which
    the lane's det_valid is high, None for a cycle without a bit. A plain list of bits gives one bit a
    cycle. fmt_ready is a sequence of 0 and 1 per cycle (1 after its end), a function of the cycle, or
    None for always ready. Cycle 0 is the first cycle after the core reset synchronizer releases.

    With detail set, the Top instance is returned as well: its transfers list gives (cycle, lane, data),
    sectors lists every closed window, overflows and missing give (cycle, lane mask), and registers
    holds the top registers after the run."""
    top = run(bit_streams_per_lane, sector_words, lane_en, sync_pattern, fmt_ready)
    words = [(lane, data) for _, lane, data in top.transfers]
    if detail:
        return words, top
    return words
