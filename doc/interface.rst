Interface of fps_engine
=======================

``fps_engine`` loads a cloud of up to 4,096 points over a 128-bit valid/ready
stream, picks up to 1,024 centroids by farthest-point sampling and sends 32
neighbor records for every centroid on a second 128-bit stream. You configure
and start it over an 8-bit register ring. This page gives what you see at
every port and register. The plan gives the internal structure.

Conventions
-----------

A transfer on a valid/ready port happens at a rising edge of ``clk`` at which
both valid and ready are high. Cycle numbers count rising edges of the clock
named. ``W`` is the number of point words of a job, ``ceil(N / LANES)``, and
``LANES`` is 16.

Ports
-----

============================ ===== ===== ========== =======================================
Port                         Dir   Width Clock      Notes
============================ ===== ===== ========== =======================================
``clk``                      in    1     --         core clock, 1.375 GHz
``rst_n``                    in    1     async      core reset, active low
``ring_clk``                 in    1     --         ring clock, 100 MHz, asynchronous to clk
``ring_rst_n``               in    1     async      ring reset, active low
``ring_in_valid``            in    1     ring_clk   flit valid
``ring_in_data``             in    8     ring_clk   flit
``ring_out_valid``           out   1     ring_clk   registered
``ring_out_data``            out   8     ring_clk   registered
``in_valid``                 in    1     clk        load beat valid
``in_data``                  in    128   clk        load beat, registered at the port
``in_ready``                 out   1     clk        registered
``out_valid``                out   1     clk        registered
``out_data``                 out   128   clk        from the skid FIFO's read multiplexer
``out_ready``                in    1     clk        registered for the stall, and raw for the FIFO read
``scan_en``                  in    1     --         0 in functional mode
``scan_mode``                in    1     --         0 in functional mode
``scan_in``                  in    32    --         scan chain inputs
``scan_out``                 out   32    --         scan chain outputs
============================ ===== ===== ========== =======================================

The ``ring_clk`` period must be at most 16 ``clk`` periods (86 MHz or more
with ``clk`` at 1.375 GHz). With a slower ring clock a core reset can drop a
command whose job has already run, and a STATUS or counter read can mix bytes
of two snapshots.

Every input and output is registered at its port with three exceptions:

* ``out_ready`` also drives the FIFO's read pointer and the next value of
  ``out_valid``, so that a record leaves in the cycle in which ``out_valid``
  and ``out_ready`` are both high.
* ``out_data`` comes from the FIFO's entry registers through its 4:1 read
  multiplexer.
* ``in_valid`` also drives the load unit's beat counter and the next value of
  ``in_ready``, so that ``in_ready`` falls in the cycle after the last beat.

Load stream
-----------

A beat carries two points. Point ``2k`` of the beat occupies bits 63:0 and
point ``2k + 1`` bits 127:64. Each half is laid out as follows.

====== ==================================================
Bits   Field
====== ==================================================
15:0   x, signed, in 1/256 m
31:16  y, signed
47:32  z, signed
63:48  attribute, unsigned
====== ==================================================

A job takes exactly ``ceil(N / 2)`` beats. For odd ``N`` the upper half of
the last beat is ignored. ``in_ready`` is high only in the load phase of a
job. It rises at the third core edge after the acknowledge of an accepted
command rises, stays high until the last beat is transferred, and is low from
the cycle after that transfer. A source that holds ``in_valid`` high across
the end of a load keeps its next beat, because ``in_ready`` is already low in
the following cycle. A beat offered while no job is loading is simply not
accepted. The source may change ``in_valid`` and ``in_data`` in any cycle
without a transfer, and only the beat at a transfer counts. Points are
numbered in the order in which they arrive, from 0.

Output stream
-------------

Every centroid gives one group of 32 records, in the order in which the
centroids were picked. Within a group the records leave in slot order 0 to
31. Each record is one 128-bit beat.

======= ======================================================
Bits    Field
======= ======================================================
9:0     centroid number (0 to M - 1, the order of picking)
14:10   slot (0 to 31)
15      pad flag
27:16   point index
44:28   offset x, point minus centroid, signed 17 bits
61:45   offset y, signed 17 bits
78:62   offset z, signed 17 bits
94:79   attribute of the point
127:95  zero
======= ======================================================

