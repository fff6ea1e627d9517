#!/usr/bin/env python3
# Self-checks of the decoder model and its schedule.

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rmdec_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect_equal(actual, expected, what):
    if actual != expected:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, expected))


def signed_bytes(values):
    return [v & 0xFF for v in values]


# CODE TREE

@check
def tree_of_rm_3_10():
    census = model.tree_census(3, 10)
    expect_equal(census[model.INTERNAL], 45, "internal nodes")
    expect_equal(census[model.FIRST_ORDER], 28, "first-order leaves")
    expect_equal(census[model.REPETITION], 10, "repetition leaves")
    expect_equal(census[model.FULL_RATE], 8, "full-rate leaves")
    expect_equal(model.message_length(3, 10), 176, "RM(3,10) message length")


@check
def tree_of_every_code():
    for r, m in model.SUPPORTED_CODES:
        root = model.build_tree(r, m)
        expect_equal(root.message_bits, model.message_length(r, m), "k of RM(%d,%d)" % (r, m))
        for leaf in model.tree_leaves(root):
            if leaf.size < 4 or leaf.message_bits > 8:
                raise AssertionError("leaf %r of RM(%d,%d) out of range" % (leaf, r, m))


# ARITHMETIC

@check
def split_and_merge():
    expect_equal(model.split_f(-5, 9), -5, "f(-5,9)")
    expect_equal(model.split_f(-5, -9), 5, "f(-5,-9)")
    expect_equal(model.split_f(0, -9), 0, "f(0,-9)")
    expect_equal(model.merge_g(100, 100, 0), 127, "g saturates high")
    expect_equal(model.merge_g(100, -100, 1), -127, "g saturates low")
    expect_equal(model.merge_g(30, 10, 1), -20, "g with v = 1")
    expect_equal(model.channel_llr(0x80), -127, "channel -128")
    expect_equal(model.channel_llr(0x81), -127, "channel -127")
    expect_equal(model.channel_llr(0x7F), 127, "channel 127")


# LEAVES (R2)

def leaf_result(kind, llrs):
    return [(c.penalty, c.bits, c.codeword) for c in model.leaf_candidates(kind, llrs)]


@check
def first_order_leaf_4_points():
    expect_equal(leaf_result(model.FIRST_ORDER, [40, 30, 20, 10]),
                 [(0, (0, 0, 0), (0, 0, 0, 0)), (30, (0, 0, 1), (0, 0, 1, 1))],
                 "RM(1,2) leaf (40, 30, 20, 10)")


@check
def first_order_leaf_4_points_tie():
    expect_equal(leaf_result(model.FIRST_ORDER, [10, -10, 10, 10]),
                 [(10, (0, 0, 0), (0, 0, 0, 0)), (10, (0, 1, 0), (0, 1, 0, 1))],
                 "RM(1,2) leaf with four equal magnitudes")


@check
def first_order_leaf_8_points():
    expect_equal(leaf_result(model.FIRST_ORDER, [60, 50, 40, 30, 20, 10, 5, 1]),
                 [(0, (0, 0, 0, 0), (0,) * 8), (36, (0, 0, 0, 1), (0, 0, 0, 0, 1, 1, 1, 1))],
                 "RM(1,3) leaf, falling ramp")
    expect_equal(leaf_result(model.FIRST_ORDER, [-30, 25, -20, 15, -10, 5, -3, 2]),
                 [(0, (1, 1, 0, 0), (1, 0, 1, 0, 1, 0, 1, 0)),
                  (20, (1, 1, 0, 1), (1, 0, 1, 0, 0, 1, 0, 1))],
                 "RM(1,3) leaf, alternating signs")


@check
def first_order_leaf_16_and_32_points():
    expect_equal(leaf_result(model.FIRST_ORDER, list(range(16, 0, -1))),
                 [(0, (0,) * 5, (0,) * 16), (36, (0, 0, 0, 0, 1), (0,) * 8 + (1,) * 8)],
                 "RM(1,4) leaf, falling ramp")
    expect_equal(leaf_result(model.FIRST_ORDER, list(range(32, 0, -1))),
                 [(0, (0,) * 6, (0,) * 32), (136, (0, 0, 0, 0, 0, 1), (0,) * 16 + (1,) * 16)],
                 "RM(1,5) leaf, falling ramp")


@check
def repetition_leaf():
    expect_equal(leaf_result(model.REPETITION, [5, -3, 2, -4]),
                 [(7, (0,), (0,) * 4), (7, (1,), (1,) * 4)], "repetition tie")
    expect_equal(leaf_result(model.REPETITION, [5, -9, 2, -4]),
                 [(7, (1,), (1,) * 4), (13, (0,), (0,) * 4)], "repetition, 1 best")


