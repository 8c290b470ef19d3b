B3: frozen outline, parted SRAM pairs, diodes and the RTL comparison
=====================================================================

The chip was rebuilt from synthesis with four changes made after S1: the
floorplan holds the frozen core and die as constants, each back-to-back SRAM
pair stands 1.80 um apart, every memory input and every cell that a memory
output drives gets an antenna diode before global routing, and the delay FIFO
selects its entries by index compare. Layout inputs of commit ``2ae43c4``.

The RTL comparison
------------------

The sign-off ``rtl`` check was first run on the placed layout of the RTL
before the packed-vector change (commit ``585dae4``), in a folder of its own.
It failed exactly as in S1::

  FAIL  rtl   5 of 6 items passed, 601 s
        fail registers: 248 of 10334 registers' next states differ from the RTL:
        u_core.g_column[0].u_engine.delay_row[0], ... and 243 more

``points.txt`` listed the 7-stage ``delay_valid`` and ``delay_row`` lines of
each engine, every register of the baseline restorer behind them, and one
``shape_delay`` bit, as differing, and the matched filter's products and
accumulator as undecided. ``delay_sample``, the 10-bit line beside them, was
not listed. A four-line test module read the way the check reads the RTL shows
why: an ascending unpacked array of single bits, ``logic v [3]``, becomes the
vector ``v[2:0]`` with element 0 in bit 2, while synthesis names element 0
``v[0]``. The check pairs registers by name, so each 1-bit delay line was
compared end to end reversed, and everything fed from its last stage differed.
A multi-bit array gets names of another form and is paired by structure.

The fix is in the RTL's declarations: ``delay_valid``, ``delay_row`` and
``shape_delay`` are packed vectors (commit ``2e36059``), which both readings
index alike. On the routed netlist of this run the check passed::

  PASS  rtl   7 of 7 items passed, 666 s
        note: not a full proof: 340 of 33481 compare points rest on 20000 random
        cycles (u_core.g_column[0].u_engine.u_filter.accumulator[10], ...)

The 340 points are the matched filter's products and accumulator and the
pileup test's product, which the check cannot prove through the restructured
multipliers. The equivalence job of the flow proves them (RTL against the
synthesized netlist with ``golden_x: free``, then the placed netlist register by
register).

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup / hold
     - shift fast setup / hold
   * - Clock tree, after repair
     - +0.090 / +0.199
     - +1.433 / +0.100
     - +2.087 / +0.386
     - +8.969 / +0.100
   * - Global route
     - +0.021 / +0.191
     - +1.369 / +0.100
     - +3.078 / +0.376
     - +9.878 / +0.100
   * - After ECO
     - +0.009 / +0.313
     - +1.359 / +0.115
     - +3.134 / +0.386
     - +9.821 / +0.139
   * - Sign-off timing
     - +0.261 / +0.337
     - +3.354 / +0.107
     - +4.438 / +0.394
     - +10.606 / +0.126

The flow's worst path is an ADC input, which sign-off times with the board's
real load. Sign-off's worst is ``B_DOUT[20]`` of memory 0 into its drain
register, +0.261 ns, short of the +0.3 ns margin kept since B2. The register
stood in the channel above the memory pair, 500 um from its pin on the
memory's south edge, behind a max-capacitance buffer driving 209 fF. Global
placement is not timing driven here, and the drain registers follow the
readout. Run B4 moves every register that takes read data to its pin.

Global routing ended with five gcell edges five tracks over the adjusted
capacity, each with free tracks beside it. Detailed routing and the ECO ended
with no router marker and no antenna violation. Hold buffers take 1.37% of the
cell area. Of the 2,976 diodes, 415 were legalized more than 30 um from where
they were asked for, up to 90 um.

Not checked on this run: DRC, LVS, power and IR, which wait for the run with
the mended fill.
