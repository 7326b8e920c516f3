# fps_engine reference model

LANES = 16
GROUP_SIZE = 32
MAX_POINTS = 4096
MAX_CENTROIDS = 1024
MINIMUM_START = 2**32 - 1
RADIUS_MAX = 2**34 - 1
ITERATION_OVERHEAD = 12
SAMPLE_SLACK = 24


def unsigned(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = unsigned(value, width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


# Load stream

def pack_point(point):
    x, y, z, attribute = point
    return unsigned(x, 16) | unsigned(y, 16) << 16 | unsigned(z, 16) << 32 | attribute << 48


def unpack_point(half):
    return (signed(half, 16), signed(half >> 16, 16), signed(half >> 32, 16), unsigned(half >> 48, 16))


def pack_beats(points, filler=(0, 0, 0, 0)):
    """Return the ceil(N / 2) beats of a cloud.

    For odd N the upper half of the last beat is ignored by the engine, and it
    carries filler.
    """
    halves = list(points)
    if len(halves) % 2:
        halves.append(filler)
    beats = []
    for k in range(0, len(halves), 2):
        beats.append(pack_point(halves[k]) | pack_point(halves[k + 1]) << 64)
    return beats


def unpack_beats(beats, count):
    points = []
    for beat in beats:
        points.append(unpack_point(beat))
        points.append(unpack_point(beat >> 64))
    return points[:count]


# Sampling

def squared_distance(p, q):
    return (p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2 + (p[2] - q[2]) ** 2


def saturated_distance(p, q):
    return min(squared_distance(p, q), MINIMUM_START)


def sample_iterations(points, count, first, distance=saturated_distance):
    """Yield (minima, winner) for each of the count - 1 iterations."""
    minima = [MINIMUM_START] * len(points)
    centroid = first
    for _ in range(count - 1):
        broadcast = points[centroid]
        minima = [min(old, distance(point, broadcast)) for old, point in zip(minima, points)]

        # index() returns the lowest index of the maximum, so ties go low
        centroid = minima.index(max(minima))
        yield minima, centroid


def sample(points, count, first, distance=saturated_distance):
    return [first] + [winner for _, winner in sample_iterations(points, count, first, distance)]


# Query

def group_hits(points, centroid, radius, distance=squared_distance):
    """Return every hit of a group in point order, before the 32-hit limit."""
    center = points[centroid]
    return [i for i, point in enumerate(points) if distance(point, center) <= radius]


def pack_record(number, slot, pad, index, offsets, attribute):
    value = number | slot << 10 | pad << 15 | index << 16
    for axis, offset in enumerate(offsets):
        value |= unsigned(offset, 17) << (28 + 17 * axis)
    return value | attribute << 79


def unpack_record(value):
    return {
        "number": unsigned(value, 10),
        "slot": unsigned(value >> 10, 5),
        "pad": unsigned(value >> 15, 1),
        "index": unsigned(value >> 16, 12),
        "offsets": tuple(signed(value >> (28 + 17 * axis), 17) for axis in range(3)),
        "attribute": unsigned(value >> 79, 16),
        "zero": value >> 95,
    }


def group_records(points, number, centroid, radius, distance=squared_distance):
    hits = group_hits(points, centroid, radius, distance)[:GROUP_SIZE]
    center = points[centroid]
    records = []
    for slot in range(GROUP_SIZE):
        pad = int(slot >= len(hits))
        index = hits[0] if pad else hits[slot]
        point = points[index]
        offsets = [point[axis] - center[axis] for axis in range(3)]
        records.append(pack_record(number, slot, pad, index, offsets, point[3]))
    return records


def query(points, centroids, radius, distance=squared_distance):
    records = []
    for number, centroid in enumerate(centroids):
        records += group_records(points, number, centroid, radius, distance)
    return records


def run_job(points, count, first, radius):
    """Return (centroids, records) of an accepted job."""
    assert refusal(len(points), count, first) is None
    centroids = sample(points, count, first)
    return centroids, query(points, centroids, radius)


# Job limits

def refusal(points, centroids, first, busy=False):
    """Return why a start command is refused, or None when it is accepted.

    The arguments are the register values that the core captures.
    """
    if busy:
        return "job running"
    if not 1 <= points <= MAX_POINTS:
        return "point count"
    if not 1 <= centroids <= min(points, MAX_CENTROIDS):
        return "centroid count"
    if first >= points:
        return "first index"
    return None


# Cycle figures

def words(points):
    return -(-points // LANES)


def iteration_cycles(points):
    return words(points) + ITERATION_OVERHEAD


def iteration_max(points, centroids):
    # Count the last winner's load of the broadcast register, which ends the last iteration
    return iteration_cycles(points) if centroids > 1 else 0


def sample_cycle_range(points, centroids):
    low = (centroids - 1) * iteration_cycles(points)
    return low, low + SAMPLE_SLACK


def group_sweep_cycles(points):
    return words(points) + 1


# Register ring

FLIT_COUNT = 8
DATA_BYTES = 5
REGISTERS = {
    0x00: ("CONTROL", "W", 1),
    0x01: ("POINT_COUNT", "RW", 13),
    0x02: ("CENTROID_COUNT", "RW", 11),
    0x03: ("FIRST_INDEX", "RW", 12),
    0x04: ("RADIUS_SQ", "RW", 34),
    0x08: ("STATUS", "R", 8),
    0x09: ("LOAD_CYCLES", "R", 32),
    0x0A: ("SAMPLE_CYCLES", "R", 32),
    0x0B: ("QUERY_CYCLES", "R", 32),
    0x0C: ("ITERATION_MAX", "R", 32),
    0x0D: ("INFO", "R", 16),
}
INFO_VALUE = LANES | 1 << 8


def register_bytes(registers, address):
    """Return the five data bytes that a read of address returns."""
    _, access, width = REGISTERS.get(address, ("", "", 0))
    value = unsigned(registers.get(address, 0), width) if "R" in access else 0
    return [unsigned(value >> (8 * k), 8) for k in range(DATA_BYTES)]


def ring_runs(flits):
    """Yield (start, run) for every run of valid flits (None is an idle cycle)."""
    start = None
    for cycle, flit in enumerate(flits + [None]):
        if flit is not None and start is None:
            start = cycle
        if flit is None and start is not None:
            yield start, flits[start:cycle]
            start = None


# Command handshake, in ring_clk edges after the edge L that samples the
# last flit of a start command that raises the request
PENDING_SET = 2
OUTCOME_EARLIEST = 8
PENDING_CLEAR = 2
RESET_SETTLE = 16

STATUS = 0x08
PENDING_BIT = 0x40
SNAPSHOT_DROPPED_BIT = 0x80
CONFIG_ADDRESSES = (0x01, 0x02, 0x03, 0x04)
SNAPSHOT_ADDRESSES = (0x08, 0x09, 0x0A, 0x0B, 0x0C)


def outcome_edge(flits, last):
    """Return the edge that takes the snapshot with a start command's outcome.

    It is the first edge from last + 8 whose previous edge sampled an idle
    cycle, so a run that holds ring_in_valid high at last + 7 delays it to the
    edge after the run's closing idle cycle.
    """
    edge = last + OUTCOME_EARLIEST
    while edge - 1 < len(flits) and flits[edge - 1] is not None:
        edge += 1
    return edge


def start_outcome(before, points, centroids, first):
    """Return the snapshot that carries a start command's outcome.

    before is the snapshot before the command (STATUS bits 5:0 at 0x08 and
    the counters, None where unknown). A refused command sets bit 3 and keeps
    the rest. An accepted job is taken to wait in its load phase with no beat
    offered, so LOAD_CYCLES is unknown and the other counters are 0.
    """
    status = before.get(STATUS)
    if status is None:
        return {}
    if refusal(points, centroids, first, busy=status & 1) is not None:
        after = dict(before)
        after[STATUS] = (status | 0x08) & 0x3F
        return after
    return {0x08: 0x03, 0x09: None, 0x0A: 0, 0x0B: 0, 0x0C: 0}


def read_register(config, held, pending, dropped, address):
    """Return (value, mask) of a read, the mask holding the bits that are exact."""
    _, access, width = REGISTERS.get(address, ("", "", 0))
    if "R" not in access:
        return 0, (1 << 8 * DATA_BYTES) - 1
    if address == 0x0D:
        return INFO_VALUE, (1 << 8 * DATA_BYTES) - 1
    if address == STATUS:
        status = held.get(STATUS)
        value = int(pending) << 6
        mask = PENDING_BIT | ~0xFF & ((1 << 8 * DATA_BYTES) - 1)
        if status is not None:
            value |= status & 0x3F
            mask |= 0x3F
        if dropped is not None:
            value |= dropped << 7
            mask |= SNAPSHOT_DROPPED_BIT
        return value, mask
    value = config.get(address) if address in CONFIG_ADDRESSES else held.get(address)
    if value is None:
        return 0, ~((1 << width) - 1) & ((1 << 8 * DATA_BYTES) - 1)
    return unsigned(value, width), (1 << 8 * DATA_BYTES) - 1


def ring_trace(flits, registers, outcomes=(), after_reset=False):
    """Pass a stream of flits through the engine's ring node, with the command handshake.

    flits holds one entry a ring_clk cycle, a byte or None for an idle cycle,
    and entry t is the flit sampled at edge t. registers maps addresses to
    their values in the first cycle (configuration registers, STATUS bits 5:0
    and 7, counters), None or absent where unknown. Bit 6 is low in the first
    cycle. outcomes holds, for each start command that raises a request, the
    snapshot that carries its outcome (STATUS bits 5:0 and counters). The core
    is taken as static otherwise, so the snapshot registers change only there.
    With after_reset the list starts in the first cycle after a ring reset, so
    a run that is already valid in that cycle is neither forwarded nor decoded.

    Returns a dict of:
      forwarded  one entry a cycle, leaving on ring_out one cycle after the
                 flit entered, None with ring_out_valid low (unknown bits read 0)
      writes     (cycle, address, value) of each write that acts, value cut to
                 the register width and cycle the idle cycle that ends its run
      ignored    the same for complete writes ignored because bit 6 was high
      reads      (first flit cycle, address, value, mask) of each read taken,
                 with mask holding the bits that the specification makes exact
      pending    bit 6 after each edge
      commands   (L, outcome edge, edge at which bit 6 clears) of each start
    """
    config = {address: registers.get(address) for address in CONFIG_ADDRESSES}
    initial = {address: registers.get(address) for address in SNAPSHOT_ADDRESSES}
    status = registers.get(STATUS)
    dropped = None if status is None else status >> 7 & 1
    commands = []
    snapshots = []

    def pending(edge):
        return any(last + PENDING_SET <= edge < clear for last, _, clear in commands)

    def held(edge):
        current = dict(initial)
        for (_, capture, _), snapshot in zip(commands, snapshots):
            if capture <= edge:
                current.update(snapshot)
        return current

    forwarded = [None] * len(flits)
    writes = []
    ignored = []
    reads = []
    for start, run in ring_runs(flits):
        if after_reset and start == 0:
            continue
        out = list(run)

        # Route flit
        route = run[0]
        taken = route == 0
        if route & 0x80 == 0:
            out[0] = 0x80 if taken else route - 1

        # Substitute read data as it stands at flit 3
        header = run[1] if len(run) > 1 else None
        if taken and header is not None and header & 1 == 0 and len(run) > 3:
            edge = start + 3
            bit7 = 0 if any(last + PENDING_SET <= edge for last, _, _ in commands) else dropped
            value, mask = read_register(config, held(edge), pending(edge), bit7, run[2])
            reads.append((start, run[2], value, mask))
            for position in range(3, min(len(run), FLIT_COUNT)):
                out[position] = unsigned(value >> (8 * (position - 3)), 8)
        forwarded[start:start + len(run)] = out

        # Decode a write that ended with an idle cycle, checked against bit 6 at that cycle
        end = start + len(run)
        if not taken or header is None or header & 1 == 0 or end >= len(flits):
            continue
        if len(run) != FLIT_COUNT or header >> 4 != FLIT_COUNT:
            continue
        address = run[2]
        _, access, width = REGISTERS.get(address, ("", "", 0))
        if "W" not in access:
            continue
        value = unsigned(sum(run[3 + k] << (8 * k) for k in range(DATA_BYTES)), width)
        if pending(end):
            ignored.append((end, address, value))
            continue
        writes.append((end, address, value))
        if address in CONFIG_ADDRESSES:
            config[address] = value
        if address == 0x00 and value & 1:
            if after_reset and start < RESET_SETTLE:
                raise ValueError("start command at cycle %d, within %d cycles of a reset, which reset_trace follows"
                                 % (start, RESET_SETTLE))
            last = end - 1
            capture = outcome_edge(flits, last)
            commands.append((last, capture, capture + PENDING_CLEAR))
            snapshot = outcomes[len(snapshots)] if len(snapshots) < len(outcomes) else {}
            snapshots.append({address: snapshot.get(address) for address in SNAPSHOT_ADDRESSES})

    bits = [pending(edge) for edge in range(len(flits) + 1)]
    return dict(forwarded=forwarded, writes=writes, ignored=ignored, reads=reads, pending=bits,
                commands=commands)


def ring_forward(flits, registers, after_reset=False, outcomes=()):
    """Return (forwarded, writes) of ring_trace."""
    trace = ring_trace(flits, registers, outcomes, after_reset)
    return trace["forwarded"], trace["writes"]


def ring_packet(hops, address, write=False, value=0, taken=False):
    """Return the eight flits of a packet."""
    route = hops | (0x80 if taken else 0)
    header = FLIT_COUNT << 4 | int(write)
    return [route, header, address] + [unsigned(value >> (8 * k), 8) for k in range(DATA_BYTES)]


# Commands during a job
#
# A job is watched in one phase at a time. stall is the query phase with the
# output stream held by out_ready low. FINAL marks a counter that has stopped
# at the figure that the job's own load and output streams give, which the
# same job run undisturbed shows too.

JOB_PHASES = ("load", "sampling", "query", "stall")
PHASE_FIELD = {"load": 1, "sampling": 2, "query": 3, "stall": 3}
COUNTER_ADDRESSES = (0x09, 0x0A, 0x0B, 0x0C)
REFUSED_BIT = 0x08
DONE_BIT = 0x20
FINAL = "final"


def phase_status(phase, refused=False):
    """Return STATUS bits 5:0 while a job is in a phase."""
    return 0x01 | PHASE_FIELD[phase] << 1 | int(refused) << 3


def phase_snapshot(phase, points, centroids, refused=False):
    """Return the snapshot registers while a job is in a phase.

    A counter that still counts is None. ITERATION_MAX is taken after the
    first sampling iteration, and it has its final value from then on.
    """
    counters = {
        "load": (None, 0, 0, 0),
        "sampling": (FINAL, None, 0, iteration_max(points, centroids)),
        "query": (FINAL, FINAL, None, iteration_max(points, centroids)),
        "stall": (FINAL, FINAL, None, iteration_max(points, centroids)),
    }[phase]
    snapshot = {STATUS: phase_status(phase, refused)}
    snapshot.update(zip(COUNTER_ADDRESSES, counters))
    return snapshot


def phase_command(before, kind, points, centroids, first):
    """Return the snapshot after a start command or a configuration write
    that the engine takes while a job runs.

    A start is refused, which sets bit 3 and leaves the counters counting. A
    write changes only the register, so the snapshot is as before.
    """
    if kind == "write":
        return dict(before)
    return start_outcome(before, points, centroids, first)


def job_end_snapshot(phase, points, centroids, refused):
    """Return the snapshot after a job whose phase saw commands has ended.

    A load held back by the testbench lengthens LOAD_CYCLES, and a held
    output stream QUERY_CYCLES, so those two are not the undisturbed figures.
    """
    counters = [FINAL, FINAL, FINAL, iteration_max(points, centroids)]
    if phase == "load":
        counters[0] = None
    if phase == "stall":
        counters[2] = None
    snapshot = {STATUS: DONE_BIT | int(refused) << 3}
    snapshot.update(zip(COUNTER_ADDRESSES, counters))
    return snapshot


def exact_registers(snapshot):
    """Return the snapshot with FINAL counters as unknown, for ring_trace."""
    return {address: None if value == FINAL else value for address, value in snapshot.items()}


# Bit 6 across resets, stepped one ring_clk edge at a time. A core edge X
# enters as X', the first ring_clk edge after it. The core answers every
# handshake step well inside one ring_clk cycle, so what the ring side samples
# at an edge follows the ring side's state after the edge before, except where
# a core reset or the core's first snapshot after it gives the edge.
FIRST_SNAPSHOT = 65


def snapshot_take(flits, reached):
    """Return the edge that takes a snapshot that reached the ring side at edge reached.

    It is the first edge after reached whose previous edge sampled an idle
    cycle, so on an idle ring reached + 1.
    """
    edge = reached + 1
    while 0 <= edge - 1 < len(flits) and flits[edge - 1] is not None:
        edge += 1
    return edge


def reset_trace(flits, last, core_reset=None, ring_reset=None):
    """Step a start command with edge L = last through the handshakes and the resets that meet it.

    flits holds one entry a ring_clk cycle as in ring_trace, with the start
    command's eight flits ending at last. core_reset is (A2, B2, F) or
    (A2, B2, F, B0, K) of a core reset: the edges (A + 2)', (B + 2)',
    (B + 65)' and B', and K = X' for the later X of core edge B + 3 and the
    third core edge after the request rises, the first edge that can sample
    an acknowledge raised after the reset. ring_reset is (A, B) of a ring
    reset. B0 and K default to B2, which is right unless a ring_clk edge falls
    between core edge B and the acknowledge. The snapshot handshake runs from edge 0 as it does long
    after both resets.

    Returns a dict of:
      pending    bit 6 after each edge
      raised     whether the request rose at L + 2
      dropped    whether the core dropped the command
      taken      whether the core took the command, to run or refuse it
      outcome    edge that took the outcome snapshot, None if none did
      discarded  edge at which the ring side discarded the outcome snapshot
      clear      edge from which bit 6 stays low
    """
    edges = len(flits) + 1
    request = first = seen = False
    snapshot_first = snapshot_seen = snapshot_acknowledge = discard = False
    acknowledge = False
    snapshot_request = True
    enabled = True
    drop_check = False
    report_waiting = report_sent = False
    raised = dropped = taken = False
    outcome = discarded = None
    pending = []
    requests = []
    request_edge = None if core_reset is None else (core_reset[3] if len(core_reset) > 3 else core_reset[1])
    acknowledge_edge = None if core_reset is None else (core_reset[4] if len(core_reset) > 4 else core_reset[1])

    def idle(edge):
        return edge < 0 or edge >= len(flits) or flits[edge] is None

    def ring_in_reset(edge):
        return ring_reset is not None and ring_reset[0] + 2 <= edge <= ring_reset[1] + 1

    for edge in range(edges):
        # Core outputs that this edge samples, from the ring side after the edge
        # before. A core reset acts in the cycles that end at edges A2 to B2,
        # and the core leaves it before B2.
        if core_reset is not None and core_reset[0] <= edge <= core_reset[1]:
            acknowledge = snapshot_request = False
            report_waiting = report_sent = enabled = False
            drop_check = True
        if core_reset is None or not core_reset[0] <= edge < core_reset[1]:
            if core_reset is not None and edge >= core_reset[2]:
                enabled = True
            drop = drop_check and request_edge >= 1 and requests[request_edge - 1]
            capture = not drop and request and not acknowledge
            if core_reset is not None and core_reset[0] <= edge < acknowledge_edge:
                capture = False
            drop_check = False
            start = enabled and not snapshot_request and not snapshot_acknowledge
            finish = snapshot_request and snapshot_acknowledge
            if start:
                snapshot_request = True
                report_sent = report_waiting
                report_waiting = False
            elif finish:
                snapshot_request = False
                report_sent = False
            if drop or capture:
                acknowledge = True
                report_waiting = True
                dropped = dropped or drop
                taken = taken or capture
            elif not request and not report_waiting and not report_sent:
                acknowledge = False

        # Ring side: request, snapshot acknowledge and the two synchronizers
        in_reset = ring_in_reset(edge)
        take = (not in_reset and not discard and snapshot_seen and not snapshot_acknowledge
                and idle(edge - 1) and not ring_in_reset(edge - 1))
        drop_waiting = not in_reset and discard and snapshot_seen
        if report_sent and take:
            outcome = edge
        if report_sent and drop_waiting:
            discarded = edge
        start_write = edge == last + 2 and not in_reset and not (request or seen)
        if in_reset:
            request = False
        elif start_write:
            request = raised = True
        elif seen:
            request = False
        if in_reset:
            snapshot_acknowledge = False
        elif drop_waiting or take:
            snapshot_acknowledge = True
        elif not snapshot_seen:
            snapshot_acknowledge = False
        discard = in_reset
        seen, first = first, acknowledge
        snapshot_seen, snapshot_first = snapshot_first, snapshot_request
        pending.append(request or seen)
        requests.append(request)

    clear = len(pending)
    while clear > 0 and not pending[clear - 1]:
        clear -= 1
    return dict(pending=pending, raised=raised, dropped=dropped, taken=taken, outcome=outcome, discarded=discarded,
                clear=max(clear, last + 2) if raised or dropped else clear)