A point is a hit when its exact squared distance to the centroid is at most
the programmed squared radius. The hits fill the slots in point order. When a
group has ``K`` hits with ``K < 32``, slots ``K`` to 31 are copies of the
record in slot 0 with the pad flag set and their own slot numbers. Hits after
the 32nd are dropped. The centroid itself is always a hit, so slot 0 is never
a pad.

With ``out_ready`` high, the first record is on ``out_valid`` at most
``(M - 1)(W + 12) + W + 21`` cycles after the last beat is transferred.

The sink may hold ``out_ready`` low for any number of cycles, before or after
``out_valid`` rises, and no record is lost or repeated. While ``out_valid`` is
high and ``out_ready`` low, ``out_data`` holds. ``out_valid`` never
falls without a transfer while the engine is out of reset.

Operation
---------

Sampling
~~~~~~~~

The squared distance between points ``p`` and ``q`` is
``(xp - xq)^2 + (yp - yq)^2 + (zp - zq)^2``, exact in 34 bits. Each point
keeps a minimum ``min[i]``, which starts at ``2^32 - 1``. The first centroid
``c[0]`` is the programmed first index. Iteration ``k`` (1 to M - 1)
broadcasts ``c[k - 1]``, sets ``min[i]`` to the smaller of ``min[i]`` and the
squared distance to ``c[k - 1]`` saturated to ``2^32 - 1``, for every point
``i < N``, and picks ``c[k]`` as the point with the largest ``min[i]``. Ties
go to the lower index. A point that is already a centroid has a minimum of 0,
so it is picked again only when every minimum is 0. M centroids take M - 1
iterations, and M = 1 takes none.

An iteration takes exactly ``W + 12`` cycles from one broadcast to the next,
and sampling never waits for the output stream.

Query
~~~~~

For each centroid in turn, every point ``i < N`` is compared with the
programmed squared radius (34 bits, unsigned). The group's records are sent as
described above. A sweep of a group takes ``W + 1`` cycles, and it starts
only when one of the two record buffers is free. With ``out_ready`` high a
buffer is free again ``W + 43`` cycles after its sweep started, so two groups
take ``max(64, W + 43, 2W + 2)`` cycles, and the groups' first records leave
as follows.

============= ==========================================
``W``         Cycles between the groups' first records
============= ==========================================
up to 21      32
22 to 31      32 and ``W + 11`` in turn
32 to 40      ``W + 1`` and 42 in turn
41 and above  ``W + 1``
============= ==========================================

Job limits
~~~~~~~~~~

A start command is refused, with the refused bit set and no job started, when
any of the following holds. The checks use the values that the core captures
with the command.

* ``N`` is 0 or greater than 4,096.
* ``M`` is 0 or greater than the smaller of ``N`` and 1,024.
* The first index is ``N`` or greater.
* A job is running.

Register ring
-------------

Packets
~~~~~~~

The ring carries 8-bit flits with no back-pressure. Every flit that the engine
forwards leaves on ``ring_out_*`` exactly one ``ring_clk`` cycle after it
entered on ``ring_in_*``: a flit sampled at ``ring_in_*`` at edge ``e`` is on
``ring_out_*`` from edge ``e + 1``, so the next node samples it at edge
``e + 2``. A run is a maximal sequence of consecutive cycles in
which ``ring_in_valid`` is high. A packet is a run of exactly eight flits.

====== =============================================================
Flit   Content
====== =============================================================
0      route: bit 7 taken, bits 6:0 hop count
1      header: bits 7:4 length (must be 8), bit 0 write (1) or read (0),
       bits 3:1 reserved (sent as 0, ignored)
2      register address
3 to 7 data, least significant byte first (flit 3 holds bits 7:0)
====== =============================================================

The engine changes a packet as it passes.

* Route flit with the taken bit set: forwarded unchanged.
* Route flit with hop count 0 and taken clear: the engine takes the packet and
  forwards the flit with the taken bit set.
* Route flit with a non-zero hop count and taken clear: forwarded with the hop
  count decremented by 1.
* Flits 1 and 2: forwarded unchanged.
* Data flits of a read that the engine takes: replaced by the bytes of the
  addressed register (zero for an unused address). This is done for every
  taken run with header bit 0 clear, whatever its length turns out to be,
  because each flit leaves before the run's end is known.
