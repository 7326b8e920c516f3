Flow run F3: grid via stacks
============================

F3 rebuilt the layout after one change to the power grid: the stacked vias
from the M5 straps to the M8 mesh hold at most eight rows of cuts, where the
grid generator had filled the whole 1.6 um crossing. The full rows made M6
pieces 1.5 um tall against the deck's 0.64 um maximum and left the end V7
cuts without their M7 enclosure (sign-off run 2, 376 markers).

================================ ============== ==============
Figure                           F2             F3
================================ ============== ==============
setup at SS after routing (ps)   +0.7           +12.5
hold at SS / FF (ps)             +26.5 / +10.6  +4.8 / +3.1
skew SS / TT / FF (ps)           36 / 28 / 26   52 / 40 / 34
SLVT share                       9.9%           8.6%
utilization after routing        69.6%          70.2%
broadcast paths (ps)             +1.9           +19.3
stall paths (ps)                 +68.5          +77.4
global-route edges over capacity 105            50
router violations                0              0
================================ ============== ==============

The grid change moves every cell a little through placement, so the run
differs from F2 in its timing and skew as well. Skew at SS rose to 52 ps,
within the 60 ps limit but with less margin. The same commit's clean clone
passed CI with 14 steps in about 15 minutes.
