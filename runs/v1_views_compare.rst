V1: timing models against flat timing
=====================================

``make views-compare`` (new in ``flow/views.mk``, with
``flow/views_compare.tcl`` and ``scripts/views_compare.py``, committed with
this record) ran on the views that run R2 wrote for the release layout of
commit ``b28e0c9``:

.. code-block:: sh

   make views-compare BUILD_DIR=<the R2 checkout>/build/skiffwake

For each corner it times two designs under ``func``'s constraints without the
board drivers: the board-level wrapper around that corner's timing model (as
the views read-back does), and the flat routed chip with that corner's
parasitics. It lists the worst setup and hold slack of every port other than
the clock ports, 131 slacks at 68 ports, and compares them. A port fails where
the model is more than 10 ps optimistic or more than 250 ps pessimistic. The
two sessions of a corner took under a minute; the whole target 2 minutes.

Result: FAIL at all three corners, on the items below. Everything else agreed
within 10 ps optimistic and 184 ps pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 14 20

   * - Port and check
     - Corner
     - Model (ns)
     - Flat (ns)
     - Difference
     - Finding
   * - ``rst_n`` setup
     - slow
     - +5.016
     - +3.724
     - +1.291
     - model optimistic
   * - ``rst_n`` setup
     - typical
     - +6.899
     - +6.084
     - +0.815
     - model optimistic
   * - ``rst_n`` setup
     - fast
     - +7.945
     - +7.434
     - +0.511
     - model optimistic
   * - ``spi_cs_n`` hold
     - slow
     - +1.756
     - +1.744
     - +0.012
     - model optimistic
   * - ``spi_mosi`` hold
     - slow
     - +2.450
     - +2.438
     - +0.012
     - model optimistic
   * - ``ro_data[3:0]``, ``ro_frame`` setup and hold
     - all
     -
     -
     - -0.08 to -0.18
     - model pessimistic, within bounds

``rst_n`` is constrained by a 10 ns maximum delay that ignores clock latency.
The model states ``rst_n`` as setup arcs against the clocks, so the wrapper
reads that budget differently from the flat chip; the cause was not traced
further. A board that judges ``rst_n`` against the model would see 0.5 to
1.3 ns more margin than the chip has. The chip itself meets the budget with
+3.724 ns at slow. The 12 ps on the SPI hold checks is within the accuracy of
the model's tables, against margins of 1.7 ns or more, and stays listed
because the bound is 10 ps. The readout outputs, timed against the generated
``ro_clk``, are up to 0.18 ns pessimistic in the model.

The check is not part of ``make views`` or ``make signoff``, and the views of
release 1.0 are unchanged. The findings are listed as open in the README and
the integration notes (Views). ``scripts/views_compare.py`` passes a flat
file compared with itself and fails on a cut file.
