Skiffwake-PUR integration notes
===============================

Skiffwake-PUR reads out one 2x4 pixel group of the photon-counting CT module.
It takes the eight pixels from an external ADC, rejects pileup, corrects charge
sharing together with the chips to its west and east over two neighbor links,
and counts raw and corrected energy histograms in eight SRAMs that a nibble
readout port drains. A module carries 32 chips in a row. The core runs at
115 MHz, and an SPI port sets the registers and starts the memory test.

The chip is one flat level, ``skiffwake``, in IHP SG13G2 with its own pad ring,
so you place it in the module as a finished die from the views described under
Views. What the pins and registers do is given in *Skiffwake-PUR interface*,
and the processing, clocking and floorplan in *Skiffwake-PUR specification*.
Its sign-off and release runs are listed under Results.

Die and pad ring
----------------

The die is 2970 by 2970 um with 88 pads. Each side carries one row of pad
cells, 80 um wide and 180 um deep, whose outer edge lies 140 um inside the die
edge. The 70 by 70 um bond pads sit between the pad cells and the seal ring,
with their centres 105 um from the die edge. Corner cells of 180 by 180 um
close the ring, and each supply pad has a 1 um filler on either side. The south
row is full and its pads abut, while the other rows are spread evenly. The
sides carry 29 pads (south), 26 (west), 14 (east) and 19 (north).

Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The core
supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and the I/O supply
pads ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

The table lists the pads with corners and fillers left out. Order counts from
west to east on the south and north sides and from south to north on the west
and east sides. The coordinates are the bond pad centres in die coordinates,
with the origin at the south-west corner of the die, and the pad names are the
instance names of the layout.

=====  =====  ============================  ================  ============  ======  ======
Side   Order  Pad                           Port              Type          x (um)  y (um)
=====  =====  ============================  ================  ============  ======  ======
south  1      ``u_pad_adc_data_13.u_cell``  ``adc_data[13]``  input         360     105
south  2      ``u_pad_adc_data_14.u_cell``  ``adc_data[14]``  input         440     105
south  3      ``u_pad_adc_data_15.u_cell``  ``adc_data[15]``  input         520     105
south  4      ``u_pad_adc_data_16.u_cell``  ``adc_data[16]``  input         600     105
south  5      ``u_pad_adc_data_17.u_cell``  ``adc_data[17]``  input         680     105
south  6      ``u_pad_adc_data_18.u_cell``  ``adc_data[18]``  input         760     105
south  7      ``u_pad_adc_data_19.u_cell``  ``adc_data[19]``  input         840     105
south  8      ``u_pad_adc_data_20.u_cell``  ``adc_data[20]``  input         920     105
south  9      ``u_pad_adc_data_21.u_cell``  ``adc_data[21]``  input         1000    105
south  10     ``u_pad_adc_data_22.u_cell``  ``adc_data[22]``  input         1080    105
south  11     ``u_pad_adc_data_23.u_cell``  ``adc_data[23]``  input         1160    105
south  12     ``u_pad_adc_data_24.u_cell``  ``adc_data[24]``  input         1240    105
south  13     ``u_pad_adc_data_25.u_cell``  ``adc_data[25]``  input         1320    105
south  14     ``u_pad_adc_data_26.u_cell``  ``adc_data[26]``  input         1400    105
south  15     ``u_pad_vdd_0``               ``VDD``           core supply   1481    105
south  16     ``u_pad_vss_0``               ``VSS``           core ground   1563    105
south  17     ``u_pad_adc_data_27.u_cell``  ``adc_data[27]``  input         1644    105
south  18     ``u_pad_adc_data_28.u_cell``  ``adc_data[28]``  input         1724    105
south  19     ``u_pad_adc_data_29.u_cell``  ``adc_data[29]``  input         1804    105
south  20     ``u_pad_adc_data_30.u_cell``  ``adc_data[30]``  input         1884    105
south  21     ``u_pad_adc_data_31.u_cell``  ``adc_data[31]``  input         1964    105
south  22     ``u_pad_adc_data_32.u_cell``  ``adc_data[32]``  input         2044    105
south  23     ``u_pad_adc_data_33.u_cell``  ``adc_data[33]``  input         2124    105
south  24     ``u_pad_adc_data_34.u_cell``  ``adc_data[34]``  input         2204    105
south  25     ``u_pad_adc_data_35.u_cell``  ``adc_data[35]``  input         2284    105
south  26     ``u_pad_adc_data_36.u_cell``  ``adc_data[36]``  input         2364    105
south  27     ``u_pad_adc_data_37.u_cell``  ``adc_data[37]``  input         2444    105
south  28     ``u_pad_adc_data_38.u_cell``  ``adc_data[38]``  input         2524    105
south  29     ``u_pad_adc_data_39.u_cell``  ``adc_data[39]``  input         2604    105
west   1      ``u_pad_adc_data_12.u_cell``  ``adc_data[12]``  input         105     363
west   2      ``u_pad_adc_data_11.u_cell``  ``adc_data[11]``  input         105     446
west   3      ``u_pad_adc_data_10.u_cell``  ``adc_data[10]``  input         105     529
west   4      ``u_pad_adc_data_9.u_cell``   ``adc_data[9]``   input         105     612
west   5      ``u_pad_adc_data_8.u_cell``   ``adc_data[8]``   input         105     695
west   6      ``u_pad_adc_data_7.u_cell``   ``adc_data[7]``   input         105     778
west   7      ``u_pad_adc_data_6.u_cell``   ``adc_data[6]``   input         105     861
west   8      ``u_pad_adc_data_5.u_cell``   ``adc_data[5]``   input         105     944
west   9      ``u_pad_adc_data_4.u_cell``   ``adc_data[4]``   input         105     1027
west   10     ``u_pad_adc_data_3.u_cell``   ``adc_data[3]``   input         105     1110
west   11     ``u_pad_adc_data_2.u_cell``   ``adc_data[2]``   input         105     1193
west   12     ``u_pad_adc_data_1.u_cell``   ``adc_data[1]``   input         105     1276
west   13     ``u_pad_adc_data_0.u_cell``   ``adc_data[0]``   input         105     1359
west   14     ``u_pad_adc_clk.u_cell``      ``adc_clk``       input         105     1442
west   15     ``u_pad_nbr_w_rx_0.u_cell``   ``nbr_w_rx[0]``   input         105     1540
west   16     ``u_pad_nbr_w_rx_1.u_cell``   ``nbr_w_rx[1]``   input         105     1635
west   17     ``u_pad_nbr_w_rx_2.u_cell``   ``nbr_w_rx[2]``   input         105     1730
west   18     ``u_pad_nbr_w_rx_3.u_cell``   ``nbr_w_rx[3]``   input         105     1825
west   19     ``u_pad_vdd_1``               ``VDD``           core supply   105     1921
west   20     ``u_pad_vss_1``               ``VSS``           core ground   105     2018
west   21     ``u_pad_nbr_w_tx_0.u_cell``   ``nbr_w_tx[0]``   output 16 mA  105     2114
west   22     ``u_pad_nbr_w_tx_1.u_cell``   ``nbr_w_tx[1]``   output 16 mA  105     2209
west   23     ``u_pad_nbr_w_tx_2.u_cell``   ``nbr_w_tx[2]``   output 16 mA  105     2304
west   24     ``u_pad_nbr_w_tx_3.u_cell``   ``nbr_w_tx[3]``   output 16 mA  105     2399
west   25     ``u_pad_iovdd_0``             ``IOVDD``         I/O supply    105     2495
west   26     ``u_pad_iovss_0``             ``IOVSS``         I/O ground    105     2592
east   1      ``u_pad_iovss_1``             ``IOVSS``         I/O ground    2865    376
east   2      ``u_pad_iovdd_1``             ``IOVDD``         I/O supply    2865    473
east   3      ``u_pad_nbr_e_rx_0.u_cell``   ``nbr_e_rx[0]``   input         2865    569
east   4      ``u_pad_nbr_e_rx_1.u_cell``   ``nbr_e_rx[1]``   input         2865    664
east   5      ``u_pad_nbr_e_rx_2.u_cell``   ``nbr_e_rx[2]``   input         2865    759
east   6      ``u_pad_nbr_e_rx_3.u_cell``   ``nbr_e_rx[3]``   input         2865    854
east   7      ``u_pad_nbr_e_tx_0.u_cell``   ``nbr_e_tx[0]``   output 16 mA  2865    949
east   8      ``u_pad_nbr_e_tx_1.u_cell``   ``nbr_e_tx[1]``   output 16 mA  2865    1044
east   9      ``u_pad_nbr_e_tx_2.u_cell``   ``nbr_e_tx[2]``   output 16 mA  2865    1139
east   10     ``u_pad_nbr_e_tx_3.u_cell``   ``nbr_e_tx[3]``   output 16 mA  2865    1234
east   11     ``u_pad_iovdd_2``             ``IOVDD``         I/O supply    2865    1330
east   12     ``u_pad_iovss_2``             ``IOVSS``         I/O ground    2865    1427
east   13     ``u_pad_vdd_2``               ``VDD``           core supply   2865    1859
east   14     ``u_pad_vss_2``               ``VSS``           core ground   2865    2274
north  1      ``u_pad_test_mode.u_cell``    ``test_mode``     input         400     2865
north  2      ``u_pad_scan_en.u_cell``      ``scan_en``       input         520     2865
north  3      ``u_pad_vdd_3``               ``VDD``           core supply   641     2865
north  4      ``u_pad_vss_3``               ``VSS``           core ground   763     2865
north  5      ``u_pad_rst_n.u_cell``        ``rst_n``         input         884     2865
north  6      ``u_pad_view_sync.u_cell``    ``view_sync``     input         1004    2865
north  7      ``u_pad_clk_core.u_cell``     ``clk_core``      input         1124    2865
north  8      ``u_pad_iovdd_3``             ``IOVDD``         I/O supply    1245    2865
north  9      ``u_pad_iovss_3``             ``IOVSS``         I/O ground    1367    2865
north  10     ``u_pad_ro_clk.u_cell``       ``ro_clk``        output 16 mA  1488    2865
north  11     ``u_pad_ro_frame.u_cell``     ``ro_frame``      output 16 mA  1608    2865
north  12     ``u_pad_ro_data_0.u_cell``    ``ro_data[0]``    output 16 mA  1728    2865
north  13     ``u_pad_ro_data_1.u_cell``    ``ro_data[1]``    output 16 mA  1848    2865
north  14     ``u_pad_ro_data_2.u_cell``    ``ro_data[2]``    output 16 mA  1968    2865
north  15     ``u_pad_ro_data_3.u_cell``    ``ro_data[3]``    output 16 mA  2088    2865
north  16     ``u_pad_spi_sclk.u_cell``     ``spi_sclk``      input         2208    2865
north  17     ``u_pad_spi_cs_n.u_cell``     ``spi_cs_n``      input         2328    2865
north  18     ``u_pad_spi_mosi.u_cell``     ``spi_mosi``      input         2448    2865
north  19     ``u_pad_spi_miso.u_cell``     ``spi_miso``      output 16 mA  2568    2865
=====  =====  ============================  ================  ============  ======  ======

