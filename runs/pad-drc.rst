pad-drc: DRC markers where the bond pads meet the pad cells
===========================================================

Each of the 87 pad cells of the ring (``sg13g2_IOPadIn``,
``sg13g2_IOPadOut16mA`` and the four supply pads) has a ``bondpad_70x70``
placed against its outer edge by ``flow/pad_ring.tcl``, with
``place_bondpad -offset {5.0 -70.0}``. The bond pad then covers the cell's
``pad`` terminal, which is 70 um wide and starts 5 um from the cell's side.
Sign-off's DRC of the merged GDS (r05-freeze) counts these cells as black
boxes and leaves out the markers inside them:

.. code-block:: text

   not counted: 1069 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Pad.fR is a recommended rule of the kit's deck: metal that leaves a bond
pad's ``dfpad`` area should run on for at least 7 um. Every one of the 1,069
markers lies inside one of the 87 pad cells, and none lies in a corner or a
filler.

Test layouts
------------

Small layouts were written with the KLayout Python module from the flow
platform's ``sg13g2_io.gds`` (the same file as the kit's
``libs.ref/sg13g2_io/gds``) and ``bondpad_70x70.gds``. Layer by layer, each
ring cell of ``6_final.gds`` holds exactly the shapes of these library cells.
The cells are placed with the transformations that ``6_final.gds`` gives
them, which are the ones that ``flow/pad_ring.tcl`` computes. As an example,
the ``core_clk`` pad is placed at R0 (326, 140) and its bond pad at R0 (331, 70).
The pair is ``core_clk`` with its ``sg13g2_IOPadVss`` neighbour and the 6 um of
fillers between them. The corner test holds the southwest corner, the first
pad of the south and west sides with their bond pads, and the fillers
around them.

Each layout was checked with the kit's full deck (front and back end,
recommended rules on), 3 threads:

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc \
     -rd input=bonded_in.gds -rd report=bonded_in.lyrdb -rd topcell=pad_test \
     -rd threads=3 -rd run_mode=flat -rd no_recommended=false

Results
-------

No rule other than Pad.fR fired on any layout. A pad cell alone gives no
marker, because the deck's pad area needs the bond pad's passivation and
``dfpad`` shapes.

.. list-table:: Pad.fR markers per test layout
   :header-rows: 1

   * - Layout
     - M2
     - M3
     - M4
     - M5
     - TM1
     - TM2
     - Total
   * - any of the six pad cells alone
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``sg13g2_IOPadIn`` and bond pad
     - 3
     - 1
     - 1
     - 1
     - 1
     - 1
     - 8
   * - ``sg13g2_IOPadOut16mA`` and bond pad
     - 6
     - 1
     - 1
     - 1
     - 1
     - 1
     - 11
   * - ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadIOVdd`` and bond pad
     - 24
     - 1
     - 1
     - 1
     - 1
     - 4
     - 32
   * - ``sg13g2_IOPadVss`` or ``sg13g2_IOPadIOVss`` and bond pad
     - 4
     - 1
     - 1
     - 1
     - 1
     - 1
     - 9
   * - pair, ``sg13g2_IOPadIn`` and ``sg13g2_IOPadVss``
     - 7
     - 2
     - 2
     - 2
     - 2
     - 2
     - 17
   * - southwest corner with ``sg13g2_IOPadIn`` and ``sg13g2_IOPadIOVdd``
     - 27
     - 2
     - 2
     - 2
     - 2
     - 5
     - 40

The pair and the corner give exactly the sum of their pads, so neither a
neighbouring pad nor the corner cell adds a marker. The chip's markers,
sorted by the pad cell that holds them, match the single-pad tests for every
pad type and on all four sides:

.. list-table:: Markers inside the pad cells of the chip
   :header-rows: 1

   * - Pad cell
     - Pads
     - Markers per pad
     - Markers
   * - ``sg13g2_IOPadIn``
     - 26
     - 8
     - 208
   * - ``sg13g2_IOPadOut16mA``
     - 41
     - 11
     - 451
   * - ``sg13g2_IOPadVdd``
     - 6
     - 32
     - 192
   * - ``sg13g2_IOPadVss``
     - 6
     - 9
     - 54
   * - ``sg13g2_IOPadIOVdd``
     - 4
     - 32
     - 128
   * - ``sg13g2_IOPadIOVss``
     - 4
     - 9
     - 36
   * - all
     - 87
     - 8 to 32
     - 1,069

The markers of the ``core_clk`` pad in the chip are the same polygons as
those of the single-pad test at the same place.

Cause
-----

The markers come from the kit's cells as delivered, not from the placement
of this ring. The cell's ``pad`` terminal is a strip of 70 x 3 um on Metal2
to TopMetal2 along its outer edge. On Metal3 to TopMetal1 the ``iovss`` bus
follows 4 um further in, and 5.5 um further in on TopMetal2. The metal that
leaves the bond pad therefore stops after 3 um, and the deck marks the
70 x 4 um band up to the 7 um line on each layer. On Metal2, and on TopMetal2
of the VDD and IOVDD pads, the terminal continues as fingers, and each gap
between two fingers is a marker of its own. The bond pad sits against the
terminal as the cells are drawn to be used, and the flow platform's own pad
script uses the same offset.

No change to ``flow/pad_ring.tcl`` removes the markers. A bond pad moved
3 um into the cell covers the terminal and leaves one Pad.fR_M2 marker on
``sg13g2_IOPadIn``, ``sg13g2_IOPadVss`` and ``sg13g2_IOPadIOVss`` and none on
the other three types. It also brings the passivation opening 0.9 um into the
cell, and the kit's ``sg13g2_maximal.drc`` then adds 37 Pad.gR markers on that
pad. Moved 7 um in, the bond pad shorts the terminal to the ``iovss`` bus.
The offset therefore stays at ``{5.0 -70.0}``.

Not checked
-----------

The test layouts hold no core, seal ring or fill. The kit's
``sg13g2_maximal.drc`` was run on the ``sg13g2_IOPadIn`` tests alone. It gives
no marker on the cell alone, and 144 Pad.kR (TopVia2 under the pad, inside
the bond pad cell itself) and one Pad.d1R with the bond pad in place.
