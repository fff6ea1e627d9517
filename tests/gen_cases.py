#!/usr/bin/env python3
# Generates the testbench vector files in tests/cases from the decoder model.

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import rmdec_model as model

CASES = os.path.join(HERE, "cases")
TERMINATOR = 0xFFFFFFFF
TIE_SCALE = 2                       # coarse LLRs make equal final metrics likely
TIE_SEARCH = 400
NOISIER = 1.3                       # noise factor of the frames that reorder the list


# RECORDS

class Frame:
    def __init__(self, r, m, llr, sent=None, note=""):
        self.r = r
        self.m = m
        self.llr = llr
        self.sent = sent
        self.note = note
        self.result = model.decode(r, m, llr)

    @property
    def k(self):
        return model.message_length(self.r, self.m)

    def channel_errors(self):
        if self.sent is None:
            return None
        codeword = model.encode(self.r, self.m, self.sent)
        hard = [model.hard_decision(model.channel_llr(x)) for x in self.llr]
        return sum(a != b for a, b in zip(codeword, hard))

    def words(self):
        header = (self.r << 24) | (self.m << 16) | self.k
        return ([header] + model.llr_beats(self.llr)
                + model.message_words(self.result.message, self.k)
                + [self.result.status_word()])

    def describe(self):
        errors = self.channel_errors()
        if self.sent is None:
            outcome = "constructed"
        else:
            outcome = "%3d channel errors, %s" % (
                errors, "decoded" if self.result.message == self.sent else "NOT decoded")
        return "RM(%d,%2d) metric %6d tie %d  %s %s" % (
            self.r, self.m, self.result.metric[0], int(self.result.tie), outcome, self.note)


def write_file(name, frames):
    path = os.path.join(CASES, name)
    words = []
    for frame in frames:
        words += frame.words()
    words.append(TERMINATOR)
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08X\n" % word)
    print("wrote tests/cases/%s: %d frames, %d words" % (name, len(frames), len(words)))
    for frame in frames:
        print("  " + frame.describe())


# LIST TRACE
# Records every leaf's ranking and, for each path, the (leaf, survivor, candidate)
# steps it came through, so frames can be chosen by what happens inside the list.

class TracingDecoder(model.Decoder):
    def decode(self, llr_bytes):
        self.leaves = []
        return super().decode(llr_bytes)

    def decide_leaf(self, node, paths):
        candidates = [model.leaf_candidates(node.kind, path.llr[node.level]) for path in paths]
        survivors = super().decide_leaf(node, paths)
        ranked = model.prune_order([path.valid for path in paths], [path.metric for path in paths],
                                   [(pair[0].penalty, pair[1].penalty) for pair in candidates])
        index = len(self.leaves)
        self.leaves.append((node, candidates, ranked))
        for t, (c, _, _) in enumerate(ranked[:self.list_size]):
            survivors[t].steps = getattr(paths[c >> 1], "steps", ()) + ((index, t, c),)
        return survivors


def trace(frame):
    decoder = TracingDecoder(frame.r, frame.m)
    winner = decoder.decode(frame.llr)[0]
    return decoder.leaves, winner.steps


def first_order_j(candidate):
    return sum(bit << t for t, bit in enumerate(candidate.bits[1:]))


def seventh_is_candidate_0(frame):
    """At a leaf before the last, candidate 0 ranks seventh with metric bit 6 set."""
    leaves, _ = trace(frame)
    return any(ranked[6][0] == 0 and ranked[6][2] & 0x40 for _, _, ranked in leaves[:-1])


def winner_via_high_second(frame):
    """The decoded path took rank 1 of a 32-point first-order leaf on path 1, 4 or 7
    whose best two outputs both lie in 28..31."""
    leaves, steps = trace(frame)
    for index, _, c in steps:
        node, candidates, _ = leaves[index]
        if node.kind == model.FIRST_ORDER and node.level == 5 and c & 1 and (c >> 1) in (1, 4, 7):
            best, second = candidates[c >> 1]
            if first_order_j(best) >= 28 and first_order_j(second) >= 28:
                return True
    return False


