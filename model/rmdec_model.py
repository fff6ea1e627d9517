#!/usr/bin/env python3
# Bit-exact reference model and cycle schedule of the Pileus-RMDEC decoder.

import argparse
import math
import random
import sys

LIST_SIZE = 8
METRIC_BITS = 17
METRIC_MASK = (1 << METRIC_BITS) - 1
LLR_LIMIT = 127
SUPPORTED_CODES = [(r, m) for m in range(6, 11) for r in range(0, 4)]

INTERNAL = "internal"
REPETITION = "repetition"
FULL_RATE = "full_rate"
FIRST_ORDER = "first_order"


# CODE TREE

class Node:
    def __init__(self, r, level, parent, is_v_child):
        self.r = r
        self.level = level
        self.parent = parent
        self.is_v_child = is_v_child
        self.kind = node_kind(r, level)
        self.v = None
        self.u = None
        self.needs_codeword = True

    @property
    def size(self):
        return 1 << self.level

    @property
    def message_bits(self):
        if self.kind == REPETITION:
            return 1
        if self.kind == FULL_RATE:
            return self.size
        if self.kind == FIRST_ORDER:
            return self.level + 1
        return self.v.message_bits + self.u.message_bits

    def __repr__(self):
        return "RM(%d,%d)" % (self.r, self.level)


def node_kind(r, level):
    if r == 0:
        return REPETITION
    if r == level:
        return FULL_RATE
    if r == 1 and level <= 5:
        return FIRST_ORDER
    return INTERNAL


def build_tree(r, m):
    root = Node(r, m, None, False)
    grow(root)

    # last u-chain from the root needs no codeword
    node = root
    while node is not None:
        node.needs_codeword = False
        node = node.u
    return root


def grow(node):
    if node.kind != INTERNAL:
        return
    node.v = Node(node.r - 1, node.level - 1, node, True)
    node.u = Node(node.r, node.level - 1, node, False)
    grow(node.v)
    grow(node.u)


def tree_nodes(node):
    yield node
    if node.kind == INTERNAL:
        yield from tree_nodes(node.v)
        yield from tree_nodes(node.u)


def tree_leaves(root):
    return [node for node in tree_nodes(root) if node.kind != INTERNAL]


def message_length(r, m):
    return sum(math.comb(m, i) for i in range(r + 1))


def tree_census(r, m):
    root = build_tree(r, m)
    census = {INTERNAL: 0, REPETITION: 0, FULL_RATE: 0, FIRST_ORDER: 0}
    for node in tree_nodes(root):
        census[node.kind] += 1
    return census


# ARITHMETIC

