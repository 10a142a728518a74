Dawsonite-VPC grid note
=======================

The block has its own power grid, fed from the chip's TopMetal2 grid at five
taps a rail. This note gives what you need to feed it: the tap positions,
the current of each tap, the static drop over the block and the current
density in its straps and vias. Every figure comes from release 3.1's
closing run (``make signoff`` on a clean clone of commit 5750c78, a new
layout in the frozen outline of 3,208.32 x 2,139.48 um), and the tables say
so. Releases 2.0 to 3.1 keep release 1.1's grid and taps. Release 3.1
draws 40.35 mW over the update pass, 2% more than release 2.0 and about 41%
less than release 1.1, and its taps carry currents in that proportion. The limits are the specification's
(section "Power grid").

Grid
----

The grid of each net has Metal1 followpin rails (0.44 um), horizontal Metal5
straps (3 um, one VDD and one VSS strap in every 30.24 um, each over a rail
of its own net) and vertical TopMetal1 straps (6 um, one of each net in
every 60 um). Each TopMetal1 strap reaches the Metal1 rails through via
stacks of Via1 to Via4 and TopVia1, four cuts a layer, and the Metal5 straps
through TopVia1 arrays. Over the macros the Metal5 straps cross the macros'
Metal4 supply pins and join them with Via4 arrays. The Metal5 straps take
19.8% of the layer. TopMetal1 is widened to 20 um for 120 um at each tap,
and to 14 um within 200 um of the notch's inner corner.

Each rail enters at five TopMetal1 pins of 20 x 20 um, three on the south
edge near W/6, W/2 and 5W/6 and two on the west edge near H/4 and 3H/4.
Each pin sits on the TopMetal1 strap of its own net nearest that position,
so the VDD and VSS pins of a site lie 30 um apart. The table of tap
currents below gives every pin's centre, and the LEF abstract gives its
shape.

Limits
------

Peak power is the sustained update pass. The grid is judged at 1.25 times
that power, and also at 1.25 times the power of the busiest phase (a
group's solve). At that power the drop on each rail must stay within 2% of
the supply (24 mV at the typical 1.2 V), and the current in every strap and
via must stay under 70% of the technology LEF's ``DCCURRENTDENSITY``. The
LEF gives one average value a layer. A routing layer's value is read in mA
per um of width, and a cut layer's value as a current a cut, as the
specification's table does.

============  ===============  ====================
layer         70% of the LEF   unit
============  ===============  ====================
Metal1        0.7              mA/um of width
Metal5        1.4              mA/um of width
TopMetal1     10.5             mA/um of width
Via1 to Via4  0.28             mA a cut
TopVia1       0.98             mA a cut
============  ===============  ====================

Power windows
-------------

The power comes from the testbench's simulation of the final netlist at the
typical corner, over a window of one run:

==============  ===================  ==========================================
window          run                  from and to
==============  ===================  ==========================================
update pass     ``test=workload``    ``update_start_ns`` to ``update_end_ns``
solve           ``test=workload``    ``solve_start_ns`` to ``solve_end_ns``
BIST            ``test=bist``        ``bist_start_ns`` to ``bist_end_ns``
==============  ===================  ==========================================

The update pass is the window of the sign-off configuration. The solve
window is the solve of group 128 in the update pass, the busiest phase, and
the BIST window is the first BIST of the ``test=bist`` run. The sign-off
command solved the static drop of each rail on its own for the update pass
(``make signoff-run``) and the solve (``make signoff-solve``), each fed over
the five TopMetal1 tap pins. The grid check scales each solution to 1.25
times its own window's power. The static solution is linear in the sink
currents, so this scaling is exact for a fixed grid. BIST power was
computed (``make signoff-bist``) but not solved, since it lies below the
update pass's.

Results
-------

.. include:: grid_tables.inc

The sign-off command judged the same solutions at each window's own power,
where its limit of 1.6% is 2% at 1.25 times. In both windows the worst
drop of each rail lies along the notch's west edge, about 700 um north of
its inner corner, where the hub's logic is far from every tap. The west tap at 3H/4 carries the most current, because the northwest
arm's logic is far from the south taps.

The highest share of its limit is at the TopVia1 cuts of the rail via stack
under the south tap at W/2 (34% at 1.25 times the solve's power), and the
next on Metal1 rail pieces (31%). Over the standard
cells each Metal5 strap lies on a rail, and where it crosses a TopMetal1
strap the two are joined by the TopVia1 array of the rail's stack, four
cuts at each crossing. The rails and those cuts, and not the straps, set
how far the power can grow. The solver's via stack
carries one current through Via1 to Via4, so those layers share one row.

The drop maps show the worst drop in each square of about 21 um at 1.25 times the
update pass's power, VDD first, from dark blue (no drop) to red (24 mV),
with grey squares holding no cell pin and black squares at the taps. They
are drawn from release 3.1's closing run.

.. image:: grid_drop_vdd.png
   :alt: VDD drop map at 1.25 times the update pass's power, release 3.1

.. image:: grid_drop_vss.png
   :alt: VSS drop map at 1.25 times the update pass's power, release 3.1

Running the checks
------------------

The sign-off command writes each rail's solution to ``ir/VDD.current.csv``,
``ir/VSS.current.csv`` and the ``.voltage.csv`` files of its out folder. It
judges the drop at the window's own power against 1.6% and leaves current
density to the project. ``checks/grid_check.py`` reads that folder, scales
every current and drop to 1.25 times the power of the window, and judges
every wire piece, every via and each rail's worst drop. It ties each of the
solver's vias to the DEF's cut array that the metal of both its nodes
reaches and reads the cells' own supply pins from the cell LEF. It fails on
any item over its limit, on a rail without five taps, on taps whose total
current differs from the current drawn by more than 2%, on a missing file
and on a line that it cannot read.

==================================  =====================================================
command                             what it does
==================================  =====================================================
``make grid-check``                 judges ``build/signoff/dawsonite_vpc`` at 1.25 times
                                    its own power
``make grid-check GRID_OUT=DIR``    judges another sign-off out folder
``make grid-check-fails``           runs the cases of ``tests/cases/grid``, each of
                                    which must fail for its own reason
``make note-figures NOTE_RUN=DIR``  judges the update pass and the solve of the build
                                    folder DIR and writes this note's tables and drop
                                    maps, and the tables of the integration notes
==================================  =====================================================

Set ``NOTE_RUN_NAME`` to the run's name, which the tables print. The tables
in ``grid_tables.inc`` and the maps are generated. Do not edit them.

Open items
----------

The BIST window was not solved on its own. Its current lies nearer the macro
pairs than the update pass's, and its power is lower. No metal fill
was placed, so the drop and current density do not include fill that the
chip may add over the block.
