# Reference model self-test

import functools
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fps_model as model
import gen_cases

LOW = -32768
HIGH = 32767


def expect(got, want, what):
    if got != want:
        raise AssertionError("%s: got %r, want %r" % (what, got, want))


def field(record, name):
    return model.unpack_record(record)[name]


# Load stream

def test_beat_packing():
    points = [(1, -1, 2, 0xABCD), (LOW, HIGH, 0, 0), (3, 3, 3, 3)]
    beats = model.pack_beats(points, filler=(7, 7, 7, 7))
    expect(beats[0], 0x00000000_7FFF8000_ABCD0002_FFFF0001, "beat 0")
    expect(beats[1], 0x0007_0007_0007_0007_0003_0003_0003_0003, "beat 1 with filler")
    expect(model.unpack_beats(beats, 3), points, "round trip")


# Sampling

def test_two_points():
    points = [(0, 0, 0, 5), (3, 4, 12, 6)]
    expect(model.squared_distance(points[0], points[1]), 169, "distance")
    expect(model.sample(points, 2, 0), [0, 1], "centroids")
    expect(list(model.sample_iterations(points, 2, 0)), [([0, 169], 1)], "iteration")
    expect(model.group_hits(points, 1, 169), [0, 1], "hit at the radius")
    expect(model.group_hits(points, 1, 168), [1], "miss beyond the radius")


def test_three_collinear():
    points = [(0, 0, 0, 0), (1, 0, 0, 0), (10, 0, 0, 0)]
    expect(model.sample(points, 3, 1), [1, 2, 0], "centroids")


def test_ties_go_low():
    points = [(0, 0, 0, 0), (5, 0, 0, 0), (-5, 0, 0, 0), (0, 3, 4, 0)]
    expect(model.sample(points, 3, 0), [0, 1, 2], "tie in one word")

    # Tie across words in the same lane, and in one word across lanes
    points = [(0, 0, 0, 0)] * 20
    points[19] = (7, 0, 0, 0)
    points[3] = (0, 0, -7, 0)
    expect(model.sample(points, 2, 0), [0, 3], "tie across words")
    points[9] = (0, 7, 0, 0)
    points[3] = (0, 0, 0, 0)
    expect(model.sample(points, 2, 0), [0, 9], "tie across lanes")

    # Pick again only when every minimum is 0
    points = [(2, 2, 2, 0), (2, 2, 2, 1)]
    expect(model.sample(points, 2, 1), [1, 0], "all minima 0")
    expect(model.sample([(2, 2, 2, 0)], 1, 0), [0], "no iteration")


def truncated_distance(p, q):
    return model.squared_distance(p, q) & 0xFFFFFFFF


def test_saturation():
    points = [(LOW, LOW, LOW, 0), (HIGH, HIGH, HIGH, 0), (HIGH, HIGH, LOW, 0)]
    expect(model.squared_distance(points[0], points[1]), 12884508675, "34-bit distance")
    expect(model.saturated_distance(points[0], points[1]), 0xFFFFFFFF, "saturated distance")

    # Both saturate and tie, so the lower index wins
    expect(model.sample(points, 2, 0), [0, 1], "saturated tie")

    # Show the check catching a 32-bit truncation
    expect(model.sample(points, 2, 0, truncated_distance), [0, 2], "truncated distance")
    try:
        expect(model.sample(points, 2, 0, truncated_distance), [0, 1], "truncated distance")
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("a truncating distance passed the check")


# Query

def test_record_layout():
    record = model.pack_record(2, 5, 1, 7, (-1, 2, -3), 0xABCD)
    want = 2 | 5 << 10 | 1 << 15 | 7 << 16 | 0x1FFFF << 28 | 2 << 45 | 0x1FFFD << 62 | 0xABCD << 79
    expect(record, want, "packed record")
    expect(model.pack_record(0, 0, 0, 1, (1, 0, 0), 0), 0x10010000, "index and offset x")
    expect(model.unpack_record(record),
           dict(number=2, slot=5, pad=1, index=7, offsets=(-1, 2, -3), attribute=0xABCD, zero=0), "fields")


