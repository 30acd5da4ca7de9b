Sanetsch-RDD integration notes
==============================

Sanetsch-RDD is a 2,452 um square die in IHP SG13G2 with 87 pads, 67 for
signals and 20 for supplies. Packets from the host network processor enter on
the west side on a 16-bit link with a forwarded 100 MHz clock. Decoded 16x16
tiles leave on the east and north sides on a source-synchronous pixel port.
The core clock, reset, test and status pins are on the south side. You
find the function of every port in the Sanetsch-RDD interface specification
and the position of every bond pad in the Sanetsch-RDD pinout.

These notes describe release 3.6, run r34-release. Its sign-off leaves one
item open: the routing check's top-layer item counts the 67 signal
bond-pad ports, a fault of the sign-off command, as in releases 2.1 to
3.5. Every other check of the sign-off command passes, and the core power at
the bench's workload is 35.10 mW against the project's goal of 35.2 mW.
Timing is met in every mode and corner, and every own check of the
project passes, the core clock's skew among them (0.498 ns against the
specification's cap of 0.6 ns). Release 3.6 is not signed off, since only
a full pass is. The smallest margins and the limits of the figures are
listed with the open items.

Release 3.6 keeps release 3.2's die, pad ring, pinout and function, and
release 3.3's RTL, which changed two things against release 3.2: the
receive logic discards a word in the last cycle of the 64-cycle window
after a reset, and the self-test keeps a faulty link port's result when
``link_rst_n`` is pulsed at the hand-over between its engines (sections
Resets and Self-test). Every SRAM input has an antenna diode in front of
its pin, placed before global placement, and the core ring's VDD and VSS
rings are 5 um apart. Each clock gate is copied for every cluster of its
registers that no macro separates and stands among them (section
Clocks). Figures named r34-release were measured on release 3.6. Tables
named r26-release or r29-release were measured on releases 3.1 or 3.2 and
not again. The one routing remark that names r05-freeze describes an
earlier layout of the same die.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off voltages (slow, typical, fast)
     - Pads (side and slot)
     - Feeds
   * - VDD
     - 1.08, 1.20, 1.32 V
     - west 12, east 10, north 1 and 5, south 5 and 18
     - core logic, the eleven SRAMs and the ``vdd`` pin of every pad cell
   * - VSS
     - 0 V
     - west 14, east 11, north 2 and 6, south 2 and 15
     - the same
   * - IOVDD
     - 3.0, 3.3, 3.6 V
     - west 1, north 3, south 10 and 20
     - the ``iovdd`` pin of every pad cell
   * - IOVSS
     - 0 V
     - east 1, north 4, south 11 and 21
     - the ``iovss`` pin of every pad cell

The pad, filler and corner cells abut into four rails that run round the
whole die, so all pads of one supply are a single net and each feeds its rail
at its own slot. The layout has one port per rail (``VDD``, ``VSS``,
``IOVDD``, ``IOVSS``) with a pin on TopMetal2 at each of its bond pads. Bond
every supply pad, because the IR-drop figures assume all twelve core pads.

Inside the pad ring, a core ring of 10 um on TopMetal1 and TopMetal2, its VDD
and VSS rings 5 um apart, is joined to the VDD and VSS rails. It feeds
straps on TopMetal1 (vertical, 2.2 um) and TopMetal2 (horizontal, 5.0 um),
both at a 75.6 um pitch, Metal1 rails on the rows and Metal5 straps over
the SRAMs.

Static IR drop at the power of the bench's workload (see Power), with the
pads' own current left out, is 0.26% (3.10 mV) on VDD and 0.24% (2.86 mV) on VSS, against a limit of 1.6% (r34-release). The limit holds the specification's
2% at 1.25 times that power (Sanetsch-RDD plan, section Power). IOVDD and
IOVSS were not analysed.

Board drivers and loads
-----------------------

The constraints of every mode take each input as driven by an
``sg13g2_buf_4`` and each output as loaded with 5 pF. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. With 5 pF, an output
pad takes the time in the table below from its core pin (``c2p``) to the
bond pad, and most of the output timing below is that delay. A load above
5 pF delays ``pix_clk`` and the pixel outputs alike, but a different load on
``pix_clk`` than on the data moves the clock inside the data window.

