Design review
=============

The plan was reviewed twice before the RTL was written, and again before
release 1.2's layout changes. Each row is a fault
that the review showed with a concrete case, the change made to the plan, and
the test or run that covers it. Bench runs are named by their ``+test``
argument.

Every bench run named below passes on the RTL in sign-off run 6. R9 and
R10 rest on that run's power and ir checks, and R11's path classes are
reported by the project's path check on that run's parasitics (flow run
F9). The bench's handshake checkers, which reach inside the engine, run in
``tb/run.sh`` and in CI, not in the sign-off bench.

First review
------------

===== ======== ============================================ ============================================== ==============================
Item  Severity Failing case                                 Fix                                            Covered by
===== ======== ============================================ ============================================== ==============================
R1    high     ``stall`` as plain ``!out_ready`` froze the  ``stall`` only when ``out_ready`` is low and   ``stalls`` (sink that waits
               first query group for a sink that waits for  the FIFO holds or takes a record; load and     for valid, ready low through
               valid, stretched sampling and lost load      sampling never stall                           load and sampling)
               writes
R2    high     held-access mux dropped load writes during a each macro has its own clock gate, closed by   ``stalls`` (stalls at every
               stall; control registers outside the freeze  ``stall``; all sweep control is in the freeze  cycle of a group boundary)
R3    high     reset of one side in mid-handshake left the  after its own reset each side completes a      ``core_reset``, ``ring_reset``
               command channel hung                         request that is already high without acting
R4    high     ring reset of one engine corrupted the other packets are framed runs; a node drops runs of  ``ring_reset`` (reset at each
               engine's packets                             the wrong length and resumes after an idle     flit of a packet past the
                                                            cycle                                          engine)
R5    medium   reset rule contradicted the synchronized     the domain is in reset from the edge at which  ``core_reset``, ``ring_reset``,
               resets                                       its synchronized reset reaches the logic;      ``both_resets``
                                                            handshake outputs are gated one edge earlier
R6    medium   N = 1 or 4,095 left the last word unwritten; last partial word written with the last        ``limits``
               out-of-range N, M or first index broke the   beat; out-of-range commands refused
               loop
R7    medium   the loop latency could not be measured at    phase and longest-iteration counters on the    ``workload`` (FIGURE
               the ports                                    ring                                           iteration_cycles)
R8    medium   the kit's macro model ORs writes, so the     own replace-on-write models in every           every run; sampling runs pass
               ping-pong gave wrong minima                  simulation and at sign-off                     the third iteration
R9    medium   IR budget left out the macros' clock energy  grid sized for about 140 mW                    sign-off power and ir
R10   medium   rows boxed in between macros could miss the  M5 straps across the whole core                sign-off grid and ir; floorplan
               grid                                                                                        check
R11   medium   two argmax levels in one cycle had no margin one tree level a stage                         placed timing by path class
===== ======== ============================================ ============================================== ==============================

Second review
-------------

===== ======== ============================================ ============================================== ==============================
Item  Severity Failing case                                 Fix                                            Covered by
===== ======== ============================================ ============================================== ==============================
S1    high     with 16 lanes and N = M = 64 a query group   a group's sweep starts only with a free record ``small64``
               completes every 5 cycles but takes 32 to     buffer; the buffer is released when its 32nd
               send, so the third group overwrote a buffer  record enters the FIFO
               still being sent
S2    high     with ``in_valid`` registered, ``in_ready``   ``in_valid`` drives the beat count and the     ``short_load``
               fell a cycle late and took the first beat    next ``in_ready`` directly
               of the next cloud
S3    medium   a ring reset could discard the only          the core repeats snapshots continuously; the   ``ring_reset`` (reset in each
               snapshot that reports the end of a job       ring side holds its copy during a read         cycle of a snapshot handshake)
===== ======== ============================================ ============================================== ==============================

