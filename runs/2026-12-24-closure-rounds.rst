Closure ECO round on the routed lane
====================================

The lane of record (record 2026-12-24-lane-tree, now in ``build/lane``)
signs off with two misses: setup -0.3 ps at SS on one endpoint
(``in_data[381]`` to ``beat_floor_q[5]``) and a slew of up to 350 ps against
320 ps on the enable pins of 12 clones of ``u_scales.g_set[0].u_high_gate``.
The enable net (``net5097``) is driven by one BUFx24 at (10.2, 118.8) um and
reaches 90 pins, among them the three clones at (68 to 74, 159 to 164) um:
the estimate at global route met the limit, and the routed wire does not.

``make lane-eco`` ran the closure round (``flow/common/eco.tcl``) on that
database at four threads. The round now repairs slew and capacitance first,
on the base's extracted parasitics, with 10% margins. The clock gates stay
out of the frozen set during that step, since a gate held as dont_touch
stops buffering of its enable net (RSZ-3006, seen on the first attempt), and
their masters and places are compared after it; the step changed none.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS (ps)
     - Hold, worst corner (ps)
     - Cells
   * - before (flow's own timing of the base)
     - +0.3
     - +7.9
     - 
   * - slew and capacitance repair
     - 
     - 
     - 5 slew and 2 capacitance misses, 11 buffers on 7 nets
   * - setup and hold repair
     - +10.2
     - +7.9
     - 10 resized (Vt), 275 hold buffers
   * - after the full reroute, extracted
     - -25.5
     - +8.9
     - 286 added, 10 resized in all

Hold repair was asked for a 15 ps margin and stopped at 7.9 ps on a port
path (``scan_in[2]`` to ``g_unit[0].u_extract.out_digits[6]``), which it did
not improve; most of its buffers went in while it tried.

The incremental route stopped about 15 minutes in with DRT-1231 on
``u_scales.g_set[0].high_q[140]$_DFF_P_/D``, a flop that the round did not
touch and that has no new cell beside it (its neighbours are an OA211x2,
decaps and fillers). The round then took the wires off all 36,418 nets and
routed them again from their guides: 64 passes, ending on 141 violations
(41 end-of-line keep-out, 35 rechecks, 32 metal spacing, 20 shorts, 7
end-of-line spacing and 6 cut spacing), spread over the lane, and setup
-25.5 ps after extraction. The round's database is not used: the lane of
record stays the flow's, and ``make signoff`` no longer runs the rounds. The
round also stopped at its end on ``write_sdc`` (STA-0341); it now copies the
base's constraints, which it does not change.

Open: the two misses stand in ``signoff/pending``. The slew miss has its
cause at the lane's repair after global route, whose estimate of that net
met the limit; the next lane build can carry a slew margin there, which
changes the lane's views and so needs the top built again on them.