.. list-table:: Output pad delay from the core pin to the bond pad with 5 pF (r34-release)
   :header-rows: 1

   * - Corner
     - The 33 outputs that switch
     - Pixel port (``pix_clk``, ``pix_valid``, ``pix_sot``, ``pix_data[23:0]``)
   * - slow
     - 3.252 to 3.616 ns
     - 3.252 to 3.553 ns
   * - typical
     - 1.740 to 2.160 ns
     - 1.740 to 2.118 ns
   * - fast
     - 1.122 to 1.500 ns
     - 1.122 to 1.477 ns

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Rate
     - Source
     - Clocks
   * - ``core_clk``
     - south 1 (westmost, with a VSS pad beside it)
     - 118 MHz (8.47 ns), 25 MHz in scan shift
     - the board
     - all core logic and the core ports of the eleven SRAMs, and the link
       domain while ``test_mode`` is 1
   * - ``rx_clk``
     - west 13, between a VDD and a VSS pad
     - 100 MHz
     - the host network processor, forwarded with the receive data
     - the link domain while ``test_mode`` is 0
   * - ``pix_clk``
     - east 22 (north end), output
     - 100 MHz
     - the link clock, inverted
     - the pixel receiver

The link domain is clocked by a multiplexer (``sg13g2_mux2_2``) that passes
``rx_clk`` when ``test_mode`` is 0 and ``core_clk`` when it is 1. It is not a
glitch-free multiplexer, so you change ``test_mode`` only while both reset
pins are low. While ``test_mode`` is 1, ``rx_clk`` is not used.

A domain leaves reset only while its clock runs, so both clocks must run
before you release the resets. The self-test also needs both clocks at their
functional rates, because each memory port is tested on its own clock.

``pix_clk`` is the inverted link clock, delayed by three delay cells and a
buffer beside its pad. It rises at its pin after the falling edge of
``rx_clk`` at its pin by the delay in the table below, and the pixel outputs
move with it because they come from the same clock tree and the same pad
type. The constraints take both input clocks with a 50% duty cycle. Because
``pix_clk`` comes from the falling edge of ``rx_clk``, any duty-cycle error
on ``rx_clk`` moves ``pix_clk`` against the pixel data by the same amount.

.. list-table:: ``pix_clk`` rise after the falling edge of ``rx_clk``, pin to pin (r34-release, func mode)
   :header-rows: 1

   * - Corner
     - Delay
     - Early to late arrival
   * - slow
     - 7.909 ns
     - 7.497 to 8.321 ns
   * - typical
     - 4.879 ns
     - 4.625 to 5.132 ns
   * - fast
     - 3.341 ns
     - 3.166 to 3.515 ns

The delay is taken midway between the early and the late arrival, which the
5% on-chip variation of the constraints sets apart. It is counted from the
edge at the ``rx_clk`` pad, after the ``sg13g2_buf_4`` that the constraints
take as the board driver.

.. list-table:: Clock tree figures (r34-release, slow corner; release 3.5 in r33-release)
   :header-rows: 1

   * - Figure
     - Release 3.6
     - Release 3.5
   * - ``core_clk`` insertion delay from the pad pin to the latest sink
     - 2.964 ns (limit 3.5 ns)
     - 3.222 ns
   * - ``core_clk`` skew over the register and SRAM clock pins, the
       figure judged against the specification's cap
     - 0.498 ns (cap 0.6 ns)
     - 0.635 ns, over the cap
   * - ``core_clk`` skew over the register clock pins
     - 0.422 ns
     - 0.535 ns
   * - ``core_clk`` insertion delay over the register and SRAM clock pins
     - 2.466 to 2.964 ns
     - 2.588 to 3.222 ns
   * - ``core_clk`` registers' mean
     - 2.667 ns
     - 2.809 ns
   * - SRAM clock pins before the registers' mean
     - -0.029 to 0.202 ns
     - -0.061 to 0.222 ns
   * - clock-pin slew at the typical corner, worst
     - 80.8 ps (limit 150 ps)
     - 73.2 ps

