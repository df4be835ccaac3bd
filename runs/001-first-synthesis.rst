First synthesis and the choice of MISS_ENTRIES
==============================================

The first full-size synthesis ran at the SS corner with RVT and LVT cells,
registers kept and polarity held, on the RTL with eight miss entries a bank.
The same RTL was then synthesized with 6, 10 and 12 entries.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - Cells
     - Registers
     - Synthesis estimate at 943.4 ps
   * - 6
     - 70,767
     - 23,726
     - met, +2 ps
   * - 8
     - 81,272
     - 26,749
     - missed by 3 ps
   * - 10
     - 90,945
     - 29,794
     - missed by 64 ps
   * - 12
     - 99,585
     - 32,818
     - met, +1 ps

Each entry adds about 4,700 cells over the four banks, and the rest of the
block takes about 42,500 cells. Every size is above the planned 50,000, so
six entries, the smallest size that the specification accepts, comes nearest
and is set in the package.

The excess over the plan's budget comes from three places. About 14,300
cells are inverters, because DFFHQN has only an inverted output and every
register keeps its polarity. The return storage and its read multiplexers
take about 4,700 cells a port. The bank is about 1,000 cells above its budget.

With six entries the committed RTL synthesizes to 71,039 cells and 23,726
registers (92.3% RVT, 7.7% LVT, no SLVT), and synthesis estimates the clock
met with 6 ps to spare. The latest path is an L2 request output register.

Not checked in this run: timing with wires, which the placement runs give.
