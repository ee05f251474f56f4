Placement timing of the trial netlist
=====================================

These runs took both levels from the first full RTL to placed slow-corner
timing within the target of -50 ps. They ran with the functional constraints
at SS, scan flops, clock gates, 5% derates and 30 ps of setup uncertainty in,
ideal clocks and placement parasitics. Runs 0 to 5 used the RTL as first
committed. Runs B to 10 used a working copy of the slice with its issue
handshake and output stage partly reworked (20,970 cells), so their figures
are not tied to a commit. The figures of record come from the run on the
committed RTL in the run table (Runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice WNS / TNS (ps)
     - Top WNS / TNS (ps)
     - Top global-route overflow
   * - 0
     - First flow
     - -96.0 / -1,778
     - -410.8 / -9,136
     - not recorded
   * - 1
     - Setup repair at placement, SRAMs on the grid
     - +59.0 / 0
     - -195.0 / -4,063
     - 10% of the die, 362% peak
   * - 3
     - Stream crossings as straight M7 wires
     - unchanged
     - -133.0 / -4,489
     - none
   * - 5
     - Short slice-pin nets held as well
     - unchanged
     - -133.0 / -1,864
     - none
   * - 6
     - Reworked slice, runs 1 to 5 together
     - +79.8 / 0
     - -180.9 / -1,614
     - none
   * - 10
     - A buffer on each scan output, top synthesized against the placed
       slice's timing view
     - +58.2 / 0
     - +43.7 / 0
     - none

Causes and fixes
----------------

* In the first slice, ``chk_ready`` reached ``u_sequencer.sequence_next`` through
  about 440 ps of logic behind its 500 ps input budget (-96.0 ps), and
  ``iss_valid`` fanned out to wide enables (-78.4 ps). Setup repair at
  placement cleared both. The RTL is being changed so that both inputs are
  registered at the port, as the plan states.
* At the top, placement pushed repeaters of the 1,820 stream nets that cross
  the other slice row into the 7 to 9 um channels, and global routing ran over
  capacity in 10% of the die. Each crossing output now gets one fixed
  ``BUFx4f`` beside its slice pin and a straight M7 wire over the other row,
  and the overflow went to zero.
* The last flop of three slice chains also drove ``pdl_data`` bits, so the
  slice's timing view gave those outputs up to 498 ps of clock to output and
  the top missed by 181 ps. Each scan output now has a buffer of its own.
* Slice and top macros were moved onto the site, row and track grids after
  the placed-design check refused 7 of 8 slice SRAMs.

Not checked here: hold (fast-corner hold before the clock tree read -10.8 ps
in the slice and -9.7 ps at the top, both on scan and port inputs that the
tree and hold repair handle), IR drop of the finer M8 grid, and routing.
