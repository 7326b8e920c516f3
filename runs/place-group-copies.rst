Placement: broadcast and radius copies per lane group
=====================================================

Runs P5 and P6 placed the RTL with one copy of the broadcast coordinates and
one of the squared radius for each lane group, kept through synthesis.

P6 met the 727 ps clock at placement with 5.6 ps to spare. The worst path
runs from a broadcast copy to lane 5, in the group west of the centre.

=================================== ================
Path class                          Worst slack (ps)
=================================== ================
centroid broadcast to lanes         +5.6
inside a lane                       +7.9
macro read to lane input            +14.2
radius broadcast to lanes           +17.4
argmax tree                         +20.6
lanes to argmax                     +22.9
``out_ready`` to FIFO read select   +28.5
FIFO to ``out_data``                +33.3
``in_valid``                        +107.1
stall to any register               +108.7
stall to clock-gate enables         +128.2
=================================== ================

Synthesis gave 77,368 cells (21,189 flip-flops, 3,447 clock gates) and
12,713 um2. After placement the SLVT share is 13.5% and utilization 66.3%.
Hold was not repaired yet (worst -11.6 ps before the clock tree), and the
scan chains were stitched by location, 32 chains of 662 or 663 flip-flops.

Not checked in this run: clock tree, routing, extracted parasitics.
