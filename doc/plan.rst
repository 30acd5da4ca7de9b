Sanetsch-RDD plan
=================

Sanetsch-RDD decodes remote-display tiles for a zero-client terminal. The host
network processor sends packets as 16-bit link words on a forwarded 100 MHz
clock. The chip rebuilds 16x16 tiles of 24-bit pixels, either from an
arithmetic-coded lossless packet or from bit-plane refinements of a wavelet
picture, and sends them on a source-synchronous pixel port in the order in
which they arrived. The core runs at 118 MHz (8.47 ns) in IHP SG13G2, with
about 31,000 standard cells and eleven SRAM macros inside a pad ring.

The chip is one flat level, ``sanetsch``. Its top module holds the pad cells
and one instance of ``sanetsch_core``. What the ports and registers do is
specified in the interface specification, and how the die is supplied,
clocked, reset and tested is given in the integration notes. This plan gives
the units, memories, clocks, floorplan and budgets that implement them.

Units and data flow
-------------------

Data enters on the west side, is decoded in the middle and leaves on the east
and north sides.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``rx_link``
     - link
     - Registers the receive pins, packs two link words into one 32-bit word,
       writes the payload FIFO and drives ``rx_afull``. Discards words after a
       reset until the link has been idle for 64 cycles.
   * - ``payload_fifo``
     - link to core
     - Two-port 512x32 macro with Gray-coded pointers. Port A writes on the
       link clock and port B reads on the core clock.
   * - ``packet_parser``
     - core
     - Splits packets by type, writes the configuration registers, keeps the
       refinement slot states, takes commit slots and computes framebuffer
       addresses. Drops packets with errors.
   * - ``config_regs``
     - core
     - Frame width, framebuffer base, color cache size and ``status_error``.
   * - ``arith_decoder``
     - core
     - Binary arithmetic decoder, one bin per cycle, 128 contexts in flip-flops,
       with a 16-word buffer that takes a typical lossless packet whole.
   * - ``lossless_builder``
     - core
     - Chooses each next context from the last bin, keeps the 16-entry color
       cache and rebuilds lossless tiles in raster order.
   * - ``refine_unit``
     - core
     - Refines the coefficients of eight slots by read-modify-write of six
       banks in parallel, and gives the transform's reads priority.
   * - ``transform``
     - core
     - Integer 5/3 inverse lifting with L = 2 lanes per plane: a row pass into
       the transpose buffers, then a column pass out of them.
   * - ``color_convert``
     - core
     - YCoCg-R to RGB with clamping, two pixels per cycle.
   * - ``commit_unit``
     - core
     - Writes finished tiles into four commit slots and marks them ready.
   * - ``pixel_port``
     - link
     - Sends ready slots in arrival order and forwards ``pix_clk``.
   * - ``mbist_core``, ``mbist_link``
     - core, link
     - March C- over every port of the eleven macros, one port at a time.
   * - ``clock_reset``
     - both
     - Test clock mux and reset synchronizers.

The commit unit tells the pixel port which commit slots are ready with one
flag per slot, each through a two-flop synchronizer, and the pixel port returns
a Gray-coded release pointer. A ready level alone would let the pixel port
send a slot twice if it came back to the slot before the core had cleared the
flag, which the tile ordering model shows. The pixel port therefore keeps a
sent bit per slot: it sends a slot only while the flag is high and the bit is
clear, and clears the bit once it sees the flag low. Writing a tile takes at
least 128 core cycles, so a flag is never low for less than two link cycles.

The core engine of the self-test hands over to the link engine with a
request level and gets back an acknowledge and a fail flag, all through
two-flop synchronizers. A ``link_rst_n`` alone clears the link engine's
acknowledge and flag at once, so the core engine takes the flag only when
the acknowledge and the flag have held on two consecutive core edges.
Otherwise it keeps the request high, and the link engine tests its ports
again when its reset ends.

Every SRAM's read word goes straight into a flip-flop. The read takes 6.4 to
7.0 ns at the slow corner, which leaves no room for logic in that cycle. The
self-test compares each port's word in the second cycle after the read: the
engine issues no read in the cycle after a read, and assertions in the RTL
check that the word holds.

SRAMs, clock gates, the clock mux and the synchronizers are instantiated only
through the wrappers ``sram_1p_512x32``, ``sram_1p_256x48``,
``sram_2p_512x32``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``. Clock gates
are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Every SRAM's
``*_DLY`` pin is tied to 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Port A
     - Port B
   * - ``u_payload_fifo``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - link, write
     - core, read
   * - ``u_coef_bank[0..5]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - core
     -
   * - ``u_transpose[0..1]``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - core
     -
   * - ``u_commit_buffer[0..1]``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - core, write
     - link, read

Bank 2p holds the even rows and bank 2p + 1 the odd rows of plane p (Y, Co,
Cg). A bank word holds two horizontally adjacent coefficients, and its address
is {slot, row[3:1], column[3:1]}, so each bank holds eight rows of all eight
slots. Each commit slot spans both commit buffers, with even columns in buffer
0 and odd columns in buffer 1, at word slot x 128 + row x 8 + column / 2.

Each port's BIST clock is tied to that port's functional clock, and each port
is driven in self-test by the engine of its own domain, so no BIST data path
crosses a clock domain. The two ports of a two-port macro are never tested
together. The 512x32 macros' views come from the kit's ``sg13g2_sram``
folder and the 256x48 macro's from the flow platform's folder, in the order
in which sign-off looks for them, each with slow, typical and fast Liberty.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - pad ``core_clk``, southwest corner
     - 8.47 ns
     - 250 / 50 ps
   * - ``rx_clk``
     - pad ``rx_clk``, west side
     - 10.0 ns
     - 300 / 50 ps
   * - ``pix_clk``
     - generated on port ``pix_clk``
     - 10.0 ns
     - 300 / 50 ps

