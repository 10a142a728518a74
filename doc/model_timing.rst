.. The part between "generated tables begin" and "generated tables end" is
   written by checks/model_table.py (make model-table) from the timing
   sessions of checks/model_timing.tcl. The text around it is written by
   hand.

Timing models against the block
-------------------------------

``make views`` writes a Liberty model of the block for the functional mode
at the slow, typical and fast corners, and for scan shift at the slow and
fast corners (``dawsonite_vpc_shift_slow.lib`` and
``dawsonite_vpc_shift_fast.lib``). The table below shows how far each model
is from the block itself at its ports, so that you know what the model
hides when you time the chip with it.

For each interface the table gives four figures, once from the model and
once from the final netlist timed with its SPEF:

====================  =========================================================
figure                meaning
====================  =========================================================
setup                 how long before the clock edge at the block's clock pin
                      an input must be stable, the largest of the interface
                      (a negative figure lets it arrive after the edge)
hold                  how long after that edge the input must stay, the largest
                      (a negative figure lets it change before the edge)
longest output        from the clock edge at the pin to the output, the largest
shortest output       the same, the smallest
gap                   the largest difference between model and block in one
                      port's figure, over the four columns
====================  =========================================================

The interfaces are the matrix stream (``mat_*``) and the coefficient stream
(``coef_*``) against clk, the AXI4-Lite slave (``s_axi_*``) against aclk,
and the TAP (``tms``, ``tdi``, ``tdo``) against tck in the functional mode.
In scan shift the TAP and scan ports (``tms``, ``tdi``, ``tdo``,
``scan_en``, ``scan_in``, ``scan_out``) are timed against tck, which then
drives every clock tree through the root muxes. ``tdo`` is launched on the
falling edge of tck, and its output figures count from that edge.

Each side, mode and corner is timed in a session of its own. The model is
read as the one instance of a wrapper with the block's ports. The block is
the final netlist with its SPEF and the mode's SDC as ``make views`` writes
it, so the case analysis and exceptions are the mode's own. The kit's
extraction has one nominal model, so every corner reads the same SPEF. Both
sides have the same clocks with propagated latency, the block's output loads
(20 fF, and 50 fF on the two streams), the block's 5% derates, no clock
uncertainty and no driving cell, and every port is constrained against its
clock with zero input and output delay. A setup figure is the clock period
less the slack, a hold figure the negative hold slack, and an output figure
the data arrival less the launching edge.

.. generated tables begin

Figures from the build of commit 5750c78.

======  ====================  ======  ======  ======  ======  =========  ========  =========  =========  ========
                              setup (ns)      hold (ns)       longest output (ns)  shortest output (ns)
----------------------------  --------------  --------------  -------------------  --------------------  --------
corner  interface             model   block   model   block   model      block     model      block      gap (ps)
======  ====================  ======  ======  ======  ======  =========  ========  =========  =========  ========
slow    ``mat_*``             -0.052  -0.052  1.758   1.758   4.612      4.607     3.899      3.899      5
slow    ``coef_*``            2.093   2.093   1.529   1.529   4.160      4.159     3.000      3.000      4
slow    ``s_axi_*``           0.273   0.273   1.925   1.925   3.538      3.538     2.704      2.704      1
slow    TAP (functional)      1.828   1.828   -0.424  -0.424  1.112      1.111     0.956      0.956      1
typ     ``mat_*``             -0.104  -0.104  1.176   1.176   2.992      2.992     2.490      2.491      1
typ     ``coef_*``            1.304   1.304   1.035   1.035   2.674      2.673     1.935      1.936      2
typ     ``s_axi_*``           0.141   0.141   1.280   1.280   2.294      2.294     1.748      1.748      1
typ     TAP (functional)      1.151   1.151   -0.242  -0.242  0.718      0.719     0.616      0.616      0
fast    ``mat_*``             -0.138  -0.138  0.843   0.843   2.030      2.030     1.707      1.708      0
fast    ``coef_*``            0.820   0.820   0.755   0.755   1.799      1.798     1.322      1.322      1
fast    ``s_axi_*``           0.048   0.047   0.897   0.897   1.568      1.568     1.201      1.201      1
fast    TAP (functional)      0.752   0.752   -0.143  -0.143  0.490      0.491     0.421      0.421      0
slow    TAP and scan (shift)  9.396   9.396   1.865   1.865   6.426      6.422     0.956      0.956      5
fast    TAP and scan (shift)  3.715   3.715   0.860   0.860   2.797      2.796     0.421      0.421      2
======  ====================  ======  ======  ======  ======  =========  ========  =========  =========  ========

No port's figure differs by more than 20 ps between the model and the block.

Every port figure is found on both sides.

.. generated tables end

Reading the figures
~~~~~~~~~~~~~~~~~~~

The models follow the block to within a few picoseconds at every corner and
in both modes. The remaining gaps are on outputs, whose delays the model
takes from tables over the output load, and none reaches 20 ps.

Time the model with propagated clocks and with your own derates set on it,
as the table's model side is timed. The model's setup and hold checks
already hold the block's 5% derates, and its output delays do not, so
without derates at the chip its output figures come out about 5% shorter
than the block's while its setup and hold figures stay as they are. With
ideal clocks the model's clock tree arcs are not counted, and every figure
against clk and aclk moves by about the insertion delay of that clock.

The comparison uses the block's own output loads and ideal input
transitions, so it reads the model's tables at those loads and at their
first input slew only. Resets, the clock pins' own checks (pulse width and
period) and the memory BIST mode, which has no model, are not compared. The
timer leaves out of each model the path exceptions with ``-through`` or
``-to``, and warns that the model may be too tight there. These are the
bounds between tck and clk, the bounds on the reset paths and, in the
functional mode, the false path to ``scan_out``, and the table covers none
of them.