Supplies
--------

The core runs from VDD and VSS, and the pad drivers from IOVDD and IOVSS. The
kit's corners give 1.08, 1.20 and 1.32 V for the core and 3.0, 3.3 and 3.6 V for
the I/O supply (slow, typical and fast). Only the four VDD and four VSS pads
feed the core. Each joins the core ring through a feed strap 20 um wide that
runs from the rail of the pad cell to the ring.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 30 36

   * - Pad
     - Net
     - Side
     - Feed strap
     - What it feeds
   * - ``u_pad_vdd_0``
     - VDD
     - south
     - TopMetal2 at x = 1481 um
     - Core ring, pad ring core rail
   * - ``u_pad_vss_0``
     - VSS
     - south
     - TopMetal1 at x = 1562 um
     - Core ring, pad ring core rail
   * - ``u_pad_vdd_1``
     - VDD
     - west
     - TopMetal2 at y = 1921 um
     - Core ring, pad ring core rail
   * - ``u_pad_vss_1``
     - VSS
     - west
     - TopMetal2 at y = 2011 um
     - Core ring, pad ring core rail
   * - ``u_pad_vdd_2``
     - VDD
     - east
     - TopMetal2 at y = 1859 um
     - Core ring, pad ring core rail
   * - ``u_pad_vss_2``
     - VSS
     - east
     - TopMetal2 at y = 2274 um
     - Core ring, pad ring core rail
   * - ``u_pad_vdd_3``
     - VDD
     - north
     - TopMetal2 at x = 641 um
     - Core ring, pad ring core rail
   * - ``u_pad_vss_3``
     - VSS
     - north
     - TopMetal1 at x = 763 um
     - Core ring, pad ring core rail
   * - ``u_pad_iovdd_0`` to ``u_pad_iovdd_3``
     - IOVDD
     - west, east (2), north
     - none
     - I/O rail of the pad ring, which supplies the pad drivers
   * - ``u_pad_iovss_0`` to ``u_pad_iovss_3``
     - IOVSS
     - west, east (2), north
     - none
     - I/O ground rail of the pad ring

The pad rails run through all pad, filler and corner cells, so each supply pad
serves the whole ring. The two east IOVDD and IOVSS pairs stand on either side
of the east link pads, the west pair beside the west transmit pads and the
north pair beside the readout pads.

The core ring starts 6 um outside the core on the top metals, with VDD outside
and VSS inside, 10 um wide and 5 um apart (TopMetal2 on the south and north
sides, TopMetal1 on the west and east sides). The kit recommends 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR); the
sign-off DRC leaves the recommended rules out, so ``make check-tm2-wide-space``
(in ``make checks``) measures it on the final GDS. Inside the core, TopMetal1 straps
run north to south and TopMetal2 straps east to west, 2.2 um wide at a pitch of
75.6 um for each net. Metal1 rails follow the cell rows and join each
TopMetal1 strap of their net through a via stack (Via1 to TopVia1), which
takes five Metal2 and five Metal4 tracks under the strap. Metal5 carries
straps only across the SRAM block, 2 um wide at a 20 um pitch, joining the
Metal4 supply pins of each SRAM to TopMetal1; elsewhere it holds only the
stacks' landings, so an ECO route or a new macro finds no Metal5 strap to
connect to. The specification (Floorplan, Power grid) gives the widths, via
stacks and track counts, from ``make grid-report``. Signals route on Metal2 to
TopMetal2.

Routed ECO
----------

The routed database gets one round of repairs before the GDS is written
(``make eco``). The repairs read the routed wires, extracted with each
scene's corner scaled as sign-off scales it (1.12 times the capacitance at
slow, 0.88 at fast). Long nets get a repeater every 400 um, sized against
half the capacitance limit, setup is repaired to a margin of 0.5 ns, and hold
after it, with a delay cell in front of each end that still misses.

The place-and-route program's own extraction gives long wires about half the
resistance that sign-off's extraction gives, so its slews read low near a
limit. After the repairs, the routed chip is therefore written as DEF and
extracted by the open extractor with sign-off's rules
(``flow/eco_limits.tcl``). Each sign-off corner is timed in all four modes
with 10% more capacitance than sign-off reads, and every pin over a slew or
capacitance limit there is mended on the routed database
(``flow/eco_fix.tcl``):

* a driver over a limit gets the next stronger cell of its kind,
* an input at the end of a slow wire gets a ``sg13g2_buf_4`` in front of it,
  together with an antenna diode that sits beside it,
* in the first round only, each data driver that slews over 0.35 ns on a
  path within 0.8 ns of its clock at the slow corner gets one size up,
  because the metal fill's capacitance slows such drivers most.

The changed nets are routed again and the check repeats, for at most three
rounds. A pin still over a limit after the third stops the flow. In release
1.4 the first round buffered one memory pin (``A_BIST_REN`` of memory 0, 0.45
ns of slew at fast against 0.38 allowed, with the margin) and sized up 13
drivers, and the second found nothing (``runs/l15_release_1_4_eco_limits.rst``).
Cells without a stronger size, such as ``sg13g2_nand4_1``, are left as they
are by the first round's sizing.

