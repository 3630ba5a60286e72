Layer RC of the estimates, fitted on both levels
================================================

Both levels estimate their wires before extraction (placement and global
route) from a table of resistance and capacitance per layer. Until now that
table was the platform's ``setRC.tcl``, which was fitted on other designs. It
gives Metal2 and Metal3 2.5 and 1.5 ohm/um where the LEF gives 0.515 ohm/um,
counts 2 ohm per via cut where sign-off counts 20, and sets nothing for
TopMetal1. The table is now fitted on this design's own routes and is read
from ``flow/layer_rc.tcl``.

The fit and the checks below used the layouts in ``build/corr`` and
``build/hrx`` as rebuilt at 02:52 (commit 8ec3b9a with uncommitted flow
changes), with the typical extraction of the sign-off runs made of exactly
those DEF files (``corr_signoff_fix`` and ``hrx_signoff_fix`` in
``runs.csv``, in ``build/corr_fix_so`` and ``build/hrx_fix_so``). The runs in
``build/signoff`` are of the layout before, whose global routes were already
overwritten, so they could not be used. All inputs were copied to
``build/rcfit`` before the fit.

Cause
-----

Against the sign-off extraction the old table left the partition's wire
delays 20% to 41% low on every layer. The top came out 102% high on Metal2 and
25% high on Metal4, while its Metal3 and Metal5 delays were near the mark
only because the resistance that was too high on the layers and the
resistance that was too low on the vias roughly cancelled.

Fix
---

``make fit-layer-rc`` runs ``flow/fit_layer_rc.py``, which fits half of the
nets over 200 um of each level (chosen by a hash of the name) and holds the
other half out. The capacitance of each layer is fitted to the extracted
total of each net, and then the resistance of each layer and one value for
Via1 to Via4 to the extracted wire delay. The estimate adds up exactly as
the table does, so the responses are measured once per layer and the fit
needs no iteration with the router. Metal1, TopMetal1 and TopVia1 carry too
little of the estimate to fit (the top's global routes put 1,471 um on
TopMetal1 in all), so they keep the LEF's values. A single table for both
levels left the partition 10% to 18% low and the top up to 22% high, so each
level has its own.

.. list-table:: Fitted values (ohm/um, fF/um, ohm per via cut)
   :header-rows: 1

   * - Layer
     - laurel_corr R / C
     - laurel_hrx R / C
     - LEF R / C
     - setRC.tcl R / C
   * - Metal2
     - 0.728 / 0.154
     - 0.396 / 0.130
     - 0.515 / 0.093
     - 2.535 / 0.169
   * - Metal3
     - 0.877 / 0.208
     - 0.608 / 0.152
     - 0.515 / 0.092
     - 1.543 / 0.183
   * - Metal4
     - 0.702 / 0.141
     - 0.387 / 0.118
     - 0.515 / 0.092
     - 0.631 / 0.166
   * - Metal5
     - 0.687 / 0.146
     - 0.454 / 0.135
     - 0.515 / 0.089
     - 0.684 / 0.086
   * - TopMetal1
     - LEF
     - LEF
     - 0.0128 / 0.111
     - none
   * - Via1 to Via4
     - 12.2
     - 18.3
     - 20
     - 2

The capacitance of the estimate is not the extracted capacitance per um of a
drawn wire, because the estimate prices its global routes with its own
factors, so the fitted values sit above the LEF's on purpose.
``flow/settings.tcl`` now sets ``rc_script`` to ``flow/layer_rc.tcl``, and
the layout stages of both levels depend on that file.

Results
-------

``make rc-correlation`` on the same layouts, without rerouting::

    level        layer        nets  median error  within 20%  verdict
    laurel_corr  Metal2         33         -8.9%       51.5%  FAIL
    laurel_corr  Metal3        325         -1.4%       57.5%  FAIL
    laurel_corr  Metal4       1303         -0.3%       66.0%  FAIL
    laurel_corr  Metal5       1137          0.2%       64.2%  FAIL
    laurel_hrx   Metal2         61          6.4%       55.7%  FAIL
    laurel_hrx   Metal3        890         -0.4%       45.7%  FAIL
    laurel_hrx   Metal4        290         -8.0%       65.2%  FAIL
    laurel_hrx   Metal5       1322         -1.4%       51.1%  FAIL
    laurel_hrx   TopMetal1       1         -3.8%      100.0%  pass