def saturate(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def channel_llr(byte):
    value = byte - 256 if byte >= 128 else byte
    return max(-LLR_LIMIT, value)


def split_f(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def merge_g(a, b, v):
    return saturate(b - a if v else b + a)


def hard_decision(llr):
    return 1 if llr < 0 else 0


def parity(value):
    return bin(value).count("1") & 1


# LEAVES

class Candidate:
    def __init__(self, penalty, bits, codeword):
        self.penalty = penalty
        self.bits = tuple(bits)
        self.codeword = tuple(codeword)


def repetition_candidates(llrs):
    size = len(llrs)
    penalty_zero = sum(-x for x in llrs if x < 0)
    penalty_one = sum(x for x in llrs if x > 0)
    zero = Candidate(penalty_zero, [0], [0] * size)
    one = Candidate(penalty_one, [1], [1] * size)
    if penalty_zero <= penalty_one:
        return zero, one
    return one, zero


def full_rate_candidates(llrs):
    hard = [hard_decision(x) for x in llrs]
    weakest = min(range(len(llrs)), key=lambda i: (abs(llrs[i]), i))
    flipped = list(hard)
    flipped[weakest] ^= 1
    return (Candidate(0, hard, hard),
            Candidate(abs(llrs[weakest]), flipped, flipped))


def hadamard_transform(llrs):
    size = len(llrs)
    return [sum(llrs[i] * (1 - 2 * parity(i & j)) for i in range(size))
            for j in range(size)]


def first_order_codeword(b, j, size):
    return [b ^ parity(i & j) for i in range(size)]


def first_order_candidates(llrs):
    size = len(llrs)
    k = size.bit_length() - 1
    spectrum = hadamard_transform(llrs)
    total = sum(abs(x) for x in llrs)

    # the lower index wins a tie of magnitudes
    order = sorted(range(size), key=lambda j: (-abs(spectrum[j]), j))

    candidates = []
    for j in order[:2]:
        b = 1 if spectrum[j] < 0 else 0
        penalty = (total - abs(spectrum[j])) // 2
        bits = [b] + [(j >> t) & 1 for t in range(k)]
        candidates.append(Candidate(penalty, bits, first_order_codeword(b, j, size)))
    return tuple(candidates)


def leaf_candidates(kind, llrs):
    if kind == REPETITION:
        return repetition_candidates(llrs)
    if kind == FULL_RATE:
        return full_rate_candidates(llrs)
    return first_order_candidates(llrs)


def leaf_codeword(kind, size, bits):
    if kind == REPETITION:
        return [bits[0]] * size
    if kind == FULL_RATE:
        return list(bits)
    j = sum(bit << t for t, bit in enumerate(bits[1:]))
    return first_order_codeword(bits[0], j, size)


# PRUNER

def prune_order(valid, metric, penalties):
    """Return the ranked candidates as (c, valid, metric) for every slot's two penalties."""
    keyed = []
    for slot, (penalty_zero, penalty_one) in enumerate(penalties):
        for rank, penalty in enumerate((penalty_zero, penalty_one)):
            c = 2 * slot + rank
            keyed.append((not valid[slot], (metric[slot] + penalty) & METRIC_MASK, c))
    keyed.sort()
    return [(c, not invalid, value) for invalid, value, c in keyed]


# DECODER

class Path:
    def __init__(self, valid):
        self.valid = valid
        self.metric = 0
        self.llr = {}
        self.code = {}
        self.vcode = {}
        self.bits = ()
        self.history = ()

    def copy(self):
        other = Path(self.valid)
        other.metric = self.metric
        other.llr = dict(self.llr)
        other.code = dict(self.code)
        other.vcode = dict(self.vcode)
        other.bits = self.bits
        other.history = self.history
        return other


class Decoder:
    def __init__(self, r, m, list_size=LIST_SIZE):
        self.r = r
        self.m = m
        self.list_size = list_size
        self.root = build_tree(r, m)
        self.leaf_log = []

    def decode(self, llr_bytes):
        channel = tuple(channel_llr(x) for x in llr_bytes)
        paths = [Path(slot == 0) for slot in range(self.list_size)]
        for path in paths:
            path.llr[self.m] = channel
        self.leaf_log = []
        return self.visit(self.root, paths)

    def visit(self, node, paths):
        level = node.level
        if node.kind != INTERNAL:
            return self.decide_leaf(node, paths)

        # split
        half = node.size // 2
        for path in paths:
            a = path.llr[level]
            path.llr[level - 1] = tuple(split_f(a[i], a[i + half]) for i in range(half))
        paths = self.visit(node.v, paths)

        # merge
        for path in paths:
            a = path.llr[level]
            v = path.code[level - 1]
            path.vcode[level] = v
            path.llr[level - 1] = tuple(merge_g(a[i], a[i + half], v[i]) for i in range(half))
        paths = self.visit(node.u, paths)

        # combine
        for path in paths:
            v = path.vcode[level]
            u = path.code[level - 1]
            path.code[level] = tuple(x ^ y for x, y in zip(u, v)) + u
        return paths

    def decide_leaf(self, node, paths):
        candidates = [leaf_candidates(node.kind, path.llr[node.level]) for path in paths]
        penalties = [(pair[0].penalty, pair[1].penalty) for pair in candidates]
        ranked = prune_order([path.valid for path in paths],
                             [path.metric for path in paths], penalties)

        survivors = []
        for c, valid, metric in ranked[:self.list_size]:
            slot, rank = c >> 1, c & 1
            chosen = candidates[slot][rank]
            path = paths[slot].copy()
            path.valid = valid
            path.metric = metric
            path.code[node.level] = chosen.codeword
            path.bits = path.bits + chosen.bits
            path.history = path.history + (rank,)
            survivors.append(path)
        self.leaf_log.append([(path.valid, path.metric, path.history) for path in survivors])
        return survivors


class DecodeResult:
    def __init__(self, r, m, paths):
        self.k = message_length(r, m)
        self.message = list(paths[0].bits)
        self.metric = [path.metric for path in paths]
        self.valid = [path.valid for path in paths]

    @property
    def tie(self):
        return len(self.valid) > 1 and self.valid[1] and self.metric[1] == self.metric[0]

    def status_word(self):
        word = self.metric[0] & METRIC_MASK
        if len(self.valid) > 1 and self.valid[1]:
            word |= 1 << 30
        if self.tie:
            word |= 1 << 31
        return word


def decode(r, m, llr_bytes, list_size=LIST_SIZE):
    decoder = Decoder(r, m, list_size)
    paths = decoder.decode(llr_bytes)
    result = DecodeResult(r, m, paths)
    result.leaf_log = decoder.leaf_log
    return result


# ENCODER

def encode(r, m, message):
    root = build_tree(r, m)
    codeword, used = encode_node(root, message, 0)
    assert used == len(message) == message_length(r, m)
    return codeword


def encode_node(node, message, position):
    if node.kind != INTERNAL:
        count = node.message_bits
        bits = message[position:position + count]
        return leaf_codeword(node.kind, node.size, bits), position + count
    v, position = encode_node(node.v, message, position)
    u, position = encode_node(node.u, message, position)
    return [x ^ y for x, y in zip(u, v)] + u, position


# MESSAGE WORDS

def message_words(message, k):
    count = (k + 31) // 32
    words = [0] * count
    for index, bit in enumerate(message[:k]):
        words[index // 32] |= bit << (index % 32)
    return words


def llr_beats(llr_bytes):
    beats = []
    for t in range(len(llr_bytes) // 4):
        word = 0
        for q in range(4):
            word |= (llr_bytes[4 * t + q] & 0xFF) << (8 * q)
        beats.append(word)
    return beats


# CHANNEL

LLR_SCALE = 20

# RM(3,10) frames that the list of 8 decodes and a list of 1 does not (seed, sigma)
LIST_GAIN_FRAMES = [(3, 10, 1, 1.0), (3, 10, 3, 1.0)]

def bpsk_frame(codeword, sigma, scale, rng):
    """Return channel LLR bytes (0..255) for a codeword over BPSK with Gaussian noise."""
    out = []
    for bit in codeword:
        y = (1.0 - 2.0 * bit) + rng.gauss(0.0, sigma)
        value = max(-128, min(127, int(round(scale * y))))
        out.append(value & 0xFF)
    return out


def code_sigma(r, m):
    """Noise deviation of the test frames: most decode, and every frame has channel errors."""
    rate = message_length(r, m) / (1 << m)
    return min(1.2, 0.55 / math.sqrt(rate))


def noisy_frame(r, m, seed, sigma, scale=LLR_SCALE):
    rng = random.Random(seed)
    message = [rng.randrange(2) for _ in range(message_length(r, m))]
    return message, bpsk_frame(encode(r, m, message), sigma, scale, rng)


# PORT AND REGISTER RULES OF EACH REVISION

REVISIONS = ("A", "B")
SKID_DEPTH = 8

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_ERROR = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_TIE = 1 << 4


class PortRules:
    def __init__(self, revision):
        if revision not in REVISIONS:
            raise ValueError("revision %r is not one of %s" % (revision, ", ".join(REVISIONS)))
        self.revision = revision
        self.ready_free_entries = 2 if revision == "A" else 4
        self.take_on_previous_ready = revision == "B"
        self.has_tie = revision == "B"

    def describe(self):
        take = "the cycle before" if self.take_on_previous_ready else "the same cycle"
        stop = ", never 1 in two cycles in a row while RUN is 0" if self.take_on_previous_ready else ""
        tie = "STATUS bit 4 is TIE" if self.has_tie else "STATUS bit 4 reads 0"
        return ("revision %s: llr_ready needs %d free skid entries%s, a beat is taken on the ready "
                "of %s, %s" % (self.revision, self.ready_free_entries, stop, take, tie))


class SkidPort:
    """LLR port and skid buffer on clk. A beat is counted in the cycle after the edge that takes
    it, and llr_ready is loaded from that count."""

    def __init__(self, revision, frame_length):
        self.rules = PortRules(revision)
        self.frame_length = frame_length
        self.ready = False
        self.ready_before = False       # ready of the previous cycle
        self.ready_by_run = False       # RUN was 1 when ready was loaded
        self.counted = False            # a beat was taken at the last edge
        self.counted_by_run = False     # and ready in its cycle was loaded with RUN at 1
        self.occupancy = 0              # counted entries, parked beat included
        self.frame_entries = 0          # counted entries that belong to a frame
        self.parked = False
        self.position = 0               # beats of the current frame counted so far
        self.entries = []               # beats held, oldest first
        self.written = []               # beats written to the frame buffers, in order
        self.overflow = False

    @property
    def grant(self):
        return self.ready_before if self.rules.take_on_previous_ready else self.ready

    @property
    def busy(self):
        return self.position != 0 or self.frame_entries != 0

    def step(self, valid, beat, run, drain=True):
        """Run one cycle and return whether the beat offered in it is taken at its end."""
        taken = valid and self.grant
        last = self.frame_length - 1

        # Beat accounting
        promote = self.parked and (run or (self.counted and self.counted_by_run))
        start = 1 if promote else self.position
        in_frame = self.counted and (self.counted_by_run or run or start != 0)
        parks = self.counted and not in_frame
        position = start
        if in_frame:
            position = 0 if start == last else start + 1

        pop = self.frame_entries != 0 and drain
        occupancy = self.occupancy + int(self.counted) - int(pop)
        frame_entries = self.frame_entries + int(promote) + int(in_frame) - int(pop)

        # Ready for the next cycle. In revision B a stopped frame is taken at one beat every other
        # cycle, so no more than one beat follows it.
        in_progress = position != 0 and not (self.rules.take_on_previous_ready and self.ready)
        ready = (SKID_DEPTH - occupancy >= self.rules.ready_free_entries) and (run or in_progress)

        # Entries at the edge
        if pop:
            self.written.append(self.entries.pop(0))
        if self.grant and len(self.entries) >= SKID_DEPTH:
            self.overflow = True
        if taken:
            self.entries.append(beat)

        self.counted_by_run = self.ready_by_run
        self.ready_by_run = run
        self.counted = taken
        self.ready_before = self.ready
        self.ready = ready
        self.occupancy = occupancy
        self.frame_entries = frame_entries
        self.parked = (self.parked and not promote) or parks
        self.position = position
        return taken


class StatusRegister:
    """STATUS on hclk with its sticky bits, one cycle per step."""

    def __init__(self, revision):
        self.rules = PortRules(revision)
        self.sticky_mask = STATUS_DONE | STATUS_ERROR | STATUS_CORE_RESET
        if self.rules.has_tie:
            self.sticky_mask |= STATUS_TIE
        self.fabric_reset()

    def fabric_reset(self):
        self.sticky = 0
        self.held_tie = False

    def done_strobe(self, tie):
        """The core's done strobe takes the tie flag of the codeword with its metric."""
        self.held_tie = tie

    def value(self, sticky, busy):
        return sticky | (STATUS_BUSY if busy else 0)

    def step(self, write=None, read=False, done_event=False, error_event=False,
             core_in_reset=False, busy=False):
        """Run one cycle and return the read data, or None without a read.

        write is the data of a STATUS write in its data phase, and read a STATUS read in its
        address phase.
        """
        events = 0
        if done_event:
            events |= STATUS_DONE
            if self.rules.has_tie and self.held_tie:
                events |= STATUS_TIE
        if error_event:
            events |= STATUS_ERROR
        if core_in_reset:
            events |= STATUS_CORE_RESET

        clear = (write or 0) & self.sticky_mask
        sticky = (self.sticky & ~clear) | events

        data = None
        if read:
            data = self.value(sticky if write is not None else self.sticky, busy)
        self.sticky = sticky
        return data

    def irq(self, done_enable, error_enable, core_reset_enable):
        return bool((self.sticky & STATUS_DONE and done_enable)
                    or (self.sticky & STATUS_ERROR and error_enable)
                    or (self.sticky & STATUS_CORE_RESET and core_reset_enable))


# SCHEDULE MODEL

def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def codeword_words(level):
    return max(1, (1 << level) // 32)


class LineageError(Exception):
    pass


class Lineage:
    """Path tokens with their ancestors, and the latest write of every location by every token."""

    def __init__(self):
        self.ancestry = {}
        self.next_token = 0
        self.sequence = 0
        self.stored = {}
        self.latest = {}
        self.reads = {}

    def new_token(self, parent):
        token = self.next_token
        self.next_token += 1
        chain = {token}
        if parent is not None:
            chain |= self.ancestry[parent]
        self.ancestry[token] = frozenset(chain)
        return token

    def write(self, location, place, token):
        self.sequence += 1
        self.stored[location] = (self.sequence, token)
        self.latest.setdefault(place, {})[token] = self.sequence

    def read(self, location, place, token, what):
        self.reads[location[0]] = self.reads.get(location[0], 0) + 1
        if location not in self.stored:
            raise LineageError("%s: %s read before any write" % (what, location))
        sequence, writer = self.stored[location]
        ancestors = self.ancestry[token]
        if writer not in ancestors:
            raise LineageError("%s: %s holds data of path %d, not of the reader's lineage"
                               % (what, location, writer))
        history = self.latest.get(place, {})
        newest = max(history.get(a, -1) for a in ancestors)
        if newest != sequence:
            raise LineageError("%s: %s holds an older array of the reader's lineage"
                               % (what, location))


class Step:
    def __init__(self, kind, node, cycles, detail):
        self.kind = kind
        self.node = node
        self.cycles = cycles
        self.detail = detail
        self.reencoder_excess = 0


class Schedule:
    """Walks the code tree with the fused pass schedule and the bank and re-encoder traffic."""

    def __init__(self, r, m, engines, rng=None):
        assert 1 <= engines <= 4
        self.r = r
        self.m = m
        self.engines = engines
        self.rng = rng
        self.root = build_tree(r, m)
        self.steps = []
        self.cycle = 0
        self.produced = set()
        self.lineage = Lineage()
        self.token = [self.lineage.new_token(None) for _ in range(LIST_SIZE)]
        self.valid = [slot == 0 for slot in range(LIST_SIZE)]
        self.ptr = [[None] * 10 for _ in range(LIST_SIZE)]
        self.ptrc = [[None] * 10 for _ in range(LIST_SIZE)]

    def run(self):
        if self.root.kind != INTERNAL:
            self.pass_step(self.root, None)
            self.leaf_step(self.root)
        else:
            self.walk(self.root)
        return self

    @property
    def total(self):
        return sum(step.cycles for step in self.steps)

    @property
    def reencoder_excess(self):
        return sum(step.reencoder_excess for step in self.steps)

    def add_step(self, kind, node, cycles, detail=None):
        step = Step(kind, node, cycles, detail or {})
        self.steps.append(step)
        self.cycle += cycles
        return step

    # walk

    def walk(self, node):
        if node.kind != INTERNAL:
            self.leaf_step(node)
            return
        if node.v not in self.produced:
            self.pass_step(node, node.v)
        self.walk(node.v)
        self.pass_step(node, node.u)
        self.walk(node.u)
        if not node.is_v_child and node.needs_codeword:
            self.combine_step(node)

    # passes

    def fused_chain(self, child):
        chain = [child]
        while len(chain) < 4 and chain[-1].kind == INTERNAL:
            chain.append(chain[-1].v)
        return chain

    def pass_step(self, node, child):
        is_root = node.parent is None
        if child is None:
            chain = [node]
            stored = []
            source_level = node.level + 1
        else:
            chain = self.fused_chain(child)
            stored = [c for c in chain if c.kind == INTERNAL]
            source_level = node.level
        self.produced.update(chain)
        merge = child is not None and child is node.u

        # pointer rows of every level written
        for slot in range(LIST_SIZE):
            for c in stored:
                self.ptr[slot][c.level] = slot

        # bank reads in bit-reversed order
        source_words = (1 << source_level) // 8
        if not is_root:
            for count in range(source_words):
                word = bitrev(count, source_level - 3)
                for slot in self.live_slots():
                    bank = self.ptr[slot][source_level]
                    self.lineage.read(("stage", bank, source_level, word),
                                      ("stage", source_level, word),
                                      self.token[slot], "stage read of %r" % node)

        # queued writes after the reads
        written = 0
        for c in stored:
            words = c.size // 8
            written += words
            for slot in range(LIST_SIZE):
                for word in range(words):
                    self.lineage.write(("stage", slot, c.level, word),
                                       ("stage", c.level, word), self.token[slot])

        if is_root:
            cycles = 4 + (1 << self.m) // 4
        else:
            cycles = 4 + source_words + written
        kind = "root pass" if is_root else ("merge pass" if merge else "split pass")
        step = self.add_step(kind, node, cycles,
                             {"startup": 4, "reads": 0 if is_root else source_words,
                              "writes": 0 if is_root else written,
                              "frame": (1 << self.m) // 4 if is_root else 0})
        if merge:
            accesses = self.merge_stream(node)
            step.reencoder_excess = max(0, accesses - cycles)

    def merge_stream(self, node):
        v = node.v
        level = v.level
        if v.kind != INTERNAL:
            for slot in self.live_slots():
                for word in range(codeword_words(level)):
                    self.read_codeword(slot, self.ptrc[slot][level], "v", level, word, node)
            return self.reencoder_accesses(["v"], level, None)

        # stream the v-child's combine and keep it
        half = level - 1
        for slot in self.live_slots():
            for word in range(codeword_words(half)):
                self.read_codeword(slot, self.ptrc[slot][half], "v", half, word, node)
                self.read_codeword(slot, slot, "u", half, word, node)
        for slot in range(LIST_SIZE):
            self.ptrc[slot][level] = slot
            for word in range(codeword_words(level)):
                self.write_codeword(slot, "v", level, word)
        return self.reencoder_accesses(["v", "u"], half, level)

    # leaves

    def leaf_step(self, node):
        if node.kind == FIRST_ORDER:
            compute = math.ceil(8 / self.engines) + 7
        else:
            compute = 2
        prune = 3
        self.prune()

        write = 0
        if node.needs_codeword:
            region = "v" if node.is_v_child else "u"
            words = codeword_words(node.level)
            for slot in range(LIST_SIZE):
                if region == "v":
                    self.ptrc[slot][node.level] = slot
                for word in range(words):
                    self.write_codeword(slot, region, node.level, word)
            write = (LIST_SIZE // 2) * words
        kind = "first-order leaf" if node.kind == FIRST_ORDER else "direct leaf"
        self.add_step(kind, node, compute + prune + write,
                      {"compute": compute, "prune": prune, "write": write})

    def prune(self):
        survivors = self.choose_survivors()
        old_ptr = [list(row) for row in self.ptr]
        old_ptrc = [list(row) for row in self.ptrc]
        old_token = list(self.token)
        old_valid = list(self.valid)
        for slot, parent in enumerate(survivors):
            self.ptr[slot] = list(old_ptr[parent])
            self.ptrc[slot] = list(old_ptrc[parent])
            self.token[slot] = self.lineage.new_token(old_token[parent])
            self.valid[slot] = old_valid[parent] and slot < self.live_count(old_valid)

    def live_count(self, valid):
        return min(LIST_SIZE, 2 * sum(valid))

    def choose_survivors(self):
        """Parent slot of each survivor: the rank order, or a random choice for the lineage check."""
        live = [slot for slot in range(LIST_SIZE) if self.valid[slot]]
        count = self.live_count(self.valid)
        candidates = [slot for slot in live for _ in range(2)]
        if self.rng is None:
            chosen = candidates[:count]
        else:
            chosen = self.rng.sample(candidates, count)
        dead = [slot for slot in range(LIST_SIZE) if not self.valid[slot]]
        filler = dead + live
        return chosen + filler[:LIST_SIZE - count]

    def live_slots(self):
        return [slot for slot in range(LIST_SIZE) if self.valid[slot]]

    # re-encoder

    def combine_step(self, node):
        level = node.level
        half = level - 1
        for slot in self.live_slots():
            for word in range(codeword_words(half)):
                self.read_codeword(slot, self.ptrc[slot][half], "v", half, word, node)
                self.read_codeword(slot, slot, "u", half, word, node)
        for slot in range(LIST_SIZE):
            for word in range(codeword_words(level)):
                self.write_codeword(slot, "u", level, word)
        cycles = 2 + (1 << level) // 4
        step = self.add_step("stored combine", node, cycles)
        accesses = self.reencoder_accesses(["v", "u"], half, level)
        step.reencoder_excess = max(0, accesses + 2 - cycles)

    def read_codeword(self, reader, owner, region, level, word, node):
        if owner is None:
            raise LineageError("codeword read of %r: no pointer for level %d" % (node, level))
        self.lineage.read(("code", owner, region, level, word), ("code", region, level, word),
                          self.token[reader], "codeword read at %r" % node)

    def write_codeword(self, slot, region, level, word):
        self.lineage.write(("code", slot, region, level, word), ("code", region, level, word),
                           self.token[slot])

    def reencoder_accesses(self, regions, read_level, write_level):
        """Accesses of the busier of RE0 and RE1 for one read and one write of every slot."""
        busiest = 0
        for memory in range(2):
            owned = range(4 * memory, 4 * memory + 4)
            count = 0
            for region in regions:
                if region == "v":
                    sources = {self.ptrc[slot][read_level] for slot in range(LIST_SIZE)}
                    count += sum(1 for s in sources if s in owned) * codeword_words(read_level)
                else:
                    count += 4 * codeword_words(read_level)
            if write_level is not None:
                count += 4 * codeword_words(write_level)
            busiest = max(busiest, count)
        return busiest

    # report

    def breakdown(self):
        rows = {}
        for step in self.steps:
            if step.kind == "root pass":
                add(rows, "root passes from the frame buffer", step.cycles)
            elif step.kind in ("split pass", "merge pass"):
                add(rows, "other passes: start-up", step.detail["startup"])
                add(rows, "other passes: bank reads", step.detail["reads"])
                add(rows, "other passes: bank writes", step.detail["writes"])
            elif step.kind == "first-order leaf":
                add(rows, "first-order leaves", step.cycles)
            elif step.kind == "direct leaf":
                add(rows, "repetition and full-rate leaves", step.cycles)
            else:
                add(rows, "stored combines", step.cycles)
        return rows


def add(rows, key, value):
    rows[key] = rows.get(key, 0) + value


def codeword_cycles(r, m, engines):
    return Schedule(r, m, engines).run().total


def print_cycle_table(out=sys.stdout):
    out.write("code       k   leaves  cycles at LEAF_ENGINES = 1     2     3     4"
              "   re-encoder excess\n")
    for r, m in SUPPORTED_CODES:
        counts = [Schedule(r, m, engines).run() for engines in (1, 2, 3, 4)]
        leaves = len(tree_leaves(build_tree(r, m)))
        out.write("RM(%d,%2d) %4d %6d %25d %5d %5d %5d %8d\n"
                  % (r, m, message_length(r, m), leaves,
                     *[s.total for s in counts], counts[2].reencoder_excess))

    schedule = Schedule(3, 10, 3).run()
    out.write("\nRM(3,10) at 3 engines\n")
    for key, value in schedule.breakdown().items():
        out.write("  %-40s %5d\n" % (key, value))
    out.write("  %-40s %5d\n" % ("total", schedule.total))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=REVISIONS, help="print the port and register rules")
    args = parser.parse_args()
    if args.revision:
        print(PortRules(args.revision).describe())
    print_cycle_table()