def test_padding():
    points = [(9, 9, 9, 0x11), (1, 0, 0, 0x22), (0, 1, 0, 0x33), (0, 0, 0, 0x44)]
    records = model.group_records(points, 4, 3, 1)
    expect(len(records), 32, "group size")
    expect([field(r, "index") for r in records], [1, 2, 3] + [1] * 29, "hits then pads of slot 0")
    expect([field(r, "slot") for r in records], list(range(32)), "own slot numbers")
    expect([field(r, "pad") for r in records], [0] * 3 + [1] * 29, "pad flags")
    expect(records[31], records[0] | 31 << 10 | 1 << 15, "pad is a copy of slot 0")
    expect(field(records[0], "offsets"), (1, 0, 0), "offset from the centroid")
    expect(field(records[0], "attribute"), 0x22, "attribute")

    # Keep the first 32 hits in point order
    points = [(i, 0, 0, i) for i in range(40)]
    records = model.group_records(points, 0, 39, 2**34 - 1)
    expect([field(r, "index") for r in records], list(range(32)), "first 32 hits")
    expect(sum(field(r, "pad") for r in records), 0, "no pads")


def test_extreme_offsets():
    points = [(LOW, LOW, LOW, 0), (HIGH, HIGH, HIGH, 0xFFFF)]
    records = model.query(points, [0, 1], model.RADIUS_MAX)
    expect(field(records[1], "offsets"), (65535, 65535, 65535), "largest offsets")
    expect(field(records[32], "offsets"), (-65535, -65535, -65535), "smallest offsets")
    expect(model.query(points, [0], 2**32)[1] >> 15 & 1, 1, "exact compare above 2^32 - 1")


# Job limits

def test_refusal():
    for accepted in [(1, 1, 0), (17, 17, 16), (4096, 1024, 4095), (4096, 1, 0)]:
        expect(model.refusal(*accepted), None, "accepted %r" % (accepted,))
    refused = [
        ((0, 1, 0), "point count"),
        ((4097, 1, 0), "point count"),
        ((8191, 1, 0), "point count"),
        ((10, 0, 0), "centroid count"),
        ((10, 11, 0), "centroid count"),
        ((4096, 1025, 0), "centroid count"),
        ((4096, 2047, 0), "centroid count"),
        ((10, 5, 10), "first index"),
        ((100, 5, 4095), "first index"),
    ]
    for values, reason in refused:
        expect(model.refusal(*values), reason, "refused %r" % (values,))
    expect(model.refusal(4096, 32, 0, busy=True), "job running", "busy")


# Register ring

def test_ring_hops():
    registers = {0x01: 4096}
    for hops, route in [(0, 0x80), (1, 0x00), (3, 0x02), (0x7F, 0x7E)]:
        packet = model.ring_packet(hops, 0x01)
        forwarded, writes = model.ring_forward(packet + [None], registers)
        expect(forwarded[0], route, "route of hop count %d" % hops)
        expect(forwarded[1:8], packet[1:8] if hops else packet[1:3] + [0x00, 0x10, 0, 0, 0], "read data")
        expect(writes, [], "no write")

    # Leave a taken packet alone
    packet = model.ring_packet(0, 0x01, taken=True)
    expect(model.ring_forward(packet, registers)[0], packet, "taken packet")


def test_ring_reads():
    registers = {0x04: 2**40 - 1, 0x00: 1, 0x08: 0x1FF, 0x0D: model.INFO_VALUE}
    for address, data in [(0x04, [0xFF] * 4 + [0x03]), (0x00, [0] * 5), (0x08, [0xFF] + [0] * 4),
                          (0x0D, [0x10, 0x01, 0, 0, 0]), (0x20, [0] * 5)]:
        forwarded, _ = model.ring_forward(model.ring_packet(0, address), registers)
        expect(forwarded[3:], data, "read of 0x%02x" % address)

    # Replace flits 3 to 7 only, also in a long run
    packet = model.ring_packet(0, 0x04) + [0x55]
    expect(model.ring_forward(packet, registers)[0][3:], [0xFF] * 4 + [0x03, 0x55], "long read")