Antenna diodes
--------------

The router's antenna check counts a driver that only a higher metal joins,
as the kit's antenna deck does, and it sees neither the gates nor the wire
behind a memory's abstract. A gate at the end of a TopMetal1 run that joins
its driver only through TopMetal2 then passes it, though the run's charge
reaches the gate before TopMetal2 is made: 22 um of the 1.64 um TopMetal1
wire on a ``sg13g2_buf_1`` input reach the LEF's ratio of 200. Diode cells
(``sg13g2_antennanp``) go beside the gates at risk in three steps:

1. Before global routing, one beside each memory input pin, 11 um out from
   the memory's edge, and one beside each input that a memory output drives
   (``flow/sram_diodes.tcl``).
2. After the repairs at global route, which split memory nets with buffers
   and take nets onto the top metals, and again in up to three rounds of
   the routed ECO, each input on a net whose wire or guides reach TopMetal1
   or TopMetal2, and each memory input or input driven by a memory on a net
   whose pins span more than 50 um, gets one within 10 um (30 um of a
   memory pin) unless its net has one there already (``flow/input_diodes.tcl``).
   Where the rows are full, a diode that lands more than 30 um from its
   input (45 um from a memory pin) is taken out again and the input listed
   as left without one.
3. In the limit rounds of the ECO, ``scripts/antenna_lef.py`` measures every
   gate of the written DEF with the LEF's antenna values, counting a driver
   or diode only from the metal that joins it, and every gate above 200 by
   either of its two measures (below) gets a diode beside it, up to 60 um
   away.

``scripts/antenna_lef.py`` takes, for each gate and each metal, the piece of
the net that reaches the gate through that metal and those below it, as the
wafer has it when that metal is made. The cumulative measure adds each
metal's area in its own piece, as the LEF's ``ANTENNACUMAREARATIO`` and the
kit's deck count; the summed measure takes all metal of the piece at each
layer, so lower metal that joins the gate only through a higher one counts
too. ``make check-antenna-lef`` (in ``make checks``) fails above 200 by the
first and above 220 by the second. It does not see a memory's own wire and
gates, nor the pads', which ``make check-antenna-strict`` reads in the GDS.

On release 1.4's layout the summed measure found 58 gates above 220, and the
cumulative one none above 200 (worst 198). On release 1.4.1's (layout L19,
run R9) 4,853 diodes stand: 2,976 at the memories, 1,874 beside inputs, 3 of
the router's own; neither measure finds a gate above 200 (worst 198), and
265 inputs that the rule names have no diode for want of room within reach,
63 cell inputs on top-metal nets, which the measure passes, and 202 memory
pins (``runs/l18_release_1_4_1.rst``).

Metal fill
----------

The GDS carries fill on every metal and on Activ and GatPoly, in datatype 22
of each layer. Metal1 to Metal5 are filled by the project's own step
(``flow/finish_gds.py``): squares of 3.5 um at a 5 um pitch (Metal1, Metal2)
or 4 um at 6 um (Metal3 to Metal5) in open areas, and strips 1 or 2 um wide and
1 to 5 um long along each layer's routing direction in the channels between
wires. TopMetal1 and TopMetal2 are filled by the kit's fill script.

* Every Metal1 to Metal5 fill shape stands at least 0.42 um from all drawn
  metal of its layer, which is signal wires, supply wires, pins and the metal
  inside cells alike, and 0.45 um from other fill. ``make fill-spacing``
  measures it in two 300 um windows of the standard-cell area: 0.42 um on every
  layer from Metal1 to Metal5, and 3.39 um or more on TopMetal1 and TopMetal2.
* No net is kept further away. Clock nets, the scan enable and the paths with
  the least hold margin have the same 0.42 um to fill as any other wire.
* The fill is left floating, and the keep-out, the SRAMs and the pad cells
  receive none on the layers they use themselves (the SRAMs have no Metal5,
  which is filled over them).
* The sign-off parasitics are extracted from the routed database, which holds
  no fill. ``make fill-timing`` bounds what the fill does to timing. It adds
  the fill of the final GDS to a copy of the database as grounded shapes,
  extracts the chip again with the kit's rules, and times every mode at the
  three corners with no fill, with fill on every net, and with fill on the
  clock nets or the data nets alone. Grounded fill is the largest load that
  floating fill can put on a net, and the two mixed cases cover a fill that
  loads clock and data nets unevenly. Crosstalk through the fill is not
  analysed, as sign-off does not analyse it for the wires either.
* With the fill, the capacitance of all nets rises by 13% and that of the
  clock nets by 21% (release 1.4, run R8). The least setup slack falls from
  +0.720 to +0.487 ns (``func``, slow) and from +4.130 to +3.658 ns (shift and
  capture, slow), and the least hold slack stays at +0.107 ns (fast).
  ``clk_core`` insertion rises by 0.20 ns at slow, to 2.71 ns, skew stays
  about 0.30 ns, and the closest shift group edges stay 12.72 ns apart. Every
  timing target therefore holds with the fill. The fill costs most on long
  nets behind weak drivers, which the routed ECO sizes up (see Routed ECO).

Keep-out
--------

The north-west corner of the core is kept free of rows, cells and signal wires.
Its box runs from (465.60, 2199.96) to (765.60, 2502.36) um in die coordinates,
which is 300.00 by 302.40 um because the 300 um square was rounded out to whole
sites and rows. The floorplan puts a placement blockage over it and a routing
blockage on all layers from Metal1 to TopMetal2. The supply straps are drawn
before the top-metal blockage is added, so they are the only wires in the box.
The north VDD and VSS pads stand above it and feed the core ring along its
north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 42 12

   * - Net
     - Layer
     - Direction
     - Centres (um)
     - Width (um)
   * - VSS
     - TopMetal1
     - south to north
     - x = 479.2, 554.8, 630.4, 706.0
     - 2.2
   * - VDD
     - TopMetal1
     - south to north
     - x = 517.0, 592.6, 668.2, 743.8
     - 2.2
   * - VSS
     - TopMetal2
     - west to east
     - y = 2213.56, 2289.16, 2364.76, 2440.36
     - 2.2
   * - VDD
     - TopMetal2
     - west to east
     - y = 2251.36, 2326.96, 2402.56, 2478.16
     - 2.2

The straps cross the whole box, and each crossing of two straps of one net
carries a TopMetal1 to TopMetal2 via, 16 for each net inside the box. The Metal1
rails and the Metal5 straps stop outside it.

The box is held for the process-monitor and temperature-sensor macro, which is
not part of this repository. A macro placed there can take VDD and VSS only
from these straps, through vias from TopMetal1 down to its supply pins, so its
abstract must allow TopMetal1 and TopMetal2 over it. Its signal pins cannot be
reached as the layout stands, because all routing layers are blocked over the
box. Both points are listed under What is open.

Spare cells
-----------

The core carries 120 groups of spare cells (release 1.4), so that a functional fix after
tapeout can be made by changing metal and vias alone. A spare is an ordinary
cell of the kit's library, fixed in a placement row, with every input tied low
and every output left open, and its instance name begins with ``spare_``. The
spare stage of the layout (``flow/spares.tcl``) places the groups before
global placement, and placement, the clock tree and every repair then work
around them.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 52 18

   * - Group
     - Count
     - Cells in each group
     - Block (um)
   * - Grid and unit groups
     - 117
     - 2 ``sg13g2_dfrbpq_1``, 2 ``sg13g2_inv_1``, one each of
       ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_1``, and
       4 ``sg13g2_tielo``
     - 15.36 x 15.12 (4 rows)
   * - Link groups ``spare_west`` and ``spare_east``
     - 2
     - 26 ``sg13g2_dfrbpq_1`` and 124 gates (20 each of inverters, NAND2 and
       NOR2, 12 each of AND2, OR2, AOI21 and OAI21, 8 XOR2, 4 MUX2 and 4
       buffers), and 42 ``sg13g2_tielo``
     - about 52 x 53 (14 rows)

