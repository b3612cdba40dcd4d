Bench workload: bank arbitration
================================

With the RTL first complete, the bench's mixed A/B workload (48 tiles,
measured over tiles 8 to 44) gave:

.. code-block:: text

   FIGURE cycles_per_tile 135.17

against the specification's 136, while all-A and all-B streams gave 128.00.
The bank writer served bank conflicts lower lane first, as the plan then
said. Near a kind change lanes 0 and 1 hold plane rows of the newer tile and
meet lanes 2 and 3, which still finish the older tile, on one bank each
cycle. Lower lane first held the older tile back, and the feed waits for the
older tile's bank buffer to be full, so each kind change cost several
cycles.

The bank writer now serves the plane row of the older tile first. The newer
tile's rows wait in their lane FIFOs, which have room because the feed cannot
start the newer buffer before the older one anyway.

.. list-table::
   :header-rows: 1

   * - Arbitration
     - Workload
     - All A
     - All B
   * - lower lane first
     - 135.17
     - 128.00
     - 128.00
   * - older tile first
     - 128.00
     - 128.00
     - 128.00

The change is row S5 of the review table. The mutant run shows that holding
the priority stuck changes only the conflict order, which the bench does not
fail on while the rate stays within 136.
