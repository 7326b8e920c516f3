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
    # STATUS bit 6 comes from the command handshake, not from the snapshot
    registers = {0x04: 2**40 - 1, 0x00: 1, 0x08: 0x1FF, 0x0D: model.INFO_VALUE}
    for address, data in [(0x04, [0xFF] * 4 + [0x03]), (0x00, [0] * 5), (0x08, [0xBF] + [0] * 4),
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


# Command handshake

IDLE_STATUS = {0x08: 0x20, 0x09: 7, 0x0A: 0, 0x0B: 40, 0x0C: 0}
OLD_RADIUS = 0x1_2345_6789
NEW_RADIUS = 0x2_0000_0042
NEXT_KINDS = ("write", "status", "start")


def next_packet(kind):
    if kind == "write":
        return model.ring_packet(0, 0x04, write=True, value=NEW_RADIUS)
    if kind == "status":
        return model.ring_packet(0, 0x08)
    return model.ring_packet(0, 0x00, write=True, value=1)


def start_then(kind, offset, later=(), lead=20, tail=30):
    """Trace a start command whose last flit is at edge L, a next packet from
    edge L + offset, and the later packets 20 idle cycles after it."""
    start = model.ring_packet(0, 0x00, write=True, value=1)
    flits = [None] * lead + start + [None] * (offset - 1) + next_packet(kind)
    for packet in later:
        flits += [None] * 20 + packet
    flits += [None] * tail
    registers = dict(IDLE_STATUS)
    registers[0x04] = OLD_RADIUS
    accepted = model.start_outcome(IDLE_STATUS, 17, 17, 16)
    refused = model.start_outcome(accepted, 17, 17, 16)
    return lead + 7, model.ring_trace(flits, registers, [accepted, refused])


def clear_edge(trace, after):
    return next(edge for edge in range(after, len(trace["pending"])) if not trace["pending"][edge])


def check_next_packet(kind, offset, window):
    """Check the packet right after a start against the table's rows, window
    giving the offsets at which bit 6 is still high."""
    last, trace = start_then(kind, offset)
    first = last + offset
    inside = window[0] <= offset <= window[1]
    what = "%s at L + %d" % (kind, offset)
    expect(trace["pending"][last + 1:last + 3], [False, True], what + ": bit 6 set at L + 2")
    expect(clear_edge(trace, last + 2), first + 11 if inside else last + 10, what + ": edge at which bit 6 clears")
    if kind == "write":
        acted = [write for write in trace["writes"] if write[1] == 0x04]
        expect(len(acted), 0 if inside else 1, what + ": writes that act")
    elif kind == "status":
        status = [value for start, address, value, _ in trace["reads"] if start == first][0]
        expect(status, 0x60 if inside else 0x03, what + ": STATUS")
    else:
        starts = [write for write in trace["writes"] if write[1] == 0x00]
        expect(len(starts), 1 if inside else 2, what + ": starts that raise a request")


def test_command_idle_ring():
    last, trace = start_then("status", 30)
    expect(trace["commands"], [(last, last + 8, last + 10)], "outcome snapshot and clear edge")
    expect([edge - last for edge, bit in enumerate(trace["pending"]) if bit], list(range(2, 10)), "bit 6 high")
    reads = trace["reads"]
    expect([(value, mask) for _, _, value, mask in reads], [(0x03, 2**40 - 1)], "STATUS with the outcome")


def test_command_next_packet():
    for kind in NEXT_KINDS:
        for offset in range(2, 13):
            check_next_packet(kind, offset, (2, 7))

    # Read back what the next packet left: the radius, and bit 3 for a second start
    later = [model.ring_packet(0, 0x08), model.ring_packet(0, 0x04)]
    for offset, status, radius in [(7, 0x03, OLD_RADIUS), (8, 0x03, NEW_RADIUS)]:
        _, trace = start_then("write", offset, later)
        expect([value for _, _, value, _ in trace["reads"]], [status, radius], "reads after a write at L + %d" % offset)
    for offset, status in [(7, 0x03), (8, 0x0B)]:
        _, trace = start_then("start", offset, later)
        expect([value for _, _, value, _ in trace["reads"]], [status, OLD_RADIUS],
               "reads after a second start at L + %d" % offset)


def test_command_long_run():
    # A run that holds valid at L + 7 delays the outcome to the edge after its idle cycle
    start = model.ring_packet(0, 0x00, write=True, value=1)
    flits = [None] * 20 + start + [None] * 4 + [0x05] * 12 + [None] * 20
    trace = model.ring_trace(flits, {})
    last = 27
    expect(trace["commands"], [(last, last + 18, last + 20)], "outcome after a 12-flit run from L + 5")


def test_command_window_caught():
    try:
        check_next_packet("write", 8, (2, 8))
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("a wrong window passed the check")


def test_command_unknown_outcome():
    # Without an outcome the snapshot bits of a read after the command are not exact
    flits = [None] * 20 + model.ring_packet(0, 0x00, write=True, value=1) + [None] * 8 + model.ring_packet(0, 0x09)
    reads = model.ring_trace(flits + [None], {0x09: 5})["reads"]
    expect([(value, mask) for _, _, value, mask in reads], [(0, 0xFF_0000_0000)],
           "LOAD_CYCLES unknown after the command")
    try:
        model.ring_trace([None] + model.ring_packet(0, 0x00, write=True, value=1) + [None], {},
                        after_reset=True)
    except ValueError as error:
        print("  refused as intended: %s" % error)
    else:
        raise AssertionError("a start right after a reset was given exact counts")


# Commands during a job

def test_phase_status():
    expect([model.phase_status(phase) for phase in model.JOB_PHASES], [0x03, 0x05, 0x07, 0x07], "busy and phase")
    expect(model.phase_status("sampling", refused=True), 0x0D, "refused in sampling")
    expect(model.phase_snapshot("load", 256, 160), {0x08: 0x03, 0x09: None, 0x0A: 0, 0x0B: 0, 0x0C: 0}, "load")
    expect(model.phase_snapshot("sampling", 256, 160),
           {0x08: 0x05, 0x09: model.FINAL, 0x0A: None, 0x0B: 0, 0x0C: 28}, "sampling")
    expect(model.phase_snapshot("stall", 17, 1, refused=True),
           {0x08: 0x0F, 0x09: model.FINAL, 0x0A: model.FINAL, 0x0B: None, 0x0C: 0}, "stall, M = 1")


def test_phase_command():
    for phase in model.JOB_PHASES:
        before = model.phase_snapshot(phase, 256, 160)
        after = model.phase_command(before, "start", 256, 160, 100)
        want = dict(before)
        want[0x08] |= model.REFUSED_BIT
        expect(after, want, "start in %s refused, counters kept" % phase)
        expect(model.phase_command(before, "write", 256, 160, 100), before, "write in %s" % phase)
    expect(model.job_end_snapshot("load", 256, 160, True),
           {0x08: 0x28, 0x09: None, 0x0A: model.FINAL, 0x0B: model.FINAL, 0x0C: 28}, "end after a held load")
    expect(model.job_end_snapshot("stall", 256, 160, False)[0x0B], None, "end after a held output stream")
    expect(model.exact_registers({0x09: model.FINAL, 0x0C: 28}), {0x09: None, 0x0C: 28}, "FINAL is not exact")


def phase_trace(run, offset):
    """Trace a refused start in query, a run from edge L + offset and a STATUS read after one idle cycle."""
    before = model.phase_snapshot("query", 256, 160)
    start = model.ring_packet(0, 0x00, write=True, value=1)
    flits = [None] * 20 + start + [None] * (offset - 1) + run + [None] + model.ring_packet(0, 0x08) + [None] * 20
    outcome = model.exact_registers(model.phase_command(before, "start", 256, 160, 100))
    return model.ring_trace(flits, model.exact_registers(before), [outcome])


def test_phase_long_run():
    # A 16-flit STATUS read from L + 7 reads bit 6 high at L + 10 and holds the outcome off until L + 24
    run = model.ring_packet(0, 0x08) + [0x55] * 8
    trace = phase_trace(run, 7)
    last = 27
    expect(trace["commands"], [(last, last + 24, last + 26)], "outcome after the run's idle cycle at L + 23")
    expect([value for _, _, value, _ in trace["reads"]], [0x47, 0x0F], "STATUS in the run, then after it")

    # A packet for another node delays it too. After a run that ends at L + 5
    # the STATUS read from L + 7 is the run over L + 7.
    trace = phase_trace(model.ring_packet(2, 0x04, write=True, value=5), 7)
    expect(trace["commands"][0][1:], (last + 16, last + 18), "packet for hop 2 from L + 7")
    trace = phase_trace([0x33] * 4, 2)
    expect(trace["commands"][0][1:], (last + 16, last + 18), "STATUS read from L + 7")
    expect([value for _, _, value, _ in trace["reads"]], [0x47], "STATUS read from L + 7")


def test_phase_wrong_caught():
    before = model.phase_snapshot("query", 256, 160)
    after = model.phase_command(before, "start", 256, 160, 100)
    wrong = {0x08: 0x07, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 0}
    try:
        expect(after, wrong, "deliberately wrong: a refused start in query that clears the counters")
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("a refused start that clears the counters passed")


def test_phase_claim_caught():
    cases = gen_cases.make_cases()
    job = [case for case in cases if case["name"] == gen_cases.PHASE_JOB][0]
    saved = gen_cases.PHASE_PLANS["query"]
    gen_cases.PHASE_PLANS["query"] = (8,) + saved[1:]
    try:
        case = gen_cases.phase_case("query", 2, job)
        during, after, _ = gen_cases.trace_phase_case(case)
        gen_cases.check_phase_case(case, during, after)
    except AssertionError:
        print("  caught as intended: a second start at L + 8 is not inside the window")
    else:
        raise AssertionError("a phase case that misses its claim passed")
    finally:
        gen_cases.PHASE_PLANS["query"] = saved


# Bit 6 across resets

RESET_LEAD = 20


def reset_flits(later=(), tail=60):
    """Return the flits of a start command after 20 idle cycles, and its edge L."""
    flits = [None] * RESET_LEAD + model.ring_packet(0, 0x00, write=True, value=1) + [None] * tail
    for start, packet in later:
        flits[start:start + len(packet)] = packet
    return flits, RESET_LEAD + 7


def core_row(trace, last, core):
    """Return the edge at which the interface's table says bit 6 clears after a core reset."""
    first, leave, snapshot = core[:3]
    taken = model.snapshot_take(trace["flits"], snapshot + 1)
    if trace["dropped"]:
        return taken + 2
    if leave <= last + 2:
        # The request rose after the core left reset: two edges after the outcome, not before T + 2
        return max(trace["outcome"], taken) + 2
    return first + 1


def check_core_reset(last, flits, core):
    trace = model.reset_trace(flits, last, core_reset=core)
    trace["flits"] = flits
    what = "core reset with (A + 2)', (B + 2)', (B + 65)' at L %+d, %+d, %+d" % tuple(edge - last for edge in core[:3])
    if core[0] > last + 8:
        # The outcome snapshot was taken at L + 8 before the reset
        expect(trace["clear"], min(last + 10, core[0] + 1), what)
        return trace
    expect(trace["clear"], core_row(trace, last, core), what)
    if trace["dropped"]:
        # A glitch of the acknowledge that the ring side sampled shows only from (A + 2)' + 1 to (B + 2)'
        lows = [edge for edge in range(last + 2, trace["clear"]) if not trace["pending"][edge]]
        expect(all(core[0] + 1 <= edge <= core[1] for edge in lows), True, what + ": bit 6 low only in the glitch")
    return trace


def test_reset_no_reset():
    flits, last = reset_flits()
    trace = model.reset_trace(flits, last)
    expect((trace["clear"], trace["outcome"]), (last + 10, last + 8), "start on a steady ring")
    expect(trace["pending"][last + 2:last + 10], [True] * 8, "bit 6 high from L + 2")


def test_reset_core_rows():
    flits, last = reset_flits()
    outcomes = ""
    for first in range(last - 3, last + 12):
        for length in (0, 1, 3):
            for settle in (4, 5):
                trace = check_core_reset(last, flits, (first, first + length, first + length + settle))
                outcomes += "D" if trace["dropped"] else "T" if trace["taken"] else "-"
    print("  outcomes by (A + 2)' from L - 3: %s" % outcomes)
    expect("D" in outcomes and "T" in outcomes, True, "both drops and taken commands")


def test_reset_core_examples():
    flits, last = reset_flits()

    # Reset before the core saw the request: dropped, cleared at T + 2
    trace = model.reset_trace(flits, last, core_reset=(last + 2, last + 3, last + 7))
    expect((trace["dropped"], trace["clear"]), (True, last + 11), "drop with T at L + 9")

    # The ring side saw the acknowledge and withdrew the request before core edge B
    trace = model.reset_trace(flits, last, core_reset=(last + 5, last + 6, last + 10))
    expect((trace["dropped"], trace["clear"], trace["outcome"]), (False, last + 6, None), "ended by the reset")

    # A ring_clk edge between core edges B and B + 2 sees the request still high
    trace = model.reset_trace(flits, last, core_reset=(last + 5, last + 6, last + 10, last + 5))
    expect((trace["dropped"], trace["clear"]), (True, last + 14), "request seen at core edge B")

    # The acknowledge glitch that the ring side samples
    trace = model.reset_trace(flits, last, core_reset=(last + 4, last + 5, last + 9))
    expect(trace["pending"][last + 2:last + 14], [True] * 3 + [False] + [True] * 7 + [False],
           "bit 6 glitch at (A + 2)' + 1")


def test_reset_early_start():
    # The request rises after the core reset, before the first snapshot
    flits, last = reset_flits()
    trace = model.reset_trace(flits, last, core_reset=(last - 1, last, last + 4))
    expect((trace["taken"], trace["outcome"], trace["clear"]), (True, last + 6, last + 8), "outcome at T = L + 6")
    trace = model.reset_trace(flits, last, core_reset=(last - 2, last - 2, last + 2))
    expect((trace["outcome"], trace["clear"]), (last + 10, last + 12), "first snapshot before the decision")

    # A run that holds valid before T delays it to the edge after the run's idle cycle
    flits, last = reset_flits([(RESET_LEAD + 10, [0x05] * 6)])
    trace = model.reset_trace(flits, last, core_reset=(last - 1, last, last + 4))
    expect((trace["outcome"], trace["clear"]), (last + 10, last + 12), "outcome after a run")


def test_reset_ring_rows():
    flits, last = reset_flits()
    for length in (4, 9):
        for reset in range(last - 2, last + 12):
            trace = model.reset_trace(flits, last, ring_reset=(reset, reset + length))
            what = "ring reset at A = L %+d, B = A + %d" % (reset - last, length)
            if reset + 2 <= last + 2:
                expect((trace["raised"], any(trace["pending"])), (False, False), what + ": never raised")
            elif reset + 2 <= last + 8:
                expect((trace["clear"], trace["discarded"], trace["outcome"]),
                       (reset + length + 4, reset + length + 2, None), what + ": outcome discarded")
            else:
                expect((trace["clear"], trace["outcome"]), (last + 10, last + 8), what + ": outcome taken before")


def test_reset_both():
    flits, last = reset_flits()
    for reset in range(last - 2, last + 12):
        ring = (reset, reset + 4)
        core = (reset + 1, reset + 1, reset + 5)
        trace = model.reset_trace(flits, last, core_reset=core, ring_reset=ring)
        what = "both resets at ring edge A = L %+d" % (reset - last)
        if not (trace["dropped"] or trace["taken"]):
            expect(any(trace["pending"][ring[1] + 2:]), False, what + ": low after the ring reset")
        elif trace["discarded"] is not None:
            expect(trace["clear"], ring[1] + 4, what + ": outcome discarded")
        elif trace["outcome"] is not None:
            if trace["outcome"] > core[1]:
                expect(trace["clear"] >= model.snapshot_take(flits, core[2] + 1) + 2, True, what + ": not before T + 2")
            expect(trace["clear"], trace["outcome"] + 2, what + ": two edges after the outcome")
        else:
            expect(trace["clear"], max(core[0] + 1, ring[0] + 2), what + ": ended by the core reset")


def test_reset_rule_caught():
    # A table that gave B + 3 for a ring reset that discards the outcome must fail
    flits, last = reset_flits()
    trace = model.reset_trace(flits, last, ring_reset=(last + 3, last + 7))
    try:
        expect(trace["clear"], last + 7 + 3, "deliberately wrong ring reset row")
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("a wrong clear edge passed")

    # A model whose first snapshot after a core reset came one edge late must fail the core reset rows
    trace = model.reset_trace(flits, last, core_reset=(last + 2, last + 3, last + 8))
    trace["flits"] = flits
    try:
        expect(trace["clear"], core_row(trace, last, (last + 2, last + 3, last + 7)), "model with a late first snapshot")
    except AssertionError as error:
        print("  caught as intended: %s" % error)
    else:
        raise AssertionError("a model with a late first snapshot passed")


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
