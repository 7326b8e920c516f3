Global routing runs: F54 to F61
===============================

Release 1.2's layout (flow run F52) ended global routing with one gcell
edge a track over its adjusted capacity. These runs cleared it without
giving up release 1.2's margins: skew at SS within 50 ps, every register
clock pin within 50 ps at TT, setup at SS of +10 ps or more, hold at FF of
+5 ps or more, and at most 109 mW. Each run starts from F52's clock tree
stage (its placement and tree are those of release 1.2) and ran at 8
threads. Setup, hold and power come from
``signoff run --only parasitics,slack,power``, skew and the path classes
from the own skew and path checks on that run's parasitics, and the
register clock slew at TT from a timing script outside the repository
(F60, F61); "flow" marks the flow's own timing and "fl" a skew read on the
flow's own parasitics. The overflow column counts the gcell edges over
capacity at the end of global routing.

Cause
-----

The edge lay at x 230.3 um, y 26.2 um, in the south strip 9 um below the
mouth of the load channel, where bank_y's and bank_z's pins and the load
stream come down into the strip. 25 nets crossed it: four clock nets of
the buffers that the clock tree stage puts behind a shared gate (one for
each 60 um part of a wide group), the broadcast, the scan enable tree, long
repair buffers and local data. The first route already stalled at one edge,
and the ten reroute passes left one. Two trials on F52's global route, run
by hand and not in the flow, showed that the neighbourhood had no spare
track: rerouting the 25 nets alone five times left the edge, and taking a
third of the horizontal capacity off that gcell left nine edges.

Runs
----

===== ========================================= ======== ======= ============= ======== ======== ==============================
Run   Change                                    Skew SS  Slew TT Setup / hold  Power    Overflow Result
                                                (ps)     (ps)    (ps)          (mW)
===== ========================================= ======== ======= ============= ======== ======== ==============================
F52   release 1.2                               42.5     47.0    +19.0 / +9.4  104.2    1        baseline
F54   F52, M2 reserves 0.05 at global route     55.5     --      +13.8 / +7.6  104.8    0        a shared gate's wire to its
      (as F53)                                                                                   far part buffer ran 22 um
                                                                                                 round the strip; skew missed
F55   F54, the shared gates' wires held to 1.3  54.8 fl  --      flow -0.8     --       0        the same wire 85 um, 19 of
      times their pins' half perimeter                                                           them on M4; not read by
                                                                                                 sign-off
F56   F54, the shared gates' wires on M6 and M7 48.0     --      +4.7 / +8.8   108.0    0        ``out_ready`` to the FIFO
                                                                                                 missed the setup goal
F57   F52, the shared gates' wires on M6 and M7 54.2     --      +12.2 / +8.8  105.6    0        the trim pass's step on one
                                                                                                 leaf took a part buffer's
                                                                                                 registers 10 ps later
F58   F57, M6 reserves none                     --       --      flow +7.9     --       0        drivers 50.4 ps apart in the
                                                                                                 trim pass; not read by
                                                                                                 sign-off
F59   F57, shared gates sized in the balance,   46.9     --      +6.8 / +7.4   105.6    0        ICGx8DC's setup at its
      up to ICGx8DC                                                                              enable cost the stall path
F60   F57, shared gates sized within ICGx2 to   42.4     46.3    +18.7 / +8.9  105.5    0        the first routed pass's
      ICGx5                                                                                      update left 4 edges over
                                                                                                 capacity, unreported
F61   F60, each routed pass reroutes what its   42.1     47.6    +19.0 / +8.6  105.5    0        every bar met; release 1.2.1
      update leaves over capacity                                                                
===== ========================================= ======== ======= ============= ======== ======== ==============================

Findings
--------

Reserving less of M2 (F54, as F53 had done) cleared the edge but moved the
routes of the whole die. One shared gate's wire to its far part buffer,
73 um on F52 and 57 of them on M6, ran 95 um on F54, 21 of them on M4, and
the buffer read 77.5 ps at its input at SS against 60.6 ps on F52. Its
registers, compaction slot 14 of buffer 0, came 13 ps later and set the
late end of the skew (55.5 ps). Bounding the length of these wires (F55)
took it to 85 um, still 19 um on M4, and changed little.

These wires reach no register, so they take the clock layers, M4 to M7,
where M4 carries the strip's east-west wiring. Keeping the 218 wires of the
shared gates to M6 and M7 ended global routing with no edge over capacity
on every run that did it (F56, F57, F58), with or without the change to M2.
On F56 the skew met (48.0 ps), but ``out_ready``'s path to the FIFO met
setup by 4.7 ps only: the port's delay counts from the reference register's
clock, 77 ps after the FIFO register's, and the data path carries two hold
buffers. The layer rule alone, with M2 as in release 1.2 (F57), met setup
and power, but the trim pass sized the leaf buffer ahead of that same shared
gate from BUFx12f to BUFx16f, whose input then read 55.4 ps, and its registers
came 10 ps later once the pass's changes were routed (54.2 ps of skew).

The balance of the routed passes sizes the drivers that drive registers
(the leaf buffers, the part buffers and the gates without one), and a part
buffer whose input reads over 70 ps at SS may not grow, so nothing could
move a part whose gate's wire was slow. On F57's parasitics 54 of the 218
shared gates gave their part buffers over 60 ps, most of them ICGx2 sized at
the clock tree stage on estimated wires. F59 sizes the shared gates with the
drivers, each judged by the registers of all its parts, up to ICGx8DC, the
split gates' size: the skew met, but ICGx8DC asks 95 ps of setup at its
enable at SS, and the stall register's path to one such gate met by 6.8 ps.
F60 keeps the gates within ICGx2 to ICGx5, as the other gates are, and met
every bar.

F60's first routed pass, whose update routes the changed nets again before
its detailed routing, left 4 edges over capacity there, which the pass did
not report; release 1.2's passes had left none. F61 gives each routed pass
the reroute loop of the global routing stage (up to ten reroutes, with the
count printed): the first pass needed six reroutes, the second three, and
every pass ends with no edge over capacity.

Not checked
-----------

F55 and F58 were not read by sign-off. The register clock slew of F54 to F59
was not read, and that of F60 and F61 comes from a timing script outside the
repository; sign-off's clock check reads F61 in the release run. The two
trials on F52's global route were sessions outside the flow.