* Any other flit, including flits past the eighth of a long run: forwarded
  unchanged.

A write that the engine takes acts in the ``ring_clk`` cycle after the run's
last flit (the idle cycle that ends the run), and only if the run had exactly
the length in its header, that length is 8, and the engine forwarded the whole
run. Otherwise the run is discarded with no effect. A read has no side effect,
and the bytes of one read all come from one snapshot of the registers.

Registers
~~~~~~~~~

======= ================= ====== ===== ===========================================
Address Name              Access Width Content
======= ================= ====== ===== ===========================================
0x00    CONTROL           W      1     bit 0: write 1 to start a job
0x01    POINT_COUNT       R/W    13    N
0x02    CENTROID_COUNT    R/W    11    M
0x03    FIRST_INDEX       R/W    12    first centroid index
0x04    RADIUS_SQ         R/W    34    squared query radius
0x08    STATUS            R      8     see below
0x09    LOAD_CYCLES       R      32    cycles of the load phase of the last job
0x0A    SAMPLE_CYCLES     R      32    cycles of the sampling phase
0x0B    QUERY_CYCLES      R      32    cycles of the query phase
0x0C    ITERATION_MAX     R      32    longest sampling iteration, in cycles
0x0D    INFO              R      16    bits 4:0 LANES, bits 15:8 revision (1)
======= ================= ====== ===== ===========================================

A write sets the register's low bits from the packet's data and ignores the
rest, so the job limits apply to the value cut to the register's width (a
written N of 8,193 is taken as 1). Reads of CONTROL, of unused addresses and of unused high bits return 0.
Writes to read-only or unused addresses are ignored.

The configuration registers (POINT_COUNT, CENTROID_COUNT, FIRST_INDEX and
RADIUS_SQ) have no reset value. You must write them before the first start
command, and they keep their values through either reset. A write to one of
them is ignored while a start command is in flight (STATUS bit 6).

STATUS bits:

===== ==================== =====================================================
Bit   Name                 Meaning
===== ==================== =====================================================
0     busy                 a job is running, 1 exactly while phase is not 0
2:1   phase                0 idle, 1 load, 2 sampling, 3 query
3     refused              the last start command was refused
4     dropped              a start command was dropped by a core reset
5     done                 a job has ended since the last accepted command
6     pending              a start command is in flight, or its acknowledge
                           has not fallen yet
7     snapshot_dropped     a status snapshot was discarded after a ring reset
===== ==================== =====================================================

Bits 3 and 4 clear when a command is accepted. Bit 5 sets when a job's last
record is transferred and clears when a command is accepted. Bit 7 clears
when a start command raises a request.

Counters
~~~~~~~~

The counters clear when a command is accepted and saturate at ``2^32 - 1``.

* LOAD_CYCLES counts the cycles from the rise of ``in_ready`` to the last
  beat's transfer, both included, plus 2 when ``ceil(N / 2)`` is a multiple
  of 8 and plus 3 otherwise.
* SAMPLE_CYCLES counts the cycles of the sampling phase, which follows the
  load phase directly and ends when the last centroid index has been written.
  It equals ``(M - 1) * (W + 12)`` plus at most 24 cycles.
* QUERY_CYCLES counts the cycles of the query phase, which follows the
  sampling phase directly and ends with the cycle in which the last record is
  transferred.
* ITERATION_MAX is the largest number of cycles between two consecutive
  loads of the broadcast register in the sampling phase, and 0 when M = 1.
  The sampling phase loads the register with ``c[0]`` and then with the
  winner of every iteration, the last one included, so M centroids give
  M - 1 intervals.

The three phase counters add up to the number of cycles from the cycle in
which ``in_ready`` first rises to the cycle of the last record's transfer,
both included, within 4 cycles.

Command and status
~~~~~~~~~~~~~~~~~~

A write of 1 to CONTROL bit 0 raises a request to the core, unless one is
already in flight, in which case the write is ignored. The core captures the
configuration registers when it acknowledges, decides whether to accept or
refuse the command and then completes a four-phase handshake. STATUS bit 6 is
high from the write until the handshake has completed on the ring side. The
core holds its acknowledge until a snapshot taken after its decision has
reached the ring side, so when bit 6 reads 0, bits 5:0 already show the
command's outcome. A reset that meets the command breaks this link, as
*Bit 6 across resets* below gives.

