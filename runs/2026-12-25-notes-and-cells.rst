Sign-off notes and cell counts
==============================

Both levels signed off in whole runs, signoff-slice-1 (7c307ef) and
signoff-top-2 (d456ace). Several checks passed on a part of the design, on
an estimate or with a stated limit. The sign-off command gives these as
notes in each run's ``report.json``. The excerpts in ``eca_slice-signoff.txt``
and ``eca_top-signoff.txt`` hold only the check lines, the figures and the
verdict, so they carry no note of their own. Their ``N/A`` lines repeat the
notes of the checks that did not apply.

Notes by check
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Left out or estimated
     - Why
   * - slack
     - Every path through ``fakeram_256x64`` is an estimate. At the top the
       slices are timed by their Liberty views, not on their own cells.
     - The SRAM has a typical-only timing view, which the SDC derates by 10%
       at every corner. The flat timing check covers the slices' cells.
   * - corners
     - The slow and fast corners share one set of RC rules, so the wire
       capacitance is the same at SS and FF (34.14 pF in the slice,
       74.61 pF in the top).
     - The kit has one set of extraction rules.
   * - electrical
     - Fanout is not limited.
     - Neither Liberty nor the SDC sets a fanout limit.
   * - power
     - Glitch power is left out. SRAM power is only what its Liberty and the
       configured power per macro give. At the top each slice counts with
       the 71.68 mW of its own workload run.
     - Activity comes from the workload run without cell delays, and the
       SRAM has no power model of its own.
   * - ir
     - Static drop only, with ideal supplies at the pin shapes (19 M6 shapes
       a rail in the slice, 61 M9 shapes in the top). It rests on the power
       above, so it is an estimate.
     - The check is static, so dynamic drop is not judged.
   * - drc
     - The deck ran on 36 of the slice's 154 windows and 177 of the top's
       884. 14,781 and 64,482 markers in 10 and 13 rules that stock blocks
       also break were not judged. The SRAM is a black box of LEF pins.
     - Windows are sampled (``--seed`` draws others). The kit has no SRAM
       layout.
   * - lvs
     - No device was extracted. Metal and vias were traced to the cells'
       pins, the SRAM's LEF pins and, at the top, the slices' pins, and the
       slices were not checked inside.
     - ASAP7 has no LVS deck. The slice has its own run.
   * - antenna
     - Not checked.
     - The kit has no antenna rules.
   * - routing
     - Nets with a non-default rule were held to the LEF's spacing, not to
       the rule's.
     - The note gives no reason.
   * - equiv and rtl
     - Compared with ``scan_en`` at 0 only, and without the ``scan_out``
       outputs (24 in the slice, 114 at the top). In the rtl check, 68 of
       15,639 compare points of the slice (the CRC state of
       ``u_aligner.u_crc``) and 5 of 23,224 of the top
       (``u_tracker.entries_in_use``) rest on 20,000 random cycles.
     - Scan is covered by the project's scan shift simulation. The random
       cycles stand where the proof did not close.
   * - crossings
     - Shift mode was not searched. Inputs that the SDC times against a
       clock count as synchronous. The raw ``rst_n`` entries (one in the
       slice, two at the top) stand with a reason and were not verified.
       Gray coding, pulse widths and data stability are left to the bench.
     - Shift mode only shifts the chains, and the check reads structure
       only.
   * - bench
     - The slice ran inside the top's testbench (``eca_tb.dut.u_slice0`` to
       ``u_slice3``), not on its own ports.
     - The testbench is written at the top.
   * - coverage
     - 10 points in constant functions, or in code that constants switch
       off, are not counted, at each level.
     - Constants fix them.
   * - mutants
     - One mutant survived the slice's draw
       (``eca_sector_aligner.sv`` line 137, ``first_beat`` inverted), and
       the draw passed.
     - It only stretches the chunk period within the allowed 264 cycles
       (run table, Surviving mutants).
   * - size
     - Counts synthesized cells less buffers and ties (20,988 and 18,826)
       against the planned figure of the limits files (54,000 and 30,000).
       The top leaves out the slices' cells.
     - The check reads the synthesized netlist, so it is not the
       specification's placed count, which is worked out below.
   * - structure
     - 36 unread inputs of the top are listed as allowed.
     - The top's sign-off configuration lists them with a reason (AHB
       burst, protection and upper write data bits that the register block
       never reads).
   * - record
     - The 15 figures were written to ``runs/signoff.csv`` and not compared.
     - These runs made the record.
   * - frozen, rebuilt, levels (slice), goals (slice), faults
     - Not applicable.
     - Nothing is frozen or rebuilt, the slice holds no hardened block and
       sets no goal, and no fault is listed.

