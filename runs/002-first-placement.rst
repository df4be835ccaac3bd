First placement at eight entries
================================

The first placement ran on the eight-entry netlist (81,277 cells) with the
designed floorplan, macro columns, pin order, grid and scan stitching, and
repaired setup after detailed placement. Timing is at SS in the functional
mode with ideal clocks, scan flops, clock gates, 5% OCV, the 10% macro derate
and 28 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - After setup repair
   * - WNS
     - -199.7 ps
     - +56.5 ps
   * - TNS
     - -9,052 ps
     - 0
   * - Failing endpoints
     - 107
     - 0

Before repair every failing path ran from the post engine's active seeds
through the hash to the banks' filter address and test mask, worst in bank 3,
with about 650 ps of buffered wire from the centre of the north band. Repair
upsized and buffered these wires. After repair the latest paths were the
``rsp_ready`` inputs into the output registers and the bank front's range
check.

Earlier tries of this stage placed a stale database of an older netlist,
because the stock flow's synthesis result was marked old and never rebuilt.
The layout make include now removes it whenever a new netlist is copied in,
and only this run's figures are kept.

Open after this run: port slices and bank fronts are not fenced under their
pins and banks, so logic piles up in the middle of the north band while the
channels of banks 0 and 3 stay sparse.