def test_ring_writes():
    write = model.ring_packet(0, 0x04, write=True, value=2**40 - 1)
    expect(model.ring_forward(write + [None], {})[1], [(8, 0x04, 2**34 - 1)], "write cut to 34 bits")
    write = model.ring_packet(0, 0x01, write=True, value=0x2000)
    expect(model.ring_forward(write + [None], {})[1], [(8, 0x01, 0)], "write cut to 13 bits")
    start = model.ring_packet(0, 0x00, write=True, value=1)
    forwarded, writes = model.ring_forward(start + [None], {})
    expect(writes, [(8, 0x00, 1)], "start command")
    expect(forwarded[1:8], start[1:8], "write data forwarded")

    # Discard every malformed or misdirected write
    bad = {
        "short run": start[:7] + [None],
        "long run": start + [0] + [None],
        "header length 4": start[:1] + [0x41] + start[2:] + [None],
        "no idle after the run": start,
        "read-only address": model.ring_packet(0, 0x08, write=True, value=1) + [None],
        "unused address": model.ring_packet(0, 0x05, write=True, value=1) + [None],
        "passing packet": model.ring_packet(2, 0x00, write=True, value=1) + [None],
    }
    for what, flits in bad.items():
        expect(model.ring_forward(flits, {})[1], [], what)


def test_ring_after_reset():
    tail = model.ring_packet(0, 0x00, write=True, value=1)[3:]
    packet = model.ring_packet(1, 0x01)
    flits = tail + [None] + packet + [None]
    forwarded, writes = model.ring_forward(flits, {}, after_reset=True)
    expect(forwarded[:6], [None] * 6, "rest of a run after reset")
    expect(forwarded[6], 0x00, "next run forwarded")
    expect(writes, [], "no write")


# Cycle figures

def test_cycle_figures():
    expect([model.words(n) for n in (1, 16, 17, 4095, 4096)], [1, 1, 2, 256, 256], "words")
    expect(model.iteration_cycles(4096), 268, "full iteration")
    expect(model.iteration_cycles(17), 14, "short iteration")
    expect(model.iteration_max(17, 1), 0, "no iteration")
    expect(model.sample_cycle_range(4096, 32), (8308, 8332), "sampling phase")
    expect(model.group_sweep_cycles(4096), 257, "group sweep")


# Generated cases

@functools.lru_cache(maxsize=None)
def generated():
    return gen_cases.render(progress=False)


def test_wrong_value_caught():
    try:
        expect(model.sample([(0, 0, 0, 0), (3, 4, 12, 0)], 2, 0), [0, 0], "deliberately wrong")
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("the check passed a wrong value")


def test_case_claim_caught():
    case = [case for case in gen_cases.make_cases() if case["name"] == "ties"][0]
    case["radius"] -= 1
    case["centroids"], case["records"] = model.run_job(case["points"], case["count"], case["first"], case["radius"])
    try:
        gen_cases.check_case(case)
    except AssertionError:
        print("  caught as intended: ties without hits at the radius")
    else:
        raise AssertionError("a case that misses its claim passed")


def test_cases_current():
    problems = gen_cases.check(generated(), gen_cases.CASES_DIR)
    expect(problems, [], "tests/cases against the generator")


def test_stale_case_caught():
    files = generated()
    with tempfile.TemporaryDirectory() as directory:
        for name, text in files.items():
            with open(os.path.join(directory, name), "w", newline="") as handle:
                handle.write(text)
        expect(gen_cases.check(files, directory), [], "fresh copy")

        # Change one record and remove one file
        path = os.path.join(directory, "n1.records.hex")
        lines = files["n1.records.hex"].splitlines(True)
        lines[5] = lines[5].replace("1", "0", 1)
        with open(path, "w", newline="") as handle:
            handle.write("".join(lines))
        os.remove(os.path.join(directory, "ties.cfg.hex"))
        problems = gen_cases.check(files, directory)
        print("  caught as intended: %s" % "; ".join(problems))
        expect(len(problems), 2, "stale and missing files")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        print(name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("  FAIL %s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
