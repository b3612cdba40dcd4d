Late revision: ECO scripts on the run-12 database
=================================================

The revision's scripts (``eco/``, ``mk/eco.mk``) were run on a copy of the
routed top of run 12 (``make top-rev TOP_REV_BASE=...``, two threads,
``REV_REPAIR_SCOPE=ports``). Run 12 is not a closed base (port skew 183 ps,
setup -466 ps), so this run tests the scripts, not the revision.

The 90 ``sb_*`` pins were placed on the east edge at y 47.0 to 55.6 um,
beside the cells that they reach. Repair then changed 315 of the 67,815
standard cells (53 added, 262 resized, 3 moved, 0.46% against the 4%
budget), and wires were removed from 579 nets.

.. list-table::
   :header-rows: 1

   * - Worst setup at SS (ps)
     - Base constraints
     - Revision, after repair
   * - from ``ing_*``
     - -153.6
     - -93.2
   * - to ``ing_*``
     - +9.1
     - +19.6
   * - from ``feed_*`` (``feed_ready``)
     - -157.0
     - -245.2
   * - to ``feed_*``
     - +68.4
     - +68.4
   * - from ``sb_*``
     - -34.9
     - -44.9
   * - to ``sb_*``
     - -11.1
     - -64.0
   * - whole design
     - -466.2
     - -553.7

Hold repair made setup worse on this database, because its skewed tree makes
setup and hold fail on the same port paths, and it stopped with RSZ-3009 in
every round (the script reports it and carries on). The sideband paths got
worse after the pins moved, and the second setup round did not recover them.

The detailed route of the changed nets was stopped by a memory limit of
12 GB set for this run, in its first iteration (11.99 GB at two threads,
12.30 GB at one, after 14 and 28 minutes of pin access). So no revision
database, netlist or GDS exists yet, and ``top-rev-finish``, the revision's
sign-off runs and its hand-off views did not run.

Checks that ran:

- ``make check-eco-changes-bad``: the counter fails on the planted case
  (3,301 cells changed, 4.87%, over the budget, 1 clock cell, 1 clock net,
  1 macro, 90 ``sb_*`` pins off the east edge, 1 other pin), and names each
  fault.
- The counter passes on the revision's database before detailed route (315
  cells, 0.46%) and on the lane, which the revision leaves as it is.
- Sign-off ``frozen`` on the lane revision (7 of 7) and on the top's
  database before detailed route (7 of 7, the same 53, 0, 262 and 3 changes,
  and 90 pin changes allowed for ``sb_*``), and ``sdc`` on the revision's
  constraints (21 of 21), each with ``--only`` and its own folder.

On a routed database the global router routes only nets without wires, so
the fresh global route in ``flow/common/eco.tcl`` (the base's own ECO stage)
does nothing, and its stored guides are what led to RSZ-0074 there.