The ``core_clk`` figures were measured by ``scripts/clock_report.tcl`` on the
final database with sign-off's slow extraction, the slew by sign-off. The
skew counts every register clock pin that ``core_clk`` reaches and the 22
SRAM clock pins (functional and BIST) on the 11 macros; clock gate clock
pins are nodes of the tree and are not counted (Sanetsch-RDD plan, section
Clock tree). The earliest sinks are coefficient bank 4's clock pins
(2.466 ns), and the latest the payload FIFO's write pointer synchronizer
(2.964 ns). Each clock gate is copied for every cluster of its registers
that no macro separates and stands among them; one of the 364 stands
161 um from the middle of its registers. The SRAM
clock pins are set 0.2 ns before the registers' mean on purpose, because
that moves slack from the memories' read paths to their write paths; the
routed repair stage took the 0.31 ns delay cell off the payload FIFO's
``B_CLK``, whose read data run round the FIFO (Sanetsch-RDD plan, section
Routed repair).

Resets
------

Both reset pins are asynchronous and active low. Each one resets the whole
tile datapath of both domains, from the receive registers to the pixel port,
together with the configuration registers and ``status_error``. Only
``core_rst_n`` resets the self-test engine of the core domain and with it
``mbist_done`` and ``mbist_fail``.

Assertion takes effect at once and needs no clock. Release goes through a
two-flop synchronizer in each domain, which starts only when both pins are
high. The core side therefore leaves reset on the second rising edge of
``core_clk`` after the later pin rises, and the link side on the second
rising edge of the link clock. The order in which the two pins rise is free.
While ``test_mode`` is 1 the synchronizers are bypassed and the pins reach
every flip-flop directly.

.. list-table::
   :header-rows: 1

   * - Pins low
     - What is reset
     - What you do afterwards
   * - both, at power-up
     - everything, self-test result included
     - Hold both pins low with ``test_mode`` at its value, ``mbist_start``
       low and both clocks running. Release them in any order, keep
       ``rx_valid`` low, and wait for ``rx_afull`` to fall. Send the
       configuration packet first.
   * - ``core_rst_n`` alone
     - the tile datapath of both domains, the configuration registers,
       ``status_error`` and the self-test result
     - The same as at power-up.
   * - ``link_rst_n`` alone
     - the same, except the self-test result
     - The same as at power-up. ``mbist_done`` and ``mbist_fail`` keep their
       values.

After either reset ``rx_afull`` stays high until ``rx_valid`` has been low
for 64 consecutive link clock cycles. With the link idle, it falls 67 link
cycles after the later pin rises (two synchronizer edges, 64 idle cycles,
and the edge that opens the link). A word at link edge L inside that window
is discarded and restarts the count, and ``rx_afull`` then falls at edge
L + 65. While ``test_mode`` is 1 the idle cycles are edges 1 to 64, and
``rx_afull`` falls at edge 65. Any packet that was on the link when the reset began
is lost and must be sent again from its header, and every tile in flight is
dropped. The interface specification gives the outcome at each port
(Sanetsch-RDD interface, section Resets).

Clearing status_error
---------------------

``status_error`` is set when the chip drops a packet or refuses a
configuration write, and it stays set. To clear it, software sends one
configuration packet with a write of 1 to ``status_clear`` (address 0x04).
That packet is four link words, 0x0000, 0x1004, 0x0001 and 0x0400, and it may
also carry other writes. Nothing is reset, so the configuration registers keep
their values and the tiles in flight go on to the pixel port.

The clear takes effect when the parser reaches the packet, after every packet
ahead of it on the link. Read the pin again only after a tile sent behind the
clear has left the pixel port. An error in a later packet sets the flag again,
and a clear inside a packet that is dropped is not applied (Sanetsch-RDD
interface, section Clearing status_error).

Receive port and flow control
-----------------------------

The host drives ``rx_valid`` and ``rx_data[15:0]`` inside the window that the
interface specification gives against the rising edge of ``rx_clk`` at the
pins (Sanetsch-RDD interface, section Ports). The table gives the slack at
the pins with the worst input of each check.

.. list-table:: Receive port slack at the pins (r34-release, func mode)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Worst setup input
     - Hold slack
     - Worst hold input
   * - slow
     - 2.958 ns
     - ``rx_data[8]``
     - 1.136 ns
     - ``rx_data[6]``
   * - typical
     - 3.923 ns
     - ``rx_data[1]``
     - 0.958 ns
     - ``rx_data[10]``
   * - fast
     - 4.416 ns
     - ``rx_data[4]``
     - 0.868 ns
     - ``rx_data[10]``

