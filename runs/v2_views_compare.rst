V2: timing models that agree with flat timing
=============================================

Run V1 found the timing models optimistic at ``rst_n`` (0.5 to 1.3 ns) and
on two SPI hold checks (12 ps at slow). V2 traced both and changed how the
models are written (commits ``833c233`` and ``f1c4d30``). It rebuilt the views
of the release layout of run R2 from that run's sign-off parasitics, in a
copy of its build folder:

.. code-block:: sh

   make views views-compare BUILD_DIR=<copy of the R2 build> SIGNOFF_SPEF_DIR=<R2 parasitics>

Causes
------

``rst_n`` is bounded by ``set_max_delay 10.0 -ignore_clock_latency`` with no
hold check. The model writer states it as setup arcs against ``adc_clk``,
``clk_core`` and ``spi_sclk`` whose values are arrival plus recovery minus the
early clock latency of the capturing flops, so the wrapper gets that latency
back as slack. At every corner and clock the model's excess at the flops
equals that latency within 0.2 ps (1.053, 1.878 and 0.908 ns at slow). The
rest of V1's figure comes from the chip's worst ``rst_n`` end, the test-mode
input of an ADC reset bypass mux (``u_adc_reset.u_bypass``, pin ``A1``), which
flat timing counts although ``test_mode`` is held at 0, and which a Liberty
model cannot hold since no clock captures it (0.238 ns at slow). A model
written with another budget and without ``-ignore_clock_latency`` had the
same arcs, so no constraint change could mend it.

The SPI clock tree passes the test clock mux ``u_test_ctrl.u_spi_mux``, whose
select is ``test_mode``. The open timer gives that held net its full slew
(0.89 ns) and counts the select arc in the mux's output slew (0.083 ns); the
program that writes the models treats the held net as ideal (0.063 ns). The
``spi_sclk`` tree was therefore 12, 6 and 2 ps later in flat timing at slow,
typical and fast. The scan-out muxes on the same net moved the link outputs
by up to 8 ps.

Fix
---

The model session now takes the open timer's slews at the 51 load pins behind
every input that ``test_mode`` or ``scan_en`` holds
(``scripts/model_held_slews.tcl``), and measures arrival plus check time at
every end of ``rst_n`` with no latency. After the model is written,
``scripts/model_async_arcs.py`` restates each ``rst_n`` arc to the latest end,
so that the chip's own budget read against a model gives the chip's slack.
The model as written is kept beside the final one, and the model rule now
removes the old model and its read-back row first.

.. list-table:: Model minus flat slack (ns)
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Port and check
     - Corner
     - Flat
     - V1 model
     - V2 model
     - V2 excess
   * - ``rst_n`` setup
     - slow
     - +3.724
     - +5.016
     - +3.724
     - -0.001
   * - ``rst_n`` setup
     - typical
     - +6.084
     - +6.899
     - +6.084
     - 0.000
   * - ``rst_n`` setup
     - fast
     - +7.434
     - +7.945
     - +7.434
     - 0.000
   * - ``spi_cs_n`` hold
     - slow
     - +1.745
     - +1.757
     - +1.745
     - 0.000
   * - ``spi_mosi`` hold
     - slow
     - +2.438
     - +2.450
     - +2.438
     - 0.000
   * - largest excess of any port
     - slow / typ / fast
     -
     - +1.291 / +0.815 / +0.511
     - +0.0008 / +0.0005 / +0.0002
     -

``make views`` passed 13 of 13 and ``make views-compare`` passed at all three
corners in 210 s from an empty views folder. The flat side of the comparison
was byte for byte as in V1. The readout outputs stay 79 to 184 ps pessimistic
(``ro_data[2]`` at slow), as in V1.

Seen to fail
------------

The old models, rebuilt in the same folder, failed the comparison with V1's
figures. ``model_async_arcs.py`` stopped on each of six bad inputs (figures
without a clock, an already restated model, a missing pin, empty figures, a
clock without an arc, a model without ``rst_n`` arcs). A slews file naming a
missing pin stopped the model session, and ``make views`` then reported
``FAIL, 1 of 13``.

Weaknesses
----------

* Every ``rst_n`` arc carries the latest end, which has no clock, so each arc
  alone is up to 1.60 ns pessimistic against its own clock's flops at slow.
* The list of inputs bounded this way (``MODEL_ASYNC_INPUTS``) is kept by
  hand in ``flow/views.mk``.
* The comparison runs at zero input slew only, so the ``rst_n`` tables away
  from zero and the 51 fixed slews are not compared.
* The held-slew step uses an internal command of the open timer to find the
  held pins.
* The pessimism of ``ro_data`` and ``ro_frame`` was not traced.
* Only the model rule removes its old read-back row first. The other view
  rules can still leave an old pass after a failed rebuild.
