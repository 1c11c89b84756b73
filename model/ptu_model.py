from collections import namedtuple

ANCHORS = 256
TONES = 2048
ENTRIES = 16
LINES = 4
REPORT_BEATS = 128
REPORT_TYPE = 0xE5
PROBE_ELEMENTS = 128
PROBE_WORDS = 32
STREAM_CYCLES = 1024
RECIPROCAL_MAX = (1 << 24) - 1
RECIPROCAL_OVERFLOW_LIMIT = 1 << 20
COUNTER_MAX = 0xFFFF
BLOCK_ID = 0x50540100

STATUS_OK = 0
STATUS_BUSY = 1
STATUS_RESET = 2
STATUS_ERROR = 3

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_LINES = 0x0002
ADDRESS_LEAVE = 0x0003
ADDRESS_STATUS = 0x0004
ADDRESS_LAST_COUNT = 0x0005
ADDRESS_PROBE_LENGTH = 0x0006
ADDRESS_STROBES_IGNORED = 0x0008
ADDRESS_REPORTS_DROPPED = 0x0009
ADDRESS_RECIP_OVERFLOWS = 0x000A
ADDRESS_PASSES = 0x000B
ADDRESS_STAGE = 0x0100
ADDRESS_COMMIT = 0x0110
ADDRESS_READ = 0x0111
ADDRESS_PROBE = 0x0200
ADDRESS_RING_REFUSED = 0xFF00
ADDRESS_NODE_STATUS = 0xFF01

COUNTER_ADDRESSES = {
    ADDRESS_STROBES_IGNORED: "strobes_ignored",
    ADDRESS_REPORTS_DROPPED: "reports_dropped",
    ADDRESS_RECIP_OVERFLOWS: "recip_overflows",
    ADDRESS_PASSES: "passes",
}

Header = namedtuple("Header", "line count exponent")


# word helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def round_shift(value, shift):
    if shift < 1:
        raise ValueError("round_shift needs a shift of at least 1")
    return (value + (1 << (shift - 1))) >> shift


def pack(i, q):
    for part in (i, q):
        if not -0x8000 <= part <= 0x7FFF:
            raise ValueError(f"part {part} does not fit 16 bits")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    if not 0 <= word <= 0xFFFFFFFF:
        raise ValueError(f"word {word:#x} does not fit 32 bits")
    return to_signed(word >> 16, 16), to_signed(word, 16)


def complex_product(left, right):
    left_i, left_q = left
    right_i, right_q = right
    return left_i * right_i - left_q * right_q, left_i * right_q + left_q * right_i


# scale alignment

def align_part(raw, exponent):
    if exponent >= 0:
        return sat16(raw << exponent)
    return round_shift(raw, -exponent)


def align(raw_word, exponent):
    if not -8 <= exponent <= 7:
        raise ValueError(f"exponent {exponent} outside -8 to 7")
    i, q = unpack(raw_word)
    return pack(align_part(i, exponent), align_part(q, exponent))


# error reports

def make_header(line, count, exponent):
    if not 0 <= line < LINES or not 0 <= count <= 0xFFFF or not -8 <= exponent <= 7:
        raise ValueError("header field out of range")
    return REPORT_TYPE | line << 8 | (exponent & 0xF) << 12 | count << 16


def parse_header(beat):
    if beat & 0xFF != REPORT_TYPE or beat >> 10 & 0x3 or beat >> 32:
        return None
    return Header(beat >> 8 & 0x3, beat >> 16 & 0xFFFF, to_signed(beat >> 12, 4))


def report_beats(line, count, exponent, raw_words):
    if len(raw_words) != ANCHORS:
        raise ValueError("a report carries 256 raw errors")
    beats = [(make_header(line, count, exponent), False)]
    for beat in range(REPORT_BEATS):
        data = raw_words[2 * beat] | raw_words[2 * beat + 1] << 32
        beats.append((data, beat == REPORT_BEATS - 1))
    return beats


# probe sequences

