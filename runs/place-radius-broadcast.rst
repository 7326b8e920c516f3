Placement: radius broadcast and lane squares
============================================

Runs P1 and P2 placed the first full RTL (77,368 cells after synthesis) on
the floorplan of the plan.

P1 missed by 308 ps. Every failing path started at the single
``radius_sq`` register in the centre, crossed up to 240 um to a far lane and
ended in the lane's 34-bit compare in the same cycle. The register sits
behind a clock gate, so the layout tool could not clone it, and buffering
the wire alone left the compare short of time.

P2 placed the same netlist again during the bring-up of the repair settings
and missed by 43 ps. Its worst paths were the lanes' squaring chains of full
adders, not the radius. Its log was not kept, so the settings that separate
it from P1 are not recorded here.

======== ========== ========== ===========================================
Run      WNS (ps)   TNS (ps)   Worst class
======== ========== ========== ===========================================
P1       -308.2     -42,910    radius register to a far lane's compare
P2       -43.2      -1,744     square within a lane
======== ========== ========== ===========================================

The fix was in the RTL: a copy of the radius and of the broadcast
coordinates is kept for each lane group, so each copy drives four lanes
over at most about 60 um (run P5).
