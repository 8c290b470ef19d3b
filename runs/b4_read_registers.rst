B4: memory read registers at their pins
=======================================

Run B3 ended short of the setup margin kept since B2 (+0.261 ns against
+0.3 ns at the slow corner): memory 0's drain registers stood in the channel
above the memory pair, 500 um from their pins. B4 moves every register that
takes ``A_DOUT`` or ``B_DOUT``, and any buffer before it, in front of its pin
right after global placement (512 cells), so that timing repair and
legalization start from there. Layout inputs of commit ``3266397``; the GDS
was streamed with the fill of commit ``e37b20c``.

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup / hold
     - shift fast setup / hold
   * - Clock tree, before repair
     - -0.874 / -1.609
     - +1.133 / -0.722
     - +1.843 / -2.074
     - +8.691 / -1.035
   * - Clock tree, after repair
     - +0.097 / +0.168
     - +1.517 / +0.100
     - +2.217 / +0.375
     - +9.086 / +0.101
   * - Global route
     - +0.139 / +0.181
     - +1.376 / +0.101
     - +3.364 / +0.362
     - +9.890 / +0.102
   * - Routed, flow extraction
     - +0.136 / +0.142
     - +1.374 / +0.055
     - +2.869 / +0.324
     - +9.721 / +0.117
   * - After ECO
     - +0.136 / +0.309
     - +1.374 / +0.136
     - +2.864 / +0.397
     - +9.719 / +0.140
   * - Sign-off timing
     - +0.740 / +0.321
     - +3.273 / +0.121
     - +5.706 / +0.394
     - +11.075 / +0.124

The worst setup path at sign-off is now a register-to-register path of the
SPI block (``shape_ratio[0]``), and the memory read paths have left the top
of the list. The flow's own worst path stays an ADC input, which it times with
an estimated pad load.

Global routing ended with five gcell edges five tracks over the adjusted
capacity, each with free tracks beside it. Detailed routing and the ECO ended
with no router marker and no antenna violation. Of the 2,976 memory diodes,
345 were legalized more than 30 um from where they were asked for, up to
81 um. Hold buffers take 1.38% of the cell area (1,367 cells).

``clk_core`` from the pad pin of its pad cell, with the sign-off parasitics
(``make check-edges``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 3.5 ns)
     - Skew of the tree (limit 0.6 ns)
     - Spread with 5% derates
   * - slow
     - 2.710 ns
     - 0.386 ns
     - 0.705 ns
   * - fast
     - 1.577 ns
     - 0.410 ns
     - 0.570 ns

Insertion and skew are larger than in B2 (2.335 and 0.178 ns at slow), within
their limits. The earliest sink is the stagger counter of the test controller,
which sits ahead of the group clock gates. The closest edges of two shift
groups are 12.7 ns apart (limit 10 ns).