Cells
-----

The specification's 123,000 counts placed cells. Sign-off's
``placed_cells`` counts every instance of the final DEF except the SRAMs,
the slices, taps, decaps and fillers, and we counted the same from the DEFs
that the two runs read (``build/pnr/<level>/14_final.def``). The synthesized
counts are those of ``build/synth/<level>/counts.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed (sign-off's count)
     - Taps
     - Decaps
     - Fillers
   * - ``eca_slice``
     - 21,013
     - 25,809
     - 1,068
     - 12,032
     - 13,087
   * - ``eca_top``
     - 18,845
     - 28,774
     - 4,836
     - 57,220
     - 17,979
   * - Hierarchy (four slices and the top)
     - 102,897
     - 132,010
     - 9,108
     - 105,348
     - 70,327

We sorted each level's placed cells by their names, as the flow makes them.
A cell whose name is in the synthesized netlist is synthesis logic, and
every other cell was classed by the prefix of its name and checked against
its master.

.. list-table::
   :header-rows: 1

   * - Class
     - Named
     - Top
     - Slice
   * - Logic kept from synthesis
     - as in the synthesized netlist
     - 18,784
     - 20,638
   * - Logic added by the flow
     - ``remap*`` from the repairs, and tie cells under ``u_defer_queue``
     - 92
     - 201
   * - Crossing buffers (BUFx4f, and BUFx12f SLVT on the four south readies)
     - ``cross*``, fixed at the pin stage
     - 1,820
     - 0
   * - Port buffers
     - ``input*``, ``output*``, ``scan_out*``
     - 2,583
     - 1,065
   * - Clock tree
     - ``clkbuf_*``, ``clock_trunk_*``, ``clock_delay*``,
       ``sram_clock_buffer_*``
     - 555
     - 204
   * - Hold buffers
     - ``hold*``
     - 2,425
     - 2,074
   * - Setup, slew and wire-length repair buffers
     - ``rebuffer*``, ``load_slew*``, ``max_length*``
     - 2,515
     - 1,627
   * - Placed, as sign-off counts
     -
     - 28,774
     - 25,809

The repairs removed 61 synthesized cells at the top and 375 in the slice.
Of the crossing buffers, 1,298 stand in the row channel at the pins of
slice outputs (the south slices' chunk and delta outputs, and the north
slices' ``sec_ready`` and ``old_ready``). The other 522 stand in the port
strips, for the north slices' sector and old-chunk inputs and the south
slices' ``chk_ready`` and ``pdl_ready``. Taps are ``TAPCELL_ASAP7_75t_R``.
They are physical cells, like the decaps and fillers, and sign-off does not
count them.

The top's own logic is therefore 18,876 cells, 26% over the estimate of
15,000. Another 9,898 cells come from the layout, and 4,403 of those are
the crossing and port buffers that the floorplan asks for. A slice places
25,809 cells, 4% under the estimate of 27,000, and 4,970 of them come from
the layout. Over the hierarchy, the 132,010 placed cells are 7% over the
specification's 123,000. ``NUM_PARITY`` is 4 in every count.
