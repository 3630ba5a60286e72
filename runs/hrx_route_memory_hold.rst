Top-level route and hold into the buffer memories
=================================================

The top ``laurel_hrx`` holds the four routed partitions ``u_corr0`` to
``u_corr3`` as macros, read from their own abstract and one Liberty view per
corner, and eight 512x32 buffer memories. Before global routing an
``sg13g2_antennanp`` is placed beside each partition input and beside each
gate that a partition output drives (787 diodes).

Cause
-----

The first routed top (build ``build/hrx``, commit 427eaf9 with uncommitted
RTL and flow changes) missed hold at one buffer-memory input::

    g_element[6].u_slice.u_ram.u_macro/A_DIN[7] (RM_IHPSG13_1P_512x32_c2_bm_bist)    3.39    3.33   -0.05 (VIOLATED)

The clock tree stage repaired hold with 0.1 ns in hand at the SRAM inputs,
set as extra hold uncertainty on their clock pins. That setting lived only in
the clock tree session, so the global and detailed route stages read the
memories with the registers' margin, and nothing repaired timing after
detailed routing.

Fix
---

The memory hold margin is now a procedure in ``flow/settings.tcl``, applied
whenever a stage after the tree reads the constraints. The detailed route
stage extracts, repairs on the extracted wires where a corner misses, and
only then fills the rows and writes the final views. The run below used
``make BUILD_ROOT=build/alt hrx-gds``, which rebuilt the partition too.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ns)
     - Setup WNS, fast (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow
     - Router violations
   * - margin in the tree stage only
     - 0.307
     - 2.125
     - -0.053
     - -0.016
     - 1 edge
     - 0
   * - margin in every stage, routed repair
     - 0.005
     - 1.990
     - 0.162
     - 0.033
     - 0
     - 0

The setup end at 0.005 ns is ``u_stream_input.word[24]$_DFF_P_/SCD``, a scan
shift path that the layout constraints time at the functional period because
``scan_en`` is left free there. Sign-off holds ``scan_en`` at 0 in the
functional mode and times shift at 40 ns. The next functional end has 0.90 ns.

The pictures ``hrx_placed.png`` and ``hrx_routed.png`` show this second top
after placement and after routing.

Not checked
-----------

No sign-off run was made on the top: its configuration names the default
build folder, and the partition there was under a whole sign-off run at the
time. The global route of the first top ended with one overflowing gcell
edge and the stage does not stop on overflow yet. The antenna diodes at the
partition pins were not checked with the strict copy of the antenna deck.
