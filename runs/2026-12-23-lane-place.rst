Lane placement: outline and the scan enable
===========================================

The first placement of the real lane used a width of 66.1 um, kept for the
north-edge pin plan, and took the height from the 54% utilization target:
66.1 x 202.8 um. The lane came out at 31,666 cells and 9,402 flops against the
plan's 20,000 and 7,500, so the four lanes set a top outline of 337 x 283.5
um, a ratio of 1.19 instead of the specification's 1.5:1. The plan's floorplan
was recomputed from the synthesis (lane 78 x 172 um, die 360 x 240 um) and
the lane placed again at 77.976 x 171.99 um with its SRAM column on the east
edge.

The flow's own report showed a setup miss that sign-off does not have:

.. code-block:: text

   scan_en (input delay 499.95) -> input877 BUFx12 -> ... (fanout 48)
     -> u_staging.g_entry[3].data_q[65]/SE   arrival 889.71  required 793.63
   WNS -96.08 ps  TNS -172,239 ps

The flow leaves ``scan_en`` free so that the scan enable net is buffered and
shift paths get hold repair, which made it time ``scan_en`` into the 9,402 SE
pins at the core period. Sign-off holds ``scan_en`` at 0 in the func mode and
runs shift at 10 ns. The flow now checks ``scan_en`` at the shift period. A
run with ``scan_en`` held at 0 in the flow too met setup by 47 ps but left the
scan enable net unbuffered (9,493 sinks on one net) and was discarded.

.. list-table::
   :header-rows: 1

   * - Run
     - Size (um)
     - Utilization at start / placed
     - Setup WNS, func, SS
     - Hold WNS, FF
   * - first placement
     - 66.096 x 202.77
     - 54.8% / 55.9%
     - +27.6 ps (flow view -96.1 ps on scan_en)
     - +3.18 ps
   * - resized
     - 77.976 x 171.99
     - 54.6% / 55.3%
     - +20.1 ps
     - +3.09 ps

The worst path after the resize is ``rst_n``, at the lane's 55% input
budget, fanning out to every register (+20 ps); the next are the ``rs_data``
outputs, whose registers sit in the north band while their pins are on the
south edge (+50 ps). All figures use ideal clocks and placement parasitics,
with typical-only SRAM views, so they are estimates. Not checked: whether the
extraction units sit between the SRAMs and the south edge as the plan asks
(they landed west of the lowest SRAM), and the shift mode's hold.
