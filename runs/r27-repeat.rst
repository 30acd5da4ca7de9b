r27-repeat and r26-eco: release 3.1 rebuilt, and the routed repair on it
==========================================================================

Two runs on release 3.1 (r26-release): the release rebuilt from a second
clean checkout (r27-repeat), and the routed repair stage, ``make eco``, on
its final database (r26-eco). Neither changes the release.

r27-repeat: what ran
--------------------

``make signoff SIGNOFF_ARGS="--record -j 12"`` in a clean clone of commit
85ae1f2 (release 3.1's flow and sign-off files: since 9e66f82 only comments,
documents, run records, the pending rows' text and the clock report's
printout changed), with an
empty build folder and an empty HOME, in a checkout where ``signoff lock``
can compare the locked limits, at eight threads. The r26-eco trial ran
beside it at four threads. The flow ran from 03:23 to 04:19 (56 minutes,
17 of them in detailed routing), the merged GDS with seal ring and fill was
done at 04:26, sign-off ended at 05:01 (DRC 2,075 s, the longest check),
and the own checks, hand-off views and power breakdown at 05:11: 108
minutes in all.

Repeatability
-------------

Every database of the flow but one is r26-release's to the bit (sha1):

.. list-table::
   :header-rows: 1

   * - Database
     - sha1, r26-release and r27-repeat
   * - ``1_synth.odb``
     - a4ab795237ec6da31937af9c69ee3ca4c617d3cd
   * - ``2_floorplan.odb``
     - 9faa164b86016f592bdaa0962977a143ccc7c1c6
   * - ``3_place.odb``
     - 669fef779bc8dc6f4b4b0fde0bfd101c522eaea9 (release 3.0's too)
   * - ``4_cts.odb``
     - 240c33a8c27764583ca963d0c88358dbb88ded74 (trial t1's too)
   * - ``5_2_route.odb``
     - 905841c49d5dc63e7c3ecea1fc5db69589fa3a1f
   * - ``5_route.odb``, ``6_1_fill.odb``
     - f04c01aec2660949e52bb246dde54a3d1ed3877f
   * - ``6_final.odb``
     - 5184abc46b1ad2e19d01845371f2d50072b8cec5

The one exception is the global route's ``5_1_grt.odb``: 961 bytes
differ, a flag bit in a run of records near the middle of the file and a
few bytes near its end; the detailed route that reads it, and every
database after it, are equal. The merged GDS ``6_final.gds`` has the same
size (155,358,926 bytes), but 12.4 million of its bytes differ, beginning
with the time stamps that the writer puts on the library and on each
structure; the rest of the difference was not traced. KLayout's layout
comparison (``LayoutDiff``, a one-off script that reads both files) finds
the same 396 cells with the same geometry; the same script finds the
r26-eco GDS different from r26-release's, so it is seen to tell layouts
apart.

``--record`` wrote ``runs/signoff.csv`` with no change. Sign-off's 119
figures equal r26-release's but one, the run time of the RTL simulation.
The power breakdown (``make power-breakdown``) equals r26-release's in every
table. The hand-off views are r26-release's: the netlists, the LEF, the
constraints and the three corners' timing models to the byte, and the three
SPEF files but for their date line. The own checks gave the same figures:
utilization 54.0%, insertion 2.921 ns, skew 0.519 ns over 4,902 register
and SRAM clock pins, spares 2.24% and 125.7 um, decap 70.0%, scan shift,
four-state reset, and the self-test on the final netlist (76,341 core
cycles, the three faulty memories detected); 7 of 7.

So the release 3.1 flow repeats at eight threads from a clean checkout, as
release 3.0's did (r25-repeat). Other thread counts were not tried.

r27-repeat: verdict
-------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        60 of 60 items passed, 95 s
   PASS  electrical   28 of 28 items passed, 92 s
   PASS  clocks       21 of 21 items passed, 138 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 478 s
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 366.000 105.000 um, core_rst_n on TopMetal2 at 538.000 105.000 um, ...
   PASS  lvs          23 of 23 items passed, 914 s
   PASS  drc          3 of 3 items passed, 2075 s
   SIGNOFF OPEN sanetsch (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing check's top-layer item, the ``tool:`` row in
``signoff/pending``, was tried again with signoff 1.6d: the same 67 signal
bond-pad ports on TopMetal2, and no routed wire above Metal5.

r26-eco: the routed repair stage on release 3.1
-----------------------------------------------

Release 3.1's setup margin is +0.026 ns at slow (coefficient bank 3 into
the refine unit's ``dout_word[93]``, ``runs/r26-release.rst``, section
Setup and hold below release 3.0). The routed repair stage,
``bash flow/eco.sh base eco 4`` (``make eco`` at four threads), ran on a
copy of r26-release's final database in a separate build folder from 03:25
to 04:19, and sign-off's parasitics, corners, slack, clocks and electrical
checks were then run on its result (``signoff run --only`` with
``-D variant=eco`` and a folder of their own, four threads).

- The stage's own view, before repair: setup +0.026 ns, hold +0.044 ns,
  and 41 slew, 33 capacitance and 12 fanout misses that sign-off does not
  see. Its ``repair_design`` put 15 buffers on the 12 nets with fanout
  misses, ``repair_timing`` sized 12 cells up, and the crossing step put a
  delay cell in front of 41 core-to-link endpoints; 76 cells new, resized
  or moved, 111 nets routed again. Its estimate after two rounds: setup
  +0.034 ns (limited by the colour converter's ``cp_pixel_odd[8]``), hold
  +0.044 ns.
- Sign-off on the result: setup **-0.041 ns** in func and mbist at slow
  (``u_lossless_builder.context_one[1]`` to
  ``u_arith_decoder.current_row[0]``; 3 endpoints miss, 0.071 ns in all),
  hold +0.044 ns at fast as before, electrical and clocks pass. The refine
  unit's path is no longer among the five worst (over +0.040 ns). The
  parasitics check failed on one net: ``core_clk_trunk_1_net`` has partial
  parasitics, so the stage's trunk re-route, which routes a non-default
  rule net again in full when the router changes it in part, let one trunk
  net through open.
- Cause of the setup loss: the new buffers ``fanout23990`` (a ``buf_4``
  driving 315 fF at 0.51 ns slew) and ``fanout23989`` on the net of
  ``place19405``, in the decoder loop's fan-out from ``context_one[1]``.
  That net has 5 loads and 6 antenna diodes. Sign-off counts a diode as
  capacitance and not as fanout; the stage's timer counts it as fanout, so
  it saw 11 against the limit of 8. On r26-release's database 14 nets are
  over 8 only with their diodes (a one-off OpenROAD script counting each
  net's input pins with and without ``CORE_ANTENNACELL`` masters).
  r23-eco lost setup on the same loop through buffers that the same
  ``repair_design`` put on ``context_one[1]``'s net
  (``runs/r24-release.rst``, section What failed on the way); whether
  diodes made its fanout misses there too was not checked.

The stage is not part of ``make signoff``, and r26-eco is not released. Its
own estimate bounds what it could gain here: +0.034 ns against +0.026 ns,
8 ps, even with the false fanout repair taken out, so the stage was not
changed.

Not run
-------

The port timing script (``scripts/port_timing.tcl``), which
``make signoff`` does not run, was not run again on r27-repeat; its
figures in the integration notes are r26-release's, on the same database.
Full sign-off (DRC, LVS, IR and the rest) was not run on r26-eco, since its
slack and parasitics checks had already failed.
