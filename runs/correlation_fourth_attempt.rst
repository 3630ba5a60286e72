Correlation, fourth attempt
===========================

Release 1.0 missed the specification's stage-margin figure: 42 endpoints
moved more than 0.3 ns from global route to sign-off, 38 of them gaining. Two
causes were open. The layer table gave every corner one capacitance while
sign-off scales its one extraction by 1.12 (slow) and 0.88 (fast), and the
top's partition crossings ran on ``sg13g2_buf_1`` repeaters with 0.8 to
1.2 ns edges. This attempt worked on both, and on the three fanout-9
outputs that an earlier top had.

Every trial below was judged on the flow's own layouts, built from the
floorplan in about a minute a level, with ``make stage-margins`` timing each
routed level on the flow's extraction scaled to each corner (no sign-off run
of these layouts was made until release 1.1). Counts are endpoints of the
worst 200 per corner and check that moved more than 0.3 ns; means are the
routed slack less the global-route slack of those endpoints.

Capacitance at each corner
--------------------------

The table is fitted against the nominal extraction (the typical corner's
SPEF, ``C_UNIT 1``). On the release 1.0 layouts the one estimate read the
long nets' capacitance 9% to 10% low at the slow corner and 15% to 16% high at
the fast one (``make corner-capacitance``, run by hand on the release build):

.. list-table:: Long nets (over 200 um), estimate against sign-off's extraction
   :header-rows: 1

   * - level
     - corner
     - median, release 1.0
     - in 10%
     - in 20%
   * - ``laurel_corr`` (1,373 nets)
     - slow / typical / fast
     - -9.8% / +1.0% / +14.7%
     - 41.3% / 49.1% / 33.3%
     - 76.4% / 80.4% / 60.2%
   * - ``laurel_hrx`` (2,683 nets)
     - slow / typical / fast
     - -9.2% / +1.7% / +15.6%
     - 35.0% / 43.9% / 33.4%
     - 68.9% / 74.7% / 58.5%

Each estimate now takes its corner's factor (``flow/layer_rc.tcl``,
``flow/settings.tcl``). On the first layouts so built the estimate read
+1.3% (partition) and +1.9% (top) at every corner against the flow's
extraction scaled the same way; release 1.1 gives the figures against
sign-off's.

Setting the layers' capacitance per corner exposed a fault of the router's
global-route estimate: with 1.12 and 0.88 it gave the partition a slow setup
slack of 0.27 ns where 1.12 at both corners gave 1.06 ns and the routed layout
1.04 ns, and it also went wrong with per-corner wires alone (0.43 against
1.14 ns on the release layout). OpenROAD's own estimate followed the slow
factor alone (``tools/README.rst``). Global-route timing therefore reads the
estimate's SPEF back at each corner's ``C_UNIT``, as the routed stages read
their extraction.

.. list-table:: What each change moved (flow's layouts, own timing)
   :header-rows: 1

   * - trial
     - partition, over 0.3 ns
     - top, over 0.3 ns
     - top slow setup mean
     - top fast setup mean
     - kept
   * - release 1.0 (836550e), as its release run judged it
     - 2
     - 28
     - +0.075
     - +0.164
     -
   * - each corner's capacitance, long-net rule at placement and after the tree
     - 0
     - 236 (200 reset pins)
     - +0.277
     - +0.122
     - yes
   * - clock nets at 0.9 of their estimate (one factor)
     -
     - 143
     - +0.211
     - +0.094
     - no
   * - clock nets with the routed extraction (diagnosis only)
     -
     - 33
     - +0.141
     - +0.055
     - no
   * - clock nets fitted per layer, table fitted again
     - 2
     - 351 (180 reset, 145 memory data)
     - +0.304
     - +0.117
     - yes
   * - long nets held to 0.5 ns on the global routes as well
     - 3
     - 75 (64 memory data)
     - +0.208
     - +0.095
     - yes
   * - slew target 0.35 ns
     - 7
     - 153 (120 reset)
     - +0.203
     - +0.084
     - no

The fast corner stopped moving: no fast endpoint moves more than 0.3 ns in
any kept trial, against 14 on release 1.0. The slow corner moved the other
way. With nominal capacitance the estimate had been about as pessimistic as
the missing 12% was optimistic, so the two cancelled. With 1.12 at the slow
corner the pessimism shows, mostly in the top's clock latency. The reset
ports' budget counts from the clock arrival at a reference register and the
reset's maximum delay ignores the capture clock, so a latency read 0.30 ns
long moves every reset pin by that much. Clock trunks run alone on sparse
Metal5 and extract at 0.085 to 0.093 fF/um against the 0.149 fF/um that
signal bundles give the layer. The clock nets are now fitted apart (15% and
12% less capacitance in all than the layers give them), which took the top's
latency error from 0.30 to 0.16 ns.

Long nets with slow edges
-------------------------

The rule of the specification (section Long nets) holds every net over
400 um to a 0.5 ns edge at the slow corner and cuts wires over 1,200 um. It
first ran after placement and after the clock-tree repair. The clock-tree
stage's setup repair resizes for area (3,161 cells down in one top run), and
on the global routes 1,177 long nets of the top again had edges over 0.5 ns,
with the memory data paths of the slices 0.5 to 0.6 ns pessimistic. Running
the rule once more on the global routes, ahead of the repair there, took the
top from 351 to 75 endpoints. A 0.35 ns target added cells and moved more
endpoints (153), because the reset paths sit near the 0.3 ns line and flip
together with small changes of the clock tree. It was not kept.

The rule inserted 228 buffers in each partition and 27 in the top, and each
of the top's 284 partition outputs has a buffer at its pin, so the
partition's outputs drive the 10 fF that their constraints give them. The
top's crossings now run on ``sg13g2_buf_2`` and ``sg13g2_buf_4`` with edges
of 0.3 to 0.5 ns, against 0.8 to 1.35 ns before. On the last trial the
partition had 34,788 placed cells (33,972 at release 1.0) and the top 17,245
(17,020).

Fanout
------

Commit 913d840 was rebuilt to find the top's three outputs at fanout 9.
Each was a net that the clock-tree repair had left at the limit, to which the
global-route stage then added the antenna diodes that it puts beside every
partition input: ``rebuffer5903/X`` and ``rebuffer6018/X`` drove 8 flops
and a diode, ``rebuffer10051/Y`` 5 loads and 4 diodes. A diode's pin counts
as a load, and no later stage repaired fanout alone. ``repair_design`` now
runs after the diodes go in, and the ECO stage repairs fanout like slew and
capacitance. Release 1.0 happened to have no such net.

On sign-off's extraction
------------------------

The release run of 1.1 (``runs/release_1_1.rst``) judged the kept flow on
sign-off's extraction: 232 endpoints moved more than 0.3 ns, all at the
slow corner and all gaining (the top's 122 buffer-memory data pins, 90 reset
pins, 10 register inputs and 4 partition reset pins, and 3 register inputs of
the partition), with the top's slow endpoints gaining 0.267 ns on average
against 0.208 ns on the flow's extraction. None lost more than 0.3 ns and
none moved at the fast corner. The layer RC medians all came within 10%
(-7.7% to +8.1%), and the shares within 20% stayed at 33% to 73%.

Not checked
-----------

The trials were judged on the flow's extraction, not sign-off's; only the
kept flow was judged by sign-off. The layer RC check was run on the trials but its
method is unchanged and it is judged in the release run. The clock nets'
values were fitted on the layouts of one trial and applied to the next, as
the signal values are.