The core sends a snapshot of its status bits and counters to the ring side
continuously: it starts a new snapshot handshake whenever the previous one
completes, also when idle. The ring side takes a snapshot only when no run is
in progress on the ring, so that a read returns one consistent snapshot. A
change in the core reaches the STATUS and counter registers within 16
``ring_clk`` cycles while the ring is idle. A ring reset leaves the last
snapshot in place. After power-up, STATUS bits 5:0 and the counters are
unknown until the first snapshot, which arrives within 16 ``ring_clk`` cycles
after both resets have ended.

Let edge ``L`` be the ``ring_clk`` edge at which the last flit of a start
command that raises the request is sampled on ``ring_in_*``. Bit 6 is set at
edge ``L + 2``. A STATUS read reports bit 6 as it stands after the edge at
which its flit 3 is sampled, and a write is checked against bit 6 as it
stands after the edge at which the idle cycle that ends it is sampled, so a
change at that edge counts. The start packet holds off the
snapshot that falls due during it, so the ring side takes one at edge
``L + 2``, which the core sent before it saw the request. The snapshot after
it carries the outcome and can be taken from edge ``L + 8``. If
``ring_in_valid`` is low at edge ``L + 7``, the ring side takes it at edge
``L + 8`` and bit 6 clears at edge ``L + 10``, after exactly 8 ``ring_clk``
cycles. A run that holds ``ring_in_valid`` high at edge ``L + 7`` delays that
snapshot to the edge after the run's closing idle cycle, and bit 6 clears two
edges later. For a packet whose first flit is sampled at edge ``F``, from
``L + 2`` (one idle cycle after the start) to ``L + 7``, bit 6 therefore
clears at edge ``F + 11``, after 11 to 16 cycles. The packet right after a
start sees the following.

============================ ========== ========= ====================================
First flit of the next       Bit 6      A write   A STATUS read
packet                       clears at
============================ ========== ========= ====================================
``L + 2`` to ``L + 7``       ``F + 11`` ignored   bit 6 high, bits 5:0 as before the
                                                  command
``L + 8`` or later           ``L + 10`` acts      bit 6 low, bits 5:0 show the outcome
============================ ========== ========= ====================================

An ignored write, a second start command included, is forwarded unchanged and
is not kept for later, so you must send it again once bit 6 reads 0. For
example, after a start sent while a job is in its load phase, STATUS reads
0x43 in the next packet and 0x0B once the command has been refused. The counts
are exact, not bounds, because the core answers every handshake step within a
few ``clk`` cycles, well inside one ``ring_clk`` cycle, so the ring side never
samples a handshake signal close to its change. They hold when the start
packet begins after both resets have ended, that is from edge ``B + 3`` of a
ring reset and after core edge ``B`` of a core reset, so also when it begins
16 ``ring_clk`` cycles after them. For a reset that meets a command in
flight, bit 6 follows the rules of *Bit 6 across resets*.

Resets
------

Both reset inputs are asynchronous and active low. Each is synchronized in
its own domain by two flip-flops and then used as a synchronous reset.

Timing of a reset
~~~~~~~~~~~~~~~~~

Let edge ``A`` be the first rising edge of the domain's clock at which the
reset input is sampled low.

* From edge ``A + 1`` the domain's ready and valid outputs are low
  (``in_ready``, ``out_valid`` for the core, ``ring_out_valid`` for the ring),
  so no port takes part in a transfer at edge ``A + 2`` or later.
* At edge ``A + 2`` and at every edge while the synchronized reset is active,
  all control registers of the domain, the port registers included, take
  their reset values. The domain is in reset from edge ``A + 2``. The
  assertion latency is therefore 2 edges.
* Let edge ``B`` be the first edge at which the input is sampled high again.
  The domain's logic leaves reset at edge ``B + 2``, the first edge at which
  the registers are no longer cleared. Ports can take part in a transfer from
  edge ``B + 3``.

The minimum length of each reset is 4 cycles of its domain's clock (the input
sampled low at 4 consecutive rising edges). Two edges flush the reset
synchronizer from any start state, and two more fill the handshake
synchronizers of the domain with true values, so that the rules below hold
from any start state. A shorter pulse may or may not reset the domain.

