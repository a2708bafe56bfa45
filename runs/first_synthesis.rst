First synthesis and the PSN window
==================================

The first synthesis of every level was run with ``make synth-LEVEL`` (Yosys with
``read_slang``, flat, mapped for delay at 1,176 ps with the SS Liberty). The slice
was also synthesized at ``PSN_WINDOW`` 128 and 192 through ``SYNTH_PARAMS``, so
that the window can be chosen from measured counts. Counts are standard cells
without macros, taken from ``synth_stat.rpt``. Areas are Liberty cell areas.

.. list-table::
   :header-rows: 1

   * - Level
     - ``PSN_WINDOW``
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
     - SLVT
   * - ``pds_slice``
     - 256
     - 25,365
     - 3,138
     - 3,922
     - 25
     - 19.8%
   * - ``pds_slice``
     - 192
     - 23,027
     - 2,891
     - 3,730
     - 25
     - 19.6%
   * - ``pds_slice``
     - 128
     - 20,564
     - 2,622
     - 3,537
     - 25
     - 18.2%
   * - ``pds_pathmon``
     -
     - 9,567
     - 1,124
     - 1,270
     - 0
     - 27.8%
   * - ``pds_top``
     -
     - 12,205
     - 1,898
     - 3,714
     - 32
     - 21.7%

The slice grows by about 38 cells for each step of the window, almost all of it
in the M2 bitmap registers and the write-back register. The first revision's
slice is planned at 20,400 cells, which lies just below the smallest accepted
window, so 128 comes nearest (0.8% over). The path monitor is 18% over its
corrected estimate of 8,100 and the top's own logic is on its estimate.

Every flop maps to ``DFFHQNx1`` (``DFFHQx4`` is kept out of mapping), and the
two asynchronous-reset flops of the top are the reset synchronizer. Every clock
gate is the wrapper's ``ICGx1``.

The macro that vanished
-----------------------

The first slice floorplan at window 128 stopped in macro placement::

    Error: floorplan.tcl, 25 expected one macro matching u_bitmap_hi_ram*, found 0

Below a window of 256 the upper bitmap half is written with zeros and never
read, so Yosys removed ``u_bitmap_hi_ram`` as a cell without loads. The plan
keeps both bitmap macros at every window, and the floorplan holds a place for
it. Synthesis now sets ``keep`` on every macro instance. Rerun at window 128, the
slice has all four macros and 20,566 cells.

Later RTL
---------

The RTL changed while the flow was brought up. At the placement runs of this
stage the counts were 20,173 cells for the slice (window 128), 9,570 for the
path monitor and 12,337 for the top.
