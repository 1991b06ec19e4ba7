Model check across the chip's range
===================================

The model check of release 1.0 compared each Liberty model with the layout's timing
at one table point, 0 ps of input slew and 5 fF of output load. This record covers
its extension to the slews and loads that the chip presents. Every run here uses the
release 1.0 layout (signoff-9) and its four models as built, with the router's timer
at 4 threads, one corner and mode a session.

Cause
-----

An unfinished extension of the check compared five points, with the constraints'
driving cell loaded by each pin alone or with 15 fF more, and outputs at 5 fF or
15 fF. The 15 fF came from neither the constraints nor the integration notes. The
setup arcs of ``in_data[101]`` came out up to 7.9 ps below the layout at every point
with a slew, and the extension allowed 1 / ln 2 - 1 of each input's late wire delay
below the layout at every point, the ideal one included, on a cause that it had not
shown.

Timing ``in_data[101]`` alone at SS, with the clock at 0 ps, shows the cause. Its
wire runs 74 µm from the pin to one buffer and carries 14.4 fF. The late delay of
that wire grows with the slew at the port, from 17.69 ps under a step to 25.51 ps at
266.6 ps, a ratio of 1.442 (1 / ln 2 is 1.443), while its early delay stays at
15.11 ps. The model's setup table equals the layout less that growth at every slew
of the table, and its hold table equals the layout.

.. code-block:: text

   slew (ps)  layout setup rise  late wire  layout less growth  model
   0             -58.10            17.69        -58.10          -58.10
   20            -54.02            18.80        -55.13          -55.14
   80            -42.44            24.26        -49.01          -49.01
   160           -35.57            25.36        -43.24          -43.24
   266.6         -29.01            25.51        -36.83          -36.83

With the resistance of that wire set to 0.001 Ω in a copy of the SPEF, a model
written from it agrees with the layout at every slew (-88.41, -82.31, -71.85 and
-64.13 ps at 0, 20, 80 and 160 ps, layout -88.414, -82.311, -71.846 and -64.128 ps).
``in_data[100]`` behaves the same way, its wire growing from 8.35 ps to 12.05 ps.
The model writer thus keeps each input's own wire at its delay for a step, and the
models are optimistic for setup at slow input edges by the growth of that wire.

Fix
---

The range now comes from the constraints. The chip's own net at a port adds from
nothing up to the constraints' port load of 5 fF, to the driving cell's load at an
input and as the load at an output. The setup allowance is the growth of each input
wire's late delay over its value at 0 ps, measured in the layout port by port at
each point, so it is 0 at the ideal point. A setup difference beyond it and every
other difference must lie within the 2 ps tolerance. The integration notes give the
shortfall and ask the chip to keep 8 ps of setup slack on paths into the block's
inputs, or to time it flat. The new spoiled case,
``tests/cases/models/in_last_setup_row_lowered.tcl``, lowers by 10 ps only the row of
the ``in_last`` setup tables at a 20 ps clock edge. The check fails it at the light
clock points alone, and the check of release 1.0 passes it.

.. code-block:: text

   driving cell BUFx2_ASAP7_75t_R, port load 5 fF, chip load light 0.0 fF, heavy 5 fF, tolerance 2.0 ps
   overall          5920   -7.90 ps  in_data[101] setup fall at light/heavy           -1.40 ps  in_data[100] setup rise at light/heavy
   light/heavy  19.7 to 23.5 ps    34.9 to 179.1 ps   5 fF      -7.90 ps  in_data[101] setup fall             7.67 ps  in_data[101] rise
   PASS /work/main/build/flow/views/trq_func_ss.lib matches the layout within 2.0 ps
   FAIL input_stream: in_last setup rise from in_clk at clock light, data light, model -50.80 ps, layout -42.07 ps, difference -8.73 ps, allowed -2.45 to 2.00 ps
   tests/cases/models/in_last_setup_row_lowered.tcl: the model check failed as it must