``rx_afull`` rises when the payload FIFO holds 472 or more of its 512 32-bit
words, which leaves 40 words or 80 link words of room. Of those, 64 link
words are the host's allowance and 16 cover the chip's own pipeline.
``rx_afull`` is not timed to its pin, so the host must synchronize it, and it
must send at most 64 link words after the rise that it sees at the pin. A
word that finds the FIFO full is dropped without any flag, and the packet
stream stays out of step until a reset.

Pixel port timing
-----------------

The receiver samples ``pix_valid``, ``pix_sot`` and ``pix_data`` on the
rising edge of ``pix_clk`` at its pins, with the setup and hold that the
interface specification gives (Sanetsch-RDD interface, section Ports). The
constraints check this against ``pix_clk`` at the die's pin with 300 ps of
setup and 50 ps of hold uncertainty and 5% on-chip variation. Route
``pix_clk`` and the pixel lines with equal length and load, because any skew
between them on the board comes out of the slack below.

.. list-table:: Pixel output slack at the pins (r34-release, func mode)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Worst setup output
     - Hold slack
     - Worst hold output
   * - slow
     - 1.648 ns
     - ``pix_data[4]``
     - 1.133 ns
     - ``pix_data[9]``
   * - typical
     - 1.300 ns
     - ``pix_data[4]``
     - 1.990 ns
     - ``pix_data[9]``
   * - fast
     - 1.107 ns
     - ``pix_data[4]``
     - 2.502 ns
     - ``pix_data[9]``

``pix_data[31:24]`` are tied low in the netlist and carry no timing.

Scan test
---------

Every flip-flop of the logic is a scan flip-flop on one of two chains. The
spare flip-flops and the SRAMs are not on the chains, and the self-test
covers the SRAMs.

To enter scan test, hold both reset pins low, set ``test_mode`` to 1 and
release both pins. The reset pins then reach every flip-flop directly, so you
keep them high while you shift. ``core_clk`` clocks both domains through the
link clock multiplexer at 25 MHz (40 ns). ``scan_en`` at 1 shifts the chains
and also enables every clock gate, and ``scan_en`` at 0 gives a capture cycle.
Shift and capture are both timed at 40 ns only, so capture at the functional
rate is not covered by the constraints.

.. list-table:: Tester timing against the rising edge of ``core_clk`` at its pin
   :header-rows: 1

   * - Pins
     - Timing
   * - ``scan_in[1:0]``, ``scan_en``
     - apply from 4 ns to 20 ns after the edge
   * - ``scan_out[1:0]``
     - valid from 20 ns after the edge until the next rising edge

.. list-table:: Scan chains (r34-release)
   :header-rows: 1

   * - Chain
     - Input pad
     - Output pad
     - Flip-flops
     - Contents
   * - 0
     - ``scan_in[0]``, south 8
     - ``scan_out[0]``, south 12
     - 2,550
     - core domain only
   * - 1
     - ``scan_in[1]``, south 9
     - ``scan_out[1]``, south 13
     - 2,549
     - 2,273 of the core domain, one lockup latch, then 276 of the link
       domain, ending on the pixel port's ``pix_data[0]`` register

Both chains are non-inverting. A load takes 2,550 shift cycles, 102.0 us at
25 MHz. The core part of each chain runs from south to north in horizontal
stripes and the link part from north to south, and the first stage of each
synchronizer sits just ahead of its second stage. The flow writes the full
order of both chains to ``scan_chains.txt`` beside the final database.

The lockup latch (``scan_lockup_1``, an ``sg13g2_dllrq_1``) sits between the
last core flip-flop and the first link flip-flop of chain 1. It is open while
the clock of that core flip-flop is low, so it holds the bit for half a cycle
to cover the skew between the two clock trees, and it adds no shift cycle.

Outside scan test each ``scan_out`` follows the last flip-flop of its chain,
which is 0 in reset. You can leave both outputs unconnected in the
system.

Self-test
---------

