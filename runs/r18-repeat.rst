r18-repeat: a rebuild of release 2.0, and why the flow did not repeat
=====================================================================

What ran
--------

- r18: ``make finish NUM_CORES=5`` in a clean clone of commit f78a81f, whose
  flow inputs are release 2.0's (r16-release, commit 9086f7a's content), on
  a new machine of the same kind; then the quick sign-off
  ``signoff run signoff/sanetsch.toml --only
  slack,electrical,clocks,antenna,parasitics -j 4`` on its result.
- Tree-stage runs: the flow's tree stage (``do-4_1_cts``) run alone on r18's
  placed database (``3_place.odb``, sha1 56ed2159), each in a folder of its
  own, with the committed scripts and with copies that wrote the database
  out at nine points of ``flow/post_cts.tcl`` and reported the slack before
  repair.
- Sessions of the timer alone (``openroad`` through the flow's ``run``
  target) on a database written just before repair, four at once.

r18's result
------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 144 s
   FAIL  electrical   16 of 28 items passed, 144 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_coef_bank[4].u_macro/A_ADDR[3] 0.635 ns (at most 0.5952), u_core.u_coef_bank[5].u_macro/A_ADDR[3] 0.6309 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_coef_bank[1].u_macro/A_DOUT[29] 65.02 fF (at most 64)
   PASS  slack        60 of 60 items passed, 145 s
   PASS  clocks       21 of 21 items passed, 254 s
   figures: period_ns=8.47 setup_slack_ns=0.089035 hold_slack_ns=0.049796

The same two slew pins and the capacitance pin fail in every mode, and the
slew pins at every corner. Setup and hold pass (+0.089 ns, +0.050 ns), as
in r16-release (+0.090 ns, +0.064 ns), but the rebuild of the release's
inputs fails the electrical check where r16-release passed it.

- ``A_ADDR[3]`` of coefficient banks 2 to 5 is one net from one buf_8 at
  (780, 1151) um to the four banks at x 1229 and 1706 um: 0.330 pF, of
  which 0.297 pF is wire.
- ``A_DOUT[29]`` of coefficient bank 1 drives a repair buffer (buf_4) 240 um
  from the pin: 61 fF of wire, 65.0 fF in all, against the SRAM's 64 fF.

Why the flow did not repeat
---------------------------

Synthesis, floorplan and placement repeated exactly (r18's ``3_place.odb``
is the same file in every run below, and r19 and r19b made it again). The
tree stage did not:

.. list-table::
   :header-rows: 1

   * - Tree-stage runs on r18's placement, 5 threads
     - Setup endpoints before repair
     - Hold endpoints before repair
   * - r18 (in its own flow run)
     - 28
     - 584
   * - committed scripts, two runs
     - 26, 28
     - 580, 581
   * - link port registers sorted by name, two runs
     - 26, 28
     - 581, 581
   * - the same with database dumps, four runs
     - 28, 26, 26, 26
     - 581, 582, 579, 581

The databases that the four dumped runs wrote at each of the nine points,
the last one just before repair (every cell's master and place, every
net's pins), were identical, yet the worst setup slack before repair read
-0.355 ns (at ``u_core.u_pixel_port.pixel_even[3]$_DFF_PN0_/SCE``, from
scan_en) in one run and -0.319 ns (at
``u_core.u_arith_decoder.current_row[28]$_DFF_PN0_/D``) in three, and the
worst hold slack before repair -1.701 ns (from ``scan_in[0]`` to
``u_core.u_arith_decoder.write_pointer[0]$_DFFE_PN0P_/SCD``) in one and
-0.803 ns (at the payload FIFO's ``A_DIN[0]``) in another. Four separate
timer sessions on the database written before repair all read -0.355 ns
setup and -1.701 ns hold, with the scan_in path present. So in the tree
stage the timer kept the paths from scan_in and scan_en in some runs and
dropped them in others, on the same database.

Those ports had two sets of budgets in the flow's session: the constraints
that the flow wrote after placement time them from the clock alone, and
``flow/post_cts.tcl`` sources the constraint file again after the tree,
which first sets them with ``-reference_pin`` at the clock pad and then
again without it. The timer computes a ``-reference_pin`` arrival from the
reference pin's own arrival; that the timer's threads reach the two in a
different order from run to run is the likely mechanism, not traced inside
the timer. Two 1-thread runs of the tree stage (with the name order below
and the old constraints) gave the same database (sha1 8951b737), with 28
setup and 598 hold endpoints, the scan_in paths included.

One more order came from a script: ``flow/post_cts.tcl`` sorted the link
port registers' clock pins as pin handles, which sort by their memory
addresses; these change from run to run (two sessions named the same pins
``_9135fd14..._p_Pin`` and ``_916544c6..._p_Pin``), and the order sets the
names of the balance cells. Sorting them by name alone did not make the
stage repeat (third row of the table).

Fix (commit 39b9694)
--------------------

- ``constraints/sanetsch_func.sdc``: in the flow (``SANETSCH_FLOW_SCAN``)
  every port budget names only its clock, with no ``-reference_pin``; the
  reference is the clock's own source port, whose arrival is zero, so the
  budgets are those that the flow already used. Sign-off's constraints are
  unchanged.
- ``flow/post_cts.tcl``: the link port registers are sorted by name.

Two 5-thread runs of the tree stage with both changes wrote the same
database as the 1-thread runs (sha1 8951b737, 598 hold endpoints, 794 hold
buffers). The full runs r19 and r19b (``runs/r19-release.rst``) repeat
this from a clean checkout.