The flops are ``sg13g2_dfrbpq_1``, the flop with asynchronous reset that the
synthesized netlist uses throughout. They are not scan flops. The inputs of a
group go to its own tie-low cells, at most eight to each, which is the cells'
fanout limit. Each spare flop therefore has D, CLK and RESET_B low, so it
stays in reset with Q at 0 and its clock never moves. The outputs have no net.

Each link group holds at least twice the cells of the link fix of this
release, so that a fix of that size can later be made in metal alone.
``make link-fix-size`` synthesizes ``nbr_link`` alone at release 1.0.1 and at
the present RTL, and the fix came to 74 cells net, 13 flops and 61 gates. The
link groups therefore hold 26 flops and 124 gates each (the table
``link_cells`` in ``flow/spares.tcl``), and ``make check-spares`` judges both
against a fix of 13 flops and 61 gates (``LINK_FIX`` gives another).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14

   * - Cell
     - Count
     - Area (um2)
     - Share of spares
   * - ``sg13g2_dfrbpq_1``
     - 286
     - 14,010.8
     - 50.0%
   * - ``sg13g2_inv_1``
     - 274
     - 1,491.4
     - 5.3%
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 157 each
     - 1,139.4 each
     - 4.1% each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
     - 141 each
     - 1,279.2 each
     - 4.6% each
   * - ``sg13g2_xor2_1``
     - 133
     - 1,930.5
     - 6.9%
   * - ``sg13g2_mux2_1``
     - 125
     - 2,268.0
     - 8.1%
   * - ``sg13g2_buf_1``
     - 125
     - 907.2
     - 3.2%
   * - All spare cells
     - 1,821
     - 28,003.4
     - 100%
   * - ``sg13g2_tielo`` of the spares
     - 552
     - 4,006.2
     -

The table gives the groups of release 1.2 and 1.3. Release 1.4 has one more
grid group, 120 groups with 1,834 spare cells of 28,203 um2 and 556 tie
cells of 4,035 um2 (run R8, ``make check-spares``). The logic cells of the
chip (the cells of the synthesized netlist as they stand in the routed
layout, with their scan flops, and without buffers and ties) take 1,173,596
um2 in release 1.4, and the spare cells are 2.40% of that, 2.75% with their
tie cells (release 1.2, run S4: 2.58% and 2.95% of 1,085,650 um2). This is above the 1.5 to 2% that the
plan estimated. The 117 grid and unit groups alone come to 2.15%, because a grid of about 150 um over
this standard-cell area holds 109 groups, and the two link groups add 0.4%.
A grid of at least 180 um (11 by 11 steps) would have cut the share to about
2.0%, at 185 um between groups, and the plan's pitch was kept.

Where the groups are
~~~~~~~~~~~~~~~~~~~~

The grid divides the core into the largest whole number of steps of at least
150 um, which is 13 by 13 steps of 156.80 by 157.02 um. A grid group stands
at the middle of each step where its block fits in the placement rows, moved
by at most 22.5 um to fit. The rows are cut around the SRAMs, their halos and
the keep-out, so the 58 steps there get no group, and no spare stands in the
keep-out or the SRAM block. The channel between the SRAM pairs and the north
channel each carry a row of grid groups. A grid group is named after its step,
``spare_cCCrRR``, counted in columns and rows from the south-west corner of
the core.

The units that a fix is most likely to touch each have a group beside them:
both ``nbr_link`` units, the eight ``hist_rmw`` units, the ``readout``, the
``spi_regs`` and the four columns of the cluster unit. Where these units will
lie is not known before placement, so the stage takes the middle of each
unit's cells from the first global placement, which the scan stitching needs
anyway. The cells are then placed again around the fixed spares. Each link
gets its link group as near the middle of its cells as the rows allow, within
a whole grid step, in place of the grid group nearest to it. In the present build the east link's nearest group is the grid group
``spare_c04r03``, 78 um from its middle, and its link group ``spare_east``
stands about 85 um from it. Every other unit whose nearest group is more than half a step
(78.5 um) from its middle gets a group of its own there, named after the
unit. In the present build (release 1.2, run S4) these are the readout and
the histogram units 0 to 6, whose cells lie along the SRAMs' pin edges. The
readout lies among the SRAMs, where no rows are free within half a step, so
its group is searched out to 100 um and stands 94 um from the unit's middle.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18

   * - Unit
     - Nearest group
     - From the unit's middle (um)
     - From its nearest cell (um)
   * - ``u_link_west``
     - ``spare_west``
     - 87.4
     - 28.4
   * - ``u_link_east``
     - ``spare_c04r03``
     - 78.1
     - 64.5
   * - ``u_readout``
     - ``spare_readout``
     - 94.4
     - 31.0
   * - ``u_spi_regs``
     - ``spare_c06r03``
     - 55.6
     - 27.2
   * - ``g_memory[0].u_hist``
     - ``spare_hist0``
     - 14.3
     - 11.2
   * - ``g_memory[1].u_hist``
     - ``spare_hist1``
     - 43.1
     - 8.8
   * - ``g_memory[2].u_hist``
     - ``spare_hist2``
     - 8.5
     - 8.8
   * - ``g_memory[3].u_hist``
     - ``spare_hist3``
     - 43.8
     - 8.8
   * - ``g_memory[4].u_hist``
     - ``spare_hist4``
     - 4.3
     - 11.5
   * - ``g_memory[5].u_hist``
     - ``spare_hist5``
     - 46.0
     - 8.8
   * - ``g_memory[6].u_hist``
     - ``spare_hist6``
     - 18.5
     - 9.5
   * - ``g_memory[7].u_hist``
     - ``spare_c10r12``
     - 18.5
     - 9.5
   * - ``u_cluster.g_col[0]``
     - ``spare_c02r09``
     - 18.1
     - 17.1
   * - ``u_cluster.g_col[1]``
     - ``spare_c03r07``
     - 49.9
     - 14.0
   * - ``u_cluster.g_col[2]``
     - ``spare_c02r06``
     - 69.3
     - 15.4
   * - ``u_cluster.g_col[3]``
     - ``spare_c01r03``
     - 40.1
     - 11.5

Distances are from the middle of the group's block in the routed build, and a
unit's middle is the mean of its placed cells' centres (the SRAMs left out).
The spare check requires a group within 100 um of each unit's middle.

.. image:: images/spare_groups.png
   :width: 70%

The picture shows the core of the routed build: the spare groups in red with
a square around each, the cells of the units above in blue, the other cells in
grey, the SRAMs in dark grey and the keep-out outlined. The larger squares are
the link groups, and each group that serves a unit carries its name.
``make final`` draws it as ``build/skiffwake/final_spares.png``.

Instance names are the group's name, the cell kind and a number
(``spare_c03r02_nand20``, ``spare_west_dfrbpq15``), and each tie net is the
tie cell's name with ``_net`` appended. The stage lists every group, unit and
cell with its place in ``build/skiffwake/spares.txt``.

How the flow keeps them
~~~~~~~~~~~~~~~~~~~~~~~

The spares are placed as FIXED and marked dont_touch, so that global and
detailed placement, repair, resizing, buffer and tie removal and the routed
ECO leave them as they are. ``make check-spares`` (part of ``make checks``)
compares the final DEF with the stage's list and fails unless:

* every listed spare is still there, FIXED, with its master, place and
  orientation, and no other instance is named ``spare_*``,
* no spare output drives a net and every spare input is on a spare tie net
  with one to eight loads,
* every spare flop is a plain flop with its clock on a tie-low cell and no scan
  pin in use,
* no spare lies in the keep-out or in an SRAM with its halo, and
* each unit of the table has a group within 100 um of its middle.

It prints each step as it goes, and it fails when it cannot read its inputs.
With a copy of the final DEF that lacked ``spare_east``, it failed on the
missing cells, the empty group and the east link, whose nearest group was
then 166 um away. With a spare output joined to a signal net it failed on
that output.