The self-test runs March C- on every port of the eleven SRAMs in turn, first
the eleven core-domain ports on ``core_clk`` and then the three link-domain
ports on the link clock.

#. Reset both domains with ``test_mode`` at 0 and both clocks running at
   their functional rates, and send no packets.
#. Raise ``mbist_start`` and hold it high until ``mbist_done`` rises. The
   pin goes through a two-flop synchronizer.
#. Wait for ``mbist_done``. While the test runs, ``rx_afull`` is high and
   the link drops every word.
#. Read ``mbist_fail``. It is 1 if any read on any port differed from the
   written word. Both outputs change on the same core clock edge but are not
   timed to their pins, so you sample ``mbist_fail`` at least one
   ``core_clk`` cycle after you see ``mbist_done`` high.
#. Reset both domains before you send packets. The SRAMs then hold test
   patterns, and the configuration must be sent again.

The core ports take 5,120 words at 11 cycles each (56,320 core cycles) and
the link ports 1,536 words at 11 cycles each (16,896 link cycles). The
allowed range is in the interface specification (Sanetsch-RDD interface,
section Memory self-test).

With an 8.47 ns core clock and a 10 ns link clock the test takes 76,342
core cycles, or 647 us, from ``mbist_start`` to ``mbist_done`` on the RTL
(``scripts/mbist_link_reset_sim``, a zero-delay simulation with the kit's
functional SRAM models). A stuck read bit on any of the three link-side
ports raises ``mbist_fail``, also when ``link_rst_n`` is pulsed at any
point of the hand-over, and a pulse before the core engine has taken the
link ports' result lengthens the test to about 96,300 cycles.
``scripts/mbist_sim`` runs the same test on the final netlist, with stuck
bits in coefficient bank 4, transpose buffer 1 and commit buffer 0.

``mbist_done`` and ``mbist_fail`` hold until ``core_rst_n``, and a
``link_rst_n`` alone leaves them. A ``link_rst_n`` alone during the test,
up to the hand-over of the link ports' result, makes the link engine test
its ports again when the reset ends, and ``mbist_done`` comes after them. The test runs once per ``core_rst_n``, so
you pulse ``core_rst_n`` to run it again. The result does not name the
failing memory.

Power
-----

Sign-off puts the power at the bench's workload at 62.75 mW (r34-release),
of which the core draws 35.10 mW and the pad cells 27.65 mW; the project's
goal for the core is 35.2 mW. The workload is
the bench's sustained run, with refinement and transform alongside
lossless decode, the payload streaming and the pixel port busy. It stays
below the peak workload of the specification, so the figure stands for
that run and not for the peak (Sanetsch-RDD plan, section Power). The
figure is for the typical corner (1.20 V, 25 C) in func mode, with activity
from a zero-delay simulation between 6.6 us and 147.5 us of the run, so
glitch power is left out.

.. list-table:: Power at the workload (r34-release; release 3.5 in r33-release, release 3.4 in r32-release, release 2.2 in r20-release)
   :header-rows: 1

   * - Part
     - Release 3.6
     - Release 3.5
     - Release 3.4
     - Release 2.2
   * - clock network
     - 9.75 mW
     - 9.74 mW
     - 9.56 mW
     - 14.95 mW
   * - flip-flops
     - 7.51 mW
     - 7.51 mW
     - 7.51 mW
     - 7.50 mW
   * - combinational logic
     - 6.10 mW
     - 6.06 mW
     - 6.22 mW
     - 4.96 mW
   * - SRAMs
     - 11.74 mW
     - 11.74 mW
     - 11.74 mW
     - 11.76 mW
   * - core, the parts above
     - 35.10 mW
     - 35.05 mW
     - 35.03 mW
     - 39.16 mW
   * - pad cells
     - 27.65 mW
     - 27.65 mW
     - 26.73 mW
     - 27.65 mW
   * - total
     - 62.75 mW
     - 62.70 mW
     - 61.76 mW
     - 66.81 mW
   * - of which leakage
     - 0.034 mW
     - 0.034 mW
     - 0.035 mW
     - 0.035 mW

