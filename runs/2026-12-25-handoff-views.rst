Hand-off views of both levels
=============================

``make handoff`` wrote the views of ``eca_slice`` and ``eca_top`` into
``build/handoff/`` from the final databases (``15_final``), and
``make handoff-check`` read the top's views back. The final DEF of each level
is byte for byte the ``14_final.def`` that the last whole sign-off run read,
and that run gave SIGNOFF PASS at both levels. The two targets took 7
minutes together on 4 threads, and 8 minutes after the functional timing
models and the supply-layer obstructions came in.

What was built
--------------

Each level's folder holds 67 files, listed with their level, corner, mode,
commit, sign-off run and checksum in its ``MANIFEST.csv``.

.. list-table::
   :header-rows: 1

   * - View
     - Files per level
     - Written by
   * - GDS
     - 1 (the top with the slice merged in)
     - copy of the built GDS
   * - LEF abstract
     - 1
     - slice: copy of the abstract that the top used; top: ``flow/top_abstract.tcl``
   * - Timing models, func, SS TT FF
     - 3
     - ``flow/handoff_views.tcl``
   * - Netlists, plain and for LVS
     - 2
     - ``flow/handoff_views.tcl``
   * - SPEF, serving SS TT FF
     - 1
     - ``flow/handoff_timing.tcl``
   * - SDC, func and shift at SS TT FF
     - 6
     - ``flow/handoff_timing.tcl``
   * - Sign-off reports (report, IR drop, timing)
     - 53
     - copies from ``build/signoff/LEVEL/``

The top's abstract leaves every NoC track open, and obstructs M8 and M9
between the supply straps, so that the chip reaches the straps only from
above::

    Top abstract: PASS, 1733 NoC tracks open, 3466 other tracks under 1733 M7 strips, VDD and VSS on M8 M9, 460 M8 gaps under OBS, 123 M9 gaps under OBS

The tool's plain abstract, with one M7 obstruction over the outline, is
refused by the same check (``1733 of 1733 NoC tracks under M7 OBS``, no M8
shape on either supply pin, and 122 M9 obstructions over the supply pins). No written SDC sources a file or calls
``at_mean_arrival``.

Causes and fixes
----------------

The router's own extraction reads 78.7 pF summed over the top's nets where
sign-off's reads 74.6 pF (slice 37.1 against 34.1 pF), so the SPEF is
extracted by OpenROAD from the final DEF with the platform's via
resistances. Both levels' SPEF files are identical to sign-off's but for the
date line.

The port budgets of the project's SDC count from the register nearest the
mean clock arrival, so the written SDC names that register as the reference
pin of every port delay. The router's timer chose other registers than
sign-off did, so the SDC is also written by OpenROAD, one mode and corner a
session.

In shift mode the first SDC still took other reference pins, and the first
read-back read hold at FF as 10.301 ps against sign-off's 9.947 ps. OpenSTA
passes no clock edge through the clock gates while scan enable holds their
test enable at 1, so the registers behind them had no clock. Both the SDC
sessions and the read-back now read the SEQ libraries from copies without
the gate's condition (``flow/gate_conditions.tcl``), as the flat timing
check does. All 12 SDC files then name the same reference pins as the
constraints that sign-off timed.

Read-back against sign-off
--------------------------

A fresh OpenROAD session for each mode and corner read the kit's views, the
slice's hand-off abstract and timing view, and the top's hand-off abstract,
netlist, SPEF, SDC and timing view. The tolerance is 0.1 ps, because the
session reads the same data with the same timer as sign-off, while the
smallest fault seen (the clock gates above) moved hold by 0.35 ps.

.. list-table::
   :header-rows: 1

   * - Slack of ``eca_top``
     - First read-back
     - Read-back
     - Sign-off
   * - Setup, func, SS
     - +30.183 ps
     - +30.183 ps
     - +30.183 ps
   * - Hold, func, FF
     - +9.947 ps
     - +9.947 ps
     - +9.947 ps
   * - Hold, shift, FF
     - +10.301 ps
     - +9.947 ps
     - +9.947 ps

Not checked, or checked weakly
------------------------------

* The top's timing models were checked only for their pin list against the
  netlist, not for their arcs. ``write_timing_model`` warns that it leaves out
  exceptions with ``-through`` or ``-to``, so the clock crossings into the
  synchronizers are timed as single-cycle paths in the model and may look
  too tight at chip level.
* SRAM timing in every model is an estimate from the macro's typical view,
  as the manifest notes on each model.
* The timing models of both levels are functional only (scan enable and
  test mode held at 0 by the constraints). They are therefore not the slice
  views that the top was signed off with, which leave scan enable free, and
  the top's constraints and read-back take those sign-off views for the
  slices instead.
* Neither netlist was run through LVS, and the LVS netlist of the top
  names the slices by their cell, whose netlist is in the slice's folder.
* The GDS files were streamed again after the sign-off run from the same DEF
  files, and their bytes differ from the run's. They were not compared
  layer by layer with the signed-off ones.
* The read-back covers the top only. The slice's views were not read back
  on their own.
