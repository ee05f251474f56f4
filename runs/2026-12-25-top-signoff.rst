First whole sign-off of the top
===============================

The top was routed by ``make route-top gds-top`` on 14af13e, on the routed
slice that had passed its own sign-off, and run through
``signoff run signoff/eca_top.toml --record``.

First run (14af13e)
-------------------

27 checks passed and two failed::

    FAIL  crossings    5 of 7 items passed
        fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no
        flip-flop ... and 17 more
        fail other/rst_n: hresetn: matches no crossing that an earlier entry
        has not taken
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.083 % (at most 2), 14.6 mV at u_slice1
        fail drop/VSS: 2.2613 % (at most 2), 15.8 mV at u_slice0

* Crossings. The slice's timing views were written with ``test_mode`` free,
  so the reset bypass gave them arcs from ``rst_n`` to the reset-gated valid
  and ready outputs. Through those arcs the top saw its raw reset reach the
  issue and done registers beside each slice. The views now hold
  ``test_mode`` at 0. The raw reset also ends on each slice's ``rst_n`` pin,
  where the slice's own synchronizer takes it and the slice's own sign-off
  checks it, so that crossing has an entry of its own. The shift-mode entry
  for ``hresetn`` matched nothing, because shift mode is not searched, and was
  dropped. With these, crossings passed 8 of 8 on a rebuilt copy (ee429f6).
* IR drop. Each slice counts with the 71.7 mW of its own workload run, and
  the worst drop sat at the south slices' supply stacks. The M9 straps went
  from a 10.8 um to a 5.4 um pitch (d456ace), which doubles the feed points.

Timing, DRC and the rest passed in the first run: setup +35.0 ps and hold
+10.4 ps over both modes and corners, 0 router violations, clock skew and
port skew within their limits, 100% of lines and branches covered, every
drawn mutant caught.

Second run (d456ace)
--------------------

``make layouts`` rebuilt the slice's views and the top, and
``signoff run signoff/eca_top.toml --record`` gave SIGNOFF PASS on all 29
checks that apply, the levels check included (the slice's own run on the
same GDS said PASS). Its report excerpt is ``eca_top-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Limit
   * - Crossings
     - 5 of 7
     - 8 of 8
     -
   * - IR drop VDD
     - 2.08%
     - 1.89%
     - 2.0%
   * - IR drop VSS
     - 2.26%
     - 1.87%
     - 2.0%
   * - Setup slack, all modes and corners
     - +35.0 ps
     - +30.2 ps
     - 0
   * - Hold slack, all modes and corners
     - +10.4 ps
     - +9.9 ps
     - 0
   * - Clock skew at port registers (clk)
     - within limit
     - 8.4 ps
     - 50 ps

The top's 1.89% and the slice's 0.69% add to 2.58%, within the 3% per rail
of the requirements. Power (312 mW at TT on the workload run) counts each
slice with the 71.7 mW of its own run, and the SRAMs only with what their
typical view gives, so power and drop are estimates. As at the slice, the DRC
deck ran on a sample of windows (177 of 884) and LVS traced metal to pins
only.
