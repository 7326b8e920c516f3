Placement: repair rounds
========================

Run P3 placed the same RTL as P1 with the stock repair and missed by 245 ps.
Because one path class was far out, the repair took few steps on the rest
and stopped early, so paths that were within reach stayed open too.

Two changes to the placement script followed, both in the repair and not in
the constraints: repair also closes the endpoints that are within reach
while a far path remains, and a second repair runs after legalization, which
moves cells by a few microns and costs up to 20 ps on tight paths.

======== ========== ========== ===============================================
Run      WNS (ps)   TNS (ps)   Change
======== ========== ========== ===============================================
P3       -244.9     -64,301    stock repair
P4       -15.1      -17        repair of reachable ends, second repair round
======== ========== ========== ===============================================

Cloning the radius register did nothing, because it sits behind a clock gate,
so the radius path was taken to the RTL (`place-group-copies`).