def winner_via_survivor_4(frame):
    """The decoded path was survivor 4 of a 16- or 32-point first-order v-leaf."""
    leaves, steps = trace(frame)
    for index, t, _ in steps:
        node = leaves[index][0]
        if node.kind == model.FIRST_ORDER and node.level >= 4 and node.is_v_child and t == 4:
            return True
    return False


def noisy(r, m, seed, sigma=None, scale=model.LLR_SCALE, note=""):
    sigma = model.code_sigma(r, m) if sigma is None else sigma
    message, llr = model.noisy_frame(r, m, seed, sigma, scale)
    return Frame(r, m, llr, message, note or "seed %d" % seed)


# FILES

# (r, m, seed, noise factor, condition), seeds found by a search over the condition
LIST_ORDER_FRAMES = [
    (3, 6, 152, 1.0, seventh_is_candidate_0),
    (3, 7, 84, 1.0, seventh_is_candidate_0),
    (3, 8, 366, 1.0, winner_via_high_second),
    (3, 8, 35, NOISIER, winner_via_high_second),
    (2, 7, 47, NOISIER, winner_via_survivor_4),
    (3, 7, 139, 1.0, winner_via_survivor_4),
]


def codes_frames():
    """Two noisy frames of every code, each with channel errors, the first with a non-zero message."""
    frames = []
    for r, m in model.SUPPORTED_CODES:
        seed = 1000 * m + 100 * r
        chosen = []
        while len(chosen) < 2:
            frame = noisy(r, m, seed)
            seed += 1
            if frame.channel_errors() == 0:
                continue
            if not chosen and not any(frame.sent):
                continue
            chosen.append(frame)
        frames += chosen
    return frames


def workload_frames():
    return [noisy(3, 10, 5000 + index) for index in range(6)]


def list_gain_frames():
    frames = []
    for r, m, seed, sigma in model.LIST_GAIN_FRAMES:
        frame = noisy(r, m, seed, sigma, note="seed %d, a list of 1 fails" % seed)
        assert model.decode(r, m, frame.llr, list_size=1).message != frame.sent
        assert frame.result.message == frame.sent
        frames.append(frame)

    # a low-ranked survivor decides the outcome
    for r, m, seed, factor, condition in LIST_ORDER_FRAMES:
        sigma = factor * model.code_sigma(r, m)
        frame = noisy(r, m, seed, sigma, note="seed %d, %s" % (seed, condition.__name__))
        assert condition(frame), "RM(%d,%d) seed %d: %s" % (r, m, seed, condition.__doc__)
        frames.append(frame)
    return frames


def ties_frames():
    frames = []

    # repetition with equal penalties
    pattern = [10, -10, 20, -20] * 16
    frames.append(Frame(0, 6, [x & 0xFF for x in pattern], note="P0 = P1"))

    # every metric 0
    frames.append(Frame(2, 8, [0] * 256, note="all LLRs 0"))

    # searched ties on coarse LLRs
    for r, m in [(3, 10), (3, 6)]:
        for seed in range(TIE_SEARCH):
            frame = noisy(r, m, seed, scale=TIE_SCALE, note="seed %d, scale %d" % (seed, TIE_SCALE))
            if frame.result.tie:
                frames.append(frame)
                break
        else:
            raise RuntimeError("no tie of RM(%d,%d) in %d seeds" % (r, m, TIE_SEARCH))

    # no tie, with saturated LLRs (-128 taken as -127)
    message = [1, 0] * 88
    codeword = model.encode(3, 10, message)
    saturated = [(-128 if bit else 127) & 0xFF for bit in codeword]
    frames.append(Frame(3, 10, saturated, message, "noiseless, -128 and 127"))
    for r, m, seed in [(3, 10, 9000), (2, 8, 9001), (1, 7, 9002)]:
        frames.append(noisy(r, m, seed))

    assert any(frame.result.tie for frame in frames)
    assert any(not frame.result.tie for frame in frames)
    return frames


def main():
    os.makedirs(CASES, exist_ok=True)
    write_file("codes.hex", codes_frames())
    write_file("workload.hex", workload_frames())
    write_file("list_gain.hex", list_gain_frames())
    write_file("ties.hex", ties_frames())


if __name__ == "__main__":
    main()
