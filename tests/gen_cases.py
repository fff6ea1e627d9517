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


def noisy(r, m, seed, sigma=None, scale=model.LLR_SCALE, note=""):
    sigma = model.code_sigma(r, m) if sigma is None else sigma
    message, llr = model.noisy_frame(r, m, seed, sigma, scale)
    return Frame(r, m, llr, message, note or "seed %d" % seed)


# FILES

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