@check
def full_rate_leaf():
    expect_equal(leaf_result(model.FULL_RATE, [5, -3, 3, -4]),
                 [(0, (0, 1, 0, 1), (0, 1, 0, 1)), (3, (0, 0, 0, 1), (0, 0, 0, 1))],
                 "full-rate tie on the least magnitude")
    expect_equal(leaf_result(model.FULL_RATE, [0, 5, -5, 0]),
                 [(0, (0, 0, 1, 0), (0, 0, 1, 0)), (0, (1, 0, 1, 0), (1, 0, 1, 0))],
                 "full-rate with zero LLRs")


# PRUNER

@check
def pruner_order():
    expect_equal(model.prune_order([True, False], [model.METRIC_MASK, 0], [(1, 0), (0, 0)]),
                 [(0, True, 0), (1, True, model.METRIC_MASK), (2, False, 0), (3, False, 0)],
                 "valid first, metric modulo 2^17")
    expect_equal([c for c, _, _ in model.prune_order([True, True], [5, 3], [(0, 1), (2, 2)])],
                 [0, 2, 3, 1], "lower candidate index wins a tie")


# LIST GROWTH (R1)

@check
def list_grows_1_2_4_8():
    for r, m in model.SUPPORTED_CODES:
        _, llr = model.noisy_frame(r, m, 100 + m, model.code_sigma(r, m))
        result = model.decode(r, m, llr)
        for index, survivors in enumerate(result.leaf_log):
            expected = min(model.LIST_SIZE, 2 << index)
            live = [history for valid, _, history in survivors if valid]
            expect_equal(len(live), expected, "valid paths after leaf %d of RM(%d,%d)"
                         % (index + 1, r, m))
            expect_equal(len(set(live)), expected, "distinct paths after leaf %d of RM(%d,%d)"
                         % (index + 1, r, m))


# ENCODER AND DECODER

@check
def noiseless_round_trip():
    rng = random.Random(7)
    for r, m in model.SUPPORTED_CODES:
        k = model.message_length(r, m)
        messages = [[1] * k, [0] * k] + [[rng.randrange(2) for _ in range(k)] for _ in range(3)]
        for message in messages:
            codeword = model.encode(r, m, message)
            llr = signed_bytes([-128 if bit else 127 for bit in codeword])
            result = model.decode(r, m, llr)
            expect_equal(result.message, message, "decode(encode()) of RM(%d,%d)" % (r, m))
            expect_equal(result.metric[0], 0, "noiseless metric of RM(%d,%d)" % (r, m))


@check
def list_beats_single_path():
    for r, m, seed, sigma in model.LIST_GAIN_FRAMES:
        message, llr = model.noisy_frame(r, m, seed, sigma)
        expect_equal(model.decode(r, m, llr).message, message,
                     "list of 8 on RM(%d,%d) seed %d" % (r, m, seed))
        if model.decode(r, m, llr, list_size=1).message == message:
            raise AssertionError("list of 1 also decodes RM(%d,%d) seed %d" % (r, m, seed))


@check
def message_word_packing():
    message = [1, 0, 1] + [0] * 28 + [1] + [1] * 10
    expect_equal(model.message_words(message, 42), [0x80000005, 0x3FF], "42-bit message")
    expect_equal(model.llr_beats(signed_bytes([1, -1, 127, -128])), [0x807FFF01], "LLR beat")


# SCHEDULE (R3)

@check
def stage_and_codeword_lineage():
    for r, m in [(3, 10), (2, 8), (3, 6)]:
        for seed in range(6):
            schedule = model.Schedule(r, m, 3, rng=random.Random(seed)).run()
            reads = schedule.lineage.reads
            if reads.get("stage", 0) == 0 or reads.get("code", 0) == 0:
                raise AssertionError("RM(%d,%d): no reads were checked" % (r, m))


@check
def every_code_schedules():
    for r, m in model.SUPPORTED_CODES:
        for engines in (1, 2, 3, 4):
            model.Schedule(r, m, engines, rng=random.Random(r + m + engines)).run()


@check
def cycle_budget():
    for engines, limit in [(1, 5000), (2, 3000), (3, 2700), (4, 3000)]:
        schedule = model.Schedule(3, 10, engines).run()
        if schedule.total > limit:
            raise AssertionError("RM(3,10) at %d engines: %d cycles, limit %d"
                                 % (engines, schedule.total, limit))
        if schedule.total + schedule.reencoder_excess > limit:
            raise AssertionError("RM(3,10) at %d engines: %d cycles with the re-encoder "
                                 "access excess, limit %d"
                                 % (engines, schedule.total + schedule.reencoder_excess, limit))