The link domain is clocked by ``clock_mux``, which selects ``rx_clk`` when
``test_mode`` is 0 and ``core_clk`` when it is 1. ``pix_clk`` is the inverted
link clock on a branch of its own with about 2 ns of delay, so that the
receiver's rising edge falls near the middle of the data eye.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.47 ns, ``rx_clk`` 10 ns, ``pix_clk`` 10 ns
   * - ``shift``
     - 1
     - timed input
     - ``core_clk`` 40 ns clocks both domains
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with ``mbist_start`` high

In ``shift`` the scan enable is left as a timed input, so that both the shift
cycles and the capture cycle are timed, and paths between the two domains are
timed on the shared clock with no crossing exception. A capture between a
core flip-flop and a link flip-flop is then checked for hold against the skew
between the two trees.

Each domain has an asynchronous, active-low reset pin. Either pin resets the
whole tile datapath of both domains, configuration registers included, at
once. Each domain releases it through its own two-flop synchronizer only when
both pins are high, so the two pointers of a FIFO are never cleared at
different times. Only ``core_rst_n`` clears the self-test result. In
``test_mode`` the synchronizers are bypassed, so the tester controls every
reset directly.

Pins and pad ring
-----------------

There are 67 signal pads and 20 supply pads: six core VDD, six core VSS, four
IOVDD and four IOVSS.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
     - Slots
   * - west
     - ``rx_clk``, ``rx_valid``, ``rx_data[15:0]``, ``rx_afull`` (19)
     - VDD, VSS, IOVDD
     - 22
   * - east
     - ``pix_clk`` (north end), ``pix_valid``, ``pix_sot``, ``pix_data[15:0]`` (19)
     - VDD, VSS, IOVSS
     - 22
   * - north
     - ``pix_data[31:16]`` in the 16 eastmost signal slots
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 22
   * - south
     - ``core_clk`` (westmost, with a VSS pad beside it), resets, ``test_mode``,
       scan, self-test, ``status_error`` (13)
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
     - 21

A pad slot is 80 um wide. The ring takes 140 um for the seal ring and bond
pads and 180 um for the pad cells, and the core sits 45 um inside it. A core
side of s um therefore gives (s + 90) / 80 pad slots per side, rounded down,
and the die side is s + 730 um. Below a core side of 1,670 um there are fewer
than 22 slots and the die would be pad-limited.

Floorplan
---------

.. code-block:: text

                  north pads: supplies, then pix_data[31:16] in the east part
        +--------------------------------------------------------------+
        | [T0 256x48, pins down]             [C1 2P 512x32, pins down] |
        |  column pass, YCoCg to RGB          commit writes, pixel port|  east pads:
        | [T1 256x48, pins up]               [C0 2P 512x32, pins up]   |  pix_clk (north end),
        |                                                              |  pix_valid, pix_sot,
        | [B0 Y even][B2 Co even][B4 Cg even]  pins down               |  pix_data[15:0]
        |  ====== refinement unit and row-pass lanes ======            |
        | [B1 Y odd ][B3 Co odd ][B5 Cg odd ]  pins up                 |
   west |                                                              |
   pads | rx registers  [P payload 2P, pins up]  parser, arithmetic    |
        |  and packer                            decoder, lossless     |
        |  self-test, clock and reset            builder, color cache  |
        +--------------------------------------------------------------+
        SW: core_clk        south pads: resets, test, scan, self-test, status

The macros face their pins to the logic that uses them and keep their R0 or
MX orientation. The six banks sit in two rows of three, facing each other
across the refinement and row-pass channel. The transpose buffers are stacked
in the northwest and the commit buffers in the northeast, each pair facing a
channel of its own. The payload FIFO sits near the west pads. Every macro has a
halo of at least 40 um, and at least 100 um stays free in front of each pin
edge.