How the checks count them
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Spares
   * - Scan stitching
     - Leaves the spare flops out and says so (``Scan chains: 8 stitched,
       ... 262 spare flops left out``). It stops if a spare is a scan flop.
       The chains come out as in release 1.0.1.
   * - ``make flowcheck``
     - The group balance reads the synthesized netlist, which has no spares.
       On the placed DEF the floorplan check counts the spare flops apart
       from the scan flops (``262 spare flops left plain``) and fails if one
       of them is a scan flop.
   * - ``make check-scan``
     - Traces the chains from the pads, reports the spare flops and fails if
       one of them is on a chain or is a scan flop.
   * - ``make equivalence``
     - Pairs the 10,392 registers of the synthesized and placed netlists. The
       262 spare flops stay unpaired, because they drive no compare point.
   * - Sign-off ``structure``, ``crossings``
     - Pass with no entry. The spare outputs have no net, so none counts as a
       constant output, and a tied clock pin cannot switch, so no spare flop
       counts as an unclocked register.
   * - Sign-off ``equiv`` and ``rtl``
     - Compare the outputs, the registers and the SRAM inputs. The spare flops
       reach none of them, so neither check counts them: ``equiv`` proved
       10,392 of the 10,392 registers of the synthesized netlist, and ``rtl``
       proved 10,002 of 10,342 registers, with the rest on the random runs
       (no difference).
   * - Sign-off ``lvs``
     - Extracts the spares from the GDS like any other cell and compares
       them with the database, in which each spare output is a pin without a
       net. The build of this section was not put through LVS, so this is not
       yet shown.
   * - Sign-off timing
     - The tie nets are constant and no spare flop has a clock, so no timed
       path starts or ends at a spare. ``slack``, ``electrical`` and
       ``constrained`` pass with no entry, and each tie net keeps to the
       fanout limit of 8.

A fix in metal
~~~~~~~~~~~~~~

A fix that the spares can carry changes only the wiring, so only the masks of
the metal and via layers are made again. The base layers stay as released,
which are NWell, Activ, GatPoly, the implants, Cont and every shape inside the
cells, including the cells' own Metal1. Release 1.2.1 was made this way from
release 1.2. Its edit moves the reset pins of the six readout port registers
from the datapath reset to the core reset, and it changed Via1 to Via4 and
Metal2 to Metal5 with their fill. Metal1, TopVia1, TopMetal1, TopVia2 and
TopMetal2 stayed equal, so a revision of this size remakes eight masks.
Releases 1.3 and 1.4 changed the base layers again and are built from
``rtl/``, so the revision's targets (``flow/revision.mk``, with ``eco/`` and
``signoff/skiffwake_eco.toml``) are no longer part of the Makefile. They stay
in the tree and run at commit ``c8294c2``, where the steps below were taken.
For a new fix in metal, include ``flow/revision.mk`` again and point its sum
check at the new release's database.

#. Leave ``rtl/``, the testbench, the constraints and the flow scripts as
   released, so that ``make final`` rebuilds the released database. Put the
   RTL and test change as patches in ``eco/``. ``make revision-src`` applies
   them in name order to a copy in ``build/revision/src``, and the revision's
   design description (``eco/design.json``) names that copy.
#. The revision stage (``make revision-final``) first compares the sum of
   the rebuilt ``final.odb`` with that of the release run and stops if they
   differ.
#. ``flow/revision_edit.tcl`` makes the edit on the released DEF by query.
   Where the nearest leaf of the new net has no room for the moved pins
   under the fanout limit of 8, a spare buffer of the nearest group drives
   them, fed from the nearest leaf with a free load. It lists every net
   whose pins change, with its reason, before any routing. Set the sign-off
   goal ``nets_rerouted`` to that count.
#. ``flow/revision_route.tcl`` turns every other net into fixed special
   wiring and routes the listed nets alone, so that the router cannot move a
   neighbour or a clock trunk. ``scripts/def_splice.py`` puts the new
   wiring of the listed nets into the released DEF and stops if a cell or
   any other net's pins differ. Do not use the repair ECO of the flow
   (``flow/eco.tcl``) or an incremental route of the whole design, because
   both move other wires.
#. The flow's last steps then write the database and the GDS, so that the
   seal ring and the metal fill are made as before.
#. ``make revision-compare`` checks that the count of changed nets equals
   the goal, that every other net keeps its wiring exactly, clock nets
   included (``scripts/wiring_compare.py``), and that every base layer of
   the two flattened GDS files is equal (``scripts/gds_base_compare.py``,
   which names the layers that differ). ``make revision-compare-faults``
   shows both checks failing on a moved clock wire and a moved Activ shape.
#. At ``c8294c2``, ``make signoff`` built the release, applied the revision
   and signed it off with ``signoff/skiffwake_eco.toml``, and ``make
   signoff-release-1.2`` signed off the release itself.

The fix for release 1.2.1 used one spare buffer and seven nets. A larger fix
can take a spare group's gates and flops in the same way, one edit script
for each fix.

From release 1.2 the gates of the banks stay as they are in a fix in metal,
because no spare group holds a clock gate. Keep every gate's place, clock,
enable and test enable. A spare flop that joins a bank takes the clock net
of that bank's gate only if it must load exactly when the bank loads. Any
other spare flop takes the clock net of the ungated flops around it, as in
release 1.1, and holds its value through a spare ``MUX2`` where it must. Never connect a spare output to a gate's enable,
because the enable pin is timed against the clock and a longer path there can
cut a clock pulse.

Sign-off's ``frozen`` check proves that the change is in metal alone when you
point it at the released layout, as ``signoff/skiffwake_eco.toml`` does:

.. code-block:: toml

   [frozen]
   start = "build/skiffwake/final.odb"   # release 1.2, rebuilt and checked by its sum
   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

``base_layers`` holds every cell, fill cells too, to its master and place, so
an added buffer, a resized gate or a moved cell fails it. Give the check the
netlist of the fixed RTL as ``files.synth``, so that ``equiv`` and ``rtl``
compare the routed fix with the new design. The check also reports
``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted``. In a change in metal alone the first four are 0.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Pad
     - Frequency
     - Use
   * - ``clk_core``
     - input, north 7
     - 115 MHz
     - Core logic and SRAMs, through four group clock gates. The neighbor
       links and ``view_sync`` are system-synchronous on it.
   * - ``adc_clk``
     - input, west 14
     - 100 MHz
     - Forwarded by the ADC with ``adc_data``, asynchronous to ``clk_core``.
       Each lane crosses into the core through a Gray-pointer FIFO.
   * - ``spi_sclk``
     - input, north 16
     - up to 10 MHz
     - SPI port in mode 0, asynchronous to ``clk_core``.
   * - ``ro_clk``
     - output, north 10
     - 57.5 MHz
     - ``clk_core`` divided by 2, forwarded with ``ro_data`` and ``ro_frame``.
       The data change where ``ro_clk`` falls, so you sample them on its
       rising edge. From release 1.2.1 it stops only under ``rst_n``, so a
       receiver can take its capture clock from it.

The clock tree runs from the ``clk_core`` pad to the four group gates, each near
the centroid of its group, and on to the flops and SRAM clock pins. The
specification (section "Floorplan", Clock tree) limits the insertion delay to
3.5 ns and the skew to 0.6 ns, both measured from the pad, and count the
flops behind the functional gates. From the extracted parasitics of release
1.2 (runs S4 and R5), the insertion delay is 2.183 ns with 0.164 ns of skew
at the slow corner and 0.939 ns with 0.090 ns at the fast corner, and with
the metal fill 2.344 ns with 0.177 ns and 0.990 ns with 0.092 ns (``make
fill-timing``); release 1.1 read 2.200 ns with 0.178 ns at slow (S3).
``make checks``, which runs before the chip is extracted, estimates the wires
from placement and reads more (2.737 ns with 0.324 ns at slow, 1.551 ns with
0.347 ns at fast). All 32 chips of a module must take
``clk_core`` from one source, because each chip samples the link nibbles of
its neighbors and the shared ``view_sync`` on its local ``clk_core``.

In the scan modes ``clk_core`` carries the test clock, and the lane and SPI
domains take their group clocks through muxes, so ``adc_clk`` and
``spi_sclk`` then act as plain inputs (see Test).

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, most register banks take their clock from an integrated
clock gate (``sg13g2_slgcp_1``) below their group gate, which passes the
clock only in cycles in which the bank loads (specification, section Clock
gating). Each gate drives three to five flops of one bank and stands near
them, and a gate whose flops lie far apart has a copy for half of them
(instances ending in ``_clone``). The gates' enables are timed like data at
both corners in every mode, and the insertion delay and skew above count the
flops behind them. Nothing changes at the pins: every output and every
readable register behaves as in release 1.1.

