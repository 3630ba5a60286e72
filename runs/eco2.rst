ECO 2: absent users not counted, from spare cells on Metal1 to Metal4
======================================================================

ECO 2 (specification, sections ECO 2 and Layout of ECO 2) was made with
``make eco2`` on the frozen base of release 1.4 (``runs/base_1_4.rst``) in
this session's build folder, and signed off with ``signoff run
signoff/laurel_hrx_eco2.toml -j 4 --record`` at commit 4ee815d. A fresh
clone of commit 471e594 built the same ECO DEF (SHA-256 b7323056...) from
an empty folder.

Plan and connections
--------------------

``flow/eco2_plan.py`` found the header strobe (``_04135_``), the OR of
``address_page`` and ``address_user`` (``_01476_``), the OR of the kind bits
(``_04128_``) and the reserved-header term, which synthesis kept inverted
(``_04130_``), by their function on random register values, and the drop
pins by their fan-out, which reaches only ``packets_dropped``::

   eco2_plan: reserved header drop at [('_11936_', 'A'), ('_11958_', 'A')], register payload drop at [('_11951_', 'A1')]
   eco2_plan: decoder centre (2428.7, 1154.6) um, spares of spare_21 and spare_15
   eco2_plan: 2299 register inputs compared on 1024 random states, 0 differ

The change used 12 spare cells of clusters ``spare_21`` (the decoder's own
cluster) and ``spare_15`` (about 85 um south of it): 4 NOR2, 3 NAND2, 3
inverters, the MUX2 and one scan flip-flop (``spare_21_flop_0``, now
``address_absent``). It left 13 cells of those two clusters and 22 further
clusters in the top unused (324 of 336 spare cells, 47 of 48 spare
flip-flops). The register's flip-flop keeps its place on its scan chain.

Route
-----

Every net but the 25 changed ones and 58 lower nets that cross a changed
cell was held as special wiring, 298,131 shapes in all. The router routed
the 83 nets on Metal1 to Metal4::

   eco2_hold: 17338 nets held as special wiring (298131 shapes), 163 left to route, of which 25 are changed and 58 freed round the used cells
   eco2_route: 0 router violations on routed nets, 1 among held wiring only
   eco2_finish: 0 wiring faults, 0 antenna violations

The first tries held every other net, freed none, and left three Metal1
spacing violations against the VDD rail at pins of the spares in
``spare_21``, and with Metal1 closed the router found no access to
``spare_21_nand2_1/Y``: the held Metal2 wiring above the spares, which
were unconnected when the base was routed, left no room. Freeing the
lower wiring within 2 um of the changed cells cured both. The one
violation left among held wiring is a notch between converted patches of
``_06289_`` far from the change, which is never written back.

Sign-off
--------

``laurel_hrx_eco2`` gave SIGNOFF PASS with 31 checks. Its equivalence check
proved the ECO's netlist equal to the resynthesized patched RTL, its bench
ran the copy's ten cases on the patched RTL and netlists, and its frozen
check found the ports, pins, pin order, outline, placement, base layers,
clock tree and Via4 to TopMetal2 unchanged::

   PASS  equiv        6 of 6 items passed, 200 s
   PASS  frozen       13 of 13 items passed, 271 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS laurel_hrx_eco2: 31 passed; not applicable: rebuilt, faults, record

``make eco2-layers`` compared the base's GDS with the ECO's layer by layer:
32 of 39 layers and the hierarchy are equal, and only Metal1 to Metal4 and
Via1 to Via3 changed, all in the top cell.

.. list-table::
   :header-rows: 1

   * - figure
     - base of release 1.4
     - ECO 2
   * - setup slack, slow corner
     - +0.327 ns
     - +0.327 ns
   * - hold slack, fast corner
     - +0.039 ns
     - +0.039 ns
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 82 (goal 100)
   * - spare cells used
     - 
     - 12 of 336
   * - workload power, receiver
     - 47.078 mW
     - 47.080 mW
   * - wire length (sign-off)
     - 2,423,600 um
     - 2,428,700 um
   * - registers of the top
     - 2,298
     - 2,299

Not run
-------

The ECO's gate-level run of its new cases is sign-off's ``gatesim``; no
other gate-level simulation of ``absent_users`` was made.