.. list-table:: Median error of the wire delay and share of nets within 20%
   :header-rows: 1

   * - Level and layer
     - Nets
     - ``setRC.tcl``
     - Fitted, all nets
     - Fitted, held-out nets
   * - laurel_corr Metal2
     - 33
     - -19.7%, 36.4%
     - -8.9%, 51.5%
     - -25.6%, 26.7% (15 nets)
   * - laurel_corr Metal3
     - 325
     - -40.7%, 11.4%
     - -1.4%, 57.5%
     - +0.4%, 54.3%
   * - laurel_corr Metal4
     - 1,303
     - -24.7%, 32.4%
     - -0.3%, 66.0%
     - +1.7%, 66.2%
   * - laurel_corr Metal5
     - 1,137
     - -40.7%, 13.9%
     - +0.2%, 64.2%
     - +3.2%, 63.6%
   * - laurel_hrx Metal2
     - 61
     - +102.1%, 13.1%
     - +6.4%, 55.7%
     - +9.1%, 55.2%
   * - laurel_hrx Metal3
     - 890
     - -4.2%, 29.2%
     - -0.4%, 45.7%
     - +2.5%, 47.7%
   * - laurel_hrx Metal4
     - 290
     - +24.7%, 25.5%
     - -8.0%, 65.2%
     - -8.2%, 58.0%
   * - laurel_hrx Metal5
     - 1,322
     - -9.5%, 27.8%
     - -1.4%, 51.1%
     - +0.1%, 50.9%
   * - laurel_hrx TopMetal1
     - 1
     - -48.8%, 0.0%
     - -3.8%, 100.0%
     - -8.1%, 100.0%

The held-out figures are those that the fit foretells from its responses.
On all nets its medians came within 3% of the check's own on every layer
with more than one net.

The median now lies within 10% on every layer of both levels, but no layer
except TopMetal1 (one net) reaches 90% of nets within 20%, so the check
still fails. A table with one value per layer cannot follow single nets
whose detailed route strays from the global route. Even the capacitance
alone lies within 20% for only 62% to 97% of the nets of a layer.

Stage margins
-------------

Each level's ``8_global_route.odb`` was timed again with
``estimate_parasitics -global_routing`` under each table, and
``flow/stage_margins.py --staged-dir`` compared these reports with the routed
layout and the sign-off runs. Under the old table the partition's reports
came out exactly as the flow wrote them, and the top's within 0.06 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - ``setRC.tcl``: moved over 0.3 ns
     - Fitted: moved over 0.3 ns
     - Kept 0.3 ns and fail sign-off
     - Worst setup / hold at global route (ns), old and fitted
   * - laurel_corr
     - 1
     - 1
     - 0 and 0
     - 1.09 / 0.02 and 1.01 / 0.06
   * - laurel_hrx
     - 64
     - 13
     - 0 and 0
     - 0.49 / 0.07 and 0.12 / 0.02

The top's setup slack at the memory data pins moved most under the old table
(up to 0.6 ns). With the fitted table the top's estimate is more pessimistic
and nearer its routed result. The partition's mean setup change grew from
0.06 to 0.11 ns, in the safe direction.

Unchecked
---------

The fit rests on one layout per level, and no second layout with its own
sign-off extraction was at hand to confirm it. The flow's own global-route
reports still come from the old table until the levels are rebuilt, and
repair at global route will then act on the new estimate. ``make
fit-layer-rc`` was also run on a partition whose ``final.spef`` held only the
first 10,000 nets and no matching sign-off run, and it failed as it must::

    fit_layer_rc: FAIL: laurel_corr: only 408 of 2798 long nets found in both the estimate and build/rcfit/bad/fit/inputs/laurel_corr/final.spef