The registers that drive ``ro_data``, ``ro_frame`` and the link transmit
pads, the SRAM clock pins, the stagger counter and the synchronizers stay on
the ungated tree.

Reset and start-up
------------------

``rst_n`` is the only reset pin. It is asynchronous and active low, asserts at
once, and each clock domain (core, lanes, SPI) leaves reset through a reset
synchronizer on the clock of that domain. Keep ``clk_core`` and ``adc_clk``
running across the release. The gate-level checks hold ``rst_n`` low for eight
core cycles.

Bring the chip up as follows:

#. Hold ``test_mode`` and ``scan_en`` low. Both are static and select the
   functional mode.
#. Drive ``rst_n`` low, then release it. The chip clears its eight memories
   (512 core cycles, ``STATUS.clear_busy``), the links send zeros and ignore
   their inputs, and nothing is counted.
#. Read ``ID`` (address 0x00), which returns 0x5C01. SPI writes are ignored
   while ``rst_n`` is low, and ``spi_cs_n`` must stay high for at least 200 ns
   between frames.
#. Find the pixel order of each lane with the ADC test pattern, as given in the
   interface, section "ADC lanes and phase alignment", and write the
   coefficients and thresholds.
#. Start ``view_sync``. Drive it on the same ``clk_core`` edge at every chip of
   the module, with a view period that is a multiple of 64 cycles and at least
   1,100 cycles. The first pulse starts view 0 and sets ``STATUS.aligned``, and
   counting begins once the memories are clear (``STATUS.counting_enabled``).
#. Read ``STATUS`` bits 12 and 13. Each link is aligned 16 cycles into view 0
   when its neighbor is idle or reset with it, and within 92 cycles when the
   neighbor already sends at line rate. An end chip of a row whose link input
   is tied to 0 aligns that side in the same 16 cycles.

Because nothing is counted before the first ``view_sync``, the lane alignment
and the register writes can all be done before it. ``CTRL.adc_reset`` resets
the lanes alone and ``CTRL.dp_reset`` the datapath. Their effects are given in
the interface, section "Resets". After a lane reset you must find the lane
order again. After a datapath reset or ``rst_n`` of one chip, its links
align again on their own, because a chip whose receiver is unaligned asks its
neighbor for idle beats. Boundary results within 64 cycles of such a reset, on
both chips, are not specified (interface, section "Link alignment").

In ``test_mode`` the synchronizers are bypassed, and ``rst_n`` drives all
asynchronous resets directly.

Constraints
-----------

Each mode has one constraint file in ``sdc/`` (``func.sdc``,
``mbist.sdc``, ``shift.sdc``, ``capture.sdc``). The functional budgets are in
``sdc/functional.tcl``, the tester budgets in ``sdc/scan.tcl`` and the margins
and board load in ``sdc/common.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 40 28

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 8.695 ns, ``adc_clk`` 10 ns, ``spi_sclk`` 100 ns,
       ``ro_clk`` generated on its port as ``clk_core`` divided by 2
     - Normal operation
   * - ``mbist``
     - 0
     - 0
     - as ``func``
     - Memory test, with the BIST enables of the eight SRAMs held at 1
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` 20 ns, high from 0 to 6 ns, and ``clk_shift0`` to
       ``clk_shift3`` of 80 ns at the group gate outputs
     - Scan shift
   * - ``capture``
     - 1
     - 0
     - ``clk_core`` 20 ns, high from 0 to 6 ns
     - Scan capture

All four modes share these margins and this board model:

* Clock uncertainty of 0.3 ns for setup and 0.05 ns for hold on all clocks.
* Derates of 0.95 (early) and 1.05 (late) on cell and net delays.
* All inputs driven by ``sg13g2_buf_4``, which stands in for the board driver.
* A load of 10 pF on each output.

Timing is closed at ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` in all modes,
and sign-off also reads ``typ_1p20V_25C``. The 10 pF load is above the Liberty
capacitance limit of the output pads, whose delay tables still reach it, and
sign-off accepts the outputs for that reason.

In ``func`` and ``mbist`` the ports have these budgets. Delays are in ns,
measured from the named clock edge at its pin.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 38

   * - Ports
     - Clock
     - Max
     - Min
     - Exception
   * - ``adc_data[39:0]`` (input)
     - ``adc_clk``
     - 4.5
     - 0.0
     -
   * - ``view_sync`` (input)
     - ``clk_core``
     - 4.0
     - 0.0
     -
   * - ``nbr_w_rx[3:0]``, ``nbr_e_rx[3:0]`` (input)
     - ``clk_core``
     - 14.0
     - 0.0
     - Multicycle, setup 3 and hold 3
   * - ``nbr_w_tx[3:0]``, ``nbr_e_tx[3:0]`` (output)
     - ``clk_core``
     - 22.78
     - 0.0
     - Multicycle, setup 4 and hold 3
   * - ``ro_data[3:0]``, ``ro_frame`` (output)
     - ``ro_clk``
     - 7.0
     - 0.0
     - Hold checked against the preceding ``ro_clk`` edge
   * - ``spi_cs_n``, ``spi_mosi`` (input)
     - ``spi_sclk``
     - 45.0
     - 0.0
     -
   * - ``spi_miso`` (output)
     - ``spi_sclk``
     - 45.0
     - 0.0
     -
   * - ``rst_n`` (input)
     - none
     - 10.0
     -
     - Maximum delay without clock latency, no hold check

The link budgets give the sender 12.0 ns (four core periods less 22.78 ns) from
its ``clk_core`` edge to its transmit pad and expect the nibble at the
pad of the receiver within 14.0 ns of the same edge. That leaves 2.0 ns for the
board trace and the ``clk_core`` skew between neighboring chips.

Paths between ``clk_core`` and ``adc_clk`` and between ``clk_core`` and
``spi_sclk`` are bounded at 8.0 ns without clock latency, in both directions,
and have no hold check. The scan data pins of the eight chain heads are not
timed in these modes, because ``scan_en`` is held at 0 there.

In ``shift`` and ``capture`` the tester drives all inputs other than
``clk_core``, ``test_mode`` and ``scan_en`` (``rst_n``, ``adc_clk`` and
``spi_sclk`` among them) 0 to 5.0 ns after a rising edge of the test clock,
and samples the outputs with 5.0 ns of setup and 0 ns of hold at the next
rising edge. ``test_mode`` and ``scan_en`` are held by case analysis.

Test
----

Scan
~~~~

Every flop is a scan flop except the two of the stagger counter, and the flops
are stitched into eight chains, two for each of four clock groups. Group g
holds lane g, engine g, raw and corrected memory g with their histogram units,
and cluster column g. The units that exist once are spread so that each group
holds a quarter of the flops within 5%. The SRAMs are not in the chains and are
tested by MBIST.

Scan runs with ``test_mode`` and ``scan_en`` high and the test clock on
``clk_core``, at 20 ns (50 MHz) and high for at most 6 ns. While ``scan_en`` is
high, a 2-bit counter on the ungated test clock opens one group gate in each
test cycle. The counter is reset by ``rst_n``, so the first rising edge after
the release pulses group 0, the next group 1, and so on. Each group thus
shifts at 12.5 MHz, and the short high phase keeps the edges of one group at
least 10 ns from those of any other, which leaves 4 ns for pad duty-cycle
distortion and group skew. From the extracted parasitics of release 1.2
(runs S4 and R5) the closest edges of two groups at their flops are 12.786 ns
apart at the slow corner and 13.505 ns at the fast corner, and 12.724 ns and
13.482 ns with the metal fill. The placement estimate of ``make checks``
reads 12.624 ns and 13.275 ns. With ``scan_en`` low all four groups pulse on the
same edge. The counter keeps counting through capture, so the order of the
groups continues after it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 26 14

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Flops
   * - 0
     - 0
     - ``adc_data[0]`` (west)
     - ``nbr_w_tx[0]`` (west)
     - 1260
   * - 1
     - 0
     - ``adc_data[1]`` (west)
     - ``nbr_w_tx[1]`` (west)
     - 1261
   * - 2
     - 1
     - ``adc_data[10]`` (west)
     - ``nbr_w_tx[2]`` (west)
     - 1342
   * - 3
     - 1
     - ``adc_data[11]`` (west)
     - ``nbr_w_tx[3]`` (west)
     - 1343
   * - 4
     - 2
     - ``adc_data[20]`` (south)
     - ``nbr_e_tx[0]`` (east)
     - 1347
   * - 5
     - 2
     - ``adc_data[21]`` (south)
     - ``nbr_e_tx[1]`` (east)
     - 1348
   * - 6
     - 3
     - ``adc_data[30]`` (south)
     - ``nbr_e_tx[2]`` (east)
     - 1242
   * - 7
     - 3
     - ``adc_data[31]`` (south)
     - ``nbr_e_tx[3]`` (east)
     - 1243

