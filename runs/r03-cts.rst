r03-cts: first clock tree
=========================

The flow ran from synthesis through the clock tree on commit 8a7c24d, with the
pre-placed trunk and H-tree, the tree builder below the taps, the delayed
``pix_clk`` branch, and post-tree repair at the slow and fast corners with the
constraints read again (``make cts``, 8 threads). Figures use placement
parasitics.

Core clock, from ``scripts/clock_report.tcl`` at the slow corner:

.. code-block:: text

   Core clock: 4804 register clock pins
   Insertion delay from the pad pin: min 2.764 ns, mean 2.862 ns, max 3.052 ns
   PASS  insertion  3.052 ns (limit 3.500 ns)
   PASS  skew       0.288 ns (limit 0.600 ns)

Worst slack after the post-tree repair, each corner alone:

.. code-block:: text

   Post-tree core_clk setup  -0.108 ns
   Post-tree core_clk hold    0.050 ns
   Post-tree link_clk setup   2.095 ns
   Post-tree link_clk hold    0.043 ns

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r02-place
     - r03-cts
   * - core_clk setup WNS
     - -1.896 ns (ideal clocks, no repair)
     - -0.108 ns
   * - link_clk setup WNS
     - -0.206 ns
     - +2.095 ns
   * - self-test compare
     - -1.30 ns
     - two-cycle path, met

The pixel port now captures each commit buffer's read word with no logic in
front of it, which took the link clock from -0.21 ns to +2.10 ns. The core
clock's remaining miss is the decoder's context read (``lossless_builder`` to
``arith_decoder.current_row``), left to the repair after global routing.
Shift mode is not timed by the flow; the test clock mux is fed from the first
trunk buffer so that both domains' registers see the test clock at about the
same time (mean 2.97 ns and 3.09 ns).