With ``scan_mode`` high the synchronizers are bypassed and each reset input
acts directly: the domain's registers take their reset values at every edge
at which the input is low, and its ready and valid outputs are low while the
input is low. Every edge that these rules count from ``A + 2`` or ``B + 2``
then counts from ``A`` or ``B``, so the first snapshot after a core reset
starts at core edge ``B + 63``. The rule for ring runs after a reset (first
flit at edge ``B + 3`` or later) applies unchanged. ``scan_mode`` is meant for test and
changes only while both resets are held.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset ends the running job. Its remaining records are not sent, the
FIFO is emptied and ``in_ready`` and ``out_valid`` are low. The core's status
returns to idle with the counters at 0 and the refused, dropped and done bits
clear. The ring registers and any packet in progress are not affected.

If a start request is high when the core leaves reset (seen by the core's
synchronizer in the first cycle after reset), the core acknowledges it without
acting on it and sets the dropped bit. A request that rises in the last two
cycles of a core reset may run or be dropped; the dropped bit tells which.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears STATUS bit 7, the start request and the ring node's
packet state (bit 6 stays high until an acknowledge that the core has
already given falls),
holds ``ring_out_valid`` low, and leaves a running job to finish. The
configuration registers keep their values. A start request in flight is
withdrawn; if the core saw it first, the job runs. After the reset the engine
forwards and decodes only runs whose first flit is sampled at edge ``B + 3``
or later, after an idle cycle. The rest of a run that was in progress when
the reset ended, and a run that begins at edge ``B + 1`` or ``B + 2``, is
neither forwarded nor decoded. If a snapshot request from the core is high when the ring side leaves
reset, the ring side acknowledges it, discards the snapshot and sets STATUS
bit 7. The next snapshot follows at once, because the core repeats them.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain behaves as if reset alone. Neither reset starts a job, and no
handshake is left waiting. A start command whose request rose before the ring
reset took effect may still run, as with a ring reset alone, when the core's
reset has ended by the time the request reaches it. Otherwise both domains
are idle once both resets have ended.

Bit 6 across resets
~~~~~~~~~~~~~~~~~~~

A command is in flight from edge ``L + 2`` until bit 6 clears. When a reset
meets it, which includes a core reset that ends while its start packet is
on the ring, bit 6 follows the handshake itself. Bit 6 is high while the
ring side's request is high or while the core's acknowledge, sampled by two
``ring_clk`` flip-flops, is high.

For a core edge ``X``, edge ``X'`` is the first ``ring_clk`` edge after it.
A change of the acknowledge at core edge ``X`` shows in bit 6 from edge
``X' + 1``, and a snapshot started at core edge ``X`` reaches the ring side
at edge ``X' + 1``. The handshake signals behave as follows.

* The request rises at edge ``L + 2``. It falls at the second edge after the
  ring side first samples the acknowledge high, and at edge ``A + 2`` of a
  ring reset.
* The acknowledge rises at the third core edge after the request rises, and
  not before core edge ``B + 3`` of a core reset. After a core reset it rises
  at core edge ``B + 2`` if the request was high at core edge ``B``, and the
  command is dropped. It is low from core edge ``A + 2`` to core edge
  ``B + 1`` of a core reset.
* The core decides within 4 core edges after it acknowledges. The outcome
  snapshot is the first snapshot that the core starts 6 or more core edges
  after the acknowledge rises. The acknowledge falls within one ``ring_clk``
  cycle of the edge at which the ring side takes or discards that snapshot,
  once the core has seen the request fall, so bit 6 clears two edges after
  that edge.
* After a core reset the core starts its first snapshot at core edge
  ``B + 65``, and every later one when it sees the ring side's acknowledge
  of the last one fall. On an idle ring a later one therefore reaches the
  ring side at the fifth edge after the edge that took the last one.
* The ring side takes a snapshot that reached it at edge ``E`` at edge
  ``E + 1`` if ``ring_in_valid`` was low at edge ``E``, and otherwise at the
  edge after the idle cycle that ends the run. At edge ``B + 2`` of a ring
  reset it discards a snapshot that is waiting and sets bit 7.

Let edge ``T`` be the edge at which the ring side takes the first snapshot
after a core reset. On an idle ring ``T`` is ``(B + 65)' + 2``. A reset that
meets a command then gives the following.

