Release 1.4: the 1.1 GHz grade
===============================

Release 1.4 closes release 1.3's function at 909 ps in the same outline,
pins, slice places and bench. We timed release 1.3's layouts at the new
period first, then laid both levels out again with the release flow on the
grade's own RTL tree and constraints (``make grade-layouts``), and judged
each run on sign-off's extraction.

Starting point
--------------

``make grade-baseline`` timed release 1.2's slice and release 1.3's top at
909 ps on the parasitics of their sign-off runs. The top fails in six
classes, the slice in one (the plan, section The 1.1 GHz grade, gives the
paths)::

    eca_top    SS  register to register, u_core_regs      32 failing   -64.9
    eca_top    SS  register to register, u_tracker        54 failing   -60.8
    eca_top    SS  top-slice crossing                      8 failing   -57.9
    eca_top    SS  port to register                       38 failing   -40.5
    eca_top    SS  register to register, u_issue_queue0    2 failing   -25.3
    eca_top    SS  register to register, u_defer_queue     1 failing   -18.2
    eca_slice  SS  scan port in func                       1 failing    -0.4
    eca_slice FF worst hold slack 9.3 ps, eca_top FF worst hold slack 9.9 ps

Runs
----

grade-a
  The release flow with the grade's constraints, on ``rtl_1100`` (release
  1.3's sources unchanged). The slice closed at the first try: sign-off
  setup +34.8 ps, hold +2.7 ps, every check but ``record`` passed (no row
  yet). The top closed at +18.4 ps of setup (``--only slack``). Every
  class of the starting table was met by the layout alone. The top had,
  however, been synthesized against release 1.0's slice view: the calling
  make exports ``SLICE_LIB``, and in a working tree the release file
  exists, so the grade's own default never applied. A clean checkout
  without release layouts would have failed there, as the CI clone did.

grade-b
  The grade's slice view named for the top's synthesis. The new netlist
  gave another placement and clock tree, and sign-off found two crossings
  short::

      Startpoint: pdl_ready[1] (input port clocked by clk)
      Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
        0.3822 ^ u_tracker.g_entry[21].u_entry.key[12]$_DFF_P_/CLK
        0.5000    0.8822 v input external delay
        0.0211    0.9087 v cross2729/Y (BUFx12f_ASAP7_75t_SL)
        0.0149    0.9236 v u_slice1/pdl_ready (eca_slice)
                  1.0490 ^ u_slice1/clk (eca_slice)
       -0.1024    0.9166   library setup time
                 -0.0070   slack (VIOLATED)

  The port budgets count from the top's mean register arrival (382 ps),
  and the slices' registers stood 48 ps earlier (clock pin 140 ps, 194 ps
  inside). The clock-tree stage had measured the slices 31.7 ps late on
  global routes and put two delay cells in front of the top's register
  tree. After routing, the trunk was 27 ps faster and the register tree
  26 ps slower than that estimate, so the balance was off by 58 ps. Release
  1.0 shows the same drift, 26 ps with one cell, which its margin at 1.0 ns
  hid. The stream outputs of the slices had +76.5 ps against -7.0 ps on the
  ready inputs, so the tree was early for the inputs and late for the
  outputs at once.

grade-c
  The ECO stage on the routed top weighs the delay cells again on the
  routed wires (``slice_clock_alignment`` in
  ``flow/eca_top/settings_1100.tcl``). It takes the worst stream input into
  a slice and the worst output from one, and removes as many of the
  register tree's delay cells as bring the two closest, since each cell
  moves the port reference by its delay. It found -7.2 and +38.2 ps on the
  flow's extraction and took one of the two 27.2 ps cells out. Ten nets were
  routed again with no router violation, and four cells were resized for
  hold. Sign-off (``--only slack``) gave +14.5 ps of setup and +9.8 ps of
  hold, the worst input into a slice +19.2 ps (``pdl_ready[1]``) and the
  worst output +50.8 ps (``chk_data[105]``). This is the grade's layout,
  signed off in run release-1.4.

Nothing else was changed between the runs. The RTL tree stays release 1.3's
sources, since the layout closed every class without an RTL change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 909 ps
     - Grade
   * - Slice setup, hold (sign-off)
     - -0.4 ps, +9.3 ps
     - +34.8 ps, +2.7 ps
   * - Top setup, hold (sign-off)
     - -64.9 ps, +9.9 ps
     - +14.5 ps, +9.8 ps
   * - Failing setup endpoints, slice and top
     - 1 and 135
     - 0 and 0
   * - SLVT share, slice and top (placed cells)
     - 0.2%, 4.7%
     - 1.2%, 9.2%
   * - Placed cells, slice and top
     - 26,315 and 29,739
     - 26,756 and 31,690

Not done
--------

* The RTL fixes of the plan (registered ready at the top, two-cycle
  in-use count, registered ``stored`` flag, registered completion pop)
  were not needed and were not made.
* The grade slice starts at 53.0% of the placeable area, against 52% and
  the floorplan check's one point. It keeps release 1.0's outline, and its
  synthesis for 909 ps has 0.7% more cell area. Synthesis like release
  1.0's, for area, and at low and high effort gave the same area to 0.01%.
  The item stands in the list of open items.
