Flow extraction against sign-off extraction
===========================================

The layout flow extracts its own parasitics in the final stage
(``15_final.spef``, written by ``read_extracted_parasitics`` in
``flow/corners.tcl``) and times the routed design with them. The sign-off
command extracts the same routed DEF again with OpenRCX and times it in
OpenSTA. On release 1.0 the two disagree by about 11 ps at the worst
register paths of both levels. The record "Worst paths of the signed-off
layouts" (section "Not run or not judged") gives the figures and leaves the
gap open. This study finds where the gap comes from. No flow script,
constraint or RTL was changed.

Cause
-----

Both extractions start from the same inputs and give nearly the same
resistance. They differ in capacitance.

* Rules and corner. Both read the kit's ``rcx_patterns.rules`` (the
  platform copy under ``build/platform/asap7`` is byte for byte the
  installed one) with model 0. Sign-off's SS, TT and FF files are
  identical, so no corner enters either extraction.
* Via resistance. The technology LEF has no cut resistance. Sign-off writes
  17.2, 17.2, 17.2, 11.8, 11.8 and 8.2 ohm into V1 to V6 before it extracts,
  and the flow's database carries the same values.
* Layer resistance. A fit of each net's resistance to its wire length per
  layer gives the same ohms per um in both files on every layer, to 0.1%.
  The fit puts about 0.5 ohm more on each via in sign-off's file, so the
  flow's nets have 1 to 2% less resistance.
* Capacitance. The flow's extraction gives 5.5% more wire capacitance over
  the top and 8.6% more over the slice. Per net the median is 15% more. The
  excess sits on M2 to M5 (M2 about 19%, M3 6 to 11%, M4 and M5 6 to 8%) and
  at the M2 to M3 vias. M6 and M7 agree within 4%. Short nets of a few vias
  on M2 and M3, which make up most of a logic path, mostly come out 15 to
  50% higher.
* Coupling. The flow keeps coupling capacitance on only 30% of the nets and
  grounds the rest, where sign-off keeps it on nearly every net. OpenSTA
  counts every coupling as ground in both timings, so this split moves no
  slack. Only the total per net matters.
* SRAM pins. Nets that end on an SRAM pin differ less than the rest (4.7%
  against 9.4% in the slice), so the macro pins are not a cause.
* Derates and timing. Both timings read the same SDC with the same 5% OCV
  and 10% SRAM derates, and both time the final stage on extracted SPEF, not
  on estimates.

The layout tool's extraction is its own engine, which reads the OpenRCX
rules file but counts the surroundings of a wire in a different way. The
``-context_depth`` option of ``extract_parasitics`` changes its total
capacitance of the top strongly. At 5, which is also the OpenRCX default,
it writes the same file as the flow's.

.. list-table:: Top, total wire capacitance by context depth
   :header-rows: 1

   * - Extraction
     - Total capacitance
   * - Flow, context depth 0
     - 62.05 pF
   * - Flow, context depth 1
     - 74.30 pF
   * - Flow, context depth 2
     - 77.26 pF
   * - Flow, context depth 3
     - 78.08 pF
   * - Flow, context depth 5 (as in ``15_final.spef``)
     - 78.69 pF
   * - Sign-off, OpenRCX defaults
     - 74.61 pF

With a depth of 1 the total matches sign-off within 0.4%, but the median
net is still 5 to 7% above sign-off, and the excess at the M2 to M3 vias
remains. That option closes half of the gap at the top and three quarters
of it in the slice (table below). The rest lies inside the layout tool's
engine and was not traced further. Older versions of that engine, which the
layout tool can still select, gave 77.43 pF and were no better.

Method
------

We parsed both SPEF files of each level net by net and fitted each net's
resistance and capacitance to its wire length per layer and its via count
per cut layer, taken from ``15_final.def``. The fit has a residual of
0.5 ohm on resistance, so the per-layer figures are firm for resistance. For
capacitance they are effective values over the real wiring density, which
are good for comparing the two files but are not layer constants.

The flow's extraction was repeated in the layout tool on ``14_fill.odb``,
which the final stage extracts. The repeat gave the same totals as
``15_final.spef``. The option sweep was run in the same way, with every
file written to a scratch folder.

Each level was then timed in one OpenROAD session, on sign-off's
``layout/final.odb``, with sign-off's SS libraries and its SEQ copies, the
slice's SS view for the top, the level's SDC with ``SIGNOFF_MODE=func``, and
propagated clocks. The session read each SPEF in turn and reported the same
path::

    read_db build/signoff/eca_top/layout/final.odb
    read_sdc constraints/eca_top.sdc
    set_propagated_clock [all_clocks]
    read_spef build/pnr/eca_top/15_final.spef
    report_checks -path_delay max -from $launch/CLK -to $capture/D -fields {cap slew input_pins nets}
    read_spef build/signoff/eca_top/parasitics/SS.spef
    report_checks -path_delay max -from $launch/CLK -to $capture/D -fields {cap slew input_pins nets}