Most of the pad cells' power is the 5 pF board loads of the pixel port:
19.2 mW in ``pix_data`` and 7.2 mW in ``pix_clk``, ``pix_valid`` and
``pix_sot``. A lighter board load lowers it in proportion. The status,
self-test and scan outputs draw 1.20 mW (4,713 toggles in the window,
``runs/r34-breakdown.rst``), against 0.28 mW and 1,099 toggles in release
3.4. The likely cause, not split out output by output: scan chain 1 ends
on the pixel port's ``pix_data[0]`` register (section Scan test), so
``scan_out[1]`` follows that pixel bit in func mode. ``pix_data``
changes in few cycles with ``pix_valid`` low (450 of its 75,861
transitions in the workload's RTL bench run, r21-breakdown), so there is
little to save by holding it there.

Open items
----------

One item stays open in release 3.6's sign-off (r34-release). It fails
sign-off on runs r19-release (release 2.1), r20-release (release 2.2),
r24-release (release 3.0), r26-release (release 3.1), r29-release
(release 3.2), r31-release (release 3.3), r32-release (release 3.4),
r33-release (release 3.5) and r34-release, and stands as an entry in each
sign-off configuration's pending list. The project's own checks, which
the sign-off command does not run, all pass in release 3.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and what it means for you
   * - routing layers (``routing:top_layer``)
     - exactly 67 nets above Metal5, each the port of a signal bond pad
       (r19-release, r20-release, r24-release, r26-release, r29-release,
       r31-release, r32-release, r33-release, r34-release)
     - A fault of the sign-off command. Each of the 67 is a 70 x 70 um pin on
       TopMetal2 where the kit's pad cell takes the bond wire, and the
       command's own list names them at the bond-pad centres. Its routing
       shapes hold one TopMetal2 pin per port and no routed wire above
       Metal5, and the routed nets use Metal1 to Metal5 and Via1 to Via4 only
       (r05-freeze). The router's layers are Metal2 to Metal5, and
       ``scripts/check_floorplan.tcl`` checks the flow's maximum routing layer
       in place of this item.

Setup at the slow corner, slew and capacitance, which r09-release missed
(-0.198 ns on the decoder loop, six SRAM pins), pass in r19-release,
r20-release, r24-release, r26-release, r29-release, r31-release,
r32-release, r33-release and r34-release. The core power is 35.104 mW in
release 3.6 against the project's goal of 35.2 mW. The antenna ratios of
the SRAM inputs with the SRAM's own metal counted, and the recommended
TopMetal2 space TM2.bR along the core ring, which the sign-off command
does not report, are checked on the GDS (Sanetsch-RDD plan, sections
Floorplan and Power). The core clock's skew is within the specification's
cap of 0.6 ns (section Clocks).

Release 2.2's core power (39.2 mW) also stands in the pending list of its
own sign-off configuration, against release 3.0's goal of 35.2 mW. It is
the baseline that release 3.0 lowered, and it does not concern release
3.0's layout.

Smallest margins and limits of the figures
------------------------------------------

These pass sign-off in r34-release, but leave you little room or rest on
an assumption.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - setup at the slow corner
     - +0.085 ns, coefficient bank 3's read data into the refine unit's
       ``dout_word[82]`` (release 3.5: +0.096 ns)
     - the smallest setup margin of the chip; it is met at every corner
   * - hold at the fast corner
     - +0.029 ns in shift mode, the payload FIFO's ``read_gray[8]`` into
       its read pointer synchronizer; +0.037 ns in func and mbist mode,
       the commit unit's ``write_odd[0]`` into commit buffer 1 (release
       3.5: +0.006 ns)
     - met at every corner and in every mode, with little to spare at
       fast
   * - power and IR drop at the peak workload
     - not measured
     - the bench's workload stays below the peak workload; the IR limit at
       the peak is derived from the measured drop (Sanetsch-RDD plan,
       section Power)
   * - pixel outputs
     - +1.107 ns of setup at worst in func mode (fast corner); +0.110 ns
       in shift mode at the fast corner (release 3.5: +1.126 and
       +0.129 ns)
     - the flow leaves these outputs out of its repair, and only
       sign-off's timing, one corner at a time, stands for them
   * - transform lanes
     - two per plane, fixed
     - the tile time of 304.6 core cycles is for this design; the lane
       count is not a parameter (Sanetsch-RDD plan, section Core and die
       size)
