Partition detailed route at the SRAM pins
=========================================

The partition's two SRAMs have all their signal pins on the edge that faces
the logic, as 0.26 um Metal2 squares about 0.5 um apart. The floorplan keeps
signal wires off the memories below Metal5 with routing obstructions on
Metal1 to Metal4.

Cause
-----

The first detailed route (commit 680c198 with uncommitted flow changes)
came down to 21 violations and then rose to 483 and stayed there, all of
them on the two pin rows (y = 130 um and y = 1289 um). The obstructions
covered the whole memory, pins included, and the router said so before it
started::

    [WARNING DRT-9934] 528 pins can be entered only through a routing blockage or too near one (first: u_peak.u_ram.u_macro/A_DOUT[0]).

Extraction then refused the layout (``RCX-0577``, 7 faults).

Fix
---

``flow/floorplan.tcl`` now leaves a strip of 1 um open along the pin edge
of each SRAM (the south edge for R0, the north edge for MX), and
``flow/check_floorplan.tcl`` accepts an open strip of up to 1 um there.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route overflow
     - Router violations
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - obstruction over the pins
     - 0
     - 483
     - 1.329 (global route)
     - 0.050 (global route)
   * - 1 um pin strip open
     - 0
     - 0
     - 1.307 (extracted)
     - 0.037 (extracted)

The sign-off checks placement, grid, antenna, electrical, slack, routing and
macros all passed on the second layout (``make corr-signoff-layout``, output
in ``build/signoff_corr_layout``)::

    figures: ... setup_slack_ns=1.3154 hold_slack_ns=0.032074
    SIGNOFF PARTIAL laurel_corr (not signed off): 7 passed

The pictures ``corr_placed.png`` and ``corr_routed.png`` show the partition
of the later run at commit 427eaf9 (with uncommitted RTL and flow changes),
which routed with the same strip and no violations.

Not checked
-----------

The strip was not checked against the kit's DRC deck on the GDS; the whole
sign-off run of the partition covers that.
