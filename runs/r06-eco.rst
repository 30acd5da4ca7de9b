r06-eco: the routed repair stage on incremental global routes
=============================================================

The routed repair stage (``flow/eco.tcl`` of commit 7ef0710, two rounds)
read r06-route's database with sign-off's extraction of both corners and
wrote the variant ``r06eco`` (``bash flow/eco.sh r06 r06eco 8``). Sign-off
judged its timing, electrical, clock and antenna classes.

What changed in the stage
-------------------------

The trial of r05-freeze (eco1) sized new buffers with no wire on their nets
(EST-0027) and then routed the whole chip again. Now each round of repair is
followed by legalization of the changed cells and an incremental global
route; every changed net that has lost its extraction then gets the wire
capacitance of its guides, on the fitted per-layer values at the slow
corner's scale, before the next round sizes it again. Only the changed nets
are routed again, and the router falls back to the whole chip if it stops
with a pin that has no access point.

.. code-block:: text

   ECO before: worst setup slack -0.814 ns, worst hold slack 0.023 ns, 32 setup and 0 hold endpoints
   ECO round 1: worst setup slack -0.494 ns, worst hold slack 0.051 ns, 28 setup and 0 hold endpoints
   ECO round 2: worst setup slack -0.011 ns, worst hold slack 0.051 ns, 2 setup and 0 hold endpoints
   ECO: 368 new, resized or moved cells
   ECO: 237 changed nets to route

The stage's view before repair equals sign-off's (-0.814 ns on the same 32
endpoints). The incremental detailed route converged to 0 markers in seven
iterations; 9 nets were then over their antenna ratio and one repair round
(13 diodes) cleared them.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r06-route
     - r06-eco
   * - Setup, func and mbist, slow
     - -0.814 ns, 32 endpoints, TNS -20.0 ns
     - -0.098 ns, 16 endpoints, TNS -0.78 ns
   * - Hold, every mode, fast
     - +0.023 ns
     - -0.026 ns on 4 endpoints (commit unit data to scan data pins)
   * - Electrical, slow
     - 4 capacitance pins
     - 2 capacitance pins (coefficient bank 2's A_DOUT, 67.9 fF against
       64 fF), 2 slew pins (banks 4 and 5, A_ADDR[2], 0.76 ns against
       0.60 ns)
   * - Clock-pin slew, typical
     - 161 ps on 2 pins
     - passes
   * - Antenna
     - 0 nets
     - 0 nets

The stage improved setup, capacitance and clock slew, and made hold and
slew worse. The hold misses come from the estimates of the changed nets: one
capacitance, at the slow corner's scale, serves both corners, which makes
the fast corner's new wires slower than they are and hides hold misses
there. It therefore stays out of ``make signoff``, as it does not improve
every class without making another worse.

The same stage on the release database
--------------------------------------

Run on r07-release's database (the third round, the clock-pin buffers and
only nets without extraction annotated, commit after 7ef0710), the stage's
own view went from -0.093 ns before repair to -0.593 ns after the first
round, although its setup repair had reached +0.065 ns before the changed
nets were annotated, and a repair on sign-off's view alone (one round,
Liberty limits) did the same (-0.738 ns). A session stopped after that round
showed the cause: the worst path is the recovery check of the core reset
tree, where repair_design had split a net for its fanout with a new buf_1
(``fanout23664``) sized on zero wire. Annotated from its global route, that
buffer drives 286 fF with a 1.8 ns edge and costs 1.6 ns, and setup repair
does not repair recovery checks, so later rounds leave it. A third try held
every net of the reset trees (905 nets) from repair: the first round still
read -0.719 ns on 31 endpoints, so the reset tree is not the only cause, and
the rest was not found. None of these sessions reached routing, and no
database of them was judged; the stage as committed does not hold the reset
trees. A first attempt there also stopped in detailed routing with
DRT-0073 (no access point) on 40 hold buffers that the clock-pin step had
added after legalization; that order was corrected.