============================================ =================== ================================ ===========================
Case                                         Command             Bit 6                            Bits 5:0 while bit 6 is 0
============================================ =================== ================================ ===========================
Core reset, request high at core edge B      dropped (bit 4)     high, clears at ``T + 2``        show the drop
Core reset, request withdrawn before edge B  ended by the reset  clears at ``(A + 2)' + 1``       last snapshot taken, which the
                                                                                                  core started before the reset
                                                                                                  and can still show the ended
                                                                                                  job, until edge ``T``
Core reset, request rising after core edge B runs or is refused  clears two edges after the       show the outcome
                                                                 outcome snapshot, not before
                                                                 ``T + 2``
Ring reset at edge A + 2 up to L + 2         never raised        stays low                        unchanged
Ring reset, L + 3 to the outcome snapshot    runs or is refused  clears at ``B + 4``              last snapshot before the
                                                                                                  reset, until the next one
Ring reset after the outcome snapshot        runs or is refused  as without the reset             show the outcome
============================================ =================== ================================ ===========================

In the first row, when the ring side had sampled the acknowledge high before
core edge ``A + 2`` and withdraws the request after core edge ``B``, bit 6
also reads 0 from edge ``(A + 2)' + 1`` to edge ``(B + 2)'``, with bits 5:0
from before the reset, and reads 1 again until ``T + 2``. In the fifth row
the outcome snapshot is discarded at edge ``B + 2``, so bits 5:0 show the
outcome only from the next snapshot, which the ring side takes from edge
``B + 8`` on an idle ring. Note that in the second and fifth rows bit 6 reads
0 before bits 5:0 show the command's outcome.

With both resets the ring reset withdraws the request, and after it bit 6 is
the acknowledge alone. When the core neither drops nor takes the command, bit
6 is low by the end of the ring reset. When it drops or takes it, bit 6
clears at edge ``B + 4`` of the ring reset if the outcome snapshot is waiting
when the ring side leaves reset, and otherwise two edges after the ring side
takes it, which is not before ``T + 2`` when the core decided after its
reset.

Two of these edges can be decided by the synchronizers rather than by the
rules above. When core edge ``X`` lies less than 100 ps before a ``ring_clk``
edge, ``X'`` may be that edge or the next one. When the request rises within
100 ps of a core edge, the core may see it one core cycle later, which
decides between a drop and a normal run when the request rises close to core
edge ``B``. A STATUS bit whose value depends on such a choice is free:
either value is correct. After power-up from a random
state, bits 4, 6 and 7 are free until the first core reset has ended with the
request known to be low.

Where requests meet
-------------------

==================================================== ==============================================
Case                                                 Outcome
==================================================== ==============================================
Start command while a job runs                       refused (bit 3), the job continues
Start command while a request is in flight           ignored
Configuration write while a request is in flight     ignored
Write in the packet right after a start command      ignored when it begins 1 to 6 idle cycles after
                                                     the start, since bit 6 is still high
Configuration write while a job runs                 takes effect, used by the next command only
Ring read of a counter that is changing              one consistent snapshot for the whole packet
Core reset during the command handshake              handshake completes, command dropped (bit 4) if the
                                                     request was still high at core edge ``B``, otherwise
                                                     ended by the reset
Ring reset during the command handshake              request withdrawn, job runs only if the core had seen
                                                     it, bit 6 clears at ``B + 4`` unless the outcome
                                                     snapshot was taken before the reset
Ring reset during a snapshot handshake               snapshot discarded (bit 7), next one follows
Output stall at a group boundary or in a group       records continue in order, none lost
``out_ready`` low during load or sampling            no effect on those phases
Load beat offered while not loading                  not accepted (``in_ready`` low)
Load beat at the edge after the last beat            not accepted
==================================================== ==============================================

Scan
----

In ``shift`` mode, ``scan_en`` and ``scan_mode`` are 1 and both clocks are
driven in phase at 100 MHz. Every clock gate is open. There are 32 chains,
from ``scan_in[k]`` to ``scan_out[k]``, balanced within 10%. The ring
domain's flip-flops head chain 0 behind a lockup latch. The scan flip-flops
of ASAP7 have an inverting output, so a chain may invert data between
flip-flops; the chain map gives the polarity of each position.
