ECO 1
=====

ECO 1 changes the top's status counts to one report interval each, with a
stop at 65,535, on the routed top of release 1.1. The first runs were made
at commits 78bd267 to e5d4a2a in a build folder seeded with a copy of the
release 1.1 build (commit 07039f5, the same flow), on 4 threads.

The layout stage
----------------

``make eco1-layout`` read ``build/hrx/10_eco.odb``, found the 64 count
registers, their next-state nets and the 21 schedule registers by name, and
added the 113 gates that the specification derives (section ECO 1, Gates of
the ECO). Repair then found 9 fanout violations and inserted 13 buffers: the
four keep nets drive 16 gates each and got two buffers each, and
``cycle[1]``, ``cycle[3]``, ``cycle[5]``, ``cycle[6]`` and ``period[5]`` passed
eight loads with the decode's inputs. The start cells were locked while the
new cells were legalized, and the changed nets were routed incrementally.
The stage took 16 s. From its log::

    eco1: 113 cells of new logic
    eco1: long net eco1_status0_cut, 520 um, edge 0.650 ns
    eco1: long net eco1_status1_cut, 534 um, edge 0.708 ns
    eco1: long net eco1_status0_cut, 531 um, edge 0.177 ns
    eco1: long net eco1_status1_cut, 542 um, edge 0.193 ns
    eco1: cells_added 128
    eco1: nets_changed 149
    eco1: router_violations 0
    eco1: antenna_violations 0

The two cut nets run about 530 um from the decode beside the schedule
registers to the counts, and their AND3 drivers gave edges of 0.65 and
0.71 ns on the extraction, over the 0.5 ns of the long-net rule. Each got a
buf_4 repeater at its driver in a second round, and the edges fell to 0.18
and 0.19 ns. Nothing needed an antenna diode. The counts do not sit at the
west end, as the plan expected: the placer pulled the schedule (x 2,638 to
2,924 um), the sample-set unit (x 2,440 to 3,113 um) and the configuration
decoder's count (x 3,035 to 3,112 um) to the middle of the logic band.

.. list-table:: The ECO against its estimate
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - first run
   * - new logic cells
     - 113
     -
     - 113
   * - fanout buffers
     - 4
     -
     - 13
   * - repeaters of the cut nets
     - 2
     -
     - 2
   * - antenna diodes
     - up to 5
     -
     - 0
   * - cells added
     - 124
     - 140
     - 128
   * - cells removed, resized, moved
     - 0
     - 0 (frozen placement)
     - 0
   * - nets rerouted
     - 277
     - 350
     - 309

The estimate missed the keep nets' fanout and ``cycle[1]``, which feeds both
cycle decodes. The 32 rerouted nets over the 277 new and changed ones are
nets that the detailed router moved beside the new wires.

Sign-off of the ECO
-------------------

The first whole run of ``signoff/laurel_hrx_eco1.toml`` (at e5d4a2a, with
``--record``) read the patched copy, the resynthesized patched netlist and
the ECO layout. Equivalence proved 2,294 registers' next states, the
outputs and the macro inputs equal to the patched synthesis, and the frozen
check passed every keep:

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    figures: cells_added=128 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=309

Setup slack at the slow corner stayed at +0.358 ns and hold at the fast
corner at +0.049 ns, as in release 1.1. The flow's own extraction gave
+0.252 ns against +0.251 ns before the ECO. The bench took 42 s in all on a
loaded machine, over the 40 s that sign-off asks for, and sign-off passed it
with a note. The new run ``counts`` adds 960,931 cycles (about 9 s), most of
it the two reports that a cut needs and the frame before a core reset in a
cut cycle.