The chains are stitched after global placement in order of location, so their
lengths change whenever the placement changes. The lengths above are those of
the present build, 10,386 flops in all. The stitch step prints them for each
build in
``build/skiffwake/orfs/logs/ihp-sg13g2/skiffwake/base/3_1_place_gp_skip_io.log``
(lines ``Scan chain N``), and the scan shift check compares them with the
netlist. Take the lengths for your patterns from the build you hand off.

A chain takes one bit at each pulse of its group, which comes every fourth
test cycle, so present the next bit of chain c after each pulse of group c/2.
The scan shift check runs the test as follows:

#. Set ``test_mode`` and ``scan_en`` high, run the test clock and hold
   ``rst_n`` low for four test cycles, then release it.
#. Load all chains, giving each group as many pulses as the longest chain
   has flops plus a margin of 64.
#. Set ``scan_en`` low for one test cycle, in which all four groups pulse
   once, then set it high again.
#. Unload the chains with the same number of pulses while the next pattern
   is loaded.

Keep ``rst_n`` high through load, capture and unload, because in test mode it
drives the asynchronous resets directly.

The functional clock gates take ``scan_en`` on their test enable, so every
flop shifts while ``scan_en`` is high. In the capture cycle ``scan_en`` is low,
and a flop behind a functional gate takes its data only if the gate's enable,
computed from the loaded state, is high. Otherwise it keeps the bit that was
shifted in. Your test patterns must model the gates as they stand in the
netlist (``sg13g2_slgcp_1``, a latch on the enable and an AND with the clock).
No gate is on a chain, and each gate serves flops of one group only, so the
groups and chains are as in release 1.1. ``make check-scan-groups`` checks
that every scan flop reaches exactly one group gate and that every functional
gate takes ``scan_en``.

Memory BIST
~~~~~~~~~~~

The memory test runs a March C- over all eight SRAMs through their BIST ports.
It runs in the functional mode on ``clk_core``, with ``test_mode`` and
``scan_en`` low, and you control it over SPI:

#. Write ``MBIST_INJECT`` (0x05) with 0x00 for a normal test. A 1 in one of
   its bits flips bit 0 of the words that the w1 elements write to that
   memory (in the bit order of ``MBIST_FAIL``), so you can see the test fail.
#. Write 0x0001 to ``CTRL`` (0x01) to assert the datapath reset, then 0x0101
   to keep it asserted and start the test. A start without the datapath reset
   is ignored and sets ``STATUS.mbist_rejected``.
#. Read ``STATUS`` (0x02) until ``mbist_busy`` (bit 4) is 0. Then
   ``mbist_done`` (bit 5) must be 1 and ``mbist_rejected`` (bit 6) 0.
#. Read ``MBIST_FAIL`` (0x04). Bits 0 to 3 flag raw memories 0 to 3 and bits 4
   to 7 corrected memories 0 to 3. A 0 is a pass.
#. Write 0x0000 to ``CTRL`` to release the datapath reset. The memories are
   cleared and counting resumes.

The MBIST check on the netlist runs one test with ``MBIST_INJECT`` at 0x00 and
expects ``MBIST_FAIL`` at 0x00, then one at 0x24 and expects 0x24 (raw memory 2
and corrected memory 1).

Views
-----

The hand-off views are written into ``build/skiffwake/views/``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``skiffwake.gds``
     - Layout with seal ring and fill, a copy of ``final.gds``
   * - ``skiffwake.lef``
     - Abstract with the pad pins and obstructions
   * - ``skiffwake.v``
     - Netlist without supply pins, a copy of ``final.v``
   * - ``skiffwake.pg.v``
     - Netlist with supply pins and the same instances as ``skiffwake.v``
       (no bond pads, corner and filler pads, fill cells or antenna diodes)
   * - ``lib/skiffwake_<corner>.lib``
     - Timing model of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, made from the parasitics of that corner and the
       ``func`` constraints without the board driver
   * - ``spef/<corner>.spef``
     - Parasitics of each corner
   * - ``sdc/<mode>.sdc``
     - Constraints of ``func``, ``mbist``, ``shift`` and ``capture`` as the
       routed chip reads them, with propagated clocks
   * - ``views_check.rpt``
     - Result of reading back each view

The parasitics come from the newest sign-off run that read the present final
database and extracted all three corners. Without such a run the views extract
the chip with the kit's rules, as sign-off does, and the slow and fast files
carry 1.12 and 0.88 times the nominal capacitance. The second line of
``views_check.rpt`` names the source. The fast model takes the 1.32 V, -55 C
view of the SRAM, because the kit has no -40 C view of the memory.

``make views-compare``, run after ``make views``, times each corner's model
in the wrapper and the flat chip with that corner's parasitics, and compares
the worst setup and hold slack of every port. It fails where a model is more
than 10 ps optimistic or 250 ps pessimistic. ``make signoff`` runs both.

``rst_n`` is bounded on the chip by ``set_max_delay 10.0
-ignore_clock_latency`` with no hold check, because it is released through
reset synchronizers. Each model keeps one setup arc of ``rst_n`` against each
of ``adc_clk``, ``clk_core`` and ``spi_sclk``, and every arc states the delay
from the pin to the latest end of the reset plus the recovery time there,
with no clock latency. If you read the chip's own constraint against a model,
you get the chip's slack (+3.724 ns at slow, +6.084 ns at typical, +7.434 ns
at fast). The arcs are restated this way after the model is written, because
the model writer subtracts the clock latency of the synchronizer flops, which
would make the model up to 1.3 ns optimistic (run V1). The latest end is the
test-mode input of an ADC reset bypass mux, which flat timing counts although
``test_mode`` is held low, so each arc alone is up to 1.6 ns pessimistic
against its own clock. The models also take the sign-off timer's slews behind
the inputs that ``test_mode`` and ``scan_en`` hold, so the SPI and scan-out
paths agree with flat timing. In run V2 every port agreed within 1 ps
optimistic and 0.18 ns pessimistic (``ro_data`` and ``ro_frame``, timed
against the generated ``ro_clk``).

``make views`` does not run the layout flow, so build the final database first:

.. code-block:: sh

   make final        # or make signoff
   make views

All views count as not written while ``final.gds``, ``final.odb``,
``final.v`` or ``6_final.odb`` is missing or older than ``6_final.odb``. The
target writes the views, reads each one back (the GDS, the three timing models
against the abstract, both netlists against ``final.v``, the three parasitics
and the four constraint files, 13 checks in all) and prints
``views_check.rpt``. It fails unless all 13 rows pass. ``VIEWS_JOBS``
(default 3) and ``VIEWS_THREADS`` (default 4) set how many views are made at
once and the threads of each.

Results
-------

