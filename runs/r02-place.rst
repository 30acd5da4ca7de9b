r02-place: first placement with scan
====================================

The flow ran from synthesis through detailed placement on the full RTL, with
scan replacement before the power grid and two chains stitched by location
after global placement (``make place``, 8 threads).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 28,729 standard cells (28,827 with macros and pads)
   * - Flip-flops
     - 5,024 scan flip-flops, 4,801 core and 223 link, 220 clock gates
   * - Scan chains
     - 2,540 and 2,539 flip-flops, one lockup latch
   * - Utilization
     - 54.2% (scan netlist and macros), 55.7% with placement repair buffers
   * - Core, die
     - 1,717 x 1,716 um, 2,448 um square, 22 pad slots per side

Placed timing at the slow corner, ideal clocks, no timing repair
(``scripts/placed_timing.tcl``):

.. code-block:: text

   FAIL  core_clk  WNS  -1.896 ns  TNS   -32.330 ns     77 failing endpoints  (limit -0.424 ns)
   PASS  link_clk  WNS  -0.206 ns  TNS    -0.206 ns      1 failing endpoints  (limit -0.500 ns)
   FAIL  pix_clk   WNS  -4.847 ns  TNS   -95.757 ns     26 failing endpoints  (limit -0.500 ns)

Diagnosis
---------

* ``scan_out[0]`` (-1.896 ns): the chain's last flip-flop sits in the middle of
  the die, and its path to the south pad takes 4.7 ns against the 4.24 ns
  output budget in ``func``. The port carries data only in scan shift, which
  ``sanetsch_shift.sdc`` times at 25 MHz, so ``func`` now has a false path to
  it with that reason.
* Self-test read compare (-1.30 ns on the payload FIFO, -0.63 ns on the commit
  buffers): the SRAM read takes 6.8 ns at the slow corner, and the per-port
  reduce logic can't sit beside all eleven macros. The fix makes the compare a
  two-cycle path by construction, with an assertion in the RTL.
* Decoder context read (-0.33 ns, 32 endpoints): within 5% of the period
  before any timing repair; the decoder alone reached +1.09 ns after repair.
* ``pix_clk`` (-4.85 ns): before the clock tree the forwarded clock has no
  latency, while the data path includes the 3.6 ns output pad. This is judged
  once the clock branch with its own pad is built.

Left out of core_clk once the first two are fixed, the worst placed slack is
-0.33 ns, 3.9% of the period.