With sign-off's file the session gives exactly sign-off's own slack at the
top (0.030183 ns in ``timing/func/SS/sta.tsv``). The top's sign-off folder
held its extraction and its func SS timing, so no new sign-off run was
made.

Results
-------

.. list-table:: Worst register paths at func SS, one session each
   :header-rows: 1

   * - Path
     - Flow SPEF
     - Sign-off SPEF
     - Flow, context depth 1
   * - Top, ``u_tracker.g_entry[7].u_entry.held`` to ``u_tracker.entries_in_use[4]``
     - +19.30 ps
     - +30.18 ps
     - +24.24 ps
   * - Slice, ``u_sector_intake.input_data[100]`` to ``u_aligner.u_crc.state[8]``
     - +91.69 ps
     - +103.05 ps
     - +100.36 ps

At the top, the data path is 11.19 ps slower with the flow's file, while
the launch clock is 0.51 ps earlier and the required time 0.20 ps earlier.
In the slice, the data path is 9.85 ps slower and the capturing clock
arrives 1.63 ps earlier. Each stage pays a little through its load, for
example::

    flow     1.49   77.73  110.91  687.23 v _26735_/SN (FAx1_ASAP7_75t_R)
    sign-off 1.46   76.61  109.87  683.33 v _26735_/SN (FAx1_ASAP7_75t_R)
    flow     1.85   94.83  120.34 1093.08 v _26745_/SN (FAx1_ASAP7_75t_R)
    sign-off 1.82   93.42  119.18 1084.07 v _26745_/SN (FAx1_ASAP7_75t_R)

.. list-table:: Nets of the top's path, wire only (pin loads not included)
   :header-rows: 1

   * - Driver
     - Wire
     - Vias
     - R flow
     - R sign-off
     - C flow
     - C sign-off
     - Change of C
   * - ``held$_DFFE_PP_/QN``
     - 1.84 um
     - 6
     - 158.9 ohm
     - 162.4 ohm
     - 0.337 fF
     - 0.237 fF
     - +42.5%
   * - ``_19716_/Y``
     - 4.30 um
     - 9
     - 283.6 ohm
     - 288.5 ohm
     - 0.738 fF
     - 0.625 fF
     - +18.2%
   * - ``_19717_/Y``
     - 9.11 um
     - 14
     - 474.0 ohm
     - 482.8 ohm
     - 1.396 fF
     - 1.251 fF
     - +11.5%
   * - ``_26715_/CON``
     - 2.27 um
     - 4
     - 139.2 ohm
     - 141.4 ohm
     - 0.300 fF
     - 0.266 fF
     - +12.6%
   * - ``_26735_/SN``
     - 0.33 um
     - 3
     - 61.4 ohm
     - 62.9 ohm
     - 0.092 fF
     - 0.068 fF
     - +35.7%
   * - ``_26736_/CON``
     - 1.08 um
     - 3
     - 84.9 ohm
     - 86.3 ohm
     - 0.142 fF
     - 0.122 fF
     - +16.3%
   * - ``_26736_/SN``
     - 0.20 um
     - 4
     - 74.4 ohm
     - 76.5 ohm
     - 0.059 fF
     - 0.039 fF
     - +50.3%
   * - ``_26737_/Y``
     - 1.35 um
     - 3
     - 92.3 ohm
     - 93.8 ohm
     - 0.269 fF
     - 0.192 fF
     - +39.7%
   * - ``_26738_/SN``
     - 1.05 um
     - 3
     - 83.7 ohm
     - 85.1 ohm
     - 0.176 fF
     - 0.133 fF
     - +32.0%
   * - ``_26739_/CON``
     - 0.50 um
     - 2
     - 50.0 ohm
     - 50.7 ohm
     - 0.075 fF
     - 0.065 fF
     - +14.5%
   * - ``_26745_/SN``
     - 0.80 um
     - 6
     - 127.4 ohm
     - 130.2 ohm
     - 0.131 fF
     - 0.101 fF
     - +29.4%
   * - ``_26746_/Y``
     - 1.15 um
     - 9
     - 188.5 ohm
     - 193.4 ohm
     - 0.237 fF
     - 0.190 fF
     - +24.7%
   * - ``_26750_/Y``
     - 1.89 um
     - 8
     - 194.5 ohm
     - 199.3 ohm
     - 0.366 fF
     - 0.315 fF
     - +16.3%
   * - ``_26751_/Y``
     - 1.58 um
     - 6
     - 150.6 ohm
     - 153.4 ohm
     - 0.271 fF
     - 0.225 fF
     - +20.5%
   * - ``_26754_/Y``
     - 0.76 um
     - 3
     - 74.9 ohm
     - 76.3 ohm
     - 0.127 fF
     - 0.119 fF
     - +6.9%
   * - Path
     - 28.21 um
     - 83
     - 2,238 ohm
     - 2,283 ohm
     - 4.715 fF
     - 3.948 fF
     - +19.4%

