Gates of the routed steps on release 1.4
========================================

Until commit 22d46ca, CI's ``droute`` and ``finish`` steps could not fail on
the routed result. The router wrote its DRC report and no script read it,
the stage timing printed its slacks and exited 0, and the last functional
pass took its fourth round's files when that round still failed its check.
On flow run F74 that round had left a lane path at -6.2 ps, and a fourth
round like it would have passed CI.

Fix
---

``scripts/flow_gate.py`` now ends ``make droute`` and ``make finish``. It
reads the router's DRC report of the last pass's accepted round and the
stage's timing at SS and FF, and fails on a violation or a negative slack
that ``signoff/pending`` does not list with its figure. ``make droute``
builds the route and the four routed passes and gates ``5_6_eco``, because
the route alone leaves setup that the passes repair:

.. code-block:: text

   5_2_route: slow corner, setup -17.8 ps (TNS -22.1 ps), hold 6.6 ps
   5_2_route: fast corner, setup 131.8 ps (TNS 0.0 ps), hold 0.1 ps

The last pass now fails when its last round fails the check, and each
routed pass writes its DRC report under its own name.

CI run on the release layout
----------------------------

``HOME=<empty folder> bash .ci/run`` ran in a clean clone of commit ae5bd3c
with an empty build folder, on 8 threads, and passed 15 of 15 steps in
2,175 s (``droute`` 883 s, ``finish`` 653 s). The last pass took its first
round (setup +6.4 ps at SS, hold +9.1 ps at FF, no slew or capacitance
violation). The flow rebuilt F76 bit for bit: database ``fa9de64e...``, DEF
``f8d6572f...`` and GDS ``4a74c7d4...``, so the new report names changed no
stage's result.

.. code-block:: text

   FIGURE flow-5_6_eco-setup-slow 6.4 ps
   FIGURE flow-5_6_eco-hold-fast 9.1 ps
   FIGURE flow-5_6_eco-drc 0 DRC violations
   flow gate: PASS 5_6_eco
   FIGURE flow-6_final-setup-slow 22.0 ps
   FIGURE flow-6_final-hold-fast 9.1 ps
   FIGURE flow-6_final-drc 0 DRC violations
   flow gate: PASS 6_final

=================== ============= ============= ============= ============= ==========
Stage               Setup SS (ps) Hold SS (ps)  Setup FF (ps) Hold FF (ps)  DRC
=================== ============= ============= ============= ============= ==========
``5_2_route``       -17.8         +6.6          +131.8        +0.1          0, not gated
``5_6_eco``         +6.4          +13.3         +126.3        +9.1          0
``6_final``         +22.0         +18.1         +131.5        +9.1          0
=================== ============= ============= ============= ============= ==========

Bad inputs
----------

``make own-checks-bad`` on sign-off run 16's build of commit ae5bd3c saw
each new input fail for its own reason:

.. code-block:: text

   OK   gate_drc       flow-6_final-drc misses (1 DRC violation) and signoff/pending does not list it
   OK   gate_setup     flow-6_final-setup-slow misses (-22.0 ps) and signoff/pending does not list it
   OK   gate_hold      flow-6_final-hold-fast misses (-9.1 ps) and signoff/pending does not list it
   OK   gate_listed    flow-6_final-setup-slow misses (-22.0 ps) and ... lists another figure
   OK   gate_unparsed  gate_unparsed.timing gives 1 of the 2 corners
   OK   last_pass      check: setup -105.0 ps at SS ... check: FAIL, then the last pass's verdict fails

The last pass's bad input runs the routed check on the final database at a
600 ps core period and applies the same verdict as the stage, so it shows the
verdict failing on a failed round. The stage's loop itself was not run to a
fourth failing round.
