Flow run F2: ring clock balance, scan_en tree, GDS merge
================================ ============== ==============
Figure                           F1             F2
================================ ============== ==============
setup at SS after routing (ps)   +6.9           +0.7
hold at SS / FF (ps)             +7.0 / +6.7    +26.5 / +10.6
skew SS / TT / FF (ps)           45 / 35 / 36   36 / 28 / 26
SLVT share                       10.6%          9.9%
utilization after routing        69.2%          69.6%
broadcast paths (ps)             +12.2          +1.9
stall paths (ps)                 +54.0          +68.5
global-route edges over capacity 117            105
router violations                0              0
================================ ============== ==============

The broadcast figure moves by about 10 ps between runs, so it stays the
path class closest to the limit. Its worst path runs from a lane group's
radius copy to a lane's hit register, which the placer pulls towards the
compaction unit that reads it. The RTL change for it, if a run falls short,
is one more register stage between the hit compare and the compaction
unit's input, which the query sweep can absorb.