Every net of the top's path lies on M2 and M3 (M4 on ``_19717_`` only). The
slice's CRC path has eleven nets. Its short M2 and M3 nets are 9 to 66%
higher in the flow's file, and the long M4 to M6 net of ``rebuffer1664``
(75 um, 14.4 against 14.9 fF) is 3.6% lower. The path's wire capacitance
therefore differs by only 2.0% in sum, but the data path is still 9.85 ps
slower, because the short nets load the slow full-adder outputs.

.. list-table:: Per layer, from the fit over all nets (ohm/um and fF/um; vias in ohm)
   :header-rows: 1

   * - Layer
     - R flow
     - R sign-off
     - C flow, top
     - C sign-off, top
     - C flow, slice
     - C sign-off, slice
     - Estimate (setRC)
   * - M2
     - 29.7
     - 29.7
     - 0.179
     - 0.151
     - 0.191
     - 0.161
     - 46.2 ohm, 0.185 fF
   * - M3
     - 31.3
     - 31.3
     - 0.117
     - 0.105
     - 0.155
     - 0.146
     - 36.3 ohm, 0.154 fF
   * - M4
     - 18.0
     - 18.0
     - 0.139
     - 0.131
     - 0.169
     - 0.158
     - 20.3 ohm, 0.189 fF
   * - M5
     - 19.0
     - 19.0
     - 0.141
     - 0.130
     - 0.151
     - 0.141
     - 19.3 ohm, 0.172 fF
   * - M6
     - 11.9
     - 11.9
     - 0.142
     - 0.143
     - 0.130
     - 0.134
     - 11.9 ohm, 0.176 fF
   * - M7
     - 12.5
     - 12.5
     - 0.140
     - 0.139
     -
     -
     - 12.5 ohm, 0.147 fF
   * - V1 to V3
     - 17.0 to 17.2
     - 17.6 to 17.8
     -
     -
     -
     -
     - 17.2 ohm
   * - V4 and V5
     - 11.7
     - 12.2
     -
     -
     -
     -
     - 11.8 ohm

The estimate column is the platform's ``setRC.tcl``, which the flow uses
only before detailed routing. Its M2 and M3 resistance is 17 to 56% above
what both extractions find.

.. list-table:: Whole level
   :header-rows: 1

   * - Figure
     - Flow, top
     - Sign-off, top
     - Flow, slice
     - Sign-off, slice
   * - Wire capacitance, sum over nets
     - 78.69 pF
     - 74.61 pF
     - 37.07 pF
     - 34.14 pF
   * - Of it grounded
     - 56.49 pF
     - 45.95 pF
     - 25.21 pF
     - 16.35 pF
   * - Of it coupling
     - 22.20 pF
     - 28.66 pF
     - 11.86 pF
     - 17.79 pF
   * - Nets with coupling
     - 10,123 of 33,611
     - 33,484 of 33,575
     - 7,395 of 26,654
     - 26,485 of 26,654
   * - Resistance, sum over nets
     - 14,091 kohm
     - 14,256 kohm
     - 8,875 kohm
     - 9,018 kohm
   * - Median net C, flow over sign-off
     - 1.147
     -
     - 1.159
     -

Sign-off's extraction log of the top shows its settings::

    [INFO RCX-0436] RC segment generation eca_top (max_merge_res 50.0) ...
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 33676 nets, 281170 rsegs, 281170 caps, 343283 ccs

Recommendation
--------------

The flow should time its final and ECO stages on sign-off's extraction,
that is OpenRCX on the stage's DEF in an OpenROAD session, with the same cut
resistances, the kit's rules and model 0, and read that SPEF back. We
recommend this for these reasons:

* The design is judged by that extraction, and the rules file is written
  for OpenRCX's own context model. The flow's engine reads the same tables
  and finds 15% more capacitance on the median net.
* The flow's figures are pessimistic by about 11 ps on both worst paths.
  That is safe, but the ECO stage decides on them, so repairs can be spent
  on paths that sign-off passes, and the flow's stage reports do not match
  sign-off's.
* ``-context_depth 1`` in the flow's own extraction closes only half of the
  gap at the top. It can serve where a second session costs too much, for
  example inside a repair loop, but not as the final figure.

No extraction here has been checked against a field solver, so this study
does not say which file is nearer to silicon. Only the sign-off extraction
decides.

Not compared
------------

* Hold and the FF corner. Both extractions have one model, so hold moves
  with the same capacitance, but no hold path was timed both ways.
* The shift mode and the flat hierarchy.
* Port paths. The SDC counts port budgets from the clock arrival when it is
  read, and our session read it before the SPEF, unlike sign-off. Its port
  slacks are therefore not sign-off's (the slice's ``scan_in[16]`` path gave
  +95.97 ps against sign-off's +90.7 ps), and port paths were left out.
* What in the layout tool's engine causes the excess that remains at a
  context depth of 1, including the extra capacitance at the M2 to M3 vias.
* The 0.9 ps between the layout tool's own timer (+18.4 ps) and OpenSTA
  (+19.30 ps) on the same flow SPEF.
* Nets that only one file holds (36 at the top). They were left out of the
  net comparison.
