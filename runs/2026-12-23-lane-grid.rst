Lane floorplan: power grid inserted twice
=========================================

The first floorplan of the lane partition, on a stand-in netlist with the
real SRAMs and ports, ran its grid stage for 58 minutes, reached 49 GB and was
stopped. The log showed the grid inserted twice:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: lane
   ...
   [INFO PDN-0001] Inserting grid: lane

The lane's grid script ended with its own ``pdngen``, and the flow calls
``pdngen`` again after sourcing it. The second insertion over the first
grid exhausted memory. The script now only defines the grid. Every later run
has a memory cap.

A second fault followed on the next run. The SRAM macro grid carried its own
M5 straps, which stopped inside the macro halo and joined nothing, while the
lane's straps were cut at the halo. ``check_power_grid`` reported the SRAMs'
VDD and VSS unconnected (PSM-0039, 224 floating M4 pin bars). The macro grid
now only connects M4 to M5, and the lane's M5 straps run over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid stage
     - Peak memory
     - SRAM supplies
   * - before
     - killed after 58 min
     - 49 GB
     - not reached
   * - after
     - under 1 min
     - under 4 GB
     - connected (check_power_grid clean)
