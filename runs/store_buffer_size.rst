Store-buffer size
=================

The requirements accept 24 to 32 store-buffer entries and ask for the setting whose synthesis
comes nearest 30,000 cells. We synthesized the full RTL at both ends, with the slow corner and the
project's synthesis script.

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - cells
     - registers
     - area with macros
   * - 32
     - 55,944
     - 10,018
     - 1,762,917 um2
   * - 24
     - 52,834
     - 9,456
     - 1,707,934 um2

Both are far above 30,000, because the region table (shadow and active copies, 1,920 flops), the
tracker and the store-buffer tags hold most of the registers, and every register without a reset
still takes a flop with a reset pin. The design is built with 24 entries. The bench's bus model
returns each B response 18 edges after the last W transfer, and the store rate stays at 100 %.
The netlist of the final layout, after the tracker's list update was rewritten, has 52,251 cells.