.. list-table:: Largest difference by model and point, with the setup allowance of the point
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Point
     - ``trq_func_ss``
     - ``trq_func_ff``
     - ``trq_shift_ss``
     - ``trq_shift_ff``
   * - ideal/ideal
     - 0.86 ps, ``out_data[108]`` late, 0 ps
     - 0.49 ps, ``out_data[39]`` late, 0 ps
     - 0.86 ps, 0 ps
     - 0.49 ps, 0 ps
   * - light/light
     - -7.87 ps, ``in_data[101]`` setup, 7.43 ps
     - -5.42 ps, ``in_data[14]`` setup, 5.43 ps
     - -7.87 ps, 7.43 ps
     - -5.42 ps, 5.43 ps
   * - light/heavy
     - -7.90 ps, ``in_data[101]`` setup, 7.67 ps
     - -6.24 ps, ``in_data[14]`` setup, 6.24 ps
     - -7.90 ps, 7.67 ps
     - -6.24 ps, 6.24 ps
   * - heavy/light
     - -7.87 ps, ``in_data[101]`` setup, 7.43 ps
     - -5.42 ps, ``in_data[14]`` setup, 5.43 ps
     - -7.87 ps, 7.43 ps
     - -5.42 ps, 5.43 ps
   * - heavy/heavy
     - -7.89 ps, ``in_data[101]`` setup, 7.67 ps
     - -6.23 ps, ``in_data[14]`` setup, 6.24 ps
     - -7.89 ps, 7.67 ps
     - -6.23 ps, 6.24 ps

Beyond the allowance the largest differences are -1.40 ps at SS and -0.59 ps at FF
(``in_data[100]`` setup), from linear interpolation between the table's slews of
80 ps and 160 ps. At 120 ps the layout less the growth gives 59.69 ps and the table
58.60 ps. Hold differs by up to 1.25 ps and early clock-to-output by up to 0.71 ps,
both between table points at SS.

Late clock-to-output
--------------------

The late clock-to-output arcs lie above the layout by up to 0.90 ps at SS, and about
0.8 ps of that stays at the tables' own load points. Sessions that wrote a model and
timed the layout together, at 0 ps clock slew and derates at 1.0, located it without
finding its term. ``out_data[108]`` at SS, late rise, before the derate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Session
     - Model less layout
     - Early arcs
   * - as built, at 0.7478 fF and at 5.76 fF (both table loads)
     - 0.82 ps, 0.82 ps
     - 0.00 ps
   * - resistance of the port net set to 0.001 Ω
     - 0.79 ps
     - 0.00 ps
   * - ground capacitance of the port net ten times larger
     - 0.74 ps
     - 0.00 ps
   * - every wire delay from the register's clock pin to the port fixed by assignment
     - 0.82 ps
     - 0.00 ps
   * - every cell delay from the register's clock pin to the port fixed
     - 0.34 ps
     - -0.09 ps
   * - every cell and wire delay of the clock path fixed
     - 0.36 ps
     - 0.00 ps
   * - every delay of the whole path fixed (model 372.34 ps, layout 372.00 ps)
     - 0.34 ps
     - 0.00 ps

Over all 296 output arcs the late difference is 0.05 ps to 0.87 ps (mean 0.53 ps) as
built, the same with the clock slew of every register fixed at 25 ps, and at most
0.22 ps (mean 0.09 ps) with ideal clocks. The early differences stay within 0.11 ps.
The model's clock tree arcs equal the layout's extremes (latest late 282.40 ps,
earliest early 230.85 ps), and a model written with the constraints' derates is the
same as one written with derates at 1.0. With every delay fixed, the late table still
rises with load at the output buffer's 2.5 ps/fF, so the writer computes its late
arcs apart from the delays of the timing graph. Where its extra term comes from was
not traced.

Not checked
-----------

Slews above the heavy point and loads above 5 fF are not compared, nor are the reset
ports, the clock pins' tree arcs or the held test controls. The shortfall at the
slowest slews that the models accept (up to 7.8 ps at SS and 8.2 ps at FF) is the
bound of the wire's growth, not a compared figure. The late clock-to-output term of
the model writer is located but not explained.