The figures below come from the release run R9 of release 1.4.1 at commit
``e2d816a`` (``runs/r9_release.rst``), from ``make ir-results`` on its
database and sign-off folder, and from D9 on its GDS. Run R10 at commit
``7a0b6f5`` built the same netlist, DEF and database, and its sign-off,
``make checks`` and fill timing gave the same figures
(``runs/r10_release.rst``). IR drops are static, at the typical corner, in percent of the 1.2 V
supply, fed at the four core supply pads of each rail. The maps show each
rail at 1.25 times the workload's power. Sign-off gives the pileup workload
60.9 mW at the typical corner, of which 10.8 mW is in the pad cells. The IR
analysis loads only the core grid, with the 50.1 mW of its standard cells and
SRAMs; the pad cells draw through the pad ring's own rails, which it does not
model. Scan shift (57.6 mW in the core) draws more than the workload, so the
shift rows are the 2% case.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 14 12

   * - Check
     - Result
     - Worst location (um)
     - Limit
     - Run
   * - IR drop, pileup workload (50.1 mW), own power, VDD
     - 0.609%
     - cell at (2053, 964)
     - 1.6%
     - R9
   * - IR drop, pileup workload, own power, VSS
     - 0.709%
     - cell at (2052, 968)
     - 1.6%
     - R9
   * - IR drop, pileup workload, 1.25 times, VDD
     - 0.762%
     - as at its own power
     - 2%
     - R9, ``make ir-results``
   * - IR drop, pileup workload, 1.25 times, VSS
     - 0.887%
     - as at its own power
     - 2%
     - R9, ``make ir-results``
   * - IR drop, scan shift (57.6 mW), own power, VDD
     - 0.784%
     - repair buffer at (479, 964), near the core's west edge
     - none
     - R9, ``make checks``
   * - IR drop, scan shift, own power, VSS
     - 0.932%
     - hold buffer at (1106, 499), near the core's south edge
     - none
     - R9, ``make checks``
   * - IR drop, scan shift, 1.25 times, VDD
     - 0.981%
     - as at its own power
     - 2%
     - R9, ``make checks``
   * - IR drop, scan shift, 1.25 times, VSS
     - 1.164%
     - as at its own power
     - 2%
     - R9, ``make checks``
   * - Scan shift simulation, all eight chains
     - pass, chains of 1353, 1353, 1420, 1421, 1425, 1426, 1335 and 1335 flops, the 288 spare flops on none, capture through the functional gates
     - 
     - each chain returns its load after its length, capture changes flops
     - R9, ``make checks``
   * - Scan groups through the functional gates
     - pass, 11,068 of 11,068 scan flops reach exactly one group gate, 9,006 of them through a functional gate; 2,021 of 2,021 functional gates take ``scan_en``
     - 
     - one group gate each
     - R9, ``make checks``
   * - MBIST simulation, final routed netlist
     - pass, ``MBIST_FAIL`` 0x00 clean and 0x24 with 0x24 injected
     - 
     - as written
     - R9, ``make checks``
   * - Four-state reset check, final netlist
     - pass, no output unknown in 2,984 cycles after the release
     - 
     - none unknown
     - R9, ``make checks``
   * - Spare cells
     - pass, 120 groups and 2,390 cells (ties included) as placed, inputs tied, outputs open, none on a chain, a group within 84.6 um of each named unit
     - 
     - within 100 um
     - R9, ``make check-spares``
   * - Routed ECO limit check
     - 19 pins and 25 gates over the antenna ratio in the first round (15 slow drivers, 4 pins over a capacitance limit), 4 pins in the second, none in the third
     - 
     - no pin within 10% of a slew or capacitance limit, no gate above 200
     - R9, ``make eco``
   * - Space beside wide TopMetal2 lines (TM2.bR)
     - 0 markers, 518 TopMetal2 shapes, 109 of them wide
     - 
     - 5 um over a run of more than 50 um
     - R9, ``make check-tm2-wide-space``
   * - Antenna ratio by the LEF's values
     - worst 198 by both measures, 204,411 gate inputs
     - ``u_core.g_column[0].u_lane.pin_data[1]$_DFF_PN0_/D``, Metal4
     - 200 cumulative, 220 summed
     - R9, ``make check-antenna-lef``
   * - Sign-off
     - SIGNOFF PASS with ``--release``, 30 checks passed with frozen against release 1.2 and record among them (lock, rebuilt, levels and faults not applicable)
     - 
     - SIGNOFF PASS
     - R9
   * - DRC with the kit's extra rules
     - 863 rules and density, 0 markers (949 Pad.fR markers inside the kit's pad cells noted and not counted)
     - 
     - clean
     - D9, ``make drc-extra``
   * - Strict antenna deck
     - 31 rules, 0 markers
     - 
     - no ratio over 220
     - R9, ``make check-antenna-strict``
   * - Hand-off views
     - 13 of 13 read-backs passed
     - 
     - all pass
     - R9, ``make views``
   * - Timing models against flat timing, every port at three corners
     - at most 0.001 ns optimistic, 0.231 ns pessimistic
     - 
     - 0.010 optimistic, 0.250 pessimistic
     - R9, ``make views-compare``
   * - Timing with the metal fill, least slack of every mode
     - setup +0.401 ns (func, slow, fill on data nets), hold +0.075 ns (shift, typical, fill on clock nets)
     - 
     - 0
     - R9, ``make fill-timing``

.. image:: images/ir_pileup_vdd.png
   :width: 45%
.. image:: images/ir_pileup_vss.png
   :width: 45%
.. image:: images/ir_shift_vdd.png
   :width: 45%
.. image:: images/ir_shift_vss.png
   :width: 45%

The maps are drawn by ``scripts/ir_map.py`` from ``make ir-results``. Colour
runs from 0 to 24 mV, the 2% limit, with red above it. The cross marks the
worst instance, the outlined boxes are the eight SRAMs and the grey ring is
the pad ring, with the rail's own pads in black.

Running the sign-off
--------------------

``make signoff`` rebuilds the chip from the committed files, builds release
1.2 from its commit as the start of the frozen check, runs the own checks
and the long bench, signs off with eight jobs, and after SIGNOFF PASS writes
the views, compares the timing models with flat timing, times the chip with
its metal fill and runs the strict antenna deck. In run R9, from a clean
checkout on a machine of 15 cores and 47 GB, it took 1 h 38 min, 34 of them
in sign-off and 19 in the antenna deck, with the extra-rules DRC beside it,
and its largest process held 11.5 GiB (R8, for release 1.4, without the
antenna deck: 1 h 08 min).
``make drc-extra`` runs DRC with the kit's extra rules, which the release bars
leave out at this size. On release 1.4.1's layout (run D9, beside R9) it
took 1 h 9 min and 6.2 GiB. On release 1.3's layout (run D6), beside other runs,
it took 60 minutes. On release 1.2's layout (run D4), alone on the
machine, it took 2 h 14 min, most of it in one rule group that runs flat on
one core (127 minutes); its largest process held 5.7 GiB and the machine
peaked at 15.0 GiB in use (D3, on release 1.1's layout: 2 h 8 min). Run each of them alone. Two
full sign-off runs beside the extra-rules DRC and a CI run did not fit in 48
GB, and the machine ended them before their verdicts (runs R1 and C1).

What is open
------------

* 265 inputs that the antenna diode rule names have no diode, for want of
  room in the rows within reach: 63 cell inputs on top-metal nets, which the
  LEF-based measure passes, and 202 memory pins, whose own wire and gates
  only the strict antenna deck reads. Five gates that a measurement of
  release 1.4's GDS outside this repository put at ratios of 227 to 274 read
  171 to 192 by the cumulative measure and 0 markers in the strict deck, so
  that measurement is not repeated here. All five ran on TopMetal1 with
  hops over TopMetal2, as the nets that the diode rule now serves do.
* The kit's DRC deck, run with its recommended rules, reports no TM2.bR
  marker between two wide lines side by side. The own check
  (``make check-tm2-wide-space``) stands in for that rule alone; the other
  recommended rules are not run.

* The sign-off parasitics leave out the metal fill. Its effect is bounded by
  ``make fill-timing`` (see Metal fill), with grounded fill and without a
  crosstalk analysis.
* The process-monitor and temperature-sensor macro is not in this repository.
  Its abstract, its supply connection to the keep-out straps and the routing
  of its signal pins, which the blockage over the box prevents today, must be
  added when it is placed. The keep-out receives no fill.
* The IR drops are static, with ideal supplies at the pads and no package.
  Dynamic drop and current density are not judged.
* The spare cells take 2.40% of the logic cell area, above the 1.5 to 2% that
  the plan estimated (see Spare cells).
