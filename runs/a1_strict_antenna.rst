A1: antennas across the SRAM edges
==================================

The router's antenna check and the sign-off ``antenna`` check read the SRAM's
abstract, which carries no antenna values, so neither sees the gate area
behind a memory input or the missing diffusion behind a memory output. The
kit's own antenna deck passes most such nets as well, because it counts a
driver that only a higher metal joins. Since run B3 the flow places a diode
in front of every memory input and beside every cell input that a memory
output drives, before global routing (2,464 and 512 diodes).

``make check-antenna-strict`` runs a run-time copy of the kit's deck in which a
net is protected only by a diode of more than 0.16 um2 that it reaches through
the metals checked so far, and lists the markers against the antenna ratio of
220 that may stand. It ran once on the streamed layout of run B4 (layout
inputs of commit ``3266397``), before the seal ring and fill were added, since
fill is floating and does not change which gates and diodes a net reaches.

::

  antenna report: 31 rules checked
  antenna report: PASS, 0 markers, 0 above the limit or without a ratio

The run took 33 minutes on one core and 2.2 GB. The report script was seen to
fail on a made-up report with one marker of ratio 250. The deck was not run on
a layout without the memory diodes, so this run does not show how many nets
the diodes protect.