Each SRAM input on a signal or clock net, 2,308 in all, has an antenna
diode of its own (``sg13g2_antennanp``) in the nearest free row sites in
front of its pin, past the halo, at most 52.1 um from it
(``flow/macro_diodes.tcl``). The diodes are placed and fixed before global
placement, so that placement works round them, and the clock trunk's buffers keep off their sites. Where repair
later puts a buffer between a pin and its diode, the global route's hook and
the routed repair stage join the diode to the pin's net again. The reason is
the SRAM's own wire: its inputs' gates lie under up to 16.4 um2 of the
macro's Metal2 for a gate area of 0.2 um2, up to 41% of the cumulative
antenna ratio limit of 200 (the self-test enables up to a ratio of 204 in
the macro's wire alone), and the router's antenna check does not count
it. Repair at global route, with its 30% ratio margin, then left
coefficient bank 1's ``A_BIST_ADDR[6]`` at 254 on Metal3, counted on the
GDS with each diode and driver joined only from its own metal. The SRAMs'
outputs need no such diode: the kit's LEF gives them a diffusion area on
Metal2, so the router's check counts their driver, and no macro metal lies on
the side of the gates that they drive.

The bank rows are 3 x 416.64 um plus two 60 um gaps, 1,370 um wide. The gaps
are wider than the 40 um halo to leave about 250 Metal2 and Metal4 tracks each
for the north and south crossings. The north
band holds the transpose stack (596.48 um wide) and the commit stack
(685.49 um), with about 400 um between them, 1,442 um with halos. From the
south, 160 um of logic, the payload FIFO (219.77 um) and its 140 um pin
channel, two bank rows (2 x 191.34 um) with a 150 um channel, and the commit
stack (2 x 219.77 um) with its 150 um channel add up to 1,642 um, and the
40 um halos north of the commit stack and between it and the upper bank row
make up the core's 1,722 um. The FIFO's channel is wider than 100 um because
its read and address logic lies there, between two 40 um halos: at 100 um it
had four rows, which placement filled, and legalisation after the last
repair at global route then moved cells up to 322 um out of them
(r30-release). The floorplan script places the stack from the core size and stops if less than
120 um is left for the south logic.

Metal1, Metal3 and Metal5 run horizontally and Metal2 and Metal4 vertically.
The macros block Metal1 to Metal4, so a signal crosses a macro only from east
to west on Metal5. The long runs of the bank channel use Metal3 and Metal5.
North and south crossings, such as the row-pass results going to the transpose
buffers and the pixel data going to the north pads, use Metal2 and Metal4 in
the gaps between macros.

The arithmetic decoder's one-cycle loop is placed freely, and its cells lie
on both sides of a bank row, where some of its nets run up to 1.2 mm round
the row. This loop missed setup by 0.198 ns in r09-release. Since the
refinement lanes' controls were copied per bank column (section RTL freeze)
and slew and capacitance are repaired once more on the global routes, it
meets setup without fences (+0.208 ns worst core setup at the slow corner in
r19-release, the layout of releases 2.1 and 2.2). Fences in global placement
(``flow/fences.tcl``, off unless ``SANETSCH_FENCES=1``) were tried: the
decoder's registers and the lossless builder's syntax and context
registers with their fan-in cones (about 143,000 um2) inside 1,131 to
1,900 um by 400 to 844 um, east of the payload FIFO, and the refinement
unit's job queue and sequencing registers beside it. They took the loop off
the failing paths, but the refinement unit's bank write data, which fan
out along the whole bank channel, then missed by up to 2.0 ns after routing
(runs r10 to r13).

Core and die size
~~~~~~~~~~~~~~~~~

The core is square and sized for 54% utilization, where utilization is the
standard-cell area of the scan-inserted netlist plus the macro area, over the
core area. Fill, decap, spares, tree buffers and repair buffers are left out
of that figure. The macros take 1,071,970 um2. The plan's estimate of 0.63 mm2
of cells gave a core of (1.072 + 0.63) / 0.54 = 3.15 mm2, a side of 1,775 um.

The first synthesis of the full RTL gave 28,729 standard cells, 5,024 of them
flip-flops, with 0.525 mm2 of cells once every flip-flop has its scan twin.
The cell count is 7% below the plan's 31,000 at L = 2, so L stays 2. The first
core, 1,717 um square, was provisional.

L is not a parameter of ``sanetsch_core``: the transform, the transpose
buffers and ``color_convert`` are written for two lanes per plane and two
pixels a cycle. The transpose buffers carry L = 2's rate and no more, and
L = 1 would miss the tile time (576 cycles against 320), so no other value
is of use on this die; none was built, and a change of L is an RTL change.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b274dd5, then the last change to ``rtl/``. The
misses of the first routed run (r04-route) lie in the constraints, in
buffering and in long routed nets, and are worked in the flow and in a routed
repair stage, so its reports called for no further RTL change. From here on
the die never grows, and an RTL change needs a reason from a report, a
review, a failing test or a product change.

One such change followed, in two steps. Sign-off's slow-corner timing of
three routed runs (r10-f3, r12-release and r13) missed setup by 1.0 to
2.0 ns from the refinement unit's single ``work_width`` and ``work_shift``
registers, which drove all six lanes along the bank channel, to the lanes'
sums. Commit e05fbe6 gave each lane its own copy of the block's shift,
width and first flag (48 registers in place of the shift and width
registers' 7); its routed runs met setup, but the scan netlist grew to
529,253 um2, 54.1% of the core, over the 54% that sized the die (r14). The
change as it stands (commit e7111fe) keeps one copy per bank column (lanes
0 and 1, 2 and 3, 4 and 5, whose banks face each other across the channel):
24 registers, 527,119 um2, 54.0%. Synthesis is kept from merging the
copies. After each step the bench (15 of 15 items, 304.6 cycles a picture
tile), coverage, mutants and both Murphi models ran again and pass; design
review findings 2 and 3, which the refinement pipeline covers, keep their
status.

A second change is a product change, not a report's: configuration
register 0x04, ``status_clear``, which clears ``status_error`` with one
configuration write (Sanetsch-RDD interface, section Configuration packet).
Before it, a host that saw one dropped packet had to reset the chip, send the
configuration again and resend its tiles. The change adds no flip-flop, clock
gate or memory port, only gates in the write decode and the flag's next state,
so release 2.2 carries it as a metal-only ECO on nine spare cells of release
2.1's layout (``flow/status_clear.tcl``). The die, the placement and the
clock tree stay release 2.1's.

Release 3.0, which recovers core power in the clock tree, changes no RTL
(section Power at the workload).

The die was sized once from the frozen netlist: 524,957 um2 of cells with
every flip-flop at its scan twin and 1,071,970 um2 of macros need
(1.072 + 0.525) / 0.54 = 2.957 mm2 of core, a side of 1,719.7 um. The core is
set to 1,722 um (365 um to 2,087 um), which the rows snap to about 1,721 um,
and the die to 2,452 um square. That gives (1,722 + 90) / 80 = 22 pad slots
per side, exactly what the pad allocation uses.

Power
~~~~~

The grid has a core ring and straps on TopMetal1 (vertical) and TopMetal2
(horizontal), tied to the six VDD and six VSS pads, and Metal1 rails on the
rows. The ring's VDD and VSS rings are 10 um wide and 5 um apart, the space
that the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider
than 5 um over a run of more than 50 um; at 3 um the ring's bottom and top
sides broke it. Over each SRAM, Metal5 straps cross the macro's Metal4
supply pins and connect to TopMetal1, leaving at least 70% of the Metal5 tracks free for
signals. Signals use Metal1 to Metal5 only.

Static IR drop is limited to 2% per rail at 1.25 times the peak workload's
power, fed from the twelve core pads only (VDD from west 12, east 10, north 1
and 5, south 5 and 18; VSS from west 14, east 11, north 2 and 6, south 2 and
15, as the pinout gives them). Static drop is the grid's resistance times the
current, and the current scales with the power at a fixed supply, so a drop
of d at the workload's power is 1.25 d at 1.25 times that power. A limit of
1.6% at the workload's power, the figure that sign-off measures, therefore
holds 2% at 1.25 times it.

The peak workload is full-rate refinement and transform alongside lossless
decode, with the payload streaming at line rate and the pixel port
saturated. The bench's workload run does not reach it. Its power window
(6,588 to 147,503 ns) carries the link at 75.7% of its words, the pixel port
at 73.2% of its beats, the transform at 57.7% of its tile rate and the
refinement at 65.4% of its bank budget, with 10 lossless tiles; the link
cannot carry a full-rate picture tile of four and two bit planes (296 words,
2.96 us against a tile time of 2.71 us), and lossless tiles hold the pixel
port back because tiles leave in arrival order. Sign-off's power figure
therefore stands for this workload, not for the peak. Scaled by the lowest of
these rates (57.7%), as if all power followed the transform, the 0.34% on
VDD of run r07-release would be 0.59%, against the 1.6% limit.

Spare-cell groups make up 2% of the cell area, on a grid that puts every
flip-flop within 150 um of a group. Decap fills at least 60% of the row space
that logic and spares leave free, and is inserted before detailed routing.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Release 2.2 draws 66.8 mW at the bench's workload (typical corner, func
mode, the window above). The pad cells take 27.6 mW of it, mostly in the
5 pF board loads of the pixel outputs, so the core draws 39.2 mW. Release
3.0 must bring the core to at most 35.2 mW on the same die, pad ring and
pinout, with every other target held. The breakdown of release 2.2 in run
r21-breakdown gives the core's share by part:

.. list-table:: Core power of release 2.2 at the workload (r21-breakdown)
   :header-rows: 1

   * - Part
     - Power
   * - clock network
     - 14.9 mW, of which 5.55 mW in the 227 ungated tree buffers between
       the taps and the clock gates and 1.63 mW in the balancing heads
   * - flip-flops
     - 7.5 mW, 520 of 5,166 registers clocked on every edge
   * - logic
     - 5.0 mW
   * - SRAMs
     - 11.8 mW

The tree builder uses ``sg13g2_buf_16`` for every buffer below the taps. At
the full clock it draws 17 uW of internal power against 8.7 uW for a
``buf_8`` and 2.3 uW for a ``buf_2``, and has four times the input
capacitance of a ``buf_4``. A buffer that drives eight registers needs no
such drive, so the clock network is where the core's power can come down.
The measures weighed are listed below. Savings were estimated with
``scripts/power_estimate.tcl`` (the workload's activity of release 2.2 on a
stage's database, wires estimated from placement), which reads 39.10 mW for
release 2.1's tree stage against sign-off's 39.16 mW for the routed
release 2.2.

.. list-table:: Power measures for release 3.0
   :header-rows: 1

   * - Measure
     - Estimate
     - Area
     - Decision
   * - Size each core clock tree buffer to its loads: ``buf_4`` first,
       one size up while a load pin is slower than 0.12 ns at the slow
       corner. Balancing heads on the core clock are sized the same way,
       at the middle of their load pins.
     - 5.7 mW less at the tree stage (trial t3, core 39.10 to 33.42 mW,
       clock network 15.59 to 9.94 mW); sign-off measured 35.06 mW of
       core power in r22-first, with the clock network at 9.79 mW and
       1.0 mW more in placement and repair buffers than release 2.2. In
       release 3.0 (r24-release) the clock network draws 9.60 mW against
       14.95 mW and the core 34.98 mW against 39.16 mW; in release 3.1
       (r26-release) 9.56 mW and 34.93 mW
     - about 50,000 um2 less in the tree
     - taken for the core clock
   * - The same on the link clock's tree, off the branches to its port
       registers
     - 0.46 mW more at the tree stage (trial t4, 32.96 mW); the link
       tree's ``buf_16`` cells drew 2.2 mW in r22-first, which kept them
     - small
     - tried, and off (``SANETSCH_LINK_SIZING=1``): the 30 of 89 link
       clock cells above the receive and pixel port registers keep their
       sizes, since the pixel outputs had 0.100 ns of setup margin in
       shift mode and a slower branch there moves them against the fixed
       pix_clk branch. Run r23-link took it through routing beside
       r23-base: 0.34 mW less core power (34.52 against 34.86 mW), but
       hold missed by 0.045 ns in shift mode at the fast corner on the
       self-test handshake from the link domain into the core's
       synchronizer, which r23-base met by 0.049 ns
   * - Memory enables only on real accesses
     - none
     - none
     - nothing to take: every port's enable is high exactly when a read or
       a write is (r21-breakdown, enable duty equal to read plus write duty)
   * - Hold ``pix_data`` while ``pix_valid`` is low
     - none in the core
     - none
     - nothing to take: 450 of 75,861 ``pix_data`` transitions in the
       window fall in cycles with ``pix_valid`` low
   * - Clock gates on the self-test engines, idle in functional operation
     - about 0.4 mW (87 registers on every edge)
     - two clock gates
     - not taken: an RTL change, with new self-test and scan cases to
       review, for a saving that the clock tree measure does not need
   * - Operand isolation of the coefficient buses
     - at most part of the refine unit's and transform's 1.1 mW of logic
     - AND gates on every bit
     - not taken, for the same reason
   * - A non-default rule beyond the trunk
     - none
     - none
     - nothing to take: only the 20 trunk and H-tree nets carry one
   * - Repair against the flow-only SRAM views (pin limits a quarter
       inside the kit's), for r22-first's two SRAM pin misses, not for
       power
     - not estimated apart: placement repair inserted 870 buffers
       against 578, and the tree stage's estimate read 33.72 mW against
       r22-first's 34.29 mW on a new placement with its own tree
     - cells 678,941 um2 against r22-first's 672,527 um2
     - taken (r23-base: every SRAM pin inside its limits, core power
       34.86 mW against r22-first's 35.06 mW, since the new placement's
       tree and link tree drew less)
   * - A ``buf_8`` of its own for each register or clock gate clock pin
       whose two L-shaped routes from its driver both cross a macro, or
       that lies over 300 um from it, at the tree stage before the balance
       and again after it; for r23-base's one clock pin at 215 ps behind a
       1.2 mm detour, not for power
     - 12 pins in 11 groups on r23-base's placement (trial t6)
     - 12 ``buf_8``
     - taken (r24-release: every clock pin inside 150 ps at typical,
       94.2 ps worst; clock network 0.11 mW above r23-base's, core
       34.98 mW; the latest register arrival rose from 2.916 to
       3.035 ns). From release 3.1 (r26-release) the buffer takes its input
       from the net ahead of the leaf buffer on the core clock, and the
       latest register arrives at 2.921 ns (section Clock tree)

Release 3.0 therefore changes no RTL, and its flip-flops, gates and SRAM
accesses are those of release 2.2. The slower core tree moves the balance
target about 0.16 ns later and needs more delay cells for the early leaves
(632 against 448 in trial t3), which the estimate above includes. The
trials t1 to t4 ran the tree stage on release 2.1's placement, so that the
activity of release 2.2's workload applies to every cell but the tree's
own. The tree stage stops if a clock pin is slower than
0.15 ns at the slow corner, and reports the SRAM clock pins against the
registers' mean (0.198 to 0.292 ns before it in t3).

From release 3.4 the routed repair stage's first pass sizes the link
clock's leaf buffers down (section Routed repair). A leaf buffer of the link
tree drives at most eight register or SRAM clock pins and no other cell of
the tree, yet the tree builder made 50 of the 65 on r31-release's layout
``buf_16``, which at the link clock draws about twice the internal power of
a ``buf_8`` and has twice its input capacitance. Each such ``buf_16``
becomes a ``buf_8`` unless its input or output net carries a non-default
rule (the stage routes no such net; 18 of the 50), and takes its
``buf_16`` back if a load pin is then slower than 0.12 ns at slow on
sign-off's extraction. On r31-release's global route database (trial tK8,
power estimate with every pin annotated from r31-release's workload) the
50 leaves as ``buf_8`` drew 0.32 mW less and the 32 without a ruled net
0.27 mW less; the link clock pins came 12 ps earlier on average at slow,
since the buffers above the leaves see less load, and the worst clock pin
slew stayed at 0.107 ns. Release 3.3 (r31-release) drew 35.300 mW in the
core against the goal of 35.2 mW, 0.38 mW more than release 3.2, spread
over its new tree and placement; this measure brings it under the goal:
release 3.4 (r32-release) draws 35.027 mW in the core, the link clock's
leaf buffers 0.724 against 0.960 mW. The leaves above the receive and
pixel port registers are sized too, unlike in the whole-tree measure
above; the pixel outputs' setup in ``shift`` mode at fast fell from
+0.219 to +0.180 ns, and the receive inputs' hold at fast from +0.877 to
+0.854 ns. Two other measures were tried and are off (section Flow settings
tried and off): power recovery at global route, and the same leaf sizing
at the tree stage.

Clock tree
~~~~~~~~~~

The core clock enters at the southwest corner. A trunk of pre-placed buffers
on Metal4 and Metal5, with a double-width and double-spacing rule, runs from the
pad to the core centre and feeds an H-tree of 16 taps, below which the tree
builder clusters at most eight sinks per buffer (the kit's fanout limit).

.. list-table:: Core clock insertion budget, from the pad pin
   :header-rows: 1

   * - Stage
     - Delay
   * - pad
     - 0.35 ns
   * - trunk to the core centre
     - 1.00 ns
   * - H-tree to 16 taps
     - 0.90 ns
   * - leaves and clock gates
     - 0.90 ns
   * - total, against the 3.5 ns cap
     - 3.15 ns

The skew target is 0.3 ns against the specification's 0.6 ns cap. Each
clock gate is copied for every tap region that holds its registers, and
within a region for every cluster of them that no macro separates: two
registers share a cluster where they lie at most 200 um apart and a macro
does not stand across both L-shaped routes between them. A copy stands at
the middle of its cluster's registers, or at the register nearest to that
middle where it falls on a macro or its halo, and a cluster of more than
32 registers is split again, because the tree below a larger gate is a
level deeper than the rest. The tree stage lists every core clock gate
that stands more than 150 um from the middle of its registers (one of 364
in r34-release, 161 um). From release 3.0 the tree builder's buffers are
sized to their loads after the tree is built, smallest first, except on the
link clock's tree, whose leaf buffers the routed repair stage sizes from
release 3.4 (section Power at the workload). After the tree, early leaf nets are delayed to
the registers' mean, and the SRAM clock pins to 0.2 ns before it, which
moves slack from the memories' read paths to their write paths. In run
r19-release (releases 2.1 and 2.2) this gave an insertion delay of 2.774 ns
and a skew of 0.417 ns over the register clock pins (0.567 ns with the SRAM
clock pins) on sign-off's slow extraction; in r24-release (release 3.0)
3.035 ns and 0.457 ns (0.599 ns with the SRAM clock pins); in r26-release
(release 3.1) 2.921 ns and 0.370 ns (0.519 ns with the SRAM clock pins);
in r34-release (release 3.6) 2.964 ns and 0.422 ns (0.498 ns with the
SRAM clock pins), from coefficient bank 4's clock pins at 2.466 ns to the
payload FIFO's write pointer synchronizer at 2.964 ns.
The link tree spans from the west pads to the northeast corner and is
balanced over all port registers.

A register or clock gate clock pin that lies far from its leaf buffer, or
behind a macro from it, gets a ``buf_8`` of its own among its group of such
pins (section Power at the workload; 9 pins in 8 groups in r34-release,
before the balance). In release 3.0 that buffer stood behind the leaf
buffer, so its pins came one stage late, and the balance, which only delays
early leaf nets, did not take that back: the latest register was such a pin
at 3.035 ns, 0.107 ns after the latest of the others, and the skew with the
SRAM clock pins was 0.599 ns. From release 3.1, on the core clock, the
buffer takes its input from the net ahead of the leaf buffer and so stands
in its place; it stays behind the leaf buffer where the driver is a clock
gate or mux, where the group is all of the net's loads, and on the link
clock's tree, whose cells are kept as built. In r34-release 6 of the 8
groups stand ahead of their leaf buffer, and none of their pins is among
the ten latest registers.

The core clock's skew figure counts every register clock pin that
``core_clk`` reaches, gated or not, and every SRAM clock pin on ``core_clk``:
each port's functional clock pin and its BIST clock pin, which shares the
port's clock net (22 pins on the 11 macros). It is measured from the pad pin
on sign-off's slow extraction, midway between the early and late arrival.
The SRAM pins are built to arrive 0.2 ns before the registers' mean: in
r05-freeze they arrived 0.5 to 0.9 ns before the latest register, their read
paths had 0.5 ns and more to spare and the coefficient banks' inputs missed
by up to 0.3 ns, so the offset moves slack from the read side to the write
side. They count in the figure with that offset, so the registers' own skew
has to stay within the cap less the offset. Clock gate clock pins are not
counted: a gate's clock pin is a node of the tree, ahead of its registers by
the gated branch below it (1.060 ns over the register and gate clock pins in
r24-release), and its enable is timed by the gate cell's own setup and hold
checks in sign-off's timing. ``scripts/clock_report.tcl`` judges this
figure and the insertion delay against the specification's caps (0.6 ns and
3.5 ns) with a PASS or FAIL line, and prints the registers' skew, the SRAM
pins' offsets and the latest register pins beside them.

The flow leaves the pixel outputs out of its timing repair
(``flow/post_cts.tcl``). With the slow and fast corners in one session, its
view of the forwarded ``pix_clk`` mixes the two corners' latencies and shows
misses of about 2.5 ns that neither corner has alone. The delay cells of the
pixel clock's branch set the output window, and sign-off times the outputs
one corner at a time (worst +0.145 ns, shift mode, fast corner, in
r26-release). The flow's view of that clock was not corrected, so a change
that slows the pixel outputs is seen only at sign-off.

Routed repair
~~~~~~~~~~~~~

``make signoff`` runs the routed repair stage (``make eco``,
``flow/eco.sh``) on the flow's final database and signs off the database
that the stage leaves (the variant ``eco``, sign-off's default). The stage
exists for the last misses and the last margin, which only sign-off's
extraction shows: in release 3.1 one long read-data net of coefficient bank
3 routed at 0.42 pF and took setup from +0.117 ns (release 3.0) to
+0.026 ns. It runs one pass for each mode in ``ECO_MODES``, each on the
last pass's result, and the last pass writes ``eco``. The default is a
``func`` pass and then a ``shift`` pass (from release 3.5): in release
3.6 the flow database missed setup at slow by 0.096 ns in ``func`` mode
(the payload FIFO's ``B_DOUT[17]`` into ``held_data[17]``) and hold at
fast by 0.019 ns in ``shift`` mode (``release_gray[0]`` into its
synchronizer's first stage). The crossings between the core clock and the
link clock are false paths for hold in ``func`` mode, where the flow
repairs, but one clock's paths in ``shift`` mode, which only sign-off and
a ``shift`` pass time. Release 3.2 ran a ``func`` pass alone, releases 3.3
and 3.4 a ``shift`` pass alone; a ``func`` pass on release 3.3's flow
database (r31-release) had stopped after three routing sessions on a
short with a held leaf clock net (step 6). Each pass repairs in its own
mode and checks its view of all three modes against sign-off's. Its
steps:

1. sign-off extracts, times and checks the flow's database
   (``signoff run --only parasitics,slack,electrical``);
2. the stage times the same database in each mode (``func``, ``mbist``,
   ``shift``) at the slow and fast corners, set up as sign-off sets up its
   own timing (``flow/eco_view.tcl``), and stops unless its view agrees
   with sign-off's (``scripts/eco_agreement.py``: each check kind's worst
   slack within 1 ps, and the same count of slew, capacitance and fanout
   misses);
3. from release 3.4 the first pass sizes the link clock's leaf buffers
   down (``ECO_LINK_LEAF_SIZING=1``, the default; section Power at the
   workload) before it repairs, so that repair sees their new delays and
   both nets of each such buffer are routed again in step 6; a later pass
   sizes what the first left (none in release 3.6's ``shift`` pass, after
   28 in its ``func`` pass);
4. where a path from an SRAM misses setup in sign-off's ``func`` report
   of the pass's input at slow, each ``sg13g2_dlygate*`` cell that the
   tree stage put on that SRAM's clock path becomes a ``sg13g2_buf_2``
   (``ECO_SRAM_CLOCK_ADVANCE``, on unless 0), since repair can't shorten a
   read path's clock side: the payload FIFO's read data run round the
   FIFO to registers south of it, and on release 3.6's layout
   ``B_DOUT[17]`` into ``held_data[17]`` missed by 0.096 ns behind a
   0.31 ns delay cell on ``B_CLK``, which the ``func`` pass made a
   ``buf_2``; the SRAM's inputs on that port are then captured earlier,
   which only helps their hold;
5. it repairs on that view (``flow/eco.tcl``): slew, capacitance and
   fanout without margins, setup up to a margin of 0.15 ns, hold up to
   0.03 ns, with the clock, non-default-rule and pad nets held and no
   buffer removed; where it changes nothing, the flow's final files pass
   on unchanged;
6. it routes only the nets whose cells or pins it changed, with every other
   net's wires held as fixed shapes (``flow/metal_eco_route.py``, as in
   the metal-only ECO); a held signal net, or a held clock net without a
   non-default rule (a leaf net of the tree), that the router finds in the
   way is released and routed again, a routed net over an antenna ratio gets
   diodes, and the new routes are spliced into the repaired database
   before the rows are filled again;
7. it writes the final database and merged GDS, and checks that every wire
   but those of the nets it routed is as it was (``flow/eco_wire_check.py``),
   so that the clock tree stays as the tree stage built it but for a
   released leaf net, the nets of the link clock's sized leaf buffers
   and those of the SRAM clock delay cells made buffers. Leaf nets are
   released since r31-release, where a new
   buffer's input pin in the ``func`` pass lay under a leaf clock net's
   Metal2 wire and the short between them stayed through three sessions;
   the tree's nets with a non-default rule are never released. Release
   3.6's passes released 1 and 7 held signal nets and no leaf clock net,
   so no release has yet had a leaf net released.

The setup margin is 0.15 ns for a target of 0.10 ns, since a rerouted net
reads a few tens of ps apart from its estimate: in r29-release the stage's
estimate was +0.156 ns and sign-off read +0.123 ns. The view agrees with
sign-off's by these means, each found as a difference on release 3.1's
database (``runs/r29-release.rst``, section Stage and sign-off):

- the standard cells' view that the stage reads gives the antenna diode a
  fanout load of 0 (``flow/eco_view.py``), since sign-off sets diodes
  aside in its fanout count; before, the stage counted 12 fanout misses
  that exist only with the diodes counted;
- the pads' board pins, which sign-off holds to their delay tables' range
  (its macro pins), are listed apart; before, they were the stage's 41 slew
  and 33 capacitance misses;
- the stage times on one thread, as sign-off does; with eight threads its
  fast-corner setup missed the worst path that sign-off finds
  (``scan_in[0]`` into a payload FIFO flip-flop, 3.559 ns, read as
  4.046 ns);
- its worst slacks are kept apart by check kind (setup, hold, recovery,
  removal, outputs), as sign-off reports them.

Where it differs on purpose:

.. list-table::
   :header-rows: 1

   * - Point
     - Stage
     - Sign-off
     - Reason and figure
   * - pixel outputs
     - left out of the view
     - timed one corner at a time
     - with both corners in one session the forwarded ``pix_clk`` mixes
       their latencies: on release 3.1's database the stage would read
       -3.146 ns at slow in ``func`` where sign-off reads +1.517 ns
   * - typical corner
     - not loaded
     - timed
     - never the binding corner: release 3.1 has +1.284 ns of setup and
       +0.093 ns of hold at typical, against +0.026 ns at slow and
       +0.044 ns at fast
   * - read data of the 256x48 SRAMs
     - capacitance limit 0.064 pF, the value of the kit's own view of the
       macro
     - the SDC's limit, since the platform's view gives 6.4e-14 pF
     - stricter on purpose, so that the stage never loads those pins
       beyond the macro's characterised limit; none is over it on release
       3.1's database
   * - register clock pins
     - a buffer of their own above 180 ps at slow
     - 150 ps at typical
     - stricter on purpose, since slew at slow is the larger; release 3.1
       has none above it (79.8 ps worst at typical), and the stage leaves
       the clock tree as built unless such a pin calls for it
   * - minimum pulse width
     - not judged
     - judged
     - repair does not change clock pins' pulses

Flow settings tried and off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
     - Record
   * - ``SANETSCH_FENCES=1``: placement fences for the decoder loop and the
       refinement unit's job queue
     - the loop left the failing paths, but the bank write data missed
       setup by 1.0 to 2.0 ns after routing
     - ``runs/r10-fence.rst``, ``runs/r12-release.rst``
   * - ``SANETSCH_MACRO_MARGIN``: rows closer to the macros' pinless edges
     - hold, clock-pin and SRAM pin misses
     - ``runs/r14-lanes.rst``
   * - ``SANETSCH_CTS_BUFFERS``: smaller buffers chosen by the tree builder
     - higher insertion and skew; release 3.0 sizes the built tree's
       buffers instead
     - ``runs/r14-lanes.rst``
   * - ``SANETSCH_FLOW_SRAM_VIEWS=1``: repair against SRAM views whose pin
       limits are a quarter inside the kit's
     - off in sv1, where setup missed by 0.073 ns; on by default since
       r23-base, where setup passed and every SRAM pin came inside its
       limits
     - ``runs/r14-lanes.rst``, ``runs/r23-base.rst``
   * - ``SANETSCH_LINK_SIZING=1``: the link clock's tree sized off its port
       branches
     - 0.34 mW less, hold -0.045 ns in shift at fast (r23-link); on
       r31-release's placement (trial tL, to global route) the power
       estimate's clock part rose from 10.651 to 10.900 mW and the core
       from 44.611 to 44.755 mW
     - ``runs/r23-base.rst``; section Power at the workload;
       ``runs/r31-release.rst``
   * - A slew and capacitance repair after the antenna diodes in the
       global-route hook
     - stopped with ``EST-0104`` or lost setup in three trials; taken out
     - ``runs/r22-first.rst``, section Runs after r22-first
   * - ``SANETSCH_READ_CLUSTERS=1``: after global placement, a buffer for
       each far cluster of loads on the SRAMs' read data
       (``flow/read_clusters.tcl``)
     - trial t4 (coefficient banks and payload FIFO): the coefficient
       banks' paths gained up to 0.44 ns at sign-off (``dout_word[93]``
       +0.026 to +0.463 ns), but the payload FIFO's lost up to 0.14 ns
       (setup +0.026 ns) and the new layout missed shift-mode hold by
       0.084 ns; on the coefficient banks alone (trial t5, four threads,
       no routed repair) setup +0.134 ns and hold +0.047 ns; with the
       FIFO's 140 um channel (trial tP140c, to global route) -0.13 ns in
       the flow's report against -0.26 ns without it; off until a release
       run takes it
     - ``runs/r29-release.rst``, section Setup at its causes;
       ``runs/r31-release.rst``

   * - Power recovery at global route: ``repair_timing -recover_power
       100`` in the global-route hook ahead of its slew repair, with the
       clocks' setup uncertainty raised by 0.0, 0.1 or 0.2 ns while it ran
       (trials tR1 to tR3, on r31-release's tree stage; the hook is not
       kept). The stock flow's ``RECOVER_POWER`` step stops with STA-0103,
       since it reports power with two corners loaded
     - about 1,650 cells sized down (0.5% of the area); the slew repair
       after it then found about 620 slew misses and inserted about 460
       buffers, against 24 and 15 in r31-release; the hook's worst setup
       slack after it -0.32 to -0.41 ns against -0.02 ns; the core's power
       estimate 0.03 mW above r31-release's
     - ``runs/r32-release.rst``
   * - ``SANETSCH_LINK_LEAF_SIZING=1``: the link clock's leaf buffers sized
       down at the tree stage (``flow/post_cts.tcl``), in place of the
       routed repair stage
     - run r32-tree, from r31-release's placement: 56 leaves made
       ``buf_8``, none taken back; the global route's repair then took
       another course (50 hold buffers against 124), and its incremental
       route stopped with 54 gcells one track over capacity (GRT-0116)
     - ``runs/r32-release.rst``

The first four trials ran before the flow repeated from run to run
(``runs/r18-repeat.rst``), so each of their results is one draw of a flow
that varied.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Decoder loop
     - about 6.9 ns of logic
     - 8.47 ns less 0.25 ns uncertainty, 0.45 ns clock-to-output and 0.37 ns
       setup of ``sg13g2_sdfrbpq_1``, about 0.09 ns of clock derate and 5% on
       the rest, at the slow corner
   * - Receive hold
     - delay cells on each input
     - the link tree's latency to the input registers is above 1 ns, against
       data valid from 1.0 ns after ``rx_clk`` at the pin
   * - Pixel window
     - clock about 2 ns behind the data
     - with the inverted clock and no delay, 1.0 ns of setup margin and
       4.0 ns of hold margin; the 2 ns delay centres the eye
   * - Tile time
     - 320 core cycles, 2.71 us, with picture tiles in at least two
       refinement slots in turn
     - 512 / L + 64 at L = 2; 94 Mpixel/s against 257 beats in 2.57 us at the
       pixel port. When every tile reuses one slot, its first packet waits
       for the row pass to read the slot, so a tile takes at least
       128 + 64 + 128 = 320 cycles of bank time in series, plus the
       pipeline latency between the steps
   * - Bank time
     - 64 + 192 of 320 cycles per bank and tile, with picture tiles in at
       least two refinement slots in turn
     - row pass every other cycle for 128 cycles, then a first packet (64
       writes) and one further packet (64 reads and 64 writes). With one
       slot the three run one after another (row Tile time)
   * - Payload FIFO
     - 10.2 us of line rate
     - ``rx_afull`` at 472 words leaves 40 words, 64 link words for the host's
       allowance and 16 for the pipeline
   * - IR drop
     - 1.6% at the workload's power
     - the 2% limit at 1.25 times that power
   * - Scan
     - two chains of 2,540 and 2,539 flip-flops in run r05-freeze, 101.6 us per
       load at 25 MHz
     - pad-limited; flip-flops ordered by domain, with a lockup latch where
       the domain changes

Placed timing at the slow corner, with scan flip-flops, clock gates, on-chip
variation and uncertainty included, must come within about 5% of the period
before routing starts.