PROBE_CODES = {0b00: 0, 0b01: 1, 0b10: 0, 0b11: -1}
PROBE_ENCODING = {0: 0b00, 1: 0b01, -1: 0b11}


def probe_element(probe_words, line, index):
    word = probe_words[8 * line + index // 16]
    return PROBE_CODES[word >> 2 * (index % 16) & 0x3]


def probe_length(field):
    if not 0 <= field <= 0xFF:
        raise ValueError("PROBE_LENGTH is eight bits")
    if 1 <= field <= PROBE_ELEMENTS:
        return field
    return PROBE_ELEMENTS


def probe_column(probe_words, count, mask, length=PROBE_ELEMENTS):
    index = count % probe_length(length)
    return [probe_element(probe_words, line, index) if mask >> line & 1 else 0
            for line in range(LINES)]


def encode_probe(sequences):
    words = [0] * PROBE_WORDS
    for line, sequence in enumerate(sequences):
        for index, element in enumerate(sequence):
            words[8 * line + index // 16] |= PROBE_ENCODING[element] << 2 * (index % 16)
    return words


# update pass

def lms_anchor(matrix, errors, probes, mu_shift):
    if not 0 <= mu_shift <= 15:
        raise ValueError(f"mu_shift {mu_shift} outside 0 to 15")
    if any(sign not in (-1, 0, 1) for sign in probes):
        raise ValueError("probe elements are -1, 0 or +1")
    entries = [unpack(word) for word in matrix]
    error_parts = [unpack(word) for word in errors]

    terms = []
    for row in range(LINES):
        total_i = total_q = 0
        for column in range(LINES):
            product_i, product_q = complex_product(entries[4 * row + column], error_parts[column])
            total_i += product_i
            total_q += product_q
        shift = 15 + mu_shift
        terms.append((sat16(round_shift(total_i, shift)), sat16(round_shift(total_q, shift))))

    updated = []
    for n in range(ENTRIES):
        row, column = divmod(n, LINES)
        sign = probes[column]
        i, q = entries[n]
        term_i, term_q = terms[row]
        updated.append(pack(sat16(i - sign * term_i), sat16(q - sign * term_q)))
    return updated, [pack(*term) for term in terms]


# sherman-morrison pass

def reciprocal(d):
    if d == 0:
        quotient = RECIPROCAL_MAX
    else:
        quotient = min((1 << 44) // d, RECIPROCAL_MAX)
    return quotient, d <= RECIPROCAL_OVERFLOW_LIMIT


def sm_weight(pivot_word):
    a, b = unpack(pivot_word)
    quotient, overflow = reciprocal(a * a + b * b)
    return round_shift(a * quotient, 16), round_shift(-b * quotient, 16), overflow


def sm_scale(word, weight):
    product_i, product_q = complex_product(unpack(word), weight)
    return round_shift(product_i, 14), round_shift(product_q, 14)


def sm_anchor(matrix, k):
    if not 0 <= k < LINES:
        raise ValueError(f"line {k} outside 0 to 3")
    entries = [unpack(word) for word in matrix]
    weight_i, weight_q, overflow = sm_weight(matrix[5 * k])

    scaled_row = [sm_scale(matrix[4 * k + column], (weight_i, weight_q)) for column in range(LINES)]

    updated = []
    for n in range(ENTRIES):
        row, column = divmod(n, LINES)
        if row == k or column == k:
            updated.append(0)
            continue
        product_i, product_q = complex_product(entries[4 * row + k], scaled_row[column])
        i, q = entries[n]
        updated.append(pack(sat16(i - round_shift(product_i, 14)), sat16(q - round_shift(product_q, 14))))
    return updated, overflow


# interpolation and stream

def interpolate_tone(anchors, tone):
    anchor, offset = divmod(tone, 8)
    base = anchors[anchor]
    following = anchors[anchor + 1] if anchor < ANCHORS - 1 else base
    words = []
    for n in range(ENTRIES):
        base_parts = unpack(base[n])
        following_parts = unpack(following[n])
        parts = [(8 * low + 4 + offset * (high - low)) >> 3
                 for low, high in zip(base_parts, following_parts)]
        words.append(pack(*parts))
    return words


def interpolate(anchors):
    return [interpolate_tone(anchors, tone) for tone in range(TONES)]


def stream_cycle_words(anchors):
    tones = interpolate(anchors)
    cycle_words = []
    for cycle in range(STREAM_CYCLES):
        value = 0
        for half, tone in enumerate((2 * cycle, 2 * cycle + 1)):
            for n, word in enumerate(tones[tone]):
                value |= word << (512 * half + 32 * n)
        cycle_words.append(value)
    return cycle_words


def split_cycle_word(value):
    return tuple([value >> (512 * half + 32 * n) & 0xFFFFFFFF for n in range(ENTRIES)]
                 for half in range(2))


# hazard rule

def frame_cycles(lanes):
    if not 1 <= lanes <= 3:
        raise ValueError("LANES is 1 to 3")
    return -(-16 // lanes)


def stream_read_edge(anchor):
    if anchor == 0:
        return 2
    return 4 * anchor


def visible_value(anchor, burst_edge, strobe_edge):
    gap = burst_edge - strobe_edge
    read_edge = stream_read_edge(anchor)
    if gap <= read_edge - 2:
        return "new"
    if gap >= read_edge:
        return "old"
    return "held"


def granted_edge(anchor, burst_edge, strobe_edge, frame):
    if frame < 1:
        raise ValueError("frame must be at least one cycle")
    while visible_value(anchor, burst_edge, strobe_edge) == "held":
        burst_edge += frame
    return burst_edge


def commit_visibility(commit_edges, strobe_edge, frame=8):
    if not isinstance(commit_edges, dict):
        commit_edges = dict(enumerate(commit_edges))
    sources = []
    for anchor in range(ANCHORS):
        edge = commit_edges.get(anchor)
        if edge is None:
            sources.append("old")
            continue
        edge = granted_edge(anchor, edge, strobe_edge, frame)
        sources.append(visible_value(anchor, edge, strobe_edge))
    return sources


def symbol_view(old_anchors, new_anchors, commit_edges, strobe_edge, frame=8):
    sources = commit_visibility(commit_edges, strobe_edge, frame)
    return [list(new_anchors[anchor] if source == "new" else old_anchors[anchor])
            for anchor, source in enumerate(sources)]


# architectural state

class Ptu:
    def __init__(self, anchors=None):
        if anchors is None:
            anchors = [[0] * ENTRIES for _ in range(ANCHORS)]
        self.anchors = [list(anchor) for anchor in anchors]
        self.errors = [[0] * ANCHORS for _ in range(LINES)]
        self.in_reset = False
        self.ring_refused = 0
        self._reset_core_state()

    def _reset_core_state(self):
        self.mu_shift = 0
        self.active = 0xF
        self.stage = [0] * ENTRIES
        self.probe = [0] * PROBE_WORDS
        self.probe_length = PROBE_ELEMENTS
        self._latched_length = PROBE_ELEMENTS
        self.complete = [False] * LINES
        self.complete_count = [0] * LINES
        self.latched = None
        self.leave_queued = None
        self.last_count = 0
        self.strobes_ignored = 0
        self.reports_dropped = 0
        self.recip_overflows = 0
        self.passes = 0
        self._header = None
        self._beat = 0
        self._discarding = False

    def _count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))

    # resets

    def assert_core_reset(self):
        self.in_reset = True
        self._reset_core_state()

    def release_core_reset(self):
        self.in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def ring_reset(self):
        self.ring_refused = 0

    # ingress

    @property
    def ready(self):
        return not self.in_reset and self.latched is None

    def _drop(self, last):
        self._count("reports_dropped")
        self._header = None
        self._discarding = not last

    def take_beat(self, data, last):
        if self.in_reset:
            raise RuntimeError("no beat is taken during a core reset")
        if not 0 <= data < 1 << 64:
            raise ValueError("a beat is 64 bits")

        # ready stays low until the latched set's pass has read its errors
        if not self.ready:
            self.run_jobs()

        if self._discarding:
            self._discarding = not last
            return
        if self._header is None:
            self._take_header(data, last)
        else:
            self._take_data(data, last)

    def _take_header(self, data, last):
        header = parse_header(data)
        if header is None or last or not self.active >> header.line & 1:
            self._drop(last)
            return
        self.complete[header.line] = False
        self._header = header
        self._beat = 0

    def _take_data(self, data, last):
        header = self._header
        self.errors[header.line][2 * self._beat] = align(data & 0xFFFFFFFF, header.exponent)
        self.errors[header.line][2 * self._beat + 1] = align(data >> 32, header.exponent)

        if self._beat < REPORT_BEATS - 1:
            if last:
                self._drop(True)
            else:
                self._beat += 1
            return

        if not last:
            self._drop(False)
            return
        self._header = None
        self.complete[header.line] = True
        self.complete_count[header.line] = header.count
        self.check_set()

    def report(self, beats):
        for data, last in beats:
            self.take_beat(data, last)

    def check_set(self):
        if self.latched is not None or self.in_reset or not self.active:
            return False
        lines = [line for line in range(LINES) if self.active >> line & 1]
        count = self.complete_count[lines[0]]
        if not all(self.complete[line] and self.complete_count[line] == count for line in lines):
            return False
        self.latched = (count, self.active)
        self._latched_length = self.probe_length
        self.complete = [False] * LINES
        return True

    # line changes

    def write_lines(self, mask):
        self.active = mask & 0xF
        self._lines_changed()
        self.check_set()

    def _lines_changed(self):
        for line in range(LINES):
            if not self.active >> line & 1:
                self.complete[line] = False

        # a report in progress on a line that goes inactive is discarded up to its last beat, uncounted
        if self._header is not None and not self.active >> self._header.line & 1:
            self._header = None
            self._discarding = True

    def leave(self, line):
        if not 0 <= line < LINES:
            raise ValueError(f"line {line} outside 0 to 3")
        if not self.active >> line & 1 or self.leave_queued is not None:
            return STATUS_ERROR
        self.leave_queued = line
        return STATUS_OK

    # engine jobs

    def run_sm_pass(self, line=None):
        if line is None:
            line = self.leave_queued
        if line is None:
            raise RuntimeError("no Sherman-Morrison pass is queued")
        if self.leave_queued == line:
            self.leave_queued = None
        self.active &= ~(1 << line) & 0xF
        self._lines_changed()
        self.check_set()
        for anchor in range(ANCHORS):
            self.anchors[anchor], overflow = sm_anchor(self.anchors[anchor], line)
            if overflow:
                self._count("recip_overflows")

    def run_update_pass(self):
        if self.latched is None:
            raise RuntimeError("no set is latched")
        count, mask = self.latched
        lines = mask & self.active
        self.last_count = count
        probes = probe_column(self.probe, count, lines, self._latched_length)
        terms = []
        for anchor in range(ANCHORS):
            errors = [self.errors[line][anchor] if lines >> line & 1 else 0
                      for line in range(LINES)]
            self.anchors[anchor], anchor_terms = lms_anchor(
                self.anchors[anchor], errors, probes, self.mu_shift)
            terms.append(anchor_terms)
        self.latched = None
        self._count("passes")
        self.check_set()
        return terms

    def run_jobs(self):
        while True:
            if self.leave_queued is not None:
                self.run_sm_pass()
            elif self.latched is not None:
                self.run_update_pass()
            else:
                return

    def commit(self, first, offset, staged=None):
        if not 0 <= first < ANCHORS or not 0 <= offset < ANCHORS:
            raise ValueError("first anchor and offset are eight bits")
        if staged is None:
            staged = self.stage
        if len(staged) != ENTRIES:
            raise ValueError("a commit stages sixteen entries")
        if first + offset >= ANCHORS:
            return STATUS_ERROR
        for anchor in range(first, first + offset + 1):
            self.anchors[anchor] = list(staged)
        return STATUS_OK

    def read(self, anchor):
        return list(self.anchors[anchor])

    def strobe(self, stream_running):
        if self.in_reset:
            return False
        if stream_running:
            self._count("strobes_ignored")
            return False
        return True

    # registers

    def status_word(self, update_running=False, stream_running=False):
        flags = sum(1 << line for line in range(LINES) if self.complete[line])
        return (int(update_running)
                | int(self.leave_queued is not None) << 1
                | int(stream_running) << 2
                | int(self.latched is not None) << 3
                | flags << 4
                | self.active << 8)

    def read_register(self, address):
        if address >= ADDRESS_RING_REFUSED:
            if address == ADDRESS_RING_REFUSED:
                return STATUS_OK, self.ring_refused
            if address == ADDRESS_NODE_STATUS:
                return STATUS_OK, int(self.in_reset)
            return STATUS_ERROR, 0
        if self.in_reset:
            self.ring_refused = min(self.ring_refused + 1, COUNTER_MAX)
            return STATUS_RESET, 0

        if address == ADDRESS_ID:
            return STATUS_OK, BLOCK_ID
        if address == ADDRESS_CONTROL:
            return STATUS_OK, self.mu_shift
        if address == ADDRESS_LINES:
            return STATUS_OK, self.active
        if address == ADDRESS_STATUS:
            return STATUS_OK, self.status_word()
        if address == ADDRESS_LAST_COUNT:
            return STATUS_OK, self.last_count
        if address == ADDRESS_PROBE_LENGTH:
            return STATUS_OK, self.probe_length
        if address in COUNTER_ADDRESSES:
            return STATUS_OK, getattr(self, COUNTER_ADDRESSES[address])
        if ADDRESS_STAGE <= address < ADDRESS_STAGE + ENTRIES:
            return STATUS_OK, self.stage[address - ADDRESS_STAGE]
        if ADDRESS_PROBE <= address < ADDRESS_PROBE + PROBE_WORDS:
            return STATUS_OK, self.probe[address - ADDRESS_PROBE]
        return STATUS_ERROR, 0

    def write_register(self, address, data):
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError("register data is 32 bits")
        if address >= ADDRESS_RING_REFUSED:
            if address == ADDRESS_RING_REFUSED:
                self.ring_refused = 0
                return STATUS_OK
            return STATUS_ERROR
        if self.in_reset:
            self.ring_refused = min(self.ring_refused + 1, COUNTER_MAX)
            return STATUS_RESET

        if address == ADDRESS_CONTROL:
            self.mu_shift = data & 0xF
            return STATUS_OK
        if address == ADDRESS_LINES:
            self.write_lines(data & 0xF)
            return STATUS_OK
        if address == ADDRESS_LEAVE:
            return self.leave(data & 0x3)
        if address == ADDRESS_PROBE_LENGTH:
            self.probe_length = data & 0xFF
            return STATUS_OK
        if address in COUNTER_ADDRESSES:
            setattr(self, COUNTER_ADDRESSES[address], 0)
            return STATUS_OK
        if ADDRESS_STAGE <= address < ADDRESS_STAGE + ENTRIES:
            self.stage[address - ADDRESS_STAGE] = data
            return STATUS_OK
        if ADDRESS_PROBE <= address < ADDRESS_PROBE + PROBE_WORDS:
            self.probe[address - ADDRESS_PROBE] = data
            return STATUS_OK

        # ring loads and reads wait for every pass that is latched or queued
        if address == ADDRESS_COMMIT:
            if data >> 16:
                return STATUS_ERROR
            self.run_jobs()
            return self.commit(data & 0xFF, data >> 8 & 0xFF)
        if address == ADDRESS_READ:
            self.run_jobs()
            self.stage = self.read(data & 0xFF)
            return STATUS_OK
        return STATUS_ERROR
