# Cells of the next late change, one a line: instance, and the new master of the same footprint
# (none for an SLVT cell that goes to LVT). Empty until a change needs it.