# VECTOR FILES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_records(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    records = []
    position = 0
    while words[position] != 0xFFFFFFFF:
        header = words[position]
        r, m, k = header >> 24, (header >> 16) & 0xFF, header & 0xFFFF
        beats = words[position + 1:position + 1 + (1 << m) // 4]
        position += 1 + len(beats)
        count = (k + 31) // 32
        expected = words[position:position + count + 1]
        position += count + 1
        records.append((r, m, k, beats, expected))
    expect_equal(position, len(words) - 1, "terminator is the last word of %s" % path)
    return records


@check
def vector_files_match_model():
    for name in ["codes.hex", "workload.hex", "list_gain.hex", "ties.hex"]:
        records = read_records(os.path.join(CASES, name))
        if not records:
            raise AssertionError("%s holds no frame" % name)
        for r, m, k, beats, expected in records:
            expect_equal(k, model.message_length(r, m), "k in a header of %s" % name)
            llr = [(beat >> (8 * q)) & 0xFF for beat in beats for q in range(4)]
            result = model.decode(r, m, llr)
            words = model.message_words(result.message, k) + [result.status_word()]
            expect_equal(expected, words, "RM(%d,%d) record of %s" % (r, m, name))


# PORT AND REGISTER RULES OF EACH REVISION

class Source:
    """Numbered beats on the LLR port. A registered source drives valid from its copy of
    llr_ready and counts a beat as sent when it drove valid."""

    def __init__(self, registered=False):
        self.registered = registered
        self.next_beat = 0
        self.ready_copy = False
        self.sent = []

    def cycle(self, port, offer, run, drain=True):
        valid = offer and (self.ready_copy or not self.registered)
        ready = port.ready
        taken = port.step(valid, self.next_beat, run, drain)
        if (valid if self.registered else taken):
            self.sent.append(self.next_beat)
            self.next_beat += 1
        self.ready_copy = ready
        return taken


def kept_beats(port):
    return port.written + port.entries


@check
def port_rules_of_each_revision():
    expect_equal(model.PortRules("A").ready_free_entries, 2, "revision A free entries")
    expect_equal(model.PortRules("B").ready_free_entries, 4, "revision B free entries")
    expect_equal(model.PortRules("A").take_on_previous_ready, False, "revision A take")
    expect_equal(model.PortRules("B").take_on_previous_ready, True, "revision B take")
    try:
        model.PortRules("C")
    except ValueError:
        pass
    else:
        raise AssertionError("revision C was accepted")


@check
def skid_keeps_every_beat():
    cases = [("A", False), ("B", False), ("B", True)]
    for revision, registered in cases:
        for seed in range(20):
            rng = random.Random(seed)
            port = model.SkidPort(revision, 16)
            source = Source(registered)
            most = 0
            for _ in range(1500):
                source.cycle(port, rng.random() < 0.8, True, rng.random() < 0.4)
                most = max(most, len(port.entries))
            what = "revision %s, seed %d, %s source" % (revision, seed,
                                                        "registered" if registered else "plain")
            expect_equal(port.overflow, False, "overflow, " + what)
            expect_equal(kept_beats(port), source.sent, "beats kept, " + what)
            if most > model.SKID_DEPTH - (1 if revision == "B" else 0):
                raise AssertionError("%d entries held, %s" % (most, what))


@check
def ready_falls_with_free_entries():
    # The buffer is never drained, so ready falls once the count reaches the threshold.
    for revision, held in [("A", 8), ("B", 7)]:
        port = model.SkidPort(revision, 16)
        source = Source(revision == "B")
        ready_trace = []
        for _ in range(40):
            source.cycle(port, True, True, drain=False)
            ready_trace.append(port.ready)
        expect_equal(len(port.entries), held, "entries held at a stall, revision %s" % revision)
        expect_equal(ready_trace[-20:], [False] * 20, "ready at a stall, revision %s" % revision)
        expect_equal(port.overflow, False, "overflow at a stall, revision %s" % revision)


@check
def registered_source_needs_revision_b():
    # R7: on registered ready, the same-cycle take of revision A drops the beats sent as ready falls.
    for revision, loses in [("A", True), ("B", False)]:
        rng = random.Random(3)
        port = model.SkidPort(revision, 16)
        source = Source(registered=True)
        for _ in range(600):
            source.cycle(port, True, True, rng.random() < 0.3)
        lost = kept_beats(port) != source.sent
        expect_equal(lost, loses, "beats lost with a registered source, revision %s" % revision)


def stop_and_restart(revision, stop_cycle, length=16):
    """Offer beats every cycle, drop RUN at stop_cycle, raise it 60 cycles later and send
    beats up to two whole frames more."""
    port = model.SkidPort(revision, length)
    source = Source(revision == "B")
    ready_trace = []
    for cycle in range(stop_cycle + 60):
        source.cycle(port, True, cycle < stop_cycle)
        ready_trace.append(port.ready)
    stopped = (port.parked, port.busy, len(port.written), list(source.sent), ready_trace)
    total = (len(source.sent) // length + 2) * length
    for _ in range(4 * length + 40):
        source.cycle(port, len(source.sent) < total, True)
    return stopped, port, source


@check
def stop_completes_the_frame():
    length = 16
    for revision in model.REVISIONS:
        for stop_cycle in range(4, 4 + 2 * length):
            (parked, busy, written, sent, ready_trace), port, source = \
                stop_and_restart(revision, stop_cycle, length)
            what = "revision %s, RUN falls in cycle %d" % (revision, stop_cycle)
            whole, extra = divmod(len(sent), length)
            if extra > 1:
                raise AssertionError("%d beats after the last frame, %s" % (extra, what))
            expect_equal(parked, extra == 1, "parked beat, " + what)
            expect_equal(busy, False, "busy after the stop, " + what)
            expect_equal(written, whole * length, "frames written, " + what)
            if revision == "B":
                stopped = ready_trace[stop_cycle - 1:]
                if any(a and b for a, b in zip(stopped, stopped[1:])):
                    raise AssertionError("ready in two cycles in a row with RUN at 0, " + what)
            expect_equal(port.written, source.sent, "frames after the restart, " + what)
            expect_equal(port.busy or port.parked, False, "busy after the restart, " + what)
            expect_equal(port.overflow, False, "overflow, " + what)


@check
def status_tie_of_revision_b():
    status = model.StatusRegister("B")
    expect_equal(status.step(read=True), 0, "STATUS after the fabric reset")

    status.done_strobe(True)
    expect_equal(status.step(read=True, done_event=True), 0, "read with the event")
    expect_equal(status.step(read=True), model.STATUS_DONE | model.STATUS_TIE, "TIE set")

    expect_equal(status.step(write=model.STATUS_TIE, read=True), model.STATUS_DONE,
                 "read after the write that clears TIE")
    expect_equal(status.step(write=model.STATUS_TIE | model.STATUS_DONE, done_event=True, read=True),
                 model.STATUS_DONE | model.STATUS_TIE, "read with a set and a clear")
    expect_equal(status.step(read=True), model.STATUS_DONE | model.STATUS_TIE,
                 "set and clear in one cycle")

    status.step(write=model.STATUS_TIE | model.STATUS_DONE)
    status.done_strobe(False)
    status.step(done_event=True)
    expect_equal(status.step(read=True), model.STATUS_DONE, "event without a tie")

    status.done_strobe(True)
    status.step(done_event=True)
    status.step(core_in_reset=True)
    expect_equal(status.step(read=True) & model.STATUS_TIE, model.STATUS_TIE, "TIE over a core reset")
    expect_equal(status.step(write=model.STATUS_DONE | model.STATUS_CORE_RESET, read=True),
                 model.STATUS_TIE, "TIE alone")
    expect_equal(status.irq(True, True, True), False, "TIE drives no irq")

    status.fabric_reset()
    expect_equal(status.step(read=True), 0, "STATUS after a fabric reset")
    status.step(done_event=True)
    expect_equal(status.step(read=True), model.STATUS_DONE, "held flag after a fabric reset")


@check
def status_of_revision_a_has_no_tie():
    status = model.StatusRegister("A")
    status.done_strobe(True)
    status.step(done_event=True)
    expect_equal(status.step(read=True), model.STATUS_DONE, "revision A after a tie")
    expect_equal(status.step(write=0x1F, read=True), 0, "revision A read after a clear")


@check
def tie_follows_the_decoded_metrics():
    status = model.StatusRegister("B")
    seen = set()
    for r, m, k, beats, expected in read_records(os.path.join(CASES, "ties.hex")):
        llr = [(beat >> (8 * q)) & 0xFF for beat in beats for q in range(4)]
        result = model.decode(r, m, llr)
        status.done_strobe(result.tie)
        status.step(done_event=True)
        expect_equal(bool(status.step(read=True) & model.STATUS_TIE), result.tie,
                     "TIE of an RM(%d,%d) record" % (r, m))
        status.step(write=model.STATUS_TIE | model.STATUS_DONE)
        seen.add(result.tie)
    expect_equal(seen, {False, True}, "ties.hex holds frames with and without a tie")


# RUN

def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
